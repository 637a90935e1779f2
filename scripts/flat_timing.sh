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
liberty[typ]="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
liberty[fast]="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"
corners="slow typ fast"
# Sign-off scales the nominal extraction's capacitance by 12% at the slow and fast corners
scales="1.12 1.0 0.88"
for file in ${liberty[slow]} ${liberty[typ]} ${liberty[fast]}; do
  if [ ! -f "$file" ]; then
    echo "$kind FAIL: missing $file"
    exit 1
  fi
done

# Netlists, and in an estimate the placement's parasitics, one session for each level
failed=0
for level in fde_top fde_chan; do
  if [ $level = fde_top ]; then
    db=$top_db; netlist=$top_netlist; rc=build/setup/layer_rc_top.tcl
  else
    db=$chan_db; netlist=$chan_netlist; rc=build/setup/layer_rc_chan.tcl
  fi
  start=$SECONDS
  FLAT_STEP=parasitics FLAT_LEVEL=$level FLAT_DB=$db FLAT_PARASITICS=$out/parasitics \
    FLAT_ESTIMATE=$estimate FLAT_NETLIST=$netlist FLAT_RC=$rc FLAT_CORNERS="$corners" \
    FLAT_UNITS_LIBERTY=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    openroad -no_init -threads $threads -exit scripts/flat_timing.tcl > "$out/parasitics/$level.log" 2>&1
  status=$?
  echo "FLAT netlist $level: exit $status after $((SECONDS - start)) s, log $out/parasitics/$level.log"
  if [ $status != 0 ] || [ ! -s "$netlist" ]; then
    echo "FLAT no netlist for $level"
    failed=1
  fi
done
if [ $failed = 1 ]; then
  echo "$kind FAIL: netlists"
  exit 1
fi

# Partition copies, as the top's netlist names them
mapfile -t copies < <(sed -nE 's/^ *fde_chan +([^ ]+) *\(.*/\1/p' "$top_netlist")
if [ ${#copies[@]} != 4 ]; then
  echo "$kind FAIL: the top's netlist holds ${#copies[@]} copies of fde_chan, not 4"
  exit 1
fi

# Extraction with the other level's wiring, one session for the top and one for each copy
# Each copy is extracted with the top's wires and straps over it (Metal5 to TopMetal2),
# and the top with each copy's Metal3 to TopMetal1 shapes within 5 um of its own
# signal wires there. In an estimate every copy reads the one partition estimate.
if [ $estimate = 0 ]; then
  extract() {
    local name=$1
    shift
    env "$@" FLAT_RCX_RULES=$rules FLAT_CORNERS="$corners" FLAT_SCALES="$scales" \
      openroad -python -no_init -threads 2 -exit scripts/flat_parasitics.py > "$out/parasitics/$name.log" 2>&1
  }
  start=$SECONDS
  extract fde_top FLAT_DB=$top_db FLAT_CONTEXT_DB=$chan_db FLAT_CONTEXT_MODE=top \
    FLAT_CONTEXT_LAYERS="Metal3 Metal4 Metal5 TopMetal1" FLAT_CONTEXT_NEAR="Metal5 TopMetal1" \
    FLAT_CONTEXT_REACH_UM=5 FLAT_SPEF_STEM=$out/parasitics/fde_top &
  for copy in "${copies[@]}"; do
    extract "fde_chan.$copy" FLAT_DB=$chan_db FLAT_CONTEXT_DB=$top_db FLAT_CONTEXT_MODE=copy \
      FLAT_CONTEXT_INST="$copy" FLAT_CONTEXT_LAYERS="Metal5 TopMetal1 TopMetal2" \
      FLAT_SPEF_STEM=$out/parasitics/fde_chan.$copy &
  done
  wait
  echo "FLAT extraction with context: $((SECONDS - start)) s"
  for name in fde_top "${copies[@]/#/fde_chan.}"; do
    grep "^Context shapes\|^u_\|^FLAT CONTEXT" "$out/parasitics/$name.log" | sed "s/^/FLAT $name: /"
    if ! grep -q "^FLAT CONTEXT DONE" "$out/parasitics/$name.log"; then
      echo "FLAT extraction of $name did not finish, log $out/parasitics/$name.log"
      failed=1
    fi
  done
else
  for copy in "${copies[@]}"; do
    for corner in $corners; do
      ln -sf fde_chan.$corner.spef "$out/parasitics/fde_chan.$copy.$corner.spef"
    done
  done
fi
for corner in $corners; do
  for name in fde_top "${copies[@]/#/fde_chan.}"; do
    if [ ! -s "$out/parasitics/$name.$corner.spef" ]; then
      echo "FLAT no parasitics for $name at the $corner corner"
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
: > "$out/timing/copies.txt"
for mode in func shift; do
  for corner in $corners; do
    log=$out/timing/$mode.$corner.log
    start=$SECONDS
    FLAT_STEP=timing FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBERTY="${liberty[$corner]}" \
      FLAT_TOP_NETLIST=$top_netlist FLAT_CHAN_NETLIST=$chan_netlist \
      FLAT_TOP_SPEF=$out/parasitics/fde_top.$corner.spef FLAT_CHAN_SPEF_STEM=$out/parasitics/fde_chan \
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
    grep "^FLAT COPY " "$log" >> "$out/timing/copies.txt"
  done
done

# Verdict
echo
awk '{ printf "%-6s %-5s %-8s %-5s worst slack %s\n", $3, $4, $5, $6, $7 }' "$out/timing/copies.txt"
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
