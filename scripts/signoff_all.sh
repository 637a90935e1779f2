#!/usr/bin/env bash
# Sign-off of both levels and the project's own target scripts: 'chan' while the top is still being built, then 'top'
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: $0 chan|top [--release 1.0|1.1] [--dry-run]"
stage=""
release=1.0
dry_run=0
while [ $# -gt 0 ]; do
  case $1 in
    chan|top) stage=$1; shift ;;
    --release)
      [ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }
      release=$2
      shift 2
      ;;
    --dry-run) dry_run=1; shift ;;
    -h|--help)
      echo "$usage"
      echo "  --release 1.1  the ECO's partition and top from build/eco, sign-off in build/signoff/eco"
      echo "  --dry-run      print each check's command line and run nothing"
      exit 0
      ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
if [ -z "$stage" ] || { [ "$release" != 1.0 ] && [ "$release" != 1.1 ]; }; then
  echo "$usage" >&2
  exit 2
fi

# Release 1.0's builds, which release 1.1 starts from
if [ "$release" = 1.0 ]; then
  out=build/signoff
  chan_work=${CHAN_WORK:-build/fde_chan}
  top_work=${TOP_WORK:-build/fde_top}
else
  # Under the ECO's make, CHAN_WORK and TOP_WORK name the ECO's folders
  out=build/signoff/eco
  chan_work=${RELEASE_CHAN_WORK:-build/fde_chan}
  top_work=${RELEASE_TOP_WORK:-build/fde_top}
fi
summary=$out/summary.txt
chan_results=$chan_work/results/ihp-sg13g2/fde_chan/base
top_results=$top_work/results/ihp-sg13g2/fde_top/base

# Inputs and options of release 1.0's checks
chan_level=fde_chan
top_level=fde_top
chan_final=$chan_results
top_final=$top_results
chan_defines="-D chan_work=$chan_work"
top_defines="-D chan_work=$chan_work -D chan_views=$chan_work/views -D top_work=$top_work"
abstract_settings="CHAN_WORK=$chan_work"
scan_chan=""
scan_top=""
xstate=build/xstate
xstate_design=""
flat_options=""
latency_options=""
antenna_options=""
margins_chan=""
margins_top=""
no_grt=""
declare -A selftest_inputs=([utilization]="" [channels]="" [ir]="" [rc]="" [grt]="" [margins]="")

# Release 1.1
# The ECO changes the partition alone. The top's database stays release 1.0's, copied
# beside the GDS merged with the ECO'd partition, and the last global route of both
# levels is release 1.0's. Every output goes to a folder of its own, so that release
# 1.0's stay as they are.
if [ "$release" = 1.1 ]; then
  eco=${ECO_DIR:-build/eco}
  eco_chan_work=$eco/fde_chan
  eco_top_work=$eco/fde_top
  chan_level=fde_chan_eco
  top_level=fde_top_eco
  chan_final=$eco_chan_work/results/ihp-sg13g2/fde_chan/eco
  top_final=$eco_top_work/results/ihp-sg13g2/fde_top/eco
  chan_defines="-D chan_work=$chan_work -D eco_work=$eco_chan_work"
  top_defines="-D chan_work=$chan_work -D top_work=$top_work -D eco_chan_work=$eco_chan_work -D eco_top_work=$eco_top_work"
  top_defines="$top_defines -D chan_views=$eco_chan_work/views"
  abstract_settings="CHAN_WORK=$eco_chan_work CHAN_VARIANT=eco"
  scan_chan="--work build/scan_shift/eco/chan"
  scan_top="--work build/scan_shift/eco/top"
  xstate=build/xstate/eco
  xstate_design="--design designs/fde_top_eco.json"
  flat_options="--final $top_final/6_final.odb $chan_final/6_final.odb --out build/flat_timing/eco"
  latency_options="--design designs/fde_top_eco.json --build build/est_latency/eco"
  antenna_options="--out build/antenna/eco/fde_top"
  targets="--work build/targets/eco"
  chan_logs=$chan_work/logs/ihp-sg13g2/fde_chan/base
  top_logs=$top_work/logs/ihp-sg13g2/fde_top/base
  margins_chan="--logs $chan_logs $targets"
  margins_top="--logs $top_logs --chan-views $eco_chan_work/views $targets"
  no_grt="an ECO has no new global route to judge"
  selftest_inputs=(
    [utilization]="--odb $chan_final/6_final.odb $targets"
    [channels]="--odb $top_final/6_final.odb $targets"
    [ir]="--chan $out/$chan_level --top $out/$top_level $targets"
    [rc]="--odb $chan_final/6_final.odb $targets"
    [grt]="--grt $chan_results/5_1_grt.odb --signoff $out/$chan_level $targets"
    [margins]="--grt $chan_results/5_1_grt.odb --signoff $out/$chan_level $margins_chan"
  )
fi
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

# A check with nothing to judge in this release is listed, and counts neither as passed nor as failed
not_run() {
  if [ $dry_run = 1 ]; then
    echo "NOT RUN $1: $2"
    return
  fi
  echo "NOT RUN $1: $2" | tee -a "$summary"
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
  check signoff_$chan_level signoff_level $chan_level $chan_defines
  check scan_shift_chan scripts/scan_shift.sh $scan_chan chan $chan_final/6_final.odb
  check utilization python3 scripts/check_targets.py utilization --odb $chan_final/6_final.odb
  check rc_chan python3 scripts/check_targets.py rc --level chan --odb $chan_final/6_final.odb
  check abstract_compare make --no-print-directory abstract-compare $abstract_settings
  exit 0
fi

# The top, once the partition's own run has ended, since its levels check reads that run
if [ $dry_run = 0 ] && ! grep -q "signoff_$chan_level" "$summary" 2>/dev/null; then
  echo "no partition sign-off in $summary: run '$0 chan' first" | tee -a "$summary"
  exit 1
fi

# Scripts that need only the layouts run beside the top's sign-off
(
  check scan_shift_top scripts/scan_shift.sh $scan_top top $top_final/6_final.odb $chan_final/6_final.odb
  check xstate_rtl bash scripts/check_xstate.sh --out $xstate/rtl $xstate_design
  check xstate_gates bash scripts/check_xstate.sh --out $xstate/gates $xstate_design --gates $top_final/6_final.v $chan_final/6_final.v
  check flat_timing bash scripts/flat_timing.sh $flat_options
  check estimator_latency python3 scripts/est_latency.py $latency_options
  check channels python3 scripts/check_targets.py channels --odb $top_final/6_final.odb
  check rc_top python3 scripts/check_targets.py rc --level top --odb $top_final/6_final.odb
) &
layouts=$!
[ $dry_run = 1 ] && wait $layouts

# Antennas on nets across the partitions' edges, which the kit's deck passes
check antenna_strict bash scripts/antenna_strict.sh $top_final/6_final.gds fde_top $antenna_options &
antennas=$!
[ $dry_run = 1 ] && wait $antennas

check signoff_$top_level signoff_level $top_level $top_defines
wait $layouts $antennas

# Targets that read both levels' sign-off
# Each level's last global route is release 1.0's in both releases.
check ir_split python3 scripts/check_targets.py ir --chan $out/$chan_level --top $out/$top_level
for level in chan top; do
  results=$chan_results
  signed=$out/$chan_level
  options=$margins_chan
  if [ $level = top ]; then
    results=$top_results
    signed=$out/$top_level
    options=$margins_top
  fi
  if [ -n "$no_grt" ]; then
    not_run grt_slack_$level "$no_grt"
  else
    check grt_slack_$level python3 scripts/check_targets.py grt --level $level --grt $results/5_1_grt.odb --signoff $signed
  fi
  check margins_$level python3 scripts/check_targets.py margins --level $level --grt $results/5_1_grt.odb --signoff $signed $options
done

# Each target script fails on a damaged copy of its input
check selftest_xstate bash scripts/check_xstate.sh --selftest --out $xstate/selftest $xstate_design --gates $top_final/6_final.v $chan_final/6_final.v
for target in utilization channels ir; do
  check selftest_$target python3 scripts/check_targets.py $target --selftest ${selftest_inputs[$target]}
done
for target in rc grt margins; do
  check selftest_$target python3 scripts/check_targets.py $target --level chan --selftest ${selftest_inputs[$target]}
done
[ $dry_run = 1 ] && exit 0

passed=$(grep -c "^PASS" "$summary")
failed=$(grep -c "^FAIL" "$summary")
skipped=$(grep -c "^NOT RUN" "$summary")
totals="$passed passed, $failed failed"
[ "$skipped" -gt 0 ] && totals="$totals, $skipped not run"
echo "$totals" | tee -a "$summary"
[ "$failed" -eq 0 ]
