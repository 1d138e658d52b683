#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh  Scan shift simulation of a stitched netlist in Icarus
# =============================================================================
# Usage: scan_shift.sh [--expect-fail] LEVEL NETLIST CHAINS OUTDIR
# --expect-fail runs the bad cases of tests/cases/scan_shift_bad on copies of
# NETLIST and exits 0 only if each of them fails the shift.
set -uo pipefail
self=$(realpath "$0")

expect_fail=0
if [ "${1:-}" = "--expect-fail" ]; then
  expect_fail=1
  shift
fi
if [ $# -ne 4 ]; then
  echo "usage: scan_shift.sh [--expect-fail] LEVEL NETLIST CHAINS OUTDIR" >&2
  exit 2
fi
level=$1
netlist=$(realpath -m "$2")
chains=$(realpath -m "$3")
out=$(realpath -m "$4")
cd "$(dirname "$self")/.."

# =============================================================================
# Bad cases
# =============================================================================
# Each bad case breaks one link of a copy of the netlist, by bypassing a flop,
# by tying a flop's SE low and by leaving a flop's SI open. The check passes
# only when the simulation fails that chain alone, and not when the copy or a
# tool fails.
if [ $expect_fail -eq 1 ]; then
  status=0
  for mode in skip enable open; do
    dir=$out/$mode
    mkdir -p "$dir"
    if ! broken=$(bash tests/cases/scan_shift_bad/break_chain.sh $mode "$netlist" "$chains" "$dir/broken.v"); then
      echo "scan_shift: bad case $mode could not be made from $netlist"
      status=1
      continue
    fi
    read -r chain victim <<< "$broken"
    echo "scan_shift: bad case $mode, chain $chain at $victim"
    bash "$self" "$level" "$dir/broken.v" "$chains" "$dir/run" > "$dir/run.log"
    result=$?
    sed 's/^/  /' "$dir/run.log"
    if [ $result -ne 1 ]; then
      echo "scan_shift: exit $result on bad case $mode, the check did not run to a failure"
      status=1
    elif ! grep -Eq "^SCAN SHIFT chain $chain FAIL .*(wrong +[1-9]|unknown +[1-9])" "$dir/run.log"; then
      echo "scan_shift: the shift of chain $chain did not fail in bad case $mode"
      status=1
    elif grep -E "^SCAN SHIFT chain [0-9]+ FAIL" "$dir/run.log" | grep -vq "^SCAN SHIFT chain $chain "; then
      echo "scan_shift: a chain other than $chain failed in bad case $mode"
      status=1
    else
      echo "scan_shift: bad case $mode failed on chain $chain, as it must"
    fi
  done
  exit $status
fi

# =============================================================================
# Inputs
# =============================================================================
for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "SCAN ERROR  missing $file"
    echo "SCAN FAIL  $level"
    exit 2
  fi
done
for tool in iverilog vvp python3; do
  if ! command -v $tool > /dev/null; then
    echo "SCAN ERROR  no $tool on the path"
    echo "SCAN FAIL  $level"
    exit 2
  fi
done
rm -rf "$out"
mkdir -p "$out/cells"

# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
# have the same function, so their models are RVT copies under the other name.
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=()
for file in "$stdcell"/asap7sc7p5t_*_RVT_*.v; do
  if [ ! -f "$file" ]; then
    echo "SCAN ERROR  no ASAP7 cell models in $stdcell"
    echo "SCAN FAIL  $level"
    exit 2
  fi
  cells+=("$file")
  for vt in L SL; do
    copy=$out/cells/$(basename "${file%.v}")_$vt.v
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$copy"
    cells+=("$copy")
  done
done
macros=(tb/models/*.sv)

# =============================================================================
# Trace and testbench
# =============================================================================
if ! python3 scripts/scan_shift/bench.py --netlist "$netlist" --chains "$chains" \
       --models "${cells[@]}" "${macros[@]}" --bench "$out/scan_shift_tb.v" \
       --boxes "$out/boxes.v" > "$out/trace.log" 2>&1; then
  cat "$out/trace.log"
  grep -q '^SCAN ERROR' "$out/trace.log" || echo "SCAN ERROR  bench.py failed, see $out/trace.log"
  echo "SCAN FAIL  $level"
  exit 2
fi
grep '^SCAN BOX' "$out/trace.log"

# =============================================================================
# Simulation
# =============================================================================
SECONDS=0
if ! iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" "$out/scan_shift_tb.v" \
       "$netlist" "$out/boxes.v" "${cells[@]}" "${macros[@]}" > "$out/compile.log" 2>&1; then
  grep -v sorry "$out/compile.log" | head -n 20
  echo "SCAN ERROR  compile failed, see $out/compile.log"
  echo "SCAN FAIL  $level"
  exit 2
fi
compile_time=$SECONDS

SECONDS=0
timeout 3600 vvp -n "$out/scan_shift.vvp" > "$out/sim.log" 2>&1
rc=$?
sim_time=$SECONDS
if [ $rc -ne 0 ] || ! grep -q '^SCAN END' "$out/sim.log" || grep -q '^SCAN TIMEOUT' "$out/sim.log"; then
  tail -n 20 "$out/sim.log"
  echo "SCAN ERROR  simulation did not finish, vvp exit $rc (124 is the time limit), see $out/sim.log"
  echo "SCAN FAIL  $level"
  exit 2
fi

# =============================================================================
# Verdict
# =============================================================================
# A chain passes when its trace matches the record, its output turns known
# after exactly its length, and every bit after the flush comes out known, in
# order and with the chain's polarity.
status=0
while read -r _ _ index _ clock _ length _ polarity _ expected _ compared _ wrong _ unknown _ known _ first_wrong; do
  trace=$(grep "^SCAN TRACE chain $index " "$out/trace.log" | awk '{print $5}')
  shift_result=PASS
  if [ "$compared" -ne "$expected" ] || [ "$wrong" -ne 0 ] || [ "$unknown" -ne 0 ] ||
     [ "$known" -ne "$length" ]; then
    shift_result=FAIL
    status=1
  fi
  [ "$trace" = PASS ] || status=1
  printf 'SCAN SHIFT chain %s %s  %-4s length %4s  polarity %s  compared %3s  wrong %3s  unknown %3s  known from cycle %s  trace %s\n' \
    "$index" "$shift_result" "$clock" "$length" "$polarity" "$compared" "$wrong" "$unknown" "$known" "$trace"
  if [ "$wrong" -ne 0 ]; then
    echo "  chain $index: $wrong of $compared bits wrong, the first at cycle $first_wrong"
  fi
  if [ "$unknown" -ne 0 ]; then
    echo "  chain $index: $unknown of $compared bits unknown after the flush"
  fi
  if [ "$known" -lt 0 ]; then
    echo "  chain $index: scan_out never turned known"
  elif [ "$known" -ne "$length" ]; then
    echo "  chain $index: the first known bit came out after $known cycles, not $length"
  fi
done < <(grep '^SCAN chain' "$out/sim.log")
grep '^SCAN TRACE' "$out/trace.log" | grep -v ' PASS ' | sed 's/^/  /'

records=$(grep -c '^chain ' "$chains")
simulated=$(grep -c '^SCAN chain' "$out/sim.log")
if [ "$records" -ne "$simulated" ]; then
  echo "SCAN ERROR  $records chains in $chains, $simulated simulated"
  status=2
fi
echo "scan_shift: $level, compile $compile_time s, simulation $sim_time s"
if [ $status -eq 0 ]; then
  echo "SCAN PASS  $level, $records chains shifted through"
else
  echo "SCAN FAIL  $level, see $out"
fi
exit $status
