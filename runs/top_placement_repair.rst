Top placement: the allocator's buffers, the reset, the tiles' inputs and setup repair
=====================================================================================

Top-36 (the present RTL on tile route-8's views, run record Three ways in
which legal traffic was never delivered) read -1,697.4 ps of setup at SS
after placement, against -234.7 ps for scratch top-35s with the same RTL
and constraints. This record finds the cause, and three more that the
repaired placement then showed, and gives the flow changes of commit
783110b and the runs that read them.

Buffers of the allocator outside its region
-------------------------------------------

The allocator's cells are a group in a region at the spine centre (162 x
94 um) during global placement. The placer's timing-driven passes run a
virtual ``repair_design`` and, with the flow's default, keep its buffers.
Those buffers join no group, so the placer is free to put them anywhere,
and in top-36 it put most of them outside the region. An OpenROAD session
on each global placement (``3_3_place_gp.odb``) counted the cells whose
names carry the allocator's prefix:

=============  ======================  ================  =================
run            cells from synthesis    buffers inside    buffers outside
=============  ======================  ================  =================
top-35s        54,195, all inside      9,576             17
top-36         54,195, all inside      2,465             5,422
=============  ======================  ================  =================

The rows' cells then spread over up to 400 um (``make top-allocator-layout``:
row 2 from x = 30.3 to 430.1 um, against 243.2 to 337.7 um in top-35s),
the region's horizontal wire demand rose from 35.7 to 55.3 um/um2, and
the worst path (``column_grant[104]`` through row 2 into row 1's request
registers) held six wire buffers. Which of the two placements kept its
buffers inside was chance.

``GPL_KEEP_OVERFLOW = 0`` (``flow/top/config.mk``) makes the timing-driven
passes drop their buffers; ``repair_design`` buffers the placed nets after
global placement. Top-37 placed so in the project's build (8 threads,
commit 87a5d95 with that setting): 33 of 54,353 allocator cells outside
the region, 72,554 cells placed against 88,816, horizontal demand
32.8 um/um2, setup -481.3 ps at SS (3,796 endpoints) against -1,697.4 ps.
Its global placement took 74 minutes against top-36's 41.

``scripts/check_floorplan.py`` (``make top-check``, run by ``make test``)
now also counts every cell with the allocator's prefix outside the region
(2 um of slack) and fails above 1%. It fails on top-36's placed DEF
(5,049 of 62,451 outside, 8.08%) and passes on top-35s (0.03%) and
top-37 (0.06%).

What top-37's placement showed
------------------------------

An OpenSTA session on top-37's placed database (flow's functional SDC,
placement parasitics, SS) grouped the failing endpoints by start and end:

::

   -481.3     20  core_rst_n -> u_allocator.row_grant_code_q[]
   -418.4    284  u_allocator.column_grant[] -> u_allocator.request_q[]
   -389.0    283  u_allocator.column_grant[] -> u_allocator.conditional_q[]
   -377.3    755  core_rst_n -> u_allocator.g_row[].u_row
   -351.9    865  bus[] -> g_tile[].u_tile
   -323.6    687  u_allocator.column_grant[] -> u_allocator.g_row[].u_row

Three causes:

- The core reset register drives the synchronous reset of about 7,000
  registers. ``repair_design`` strung its loads on a serial chain of 17
  ``BUFx16f`` (slew repair); with a fanout limit of 32 in the SDC it built
  a chain of ``BUFx2`` instead (fanout repair, tried in a scratch session:
  -417.0 ps on the reset).
- A bus register's bit feeds all eight tiles. The net was left unbuffered
  (``INVx4`` into 150 fF, 2,711 ps of slew at ``g_tile[4]``'s
  ``bus_in[538]``), because the tiles' Liberty views carry no slew limit
  and the SDC set none, so no pin of the net was over a limit.
- The switch allocation loop, from a wavefront grant through a row's
  request logic and an output control into the request registers, was
  only buffered, not sized: the placement stage repairs slew and
  capacitance, and the tree stage repairs setup for a bounded number of
  moves at two corners (``TOP_SETUP_REPAIR_ITERATIONS``).

Changes (commit 783110b):

- Every SDC of the top sets the cell libraries' slew limit, 320 ps, on
  all pins (``set_max_transition 320 [current_design]``), so that the nets
  into the tiles are repaired, and sign-off's electrical check reads the
  tiles' pins too.
- ``flow/top/fanout_trees.tcl`` (``PRE_RESIZE_TCL``) gives every signal
  net with more than 64 cell loads a balanced tree of ``BUFx6f`` ahead of
  ``repair_design``: the loads are split by position into groups of at
  most 24, each group gets a buffer at its centre, and the buffers are
  grouped again until the driver has one group (top-37's placement: 32
  nets, 1,055 buffers; the reset's 3,566 loads in 2 levels, the internal
  scan enable's 8,335 in 3).
- ``flow/top/detail_place.tcl`` repairs setup at SS after legalization,
  the worst endpoints first (``repair_timing -setup -repair_tns 0``,
  ``TOP_PLACE_REPAIR_TNS``), with the flow's cell limits, and legalizes
  again.

Each was tried in a scratch session from top-37's global placement
(``3_3_place_gp.odb`` copied to a scratch folder), with ``repair_design``
as the flow's resize step runs it, before legalization:

==============================================  ==========  ===========  ==========
try                                             WNS (ps)    TNS (ps)     endpoints
==============================================  ==========  ===========  ==========
slew limit                                      -483.6      -611,495     2,916
slew limit and a fanout limit of 32             -484.0      -587,864     3,043
slew limit and the fanout trees                 -483.6      -423,238     1,732
the same, then setup repair (262 s)             -73.7       -42,972      1,190
==============================================  ==========  ===========  ==========

With the limit the tiles' inputs fell to -84.9 ps (6 endpoints), and with
the trees the reset's worst to -139.0 ps. The flow's own resize and
detailed placement steps with commit 783110b's hooks, run in the scratch
folder on the same global placement, read -71.0 ps and TNS -39,293 ps
after the repair and legalization (``detail_place.tcl`` took 256 s).
That global placement ran without the slew limit, which the project's
build reads from synthesis on.

Top-38: the present RTL placed with these changes
-------------------------------------------------

Top-38 is the present RTL from synthesis in the project's build on tile
route-8's views, with commit 783110b, 8 threads (``make top-place
top-picture top-timing top-allocator-layout``). Synthesis and floorplan
ran again because every SDC changed. Global placement took 52 minutes
and the scan stitching after it 5.5; the fanout trees took 62 s
(32 nets, 1,055 buffers) and ``repair_design`` 158 s.

Placed timing at SS (``build/top/placed_timing_*.rpt``, ideal clocks,
placement parasitics, the sign-off modes' SDCs)::

   mode func, 3_place, SS, placement parasitics, ideal clocks
   setup WNS -70.8 ps, TNS -37914.1 ps, failing endpoints 1127
   hold WNS 2.2 ps, TNS 0.0 ps, failing endpoints 0
   mode shift, 3_place, SS, placement parasitics, ideal clocks
   setup WNS -33.6 ps, TNS -335.6 ps, failing endpoints 18

Capture reads as func. The worst functional path is the VC allocation
loop, from row 2's state through its record update and pick into row 1's
request bits, 17 cells and no wire buffer (960.9 ps against 890.2 ps
required); the worst shift path runs from the core reset register into
output control 14 (``va_from_first``) on group 0's clock.

``make top-check`` passes all 44 checks, among them 37 of 54,829
allocator cells outside the region (0.07%). The placed top holds 77,514
cells with 5,196 taps (55.9% of the core, 69,995 um2), 8,281 scan flops
and 13,015 buffers. The region's horizontal wire demand is 33.4 um/um2
and the vertical 21.3 (pin bounding boxes, ``make top-allocator-layout``);
top-36's were 55.3 and 19.7. Picture: ``runs/pictures/top38_placed.png``.

The tree stage
--------------

Scratch top-38s ran the tree stage (``do-cts`` with ``flow/top/route.mk``)
on the scratch placement above (top-37's global placement, -71.0 ps
placed). After the tree and its balancing, setup at both corners read
-218.8 ps at SS, the worst endpoint a clock gate's enable (``_19846_/ENA``).
Setup repair then made 138 moves in about 55 minutes, about 5 s a move at
first and 50 s later, against about 0.2 s a move at placement, and had
taken WNS to -168.9 ps when it was stopped; the stage was not finished.
Commit fb554a3 sets ``TOP_SETUP_REPAIR_ITERATIONS = 0``, so that the tree
stage goes straight to the hold chains and hold repair. Why a move costs
so much more after the tree was not found.

Top-38's tree stage (``make top-cts``, commit fb554a3, 8 threads) took 43
minutes: 4,025 hold chain buffers on the shift inputs, then hold repair
at both corners with 6,458 buffers in 1,822 s, which left hold WNS at
-9.8 ps in its own table (``u_clock_root.scan_request``, ``RSZ-0064``:
not all within the 6 ps margin). The
tiles' flops are clocked 41.5 to 84.9 ps after the top's registers at SS
(28.8 to 54.9 ps at FF). The tree stage's own report at both corners
reads setup WNS -214.5 ps and TNS -156,016 ps; the cells are 89,387 with
the taps (56.9% of the core, ``build/top/cts_cells.rpt``).

An OpenSTA session on the tree database (the functional SDC, SS only,
propagated clocks, placement parasitics) reads -295.3 ps and 2,617
failing endpoints. The worst group is the grant registers into the rows'
state (823 endpoints): ``column_grant[144]`` is clocked at 1,044.9 ps and
row 7's state register at 722.8 ps on the early side (836.7 to 842.2 ps
late), so the path loses about 320 ps to the tree. The wavefront array's
289 grant and 289 request registers hang below one clock gate
(``_19846_``) with five levels of ``BUFx24`` after it, and reach 955.1 to
1,045.8 ps; the rows' gates have three levels, and row 7's registers sit
at about 840 ps and row 8's at about 937 ps. The tree builder balanced
the allocator's gated branches only coarsely, and the flow's own clock
scripts (``flow/top/clock_latency.tcl``, ``clock_balance.tcl``) look at
the tiles and the clock root, not at these gates. Balancing the
allocator's gates against each other, or skewing them on purpose, is the
next step; it was not started. Skew alone will not close the loop: the
request registers below the same gate capture the rows' requests, so an
earlier gate costs those paths what it gives the grants, and the paths from the
grant registers to the request registers, whose ends both sit below
``_19846_``, read -158.0 ps (289 endpoints) in the same session; which
part of that the tree stage's hold buffers or the propagated clocks' 5%
derates add was not separated.

Global route
------------

Top-38's global route (``make top-grt``, 21 minutes, 8 threads) ended
with no overflow after its extra iterations (usage 30.7% on M2, 32.8% on
M3, 33.4% on M4, 32.7% on M5, 26.9% on M6, 9.4% on M7; 2,074,958 um of
wire). Its check on global-route parasitics at both corners
(``build/top/route_check.rpt``)::

   ok   global route overflow 0
   slow corner: setup WNS -305.6 ps, hold WNS -49.7 ps
   fast corner: setup WNS 151.4 ps, hold WNS -49.8 ps
   MISS setup WNS -305.6 ps at the slow corner, below -20 ps

The worst setup endpoints are row 9's state registers and a clock gate's
enable (``_19842_/ENA``, -299.0 ps); the worst hold endpoints are the bus
stages' scan inputs (``bus[892]`` SI, -49.8 ps), which the ECO stage after
routing repairs with the tiles' shortest arcs. Detailed routing was not
started, since setup is far from met and the allocator's clock gates
come first.

