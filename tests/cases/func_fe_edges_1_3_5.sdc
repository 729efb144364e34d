# Functional constraints with clk_fe high for a whole clk_mc cycle

source [file join [file dirname [file normalize [info script]]] ../../constraints/func.sdc]

# Redefine clk_fe to fall at the next clk_mc rise instead of its fall
create_generated_clock -name clk_fe -source [get_ports clk_mc] -edges {1 3 5} \
  [get_pins $fe_gate/GCLK]
