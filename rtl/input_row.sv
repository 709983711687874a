// One row of the switch allocator. It holds the records of the four VCs of the
// input that sits in this row for the current cycle, each with a front packet
// and the packet behind it. Every cycle the row takes in the grant of the last
// wavefront, enters arrivals, picks heads for VC allocation, and makes the
// requests for the next wavefront from the updated records. Those requests
// cannot know the grant of the wavefront that runs in this cycle, so a request
// that this grant would make wrong is marked, and the array withdraws it if the
// grant came. The records move to the row below every cycle, because the
// inputs move down by one row. While no row holds anything the allocator
// drops `active` and the rows keep their state instead of moving it, which
// differs only in packet fields that nothing reads while the flags are clear
// and in the requesters' order, any of which is a fair start.
module input_row
  import altay_pkg::*;
#(
  parameter int DEPTH = VC_DEPTH,
  localparam int COUNT_BITS = $clog2(DEPTH + 1),
  localparam int PACKET_WIDTH = COUNT_BITS + 14,
  localparam int REQUESTERS = NUM_VCS + 1,
  localparam int PAIRS = REQUESTERS * (REQUESTERS - 1) / 2,
  localparam int ROW_WIDTH = NUM_VCS * 2 * PACKET_WIDTH + 6 + 3 * REQUESTERS + PAIRS + 3 * NUM_PORTS,
  localparam int COLUMNS = NUM_PORTS + 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // load enable of the row state, high in reset; busy: any flag of the row set
  input  logic                          active,
  output logic                          busy,

  // Only the clock gate that synthesis infers from the enable uses this. The
  // flow connects the gate's test enable to it by name.
  input  logic                          internal_scan_enable,

  // state of the row above, which this row takes over at the clock edge
  input  logic [ROW_WIDTH-1:0]          state_in,
  output logic [ROW_WIDTH-1:0]          state_out,

  // arrival for the input of this row
  input  logic                          push_valid,
  input  logic [1:0]                    push_vc,
  input  logic [6:0]                    push_code,

  // configuration response at the head of its queue, in the row of input 14;
  // the head after this cycle, {valid, port}, with and without its grant
  input  logic                          response_here,
  input  logic                          response_granted,
  input  logic [1:0]                    response_head_taken,
  input  logic [1:0]                    response_head_kept,
  output logic                          response_applied,

  // grant of the last wavefront to this input
  input  logic [COLUMNS-1:0]            grant,

  // requests for the next wavefront, and those that this cycle's grant spoils
  output logic [COLUMNS-1:0]            request_next,
  output logic [COLUMNS-1:0]            conditional_next,

  // VC allocation, by output
  output logic [NUM_PORTS-1:0]          va_request,
  output logic [NUM_PORTS-1:0]          va_class0,
  output logic [NUM_PORTS-1:0]          va_class1,
  input  logic [NUM_PORTS-1:0]          va_grant,

  // the grant taken in this cycle
  output logic                          granted,
  output logic [1:0]                    granted_vc,
  output logic                          granted_response,
  output logic                          granted_tail,
  output logic                          empty
);

  // A packet's route is one-hot in two parts, column c = 4*high + low, and
  // column 16 is the configuration unit, which takes no downstream VC.
  typedef struct packed {
    logic                  valid;
    logic                  owned;
    logic [COUNT_BITS-1:0] count;
    logic                  tail;
    logic                  class0;
    logic                  class1;
    logic [4:0]            route_high;
    logic [3:0]            route_low;
  } packet_t;

  typedef struct packed {
    packet_t front;
    packet_t next;
  } record_t;

  // arrival waiting one cycle before it counts
  typedef struct packed {
    logic       valid;
    logic [1:0] vc;
    logic       to_next;
    logic       tail;
  } arrival_t;

  // asked: requesters in the wavefront of this cycle; applied: those of the
  // last wavefront, whose grant arrives in this cycle; order: which of two
  // requesters goes first, bit pair_index(u, v) set when u goes before v;
  // va_ask0, va_ask1: this cycle's VC allocation requests by output and
  // class, made in the last cycle; va_won: the outputs that granted the last
  // cycle's requests, registered raw, so that the grant does not pass through
  // the record update and the requests start at registers. The records count
  // a granted requester as owned from this cycle on.
  typedef struct packed {
    record_t [NUM_VCS-1:0]  records;
    logic                   response_owned;
    arrival_t               arrival;
    logic [REQUESTERS-1:0]  va_select;
    logic [REQUESTERS-1:0]  asked;
    logic [REQUESTERS-1:0]  applied;
    logic [PAIRS-1:0]       order;
    logic [NUM_PORTS-1:0]   va_ask0;
    logic [NUM_PORTS-1:0]   va_ask1;
    logic [NUM_PORTS-1:0]   va_won;
  } row_t;

  function automatic int pair_index(int u, int v);
    return u * (2 * REQUESTERS - u - 1) / 2 + v - u - 1;
  endfunction


  row_t state_q;
  row_t state_next;

  // flags and counts of a row, everything but packet contents
  function automatic logic any_flag(row_t row);
    logic flag;
    flag = row.response_owned | row.arrival.valid
         | (|row.va_select) | (|row.asked) | (|row.applied)
         | (|row.va_ask0) | (|row.va_ask1) | (|row.va_won);
    for (int v = 0; v < NUM_VCS; v++) begin
      flag |= row.records[v].front.valid | row.records[v].front.owned | (|row.records[v].front.count)
            | row.records[v].front.tail;
      flag |= row.records[v].next.valid | row.records[v].next.owned | (|row.records[v].next.count)
            | row.records[v].next.tail;
    end
    return flag;
  endfunction

  assign busy = any_flag(state_q);

  // Packet contents are never read while valid is low, so only the flags and
  // counts are reset. The reset sits inside the enable, which is high in reset.
  always_ff @(posedge clk) begin
    if (active) begin
      state_q <= state_in;
      if (!rst_n) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          state_q.records[v].front.valid <= 1'b0;
          state_q.records[v].front.owned <= 1'b0;
          state_q.records[v].front.count <= '0;
          state_q.records[v].front.tail <= 1'b0;
          state_q.records[v].next.valid <= 1'b0;
          state_q.records[v].next.owned <= 1'b0;
          state_q.records[v].next.count <= '0;
          state_q.records[v].next.tail <= 1'b0;
        end
        state_q.response_owned <= 1'b0;
        state_q.arrival.valid <= 1'b0;
        state_q.va_select <= '0;
        state_q.va_ask0 <= '0;
        state_q.va_ask1 <= '0;
        state_q.va_won <= '0;
        state_q.asked <= '0;
        state_q.applied <= '0;
        state_q.order <= '1;
      end
    end
  end

  assign state_out = state_next;

  // own copy of the response queue's head
  logic response_valid;
  logic response_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_port <= 1'b0;
    end else begin
      {response_valid, response_port} <= response_granted ? response_head_taken : response_head_kept;
    end
  end

  // routes in two parts as they stand, the response on output 14 or 15
  logic [REQUESTERS-1:0][3:0] route_low;
  logic [REQUESTERS-1:0][4:0] route_high;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      route_low[v] = state_q.records[v].front.route_low;
      route_high[v] = state_q.records[v].front.route_high;
    end
    route_low[NUM_VCS] = response_port ? 4'b1000 : 4'b0100;
    route_high[NUM_VCS] = 5'b01000;
  end

  // VC allocation grant of the last cycle, by requester. The requester that
  // asked an output then still has its pick, and the pair rule keeps the
  // row's other requesters of that output out of it.
  logic [REQUESTERS-1:0][NUM_PORTS-1:0] va_route;
  logic [REQUESTERS-1:0]                va_granted;

  always_comb begin
    for (int v = 0; v < REQUESTERS; v++) begin
      for (int c = 0; c < NUM_PORTS; c++) begin
        va_route[v][c] = route_low[v][c % 4] & route_high[v][c / 4];
      end
      va_granted[v] = state_q.va_select[v] & (|(state_q.va_won & va_route[v]));
    end
  end

  // arrival and VC allocation grant of the last cycle count
  record_t [NUM_VCS-1:0] counted;
  logic                  response_owned;

  assign response_owned = state_q.response_owned | va_granted[NUM_VCS];

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      counted[v] = state_q.records[v];
      counted[v].front.owned = state_q.records[v].front.owned | va_granted[v];
      if (state_q.arrival.valid && state_q.arrival.vc == 2'(v)) begin
        if (state_q.arrival.to_next) begin
          counted[v].next.count = counted[v].next.count + 1'b1;
          counted[v].next.tail = counted[v].next.tail | state_q.arrival.tail;
        end else begin
          counted[v].front.count = counted[v].front.count + 1'b1;
          counted[v].front.tail = counted[v].front.tail | state_q.arrival.tail;
        end
      end
    end
  end

  // Grant of the last wavefront. It is one-hot, so its column matches a route
  // when both parts match. Only a requester of that wavefront can hold it.
  logic [3:0]            grant_low;
  logic [4:0]            grant_high;
  logic [REQUESTERS-1:0] taken;
  logic [REQUESTERS-1:0] taken_tail;

  always_comb begin
    grant_low = '0;
    grant_high = '0;
    for (int c = 0; c < NUM_PORTS; c++) begin
      grant_low[c % 4] |= grant[c];
      grant_high[c / 4] |= grant[c];
    end
  end

  for (genvar v = 0; v < REQUESTERS; v++) begin : g_taken
    if (v < NUM_VCS) begin : g_vc
      assign taken[v] = state_q.applied[v]
                      & ((|(grant_low & route_low[v])) & (|(grant_high & route_high[v]))
                         | (grant[CONFIG_ROUTE] & route_high[v][4]));
      assign taken_tail[v] = counted[v].front.tail & (counted[v].front.count == COUNT_BITS'(1));
    end else begin : g_response
      assign taken[v] = state_q.applied[v] & (|(grant_low & route_low[v])) & grant_high[3];
      assign taken_tail[v] = 1'b1;
    end
  end

  // Order of the requesters. One that took a VC or a grant of the
  // configuration unit in the last cycle goes behind all the others, so that
  // every waiting requester moves up.
  logic [REQUESTERS-1:0] served;
  logic [PAIRS-1:0]      order_next;
  logic [REQUESTERS-1:0][REQUESTERS-1:0] ahead;

  always_comb begin
    for (int v = 0; v < REQUESTERS; v++) begin
      served[v] = va_granted[v] | (taken[v] & route_high[v][4]);
    end
    order_next = state_q.order;
    for (int u = 0; u < REQUESTERS; u++) begin
      for (int v = u + 1; v < REQUESTERS; v++) begin
        if (served[u] && !served[v]) begin
          order_next[pair_index(u, v)] = 1'b0;
        end else if (served[v] && !served[u]) begin
          order_next[pair_index(u, v)] = 1'b1;
        end
        ahead[u][v] = order_next[pair_index(u, v)];
        ahead[v][u] = ~order_next[pair_index(u, v)];
      end
      ahead[u][u] = 1'b0;
    end
  end

  // Flit code: {tail, kind}. Kind 63 is a body flit, 48 a head to the
  // configuration unit, and otherwise bits 3:0 are the output of a head and
  // bits 5:4 its VCs: 0 any, 1 class 0 only, 2 class 1 only.
  logic push_head;
  logic push_sink;
  packet_t pushed_packet;

  assign push_head = push_code[5:0] != 6'd63;
  assign push_sink = push_code[5:0] == 6'd48;

  always_comb begin
    pushed_packet.valid = 1'b1;
    pushed_packet.owned = 1'b0;
    pushed_packet.count = '0;
    pushed_packet.tail = 1'b0;
    pushed_packet.class0 = ~push_code[5] & ~push_sink;
    pushed_packet.class1 = ~push_code[4] & ~push_sink;
    pushed_packet.route_low = push_sink ? 4'b0001 : 4'b0001 << push_code[1:0];
    pushed_packet.route_high = push_sink ? 5'b10000 : 5'b00001 << push_code[3:2];
  end

  // record update: the grant, the VC allocation, then this cycle's arrival
  record_t [NUM_VCS-1:0] settled;
  record_t [NUM_VCS-1:0] updated;
  arrival_t               arrival_next;
  logic [NUM_VCS-1:0]     third_packet;
  logic [NUM_VCS-1:0]     owned_or_asking;

  always_comb begin
    arrival_next = '0;
    third_packet = '0;

    for (int v = 0; v < NUM_VCS; v++) begin
      settled[v] = counted[v];
      if (taken[v]) begin
        settled[v].front.count = counted[v].front.count - 1'b1;
        if (taken_tail[v]) begin
          settled[v].front = counted[v].next;
          settled[v].next.valid = 1'b0;
          settled[v].next.count = '0;
          settled[v].next.tail = 1'b0;
        end
      end
      // ownership for the next requests, without this cycle's VC allocation
      // grant (see the requests below), which the record takes next cycle
      owned_or_asking[v] = settled[v].front.owned | state_q.va_select[v];

      updated[v] = settled[v];
      if (push_valid && push_vc == 2'(v)) begin
        arrival_next.valid = 1'b1;
        arrival_next.vc = push_vc;
        arrival_next.tail = push_code[6];
        if (push_head && !updated[v].front.valid) begin
          updated[v].front = pushed_packet;
        end else if (push_head) begin
          third_packet[v] = updated[v].next.valid;
          updated[v].next = pushed_packet;
          arrival_next.to_next = 1'b1;
        end else begin
          arrival_next.to_next = updated[v].next.valid;
        end
      end
    end
  end

  // response ownership, which moves with the row of input 14
  logic response_owned_next;

  assign response_owned_next = response_owned & ~taken[NUM_VCS];

  // routes of the updated records
  logic [REQUESTERS-1:0][3:0]         low_next;
  logic [REQUESTERS-1:0][4:0]         high_next;
  logic [REQUESTERS-1:0][COLUMNS-1:0] route_next;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      low_next[v] = updated[v].front.route_low;
      high_next[v] = updated[v].front.route_high;
    end
    low_next[NUM_VCS] = route_low[NUM_VCS];
    high_next[NUM_VCS] = 5'b01000;
    for (int v = 0; v < REQUESTERS; v++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        route_next[v][c] = low_next[v][c % 4] & high_next[v][c / 4];
      end
    end
  end

  // Requests for the next wavefront. A requester asked in this cycle's
  // wavefront may lose its last flit there, or the flit there may be its
  // tail, so with fewer than two flits left its new request is conditional.
  // A head in VC allocation in this cycle requests as if it were granted:
  // the output gives its row a ready bit only with the grant, and no other
  // requester of the row owns or asks for a VC of that output (the pair
  // rule), so the registered request is the one the grant would have made,
  // without waiting for the grant. Such a request that the output turns
  // down still counts as asked, which can only mark a later request of the
  // same packet conditional; its withdrawal needs a grant of the last
  // wavefront to this row in that column, which the pair rule rules out.
  // A head that arrives in this cycle has no flit counted yet, so it cannot
  // ask. The requests are therefore made from the records before the
  // arrival, which keeps the arrival's path out of the request registers.
  logic [REQUESTERS-1:0] eligible;
  logic [REQUESTERS-1:0] conditional;
  logic [NUM_VCS-1:0]    to_sink;
  logic [NUM_VCS-1:0]    sink_ask;
  logic [NUM_VCS-1:0]    sink_pick;
  logic [REQUESTERS-1:0] asked_next;
  logic [REQUESTERS-1:0][COLUMNS-1:0] request_route;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      to_sink[v] = settled[v].front.route_high[4];
      eligible[v] = settled[v].front.valid & (owned_or_asking[v] | to_sink[v]) & (settled[v].front.count != '0);
      conditional[v] = state_q.asked[v] & (settled[v].front.count < COUNT_BITS'(2));
      for (int c = 0; c < COLUMNS; c++) begin
        request_route[v][c] = settled[v].front.route_low[c % 4] & settled[v].front.route_high[c / 4];
      end
    end
    request_route[NUM_VCS] = route_next[NUM_VCS];
    eligible[NUM_VCS] = response_here & response_valid
                      & ((response_owned & ~taken[NUM_VCS]) | state_q.va_select[NUM_VCS]);
    conditional[NUM_VCS] = state_q.asked[NUM_VCS];

    // several VCs may ask for the configuration unit, which has no VCs of its
    // own to keep them apart, so the first in the order asks
    sink_ask = eligible[NUM_VCS-1:0] & to_sink;
    for (int v = 0; v < NUM_VCS; v++) begin
      sink_pick[v] = sink_ask[v];
      for (int u = 0; u < NUM_VCS; u++) begin
        if (u != v && sink_ask[u] && ahead[u][v]) begin
          sink_pick[v] = 1'b0;
        end
      end
    end

    asked_next = {eligible[NUM_VCS], (eligible[NUM_VCS-1:0] & ~to_sink) | sink_pick};

    request_next = '0;
    conditional_next = '0;
    for (int v = 0; v < REQUESTERS; v++) begin
      if (v == NUM_VCS || !to_sink[v]) begin
        request_next[NUM_PORTS-1:0] |= {NUM_PORTS{eligible[v]}} & request_route[v][NUM_PORTS-1:0];
        conditional_next[NUM_PORTS-1:0] |= {NUM_PORTS{eligible[v] & conditional[v]}} & request_route[v][NUM_PORTS-1:0];
      end
    end
    request_next[CONFIG_ROUTE] = |sink_pick;
    conditional_next[CONFIG_ROUTE] = |(sink_pick & conditional[NUM_VCS-1:0]);
  end

  // VC allocation requests of this cycle, made by the row above in the last
  // cycle. A request that the last cycle granted is dropped, as its owner.
  assign va_class0 = state_q.va_ask0 & ~state_q.va_won;
  assign va_class1 = state_q.va_ask1 & ~state_q.va_won;

  // every head may take one class at least
  assign va_request = va_class0 | va_class1;

  // Next VC allocation requests. A front packet may ask only when no other
  // packet of its input owns a VC of the same output, so that an output holds
  // at most one VC for each input and needs one bit per row to say whether it
  // has a credit for it. Every head that may ask does so in every cycle,
  // whether or not its output has a VC to give, and of the heads of one
  // output the first in the order asks. The pick does not wait for this
  // cycle's VC allocation grant: the request now in VC allocation counts as
  // an owner for the others, so the same head asks again, and a request that
  // was granted is masked in the next cycle, when its record shows it owned.
  logic [REQUESTERS-1:0] va_candidate;
  logic [REQUESTERS-1:0][REQUESTERS-1:0] same_output;
  logic [REQUESTERS-1:0] owner_next;
  logic [REQUESTERS-1:0] owned_before;
  logic [REQUESTERS-1:0] va_select_next;

  // ownership without this cycle's VC allocation grant
  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      owner_next[v] = updated[v].front.valid & updated[v].front.owned;
      owned_before[v] = updated[v].front.valid & ~(taken[v] & taken_tail[v]) & counted[v].front.owned;
      va_candidate[v] = updated[v].front.valid & ~owned_before[v] & ~updated[v].front.route_high[4];
    end
    owner_next[NUM_VCS] = response_owned_next;
    owned_before[NUM_VCS] = response_owned & ~taken[NUM_VCS];
    va_candidate[NUM_VCS] = response_here & response_valid & ~response_owned;

    for (int v = 0; v < REQUESTERS; v++) begin
      for (int u = 0; u < REQUESTERS; u++) begin
        same_output[u][v] = (u != v) && (|(low_next[u] & low_next[v])) && (|(high_next[u] & high_next[v]));
      end
    end

    for (int v = 0; v < REQUESTERS; v++) begin
      for (int u = 0; u < v; u++) begin
        if (same_output[u][v]) begin
          if (owned_before[u] || state_q.va_select[u]) begin
            va_candidate[v] = 1'b0;
          end
          if (owned_before[v] || state_q.va_select[v]) begin
            va_candidate[u] = 1'b0;
          end
        end
      end
    end

    for (int v = 0; v < REQUESTERS; v++) begin
      va_select_next[v] = va_candidate[v];
      for (int u = 0; u < REQUESTERS; u++) begin
        if (same_output[u][v] && va_candidate[u] && ahead[u][v]) begin
          va_select_next[v] = 1'b0;
        end
      end
    end
  end

  // requests for the next cycle, from the picks and the updated records
  logic [NUM_PORTS-1:0] va_ask0_next;
  logic [NUM_PORTS-1:0] va_ask1_next;

  always_comb begin
    va_ask0_next = '0;
    va_ask1_next = '0;
    for (int v = 0; v < REQUESTERS; v++) begin
      logic class0;
      logic class1;
      class0 = (v < NUM_VCS) ? updated[v].front.class0 : 1'b1;
      class1 = (v < NUM_VCS) ? updated[v].front.class1 : 1'b1;
      va_ask0_next |= {NUM_PORTS{va_select_next[v] & class0}} & route_next[v][NUM_PORTS-1:0];
      va_ask1_next |= {NUM_PORTS{va_select_next[v] & class1}} & route_next[v][NUM_PORTS-1:0];
    end
  end

  always_comb begin
    state_next.records = updated;
    state_next.response_owned = response_owned_next;
    state_next.arrival = arrival_next;
    state_next.va_select = va_select_next;
    state_next.va_ask0 = va_ask0_next;
    state_next.va_ask1 = va_ask1_next;
    state_next.va_won = va_grant;
    state_next.order = order_next;
    state_next.asked = asked_next;
    // a requester whose tail is taken now asked in this wavefront for that
    // packet, conditionally, so the array withdraws it
    state_next.applied = state_q.asked & ~(taken & taken_tail);
  end

  assign granted = |taken[NUM_VCS-1:0];
  assign granted_vc = {taken[3] | taken[2], taken[3] | taken[1]};
  assign granted_response = taken[NUM_VCS];
  assign response_applied = state_q.applied[NUM_VCS];
  assign granted_tail = |(taken & taken_tail);

  always_comb begin
    empty = ~state_q.arrival.valid;
    for (int v = 0; v < NUM_VCS; v++) begin
      empty &= (state_q.records[v].front.count == '0) & (state_q.records[v].next.count == '0);
    end
  end

  // checks
  // Off in test mode, since without chains the RTL shifts its functional state at staggered edges
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_check
    logic [COUNT_BITS:0] held;
    assign held = (COUNT_BITS+1)'(state_q.records[v].front.count) + (COUNT_BITS+1)'(state_q.records[v].next.count)
                + (COUNT_BITS+1)'(state_q.arrival.valid && state_q.arrival.vc == 2'(v));

    no_overflow: assert property (@(posedge clk) disable iff (!rst_n || test_mode) held <= (COUNT_BITS+1)'(DEPTH));
    no_underflow: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      !taken[v] || (counted[v].front.valid && counted[v].front.count != '0));
    two_packets: assert property (@(posedge clk) disable iff (!rst_n || test_mode) !third_packet[v]);
    body_without_packet: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      !(push_valid && push_vc == 2'(v) && !push_head) || updated[v].front.valid);
  end

  logic pair_clash;

  always_comb begin
    pair_clash = 1'b0;
    for (int v = 0; v < REQUESTERS; v++) begin
      for (int u = 0; u < v; u++) begin
        pair_clash |= owner_next[u] & owner_next[v] & (|(low_next[u] & low_next[v])) & (|(high_next[u] & high_next[v]))
                    & ~high_next[u][4];
      end
    end
  end

  // The rows may stand still only where a moved row would look the same: no
  // flag set here or in the row above, and nothing that could set one.
  idle_row: assert property (@(posedge clk) disable iff (!rst_n)
    !active |-> !busy && !any_flag(row_t'(state_in)) && !push_valid && !(response_here && response_valid)
                && grant == '0 && va_grant == '0);

  one_per_input: assert property (@(posedge clk) disable iff (!rst_n || test_mode) (taken & (taken - 1'b1)) == '0);
  one_grant: assert property (@(posedge clk) disable iff (!rst_n || test_mode) (grant & (grant - 1'b1)) == '0);
  grant_applied: assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(|grant) || (|taken));
  one_owner_per_output: assert property (@(posedge clk) disable iff (!rst_n || test_mode) !pair_clash);

endmodule
