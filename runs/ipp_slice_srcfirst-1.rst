Slice ECO in metal alone for the group source precedence (release 1.2)
======================================================================

Release 1.2 moves the group source rule ahead of the port-VLAN miss (review
rows M1 to M3). At edge 5 the rule now also takes a first pass that edge 4
decided as drop 1, so only the four reason bits of the edge-5 verdict change
their next state.

``make srcfirst-slice`` applied ``eco/srcmac.patch`` and ``eco/srcfirst.patch``
to a copy of the sources, synthesized it with the 1.0 script (9,863 cells),
and ``scripts/eco_cones.py`` compared it with release 1.1's resynthesized
netlist::

   eco: 4267 registers, 4 with changed inputs over 4096 random vectors, 0 added, 0 removed
   eco: changed u_bridge_domain.verdict5[0]$_DFF_P_/D
   ...
   eco: cone of 9 cells reading 10 leaves

The resynthesized cone uses an AND3 and an AO32, which no spare offers.
Synthesis mapped it again with every cell but the spares' masters barred
(``tools/spare_map.tcl``) into 10 cells, which ``scripts/spare_map.py check``
compared with the resynthesized cone over all 1,024 values of its 10 leaves.
Each cell took the free spare of its master nearest its pins::

   spares: _3592_ INVx1_ASAP7_75t_R -> spare_03_mux_inv at 54.810 50.220, 9.7 um from its pins
   spares: _3593_ AO21x1_ASAP7_75t_R -> spare_03_ao21 at 55.026 50.490, 6.9 um from its pins
   spares: _3594_ NAND2x1_ASAP7_75t_R -> spare_03_nand2_0 at 52.218 50.760, 9.5 um from its pins
   spares: _3595_ NOR2x1_ASAP7_75t_R -> spare_05_nor2_0 at 65.178 74.520, 18.4 um from its pins
   spares: _3596_ AO21x1_ASAP7_75t_R -> spare_05_ao21 at 67.176 74.790, 18.9 um from its pins
   spares: _3597_ INVx1_ASAP7_75t_R -> spare_05_mux_inv at 66.744 75.060, 12.9 um from its pins
   spares: _3598_ NAND2x1_ASAP7_75t_R -> spare_05_nand2_1 at 64.854 74.520, 6.0 um from its pins
   spares: _3599_ NAND2x1_ASAP7_75t_R -> spare_03_nand2_1 at 52.542 50.760, 12.2 um from its pins
   spares: _3600_ NAND2x1_ASAP7_75t_R -> spare_05_nand2_0 at 64.530 74.790, 15.3 um from its pins
   spares: _3601_ NAND2x1_ASAP7_75t_R -> spare_07_nand2_0 at 88.668 64.260, 26.7 um from its pins

Every input of the ten cells is used, so none stays on its tie. The plan
expected 5 NAND2, 2 NOR2, 2 inverters and 1 AO21; the mapping took 5 NAND2,
1 NOR2, 2 inverters and 2 AO21.

``flow/srcfirst/slice_eco.tcl`` worked on a copy of release 1.1's routed
slice (8 threads, under three minutes to the views)::

   eco: setup -9.1 ps, hold 12.7 ps before the change
   eco: wired 10 spares: spare_03_mux_inv spare_03_ao21 spare_03_nand2_0 spare_05_nor2_0 ...
   eco: u_bridge_domain.verdict5[0]$_DFF_P_/D moved from srcmac__07856_ to srcfirst_verdict5_0_D
   ...
   eco: 27 nets to route: ...
   eco: 0 routing violations
   eco: 37022 cells unchanged
   eco: setup -8.5 ps, hold 12.6 ps after routing
   eco: through the spares setup 390.505 ps, hold 53.224 ps
   eco: the slice LEF equals release 1.1's

The slacks above are the flow's own. The four old register-input nets keep
their drivers, release 1.1's dead NAND2 and NOR2 gates, which stay in
place, and lose their wires. The spares' do-not-touch flag is lifted while
each is wired and set again. No repair ran; the stage stops instead if a
path through the spares misses the margins (0 ps setup, 15 ps hold).

``signoff run signoff/ipp_slice_srcfirst.toml --record -j 10`` took 12
minutes::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 36 of the die's 132 windows; --seed draws others
         note: 14114 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  goals        14 of 14 items passed
   PASS  faults       8 of 8 items passed
   FAIL  gatesim      20 of 22 items passed
         fail synth/test=group_source,cases=cases: fails from seed1, seed2, seed3: BENCH FAIL (200 errors), after: ERROR at edge 3656: lane 0 position 5 descriptor 425c3168... decision e042000000000007, expected 9c42000000000007
   SIGNOFF FAIL ipp_slice_srcfirst (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, record

The gate-level runs gave error 8 where the model expected drop 7 or drop 1,
on the synthesized and the final netlist alike. The update stream's key
(port 0x42) hashes to index 0xD4, whose port-VLAN ways no program had
written. The model takes unwritten memory as zero, as the RTL run does,
while the gate-level runs start the SRAMs at random, so the expected
decisions depended on unwritten memory (199 stream words). The group source
program now writes all four ways at that index, and the generator replays
each bench's programs and streams and fails on any read of an entry not
written since power-up. With the fixed cases (commit ``581be40``),
``signoff run ... --only bench,gatesim,coverage,faults`` passed: gatesim 22
of 22 (seeds 1 to 3 and all ones, both netlists), faults 8 of 8, lines 479
of 479 and branches 194 of 194.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (ipp_slice_srcmac-1)
     - Release 1.2
   * - Cells added, removed, moved, resized
     - 160, 7, 0, 0
     - 0, 0, 0, 0
   * - Spares used
     - none
     - 10 (spare_03: 4, spare_05: 5, spare_07: 1)
   * - Nets rerouted
     - 40
     - 28 (27 changed nets and one neighbour)
   * - Frozen
     - placement, clock tree, pins, pin order, outline
     - base layers too
   * - Setup, SS (ps)
     - +5.484
     - +6.121
   * - Hold, FF (ps)
     - +11.804
     - +11.961
   * - IR drop (VDD)
     - 0.414%
     - 0.414%
   * - Power (traffic)
     - 32.99 mW
     - 33.00 mW
