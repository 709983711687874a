Three ways in which legal traffic was never delivered
=====================================================

Three hangs were found by driving the RTL at its ports against the
interface document. Each was mended at its cause, each has a bench case
that fails on the RTL before (commit cb9a8c5) and passes after, and the
interface document states the new rule where the old one stood. The tile
is laid out again on the mended RTL (tile route-8). The top is not: its
figures below come from scratch placements, and its routed figures
elsewhere are still those of the RTL before.

Detour onto a disabled port
---------------------------

Route computation built a detour from the detour counter and the minimal
port alone, and the tile did not see the other ports' enables. A head whose
k-th candidate lay behind a disabled port was routed there, was never given
a VC (a disabled output allocates none) and blocked its input VC. With port
3 disabled, ``THRESHOLD`` 31 and ``MODE`` 1, 18 of 60 one-flit packets to
enabled X ports had not left after 2,000 cycles (seed 1, ``test=disable``).

The tile now takes the enables of ports 0 to 13 (``link_enable``, 14 pins
in the spine-edge control block, registered at the edge like
``congested``, with the same budget). A candidate behind a disabled port
is not taken: the head goes minimal and k still moves on. The bench's case
logs every head's hop and checks it against that rule, and a route
computation that moves k only on a taken detour fails it. After the mend
the 60 packets leave in 39 to 78 cycles over seeds 1 to 6, with 49 to 52
of 180 heads sent minimal at the disabled candidate.

Configuration access of port 15
-------------------------------

The configuration unit's two request slots are shared by every row, and a
row asks for column 16 only while a slot is free. The wrapped wavefront
reaches the row of input 14 before that of input 15 in column 16 in 16
rotations of 17, so while port 14 kept a read queued, a freed slot nearly
always went to it. In the bench's case port 15's read and write were not
taken within 400 cycles while port 14 had 94 reads taken.

Now, while the other input asked in the last cycle, the input that took the
last grant of column 16 holds back (two registers of asks and one of the
last winner beside the array). Port 15 is answered within 41 cycles.

VC allocation that skips a head
-------------------------------

Each row asked for one head per cycle, picked by a turn that moved every
cycle over five places, and never looked at the outputs. Where releases came
in step with the turn, or the row alternated between a head whose output
could allocate and one whose output could not, a head was never allocated a
VC. The bench's cases on the RTL before:

::

   input 2 VC 3: head for output 10 (round 0) not delivered within 300 cycles, while output 10 sent 300 flits of inputs 0, 3, 4 and 9 and input 2 VC 0 waits for output 5
   input 6 to output 12, credit latency 1: packets per VC 2 0 193 1, longest wait 963 997 35 980 cycles
   output 15: response to the read from port 15 (round 0) not sent within 300 cycles, while input 14 sent 60 packets to it

Now every head that the pair rule lets ask asks in every cycle, one request
bit per output and class, and of several heads of one input for one output
the first in a least-recently-served order asks and keeps asking until it
is allocated. The order is a 10-bit matrix in each row's state; a requester
that is allocated a VC or granted the configuration unit goes to its end,
and the VCs asking for the configuration unit use the same order. After the
mend the four VCs of one input to one output leave in strict turn (60 each
of 240 packets at credit latencies 1 to 3), the blocked neighbour's head
leaves within 14 cycles and the responses within 26 cycles. The allocator
model was brought to the same rule: ``allocator_va_order`` passes, and the
turn and a fixed order (``allocator_va_turn``, ``allocator_va_fixed_order``)
fail its bound, as they must.

Cost and timing
---------------

A generic synthesis of the switch allocator alone (Yosys ``synth`` and
``abc`` to simple gates) counts 60,870 cells before and 66,978 after the
first form below, with 6,032 flops against 5,864. The top synthesized in
the flow at 63,682 cells with that form, against 59,845 before.

The first form of the rows sent each requester's request through its
route decode and a five-way OR to the outputs, and decoded the outputs'
grants back to the requesters before its register. A scratch placement of
the top (provisional tile view of the 140.4 x 51.84 um outline, 4 threads)
read:

::

   mode func, 3_place, SS, placement parasitics, ideal clocks
   setup WNS -356.0 ps, TNS -554980.4 ps, failing endpoints 7551
   u_allocator.g_row[15].u_row/state_q[20]$_SDFF_PN0_/D  889.52 1245.56 -356.04 (VIOLATED)

The path runs from a row's state through its request logic (544 ps with
its fanout buffers), output 6's round robin (to 998 ps) and the grant
decode of row 16 into the grant register. The rows now register their
requests by output and class, made in the cycle before from the picks and
the updated records, and the raw grant vector, which drops a granted
request and is decoded to its requester in the next cycle. Behaviour is
the same cycle for cycle (the bench's figures did not move). The registers
cost 731 scan flops and their logic: the top synthesized at 70,333 cells
against 63,682 with the first form. In top-35s the VC allocation loop's
worst endpoint, a row's state register, reads -104.9 ps, and the worst of
all is a tile's ``bus_in`` on the provisional view (-234.7 ps, the
broadcast from a bus stage), ahead of the switch request path into
``request_q`` (-207.8 ps); top-30 on the RTL before read -130.8 ps in the
allocator on the routed tile's views. The rows' and output controls' figures
come from an OpenSTA session on top-35s's placed database with the flow's
SDC and placement parasitics.

Top-36 placed the same RTL and constraints in the project's build on the
views of tile route-8 and read -1,697.4 ps in func and -511.3 ps in shift
(``u_clock_root`` sleep counter) at SS. Its worst path runs from a grant
register (``column_grant[104]``) through row 2's record update, pick and
request registers into row 1, 2,586.6 ps in all, of which long wires take
a large share: the path holds six wire buffers (``BUFx12f`` and
``BUFx16f``), 213 ps of slew at the grant register's output and 162 to
206 ps stages in the row's logic. The allocator's flops lie in stripes over
the whole spine centre (``runs/pictures/top36_placed.png``), wider than
in top-31. The two placements differ only in the tile view, so the
allocator's placement again moves a lot between runs, and the request
registers put the pick's AND-OR on the switch grant path, which top-36
shows at its worst. The tree stage did not run on top-36; it was stopped
after placement, at the end of this revision's time.

.. list-table::
   :header-rows: 1

   * - Placement (scratch)
     - Setup WNS at SS
     - Failing endpoints
     - Cells placed
   * - top-30, RTL before
     - -130.8 ps
     - 1,517
     - -
   * - top-34s, mended, requests through the route decode
     - -356.0 ps
     - 7,551
     - 86,185 (5,196 taps)
   * - top-35s, mended, registered requests
     - -234.7 ps (allocator -207.8 ps, rows' state -104.9 ps, output controls -47.3 ps)
     - 6,507
     - 89,074 (5,196 taps)
   * - top-36, as top-35s on tile route-8's views, project build, 8 threads
     - -1,697.4 ps (a row's state register)
     - 7,670
     - 88,816 (5,196 taps)

Checks
------

The bench's eleven runs pass (uniform throughput 0.7269 against 0.7243
before), also with seeds 2 to 6 for ``disable`` and ``fairness`` and from
random register values. Sign-off's function groups at both levels (lock,
design, bench, coverage, mutants) pass on the present RTL. On the first
form the top's mutation run left survivor 26 (the order bit of VC 0 and
the response in row 4), which the bench's strict turn check now catches;
on the present RTL only survivor 1 is left, the rows' idle flag (Known
weaknesses in the README). Every
bench patch of ``tests/cases`` still makes the bench fail; two of them no
longer applied after an earlier change of the request coding and were
rebased (``bench_vc_detour_any``, ``bench_vc_plan_rule``).

What was not run
----------------

The top was not laid out on the mended RTL beyond the scratch placements,
so it has no clock tree, route or sign-off on it, and flat timing has not
read the mended tile with a top.
