# altay_tile: synthesis to placement, and the views the top reads

TILE_WORK := $(abspath $(BUILD))/tile
TILE_STAMPS := $(TILE_WORK)/stamps
TILE_CONFIG := $(PROJECT)/flow/tile/config.mk
TILE_RESULTS := $(TILE_WORK)/results/$(PLATFORM)/altay_tile/base
TILE_RTL ?= $(addprefix $(PROJECT)/rtl/,altay_pkg.sv clock_gate.sv sync_cell.sv \
	route_compute.sv input_unit.sv output_unit.sv tile_clock.sv altay_tile.sv)

tile_orfs = $(call orfs,$(TILE_CONFIG),$(TILE_WORK),TILE_RTL='$(TILE_RTL)' $(1))
tile_run = $(call tile_orfs,run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) $(3))

TILE_SDC := $(addprefix $(PROJECT)/constraints/altay_tile_,flow.sdc func.sdc shift.sdc capture.sdc)

.PHONY: tile-synth tile-floorplan tile-place tile-timing tile-picture tile-abstract tile
tile: tile-timing tile-picture tile-abstract
tile-synth: $(TILE_STAMPS)/synth.done
tile-floorplan: $(TILE_STAMPS)/floorplan.done
tile-place: $(TILE_STAMPS)/place.done
tile-timing: $(TILE_STAMPS)/timing.done
tile-picture: $(TILE_STAMPS)/picture.done
tile-abstract: $(TILE_STAMPS)/abstract.done

# stage inputs, by content
$(TILE_STAMPS)/environment: FORCE
	@$(call orfs_environment,$(TILE_CONFIG),$(TILE_WORK),TILE_RTL='$(TILE_RTL)',$(abspath $@))

# synthesis reads the flow SDC alone (SDC_FILE)
$(TILE_STAMPS)/synth.sha: $(TILE_STAMPS)/environment FORCE
	@$(call stage_stamp,$@,synth,$<,SYNTH_SCRIPT CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS TEST_ENABLE_NET,\
		$(addprefix $(FLOW_SCRIPTS)/,synth.tcl clock_gate_test_enable.tcl) $(PROJECT)/constraints/altay_tile_flow.sdc /opt/signoff/sdc.tcl,)

$(TILE_STAMPS)/floorplan.sha: $(TILE_STAMPS)/environment $(TILE_STAMPS)/synth.sha FORCE
	@$(call stage_stamp,$@,floorplan,$<,TILE_WIDTH TILE_HEIGHT TILE_MARGIN TEST_ENABLE_NET SCAN_CHAINS SCAN_EXCLUDE,\
		$(addprefix $(PROJECT)/flow/tile/,pins.tcl tapcell.tcl pdn.tcl) $(FLOW_SCRIPTS)/scan_swap.tcl,\
		$(TILE_STAMPS)/synth.sha)

$(TILE_STAMPS)/place.sha: $(TILE_STAMPS)/environment $(TILE_STAMPS)/floorplan.sha FORCE
	@$(call stage_stamp,$@,place,$<,SCAN_CHAINS SCAN_EXCLUDE SCAN_NO_END TEST_ENABLE_NET,\
		$(addprefix $(PROJECT)/flow/tile/,global_place.tcl resize.tcl) $(FLOW_SCRIPTS)/scan_stitch.tcl,\
		$(TILE_STAMPS)/floorplan.sha)

$(TILE_STAMPS)/timing.sha: $(TILE_STAMPS)/environment $(TILE_STAMPS)/place.sha FORCE
	@$(call stage_stamp,$@,place,$<,,$(FLOW_SCRIPTS)/report_modes.tcl $(TILE_SDC),$(TILE_STAMPS)/place.sha)

$(TILE_STAMPS)/picture.sha: $(TILE_STAMPS)/environment $(TILE_STAMPS)/place.sha FORCE
	@$(call stage_stamp,$@,place,$<,,$(FLOW_SCRIPTS)/picture.tcl,$(TILE_STAMPS)/place.sha)

$(TILE_STAMPS)/abstract.sha: $(TILE_STAMPS)/environment $(TILE_STAMPS)/place.sha FORCE
	@$(call stage_stamp,$@,generate_abstract,$<,,\
		$(FLOW_SCRIPTS)/write_abstract.tcl $(addprefix $(PROJECT)/constraints/altay_tile_,abstract.sdc),\
		$(TILE_STAMPS)/place.sha)

# stages
$(TILE_STAMPS)/synth.done: $(TILE_STAMPS)/synth.sha
	$(call tile_orfs,do-yosys-canonicalize do-yosys do-1_synth)
	$(call tile_run,$(FLOW_SCRIPTS)/report_cells.tcl,1_3_cells,CELL_REPORT=$(TILE_WORK)/synth_cells.rpt RUN_STAGE=1_synth.odb)
	touch $@

$(TILE_STAMPS)/floorplan.done: $(TILE_STAMPS)/floorplan.sha $(TILE_STAMPS)/synth.done
	$(call tile_orfs,do-floorplan)
	touch $@

$(TILE_STAMPS)/place.done: $(TILE_STAMPS)/place.sha $(TILE_STAMPS)/floorplan.done
	$(call tile_orfs,do-place)
	$(call tile_run,$(FLOW_SCRIPTS)/report_cells.tcl,3_6_cells,CELL_REPORT=$(TILE_WORK)/placed_cells.rpt RUN_STAGE=3_place.odb)
	touch $@

# placed timing at SS in every mode, with the SDCs that sign-off reads
$(TILE_STAMPS)/timing.done: $(TILE_STAMPS)/timing.sha $(TILE_STAMPS)/place.done
	$(foreach mode,func shift capture,$(call tile_run,$(FLOW_SCRIPTS)/report_modes.tcl,3_7_timing_$(mode),\
		TIMING_REPORT=$(TILE_WORK)/placed_timing_$(mode).rpt RUN_STAGE=3_place.odb \
		MODE_SDC=$(PROJECT)/constraints/altay_tile_$(mode).sdc) &&) true
	touch $@

$(TILE_STAMPS)/picture.done: $(TILE_STAMPS)/picture.sha $(TILE_STAMPS)/place.done
	$(call tile_run,$(FLOW_SCRIPTS)/picture.tcl,3_8_picture,\
		PICTURE=$(TILE_WORK)/altay_tile_placed.png RUN_STAGE=3_place.odb)
	touch $@

# LEF, and Liberty written in one session for each corner
$(TILE_STAMPS)/abstract.done: $(TILE_STAMPS)/abstract.sha $(TILE_STAMPS)/place.done
	mkdir -p $(TILE_WORK)/abstract
	$(foreach corner,ss ff tt,$(call tile_run,$(FLOW_SCRIPTS)/write_abstract.tcl,3_9_abstract_$(corner),\
		ABSTRACT_CORNER=$(corner) RUN_STAGE=3_place.odb ABSTRACT_DIR=$(TILE_WORK)/abstract \
		ABSTRACT_SDC=$(PROJECT)/constraints/altay_tile_abstract.sdc) &&) true
	touch $@

# placed database held to legality, supplies and constraints
.PHONY: tile-check-placed
tile-check-placed: $(TILE_STAMPS)/place.done
	$(call tile_run,$(FLOW_SCRIPTS)/check_placed.tcl,3_9_check,\
		PLACED_DB=$(TILE_RESULTS)/3_place.odb PLACED_SDC=$(PROJECT)/constraints/altay_tile_func.sdc)

# Clock tree to GDS, with the settings of route.mk
TILE_ROUTE_CONFIG := $(PROJECT)/flow/tile/route.mk
TILE_FLOW_SDC := $(PROJECT)/constraints/altay_tile_flow.sdc
TILE_HANDOFF := $(TILE_WORK)/handoff

tile_late = $(call orfs,$(TILE_ROUTE_CONFIG),$(TILE_WORK),TILE_RTL='$(TILE_RTL)' TILE_FLOW_SDC=$(TILE_FLOW_SDC) $(1))
tile_late_run = $(call tile_late,run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) $(3))
TILE_CORNER_VARIABLES := CORNERS SLOW_LIB_FILES FAST_LIB_FILES TILE_FLOW_SDC

.PHONY: tile-cts tile-route tile-eco tile-final tile-views tile-min-arcs tile-signoff
tile-cts: $(TILE_STAMPS)/cts.done
tile-route: $(TILE_STAMPS)/route.done
tile-eco: $(TILE_STAMPS)/eco.done
tile-final: $(TILE_STAMPS)/final.done
tile-views: $(TILE_STAMPS)/views.done

# late stage inputs, by content
$(TILE_STAMPS)/environment.route: FORCE
	@$(call orfs_environment,$(TILE_ROUTE_CONFIG),$(TILE_WORK),TILE_RTL='$(TILE_RTL)' TILE_FLOW_SDC=$(TILE_FLOW_SDC),$(abspath $@))

$(TILE_STAMPS)/cts.sha: $(TILE_STAMPS)/environment.route $(TILE_STAMPS)/place.sha FORCE
	@$(call stage_stamp,$@,cts,$<,$(TILE_CORNER_VARIABLES),\
		$(addprefix $(PROJECT)/flow/tile/,route.mk clock_tree.tcl clock_repair.tcl clock_balance.tcl hold_repair.tcl) $(TILE_FLOW_SDC) /opt/signoff/sdc.tcl,\
		$(TILE_STAMPS)/place.sha)

$(TILE_STAMPS)/grt.sha: $(TILE_STAMPS)/environment.route $(TILE_STAMPS)/cts.sha FORCE
	@$(call stage_stamp,$@,grt,$<,$(TILE_CORNER_VARIABLES) TILE_ROUTE_SETUP_FLOOR,\
		$(addprefix $(PROJECT)/flow/tile/,global_route.tcl global_route_repair.tcl hold_repair.tcl route_check.tcl),$(TILE_STAMPS)/cts.sha)

$(TILE_STAMPS)/route.sha: $(TILE_STAMPS)/environment.route $(TILE_STAMPS)/grt.sha FORCE
	@$(call stage_stamp,$@,route,$<,,,$(TILE_STAMPS)/grt.sha)

$(TILE_STAMPS)/eco.sha: $(TILE_STAMPS)/environment.route $(TILE_STAMPS)/route.sha FORCE
	@$(call stage_stamp,$@,route,$<,$(TILE_CORNER_VARIABLES) HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN RCX_RULES,$(addprefix $(PROJECT)/flow/tile/,extract_routed.tcl hold_eco.tcl),$(TILE_STAMPS)/route.sha)

$(TILE_STAMPS)/final.sha: $(TILE_STAMPS)/environment.route $(TILE_STAMPS)/eco.sha FORCE
	@$(call stage_stamp,$@,final,$<,$(TILE_CORNER_VARIABLES),\
		$(FLOW_SCRIPTS)/report_routed.tcl $(TILE_SDC),$(TILE_STAMPS)/eco.sha)

$(TILE_STAMPS)/views.sha: $(TILE_STAMPS)/environment.route $(TILE_STAMPS)/final.sha FORCE
	@$(call stage_stamp,$@,generate_abstract,$<,,\
		$(FLOW_SCRIPTS)/write_views.tcl $(PROJECT)/constraints/altay_tile_abstract.sdc $(TILE_SDC),\
		$(TILE_STAMPS)/final.sha)

$(TILE_STAMPS)/min_arcs.sha: $(TILE_STAMPS)/environment.route $(TILE_STAMPS)/final.sha FORCE
	@$(call stage_stamp,$@,min_arcs,$<,,\
		$(FLOW_SCRIPTS)/write_min_arcs.tcl $(PROJECT)/constraints/altay_tile_abstract.sdc,\
		$(TILE_STAMPS)/final.sha)

# late stages
$(TILE_STAMPS)/cts.done: $(TILE_STAMPS)/cts.sha $(TILE_STAMPS)/place.done
	$(call tile_late,do-cts)
	touch $@

# global route, judged before detailed routing starts
$(TILE_STAMPS)/grt.done: $(TILE_STAMPS)/grt.sha $(TILE_STAMPS)/cts.done
	$(call tile_late,do-5_1_grt)
	$(call tile_late_run,$(PROJECT)/flow/tile/route_check.tcl,5_1_grt_check)
	touch $@

# The router's own result is kept for the hold ECO, which writes 5_2_route.odb.
$(TILE_STAMPS)/route.done: $(TILE_STAMPS)/route.sha $(TILE_STAMPS)/grt.done
	$(call tile_late,do-5_2_route)
	cp $(TILE_RESULTS)/5_2_route.odb $(TILE_RESULTS)/5_2_route_detail.odb
	touch $@

# hold on the extracted wires, repaired where it is under the margin
$(TILE_STAMPS)/eco.done: $(TILE_STAMPS)/eco.sha $(TILE_STAMPS)/route.done
	$(call tile_late_run,$(PROJECT)/flow/tile/extract_routed.tcl,5_2_extract)
	$(call tile_late_run,$(PROJECT)/flow/tile/hold_eco.tcl,5_2_hold_eco)
	touch $@

# fill, final database and GDS, and routed timing at each corner in every mode
$(TILE_STAMPS)/final.done: $(TILE_STAMPS)/final.sha $(TILE_STAMPS)/eco.done
	$(call tile_late,do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call tile_late,do-gds)
	$(call tile_late_run,$(FLOW_SCRIPTS)/report_cells.tcl,6_2_cells,CELL_REPORT=$(TILE_WORK)/routed_cells.rpt RUN_STAGE=6_final.odb)
	$(foreach corner,ss ff,$(foreach mode,func shift capture,$(call tile_late_run,$(FLOW_SCRIPTS)/report_routed.tcl,6_3_timing_$(mode)_$(corner),\
		TIMING_REPORT=$(TILE_WORK)/routed_timing_$(mode)_$(corner).rpt TIMING_CORNER=$(corner) \
		MODE_SDC=$(PROJECT)/constraints/altay_tile_$(mode).sdc) &&)) true
	touch $@

# LEF and Liberty of the routed tile, one session for each corner, and the
# hand-off copies
$(TILE_STAMPS)/views.done: $(TILE_STAMPS)/views.sha $(TILE_STAMPS)/final.done $(TILE_STAMPS)/abstract.done
	mkdir -p $(TILE_WORK)/abstract $(TILE_HANDOFF)
	$(foreach corner,ss ff tt,$(call tile_late_run,$(FLOW_SCRIPTS)/write_views.tcl,6_4_views_$(corner),\
		VIEW_CORNER=$(corner) VIEW_DIR=$(TILE_WORK)/abstract \
		VIEW_SDC=$(PROJECT)/constraints/altay_tile_abstract.sdc) &&) true
	cp $(TILE_RESULTS)/6_final.v $(TILE_HANDOFF)/altay_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(TILE_HANDOFF)/altay_tile.spef
	cp $(TILE_RESULTS)/6_final.gds $(TILE_HANDOFF)/altay_tile.gds
	cp $(TILE_SDC) $(PROJECT)/constraints/altay_tile_abstract.sdc $(TILE_HANDOFF)/
	touch $@

# Shortest clock-to-output delay of each output at SS and FF, one session
# for each corner, which the top's hold ECO assigns to the views' arcs as
# their minimum (the views carry the longest path only)
tile-min-arcs: $(TILE_STAMPS)/min_arcs.done
$(TILE_STAMPS)/min_arcs.done: $(TILE_STAMPS)/min_arcs.sha $(TILE_STAMPS)/final.done
	mkdir -p $(TILE_WORK)/abstract
	$(foreach corner,ss ff,$(call tile_late_run,$(FLOW_SCRIPTS)/write_min_arcs.tcl,6_5_min_arcs_$(corner),\
		VIEW_CORNER=$(corner) MIN_ARCS_FILE=$(TILE_WORK)/abstract/altay_tile_min_arcs_$(corner).txt \
		VIEW_SDC=$(PROJECT)/constraints/altay_tile_abstract.sdc) &&) true
	touch $@

# Sign-off reads its files from build/ under the project, so this runs only
# when BUILD is that folder.
tile-signoff: $(TILE_STAMPS)/views.done
	@test "$(realpath $(BUILD))" = "$(realpath $(PROJECT)/build)" || \
		{ echo "tile-signoff: BUILD must be $(PROJECT)/build, which signoff/altay_tile.toml reads"; exit 1; }
	cd $(PROJECT) && signoff run signoff/altay_tile.toml $(SIGNOFF_ARGS)
