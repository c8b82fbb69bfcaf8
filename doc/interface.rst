Mousebird-IPP interface
=======================

This document gives what you see at the ports and registers of ``ipp_top`` and
of its hardened slice ``ipp_slice``. It is written so that you can verify the
block from it alone. Edges are rising edges of ``clk`` unless another clock is
named. "Edge n" counts from an event named in the same paragraph.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``clk``
     - both
     - Core clock, 909 ps (1.1 GHz)
   * - ``rst_n``
     - both
     - Core reset, active low, synchronous to ``clk``
   * - ``pclk``
     - top
     - APB clock, 10 ns, asynchronous to ``clk`` and ``tck``
   * - ``apb_presetn``
     - top
     - APB reset, active low, synchronous to ``pclk``
   * - ``tck``
     - top
     - TAP clock, 40 ns, asynchronous to ``clk`` and ``pclk``

There is no TRST. The TAP is reset by holding ``tms`` high for five ``tck``
edges, which reaches Test-Logic-Reset from any state. You must do this before
the first use of the TAP.

Descriptor port
---------------

``dsc_valid``, ``dsc_data[127:0]`` and ``dsc_ready`` form a valid/ready link
from the parser. At the top, slice s uses ``dsc_valid[s]``, ``dsc_ready[s]``
and ``dsc_data[128s+127:128s]``. A descriptor is accepted at an edge where
``dsc_valid`` and ``dsc_ready`` are both high. ``dsc_ready`` is a register, so
a high ``dsc_ready`` grants the next edge to the parser, which cannot buffer.

.. list-table:: Descriptor format
   :header-rows: 1

   * - Bits
     - Field
   * - 127:120
     - ingress port
   * - 119:108
     - VLAN ID
   * - 107:60
     - destination MAC
   * - 59:12
     - source MAC
   * - 11:8
     - L3 hints, copied to the decision
   * - 7:0
     - reserved, ignored

Each MAC field holds its address with the first octet, the one sent first on
the wire, in the top eight bits (destination MAC bits 107:100, source MAC bits
59:52). The group bit of an address is the least significant bit of its first
octet, so the source MAC's group bit is descriptor bit 52 (MAC bit 40).

Decision port
-------------

``dec_valid``, ``dec_data[63:0]`` and ``dec_ready`` form a valid/ready link to
the forwarding stage. At the top, slice s uses ``dec_valid[s]``,
``dec_ready[s]`` and ``dec_data[64s+63:64s]``. A decision is taken at an edge
where ``dec_valid`` and ``dec_ready`` are both high. ``dec_valid`` and
``dec_data`` come from registers and hold until the decision is taken. The
slice samples ``dec_ready`` in the cycle it arrives. At the top, a decision
moves from the slice into its skid at any edge after which the skid's second
entry was empty.

Decisions leave each slice in the order in which their descriptors were
accepted, and every accepted descriptor gives exactly one decision. No
descriptor is dropped or delayed inside the pipeline when ``dec_ready`` is
low. The output queue fills instead, and ``dsc_ready`` falls when it is full.

.. list-table:: Decision format
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - action: 0 bridge, 1 route, 2 drop, 3 error
   * - 61:58
     - reason code (table below)
   * - 57:56
     - matched port-VLAN way, 0 on a miss
   * - 55:48
     - ingress port
   * - 47:40
     - egress bridge domain
   * - 39:16
     - VNI
   * - 15:6
     - VRF
   * - 5
     - flood flag of the egress bridge domain
   * - 4
     - learn flag of the egress bridge domain
   * - 3:0
     - L3 hints from the descriptor

A bridged decision carries the bridge domain found by the port-VLAN lookup,
that bridge domain's VNI and flags, and a VRF of 0. A routed decision carries
the transit bridge domain and VRF from the interface entry, the interface's L3
VNI, and the flags of the transit bridge domain. A drop or error decision
carries the action, reason, way, ingress port and L3 hints, and zeros in bits
47:4.

.. list-table:: Reason codes
   :header-rows: 1

   * - Code
     - Action
     - Meaning
   * - 0
     - bridge or route
     - forwarded
   * - 1
     - drop
     - no valid port-VLAN way matches the port and VLAN
   * - 2
     - drop
     - bridge-domain entry invalid (first pass)
   * - 3
     - drop
     - source MAC equals the bridge domain's gateway MAC
   * - 4
     - drop
     - routed, but the interface entry is invalid
   * - 5
     - drop
     - transit bridge-domain entry invalid (second pass)
   * - 6
     - drop
     - transit bridge domain's VNI differs from the interface's L3 VNI
   * - 7
     - drop
     - source MAC is a group address (from release 1.1, ahead of code 1 from
       release 1.2)
   * - 8
     - error
     - parity error in any of the four port-VLAN ways read
   * - 9
     - error
     - parity error in the bridge-domain entry (either pass)
   * - 10
     - error
     - parity error in the gateway-MAC entry
   * - 11
     - error
     - parity error in the interface entry

Decision rules
--------------

The slice computes an 8-bit index from the port and VLAN::

   index = port ^ vlan[7:0] ^ {vlan[11:8], vlan[11:8]}

The first pass of a descriptor is decided in this order. The first rule that
applies gives the decision.

1. All four port-VLAN ways are read at ``index``. A parity error in any of
   them gives error 8, whether or not that way matches. An error 8 decision
   carries the lowest way whose valid bit, port and VLAN match, parity aside,
   or 0.

   From release 1.2, a descriptor that passes rule 1 and whose source MAC has
   its group bit set gives drop 7, whatever the port-VLAN, bridge-domain,
   gateway and interface entries hold. A source address must be an individual
   address (IEEE 802.3, MAC frame format, Source Address field), so such a
   frame is invalid whatever the tables hold, and it is not counted as a
   port-VLAN miss. The decision carries the matched way, or way 0 when no way
   matches, with the ingress port and L3 hints. Such a descriptor never
   recirculates. When a way matches, its bridge-domain entry is still read
   and the result is ignored. With no match the bridge domain is not read,
   as for drop 1. Second passes and table-write passes are not affected by
   this rule, whatever the source MAC field of the pass holds (it holds the
   last ``dsc_data`` taken while ``dsc_ready`` was high, which may be a group
   address).

2. Way w matches when its valid bit is set and its port and VLAN equal the
   descriptor's. With no match the decision is drop 1. With several, the
   lowest way wins.

3. The bridge-domain entry of the matching way is read. A parity error in
   either half gives error 9. An invalid entry gives drop 2.
4. When the entry's IRB enable is clear, the packet is bridged.
5. Otherwise the gateway-MAC entry at the entry's gateway index and the
   interface entry at its interface index are read. A parity error in the
   gateway entry gives error 10. An invalid gateway entry bridges the packet.
6. A source MAC equal to the gateway MAC gives drop 3.
7. A destination MAC different from the gateway MAC bridges the packet.
8. Otherwise the packet is routed. A parity error in the interface entry gives
   error 11, and an invalid interface entry gives drop 4. Otherwise the
   descriptor recirculates with the interface's VRF, transit bridge domain and
   L3 VNI.

Release 1.1 applied the group source rule after rule 2: a descriptor with a
group source MAC and no matching way gave drop 1, and one with a matching way
gave drop 7. Release 1.0 has no group source rule.

The gateway and interface parity bits are checked only where rule 5 or rule 8
reads them. The second pass reads the transit bridge-domain entry. A parity
error gives error 9, an invalid entry drop 5, and a VNI other than the
interface's L3 VNI drop 6. Otherwise the decision is route.

Tables and parity
-----------------

Every 32-bit half-word of every entry holds even parity in its top bit (bit 31,
and bit 63 in 64-bit words): the half-word then has an even number of ones.
The slice generates these bits on every write and ignores the values written
to them. A parity error is any half-word with an odd number of ones.

Random contents after power-up, and the inverted parity that MBIST leaves,
give parity errors. You must therefore write every word of every table after
power-up and after MBIST, before traffic starts.

.. list-table:: Table codes and entry formats
   :header-rows: 1

   * - Code
     - Table
     - Word written (``tw_data``)
   * - 0 to 3
     - port-VLAN way 0 to 3, 256 x 32
     - 31 parity, 30 valid, 29:22 port, 21:10 VLAN, 9:2 bridge domain
   * - 4
     - bridge domain, lower half, 256 x 64
     - 31 parity, 30 valid, 29 IRB enable, 28:22 gateway index, 21:14
       interface index, 13 flood, 12 learn, 63 parity
   * - 5
     - bridge domain, upper half, 256 x 64
     - 31 parity, 30:7 VNI, 63 parity
   * - 6
     - interface, 256 x 64
     - 31 parity, 30 valid, 29:20 VRF, 19:12 transit bridge domain, 63 parity,
       62:39 L3 VNI
   * - 7
     - gateway MAC, 128 x 64
     - 31 parity, 30 valid, 29:0 MAC[47:18], 63 parity, 62:45 MAC[17:0]

Bits not named are stored and ignored. The port-VLAN ways take ``tw_data[31:0]``.
The gateway table takes ``tw_addr[6:0]``.

A write of code 5 only loads a 64-bit holding register in each slice. A write
of code 4 writes its own word to the lower half and the holding register to
the upper half in the same pass, so a lookup sees either the whole old entry
or the whole new one. To change a bridge-domain entry, write code 5 and then
code 4.

Table writes and lookups
------------------------

A table write runs as a pass of its own through each slice. It takes a slot of
the arbiter like a descriptor and writes its macro at the stage where that
macro is read. Every pass that took an earlier slot sees the old entry, and
every pass that took a later slot sees the new one. The first and second pass
of a routed packet take separate slots, so a write can fall between them: the
first pass then sees the old entry and the second the new one.

At the slice, ``tw_valid`` is a one-cycle pulse that carries ``tw_table``,
``tw_addr`` and ``tw_data``. The top sends no second write before all eight
slices have answered. ``tw_ack`` is a one-cycle pulse when the slice has
written its macro, or loaded its holding register for code 5. It comes at most
30 cycles after ``tw_valid``, whatever the traffic.

Arbiter and ready rule
----------------------

Each cycle the arbiter gives one slot, in this order, to

1. a table write that has waited 16 cycles,
2. the descriptor in the pin register (accepted at the previous edge),
3. the oldest recirculated descriptor,
4. a table write.

A write sampled with ``tw_valid`` at edge T can take a slot from edge T+1,
and becomes urgent at edge T+16. A table write becomes urgent at the edge at
which it has waited 16 edges without a slot. That edge loads ``dsc_ready``
low, and the write takes the next slot ahead of the pin register. A
descriptor accepted at that same edge waits one more cycle in the pin
register.

Let ``free`` be the number of free recirculation entries after an edge,
``queue_free`` the number of free output-queue entries after it, not counting
an entry that the edge itself freed, and ``held`` 1 if ``dsc_ready`` was high
before that edge or the pin register keeps its descriptor past it, else 0. An
offer under a granted ready counts as accepted in ``queue_free`` and ``held``,
whether or not ``dsc_valid`` was high, so that ``dsc_valid`` reaches nothing
but the pin register. The edge loads ``dsc_ready`` high exactly when all of
these hold:

- ``free >= 2 + held``,
- ``queue_free >= 1 + held``,
- no table write becomes urgent at that edge or is urgent,
- MBIST has not asked the slice to stop (``bist_hold`` sampled low at the
  previous edge, since the slice registers it at its pin),
- the slice is not in reset (see Resets).

The output queue has 16 entries and is allocated when a descriptor is
accepted. An entry is freed at the edge that moves its decision into the
output register, so a slice holds up to 17 decisions. The recirculation
buffer has ``RECIRC_DEPTH`` entries (4 to 12). Neither can overflow at any
depth in that range.

Latency and rate
----------------

With an idle pipeline and ``dec_ready`` high, a bridged descriptor accepted at
edge 0 gives ``dec_valid`` high after edge 11 at the slice, and the decision is
taken at edge 12. A routed descriptor's decision is taken at edge 22. At the
top the skid adds one edge: 13 and 23. The bounds are 13 and 26 at the top.

A slice makes one pass a cycle. It takes all-bridged traffic at any packet
size and all-routed traffic of 80 bytes and more at full rate. At 400 Gb/s a
64-byte packet (84 bytes on the wire) arrives every 1.848 cycles, and an
80-byte packet (100 bytes) every 2.2 cycles.

Table-write bus, events and MBIST at the slice
----------------------------------------------

.. list-table:: Slice ports on the spine edge
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``tw_valid``
     - in
     - one-cycle write request
   * - ``tw_table[2:0]``, ``tw_addr[7:0]``, ``tw_data[63:0]``
     - in
     - table code, address, data, valid with ``tw_valid``
   * - ``tw_ack``
     - out
     - one-cycle pulse, write done, high in the cycle after edge 7 of the
       write's pass (whose slot is edge 1), for every table
   * - ``evt_bridged``, ``evt_routed``, ``evt_dropped``, ``evt_parity``
     - out
     - one-cycle pulse for each decision of that action (drop, error), high
       in the cycle after the edge that writes the decision into the output
       queue
   * - ``evt_backpressure``
     - out
     - high in the cycle after each cycle with ``dsc_valid`` high and
       ``dsc_ready`` low (registered, so no path runs from the pins to it)
   * - ``bist_hold``
     - in
     - level; lowers ``dsc_ready`` and stops table writes. Registered at the
       pin, it stops a waiting write, whose wait still counts towards
       urgency; ``tw_ack`` then comes at most 30 cycles after ``bist_hold``
       is sampled low again.
   * - ``bist_quiet``
     - out
     - a register, high after each edge at which the registered
       ``bist_hold`` is high, ``dsc_ready`` is low and the pin register,
       pipeline, recirculation buffer, output queue and output register are
       empty
   * - ``bist_en``
     - in
     - level; the collars own the macros
   * - ``bist_valid``, ``bist_op[1:0]``, ``bist_addr[7:0]``, ``bist_data``
     - in
     - one MBIST operation a cycle (below)
   * - ``bist_clear``
     - in
     - clears the fail flags
   * - ``bist_fail[7:0]``
     - out
     - sticky fail flag of each macro: 0 to 3 port-VLAN ways, 4 and 5
       bridge-domain lower and upper, 6 interface, 7 gateway MAC
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - scan and test controls
   * - ``scan_out``
     - out
     - scan chain output (driven once chains are stitched)

.. list-table:: MBIST operations
   :header-rows: 1

   * - ``bist_op``
     - Operation on every macro of the slice at ``bist_addr``
   * - 0
     - write every bit with ``bist_data``
   * - 1
     - read, and flag a fail if any bit differs from ``bist_data``
   * - 2
     - write the parity pattern: every data bit equal to ``bist_addr[0]``,
       parity generated, then inverted in every half-word if ``bist_data`` is 1
   * - 3
     - read through the parity checker, and flag a fail if the checker's
       result for any half-word differs from ``bist_data``

The gateway macro ignores operations with ``bist_addr[7]`` set. Operations
are sampled at the slice's edge; if edge 0 samples a failing read, its fail
flag is high after edge 3. ``bist_clear`` sampled high clears every fail flag
at that edge. ``bist_clear`` wins over a fail that the same edge would set.

Events and counters
-------------------

The top counts each slice's five events in 32-bit counters that wrap. A core
reset clears them. A read of a counter returns its value at one core edge
between the APB setup phase and the end of the transfer, never a mix of two
values. Whether an event at that edge is included is free.

APB registers
-------------

The APB slave is APB3 with ``apb_pready`` and ``apb_pslverr``. Addresses are
byte addresses of 32-bit words.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ID
     - RO
     - 0x4950_0001
   * - 0x0004
     - STATUS
     - RO, W1C
     - bit 0 write busy; bit 1 write aborted (write 1 to clear); bit 2 core in
       reset
   * - 0x0008
     - TW_TABLE
     - RW
     - bits 2:0 table code
   * - 0x000C
     - TW_ADDR
     - RW
     - bits 7:0 entry address
   * - 0x0010
     - TW_DATA_LO
     - RW
     - ``tw_data[31:0]``
   * - 0x0014
     - TW_DATA_HI
     - RW
     - ``tw_data[63:32]``
   * - 0x0018
     - TW_CMD
     - WO
     - writing bit 0 as 1 starts the staged write in all eight slices; reads
       0
   * - 0x0100 + 0x20 s + 4 e
     - CNT
     - RO
     - event counter e of slice s: 0 bridged, 1 routed, 2 dropped, 3 parity
       error, 4 backpressure cycles

Bits not listed read 0.

Transfers to 0x0000 to 0x0018 take no wait state. A counter read is answered
through the core and takes wait states. Each of these completes with
``apb_pslverr`` high and has no effect:

- any access to an address not in the table, and a write to ID or a counter,
- a write to TW_TABLE, TW_ADDR, TW_DATA_LO, TW_DATA_HI or TW_CMD while busy,
- a TW_CMD start or a counter read while STATUS bit 2 reads 1,
- a counter read that a core reset meets before the core has answered.

STATUS bit 0 rises with the TW_CMD write and falls when all eight slices have
answered. A core reset ends a pending write: bit 0 falls and bit 1 rises. The
write may then have reached some slices and not others, so you must repeat it.
A write started while MBIST runs stays pending until the core reset that must
follow MBIST, and then ends the same way.

Resets
------

Each reset acts alone. No port completes a transfer at an edge at which the
logic behind it is in reset.

Core reset
~~~~~~~~~~

Let edge A be the first edge at which ``rst_n`` is sampled low at the top,
and edge B the first at which it is sampled high again. The top stretches
every core reset, however short, to at least 32 cycles.

.. list-table:: Core reset at the top's ports
   :header-rows: 1

   * - Port
     - Low from edge
     - First edge at which it can rise
   * - ``dec_valid[s]``
     - A+3
     - B+36
   * - ``dsc_ready[s]``
     - A+5
     - B+38 (first descriptor accepted at B+39)

At a slice alone, with A and B counted at the slice's own ``rst_n``,
``dsc_ready`` and ``dec_valid`` are low from edge A+1, the slice's logic is
reset from edge A+2 to edge B+1, and ``dsc_ready`` rises at edge B+3, so the
first descriptor is accepted at B+4. ``dec_valid`` can rise no earlier than
B+3. A one-cycle pulse on the slice's ``rst_n`` resets it fully. A write
whose macro edge is edge A+2 is written.

A core reset clears the pipelines, output queues, recirculation buffers,
skids, counters, the broadcaster, the MBIST sequencer and its results. It
leaves the table contents alone. Transfers that were in the pipeline are lost
and give no decision. The counters count the backpressure of every cycle from
the one that ends at edge B+34, so a ``dsc_valid`` held high through a core
reset adds 5.

STATUS bit 2 reads 1 from at most four ``pclk`` edges after edge A+1 until at
least two ``pclk`` edges after edge B+38. An APB access in the first ``pclk``
cycle after the core leaves reset therefore gets PSLVERR. Poll STATUS until
bit 2 reads 0.

APB reset
~~~~~~~~~

``apb_presetn`` clears the APB slave, its registers and STATUS bit 1. A table
write already started finishes in every slice, and STATUS bit 0 then falls.
A transfer that completes at the first edge that samples ``apb_presetn`` low
takes effect. The first access in the cycle after ``apb_presetn`` is sampled
high again is answered normally.

A write that is still pending when the APB reset ends (during MBIST, for
instance) ends as aborted at the core reset that follows. When an APB reset
overlaps the core reset that ends a pending write, STATUS bit 1 may then read
0 or 1. Releases 1.0 to 1.2, and release 2.0 as signed off at commit
``46f14a8``, leave bit 1 at 0 when a core reset ends a write that an APB reset
found pending.

TAP reset
~~~~~~~~~

Test-Logic-Reset selects IDCODE and clears the MBIST start flag. It starts
nothing, and a running MBIST finishes and keeps its result.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0b0001. There is no boundary-scan register.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
   * - 0x1
     - IDCODE
     - 32 bits, 0x1495_0001
   * - 0x8
     - MBIST_CTRL
     - 33 bits
   * - 0x9
     - MBIST_STATUS
     - 81 bits
   * - 0xF and all others
     - BYPASS
     - 1 bit

Data registers shift from ``tdi`` towards bit 0, and bit 0 is shifted out on
``tdo`` first. ``tdo`` changes on the falling edge of ``tck``.

MBIST_CTRL captures the start flag in bit 0 and zeros in bits 32:1. At the
falling edge of ``tck`` in Update-DR the flag loads bit 0 only if bits 32:1
hold the key 0x4D42_5354; otherwise nothing changes. The instruction register
loads at the falling edge of ``tck`` in Update-IR. Releases 1.0 to 1.2, and
release 2.0 as signed off at commit ``46f14a8``, load both half a ``tck``
period later, at the rising edge that leaves Update-DR or Update-IR.

MBIST starts on a rising edge of the start flag, seen by the core after its
reset has ended. A flag that is high when the core leaves reset starts
nothing, and a falling flag starts nothing. A start flag that rises during or
after a run, before the next core reset, starts nothing. To run MBIST, write the flag 0 and
then 1 with the key.

MBIST_STATUS captures these bits. While ``done`` is 0, bits 80:2 read 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - running
   * - 1
     - done
   * - 65:2
     - fail flag of slice s, macro m at bit 2 + 8s + m
   * - 66
     - any fail
   * - 69:67
     - first failing slice
   * - 72:70
     - first failing macro
   * - 80:73
     - first failing address

Where two macros fail first in the same cycle, the lowest slice, and in it the
lowest macro, is reported.

MBIST
-----

A start lowers ``dsc_ready`` in every slice and holds the broadcaster. The
sequencer waits until every slice reports ``bist_quiet`` and every skid is
empty, and takes the macros only then. Decisions already accepted leave
normally while ``dec_ready`` allows. MBIST then runs March C- on all 64 macros
at once, followed by the parity element:

- March C-: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0);
  up (r0), over addresses 0 to 255, one operation a cycle.
- Parity element: up (write pattern with parity, read and expect no error,
  write pattern with inverted parity, read and expect an error in every
  half-word).

When it ends, ``done`` rises and the results hold until the next core reset.
``dsc_ready`` stays low and table writes stay blocked until that reset. The
tables then hold test patterns with inverted parity, and you must reload them.

Test mode and scan
------------------

``test_mode`` high holds every SRAM's chip enable low and replaces each SRAM's
read data by the registered write data of that SRAM, so no SRAM output reaches
a flop. It also forces the MBIST start flag seen by the core to its reset
value. ``scan_en`` high shifts the scan chains and opens every clock gate.
There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain i holds
slice i's chain and its share of the top's flops.
