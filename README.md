# Altay-RTR

Altay-RTR is the 16-port router of one plane of an 8x8 flattened butterfly, in
ASAP7 at 1.0625 GHz. Ports 0 to 6 lead along the row, ports 7 to 13 along the
column, and ports 14 and 15 serve the two local terminals. Each port is a
credit-based link with a 72-bit flit and four virtual channels of six flits.
The block has two levels: the tile `altay_tile` holds two ports and is placed
eight times, four above and four below a spine that holds the 16x16 wavefront
switch allocator, the bus stages, the configuration unit and the clock root.
Every flop is a mux-D scan flop, on four staggered shift clocks in test mode.

![Placed top of run top-40: eight tiles around the spine, the allocator's scan flops at the centre](runs/pictures/top40_placed.png)

The picture shows the placed top of run top-40, made by `make top-picture`
from the project's build on the present RTL (commit aa7fb13) and the views
of tile route-8 (run record Top-40: the present RTL laid out). The
allocator's rows, output controls and wavefront array are kept as modules
through synthesis and held in a 133 x 94 um region at the spine centre;
only scan flops are drawn at this scale. The routed top of the same run,
with the router's unrepaired violations marked, is
`runs/pictures/top40_routed.png`.

**The design is not signed off and the RTL is not frozen.** The present
RTL mends four ways in which legal traffic was never delivered (a detour
onto a disabled port, a detour onto a port that is disabled after the
routing chose it, port 15 without configuration access while port 14
polls, and VC allocation that could pass over a head while its output kept
allocating), and shift mode now times the internal scan enable's change
with its multicycle (run records Three ways in which legal traffic was
never delivered; A detour onto a port that is being disabled; The internal
scan enable's change in shift timing). The last mend lies in the
allocator and the clock root, so the tile's RTL is unchanged since tile
route-8, routed in its 140.4 x 51.84 um outline at 52.5% utilization,
which passes its whole sign-off (`SIGNOFF PASS`, run record Tile route-8:
the tile on the mended RTL), and passed it again as a whole (27 groups)
on the present RTL with sign-off 1.6d (run record Top-40: the present RTL
laid out).

The top is laid out on the present RTL as top-40 (project build, 8
threads, tile route-8's views; run record Top-40: the present RTL laid
out). It is the first top placement to meet the placed target: +47.0 ps
at SS in func and capture and +53.3 ps in shift, ideal clocks, TNS 0,
79,009 cells with taps. After the tree (wide gates split, enable registers
moved, 3,232 hold chain and 6,590 hold repair buffers, 90,364 cells) the
stage read -145.7 ps, and global route left an overflow of 1 (M4) and
-205.4 ps on the flow SDC, whose two worst paths start at `test_mode`,
which every sign-off mode holds constant. Detailed routing (two passes,
3 h 32 min) left 96,074 violations, whose markers the routed picture shows massed
in the allocator region.
The hold ECO was left out (below), and the flow's routed reports on its
own extraction read, at SS: func and capture setup -303.0 ps (4,722
endpoints; row 0's state into `conditional_q[285]`, launched 200 ps
after its capture register's clock and through a weak cell on a 30 fF
net), hold -69.3 ps (104 endpoints; -73.2 ps at FF, 458 endpoints); shift
setup -223.5 ps, hold -248.2 ps (1,432 endpoints). Sign-off (`signoff run
--only` with every layout, logic and timing group but drc and gatesim,
which are left out until the rest passes; the function groups passed on
this RTL before; routing, clocks, sdc, constrained, exceptions and levels
had not ended when these figures were written) gives the same slack, and passes lock, design, structure, placement, equiv, crossings,
rtl, grid, macros, power, parasitics, corners and ir; size counts 65,941
cells against 36,000; electrical finds 1,852 pins over the slew limit at
SS (worst 0.628 ns, no repair after routing); LVS traces 1,720 shorts
from the router's violations. The `tool:` row on the shift budget of the
tiles' chain inputs still stands: sign-off 1.6d counts them as before
(-248.2 ps at SS, `scan_in[14]` to tile 3's `scan_in[2]`).
Top-40 and tile route-8 were built again from the committed files, with the
same figures at every step (the top at 12 threads). On that build the
shift flag's paths, which carry the internal scan enable's fall at group
3's last shift edge, meet setup and hold at SS and FF on the routed top
(hold at least +21.1 ps at FF) and flat across both levels (at least
+8.8 ps at FF, +338.6 ps into tiles 3 and 7), so none of the shift hold
misses lies on them; flat timing of top-40 fails as a whole (setup
-315.4 ps, hold -148.3 ps, clk skew 448.7 ps) (run record The shift flag's
fall on routed top-40 and across the hierarchy).
On that build the top's GDS breaks the kit's M1 to M3 spacing rules by
edge length (design rule manual, Table 3.12.1) at 13,707 places that stock
blocks keep, 13,368 of them in the allocator region and nearly all at the
detailed router's unrepaired violations (M1.S.floor 252, M2.S.floor 2,074,
M2.S.4 4,706, M2.S.6 1, M3.S.floor 4,397, M3.S.4 2,258, M3.S.5 16,
M3.S.6 3; `make check-metal-spacing`); the tile has none. The flow's deck,
which sign-off runs, leaves most of these gaps out (below), so the project
adds its own deck, `scripts/metal_spacing.drc`, which sign-off's drc runs
on the whole die at both levels (`[decks] own`): the tile passes, the top
fails on the classes above, and the kit's deck breaks 19 rules that stock
blocks keep on the top, 11,284 markers in 257 of its 1,281 windows
(11,353 with `--seed 2`), M4.S.2 4,044 the largest (run record Metal
spacing by edge length on routed top-40 and tile route-8).
The routed top figures of top-31 and top-33 that follow come from the RTL
before the delivery mends (commit cb9a8c5) on tile route-7's views. On
that RTL the top is routed with GDS
(top-31) and its whole `signoff run` is recorded
in `runs/signoff.csv` (`SIGNOFF FAIL`, 18 groups passed; failed: equiv,
sdc, levels; open: size, routing, drc, lvs, slack, clocks, electrical,
goals; run record Sign-off of top-31 and the port budgets it asked for).
Two of its failures came from this project's configuration and are fixed:
equivalence now holds the scan flops' SE pins low in functional mode
(then 6 of 6), and the tile's own report predated the present RTL. The
third, sdc, came from a change to the tiles' chain inputs' functional
budget that broke the locked 470.5 ps, and was taken back, so that run's
func and capture setup (-277.8 ps, `bus[375]` into a tile's `bus_in`)
rest on the withdrawn budget; sign-off's slack on the present constraints
(`--only sdc,slack`, sdc unfinished) gives -487.0 ps at SS on those inputs. Those inputs' shift hold and their locked
functional setup cannot both be met on the tile's views, because
sign-off counts a shift-mode budget from the mean arrival at the top's own
registers, and the tiles' shift clocks reach none: this stands as a
`tool:` row in `signoff/pending`, and flat timing (`make
check-flat-timing`) judges those inputs instead. The top still misses its
cell ceiling by more than a factor of two (55,599 counted against
36,000), its routing (19,243 shorts in sign-off's router check, nearly
all in the allocator region), DRC and LVS (1,816 shorts), setup and hold
after routing, clock skew across the hierarchy (clk 406.5 ps flat) and
slew (836 pins). A hold and slew ECO stage on the routed top can run
between detailed routing and fill (`make top-eco TOP_HOLD_ECO=1`; it is
left out by default since its new route broke setup, as below), and it repairs
hold with the tiles' shortest clock-to-output delays assigned to their
views' arcs, which the views leave out. Top-33, the top rebuilt from
synthesis in the project's build with the present constraints, read
-266.9 ps of setup at SS routed before its ECO (flow SDC, extracted);
the ECO took hold from -95.4 ps to -15.6 ps (9 endpoints) and the
router's violations from 79,426 to 59,753, but after its new route a
131 fF net took 1.3 ns of wire delay and setup fell to -2,310.8 ps, as in
its first trial on top-31's routed database (top-32, -2,605 ps). So the
ECO's new route is not yet fit to keep, and no sign-off has read top-33
(run records Hold and slew ECO on the routed top (top-32); Top-33: the
present constraints from synthesis, and the ECO with the tiles' shortest
arcs). The die
is 603.072 x 207.9 um (125,379 um2), derived from the tile outline at its
routed 52.5%, the 10 um channels and the 96 um spine (specification,
Die).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, uniform random, all ports loaded | at least 0.8 flits per port per cycle | 0.7269 (seed 1; mean 0.731 over seeds 1 to 5), miss | bench `+test=uniform`, VC_DEPTH 6, allocator with VC allocation ahead of a two-cycle switch loop |
| Port-to-port latency without contention | at most 13 cycles | 10 | bench `+test=latency` |
| Allocator, registered request to registered grant | at most 4 cycles | 4 (request registered at the end of cycle 2, grant at the end of cycle 6) | pipeline of the specification; the bench checks the 10-cycle latency exactly |
| Tile cells | about 23,000 | 23,731 routed (647 taps) | tile route-8 |
| Top cells | about 12,000 (synthesized at most 24,000) | present RTL: 71,844 synthesized, 79,009 placed with 5,196 taps, 90,364 after the tree, 90,364 routed (no cell added after the tree), 65,941 counted by sign-off without buffers and ties (top-40) (miss); 70,333 synthesized on the RTL before the late-disable mend, 77,514 placed with 5,196 taps (top-38; top-35s synthesized the same); 78,232 placed with taps on the late-disable mend before its flag was registered (top-39); 59,845 synthesized on the RTL before the delivery mends, 55,599 counted by sign-off without buffers and ties, 81,105 cells routed (miss); 59,942 synthesized, 55,674 counted, 85,809 routed on the RTL before (miss) | top-40 routed (sign-off); top-38, top-35s; top-31 routed (sign-off), top-28 routed (sign-off) |
| Setup WNS at SS, tile (every mode) | 0 after routing | +17.9 ps | tile route-8, sign-off |
| Hold WNS, tile (every mode) | 0 at SS and FF | +2.5 ps (sign-off); the flow's report gives +17.1 ps at SS and +2.5 ps at FF | tile route-8 |
| Placed setup WNS at SS, top (func) | no worse than -47 ps | present RTL: +47.0 ps, TNS 0, after three repair rounds with a 100 ps margin and scan flop sizing (+53.3 ps in shift) (top-40, tile route-8's views) (met); the late-disable mend before its flag was registered: -94.8 ps, 1,342 endpoints, from the clock root's `group_open` into an output control (top-39, one repair round) (miss), +54.0 ps and TNS 0 on the same placement after three repair rounds with a 100 ps margin and scan flop sizing (scratch session, not a flow run); RTL before the late-disable mend: -70.8 ps, 1,127 endpoints, the VC allocation loop, after setup repair at placement (top-38, tile route-8's views) (miss); -1,697.4 ps, 7,670 endpoints, a row's state register through long wires, with 5,422 of the allocator's buffers outside its region (top-36) (miss); -234.7 ps, 6,507 endpoints (a tile's `bus_in` on the provisional view; allocator -207.8 ps, VC allocation loop -104.9 ps) (miss); RTL before the delivery mends: -130.8 ps, 1,517 endpoints, in the allocator (miss), with the top's chains ending beside their ports; -178.1 ps (`bus[1181]` to `scan_out[34]`) before that change; -207.8 ps in top-27 | top-40; top-39, top-38, top-36, top-35s, top-30, top-29, top-27, ideal clocks |
| Setup WNS at SS, top routed (every mode) | 0 after routing | present RTL, top-40 routed with the hold ECO left out, sign-off: -303.0 ps in func and capture (4,722 endpoints, row 0's state into `conditional_q[285]`), -24.0 ps at TT, -223.5 ps in shift (a tile's `req_route` into `push_by_row[54]`), and shift output setup -44.8 ps (a tile's `tx_valid` to a port); the flow's routed reports read the same; flat across both levels with tile route-8 -315.4 ps at SS in func and capture (3,669 func endpoints, a bus register into tile 4's `tx_data[5]`), -216.9 ps in shift (miss); top-31 sign-off: -277.8 ps in func and capture (3,417 endpoints, `bus[375]` into `g_tile[4].u_tile/bus_in[375]`) with a withdrawn budget on the tiles' chain inputs, which read -487.0 ps with the locked one (`--only slack` on the present constraints); -178.8 ps in shift; -56.9 ps at TT (miss); top-28: -523.8 ps (miss); top-33 on the flow's extraction, not signed off: -266.9 ps before its ECO, -2,310.8 ps after the ECO's new route (miss) | top-40 routed, sign-off, the flow's reports and `make check-flat-timing` (rebuilt, run record The shift flag's fall on routed top-40 and across the hierarchy); top-31 routed, sign-off and the flow's reports; top-28 routed, sign-off; top-33 ECO stage |
| Hold WNS, top routed | 0 at SS and FF | present RTL, top-40 routed, no hold repair after routing, sign-off: -69.3 ps at SS, -65.4 ps at TT and -73.2 ps at FF in func (458 endpoints at FF), -248.2 ps at SS and -167.8 ps at FF in shift (1,432 and 1,778 endpoints, the tiles' chain inputs, the `tool:` row); flat across both levels with tile route-8 -69.3 ps at SS and -73.2 ps at FF in func (587 endpoints at FF), -148.3 ps at SS and -101.8 ps at FF in shift (1,432 and 1,778 endpoints) (miss); top-31 sign-off: -43.9 ps at SS and -43.5 ps at FF in func (182 endpoints at FF, bus stages' scan inputs); -154.3 ps at SS and -112.9 ps at FF in shift (position straps, reset, tile link inputs; the first two fixed in the SDC since, the third a tool row) (miss); top-28: -49.8 ps in func, -302.5 ps in shift (miss); top-33 on the flow's extraction with the tiles' shortest arcs: -95.4 ps before its ECO, -15.6 ps (9 endpoints) after (miss) | top-40 routed, sign-off, the flow's reports and `make check-flat-timing`; top-31 routed, sign-off; top-28 routed; top-33 ECO stage |
| Routing, top | no violation | present RTL: 96,074 left by the router after two passes, 1,720 shorts in sign-off's GDS trace, VDD to VSS among them; metal spacing on M1 to M3 13,707 places in the classes that stock blocks keep (13,368 in the allocator region), and sign-off's drc (own deck and the kit's) fails: the kit's deck breaks 19 kept rules, 11,284 markers in 257 windows (top-40, rebuilt); sign-off's router check not read (miss); top-31: 76,771 left by the router after two passes, 19,243 shorts and 36 rule items in sign-off's router check, 1,816 shorts in the GDS trace, 20 DRC rules that stock blocks keep (miss); top-28: 118,319, 88,523, 2,034 (miss) | top-40 routed, sign-off, `make check-metal-spacing`; top-31 and top-28 routed, sign-off |
| Tile utilization | 52% routed (50 to 54%) | 52.5% | tile route-8, `make check-utilization` |
| Channels between tiles | at most 12 um | 10.368 um | floorplan check, top-23 |
| Scan shift through every chain, groups once in four cycles and in order | every chain | passes: tile (4 chains, 4,462 flops in tile route-8, 4,448 in route-7), top with its tiles (35 chains, 42,922 flops in top-28, 42,966 in top-31) | `make check-scan-shift`, tile route-8 and route-7, top-28 and top-31 routed |
| Control outputs after reset, four-state | none unknown | passes at both levels; passes on the placed and routed netlists of the present allocator RTL (80 of 82 control bits unknown before reset, all known from the reset edge) | `make check-four-state`, tile route-8 and route-7, top-28 and top-31 routed, top-29 placed |
| SLVT share | at most 32% | 10.3% of the block (tile 6.0%, top 20.5%) | `make check-slvt`, tile route-7 and top-31 routed |
| Idle power | at most 15% of full load | 9.5% of the power virus (14.78 of 156.34 mW at TT; tiles 0.885 mW each and top 7.70 mW idle) | `make check-idle-power`, tile route-7 and top-31 routed |
| Functional static IR drop | 3% at 1.25 times the power virus | 2.26% VDD (tile 0.21%, top 2.05%), 2.11% VSS (tile 0.19%, top 1.92%) at the bumps; sign-off's top drop 1.34% at 1x | `make check-functional-ir`, tile route-7 and top-23 routed |
| Shift static IR drop | 3% at one group's current (top 2.0%, tile 1.0%) | 2.48% VDD (tile 0.23%, top 2.26%), 2.84% VSS (tile 0.19%, top 2.65%) at group 0's current, over the top's share (miss); top-28: 2.35% and 2.96% | `make check-shift-ir`, tile route-7 and top-31 routed, at the bumps |
| Tile static drop (sign-off) | the tile's 0.4% share | 0.23% VDD, 0.16% VSS | tile route-8, sign-off |
| Top static drop (sign-off) | the top's 2.0% share | 1.34% VDD, 1.23% VSS at the power virus (131.3 mW), fed at the bumps on the M9 straps; 11.6% when fed only at the die's edge pins | top-23 routed, sign-off `ir` |
| Tile port register skew | 47 ps | 32.9 ps at SS | tile route-8, sign-off |
| Spine global route | no overflow | 1 after the tree on the present RTL (M4; top-40); 0 after the tree on the RTL before the late-disable mend (top-38); 0 after the tree (top-31); 2,000 at placement (top-29); 64 after the tree (M2 4, M4 17, M6 43) and 5,518 at placement (top-28, top-27's placement); 83,253 after the tree with the tile's layer adjustments (top-23) | top-40 global route; top-38 global route; top-31, top-29, top-28, top-23 routed |
| Skew across the hierarchy | at most 100 ps | top-40 with tile route-8: clk 448.7 ps at SS (register clock latency 457.8 to 906.6 ps), 269.4 ps at FF, shift_clk0 382.6 ps, shift_clk1 to 3 202.9 to 215.0 ps at SS (miss); top-31: clk 406.5 ps at SS (register clock latency 427.0 to 833.5 ps), shift_clk0 302.8 ps, shift_clk1 to 3 183 to 189 ps (miss); top-28: clk 498.5 ps at SS (register clock latency 408.7 to 907.2 ps), shift_clk0 375.7 ps, shift_clk1 to 3 192 to 197 ps (miss) | `make check-flat-timing`, tile route-8 with top-40 routed; tile route-7 with top-31 and with top-28 routed |
| Internal scan enable's change, shift flag paths (the fall at group 3's last shift edge) | setup and hold met at SS, hold at FF (multicycle 4 / 3 from `clk`) | met: routed top with the tiles' views, 8,372 endpoints, setup at least +2,403.0 ps, hold +49.3 ps at SS and +21.1 ps at FF (tile 0's `scan_en`), none failing; flat across both levels, hold into tiles 3 and 7 at least +575.6 / +526.2 ps at SS and +371.1 / +338.6 ps at FF (SE pins; their clock gates' test enables +731.1 / +683.2 and +460.4 / +427.7 ps), closest tiles 0 and 4 (+8.8 and +18.9 ps at FF), none failing | `make top-scan-enable` and `make check-flat-timing`, top-40 with tile route-8 routed (rebuilt) |
| Setup after the top's clock tree, SS | (step before routing) | present RTL: -145.7 ps, TNS -13,707 ps at the tree stage's end (both corners, 3,232 chain and 6,590 hold buffers, hold -12.5 ps left), -205.4 ps on global-route parasitics with the flow SDC, from `test_mode`, which sign-off's modes hold constant (top-40); scratch trees without hold repair, registers and gate enables apart: -203.5 and -214.5 ps on top-38's placement, -182.4 and -238.4 ps with the wide gate split, -85.1 and -164.5 ps with the split and the enable registers moved on top-39's placement repaired to +54.0 ps, and the whole stage with hold repair there -164.5 ps, TNS -8,543 ps, hold +6.0 ps with 5,213 hold buffers (top-38s2, top-38s3, top-39s, run record Top placement and tree: scan flop sizes, repair rounds and wide clock gates); RTL before the late-disable mend: -214.5 ps at the tree stage's end (no setup repair after the tree, 6,458 hold buffers), -305.6 ps and hold -49.8 ps at global route with no overflow (top-38); -278.8 ps after setup repair, 4,427 hold buffers, -354.6 ps on global-route parasitics (top-28); -235.3 ps (top-27, root gate cloned); -118.8 ps after setup repair with the arrivals registered in row order (top-29, hold repair stopped unfinished); -108.7 ps and hold +6.0 ps at both corners with hold chains on the shift inputs (4,029 chain and 202 repair buffers, 81,113 cells), -166.7 ps and no overflow at global route (top-31) | top-40 clock tree and global route stages; scratch trees; top-38, top-28, top-27, top-29 and top-31 clock tree and global route stages |

Figures come from the runs recorded in `runs/` (table in `runs/index.rst`).
Tile route-8 is the present tile RTL, built in the project's build folder
from synthesis at 8 threads. Top-34s and top-35s are scratch placements of
the delivery mends' top on the tile's provisional view (4 threads), and
top-36 its placement in the project's build on tile route-8's views (8
threads, stopped before the tree). Top-37 and top-38 are the same build
with the placement changes of commits 783110b and before (top-38 from
synthesis, commit 783110b); top-38s is a scratch tree stage on top-37's
global placement, stopped during its setup repair, and top-38s2 and
top-38s3 scratch tree stages on top-38's placement. Top-39 is the
late-disable mend of commit 22b8b38 from synthesis in the project's build
(8 threads), stopped after placement. Top-31
is the RTL of commit cb9a8c5 placed, routed and finished (placement of
commit 1f15184, tree stage of e33f74c, on the routed views of tile
route-7), and top-33 the same RTL rebuilt with the constraints of that
commit and the ECO stage (commits cd7a377 and 202d4f1); neither build
folder was kept. Top-31's whole sign-off ran from a clone of
commit 92bd2ee on that build folder, and the project's own checks ran on
its final database with those of tile route-7, except functional IR,
whose figure is still routed top-23's. Top-28 is the RTL before the
allocator change (commit a3cad93), routed with two detailed routing
passes; top-27, top-28s, top-29 and top-30 ran on scratch copies or
scratch build folders. Every routed figure comes from a layout that the
router left with violations. Throughput and latency are printed by the
bench and read by `signoff run signoff/altay_rtr.toml --only bench`.

## Building

The flow needs the machine's tools on the path: OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, SymbiYosys with Yices (for
`make prove-scan-enable`), rumur (Debian package, for `make model` only),
and the installed `signoff` command, which is the
project's sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (see below) |
| `make tile` | tile synthesis, scan, floorplan, grid and placement, placed timing per mode, the placed abstract |
| `make tile-views` | the tile's clock tree, routing, hold ECO, fill, GDS, and its LEF, Liberty per corner, netlist, SPEF and SDC |
| `make top` | top synthesis, floorplan, placement, global route, drop estimate, floorplan check |
| `make top-allocator-layout` | where the placed allocator's rows, output controls and array lie, and the wire demand in its region |
| `make top-scan-enable` | every path from the shift flag on the routed top at SS and FF, by level and endpoint kind |
| `make top-cts` | the top's clock tree with setup and hold repair (settings of `flow/top/route.mk`) |
| `make signoff` | every level from a clean checkout, `signoff run` at each level, then the project's own checks |
| `make handoff` | the hand-off views of both levels (the top's from a layout that is not clean) |
| `make check-scan-shift`, `make check-four-state` | scan shift simulation through every chain, four-state reset check |
| `make checks` | SLVT share, idle power, shift IR, scaled functional IR, flat timing, the scan enable proof, metal spacing |
| `make check-metal-spacing` | M1 to M3 spacing by edge length (S.1 to S.6 and a floor below 18 nm) on the whole final GDS of the tile and the top, every class judged; `make check-metal-spacing-case` must fail on a layout with one gap of each kind and pass on a clean one |
| `make prove-scan-enable` | k-induction proof (SymbiYosys) that every clock gate stays shut for 4 cycles after each change of the internal scan enable, on which its multicycle rests, in about 3 s; `make prove-scan-enable-case` must reject a sequencer that opens a gate one cycle early |
| `make bench` | the testbench's eleven runs in Verilator |
| `make model` | the Murphi models (about 23 minutes) |

`make test` runs `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the tile through placement with a check of legality, supplies
and constraints, `signoff run --early` on the placed tile and on the top's
synthesized netlist, the metal spacing check's case (a bad and a good
layout), the top through placement, and the floorplan and scan chain
checks. It ends with a line `ci: N passed, N failed`.

The top's stages after the clock tree are `make top-grt`,
`top-detail-route`, `top-eco` and `top-final`, and
`make top-signoff` runs the sign-off of the top. `TOP_ROUTE_CONGESTED=1` (the default in
`flow/top/route.mk`) takes the top on with its overflow and stops detailed
routing after the router's end iteration 1, which is two passes; on top-23
the passes took 41 and 47 minutes at 8 threads and 32 GB, and on top-40
3 h 32 min and 34.7 GB with other work beside them. `top-eco` hands the
router's result on unchanged unless `TOP_HOLD_ECO=1`, which runs port
buffers, slew and hold repair on the extracted wires and then routes every
net again; that route takes as long as the first (the kernel stopped its
first run on top-32 at 37.4 GB, so nothing large should run beside it on a
47 GB machine), and on top-32 and top-33 it broke setup by about 2 ns. Build the tile and the top with one `THREADS` value: the thread count is
part of every stage's stamp, and the top's ECO stage depends on the tile's
min-arcs stamp, so `make top-final` at another count builds the tile again
from synthesis. The
project's own checks take the final databases by default.

## Documents

- `doc/interface.rst`: ports, registers, flit formats, resets and modes
- `doc/specification.rst`: units, pipeline, clocks, scan, floorplan, power grid and budgets
- `doc/budgets.rst`: the tile's outline, pins and port budgets
- `doc/models.rst`: the link and allocator models
- `doc/design_review.rst`: the plan review, the cases of the second review and later architecture changes
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and the records of runs that decided something;
  `runs/signoff.csv` holds the figures of the last whole sign-off run, as
  written by `make tile-signoff SIGNOFF_ARGS=--record`

## Known weaknesses

- The flow's KLayout deck, which sign-off's drc runs, does not measure
  most M1 to M3 gaps at short edges: its S.1 drops every marker that
  touches an edge of 36 nm or less, its S.2 keeps only markers with no
  edge over 36 nm, its S.3 and S.4-5 drop markers that touch edges of
  other lengths, and its S.6 drops corner pairs near a long edge; on a
  large die sign-off also checks only a fifth of the windows. The
  project's own deck (`scripts/metal_spacing.drc`) measures every class on
  the whole die, and sign-off runs it for the classes that stock blocks
  keep. Five classes (M1.S.2, M1.S.4, M1.S.5, M1.S.6, M3.S.2) are broken by
  every block that the flow builds from the kit's cells, its gcd example
  included (138 places): V1 landings beside cell pins and the grid's V2/V3
  pad ends. `make check-metal-spacing` judges them and fails at both
  levels, 11,035 places in the tile and 128,154 in the top (top-40); no
  fix for them was tried. The top's 13,707 places in the other classes
  come from the detailed router's unrepaired violations in the allocator
  region (run record Metal spacing by edge length on routed top-40 and
  tile route-8).

- The allocator's switch loop spans two cycles, because the single-cycle
  loop missed placed timing by 1.8 ns (run top-12). After each tail the next
  packet of that input VC, or of that input to that output, meets the
  wavefront 3 cycles later at the earliest, so one input streams L-flit
  packets to one output at L flits in L + 2 cycles, and the power virus
  (8-flit packets, one output per input) runs below full rate. A VC with one
  buffered flit, or an output VC with one credit, asks every other cycle.
  Throughput on `test=uniform` is about 0.73 against 0.8.
- The top still misses its cell ceiling (71,844 synthesized against
  24,000, 65,941 counted by sign-off against 36,000 in top-40) and its
  routed timing (-303.0 ps setup and -73.2 ps hold in sign-off on top-40,
  which met its placed target at +47.0 ps; the tree's skew between the
  allocator's rows and its array registers and unrepaired routed wires
  make the difference). The allocator's region (133.5 x 94 um at a
  density of 0.5) holds the detailed router's markers: two passes left
  96,074 violations in top-40 (76,771 in top-31), and sign-off's trace
  finds 1,720 shorts, supply shorts among them, so the routed top's
  timing, slew and drop figures rest on a layout that is not clean. No
  hold, slew or capacitance repair runs after routing while the ECO
  stage's full new route breaks setup. The region has no
  inner floorplan yet, a taller spine made it worse twice (top-9, top-28s),
  and the placer's results for this allocator move a lot from run to run
  (top-22 overflowed by 506,834 against top-23's 3,631 at placement for a
  change that moved only where the arrivals are rotated). In top-31 the worst
  routed register path was the broadcast bus (in top-40 `bus[457]` into
  `g_tile[4]` reads -268.2 ps at SS, second to the allocator's -303.0 ps): each bus stage register
  drives its bit into all eight tiles in one cycle (`bus[375]` into
  `g_tile[4]`, 0.81 ns from the register's clock pin to the tile's pin).
- The tiles' chain inputs (`scan_in[0]` to `[31]`) need at least 284 ps
  from port to tile pin at SS for shift hold as sign-off counts it, and
  allow at most 214.5 ps for their locked functional budget (run record
  Sign-off of top-31 and the port budgets it asked for). Sign-off counts
  the shift budget from the shift clock's own edge at the group gate,
  since the tiles' registers, the only ones on `shift_clk0` to
  `shift_clk3`, are hidden in their views; counted from those registers,
  as flat timing does, both fit. In top-31 the flow met the shift hold
  (buffer chains at the tree stage) and so missed functional setup there
  (-487.0 ps routed); top-33's flow SDC counts their minimum from the mean
  as the functional budget needs, and its routed shift hold reads
  -306.7 ps at SS on the shift SDC (run record Top-33: the present
  constraints from synthesis, and the ECO with the tiles' shortest arcs). The same counting puts the link inputs 107.8 ps
  short of hold in shift mode on the views. Both stand as a `tool:` row.
- The tile's timing views give each output one clock-to-output arc, its
  longest path (545 ps at FF for `bus_out[123]`, whose shortest path takes
  266 ps), so timing on the views, sign-off's included, does not see a tile
  output's short path: flat timing of top-31 misses hold by 93.8 ps at FF
  (1,282 endpoints) from tile outputs into the top's bus stages, which
  timing on the views passes. The top's ECO stage now repairs these:
  `make tile-min-arcs` writes each output's shortest clock-to-output delay
  at SS and FF on the routed tile, and the ECO assigns them to the views'
  arcs as minimum delay (`flow/top/tile_min_arcs.tcl`); on top-31's router
  result that took hold on the views from -43.9 to -91.8 ps, and repair to
  -8.8 ps with 3,136 cells added (run record Tile outputs' shortest paths in
  the top's hold repair). Sign-off
  still reads the views as written. The bus stages' own clock is part of
  the cause: in routed top-31 it reaches `bus[420]` at 515 ps at FF, 85 ps
  after the top's mean, so a tree that clocked them earlier would need fewer
  of these cells and would help the broadcast's setup as well.
- Hold after routing at the top is repaired only by the ECO stage
  (`make top-eco`), on the tile's views with their shortest arcs assigned,
  and it routes every net again, which costs a whole detailed route. In
  top-33 and top-32 that new route left a long net (131 and 128 fF) with
  over a nanosecond of wire delay and setup at -2,310.8 and -2,605 ps; the
  cause is not confirmed (run record Top-33: the present constraints from
  synthesis, and the ECO with the tiles' shortest arcs). Moving short paths' cells to RVT without new
  wires, tried on routed top-28, fixed 14 of 47 endpoints at SS and left
  every hold WNS unchanged (run record Hold repair at the top's tree
  stage).
- The bench's test-mode and crossing tests left the design's assertions on
  while the chains held random data, which the RTL and the synthesized
  netlist never load into the registers. The routed top's netlist did, and
  a tile's `packet_limit` assertion stopped both tests in gate simulation.
  The assertions are now off from the first random chain data to the next
  core reset.
- The bench's check of the VC choice under load fires only where a lower VC
  was surely free over the whole window in which the head's VC allocation
  can lie, and it rests on the bench's own credit lag of 8 cycles. The
  bench's fairness run checks starvation bounds of 300 to 400 cycles and
  the strict turn of four VCs of one input for one output, not the bound of
  80 allocations of VC allocation, which only the allocator model checks
  (two inputs and two VCs). The latency of a flit that the input unit holds
  back behind two packets of its VC has no stated bound.
- The delivery mends cost the top about 3,800 cells at synthesis (63,682
  against 59,845) and widened the VC allocation loop. With the rows'
  requests registered, the scratch placement top-35s reads -234.7 ps of
setup at SS (a tile's `bus_in` on the provisional view), -207.8 ps in the
allocator's switch requests and -104.9 ps in the VC allocation loop,
against top-30's -130.8 ps on the RTL before; the registers raised the
top's synthesized cells to 70,333. With setup repaired at placement,
top-38 reads -70.8 ps placed, still in the VC allocation loop (17 cells
from a row's state to the next row's request bits), and the tree stage
no longer repairs setup, since a move there took 5 to 50 s at two
corners (run records Three ways in which legal traffic was never
delivered; Top placement: the allocator's buffers, the reset, the tiles'
inputs and setup repair).
- A disabled output still allocates VCs to detour hops that the routing
  chose before it saw the disable, so a disabled port can send such heads
  long after the write: a head that waits for credits or behind a blocked
  packet leaves whenever that clears. Software sees when a whole group has
  stopped (`GROUP_STATUS`), not when one port has sent its last flit.
  Packets that other routers detour to this one take its minimal port and
  wait there while that port is disabled; the interface asks software to
  keep them away (run record A detour onto a port that is being disabled).
- The clock root's `group_open`, which keeps a group's clock on from such
  an allocation until its flits have gone, is exercised only through
  `stopped_group_case`, where removing it is caught by the design's own
  assertion and not by the bench's checks; no case allocates a detour hop
  while the group's quiet count stands between 8 and 15, and the sign-off
  tool's mutants run without assertions.
- The top's global placement takes about 52 to 74 minutes at 8 threads
  since its timing-driven passes keep no buffers (41 minutes in top-36),
  which lengthens `make test`; why the passes take longer without their
  buffers was not looked into.
- The tile's global route check (`flow/tile/route_check.tcl`) still leaves
  scan enable pins out of its worst slack, and the tile's flow SDC times
  `scan_en` in one cycle (stricter for setup than the shift SDC, the same
  for hold): changing either would have rebuilt tile route-8, and both wait
  for the tile's next layout.
- `make test` took 157 minutes (11 of 11 passed) from a clean clone of
  commit e5d14b7 with other top runs beside it, of which the top's
  placement step took 130 minutes (7,787 s: global placement without the
  timing-driven passes' buffers, 88 minutes in top-40, then up to three
  rounds of setup repair); CI's own run of commit 5e6c529 took 7,728 s.
  Before the repair rounds it took 117 minutes, and 41 on the RTL before
  the delivery mends, against the 20 minutes that CI aims at.
- `scripts/flat_timing.tcl` stops (`unsupported object type Port`) where a
  net driven by a port has no parasitics; on routed netlists with their
  SPEF this has not occurred, but the placed trial of the scan enable's
  timing needed a scratch copy that skips the call.
- The root gates are now fixed at the mean of their loads before the clock
  tree, so the tree builder no longer clones the top's gate as it did in
  top-27, whose routed shift figures are therefore void. Without the clone
  the top gate's own registers arrive up to 100 ps later than the
  registers behind the gates that synthesis inferred below it, through a
  chain of the builder's delay buffers, and top-28's tree stage lost 43 ps
  of setup and gained 1,435 hold buffers against top-27's (run record Root
  gates fixed before the tree). That tree has not been balanced by hand.
- The allocator's arrival registers (`push_by_row`) reset only their valid
  bits. The four-state reset check passes on top-29's placed and top-31's
  routed netlists (no control output unknown after reset). Of the two wrong
  variants kept for the allocator's equivalence proof, one fails it and the
  other's proof did not finish in 75 minutes, so its verdict was not seen.
- The sign-off tool's mutation run leaves a survivor in the rows' idle flag
  (`busy` in `input_row`, one term inverted): it only keeps the allocator's
  clock on, which changes power and no port, so no bench run can see it,
  and the tool's proof that it changes no output did not finish. The idle
  power check is the only check that would see it, and it was not run on
  the mutant.
- Top mutant 109 of the RTL of top-23 (`internal_scan_enable` stuck at 1
  in `clock_root`) survived the sign-off tool's mutation run there; the
  present RTL's draw no longer holds it (its 109 is caught). In the RTL it only opens the
  tile activity gates, which changes no port, and the design's own
  assertion stops every bench run on it, but the tool's mutant builds run
  without assertions. Only a scan shift simulation of a netlist with the
  mutant would show it; the simulation runs on the routed top's netlist
  (it passes there) but was not run on the mutant.
- Three bench patches of `tests/cases` were written for the per-flit
  allocator (`bench_column_lowest`, `bench_row0_class0_head`,
  `bench_row15_body`) and were removed with it; the other thirteen were
  applied to the present RTL and each of their tests failed (run record
  Allocator with VC allocation ahead of switch allocation).
- The check after global routing took the first path group's worst path
  instead of the worst of all groups until run top-11, and reported setup
  +839.8 ps where the top had -1,095.2 ps. On the tile's route-5 database
  both forms give the same figures; earlier tile runs were not checked
  again (run record Top through global routing
  after the tree).
- The clock root's enable script (run record Clock root gate enables after
  the tree) had only run standalone; its first run inside the flow stopped
  because the flow sources it inside a procedure and its tables were not
  global. With that fixed it ran in top-22's tree stage and moved the
  enable logic and six registers beside the gates; the gates' enable slack
  after that stage has not been read out on its own.
- The tile's hold ECO routes the whole tile again after adding its
  buffers, because the router could not keep the untouched wires (run
  record Tile route-5). It costs as much as the routing stage and about
  14 ps of setup slack.
- The bench case that kills the row 1 configuration-token mutant relies on
  the lower input winning output 0 one wavefront earlier, which holds for
  the present row and diagonal order only.
- The tile's RTL assertions fire before reset has reached the tile when the
  bench starts from random register values, because their `disable iff`
  uses a reset that is not yet low. Runs from zero, as sign-off runs the RTL
  bench, pass.
- A flit dropped in the last clocked cycle before its group stops used to be
  counted every cycle after. The configuration unit now takes a drop only
  after an edge that reached the tile, but no bench case drops a flit in
  exactly that cycle yet.
- The functional IR figure is still that of routed top-23; SLVT share,
  idle power and shift IR were run again on routed top-31.
- The allocator's retimings in this revision (VC allocation grant into the
  requests and into the records, row-order input grants and selects) were
  checked by comparing the allocator's outputs cycle for cycle on the
  bench's 50 runs before and after each change, and by the bench, its
  patches and the sign-off tool's mutants; only `output_control`'s rewrite
  was proven equivalent formally. The comparison tracer is not part of the
  repository.
