// Routing is dimension ordered, X first. When the minimal X or Y output is
// congested and the packet has not yet detoured in that dimension, the head
// goes to the k-th of the six other routers of that dimension instead and the
// dimension's detour mark is set. The route code also tells the allocator which
// downstream VCs the hop may take. A minimal hop sends the output with class 0
// and may take any VC. The hop after a detour sends the output with class 1 and
// takes VC 2 or 3. A detour hop sends the output plus 16 with class 1 and takes
// VC 0 or 1. Route 16 with class 0 is the configuration unit. A candidate
// whose port is disabled is not taken: the head goes minimal instead, and k
// still moves on, so that the next congested head tries the next candidate.
module route_compute
  import altay_pkg::*;
(
  input  logic [9:0]             header,
  input  logic [2:0]             node_x,
  input  logic [2:0]             node_y,
  input  logic                   injection,
  input  logic [NUM_PORTS-1:0]   congested,
  input  logic [NUM_PORTS-3:0]   link_enable,
  input  logic [2:0]             detour_index,
  output logic [ROUTE_WIDTH-1:0] route,
  output logic                   route_class,
  output logic                   detour_x,
  output logic                   detour_y,
  output logic                   detour_tried
);

  localparam logic [ROUTE_WIDTH-1:0] Y_PORT_BASE = ROUTE_WIDTH'(7);
  localparam logic [ROUTE_WIDTH-1:0] EJECT_PORT_BASE = ROUTE_WIDTH'(14);
  localparam logic [ROUTE_WIDTH-1:0] DETOUR_CODE = ROUTE_WIDTH'(16);

  logic [2:0] dest_x;
  logic [2:0] dest_y;
  logic       dest_term;
  logic       marked_x;
  logic       marked_y;
  logic       config_route;

  assign dest_x = header[DEST_X_LSB +: 3];
  assign dest_y = header[DEST_Y_LSB +: 3];
  assign dest_term = header[DEST_TERM_BIT];
  assign marked_x = header[DETOUR_X_BIT];
  assign marked_y = header[DETOUR_Y_BIT];
  assign config_route = injection & header[CONFIG_BIT];

  // Route tables, one entry per destination position, built from early signals
  // only (position, k and the registered congestion flags), so that the flit
  // only selects an entry. Ports of a dimension follow router positions in
  // ascending order, so the k-th router other than this one and the
  // destination is reached through port k, or k + 1 from the minimal port up.
  logic [2:0]             detour_next;
  logic [ROUTE_WIDTH-1:0] x_route [8];
  logic [ROUTE_WIDTH-1:0] y_route [8];
  logic [ROUTE_WIDTH-1:0] x_detour_route [8];
  logic [ROUTE_WIDTH-1:0] y_detour_route [8];
  logic [7:0]             x_busy;
  logic [7:0]             y_busy;
  logic [7:0]             x_detour_open;
  logic [7:0]             y_detour_open;

  assign detour_next = detour_index + 3'd1;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      logic       x_below;
      logic       y_below;
      logic [2:0] x_port;
      logic [2:0] y_port;
      x_below = 3'(d) < node_x;
      y_below = 3'(d) < node_y;
      x_port = x_below ? 3'(d) : 3'(d - 1);
      y_port = y_below ? 3'(d) : 3'(d - 1);
      x_route[d] = ROUTE_WIDTH'(x_port);
      y_route[d] = Y_PORT_BASE + ROUTE_WIDTH'(y_port);
      x_detour_route[d] = ROUTE_WIDTH'((detour_index >= x_port) ? detour_next : detour_index);
      y_detour_route[d] = Y_PORT_BASE + ROUTE_WIDTH'((detour_index >= y_port) ? detour_next : detour_index);
      x_busy[d] = congested[x_route[d][3:0]];
      y_busy[d] = congested[y_route[d][3:0]];
      x_detour_open[d] = link_enable[x_detour_route[d][3:0]];
      y_detour_open[d] = link_enable[y_detour_route[d][3:0]];
    end
  end

  // detour decision
  logic x_differs;
  logic y_differs;
  logic want_x;
  logic want_y;
  logic take_x;
  logic take_y;

  assign x_differs = dest_x != node_x;
  assign y_differs = dest_y != node_y;
  assign want_x = x_differs & ~marked_x & x_busy[dest_x];
  assign want_y = ~x_differs & y_differs & ~marked_y & y_busy[dest_y];
  assign take_x = want_x & x_detour_open[dest_x];
  assign take_y = want_y & y_detour_open[dest_y];

  assign detour_x = ~config_route & take_x;
  assign detour_y = ~config_route & take_y;
  assign detour_tried = ~config_route & (want_x | want_y);

  // route and class
  logic [ROUTE_WIDTH-1:0] route_port;
  logic                   marked;

  always_comb begin
    if (config_route) begin
      route_port = ROUTE_WIDTH'(CONFIG_ROUTE);
      marked = 1'b0;
    end else if (x_differs) begin
      route_port = take_x ? x_detour_route[dest_x] : x_route[dest_x];
      marked = marked_x;
    end else if (y_differs) begin
      route_port = take_y ? y_detour_route[dest_y] : y_route[dest_y];
      marked = marked_y;
    end else begin
      route_port = EJECT_PORT_BASE + ROUTE_WIDTH'(dest_term);
      marked = 1'b0;
    end
  end

  // the detour hop code goes on last, off the port select
  assign route = route_port | (detour_x | detour_y ? DETOUR_CODE : '0);
  assign route_class = marked | detour_x | detour_y;

endmodule
