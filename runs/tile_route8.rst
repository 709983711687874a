Tile route-8: the tile on the mended RTL
========================================

The delivery mends (run record Three ways in which legal traffic was never
delivered) gave the tile 14 inputs, ``link_enable``, and 14 edge registers
for them, so the tile was laid out again from synthesis in the project's
build folder at 8 threads, with the outline, constraints and flow of tile
route-7. The 14 pins join the spine-edge control block, which moves the bus
bit columns east: their pitch falls from 1.736 to 1.717 um, and every
second M5 track with an M3 track between still holds each group.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (taps)
     - Utilization
     - Note
   * - synthesis
     - 17,824
     - -
     - 4,462 flops (tile route-7: 17,383 and 4,448)
   * - placement
     - 18,638 (647)
     - 43.7%
     - 2,979 um2
   * - routed, final
     - 23,731 (647)
     - 52.5%
     - 3,586 um2, inside the 50 to 54% window

Global route ended without overflow (25.3% of the resources used, M2 the
fullest at 48.9%), and its check read setup +9.5 ps and hold +16.7 ps at
SS, hold +6.0 ps at FF. Detailed routing ended with 0 violations. The hold
ECO found 17 misses against its 6 ps margin and mended them::

   routed: setup WNS 26.5 ps, hold WNS -10.5 ps, 17 hold endpoints failing
   after the swaps: setup WNS 26.5 ps, hold WNS -6.2 ps, 9 hold endpoints failing
   after the buffers: setup WNS 17.9 ps, hold WNS 4.3 ps, 0 hold endpoints failing

The flow's own timing of the final tile, per mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at SS (ps)
     - Hold WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - func
     - +17.9
     - +17.1
     - +2.5
   * - capture
     - +17.9
     - +17.1
     - +2.5
   * - shift
     - +1,582.0
     - +7.5
     - +2.5

The shift figures now include the paths from ``scan_en``, which the shift
SDC leaves free with the 350 ps budget of the views (run record The
internal scan enable's change in shift timing).

Stamps
------

The first final stage of this run was stopped at the ECO's end, because
the shift SDC and the routed report had changed. The synthesis stamps then
turned out to hash every mode SDC, though synthesis reads only the flow
SDC, so a change of the shift SDC would have rebuilt the tile from
synthesis. The stamps now hash the flow SDC alone. The RTL, flow SDC and
scripts of synthesis to the ECO had not changed since the run began
(``git diff`` against commit 7f2ef02), so those stages' stamps were
computed again under the new definition and the run went on from the final
stage.

Sign-off
--------

``make tile-signoff SIGNOFF_ARGS=--record`` from the project's build
folder, beside the scratch top placement at 4 threads::

   figures: bench_throughput=0.7269 bench_latency_cycles=10 synth_cells=17824 die_area_um2=7278.3 core_area_um2=6867.8 cell_area_um2=3586 wire_length_um=1.0812e+05 power_mw=8.1991 period_ns=0.941 setup_slack_ns=0.017906 hold_slack_ns=0.002484 timed_endpoints=32495 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS altay_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The run took about 17 minutes. Port register skew on ``clk`` is 32.9 ps at
SS against 47.05 ps, clock slew 46.4 ps at TT against 60 ps, and the static
drop 0.227% on VDD and 0.162% on VSS against the tile's 0.4% share. The
timed endpoints rose from 27,894 to 32,495, mostly the scan enable's
paths in shift mode. Its figures replace tile route-7's in
``runs/signoff.csv``.

Own checks
----------

``make check-scan-shift-tile check-four-state-tile check-utilization`` on
the final database::

   scan_shift_simulation PASS: altay_tile, 4 of 4 chains flushed (4462 flops), 2248 shift edges a chain, 2256 clk cycles, 0 misclocked flops, 0 port faults, 0 misplaced flops
   four_state_reset PASS: altay_tile gate level, 13 of 23 control bits unknown before reset, 64 cycles checked from edge R+8, 0 with rx_credit, tx_valid, req_valid, credit_out, drop, idle unknown, all known from edge R+0
   PASS tile utilization 52.5% of 6867.8 um2 core (3586.0 um2 of cells and taps, stage 6_final), target 50.0 to 54.0%

What was not run
----------------

The tile's global route check still leaves scan enable pins out of its
worst slack, and its flow SDC keeps the single-cycle check of ``scan_en``;
both are inputs of stages before the ECO and wait for the next layout. The
checks that need the top (SLVT share, idle power, IR, flat timing) were not
run, since the top has not been laid out on this RTL.
