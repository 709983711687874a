Tile, first route
=================

The tile was taken from its placed database through clock tree, global and
detailed routing, fill, GDS and its views with ``make tile-views THREADS=5``,
and then signed off whole with ``signoff run signoff/altay_tile.toml``. The
stages after placement read ``flow/tile/route.mk``, which adds the slow and
fast corners, a hold margin of 6 ps and our clock and routing hooks to the
placement settings. This record covers two runs, route-1 and route-2, each
with a whole sign-off run from a scratch clone whose ``build`` pointed at the
run's folder.

Clock tree
----------

The tile clock has three kinds of sinks: the edge registers on the ungated
branch (224 flops), the registers behind the tile activity gate, and 55
fine-grained gates below it, most of which clock one 74-bit register spread
over the tile's width. The tree builder made 675 ``BUFx24`` buffers and
balanced the ungated branch with a chain of 11 LVT delay buffers. That chain
overshot. At the fast corner the edge registers came 30 ps after the gated
ones, so the inputs into them and the scan hops from a gated register into
one missed hold most. With a 10 ps hold margin, repair added about 5,000
buffers (12.5% of the area) and still left -39 ps. With one delay buffer
taken off the chain it stopped at the resizer's limit of a fifth of the
cells (``RSZ-0060``) at -58 ps.

The LVT buffers speed up less than the RVT clock gates from the slow to the
fast corner, so no length of that chain balances both corners. In route-2
``clock_balance.tcl`` swaps the chain to RVT and shortens it while the
ungated branch is more than half a buffer late on average over both corners:

.. code-block:: text

   Clock branches at the slow corner: gated 402.3 ps, ungated 499.0 ps, ungated later by 96.7 ps
   Clock branches at the fast corner: gated 229.5 ps, ungated 284.7 ps, ungated later by 55.2 ps
   ...
   Removed delaybuf_16_clk of 23.9 ps
   Clock branches at the slow corner: gated 402.3 ps, ungated 406.1 ps, ungated later by 3.8 ps
   Clock branches at the fast corner: gated 229.5 ps, ungated 234.1 ps, ungated later by 4.6 ps

Route-1 used the first form of the script, which took one LVT buffer off by
the slow corner alone (ungated 5 ps early there and 17 ps late at the fast
corner).

For route-1 the margin went down to 6 ps, which is on top of the 8 ps
uncertainty and covers the 4 to 6 ps by which hold inside a block reads
worse when the router is timed flat. The repair after the tree may add up to
40% buffers, since about 4,000 hold buffers go on the scan hops and the
inputs.

Global and detailed route
-------------------------

``route_check.tcl`` lets detailed routing start only with no overflow and
setup within 20 ps at the slow corner. SE pins are left out of that figure,
because only ``scan_en`` reaches them and every sign-off mode holds it
constant. The flow's SDC times ``scan_en`` at 350 ps after the mean arrival
into the activity gate, which is clocked about 300 ps before the mean, so
that path stays 2 to 35 ps short in the flow.

Route-1 used the platform's layer adjustment of 0.25 everywhere. Global
routing left M5 and M6 nearly empty (2.7% and 8.9%) and filled M2 to 43%,
and detailed routing took 57 minutes and four passes, from 6,278
violations, mostly end-of-line and short on M2 and M3, down to none. Route-2
reserves 0.6 of M2, 0.45 of M3, 0.25 of M4 and 0.15 of M5 and M6 in
``global_route.tcl``. That moved wire up (M2 from 26,500 to 18,800 um, M5
and M6 from 7,300 to 14,300 um) and cut the first pass to 4,762 violations
in 12 minutes, but one M3 spacing violation took three more passes, and the
whole detailed route took 55 minutes, about as long as before.

.. list-table::
   :header-rows: 1

   * - Global route
     - M2
     - M3
     - M4
     - M5
     - M6
     - Setup WNS, slow (ps)
   * - route-1
     - 43.3%
     - 28.3%
     - 30.1%
     - 2.7%
     - 8.9%
     - -18.6
   * - route-2
     - 55.1%
     - 37.6%
     - 40.6%
     - 6.6%
     - 13.8%
     - -8.8

Sign-off
--------

Sign-off of route-1 took 10 minutes and agreed with our routed reports to
the picosecond. Placement, grid, routing, antennas (the kit has no rules),
DRC (0 judged, 13,231 markers in the classes that stock blocks break), LVS
by tracing, clocks, sdc, constrained, exceptions and the function checks
passed. These failed:

.. code-block:: text

   fail hold/func/FF: -0.042237 ns (at least 0), grant_vc[1] to g_port[0].u_input.grant_c7[2]$_DFF_P_/D; 46 of 8143 endpoints miss
   fail drop/VSS: 3.1489 % (at most 0.4), 22 mV at hold7808 (1.485, 3.24)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": congested[15]
   fail synth/test=uniform: fails from seed1, seed3, ones: %Error: input_row.sv:295: Assertion failed in altay_tb.dut.u_allocator.g_row[0].u_row.g_update[2].no_underflow

The drop lay at the west edge. The first M5 strap pair stood 14 um in, east
of the control pins, and the rails west of it were fed along M2 only. Route-2
adds two pairs there in ``pdn.tcl``, one in the pin-free margin at the edge
and one halfway, and the drop fell to 0.44% on VDD and 0.50% on VSS, now
near the root of the ungated clock branch at x = 5 to 6 um, still above the
tile's 0.4%.

The chains were stitched to ``scan_out`` after the flow had buffered the
ports. The placement hook ``resize.tcl`` now puts a ``BUFx2`` at each scan
output, and electrical passes in route-2. Route computation never takes
port 15 as a minimal output, so ``congested[15]`` is unread. The tile's
configuration now lists it under ``[[allow]]`` with that reason.

The hold misses are inputs with a 663 ps budget (``grant_*``, ``sel_*``)
into edge registers. Each needs 30 to 50 ps more delay, and hold buffers for
that cost more at the slow corner than the 60 ps of setup slack these paths
have, so the repair stops there. The minimum input delay of 0 against the
mean arrival meets a capture register whose clock path shares nothing with
the reference register, and the 5% derate on those two paths alone takes
about 23 ps at the fast corner and 38 ps at the slow one. Balancing the ungated
branch at both corners in route-2 moved the miss from the fast corner
toward the slow one and did not remove it.

The gate-level failures come from the synthesized netlist as well as the
final one, from random starts and from all ones, 17 us into each test, and
were not diagnosed here. The ``rtl`` check fails alongside them (1,338 of
4,022 registers' next states and the ``idle`` output differ).

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Route-1
     - Route-2
   * - cells (taps excluded)
     - 15,812
     - 21,348
     - 21,092
   * - cell area (um2)
     - 2,593
     - 3,248
     - 3,220
   * - utilization
     - 48.8%
     - 61.0%
     - 60.5%
   * - setup WNS, SS (ps)
     - +66.8 (ideal clocks)
     - +3.2
     - +14.2
   * - hold WNS, FF (ps)
     - not timed
     - -42.2 (46 endpoints)
     - -39.0 (40 endpoints)
   * - hold WNS, SS (ps)
     - -8.8 (ideal clocks)
     - -25.3 (4 endpoints)
     - -49.0 (9 endpoints)
   * - clock latency SS, skew (ps)
     -
     - 384, 38
     - 387, 36
   * - port register skew (ps)
     -
     - 25 (limit 47)
     - 24 (limit 47)
   * - clock slew TT (ps)
     -
     - 48 (limit 60)
     - 34 (limit 60)
   * - static drop VDD, VSS
     -
     - 2.27%, 3.15%
     - 0.44%, 0.50% (limit 0.4%)
   * - power, power virus (mW)
     -
     - 9.28 (clock 2.99)
     - 9.15 (clock 2.96)
   * - detailed route
     -
     - 57 min, 0 violations
     - 55 min, 0 violations
   * - sign-off
     -
     - FAIL
     - OPEN (gatesim, rtl, ir, slack, record)

The hold figures are the same in all three modes. Route-2's OPEN verdict was
read against a scratch copy of the pending list with the rows that this run
proposes; against the list as committed, the stale rows fail as well.

Run times on 5 threads for route-1 were 1 min 16 s for the clock tree,
3 min 30 s for global route, 60 min 39 s for detailed route, 6 min 41 s from
fill to views and 9 min 53 s for sign-off. Route-2 took 74 min 39 s from
synthesis to views and 7 min 43 s for sign-off.

Route-3
-------

Route-2's netlist was synthesized while the RTL was being edited, so its
``rtl`` check failed and its netlist simulation could not be judged. Route-3
is route-2's flow rebuilt from a clean clone of the committed tree
(``adf1f7b``) with ``make tile-views tile-signoff THREADS=6``: 58 minutes to
the views, 29 minutes of sign-off. Its figures equal route-2's to the
picosecond (setup +14.2 ps, hold -49.0 ps at SS and -39.0 ps at FF on the
same grant inputs, drop 0.44% and 0.51%, 21,092 cells at 60.5%). Now the
``rtl`` check passes, and the rest of the sign-off fails only on hold, IR and
the netlist simulation:

.. code-block:: text

   fail synth/test=uniform: fails from seed1, seed3: %Error: config_unit.sv:292: Assertion failed in altay_tb.dut.u_config
   fail drop/VDD: 0.44271 % (at most 0.4), 3.1 mV at clkbuf_leaf_0_clk_regs (6.318, 5.13)
   fail drop/VSS: 0.51043 % (at most 0.4), 3.57 mV at delaybuf_0_clk (5.454, 4.86)
   figures: synth_cells=14861 placed_cells=21092 power_mw=8.4853 clock_latency_ns=0.387 clock_skew_ns=0.036 port_skew_ns=0.024

Every bench run on the synthesized and the final netlist stops 18 us in on
the configuration unit's assertion that the allocator never grants a request
slot with two already queued. The RTL bench passes, and the ``rtl`` check
finds the netlist's registers equal to the RTL's with ``scan_en`` at 0, so
the cause lies in the netlist's simulation and is not yet diagnosed. A race
between flops on the tile's ungated clock and flops behind its clock gates
in a simulation without delays is one candidate; it has not been checked.

Open
----

Utilization came out at 61% against the 52% that the outline was sized for,
because the clock tree (675 ``BUFx24``) and about 5,000 hold buffers added
25% to the placed cell area, not the 7% allowed for. Clock power is 2.99 of
the 9.28 mW. Not run: flat timing with the top, the scan shift
simulation on the routed netlist, ``--record``.
