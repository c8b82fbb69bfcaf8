Scan links of the top and their clock branches
==============================================

Each of the top's eight chains runs from its scan pin through 16 or 17 APB
flops, a lockup latch, 405 or 406 core flops and a second lockup latch into
its slice. Release 2.0 stitches the flops of each segment by location after
global placement, without regard to their clock. Of the top's 3,242 core scan
flops, 2,847 hang on 108 clock gates (16 to 75 flops each) and 395 on the
clock port's own net. The tree builder gives every gate a branch of its own, so
a nearest-neighbour tour steps from one gate's branch to another on most links.
This record traces the hold buffers on those links in release 2.0, finds their
cause, and tries an order that keeps each clock net together, for the 1.2 GHz
grade (variant ``fast``).

Where the buffers are
---------------------

Each link was traced from a flop's ``QN`` through buffers to the next scan
input, and timed in shift mode at FF on the released top (final database and
SPEF of the ECO, the slice's fast view). 1,414 hold buffers sit on the 3,379
links between top scan elements, and the 64 scan-input pads sit on the first
link of each chain. The class "scan hop" of *Hold buffers of the release 2.0
top* (1,468) counts by binding path, so it takes in the pads and leaves out
about ten buffers that bind on functional paths. By unit, 628 of the 1,414 lie
on links between event counters and 446 between skids, as in that record.

1,406 of the 1,414 buffers lie on the 1,518 links whose launch and capture
clocks part above the leaf. The 1,861 links inside one leaf carry 8. Of the
1,518, 1,297 join flops of two different clock nets (two gates, or a gate and
the port's net), 129 join free flops on two leaves, 68 stay inside one gate's
subtree, and 24 are lockup links. The links with buffers (1,098) have a median
skew of 10.0 ps (5.0 to 19.1 ps for the middle 80%), where the skew is the
capture clock's late arrival less the launch clock's early arrival less the
pessimism removed.

The tree itself is balanced. Split by where the clocks part (``--parting``
below, release 2.0 at FF in shift mode, times in ps):

.. list-table::
   :header-rows: 1

   * - Clocks part at
     - Links
     - Hold buffers
     - Pessimism removed
     - Skew
     - Nominal skew
     - Skew from derates
     - Without padding below 0 / 10
   * - the same leaf
     - 1,861
     - 8
     - 33.0
     - 0.3
     - 0.0
     - 0.3
     - 0 / 0
   * - a gate's subtree
     - 68
     - 27
     - 29.0
     - 4.0
     - 0.1
     - 3.9
     - 0 / 0
   * - a leaf of the main tree
     - 874
     - 649
     - 25.2
     - 9.1
     - -0.1
     - 8.9
     - 0 / 169
   * - the upper tree
     - 384
     - 429
     - 19.8
     - 11.1
     - 0.2
     - 13.7
     - 24 / 153
   * - the root
     - 176
     - 295
     - 10.2
     - 12.8
     - -0.1
     - 22.7
     - 44 / 71

(Medians. Nominal skew is the difference of the mean arrivals, midway between
early and late.)

The cause is therefore not skew in the tree but the 5% early and late derates
of the shift constraints. Below the point where two clock paths part, the
launch path is taken early and the capture path late, and pessimism removal
gives back only the shared part. A link inside one leaf keeps 33 ps of credit
and reads 0.3 ps of skew; a link across gates keeps 10 to 25 ps and reads 9 to
13 ps. Links inside one leaf keep a median of 25.8 ps of hold slack without
padding, so the 9 to 13 ps that a crossing loses brings it near the repair
margins, and the crossing links take the padding.

The shift ECO's margin
----------------------

The ECO's shift-mode session pads hold to 15 ps because the flow read the
worst ``clk`` to ``pclk`` crossings 12 ps more kindly than sign-off (*Top
rebuild, grid vias and the timing ECO*, The timing ECO). It was not set for
the scan links. Of the 1,414 buffers on them, 1 came from the tree stage, 581
from repair at global routing (10 ps margin, scan enable free) and 832 from the
shift session. That session was replayed on release 2.0's routed database
before its ECO (``base/5_route.odb``) at three margins:

::

   eco: margin 15 ps, shift mode hold 17.7 ps after repair, 1273 hold cells added
   eco: margin 10 ps, shift mode hold 14.4 ps after repair, 692 hold cells added
   eco: margin 0 ps, shift mode hold 0.5 ps after repair, 1 hold cells added

At 15 ps the replay matches the release (1,276 cells added there, the same 832
on scan links). At 10 ps it puts 415 on scan links, and at 0 ps none. So the
15 ps margin drives 832 of the 1,414, and half of those would go at 10 ps. But
the margin only decides how far the crossing links are padded. All but 8 of
the 832 went onto links that part above the leaf. Before the ECO, the links
inside one leaf had at least 14.4 ps of slack at FF, and only 2 of them were
below 15 ps.

The fix
-------

``flow/fast/ipp_top/place_scan.tcl`` runs the released stitch with two changes
and leaves the chain count, chain lengths, lockups and scan outputs as they
were:

* A segment is toured one clock net at a time. The net with a flop nearest the
  segment's end goes last and is toured towards that end. The tour then goes on
  from that net's first flop to the next nearest net.
* When the core flops are split into chains (by columns west to east, then
  north and south), a gated flop counts at the centre of its gate's flops, so
  that a gate is split only where a chain boundary falls inside it. Flops on
  the port's own net keep their place. The APB flops keep the released split
  by position, so their two gates reach six and eight chains.

The hook reads ``flow/ipp_top/place_scan.tcl``, renames its tour, changes the
one line that places the core flops for the split, and runs it. It stops with
an error if either text is no longer found exactly once. The released file is
unchanged.

To use it, the variant's settings must name it after their include of the
compact settings::

   export POST_GLOBAL_PLACE_TCL = $(FAST_DIR)/place_scan.tcl

The stitch then logs::

   scan: 16 segments over 147 clock nets, so 131 hops between clock nets inside the segments

A lockup latch on each remaining crossing was not added. The order removes
nine in ten links between clock nets at no cost in cells, while a latch on
each of the 131 that remain would cost about one cell for each buffer that it
saves.

Trial
-----

``flow/fast/scan_hops/trial.tcl`` reads release 2.0's
global-placement database (``base/3_3_place_gp.odb``) and takes its chains
apart. It then stitches them again with either hook, releases the regions,
legalizes, and builds the top's own tree with the tree step's command (slices
held off, no trunk or balance). The released hook rebuilt the released chains
exactly, with the same links and the same 1,032 to 1,506 um per chain. The links were then
timed in shift mode at FF on wires estimated from placement. The same links
were also timed on release 2.0's routed tree, with the chain order of each
trial (``HOP_ORDER``). Skews and crossings are then exact, but slack is not
defined.

.. list-table::
   :header-rows: 1

   * - Figure (3,379 links)
     - Release order, trial tree
     - By clock net, trial tree
     - Release order, release tree
     - By clock net, release tree
   * - Links parting above the leaf
     - 1,481
     - 388
     - 1,518
     - 475
   * - of them between clock nets
     - 1,297
     - 131
     - 1,297
     - 131
   * - Skew over 10 ps / over 15 ps
     - 285 / 85
     - 62 / 29
     - 598 / 219
     - 97 / 47
   * - Slack below 0 / 10 / 15 ps, no padding
     - 2 / 92 / 423
     - 1 / 8 / 28
     - not defined
     - not defined
   * - Hold buffers projected by skew
     - 1,126
     - 275
     - 1,414
     - 367
   * - Wire between scan elements (um)
     - 8,682
     - 11,369
     - 8,743
     - 11,547

The projection gives each link the number of hold buffers that release 2.0's
links of the same skew band carry (bands at 2, 5, 8, 10, 12, 15 and 20 ps). On
release 2.0's own order it returns the 1,414 by construction. It is a first
estimate of about 370 buffers on the scan links of a layout like release
2.0's, against 1,414, under the same 15 ps shift margin. The remaining
crossings are mostly gate to gate at chain boundaries and free flops on
different leaves. The one negative link of the trial (-4.2 ps,
``g_lane[6].u_counters.read_count[21]`` to ``g_lane[1].u_counters.read_count[1]``)
parts at the root.

Both trial netlists (written from the stitched databases) pass
``scripts/check_chains.py --chains 8 --off-chain u_tap`` with the slice's
netlist (8 chains of 4,688 to 4,689 flops, spread 0.02%). Both also pass
``scripts/scan_description.py`` (37,531 elements, lockups at each slice as
before).

Sessions
--------

Every session ran with ``$(PNR_EXE) -exit -threads 4`` and ``PLATFORM_DIR`` set
as in the Makefile, from the repository, on
release 2.0's build (``build/ipp_top_compact``, ``build/ipp_slice_compact/final``),
writing only to ``build/scanhop``. ``build/scanhop/run.sh`` chains them in
about three minutes:

* ``flow/srcfirst/hold_stages.tcl`` on ``base/4_cts``, ``base/5_1_grt``,
  ``base/6_final`` and ``eco/6_final`` (108, 2,005, 2,005 and 3,285 hold
  buffers), for the stage in which each buffer first appears.
* ``flow/fast/scan_hops/trial.tcl`` with ``TRIAL_STITCH`` set to the
  released or the new hook (``TRIAL_DB``, ``TRIAL_SLICE_DIR``,
  ``TRIAL_FLOW_DIR=flow/ipp_top``, ``TRIAL_CLOCKS``, ``TRIAL_OUT``, and
  ``FLOORPLAN_DATA``, ``REPORTS_DIR``, ``TOP_PORT_BUFFER`` and
  ``DONT_USE_CELLS`` as the flow sets them).
* ``flow/fast/scan_hops/eco_trial.tcl`` at ``ECO_MARGIN`` 15, 10
  and 0 on ``base/5_route.odb``, with the shift constraints and the hooks of
  ``tools/``.
* ``flow/fast/scan_hops/hops.tcl`` on each database (``HOP_DB``,
  ``HOP_SPEF`` as a SPEF file, ``placement`` or ``none``, ``HOP_SDC`` the
  shift constraints, ``HOP_CORNER``, ``HOP_SLICE_DIR``, ``HOP_WIRE_RC``, and
  ``HOP_ORDER`` to time another database's order), which writes one row a
  link to ``HOP_OUT``.
* ``python3 flow/fast/scan_hops/hops.py LABEL=TABLE ... --stages
  ... --parting --rates TABLE`` for the tables above
  (``build/scanhop/summary-release.txt``, ``summary-trial.txt``).

What was not checked
--------------------

No layout of the variant was run past this trial, so the counts after the fix
are a trial and a projection, not a result. The trial's tree was built
without the trunk, its balance, the placement repair and routing. Its wires
were estimated. On the 1,465 links that part above the leaf in both, release
2.0's routed slack without padding reads 4.4 ps worse at the median than the
same link on the trial's tree (17.7 ps worse at the tenth percentile). The trial's worst shift
hold, -75.6 ps, lies on functional ``D`` inputs from ``pclk`` registers into
``clk`` registers, whose delay buffers ahead of the APB tree the trial does
not insert. No scan link is among those paths. The
longer scan wire (+2,700 um, 0.8 um a link on average) adds load to every
``QN`` and was not timed at the grade's 833 ps. Neither was the new order at
SS, where release 2.0's scan links kept at least 43.9 ps. The ECO replays
started before the ECO's repair session, which in the release added 4 hold
buffers and resized cells. The hook was run from inside a procedure as the
flow sources it, but not by the flow's own place stage.

On the grade's layouts
----------------------

The grade's top then placed and routed with this stitch
(``flow/fast/ipp_top/config.mk``). Its stitch reported ``scan: 16 segments
over 143 clock nets, so 127 hops between clock nets inside the segments``.
On its fifth layout, which whole sign-off read at +17.1 ps of hold at FF,
``make hold-trace-fast`` counts 289 hold buffers on scan hops against
release 2.0's 1,468, and 1,385 in all against 3,285 (*Hold buffers of the
release 2.1 top*). The ECO's shift margin stayed at 15 ps. The chains keep
4,688 to 4,689 flops (``make checks-fast``), and the scan netlist
simulations and the scan description pass on them (``make sim-fast
handoff-fast``).
