# Altay-RTR

Altay-RTR is the 16-port router of one plane of an 8x8 flattened butterfly, in
ASAP7 at 1.0625 GHz. Ports 0 to 6 lead along the row, ports 7 to 13 along the
column, and ports 14 and 15 serve the two local terminals. Each port is a
credit-based link with a 72-bit flit and four virtual channels of six flits.
The block has two levels: the tile `altay_tile` holds two ports and is placed
eight times, four above and four below a spine that holds the 16x16 wavefront
switch allocator, the bus stages, the configuration unit and the clock root.
Every flop is a mux-D scan flop, on four staggered shift clocks in test mode.

![Placed top: eight tiles around the spine, the allocator's scan flops highlighted in its region at the centre, 632.4 x 182.0 um](runs/pictures/top_placed.png)

The picture shows the placed top of run top-6 (single-cycle allocator). The allocator is held in a
141 x 94 um region at the spine centre; only scan flops are drawn at this
scale. The routed tile is described in `runs/tile_first_route.rst`.

**The design is not signed off and the RTL is not frozen.** The tile has
been routed to GDS and signed off in full (tile route-4), which fails on
1.3 ps of FF hold and on the netlist simulation. The top has been placed,
routed globally and taken through its clock tree; it cannot be routed
until the allocator shrinks.
The misses below stand with their figures in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, uniform random, all ports loaded | at least 0.8 flits per port per cycle | 0.7463 (0.742 over five seeds), miss | signoff bench, `+test=uniform`, VC_DEPTH 6, two-cycle allocator |
| Port-to-port latency without contention | at most 13 cycles | 9 | signoff bench, `+test=latency` |
| Allocator, registered request to registered grant | at most 4 cycles | 3 | signoff bench, `+test=latency` |
| Tile cells | about 23,000 | 20,721 routed | tile route-4 |
| Top cells | about 12,000 (synthesized at most 36,000) | 82,175 synthesized, 10,428 of them synthesis buffers, most of the rest the allocator (miss) | top-7 synthesis |
| Setup WNS at SS, tile (every mode) | 0 after routing | +29.7 ps | tile route-4, sign-off |
| Hold WNS, tile (every mode) | 0 at SS and FF | +9.4 ps at SS, -1.3 ps at FF on 3 link inputs (miss) | tile route-4, sign-off |
| Placed setup WNS at SS, top (func) | no worse than -47 ps | -686.1 ps (miss, allocator column terms) | top-7, ideal clocks |
| Tile utilization | 52% routed | 53.8% | tile route-4, `check_utilization.py` |
| Channels between tiles | at most 12 um | 10.4 um | floorplan check, top-6 |
| SLVT share | at most 32% | 9.3% of the block (placed) | `slvt_share.sh`, placed levels |
| Idle power | at most 15% of full load | 3.1% of the power virus (placed estimate) | `idle_power.sh`, placed levels |
| Functional static IR drop | 3% at 1.25 times the power virus | 10.41% VDD, 7.78% VSS (placed estimate, miss) | `functional_ir.sh`, placed levels |
| Shift static IR drop | 3% at one group's current | 7.33% VDD, 8.16% VSS (placed estimate, miss) | `shift_ir.sh`, placed levels |
| Tile static drop (sign-off) | the tile's 0.4% share | 0.16% VDD, 0.20% VSS | tile route-4, sign-off |
| Tile clock skew, port register skew | 100 ps, 47 ps | 36 ps, 24 ps | tile route-3, sign-off (route-4 passes the clocks check) |
| Spine global route | no overflow | 930,423 overflow (miss) | top-7 global route |
| Skew across the hierarchy | at most 100 ps | not measured; the top's registers spread about 105 ps after the tree | top-cts-1 |

Figures come from the runs recorded in `runs/` (table in `runs/index.rst`),
on the commit that holds this table. Throughput and latency are printed by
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
| `make tile-views` | the tile's clock tree, routing, fill, GDS, and its LEF, Liberty per corner, netlist, SPEF and SDC |
| `make top` | top synthesis, floorplan, placement, global route, drop estimate, floorplan check |
| `make signoff` | every level from a clean checkout, `signoff run` at each level, then the project's own checks |
| `make handoff` | the hand-off views (the top's are not built yet, so this fails at the top) |
| `make check-scan-shift`, `make check-four-state` | scan shift simulation through every chain, four-state reset check |
| `make checks` | SLVT share, idle power, shift IR, scaled functional IR, flat timing |
| `make bench` | the testbench's ten runs in Verilator |
| `make model` | the Murphi models (about 8 minutes) |

`make test` runs `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the tile through placement with a check of legality, supplies
and constraints, `signoff run --early` on the placed tile and on the top's
synthesized netlist, the top through placement, and the floorplan and scan
chain checks. It ends with a line `ci: N passed, N failed`.

The top's stages after the clock tree (`make top-grt`, `top-detail-route`,
`top-final`) are written but have not been run. `TOP_ROUTE_CONGESTED=1`
(the default in `flow/top/route.mk`) lets a congested top end with a
bounded detailed route and its violations counted. The project's own checks take the final
databases by default and fail while the top's does not exist.

## Documents

- `doc/interface.rst`: ports, registers, flit formats, resets and modes
- `doc/specification.rst`: units, pipeline, clocks, scan, floorplan, power grid and budgets
- `doc/budgets.rst`: the tile's outline, pins and port budgets
- `doc/models.rst`: the link and allocator models
- `doc/design_review.rst`: the plan review, the cases of the second review and later architecture changes
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and the records of runs that decided something

## Known weaknesses

- The two-cycle allocator is in the RTL (throughput 0.7463). Placed in the
  top it misses by 686 ps on column terms that cross the region, and global
  routing overflows by 930,423 (run record Top with the two-cycle
  allocator). A taller spine with a region 1.7 times larger made both worse
  (-1,567 ps, 967,116; run record Top with a taller spine). The rows of the
  allocator make nearly all of its size (run record Allocator size), and
  the top cannot route until the allocator's architecture changes.
- The bench case that kills the row 1 configuration-token mutant relies on
  the lower input winning output 0 one wavefront earlier, which holds for
  the present row and diagonal order only.
- The specification's Resets section says every gate's enable includes the
  reset, which is not true of the top gate or in test mode, and it does not
  say that `rst_n` must stay low until the test reset has acted at
  power-up.
- Tile mutant 94 (`accept_c1` stuck at 1 as the load condition of
  `req_route`) survives. It changes `req_route` only while `req_valid` is
  low, which nothing reads, so no port can show it.
- The tile's RTL assertions fire before reset has reached the tile when the
  bench starts from random register values, because their `disable iff`
  uses a reset that is not yet low. Runs from zero, as sign-off runs the RTL
  bench, pass.
- A flit dropped in the last clocked cycle before its group stops used to be
  counted every cycle after. The configuration unit now takes a drop only
  after an edge that reached the tile, but no bench case drops a flit in
  exactly that cycle yet.
- The own IR and power figures are estimates from placed databases without
  a clock tree; the tile's part peaks west of its first M5 strap.
