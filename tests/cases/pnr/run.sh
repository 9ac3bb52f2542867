#!/bin/bash
# Place-and-route wrapper cases: a stand-in nextpnr that stops in the strict legaliser, and one that finishes
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${BUILD_DIR:-build}/pnr-cases
rm -rf "$out"
mkdir -p "$out/bin"
out=$(cd "$out" && pwd)
failed=0

# stand-in nextpnr
# It writes the legaliser's line to the --log file and then either hangs or
# exits as a failed run would, so that pnr.sh stops before its reports.
cat > "$out/bin/nextpnr-ecp5" <<'STUB'
#!/bin/bash
while [ $# -gt 0 ]; do
  [ "$1" = "--log" ] && log=$2
  shift
done
echo "Info: Strict legalising 12 cells..." > "$log"
if [ "${STUB_HANG:-0}" = 1 ]; then
  exec sleep 600
fi
echo "ERROR: stand-in run ends here" >> "$log"
exit 3
STUB
chmod +x "$out/bin/nextpnr-ecp5"

run() {
  local name=$1 hang=$2 wanted=$3 text=$4
  mkdir -p "$out/$name"
  status=0
  STUB_HANG=$hang LEGALISE_LIMIT=5 STAGE_DIR="$out/$name" PATH="$out/bin:$PATH" \
    timeout 300 flow/pnr.sh A 1 "$out" > "$out/$name.log" 2>&1 || status=$?
  if [ "$status" != "$wanted" ]; then
    echo "FAIL $name: pnr.sh exited with $status, expected $wanted"; failed=$((failed + 1))
  elif ! grep -q -- "$text" "$out/$name.log"; then
    echo "FAIL $name: no line with '$text'"; failed=$((failed + 1))
  else
    echo "ok   $name: exit $status, '$text'"
  fi
}

run legaliser-stops 1 1 "did not finish in 5 s"
run nextpnr-fails 0 3 "nextpnr failed for variant A seed 1"

if [ "$failed" -ne 0 ]; then
  echo "pnr cases: $failed failed"
  exit 1
fi
echo "pnr cases: PASS"
