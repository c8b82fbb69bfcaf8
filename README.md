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
macros in all, full scan and March C- MBIST. Release 1.1 adds one decision
rule: a frame whose source MAC is a group address is dropped with reason 7.
It is built as an ECO on the release 1.0 layouts, with spare cells at both
levels for later changes in metal alone.

![ipp_top routed: eight slices in two rows about the spine](runs/ipp_top.png)

The picture shows release 1.1's top with the M8 and M9 supply mesh hidden
and each slice framed and named. The top's own cells are outlined in green,
except fill, decap and tap cells (`make -o build/ipp_top_srcmac/final/ipp_top.def
LEVEL=ipp_top BUILD=build/ipp_top_srcmac IMAGE_FROM=final
IMAGE_PNG=runs/ipp_top.png image`; `IMAGE_FROM=eco` without `BUILD` draws
release 1.0's).

**Status: signed off, release 1.1.** Release 1.1 is commit `83afa83`:
`make signoff SIGNOFF_ARGS="--release -j 14"` from a clean clone rebuilt
release 1.0's layouts (netlists, DEF and SPEF byte for byte those of release
1.0), built the ECO at both levels, and gave SIGNOFF PASS with the release
bars for both release 1.1 configurations (`ipp_slice_srcmac`,
`ipp_top_srcmac`) and both release 1.0 ones, and the project's own checks
passed on both releases' layouts (runs/release-1.1.rst). The run took 101
minutes, and rebuilt release 1.1's netlists, DEF and SPEF byte for byte as
well. Release 1.0 is commit `54fe74b` (runs/release-1.0.rst). See "Closed and
open" below.

## Release 1.1

The rule is registered at edge 5 in the stage that only copied the edge-4
verdict, so it reaches seven registers and no parity tree or key compare
(doc/spec.rst, section Release 1.1; review rows E1 to E5). The RTL, model,
generator, cases and bench changes are one patch, `eco/srcmac.patch`, which
make applies to a copy; release 1.0's sources and layouts stay as they are.
The ECO's figures are from its sign-off runs (runs/ipp_slice_srcmac-1.rst,
runs/ipp_top_srcmac-1.rst, runs/release-1.1.rst).

| Figure | Slice | Top |
|---|---|---|
| Registers whose next state changed | 7 (the edge-5 verdict) | none |
| Logic cells added, removed, resized, moved | 10, 7, 0, 0 | 0, 0, 0, 0 |
| Spares and tie cells added | 140 and 10 (10 clusters) | 210 and 15 (15 clusters, one in each of the six channels between slices) |
| Nets rerouted | 40 | 15 |
| Frozen (placement, clock tree, pins, pin order, outline; the top's netlist too) | pass, with the removed gates and spares listed | pass, with the spares listed |
| Equivalence with the resynthesized patched RTL | pass | pass |
| Setup, before and after (ps) | +4.757, +5.484 | +39.272, +39.272 |
| Hold, before and after (ps) | +11.935, +11.804 | +13.377, +13.377 |
| Rule mutants caught | 7 of 7 | |

## Targets and results

Figures are those of release 1.1, from the layouts that `make eco-all`
builds at commit `83afa83` on release 1.0's layouts. The slice's figures are
from its whole run (runs/ipp_slice_srcmac-1.rst), the top's from its whole
run (runs/ipp_top_srcmac-1.rst), and the rest from the release run of a
clean clone (runs/release-1.1.rst), where both levels passed their whole
runs again with the release bars. Power is from those runs as well
(runs/power.rst gives release 1.0's breakdown, and MBIST's).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at both levels with the release bars, nothing pending | runs/release-1.1.rst |
| Core clock, 909 ps at SS, 0.63 V, 100 C, 5% OCV | setup met | slice +5.5 ps; top +39.3 ps, every mode | runs/ipp_slice_srcmac-1.rst, runs/ipp_top_srcmac-1.rst |
| Hold at SS and FF, four modes | met | slice +11.8 ps at FF; top +13.4 ps at FF | runs/ipp_slice_srcmac-1.rst, runs/ipp_top_srcmac-1.rst |
| Flat timing across the hierarchy, four modes | met | setup +21.1 ps at SS (func, capture, mbist), +692 ps in shift; hold +23.1 ps at SS, +13.0 ps at FF | runs/release-1.1.rst |
| Port registers within 30 ps of their mean | 30 ps | 19.1 ps at SS, 6.9 ps at FF, 1,528 registers of both levels | runs/release-1.1.rst |
| Bridged 64-byte line rate | at least 99.9% | 100% (slice), 100% (top, worst slice) | whole runs, bench |
| Routed 80-byte line rate | at least 99.9% | 100% (slice), 100% (top, worst slice) | whole runs, bench |
| Bridged latency | at most 13 cycles | 12 (slice), 13 (top) | whole runs, bench |
| Routed latency | at most 26 cycles | 22 (slice), 23 (top) | whole runs, bench |
| Group source rule, every precedence case | drop 7 as the interface document gives | `group_source` passes at both levels, and on the top's final netlist (the 1.0 slice's netlist is refused) | whole runs, `make sim-srcmac` |
| Die area (goal at RTL freeze) | slice at most 11,400 um2, top 126,000 um2 | slice 11,244 um2, top 124,370 um2 (501.2 x 248.1 um) | whole runs, goals |
| Slice cells | 24,000 planned, ceiling 48,000 | 9,910 at synthesis; 13,510 routed, 150 spares and ties among them | runs/ipp_slice_srcmac-1.rst, `make checks-srcmac` |
| Top's own cells | 15,000 planned, ceiling 30,000 | 11,849 at synthesis; 20,873 routed, 225 spares and ties among them | `make checks-srcmac`, runs/ipp_top_srcmac-1.rst |
| Starting slice utilization | 56% | 56.1% at the floorplan | `make checks` |
| Channels between slices | at most 10 um | 9.61 um channels, 9.96 um spine | `make checks` |
| SLVT share | at most 28% of cells | 3.7% slice, 7.7% top's own, 4.4% whole design | `make checks-srcmac` |
| Static IR drop | 0.6% slice, 1.8% top | slice 0.414% VDD, 0.359% VSS; top 1.568% VDD, 1.333% VSS | runs/ipp_slice_srcmac-1.rst, runs/ipp_top_srcmac-1.rst |
| IR drop of both levels at 1.25 times the workload | 3% per rail | 2.478% VDD, 2.115% VSS | `make checks-srcmac`, runs/release-1.1.rst |
| Power workload | heavier of traffic and MBIST | traffic: slice 32.99 mW, top 278.47 mW (release 1.0's MBIST: 30.77 and 276.25) | runs/ipp_slice_srcmac-1.rst, runs/ipp_top_srcmac-1.rst, runs/power.rst |
| DRC and LVS | no error beyond a stock block's | 0 at both levels on the windows checked, 62 of the slice's 132 and 464 of the top's 1,275 over three draws; LVS clean at both | runs/release-1.1.rst |
| Scan chains within 2% | 2% | eight chains of 4,688 to 4,689 flops, spread 0.02%, as in release 1.0; 25 spare flops outside them | `make checks-srcmac`, `make sim-srcmac` |
| Four-state reset, no unknown control output | none | passes on the RTL, the synthesized and the final netlists, from unknown TAP flops | `make sim-x-reset` |
| MBIST on the final netlist | passes, faults found | no fault: pass; a fault in each macro shape reported at the right slice, macro and address | `make sim-srcmac`, runs/release-1.1.rst |
| Coverage | 90% lines and branches | slice 100%, 100%; top 99.7% lines, 99.5% branches | runs/release-1.1.rst |
| Mutants | 26 of 30, 14 of 20 in control | slice 29/30, 19/20 and the rule's 7 of 7; top 30/30, 20/20 | runs/release-1.1.rst |

## Using it

You need the tools of the machine this was built on: OpenROAD-flow-scripts
with the ASAP7 platform in `$FLOW_HOME`, KLayout, Verilator, Python 3, and the
`signoff` command, which is the project's sign-off. The synthesis, layout,
simulation and equivalence tools, their versions and which step each one runs
are given in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: benches, coverage and mutants at both levels for release 1.0 and for the release 1.1 patch, the slice through placement with its floorplan checks and equivalence, and the early sign-off of both levels |
| `make LEVEL=ipp_slice place` | synthesis, floorplan and placement of the slice (`LEVEL=ipp_top` for the top) |
| `make LEVEL=ipp_slice final views` | routing, GDS and the slice's LEF and Liberty views |
| `make LEVEL=ipp_top eco` | the top's layout with its timing ECO on the routed wires, and its GDS |
| `make flat`, `make checks`, `make sim-all` | flat timing of both levels, the project's own checks, the netlist simulations |
| `make shift-hold-proof` | the proof of the shift-mode hold exception from `clk` to `pclk` |
| `make handoff`, `make scan-description`, `make spine-pins` | the hand-off views of both levels, the scan description, the spine pin order |
| `make eco-all` | release 1.1: the patched sources (`make eco-sources`), the slice's ECO on the routed 1.0 slice and its views (`make eco-slice`), and the top's ECO (`make eco-top`) |
| `make flat-srcmac checks-srcmac sim-srcmac proofs-srcmac` | flat timing, the checks, the netlist simulations with the new rule's test, and the shift hold proof on the release 1.1 layouts |
| `make handoff-srcmac handoff-check-srcmac` | the release 1.1 views, scan description, spine pin order and spare lists in `build/handoff-1.1` |
| `make release-1.0-check` | release 1.0's netlists, DEF and SPEF against the checksums in runs/release-1.0.sha256 |
| `make signoff` | every level of both releases from a clean checkout to GDS, the four whole sign-off runs, then flat timing, the checks, simulations and proofs of each release (`SIGNOFF_ARGS=--release` for a release) |
| `signoff run signoff/ipp_slice.toml` | the whole sign-off run of one level (`ipp_slice_srcmac.toml` and `ipp_top_srcmac.toml` for release 1.1) |

`build/` holds all output and is never committed. Stages rerun when the
content of their inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, formats and registers, complete enough to verify from
- `doc/constraints.rst`: clocks, modes, port budgets and exceptions
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: what the chip team must do around the block
- `doc/spine_pins.txt`: the slice's spine pins with the top's nets and registers (generated by `make spine-pins`)
- `eco/srcmac.patch`: release 1.1's RTL, model, generator, cases and bench changes, which make applies to a copy of the sources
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
- Release 1.1 at commit `83afa83` (runs/release-1.1.rst): the group source
  MAC rule as an ECO on release 1.0's layouts, with its own sign-off
  configurations, frozen tables and goals; release 1.0's netlists, DEF and
  SPEF rebuild byte for byte from it (`make release-1.0-check`), and its
  configurations stay runnable. CI (`make ci`, release 1.1's benches,
  coverage and mutants included) passed from a clean clone with an empty
  HOME at commit `f10178d` in 17 min 47 s, beside a release run.
- Spare cells at both levels (140 and 210, with tie cells), outside the scan
  chains, listed for the next change in metal alone (`make
  handoff-srcmac`).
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
- The slice's worst setup is +5.5 ps in release 1.1 (+4.8 ps in 1.0,
  `dsc_valid` into its admission logic), and the top's `dec_ready` inputs
  meet flat setup by 21.1 ps; both are the least margins of the design.
- The flow reads the far ready outputs about 52 ps worse than sign-off
  (it takes the reference register's early clock arrival, and its extraction
  appears to read the clock tree lighter); the flow errs on the safe side,
  and the second part was not followed further (runs/ipp_top-8.rst).
- drc checks a fifth of the top's windows and 36 of the slice's 132 in each
  run. On release 1.1's layouts three draws (the default seed, 1 and 2)
  covered 62 of the slice's 132 windows and 464 of the top's 1,275, all
  clean beyond stock markers; the rest were never checked.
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
- The release 1.1 bench does not check the latency of drop 7 decisions or
  group sources in test mode, and sees "never recirculates" only through
  decisions, order and event counts. Inside table-update windows its drop
  count is a range; it is exact in the phase streams.
- The changed registers are found by random simulation of both synthesized
  netlists (4,096 vectors); the proof that the ECO'd netlist equals the
  patched RTL is sign-off's equivalence check.
- A spare's do-not-touch flag must be cleared by the change that wires it,
  and each tie cell drives 32 inputs (no fanout limit applies).
