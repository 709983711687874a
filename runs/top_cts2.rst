Top clock tree on the present RTL (top-cts-2)
=============================================

``make top-cts`` ran on the placement of the committed flow (96 um spine,
commit 2062a48, which for the top is the RTL of 765598c) with the routed
views of tile route-5, 7 threads, in 23 minutes. The stage before it redid
synthesis and placement, because the tile's views had changed since top-10.

* 115,591 cells (5,382 taps), 65,218 um2, 54.2% of the die's rows, 43,302
  buffers of which 1,413 hold buffers.
* The tree builder balanced ``clk`` with 40 delay buffers. The hold repair
  in the two-corner session ended at +6.0 ps, its margin.
* Setup repair, bounded at 5% of the failing endpoints, took WNS from
  -1,023.6 to -587.2 ps (TNS -360,697 ps) in 11 minutes. The first worst
  endpoint was a group gate's enable, the rest is the allocator loop.

The group gate enables were timed alone on ``4_cts.odb`` at SS with
placement parasitics, to see whether the wake-up change (``PORT_ENABLE``
through the sleep register, review case A3) had cured them::

   gate enable u_clock_root.g_gate[0].u_gate.u_icg/ENA setup slack  253.7
   gate enable u_clock_root.g_gate[1].u_gate.u_icg/ENA setup slack  127.4
   gate enable u_clock_root.g_gate[2].u_gate.u_icg/ENA setup slack -353.5
   gate enable u_clock_root.g_gate[3].u_gate.u_icg/ENA setup slack -551.1
   gate enable u_clock_root.u_top_gate.u_icg/ENA        setup slack   43.0

No path from ``PORT_ENABLE`` remains, but two gates still miss. Their
enable registers (``test_mode``, ``g_sleep[2].sleeping``) are leaves of the
tree, clocked 520 ps after the root, while the gates see the clock at
246 ps. The worst path also has 617 ps of unbuffered wire from its last
gate to the ICG, whose setup time grows to 256 ps on that slew::

   520.50  clock network delay (propagated)
    69.27  test_mode$_DFF_P_/QN
   139.85  _149181_/Y (AO21x2_ASAP7_75t_SL)
   616.99  u_clock_root.g_gate[3].u_gate.u_icg/ENA
  -551.08  slack (VIOLATED)

The fix belongs to the floorplan and the tree: the clock root's enable
registers must sit beside the gates and take the clock from the root's own
branch, ahead of the gates, and that is not done yet.

Global routing after the tree (top-grt-1)
-----------------------------------------

``make top-grt`` redid the clock tree first, because the tile's Liberty
views had been written again in the meantime (the stamps hash them), and
then started ``global_route -allow_congestion -congestion_iterations 5``
on the 721 clock nets and the rest. The router does not converge here.
After each round of five extra iterations it takes the non-default rule off
about five clock nets and starts again::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk
   [INFO GRT-0102] Start extra iteration 1/5

It was stopped after 4 such rounds and 16 nets in 25 minutes, with no
congestion table written. At that pace the 721 clock nets would take many
hours, and the overflow of the placed top (983,965, top-10) leaves nothing
for detailed routing to work with anyway. When the allocator is smaller,
the tree should be built without the double-spacing rule on its leaf nets,
or the rules taken off before global routing, so that this loop cannot
start.
