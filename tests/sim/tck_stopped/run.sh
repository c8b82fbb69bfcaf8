#!/bin/bash
# Random start with TCK stopped: no MBIST operation may reach a macro
#
# Every register and memory starts from a random two-state value, and TCK never
# toggles, so the TAP is never reset. Core and APB resets are applied, the
# tables are loaded and the routed workload is run. Each seed must end in
# BENCH PASS with no MBIST control seen at any slice after reset.

set -u
cd "$(dirname "$0")/../../.."
out=build/sim/tck_stopped
mkdir -p "$out"
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}
status=0

echo "building the top with random initial values"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb \
    --x-assign unique --x-initial unique --top-module ipp_tck_stopped_tb -Mdir "$out/obj" -o sim \
    rtl/ipp_pkg.sv $(ls rtl/*.sv | grep -v ipp_pkg.sv) sim/macros/*.v sim/cells/*.v \
    tb/ipp_top_harness.sv tests/sim/tck_stopped/ipp_tck_stopped_tb.sv > "$out/build.log" 2>&1; then
  echo "FAIL: build failed, see $out/build.log"
  exit 1
fi

# Run each seed with the design's assertions off, because some of them fire on
# the random state before any reset has acted. A separate run below shows that.
for seed in $seeds; do
  log="$out/seed$seed.log"
  "$out/obj/sim" +verilator+rand+reset+2 +verilator+seed+$seed +verilator+noassert +tck_stopped +test=workload \
    +period_ns=0.909 > "$log" 2>&1
  seen=$(awk '/^MBIST controls seen at the slices after reset:/ {print $(NF-1)}' "$log")
  if [ "$(grep -e 'BENCH PASS' -e 'BENCH FAIL' "$log" | tail -1)" != "BENCH PASS" ] || [ "$seen" != "0" ]; then
    echo "FAIL seed $seed: MBIST controls in ${seen:-unknown} cycles, see $log"
    status=1
  else
    echo "pass seed $seed"
  fi
done

# Run one seed with the assertions on
log="$out/assertions.log"
"$out/obj/sim" +verilator+rand+reset+2 +verilator+seed+1 +tck_stopped +test=workload +period_ns=0.909 > "$log" 2>&1
if [ "$(grep -e 'BENCH PASS' -e 'BENCH FAIL' "$log" | tail -1)" != "BENCH PASS" ]; then
  echo "FAIL seed 1 with assertions on: $(grep -m1 -i 'assert' "$log")"
  status=1
else
  echo "pass seed 1 with assertions on"
fi

exit $status
