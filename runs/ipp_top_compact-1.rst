Derivative top, whole sign-off run (release 2.0)
================================================

The release 2.0 top: 439.884 x 222.21 um, eight derivative slices, 45 bumps
on the 50 um grid, 17 M7 sets on each slice column, spares after placement
and hold repaired on global-route parasitics (``make LEVEL=ipp_top
VARIANT=compact eco``), from commit ``b675daa``.

``signoff run signoff/ipp_top_compact.toml --record -j 14`` took 38 minutes
(12:01 to 12:39 UTC, 2026-12-21), after the slice's run above, beside two
drc draws of each derivative level at one core each::

   PASS  slack        72 of 72 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  crossings    13 of 13 items passed, 261 s
   PASS  bench        17 of 17 items passed, 636 s
   PASS  gatesim      24 of 24 items passed, 685 s
   PASS  power        5 of 5 items passed, 745 s
   PASS  clocks       44 of 44 items passed, 778 s
   PASS  routing      6 of 6 items passed, 807 s
   PASS  lvs          7 of 7 items passed, 851 s
   PASS  ir           2 of 2 items passed, 1176 s
         note: static, with ideal supplies: VDD at the 472 points of power.sources; VSS at the 432 points of power.sources
   PASS  mutants      2 of 2 items passed, 1490 s
   PASS  drc          3 of 3 items passed, 2262 s
         note: the deck ran on 203 of the die's 1012 windows; --seed draws others
         note: 388928 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ipp_top_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (ipp_top_srcfirst-1)
     - Release 2.0
   * - Die
     - 501.228 x 248.13 um, 124,370 um2, 50 bumps
     - 439.884 x 222.21 um, 97,747 um2 (-21.4%), 1.98:1, 45 bumps
   * - Setup at SS (ps)
     - +39.272
     - +51.916, ``dec_ready[3]`` into skid 3's spare clock gate enable
   * - Hold at FF (ps)
     - +13.377
     - +17.370, an event counter's carry (``g_lane[5].u_counters``)
   * - Port registers' skew at SS, ``clk`` (limit 45.45 ps)
     -
     - 10.7 ps, 537 registers
   * - Static IR drop, VDD and VSS (limit 1.8%)
     - 1.568%, 1.333%
     - 1.048% (at ``u_slice3``), 1.228% (at ``u_slice0``); the grid trial
       estimated 1.121% and 1.273%
   * - Power (traffic, TT, each slice at its own run's figure)
     - 278.50 mW
     - 278.38 mW
   * - Top's own cell area, wire length
     - 3,039 um2, 585,188 um
     - 3,138 um2, 552,915 um
   * - Equivalence with the synthesized netlist
     - pass
     - pass: 3,474 registers, 563 outputs, 1,808 macro inputs
   * - Gate-level runs, coverage, mutants
     - 24 of 24; 99.7% lines, 99.5% branches; 30/30, 20/20
     - 24 of 24; 928 of 931 lines, 424 of 426 branches; 30/30, 20/20

The drop map (``make drop-maps-compact``, 2 um a pixel, VDD above VSS,
scaled 0 to 1.8%) shows the loss along the channels and margins between
slices, as on the first die:

.. image:: ipp_top_compact-drop.png
