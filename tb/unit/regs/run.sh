#!/bin/bash
# Register path unit test, both variants. Usage: run.sh [folder of replacement rtl/core files]
set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit/regs}
override=${1:-}
variants=${VARIANTS:-"0 1"}
mkdir -p "$build"

for tool in verilator iverilog vvp; do
  command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

build_id=$(python3 "$repo/scripts/gen_build_id.py" "$build/build_id/antwren_build_pkg.sv") \
  || { echo "FAIL: BUILD_ID not generated"; exit 1; }

sources=("$repo/rtl/common/antwren_pkg.sv" "$build_id")
for common in cdc_sync cdc_reset cdc_handshake; do
  sources+=("$repo/rtl/common/$common.sv")
done
sources+=("$repo/rtl/top/hardware_clock.sv")
for unit in lut_fifo dispatch counter_pipe regs_counters regs ingest tx_arbiter; do
  if [ -n "$override" ] && [ -f "$override/$unit.sv" ]; then
    sources+=("$override/$unit.sv")
  else
    sources+=("$repo/rtl/core/$unit.sv")
  fi
done

status=0
for variant in $variants; do
  verilator --binary --timing -j "${JOBS:-8}" -Wno-fatal --top-module regs_tb -GVARIANT_B=$variant \
    -Mdir "$build/obj_$variant" "${sources[@]}" "$repo/tb/unit/regs/regs_tb.sv" \
    > "$build/build_$variant.log" 2>&1 \
    || { echo "FAIL: build of variant $variant, see $build/build_$variant.log"; exit 1; }
  log=$build/run_$variant.log
  timeout 300 "$build/obj_$variant/Vregs_tb" > "$log" 2>&1 || true
  if grep -q "^PASS" "$log"; then
    grep "^PASS" "$log"
  else
    echo "FAIL: variant $variant, see $log"
    grep -m 5 -E "ERROR|FAIL|Error" "$log" || tail -5 "$log"
    status=1
  fi
done

# counter pipeline against a reference model
verilator --binary --timing -j "${JOBS:-8}" -Wno-fatal --top-module counters_tb \
  -Mdir "$build/obj_counters" "${sources[@]}" "$repo/tb/unit/regs/counters_tb.sv" \
  > "$build/counters_build.log" 2>&1 \
  || { echo "FAIL: build of counters_tb, see $build/counters_build.log"; exit 1; }
timeout 300 "$build/obj_counters/Vcounters_tb" > "$build/counters.log" 2>&1 || true
if grep -q "^PASS" "$build/counters.log"; then
  grep "^PASS" "$build/counters.log"
else
  echo "FAIL: counter pipeline, see $build/counters.log"
  grep -m 5 -E "ERROR|FAIL|Error" "$build/counters.log" || tail -5 "$build/counters.log"
  status=1
fi

# four-state run in Icarus
iverilog -g2012 -o "$build/reset.vvp" -s reset_tb "${sources[@]}" "$repo/tb/unit/regs/reset_tb.sv" \
  > "$build/reset_build.log" 2>&1 \
  || { echo "FAIL: Icarus build, see $build/reset_build.log"; exit 1; }
timeout 120 vvp -n "$build/reset.vvp" > "$build/reset.log" 2>&1 || true
if grep -q "^PASS" "$build/reset.log"; then
  grep "^PASS" "$build/reset.log"
else
  echo "FAIL: four-state check, see $build/reset.log"
  grep -m 5 -E "ERROR|FAIL" "$build/reset.log" || tail -5 "$build/reset.log"
  status=1
fi
exit $status
