Top with the release 1.2 slice
==============================

Release 1.2 changes the slice alone, in metal. ``make srcfirst-top`` copied
release 1.1's routed top, finished it again with the release 1.2 slice's
views and GDS (fill, the final report and the GDS merge), and compared the
result with release 1.1's::

   eco: the top's DEF, netlist and SPEF equal release 1.1's

``signoff run signoff/ipp_top_srcfirst.toml --record -j 8`` took 65
minutes, beside other runs (drc ended at 3,870 s)::

   OPEN  frozen       0 of 1 items passed, 22 s
         error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  equiv        ...
   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 255 of the die's 1275 windows; --seed draws others
         note: 473232 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed
         fail ipp_slice: build/signoff/ipp_slice_srcfirst/report.json says FAIL
   PASS  goals        9 of 9 items passed
   SIGNOFF FAIL ipp_top_srcfirst (not signed off): 28 passed; failed: levels; open: frozen; not applicable: antenna, rebuilt, faults, record

Levels failed because the slice's own whole run (ipp_slice_srcfirst-1) had
failed its gate-level ``group_source`` runs on the cases that read unwritten
port-VLAN entries; the cases were fixed before this run's benches, and its
gate-level runs passed 24 of 24, ``group_source`` on the top's netlists
among them.

Frozen cannot judge this layout. The top's DEF is release 1.1's byte for
byte, so the start is the final layout, and sign-off stops. The row in
``signoff/pending`` starts with 'tool:', and the byte comparison of the top's
DEF, netlist and SPEF with release 1.1's, whose checksums
``runs/release-1.1.sha256`` holds, stands in. The goals keep only the slack
changes, since the cell and net counts come from frozen.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (ipp_top_srcmac-1)
     - Release 1.2
   * - Setup, SS (ps)
     - +39.272
     - +39.272
   * - Hold, FF (ps)
     - +13.377
     - +13.377
   * - IR drop, VDD
     - 1.568%
     - 1.568%
   * - Power (traffic)
     - 278.47 mW
     - 278.50 mW
   * - drc (255 windows)
     - 0, 473,205 stock markers
     - 0, 473,232 stock markers

Flat timing of both levels (``make flat-srcfirst``, working tree) gave
setup +21.0 ps at SS in the functional, capture and MBIST modes and +692.0
ps in shift, hold +23.1 ps at SS and +13.1 ps at FF in every mode; release
1.1 gave +21.1, +692.0, +23.1 and +13.0 ps.
