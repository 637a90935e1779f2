#!/usr/bin/env bash
# Checks of every landing: function, partition through global placement, early sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

# Runs one check, logs it, and records its verdict
check() {
  local name=$1
  shift
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo pass > "build/ci/$name.result"
    echo "PASS $name"
  else
    echo fail > "build/ci/$name.result"
    echo "FAIL $name (build/ci/$name.log)"
    tail -20 "build/ci/$name.log"
  fi
}

# Fails when the command passes, for checks that must catch a bad input
check_fails() {
  ! "$@"
}

check setup make setup

# Function: lock, design, bench and mutants, then the estimator latency
(
  check function signoff run signoff/fde_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_function
  check chan_function signoff run signoff/fde_chan.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/ci_chan_function
  check est_latency python3 scripts/est_latency.py
  check model_self_check python3 model/fde_model.py --self-check
  check report_crossing_slip bash tests/sync_slip.sh
  check link_wait bash scripts/link_wait.sh --build build/link_wait
  check est_latency_bad_input check_fails python3 scripts/est_latency.py --spacing 2 --build build/est_latency_bad
) &
function_job=$!

# Partition through global placement, with the flow's own checks
chan_results=build/fde_chan/results/ihp-sg13g2/fde_chan/base
check chan_place make chan-place
check chan_early signoff run signoff/fde_chan.toml --early "$chan_results/3_3_place_gp.odb" --out build/signoff/ci_chan_early

# Legal placement and the partition's placed views, then the floorplan targets
check chan_views make chan-abstract-placed
check chan_floorplan python3 scripts/check_floorplan.py --level chan --odb "$chan_results/3_place.odb"
check chan_floorplan_bad_input python3 scripts/check_floorplan.py --level chan --odb "$chan_results/3_place.odb" \
  --selftest build/ci/selftest_chan

# Top level from its synthesized netlist
check top_synth make top-synth TOP_CHAN_VIEWS=build/fde_chan/abstract_placed
check top_early signoff run signoff/fde_top.toml --early build/fde_top/results/ihp-sg13g2/fde_top/base/1_2_yosys.v \
  -D chan_views=build/fde_chan/abstract_placed --out build/signoff/ci_top_early

wait "$function_job"

passed=$(grep -l pass build/ci/*.result | wc -l)
failed=$(grep -l fail build/ci/*.result | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
