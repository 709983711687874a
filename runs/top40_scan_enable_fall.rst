The shift flag's fall on routed top-40 and across the hierarchy
==============================================================

The shift SDC leaves the sequencer's shift flag (``u_clock_root.shifting``)
free and gives its paths a setup multicycle of 4 and a hold multicycle of 3
(``-start``), so that hold stays at the launch edge (run record The internal
scan enable's change in shift timing). Tile route-8 meets it. This record
times the flag's paths on the routed top and on both levels flat, at SS and
FF.

Rebuild
-------

The build folders of tile route-8 and top-40 were not kept, so both were
built again from the committed files (commit 64e753c, whose RTL, SDCs and
flow scripts are those of both runs) in the project's build folder: the
tile with ``make tile-views tile-min-arcs THREADS=8`` (80 minutes), the
top with ``make top-final THREADS=12`` (its own stages about 3 h 20 min; top-40 ran at 8
threads beside other work). Every figure that both runs print is the same:

.. list-table::
   :header-rows: 1

   * - Step
     - Tile route-8, top-40
     - Rebuild
   * - tile hold ECO (``5_2_hold_eco.rpt``)
     - setup 26.5 ps, hold -10.5 ps, 17 failing
     - the same
   * - tile final
     - 23,731 cells, setup +17.9 ps, hold +17.1 / +2.5 ps (SS / FF)
     - the same
   * - top synthesis
     - 71,844 cells, 8,371 flops, 66,906 um2
     - the same
   * - top placement repair rounds
     - -0.6, +36.1, +47.0 ps; 79,009 cells, 70,203 um2
     - the same
   * - top tree
     - 90,364 cells, 71,428 um2
     - the same
   * - top global route check
     - overflow 1 (M4), -205.4 ps at SS
     - the same
   * - top detailed route
     - 145,399 then 96,074 violations
     - the same
   * - top routed reports (``routed_timing_*.rpt``)
     - func SS -303.0 ps (4,722), hold -69.3 / -73.2 ps; shift SS -223.5 ps, hold -248.2 / -167.8 ps (1,432 / 1,778)
     - the same

The layout is therefore top-40's and is called top-40 below. At 12 threads
the top's global placement took 27 minutes and detailed routing 1 h 16 min
at 36.9 GB, against 88 minutes and 3 h 32 min for top-40 beside other work.

The first ``make top-final THREADS=12`` started to rebuild the tile: the
top's ECO stage depends on the tile's min-arcs stamp, and the thread count
is part of every stage's stamp, so the tile's stages read as changed. It was
stopped in the tile's hold ECO, before the tile's final stage, and the
top's last stages ran with ``make top-final THREADS=12 -o
build/tile/stamps/min_arcs.done``. The tile's views, GDS, final netlist and
SPEF that the top and flat timing read are those of the 8-thread tile run
(written at 16:02 to 16:03, before the stop); its results of synthesis to
routing in the build folder are from the stopped 12-thread run. Tile and
top must be built with one ``THREADS`` value.

The flag's paths on the routed top
----------------------------------

``make top-scan-enable`` (``flow/top/report_scan_enable.tcl``, which runs
``scripts/scan_enable_paths.tcl``) times every path from the flag's clock
pin on ``6_final.odb`` with the flow's ``6_final.spef``, the shift SDC and
the tiles' Liberty views of the corner. 8,372 endpoints: 8,300 scan flop SE
pins, 64 clock gate test enables and the 8 tiles' ``scan_en`` pins::

   corner  setup WNS (ps)                     hold WNS (ps)                                   failing
   SS      +2,403.0 (_20284_/SE, a top gate)   +49.3 (g_tile[0].u_tile/scan_en, the view's 288.9 ps hold)   0
   FF      +2,885.0 (_20284_/SE)               +21.1 (g_tile[0].u_tile/scan_en)                             0

By level at SS (FF) for hold: the top's own SE pins +322.7 (+173.7) ps, its
gates +517.2 (+306.2) ps; tiles 0 to 7 +49.3 (+21.1), +127.5 (+88.1), +367.4
(+237.4), +598.0 (+386.0), +77.0 (+32.1), +225.4 (+152.3), +373.5 (+239.6),
+544.5 (+351.4) ps. No path from the flag fails, so none of the top's
shift hold misses (1,432 endpoints at SS, 1,778 at FF, ``routed_timing_shift_*.rpt``)
lies on a flag path; they are the tiles' chain and link inputs of the
``tool:`` row and the other rows. The routed reports of the final stage
give the same worst paths (``report_checks -from`` the flag's clock pin).

Flat, both levels
-----------------

``make check-flat-timing CHECK_THREADS=6`` on tile route-8's and top-40's
final netlists and SPEFs (the tile's once for each copy), every mode at SS
and FF, 17 minutes. Shift mode now prints the flag's paths by tile copy and
endpoint kind. Into the scan flops' SE pins (4,462 a copy) and the clock
gates' test enables (55 a copy, the activity gate
``u_clock.u_activity_gate.u_icg`` among them), hold WNS in ps::

   copy   SE at SS   gates at SS   SE at FF   gates at FF
   0      +29.6      +200.0        +8.8       +104.2
   1      +108.0     +276.0        +76.6      +166.0
   2      +346.9     +508.1        +223.3     +312.6
   3      +575.6     +731.1        +371.1     +460.4
   4      +57.4      +227.7        +18.9      +114.3
   5      +205.1     +369.4        +138.2     +227.4
   6      +351.4     +513.5        +224.7     +314.1
   7      +526.2     +683.2        +338.6     +427.7
   top    +321.0     +515.5        +172.6     +305.2

No endpoint of the flag fails at setup (worst +2,403.0 ps at SS, a top
gate) or hold. Tiles 3 and 7 (group 3, whose last shift edge is the flag's
fall) keep at least +338.6 ps at FF. In every group the multicycle puts
the hold check at the group clock's edge at the launch ``clk`` edge (the
routed report: launch and capture both at 2,823 ps for ``shift_clk3``, both
at 0 for ``shift_clk0``), and the flag's register is clocked at 466.9 ps at
SS on that path. The closest are the copies of group 0 (tiles 0 and 4),
+8.8 and +18.9 ps at FF on ``g_port[1].u_input.shifted[1454]``'s SE pin.
Why group 0's copies come closest was not read further.

The flat check as a whole still fails, as before on top-31; its figures
now are top-40's::

   setup WNS -315.4 ps (capture and func SS; 3,669 func endpoints, a bus register into g_tile[4].u_tile/tx_data[5]),
       -216.9 ps in shift at SS (117; a tile's output into push_by_row[54])
   hold WNS -69.3 ps func SS (159), -73.2 ps func FF (587; u_config.credit_error_flags[13]/SI),
       -148.3 ps shift SS (1,432; g_tile[1].u_tile/g_port[0].u_output.drop), -101.8 ps shift FF (1,778; a tile's credit_out)
   skew clk 448.7 ps at SS (latency 457.8 to 906.6 ps), 269.4 ps at FF; shift_clk0 382.6 ps at SS,
       shift_clk1 to 3 202.9 to 215.0 ps; 0 drivers without parasitics

The summary lines of both reports are in
``runs/excerpts/top40_scan_enable_fall.txt``.

Bad input
---------

``tests/cases/flat_timing/scan_enable_cut.sh`` ties tile copy 3's
``scan_en`` high in the top's netlist. Run on these databases, the check
named the copy (``no setup path from the shift flag to a flop_SE endpoint in
g_tile<3>.u_tile``) at SS and FF and stopped with 2, as it must.

What was not run
----------------

Sign-off was not run on the rebuilt top; its figures in the README and the
pending list are those of top-40's earlier sign-off run. The drc, routing,
clocks, sdc, constrained, exceptions and levels groups have still not
given a verdict on top-40. Shift IR, idle power and the SLVT share were not
run again.
