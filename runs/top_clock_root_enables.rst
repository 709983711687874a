Clock root gate enables after the tree
======================================

After the top's tree (top-cts-2) the group gates' enables missed setup by
551 ps (gate 3) and 354 ps (gate 2). The cause is mostly placement and not
the clock latency gap that the record Top clock tree on the present RTL
assumed: in the placed top the five root gates sit at x = 37 to 106 um
beside their enable logic, and after the tree step they sit at x = 79,
237, 304, 395 and 553 um, in the middle of the tiles that each one clocks.
The enable logic and the gates' test-enable ties stay at the west end of
the spine. Gate 3's last enable gate drove 617 ps of wire with an 1,888 ps
slew, and the ENA and SE pins of gates 2, 3 and the top gate broke the
320 ps slew limit.

``flow/top/clock_root_enables.tcl`` now runs in the tree stage's hook,
after the balancing and before the repairs. It finds the root gates and
their enable cones by query, moves the enable logic (30 cells with the 5
ties) to the middle of the gates that each cell reaches, and moves an
enable register too when it feeds only gate inputs and other moved
registers and its own input can take the longer wire. On top-cts-2 that
moves ``test_history[0..3]``, ``top_shift_open`` and ``shift_open[1]``,
which take their clock from the nearest leaf of their own tree through one
BUFx2. ``test_mode``, the sleep registers and ``shift_open[2..3]`` stay.
Putting registers on the gates' own branch was tried three ways and
rejected: their input paths failed by up to 370 ps, or the gate branch and
the mean arrival that the port budgets use moved by 10 to 21 ps.

The hook was run on a saved copy of top-cts-2 in the stage's order (hook,
setup repair, hold repair), with both corners loaded and placement
parasitics, and timed per mode at SS (setup) and FF (hold).

.. list-table:: Enable setup slack at SS (ps)
   :header-rows: 1

   * - Mode
     - gate 0
     - gate 1
     - gate 2
     - gate 3
     - top gate
   * - func, before
     - 270.1
     - 158.6
     - -308.4
     - -472.1
     - 117.2
   * - func, after
     - 191.7
     - 324.5
     - 349.7
     - 252.7
     - 270.6
   * - shift and capture, before
     - 383.2
     - 248.8
     - -72.6
     - -393.9
     - 112.1
   * - shift and capture, after
     - 232.3
     - 425.7
     - 211.7
     - 130.5
     - 178.5

With the platform's clock wire RC, as in the flow's report, the flow SDC's
figures go from -551.1 and -353.5 ps to +12.8 and +102.3 ps. No endpoint
newly fails setup or hold in func; eight allocator endpoints that already
fail are up to 0.5 ps worse. The nine data-pin slew misses and the one
capacitance miss are gone; three clock-pin slew misses remain. Hold repair
added 36 buffers after the hook, against 34 without it.

Weaknesses: in the flow SDC, where ``test_mode`` is free, the path from
``test_mode`` to gate 0 falls from 270 to 10.6 ps (-4.0 ps with the
platform clock RC), and 36 more scan-enable hold endpoints from
``shifting`` fail by up to 6.1 ps; every sign-off mode holds both
constant. The wire cost (1 ps/um) and the buffer cell are fixed values in
the hook. Not run: the tree stage of the flow with the hook in place,
routing and sign-off.
