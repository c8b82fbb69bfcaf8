Derivative top with the mends, whole sign-off run (release 2.0)
===============================================================

The release 2.0 top synthesized again from release 1.2's sources with the
mends of the APB slave and the TAP (runs/mends.rst), and laid out by the
unchanged release 2.0 flow on its 439.884 x 222.21 um floorplan (``make
LEVEL=ipp_top VARIANT=compact eco``, about 10 minutes from synthesis to
the ECO's GDS at four threads), from the sources of commit ``8b53b8d``. The
slice is release 2.0's, rebuilt byte for byte (``make
release-2.0-slice-check``), and its whole run passed again before this one
(``SIGNOFF PASS ipp_slice_compact: 30 passed``).

The ECO session read setup +11.0 ps and hold +1.6 ps before repair and left
both (setup above its margin, no output port below 10 ps of flat hold), then
padded shift-mode hold from +1.6 to +17.3 ps; 2,553 hold cells by name.

``signoff run signoff/ipp_top_compact.toml --record -j 14`` took 30 minutes
(05:22 to 05:52 UTC, 2026-12-22)::

   PASS  slack        72 of 72 items passed, 157 s
   PASS  crossings    13 of 13 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 368 s
   PASS  coverage     4 of 4 items passed, 418 s
   PASS  bench        17 of 17 items passed, 420 s
   PASS  gatesim      24 of 24 items passed, 447 s
   PASS  power        5 of 5 items passed, 502 s
   PASS  clocks       44 of 44 items passed, 585 s
   PASS  lvs          7 of 7 items passed, 626 s
   PASS  routing      6 of 6 items passed, 756 s
   PASS  ir           2 of 2 items passed, 917 s
   PASS  mutants      2 of 2 items passed, 1344 s
   PASS  drc          3 of 3 items passed, 1777 s
         note: the deck ran on 203 of the die's 1012 windows; --seed draws others
         note: 392119 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ipp_top_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the mends (ipp_top_compact-1)
     - With the mends
   * - Synthesized cells
     - 11,849
     - 11,900
   * - Setup at SS (ps)
     - +51.916, ``dec_ready[3]`` into skid 3's spare clock gate enable
     - +17.728, ``u_spine.slice_fail[59]`` into
       ``u_mbist_sequencer.encoded_fail[0]`` (func, capture and mbist)
   * - Hold at FF (ps)
     - +17.370, an event counter's carry
     - +17.187, a scan hop between ``u_spine.slice_fail`` bits
   * - Port registers' skew at SS, ``clk`` (limit 45.45 ps)
     - 10.7 ps, 537 registers
     - 20.9 ps, 537 registers
   * - Static IR drop, VDD and VSS (limit 1.8%)
     - 1.048%, 1.228%
     - 1.048% (at ``u_slice3``), 1.230% (at ``u_slice0``)
   * - Power (traffic, TT)
     - 278.38 mW
     - 278.69 mW
   * - Top's own cell area, cells placed, wire length
     - 3,138 um2, 22,237 cells, 552,915 um
     - 3,204 um2, 22,755 cells, 553,358 um
   * - Equivalence with the synthesized netlist
     - 3,474 registers, 563 outputs
     - 3,474 registers, 563 outputs
   * - Coverage, mutants
     - 928 of 931 lines, 424 of 426 branches; 30/30, 20/20
     - 928 of 931 lines, 424 of 426 branches; 30/30, 20/20

The least setup margin moved from a port path to the MBIST fail encoder,
a path inside the top from the spine's fail register of slice 7 through 20
levels of the first-fail priority encoder. Flat timing (``make
flat-compact``) reads +10.4 ps on it, with the launch clock 75 ps later than
the capture clock (442.2 against 367.2 ps at SS); sign-off reads +17.7 ps.
The difference between the two timers on this path was not traced, and no
repair was made for it.

The drop map (``make drop-maps-compact``):

.. image:: ipp_top_compact-drop.png
