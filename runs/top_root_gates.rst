Root gates fixed before the tree
================================

Routed top-27 had two copies of the top's root gate. The tree builder
clones a clock gate whose loads form clusters farther apart than its wire
limit, and it gave the top gate ``clone_1_u_clock_root.u_top_gate.u_icg``
with 837 of its 849 loads. The shift SDC defines ``shift_clk0_top`` on
``u_clock_root.u_top_gate.u_icg/GCLK``, so every register behind the copy
was timed on ``clk`` in shift mode, and top-27's routed shift figures
(-1,645.8 ps at SS) are void. The placed database has no copy: a tree-only
run on top-27's placement showed it at the builder's first step::

   [INFO CTS-0011]  Clock net "clonenet_1_g_bus\[0\].u_bus_stage.clk" for macros has 50 sinks.
   [INFO CTS-0011]  Clock net "clonenet_1_g_bus\[0\].u_bus_stage.clk_regs" for registers has 787 sinks.

The builder leaves a gate alone when its placement is fixed. A
``dont_touch`` gate is no use, because the builder must still connect the
gate's clock input to the tree above it::

   [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance u_clock_root.u_top_gate.u_icg

Where the gates stand
---------------------

Fixed where the placer left them, the gates sat beside the stagger ring at
the spine's west end (x 77 to 214 um), up to 230 um from group 3's tiles
and from the middle of the top's registers. That run (commit 8b29420) was
stopped in its hold repair, because it had gone the wrong way:

.. list-table::
   :header-rows: 1

   * - After the tree's setup repair
     - Setup WNS (ps)
     - Hold endpoints failing before repair
   * - top-27 (gates moved and one cloned by the builder)
     - -235.3
     - 2,033
   * - gates fixed where placed
     - -260.6
     - 5,128
   * - top-28: gates fixed at the mean of their loads
     - -278.8
     - 2,914

``flow/top/clock_tree.tcl`` now moves each root gate to the mean position
of the clock pins that it drives, on the nearest free site, and fixes it
there (commit e5f644a). That is where the builder had moved them in top-27:
the group gates midway between their two tiles (x 75.5, 226.3, 377.1 and
527.9 um at the spine's middle) and the top gate at (308.8, 100.2) um,
near the middle of its 849 loads. ``flow/top/clock_repair.tcl`` stops the
stage if anything but the five gates matches their names after the tree.
On top-27's tree database that check fails::

   clock_repair.tcl: 6 cells match the root gates after the tree, not 5: ... clone_1_u_clock_root.u_top_gate.u_icg

and on its placed database it passes.

Top-28
------

Top-28 is top-27's placement (commit 8b29420's RTL and placement settings)
with the tree built again on commit e5f644a, 8 threads, in the project's
build folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-27
     - top-28
   * - setup WNS after the tree's repair, SS (ps)
     - -235.3
     - -278.8
   * - setup TNS after the tree's hold repair, SS (ps)
     - -191,194
     - -381,232
   * - hold buffers
     - 2,992
     - 4,427
   * - global route overflow after the tree
     - 38
     - 64 (M2 4, M4 17, M6 43)
   * - setup WNS on global-route parasitics, SS (ps)
     - -282.0
     - -354.6

Without the copy the top gate's 795 ungated registers and the 6,543
registers behind the 54 gates that synthesis inferred below it share one
tree. At the slow corner their clock arrivals (midway between early and
late, from a session on the tree database) were:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Mean (ps)
     - Range (ps)
   * - behind an inferred gate below the top gate
     - 6,543
     - 663.3
     - 623.0 to 716.2
   * - on the top gate's own tree
     - 795
     - 685.0
     - 638.4 to 814.3
   * - on the ungated ``clk`` at the root
     - 54
     - 468.5
     - 433.4 to 682.6

The worst path after the tree runs from a request register on the top
gate's own tree, reached through six of the builder's delay buffers
(``delaybuf_30_clk`` to ``delaybuf_35_clk``), into a row's state behind
the row's inferred gate. With the flow's clock wire estimate the launch
clock arrives at 786.0 ps late and the capture clock at 594.4 ps early, so
192 ps of the -280.0 ps comes from the tree (OCV on some 700 ps of
insertion, less 39.7 ps of common-path credit). The root gate itself takes
107 ps with a 154 ps output slew, since it is the ICGx1 that synthesis
maps every clock gate to.

Two changes were tried in tree-only sessions on top-27's placement (slow
corner only, the flow's tree hooks up to the root enables, no setup or hold
repair, 2 threads each, not committed):

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup WNS / TNS (ps)
     - Setup endpoints failing
     - Hold WNS (ps)
     - Hold endpoints failing
   * - as committed (ICGx1 root gates)
     - -338.8 / -523,699
     - 4,482
     - -234.6
     - 953
   * - root gates swapped to ICGx4
     - -368.3 / -563,360
     - 4,546
     - -242.0
     - 928
   * - ICGx4 and ``-no_insertion_delay`` (one tree for gates and registers)
     - -326.3 / -240,350
     - 2,687
     - -532.5
     - 9,118

The stronger gate alone changed the builder's tree more than it saved, and
one tree without the insertion-delay split let the tiles' flops trail the
top's registers by up to 129 ps, which hold repair cannot absorb. Neither
was kept.

Routed top-28
-------------

``make top-final`` went on from the tree in the project's build folder with
top-27's routing settings (two detailed routing passes, 8 threads, about 50
minutes each)::

   detailed route: 2 passes, violations after each: 163443, 118319

The routed top holds 85,809 cells at 55.0% of the core. Sign-off's whole
run (``signoff run signoff/altay_rtr.toml --record -j 4``, from a copy of
commit a3cad93 on this build folder) gave the same setup and hold figures
as the flow's own routed reports:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup endpoints failing
     - Hold WNS (ps)
     - Hold endpoints failing
   * - func, SS
     - -523.8 (top-27 -398.7, own report)
     - 6,567
     - -49.8
     - 47
   * - func, TT
     - -220.8
     - 1,714
     - -53.3
     - 158
   * - func, FF
     - -64.8
     - 484
     - -67.9
     - 764
   * - shift, SS
     - -230.7
     - 96
     - -302.5
     - 1,379
   * - shift, FF
     - +205.0 (own report)
     - 0
     - -198.8
     - 2,000

The worst setup path is top-28's tree-stage path, ``request_route_q`` into
a row's state. The worst shift hold paths run from the ``scan_in`` ports
into the tiles' scan inputs, as in top-23. The project's own checks on the
final netlists: the scan shift simulation passes (35 chains, 42,922 flops),
the four-state reset check passes, idle power is 9.4% of the power virus
(14.99 of 159.98 mW at TT, the top 7.91 mW idle), and flat timing fails
(setup -523.8 ps, hold -246.8 ps in shift at SS, skew for ``clk`` 498.5 ps
at SS).

The shift IR check fails on top-28 at group 0's current (311.5 mA at the
top): VDD 2.35% (tile 0.23%, top 2.12%) and VSS 2.96% (tile 0.19%, top
2.77%), over the top's 2.0% share, where top-23 gave 2.10% and 2.25%. SLVT
share and the scaled functional IR were not run on top-28.

The whole sign-off run took 127 minutes at 4 jobs and ended::

   SIGNOFF FAIL altay_rtr (not signed off): 20 passed; failed: levels; open: size, routing, drc, lvs, slack, clocks, electrical, goals

``levels`` failed only because its pending row had nothing left to cover
(the tile's sign-off is current), and the row was removed. Sign-off's
router check finds 88,523 violations, the deck 20 rules that stock blocks
keep (M4.S.2 5,311 markers, M6.S.1 2,090), and the GDS trace 2,034
shorts, all from the allocator region.
