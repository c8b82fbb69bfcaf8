Mousebird-IPP specification
===========================

Mousebird-IPP is the ingress decision stage of a 3.2 Tb/s EVPN leaf switch.
It contains eight identical slices, one for each 400 Gb/s ingress pipeline,
and the top logic that serves them. A slice takes a 128-bit parsed-header
descriptor from the parser, finds the bridge domain of its port and VLAN,
decides whether the packet is bridged or routed (symmetric IRB), and returns a
64-bit decision to the forwarding stage. The block is built in ASAP7 for a
core clock of 1.1 GHz at SS, 0.63 V and 100 C.

The slice is hardened once as ``ipp_slice`` and placed eight times in
``ipp_top`` as ``u_slice0`` to ``u_slice7``. The top holds the APB slave, the
table-write broadcaster, the event counters, the decision skids, the IEEE
1149.1 TAP and the MBIST sequencer.

What you see at the ports and registers is given in the interface document
(Mousebird-IPP interface), and you verify the block from it. This document
gives the design behind those ports. Where the two differ, the interface
document holds.

The RTL is frozen at commit ``ecb0b15``, the last that changed ``rtl/``. A
later RTL change needs a reason from a sign-off report, a review row or a
failing test, and is listed in the review table with that reason.

Normal operation
----------------

A descriptor accepted by a slice makes a first pass through the pipeline. The
slice hashes the port and VLAN into an 8-bit index, reads the four port-VLAN
ways at that index and takes the way whose port and VLAN match. That way names
the bridge domain, whose entry holds the VNI, the flood and learn flags and,
when IRB is enabled, a gateway index and an interface index. The destination
MAC is then compared with the bridge domain's gateway MAC. A miss bridges the
packet, and its decision leaves after the first pass. A hit routes it. The
interface entry gives the VRF, its transit bridge domain and its L3 VNI, and
the descriptor recirculates for a second pass that reads the transit bridge
domain's entry. The decision rules and reason codes are in the interface
document, section Decision rules.

An arbiter at the head of the pipeline gives one slot a cycle to a new
descriptor, a recirculated one or a table write. Decisions leave each slice in
the order in which their descriptors were accepted.

Throughput
~~~~~~~~~~

At 400 Gb/s a 64-byte packet takes 84 bytes of line time (preamble and gap
included), so one arrives every 1.68 ns, or 1.848 core cycles. An 80-byte
packet (100 bytes of line time) arrives every 2.2 cycles. A slice makes one
pass a cycle and a routed packet needs two, which gives these rates:

.. list-table::
   :header-rows: 1

   * - Traffic
     - Passes offered a cycle
     - Result
   * - all bridged, any size
     - at most 1 / 1.848 = 0.541
     - full rate
   * - all routed, 80 bytes
     - 2 / 2.2 = 0.909
     - full rate
   * - all routed, 71 bytes (91 bytes of line time)
     - 1.0
     - full rate, the shortest routed packet that reaches it
   * - all routed, 64 bytes
     - 2 / 1.848 = 1.082
     - 0.5 packets a cycle (92% of line rate) once the recirculation buffer
       is full

The benches measure the rate and latency with these ``FIGURE`` lines, at both
levels. The top prints its worst slice. The sign-off limits carry them as goals
with the prefix ``bench_``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Bound
   * - ``bridged64_line_rate_pct``
     - all-bridged 64-byte packets offered at line rate, time of the offered
       arrivals over the time until the last is accepted, in percent
     - at least 99.9
   * - ``routed80_line_rate_pct``
     - the same for all-routed 80-byte packets
     - at least 99.9
   * - ``bridged_latency_cycles``
     - longest time from the accepting edge to the edge at which the decision
       is taken, idle pipeline, ``dec_ready`` high
     - at most 13
   * - ``routed_latency_cycles``
     - the same for routed packets
     - at most 26

The routed 80-byte run is also the workload whose activity gives the power.

Slice pipeline
--------------

One pass enters the pipeline each cycle, and a pass never stalls once it has
been admitted. Every SRAM read is launched from a register and captured in a
register next to the macro, so each macro-to-logic wire has a full cycle of
909 ps. This covers the three dependent reads of a pass (port-VLAN, bridge
domain, gateway MAC). Edges count from the edge that accepts the descriptor.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 0
     - descriptor into the pin register
   * - 1
     - arbiter's choice and the 8-bit hash index, shared by the four ways
   * - 2
     - port-VLAN ways 0 to 3 sample the index
   * - 3
     - port-VLAN read data, next to the macros
   * - 4
     - key compare in the four ways, parity, selected bridge domain
   * - 5
     - both bridge-domain halves sample the address
   * - 6
     - bridge-domain read data, whose gateway and interface index fields drive
       the next macros directly
   * - 7
     - gateway-MAC and interface macros sample their addresses
   * - 8
     - gateway-MAC and interface read data
   * - 9
     - MAC compares, parity, route or bridge
   * - 10
     - decision into its output-queue entry, or the recirculation entry
   * - 11
     - slice output register, ``dec_valid`` rises at the slice
   * - 12
     - decision taken at the slice and loaded into the top's skid
   * - 13
     - decision taken at the top's port

The second pass of a routed packet carries its transit bridge domain, VRF and
L3 VNI. It skips the port-VLAN lookup and the gateway compare and reads the
transit bridge domain's entry. An empty recirculation buffer is bypassed, so
the second pass loads the edge-1 register at edge 11 and runs ten edges
behind the first pass. Its decision is taken at edge 22 at the slice.

.. list-table:: Latency with an idle pipeline and ``dec_ready`` high
   :header-rows: 1

   * - Level
     - Bridged
     - Routed
   * - slice port
     - 12
     - 22
   * - top port
     - 13
     - 23
   * - bound at the top
     - 13
     - 26

The bridged decision meets its bound with no cycle to spare. A change to the
stage list must keep these counts, and the benches must check the exact values
at both levels.

Arbiter and ready rule
----------------------

The parser cannot buffer. ``dsc_ready`` is therefore a register, and a high
``dsc_ready`` grants the next edge to the parser. The top adds no register on
the descriptor or ready path. Each cycle the arbiter gives the slot, in this
order, to

1. a table write that has waited 16 cycles,
2. the descriptor in the pin register,
3. the oldest recirculated descriptor,
4. a table write.

The block implementation specification puts recirculated descriptors first. A
slot already granted to the parser cannot be taken back, so recirculated
descriptors come first among the slots the parser leaves, and ``dsc_ready``
falls before the recirculation buffer runs short.

Let ``held`` be 1 while the pin register holds a descriptor after an edge.
That edge loads ``dsc_ready`` high exactly when all of these hold:

- at least 2 + ``held`` recirculation entries are free,
- at least 1 + ``held`` output-queue entries are free,
- no table write has waited 16 cycles,
- ``bist_hold`` is low,
- the slice is out of reset.

The two recirculation entries cover a first pass that returns in the next
cycle and a slot that a forced table write takes from the recirculated
descriptors. The ``held`` term covers a descriptor that has already been
granted, because it takes a slot ahead of the recirculated ones. Once
``dsc_ready`` is low, recirculated descriptors take every free slot, so the
buffer drains at least as fast as first passes return. The RTL must assert
that the occupancy of the buffer never exceeds ``RECIRC_DEPTH`` and that the
output queue never overflows.

Recirculation buffer
--------------------

Routed first passes wait in the recirculation buffer for their second pass,
oldest first. Its depth is the parameter ``RECIRC_DEPTH``, allowed from 4 to
12, and it is the main area lever of the slice. It is set to 12. The first
full-size synthesis gave 9,837, 10,270 and 10,600 cells at depths 4, 8 and 12,
all far below the planned 24,000, and 12 comes nearest.

The depth does not set the rate. At 80 bytes first passes return at 0.455 a
cycle while the parser leaves 0.545 of the slots free, so the buffer stays near
empty at any allowed depth. The depth sets how long a burst of routed packets
shorter than 71 bytes runs before the parser sees backpressure. At 64 bytes
the buffer gains 0.541 - 0.459 = 0.08 entries a cycle once first passes start
to return, ten cycles after the burst begins. At depth 4 about one entry
fills before the ready rule lowers ``dsc_ready``, roughly 20 cycles into the
burst. At depth 12 the 16-entry output queue fills first, because every
buffered first pass and every descriptor accepted after the oldest of them
holds a queue entry, so the buffer never fills (the count is in the design
review, under surviving mutants). In the bench runs and in the mutant probes
recorded there it held at most 8 entries.

Output queue and decision skids
-------------------------------

Each accepted descriptor takes the next entry of a 16-entry output queue. The
pass that finishes the packet writes that entry (for a routed packet, its
second pass), and the head leaves only when it has been written. Decisions
therefore leave in acceptance order and carry no tag. No pass is dropped or
stalled when ``dec_ready`` falls. The queue fills instead, and ``dsc_ready``
falls when it runs short.

The depth follows from the packets in flight at full rate for the longest
latency, plus the skid:

.. list-table::
   :header-rows: 1

   * - Term
     - Entries
   * - packets in flight: an entry is held from acceptance until the decision
       enters the output register, at most 22 cycles, at one packet every
       1.848 cycles (22 / 1.848 = 11.9)
     - 12
   * - entries the ready rule keeps free (1 + ``held``)
     - 2
   * - the skid's two entries, so that a stall of the forwarding stage that
       fills the skid does not lower ``dsc_ready`` at once
     - 2
   * - total
     - 16

Each slice's decision port feeds a two-entry skid in the top's east margin,
next to the ``dec_*`` pins. The skid takes the top's ``dec_ready`` a few
microns from its pin and returns a registered ready to the slice, so no
combinational path crosses the die. The second entry holds the decision that
arrives in the cycle the registered ready falls. The skid adds one cycle. The
slice uses its own ``dec_ready`` in the cycle it arrives, and only on the
output register's load and the queue's read pointer.

Table writes
------------

Software stages a write (table code, address and 64-bit data) in the APB
registers and starts it with TW_CMD. The request crosses to the core through a
handshake, and the broadcaster sends it on the ``tw_*`` bus, through registers
in the spine, to all eight slices at once. It sends one write at a time and
keeps STATUS busy until all eight slices have answered on ``tw_ack``.

In each slice the write runs as a pass of its own. It takes a slot like a
descriptor and writes its macro at the edge where a lookup samples that macro
(edge 2 for the port-VLAN ways, 5 for the bridge domains, 7 for the gateway
MACs and interfaces). Every pass that took an earlier slot therefore sees the
old entry, and every pass that took a later slot sees the new one. The two
passes of a routed packet take separate slots, so a write can fall between
them. The first pass then sees the old entry and the second the new one.

A write takes a slot that the parser and the recirculated descriptors leave.
After 16 cycles of waiting it lowers ``dsc_ready`` and takes the next slot
ahead of the recirculated descriptors, so writes finish under any traffic. The
worst case is 16 cycles of waiting, a slot at the next edge or the one after,
six edges to the gateway and interface macros and one for the answer, about
25 cycles against the 30 cycles that the interface document gives for
``tw_ack``.

These rules hold for writes:

- A bridge-domain entry spans two macros. A write of code 5 only loads a
  64-bit holding register in each slice, and a write of code 4 writes its own
  word to the lower half and the holding register to the upper half in one
  pass. A lookup sees either the whole old entry or the whole new one, and
  software writes code 5 before code 4.
- A core reset ends a pending write. STATUS busy falls and the aborted bit
  rises, because the write may have reached some slices and not others.
  Software repeats the write.
- A write started while MBIST runs stays pending until the core reset that
  follows MBIST, and then ends as aborted.

Parity and formats
------------------

Every 32-bit half-word of every entry carries even parity in its top bit. The
slice generates parity on every write and ignores the values written there.
Lookups check it

- in all four port-VLAN ways on every first pass, whether or not the way
  matches,
- in both bridge-domain halves on every pass that reads them,
- in the gateway-MAC and interface entries only where the decision rules read
  them.

A parity error ends the packet with an error decision and its reason code, and
counts as a parity event. Random contents after power-up and the inverted
parity that MBIST leaves both read as parity errors, so software must write
every word of every table after power-up and after MBIST, before traffic
starts.

.. list-table:: Tables of a slice
   :header-rows: 1

   * - Table
     - Code
     - Macros
     - Words
   * - port-VLAN ways 0 to 3
     - 0 to 3
     - 4 x ``fakeram7_256x32``
     - 256 each
   * - bridge domain, lower and upper half
     - 4, 5
     - 2 x ``fakeram_256x64``
     - 256
   * - interface
     - 6
     - 1 x ``fakeram_256x64``
     - 256
   * - gateway MAC
     - 7
     - 1 x ``fakeram7_128x64``
     - 128

The descriptor, decision and entry formats are in the interface document,
sections Descriptor port, Decision port and Tables and parity.

Events and counters
-------------------

Each slice raises five events. Bridged, routed, dropped and parity error pulse
once for each decision of that action as it enters the output queue, and
backpressure is high in each cycle with ``dsc_valid`` high and ``dsc_ready``
low. The top registers each event once and counts it in a 32-bit counter that
wraps, 40 counters in all, placed in the channels next to their slices. A
counter read crosses to the core through a handshake. The core copies the
counter into a held register and the APB slave answers with wait states, so a
read returns the value at one edge, never a mix of two. A core reset clears
the counters.

Top units and clock domains
---------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Placed in
     - Work
   * - APB slave
     - ``pclk``
     - south centre
     - register map, table-write staging, counter reads
   * - broadcaster
     - ``clk``
     - spine
     - one table write at a time to all slices, collects ``tw_ack``
   * - event counters
     - ``clk``
     - channels between slices
     - five 32-bit counters a slice
   * - decision skids
     - ``clk``
     - east margin
     - two entries a slice
   * - reset staging
     - ``clk``
     - south centre and spine
     - stretches and stages the core reset
   * - TAP
     - ``tck``
     - south centre
     - 1149.1 controller, MBIST control and status
   * - MBIST sequencer
     - ``clk``
     - spine
     - March C- and the parity element on ``bist_*``

``clk``, ``pclk`` and ``tck`` are asynchronous to each other in every mode
but shift. Every crossing is a handshake through the two-flop synchronizer
wrapper, with multi-bit data held stable and qualified by the synchronized
request. The crossings are the table-write request and its answer, the counter
read, the core-in-reset indication (STATUS bit 2), the MBIST start flag, and
MBIST done with its results. The constraints bound the delay of each crossing
rather than cutting it, as the constraints document explains.

The APB register map is in the interface document, section APB registers.
Registers of the APB slave answer with no wait state. A counter read waits for
the core, and accesses that need the core complete with PSLVERR while the core
is in reset.

Resets
------

Each of the three resets acts alone and is synchronous to its own clock. No
port completes a transfer at an edge at which the logic behind it is in reset.
There is no TRST.

Core reset
~~~~~~~~~~

The top samples ``rst_n`` in reset stage 0 and stretches every core reset,
however short, to at least 32 cycles with a 5-bit counter that is cleared
while stage 0 is low. The stretched reset enters stage 1 and passes through
stages 2 to 6 along the spine:

.. list-table::
   :header-rows: 1

   * - Reset stages
     - Hold in reset
   * - 2, 3 or 4 low
     - the top's port registers (``dec_valid`` of the skids)
   * - 3 low
     - every slice (through its ``rst_n``), the skids, the counters
   * - 6 low
     - the broadcaster and the MBIST sequencer

Each slice samples its ``rst_n`` in its own stage 1, which stages 2 and 3
follow. Its port registers (``dsc_ready`` and ``dec_valid``) are held in reset
while any of these three stages is low, and the rest of the slice while stage 2
is low. The ports therefore fall one edge before the logic they guard and rise
one edge after it. The broadcaster leaves reset after the slices, so it never
sends a write that a slice cannot answer. The resulting edges at the ports of
both levels are in the interface document, section Resets.

A core reset clears the pipelines, output queues, recirculation buffers,
skids, counters, the broadcaster, the MBIST sequencer and its results, and
ends a pending table write as aborted. It leaves the tables alone. Descriptors
in the pipeline are lost and give no decision.

APB reset
~~~~~~~~~

``apb_presetn`` clears the APB slave, its staging registers and the aborted
bit. A write already handed to the core finishes in every slice, and busy then
falls. The reset never cuts a handshake in the middle. A write that it finds
pending stays marked as started here, so the core reset that ends it later
sets the aborted bit. A request that power-up leaves high is ended without the
bit by a core reset that the APB reset still covers. If the APB reset is over
before that core reset begins, the bit rises, because no register can tell
such a request from a started write; bring-up therefore holds the APB reset
for eight ``pclk`` cycles after the core reset is sampled.

TAP reset
~~~~~~~~~

Test-Logic-Reset, reached by holding ``tms`` high for five ``tck`` edges,
selects IDCODE and clears the MBIST start flag. It starts nothing, and a
running MBIST finishes and keeps its result.

MBIST
-----

MBIST is started through the TAP. MBIST_CTRL loads the start flag at the
falling edge of ``tck`` in Update-DR, as IEEE 1149.1 latches a data register's
parallel output, and only when its bits 32:1 hold the key 0x4D42_5354. The
instruction register loads at the falling edge in Update-IR. The flag is
synchronized into ``clk``, and the sequencer starts on a rising edge of it
seen after the core reset has ended. The sequencer's copy of the previous
value follows the flag while the sequencer is in reset. A flag that is already
high when the core leaves reset, a falling flag, a TAP reset and a TAP that
has never been clocked therefore start nothing. ``test_mode`` forces the flag
seen by the core to 0.

A start raises ``bist_hold`` in every slice, which lowers ``dsc_ready`` and
stops table writes, and holds the broadcaster. The sequencer waits until every
slice reports ``bist_quiet`` and every skid is empty, and only then gives the
macros to the collars with ``bist_en``. Decisions already accepted leave
normally while ``dec_ready`` allows, so MBIST cannot begin while the
forwarding stage holds back a pending decision.

The sequencer runs March C- on all 64 macros at once, one operation a cycle:
up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0). That
is 10 operations at each of 256 addresses, 2,560 cycles. The gateway macros
ignore the upper 128 addresses. The parity element follows. At each address it
writes a pattern with generated parity, reads it through the functional parity
checker and expects no error, writes the pattern with inverted parity and
expects an error in every half-word, 1,024 cycles in all. The run takes 3,584
operation cycles (3.3 us), plus the wait for the slices to empty.

Operations reach the slices through two register stages in the spine. Each
collar registers the operation on entry, compares the read data, or the parity
checker's result, in a register next to its macro, and keeps a sticky fail
flag. A failing read sampled at edge 0 sets its flag after edge 3, and the
sequencer uses that latency to record the first failing slice, macro and
address. When two macros fail first in the same cycle, the lowest slice and in
it the lowest macro is recorded. The simulation of the final netlist forces a
fault into one macro of each shape and checks that it is reported against
that macro.

When the run ends, ``done`` rises and the results hold until the next core
reset. The tables then hold test patterns with inverted parity, so
``dsc_ready`` stays low and table writes stay blocked until that reset, after
which software reloads every table.

TAP
---

The TAP is an IEEE 1149.1 controller on ``tck`` with a 4-bit instruction
register that captures 0b0001, and ``tdo`` changes on the falling edge of
``tck``. It has no boundary-scan register. Its instructions are IDCODE (0x1,
selected in Test-Logic-Reset), MBIST_CTRL (0x8, 33 bits), MBIST_STATUS (0x9,
81 bits) and BYPASS (0xF and every unused code). The bit layouts of the data
registers are in the interface document, section TAP.

Scan and test modes
-------------------

Full scan covers every flop of the ``clk`` and ``pclk`` domains. The TAP's own
flops are left off the chains, because the TAP controls MBIST and must keep
its state through a scan test. Their outputs into the core pass through
synchronizers, which ``test_mode`` forces to their reset values.

There are eight chains, one for each pin pair, from ``scan_in[i]`` to
``scan_out[i]``. Chain i runs through

1. a share of the top's ``pclk`` flops,
2. a lockup latch,
3. a share of the top's own ``clk`` flops,
4. a lockup latch,
5. the single chain of slice i, which ends in a lockup latch at the slice's
   ``scan_out``.

A lockup latch stands at every crossing of a clock domain or a slice boundary.
Chains are stitched by placement after the first global placement. The slices
are identical, so their chains are equal, and the top's flops of each domain
are split evenly across the eight chains. Chains then differ by at most two
flops, against the block implementation specification's limit of 2% (about
94 flops at about 4,700 a chain: 4,266 in the slice and an eighth of the
top's 3,470 flops less the TAP's). No test points are planned. Any that test
coverage needs later must fit within the slice's utilization.

Clock gates are the kit's ICG cells behind a wrapper, with the test enable on
``scan_en``, so ``scan_en`` opens every gate. In ``test_mode`` every SRAM's
chip enable is held low and its read data is replaced by a register that
captures that SRAM's write data. No SRAM output reaches a flop in shift or
capture.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``pclk``
     - Use
   * - func
     - 0
     - 0
     - 909 ps
     - 10 ns
     - normal operation
   * - shift
     - 1
     - 1
     - 5 ns
     - 5 ns, in phase with ``clk``
     - loading and unloading the chains at 200 MHz
   * - capture
     - 1
     - 0
     - 909 ps
     - 10 ns
     - at-speed capture
   * - mbist
     - 0
     - 0
     - 909 ps
     - 10 ns
     - MBIST on all macros at 1.1 GHz

``tck`` runs at 40 ns in every mode. Each mode's constraints set ``test_mode``
and ``scan_en`` to the constants above as case analysis, and every mode must
close at the SS and FF corners.

Slice floorplan
---------------

The slice is 111.7 x 101.3 um at 56% utilization. The eight macros cover
4 x (8.36 x 42.0) + 3 x (16.72 x 42.0) + 16.72 x 21.6 = 1,404 + 2,107 + 361 =
3,872 um2. The core is sized from the synthesized cell area so that cells,
taps and macros fill 56% of it. With scan flops in, the cells take 2,115 um2
and the taps about 24 um2, so the core needs (2,115 + 24 + 3,872) / 0.56 =
10,734 um2, which is 109.5 x 98.0 um. The width is set by the macro band.
The plan's 125 x 112 um assumed 24,000 cells, and the RTL needs less than
half of that.

In the slice's own frame (R0) the north edge is the outer edge, which faces the
die edge, and the south edge faces the spine. The slice routes on M1 to M6,
and its power pins are on M6.

.. list-table:: Slice pins
   :header-rows: 1

   * - Edge
     - Pins
   * - north, west half
     - ``dsc_valid``, ``dsc_data``, ``dsc_ready``
   * - north, east half
     - ``dec_valid``, ``dec_data``, ``dec_ready``
   * - south
     - ``clk``, ``rst_n``, ``tw_*``, ``bist_*``, ``evt_*``, ``scan_in``,
       ``scan_out``, ``scan_en``, ``test_mode``

The macros stand in a band along the south edge in facing pairs. The fakeram
pins are on one side edge of the macro, on M4, so the west macro of a pair is
placed MY and the east one R0, and both pin edges face the channel between
them. The pairs run west to east in pipeline order: ways 0 and 1, ways 2 and
3, the bridge-domain halves, then the interface and the gateway MAC. The pairs
take 100.3 um of the 109.5 um core edge. The four pin channels, shared out
by pin count, are 1.6, 1.6, 3.0 and 3.0 um wide. The macros are 42 um tall (21.6 um for
the gateway MAC), so the band is about 45 um deep with its halo, which
leaves about 53 um for the logic band above it.

The pipeline logic lies in the logic band. Descriptors enter at its west end
and decisions leave at its east end, and each stage sits above the macros it
reads. Recirculated descriptors return from east to west through registers at
both ends.

::

     north (outer) edge
     dsc_valid  dsc_data  dsc_ready           dec_valid  dec_data  dec_ready
    +---------------------------------------------------------------------+
    |  pin reg > hash > way compare > bridge domain > MAC compare > queue |
    |                                                                     |
    |  < - - - - - - - - recirculation return, registered - - - - - - - - |   logic band
    |                                                                     |   about 65 um
    |                                                                     |
    |  +---+ +---+   +---+ +---+   +-----+ +-----+   +-----+              |
    |  |W0 |:|W1 |   |W2 |:|W3 |   |BD lo|:|BD hi|   | IF  |:             |   macro band
    |  |MY |:|R0 |   |MY |:|R0 |   | MY  |:| R0  |   | MY  |:+-----+      |   about 45 um
    |  |   |:|   |   |   |:|   |   |     |:|     |   |     |:| GW  |      |
    |  |   |:|   |   |   |:|   |   |     |:|     |   |     |:| R0  |      |
    |  +---+ +---+   +---+ +---+   +-----+ +-----+   +-----+ +-----+      |
    +---------------------------------------------------------------------+
     south (spine) edge
     clk  rst_n  tw_*  bist_*  evt_*  scan_in  scan_out  scan_en  test_mode

     W0 to W3 port-VLAN ways, BD bridge domain, IF interface, GW gateway MAC,
     ':' shared pin channel. 111.7 um wide and 101.3 um high, not to scale.

Top floorplan
-------------

The top is 503.1 x 248.7 um, an outline of 2.02:1. Its size follows from the
slices and the regions between them, and the floorplan generator derives it
from the slice's abstract:

- width: 12.0 (west margin) + 4 x 111.7 (slices) + 3 x 9.8 (channels) + 15.1
  (east margin) = 503.1 um,
- height: 18.0 (south strip) + 101.3 + 10.0 (spine) + 101.3 + 18.2 (north
  strip) = 248.7 um, with the core inset of 1.08 um on each side included in
  the strips.

These figures come from the slice's first abstract. With its final abstract,
111.348 x 100.98 um, the same rules give a top of 501.2 x 248.1 um
(124,370 um2), with 9.61 um channels and a 9.96 um spine (run ipp_top-8).

``u_slice0`` to ``u_slice3`` form the north row and ``u_slice4`` to
``u_slice7`` the south row, west to east. North-row slices are placed R0 and
south-row slices MX, so both outer edges face the die edge and both macro
bands face the central spine.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Holds
   * - north and south bus strips
     - about 18 um, between each row and the die edge
     - descriptor and decision buses of that row, with repeaters
   * - central spine
     - 10 um
     - ``tw_*``, ``bist_*``, ``evt_*``, scan and reset buses with their
       pipeline registers, the broadcaster, the MBIST sequencer
   * - channels between slices
     - 10 um each, three in a row
     - event counters, clock trunk
   * - west margin
     - about 12 um
     - port buffers where the edge pins fan into the bus strips
   * - east margin
     - about 15 um
     - the eight decision skids (8 x 2 x 65 = 1,040 flops), port buffers
   * - south centre
     - below the middle channel
     - APB slave, TAP, test pins, clock entry

The descriptor buses cannot share the spine with the control buses. A 10 um
channel has about 640 horizontal tracks on M2, M4 and M6 (pitches of 36, 48 and
64 nm give 278 + 208 + 156). The spine's control buses take about 230 of them
(the shared ``tw_*`` bus of 76 wires and ``bist_*`` bus of 15, three test and
reset lines, and 17 wires to and from each slice). The 1,040 descriptor wires
(8 x 130) would not fit. Each bus strip instead carries the buses of its row,
at most 520 descriptor wires at its west end, in about 1,150 tracks on the same
layers. Over the slices the top has only M7, which runs north to south. Every
channel between slices, the spine included, stays at 10 um or less.

::

                                     north edge
         +-------------------------------------------------------------------+
         |      north bus strip, about 18 um (dsc_* and dec_* of row 0 to 3) |
     dsc |  +----------+  +----------+  +----------+  +----------+           | dec
    ---> |  | u_slice0 |  | u_slice1 |  | u_slice2 |  | u_slice3 |   skids   | --->
         |  |    R0    |  |    R0    |  |    R0    |  |    R0    |   0 to 3  |
         |  |  macros  |  |  macros  |  |  macros  |  |  macros  |           |
         |  +----------+  +----------+  +----------+  +----------+           |
         |  ==== central spine, 10 um: tw_*, bist_*, evt_*, scan, reset ==== |
         |  +----------+  +----------+  +----------+  +----------+           |
         |  |  macros  |  |  macros  |  |  macros  |  |  macros  |   skids   |
    ---> |  |    MX    |  |    MX    |^ |    MX    |  |    MX    |   4 to 7  | --->
         |  | u_slice4 |  | u_slice5 || | u_slice6 |  | u_slice7 |           |
         |  +----------+  +----------+| +----------+  +----------+           |
         |  south bus strip, 18 um    | clock in                             |
         +----------------------------+--------------------------------------+
              south edge: APB, TAP, scan and test pins, clk and rst_n

    The gaps between slices are the 10 um channels. The clock enters at the
    south centre and rises in the middle channel ('^') to the spine. About
    503 um wide and 249 um high, not to scale.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``dsc_valid[7:0]``, ``dsc_data[1023:0]``, ``dsc_ready[7:0]`` (1,040),
       the north row's in the north half
   * - east
     - ``dec_valid[7:0]``, ``dec_data[511:0]``, ``dec_ready[7:0]`` (528)
   * - south
     - APB (87), ``tck``, ``tms``, ``tdi``, ``tdo``, ``scan_in[7:0]``,
       ``scan_out[7:0]``, ``scan_en``, ``test_mode``, with ``clk`` and
       ``rst_n`` at the centre

The clock enters at the south centre, runs up the middle channel to the spine
and then along the spine to the eight slice clock pins at equal lengths. The
port registers must lie within 30 ps of their mean clock arrival, because the
port budgets count from that mean.

The top's own registers and the slices' trunk part at the clock pin, so the
5% derates act on both clock paths whole at every slice port. The clock tree
stage balances the two: it delays whichever side is early until the top's
registers stand level with the slices' registers. The routed layout keeps
every port register of both levels within 19.1 ps of their mean at SS (run
ipp_top-8).

Power grid and bumps
--------------------

The slice has M1 and M2 rails under its rows and M5 and M6 straps, with the
macros connected at their M4 pins. Its M6 straps are its power pins. The top
drops M7 straps onto those pins and carries an M8 and M9 mesh above, which no
signal uses, so its straps are as wide as the rules allow: 2.0 um on M8 (its
maximum width) and 2.2 um on M9, one pair every 6.48 um. Bumps sit on a 50 um
grid over the whole top, VDD and VSS alternating, 10 x 5 = 50 in all, and
each feeds its net's M9 straps along its 16 um pad.

For IR analysis each active macro is taken at 3 mW. MBIST runs all 64 at once,
which puts 192 mW in the macros (24 mW a slice). The power workload is the
heavier of full-rate all-routed 80-byte traffic and all-macro MBIST, each
measured. Traffic is the heavier: 32.99 mW against 30.77 mW in a slice, and
14.55 mW against 12.31 mW in the top's own logic, 278.48 mW for the whole
block (power record). The macros' Liberty puts about 3.1 mW in each macro in
both workloads, near the figure above. The static drop at the workload is
1.568% on VDD at the top and 0.414% in a slice, 2.478% together at 1.25 times
the workload against the 3% limit (runs ipp_top-8 and ipp_slice-5).

Budgets
-------

Port budgets
~~~~~~~~~~~~

Every core-clock input at the top (``dsc_valid``, ``dsc_data``,
``dec_ready``) has 364 ps of external input delay, and every core-clock output
(``dsc_ready``, ``dec_valid``, ``dec_data``) 409 ps of external output delay.
APB ports have half the ``pclk`` period. Port delays count from the mean clock
arrival at the port registers, so the clock insertion delay cancels. With
27 ps of setup uncertainty this leaves 909 - 409 - 27 = 473 ps for outputs and
909 - 364 - 27 = 518 ps for inputs.

The far paths are about 430 um long: the descriptor pins of ``u_slice3`` and
``u_slice7`` from the west edge, their ``dsc_ready`` back, and the decisions of
``u_slice0`` and ``u_slice4`` to the skids. Repeated M6 wire at SS runs about
0.7 ps/um with BUFx4-class repeaters every 150 um (11.9 ohm/um and
0.18 fF/um), so 430 um takes at most 300 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Slice
     - Top wire
     - Sum with 5% OCV
     - Budget
   * - output (``dsc_ready``)
     - 100 ps, register to pin
     - 300 ps
     - 1.05 x 400 = 420 ps
     - 473 ps
   * - input (``dsc_valid``, ``dsc_data``)
     - 150 ps, pin to register with setup
     - 300 ps
     - 1.05 x 450 = 473 ps
     - 518 ps

The top's ``dec_*`` ports start or end at the skids a few microns from their
pins. The decisions of the far slices reach the skids, and the skids' ready
returns, within the same split, well inside a full cycle.

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times the workload. Static drop scales with
current, so this is 3 / 1.25 = 2.4% at the workload. The drops of the two
levels add at a slice's cells. The top carries the current of all eight slices
from the bumps through M9, M8 and M7, so it takes 1.8%, and the slice, fed by
M7 straps directly above it, takes 0.6%.

Cells, area and test time
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - cells, slice
     - 10,600 at synthesis, 10,004 placed before repair (planned 24,000;
       ceiling 48,000)
   * - cells, top's own
     - 11,807 at synthesis, 14,317 placed with port buffers (planned 15,000;
       ceiling 30,000)
   * - cells, whole block
     - about 8 x 10,600 + 14,300 = 99,100 (planned 207,000)
   * - macro area
     - 3,872 um2 a slice, 30,976 um2 in all
   * - SLVT cells
     - at most 28% of cells
   * - chain length
     - about 4,700 flops, within 2% of each other
   * - scan load at 200 MHz
     - 4,700 x 5 ns = 23.5 us
   * - MBIST
     - 3,584 operation cycles at 1.1 GHz = 3.3 us

The cell ceilings in the sign-off limits are twice each level's planned size.
The first full-size synthesis replaced the plan's estimates above; the
records under runs give the runs.

Release 1.1
-----------

Release 1.1 adds one decision rule. A source address must be an individual
address (IEEE 802.3, MAC frame format, Source Address field), so a bridge must
neither forward nor learn from a frame whose source MAC is a group address.
Release 1.0 forwards such frames. From release 1.1, a first pass that rules 1
and 2 leave undecided and whose source MAC has its group bit set (descriptor
bit 52) is dropped with reason 7. The rule and its precedence are in the
interface document, section Decision rules. Latency, rate and the ready rule
are unchanged.

The rule is registered at edge 5, in the bridge-domain stage's first
register, which in release 1.0 only copies the edge-4 verdict. Its inputs are
that verdict, the pass kind and source MAC bit 40, so the change touches no
parity tree or key compare and adds no flip-flop. The bridge domain is still
read for such a pass, and its result is ignored as for any decided pass. The
gateway and interface macros are not enabled for it, and it never
recirculates.

Release 1.1 is built as an ECO on the release 1.0 layouts, which stay as
they are. The RTL, model, case generator, cases and bench changes are one
patch (``eco/srcmac.patch``) that make applies to a copy of the sources. The
slice ECO synthesizes the patched RTL, finds the registers whose next state
changed (``scripts/eco_cones.py``), copies their cones into the routed 1.0
slice, removes the gates left dead, adds spare cells, routes the changed nets
and writes the slice's views to a folder of its own. The top keeps its own
netlist and layout, takes the new slice views and adds spares. Each level has
a sign-off configuration of its own for the ECO, with the same limits and a
frozen table against its 1.0 layout.

Spare cells
~~~~~~~~~~~

About 1% of each level's cells are spares for later metal-only changes: NAND2,
NOR2, inverters, buffers, AO and OA gates and plain flip-flops, with their
inputs tied low through tie cells and their outputs open. The spare flip-flops
have clock and D tied and stand outside the scan chains, so the chain check
counts them apart. Their names begin with ``spare_``, and the list of spares
with their places is written with the hand-off views.

Release 1.2
-----------

Release 1.2 moves the group source rule ahead of the port-VLAN miss. Release
1.1 reports a first pass that has both a group source MAC and no matching
port-VLAN way as drop 1, so invalid frames are counted among configuration
misses. From release 1.2, such a pass gives drop 7. Error 8 still wins, and a
group source with a matching way gives drop 7 as in release 1.1. The decision
carries what drop 1 carried (way 0, the ingress port, the L3 hints and zeros
in bits 47:4) with reason 7, the bridge domain is not read for it, and the
dropped event pulses once. Second and write passes, latency, rate and the
ready rule are unchanged. The interface document gives the precedence,
section Decision rules.

Edge 4 decides only error 8 and drop 1. At edge 5 the rule therefore reads
"first pass, group bit, and edge 4 decided nothing or decided drop", where
release 1.1 read "first pass, not decided at edge 4, group bit". Decided and
action are already drop for drop 1, so only the four reason bits of the
edge-5 verdict change their next state.

Release 1.2 is built in metal alone on the release 1.1 layouts, with the
spare cells that release 1.1 placed: no cell is added, removed, moved or
resized, and the base layers stay as release 1.1 drew them. Its RTL, model,
case generator, cases and bench changes are a second patch
(``eco/srcfirst.patch``), which make applies on top of the first to a copy of
its own. The slice ECO synthesizes the patched RTL, finds the registers whose
next state changed, maps their new cones onto free spares near the loads,
moves each used spare input from its tie cell to its new net, takes the old
wires off the changed register pins, and routes the changed nets. Inputs that
a used spare's function does not need stay on the tie, and a spare counts as
used when its output drives a load. The gates left dead stay in place. The
top takes the new slice views and changes nothing of its own.

Release 2.0
-----------

Release 2.0 is a derivative with release 1.2's function on a smaller die.
Nothing of the function changes: the RTL, recirculation depth, ports,
clocks, modes, constraints, port budgets, benches and cases are release
1.2's, except that the top's RTL carries the mends of the APB slave and the
TAP (sections APB reset and MBIST) from its second top sign-off run
(ipp_top_compact-2) on. The slice's macro arrangement and outline, the top's
outline and the supply grid are new, and so is every layout built on them.
The first die keeps its own targets, 56% starting utilization among them; the
derivative's targets are listed below.

Derivative slice
~~~~~~~~~~~~~~~~

The first die's band of eight macros needs 100.3 um of width, which does
not fit a slice near 2:1 at the derivative's size. The gateway MAC therefore
leaves the band and stands above the interface macro. The band holds, west
to east, ways 0 and 1, ways 2 and 3 and the bridge-domain halves, each pair
MY and R0 facing its shared pin channel, and then the interface, placed R0
with a pin channel of its own west of it, because its pins are on its west
edge and the upper bridge-domain half's east edge has none. The gateway MAC
stands 1.08 um above the interface, R0, its pins on its west edge facing the
mouth of that channel and the logic. Without the gap the router could not
reach one interface pin beside the gateway MAC's corner. The logic fills the
rest of the core, an L around the gateway MAC. Pins keep their edges and
their shares of each edge.

The slice is 96 x 88 um. With the first die's margins (1.08 um west, east
and north, 2.16 um south) and the core trimmed to whole sites and rows, the
core is 93.798 x 84.51 um = 7,927 um2. Cells with scan flops take 2,085 um2,
taps about 16 um2 and macros 3,872 um2, so the starting utilization is
(2,085 + 16 + 3,872) / 7,927 = 75.4%. The band takes 4 x 8.36 + 3 x 16.72 =
83.6 um of macros and 10.2 um of channels: 2.0 um for each pair of ways,
3.1 um for the bridge-domain halves and 3.1 um for the interface, shared out
by pin count as on the first die, with the width left over given mostly to
the narrow channels. A 94 um slice could not hold the band with channels as
wide as the first die's for the same pins (92.5 um against a 91.8 um core).

::

     north (outer) edge
     dsc_valid  dsc_data  dsc_ready        dec_valid  dec_data  dec_ready
    +------------------------------------------------------------------+
    |                                                                  |
    |                        logic                          +--------+ |
    |                                                      :| GW R0  | |
    |                                                       +--------+ |
    |  +---+ +---+   +---+ +---+   +-----+ +-----+        +--------+ |
    |  |W0 |:|W1 |   |W2 |:|W3 |   |BD lo|:|BD hi|       :| IF R0  | |
    |  |MY |:|R0 |   |MY |:|R0 |   | MY  |:| R0  |       :|        | |
    |  +---+ +---+   +---+ +---+   +-----+ +-----+        +--------+ |
    +------------------------------------------------------------------+
     south (spine) edge
     W0 to W3 port-VLAN ways, BD bridge domain, IF interface, GW gateway
     MAC, ':' pin edge. 96 um wide and 88 um high, not to scale; the band
     fills the core's width and the gateway MAC stands at its east end.

The slice's M5 and M6 straps are 2.7 um apart, half the first die's pitch,
for the higher current density (the grid trial's record). The slice still
routes on M1 to M6 with its power pins on M6. Spare cells go in after
detailed placement, about 1% of the cells in clusters spread over the logic
area, as on the first die.

Derivative top
~~~~~~~~~~~~~~

The top's outline follows from the slice by the first die's rules:

- width: 12.0 (west margin) + 4 x 96.0 (slices) + 3 x 9.6 (channels) +
  15.084 (east margin) = 439.884 um,
- height: 18.008 (south strip) + 88.0 + 9.96 (spine) + 88.0 + 18.242 (north
  strip) = 222.21 um,

so 97,747 um2 at 1.98:1, 21.4% less than the first die's 124,370 um2. The
slices, rows, strips, channels and regions keep their roles. Bumps stay on
the 50 um grid over the whole top, VDD and VSS alternating, 9 x 5 = 45.

The same current on about 21% less area raises the current density by
about 27%. The top keeps the first die's M8 and M9 mesh and drops 17 M7
sets onto each slice column (20 no longer fit it). The grid trial found the
slice's denser straps to be the lever that counts at the top too: sign-off
takes a slice's current at its middle, and the straps feed the middle
through more cuts. The trial gives 1.12% (VDD) and 1.27% (VSS) at the top
and 0.21% in the slice at the workload, against the trial's bounds of 1.7%
and 0.55% and the specification's 1.8% and 0.6%. The top's hold padding is
repaired on global-route parasitics, not with the clock tree.

Derivative targets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
   * - slice die
     - 96 x 88 um (8,448 um2), 75.4% starting utilization (within 1 point)
   * - top die
     - 439.884 x 222.21 um (97,747 um2), 1.9:1 to 2.1:1, channels and spine
       at most 10 um
   * - static drop at the workload
     - slice 0.6%, top 1.8%; both levels at most 3% per rail at 1.25 times
       the workload
   * - everything else
     - as on the first die: timing in four modes at SS and FF at both levels
       and flat, latency and rate, chains within 2%, faults found in each
       macro shape, SLVT at most 28%, port registers within 30 ps of their
       mean

Release 2.1
-----------

Release 2.1 is a speed grade of release 2.0 with the core clock at 1.2 GHz
(833 ps), so that all-routed traffic holds line rate at all packet sizes. New
layouts are built on release 2.0's function, die and supply grid.

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
   * - function, names, benches and cases
     - release 2.0's (release 1.2's RTL, ``RECIRC_DEPTH`` 12)
   * - clocks
     - ``clk`` at 833 ps in ``func``, ``capture`` and ``mbist``, the rest
       unchanged
   * - port budgets
     - unchanged in ps at the top, new link budgets at the slice
   * - die, pins, bumps and supply grid
     - release 2.0's
   * - layouts
     - new, from synthesis to repair at 833 ps
   * - RTL
     - release 2.0's: release 1.2's, with the mends at the top

Rate at 1.2 GHz
~~~~~~~~~~~~~~~

A 64-byte frame takes 84 bytes on the wire, 1.68 ns at 400 Gb/s, and a routed
packet takes two passes. At 833 ps the frame lasts 1.68 x 1.2 = 2.016 cycles
(252/125), so all-routed traffic offers 2 / 2.016 = 0.992 passes a cycle and
the slice keeps up. At 1.1 GHz it lasts 1.848 cycles and offers 1.082 passes
a cycle, which the slice cannot take. No stage moves, so a bridged decision
still takes 12 cycles at the slice and 13 at the top, and a routed one 22 and
23. The locked benches' arrival rates are fixed in cycles and do not change.
Their APB sequences are not: ``pclk`` stays at 10 ns, so an APB access takes
more core cycles at 833 ps. In the top bench's ``resets`` run the locked
update stream then reaches the slices inside the windows of the two writes
that an APB reset interrupts, and the bench stops on its own window check,
though every decision is right. That run fails at 833 ps until the locked
bench or its cases change, and the grade's top stays open on it.

Where the 76 ps come from
~~~~~~~~~~~~~~~~~~~~~~~~~

Each core-clock path loses 909 - 833 = 76 ps. The table gives release 2.0's
least setup slacks and what they become at 833 ps with nothing else changed
(runs ipp_slice_compact-1, ipp_top_compact-1 and release-2.0).

.. list-table::
   :header-rows: 1

   * - Path
     - At 909 ps
     - At 833 ps
   * - slice, ``dsc_data[11]`` into the admission register
     - +12.4 ps
     - -64 ps on release 2.0's link budgets, about +12 ps with the slice's
       shares kept
   * - top, ``dec_ready[3]`` into the enable of a skid's clock gate
     - +51.9 ps
     - -24 ps
   * - both levels flat, ``func``, ``capture`` and ``mbist``
     - +27.0 ps
     - -49 ps

Port shares and link budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because the top's port budgets stay fixed in ps, the far port paths lose the
whole 76 ps. The far descriptor input keeps 833 - 364 - 27 = 442 ps and the
far ``dsc_ready`` output 833 - 409 - 27 = 397 ps. The descriptor pins of
``u_slice3`` and ``u_slice7`` lie up to 12 + 3 x (96 + 9.6) + 48 = 377 um
from the west edge, about 264 ps of repeated M6 wire at 0.7 ps/um. With 5% OCV
on wire and slice together, the slice can take at most
442 / 1.05 - 264 = 157 ps from pin to register and 397 / 1.05 - 264 = 114 ps
from register to pin.

The slice therefore keeps its shares of 150 ps in and 100 ps out, and the far
paths meet by about 7 and 15 ps at the estimated wire rate. Its link budgets
become 833 - 27 - 150 = 656 ps of input delay and 833 - 27 - 100 = 706 ps of
output delay, written in its constraints as the period less the uncertainty
less the share. Shares of 190 ps and 150 ps would need
(264 + 190) x 1.05 = 477 ps against 442 ps and (264 + 150) x 1.05 = 435 ps
against 397 ps, and the top would fail by about 35 ps. The 76 ps must
therefore be found on the top's wires and inside both levels.

Closing timing
~~~~~~~~~~~~~~

A trial (``make fast-trial``) places both levels at 833 ps and lists the
setup endpoints within 76 ps of failing by slack and class. Its record
decides whether the RTL must change before anything is routed. The levers are
then taken in this order, each judged at placement or global routing:

1. Threshold voltage. SLVT may take up to 28% of the cells at each level and
   over the whole block, against 2.9% in the slice and 7.7% in the top in
   release 2.0 (run release-2.0).
2. Sizing and buffering, with the flow's repair reading the port budgets as
   sign-off reads them, so that it spends no SLVT or area on paths that meet
   timing.
3. Placement, timing-driven.
4. RTL retiming, only where a path report shows logic that levers 1 to 3
   cannot bring within 833 ps. It is a separate patch on release 1.2's
   sources that keeps every cycle count and passes the locked benches, and
   equivalence proves the layout equal to the patched RTL.
5. The outline (98 x 90 um, then 100 x 92 um), only where levers 1 to 4 fail
   on congestion or wire length.

Test, power and supply at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Capture and MBIST run at 833 ps and shift at 5 ns. The 3,584 operation cycles
of MBIST then take 3.0 us.

The power workload is the heavier of all-routed 64-byte traffic at the
grade's arrival rate, the locked workload (all-routed 80-byte traffic) run at
833 ps, and all-macro MBIST at 833 ps. The locked benches cannot carry the
64-byte stream, because their test list and run count are closed and their
arrival rates are fixed in cycles. That stream comes from a testbench of the
project, run on the final netlists. It prints ``routed64_line_rate_pct`` and
gives the activity for the stream's power. Offered at the 1.1 GHz arrival
rate, the stream must print under 99.9. Where the 64-byte stream is the
heavier, the project's combined drop check scales sign-off's drop at each
level by the ratio of the two powers.

Power rises about 9% with the clock, about 9% with the traffic (0.992 passes
a cycle against 0.909) and with SLVT leakage. Release 2.0's worst rails
dropped 0.164% in the slice, 1.228% at the top and 1.723% over both levels at
1.25 times the workload (run release-2.0). The limits leave room for
1.8 / 1.228 = 1.47 times that current at the top and 3 / 1.723 = 1.74 times
over both levels. The supply grid is therefore kept, and each level's drop is
measured at sign-off.

Hold repair grows, because SLVT cells are faster at FF. Release 2.0's top
carries 3,285 hold buffers, 1,468 of them on scan hops (record Hold buffers
of the release 2.0 top). The grade's hold buffers are traced by the same
classes, and the scan-hop class is fixed once at its cause, with its count
before and after.

Building the grade
~~~~~~~~~~~~~~~~~~

You build the grade as the variant ``fast`` (``VARIANT=fast``). For each
``LEVEL`` (``ipp_slice``, ``ipp_top``) its layout settings in
``flow/fast/LEVEL`` add to release 2.0's, and its constraints are in
``constraints/fast/LEVEL``. Each level's ``period.tcl`` there holds the
period, and the design files take both the period and the target of ``clk``
from these files, because the benches run at the first clock's period.

The configurations ``signoff/ipp_slice_fast.toml`` and
``signoff/ipp_top_fast.toml`` include the locked limits and the grade's
shared settings (``signoff/ipp_slice_fast.common.toml`` and
``signoff/ipp_top_fast.common.toml``). Release 2.0's slice settings hold the
909 ps link budgets, which the grade cannot override, because included files
add up and the first matching entry binds. Goals hold ``period_ns`` to 0.833,
which the locked limits would allow up to 0.909, and the die areas to 8,448
and 97,750 um2. In the release run the grade builds as a separate chain,
started first.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
   * - core clock
     - 833 ps at SS with 5% OCV, 27 ps of setup and 8 ps of hold
       uncertainty, met at both levels and flat in four modes at SS and FF
   * - port budgets
     - 364 ps in and 409 ps out at the top, APB 50% of its period, port
       registers within 30 ps of their mean, link budgets of the slice 656 ps
       in and 706 ps out
   * - SLVT
     - at most 28% of cells at each level and over the whole block
   * - latency and rate
     - 12 and 22 cycles at the slice, 13 and 23 at the top, every rate figure
       (``routed64_line_rate_pct`` included) at least 99.9
   * - die
     - 96 x 88 um slices and a 439.884 x 222.21 um top, unless lever 5 is
       taken
   * - static drop
     - 0.6% in the slice and 1.8% at the top on sign-off's workload, both
       levels together at most 3% per rail at 1.25 times the heavier workload
   * - scan and MBIST
     - chains within 2% of each other, MBIST at 833 ps on the final netlists
       with a fault in each macro shape found at the right macro
   * - function
     - release 1.2's, by the locked benches and by equivalence with its RTL
       or the retiming patch
