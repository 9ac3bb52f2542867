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

OUT=$out VARIANT=$variant VARIANT_B=$variant_b PRIMITIVES=$primitives SOURCES=$(rtl_sources) \
  CONTROL_SET_LEAST=${CONTROL_SET_LEAST:-8} yosys -q -l "$out/synth.log" -c flow/synth.tcl
cat "$out/control_sets.txt"
grep -E "LUT4|TRELLIS_FF|DP16KD|PDPW16KD|TRELLIS_DPR16X4|MULT18X18D|CCU2C|EHXPLLL" "$out/utilization.txt" || true
