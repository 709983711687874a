Altay-RTR design review
=======================

The plan was reviewed before any design work, from the requirements and the
plan alone. Each fault below was shown with a concrete failing case, worked
by hand and by arithmetic, and nothing was run for the review itself. Each
row gives the fix and what covers it in the design as built: testbench runs
(``+test=`` names), RTL assertions, the two Murphi models of the Protocol
models document, and flow runs. Checks that do not exist yet are marked
planned. Where a flow run exists, its first figure is given.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Eligibility was registered a cycle before the wavefront, so the grant
       loop was two cycles long. A VC holding one flit was granted twice in a
       row, read an empty slot and returned two credits, and an output VC
       with one credit passed two flits. With eligibility inside the loop, a
       31-diagonal array needed about 775 ps against about 650 ps.
     - Counts, eligibility, wavefront and update form one single-cycle loop,
       on a wrapped array whose rotation is computed a cycle ahead (now 17
       diagonals, see S3). A two-cycle fallback is kept in reserve (see S5).
     - The allocator model (Protocol models, Allocator pipeline) finds no
       error. Its variant with registered eligibility grants an input VC
       twice after 6 cycles, which is this case. RTL assertions in the
       allocator (no input VC granted more flits than its record holds, no
       output VC used without a credit) and in the input unit (no grant to an
       empty VC, no write into a full one). ``+test=latency``: a one-flit
       packet alone, a one-credit output, the allocator bound on every
       output with body flits, and every flit at exactly +9 with the
       earlier allocator, also with all inputs sending at once. Planned:
       placed and routed timing of the loop at SS. The allocator timed alone
       gives 919 ps logic-only, WNS -15.7 ps (run record Allocator loop and
       size). The present allocator's loop spans two cycles and withdraws
       every request that a pending grant could make wrong (B7), and its
       zero-load latency is 10 cycles, which the bench does not yet expect.
   * - R2
     - high
     - The allocator charged a credit to one downstream VC, and the output
       unit then chose another from newer counts (output 9: VC 1 charged,
       flits sent on VC 0 with one credit). Bus and select carried no VC, so
       body flits of two packets from one input to one output could not be
       told apart.
     - The output's VC state, credits and VC choice moved beside the
       allocator into ``output_control``, which chooses once, at the head's
       grant (at the packet's VC allocation since A4). The select carries
       the input number and the downstream VC.
     - The link model (Protocol models, Link protocol) finds no error, and
       with every hop in class 0 it shows three packets deadlocking, as it
       must. ``+test=routing``: interleaved packets checked per ``tx_vc``,
       detours at the threshold, every destination.
   * - R3
     - medium
     - The configuration unit had no allocator request, mux leg or sink. A
       read arriving on port 14 while input 2 streamed to output 14 waited
       for ever or collided with the stream.
     - A seventeenth allocator column, reachable only from inputs 14 and 15,
       takes configuration flits off their buses. Responses share row 14 and
       leave through ``bus_stage`` 14 with the normal VC and credit checks.
     - ``+test=config``: reads under full traffic to outputs 14 and 15,
       credit overflow, ``DROP_COUNT``.
   * - R4
     - medium
     - Disabling every port stopped all four group clocks, tile 7 with them,
       so no configuration packet could start them again. A gate closed by a
       write could also freeze ``tx_valid`` or a credit bit high in
       mid-packet.
     - A group gate closes only when its four ports are disabled and the
       group is idle with its outputs quiet (tightened in S1). Ports 14 and
       15 cannot be disabled, and port enables reset to 1.
     - ``+test=disable``: groups 0 to 2 stopped in traffic, drained, and
       enabled again through port 14.
   * - R5
     - high
     - The root gates took ``scan_en`` as their test enable, and an ICG
       passes the clock when either enable is high. In shift mode all five
       passed every ``clk`` edge, so all 31,500 flops shifted together every
       941 ps, about 3.2 times the one-group current, while the SDC still
       declared divided clocks.
     - The root gates' test enables are tied low, and they open only through
       their enables from the ring and the group mask. Gates below the root
       take the internal scan enable.
     - RTL assertion in the clock root that at most one group gate is open
       while the internal scan enable is high. ``+test=test_mode`` checks
       that each group's link outputs change only at its own shift edges and
       that a group masked out holds them. Planned: netlist scan shift
       simulation that checks each group's flops move once in four ``clk``
       cycles and in group order, and the shift IR script on the same
       activity.
   * - R6
     - high
     - Credits survived a core reset only if the link layers reset in the
       same cycle. An upstream holding 3 credits either lost 3 flits in our
       reset or counted 8 credits after it. A downstream that left reset 2
       cycles earlier returned credits into counters still in reset.
     - ``rst_n`` also resets the link layers. Neither side sends a flit or a
       credit until 8 cycles after ``rst_n`` rises, and our logic is out of
       reset by 6. Whatever arrives at a port whose logic is in reset is
       dropped and counted.
     - ``+test=core_reset``: a core reset alone in traffic at the minimum
       length, the credit burst from R+5, an access at R+8, and both resets
       together.
   * - R7
     - medium
     - A test reset alone during shift cleared ``test_mode`` while the tester
       held ``scan_en``. The core was then in none of the three modes, and
       the open groups shifted together at the core rate.
     - The internal scan enable is gated by the synchronized ``test_mode``,
       so a test reset alone returns the core to functional mode.
     - ``+test=test_mode``: a test reset alone in mid-traffic and in
       mid-shift with ``scan_en`` held, and the capture pulses.
       ``+test=crossing``: a core reset against every phase of the transfer
       from the test clock.
   * - R8
     - high
     - A split of the static IR budget as 0.8% tile and 1.6% top did not fit
       the top. With a 50 um VDD and VSS checkerboard each rail has one bump
       per 5,000 um2, and the spine's bus power (about 70 mW in 680 x 80 um)
       gave an estimated 2.0% or more at the top.
     - 0.4% for the tile, which needs about 0.2%, and 2.0% for the top, with
       the M8 and M9 straps close to their widest.
     - First figure: the drop estimate of the top on the first floorplan
       gives 5.55% on VDD against the top's 2.0%, a miss. Sign-off IR on
       routed tile route-7 (0.16% VDD) and routed top-23 at the bump feed
       points (1.34% VDD, 1.23% VSS) passes; the project's functional IR
       script passes at 1.25 times the power virus (2.26%), and its shift
       IR script misses the top's 2.0% share on VSS (2.06%).
   * - R9
     - medium
     - A 160 x 36 um tile was sized from synthesized area. Scan, the clock
       tree and repair add 8 to 24% on ASAP7, which put the routed tile at 56
       to 65% against 52 +/- 2%.
     - The tile was first planned at 160 x 42 um and then set from the first
       placed area to 147.744 x 43.2 um, for 52% at routing with 23% growth
       (147.744 x 38.88 um with 7% growth routed at 60.5%, tile route-3)
       (specification, Floorplan, Tile).
     - First figure: 48.8% placed. Planned: the project's utilization
       script on the routed tile.
   * - R10
     - medium
     - An 80 um spine has about 2,900 horizontal tracks on M4 and M6, but the
       via stack of every rail to M7 costs one of each. With the layer
       adjustment about 1,740 remained for 1,900 through-wires.
     - A spine of about 96 um. The first floorplan had a 48 um band without
       cell rows; the current one has rows throughout and holds the
       allocator in a region at the spine centre.
     - Global route of the top: 334,912 overflow on the first floorplan,
       301,598 with the allocator region (run top-6), inside the region.
       On the present floorplan with the allocator's modules kept: 3,631
       at placement (top-23) and 41 after the tree with M4 to M7 reserved
       at 0.05 (top-23 routed). Detailed routing then leaves 86,746
       violations inside the allocator region, so the case is open.

The review also worked through these and found them sound: the 9-cycle
zero-load latency and the 3-cycle allocator, the credit return at grant ahead
of the read, the per-VC credit loop against 0.8 flits per port per cycle, the
order of the VC classes, the shift clock edges and period, chains kept within
one group and level, the one-group shift current, the spine-edge pin count
against the M5 and M3 tracks, the broadcast and request timing, idle power
near 8% of full load, the SLVT share and the cell ceilings.

Two of these do not hold in the design as built. The top synthesizes to
58,865 cells against its ceiling of 24,000, because the single-cycle loop
needs per-flit request records that the plan did not count. Throughput on
uniform random traffic was 0.711 against 0.8. The credit loop costs little
there, and the shortfall came from head-of-line blocking and the
wavefront's matching. Case A1 below removes most of the head-of-line
blocking, and the figure was 0.768 at depth 6 with the single-cycle loop
(specification, Budgets). The present allocator gives about 0.72 on
``test=uniform``, and its zero-load latency is 10 cycles with 4 in the
allocator, since its switch loop spans two cycles (B7).

Second review
-------------

A second review of the plan, taken the same way, found the cases S1 to S5.
The status column gives where each one stands in the design now. The RTL of
the units concerned now exists.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - Case
     - Severity
     - Failing case
     - Fix and status
     - Covered by
   * - S1
     - high
     - Stopping a group clock lost credits and flits still in flight. The
       gate closed on the tile's idle report, so credits that the downstream
       link layer returned for packets already sent were never counted, and a
       select granted just before the stop reached a stopped tile.
     - Fixed in the specification (Group clock stop). The gate closes only
       after all four ports are disabled, the buffers are empty and the
       outputs are quiet with all credits back and no owner, for 16 cycles
       in a row, which covers grants in flight.
     - ``+test=disable`` (R4), which ends with a credit audit after the
       groups restart. Its first case disables groups 0 to 2 with work left
       (credits held downstream, a buffered flit, an open packet) and checks
       with dropped flits and ``GROUP_STATUS`` that each group runs until
       the work is done and 16 cycles after its last output activity.
   * - S2
     - high
     - The change between shift and capture was untimed. ``scan_en`` fell
       while the ring was in mid-round, so the groups did not agree on the
       last shift edge, and the path of the scan enable to the SE pins was
       constrained in no mode.
     - Fixed by the clock root's sequencer (specification, Test-mode
       sequencer). The ring finishes its round, the gates stay shut for 4
       cycles, a defined number of capture pulses follows, and the gates are
       shut again for 4 cycles before shifting. The internal scan enable
       changes only in shut cycles and is timed as a 4-cycle multicycle.
     - RTL assertions in the clock root that the internal scan enable holds,
       and the gates stay shut, for the 4 cycles after every change.
       ``+test=test_mode``: the ring stops at capture, the capture pulses,
       and the restart at group 0. The ``shift`` SDC times the change with
       the multicycle, in sign-off timing and in flat timing.
   * - S3
     - high
     - The 16-diagonal allocator could grant input 14 or 15 twice in one
       cycle. Their rows have 17 request cells, so output 0 and the
       configuration column fell on one diagonal and were decided in the same
       step.
     - Fixed by a 17x17 array with 17 diagonals, in which each diagonal has
       one cell in each row and column (specification, Wavefront array).
     - RTL assertions in the allocator of at most one grant per input and
       per output in each cycle, and ``+test=config`` (R3).
   * - S4
     - medium
     - The top's scan ports had no shift clock or phase at the boundary, so a
       tester could not tell at which ``clk`` edge a group samples
       ``scan_in``.
     - Fixed by the ``scan_phase`` output on ``clk``. The group of each scan
       port and its sample and change cycles are specified (specification,
       The tester's view, and the interface document).
     - ``+test=test_mode`` checks ``scan_phase`` in shift. The chains are
       stitched by the flow and do not exist in the RTL. Planned: the netlist
       scan shift simulation, which shifts every chain aligned to
       ``scan_phase``.
   * - S5
     - medium
     - The fallback two-cycle allocator held back only VCs whose last flit or
       credit was in flight. The head of a new packet could then be granted
       to the old packet's output behind an unresolved tail, and two heads
       could both take the last free VC of an output and class and
       interleave on it.
     - A two-cycle allocator with these rules was built when the
       single-cycle loop missed timing (run record Allocator over two
       cycles), and A4 later replaced it. The present allocator's loop also
       spans two cycles and marks every request that a pending grant could
       make wrong, and it allocates VCs before the switch loop (B7,
       specification, Switch allocator).
     - The allocator model's two-cycle runs cover the earlier allocator
       (Protocol models). No model run covers the present one yet.

Architecture changes
--------------------

Changes to the architecture after the plan are entered here with the case
that called for them, in the same form. Apart from the allocator organisation
that A4 calls for, which was reviewed on paper (below), they have not yet
been through a review by readers outside the design.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - Case
     - Severity
     - Failing case
     - Fix and status
     - Covered by
   * - A1
     - high
     - Uniform random traffic with all ports loaded gave 0.711 flits per
       port per cycle at ``VC_DEPTH`` 6 against the required 0.8. Every
       minimal hop was class 0, so a transit input had only VCs 0 and 1 for
       minimal packets. Two FIFO queues per input left heads blocked behind
       flits for busy outputs.
     - A minimal hop may take any of the four downstream VCs. A detour hop
       keeps class 0 and the hop after a detour class 1, which keeps the
       channel dependency graph free of cycles (specification, VC classes
       and deadlock). The hop travels in the route code of the request, and
       only ``route_compute`` changes in the tile. Status: in the RTL, 0.754
       at depth 5 and 0.768 at depth 6, still short of 0.8. No matching
       improvement that we measured fits the allocator loop (run record
       Throughput on uniform random traffic). The two-cycle allocator that
       the loop's timing called for gave 0.7463 (run record Allocator over
       two cycles), and the present allocator (A4) gives about 0.72.
     - The link model with the new rule finds no error, and its variants
       with every hop in class 0 and with any VC on a detour hop deadlock
       (Protocol models). The bench checks the VC of every head against
       the table of allowed VCs (interface, VC classes) and sends on any
       input VC. ``+test=routing`` starts with a directed case per kind of
       hop: minimal hops take VC 2 and 3 while VCs 0 and 1 have no credit, a
       hop after a detour takes VC 2 while VC 0 is free, and a detour hop
       waits for a credit on VC 0 or 1. ``+test=uniform`` gave 0.7745 with
       the single-cycle allocator, 0.7463 with the earlier two-cycle
       allocator and about 0.72 with the present one, below the 0.8 target.
   * - A2
     - high
     - The reset synchronizer ran on the gated ``top_clk``. At power-up in
       test mode, and whenever test mode ended, the top gate was shut while
       ``rst_n`` was low, so the synchronizer held a stale core reset and
       the core ran for 3 to 4 edges from unreset or scan state. The bench
       on the tile's netlists stopped on design assertions (tile route-3),
       and the crossing run saw ``tx_valid`` during the core reset.
     - The synchronizer and its pipeline run on the free ``clk`` and are
       kept out of the scan chains (specification, Resets). Status: in the
       RTL. The bench turns the design's assertions off while the core
       state is undefined by the interface (after test mode without a core
       reset) and on again after the core reset.
     - The bench's ten runs pass from zero and from random register values.
       The gate-level run of sign-off on the tile's final netlists is the
       test that failed before.
   * - A3
     - medium
     - ``PORT_ENABLE`` reached the group gates' enables combinationally.
       Its register sits at the east end of the spine, at the leaves of the
       clock tree, and the gates sit at the root, so the path missed setup
       by about 670 ps after the tree (run top-cts-1).
     - A group wakes through its registered sleep flag, so its gate opens
       in the second cycle after the enable is written, the first cycle in
       which the tile sees the enable (specification, Group clock stop).
       Status: in the RTL.
     - ``+test=disable`` disables groups 0 to 2 in mid-traffic, drains them
       and enables them again through port 14.
   * - A4
     - high
     - The top synthesizes to 82,572 cells against the specification's
       ceiling of 24,000 (run top-10), and its placed allocator region
       overflows global routing by 983,965 and misses setup by 629 ps.
       Nearly all of it is the allocator's 17 rows, each of which evaluates
       17 columns for its four VCs and the configuration response against
       the columns' state, and mirrors its input's buffers flit by flit.
     - Four loop forms were built and measured (single-cycle, held back,
       two forms of withdrawal), from 50,800 to 64,400 allocator cells.
       Cutting the record to two flits, the withdrawal terms and the
       per-column grant attributes together still leaves a row at about
       half its size, a top near 48,000 cells (run record Allocator size).
       Fixed by a new organisation: VC allocation ahead of switch
       allocation, records of two packets per input VC, which the tile's
       input unit keeps by announcing at most two packets per VC, and a
       switch loop over two cycles that reads one ready bit per row and
       column from the outputs (specification, Input unit and Switch
       allocator). Its review gave B1 to B6 below, and its placement B7.
       Status: in the RTL.
       Its size and timing are measured by the integration runs, and the
       run records give them. No model run covers it yet.
     - Run records Allocator size, Allocator over two cycles and Top with a
       taller spine for the earlier allocator. Not yet recorded for the
       present one.

Review of the allocator organisation
------------------------------------

Case A4 replaced the allocator of the time, a two-cycle loop over per-flit
records, with a new organisation, which was reviewed on paper before its RTL
was final. In the form reviewed, the tile and its request and grant ports
stayed as they were. Each input VC record held at most two packets, a front
and a next one, with their counts of flits that are buffered and not yet
granted, tail marks, routes and allowed classes. An arrival entered the
record in cycle 3 and its count and tail mark took effect a cycle later, so
every flit still asked first in cycle 5. VC allocation (VA) ran in cycle 4
for a front packet's head. Each row sent one VA request per cycle, each
output granted one, to the lowest array row, and chose the VC as before. The
packet owned that VC from then until its tail was granted. A pair rule kept
one input from owning two VCs of one output, and a link rule let a sender
start a packet on a VC only once every flit of the packet before the
previous one had been credited back. Switch allocation (SA) in cycle 5 was a
single-cycle loop on registered bits, the eligibility of each row's
requesters and, per row and column, a credit on the VC that the row owned
there. Configuration responses were a fifth requester in the row of input
14.

The cases B1 to B6 were worked through that form cycle by cycle, and nothing
was run for the review. B7 came later, from placing the organisation at the
top. The fix column gives what was decided and where the design now states
it (specification, Input unit and Switch allocator, and the interface
document). The organisation as built is described there, with VA round robin
over the inputs, the input unit's limit of two announced packets per VC in
place of the link rule, and a switch loop over two cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - Case
     - Severity
     - Failing case
     - Fix and status
     - Covered by
   * - B1
     - high
     - The link rule binds the customer's link layer. Three one-flit packets
       on VC 0 of input 3 in cycles 0, 1 and 2, each with a credit, are
       legal today. They enter the record in cycles 3, 4 and 5, and the
       third head finds front and next both valid, which is a protocol error
       with no defined outcome. Since the link layer buffers the off-chip
       round trip, the credits that an output counts come from the local
       link layer, so our outputs cannot keep the rule for the router at the
       far end.
     - Fixed. The link rule is withdrawn, and the link stays credits only
       (interface, Link ports). The tile's input unit announces the flits of
       at most two packets per VC to the allocator, and holds later flits in
       the VC buffer until the tail of the older announced packet has been
       read (specification, Input unit). The failing case now sends C on
       ``tx_*`` in cycle 18 (interface, Latency). Status: in the RTL, with
       assertions that no input VC counts a third packet in the tile or
       holds one in the allocator's record.
     - Not yet run. ``+test=routing`` has a case with short packets queued
       behind a blocked packet on one input VC (six one-flit packets, then
       mixed lengths and outputs). It is not yet recorded as run.
   * - B2
     - high
     - At VA the output sets ``older`` to ``CREDIT_MAX`` minus its credits,
       which is right only when the link layer returns exactly
       ``CREDIT_MAX``. Output 14 with its reset ``CREDIT_MAX`` of 6 and a
       terminal link that returns 4: a one-flit response takes VC 0 with
       ``older`` 2, its credit brings it to 1, and no further flit on VC 0
       can ever bring it to 0. Four one-flit packets close all four VCs, and
       responses, reads and every later configuration packet wait until a
       core reset. Lowering ``CREDIT_MAX`` of output 9 from 6 to 3 while 4
       flits of packet A sit downstream gives packet B ``older`` 1, so packet
       C follows after one credit and is a third packet in that VC.
     - Moot. With the link rule withdrawn (B1) the outputs keep no such
       count, and a VC is available to a new packet when it is free, has a
       credit and its port is enabled (interface, VC allocation).
     - Nothing needed.
   * - B3
     - high
     - A maturing flit is lost when its packet moves from next to front.
       Input 3, VC 0 holds P (2 flits, output 5) and Q (3 flits, output 9),
       sent in cycles 0 to 4. P0 waits a cycle at output 5, so P's tail is
       granted in cycle 7, when Q1 (entered in cycle 6) is maturing and Q2
       enters. Both are booked to next, which the tail grant empties. Q keeps
       a count of 1 and no tail mark, so after Q0 it never asks again, and
       input VC 0 and a VC of output 9 are held for good. If only Q1 is
       lost, Q's body is taken for its tail and Q2 leaves later inside
       another packet.
     - Handled. In the RTL a row adds the flit that arrived in the cycle
       before to its packet's count before it applies the grant, so the flit
       moves with Q when Q becomes the front packet. Arrivals are booked
       after the grant is applied, so Q2 joins Q as the front packet. A head
       is an error only if front and next are both valid after the grant
       (specification, Input VC records, with this case as its example).
     - Not yet run. The queued case of ``+test=routing`` (B1) sends packets
       of mixed lengths back to back on one input VC. It is not yet recorded
       as run. The row's assertions check that a VC's counts never exceed
       ``VC_DEPTH`` and that a body flit always finds a packet.
   * - B4
     - medium
     - Under the pair rule the next packet from an input to the same output
       is picked for VA after the owner's tail grant, allocated a cycle
       later and asks the cycle after that, so a flow of L-flit packets
       reaches at most L/(L+1) flits per cycle. ``+test=power_virus`` sends
       every packet of input p to output p+5 in 8-flit packets and so runs
       at most 0.889 of full rate, while the requirements define the virus
       at full rate on every port. Its power sets the IR drop target and the
       idle power reference, and traffic that alternates outputs still
       reaches full rate, so the chip can draw more than the virus shows.
     - Accepted and stated in the interface (VC allocation). With the
       two-cycle loop the gap after a tail is 3 cycles in the wavefront, so
       one input streaming L-flit packets to one output reaches L flits in
       L + 2 cycles, 8 in 10 for the virus. The pair rule stays because it
       lets each output describe a row with one bit per row and column in
       the switch loop, and a row ask for a column without naming a VC. The
       power virus has not been changed, so it still runs each port at most
       at 0.8 of full rate, and its power and the IR and idle figures taken
       from it are below those of full-rate traffic on every port.
     - Not yet run. ``+test=routing`` sends packets of input 3 on every VC
       to one output, which the pair rule sends one after another, and
       reports the cycles in which an output interleaved packets. No bench
       case checks the L + 2 limit or the virus's rate.
   * - B5
     - low
     - A port disable is checked only at VA. A head of input 8 that took VC 0
       of output 3 in cycle E-1, the cycle before VA sees the disable, still
       asks with a credit, is granted by cycle E+16 and leaves on port 3 up
       to cycle E+20. The interface says that no new packet is granted to a
       disabled output. The group clock stop stays safe, since the owned VC
       keeps the gate open.
     - Stated in the interface (Port enables). No packet is allocated a VC
       of a disabled output, and a packet that already owns one when the
       disable reaches the allocator completes, within the switch
       allocation bound. ``PORT_ENABLE`` acts at VC allocation
       (Configuration).
     - Not yet run. ``+test=disable`` has a packet that waits for a port
       that is already disabled. Planned: a case with a head that owns its
       VC when its port is disabled.
   * - B6
     - low
     - Each row picks its one VA request by the rotating VC order without
       regard to the outputs. Input 2 holds heads on VCs 0, 2 and 3 for
       outputs with no free VC, and a head for the idle output 4 arrives on
       VC 1 in cycle 0. The row asks for VCs 2, 3, 0 and 0 in cycles 4 to 7,
       so the head is allocated in cycle 8 and leaves in cycle 13, the
       requirement's limit, with its output idle. Under contention the row
       is lowest only once in 17 cycles and the turn comes round once in 5,
       so a head with a VC always available can wait up to 85 cycles for VA.
     - Accepted and stated in the interface (VC allocation), with the
       bound. Each output now allocates round robin over the inputs, so a
       head that its row asks for in every cycle is allocated before any
       other input gets a second VC of its output, provided a VC that it may
       take is available whenever the output allocates one. A head that
       shares its row's turns is asked for at least once in five cycles and
       can lose up to 4 cycles to them. With the two-cycle loop the case
       above leaves in cycle 14. The row's pick stays blind to the outputs,
       so the rows need no wires from them, and the delay arises only while
       other heads of the same input wait for VA.
     - Not yet run. No bench case covers the row's pick. ``+test=latency``
       reports the longest wait of a head before its grant but does not
       check it.
   * - B7
     - high
     - The switch loop as reviewed closes in one cycle: request registers,
       the request AND, the 17x17 wavefront, the grant and the update of rows
       and output controls. Placed at the top it missed by about 1.8 ns,
       because the request wires into the array, the array and the grant
       wires back out to the rows and output controls each take several
       hundred ps.
     - Fixed by a switch loop over two cycles with conditional requests
       (specification, Switch allocation loop). The wavefront runs on
       registered requests and registers its grants, and the rows and output
       controls take them a cycle later. A request that the grant still in
       the wavefront could make wrong is marked conditional and withdrawn
       at the array input if that grant came. Zero-load latency becomes 10
       cycles, the allocator 4 (the requirement's limit), and the credit
       returns in cycle 8. A VC with one flit, or an output VC with one
       credit, asks only in every other cycle. Status: in the RTL. Its size
       and placed timing are measured by the integration runs.
     - Placed runs top-12 (one cycle, -1,796 ps), top-13, top-14 and top-16
       (two cycles, -317, -228 and -844 ps; run record Allocator with VC
       allocation ahead of switch allocation). ``+test=latency`` checks the
       10 cycles and passes.
   * - B8
     - high
     - Found by the allocator model (run ``allocator_va_wait``). To keep this
       cycle's VC allocation grant out of the row's next pick, the pick left
       out the head now in VC allocation. A head that was its row's only
       candidate was then asked for only in every other cycle, and lost every
       time to another input whose packets released the output's VC in the
       cycles in which it did not ask.
     - Fixed in the RTL: another head is picked when there is one, otherwise
       the same head asks again, and a request that was granted is dropped
       in the next cycle, when its record shows it owned. Ownership for the
       pick is taken without this cycle's grant.
     - Allocator model: ``allocator_va_wait`` passes with the fixed pick, and
       ``allocator_va_alternate`` (the old pick) stops with the pass-limit
       error (Protocol models). The bench does not check this bound.

The review also worked through these and found them sound: the 9-cycle
zero-load latency, the 3 allocator cycles and the credit in cycle 7 with VA
in cycle 4 and maturation; the switch loop, which never grants a one-flit VC
or a one-credit output VC twice; VA and SA at one output in one cycle; the
pair rule at the release of a VC, including the VA grant of the same cycle
and the response requester; a tail granted in the cycle a head arrives; the
rotation of rows, given that the column stores the winner's row of the next
cycle; column 16 and the response requester in row 14; the core reset, given
that the packet entries, owned bits, maturation and VA request registers and
column owners are reset; deadlock freedom with the pair rule, whose waits
point to the same output or a later link in the class order; the 17-cycle
bound for an owned flit that stays eligible; the group clock stop with
allocated but unsent heads; and the VC choice. The cycle counts no longer
hold since B7, and the review's items on the link rule are left out here,
since B1 withdrew the rule.
