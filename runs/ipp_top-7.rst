Top whole sign-off run
======================

The ECO layout of record ``ipp_top-6`` was given to whole sign-off runs, with
the slice's views from its build and the slice's passing run of
``ipp_slice-4``::

   signoff run signoff/ipp_top.toml -j 14 --record    (first run, 37 minutes)
   signoff run signoff/ipp_top.toml -j 14             (second run, with the IR row pending)

At 14 cores drc checks its 255 windows side by side (37 minutes for the
whole run, of which drc took the last 21), where the run of ``ipp_top-4``
checked them one after another.

First run::

   PASS  slack        72 of 72 items passed
   PASS  clocks       44 of 44 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.3616 % (at most 1.8), 30.5 mV at u_slice1 (188.634, 177.933)
         fail drop/VSS: 3.9356 % (at most 1.8), 27.5 mV at u_slice7 (430.554, 67.743)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL ipp_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
power, lvs, corners, parasitics, electrical, sdc, constrained, exceptions
and goals. drc ran on 255 of the die's 1,275 windows; 436,058 markers lie in
16 rules that stock blocks break too and are not judged.

IR drop
-------

Sign-off now feeds each supply at the points that ``power.sources`` names,
one on every M9 strap of the net under each bump, and reads 4.36% on VDD
where the run of ``ipp_top-4`` read 0.74% on the same grid. The worst nodes
are the slices', each of which draws its 57.07 mW, and the top's own cells
reach 1.9% next to the middle column. Summing the solver's segment currents
by layer puts most of the loss in the M8 and M9 mesh (1.6 um straps at a
pitch of 6.48 um for the pair), M8 first, then M7 and the V6 cuts onto the
slices' pins.

Two probes, on copies of the layout's DEF with a configuration of their own
(``--only power,ir``), measured how far simple changes go:

.. list-table::
   :header-rows: 1

   * - Grid and feed
     - VDD drop
     - VSS drop
   * - as built, one point a strap under each bump
     - 4.36%
     - 3.94%
   * - points every 2 um along each strap under the 16 um pad
     - 3.22%
     - 2.68%
   * - the same, with M8 and M9 straps widened to 2.7 um
     - 2.56%
     - 2.12%

Neither reaches the specification's 1.8%, so the item stays open in
``signoff/pending``. Closing it needs a denser upper grid, with M7 straps
widened over the slices, where the top routes few signals, and the bump pad
and feed model taken from the package's data. The change of the V6 pitch in
``ipp_top-6`` moved placement, and the far descriptor inputs pass sign-off
by only 3.4 ps, so the timing ECO must be run and judged again with any
change to the grid.
