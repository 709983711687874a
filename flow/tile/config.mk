# altay_tile for OpenROAD-flow-scripts, called from tile.mk with PROJECT,
# FLOW_SCRIPTS and TILE_RTL on the command line

export DESIGN_NAME = altay_tile
export PLATFORM = asap7
export TILE_HOOKS = $(PROJECT)/flow/tile

# synthesis
export VERILOG_FILES = $(TILE_RTL)
export SDC_FILE = $(PROJECT)/constraints/altay_tile_flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 8
export TEST_ENABLE_NET = scan_en

# floorplan
export TILE_WIDTH = 140.4
export TILE_HEIGHT = 51.84
export TILE_MARGIN = 1.08
export DIE_AREA = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA = $(TILE_MARGIN) $(TILE_MARGIN) \
	$(shell awk 'BEGIN { print $(TILE_WIDTH) - $(TILE_MARGIN), $(TILE_HEIGHT) - $(TILE_MARGIN) }')
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FOOTPRINT_TCL = $(TILE_HOOKS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export TAPCELL_TCL = $(TILE_HOOKS)/tapcell.tcl
export PDN_TCL = $(TILE_HOOKS)/pdn.tcl
export SCAN_CHAINS = 4

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TILE_HOOKS)/global_place.tcl
export SCAN_CHAIN_FILE = $(WORK_HOME)/altay_tile_scan_chains.txt
export SCAN_NO_END = *.stage1*
export POST_RESIZE_TCL = $(TILE_HOOKS)/resize.tcl
