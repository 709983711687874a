Top scan chains ending beside their ports
=========================================

The top's three chains (``scan_in[32..34]`` to ``scan_out[32..34]``) have
their ports on the west end of the spine. They were stitched in three
strips of equal count from west to east, so chain 34 ended near the die's
east end, and its last flop drove ``scan_out[34]`` across the whole die.
Functional mode times that output on ``clk`` with 470.5 ps of output
delay, and it was the placed top's worst path (top-29, SS, ideal clocks)::

   bus[1181]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     105.38
   wire44781/Y (BUFx16f_ASAP7_75t_R)             488.74   (nine wire buffers)
   scan_out[34] (out)                            620.59   required 442.50   slack -178.09

Routed top-28's sign-off had the same path at -151.1 ps (``output_setup``,
func, SS).

What changed
------------

``flow/top/scan_stitch.tcl`` now cuts the top's scan flops at their median
y into a south and a north half, and each half into three ribbons of equal
count by their y rank within 20 um columns. Chain 32+c runs east along
ribbon 2c and back west along ribbon 2c+1, in x-bands about 2.5 um wide, so
both of its ends lie at the west end. Outside the allocator region a ribbon
follows a row of bus stage flops along the tiles. Plain bands by y were
tried first on the same placement and left chain 33 ending about 232 um
from its port, because away from the allocator the flops form single rows
along the spine's two edges.

A hop loads the QN of its flop, which also drives functional logic. With the
ribbons alone one critical flop (``g_row[5].u_row/state_q[15]``, the start
of 889 failing paths) got an 11.6 um hop, 1.7 fF more on its QN and about
10 ps, and TNS rose. A flop whose QN has negative slack after global
placement is therefore given the nearest flop of its chain as successor,
if that flop is not critical, does not follow a critical flop and is not a
chain end. That flop's hop is 2.3 um in the kept run.

Result
------

Run top-30 placed the top of commit 4558370's RTL in a scratch clone with
its own build folder and the project's tile views (tile route-7), at 4
threads. Its global placement is the same as top-29's (every one of the
7,382 scan flops at the same place), so the differences come from the
stitch alone. SS, functional mode, placement parasitics, ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-29 (strips)
     - top-30 (ribbons and critical hops)
   * - setup WNS
     - -178.1 ps (``scan_out[34]``)
     - -130.8 ps (allocator)
   * - setup TNS, failing endpoints
     - -69,477 ps, 1,525
     - -68,167 ps, 1,517
   * - ``scan_out[32]``, ``[33]``, ``[34]`` setup slack
     - +61.5, +45.0, -178.1 ps
     - +233.5, +244.4, +249.3 ps
   * - ``scan_in[32]``, ``[33]``, ``[34]`` hold slack
     - +14.8, +210.6, +253.3 ps
     - +14.8, +16.1, +18.4 ps
   * - shift mode setup WNS, hold WNS
     - +73.8 ps, +14.8 ps
     - +84.2 ps, +14.8 ps
   * - scan wire (Manhattan, placed), mean hop
     - 26,325 um, 3.57 um
     - 15,447 um, 2.09 um
   * - chain lengths
     - 2,460, 2,461, 2,461
     - 2,460, 2,461, 2,461

Every chain's first and last flop now lies 57 to 69 um from its ports; the
westmost top flops stand at x = 17 um. ``scripts/check_chains.py`` passes
its six checks, the floorplan check passes 43 of 43, and the scan shift
simulation on the placed top flushes all 35 chains.

Not yet seen
------------

``scan_in[33]`` and ``[34]`` now have the small ideal-clock hold slack that
``scan_in[32]`` already had, which the tree stage's hold repair must cover.
Chain 33 crosses the spine once at the east end (a 94 um hop, in shift
mode, whose period is 3,764 ps). Top-30 was not taken through the clock
tree or routing; routed top-29 still has the strips.
