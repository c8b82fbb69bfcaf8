Derivative slice, whole sign-off run (release 2.0)
==================================================

The release 2.0 slice: release 1.2's patched RTL, synthesized again and laid
out on the derivative's 96 x 88 um floorplan (``make LEVEL=ipp_slice
VARIANT=compact final views``) from commit ``b675daa``. The layouts are those
that the compact flow builds from a clean build folder at 8 threads; the
release run rebuilds them from its own clean clone.

``signoff run signoff/ipp_slice_compact.toml --record -j 14`` took 10.5
minutes (11:50 to 12:01 UTC, 2026-12-21), beside two drc draws of each
derivative level at one core each::

   PASS  equiv        6 of 6 items passed, 104 s
   PASS  electrical   25 of 25 items passed, 123 s
   PASS  slack        72 of 72 items passed, 133 s
   PASS  lvs          7 of 7 items passed, 180 s
   PASS  routing      6 of 6 items passed, 191 s
   PASS  bench        14 of 14 items passed, 282 s
   PASS  clocks       20 of 20 items passed, 319 s
   PASS  gatesim      22 of 22 items passed, 388 s
   PASS  power        3 of 3 items passed, 390 s
   PASS  ir           2 of 2 items passed, 446 s
   PASS  mutants      2 of 2 items passed, 501 s
   PASS  drc          3 of 3 items passed, 521 s
         note: the deck ran on 36 of the die's 90 windows; --seed draws others
         note: 22649 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       8 of 8 items passed, 171 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ipp_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The run's die-area goal was still the plan's 9,200 um2; it now stops at the
trial's 8,448 um2 (commit ``1756ef5``), which the run measured exactly. The
release run judges it at that bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (ipp_slice_srcfirst-1)
     - Release 2.0
   * - Die
     - 111.348 x 100.98 um, 11,243.9 um2
     - 96 x 88 um, 8,448 um2 (-24.9%)
   * - Setup at SS (ps)
     - +6.121
     - +12.391, ``dsc_data[11]`` into the admission register
   * - Hold at FF (ps)
     - +11.961
     - +3.965, a scan hop inside the output queue
       (``dec_data[8]`` to ``g_slot[15].stored[10]``/SI)
   * - Port registers' skew at SS (limit 45.45 ps)
     -
     - 12.1 ps, 428 registers
   * - Static IR drop, VDD and VSS (limit 0.6%)
     - 0.414%, 0.359%
     - 0.164%, 0.150% (the grid trial estimated 0.212% and 0.211%)
   * - Power (traffic, TT)
     - 33.00 mW
     - 33.08 mW
   * - Cell area, wire length
     - 2,403 um2, 96,788 um
     - 2,420 um2, 89,629 um
   * - Cells at synthesis
     - 9,863
     - 9,863
   * - Equivalence with the synthesized netlist
     - pass
     - pass: 4,267 registers, 81 outputs, 471 macro inputs
   * - Gate-level runs, coverage, mutants
     - 22 of 22; 100% lines and branches; 29/30, 19/20
     - 22 of 22; 479 of 479 lines, 194 of 194 branches; 29/30, 19/20
       (mutants 17 and 96 survive, as on the first die); faults 8 of 8

Hold at FF is the least margin of the slice, 4 ps on a shift path from the
output queue's ``dec_data`` register into the next slot's scan input. The
flow's own final report reads the same path at 4.1 ps, so the margin is the
routed layout's and not a difference of extraction; the flow's hold repair
works to a 15 ps margin before routing. Flat timing of both levels reads
the slice's paths with the top's clock (``make flat-compact``).

The drop map (``make drop-maps-compact``, 1 um a pixel, VDD above VSS,
scaled 0 to 0.6%):

.. image:: ipp_slice_compact-drop.png
