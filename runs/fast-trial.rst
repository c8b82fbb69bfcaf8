Trial of the 1.2 GHz grade
==========================

Both levels of release 1.2's patched RTL were synthesized and placed at
833 ps with all three threshold flavours allowed, on release 2.0's die, before
anything of the grade was routed (``make fast-trial``, with the grade's
constraints and settings as committed in c4a826b, and ``make
fast-trial-level`` of 6a2b51f for the lists). The trial decides whether the RTL must change. It does
not: no endpoint fails at placement, no register-to-register path of the
slice lies within 76 ps of failing, and the top's closest register paths keep
+40.6 ps.

The top needs the slice's timing views to time its port paths through the
slices, and those come only from a routed slice. The top was therefore placed
twice: first against the slice's placed abstract, where every path that
starts or ends inside a slice is untimed, and then against the views of the
slice routed with release 2.0's flow at 833 ps. The figures below are from the
second placement, with the top itself still unrouted.

Endpoints near failing
----------------------

Setup endpoints at SS by slack and class, placement parasitics and ideal
clocks (``build/fast-trial/LEVEL.summary.txt``, written by
``scripts/trial_summary.py`` from ``flow/fast/trial_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Slack below
     - Slice: port
     - Slice: other
     - Top: port
     - Top: register
     - Top: macro, clock gate
   * - 0 ps
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 25 ps
     - 65
     - 0
     - 0
     - 0
     - 0
   * - 50 ps
     - 68
     - 0
     - 2
     - 3
     - 0
   * - 76 ps
     - 191
     - 0
     - 112
     - 8
     - 0

The slice's worst 20 are all ``dec_data`` outputs, from +21.3 ps
(``dec_data[53]``) to +23.1 ps. These are the outputs that the flow reads
about 30 ps worse than sign-off (*Port budgets in the flow and at sign-off*),
so they are no real limit. The top's worst paths::

      40.6  g_lane[6].u_counters.g_count[0].high[1] -> g_lane[6].u_counters.g_count[0].high[15]   register
      42.6  g_lane[4].u_counters.g_count[4].high[1] -> g_lane[4].u_counters.g_count[4].high[15]   register
      43.5  u_spine.slice_fail[60] -> u_mbist_sequencer.encoded_fail[1]                          register
      49.8  dsc_valid[7] -> u_slice7/dsc_valid                                                   port
      49.9  u_slice1/scan_out -> scan_out[1]                                                     port
      50.7  dsc_data[989] -> u_slice7/dsc_data[93]                                               port

No macro pin or clock-gate enable lies within 76 ps at either level.

The far port paths of the review (slices 3 and 7) from the top's port report
(``ports_3_5_place_dp.rpt``), placed and after a trial global route that the
report does not keep:

.. list-table::
   :header-rows: 1

   * - Path
     - Placed (ps)
     - Trial global route (ps)
   * - ``dsc_data`` into slice 3
     - +58.8
     - +10.9
   * - ``dsc_data`` into slice 7
     - +49.8
     - +17.7
   * - ``dsc_ready[3]`` out
     - +79.4
     - +85.4
   * - ``dsc_ready[7]`` out
     - +80.3
     - +71.4

The plan estimated +7 and +15 ps for these at its wire rate.

Cells, flavours and area
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - SLVT
     - Utilization
   * - slice
     - 10,962 (9,915 synthesized)
     - 373 (3.4%)
     - 75.4% of the core at the floorplan, 5,973 um2 placed (75%)
   * - top's own
     - 18,537 (11,602 synthesized)
     - 1,784 (9.6%)
     - 69,957 um2 with the slices (73%)
   * - whole block
     - 106,233
     - 4,768 (4.5%)
     -

Synthesis alone (``build/ipp_slice_fast/synth/results.txt``) reads the
slice at -15.8 ps with ideal clocks and no wires, and its layout estimate
misses 833 ps by 116 ps, as it missed 909 ps by 117 ps on release 2.0's
slice, which then met at 909 ps after layout. Its latest path is the output
``dec_valid``.

Build time
----------

On this machine, eight threads for the slice and four for the top:

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - slice, synthesis to placement
     - 47 s
   * - top, synthesis to placement on the slice's abstract
     - 1 min 21 s
   * - slice, tree to final database and its three timing views
     - 1 min 28 s
   * - top, floorplan to placement on the slice's views
     - 1 min 23 s
   * - top, tree to the routed ECO (the first whole top layout)
     - about 8 min

Layouts are therefore not what limits the release run; its whole sign-off
runs and drc are.

Sign-off on the trial
---------------------

``signoff run signoff/ipp_slice_fast.toml --only timing`` cannot judge a
placed slice: every item stops with "extraction found no routed net". Two
runs stood in, each with its own ``--out``:

* ``--early build/ipp_slice_fast/place/ipp_slice.def``: sdc 38 of 38,
  constrained 33 of 33, exceptions 3 of 3. The sdc item holds the slice's
  input delays to at least 0.656 ns and its output delays to at least
  0.706 ns on ``dsc_*`` and ``dec_*``, and passes.
* ``--only timing`` on the first routed slice (release 2.0's flow at 833 ps,
  ``-D layout=build/ipp_slice_fast/final``): parasitics, electrical, slack,
  corners, constrained, exceptions, clocks and sdc all pass, with setup
  +6.0 ps and hold +0.25 ps.

``signoff run signoff/ipp_top_fast.toml --only bench,goals,placement,sdc``
on the placed top (``-D layout=build/ipp_top_fast/place``): the bench passes
16 of its 17 runs at 833 ps. Every latency and rate figure holds: routed
80-byte and bridged 64-byte traffic at 100%, 13 and 23 cycles. The run
``resets`` fails on the bench's own window check, not on a decision. Its two
APB reset sequences last a fixed number of 10 ns ``pclk`` cycles (write 0
from core edge 9089 to 9354), and at 833 ps the locked update stream's later
positions reach the slices inside those windows. A copy of the bench with its
print limit raised, run outside the project, shows all 120 errors as window
misses on writes 0 and 3 and none as a wrong decision, and the same run
passing at 909 ps. The locked bench and cases cannot change in this
repository, so the item stands in signoff/pending, and the grade's top can
reach SIGNOFF OPEN at best. The die-area goal passes (97,747 um2). The
``period_ns`` goal has no figure in a run whose sdc item cannot read an
unrouted top.

What was not checked
--------------------

The trial's top was not timed flat with the slices. Hold was not judged at
placement. The slice's routed run above used release 2.0's flow, before its
output budgets were moved to sign-off's reading.
