-- Altay-RTR link protocol: credits, VC ownership, detours and VC classes

const
  VC_DEPTH: 1;
  VCS_PER_CLASS: 1;
  PACKET_FLITS: 2;

  -- Packets 0 to PACKETS - 1 take traffic entries FIRST_ENTRY onwards, round
  -- the four entries below. All four together give no verdict in five
  -- minutes, so each run takes three: by default 3, 0 and 1, the three that
  -- go round the row.
  ENTRIES: 4;
  PACKETS: 3;
  FIRST_ENTRY: 3;

  -- Set false to put every hop in class 0, which must deadlock.
  VC_CLASSES: true;

  -- Set true to let a detour hop take any VC, which must deadlock.
  DETOUR_ANY_VC: false;

  -- Set 0 to make every packet take entry FIRST_ENTRY, so that three
  -- packets share the links of one path.
  ENTRY_STEP: 1;

  ROUTERS: 5;
  NETWORK_LINKS: 9;
  LINKS: 15;
  NUM_VCS: 2 * VCS_PER_CLASS;

type
  router_id: 0..ROUTERS-1;
  router_or_none: 0..ROUTERS;
  position: 0..2;
  entry_id: 0..ENTRIES-1;
  packet_id: 0..PACKETS-1;
  packet_or_none: 0..PACKETS;
  flit_index: 0..PACKET_FLITS-1;
  flit_count: 0..PACKET_FLITS;
  link_id: 0..LINKS-1;
  vc_id: 0..NUM_VCS-1;
  vc_or_none: 0..NUM_VCS;
  class_id: 0..1;

  -- downstream VCs a hop may take: class 0, class 1 or any
  vc_set: enum { CLASS0, CLASS1, ANY_VC };
  slot_count: 0..VC_DEPTH;
  hop_count: 0..2;
  dimension: enum { X, Y };

  flit: record
    packet: packet_id;
    index: flit_index;
  end;

  queue: record
    count: slot_count;
    entry: array [0..VC_DEPTH-1] of flit;
  end;

  next_hop: record
    link: link_id;
    vcs: vc_set;
  end;

  -- VC of the next link that the front packet of an input VC owns
  output_vc: record
    link: link_id;
    vc: vc_id;
    packet: packet_id;
  end;

var
  -- sender side of each link
  owner: array [link_id] of array [vc_id] of packet_id;
  credits: array [link_id] of array [vc_id] of slot_count;

  -- receiver side
  buffer: array [link_id] of array [vc_id] of queue;
  expected: array [link_id] of array [vc_id] of flit;
  forwarding: array [link_id] of array [vc_id] of output_vc;

  -- packets
  route: array [packet_id] of next_hop;
  detour: array [packet_id] of array [dimension] of boolean;
  hops: array [packet_id] of array [dimension] of hop_count;
  injected: array [packet_id] of flit_count;
  delivered: array [packet_id] of flit_count;

-- Fragment of one plane
--
--   R0 (0,0) -- R1 (1,0) -- R2 (2,0)     one row, every pair linked
--                            |
--                           R3 (2,1)     one column, every pair linked
--                            |
--                           R4 (2,2)
--
-- Only the links that the traffic below can use are modelled: 0 to 5 in X,
-- 6 to 8 in Y, 9 to 11 inject at R0 to R2 and 12 to 14 eject at R0, R1, R4.

function x_of(r: router_id): position;
begin
  if r <= 2 then return r; else return 2; end;
end;

function y_of(r: router_id): position;
begin
  if r <= 2 then return 0; else return r - 2; end;
end;

function router_at(x: position; y: position): router_or_none;
begin
  for r: router_id do
    if x_of(r) = x & y_of(r) = y then return r; end;
  end;
  return ROUTERS;
end;

function is_network(l: link_id): boolean;
begin
  return l < NETWORK_LINKS;
end;

function is_injection(l: link_id): boolean;
begin
  return l >= NETWORK_LINKS & l < NETWORK_LINKS + 3;
end;

function is_ejection(l: link_id): boolean;
begin
  return l >= NETWORK_LINKS + 3;
end;

function link_dimension(l: link_id): dimension;
begin
  if l < 6 then return X; else return Y; end;
end;

-- sending router of a network or ejection link
function link_from(l: link_id): router_id;
begin
  switch l
  case 0, 2, 12: return 0;
  case 1, 4, 13: return 1;
  case 3, 5, 6, 7: return 2;
  case 8: return 3;
  else return 4;
  end;
end;

-- receiving router of a network or injection link
function link_to(l: link_id): router_id;
begin
  switch l
  case 1, 3, 9: return 0;
  case 0, 5, 10: return 1;
  case 2, 4, 11: return 2;
  case 6: return 3;
  else return 4;
  end;
end;

function network_link(a: router_id; b: router_id): link_id;
begin
  for l := 0 to NETWORK_LINKS - 1 do
    if link_from(l) = a & link_to(l) = b then return l; end;
  end;
  error "no link between these routers";
end;

function injection_link(r: router_id): link_id;
begin
  return NETWORK_LINKS + r;
end;

function ejection_link(r: router_id): link_id;
begin
  switch r
  case 0, 1: return NETWORK_LINKS + 3 + r;
  case 4: return NETWORK_LINKS + 5;
  else error "router has no terminal that ejects";
  end;
end;

-- Traffic
--
-- Entries 0 and 2 compete for the column and the ejection port of R4, and
-- entries 1 and 2 for the terminal of R1 and both X links out of it. R1
-- injects the lower numbered packet first. Entries 3, 0 and 1 go once round
-- the row, so that with detours each can hold a link that the next one needs.

function entry(p: packet_id): entry_id;
begin
  return (p * ENTRY_STEP + FIRST_ENTRY) % ENTRIES;
end;

function source(p: packet_id): router_id;
begin
  switch entry(p)
  case 0: return 0;
  case 1, 2: return 1;
  else return 2;
  end;
end;

function destination(p: packet_id): router_id;
begin
  switch entry(p)
  case 0, 2: return 4;
  case 1: return 0;
  else return 1;
  end;
end;

function class_of(v: vc_id): class_id;
begin
  return v / VCS_PER_CLASS;
end;

function is_head(f: flit): boolean;
begin
  return f.index = 0;
end;

function is_tail(f: flit): boolean;
begin
  return f.index = PACKET_FLITS - 1;
end;

-- Queues

procedure push(var q: queue; f: flit);
begin
  assert q.count < VC_DEPTH "queue overflow";
  q.entry[q.count] := f;
  q.count := q.count + 1;
end;

procedure pop(var q: queue);
begin
  for i := 0 to VC_DEPTH - 1 do
    if i + 1 < q.count then q.entry[i] := q.entry[i + 1]; end;
  end;
  undefine q.entry[q.count - 1];
  q.count := q.count - 1;
end;

-- Routing

function at_destination(r: router_id; p: packet_id): boolean;
begin
  return r = destination(p);
end;

function minimal_dimension(r: router_id; p: packet_id): dimension;
begin
  if x_of(r) != x_of(destination(p)) then return X; else return Y; end;
end;

function minimal_router(r: router_id; p: packet_id): router_id;
var target: router_or_none;
begin
  if minimal_dimension(r, p) = X then
    target := router_at(x_of(destination(p)), y_of(r));
  else
    target := router_at(x_of(r), y_of(destination(p)));
  end;
  assert target != ROUTERS "minimal route leaves the fragment";
  return target;
end;

-- Each dimension of the fragment has three routers, so the intermediate
-- router of a detour is the one left over.
function detour_router(r: router_id; p: packet_id): router_id;
var target: router_id;
begin
  target := minimal_router(r, p);
  for s: router_id do
    if s != r & s != target then
      if minimal_dimension(r, p) = X & y_of(s) = y_of(r) then return s; end;
      if minimal_dimension(r, p) = Y & x_of(s) = x_of(r) then return s; end;
    end;
  end;
  error "no intermediate router";
end;

function may_detour(r: router_id; p: packet_id): boolean;
begin
  return !at_destination(r, p) & !detour[p][minimal_dimension(r, p)];
end;

procedure choose_route(r: router_id; p: packet_id; take_detour: boolean);
var d: dimension;
begin
  if at_destination(r, p) then
    route[p].link := ejection_link(r);
    route[p].vcs := ANY_VC;
  else
    d := minimal_dimension(r, p);
    if !VC_CLASSES then
      route[p].vcs := CLASS0;
    elsif detour[p][d] then
      route[p].vcs := CLASS1;
    elsif take_detour & !DETOUR_ANY_VC then
      route[p].vcs := CLASS0;
    else
      route[p].vcs := ANY_VC;
    end;

    if take_detour then
      route[p].link := network_link(r, detour_router(r, p));
      detour[p][d] := true;
    else
      route[p].link := network_link(r, minimal_router(r, p));
    end;
  end;
end;

function vc_allowed(v: vc_id; s: vc_set): boolean;
begin
  switch s
  case CLASS0: return class_of(v) = 0;
  case CLASS1: return class_of(v) = 1;
  else return true;
  end;
end;

-- A new packet may take a VC that its hop allows (any VC off the network),
-- that no packet owns and that holds a credit. The receiver may still hold
-- flits of any number of earlier packets on it.
function vc_available(l: link_id; w: vc_id; s: vc_set): boolean;
begin
  if !isundefined(owner[l][w]) | credits[l][w] = 0 then return false; end;
  return !is_network(l) | vc_allowed(w, s);
end;

-- Arrival at the far end

procedure check_ownership(l: link_id; v: vc_id; f: flit);
begin
  if is_head(f) then
    if !isundefined(expected[l][v].packet) then
      error "head on a VC that a packet still owns";
    end;
  else
    if isundefined(expected[l][v].packet) then
      error "body flit on a VC that no packet owns";
    end;
    if expected[l][v].packet != f.packet | expected[l][v].index != f.index then
      error "flit out of order on an owned VC";
    end;
  end;

  if is_tail(f) then
    undefine expected[l][v];
  else
    expected[l][v].packet := f.packet;
    expected[l][v].index := f.index + 1;
  end;
end;

procedure check_hop(l: link_id; v: vc_id; p: packet_id);
var d: dimension;
begin
  d := link_dimension(l);
  if d = X & hops[p][Y] > 0 then
    error "X hop after a Y hop";
  end;
  if hops[p][d] = 2 then
    error "second detour in one dimension";
  end;
  -- The hop as the receiver sees it: the second in a dimension follows a
  -- detour, a first one that set the mark is a detour, and any other first
  -- one is minimal.
  if VC_CLASSES then
    if hops[p][d] = 1 & class_of(v) != 1 then
      error "head after a detour on a VC outside class 1";
    end;
    if hops[p][d] = 0 & detour[p][d] & !DETOUR_ANY_VC & class_of(v) != 0 then
      error "head on a detour hop on a VC outside class 0";
    end;
  end;
  hops[p][d] := hops[p][d] + 1;
end;

procedure return_credit(l: link_id; v: vc_id);
begin
  if credits[l][v] = VC_DEPTH then
    error "credit returned to a VC that holds all its credits";
  end;
  credits[l][v] := credits[l][v] + 1;
end;

-- The terminal takes a flit at once and returns its credit in the same
-- step, so the count does not move.
procedure deliver(l: link_id; v: vc_id; f: flit);
begin
  if credits[l][v] = 0 then
    error "flit on a VC without a credit";
  end;
  if !at_destination(link_from(l), f.packet) then
    error "packet ejected at the wrong router";
  end;
  if delivered[f.packet] != f.index then
    error "flit delivered out of order";
  end;
  delivered[f.packet] := delivered[f.packet] + 1;
end;

procedure receive(l: link_id; v: vc_id; f: flit; take_detour: boolean);
begin
  if buffer[l][v].count = VC_DEPTH then
    error "flit on a VC without a credit";
  end;
  if is_head(f) then
    if is_network(l) then check_hop(l, v, f.packet); end;
    choose_route(link_to(l), f.packet, take_detour);
  end;
  push(buffer[l][v], f);
end;

procedure send(l: link_id; v: vc_id; f: flit; take_detour: boolean);
begin
  if isundefined(owner[l][v]) then
    error "flit on a VC that no packet owns";
  end;
  if owner[l][v] != f.packet then
    error "flit on a VC that another packet owns";
  end;
  if is_tail(f) then undefine owner[l][v]; end;

  check_ownership(l, v, f);
  if is_ejection(l) then
    deliver(l, v, f);
  else
    receive(l, v, f, take_detour);
    credits[l][v] := credits[l][v] - 1;
  end;
end;

-- Injection

function next_packet(r: router_id): packet_or_none;
begin
  for p: packet_id do
    if source(p) = r & injected[p] < PACKET_FLITS then return p; end;
  end;
  return PACKETS;
end;

-- The terminal takes the VC for a packet as it sends the head.
function can_inject(r: router_id; v: vc_id; take_detour: boolean): boolean;
var p: packet_or_none;
    l: link_id;
begin
  p := next_packet(r);
  if p = PACKETS then return false; end;
  l := injection_link(r);
  if injected[p] = 0 then
    return vc_available(l, v, ANY_VC) & (!take_detour | may_detour(r, p));
  end;
  if take_detour | isundefined(owner[l][v]) then return false; end;
  return owner[l][v] = p & credits[l][v] > 0;
end;

-- VC allocation

-- The front packet of an input VC, whose head is the oldest flit, takes a
-- VC of its next link before its head leaves. Pair rule: no other VC of the
-- same input owns a VC of that link.
function can_allocate(l: link_id; v: vc_id; w: vc_id): boolean;
var p: packet_id;
    target: link_id;
begin
  if is_ejection(l) | buffer[l][v].count = 0 then return false; end;
  if !isundefined(forwarding[l][v].link) then return false; end;
  if !is_head(buffer[l][v].entry[0]) then error "oldest flit of an idle VC is not a head"; end;
  p := buffer[l][v].entry[0].packet;
  if isundefined(route[p].link) then error "front packet without a route"; end;
  target := route[p].link;
  for u: vc_id do
    if u != v & !isundefined(forwarding[l][u].link) then
      if forwarding[l][u].link = target then return false; end;
    end;
  end;
  return vc_available(target, w, route[p].vcs);
end;

-- Forwarding

function can_forward(l: link_id; v: vc_id; take_detour: boolean): boolean;
var f: flit;
    out: output_vc;
begin
  if is_ejection(l) | buffer[l][v].count = 0 then return false; end;
  if isundefined(forwarding[l][v].link) then return false; end;
  f := buffer[l][v].entry[0];
  if f.packet != forwarding[l][v].packet then error "oldest flit outside the front packet"; end;
  out := forwarding[l][v];
  if credits[out.link][out.vc] = 0 then return false; end;
  if take_detour then
    if !is_head(f) | is_ejection(out.link) then return false; end;
    return may_detour(link_to(out.link), f.packet);
  end;
  return true;
end;

function all_delivered(): boolean;
begin
  return forall p: packet_id do delivered[p] = PACKET_FLITS end;
end;

-- Every input VC that has allocated a VC points at a VC owned by its front
-- packet, and every owned VC off the terminals has one such input VC.
function ownership_matches(): boolean;
var owned: 0..LINKS * NUM_VCS;
    feeding: 0..LINKS * NUM_VCS;
    out: output_vc;
begin
  owned := 0;
  feeding := 0;
  for l: link_id do
    for v: vc_id do
      if !is_injection(l) & !isundefined(owner[l][v]) then
        owned := owned + 1;
      end;
      if !isundefined(forwarding[l][v].link) then
        out := forwarding[l][v];
        if isundefined(owner[out.link][out.vc]) then return false; end;
        if owner[out.link][out.vc] != out.packet then return false; end;
        feeding := feeding + 1;
      end;
    end;
  end;
  return owned = feeding;
end;

startstate
begin
  undefine owner;
  undefine buffer;
  undefine expected;
  undefine forwarding;
  undefine route;

  for l: link_id do
    for v: vc_id do
      credits[l][v] := VC_DEPTH;
      buffer[l][v].count := 0;
    end;
  end;

  for p: packet_id do
    for d: dimension do
      detour[p][d] := false;
      hops[p][d] := 0;
    end;
    injected[p] := 0;
    delivered[p] := 0;
  end;
end;

-- Each step either sends one flit and delivers it to the far end, where the
-- receiving router routes a head at once, or gives a front packet its VC of
-- the next link. A flit or credit in flight touches nothing but its own VC,
-- so we deliver it in the same step. A credit that comes back late only
-- delays the sender, and the free choice of VC at allocation covers the
-- rest. The detour choice stands for the congestion flag, which the model
-- leaves free.

ruleset r: router_id; v: vc_id; take_detour: boolean do
  rule "inject"
    can_inject(r, v, take_detour)
  ==>
  var f: flit;
  begin
    f.packet := next_packet(r);
    f.index := injected[f.packet];
    injected[f.packet] := injected[f.packet] + 1;
    if is_head(f) then owner[injection_link(r)][v] := f.packet; end;
    send(injection_link(r), v, f, take_detour);
  end;
end;

ruleset l: link_id; v: vc_id; w: vc_id do
  rule "allocate"
    can_allocate(l, v, w)
  ==>
  var out: output_vc;
  begin
    out.packet := buffer[l][v].entry[0].packet;
    out.link := route[out.packet].link;
    out.vc := w;
    owner[out.link][w] := out.packet;
    forwarding[l][v] := out;
  end;
end;

ruleset l: link_id; v: vc_id; take_detour: boolean do
  rule "forward"
    can_forward(l, v, take_detour)
  ==>
  var f: flit;
      out: output_vc;
  begin
    f := buffer[l][v].entry[0];
    out := forwarding[l][v];
    pop(buffer[l][v]);
    return_credit(l, v);

    if is_head(f) then undefine route[f.packet]; end;
    if is_tail(f) then undefine forwarding[l][v]; end;

    send(out.link, out.vc, f, take_detour);
  end;
end;

-- Nothing left to do. Any other state without an enabled rule is a deadlock.

rule "delivered"
  all_delivered()
==>
begin
end;

invariant "every owned VC is fed by exactly one input VC"
  ownership_matches();

invariant "a drained network holds every credit and no owner"
  !all_delivered() |
  forall l: link_id do forall v: vc_id do
    isundefined(owner[l][v]) & credits[l][v] = VC_DEPTH & buffer[l][v].count = 0 &
    isundefined(forwarding[l][v].link)
  end end;
