Timing constraints
==================

The constraints time the hardened slice ``ipp_slice`` and the top ``ipp_top``
in four modes: ``func``, ``shift``, ``capture`` and ``mbist``. Each level has
one SDC file for each mode under ``constraints/ipp_slice`` and
``constraints/ipp_top``. The mode file sets the mode's case analysis and
sources the shared files, which are arranged by clock and interface. Times are
in ps and capacitances in fF, as in the ASAP7 Liberty files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``mbist.sdc``
     - mode name, case analysis on ``test_mode`` and ``scan_en``
   * - ``clocks.tcl``
     - clocks of the mode, uncertainty, on-chip variation derates
   * - ``ports.tcl``
     - drivers, loads and port budgets, by interface
   * - ``crossings.tcl`` (top only)
     - bounds on the paths between unrelated clocks

The order inside a mode file matters. Clocks, case analysis and loads come
before the port delays, because the port delays are taken against the mean
clock arrival that the sign-off helper measures with them in place.

Clocks and modes
----------------

``clk`` runs the core, ``pclk`` the APB slave and ``tck`` the TAP. They are
unrelated in every mode except ``shift``, in which the tester supplies ``clk``
and ``pclk`` in phase at 200 MHz. The two are then timed together, so that
shift paths and lockup latches between the APB and core segments of a chain
are checked like any other path. The slice sees ``clk`` alone.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``tck``
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 909 ps
     - 10 ns
     - 40 ns
     - 0
     - 0
   * - ``shift``
     - 5 ns
     - 5 ns, in phase with ``clk``
     - 40 ns
     - 1
     - 1
   * - ``capture``
     - 909 ps
     - 10 ns
     - 40 ns
     - 1
     - 0
   * - ``mbist``
     - 909 ps
     - 10 ns
     - 40 ns
     - 0
     - 0

Every clock has 27 ps of setup and 8 ps of hold uncertainty. Cell and net
delays are derated by 5% early and late for on-chip variation. The SRAM macros
(``fakeram7_256x32``, ``fakeram_256x64`` and ``fakeram7_128x64``) have only a
typical Liberty view, so the slice derates their cell delays by 10% instead.

The MBIST mode differs from the functional mode only in what the design does,
not in its constraints. It is kept as a mode of its own because sign-off
closes every mode at both corners.

Port budgets at the top
-----------------------

A port delay counts from the mean clock arrival at the block's port
registers, so clock insertion delay cancels: the slices' descriptor pin and
ready registers, the top's decision skids and the ``dec_ready`` registers.
APB and TAP ports count from their own clocks' registers. The top's own
constraints, which sign-off reads with each slice as a timing view, take the
mean over the top's own registers (``at_mean_arrival``). Flat timing of both
levels names the port register nearest the mean over the port registers of
both levels, and writes every port register's arrival, which
``scripts/check_port_skew.py`` holds within 30 ps of that mean at SS and FF.
The clock tree stage builds the slices' trunk and delays whichever side is
early until the top's registers stand level with the slices', so that the
two references agree. Before the clock tree is built the delays count from
the ideal clock edge. Every minimum delay at the top's ports is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Origin
   * - ``dsc_valid``, ``dsc_data``
     - ``clk``
     - 364 ps
     -
     - specification
   * - ``dsc_ready``
     - ``clk``
     -
     - 409 ps
     - specification
   * - ``dec_ready``
     - ``clk``
     - 364 ps
     -
     - specification
   * - ``dec_valid``, ``dec_data``
     - ``clk``
     -
     - 409 ps
     - specification
   * - ``apb_*`` (``apb_presetn`` too)
     - ``pclk``
     - 50%
     - 50%
     - specification
   * - ``rst_n``
     - ``clk``
     - 50%
     -
     - below
   * - ``tms``, ``tdi``
     - ``tck``
     - 50%
     -
     - below
   * - ``tdo``
     - ``tck``
     -
     - 25%
     - below
   * - ``scan_in``
     - ``pclk``
     - 20%
     -
     - below
   * - ``scan_out``
     - ``clk``
     -
     - 10%
     - below
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 50%
     -
     - below

Percentages are of the mode's period of that clock. The specification gives
the core and APB budgets for the functional, capture and MBIST modes. In shift
mode the core ports keep 364 ps and 409 ps and the APB ports half the 5 ns
period.

The specification gives no budget for the reset, TAP, scan and test ports.
These are the reasons for the figures above:

- ``rst_n`` comes from a register in the chip's reset controller and goes into
  the single register that samples it at the south centre, so the two sides
  share the period.
- The tester drives ``tms`` and ``tdi`` on the falling edge of ``tck`` and the
  TAP samples them on the rising edge, as IEEE 1149.1 expects. Half the period
  is therefore outside.
- ``tdo`` leaves a falling-edge register, so the chip's own path starts half a
  period late. A quarter of the period is left for the board and the tester's
  strobe at the next rising edge.
- A fifth of the period (1 ns in shift) is the tester's share on ``scan_in``.
  Every chain begins with its ``pclk`` segment, so ``scan_in`` is timed
  against ``pclk``, which shifts in phase with ``clk``. Outside shift it
  reaches only the scan inputs of APB flops. Timed against ``clk`` there, it
  was a crossing bounded to one core period, and the hold buffers that shift
  needs on each scan input made it miss by 93 ps.
- In shift mode hold is not checked from ``clk`` to ``pclk`` (see
  Exceptions). Setup stays timed, so each such path keeps its bound.
- Each chain ends in the lockup latch at the slice's ``scan_out``, which opens
  on the falling edge of ``clk``. The chip's path therefore starts half a
  period late, and the tester keeps a tenth (500 ps in shift). The tester
  strobes ``scan_out`` only while shifting, but the pins also toggle at
  1.1 GHz in the other modes. With the slice's own clock insertion and latch
  counted, about 200 ps remain there for the wire to the south edge. Each
  ``scan_out`` pin therefore stands below its slice's ``scan_out`` pin, except
  where that would fall among the APB and TAP pins at the centre, and then just
  west of them. With all eight pins at the centre, the far chains missed by up
  to 94 ps after a first clock tree. No exception is needed once the pins are
  placed so.
- ``scan_en`` and ``test_mode`` are held by case analysis in every sign-off
  mode and are never timed there. The half-period delay matters only to a flow
  that leaves them free.

Every input, clocks included, is driven by a ``BUFx4_ASAP7_75t_R``. Every top
output drives 5 fF, a receiving buffer a short way beyond the block edge.

Port budgets at the slice
-------------------------

The slice is timed at its own pins, so the top's budgets must be shared out
between the top's wires and the slice. The farthest port paths are about
430 um long: slice 3's descriptor pins from the west edge, and slice 0's
decision wires to its skid in the east margin. Repeated M6 wire at the slow
corner runs at about 0.7 ps/um (``BUFx4`` every 150 um, 11.9 ohm/um and
0.18 fF/um), so the top's wire takes at most 300 ps.

The top's output budget is 909 - 409 - 27 = 473 ps and its input budget
909 - 364 - 27 = 518 ps. The slice takes at most 100 ps from register to pin,
clock-to-output included, and 150 ps from pin to register, setup included.

.. list-table::
   :header-rows: 1

   * - Path
     - Slice
     - Top wire
     - Sum with 5% derate
     - Budget
   * - far ``dsc_ready``
     - 100 ps
     - 300 ps
     - 420 ps
     - 473 ps
   * - far ``dsc_valid``, ``dsc_data``
     - 150 ps
     - 300 ps
     - 473 ps
     - 518 ps

Slice 0's decisions travel as far to their skid, but that path ends in a
register of the top and has the whole cycle, so the same 100 ps share leaves
it ample room.

In the slice's SDC the setup uncertainty is charged again at the slice's own
registers, so the output delay is 909 - 27 - 100 = 782 ps and the input delay
909 - 27 - 150 = 732 ps. Both are kept in every mode. The other slice ports
get these budgets:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Reason
   * - ``dsc_valid``, ``dsc_data``, ``dsc_ready``
     - 732 ps, at least 30 ps
     - 782 ps
     - the split above
   * - ``dec_valid``, ``dec_data``
     -
     - 782 ps
     - the split above
   * - ``dec_ready``
     - 400 ps
     -
     - see below
   * - ``rst_n``, ``tw_*``, ``bist_*``, ``evt_*``
     - 50%
     - 50%
     - registered on both sides in the spine
   * - ``scan_in``
     - 60%
     -
     - see below
   * - ``scan_out``
     -
     - 25%
     - see below
   * - ``scan_en``, ``test_mode``
     - 50%
     -
     - held by case analysis

The least input delay of the descriptor pins is 30 ps, not 0. Every
descriptor bit reaches a slice through the top's port buffer at least, which
takes 34 ps at FF to the nearest slice pin, and the top's own hold check
covers each slice pin through the slice's timing view. At 0 ps the slice
padded every descriptor input with 30 to 45 ps of hold buffers, which the far
descriptor paths then paid at SS.

``dec_ready`` comes from the registered ready of the slice's skid. The skids
stand in the east margin, so slices 0 and 4 receive it over the far wire:
about 50 ps of clock-to-output, up to 300 ps of wire and 50 ps to spare. The
slice keeps 909 - 27 - 400 = 482 ps to load its output register and advance
the queue's read pointer in the same cycle.

The top's lockup latch ahead of each slice's ``scan_in`` opens on the falling
edge, so data reaches the pin after half a period, plus a tenth for the latch
and the spine wire. The slice's own chain ends in a lockup latch that opens on
the falling edge. Of the remaining half period, the slice keeps a quarter less
the uncertainty (200 ps at 1.1 GHz) for the latch and its wire to the pin, and
the top keeps a quarter.

Every slice input, clocks included, is driven by a ``BUFx4_ASAP7_75t_R``.
Every output drives 3 fF: the input of a top repeater (0.5 fF) and about
10 um of wire, rounded up.

Clock crossings
---------------

Every crossing between ``clk``, ``pclk`` and ``tck`` passes a two-flop
synchronizer (``ipp_sync``), or carries held data whose capture is enabled by
a synchronized request. Such a path is bounded, not cut: it gets
``set_max_delay -ignore_clock_latency`` of 909 ps, one core period, and
``set_false_path -hold``. A synchronized request takes at least two cycles of
the capturing clock, so held data that arrives within one core period has
settled a full core cycle before it is captured. The bound applies in both
directions between ``clk`` and ``tck`` in every mode, and between ``clk`` and
``pclk`` in every mode except ``shift``. There is no path between ``pclk`` and
``tck``.

.. list-table::
   :header-rows: 1

   * - Source
     - Into
     - Scheme
   * - ``u_apb_slave.write_request``, ``read_request``
     - ``clk``
     - synchronizer
   * - ``u_broadcaster.write_ack``, ``u_counter_read.read_ack``,
       ``u_core_reset.core_held``
     - ``pclk``
     - synchronizer
   * - ``u_tap.start_flag`` (gated by ``test_mode``)
     - ``clk``
     - synchronizer
   * - ``u_mbist_sequencer.running``, ``done``
     - ``tck``
     - synchronizer
   * - staged table write and counter select in ``u_apb_slave``
     - ``clk``
     - held data
   * - ``u_counter_read.read_data``
     - ``pclk``
     - held data
   * - MBIST results in ``u_mbist_sequencer``
     - ``tck`` (``u_tap.data_shift``)
     - held data

The sign-off configuration lists the same crossings as ``[[crossing]]``
entries, so that the structure of each is checked in the final netlist.

Exceptions
----------

These are all the exceptions. Each has its reason in a comment beside it.
There is no multicycle path, no disabled arc and no false path inside one
clock.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - all, values in the mode table
     - sets the mode
   * - ``set_max_delay 909`` and ``set_false_path -hold`` between ``clk`` and
       ``tck``
     - all
     - unrelated clocks, crossings synchronized
   * - the same between ``clk`` and ``pclk``
     - all but ``shift``
     - unrelated clocks, crossings synchronized
   * - ``set_false_path -hold`` from ``clk`` to ``pclk``
     - ``shift``
     - every such path ends at a D input that ``scan_en`` deselects, and the
       chains cross only from the ``pclk`` segment into the ``clk`` segment,
       through lockup latches (covered by the shift hold proof,
       ``make shift-hold-proof``)

Using the constraints in the flow
---------------------------------

Synthesis and layout read the ``flow.sdc`` of their level. It takes the
functional clocks, budgets and crossings with ``scan_en`` and ``test_mode``
left free, so that repair also sees the shift paths between scan flops and
pads them for hold, and cuts the paths that start at those two pins. Sign-off
never reads it, so its false path is not among the exceptions above. At the
top the shift paths between the ``pclk`` and ``clk`` segments stay bounded as
crossings in ``flow.sdc``, and their hold rests on the lockup latch, which
gives half a period. The port delays use
``at_mean_arrival``, which gives ``-clock clk`` before the clock tree and adds
a ``-reference_pin`` once ``clock_tree_built`` is set. The flow must therefore
read the SDC again after the clock tree is built and before timing repair.

Write the slice's timing views from these files with the
``set_driving_cell`` line of ``ports.tcl`` left out, one corner in each
session. A driving cell on the clock port would otherwise be counted into
every arc of the view.

Sign-off configuration
----------------------

``signoff/ipp_slice.toml`` and ``signoff/ipp_top.toml`` include the locked
limits of their level and the level's shared settings
(``signoff/ipp_slice.common.toml``, ``signoff/ipp_top.common.toml``), and
name the design, the netlist, the layout and the power workload run. The
release 1.1 configurations (``ipp_slice_srcmac.toml``, ``ipp_top_srcmac.toml``)
include the same two files and add the frozen table against the release 1.0
layout, the ECO's goals and, at the slice, the rule's mutants. The shared
settings are what follows the implementation:

- The four modes and their SDC files, ``func`` first.
- The port budgets that the limits do not give, as ``[[timing.port]]``
  entries that match the tables above, and the driver and load of every port.
- The SRAM macros with the project's own simulation models. At the top also
  the hardened slice, whose views are read from the folder in the variable
  ``slice_views``.
- Scan as inserted at layout, with ``scan_en`` and ``test_mode`` held at 0
  and the scan ports rewired.
- The lockup latches (instance names containing ``lockup``) and, at the
  slice, the unread inputs (reserved descriptor bits 7:0 and the written
  parity bits 31 and 63 of ``tw_data``).
- The crossings above.
- The power workload (``test=workload``, all-routed 80-byte traffic). At the
  top also the supply feed points on the M9 straps under each bump, as
  ``flow/floorplan_top.py`` writes them. The slice is fed over its M6 pins.

Note that equivalence is then proved with ``test_mode`` at 0. The test-mode
bypass of the SRAMs is covered by simulation only.

Constraints of the 1.2 GHz grade
--------------------------------

Release 2.1, the 1.2 GHz grade, has its own copy of these files in
``constraints/fast/ipp_slice`` and ``constraints/fast/ipp_top``, with the same
modes, files and order. It differs only where the core period enters. Each
level's ``period.tcl`` sets ``core_period`` to 833 ps, and ``clocks.tcl``
sources it and runs ``clk`` at that period in every mode but ``shift``, which
stays at 5 ns. The two files must agree, because the grade's design files
take the period of ``clk`` from them and stop when they differ.

The slice writes its descriptor and decision budgets as the period less the
setup uncertainty less the slice's share, so that they follow the period. The
specification derives the shares in section Release 2.1.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``dsc_valid``, ``dsc_data``
     - 833 - 27 - 150 = 656 ps, at least 30 ps
     -
   * - ``dsc_ready``, ``dec_valid``, ``dec_data``
     -
     - 833 - 27 - 100 = 706 ps
   * - ``dec_ready``
     - 400 ps
     -

The budgets take ``core_period``, not the mode's period, so they hold in every
mode, as at 909 ps. ``dec_ready`` keeps 400 ps, which leaves the slice
833 - 27 - 400 = 406 ps. The spine, scan and test ports keep their shares of
the mode's period.

The top's port budgets stay as the specification gives them in ps, so its
``ports.tcl`` matches release 2.0's. Its crossings are bounded to one core
period (``set_max_delay -ignore_clock_latency $core_period``) with hold cut
as before, so the exceptions are those listed above with 833 in place of 909.
Sign-off reads these files through the grade's shared settings
(``signoff/ipp_slice_fast.common.toml`` and
``signoff/ipp_top_fast.common.toml``), whose slice entries give the same
0.656 and 0.706 ns.
