Top sign-off and flat timing
============================

The routed top (``make LEVEL=ipp_top NUM_CORES=4 final``, the slice's views
copied from its final folder at the time and named by ``SLICE_VIEWS_DIR``) was
given to a whole sign-off run::

   signoff run signoff/ipp_top.toml -D slice_views=build/ipp_top/slice_views \
     -D slice_report=build/ipp_slice/signoff/full3/report.json -j 4

The slice's run ``full3`` said PASS. The run was stopped after 33 minutes,
because ``drc`` checks 255 windows of this die one after the other and had
finished 32 of them in 20 minutes, so it would have taken about three hours.
Every check that had ended by then is listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, macros, grid, routing,
       power, ir, lvs, crossings, corners, electrical, bench, coverage
     - PASS (IR drop 0.74% on VDD, 0.72% on VSS, against 1.8%)
   * - slack
     - FAIL: hold in shift mode only, see below
   * - equiv, rtl
     - FAIL: ``macros``, the eight slice scan inputs, see below
   * - drc, gatesim, mutants, clocks, sdc, constrained, exceptions,
       parasitics, levels, goals, record
     - not finished

Setup met in every mode at every corner (worst +85.3 ps in ``func`` at SS),
and hold met in every mode but shift.

Shift hold at the scan inputs
-----------------------------

Nine endpoints missed hold in shift mode, the first APB flop of each chain::

   fail hold/shift/SS: -0.066897 ns, scan_in[6] to u_apb_slave.apb_prdata[20]$_SDFFE_PP0P_/SI; 9 of 8672 endpoints miss
   fail hold/shift/FF: -0.045016 ns, scan_in[6] to u_apb_slave.apb_prdata[20]$_SDFFE_PP0P_/SI; 9 of 8672 endpoints miss

``scan_in`` counts from the core registers' mean arrival, about 470 ps into
the tree, and the 5% early and late derates on that path and on the APB
flop's own clock path leave the short way from the pin short. The flow never
saw it, because its constraints time ``scan_in`` into the APB segment as a
crossing, without hold. The tree step now puts eight ``BUFx2`` in front of
the first flop of each chain.

The slices' scan inputs
-----------------------

Equivalence compares the inputs of the slices, and each slice's
``scan_in`` now comes from the top's last lockup latch instead of the scan
pin. The slice reads it only while its own ``scan_en`` is high, so the
``[[inserted]]`` entry now holds ``ipp_slice/scan_in`` at 0 too, with that
reason.

Flat timing
-----------

``flow/flat_timing.tcl`` reads both routed netlists, links the top, reads the
top's wires and each slice's wires under its instance, and times each mode
at each corner in a session of its own. On the same layout:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - func
     - -20.9 (``scan_out[5]``)
     - +18.0
     - +147.7
     - +9.5
   * - shift
     - +563.9
     - -79.0 (``scan_in`` to the first APB flop)
     - +748.5
     - -47.1
   * - capture
     - -20.6 (``scan_out[5]``)
     - +18.0
     - +147.8
     - +9.5
   * - mbist
     - -20.9 (``scan_out[5]``)
     - +18.0
     - +147.7
     - +9.5

Flat timing counts the port budgets from the mean arrival at every core
register, the slices' included, so port paths read differently from sign-off,
which times the slice by its views and counts the top's registers alone. The
``scan_out[5]`` miss appears only flat. Flat timing uses the flow's own
extraction, not sign-off's.
