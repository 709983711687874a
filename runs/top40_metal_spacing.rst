Metal spacing by edge length on routed top-40 and tile route-8
==============================================================

The kit's design rule manual (Table 3.12.1, M1-M3 design rules) sets the
least spacing between two M1, M2 or M3 edges by the lengths of both edges:
S.1 18 nm when both are over 36 nm, S.2 25 nm when one is 36 nm or less and
the other over 36 nm, S.3 27 nm when both are 24 to 36 nm, S.4 and S.5
31 nm when one is below 24 nm and the other below 24 nm or 24 to 36 nm,
S.6 20 nm corner to corner. The flow's KLayout deck, which sign-off's drc
runs on ASAP7, does not measure most of these gaps: its S.1 drops every
marker that touches an edge of 36 nm or less, its S.2 keeps only markers
with no edge over 36 nm (and M1's has a blank name), its S.3 and S.4-5
drop markers that touch edges of other lengths, and its S.6 drops corner
pairs near a long edge. So a gap below 18 nm at a wire's 18 nm tip or a
via's 34 nm pad end is not reported at all. On a die of over 36 windows of
10 um, sign-off also checks only a fifth of the windows (257 of the top's
1,281).

This record covers the check written for these gaps and its results on
the final GDS of tile route-8 and top-40, both built again from commit
ef96f81 at 12 threads (tile ``make tile-views tile-min-arcs THREADS=12``,
top ``make top-final THREADS=12``): every figure that both runs print
was the same as in the run record The shift flag's fall on routed top-40
and across the hierarchy, among them synthesis 71,844 cells, placement
repair rounds -0.6, +36.1 and +47.0 ps, detailed routing 145,399 then
96,074 violations, and the final stage's routed timing.

The check
---------

``scripts/metal_spacing.drc`` (KLayout, deep mode) measures, for each of
M1, M2 and M3 on the whole layout (no windows), every class of the table
against the classes it meets (projection metric for S.1 to S.5, Euclidean
with no projected overlap for S.6), and a floor class ``Mx.S.floor``: two
edges of any length closer than 18 nm, below every rule. Markers are
written flat in the top cell's coordinates.

Five classes are broken by every layout built from the kit's cells with
the flow, the flow's own example block included: gcd, built with the
stock flow (2 threads), has 138 places, M1.S.2 84, M1.S.4 19, M1.S.5 10,
M1.S.6 17, M3.S.2 8, and no other. The M1 places are V1 landings that jut
1 nm beside or about 10 nm beyond a cell pin; the M3.S.2 places are the
34 nm ends of the grid's V2/V3 pads 21 nm from an M3 wire, which the
technology LEF's end-of-line rule (below 25 nm) allows. The kit's cells
alone (the R, L and SL libraries laid on a grid) have none. As sign-off
runs the script (``[decks] own`` in both sign-off files, no variables), it
writes every class but those five, as sign-off leaves out of the kit's deck
the rules that stock blocks break. ``make check-metal-spacing``
(``scripts/metal_spacing.py``) runs it with ``-rd classes=all`` and fails
on any place in any class, the five included.

``make check-metal-spacing-case`` (and the CI step ``metal_spacing_case``)
builds a bad layout with one gap of each kind on M1 to M3 and a good one:
the check must find exactly the places listed in
``tests/cases/metal_spacing/expected_bad.txt`` on the bad one and none on
the good one, and the deck as sign-off runs it must write the same classes
less M1.S.2 and M3.S.2. It passes.

Results
-------

Places are groups of touching markers (a corner gives two). Excerpts of
the outputs are in ``runs/excerpts/top40_metal_spacing.txt``.

.. list-table::
   :header-rows: 1

   * - Class
     - gcd (stock)
     - Tile route-8
     - Top-40 (whole die)
     - of which in the tiles
   * - M1.S.floor
     - 0
     - 0
     - 252
     - 0
   * - M1.S.2 (stock blocks break it)
     - 84
     - 4,150
     - 49,956
     - 33,200
   * - M1.S.4 (stock blocks break it)
     - 19
     - 2,475
     - 26,388
     - 19,800
   * - M1.S.5 (stock blocks break it)
     - 10
     - 946
     - 10,288
     - 7,568
   * - M1.S.6 (stock blocks break it)
     - 17
     - 1,936
     - 21,586
     - 15,488
   * - M2.S.floor
     - 0
     - 0
     - 2,074
     - 0
   * - M2.S.4
     - 0
     - 0
     - 4,706
     - 0
   * - M2.S.6
     - 0
     - 0
     - 1
     - 0
   * - M3.S.floor
     - 0
     - 0
     - 4,397
     - 0
   * - M3.S.2 (stock blocks break it)
     - 8
     - 1,528
     - 19,936
     - 12,224
   * - M3.S.4
     - 0
     - 0
     - 2,258
     - 0
   * - M3.S.5
     - 0
     - 0
     - 16
     - 0
   * - M3.S.6
     - 0
     - 0
     - 3
     - 0
   * - every other class (S.1, S.3; M2.S.2, M2.S.5)
     - 0
     - 0
     - 0
     - 0

The tile, whose detailed route ended with no violation, has no place in
any class that stock blocks keep; its 11,035 places are all in the five
that gcd breaks too, and each copy of it in the top has the same ones
(8 x 4,150 = 33,200 and so on). The top has 13,707 places in the kept
classes, all at the top level (areas and router markers counted by
``scripts/metal_spacing_areas.py`` from the check's report):

- 13,368 inside the allocator region (219.456, 56.97) to (384.048,
  150.93) um, 115 in the spine's first and last rows outside it (y below
  59.1 or above 148.8 um), 220 elsewhere in the spine, 4 in the tiles'
  rows outside the tiles.
- 12,965 lie within 50 nm of a marker of the detailed router's report
  (``5_route_drc.rpt``); that report lists 45,875 markers, against the
  96,074 violations that the router's log counts after its second pass, so
  a place with no marker near it may still be one that the router counted.
- By the shapes that form the gap (matched against the GDS's wire, via and
  pin shapes by a one-off script that is not in the repository): in M2
  nearly all are between two of the router's V1/V2 via pads (4,389 of
  4,706 M2.S.4, 1,875 of 2,074 M2.S.floor); in M3 the floor places are
  router wires or vias beside the grid's V2/V3 pads (1,900 and 682) or two
  router via pads (1,692), and M3.S.4 are two router via pads (2,024 of
  2,258); M1.S.floor are router wires beside cell pins (all 252).

The eleven places given for this layout fall as follows (all within 50 nm
of a router marker; each is a place of the make check, and sign-off's own
deck, in the seed 2 run below, writes a marker of a kept class at each):

.. list-table::
   :header-rows: 1

   * - Place (um)
     - Classes found
   * - M1 (217.103, 121.843)
     - M1.S.floor, M1.S.5
   * - M1 (285.759, 139.690)
     - M1.S.floor, M1.S.4
   * - M2 (283.059, 130.059)
     - M2.S.floor, M2.S.4, M2.S.6
   * - M2 (271.346, 134.307)
     - M2.S.floor, M2.S.4
   * - M3 (17.937, 57.264)
     - M3.S.floor, M3.S.2 (a router via pad beside a grid V3 pad, spine's
       first row)
   * - M3 (48.321, 150.489)
     - M3.S.floor, M3.S.4 (spine's last row)
   * - M3 (271.188, 62.640)
     - M3.S.floor, M3.S.2
   * - M3 (270.333, 107.055)
     - M3.S.floor, M3.S.4
   * - M3 (273.932, 102.894)
     - M3.S.floor, M3.S.5, M3.S.2 beside it
   * - M3 (271.125, 74.004)
     - M3.S.floor, M3.S.2
   * - M3 (248.139, 149.985)
     - M3.S.6

Some places have no router marker near them. At (331.736, 147.420) um,
for example, the M3 wire of ``u_allocator.g_row[3].u_row/_0826_`` on the
track at x = 331.749 um passes 9 nm from the M3 pad of the grid's
``VIA34_1_4_78_78`` stack at (331.600, 147.420), and the report has no
M3 marker within 1 um. Such places were counted, not explained further.

Sign-off
--------

``signoff run signoff/altay_rtr.toml --only drc -j 4`` on this top-40
GDS, once with the default windows and once with ``--seed 2``, each about
64 minutes: SIGNOFF PARTIAL, drc open (the pending row drc) in both.

- The own deck (whole die, the kept classes) gives the same markers in
  both runs: M1.S.floor 252, M2.S.floor 2,074, M2.S.4 4,706, M2.S.6 2,
  M3.S.floor 4,401, M3.S.4 2,258, M3.S.5 16, M3.S.6 4 (markers, not
  places: a corner gives two, and a few places hold two floor markers).
- The kit's deck, on 257 of the 1,281 windows, breaks 19 rules that stock
  blocks keep, 11,284 markers with the default windows and 11,353 with
  seed 2; the largest are M4.S.2 4,044 and 4,105, M6.S.1 1,308 and 1,304,
  M5.S.2 1,266 and 1,290, M4.AUX.3 952 and 937, V4.S.1-2-3 839 and 849,
  M4.S.1 794 and 806, M6.AUX.3 532 and 522. Of the kept rules on M1 to
  M3 it breaks only M3.W.1 (26 in both). It writes no M1.S.1, M2.S.1,
  M3.S.1 or M3.S.6 marker anywhere: seed 2's windows hold the place
  (217.103, 121.843) um
  (the kit's deck writes M1.S.2, M1.S.6 and M4.S.5 markers within 1 um of
  it); both edges of that gap are 36 nm or shorter (M1.S.5), so the
  kit's M1.S.1 filter described above leaves it out.
- The tile: ``signoff run signoff/altay_tile.toml --only drc -j 8`` on
  route-8 with the own deck as committed here: drc PASS, 4 of 4 items
  (own deck 16 rules ran with no marker; the kit's deck on 36 of the 90
  windows breaks no rule that stock blocks keep, 25,401 markers in 13 that
  they break too; 179 s).

What stays open
---------------

- The top's places are the detailed router's unrepaired work: the top's
  route stops after two passes (``TOP_ROUTE_ITERATIONS = 1``) with
  96,074 violations, nearly all in the allocator region, which does not
  route clean (the pending rows routing, drc and lvs). No further pass,
  ECO or floorplan change was run for them. A clean top needs the
  allocator region to route.
- The five classes that stock blocks break (M1.S.2, M1.S.4, M1.S.5,
  M1.S.6, M3.S.2) fail ``make check-metal-spacing`` at both levels: 11,035
  places in the tile and 128,154 in the top (pending row
  ``metal_spacing``). Their M1 part comes from the V1 landings of the
  kit's via definitions on the cells' pins, the M3 part from the grid's
  V2/V3 pads; neither the flow nor the router changes them, and no fix was
  tried.
