#!/bin/bash
# Four-state check of the control outputs after reset
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BUILD_DIR:-build/x_check}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

# Compile the RTL with the kit's SRAM and cell models
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
echo "x_check: compiling with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -DFUNCTIONAL -s x_check_tb -o "$out/x_check.vvp" \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v $cells/sg13g2_udp.v -l $cells/sg13g2_stdcell.v \
    $rtl tests/x_check_tb.v > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "x_check: FAIL, the bench did not compile"
  exit 1
fi

# Run and judge by the last line
echo "x_check: running"
status=0
timeout 600 vvp -n "$out/x_check.vvp" > "$out/x_check.log" 2>&1 || status=$?
cat "$out/x_check.log"
last=$(grep -v "\$finish called" "$out/x_check.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "X_CHECK PASS" ]; then
  echo "x_check: FAIL, vvp exit $status, last line '$last'"
  exit 1
fi
echo "x_check: PASS"
