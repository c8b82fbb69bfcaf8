Release 2.0
===========

Release 2.0 is commit ``46f14a8``: release 1.2's function, unchanged, on a
compact die (doc/spec.rst, section Release 2.0; review rows D1 to D5). The
RTL, benches and cases are release 1.2's patched sources; synthesis,
floorplans, supply grid and layouts are new. The derivative's scripts sit
in ``flow/compact/``, ``compact.mk`` and ``compact_checks.mk``, its builds in
``build/ipp_slice_compact/`` and ``build/ipp_top_compact/``; no release 1.x
file, patch, script, configuration or stamp changed for it.

Release run
-----------

``make signoff SIGNOFF_ARGS="--release -j 14"`` ran from a clean clone of
``46f14a8`` with an empty build folder and the specification's locked
limits beside it (``signoff lock``: LOCK PASS, ``eco/srcfirst.patch`` among
the locked files). It started at 12:40 UTC on 2026-12-21 and ended with
exit 0 at 16:34, after 3 hours 54 minutes, within the five hours asked.
It rebuilt every release in two chains side by side, the first die's
releases (1.0, then release 1.1's ECO on its layouts and release 1.2's
metal-only ECO on those) and release 2.0, and ran the eight whole sign-off
runs one at a time through a lock:

.. list-table::
   :header-rows: 1

   * - Chain and step
     - Verdict
   * - first die: ``make LEVEL=ipp_slice final views``, ``make LEVEL=ipp_top
       eco``, then ``signoff run signoff/ipp_slice.toml --release -j 14``
     - ``SIGNOFF PASS ipp_slice: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``
   * - ``signoff run signoff/ipp_top.toml --release -j 14``
     - ``SIGNOFF PASS ipp_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``
   * - ``make flat``, ``make checks checks-cases sim-all shift-hold-proof
       shift-hold-proof-bad handoff-cases drop-maps``, ``make
       release-1.0-check``
     - checks PASS, every bad case fails; the six files of release 1.0: OK.
       ``make flat`` printed all eight sessions but judged none then; the
       same layouts judged since meet setup and hold in all eight
       (runs/mends.rst)
   * - ``make eco-all``, then ``signoff run signoff/ipp_slice_srcmac.toml
       --release -j 14``
     - ``SIGNOFF PASS ipp_slice_srcmac: 31 passed; not applicable: antenna,
       rebuilt, levels``
   * - ``signoff run signoff/ipp_top_srcmac.toml --release -j 14``
     - ``SIGNOFF PASS ipp_top_srcmac: 31 passed; not applicable: antenna,
       rebuilt, faults``
   * - ``make flat-srcmac checks-srcmac checks-srcmac-cases sim-srcmac
       proofs-srcmac``, ``make release-1.1-check``
     - flat and checks PASS (combined drop 2.478% VDD, 2.115% VSS), every
       bad case fails; the seven files of release 1.1: OK
   * - ``make srcfirst-all``, ``make release-1.2-check``
     - the ten files of release 1.2: OK, with releases 1.0's and 1.1's
       again
   * - ``signoff run signoff/ipp_slice_srcfirst.toml --release -j 14``
     - ``SIGNOFF PASS ipp_slice_srcfirst: 31 passed; not applicable:
       antenna, rebuilt, levels``
   * - ``signoff run signoff/ipp_top_srcfirst.toml --release -j 14``
     - ``SIGNOFF PASS ipp_top_srcfirst: 30 passed; not applicable: frozen,
       antenna, rebuilt, faults``: levels (the slice run above), goals 9 of
       9, record 25 of 25, lvs and drc (ended at 2,146 s) among them
   * - ``make flat-srcfirst checks-srcfirst checks-srcfirst-cases
       sim-srcfirst proofs-srcfirst check-inputs srcfirst-cases``
     - flat timing PASS in all eight runs (setup +21.0 ps at SS, hold +13.1
       ps at FF); checks PASS (port skew 19.2 ps at SS, combined drop
       2.478% VDD and 2.116% VSS); every bad case fails; netlist
       simulations, shift hold proof and ``check-inputs`` PASS
   * - release 2.0: ``make compact-sources``, ``make LEVEL=ipp_slice
       VARIANT=compact final views``, ``make LEVEL=ipp_top VARIANT=compact
       eco``, then ``signoff run signoff/ipp_slice_compact.toml --release
       -j 14``
     - ``SIGNOFF PASS ipp_slice_compact: 30 passed; not applicable: frozen,
       antenna, rebuilt, levels``
   * - ``signoff run signoff/ipp_top_compact.toml --release -j 14``
     - ``SIGNOFF PASS ipp_top_compact: 30 passed; not applicable: frozen,
       antenna, rebuilt, faults``
   * - ``make flat-compact``, ``make checks-compact checks-compact-cases
       proofs-compact handoff-compact``
     - flat PASS in all eight runs, checks PASS, every bad case fails, the
       shift hold proof and its bad cases, ``handoff: PASS``
   * - after both chains: ``make sim-compact``
     - four-state reset, scan shift and order, MBIST with no fault and with
       a fault in each macro shape, and ``group_source`` on the top's final
       netlist: PASS; the broken, swapped and flipped scan cases and the
       run with release 1.1's slice netlist refused as they must be


Release 1.0's, 1.1's and 1.2's files equalled their checksums
(``make release-1.0-check release-1.1-check release-1.2-check``). The
derivative's figures equalled those recorded by its own runs
(runs/ipp_slice_compact-1.rst, runs/ipp_top_compact-1.rst), which the
release bars compare.

The grid trial and the outline
------------------------------

runs/compact-grid-trial.rst records the trial (``make grid-trial``), with
the loss maps of both dies. Estimates are the trial's solutions scaled by
the first die's ratio of sign-off to trial:

.. list-table::
   :header-rows: 1

   * - Slice (um)
     - Top (um), area
     - Bumps
     - Grid
     - Top VDD, VSS
     - Slice VDD
   * - 111.348 x 100.98 (first die)
     - 501.23 x 248.13, 124,370 um2
     - 50
     - first die's
     - 1.568%, 1.333% (sign-off)
     - 0.414% (sign-off)
   * - 100 x 92 (plan)
     - 456.84 x 230.04, 105,091 um2
     - 45
     - first die's, 18 M7 sets
     - 1.559%, 1.509%
     - 0.391% at 5.4 um straps
   * - 100 x 92
     - 456.84 x 230.04, 105,091 um2
     - 45
     - slice M5 and M6 at 2.7 um
     - 1.138%, 1.179%
     - 0.228%
   * - 98 x 90
     - 449.06 x 225.99, 101,484 um2
     - 45
     - slice straps at 2.7 um
     - 1.146%, 1.249%
     - 0.167%
   * - 96 x 88 (chosen)
     - 439.88 x 222.21, 97,747 um2
     - 45
     - slice straps at 2.7 um, 17 M7 sets
     - 1.121%, 1.273% (routed slice)
     - 0.212%
   * - 94 x 86
     - 
     - 
     - 
     - 
     - the macro band (83.6 um of macros and 8.9 um of channels) does not
       fit the 91.8 um core

Levers on the 100 x 92 um outline, each alone: the slice's M6 straps at
2.7 um -0.421 points at the top, at 3.6 um -0.279; 27 M7 sets a column
-0.267; the M7 pair gap at 2 um -0.084; M8 and M9 at 6.0 um +0.006; the
bump array 8 um west +0.124, 8 um east +0.035. The chosen outline is the
smallest of the family (slice 8 um wider than tall) whose band fits; it
holds both of the trial's bounds (1.7% at the top, 0.55% in the slice).

Sign-off then measured the derivative below the trial's estimates: 1.048%
(VDD) and 1.228% (VSS) at the top, 0.164% and 0.150% in the slice.

Floorplans
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Utilization
     - Aspect
     - Bumps
   * - slice
     - 96 x 88 um, 8,448 um2; core 93.798 x 84.51 um
     - 75.36% at the floorplan (the generator's report)
     - 1.09:1
     - 
   * - top
     - 439.884 x 222.21 um, 97,747 um2 (-21.4% against 124,370 um2)
     - 73.4% of the core in slices and own cells (the first die: 75.8%)
     - 1.98:1 (1.9 to 2.1)
     - 45, 9 x 5 on the 50 um grid

``make checks-compact`` in the release run passed every check; the
first die's checks run on the derivative's layouts with its own floorplan,
feed points, outline and spine pin order::

   cells: build/ipp_slice_compact/final/ipp_slice.def: 13677 cells, 4275 flops, 1 latches, 38 clock gates
   cells: LVT 243 (1.8%), RVT 13035 (95.3%), SLVT 399 (2.9%)
   cells: build/ipp_top_compact/eco/ipp_top.def: 22237 cells, 3487 flops, 16 latches, 110 clock gates
   cells: LVT 1041 (4.7%), RVT 19494 (87.7%), SLVT 1702 (7.7%)
   cells: whole design: 131653 cells, 37687 flops, 24 latches, 414 clock gates
   cells: LVT 2985 (2.3%), RVT 123774 (94.0%), SLVT 4894 (3.7%)
   check_floorplan: utilization 75.35% after the floorplan, 76.43% placed, target 75.36%
   check_floorplan: 8 macros checked against their slots, pin edges and channels
   check_floorplan: 8 spare flops (spare_*) counted apart from the chain
   check_floorplan: PASS
   check_channels: widest channel 9.960 um, limit 10.0 um
   check_chains: 8 chains traced, 4688 to 4689 flops, spread 0.02% of the shortest, limit 2.0%
   check_chains: ipp_top holds 13 spare flops (spare_*), none on a chain
   check_outline: build/ipp_top_compact/eco/ipp_top.def: die 439.884 x 222.210 um, 97747 um2, aspect 1.980
   check_outline: build/ipp_slice_compact/final/ipp_slice.def: die 96.000 x 88.000 um, 8448 um2, aspect 1.091
   port skew:   worst +17.4 ps at g_lane[1].u_skid.out_data[18]$_DFF_P_/CLK, 0 outside 30 ps: pass   (SS)
   port skew:   worst +15.4 ps at g_lane[1].u_skid.out_data[18]$_DFF_P_/CLK, 0 outside 30 ps: pass   (FF)
   ir budget: VDD: 1.25 x (ipp_top_compact 1.048% + ipp_slice_compact 0.164%) = 1.515% against 3.0%, margin +1.485%: pass
   ir budget: VSS: 1.25 x (ipp_top_compact 1.228% + ipp_slice_compact 0.150%) = 1.723% against 3.0%, margin +1.277%: pass
   checks: PASS

Each chain has a lockup latch at each slice boundary (``scan_lockup_apb_N``
and ``scan_lockup_core_N`` in the top, ``scan_lockup`` in the slice). The
spine pin order written from the final layouts equals
``doc/spine_pins_compact.txt``. ``make checks-compact-cases`` failed every bad
case as it must: the first die's (SLVT over the limit, a wide channel,
unbalanced chains, a spare flop stitched into a chain, a flop left off the
chains, skewed port registers, a drop over the budget, a bad floorplan, a
stale spine pin order), the derivative's four bad plans, a wide outline and a flat summary with one
negative slack. The drop at both levels and combined:

.. list-table::
   :header-rows: 1

   * - Rail
     - Top (limit 1.8%)
     - Slice (limit 0.6%)
     - Both at 1.25 times the workload (limit 3%)
   * - VDD
     - 1.048%
     - 0.164%
     - 1.515%
   * - VSS
     - 1.228%
     - 0.150%
     - 1.723%

The drop maps are runs/ipp_top_compact-drop.png and
runs/ipp_slice_compact-drop.png (``make drop-maps-compact``).

Flat timing
-----------

``make flat-compact`` times both final netlists as one, with each slice's
SPEF, in every mode at both corners::

   flat: func     slow  setup WNS     27.0 TNS        0.0  hold WNS      6.7 TNS        0.0 ps
   flat: func     fast  setup WNS    166.8 TNS        0.0  hold WNS      4.1 TNS        0.0 ps
   flat: shift    slow  setup WNS    632.9 TNS        0.0  hold WNS      6.7 TNS        0.0 ps
   flat: shift    fast  setup WNS    780.2 TNS        0.0  hold WNS      4.1 TNS        0.0 ps
   flat: capture  slow  setup WNS     27.0 TNS        0.0  hold WNS      6.7 TNS        0.0 ps
   flat: capture  fast  setup WNS    166.8 TNS        0.0  hold WNS      4.1 TNS        0.0 ps
   flat: mbist    slow  setup WNS     27.0 TNS        0.0  hold WNS      6.7 TNS        0.0 ps
   flat: mbist    fast  setup WNS    166.8 TNS        0.0  hold WNS      4.1 TNS        0.0 ps
   flat: PASS, setup and hold met in all 8 runs

Release 1.2 gave setup +21.0 ps at SS and hold +23.1 ps at SS and +13.1 ps
at FF. The least hold, 4.1 ps at FF, is the slice's own scan hop from the
output queue's ``dec_data[8]`` register into ``g_slot[15].stored[10]``, in
every slice, as in the slice's own run (4.0 ps). ``make proofs-compact``
proves the shift-mode hold exception from ``clk`` to ``pclk`` on the
derivative: 35 paths, every one ending at an input that the scan enable
deselects (-11.4 ps at FF without the exception), and its bad cases fail.

Hold buffers
------------

runs/hold-buffers-2.0.rst (``make hold-trace-compact``) traces the top's
3,285 hold buffers, against release 1.1's 2,321:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Stage added
     - Needed at 0 ps
     - Needed at 10 ps
   * - scan hop
     - 1,468
     - 4_cts 65, 5_1_grt 581, ECO shift 822
     - 221
     - 706
   * - slice to top register
     - 949
     - 4_cts 42, 5_1_grt 898, ECO shift 9
     - 180
     - 310
   * - input port to register
     - 477
     - 4_cts 1, 5_1_grt 100, ECO repair 4, ECO shift 372
     - 135
     - 253
   * - top register to top register
     - 366
     - 5_1_grt 293, ECO shift 73
     - 0
     - 0
   * - register to output port
     - 25
     - 5_1_grt 25
     - 0
     - 0
   * - all
     - 3,285
     - 4_cts 108, 5_1_grt 1,897, ECO repair 4, ECO shift 1,276
     - 536
     - 1,269

Hold was repaired on global-route parasitics, where 1,897 were added. The ECO's shift-mode session added 1,276, most on scan hops
and input ports. 824 of the slice-to-top buffers sit on ``dec_data`` paths
into the east skids, whose clocks part at the ``clk`` port.

DRC windows
-----------

Each drc run checks a draw of 10 um windows: 36 of the slice's 90 and 203
of the top's 1,012. The default draw is the whole runs' (runs
ipp_slice_compact-1 and ipp_top_compact-1), and ``make drc-seeds-compact``
ran seeds 1 and 2 of each level, each with its own ``--out`` (the slice's at
one core each, the top's at two), on layouts equal to the release run's:
their DEF, netlist and SPEF are byte for byte the release run's, and their
GDS files differ only in the time stamps of their library and structure
records. ``make drc-windows-compact`` lists the windows
(runs/release-2.0-drc-slice.txt, runs/release-2.0-drc-top.txt)::

   drc windows: build/signoff/ipp_slice_compact/drc: 36 windows, 36 not in an earlier run, pass, 0 violations, 22649 stock markers
   drc windows: build/signoff-drc/ipp_slice_compact-seed1/drc: 36 windows, 8 not in an earlier run, pass, 0 violations, 23551 stock markers
   drc windows: build/signoff-drc/ipp_slice_compact-seed2/drc: 36 windows, 7 not in an earlier run, pass, 0 violations, 23417 stock markers
   drc windows: union 51 of 90 (56.7%)
   drc windows: build/signoff/ipp_top_compact/drc: 203 windows, 203 not in an earlier run, pass, 0 violations, 388928 stock markers
   drc windows: build/signoff-drc/ipp_top_compact-seed1/drc: 203 windows, 101 not in an earlier run, pass, 0 violations, 388072 stock markers
   drc windows: build/signoff-drc/ipp_top_compact-seed2/drc: 203 windows, 68 not in an earlier run, pass, 0 violations, 388254 stock markers
   drc windows: union 372 of 1012 (36.8%)

Every window checked is clean beyond the markers of the rules that stock
blocks break too, which sign-off does not judge. The other 39 windows of
the slice and 640 of the top were never checked. The release run's own
whole runs drew the default windows again on its layouts, with the same
verdict. LVS passed at both levels in every whole run (no opens among
14,301 and 23,821 nets, no shorts), traced from the GDS's metal and vias to
the cells' pins, since the kit has no LVS deck.

Netlist simulations
-------------------

``make sim-compact`` ran last in the release run, on the derivative's final
netlists with release 1.2's bench and cases (``build/sim-compact``):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - four-state reset of the top's final netlist, from unknown flops
     - ``X_RESET PASS``
   * - scan shift through the slice and through all eight chains of the
       top, and the chain order of the scan description
     - ``SCAN_SHIFT PASS``; a broken slice chain, two swapped elements
       (chain 3, elements 2000 and 2001) and one flipped inversion (chain
       5, element 100) each fail as they must (1, 4 and 129,907 errors)
   * - MBIST on all 64 macros, no fault
     - ``MBIST done on all 64 macros: any fail 0``
   * - MBIST with a fault in a port-VLAN way (256x32), slice 1 way 2 word
       200 bit 7 stuck at 1
     - reported at slice 1, macro 2, address 200
   * - MBIST with a fault in an upper bridge-domain half (256x64), slice 3,
       word 0 bit 0 stuck at 1
     - reported at slice 3, macro 5, address 0
   * - MBIST with a fault in a gateway MAC table (128x64), slice 6, word 100
       bit 40 stuck at 0
     - reported at slice 6, macro 7, address 100
   * - ``group_source`` of the top bench on the top's final netlist with the
       derivative's slice
     - ``BENCH PASS``
   * - the same with release 1.1's slice netlist
     - refused, ``BENCH FAIL (4113 errors)``

The netlists' checksums held over the runs.

Hand-off
--------

``make handoff-compact`` wrote ``build/handoff-2.0/``: GDS, DEF, database,
netlist, SPEF, LEF, Liberty at SS, FF and TT and the SDC of each mode for
both levels, the scan description, the spine pin order and both spare
lists, 30 files in ``MANIFEST.txt``. The six Liberty files read back
(``views: PASS 6 Liberty files read back``), the lists written again from
the handed-off layouts equal the handed-off ones, and the spine pin order
equals ``doc/spine_pins_compact.txt`` (``handoff: PASS, the lists of release
2.0``). The slice's spare list holds 112 spares and 8 tie cells in 8
clusters, the top's 182 spares and 13 tie cells in 13 clusters (six in the
channels between slices), all free.

Open
----

- drc checked 51 of the slice's 90 windows and 372 of the top's 1,012
  over three draws; the rest were never checked.
- The least margins are the slice's hold at FF (+4.0 ps alone, +4.1 ps
  flat, a scan hop inside the output queue); the flow's own report of the
  slice reads the ``dec_data`` outputs 30 ps below sign-off.
- The top's hold buffers (3,285) exceed release 1.1's (2,321); flat timing
  needs 536 of them, and none was removed.
- The weaknesses that the README lists for the first die stay, the two
  surviving slice mutants among them.
