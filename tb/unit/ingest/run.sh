#!/bin/bash
# Ingest unit test: both variants, several seeds. Usage: run.sh [rtl/core/ingest.sv replacement]
set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit/ingest}
dut=${1:-$repo/rtl/core/ingest.sv}
seeds=${SEEDS:-"1 2 3"}
variants=${VARIANTS:-"0 1"}
mkdir -p "$build"

for tool in verilator; do
  command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

status=0
for variant in $variants; do
  verilator --binary --timing -j ${JOBS:-8} -Wno-fatal --top-module ingest_tb -GVARIANT_B=$variant \
    -Mdir "$build/obj_$variant" \
    "$repo/rtl/common/antwren_pkg.sv" "$repo/rtl/core/lut_fifo.sv" "$dut" \
    "$repo/tb/unit/ingest/ingest_tb.sv" > "$build/build_$variant.log" 2>&1 \
    || { echo "FAIL: build of variant $variant, see $build/build_$variant.log"; exit 1; }
  for seed in $seeds; do
    log=$build/run_${variant}_$seed.log
    timeout 600 "$build/obj_$variant/Vingest_tb" +seed=$seed > "$log" 2>&1 || true
    if grep -q "^PASS" "$log"; then
      grep "^PASS" "$log"
    else
      echo "FAIL: variant $variant seed $seed, see $log"
      grep -m 5 -E "ERROR|FAIL|Error" "$log" || tail -5 "$log"
      status=1
    fi
  done
done
exit $status
