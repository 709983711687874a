Allocator arrivals and response head at the placed top
======================================================

Top-27 (run record Allocator retiming and idle gating at the placed top)
placed at -207.8 ps. Its worst allocator paths started at registers of the
switch allocator that fan out to all 17 rows: the request register
(``request_route_q``, ``request_head_q``), the rotation, and the
configuration response queue (``response_count``, ``response_port``). We
read their paths in top-27's placed database (SS, functional mode,
placement parasitics, ideal clocks) and changed the RTL in two places.
Run top-29 placed the result in a scratch clone with its own build folder
and a copy of the project's tile views (tile route-7, 140.4 x 51.84 um), at
3 threads.

The arrival path
----------------

The worst path of top-27 runs from ``request_route_q[39]`` through the
arrival's coding (clock to output and four gates, 219 ps), two buffers
across the region (352 ps), the 17-way rotator (497 ps) and into row 10 at
532 ps, where the record update and the VC allocation pick take the rest::

   u_allocator.request_route_q[39]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)        78.42
   place42385/Y (BUFx6f_ASAP7_75t_L)                                        352.43
   u_allocator.g_row[10].u_row/place39998/Y (BUFx10_ASAP7_75t_L)            531.52
   u_allocator.g_row[9].u_row/state_q[19]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1092.08   slack -207.79

The request wires from the tiles reached the request register at 401 ps,
with 483 ps of slack. The allocator now codes the arrivals straight from
the tiles' requests, puts them in row order with the rotation of the next
cycle (``rotation_next``, the rotation that the rows have when they read
the arrival), and registers them in row order (``push_by_row``, 170 flops,
only the valid bits reset). The request register keeps only its valid bits
(``request_valid_q``), for the activity enable and ``input_empty``. Each
row thus reads its arrival from a register of its own.

The response head
-----------------

``response_port[0]`` drove 17 rows through a buffer tree that reached them
at about 270 to 320 ps. From there the response's route went into the
row's VC allocation request, through each output control's round robin and
back into the owner rows, the requests for the wavefront and the rows'
``va_granted`` bits. That is the 685 output-control endpoints, the 85 row
endpoints (the rows' ``va_granted`` bits among them) and the 272 request
and conditional endpoints of top-27's groups::

   u_allocator.response_port[0]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)             77.54
   place52840/Y (BUFx2_ASAP7_75t_L)                                             272.21
   u_allocator.g_output[7].u_output_control/owner[43]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1021.20   slack -136.23

The queue's own update was also late (-38.5 ps into ``response_port[1]``):
the response's grant was the OR of the 17 rows' own decode of the grant,
gathered across the region after each row's decode (427 to 787 ps).

Each row now keeps a copy of the queue's head (valid and port, 34 flops
in all, in ``input_row``, which synthesis keeps as a module, so the copies
are not merged). Every cycle a copy loads the head that follows: the
allocator forms it from the queue's registers for both outcomes, a grant of
the present head or none, and the row picks one by the response's grant.
The allocator decodes that grant itself from the grant registers and the
rows' applied bits (``response_applied``, a new row output), in the same
way as a row does, so the gather starts from registers. The rows' own
decode (``granted_response``) is now read only by the assertion
``response_grant_rows``, which says that both are equal.

Proof and bench
---------------

Both changes keep the allocator's behaviour cycle for cycle.
``tests/cases/allocator_equiv/prove.sh`` flattens the allocator with its
rows, output controls and array from the previous revision and from the
new RTL, matches registers and wires by name, and proves them equal with
Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``,
``equiv_status -assert``). The rows' wires ``response_valid`` and
``response_port`` carried the queue's head in the old RTL and are the
copies in the new one, so the proof shows that every copy equals the head.
The arrival's code bits and the wires that decode them in the rows are
left unmatched, because they now differ where the valid bit is low. The
proof passes (47,725 cells, 18 minutes). The copies without the grant
(``response_copy_without_grant.patch``) fail it, with the 34 copies
unproven. With the arrivals rotated by the rotation of the register's own
cycle (``arrival_rotation_of_register.patch``) the proof did not finish:
after 75 minutes ``equiv_simple`` had failed on more than 5,000 cells and
the run was stopped, so that verdict was not seen. Both patches fail the
bench.

The bench passes every test with the same figures (throughput 0.7243,
latency 10 cycles). A tracer bound to the allocator's outputs, outside the
repository, gave identical traces for the old and the new RTL in all ten
tests with seeds 1 to 3 (30 runs). ``signoff run signoff/altay_rtr.toml
--only lock,design,bench,coverage,mutants`` passes (mutants 29 of 30 and
20 of 20); its one survivor is the rows' idle flag of the README's known
weaknesses.

Result at placement
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-27
     - top-29
   * - synthesized cells
     - 59,942
     - 59,853
   * - placed cells (buffers)
     - 79,822 (24,303)
     - 75,330 (19,892)
   * - setup WNS, SS, func, ideal clocks
     - -207.8 ps
     - -178.1 ps
   * - setup TNS
     - -141,908 ps
     - -69,477 ps
   * - failing endpoints
     - 1,822
     - 1,525
   * - setup WNS in shift mode
     - +83.3 ps
     - +73.8 ps
   * - hold WNS, SS, func
     - +15.2 ps
     - +14.8 ps
   * - global route overflow at placement
     - 5,518
     - 2,000

Capture mode gives the same setup figures as func. The floorplan check of
top-29 passes (43 checks, with the tile's placed cell report of the
project's build folder). The worst endpoint of top-29 is not in the
allocator. It is
``scan_out[34]`` (-178.1 ps), fed from the bus stage register
``bus[1181]`` through nine buffers along the spine, against the test
ports' output delay of 470.5 ps; top-27's database has the same path at
-178.5 ps, behind its allocator paths. Top-29's failing endpoints, grouped
by start and end as before::

   endpoints  worst (ps)  from -> to
           1      -178.1  bus[1181] -> scan_out[34]
         272      -137.1  u_allocator.column_grant -> u_allocator.request_q
         272      -131.1  u_allocator.column_grant -> u_allocator.conditional_q
         832       -96.4  rows' state -> output controls
          56       -71.9  u_allocator.column_grant -> u_allocator.column_grant
          85       -70.2  rows' state -> rows' state
           7       -25.4  bus -> the tiles' bus_in

No path from the request register, the rotation or the response queue
fails. The worst paths of the changed registers:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack (ps)
   * - from the rotation
     - +179.0
   * - from the tiles' requests to the arrival registers
     - +135.3
   * - from the arrival registers
     - +80.6
   * - from the response queue registers
     - +134.3
   * - into the response queue registers
     - +201.6
   * - into the rows' copies of the head
     - +134.3
   * - from the rows' copies of the head
     - -22.6 (the VC allocation round trip)

What remains is the switch loop's second cycle (the array's grant
registers through the rows' grant decode and tail marks into the output
controls' ready bits) and the VC allocation round trip from a row's own
registers through the output controls' round robin. Both were hidden in
top-27 behind the paths from the request register and the response queue,
because the groups take the worst path of each endpoint.

Not done
--------

Only one placement of the new RTL ran, so its spread from run to run is
not known. Routing and sign-off's timing did not run on top-29, and idle
power was not measured. The arrival registers, the valid
bits of the request register and the rows' copies (220 flops) load in every
cycle, like the request register that they replace (176 flops), so the
idle clock load grows by 44 flops.

The arrival registers' code bits carry no reset (only their valid bits
do), since a row reads them only under a set valid bit. The four-state
reset check has not run on a netlist of this RTL, so whether the
gate-level netlist lets their unknown values reach a control output after
reset is not known yet.

The placed figures above were read again from top-29's final placement,
and the global route of that placement overflows by 2,000 (an earlier
placement of the same RTL gave 2,017).

Top-29's tree stage
-------------------

The clock tree was built on top-29's placement in its scratch build (commit
a7929b2 of that copy, which is this RTL on top of the root gates' fix, 3
threads, while other runs loaded the machine). The top gate went to
(304.1, 101.8) um, the mean of its 893 loads. After the tree's setup
repair the top misses by -118.8 ps (1,998 endpoints, EnTNS -89,824 ps),
against -278.8 ps (4,415) for top-28 on top-27's placement, and the tiles'
flops come 7.2 to 24.1 ps before the top's registers at SS::

   final |       0 |    1845 |       32 |      0 |     8 |    +0.0% | -118.781 |   -55999.5 |   -89824.2 |   1998 | u_allocator.request_q\[81\]$_SDFF_PN0_/D

Its hold repair found 2,098 endpoints (-185.6 ps) and had not finished
when these records were closed, so the stage has no final figures and
its global route did not run.
