Altay-RTR specification
=======================

Altay-RTR is the 16-port router of one plane of an 8x8 flattened butterfly,
built in ASAP7 for a core clock of 1.0625 GHz (941 ps). Each port has an
input unit and an output unit. Flits wait in the input units, a wavefront
allocator in the spine grants outputs, and the granted input puts its flit
on its bus, which runs along the spine past all eight tiles. The output unit
of the chosen port picks the flit off that bus with a 16:1 mux.

The block has two levels. The tile ``altay_tile`` holds two ports and is
hardened once and placed eight times. Tile t holds ports 2t and 2t+1. Tiles 0
to 3 form the north row (ports 0 to 7) and tiles 4 to 7 the south row (ports
8 to 15), mirrored about the X axis. The top ``altay_rtr`` holds the spine
with the allocator, the bus stages, the configuration unit, the clock root
and the test control register. The plan estimated about 23,000 cells per tile
and 12,000 in the top. The tile synthesizes to 14,856 cells and has 15,812
once placed. The top synthesizes to 58,865 cells, almost five times its
estimate, because of the switch allocator's per-flit request records
(Allocator loop, Size and timing of the loop).

What is seen at the ports and in the registers is given in the Altay-RTR
interface document. This document says how the block is built.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Level
     - Unit
     - Contents
   * - tile, x2
     - ``input_unit``
     - link receive edge registers, 4 VCs of ``VC_DEPTH`` flits in flops,
       route and next class of a head, the detour counter, request register,
       buffer read onto ``bus_out``, credit return
   * - tile, x2
     - ``output_unit``
     - 16:1 mux of ``bus_in`` per bit, transmit registers, ``tx_vc`` from
       the select
   * - tile
     - ``tile_clock``
     - ungated branch for the edge registers, tile activity gate
   * - top
     - ``switch_allocator``
     - per-VC request records, the 17x17 wavefront, grant and select
       registers, the configuration sink column, and the 16
       ``output_control`` instances
   * - top, x16
     - ``output_control``
     - downstream VC ownership, credit counters, VC choice at a head's grant,
       congestion flag
   * - top, x16
     - ``bus_stage``
     - one register stage of an input's bus, placed at its source tile.
       Stage 14 also carries configuration responses.
   * - top
     - ``config_unit``
     - configuration requests from buses 14 and 15, register file,
       ``DROP_COUNT`` and ``CREDIT_ERROR``, two-deep response queue
   * - top
     - ``clock_root``
     - stagger ring, test-mode sequencer, four group gates and the top gate,
       ``scan_phase``, internal scan enable, group sleep logic
   * - top
     - ``test_control``
     - test control register on ``test_clk`` and its synchronizers into
       ``clk``
   * - top
     - ``reset_sync``
     - synchronizer on ``rst_n`` and two pipeline registers per tile

The package ``altay_pkg`` holds the sizes. ``VC_DEPTH`` may be set from 4
to 6 and is 6. It was set once from the cell count of the first synthesis
and is left alone. That synthesis (yosys with clock gating, RVT at SS,
before the flow's repair) gave these tile counts:

.. list-table::
   :header-rows: 1

   * - ``VC_DEPTH``
     - Flops
     - Cells
   * - 4
     - 2,844
     - 8,860
   * - 5
     - 3,444
     - 10,735
   * - 6
     - 4,044
     - 12,592

Every allowed depth lies far below the planned 23,000 tile cells, so the
nearest, 6, was taken. Nothing was added to the tile to reach the estimate.
With the flow's synthesis settings the tile has 14,856 cells at depth 6, and
15,812 once placed. Clock gates (``ICGx1_ASAP7_75t_R``) and
synchronizers sit behind the wrappers ``clock_gate`` and ``sync_cell``, and
the design has no SRAM macros. All resets are synchronous and active low.

The tile does not see the adaptive-routing settings directly. The top folds
``MODE`` and ``THRESHOLD`` into one flag per output (``congested[o]`` is set
when adaptive routing is on and the VC 0 and VC 1 credits of output o add up
to less than the threshold). The tile registers the flags at its edge. The
detour counter k lives in the input unit, which also rewrites the detour bit
of a head in the buffer.

Pipeline
--------

The table follows one flit through the registers without contention. The
requirement allows 13 cycles port to port and 4 cycles from the registered
request to the registered grant. We use 9 and 3, which leaves 4 cycles for
wire stages that timing may still call for. The bench's ``test=latency`` run
measures 9 and 3.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Tile
     - Top
   * - 0
     - ``rx_*`` captured in the edge registers on the ungated tile clock
     -
   * - 1
     - buffer write, route and next class of a head, ``req_*`` registered
     -
   * - 2
     -
     - request registered at the allocator input
   * - 3
     -
     - request entered in its input VC's record, request for the wavefront
       registered
   * - 4
     -
     - the wavefront, its grants registered
   * - 5
     -
     - records and output state updated, ``grant_*`` and ``sel_*``
       registered
   * - 6
     - grant registered, ``rx_credit`` register set, select registered
     -
   * - 7
     - buffer read onto ``bus_out``, select registered again
     - ``bus_stage`` registers the bus at its source tile
   * - 8
     - mux from ``bus_in[sel_input]``, transmit registers load
     - bus broadcast along the spine
   * - 9
     - flit on ``tx_*``
     -

The credit for an input buffer slot goes upstream on ``rx_credit`` in cycle
7, set from the grant rather than from the read. That is safe because the
slot is read in cycle 7, and a flit sent on that credit is on ``rx_*`` in
cycle 8 at the earliest and written in cycle 9.

VC classes and deadlock
-----------------------

The interface document gives the rule (Routing, VC classes). A minimal hop
may take any of the four downstream VCs, a detour hop only VC 0 or 1
(class 0), and the hop after a detour only VC 2 or 3 (class 1). Ejection
takes any VC. The plan put every first hop in a dimension into class 0. With
minimal routing that left each of the inputs 0 to 13 with two usable VCs,
and head-of-line blocking held uniform random traffic at 0.711 flits per
port per cycle (run record Throughput on uniform random traffic).

The argument for deadlock freedom follows the channel dependency graph. A
packet holds the VC of its current link and waits only for a VC of its next
hop, and routing is dimension ordered, X first. The table lists what the
holder of each kind of VC can wait for.

.. list-table::
   :header-rows: 1

   * - Packet holds
     - Its hop onto that link
     - It can wait for
   * - an X link, VC 0 or 1
     - minimal
     - any Y link, or ejection
   * - an X link, VC 0 or 1
     - detour
     - VC 2 or 3 of an X link
   * - an X link, VC 2 or 3
     - minimal, or after a detour
     - any Y link, or ejection
   * - a Y link, VC 0 or 1
     - minimal
     - ejection
   * - a Y link, VC 0 or 1
     - detour
     - VC 2 or 3 of a Y link
   * - a Y link, VC 2 or 3
     - minimal, or after a detour
     - ejection

Every wait goes up the order X class 0, X class 1, Y class 0, Y class 1,
ejection, and the terminals take every ejected flit, so the graph has no
cycle and every packet is delivered. The key is that a packet on a minimal
hop has reached its position in that dimension and never again waits for a
link of it. The detour hop must stay in class 0. If it could take VC 2 or 3,
a packet holding VC 2 of one X link could wait for VC 2 of another, and
three packets detouring round a row could each hold what the next one
needs. Keeping the hop after a detour in class 1 keeps the graph itself free
of cycles, so the argument needs no escape channels. The link model checks
the rule, and the variant with any VC on a detour hop deadlocks (Protocol
models, Link protocol).

A head's hop is decided in the input unit with its route, from the detour
bits as the head arrived and the congestion flag, and travels to the
allocator as a route code on ``req_route`` and ``req_class``. The code of a
detour hop is the output plus 16, so that the configuration unit, the
output and the allowed VCs are told apart without a wider request:

.. list-table::
   :header-rows: 1

   * - ``req_class``
     - ``req_route``
     - Destination
     - Allowed downstream VCs
   * - 0
     - 0 to 15
     - output ``req_route``, minimal hop or ejection
     - 0 to 3
   * - 1
     - 0 to 13
     - output ``req_route``, hop after a detour
     - 2, 3
   * - 1
     - 16 to 29
     - output ``req_route`` - 16, detour hop
     - 0, 1
   * - 0
     - 16
     - configuration unit
     - none

``route_compute`` is the only unit of the tile that the rule touches. The
allocator's record keeps a head's allowed VCs as two flags, one per class,
and a head that may take any VC has both. The head is eligible when its
output has a free VC with a credit in a flagged class. Each
``output_control`` offers two choices, computed from its registers before
the loop: the lowest free VC with a credit of all four, and the same within
class 1. A head with the class 0 flag takes the first and any other head the
second. A head that may use class 0 only is eligible only while class 0 has
such a VC, and the lowest of all four is then in class 0, so one offer
serves both kinds of head. The loop therefore has the same two grant events
per output as before the change (on ejection outputs both offers are the
same).

Allocator loop
--------------

Requests are counted per flit. For each input VC the allocator keeps the
flits that are buffered and not yet granted, with the head and tail marks
and the route of the packet in progress. For each output VC
``output_control`` keeps its owner and its credits net of grants. These
records, the eligibility taken from them, the wavefront and the update of
the records form one loop, which spans two cycles (Two-cycle allocator).

Eligibility cannot simply be registered one cycle ahead. A VC that holds one
flit is eligible in cycle t and granted. In cycle t+1 the registered
eligibility still says it holds a flit, so it is granted a second time,
reads an empty slot and returns a credit it never had. Likewise an output VC
with one credit would pass two flits into a downstream buffer with room for
one. The two-cycle allocator therefore marks every request that a grant
still being decided could make wrong, and withdraws or holds it back.

A plain wavefront over a 16x16 array has 31 diagonals. With eligibility and
the update in the same cycle it needs about 775 ps against about 650 ps that
are left (plan estimates), so we wrap the array. In a wrapped array the cells
(i, (i+d) mod N) form diagonal d, and the wave starts at the priority
diagonal and steps through all N diagonals once. The cells of one diagonal
decide in the same step, which is correct only if no two of them share a row
or a column.

Rows 14 and 15 have 17 request cells, because inputs 14 and 15 can also
request the configuration unit in column 16. With 16 diagonals, column 16
wraps onto column 0, so the cells (14, 0) and (14, 16) lie on one diagonal.
Both see row 14 free in the same step, and input 14 can be granted to output 0
and to the configuration unit in one cycle. We therefore build a 17x17 array
(16 inputs and an empty row 16, 16 outputs and the configuration column) with
17 diagonals. Each diagonal then has one cell in each row and each column.
The empty row has no requests and synthesizes to constants.

The priority diagonal advances by one every cycle, whatever is granted, so
its one-hot value for the next cycle is computed a cycle ahead and
registered. The loop only sees a flop output there. Since each cell is on
the priority diagonal once in 17 cycles, a flit whose request stays in the
wavefront is granted within 17 cycles of its first request. At the plan's
25 ps per diagonal (775 ps over 31), 17 diagonals were estimated at about
425 ps. Timed alone they take 372 ps. The loop is the main user of the SLVT
share.

The configuration unit is the seventeenth column. Only inputs 14 and 15 can
request it, and it has two request slots. Its responses share row 14 with
input 14. A response is granted like a flit of a one-flit packet to output
14 or 15, with the same VC and credit checks, and ``bus_stage`` 14 loads the
response word instead of the tile's bus in that cycle. Row 14 granted to a
response does not raise ``grant_valid[14]``.

Size and timing of the loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The allocator misses both its size and its loop budget. These are known
misses of the design as built, recorded in the run record Allocator loop and
size.

The allocator was synthesized and timed alone at SS with the 941 ps clock,
28 ps of uncertainty and 5% derate. After a quick placement with buffering
and sizing, and with wire RC near zero, the worst loop path is 919 ps, a WNS
of -15.7 ps on 6 endpoints. This is logic only, without real wires. With ABC
mapping alone it was 1,209 ps, because flops drove 68 to 288 loads
unbuffered.

.. list-table::
   :header-rows: 1

   * - Part of the 919 ps loop
     - Delay (ps)
   * - clock to output
     - 57
   * - request logic
     - 206
   * - 17 diagonals, about 22 ps each
     - 372
   * - column OR and count update after the array
     - 284

The array alone is well within the 650 ps that the plan left for it. Clock
to output, request logic and update take the other 547 ps.

The allocator maps to 42,000 to 52,000 cells at ``VC_DEPTH`` 6 (RVT area
mapping to SLVT delay mapping), about 1,900 cells per row. The cause is the
per-flit request records of the 64 input VCs. The single-cycle loop needs
them, because eligibility must come from this cycle's records (see above),
and the plan's 12,000 cells for the whole top did not count them. The top
synthesizes to 58,865 cells, about 5,800 of them buffers, against the
ceiling of 24,000 (Budgets). Placed with the tiles at ideal clocks, the top
misses setup by 1,767 ps at SS in ``func``, on this loop and on the spine
wires.

The single-cycle loop described above was replaced by the two-cycle
allocator (run record Allocator over two cycles). With the same scripts (yosys and ABC on the SLVT SS libraries,
placement with buffering and sizing, wire RC near zero, 941 ps, 28 ps
uncertainty, 5% derate), the single-cycle loop reaches 1,032 ps with 33
cells after its launch flop and misses by 137 ps. The two-cycle allocator
meets the clock in both of its stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst arrival
     - Cells after the launch flop
   * - wavefront: withdrawal, request, 17 diagonals, grant register
     - 895 ps
     - 26, 16 of them in the array
   * - update and requests: arrival rotator, record update, request register
     - 898 ps
     - 18
   * - update of the records alone
     - 744 ps
     - 13

The repair stops once the slack is zero. Timed against a 650 ps clock, so
that the repair keeps working, the same netlist reaches 880 ps (28 cells) in
the wavefront stage and 823 ps (18 cells) in the request stage. That leaves
33 ps and 90 ps of the 913 ps for wires, where about 200 ps are needed. The
wavefront stage spends 412 ps ahead of the array on the route decode, the
grant of the VC and the withdrawal, and the request stage 117 ps on the
fanout of ``rotation`` into the arrival rotator. The scripts scatter by about
35 ps from run to run.
The allocator maps to 60,967 cells and 5,799 flops with the wavefront cells
kept apart, against 50,808 and 5,530 for the single-cycle loop, because the
requests are now made from the updated records. The top's size check fails
on this as before. Fanout copies of the ready and credit flags and a smaller
record remain open.

Tile ports
----------

Names and widths are final. Two-port signals are packed by local port, and
``bus_in`` carries bus b at ``[74b+73:74b]``. A bus word is 74 bits: data in
``[71:0]``, head in ``[72]`` and tail in ``[73]``.

.. list-table::
   :header-rows: 1
   :widths: 28 6 10 8 48

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - spine
     - group clock (in shift mode the group's shift clock)
   * - ``rst_n``
     - in
     - 1
     - spine
     - tile reset from the top's reset pipeline
   * - ``scan_en``
     - in
     - 1
     - spine
     - internal scan enable, test enable of every tile clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - outer
     - chain ends, stitched by the flow (not read and tied 0 in RTL)
   * - ``tile_id``
     - in
     - 3
     - spine
     - strap, tile t holds ports 2t and 2t+1
   * - ``node_x``, ``node_y``
     - in
     - 3, 3
     - spine
     - router position (static)
   * - ``port_enable``
     - in
     - 2
     - spine
     - enables of the two ports
   * - ``congested``
     - in
     - 16
     - spine
     - congestion flag of each output, registered at the edge before use
   * - ``rx_valid``, ``rx_vc``, ``rx_head``, ``rx_tail``, ``rx_data``
     - in
     - 2, 4, 2, 2, 144
     - outer
     - link receive side of the two ports
   * - ``rx_credit``
     - out
     - 8
     - outer
     - credits returned upstream
   * - ``tx_valid``, ``tx_vc``, ``tx_head``, ``tx_tail``, ``tx_data``
     - out
     - 2, 4, 2, 2, 144
     - outer
     - link transmit side
   * - ``tx_credit``
     - in
     - 8
     - outer
     - credits from the downstream link layer
   * - ``req_valid``, ``req_vc``, ``req_head``, ``req_tail``, ``req_route``,
       ``req_class``
     - out
     - 2, 4, 2, 2, 10, 2
     - spine
     - one arrival per input and cycle, registered at the end of cycle 1,
       with the route code of a head (VC classes and deadlock)
   * - ``grant_valid``, ``grant_vc``
     - in
     - 2, 4
     - spine
     - grant for an input VC, registered in the top at the end of cycle 5
       and in the tile at the end of cycle 6
   * - ``bus_out``
     - out
     - 148
     - spine
     - the flit read in cycle 7, combinational from the registered grant
       through the read mux (need not be 0 when not granted)
   * - ``bus_in``
     - in
     - 1184
     - spine
     - the 16 registered buses, valid in cycle 8
   * - ``sel_valid``, ``sel_input``, ``sel_vc``
     - in
     - 2, 8, 4
     - spine
     - per local output, the bus and downstream VC of its flit in cycle 8,
       registered in the tile at the end of cycles 6 and 7
   * - ``credit_out``
     - out
     - 8
     - spine
     - ``tx_credit`` registered at the edge, 0 while the tile is in reset
   * - ``drop``
     - out
     - 2
     - spine
     - per port, one pulse for a flit at a disabled input or at an input in
       reset, or a credit during reset
   * - ``idle``
     - out
     - 1
     - spine
     - no flit buffered, nothing in the tile's pipeline, no ``rx_credit`` or
       ``tx_valid`` high, initial credit return finished

Pin plan of the spine edge
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine edge carries 1,415 pins:

* 1,332 bus pins (1,184 of ``bus_in`` and 148 of ``bus_out``),
* 71 control pins (requests 22, grants 6, selects 14, ``credit_out`` 8,
  ``congested`` 16, ``drop`` 2, ``idle`` 1, ``port_enable`` 2),
* 12 static and global pins (``clk``, ``rst_n``, ``scan_en``, ``tile_id``,
  ``node_x``, ``node_y``).

The outer edge carries 332 pins: the 324 link pins and the 8 scan pins,
since the chain ends sit next to the die edge and the top's scan ports. The
plan's estimate of about 1,550 spine-edge pins assumed 76-bit buses and a
configuration bus into the tile. The decided interfaces send the class with
the request and fold the threshold into ``congested``, which saves about 135.

The tracks come from the platform's technology LEF (asap7_tech_1x_201209)
and its make_tracks.tcl. M3 and M5 are vertical, with pitches of 36 nm and
48 nm (M5 is 24 nm wide), and make_tracks.tcl lays them from offsets of 9 nm
and 12 nm. The tile's 147.744 um edge therefore crosses 4,104 M3 tracks and
3,078 M5 tracks.

The pins are ordered bit-major. Bit b of all sixteen ``bus_in`` buses and
bit b of both ``bus_out`` buses form one group of 18 pins, centred on bus
bit column b. The 74 columns share the width east of the control pins, a
column pitch of 1.84 um. Eighteen pins on every second M5 track would take
18 x 0.096 um = 1.73 um and leave too little room between groups. Every
second M5 track therefore carries a pin and the M3 track between two M5
pins carries another, so that a group takes 18 x 0.048 um = 0.86 um. The
control pins, with the position and reset pins, sit at the west end, port
by port, where route computation and allocation control sit, and ``clk``
and ``scan_en`` are near the middle. On the outer edge the data, head and
tail pins of the links follow the same columns, and the valid, VC and credit
pins are at the west end.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - On M5
     - On M3
   * - spine
     - 1,415
     - 708
     - 707
   * - outer (links and scan ends)
     - 332
     - 332
     - 0

The tile's M5 supply straps stand in the gap after every third bus bit
column, at 3 x 1.84 um = 5.5 um, so they cut no pin group. The tile flow
places the pins in this order, and in the placed tile the 16:1 muxes of each
bit sit under their pins with the buffer and transmit flops on average
4.6 um from their column's centre. The tile budgets document (Pins, Grid)
gives the full plan.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 34

   * - Clock
     - Source
     - Period
     - Drives
   * - ``clk``
     - port, north edge between tiles 1 and 2
     - 941 ps
     - all router logic, the clock root ungated
   * - ``shift_clk0`` to ``shift_clk3``
     - group gate g, shift mode
     - 3,764 ps
     - tiles g and g+4
   * - ``shift_clk0_top``
     - top gate, shift mode
     - 3,764 ps
     - the top's scan flops, in phase with group 0
   * - ``test_clk``
     - port
     - 20 ns
     - test control register, asynchronous to ``clk``

Group g is the two tiles of one column, tiles g and g+4, and holds ports 2g,
2g+1, 2g+8 and 2g+9. ``clock_root`` sits at the centre of the spine and
drives the five root gates. In functional mode the top gate is always open
and a group gate closes only by the group clock stop rule below. Inside each
tile the edge registers (link receive, credit, grant and select inputs) run
on the ungated tile clock, and the rest sits behind the tile activity gate,
which opens one cycle before any gated register must capture. Synthesis adds
fine-grained gates on register enables.

In shift mode a one-hot ring on ``clk`` opens group gate g in ring position
g, so ``shift_clk`` g is ``clk`` divided by four and one core cycle after
``shift_clk`` g-1. Each gate passes one high phase of ``clk``. The SDC
defines the shift clocks as generated clocks on the gate outputs:

.. list-table::
   :header-rows: 1

   * - Clock
     - ``-edges`` of ``clk``
     - First rising edge
   * - ``shift_clk0``, ``shift_clk0_top``
     - {1 2 9}
     - 0 ps
   * - ``shift_clk1``
     - {3 4 11}
     - 941 ps
   * - ``shift_clk2``
     - {5 6 13}
     - 1,882 ps
   * - ``shift_clk3``
     - {7 8 15}
     - 2,823 ps

A tile's ``clk`` port carries its group's shift clock in shift mode, and the
tile SDC names that clock ``shift_clk``.

Root gates
~~~~~~~~~~

The ICG passes the clock when its enable or its test enable is high. If the
root gates took the scan enable as their test enable, all five would pass
every ``clk`` edge in shift mode and all flops would shift together
every 941 ps, while the SDC still declared divided clocks. The test enables
of the root gates are therefore tied low, and the gates open only through
their enables: from the ring and the group mask in shift mode, from the
sequencer's capture pulses in capture mode, and from the group state (and
reset) in functional mode. The gates below the root, the tile activity gate
and the gates that synthesis adds, takes the internal scan enable as its test
enable, so that all flops shift.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks timed
   * - ``func``
     - 0
     - any
     - ``clk``, ``test_clk``
   * - ``shift``
     - 1
     - 1
     - ``clk``, the five shift clocks, ``test_clk``
   * - ``capture``
     - 1
     - 0
     - ``clk``, ``test_clk``

Setup and hold are closed in each mode at SS (0.63 V, 100 C) and hold also
at FF, with 5% OCV. The tile is timed on ``clk`` in ``func`` and ``capture``
and on ``shift_clk`` in ``shift``. It has no ``test_clk``.

Test-mode sequencer
~~~~~~~~~~~~~~~~~~~

In test mode a sequencer in ``clock_root`` owns the root gates and the
internal scan enable. The internal scan enable is the sequencer's shift state
AND the synchronized ``test_mode``, so a test reset alone drops it within 3
``clk`` cycles even while the tester holds ``scan_en`` high.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Step
     - Length
     - Gates
     - Internal scan enable
   * - shift
     - while ``scan_en`` is 1
     - ring, group g open in position g if its mask bit is set, top gate
       with group 0
     - 1
   * - end of round
     - up to ring position 3 after ``scan_en`` falls
     - ring
     - 1
   * - shut
     - 4 cycles
     - all shut
     - 0 from the first cycle
   * - capture
     - 1 cycle, 2 with ``double_capture``
     - all open
     - 0
   * - hold
     - until ``scan_en`` rises
     - all shut
     - 0
   * - shut
     - 4 cycles
     - all shut
     - 1 from the first cycle

After the second shut step the ring starts again at group 0. The internal
scan enable changes only at the edge that starts a shut step, and that edge
is the last shift edge of group 3 when shifting ends. At least 4 cycles
without an edge at any scan flop follow every change, and the next edge comes
in the fifth cycle. The SDC of each mode gives the paths from the internal
scan enable register to the SE pins of the scan flops and the test enables of
the tile gates a setup multicycle of 4 ``clk`` cycles and a hold multicycle of
3. The hold check then stays at the launch edge, where group 3's last shift
edge can still be disturbed. In ``shift`` mode the capture clocks are the
shift clocks, and the multiplier is still counted in ``clk`` cycles, relative
to the launch clock.

The tester's view
~~~~~~~~~~~~~~~~~

The shift clocks do not leave the block. ``scan_phase`` is a ``clk`` output
that is 1 in the cycle that ends with a shift edge of group 0. If cycle n has
``scan_phase`` high, group g shifts at the ``clk`` edge that ends cycle n+g,
and its next edge ends cycle n+g+4. The scan ports of group g are timed
against ``shift_clk`` g with half its period (1,882 ps) outside the block. A
tester therefore changes group g's ``scan_in`` bits within the two cycles
after the group's edge and strobes its ``scan_out`` bits within the two
cycles before the next one. ``scan_en`` is sampled on ``clk`` with half a
``clk`` period outside.

Scan
----

Every flop is a mux-D scan flop (``SDFHx1`` to ``SDFHx4_ASAP7_75t_R``, QN
output, no asynchronous reset), which is why all resets are synchronous. No
reset can then disturb a shift. Each tile has four chains and the top three.
In the placed tile all 4,044 flops are SDFH cells in four chains of 1,011.
The plan's figure of about 900 flops per chain and 31,500 flops in all was
an estimate made before scan insertion. Each chain stays within one level and one group.

.. list-table::
   :header-rows: 1

   * - Group
     - Tiles
     - ``scan_in`` and ``scan_out`` bits
     - Shift edge ends cycle
   * - 0
     - 0, 4 and the top
     - 0 to 3, 16 to 19, 32 to 34
     - n
   * - 1
     - 1, 5
     - 4 to 7, 20 to 23
     - n+1
   * - 2
     - 2, 6
     - 8 to 11, 24 to 27
     - n+2
   * - 3
     - 3, 7
     - 12 to 15, 28 to 31
     - n+3

Bit 4t+c is chain c of tile t (n is a cycle with ``scan_phase`` high). The
clock root and the test control register with its synchronizers are not
scanned, because they make the shift clocks and the mode. Shifting them would
let pattern data stop or double the clocks in mid-shift, and they run on
ungated ``clk`` and on ``test_clk``, not on a group clock. A chain never ends
on a synchronizer's first stage, to keep a possibly metastable value off the
scan output port.

The chains invert. An SDFH stores its D or SI input and drives only its
complement on QN, which feeds the next flop's SI. Flop k of a chain (k from
0) therefore holds the ``scan_in`` bit inverted k times, and a chain of N
flops delivers it on ``scan_out`` inverted N times. The scan chain
description gives the order of each chain.

Floorplan
---------

.. code-block:: text

    north die edge: links of ports 0 to 7, scan ports of tiles 0 to 3
      port-buffer strip, 4.05 um
    +--------+  +--------+  +--------+  +--------+
    | tile 0 |  | tile 1 |  | tile 2 |  | tile 3 |   R0, 147.744 x 43.2 um
    +--------+  +--------+  +--------+  +--------+
    | cell rows  +-----------------+            |   spine, 96.12 um of rows
    |            | allocator region|            |   with a 1.08 um halo:
    |            | 141 x 94 um     |            |   bus stages, clock root,
    +--------+  +-----------------+  +--------+   config at the east end
    | tile 4 |  | tile 5 |  | tile 6 |  | tile 7 |   MX
    +--------+  +--------+  +--------+  +--------+
      port-buffer strip, 4.05 um
    south die edge: links of ports 8 to 15, scan ports of tiles 4 to 7

    die 632.448 x 190.62 um, channels 10.368 um, end margins 5.184 um

Each tile's long edge faces the spine and carries the buses, requests,
grants and selects. The links leave on the outer edge. The clock port enters
on the north edge through the channel between tiles 1 and 2. The test and
reset ports and ``node_x`` and ``node_y`` are on the west end of the spine.
The configuration unit sits at the east end, beside tile 7, which holds ports
14 and 15. Tiles use M1 to M6 and the top M1 to M7. M8 and M9 carry power.

Tile
~~~~

The tile outline is 147.744 x 43.2 um, a core of 145.584 x 41.04 um with a
1.08 um margin on every side. It is sized from the first placed tile so that
the routed tile lands at 52% utilization, with 23% allowed for the clock
tree, the hold buffers of the short scan paths and further repair. The
tile budgets document (Outline) gives the derivation, which runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cell area, taps excluded
     - 2,593 um2
   * - expected routed cell area, 2,593 x 1.07
     - 2,775 um2
   * - taps, about 480 of 0.029 um2
     - 14 um2
   * - core for 52%, (2,775 + 14) / 0.52
     - 5,360 um2
   * - core chosen, 145.584 x 36.72 um (136 rows of 0.27 um)
     - 5,346 um2
   * - placed utilization, (2,593 + 14) / 5,346
     - 48.8%

The die width is a multiple of 0.432 um, the common pitch of the site
(54 nm) and the vertical M1, M3 and M5 tracks, and the height a multiple of
4.32 um, the common pitch of the rows and the horizontal M4 and M6 tracks.
A copy placed on the top's grid, mirrored or not, keeps its tracks on the
top's tracks. The plan started from 160 x 42 um for 3,000 to 3,700 um2 of
placed cells. The placed area came out at 2,593 um2, and the narrower tile
keeps the spine shorter. The routed utilization has not been measured,
because the tile has not been routed. The tile is laid out in bit-slice
columns from the spine edge to the link edge, with route computation and
allocation control at the west end.

Spine
~~~~~

The spine height comes from its horizontal tracks, not from cell area. The
top's M7 straps run vertically over the spine, and each M1/M2 rail of a cell
row reaches them through a via stack at each crossing. The stacks of one rail
lie on one horizontal line, so each rail costs one M4 and one M6 track over
the length of the spine. With M4 at 48 nm and M6 at 64 nm and rails every
0.27 um:

* tracks per um of height: 20.8 (M4) + 15.6 (M6) = 36.5,
* in cell rows: 36.5 - 2 x 3.7 = 29.1,
* with the platform's global-route layer adjustment of 0.25: 27.3 wires per
  um without rows and 21.8 in rows.

The plan counts about 1,900 horizontal wires at the densest cut (buses,
requests, grants, selects, credits, flags and configuration). An 80 um spine
of cell rows gives 80 x 21.8 = 1,740 and falls short. We put the buses in a
band without cell rows, which needs 1,900 / 27.3 = 70 um, and add about 13 um
of rows on each side for the allocator, bus stages, configuration unit and
repeaters, whose local wiring uses their tracks. That makes about 96 um. From
the decided interfaces we count about 1,430 wires at the cut beside the
allocator (1,184 bus bits and about 250 control wires of the four tiles on
the far side), so the 1,900 carries margin for repeater jogs and wires that
leave the band.

The first floorplan had a 96.12 um spine with a 48.06 um band without rows
in its middle. Its global route overflowed by 334,912, mostly on M2 to M4
in the spine's rows, where the allocator's 50,000 cells had spread over the
whole length, and the allocator loop missed setup by 1,767 ps.

The allocator is now held in one region at the spine centre during global
placement. Its cells are found from its registers backwards (a cell belongs
to it when every load of its outputs does), and the region is as tall as
the spine and as wide as their area needs at a density of 0.5, which gives
141.264 x 93.96 um. The region is released before legalization, so repair
buffers and clock buffers are placed freely later. The band was given up,
because the placer counts placement blockages into every region's area, so
the spine has rows from edge to edge and the buses route over the rows on
M4, M6 and M7. With the allocator compact, the placed loop misses by 718 ps
(about 700 ps of it wires and buffers) and the global route still
overflows by 301,598, now inside the region, where the rows are about 68%
full (run record Top, allocator region). So the spine's track arithmetic
holds outside the allocator, and the allocator itself does not yet fit.

Die
~~~

The first floorplan's die is 632.448 x 190.62 um. Tile origins sit on the
0.432 um grid and rows on the 0.27 um grid, so the planned figures are
rounded up:

* Width: the tile pitch is 147.744 um + 10 um rounded up to 0.432 um, or
  158.112 um, which leaves channels of 10.368 um (12 allowed). The 5 um end
  margins for the spine's end ports and boundary cells round up to
  5.184 um. 2 x 5.184 + 3 x 158.112 + 147.744 = 632.448 um.
* Height: the 4 um port-buffer strips round up to 4.05 um and the 96 um
  spine to 96.12 um. 4.05 + 43.2 + 96.12 + 43.2 + 4.05 = 190.62 um.

The plan's die was about 680 x 190 um. It shrank with the tile.

Power grid and IR drop
----------------------

Tiles have M1 and M2 rails, M5 and M6 straps, and their supply pins on M6.
The top has M7 straps onto the tiles' M6 pins and a power-only mesh on M8 and
M9. Supply enters from bumps on a 50 um grid over the whole die, in a VDD and
VSS checkerboard. Each bump is modelled as source points on the M9 straps
under a 20 um pad and no more. On the 632.448 x 181.98 um die (115,093 um2)
that is about 46 bumps, 23 per rail, or one bump of each rail per 5,000 um2. M8 and
M9 need the platform's ``set_layer_rc`` values from the flow notes, since the
platform's RC script stops at M7, and via arrays need the cut pitches that
the ASAP7 rule deck asks for.

Static IR drop is linear in current, so the requirement of 3% at 1.25 times
the power virus's power is 2.4% at that power itself. The IR check runs on the
power virus (``test=power_virus``). Since the drops of the two levels add, we
share the 2.4% out:

.. list-table::
   :header-rows: 1

   * - Mode
     - Total
     - Tile
     - Top
   * - functional, at the power virus's power
     - 2.4%
     - 0.4%
     - 2.0%
   * - shift, at the one-group current
     - 3.0%
     - 1.0%
     - 2.0%

The tile is fed at its M6 pins and needs about 0.2%. The top carries the
spine's bus power (about 70 mW in 632 x 96 um) and the whole block's current
down to the tiles, with one bump of each rail per 5,000 um2, so its M8 and M9
straps are made at the kit's widest, 2 um at a 6 um pitch. Most of the top's
drop lies along the M1 and M2 rails under the rows of bus drivers at the
tile edges, on their way to the next via stack, so the M7 straps come every
5.4 um per rail (0.288 um wide), which halves that distance. The tile's
sign-off run gives 0.16% on VDD and 0.20% on VSS at the power virus's power.
The top has no routed database and no sign-off IR run yet, and its figures
come from the project's scripts on the placed top (run record Top power
grid).

In shift mode one group draws the charge of a whole shift edge within one
core cycle. The one-group current is that energy divided by 941 ps, which is
four times the group's average power over its 3,764 ps shift period
(group 0 includes the top's flops). For example, a group that averages 5 mW
over its shift period is checked at 20 mW drawn in one core cycle. A project
script computes it from random-pattern shift activity and holds it to 1.0% in
the tile and 2.0% at the top.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Item
     - Budget
     - Judged by
   * - ``clk``
     - 0.941 ns in all modes
     - sign-off timing
   * - shift clocks
     - 3.764 ns, ``shift`` only
     - sign-off timing
   * - ``test_clk``
     - 20 ns, all modes (top only)
     - sign-off timing
   * - uncertainty
     - 28 ps setup, 8 ps hold, all clocks
     - sign-off timing
   * - link ports ``rx_*``, ``tx_*``
     - input and output delay 0 to 380 ps against the mean clock arrival,
       driver ``BUFx4_ASAP7_75t_R``, load 5 fF
     - sign-off timing
   * - test ports ``scan_*``, ``test_*``
     - 0 to 50% of their clock's period, ``BUFx4_ASAP7_75t_R``, 10 fF
     - sign-off timing
   * - other ports (``rst_n``, ``node_x``, ``node_y``)
     - as link ports
     - sign-off timing
   * - skew
     - within 100 ps over all flops of both levels, for ``clk`` and for each
       shift clock, measured flat
     - project script
   * - routing layers
     - tile to M6 (supply on M6), top to M7 (supply up to M9)
     - sign-off layout
   * - cells
     - ceilings of 46,000 per tile and 24,000 at the top (twice the
       estimates). The tile has 15,812 placed. The top synthesizes to
       58,865, a known miss (Allocator loop, Size and timing of the loop)
     - sign-off
   * - SLVT
     - at most 32% of all cells
     - project script
   * - tile utilization
     - 52 +/- 2% of the core at the routed stage, fill and decap excluded
       (48.8% placed, not yet routed)
     - project script
   * - channels
     - 10.368 um on the first floorplan, at most 12 um
     - project script
   * - static IR drop
     - 0.4% tile and 2.0% top at the power virus's power (tile 0.44% on
       VDD and 0.51% on VSS at sign-off, route-3; top estimates on the
       placed floorplan above its share, known misses)
     - sign-off IR
   * - shift IR drop
     - 1.0% tile and 2.0% top at the one-group current
     - project script
   * - idle power
     - all links idle, at most 15% of the full-load power of
       ``test=power_virus`` (every port at full rate), same corner; the
       project script can also compare against ``test=uniform``
     - project script
   * - throughput
     - ``bench_throughput`` from ``test=uniform`` at least 0.8 flits per
       port per cycle (0.742 at depth 6 over seeds 1 to 5, a known miss, see
       below)
     - testbench figure
   * - latency
     - ``bench_latency_cycles`` from ``test=latency`` at most 13
     - testbench figure

The tile's port budgets follow from these and from the spine wires, and
are derived in the tile budgets document.

Throughput falls short. Before the VC rule changed (VC classes and
deadlock), the bench's ``test=uniform`` run gave 0.711 flits per port per
cycle at ``VC_DEPTH`` 6 against the required 0.8. With the new rule a copy
of the bench whose reference model follows it gives 0.754 at depth 5 and
0.768 at depth 6 over seeds 1 to 5 (run record Throughput on uniform random
traffic). The rest of the gap is the wavefront's matching, which grants
12.4 flits per cycle where a maximum matching of the same requests has 14.6.
Degree-one pruning together with the larger of two wavefronts reaches 0.806
on the scratch copies, but the two stages add about 330 ps and 680 ps to
allocator stages that have no margin. Credit loops cost little (0.715 with
ten credits per downstream VC at depth 5, first study). The two-cycle
allocator costs a further 0.026 and gives 0.742 over the same seeds
(Two-cycle allocator).

Resets
------

``rst_n`` must be low for at least 16 ``clk`` cycles. The core reset
reaches a register through these stages:

* the two-flop synchronizer in the top (2 edges),
* the two pipeline registers to each tile (2 edges),
* the clock gates, which must be open for the reset to act (1 edge),
* the register's clock edge (1 edge).

The synchronizer and the pipeline registers run on the ungated ``clk`` and
are kept out of the scan chains. The reset is then taken while the top gate
is shut, at power-up in test mode or in shift. The top is then in reset at
the first edge after test mode ends, and the tiles one edge later.

Every clock gate's enable includes the reset, so a register behind a closed
gate still sees edges while reset is asserted. A group whose clock was
stopped is opened by the clock root as soon as it sees the synchronized
reset, which costs the one edge counted for the gates. All registers are
therefore in reset 6 edges after ``rst_n`` is first sampled low. The 16
cycles give that path more than twice its length.

On release, with R the first edge that samples ``rst_n`` high, the top leaves
reset at R+2 and the tiles at R+4, so tile registers first change at R+5 and
the credit return of ``VC_DEPTH`` cycles starts. The link layers of all
port are reset by the same ``rst_n``, and neither side sends a flit or a
credit before R+8. So both sides restart their credit counts together, the
first transfer finds our tiles out of reset, and our counters start from 0
and count what the downstream link layer returns. Anything that arrives while
the logic behind a port is still in reset is dropped, so no port accepts a
transfer during reset.

``test_rst_n`` must be low for at least 4 ``test_clk`` cycles. One edge
clears the test control register, the synchronizers bring ``test_mode`` = 0
into ``clk`` within 3 ``clk`` cycles (one ``test_clk`` cycle is 21 of them),
and the rest is margin. The outcomes of each reset alone are given in the
interface document.

Group clock stop
----------------

A group clock is stopped in functional mode to save idle power when a whole
column of tiles is not used. Group g's gate closes when all of these have
held for 16 cycles in a row:

* all four ports of the group are disabled,
* the allocator holds no ungranted flit from the group's inputs
  (``input_empty``) and the tiles report ``idle``,
* every VC of the group's four outputs holds ``CREDIT_MAX`` credits and has
  no owner (``output_quiet``).

The gate opens again in the second cycle after any of the group's ports is
enabled, and ``GROUP_STATUS`` shows which groups run. The wake-up goes
through the registered sleep flag and not straight from ``PORT_ENABLE``.
That register sits at the east end of the spine and is clocked at the leaves
of the tree, about 700 ps after the root gate at SS, so a direct path to the
gate's enable missed setup by about 670 ps after the clock tree (run
top-cts-1). The tile sees the new enable through its own settings register
one cycle after the write, so the group's first edge is also the first at
which the tile sees the enable. Ports 14 and 15 cannot be
disabled, so group 3 and the configuration path never stop.

The 16 cycles cover grants still in flight. They are longer than the whole
zero-load pipeline (9 cycles) plus the registers that carry ``idle``,
``input_empty`` and ``output_quiet`` to the clock root, so any flit granted
before the condition first held has reached the link before the gate closes.

The plan's first rule looked only at the tile's idle report (buffers empty,
no valid or credit output high), and it lost data. Take group 0 with its
ports disabled just after output 1 sent the tail of a packet. The tile
reports idle and the gate closes. The downstream link layer then returns the
packet's last credits on ``tx_credit``, but the edge register that should
count them sits behind the closed gate. When the port is enabled again, that
output VC has fewer credits than the downstream buffer has room, and the loss
is permanent. In the same way a select registered in the allocator at the end
of cycle 5 reached a tile whose idle report was taken a cycle earlier, and
the flit on the bus in cycle 8 was never captured although its credit had
been charged. Requiring all credits back with no owner, and waiting out the
pipeline, closes both holes.

Two-cycle allocator
-------------------

The allocator loop spans two cycles, with a register after the wavefront.
In cycle t the wavefront works on the requests that the rows registered at
the end of cycle t-1, and registers its grants. In the same cycle each row
applies the grant that its input received in cycle t-1 to the records and
to the output state, and turns the updated records into requests for cycle
t+1. An arrival is entered in its record in the same cycle, so a flit that
is registered at the allocator in cycle 2 asks in cycle 3, meets the
wavefront in cycle 4 and is granted in cycle 5, as before (Pipeline).

The requests of cycle t are thus made without the grants of the wavefront
that runs in cycle t. We call a VC pending while its request is in that
wavefront. A pending VC asks again for its oldest flit. That new request is
right whether or not the pending one is granted when the flit behind belongs
to the same packet, and its output VC keeps a credit after the pending
grant. Otherwise it is conditional:

* the VC holds one ungranted flit,
* the oldest flit is a tail, so the flit behind is the head of a new packet,
* the oldest flit is a head, and the VC that the next update would give it
  has one credit,
* the oldest flit is a body flit, and its output VC has one credit.

A conditional request is withdrawn from the next wavefront if the pending
grant came, which the row knows from the registered grant at the start of
that cycle. A head also waits while a head's request for its output is in
the running wavefront and the output has fewer than two free VCs with a
credit of the kind that it may take, because that head may take the last
one. The one VC of an input that a granted column serves is picked beside the
wavefront, among the requests that were not withdrawn.

For example, input 3 holds a one-flit packet on VC 0 for output 5 and the
head of another packet behind it. The flit asks in cycle t. In cycle t+1 the
wavefront grants it, and VC 0, now pending, asks again for the same flit
with the request marked conditional, because the flit is a tail. In cycle
t+2 the update moves the head to the front, the conditional request is
withdrawn, and the head asks for its own output. It meets the wavefront in
cycle t+3, so the two grants of VC 0 are at least two cycles apart. A flit
whose request is never held back is therefore granted within 18 cycles of
the grant of the flit ahead of it, where the single-cycle loop needed 17.

These rules are the specification's earlier ones (an input VC waits while a
grant that may take its tail is unresolved, heads for one output wait while
a grant may take the last free VC, and the last flit and the last credit
wait) with one change: a request that a grant would make wrong is withdrawn
when that grant came, instead of being held back while it is unresolved.
Held back as first planned, such a VC lost a cycle whether or not the grant
came. That gave 0.716 flits per port per cycle on ``test=uniform`` and up to
34 cycles between the grants of one input, against 0.742 and 18 with
withdrawal. The allocator model checks the withdrawal form cycle by cycle,
and the held-back form in a smaller case (Protocol models, Allocator
pipeline).

The price is throughput and size. A returned credit is first used one cycle
later than in the single-cycle loop, and a VC loses a cycle after a granted
tail. ``test=uniform`` gives 0.742 flits per port per cycle over seeds 1 to
5 at ``VC_DEPTH`` 6, against 0.768 for the single-cycle loop, and both miss
0.8. Withdrawing a head's request when the pending grant took the last free
VC, instead of letting the head wait, gave 0.755, but the check sits before
the array and made the wavefront stage 1,101 ps long.
