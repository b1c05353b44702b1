#!/usr/bin/env bash
# Judges a flat timing report: it must hold twelve scene lines (three modes, two corners, setup and
# hold), each with a numeric slack that is not negative.
set -uo pipefail
report=${1:?usage: flat_slack.sh REPORT}
[ -s "$report" ] || { echo "flat timing: no report at $report"; exit 1; }
lines=$(grep -c '^scene .* wns_ns' "$report")
[ "$lines" = 12 ] || { echo "flat timing: twelve scene lines expected, $lines found"; exit 1; }
grep '^scene' "$report"
awk '$1 == "scene" && $4 == "wns_ns" {
       if ($5 !~ /^-?[0-9]+(\.[0-9]+)?$/) { print "flat timing: unread slack on: " $0; bad++ }
       else if ($5 + 0 < 0) { print "flat timing: negative slack in scene " $2 " " $3 ": " $5 " ns"; bad++ }
     }
     END { if (bad) exit 1 }' "$report" || exit 1
echo "checked flat timing: 12 scenes, no negative slack"
