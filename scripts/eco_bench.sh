#!/usr/bin/env bash
# Plays the patched benches and cases of release 1.1 on the patched RTL, or on the released RTL
# Usage: scripts/eco_bench.sh released|patched [chan|top] [test ...]
# Exit status: 0 every run passed, 1 a run failed (on the released RTL, only by outputs of -32768),
# 2 the bench could not be built or a run failed for another reason there.
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/eco_bench.sh released|patched [chan|top] [test ...]"
  exit 2
}

rtl=${1:-}
level=${2:-chan}
[ $# -gt 0 ] && shift
[ $# -gt 0 ] && shift
case $rtl in
  released | patched) ;;
  *) usage ;;
esac
case $level in
  chan) design=designs/fde_chan_eco.json bench=fde_chan_tb ;;
  top) design=designs/fde_top_eco.json bench=fde_top_tb ;;
  *) usage ;;
esac

make --no-print-directory eco-src

# Released RTL under the patched bench, cases and model
if [ "$rtl" = released ]; then
  folder=build/eco/bench_released
  mkdir -p "$folder"
  python3 - "$design" "$folder/$(basename "$design")" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
design["files"] = [name.replace("build/eco/src/rtl/", "rtl/", 1) for name in design["files"]]
with open(sys.argv[2], "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
EOF
  design=$folder/$(basename "$design")
fi

log=build/bench/$bench.eco_$rtl.txt
mkdir -p build/bench
status=0
scripts/run_bench.sh --design "$design" "$@" | tee "$log" || status=$?
if grep -q '^build failed' "$log"; then
  exit 2
fi
[ "$status" -eq 0 ] && exit 0
[ "$rtl" = patched ] && exit 1

# The released RTL must fail by the saturation alone: every failed run shows outputs of -32768
# and nothing that stops a run early for another reason
runs=$(awk 'NF >= 4 && $3 == "s" && $2 ~ /^[0-9]+\.[0-9]+$/ {print $1}' "$log")
for run in $runs; do
  run_log=build/bench/$bench/$run.log
  if [ "$(grep -v '^- ' "$run_log" | tail -n 1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$run_log"; then
    continue
  fi
  echo "released RTL, $run:"
  grep -m 5 'ERROR' "$run_log" | sed 's/^/  /' || true
  if ! grep -q 'holds -32768, outside \[-32767, 32767\]' "$run_log" \
      || grep -qE 'watchdog|cannot open|not understood|%Error|Assertion failed' "$run_log"; then
    echo "released RTL: $run failed for another reason than outputs of -32768"
    exit 2
  fi
done
exit 1
