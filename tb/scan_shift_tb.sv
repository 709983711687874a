// Scan shift bench for the gate-level tile (default) or top (SCAN_TOP)
//
// Chain c takes bit j of its pattern at its j-th shift edge. Outside the
// cycle before its group's edge, scan_in carries the complement, so a chain
// that samples in the wrong slot shifts in wrong data. The log holds scan_out
// after every shift edge and SNAPSHOTS snapshots of every scan flop, one ring
// apart, which scan_shift_sim.py compares with the chain description.

`timescale 1ps / 1ps

`ifndef PATTERN_BITS
`define PATTERN_BITS 4096
`endif
`ifndef SNAPSHOTS
`define SNAPSHOTS 8
`endif

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 35;
  localparam int RING = 4;
  localparam int CLK_PERIOD = 941;
`else
  localparam int CHAINS = 4;
  localparam int RING = 1;
  localparam int CLK_PERIOD = 3764;
`endif
  localparam int TEST_PERIOD = 20000;
  localparam int BITS = `PATTERN_BITS;
  localparam int SNAPSHOTS = `SNAPSHOTS;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [BITS-1:0] pattern [CHAINS];
  logic [BITS-1:0] observed [CHAINS];
  int group [CHAINS];
  int shifts [CHAINS];
  logic [CHAINS-1:0] last_out;
  int edges;
  int out_faults;
  int phase_faults;
  int cycles;
  bit running;
  string pattern_file;

  always #(CLK_PERIOD / 2) clk = ~clk;

`ifdef SCAN_TOP
  logic test_clk = 1'b0;
  logic test_rst_n = 1'b0;
  logic rst_n = 1'b0;
  logic test_tdi = 1'b0;
  logic test_shift = 1'b0;
  logic test_update = 1'b0;
  wire  test_tdo;
  wire  scan_phase;

  always #(TEST_PERIOD / 2) test_clk = ~test_clk;

  altay_rtr dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_clk   (test_clk),
    .test_rst_n (test_rst_n),
    .node_x     (3'd2),
    .node_y     (3'd5),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_phase (scan_phase),
    .test_tdi   (test_tdi),
    .test_tdo   (test_tdo),
    .test_shift (test_shift),
    .test_update(test_update)
  );

  // test control register: test_mode 1, every group in the mask, single capture
  task automatic load_control(input logic [6:0] value);
    for (int i = 0; i < 7; i++) begin
      @(negedge test_clk);
      test_shift = 1'b1;
      test_tdi = value[i];
    end
    @(negedge test_clk);
    test_shift = 1'b0;
    test_update = 1'b1;
    @(negedge test_clk);
    test_update = 1'b0;
  endtask
`else
  wire scan_phase = 1'b0;

  altay_tile dut (
    .clk     (clk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`endif

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("edges=%d", edges)) begin
      $display("scan_shift_tb: +patterns= and +edges= are required");
      $finish;
    end
    if (edges + SNAPSHOTS > BITS) begin
      $display("scan_shift_tb: %0d edges need more than %0d pattern bits", edges, BITS);
      $finish;
    end
    $readmemb(pattern_file, pattern);
    for (int c = 0; c < CHAINS; c++) begin
      group[c] = c < 32 ? (c / 4) % RING : 0;
      shifts[c] = 0;
      observed[c] = '0;
    end

`ifdef SCAN_TOP
    // power-up: test reset, then core reset, then test mode through the register
    repeat (4) @(negedge test_clk);
    test_rst_n = 1'b1;
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    repeat (16) @(negedge clk);
    load_control(7'b0011111);
    repeat (12) @(negedge clk);
`else
    repeat (2) @(negedge clk);
`endif

    // from here every scan flop edge must belong to a shift slot
    scan_shift_state::watching = 1'b1;
    last_out = scan_out;
    running = 1'b1;
    scan_en = 1'b1;
  end

  // Slot bookkeeping and the chain ports, at the falling edge between two
  // rising ones. next_slot is the slot of the coming rising edge.
  always @(negedge clk) begin
    if (running && scan_shift_state::snapshot < SNAPSHOTS) begin
      int passed_slot;
      bit done;

      passed_slot = scan_shift_state::next_slot;
      for (int c = 0; c < CHAINS; c++) begin
        if (passed_slot == group[c]) begin
          observed[c][shifts[c]] = scan_out[c];
          shifts[c]++;
        end else if (scan_out[c] !== last_out[c]) begin
          out_faults++;
          if (out_faults <= 10) begin
            $display("fault scan_out[%0d]: changed in slot %0d, group %0d", c, passed_slot, group[c]);
          end
        end
      end
      last_out = scan_out;
      cycles++;

`ifdef SCAN_TOP
      if (scan_phase) begin
        if (passed_slot >= 0 && passed_slot != RING - 1) begin
          phase_faults++;
          $display("fault scan_phase: high after slot %0d", passed_slot);
        end
        scan_shift_state::next_slot = 0;
      end else if (passed_slot >= 0) begin
        if (passed_slot == RING - 1) begin
          phase_faults++;
          $display("fault scan_phase: low after slot %0d", passed_slot);
        end
        scan_shift_state::next_slot = (passed_slot + 1) % RING;
      end
`else
      scan_shift_state::next_slot = 0;
`endif

      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = (scan_shift_state::next_slot == group[c]) ? pattern[c][shifts[c]] : ~pattern[c][shifts[c]];
      end

      // snapshots once every chain has its edges, then after every further ring
      done = 1'b1;
      for (int c = 0; c < CHAINS; c++) begin
        if (shifts[c] != edges + scan_shift_state::snapshot) begin
          done = 1'b0;
        end
      end
      if (done) begin
        scan_shift_state::snapshot++;
        for (int c = 0; c < CHAINS; c++) begin
          $display("snapshot %0d chain %0d shifts %0d", scan_shift_state::snapshot, c, shifts[c]);
        end
        if (scan_shift_state::snapshot == SNAPSHOTS) begin
          scan_shift_state::watching = 1'b0;
        end
      end

      if (cycles > (edges + SNAPSHOTS + 2) * RING + 2000) begin
        $display("timeout after %0d clk cycles", cycles);
        scan_shift_state::snapshot = SNAPSHOTS;
        scan_shift_state::watching = 1'b0;
      end
    end else if (scan_shift_state::snapshot == SNAPSHOTS) begin
      finish_run();
    end
  end

  task automatic finish_run();
    for (int c = 0; c < CHAINS; c++) begin
      $display("observed %0d %0d %b", c, shifts[c], observed[c]);
    end
    $display("cycles %0d out_faults %0d phase_faults %0d", cycles, out_faults, phase_faults);
    $display("scan_shift_tb done");
    $finish;
  endtask

endmodule
