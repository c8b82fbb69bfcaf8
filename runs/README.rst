Runs
====

One row for each run that decided something. Timing is at SS in the
functional mode; "ideal" means before the clock tree. Records of the runs are
in the files named in the first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - slice-depth, depths 4/8/12
     - ipp_slice
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,837 / 10,270 / 10,600 cells
   * - slice-placement, run 1
     - ipp_slice
     - detailed placement
     - -21.2 ideal
     - -24.4
     - not judged
     - not run
     - not run
     - 56.5% placed
   * - slice-placement, run 2
     - ipp_slice
     - detailed placement
     - -30.6 ideal
     - -194.3
     - not judged
     - not run
     - not run
     - 56.5% placed
   * - slice-placement, run 3
     - ipp_slice
     - detailed placement
     - +10.3 ideal
     - 0
     - not judged
     - not run
     - not run
     - 5,989 um2, 56%
   * - top-placement
     - ipp_top
     - detailed placement
     - +142.4 ideal, top only
     - 0
     - -2.8 ideal
     - 27 to 116 (trial)
     - not run
     - 503.1 x 248.7 um die
   * - ipp_slice-1, macro clock buffers
     - ipp_slice
     - routed, extracted (flow's report)
     - -19.3 before, -24.0 after
     - not read
     - -29.0 before, -0.5 after
     - 0
     - not run
     - not read
   * - ipp_slice-2, SLVT port registers
     - ipp_slice
     - routed, sign-off slack, clocks, electrical
     - +4.0 (sign-off)
     - 0
     - -7.3 (FF)
     - 0
     - not run
     - not read
   * - ipp_slice-3, macro grid and descriptor hold
     - ipp_slice
     - GDS, whole sign-off: SIGNOFF PASS
     - +2.9 (SS), +41.4 (TT), +52.3 (FF)
     - 0
     - +2.3 (FF)
     - 2 gcell edges, 2 tracks over the adjusted capacity
     - 0 (13,952 stock markers not judged)
     - 2,402 um2 of cells, 78.0% with macros
