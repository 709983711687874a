-- Altay-RTR allocator: VC allocation and the two-cycle switch allocation loop, one rule firing per clk cycle

const
  INPUTS: 2;
  OUTPUTS: 2;
  VCS: 2;
  VC_DEPTH: 2;

  -- Depth of each downstream VC, which is also the credit count at reset.
  CREDIT_MAX: 2;

  -- Packets have a head and a tail. Set true to let a head also be the
  -- tail (one-flit packets).
  SHORT_PACKETS: false;

  -- VCs that each input uses, and outputs that input 1 sends heads to.
  -- Input 1 is cut down to keep the search within five minutes.
  INPUT0_VCS: 2;
  INPUT1_VCS: 1;
  INPUT1_OUTPUTS: 1;

  -- Set true to let the downstream link layer hold a flit for any number of
  -- cycles instead of one. RELEASE_SETS must then be 2 to the power
  -- OUTPUTS * VCS.
  DOWNSTREAM_STALL: false;
  RELEASE_SETS: 1;

  -- Set false to let a row ask for VC allocation while another VC of the
  -- same input owns, or asks for, a VC of that output.
  PAIR_RULE: true;

  -- Set false to let the input unit announce a head while its VC has two
  -- announced packets whose tails have not been read.
  ANNOUNCE_LIMIT: true;

  -- Set false to keep conditional requests in the wavefront.
  WITHDRAW: true;

  -- Set false to have the output controls mark no request conditional.
  COLUMN_CONDITIONAL: true;

  -- Set false to have the rows ignore the running wavefront: no conditional
  -- mark, and a grant goes to every requester routed to its column.
  ROW_PENDING: true;

  -- A request in the wavefront is granted within this many cycles, one
  -- turn of the rows round the array.
  WAIT_LIMIT: 2;

  -- A head that waits for VC allocation sees at most this many VC
  -- allocations of its output go to other requesters while no other packet
  -- of its input owns a VC there. 0 turns the check off.
  VA_PASS_LIMIT: 0;

  -- Set false to leave a head that asks for VC allocation in this cycle out
  -- of the next cycle's requests.
  VA_ASK_AGAIN: true;

  -- Set false to have each row ask for one head per cycle, another than the
  -- one asking now when there is one, taking its VCs in a turn that moves on
  -- every cycle.
  VA_EVERY_HEAD: true;

  -- Set false to keep each input's order of its VCs at the reset order.
  VA_ORDER_SERVED: true;

type
  input_id: 0..INPUTS-1;
  input_or_none: 0..INPUTS;
  output_id: 0..OUTPUTS-1;
  vc_id: 0..VCS-1;
  vc_or_none: 0..VCS;
  depth_count: 0..VC_DEPTH;
  credit_count: 0..CREDIT_MAX;
  packet_count: 0..3;
  wait_count: 0..WAIT_LIMIT-1;
  pass_count: 0..VA_PASS_LIMIT;

  -- Announcement in one cycle: 0 none, else code - 1 = (vc * OUTPUTS +
  -- output) * 2 + short. A VC with an open packet announces its tail
  -- (output 0, short 0), any other VC a head to output, which is also
  -- the tail when short is 1.
  send_code: 0..2*VCS*OUTPUTS;

  -- downstream VCs that release a flit in one cycle, one bit per output VC
  release_set: 0..RELEASE_SETS-1;

  mark: record
    head: boolean;
    tail: boolean;
  end;

  mark_queue: record
    count: depth_count;
    entry: array [0..VC_DEPTH-1] of mark;
  end;

  tail_queue: record
    count: credit_count;
    tail: array [0..CREDIT_MAX-1] of boolean;
  end;

  -- front or next packet of an input VC record
  packet_record: record
    valid: boolean;
    owned: boolean;
    count: depth_count;
    tail: boolean;
    route: output_id;
  end;

  -- arrival entered in the record, counted one cycle later
  arrival: record
    valid: boolean;
    vc: vc_id;
    tail: boolean;
    to_next: boolean;
  end;

  input_vc: record
    input: input_id;
    vc: vc_id;
  end;

var
  -- input unit: buffer, open packet and announced packets per VC
  buffer: array [input_id] of array [vc_id] of mark_queue;
  open: array [input_id] of array [vc_id] of boolean;
  announced: array [input_id] of array [vc_id] of packet_count;

  -- rows
  front: array [input_id] of array [vc_id] of packet_record;
  next: array [input_id] of array [vc_id] of packet_record;
  arriving: array [input_id] of arrival;
  va_select: array [input_id] of array [vc_id] of boolean;
  order: array [input_id] of array [vc_id] of vc_id;
  asked: array [input_id] of array [vc_id] of boolean;
  applied: array [input_id] of array [vc_id] of boolean;

  -- wavefront registers
  request: array [input_id] of array [output_id] of boolean;
  conditional: array [input_id] of array [output_id] of boolean;
  grant: array [output_id] of input_or_none;

  -- output controls
  owner: array [output_id] of array [vc_id] of input_vc;
  credits: array [output_id] of array [vc_id] of credit_count;
  credit_register: array [output_id] of array [vc_id] of boolean;
  va_pointer: array [output_id] of input_id;

  -- rotation of the rows
  phase: 0..INPUTS-1;

  -- checks
  waiting: array [input_id] of array [output_id] of wait_count;
  passed: array [input_id] of array [vc_id] of pass_count;
  downstream: array [output_id] of array [vc_id] of tail_queue;
  downstream_open: array [output_id] of array [vc_id] of input_vc;

-- Input unit

function vc_used(i: input_id; v: vc_id): boolean;
begin
  return (i = 0 & v < INPUT0_VCS) | (i = 1 & v < INPUT1_VCS);
end;

function send_vc(s: send_code): vc_id;
begin
  return (s - 1) / (2 * OUTPUTS);
end;

function send_output(s: send_code): output_id;
begin
  return ((s - 1) / 2) % OUTPUTS;
end;

function send_short(s: send_code): boolean;
begin
  return (s - 1) % 2 = 1;
end;

-- The tail that the grant of the last wavefront reads in this cycle. The
-- model reads a flit when its grant is applied, which is the earliest that
-- the input unit could count the tail (the tile reads it two cycles later).
function tail_read(i: input_id; v: vc_id): boolean;
var count: depth_count;
    tail: boolean;
begin
  if !front[i][v].valid | !front[i][v].owned then return false; end;
  if isundefined(grant[front[i][v].route]) then return false; end;
  if grant[front[i][v].route] != i then return false; end;
  if ROW_PENDING & !applied[i][v] then return false; end;
  count := front[i][v].count;
  tail := front[i][v].tail;
  if arriving[i].valid & arriving[i].vc = v & !arriving[i].to_next then
    count := count + 1;
    tail := tail | arriving[i].tail;
  end;
  return tail & count = 1;
end;

-- A flit is announced in order per VC while the buffer has room, and a
-- head only while fewer than two announced packets of its VC are unread.
function send_valid(i: input_id; s: send_code): boolean;
var v: vc_id;
    packets: packet_count;
begin
  if s = 0 then return true; end;
  v := send_vc(s);
  if !vc_used(i, v) | buffer[i][v].count = VC_DEPTH then return false; end;
  if open[i][v] then return send_output(s) = 0 & !send_short(s); end;
  if send_short(s) & !SHORT_PACKETS then return false; end;
  if i = 1 & send_output(s) >= INPUT1_OUTPUTS then return false; end;
  packets := announced[i][v];
  if tail_read(i, v) then packets := packets - 1; end;
  return !ANNOUNCE_LIMIT | packets < 2;
end;

-- Downstream

function bit(r: release_set; o: output_id; w: vc_id): boolean;
var n: release_set;
begin
  n := r;
  for k := 0 to OUTPUTS * VCS - 1 do
    if k < o * VCS + w then n := n / 2; end;
  end;
  return n % 2 = 1;
end;

-- With stalls, a downstream VC releases its oldest flit in any cycle after
-- it arrived. Without, it releases it in the next cycle, and only set 0 is
-- used.
function release_valid(r: release_set): boolean;
var sets: 1..RELEASE_SETS;
begin
  if !DOWNSTREAM_STALL then return r = 0; end;
  sets := 1;
  for k := 0 to OUTPUTS * VCS - 1 do sets := sets * 2; end;
  if r >= sets then return false; end;
  return forall o: output_id do forall w: vc_id do
    !bit(r, o, w) | downstream[o][w].count > 0
  end end;
end;

function releases(r: release_set; o: output_id; w: vc_id): boolean;
begin
  if DOWNSTREAM_STALL then return bit(r, o, w); end;
  return downstream[o][w].count > 0;
end;

procedure receive(o: output_id; w: vc_id; i: input_id; v: vc_id; f: mark);
begin
  if downstream[o][w].count = CREDIT_MAX then
    error "output VC received more flits than its credits";
  end;
  if f.head then
    if !isundefined(downstream_open[o][w].input) then
      error "head on a downstream VC that a packet still owns";
    end;
    downstream_open[o][w].input := i;
    downstream_open[o][w].vc := v;
  else
    if isundefined(downstream_open[o][w].input) then
      error "body flit on a downstream VC that no packet owns";
    end;
    if downstream_open[o][w].input != i | downstream_open[o][w].vc != v then
      error "flits of two packets interleaved on one downstream VC";
    end;
  end;
  if f.tail then undefine downstream_open[o][w]; end;
  downstream[o][w].tail[downstream[o][w].count] := f.tail;
  downstream[o][w].count := downstream[o][w].count + 1;
end;

procedure release_flit(var q: tail_queue);
begin
  for k := 0 to CREDIT_MAX - 1 do
    if k + 1 < q.count then q.tail[k] := q.tail[k + 1]; end;
  end;
  undefine q.tail[q.count - 1];
  q.count := q.count - 1;
end;

-- Array rows

-- The rows move down one array row per cycle, and the array grants from a
-- fixed priority diagonal.
function input_at(r: input_id): input_id;
begin
  return (r + INPUTS - phase) % INPUTS;
end;

-- Output side

-- The column knows an owner by its row alone.
function owned_vc(o: output_id; i: input_id): vc_or_none;
begin
  for w: vc_id do
    if !isundefined(owner[o][w].input) then
      if owner[o][w].input = i then return w; end;
    end;
  end;
  return VCS;
end;

function owned_vcs(o: output_id; i: input_id): 0..VCS;
var n: 0..VCS;
begin
  n := 0;
  for w: vc_id do
    if !isundefined(owner[o][w].input) then
      if owner[o][w].input = i then n := n + 1; end;
    end;
  end;
  return n;
end;

-- VC allocation reads the credit count before this cycle's credit.
function lowest_available(o: output_id): vc_or_none;
begin
  for w: vc_id do
    if isundefined(owner[o][w].input) & credits[o][w] > 0 then return w; end;
  end;
  return VCS;
end;

-- Row side

procedure clear_packet(var p: packet_record);
begin
  undefine p;
  p.valid := false;
  p.owned := false;
  p.count := 0;
  p.tail := false;
end;

procedure new_packet(var p: packet_record; o: output_id);
begin
  p.valid := true;
  p.owned := false;
  p.count := 0;
  p.tail := false;
  p.route := o;
end;

procedure count_arrival(i: input_id);
var v: vc_id;
begin
  v := arriving[i].vc;
  if arriving[i].to_next then
    if !next[i][v].valid then error "arrival counted without a packet"; end;
    next[i][v].count := next[i][v].count + 1;
    if arriving[i].tail then next[i][v].tail := true; end;
  else
    if !front[i][v].valid then error "arrival counted without a packet"; end;
    front[i][v].count := front[i][v].count + 1;
    if arriving[i].tail then front[i][v].tail := true; end;
  end;
  undefine arriving[i];
  arriving[i].valid := false;
end;

procedure enter_arrival(i: input_id; v: vc_id; head: boolean; tail: boolean; o: output_id);
begin
  arriving[i].valid := true;
  arriving[i].vc := v;
  arriving[i].tail := tail;
  arriving[i].to_next := false;
  if head then
    if !front[i][v].valid then
      new_packet(front[i][v], o);
    elsif !next[i][v].valid then
      new_packet(next[i][v], o);
      arriving[i].to_next := true;
    else
      error "third packet in a VC";
    end;
  else
    if !front[i][v].valid then error "body flit without a packet in its VC"; end;
    arriving[i].to_next := next[i][v].valid;
  end;
end;

function eligible(i: input_id; v: vc_id): boolean;
begin
  return vc_used(i, v) & front[i][v].valid & front[i][v].owned & front[i][v].count > 0;
end;

-- Pair rule: another requester of the input owns a VC of the output, or
-- asks for one now. The latter keeps this cycle's VC allocation grant out
-- of the pick.
function pair_blocked(i: input_id; v: vc_id): boolean;
begin
  return exists u: vc_id do
    u != v & vc_used(i, u) & front[i][u].valid & front[i][u].route = front[i][v].route &
    (front[i][u].owned | va_select[i][u])
  end;
end;

-- A head that asks now is judged by its record before this cycle's grant
-- (granted), so that the grant stays out of the pick. A granted head that
-- asks again is masked in the next cycle.
function va_candidate(i: input_id; v: vc_id; granted: boolean): boolean;
begin
  if !vc_used(i, v) | !front[i][v].valid then return false; end;
  if front[i][v].owned & !granted then return false; end;
  if !VA_ASK_AGAIN & va_select[i][v] then return false; end;
  return !PAIR_RULE | !pair_blocked(i, v);
end;

function ahead(i: input_id; u: vc_id; v: vc_id): boolean;
begin
  return order[i][u] < order[i][v];
end;

-- the row's VA request for an output, va_request of the RTL
function va_asking(i: input_id; o: output_id): vc_or_none;
var w: vc_or_none;
begin
  w := VCS;
  for v: vc_id do
    if va_select[i][v] & !front[i][v].owned & front[i][v].route = o then
      if w != VCS then error "two VC allocation requests of an input for one output"; end;
      w := v;
    end;
  end;
  return w;
end;

-- Bookkeeping for the invariants

function recorded(i: input_id; v: vc_id): 0..2*VC_DEPTH+1;
var n: 0..2*VC_DEPTH+1;
begin
  n := 0;
  if front[i][v].valid then n := front[i][v].count; end;
  if next[i][v].valid then n := n + next[i][v].count; end;
  if arriving[i].valid then
    if arriving[i].vc = v then n := n + 1; end;
  end;
  return n;
end;

function packets_held(i: input_id; v: vc_id): packet_count;
var n: packet_count;
begin
  n := 0;
  if front[i][v].valid then n := n + 1; end;
  if next[i][v].valid then n := n + 1; end;
  return n;
end;

function credits_out(o: output_id; w: vc_id): 0..CREDIT_MAX+1;
var n: 0..CREDIT_MAX+1;
begin
  n := downstream[o][w].count;
  if credit_register[o][w] then n := n + 1; end;
  return n;
end;

-- every owned output VC belongs to an owned front packet routed there, and
-- every owned front packet has exactly one output VC
function ownership_matches(): boolean;
var n: 0..OUTPUTS*VCS;
begin
  for o: output_id do
    for w: vc_id do
      if !isundefined(owner[o][w].input) then
        if !front[owner[o][w].input][owner[o][w].vc].valid then return false; end;
        if !front[owner[o][w].input][owner[o][w].vc].owned then return false; end;
        if front[owner[o][w].input][owner[o][w].vc].route != o then return false; end;
      end;
    end;
  end;
  for i: input_id do
    for v: vc_id do
      n := 0;
      for o: output_id do
        for w: vc_id do
          if !isundefined(owner[o][w].input) then
            if owner[o][w].input = i & owner[o][w].vc = v then n := n + 1; end;
          end;
        end;
      end;
      if front[i][v].owned & n != 1 then return false; end;
      if !front[i][v].owned & n != 0 then return false; end;
    end;
  end;
  return true;
end;

startstate
begin
  undefine buffer;
  undefine owner;
  undefine downstream;
  undefine downstream_open;
  undefine arriving;
  undefine grant;

  for i: input_id do
    arriving[i].valid := false;
    for v: vc_id do
      va_select[i][v] := false;
      order[i][v] := v;
      passed[i][v] := 0;
      buffer[i][v].count := 0;
      open[i][v] := false;
      announced[i][v] := 0;
      clear_packet(front[i][v]);
      clear_packet(next[i][v]);
      asked[i][v] := false;
      applied[i][v] := false;
    end;
    for o: output_id do
      request[i][o] := false;
      conditional[i][o] := false;
      waiting[i][o] := 0;
    end;
  end;

  for o: output_id do
    va_pointer[o] := 0;
    for w: vc_id do
      credits[o][w] := CREDIT_MAX;
      credit_register[o][w] := false;
      downstream[o][w].count := 0;
    end;
  end;
  phase := 0;
end;

-- One clk cycle. The announcement stands for the request in the
-- allocator's input register, so it enters its record in the cycle it is
-- chosen. A flit leaves the input buffer and enters the downstream VC when
-- its grant is applied, and the downstream releases it as the stall choice
-- says. Every other register of the tile is left out, and the free choice of
-- announcement and release covers the later arrivals and credits.

ruleset send0: send_code; send1: send_code; release: release_set do
  rule "cycle"
    send_valid(0, send0) & send_valid(1, send1) & release_valid(release)
  ==>
  var send: array [input_id] of send_code;
      -- last wavefront's grant as rows and columns take it
      taken: array [input_id] of vc_or_none;
      taken_tail: array [input_id] of boolean;
      used: array [output_id] of vc_or_none;
      -- VC allocation
      va_grant: array [input_id] of array [vc_id] of boolean;
      va_chosen: array [output_id] of vc_or_none;
      va_winner: array [output_id] of input_or_none;
      va_vc: array [output_id] of vc_or_none;
      candidate: array [vc_id] of boolean;
      placed: array [vc_id] of vc_id;
      staying: 0..VCS;
      place: 0..VCS;
      -- running wavefront
      wave: array [input_id] of array [output_id] of boolean;
      wave_grant: array [output_id] of input_or_none;
      row_taken: array [input_id] of boolean;
      -- next wavefront
      ready: array [input_id] of array [output_id] of boolean;
      column_mark: array [input_id] of array [output_id] of boolean;
      row_request: array [input_id] of array [output_id] of boolean;
      row_mark: array [input_id] of array [output_id] of boolean;
      asked_next: array [input_id] of array [vc_id] of boolean;
      credit_in: array [output_id] of array [vc_id] of boolean;
      hold: credit_count;
      matches: 0..VCS;
      i: input_id;
      v: vc_id;
      o: output_id;
      w: vc_or_none;
      m: mark;
  begin
    send[0] := send0;
    send[1] := send1;

    -- credit registered at the spine, and downstream releases
    for k: output_id do
      for d: vc_id do
        credit_in[k][d] := credit_register[k][d];
        credit_register[k][d] := releases(release, k, d);
        if credit_register[k][d] then release_flit(downstream[k][d]); end;
      end;
    end;

    -- running wavefront, on the registered requests less the conditional
    -- ones that the last grant spoils
    for j: input_id do
      for k: output_id do
        wave[j][k] := request[j][k];
        if WITHDRAW & conditional[j][k] & !isundefined(grant[k]) then
          if grant[k] = j then wave[j][k] := false; end;
        end;
      end;
      row_taken[j] := false;
    end;
    for k: output_id do
      wave_grant[k] := INPUTS;
    end;
    for step := 0 to OUTPUTS - 1 do
      for r: input_id do
        i := input_at(r);
        o := (r + step) % OUTPUTS;
        if !row_taken[i] & wave_grant[o] = INPUTS & wave[i][o] then
          row_taken[i] := true;
          wave_grant[o] := i;
        end;
      end;
    end;

    -- wait bound
    for j: input_id do
      for k: output_id do
        if !wave[j][k] | wave_grant[k] = j then
          waiting[j][k] := 0;
        elsif waiting[j][k] = WAIT_LIMIT - 1 then
          error "request in the wavefront not granted within the wait limit";
        else
          waiting[j][k] := waiting[j][k] + 1;
        end;
      end;
    end;

    -- arrivals of the last cycle count
    for j: input_id do
      if arriving[j].valid then count_arrival(j); end;
    end;

    -- rows take the last wavefront's grant
    for j: input_id do
      taken[j] := VCS;
      taken_tail[j] := false;
      matches := 0;
      for u: vc_id do
        if vc_used(j, u) & front[j][u].valid & (applied[j][u] | !ROW_PENDING) then
          if !isundefined(grant[front[j][u].route]) then
            if grant[front[j][u].route] = j then
              matches := matches + 1;
              taken[j] := u;
            end;
          end;
        end;
      end;
      if matches > 1 then error "one grant taken by two VCs of an input"; end;
    end;
    for k: output_id do
      if !isundefined(grant[k]) then
        if taken[grant[k]] = VCS then error "grant that no requester of its row takes"; end;
      end;
    end;

    -- the tile reads the flit, which goes downstream on the VC that the
    -- column finds by the row
    for k: output_id do
      used[k] := VCS;
      if !isundefined(grant[k]) then
        i := grant[k];
        v := taken[i];
        if !front[i][v].owned then error "flit on a VC that its packet does not own"; end;
        if front[i][v].count = 0 then error "input VC granted more flits than it holds"; end;
        taken_tail[i] := front[i][v].tail & front[i][v].count = 1;
        w := owned_vc(k, i);
        if w = VCS then error "flit on a VC that its packet does not own"; end;
        if owner[k][w].vc != v then error "flit on a VC that its packet does not own"; end;
        used[k] := w;

        m := buffer[i][v].entry[0];
        if m.tail != taken_tail[i] then error "tail mark of a grant differs from the flit read"; end;
        for s := 0 to VC_DEPTH - 1 do
          if s + 1 < buffer[i][v].count then buffer[i][v].entry[s] := buffer[i][v].entry[s + 1]; end;
        end;
        undefine buffer[i][v].entry[buffer[i][v].count - 1];
        buffer[i][v].count := buffer[i][v].count - 1;
        if m.tail then announced[i][v] := announced[i][v] - 1; end;
        receive(k, w, i, v, m);
      end;
    end;

    -- VC allocation offers the lowest free VC with a credit before this
    -- cycle's credit and grant. A VC that a tail grant frees is offered from
    -- the next cycle on.
    for k: output_id do
      va_chosen[k] := lowest_available(k);
      va_winner[k] := INPUTS;
    end;

    -- columns: credit in, grant out
    for k: output_id do
      for d: vc_id do
        hold := credits[k][d];
        if credit_in[k][d] then
          if hold = CREDIT_MAX then error "credit above the VC's depth"; end;
          hold := hold + 1;
        end;
        if used[k] = d then
          if hold = 0 then error "output VC granted more flits than its credits"; end;
          hold := hold - 1;
        end;
        credits[k][d] := hold;
      end;
    end;

    -- VC allocation on last cycle's requests, round robin over the inputs
    for j: input_id do
      for u: vc_id do
        va_grant[j][u] := false;
      end;
    end;
    for k: output_id do
      va_vc[k] := VCS;
      if va_chosen[k] != VCS then
        for step := 0 to INPUTS - 1 do
          i := (va_pointer[k] + step) % INPUTS;
          if va_winner[k] = INPUTS then
            w := va_asking(i, k);
            if w != VCS then
              va_winner[k] := i;
              va_vc[k] := w;
            end;
          end;
        end;
      end;
    end;

    -- Heads passed over at their output. The count pauses while another
    -- packet of the head's input owns a VC there, because the pair rule then
    -- keeps the input out of that output's allocations.
    if VA_PASS_LIMIT > 0 then
      for j: input_id do
        for u: vc_id do
          if vc_used(j, u) & front[j][u].valid & !front[j][u].owned then
            o := front[j][u].route;
            if va_winner[o] = j & va_vc[o] = u then
              passed[j][u] := 0;
            elsif va_winner[o] != INPUTS & owned_vcs(o, j) = 0 then
              if passed[j][u] = VA_PASS_LIMIT then
                error "head passed over in VC allocation more often than the limit";
              end;
              passed[j][u] := passed[j][u] + 1;
            end;
          else
            passed[j][u] := 0;
          end;
        end;
      end;
    end;

    -- release after the tail, then the VC allocation takes effect
    for k: output_id do
      if used[k] != VCS then
        if taken_tail[grant[k]] then undefine owner[k][used[k]]; end;
      end;
      if va_winner[k] != INPUTS then
        i := va_winner[k];
        owner[k][va_chosen[k]].input := i;
        owner[k][va_chosen[k]].vc := va_vc[k];
        va_grant[i][va_vc[k]] := true;
        va_pointer[k] := (i + 1) % INPUTS;
      end;
    end;

    -- records: grant, VC allocation, order, then this cycle's arrival
    for j: input_id do
      if taken[j] != VCS then
        v := taken[j];
        front[j][v].count := front[j][v].count - 1;
        if taken_tail[j] then
          front[j][v] := next[j][v];
          front[j][v].owned := false;
          clear_packet(next[j][v]);
        end;
      end;
      for u: vc_id do
        if va_grant[j][u] then front[j][u].owned := true; end;
      end;

      -- A VC that was allocated a VC goes behind the others. The RTL moves
      -- it one cycle later, which the pick cannot tell apart, because a VC
      -- granted now still asks and so keeps the others of its output out.
      if VA_ORDER_SERVED then
        staying := 0;
        for u: vc_id do
          if !va_grant[j][u] then staying := staying + 1; end;
        end;
        for u: vc_id do
          place := 0;
          for x: vc_id do
            if va_grant[j][x] = va_grant[j][u] & ahead(j, x, u) then place := place + 1; end;
          end;
          if va_grant[j][u] then place := place + staying; end;
          placed[u] := place;
        end;
        for u: vc_id do
          order[j][u] := placed[u];
        end;
      end;

      if send[j] != 0 then
        v := send_vc(send[j]);
        m.head := !open[j][v];
        m.tail := open[j][v] | send_short(send[j]);
        open[j][v] := !m.tail;
        if buffer[j][v].count = VC_DEPTH then error "flit on an input VC without a credit"; end;
        buffer[j][v].entry[buffer[j][v].count] := m;
        buffer[j][v].count := buffer[j][v].count + 1;
        enter_arrival(j, v, m.head, m.tail, send_output(send[j]));
        if m.head then announced[j][v] := announced[j][v] + 1; end;
      end;
    end;

    -- Output side of the next wavefront: the VC that the row owns has a
    -- credit, and exactly one while the row's request for it is in this
    -- wavefront is conditional.
    for j: input_id do
      for k: output_id do
        w := owned_vc(k, j);
        ready[j][k] := false;
        column_mark[j][k] := false;
        if w != VCS then
          ready[j][k] := credits[k][w] > 0;
          column_mark[j][k] := COLUMN_CONDITIONAL & wave[j][k] & credits[k][w] <= 1 &
                               !(va_winner[k] = j);
        end;
      end;
    end;

    -- Row side: requests from the updated records, conditional with fewer
    -- than two flits left while the requester is in this wavefront.
    for j: input_id do
      for k: output_id do
        row_request[j][k] := false;
        row_mark[j][k] := false;
      end;
      for u: vc_id do
        asked_next[j][u] := eligible(j, u);
        if asked_next[j][u] then
          o := front[j][u].route;
          row_request[j][o] := true;
          if ROW_PENDING & asked[j][u] & front[j][u].count < 2 then
            row_mark[j][o] := true;
          end;
        end;
      end;
    end;

    -- registered for the next cycle
    for j: input_id do
      for k: output_id do
        request[j][k] := row_request[j][k] & ready[j][k];
        conditional[j][k] := row_mark[j][k] | column_mark[j][k];
      end;
      for u: vc_id do
        applied[j][u] := asked[j][u] & !(taken[j] = u & taken_tail[j]);
        asked[j][u] := asked_next[j][u];
      end;
    end;
    for k: output_id do
      if wave_grant[k] = INPUTS then
        undefine grant[k];
      else
        grant[k] := wave_grant[k];
      end;
    end;

    -- Next VA requests, with this cycle's requests counted as owners. Of
    -- the heads of one output, the first in the order asks.
    for j: input_id do
      for u: vc_id do
        candidate[u] := va_candidate(j, u, va_grant[j][u]);
      end;
      if VA_EVERY_HEAD then
        for u: vc_id do
          va_select[j][u] := candidate[u] &
            !exists x: vc_id do
              x != u & candidate[x] & front[j][x].route = front[j][u].route & ahead(j, x, u)
            end;
        end;
      else
        -- one head per row, the turn following the rows' phase
        w := VCS;
        for step := 0 to VCS - 1 do
          v := (phase + step) % VCS;
          if w = VCS & candidate[v] & !va_select[j][v] then w := v; end;
        end;
        if w = VCS then
          for u: vc_id do
            if candidate[u] & va_select[j][u] then w := u; end;
          end;
        end;
        for u: vc_id do
          va_select[j][u] := w = u;
        end;
      end;
    end;

    phase := (phase + 1) % INPUTS;
  end;
end;

invariant "every buffered flit is recorded"
  forall i: input_id do forall v: vc_id do
    buffer[i][v].count = recorded(i, v)
  end end;

invariant "the input unit counts the packets of each record"
  forall i: input_id do forall v: vc_id do
    announced[i][v] = packets_held(i, v)
  end end;

invariant "credits are conserved on every output VC"
  forall o: output_id do forall w: vc_id do
    credits[o][w] + credits_out(o, w) = CREDIT_MAX
  end end;

invariant "owner table and records agree"
  ownership_matches();
