Grade top with the mends, whole sign-off run (release 2.1)
=========================================================

The release 2.1 top synthesized again from release 1.2's sources with the
mends of the APB slave and the TAP (runs/mends.rst), and laid out by the
unchanged grade flow at 833 ps (``make LEVEL=ipp_top VARIANT=fast eco``),
from the sources of commit ``8b53b8d``. The grade's slice was rebuilt from
an empty build folder and passed its whole run again, with every recorded
figure within its 2% (``SIGNOFF PASS ipp_slice_fast: 30 passed``, record 22
of 22).

``signoff run signoff/ipp_top_fast.toml --record -j 14`` took 38 minutes
(06:11 to 06:49 UTC, 2026-12-22)::

   PASS  slack        72 of 72 items passed, 261 s
   PASS  equiv        6 of 6 items passed, 369 s
   PASS  crossings    13 of 13 items passed, 392 s
   OPEN  bench        16 of 17 items passed, 579 s
         fail run/test=resets,cases=cases: BENCH FAIL (120 errors), after: ERROR at edge 9355: lane 5 position 325: bench window misses write 0 (passes 9340..9340, write 9089..9354)
   PASS  rtl          6 of 6 items passed, 595 s
   OPEN  coverage     1 of 2 items passed, 614 s
   PASS  power        5 of 5 items passed, 747 s
   PASS  lvs          7 of 7 items passed, 835 s
   PASS  clocks       44 of 44 items passed, 957 s
   PASS  routing      6 of 6 items passed, 966 s
   OPEN  gatesim      22 of 24 items passed, 1060 s
   OPEN  mutants      0 of 1 items passed, 1090 s
   PASS  ir           2 of 2 items passed, 1219 s
   PASS  drc          3 of 3 items passed, 2270 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ipp_top_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record

The open items are the locked bench's ``resets`` run at 833 ps, as before
the mends, with the same 120 window misses and no wrong decision
(signoff/pending).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the mends (ipp_top_fast-1)
     - With the mends
   * - Setup at SS (ps)
     - +23.996, ``dsc_data[1020]`` into slice 7
     - +14.416, ``dsc_data[1022]`` into slice 7
   * - Hold at FF (ps)
     - +17.086, a scan hop between ``u_spine.slice_fail`` registers
     - +15.222, a scan hop in skid 5
   * - Port registers' skew, ``clk`` at SS (limit 41.65 ps)
     - 8.9 ps, 537 registers
     - 18.7 ps, 537 registers
   * - Static IR drop, VDD and VSS (limit 1.8%)
     - 1.141%, 1.338%
     - 1.140%, 1.339%
   * - Power (locked workload, TT)
     - 302.21 mW
     - 303.89 mW
   * - Top's own cells routed, SLVT
     - 20,230, 9.9%
     - 22,240, 12.3% (``make checks-fast``)
   * - Cell area, wire length
     - 2,923 um2, 556,779 um
     - 3,173 um2, 537,146 um
   * - Hold buffers (runs/hold-buffers-2.1.rst)
     - 1,385
     - 2,816
   * - Flat timing (``make flat-fast``)
     - setup +23.6 ps (func, mbist), +4.2 ps (capture), +549.7 ps (shift);
       hold +33.9 ps at SS, +14.2 ps at FF
     - setup +23.9 ps (func, mbist), +4.2 ps (capture), +489.6 ps (shift);
       hold +33.9 ps at SS, +14.2 ps at FF
   * - Far ports of slices 3 and 7 at SS (``make far-ports-fast``)
     - +30.5 and +23.6 ps in, +46.1 and +35.7 ps out
     - +41.1 and +33.4 ps in, +54.0 and +53.3 ps out

The hold buffers doubled, so the top's own cells grew by 2,010 and its
power by 1.7 mW. The commit before the mends (``96d5ed9``), rebuilt here in
a checkout of its own, gave the fifth layout of ipp_top_fast-1 again (ECO
session -14.2 to +27.2 ps, 1,321 hold cells), so the flow is unchanged and
the difference comes from the new netlist. On it, the repair at global
route found 120 failing setup endpoints (103 before) and sized every cell
together for them, which it had not done before, and then inserted 2,057
hold buffers (734 before), most of them on ``dec_data`` paths from the slices into the east
skids (972 of the 1,199 slice-to-top buffers). The layout meets every
timing item with them, and nothing was changed to bring them back down.

.. image:: ipp_top_fast.png

The drop map (``make drop-maps-fast``):

.. image:: ipp_top_fast-drop.png
