#!/usr/bin/env bash
# Builds a testbench once with Verilator and plays the runs of the named tests (default: all)
# Usage: scripts/run_bench.sh [--design designs/fde_chan.json] [test ...], with design.json by default
set -euo pipefail
cd "$(dirname "$0")/.."

design=design.json
if [ "${1:-}" = "--design" ]; then
  design=$2
  shift 2
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Runs, sources and bench top as the design file lists them
listed() {
  python3 - "$design" "$@" <<'EOF'
import json
import sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    value = value[key]
print("\n".join(value) if isinstance(value, list) else value)
EOF
}
mapfile -t runs < <(listed bench plusargs)
mapfile -t rtl < <(listed files)
mapfile -t bench < <(listed bench files)
top=$(listed bench top)
out=build/bench/$top
mkdir -p "$out"

if [ $# -gt 0 ]; then
  selected=()
  for test in "$@"; do
    for run in "${runs[@]}"; do
      cases=$(echo "$run" | sed -n 's/^+test=\([^ ]*\).*/,\1,/p')
      if [[ "$cases" == *",$test,"* ]]; then
        selected+=("$run")
      fi
    done
  done
  runs=("${selected[@]}")
fi

# Build
if ! verilator --binary --timing -Wno-fatal -j "${JOBS:-4}" -DFUNCTIONAL --top-module "$top" \
    -Mdir "$out/obj" -o "$top" \
    "${rtl[@]}" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" \
    "$cells/sg13g2_udp.v" \
    "${bench[@]}" > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -20
  echo "build failed, see $out/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Runs
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+test=//; s/ +/,/g')
  log=$out/$name.log
  read -r -a plusargs <<< "$run"
  start=$(date +%s%N)
  status=0
  "$out/obj/$top" "${plusargs[@]}" +period_ns=8.333 > "$log" 2>&1 || status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))

  # Verilator's closing report lines start with "- " and are not the bench's own
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep '^FIGURE' "$log" | sed "s/^/$name: /" || true
  printf '%-28s %4d.%02d s  %s\n' "$name" $((milliseconds / 1000)) $((milliseconds % 1000 / 10)) "$last"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
