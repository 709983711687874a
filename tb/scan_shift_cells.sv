// Scan flop and clock gate models for the scan shift simulation
//
// Once the bench watches, each flop counts its clock edges and the edges with
// the scan enable low, and keeps the slot of its first edge. Every snapshot
// prints them with the flop's QN, and scan_shift_sim.py judges them. The flop
// only counts because with the checks in its clock process Verilator had not
// finished the top after 20 minutes.

package scan_shift_state;

  bit watching;
  int next_slot = -1;
  int snapshot;

endpackage

module scan_shift_flop (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  logic state;
  int edges;
  int slot;
  int low_enable;

  assign QN = ~state;

  initial begin
    edges = 0;
    slot = -1;
    low_enable = 0;
  end

  always @(posedge CLK) begin
    state <= SE ? SI : D;
    if (scan_shift_state::watching) begin
      if (edges == 0) begin
        slot = scan_shift_state::next_slot;
      end
      edges++;
      if (SE !== 1'b1) begin
        low_enable++;
      end
    end
  end

  always @(scan_shift_state::snapshot) begin
    if (scan_shift_state::snapshot > 0) begin
      $display("flop %0d %m %b %0d %0d %0d", scan_shift_state::snapshot, QN, slot, edges, low_enable);
    end
  end

endmodule

// negative-level latch on ENA or SE, as the kit's ICG
module scan_shift_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  /* verilator no_inline_module */

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
