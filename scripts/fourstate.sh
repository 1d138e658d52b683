#!/usr/bin/env bash
# =============================================================================
# fourstate.sh  Four-state reset simulation in Icarus
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/fourstate
patch_file=
while [ $# -gt 0 ]; do
  case $1 in
    --out)   out=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    *)       echo "fourstate: unknown option $1" >&2; exit 2 ;;
  esac
done
mkdir -p "$out"

# =============================================================================
# Sources
# =============================================================================
# A patched copy of the RTL is simulated alone, because the netlists were
# built from the unpatched sources.
rtl=rtl
if [ -n "$patch_file" ]; then
  rm -rf "$out/source"
  mkdir -p "$out/source"
  cp -r rtl "$out/source/"
  if ! patch -p1 -s -d "$out/source" --no-backup-if-mismatch < "$patch_file"; then
    echo "FOURSTATE ERROR  $patch_file does not apply to rtl/"
    exit 2
  fi
  rtl=$out/source/rtl
fi

common=("$rtl/kalisz_pkg.sv" "$rtl"/sram_*.sv "$rtl/regfile_64x64.sv" "$rtl"/sync_*.sv)
quadrant_rtl=("$rtl"/quad_*.sv "$rtl/quadrant.sv")
l1_cache_rtl=("$rtl"/l1_*.sv)
kalisz_rtl=("$rtl"/top_*.sv "$rtl/kalisz.sv")
bench=(tb/models/*.sv tb/fourstate_tb.sv)

netlist_dir=${FLOW_OUT:-build/flow}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
# have the same function, so their models are RVT copies under the other name.
cells=()
make_cells() {
  mkdir -p "$out/cells"
  for file in "$stdcell"/asap7sc7p5t_*_RVT_*.v; do
    [ -f "$file" ] || return 1
    cells+=("$file")
    for vt in L SL; do
      copy=$out/cells/$(basename "${file%.v}")_$vt.v
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$copy"
      cells+=("$copy")
    done
  done
}

# =============================================================================
# Runs
# =============================================================================
starts=("+start=x" "+start=random +seed=1")
status=0
summary=()

record() {
  summary+=("$(printf '%-10s %-22s %-6s %6s s' "$1" "$2" "$3" "$4")")
  case $3 in
    PASS)  ;;
    FAIL)  [ $status -ge 1 ] || status=1 ;;
    *)     status=2 ;;
  esac
}

# $1 design name, $2 time limit in seconds, then the source files
run_design() {
  local name=$1
  local limit=$2
  shift 2
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"

  echo "fourstate: $name, compiling"
  SECONDS=0
  if ! iverilog -g2012 -gsupported-assertions -s fourstate_tb -o "$dir/fourstate.vvp" \
         "$@" > "$dir/compile.log" 2>&1; then
    grep -v 'sorry' "$dir/compile.log" | head -n 10
    record "$name" compile ERROR $SECONDS
    return
  fi
  echo "fourstate: $name, compiled in $SECONDS s"

  for start in "${starts[@]}"; do
    local mode=${start%% *}
    mode=${mode#+start=}
    local log=$dir/sim_$mode.log
    SECONDS=0
    # shellcheck disable=SC2086
    timeout "$limit" vvp -n "$dir/fourstate.vvp" $start > "$log" 2>&1
    local rc=$?
    local seconds=$SECONDS
    local verdict
    verdict=$(grep -E '^FOURSTATE (PASS|FAIL)' "$log" | tail -n 1)
    grep -E '^(FOURSTATE|before reset|ports open|fourstate  cycles)' "$log" | head -n 24 | sed "s/^/  $name: /"
    if [ $rc -eq 0 ] && [[ $verdict == "FOURSTATE PASS"* ]]; then
      record "$name" "$start" PASS $seconds
    elif [[ $verdict == "FOURSTATE FAIL"* ]]; then
      record "$name" "$start" FAIL $seconds
    else
      echo "  $name: no verdict, vvp exit $rc (124 is the $limit s limit), see $log"
      record "$name" "$start" ERROR $seconds
    fi
  done
}

run_design rtl 300 "${common[@]}" "${quadrant_rtl[@]}" "${l1_cache_rtl[@]}" \
  "${kalisz_rtl[@]}" "${bench[@]}"

if [ -z "$patch_file" ]; then
  quadrant_net=$netlist_dir/quadrant/synth/quadrant.v
  l1_cache_net=$netlist_dir/l1_cache/synth/l1_cache.v
  kalisz_net=$netlist_dir/kalisz/synth/kalisz.v

  if [ -f "$quadrant_net" ] || [ -f "$l1_cache_net" ] || [ -f "$kalisz_net" ]; then
    if ! make_cells; then
      echo "fourstate: no ASAP7 cell models in $stdcell"
      record cells models ERROR 0
    fi
  fi

  quadrant_gates=("${quadrant_rtl[@]}")
  l1_cache_gates=("${l1_cache_rtl[@]}")
  [ -f "$quadrant_net" ] && quadrant_gates=("$quadrant_net")
  [ -f "$l1_cache_net" ] && l1_cache_gates=("$l1_cache_net")

  if [ -f "$quadrant_net" ] && [ ${#cells[@]} -gt 0 ]; then
    run_design quadrant 1800 "${common[@]}" "$quadrant_net" "${l1_cache_rtl[@]}" \
      "${kalisz_rtl[@]}" "${cells[@]}" "${bench[@]}"
  else
    echo "fourstate: no $quadrant_net, quadrant netlist not simulated"
  fi

  if [ -f "$l1_cache_net" ] && [ ${#cells[@]} -gt 0 ]; then
    run_design l1_cache 1800 "${common[@]}" "${quadrant_rtl[@]}" "$l1_cache_net" \
      "${kalisz_rtl[@]}" "${cells[@]}" "${bench[@]}"
  else
    echo "fourstate: no $l1_cache_net, l1_cache netlist not simulated"
  fi

  # The top netlist holds the partitions as black boxes, so it takes their
  # netlists where they exist and their RTL otherwise. Synthesis writes the
  # black boxes' localparams as parameter overrides, which no simulator takes,
  # so a copy of the netlist without them is simulated.
  if [ -f "$kalisz_net" ] && [ ${#cells[@]} -gt 0 ]; then
    awk '
      /^ *(quadrant|l1_cache) #\($/ { cell = $1; skip = 1; print "// dropped: " $0; next }
      skip && /^ *\) [^ ]+ \($/    { print "  " cell " " $2 " ("; skip = 0; next }
      skip                         { print "// dropped: " $0; next }
                                   { print }
    ' "$kalisz_net" > "$out/kalisz_netlist.v"
    grep '^// dropped' "$out/kalisz_netlist.v" | sed 's|^// dropped: *|fourstate: kalisz netlist override dropped: |'
    run_design kalisz 3600 "${common[@]}" "${quadrant_gates[@]}" "${l1_cache_gates[@]}" \
      "$out/kalisz_netlist.v" "${cells[@]}" "${bench[@]}"
  else
    echo "fourstate: no $kalisz_net, kalisz netlist not simulated"
  fi
fi

# =============================================================================
# Verdict
# =============================================================================
echo
printf '%-10s %-22s %-6s %8s\n' design start result time
printf '%s\n' "${summary[@]}"
case $status in
  0) echo "FOURSTATE PASS  no control output unknown after reset" ;;
  1) echo "FOURSTATE FAIL  an unknown value or an incomplete step, see $out" ;;
  *) echo "FOURSTATE ERROR  a run could not compile or did not end, see $out" ;;
esac
exit $status
