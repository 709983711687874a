// The input unit captures the link every cycle, writes accepted flits into
// four VC queues of VC_DEPTH flops each and, for a head, computes the route
// and the next-link class in the same cycle. Each flit is announced to the
// allocator once on req_*, in order per VC, but the flits of at most two
// packets per VC are announced at a time, because the allocator keeps two
// packets per VC. A flit behind that limit waits in the queue, and waiting
// flits are announced ahead of new arrivals. A registered grant selects the
// oldest flit of its VC onto bus_out in the next cycle and returns that VC's
// credit.
module input_unit
  import altay_pkg::*;
#(
  parameter int LOCAL_PORT = 0,
  localparam int VC_BITS = $clog2(NUM_VCS)
) (
  input  logic                   clk,
  input  logic                   gated_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [2:0]             tile_id,
  input  logic [2:0]             node_x,
  input  logic [2:0]             node_y,
  input  logic                   port_enable,
  input  logic [NUM_PORTS-1:0]   congested,
  input  logic [NUM_PORTS-3:0]   link_enable,

  input  logic                   rx_valid,
  input  logic [VC_BITS-1:0]     rx_vc,
  input  logic                   rx_head,
  input  logic                   rx_tail,
  input  logic [FLIT_WIDTH-1:0]  rx_data,
  output logic [NUM_VCS-1:0]     rx_credit,

  output logic                   req_valid,
  output logic [VC_BITS-1:0]     req_vc,
  output logic                   req_head,
  output logic                   req_tail,
  output logic [ROUTE_WIDTH-1:0] req_route,
  output logic                   req_class,

  input  logic                   grant_valid,
  input  logic [VC_BITS-1:0]     grant_vc,
  output logic [BUS_WIDTH-1:0]   bus_out,

  output logic                   drop,
  output logic                   wake,
  output logic                   quiet
);

  localparam int COUNT_BITS = $clog2(VC_DEPTH + 1);
  localparam int DETOUR_LAST = 5;

  // link edge registers
  logic                  accept_c1;
  logic [VC_BITS-1:0]    rx_vc_c1;
  logic                  rx_head_c1;
  logic                  rx_tail_c1;
  logic [FLIT_WIDTH-1:0] rx_data_c1;

  always_ff @(posedge clk) begin
    accept_c1 <= rx_valid & port_enable & rst_n;
    drop <= rx_valid & ~(port_enable & rst_n);
    rx_vc_c1 <= rx_vc;
    rx_head_c1 <= rx_head;
    rx_tail_c1 <= rx_tail;
    rx_data_c1 <= rx_data;
  end

  // route of a head
  logic [3:0]             port_number;
  logic [2:0]             detour_index;
  logic [ROUTE_WIDTH-1:0] route;
  logic                   route_class;
  logic                   detour_x;
  logic                   detour_y;
  logic                   detour_tried;

  assign port_number = {tile_id, 1'(LOCAL_PORT)};

  // announcement, below the VC queues
  logic [1:0]         turn;
  logic [NUM_VCS-1:0] pick;
  logic               pick_any;
  logic [1:0]         pick_vc;
  logic               arrival_direct;
  logic               arrival_waits;
  logic [NUM_VCS-1:0] announce;

  route_compute u_route (
    .header      (rx_data_c1[9:0]),
    .node_x      (node_x),
    .node_y      (node_y),
    .injection   (port_number >= 4'd14),
    .congested   (congested),
    .link_enable (link_enable),
    .detour_index(detour_index),
    .route       (route),
    .route_class (route_class),
    .detour_x    (detour_x),
    .detour_y    (detour_y),
    .detour_tried(detour_tried)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      detour_index <= '0;
    end else if (accept_c1 && rx_head_c1 && detour_tried) begin
      detour_index <= (detour_index == 3'(DETOUR_LAST)) ? 3'd0 : detour_index + 3'd1;
    end
  end

  // stored word, with the detour mark set in a detoured head
  logic [BUS_WIDTH-1:0] write_word;

  always_comb begin
    write_word = {rx_tail_c1, rx_head_c1, rx_data_c1};
    write_word[DETOUR_X_BIT] = rx_data_c1[DETOUR_X_BIT] | (rx_head_c1 & detour_x);
    write_word[DETOUR_Y_BIT] = rx_data_c1[DETOUR_Y_BIT] | (rx_head_c1 & detour_y);
  end

  // grant edge register, one bit per VC
  logic [NUM_VCS-1:0] grant_onehot;
  logic [NUM_VCS-1:0] grant_c7;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      grant_onehot[v] = grant_valid & (grant_vc == VC_BITS'(v));
    end
  end

  always_ff @(posedge clk) begin
    grant_c7 <= grant_onehot;
  end

  // VC queues
  // Slot 0 of a VC always holds its oldest flit and a read shifts the VC down
  // by one. The read is then only a 4:1 select by the registered grant, which
  // keeps the combinational bus_out path short. Occupancy is a thermometer code.
  logic [NUM_VCS-1:0]   write_vc;
  logic [VC_DEPTH-1:0]  occupied [NUM_VCS];
  logic [VC_DEPTH-1:0]  take_write [NUM_VCS];
  logic [VC_DEPTH-1:0]  load [NUM_VCS];
  logic [BUS_WIDTH-1:0] slot [NUM_VCS][VC_DEPTH];
  logic [BUS_WIDTH-1:0] shifted [NUM_VCS][VC_DEPTH];

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      logic [VC_DEPTH-1:0] below;
      logic [VC_DEPTH-1:0] above;
      logic [VC_DEPTH-1:0] target;
      write_vc[v] = accept_c1 & (rx_vc_c1 == VC_BITS'(v));
      below = {occupied[v][VC_DEPTH-2:0], 1'b1};
      above = {1'b0, occupied[v][VC_DEPTH-1:1]};
      target = grant_c7[v] ? (occupied[v] & ~above) : (~occupied[v] & below);
      take_write[v] = {VC_DEPTH{write_vc[v]}} & target;
      load[v] = take_write[v] | ({VC_DEPTH{grant_c7[v]}} & above);
    end
  end

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    for (genvar s = 0; s < VC_DEPTH - 1; s++) begin : g_shift
      assign shifted[v][s] = slot[v][s+1];
    end
    assign shifted[v][VC_DEPTH-1] = write_word;
  end

  always_ff @(posedge gated_clk) begin
    for (int v = 0; v < NUM_VCS; v++) begin
      if (!rst_n) begin
        occupied[v] <= '0;
      end else if (write_vc[v] && !grant_c7[v]) begin
        occupied[v] <= {occupied[v][VC_DEPTH-2:0], 1'b1};
      end else if (grant_c7[v] && !write_vc[v]) begin
        occupied[v] <= {1'b0, occupied[v][VC_DEPTH-1:1]};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int v = 0; v < NUM_VCS; v++) begin
      for (int s = 0; s < VC_DEPTH; s++) begin
        if (load[v][s]) begin
          slot[v][s] <= take_write[v][s] ? write_word : shifted[v][s];
        end

      end
    end
  end

  // Announcement. announced is a thermometer beside occupied that marks the
  // queue slots whose flits the allocator has been told of, and packets
  // counts the announced packets whose tail has not been read yet.
  logic [VC_DEPTH-1:0]     announced [NUM_VCS];
  logic [1:0]              packets [NUM_VCS];
  logic [VC_DEPTH-1:0]     first_waiting [NUM_VCS];
  logic [NUM_VCS-1:0]      waiting;
  logic [NUM_VCS-1:0]      waiting_head;
  logic [NUM_VCS-1:0]      waiting_tail;
  logic [NUM_VCS-1:0]      waiting_ready;
  logic [NUM_VCS-1:0]      read_tail;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      first_waiting[v] = occupied[v] & ~announced[v] & {announced[v][VC_DEPTH-2:0], 1'b1};
      waiting[v] = |first_waiting[v];
      waiting_head[v] = 1'b0;
      waiting_tail[v] = 1'b0;
      for (int s = 0; s < VC_DEPTH; s++) begin
        waiting_head[v] |= first_waiting[v][s] & slot[v][s][BUS_WIDTH-2];
        waiting_tail[v] |= first_waiting[v][s] & slot[v][s][BUS_WIDTH-1];
      end
      waiting_ready[v] = waiting[v] & (~waiting_head[v] | ~packets[v][1]);
      read_tail[v] = grant_c7[v] & slot[v][0][BUS_WIDTH-1];
    end
  end

  // routes of waiting heads, in order per VC
  localparam int QUEUE_BITS = $clog2(VC_DEPTH);

  logic [ROUTE_WIDTH:0]  route_queue [NUM_VCS][VC_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write [NUM_VCS];
  logic [QUEUE_BITS-1:0] queue_read [NUM_VCS];

  function automatic logic [QUEUE_BITS-1:0] queue_next(input logic [QUEUE_BITS-1:0] index);
    return (index == QUEUE_BITS'(VC_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // One waiting flit is announced per cycle, from the VCs in turn. An arrival
  // goes straight out when its VC has nothing waiting, its packet is within
  // the limit and no waiting flit is ready.

  always_comb begin
    pick = '0;
    for (int k = NUM_VCS - 1; k >= 0; k--) begin
      int v;
      v = (int'(turn) + k) % NUM_VCS;
      if (waiting_ready[v]) begin
        pick = '0;
        pick[v] = 1'b1;
      end
    end
    pick_any = |pick;
    pick_vc = {pick[3] | pick[2], pick[3] | pick[1]};
    arrival_direct = accept_c1 & ~pick_any & ~waiting[rx_vc_c1] & (~rx_head_c1 | ~packets[rx_vc_c1][1]);
    arrival_waits = accept_c1 & ~arrival_direct;
    announce = pick | ({NUM_VCS{arrival_direct}} & write_vc);
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (pick_any) begin
      turn <= pick_vc + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int v = 0; v < NUM_VCS; v++) begin
      if (!rst_n) begin
        announced[v] <= '0;
        packets[v] <= '0;
        queue_write[v] <= '0;
        queue_read[v] <= '0;
      end else begin
        if (announce[v] && !grant_c7[v]) begin
          announced[v] <= {announced[v][VC_DEPTH-2:0], 1'b1};
        end else if (grant_c7[v] && !announce[v]) begin
          announced[v] <= {1'b0, announced[v][VC_DEPTH-1:1]};
        end
        packets[v] <= packets[v] + {1'b0, announce[v] & (pick[v] ? waiting_head[v] : rx_head_c1)} - {1'b0, read_tail[v]};
        if (arrival_waits && write_vc[v] && rx_head_c1) begin
          queue_write[v] <= queue_next(queue_write[v]);
        end
        if (pick[v] && waiting_head[v]) begin
          queue_read[v] <= queue_next(queue_read[v]);
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int v = 0; v < NUM_VCS; v++) begin
      if (arrival_waits && write_vc[v] && rx_head_c1) begin
        route_queue[v][queue_write[v]] <= {route_class, route};
      end
    end
  end

  // request register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= pick_any | arrival_direct;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pick_any) begin
      req_vc <= pick_vc;
      req_head <= waiting_head[pick_vc];
      req_tail <= waiting_tail[pick_vc];
      {req_class, req_route} <= route_queue[pick_vc][queue_read[pick_vc]];
    end else if (arrival_direct) begin
      req_vc <= rx_vc_c1;
      req_head <= rx_head_c1;
      req_tail <= rx_tail_c1;
      req_route <= route;
      req_class <= route_class;
    end
  end

  // buffer read onto the bus
  always_comb begin
    bus_out = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      bus_out = bus_out | (slot[v][0] & {BUS_WIDTH{grant_c7[v]}});
    end
  end

  // credit return, VC_DEPTH per VC after reset and one per grant after that
  logic [COUNT_BITS-1:0] initial_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_credit <= '0;
      initial_credits <= COUNT_BITS'(VC_DEPTH);
    end else begin
      rx_credit <= grant_onehot | {NUM_VCS{initial_credits != 0}};
      if (initial_credits != 0) begin
        initial_credits <= initial_credits - 1'b1;
      end
    end
  end

  // activity and idle
  logic [NUM_VCS-1:0] empty_vc;
  logic [NUM_VCS-1:0] full_vc;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      empty_vc[v] = ~occupied[v][0];
      full_vc[v] = occupied[v][VC_DEPTH-1];
    end
  end

  assign wake = accept_c1 | req_valid | (|grant_c7) | (|waiting_ready);
  assign quiet = (&empty_vc) & ~wake & ~(|rx_credit) & (initial_credits == '0);

  // Off in shift, since without chains the RTL shifts its functional state at staggered edges
  // A write into a full VC that is not read in the same cycle means the
  // sender used a credit it did not hold.
  write_into_full: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    (write_vc & full_vc & ~grant_c7) == '0);

  grant_to_empty: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    (grant_c7 & empty_vc) == '0);

  // a flit is read only after it was announced
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_check
    read_announced: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
      !grant_c7[v] || announced[v][0]);
    packet_limit: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
      packets[v] != 2'd3);
  end

endmodule
