#!/bin/bash
# Testbench runs with two scaling lanes
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BUILD_DIR:-build/lanes2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Copy the top with LANES = 2 as its default
# The bench may not override parameters, so the build takes a copy of the top whose default is
# changed. The copy lives under build/ only.
echo "bench_lanes2: writing the top with LANES = 2 to $out/rtl"
rm -rf "$out"
mkdir -p "$out/rtl"
sed 's/^\(  parameter LANES = \)4$/\12/' rtl/alness_sib.v > "$out/rtl/alness_sib.v"
changed=$(diff rtl/alness_sib.v "$out/rtl/alness_sib.v" | grep -c '^>' || true)
if [ "$changed" != 1 ] || ! grep -q '^  parameter LANES = 2$' "$out/rtl/alness_sib.v"; then
  echo "bench_lanes2: FAIL, the LANES default of rtl/alness_sib.v was not found or not changed alone"
  exit 1
fi

# List the RTL with the copied top, and the bench
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
sources=""
for file in $rtl; do
  if [ "$file" = rtl/alness_sib.v ]; then
    sources="$sources $out/rtl/alness_sib.v"
  else
    sources="$sources $file"
  fi
done

# Build the bench with Verilator
echo "bench_lanes2: building the bench (log in $out/build.log)"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-TIMESCALEMOD \
    -Wno-ZERODLY --timescale 1ns/1ps -DFUNCTIONAL --top-module alness_sib_tb -Mdir "$out/obj" \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v $cells/sg13g2_udp.v -v $cells/sg13g2_stdcell.v \
    $sources $bench > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "bench_lanes2: FAIL, the bench did not build"
  exit 1
fi

# Run the workload, picture and skip runs
failures=0
for run in workload pictures skip; do
  echo "bench_lanes2: running test=$run"
  log=$out/$run.log
  status=0
  timeout 300 "$out/obj/Valness_sib_tb" +test=$run +period_ns=$period > "$log" 2>&1 || status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  grep '^FIGURE' "$log" | sed 's/^/  /' || true
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    echo "  test=$run FAIL: $(grep -m1 'BENCH FAIL' "$log" || echo "exit $status, last line '$last'")"
    failures=$((failures + 1))
  else
    echo "  test=$run PASS"
  fi
done

# Hold the workload to one record a clock and the latency limit
if [ -f "$out/workload.log" ]; then
  stored=$(awk '$1 == "FIGURE" && $2 == "stored_rate_pct" { print $3 }' "$out/workload.log")
  concealed=$(awk '$1 == "FIGURE" && $2 == "concealed_rate_pct" { print $3 }' "$out/workload.log")
  latency=$(awk '$1 == "FIGURE" && $2 == "conceal_latency_clocks" { print $3 }' "$out/workload.log")
  if [ -z "$stored" ] || [ -z "$concealed" ] || [ -z "$latency" ]; then
    echo "  workload FAIL: a figure is missing"
    failures=$((failures + 1))
  elif [ "$stored" != "100.00" ] || [ "$concealed" != "100.00" ] || [ "$latency" -gt 8 ]; then
    echo "  workload FAIL: stored $stored %, concealed $concealed %, latency $latency clocks (100, 100, at most 8)"
    failures=$((failures + 1))
  fi
fi

if [ $failures -ne 0 ]; then
  echo "bench_lanes2: FAIL, $failures failed checks of the runs and figures"
  exit 1
fi
echo "bench_lanes2: PASS"
