Top, allocator region
=====================

The first top floorplan (``top_first_floorplan.rst``) let the allocator's
50,000 cells spread over the spine's rows on both sides of a 48 um bus band
without rows, and the allocator loop missed setup by 1,767 ps. These runs
hold the allocator in one region at the spine centre during global
placement. All of them started from the same top netlist (the committed RTL
before the VC rule change, synthesized with the placed tile's abstract) and
ran with 6 threads.

How the region is made
----------------------

Synthesis flattens the top, so only the allocator's registers keep the
``u_allocator`` prefix. ``allocator_group.tcl`` grows the group backwards
from them: a cell joins when every load of its outputs is already in the
group. That took in 56,916 of 63,378 cells (6,633 um2). The region is as
tall as the spine and as wide as that area needs at
``TOP_ALLOCATOR_DENSITY``, centred on the die. The scan swap makes each flop
anew, so ``flow/top/scan_swap.tcl`` puts the allocator's scan flops back into
the group.

Three tool faults shaped the script. The legalizer cannot hold non-members
out of a region when the repair buffers of the buses stand inside it
(``DPL-0036`` on 32 buffers), its placement check stops on a group with
members (``vector::_M_range_check: __n (which is 509) >= this->size() (which
is 369)``), and the global placer counts every placement blockage of the die
into the fixed area of each region (``Fixed instances area: 23606.303 um^2``
in a region of 13,273 um2, utilization -72%). So the bus band lost its
meaning as a keep-out: the spine now has rows from edge to edge, and the
group and region are released before legalization
(``release_region.tcl``), after global placement has put the cells in place.
With the region gone the legalizer also ran in 2 minutes instead of 8.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Region
     - Outcome
     - Func setup WNS (ps)
     - Failing endpoints
     - Global route overflow
   * - top-1 (first floorplan)
     - none
     - placed
     - -1,767
     - 4,894
     - 334,912
   * - top-2
     - 141 x 94 um, rows through the band only in the region
     - legalization failed (``DPL-0036``, then the placement check)
     - -665 after resizing
     -
     -
   * - top-3
     - band blocked outside the region
     - global placement diverged (region over-full by the blockages)
     -
     -
     -
   * - top-4
     - 141 x 94 um, no band
     - placed, floorplan check 43 of 43
     - -740.9
     - 2,727
     - 309,769
   * - top-5
     - 214 x 94 um, no band
     - placed, but the top's own cells went to the die's two ends
     - -8,950
     - 9,964
     - not run
   * - top-6
     - as top-4, ``scan_phase`` out of the chains
     - placed, floorplan check 43 of 43
     - -718.3
     - 2,693
     - 301,598

Top-4 is the floorplan kept, and top-6 is the same run with the clock
root's ``scan_phase`` register left out of the chains (the scan shift
simulation had found it in chain 32). In top-6 shift mode meets setup
(+83.2 ps) and hold is +0.3 ps with ideal clocks; the -103 ns of the first
run in shift mode did not recur. The three chains hold 2,224 and 2,225
flops.
The worst path, from ``placed_timing_func.rpt``, is the loop as expected:
about 250 ps of buffer tree on a choice register, the request logic, 14
diagonal steps of the wavefront at 20 to 70 ps each with wires (22 ps alone)
and the count update. It arrives at 1,630 ps against 913 ps.

::

   u_allocator.g_row[13].u_row.g_update[1].current[54]$_SDFF_PN0_/D   arrival 1630.24   slack -740.9

Global routing of top-6 still overflows, now inside the allocator region,
where 51,000 cells and their repair buffers fill about 68% of the rows
(``runs/pictures/top_congestion.png``):

::

   Layer   Resource   Demand    Usage   Overflow
   M2      1901301    842297    44.30%  141095
   M3      2272372   1024680    45.09%   47239
   M4      1865973    845734    45.32%   74792
   M6      1272780    401327    31.53%   28758
   Total  10154873   3860001    38.01%  301598

Top-5 was meant to relieve that with a wider region at density 0.33. Global
placement then pushed the top's own 8,000 cells (bus stages and repeaters)
to the two ends of the die, and repair inserted 72,969 buffers
(``Instance count before 92590, after 165559``). It was stopped there.

What is open
------------

The allocator's loop is 919 ps without wires, so no placement closes it.
The loop has to shorten in the RTL, or span two cycles as the
specification's two-cycle allocator describes, before the top's timing and
congestion can be judged again. Not run on these floorplans: the clock tree,
timing repair, detailed routing and hold.
