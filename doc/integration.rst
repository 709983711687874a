Altay-RTR integration notes
===========================

Altay-RTR is a hard block of 603.072 x 207.9 um that routes one plane of the
chip's 8x8 flattened butterfly. The size follows from the tile outline of
140.4 x 51.84 um (specification, Floorplan, Die). Its 16 link ports
connect to the link layers and PCS beside it, its supply comes from bumps over the whole
block, and it has a full-scan test interface on a separate test clock. The
Altay-RTR interface document specifies all ports and registers, and these
notes only add what the chip needs around the block.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 14 38

   * - Ports
     - Dir
     - Width
     - Clock
     - Side
   * - ``rx_valid``, ``rx_vc``, ``rx_head``, ``rx_tail``, ``rx_data``
     - in
     - 77 per port
     - ``clk``
     - ports 0 to 7 north, 8 to 15 south, each beside its tile
   * - ``rx_credit``
     - out
     - 4 per port
     - ``clk``
     - as above
   * - ``tx_valid``, ``tx_vc``, ``tx_head``, ``tx_tail``, ``tx_data``
     - out
     - 77 per port
     - ``clk``
     - as above
   * - ``tx_credit``
     - in
     - 4 per port
     - ``clk``
     - as above
   * - ``clk``
     - in
     - 1
     -
     - north, between tiles 1 and 2
   * - ``rst_n``, ``node_x``, ``node_y``
     - in
     - 1, 3, 3
     - ``clk``
     - west end
   * - ``test_clk``, ``test_rst_n``
     - in
     - 1, 1
     - ``test_clk``
     - west end
   * - ``test_tdi``, ``test_shift``, ``test_update``, ``test_tdo``
     - in, out
     - 1 each
     - ``test_clk``
     - west end
   * - ``scan_en``, ``scan_phase``
     - in, out
     - 1, 1
     - ``clk``
     - west end
   * - ``scan_in``, ``scan_out``
     - in, out
     - 35, 35
     - group shift clock
     - chains of tiles 0 to 3 north and 4 to 7 south, beside their tile,
       top chains (bits 32 to 34) at the west end

Link signals are packed port-major (``rx_data[72*p+71:72*p]``). Every link
output comes straight from a register. ``node_x`` and ``node_y`` are straps
that must be stable whenever the core is out of reset.

Timing at the boundary
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay outside the block
     - Driver and load
   * - link ports, ``rst_n``, ``node_x``, ``node_y``
     - 0 to 380 ps
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - ``scan_en``, ``scan_phase``
     - 0 to 470 ps (half of ``clk``)
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``scan_in``, ``scan_out``
     - 0 to 1,882 ps (half of the group's shift period)
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``test_*``
     - 0 to 10 ns (half of ``test_clk``)
     - ``BUFx4_ASAP7_75t_R``, 10 fF

The 380 ps is measured against the mean clock arrival at the block's port
registers. The PCS side must fit its logic and wires into what is left of
the 941 ps.

Clocks and resets
-----------------

``clk`` is the 1.0625 GHz core clock (941 ps), the 26.5625 GBd lane rate
divided by 25. The block builds its clock tree from the one pin, with a skew
target of 100 ps in every mode. ``test_clk`` runs at 50 MHz and is
asynchronous to ``clk``. The block makes the four shift clocks itself from
``clk``, so the chip supplies no other clock.

``rst_n`` must be low for at least 16 ``clk`` cycles and ``test_rst_n`` for
at least 4 ``test_clk`` cycles. At power-up both must be applied, and
``rst_n`` must stay low for a time after the test reset (interface document,
Test reset alone). The link layers of all 16 ports must take the same
``rst_n`` as the block. With R the first ``clk`` edge that samples
``rst_n`` high, neither the link layers nor the block may send a flit or a
credit before R+8, and the block then returns ``VC_DEPTH`` credits per VC on
every ``rx_credit``. A link layer that leaves reset on its own, or sends
earlier, loses or duplicates credits.

Before software disables a port, the upstream link layer must be stopped and
drained and no packet may be sent towards the port. A column of four
disabled ports stops its clock after it has drained (interface document,
Port enables), and its link layers must then stay quiet.

Test interface
--------------

The test control register on ``test_clk`` is loaded serially. Bit 0 is
``test_mode``, bits 4:1 the group mask and bit 5 ``double_capture``. A load
is seven edges with ``test_shift`` high, sending bit 0 first on ``test_tdi``
(``test_tdo`` shows the old contents, bit 0 first), then one edge with
``test_update`` high and ``test_shift`` low. The mask and
``double_capture`` may change only while ``test_mode`` is 0, so entering test
mode takes two loads:

#. load the mask and ``double_capture`` with ``test_mode`` = 0 and update,
#. load the same bits with ``test_mode`` = 1 and update,
#. wait one ``test_clk`` cycle, which covers the synchronizers into ``clk``.

Leaving test mode is a load with ``test_mode`` = 0 or a test reset,
followed by a core reset before functional traffic.

In test mode ``scan_en`` high shifts and ``scan_en`` low captures. After
``scan_en`` rises, the gates stay shut for 4 cycles and the groups then shift
in order, group g one ``clk`` cycle after group g-1 and each group once in
four cycles. ``scan_phase`` is 1 in the cycle of each round that ends with
group 0's shift edge, also while group 0 is masked out. After ``scan_en``
falls, shifting ends at group 3's edge of a round (interface document, Modes
and shift clocks), the gates stay shut for 4 cycles, and one capture pulse
(two with ``double_capture``) reaches every flop. The gates then stay shut
until ``scan_en`` rises again.

.. list-table:: Chain map
   :header-rows: 1

   * - Group
     - Tiles
     - ``scan_in`` and ``scan_out`` bits
     - Shift edge, cycles after the ``scan_phase`` cycle ends
   * - 0
     - 0, 4 and the top
     - 0 to 3, 16 to 19, 32 to 34
     - 0
   * - 1
     - 1, 5
     - 4 to 7, 20 to 23
     - 1
   * - 2
     - 2, 6
     - 8 to 11, 24 to 27
     - 2
   * - 3
     - 3, 7
     - 12 to 15, 28 to 31
     - 3

Bit 4t+c is chain c of tile t. The specification gives the chain lengths
(Scan). A tester changes a group's ``scan_in`` bits within the two cycles
after that group's shift edge and strobes its ``scan_out`` bits within the
two cycles before the next one. The chains invert at every flop (the scan
flops have only an inverted output), and the scan chain description gives
the order and polarity of each chain.

Power connection
----------------

The block's power pins are the straps of its M8 and M9 mesh, which carries
power only. The signal routing stops at M7. The IR budgets hold for bumps on a
50 um grid over the whole block in a VDD and VSS checkerboard, each bump
landing on the M9 straps under a 20 um pad. That is 48 bumps, 24 of
each rail, on the 603.072 x 207.9 um block. The block's IR figures start at the bumps
and leave out the package and the bumps themselves.

Hand-off views
--------------

The Makefile is planned to build these views of the routed block. None has
been built yet.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed top with the eight tiles
   * - LEF
     - abstract with signal pins to M7 and power on M8 and M9
   * - Liberty
     - timing model of the block at SS and FF
   * - netlist
     - Verilog netlists of the tile and the top, with scan
   * - SPEF
     - parasitics of the tile and the top
   * - SDC
     - one file per mode (``func``, ``shift``, ``capture``)
   * - scan chain description
     - order and polarity of the 35 chains
   * - power and IR reports
     - functional mode on the power virus, shift mode on the one-group
       current

Status
------

The block is not signed off. The README's table of targets against measured
results carries the figures and the sign-off status of each target.
