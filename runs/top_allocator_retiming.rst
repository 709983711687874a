Allocator retiming and idle gating at the placed top
===================================================

These runs follow top-23 routed (run record Top routed). Its routed setup
miss (-533.3 ps at SS) starts at the allocator's request register, and
96% of the detailed router's markers lie in the allocator's region, so we
tried one change to the region and three to the allocator's RTL, each judged
at placement (8 threads, SS, functional mode, placement parasitics and ideal
clocks, the routed views of tile route-7). Runs top-24 to top-27 ran in a
scratch clone of the repository with its own build folder, whose ``tile``
folder pointed at the project's routed tile.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against top-23
     - Placed cells (buffers)
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Overflow at placement
   * - top-23
     - the committed design (run record Allocator paths and layout at the
       placed top)
     - 78,429 (23,834)
     - -291.7
     - -269,111
     - 3,004
     - 3,631
   * - top-24
     - region at density 0.3 (222.5 um wide instead of 133.5 um) and one
       site of padding on each side of every cell in global and detailed
       placement
     - 82,850 (28,255)
     - -460.7
     - -730,345
     - 4,501
     - 10,304
   * - top-25
     - requests made from the records before the arrival, and the rows'
       rotator as a decoded AND-OR selection
     - 79,394 (24,379)
     - -242.7
     - -236,953
     - 2,917
     - 12,898
   * - top-26
     - top-25 with the allocator's idle load enables
     - 79,490 (23,979)
     - -214.4
     - -143,318
     - 2,099
     - 8,599
   * - top-27
     - top-26 with the enable taking the rows' flags from a register
     - 79,822 (24,303)
     - -207.8
     - -141,908
     - 1,822
     - 5,518

A wider region does not help (top-24)
-------------------------------------

The routed picture of top-23 shows the region packed and the spine beside
it empty, so top-24 spread the allocator over 1.67 times the area and padded
every cell by a site. Global placement used the room: the wire demand rose
from 3.13 to 3.60 million tracks and the overflow from 3,631 to 10,304, with
horizontal congestion along the whole region (the allocator's rows, the
rotated arrivals and the bus from the tiles cross it from side to side).
Repair added 4,400 buffers and the worst path, from the request register to
the wavefront's request register, grew to -460.7 ps. Run top-9 (run record
Top with a taller spine) found the same for a taller region. The settings
were not kept. The region's width is bounded by its horizontal tracks, not
by its area, so the allocator needs fewer wires, not more room.

Requests without the arrival, and the rotator (top-25)
------------------------------------------------------

In top-23 the worst endpoints group as follows (``find_timing_paths``, the
3,000 worst failing endpoints, start and end named by register)::

   endpoints  worst (ps)  from -> to
        1169      -291.7  u_allocator.request_head_q -> rows' state
         289      -290.5  u_allocator.request_head_q -> u_allocator.conditional_q
         289      -274.6  u_allocator.request_head_q -> u_allocator.request_q
          85      -167.7  u_allocator.response_port -> rows' state
         689      -137.8  u_allocator.response_port -> output controls

The path to the wavefront's request register ran through the arrival's
coding (8 levels with the rotator, 565 ps to reach the row), the record
update, and the request. A head that arrives in a cycle has no counted
flit in that cycle, so it cannot ask: the rows now make their requests from
the records after the grant and before the arrival. The new ``input_row`` was
proven equivalent to the old one with Yosys (``equiv_make``,
``equiv_simple -seq 2``, ``equiv_induct``; the internal ``conditional``
wire, which differs where a request is not eligible, left out of the
matching). A variant that takes the valid bit after the arrival fails the
proof.

The rotator that puts the arrivals in row order was a shifter of five
stages, one for each bit of the rotation, with each stage's wires crossing
the ring of rows. It is now a decoded selection: each row ORs the one
input that the decoded rotation picks. A SAT miter against the old rotator
proves them equal for every rotation below 17 at the widths in use (1, 3
and 10 bits), and fails on a variant that picks the next input. The
rotation counters never reach 17; an assertion in ``switch_allocator``
says so.

Top-25 placed 49 ps better than top-23, with no request or conditional
endpoint from the request register left. Its groups::

   endpoints  worst (ps)  from -> to
         751      -242.7  u_allocator.request_route_q -> rows' state
         204      -198.5  u_allocator.column_grant -> u_allocator.conditional_q
         204      -195.4  u_allocator.column_grant -> u_allocator.request_q
          85      -189.0  u_allocator.response_port -> rows' state
         706      -158.0  u_allocator.response_port -> output controls

The worst path is now the arrival into the VC allocation pick of the rows
(a head may be picked in the cycle it arrives), then the array's grant
registers (named ``column_grant`` in the netlist) into the rows' requests,
which is the switch loop's second cycle. The overflow at placement came out higher (12,898) on a
congestion map that looks like top-23's; the placer's result for this
allocator moves by that much between revisions (run record Allocator paths
and layout at the placed top), so the two runs do not settle it.

Idle load enables (top-26)
--------------------------

Routed top-23 misses the idle power target (17.9% of the power virus
against 15%): its allocator's registers and the top's clock tree take 8.84
and 8.30 mW while every link is idle. The allocator's registers now load
through an enable that is low while no row holds anything, no flit waits
in the request register and no configuration response waits (specification,
Idle clock gating), and synthesis turns the enables into 34 more clock
gates (59 in the top, 5 of them at the root), with their test enables on the
internal scan enable. Top-26 synthesized 59,896 cells (top-25 59,607,
top-23 58,624; the decoded rotator costs about 1,000 of them). It placed
at -214.4 ps with 2,099 failing endpoints.

For the first version of the enables (on the RTL before this record's
retiming), a tracer on the allocator's outputs gave the same trace with the
enables as without in the bench's ten runs with seeds 1 to 5 (50 runs,
211,244 allocator clock edges each); the tracer is not part of the
repository, and it was not run again on the final version below, whose
enable is high in every cycle in which the first one was.
In ``+test=idle``'s power window every new enable stays low, and in
``+test=power_virus``'s it stays high. Assertions in the rows, the
allocator and the output controls state the premise of each enable, and
each of the four patches ``tests/cases/bench_allocator_idle_*.patch`` and
``bench_output_idle_credit.patch`` makes the bench fail on one of them.

The tree stage of top-26 (stopped during its setup repair, once this was
seen) showed that the enable came too late: its worst endpoint with
propagated clocks was a new gate's enable at -360.8 ps before repair and
-254.7 ps after 160 repair moves. The enable then ORed every flag of all
17 rows, about 1,140 register outputs, and a gate's clock arrives earlier
than its registers'. The rows' flags now reach the enable through a
register, one cycle late. A row gains its first flag only in the cycle
after an arrival or a waiting response, which the enable counts at once and
for two cycles after, so the new enable is high in every cycle in which the
old one was (it is their OR, extended by one cycle), and the enable is an
OR of about twenty register outputs. The bench passes with it, and the
patch ``bench_allocator_idle_late_rows.patch``, which drops the cycles
after an arrival, stops six of the ten runs on the ``idle_wavefront``
assertion.

The placed shift report of top-26 also showed the internal scan enable
reaching a new gate's SE pin 29.8 ps late. The report frees the shift flag
so that the gates below the root pass clock edges; the mode's SDC holds the
pin constant, and the clock root keeps every gate shut for four cycles
around each change of the flag. The placed and routed reports and the flat
timing check now leave that gating check out in shift mode.

Top-27 is the committed RTL. It synthesized 59,942 cells and placed at
-207.8 ps in the functional and capture modes (+83.3 ps in shift), 84 ps
better than top-23, with 1,822 failing endpoints against 3,004, and its
floorplan check passed (43 checks).

Top-27's failing endpoints at placement, grouped as above::

   endpoints  worst (ps)  from -> to
         182      -207.8  u_allocator.request_route_q -> rows' state
          20      -181.7  u_allocator.request_head_q -> rows' state
          32      -158.9  u_allocator.rotation -> rows' state
          85      -157.5  u_allocator.response_port -> rows' state
         136      -149.7  u_allocator.column_grant -> u_allocator.request_q
         685      -136.2  u_allocator.response_port -> output controls
         136      -124.8  u_allocator.response_port -> u_allocator.request_q

The arrival into the rows' VC allocation pick and the configuration
response's port into the rows and output controls are what is left of the
cycle-3 and cycle-4 paths; neither was changed in these runs.

Clock tree and global route of top-27
-------------------------------------

``make top-cts`` and ``make top-grt`` then ran on top-27 in the scratch
build (8 threads). The tree stage took 70 minutes, 47 of them in hold
repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-23
     - top-27
   * - tiles' flops before the top's registers, SS
     - 19.1 to 36.8 ps
     - 7.5 to 32.8 ps
   * - setup after the stage's repair, SS, propagated clocks
     - -248.3 ps, TNS -338,948 ps
     - -235.3 ps, TNS -191,194 ps
   * - hold endpoints repaired, buffers
     - 1,003, 948
     - 2,033, 2,992 (+6.0 ps left)
   * - cells after the stage
     - 80,365
     - 84,398
   * - global route overflow after the tree
     - 41
     - 38 (M2 5, M4 19, M6 14)
   * - setup and hold at SS on global-route parasitics
     - -355.9 ps, -29.6 ps
     - -282.0 ps, -33.4 ps

The hold repair had twice as much to do as in top-23. Its worst endpoint
for most of the stage was ``u_config.group_clocked[1]``, fed from the clock
root's registers on the ungated clock, which the balance puts at 509.1 ps
against 716.8 ps for the gated registers. Why twice as many endpoints
needed repair was not traced in this run.

Idle power at the tree stage
----------------------------

``scripts/idle_power.sh`` ran on each top's tree database with
placement-estimated parasitics, beside the routed tile route-7 (so the two
figures compare with each other, not with the routed 17.9%)::

   top-23: idle_power: idle 26.58 mW is 18.5% of power_virus 143.87 mW (TT, placement-estimated parasitics), limit 15%: FAIL
   top-27: idle_power: idle 14.51 mW is 9.7% of power_virus 149.91 mW (TT, placement-estimated parasitics), limit 15%: PASS

The top's own idle power fell from 19.50 to 7.43 mW; its power-virus power
rose from 67.38 to 73.42 mW (the hold buffers and the new gates).

Routed top-27
-------------

Top-27's build was taken over into the project's build folder after its
global route (the stage stamps renewed for the project's paths, from the
same files), and ``make top-detail-route top-final`` routed it there with
the settings of top-23 (two passes, 8 threads, 43 and 47 minutes)::

   detailed route: 2 passes, violations after each: 167530, 121841

That is more than top-23 left (86,746), with the same kinds on M2 to M4
(end-of-line keep-out and shorts). The own routed reports, one corner a
session:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold endpoints failing
   * - func, SS
     - -398.7 (top-23 -533.3)
     - -826,078 (top-23 -1,114,357)
     - -68.3
     - 35
   * - func, FF
     - +38.2
     - 0
     - -52.6
     - 465
   * - shift, SS
     - -1,645.8 (see below)
     - -804,230
     - -306.5
     - 68
   * - shift, FF
     - -1,453.3 (see below)
     - -6,633
     - -205.5
     - 496

The tiles' flops come 52.4 to 62.1 ps before the top's registers at SS
(top-23 76.5 to 116.5 ps).

The shift figures are not the design's. The tree builder cloned the top's
root gate (``clone_1_u_clock_root.u_top_gate.u_icg``, 837 sinks behind it,
first seen in the tree stage's log; an earlier version of this record said
placement, but the placed database has no clone), and the shift SDC defines
``shift_clk0_top`` on the original gate's output only, so the registers
behind the clone are timed on ``clk`` in shift mode; the worst path runs
from such a register (``sel_vc[24]``) to ``scan_out[33]``. Top-23 had no
such clone. Routed top-27 stands with the clone; run record Root gates
fixed before the tree gives the fix.

Not done
--------

Sign-off did not run on routed top-27, and the project's own checks did
not run on its final databases; idle power was measured at the tree stage
only. Routed top-23 was moved out of the build folder (it is not part of
any make target); the records and the sign-off figures of top-23 stay as
they were.
