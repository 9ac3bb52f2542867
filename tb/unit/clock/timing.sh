#!/bin/bash
# Out-of-context timing of the hardware clock: timing.sh [SEED ...]
#
# The clock runs on eth_tx_clk at 125 MHz, and the run fails below 167 MHz,
# a third over that, on any seed. The placer aims at 167 MHz.
set -uo pipefail
repo=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$repo/build/unit/clock}/timing
mkdir -p "$out"
export TMPDIR=/tmp
for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { echo "timing.sh: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

sources="$repo/rtl/common/antwren_pkg.sv $repo/rtl/common/cdc_sync.sv $repo/rtl/common/cdc_reset.sv
         $repo/rtl/common/cdc_handshake.sv $repo/rtl/top/hardware_clock.sv"
rm -f "$out/clock.json"
yosys -q -l "$out/synth.log" -p "
  read_slang --top hardware_clock $(echo $sources)
  synth_ecp5 -top hardware_clock -nowidelut -json $out/clock.json
  tee -q -o $out/utilization.txt stat
" > /dev/null || { echo "timing.sh: synthesis failed, see $out/synth.log"; echo "0 passed, 1 failed"; exit 1; }
grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD" "$out/utilization.txt"

seeds=${*:-1 2}
for seed in $seeds; do
  rm -f "$out/pnr_$seed.log"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 167 --seed $seed \
    --json "$out/clock.json" --log "$out/pnr_$seed.log" > /dev/null 2>&1 &
done
wait

python3 - "$out" $seeds <<'PY'
import os, re, sys
out, seeds = sys.argv[1], sys.argv[2:]
passed = failed = 0
for seed in seeds:
    path = f"{out}/pnr_{seed}.log"
    text = open(path).read() if os.path.exists(path) else ""
    clocks = dict(re.findall(r"Max frequency for clock\s+'(\S+)': ([0-9.]+) MHz", text))
    used = {kind: re.search(rf"{kind}:\s+(\d+)/", text) for kind in ("TRELLIS_COMB", "TRELLIS_FF")}
    eth = [float(v) for k, v in clocks.items() if "eth_tx_clk" in k]
    core = [float(v) for k, v in clocks.items() if "core_clk" in k]
    if len(eth) != 1 or len(core) != 1 or not all(used.values()):
        print(f"seed {seed}: no timing or utilization for both clocks in {path}: FAILS")
        failed += 1
        continue
    ok = eth[0] >= 167.0 and core[0] >= 125.0
    print(f"seed {seed}: eth_tx_clk {eth[0]:.1f} MHz, core_clk {core[0]:.1f} MHz, "
          f"{used['TRELLIS_COMB'].group(1)} LUT4, {used['TRELLIS_FF'].group(1)} FF: "
          f"{'meets' if ok else 'MISSES'} 167 and 125 MHz")
    passed += ok
    failed += not ok
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
PY
