#!/bin/bash
# Release checks that run outside CI: release_check.sh NAME
set -euo pipefail
cd "$(dirname "$0")/.."
check=${1:?check name}
build=${BUILD_DIR:-$PWD/build}

# gate-level Verilog of one variant, from the synthesis that pnr uses
netlist_stage() {
  python3 scripts/cached.py --stage netlist-$1 --inputs "$build/synth-$1/antwren_$1.json" flow/netlist.sh -- \
    flow/netlist.sh $1 "$build/synth-$1"
}
netlist() {
  echo "$build/netlist-$1/antwren_$1_netlist.v"
}

case $check in
  coverage)
    BUILD_DIR=$build/coverage exec scripts/run_tb.sh --variant both --set full --coverage ;;
  netlist-smoke)
    netlist_stage A
    netlist_stage B
    export BUILD_DIR=$build/netlist-smoke
    scripts/run_tb.sh --variant A --set smoke --netlist "$(netlist A)" & first=$!
    a=0
    b=0
    scripts/run_tb.sh --variant B --set smoke --netlist "$(netlist B)" || b=$?
    wait $first || a=$?
    exit $((a || b)) ;;
  four-state)
    netlist_stage A
    netlist_stage B
    scripts/four_state.sh "$(netlist A)" "$build/four-state-A" & first=$!
    a=0
    b=0
    scripts/four_state.sh "$(netlist B)" "$build/four-state-B" || b=$?
    wait $first || a=$?
    exit $((a || b)) ;;
  rates)
    BUILD_DIR=$build/rates exec scripts/run_tb.sh --variant both --set rate ;;
  rates-stamps)
    BUILD_DIR=$build/rates-stamps exec scripts/run_tb.sh --variant both --set rate --stamps on ;;
  crossings)
    tests/cases/crossings/run.sh
    status=0

    # both variants on every seed, so that each image's mark routes are bounded
    for seed in ${SEEDS:-1 2 3 4}; do
      echo "seed $seed:"
      SEED=$seed python3 scripts/check_crossings.py || status=$?
    done
    exit $status ;;
  shell)
    tests/cases/shell/run.sh
    status=0

    # A against B, and every held cell in its region, on every seed
    for seed in ${SEEDS:-1 2 3 4}; do
      echo "seed $seed:"
      SEED=$seed python3 scripts/check_shell.py || status=$?
    done

    # every seed's image against release 1.0, whatever its timing
    images=()
    for variant in A B; do
      for seed in ${SEEDS:-1 2 3 4}; do
        run=$build/pnr-$variant-seed$seed
        images+=(--image "$run/routed.json" "$run/antwren_$variant.config")
      done
    done
    python3 scripts/check_shell.py --record constraints/shell_release_1.0.txt "${images[@]}" || status=$?
    exit $status ;;
  io-check)
    python3 scripts/check_constraints.py
    python3 scripts/check_io_budgets.py --self-test
    exec python3 scripts/check_io_budgets.py ;;
  *) echo "release_check.sh: unknown check $check" >&2; exit 2 ;;
esac
