#!/bin/bash
# Routed 80-byte rate at recirculation depths 4 and 12
#
# The sign-off bench cannot override parameters, so this runs the slice
# testbench around a slice built at each end of the allowed depth range. Every
# run must end in BENCH PASS, and the routed 80-byte rate must reach 99.9%.

set -u
cd "$(dirname "$0")/../../.."
out=build/sim/recirc_depth
mkdir -p "$out"
rtl="rtl/ipp_pkg.sv $(ls rtl/*.sv | grep -v ipp_pkg.sv)"
status=0

for depth in 4 12; do
  echo "building the slice at depth $depth"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb \
      --top-module ipp_slice_depth_tb -GDEPTH=$depth -Mdir "$out/depth$depth" -o sim \
      $rtl sim/macros/*.v sim/cells/*.v tb/ipp_slice_harness.sv tests/sim/recirc_depth/ipp_slice_depth_tb.sv \
      > "$out/depth$depth.build.log" 2>&1; then
    echo "FAIL depth $depth: build failed, see $out/depth$depth.build.log"
    status=1
    continue
  fi
  for test in workload backpressure tablewrite order; do
    log="$out/depth$depth.$test.log"
    "$out/depth$depth/sim" +test=$test +period_ns=0.909 > "$log" 2>&1
    if [ "$(grep -e 'BENCH PASS' -e 'BENCH FAIL' "$log" | tail -1)" != "BENCH PASS" ]; then
      echo "FAIL depth $depth $test: see $log"
      status=1
      continue
    fi
    rate=$(awk '/^FIGURE routed80_line_rate_pct/ {print $3}' "$log")
    if [ -n "$rate" ]; then
      if awk -v rate="$rate" 'BEGIN {exit !(rate >= 99.9)}'; then
        echo "pass depth $depth $test: routed80_line_rate_pct $rate"
      else
        echo "FAIL depth $depth $test: routed80_line_rate_pct $rate is below 99.9"
        status=1
      fi
    else
      echo "pass depth $depth $test"
    fi
  done
done

exit $status
