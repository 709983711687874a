# altay_rtr: synthesis to placement, global route, power grid drop and the
# floorplan check, on the tile's abstract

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

$(TOP_STAMPS)/synth.sha: $(TOP_STAMPS)/environment $(TILE_LEF) FORCE
	@$(call stage_stamp,$@,synth,$<,SYNTH_SCRIPT CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS TEST_ENABLE_NET CLOCK_GATE_ROOTS,\
		$(addprefix $(FLOW_SCRIPTS)/,synth.tcl clock_gate_test_enable.tcl) $(TOP_SDC) /opt/signoff/sdc.tcl,)

$(TOP_STAMPS)/floorplan.sha: $(TOP_STAMPS)/environment $(TOP_STAMPS)/synth.sha FORCE
	@$(call stage_stamp,$@,floorplan,$<,TOP_CHANNEL TOP_END_MARGIN TOP_EDGE_STRIP TOP_SPINE_HEIGHT TOP_TILE_HALO \
		TOP_ALLOCATOR_DENSITY TEST_ENABLE_NET SCAN_EXCLUDE,\
		$(addprefix $(TOP_HOOK_DIR)/,geometry.tcl floorplan.tcl allocator_group.tcl scan_swap.tcl pdn.tcl) $(FLOW_SCRIPTS)/scan_swap.tcl,$(TOP_STAMPS)/synth.sha)

$(TOP_STAMPS)/place.sha: $(TOP_STAMPS)/environment $(TOP_STAMPS)/floorplan.sha FORCE
	@$(call stage_stamp,$@,place,$<,TOP_SCAN_CHAINS TOP_SCAN_FIRST SCAN_NO_END,\
		$(addprefix $(TOP_HOOK_DIR)/,scan_stitch.tcl release_region.tcl detail_place.tcl),$(TOP_STAMPS)/floorplan.sha)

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

# The top's clock tree, routing, GDS and views are not written yet, so its
# sign-off stops here with a failure.
.PHONY: top-final top-signoff
top-final:
	@echo "top-final: the top's clock tree, routing and GDS stages are not built yet"; exit 1

top-signoff: top-final
	cd $(PROJECT) && signoff run signoff/altay_rtr.toml
