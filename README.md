# Altay-RTR

Altay-RTR is the 16-port router of one plane of an 8x8 flattened butterfly, in
ASAP7 at 1.0625 GHz. Ports 0 to 6 lead along the row, ports 7 to 13 along the
column, and ports 14 and 15 serve the two local terminals. Each port is a
credit-based link with a 72-bit flit and four virtual channels of six flits.
The block has two levels: the tile `altay_tile` holds two ports and is placed
eight times, four above and four below a spine that holds the 16x16 wavefront
switch allocator, the bus stages, the configuration unit and the clock root.
Every flop is a mux-D scan flop, on four staggered shift clocks in test mode.

![Placed top of run top-16: eight tiles around the spine, the allocator's scan flops in its region at the centre](runs/pictures/top16_placed.png)

The picture shows the placed top of run top-16, the committed design with
the allocator that allocates a head's downstream VC ahead of switch
allocation (run record Allocator with VC allocation ahead of switch
allocation) and the views of tile route-6. The allocator is held in a
124 x 94 um region at the spine centre; only scan flops are drawn at this
scale.

**The design is not signed off and the RTL is not frozen.** The allocator
was reorganised in this revision: its records keep two packets per input
VC instead of every flit, VC allocation comes ahead of a two-cycle switch
allocation loop, and the tile's input unit announces at most two packets
per VC. The top synthesizes to 53,000 to 55,000 cells instead of 82,572,
but it still misses its cell ceiling, its placed timing and a clean global
route, and it has not been routed. The tile's input unit grew by about 14%,
so the tile's outline grew from 147.744 x 43.2 to 147.744 x 51.84 um; the
new tile is routed and passes its whole sign-off (tile route-6,
`SIGNOFF PASS`), but misses its utilization window by 0.3 points. The
misses below stand with their figures in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, uniform random, all ports loaded | at least 0.8 flits per port per cycle | 0.7243 (0.729 over seeds 1 to 5), miss | bench `+test=uniform`, VC_DEPTH 6, allocator with VC allocation ahead of a two-cycle switch loop |
| Port-to-port latency without contention | at most 13 cycles | 10 | bench `+test=latency` |
| Allocator, registered request to registered grant | at most 4 cycles | 4 (request registered at the end of cycle 2, grant at the end of cycle 6) | pipeline of the specification; the bench checks the 10-cycle latency exactly |
| Tile cells | about 23,000 | 23,669 routed (647 taps) | tile route-6 |
| Top cells | about 12,000 (synthesized at most 36,000) | 55,240 synthesized, 81,334 placed (miss); 53,422 on the 43.2 um tile; 82,572 synthesized with the per-flit allocator | top-16, top-14, top-10 |
| Setup WNS at SS, tile (every mode) | 0 after routing | +28.2 ps | tile route-6, sign-off |
| Hold WNS, tile (every mode) | 0 at SS and FF | +2.1 ps (sign-off); the flow's report gives +13.0 ps at SS and +2.1 ps at FF | tile route-6 |
| Placed setup WNS at SS, top (func) | no worse than -47 ps | -843.5 ps (miss, VC allocation into the next requests); -227.7 ps on the 43.2 um tile; -1,796 ps with a single-cycle loop | top-16, top-14, top-12, ideal clocks |
| Tile utilization | 52% routed (50 to 54%) | 49.7% (miss by 0.3 points) | tile route-6, routed cell report |
| Channels between tiles | at most 12 um | 10.4 um | floorplan check, top-6 |
| SLVT share | at most 32% | 9.2% of the block (routed tile, placed top) | `slvt_share.sh`, tile route-5 and top-10 |
| Idle power | at most 15% of full load | 7.2% of the power virus (routed tile, placed top estimate) | `idle_power.sh`, tile route-5 and top-10 |
| Functional static IR drop | 3% at 1.25 times the power virus | 1.89% VDD, 2.22% VSS, of which the top 1.68% and 1.94% against its 2.5% share (estimate; the old grid misses at 3.76% and 4.31% for the top) | `functional_ir.sh`, tile route-5 and top-10 placed with the new grid rebuilt on it |
| Shift static IR drop | 3% at one group's current | 1.89% VDD, 1.97% VSS, of which the top 1.73% and 1.78% against its 2.0% share (estimate; the old grid misses at 3.96% and 3.69%) | `shift_ir.sh`, tile route-5 and top-10 placed with the new grid rebuilt on it |
| Tile static drop (sign-off) | the tile's 0.4% share | 0.16% VDD, 0.20% VSS | tile route-5, sign-off |
| Tile port register skew | 47 ps | 21 ps at SS | tile route-5, sign-off |
| Spine global route | no overflow | 1,159,541 (miss); 138,200 on the 43.2 um tile; 983,965 with the per-flit allocator | top-16, top-14, top-10 |
| Skew across the hierarchy | at most 100 ps | not measured; the top's registers spread about 105 ps after the tree | top-cts-1 |

Figures come from the runs recorded in `runs/` (table in `runs/index.rst`).
Runs top-12 to top-15 were scratch copies with the 43.2 um tile's views.
The IR, SLVT, idle power, tile static drop and skew rows come from tile
route-5 and top-10, before this revision's allocator and tile outline, and
have not been measured again. Throughput and latency are printed by
the bench and read by `signoff run signoff/altay_rtr.toml --only bench`. The
placed estimates use placement parasitics and no clock tree.

## Building

The flow needs the machine's tools on the path: OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (Debian package, for
`make model` only), and the installed `signoff` command, which is the
project's sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (see below) |
| `make tile` | tile synthesis, scan, floorplan, grid and placement, placed timing per mode, the placed abstract |
| `make tile-views` | the tile's clock tree, routing, hold ECO, fill, GDS, and its LEF, Liberty per corner, netlist, SPEF and SDC |
| `make top` | top synthesis, floorplan, placement, global route, drop estimate, floorplan check |
| `make signoff` | every level from a clean checkout, `signoff run` at each level, then the project's own checks |
| `make handoff` | the hand-off views (the top's are not built yet, so this fails at the top) |
| `make check-scan-shift`, `make check-four-state` | scan shift simulation through every chain, four-state reset check |
| `make checks` | SLVT share, idle power, shift IR, scaled functional IR, flat timing |
| `make bench` | the testbench's ten runs in Verilator |
| `make model` | the Murphi models (about 18 minutes) |

`make test` runs `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the tile through placement with a check of legality, supplies
and constraints, `signoff run --early` on the placed tile and on the top's
synthesized netlist, the top through placement, and the floorplan and scan
chain checks. It ends with a line `ci: N passed, N failed`.

The top's stages after the clock tree (`make top-grt`, `top-detail-route`,
`top-final`) are written. `TOP_ROUTE_CONGESTED=1` (the default in
`flow/top/route.mk`) takes a congested top on with its overflow and a
single detailed routing pass. In run top-11 global routing after the tree
ran through (overflow 1,322,437, setup -1,095.2 ps at SS on global-route
parasitics), but the first detailed routing pass reached 10% in an hour at
33 GB and was stopped (run record Top through global routing after the
tree). Fill, GDS and sign-off of the top have not run. The project's own
checks take the final databases by default and fail while the top's does
not exist.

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

- The allocator's switch loop spans two cycles, because the single-cycle
  loop missed placed timing by 1.8 ns (run top-12). After each tail the next
  packet of that input VC, or of that input to that output, meets the
  wavefront 3 cycles later at the earliest, so one input streams L-flit
  packets to one output at L flits in L + 2 cycles, and the power virus
  (8-flit packets, one output per input) runs below full rate. A VC with one
  buffered flit, or an output VC with one credit, asks every other cycle.
  Throughput on `test=uniform` is about 0.73 against 0.8.
- The top still misses its cell ceiling (55,240 synthesized against
  24,000), placed timing and a clean global route. On the 43.2 um tile
  (top-14) it placed at -227.7 ps with an overflow of 138,200; with the
  routed 51.84 um tile (top-16) at -843.5 ps with 1,159,541, and the cause
  of the difference was not found. The worst path of top-16 runs through
  VC allocation into the next wavefront's requests. A region 1.4 times
  wider made top-14 worse (run top-15). Neither the clock tree nor detailed
  routing has run with this allocator.
- The bench's check of the VC choice under load fires only where a lower VC
  was surely free over the whole window in which the head's VC allocation
  can lie, and it rests on the bench's own credit lag of 8 cycles. The round
  robin bound of VC allocation is not checked by the bench, only by the
  allocator model, and the latency of a flit that the input unit holds back
  behind two packets of its VC has no stated bound.
- Top mutant 109 (`internal_scan_enable` stuck at 1 in `clock_root`)
  survives the sign-off tool's mutation run. In the RTL it only opens the
  tile activity gates, which changes no port, and the design's own
  assertion stops every bench run on it, but the tool's mutant builds run
  without assertions. Only a scan shift simulation of the final netlist
  would show it, and that has not run on the new top.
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
- Two of the clock root's group gates missed setup on their enables after
  the top's clock tree (-551 and -354 ps), because the tree step moves the
  gates away from their enable logic. The tree stage now moves that logic
  and six enable registers beside the gates; on a copy of top-cts-2 this
  gave +12.8 and +102.3 ps, but no flow run has used it yet (run record
  Clock root gate enables after the tree).
- The tile's hold ECO routes the whole tile again after adding its
  buffers, because the router could not keep the untouched wires (run
  record Tile route-5). It costs as much as the routing stage and about
  14 ps of setup slack.
- The bench case that kills the row 1 configuration-token mutant relies on
  the lower input winning output 0 one wavefront earlier, which holds for
  the present row and diagonal order only.
- The specification's Resets section says every gate's enable includes the
  reset, which is not true of the top gate or in test mode, and it does not
  say that `rst_n` must stay low until the test reset has acted at
  power-up.
- The tile's RTL assertions fire before reset has reached the tile when the
  bench starts from random register values, because their `disable iff`
  uses a reset that is not yet low. Runs from zero, as sign-off runs the RTL
  bench, pass.
- A flit dropped in the last clocked cycle before its group stops used to be
  counted every cycle after. The configuration unit now takes a drop only
  after an edge that reached the tile, but no bench case drops a flit in
  exactly that cycle yet.
- The own IR and power figures take the routed tile but the placed top,
  with estimated parasitics and no clock tree. The IR figures with the new
  top grid come from that grid rebuilt on the placed top-10, not from a
  flow run, and the IR script counted M8 and M9 at almost no resistance
  until this grid's study (run record Top power grid).
