#!/bin/bash
# Host link unit tests: run.sh [pattern|framer|loopback|phy|phy-ecp5 ...], all by default
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${BUILD_DIR:-/var/cache/antwren-build}/link/unit
mkdir -p "$out"
for tool in verilator python3; do
  command -v $tool >/dev/null || { echo "run.sh: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

tests=${*:-pattern framer loopback phy phy-ecp5}
common="rtl/common/cdc_sync.sv rtl/common/cdc_pulse.sv rtl/common/cdc_handshake.sv rtl/common/cdc_reset.sv
        rtl/common/async_fifo.sv rtl/common/reset_sync.sv"
protocol="rtl/link/link_protocol.sv rtl/link/link_receiver.sv rtl/link/link_rx_framer.sv
          rtl/link/link_rx_sequence.sv rtl/link/link_rx_buffer.sv rtl/link/link_train_detect.sv
          rtl/link/link_tx_sender.sv rtl/link/link_replay.sv rtl/link/link_crc32.sv rtl/link/link_skid.sv
          rtl/link/link_ram.sv sim/ecp5/DP16KD.sv"
phy="rtl/link/link_phy_rx.sv rtl/link/link_phy_tx.sv rtl/link/link_rx_align.sv rtl/link/link_reset.sv
     rtl/link/link_clock_start.sv"
vflags="--binary --timing -Wno-fatal -Wno-lint -Wno-style -j 0"
failed=0
passed=0

# build NAME TOP FILES...: a failed build leaves no binary behind
build() {
  local name=$1 top=$2
  shift 2
  rm -rf "$out/$name"
  verilator $vflags --top-module $top -Mdir "$out/$name" -o tb "$@" > "$out/${name}_build.log" 2>&1
}

result() {
  if grep -q "^[0-9]* passed, 0 failed" "$1" && ! grep -q "FAIL" "$1"; then
    passed=$((passed + 1)); echo "$2: passed"
  else
    failed=$((failed + 1)); echo "$2: FAILED (see $1)"
  fi
}

for test in $tests; do
  case $test in
    pattern)
      python3 tb/unit/link/pattern_check.py > "$out/pattern.log" 2>&1
      result "$out/pattern.log" pattern ;;
    framer)
      python3 tb/unit/link/framer_vectors.py "$out/framer_words.hex" "$out/framer_events.txt"
      build framer tb_link_framer tb/unit/link/tb_link_framer.sv rtl/link/link_rx_framer.sv rtl/link/link_crc32.sv
      "$out/framer/tb" +words="$out/framer_words.hex" +events="$out/framer_events.txt" > "$out/framer.log" 2>&1
      result "$out/framer.log" framer ;;
    loopback)
      build loopback tb_link_loopback tb/unit/link/tb_link_loopback.sv $protocol $common
      timeout 1800 "$out/loopback/tb" > "$out/loopback.log" 2>&1
      result "$out/loopback.log" loopback ;;
    phy)
      build phy tb_link_phy tb/unit/link/tb_link_phy.sv tb/unit/link/link_primitives.sv $phy $common
      timeout 1800 "$out/phy/tb" > "$out/phy.log" 2>&1
      result "$out/phy.log" phy ;;
    phy-ecp5)
      # the same test on the project's primitive models
      models=$(ls sim/ecp5/*.sv 2>/dev/null | grep -v _pkg.sv)
      [ -n "$models" ] || { echo "run.sh: no models in sim/ecp5"; failed=$((failed + 1)); continue; }
      build phy_ecp5 tb_link_phy tb/unit/link/tb_link_phy.sv $(ls sim/ecp5/*_pkg.sv 2>/dev/null) $models $phy $common
      timeout 1800 "$out/phy_ecp5/tb" > "$out/phy_ecp5.log" 2>&1
      result "$out/phy_ecp5.log" phy-ecp5 ;;
    *)
      echo "run.sh: unknown test $test"; failed=$((failed + 1)) ;;
  esac
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
