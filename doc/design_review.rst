Mousebird-IPP design review
===========================

The plan of the block, now the Mousebird-IPP specification, was reviewed
against the block implementation specification before design work began. Each
row below is a case that was worked through the plan step by step and failed,
with its severity, the fix now in the specification or the interface document
(or the reason for none), and the test or run that must cover it. Rows R1 to
R10 come from the first review. Rows R11 to R16 come from a second reading of
the corrected plan. Each of them held for the plan as written and is fixed in
the interface document. Rows P1 to P4 come from a reading of the first full
pass (documents, run records, constraints, flow scripts and layout pictures),
and each names the run that shows its fix. Rows E1 to E5 come from the review
of the release 1.1 plan, which adds the group source MAC rule as an ECO on the
release 1.0 layouts. Rows M1 to M3 come from the review of the release 1.2
plan, which moves that rule ahead of a port-VLAN miss in metal alone, and row
M4 from a reading of its first release run. Rows D1 to D5 come from the
review of the release 2.0 plan, which puts release 1.2's function on a
smaller die. Rows G1 to G4 come from the review of the release 2.1 plan, a
1.2 GHz speed grade of that die. Rows F1 to F3 are faults found in the
signed-off releases, mended in the top's RTL of releases 2.0 and 2.1 and in
the flow.

The last column names the covering run. The slice bench's runs are
``workload``, ``bridged64``, ``latency``, ``backpressure`` (the ``dec_ready``
patterns), ``order``, ``tablewrite``, ``reset`` and ``parity``. The top bench
has the same runs but ``parity``, and adds ``resets`` (APB and TAP resets),
``mbist`` (MBIST in traffic, then the tables reloaded one by one to reach each
parity error), ``registers`` and two ``mbist_fault`` runs. The project
simulations ``recirc_depth`` and ``tck_stopped`` are in ``tests/sim``. Every
bench run passes on the RTL (``signoff run ... --only bench``, both levels).
On the final netlists, the sign-off's gate-level runs of the slice bench pass
(the slice's whole run), and the project's netlist simulations of the reset,
scan shift and MBIST with faults pass at the top; the top bench has not yet
been run on the top's final netlist by the sign-off. The release 1.1 benches
add the run ``group_source`` at both levels; the top's ``latency`` and
``order`` then share one run (``+test=latency,order``), each from its own
power-up, since sign-off takes at most twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With ``dec_ready`` registered at the slice pin, the slice pops on the
       previous cycle's ready. A decision shown while ``dec_ready`` falls is
       lost and the next one is taken twice. Dropping ``dec_valid`` after
       every transfer instead gives 0.5 decisions a cycle against 0.541 at
       64 bytes, 92% of line rate.
     - high
     - The slice uses ``dec_ready`` in the cycle it arrives, only on the
       output register's load and the queue's read pointer. The top adds a
       two-entry skid for each slice next to the ``dec_*`` pins and returns a
       registered ready.
     - slice and top benches, ``dec_ready`` pattern run (1, 1, 0, 0, 1 and
       random 50%) whose scoreboard needs every decision exactly once, and the
       bridged 64-byte rate run
   * - R2
     - The far outputs (``dsc_ready[3]``, ``dsc_ready[7]``, decisions of
       slices 0 and 4) have 909 - 409 - 27 = 473 ps, against 80 ps in the
       slice plus 430 um at 1 ps/um, 510 ps before OCV.
     - high
     - Repeated M6 wire at SS runs about 0.7 ps/um, so the top's wire is held
       to 300 ps and the slice to 100 ps out and 150 ps in. Decisions end in
       the east skids, and port delays count from the mean clock arrival at
       the port registers. Should the far ``dsc_ready`` still miss at
       placement, the slice computes ready one cycle early and the top
       registers it in the west margin, with one more free entry in the ready
       rule.
     - placed top at SS with propagated clocks, worst paths of the far ports
       kept in the run records
   * - R3
     - All-routed 64-byte traffic offers 1.08 passes a cycle. A table write
       that lowers ``dsc_ready`` after 16 cycles loses the freed slot to a
       recirculated descriptor every time and waits until the traffic ends.
       Giving it the slot ahead of them overflowed a full buffer by one.
     - high
     - A write that has waited 16 cycles takes the slot ahead of recirculated
       descriptors, and the ready rule keeps a free entry for that slot.
     - slice bench, all-routed 64-byte run with a table write at cycle 500
       answered within 30 cycles, and the occupancy assertion
   * - R4
     - A rule that holds an entry for every first pass in flight needs 7 to 8
       entries at 0.45 packets a cycle, so depths 4 to 6 would cap routed
       80-byte traffic at 55 to 88% of line rate.
     - medium (plan text)
     - No entry is held in advance. Once ``dsc_ready`` is low, recirculated
       descriptors take every free slot, and at 80 bytes the parser leaves
       enough idle slots for them.
     - project simulation of the routed 80-byte rate at ``RECIRC_DEPTH`` 4
       and 12, each at least 99.9%
   * - R5
     - Counting the pin register, twelve stages, the head register and two
       recirculation registers gave 14 and 27 cycles against bounds of 13 and
       26.
     - medium
     - Stages are listed by edge, the arbiter and hash share a stage, the
       bridge-domain fields drive the next macros directly, and an empty
       recirculation buffer is bypassed. This gives 13 and 23 cycles at the
       top, the skid included.
     - latency figures of both benches, checked exactly (12 and 22 at the
       slice, 13 and 23 at the top)
   * - R6
     - Routed A is accepted at cycle 0 and bridged B at cycle 2. B leaves
       about 10 cycles before A, and a decision carries no tag.
     - medium
     - Each accepted descriptor takes an output-queue entry, the finishing
       pass writes it, and the head leaves only when written.
     - slice and top benches, alternating routed and bridged run with an
       in-order scoreboard
   * - R7
     - At power-up with ``tck`` held low the TAP's registers are random, and a
       start bit that comes up as 1 would run March C- over the loaded tables.
     - medium
     - Every reset stays synchronous, so there is no TRST. MBIST starts only
       on a change of the start flag seen by the core, whose previous value
       follows the flag during core reset. The TAP is reset through TMS
       before use. R11 tightens this rule.
     - project simulation from a two-state random start with ``tck``
       stopped, in which no MBIST operation reaches a macro, and the
       four-state simulation in which no control output is unknown after
       reset
   * - R8
     - MBIST starts while passes and a table write are in flight. Collars and
       lookups claim the same single-port macros, so a decision reads test
       data or MBIST reports a false fail. The parity element also leaves
       every word with inverted parity.
     - medium
     - A start lowers ``dsc_ready``, holds the broadcaster and waits until
       the pipelines, buffers, queues and skids are empty before the collars
       take the macros. Traffic stays blocked until the next core reset, and
       software then reloads the tables.
     - top bench, MBIST run in full-rate mixed traffic with a write pending:
       no false fail, no decision from a test cycle, ``dsc_ready`` low until
       reset
   * - R9
     - ``rst_n`` reaches the slice through a register, so ``dsc_ready`` stays
       high one cycle into reset and a descriptor is taken at the edge that
       clears the pipeline. The broadcaster could also leave reset before the
       slices and send a write that they never answer.
     - medium
     - ``dsc_ready`` and ``dec_valid`` take the reset one stage ahead of the
       logic they guard, the interface document gives the port edges, and the
       broadcaster leaves reset after the slices.
     - slice and top benches, core reset of 1 and of 40 cycles in full-rate
       traffic with the port edges checked exactly and no handshake into
       reset, an APB write during core reset and an access in the first
       cycle after it
   * - R10
     - With about 380 ps of clock insertion delay at SS (190 ps at FF) and a
       minimum input delay of 0, slice 0's descriptor inputs arrive 160 ps
       early and would need about 4,400 hold cells.
     - medium (no fault in the plan as written)
     - No fix. Port delays count from the mean clock arrival at the port
       registers, so the insertion delay cancels, and what remains is their
       spread of at most 30 ps.
     - hold at FF on the port paths of the first placed top, with the hold
       buffers counted in the run records
   * - R11
     - Under the plan's toggle rule, a TAP reset that clears a start flag
       left at 1 changes the flag, so it starts MBIST in live traffic.
     - high
     - The flag loads at Update-DR only with the 32-bit key, it is cleared in
       Test-Logic-Reset, and MBIST starts only on a rising edge seen after the
       core reset has ended.
     - top bench, TAP reset run, and the project simulation from a two-state
       random start
   * - R12
     - At ``RECIRC_DEPTH`` 4, the ready rule saw two free recirculation
       entries but did not count a descriptor in the pin register or one
       already granted. Both became first passes and the buffer overflowed.
     - high
     - ``dsc_ready`` now needs at least 2 + ``held`` free recirculation
       entries and 1 + ``held`` free output-queue entries.
     - project simulation at ``RECIRC_DEPTH`` 4, and the occupancy assertion
   * - R13
     - A core reset while a table write is pending clears the broadcaster, so
       the answers never come. STATUS stays busy and every later
       write is refused.
     - medium
     - A core reset ends the pending write. Busy falls, the aborted bit
       rises, and software repeats the write.
     - top bench, MBIST run and core reset run
   * - R14
     - A bridge-domain entry spans two macros written by separate writes. A
       lookup between the two writes reads one new half and one old half.
     - medium
     - A write of code 5 loads a holding register, and a write of code 4
       writes both halves in one pass.
     - slice and top benches, two-half write case with lookups of the same
       entry between and after the writes
   * - R15
     - The plan did not say what a parity error in a port-VLAN way that does
       not match leads to, although random contents after power-up make such
       errors certain.
     - medium
     - Parity is checked in all four ways, and software writes every word
       after power-up and after MBIST.
     - slice and top benches, parity run
   * - R16
     - A core reset of one or a few cycles, staged through registers, let a
       decision accepted before the reset leave the port after it.
     - high
     - The top stretches every core reset to at least 32 cycles, and the
       slice holds its port registers in reset one edge past its logic.
     - slice and top benches, 1-cycle core reset run
   * - P1
     - The slice's limits set 3 mW for each SRAM, and sign-off adds that to
       the power that the macros' Liberty already gives (2.69 pJ a cycle,
       2.96 mW at 1.1 GHz). Each macro counted at about 6.1 mW, so the top's
       drop and power (474.6 mW) counted the SRAMs twice.
     - high
     - The limits no longer set the figure. Both workloads were measured
       again at both levels: the slice draws 32.99 mW in traffic and the top
       278.5 mW, and the top's drop with its widened M8 and M9 straps is
       1.568% on VDD.
     - ``ipp_slice-5``, ``ipp_top-8``, power record
   * - P2
     - Sign-off counts the port budgets from the top's own registers, flat
       timing counted from every register of both levels, and the
       integration notes from the block's port registers. The ECO's two trunk
       delay buffers clocked the slices about 40 ps after the top's
       registers, which only sign-off's reference rewards. A chip that
       balances its parser clock to the integration notes' reference misses
       the far descriptor inputs by the flat figure (-16.3 ps).
     - high
     - Flat timing counts from the port registers of both levels and lists
       each one's arrival, which ``scripts/check_port_skew.py`` holds within
       30 ps of their mean. The ECO no longer delays the trunk; the clock tree
       stage balances the two levels. The slice takes the top's least wire
       delay (30 ps) on its descriptor inputs and loses their hold pads, and
       global routing no longer buffers the long nets a second time. Flat
       setup is +21.1 ps and hold +13.0 ps in every mode, sign-off +39.3 and
       +13.4 ps.
     - ``ipp_top-8``, flat timing and port skew check
   * - P3
     - The shift-mode constraints drop hold from ``clk`` to ``pclk``, which
       the tester gives in phase, so the exception lies within one clock.
     - medium
     - ``make shift-hold-proof`` times shift mode on the final netlist
       without the exception and shows that each of its 35 hold paths from
       ``clk`` to ``pclk`` ends at the D input of a scan flop whose SE comes
       from ``scan_en`` through buffers alone, so ``scan_en`` = 1 deselects
       it. A netlist with one SE tied low fails the proof.
     - ``make shift-hold-proof`` and ``shift-hold-proof-bad``, ``ipp_top-8``
   * - P4
     - The top's own cells grew from 11,849 at synthesis to 29,951 routed,
       with no account of why.
     - low
     - ``make cell-breakdown`` counts the added cells by purpose and stage.
       Most were repeaters that global routing added a second time on the
       buses (9,294); without that step the top has 20,648 cells.
     - ``ipp_top-8``, cell breakdown
   * - E1
     - Deciding the group source rule at edge 4 changes the next state of the
       edge-4 verdict registers, whose cones hold the four ways' 32-bit parity
       trees and 20-bit key compares. Copied into the layout cone by cone,
       the change adds about 240 cells, and every read-data net then drives
       two trees on the macro-to-logic path, where the slice has +4.8 ps.
     - high
     - The rule is registered at edge 5, in the stage that only copies the
       edge-4 verdict, from that verdict, the pass kind and source MAC bit 40.
       Seven registers change, their cone is 10 cells, and no flip-flop is
       added.
     - ``ipp_slice_srcmac`` sign-off: frozen figures and slack
   * - E2
     - The 1.0 case generator draws source MACs at random, so 600 of the
       2,000 all-routed descriptors carry a group source MAC. Under release
       1.1 they become drops, the routed line rate is no longer measured on
       routed traffic, and the power workload changes.
     - medium
     - The release 1.1 patch draws individual source MACs for every existing
       kind, regenerates the cases, and adds group-source kinds for each
       precedence case in a bench run of its own.
     - ``group_source`` at both levels, with the routed run all routed
   * - E3
     - Spare scan flip-flops with tied inputs fail the chain check, which
       wants every scan flop on a chain.
     - medium
     - Spare flip-flops are plain flip-flops with clock and D tied, outside
       the chains. The chain check counts them apart and fails if one is on
       a chain.
     - ``make checks-srcmac`` on the ECO layouts
   * - E4
     - Keeping the top's netlist while adding spares, or keeping placement
       while removing dead gates, fails the frozen check.
     - low
     - The frozen tables keep placement, clock tree, pins, pin order and
       outline (and the top's netlist), and list the spares and the removed
       gates under ``except`` with a reason.
     - frozen check of both release 1.1 configurations
   * - E5
     - The top's floorplan and ECO stamps hash the slice's views, so new
       views where the 1.0 top reads them rebuild the 1.0 top.
     - low
     - The ECO'd slice views go to a folder of their own, which the top's
       ECO, flat timing and the checks read. The 1.0 top keeps 1.0's views.
     - release 1.1 rebuild: 1.0's netlists, DEF and SPEF equal release 1.0's
   * - M1
     - The release 1.2 ECO starts from whatever make has just rebuilt as
       release 1.1's slice. A 1.2 script where a 1.0 or 1.1 stamp reads it
       would rerun the 1.1 ECO, and a drifted 1.1 would pass the 1.2 frozen
       check, so "base layers unchanged" would no longer mean 1.1's masks.
     - medium
     - Release 1.1's netlists, DEF, SPEF and slice LEF have a committed
       checksum file and a check, which the 1.2 ECO runs first. The 1.2
       scripts sit in ``flow/srcfirst/``, and the 1.2 rules read release
       1.1's files by path, so that no file date starts the 1.1 ECO again.
     - ``make release-1.0-check release-1.1-check`` in the release 1.2 run,
       ahead of ``make srcfirst-all``
   * - M2
     - A used spare with an input that its function does not need, left
       open, passes equivalence (an undriven input reads 0) and the
       structure check, and a floating CMOS input reaches silicon.
     - medium
     - Inputs that a used spare does not need stay on the cluster's tie, a
       spare is used when its output drives a load, and a project check
       requires every input pin of every cell to be on a driven net.
     - ``make check-inputs`` on the release 1.2 slice, and its planted open
       inputs (``make check-inputs-cases``); the spare list with used spares
       marked (``make spare-list-cases``)
   * - M3
     - With the dead gates left in place, the old nets' wires may still
       reach the changed register inputs and show as shorts.
     - low
     - The ECO destroys the wires of every net that a changed pin leaves,
       and routes again those that keep loads.
     - ``ipp_slice_srcfirst`` sign-off: routing and lvs
   * - M4
     - The release 1.2 top's configuration asked the frozen check to judge
       an unchanged layout: the top's DEF, netlist and SPEF are release
       1.1's byte for byte, so sign-off stops with "frozen.start is the
       final layout itself" and the top cannot pass with the release bars.
       A pending row blamed the tool; frozen compares a fix or an ECO with
       its start, and the top is neither, so the check was right.
     - medium
     - No frozen table in the release 1.2 top's configuration, and no
       pending row. The top's byte comparison with release 1.1's checksums
       (``make srcfirst-top``) stays as the record that its own layout is
       unchanged; its goals keep the slack changes.
     - the release 1.2 top's whole sign-off run with ``--release`` in the
       release run of commit ``46f14a8`` from a clean checkout, which signed
       off all eight configurations (runs/release-1.2.rst,
       runs/release-2.0.rst)
   * - D1
     - 278.5 mW on about 105,100 um2 instead of 124,370 um2: scaled by
       current density, the first die's top grid (1.568%, with M8 at its
       widest carrying 58% of the loss) would drop about 1.85% against the
       1.8% limit, and more bumps at the fixed 50 um pitch do not help.
     - high
     - A grid trial on the floorplanned derivative top, with the slices at
       their measured power, before the slice's outline was frozen, each
       lever named with its gain. The slice's straps at 2.7 um were the lever
       that counts; the outline is the smallest of the 8 um family, bounded
       by the macro band, and saves 21.4% of the first die's area.
     - the grid trial's record (runs/compact-grid-trial.rst, ``make
       grid-trial``), then the derivative top's whole sign-off run (1.048%
       VDD, 1.228% VSS; runs/ipp_top_compact-1.rst and the release run of
       ``46f14a8``) and the combined drop in ``make checks-compact``
   * - D2
     - 6,040 um2 at 69% needs an 8,750 um2 core, a die of about 9,270 um2
       with the generator's margins, over the 9,200 um2 bound: the
       arithmetic left out the core margins.
     - medium
     - The die is the generator's input and the utilization its output; the
       derivative's utilization target is the one its generator reports for
       the trial's die (75.4% at 96 x 88 um).
     - the generator's report and the floorplan check on the derivative
       (``make check-compact-plan``, and ``make checks-compact`` on the
       placed slice)
   * - D3
     - The interface macro placed R0 beside the upper bridge-domain half
       would put its 139 M4 pins against that macro's pinless east edge and
       its obstruction, where they cannot be routed.
     - high
     - A pin channel of its own west of the interface, sized by pin count
       (3.1 um), with the gateway MAC above the interface opening its west
       pins onto that channel's mouth. The gateway MAC stands 1.08 um above
       the interface, because abutted the router left one interface pin
       beside its corner unrouted.
     - the floorplan check (a pin edge must face a channel or the logic),
       and the derivative slice's routing with no violation left
   * - D4
     - The floorplan check encodes the first die's band: on the derivative
       it would report the gateway MAC off the band, the interface and
       gateway MAC as no facing pair and a channel of -16.72 um, and its
       chain check counts spare flops placed before routing.
     - medium
     - The check takes each macro's position, orientation, pin edge and
       partner from the plan that the generator writes, and counts spare
       flops apart from the chain.
     - ``make check-compact-plan`` passing and ``make
       check-compact-plan-cases`` failing on four bad plans (the interface
       mirrored or abutted, a pair abutted, the gateway MAC mirrored), both
       in CI
   * - D5
     - The specification's starting utilization is 56%; the derivative
       starts higher, and no sign-off item states its target.
     - low (kept)
     - The first die keeps 56%. The derivative's section of the
       specification states its own targets, in the direction the
       specification gives, and its configurations carry goals on the die
       areas that the trial chose.
     - the specification's release 2.0 section and the goals of
       ``signoff/ipp_slice_compact.toml`` and ``signoff/ipp_top_compact.toml``
       (8,448 and 97,750 um2), judged in the release run of ``46f14a8``
       (runs/release-2.0.rst)
   * - G1
     - The locked benches' test list is closed, their arrival rates are fixed
       in cycles (routed 80-byte traffic at 0.909 passes a cycle), the top
       bench already has the twelve runs that sign-off allows, and an extra
       bench does not count at a release. A goal on
       ``bench_routed64_line_rate_pct`` would have no figure and fail every
       release run, and sign-off's power and drop would stay on the lighter
       stream. The bench runs at the first clock's ``period_ns``, so a grade
       that set only ``target_ns`` would simulate at 909 ps.
     - high
     - The grade's design files set both ``period_ns`` and ``target_ns`` of
       ``clk`` to 0.833. The locked benches stay the sign-off bench, with no
       64-byte goal. The 64-byte stream, its ``routed64_line_rate_pct`` and
       its activity come from the project's testbench on the final netlists.
       Its bad case, the stream at the 1.1 GHz arrival rate, must print under
       99.9. The combined drop check takes the heavier of that power and
       sign-off's.
     - ``signoff run signoff/ipp_top_fast.toml --only bench,goals`` on the
       trial netlists, the project's 64-byte run and its bad case, and the
       drop check's log naming its workload. The bench ran at 833 ps and
       passed 16 of 17 runs: ``resets`` fails on the bench's own window
       check, which signoff/pending lists (runs/fast-trial.rst). The 64-byte
       stream reads 100.000% on the RTL and the final netlists at both
       levels and 92.400% at the 1.1 GHz rate (``make sim-routed64-rtl
       sim-routed64-bad routed64-fast``). The locked workload is the heavier
       at both levels (``make power-fast``), and ``make checks-fast`` names
       it.
   * - G2
     - The descriptor pins of ``u_slice3`` and ``u_slice7`` lie up to 377 um
       from the west edge, 264 ps of wire. Slice shares of 190 ps in and
       150 ps out need (264 + 190) x 1.05 = 477 ps against 442 ps on
       ``dsc_data`` and (264 + 150) x 1.05 = 435 ps against 397 ps on
       ``dsc_ready``, so the top and flat timing would fail by about 35 ps.
     - high
     - The slice keeps 150 ps in and 100 ps out, 656 and 706 ps of link
       budget at 833 ps. It may take at most 157 and 114 ps with OCV, so the
       far paths meet by about 7 and 15 ps at the estimated wire rate.
     - the trial's placed top and the grade's flat timing, read on
       ``dsc_data`` of slices 3 and 7 and on ``dsc_ready[3]`` and
       ``dsc_ready[7]``. The trial's top kept +10.9 and +17.7 ps into
       slices 3 and 7 after a trial global route (runs/fast-trial.rst). Flat
       timing of the fourth layouts (``make far-ports-fast``) reads +34.2
       and +34.6 ps in and +51.9 and +48.0 ps out at SS.
   * - G3
     - ``signoff/ipp_slice.common.toml`` requires input delays of 0.732 ns
       on ``dsc_*`` and output delays of 0.782 ns on ``dsc_*`` and
       ``dec_*``. Included files add up and the first matching entry binds,
       so a grade configuration that included it would leave the slice 74 ps
       in and 24 ps out at 833 ps. ``dsc_data[11]`` would fail by 64 ps and
       ``dec_data`` by 53 ps, and repair would spend SLVT and area on them.
       ``constraints/ipp_slice/ports.tcl`` writes 909 ps into the same
       budgets.
     - medium
     - The grade has shared settings of its own with the 833 ps budgets
       (``signoff/ipp_slice_fast.common.toml``), and its slice SDC
       (``constraints/fast/ipp_slice/ports.tcl``) writes each budget as the
       period less the uncertainty less the share.
     - ``signoff run signoff/ipp_slice_fast.toml --only timing`` on the
       routed trial slice, with the sdc item passing at 0.656 and 0.706 ns.
       A placed slice has no wires to extract, so the early run stood in on
       the placed trial. Both runs passed their sdc item, and the routed
       slice every timing item (runs/fast-trial.rst); the whole run
       ipp_slice_fast-1 passes too.
   * - G4
     - Release 2.0's release run took 3 h 54 min for eight configurations.
       The grade adds about 48 minutes of whole runs (10.5 and 38 minutes on
       release 2.0), heavier repair at 833 ps, and its flat timing, checks,
       simulations and hand-off, which leaves about 18 minutes of a
       five-hour run.
     - medium
     - The trial measures the grade's build time. The grade builds as a
       third chain, started first, slice runs may overlap a top's DRC, and
       the release record gives each step's start and end.
     - the release run of the release 2.1 commit, with its durations. Not
       yet run: the grade's top cannot pass with the release bars while the
       locked bench's ``resets`` run fails at 833 ps. The trial measured the
       layouts at minutes a level (runs/fast-trial.rst), and ``make
       signoff`` runs the grade's chain first.
   * - F1
     - A write pending over an APB reset, during MBIST for instance, was
       ended by the next core reset without the aborted bit, because the
       APB reset cleared the flag that marks a write started here while the
       request stayed high. Software took a write that never happened for
       done.
     - high
     - The APB reset keeps the flag while the request is high. A request
       left high at power-up still ends without the bit when the core reset
       ends it while the APB reset lasts, which bring-up ensures.
     - ``make sim-apb-reset-abort`` (RTL and final netlists) passes, and
       fails on release 1.2's RTL
   * - F2
     - The TAP loaded the MBIST start flag and the instruction register at
       the rising edge of ``tck`` that leaves Update-DR and Update-IR, half
       a period after the falling edge at which IEEE 1149.1 latches them, so
       with ``tck`` stopped low after Update-DR MBIST did not start.
     - low
     - Both load at the falling edge of ``tck`` in their Update state.
     - ``make sim-tap-update`` (RTL and final netlists) passes, and fails on
       release 1.2's RTL
   * - F3
     - ``make flat`` never compared the WNS that it printed with zero, and
       the first die's chain of ``make signoff`` ran it bare.
     - medium
     - The target ends with the verdict of the other releases' flat steps.
     - ``make flat`` on release 1.0's layouts passes (runs/mends.rst); the
       verdict's bad case is in ``make checks-srcmac-cases``

Surviving mutants
-----------------

Two mutants of the slice survive sign-off's mutation check in every run, and
neither can be seen at a port. Both stay listed. The design is not changed to
remove them.

Mutant 17 inverts the clock of the clock gate on recirculation slot 1. The
gate then samples its enable while ``clk`` is high and writes the slot at the
falling edge, half a cycle early, with the same data, because the entry is
already stable from the rising edge. The early write shows only if slot 1 is
read into the head register at the next rising edge, which needs the write
and read pointers on the same slot with an insert and a take at the same
edge: the array then holds 11 entries and the head is valid, so all 12
entries of the buffer are in use. At ``RECIRC_DEPTH`` 12 this never happens.
Decisions leave in order, so every buffered first pass holds an output-queue
entry, and so does every descriptor accepted after the oldest buffered one.
If the buffer held 12 entries when a 13th first pass returned at edge h, it
was not empty in the eight slots from h-8 to h-1, so no slot was idle, and
each slot went to a new descriptor, to the second pass of an older entry or
to a table write, all of which still hold queue entries at h. With at most
two writes among those slots that is at least 12 + 1 + 8 - 2 = 19 entries,
and the queue has 16. This holds for any input with ``scan_en`` low.

Mutant 96 holds the gateway macro's chip enable on in every cycle that the
MBIST collar owns the macro, instead of only on an MBIST operation that
addresses it. The write enable still needs an active operation, so every
extra cycle is a read, in idle MBIST cycles and on operations at addresses 128
to 255. A read changes only the macro's output register and the wrapper's
read-data register. The fail flag looks at that register only two edges after
an active read, and both designs then hold that read's data. The pipeline
looks at it only for a gateway lookup, and the interface allows none while
the collar owns the macro: ``bist_en`` rises only after ``bist_quiet`` reports
the slice empty, and ``bist_hold`` keeps it empty. The mutant changes the
macro's pin activity and power, but no port.

Both arguments were also probed in simulation, outside the project's tests:
mutant copies of the RTL ran against the original with every output port
compared at every edge (three seeds of about 29,000 edges with random MBIST
operations for mutant 96, four seeds of about 17,000 edges of routed and
alternating traffic for mutant 17), and the traces matched. In those runs the
recirculation buffer never held more than 8 entries, because the output queue
lowers ``dsc_ready`` first.
