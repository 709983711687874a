Tile outputs' shortest paths in the top's hold repair
=====================================================

The tile's Liberty views (``write_timing_model``, one session a corner)
give each output one arc from ``clk``, the longest path's. Timing on the
views, sign-off's and the flow's, then reads the longest path for hold
too. Flat timing of routed top-31 with routed tile route-7 (both netlists
and SPEFs) found 1,282 top endpoints behind tile outputs missing hold by up
to 96.4 ps at SS and 93.8 ps at FF, which the views passed (run record
Sign-off of top-31 and the port budgets it asked for).

What the views leave out
------------------------

``flow/scripts/write_min_arcs.tcl`` times the routed tile (``6_final.odb``
and ``6_final.spef``, tile route-7) at one corner a session, with the
view's SDC (``constraints/altay_tile_abstract.sdc``, no driving cell), and
writes for each of the 347 outputs the earliest rise and fall from a
``clk`` edge at the ``clk`` pin (``make tile-min-arcs``,
``build/tile/abstract/altay_tile_min_arcs_ss.txt`` and ``_ff.txt``). Two
outputs against the views' arcs (rise, the tables' first entry, ps)::

   output         SS view   SS shortest   FF view   FF shortest
   bus_out[0]     856.8     519.2         526.4     294.2
   bus_out[123]   899.5     469.5         544.8     266.4

So for these two the views overstate the shortest path by 232 to 430 ps,
far more than the hold margins at the top.

Test on top-31's router result
------------------------------

``flow/top/tile_min_arcs.tcl`` assigns these figures to every tile's arcs
as minimum delay (``set_assigned_delay -cell -min``, at the corner they
belong to) and leaves the maximum to the Liberty tables. A scratch session
(``/var/cache`` build folder of top-32, 4 threads) read top-31's router
result (``5_2_route_detail.odb`` and its extraction) with the flow SDC of
commit cd7a377 at both corners, assigned the arcs and ran
``repair_timing -hold`` with the flow's margins (hold 6 ps, setup 10 ps).
No ``repair_design`` ran ahead of it and nothing was routed. Its lines::

   TEST before: setup WNS -488.0 (3699), hold WNS -43.9 (214)
   tile_min_arcs: 347 outputs of 8 tiles at corner slow from /tmp/test_min_arcs_ss.txt
   tile_min_arcs: 347 outputs of 8 tiles at corner fast from /tmp/test_min_arcs_ff.txt
   TEST assigned 11104
   TEST assigned: setup WNS -488.0 (3699), hold WNS -91.8 (1008)
   [INFO RSZ-0046] Found 1311 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   TEST after hold repair: setup WNS -488.0 (3766), hold WNS -8.8 (5)
   TEST cells added 3136

With the arcs assigned, hold on the views reads -91.8 ps, within 2 to
5 ps of flat timing's, and the worst path is the one flat timing found::

   g_tile[2].u_tile/clk (altay_tile)            169.16   clock network delay at FF
   g_tile[2].u_tile/bus_out[124] (altay_tile)   252.59   (assigned minimum)
   bus[420]$_DFF_P_/D                           421.84   data arrival
   bus[420]$_DFF_P_/CLK                         515.08   clock network delay
                                                 -91.80   slack at FF

Repair put in 3,136 buffers over seven passes (``RSZ-0032`` reports the
last pass's 996) and left 5 endpoints short by up to 8.8 ps; setup WNS
stayed at -488.0 ps (the tiles' chain inputs), with 67 more setup
endpoints under zero. The setup figure is that of top-31's wires under
the present flow SDC, which top-31 was not built for.

The bus stage registers are clocked late: 515 ps at FF against 429.8 ps,
the mean of the top's registers that the tree stage balanced the tiles
against (the tree stage's own estimate, ``4_1_cts.log``). Clocked nearer
the mean they would need fewer of these cells, and the broadcast from the
bus stages into the tiles, the worst routed setup path, would gain the
same time. That is not done yet.

The ECO stage (``make top-eco``) runs this from commit b82e132. Sign-off
still times the views as written, so it does not see these paths either
way; flat timing (``make check-flat-timing``) is the check that does.
