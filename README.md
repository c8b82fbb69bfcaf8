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
spares. Release 2.0 puts release 1.2's function, unchanged, on a compact
die: a 96 x 88 um slice and a 439.884 x 222.21 um top, 21.4% less area
than the first die, with an outline chosen by a trial of the supply grid. Release 2.1 is a speed grade of that
die at 1.2 GHz (833 ps), so that all-routed 64-byte traffic holds line
rate.

![ipp_top routed: eight slices in two rows about the spine](runs/ipp_top.png)

The picture shows release 1.1's top, whose layout release 1.2 keeps, with
the M8 and M9 supply mesh hidden and each slice framed and named. The top's own cells are outlined in green,
except fill, decap and tap cells (`make -o build/ipp_top_srcmac/final/ipp_top.def
LEVEL=ipp_top BUILD=build/ipp_top_srcmac IMAGE_FROM=final
IMAGE_PNG=runs/ipp_top.png image`; `IMAGE_FROM=eco` without `BUILD` draws
release 1.0's).

**Status: releases 1.2 and 2.0 signed off.** Both are commit `46f14a8`:
`make signoff SIGNOFF_ARGS="--release -j 14"` from a clean clone of it,
with an empty build folder, rebuilt releases 1.0, 1.1, 1.2 and 2.0 and gave
SIGNOFF PASS with the release bars on all eight configurations, with
release 1.0's, 1.1's and 1.2's files byte for byte their checksums
(runs/release-2.0.rst, 3 hours 54 minutes on 14 cores). The release 1.2
top now signs off without a frozen table: its configuration should never have had one, since
its layout is release 1.1's byte for byte (runs/release-1.2.rst). Release
1.1 is commit `83afa83` (runs/release-1.1.rst) and release 1.0 commit
`54fe74b` (runs/release-1.0.rst). Figures below name the run that gave
them. See "Closed and open" below.

**Release 2.1 (1.2 GHz) is not signed off.** Its layouts meet 833 ps at
both levels and flat in all four modes, and its slice is SIGNOFF PASS
(ipp_slice_fast-1). Its top is SIGNOFF OPEN (ipp_top_fast-1): the locked
top bench's `resets` run stops at 833 ps on the bench's own window check,
and the gate-level, coverage and mutant items that run it stop with it
(signoff/pending). No release run was made. Its figures are from commit
`f6257b3`'s layouts, and `make ci` passed from a clean clone of `6b197f6`
with an empty HOME in 32 min 35 s (at `90111b8` in 28 min 58 s).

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
| Frozen against release 1.1 (base layers, placement, clock tree, pins, pin order, outline) | pass | no frozen table: the top's DEF, netlist and SPEF are release 1.1's byte for byte (`make srcfirst-top`), and its goals hold its slacks within 3 ps of release 1.1's |
| Equivalence with the resynthesized patched RTL | pass | pass |
| Every cell input on a driven net (`make check-inputs`) | pass | |
| Setup, release 1.1 and 1.2 (ps) | +5.484, +6.121 | +39.272, +39.272 |
| Hold, release 1.1 and 1.2 (ps) | +11.804, +11.961 | +13.377, +13.377 |
| Flat, setup and hold (ps) | | +21.0 SS (func, capture, mbist), +692.0 shift; hold +23.1 SS, +13.1 FF |
| Mutants of the change caught | 8 of 8 | |

## Release 2.0

Release 2.0 is release 1.2's function on a compact die (doc/spec.rst,
section Release 2.0; review rows D1 to D5). RTL, benches and cases are
release 1.2's; synthesis, floorplans, supply grid and layouts are new, and
their scripts sit in `flow/compact/`, `compact.mk` and `compact_checks.mk`,
where no 1.x stamp reads them.

The outline was chosen by a grid trial before the slice was frozen
(runs/compact-grid-trial.rst, `make grid-trial`). Scaled by current density,
the first die's top grid would have dropped about 1.85% on the plan's
outline. The trial found where the first die loses its drop (M8 between M9
crossings, the bump feeds, the M7 straps down each slice's middle) and that
the slice's own M5 and M6 straps at half the pitch are the lever that counts
(-0.42 points at the top); a denser M8 and M9 mesh gives nothing. The
smallest outline of the family that holds the trial's bounds (1.7% at the
top, 0.55% in the slice) is bounded by the macro band, not by the drop:

| Slice (um) | Top (um) | Top area (um2) | Bumps | Grid | Trial's drop, top VDD / VSS | Slice VDD |
|---|---|---|---|---|---|---|
| 111.348 x 100.98 (first die) | 501.23 x 248.13 | 124,370 | 50 | first die's | 1.568% / 1.333% (sign-off) | 0.414% (sign-off) |
| 100 x 92 (plan) | 456.84 x 230.04 | 105,091 | 45 | first die's, 18 M7 sets | 1.559% / 1.509% | |
| 96 x 88 (chosen) | 439.884 x 222.21 | 97,747 | 45 | slice straps 2.7 um, 17 M7 sets | 1.121% / 1.273% | 0.212% |
| 94 x 86 | | | | | | macro band does not fit (92.5 um of band in a 91.8 um core) |

![Release 2.0 top: eight 96 x 88 um slices about the spine](runs/ipp_top_compact.png)

The picture shows the release 2.0 top drawn as the first die's, M8 and M9
hidden and each slice framed (`make LEVEL=ipp_top
VARIANT=compact IMAGE_FROM=eco IMAGE_PNG=runs/ipp_top_compact.png image`);
runs/ipp_slice_compact.png shows the slice, its gateway MAC above the
interface macro at the east end of the band.

| Figure | Release 1.2 | Release 2.0 | Run (2.0) |
|---|---|---|---|
| Slice die | 111.348 x 100.98 um, 11,243.9 um2 | 96 x 88 um, 8,448 um2 (-24.9%) | ipp_slice_compact-1 |
| Top die | 501.228 x 248.13 um, 124,370 um2, 2.02:1 | 439.884 x 222.21 um, 97,747 um2 (-21.4%), 1.98:1 | ipp_top_compact-1 |
| Bumps | 50 (10 x 5) | 45 (9 x 5), same 50 um grid | floorplan |
| Slice utilization at the floorplan | 56.1% | 75.4% | `make checks-compact` |
| Top core use (slices and own cells over the core) | 75.8% | 73.4% | whole runs' areas |
| Slice cells routed (spares and ties among them) | 13,510 (150) | 13,677 routed, 120 spares and ties among them | `make checks-compact` |
| Top's own cells routed (spares and ties) | 20,873 (225) | 22,237 routed, 195 spares and ties among them | `make checks-compact` |
| Power, traffic (slice, top) | 33.00, 278.50 mW | 33.08, 278.38 mW | whole runs |
| Setup at SS (slice, top) | +6.121, +39.272 ps | +12.391, +51.916 ps | whole runs |
| Hold at FF (slice, top) | +11.961, +13.377 ps | +3.965, +17.370 ps | whole runs |
| Flat timing, four modes | setup +21.0 ps SS; hold +23.1 ps SS, +13.1 ps FF | setup +27.0 ps at SS (func, capture, mbist), +632.9 ps in shift; hold +6.7 ps at SS, +4.1 ps at FF | `make flat-compact` |
| Static drop, slice (VDD, VSS; limit 0.6%) | 0.414%, 0.359% | 0.164%, 0.150% | ipp_slice_compact-1 |
| Static drop, top (limit 1.8%) | 1.568%, 1.333% | 1.048%, 1.228% | ipp_top_compact-1 |
| Combined drop at 1.25 times the workload (limit 3%) | 2.478%, 2.115% | 1.515% VDD, 1.723% VSS | `make checks-compact` |
| Top's hold buffers | 2,321 | 3,285 | runs/hold-buffers-1.1.rst, runs/hold-buffers-2.0.rst |
| Wire length (slice, top's own) | 96,788, 585,188 um | 89,629, 552,915 um | whole runs |
| Port registers within 30 ps of their mean | 19.2 ps SS, 6.9 ps FF | 17.4 ps at SS, 15.4 ps at FF, 1,528 registers of both levels | `make checks-compact` |

The top's 3,285 hold buffers, against release 1.1's 2,321, are traced by
class in runs/hold-buffers-2.0.rst (`make hold-trace-compact`): 1,468 on scan
hops, 949 on slice-to-top paths (mostly `dec_data` into the east skids,
whose clocks part at the `clk` port), 477 on input-port paths, 366 on
top-to-top paths and 25 on output-port paths. 1,276 came from the ECO's
shift-mode session and 1,897 from repair at global route. Flat timing needs
536 of them at 0 ps and 1,269 with a 10 ps margin; none was removed.

## Release 2.1

Release 2.1 is a speed grade of release 2.0: the same function on the same
die with the core clock at 833 ps (1.2 GHz), so that all-routed 64-byte
traffic, one packet every 252/125 cycles, holds line rate (doc/spec.rst,
section Release 2.1; review rows G1 to G4). Its settings sit in `flow/fast/`
over release 2.0's, its constraints in `constraints/fast/`, its rules in
`fast.mk`, `fast_checks.mk`, `fast_power.mk` and `fast_trace.mk`, and its
configurations are `signoff/ipp_slice_fast.toml` and
`signoff/ipp_top_fast.toml`. Release 2.0's files keep their checksums
(`make release-2.0-check`, runs/release-2.0.sha256).

A trial placed both levels at 833 ps before anything was routed
(runs/fast-trial.rst): no endpoint failed, the slice had no register path
within 76 ps of failing and the top's closest kept +40.6 ps, so the RTL is
release 1.2's. Three levers closed timing, each from the paths of the
layout before (runs/ipp_top_fast-1.rst):

- The flow read every output budget about 30 ps (slice) to 70 ps (top)
  worse than sign-off, because its timer counts from the reference
  register's early clock arrival and sign-off's from the late one
  (runs/fast-flow-budget.rst, `make trace-port-budget`, a report-only trace
  of release 2.0's databases). The grade moves the output budgets by that
  difference before the tree's repair and in the top's ECO. The slice's
  flow report went from -2.1 to +13.2 ps, its hold from +0.2 to +13.3 ps,
  and its SLVT from 3.5% to 1.8%.
- The top's chains are stitched one clock net at a time
  (runs/fast-scan-hops.rst): the scan-hop hold buffers fell from release
  2.0's 1,468 to 289, and all its hold buffers from 3,285 to 1,385
  (runs/hold-buffers-2.1.rst, `make hold-trace-fast`).
- The top's ECO pads shift-mode hold first and repairs functional setup
  after it, so that delay cells ahead of long wires into slices 0 and 4 no
  longer cost the descriptor inputs; drivers of nets over their slew limit
  get stronger cells on the global routes.

SLVT was not needed beyond what repair chose (1.8% in the slice, 9.9%
in the top, 3.1% over the block), no RTL changed, and the outline stayed.

| Figure | Release 2.0 | Release 2.1 | Run (2.1) |
|---|---|---|---|
| Core clock | 909 ps | 833 ps | design files, goals of both whole runs |
| Setup at SS (slice, top) | +12.391, +51.916 ps | +13.982, +23.996 ps | ipp_slice_fast-1, ipp_top_fast-1 |
| Hold at FF (slice, top) | +3.965, +17.370 ps | +12.702, +17.086 ps | the same |
| Flat timing, four modes | setup +27.0 ps at SS, +632.9 ps in shift; hold +6.7 ps at SS, +4.1 ps at FF | setup +23.6 ps at SS (func, mbist), +4.2 ps (capture), +549.7 ps in shift; hold +33.9 ps at SS, +14.2 ps at FF | `make flat-fast` |
| Far ports of slices 3 and 7 at SS (descriptor in, ready out) | | +30.5 and +23.6 ps in, +46.1 and +35.7 ps out | `make far-ports-fast` |
| SLVT (slice, top's own, whole block) | 2.9%, 7.7%, 3.7% | 1.8%, 9.9%, 3.1% | `make checks-fast` |
| Port registers within 30 ps of their mean (flat, both levels) | 17.4 ps at SS, 15.4 ps at FF | 13.2 ps at SS, 12.7 ps at FF, 1,528 registers | `make checks-fast` |
| Scan chains | eight of 4,688 to 4,689 flops, spread 0.02% | the same | `make checks-fast` |
| Cells routed (slice, top's own) | 13,677, 22,237 | 13,587, 20,230 | whole runs |
| Die (slice, top) | 8,448 um2, 97,747 um2 | the same | goals |
| Power, locked workload (slice, top, TT) | 33.08, 278.38 mW | 36.01, 302.21 mW | whole runs |
| Power of the workloads by the project's method (slice, top): locked workload, routed 64-byte stream, MBIST | | slice 36.10, 36.04, 33.41 mW; top 303.49, 303.10, 279.08 mW (the top's own cells 14.67, 14.81, 11.81 mW); the locked workload is the heavier at both levels | `make power-fast` |
| Static drop, slice (VDD, VSS; limit 0.6%) | 0.164%, 0.150% | 0.174%, 0.136% | ipp_slice_fast-1 |
| Static drop, top (limit 1.8%) | 1.048%, 1.228% | 1.141%, 1.338% | ipp_top_fast-1 |
| Both levels at 1.25 times the heavier workload (limit 3%) | 1.515%, 1.723% | 1.643%, 1.842%, the locked workload's, scaled by 1.0 | `make checks-fast` |
| Top's hold buffers: scan hop, slice to top, input port, top to top, output port | 1,468, 949, 477, 366, 25 (3,285) | 289, 421, 520, 153, 2 (1,385) | runs/hold-buffers-2.0.rst, runs/hold-buffers-2.1.rst |
| Routed 64-byte line rate at 252/125 cycles (slice, top) | | 100.000%, 100.000% on the RTL and the final netlists; 92.400% at the 1.1 GHz rate, the bad case | `make sim-routed64-rtl sim-routed64-bad routed64-fast` |
| Wire length (slice, top's own) | 89,629, 552,915 um | 88,090, 556,779 um | whole runs |
| drc windows checked over three draws (slice, top) | 51 of 90, 372 of 1,012 | 50 of 90, 374 of 1,012, clean beyond stock markers | `make drc-seeds-fast drc-windows-fast` |
| Verdict | both SIGNOFF PASS with the release bars | slice SIGNOFF PASS; top SIGNOFF OPEN on the locked resets run | whole runs |

The grade's flat timing (`make flat-fast`) counts output budgets from the
reference register's late clock arrival, as sign-off does; input paths
count alike either way. The combined drop takes the heavier of three
workloads (`make power-fast`, on the final layouts at the typical corner,
each from its own activity): the locked workload is the heavier at both
levels, so the check scales nothing (`make checks-fast` names it).

The grade's top is not signed off. The locked top bench's `resets` run
fails at 833 ps on the bench's own window check: its APB reset sequences
last a fixed number of 10 ns `pclk` cycles, and at 833 ps the locked update
stream's later positions reach the slices inside those windows (all 120
errors are window misses, none a wrong decision; the same run passes at
909 ps). Gate-level runs, coverage and mutants run the same bench run and
stop on it. `signoff/pending` lists the five items, so the top reads
SIGNOFF OPEN; the locked bench or its cases must change before release 2.1
can pass with the release bars, and no release run was made.

## Targets and results

Release 1.2's figures are from the layouts that `make srcfirst-all` builds
on release 1.1's, release 2.0's from the derivative's layouts. Whole-run
figures are from the run records named; the rest are from the project's
checks and simulations in the release run of a clean clone of `46f14a8`
(runs/release-2.0.rst), which rebuilt every layout, or from the earlier
records named. Where release 1.2 left a figure as release 1.1 had it, the
row says so. The derivative's own targets (utilization, outline, aspect)
are in doc/spec.rst, section Release 2.0; every other target is the first
die's. Release 2.1's figures against release 2.0's are in the table of the
section Release 2.1 above, and its targets in doc/spec.rst, section
Release 2.1.

| Target | Specification | Release 1.2 | Release 2.0 | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | slice and top SIGNOFF PASS with the release bars; releases 1.0 and 1.1 too | slice and top SIGNOFF PASS with the release bars | runs/release-2.0.rst |
| Core clock, 909 ps at SS, 0.63 V, 100 C, 5% OCV | setup met | slice +6.1 ps; top +39.3 ps, every mode | slice +12.4 ps; top +51.9 ps, every mode | ipp_slice_srcfirst-1, ipp_top_srcfirst-1; ipp_slice_compact-1, ipp_top_compact-1 |
| Hold at SS and FF, four modes | met | slice +12.0 ps at FF; top +13.4 ps at FF | slice +4.0 ps at FF; top +17.4 ps at FF | the same |
| Flat timing across the hierarchy, four modes | met | setup +21.0 ps at SS (func, capture, mbist), +692 ps in shift; hold +23.1 ps at SS, +13.1 ps at FF | setup +27.0 ps at SS (func, capture, mbist), +632.9 ps in shift; hold +6.7 ps at SS, +4.1 ps at FF | `make flat-srcfirst`; `make flat-compact` |
| Port registers within 30 ps of their mean | 30 ps | 19.2 ps at SS, 6.9 ps at FF, 1,528 registers of both levels | 17.4 ps at SS, 15.4 ps at FF, 1,528 registers of both levels | `make checks-srcfirst`; `make checks-compact` |
| Bridged 64-byte line rate | at least 99.9% | 100% (slice), 100% (top, worst slice) | 100%, 100% | whole runs, bench |
| Routed 80-byte line rate | at least 99.9% | 100%, 100% | 100%, 100% | whole runs, bench |
| Bridged latency | at most 13 cycles | 12 (slice), 13 (top) | 12, 13 | whole runs, bench |
| Routed latency | at most 26 cycles | 22 (slice), 23 (top) | 22, 23 | whole runs, bench |
| Group source rule, every precedence case | drop 7 as the interface document gives, ahead of a port-VLAN miss from release 1.2 | `group_source` passes at both levels and on the top's final netlist; release 1.1's slice netlist is refused | the same on the derivative's netlists | whole runs, `make sim-srcfirst`, `make sim-compact` |
| Die area | first die: slice at most 11,400 um2, top 126,000 um2; release 2.0: the trial's outline | slice 11,244 um2, top 124,370 um2 (501.2 x 248.1 um) | slice 8,448 um2 (96 x 88 um), top 97,747 um2 (439.884 x 222.21 um) | whole runs, goals |
| Top aspect (release 2.0) | 1.9:1 to 2.1:1 | 2.02:1 | 1.98:1 | `make checks-compact` |
| Slice cells | 24,000 planned, ceiling 48,000 | 9,910 at synthesis; 13,510 routed, 150 spares and ties among them | 9,863 at synthesis; 13,677 routed, 120 spares and ties among them | `make checks-srcmac`; `make checks-compact` |
| Top's own cells | 15,000 planned, ceiling 30,000 | 11,849 at synthesis; 20,873 routed, 225 spares and ties among them | 11,849 at synthesis; 22,237 routed, 195 spares and ties among them | the same |
| Starting slice utilization | 56% on the first die, 75.4% on the derivative | 56.1% | 75.35% at the floorplan (the generator's 75.36%), 76.43% placed | `make checks`, `make checks-compact` |
| Channels between slices | at most 10 um | 9.61 um channels, 9.96 um spine | 9.60 um channels, 9.96 um spine | the same |
| SLVT share | at most 28% of cells | 3.7% slice, 7.7% top's own, 4.4% whole design | 2.9% slice, 7.7% top's own, 3.7% whole design | `make checks-srcmac`; `make checks-compact` |
| Static IR drop | 0.6% slice, 1.8% top | slice 0.414% VDD; top 1.568% VDD, as in release 1.1 | slice 0.164% VDD, 0.150% VSS; top 1.048% VDD, 1.228% VSS | whole runs |
| IR drop of both levels at 1.25 times the workload | 3% per rail | 2.478% VDD, 2.115% VSS | 1.515% VDD, 1.723% VSS | `make checks-srcmac`; `make checks-compact` |
| Power workload | heavier of traffic and MBIST | traffic: slice 33.00 mW, top 278.50 mW (release 1.0's MBIST: 30.77 and 276.25) | traffic: slice 33.08 mW, top 278.38 mW | whole runs, runs/power.rst |
| DRC and LVS | no error beyond a stock block's | 0 on the windows checked: the slice 83 of 132 over eight draws, every one of the 29 windows that the ECO touched among them, the top 255 of 1,275; LVS clean at both | 0 on the windows checked over three draws: the slice 51 of 90, the top 372 of 1,012; LVS clean at both | runs/release-1.2.rst; runs/release-2.0.rst |
| Scan chains within 2% | 2% | eight chains of 4,688 to 4,689 flops, spread 0.02%; 25 spare flops outside them | eight chains of 4,688 to 4,689 flops, spread 0.02%; 77 spare flops (8 a slice, 13 in the top) outside them | `make checks-srcmac`; `make checks-compact` |
| Four-state reset, no unknown control output | none | passes on the RTL, the synthesized and the final netlists | passes on the final netlists | `make sim-x-reset`, `make sim-compact` |
| MBIST on the final netlist | passes, faults found | no fault: pass; a fault in each macro shape reported at the right slice, macro and address | no fault: pass; faults in a way, an upper bridge-domain half and a gateway MAC table reported at slice 1 macro 2 address 200, slice 3 macro 5 address 0 and slice 6 macro 7 address 100 | `make sim-srcmac`; `make sim-compact` |
| Coverage | 90% lines and branches | slice 100%, 100%; top 99.7% lines, 99.5% branches | the same | whole runs |
| Mutants | 26 of 30, 14 of 20 in control | slice 29/30, 19/20 and the change's 8 of 8; top 30/30, 20/20 | the same | whole runs |

## Using it

You need the tools of the machine this was built on: OpenROAD-flow-scripts
with the ASAP7 platform in `$FLOW_HOME`, KLayout, Verilator, Python 3, and the
`signoff` command, which is the project's sign-off. The synthesis, layout,
simulation and equivalence tools, their versions and which step each one runs
are given in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: benches, coverage and mutants at both levels for release 1.0 and for the release 1.1 and 1.2 patches, the spare mapping's cases, the first die's, the derivative's and the 1.2 GHz grade's slice through placement with their floorplan checks and equivalence, the derivative's plan check and its bad plans, the outline check's bad case, the early sign-off of both levels of all three, and the grade's routed 64-byte stream with its bad case |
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
| `make grid-trial`, `make grid-trial-maps` | the release 2.0 grid trial and its loss maps (runs/compact-grid-trial.rst) |
| `make compact-sources`, then `make LEVEL=ipp_slice VARIANT=compact final views` | release 2.0's slice, after release 1.2's patched sources: its floorplan from the generator (`make compact-slice-plan`, checked by `make check-compact-plan`), synthesis of release 1.2's patched sources, layout with spares, GDS, LEF and Liberty |
| `make LEVEL=ipp_top VARIANT=compact eco` | release 2.0's top on the trial's outline, with its timing ECO and GDS |
| `make flat-compact checks-compact checks-compact-cases sim-compact proofs-compact` | flat timing, the checks (with the outline, aspect and the derivative's plan), their bad cases, the netlist simulations and the shift hold proof on the release 2.0 layouts |
| `make handoff-compact`, `make hold-trace-compact`, `make spine-pins-compact` | the release 2.0 views, scan description, spine pin order and spare lists in `build/handoff-2.0`; the trace of its top's hold buffers; its spine pin order (doc/spine_pins_compact.txt) |
| `make drop-maps-compact`, `make drc-seeds-compact drc-windows-compact` | release 2.0's drop maps from its whole runs; two more drc draws of each level and the list of windows checked |
| `make release-2.0-check` | release 2.0's netlists, DEF, SPEF, slice LEF and Liberty against runs/release-2.0.sha256 |
| `make fast-trial` | the 1.2 GHz grade's trial: both levels placed at 833 ps and the endpoints near failing by class (runs/fast-trial.rst) |
| `make LEVEL=ipp_slice VARIANT=fast final views`, `make LEVEL=ipp_top VARIANT=fast eco` | release 2.1's slice and top at 833 ps on release 2.0's die |
| `make flat-fast far-ports-fast checks-fast checks-fast-cases sim-fast proofs-fast` | flat timing, the far port paths, the checks, their bad cases, the netlist simulations at 833 ps and the shift hold proof on the release 2.1 layouts |
| `make sim-routed64-rtl sim-routed64-bad routed64-fast`, `make power-fast` | the routed 64-byte stream on the RTL, at the 1.1 GHz rate (the bad case) and on the final netlists; the power of the three workloads |
| `make handoff-fast`, `make hold-trace-fast`, `make spine-pins-fast`, `make trace-port-budget` | the release 2.1 hand-off in `build/handoff-2.1`; its top's hold buffers by class; its spine pin order (doc/spine_pins_fast.txt); the report-only trace of release 2.0's port budgets |
| `make signoff` | every level of the five releases from a clean checkout to GDS in three chains side by side (release 2.1 first, the first die's releases, and release 2.0), the ten whole sign-off runs one at a time, then flat timing, the checks, simulations and proofs of each release, each step's start and end in its chain's log (`SIGNOFF_ARGS=--release` for a release) |
| `signoff run signoff/ipp_slice.toml` | the whole sign-off run of one level (`ipp_slice_srcmac.toml` and `ipp_top_srcmac.toml` for release 1.1, `ipp_slice_srcfirst.toml` and `ipp_top_srcfirst.toml` for release 1.2, `ipp_slice_compact.toml` and `ipp_top_compact.toml` for release 2.0, `ipp_slice_fast.toml` and `ipp_top_fast.toml` for release 2.1) |

`build/` holds all output and is never committed. Stages rerun when the
content of their inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, formats and registers, complete enough to verify from
- `doc/constraints.rst`: clocks, modes, port budgets and exceptions
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: what the chip team must do around the block
- `doc/spine_pins.txt`: the slice's spine pins with the top's nets and registers (generated by `make spine-pins`)
- `doc/spine_pins_compact.txt`: the same for release 2.0 (generated by `make spine-pins-compact`)
- `doc/spine_pins_fast.txt`: the same for release 2.1 (generated by `make spine-pins-fast`)
- `eco/srcmac.patch`: release 1.1's RTL, model, generator, cases and bench changes, which make applies to a copy of the sources
- `eco/srcfirst.patch`: release 1.2's, which make applies on top of the first to a copy of its own
- `runs/`: the run table and a record of each run that decided something

## Closed and open

Closed:
- Specification, interface, constraints document, review table (R1 to R16,
  P1 to P4, E1 to E5, M1 to M4 and D1 to D5) and integration notes. RTL
  frozen at commit `ecb0b15`: a later RTL change needs a reason from a
  report, a review row or a failing test.
- Reference model, generated cases, both benches and the project
  simulations, the counter carry run among them. CI (`make ci`) passed from
  a clean clone with an empty HOME at commit `54fe74b` in 8 min 58 s.
- Release 1.0 at commit `54fe74b` (runs/release-1.0.rst).
- Release 1.1 at commit `83afa83` (runs/release-1.1.rst): the group source
  MAC rule as an ECO on release 1.0's layouts, with its own sign-off
  configurations, frozen tables and goals; release 1.0's netlists, DEF and
  SPEF rebuild byte for byte from it (`make release-1.0-check`), and its
  configurations stay runnable. CI passed from a clean clone with an empty
  HOME at commit `f10178d` in 17 min 47 s, beside a release run.
- Release 1.2 at commit `46f14a8` (runs/release-1.2.rst): the group source
  rule ahead of a port-VLAN miss, built in metal alone with ten of release
  1.1's slice spares; no cell added, removed, moved or resized at either
  level, the slice's frozen table with base layers and its equivalence
  pass, slacks within 1 ps of release 1.1's. Its top has no frozen table:
  the first release run (commit `aec2f9f`) failed the top on one that the
  configuration should not have had, since frozen compares a fix or an ECO
  with its start and the top's DEF, netlist and SPEF are release 1.1's byte
  for byte; the pending row that blamed the tool was withdrawn (review row
  M4). Release 1.2's netlists, DEF, SPEF, slice LEF and Liberty have
  checksums (`make release-1.2-check`), which the release run held. CI
  passed from a clean clone with an empty HOME at commit `196f10e` in 32
  min 48 s.
- Release 2.0 at commit `46f14a8` (runs/release-2.0.rst): release 1.2's
  function on a die 21.4% smaller, chosen by a grid trial; both levels
  SIGNOFF PASS with the release bars, flat timing, the checks, the netlist
  simulations and the hand-off (`build/handoff-2.0`) on its layouts. CI,
  with the derivative's floorplan, plan check, outline check and their bad
  cases, passed from a clean clone with an empty HOME at commit `f1df730`
  in 23 min 13 s (at `88077ba` in 42 min 14 s, beside a release run).
- Release 2.0's netlists, DEF, SPEF, slice LEF and Liberty have checksums
  from its release run (`make release-2.0-check`, runs/release-2.0.sha256).
- Release 2.1's layouts (the 1.2 GHz grade): both levels meet 833 ps in
  every mode at SS and FF and flat, with the trial, the output budget fix,
  the scan stitch by clock net and the ECO order recorded
  (runs/fast-trial.rst, runs/fast-flow-budget.rst, runs/fast-scan-hops.rst,
  runs/ipp_top_fast-1.rst). Its slice is SIGNOFF PASS (ipp_slice_fast-1).
  Its netlist simulations at 833 ps (four-state reset, scan with its bad
  chains, MBIST with no fault and a fault in each macro shape found at
  slice 1 macro 2 address 200, slice 3 macro 5 address 0 and slice 6 macro
  7 address 100, the group source test and its refusal of release 1.1's
  slice) and the shift hold proof pass (`make sim-fast proofs-fast`).
- Spare cells at both levels of both dies, outside the scan chains, listed
  for the next change in metal alone: the first die's 140 and 210 (ten of
  the slice's used by release 1.2), the derivative's 112 and 182 with 8 and 13 tie cells, all free.
- Static IR drop at both levels and combined, and flat timing in all four
  modes at SS and FF, on both dies.
- Hand-off of every release: LEF, Liberty (SS, FF, TT), netlist, SPEF,
  per-mode SDC, GDS and database of both levels, the scan description
  checked against simulation, and the spine pin order.

Open:
- Release 2.1's top: `signoff/pending` lists the locked top bench's
  `resets` run at 833 ps and the gate-level, coverage and mutant items that
  run it. The bench stops on its own window check because its APB
  sequences take more core cycles at 833 ps; every decision is right, and
  the same run passes at 909 ps. The locked bench or its cases must change
  before release 2.1 can be released. No release run of the five releases
  was made, so the ten-configuration release run, its duration and review
  row G4 stay open.
- drc checks a share of each die's windows in each run (below); the rest
  were never checked.

Weaknesses:
- Release 2.1's flat timing counts output budgets from the reference
  register's late clock arrival, as sign-off does; releases 1.x and 2.0
  counted them from the early one, 70 ps lower on the grade's top. Its hold
  trace (runs/hold-buffers-2.1.rst) times flat with the early reading, which
  touches only the two output-port buffers.
- Release 2.1's least margins are flat setup in capture mode, +4.2 ps at
  SS into `u_port_vlan.domain_enable` of each slice (the slice alone reads
  +14.0 ps in capture), and the far descriptor input of slice 7, +23.6 ps
  flat and +24.0 ps at sign-off. The grade's slice was rebuilt once more after its whole run
  (the stage check had placed it again); its netlist, DEF, SPEF, LEF and
  Liberty came out byte for byte the same, and its GDS, which carries the
  time it was written, was not compared.
- At 833 ps the locked top bench's MBIST window ends 2.8 ns after the last
  March operation (the `mbist_window` bench run by hand at 0.833 ns); the
  power of that window is used as the bench prints it.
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
  runs/release-1.2-drc-slice.txt). On release 2.0's layouts three draws (the default seed, 1 and 2)
  covered 51 of the slice's 90 windows and 372 of the top's 1,012, all
  clean beyond stock markers (runs/release-2.0-drc-slice.txt,
  runs/release-2.0-drc-top.txt). On release 2.1's layouts three draws
  covered 50 of the slice's 90 windows and 374 of the top's 1,012, all
  clean beyond stock markers (runs/release-2.1-drc-slice.txt,
  runs/release-2.1-drc-top.txt); the slice's draws ran on its GDS before
  the rebuild below. The rest were never checked.
- Release 2.0's least margins are the slice's hold at FF, +4.0 ps on a
  scan hop inside the output queue (the flow's own report reads 4.1 ps on
  the same path), and flat hold at FF, +4.1 ps in every mode, on the same scan hop inside
  each slice.
- The derivative slice's own flow report reads -6.9 ps of setup on the
  `dec_data` outputs, where sign-off reads +23.1 ps: the flow's output
  budget counts a reference clock latency of 191.0 ps against the
  launching register's 233.5 ps. The difference was not traced further.
- The derivative top holds 3,285 hold buffers against release 1.1's 2,321
  (runs/hold-buffers-2.0.rst). Flat timing needs 536 of them at 0 ps; none
  was removed, and no shared trunk was tried.
- The grid trial's figures are its own solutions scaled by the first die's
  ratio of sign-off to trial; sign-off then read the derivative below
  them (1.048% against 1.121% at the top, 0.164% against 0.212% in the
  slice).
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
