Release 1.0
===========

Release 1.0 is commit ``54fe74b``. It was built and signed off from a clean
clone of that commit with an empty build folder::

   git clone ... && cd ... && make signoff SIGNOFF_ARGS="--release -j 14"

``make signoff`` built both levels to GDS (``make LEVEL=ipp_slice final
views``, ``make LEVEL=ipp_top eco``), ran the whole sign-off of each level
with the release bars, then flat timing, ``make checks``, ``make
checks-cases``, ``make sim-all``, the shift hold proof with its bad case,
the hand-off cases and the drop maps. It ended with exit 0 after 56 minutes
(8 threads for the slice's layout, 4 for the top's, 14 cores for each
sign-off run).

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Duration
   * - ``signoff run signoff/ipp_slice.toml --release -j 14``
     - ``SIGNOFF PASS ipp_slice: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``, record 22 of 22 figures within their
       bounds of ``runs/signoff.csv``
     - about 7 minutes (drc ended at 428 s)
   * - ``signoff run signoff/ipp_top.toml --release -j 14``
     - ``SIGNOFF PASS ipp_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``, record 23 of 23
     - about 33 minutes (drc ended at 1,975 s)
   * - ``make flat``
     - setup +21.1 ps at SS and hold +13.0 ps at FF in every mode, as in
       ``ipp_top-8``
     - 2 minutes
   * - ``make checks``
     - PASS: chains, channels, SLVT, floorplan, feed points, port skew
       (19.1 ps at SS), IR budget (2.478% VDD, 2.115% VSS at 1.25 times the
       workload)
     -
   * - ``make checks-cases``
     - every bad case fails on its figure
     -
   * - ``make sim-all``
     - every run passes and every bad input is refused, MBIST on the final
       netlists with no fault and with a fault in each macro shape included
     -
   * - ``make shift-hold-proof shift-hold-proof-bad``
     - 35 hold paths from ``clk`` to ``pclk``, each ending at an input that
       ``scan_en`` deselects; the bad netlist fails
     -
   * - ``make handoff handoff-check`` (run after, in the same clone)
     - ``handoff: PASS``; the 26 files have the sizes and, but for GDS and
       database, the checksums of the working build's hand-off
     - 48 s

The clone's netlists, DEF and SPEF files are byte for byte those of the
working build from which ``ipp_slice-5`` and ``ipp_top-8`` were recorded.

CI (``.ci/run``, which calls ``make ci``) passed from a clean clone of the
same commit with an empty HOME in 8 minutes 58 seconds: the benches, coverage
and mutants of both levels, the slice through placement with its floorplan
checks and the equivalence of its placed netlist with the RTL, the top's
synthesis, and the early sign-off of both levels.

Nothing stands in ``signoff/pending``. The weaknesses that the README lists
stay: the least margins (slice setup +4.8 ps, the top's ``dec_ready`` inputs
+21.1 ps flat), drc on a sample of the windows, the two slice mutants that no
port can show, and the clock insertion that was not shortened.
