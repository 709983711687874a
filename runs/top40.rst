Top-40: the present RTL laid out
================================

Top-40 is the present RTL (commit aa7fb13: the delivery mends and the
late-disable mend with its registered flag) built from synthesis in the
project's build at 8 threads, on the views of tile route-8, whose RTL is
the same as the present tile RTL. Placement ran with the flow of commit
e5d14b7 (setup repair in up to three rounds with a 100 ps margin, scan flop
sizing), the tree and global route with the flow of commit 5e6c529 (wide
clock gates split, enable registers moved onto their gates' branches),
detailed routing with the same flow, and the final stage with commit
cbd5ccc, which leaves the hold ECO out (below).

Placement
---------

Global placement took 88 minutes (its timing-driven passes keep no
buffers), resizing 7 minutes and detailed placement with its repair rounds
16 minutes. The three repair rounds read -0.6, +36.1 and +47.0 ps. The
flow's placed reports at SS with ideal clocks and placement parasitics
(``placed_timing_*.rpt``)::

   func     setup WNS 47.0 ps, TNS 0.0 ps, failing endpoints 0; hold WNS 3.7 ps
   shift    setup WNS 53.3 ps, TNS 0.0 ps, failing endpoints 0; hold WNS 3.7 ps
   capture  setup WNS 47.0 ps, TNS 0.0 ps, failing endpoints 0; hold WNS 3.7 ps

Synthesis gave 71,844 cells (8,371 flops, 66,906 um2); the placed top has
79,009 cells with 5,196 taps, 70,203 um2, 56.1% of the core, 13,290
buffers, SLVT 30.3% of the cells (``placed_cells.rpt``). This is the first
placement of the top that meets the placed target of -47 ps. The picture
``runs/pictures/top40_placed.png`` is ``make top-picture`` of it.

Clock tree
----------

The tree stage took 22 minutes: the activity gate of the allocator
(1,065 sinks) split into 8 gates, 6 of the 12 clock root enable registers
and 28 cells of enable logic moved, 56 registers clocked with the gates
whose enables they launch (38 kept, 22 checks still failing), 3,232 hold
chain buffers on the shift inputs and 6,590 hold repair buffers at both
corners. Hold repair stopped at -12.5 ps against its 6 ps margin
(``u_clock_root.scan_request``, RSZ-0064). Setup after the stage, both
corners loaded, placement parasitics: -145.7 ps, TNS -13,707 ps. 90,364
cells with taps, 71,428 um2, 57.1% (``cts_cells.rpt``).

Global route
------------

Global route took 16 minutes and left an overflow of 1 on M4 (M2 to M6 at
27 to 35%, M7 at 9%). The check after it (``route_check.rpt``, flow SDC,
both corners loaded, global-route parasitics)::

   MISS global route overflow 1 (M1 0, M2 0, M3 0, M4 1, M5 0, M6 0, M7 0)
   slow corner: setup WNS -205.4 ps, hold WNS -12.4 ps
   fast corner: setup WNS 204.8 ps, hold WNS -51.8 ps
   MISS setup WNS -205.4 ps at the slow corner, below -20 ps

The fast corner's hold is not sign-off's figure, since both corners were
loaded. The worst paths, read in a scratch session on the stage's database
with the same SDC and parasitics:

* -205.4 and -151.2 ps: ``test_mode`` into the enables of group gate 3 and
  of the top gate, through a 5-input AND and four wire buffers. The flow
  SDC leaves ``test_mode`` free so that shift paths get repair; every
  sign-off mode holds it by case analysis, so these paths do not exist in
  sign-off.
* -158.7 ps: a tile's ``req_route[7]`` (528 ps from the tile's clock pin
  in its view) through the arrival merge into ``push_by_row[54]``, whose
  clock, below the top gate, comes 217 ps after the tile's.
* -156.2 ps: a tile's ``idle`` (813 ps from its clock pin in the view)
  into the clock root's ``g_sleep[0].quiet`` register.
* -145.2 ps: a row's VC allocation loop, ``push_by_row[97]`` through
  row 9's pick into row 8's state (the allocator's rows are clocked at
  about 660 ps, the arrival registers at 800 ps).

How many endpoints fail at global route was not read: a scratch
session that counted them crashed (segmentation fault) before it wrote
anything. Detailed
routing was started all the same: the overflow is one edge, the two worst
paths are outside every sign-off mode, and the session had time for one
detailed route and a sign-off, not for another tree.

Detailed route
--------------

Detailed routing ran with ``TOP_ROUTE_CONGESTED`` (two passes) at 8
threads, beside the tile's whole sign-off (4 cores, first 40 minutes) and a
clean-clone ``make test`` (nice 10, from 18:06). It took 3 h 32 min and
34.7 GB at its peak, about twice top-23's 88 minutes with nothing beside
it. Violations after each pass (``route_violations.rpt``)::

   detailed route: 2 passes, violations after each: 145399, 96074
      15111  eolKeepOut on M2
      13964  Short on M3
      12887  eolKeepOut on M4
       8379  Short on M2
       7292  eolKeepOut on M3
       4420  Metal Spacing on M3
       4174  Short on M4
   ...

Top-31 left 76,771 and top-33 79,426 after the same two passes. The
router's result is therefore not clean, and the sign-off groups that read
it (routing, drc, lvs) cannot pass on it.

Hold ECO left out
-----------------

Commit cbd5ccc leaves the ECO stage out unless ``TOP_HOLD_ECO=1``, since
its new route of every net took setup from -277.8 and -266.9 ps to
-2,605.0 and -2,310.8 ps on routed top-32 and top-33 (run record Hold and
slew ECO on the routed top). The final stage took the router's own
result; hold and slew are not repaired after routing, and the figures
below show them as they are.

Final stage
-----------

Fill, the final database, the GDS with the tile's merged in, and the
flow's routed timing in every mode at SS and FF on the flow's own
extraction of ``6_final.odb`` with each mode's SDC (``routed_timing_*.rpt``,
``routed_cells.rpt``); the stage took 36 minutes::

   func     SS: setup WNS -303.0 ps, TNS -476,745 ps, 4,722 failing; hold WNS -69.3 ps, 104 failing
   func     FF: setup WNS +136.2 ps; hold WNS -73.2 ps, 458 failing
   shift    SS: setup WNS -223.5 ps, 77 failing; hold WNS -248.2 ps, 1,432 failing
   shift    FF: setup WNS +218.0 ps; hold WNS -167.8 ps, 1,778 failing
   capture  as func (one more setup endpoint)
   cells 90,364 (taps 5,196; fill and decap 209,535 not counted), cell area 71,428 um2, 57.1%

The worst functional setup path runs from row 0's state register
(``g_row[0].u_row/state_q[58]``, clock at 864.1 ps) through the row's
pick into ``conditional_q[285]`` (clock at 662.3 ps): 200 ps of the miss
is the tree's skew between the rows and the array's registers below their
split gates, and 153.6 ps more is a 30.3 fF net driven by a NAND2x1 (342
ps of slew) that no repair after the tree resized. The tiles' clock pins
sit at 383 to 454 ps, and the report puts their flops 19.5 ps before
(tiles 3 and 7) to 51.2 ps after the top's registers, which it gives as
764.4 ps. Shift hold misses on
the tiles' chain inputs (``g_tile[0].u_tile/scan_in[3]`` -185.9 ps on
shift_clk0), the budget that the ``tool:`` row of the pending list
describes; functional hold misses are not repaired after routing since
the ECO stage is left out.

The tile's sign-off again
-------------------------

The tile's RTL has not changed since tile route-8, so its layout stands.
Its whole sign-off ran again on route-8's build with sign-off 1.6d
(``signoff run signoff/altay_tile.toml -j 4``, own output folder, beside
the top's detailed routing, 40 minutes)::

   SIGNOFF PASS altay_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

with the same figures as route-8's recorded run (setup +17.9 ps, hold
+2.5 ps, 32,495 timed endpoints, 8.20 mW); ``record`` now passes as well.
The top's ``levels`` check reads the tile's report in the build's default
sign-off folder, which is route-8's recorded run on the same version.

Sign-off
--------

``signoff run signoff/altay_rtr.toml -j 6 --only
lock,design,size,equiv,rtl,structure,crossings,placement,grid,macros,routing,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels``
on the final database in the project's build, own output folder, from
20:45. drc and gatesim were left out until the rest passes, and the
function groups (lock, design, bench, coverage, mutants) passed on this RTL
in the previous run of them (run record A detour onto a port that is being
disabled). Groups ended by 21:30::

   PASS  lock, design, structure, placement, equiv, crossings, rtl, grid,
         macros, power, parasitics, corners, ir
   OPEN  size         65,941 cells (at most 36,000), buffers and ties aside
   OPEN  electrical   1,852 pins over the 0.32 ns slew limit at SS (164 TT,
                      114 FF), worst 0.628 ns; one capacitance miss at FF
   FAIL  slack        30 of 45; setup func/capture SS -303.0 ps (4,722),
                      func TT -24.0 ps, shift SS -223.5 ps; hold func
                      -69.3 / -65.4 / -73.2 ps at SS / TT / FF; shift
                      hold -248.2 / -194.3 / -167.8 ps (the tool row);
                      output setup in shift -44.8 ps (tile 5's tx_valid[0]
                      to tx_valid[10]), which had no pending row and now has
   OPEN  lvs          1,720 shorts, VDD to VSS among them

slack fails rather than stays open only through the new output setup
item. The ``tool:`` row was tried again: sign-off 1.6d still counts the
tiles' chain inputs' shift budget from the group gate's edge, and they
miss hold as before.

The groups routing, clocks, sdc, constrained, exceptions and levels had
not ended at 22:09 (sign-off's router check about 30 minutes into one
window of the allocator region, the func and shift timing audits about 55
minutes in). The run was stopped there, unfinished: it has no verdict
line and no ``report.json``, and those six groups have not judged top-40.
