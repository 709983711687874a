// Reference model of the router: routes, VC classes, flit and register formats
package altay_ref;
  import altay_pkg::*;

  localparam int X_PORTS = 7;
  localparam int FIRST_Y_PORT = 7;
  localparam int EJECT_PORT = 14;
  localparam int NUM_CANDIDATES = 6;

  typedef logic [FLIT_WIDTH-1:0] flit_t;

  // register addresses
  localparam int REG_ID = 'h00;
  localparam int REG_POSITION = 'h01;
  localparam int REG_MODE = 'h02;
  localparam int REG_THRESHOLD = 'h03;
  localparam int REG_PORT_ENABLE = 'h04;
  localparam int REG_CREDIT_ERROR = 'h05;
  localparam int REG_DROP_COUNT = 'h06;
  localparam int REG_GROUP_STATUS = 'h07;
  localparam int REG_CREDIT_MAX = 'h10;
  localparam int NUM_ADDRESSES = 128;

  // head fields
  function automatic int dest_x(flit_t head);
    return int'(head[DEST_X_LSB +: 3]);
  endfunction

  function automatic int dest_y(flit_t head);
    return int'(head[DEST_Y_LSB +: 3]);
  endfunction

  // 0 for X ports, 1 for Y ports, 2 for the ejection ports
  function automatic int port_dimension(int port);
    if (port < X_PORTS)
      return 0;
    if (port < EJECT_PORT)
      return 1;
    return 2;
  endfunction

  function automatic int detour_bit_of(int dimension);
    return dimension == 0 ? DETOUR_X_BIT : DETOUR_Y_BIT;
  endfunction

  // port of the router at a position in one dimension
  function automatic int port_of_position(int dimension, int position, int node);
    int index;
    index = position < node ? position : position - 1;
    return dimension == 0 ? index : FIRST_Y_PORT + index;
  endfunction

  // position in its dimension of the router behind an X or Y port
  function automatic int position_of_port(int port, int node_x, int node_y);
    int index;
    int node;
    index = port < X_PORTS ? port : port - FIRST_Y_PORT;
    node = port < X_PORTS ? node_x : node_y;
    return index < node ? index : index + 1;
  endfunction

  function automatic int minimal_port(flit_t head, int node_x, int node_y);
    if (dest_x(head) != node_x)
      return port_of_position(0, dest_x(head), node_x);
    if (dest_y(head) != node_y)
      return port_of_position(1, dest_y(head), node_y);
    return EJECT_PORT + int'(head[DEST_TERM_BIT]);
  endfunction

  // a detour is possible when the minimal hop is in X or Y and not yet detoured there
  function automatic bit detour_possible(flit_t head, int node_x, int node_y);
    int minimal;
    int dimension;
    minimal = minimal_port(head, node_x, node_y);
    dimension = port_dimension(minimal);
    if (dimension == 2)
      return 1'b0;
    return !head[detour_bit_of(dimension)];
  endfunction

  // the index-th intermediate router of the minimal dimension, as a port
  function automatic int candidate_port(flit_t head, int node_x, int node_y, int index);
    int dimension;
    int node;
    int dest;
    int count;
    dimension = port_dimension(minimal_port(head, node_x, node_y));
    node = dimension == 0 ? node_x : node_y;
    dest = dimension == 0 ? dest_x(head) : dest_y(head);
    count = 0;
    for (int position = 0; position < 8; position++) begin
      if (position == node || position == dest)
        continue;
      if (count == index)
        return port_of_position(dimension, position, node);
      count++;
    end
    return -1;
  endfunction

  function automatic int candidate_index(flit_t head, int node_x, int node_y, int port);
    for (int index = 0; index < NUM_CANDIDATES; index++)
      if (candidate_port(head, node_x, node_y, index) == port)
        return index;
    return -1;
  endfunction

  // the head as it leaves on a detour port
  function automatic flit_t detoured_head(flit_t head, int node_x, int node_y);
    flit_t result;
    result = head;
    result[detour_bit_of(port_dimension(minimal_port(head, node_x, node_y)))] = 1'b1;
    return result;
  endfunction

  // kind of hop a head makes on an output, from its detour bits as it arrived
  typedef enum int {
    HOP_MINIMAL,
    HOP_DETOUR,
    HOP_AFTER_DETOUR,
    HOP_EJECTION
  } hop_t;

  function automatic hop_t hop_kind(int port, flit_t arrived_head, int node_x, int node_y);
    int dimension;
    dimension = port_dimension(port);
    if (dimension == 2)
      return HOP_EJECTION;
    if (port != minimal_port(arrived_head, node_x, node_y))
      return HOP_DETOUR;
    if (arrived_head[detour_bit_of(dimension)])
      return HOP_AFTER_DETOUR;
    return HOP_MINIMAL;
  endfunction

  // downstream VCs that each kind of hop may take
  function automatic logic [NUM_VCS-1:0] hop_vcs(hop_t hop);
    case (hop)
      HOP_DETOUR: return 4'b0011;
      HOP_AFTER_DETOUR: return 4'b1100;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic string hop_name(hop_t hop);
    case (hop)
      HOP_MINIMAL: return "minimal hop";
      HOP_DETOUR: return "detour hop";
      HOP_AFTER_DETOUR: return "hop after a detour";
      default: return "ejection";
    endcase
  endfunction

  // a head that leaves minimally on a given output
  function automatic flit_t head_for_output(int port, int node_x, int node_y, flit_t payload,
                                            bit detour_x, bit detour_y);
    flit_t head;
    int dimension;
    head = payload;
    dimension = port_dimension(port);
    if (dimension == 0) begin
      head[DEST_X_LSB +: 3] = 3'(position_of_port(port, node_x, node_y));
    end else if (dimension == 1) begin
      head[DEST_X_LSB +: 3] = 3'(node_x);
      head[DEST_Y_LSB +: 3] = 3'(position_of_port(port, node_x, node_y));
    end else begin
      head[DEST_X_LSB +: 3] = 3'(node_x);
      head[DEST_Y_LSB +: 3] = 3'(node_y);
      head[DEST_TERM_BIT] = port == EJECT_PORT + 1;
    end
    head[DETOUR_X_BIT] = detour_x;
    head[DETOUR_Y_BIT] = detour_y;
    return head;
  endfunction

  // configuration request; bits outside the fields carry filler that the unit must ignore
  function automatic flit_t config_request(bit write, int address, logic [31:0] data, int tag,
                                           flit_t filler);
    flit_t flit;
    flit = filler;
    flit[CONFIG_BIT] = 1'b1;
    flit[CFG_WRITE_BIT] = write;
    flit[CFG_ADDR_LSB +: CFG_ADDR_WIDTH] = 7'(address);
    flit[CFG_DATA_LSB +: CFG_DATA_WIDTH] = data;
    flit[CFG_TAG_LSB +: CFG_TAG_WIDTH] = 8'(tag);
    return flit;
  endfunction

  function automatic flit_t config_response(int port, int address, logic [31:0] data, int tag,
                                            int node_x, int node_y);
    flit_t flit;
    flit = '0;
    flit[DEST_X_LSB +: 3] = 3'(node_x);
    flit[DEST_Y_LSB +: 3] = 3'(node_y);
    flit[DEST_TERM_BIT] = port == EJECT_PORT + 1;
    flit[CONFIG_BIT] = 1'b1;
    flit[CFG_ADDR_LSB +: CFG_ADDR_WIDTH] = 7'(address);
    flit[CFG_DATA_LSB +: CFG_DATA_WIDTH] = data;
    flit[CFG_TAG_LSB +: CFG_TAG_WIDTH] = 8'(tag);
    return flit;
  endfunction

  // registers
  function automatic logic [31:0] register_reset(int address, int node_x, int node_y);
    case (address)
      REG_ID:
        return 32'(NUM_PORTS) | (32'(VC_DEPTH) << 8) | (32'(NUM_VCS) << 12);
      REG_POSITION:
        return 32'(node_x) | (32'(node_y) << 4);
      REG_PORT_ENABLE:
        return 32'hFFFF;
      REG_GROUP_STATUS:
        return 32'hF;
      default:
        if (address >= REG_CREDIT_MAX && address < REG_CREDIT_MAX + NUM_PORTS)
          return 32'(VC_DEPTH);
    endcase
    return '0;
  endfunction

  // value after a configuration write
  function automatic logic [31:0] register_write(int address, logic [31:0] old, logic [31:0] data);
    case (address)
      REG_MODE:
        return data & 32'h1;
      REG_THRESHOLD:
        return data & 32'h1F;
      REG_PORT_ENABLE:
        return (data & 32'hFFFF) | 32'hC000;
      REG_CREDIT_ERROR:
        return old & ~data & 32'hFFFF;
      REG_DROP_COUNT:
        return '0;
      default:
        if (address >= REG_CREDIT_MAX && address < REG_CREDIT_MAX + NUM_PORTS)
          return data & 32'hF;
    endcase
    return old;
  endfunction

  // clock group of a port, -1 for none
  function automatic int port_group(int port);
    if (port >= EJECT_PORT)
      return 3;
    return (port % 8) / 2;
  endfunction

endpackage
