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
rate. Releases 2.0 and 2.1 carry two mends of the top's RTL: a table write
that an APB reset finds pending is reported as aborted when a core reset
ends it, and the TAP loads the MBIST start flag and its instruction at the
falling edge of `tck` in the Update states.

![ipp_top routed: eight slices in two rows about the spine](runs/ipp_top.png)

The picture shows release 1.1's top, whose layout release 1.2 keeps, with
the M8 and M9 supply mesh hidden and each slice framed and named. The top's own cells are outlined in green,
except fill, decap and tap cells (`make -o build/ipp_top_srcmac/final/ipp_top.def
LEVEL=ipp_top BUILD=build/ipp_top_srcmac IMAGE_FROM=final
IMAGE_PNG=runs/ipp_top.png image`; `IMAGE_FROM=eco` without `BUILD` draws
release 1.0's).

**Status: release 2.0 with the mends signed off; releases 1.0 to 1.2 as
released.** Release 2.0's top, built from the mended sources at commit
`8b53b8d`, is SIGNOFF PASS (ipp_top_compact-2), and its slice, byte for
byte release 2.0's, is SIGNOFF PASS again; flat timing, the checks, the
netlist simulations, the shift hold proof and the hand-off pass on those
layouts (see "Mends" below). Its figures are from the layouts of commit
`5f30ca3`. Rebuilt from an empty build folder on another machine, both
levels came out with the same slacks, cells, wire length and power, and
passed with the release bars (`make signoff-compact SIGNOFF_ARGS="--release
-j 7"`, runs/mends.rst). Releases
1.0 to 1.2 and release 2.0 without the mends are commit `46f14a8`:
`make signoff SIGNOFF_ARGS="--release -j 14"` from a clean clone of it,
with an empty build folder, rebuilt releases 1.0, 1.1, 1.2 and 2.0 and gave
SIGNOFF PASS with the release bars on all eight configurations, with
release 1.0's, 1.1's and 1.2's files byte for byte their checksums
(runs/release-2.0.rst, 3 hours 54 minutes on 14 cores). They keep both
faults. The release 1.2 top signs off without a frozen table: its
configuration should never have had one, since its layout is release 1.1's
byte for byte (runs/release-1.2.rst). Release 1.1 is commit `83afa83`
(runs/release-1.1.rst) and release 1.0 commit `54fe74b`
(runs/release-1.0.rst). Figures below name the run that gave them. See
"Closed and open" below.

**Release 2.1 (1.2 GHz) is not signed off.** It carries the mends. Its
layouts meet 833 ps at both levels and flat in all four modes, and its
slice is SIGNOFF PASS (ipp_slice_fast-1, passed again on the rebuilt slice).
Its top, built again with the mends, is SIGNOFF OPEN (ipp_top_fast-2): the
locked top bench's `resets` run stops at 833 ps on the bench's own window
check, and the gate-level, coverage and mutant items that run it stop with
it (signoff/pending). No release run was made. Its top's figures are from
the layouts of commit `5f30ca3`, its slice's from those of `f6257b3`; both
levels, rebuilt from an empty build folder on another machine, gave the
same figures and verdicts again (`make signoff-fast`). `make
ci` passed from a clean clone of `441639c` with an empty HOME in 20 min 3 s on a new machine (at `5f30ca3` in 51 min 3 s,
beside the whole runs of both grades' tops).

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

The top's figures in this table are those of release 2.0 without the
mends (ipp_top_compact-1); the section Mends below gives the mended top's.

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

The tops' figures in this table are those of the layouts before the mends
(ipp_top_compact-1 and ipp_top_fast-1); the section Mends below gives the
mended tops'.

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

## Mends

Two faults of the top's RTL, which releases 1.2, 2.0 and 2.1 share, are
mended in `eco/mends.patch`, which make applies on top of release 1.2's two
patches to a copy of its own (`make mends-sources`, in `build/mends/src`).
The patch changes only the APB slave and the TAP, so the slices keep
release 1.2's sources and only the tops of releases 2.0 and 2.1 are built
again (review rows F1 and F2; runs/mends.rst).

- A table write that an APB reset finds pending, as one started during
  MBIST is, was ended by the next core reset without STATUS bit 1, so
  software took a write that never happened for done. The APB reset now
  keeps the write marked as started while its request is high. A request
  that power-up leaves high still ends without the bit when the core reset
  ends it during the APB reset, which bring-up ensures (integration notes,
  Bring-up).
- The TAP loaded the MBIST start flag and the instruction register at the
  rising edge of `tck` that leaves Update-DR and Update-IR, half a period
  late, so with `tck` stopped low after Update-DR MBIST did not start. Both
  now load at the falling edge in the Update state.

A third fault was in the flow: `make flat`, which the first die's chain
runs, never compared the slacks it printed with zero. It now ends with the
same verdict as the other releases' flat steps (review row F3), and release
1.0's layouts meet it.

| Check | Without the mends (release 1.2's RTL) | With the mends | Run |
|---|---|---|---|
| Pending write through an APB reset, then a core reset (ten iterations, seed 1) | fails: STATUS 0 after the core reset | passes on the RTL and on the final netlists of releases 2.0 and 2.1 | `make sim-apb-reset-abort`, `sim-apb-reset-abort-before`, `sim-compact`, `sim-fast` |
| MBIST start with `tck` stopped after the falling edge in Update-DR | fails: `dsc_ready` still high 300 edges later | passes: `dsc_ready` low 7 edges later, on the RTL and on both final netlists | `make sim-tap-update`, `sim-tap-update-before`, `sim-compact`, `sim-fast` |
| Locked top bench at 909 ps | 17 of 17 (ipp_top_compact-1) | 17 of 17 | ipp_top_compact-2 |
| Release 1.0's flat timing, judged | | PASS: setup +21.1 ps at SS, +692.0 ps in shift; hold +22.6 ps at SS, +13.0 ps at FF | `make flat` |

| Release 2.0's top | Without the mends (ipp_top_compact-1) | With the mends (ipp_top_compact-2) |
|---|---|---|
| Verdict | SIGNOFF PASS with the release bars | SIGNOFF PASS, and again with the release bars on a rebuild |
| Setup at SS | +51.916 ps, a `dec_ready` port path | +17.728 ps, the MBIST first-fail encoder inside the top |
| Hold at FF | +17.370 ps | +17.187 ps |
| Flat timing, four modes | setup +27.0 ps at SS, +632.9 ps in shift; hold +6.7 ps at SS, +4.1 ps at FF | setup +10.4 ps at SS, +655.1 ps in shift; hold +6.7 ps at SS, +4.1 ps at FF (`make flat-compact`) |
| Static drop, VDD and VSS | 1.048%, 1.228% | 1.048%, 1.230% |
| Combined drop at 1.25 times the workload | 1.515%, 1.723% | 1.515%, 1.725% (`make checks-compact`) |
| Port registers within 30 ps of their mean (flat) | 17.4 ps at SS, 15.4 ps at FF | 11.7 ps at SS, 11.0 ps at FF (`make checks-compact`) |
| Power, locked workload (TT) | 278.38 mW | 278.69 mW |
| Top's own cells routed, wire length | 22,237, 552,915 um | 22,755, 553,358 um |
| Coverage, mutants | 99.7% lines, 99.5% branches; 30/30, 20/20 | the same |

| Release 2.1's top | Without the mends (ipp_top_fast-1) | With the mends (ipp_top_fast-2) |
|---|---|---|
| Verdict | SIGNOFF OPEN on the locked `resets` run | the same, with the same 120 window misses |
| Setup at SS | +23.996 ps, `dsc_data[1020]` into slice 7 | +14.416 ps, `dsc_data[1022]` into slice 7 |
| Hold at FF | +17.086 ps | +15.222 ps |
| Flat timing, four modes | setup +23.6 ps at SS (func, mbist), +4.2 ps (capture), +549.7 ps in shift; hold +33.9 ps at SS, +14.2 ps at FF | setup +23.9 ps (func, mbist), +4.2 ps (capture), +489.6 ps in shift; hold +33.9 ps at SS, +14.2 ps at FF (`make flat-fast`) |
| Far ports of slices 3 and 7 at SS | +30.5 and +23.6 ps in, +46.1 and +35.7 ps out | +41.1 and +33.4 ps in, +54.0 and +53.3 ps out (`make far-ports-fast`) |
| Static drop, VDD and VSS | 1.141%, 1.338% | 1.140%, 1.339% |
| Combined drop at 1.25 times the heavier workload | 1.643%, 1.842% | 1.643%, 1.844% (`make checks-fast`) |
| Port registers within 30 ps of their mean (flat) | 13.2 ps at SS, 12.7 ps at FF | 12.8 ps at SS, 16.7 ps at FF (`make checks-fast`) |
| Power, locked workload (TT) | 302.21 mW | 303.89 mW |
| Power by the project's method: locked workload, routed 64-byte stream, MBIST | 303.49, 303.10, 279.08 mW | 305.18, 304.75, 280.84 mW; the locked workload is still the heavier (`make power-fast`) |
| Top's own cells routed, SLVT share | 20,230, 9.9% | 22,240, 12.3% |
| Hold buffers | 1,385 | 2,816 (runs/hold-buffers-2.1.rst) |
| Routed 64-byte line rate on the final netlists | 100.000% | 100.000% (`make routed64-fast`) |

The grade's top has twice the hold buffers with the mends. The commit
before them, rebuilt here, gives its old layout again, so the flow is
unchanged: on the new netlist the repair at global route sized every cell
for setup and then padded the `dec_data` paths from the slices into the
east skids (runs/ipp_top_fast-2.rst). Nothing was changed to bring them
back down.

Release 2.0's slice rebuilds byte for byte (`make release-2.0-slice-check`,
in `make signoff`). `make release-2.0-check`, which holds the top's
netlist, DEF and SPEF of the release run of `46f14a8` as well, no longer
runs in `make signoff` or CI; it passes at commit `545afc7` and earlier.

## Targets and results

Release 1.2's figures are from the layouts that `make srcfirst-all` builds
on release 1.1's, release 2.0's from the derivative's layouts, its top's
with the mends (commit `5f30ca3`). Whole-run figures are from the run
records named; the rest are from the project's checks and simulations, for
release 1.2 in the release run of a clean clone of `46f14a8`
(runs/release-2.0.rst), which rebuilt every layout, for release 2.0 on the
layouts of `5f30ca3`, or from the earlier records named. Where release 1.2 left a figure as release 1.1 had it, the
row says so. The derivative's own targets (utilization, outline, aspect)
are in doc/spec.rst, section Release 2.0; every other target is the first
die's. Release 2.1's figures against release 2.0's are in the table of the
section Release 2.1 above, and its targets in doc/spec.rst, section
Release 2.1.

| Target | Specification | Release 1.2 | Release 2.0 | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | slice and top SIGNOFF PASS with the release bars; releases 1.0 and 1.1 too | slice and top SIGNOFF PASS with the release bars (before the mends, and with them on a rebuild) | runs/release-2.0.rst; ipp_slice_compact-1, ipp_top_compact-2 |
| Core clock, 909 ps at SS, 0.63 V, 100 C, 5% OCV | setup met | slice +6.1 ps; top +39.3 ps, every mode | slice +12.4 ps; top +17.7 ps, every mode | ipp_slice_srcfirst-1, ipp_top_srcfirst-1; ipp_slice_compact-1, ipp_top_compact-2 |
| Hold at SS and FF, four modes | met | slice +12.0 ps at FF; top +13.4 ps at FF | slice +4.0 ps at FF; top +17.2 ps at FF | the same |
| Flat timing across the hierarchy, four modes | met | setup +21.0 ps at SS (func, capture, mbist), +692 ps in shift; hold +23.1 ps at SS, +13.1 ps at FF | setup +10.4 ps at SS (func, capture, mbist), +655.1 ps in shift; hold +6.7 ps at SS, +4.1 ps at FF | `make flat-srcfirst`; `make flat-compact` |
| Port registers within 30 ps of their mean | 30 ps | 19.2 ps at SS, 6.9 ps at FF, 1,528 registers of both levels | 11.7 ps at SS, 11.0 ps at FF, 1,528 registers of both levels | `make checks-srcfirst`; `make checks-compact` |
| Bridged 64-byte line rate | at least 99.9% | 100% (slice), 100% (top, worst slice) | 100%, 100% | whole runs, bench |
| Routed 80-byte line rate | at least 99.9% | 100%, 100% | 100%, 100% | whole runs, bench |
| Bridged latency | at most 13 cycles | 12 (slice), 13 (top) | 12, 13 | whole runs, bench |
| Routed latency | at most 26 cycles | 22 (slice), 23 (top) | 22, 23 | whole runs, bench |
| Group source rule, every precedence case | drop 7 as the interface document gives, ahead of a port-VLAN miss from release 1.2 | `group_source` passes at both levels and on the top's final netlist; release 1.1's slice netlist is refused | the same on the derivative's netlists | whole runs, `make sim-srcfirst`, `make sim-compact` |
| Die area | first die: slice at most 11,400 um2, top 126,000 um2; release 2.0: the trial's outline | slice 11,244 um2, top 124,370 um2 (501.2 x 248.1 um) | slice 8,448 um2 (96 x 88 um), top 97,747 um2 (439.884 x 222.21 um) | whole runs, goals |
| Top aspect (release 2.0) | 1.9:1 to 2.1:1 | 2.02:1 | 1.98:1 | `make checks-compact` |
| Slice cells | 24,000 planned, ceiling 48,000 | 9,910 at synthesis; 13,510 routed, 150 spares and ties among them | 9,863 at synthesis; 13,677 routed, 120 spares and ties among them | `make checks-srcmac`; `make checks-compact` |
| Top's own cells | 15,000 planned, ceiling 30,000 | 11,849 at synthesis; 20,873 routed, 225 spares and ties among them | 11,900 at synthesis; 22,755 routed, 225 spares and ties among them | the same |
| Starting slice utilization | 56% on the first die, 75.4% on the derivative | 56.1% | 75.35% at the floorplan (the generator's 75.36%), 76.43% placed | `make checks`, `make checks-compact` |
| Channels between slices | at most 10 um | 9.61 um channels, 9.96 um spine | 9.60 um channels, 9.96 um spine | the same |
| SLVT share | at most 28% of cells | 3.7% slice, 7.7% top's own, 4.4% whole design | 2.9% slice, 7.7% top's own, 3.7% whole design | `make checks-srcmac`; `make checks-compact` |
| Static IR drop | 0.6% slice, 1.8% top | slice 0.414% VDD; top 1.568% VDD, as in release 1.1 | slice 0.164% VDD, 0.150% VSS; top 1.048% VDD, 1.230% VSS | whole runs |
| IR drop of both levels at 1.25 times the workload | 3% per rail | 2.478% VDD, 2.115% VSS | 1.515% VDD, 1.725% VSS | `make checks-srcmac`; `make checks-compact` |
| Power workload | heavier of traffic and MBIST | traffic: slice 33.00 mW, top 278.50 mW (release 1.0's MBIST: 30.77 and 276.25) | traffic: slice 33.08 mW, top 278.69 mW | whole runs, runs/power.rst |
| DRC and LVS | no error beyond a stock block's | 0 on the windows checked: the slice 83 of 132 over eight draws, every one of the 29 windows that the ECO touched among them, the top 255 of 1,275; LVS clean at both | 0 on the windows checked: the slice 51 of 90 over three draws, the mended top 361 of 1,012 over three draws (372 before the mends); LVS clean at both | runs/release-1.2.rst; runs/release-2.0.rst, ipp_top_compact-2 |
| Scan chains within 2% | 2% | eight chains of 4,688 to 4,689 flops, spread 0.02%; 25 spare flops outside them | eight chains of 4,688 to 4,689 flops, spread 0.02%; 79 spare flops (8 a slice, 15 in the top) outside them | `make checks-srcmac`; `make checks-compact` |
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
| `make ci` | the test command: benches, coverage and mutants at both levels for release 1.0 and for the release 1.1 and 1.2 patches, and at the top with the mends, the mends' simulations on the RTL with and without them, the spare mapping's cases, the first die's, the derivative's and the 1.2 GHz grade's slice through placement with their floorplan checks and equivalence, the derivative's plan check and its bad plans, the outline check's bad case, the early sign-off of both levels of all three, and the grade's routed 64-byte stream with its bad case |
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
| `make release-2.0-slice-check` | release 2.0's slice netlist, DEF, SPEF, LEF and Liberty against runs/release-2.0.sha256 |
| `make release-2.0-check` | all of release 2.0's files of `46f14a8` against runs/release-2.0.sha256, the top's too; it passes at commit `545afc7` and earlier, since the top now takes the mends |
| `make mends-sources`, `make sim-mends` | release 1.2's sources with the mends in `build/mends/src`; the mends' two simulations on those and on release 1.2's RTL, which must fail them |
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
- `eco/mends.patch`: the mends of the APB slave and the TAP, which make applies on top of both to a copy of its own for the tops of releases 2.0 and 2.1
- `runs/`: the run table and a record of each run that decided something

## Closed and open

Closed:
- Specification, interface, constraints document, review table (R1 to R16,
  P1 to P4, E1 to E5, M1 to M4, D1 to D5, G1 to G4 and F1 to F3) and
  integration notes. RTL frozen at commit `ecb0b15`: a later RTL change
  needs a reason from a report, a review row or a failing test, as the
  mends had (rows F1 and F2).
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
  simulations and the hand-off (`build/handoff-2.0`) on its layouts.
- Release 2.0 with the mends (runs/mends.rst, runs/ipp_top_compact-2.rst):
  the top built again from the mended sources, SIGNOFF PASS, with its
  slice byte for byte release 2.0's and SIGNOFF PASS again; flat timing,
  the checks and their bad cases, the netlist simulations with both mends'
  benches, the shift hold proof and the hand-off pass on its layouts. The
  mends' two simulations pass on the mended RTL and fail on release 1.2's.
- The first die's flat step is judged against zero (`make flat`), and
  release 1.0's layouts meet it in all eight sessions. CI,
  with the derivative's floorplan, plan check, outline check and their bad
  cases, passed from a clean clone with an empty HOME at commit `f1df730`
  in 23 min 13 s (at `88077ba` in 42 min 14 s, beside a release run).
- Release 2.0's netlists, DEF, SPEF, slice LEF and Liberty have checksums
  from its release run (runs/release-2.0.sha256); the slice's are held in
  `make signoff` (`make release-2.0-slice-check`), and the whole set
  (`make release-2.0-check`) at commit `545afc7` and earlier.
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
  the slice's used by release 1.2), the derivative's 112 and (with the
  mends) 210, with 8 and 15 tie cells, all free.
- Static IR drop at both levels and combined, and flat timing in all four
  modes at SS and FF, on both dies.
- Hand-off of every release: LEF, Liberty (SS, FF, TT), netlist, SPEF,
  per-mode SDC, GDS and database of both levels, the scan description
  checked against simulation, and the spine pin order.

Open:
- Releases 1.0 to 1.2, and release 2.0 as signed off at `46f14a8`, keep
  both faults of the top's RTL (interface document, sections APB reset and
  TAP). They were not mended: the mends need a new top, which the first die
  has not had since release 1.0.
- No release run of a clean clone was made since the mends: release 2.0
  with the mends passed the release bars on a rebuild of the working
  checkout from an empty build folder (`make signoff-compact`), not in the
  whole `make signoff` of a clean clone.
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
- With the mends, a request that power-up leaves high reads as aborted
  (STATUS bit 1) after bring-up if the APB reset ends before the core
  reset has reached the APB slave; no register can tell it from a started
  write, and the integration notes ask for an APB reset released eight
  `pclk` cycles or more after the core reset is sampled. The power-up runs
  force that state by name, so they run on the RTL only
  (`sim-apb-reset-abort-powerup`: STATUS 0 with the documented bring-up;
  `sim-apb-reset-abort-powerup-short`: STATUS 2 with the APB reset released
  one `pclk` cycle after, which is the weakness shown). The abort bench
  keeps its APB and core resets apart, so the overlapping case, which the
  interface leaves free, is not run.
- The mended tops are new layouts, not ECOs of the signed-off ones, and
  their margins moved: release 2.0's top setup from +51.9 to +17.7 ps (the
  MBIST first-fail encoder, +10.4 ps flat), release 2.1's from +24.0 to
  +14.4 ps, and the grade's top holds 2,816 hold buffers against 1,385
  (runs/ipp_top_fast-2.rst). The mended release 2.0 top's hold buffers
  were not traced by class (its ECO counts 2,553 repair hold cells).
- Release 2.1's flat timing counts output budgets from the reference
  register's late clock arrival, as sign-off does; releases 1.x and 2.0
  counted them from the early one, 70 ps lower on the grade's top. Its hold
  trace (runs/hold-buffers-2.1.rst) times flat with the early reading, which
  touches only the two output-port buffers.
- Release 2.1's least margins are flat setup in capture mode, +4.2 ps at
  SS into `u_port_vlan.domain_enable` of each slice (the slice alone reads
  +14.0 ps in capture), and the far descriptor input of slice 7, +33.4 ps
  flat and +14.4 ps at sign-off with the mends. The grade's slice has no
  checksums. Rebuilt from an empty build folder, it passed its whole run
  again with every recorded figure within 2%, and its netlist, DEF, SPEF,
  LEF and Liberty equal those that commit `96d5ed9` builds, whose top came
  out as ipp_top_fast-1's fifth layout again; they were not compared with
  the files of ipp_slice_fast-1's own run, which are gone.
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
  covered 51 of the slice's 90 windows and, on the mended top, 361 of its
  1,012, all clean beyond stock markers (runs/release-2.0-drc-slice.txt,
  runs/release-2.0-drc-top.txt). On release 2.1's layouts three draws
  covered 50 of the slice's 90 windows and, on the mended top, 374 of its
  1,012, all clean beyond stock markers (runs/release-2.1-drc-slice.txt,
  runs/release-2.1-drc-top.txt); the slice's draws ran on its GDS before
  the rebuild below. The tops' draws ran on the rebuild of 2026-12-22
  (runs/mends.rst). The rest were never checked.
- Release 2.0's least margins are the slice's hold at FF, +4.0 ps on a
  scan hop inside the output queue (the flow's own report reads 4.1 ps on
  the same path), flat hold at FF, +4.1 ps in every mode, on the same scan
  hop inside each slice, and with the mends the top's setup into the MBIST
  first-fail encoder, +17.7 ps at sign-off and +10.4 ps flat.
- The derivative slice's own flow report reads -6.9 ps of setup on the
  `dec_data` outputs, where sign-off reads +23.1 ps: the flow's output
  budget counts a reference clock latency of 191.0 ps against the
  launching register's 233.5 ps. The difference was not traced further.
- The derivative top held 3,285 hold buffers before the mends, against
  release 1.1's 2,321 (runs/hold-buffers-2.0.rst). Flat timing needs 536 of them at 0 ps; none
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
