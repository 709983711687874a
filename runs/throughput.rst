Throughput on uniform random traffic
====================================

The bench's ``+test=uniform`` run gave 0.711 flits per port per cycle at
``VC_DEPTH`` 6 against the required 0.8. A first study on scratch copies of
the RTL and bench found two causes. With minimal routing every packet on
inputs 0 to 13 was class 0, so each input had only two FIFO queues and
head-of-line blocking held the inputs back. The wavefront also reached only
86% of a maximum matching of the same requests. Credit loops on either side
cost little (``excerpts/throughput_study.txt`` holds those figures).

We changed the VC rule so that a minimal hop may take any VC, while a detour
hop stays in class 0 and the hop after a detour in class 1 (specification,
VC classes and deadlock). The RTL change is in ``route_compute``,
``switch_allocator``, ``input_row`` and ``output_control``. The allocator's
matching is unchanged, because every matching improvement that we measured
lengthens the loop.

Measurement
-----------

Every figure is the mean of ``+test=uniform`` over seeds 1 to 5, built with
Verilator from scratch copies of ``rtl/`` and ``tb/``. The figures after
the change come from a copy of the bench whose reference model follows the
new rule, and the bench's own update gives the same figures (see Bench
below). ``excerpts/throughput_vc_rule.txt`` gives every seed under the run
names below.

.. list-table::
   :header-rows: 1

   * - Case
     - Runs
     - Depth 5
     - Depth 6
   * - before the change, bench in ``tb/``
     - ``base5``, ``base6``
     - 0.707
     - 0.713
   * - new VC rule, bench copy following it
     - ``rule5``, ``rule6``
     - 0.754
     - 0.768
   * - new VC rule, transit heads without detour bits
     - ``minimal_only_rule5``, ``minimal_only_rule6``
     - 0.767
     - 0.770

Pure minimal traffic gained most. Before the change it measured 0.635 and
0.652, because a head for an X or Y output had only VCs 0 and 1 (first
study). The new rule gives it all four VCs.

The first study reported 0.768 and 0.775 for "minimal hops may use any VC".
Its per-seed figures at depth 6 are identical to ``every_head_any6`` below,
in which every head may take any VC, hops after a detour included. That
copy also lets detour hops take any VC, which can deadlock (the link model's
``link_detour_any`` run), and the bench run has no detour hops to show it.
With the hop after a detour held to class 1 and the detour hop to class 0
the figure is 0.768.

Ideas for the allocator
-----------------------

At depth 6 with the new rule the wavefront grants 12.4 flits per cycle where
a maximum matching of the same request matrices has 14.6 (85%, run
``rule6`` seed 1, cycles 600 to 2,500). Rows with one request lose most: such
a row goes without a grant in 57% of the cycles, against 30% for rows with
two. We tried the ideas below on scratch copies at depth 6.

.. list-table::
   :header-rows: 1

   * - Idea
     - Run
     - Depth 6
     - Cost in the loop
   * - lowest free VC first (adopted rule)
     - ``rule6``
     - 0.768
     - none
   * - highest free VC first for heads that may take any VC (VC choice
       check off)
     - ``highest_first6``
     - 0.757
     - none
   * - every head any VC (VC choice check off)
     - ``every_head_any6``
     - 0.775
     - not a candidate
   * - degree-one pruning, rows only
     - ``prune_row6``
     - 0.769
     - not measured
   * - degree-one pruning, columns only
     - ``prune_column6``
     - 0.780
     - 324 ps
   * - degree-one pruning, rows and columns
     - ``prune_both6``
     - 0.789
     - 327 ps
   * - pruning from the last cycle's requests, checked against this cycle's
     - ``prune_last_cycle_checked6``
     - 0.734
     - not measured
   * - pruning from the last cycle's requests alone
     - ``prune_last_cycle6``
     - 0.735
     - none
   * - pruning from the records alone, output state ignored
     - ``prune_records_row6``, ``prune_records_column6``
     - 0.770, 0.656
     - none, but the column form hangs
   * - larger of two wavefronts
     - ``best_of_two6``
     - 0.784
     - 684 ps
   * - pruning and the larger of two wavefronts
     - ``prune_both_best_of_two6``
     - 0.806
     - about 1,000 ps
   * - maximum matching (behavioural)
     - ``maximum_matching6``
     - 0.831
     - not buildable in one cycle

Pruning from the last cycle's requests costs throughput, because the grants
of that cycle change exactly the rows and columns that it marks. Pruning from
the records alone, with the output state left out, is unsafe: a column kept
for a lone head that waits for a downstream VC refuses the body flits of
the packet that owns that VC, and seeds 4 and 5 of
``prune_records_column6`` ended with flits that never left.

The loop costs were measured on the added logic alone. Each stage was
written as its own module between two registers (17 x 17 requests in,
pruned requests or chosen grants out), synthesized with yosys and ABC on the
SLVT SS libraries and placed with OpenROAD with buffering and sizing at a
150 ps clock, so that the tools worked for delay, with wire RC near zero.
The figure is the worst register-to-register arrival less clock to output.
Pruning, with exactly-one detection as a balanced tree, takes 324 to 327 ps.
The choice between two matchings, with its count and compare, takes 684 ps.
Both sit in series with the loop, which has no margin, so neither was
adopted.

Loop delay
----------

The allocator was synthesized alone with yosys and ABC on the SLVT SS
libraries, then placed with OpenROAD at 45% utilization with wire RC near
zero, buffered (``repair_design``), sized and buffered for setup
(``repair_timing`` with size-up and buffer moves) and timed at 941 ps with
28 ps of uncertainty and 5% derate. Only register-to-register paths were
timed, with the ports false-pathed. We ran two forms of the script, one
with the whole allocator flattened and one with the wavefront cells kept as
their own modules, as the earlier run did, each on the RTL before and after
the change. ``excerpts/throughput_loop.txt`` holds the repair summary and
the worst path of each run.

.. list-table::
   :header-rows: 1

   * - Script
     - RTL
     - Worst loop arrival
     - WNS
     - Cells after mapping
   * - flat
     - before
     - 1,041 ps
     - -136.9 ps
     - 51,114
   * - flat
     - after
     - 1,077 ps
     - -173.2 ps
     - 53,047
   * - wavefront cells kept
     - before
     - 1,104 ps
     - -199.6 ps
     - 50,452
   * - wavefront cells kept
     - after
     - 1,065 ps
     - -170.1 ps
     - 52,656
   * - cells kept, placement density 0.50
     - before
     - 1,081 ps
     - -185.9 ps
     - 50,452
   * - cells kept, placement density 0.50
     - after
     - 1,100 ps
     - -196.5 ps
     - 52,656

Neither script reproduces the 919 ps of the earlier run (Allocator loop and
size), because the repair stops short ("Unable to repair all setup
violations" in every run), so the figures serve only for comparison. The
three pairs disagree in sign: the changed RTL is 36 ps later with the flat
script, 39 ps earlier with the cells kept, and 20 ps later when the same two
netlists are placed at a density of 0.50 instead of 0.55. A change of a few
picoseconds either way is therefore beyond what these runs can resolve, and
we have not shown the loop at or under 919 ps to that precision. The worst
path in the first runs with the cells kept is a loop path of the same shape: a record flop (``owned_vc``) with 33 or 34 loads, the
request logic to 371 ps before and 378 ps after, the 17 diagonals to 773
and 743 ps, and the record update of the row below. The structure of the late part of the loop is
unchanged. Each output still sees two kinds of head grant, and the granted
head still selects between two prepared choices. The new work (the route
code, the two class flags, the lowest of four free VCs) is done on
registers or before the grant.

A first version of the change let each output offer a third choice for
heads that may take any VC, which added a third grant event to every column
and a third input to each output's update. With the flat script it gave
1,062 ps (WNS -158.3 ps) on 54,611 cells, and it was replaced by the version
above.

The allocator grows by about 2,000 cells (3.8% flat, 4.4% with the cells
kept) and 340 flops, from 5,190 to 5,530. The flops are the seventh bit of
each of the five buffer slots of the 68 input VC records, which now holds a
head's allowed VCs. Cell area with the cells kept grows from 6,202 to
6,453 um2.

Bench
-----

The bench as it stood before the rule changed fails every run with transit
traffic (all runs but ``latency`` and ``idle``) on the new RTL. Every
failure is the class check of the scoreboard (``check_vc_choice`` called
from ``observe_head`` with the allowed set from ``output_vcs`` of the
reference model): a minimal head left on VC 2 or 3 where the old rule
allowed only 0011. The first figures above came from a scratch copy whose
``output_vcs`` allows the VCs of the new table and whose ``input_vcs``
allows all four VCs on every input. In that copy ``power_virus`` fails,
because ``marked_head`` tells the heads of one input apart by one bit toward
Y and ejection ports, which is not enough once four input VCs are in use.

The bench updated for the new rule gives the same figure on every seed at
both depths (runs ``updated_bench5`` and ``updated_bench6``). At depth 6 all
ten runs pass. At depth 5 ``latency`` fails with "credit 8 cycles after the
flit, expected 7" on the old RTL as well, and the new group stop case of
``disable`` reads ``GROUP_STATUS`` as 0x9 where it expects 0x8. The old RTL
cannot run that case, because its setup needs minimal heads on all four
VCs, so the depth 5 result of ``disable`` is not diagnosed.

Other checks
------------

``signoff run signoff/altay_rtr.toml --only design,bench`` and the same for
``altay_tile.toml`` pass with the new RTL and the updated bench
(``bench_throughput`` 0.7745, ``bench_latency_cycles`` 9). The tile's only
change is in ``route_compute``, on the path from the link edge register to
``req_route`` and ``req_class``. The input unit mapped alone with ABC on the
RVT SS libraries, without placement, reaches ``req_route`` at 827 ps before
and 799 ps after the change, and ``req_class`` at 537 ps and 784 ps. The
detour code is ORed on after the port select to keep it off the port path.

Not run
-------

Throughput at depth 4 was not measured. No flow run of the tile or the top
was made with the change, so the placed loop, the tile's placed slack and
the top's cell count are not known. The Murphi allocator model has one class
of downstream VCs and does not cover the choice between the two offers of
an output.
