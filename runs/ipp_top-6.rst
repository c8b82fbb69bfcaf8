Top rebuild, grid vias and the timing ECO
=========================================

Both levels were built again from a clean checkout. The slice came out as
before: its whole sign-off run passed with the same setup (+2.868 ps) and
hold (+2.258 ps) as ``ipp_slice-3``. The top's floorplan is now
501.2 x 248.1 um, against 503.1 x 248.7 um in ``ipp_top-5``, because the
slice's final LEF now sizes it.

Routed stages were timed without wires
--------------------------------------

The layout tool's extraction annotates timing only when it is asked to
(see Tools, Notes), and the stage reports and the top's port report did
not ask, so every routed stage was timed with no wires at all. Both now call
the hook in tools/ that does. That, and not
the extraction rules, is why the flow's figures after routing stood far from
sign-off's: ``ipp_top-3`` read the top's registers at 291 ps where sign-off
read 528 ps. The flow uses the same rules and via resistances as sign-off
(17.2 ohm a V1 cut), and the SPEF that the final report writes and reads
back, from which the slice's Liberty views come, was never affected.

V6 spacing in the top grid
--------------------------

A drc run on the top (``signoff run signoff/ipp_top.toml --only drc -j 4``,
255 of the die's 1,275 windows, 105 minutes) failed on one rule::

   fail rule/V6.S.1-2-3: 58134 of 'Min. spacing between V6 : 45nm' at (241.29, 13.23) in ipp_top, ...

The stacks from the M2 rails to the M7 straps used the stock cut pitch, which
puts V6 cuts 34 nm apart. That connection now has a cut pitch of 0.078 um,
as the slices' M6 to M7 vias already had (``flow/ipp_top/floorplan_pdn.tcl``).
The same run also showed markers of GCUT.AUX.1, M4.W.5 and M5.W.5 in the
windows' own files, which it did not count. The same three rules, run by
hand with KLayout on the whole merged GDS of the layout of record, find
nothing: no GCUT lies without a gate, and no M4 or M5 is narrower than
44 nm. The M4 pieces that were looked at stood beside slice pins, whose
metal the windows leave out; the M5 pieces were not followed further.

The timing ECO
--------------

The changed grid moved placement, and the new layout missed sign-off setup
by 21.2 ps on the far descriptor inputs of slices 2, 3, 6 and 7, while the
slices' ready outputs had 57.4 ps to spare::

   fail setup/func/SS: -0.021217 ns (at least 0), dsc_data[836] to u_slice6/dsc_data[68]; 34 of 8675 endpoints miss

Sign-off counts the port budgets from the top's registers. Their clock path
and the slices' trunk part at the clock pin, so the 5% derates cost each
direction of a slice port path on about 700 ps of clock path that no
pessimism removal gives back. Either direction can take time from the other
by moving the slices' clock, and the ready outputs had it to give.

The ``eco`` stage (``flow/ipp_top/eco.tcl`` and ``eco_shift.tcl``) works on
the routed database in a flow variant of its own, which the flow then
finishes to a GDS:

1. It puts two ``BUFx12f`` ahead of the trunk's spine buffer, which moves
   every slice's clock about 40 ps later at SS.
2. It asks each output port that flat timing of the final layout finds
   short of 25 ps of hold for its shortfall (the 5 ps margin, plus the
   19 ps by which the trunk delay moves the flat reference at FF), then
   repairs setup to 10 ps and hold on the routed wires, with the fillers
   taken out and put back.
3. In a second session with the shift mode's own constraints, where clk and
   pclk run in phase and the crossings between them are timed for hold, it
   pads hold to 15 ps. The flow read the worst of those crossings 12 ps
   more kindly than sign-off (+11.5 ps against -0.73 ps).

::

   eco: 57 output ports below 25 ps of flat hold slack
   eco: 2 delay buffers ahead of the slices' trunk at the spine
   eco: shift mode hold 1.7 ps before repair
   eco: shift mode hold 15.1 ps after repair

The flow's own reading of the descriptor ready outputs stays at about
-55 ps after repair, while sign-off passes them. The two readings differ by
about 77 ps on these ports, about the spread between the early and the late
arrival of the reference register; the cause was not followed further.

Results
-------

Sign-off figures are from ``signoff run signoff/ipp_top.toml --only
slack,electrical``; flat figures from ``make flat`` (``flow/flat_timing.tcl``,
each mode and corner in its own session).

.. list-table::
   :header-rows: 1

   * - Layout
     - Sign-off setup (ps)
     - Sign-off hold (ps)
     - Flat setup, SS (ps)
     - Flat hold, FF (ps)
   * - before the grid fix
     - +35.7
     - +9.4
     - +23.4
     - -1.1
   * - grid fix, final
     - not run
     - not run
     - -17.0
     - +9.8
   * - ECO without the trunk delay
     - -21.2
     - -0.73 (shift, crossing)
     - -12.6
     - +9.8
   * - ECO with the trunk delay
     - +3.35
     - -0.73 (shift, crossing)
     - -16.3
     - -0.1
   * - the ECO of record
     - +3.36
     - +8.3
     - -16.3
     - +6.0

The flat setup miss stays in ``signoff/pending``. Flat timing counts the port
budgets from the mean arrival at every core register, which the slices'
registers dominate, so moving the slices' clock moves its reference with
them, and only faster wires from the west edge to the far slices can close
it. Sign-off passes the same paths with 3.4 ps to spare, which is thin: a
change near those wires can reopen them.
