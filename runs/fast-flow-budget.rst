Port budgets in the flow and at sign-off (release 2.0, for the 1.2 GHz grade)
==============================================================================

Release 2.0's slice closes its ``dec_data`` outputs in the flow at -6.9 ps
(``dec_data[9]``, final timing report) while sign-off reads the same output
at +23.1 ps (``timing/func/SS``). Both sides count the output's 782 ps budget
from a register near the mean clock arrival, as the port budget helper
chooses it. This record traces where the 30 ps come from. It was made by
``make trace-port-budget``, which reads release 2.0's stage databases, stage
constraints and sign-off's own database and SPEF in sessions that write
nothing back (``flow/fast/trace_port_budget.tcl``, four threads). Every
figure below comes from that run unless a log is named.

Cause
-----

The two timers read a reference pin differently. For an output's setup
check the router's timer takes the early arrival at the reference pin and
credits the clock path that the reference shares with the launching
register. Sign-off's timer takes the late arrival and credits nothing. For
hold it is the other way round. With the 5% derates the early and late
arrivals at a register 207 ps down the slow tree stand 39 ps apart, so the
flow counts every output budget about 30 ps tighter than sign-off at SS and
about 15 ps tighter at FF, for setup and for hold alike. The flow's final
report (``build/ipp_slice_compact/final/ipp_slice.timing.txt``)::

                        191.0 1100.0   clock network delay (propagated)
                        -27.0 1073.0   clock uncertainty
                          8.9 1081.9   clock reconvergence pessimism
                              1081.9 ^ u_recirculation.g_slot[3].stored[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                       -782.0  299.9   output external delay
                                -6.9   slack (VIOLATED)

Sign-off's timer on its own database and SPEF, the session ``signoff-slow``
of the trace, whose slacks equal ``sta.tsv`` of the sign-off run::

    1135.8 ^ u_arbiter.tag[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -27.0 1108.8   clock uncertainty
       0.0 1108.8   clock reconvergence pessimism
    -782.0  326.8   output external delay
      23.1   slack (MET)

The choice of the reference pin is not the cause. The flow chose
``u_recirculation.g_slot[3].stored[12]`` once, in the tree hook
(``cts_sram_attach.tcl``), and ``write_sdc`` froze it into ``4_cts.sdc``,
``5_1_grt.sdc`` and ``6_final.sdc``. That choice was made after the tree
(the helper's tree flag set and clocks propagated), after the SRAM clock
pins were attached again, with both corners loaded and on placement
estimates. Sign-off chose ``u_arbiter.tag[6]`` at SS,
``u_recirculation.g_slot[3].stored[47]`` at FF and
``u_arbiter.destination_mac[33]`` at TT, one corner a session. In sign-off's
own latency list the flow's pin stands at 207.06 ps against a mean of 207.18
ps and sign-off's at 207.18 ps. Each factor was tried in turn (table below).
Corners, macro pins and wires each move the choice among registers that lie
within 0.5 ps of the mean, and move ``dec_data[9]`` by at most 1.7 ps. The
router's timer on sign-off's SPEF at SS alone still reads -7.1 ps. Counted
from the late arrival without the common path credit, that session gives
+22.7 ps, and sign-off's timer gives +23.1 ps.

Figures
-------

``dec_data[9]`` at SS. "Reference at SS" is the early and late arrival of
the reference pin in that session. "Counted as sign-off" is the same path
with the budget counted from the late arrival and no common path credit.
The -14.2 and -8.5 ps are from the flow's logs (``4_1_cts.log``,
``5_1_grt.log``) at the start of each repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Session
     - Reference pin
     - Reference at SS (ps)
     - Flow slack (ps)
     - Counted as sign-off (ps)
   * - tree hook, choice (committed constraints, both corners, placement estimates)
     - ``cts-choice``
     - ``g_slot[3].stored[22]``, ``stored[12]`` second, same latency
     - 203.1 / 242.9
     - -7.8
     - +22.4
   * - tree hook, SRAM clock pins taken off again
     - ``cts-choice-detached``
     - ``g_slot[3].stored[22]``
     - 203.1 / 242.9
     - -7.8
     - +22.4
   * - tree hook, slow corner alone
     - ``cts-choice-slow``
     - ``u_bridge_domain.destination_mac_out[36]``
     - 202.8 / 243.1
     - -8.1
     - +22.6
   * - tree hook repair (log: -14.2 before, -7.8 after)
     - ``cts-flow`` (``4_cts.sdc``)
     - ``g_slot[3].stored[12]``
     - 203.1 / 242.9
     - -7.8
     - +22.4
   * - global route repair (log: -8.5 before, -8.0 after) and ``route_hold.tcl``
     - ``grt-flow`` (``5_1_grt.sdc``, global route estimates)
     - ``g_slot[3].stored[12]``
     - 207.9 / 248.4
     - -5.8
     - +25.0
   * - final report (``6_final.sdc``, extracted, both corners)
     - ``final-flow``
     - ``g_slot[3].stored[12]``
     - 191.0 / 229.8
     - -6.9
     - +23.0
   * - final, committed constraints read again, both corners
     - ``final-choice``
     - ``u_port_vlan.tag2[14]``
     - 189.3 / 231.0
     - -8.6
     - +24.2
   * - final, read again at the slow corner alone
     - ``final-choice-slow``
     - ``u_port_vlan.source_mac3[42]``
     - 189.4 / 231.0
     - -8.6
     - +24.1
   * - final, router's timer on sign-off's SS SPEF
     - ``final-signoff-wires-slow``
     - ``g_slot[3].stored[10]``
     - 187.9 / 226.4
     - -7.1
     - +22.7
   * - sign-off's timer, its database and SS SPEF
     - ``signoff-slow``
     - ``u_arbiter.tag[6]``
     - 187.5 / 226.8
     - +23.1
     - +23.1

At FF the same holds for hold: the worst output hold in the final report is
10.9 ps (``dec_data[58]``), sign-off's is 26.0 ps. No hold buffer lies in the
fan-in of any slice output in ``6_final.odb``, so release 2.0 paid for the
error only in setup repair: the tree hook's setup pass resized 580
instances with a ``dec_data`` output as its worst endpoint throughout, and
left ``dec_data[9]`` at -7.8 ps.

Inputs and the top
------------------

The slice's inputs are not affected. An input's delay counts from the late
arrival at the reference pin for setup and the early one for hold in both
timers. With the flow's own constraints on sign-off's SPEF
(``final-flow-signoff-wires``) the worst ``dsc_*`` setup reads 12.3 ps in
the router's timer and 12.4 ps in sign-off's, and the worst hold 17.5 and
17.2 ps.

The top has the same output fault, larger because its tree is twice as
deep, and a second fault from the choice of its pin. ``scan_out[5]`` reads
21.6 ps in the final ECO report and 82.7 ps at sign-off, ``dsc_ready[7]``
103.7 and 165.0 ps, ``dec_data[185]`` 102.6 and 150.1 ps. The trunk hook
chose ``u_spine.command_second[0]`` on placement estimates, 0.3 ps from the
mean at SS, and the stage constraints kept it. On the extracted wires that
register's clock arrives 6.8 ps before the mean, in the router's timing and
in sign-off's. An early reference makes the outputs more pessimistic still
and the inputs optimistic. With the flow's own constraints on
sign-off's SPEF the top's worst input setup reads 61.6 ps in the router's
timer against 51.9 ps at sign-off, and ``dsc_data[578]`` 107.2 against
97.6 ps. Global routing's estimates do not show it: the pin is 0.7 ps from
the mean there, and a fresh choice there, ``u_spine.write_word_second[52]``,
is 3.7 to 4.4 ps early once extracted. The top's ECO reads the constraints
again on the extracted wires, and its log reads ``scan_out[5]`` at 26.4 ps
against the final report's 21.6 ps, so its repair counted from a later
register. It writes only its database, though, and the final report goes
back to the trunk hook's pin.

.. list-table::
   :header-rows: 1

   * - Top, at SS
     - Final report (ps)
     - Flow's constraints, sign-off's SPEF (ps)
     - Sign-off (ps)
   * - ``scan_out[5]``, setup
     - +21.6
     - +14.7
     - +82.7
   * - ``dec_data[185]``, setup
     - +102.6
     - +100.4
     - +150.1
   * - inputs, worst setup (``dec_ready[3]`` into a skid's clock gate)
     - +56.6
     - +61.6
     - +51.9
   * - inputs, worst hold
     - +64.5
     - +58.7
     - +62.7

Fix for the fast variant
------------------------

Sourcing the constraints again does not mend the outputs, at any stage,
with one corner or two: every fresh choice lands within 0.5 ps of its
session's mean, and the timer then reads it as before. The output budgets themselves must
move, once, right after the constraints are read with the tree. These
hooks do that for the grade:

* ``flow/fast/cts_port_budget.tcl`` reads, for each output that
  counts from a reference pin, the early and late arrival there and the
  common path credit of the worst path. It moves the output's ``-max``
  delay down by the slow corner's difference and its ``-min`` delay up by
  the fast corner's. The flow's setup at SS and hold at FF then equal
  sign-off's. Setup at FF comes out up to 16 ps optimistic at the slice
  and about 30 ps at the top, where sign-off leaves the outputs 53 and 272
  ps, and hold at SS up to 16 ps (top, 28 ps) pessimistic. A second pass
  would move the budgets again, and the hook refuses to run before the tree
  (no output then counts from a reference pin).
* ``flow/fast/ipp_slice/cts_attach_budget.tcl``, the slice's
  ``POST_CTS_TCL``, runs release 2.0's ``cts_sram_attach.tcl`` and sources
  the hook above at the first repair call: after that hook has read the
  constraints with the tree flag set, propagated the clock and priced the
  wires, before the setup and the hold repair.
* ``flow/fast/ipp_top/cts_trunk_budget.tcl``, the top's ``POST_CTS_TCL``,
  does the same around the derivative's trunk hook, after the trunk
  balance.

The settings are ``export POST_CTS_TCL = $(FAST_DIR)/cts_attach_budget.tcl``
in ``flow/fast/ipp_slice/config.mk`` and ``export POST_CTS_TCL =
$(FAST_DIR)/cts_trunk_budget.tcl`` in ``flow/fast/ipp_top/config.mk``. The
flow writes the moved budgets into ``4_cts.sdc``, so the global route
repair, ``route_hold.tcl`` and the final report time them with no further
hook. The block views read the committed constraints and are unaffected.

The top's ECO (``flow/ipp_top/eco.tcl``) reads the committed constraints
again on the extracted wires, which chooses the reference pin afresh and
undoes the move. ``flow/fast/ipp_top/eco.tcl`` sources
``cts_port_budget.tcl`` right after that ``read_sdc``, so the ECO's repair
works on moved budgets too; that wrapper was not run in this trace. The
final report still reads ``5_route.sdc`` and so the trunk hook's drifted
pin, because the ECO writes only its database. To keep the routed choice
there as well, the ECO would have to write its constraints for the stages
after it, and the shortfall ports' own ``-min`` values that it sets would
then reach the final constraints too.

The check on copies of the databases (``moved-cts`` then ``moved-final``,
the hook sourced right after the stage constraints) moved 82 slice outputs, setup by 21.6 to 33.4 ps and hold by 10.5 to 16.1
ps, and 571 top outputs:

.. list-table::
   :header-rows: 1

   * - Port, check
     - Flow before (ps)
     - Flow with moved budgets (ps)
     - Sign-off (ps)
   * - slice ``dec_data[9]``, setup at SS
     - -6.9
     - +23.2
     - +23.1
   * - slice ``dec_data[9]``, hold at FF
     - +16.3
     - +31.2
     - +31.3
   * - slice outputs, worst hold at FF
     - +10.9
     - +25.7
     - +26.0
   * - top ``scan_out[5]``, setup at SS
     - +21.6
     - +80.6
     - +82.7
   * - top ``dec_data[185]``, setup at SS
     - +102.6
     - +143.0
     - +150.1

A session that only stubs the repair ran the slice hook on a copy of
``4_cts.odb``. Both repair calls saw ``dec_data[9]`` at +24.0 ps, and the
budgets moved once.

Not checked
-----------

No flow stage was run with the new hooks: the hooks were checked on copies
of release 2.0's databases only, and the grade's own constraints (833 ps)
were not timed. The top's trunk wrapper and ECO wrapper were not run. The early,
late and common-path figures come from the router's timer, so where the
two timers differ by a ps or two on a path, the moved budget inherits that
(the residues above are 0.1 to 2.1 ps, and 7.1 ps on ``dec_data[185]``,
where the top's reference pin has drifted). Whether sign-off's late
arrival is what the budgets in the port constraints intend was not
settled: the flat timing of both levels is the check of the whole path. The
TT corner, the modes other than func, the ``pclk`` and ``tck`` ports of the
top (which the hook moves too) and sign-off's ICG library variant were not
traced. The hold path from
``dsc_data[11]`` at SS reads 32.4 ps in the router's timer and 42.1 ps in
sign-off's on the same SPEF. That gap lies in one cell arc (``_14038_``,
AO32x1 A2 to Y, 15.8 against 25.7 ps), not in the port budget, and the
router's figure is the pessimistic one. It was not traced further.

Nothing under ``build/ipp_slice_compact``, ``build/ipp_top_compact`` or
``build/signoff`` changed. The 20 files that the sessions read were hashed
before and after by the make rule, and every file of the three folders
(19,567) was hashed before the first session and after the last.

On the grade's layouts
----------------------

The hooks ran in the grade's own flow from its third layout on. The
slice's tree hook moved 82 outputs, setup by 30.3 to 33.7 ps at SS and
hold by 15.0 to 16.6 ps at FF, and the top's 571 outputs, setup by up to
70 ps. The slice's final flow report went from -2.1 ps of setup and +0.2
ps of hold (release 2.0's flow at 833 ps) to +13.2 and +13.3 ps, against
sign-off's +14.0 and +12.7 ps (ipp_slice_fast-1), and its SLVT from 3.5%
to 1.8%.

Flat timing of both levels (``flow/flat_timing.tcl``) runs in the router's
timer too, so it also counted the top's output budgets from the reference
register's early arrival: 347.2 ps against 417.9 ps late at
``g_lane[4].u_skid`` at SS on the grade's top, which put ``dsc_ready`` and
``scan_out`` about 70 ps below sign-off's reading. The grade's flat timing
(``flow/fast/flat_timing.tcl``) moves the budgets the same way, with each
session's own corner, before it reports.
