Tile budgets
============

The tile ``altay_tile`` holds two ports and is hardened once, then placed
eight times around the spine, four tiles above it in R0 and four below it in
MX. Its long south edge faces the spine and carries the buses, requests and
grants. The north edge faces the die edge and carries the links and the scan
chain ends. The top is built against the outline, pins and port budgets
given here.

Outline
-------

The outline is set from the placed tile, so that the routed tile lands at
52% utilization (cells and taps over the core, fill and decap excluded). The
first outline allowed 7% of growth from placement to routing, and that was
too little. The tile route-3 run grew from 2,593 um2 placed to 3,220 um2
routed (+24%), because the clock tree (BUFx24 buffers and the delay chain
of the ungated branch) and the hold buffers on the scan hops and the edge
inputs came in after placement. We therefore allow 23% of growth, so the
placed tile must land between 50 / 1.23 = 40.7% and 54 / 1.23 = 43.9%. The
43.2 um outline that followed bore this out: tile route-5 placed at 43.6%
and routed at 53.8% (20,721 cells and taps of 3,201 um2).

The limit of two announced packets per VC then made the input unit about
14% larger. A placement run of the new tile in the 43.2 um outline gave
2,945 um2 of cells and taps, 49.6% by the run's report, well above the
placed range. The outline is sized again from that area:

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Figure
     - Value
   * - placed cells and taps, placement run of the new tile
     - 2,945 um2
   * - core area for 43.9% to 40.7% placed
     - 6,708 to 7,236 um2
   * - core height for that, at a width of 145.584 um
     - 46.1 to 49.7 um
   * - die 147.744 x 47.52 um, core 145.584 x 45.36 um
     - 6,604 um2 (44.6% placed)
   * - die 147.744 x 51.84 um, core 145.584 x 49.68 um
     - 7,233 um2 (40.7% placed)
   * - die 140.4 x 51.84 um, core 138.24 x 49.68 um
     - 6,868 um2 (43.1% placed, 52.5% routed; tile route-7)

The die height must stay a multiple of 4.32 um (see below), so the choice
is between 47.52 and 51.84 um. At 47.52 um the placed tile sits above the
range and would route at about 55%. We take 51.84 um, which places at the
bottom of the range and should route at about 50%. The placed figures in
the last two rows are computed from the area of the placement run. In that
outline the tile placed at 40.9% and routed at 49.7% (23,669 cells and taps
of 3,574 um2), 0.3 points below the range, because routing added 21%
instead of 23% (run record Tile route-6).

The width was then sized from that routed area for 52%: 3,574 / 0.52 =
6,873 um2 of core, or a core width of 138.3 um at the core height of
49.68 um. On the 0.432 um grid the die is 140.4 um wide (325 steps), a
core of 138.24 x 49.68 um = 6,868 um2. The height stays 51.84 um, since
the spine-edge pins set no height and the next row pitch down (47.52 um)
would route at about 57%. The tile in the 140.4 x 51.84 um outline placed
at 43.1% (2,942 um2) and routed at 52.5% (23,916 cells and taps of
3,589 um2), inside the range (run record Tile route-7).

The die width is a multiple of 0.432 um, which is the common pitch of the
site (54 nm) and the vertical M1, M3 and M5 tracks. The height is a multiple
of 4.32 um, the common pitch of the 270 nm rows and the horizontal M4 and M6
tracks (48 and 64 nm). A copy placed on the top's grid, mirrored or not,
therefore keeps its tracks on the top's tracks. The 1.08 um margin keeps the
pins clear of the rows and the straps.

The plan started from 160 x 42 um. The tile is narrower because the first
placed area came out at 2,600 um2 and not 3,000 to 3,700 um2 as planned, and
a narrower tile keeps the spine shorter.

Pins
----

The spine edge carries 1,429 pins, of which 1,332 are bus pins. The pins
are ordered bit-major. Bit b of all sixteen ``bus_in`` buses and bit b of
both ``bus_out`` buses form one group of 18 pins, and group b is centred on
bit column b. The 74 columns share the width east of the control pins, which
gives a column pitch of 1.72 um. Eighteen pins on every second M5 track need
1.73 um, which leaves too little room between groups, so every second M5
track carries a pin and the M3 track between two M5 pins carries another.
A group then needs 0.86 um. The control pins (requests, grants, selects,
credits, congestion flags, link enables, drops, port enables, position and
reset) sit at
the west end, where route computation and allocation control sit, in three
blocks (port 0, port 1, then the shared pins). The blocks start 2 um apart,
which leaves a gap of about 0.7 um between them for a strap pair.
``clk`` and ``scan_en`` are near the middle.

The north edge carries the 324 link pins in the same columns, in the order
``rx_data`` and ``tx_data`` of port 0, then of port 1, with ``rx_head``,
``tx_head`` in column 72 and the tails in column 73. The valid, VC and
credit pins of both ports are at the west end, in the same blocks as the
port's pins on the spine edge. The ends of chain c sit at
the two ends of the tile's quarter c on this edge, next to the die edge and
the top's scan ports.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - Edge
     - Pins
     - M5
     - M3
   * - south (spine)
     - 1,429
     - 715
     - 714
   * - north (links, scan)
     - 332
     - 332
     - 0

With the pins in this order, the placer lays the tile out in bit-slice
columns without further help. The 16:1 muxes of bit b sit under their pins
and the buffer flops of bit b above them, and in the placed tile the
buffer and transmit flops lie on average 4.6 um from their column's centre.

Grid
----

Both supply nets have M1 and M2 rails on every row. M5 straps, a VDD and VSS
pair of 0.12 um straps 0.072 um apart, stand in every gap between edge pins
that holds a pair with 0.1 um to spare, and every 2.16 um (the platform's
own M5 pitch) in a wider gap. That puts a pair after every bus bit column
(1.72 um apart), in the margin west of the pins, between the control pin
blocks and between the control pins and the first column. No strap cuts a
pin group. M6 straps of 0.288 um, a pair every 2.88 um, cross the whole
tile and are its supply pins, on which the top's M7 straps land.

The tile's share of the static IR drop is 0.4%. The first grid had a pair
after every third column and M6 every 5.4 um. In tile route-3 it dropped
0.44% on VDD and 0.51% on VSS, at the leaf buffers and the delay chain of
the clock root over the west control pins, where the rails ran 7 um between
the edge pair and the first pair east of the pins. Every other peak of more
than 0.25% was also at a BUFx24 clock buffer. Such a buffer draws its
current from one or two rails, through the M2 to M5 via stacks of the
nearest straps, so the drop follows the distance to the next pair and the
number of stacks near it. With pairs at most 2.16 um apart (3.6 um over
the control pins), and M6 twice as dense, no rail runs more than about
1.8 um to a stack. The power grid takes 17% of the M5 tracks and 23% of
the M6 tracks, where route-3 used 7% and 14% for signals.

Port budgets
------------

Every port budget is an input or output delay against the mean clock
arrival at the tile's registers, written with ``at_mean_arrival``. The cycle
is 941 ps, of which the setup uncertainty takes 28 ps, so a path that
crosses the tile edge has 913 ps to share between the tile and the top. Both
sides are timed with 5% derates. Minimum delays are 0 on every port except
the grant, select and congestion inputs, which get 20 ps (see below). Inputs
are driven by ``BUFx4_ASAP7_75t_R``, outputs see 5 fF, and the scan outputs
10 fF.

The spine wires are estimated from the slow corner's Liberty and the
platform's wire RC. A ``BUFx4_ASAP7_75t_R`` has 33.5 ps of intrinsic delay
and 1.65 ps per fF. M6 has 11.9 ohm and 0.176 fF per um. A 100 um segment
driven by that buffer then takes 63 ps in the buffer and 10.5 ps in the
wire, or 0.74 ps per um, and the wider repeaters of the spine bring this to
about 0.6 ps per um, which is the figure used below. A register's clock to
output is 65 ps (``SDFHx1`` at SS, as measured in the placed tile). With
tiles 147.7 um wide and 10 um apart, the farthest point that a bus reaches
from its source is three tile pitches along the spine (473 um) plus the
96 um spine, about 570 um. The budgets below keep that figure; with the
140.4 um tile (pitch 150.768 um) the reach is about 548 um.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 44

   * - Ports
     - Delay (ps)
     - Tile (ps)
     - Top (ps)
     - Derivation
   * - ``bus_in``
     - 480 in
     - 433
     - 480
     - bus stage at the source tile, 65 + 570 um x 0.6 + 40 for the
       branches to eight tiles = 447, plus margin
   * - ``bus_out``
     - 150 out
     - 763
     - 150
     - bus stage beside the source tile, within 100 um: 60 of wire and
       25 of setup, plus margin
   * - ``req_*``, ``credit_out``, ``drop``
     - 663 out
     - 250
     - 663
     - registered at both ends. The allocator is at most 400 um away
       (65 + 240), the configuration unit 620 um (65 + 372)
   * - ``grant_*``, ``sel_*``, ``congested``, ``link_enable``
     - 613 in, 20 min
     - 300
     - 613
     - registered at both ends, as above. The tile takes 50 ps more to
       hold its edge registers (see below)
   * - ``idle``
     - 500 out
     - 413
     - 500
     - a wide AND of the tile's state, registered in the clock root about
       400 um away (240 + 25 of setup)
   * - ``rst_n``, ``node_x``, ``node_y``, ``port_enable``, ``tile_id``
     - 300 in
     - 613
     - 300
     - registered beside the tile by the top's reset pipeline and tile
       settings, ``tile_id`` tied. 300 ps covers such a register up to
       390 um away
   * - ``rx_*``, ``tx_credit`` in, ``tx_*``, ``rx_credit`` out
     - 420
     - 493
     - 420
     - the top's 380 ps at its own ports, plus 40 ps for its port
       buffer (a ``BUFx4_ASAP7_75t_R`` into about 5 fF)
   * - ``scan_in``, ``scan_out``
     - 50% of the period
     - 50%
     - 50%
     - as at the top: 470.5 ps on ``clk``, 1,882 ps on ``shift_clk``
   * - ``scan_en``
     - 350 in
     - 563
     - 350
     - the internal scan enable from the clock root, 400 um away with one
       gate. The ``shift`` SDC times it with 4 ``clk`` cycles for setup
       and the hold check at the launch edge. The tile's flow SDC times it
       in one cycle, which is stricter for setup and the same for hold

The tile gets 250 ps on paths registered at both ends, which covers the
clock to output, a few gates and about 40 um of wire to or from the pin.
The rest goes to the spine, where these signals travel farthest.

Grant and select inputs
-----------------------

The grant, select and congestion inputs go straight into edge registers on
the ungated tile clock, and the grants also feed the credit returns
(``rx_credit``). In tile route-3, with budgets of 663 ps and a minimum of
0, these registers missed hold by 49.0 ps at SS, 43.2 at TT and 39.0 at FF
(``grant_vc[3]`` into ``grant_c7[2]``), and the flow's repair could not mend
them. Their window was too narrow at SS. On the tree-built database with
the minimum below, that endpoint had -24.3 ps of hold and +45.4 ps of setup
at SS, so a window of only 21 ps. The reason is the clock. The reference
register that ``at_mean_arrival`` picks sits behind two clock gates and
arrives between 375 ps (early) and 450 ps (late) at SS, the edge register
between 401 and 462 ps, and the 5% derates on these two trees take about
135 ps of the 250 ps. The same derates apply in flat timing, where the top's
register has a tree as long as the tile's behind the common point.

The minimum input delay is the earliest the top's launch can arrive,
counted from the tile's mean clock arrival:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Term
     - ps
   * - top's tree, balanced to the tile's insertion delay: launch register
       clocked at the tile's mean arrival
     - 0
   * - clock to output of the fastest register, ``SDFHx1_ASAP7_75t_SL`` at
       FF into 0.72 fF with a 5 ps clock slew (22.9 ps), early derate 0.95
     - 21.8
   * - shortest bus wire. The control pins of tiles 2 and 6 face the
       allocator region directly, about 1 um away
     - 0
   * - minimum input delay, rounded down
     - 20

The figure is the smallest over the corners, since an SDC gives one value
for all of them. At SS the same register takes 41 ps. Where the top clocks
a launching register earlier than the tile's mean arrival, the top mends it
with its own hold buffers, because the tile's Liberty views carry the hold
requirement at each pin, and flat timing checks both levels together.

The maximum is lowered from 663 to 613 ps. The top needs at most 437 ps on
these paths (the configuration unit 620 um away, 65 + 372), so 613 ps still
leaves it 176 ps. The tile's window at SS then widens by 70 ps, which is
enough for the hold buffers on both the edge registers and the credit
returns. The outputs keep 663 ps.

Modes
-----

The tile has one clock port, so each mode has one clock on it. In ``func``
and ``capture`` it is ``clk`` at 941 ps with ``scan_en`` held at 0. In
``shift`` it is ``shift_clk`` at 3,764 ps, high for one core half period,
with ``scan_en`` free, so that its change at the start and end of shift is
timed. One ``shift_clk`` period there is the 4 ``clk`` cycles that the
enable has to settle, and the hold check stays at the launch edge. The port
delays are the same numbers in every mode. The flow's own SDC has ``clk``
alone and leaves ``scan_en`` free in a single cycle, stricter for setup than
the ``shift`` SDC and the same for hold, so that the enable's tree is timed
and repaired.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - SDC
     - Used by
     - ``scan_en``
   * - ``altay_tile_func.sdc``
     - sign-off, placed timing
     - 0
   * - ``altay_tile_capture.sdc``
     - sign-off, placed timing
     - 0
   * - ``altay_tile_shift.sdc``
     - sign-off, placed timing
     - free, 350 ps
   * - ``altay_tile_flow.sdc``
     - placement and repair
     - free, 350 ps
   * - ``altay_tile_abstract.sdc``
     - the tile's Liberty views, no driving cell
     - free, 350 ps
