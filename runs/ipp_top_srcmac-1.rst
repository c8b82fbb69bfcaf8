Top ECO for release 1.1: the ECO'd slice and the top's spares
===============================================================

The top keeps its own netlist, placement, clock tree, pins and outline. Its
ECO (``make eco-top``, ``flow/srcmac/top_eco.tcl``, 4 threads) first holds
the ECO'd slice's abstract to the one in the 1.0 database, then adds spares
in the free rows and routes their tie nets::

   eco: slice abstract in the database equals .../build/ipp_slice_srcmac/final/ipp_slice.lef (311 pins and obstructions)
   eco: setup 5.4 ps, hold 14.9 ps before the spares
   spares: 20648 logic cells, 206 spares asked, 210 made in 15 clusters of 14
   spares: 6 channels between macros, one cluster each
   spares: 225 cells with ties, at most 3.0 um from their cluster point
   eco: 0 routing violations
   eco: setup 5.4 ps, hold 14.9 ps with the spares

A first placement spread the clusters farthest-first over the free rows and
put none in the three channels between slices, which hold 17% of the top's
own cells. Each channel between two slices (six, three in each row) now
gets a cluster at its middle first, and the other nine go farthest-first
over the spine and margins. Narrow row stretches also get a candidate point
at their middle, which the grid step had skipped.

``signoff run signoff/ipp_top_srcmac.toml -j 12 --record`` took 36 minutes
and ended SIGNOFF FAIL on two checks::

   PASS  frozen       7 of 7 items passed
         note: netlist: frozen.except allows 225 changes
         note: clock_tree: frozen.except allows 15 changes
   PASS  slack        72 of 72 items passed
   FAIL  gatesim      12 of 24 items passed
         fail final/test=registers,cases=cases: fails from seed3: %Error: ipp_table_write.sv:136: Assertion failed in ipp_top_tb.dut.u_u_slice2.u_table_write
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 255 of the die's 1275 windows; --seed draws others
   FAIL  levels       0 of 1 items passed
   PASS  goals        12 of 12 items passed
   SIGNOFF FAIL ipp_top_srcmac (not signed off): 28 passed; failed: gatesim, levels

The gate-level runs from the third random start failed at the second edge
in every test. The slice's assertions armed at the first edge of
``logic_clear``, and the random start of the top's reset stages gave one
stray edge of it before the real reset. Release 1.0 passed the same runs;
the likely reason, not checked, is that the spare flip-flops change the
order in which the start states are drawn. The
assertions now arm after five edges of ``logic_clear`` in a row (the patch,
commit ``8d06355``); the top's reset holds it for at least 32, and a stray
run is at most a few edges. Only assertions read the arming registers, so
the netlists are unchanged. ``--only gatesim`` on the same layout then
passed 24 of 24, and the slice's gate-level runs, coverage and mutants
passed with the new RTL (the same survivors 17 and 96). The levels check
failed because the slice's report predates that RTL change. The release
run from a clean clone repeats both levels' whole runs on the final RTL
(runs/release-1.1.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``ipp_top-8``)
     - Release 1.1 (this run)
   * - Setup, worst (ps)
     - +39.272
     - +39.272
   * - Hold, worst (ps)
     - +13.377
     - +13.377
   * - Cells added, removed, resized, moved
     -
     - 225 (210 spares, 15 ties), 0, 0, 0
   * - Nets rerouted
     -
     - 15
   * - Own cells placed
     - 20,648
     - 20,873 (spares and ties included)
   * - Power, traffic window (mW)
     - 278.48
     - 278.47
   * - IR drop, VDD and VSS
     - 1.568%, 1.333%
     - 1.568%, 1.333%
   * - Coverage, lines and branches
     - 99.7%, 99.5%
     - 99.7%, 99.5%
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - drc
     - 0 beyond stock markers, 255 windows
     - 0 beyond 473,205 stock markers, 255 windows

The top's own slack is timed through the slice's Liberty views, in which the
ECO changed nothing at the pins, so its figures equal release 1.0's to the
ps.
