Release 1.1
===========

Release 1.1 is commit ``83afa83``. It drops a frame whose source MAC is a
group address with reason 7 (IEEE 802.3, MAC frame format, Source Address
field), decided at edge 5 from the edge-4 verdict, the pass kind and source
MAC bit 40. It is built as an ECO on the release 1.0 layouts: the 1.0
sources and scripts are unchanged, the RTL and test changes are the patch
``eco/srcmac.patch``, and each level has a sign-off configuration of its own
with the same limits, a frozen table against its 1.0 layout and the ECO's
goals. It was built and signed off from a clean clone of that commit with an
empty build folder::

   git clone ... && cd ... && make signoff SIGNOFF_ARGS="--release -j 14"

``make signoff`` rebuilt release 1.0 and ran its steps as release 1.0's
record describes, held 1.0's netlists, DEF and SPEF to their checksums,
built the ECO at both levels, ran both release 1.1 configurations with the
release bars, then the project's scripts on the release 1.1 layouts. It
ended with exit 0 after 101 minutes, with CI running beside it for its
first 18 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``signoff run signoff/ipp_slice.toml --release -j 14``
     - ``SIGNOFF PASS ipp_slice: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``, record 22 of 22
   * - ``signoff run signoff/ipp_top.toml --release -j 14``
     - ``SIGNOFF PASS ipp_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``
   * - ``make flat``, ``make checks checks-cases sim-all shift-hold-proof
       shift-hold-proof-bad handoff-cases drop-maps``
     - release 1.0's figures: flat setup +21.1 ps at SS and hold +13.0 ps at
       FF in every mode; checks PASS; every bad case fails
   * - ``make release-1.0-check``
     - the six netlist, DEF and SPEF files of release 1.0: OK, byte for byte
       the checksums of ``runs/release-1.0.sha256``
   * - ``make eco-all``
     - 7 registers changed, a cone of 10 cells; slice: 10 cells added, 7
       removed, 150 spares and ties, 0 routing violations, no repair needed;
       top: the slice abstract equals the database's, 225 spares and ties,
       0 routing violations
   * - ``signoff run signoff/ipp_slice_srcmac.toml --release -j 14``
     - ``SIGNOFF PASS ipp_slice_srcmac: 31 passed; not applicable: antenna,
       rebuilt, levels``: frozen, equivalence, goals, the seven rule faults
       and record 25 of 25 among them
   * - ``signoff run signoff/ipp_top_srcmac.toml --release -j 14``
     - ``SIGNOFF PASS ipp_top_srcmac: 31 passed; not applicable: antenna,
       rebuilt, faults``: gate-level runs 24 of 24, levels (the slice's run
       of this RTL and GDS), frozen, equivalence, goals and record 26 of 26
       among them; drc ended at 1,872 s
   * - ``make flat-srcmac checks-srcmac checks-srcmac-cases sim-srcmac
       proofs-srcmac``
     - flat timing PASS in all eight runs; checks PASS (chains equal to
       release 1.0's, 25 spare flops off them, port skew 19.1 ps at SS,
       combined IR drop 2.478% VDD and 2.115% VSS at 1.25 times the
       workload); every bad case fails; netlist simulations PASS (scan
       shift, scan order, MBIST with no fault and with a fault in each
       macro shape, and ``group_source`` on the final netlists, which
       refuses release 1.0's slice netlist with 9,122 errors); shift hold
       proof, 35 paths, and its bad case

The clean clone's release 1.1 netlists, DEF, SPEF and slice LEF are byte for
byte those of the working build from which ``ipp_slice_srcmac-1`` and
``ipp_top_srcmac-1`` were recorded (slice netlist ``8b3ded1f...``, top
netlist ``c83384bf...``). The ECO'd slice LEF is byte for byte release
1.0's.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Registers whose next state changed
     - 7 (``u_bridge_domain.verdict5``)
     - none
   * - Cells added (logic, spares, ties)
     - 160 (10, 140, 10)
     - 225 (0, 210, 15)
   * - Cells removed, resized, moved
     - 7, 0, 0
     - 0, 0, 0
   * - Nets rerouted
     - 40
     - 15
   * - Frozen (placement, clock tree, pins, pin order, outline)
     - pass, with the 7 removed gates and the spares listed
     - pass, the top's netlist kept too, with the spares listed
   * - Equivalence of the final netlist with the resynthesized patched RTL
     - pass
     - pass (the top's own netlist is 1.0's)
   * - Setup, release 1.0 and 1.1 (ps)
     - +4.757, +5.484
     - +39.272, +39.272
   * - Hold, release 1.0 and 1.1 (ps)
     - +11.935, +11.804
     - +13.377, +13.377

Flat timing of both levels (``make flat-srcmac``) gives setup +21.1 ps at
SS in the functional, capture and MBIST modes and +692.0 ps in shift, hold
+23.1 ps at SS and +13.0 ps at FF in every mode; release 1.0 gave +21.1,
+692.0, +22.6 and +13.0 ps.

Spares by cell, at each level: NAND2x1 (2 a cluster), NOR2x1 (2), INVx2
(2), BUFx2 (1), AO22x1 with INVx1 as a 2:1 multiplexer (1), AO21x1 (1),
OA21x2 (1), AO22x1 (1), OA22x2 (1) and DFFHQNx1 (1), with one TIELOx1 a
cluster. The slice has 10 clusters (20 NAND2, 20 NOR2, 20 INVx2, 10 BUFx2,
20 AO22x1, 10 INVx1, 10 AO21x1, 10 OA21x2, 10 OA22x2, 10 DFFHQNx1 and 10
TIELOx1), the top 15 (30, 30, 30, 15, 30, 15, 15, 15, 15, 15 and 15), one in
each of its six channels between slices.

DRC beyond the sampled windows
------------------------------

Each drc run checks 36 of the slice's 132 windows and 255 of the top's
1,275. ``signoff run ... --only drc --seed N`` with seeds 1 and 2, each with
its own ``--out``, drew other windows on the release 1.1 layouts
(``scripts/drc_windows.py`` lists each run's windows)::

   drc windows: build/signoff/ipp_slice_srcmac/drc: 36 windows, 36 not in an earlier run, pass, 0 violations, 14085 stock markers
   drc windows: build/signoff-drc/ipp_slice_srcmac-seed1/drc: 36 windows, 15 not in an earlier run, pass, 0 violations, 14135 stock markers
   drc windows: build/signoff-drc/ipp_slice_srcmac-seed2/drc: 36 windows, 11 not in an earlier run, pass, 0 violations, 13466 stock markers
   drc windows: union 62 of 132 (47.0%)
   drc windows: build/signoff/ipp_top_srcmac/drc: 255 windows, 255 not in an earlier run, pass, 0 violations, 473205 stock markers
   drc windows: build/signoff-drc/ipp_top_srcmac-seed1/drc: 255 windows, 119 not in an earlier run, pass, 0 violations, 465539 stock markers
   drc windows: build/signoff-drc/ipp_top_srcmac-seed2/drc: 255 windows, 90 not in an earlier run, pass, 0 violations, 472175 stock markers
   drc windows: union 464 of 1275 (36.4%)

The first line of each level is the default draw of the whole run in the
working tree, on the same GDS as the release run. Each run passed with no
marker beyond the stock rules. The draws of the seeds overlap the default
one, so the three runs covered 62 of the slice's windows and 464 of the
top's; the other 70 and 811 were never checked. The windows of each run are
listed in ``runs/release-1.1-drc-slice.txt`` and
``runs/release-1.1-drc-top.txt`` (written by the command above with
``--out``). The top's seed runs took 45 minutes each at 7 cores.

Hand-off
--------

``make handoff-srcmac handoff-check-srcmac handoff-check-srcmac-cases``, run
after the release in the same clone, wrote ``build/handoff-1.1/`` with the
views of both levels (GDS, DEF, database, netlist, SPEF, LEF, Liberty at
SS, FF and TT, the SDC of each mode), the scan description, the spine pin
order and both spare lists, 31 files in ``MANIFEST.txt``, and ended
``handoff: PASS``. The views read back (6 Liberty files), the scan
description and spine pin order written again from the handed-off
layouts equal the handed-off copies, the spine pin order equals
``doc/spine_pins.txt``, and the scan description equals release 1.0's:
eight chains of 4,688 to 4,689 flops (4,691 to 4,692 elements with the
lockup latches), the spares outside them. Every bad case failed, release
1.0's slice among them, which has no spares. The slice's hand-off netlist
is ``8b3ded1f...`` and the top's ``c83384bf...``.

Open
----

Nothing stands in ``signoff/pending``. The weaknesses that the README lists
stay: the least margins (slice setup +5.5 ps, the top's ``dec_ready``
inputs +21.1 ps flat), the clock insertion of about 400 ps that was not
shortened, the top's hold padding not traced to skew in the tree, the
flow's lighter clock extraction, drc on samples of windows, and the two
slice mutants that no port can show. Of the new work: the changed
registers are found by random simulation of the two synthesized netlists
(sign-off's equivalence check is the proof of the result); the bench does
not check the latency of drop 7 decisions or group sources in test mode;
the release 1.1 commit's CI script lacked the ``patch`` package, which
commit ``f10178d`` adds (this machine has it, so the runs above were not
affected).
