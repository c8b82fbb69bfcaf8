Slice port registers
====================

After the macro clock fix, setup still failed on the ``dec_*`` and
``dsc_ready`` outputs by up to 24 ps. Each has 100 ps from the mean clock
arrival to the pin, and the path took 99 ps before the clock::

   231.1  231.1   clock network delay (propagated)
    63.2  294.3 v u_output_queue.dec_data[20]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    13.9  308.2 ^ _10354_/Y (INVx1_ASAP7_75t_SL)
    21.3  329.5 ^ output252/Y (BUFx3_ASAP7_75t_SL)
          329.9   data arrival time
   195.9 1104.9   clock network delay (propagated), reference register
           -24.0   slack (VIOLATED)

The register sat at the mean. The 25 ps between its late arrival and the
reference register's early one are the 5% derates on a 215 ps tree, which
sign-off applies too. Scan flops are on the don't-use list (synthesis must
not pick them), so the repair could neither size nor swap them. The new
hook ``flow/ipp_slice/cts_port_registers.tcl`` runs before the tree and
makes every register that drives a link output a SDFHx4 in SLVT, and every
register that a link input reaches the SLVT flop of the same drive, whose
shorter setup widens the window at the descriptor pins by about 6 ps at the
slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, flow (ps)
     - Setup WNS, sign-off SS (ps)
     - Hold WNS, sign-off (ps)
   * - SDFHx1, RVT and LVT
     - -24.0
     - not run
     - not run
   * - 66 output registers SDFHx4 SLVT
     - -3.3
     - +4.0
     - -7.3 (FF)

Sign-off (``signoff run signoff/ipp_slice.toml --only
slack,clocks,electrical``) passed clocks and electrical::

   PASS  electrical   25 of 25 items passed
   FAIL  slack        60 of 73 items passed
         fail hold/func/FF: -0.007297 ns (at least 0), dsc_valid to u_admission.evt_backpressure$_DFF_P_/D; 3 of 9034 endpoints miss
   PASS  clocks       20 of 20 items passed
   figures: clock_skew_ns=0.0211 port_skew_ns=0.0122 clock_slew_ps=32.6

The sign-off reads the outputs as met: it picks a reference register per
corner, and the flow, timing both corners in one session, one register for
both, which reads the outputs 6 to 8 ps worse. The descriptor inputs are the
binding paths at sign-off: setup at SS and hold at FF leave them a window
of a few ps. A whole run on this layout then failed only ``slack`` (the
hold above), ``ir`` and ``record``::

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 0.68629 % (at most 0.6), 4.8 mV at u_gateway.u_gateway.u_macro (101.908, 12.96)
         fail drop/VSS: 0.678 % (at most 0.6), 4.75 mV at u_gateway.u_gateway.u_macro (101.908, 12.576)

DRC, LVS, routing (0 router violations), power (56.8 mW), equivalence and
the benches passed. Both failures are taken up in the next record.
