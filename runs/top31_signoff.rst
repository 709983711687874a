Sign-off of top-31 and the port budgets it asked for
====================================================

Top-31 is the present RTL routed in the project's build (run record Hold
repair at the top's tree stage). This record covers its whole sign-off,
the constraint changes that the flow's reports and the sign-off called
for, and the project's own checks on its final database.

The whole sign-off
------------------

``signoff run signoff/altay_rtr.toml --record -j 4`` ran from a clone of
commit 92bd2ee whose build folder is the project's, on routed top-31 and
the views of tile route-7, from 17:47 to 19:52 (2 h 05 min, 17.9 GB peak), with the tile's
sign-off report of route-7 from before the allocator change. Verdict::

   SIGNOFF FAIL altay_rtr (not signed off): 18 passed; failed: equiv, sdc, levels;
   open: size, routing, drc, lvs, slack, clocks, electrical, goals

Its figures are in ``runs/signoff.csv`` (``--record``).

===========  ============================================================
group        result on top-31 (top-28's run in brackets)
===========  ============================================================
size         55,599 cells without buffers and ties against 36,000 (55,674)
equiv        7,382 of 7,453 registers differ (passed); see below
sdc          ``input_delay/func`` and ``/capture`` on scan_in[0..31]; see
             below (passed)
levels       the tile's report of route-7 predates ``rtl/input_row.sv``
             and ``rtl/switch_allocator.sv`` (passed)
routing      19,243 shorts and 36 rule items in the router check, such as
             12,327 end-of-line keep-outs on M2 (88,523 violations)
drc          20 rules that stock blocks keep on 257 of 1,281 windows, the
             most M4.S.2 with 3,367 markers (M4.S.2 5,311)
lvs          1,816 shorts in the GDS trace, VDD to VSS among them (2,034)
slack        setup -277.8 ps at SS in func and capture (3,417 endpoints,
             ``bus[375]`` into ``g_tile[4].u_tile/bus_in[375]``), -56.9 ps
             at TT; shift setup -178.8 ps at SS; hold -43.9 ps at SS and
             -43.5 ps at FF in func (182 endpoints at FF, ``bus[447]`` into
             ``bus[378]``'s SI); shift hold -154.3 ps at SS and -112.9 ps
             at FF (``node_x[2]`` into ``g_tile[0].u_settings``, 1,478
             endpoints at FF) (-523.8 ps setup, -302.5 ps hold)
clocks       port register skew 61.0 ps at SS in func against 47.05 ps
             (``bus[592]``), 162.1 ps in shift (``scan_phase``); clock slew
             175.5 ps at TT at ``u_clock_root.shift_open[2]`` against 60 ps
             (34 of 7,449 pins) (91.5 ps, 196.6 ps)
electrical   slew over 0.32 ns at 836 pins at SS (477 at TT, 478 at FF),
             worst 0.504 ns; ``scan_out[32]`` to ``[34]`` have no port
             buffer (779 pins; the ports passed)
goals        throughput 0.7243 against 0.8 (the same)
===========  ============================================================

Every other group passed: lock, structure, placement, design, crossings,
bench, coverage, grid, macros, power (134.7 mW), parasitics, corners, ir,
rtl, gatesim (20 of 20), mutants (2 of 2, 6,304 s), exceptions and
constrained. The tile's own sign-off ran again afterwards on the present
RTL (see below).

The scan_in budget, tried and taken back
---------------------------------------

The flow's routed report of top-31 gave -487.0 ps of setup at SS in func
on the tiles' chain inputs (``g_tile[3].u_tile/scan_in[0]``). Their
minimum input delay counts from the group gate's output (commit c2117dd,
for shift hold), their maximum from the mean of the top's registers,
about 455 ps later at SS, and the hold chains sized at FF (21 buffers on
``scan_in[26]``) took the setup at SS. Commit 92bd2ee counted the maximum
from the group gate as well, in the func, capture and flow SDCs; read on
routed top-31 the inputs then had +19.2 ps, and the whole sign-off above
ran with it. Its ``sdc`` group failed ``input_delay/func`` and
``input_delay/capture``::

   fail input_delay/func: scan_in[0], scan_in[16], scan_in[17] and 5 more:
   [-0.4549, 0.01565] ns against the mean clock arrival at SS
   (min at most 0, max at least 0.4705)

The locked port budget counts from the mean clock arrival at the
registers, so the maximum must stay 470.5 ps after the mean; commit
fe84911 takes the change back (func and capture as before, the flow SDC
as at c2117dd). The sign-off figures of this run for func and capture
setup (-277.8 ps, ``bus[375]`` into ``g_tile[4].u_tile/bus_in[375]``)
therefore rest on the withdrawn budget for these 32 inputs; with the
locked one they read -487.0 ps there (flow's report).

Why the flow had not seen the miss: in the flow SDC since c2117dd the
minimum of these inputs named the gate as reference pin after the
maximum had named the mean's register, and OpenSTA keeps one reference
pin for a port's delays on one clock edge, so the maximum moved to the
gate as well, with or without ``-add_delay``. On routed top-31 (one
session an SDC, SS)::

   flow SDC:        g_tile[6].u_tile/scan_in[2] (altay_tile) 1367.21 1318.32   48.89 (MET)
   functional SDC:  g_tile[6].u_tile/scan_in[2] (altay_tile) 1367.21 1825.50 -458.29 (VIOLATED)

with the same mean clock arrival, 684.2 ps, in both. The tree stage sized
its hold chains against the first. Commit 3852254 counts both ends from
the mean in the flow SDC again, as the functional SDCs and flat timing
do.

The two budgets of these inputs cannot both be met on the tile's views.
In shift mode sign-off counts a chain input from the mean arrival of its
shift clock's registers, and ``shift_clk0`` to ``shift_clk3`` reach no
register of the top, only the tiles, whose registers the views hide: the
mean falls back to the clock's own edge at the group gate's output
(227.3 ps at SS). The tile's view holds ``scan_in`` 239 ps after its
``clk`` pin at SS, which the tree reaches at 264.4 ps, so hold at SS
needs at least 284 ps from the port to the tile's pin. In func the input
may change 470.5 ps after the mean (682.2 ps at SS) and the same view's
setup leaves a required time of 1,367.2 ps, so setup at SS allows at most
214.5 ps. Counted flat, from the tiles' own registers, the shift minimum
lies some 450 ps later and both fit. This stands in ``signoff/pending``
as a tool row; flat timing (``make check-flat-timing``), which reads the
same SDCs on both netlists and finds the tiles' registers, judges these
inputs instead.

The straps', the reset's and the link inputs' minima in shift mode
------------------------------------------------------------------

In shift mode the core's registers run on the shift clocks, and clk keeps
only the root's own registers (stagger ring, test control synchronizers,
reset synchronizer), so ``at_mean_arrival clk`` there picks a register
some 150 to 300 ps ahead of the core's registers, from which the
functional budgets count. Every input minimum counted from it read short
of hold in the sign-off of top-31 at SS::

   fail hold/shift/SS: -0.15431 ns (at least 0),
   node_x[2] to g_tile[0].u_settings.node_x[2]$_DFF_P_/D; 1326 of 26014 endpoints miss

with ``rst_n`` into ``u_reset_sync.u_sync.stage1`` at -141.3 ps and the
link inputs (``g_tile[0].u_tile/rx_head[1]``) at -107.8 ps. Commit 792e1a4
counts the straps' and the reset's minima from
``at_mean_arrival shift_clk0_top``, the top's group, which clocks
``tile_settings`` and the registers that the reset synchronizer releases;
in the flow's reports of routed top-31 they then hold with +24 ps or more
at SS. The link inputs face only the tiles. Counted from each tile's
shift clock with ``at_mean_arrival``, they read -320.9 ps at SS (the
ideal edge, as above); counted on that clock from the top's registers'
mean (commit 1e1a3ae) they held with +24.4 ps at SS and +4.2 ps at FF,
but such a minimum stands about 0.7 ns above the edge that the ``sdc``
check takes as that clock's mean, so commit fe84911 took it back too
(not run through the check). They stay as the tool row above describes.
In flat timing of top-31 the worst shift hold paths are the bus stages'
scan inputs (-43.9 ps at SS, -43.5 ps at FF); its report lists only the
worst paths, so whether a link input is among the 263 endpoints failing
at FF was not read.

Slack of top-31 on the present constraints
------------------------------------------

``signoff run signoff/altay_rtr.toml --only sdc,slack -j 4`` ran again on
the same top-31 files from a clone of commit 1e98192 (the SDCs of
3852254)::

   fail setup/func/SS: -0.48697 ns (at least 0), scan_in[12] to g_tile[3].u_tile/scan_in[0]; 3449 of 26005 endpoints miss
   fail setup/func/TT: -0.17843 ns, scan_in[12] to g_tile[3].u_tile/scan_in[0]; 35 of 26005 endpoints miss
   fail setup/func/FF: -0.012128 ns, scan_in[12] to g_tile[3].u_tile/scan_in[0]; 22 of 26005 endpoints miss
   fail hold/func/SS: -0.043851 ns, bus[447]$_DFF_P_/QN to bus[378]$_DFF_P_/SI; 23 of 25999 endpoints miss
   fail setup/shift/SS: -0.17876 ns, g_bus[0].u_bus_stage.resp_word[0]$_DFF_P_/QN to g_tile[1].u_tile/node_x[0]
   fail hold/shift/SS: -0.1078 ns, rx_head[1] to g_tile[0].u_tile/rx_head[1]; 1319 of 26014 endpoints miss
   fail hold/shift/FF: -0.080077 ns, tx_credit[2] to g_tile[0].u_tile/tx_credit[2]; 1471 of 26014 endpoints miss

(29 of 45 items passed; each miss fell under its row in
``signoff/pending``, the shift hold items under the tool row.) The
straps' and the reset's shift hold misses are gone; the link inputs are
now the worst shift hold endpoints. The ``sdc`` group of the same run,
which judges the straps' new shift minima against the mean clock arrival,
had not finished its audit sessions after 45 minutes and was stopped when
this record was written; its verdict on the present SDCs is not known.

Equivalence with the scan enable held
-------------------------------------

The ``equiv`` group failed on top-31 with 7,382 of 7,453 registers'
next states different from the synthesized netlist. The final netlist has
exactly 7,382 scan flops, all with SE on ``internal_scan_enable``, the
AND of the sequencer's shift flag and the synchronized ``test_mode``,
both registers, so holding ``scan_en`` at 0 alone does not make SE 0
there (top-28 passed with the same structure; why it did is not known).
The ``rtl`` group (final netlist against the RTL) passed 6 of 6 in the
same run, and ``gatesim`` 20 of 20. Commit 3fd3138 holds ``SDFH*/SE`` at 0
beside ``scan_en`` in ``[[inserted]]``, which is the functional mode that
the comparison is for; ``signoff run --only equiv`` then passed 6 of 6 on
the same files in 47 s.

Flat timing and the tile's timing views
---------------------------------------

``make check-flat-timing`` could not finish func and capture with the
SDCs of 92bd2ee: it reads the netlists' escaped names, in which the
bracketed gate pattern matched no pin. Commit 89346c3 names the gate pins
with one-character wildcards, as the shift SDC already did. Flat timing
of routed top-31 with tile route-7 (``scripts/flat_timing.sh``; func and
capture run again alone on the SDCs of fe84911, shift from the whole run
on those of 3fd3138, whose shift SDC counted the link inputs' minima as
in 1e1a3ae):

=========  ==========  ============  ==========================
mode       corner      setup WNS     hold WNS (failing)
=========  ==========  ============  ==========================
func       SS          -486.0 ps     -96.4 ps (236)
func       FF          +0.6 ps       -93.8 ps (1,282)
shift      SS          -239.6 ps     -43.9 ps (23)
shift      FF          +173.9 ps     -43.5 ps (263)
=========  ==========  ============  ==========================

Capture gives the same figures as func. With the withdrawn scan_in
maximum, func read -344.1 ps at SS. The shift rows were not run again on
the present shift SDC.

Skew for clk is 406.5 ps at SS (register clock latency 427.0 to 833.5
ps), for ``shift_clk0`` 302.8 ps and for ``shift_clk1`` to ``shift_clk3``
183.0 to 188.5 ps, against 100 ps. The worst flat hold path runs from a
tile's input slot through one gate and its output buffer into the top's
bus stage (``g_tile[2]...slot[2][419]`` to ``bus[419]``): 58 ps of data
delay after a tile register clocked at 362.4 ps, against a top register
clocked at 515.2 ps. The tile's fast view gives that output
(``bus_out[123]``) one clock-to-output arc of 533 to 545 ps, its longest
path, so timing on the views, in the flow and in sign-off alike, does
not see the short path. Hold across the tile's outputs therefore needs
the flat view, or views with both arcs; neither is done yet.

The project's other checks on top-31
------------------------------------

On the final databases of tile route-7 and top-31:

- ``make check-slvt``: 10.3% SLVT of 272,433 cells (tile 6.0%, top
  20.5%), limit 32%: PASS.
- ``make check-idle-power``: idle 14.78 mW is 9.5% of the power virus's
  156.34 mW at TT, limit 15%: PASS.
- ``make check-shift-ir``: VDD 2.48% (tile 0.23%, top 2.26%), VSS 2.84%
  (tile 0.19%, top 2.65%) at group 0's current, within the block's 3% and
  over the top's 2.0% share on both rails: FAIL.
- ``make check-functional-ir`` was not run on top-31; its figure is still
  routed top-23's.

The tile's sign-off on the present RTL
--------------------------------------

The top's ``levels`` group failed because the tile's report of route-7
predated ``rtl/input_row.sv`` and ``rtl/switch_allocator.sv``, which its
sources list too. ``signoff run signoff/altay_tile.toml --record -j 2``
ran again on route-7 from a clone of commit fe84911 (30 min 21 s)::

   SIGNOFF PASS altay_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

with the same figures as before (setup +16.5 ps, hold +3.6 ps, 17,383
synthesized cells, 8.21 mW).
