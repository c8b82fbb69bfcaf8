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

![ipp_slice after placement: macro band along the south (spine) edge, logic above](runs/ipp_slice.png)

**Status: not signed off.** Both levels are placed; routing, GDS and the whole
sign-off runs are in progress. See "Closed and open" below.

## Targets and results

Figures are from commit `94e296a` unless a row says otherwise. Runs are
recorded under `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps | slice placed WNS +10.3 ps, TNS 0 (ideal clocks) | runs/slice-placement.rst, run 3 |
| Bridged 64-byte line rate | at least 99.9% | 100% (slice), 100% (top, worst slice) | `signoff run ... --only bench` |
| Routed 80-byte line rate | at least 99.9% | 100% (slice), 100% (top, worst slice) | `signoff run ... --only bench` |
| Bridged latency | at most 13 cycles | 12 (slice), 13 (top) | `signoff run ... --only bench` |
| Routed latency | at most 26 cycles | 22 (slice), 23 (top) | `signoff run ... --only bench` |
| Slice cells | 24,000 planned, ceiling 48,000 | 10,600 at synthesis, RECIRC_DEPTH 12 | runs/slice-depth.rst |
| Top's own cells | 15,000 planned, ceiling 30,000 | 11,807 at synthesis | runs/slice-depth.rst |
| Starting slice utilization | 56% | 56.0% floorplan, 56.5% placed | runs/slice-placement.rst |
| Channels between slices | at most 10 um | 9.77 um channels, 9.96 um spine | runs/top-placement.rst |
| SLVT share | at most 28% of cells | 0.9% slice, 0.2% top (placed) | `make place` cell report |
| Setup and hold in four modes at SS and FF | met | not yet measured (no routed layout) | open |
| Static IR drop | 0.6% slice, 1.8% top | 1.42% top (flow's estimate at placement, slices as points) | runs/top-placement.rst |
| Scan chains within 2% | 2% | slice chain 4,266 flops; top chains not stitched | open |
| MBIST on the final netlist with a fault in each macro shape | detected and reported | passes on the RTL (top bench); netlist run open | open |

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
- Specification, interface, review table and integration notes.
- Reference model, generated cases and both benches; rate, latency, order,
  table writes, resets, parity and MBIST through the TAP pass on the RTL.
- Constraints for the four modes at both levels; the early sign-off passes on
  both levels.
- Slice placed with setup met at ideal clocks; top placed on the slice
  abstract.

Open (listed with reasons in `signoff/pending` where the sign-off command
judges them):
- Clock trees, routing, GDS and the whole sign-off run of each level.
- The top's eight scan chains (not stitched yet).
- Flat timing across the hierarchy, chain balance and channel checks of the
  final layout, the scan-shift and MBIST simulations on the final netlist.
- Coverage (90% of lines and branches) has not been run.
