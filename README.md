# Mousebird-IPP

Mousebird-IPP is the ingress decision stage of a 3.2 Tb/s EVPN leaf switch,
built in ASAP7 for a 1.1 GHz core clock. Eight identical slices, one for each
400 Gb/s ingress pipeline, take 128-bit parsed-header descriptors, look up the
bridge domain of each port and VLAN in parity-protected SRAM tables, decide
between bridging and routing (symmetric IRB, with a second pass through the
pipeline for routed packets) and return 64-bit decisions in order. The top
holds the APB slave, the table-write broadcaster, the event counters, the
decision skids, an IEEE 1149.1 TAP and the MBIST sequencer. The slice is
hardened once (`ipp_slice`) and placed eight times in `ipp_top`, with 64 SRAM
macros in all, full scan and March C- MBIST.

![ipp_slice routed: macro band along the south (spine) edge, logic above](runs/ipp_slice.png)

**Status: not signed off.** `ipp_slice` passes its whole sign-off run
(SIGNOFF PASS, runs/ipp_slice-3.rst). `ipp_top` is routed to a GDS with the
slices merged, but its whole run was stopped in DRC and it misses setup by
10.65 ps on five far descriptor inputs (runs/ipp_top-4.rst,
runs/ipp_top-5.rst), so the block as a whole is not signed off. See "Closed
and open" below.

## Targets and results

Slice figures are from the whole sign-off run in runs/ipp_slice-3.rst, on the
layout that commit `5f886e8` builds. Top figures are from runs/ipp_top-4.rst,
runs/ipp_top-5.rst and `make checks`, on the layout of commit `d7caa34` with
the constraints of commit `5499839`. Bench figures are from
`signoff run ... --only bench` at commit `d7caa34` (CI). Every run is recorded
under `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS; top: whole run stopped in drc, slack fails | runs/ipp_slice-3.rst, runs/ipp_top-4.rst, runs/ipp_top-5.rst |
| Core clock, 909 ps at SS, 0.63 V, 100 C, 5% OCV | setup met | slice +2.9 ps; top -10.65 ps on 5 far descriptor inputs of slice 3 (review row R2) | runs/ipp_slice-3.rst, runs/ipp_top-5.rst |
| Hold at SS and FF, four modes | met | slice +2.3 ps at FF; top met in every mode | runs/ipp_slice-3.rst, runs/ipp_top-5.rst |
| Flat timing across the hierarchy | met | setup -49.4 ps at SS on scan_out[5] outside shift, -14.5 ps on far descriptor inputs; hold +8.6 ps at FF | runs/ipp_top-5.rst |
| Bridged 64-byte line rate | at least 99.9% | 100% (slice), 100% (top, worst slice) | bench |
| Routed 80-byte line rate | at least 99.9% | 100% (slice), 100% (top, worst slice) | bench |
| Bridged latency | at most 13 cycles | 12 (slice), 13 (top) | bench |
| Routed latency | at most 26 cycles | 22 (slice), 23 (top) | bench |
| Slice cells | 24,000 planned, ceiling 48,000 | 9,894 at synthesis; 13,540 routed | runs/slice-depth.rst, runs/ipp_slice-3.rst |
| Top's own cells | 15,000 planned, ceiling 30,000 | 11,849 at synthesis; 28,048 routed with port and hold buffers | `make checks` |
| Starting slice utilization | 56% | 56.1% at the floorplan; 78.0% routed, macros included | runs/ipp_slice-3.rst |
| Channels between slices | at most 10 um | 9.61 um channels, 9.96 um spine | `make checks` |
| SLVT share | at most 28% of cells | 4.8% slice, 18.6% top's own, 7.6% whole design | `make checks` |
| Static IR drop | 0.6% slice, 1.8% top | slice 0.44%; top 0.74% VDD, 0.72% VSS | runs/ipp_slice-3.rst, runs/ipp_top-4.rst |
| DRC and LVS | no error beyond a stock block's | slice 0 errors, LVS clean; top LVS clean, DRC not finished | runs/ipp_slice-3.rst, runs/ipp_top-4.rst |
| Scan chains within 2% | 2% | eight chains of 4,688 to 4,689 flops, spread 0.02% | `make checks`, `make sim-scan` |
| Four-state reset, no unknown control output | none | passes on the RTL, the synthesized and the final netlists, from unknown TAP flops | `make sim-x-reset` |
| MBIST on the final netlist, fault in each macro shape | detected, right macro | all three shapes reported at the right slice, macro and address | `make sim-mbist-netlist` |
| Coverage | 90% lines and branches | slice 100%; top 99.6% lines, 99.3% branches | CI |
| Mutants | 26 of 30, 14 of 20 in control | slice 29/30, 19/20; top 30/30, 20/20 | CI |

## Using it

You need the tools of the machine this was built on: OpenROAD-flow-scripts
with the ASAP7 platform in `$FLOW_HOME`, KLayout, Verilator, Python 3, and the
`signoff` command, which is the project's sign-off. The synthesis, layout,
simulation and equivalence tools, their versions and which step each one runs
are given in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: benches and mutants at both levels, the slice through placement with its floorplan checks and equivalence, and the early sign-off of both levels |
| `make LEVEL=ipp_slice place` | synthesis, floorplan and placement of the slice (`LEVEL=ipp_top` for the top) |
| `make LEVEL=ipp_slice final` | routing and GDS |
| `make signoff` | every level from a clean checkout to GDS, then sign-off |
| `signoff run signoff/ipp_slice.toml` | the whole sign-off run of one level |

`build/` holds all output and is never committed. Stages rerun when the
content of their inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, formats and registers, complete enough to verify from
- `doc/constraints.rst`: clocks, modes, port budgets and exceptions
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: what the chip team must do around the block
- `runs/`: the run table and a record of each run that decided something

## Closed and open

Closed:
- Specification, interface, constraints document, review table (R1 to R16)
  and integration notes.
- Reference model, generated cases, both benches and the project
  simulations; CI (`make ci`) passes in about 10 minutes on 8 cores.
- `ipp_slice`: routed, GDS, Liberty views per corner, whole sign-off run
  SIGNOFF PASS.
- `ipp_top`: eight balanced scan chains, clock trunk, routed GDS with the
  slices merged; the netlist simulations (reset, scan shift, MBIST with
  faults) pass on it.

Open (measured misses stand in `signoff/pending`):
- `ipp_top` setup at SS on five far descriptor inputs of slice 3
  (-10.65 ps, review row R2). The flow's own extraction reads them with
  265 ps to spare, because it reads the top's clock tree shorter than
  sign-off does; the flow's extraction must be brought to sign-off's before
  the top can be closed by its own repair.
- The top's whole run was stopped in drc, which checks 255 windows one
  after another (about three hours); drc, gatesim, clocks, sdc, constrained,
  exceptions, parasitics, levels, goals and record were not reached on the
  last layout.
- Flat timing: -49.4 ps on `scan_out[5]` outside shift (the chain end timed
  against its 10% budget in modes where the tester does not strobe it) and
  -14.5 ps on the far descriptor inputs.
- The power of all-macro MBIST has not been measured against the traffic
  workload; the power workload is the routed 80-byte traffic run.
- RTL freeze has not been declared.
- The slice's descriptor inputs pass by 2 to 3 ps at both setup and hold,
  so a change near those pins can reopen them.
