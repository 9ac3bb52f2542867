#!/bin/bash
# Crossing and hold check cases: each design is built and checked, and must pass or fail as expected
set -euo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/crossings
out=${BUILD_DIR:-build}/crossings-cases
mkdir -p "$out"
export TMPDIR=/tmp

for tool in yosys yosys-config nextpnr-ecp5; do
  command -v $tool >/dev/null || { echo "crossing cases: $tool not found" >&2; exit 1; }
done
primitives=$(yosys-config --datdir)/ecp5/cells_bb.v
library="rtl/common/antwren_pkg.sv $(ls rtl/common/*.sv | grep -v antwren_pkg | LC_ALL=C sort | tr '\n' ' ')"
failed=0

# expect NAME WANTED GOT TEXT LOG: exit status GOT must be WANTED and LOG must hold TEXT
expect() {
  if [ "$2" != "$3" ]; then
    echo "FAIL $1: check exited with $3, expected $2"; failed=$((failed + 1))
  elif [ -n "$4" ] && ! grep -q -- "$4" "$5"; then
    echo "FAIL $1: no line with '$4'"; failed=$((failed + 1))
  else
    echo "ok   $1: exit $3${4:+, '$4'}"
  fi
}

build() {
  local name=$1
  yosys -q -l "$out/$name.synth.log" -p "
    read_slang --top crossings_$name $primitives $library $cases/case_clocks.sv $cases/$name.sv
    hierarchy -check -top crossings_$name
    synth_ecp5 -top crossings_$name -nowidelut -json $out/$name.json
  "
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 \
    --json "$out/$name.json" --lpf $cases/crossings.lpf \
    --report "$out/$name.report.json" --detailed-timing-report \
    --write "$out/$name.routed.json" --log "$out/$name.pnr.log" >/dev/null 2>&1 ||
    { echo "crossing cases: nextpnr failed on $name, see $out/$name.pnr.log" >&2; exit 1; }
}

# check NAME LIST RECONVERGENCE ARGS: the check against LIST.csv and RECONVERGENCE.reconvergence.csv
check() {
  local name=$1 list=$2 reconvergence=$3
  shift 3
  status=0
  python3 scripts/check_crossings.py "$@" --list "$cases/$list.csv" \
    --reconvergence "$cases/$reconvergence.reconvergence.csv" --lpf $cases/crossings.lpf \
    > "$out/$name.check.txt" 2>&1 || status=$?
}

for name in good raw gray_lut none pin pin_raw reconverge stamps; do
  build $name
done

check good good good "$out/good.routed.json" --report "$out/good.report.json" --synth "$out/good.json"
expect good 0 $status "0 failures" "$out/good.check.txt"
check raw raw none "$out/raw.routed.json" --report "$out/raw.report.json" --synth "$out/raw.json"
expect raw 1 $status "takes core_clk without a synchronizer" "$out/raw.check.txt"
check gray_lut gray_lut none "$out/gray_lut.routed.json" --report "$out/gray_lut.report.json" --synth "$out/gray_lut.json"
expect gray_lut 1 $status "logic before the first stage" "$out/gray_lut.check.txt"
check none none none "$out/none.routed.json" --report "$out/none.report.json" --synth "$out/none.json"
expect none 1 $status "no crossings found" "$out/none.check.txt"

check pin pin none "$out/pin.routed.json" --report "$out/pin.report.json" --synth "$out/pin.json"
expect pin 0 $status "0 failures" "$out/pin.check.txt"
expect pin-row 0 $status "^pin_sync  *async  *core_clk  *two-flop  *1 .*pass$" "$out/pin.check.txt"
check pin-raw pin_raw none "$out/pin_raw.routed.json" --report "$out/pin_raw.report.json" --synth "$out/pin_raw.json"
expect pin-raw 1 $status "takes async without a synchronizer" "$out/pin-raw.check.txt"
check pin-unlisted pin_raw none "$out/pin.routed.json" --report "$out/pin.report.json" --synth "$out/pin.json"
expect pin-unlisted 1 $status "pin_sync (async to core_clk): not in the crossing list" "$out/pin-unlisted.check.txt"
check pin-lost pin none "$out/pin_raw.routed.json" --report "$out/pin_raw.report.json" --synth "$out/pin_raw.json"
expect pin-lost 1 $status "pin_sync (async to core_clk): listed but not found" "$out/pin-lost.check.txt"

check reconverge reconverge none "$out/reconverge.routed.json" --report "$out/reconverge.report.json" \
  --synth "$out/reconverge.json"
expect reconverge 1 $status "reconvergence of high_sync low_sync (core_clk to eth_tx_clk) .*neither listed nor one Gray bus" \
  "$out/reconverge.check.txt"
check reconverge-listed reconverge reconverge "$out/reconverge.routed.json" --report "$out/reconverge.report.json" \
  --synth "$out/reconverge.json"
expect reconverge-listed 0 $status "0 failures" "$out/reconverge-listed.check.txt"
check reconverge-lost good reconverge_lost "$out/good.routed.json" --report "$out/good.report.json" \
  --synth "$out/good.json"
expect reconverge-lost 1 $status "reconvergence high_sync low_sync (core_clk to eth_tx_clk): listed but not found" \
  "$out/reconverge-lost.check.txt"
head -c 40 $cases/good.reconvergence.csv > "$out/cut.reconvergence.csv"
status=0
python3 scripts/check_crossings.py "$out/good.routed.json" --report "$out/good.report.json" --synth "$out/good.json" \
  --list $cases/good.csv --reconvergence "$out/cut.reconvergence.csv" --lpf $cases/crossings.lpf \
  > "$out/reconverge-cut.check.txt" 2>&1 || status=$?
expect reconverge-cut 2 $status "malformed" "$out/reconverge-cut.check.txt"

# Routed delays twenty times longer put the bounded crossings of the good
# design over their bounds.
python3 - "$out/good.report.json" "$out/slow.report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
for net in report["detailed_net_timings"]:
    for endpoint in net["endpoints"]:
        endpoint["delay"] = [20 * d for d in endpoint["delay"]]
json.dump(report, open(sys.argv[2], "w"))
PY
check slow good good "$out/good.routed.json" --report "$out/slow.report.json" --synth "$out/good.json"
expect slow 1 $status "over the bound" "$out/slow.check.txt"

# A bound in nanoseconds, as the receive stamps' marks have, holds on this
# routing when it is loose and fails when it is shorter than the route.
check mark-loose mark_loose good "$out/good.routed.json" --report "$out/good.report.json" --synth "$out/good.json"
expect mark-loose 0 $status "0 failures" "$out/mark-loose.check.txt"
check mark-tight mark_tight good "$out/good.routed.json" --report "$out/good.report.json" --synth "$out/good.json"
expect mark-tight 1 $status "level_sync (rxc to core_clk): routed delay .* over the bound of 0.05 ns" \
  "$out/mark-tight.check.txt"

# The receive mark as a Gray pair with its bound in nanoseconds, and a stamp
# FIFO whose block RAM is in the 36-bit mode, where the DIB pins are written
# on CLKA.
check stamps stamps stamps "$out/stamps.routed.json" --report "$out/stamps.report.json" --synth "$out/stamps.json"
expect stamps 0 $status "0 failures" "$out/stamps.check.txt"
expect stamps-memory 0 $status "^stamps.memory  *eth_tx_clk  *core_clk  *memory  *72 .*pass$" "$out/stamps.check.txt"
expect stamps-mark 0 $status "^mark_sync  *rxc  *eth_tx_clk  *gray  *2  .* 1.50 .*pass$" "$out/stamps.check.txt"
check stamps-unlisted stamps_unlisted stamps "$out/stamps.routed.json" --report "$out/stamps.report.json" \
  --synth "$out/stamps.json"
expect stamps-unlisted 1 $status "stamps.memory (eth_tx_clk to core_clk): not in the crossing list" \
  "$out/stamps-unlisted.check.txt"
check mark-over mark_over stamps "$out/stamps.routed.json" --report "$out/stamps.report.json" --synth "$out/stamps.json"
expect mark-over 1 $status "mark_sync (rxc to eth_tx_clk): routed delay .* over the bound of 0.05 ns" \
  "$out/mark-over.check.txt"

check unlisted none good "$out/good.routed.json" --report "$out/good.report.json" --synth "$out/good.json"
expect unlisted 1 $status "not in the crossing list" "$out/unlisted.check.txt"
check no-report good good "$out/good.routed.json" --synth "$out/good.json"
expect no-report 1 $status "no timing report" "$out/no-report.check.txt"
head -c 100000 "$out/good.routed.json" > "$out/broken.routed.json"
check broken good good "$out/broken.routed.json" --report "$out/good.report.json"
expect broken 2 $status "not valid JSON" "$out/broken.check.txt"

# The hold check on the same routing: it passes with the assumed skew and
# fails with a skew of 1 ns or a report cut short.
hold() {
  local name=$1
  shift
  status=0
  python3 scripts/hold_check.py "$@" > "$out/$name.check.txt" 2>&1 || status=$?
}
hold hold "$out/good.report.json" "$out/good.routed.json"
expect hold 0 $status "hold: PASS" "$out/hold.check.txt"
hold hold-skew "$out/good.report.json" "$out/good.routed.json" --skew 1.0
expect hold-skew 1 $status "hold: FAIL" "$out/hold-skew.check.txt"
head -c 100000 "$out/good.report.json" > "$out/broken.report.json"
hold hold-broken "$out/broken.report.json" "$out/good.routed.json"
expect hold-broken 2 $status "not valid JSON" "$out/hold-broken.check.txt"

echo "crossing cases: $failed failed"
[ $failed -eq 0 ]
