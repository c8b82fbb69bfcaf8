Slice size and recirculation depth
==================================

The first full-size synthesis of ``ipp_slice`` (slow corner, registers kept,
no scan cells yet) was run at the three ends of the accepted recirculation
depth, with ``make LEVEL=ipp_slice cell-counts``.

.. list-table::
   :header-rows: 1

   * - ``RECIRC_DEPTH``
     - Cells
     - Flops
   * - 4
     - 9,837
     - 3,769
   * - 8
     - 10,270
     - 4,017
   * - 12
     - 10,600
     - 4,265

Every depth lies far below the planned 24,000 cells, so the depth was set to
12, the nearest, and the specification's size was corrected to what the RTL
needs. The RTL holds no padding, and none was added. The top's own logic
synthesized to 11,807 cells against 15,000 planned.

Twelve entries also lengthen the burst of back-to-back routed descriptors
that the slice takes before the parser sees backpressure. The routed 80-byte
rate is 100% at depths 4 and 12 in the project simulation of review row R4.
