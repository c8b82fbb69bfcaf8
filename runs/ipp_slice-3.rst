Slice sign-off: macro grid and descriptor hold
==============================================

The whole sign-off run on the layout of the previous record failed on the
drop at the small SRAM and on hold at the descriptor pins. This record
covers both fixes and the run that passed.

Drop at the SRAMs
-----------------

Each macro is taken at 3 mW, fed through its M4 supply bars and the vias to
the M5 straps that cross them. At the core's strap pitch of 5.4 um,
``fakeram7_128x64`` (16.7 um wide, 29 bars a net) met three straps a net,
and the drop at its pins was 4.8 mV, or 0.69% of 0.7 V, against the
specification's limit of 0.6%. The macro grid in
``flow/ipp_slice/floorplan_pdn.tcl`` now draws its own M5 straps over each
macro at 1.8 um, joined to the bars below and to the M6 pins above. Its halo
is dropped: with a halo of 2 um the core's straps stopped short of the first
row above the macro band, and that row's rail had no via up over 92 um
(PDN-0257).

Hold at the descriptor pins
---------------------------

Three registers behind ``dsc_valid`` and one behind ``dsc_data[62]`` missed
hold at every corner by up to 7.3 ps while setup at SS had 24 to 32 ps on
the same paths. Two things kept the repair from them. After global routing
the stock step repairs setup and hold together, and its hold buffers were
taken back whenever the output paths' setup, which the flow reads a few ps
worse than sign-off, ended no better. And the hold repair alone
would not pad an end whose setup slack it could not keep with margin.

The clock-tree hook now repairs setup and then hold in separate calls. A new
hook, ``flow/ipp_slice/route_hold.tcl``, runs after global routing: it
repairs hold alone, then, for each register still short, tries the
flavours of a driver that feeds the pin alone and one BUFx2 of each flavour
ahead of the pin, keeps whichever leaves the smaller of setup and hold
largest, and routes the changed nets incrementally. In this run it padded
three registers::

   route: u_admission.allocate$_DFF_P_/D hold -7.7, setup 28.8: buffer BUFx2_ASAP7_75t_L leaves 3.0
   route: u_admission.pin_descriptor[62]$_DFFE_PP_/D hold -6.6, setup 22.4: buffer BUFx2_ASAP7_75t_SL leaves 2.3
   route: u_admission.pin_descriptor[8]$_DFFE_PP_/D hold -3.7, setup 18.2: driver AO32x1_ASAP7_75t_R leaves 0.4

A first version tried buffers only. It gave ``pin_descriptor[8]`` an SLVT
buffer, and sign-off then failed setup there by 0.8 ps; the driver's
flavour is the finer step that closed it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold worst (ps)
     - IR drop
     - Verdict
   * - previous record
     - +4.0
     - -7.3 (FF)
     - 0.69%
     - FAIL: slack, ir, record
   * - macro grid, hold hook with buffers only
     - -0.8
     - +2.3 (FF)
     - 0.44%
     - FAIL: slack, record
   * - driver flavours added
     - +2.9
     - +2.3 (FF)
     - 0.44%
     - PASS

The last run (``signoff run signoff/ipp_slice.toml -j 8 --record``) ended::

   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       20 of 20 items passed
   SIGNOFF PASS ipp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +2.9 ps at SS (+41.4 at TT, +52.3 at FF) in the functional,
capture and MBIST modes, and +1,120 ps in shift. Hold is +2.3 ps at FF,
+7.3 at TT and +11.6 at SS in every mode. The tree has 218 ps of latency
at SS, 25 ps of skew and 34 ps of slew, and the port registers lie within
9 ps of the mean. The router left no violation and the deck no marker
outside the stock ones (13,952 in 11 rules, on 36 of 132 windows). Power is
56.9 mW, of which the macros take 48.9; the drop is 3.06 mV (0.44%).
Utilization is 78% of the core with the macros, on 2,402 um2 of cells
(13,540 placed, 9,892 of them logic).

Views for the top
-----------------

``make LEVEL=ipp_slice views`` writes the abstract (``ipp_slice.lef``, from
the final database) and a Liberty view for each corner
(``ipp_slice_slow.lib``, ``_fast.lib``, ``_typ.lib``) beside the final DEF
and GDS in ``build/ipp_slice/final``, where the top's configuration reads
them. Each view is written in a session with that corner's Liberty alone,
from the flow's constraints with ``set_driving_cell`` left out and the
slice's derates kept. Clock to ``dec_data[20]`` reads 243 ps in the slow
view and 140 ps in the fast one. The views were not held against flat timing
of the top here.

A second build of the flow from synthesis gave the same final DEF, byte for
byte. The GDS is streamed again on each build, and the stream of that build
passed ``signoff run signoff/ipp_slice.toml --only lvs,drc,routing``.

The margins at the descriptor pins are 2 to 3 ps at both ends of the
window, so a change anywhere near those pins can reopen it. The record
check was not compared in this run, which wrote ``runs/signoff.csv``; its
2% band on slacks of 2 to 3 ps will fail on almost any later layout until
the file is written again.
