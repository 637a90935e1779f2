#!/usr/bin/env bash
# Sign-off of both levels and the project's own target scripts: 'chan' while the top is still being built, then 'top'
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: $0 chan|top [--dry-run]"
stage=""
dry_run=0
while [ $# -gt 0 ]; do
  case $1 in
    chan|top) stage=$1; shift ;;
    --dry-run) dry_run=1; shift ;;
    -h|--help)
      echo "$usage"
      echo "  --dry-run  print each check's command line and run nothing"
      exit 0
      ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
if [ -z "$stage" ]; then
  echo "$usage" >&2
  exit 2
fi

out=build/signoff
summary=$out/summary.txt
chan_work=${CHAN_WORK:-build/fde_chan}
top_work=${TOP_WORK:-build/fde_top}
chan_results=$chan_work/results/ihp-sg13g2/fde_chan/base
top_results=$top_work/results/ihp-sg13g2/fde_top/base
[ $dry_run = 1 ] || mkdir -p "$out/own"

# Runs one check into its log and records its verdict
check() {
  local name=$1
  shift
  if [ $dry_run = 1 ]; then
    if [ "$1" = signoff_level ]; then
      echo "$name: $("$@")"
    else
      echo "$name: $*"
    fi
    return
  fi
  local start=$SECONDS
  if "$@" > "$out/own/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$summary"
  else
    echo "FAIL $name ($((SECONDS - start)) s, $out/own/$name.log)" | tee -a "$summary"
    tail -5 "$out/own/$name.log"
  fi
}

# Only SIGNOFF PASS counts; OPEN, with every failure on the pending list, is still a miss here.
# The run writes its figures to runs/signoff.csv, which is committed with the run's record.
signoff_level() {
  local level=$1
  shift
  local command=(signoff run signoff/$level.toml -j 6 --record "$@" --out $out/$level)
  if [ $dry_run = 1 ]; then
    echo "${command[*]} > $out/$level.log"
    return
  fi
  "${command[@]}" > $out/$level.log 2>&1
  tail -1 $out/$level.log
  grep -q 'SIGNOFF PASS' $out/$level.log
}

# The partition, as soon as it is routed
if [ "$stage" = chan ]; then
  [ $dry_run = 1 ] || : > "$summary"
  check signoff_fde_chan signoff_level fde_chan -D chan_work=$chan_work
  check scan_shift_chan scripts/scan_shift.sh chan $chan_results/6_final.odb
  check utilization python3 scripts/check_targets.py utilization --odb $chan_results/6_final.odb
  check rc_chan python3 scripts/check_targets.py rc --level chan --odb $chan_results/6_final.odb
  check abstract_compare make --no-print-directory abstract-compare CHAN_WORK=$chan_work
  exit 0
fi

# The top, once the partition's own run has ended, since its levels check reads that run
if [ $dry_run = 0 ] && ! grep -q "signoff_fde_chan" "$summary" 2>/dev/null; then
  echo "no partition sign-off in $summary: run '$0 chan' first" | tee -a "$summary"
  exit 1
fi

# Scripts that need only the layouts run beside the top's sign-off
(
  check scan_shift_top scripts/scan_shift.sh top $top_results/6_final.odb $chan_results/6_final.odb
  check xstate_rtl bash scripts/check_xstate.sh --out build/xstate/rtl
  check xstate_gates bash scripts/check_xstate.sh --out build/xstate/gates --gates $top_results/6_final.v $chan_results/6_final.v
  check flat_timing bash scripts/flat_timing.sh
  check estimator_latency python3 scripts/est_latency.py
  check channels python3 scripts/check_targets.py channels --odb $top_results/6_final.odb
  check rc_top python3 scripts/check_targets.py rc --level top --odb $top_results/6_final.odb
) &
layouts=$!
[ $dry_run = 1 ] && wait $layouts

# Antennas on nets across the partitions' edges, which the kit's deck passes
check antenna_strict bash scripts/antenna_strict.sh $top_results/6_final.gds fde_top &
antennas=$!
[ $dry_run = 1 ] && wait $antennas

check signoff_fde_top signoff_level fde_top -D chan_work=$chan_work -D chan_views=$chan_work/views -D top_work=$top_work
wait $layouts $antennas

# Targets that read both levels' sign-off
check ir_split python3 scripts/check_targets.py ir --chan $out/fde_chan --top $out/fde_top
for level in chan top; do
  results=$chan_results
  [ $level = top ] && results=$top_results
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
[ $dry_run = 1 ] && exit 0

passed=$(grep -c "^PASS" "$summary")
failed=$(grep -c "^FAIL" "$summary")
echo "$passed passed, $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
