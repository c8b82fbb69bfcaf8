Power workload: traffic against MBIST
=====================================

The specification asks for the heavier of full-rate all-routed 80-byte
traffic and all-macro MBIST as the power workload. Both were measured on the
final netlists with sign-off's power check, each over a window of its run in
which only that activity takes place:

- Traffic: the bench run ``test=workload`` from ``traffic_start_ns`` to
  ``traffic_end_ns``, which the run prints around its full-rate stream.
- MBIST at the slice: the slice bench run ``test=mbist``, which drives March
  C- and the parity element over ``bist_*`` with an operation in every cycle,
  from its 100th operation to 100 before its last
  (``mbist_window_start_ns`` to ``mbist_window_end_ns``).
- MBIST at the top: the top bench run ``test=mbist``, over 2 us that start
  1 us after the start flag is written. The project simulation
  ``make sim-mbist-window`` records the operations at the slices and shows
  that this window lies inside the 3,584 cycles in which every slice takes an
  operation (12,223.9 to 14,223.9 ns against 11,237.5 to 14,494.5 ns).

Commands (the MBIST runs set the workload variables of the configuration)::

   signoff run signoff/ipp_slice.toml --only power --out build/signoff/power/ipp_slice-traffic
   signoff run signoff/ipp_slice.toml --only power -D power_run=test=mbist \
     -D power_from=mbist_window_start_ns -D power_to=mbist_window_end_ns \
     --out build/signoff/power/ipp_slice-mbist

and the same two for ``signoff/ipp_top.toml``. The slice figures are from
its layout of record, the top's from the routed top before its hold ECO and
the change of its grid's V6 pitch (record ``ipp_top-6``). The whole run of
the top measures the workload again on its final layout.

.. list-table::
   :header-rows: 1

   * - Level and workload
     - Total (mW)
     - Macros (mW)
     - Clock (mW)
     - Sequential (mW)
     - Window (ns)
   * - ``ipp_slice``, traffic
     - 57.07
     - 48.97
     - 1.49
     - 5.13
     - 4,017.8
   * - ``ipp_slice``, MBIST
     - 54.86
     - 48.85
     - 1.42
     - 3.20
     - 3,076.1
   * - ``ipp_top``, traffic
     - 474.79
     - 456.59
     - 1.39
     - 1.18
     - 4,018.6
   * - ``ipp_top``, MBIST
     - 471.91
     - 456.59
     - 1.20
     - 0.57
     - 2,000.0

Traffic is the heavier at both levels, so the routed 80-byte run stays the
power workload, now over its traffic window alone; over the whole run the
slice read 56.86 mW. The SRAMs dominate either way. Their Liberty gives about
6.1 mW a macro, so a slice's eight macros draw 48.9 mW in both workloads,
against the specification's 3 mW a macro for IR analysis. The slice's logic
draws 2.2 mW less under MBIST, because the pipeline registers behind the
macros hold still.

The top times each slice by its own run's figure, so both top workloads
carry the same 456.59 mW for the eight slices (8 x 57.07 mW), and the top's
own logic draws 18.2 mW in traffic against 15.3 mW in MBIST. Slice-internal
MBIST power reaches the top only through the slice's comparison above.
Activity comes from runs without cell delays, so glitch power is not
counted, and the SRAM power is only what their Liberty states.
