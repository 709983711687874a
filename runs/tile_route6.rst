Tile route-6: the larger input unit in a taller outline
=======================================================

The input unit now announces at most two packets per VC to the allocator
and holds later flits back, with a queue of the waiting heads' route codes
(specification, Input unit). That made the tile larger: 17,383 cells at
synthesis against 14,861, and 2,945 um2 of cells and taps placed in the
43.2 um outline, which is 49.6% against the placed window of 40.7 to 43.9%
(the routed target of 50 to 54% less the 23% that the tree, hold buffers
and repair add). The next heights on the 4.32 um grid are 47.52 and 51.84
um, and only the second lands in the window, so the tile is now 147.744 x
51.84 um (``flow/tile/config.mk``; derivation in the tile budgets). The
width and the pin plan did not change. Tile route-6 took this RTL from
synthesis to its views on a scratch copy, 4 threads, with the flow as it
stands.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (taps)
     - Utilization
     - Note
   * - synthesis
     - 17,383
     - -
     - 4,448 flops (4,044 before)
   * - placement
     - 18,347 (647)
     - 40.9%
     - inside the placed window
   * - routed, final
     - 23,669 (647)
     - 49.7%
     - 7,654 buffers; 0.3 points below the 50 to 54% target

The hold ECO found 21 hold misses after routing (worst -27.7 ps, counted
against its 6 ps margin) and left one below that margin::

   routed: setup WNS 17.9 ps, hold WNS -27.7 ps, 21 hold endpoints failing
   after the swaps: setup WNS 17.9 ps, hold WNS -16.8 ps, 6 hold endpoints failing
   after the buffers: setup WNS 20.1 ps, hold WNS -2.0 ps, 1 hold endpoints failing

The flow's own per-mode timing of the final tile gives:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at SS (ps)
     - Hold WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - func
     - +28.2
     - +13.0
     - +2.1
   * - capture
     - +28.2
     - +13.0
     - +2.1
   * - shift
     - +1,596.0
     - +20.0
     - +5.5

The routed utilization misses its window by 0.3 points, because the routed
tile gained less than the 23% allowance (23,669 cells of 3,574 um2 against
2,945 um2 placed, 21%). A width two or four sites narrower would land
inside, but changes the bit-column pitch of the spine-edge pins, and was not
tried. Sign-off of this tile is in the section below.

Sign-off
--------

``signoff run signoff/altay_tile.toml`` on this tile passed every item but
``record``, whose figures were those of tile route-5 (latency 9, synthesis
14,861 cells, core area 5,974.8 um2 and so on). Run again with
``--record``, which writes ``runs/signoff.csv``, it reads::

   figures: bench_throughput=0.7243 bench_latency_cycles=10 synth_cells=17383 die_area_um2=7659 core_area_um2=7232.6 cell_area_um2=3573.8 wire_length_um=1.0795e+05 power_mw=8.0316 period_ns=0.941 setup_slack_ns=0.02818 hold_slack_ns=0.002096 timed_endpoints=27894 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS altay_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup slack is +28.2 ps and hold slack +2.1 ps. The project's own checks
(scan shift simulation, four-state reset, SLVT share, idle power, IR) were
not run on this tile. The RTL it was built from differs from the present
RTL only in the top's allocator rows (the VC allocation pick), which the
tile does not contain.
