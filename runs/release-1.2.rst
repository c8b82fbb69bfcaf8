Release 1.2
===========

Release 1.2 is commit ``46f14a8``, from which the release run below was made
from a clean clone; its layouts are those of commit ``aec2f9f``, byte for
byte (``make release-1.2-check``). A first pass with a group source MAC and
no matching port-VLAN way gives drop 7 from release 1.2, where release 1.1
gave drop 1, so that invalid frames are not counted among configuration
misses; error 8 still wins, and a group source with a matching way gives
drop 7 as before (the interface document, section Decision rules; review
rows M1 to M3). At edge 5 the rule reads "first pass, group bit, and edge 4
decided nothing or decided drop", and only the four reason bits of the
edge-5 verdict change their next state. It is built in metal alone on
release 1.1's layouts with release 1.1's spares: the 1.0 and 1.1 sources and
scripts are unchanged, the RTL and test changes are a second patch
(``eco/srcfirst.patch``) applied on top of the first, and the scripts sit in
``flow/srcfirst/`` and ``srcfirst.mk``, where no 1.0 or 1.1 stamp reads them.

Release run
-----------

``make signoff SIGNOFF_ARGS="--release -j 14"`` ran from a clean clone of
``46f14a8`` with an empty build folder and the specification's locked
limits beside it (``signoff lock``: LOCK PASS). It started at 12:40 UTC on
2026-12-21 and ended with exit 0 at 16:34, after 3 hours 54 minutes,
within the five hours asked. Two chains ran side by side, the first die's
releases and release 2.0 (runs/release-2.0.rst), with their whole sign-off
runs one at a time. The first die's chain gave:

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
     - flat and checks PASS, every bad case fails; the six files of release
       1.0: OK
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


The top's configuration has no frozen table. The top is release 1.1's
layout with the release 1.2 slice's views and GDS, neither a fix nor an ECO
of its own, and frozen compares a fix or an ECO with its start (review row
M4). ``make srcfirst-top`` holds the top's DEF, netlist and SPEF to release
1.1's checksums, and the configuration's goals hold its slacks within 3 ps
of release 1.1's.

An earlier clean-clone run from commit ``f39d4bd``, the first without the
frozen table, gave SIGNOFF PASS with the release bars on the first five
configurations (``ipp_slice`` 29 passed, ``ipp_top`` 30,
``ipp_slice_srcmac`` 31, ``ipp_top_srcmac`` 31, ``ipp_slice_srcfirst`` 31)
and was cut off during the release 1.2 top's run when its machine was
replaced; its outputs were lost with the machine. A first attempt from
``b675daa`` stopped at once, because a release run cannot also record
figures (``--record``); sign-off asks for the record to be written in a run
of its own, which the two derivative runs then were.

First release run
-----------------

The first release run failed the top on a frozen table that the
configuration should not have had. That table compared the release 1.2 top
with release 1.1's DEF, which is the same file, and sign-off stopped with
"frozen.start is the final layout itself". A row in ``signoff/pending``
blamed the tool for it; the command was right, since a start equal to the
final layout is no fix to judge, and the row was withdrawn with the table.
That run was made from a clean clone with an empty build folder::

   git clone ... && cd ... && make signoff SIGNOFF_ARGS="--release -j 14"

The clone was made at commit ``7925fb4`` and started at 04:31. At 05:37,
while it ran release 1.0's top sign-off, it was fast-forwarded to
``aec2f9f``, which adds the release 1.2 top's figures to
``runs/signoff.csv``, run records, the ECO picture's script and a content
stamp for the release 1.2 mapping's scripts. No file that a release 1.0 or
1.1 step reads changed (``runs/signoff.csv`` gained rows for
``ipp_top_srcfirst`` alone), and the release 1.2 steps, which began after
06:49, ran wholly on ``aec2f9f``.

The run took 198 minutes and ended with exit 2 at 07:49: every step ran,
and the target failed at its end only because the release 1.2 top was not
signed off, as below. ``make signoff`` rebuilt release 1.0 and ran its steps, held 1.0's files to
their checksums, built release 1.1's ECO and ran its steps, held 1.1's files
to theirs, built release 1.2 in metal, and ran both release 1.2
configurations with the release bars and then the project's scripts on the
release 1.2 layouts.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``signoff run signoff/ipp_slice.toml --release -j 14``
     - ``SIGNOFF PASS ipp_slice: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``
   * - ``signoff run signoff/ipp_top.toml --release -j 14``
     - ``SIGNOFF PASS ipp_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``
   * - ``make flat``, ``make checks checks-cases sim-all shift-hold-proof
       shift-hold-proof-bad handoff-cases drop-maps``,
       ``make release-1.0-check``
     - as release 1.0's record gives; the six files of release 1.0: OK
   * - ``make eco-all``, then both release 1.1 configurations with
       ``--release``
     - ``SIGNOFF PASS ipp_slice_srcmac: 31 passed; not applicable: antenna,
       rebuilt, levels``; ``SIGNOFF PASS ipp_top_srcmac: 31 passed; not
       applicable: antenna, rebuilt, faults``
   * - ``make flat-srcmac checks-srcmac checks-srcmac-cases sim-srcmac
       proofs-srcmac``, ``make release-1.1-check``
     - flat and checks PASS; the seven files of release 1.1: OK, byte for
       byte the checksums of ``runs/release-1.1.sha256``
   * - ``make srcfirst-all``
     - both checksum files OK again; 4 registers changed; 10 spares wired;
       27 nets routed, 0 routing violations, 37,022 cells unchanged; the
       slice LEF equals release 1.1's; the top's DEF, netlist and SPEF equal
       release 1.1's
   * - ``signoff run signoff/ipp_slice_srcfirst.toml --release -j 14``
     - ``SIGNOFF PASS ipp_slice_srcfirst: 31 passed; not applicable:
       antenna, rebuilt, levels``: frozen with base layers, equivalence,
       gate-level runs 22 of 22, goals 14 of 14, faults 8 of 8 and record
       24 of 24 among them
   * - ``signoff run signoff/ipp_top_srcfirst.toml --release -j 14``
     - ``SIGNOFF FAIL ipp_top_srcfirst (not signed off): 30 passed; failed:
       frozen; not applicable: antenna, rebuilt, faults``: frozen stops with
       "frozen.start is the final layout itself", which the release bars do
       not let the pending row excuse; levels (the slice run above), gate-level
       runs 24 of 24, equivalence, goals 9 of 9, record 25 of 25 and drc
       (ended at 2,207 s) passed
   * - ``make flat-srcfirst checks-srcfirst checks-srcfirst-cases
       sim-srcfirst proofs-srcfirst check-inputs srcfirst-cases``
     - flat timing PASS in all eight runs (setup +21.0 ps at SS, hold +13.1
       ps at FF); checks PASS (chains equal to release 1.0's, port skew 19.2
       ps at SS, combined IR drop 2.478% VDD and 2.116% VSS); every bad case
       fails; netlist simulations PASS (four-state reset, scan shift and
       order, MBIST with no fault and with a fault in each macro shape, and
       ``group_source`` on the top's final netlists, which refuses release
       1.1's slice netlist with 4,113 errors; the netlists' checksums held);
       shift hold proof, 35 paths, and its bad case; ``check-inputs`` PASS;
       the spare mapping's, open-input and spare-list cases fail as they
       must

The clean clone's release 1.2 netlists, DEF, SPEF, LEF and Liberty are byte
for byte those of the working build from which ``ipp_slice_srcfirst-1`` and
``ipp_top_srcfirst-1`` were recorded; the GDS files differ only in their
time stamps (834 bytes of the slice's, of equal size).

The ECO
-------

The slice's figures are from its whole run in the working tree
(runs/ipp_slice_srcfirst-1.rst), the top's from its own
(runs/ipp_top_srcfirst-1.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Registers whose next state changed
     - 4 (the reason bits of ``u_bridge_domain.verdict5``)
     - none
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0 (DEF, netlist and SPEF equal release 1.1's)
   * - Spares used
     - 10 in 3 of 10 clusters (below)
     - none of 210
   * - Nets rerouted
     - 28: the 10 new nets, 10 register outputs that gained loads, 3 tie
       nets, the 4 old register-input nets (wires taken off) and one
       neighbour that the router moved
     - none
   * - Frozen against release 1.1 (base layers, placement, clock tree,
       pins, pin order, outline)
     - pass
     - no frozen table: DEF, netlist and SPEF equal release 1.1's byte for
       byte (``make srcfirst-top``)
   * - Equivalence with the resynthesized patched RTL
     - pass
     - pass (the top's own netlist is 1.0's)
   * - Every cell input on a driven net (``make check-inputs``)
     - pass, 38,844 input pins of 13,518 instances
     -
   * - Setup, release 1.1 and 1.2 (ps)
     - +5.484, +6.121
     - +39.272, +39.272
   * - Hold, release 1.1 and 1.2 (ps)
     - +11.804, +11.961
     - +13.377, +13.377

Spares used, by cluster and master (``build/handoff-1.2/ipp_slice/ipp_slice_spares.txt``,
``make handoff-srcfirst``):

.. list-table::
   :header-rows: 1

   * - Cluster
     - NAND2x1
     - NOR2x1
     - INVx1
     - AO21x1
     - Used of 14
   * - spare_03
     - 2
     -
     - 1
     - 1
     - 4
   * - spare_05
     - 2
     - 1
     - 1
     - 1
     - 5
   * - spare_07
     - 1
     -
     -
     -
     - 1
   * - all 10 clusters
     - 5 of 20
     - 1 of 20
     - 2 of 10
     - 2 of 10
     - 10 of 140

Every input of each used spare carries the cone's logic, so no input of a
used spare stays on its tie; the other inputs of the three clusters stay
tied. The plan expected 5 NAND2, 2 NOR2, 2 inverters and 1 AO21; synthesis
mapped the cone into 5 NAND2, 1 NOR2, 2 inverters and 2 AO21.

Flat timing of both levels (``make flat-srcfirst``) gives setup +21.0 ps at
SS in the functional, capture and MBIST modes and +692.0 ps in shift, hold
+23.1 ps at SS and +13.1 ps at FF in every mode; release 1.1 gave +21.1,
+692.0, +23.1 and +13.0 ps. ``make checks-srcfirst`` passes: chains equal to
release 1.0's (4,688 to 4,689 flops), port skew 19.2 ps at SS and 6.9 ps at
FF, combined IR drop 2.478% VDD and 2.116% VSS at 1.25 times the workload,
SLVT 3.7% in the slice and 7.7% in the top's own cells.

Tests
-----

``eco/srcfirst.patch`` changes the model, the case generator, the cases and
both harnesses. The ``group_source`` run's miss cases expect drop 7, and new
cases cover a group source with a port-VLAN parity error and a miss (error
8), individual sources with a miss (drop 1), and group sources with a miss
around table writes that make a way valid or invalid. The slice checks one
event pulse for each decision, and the top reads every counter over APB.
The generator replays each bench's programs and streams and fails on a read
of a table entry not written since power-up, after the first version of
these cases read unwritten port-VLAN entries and failed the gate-level runs
(runs/ipp_slice_srcfirst-1.rst).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Mutants of the change (``tests/faults/srcfirst``): the 1.1 precedence
       back, the reason kept, action compared with error, the rule taking a
       miss only, the rule overriding error 8, group bit 41 or 47, the pass
       kind dropped
     - 8 of 8 caught (faults check, both the working tree's and the release
       run)
   * - Coverage of the changed RTL
     - slice 479 of 479 lines and 194 of 194 branches; top 99.7% lines and
       99.5% branches (3 APB slave lines uncovered, as in release 1.1)
   * - Sign-off's mutants
     - slice 29 of 30 and 19 of 20 (17 and 96 survive, as before); top 30
       of 30 and 20 of 20
   * - Release 1.1's bench on release 1.1's RTL
     - passes (``ipp_slice_srcmac`` and ``ipp_top_srcmac`` in the release
       run)
   * - Release 1.2's bench on release 1.1's RTL
     - refused: slice ``group_source`` 515 errors, top 4,113 (simulated
       outside sign-off, with the 1.2 harness and cases and the 1.1 RTL)
   * - Release 1.2's ``group_source`` on the top's final netlists
     - passes with the release 1.2 slice; refused with release 1.1's slice
       netlist (``make sim-srcfirst``)
   * - ``make ci``
     - PASS from a clean clone of ``196f10e`` with an empty HOME in 32 min
       48 s, beside the release run

The bench does not show that the bridge domain is left unread for a group
miss, since no port shows it, and the top's counters cannot tell drop 1 from
drop 7 (its decisions do). A group miss and a group match at way 0 give the
same decision.

DRC windows
-----------

Each drc run checks 36 of the slice's 132 windows. The default draw of the
slice's whole run in the working tree and ``signoff run ... --only drc --seed N`` with seeds 1
and 2, each with its own ``--out``, covered 62 windows, all clean beyond
stock markers (``scripts/drc_windows.py``, list in
``runs/release-1.2-drc-slice.txt``)::

   drc windows: build/signoff/ipp_slice_srcfirst/drc: 36 windows, 36 not in an earlier run, pass, 0 violations, 14114 stock markers
   drc windows: build/signoff-drc/ipp_slice_srcfirst-seed1/drc: 36 windows, 15 not in an earlier run, pass, 0 violations, 14160 stock markers
   drc windows: build/signoff-drc/ipp_slice_srcfirst-seed2/drc: 36 windows, 11 not in an earlier run, pass, 0 violations, 13477 stock markers
   drc windows: union 62 of 132 (47.0%)

``scripts/eco_windows.py`` lists the windows that hold a rerouted net's
wires or a used spare: 29 of the 132. The three draws checked 26 of them;
the windows 9,3 and 9,4 (a neighbouring net that the router moved) and 10,6
(spare_07's tie net) were left. Seeds 3 to 7, each with its own ``--out``
and at 2 cores, drew until those were checked too::

   drc windows: build/signoff-drc/ipp_slice_srcfirst-seed3/drc: 36 windows, 7 not in an earlier run, pass, 0 violations, 13157 stock markers
   drc windows: build/signoff-drc/ipp_slice_srcfirst-seed4/drc: 36 windows, 3 not in an earlier run, pass, 0 violations, 14315 stock markers
   drc windows: build/signoff-drc/ipp_slice_srcfirst-seed5/drc: 36 windows, 3 not in an earlier run, pass, 0 violations, 14017 stock markers
   drc windows: build/signoff-drc/ipp_slice_srcfirst-seed6/drc: 36 windows, 3 not in an earlier run, pass, 0 violations, 13858 stock markers
   drc windows: build/signoff-drc/ipp_slice_srcfirst-seed7/drc: 36 windows, 5 not in an earlier run, pass, 0 violations, 13457 stock markers
   drc windows: union 83 of 132 (62.9%)
   eco windows: every one of the 29 touched windows was checked

The eight draws checked 83 of the slice's 132 windows, every window that
the change touched among them, all clean beyond stock markers; the other 49
were never checked. ``runs/release-1.2-drc-slice.txt`` lists each draw's
windows. The top's drc ran its default draw (255 of 1,275 windows) in its
whole runs; its layout is release 1.1's but for the slice's metal.

Hand-off
--------

``make handoff-srcfirst handoff-check-srcfirst``, run in the working tree on
the layouts above, wrote ``build/handoff-1.2/`` with the views of both levels
(GDS, DEF, database, netlist, SPEF, LEF, Liberty at SS, FF and TT, the SDC
of each mode), the scan description, the spine pin order and both spare
lists, 31 files in ``MANIFEST.txt``, and ended ``handoff: PASS, the lists of
release 1.2``. The six Liberty files read back; the spine pin order (112
pins on each of 8 instances) equals ``doc/spine_pins.txt``; the scan
description written again from the handed-off layouts equals the
handed-off one and release 1.0's. The slice's spare list marks the ten used
spares, 140 free cells left (130 logic spares and the 10 tie cells); the
top's marks none of its 225.

Hold buffers of the release 1.1 top
-----------------------------------

``make hold-trace`` sorted the 2,321 hold buffers of release 1.1's top by
launch and capture, common clock point, stage and mode and corner
(runs/hold-buffers-1.1.rst). Release 1.2 leaves the top as it was, so the
record holds for it too. No tree was built: a rework was reviewed and not
taken, its payoff estimated at about 0.3% of the block's power and 0.1% of
its area.

Open
----

- drc checked 83 of the release 1.2 slice's 132 windows over eight draws
  (every window the change touched), and the top's default draw in each
  whole run; the rest were never checked.
- The weaknesses that the README lists stay.
