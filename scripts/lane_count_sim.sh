#!/usr/bin/env bash
# Bench runs at another lane count, outside sign-off: the RTL, the bench and the
# generated inputs are copied to a scratch tree with LANES changed.
set -euo pipefail
cd "$(dirname "$0")/.."

lanes=${1:?lane count}
shift
tests=("$@")
[ ${#tests[@]} -gt 0 ] || tests=(workload lanes)
tree=build/lanes-$lanes
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -rf "$tree"
mkdir -p "$tree"
cp -r rtl tb model tests "$tree"/
sed -i "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$tree/rtl/iqc_pkg.sv"
grep -q "localparam int LANES = $lanes;" "$tree/rtl/iqc_pkg.sv"
python3 "$tree/tests/cases/generate.py"

cd "$tree"
rtl=(rtl/iqc_pkg.sv $(ls rtl/*.sv | grep -v iqc_pkg.sv))
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module iqc_tb -o bench --Mdir obj -j 8 \
  "$kit"/RM_IHPSG13_1P_core_behavioral_bm_bist.v "$kit"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$kit"/RM_IHPSG13_1P_256x16_c2_bm_bist.v "$kit"/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  "$kit"/RM_IHPSG13_2P_512x32_c2_bm_bist.v tb/cell_models.sv "${rtl[@]}" tb/iqc_tb.sv > build.log 2>&1 \
  || { tail -20 build.log; exit 1; }

failed=0
for test in "${tests[@]}"; do
  ./obj/bench +verilator+seed+1 +test=$test +period_ns=8.138 > "run_$test.log" 2>&1 || true
  if grep -q "BENCH PASS" "run_$test.log"; then
    echo "LANES $lanes $test: pass $(grep -h '^FIGURE' "run_$test.log" | tr '\n' ' ')"
  else
    echo "LANES $lanes $test: FAIL"
    grep -m5 "ERROR\|FAIL" "run_$test.log" || tail -5 "run_$test.log"
    failed=1
  fi
done
exit $failed
