Top through global routing after the tree, and into detailed routing
=====================================================================

Top-11 takes the present RTL (commit 31b8b8f, two-cycle allocator) with the
tile route-5 views from synthesis through the clock tree, global routing
and into detailed routing with ``TOP_ROUTE_CONGESTED=1``, so that a whole
sign-off of the top could run on it however dirty. Synthesis, floorplan and
placement were redone because the tile's Liberty views had been written
again after top-10's synthesis (the stamps hash them). 8 threads.

The placed top has 113,097 cells with 5,382 taps (41,104 buffers) at 53.8%
of the die, and the tree stage gave the same figures as top-cts-2: 115,591
cells, 1,413 hold buffers, and setup repair stopping at -587.2 ps after its
40 moves.

Global routing
--------------

The first two attempts stopped in the stock global route stage. Both are
fixed in ``flow/top/route_layers.tcl``, only when ``TOP_ROUTE_CONGESTED``
is 1:

* The non-default rules of the tree's 93 root and trunk nets are taken off
  before routing, which ends the rounds of GRT-0273 that stopped
  top-grt-1 (record Top clock tree on the present RTL).
* The stage routes again incrementally after power recovery without
  ``-allow_congestion``, and stopped there on the same overflow::

     [ERROR GRT-0116] Global routing finished with congestion.

  Every call in the stage now gets the flag.
* Antenna repair then left no global route behind it, and the parasitic
  estimate stopped with EST-0005. Antenna repair is left out in this mode,
  as after detailed routing.

The third attempt ran through in 22 minutes. With the tree and its hold
buffers, the overflow is a third higher than on the placed top-10::

   Layer   Resource   Demand    Usage   Overflow
   M2       946049    939171   99.27%    440447
   M3      1554208   1031549   66.37%    186051
   M4      1870736   1427480   76.31%    391179
   M5      1904106    995381   52.28%     89327
   M6      1443506    770612   53.38%    192724
   M7      1299183    393789   30.31%     22709
   Total   9017788   5557982   61.63%   1322437

Our check after global routing had a fault: it took the first path that
the timer returned, which is the first path group's (the synchronizers'
``set_max_delay`` group), and reported setup +839.8 ps. It now takes the
worst over all groups and counts an empty result as a miss, in the tile's
check as well. Run again on the same database, it reads::

   MISS global route overflow 1322437 (M1 0, M2 440447, M3 186051, M4 391179, M5 89327, M6 192724, M7 22709)
   slow corner: setup WNS -1095.2 ps, hold WNS -17.9 ps
   fast corner: setup WNS -829.1 ps, hold WNS -64.3 ps
   MISS setup WNS -1095.2 ps at the slow corner, below -20 ps

The worst endpoints are the clock root's group gate 3 enable (-1,095 ps)
and the allocator's ``conditional_wave`` registers (-1,040 ps). Both
corners were loaded in this session, so the fast-corner hold figure is not
a sign-off figure. The fixed check reports the same figures as before on
the tile's route-5 database (setup +14.2 ps), and stops with a miss there
when ``TILE_ROUTE_SETUP_FLOOR=30`` is given, above the tile's slack.

Detailed routing
----------------

Detailed routing started with one pass (``TOP_ROUTE_ITERATIONS`` is now 1).
After ten minutes the router reported 10% of its first pass at 19.8 GB::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:10:14, memory = 19807.63 (MB).

It had not reached 20% 45 minutes later, when it held 33 GB of the
machine's 47, and it was stopped there. A first pass at that pace would
take many hours, and the allocator region left nothing for it to work
with. The top cannot be taken through detailed routing until the
allocator's organisation changes (review case A4).

What was not run: the top's fill, GDS, final reports, sign-off and the
project's checks on a final top netlist.
