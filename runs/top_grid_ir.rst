Top power grid
==============

The project's IR scripts put the top's share of the static drop over its
budget. This study looked for where the drop comes from and changed the
top's grid. It used a saved copy of the placed top-10 (commit 765598c) and
the routed tile of route-5, with estimated parasitics and no clock tree,
through ``make check-idle-power check-shift-ir check-functional-ir`` with
``TOP_ODB`` pointing at the copy and ``TOP_SPEF=estimate``, 3 threads. The
new grid was built on a copy of that placement by removing the supply's
special wiring and running pdngen with the new ``flow/top/pdn.tcl``. The
flow has since built the grid through placement once, in the landing
checks on commit 4bed358 (112,237 cells placed, floorplan check passed),
but no IR figure comes from that run.

A fault in the IR script
------------------------

``scripts/ir_scaled.tcl`` reads no Liberty, so ``set_layer_rc -resistance
0.01`` was taken in ohm per metre and M8 and M9 came out at 4e-10 ohm a
square instead of 0.4. Spreading from the bumps was never counted. The
script now sets its units to kohm and um first, which gives 0.400 ohm a
square. Every earlier top figure of ``shift_ir`` and
``functional_ir_scaled`` was low by the M8/M9 share, 7 to 10 mV in the
functional case and about 17 mV in the allocator region in shift.

Where the drop was
------------------

The drop maps put the worst drop on the first and last spine rows along
the tile edges, between x = 130 and 520 um, where abutting bus drivers
(BUFx10, BUFx6f, about 14 uW each) sit. At the functional VSS peak
(214.4, 48.6 um, 24.6 mV) about 61% of the drop lay along the M1/M2 rail,
which ran up to 5.4 um to a via stack, 33% in the stack (6.2 mV in its
single V5 cut) and 1.4 mV in M7. The grid also broke the deck's V6 cut
spacing: the M2 to M7 stacks had V6 arrays at a 66 nm pitch, 34 nm apart
against 45 nm (V6.S.1-2-3), on every rail.

The new grid
------------

* M7 straps 0.288 um wide every 5.4 um per rail, in place of 0.544 um every
  10.8 um. Rail spans halve, and each stack carries half the current.
* ``-cut_pitch 0.078`` on the M2 to M7 stacks, for the V6 spacing.
* M8 and M9 straps at the kit's widest, 2 um at a 6 um pitch, in place of
  1.6 um at 10 um. They carry no signals.

.. list-table:: Top's share of the drop, VDD / VSS, M8 and M9 at 0.4 ohm a square
   :header-rows: 1

   * - Check
     - Old grid
     - New grid
     - Top's budget
   * - functional, 1.25 times the power virus
     - 3.76% / 4.31%
     - 1.68% / 1.94%
     - 2.5%
   * - shift, group 0's one-group current
     - 3.96% / 3.69%
     - 1.73% / 1.78%
     - 2.0%

The tile's shares stay at 0.21% / 0.28% (functional) and 0.16% / 0.19%
(shift), so the totals become 1.89% / 2.22% and 1.89% / 1.97% against 3%.
With the old, faulty resistance the same runs read 2.69% / 3.52% and
2.73% / 2.39% before and 1.25% / 1.60% and 1.13% / 1.21% after. The old
grid's shift figure on this copy (2.73% / 2.39%) differs from the earlier
record's 2.09% / 2.68%, and the cause was not found.

Tracks taken over the spine, at minimum width and spacing: M3 11.7% (was
10.7%), M5 12.4% (10.4%), M7 11.8% (10.7%); the stack pads cut the same
655 M4 and 819 M6 tracks as before, with free runs of 5.1 um between them
instead of 10.1 um. Straps of 0.416 um gave nearly the same drop and took
about 15% of M3, M5 and M7.

Not checked: global or detailed routing with the new grid, since the
placement was made with the old one; a full-die DRC (the platform's
KLayout deck ran on a 22 x 12 um window of supply shapes only, where the
V6 spacing markers of the old grid are gone and the via-width classes
V7.M8.AUX.2 rose from 588 to 1,648 markers, which sign-off has not yet
judged); the single V5 and V6 cuts per stack, which now set the stack's
resistance. The shift figure depends on where the clock root's top gate
(241 uA at one node) lands: it sits near a strap here, and halfway between
two it would read about 1.9 to 2.0% for the top.
