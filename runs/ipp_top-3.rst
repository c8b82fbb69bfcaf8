Top routing
===========

``ipp_top`` routes on M2 to M7 (``make LEVEL=ipp_top NUM_CORES=4 final``).
Three runs decided the global-route settings, the south pin pitch and a
balance of the clock tree on the routed wires.

South centre congestion
-----------------------

The first global route overflowed by 1,842 tracks, 1,666 of them in the
south strip between x = 200 and 250 um, where the APB and TAP logic, their
85 pins at a pitch of 0.192 um and the south row's descriptor and decision
buses meet. Every overflowing gcell edge still had free tracks against the
platform's quarter taken off each layer. The global router reported 1,389
gcell edges over the adjusted capacity by 1,842 tracks, every one with free
tracks left, and its tightest area, at (240.5, 3.4) to (242.8, 5.7) um, at
113% of what detailed routing can fill.

The detours slowed the far descriptors, and the repair after global routing
left setup at -271.2 ps (``dsc_data[1015]`` to ``u_slice7/dsc_data[119]``)
with 745 failing ends and 4,537 hold buffers. That run was stopped before
detailed routing.

The south pins now stand ten M5 tracks (0.48 um) apart, and the global router
takes a tenth off each layer (``flow/ipp_top/route_layers.tcl``). The next
route overflowed by 90 to 104 tracks, again only on edges with free tracks,
and detailed routing ended clean in 62 s.

Clock balance on the routed wires
---------------------------------

On the first routed layout the flow's own extraction put the top's registers
far earlier than the placement estimates that the tree step had balanced
them with, while the slices' own insertion (212.8 ps at SS in their view)
does not change with the top's wires. By that extraction the slices'
registers stood about 100 ps after the top's, and the short descriptor
inputs of slices 0 and 4 missed hold::

   230.4 ^ u_spine.slice_fail[33]$_DFF_P_/CLK   (reference of the port delays)
   255.2 v u_slice4/dsc_valid (ipp_slice)        data arrival
   312.6   data required time
   -57.4   slack (VIOLATED)

A hook after detailed routing then extracted the wires, added delay buffers
in front of the top's tree until the two stood level by that extraction,
repaired hold and rerouted. Its layout routed clean, and the flow's report
gave setup +78.3 ps and hold -8.2 ps. Sign-off's own extraction disagreed:
on that layout it put the top's registers about 100 ps after the slices'
registers (a reference register at 528 ps against slice 3's clock pin at
217 ps plus its 213 ps), so the far descriptor inputs missed setup.

.. list-table::
   :header-rows: 1

   * - Top registers against slice clock pins, SS
     - Top (ps)
     - Slice pins (ps)
   * - placement estimate, before the hook
     - 463.5
     - 250.8
   * - the flow's extraction, before the hook
     - 291.5
     - 160.3
   * - sign-off, after the hook's six delay buffers
     - 528
     - 217

The placement estimates, which the tree step balances with, stand much
nearer to sign-off than the flow's extraction does, so the hook was taken
out and the balance stays at the tree step. That step now also levels the
APB tree with the core's (see ``ipp_top-4``).

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Router violations
     - Setup after routing (ps)
     - Hold after routing (ps)
   * - platform layer adjustment
     - 1,842
     - not routed
     - -271.2 at global route
     - not read
   * - pins at 0.48 um, a tenth off
     - 90
     - 0
     - -16.7 (``scan_out[1]``)
     - -57.4 (``u_slice4/dsc_valid``)
   * - balance on the flow's extraction
     - 90
     - 0
     - +78.3; sign-off -37.3
     - -8.2; sign-off +15.3 (func, FF)

The flow's figures are from its own report on its extraction with the layout
constraints (``constraints/ipp_top/flow.sdc``) and the slice's Liberty views.
The sign-off figures are from ``signoff run signoff/ipp_top.toml --only
slack,clocks,electrical`` on the same layout.
