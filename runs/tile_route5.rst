Tile route-5, hold ECO
======================

Tile route-4 met every check of its sign-off except FF hold, which was
-1.3 ps on three link inputs (``rx_valid[0]`` to ``g_port[0].u_input.drop``,
``credit_out[2]``, ``rx_vc_c1[1]``). Hold had been repaired at global
route with a 6 ps margin on estimated wires, and detailed routing took the
rest. Route-5 is the committed flow in the project's own build folder
(8 threads) with a new stage between detailed routing and fill,
``flow/tile/hold_eco.tcl`` (``make tile-eco``).

The stages before it repeated route-4 exactly: 15,809 cells placed at
43.6%, detailed routing in 39 minutes to 0 violations. Timed on the
extracted wires with the flow's SDC and both corners loaded, the routed tile
had 205 endpoints under the 6 ps margin and 14 under zero::

   routed: setup WNS 28.0 ps, hold WNS -3.4 ps, 14 hold endpoints failing

How the ECO works
-----------------

First the gates of each short path move to the RVT flavour of the same
cell, which has the same layout, so no wire changes. That gave little,
because most short paths start at an input buffer and end at the register::

   gates moved to RVT: 116
   after the swaps: setup WNS 28.0 ps, hold WNS -1.8 ps, 7 hold endpoints failing

Then every endpoint still under the margin gets a ``BUFx2`` at its pin (170
of them), unless its setup slack has no room for 40 ps. Three ways of
routing them were tried:

.. list-table::
   :header-rows: 1

   * - Routing after the buffers
     - Outcome
   * - wires kept except on nets of moved cells, ``repair_timing -hold`` instead of buffers at pins
     - ``repair_timing`` left -1.6 ps (RSZ-0064); the router's first pass reported 182,086 violations at 30% and was stopped
   * - wires kept except on the 777 nets of new and moved cells
     - 450,891 violations after the first pass, with path errors (``Error2: bp.y() >= ep.y()``); stopped
   * - every signal wire removed, guides from the incremental global route
     - 0 violations after the fourth pass, as long as the routing stage itself

The third is the stage as committed. Its first run failed sign-off on
routing and DRC, since the database was written after ``extract_parasitics``,
which drops the router's min-area patches (8,466 ``Min_Area`` markers on
M2, 11,159 ``V1.M2.EN.2`` in the GDS). The stage now writes the database
before it extracts, and the extraction for the ECO's own timing runs in a
session of its own (``flow/tile/extract_routed.tcl``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-4
     - Route-5
   * - Setup WNS, SS (func and capture)
     - +29.7 ps
     - +15.3 ps
   * - Hold WNS, SS
     - +9.4 ps
     - +10.0 ps
   * - Hold WNS, FF (every mode)
     - -1.3 ps
     - +4.7 ps
   * - Cells (taps), cell area
     - 20,721, 3,201 um2
     - 20,891 (535), 3,213.1 um2
   * - Utilization
     - 53.8%
     - 54.0%
   * - SLVT share
     -
     - 6.2%
   * - Sign-off
     - FAIL (FF hold, gate-level runs)
     - PASS

The timing figures come from the flow's routed reports (one corner and one
mode per session, ``routed_timing_*``). The new route costs 14 ps of setup
slack, which stays positive. Utilization is at the top of its 52 +- 2%
band (``check_utilization.py``).

Sign-off
--------

``make tile-signoff SIGNOFF_ARGS="--record -j 8"`` on the final database of
the corrected stage passed every check, and its figures are the tile's rows
of ``runs/signoff.csv``. The lines are kept in
``runs/excerpts/tile_route5_signoff.txt``::

   PASS  slack        45 of 45 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS altay_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The gate-level runs pass with the reset synchronizer on the free clock
(review case A2), which is the first time they do on the tile's netlists.
Record was not judged, since this run wrote the file. The tile mutant 94
still survives, as before (``accept_c1`` as the load condition of
``req_route``).

The project's own checks on this tile passed: utilization 54.0% (50 to 54),
the scan shift simulation through all four chains (4,044 flops), and the
four-state reset check.
