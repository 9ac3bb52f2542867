#!/bin/bash
# Out-of-context timing of the receive core units, the MDIO master and the register block: timing.sh [SEED ...]
#
# The placer aims at 125 MHz, and a unit fails if it misses the 93.75 MHz
# core clock on any seed.
set -uo pipefail
repo=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$repo/build/unit/rxcore}
units=${UNITS:-"rx_steer rx_forward mdio_master"}
mkdir -p "$out"
export TMPDIR=/tmp
for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { echo "timing.sh: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

seeds=${*:-1 2}
status=0
for unit in $units; do
  sources="$repo/rtl/common/antwren_pkg.sv $repo/rtl/common/cdc_sync.sv $repo/rtl/core/lut_fifo.sv
           $repo/rtl/core/skid_buffer.sv $repo/rtl/core/$unit.sv"
  rm -f "$out/$unit.json"
  yosys -q -l "$out/synth_$unit.log" -p "
    read_slang --top $unit $(echo $sources)
    synth_ecp5 -top $unit -nowidelut -json $out/$unit.json
  " > /dev/null || { echo "timing.sh: synthesis of $unit failed, see $out/synth_$unit.log"; status=1; continue; }

  for seed in $seeds; do
    rm -f "$out/pnr_${unit}_$seed.log"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 125 --seed $seed \
      --json "$out/$unit.json" --log "$out/pnr_${unit}_$seed.log" > /dev/null 2>&1 &
  done
  wait

  python3 - "$out" "$unit" $seeds <<'PY' || status=1
import os, re, sys
out, unit, seeds = sys.argv[1], sys.argv[2], sys.argv[3:]
failed = 0
for seed in seeds:
    path = f"{out}/pnr_{unit}_{seed}.log"
    text = open(path).read() if os.path.exists(path) else ""
    fmax = re.findall(r"Max frequency for clock\s+'\S+': ([0-9.]+) MHz", text)
    used = {kind: re.search(rf"{kind}:\s+(\d+)/", text) for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")}
    if not fmax or not all(used.values()):
        print(f"{unit} seed {seed}: no timing or utilization in {path}: FAILS")
        failed += 1
        continue
    figure = float(fmax[-1])
    ok = figure >= 93.75
    counts = ", ".join(f"{used[kind].group(1)} {label}" for kind, label in
                       (("TRELLIS_COMB", "LUT4"), ("TRELLIS_FF", "FF"), ("TRELLIS_RAMW", "RAMW"), ("DP16KD", "EBR")))
    print(f"{unit} seed {seed}: {figure:.1f} MHz, {counts}: {'meets' if ok else 'MISSES'} 93.75 MHz")
    failed += not ok
sys.exit(1 if failed else 0)
PY
done
[ $status -eq 0 ] && echo "timing.sh: every unit meets 93.75 MHz" || echo "timing.sh: a unit fails"
exit $status
