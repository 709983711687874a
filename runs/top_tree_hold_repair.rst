Hold repair at the top's tree stage
===================================

Routed top-28's sign-off found the tiles' chain inputs 302.5 ps short of
hold at SS in shift mode. A tile's scan flops are clocked through its own
tree, so its Liberty gives ``scan_in`` a hold time of 239 ps at SS (159 ps
at FF) after its ``clk`` pin, while sign-off counts the input's earliest
change from the group gate's output, 113 ps ahead of that pin. The flow
SDC timed these inputs from the mean of the top's registers instead, about
400 ps later, so the tree stage saw nothing to repair. Commit c2117dd gives
each tile chain input the group gate's ``GCLK`` as reference pin for its
minimum input delay. On routed top-28 the flow then reads -311.0 ps on
``scan_in[26]``, against sign-off's -302.5 ps at SS.

Top-29 in the project's build
-----------------------------

Top-29's placement was repeated in the project's build folder at 8
threads, with the same figures as the scratch run, and its tree stage ran
with the new SDC. Setup repair took 2,022 s (top-28's took about 900 s) and
ended at -118.8 ps with 1,998 failing endpoints, as in the scratch run. Hold
repair then found 2,130 endpoints, with the tile chain inputs now the worst
of them::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -338.284 | -68517.242 | g_tile[0].u_tile/scan_in[0]
        2840 |       3 |    2937 |            0 |    +0.3% | -209.670 | -15408.937 | g_tile[4].u_tile/scan_in[0]

It was stopped there after 2 h 25 min. Top-28's hold repair had fixed 2,914
endpoints with 4,427 buffers in 1,040 s, about 0.27 s an iteration; this one
ran at 3.5 to 12 s an iteration, and ``g_tile[4].u_tile/scan_in[0]`` stayed
at -295.1 ps for the whole first pass.

Why it was slow
---------------

The tree database was written just before setup repair and the hold
repair was run on it alone, at 3 threads (scratch folder, not kept). Two
things add up. In each pass over the failing endpoints the repair adds at
most one buffer at each driver on an endpoint's worst path, so a tile input
got two buffers in the first pass and four in the second, while it needs
about 21 ``BUFx2_ASAP7_75t_R`` (estimated from that doubling, not seen).
And after each buffer it times the driver's whole fanout again at both
corners: a buffer on an SI pin behind ``u_allocator.column_grant[*]`` loads
that register's QN, which feeds the wavefront, and took 26 to 28 s at 3
threads. There were no rollbacks, and only 4 of the 2,293 endpoints under
the 6 ps margin had less than 10 ps of setup slack, so endpoints with both a
short and a long path were not the cause. None of ``repair_timing``'s hold
options changes the number of buffers per pass.

The fix
-------

Before hold repair, ``flow/top/clock_repair.tcl`` (commit e33f74c) now puts
a chain of ``BUFx2_ASAP7_75t_R`` in front of every tile chain input and
every flop SI pin that is short of hold, sized from the pin's own slack, in
at most four rounds with one timing update each. A chain stops where more
buffers would take the pin's setup slack below the 10 ps margin. Hold repair
is then left with the D and SE endpoints.

.. list-table:: Hold repair on top-29's tree database (before setup repair, 3 threads)
   :header-rows: 1

   * - Figure
     - Flow's hold repair alone
     - Chains first
   * - chain buffers, time
     - none
     - 4,526, 216 s
   * - endpoints that hold repair found
     - 2,293
     - 997
   * - hold repair buffers, time
     - 228 when stopped after 817 s (first pass, iteration 210)
     - 199, 227 s (3 passes)
   * - hold WNS, TNS after
     - -296.4 ps, -42.6 ns when stopped
     - +6.0 ps (SS +16.0, FF +6.0), 0
   * - setup WNS, TNS after
     - not reached
     - -196.4 ps, -174.2 ns (-173.7 ns before)

After ``detailed_placement`` the largest move was 4.3 um, hold +5.9 ps and
setup -196.3 ps. Before any repair the database read hold -339.6 ps at SS
and -226.8 ps at FF, and setup -196.4 ps with 2,174 endpoints failing.

Top-31
------

Top-31 repeated top-30's placement in the project's build folder (commit
1f15184, 8 threads, the same placed figures) and ran the tree stage of
commit e33f74c, with the hold chains::

   repair_timing ... -setup -max_iterations 40     final ... -108.739 ... 1995   Took 2139 seconds
   hold chains: 4029 BUFx2_ASAP7_75t_R on the shift inputs
   [INFO RSZ-0046] Found 849 endpoints with hold violations.
       final |  3 |  202 |  0 | +0.0% |   6.005 |   0.000 | u_allocator.g_output[5].u_output_control/credit_q[1]$_SDFF_PN0_/SI
   Took 231 seconds: repair_timing ... -hold -max_buffer_percent 40

.. list-table::
   :header-rows: 1

   * - After the tree stage
     - top-28
     - top-29 (stopped in hold repair)
     - top-31
   * - setup WNS at SS after setup repair
     - -278.8 ps
     - -118.8 ps
     - -108.7 ps (1,995 endpoints)
   * - hold endpoints found by repair
     - 2,914
     - 2,130
     - 849 after 4,029 chain buffers
   * - hold buffers, time
     - 4,427, 1,040 s
     - 2,937 when stopped, 2 h 25 min
     - 202, 231 s
   * - hold WNS after repair
     - +6.0 ps
     - -209.7 ps when stopped
     - +6.0 ps
   * - cells after the stage (with 5,196 taps)
     - 85,809 (29,821 buffers)
     - not reached
     - 81,113 (25,186 buffers)

The whole clock repair script took 2,710 s. After legalization the flow
reads -108.7 ps and TNS -93,360 ps at SS. Global route after the tree has
no overflow with the committed layer adjustments (top-28: 64), and on its parasitics the check reads (both
corners loaded)::

   ok   global route overflow 0
   slow corner: setup WNS -166.7 ps, hold WNS -14.1 ps
   fast corner: setup WNS 184.1 ps, hold WNS -20.9 ps

against -354.6 ps of setup for top-28 at the same step. Its two detailed
routing passes left fewer violations than top-28's, in 38 and 42 minutes
at 8 threads (32.4 GB peak)::

   detailed route: 2 passes, violations after each: 123727, 76771
      13482  eolKeepOut on M2
      11226  Short on M3
       9803  eolKeepOut on M4
       7716  Short on M2

Top-28 left 163,443 and 118,319. The final stage (fill, GDS and the flow's
routed timing, one mode and corner a session, on the final SPEF) gave:

.. list-table:: Routed top-31, the flow's own reports (``routed_timing_*.rpt``)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, failing endpoints
     - Hold WNS, failing endpoints
     - Top-28 (setup, hold)
   * - func, SS
     - -487.0 ps, 3,449
     - -43.9 ps, 23
     - -523.8 ps, -49.8 ps
   * - func, FF
     - -12.1 ps, 22
     - -43.5 ps, 182
     - -64.8 ps, -67.9 ps
   * - shift, SS
     - -178.8 ps, 82
     - -154.3 ps, 1,326
     - -230.7 ps, -302.5 ps
   * - shift, FF
     - +188.4 ps
     - -112.8 ps, 1,478
     - (not read), -198.8 ps

Capture mode reads as func. The top-28 column is sign-off's.

The chains traded one miss for another. In func mode the worst paths are
now the tiles' chain inputs themselves::

   g_tile[3].u_tile/scan_in[0] (altay_tile) 1365.91 1852.89 -486.97 (VIOLATED)
   g_tile[7].u_tile/scan_in[0] (altay_tile) 1368.27 1853.77 -485.50 (VIOLATED)

The functional SDCs give ``scan_in`` a maximum input delay of 470.5 ps
from the mean of the top's registers (about 700 ps at SS), while its
minimum now counts from the group gate's output (about 300 ps). The input
may thus change anywhere in a window about 870 ps wide, of a 941 ps
period, and the chains that meet hold at FF leave no room for setup at SS
once routed. The tile's own Liberty holds the scan input 239 ps at SS,
whichever mode the top is in. The budget of ``scan_in`` in func and
capture mode, where the chains are not shifted, has to be set from the
same reference as its minimum before the chains can be kept.

The worst register endpoint in func at SS, timed on the final SPEF with
the func SDC (``report_checks`` to the D pins of the top's scan flops), is
the allocator at -240.5 ps (top-28: -523.8 ps at ``request_route_q`` into
a row's state)::

   Startpoint: u_allocator.g_row[13].u_row/state_q[15]$_SDFF_PN0_
   Endpoint: u_allocator.g_output[7].u_output_control/owner[60]$_DFF_P_
   ... 1551.67 1792.19 -240.52 (VIOLATED)

In shift mode the hold misses are now the tiles' link inputs into a tile on
its group's shift clock (``g_tile[0].u_tile/rx_head[1]`` -107.8 ps at
SS), the position straps into ``tile_settings`` (-154.3 ps) and ``rst_n``
into the reset synchronizer (-141.3 ps). No sign-off has run on top-31.

On top-31's final database the scan shift simulation passes (35 of 35
chains flushed, 42,966 flops, no misclocked flop; ``make
check-scan-shift-top``), and so does the four-state reset check (no
control output unknown from the reset edge; ``make check-four-state-top``).
Flat timing across both levels (``make check-flat-timing``, tile route-7
and top-31, both netlists and SPEFs) fails::

   flat_timing: setup WNS -486.0 ps (capture SS), hold WNS -154.3 ps (shift SS), worst skew 406.5 ps (clk capture SS), limit 100 ps, 0 unannotated drivers (18342 more drive no net): FAIL
   flat: func SS skew clk 406.5 ps latency 427.0 to 833.5 ps
   flat: shift SS skew shift_clk0 302.8 ps latency 801.0 to 1103.8 ps

Top-28 gave clk 498.5 ps and shift_clk0 375.7 ps there.

What is left
------------

At FF a tile input needs about 21 buffers, which put it 108.6 to 129.2 ps
over its hold at SS and leave it only 27.0 to 57.7 ps of setup at SS in the
flow's timing, which runs the scan inputs on ``clk``. Routing can close that
window. Many of the SI failures are neighbouring chain flops whose clocks
differ by about 100 ps, which was not looked into. Why top-28's hold repair
ran 13 times faster per iteration was not checked.

A hold ECO on the routed top that moves short paths' gates and launching
flops to the RVT flavour of the same cell, without new wires, was tried on
a copy of routed top-28 (scratch, not committed): 227 swaps took the
failing hold endpoints from 47 to 33 at SS and from 764 to 654 at FF in
func, and left every hold WNS where it was, since the worst misses are clock
skew after routing (``bus[1090]`` to ``tile_port_enable[0]/SI`` captures
161 ps after launch at FF). Setup WNS did not move. Its second step,
buffers and a new detailed route, ran one pass (93 minutes at 4 threads,
33.6 GB, 168,070 violations) and was stopped for memory, so no timing
after buffers exists.
