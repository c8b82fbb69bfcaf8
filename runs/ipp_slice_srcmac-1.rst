Slice ECO for the group source MAC rule (release 1.1)
=====================================================

Release 1.1 drops a first pass whose source MAC is a group address with
reason 7. The rule is registered at edge 5, where the slice only copied the
edge-4 verdict, so the change reaches seven registers and no parity tree or
key compare (review row E1).

``make eco-slice`` applied ``eco/srcmac.patch`` to a copy of the sources,
synthesized it with the 1.0 script (9,910 cells against 9,894), and
``scripts/eco_cones.py`` compared the two netlists over 4,096 random vectors
at every register, macro output and input port::

   eco: 4267 registers, 7 with changed inputs over 4096 random vectors, 0 added, 0 removed
   eco: changed u_bridge_domain.verdict5[0]$_DFF_P_/D
   ...
   eco: cone of 10 cells reading 10 leaves

``flow/srcmac/slice_eco.tcl`` then worked on a copy of the routed 1.0 slice
(8 threads, about two minutes to the views)::

   eco: setup -9.1 ps, hold 12.7 ps before the change
   eco: added 10 cells
   eco: removed 7 cells: _13408_ _13409_ _13410_ _13411_ _13412_ _13413_ _13414_
   spares: 13360 logic cells, 134 spares asked, 140 made in 10 clusters of 14
   spares: clusters 5.62 um wide, 1748 candidate points, each within 24.8 um of a cluster
   eco: 0 routing violations
   eco: through the new cells setup 457.954 ps, hold 23.194 ps
   eco: no repair needed

The figures before and after are the flow's own, whose clock extraction is
lighter than sign-off's. The 10 new cells are an inverter of source MAC bit
40, a four-input AND of it with the undecided verdict and the pass kind, its
inverse, and a NAND2 or NOR2 for each verdict bit. The seven removed cells
were the inverters that fed the old register inputs. The routed slice's
abstract is byte for byte the 1.0 one, so the top's database holds it
unchanged.

A first trial repaired timing with the 1.0 hold margin of 15 ps. The flow
sees 12.7 ps of hold at ``dec_valid`` in the 1.0 layout, so its repair
padded 604 paths that the change did not touch and resized 361 cells. The
stage now repairs only when a path through the new cells misses the
margin, which none did.

``signoff run signoff/ipp_slice_srcmac.toml -j 6 --record`` took 16 minutes::

   PASS  frozen       6 of 6 items passed
         note: placement: frozen.except allows 7 changes
         note: clock_tree: frozen.except allows 10 changes
   PASS  equiv        6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 36 of the die's 132 windows; --seed draws others
         note: 14085 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  goals        11 of 11 items passed
   PASS  faults       7 of 7 items passed
   SIGNOFF PASS ipp_slice_srcmac: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``ipp_slice-5``)
     - Release 1.1 (this run)
   * - Setup, worst (ps)
     - +4.757
     - +5.484
   * - Hold, worst (ps)
     - +11.935
     - +11.804
   * - Cells added, removed, resized, moved
     -
     - 160 (10 logic, 140 spares, 10 ties), 7, 0, 0
   * - Nets rerouted
     -
     - 40 (the new cells' and ties' nets, the leaves that gained a load,
       and neighbours that the router moved)
   * - IR drop, VDD and VSS
     - 0.414%, 0.359%
     - 0.414%, 0.359%
   * - Power, traffic window (mW)
     - 32.99
     - 32.99
   * - Die area (um2)
     - 11,244
     - 11,244
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (the same survivors 17 and 96)
   * - Rule mutants caught (faults)
     -
     - 7 of 7

The seven faults are mutants of the rule planted in the patched copy: the
rule removed, the undecided-verdict term and the pass-kind term each
dropped, bit 41 and bit 47 in place of bit 40, reason 6 and action error.
The ``group_source`` run catches each. drc ran on 36 of the 132 windows; the
runs with other seeds are in the release 1.1 record.
