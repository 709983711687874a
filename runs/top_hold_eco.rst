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

The new route and its timing
----------------------------

The router's two passes took 31 and 40 minutes at 8 threads (1 h 12 min
for the whole route, 37.4 GB at its peak) and left 64,900 violations
(top-31: 76,771), counted by type in ``eco_route_violations.rpt``::

   detailed route: 2 passes, violations after each: 118435, 64900
      11907  eolKeepOut on M2
      10087  Short on M3
       7808  eolKeepOut on M4
       6137  Short on M2

Timed on its own extraction at both corners with the flow SDC::

   routed again: setup WNS -2605.0 ps, 5958 setup endpoints failing, hold WNS -6.5 ps, 10 hold endpoints failing, 1164 pins over the slew limit

Hold came within 6.5 ps (10 endpoints), but setup fell from -277.8 ps to
-2,605.0 ps and slew got worse. The worst path, read on the same
database with the functional SDC at SS::

   u_allocator.push_by_row[64]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)        851.2
   place44011/Y (BUFx2_ASAP7_75t_L)                                    905.2
   wire49102/Y (HB1xp67_ASAP7_75t_R)  127.8 fF, slew 3128.3 ps        1659.5
   _16787_/Y (INVx1_ASAP7_75t_R)      slew 953.8 ps                   3530.5
   ...
   u_allocator.g_row[5].u_row/state_q[18]$_SDFF_PN0_/D  slack -2604.95

``repair_design`` had put a ``HB1xp67`` on a long wire: the ECO session
never applied the flow's ``DONT_USE_CELLS`` (``*x1p*``, ``*xp*``, scan
flops, clock gates and ``DFFHQx4``), which the stock stages each set for
themselves, so the repairs could choose from every cell. The final stage
was stopped, and top-32 is not used further. The stage now calls
``set_dont_use`` with the flow's list before its repairs (commit
c127d49).

The repair part of the mended stage was run again on the same
extracted wires of top-31, with the flow SDC of commit 3852254 (both ends
of the tiles' chain inputs from the mean), in a session that stops
before the new route (6 threads, scratch)::

   routed: setup WNS -488.0 ps, 3699 setup endpoints failing, hold WNS -43.9 ps, 214 hold endpoints failing, 841 pins over the slew limit
   cells with xp masters before: 0
   port buffers added: 3
   after slew and capacitance repair: setup WNS -488.0 ps, 3689 setup endpoints failing, hold WNS -43.9 ps, 214 hold endpoints failing, 527 pins over the slew limit
   after hold repair: setup WNS -488.0 ps, 3676 setup endpoints failing, hold WNS 6.0 ps, 0 hold endpoints failing, 527 pins over the slew limit
   cells added: 601
   cells with xp masters after: 0

(``repair_design``: 510 slew violations found, 20 cells resized, 36
buffers on 495 nets; hold repair: 562 buffers.) The setup WNS is now the
tiles' chain inputs against the locked budget, as in the functional SDC.
The mended stage has not been routed and timed yet: that is the next run,
and no sign-off has read an ECO result.
