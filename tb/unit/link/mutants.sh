#!/bin/bash
# Plant faults into a copy of the link RTL and check that the loopback test
# catches each one: the four counterexamples of Protocol models and a timer
# that starts a replay twice.
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${BUILD_DIR:-/var/cache/antwren-build}/link/mutants
mkdir -p "$out"

# name|file|text|replacement
faults='ack_window|link_replay.sv|valid_ack <= window <= outstanding_q;|valid_ack <= !window[7];
empty_replay|link_replay.sv|assign start_by_request = apply && valid_ack && checked_request|assign start_by_request = apply && valid_ack \&\& (next != acked) \&\& checked_request
recovery_idle|link_tx_sender.sv|state     <= rx_recovering ? RUN : CONTROL;|state     <= CONTROL;
skip_acked|link_replay.sv|assign resend_after     = advance && behind ? checked_ack : resend;|assign resend_after     = resend;
double_timer|link_replay.sv|assign start_by_timer = timer_expired && !control_pending && !idle_due && !replay_event;|assign start_by_timer = timer_expired \&\& !control_pending;'

# Every fault must be caught. The both-in-recovery fault is caught only by
# the case in which both cores change their limits every few cycles.
expected_survivors=""

common="rtl/common/cdc_sync.sv rtl/common/cdc_pulse.sv rtl/common/cdc_handshake.sv rtl/common/cdc_reset.sv
        rtl/common/async_fifo.sv rtl/common/reset_sync.sv"
names=""
while IFS='|' read -r name file text replacement; do
  names="$names $name"
  rm -rf "$out/$name"
  mkdir -p "$out/$name/rtl"
  cp rtl/link/*.sv "$out/$name/rtl/"
  python3 - "$out/$name/rtl/$file" "$text" "$replacement" <<'PY' || { echo "$name: text not found" > "$out/$name/run.log"; continue; }
import sys
path, text, replacement = sys.argv[1], sys.argv[2], sys.argv[3].replace("\\&", "&")
source = open(path).read()
if text not in source:
    sys.exit(1)
open(path, "w").write(source.replace(text, replacement))
PY
  (
    cd "$out/$name"
    files=$(for f in link_protocol link_receiver link_rx_framer link_rx_sequence link_rx_buffer link_train_detect \
                       link_tx_sender link_replay link_crc32 link_skid link_ram; do echo rtl/$f.sv; done)
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_link_loopback -Mdir obj -o tb \
      "$OLDPWD/tb/unit/link/tb_link_loopback.sv" $files "$OLDPWD/sim/ecp5/DP16KD.sv" \
      $(for f in $common; do echo "$OLDPWD/$f"; done) > build.log 2>&1 \
      && timeout 1800 ./obj/tb > run.log 2>&1
  ) &
done <<< "$faults"
wait

caught=0
missed=0
for name in $names; do
  # a run that did not build or did not finish counts as neither
  if ! grep -q "^[0-9]* passed, [0-9]* failed" "$out/$name/run.log" 2>/dev/null; then
    result=broken
  elif grep -q "FAIL" "$out/$name/run.log"; then
    result=caught
  else
    result=missed
  fi
  case " $expected_survivors " in
    *" $name "*) expect=missed ;;
    *) expect=caught ;;
  esac
  echo "$name: $result (expected $expect)"
  if [ $result = $expect ]; then caught=$((caught + 1)); else missed=$((missed + 1)); fi
done
echo "$caught passed, $missed failed"
[ $missed -eq 0 ]
