// Router tile with two ports (2t and 2t+1 of tile t)
module altay_tile
  import altay_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [TILE_CHAINS-1:0]         scan_in,
  output logic [TILE_CHAINS-1:0]         scan_out,
  input  logic [2:0]                     tile_id,
  input  logic [2:0]                     node_x,
  input  logic [2:0]                     node_y,
  input  logic [1:0]                     port_enable,
  input  logic [NUM_PORTS-1:0]           congested,
  input  logic [NUM_PORTS-3:0]           link_enable,

  input  logic [1:0]                     rx_valid,
  input  logic [3:0]                     rx_vc,
  input  logic [1:0]                     rx_head,
  input  logic [1:0]                     rx_tail,
  input  logic [2*FLIT_WIDTH-1:0]        rx_data,
  output logic [2*NUM_VCS-1:0]           rx_credit,

  output logic [1:0]                     tx_valid,
  output logic [3:0]                     tx_vc,
  output logic [1:0]                     tx_head,
  output logic [1:0]                     tx_tail,
  output logic [2*FLIT_WIDTH-1:0]        tx_data,
  input  logic [2*NUM_VCS-1:0]           tx_credit,

  output logic [1:0]                     req_valid,
  output logic [3:0]                     req_vc,
  output logic [1:0]                     req_head,
  output logic [1:0]                     req_tail,
  output logic [2*ROUTE_WIDTH-1:0]       req_route,
  output logic [1:0]                     req_class,

  input  logic [1:0]                     grant_valid,
  input  logic [3:0]                     grant_vc,
  output logic [2*BUS_WIDTH-1:0]         bus_out,

  input  logic [NUM_PORTS*BUS_WIDTH-1:0] bus_in,
  input  logic [1:0]                     sel_valid,
  input  logic [7:0]                     sel_input,
  input  logic [3:0]                     sel_vc,

  output logic [2*NUM_VCS-1:0]           credit_out,
  output logic [1:0]                     drop,
  output logic                           idle
);

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // clocks and reset
  logic tile_rst_n;
  logic gated_clk;
  logic activity;

  tile_clock u_clock (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .activity  (activity),
    .tile_rst_n(tile_rst_n),
    .gated_clk (gated_clk)
  );

  // congestion and position edge registers
  // The position straps are static, but we register them so that the route
  // tables start from a clock edge and not from a port with a link budget.
  logic [NUM_PORTS-1:0] congested_q;
  logic [NUM_PORTS-3:0] link_enable_q;
  logic [2:0]           node_x_q;
  logic [2:0]           node_y_q;

  always_ff @(posedge clk) begin
    congested_q <= congested;
    link_enable_q <= link_enable;
    node_x_q <= node_x;
    node_y_q <= node_y;
  end

  // ports
  logic [1:0] input_drop;
  logic [1:0] output_drop;
  logic [1:0] input_wake;
  logic [1:0] output_wake;
  logic [1:0] input_quiet;
  logic [1:0] output_quiet;

  for (genvar i = 0; i < 2; i++) begin : g_port
    input_unit #(
      .LOCAL_PORT(i)
    ) u_input (
      .clk        (clk),
      .gated_clk  (gated_clk),
      .rst_n      (tile_rst_n),
      .scan_en    (scan_en),
      .tile_id    (tile_id),
      .node_x     (node_x_q),
      .node_y     (node_y_q),
      .port_enable(port_enable[i]),
      .congested  (congested_q),
      .link_enable(link_enable_q),
      .rx_valid   (rx_valid[i]),
      .rx_vc      (rx_vc[2*i +: 2]),
      .rx_head    (rx_head[i]),
      .rx_tail    (rx_tail[i]),
      .rx_data    (rx_data[FLIT_WIDTH*i +: FLIT_WIDTH]),
      .rx_credit  (rx_credit[NUM_VCS*i +: NUM_VCS]),
      .req_valid  (req_valid[i]),
      .req_vc     (req_vc[2*i +: 2]),
      .req_head   (req_head[i]),
      .req_tail   (req_tail[i]),
      .req_route  (req_route[ROUTE_WIDTH*i +: ROUTE_WIDTH]),
      .req_class  (req_class[i]),
      .grant_valid(grant_valid[i]),
      .grant_vc   (grant_vc[2*i +: 2]),
      .bus_out    (bus_out[BUS_WIDTH*i +: BUS_WIDTH]),
      .drop       (input_drop[i]),
      .wake       (input_wake[i]),
      .quiet      (input_quiet[i])
    );

    output_unit u_output (
      .clk        (clk),
      .gated_clk  (gated_clk),
      .rst_n      (tile_rst_n),
      .bus_in     (bus_in),
      .sel_valid  (sel_valid[i]),
      .sel_input  (sel_input[4*i +: 4]),
      .sel_vc     (sel_vc[2*i +: 2]),
      .tx_valid   (tx_valid[i]),
      .tx_vc      (tx_vc[2*i +: 2]),
      .tx_head    (tx_head[i]),
      .tx_tail    (tx_tail[i]),
      .tx_data    (tx_data[FLIT_WIDTH*i +: FLIT_WIDTH]),
      .tx_credit  (tx_credit[NUM_VCS*i +: NUM_VCS]),
      .credit_out (credit_out[NUM_VCS*i +: NUM_VCS]),
      .drop       (output_drop[i]),
      .wake       (output_wake[i]),
      .quiet      (output_quiet[i])
    );
  end

  assign drop = input_drop | output_drop;
  assign activity = (|input_wake) | (|output_wake);
  assign idle = (&input_quiet) & (&output_quiet);

endmodule
