#!/bin/sh
# Top-level testbench: scripts/run_tb.sh --variant A|B|both --set short|full|selftest|rate|smoke|power_up
exec python3 "$(dirname "$0")/../tb/run_tb.py" "$@"
