#!/bin/bash
# Unit testbenches of every block, each in its own build folder
set -uo pipefail
cd "$(dirname "$0")/.."
root=${BUILD_DIR:-$PWD/build}/unit
mkdir -p "$root"

declare -A commands=(
  [store]="make -C tb/unit/store test BUILD=$root/store"
  [scheduler]="make -C tb/unit/scheduler test BUILD=$root/scheduler"
  [builder]="make -C tb/unit/builder test BUILD=$root/builder"
  [gather]="make -C tb/unit/gather test BUILD=$root/gather"
  [ingest]="env BUILD_DIR=$root/ingest tb/unit/ingest/run.sh"
  [regs]="env BUILD_DIR=$root/regs tb/unit/regs/run.sh"
  [link]="env BUILD_DIR=$root/link make -C tb/unit/link test BUILD=$root/link"
  [eth]="make -C tb/unit/eth test BUILD=$root/eth"
  [rx]="make -C tb/unit/rx test BUILD=$root/rx"
  [clock]="make -C tb/unit/clock test BUILD=$root/clock"
)

# run side by side, one log each
declare -A pids
for unit in "${!commands[@]}"; do
  ${commands[$unit]} > "$root/$unit.log" 2>&1 &
  pids[$unit]=$!
done

passed=0
failed=0
for unit in $(echo "${!pids[@]}" | tr ' ' '\n' | sort); do
  if wait "${pids[$unit]}"; then
    echo "PASS unit $unit"
    passed=$((passed + 1))
  else
    echo "FAIL unit $unit (log $root/$unit.log)"
    tail -20 "$root/$unit.log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
