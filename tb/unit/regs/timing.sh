#!/bin/bash
# Out-of-context timing of the register block: timing.sh [SEED ...]
#
# The placer aims at 125 MHz, and the run fails if the block misses 125 MHz on
# any seed.
set -uo pipefail
repo=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$repo/build/unit/regs}/timing
mkdir -p "$out"
export TMPDIR=/tmp
for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { echo "timing.sh: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

build_id=$(python3 "$repo/scripts/gen_build_id.py" "$out/build_id/antwren_build_pkg.sv") \
  || { echo "timing.sh: BUILD_ID not generated"; echo "0 passed, 1 failed"; exit 1; }
sources="$repo/rtl/common/antwren_pkg.sv $build_id $repo/rtl/core/lut_fifo.sv $repo/rtl/core/counter_pipe.sv
         $repo/rtl/core/regs_counters.sv $repo/rtl/core/regs.sv"
rm -f "$out/regs.json"
yosys -q -l "$out/synth.log" -p "
  read_slang --top regs $(echo $sources)
  synth_ecp5 -top regs -nowidelut -json $out/regs.json
  tee -q -o $out/utilization.txt stat
" > /dev/null || { echo "timing.sh: synthesis failed, see $out/synth.log"; echo "0 passed, 1 failed"; exit 1; }
grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD|PDPW16KD|TRELLIS_DPR16X4" "$out/utilization.txt"

seeds=${*:-1 2}
for seed in $seeds; do
  rm -f "$out/pnr_$seed.log"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 125 --seed $seed \
    --json "$out/regs.json" --log "$out/pnr_$seed.log" > /dev/null 2>&1 &
done
wait

python3 - "$out" $seeds <<'PY'
import os, re, sys
out, seeds = sys.argv[1], sys.argv[2:]
passed = failed = 0
for seed in seeds:
    path = f"{out}/pnr_{seed}.log"
    text = open(path).read() if os.path.exists(path) else ""
    fmax = re.findall(r"Max frequency for clock\s+'\S+': ([0-9.]+) MHz", text)
    used = {kind: re.search(rf"{kind}:\s+(\d+)/", text) for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")}
    if not fmax or not all(used.values()):
        print(f"seed {seed}: no timing or utilization in {path}: FAILS")
        failed += 1
        continue
    figure = float(fmax[-1])
    ok = figure >= 125.0
    counts = ", ".join(f"{used[kind].group(1)} {label}" for kind, label in
                       (("TRELLIS_COMB", "LUT4"), ("TRELLIS_FF", "FF"), ("TRELLIS_RAMW", "RAMW"), ("DP16KD", "EBR")))
    print(f"seed {seed}: {figure:.1f} MHz, {counts}: {'meets' if ok else 'MISSES'} 125 MHz")
    passed += ok
    failed += not ok
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
PY
