#!/usr/bin/env bash
# B bin latency behind a short pilot's padding or a cut packet, and the estimator latency of a pilot that
# cuts its own link's packet, at the package's CYCLES_PER_BIN and at 4
#   scripts/link_wait.sh [--build DIR] [--link FILE]
# --link FILE builds with FILE in place of rtl/fde_chan_link.sv.
set -euo pipefail

build=build/link_wait
link=rtl/fde_chan_link.sv
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$(realpath -m "$2"); shift 2 ;;
    --link) link=$(realpath -m "$2"); shift 2 ;;
    *) echo "unknown argument $1"; exit 2 ;;
  esac
done
cd "$(dirname "$0")/.."

if [ ! -f "$link" ]; then
  echo "FAIL: no link source at $link"
  exit 1
fi

sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench=tests/latency/fde_link_wait_tb.sv
top=fde_link_wait_tb
# Each run is a case and its plusargs; pilot_cut, packet_cut and pilot_estimate run on every link, and
# packet_cut on link 0 also with the B bin offered 1 to 5 cycles after the header, so that it meets
# every phase of the bin period at C = 6 and at 4
cases=(padding back_to_back forward_wait "pilot_cut +link=0" "pilot_cut +link=1" "pilot_cut +link=2" "pilot_cut +link=3"
       "packet_cut +link=0" "packet_cut +link=1" "packet_cut +link=2" "packet_cut +link=3"
       "packet_cut +link=0 +cut_delay=1" "packet_cut +link=0 +cut_delay=2" "packet_cut +link=0 +cut_delay=3"
       "packet_cut +link=0 +cut_delay=4" "packet_cut +link=0 +cut_delay=5"
       "pilot_estimate +link=0" "pilot_estimate +link=1" "pilot_estimate +link=2" "pilot_estimate +link=3")

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ ${#rtl[@]} -eq 0 ]; then
  echo "FAIL: design.json lists no RTL files"
  exit 1
fi
package_cycles=$(sed -nE 's/.*CYCLES_PER_BIN = ([0-9]+);.*/\1/p' rtl/fde_pkg.sv)
if [ -z "$package_cycles" ]; then
  echo "FAIL: no CYCLES_PER_BIN in rtl/fde_pkg.sv"
  exit 1
fi

values=("$package_cycles")
if [ "$package_cycles" != 4 ]; then
  values+=(4)
fi

passed=0
failed=0
for cycles in "${values[@]}"; do
  out=$build/c$cycles
  mkdir -p "$out"

  # Package copy for a C other than the package's own
  package=rtl/fde_pkg.sv
  if [ "$cycles" != "$package_cycles" ]; then
    package=$out/fde_pkg.sv
    sed -E "s/(CYCLES_PER_BIN = )[0-9]+;/\1$cycles;/" rtl/fde_pkg.sv > "$package"
    if ! grep -q "CYCLES_PER_BIN = $cycles;" "$package"; then
      echo "FAIL: CYCLES_PER_BIN not set to $cycles in $package"
      exit 1
    fi
  fi

  sources=()
  for file in "${rtl[@]}"; do
    case $file in
      rtl/fde_pkg.sv) sources+=("$package") ;;
      rtl/fde_chan_link.sv) sources+=("$link") ;;
      *) sources+=("$file") ;;
    esac
  done

  # Build
  if ! verilator --binary --timing -Wno-fatal -j "${JOBS:-4}" -DFUNCTIONAL -DBANK_PROBE --top-module "$top" \
      -Mdir "$out/obj" -o "$top" \
      "${sources[@]}" \
      "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
      "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
      "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      "$cells/sg13g2_stdcell.v" \
      "$cells/sg13g2_udp.v" \
      "$bench" > "$out/build.log" 2>&1; then
    grep -E '%Error' "$out/build.log" | head -20 || true
    for name in "${cases[@]}"; do
      printf '%-14s C=%-2s build failed, see %s\n' "$name" "$cycles" "$out/build.log"
      failed=$((failed + 1))
    done
    continue
  fi

  # Runs
  for run in "${cases[@]}"; do
    read -r name extra <<< "$run"
    label=$name${extra:+ ${extra#+}}
    log=$out/${label// /_}.log
    status=0
    timeout 600 "$out/obj/$top" "+case=$name" $extra +period_ns=8.333 > "$log" 2>&1 || status=$?

    # Verilator's closing report lines start with "- " and are not the bench's own
    last=$(grep -v '^- ' "$log" | tail -n 1 || true)
    latency=$(sed -n 's/^FIGURE x2_after_b_cycles //p' "$log")
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    # A B bin that cuts a packet also waits for the abort's acknowledge
    if [ "$name" = packet_cut ]; then
      window="$((cycles + 29)) to $((2 * cycles + 28))"
    else
      window="limit $((2 * cycles + 22))"
    fi
    printf '%-32s C=%-2s X2 %5s cycles after B, %-8s  %s\n' "$label" "$cycles" "${latency:--}" "$window" "$last"
    # The pilot's last response word, counted from its first bin
    if [ "$name" = pilot_estimate ]; then
      estimate=$(sed -n 's/^FIGURE estimate_cycles //p' "$log")
      printf '%-32s C=%-2s last response word %5s cycles after the first pilot bin, limit 530\n' "$label" "$cycles" "${estimate:--}"
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
