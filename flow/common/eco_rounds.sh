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
set -euo pipefail

if (( $# < 4 )); then
  echo "usage: eco_rounds.sh RESULTS_DIR ROUNDS TARGET_NS ORFS_COMMAND..." >&2
  exit 2
fi
results=$1
rounds=$2
target=$3
shift 3
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)

input=5_3_fillcell.odb
best=
best_score=
for (( round = 1; round <= rounds; round++ )); do
  stem=5_4_eco
  (( round > 1 )) && stem=5_4_eco$round
  rm -f "$results/${stem}_slack.txt"
  "$@" run RUN_SCRIPT="$here/eco.tcl" RUN_LOG_NAME_STEM=$stem ECO_INPUT_ODB=$input ECO_STEM=$stem
  "$@" run RUN_SCRIPT="$here/eco_report.tcl" RUN_LOG_NAME_STEM=${stem}_report ECO_ODB=5_route.odb ECO_STEM=$stem
  slack_file=$results/${stem}_slack.txt
  setup=$(awk '$1 == "setup" { print $2 }' "$slack_file")
  hold=$(awk '$1 == "hold" { print $2 }' "$slack_file")
  number='^-?[0-9]+(\.[0-9]+)?$'
  if [[ ! $setup =~ $number || ! $hold =~ $number ]]; then
    echo "ECO round $round: unreadable slack in $slack_file" >&2
    exit 1
  fi
  echo "ECO round $round ($stem): worst setup $setup ns, hold $hold ns, target $target ns"
  cp "$results/5_route.odb" "$results/$stem.odb"
  score=$(awk -v s="$setup" -v h="$hold" 'BEGIN { print (s < h ? s : h) }')
  if [[ -z $best ]] || awk -v a="$score" -v b="$best_score" 'BEGIN { exit !(a > b) }'; then
    best=$stem
    best_score=$score
  fi
  if awk -v s="$setup" -v h="$hold" -v t="$target" 'BEGIN { exit !(s >= t && h >= t) }'; then
    echo "ECO: target met after round $round"
    break
  fi
  input=$stem.odb
done
cp "$results/$best.odb" "$results/5_route.odb"
cp "$results/${best}_slack.txt" "$results/5_4_eco_best_slack.txt"
if awk -v b="$best_score" -v t="$target" 'BEGIN { exit !(b >= t) }'; then
  echo "ECO: 5_route.odb is round $best's database, worst slack $best_score ns"
else
  echo "ECO: after $rounds rounds the best round is $best, worst slack $best_score ns, under the target of $target ns; 5_route.odb is its database and sign-off judges it"
fi
