// Four-state reset bench for the gate-level tile (default) or top (FOUR_STATE_TOP)
//
// Every register starts unknown. Data inputs, and fields whose valid is low,
// are driven X throughout, so that only the resets and the control inputs
// can make the control outputs known. They are checked at every falling clk
// edge from the eighth cycle after reset release for CHECKED cycles.

`timescale 1ps / 1ps

module four_state_tb;

  localparam int CLK_PERIOD = 941;
  localparam int TEST_PERIOD = 20000;
  localparam int RESET_CYCLES = 16;
  localparam int CHECKED = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  bit reset_given;
  int edges;
  int release_edge = -1;
  int unknown_cycles;
  int unknown_before;
  int first_known = -1;

  always #(CLK_PERIOD / 2) clk = ~clk;

`ifdef FOUR_STATE_TOP
  logic test_clk = 1'b0;
  logic test_rst_n = 1'b0;
  wire [63:0] rx_credit;
  wire [15:0] tx_valid;
  wire [31:0] tx_vc;
  wire [15:0] tx_head;
  wire [15:0] tx_tail;
  wire [1151:0] tx_data;
  wire [34:0] scan_out;
  wire scan_phase;
  wire test_tdo;

  always #(TEST_PERIOD / 2) test_clk = ~test_clk;

  altay_rtr dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_clk   (test_clk),
    .test_rst_n (test_rst_n),
    .node_x     (3'd2),
    .node_y     (3'd5),
    .rx_valid   (16'b0),
    .rx_vc      ({32{1'bx}}),
    .rx_head    ({16{1'bx}}),
    .rx_tail    ({16{1'bx}}),
    .rx_data    ({1152{1'bx}}),
    .rx_credit  (rx_credit),
    .tx_valid   (tx_valid),
    .tx_vc      (tx_vc),
    .tx_head    (tx_head),
    .tx_tail    (tx_tail),
    .tx_data    (tx_data),
    .tx_credit  (64'b0),
    .scan_en    (1'b0),
    .scan_in    ({35{1'bx}}),
    .scan_out   (scan_out),
    .scan_phase (scan_phase),
    .test_tdi   (1'bx),
    .test_tdo   (test_tdo),
    .test_shift (1'b0),
    .test_update(1'b0)
  );

  wire [81:0] control = {rx_credit, tx_valid, scan_phase, test_tdo};
  localparam string CONTROL_NAMES = "rx_credit, tx_valid, scan_phase, test_tdo";
`else
  wire [7:0] rx_credit;
  wire [1:0] tx_valid;
  wire [3:0] tx_vc;
  wire [1:0] tx_head;
  wire [1:0] tx_tail;
  wire [143:0] tx_data;
  wire [1:0] req_valid;
  wire [3:0] req_vc;
  wire [1:0] req_head;
  wire [1:0] req_tail;
  wire [9:0] req_route;
  wire [1:0] req_class;
  wire [147:0] bus_out;
  wire [7:0] credit_out;
  wire [1:0] drop;
  wire idle;
  wire [3:0] scan_out;

  altay_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (4'bx),
    .scan_out   (scan_out),
    .tile_id    (3'd5),
    .node_x     (3'd2),
    .node_y     (3'd5),
    .port_enable(2'b11),
    .congested  (16'b0),
    .rx_valid   (2'b0),
    .rx_vc      (4'bx),
    .rx_head    (2'bx),
    .rx_tail    (2'bx),
    .rx_data    ({144{1'bx}}),
    .rx_credit  (rx_credit),
    .tx_valid   (tx_valid),
    .tx_vc      (tx_vc),
    .tx_head    (tx_head),
    .tx_tail    (tx_tail),
    .tx_data    (tx_data),
    .tx_credit  (8'b0),
    .req_valid  (req_valid),
    .req_vc     (req_vc),
    .req_head   (req_head),
    .req_tail   (req_tail),
    .req_route  (req_route),
    .req_class  (req_class),
    .grant_valid(2'b0),
    .grant_vc   (4'bx),
    .bus_out    (bus_out),
    .bus_in     ({1184{1'bx}}),
    .sel_valid  (2'b0),
    .sel_input  (8'bx),
    .sel_vc     (4'bx),
    .credit_out (credit_out),
    .drop       (drop),
    .idle       (idle)
  );

  wire [22:0] control = {rx_credit, tx_valid, req_valid, credit_out, drop, idle};
  localparam string CONTROL_NAMES = "rx_credit, tx_valid, req_valid, credit_out, drop, idle";
`endif

  // resets at their minimum lengths, the core reset after the test reset
  initial begin
`ifdef FOUR_STATE_TOP
    repeat (4) @(posedge test_clk);
    @(negedge test_clk);
    test_rst_n = 1'b1;
`endif
    @(negedge clk);
    rst_n = 1'b0;
    reset_given = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  end

  // R is the first edge that samples rst_n high
  always @(posedge clk) begin
    edges++;
    if (reset_given && rst_n && release_edge < 0) begin
      release_edge = edges;
    end
  end

  always @(negedge clk) begin
    if (!reset_given) begin
      unknown_before = 0;
      for (int i = 0; i < $bits(control); i++) begin
        unknown_before += (control[i] !== 1'b0 && control[i] !== 1'b1);
      end
    end
    if (release_edge >= 0) begin
      if ((^control) !== 1'bx && first_known < 0) begin
        first_known = edges - release_edge;
      end
      if (edges - release_edge >= 8) begin
        if ((^control) === 1'bx) begin
          unknown_cycles++;
          if (unknown_cycles <= 5) begin
            $display("unknown after R+%0d: %b", edges - release_edge, control);
          end
        end
        if (edges - release_edge == 8 + CHECKED - 1) begin
          $display("checked %0d cycles after R+8, %0d with an unknown control output (%s), all known after R+%0d, %0d of %0d bits unknown before reset",
                   CHECKED, unknown_cycles, CONTROL_NAMES, first_known, unknown_before, $bits(control));
          $display("four_state_tb done");
          $finish;
        end
      end
    end
  end

endmodule
