#!/usr/bin/env bash
# Flat timing of fde_top with its four fde_chan copies

set -u -o pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
threads=4

# Options
# --estimate takes the netlists and placement estimates from any two databases. It
# serves development before the final layouts exist, and never passes.
# --final names the final databases in place of those in the build folders.
out=build/flat_timing
estimate=0
top_db=""
chan_db=""
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --estimate) estimate=1; top_db=$2; chan_db=$3; shift 3 ;;
    --final) estimate=0; top_db=$2; chan_db=$3; shift 3 ;;
    *) echo "usage: $0 [--estimate TOP_ODB CHAN_ODB | --final TOP_ODB CHAN_ODB] [--out DIR]"; exit 2 ;;
  esac
done
mkdir -p "$out/parasitics" "$out/netlists" "$out/timing"
kind="FLAT TIMING"
[ $estimate = 1 ] && kind="FLAT TIMING ESTIMATE"

# Sources
top_results=${TOP_WORK:-build/fde_top}/results/ihp-sg13g2/fde_top/${TOP_VARIANT:-base}
chan_results=${CHAN_WORK:-build/fde_chan}/results/ihp-sg13g2/fde_chan/${CHAN_VARIANT:-base}
# Both netlists are written again from the databases, with the antenna diodes
top_netlist=$out/netlists/fde_top.v
chan_netlist=$out/netlists/fde_chan.v
if [ $estimate = 0 ]; then
  top_db=${top_db:-$top_results/6_final.odb}
  chan_db=${chan_db:-$chan_results/6_final.odb}
fi
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
rules=$platform/IHP_rcx_patterns.rules
required="$top_db $chan_db $rules constraints/fde_top.func.sdc constraints/fde_top.shift.sdc"
[ $estimate = 1 ] && required="$required build/setup/layer_rc_top.tcl build/setup/layer_rc_chan.tcl"
missing=0
for file in $required; do
  if [ ! -f "$file" ]; then
    echo "FLAT missing $file"
    missing=1
  fi
done
if [ $missing = 1 ]; then
  echo "$kind FAIL: missing input"
  exit 1
fi

# Corner libraries
declare -A liberty
liberty[slow]="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
liberty[fast]="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"
for file in ${liberty[slow]} ${liberty[fast]}; do
  if [ ! -f "$file" ]; then
    echo "$kind FAIL: missing $file"
    exit 1
  fi
done

# Parasitics, one session for each level
# A level's SPEF is made again only when its database or this script is newer.
failed=0
for level in fde_top fde_chan; do
  if [ $level = fde_top ]; then
    db=$top_db; netlist=$top_netlist; rc=build/setup/layer_rc_top.tcl
  else
    db=$chan_db; netlist=$chan_netlist; rc=build/setup/layer_rc_chan.tcl
  fi
  stale=0
  for corner in slow fast; do
    spef=$out/parasitics/$level.$corner.spef
    if [ ! -f "$spef" ] || [ "$db" -nt "$spef" ] || [ scripts/flat_timing.tcl -nt "$spef" ]; then
      stale=1
    fi
  done
  [ ! -f "$netlist" ] && stale=1
  [ $stale = 0 ] && continue
  rm -f "$out/parasitics/$level".*.spef
  start=$SECONDS
  FLAT_STEP=parasitics FLAT_LEVEL=$level FLAT_DB=$db FLAT_PARASITICS=$out/parasitics \
    FLAT_ESTIMATE=$estimate FLAT_NETLIST=$netlist FLAT_RC=$rc FLAT_RCX_RULES=$rules \
    FLAT_UNITS_LIBERTY=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    openroad -no_init -threads $threads -exit scripts/flat_timing.tcl > "$out/parasitics/$level.log" 2>&1
  status=$?
  echo "FLAT parasitics $level: exit $status after $((SECONDS - start)) s, log $out/parasitics/$level.log"
  for corner in slow fast; do
    if [ ! -s "$out/parasitics/$level.$corner.spef" ]; then
      echo "FLAT no parasitics for $level at the $corner corner"
      failed=1
    fi
  done
done
if [ $failed = 1 ]; then
  echo "$kind FAIL: parasitics"
  exit 1
fi

# Timing, one session for each mode and corner
summary=$out/timing/summary.txt
: > "$summary"
for mode in func shift; do
  for corner in slow fast; do
    log=$out/timing/$mode.$corner.log
    start=$SECONDS
    FLAT_STEP=timing FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBERTY="${liberty[$corner]}" \
      FLAT_TOP_NETLIST=$top_netlist FLAT_CHAN_NETLIST=$chan_netlist \
      FLAT_TOP_SPEF=$out/parasitics/fde_top.$corner.spef FLAT_CHAN_SPEF=$out/parasitics/fde_chan.$corner.spef \
      FLAT_SDC=$root/constraints/fde_top.$mode.sdc \
      sta -no_init -threads $threads -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    figures=$(grep "^FLAT $mode $corner " "$log")
    echo "FLAT timing $mode $corner: exit $status after $((SECONDS - start)) s, log $log"
    if [ $status != 0 ] || [ -z "$figures" ] || grep -q "^Error" "$log"; then
      grep "^Error\|^Annotation\|not linked\|copies of" "$log" | head -5
      echo "FLAT $mode $corner did not run" >> "$summary"
      failed=1
      continue
    fi
    echo "$figures" >> "$summary"
  done
done

# Verdict
echo
awk '$1 == "FLAT" && $4 == "setup_wns" {
       printf "%-6s %-5s  setup WNS %8.3f  TNS %10.3f  violations %6d   hold WNS %8.3f  TNS %10.3f  violations %6d\n",
         $2, $3, $5, $7, $9, $11, $13, $15
       if ($9 > 0 || $15 > 0) missed = 1
     }
     $0 ~ /did not run/ { print }
     END { exit missed }' "$summary"
missed=$?
if [ $failed = 1 ]; then
  echo "$kind FAIL: a session did not run"
  exit 1
elif [ $missed = 1 ]; then
  echo "$kind FAIL: timing missed"
  exit 1
elif [ $estimate = 1 ]; then
  echo "$kind met, on estimated parasitics only"
  exit 1
fi
echo "$kind PASS"
