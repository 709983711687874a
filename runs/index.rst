Runs
====

One row per run that reached a stage. Slack is setup at SS with OCV and
uncertainty, in the functional mode, with ideal clocks before the clock
tree and from sign-off after routing. Overflow is
the global router's total. Area is standard-cell area without taps, fill and
decap.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile-1
     - tile
     - placement
     - +66.8
     - 0
     - -8.8 (ideal clocks)
     - not run
     - not run
     - 2,593
     - tile_first_placement.rst
   * - tile-2
     - tile
     - placement
     - +66.8
     - 0
     - -8.8 (ideal clocks)
     - not run
     - not run
     - 2,593
     - tile_first_placement.rst
   * - alloc-1
     - allocator alone
     - quick placement, wires near zero
     - -15.7
     -
     -
     -
     -
     - 54,136 instances
     - allocator_loop.rst
   * - top-1
     - top
     - placement and global route
     - -1,767
     - -4,089,176
     - +14.4
     - 334,912
     - not run
     - 58,119 with the tiles
     - top_first_floorplan.rst

The throughput study (throughput.rst) ran the testbench only.
   * - top-2
     - top
     - global placement; legalization failed
     - -665 (resized)
     -
     -
     - not run
     - not run
     -
     - top_allocator_region.rst
   * - top-3
     - top
     - global placement diverged
     -
     -
     -
     - not run
     - not run
     -
     - top_allocator_region.rst
   * - top-4
     - top
     - placement and global route
     - -740.9
     - -1,627,137
     - +15.3 (ideal clocks)
     - 309,769
     - not run
     - 10,306 (top cells only)
     - top_allocator_region.rst
   * - top-5
     - top
     - placement, stopped
     - -8,950
     - -23,412,273
     -
     - not run
     - not run
     - 28,972 (top cells only)
     - top_allocator_region.rst
   * - top-6
     - top
     - placement and global route
     - -718.3
     - -1,563,886
     - +0.3 (ideal clocks)
     - 301,598
     - not run
     - 10,297 (top cells only)
     - top_allocator_region.rst
   * - tile route-1
     - tile
     - GDS and sign-off
     - +3.2
     - 0
     - -42.2 at FF
     - 0
     - 0
     - 3,248
     - tile_first_route.rst
   * - tile route-2
     - tile
     - GDS and sign-off
     - +14.2
     - 0
     - -49.0 at SS, -39.0 at FF
     - 0
     - 0
     - 3,220
     - tile_first_route.rst
   * - tile route-3
     - tile
     - GDS and sign-off, from the committed tree
     - +14.2
     - 0
     - -49.0 at SS, -39.0 at FF
     - 0
     - 0
     - 3,220
     - tile_first_route.rst
   * - alloc-2
     - allocator alone
     - quick placement, wires near zero; two-cycle forms
     - +0.1 (two stages)
     -
     -
     -
     -
     - 60,967 cells
     - allocator_two_cycle.rst
   * - top-7
     - top
     - placement and global route, two-cycle allocator
     - -686.1
     - -299,187
     - +9.7 (ideal clocks)
     - 930,423
     - not run
     - 117,813 instances
     - top_two_cycle.rst
   * - top-8
     - top
     - placement, region at density 0.33; global route stopped
     - -1,820.6
     - -3,176,353
     - +6.5 (ideal clocks)
     - stopped (GRT-0229)
     - not run
     - 135,249 instances
     - top_two_cycle.rst
   * - top-cts-1
     - top
     - clock tree and repair, single-cycle allocator
     - -671
     - -424,000
     - +6.0 (both corners)
     - not run
     - not run
     - 115,053 cells
     - top_two_cycle.rst
   * - tile route-4
     - tile
     - GDS and sign-off, 43.2 um tall
     - +29.7
     - 0
     - +9.4 at SS, -1.3 at FF
     - 0
     - 0
     - 3,201
     - tile_route4.rst
   * - top-9
     - top
     - placement and global route, spine 180 um, region at density 0.3
     - -1,567.0
     - -2,550,967
     - +29.5 (ideal clocks)
     - 967,116
     - not run
     - 113,585 cells
     - top_tall_spine.rst
   * - top-10
     - top
     - placement and global route, reset and wake-up changes (765598c)
     - -629.4
     - -305,282
     - +11.8 (ideal clocks)
     - 983,965
     - not run
     - 111,938 cells
     - top_tall_spine.rst
   * - tile route-5
     - tile
     - GDS and sign-off, hold ECO
     - +15.3
     - 0
     - +10.0 at SS, +4.7 at FF
     - 0
     - see record
     - 3,213
     - tile_route5.rst
   * - top-cts-2
     - top
     - clock tree and repair, two-cycle allocator, tile route-5 views
     - -587.2
     - -360,697
     - +6.0 (both corners)
     - global route stopped, not converging (GRT-0273 rounds)
     - not run
     - 115,591 cells
     - top_cts2.rst
   * - top-11
     - top
     - clock tree, global route after the tree, first detailed routing pass stopped at 10% (31b8b8f)
     - -1,095.2 (global route estimate)
     - -1,266,101
     - -17.9 at SS (two corners loaded)
     - 1,322,437
     - not reached
     - 115,591 cells
     - top_route1.rst
   * - grid-1
     - top
     - new power grid rebuilt on the placed top-10, IR scripts only
     - -
     - -
     - -
     - not run
     - not run
     - -
     - top_grid_ir.rst
   * - enables-1
     - top
     - clock root enable hook on a copy of top-cts-2, tree stage's repairs
     - -587.9 (unchanged, allocator)
     - -354,221
     - +6.0 at FF (func)
     - not run
     - not run
     - -
     - top_clock_root_enables.rst
   * - top-12
     - top
     - placement, allocator with VC allocation and a single-cycle switch loop (scratch copy, tile abstract of route-5)
     - -1,796.2
     - -4,949,110
     - not checked
     - not run
     - not run
     - 73,836 cells
     - top_allocator_va.rst
   * - top-13
     - top
     - placement, the same allocator with a two-cycle switch loop
     - -317.2
     - -268,158
     - not checked
     - not run
     - not run
     - 75,588 cells
     - top_allocator_va.rst
   * - top-14
     - top
     - placement and global route, two-cycle loop, VC allocation pick without the same cycle's grant
     - -227.7
     - -141,793
     - not checked
     - 138,200
     - not run
     - 78,670 cells
     - top_allocator_va.rst
   * - top-15
     - top
     - placement and global route as top-14 with the allocator region at a density of 0.35 (171 x 94 um)
     - -389.8
     - -340,909
     - not checked
     - 159,448
     - not run
     - 81,196 cells
     - top_allocator_va.rst
   * - tile route-6
     - tile
     - routed, views and sign-off, input unit with the announcement limit, 147.744 x 51.84 um
     - +28.2
     - 0
     - +2.1 at FF
     - not checked
     - 0 (sign-off)
     - 3,574 (49.7%)
     - tile_route6.rst
   * - top-16
     - top
     - placement and global route of the committed design with tile route-6 views
     - -843.5
     - -1,285,639
     - not checked
     - 1,159,541
     - not run
     - 81,334 cells
     - top_allocator_va.rst
   * - top-17
     - top
     - placement and global route of the committed allocator (e4d8517), tile route-6 views
     - -398.6
     - -314,176
     - +15.1 (ideal clocks)
     - 283,032
     - not run
     - 84,105 cells
     - top_allocator_paths.rst
   * - top-18
     - top
     - as top-17 with a head in VC allocation requesting as if granted (fec1f07)
     - -272.6
     - -232,977
     - +18.1 (ideal clocks)
     - 195,517
     - not run
     - 78,930 cells
     - top_allocator_paths.rst
   * - top-19
     - top
     - as top-18 with the allocator's rows, output controls and wavefront kept as modules in synthesis (scratch copy)
     - -282.9
     - -357,320
     - +11.9 (ideal clocks)
     - 25,691
     - not run
     - 77,026 cells
     - top_allocator_paths.rst
   * - top-20
     - top
     - as top-18 with the input grants registered in row order (7496eee), flat synthesis (scratch copy)
     - -235.9
     - -182,578
     - +15.4 (ideal clocks)
     - 80,915
     - not run
     - 76,243 cells
     - top_allocator_paths.rst
   * - tile route-7
     - tile
     - routed, views and sign-off, 140.4 x 51.84 um
     - +16.5
     - 0
     - +3.6 at FF
     - not checked
     - see record
     - 3,589 (52.5%)
     - tile_route7.rst
   * - top-21
     - top
     - placement and global route, kept modules, VC allocation grant and select retimed (66cd9d8), tile route-7 placed abstract; clock tree stopped on a script error
     - -305.3
     - -249,273
     - +14.6 (ideal clocks)
     - 3,980
     - not run
     - 78,023 cells
     - top_allocator_paths.rst
   * - top-22
     - top
     - as top-21 with the arrivals rotated ahead of the request register (4d7bea3, reverted), tile route-7 routed views; clock tree stage run
     - -1,236.5 (placed); -858.5 after the tree
     - -2,341,127 (placed)
     - +1.4 (ideal clocks); 952 repaired after the tree
     - 506,834
     - not run
     - 73,420 cells placed, 75,689 after the tree
     - top_allocator_paths.rst
   * - top-23
     - top
     - as top-22 without the arrival retiming (the committed design, 2553665), scratch copy, build taken over
     - -291.7
     - -269,111
     - +15.2 (ideal clocks)
     - 3,631
     - not run
     - 78,429 cells
     - top_allocator_paths.rst
   * - top-23 tree
     - top
     - clock tree, setup and hold repair, global route after the tree of top-23
     - -248.3 after the tree; -439.5 at global route
     - -338,948 after the tree
     - +6.0 after the tree (both corners); -88.4 at FF at global route (both corners loaded)
     - 83,253 (late-stage layer adjustments)
     - not run
     - 80,365 cells
     - top_allocator_paths.rst
   * - top-23 routed
     - top
     - global route after the tree with M4 to M7 at 0.05, two detailed routing passes, fill, GDS, every sign-off group
     - -533.3 (sign-off)
     - -1,114,357 (own report)
     - -74.1 at SS, -67.1 at FF in func; -345.0 in shift (sign-off)
     - 41
     - 86,746 router violations; 77,607 in sign-off's check
     - 80,365 cells, 9,975 um2 (sign-off; 58,227 um2 of tiles besides)
     - top_routed.rst
   * - top-24
     - top
     - placement with the allocator region at density 0.3 and one site of cell padding (settings not kept)
     - -460.7
     - -730,345
     - -2.3 (ideal clocks, one endpoint)
     - 10,304
     - not run
     - 82,850 cells
     - top_allocator_retiming.rst
   * - top-25
     - top
     - placement, requests before the arrival and the decoded row rotator
     - -242.7
     - -236,953
     - +15.2 (ideal clocks)
     - 12,898
     - not run
     - 79,394 cells
     - top_allocator_retiming.rst
   * - top-26
     - top
     - placement with the idle load enables; tree stage stopped in its setup repair
     - -214.4
     - -143,318
     - +14.8 (ideal clocks)
     - 8,599
     - not run
     - 79,490 cells
     - top_allocator_retiming.rst
   * - top-27
     - top
     - the committed RTL: placement, clock tree, global route after the tree
     - -207.8
     - -141,908
     - +15.2 (ideal clocks)
     - 5,518 at placement
     - not run
     - 79,822 cells
     - top_allocator_retiming.rst
   * - top-27 routed
     - top
     - clock tree, global route after the tree, two detailed routing passes, fill, GDS (no sign-off)
     - -398.7 (own report)
     - -826,078 (own report)
     - -68.3 at SS, -52.6 at FF in func (own reports)
     - 38 after the tree
     - 121,841 router violations
     - 84,398 cells
     - top_allocator_retiming.rst
   * - top-28s
     - top
     - placement and global route with a 144 um spine (not committed)
     - -1,413.2
     - -3,020,806
     - +16.8 (ideal clocks)
     - 360,359 at placement
     - not run
     - not counted
     - top_tall_spine.rst
   * - top-28
     - top
     - top-27's placement; clock tree with the root gates fixed at the mean of their loads, global route, two detailed routing passes, fill, GDS, whole sign-off
     - -523.8
     - -1,424,175
     - -49.8 at SS, -67.9 at FF in func; -302.5 at SS, -198.8 at FF in shift
     - 64 after the tree
     - 118,319 router violations
     - 85,809 cells
     - top_root_gates.rst
   * - top-29
     - top
     - placement and global route: arrivals registered in row order, the rows' copies of the response head
     - -178.1
     - -69,477
     - +14.8 (ideal clocks)
     - 2,000 at placement
     - not run
     - 75,330 cells
     - top_allocator_arrival.rst
   * - top-30
     - top
     - placement as top-29 with the top's chains stitched in ribbons out and back from the west end (scratch, 4 threads)
     - -130.8
     - -68,167
     - +14.8 (ideal clocks)
     - not read
     - not run
     - not counted
     - top_scan_chain_ends.rst
   * - top-29 tree
     - top
     - top-29's placement repeated in the project's build (8 threads, same figures); clock tree with the tiles' chain inputs timed from the group gates; hold repair stopped after 2 h 25 min
     - -118.8 after setup repair
     - -56,000 after setup repair
     - -209.7 (TNS -15.4 ns) when stopped; -338.3 at the start of hold repair
     - not run
     - not run
     - not counted
     - top_tree_hold_repair.rst
   * - top-31
     - top
     - top-30's placement in the project's build (8 threads, same figures); clock tree with hold chains on the shift inputs; global route; two detailed routing passes; fill, GDS and the flow's routed timing; no sign-off
     - -108.7 after the tree; -166.7 at global route; -487.0 routed (flow's report; -240.5 at registers)
     - -93,360 after the tree
     - +6.0 after the tree (both corners); -14.1 at SS, -20.9 at FF at global route (both corners loaded); routed -43.9 at SS, -43.5 at FF in func, -154.3 at SS in shift (flow's reports)
     - 0 after the tree
     - 76,771 router violations
     - 81,113 cells after the tree
     - top_tree_hold_repair.rst
   * - top-31 sign-off
     - top
     - whole ``signoff run`` of routed top-31 with the views of tile route-7 (clone of 92bd2ee): SIGNOFF FAIL, 18 groups passed; equiv, sdc and levels failed on the configuration and the withdrawn scan_in budget, all since mended; flat timing and the other own checks on its final database
     - -277.8 in sign-off (withdrawn scan_in budget); -486.0 flat with the locked one
     - -363 ns (sign-off, 3,417 endpoints)
     - -43.9 at SS and -43.5 at FF in func; -154.3 at SS in shift; flat -96.4 at SS, -93.8 at FF
     - not read
     - 19,243 shorts in the router check; 1,816 in the GDS trace
     - 55,599 counted by sign-off
     - top31_signoff.rst
   * - top-32
     - top
     - routed top-31's router result through the new ECO stage (port buffers, slew and hold repair on the extracted wires, every net routed again, two passes) in a scratch build folder; the repairs ran without the flow's cell limits; final stage stopped
     - -2,605.0 after the new route (a 128 fF wire, first put down to a weak buffer; top-33 missed the same way without it); -277.8 before it
     - not read
     - +6.0 before the new route; -6.5 after it (10 endpoints, flow SDC, both corners)
     - not run
     - 64,900 router violations
     - 456 cells added
     - top_hold_eco.rst
   * - top-33
     - top
     - rebuilt from synthesis in the project's build (8 threads) with the present constraints; tree, global route, two detailed routing passes; ECO stage with the tiles' shortest clock-to-output delays (3 port buffers, 33 slew buffers, 3,673 hold buffers) and every net routed again; fill, GDS and the flow's routed timing; no sign-off
     - -182.1 at global route; -266.9 routed before the ECO; -2,310.8 after the ECO's new route (flow SDC, extracted)
     - not read
     - before the ECO -46.7 on the views' arcs, -95.4 with the tiles' shortest arcs; -34.3 after repair (18 endpoints); -15.6 after the new route (9 endpoints)
     - 10 at global route
     - 79,426 router violations before the ECO, 59,753 after its new route
     - 3,709 cells added by the ECO
     - top33_eco.rst
   * - tile route-8
     - tile
     - the delivery mends' RTL from synthesis in the project's build (8 threads), routed, hold ECO, fill, GDS, views and sign-off
     - +17.9 (sign-off)
     - 0
     - +2.5 at FF (sign-off); the flow's report +17.1 at SS
     - 0
     - 0 router violations, sign-off PASS
     - 3,586 (cells and taps)
     - tile_route8.rst
   * - top-34s
     - top
     - placement of the delivery mends' RTL on the provisional tile view (scratch, 4 threads)
     - -356.0
     - -554,980
     - +0.6 (ideal clocks)
     - not run
     - not run
     - 68,833 (cells and taps)
     - delivery_mends.rst
   * - top-35s
     - top
     - as top-34s with the rows' VC allocation requests registered
     - -234.7 (allocator -207.8)
     - -388,802
     - -0.1 (ideal clocks)
     - not run
     - not run
     - 69,376 (cells and taps)
     - delivery_mends.rst
   * - top-36
     - top
     - the present RTL on tile route-8's views in the project's build (8 threads), placement and placed timing; stopped before the tree
     - -1,697.4
     - -2,606,549
     - +0.4 (ideal clocks)
     - not run
     - not run
     - 70,079 (cells and taps)
     - delivery_mends.rst
   * - top-37
     - top
     - as top-36 with the placer's virtual repair keeping no buffers (project build, 8 threads); placement and placed timing
     - -481.3
     - -654,944
     - +0.3 (ideal clocks)
     - not run
     - not run
     - 68,688 (cells and taps)
     - top_placement_repair.rst
   * - top-38
     - top
     - the present RTL from synthesis with commit 783110b (slew limit, fanout trees, setup repair at placement), project build, 8 threads; placement and placed timing, then the tree stage of commit fb554a3 (no setup repair after the tree) and global route
     - -70.8 placed; -214.5 after the tree (the stage's report, both corners); -305.6 at global route
     - -37,914 placed; -156,016 after the tree
     - +2.2 (ideal clocks); -9.8 after the tree's hold repair; -49.8 at global route
     - 0
     - not run
     - 69,995 (cells and taps)
     - top_placement_repair.rst
   * - top-38s
     - top
     - scratch: top-37's global placement with commit 783110b's resize and legalization (-71.0 placed), then the tree stage, stopped during setup repair
     - -168.9 (after the tree, setup repair unfinished)
     - not read
     - not read
     - not run
     - not run
     - not read
     - top_placement_repair.rst
   * - top-38s2
     - top
     - scratch: top-38's placement, the tree stage as in top-38 without hold repair (4 threads), read in an OpenSTA session
     - -203.5 at registers, -214.5 at the clock gates' enables (after the tree)
     - -154,191 at registers
     - not run
     - not run
     - not run
     - not read
     - top_flops_gates.rst
   * - top-38s3
     - top
     - as top-38s2 with the allocator's wide clock gate split into 8 (commit 53d1739)
     - -182.4 at registers, -238.4 at the enables (after the tree)
     - -124,624 at registers
     - not run
     - not run
     - not run
     - not read
     - top_flops_gates.rst
   * - top-39
     - top
     - the late-disable mend (commit 22b8b38) from synthesis with commit 53d1739's flow, project build, 8 threads; placement and placed timing, then stopped
     - -94.8 (``group_open[0]`` into an output control)
     - -56,378
     - +3.8 (ideal clocks)
     - not run
     - not run
     - 78,232 (cells and taps)
     - top_flops_gates.rst
   * - top-39s
     - top
     - scratch: top-39's placement repaired in three rounds with a 100 ps margin (+54.0 placed), then the whole tree stage of commit ee1ea3a (8 threads)
     - -164.5 after the tree (the stage's report, both corners)
     - -8,543 after the tree
     - +6.0 after the tree's hold repair (2,770 chain and 2,443 repair buffers)
     - not run
     - not run
     - 85,474 (cells and taps)
     - top_flops_gates.rst
   * - top-40
     - top
     - the present RTL (commit aa7fb13) from synthesis, project build, tile route-8's views, 8 threads: placement (flow e5d14b7), tree and global route (5e6c529), two detailed routing passes, final stage with the hold ECO left out (cbd5ccc)
     - +47.0 placed; -145.7 after the tree; -205.4 at global route (flow SDC, from ``test_mode``); -303.0 routed (the flow's extraction, func)
     - 0 placed; -13,707 after the tree; -476,745 routed
     - +3.7 placed; -12.5 after the tree's repair; -69.3 at SS and -73.2 at FF routed (func), -248.2 in shift
     - 1 (M4)
     - 96,074 router violations
     - 70,203 placed; 71,428 routed (90,364 cells and taps)
     - top40.rst
   * - top-40r
     - top
     - top-40 built again from commit 64e753c in the project's build (tile route-8 again at 8 threads, the top at 12 threads): the same figures at every step through the final stage; then ``make top-scan-enable`` and ``make check-flat-timing``
     - -303.0 routed (the flow's extraction, func); flat -315.4 (capture and func SS); shift flag paths at least +2,403.0
     - -476,745 routed
     - -69.3 at SS and -73.2 at FF routed (func), -248.2 in shift; flat -148.3 in shift at SS; shift flag paths at least +21.1 at FF on the top, +8.8 flat (none failing)
     - 1 (M4)
     - 96,074 router violations
     - 71,428 routed (90,364 cells and taps)
     - top40_scan_enable_fall.rst
   * - top-40r2
     - top
     - top-40 built again from commit ef96f81 in the project's build (tile route-8 and the top at 12 threads): the same figures at every step through the final stage; then the metal spacing check on M1 to M3 and sign-off's drc (default windows and seed 2)
     - -303.0 routed (the flow's extraction, func)
     - -476,745 routed
     - -69.3 at SS and -73.2 at FF routed (func)
     - 1 (M4)
     - 96,074 router violations; metal spacing 13,707 places in the kept classes (13,368 in the allocator region), 128,154 in the five that stock blocks break; kit's deck 19 kept rules broken, 11,284 markers (seed 2: 11,353)
     - 71,428 routed (90,364 cells and taps)
     - top40_metal_spacing.rst
