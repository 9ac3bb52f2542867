#!/bin/bash
# Four-state run of a synthesized netlist in Icarus: four_state.sh NETLIST OUT_DIR [PLUSARGS]
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=$1
out=$2
shift 2
mkdir -p "$out"
if [ ! -f "$netlist" ]; then
  echo "four_state.sh: $netlist is missing" >&2
  exit 1
fi

# Yosys's logic cell models are read where they lie. cells_sim.v itself is
# left out, because its DP16KD is only a black box and Icarus takes no second
# definition of a module.
cells=$(yosys-config --datdir)/ecp5
sources="$cells/common_sim.vh $cells/ccu2c_sim.vh tb/netlist/DP16KD.v tb/netlist/TBUF.v tb/four_state/ecp5_models.v $netlist tb/four_state/four_state_tb.v"
image=$out/four_state.vvp

# the compile alone takes several minutes, so an image whose sources have
# the same content is kept (tb/netlist/DP16KD.v includes the RAM model)
digest=$(sha256sum $sources sim/ecp5/DP16KD.sv | sha256sum | cut -d' ' -f1)
if [ ! -f "$image" ] || [ "$(cat "$image.sources" 2>/dev/null)" != "$digest" ]; then
  rm -f "$image" "$image.sources"
  iverilog -g2012 -DNO_INCLUDES -s four_state_tb -o "$image" $sources 2>&1 | tee "$out/compile.log"
  test -f "$image"
  echo "$digest" > "$image.sources"
fi

status=0
timeout 3600 vvp -n "$image" "$@" > "$out/four_state.log" 2>&1 || status=$?
grep -v "^VCD\|^$" "$out/four_state.log" | tail -25
if [ $status -ne 0 ]; then
  echo "four_state.sh: vvp ended with status $status" >&2
  exit 1
fi
grep -q "^FOUR-STATE PASS" "$out/four_state.log"
