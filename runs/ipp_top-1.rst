Top scan chains
===============

The top's core and APB flops are swapped for scan flops after the floorplan
(``flow/ipp_top/floorplan_scan.tcl``) and stitched into eight chains after
global placement (``flow/ipp_top/place_scan.tcl``), with
``make LEVEL=ipp_top NUM_CORES=4 place``. The 99 TAP flops stay plain. Chain i
runs from ``scan_in[i]`` through its share of the 129 APB flops, a lockup latch
on ``pclk``, its share of the 3,242 core flops, a lockup latch on ``clk`` and
slice i's own chain to ``scan_out[i]``. Neither end of a segment is a
synchronizer's first stage.

Cause
-----

The first stitch gave each core flop to the nearest slice scan input that
still had room. The top has no core flops west of x = 100 um, so chains 0
and 4 took what the others left, all of it in the east margin, and each core
segment ended at a skid 470 um from its slice. The core lockup latch stood at
that last flop, and its half cycle then had to cover the whole way to the
slice (nine repeaters)::

   454.5  454.5   clock clk (fall edge)
    54.3  508.8 v scan_lockup_core_0/Q (DLLx3_ASAP7_75t_SL)
    ...   (nine buffers)
          869.6 v u_slice0/scan_in (ipp_slice)
          795.4   data required time
          -74.2   slack (VIOLATED)

Fix
---

The core flops are now shared out west to east in four columns, as the slices
stand, and each column's northern flops go to its north slice. The core
lockup latch stands at the slice's scan input on the spine: the full cycle
after the last core flop covers the way there, and only a short wire follows
the latch. Both latches hang on their clock's root, so that the tree balances
them with the registers.

After the first clock tree, the eight ``scan_out`` pins at the south centre
missed their 10% output budget by 25 to 94 ps, because the slice's latch
launches on the falling edge and the wire from the far slices crossed half
the die. That tree was itself unbalanced (``ipp_top-2``), so part of the miss
was its skew. Each
``scan_out`` pin now stands below its slice's ``scan_out`` pin
(``flow/ipp_top/floorplan_pins.tcl``), and the constraints document says why.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Worst setup (ps)
     - Worst endpoint
     - Wire between flops, chains 0 to 7 (um)
   * - nearest slice
     - placement
     - -74.2
     - ``u_slice0/scan_in``
     - 1582, 814, 821, 1569, 1309, 626, 824, 1528
   * - columns, latch at the slice
     - placement
     - +5.2
     - ``scan_out[3]``
     - 884, 803, 1407, 1157, 781, 731, 982, 1298
   * - same, after the first clock tree (``ipp_top-2``)
     - clock tree
     - -94.3
     - ``scan_out[3]``
     -
   * - ``scan_out`` pins below the slices
     - clock tree
     - +14.8
     -
     -

Chain lengths
-------------

Every chain holds 421 or 422 top flops (16 or 17 APB and 405 or 406 core) and
the slice's 4,267 scan flops, so the chains hold 4,688 or 4,689 flops and
differ by one (0.02%). The top's share is counted from
``reports/scan_chains.txt`` of the flow and the slice's from its final
netlist. No chain was shifted in simulation here: the scan shift simulation
through every chain is a separate script.
