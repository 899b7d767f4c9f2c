#!/usr/bin/env bash
# ============================================================================
# check_scan_shift.sh  scan shift simulation through every chain
# ============================================================================

set -euo pipefail

fail() {
  echo "check_scan_shift: $*" >&2
  echo "check_scan_shift FAIL"
  exit 1
}

[ $# -eq 1 ] || { echo "usage: $0 NETLIST.v" >&2; exit 2; }
netlist=$(realpath -e "$1") || fail "no netlist $1"

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
bench=tests/scan_shift/alp_scan_shift_tb.sv
time_limit=${SCAN_SHIFT_TIMEOUT:-1800}
chain_count=16

for tool in openroad iverilog vvp perl timeout; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
for file in $bench scripts/trace_scan_chains.tcl scripts/asap7_cell_models.pl \
            sim/fakeram_256x128.sv sim/fakeram7_64x256.sv; do
  [ -s $file ] || fail "missing $file"
done

# The platform's empty.v gives the tap, filler and decap cells, which the kit's
# model files leave out
kit_files=$(ls $kit/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v $kit/empty.v 2>/dev/null) \
  || fail "no cell models in $kit"
[ $(echo "$kit_files" | wc -l) -eq 6 ] || fail "expected six cell model files in $kit"

run=build/scan_shift/$(basename "$netlist" .v)
rm -rf $run
mkdir -p $run

# ----------------------------------------------------------------------------
# Chains from the netlist
# ----------------------------------------------------------------------------

SCAN_NETLIST=$netlist SCAN_OUT_DIR=$run \
  timeout $time_limit openroad -exit -no_init -threads 2 scripts/trace_scan_chains.tcl > $run/trace.log 2>&1 \
  || { grep -E 'ERROR|Error|error' $run/trace.log | head -n 20 >&2; fail "chain trace failed"; }
[ -s $run/chains.txt ] || fail "chain trace wrote no report"

failures=0
lengths=()
inversions=()
on_apb=()
traced=()
for ((index = 0; index < chain_count; index++)); do
  line=$(grep -E "^chain +$index " $run/chains.txt) || fail "no trace of chain $index"
  read -r _ _ length inverters clock status <<< "$line"
  case $clock in
    clk)      apb=0 ;;
    apb_pclk) apb=1 ;;
    *)        apb=0; [ "$status" = ok ] && status="clocked by $clock" ;;
  esac
  if [ "$status" = ok ]; then
    traced[$index]=1
  else
    traced[$index]=0
    echo "trace chain $index: $status  FAIL"
    failures=$((failures + 1))
  fi
  lengths[$index]=$length
  inversions[$index]=$((length + inverters))
  on_apb[$index]=$apb
done

flops_line=$(grep -E '^flops ' $run/chains.txt) || fail "no flop count"
read -r _ flop_count _ off_chain rest <<< "$flops_line"
echo "trace $flop_count flops, $off_chain on no chain"
if [ "$off_chain" != 0 ]; then
  echo "trace flops on no chain: $rest  FAIL"
  failures=$((failures + 1))
fi

# Chain 0 takes the low bits of each vector
vector() {
  local width=$1 values=$2 result="" index
  for ((index = chain_count - 1; index >= 0; index--)); do
    result+="${width}'d$(echo $values | cut -d' ' -f$((index + 1))), "
  done
  echo "{${result%, }}"
}
bits() {
  local values=$1 result="" index
  for ((index = chain_count - 1; index >= 0; index--)); do
    result+=$(echo $values | cut -d' ' -f$((index + 1)))
  done
  echo "${chain_count}'b$result"
}
{
  echo "localparam int CHAINS = $chain_count;"
  echo "localparam logic [CHAINS*16-1:0] CHAIN_LENGTHS    = $(vector 16 "${lengths[*]}");"
  echo "localparam logic [CHAINS*16-1:0] CHAIN_INVERSIONS = $(vector 16 "${inversions[*]}");"
  echo "localparam logic [CHAINS-1:0]    CHAIN_ON_APB     = $(bits "${on_apb[*]}");"
  echo "localparam logic [CHAINS-1:0]    CHAIN_TRACED     = $(bits "${traced[*]}");"
} > $run/chains.svh

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

perl scripts/asap7_cell_models.pl "R L SL" "" $kit_files > $run/cells.v || fail "no cell models"

# The kit's models switch in zero time, so a register whose clock passes
# more tree buffers than its neighbour's took the neighbour's new value in
# the same edge (chains 14 and 15 of run 42). Each register output is held
# back 10 ps, after every clock buffer has settled; the chains' real hold is
# sign-off's to judge.
sed -i -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' $run/cells.v
[ $(grep -c 'buf #0.01 (QN\?, int_fwire_IQN\?);' $run/cells.v) -gt 0 ] || fail "no register output to delay"

if ! iverilog -g2012 -s alp_scan_shift_tb -I $run -o $run/sim.vvp $bench "$netlist" \
       sim/fakeram_256x128.sv sim/fakeram7_64x256.sv $run/cells.v > $run/compile.log 2>&1; then
  grep -v 'sorry:\|Timing checks are not supported' $run/compile.log | tail -n 20 >&2
  fail "compile error"
fi

status=0
timeout $time_limit vvp -n $run/sim.vvp > $run/sim.log 2>&1 || status=$?
[ $status -eq 124 ] && fail "time-out after $time_limit s"
[ $status -eq 0 ] || { tail -n 20 $run/sim.log >&2; fail "simulator exit $status"; }

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

for ((index = 0; index < chain_count; index++)); do
  line=$(grep -E "^shift chain +$index .*(PASS|FAIL)$" $run/sim.log) || fail "no result for chain $index"
  echo "$line"
  case $line in
    *PASS) ;;
    *)     [ ${traced[$index]} -eq 1 ] && failures=$((failures + 1)) ;;
  esac
done
grep -qE '^SCAN_SHIFT (PASS|FAIL)' $run/sim.log || fail "simulation ended without a verdict"

if [ $failures -eq 0 ] && grep -q '^SCAN_SHIFT PASS$' $run/sim.log; then
  echo "check_scan_shift PASS"
else
  echo "check_scan_shift FAIL"
  exit 1
fi
