Tile route-4: outline, hold budget and straps
=============================================

Tile route-3 routed at 60.5% utilization, missed hold by 49 ps at SS on the
``grant_*`` and ``sel_*`` inputs, and dropped 0.44% (VDD) and 0.51% (VSS)
against the tile's 0.4% share. Route-4 ran the whole tile flow and
``signoff run signoff/altay_tile.toml`` with three changes, on a copy of the
tree of commit e4a2099 (5 threads; the sign-off run had no lock folder
beside it, so its lock item reads N/A).

Outline. The 7% growth allowed from placement to routing was wrong: route-3
grew from 2,593 um2 placed to 3,220 um2 routed (+24%), mostly clock
buffers and about 4,000 hold buffers on short scan paths. The tile is now
147.744 x 43.2 um (core 145.584 x 41.04 um, 5,975 um2), and the placed
check allows 23% growth (tile budgets, Outline).

Hold. Setup and hold slack together left only about 21 ps on those paths
at SS, because the 5% derates on the two 400 ps trees took about 135 ps.
The minimum input delay of ``grant_*``, ``sel_*`` and ``congested*`` is now
20 ps (the fastest top register's clock-to-output at FF, derated) and their
maximum 613 ps instead of 663 ps (the top needs at most 437 ps). With that,
the flow's own hold repair met its 6 ps margin, and the new fallback
(``hold_repair.tcl``) inserted nothing.

Drop. An M5 pair now stands in every gap between edge pins (about every
2.16 um) and M6 every 2.88 um, and the west control pins are split into
three blocks so that straps pass over the clock root's leaf buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-4
   * - outline (um)
     - 147.744 x 38.88
     - 147.744 x 43.2
   * - routed cells, area
     - 21,092, 3,220 um2
     - 20,721, 3,201 um2
   * - utilization
     - 60.5%
     - 53.8%
   * - setup, func and capture at SS
     - +14.2 ps
     - +29.7 ps
   * - hold at SS / TT / FF
     - -49.0 / -43.2 / -39.0 ps
     - +9.4 / +2.9 / -1.3 ps
   * - static drop VDD / VSS
     - 0.44% / 0.51%
     - 0.16% / 0.20%
   * - DRC
     - 0
     - 0

Sign-off: 22 checks pass, among them drc, lvs, equiv, rtl, routing, power,
clocks and sdc. ``ir`` failed only because its pending row no longer
matched a failure (the row is removed). Open: ``slack`` (hold -1.3 ps at FF
on three endpoints, 2.1 ps in all, from the link input ``rx_valid[0]`` into
``g_port[0].u_input.drop``, ``credit_out[2]`` and ``rx_vc_c1[1]``; detailed
routing used the 6 ps margin left at global route), ``gatesim`` and
``record``.

::

   OPEN  slack        42 of 45 items passed, 46 s
   OPEN  gatesim      0 of 20 items passed, 290 s
   FAIL  ir           2 of 3 items passed, 325 s
   SIGNOFF FAIL altay_tile (not signed off): 22 passed; failed: ir; open: gatesim, slack, record

Netlist simulation. The bench on the tile's netlists stops on design
assertions. From a random power-up state the top's reset synchronizer, on
the gated top clock, holds a stale core reset while the top gate is shut,
so the assertions judge unreset state; and on the final netlist the core
runs 3 to 4 edges from scan data after test mode ends, before the reset
reaches it (the bench reports ``tx_valid 0088 during core reset`` in
``crossing``). A fix was tried on a copy: the synchronizer on ``clk``, its
flops out of the chains, and the bench's assertions on only where the
interface defines the core state. With it ``signoff run --only gatesim``
passed 20 of 20 items on route-3's netlists. It is kept as
``excerpts/reset_sync_clock.patch``. It was applied later, on commit
765598c, and tile route-5's gate-level runs pass with it.

Not run on route-4: the own scan shift, four-state, IR and power scripts,
and the top against the new LEF (the pins on the west end moved).
