#!/usr/bin/env bash
# ECO rounds on a level's routed database
#
# Usage: eco_rounds.sh RESULTS_DIR ROUNDS TARGET_NS ORFS_COMMAND...
#
# Each round runs flow/common/eco.tcl and then its report (flow/common/eco_report.tcl)
# in a session of its own, with the level's ORFS make command and ECO settings. The
# first round reads the route stage's 5_3_fillcell.odb; each later round reads the one
# before it, kept as 5_4_eco.odb, 5_4_eco2.odb, .... Every round writes 5_route.odb.
#
# Another round follows while the round's worst setup or hold slack, on its own
# extraction at every corner, is under TARGET_NS. A round routes every signal net again
# from its guide, so the routed result differs from the repair's estimate: in run 043
# the partition's repair reached -0.004 ns and its route -0.04 ns. A round that starts
# from the routed result sees every net as routed, but its own route moves other paths
# again: a second round on run 043's partition ended at -0.13 ns. So each round's
# database is kept as 5_4_eco.odb, 5_4_eco2.odb, ..., and after the last round the
# best of them (the largest of the smaller of setup and hold slack) becomes 5_route.odb,
# with its slack file as 5_4_eco_best_slack.txt. Sign-off judges the result.
#
# While the best round has pins over the slew limit (ECO_SLEW_LIMIT_NS, or the
# Liberty's), up to SLEW_ROUNDS slew rounds (flow/common/eco_slew.tcl) follow on it: each
# steps up only the drivers of those pins and routes again, and is kept, as
# 5_4_eco_slew.odb, 5_4_eco_slew2.odb, ..., if it has fewer such pins and its worst
# slack is no lower than the smaller of the best round's and 0: a pin over the limit
# fails sign-off as a negative slack does, so a slew round may spend positive slack.
set -euo pipefail

SLEW_ROUNDS=2

if (( $# < 4 )); then
  echo "usage: eco_rounds.sh RESULTS_DIR ROUNDS TARGET_NS ORFS_COMMAND..." >&2
  exit 2
fi
results=$1
rounds=$2
target=$3
shift 3
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)

# Reads a round's report (stem) into setup, hold, slew and score
read_round() {
  local slack_file=$results/$1_slack.txt
  setup=$(awk '$1 == "setup" { print $2 }' "$slack_file")
  hold=$(awk '$1 == "hold" { print $2 }' "$slack_file")
  slew=$(awk '$1 == "slew_pins" { print $2 }' "$slack_file")
  local number='^-?[0-9]+(\.[0-9]+)?$'
  if [[ ! $setup =~ $number || ! $hold =~ $number || ! $slew =~ ^[0-9]+$ ]]; then
    echo "ECO $1: unreadable slack or slew count in $slack_file" >&2
    exit 1
  fi
  score=$(awk -v s="$setup" -v h="$hold" 'BEGIN { print (s < h ? s : h) }')
}

# Runs a script as a round (stem) on an input database, then its report
run_round() {
  local script=$1 stem=$2 input=$3
  shift 3
  rm -f "$results/${stem}_slack.txt"
  "$@" run RUN_SCRIPT="$here/$script" RUN_LOG_NAME_STEM=$stem ECO_INPUT_ODB=$input ECO_STEM=$stem
  "$@" run RUN_SCRIPT="$here/eco_report.tcl" RUN_LOG_NAME_STEM=${stem}_report ECO_ODB=5_route.odb ECO_STEM=$stem
  cp "$results/5_route.odb" "$results/$stem.odb"
}

input=5_3_fillcell.odb
best=
best_score=
best_slew=
for (( round = 1; round <= rounds; round++ )); do
  stem=5_4_eco
  (( round > 1 )) && stem=5_4_eco$round
  run_round eco.tcl $stem $input "$@"
  read_round $stem
  echo "ECO round $round ($stem): worst setup $setup ns, hold $hold ns, $slew pins over the slew limit, target $target ns"
  if [[ -z $best ]] || awk -v a="$score" -v b="$best_score" 'BEGIN { exit !(a > b) }'; then
    best=$stem
    best_score=$score
    best_slew=$slew
  fi
  if awk -v s="$setup" -v h="$hold" -v t="$target" 'BEGIN { exit !(s >= t && h >= t) }'; then
    echo "ECO: target met after round $round"
    break
  fi
  input=$stem.odb
done

# Slew rounds on the best round
floor=$(awk -v b="$best_score" 'BEGIN { print (b < 0 ? b : 0) }')
for (( round = 1; round <= SLEW_ROUNDS && best_slew > 0; round++ )); do
  stem=5_4_eco_slew
  (( round > 1 )) && stem=5_4_eco_slew$round
  run_round eco_slew.tcl $stem $best.odb "$@"
  read_round $stem
  echo "ECO slew round $round ($stem): worst setup $setup ns, hold $hold ns, $slew pins over the slew limit (before: $best_slew)"
  if (( slew < best_slew )) && awk -v a="$score" -v f="$floor" 'BEGIN { exit !(a >= f) }'; then
    best=$stem
    best_score=$score
    best_slew=$slew
  else
    echo "ECO: slew round $stem not kept (worst slack $score ns against $floor ns, $slew pins over the slew limit)"
    break
  fi
done

cp "$results/$best.odb" "$results/5_route.odb"
cp "$results/${best}_slack.txt" "$results/5_4_eco_best_slack.txt"
if awk -v b="$best_score" -v t="$target" 'BEGIN { exit !(b >= t) }'; then
  echo "ECO: 5_route.odb is round $best's database, worst slack $best_score ns, $best_slew pins over the slew limit"
else
  echo "ECO: the best round is $best, worst slack $best_score ns, under the target of $target ns, $best_slew pins over the slew limit; 5_route.odb is its database and sign-off judges it"
fi
