Top scan input constraints
==========================

The layout of the previous record missed setup by 93.1 ps at SS on the
scan inputs in the functional, capture and MBIST modes, and hold by 24.4 ps
at FF on three paths into the APB synchronizers in shift mode. Neither miss
was a fault of the layout. Outside shift, ``scan_in`` reaches only the scan
inputs of the first APB flop of each chain, but it was timed against ``clk``,
so the path was a crossing into ``pclk`` bounded to one core period, through
the eight hold buffers that shift mode needs. In shift mode, the three hold
misses ended at D inputs, which ``scan_en`` deselects there.

The constraints (``constraints/ipp_top/ports.tcl``, ``crossings.tcl``) now
time ``scan_in`` against ``pclk``, which shifts in phase with ``clk``, and in
shift leave hold unchecked from ``clk`` to ``pclk``, where the chains never
cross; setup stays timed, so every such path keeps its bound. The layout was
not changed.

``signoff run signoff/ipp_top.toml --only slack,constrained,exceptions,sdc,crossings``
on the same routed top::

   PASS  crossings    13 of 13 items passed
   FAIL  slack        69 of 73 items passed
         fail setup/func/SS: -0.01065 ns (at least 0), dsc_data[461] to u_slice3/dsc_data[77]; 5 of 8675 endpoints miss, by 0.02076 ns in all
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   PASS  sdc          40 of 40 items passed

.. list-table::
   :header-rows: 1

   * - Constraints
     - Setup, worst (ps)
     - Hold, worst (ps)
     - Failing endpoints
   * - ``scan_in`` on ``clk``, shift hold from ``clk`` to ``pclk``
     - -93.1 at SS (``scan_in[3]`` to an APB scan input)
     - -24.4 at FF in shift
     - 10 setup, 3 hold
   * - ``scan_in`` on ``pclk``, no shift hold from ``clk`` to ``pclk``
     - -10.65 at SS (``dsc_data[461]`` into slice 3)
     - met
     - 5 setup

The remaining misses are the far descriptor inputs of review row R2. The
flow's own extraction reads them with 265 to 275 ps to spare, because it
reads the top's clock tree shorter than sign-off does (``ipp_top-3``); sign-off
finds the top wire and the slice's pin register 10.65 ps over the 518 ps
input budget. Flat timing of both levels (``flow/flat_timing.tcl``, each mode
and corner in its own session) agrees: -14.5 ps on descriptor inputs of
slices 3, 6 and 7, and -49.4 ps on ``scan_out[5]`` outside shift; shift and
every mode at FF met, and hold met everywhere (+8.6 ps at FF).
