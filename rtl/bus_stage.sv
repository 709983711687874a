// Bus register of one input, placed beside its source tile
module bus_stage
  import altay_pkg::*;
#(
  parameter bit CARRIES_RESPONSE = 1'b0
) (
  input  logic clk,
  input  logic grant_valid,
  input  logic resp_grant_valid,
  input  logic [BUS_WIDTH-1:0] flit,
  input  logic [BUS_WIDTH-1:0] resp_word,
  output logic [BUS_WIDTH-1:0] bus
);

  logic granted;

  // grant of cycle 6, seen in cycle 8
  always_ff @(posedge clk) begin
    granted <= grant_valid;
  end

  if (CARRIES_RESPONSE) begin : g_response
    logic resp_granted;

    always_ff @(posedge clk) begin
      resp_granted <= resp_grant_valid;
    end

    // Row 14 goes to either input 14 or a response in one cycle, never both.
    always_ff @(posedge clk) begin
      if (granted) begin
        bus <= flit;
      end else if (resp_granted) begin
        bus <= resp_word;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (granted) begin
        bus <= flit;
      end
    end
  end

endmodule
