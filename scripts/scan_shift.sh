#!/usr/bin/env bash
# Scan shift simulation of a stitched database's netlist
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

selftest=0
lengths=""
work=""
while [ $# -gt 0 ]; do
  case $1 in
    --selftest) selftest=1; shift ;;
    --lengths) lengths=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) break ;;
  esac
done
level=${1:-}
case $level in
  chan) [ $# -eq 2 ] || fail "usage: $0 [--selftest] [--lengths LIST] [--work DIR] chan CHAN.odb"; databases=("$2") ;;
  top) [ $# -eq 3 ] || fail "usage: $0 [--selftest] [--lengths LIST] [--work DIR] top TOP.odb CHAN.odb"; databases=("$2" "$3") ;;
  *) fail "level must be chan or top" ;;
esac
for tool in openroad verilator; do
  command -v $tool > /dev/null || fail "$tool is not on the path"
done
for database in "${databases[@]}"; do
  [ -f "$database" ] || fail "no database at $database"
done

work=${work:-${SCAN_SHIFT_WORK:-build/scan_shift/$level}}
[ $selftest -eq 1 ] && work=$work/selftest
mkdir -p "$work"
start=$(date +%s)

# Netlists
# For the self-test, one scan flop of the level's own chains loses its scan input,
# which must show as a broken chain.
netlists=()
for index in "${!databases[@]}"; do
  netlist=$work/netlist$index.v
  damage=""
  if [ $selftest -eq 1 ] && [ "$index" -eq 0 ]; then
    damage='
      set flops [lsort [lmap inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
        $inst getName
      }]]
      set victim [[ord::get_db_block] findInst [lindex $flops [expr {[llength $flops] / 2}]]]
      [$victim findITerm SCD] disconnect
      puts "Self-test: scan input of [$victim getName] disconnected"'
  fi
  openroad -no_init -no_splash -exit <(printf 'read_db %s\n%s\nwrite_verilog %s\n' \
    "${databases[$index]}" "$damage" "$netlist") > "$work/netlist$index.log" 2>&1 \
    || fail "write_verilog of ${databases[$index]} failed, see $work/netlist$index.log"
  grep '^Self-test' "$work/netlist$index.log" || true
  netlists+=("$netlist")
done

# Scan flops, counting each partition copy at the top
# Spare flops stay out of the chains.
count_flops() {
  grep -E '^\s*sg13g2_sdf[a-z0-9_]*\s' "$1" | grep -cvE '^\s*\S+\s+spare_' || true
}
flops=$(count_flops "${netlists[0]}")
defines=()
if [ "$level" = top ]; then
  copies=$(grep -cE '^\s*fde_chan\s' "${netlists[0]}" || true)
  flops=$((flops + copies * $(count_flops "${netlists[1]}")))
  defines=(-DTOP_LEVEL)
fi
[ "$flops" -gt 0 ] || fail "no scan flops in the netlist"

# Cell models from the kit's Liberty, and the kit's SRAM models
# The kit's Verilog cells sample through delayed copies of their pins that only their
# specify blocks drive, and Verilator ignores those blocks, so we build the cells from
# Liberty. Liberty gives the clock gates no function, and tests/scan_cells.sv has them.
command -v yosys > /dev/null || fail "yosys is not on the path"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "Liberty models failed, see $work/cells.log"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$work/cells.v" tests/scan_cells.sv)
for macro in $(grep -ohE '^\s*RM_IHPSG13_[A-Za-z0-9_]+' "${netlists[@]}" | sort -u); do
  models+=("$sram/$macro.v")
done
[ ${#models[@]} -gt 2 ] && models+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# Build
if ! verilator --binary -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module scan_shift_tb \
    -DFUNCTIONAL "${defines[@]}" -GFLOPS="$flops" -Mdir "$work/obj" -o scan_shift_tb \
    "${models[@]}" "${netlists[@]}" tests/scan_shift_tb.sv > "$work/build.log" 2>&1; then
  grep -E '%Error' "$work/build.log" | head -20
  fail "build failed, see $work/build.log"
fi
built=$(date +%s)

# Shift
plusargs=()
chain=0
for length in $lengths; do
  plusargs+=("+length$chain=$length")
  chain=$((chain + 1))
done
"$work/obj/scan_shift_tb" "${plusargs[@]}" > "$work/shift.log" 2>&1 || true
grep -E '^chain|^SCAN SHIFT' "$work/shift.log" || true
echo "build $((built - start)) s, shift $(($(date +%s) - built)) s"

verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$work/shift.log" | tail -n 1)
if [ $selftest -eq 1 ]; then
  if [[ $verdict == "SCAN SHIFT FAIL"* ]] && grep -q BROKEN "$work/shift.log"; then
    echo "SELFTEST PASS: the damaged netlist fails"
    exit 0
  fi
  echo "SELFTEST FAIL: the damaged netlist was not caught"
  exit 1
fi
[[ $verdict == "SCAN SHIFT PASS"* ]] || fail "see $work/shift.log"
