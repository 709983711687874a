Hold and slew ECO on the routed top (top-32)
============================================

Routed top-31 left hold short in func by up to 43.9 ps at SS and FF (the
bus stages' scan inputs behind their clock gates), 836 pins over the
320 ps slew limit at SS, and ``scan_out[32]`` to ``[34]`` without a port
buffer (sign-off of top-31, run record Sign-off of top-31 and the port
budgets it asked for). The top had no stage after detailed routing that
could mend them. Commit 4f2c4a4 adds one, ``make top-eco``, between
detailed routing and fill (``flow/top/hold_eco.tcl``):

1. the routed database (kept by the routing stage as
   ``5_2_route_detail.odb``) is extracted in a session of its own, as in
   the tile's ECO, since extraction drops the router's min-area patches;
2. the ECO session times those wires at both corners with the flow SDC,
   gives every output port that no buffer of its own drives a
   ``BUFx4f_ASAP7_75t_R``, runs ``repair_design`` and then
   ``repair_timing -hold`` with the flow's margins (hold 6 ps, setup
   10 ps), and legalizes the new cells among the others;
3. every signal and clock net loses its wires, global route adds the new
   nets incrementally, and the detailed router runs with the routing
   stage's settings (two passes on the congested top);
4. the router's violations are counted as after routing, and the fill and
   final stages follow as before.

A first trial with the old cells locked during legalization stopped with
DPL-0033: 9 of the 453 new cells found no place in the allocator region.
Since every net is routed again anyway, the stage now lets the old cells
move aside.

Top-32
------

Top-32 is routed top-31's router result (``5_2_route_detail.odb``, built
by the flow of commit e33f74c) taken through the ECO and final stages of
commit fe84911 in a scratch build folder, at 8 threads. The earlier
stages' stamps there were rewritten by hand so that make would not
rebuild them: their results are top-31's, not a rebuild with the SDCs of
that commit. The ECO therefore read the flow SDC of fe84911, whose
maximum on the tiles' chain inputs had moved to the group gates (see the
sign-off record of top-31; corrected in commit 3852254). A first attempt
was killed by the kernel for memory at 37.4 GB in the router's first pass
while the tile's sign-off and a flat timing run had just started beside
it; the stage was run again from its start, and the tile's sign-off
ended early in that run's detailed routing.

The ECO session (``5_2_hold_eco.rpt``), on the extracted wires of top-31
at both corners::

   routed: setup WNS -277.8 ps, 3667 setup endpoints failing, hold WNS -43.9 ps, 214 hold endpoints failing, 841 pins over the slew limit
   port buffers added: 3
   after slew and capacitance repair: setup WNS -277.8 ps, 3657 setup endpoints failing, hold WNS -43.9 ps, 214 hold endpoints failing, 508 pins over the slew limit
   after hold repair: setup WNS -277.8 ps, 3884 setup endpoints failing, hold WNS 6.0 ps, 0 hold endpoints failing, 508 pins over the slew limit
   cells added: 456
   nets routed again: 84647

``repair_design`` found 510 slew violations, resized 25 cells and put 31
buffers on 491 nets; hold repair found 464 endpoints under the 6 ps margin
and put in 422 buffers. Nets that the repairs split keep no extracted
parasitics until the end, so the slew count after repair (508) and the
setup endpoint count are estimates. Legalization moved cells by 2.5 um at
most (544 um in all). The router's first pass left 118,435 violations
(top-31's first pass: 123,727).

ECO_RESULTS
