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
levels for later changes in metal alone. Release 1.2 moves that rule ahead
of a port-VLAN miss, so that invalid frames are not counted as
configuration misses, and is built in metal alone with ten of the slice's
spares.

![ipp_top routed: eight slices in two rows about the spine](runs/ipp_top.png)

The picture shows release 1.1's top, whose layout release 1.2 keeps, with
the M8 and M9 supply mesh hidden and each slice framed and named. The top's own cells are outlined in green,
except fill, decap and tap cells (`make -o build/ipp_top_srcmac/final/ipp_top.def
LEVEL=ipp_top BUILD=build/ipp_top_srcmac IMAGE_FROM=final
IMAGE_PNG=runs/ipp_top.png image`; `IMAGE_FROM=eco` without `BUILD` draws
release 1.0's).

**Status: release 1.2 built and signed off at the slice; the top is open
on one sign-off item that the tool cannot judge.** Release 1.2 is commit
`aec2f9f`: `make signoff SIGNOFF_ARGS="--release -j 14"` from a clean clone
rebuilt releases 1.0 and 1.1 (their netlists, DEF, SPEF and the 1.1 slice
LEF byte for byte their checksums; all four configurations SIGNOFF PASS with
the release bars), built release 1.2 in metal, and gave SIGNOFF PASS with
the release bars for `ipp_slice_srcfirst` (runs/release-1.2.rst). The top
(`ipp_top_srcfirst`) is release 1.1's layout byte for byte, so sign-off's
frozen check stops with "frozen.start is the final layout itself"; that row
stands in `signoff/pending` as a tool item, and the top's configuration
cannot pass with the release bars (`SIGNOFF FAIL ipp_top_srcfirst: 30
passed; failed: frozen`). Every other check and project script passed in
that run. Release 1.1 is commit
`83afa83` (runs/release-1.1.rst) and release 1.0 commit `54fe74b`
(runs/release-1.0.rst). See "Closed and open" below.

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

## Release 1.2

A first pass with a group source MAC and no matching port-VLAN way gives drop
7 from release 1.2 (release 1.1 gave drop 1); error 8 still wins (the
interface document, section Decision rules; review rows M1 to M3). Only the
four reason bits of the edge-5 verdict change their next state. The RTL and
test changes are a second patch, `eco/srcfirst.patch`, applied on top of the
first to a copy of its own. The slice ECO maps the new cone onto free spares
and wires them in metal on release 1.1's routed slice; the top is release
1.1's, finished again with the new slice views and GDS. Release 1.1's files
are held to `runs/release-1.1.sha256` before the ECO starts. Figures are from
runs/ipp_slice_srcfirst-1.rst, runs/ipp_top_srcfirst-1.rst and
runs/release-1.2.rst.

![Release 1.2's slice ECO: rerouted nets in magenta, used spares framed in cyan](runs/ipp_slice_srcfirst.png)

The picture shows the release 1.2 slice with M4 and above hidden, the 28
rerouted nets in magenta and the ten used spares framed in cyan (`make
picture-srcfirst`).

| Figure | Slice | Top |
|---|---|---|
| Registers whose next state changed | 4 (reason bits of the edge-5 verdict) | none |
| Cells added, removed, moved, resized | 0, 0, 0, 0 | 0, 0, 0, 0 (DEF, netlist and SPEF equal release 1.1's) |
| Spares used | 10 in 3 clusters: NAND2x1 5 (spare_03 2, spare_05 2, spare_07 1), AO21x1 2 (spare_03, spare_05), INVx1 2 (spare_03, spare_05), NOR2x1 1 (spare_05) | none |
| Nets rerouted | 28 | none |
| Frozen against release 1.1 (base layers, placement, clock tree, pins, pin order, outline; the top's netlist too) | pass | open: sign-off refuses a start equal to the final layout (signoff/pending); the byte comparison with release 1.1 stands in |
| Equivalence with the resynthesized patched RTL | pass | pass |
| Every cell input on a driven net (`make check-inputs`) | pass | |
| Setup, release 1.1 and 1.2 (ps) | +5.484, +6.121 | +39.272, +39.272 |
| Hold, release 1.1 and 1.2 (ps) | +11.804, +11.961 | +13.377, +13.377 |
| Flat, setup and hold (ps) | | +21.0 SS (func, capture, mbist), +692.0 shift; hold +23.1 SS, +13.1 FF |
| Mutants of the change caught | 8 of 8 | |

## Targets and results

Figures are those of release 1.2, from the layouts that `make srcfirst-all`
builds on release 1.1's. The slice's figures are from its whole run
(runs/ipp_slice_srcfirst-1.rst), the top's from its whole run
(runs/ipp_top_srcfirst-1.rst), and the rest from the working tree's runs
of the project's checks and the release run of a clean clone
(runs/release-1.2.rst). Where release 1.2 left a figure as release 1.1 had
it, the row says so. Power is from those runs as well (runs/power.rst gives
release 1.0's breakdown, and MBIST's).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | release 1.2 slice SIGNOFF PASS with the release bars; top 30 passed, frozen open (sign-off cannot judge an unchanged layout, signoff/pending); releases 1.0 and 1.1 SIGNOFF PASS with the release bars in the same run | runs/release-1.2.rst |
| Core clock, 909 ps at SS, 0.63 V, 100 C, 5% OCV | setup met | slice +6.1 ps; top +39.3 ps, every mode | runs/ipp_slice_srcfirst-1.rst, runs/ipp_top_srcfirst-1.rst |
| Hold at SS and FF, four modes | met | slice +12.0 ps at FF; top +13.4 ps at FF | runs/ipp_slice_srcfirst-1.rst, runs/ipp_top_srcfirst-1.rst |
| Flat timing across the hierarchy, four modes | met | setup +21.0 ps at SS (func, capture, mbist), +692 ps in shift; hold +23.1 ps at SS, +13.1 ps at FF | runs/ipp_top_srcfirst-1.rst, `make flat-srcfirst` |
| Port registers within 30 ps of their mean | 30 ps | 19.1 ps at SS, 6.9 ps at FF, 1,528 registers of both levels | runs/release-1.1.rst |
| Bridged 64-byte line rate | at least 99.9% | 100% (slice), 100% (top, worst slice) | whole runs, bench |
| Routed 80-byte line rate | at least 99.9% | 100% (slice), 100% (top, worst slice) | whole runs, bench |
| Bridged latency | at most 13 cycles | 12 (slice), 13 (top) | whole runs, bench |
| Routed latency | at most 26 cycles | 22 (slice), 23 (top) | whole runs, bench |
| Group source rule, every precedence case | drop 7 as the interface document gives, ahead of a port-VLAN miss from release 1.2 | `group_source` passes at both levels, and on the top's final netlist (release 1.1's slice netlist is refused) | whole runs, `make sim-srcfirst` |
| Die area (goal at RTL freeze) | slice at most 11,400 um2, top 126,000 um2 | slice 11,244 um2, top 124,370 um2 (501.2 x 248.1 um) | whole runs, goals |
| Slice cells | 24,000 planned, ceiling 48,000 | 9,910 at synthesis; 13,510 routed, 150 spares and ties among them | runs/ipp_slice_srcmac-1.rst, `make checks-srcmac` |
| Top's own cells | 15,000 planned, ceiling 30,000 | 11,849 at synthesis; 20,873 routed, 225 spares and ties among them | `make checks-srcmac`, runs/ipp_top_srcmac-1.rst |
| Starting slice utilization | 56% | 56.1% at the floorplan | `make checks` |
| Channels between slices | at most 10 um | 9.61 um channels, 9.96 um spine | `make checks` |
| SLVT share | at most 28% of cells | 3.7% slice, 7.7% top's own, 4.4% whole design | `make checks-srcmac` |
| Static IR drop | 0.6% slice, 1.8% top | slice 0.414% VDD; top 1.568% VDD, as in release 1.1 | runs/ipp_slice_srcfirst-1.rst, runs/ipp_top_srcfirst-1.rst |
| IR drop of both levels at 1.25 times the workload | 3% per rail | 2.478% VDD, 2.115% VSS | `make checks-srcmac`, runs/release-1.1.rst |
| Power workload | heavier of traffic and MBIST | traffic: slice 33.00 mW, top 278.50 mW (release 1.0's MBIST: 30.77 and 276.25) | runs/ipp_slice_srcfirst-1.rst, runs/ipp_top_srcfirst-1.rst, runs/power.rst |
| DRC and LVS | no error beyond a stock block's | 0 at both levels on the windows checked: the release 1.2 slice 83 of 132 over eight draws, every one of the 29 windows that the ECO touched among them, the top 255 of 1,275 in its run; LVS clean at both | runs/release-1.2.rst, runs/ipp_top_srcfirst-1.rst |
| Scan chains within 2% | 2% | eight chains of 4,688 to 4,689 flops, spread 0.02%, as in release 1.0; 25 spare flops outside them | `make checks-srcmac`, `make sim-srcmac` |
| Four-state reset, no unknown control output | none | passes on the RTL, the synthesized and the final netlists, from unknown TAP flops | `make sim-x-reset` |
| MBIST on the final netlist | passes, faults found | no fault: pass; a fault in each macro shape reported at the right slice, macro and address | `make sim-srcmac`, runs/release-1.1.rst |
| Coverage | 90% lines and branches | slice 100%, 100%; top 99.7% lines, 99.5% branches | runs/release-1.1.rst |
| Mutants | 26 of 30, 14 of 20 in control | slice 29/30, 19/20 and the change's 8 of 8; top 30/30, 20/20 | runs/ipp_slice_srcfirst-1.rst, runs/release-1.2.rst |

## Using it

You need the tools of the machine this was built on: OpenROAD-flow-scripts
with the ASAP7 platform in `$FLOW_HOME`, KLayout, Verilator, Python 3, and the
`signoff` command, which is the project's sign-off. The synthesis, layout,
simulation and equivalence tools, their versions and which step each one runs
are given in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: benches, coverage and mutants at both levels for release 1.0 and for the release 1.1 and 1.2 patches, the spare mapping's cases, the slice through placement with its floorplan checks and equivalence, and the early sign-off of both levels |
| `make LEVEL=ipp_slice place` | synthesis, floorplan and placement of the slice (`LEVEL=ipp_top` for the top) |
| `make LEVEL=ipp_slice final views` | routing, GDS and the slice's LEF and Liberty views |
| `make LEVEL=ipp_top eco` | the top's layout with its timing ECO on the routed wires, and its GDS |
| `make flat`, `make checks`, `make sim-all` | flat timing of both levels, the project's own checks, the netlist simulations |
| `make shift-hold-proof` | the proof of the shift-mode hold exception from `clk` to `pclk` |
| `make handoff`, `make scan-description`, `make spine-pins` | the hand-off views of both levels, the scan description, the spine pin order |
| `make eco-all` | release 1.1: the patched sources (`make eco-sources`), the slice's ECO on the routed 1.0 slice and its views (`make eco-slice`), and the top's ECO (`make eco-top`) |
| `make flat-srcmac checks-srcmac sim-srcmac proofs-srcmac` | flat timing, the checks, the netlist simulations with the new rule's test, and the shift hold proof on the release 1.1 layouts |
| `make handoff-srcmac handoff-check-srcmac` | the release 1.1 views, scan description, spine pin order and spare lists in `build/handoff-1.1` |
| `make release-1.0-check release-1.1-check` | release 1.0's netlists, DEF and SPEF, and release 1.1's and its slice LEF, against the checksums in runs/release-1.0.sha256 and runs/release-1.1.sha256 |
| `make srcfirst-all` | release 1.2: the patched sources (`make srcfirst-sources`), the spare mapping and the slice's metal-only ECO on release 1.1's slice with its views (`make srcfirst-slice`), and the top finished again with them (`make srcfirst-top`) |
| `make flat-srcfirst checks-srcfirst sim-srcfirst proofs-srcfirst check-inputs` | flat timing, the checks, the netlist simulations, the shift hold proof and the open-input check on the release 1.2 layouts; `make srcfirst-cases` runs the bad cases of the new checks |
| `make handoff-srcfirst handoff-check-srcfirst` | the release 1.2 views, scan description, spine pin order and spare lists with the used spares marked, in `build/handoff-1.2` |
| `make hold-trace` | the trace of the release 1.1 top's hold buffers (runs/hold-buffers-1.1.rst) |
| `make signoff` | every level of the three releases from a clean checkout to GDS, the six whole sign-off runs, then flat timing, the checks, simulations and proofs of each release (`SIGNOFF_ARGS=--release` for a release) |
| `signoff run signoff/ipp_slice.toml` | the whole sign-off run of one level (`ipp_slice_srcmac.toml` and `ipp_top_srcmac.toml` for release 1.1, `ipp_slice_srcfirst.toml` and `ipp_top_srcfirst.toml` for release 1.2) |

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
- `eco/srcfirst.patch`: release 1.2's, which make applies on top of the first to a copy of its own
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
- Release 1.2 (runs/release-1.2.rst): the group source rule ahead of a
  port-VLAN miss, built in metal alone with ten of release 1.1's slice
  spares; no cell added, removed, moved or resized at either level, the
  slice's frozen table with base layers and its equivalence pass, slacks
  within 1 ps of release 1.1's. Release 1.1's netlists, DEF, SPEF and slice
  LEF have checksums (`make release-1.1-check`), which the release 1.2 ECO
  checks first (review row M1); every cell input of the release 1.2 slice
  is on a driven net (`make check-inputs`, review row M2). CI (`make ci`,
  release 1.2's benches, coverage and mutants and the spare mapping's cases
  included) passed from a clean clone with an empty HOME at commit
  `196f10e` in 32 min 48 s, beside a release run.
- Spare cells at both levels (140 and 210, with tie cells), outside the scan
  chains, listed for the next change in metal alone with the ten used ones
  marked (`make handoff-srcfirst`): 130 slice spares and all 210 of the
  top's are free.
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
- `signoff/pending` holds one row: the release 1.2 top's frozen table.
  Sign-off stops on it with "frozen.start is the final layout itself",
  because release 1.2 leaves the top's DEF, netlist and SPEF equal to
  release 1.1's byte for byte. `make srcfirst-top` compares those three
  files with release 1.1's in its place. The top's release 1.2
  configuration can therefore not pass with the release bars, which allow
  nothing open.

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
  clean beyond stock markers. On release 1.2's slice eight draws (the
  default seed and 1 to 7) covered 83 windows, every one of the 29 that
  hold a rerouted net or a used spare among them (`scripts/eco_windows.py`,
  runs/release-1.2-drc-slice.txt). The rest were never checked.
- The slice's power enters the top's drop analysis as its own run's traffic
  figure, so MBIST inside the slices reaches the top only through the
  slice's own comparison.
- The top's 2,321 hold buffers (2,257 from repair and 64 scan-input pads)
  are traced in runs/hold-buffers-1.1.rst (`make hold-trace`, release 1.1's
  top). 779 sit on slice-to-top paths, mostly slice decisions into the east
  skids, whose clocks part at the `clk` port; 675 on scan hops and 276 on
  top-to-top paths inside the top's own tree; 591 on port paths with no
  common clock. Flat timing needs 483 of them at FF and 111 at SS (1,154
  and 215 with a 10 ps margin), the same in all four modes, and 1,838 sit on
  paths that meet hold without their padding. None was removed. The
  estimate of a first-order removal is the record's, not a re-timed
  layout.
- The clock insertion (about 400 ps at SS) was not shortened. The top's
  insertion is its own die-wide tree, which also keeps the east-margin
  skids level, not a delay added ahead of it. As an estimate from the run
  records, a tree rework would save about 0.3% of the block's power and
  0.1% of its area, so none was built.
- Release 1.0's RTL arms its assertions at the first edge of `logic_clear`.
  From a random start state the reset stages can give stray edges first,
  which armed them early in a gate-level run of release 1.1's top; release
  1.1's patch arms them after five edges in a row. Release 1.0 is not
  changed.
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
  netlists (4,096 vectors), in releases 1.1 and 1.2; the proof that the
  ECO'd netlist equals the patched RTL is sign-off's equivalence check.
  Release 1.2's mapped cone is compared with the resynthesized one over
  every value of its ten leaves.
- The release 1.2 bench does not show that the bridge domain is left unread
  for a group miss, since no port shows it; the top's counters cannot tell
  drop 1 from drop 7 (its decisions can); and a group miss and a group
  match at way 0 give the same decision. The case generator's replay, which
  fails on a read of an unwritten table entry, runs when the cases are
  generated, not in CI.
- Release 1.2's spares are chosen one cell at a time, each the free spare
  of its master nearest its placed pins, so the cone spans three clusters
  up to 27 um from its pins. The paths through them keep 390 ps of setup
  slack in the flow.
- A spare's do-not-touch flag must be cleared by the change that wires it,
  and each tie cell drives 32 inputs (no fanout limit applies).
