Top-33: the present constraints from synthesis, and the ECO with the tiles' shortest arcs
=========================================================================================

Top-33 is the top rebuilt in the project's build folder at 8 threads on
the views of tile route-7: synthesis to detailed routing by the flow of
commit cd7a377 (the flow SDC counting the tiles' chain inputs' minimum and
maximum from the mean again), then, restarted at commit 202d4f1 once
detailed routing had ended, the ECO stage with the tiles' shortest
clock-to-output delays (run record Tile outputs' shortest paths in the
top's hold repair) and the final stage. On restart the stamps showed that
only the ECO and final stages' inputs had changed. No sign-off and no
flat timing have read top-33 yet.

Up to detailed routing
----------------------

Placement and the clock tree gave the same tile and top latencies as
top-31 (``4_1_cts.log``: tiles 6.8 to 23.8 ps ahead of the top's
registers at SS), and the tree stage's setup repair took 3,000 s. Global
route (``route_check.rpt``)::

   MISS global route overflow 10 (M1 0, M2 0, M3 0, M4 1, M5 0, M6 9, M7 0)
   slow corner: setup WNS -182.1 ps, hold WNS -14.1 ps
   fast corner: setup WNS 183.2 ps, hold WNS -27.5 ps

Detailed routing, two passes (``route_violations.rpt``), 5,427 s and
33.0 GB at its peak::

   detailed route: 2 passes, violations after each: 126778, 79426

The ECO
-------

The ECO session read that result's extraction at both corners with the
flow SDC (``5_2_hold_eco.rpt``)::

   routed, on the views' arcs: setup WNS -266.9 ps, 3751 setup endpoints failing, hold WNS -46.7 ps, 188 hold endpoints failing, 896 pins over the slew limit
   tile arcs given their shortest clock-to-output delay as minimum: 11104
   routed: setup WNS -266.9 ps, 3751 setup endpoints failing, hold WNS -95.4 ps, 1006 hold endpoints failing, 896 pins over the slew limit
   port buffers added: 3
   after slew and capacitance repair: setup WNS -266.9 ps, 3744 setup endpoints failing, hold WNS -95.4 ps, 1007 hold endpoints failing, 601 pins over the slew limit
   after hold repair: setup WNS -266.9 ps, 3751 setup endpoints failing, hold WNS -34.3 ps, 18 hold endpoints failing, 601 pins over the slew limit
   cells added: 3709
   nets routed again: 83971
   routed again: setup WNS -2310.8 ps, 5159 setup endpoints failing, hold WNS -15.6 ps, 9 hold endpoints failing, 958 pins over the slew limit

So the functional setup WNS of routed top-33 before the ECO was
-266.9 ps, 221 ps better than top-31's -487.0 ps on the flow's reports
(the chain inputs' budget counted from the mean again). Hold repair put
in 3,673 buffers (``RSZ-0032``) and stopped with 18 endpoints short, the
worst ``bus[287]$_DFF_P_/D`` at -34.3 ps (``RSZ-0064``); why it could not
go further was not read. The ECO's new route took two passes
(``eco_route_violations.rpt``: 113,946 then 59,753 violations, against
79,426 before it), 1 h 29 min and 37.2 GB at its peak.

After the new route and its extraction, setup fell to -2,310.8 ps. The
worst path, read from the ECO's database and extraction in a scratch
session (flow SDC, both corners)::

   credit_max[3]$_SDFFE_PN0P_/QN            849.0
   place44419/Y (BUFx3_ASAP7_75t_L)          905.5   fanout 2, 131.1 fF
   _10084_/A (INVx1_ASAP7_75t_R)            2242.9   wire 1,337.4 ps, slew 4,011.0 ps
   _10084_/Y                                3226.6
   ... u_allocator.g_output[0].u_output_control ...
   u_allocator.request_q[238]$_SDFF_PN0_/D  3811.6   slack -2310.8 at SS

and the slew report's worst pins are at 4,844.9 ps against 320 ps
(``_12190_/A3`` and others). A net of 131 fF whose wire alone takes
1.3 ns at SS is a long net on the thin lower layers; routed top-32 had the
same kind of miss (-2,605 ps on a 128 fF net), which had been put down to
a weak buffer that the ECO session could then use. With that cell barred
the miss came back, so the cause lies in the ECO's new route itself: the
legalizer moves old cells aside, their nets are routed again globally by
the incremental global route, and long nets can then be assigned lower
layers than before. Which layers this net took before and after the ECO
was not read (the session's per-layer query failed), so that cause is
not confirmed. Until it is, the ECO's result is worse than its input for
setup, and the stage needs either the nets' old global routes kept (only
new and resized cells' nets routed again) or a timing check of the
incremental global route ahead of the detailed router.

Final stage
-----------

The final stage ran on the ECO's result (fill, GDS, the flow's routed
timing on the views as written, each mode's SDC; ``routed_timing_*.rpt``
and ``routed_cells.rpt``)::

   func    SS: setup WNS -2310.8 ps, 4787 failing endpoints; hold WNS 5.6 ps
   func    FF: setup WNS -1553.5 ps, 1084 failing endpoints; hold WNS 2.2 ps
   shift   SS: setup WNS -1992.6 ps, 394 failing endpoints; hold WNS -306.7 ps, 1328 failing endpoints
   shift   FF: setup WNS -1553.5 ps, 257 failing endpoints; hold WNS -205.8 ps, 1328 failing endpoints
   capture as func
   cells 84146 (taps 5196), cell area 68658.0 um2, utilization 54.9%

Shift hold is 152 ps worse than top-31's on the same reports (-154.3 ps at
SS). The tree stage sizes the hold chains on the tiles' chain inputs
against the flow SDC, which now counts their minimum from the mean as the
functional budget needs, while the shift SDC counts it from the group
gate's edge; which endpoints make up the 1,328 was not read. That is the
conflict that the 'tool:' row in ``signoff/pending`` describes.
