Grid trial of the release 2.0 outline
=====================================

Release 2.0 puts release 1.2's function on a smaller die. Scaled by current
density, the first die's top grid would drop about 1.85% on the smaller
outline planned for it, over the 1.8% limit, so the outline was chosen by a
trial of the supply grid before the slice's outline was frozen. The trial
asks for at most 1.7% at the top and 0.55% in the slice at the workload
(32.99 mW a slice, 14.55 mW in the top's own logic).

How the trial measures
----------------------

``make grid-trial`` runs both parts; ``flow/compact/grid_trial.json`` holds
the cases.

- The top (``flow/compact/grid_trial.py``): the derivative top's floorplan
  generator places the eight slices on the candidate outline, with bumps on
  the 50 um grid, and draws the candidate grid. A slice is a stand-in
  abstract of the candidate's size and M6 straps, or a routed slice's own
  abstract. The drop is solved by the router's drop analysis with the sheet
  and cut resistances that sign-off's drop analysis states in its log, fed at
  the M9 points under each bump as sign-off feeds them. Sign-off takes a
  block's current at its middle, along each of its supply straps, so each
  slice draws its power through a narrow load down its middle. The top's
  own logic is counted in the slices (34.81 mW each).
- The slice (``flow/compact/slice_trial.py``): each candidate outline and
  strap pitch is laid out to the final database by the derivative's own
  flow (4 threads), and the drop is solved fed at its M6 pins, each cell at
  its power in the first die's workload run (by name, else the mean of its
  master), scaled to 32.99 mW.
- Both parts are run on the first die too. The trial reads 1.834% (VDD)
  and 1.637% (VSS) at the top, where sign-off measured 1.568% and 1.333%
  (run ipp_top-8), and 0.463% and 0.459% in the slice, where sign-off
  measured 0.414% and 0.359% (run ipp_slice-5). The estimates below are the
  trial's figures scaled by those ratios (top 0.855 and 0.814, slice 0.894
  and 0.782). Raw figures are given too; the choice holds on both.

Where the first die loses its drop
----------------------------------

The loss map (``grid-loss-first-die.png``, ``make grid-trial-maps``: M8
above, M9, then M7, each strap piece's I^2 R on one logarithmic scale)
shows three places:

- M8 between M9 crossings carries most of it, 1,025 uW of VDD's 1,810 uW of
  strap loss (sign-off's own currents give 1,022 uW). It is heaviest where
  the M7 straps that run down each slice's middle meet M8, and weakest at
  the bumps, where M9 takes the current.
- M9 loses 476 uW in rings around each bump: the bump feeds, through the
  two or three straps of each net under a 16 um pad.
- M7 loses 308 uW, nearly all along the middle of each slice, where the M7
  straps take each slice's current from its M6 pins through V6 (up to
  1.1 mA a cut in the trial, 3.0 mA in sign-off's solution).
- The slice's own M6 straps carry each slice's current sideways from its
  middle to those cuts, 5.4 um apart; this share shows in the top's
  figures, not in the slice's own drop.

Levers on a 100 x 92 um slice
-----------------------------

The plan's outline, 456.84 x 230.04 um (105,091 um2, 45 bumps), with the
first die's grid reads 1.559% and 1.509% (estimates). 20 M7 sets a slice
column no longer fit the narrower column at the 3 um pair gap, so the base
case has 18. Each lever alone:

.. list-table::
   :header-rows: 1

   * - Lever
     - VDD estimate (raw)
     - VSS estimate (raw)
     - Gain on VDD
   * - none (first die's grid, 18 M7 sets)
     - 1.559% (1.824%)
     - 1.509% (1.853%)
     - 
   * - slice M6 straps at 2.7 um instead of 5.4 um
     - 1.138% (1.331%)
     - 1.179% (1.448%)
     - -0.421
   * - slice M6 straps at 3.6 um
     - 1.280% (1.497%)
     - 1.306% (1.604%)
     - -0.279
   * - 27 M7 sets a column, 2 um apart
     - 1.292% (1.511%)
     - 1.399% (1.718%)
     - -0.267
   * - 18 M7 sets, 2 um apart
     - 1.475% (1.725%)
     - 1.401% (1.721%)
     - -0.084
   * - M8 and M9 at 6.0 um (M9 2.0 um wide)
     - 1.565% (1.831%)
     - 1.484% (1.823%)
     - +0.006
   * - bump array 8 um west
     - 1.683% (1.968%)
     - 1.562% (1.918%)
     - +0.124
   * - bump array 8 um east
     - 1.594% (1.864%)
     - 1.559% (1.915%)
     - +0.035
   * - M6 at 2.7 um and 27 M7 sets
     - 1.005% (1.175%)
     - 1.112% (1.365%)
     - -0.554

Denser slice straps are the lever that counts. They feed the slice's
middle through more cuts, and they are also what the slice's own drop needs
at the higher density (below). A denser mesh does nothing, because M8 is
already at its widest and the mesh's cover hardly changes. The centred bump
array is the best of the three tried. More M7 sets help too, but they take
M7 tracks over the slices, the only layer the top routes there, and they
are not needed once the straps are denser.

Outlines
--------

Candidates keep the plan's rule that the slice is 8 um wider than tall, so
that the top stays near 2:1. The top is derived by the first die's rules.

.. list-table::
   :header-rows: 1

   * - Slice (um)
     - Top (um)
     - Top area (um2)
     - Bumps
     - Grid
     - VDD estimate (raw)
     - VSS estimate (raw)
   * - 111.348 x 100.98 (first die)
     - 501.23 x 248.13
     - 124,370
     - 50
     - first die's
     - 1.568% (1.834%)
     - 1.333% (1.637%)
   * - 100 x 92
     - 456.84 x 230.04
     - 105,091
     - 45
     - first die's, 18 M7 sets
     - 1.559% (1.824%)
     - 1.509% (1.853%)
   * - 100 x 92
     - 456.84 x 230.04
     - 105,091
     - 45
     - slice M6 at 2.7 um
     - 1.138% (1.331%)
     - 1.179% (1.448%)
   * - 98 x 90
     - 449.06 x 225.99
     - 101,484
     - 45
     - first die's, 18 M7 sets
     - 1.549% (1.812%)
     - 1.652% (2.029%)
   * - 98 x 90
     - 449.06 x 225.99
     - 101,484
     - 45
     - slice M6 at 2.7 um
     - 1.146% (1.340%)
     - 1.249% (1.534%)
   * - 96 x 88
     - 439.88 x 222.21
     - 97,747
     - 45
     - first die's, 17 M7 sets
     - 1.525% (1.784%)
     - 1.712% (2.102%)
   * - 96 x 88
     - 439.88 x 222.21
     - 97,747
     - 45
     - slice M6 at 2.7 um, 17 M7 sets
     - 1.123% (1.313%)
     - 1.304% (1.601%)
   * - 96 x 88, routed
     - 439.88 x 222.21
     - 97,747
     - 45
     - the derivative's (below)
     - 1.121% (1.311%)
     - 1.273% (1.563%)

The slice's own drop, from the slice part of the trial:

.. list-table::
   :header-rows: 1

   * - Slice (um)
     - M5 and M6 straps (um)
     - Utilization
     - VDD estimate (raw)
     - VSS estimate (raw)
     - Setup in the flow
   * - 100 x 92
     - 5.4 and 5.4
     - 69.0%
     - 0.391% (0.437%)
     - 0.334% (0.427%)
     - -3.2 ps
   * - 100 x 92
     - 5.4 and 2.7
     - 69.0%
     - 0.381% (0.426%)
     - 0.321% (0.411%)
     - -4.8 ps
   * - 100 x 92
     - 2.7 and 2.7
     - 69.0%
     - 0.228% (0.255%)
     - 0.171% (0.219%)
     - -5.9 ps
   * - 98 x 90
     - 2.7 and 2.7
     - 71.96%
     - 0.167% (0.187%)
     - 0.191% (0.244%)
     - -4.3 ps
   * - 96 x 88
     - 5.4 and 5.4
     - 75.36%
     - 0.591% (0.661%)
     - 0.383% (0.490%)
     - -4.6 ps
   * - 96 x 88
     - 2.7 and 2.7
     - 75.36%
     - 0.212% (0.237%)
     - 0.211% (0.270%)
     - -6.9 ps

Every layout routed with no violation left. The flow's own setup figure
reads the port budgets against a reference register that it picked before
routing. Sign-off picks it again on the final layout, and for the chosen
layout gives +12.4 ps of setup and +4.0 ps of hold (``--only
slack,electrical,clocks``, all passed). With the first die's straps, the
96 x 88 um slice drops 0.591% (0.661% raw), over 0.55%, because its rails
reach M5 straps 5.4 um apart and those reach M6 straps 5.4 um apart. M5 and
M6 at 2.7 um bring it to 0.212%.

The chosen outline
------------------

The trial holds at 96 x 88 um with the straps at 2.7 um, and that is the
smallest outline of the family. A 94 x 86 um slice leaves a 91.8 um core,
and the band of seven macros (83.6 um) with pin channels as wide as the
first die's for the same pin counts (8.9 um in all) needs 92.5 um. So the
band, not the drop, bounds the outline.

- Slice: 96 x 88 um (8,448 um2), core 93.798 x 84.51 um, 75.36% starting
  utilization, M5 and M6 straps 2.7 um apart.
- Top: 439.884 x 222.21 um (97,747 um2, 1.98:1), 9.6 um channels, 9.96 um
  spine, 45 bumps (9 x 5), 17 M7 sets a slice column, M8 and M9 as on the
  first die. That is 21.4% less than the first die's 124,370 um2, and
  under the 114,000 um2 that makes the derivative worth building.
- Trial on the routed slice: 1.121% and 1.273% at the top (1.311% and
  1.563% raw), 0.212% and 0.211% in the slice (0.237% and 0.270% raw).

``grid-loss-derivative.png`` is the derivative's loss map. M8 loses 664 uW
against the first die's 1,025 uW, M9 473 uW, M7 240 uW. The slice drop maps
``slice-drop-s96x88_straps_5.4.png`` and ``slice-drop-s96x88_straps_2.7.png``
show the slice with the first die's straps and with its own (VDD above VSS,
scaled to 0.6%).

What the trial leaves out
-------------------------

- The trial's drops are estimates: one solver, the first die as the only
  reference for the scale, the top's own logic counted in the slices, and
  the slices' cell powers taken from the first die's workload run. The
  derivative's own sign-off runs give its figures.
- The trial's top voltage files hold only the slices' nodes, so the maps
  show where power is lost, not the voltage.
- Outlines off the 8 um family were not tried.
