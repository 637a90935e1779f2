#!/usr/bin/env bash
# Reset and report cases with synchronizers that settle one edge late at random
#   bash tests/sync_slip.sh [--out DIR] [--seeds N] [--replace FILE]... [case...]
# A file given with --replace takes the place of the design file of the same name.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/sync_slip
seeds=12
replace=(tests/slip/fde_sync.sv tests/slip/fde_rst_sync.sv)
cases=()
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --replace) replace+=("$2"); shift 2 ;;
    *) cases+=("$1"); shift ;;
  esac
done
if [ ${#cases[@]} -eq 0 ]; then
  cases=(rst_fe rst_core frame_sync lock)
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"
rm -f "$out"/*.log

# Design files, each replacement in place of the file of its name
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
for file in "${replace[@]}"; do
  found=0
  for k in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$k]}")" = "$(basename "$file")" ]; then
      rtl[$k]=$file
      found=1
    fi
  done
  if [ ! -f "$file" ] || [ $found -eq 0 ]; then
    echo "$file replaces no design file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Build
if ! verilator --binary --timing -Wno-fatal -j 4 -DFUNCTIONAL --top-module fde_top_tb \
    -Mdir "$out/obj" -o fde_top_tb \
    "${rtl[@]}" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" \
    "$cells/sg13g2_udp.v" \
    tb/fde_top_tb.sv > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -20
  echo "build failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Runs, four at a time
play() {
  local name=$1 seed=$2 log
  log=$out/$name.seed$seed.log
  "$out/obj/fde_top_tb" +test="$name" +seed="$seed" +verilator+seed+"$seed" +slip_percent=50 \
    +period_ns=8.333 > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "pass $name seed $seed"
  else
    echo "FAIL $name seed $seed: $(grep -m 1 -E 'ERROR|watchdog|%Error' "$log" | cut -c 1-160)"
  fi
}
export -f play
export out

results=$(for name in "${cases[@]}"; do
  for seed in $(seq 1 "$seeds"); do
    echo "$name $seed"
  done
done | xargs -P 4 -L 1 bash -c 'play "$@"' _ | sort)
echo "$results" | grep -v '^pass' || true

passed=$(echo "$results" | grep -c '^pass' || true)
failed=$(echo "$results" | grep -c '^FAIL' || true)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq $(( ${#cases[@]} * seeds )) ]
