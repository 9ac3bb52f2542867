#!/bin/bash
# Synthesis of one variant: synth.sh A|B
set -euo pipefail
cd "$(dirname "$0")/.."
. flow/sources.sh

variant=$1
case $variant in
  A) variant_b=0 ;;
  B) variant_b=1 ;;
  *) echo "synth.sh: variant must be A or B" >&2; exit 2 ;;
esac
out=${STAGE_DIR:?}
export TMPDIR=/tmp

# rtl_sources brings in the generated BUILD_ID package, so the commit must be known
python3 scripts/gen_build_id.py --print > /dev/null

# the black boxes carry the primitives' parameters, which read_slang needs
#
# The netlist carries DEL_VALUE 0 on every DELAYG, and nextpnr programs that
# over the mode's own figure. Unsetting it leaves SCLK_CENTERED its 39 taps.
primitives=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$out/synth.log" -p "
  read_slang -G VARIANT_B=$variant_b --top antwren_top $primitives $(rtl_sources | tr '\n' ' ')
  hierarchy -check -top antwren_top
  synth_ecp5 -top antwren_top -nowidelut
  setparam -unset DEL_VALUE t:DELAYG r:DEL_MODE=SCLK_CENTERED %i
  write_json $out/antwren_$variant.json
  tee -q -o $out/utilization.txt stat
"
grep -E "LUT4|TRELLIS_FF|DP16KD|PDPW16KD|TRELLIS_DPR16X4|MULT18X18D|CCU2C|EHXPLLL" "$out/utilization.txt" || true
