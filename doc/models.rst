Protocol models
===============

Two small Murphi models check the parts of the router where an ownership or
ordering mistake would hide from a short simulation. The link model follows
packets between routers with their credits, VC ownership, detours and VC
classes. The allocator model follows the allocator cycle by cycle, with the
tables that VC allocation and the two-cycle switch allocation loop read and
write, and with the input unit's limit of two announced packets per VC. Both
are run by ``make model``, outside CI. It translates each model with rumur
(Debian package ``rumur``), compiles the verifier with ``gcc -O2 -mcx16`` and
runs it with four threads (``MODEL_THREADS``) and a limit of five minutes. A
run passes only with a complete search and no error. A variant that must fail
passes only when the verifier stops with the error it is meant to show. A run
that times out or cannot be built fails. The logs, with every counterexample
trace, are in ``$(BUILD)/model``.

.. list-table:: Results of ``make model`` on four threads
   :header-rows: 1

   * - Run
     - Settings
     - States
     - Rules fired
     - Time
     - Verdict
   * - ``link``
     - as in ``model/link.m`` (traffic entries 3, 0 and 1)
     - 3,233,248
     - 15,060,784
     - 115 s
     - no error
   * - ``link_column``
     - ``FIRST_ENTRY`` 0 (entries 0, 1 and 2)
     - 1,542,122
     - 6,494,561
     - 56 s
     - no error
   * - ``link_depth2``
     - ``VC_DEPTH`` 2
     - 5,503,439
     - 28,615,458
     - 224 s
     - no error
   * - ``link_column_depth2``
     - ``VC_DEPTH`` 2, ``FIRST_ENTRY`` 0
     - 4,335,500
     - 20,633,470
     - 162 s
     - no error
   * - ``link_burst``
     - ``ENTRY_STEP`` 0 (three packets of entry 3), ``VC_DEPTH`` 4
     - 75,310
     - 259,010
     - 2 s
     - no error
   * - ``link_burst_column``
     - as ``link_burst`` with ``FIRST_ENTRY`` 0 (three packets of entry 0)
     - 3,636,876
     - 15,152,096
     - 137 s
     - no error
   * - ``link_one_class``
     - ``VC_CLASSES`` false
     - 43,827
     - 138,871
     - 1 s
     - deadlock after 12 steps, as it must
   * - ``link_detour_any``
     - ``DETOUR_ANY_VC`` true
     - 450,891
     - 1,479,217
     - 12 s
     - deadlock after 12 steps, as it must
   * - ``allocator``
     - as in ``model/allocator.m``
     - 1,000,634
     - 5,072,842
     - 98 s
     - no error
   * - ``allocator_short``
     - ``SHORT_PACKETS`` true, ``VC_DEPTH`` 3, input 0 on one VC
     - 285,592
     - 1,632,874
     - 33 s
     - no error
   * - ``allocator_stall``
     - one VC per port, heads from both inputs to both outputs, ``DOWNSTREAM_STALL`` true, ``SHORT_PACKETS`` true
     - 773,792
     - 6,533,796
     - 80 s
     - no error
   * - ``allocator_wait``
     - ``WAIT_LIMIT`` 1
     - 259
     - 298
     - 0 s
     - request in the wavefront not granted within the wait limit after 4 cycles, as it must
   * - ``allocator_pair``
     - ``PAIR_RULE`` false
     - 6,514
     - 7,313
     - 0 s
     - flit on a VC that its packet does not own after 6 cycles, as it must
   * - ``allocator_withdraw``
     - ``WITHDRAW`` false
     - 712
     - 853
     - 0 s
     - input VC granted more flits than it holds after 5 cycles, as it must
   * - ``allocator_last_credit``
     - ``COLUMN_CONDITIONAL`` false, ``CREDIT_MAX`` 1
     - 1,774
     - 1,968
     - 0 s
     - output VC granted more flits than its credits after 5 cycles, as it must
   * - ``allocator_pending``
     - ``ROW_PENDING`` false
     - 1,165
     - 1,342
     - 0 s
     - one grant taken by two VCs of an input after 4 cycles, as it must
   * - ``allocator_third_packet``
     - as ``allocator_short``, ``ANNOUNCE_LIMIT`` false
     - 172
     - 172
     - 0 s
     - third packet in a VC after 3 cycles, as it must
   * - ``allocator_va_order``
     - ``VA_PASS_LIMIT`` 3
     - 1,149,366
     - 5,685,688
     - 110 s
     - no error
   * - ``allocator_va_turn``
     - as ``allocator_va_order``, ``VA_EVERY_HEAD`` false
     - 346,473
     - 1,060,604
     - 20 s
     - head passed over in VC allocation more often than the limit after 14 cycles, as it must
   * - ``allocator_va_fixed_order``
     - as ``allocator_va_order``, ``VA_ORDER_SERVED`` false
     - 680,379
     - 2,595,158
     - 49 s
     - head passed over in VC allocation more often than the limit after 17 cycles, as it must
   * - ``allocator_va_wait``
     - as ``allocator_stall`` with two-flit packets, ``VA_PASS_LIMIT`` 1
     - 131,472
     - 907,780
     - 13 s
     - no error
   * - ``allocator_va_alternate``
     - as ``allocator_va_wait``, ``VA_ASK_AGAIN`` false
     - 2,682
     - 3,112
     - 0 s
     - head passed over in VC allocation more often than the limit after 7 cycles, as it must

The whole of ``make model`` took 22 minutes and 51 seconds. The state counts
and trace lengths of the failing runs vary from run to run, because the
threads stop at the first error they meet, so a trace in the log can be
longer than the one described below. ``allocator_pending`` runs on one
thread, which searches breadth first. With ``ROW_PENDING`` false a double
grant as in ``allocator_withdraw`` is reachable one cycle after the run's
own error, and with four threads the verifier sometimes met that one first.
``link_depth2`` is the run closest to its limit, so on a loaded machine it
may time out and must then be run again alone.

Link protocol
-------------

The model is a fragment of one plane: routers R0, R1 and R2 in one row and
R2, R3 and R4 in one column, with every pair in the row or the column
linked. Three routers per dimension are the fewest that allow a detour.
Terminals inject at R0, R1 and R2 and eject at R0, R1 and R4, and only the
links that the traffic can use are modelled. There is one VC per class, so
VCs 0 and 1 of a link are classes 0 and 1, and ``VC_DEPTH`` is 1. Each
packet has a head and a tail.

.. list-table:: Traffic
   :header-rows: 1

   * - Entry
     - From
     - To
     - Minimal path
     - Detours possible
   * - 0
     - R0
     - R4
     - R0, R2, R4
     - via R1 in X, via R3 in Y
   * - 1
     - R1
     - R0
     - R1, R0
     - via R2
   * - 2
     - R1
     - R4
     - R1, R2, R4
     - via R0 in X, via R3 in Y
   * - 3
     - R2
     - R1
     - R2, R1
     - via R0

Each run takes three packets. Entries 3, 0 and 1 can each hold a link that
the next one needs once they all detour around the row, so they are the
default set. Entries 0, 1 and 2 compete for the column links, the ejection
VCs of R4, the terminal of R1 and the X links out of it. With
``ENTRY_STEP`` 0 all three packets take one entry, so that they follow each
other over the same links and a receiver's VC can hold flits of all three.

A step of the model is one of three events. A terminal sends a flit, and
takes the VC for a packet as it sends the head. A router gives the front
packet of one of its input VCs, the packet whose head is the oldest flit
there, a VC of the next link (VC allocation). A router sends the oldest flit
of an input VC whose front packet owns a VC of the next link and has a
credit there. The far end receives the flit in the same step and routes a
head as it arrives, minimal or, while the detour bit of that dimension is
clear, through the third router of the dimension. The choice is free and
stands for the congestion flag. The hop decides which VCs the packet may
take: either VC on a minimal hop and on a terminal's link, VC 0 on a detour
hop and VC 1 on the hop after a detour. A credit goes back when a flit
leaves a buffer.

The link is credits only. VC allocation gives a packet any VC of its next
link that its hop allows, that no packet owns and that has a credit, and
the receiver's VC may still hold flits of any number of earlier packets.
The pair rule also holds: no other VC of the same input may own a VC of the
same link. The packet owns the VC from its allocation until its tail has
been sent.

The receiving side treats every unexpected message as an error: a flit on a
VC without a credit, a head on a VC that a packet still owns, a body flit
on a VC that no packet owns or out of order, a credit to a VC that holds
all its credits, a head on a detour hop outside class 0 or after a detour
outside class 1, an X hop after a Y hop, a third hop in one dimension, and
a packet ejected away from its destination. The receiver judges the hop
from the packet's hop count and detour mark, not from the sender's choice.
Two invariants hold the books. The owner table of each link agrees with the
input VCs that allocated it, and once every packet is delivered every
credit is home, every buffer is empty and no VC is owned. Every run of the
model ends, because every step moves a flit or a packet forward. The
deadlock check flags any end state in which a packet is not delivered, so
passing it means that every packet is delivered in every order of events
and every choice of detour and VC.

Decisions
~~~~~~~~~

The model relies on these statements, which the specification carries:

* The route of a head, detour included, is fixed when the head arrives and
  is not revisited while the packet waits for a VC. So is the set of VCs
  that its hop allows.
* The congestion flag may have any value at any time. Ownership, credits and
  deadlock freedom do not depend on it, so counts two or three cycles old
  are safe.
* Which allowed available VC a packet takes does not matter for
  correctness. Lowest numbered is a free choice.
* A packet owns its downstream VC from VC allocation until its tail is
  granted, even while its head still waits for the switch. The next packet
  on the VC arrives behind the tail.
* A sender may start a packet on a VC as soon as the previous packet's tail
  has been sent and a credit is left. The receiver must take any number of
  packets on one VC. In ``link_burst`` a receiver's VC holds flits of three
  packets after 8 steps, which we confirmed once with a temporary invariant
  that is not part of the model.
* A credit that comes back late only holds the sender back longer. Flits
  and credits therefore need no flight time in the model.
* The pair rule adds no deadlock. A packet that waits for the tail of
  another packet from its input to the same output waits for a VC of that
  output, and every such wait goes up the class order.
* The VC on which a terminal injects has no class. A packet's VCs on its
  first router link come from its detour bits and the detour decision
  alone.
* A minimal hop may take any VC, and the detour hop must stay in class 0.
  With any VC on a detour hop, three packets deadlock round the row. With
  every hop in class 0 they deadlock as well (below).

Left out
~~~~~~~~

The model has one VC per class, where the router has two. Each run takes
three packets, and no run has the row ring and the column together, because
all four entries together give no verdict within five minutes (more than 8.8
million states). ``VC_DEPTH`` 2 is checked for both sets and 4 only for
the three-packet bursts. The fragment has one candidate per detour, so the
rotating counter k is not modelled. Terminals send their packets one after
the other and take every flit at once. Configuration packets, port enables,
changes of ``CREDIT_MAX``, resets and the allocator's timing are outside the
model.

A router of the link model forwards straight from its input buffers. It has
no allocator records and no announcement, so the link model cannot show the
limit of two packets per VC in the allocator's records. That limit lives in
the router's input unit, and the allocator model checks it.

Counterexamples
~~~~~~~~~~~~~~~

With ``VC_CLASSES`` false, the three packets of the default set are
injected and each is routed round the row (R0 to R1, R1 to R2, R2 to R0).
Each gets VC 0 of its detour hop, crosses it with its head and then waits
at the intermediate router for VC 0 of the next link, which the next packet
owns while its tail waits behind. No rule is enabled after 12 steps. With
``DETOUR_ANY_VC`` true the same three packets take VC 1 on their detour
hops and then wait for VC 1, the only class 1 VC, of the next link. On the
router this is the directed case at the start of ``+test=routing``: minimal
heads take VC 2 and 3 while VCs 0 and 1 have no credit, a head after a
detour takes VC 2 while VC 0 is free, and a detour head waits for a credit
on VC 0 or 1. The scoreboard's check of the allowed VCs on every ``tx_vc``,
with random detour bits in generated heads, covers the rule in the random
runs.

Allocator pipeline
------------------

The allocator keeps a record of two packets per input VC, gives a head's
packet its downstream VC in VC allocation (VA), and grants flits in a switch
allocation loop that spans two cycles. For a flit whose request reaches the
allocator's register at the end of cycle 2, the router's cycles are these.

.. list-table:: Allocator cycles
   :header-rows: 1

   * - Cycle
     - Work
   * - 3
     - arrival entered in its input VC's record (a head opens the front or
       the next packet), the row's VA requests made from the updated records
   * - 4
     - arrival counted in its packet, VA of a head, requests for the
       wavefront registered from the records after the last grant, with
       their conditional bits
   * - 5
     - wavefront on the registered requests less the withdrawn ones, grants
       registered
   * - 6
     - rows and output controls take the grants (counts, credits, release
       at the tail), grant and select registers loaded

.. list-table:: Tables in the model
   :header-rows: 1

   * - Table
     - Contents
   * - input unit
     - per VC, the buffer's head and tail marks, the open packet and the
       announced packets whose tail has not been read
   * - input VC record
     - front packet (valid, owned, count, tail, route) and next packet
       (valid, count, tail, route)
   * - arrival register
     - the VC, tail mark and packet of the arrival still to be counted
   * - VA requests
     - per input VC, whether its head asks for VA
   * - VC order
     - per input, the place of each VC in the order of its VA requests
   * - asked, applied
     - per input VC, whether it asks in the running wavefront, and whether
       it asked in the wavefront whose grant arrives now
   * - wavefront registers
     - request and conditional bit per row and column, grant per column
   * - output VC
     - owner, credits and the credit register at the spine, and per output
       the round-robin pointer of VA

The model has two inputs and two outputs, each output with two VCs of one
class. Input 0 uses both VCs and sends heads to both outputs, and input 1
uses VC 0 and sends heads to output 0 only. Input VCs are two flits deep and
output VCs have ``CREDIT_MAX`` 2. Packets have two flits, or one or two with
``SHORT_PACKETS``. One rule firing is one ``clk`` cycle, in which the input
unit of each input may announce one flit. The announcement enters its record
in the same firing, so a model cycle n is router cycle n + 2 of a flit
announced in model cycle 1.

The announcement stands for the input unit and its link together. A flit is
announced in order per VC while its buffer has room, and a head only while
fewer than two announced packets of its VC have their tail unread. The model
reads a flit from the buffer when its grant is applied, and the input unit
counts the tail there. That is the earliest the input unit could know of it,
since the tile reads the flit two cycles later, so the model allows every
order of announcements that the router allows and more.

The rows move down one array row per cycle. The model keeps each input's
record in place and moves its array row instead, so the wavefront, which
starts from a fixed diagonal, sees the same orders as in the RTL. VA per
output is round robin over the inputs that ask. The pointer stands for the
mask of rows after the last winner, which moves down with the rows and so
follows the inputs. Every head that may ask does so in every cycle, so an
input can ask several outputs at once, and it can be allocated VCs of
several outputs in one cycle. Where several heads of one input wait for the
same output, the one whose VC comes first in the input's order asks. The
order starts with VC 0 after reset, and a VC that is allocated a VC moves to
its end.

A model cycle does what the RTL does in one cycle. The wavefront runs on
last cycle's requests, less every conditional request whose row the last
wavefront granted in that column. Last cycle's arrival is counted. The rows
take the last wavefront's grant, each for the requester that asked in that
wavefront and is routed to the granted column. A grant takes one from the
front packet's count, and a tail grant (tail mark and a count of 1) moves the
next packet to the front, not owned. The column takes one credit from the VC
that the granted row owns, after adding the credit registered at the spine,
and releases the VC after a tail. VA gives each output's lowest VC that is
not owned and had a credit at the start of the cycle to the first requesting
input from the pointer on, and the pointer moves to the input after the
winner. A VC whose head was allocated a VC moves to the end of its input's
order. This cycle's announcement enters its record. Then the requests for
the next wavefront are registered from the updated state. A row asks a column
when one of its requesters owns its VC, is routed there and has a count of at
least 1. The request is conditional when that requester also asks in the
running wavefront and has fewer than two flits left, or when the VC that the
row owns has exactly one credit left and the row's request for that column
is in the running wavefront. The request is ANDed with the column's bit that
the row's VC has a credit. Last, each row makes its VA requests for the
next cycle. A head may ask when its front packet is valid and not owned and
no other VC of its input owns a VC of the same output or asks for one now
(pair rule). Of the heads of one output that may ask, the first in the order
asks. A head that asks now is judged by its record before this cycle's VA
grant, so a granted head asks once more, and its request (``va_request``) is
masked in the next cycle by its owned bit. A head that asks keeps the other
heads of its output out, so it asks in every cycle until it is allocated a
VC.

The model stops with an error when an input VC is granted more flits than
its record holds, an output VC more flits than its credits, a grant reaches
a row where no requester of that wavefront takes it or two take it, a flit
is granted on a VC that its packet does not own, a granted tail mark differs
from the flit that the tile reads, a downstream VC sees a head while a
packet owns it, a body flit without an owner or from another packet, or more
flits than its credits, an input VC record gets a third packet, an input
asks one output for two VCs in VA, or a request in the wavefront stays
ungranted for ``WAIT_LIMIT`` cycles. With two rows every cell is on the
priority diagonal every other cycle, so the limit is 2.

With ``VA_PASS_LIMIT`` above 0 the model also stops when a head that waits
for VA sees more than that many VAs of its output go elsewhere, to the other
input or to another VC of its own input. The count pauses while another
packet of its input owns a VC of that output, because the pair rule then
keeps the input from asking there. This is the bound of the interface
document (VC allocation) at the model's size. The input is served at least
once in every two VAs of the output while it asks, and at most one other VC
of the input goes first, so with two VCs per input the limit is 3
(``allocator_va_order``) and with one VC it is 1 (``allocator_va_wait``).
For example, a head on VC 0 that waits behind VC 1 for the same output can
see the other input served, then VC 1, then the other input again. With a
limit of 2 the run stops on that case after 12 cycles, which we confirmed
once with a temporary run that is not part of ``make model``. The model has
one VC class, so a VC that the output allocates is always one that the head
may take.

Four invariants hold the books: every buffered flit is counted in its record
or waits to be, the input unit's count of announced packets matches the
record, every output credit is in the counter or on its way back, and the
owner table agrees with the owned bits of the records.

Decisions
~~~~~~~~~

* A row takes a grant only for a requester that asked in the wavefront that
  made it. The pair rule is not enough to find the requester by its route
  alone, because a head that waits for VA may be routed to the same output
  as the packet that owns the row's VC there (``allocator_pending``).
* A row's VA requests do not depend on this cycle's VA grant. A head that
  asks now counts as an owner for the pair rule and asks again in the next
  cycle, where a granted head is dropped by its owned bit. Leaving it out of
  the next cycle's requests instead makes a head alone in its row ask only
  in every other cycle, and it can then lose every VA of its output
  (``allocator_va_alternate``).
* Every head that may ask does so in every cycle. A row that asks for one
  head per cycle, taking its heads in turn, can keep a head out of VA for as
  long as another VC of its input keeps sending to the same output
  (``allocator_va_turn``).
* The order follows service. A fixed order lets VC 0 win every release of
  the output against a waiting head on VC 1 (``allocator_va_fixed_order``).
* A VC that is allocated a VC moves to the end of the order in the cycle of
  the grant, where the RTL moves it one cycle later. No request can tell the
  two apart, because a head granted in this cycle still asks in the next
  and keeps the other heads of its output out.
* The VA bound counts only the VAs of the output while no other packet of
  the head's input owns a VC there. While such a packet waits for its tail,
  the other input can be allocated the output's other VC any number of
  times. A temporary run that counted those VAs too stopped after 35 cycles
  with the head passed over seven times.
* VA reads the output VCs as they stand at the start of the cycle. A VC that
  a tail grant releases is offered from the next cycle on, and a credit
  counted in this cycle is offered from the next cycle on.
* The output side marks a request conditional from the wavefront's requests
  after the withdrawal, and from the credits after this cycle's credit and
  grant.
* A head that arrives in the cycle in which the front's tail grant is
  applied, with no next packet, becomes the front packet. The record applies
  the grant before the arrival.
* The input unit counts an announced packet until its tail is read. Any
  count that drops no earlier than the record's update keeps the record to
  two packets, and the router's count drops two cycles later.

Left out
~~~~~~~~

The tile's registers are not modelled. The announcement stands for the
request in the allocator's input register, and the input unit's waiting
flits and route queue are covered by the free choice of when to announce. A
grant takes its flit out of the input buffer and puts it into the
downstream buffer when it is applied. The output credit loop is short: a
flit released downstream is counted in the next cycle. In ``allocator`` the
downstream releases every flit in the next cycle. ``allocator_stall`` lets
the downstream hold each flit for any number of cycles, which covers the
real lag and a stalled link layer, but only with one VC per port. One-flit
packets and the announcement limit are checked with input 0 on one VC
(``allocator_short``), because with both VCs the search gives no verdict
within five minutes (more than 4.8 million states). A stalled downstream
with one-flit packets at a depth of 3 passed once in 285 s (2,247,136
states), too close to the limit to be part of ``make model``.

The model has one VC class, so the class flags of a head and the two VC
offers of an output are left out. With two VCs per input the order is a
single choice per input, where the RTL orders five requesters. The
configuration column, its two request slots and its conditional rule (any
row's grant withdraws), the pick among the VCs of a row that ask for it,
which uses the same order, and the hold of the input that took its last
grant are outside the model. So are the configuration response and its
place in the order of input 14, port enables, credit errors, resets and the
congestion flag. The 17 x 17 array and its bound of
17 cycles are not checked here, and neither is the deadlock freedom of the
allocator, since the model always has a next cycle.

Counterexamples
~~~~~~~~~~~~~~~

The traces count the model's cycles from 1, and a flit announced in model
cycle 1 is in router cycle 3 of the pipeline table (request registered at
the end of cycle 2). The cycles below are router cycles, with the first flit
on ``rx_*`` in cycle 0. A grant of the wavefront of cycle t is on ``tx_*``
in cycle t+5 and its credit on ``rx_credit`` in cycle t+3.

``allocator_withdraw`` (conditional requests kept). Packet A has two flits,
and its head is on ``rx_*`` of input 0, VC 0, in cycle 0 for the idle
output 0, while its tail is held upstream. The head enters its record in
cycle 3, and in cycle 4 VA gives A VC 0 of output 0 and the row registers
its request. The wavefront of cycle 5 grants the head. The request
registered at the end of cycle 5 still counts the head, because the grant is
applied only in cycle 6, and it is marked conditional since A has one flit.
Nothing withdraws it, so the wavefront of cycle 6 grants A again, and in
cycle 7 that grant reaches an empty record. The router would send a second
flit on ``tx_*`` in cycle 11 and a second credit on ``rx_credit`` in cycle
9. The bench case is a two-flit packet into an idle router
whose tail the upstream holds back for 30 cycles: exactly one flit on
``tx_*`` (cycle 10) and one credit on ``rx_credit`` (cycle 8) until the tail
is sent.

``allocator_last_credit`` (output side marks nothing, ``CREDIT_MAX`` 1).
Packet A has its head on ``rx_*`` of input 0 in cycle 0 and its tail in
cycle 1, for output 0, whose VCs hold one credit each. VA gives A VC 0 in
cycle 4 and the wavefront of cycle 5 grants the head. The tail counts from
cycle 5, so the request registered at the end of cycle 5 sees two flits, and
the row does not mark it. The VC's single credit is still in the counter,
and only the output side knows that the pending grant takes it. In cycle 6
the head's grant takes the credit while the wavefront grants the tail, and
in cycle 7 the tail's grant finds no credit. The tail would be on ``tx_*``
in cycle 11 into a full downstream VC. The bench case: ``CREDIT_MAX`` 1 on
one output and a two-flit packet sent back to back into it. The tail must
leave only after the head's credit has come back on ``tx_credit``, at least
8 cycles after that credit.

``allocator_pair`` (pair rule off). Input 0 receives the head of packet A on
VC 0 in cycle 0 and the head of packet B on VC 1 in cycle 1, both for output
0, and A's tail is held upstream. VA gives A VC 0 of output 0 in cycle 4 and
B VC 1 in cycle 5, while A still owns VC 0. The wavefront of cycle 5 grants
A's head. From cycle 6 the row's request for column 0 stands for B, and the
wavefront of cycle 7 grants it. In cycle 8 the column finds the VC by the
row alone, and the row owns two VCs there, so B's head takes A's VC and
would be on ``tx_*`` in cycle 12 between A's head and tail. The bench case:
two packets from one input to one output on two VCs, the first with its
tail held back upstream for 30 cycles. The second head must not appear on
``tx_*`` before the first tail, and every flit must leave on the VC of its
own packet.

``allocator_pending`` (the row ignores the running wavefront). Input 0
receives A's head on VC 0 in cycle 0 and B's head on VC 1 in cycle 2, both
for output 0. A gets VC 0 in cycle 4, and the wavefront of cycle 5 grants
A's head while B's head enters its record, where the pair rule holds it from
VA. In cycle 6 the row takes the grant for every requester routed to column
0, which is A and B, so B's count drops although B was never granted, and
B's head would never leave. The bench case is that of ``allocator_pair``
with B two cycles after A: every flit of B leaves exactly once, after A's
tail.

``allocator_third_packet`` (announcement limit off). Input 1 receives
one-flit packets A, B and C on VC 0 in cycles 0, 1 and 2, all for the idle
output 0. A and B enter the record as front and next packet in cycles 3 and
4. Without the limit C is announced in cycle 3 and enters in cycle 5, while
the wavefront of cycle 5 has only just granted A, so the record would need a
third packet. With the limit C waits until A is read in cycle 8, is
announced at the end of cycle 9 and is on ``tx_*`` in cycle 18. This is the
example of the interface document (Latency). The bench should also send six
one-flit packets on one VC to a blocked output and then release it.

``allocator_wait`` (``WAIT_LIMIT`` 1) is the wait check's own bad input.
Inputs 0 and 1 send heads for output 0 in cycle 0 and input 0 its tail in
cycle 1. Input 0 gets VC 0 in cycle 4, and input 1, which lost that VA and
asks again, gets VC 1 in cycle 5. In the wavefront of cycle 6 both rows ask
column 0, and one of them waits one cycle.

``allocator_va_turn`` (one VA request per row, heads taken in turn) and
``allocator_va_fixed_order`` (VC 0 always first) stop on the same case.
Input 0 sends packet A on VC 0 for output 0 in cycles 0 and 1, and A is
allocated VC 0 of output 0 in cycle 4. The head of packet H arrives on VC 1
of input 0 in cycle 3, also for output 0, and the pair rule holds it while
A owns the VC. In cycle 7 A's tail grant releases the VC, and the heads of
B (input 0, VC 0) and C (input 1), both for output 0, enter their records.
H and B may now ask, and the turn, or the fixed order, takes VC 0, so B
asks. Output 0 allocates VC 1 to C in cycle 8 and VC 0 to B in cycle 9. The
same happens again with D and E, which arrive in cycle 10 behind B and C:
E is allocated a VC in cycle 14 and D in cycle 15, the fourth VA of output 0
that H sees go elsewhere. H can wait like this for as long as the two
inputs keep sending. With the order of the model, A's VA in cycle 4 puts
VC 0 behind VC 1, so H asks from cycle 8 and is allocated VC 0 in cycle 9,
after C.

The bench case: input 0 sends two-flit packets for one output back to back
on VC 0, a head for the same output arrives on VC 1 while the first packet
owns its VC, and another input keeps sending packets to that output. The
head on VC 1 must leave on ``tx_*`` ahead of the second packet on VC 0. The
same check with all four VCs of one input streaming to one output: while
one VC waits, each of the others is allocated at most once.

``allocator_va_wait`` checks the VA bound with one VC per port and a
downstream that holds flits, and it finds no head passed over twice.
``allocator_va_alternate`` leaves a head that asked out of the next cycle's
requests (``VA_ASK_AGAIN`` false) and stops with the bound of 1. Inputs 0
and 1 send heads
A and H for output 0, which has one VC, in cycle 0, and input 0 sends A's
tail in cycle 2. In cycle 4 output 0 allocates its VC to A by the round
robin, and H is passed over once. H is left out of the pick for cycle 5,
asks in cycle 6 while A owns the VC, and is left out again for cycle 7. In
cycle 8 A's tail grant releases the VC and input 0's next head B enters its
record, while H asks for a VC that is offered only from cycle 9. In cycle 9
H is left out once more, so B asks alone and is allocated the VC, the
second VC of output 0 for input 0 while H waits. With the rule of the model
H asks in every cycle from 5 on and wins in cycle 9, since the round robin
starts after input 0.

The bench case: output 1 with one VC that has credits (the bench's
downstream holds the others at zero), input 0 sending two-flit packets for
output 1 back to back, and input 1 one head for output 1, in one run in an
even and in another in an odd cycle. At most one packet of input 0 that had
no VC when input 1's head arrived may leave on ``tx_*`` ahead of that
head.
