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

![ipp_top routed: eight slices in two rows about the spine](runs/ipp_top.png)

**Status: not signed off.** `ipp_slice` passes its whole sign-off run
(SIGNOFF PASS, runs/ipp_slice-4.rst). `ipp_top` passes every check of its
whole run but the static IR drop, 3.22% on VDD against 1.8%
(SIGNOFF OPEN, runs/ipp_top-7.rst), which stands open in `signoff/pending` together with a
flat-timing miss of the project's own check. RTL is frozen at commit
`ecb0b15`. See "Closed and open" below.

## Targets and results

Figures are from the layouts that commit `ecc3570` builds
(`make LEVEL=ipp_slice final views`, then `make LEVEL=ipp_top eco`); the
slice's layout is the same from every commit since `7ba8c6d`, and later
commits change documents and records only. Slice figures are from its whole
run in runs/ipp_slice-4.rst, top figures from the whole runs in
runs/ipp_top-7.rst, flat timing and the ECO from runs/ipp_top-6.rst, power
from runs/power.rst, and the rest from `make checks` and `make sim-all` on
those layouts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS; top: SIGNOFF OPEN, every check but ir passes | runs/ipp_slice-4.rst, runs/ipp_top-7.rst |
| Core clock, 909 ps at SS, 0.63 V, 100 C, 5% OCV | setup met | slice +2.9 ps; top +3.4 ps, every mode | runs/ipp_slice-4.rst, runs/ipp_top-7.rst |
| Hold at SS and FF, four modes | met | slice +2.3 ps at FF; top +8.3 ps | runs/ipp_slice-4.rst, runs/ipp_top-7.rst |
| Flat timing across the hierarchy, four modes | met | setup -16.3 ps at SS in func, capture and mbist (far descriptor inputs), +658 ps in shift; hold +6.0 ps at FF, +25.5 ps at SS | runs/ipp_top-6.rst |
| Bridged 64-byte line rate | at least 99.9% | 100% (slice), 100% (top, worst slice) | whole runs, bench |
| Routed 80-byte line rate | at least 99.9% | 100% (slice), 100% (top, worst slice) | whole runs, bench |
| Bridged latency | at most 13 cycles | 12 (slice), 13 (top) | whole runs, bench |
| Routed latency | at most 26 cycles | 22 (slice), 23 (top) | whole runs, bench |
| Slice cells | 24,000 planned, ceiling 48,000 | 9,894 at synthesis; 13,540 routed | runs/slice-depth.rst, `make checks` |
| Top's own cells | 15,000 planned, ceiling 30,000 | 11,849 at synthesis; 29,951 routed with port, hold and ECO buffers | `make checks` |
| Starting slice utilization | 56% | 56.1% at the floorplan; 78.0% routed, macros included | runs/ipp_slice-4.rst |
| Channels between slices | at most 10 um | 9.61 um channels, 9.96 um spine | `make checks` |
| SLVT share | at most 28% of cells | 4.8% slice, 20.1% top's own, 8.1% whole design | `make checks` |
| Static IR drop | 0.6% slice, 1.8% top | slice 0.44%; top 3.22% VDD, 2.68% VSS (open) | runs/ipp_slice-4.rst, runs/ipp_top-7.rst |
| Power workload | heavier of traffic and MBIST | traffic: slice 57.07 mW (MBIST 54.86), top 474.6 mW (top's own 18.2, MBIST 15.3) | runs/power.rst |
| DRC and LVS | no error beyond a stock block's | 0 at both levels on the windows checked; LVS clean at both | runs/ipp_slice-4.rst, runs/ipp_top-7.rst |
| Scan chains within 2% | 2% | eight chains of 4,688 to 4,689 flops, spread 0.02% | `make checks`, `make sim-scan` |
| Four-state reset, no unknown control output | none | passes on the RTL, the synthesized and the final netlists, from unknown TAP flops | `make sim-x-reset` |
| MBIST on the final netlist, fault in each macro shape | detected, right macro | all three shapes reported at the right slice, macro and address | `make sim-mbist-netlist` |
| Coverage | 90% lines and branches | slice 100%, 100%; top 99.7% lines, 99.5% branches | runs/ipp_slice-4.rst, runs/ipp_top-7.rst |
| Mutants | 26 of 30, 14 of 20 in control | slice 29/30, 19/20; top 30/30, 20/20 | runs/ipp_slice-4.rst, runs/ipp_top-7.rst |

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
| `make LEVEL=ipp_top eco` | the top's timing ECO on its routed layout, and its GDS |
| `make flat`, `make checks`, `make sim-all` | flat timing of both levels, the project's own checks, the netlist simulations |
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
  and integration notes. RTL frozen at commit `ecb0b15`: a later RTL change
  needs a reason from a report, a review row or a failing test.
- Reference model, generated cases, both benches and the project
  simulations; CI (`make ci`) passed from a clean clone with an empty HOME
  in 8 min 48 s at commit `d973ef8`.
- `ipp_slice`: routed, GDS, Liberty views per corner, whole sign-off run
  SIGNOFF PASS, repeated exactly from a clean checkout.
- `ipp_top`: eight balanced scan chains, clock trunk, routed GDS with the
  slices merged, a scripted timing ECO on the routed layout, and a whole
  sign-off run in which every check but ir passes, drc and lvs included. The
  netlist simulations (reset, scan shift, MBIST with faults, tck stopped)
  pass on its final netlist.
- Power of full-rate traffic and of all-macro MBIST measured at both levels;
  traffic is the heavier and is the workload.

Open (each stands in `signoff/pending`):
- `ipp_top` static IR drop: 3.22% on VDD and 2.68% on VSS against 1.8%,
  fed along each bump pad. Widening the M8 and M9 straps to 2.7 um reaches
  2.56% in a probe, so the upper grid needs a redesign, which may move
  placement and would need the timing ECO judged again.
- Flat timing: setup -16.3 ps at SS on three far descriptor inputs in func,
  capture and mbist. Sign-off passes the same paths by 3.4 ps; flat timing
  counts from the mean arrival of every register, the slices' included, and
  only faster wires from the west edge to the far slices can close it.
- The top's LEF and Liberty views and a scan description file are not built
  yet (doc/integration.rst).

Weaknesses:
- The far descriptor inputs pass sign-off by 3.4 ps, and the slice's
  descriptor inputs by 2 to 3 ps at setup and hold, so a change near those
  pins can reopen them.
- The flow reads the descriptor ready outputs about 77 ps worse than
  sign-off and the shift-mode crossings' hold about 12 ps better; the ECO's
  margins are set from sign-off's reports (runs/ipp_top-6.rst), and the
  causes were not followed further.
- drc checks a fifth of the top's windows and 36 of the slice's 132.
- The slice's drop into the top's analysis comes from its own run's power,
  so MBIST power inside the slices reaches the top only through the slice's
  comparison.
- Tests do not reach the upper halves of four of the five counters per
  slice (65,536 events each do not fit the bench's time limit).
- Two slice mutants survive the benches and still want a better test:
  17, the clock of one recirculation slot's clock gate inverted, and 96, a
  gateway collar's macro enable stuck active.
