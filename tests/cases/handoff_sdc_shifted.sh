#!/usr/bin/env bash
# Writes a copy of a hand-off SDC whose first link-layer input budget is
# 20 ps later, which the hand-off check must refuse.
# Usage: handoff_sdc_shifted.sh GOOD_SDC BAD_SDC
set -euo pipefail
good=$1
bad=$2
awk '
  !done && /^set_input_delay / && /lnk_/ && / -max / {
    $2 = $2 + 20.0
    done = 1
  }
  { print }
  END { if (!done) { print "handoff_sdc_shifted: no link input budget found" > "/dev/stderr"; exit 1 } }
' "$good" > "$bad"
if cmp -s "$good" "$bad"; then
  echo "handoff_sdc_shifted: the copy is unchanged" >&2
  exit 1
fi
