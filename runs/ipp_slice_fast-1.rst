Grade slice, whole sign-off run (release 2.1)
=============================================

The release 2.1 slice: release 1.2's patched RTL, synthesized and laid out
at 833 ps on release 2.0's 96 x 88 um floorplan (``make LEVEL=ipp_slice
VARIANT=fast final views``), with the output budgets moved to sign-off's
reading before the tree's repair (*Port budgets in the flow and at
sign-off*). The layout is the grade's fourth, built from commit ``a6aa80c``'s
settings at 8 threads.

``signoff run signoff/ipp_slice_fast.toml --record -j 8`` took 13 minutes
(19:31 to 19:44 UTC, 2026-12-21), beside the grade's proofs, power runs and
hold trace at four threads::

   PASS  parasitics   3 of 3 items passed, 204 s
   PASS  electrical   25 of 25 items passed, 205 s
   PASS  slack        72 of 72 items passed, 206 s
   PASS  bench        14 of 14 items passed, 298 s
   PASS  power        3 of 3 items passed, 352 s
   PASS  equiv        6 of 6 items passed, 426 s
   PASS  ir           2 of 2 items passed, 486 s
   PASS  clocks       20 of 20 items passed, 493 s
   PASS  sdc          38 of 38 items passed, 494 s
   PASS  gatesim      22 of 22 items passed, 526 s
   PASS  drc          3 of 3 items passed, 620 s
         note: the deck ran on 36 of the die's 90 windows; --seed draws others
         note: 22843 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 635 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 161 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ipp_slice_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The bench ran every one of its 14 runs at 833 ps, the period of the grade's
design file. The goals hold ``period_ns`` at 0.833 and the die at 8,448 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (ipp_slice_compact-1)
     - Release 2.1
   * - Period
     - 909 ps
     - 833 ps
   * - Setup at SS (ps)
     - +12.391
     - +13.982, ``dsc_data[118]`` into the admission register
   * - Hold at FF (ps)
     - +3.965, a scan hop in the output queue
     - +12.702, ``u_arbiter.index[1]`` to a port-VLAN way's address pin
   * - Port registers' skew at SS (limit 41.65 ps at 833 ps)
     - 12.1 ps, 428 registers
     - 13.7 ps, 428 registers
   * - Static IR drop, VDD and VSS (limit 0.6%)
     - 0.164%, 0.150%
     - 0.174%, 0.136%
   * - Power (locked workload, TT)
     - 33.08 mW
     - 36.01 mW
   * - Cells routed, SLVT
     - 13,677, 2.9%
     - 13,587, 245 SLVT (1.8%), 181 LVT
   * - Cell area, wire length
     - 2,420 um2, 89,629 um
     - 2,408 um2, 88,090 um
   * - Equivalence with the synthesized netlist
     - pass
     - pass: 4,267 registers, 81 outputs, 471 macro inputs
   * - Gate-level runs, coverage, mutants, faults
     - 22 of 22; 100%; 29/30, 19/20; 8 of 8
     - 22 of 22; 479 of 479 lines, 194 of 194 branches; 29/30, 19/20
       (mutants 17 and 96 survive, as before); 8 of 8

The slice's hold margin rose from 4 ps to 12.7 ps. Release 2.0's least
margin was a scan hop from the output queue's ``dec_data`` register, whose
net also drives the output port. The flow read that output 30 ps short of
sign-off and would not pad the shared net. With the budgets moved, the
flow's final report reads setup +13.2 ps and hold +13.3 ps, against
sign-off's +14.0 and +12.7 ps. SLVT fell from 3.5% on the grade's first
layout, made with release 2.0's flow, to 1.8%, because repair no longer
chases outputs that already meet timing.

Nothing of the slice limits the grade: the least setup margin is a
descriptor input, whose 656 ps budget leaves the slice its 150 ps share.

.. image:: ipp_slice_fast.png

The drop map (``make drop-maps-fast``, 1 um a pixel, VDD above VSS, scaled
0 to 0.6%):

.. image:: ipp_slice_fast-drop.png

What was not checked: drc ran on 36 of the 90 windows in this run. Seeds 1
and 2 (``make drc-seeds-fast``, each with its own ``--out``) brought the
union to 50 of 90, all clean beyond stock markers
(runs/release-2.1-drc-slice.txt); the other 40 were never checked. The slice
was rebuilt once more after this run, because a stage check had placed it
again; its netlist, DEF, SPEF, LEF and Liberty came out byte for byte the
same, and its GDS, which carries the time it was written, was not compared.
