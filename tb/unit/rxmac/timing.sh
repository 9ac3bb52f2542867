#!/bin/bash
# Out-of-context timing of mac_rx and rx_parse on RXC: timing.sh [SEED ...]
#
# The IDDRX1F cells of rgmii_rx are left out, because nextpnr cannot place
# them out of context. The placer aims a third above 125 MHz, and the run
# fails if a unit misses 125 MHz on any seed, or if a falling-edge register
# of mac_rx has more than one LUT level before it.
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${BUILD_DIR:-/var/cache/antwren-build}/rxmac/timing
mkdir -p "$out"
export TMPDIR=/tmp
for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { echo "timing.sh: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

units="mac_rx rx_parse"
for unit in $units; do
  rm -f "$out/$unit.json"
  yosys -q -l "$out/synth_$unit.log" -p "
    read_slang --top $unit rtl/eth/$unit.sv
    synth_ecp5 -top $unit -nowidelut -json $out/$unit.json
    tee -q -o $out/utilization_$unit.txt stat
  " || { echo "timing.sh: synthesis of $unit failed"; echo "0 passed, 1 failed"; exit 1; }
done

# Each falling-edge flip-flop of the MAC has half a period, so none may take
# more than one LUT level after the IDDR outputs or a rising-edge register.
python3 - "$out/mac_rx.json" <<'PY' || { echo "0 passed, 1 failed"; exit 1; }
import json, sys
from functools import lru_cache
module = json.load(open(sys.argv[1]))["modules"]["mac_rx"]
cells = module["cells"]
driver = {bit: cell for name, cell in cells.items()
          for port, direction in cell["port_directions"].items() if direction == "output"
          for bit in cell["connections"][port] if isinstance(bit, int)}

@lru_cache(None)
def levels(bit):
    cell = driver.get(bit)
    if cell is None or cell["type"] != "LUT4":
        return 0
    return 1 + max([levels(b) for p in "ABCD" for b in cell["connections"][p] if isinstance(b, int)] or [0])

falling = [cell for cell in cells.values()
           if cell["type"] == "TRELLIS_FF" and cell["parameters"].get("CLKMUX") == "INV"]
worst = max([levels(b) for cell in falling for p in ("DI", "M", "CE", "LSR")
             for b in cell["connections"].get(p, []) if isinstance(b, int)] or [0])
print(f"mac_rx: {len(falling)} falling-edge flip-flops, at most {worst} LUT levels before them")
if not falling or worst > 1:
    print("timing.sh: a falling-edge flip-flop of mac_rx has more than one LUT level before it")
    sys.exit(1)
PY

cat > "$out/clocks.py" <<'PY'
ctx.addClock("clk", 167)
PY

seeds=${*:-1 2}
for unit in $units; do
  rm -f "$out"/pnr_${unit}_*.log
  for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed $seed \
      --json "$out/$unit.json" --pre-pack "$out/clocks.py" --log "$out/pnr_${unit}_$seed.log" > /dev/null 2>&1 &
  done
  wait
done

python3 - "$out" "$units" $seeds <<'PY'
import os, re, sys
out, units, seeds = sys.argv[1], sys.argv[2].split(), sys.argv[3:]
need = 125.0
passed = failed = 0
for unit in units:
    stat = open(f"{out}/utilization_{unit}.txt").read()
    cells = {name: int(count) for count, name in re.findall(r"(\d+)\s+(LUT4|CCU2C|TRELLIS_FF)\b", stat)}
    print(f"{unit}: {cells.get('LUT4', 0)} LUT4, {cells.get('CCU2C', 0)} CCU2C, "
          f"{cells.get('TRELLIS_FF', 0)} flip-flops after synthesis")
    for seed in seeds:
        log = f"{out}/pnr_{unit}_{seed}.log"
        text = open(log).read() if os.path.exists(log) else ""
        found = re.findall(r"Max frequency for clock\s+'clk': ([0-9.]+) MHz", text)
        comb = re.search(r"TRELLIS_COMB:\s+(\d+)/", text)
        ff = re.search(r"TRELLIS_FF:\s+(\d+)/", text)
        if not found or not comb or not ff:
            print(f"  seed {seed}: no result in {log}: FAILS")
            failed += 1
            continue
        mhz = float(found[-1])
        ok = mhz >= need
        print(f"  seed {seed}: {mhz:.1f} MHz, {comb.group(1)} LUT sites, {ff.group(1)} flip-flops: "
              f"{'meets' if ok else 'MISSES'} {need:g} MHz")
        passed += ok
        failed += not ok
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed or not passed else 0)
PY
