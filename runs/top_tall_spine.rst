Top with a taller spine
=======================

Top-7 (96 um spine, allocator region 162 x 94 um at density 0.5) overflowed
global routing by 930,423 inside the allocator region. Top-9 asked whether
room alone cures that: the spine was raised to 180 um
(``TOP_SPINE_HEIGHT=180``) and the region's density lowered to 0.3
(``TOP_ALLOCATOR_DENSITY=0.3``), which made the die 632.448 x 274.59 um and
the region 143.9 x 177.9 um, about 1.7 times top-7's. Everything else was
commit 765598c with the placed abstract of the tile at 147.744 x 43.2 um,
7 threads. The settings were not committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Region (um)
     - Cells placed
     - Buffers
     - Func setup WNS / TNS (ps)
     - Endpoints
     - Global route overflow
   * - top-7
     - 162 x 94
     - 117,813 instances
     -
     - -686.1 / -299,187
     - 1,794
     - 930,423
   * - top-9
     - 143.9 x 177.9
     - 113,585 (9,891 taps)
     - 41,592
     - -1,567.0 / -2,550,967
     - 6,015
     - 967,116

The region held 63,843 cells of 7,665 um2. Global placement spread them to
the lower density, so every column term of the allocator now crosses a
longer region, and repair strung buffers along them. The worst path is the
same loop as in top-7, from one row's ``picked_update`` to another row's
``conditional_wave``, now 2,457 ps long with five chains of ``BUFx6f`` and
``BUFx16f`` wire buffers::

   u_allocator.g_row[2].u_row.picked_update[1]  ->  u_allocator.g_row[14].u_row.conditional_wave[1]/D
   2456.58   data arrival time
   -1567.00  slack (VIOLATED)

The extra wire takes up the extra room. Overflow rose a little, with M2 and
M4 still the worst layers::

   Layer   Resource   Demand    Usage   Overflow
   M2      3365869    2432583   72.27%  517297
   M3      4017631    2027668   50.47%   23395
   M4      3306341    1748863   52.89%  312159
   M6      2256037     813827   36.07%  108692
   Total  17978805    7902304   43.95%  967116

``runs/pictures/top9_congestion.png`` shows the whole region and its
flanks above 100%. In shift mode a spine bus register far from its tile
drove a 135 fF wire with a 3.2 ns slew (-757.8 ps from ``shift_clk0_top``
to ``shift_clk1``), which the taller spine caused.

A larger region neither routes the allocator nor keeps its timing, as
top-8's wider region had shown along the other axis. The spine stays at
96 um, and the allocator's size has to come down in the RTL (record
Allocator size).

The committed floorplan on the present RTL
------------------------------------------

Top-10 is the committed flow with the 96 um spine on commit 765598c, which
moved the reset synchronizer to the free clock and wakes a sleeping group
through its sleep register. The region came out 163.3 x 94.0 um for the
same 63,843 cells. Placed setup is -629.4 ps (TNS -305,282 ps, 2,173
endpoints) on the same loop, shift mode meets setup by 87.0 ps, hold is
+11.8 ps, and global routing overflows by 983,965 (M2 443,319, M4 233,019,
M3 162,774; ``runs/pictures/top10_congestion.png``). The placed top has
111,938 cells with 5,382 taps at 53.8% of the 120,557 um2 die, 39,945 of
them buffers.

A taller spine on the two-cycle allocator
-----------------------------------------

Routed top-27 left 121,841 router violations in the allocator region, and
its placed global route at the platform's layer adjustment overflowed on
the horizontal layers (M2 2,327, M4 2,034, M6 1,135 of 5,518). The region's
pin bounding boxes ask for 35.7 um of horizontal wire per um2 against
21.9 vertical (top-23), so we tried once more whether spine height alone
buys horizontal tracks now that the allocator's loop spans two
cycles. Top-28s raised the spine to 144 um (``TOP_SPINE_HEIGHT=144``) at the
committed region density of 0.5, so the region became 90.3 x 142 um
instead of 136.5 x 94 um. Everything else was commit 8b29420 (top-27's RTL
and settings), 4 threads, on a scratch copy. A run at 128 um was stopped
during its global route once the 144 um run had shown the trend.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine (um)
     - Func setup WNS / TNS (ps)
     - Endpoints
     - Placed global route overflow (M2 / M3 / M4 / M6)
     - Placed HPWL (um)
   * - top-27
     - 96
     - -207.8 / -141,908
     - 1,822
     - 5,518 (2,327 / 11 / 2,034 / 1,135)
     - 1.54 million
   * - top-28s
     - 144
     - -1,413.2 / -3,020,806
     - 5,345
     - 360,359 (179,904 / 38,117 / 96,911 / 39,681)
     - 2.37 million

The taller region let global placement spread each row's cells over its
height, so wire length grew by half and the worst path became an output
control's owner update (``u_allocator.g_output[7].u_output_control/owner[37]``,
2,302 ps). The outcome is the same as top-9's, and the spine stays at 96 um.
