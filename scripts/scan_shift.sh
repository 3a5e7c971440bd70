#!/bin/bash
# Scan shift simulation
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN_SHIFT FAIL $*"
  exit 1
}
trap 'fail "command at line $LINENO of scan_shift.sh exited with $?"' ERR

out=${SCAN_OUT:-build/scan}
threads=2
start=$(date +%s)

# Check the tools and the kit
for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
verilator_version=$(verilator --version | awk '{print $2}')
[ "${verilator_version%%.*}" -ge 5 ] || fail "Verilator $verilator_version is older than 5"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
for file in $cell_lib $sram_models; do
  [ -f "$file" ] || fail "kit file $file is missing"
done

# Pick the database, the final one unless told otherwise
# Without a final database, take the latest stage after stitching and say so.
flow_build=${FLOW_BUILD:-build/flow}
database=${1:-${SCAN_DB:-}}
if [ -z "$database" ]; then
  for stage in 6_final 5_3_fill 5_2_route 5_1_grt 4_2_repair 4_1_cts 3_4_stitch; do
    if [ -f "$flow_build/$stage.odb" ]; then
      database=$flow_build/$stage.odb
      break
    fi
  done
  [ -n "$database" ] || fail "no stitched database in $flow_build"
  [ "$database" = "$flow_build/6_final.odb" ] || echo "scan_shift: no $flow_build/6_final.odb, using $database"
fi
[ -f "$database" ] || fail "database $database is missing"
chain_report=${2:-${SCAN_CHAINS:-$(dirname "$database")/reports/scan_chains.txt}}
[ -f "$chain_report" ] || fail "chain report $chain_report is missing"
echo "scan_shift: database $database"
echo "scan_shift: chain report $chain_report"

# Write the netlist and the chain table
mkdir -p "$out"
rm -f "$out/netlist.v" "$out/chains.txt" "$out/cells.v" "$out/scan_shift.log"
echo "scan_shift: writing the netlist with openroad"
netlist_status=0
SCAN_DB=$database SCAN_CHAINS=$chain_report SCAN_OUT=$out \
  openroad -no_init -exit -threads $threads scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1 || netlist_status=$?
grep -E "^(scan_netlist|SCAN_NETLIST)" "$out/netlist.log" | head -40 || true
if [ $netlist_status -ne 0 ] && [ $netlist_status -ne 3 ]; then
  tail -5 "$out/netlist.log"
  fail "openroad exited with $netlist_status writing the netlist"
fi
[ -s "$out/netlist.v" ] && [ -s "$out/chains.txt" ] || fail "openroad wrote no netlist or chain table"

# Build the cell models from the kit's Liberty
echo "scan_shift: building cell models from $(basename $cell_lib)"
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $out/cells.v" \
  > /dev/null || fail "yosys could not model the cells"

# Compile the bench with Verilator
echo "scan_shift: compiling with Verilator $verilator_version"
compile_start=$(date +%s)
if ! verilator --binary --timing -j $threads --top-module scan_shift_tb \
    --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$out/obj_dir" -o scan_shift_sim \
    tests/scan_shift_tb.sv tests/sg13g2_slgcp_1_model.v "$out/cells.v" $sram_models "$out/netlist.v" \
    > "$out/compile.log" 2>&1; then
  grep -m 10 "%Error" "$out/compile.log" || tail -10 "$out/compile.log"
  fail "Verilator could not build the bench"
fi
echo "scan_shift: compiled in $(( $(date +%s) - compile_start )) s"

# Shift every chain
echo "scan_shift: shifting"
sim_status=0
timeout 1800 "$out/obj_dir/scan_shift_sim" +chains="$out/chains.txt" +verilator+rand+reset+2 +verilator+seed+1 \
  > "$out/scan_shift.log" 2>&1 || sim_status=$?
grep -v "^- " "$out/scan_shift.log" | grep -v "^$" || true
verdict=$(grep "^SCAN_BENCH" "$out/scan_shift.log" | tail -n 1 || true)
echo "scan_shift: $(( $(date +%s) - start )) s in all"

# Collect every reason to fail
reasons=()
if [ $sim_status -ne 0 ]; then
  reasons+=("the simulation exited with $sim_status")
fi
case "$verdict" in
  "SCAN_BENCH PASS") ;;
  "SCAN_BENCH FAIL"*) reasons+=("${verdict#SCAN_BENCH FAIL }") ;;
  *) reasons+=("the bench gave no verdict") ;;
esac
if [ $netlist_status -ne 0 ]; then
  reasons+=("the chain report does not match the database")
fi
if [ ${#reasons[@]} -ne 0 ]; then
  reason=$(printf '%s, ' "${reasons[@]}")
  fail "${reason%, }"
fi
echo "SCAN_SHIFT PASS"
