Tile route-7: the tile narrowed to its utilization target
=========================================================

Tile route-6 routed at 49.7%, 0.3 points below the window of 50 to 54%
around the specification's 52%. Its routed area, 3,574 um2 of cells and
taps, asks for 6,873 um2 of core at 52%, a core width of 138.3 um at the
core height of 49.68 um. On the 0.432 um grid the tile is now 140.4 um wide
(tile budgets, Outline), 7.3 um narrower, and the height stays 51.84 um.
The RTL, constraints and flow are those of tile route-6; the pins keep their
plan and their bit-column pitch falls from 1.835 to 1.736 um. Tile route-7
ran from synthesis to its views on a scratch copy with 6 threads, before
the synthesis script gained the list of kept modules, which is empty for
the tile: the tile's synthesized netlist with the new script is the same
(compared without source paths), and the build was taken over from there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (taps)
     - Utilization
     - Note
   * - synthesis
     - 17,383
     - -
     - 4,448 flops, as tile route-6
   * - placement
     - 18,351 (647)
     - 43.1%
     - 2,942 um2, inside the placed window
   * - routed, final
     - 23,916 (647)
     - 52.5%
     - 3,589 um2, inside the 50 to 54% window (+22% from placement)

The hold ECO found 33 hold misses after routing (worst -6.9 ps against its
6 ps margin) and mended all of them::

   routed: setup WNS 13.1 ps, hold WNS -6.9 ps, 33 hold endpoints failing
   after the swaps: setup WNS 13.1 ps, hold WNS -6.9 ps, 19 hold endpoints failing
   after the buffers: setup WNS 16.5 ps, hold WNS 4.1 ps, 0 hold endpoints failing

The flow's own per-mode timing of the final tile gives:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at SS (ps)
     - Hold WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - func
     - +16.5
     - +19.9
     - +3.6
   * - capture
     - +16.5
     - +19.9
     - +3.6
   * - shift
     - +1,604.3
     - +20.4
     - +3.6

The project's scan shift simulation and four-state reset check ran on this
tile's final database (``make check-scan-shift-tile check-four-state-tile``),
and ``make check-utilization`` read its routed cell report; their results
are in the section Own checks below.

Sign-off
--------

``signoff run signoff/altay_tile.toml --record`` on this tile, from the
project's build folder, 8 threads of the machine shared with the top's
runs::

   figures: bench_throughput=0.7243 bench_latency_cycles=10 synth_cells=17383 die_area_um2=7278.3 core_area_um2=6867.8 cell_area_um2=3589.2 wire_length_um=1.0611e+05 power_mw=8.2115 period_ns=0.941 setup_slack_ns=0.016502 hold_slack_ns=0.003616 timed_endpoints=27894 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS altay_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The run took 19 minutes; ``exceptions``, ``clocks``, ``constrained`` and
``sdc`` came last. Its figures replace tile route-6's in
``runs/signoff.csv``. Setup slack is 11.7 ps smaller and hold slack 1.5 ps larger than tile
route-6 showed; the wire length fell from 107,950 to 106,110 um.

Own checks
----------

::

   scan_shift_simulation PASS: altay_tile, 4 of 4 chains flushed (4448 flops), 2240 shift edges a chain, 2248 clk cycles, 0 misclocked flops, 0 port faults, 0 misplaced flops
   four_state_reset PASS: altay_tile gate level, 13 of 23 control bits unknown before reset, 64 cycles checked from edge R+8, 0 with rx_credit, tx_valid, req_valid, credit_out, drop, idle unknown, all known from edge R+0
   PASS tile utilization 52.5% of 6867.8 um2 core (3589.2 um2 of cells and taps, stage 6_final), target 50.0 to 54.0%

The same two simulations passed on tile route-6's database earlier in this
revision. The checks that need the top (SLVT share, idle power, IR, flat
timing) are in the run record Allocator paths and layout at the placed
top.
