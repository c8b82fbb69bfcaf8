Grade top, layouts and whole sign-off run (release 2.1)
=======================================================

The release 2.1 top: release 1.2's patched RTL, synthesized and laid out at
833 ps on release 2.0's 439.884 x 222.21 um floorplan with its bumps and
grid, around the grade's slice (ipp_slice_fast-1), with its timing ECO
(``make LEVEL=ipp_top VARIANT=fast eco``, 4 threads, about 10 minutes from
floorplan to the ECO's GDS). Five layouts were built. Each change below came
from reading the paths of the one before.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - ECO session, setup before and after (ps)
     - Hold cells
     - Flat timing after the ECO
   * - 1
     - release 2.0's flow at 833 ps
     - -47.0, +13.9
     - 2,020
     - setup -26.2 ps at SS (``dsc_data[75]`` into slice 0 through two
       HB1xp67 delay cells, one driving the wire), hold +0.2 ps at FF
   * - 2
     - chains stitched one clock net at a time (runs/fast-scan-hops.rst); the
       ECO repairs setup to 40 ps
     - -29.8, +9.5
     - 1,534
     - setup +8.9 ps, hold +0.2 ps at FF on a scan hop inside each slice
       whose net also drives a ``dec_data`` output
   * - 3
     - output budgets moved to sign-off's reading in both levels' tree
       hooks and the ECO (runs/fast-flow-budget.rst)
     - -13.2, +40.5
     - 903
     - setup -22.9 ps (``dsc_ready[7]``), -21.8 ps (``scan_out``), -14.7 ps
       (descriptor into slice 0 behind the shift ECO's delay cells), hold
       +14.2 ps at FF
   * - 4
     - the ECO pads shift hold first and repairs setup after; flat timing
       counts output budgets as sign-off does
     - -13.1, +40.0
     - 1,308
     - setup +23.9 ps (func, mbist), +4.2 ps (capture), hold +33.9 ps at SS
       and +14.2 ps at FF
   * - 5
     - drivers of nets over their slew limit given stronger cells on the
       global routes
     - -14.2, +27.2
     - 1,321
     - setup +23.6 ps (func, mbist), +4.2 ps (capture), +549.7 ps (shift),
       hold +33.9 ps at SS and +14.2 ps at FF

The fourth layout's whole run (``signoff run signoff/ipp_top_fast.toml
--record -j 8``, 19:44 to 20:31 UTC) failed the slew limit of 0.32 ns on
three nets::

   FAIL  electrical   17 of 25 items passed, 563 s
         fail slew/func/SS: 7 pins over; worst g_lane[6].u_counters.g_count[3].u_high_gate.u_cell/ENA 0.6182 ns (at most 0.32), _12447_/Y 0.6174 ns (at most 0.32)

The tree had moved three clock gates towards their registers, so that their
enables ran over long wires from INVxp33 and OAI21xp33 cells, and no step
after placement repairs slews. A full design repair on the global routes
put 11,439 buffers into 9,699 nets, the long-net buffering that release
2.0's hook leaves out on purpose, and that build was stopped. The fifth
layout gives only the four drivers over their limit stronger cells of the
same function (``route: 4 drivers given a stronger cell for their slew``,
``route: 0 pins over their slew limit after the global routes``).

Flat timing of the first three layouts counted output budgets from the
reference register's early clock arrival, which on this top lies 70 ps
below its late one at SS (347.2 and 417.9 ps at ``g_lane[4].u_skid``); the
grade's sign-off counts them from the late one. From the fourth layout on,
the grade's flat timing moves the output budgets as the tree hook does
before it reports. Input paths count alike in both readings.

Whole sign-off run
------------------

``signoff run signoff/ipp_top_fast.toml --record -j 8`` on the fifth
layout took 42 minutes (20:51 to 21:33 UTC, 2026-12-21), beside the grade's
netlist simulations and hand-off at four threads::

   PASS  electrical   25 of 25 items passed, 435 s
   PASS  slack        72 of 72 items passed, 439 s
   PASS  lvs          7 of 7 items passed, 571 s
   PASS  rtl          6 of 6 items passed, 669 s
   OPEN  bench        16 of 17 items passed, 768 s
         fail run/test=resets,cases=cases: BENCH FAIL (120 errors), after: ERROR at edge 9355: lane 5 position 325: bench window misses write 0 (passes 9340..9340, write 9089..9354)
   PASS  routing      6 of 6 items passed, 817 s
   PASS  power        5 of 5 items passed, 889 s
   OPEN  coverage     1 of 2 items passed, 1132 s
   OPEN  gatesim      22 of 24 items passed, 1206 s
   OPEN  mutants      0 of 1 items passed, 1259 s
   PASS  ir           2 of 2 items passed, 1322 s
   PASS  clocks       44 of 44 items passed, 1377 s
   PASS  sdc          40 of 40 items passed, 1383 s
   PASS  drc          3 of 3 items passed, 2326 s
         note: the deck ran on 203 of the die's 1012 windows; --seed draws others
         note: 394261 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ipp_top_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record

Every open item is the locked bench's ``resets`` run, which signoff/pending
lists: at 833 ps its APB reset sequences, a fixed number of 10 ns ``pclk``
cycles, overlap the locked update stream's later positions, and the bench
stops on its own window check. Coverage and mutants run every bench run, so
neither can be measured on this top until that run passes; release 2.0's
whole run measured both on the same RTL at 909 ps (ipp_top_compact-1). The
slice's run measured them at 833 ps (ipp_slice_fast-1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (ipp_top_compact-1)
     - Release 2.1
   * - Period
     - 909 ps
     - 833 ps
   * - Setup at SS (ps)
     - +51.916
     - +23.996, ``dsc_data[1020]`` into slice 7
   * - Hold at FF (ps)
     - +17.370
     - +17.086, a scan hop between ``u_spine.slice_fail`` registers
   * - Port registers' skew, ``clk`` at SS (limit 45.45 ps at 909 ps, 41.65 ps at 833 ps)
     - 10.7 ps, 537 registers
     - 8.9 ps, 537 registers
   * - Static IR drop, VDD and VSS (limit 1.8%)
     - 1.048%, 1.228%
     - 1.141%, 1.338%
   * - Power (locked workload, TT, each slice at its own run's figure)
     - 278.38 mW
     - 302.21 mW
   * - Top's own cells routed, SLVT
     - 22,237, 7.7%
     - 20,230, 2,007 SLVT (9.9%)
   * - Cell area, wire length
     - 3,138 um2, 552,915 um
     - 2,923 um2, 556,779 um
   * - Clock latency at SS
     - 410 ps
     - 398 ps
   * - Latency and rate (bench)
     - 13 and 23 cycles, 100% and 100%
     - 13 and 23 cycles, 100% routed 80-byte and bridged 64-byte traffic

Worst paths
-----------

From the run's timing (``timing/func/SS``, ``timing/func/FF``), the least
margins of each side::

   setup/func/SS  +23.996 ps  dsc_data[1020] to u_slice7/dsc_data[124]
   hold/func/SS   +39.307 ps  u_spine.slice_fail[61]/QN to u_spine.slice_fail[62]/SI
   hold/func/FF   +17.086 ps  u_spine.slice_fail[57]/QN to u_spine.slice_fail[56]/SI

The least setup margin is the far descriptor input of slice 7, whose slice
share is 150 ps. Flat timing of both levels (``make flat-fast``) reads the
same layouts at +23.6 ps (func, mbist) and +4.2 ps (capture) at SS, and the
far ports of slices 3 and 7 (``make far-ports-fast``) at +30.5 and +23.6 ps
in and +46.1 and +35.7 ps out at SS.

.. image:: ipp_top_fast.png

The drop map (``make drop-maps-fast``, 2 um a pixel, VDD above VSS, scaled
0 to 1.8%):

.. image:: ipp_top_fast-drop.png

What was not checked: drc ran on 203 of the 1,012 windows in this run.
Seeds 1 and 2 (``make drc-seeds-fast``, five cores each) brought the union to
374, all clean beyond stock markers (runs/release-2.1-drc-top.txt); the other
638 were never checked. Coverage and mutants were not measured on this top,
as above.
