#!/bin/bash
# Place, route and pack one variant: pnr.sh A|B SEED SYNTH_DIR
set -euo pipefail
cd "$(dirname "$0")/.."
variant=$1
seed=$2
netlist=$3/antwren_$variant.json
out=${STAGE_DIR:?}

rm -f "$out/pnr.log"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$netlist" --lpf constraints/antwren.lpf \
  --pre-place flow/floorplan.py --pre-route flow/keep_regions.py --pre-route flow/dump_placement.py \
  --placer static --seed "$seed" \
  --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" \
  --textcfg "$out/antwren_$variant.config" \
  --log "$out/pnr.log" &
nextpnr=$!

# legaliser watchdog
# nextpnr's strict legaliser searches without end for a cell that has no
# legal site left in its region, and logs nothing while it searches. A run
# whose log has stood at that step for LEGALISE_LIMIT seconds is stopped
# and fails.
limit=${LEGALISE_LIMIT:-2400}
while kill -0 "$nextpnr" 2>/dev/null; do
  sleep 30
  if [ -f "$out/pnr.log" ] && tail -n 1 "$out/pnr.log" | grep -q "Strict legalising" &&
     [ $(( $(date +%s) - $(stat -c %Y "$out/pnr.log") )) -gt "$limit" ]; then
    echo "pnr.sh: the strict legaliser of variant $variant seed $seed did not finish in $limit s" >&2
    kill "$nextpnr"
    wait "$nextpnr" || true
    exit 1
  fi
done
wait "$nextpnr" || status=$?

# the picture is for the run record only
python3 scripts/placement_png.py "$out/placement.csv" "$out/placement.png" || true

# nextpnr also fails on a missed clock, and timing.txt is kept for the seed
# table in that case too
python3 scripts/timing_summary.py "$out/pnr.log" "$out/routed.json" > "$out/timing.txt" || summary=$?
cat "$out/timing.txt"

# hold, which nextpnr does not time
python3 scripts/hold_check.py "$out/report.json" "$out/routed.json" > "$out/hold.txt" || hold=$?
cat "$out/hold.txt"
if [ "${status:-0}" -ne 0 ]; then
  echo "pnr.sh: nextpnr failed for variant $variant seed $seed" >&2
  exit "$status"
fi
if [ "${summary:-0}" -ne 0 ]; then
  echo "pnr.sh: timing summary failed for variant $variant seed $seed" >&2
  exit "$summary"
fi
if [ "${hold:-0}" -ne 0 ]; then
  echo "pnr.sh: hold check failed for variant $variant seed $seed" >&2
  exit "$hold"
fi

ecppack --compress "$out/antwren_$variant.config" "$out/antwren_$variant.bit"
