# Yosys synthesis of the release 1.1 RTL

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# Map coarse logic onto ASAP7 cells, in the current hierarchy
proc map_cells { } {
  global abc_args lib_args lib_dont_use_args
  synth -top $::env(DESIGN_NAME) -run fine:check -noabc
  renames -wire

  # Gate every register group that has its own enable
  clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

  dfflibmap {*}$lib_args {*}$lib_dont_use_args
  opt
  setundef -zero
  abc {*}$abc_args
  splitnets
  opt_clean -purge
  hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# Read the elaborated design
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Run coarse synthesis
synth -top $::env(DESIGN_NAME) -run :fine

# Keep the rank forcing apart while mapping. Its inputs are then the
# unchanged next ranks, which the ECO finds at the D pins of the routed
# database's rank registers, so only the forcing gates are new.
setattr -mod -set keep_hierarchy 1 rank_force$*
flatten
opt_clean -purge
map_cells
chformal -remove
delete t:\$print
opt_clean -purge

# Flatten the mapped netlist, so that the forcing gates keep their path
setattr -mod -unset keep_hierarchy rank_force$*
flatten
opt_clean -purge

# Report and check the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
write_json $::env(RESULTS_DIR)/1_2_yosys.json
