Slice clock tree: macro clock buffers
=====================================

The first routed run of ``ipp_slice`` with the flow's own constraints
(``constraints/ipp_slice/flow.sdc``, scan enable and test mode free) came out
with setup -19.3 ps and hold -0.2 ps after extraction, and the register
arrivals at SS spread over 85 ps. The latest were the SRAM wrappers'
read-data and collar registers, clocked 60 to 73 ps after the mean. The tree
builder had given a skew of 25 ps, but the hook that hangs each SRAM clock
pin on the register tree put it on the nearest leaf net itself. A fakeram
clock pin loads a net like forty flops, and two of the leaves carried two
macros each, so those leaves and all their registers fell late once routed.
The port registers lay up to 27 ps from the mean, near sign-off's limit of
30 ps.

The hook (``flow/ipp_slice/cts_sram_attach.tcl``) now gives each macro a
buffer of its own, a copy of the nearest leaf's buffer placed beside it and
driven from that leaf's parent net. The macros then arrive with the leaves'
registers, and no register net carries a macro pin. The flow also leaves the
paths from ``scan_en`` and ``test_mode`` untimed (every sign-off mode holds
them by case analysis), so that hold repair stops padding the functional
paths through the test multiplexers.

Figures are the flow's own after extraction, from ``make LEVEL=ipp_slice
final`` and a timing session of the final database: arrivals and setup at
the slow corner, hold at the worse of the two.

.. list-table::
   :header-rows: 1

   * - Run
     - Register arrivals, slow (ps)
     - Port registers from the mean (ps)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - before
     - 202 to 287
     - -10 to +27
     - -19.3
     - -0.2
   * - after
     - 207 to 231
     - -8 to -3
     - -24.0
     - -0.5

Setup did not gain, since its worst paths were at the link ports both
times. It failed only on the ``dec_*`` and ``dsc_ready`` outputs, whose
100 ps from clock to pin go to a SDFHx1 clock-to-QN of 63 ps, the inverter
behind it and the port buffer. That is the subject of the next record.
The stage timing reports that the flow writes after routing
(``build/ipp_slice/route`` and ``final``) show slack without wire
parasitics, because the extraction there is not handed to the timer; the
figures above come from a session that reads it.
