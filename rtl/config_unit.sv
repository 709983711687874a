// Configuration unit: in-band requests from inputs 14 and 15, the register
// file, and read responses.
//
// A flit granted to the unit is on bus 14 or 15 in cycle 9, and we take it off
// the bus register there. Heads are requests and run in order of grant, straight
// off the bus when nothing waits, else from a two-entry queue. A read puts its
// answer in a two-entry response queue, which the allocator drains through row
// 14 and bus stage 14. Every flit taken frees one request slot when it retires.
module config_unit
  import altay_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [2:0] node_x,
  input  logic [2:0] node_y,
  input  logic [2*BUS_WIDTH-1:0] sink_bus,
  input  logic sink_grant_valid,
  input  logic sink_grant_input,
  input  logic resp_grant_valid,
  output logic cfg_resp_push,
  output logic cfg_resp_port,
  output logic cfg_sink_release,
  output logic [BUS_WIDTH-1:0] resp_word,
  input  logic [NUM_PORTS-1:0] drop,
  input  logic [NUM_PORTS-1:0] credit_error,
  input  logic [NUM_GROUPS-1:0] group_running,
  output logic [NUM_PORTS-1:0] port_enable,
  output logic adaptive,
  output logic [4:0] threshold,
  output logic [NUM_PORTS*CREDIT_WIDTH-1:0] credit_max
);

  localparam logic [CFG_ADDR_WIDTH-1:0] ADDR_ID = 7'h00;
  localparam logic [CFG_ADDR_WIDTH-1:0] ADDR_POSITION = 7'h01;
  localparam logic [CFG_ADDR_WIDTH-1:0] ADDR_MODE = 7'h02;
  localparam logic [CFG_ADDR_WIDTH-1:0] ADDR_THRESHOLD = 7'h03;
  localparam logic [CFG_ADDR_WIDTH-1:0] ADDR_PORT_ENABLE = 7'h04;
  localparam logic [CFG_ADDR_WIDTH-1:0] ADDR_CREDIT_ERROR = 7'h05;
  localparam logic [CFG_ADDR_WIDTH-1:0] ADDR_DROP_COUNT = 7'h06;
  localparam logic [CFG_ADDR_WIDTH-1:0] ADDR_GROUP_STATUS = 7'h07;
  localparam logic [2:0] CREDIT_MAX_PAGE = 3'b001;

  localparam logic [15:0] ID_VALUE = {4'(NUM_VCS), 4'(VC_DEPTH), 8'(NUM_PORTS)};

  typedef struct packed {
    logic head;
    logic port;
    logic write;
    logic [CFG_ADDR_WIDTH-1:0] address;
    logic [CFG_DATA_WIDTH-1:0] data;
    logic [CFG_TAG_WIDTH-1:0] tag;
  } request_t;

  typedef struct packed {
    logic port;
    logic [CFG_ADDR_WIDTH-1:0] address;
    logic [CFG_DATA_WIDTH-1:0] data;
    logic [CFG_TAG_WIDTH-1:0] tag;
  } response_t;

  logic [1:0] sink_valid_stage;
  logic [1:0] sink_port_stage;
  logic sink_valid;
  logic sink_port;
  logic [BUS_WIDTH-1:0] sink_word;
  request_t incoming;

  request_t queue [2];
  logic [1:0] queue_count;
  request_t candidate;
  logic candidate_valid;
  logic retire;
  logic write_retire;
  logic read_retire;
  logic queue_pop;
  logic queue_push;
  logic queue_slot;

  response_t responses [2];
  logic [1:0] response_count;
  logic response_pop;
  logic response_space;
  logic response_slot;
  response_t answer;
  response_t oldest;

  logic [13:0] enable_bits;
  logic [NUM_PORTS-1:0] credit_error_flags;
  logic [15:0] drop_count;
  logic [NUM_GROUPS-1:0] group_clocked;
  logic [NUM_PORTS-1:0] drop_fresh;
  logic drop_seen;
  logic [1:0] counting_stage;
  logic [CFG_DATA_WIDTH-1:0] read_data;

  // sink grant, cycles 6 and 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sink_valid_stage <= '0;
    end else begin
      sink_valid_stage <= {sink_valid_stage[0], sink_grant_valid};
    end
    sink_port_stage <= {sink_port_stage[0], sink_grant_input};
  end

  assign sink_valid = sink_valid_stage[1];
  assign sink_port = sink_port_stage[1];

  // flit off bus 14 or 15 in cycle 9
  assign sink_word = sink_port ? sink_bus[BUS_WIDTH +: BUS_WIDTH] : sink_bus[0 +: BUS_WIDTH];

  assign incoming.head = sink_word[FLIT_WIDTH];
  assign incoming.port = sink_port;
  assign incoming.write = sink_word[CFG_WRITE_BIT];
  assign incoming.address = sink_word[CFG_ADDR_LSB +: CFG_ADDR_WIDTH];
  assign incoming.data = sink_word[CFG_DATA_LSB +: CFG_DATA_WIDTH];
  assign incoming.tag = sink_word[CFG_TAG_LSB +: CFG_TAG_WIDTH];

  // retire the oldest flit
  assign candidate = (queue_count != 2'd0) ? queue[0] : incoming;
  assign candidate_valid = (queue_count != 2'd0) || sink_valid;
  assign response_space = (response_count != 2'd2) || response_pop;

  // A read waits for room in the response queue. Body flits and writes never wait.
  assign retire = candidate_valid && (!candidate.head || candidate.write || response_space);
  assign write_retire = retire && candidate.head && candidate.write;
  assign read_retire = retire && candidate.head && !candidate.write;

  // request queue
  assign queue_pop = retire && (queue_count != 2'd0);
  assign queue_push = sink_valid && !(retire && (queue_count == 2'd0));
  assign queue_slot = (queue_count == 2'd1) && !queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count - {1'b0, queue_pop} + {1'b0, queue_push};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push && !queue_slot) begin
      queue[0] <= incoming;
    end else if (queue_pop) begin
      queue[0] <= queue[1];
    end
    if (queue_push && queue_slot) begin
      queue[1] <= incoming;
    end
  end

  // slots and responses to the allocator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_sink_release <= 1'b0;
      cfg_resp_push <= 1'b0;
    end else begin
      cfg_sink_release <= retire;
      cfg_resp_push <= read_retire;
    end
    cfg_resp_port <= candidate.port;
  end

  // read mux
  always_comb begin
    read_data = '0;
    case (candidate.address)
      ADDR_ID: read_data[15:0] = ID_VALUE;
      ADDR_POSITION: read_data[6:0] = {node_y, 1'b0, node_x};
      ADDR_MODE: read_data[0] = adaptive;
      ADDR_THRESHOLD: read_data[4:0] = threshold;
      ADDR_PORT_ENABLE: read_data[15:0] = port_enable;
      ADDR_CREDIT_ERROR: read_data[15:0] = credit_error_flags;
      ADDR_DROP_COUNT: read_data[15:0] = drop_count;
      ADDR_GROUP_STATUS: read_data[3:0] = group_running;
      default: begin
        if (candidate.address[6:4] == CREDIT_MAX_PAGE) begin
          read_data[3:0] = credit_max[CREDIT_WIDTH*candidate.address[3:0] +: CREDIT_WIDTH];
        end
      end
    endcase
  end

  // response queue, drained in cycle 8 of a response grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_pop <= 1'b0;
    end else begin
      response_pop <= resp_grant_valid;
    end
  end

  assign answer.port = candidate.port;
  assign answer.address = candidate.address;
  assign answer.data = read_data;
  assign answer.tag = candidate.tag;
  assign response_slot = (response_count == 2'd2) || ((response_count == 2'd1) && !response_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_count <= '0;
    end else begin
      response_count <= response_count - {1'b0, response_pop} + {1'b0, read_retire};
    end
  end

  always_ff @(posedge clk) begin
    if (read_retire && !response_slot) begin
      responses[0] <= answer;
    end else if (response_pop) begin
      responses[0] <= responses[1];
    end
    if (read_retire && response_slot) begin
      responses[1] <= answer;
    end
  end

  // response flit for bus stage 14
  assign oldest = responses[0];

  always_comb begin
    resp_word = '0;
    resp_word[FLIT_WIDTH+1] = 1'b1;
    resp_word[FLIT_WIDTH] = 1'b1;
    resp_word[DEST_X_LSB +: 3] = node_x;
    resp_word[DEST_Y_LSB +: 3] = node_y;
    resp_word[DEST_TERM_BIT] = oldest.port;
    resp_word[CONFIG_BIT] = 1'b1;
    resp_word[CFG_ADDR_LSB +: CFG_ADDR_WIDTH] = oldest.address;
    resp_word[CFG_DATA_LSB +: CFG_DATA_WIDTH] = oldest.data;
    resp_word[CFG_TAG_LSB +: CFG_TAG_WIDTH] = oldest.tag;
  end

  // A stopped tile holds its drop register, so we take a drop only in the
  // cycle after an edge that reached its tile. group_clocked repeats the clock
  // root's functional gate enable one cycle late.
  for (genvar group = 0; group < NUM_GROUPS; group++) begin : g_clocked
    always_ff @(posedge clk) begin
      group_clocked[group] <= group_running[group] || port_enable[2*group] || port_enable[2*group+1]
                              || port_enable[2*group+8] || port_enable[2*group+9];
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_fresh
    assign drop_fresh[port] = drop[port] && group_clocked[(port / 2) % NUM_GROUPS];
  end

  // A tile registers a drop at the arrival edge, and we register it again after
  // the spine. We count it only if the unit was out of reset at the arrival
  // edge, which is two edges back.
  always_ff @(posedge clk) begin
    drop_seen <= |drop_fresh;
    counting_stage <= {counting_stage[0], rst_n};
  end

  // register file
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adaptive <= 1'b0;
      threshold <= '0;
      enable_bits <= '1;
      credit_error_flags <= '0;
      drop_count <= '0;
    end else begin
      if (write_retire && (candidate.address == ADDR_MODE)) begin
        adaptive <= candidate.data[0];
      end
      if (write_retire && (candidate.address == ADDR_THRESHOLD)) begin
        threshold <= candidate.data[4:0];
      end
      if (write_retire && (candidate.address == ADDR_PORT_ENABLE)) begin
        enable_bits <= candidate.data[13:0];
      end

      // a new error in the cycle of the clearing write stays set
      if (write_retire && (candidate.address == ADDR_CREDIT_ERROR)) begin
        credit_error_flags <= (credit_error_flags & ~candidate.data[15:0]) | credit_error;
      end else begin
        credit_error_flags <= credit_error_flags | credit_error;
      end

      // a drop in the cycle of the clearing write is counted after the clear
      if (write_retire && (candidate.address == ADDR_DROP_COUNT)) begin
        drop_count <= {15'd0, drop_seen && counting_stage[1]};
      end else if (drop_seen && counting_stage[1] && (drop_count != 16'hFFFF)) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  for (genvar output_port = 0; output_port < NUM_PORTS; output_port++) begin : g_credit_max
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_max[CREDIT_WIDTH*output_port +: CREDIT_WIDTH] <= CREDIT_WIDTH'(VC_DEPTH);
      end else if (write_retire && (candidate.address[6:4] == CREDIT_MAX_PAGE) && (candidate.address[3:0] == 4'(output_port))) begin
        credit_max[CREDIT_WIDTH*output_port +: CREDIT_WIDTH] <= candidate.data[CREDIT_WIDTH-1:0];
      end
    end
  end

  // ports 14 and 15 can't be disabled
  assign port_enable = {2'b11, enable_bits};

  // The allocator hands out at most two request slots and grants a response
  // only after its push.
  // Off in test mode, since without chains the RTL shifts its functional state at staggered edges
  assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(sink_valid && (queue_count == 2'd2)));
  assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(response_pop && (response_count == 2'd0)));

endmodule
