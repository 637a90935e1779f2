#!/usr/bin/env bash
# Antenna check on a GDS with the kit's deck made strict: a diode protects only the layers from the one that joins it upward
#   scripts/antenna_strict.sh GDS TOPCELL [--out DIR] [--allow RATIO] [--timeout MINUTES]
#   scripts/antenna_strict.sh --selftest [--out DIR]
set -uo pipefail

fail() {
  echo "ANTENNA FAIL: $*"
  exit 1
}

gds=
top=
out=
allow=220
minutes=120
selftest=0
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$(realpath -m "$2"); shift 2 ;;
    --allow) allow=$2; shift 2 ;;
    --timeout) minutes=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    -*) echo "unknown argument $1"; exit 2 ;;
    *)
      if [ -z "$gds" ]; then gds=$(realpath -m "$1"); else top=$1; fi
      shift
      ;;
  esac
done
cd "$(dirname "$0")/.."
python=${PYTHON_EXE:-python3}

# Selftest layout
if [ $selftest = 1 ]; then
  out=${out:-$PWD/build/antenna/selftest}
  mkdir -p "$out"
  top=antenna_case
  gds=$out/$top.gds
  "$python" scripts/antenna_strict.py case --gds "$gds" --top $top || fail "selftest layout not written"
  "$0" "$gds" $top --out "$out/check" --timeout 5 > "$out/check.log" 2>&1
  status=$?
  cat "$out/check.log"
  echo
  # Gates at x 0.5 and 20.5, and their mirror images, must fail, and those at 10.5 and 89.5 stand
  if [ $status -ne 0 ] \
    && [ "$(grep -Ec '^ +(0|20|79|99)\.50 +0\.50 +463\.4 +FAIL +Ant\.b_Metal2 +6 ' "$out/check.log")" = 4 ] \
    && [ "$(grep -Ec '^ +(10|89)\.50 +0\.50 +209\.5 +stands +Ant\.b_Metal2 +6 ' "$out/check.log")" = 2 ] \
    && grep -q '^ANTENNA FAIL: 4 gates' "$out/check.log"; then
    echo "SELFTEST PASS: the check failed the layout with four gates above $allow"
    exit 0
  fi
  echo "SELFTEST FAIL: the check did not fail the layout as expected (exit $status)"
  exit 1
fi

[ -n "$gds" ] && [ -n "$top" ] || { echo "usage: $0 GDS TOPCELL [--out DIR] [--allow RATIO] [--timeout MINUTES]"; exit 2; }
[ -s "$gds" ] || fail "GDS $gds missing or empty"
command -v klayout > /dev/null || fail "klayout not found"
out=${out:-$PWD/build/antenna/$top}
mkdir -p "$out"

# Strict deck
rules=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$out/antenna_strict.drc
[ -s "$rules/antenna.drc" ] || fail "kit deck $rules/antenna.drc missing"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$rules'|" "$rules/antenna.drc" > "$deck" || fail "deck not written"

# Each edit must have landed exactly once, or the kit's deck has changed under the sed
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var}) / area" "script_dir = '$rules'"; do
  [ "$(grep -cF "$edit" "$deck")" = 1 ] || fail "deck edit did not apply once: $edit"
done

# Deck run
report=$out/antenna.lyrdb
rm -f "$report" "$out/antenna.log"
echo "klayout: $deck on $gds ($top), 2 threads, time-out $minutes min"
start=$SECONDS
timeout --kill-after=60 "${minutes}m" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" \
  -rd report="$report" -rd threads=2 -rd log="$out/antenna.log" > "$out/klayout.log" 2>&1
status=$?
echo "klayout: exit $status after $((SECONDS - start)) s, log $out/klayout.log"
[ $status = 124 ] || [ $status = 137 ] && fail "klayout timed out after $minutes min"
[ $status = 0 ] || { tail -5 "$out/klayout.log"; fail "klayout exit $status"; }
grep -q "Executing rule Ant.i" "$out/klayout.log" || fail "deck did not reach its last rule"
[ -s "$report" ] || fail "report $report missing"

"$python" scripts/antenna_strict.py summary --report "$report" --deck "$deck" --gds "$gds" --top "$top" --allow "$allow"
