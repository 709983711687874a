# altay_rtr: synthesis to placement, global route, power grid drop and the
# floorplan check, on the tile's abstract; then clock tree to GDS on the
# routed tile's views, with the settings of route.mk

TOP_WORK := $(abspath $(BUILD))/top
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_CONFIG := $(PROJECT)/flow/top/config.mk
TOP_HOOK_DIR := $(PROJECT)/flow/top
TOP_RESULTS := $(TOP_WORK)/results/$(PLATFORM)/altay_rtr/base
TOP_SDC := $(addprefix $(PROJECT)/constraints/altay_rtr_,flow.sdc func.sdc shift.sdc capture.sdc)

# RTL: every unit except the tile's own, which the top sees through its views
TILE_ONLY_UNITS := altay_tile.sv input_unit.sv output_unit.sv tile_clock.sv route_compute.sv
TOP_RTL ?= $(filter-out $(addprefix $(PROJECT)/rtl/,$(TILE_ONLY_UNITS)),$(sort $(wildcard $(PROJECT)/rtl/*.sv)))

# tile views: the tile's own abstract (SS view) once it exists, else the
# provisional one made here from the tile's ports and planned outline
TILE_ABSTRACT := $(abspath $(BUILD))/tile/abstract
TILE_PROVISIONAL := $(TOP_WORK)/provisional
PROVISIONAL_TILE_SIZE ?= 160.704 43.2
TILE_PORT_RTL := $(addprefix $(PROJECT)/rtl/,altay_pkg.sv clock_gate.sv sync_cell.sv \
	input_unit.sv output_unit.sv tile_clock.sv route_compute.sv altay_tile.sv)
ifneq ($(wildcard $(TILE_ABSTRACT)/altay_tile.lef),)
TILE_LEF := $(TILE_ABSTRACT)/altay_tile.lef
TILE_LIB := $(TILE_ABSTRACT)/altay_tile_ss.lib
else
TILE_LEF := $(TILE_PROVISIONAL)/altay_tile.lef
TILE_LIB := $(TILE_PROVISIONAL)/altay_tile.lib
endif

top_orfs = $(call orfs,$(TOP_CONFIG),$(TOP_WORK),TOP_RTL='$(TOP_RTL)' TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) $(1))
top_run = $(call top_orfs,run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) $(3))

.PHONY: top top-provisional top-synth top-floorplan top-place top-picture top-route top-drop top-timing top-check
top: top-picture top-route top-drop top-timing top-check
top-provisional: $(TILE_PROVISIONAL)/altay_tile.lef
top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done
top-picture: $(TOP_STAMPS)/picture.done
top-route: $(TOP_STAMPS)/route.done
top-drop: $(TOP_STAMPS)/drop.done
top-timing: $(TOP_STAMPS)/timing.done
top-check: $(TOP_STAMPS)/place.done
	$(PYTHON) $(PROJECT)/scripts/check_floorplan.py --def $(TOP_RESULTS)/3_place.odb.def \
		--region $(TOP_RESULTS)/allocator_region.txt --config $(TOP_CONFIG) --tile-lef $(TILE_LEF) --tile-config $(PROJECT)/flow/tile/config.mk \
		$(if $(wildcard $(abspath $(BUILD))/tile/placed_cells.rpt),--tile-cells $(abspath $(BUILD))/tile/placed_cells.rpt)

# provisional tile views
$(TILE_PROVISIONAL)/ports.json: $(TILE_PORT_RTL)
	mkdir -p $(dir $@)
	yosys -q -p 'read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib' \
		-p 'read_slang -D SYNTHESIS --ignore-assertions $(TILE_PORT_RTL) --top altay_tile' -p 'write_json $@.new'
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(TILE_PROVISIONAL)/altay_tile.lef: $(TILE_PROVISIONAL)/ports.json $(TOP_HOOK_DIR)/provisional_abstract.tcl
	tclsh $(TOP_HOOK_DIR)/provisional_abstract.tcl $< $(PROVISIONAL_TILE_SIZE) $(TILE_PROVISIONAL)

# stage inputs, by content
$(TOP_STAMPS)/environment: FORCE
	@$(call orfs_environment,$(TOP_CONFIG),$(TOP_WORK),TOP_RTL='$(TOP_RTL)' TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB),$(abspath $@))

# synthesis reads the flow SDC alone (SDC_FILE)
$(TOP_STAMPS)/synth.sha: $(TOP_STAMPS)/environment $(TILE_LEF) FORCE
	@$(call stage_stamp,$@,synth,$<,SYNTH_SCRIPT CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS TEST_ENABLE_NET CLOCK_GATE_ROOTS SYNTH_KEEP_MODULES,\
		$(addprefix $(FLOW_SCRIPTS)/,synth.tcl clock_gate_test_enable.tcl) $(PROJECT)/constraints/altay_rtr_flow.sdc /opt/signoff/sdc.tcl,)

$(TOP_STAMPS)/floorplan.sha: $(TOP_STAMPS)/environment $(TOP_STAMPS)/synth.sha FORCE
	@$(call stage_stamp,$@,floorplan,$<,TOP_CHANNEL TOP_END_MARGIN TOP_EDGE_STRIP TOP_SPINE_HEIGHT TOP_TILE_HALO \
		TOP_ALLOCATOR_DENSITY TEST_ENABLE_NET SCAN_EXCLUDE,\
		$(addprefix $(TOP_HOOK_DIR)/,geometry.tcl floorplan.tcl allocator_group.tcl scan_swap.tcl pdn.tcl) $(FLOW_SCRIPTS)/scan_swap.tcl,$(TOP_STAMPS)/synth.sha)

$(TOP_STAMPS)/place.sha: $(TOP_STAMPS)/environment $(TOP_STAMPS)/floorplan.sha FORCE
	@$(call stage_stamp,$@,place,$<,TOP_SCAN_CHAINS TOP_SCAN_FIRST SCAN_NO_END GPL_KEEP_OVERFLOW FANOUT_TREE_MIN FANOUT_TREE_GROUP FANOUT_TREE_CELL TOP_PLACE_REPAIR_TNS,\
		$(addprefix $(TOP_HOOK_DIR)/,scan_stitch.tcl release_region.tcl fanout_trees.tcl detail_place.tcl),$(TOP_STAMPS)/floorplan.sha)

$(TOP_STAMPS)/picture.sha: $(TOP_STAMPS)/environment $(TOP_STAMPS)/place.sha FORCE
	@$(call stage_stamp,$@,place,$<,,$(FLOW_SCRIPTS)/picture.tcl,$(TOP_STAMPS)/place.sha)

$(TOP_STAMPS)/route.sha: $(TOP_STAMPS)/environment $(TOP_STAMPS)/place.sha FORCE
	@$(call stage_stamp,$@,grt,$<,,$(TOP_HOOK_DIR)/global_route.tcl,$(TOP_STAMPS)/place.sha)

$(TOP_STAMPS)/drop.sha: $(TOP_STAMPS)/environment $(TOP_STAMPS)/place.sha FORCE
	@$(call stage_stamp,$@,final,$<,TOP_SPINE_POWER_MW,$(addprefix $(TOP_HOOK_DIR)/,bumps.tcl drop.tcl),$(TOP_STAMPS)/place.sha)

$(TOP_STAMPS)/timing.sha: $(TOP_STAMPS)/environment $(TOP_STAMPS)/place.sha FORCE
	@$(call stage_stamp,$@,place,$<,,$(TOP_HOOK_DIR)/report_modes.tcl $(TOP_SDC),$(TOP_STAMPS)/place.sha)

# stages
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sha
	$(call top_orfs,do-yosys-canonicalize do-yosys do-1_synth)
	$(call top_run,$(FLOW_SCRIPTS)/report_cells.tcl,1_3_cells,CELL_REPORT=$(TOP_WORK)/synth_cells.rpt RUN_STAGE=1_synth.odb)
	touch $@

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sha $(TOP_STAMPS)/synth.done
	$(call top_orfs,do-floorplan)
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.sha $(TOP_STAMPS)/floorplan.done
	$(call top_orfs,do-place)
	$(call top_orfs,3_place.odb.def)
	$(call top_run,$(FLOW_SCRIPTS)/report_cells.tcl,3_6_cells,CELL_REPORT=$(TOP_WORK)/placed_cells.rpt RUN_STAGE=3_place.odb)
	touch $@

$(TOP_STAMPS)/picture.done: $(TOP_STAMPS)/picture.sha $(TOP_STAMPS)/place.done
	$(call top_run,$(FLOW_SCRIPTS)/picture.tcl,3_8_picture,PICTURE=$(TOP_WORK)/altay_rtr_placed.png RUN_STAGE=3_place.odb PICTURE_RESOLUTION=0.4)
	touch $@

# global route of the placed top with its congestion map, no repair
$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.sha $(TOP_STAMPS)/place.done
	$(call top_run,$(TOP_HOOK_DIR)/global_route.tcl,5_1_top_grt,TOP_REPORTS=$(TOP_WORK)/route)
	sed -n '/GRT-0096/,/^Total/p' $(TOP_WORK)/logs/$(PLATFORM)/altay_rtr/base/5_1_top_grt.log > $(TOP_WORK)/route/overflow.rpt
	touch $@

# bump model and static drop at the estimated spine power
TOP_SPINE_POWER_MW ?= 70
$(TOP_STAMPS)/drop.done: $(TOP_STAMPS)/drop.sha $(TOP_STAMPS)/place.done
	$(call top_run,$(TOP_HOOK_DIR)/drop.tcl,5_2_top_drop,TOP_REPORTS=$(TOP_WORK)/drop TOP_SPINE_POWER_MW=$(TOP_SPINE_POWER_MW))
	touch $@

# placed timing at SS in every mode
$(TOP_STAMPS)/timing.done: $(TOP_STAMPS)/timing.sha $(TOP_STAMPS)/place.done
	$(foreach mode,func shift capture,$(call top_run,$(TOP_HOOK_DIR)/report_modes.tcl,3_7_$(mode),\
		TIMING_REPORT=$(TOP_WORK)/placed_timing_$(mode).rpt RUN_STAGE=3_place.odb \
		MODE_SDC=$(PROJECT)/constraints/altay_rtr_$(mode).sdc) &&) true
	touch $@

# Clock tree to GDS, with the settings of route.mk

# Hold and slew ECO on the routed top (hold_eco.tcl), left out by default.
# It routes every net again from an incremental global route, and on routed
# top-32 and top-33 that new route took functional setup at SS from -277.8
# and -266.9 ps to -2,605.0 and -2,310.8 ps (long nets on the lower layers,
# run record Hold and slew ECO on the routed top). Until it routes only the
# nets that it changes, the final stage takes the router's own result, whose
# hold and slew misses the routed reports and sign-off show.
TOP_HOLD_ECO ?= 0
export TOP_HOLD_ECO
TOP_ROUTE_CONFIG := $(PROJECT)/flow/top/route.mk
TOP_FLOW_SDC := $(PROJECT)/constraints/altay_rtr_flow.sdc
TILE_FAST_LIB := $(if $(filter $(TILE_ABSTRACT)/%,$(TILE_LIB)),$(TILE_ABSTRACT)/altay_tile_ff.lib,$(TILE_LIB))
TILE_GDS := $(abspath $(BUILD))/tile/handoff/altay_tile.gds

top_late = $(call orfs,$(TOP_ROUTE_CONFIG),$(TOP_WORK),TOP_RTL='$(TOP_RTL)' TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) \
	TILE_FAST_LIB=$(TILE_FAST_LIB) TILE_GDS=$(TILE_GDS) TOP_FLOW_SDC=$(TOP_FLOW_SDC) $(1))
top_late_run = $(call top_late,run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) $(3))
TOP_CORNER_VARIABLES := CORNERS SLOW_LIB_FILES FAST_LIB_FILES TOP_FLOW_SDC TILE_FAST_LIB
TOP_CONGESTION_VARIABLES := TOP_ROUTE_CONGESTED TOP_ROUTE_ITERATIONS

.PHONY: top-cts top-grt top-detail-route top-eco top-final top-signoff
top-cts: $(TOP_STAMPS)/cts.done
top-grt: $(TOP_STAMPS)/grt.done
top-detail-route: $(TOP_STAMPS)/detail_route.done
top-eco: $(TOP_STAMPS)/eco.done
top-final: $(TOP_STAMPS)/final.done

# late stage inputs, by content
$(TOP_STAMPS)/environment.route: FORCE
	@$(call orfs_environment,$(TOP_ROUTE_CONFIG),$(TOP_WORK),TOP_RTL='$(TOP_RTL)' TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) \
		TILE_FAST_LIB=$(TILE_FAST_LIB) TILE_GDS=$(TILE_GDS) TOP_FLOW_SDC=$(TOP_FLOW_SDC),$(abspath $@))

$(TOP_STAMPS)/cts.sha: $(TOP_STAMPS)/environment.route $(TOP_STAMPS)/place.sha FORCE
	@$(call stage_stamp,$@,cts,$<,$(TOP_CORNER_VARIABLES) TOP_SETUP_REPAIR_ITERATIONS CLOCK_GATE_SPLIT_SINKS GATE_ENABLE_MARGIN,\
		$(addprefix $(TOP_HOOK_DIR)/,route.mk clock_tree.tcl clock_repair.tcl clock_latency.tcl clock_balance.tcl clock_root_enables.tcl clock_gate_enables.tcl) $(TOP_FLOW_SDC) /opt/signoff/sdc.tcl,\
		$(TOP_STAMPS)/place.sha)

$(TOP_STAMPS)/grt.sha: $(TOP_STAMPS)/environment.route $(TOP_STAMPS)/cts.sha FORCE
	@$(call stage_stamp,$@,grt,$<,$(TOP_CORNER_VARIABLES) $(TOP_CONGESTION_VARIABLES) TOP_ROUTE_SETUP_FLOOR,\
		$(addprefix $(TOP_HOOK_DIR)/,route_layers.tcl route_check.tcl),$(TOP_STAMPS)/cts.sha)

$(TOP_STAMPS)/detail_route.sha: $(TOP_STAMPS)/environment.route $(TOP_STAMPS)/grt.sha FORCE
	@$(call stage_stamp,$@,route,$<,$(TOP_CONGESTION_VARIABLES),$(TOP_HOOK_DIR)/route_violations.tcl,$(TOP_STAMPS)/grt.sha)

$(TOP_STAMPS)/eco.sha: $(TOP_STAMPS)/environment.route $(TOP_STAMPS)/detail_route.sha $(TILE_STAMPS)/min_arcs.sha FORCE
	@$(call stage_stamp,$@,route,$<,$(TOP_CORNER_VARIABLES) $(TOP_CONGESTION_VARIABLES) TOP_HOLD_ECO HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN RCX_RULES,\
		$(addprefix $(TOP_HOOK_DIR)/,hold_eco.tcl tile_min_arcs.tcl route_layers.tcl) $(PROJECT)/flow/tile/extract_routed.tcl $(TOP_FLOW_SDC) /opt/signoff/sdc.tcl,\
		$(TOP_STAMPS)/detail_route.sha $(TILE_STAMPS)/min_arcs.sha)

$(TOP_STAMPS)/final.sha: $(TOP_STAMPS)/environment.route $(TOP_STAMPS)/eco.sha FORCE
	@$(call stage_stamp,$@,final,$<,$(TOP_CORNER_VARIABLES) TILE_GDS,\
		$(addprefix $(TOP_HOOK_DIR)/,final_layers.tcl report_routed.tcl) $(FLOW_SCRIPTS)/report_cells.tcl $(TOP_SDC),\
		$(TOP_STAMPS)/eco.sha)

# late stages
$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.sha $(TOP_STAMPS)/place.done
	$(call top_late,do-cts)
	$(call top_late_run,$(FLOW_SCRIPTS)/report_cells.tcl,4_2_cells,CELL_REPORT=$(TOP_WORK)/cts_cells.rpt RUN_STAGE=4_cts.odb)
	touch $@

# global route, judged before detailed routing starts
$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.sha $(TOP_STAMPS)/cts.done
	$(call top_late,do-5_1_grt)
	$(call top_late_run,$(TOP_HOOK_DIR)/route_check.tcl,5_1_grt_check,ROUTE_CHECK_REPORT=$(TOP_WORK)/route_check.rpt)
	touch $@

# With TOP_ROUTE_CONGESTED the router stops after its bounded passes, and
# the violations it leaves are counted by type. The router's own result is
# kept for the hold ECO, which writes 5_2_route.odb.
$(TOP_STAMPS)/detail_route.done: $(TOP_STAMPS)/detail_route.sha $(TOP_STAMPS)/grt.done
	$(call top_late,do-5_2_route)
	$(call top_late_run,$(TOP_HOOK_DIR)/route_violations.tcl,5_2_violations,VIOLATIONS_REPORT=$(TOP_WORK)/route_violations.rpt)
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_detail.odb
	touch $@

# slew, capacitance and hold on the extracted wires, then routed again (the
# extraction session is the tile's, which serves any routed database), and
# the violations that the router leaves counted as after routing; hold reads
# the tiles' shortest clock-to-output delays (tile_min_arcs.tcl)
TILE_MIN_ARCS := TILE_MIN_ARCS_SLOW=$(abspath $(BUILD))/tile/abstract/altay_tile_min_arcs_ss.txt \
	TILE_MIN_ARCS_FAST=$(abspath $(BUILD))/tile/abstract/altay_tile_min_arcs_ff.txt
# With TOP_HOLD_ECO = 0 the stage is left out: the final stage
# takes the router's own result, and hold_eco.rpt says so.
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.sha $(TOP_STAMPS)/detail_route.done $(TILE_STAMPS)/min_arcs.done
ifeq ($(TOP_HOLD_ECO),1)
	$(call top_late_run,$(PROJECT)/flow/tile/extract_routed.tcl,5_2_extract)
	$(call top_late_run,$(TOP_HOOK_DIR)/hold_eco.tcl,5_2_hold_eco,$(TILE_MIN_ARCS))
	cp $(TOP_WORK)/reports/$(PLATFORM)/altay_rtr/base/5_2_hold_eco.rpt $(TOP_WORK)/hold_eco.rpt
	$(call top_late_run,$(TOP_HOOK_DIR)/route_violations.tcl,5_2_eco_violations,VIOLATIONS_REPORT=$(TOP_WORK)/eco_route_violations.rpt ROUTE_LOG=5_2_hold_eco.log)
else
	cp $(TOP_RESULTS)/5_2_route_detail.odb $(TOP_RESULTS)/5_2_route.odb
	echo "hold ECO left out (TOP_HOLD_ECO = 0): 5_2_route.odb is the router's result, with no hold, slew or capacitance repair on the extracted wires" > $(TOP_WORK)/hold_eco.rpt
endif
	touch $@

# fill, final database, GDS with the tile's merged in, and routed timing at
# each corner in every mode
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.sha $(TOP_STAMPS)/eco.done $(TILE_GDS)
	$(call top_late,do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call top_late,do-gds)
	$(call top_late_run,$(FLOW_SCRIPTS)/report_cells.tcl,6_2_cells,CELL_REPORT=$(TOP_WORK)/routed_cells.rpt RUN_STAGE=6_final.odb)
	$(foreach corner,ss ff,$(foreach mode,func shift capture,$(call top_late_run,$(TOP_HOOK_DIR)/report_routed.tcl,6_3_timing_$(mode)_$(corner),\
		TIMING_REPORT=$(TOP_WORK)/routed_timing_$(mode)_$(corner).rpt TIMING_CORNER=$(corner) \
		MODE_SDC=$(PROJECT)/constraints/altay_rtr_$(mode).sdc) &&)) true
	touch $@

$(TILE_GDS):
	@echo "top-final: the routed tile's GDS $@ is missing; make tile-views writes it"; exit 1

# Sign-off reads its files from build/ under the project, so this runs only
# when BUILD is that folder.
top-signoff: $(TOP_STAMPS)/final.done
	@test "$(realpath $(BUILD))" = "$(realpath $(PROJECT)/build)" || \
		{ echo "top-signoff: BUILD must be $(PROJECT)/build, which signoff/altay_rtr.toml reads"; exit 1; }
	cd $(PROJECT) && signoff run signoff/altay_rtr.toml $(SIGNOFF_ARGS)

# where the placer put the allocator's rows, output controls and array, and
# the wire demand inside its region
.PHONY: top-allocator-layout
top-allocator-layout: $(TOP_STAMPS)/place.done
	$(call top_run,$(TOP_HOOK_DIR)/allocator_layout.tcl,3_9_allocator_layout,PLACED_DB=$(TOP_RESULTS)/3_place.odb \
		REGION_FILE=$(TOP_RESULTS)/allocator_region.txt LAYOUT_REPORT=$(TOP_WORK)/allocator_layout.rpt)

# the internal scan enable's change on the routed top, shift mode, SS and FF
.PHONY: top-scan-enable
top-scan-enable: $(TOP_STAMPS)/final.done
	$(foreach corner,ss ff,$(call top_late_run,$(TOP_HOOK_DIR)/report_scan_enable.tcl,6_4_scan_enable_$(corner),\
		SCAN_ENABLE_REPORT=$(TOP_WORK)/routed_scan_enable_$(corner).rpt TIMING_CORNER=$(corner)) &&) true
