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
the first flop of each chain and keeps them from removal (a first try without
that lost them to repair and changed nothing).

With the buffers, a sign-off slack check of the rebuilt layout moved the miss
elsewhere. Shift hold at the scan inputs met, but the same paths now miss
setup in the other modes, where ``scan_in`` is timed into the APB flop's scan
input as a bounded crossing, and three core-to-APB synchronizer inputs miss
hold in shift by a few picoseconds. Both stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, worst (ps)
     - Hold in shift, worst (ps)
     - Failing endpoints
   * - without the buffers
     - met everywhere (+85.3 in func at SS)
     - -66.9 at SS, -45.0 at FF (``scan_in`` to the first APB flop)
     - 9
   * - eight buffers on each scan input
     - -93.1 at SS in func, capture and mbist (``scan_in[3]`` to
       ``u_apb_slave.data_high[22]`` SI)
     - -15.9 at SS, -24.4 at FF (``u_broadcaster.write_ack`` into its
       synchronizer)
     - 10 setup, 3 hold

A fix that meets both needs the scan input's budget into the APB segment
reconsidered for the modes that do not shift, which was not done here.

Port paths of review rows R2 and R10
------------------------------------

The flow's port report on the final layout with the eight buffers
(``TOP_REPORT_STAGE=6_final``, the flow's own extraction, propagated clocks)
gives, in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Corner
     - Slack
   * - to ``dsc_ready[3]``
     - SS
     - +100.3
   * - to ``dsc_ready[7]``
     - SS
     - +114.5
   * - from ``dsc_data`` of slice 3
     - SS
     - +274.6
   * - from ``dsc_data`` of slice 7
     - SS
     - +265.2
   * - slice 0 decisions into the skid
     - SS
     - +326.8
   * - skid ready into slice 0
     - SS
     - +385.8
   * - slice 4 decisions into the skid
     - SS
     - +347.6
   * - skid ready into slice 4
     - SS
     - +348.2
   * - hold from ``dsc_valid``, ``dsc_data``
     - FF
     - -42.9 (``dsc_data[12]`` into slice 0)
   * - hold from ``dec_ready``
     - FF
     - +3.0
   * - hold to ``dsc_ready``
     - FF
     - +94.4
   * - hold to ``dec_valid``, ``dec_data``
     - FF
     - +34.8

Sign-off's own extraction found no hold miss on these paths in any functional
mode, and its func hold was +9.1 ps at FF on the layout of the whole run. The
flow's extraction reads the top's clock tree shorter than sign-off does
(``ipp_top-3``), which is why the two disagree on the descriptor inputs of
slices 0 and 4. The hold buffers that repair added on the port paths were not
counted separately.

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

On the final layout, with the eight buffers on each scan input, the same
script gives setup -79.6 ps at SS in func, capture and mbist (``scan_in`` into
the APB flops' scan inputs, as sign-off found), hold -29.5 ps at SS and
-30.7 ps at FF in shift, and elsewhere setup +129.6 ps at FF and hold +14.5 ps
at SS and +8.6 ps at FF.

Flat timing counts the port budgets from the mean arrival at every core
register, the slices' included, so port paths read differently from sign-off,
which times the slice by its views and counts the top's registers alone. The
``scan_out[5]`` miss appears only flat. Flat timing uses the flow's own
extraction, not sign-off's.
