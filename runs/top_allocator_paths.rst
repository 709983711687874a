Allocator paths and layout at the placed top
===========================================

These runs take the allocator of the run record Allocator with VC
allocation ahead of switch allocation through placement and global route
at the top, find where its paths and wires go, and change the RTL and the
synthesis of the top where the reports point. Every RTL change here keeps
the allocator's behaviour cycle for cycle: each was checked by binding a
tracer to the allocator's outputs (grants, selects, flags) in all ten bench
tests with seeds 1 to 5 (50 runs, 211,244 traced cycles) and comparing the
traces with those of the RTL before the change; all were identical. The
bench patches in ``tests/cases`` still fail with each change, and the
sign-off tool's ``--only lock,design,bench,coverage,mutants`` passes at
the top after each (survivor 109 as before, README). Runs top-17 to top-20
used the views of tile route-6 (147.744 x 51.84 um); top-21 and later use
the narrower tile of tile route-7 (140.4 x 51.84 um, run record Tile
route-7). All runs are placement and global route with 8 or 6 threads,
timing at SS in the functional mode with placement parasitics and ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Synthesized cells
     - Placed cells (buffers)
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Overflow
   * - top-17
     - the committed allocator (e4d8517), tile route-6 views
     - 56,521
     - 84,105 (31,734)
     - -398.6
     - -314,176
     - 2,535
     - 283,032
   * - top-18
     - a head in VC allocation requests as if granted (fec1f07)
     - 54,459
     - 78,930 (28,510)
     - -272.6
     - -232,977
     - 2,550
     - 195,517
   * - top-19
     - top-18 with the allocator's rows, output controls and wavefront
       kept as modules in synthesis (scratch copy)
     - 55,531
     - 77,026 (25,059)
     - -282.9
     - -357,320
     - 3,573
     - 25,691
   * - top-20
     - top-18 with the input grants registered in row order (7496eee),
       flat synthesis (scratch copy)
     - 54,266
     - 76,243 (25,910)
     - -235.9
     - -182,578
     - 1,807
     - 80,915

Top-16 (run record Allocator with VC allocation ahead of switch
allocation) was synthesized from the allocator one revision before the
committed one and placed at -843.5 ps with an overflow of 1,159,541. Top-17
places the committed allocator with the same views at -398.6 ps and
283,032. The placer's result moves by that much between such revisions,
so single runs are compared only where the reports name the cause.

VC allocation grant into the next requests (top-18)
---------------------------------------------------

Top-16's worst path ran from a row's VC allocation request to the output
control, through its round robin, back into the row, which set the packet's
owned bit and made its next request, and on to the request register at the
array. A head in VC allocation now requests as if it were granted, and the
output sets that row's ready bit only with the grant, at the last OR of its
ready bits (specification, VC allocation). The pair rule leaves no other
requester of the row on that output, so the registered request is the one
the grant would have made. The rewrite of ``output_control`` was proven
equivalent to the old one with Yosys (``equiv_make``, ``equiv_simple -seq
2``, ``equiv_induct``, both values of ``ANY_CLASS``); a variant without the
grant's term fails that proof. The top lost about 2,000 synthesized cells,
and top-18 placed 126 ps better than top-17, with less overflow.

Top-18's worst endpoints were the allocator's input grant registers (at
the bus stages, named after the nets they drive), at -272.6 ps: the path
went from the array's grant registers through the rows and the 17-way
rotator that puts row grants back in port order. The registers now hold
the grants in row order with their rotation, and the rotator sits behind
them, on the way to the tiles in cycle 7, whose grant inputs have 613 ps
of the cycle (top-20). The same was done for the select's input number
(its adder now sits behind the register) and, in the rows, the VC
allocation grant is registered raw beside the records and read as owned
from the next cycle, so that it no longer passes through the record update
(top-21).

Where the placer puts the allocator (top-17, top-19)
----------------------------------------------------

``make top-allocator-layout`` writes where the rows, the output controls
and the array's registers lie and the wire demand inside the allocator's
region, from the pins' bounding boxes (a lower bound of the routed length).
In top-17 (flat synthesis, only registers named) the placer set the 17 rows
in a ring round the region's edge in row order, with the array's registers
in the middle and the output controls between them, outputs 0 to 7 in the
upper half and 8 to 15 in the lower. The demand inside the 126 x 94 um
region was 611,035 um horizontal against 298,494 um vertical (51.6 and
25.2 um per um2); nets among unnamed logic made 501,549 um and 187,066 um
of it, the tiles' ``bus_in`` nets 47,556 um and 94,180 um. The global
route's overflow is in the horizontal layers (M2 136,923, M4 73,957 and M6
26,796 of 283,032). The rows and output controls are each drawn together
in the flat run only by their registers.

With the rows, output controls and wavefront kept as modules through
synthesis (``SYNTH_KEEP_MODULES``), each of their cells keeps its instance
path. Top-19 synthesized 1,072 cells more than top-18, and its demand in
the region fell to 462,447 um horizontal and 252,260 um vertical, most of
it now inside the rows (125,557 um and 56,074 um) and output controls
(70,929 um and 35,429 um). Its global route overflowed by 25,691 against
195,517, with setup about the same (-282.9 against -272.6 ps) and more
endpoints failing (3,573). Its shift mode missed by 26.7 ps on four
endpoints, where top-18 met it. The top keeps its modules from top-21 on.

Top-19's failing endpoints, grouped by register: the rows' records
(1,052, worst -282.9 ps, through the VC allocation grant into the owned
bit), the rows' other state (484, -275.6), the array's conditional and
request registers (293 each, -270.9 and -266.6), the select's input
numbers (11, -266.3), the output controls' owner rows (1,139, -178.3),
their round robin pointers (253, -179.5) and free flags (63, -174.4), and
the array's grant registers (93, -154.3).

Retiming at the rows and the request register (top-21, top-22)
-------------------------------------------------------------

Top-21 keeps the modules and adds two retimings (66cd9d8): the rows
register the VC allocation grant raw beside their records, and the select's
input number is formed behind its register. It ran in the project's build
folder with the placed abstract of tile route-7 (the routed views were not
yet written), 8 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Placed cells (buffers)
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Overflow
   * - top-21
     - 58,624
     - 78,023
     - -305.3
     - -249,273
     - 2,881
     - 3,980 (M2 1,805, M4 1,278, M6 890)
   * - top-22
     - 56,734
     - 73,420 (20,425)
     - -1,236.5
     - -2,341,127
     - 5,792
     - 506,834 (M2 269,375, M4 117,353, M3 67,452)

Top-21's failing endpoints no longer include the select and grant
registers; the rows' state (511, worst -305.3 ps), the array's conditional
and request registers (289 each, -302.2 and -284.3), the rows' records
(788, -158.3) and the output controls' owner rows (767, -139.4) remain. A
report of their start points (the 400 worst endpoints of each group)
showed that all 578 request and conditional endpoints, 307 of the 400 worst
state endpoints and 378 of the 400 worst record endpoints start at the
allocator's request register: the arrival is coded
and rotated into row order in cycle 3, ahead of the row update.

Top-22 moves that coding and rotation ahead of the request register, into
the wires from the tiles (4d7bea3), and uses the routed views of tile
route-7. It placed far worse: -1,236.5 ps, with its worst paths inside
the output controls (VC allocation into the owner rows) through slews of
over 200 ps and chains of wire buffers, and an overflow of 506,834 over a
band twice as wide as the allocator's region. Its shift mode missed by
387.1 ps. Two things changed between top-21 and top-22, the arrival
retiming and the tile's views, and the placer's result moves a lot between
runs (top-16 and top-17), so top-23 repeats top-22 without the arrival
retiming (see below).

The top's clock tree stage ran on top-22 (``make top-cts``). The tree
builder balanced the tiles against the top's registers: at SS the tiles'
flops come 29.4 to 47.4 ps before the top's registers (about 713 ps of
insertion at the top), at FF 18.3 to 39.0 ps before. The clock root's
enable script, which had run only standalone before, moved the enable
logic and six registers beside the gates inside the flow for the first
time. After setup repair (40 iterations) and hold repair (952 endpoints,
1,148 buffers, a few left inside the margin) the stage reports
WNS -858.5 ps and TNS -2,239,896 ps at SS with propagated clocks; the worst
path, from row 16's state into output 1's owner rows, takes 1,730 ps
through 14 wire and placement buffers. With this placement the tree adds
little of its own; the placement is what misses.

Without the arrival retiming (top-23)
-------------------------------------

Top-23 is top-22 without the arrival retiming, on the same routed views of
tile route-7, in a scratch copy with 6 threads; it is the committed design
(the retiming was reverted) and its build was taken over into the
project's build folder, where ``make top-check`` passed (43 checks):

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Placed cells (buffers)
     - WNS func/capture (ps)
     - TNS (ps)
     - Failing endpoints
     - Shift WNS (ps)
     - Overflow
   * - top-23
     - 58,624
     - 78,429 (23,834)
     - -291.7
     - -269,111
     - 3,004
     - +67.6
     - 3,631 (M2 1,514, M4 1,275, M6 734, M3 102)

Hold is +15.2 ps at SS with ideal clocks in every mode. Its congestion map
is ``runs/pictures/top23_congestion.png`` and its placed top the README's
picture. ``make top-allocator-layout`` gives a demand in the 133 x 94 um
region of 448,049 um horizontal and 275,270 um vertical (35.7 and 21.9 um
per um2), of which the rows' modules make 117,292 and 62,702 um, the
output controls' 48,151 and 31,086 um, other logic 164,954 and 55,759 um,
and the tiles' ``bus_in`` nets 95,622 and 113,033 um. The spine's drop
estimate (``make top``) reads 0.70% at the planned 70 mW.

Clock tree of top-23
--------------------

``make top-cts`` on top-23, in the project's build folder, 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - tiles' flops against the top's registers, SS
     - 19.1 to 36.8 ps earlier
   * - the same at FF
     - 5.2 to 24.0 ps earlier
   * - insertion delay of the top's gated registers, SS and FF
     - 708.8 ps and 431.2 ps
   * - clock root registers after the balance, SS and FF
     - 460.0 ps and 308.8 ps (target 451.3 and 278.9 ps)
   * - clock root enables moved
     - 5 gates, 32 cells of enable logic, 6 of 12 enable registers
   * - setup after repair, SS, propagated clocks, placement parasitics
     - WNS -248.3 ps, TNS -338,948 ps (4,305 endpoints before repair)
   * - hold after repair, both corners
     - +6.0 ps (1,003 endpoints, 948 buffers)
   * - cells after the stage
     - 80,365 (25,510 buffers)

The tree stage's setup repair gained about 80 ps on the worst endpoint
(-328.8 to -248.3 ps; violating endpoints 4,305 to 3,324); the worst endpoints stay in the
rows' state. The tiles' flops land within 37 ps of the top's registers at
both corners, inside the 100 ps of the specification, as the flow
estimates it with placement parasitics; sign-off has not measured it.

``make top-grt`` then routed top-23 globally after the tree, with the
layer adjustments of the late stages (M2 0.6, M3 0.45, M4 0.25, M5 to M7
0.15, where the placement stage's route uses the platform's 0.25 on every
layer, so the two overflows do not compare). Its check reads::

   MISS global route overflow 83253 (M1 0, M2 28748, M3 4246, M4 28121, M5 1652, M6 20383, M7 103)
   slow corner: setup WNS -439.5 ps, hold WNS -28.5 ps
   fast corner: setup WNS -77.6 ps, hold WNS -88.4 ps
   MISS setup WNS -439.5 ps at the slow corner, below -20 ps

These are global-route parasitics with both corners loaded in one session,
which the flow notes say can mix the corners' clock latencies, so the hold
figures are not sign-off's. Detailed routing was not started: with this
overflow and setup it would not converge.

Own checks on the placed top
----------------------------

The project's two-level checks ran on the routed tile route-7 and the
placed top-22 (the design of top-23 with the arrival retiming, before it
was reverted), with placement-estimated parasitics at the top and no top
clock tree::

   slvt_share: block 10.0% SLVT of 264740 cells (8 x altay_tile 6.0%, top 20.4%), limit 32%: PASS
   idle_power: idle 10.41 mW is 7.7% of power_virus 135.03 mW (TT, placement-estimated parasitics), limit 15%: PASS
   shift_ir: VDD 2.00% (tile 0.23% + top 1.77%, group1), VSS 1.92% (tile 0.19% + top 1.73%, group0) at the one-group current, placement-estimated parasitics, limit 3% (tile 1.0%, top 2.0%): PASS
   functional_ir: VDD 1.14% (tile 0.21% + top 0.93%), VSS 1.04% (tile 0.19% + top 0.86%) at 1.25 x the power virus, sign-off altay_tile 0.163% at 1x, limit 3% (tile 0.5%, top 2.5%): PASS

These are the first figures with the top's grid built by the flow itself
(earlier ones rebuilt the grid on top-10), and with the 603.072 um die.

Not done
--------

The allocator's region was not given an inner floorplan (rows, output
controls and the array in fixed places); the layout report is written so
that one can be judged. The spread of the placer's results (top-16 against
top-17, top-22 against top-23) means that a single run does not settle a
small change; the arrival retiming was reverted on one run each.
Detailed routing, GDS and sign-off of the top did not run. The top still misses its cell ceiling by more than
a factor of two, so the allocator's organisation, not only its placement,
is still open.
