# Twinspot-SCHED flow settings

export FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
ASAP7_DIR          := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME     = twinspot_sched
export DESIGN_NICKNAME = twinspot_sched
export PLATFORM        = asap7

# Synthesis
# WINDOW_DEPTH overrides the RTL default only for a trial synthesis, since the
# testbench runs the default.
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))

export VERILOG_FILES      = $(filter-out %/clock_gate.sv %/fakeregfile_64x64.sv,$(RTL_FILES)) \
                            $(FLOW_DIR)/clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = $(if $(WINDOW_DEPTH),WINDOW_DEPTH $(WINDOW_DEPTH))
export SYNTH_SCRIPT       = $(FLOW_DIR)/synth.tcl
export SDC_FILE           = $(PROJECT_DIR)/constraints/func.sdc
export FUNC_SDC           = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SCAN_EN_FREE   = 1
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =

# Leaf clock gates for register groups of eight flops or more
export CLOCK_GATE_CELL      = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 8

# Corners
# Placement, the tree and routing repair at the slow and the fast corner,
# as sign-off times setup and hold. The register file has only a typical
# view, which serves both.
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Repair margins
# Run f1 lost up to 29.8 ps of setup slack, 13.6% of slew and 20% of wire
# capacitance from the scaled estimate to the extraction
# (runs/parasitic_correlation.rst). Hold was not measured, and its margin
# stays a little above run f1's, which left 3.5 ps at sign-off.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN  = 15
export SLEW_MARGIN        = 15
export CAP_MARGIN         = 20

# The ECO times the flow's own extraction, which gave the same worst setup
# slack as sign-off in run f1_eco, so it aims only a little past zero
export ECO_SETUP_MARGIN   = 5

# The ECO's clock skew step, off unless ECO_SKEW_AIM is given (70 ps, 10 ps
# inside the specification's 80 ps, in variant f3_eco2): it slows early
# sinks' drivers by Vt and delays those that a slower twin cannot
ECO_SKEW_AIM ?=
export ECO_SKEW_AIM
export ECO_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R

# Hold by a slower driver: pins whose driver the ECO gives its slower Vt
# twin, for hold misses that sign-off finds and the ECO's own sessions do
# not (flow/eco.tcl). ? stands for the brackets of the flat names. The list
# belongs to one layout. The layout of run rel13b needs none; the list
# of run rel12_eco (three pins) runs at commit 453cd84.
ECO_HOLD_PINS ?=
export ECO_HOLD_PINS

# Register clock pins that the ECO moves onto the nearest leaf net of their
# tree net. In run rel13b the tree builder left fe_req_rst, the clk_fe stage
# of the request-path reset, on clknet_2_1_0_clk_fe_regs above eleven leaf
# buffers, where it is clk_fe's earliest sink (186 ps), and the crossing from
# mc_req_rst on clk_mc (late) reaches 80 ps of skew against the
# specification's 80 ps (crossing-report of run rel13b_eco).
ECO_CLOCK_LEAF_PINS ?= fe_req_rst$$_DFF_P_/CLK
export ECO_CLOCK_LEAF_PINS
export SKIP_REPORT_METRICS = 1

# Register files
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Floorplan
# The outline is the one that floorplan.tcl derives at 54% from the
# release 1.2 netlist (run rel13_size: DIE_AREA and CORE_AREA left empty on
# make's command line; 10,723.4 um2 of cells with scan flops, 2,340.8 um2 of
# register files, 4,600 taps). It is fixed here so that later netlist changes
# do not move it.
export DIE_AREA              = 0 0 187.164 134.460
export CORE_AREA             = 1.080 1.080 186.084 133.380
export FLOORPLAN_UTILIZATION = 0.54
export FLOORPLAN_ASPECT      = 1.4
export CORE_MARGIN_UM        = 1.08
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL  = $(FLOW_DIR)/clock_entry.tcl
export MACRO_PLACE_HALO      = 2 2
export MACRO_KEEPOUT_UM      = 2
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 1.08
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL          = $(FLOW_DIR)/pdn_check.tcl

# Placement
export PLACE_DENSITY         = 0.62
export PRE_IO_PLACEMENT_TCL  = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# Bank-group slices, a placement trial that is off by default. Global
# placement keeps each bank group's windows and queue logic in a region under
# its queue RAM, and the regions are dropped before legalization.
BANK_SLICES ?= 0
ifeq ($(BANK_SLICES),1)
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/slices.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/slices_release.tcl
export SLICE_UTILIZATION   ?= 0.55
export SLICE_CHANNEL_UM    ?= 1.5
export SLICE_ROUNDS        ?= 4
export SLICE_FLOP_PADDING  ?= 0
endif

# Bank window regions, a placement trial that is off by default. Global
# placement keeps each bank group's window cells in a rectangle under its
# queue RAM, and the regions are dropped before legalization.
WINDOW_REGIONS ?= 0
ifeq ($(WINDOW_REGIONS),1)
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/window_regions.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/slices_release.tcl
export REGION_UTILIZATION  ?= 0.6
export REGION_CHANNEL_UM   ?= 3
endif

# Window flop padding, a placement trial that is off by default. The window
# flops are padded by WINDOW_PADDING sites each side at legalization.
WINDOW_PADDING ?= 0
ifneq ($(WINDOW_PADDING),0)
export WINDOW_PADDING
export PRE_DETAIL_PLACE_TCL ?= $(FLOW_DIR)/window_padding.tcl
endif

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# Clock tree
# Only the root nets are named, so the split leaf gates drive their
# registers without a tree of their own. Macro sinks here are the leaf gates,
# clustered like registers rather than four to a 56 um cluster. Tree buffers
# and gates are SLVT, to bring clk_mc insertion under 350 ps (363 ps with
# LVT in run cts4).
# Timing is repaired in cts_post.tcl, once the constraints are read again
# with the tree in place.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list {$(CTS_BUF_LIST)} \
                                -macro_clustering_size 8 -macro_clustering_max_diameter 20 \
                                -clk_nets {clk_mc clk_fe clk_q hclk}
# Clock balance after the tree (clock_balance.tcl): the aim for each clock's
# spread of late arrivals on placement parasitics, and the delay cell put
# before early sinks. Run f3's spread on placement parasitics was 7 ps above
# its routed one in clk_mc (102 against 95 ps), so 60 ps aims at about 55 ps
# routed against the specification's 80 ps.
export CTS_SKEW_AIM   = 60
export CTS_DELAY_CELL = BUFx2_ASAP7_75t_R

# Routing and final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
