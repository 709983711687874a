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
