#!/usr/bin/env bash
# Four-state simulation of fde_top: no control output unknown after reset
#   scripts/check_xstate.sh [--out DIR] [--design FILE] [--gates TOP.v CHAN.v] [--idle-unknown] [--selftest]
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/xstate
design=design.json
gates=()
plusargs=()
selftest=0
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --gates) gates=("$2" "$3"); shift 3 ;;
    --idle-unknown) plusargs+=(+idle_unknown); shift ;;
    --selftest) selftest=1; shift ;;
    *) echo "unknown argument $1"; exit 2 ;;
  esac
done

sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
)

# RTL as the design file lists it
if [ ! -f "$design" ]; then
  echo "FAIL: no design file at $design"
  exit 1
fi
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
if [ ${#rtl[@]} -eq 0 ]; then
  echo "FAIL: $design lists no RTL files"
  exit 1
fi
mkdir -p "$out"

passed=0
failed=0

# The bench comes first so that its timescale covers the design files
build() {
  local level=$1
  shift
  if ! command -v iverilog > /dev/null; then
    echo "FAIL $level: iverilog is not on the path"
    return 1
  fi
  if ! iverilog -g2012 -DFUNCTIONAL -s xstate_tb -o "$out/$level.vvp" tests/xstate_tb.sv "$@" "${models[@]}" \
      > "$out/$level.build.log" 2>&1; then
    echo "FAIL $level: Icarus could not build the design"
    grep -E ': error: |error\(s\)' "$out/$level.build.log" | sort | uniq -c | head -10
    return 1
  fi
}

run() {
  local level=$1 name=$2 log
  shift 2
  log=$out/$name.log
  timeout 3600 vvp -n "$out/$level.vvp" "$@" > "$log" 2>&1
  grep -E '^(UNKNOWN|STALL|channel|XSTATE edges)' "$log" | head -30
  [ "$(tail -n 2 "$log" | grep -c '^XSTATE PASS$')" -eq 1 ]
}

# The bad run must end in a verdict with unknown outputs named, not in a crash
caught() {
  local level=$1 name=$2
  shift 2
  ! run "$level" "$name" "$@" && grep -q '^UNKNOWN' "$out/$name.log" && grep -q '^XSTATE FAIL$' "$out/$name.log"
}

judge() {
  local name=$1
  shift
  if "$@"; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
}

levels=(rtl)
if [ ${#gates[@]} -eq 2 ]; then
  levels+=(gates)
fi

for level in "${levels[@]}"; do
  if [ "$level" = rtl ]; then
    sources=("${rtl[@]}")
  else
    sources=("${gates[@]}")
    for file in "${sources[@]}"; do
      if [ ! -f "$file" ]; then
        echo "FAIL gates: no netlist at $file"
        failed=$((failed + 1))
        continue 2
      fi
    done
  fi
  if ! build "$level" "${sources[@]}"; then
    failed=$((failed + 1))
    continue
  fi

  # Without a reset the check must find unknown outputs
  if [ $selftest -eq 1 ]; then
    judge "$level selftest, no reset" caught "$level" "$level.selftest" +hold_off_reset
    continue
  fi
  judge "$level" run "$level" "$level" "${plusargs[@]}"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
