# altay_rtr for OpenROAD-flow-scripts, called from top.mk with PROJECT,
# FLOW_SCRIPTS, TOP_RTL, TILE_LEF and TILE_LIB on the command line

export DESIGN_NAME = altay_rtr
export PLATFORM = asap7
export TOP_HOOKS = $(PROJECT)/flow/top

# synthesis
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT)/constraints/altay_rtr_flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 8
export TEST_ENABLE_NET = internal_scan_enable
export CLOCK_GATE_ROOTS = u_clock_root.g_gate*.u_icg u_clock_root.u_top_gate.u_icg
# The allocator's rows, output controls and wavefront array keep their cells
# apart in synthesis, so that each cell carries its instance's path (run
# top-19: global route overflow 25,691 against 195,517 flat).
export SYNTH_KEEP_MODULES = input_row* output_control* wavefront_array*
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_LIB)

# floorplan
export TOP_CHANNEL = 10
export TOP_END_MARGIN = 5
export TOP_EDGE_STRIP = 4
export TOP_SPINE_HEIGHT = 96
export TOP_TILE_HALO = 1
export TOP_ALLOCATOR_DENSITY = 0.5
export DIE_AREA := $(shell TILE_LEF=$(TILE_LEF) TOP_CHANNEL=$(TOP_CHANNEL) TOP_END_MARGIN=$(TOP_END_MARGIN) \
	TOP_EDGE_STRIP=$(TOP_EDGE_STRIP) TOP_SPINE_HEIGHT=$(TOP_SPINE_HEIGHT) \
	TOP_TILE_HALO=$(TOP_TILE_HALO) tclsh $(TOP_HOOKS)/geometry.tcl die)
export CORE_AREA = $(DIE_AREA)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FOOTPRINT_TCL = $(TOP_HOOKS)/floorplan.tcl
# Synthesis buffers go before placement, since repair at the floorplan
# has no wires to judge them by.
export REMOVE_ABC_BUFFERS = 1
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
export PDN_TCL = $(TOP_HOOKS)/pdn.tcl

# scan
# The stagger ring, the test control register and its synchronizers make
# the shift clocks and the mode, so they stay out of the chains. The reset
# synchronizer and pipeline run on the ungated clk, so they stay out too
# (synthesis names their output registers without the prefix).
export POST_FLOORPLAN_TCL = $(TOP_HOOKS)/scan_swap.tcl
export SCAN_EXCLUDE = u_clock_root.* u_test_control.* u_reset_sync.* core_rst_n* tile_rst_n* test_mode* group_mask* double_capture* test_tdo* scan_phase*
export TOP_SCAN_CHAINS = 3
export TOP_SCAN_FIRST = 32

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The timing-driven passes' virtual repair keeps no buffers: buffers made
# there join no group, so the placer spread those of the allocator's nets
# outside its region (top-36: 5,422 of them, rows' cells up to 300 um
# apart). repair_design after placement buffers the placed nets instead.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/scan_stitch.tcl
export SCAN_CHAIN_FILE = $(WORK_HOME)/top_chains.txt
# The detailed placement optimizer stopped on the allocator's region (bad
# optional access). It has not been tried since the region is released
# before legalization, so only the legalizer runs.
export ENABLE_DPO = 0
export PRE_DETAIL_PLACE_TCL = $(TOP_HOOKS)/release_region.tcl
# high-fanout nets get balanced buffer trees ahead of repair_design
export PRE_RESIZE_TCL = $(TOP_HOOKS)/fanout_trees.tcl
export FANOUT_TREE_MIN = 64
export FANOUT_TREE_GROUP = 24
export FANOUT_TREE_CELL = BUFx6f_ASAP7_75t_R
# setup repair after legalization (detail_place.tcl)
export TOP_PLACE_REPAIR_TNS = 0
export POST_DETAIL_PLACE_TCL = $(TOP_HOOKS)/detail_place.tcl
