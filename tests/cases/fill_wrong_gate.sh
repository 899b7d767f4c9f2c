#!/usr/bin/env bash
# ============================================================================
# fill_wrong_gate.sh  deliberate fault: one new NAND2 made an AND2
# ============================================================================

# Deliberate fault for the fill compare, never applied to a netlist that is
# handed on. The first new NAND2 of the fill ECO becomes an AND2 in a copy
# of the patched netlist, which the compare with the reference must refuse.
# Usage: fill_wrong_gate.sh GOOD_NETLIST BAD_NETLIST
set -euo pipefail
good=$1
bad=$2
awk '
  !done && $1 == "NAND2x1_ASAP7_75t_L" && $2 ~ /^fill_[0-9]+$/ {
    sub(/NAND2x1_ASAP7_75t_L/, "AND2x2_ASAP7_75t_L")
    done = 1
  }
  { print }
  END { if (!done) { print "fill_wrong_gate: no new NAND2 found" > "/dev/stderr"; exit 1 } }
' "$good" > "$bad"
if cmp -s "$good" "$bad"; then
  echo "fill_wrong_gate: the copy is unchanged" >&2
  exit 1
fi
