# Scan shift simulation and four-state reset check on the gate-level netlists,
# and the proof of the clock root's scan enable assertions

# A netlist may also be an OpenROAD database, from which the check writes Verilog.
PYTHON ?= python3
CHECK_WORK ?= $(abspath $(BUILD))/checks
CHECK_THREADS ?= 3
TILE_NETLIST ?= $(abspath $(BUILD))/tile/results/asap7/altay_tile/base/6_final.odb
TOP_NETLIST ?= $(abspath $(BUILD))/top/results/asap7/altay_rtr/base/6_final.odb
TILE_CHAINS ?= $(abspath $(BUILD))/tile/altay_tile_scan_chains.txt
TOP_CHAINS ?= $(abspath $(BUILD))/top/top_chains.txt

.PHONY: check-scan-shift check-four-state check-scan-shift-tile check-scan-shift-top \
	check-four-state-tile check-four-state-top check-scan-shift-case check-four-state-case \
	check-scan-shift-top-case prove-scan-enable prove-scan-enable-case

check-scan-shift: check-scan-shift-tile check-scan-shift-top
check-four-state: check-four-state-tile check-four-state-top

check-scan-shift-tile:
	$(PYTHON) scripts/scan_shift_sim.py --level tile --netlist $(TILE_NETLIST) --chains $(TILE_CHAINS) \
		--threads $(CHECK_THREADS) --work $(CHECK_WORK)/scan_shift_tile

check-scan-shift-top:
	$(PYTHON) scripts/scan_shift_sim.py --level top --netlist $(TOP_NETLIST) --chains $(TOP_CHAINS) \
		--tile-netlist $(TILE_NETLIST) --tile-chains $(TILE_CHAINS) \
		--threads $(CHECK_THREADS) --work $(CHECK_WORK)/scan_shift_top

check-four-state-tile:
	$(PYTHON) scripts/four_state_reset.py --level tile --netlist $(TILE_NETLIST) \
		--threads $(CHECK_THREADS) --work $(CHECK_WORK)/four_state_tile

check-four-state-top:
	$(PYTHON) scripts/four_state_reset.py --level top --netlist $(TOP_NETLIST) --tile-netlist $(TILE_NETLIST) \
		--threads $(CHECK_THREADS) --work $(CHECK_WORK)/four_state_top

# must fail: each case passes only if the check rejects its bad netlist
check-scan-shift-case:
	CHECK_THREADS=$(CHECK_THREADS) bash tests/cases/scan_shift/broken_link.sh $(TILE_NETLIST) $(TILE_CHAINS) $(CHECK_WORK)/case_broken_link

check-four-state-case:
	CHECK_THREADS=$(CHECK_THREADS) bash tests/cases/four_state/unreset_valid.sh $(TILE_NETLIST) $(CHECK_WORK)/case_unreset_valid

check-scan-shift-top-case:
	CHECK_THREADS=$(CHECK_THREADS) bash tests/cases/scan_shift/swapped_tile_clocks.sh $(TOP_NETLIST) $(TOP_CHAINS) \
		$(TILE_NETLIST) $(TILE_CHAINS) $(CHECK_WORK)/case_swapped_tile_clocks

# Proof of the clock root's scan enable assertions, which the multicycle of
# the shift flag rests on. SCAN_ENABLE_RTL may name a patched copy of rtl/.
SCAN_ENABLE_RTL ?= rtl

prove-scan-enable:
	bash scripts/prove_scan_enable.sh $(SCAN_ENABLE_RTL) $(CHECK_WORK)/prove_scan_enable

# must fail: a gate opens 3 cycles after the enable rises
SCAN_ENABLE_CASE := $(CHECK_WORK)/case_scan_enable_arm_short

prove-scan-enable-case:
	rm -rf $(SCAN_ENABLE_CASE)
	mkdir -p $(SCAN_ENABLE_CASE)
	cp -r rtl $(SCAN_ENABLE_CASE)/rtl
	patch -s -p1 -d $(SCAN_ENABLE_CASE) < tests/cases/scan_enable_arm_short.patch
	bash scripts/prove_scan_enable.sh $(SCAN_ENABLE_CASE)/rtl $(SCAN_ENABLE_CASE)/proof > $(SCAN_ENABLE_CASE)/result.txt; \
	cat $(SCAN_ENABLE_CASE)/result.txt; \
	if grep -q '^gates_shut: FAIL (scan_enable_gates_shut ' $(SCAN_ENABLE_CASE)/result.txt; then \
	  echo "scan_enable_arm_short: rejected as expected"; \
	else \
	  echo "scan_enable_arm_short: the proof did not reject a gate that opens early"; \
	  exit 1; \
	fi

# Metal spacing on M1 to M3 by the edge-length classes of the kit's design
# rule manual, over every window of each final GDS (scripts/metal_spacing.py)
TILE_GDS_FINAL ?= $(abspath $(BUILD))/tile/results/asap7/altay_tile/base/6_final.gds
TOP_GDS_FINAL ?= $(abspath $(BUILD))/top/results/asap7/altay_rtr/base/6_final.gds

.PHONY: check-metal-spacing check-metal-spacing-tile check-metal-spacing-top check-metal-spacing-case

check-metal-spacing: check-metal-spacing-tile check-metal-spacing-top

check-metal-spacing-tile:
	$(PYTHON) scripts/metal_spacing.py --gds $(TILE_GDS_FINAL) --top-cell altay_tile \
		--threads $(CHECK_THREADS) --out $(CHECK_WORK)/metal_spacing_tile

check-metal-spacing-top:
	$(PYTHON) scripts/metal_spacing.py --gds $(TOP_GDS_FINAL) --top-cell altay_rtr --block altay_tile \
		--threads $(CHECK_THREADS) --out $(CHECK_WORK)/metal_spacing_top

# must fail on the bad layout and pass on the good one
check-metal-spacing-case:
	bash tests/cases/metal_spacing/run.sh $(CHECK_WORK)/case_metal_spacing
