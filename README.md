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

The picture shows the top's final layout with the M8 and M9 supply mesh
hidden and each slice framed and named. The top's own cells are outlined in
green, except fill, decap and tap cells
(`make LEVEL=ipp_top IMAGE_FROM=eco IMAGE_PNG=runs/ipp_top.png image`).

**Status: signed off, release 1.0.** Release 1.0 is commit `54fe74b`:
`make signoff SIGNOFF_ARGS="--release -j 14"` from a clean clone built both
levels to GDS and gave SIGNOFF PASS at both with the release bars, with no
pending item, and the project's own checks passed:
flat timing across both levels, the port registers' skew, the combined IR
drop, scan chains, channels, SLVT share, the netlist simulations and the
shift hold proof (runs/release-1.0.rst). RTL is frozen at commit `ecb0b15`.
See "Closed and open" below.

## Targets and results

Figures are from the layouts that commit `4380d63` builds
(`make LEVEL=ipp_slice final views`, then `make LEVEL=ipp_top eco`; a clean
clone built the same netlists, DEF and SPEF files byte for byte, and every
commit from `ab9c616` has the same layout inputs). Slice figures are from its
whole run in runs/ipp_slice-5.rst, top figures and flat timing from
runs/ipp_top-8.rst, power from runs/power.rst, the netlist simulations from
runs/netlist-sims.rst, and the rest from `make checks` on those layouts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at both levels, nothing pending | runs/ipp_slice-5.rst, runs/ipp_top-8.rst |
| Core clock, 909 ps at SS, 0.63 V, 100 C, 5% OCV | setup met | slice +4.8 ps; top +39.3 ps, every mode | runs/ipp_slice-5.rst, runs/ipp_top-8.rst |
| Hold at SS and FF, four modes | met | slice +11.9 ps at FF; top +13.4 ps at FF | runs/ipp_slice-5.rst, runs/ipp_top-8.rst |
| Flat timing across the hierarchy, four modes | met | setup +21.1 ps at SS (func, capture, mbist), +692 ps in shift; hold +22.6 ps at SS, +13.0 ps at FF | runs/ipp_top-8.rst |
| Port registers within 30 ps of their mean | 30 ps | 19.1 ps at SS, 6.9 ps at FF, 1,528 registers of both levels | runs/ipp_top-8.rst |
| Bridged 64-byte line rate | at least 99.9% | 100% (slice), 100% (top, worst slice) | whole runs, bench |
| Routed 80-byte line rate | at least 99.9% | 100% (slice), 100% (top, worst slice) | whole runs, bench |
| Bridged latency | at most 13 cycles | 12 (slice), 13 (top) | whole runs, bench |
| Routed latency | at most 26 cycles | 22 (slice), 23 (top) | whole runs, bench |
| Die area (goal at RTL freeze) | slice at most 11,400 um2, top 126,000 um2 | slice 11,244 um2, top 124,370 um2 (501.2 x 248.1 um) | whole runs, goals |
| Slice cells | 24,000 planned, ceiling 48,000 | 9,894 at synthesis; 13,357 routed | runs/slice-depth.rst, `make checks` |
| Top's own cells | 15,000 planned, ceiling 30,000 | 11,849 at synthesis; 20,648 routed | `make checks`, runs/ipp_top-8.rst |
| Starting slice utilization | 56% | 56.1% at the floorplan | `make checks` |
| Channels between slices | at most 10 um | 9.61 um channels, 9.96 um spine | `make checks` |
| SLVT share | at most 28% of cells | 3.8% slice, 7.8% top's own, 4.4% whole design | `make checks` |
| Static IR drop | 0.6% slice, 1.8% top | slice 0.414% VDD, 0.359% VSS; top 1.568% VDD, 1.333% VSS | runs/ipp_slice-5.rst, runs/ipp_top-8.rst |
| IR drop of both levels at 1.25 times the workload | 3% per rail | 2.478% VDD, 2.115% VSS | `make checks`, runs/ipp_top-8.rst |
| Power workload | heavier of traffic and MBIST | traffic: slice 32.99 mW (MBIST 30.77), top 278.48 mW (MBIST 276.25) | runs/power.rst |
| DRC and LVS | no error beyond a stock block's | 0 at both levels on the windows checked; LVS clean at both | runs/ipp_slice-5.rst, runs/ipp_top-8.rst |
| Scan chains within 2% | 2% | eight chains of 4,688 to 4,689 flops, spread 0.02% | `make checks`, runs/netlist-sims.rst |
| Four-state reset, no unknown control output | none | passes on the RTL, the synthesized and the final netlists, from unknown TAP flops | `make sim-x-reset` |
| MBIST on the final netlist | passes, faults found | no fault: pass; a fault in each macro shape reported at the right slice, macro and address | runs/netlist-sims.rst |
| Coverage | 90% lines and branches | slice 100%, 100%; top 99.7% lines, 99.5% branches | runs/ipp_slice-5.rst, runs/ipp_top-8.rst |
| Mutants | 26 of 30, 14 of 20 in control | slice 29/30, 19/20; top 30/30, 20/20 | runs/ipp_slice-5.rst, runs/ipp_top-8.rst |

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
| `make LEVEL=ipp_slice final views` | routing, GDS and the slice's LEF and Liberty views |
| `make LEVEL=ipp_top eco` | the top's layout with its timing ECO on the routed wires, and its GDS |
| `make flat`, `make checks`, `make sim-all` | flat timing of both levels, the project's own checks, the netlist simulations |
| `make shift-hold-proof` | the proof of the shift-mode hold exception from `clk` to `pclk` |
| `make handoff`, `make scan-description`, `make spine-pins` | the hand-off views of both levels, the scan description, the spine pin order |
| `make signoff` | every level from a clean checkout to GDS, both whole sign-off runs, then flat timing, the checks, simulations and proofs (`SIGNOFF_ARGS=--release` for a release) |
| `signoff run signoff/ipp_slice.toml` | the whole sign-off run of one level |

`build/` holds all output and is never committed. Stages rerun when the
content of their inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, formats and registers, complete enough to verify from
- `doc/constraints.rst`: clocks, modes, port budgets and exceptions
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: what the chip team must do around the block
- `doc/spine_pins.txt`: the slice's spine pins with the top's nets and registers (generated by `make spine-pins`)
- `runs/`: the run table and a record of each run that decided something

## Closed and open

Closed:
- Specification, interface, constraints document, review table (R1 to R16,
  and P1 to P4 from the reading of the first full pass) and integration
  notes. RTL frozen at commit `ecb0b15`: a later RTL change needs a reason
  from a report, a review row or a failing test.
- Reference model, generated cases, both benches and the project
  simulations, the counter carry run among them. CI (`make ci`) passed from
  a clean clone with an empty HOME at commit `54fe74b` in 8 min 58 s.
- Release 1.0 at commit `54fe74b` (runs/release-1.0.rst).
- `ipp_slice`: routed, GDS, Liberty views per corner, whole sign-off run
  SIGNOFF PASS.
- `ipp_top`: eight balanced scan chains, clock trunk balanced in the clock
  tree stage, routed GDS with the slices merged, a scripted timing ECO on
  the routed layout, and a whole sign-off run SIGNOFF PASS, drc and lvs
  included.
- Static IR drop at both levels and combined; flat timing in all four modes
  at SS and FF, counted from the port registers of both levels.
- Power of full-rate traffic and of all-macro MBIST measured at both levels;
  traffic is the heavier and is the workload.
- Hand-off: LEF, Liberty (SS, FF, TT), netlist, SPEF, per-mode SDC, GDS and
  database of both levels (`make handoff`), the scan description checked
  against simulation, and the spine pin order (doc/spine_pins.txt).

Open:
- Nothing stands in `signoff/pending`.

Weaknesses:
- The slice's worst setup is +4.8 ps (`dsc_valid` into its admission logic),
  and the top's `dec_ready` inputs meet flat setup by 21.1 ps; both are the
  least margins of the design.
- The flow reads the far ready outputs about 52 ps worse than sign-off
  (it takes the reference register's early clock arrival, and its extraction
  appears to read the clock tree lighter); the flow errs on the safe side,
  and the second part was not followed further (runs/ipp_top-8.rst).
- drc checks a fifth of the top's windows and 36 of the slice's 132.
- The slice's power enters the top's drop analysis as its own run's traffic
  figure, so MBIST inside the slices reaches the top only through the
  slice's own comparison.
- The top's hold padding (2,257 buffers) was broken down by stage and by the
  inputs it leads to, but not traced to skew in the tree, and none was
  removed for that reason. The clock insertion (about 400 ps at SS) was not
  shortened.
- Two slice mutants survive every test, 17 (a recirculation slot's clock
  gate inverted) and 96 (a gateway collar's macro enable held on). Neither
  can be seen at a port; the arguments are in the design review, and both
  stay listed.
- The counter carry run and the scan order run are RTL or zero-delay
  netlist runs; shift and capture timing rest on sign-off.
