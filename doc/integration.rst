Mousebird-IPP integration notes
===============================

``ipp_top`` is delivered as a hard block of about 557 x 270 um in ASAP7. It
takes parser descriptors on its west edge and gives decisions to the
forwarding stage on its east edge, one valid/ready link of each kind for each
of the eight ingress pipelines. APB, the TAP, the scan pins, ``clk`` and
``rst_n`` are on the south edge. The port protocols, formats and registers are
in the interface document (Mousebird-IPP interface), and the design behind
them in the specification (Mousebird-IPP specification).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - What you provide
   * - ``clk``
     - core clock, 1.1 GHz (909 ps), and 200 MHz during scan shift
   * - ``rst_n``
     - core reset, active low, synchronous to ``clk``, of any length (the
       block stretches it to at least 32 cycles)
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``, and 200 MHz in phase with
       ``clk`` during scan shift
   * - ``apb_presetn``
     - APB reset, active low, synchronous to ``pclk``
   * - ``tck``
     - TAP clock, up to 25 MHz, asynchronous to both

Both reset inputs are sampled as synchronous signals, so you must drive each of
them from a synchronizer in its own clock domain. Each reset acts alone, and you
can apply any one of them while the others run.

There is no TRST. The TAP comes up in a random state, which starts no MBIST,
and you must reset it by holding ``tms`` high for at least five rising edges
of ``tck`` before you first use it.

Bring-up
--------

1. Start ``clk``, ``pclk`` and ``tck``, with ``test_mode`` and ``scan_en``
   low.
2. Assert ``rst_n`` and ``apb_presetn``, then release them.
3. Reset the TAP through ``tms``.
4. Poll STATUS until bit 2 (core in reset) reads 0. An access that needs the
   core gets PSLVERR until then.
5. Write every word of every table.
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
   since the last write need not be written again.
3. Write 1 to TW_CMD.

Leave the parity bits at any value, because the slices generate them. The
gateway-MAC table has 128 words and uses address bits 6:0. A full load is
4 x 256 (port-VLAN ways) + 2 x 256 (bridge domains) + 256 (interfaces) + 128
(gateway MACs) = 1,920 writes.

A bridge-domain entry takes two writes. Write code 5 (the upper half) first and
then code 4 (the lower half). Code 5 only loads a holding register, and the
entry changes as a whole at the code 4 write.

You can write tables while traffic runs. Each lookup sees either the whole old
entry or the whole new one, and the two passes of a routed packet can see the
old entry and then the new one.

A core reset ends a pending write. STATUS bit 1 (aborted) then reads 1, and
the write may have reached some slices and not others. Clear the bit by
writing 1 to it, and repeat the write. After an aborted bridge-domain write,
repeat both writes, code 5 and then code 4. Writes to the staging registers or
TW_CMD while busy, and a TW_CMD start during core reset, complete with PSLVERR
and have no effect.

Counters
--------

Each slice has five 32-bit event counters (bridged, routed, dropped, parity
error, backpressure cycles) that wrap and are cleared by a core reset. A read
takes wait states and returns a value from one core edge. The addresses are in
the interface document, section APB registers.

Running MBIST
-------------

MBIST tests all 64 macros through the TAP. It stops traffic in every slice
from its start until the next core reset, and it leaves the tables with test
patterns, so you run it only when the block can be taken out of service.
``test_mode`` must be low.

1. Load the instruction register with 0x8 (MBIST_CTRL).
2. Shift in 33 bits, bit 0 first, with bit 0 at 0 and bits 32:1 at the key
   0x4D42_5354, and pass Update-DR.
3. Shift in the same key with bit 0 at 1, and pass Update-DR. MBIST starts on
   this rising edge of the flag.
4. Load the instruction register with 0x9 (MBIST_STATUS) and shift out its 81
   bits until ``done`` (bit 1) reads 1.
5. Read the results: any fail (bit 66), the 64 fail flags, and the first
   failing slice, macro and address.
6. Apply a core reset, then write every table again.

Step 2 is needed because MBIST starts only on a rising edge of the flag, and a
flag left at 1 by an earlier run starts nothing. A write without the key
changes nothing. MBIST waits until every decision already accepted has been
taken, so the forwarding stage must go on taking decisions. The test itself
takes 3,584 core cycles, about 3.3 us or 82 ``tck`` cycles at 25 MHz. The core
reset in step 6 clears the results, so you must read them first. A table write
started during MBIST stays pending and ends as aborted at that reset.

The fail flag of slice s, macro m is at bit 2 + 8s + m of MBIST_STATUS. Macros
0 to 3 are the port-VLAN ways, 4 and 5 the bridge-domain halves, 6 the
interfaces and 7 the gateway MACs.

The TAP has a 4-bit instruction register that captures 0b0001, IDCODE
0x1495_0001 and BYPASS, and no boundary-scan register.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget at the block's pins
   * - ``dsc_valid[7:0]``, ``dsc_data[1023:0]``
     - west
     - ``clk``
     - input delay up to 364 ps
   * - ``dsc_ready[7:0]``
     - west
     - ``clk``
     - output delay up to 409 ps
   * - ``dec_valid[7:0]``, ``dec_data[511:0]``
     - east
     - ``clk``
     - output delay up to 409 ps
   * - ``dec_ready[7:0]``
     - east
     - ``clk``
     - input delay up to 364 ps
   * - ``apb_*``
     - south
     - ``pclk``
     - 5 ns (half the period) in and out
   * - ``rst_n``, ``apb_presetn``, TAP, scan and test pins
     - south
     - own clock or none
     - set by the constraints, with the reasons in the constraints document

Minimum delays are 0. The delays count from the mean clock arrival at the
block's port registers, which lie within 30 ps of their mean, so the block's
clock insertion delay from ``clk`` must be taken from its timing views.
Slice s uses bits 128s+127 to 128s of ``dsc_data`` and 64s+63 to 64s of
``dec_data``.

``dsc_ready`` is a register, and a high ``dsc_ready`` grants the next edge to
the parser. The descriptor path has no register in the top, so the parser sees
the slice directly. ``dec_ready`` may fall in any cycle, and a decision then
holds until it is taken.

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

There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``, of about 5,400
flops each (estimate), to be balanced within 2%. Each chain passes through the
APB and core domains of the top and through slice i, with lockup latches at
every crossing. ``scan_en`` opens every clock gate. With ``test_mode`` high the
SRAMs are disabled and bypassed, so no unknown SRAM output reaches a chain. The
TAP is not on the chains and takes no part in a scan test.

Power and bumps
---------------

The block has one supply, VDD and VSS. Its signals use M1 to M7, and M8 and
M9 carry only the power mesh. Bumps sit on a 50 um grid over the whole block,
VDD and VSS alternating, about 55 in all. Their positions come with the
hand-off.

The limit on static IR drop is 3% per rail at 1.25 times the heavier of
full-rate all-routed traffic and MBIST on all 64 macros, taken from the bumps.
The drop in your package and supply up to the bumps is outside this budget.
Each active macro is taken at 3 mW, so MBIST puts 192 mW in the macros alone.

The block is to be signed off in all four modes at the SS corner (0.63 V,
100 C) and the FF corner, and its timing views cover both corners.

Hand-off
--------

The Makefile builds the views below from a clean checkout
(``make LEVEL=ipp_slice final views``, then ``make LEVEL=ipp_top eco``); they
land under ``build/`` and are not committed.

.. list-table::
   :header-rows: 1

   * - Item
     - Contents
     - Status
   * - GDS
     - ``ipp_top`` with the eight ``ipp_slice`` instances merged
       (``build/ipp_top/eco/ipp_top.gds``)
     - built
   * - LEF
     - abstract of ``ipp_top``
     - not built yet; the slice's abstract is built
   * - Liberty
     - timing view of ``ipp_top``, one for each corner (SS, FF)
     - not built yet; the slice's views for SS, FF and TT are built
   * - netlist
     - final Verilog netlist of ``ipp_top`` and ``ipp_slice``
     - built
   * - SPEF
     - parasitics of both levels; the kit has one set of extraction rules,
       so one file serves every corner
     - built
   * - SDC
     - constraints for each mode (func, shift, capture, mbist), in
       ``constraints/``
     - committed
   * - scan description
     - order, length and polarity of each chain, as ``make checks`` and
       ``make sim-scan`` print them
     - printed, no file of its own yet
   * - simulations
     - scan shift through every chain and MBIST with forced faults, both on
       the final netlist (``make sim-all``)
     - pass
   * - spine pin order
     - order of the slice's pins on its spine edge
     - in the slice's LEF, no list of its own yet
   * - sign-off reports
     - the whole sign-off run of each level, with excerpts under ``runs/``
     - the slice passes; the top passes every check but IR drop
