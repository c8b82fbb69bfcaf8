Mousebird-IPP integration notes
===============================

``ipp_top`` is delivered as a hard block of 501.2 x 248.1 um in ASAP7 (run
ipp_top-8), with its eight ``ipp_slice`` instances inside. It takes parser
descriptors on its west edge and gives decisions to the forwarding stage on its
east edge, one valid/ready link of each kind for each of the eight ingress
pipelines. APB, the TAP, the scan pins, ``clk`` and ``rst_n`` are on the south
edge. The port protocols, formats and registers are in the interface document
(Mousebird-IPP interface), and the design behind them in the specification
(Mousebird-IPP specification).

Figures measured on the layouts name the run they come from.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - What you provide
   * - ``clk``
     - core clock, 1.1 GHz (909 ps), and 200 MHz during scan shift
   * - ``rst_n``
     - core reset, active low, synchronous to ``clk``
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``, and 200 MHz in phase with
       ``clk`` during scan shift
   * - ``apb_presetn``
     - APB reset, active low, synchronous to ``pclk``
   * - ``tck``
     - TAP clock, up to 25 MHz, asynchronous to both

Both reset inputs are sampled as synchronous signals, so you must drive each of
them from a register or synchronizer in its clock domain. There is no TRST.
Each reset acts alone, and you can apply any one of them while the others run.
No order between them is needed, but a reset takes effect only while its clock
runs.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Shortest assertion
     - What the block does with it
   * - ``rst_n``
     - low at one rising edge of ``clk``
     - One register at the south centre samples it. A 5-bit counter, cleared
       while that register holds 0, stretches every reset to at least 32
       cycles, and five more registers carry the stretched reset along the
       spine. The port registers fall one edge before the logic they guard
       and rise one edge after it. The broadcaster and the MBIST sequencer
       leave reset after the slices, so no write reaches a slice in reset.
   * - ``apb_presetn``
     - low at one rising edge of ``pclk``
     - It clears the APB port registers at that edge, and the rest of the
       APB slave and STATUS bit 1 at the next. A table write already handed
       to the core finishes in every slice, and the staging registers are
       cleared once it has. A write still pending after it ends as aborted
       at the next core reset.
   * - TAP reset
     - ``tms`` high at five rising edges of ``tck`` in a row
     - The TAP reaches Test-Logic-Reset from any state, the unknown state
       after power-up included. IDCODE is selected and the MBIST start flag
       cleared. A running MBIST finishes and keeps its result.

A core reset clears the pipelines, queues, skids, counters, the broadcaster,
the MBIST sequencer and its results, and ends a pending table write as
aborted. It leaves the tables alone. Descriptors in the pipeline are lost and
give no decision. The edges at which ``dsc_ready`` and ``dec_valid`` fall and
rise again around a core reset are in the interface document, section Resets.
The top's bench applies ``rst_n`` for one, 40 and 400 cycles in traffic and
``apb_presetn`` for three cycles after a table write has started. Both runs
pass in ipp_top-8.

The TAP comes up in a random state, which starts no MBIST. You must reset it
through ``tms`` before you first use it.

Bring-up
--------

1. Start ``clk``, ``pclk`` and ``tck``, with ``test_mode`` and ``scan_en``
   low.
2. Assert ``rst_n`` and ``apb_presetn``, then release them. Release
   ``apb_presetn`` no earlier than eight ``pclk`` cycles after ``rst_n`` is
   first sampled low, so that STATUS bit 1 reads 0 after bring-up.
3. Reset the TAP through ``tms``.
4. Poll STATUS until bit 2 (core in reset) reads 0. An access that needs the
   core gets PSLVERR until then.
5. Write all words of all tables (see Writing tables).
6. Start traffic. ``dsc_ready`` rises by itself once the core has left reset.

Random contents after power-up read as parity errors, so step 5 is needed
even for entries that traffic never uses. A port-VLAN lookup checks all four
ways at its index.

Writing tables
--------------

A table write reaches all eight slices. For each word:

1. Wait until STATUS bit 0 (busy) reads 0.
2. Write TW_TABLE with the table code, TW_ADDR with the address, and
   TW_DATA_LO and TW_DATA_HI with the word. Registers that have not changed
   since the last write need not be written again, except after an APB reset,
   which clears all four.
3. Write 1 to TW_CMD.

Leave the parity bits at any value, because the slices generate them. The
gateway-MAC table has 128 words and uses address bits 6:0. A full load is
4 x 256 (port-VLAN ways) + 2 x 256 (bridge domains) + 256 (interfaces) + 128
(gateway MACs) = 1,920 writes. You must make a full load after power-up and
again after each MBIST run, which leaves inverted parity in all words.

A bridge-domain entry takes two writes. Write code 5 (the upper half) first and
then code 4 (the lower half). Code 5 only loads a holding register in each
slice, and the code 4 write stores its word and the holding register as
one entry. The holding register keeps the last code 5 word and no reset clears
it, so write code 5 with the entry's upper half before each code 4 write,
even when only the lower half changes.

You can write tables while traffic runs. Each lookup sees either the whole old
entry or the whole new one, and the two passes of a routed packet can see the
old entry and then the new one.

A core reset ends a pending write. STATUS bit 1 (aborted) then reads 1, and
the write may have reached some slices and not others. Clear the bit by
writing 1 to it, and repeat the write. After an aborted bridge-domain write,
repeat both writes, code 5 and then code 4. Writes to the staging registers or
TW_CMD while busy, and a TW_CMD start during core reset, complete with PSLVERR
and have no effect. A write started while MBIST runs stays pending and ends as
aborted at the core reset that follows MBIST.

Counters
--------

Each slice has five 32-bit event counters (bridged, routed, dropped, parity
error, backpressure cycles) that wrap and are cleared by a core reset. A read
takes wait states and returns a value from one core edge. The addresses are in
the interface document, section APB registers.

Ports and budgets
-----------------

Slice s uses bits 128s+127 to 128s of ``dsc_data`` and 64s+63 to 64s of
``dec_data``. ``dsc_ready`` is a register, and a high ``dsc_ready`` grants the
next edge to the parser. The descriptor path has no register in the top, so
the parser sees the slice directly. ``dec_ready`` may fall in any cycle, and a
decision then holds until it is taken.

Port reference
~~~~~~~~~~~~~~

A port delay counts from a reference edge inside the block. For the core ports
it is the mean clock arrival, midway between early and late, at the registers
on the core port paths of both levels: the slices' descriptor pin registers and
``dsc_ready`` registers, the top's decision skids, and the skid registers that
take ``dec_ready``. Sign-off of the top sees the slices through their timing
views and counts from the mean of the top's own registers instead. The APB
ports and ``scan_in`` count from the mean arrival of ``pclk`` at its registers,
and the TAP ports from that of ``tck``. The block's Liberty views give each arc
from the clock pin, so a chip timing run with them includes the insertion
delay. You need the figures below to plan your clock tree, so that the parser's
and the forwarding stage's registers see the edge that the budgets count from.

.. list-table:: Clock insertion delay from the clock pin (ps)
   :header-rows: 1

   * - Registers
     - Clock
     - SS
     - TT
     - FF
     - Farthest from the mean, SS
     - Run
   * - core port registers of both levels, the core ports' reference
     - ``clk``
     - 401.5
     - not measured
     - 240.2
     - 19.1 (skids, early)
     - flat timing of ipp_top-8, from the flow's extraction
   * - the top's own ``clk`` registers, sign-off's reference
     - ``clk``
     - 415.1
     - 305.8
     - 242.7
     - 15.6 at the top's own port registers
     - sign-off, ipp_top-8
   * - APB registers
     - ``pclk``
     - 432.8
     - 313.9
     - 248.0
     -
     - sign-off, ipp_top-8
   * - TAP registers
     - ``tck``
     - 169.6
     - 125.4
     - 100.0
     -
     - sign-off, ipp_top-8
   * - ``ipp_slice`` alone, its own registers
     - ``clk``
     - 218.1
     - 152.3
     - 115.9
     - 9.0 at its port registers
     - sign-off, ipp_slice-5

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
The clock tree stage balances the top's own registers against the slices',
so the two references lie 13.6 ps apart at SS (401.5 against 415.1 ps) and
2.5 ps at FF, and every port register of both levels lies within 30 ps of
their mean (``scripts/check_port_skew.py``). Flat timing reads the clock wires
from the flow's extraction and sign-off extracts them afresh, which accounts
for part of that difference.

``pclk`` is balanced to ``clk`` inside the block, because the two shift in
phase, so in shift you must bring them to their pins from one source with
equal delay.

Budgets
~~~~~~~

Minimum delays are 0 on all ports, so your inputs must not change before the
reference edge, and the block's outputs change no earlier than it. The other
figures are maxima, each counted from the reference edge of its clock (see
Port reference). A percentage is of the mode's period of that clock. Every
input is timed as driven by a ``BUFx4_ASAP7_75t_R``, and every output as
loaded with 5 fF. The reasons for the budgets that the specification does not
give are in the constraints document (Timing constraints), section Port
budgets at the top.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Reference clock
     - Delay
     - Maximum in ``func``, ``capture`` and ``mbist``
     - Maximum in ``shift``
   * - ``dsc_valid[7:0]``, ``dsc_data[1023:0]``
     - west
     - ``clk``
     - input
     - 364 ps
     - 364 ps
   * - ``dsc_ready[7:0]``
     - west
     - ``clk``
     - output
     - 409 ps
     - 409 ps
   * - ``dec_valid[7:0]``, ``dec_data[511:0]``
     - east
     - ``clk``
     - output
     - 409 ps
     - 409 ps
   * - ``dec_ready[7:0]``
     - east
     - ``clk``
     - input
     - 364 ps
     - 364 ps
   * - ``rst_n``
     - south
     - ``clk``
     - input
     - 454.5 ps (50%)
     - 2,500 ps (50%)
   * - ``apb_presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr``, ``apb_pwdata``
     - south
     - ``pclk``
     - input
     - 5,000 ps (50%)
     - 2,500 ps (50%)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - south
     - ``pclk``
     - output
     - 5,000 ps (50%)
     - 2,500 ps (50%)
   * - ``tms``, ``tdi``
     - south
     - ``tck``
     - input
     - 20,000 ps (50%)
     - 20,000 ps (50%)
   * - ``tdo``
     - south
     - ``tck``
     - output
     - 10,000 ps (25%)
     - 10,000 ps (25%)
   * - ``scan_in[7:0]``
     - south
     - ``pclk``
     - input
     - 2,000 ps (20%)
     - 1,000 ps (20%)
   * - ``scan_out[7:0]``
     - south
     - ``clk``
     - output
     - 90.9 ps (10%)
     - 500 ps (10%)
   * - ``scan_en``, ``test_mode``
     - south
     - ``clk``
     - input
     - held constant
     - held constant

``scan_en`` and ``test_mode`` are held at their mode's values in each sign-off
mode and not timed there, so you must hold them stable while a mode runs. The
``tdo`` register changes on the falling edge of ``tck``.

Running MBIST
-------------

MBIST tests all 64 macros through the TAP. It stops traffic in every slice
from its start until the next core reset, and it leaves the tables with test
patterns, so you run it only when the block can be taken out of service.

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0b0001. It has no boundary-scan register. Data registers shift from ``tdi``
towards bit 0, and bit 0 leaves on ``tdo`` first. ``tdo`` is driven in all
states, low outside Shift-IR and Shift-DR, so it cannot share a wire with
another TAP's ``tdo``.

.. list-table:: TAP instructions
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
   * - 0x1
     - IDCODE, selected in Test-Logic-Reset
     - 32 bits, 0x1495_0001
   * - 0x8
     - MBIST_CTRL
     - 33 bits, start flag in bit 0 and key in bits 32:1
   * - 0x9
     - MBIST_STATUS
     - 81 bits, running, done and results
   * - 0xF and all other codes
     - BYPASS
     - 1 bit

MBIST_CTRL captures the start flag in bit 0 and zeros in bits 32:1. At
Update-DR the flag takes bit 0 only when bits 32:1 hold the key 0x4D42_5354,
and otherwise nothing changes. MBIST starts on a rising edge of the flag that
the core sees after its reset has ended, so a flag that is already 1 starts
nothing.

Before you start, the core must be out of reset (STATUS bit 2 reads 0),
``test_mode`` must be low and ``clk`` must run. The forwarding stage must go on
taking decisions, because MBIST waits until every decision already accepted
has been taken. The parser needs nothing, since ``dsc_ready`` falls by itself.

.. list-table:: Starting MBIST and reading the result
   :header-rows: 1

   * - Step
     - TAP operation
     - Shifted in, bit 0 first
     - What you see
   * - 1
     - ``tms`` high for five ``tck`` edges, then low
     -
     - Test-Logic-Reset, then Run-Test/Idle. IDCODE is selected and the
       start flag is 0.
   * - 2
     - IR scan
     - 0x8 (MBIST_CTRL)
     - 0b0001 out
   * - 3
     - DR scan of 33 bits
     - bit 0 at 0, bits 32:1 at 0x4D42_5354
     - the flag before the scan in bit 0, zeros in bits 32:1
   * - 4
     - DR scan of 33 bits
     - bit 0 at 1, bits 32:1 at 0x4D42_5354
     - MBIST starts at this Update-DR
   * - 5
     - IR scan
     - 0x9 (MBIST_STATUS)
     - 0b0001 out
   * - 6
     - DR scan of 81 bits, repeated
     - any
     - bit 0 running, bit 1 done. Repeat until bit 1 reads 1.
   * - 7
     - none, read the last scan
     -
     - bit 66 any fail, bits 65:2 the fail flags, and the first failing
       slice (bits 69:67), macro (bits 72:70) and address (bits 80:73)
   * - 8
     - none, apply ``rst_n``
     -
     - the results are cleared, and you must load all tables again

Step 3 matters only when the flag may still be 1 from an earlier run without a
TAP reset since, and it does no harm otherwise. The test itself takes 3,584
core cycles, about 3.3 us or 82 ``tck`` cycles at 25 MHz, after the slices have
emptied, so poll ``done`` rather than wait a fixed time. While ``done`` is 0,
bits 80:2 read 0. The results hold until the next core reset, through any TAP
reset, so you must read them before step 8. The fail flag of slice s, macro m
is bit 2 + 8s + m, and the first-fail fields are valid only when bit 66 is 1.
The macro numbers and the rule for two fails in one cycle are in the interface
document, sections Table-write bus, events and MBIST at the slice, and TAP.
The top's bench runs this sequence in traffic, and ``make sim-mbist-netlist``
runs it on the final netlist with a fault in one macro of each shape.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk`` 1.1 GHz, ``pclk`` 100 MHz
   * - scan shift
     - 1
     - 1
     - ``clk`` and ``pclk`` at 200 MHz from one source, in phase
   * - scan capture
     - 1
     - 0
     - ``clk`` 1.1 GHz, ``pclk`` 100 MHz
   * - MBIST
     - 0
     - 0
     - ``clk`` 1.1 GHz, started through the TAP

The test pins are ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en`` and
``test_mode``. Chain i runs from ``scan_in[i]`` through a share of the top's
``pclk`` flops, the lockup latch ``scan_lockup_apb_i``, a share of the top's
``clk`` flops and the lockup latch ``scan_lockup_core_i``, into slice i's
chain, which ends in the slice's lockup latch ``scan_lockup`` ahead of
``scan_out[i]``. The lockup latches are transparent while their clock is low.
``scan_en`` opens every clock gate. With ``test_mode`` high the SRAMs are
disabled and bypassed, so no unknown SRAM output reaches a chain, and the MBIST
start flag seen by the core is held at 0. The TAP's 103 flops are not on the
chains and take no part in a scan test.

.. list-table:: Scan chains (``make checks``, runs ipp_top-8 and ipp_slice-5)
   :header-rows: 1

   * - Chains
     - Flops of the top
     - Flops of the slice
     - Length
     - Lockup latches
   * - 0 to 2
     - 422
     - 4,267
     - 4,689
     - 3
   * - 3 to 7
     - 421
     - 4,267
     - 4,688
     - 3

The chains hold 37,507 flops and differ by 0.02%, against the specification's
2%. One load or unload takes 4,689 shifts, 23.4 us at 200 MHz. The kit's scan
flops have an inverted output only, so a chain can pass its data inverted.
``make sim-scan-top`` shifts a pattern through each chain of the final
netlist and prints each chain's length and polarity.

``make scan-description`` writes the scan description of the final netlists
(``build/handoff/ipp_top.scan``). It is plain text with one record a line,
and its header lines name the fields. The ``mode`` and ``hold`` records give
the pins and clocks of shift and capture, the ``port`` records the tester's
delays on ``scan_in`` and ``scan_out``, and each ``chain`` record the chain's
pins, its length in shift cycles and its number of elements. The ``element``
records that follow list each element in shift order, from position 0 next
to ``scan_in``, with its instance path (slice elements as ``u_slice3/...``),
cell, output pin, clock, active edge or open level, and whether its output is
the complement of the bit it holds. Every scan flop drives the chain from QN,
so a chain with an odd number of flops returns its input inverted (chains 0
to 2). The lockup latches are open while their clock is low, so they add no
shift cycle. Hold ``tck`` low through a scan test, so that the TAP, which no
chain passes, keeps its state. ``make sim-scan-order`` loads patterns derived
from the description into the final netlists, reads every element by name
and compares every bit at ``scan_out``, so that the order and polarity that
the description gives are those in which a pattern comes out.

Power and IR drop
-----------------

The block has one supply, VDD and VSS. Its signals use M1 to M7, and M8 and
M9 carry only its power mesh (2.0 um straps on M8 and 2.2 um on M9, one pair
every 6.48 um), so you must leave all layers over the block to it.

The power workload is the heavier of full-rate all-routed 80-byte traffic and
MBIST on all 64 macros, each measured on the final layouts.

.. list-table:: Power (mW, power record)
   :header-rows: 1

   * - Level
     - Traffic
     - MBIST
   * - ``ipp_slice``
     - 32.99
     - 30.77
   * - ``ipp_top``, slices at their traffic figure
     - 278.48
     - 276.25
   * - the top's own logic
     - 14.55
     - 12.31

Traffic is the heavier at both levels and is the workload. The SRAMs draw
about 3.1 mW a macro in either workload, by their Liberty.

The limit on static IR drop is 3% per rail at 1.25 times the workload, taken
from the bumps. The drops of the two levels add at a slice's cells. Sign-off
measures each level at the workload, and static drop scales with current, so
the figures at 1.25 times the workload below are the measured ones scaled by
1.25 (``scripts/check_ir_budget.py``). Percentages are of 0.7 V.

.. list-table:: Static IR drop (%)
   :header-rows: 1

   * - Rail
     - Top at the workload (ipp_top-8)
     - Slice at the workload (ipp_slice-5)
     - Sum at the workload
     - Sum at 1.25 times the workload
     - Limit at 1.25 times
   * - VDD
     - 1.568
     - 0.414
     - 1.982
     - 2.478
     - 3.0
   * - VSS
     - 1.333
     - 0.359
     - 1.692
     - 2.115
     - 3.0

Of the 2.4% that the limit leaves at the workload, the top's own limit is
1.8% and the slice's 0.6%, and both levels meet theirs. The margin at 1.25
times the workload is 0.52% on VDD and 0.89% on VSS.

The analysis assumes this bump plan and feed, which your package must match:

- Bumps are 16 um pads on a 50 um grid, 10 columns by 5 rows (50 bumps),
  centred on the die. The first stands at (25.6, 24.1) um from the die's
  lower left corner.
- VDD and VSS alternate in both directions. Column i and row j, counted from
  0 at the lower left, carry VDD where i + j is even, 25 bumps of each net.
- Each pad feeds each M9 strap of its net whose centre lies under it, at
  points every 2 um along the strap's 16 um under the pad, 520 points for VDD
  and 480 for VSS.
- The supply is ideal at those points. The drop in your package and supply up
  to the bumps is outside the budget above.

The floorplan generator (``flow/floorplan_top.py``) places the bumps and
writes the feed points, which the sign-off configuration of the top copies.

Hand-off
--------

``make handoff`` gathers the views of both levels from their layouts of
record into ``build/handoff/LEVEL/``, where LEVEL is ``ipp_slice`` or
``ipp_top``, and lists each file with its size and SHA-256 in
``build/handoff/MANIFEST.txt``. It rebuilds no layout. The slice's layout of
record is its final stage (``make LEVEL=ipp_slice final views``) and the top's
its ECO stage (``make LEVEL=ipp_top eco``). Nothing under ``build/`` is
committed.

.. list-table::
   :header-rows: 1

   * - View
     - Contents, for each level
     - Where it comes from
   * - GDS
     - the layout. The top's has the eight slices merged.
     - the final stage of the slice, the ECO stage of the top
   * - LEF
     - the abstract, with the die's outline and every port
     - the slice's views target, and ``make handoff`` for the top
   * - Liberty
     - timing views at SS, FF and TT, one file for each corner, timed at the
       block's pins, with the block's 5% derate inside the setup and hold
       checks and none on the delay arcs, which your run must derate. The
       top's views read the slice's view of the same corner.
     - written one corner a session, from the layout constraints without
       their input drivers, by the slice's views target and by
       ``make handoff`` for the top
   * - netlist
     - the final Verilog netlist, in which the top instantiates
       ``ipp_slice``
     - the final stage of the slice, the ECO stage of the top
   * - SPEF
     - the parasitics. The kit has one set of extraction rules, so one file
       serves every corner.
     - the same stages
   * - SDC
     - the constraints of each mode (``func``, ``shift``, ``capture``,
       ``mbist``), with the port budgets written against the reference
       register that the routed tree gives at SS in the flow's extraction.
       Sign-off picks its reference at each corner from its own extraction,
       so your timing run of the block alone can read the port paths a few
       ps apart from the run records.
     - ``make handoff``, from the level's constraints read on its final
       database
   * - database and DEF
     - the layout tool's database and the same layout as DEF, for tools that
       do not read the database
     - the same stages

Each Liberty view describes its block at its pins alone. The slice's views
hold the setup and hold checks of its inputs against ``clk``, the delays from
``clk`` to its outputs, its clock tree delays and its pin loads and limits.
They leave out every path inside the slice, the SRAMs' included, which the
slice's own sign-off run covers. The top's views are made the same way from
the routed top, with each slice read through the slice's view of the same
corner. Paths inside the slices therefore enter them only at the slice pins,
and the top's own internal paths are left out, the crossings between ``clk``,
``pclk`` and ``tck`` among them. Both levels' views come from the layout
constraints, which time every mode at once at the functional clocks and leave
``scan_en`` and ``test_mode`` untimed, so the views have no check at those two
pins, and there is one view for each corner, not one for each mode. Clock
reconvergence pessimism between your clock tree and the block's cannot be
removed through a model, and power is not modelled.

These items come with the views:

.. list-table::
   :header-rows: 1

   * - Item
     - Contents
     - Where it comes from
   * - scan description
     - order, length and polarity of each chain, with the test protocol
     - ``make scan-description`` (``build/handoff/ipp_top.scan``), checked
       by ``make sim-scan-order``
   * - spine pin order
     - the slice's spine pins west to east, with layer and position, and
       the top net and register at each of the eight instances
     - ``doc/spine_pins.txt``, which ``make spine-pins`` writes from the
       slice's LEF and the top's final layout
   * - simulations
     - scan shift through every chain, and MBIST with no fault and with a
       fault in one macro of each shape, on the final netlists
       (``make sim-all``)
     - pass (netlist simulations record)
   * - sign-off reports
     - the whole sign-off run of each level, with excerpts in the run records
     - SIGNOFF PASS at both levels (ipp_slice-5, ipp_top-8)
   * - flat timing
     - both levels timed as one netlist (``make flat``)
     - setup +21.1 ps at SS and hold +13.0 ps at FF in every mode
       (ipp_top-8)

Release 1.1
-----------

Release 1.1 adds drop reason 7 (the source MAC is a group address), which
the forwarding stage must accept like any other drop reason. Nothing else
changes at the ports: latency, rate, ready rule, pins, pin order, outline,
clock tree and power grid are those of release 1.0, and so are the port
budgets and clock insertion given above.

``make handoff-srcmac`` gathers the release 1.1 views into
``build/handoff-1.1/`` in the same form as release 1.0's, from the ECO
layouts (``make eco-all``), and ``make handoff-check-srcmac`` checks them.
The slice's LEF is byte for byte release 1.0's. Besides the scan
description and the spine pin order, which equal release 1.0's, the folder
holds the list of each level's spare cells (``ipp_slice_spares.txt`` and
``ipp_top_spares.txt``: name, cell, place, orientation and tie net),
written by ``scripts/spare_list.py``.

The spares are for a later change in metal alone. Each cluster has two
NAND2, two NOR2, two inverters, a buffer, an AO22 with an inverter as a 2:1
multiplexer (the library has none), an AO21, an OA21, an AO22, an OA22 and
a plain flip-flop, all RVT, with every input on the cluster's tie cell and
every output open. The slice has 10 clusters (140 spares and 10 ties) and
the top 15 (210 spares and 15 ties), one in each of the six channels
between slices and the rest spread over the spine and margins. The spares
carry a do-not-touch flag, which the change that wires one must clear. The
spare flip-flops have clock and D tied low and stand outside the scan
chains; the chain check counts them apart.

Release 1.2
-----------

Release 1.2 gives drop reason 7 to a first pass with a group source MAC
that finds no matching port-VLAN way, where release 1.1 gave drop reason 1.
Error 8 still wins. The ports, timing, layouts but the slice's metal, and
the hand-off's form are release 1.1's (``make handoff-srcfirst``, in
``build/handoff-1.2/``); the slice's spare list marks the ten spares that
the change used.

Release 2.0
-----------

Release 2.0 is release 1.2's function on a smaller die. Ports, pin edges,
pin order along each edge, clocks, modes, latency, rate, register map and
test protocol are release 1.2's; the layouts, the outline, the bump plan,
the supply grid and the clock insertion are new. Its top carries the mends
of the APB slave and the TAP (interface document, sections APB reset and
TAP), so take the hand-off built from the mended sources, not that of the
release run of commit ``46f14a8``. Take every view from the
release 2.0 hand-off (``make handoff-compact``, in ``build/handoff-2.0/``),
which has the same form as release 1.0's above, with the scan description,
the spine pin order and both levels' spare lists. The spine pin order is
``doc/spine_pins_compact.txt`` (``make spine-pins-compact``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 2.0
   * - top die
     - 501.228 x 248.13 um
     - 439.884 x 222.21 um (97,747 um2, 1.98:1)
   * - slice die
     - 111.348 x 100.98 um
     - 96 x 88 um
   * - bumps
     - 10 x 5, first at (25.6, 24.1) um
     - 9 x 5 = 45, first at (19.942, 11.105) um from the die's lower left,
       on the same 50 um grid; VDD where column plus row is even (23 VDD,
       22 VSS)
   * - feed points
     - 520 VDD, 480 VSS
     - 472 VDD, 432 VSS, every 2 um along each M9 strap of the bump's net
       under its 16 um pad
   * - M8 and M9 mesh
     - 2.0 and 2.2 um straps, a pair every 6.48 um
     - the same
   * - slice straps
     - M5 and M6 every 5.4 um
     - M5 and M6 every 2.7 um

Both levels keep signals on M1 to M7 and the power mesh alone on M8 and M9,
so you must leave all layers over the block to it. The static drop that
the sign-off runs measure at the workload is 1.048% (VDD) and 1.230% (VSS)
at the top and 0.164% and 0.150% in the slice (runs ipp_top_compact-2 and
ipp_slice_compact-1); ``make checks-compact`` adds them at 1.25 times the
workload against the same 3% a rail. Power is that of release 1.2 within
0.1%: 33.08 mW a slice and 278.69 mW for the top in traffic.

Release 2.1
-----------

Release 2.1 is release 2.0's die with the core clock at 833 ps (1.2 GHz).
Ports, pin edges and order, bumps, supply grid, modes, latency in cycles,
register map and test protocol are release 2.0's. The top's port budgets
stay as given in ps (364 ps in, 409 ps out at the core-clock ports, APB at
half its period), so your descriptor and decision links keep their
release 2.0 timing in ns while the cycle shrinks by 76 ps. Capture and
MBIST run at 833 ps, shift at 5 ns, ``pclk`` at 10 ns and ``tck`` at 40 ns.
Take every view from the release 2.1 hand-off (``make handoff-fast``, in
``build/handoff-2.1/``), whose per-mode constraints set the 833 ps period.
The spine pin order is ``doc/spine_pins_fast.txt``; the pins and their
order are release 2.0's, the nets that reach them the grade's own.

Power in the locked traffic rises to 36.01 mW a slice and 303.89 mW for the
top (runs ipp_slice_fast-1 and ipp_top_fast-2), and the static drop to
1.140% (VDD) and 1.339% (VSS) at the top and 0.174% and 0.136% in the
slice. All-routed 64-byte traffic and all-macro MBIST draw no more
(``make power-fast``), so ``make checks-fast`` adds the two levels at 1.25
times the locked workload: 1.643% and 1.844% against 3%.

The grade's top is not signed off. The locked top bench's ``resets`` run
stops at 833 ps on the bench's own window check, because its APB
sequences take more core cycles than the locked update stream leaves
them, so do not integrate release 2.1 until a release run of it passes.
