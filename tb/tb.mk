# Top-level testbench: build with Verilator and run every test

TB_DIR := $(BUILD)/tb
TB_TESTS := uniform latency power_virus idle routing config disable core_reset test_mode crossing fairness
TB_PERIOD := 0.941

# TB_START=+verilator+rand+reset+2 starts every register at random instead of at zero
TB_START ?=
TB_RTL := rtl/altay_pkg.sv $(filter-out rtl/altay_pkg.sv,$(wildcard rtl/*.sv))
TB_FILES := tb/altay_ref.sv tb/altay_tb.sv
TB_VERILATOR := verilator --binary --timing -j 4 --x-initial unique --x-assign unique --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style --top-module altay_tb

.PHONY: bench bench-build

# the kit's clock gate is modelled behaviourally in the build folder only
$(TB_DIR)/icg_model.sv:
	@mkdir -p $(TB_DIR)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic enable_latched;' \
	  '  always_latch if (!CLK) enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' \
	  'endmodule' > $@

bench-build: $(TB_DIR)/icg_model.sv
	$(TB_VERILATOR) --Mdir $(TB_DIR)/obj -o altay_tb \
	  $(TB_RTL) $(TB_DIR)/icg_model.sv $(TB_FILES) > $(TB_DIR)/build.log 2>&1 \
	  || { tail -40 $(TB_DIR)/build.log; exit 1; }

bench: bench-build
	@status=0; \
	for test in $(TB_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(TB_DIR)/obj/altay_tb $(TB_START) +test=$$test +period_ns=$(TB_PERIOD) \
	    > $(TB_DIR)/$$test.log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(TB_DIR)/$$test.log | tail -1); \
	  figure=$$(grep '^FIGURE' $(TB_DIR)/$$test.log | tr '\n' ' '); \
	  printf '%-12s %6.2f s  exit %-3s %s %s\n' $$test $$seconds $$code "$$last" "$$figure"; \
	  if [ "$$last" != "BENCH PASS" ] || [ $$code -ne 0 ]; then status=1; fi; \
	done; \
	exit $$status
