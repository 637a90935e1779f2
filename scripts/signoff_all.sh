#!/usr/bin/env bash
# Sign-off of both levels and the project's own target scripts, after make has built them
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff
mkdir -p "$out/own"
summary=$out/summary.txt
: > "$summary"
chan_results=build/fde_chan/results/ihp-sg13g2/fde_chan/base
top_results=build/fde_top/results/ihp-sg13g2/fde_top/base

# Runs one check into its log and records its verdict
check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/own/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$summary"
  else
    echo "FAIL $name ($((SECONDS - start)) s, $out/own/$name.log)" | tee -a "$summary"
    tail -5 "$out/own/$name.log"
  fi
}

# The partition first, since the top's levels check needs its whole run. Only SIGNOFF
# PASS counts; OPEN, with every failure on the pending list, is still a miss here.
check signoff_fde_chan bash -c "signoff run signoff/fde_chan.toml -j 6 --out $out/fde_chan > $out/fde_chan.log 2>&1; tail -1 $out/fde_chan.log; grep -q 'SIGNOFF PASS' $out/fde_chan.log"
check signoff_fde_top bash -c "signoff run signoff/fde_top.toml -j 6 --out $out/fde_top > $out/fde_top.log 2>&1; tail -1 $out/fde_top.log; grep -q 'SIGNOFF PASS' $out/fde_top.log"

# Scan chains of both levels
check scan_shift_chan scripts/scan_shift.sh chan $chan_results/6_final.odb
check scan_shift_top scripts/scan_shift.sh top $top_results/6_final.odb $chan_results/6_final.odb

# Four-state simulation after reset, on the RTL and on both final netlists
check xstate_rtl bash scripts/check_xstate.sh --out build/xstate/rtl
check xstate_gates bash scripts/check_xstate.sh --out build/xstate/gates --gates $top_results/6_final.v $chan_results/6_final.v

# Flat timing across the hierarchy
check flat_timing bash scripts/flat_timing.sh

# Targets that signoff does not measure
check estimator_latency python3 scripts/est_latency.py
check utilization python3 scripts/check_targets.py utilization --odb $chan_results/6_final.odb
check channels python3 scripts/check_targets.py channels --odb $top_results/6_final.odb
check ir_split python3 scripts/check_targets.py ir --chan $out/fde_chan --top $out/fde_top
for level in chan top; do
  results=$chan_results
  [ $level = top ] && results=$top_results
  check rc_$level python3 scripts/check_targets.py rc --level $level --odb $results/6_final.odb
  check grt_slack_$level python3 scripts/check_targets.py grt --level $level --grt $results/5_1_grt.odb --signoff $out/fde_$level
  check margins_$level python3 scripts/check_targets.py margins --level $level --grt $results/5_1_grt.odb --signoff $out/fde_$level
done

# Each target script fails on a damaged copy of its input
check selftest_xstate bash scripts/check_xstate.sh --selftest --out build/xstate/selftest --gates $top_results/6_final.v $chan_results/6_final.v
for target in utilization channels ir; do
  check selftest_$target python3 scripts/check_targets.py $target --selftest
done
for target in rc grt margins; do
  check selftest_$target python3 scripts/check_targets.py $target --level chan --selftest
done

passed=$(grep -c "^PASS" "$summary")
failed=$(grep -c "^FAIL" "$summary")
echo "$passed passed, $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
