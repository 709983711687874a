The internal scan enable's change in shift timing
=================================================

The internal scan enable is the AND of the sequencer's shift flag
(``u_clock_root.shifting``) and the synchronized ``test_mode``. Every mode's
SDC held both registers with case analysis, so the enable was a constant in
every sign-off mode, and its change at the start and end of shift was timed
nowhere. The fall is the one that can hurt: the flag falls at the ``clk``
edge that is group 3's last shift edge, and the root register is clocked
150 to 450 ps before the registers of tiles 3 and 7. A fall that arrives
first makes the last shift of every load take functional data, or makes the
tile's activity gate drop that pulse.

The placed, routed and flat shift timing scripts freed the flag for their own
reports, because an ICG whose SE is held at 1 passes no rising edge in
OpenSTA. They then put case 1 on every SDFH SE pin and every tile
``scan_en`` pin, which removes the check at those pins, and set a false path
from the flag to the SE pins of the gates below the root.

What OpenSTA does with the scan flops
-------------------------------------

A scratch netlist of one ``SDFHx1_ASAP7_75t_R`` behind one ICG showed that
case analysis on SE changes no D or SI check, since the Liberty has an
unconditioned setup and hold arc on each besides the conditioned ones::

   SE free     f2/D  required 904.36   f2/SI required 911.18   f2/SE required 880.03
   SE = 1      f2/D  required 904.36   f2/SI required 911.18   (SE: No paths found)
   SE = 1      f/D behind the ICG: No paths found

So leaving the enable free in a mode loses no path, adds the checks at the
SE pins and gate test enables, and lets the gates below the root pass their
clock. ``func`` cannot carry the check, because ``test_mode`` 0 makes the
enable 0 whatever the flag does, and in ``capture`` the enable does not
change. The shift SDC now leaves the flag free and gives its paths a setup
multicycle of 4 and a hold multicycle of 3 with ``-start``, so that both
count ``clk`` cycles of the launch clock. On the same scratch netlist with
``shift_clk0`` and ``shift_clk3`` defined as in the shift SDC, the
multipliers without ``-start`` counted shift clock periods and put the
setup check of ``shift_clk3`` 12,233 ps after the launch edge and its hold
check 8,469 ps after it, and ``-setup -start 4`` alone moved the hold check
to 2,823 ps after the launch edge. With both, the setup check runs from
1,882 to 5,646 ps and the hold check from 2,823 to 2,823 ps. The tile's shift SDC leaves ``scan_en`` free with the 350 ps
budget of its views, where one ``shift_clk`` period is the 4 cycles. The
top's flow SDC gives the same multicycle on ``clk``, on every path through
the enable's net. Without that, the placed top below read -350.9 ps of setup
from ``test_mode`` to the allocator's SE pins on the flow SDC. The tile's
flow SDC keeps the single cycle, which is the same for hold and stricter for
setup. The
top's global route check left SE pins out of its worst slack, because no
sign-off mode timed them, and now counts them. The tile's check
(``flow/tile/route_check.tcl``) still leaves them out: it is an input of the
tile's global route stage, and tile route-8 was already past that stage on
the mended RTL when this change was made.

Result
------

The RTL of commit cb9a8c5, before the link enables reached the tile, was
synthesized and placed in a build folder of its own at 4 threads, the top against the provisional tile view and the tile alone. Timing is at SS with placement parasitics and ideal clocks,
read in OpenROAD with the platform's Liberty.

.. list-table::
   :header-rows: 1

   * - Shift mode
     - Before
     - After
   * - top, unconstrained endpoints (``check_setup``)
     - 16,128 (9,472 tile ``bus_in`` and 6,540 SI among them)
     - 0
   * - top, endpoints timed from the shift flag
     - 0
     - 7,444 (7,382 SDFH SE, 54 ICG SE, 8 tile ``scan_en``)
   * - top, worst slack from the shift flag
     - none
     - setup +2,499.2 ps, hold +134.3 ps
   * - tile, unconstrained endpoints
     - 4,402
     - 0
   * - tile, endpoints timed from ``scan_en``
     - 0
     - 4,503 (4,448 SDFH SE, 55 ICG SE), hold +51.8 ps

A path to tile 3 shows the multiplier::

   1882.0 1882.0   clock clk (rise edge)
   5646.0 5646.0   clock shift_clk3 (rise edge)
                   5318.0   data required time    2780.8   slack (MET)    max
   2823.0 2823.0   clock clk (rise edge)
   2823.0 2823.0   clock shift_clk3 (rise edge)
                   2841.0   data required time     546.9   slack (MET)    min

Flat timing of the two placed netlists, with parasitics that
``estimate_parasitics -placement -spef_file`` wrote and ideal clocks, read
the flag's paths into every tile register and gate. The worst hold at FF
was +67.3 ps (``bus[48]`` of the top), +385.3 ps in group 3, and +627.8 ps
at the activity gate of tile 3. The clock nets had no parasitics there, so
the run judges no skew and counts 998 unannotated drivers. Since those
include the ``clk`` port, ``flat_timing.tcl`` stopped at
``get_nets -of_objects`` on a port (``unsupported object type Port``), and
the run used a scratch copy that skips that call.

``signoff run --early`` passed ``exceptions``, ``constrained`` and ``sdc``
on the placed top and on the tile's floorplan. It lists the two multicycle lines of the
shift SDC as needing the project's proof, which is the clock root's
assertion ``scan_enable_gates_shut`` (below).

Proof of the multicycle's rule
------------------------------

The testbench turns the design's assertions off while the core is in test
mode, so no bench run checks them. ``make prove-scan-enable`` checks them
with SymbiYosys by k-induction (``smtbmc yices``, mode ``prove``) on
``clock_root`` alone. ``read_slang`` cannot lower the ``$onehot0`` of the
clock root's third assertion, so the script reads the RTL without its
assertions and the harness ``scripts/scan_enable_proof.sv`` states the rule
again with the same expression, checked from the fifth cycle on, the first
whose ``$past(..., 4)`` lies inside the run. Induction also needs the
stagger ring to be one-hot, which the harness proves alongside it. Every
input of ``clock_root`` is free, ``rst_n`` included, except that
``test_mode`` is low in the first cycle, as a test reset leaves it (the
sequencer has no reset of its own).

The first harness held two assertions: the enable holds for 4 cycles after
each change (``scan_enable_holds``), and every gate stays shut for those
cycles (``scan_enable_gates_shut``). The first is false: with ``test_mode``
held at least 20 cycles per value, as the synchronizer from ``test_clk``
gives at the least, the proof failed in step 41, where the shift flag rises
in cycle 39 and a test reset drops ``test_mode`` in cycle 40, so the
enable is high for a single cycle::

   cycle  test_mode  scan_en  state   internal_scan_enable  gates
   38     1          1        IDLE    0                     shut
   39     1          0        ARM     1                     shut
   40     0          0        ARM     0                     shut
   41     0          0        IDLE    0                     shut

The multicycle does not need it. A setup multicycle of 4 needs no capture
edge at an SE pin or a gate's test enable in the 3 cycles after a change,
and ``scan_enable_gates_shut`` gives exactly that after every change,
whatever caused it, so a second change within the window only starts a new
one. The assertion ``scan_enable_holds`` was removed from ``clock_root``,
and the shift SDC cites the one that is proved.

.. list-table::
   :header-rows: 1

   * - Task
     - Checks
     - Depth
     - Result
   * - ``gates_shut``
     - ``scan_enable_gates_shut``, ring one-hot
     - 8 (induction closes at 6)
     - proved
   * - ``cover``
     - a capture after shift, a gate that opens exactly 4 cycles after the
       enable rises, and one that opens 4 cycles after a test reset
     - 30
     - all reached (steps 7, 8, 15)

The target took 3 s::

   gates_shut: PASS (0 s)
   cover: PASS (1 s)
   prove_scan_enable: proved in 3 s

The bad input ``tests/cases/scan_enable_arm_short.patch`` lets the sequencer
leave ``ARM`` at ring position 2. ``make prove-scan-enable-case`` applies it
to a copy of ``rtl/``, and ``gates_shut`` fails as it must, with group 3's
gate open in cycle 5 after the enable rose in cycle 2::

   gates_shut: FAIL (scan_enable_gates_shut in step 6) (0 s, log .../scan_enable_gates_shut/logfile.txt)
   scan_enable_arm_short: rejected as expected

What was not run
----------------

No clock tree was built, so the 150 to 450 ps by which the root leads the
tiles does not show here, and no figure above is a hold result for the
layout. The routed top and the routed tile must be timed with this SDC at
SS and FF, in sign-off and in flat timing. The testbench still runs
``test_mode`` with the assertions off. A local copy of the testbench with
them left on passed ``test_mode`` and ``crossing``. A sequencer with a
capture pulse two cycles after the fall tripped ``scan_enable_gates_shut``.
The proof covers ``clock_root`` alone, with the kit's clock gate modelled as
a plain AND because it never reads the gated clocks.
