#!/bin/bash
# Verilator lint of the whole design for one variant: lint.sh A|B
set -uo pipefail
cd "$(dirname "$0")/.."
. flow/sources.sh

case ${1:-} in
  A) variant_b=0 ;;
  B) variant_b=1 ;;
  *) echo "lint.sh: variant must be A or B" >&2; exit 2 ;;
esac
command -v verilator >/dev/null || { echo "lint.sh: verilator not found" >&2; exit 1; }
python3 scripts/gen_build_id.py --print > /dev/null || exit 1
primitives=$(find sim/ecp5 -name '*.sv' | LC_ALL=C sort)
[ -n "$primitives" ] || { echo "lint.sh: no primitive models in sim/ecp5" >&2; exit 1; }
package=$(echo "$primitives" | grep _pkg.sv)

# The primitive models are simulation code with their own checks, so only
# warnings in the RTL count. Verilator's own errors always fail.
log=$(mktemp)
verilator --lint-only -Wall -Wno-fatal --timing --timescale 1ns/1ps -GVARIANT_B=$variant_b \
  --top-module antwren_top flow/lint.vlt $package $(echo "$primitives" | grep -v _pkg.sv) \
  $(rtl_sources) > "$log" 2>&1
status=$?
rtl_warnings=$(grep -E '^%(Warning|Error)[-A-Z]*: rtl/' "$log")
errors=$(grep -E '^%Error' "$log")
if [ $status -ne 0 ] || [ -n "$rtl_warnings" ] || [ -n "$errors" ]; then
  grep -E -A4 '^%(Warning|Error)[-A-Z]*: rtl/|^%Error' "$log"
  echo "lint: variant $1 has findings" >&2
  rm -f "$log"
  exit 1
fi
rm -f "$log"
echo "lint: variant $1 clean"
