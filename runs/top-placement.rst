Top placement on the slice abstract
===================================

``ipp_top`` was placed with ``make LEVEL=ipp_top NUM_CORES=4 place`` on the
abstract of the placed slice (111.7 x 101.3 um). The die is derived from the
slice: two rows of four slices, 9.8 um channels, a 10.0 um spine, bus strips
of 18 um, a west margin of 12 um and an east margin of 15 um, 503.1 x
248.7 um.

The top's own logic placed legally (14,317 cells with port buffers, 3,470
flops, 110 clock gates), with top-only setup slack of +142.4 ps and hold of
-2.8 ps at ideal clocks. The flow's drop estimate, with 50 mW a slice taken
as one point each, was 1.42% on VSS against the top's 1.8%.

Paths into and out of the slices were not timed in this run, because the
abstract has no Liberty view. A trial with provisional views written from the
placed slice, with ideal clocks, gave these far port paths of review row R2 at
SS. Its views and scripts stayed in the build folder and are not committed,
so these figures cannot be rebuilt from the repository:

.. list-table::
   :header-rows: 1

   * - Path
     - Placement (ps)
     - Trial global route (ps)
   * - to ``dsc_ready[3]``
     - +52.5
     - +20.1
   * - to ``dsc_ready[7]``
     - +60.2
     - +45.5
   * - from ``dsc_data``, slice 3
     - +59.0
     - -24.1
   * - from ``dsc_data``, slice 7
     - +64.0
     - -24.0
   * - slice 0 decisions into the skid
     - +181.4
     - +99.1
   * - skid ready into slice 0
     - +63.1
     - -49.1

Hold on the port paths at FF (review row R10) was met on all of them
(+33.7 to +92.4 ps) and would need no buffers. The routed column is before any
route-aware repair and with ideal clocks, so it marks where the top's closure
must look, not a result. Two earlier placements decided the floorplan:
fencing the skid logic and spreading the decision pins cut global-route
overflow from 7,507 to between 27 and 116, and releasing the fences after
global placement cut the largest legalization move from 180 um to under 2 um.
