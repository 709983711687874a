Allocator with VC allocation ahead of switch allocation
=======================================================

Review case A4 asked for a different allocator organisation, because the
two-cycle allocator with per-flit records put the top at 82,572 cells and
its spine could not be routed (run top-11). The new organisation is
described in the specification (Switch allocator) and reviewed in the
review table (cases B1 to B7). In short: each input VC's record holds its
front packet and the packet behind it instead of every flit, a head first
takes its downstream VC in a VC allocation stage (round robin over the
inputs at each output, one VC per input and output at a time), and the
switch allocation loop reads one registered bit per row and column from the
output side. The tile's input unit announces at most two packets per VC to
the allocator, so the records never overflow and the link protocol is
unchanged. The runs below were made on scratch copies of the repository
with the old tile abstract (the tile's ports did not change), 8 threads.

Single-cycle loop (top-12)
--------------------------

The first form kept the switch allocation loop in one cycle, as the plan
asked. It synthesized to 48,408 cells and passed the bench, but placed it
missed by 1.8 ns::

   detailed place report_wns
   wns max -1796.15
   tns max -4949110.00

The worst path starts at a row's record, reaches the array after 598 ps
(request logic and four wire buffers), crosses the 17 diagonals by 1,270 ps,
and then needs another 1,400 ps to reach the output control of the granted
column, update its credits and register the next ready bit. The rows' path
from the grant back into their records is about as long (-1,586 ps). The
array alone is not the problem, the two long wires into and out of it are.

Two-cycle loop (top-13, top-14)
-------------------------------

The loop now spans two cycles. The rows and output controls register the
wavefront's requests, the wavefront registers its grants, and the next
cycle takes the grants into the records and credits. A request made while
a grant is still in the wavefront is marked conditional where that grant
would make it wrong (one flit or one credit left), and the array withdraws
it if the grant came. Port to port the flit takes 10 cycles instead of 9,
and the allocator 4 cycles, which is the requirement's limit.

Top-13 placed at -317.2 ps. Its worst paths ran from the configuration
response queue through every row's VC allocation pick, and from the VC
allocation grant back into the rows' next pick. Top-14 makes the pick from
the records without this cycle's VC allocation grant (the request in VC
allocation counts as an owner and is not asked again) and lets a response
be picked only while it is not being granted:

.. list-table::
   :header-rows: 1

   * - Run
     - Loop
     - Synthesized cells
     - Placed cells (buffers)
     - WNS (ps)
     - TNS (ps)
   * - top-10 (record Top with a taller spine)
     - two cycles, per-flit records
     - 82,572
     - 111,938
     - -629.4
     - -305,282
   * - top-12
     - one cycle
     - 48,408
     - 73,836 (28,964)
     - -1,796.2
     - -4,949,110
   * - top-13
     - two cycles
     - 51,128
     - 75,588 (28,067)
     - -317.2
     - -268,158
   * - top-14
     - two cycles, pick without the VC allocation grant
     - 53,422
     - 78,670 (29,288)
     - -227.7
     - -141,793

In top-14 every path group of the allocator still misses: the registers
of the next wavefront's requests (-227.7 ps, grant register to row update
to request register), the rows' records (-180.6 ps), the output controls'
owner rows (-126.0 ps) and the wavefront's grant registers (-88.8 ps).
Each has one long wire between the array and the rows or output controls
and about 400 ps of wire buffers.

Global routing of top-14 overflows by 138,200 against 983,965 for top-10::

   Layer   Resource   Demand    Usage   Overflow
   M2       1900639    752353   39.58%     62257
   M3       2271551    930499   40.96%     13730
   M4       1848230    784658   42.45%     42303
   M5       1680162    532351   31.68%      1822
   M6       1272822    387317   30.43%     17958
   M7       1128361    123500   10.95%       130
   Total   10101765   3510678   34.75%    138200

The congestion map shows the allocator's region (120 x 94 um, sized for
the synthesized allocator at 50%) full, with the spine's flanks at 70 to
90% where the buses enter it. Placement adds about 25,000 repair buffers,
most of them in the region.

A wider region (top-15)
-----------------------

Top-15 sized the region at a density of 0.35 instead of 0.5, which made it
171 x 94 um. Both figures got worse: placed WNS -389.8 ps (TNS -340,909 ps,
81,196 cells) and a global route overflow of 159,448 (M2 85,244, M4 41,047,
M6 16,941, M3 15,095). The congestion map shows the wider region as full as
the narrow one, so the overflow comes from the allocator's own wiring
(the records moving from row to row, and the 17 x 17 request, grant and
ready bits) and from the repair buffers, not from the region's density. The
density stays at 0.5.

The committed design (top-16)
-----------------------------

Top-16 took the committed RTL (before the last change to the rows' VC
allocation pick, which gives the same requests) through synthesis,
placement and global routing in the project's own build, with the views of
tile route-6 (51.84 um tall), 6 threads. It is markedly worse than top-14:

.. list-table::
   :header-rows: 1

   * - Run
     - Tile views
     - Synthesized cells
     - Placed cells (buffers)
     - WNS (ps)
     - TNS (ps)
     - Overflow
   * - top-14
     - route-5, 43.2 um
     - 53,422
     - 78,670 (29,288)
     - -227.7
     - -141,793
     - 138,200
   * - top-16
     - route-6, 51.84 um
     - 55,240
     - 81,334 (30,203)
     - -843.5
     - -1,285,639
     - 1,159,541

The worst path of top-16 runs from a row's VC allocation request through
an output control's VC allocation and back into the rows' conditional
requests (20 cells and 8 wire buffers). Overflow is on M2 (484,965), M4
(281,885), M3 (191,886) and M6 (122,647), in the allocator region, along
the spine and in the middle channel (``runs/pictures/top16_congestion.png``).
The cause of the difference was not found: the tile views, the die height
and the synthesis (55,240 against 53,422 cells) all changed between the two
runs, and no run separates them.

Function
--------

The bench passes all ten runs with seed 1, and ``test=uniform`` gives
0.7305 flits per port per cycle on top-14's RTL (0.7305, 0.7306, 0.7270,
0.7234 and 0.7259 for seeds 1 to 5, mean 0.728), against 0.7463 for the
two-cycle allocator with per-flit records. We put the loss down to the gap
after each tail (the next packet needs a VC allocation) and the pair rule,
which were not measured separately. ``test=latency`` gives 10 cycles.

The allocator model then showed that top-14's VC allocation pick could
pass over a head indefinitely: the pick left out the request in VC
allocation also when it was the row's only one, so a lone head asked only
every other cycle and could lose every time to another input's packets
(Protocol models). The pick now asks for the same head again when no other
head of the row can be picked, and drops a granted request in the next
cycle. With that change the bench passes all ten runs, and ``test=uniform``
gives 0.7243, 0.7266, 0.7396, 0.7295 and 0.7251 for seeds 1 to 5 (mean
0.729). This RTL was not placed again on the old tile abstract.

The sign-off tool's bench, coverage and mutation checks pass at both levels
(``--only lock,design,bench,coverage,mutants``). Its mutation runs before
the bench's last additions left three survivors: tile 109 (the input unit's
turn among VCs with waiting flits never moves on) and top 17 (a
first-diagonal wavefront cell passes its row token on when granted), which
new bench cases now kill (``bench_waiting_turn``, ``bench_wavefront_row_token``),
and top 109 (``clock_root``'s internal scan enable stuck at 1), which no
port shows in the RTL (README, Known weaknesses).

Not done
--------

The top was not taken through the clock tree or detailed routing with this
allocator, and its cell count misses the specification's ceiling of 24,000
by a factor of two. The protocol models were rewritten for the new
organisation (Protocol models).

Bench patches
-------------

The bench patches in ``tests/cases`` were applied one at a time to a copy
of the present RTL with ``patch -p1``, and the test that each names was
run with seed 1 (assertions built in). Each failed:

.. list-table::
   :header-rows: 1

   * - Patch
     - Test
     - First failure
   * - ``bench_waiting_turn``
     - routing
     - cycle 943, input 1's waiting-turn case left in cycles 10 13 18 19 20, expected 10 13 18 20 19
   * - ``bench_wavefront_row_token``
     - config
     - 2,585 ns, ``one_per_input`` assertion of a row
   * - ``bench_vc_reuse_gap``
     - uniform
     - cycle 157, output 7 VC 3: head 2 cycles after the previous tail
   * - ``bench_vc_detour_any``
     - routing
     - cycle 308, output 7: detour hop on VC 2
   * - ``bench_vc_plan_rule``
     - routing
     - cycle 213, input 0: packet never left on port 9
   * - ``bench_row1_config_token``
     - config
     - 2,585 ns, ``one_per_input`` assertion of a row
   * - ``bench_group_stop_credits``
     - disable
     - cycle 430, read of 0x07 returned 0xc, expected 0xf
   * - ``bench_tile_idle``
     - disable
     - cycle 754, read of 0x06 returned 0x4, expected 0x5
   * - ``bench_tile_output_quiet``
     - disable
     - cycle 754, read of 0x06 returned 0x4, expected 0x5
   * - ``bench_group3_mask``
     - test_mode
     - cycle 1947, no output of group 3 changed
   * - ``bench_group3_unmasked``
     - test_mode
     - cycle 3645, output of port 6 changed while group 3 is masked out
   * - ``bench_shift_order``
     - test_mode
     - cycle 1921, port 4 changed at edge 1 of the ring, expected 2
   * - ``bench_test_mode_gate_open``
     - test_mode
     - cycle 1947, no output of group 0 changed

Three older patches (``bench_column_lowest``, ``bench_row0_class0_head``,
``bench_row15_body``) changed lines of the per-flit allocator that no longer
exist, and were removed. These runs were made before the last change to the
rows' VC allocation pick, which touches none of the patched lines.
