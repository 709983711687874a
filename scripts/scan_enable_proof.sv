// Formal harness for the clock root's scan enable assertions
module scan_enable_proof
  import altay_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic test_mode,
  input logic [NUM_GROUPS-1:0] group_mask,
  input logic double_capture,
  input logic [NUM_PORTS-1:0] port_enable,
  input logic [NUM_TILES-1:0] tile_idle,
  input logic [NUM_PORTS-1:0] output_quiet,
  input logic [NUM_PORTS-1:0] input_empty
);

  logic internal_scan_enable;
  logic [NUM_GROUPS-1:0] group_enable;
  logic top_enable;
  logic [NUM_GROUPS-1:0] ring;

  // group_enable, top_enable and ring are internal to clock_root. The proof
  // script makes them outputs before it reads this file.
  clock_root u_root (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .group_mask          (group_mask),
    .double_capture      (double_capture),
    .port_enable         (port_enable),
    .tile_idle           (tile_idle),
    .output_quiet        (output_quiet),
    .input_empty         (input_empty),
    .group_clk           (),
    .top_clk             (),
    .internal_scan_enable(internal_scan_enable),
    .scan_phase          (),
    .group_running       (),
    .group_enable        (group_enable),
    .top_enable          (top_enable),
    .ring                (ring)
  );

  // run start
  // The sequencer has no reset of its own. test_mode low clears it, and a
  // test reset clears test_mode, so the run starts with test_mode low. The
  // assertions start in the fifth cycle, the first whose $past(x, 4) lies
  // inside the run, and the covers, which look back five cycles, in the sixth.
  logic [2:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 3'd5) begin
      cycle <= cycle + 3'd1;
    end
  end

  always_comb begin
    if (cycle == 3'd0) begin
      assume (!test_mode);
    end
  end

  // clock root assertion
  scan_enable_gates_shut: assert property (@(posedge clk) cycle < 3'd4
                   || !(|group_enable || top_enable)
                   || (internal_scan_enable == $past(internal_scan_enable, 1)
                       && internal_scan_enable == $past(internal_scan_enable, 2)
                       && internal_scan_enable == $past(internal_scan_enable, 3)
                       && internal_scan_enable == $past(internal_scan_enable, 4)));

  // Induction needs the ring to be one-hot, so that is proved with them. A
  // ring with two bits set could shift for any number of cycles and then
  // capture after only 3 shut cycles.
  ring_one_hot: assert property (@(posedge clk) cycle < 3'd4
                   || (ring != '0 && (ring & (ring - 1'b1)) == '0));

  // reachability
  cover_capture: cover property (@(posedge clk) cycle == 3'd5
                   && test_mode && (&group_enable) && top_enable);

  cover_shift_after_rise: cover property (@(posedge clk) cycle == 3'd5
                   && group_enable[0] && $past(internal_scan_enable, 4) && !$past(internal_scan_enable, 5));

  cover_functional_after_test_reset: cover property (@(posedge clk) cycle == 3'd5
                   && !test_mode && (|group_enable) && !$past(internal_scan_enable, 4) && $past(internal_scan_enable, 5));

endmodule
