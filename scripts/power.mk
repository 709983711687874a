# Project checks of the targets that the sign-off command does not measure

CHECK_WORK ?= $(abspath $(BUILD))/checks
CHECK_THREADS ?= 3
# final databases by default; on placed ones the SPEFs can be "estimate"
TILE_FINAL := $(BUILD)/tile/results/asap7/altay_tile/base
TOP_FINAL := $(BUILD)/top/results/asap7/altay_rtr/base
TILE_ODB ?= $(TILE_FINAL)/6_final.odb
TOP_ODB ?= $(TOP_FINAL)/6_final.odb
TILE_FINAL_NETLIST ?= $(TILE_FINAL)/6_final.v
TOP_FINAL_NETLIST ?= $(TOP_FINAL)/6_final.v
TILE_SPEF ?= $(TILE_FINAL)/6_final.spef
TOP_SPEF ?= $(TOP_FINAL)/6_final.spef

# The power virus's instance powers, written by check-idle-power and read by
# check-functional-ir, which runs check-idle-power first when they are missing
POWER_VIRUS_INSTANCES ?= $(CHECK_WORK)/idle_power/power_virus.instances.tsv

# sign-off's own drop figures, printed beside the scaled one
SIGNOFF_REPORTS ?= $(BUILD)/signoff/altay_tile/report.json $(BUILD)/signoff/altay_rtr/report.json

.PHONY: checks check-utilization check-slvt check-idle-power check-shift-ir check-functional-ir check-flat-timing
checks: check-utilization check-slvt check-idle-power check-shift-ir check-functional-ir check-flat-timing \
	prove-scan-enable check-metal-spacing

TILE_ROUTED_CELLS ?= $(BUILD)/tile/routed_cells.rpt

check-utilization:
	$(PYTHON) scripts/check_utilization.py $(TILE_ROUTED_CELLS)

check-slvt:
	scripts/slvt_share.sh $(TILE_ODB) $(TOP_ODB)

check-idle-power:
	scripts/idle_power.sh --out $(CHECK_WORK)/idle_power --jobs $(CHECK_THREADS) \
		$(TILE_ODB) $(TILE_SPEF) $(TOP_ODB) $(TOP_SPEF)

check-shift-ir:
	scripts/shift_ir.sh --out $(CHECK_WORK)/shift_ir --jobs $(CHECK_THREADS) \
		$(TILE_ODB) $(TILE_SPEF) $(TOP_ODB) $(TOP_SPEF)

check-functional-ir: $(if $(wildcard $(POWER_VIRUS_INSTANCES)),,check-idle-power)
	scripts/functional_ir.sh --out $(CHECK_WORK)/functional_ir --jobs $(CHECK_THREADS) \
		$(addprefix --signoff ,$(SIGNOFF_REPORTS)) $(POWER_VIRUS_INSTANCES) $(TILE_ODB) $(TOP_ODB)

check-flat-timing:
	scripts/flat_timing.sh --out $(CHECK_WORK)/flat_timing --jobs $(CHECK_THREADS) \
		$(TILE_FINAL_NETLIST) $(TILE_SPEF) $(TOP_FINAL_NETLIST) $(TOP_SPEF)
