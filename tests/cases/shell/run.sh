#!/bin/bash
# Shell check cases: a small two-image design and altered copies of its results, each with its expected outcome
set -euo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/shell
out=${BUILD_DIR:-build}/shell-cases
mkdir -p "$out"
export TMPDIR=/tmp

for tool in yosys yosys-config nextpnr-ecp5; do
  command -v $tool >/dev/null || { echo "shell cases: $tool not found" >&2; exit 1; }
done
primitives=$(yosys-config --datdir)/ecp5/cells_bb.v
failed=0

# expect NAME WANTED GOT TEXT LOG: exit status GOT must be WANTED and LOG must hold TEXT
expect() {
  if [ "$2" != "$3" ]; then
    echo "FAIL $1: check exited with $3, expected $2"; failed=$((failed + 1))
  elif ! grep -q -- "$4" "$5"; then
    echo "FAIL $1: no line with '$4'"; failed=$((failed + 1))
  else
    echo "ok   $1: exit $3, '$4'"
  fi
}

# build NAME VARIANT_B FABRIC_CAPTURE CENTERED [NEXTPNR_ARGS]
build() {
  local name=$1 variant_b=$2 fabric=$3 centered=$4
  shift 4
  yosys -q -l "$out/$name.synth.log" -p "
    read_slang -G VARIANT_B=$variant_b -G FABRIC_CAPTURE=$fabric -G CENTERED=$centered --top shell_case \
      $primitives $cases/shell_case.sv
    hierarchy -check -top shell_case
    synth_ecp5 -top shell_case -json $out/$name.json
  "
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 --placer static \
    --json "$out/$name.json" --lpf $cases/shell.lpf --pre-place $cases/floorplan.py "$@" \
    --write "$out/$name.routed.json" --textcfg "$out/$name.config" --log "$out/$name.pnr.log" \
    >"$out/$name.pnr.out" 2>&1 ||
    { echo "shell cases: nextpnr failed on $name, see $out/$name.pnr.log and $out/$name.pnr.out" >&2; exit 1; }
}

# check NAME FIRST SECOND [ARGS]: the check on two builds, ARGS override the inputs
check() {
  local name=$1 first=$2 second=$3
  shift 3
  status=0
  python3 scripts/check_shell.py --routed "$out/$first.routed.json" "$out/$second.routed.json" \
    --config "$out/$first.config" "$out/$second.config" --synth "$out/$first.json" "$out/$second.json" \
    --lpf $cases/shell.lpf --floorplan $cases/floorplan.py "$@" > "$out/$name.check.txt" 2>&1 || status=$?
}

build a 0 0 0
build b 1 0 0
build fabric 1 1 0
build centered 0 0 1
build strayed 0 0 0 --pre-route $cases/push_out.py
build kept 0 0 0 --pre-route $cases/push_out.py --pre-route flow/keep_regions.py

check same a b
expect same 0 $status "shell: PASS" "$out/same.check.txt"

# one receive delay of image B set a tap longer
sed '0,/DELAY.DEL_VALUE 1000000/s//DELAY.DEL_VALUE 1000001/' "$out/b.config" > "$out/delay.config"
cmp -s "$out/b.config" "$out/delay.config" && { echo "shell cases: no link receive delay found in b.config" >&2; exit 1; }
check delay a b --config "$out/a.config" "$out/delay.config"
expect delay 1 $status "differs: A has word: IOLOGIC.\.DELAY.DEL_VALUE 1000000" "$out/delay.check.txt"

check fabric a fabric
expect fabric 1 $status "B: input rgmii_rxd\[0\] reaches the fabric before a register" "$out/fabric.check.txt"
check centered centered centered
expect centered 1 $status "rgmii_rxd\[0\] delay is 0 taps, but .* asks for 39 (SCLK_CENTERED)" "$out/centered.check.txt"

python3 - "$out/b.routed.json" "$out" <<'PY'
import json, sys
source, out = sys.argv[1], sys.argv[2]
netlist = json.load(open(source))
cells = next(iter(netlist["modules"].values()))["cells"]
cells["link_pll"]["attributes"]["NEXTPNR_BEL"] = "X2/Y4/EHXPLL_UL"
json.dump(netlist, open(f"{out}/moved.routed.json", "w"))
netlist = json.load(open(source))
cells = next(iter(netlist["modules"].values()))["cells"]
pin = cells["rgmii_txd[0]$tr_io"]["connections"]
pin["I"], pin["IOLDO"] = pin["IOLDO"], []
json.dump(netlist, open(f"{out}/output.routed.json", "w"))
netlist = json.load(open(source))
cells = next(iter(netlist["modules"].values()))["cells"]
carry = sorted(n for n, c in cells.items() if n.startswith("core.regs.") and c["parameters"].get("MODE") == "CCU2")
if not carry:
    sys.exit("shell cases: no carry cell of core.regs. in " + source)
site = cells[carry[0]]["attributes"]["NEXTPNR_BEL"]
cells[carry[0]]["attributes"]["NEXTPNR_BEL"] = "X100/Y80/" + site.split("/", 2)[2]
json.dump(netlist, open(f"{out}/region.routed.json", "w"))
PY
check moved a b --routed "$out/a.routed.json" "$out/moved.routed.json"
expect moved 1 $status "link_pll site differ: A X1/Y4/EHXPLL_UL, B X2/Y4/EHXPLL_UL" "$out/moved.check.txt"
check output a b --routed "$out/a.routed.json" "$out/output.routed.json"
expect output 1 $status "B: output rgmii_txd\[0\] is driven from the fabric" "$out/output.check.txt"

check region a b --routed "$out/a.routed.json" "$out/region.routed.json"
expect region 1 $status "B: core.regs..* (TRELLIS_COMB) at X100/Y80 is outside case_regs" "$out/region.check.txt"

# a held flip-flop moved out after placement, as the placer's refinement can,
# and the pre-route hook of the full flow putting it back
check strayed a strayed
expect strayed 1 $status "B: core.regs.sample.* (TRELLIS_FF) at X43/Y.* is outside case_regs" "$out/strayed.check.txt"
expect kept-moved 0 0 "keep_regions: 1 of .* held cells moved back into their regions" "$out/kept.pnr.out"
check kept a kept
expect kept 0 $status "shell: PASS" "$out/kept.check.txt"
sed "s/^CLUSTER_MEMBERS = /UNUSED = /" $cases/floorplan.py > "$out/loose.floorplan.py"
check loose a b --floorplan "$out/loose.floorplan.py"
expect loose 2 $status "sets no CLUSTER_MEMBERS" "$out/loose.check.txt"

check missing a b --config "$out/a.config" "$out/none.config"
expect missing 2 $status "cannot read configuration" "$out/missing.check.txt"
{ head -n 20 "$out/b.config"; echo "garbage line"; } > "$out/cut.config"
check cut a b --config "$out/a.config" "$out/cut.config"
expect cut 2 $status "line 21 not understood" "$out/cut.check.txt"
grep -v "rgmii_txc" $cases/shell.lpf > "$out/short.lpf"
check short a b --lpf "$out/short.lpf"
expect short 2 $status "has no pin matching rgmii_txc" "$out/short.check.txt"

# record NAME [ARGS]: the check in record mode, ARGS name the record and images
record() {
  local name=$1
  shift
  status=0
  python3 scripts/check_shell.py "$@" > "$out/$name.check.txt" 2>&1 || status=$?
}

# images a and b as a release's record, then edited images compared with it
record record-write --write-record "$out/record.txt" --commit case --seed 1 \
  --routed "$out/a.routed.json" "$out/b.routed.json" --config "$out/a.config" "$out/b.config"
expect record-write 0 $status "record: .* entries written" "$out/record-write.check.txt"
record record-disagree --write-record "$out/disagree.txt" --commit case --seed 1 \
  --routed "$out/a.routed.json" "$out/fabric.routed.json" --config "$out/a.config" "$out/fabric.config"
expect record-disagree 1 $status "record: not written" "$out/record-disagree.check.txt"

record record-same --record "$out/record.txt" --image "$out/a.routed.json" "$out/a.config" \
  --image "$out/b.routed.json" "$out/b.config"
expect record-same 0 $status "shell record: PASS" "$out/record-same.check.txt"

python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1]

def edit(name, change):
    netlist = json.load(open(f"{out}/b.routed.json"))
    cells = next(iter(netlist["modules"].values()))["cells"]
    change(cells)
    json.dump(netlist, open(f"{out}/{name}.routed.json", "w"))

def lane_delay(cells):
    site = cells["link_rx_data_p[0]$tr_io"]["attributes"]["NEXTPNR_BEL"].replace("PIO", "SIOLOGIC")
    logic = next(c for c in cells.values() if c["attributes"].get("NEXTPNR_BEL") == site)
    taps = logic["parameters"]["DELAY.DEL_VALUE"]
    logic["parameters"]["DELAY.DEL_VALUE"] = format(int(taps, 2) + 1, f"0{len(taps)}b")

def pll_phase(cells):
    cells["link_pll"]["parameters"]["CLKOP_CPHASE"] = format(4, "032b")

edit("lane-delay", lane_delay)
edit("pll-phase", pll_phase)
PY
record record-lane-delay --record "$out/record.txt" --image "$out/lane-delay.routed.json" "$out/b.config"
expect record-lane-delay 1 $status "delay link_rx_data_p\[0\] differs: the record has 64, the image has 65" \
  "$out/record-lane-delay.check.txt"
record record-lane-config --record "$out/record.txt" --image "$out/b.routed.json" "$out/delay.config"
expect record-lane-config 1 $status \
  "differs: the record has word: IOLOGIC.\.DELAY.DEL_VALUE 1000000, the image has word: IOLOGIC.\.DELAY.DEL_VALUE 1000001" \
  "$out/record-lane-config.check.txt"
record record-pll-phase --record "$out/record.txt" --image "$out/pll-phase.routed.json" "$out/b.config"
expect record-pll-phase 1 $status \
  "site X1/Y4/EHXPLL_UL differs: the record has EHXPLLL CLKOP_CPHASE 0*11, the image has EHXPLLL CLKOP_CPHASE 0*100" \
  "$out/record-pll-phase.check.txt"

# the link PLL's output divider, 4 and so 3 in the bitstream, set to 5
sed '0,/word: CLKOP_DIV 0000011/s//word: CLKOP_DIV 0000100/' "$out/b.config" > "$out/pll-divider.config"
cmp -s "$out/b.config" "$out/pll-divider.config" && { echo "shell cases: no link PLL divider found in b.config" >&2; exit 1; }
record record-pll-divider --record "$out/record.txt" --image "$out/b.routed.json" "$out/pll-divider.config"
expect record-pll-divider 1 $status \
  "differs: the record has word: CLKOP_DIV 0000011, the image has word: CLKOP_DIV 0000100" \
  "$out/record-pll-divider.check.txt"

# a delay joined to its IOLOGIC in the routing tile beside the pin, as link lane 3's is in the full design
{ cat "$out/b.config"; printf '.tile MIB_R22C0:MIB_CIB_LR\narc: N2_JDIC N2_INDDC_IOLOGIC\n'; } > "$out/lane-arc.config"
check lane-arc a b --config "$out/a.config" "$out/lane-arc.config"
expect lane-arc 1 $status "MIB_R22C0:MIB_CIB_LR is set in B only" "$out/lane-arc.check.txt"
record record-lane-arc --record "$out/record.txt" --image "$out/b.routed.json" "$out/lane-arc.config"
expect record-lane-arc 1 $status "tile MIB_R22C0:MIB_CIB_LR is in the image only: arc: N2_JDIC N2_INDDC_IOLOGIC" \
  "$out/record-lane-arc.check.txt"

record record-moved --record "$out/record.txt" --image "$out/moved.routed.json" "$out/b.config"
expect record-moved 1 $status "site X2/Y4/EHXPLL_UL is in the image only" "$out/record-moved.check.txt"
record record-fabric --record "$out/record.txt" --image "$out/fabric.routed.json" "$out/fabric.config"
expect record-fabric 1 $status "register rgmii_rxd\[0\] differs: .*the image has input outside its IOLOGIC" \
  "$out/record-fabric.check.txt"
record record-output --record "$out/record.txt" --image "$out/output.routed.json" "$out/b.config"
expect record-output 1 $status "register rgmii_txd\[0\] differs: .*the image has output outside its IOLOGIC" \
  "$out/record-output.check.txt"

# missing or broken inputs
record record-no-image --record "$out/record.txt" --image "$out/a.routed.json" "$out/a.config" \
  --image "$out/none.routed.json" "$out/none.config"
expect record-no-image 2 $status "cannot read routed netlist" "$out/record-no-image.check.txt"
record record-no-record --record "$out/none.txt" --image "$out/a.routed.json" "$out/a.config"
expect record-no-record 2 $status "cannot read record" "$out/record-no-record.check.txt"
grep -v "^clock " "$out/record.txt" > "$out/no-clock.txt"
record record-no-section --record "$out/no-clock.txt" --image "$out/a.routed.json" "$out/a.config"
expect record-no-section 2 $status "has no clock entries" "$out/record-no-section.check.txt"
sed 's/^delay link_rx_data_p\[0\] 64$/delay link_rx_data_p[0] 65/' "$out/record.txt" > "$out/hand.txt"
cmp -s "$out/record.txt" "$out/hand.txt" && { echo "shell cases: no lane delay found in record.txt" >&2; exit 1; }
record record-hand-edit --record "$out/hand.txt" --image "$out/lane-delay.routed.json" "$out/b.config"
expect record-hand-edit 2 $status "does not match its digest" "$out/record-hand-edit.check.txt"

# the committed record of release 1.0 reads whole
status=0
python3 -c "import sys; sys.path.insert(0, 'scripts'); import check_shell as c
print('committed:', c.count_kinds(c.read_record('constraints/shell_release_1.0.txt')))" \
  > "$out/record-committed.check.txt" 2>&1 || status=$?
expect record-committed 0 $status "committed: device 1, tile" "$out/record-committed.check.txt"

echo "shell cases: $failed failed"
[ $failed -eq 0 ]
