Allocator size
==============

The synthesized top holds about 82,500 cells against the planned 12,000 and
the specification's ceiling of 24,000. These counts find where the cells
go, to aim the allocator's next RTL revision. They come from Yosys alone
(``synth -flatten`` and ``abc -g AND,NAND,OR,NOR,XOR,XNOR,MUX,AOI3,OAI3``,
then ``stat``), so they are generic gates and not ASAP7 cells, and only the
ratios between them count. Each module was synthesized as its own top with
its default parameters, on commit 765598c.

.. list-table::
   :header-rows: 1

   * - Module
     - Generic cells
     - Copies
     - In the allocator
   * - ``switch_allocator`` (everything)
     - 84,827 (5,799 flops)
     - 1
     - 84,827
   * - ``input_row``
     - 4,320 (271 flops)
     - 17
     - about 73,400
   * - ``output_control``
     - 342 (32 flops)
     - 16
     - about 5,500
   * - ``wavefront_array``
     - 1,739
     - 1
     - 1,739

The rows are nearly all of it. Each row serves one input and holds the
records of its four VCs (count, front flit, five queued flit codes of seven
bits and the owned output VC, 256 bits that move to the next row every
cycle), and it computes everything for all 17 columns. Taking single parts
of ``input_row`` out, one at a time, gave these savings:

.. list-table::
   :header-rows: 1

   * - Part taken out
     - Cells left
     - Saved per row
   * - none
     - 4,320
     -
   * - requests without the output state (eligibility per column)
     - 3,567
     - 753
   * - grant attributes per column (``column_lowest``, ``column_class1``, ``column_tail``, ``column_body_vc``)
     - 3,673
     - 647
   * - reading the queued flit codes (``slots``)
     - 3,818
     - 502
   * - downstream VC offer by grant (``row_choice_*``)
     - 4,078
     - 242

No single part is more than a sixth of the row. The size comes from the
organisation: every one of 17 rows evaluates 17 columns for 5 requesters
with the output state of each column (1,445 crosspoints of several gates
each), and mirrors the input buffers flit by flit. An allocator that stays
near the ceiling needs each input VC to test only the output state that its
own route selects, after a separate VC allocation, and needs a shorter
record per VC. That is a change of the allocator's architecture and of its
model, and it has not been made.

Where a row's cells go, and what cheaper forms would save
----------------------------------------------------------

To see how far the present organisation can be trimmed before the
architecture itself changes, ``input_row`` was synthesized again in the
same way (Yosys generic gates, commit 31b8b8f) and the cells in the input
cone of each group of outputs were counted (``select %ci*``; the cones
overlap, so they do not add up to the row).

.. list-table::
   :header-rows: 1

   * - Outputs
     - Cells in their cone
   * - records to the next row (``state_out``)
     - 1,699
   * - requests for the next wavefront (``asked_out``)
     - 2,574
   * - conditional marks (``conditional_out``)
     - 2,443
   * - grant attributes per column (``column_*``)
     - 1,030
   * - VC picks (``picked_out``)
     - 584
   * - requests in this wavefront (``request``, ``request_head``)
     - 434

The record update is the largest single cone. Three cuts were then made on
scratch copies of the row, each standing for a change of the design rather
than being one: a record of two flits (``DEPTH=2``, close to a record that
holds one packet ahead of the front instead of every flit), requests
without the terms that guard against a grant still in the wavefront (which
a single-cycle loop or a held-back form would not need), and no grant
attributes per column (which a single grant record per row, selected by
the column, would replace).

.. list-table::
   :header-rows: 1

   * - Row
     - Generic cells
   * - as built (``VC_DEPTH`` 6)
     - 4,320
   * - two-flit record
     - 3,678
   * - no guard terms
     - 3,450
   * - two-flit record, no guard terms
     - 2,831
   * - all three cuts
     - 2,191

Even with all three, a row keeps about half its cells, and 17 of them with
the wavefront, the output controls and a column select of the grant
records come to about 47,000 generic gates against 85,000. On the ratio of
top-10 (82,572 cells for about 85,000 generic gates in the allocator and
the rest of the top) that is a top near 48,000 cells, still twice the
specification's ceiling of 24,000. Each cut also costs something outside
the row: the two-flit record needs a link rule that keeps at most two
packets in a VC, and the guard terms can only go with the single-cycle loop
(which missed timing by 137 ps alone, record Allocator over two cycles) or
the held-back form (throughput 0.716). What stays is the evaluation of 17
columns for every input VC against the columns' state, which any exact
allocator of this organisation needs. These are estimates from generic
gates on scratch copies, and none of the cuts is in the RTL.
