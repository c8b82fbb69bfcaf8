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
   * - ipp_top-1, scan chains
     - ipp_top
     - placement, eight chains stitched
     - -74.2 before (core lockup to slice 0 scan_in), met after
     - not read
     - not read
     - not read
     - not run
     - chains of 4,688 to 4,689 flops
   * - ipp_top-2, clock trunk
     - ipp_top
     - clock tree (placement estimates)
     - not read
     - not read
     - not read
     - not read
     - not run
     - port registers 453 to 473 ps at SS, 502 hold buffers
   * - ipp_top-3, routing
     - ipp_top
     - routed (flow's extraction)
     - -16.7, then +44.0
     - not read
     - -57.4, then -7.8
     - 1,842, then 90 tracks
     - 0 router violations
     - 503.1 x 248.7 um die
   * - ipp_top-4, whole run (stopped in drc)
     - ipp_top
     - GDS; whole sign-off stopped in drc after 33 minutes
     - +85.3 (func SS); -93.1 after the scan-input buffers
     - not read
     - -66.9 (shift SS); -24.4 after the buffers
     - 9 tracks
     - 0 router violations; drc not finished
     - IR drop 0.74% VDD, 0.72% VSS
   * - ipp_top-5, scan input constraints
     - ipp_top
     - GDS; sign-off slack, constrained, exceptions, sdc, crossings
     - -10.65 (func SS, far descriptor input)
     - -20.8
     - met
     - 9 tracks
     - not run
     - flat: -49.4 setup (scan_out[5]), hold +8.6
   * - ipp_slice-4, clean rebuild
     - ipp_slice
     - GDS, whole sign-off: SIGNOFF PASS
     - +2.9 (SS)
     - 0
     - +2.3 (FF)
     - 2 gcell edges
     - 0 (13,952 stock markers not judged)
     - power 57.07 mW (traffic window)
   * - power, traffic against MBIST
     - both
     - sign-off power on the final netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - slice 57.07 / 54.86 mW, top's own 18.2 / 15.3 mW (SRAMs counted
       twice; replaced below)
   * - ipp_top-6, grid vias and timing ECO
     - ipp_top
     - GDS after the ECO; sign-off slack and electrical
     - +3.4 (func SS)
     - 0
     - +8.3
     - not read
     - V6 spacing fixed
     - flat: setup -16.3, hold +6.0
   * - ipp_top-7, whole runs
     - ipp_top
     - GDS, whole sign-off: SIGNOFF OPEN, every check but ir passes
     - +3.4 (func SS)
     - 0
     - +8.3
     - not read
     - 0 (436,058 stock markers not judged)
     - IR drop 3.22% VDD, 2.68% VSS (limit 1.8%)
   * - ipp_slice-5, descriptor inputs at 30 ps
     - ipp_slice
     - GDS, whole sign-off: SIGNOFF PASS
     - +4.8 (SS)
     - 0
     - +11.9 (FF)
     - not read
     - 0 (14,062 stock markers not judged)
     - 11,244 um2 die; 32.99 mW, IR drop 0.414%
   * - power, traffic against MBIST, corrected limits
     - both
     - sign-off power on the final layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - slice 32.99 / 30.77 mW, top 278.48 / 276.25 mW
   * - ipp_top-8, closure
     - ipp_top
     - GDS after the ECO, whole sign-off: SIGNOFF PASS
     - +39.3 (func SS)
     - 0
     - +13.4 (FF)
     - not read
     - 0 (473,019 stock markers not judged)
     - 124,370 um2 die, 75.96% used; IR drop 1.568% VDD, 1.333% VSS;
       flat setup +21.1, hold +13.0
   * - release-1.0, clean clone of 54fe74b
     - both
     - ``make signoff`` with ``--release``: SIGNOFF PASS at both levels
     - +39.3 (top), +4.8 (slice)
     - 0
     - +13.4 (top), +11.9 (slice)
     - not read
     - 0 beyond stock markers at both levels
     - layouts byte for byte those of ipp_slice-5 and ipp_top-8
   * - ipp_slice_srcmac-1, release 1.1 slice ECO
     - ipp_slice
     - ECO on the routed 1.0 slice, whole sign-off: SIGNOFF PASS
     - +5.5 (SS)
     - 0
     - +11.8 (FF)
     - not read
     - 0 (14,085 stock markers not judged)
     - 10 logic cells added, 7 removed, 150 spares and ties, 0 moved
   * - ipp_top_srcmac-1, release 1.1 top ECO
     - ipp_top
     - spares on the routed 1.0 top, whole sign-off: SIGNOFF FAIL on
       gatesim (seed 3, assertion arming, since fixed) and levels
     - +39.3 (func SS)
     - 0
     - +13.4 (FF)
     - not read
     - 0 (473,205 stock markers not judged)
     - 225 spares and ties, nothing moved; IR drop 1.568%, 1.333%
   * - release-1.1, clean clone of 83afa83
     - both
     - ``make signoff`` with ``--release``: SIGNOFF PASS for both releases'
       configurations at both levels
     - +39.3 (top), +5.5 (slice)
     - 0
     - +13.4 (top), +11.8 (slice)
     - not read
     - 0 beyond stock markers at both levels
     - release 1.0 and 1.1 layouts byte for byte those of the working build;
       flat setup +21.1, hold +13.0
   * - ipp_slice_srcfirst-1, release 1.2 slice ECO in metal
     - ipp_slice
     - 10 spares wired on the routed 1.1 slice, whole sign-off: SIGNOFF
       FAIL on gatesim (cases that read unwritten SRAM, since fixed)
     - +6.1 (SS)
     - 0
     - +12.0 (FF)
     - not read
     - 0 (14,114 stock markers not judged)
     - no cell added, removed, moved or resized; 28 nets rerouted
   * - ipp_top_srcfirst-1, release 1.2 top
     - ipp_top
     - release 1.1's top finished with the 1.2 slice, whole sign-off:
       SIGNOFF FAIL on levels (the slice run above); frozen open (tool)
     - +39.3 (func SS)
     - 0
     - +13.4 (FF)
     - not read
     - 0 (473,232 stock markers not judged)
     - DEF, netlist and SPEF equal release 1.1's
   * - release-1.2, clean clone of aec2f9f
     - both
     - ``make signoff`` with ``--release``: SIGNOFF PASS for releases 1.0
       and 1.1 and for the release 1.2 slice; the release 1.2 top 30 passed,
       failed frozen (start equals the final layout)
     - +39.3 (top), +6.1 (slice)
     - 0
     - +13.4 (top), +12.0 (slice)
     - not read
     - 0 beyond stock markers at both levels
     - release 1.2 layouts byte for byte those of the working build but the
       GDS time stamps; flat setup +21.0, hold +13.1
   * - compact-grid-trial, release 2.0 outline
     - ipp_top, ipp_slice
     - floorplans and supply grids of candidate outlines, drop solved
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - chosen: slice 96 x 88 um, top 439.884 x 222.21 um (97,747 um2);
       estimated drop 1.121% top, 0.212% slice
   * - ipp_slice_compact-1, release 2.0 slice
     - ipp_slice
     - derivative floorplan to GDS, whole sign-off: SIGNOFF PASS
     - +12.4 (SS)
     - 0
     - +4.0 (FF)
     - not read
     - 0 (22,649 stock markers not judged)
     - 8,448 um2, 75.4% starting utilization; drop 0.164%
   * - ipp_top_compact-1, release 2.0 top
     - ipp_top
     - derivative top with spares to GDS and timing ECO, whole sign-off:
       SIGNOFF PASS
     - +51.9 (func SS)
     - 0
     - +17.4 (FF)
     - not read
     - 0 (388,928 stock markers not judged)
     - 97,747 um2; drop 1.048% VDD, 1.228% VSS
   * - release-2.0 and release-1.2, clean clone of 46f14a8
     - both, both dies
     - ``make signoff`` with ``--release``: SIGNOFF PASS for all eight
       configurations, 3 h 54 min
     - +39.3 (1.2 top), +51.9 (2.0 top), +6.1 and +12.4 (slices)
     - 0
     - +13.4 and +17.4 (tops), +12.0 and +4.0 (slices)
     - not read
     - 0 beyond stock markers at every level
     - releases 1.0 to 1.2 byte for byte their checksums; flat 2.0 setup
       +27.0, hold +4.1
   * - fast-flow-budget, release 2.0's databases read only
     - both
     - report-only trace of the output budgets, flow against sign-off
     - ``dec_data[9]`` -6.9 in the flow, +23.1 at sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - cause: early against late reference arrival; 20 files read, none
       changed
   * - fast-scan-hops, release 2.0's top and a trial tree
     - ipp_top
     - chain order by clock net, stitched and clocked on a trial tree
     - n/a
     - n/a
     - 1 / 8 / 28 links below 0 / 10 / 15 ps without padding (stock 2 / 92
       / 423)
     - n/a
     - n/a
     - links between clock nets 1,297 to 131
   * - fast-trial, release 2.1 at 833 ps
     - both
     - synthesis and placement, the top on the routed slice's views
     - +21.3 (slice), +40.6 (top), ideal
     - 0
     - not judged
     - not read
     - not run
     - slice 75.4% at the floorplan; SLVT 3.4% slice, 9.6% top
   * - ipp_slice_fast-1, release 2.1 slice
     - ipp_slice
     - grade slice to GDS at 833 ps, whole sign-off: SIGNOFF PASS
     - +14.0 (SS)
     - 0
     - +12.7 (FF)
     - not read
     - 0 (22,843 stock markers not judged)
     - 8,448 um2; drop 0.174%; SLVT 1.8%
   * - ipp_top_fast-1, release 2.1 top, fifth layout
     - ipp_top
     - grade top to GDS and timing ECO at 833 ps, whole sign-off: SIGNOFF
       OPEN on the locked resets run
     - +24.0 (func SS); flat +23.6, +4.2 in capture
     - 0
     - +17.1 (FF); flat +14.2
     - not read
     - 0 (394,261 stock markers not judged)
     - 97,747 um2; drop 1.141% VDD, 1.338% VSS; 1,385 hold buffers
   * - mends, release 1.2's RTL with the mends, and release 1.0's flat
       timing judged
     - both
     - the mends' simulations on the RTL with and without them; release
       1.0's layouts rebuilt and timed flat
     - flat +21.1 (release 1.0)
     - 0
     - flat +13.0 (FF, release 1.0)
     - n/a
     - n/a
     - abort and TAP update benches pass with the mends and fail on
       release 1.2's RTL
   * - ipp_top_compact-2, release 2.0 top with the mends
     - ipp_top
     - derivative top from the mended sources to GDS and timing ECO, whole
       sign-off: SIGNOFF PASS
     - +17.7 (func SS); flat +10.4
     - 0
     - +17.2 (FF); flat +4.1
     - not read
     - 0 (392,119 stock markers not judged)
     - 97,747 um2; drop 1.048% VDD, 1.230% VSS
   * - ipp_top_fast-2, release 2.1 top with the mends
     - ipp_top
     - grade top from the mended sources to GDS and timing ECO at 833 ps,
       whole sign-off: SIGNOFF OPEN on the locked resets run
     - +14.4 (func SS); flat +23.9, +4.2 in capture
     - 0
     - +15.2 (FF); flat +14.2
     - not read
     - 0 (389,942 stock markers not judged)
     - 97,747 um2; drop 1.140% VDD, 1.339% VSS; 2,816 hold buffers
   * - mends rebuild, both grades from an empty build folder on another
       machine
     - both
     - ``make signoff-compact`` with the release bars and ``make
       signoff-fast`` (runs/mends.rst): SIGNOFF PASS at both levels of
       release 2.0; release 2.1's slice PASS, top OPEN on the pending items
     - as ipp_top_compact-2 and ipp_top_fast-2
     - 0
     - as ipp_top_compact-2 and ipp_top_fast-2
     - not read
     - 0 (stock markers not judged)
     - records 22 of 22 and 23 of 23 in all four runs
