Mousebird-IPP design review
===========================

The plan of the block, now the Mousebird-IPP specification, was reviewed
against the block implementation specification before design work began. Each
row below is a case that was worked through the plan step by step and failed,
with its severity, the fix now in the specification or the interface document
(or the reason for none), and the test or run that must cover it. Rows R1 to
R10 come from the first review. Rows R11 to R16 come from a second reading of
the corrected plan. Each of them held for the plan as written and is fixed in
the interface document.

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
been run on the top's final netlist by the sign-off.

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
