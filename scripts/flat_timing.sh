#!/usr/bin/env bash
# =============================================================================
# flat_timing.sh  Flat timing over the hierarchy at both corners
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/checks/flat
top=kalisz
sdc=constraints/kalisz_func.sdc
clock=core_clk
mode=func
level=kalisz
threads=2
extra=
time_limit=3600
netlists=()
partitions=()
declare -A top_spef=()
declare -A block_spefs=()
declare -A extra_liberty=()
while [ $# -gt 0 ]; do
  case $1 in
    --out)        out=$2; shift 2 ;;
    --top)        top=$2; shift 2 ;;
    --sdc)        sdc=$2; shift 2 ;;
    --clock)      clock=$2; shift 2 ;;
    --mode)       mode=$2; shift 2 ;;
    --level)      level=$2; shift 2 ;;
    --threads)    threads=$2; shift 2 ;;
    --extra)      extra="$extra $2"; shift 2 ;;
    --liberty)    extra_liberty[$2]+="$3 "; shift 3 ;;
    --netlist)    netlists+=("$2"); shift 2 ;;
    --partition)  partitions+=("$2"); shift 2 ;;
    --top-spef)   top_spef[$2]=$3; shift 3 ;;
    --block-spef) block_spefs[$2]+="$3=$4 "; shift 4 ;;
    *)            echo "flat_timing: unknown option $1" >&2; exit 2 ;;
  esac
done
mkdir -p "$out"

# Under read_spef -path, OpenSTA drops every coupling line of a partition's
# SPEF with a node named by a partition port, which left some partition
# output wires a quarter short of their capacitance. Each partition SPEF is
# read as a copy with its coupling capacitances grounded at their own net's
# node, as OpenSTA grounds the rest (scripts/ground_couplings.py).
declare -A grounded=()
for corner in "${!block_spefs[@]}"; do
  list=""
  for entry in ${block_spefs[$corner]}; do
    instance=${entry%%=*}
    file=${entry#*=}
    # A SPEF that cannot be read is left to the timing session, which fails
    # on it at its corner
    if [ ! -r "$file" ]; then
      grounded[$file]=$file
    elif [ -z "${grounded[$file]:-}" ]; then
      mkdir -p "$out/spef"
      target=$out/spef/$(echo "$file" | sha256sum | cut -c1-16).spef
      if ! python3 scripts/ground_couplings.py "$file" "$target" > "$target.log" 2>&1; then
        echo "FAIL flat/spef none - ground_couplings.py failed on $file, see $target.log"
        echo "flat_timing: failed, logs in $out"
        exit 1
      fi
      grounded[$file]=$target
    fi
    list+="$instance=${grounded[$file]} "
  done
  block_spefs[$corner]=$list
done

# =============================================================================
# Corners
# =============================================================================
# Each corner takes the kit's Liberty lists of the flow, read from the
# platform settings of the level, with the SRAM views that the level adds.
# The flow names the slow corner WC and the fast one BC.
declare -A flow_corner=([slow]=WC [fast]=BC)
declare -A kit_corner=([slow]=SS [fast]=FF)
status=0
for corner in slow fast; do
  log=$out/flat_$corner.log
  liberty=$(make -s --no-print-directory -f flow/flow.mk LEVEL="$level" \
              CORNER="${flow_corner[$corner]}" \
              --eval 'print-liberty: ; @echo $(LIB_FILES)' print-liberty 2>"$out/liberty_$corner.err")
  liberty="$liberty ${extra_liberty[$corner]:-}"
  if [ -z "${liberty// /}" ]; then
    echo "FAIL flat/$corner none - no Liberty list from the $level platform settings" | tee "$log"
    status=1
    continue
  fi

  FLAT_CORNER=$corner FLAT_TOP=$top FLAT_CLOCK=$clock FLAT_OUT=$out \
  FLAT_MODE=$mode FLAT_KIT_CORNER=${kit_corner[$corner]} \
  FLAT_PARTITIONS="${partitions[*]}" FLAT_NETLISTS="${netlists[*]}" \
  FLAT_SDC=$sdc FLAT_LIBERTY="$liberty" FLAT_EXTRA="$extra" \
  FLAT_TOP_SPEF="${top_spef[$corner]:-}" FLAT_BLOCK_SPEFS="${block_spefs[$corner]:-}" \
    timeout "$time_limit" sta -no_init -no_splash -threads "$threads" -exit \
      scripts/flat_timing.tcl > "$log" 2>&1
  result=$?
  grep -E '^(PASS|FAIL|NOTE) ' "$log"

  # Only the script's own verdict line counts, so that a crash, a time-out
  # or an early exit of sta is a failure.
  if ! grep -q '^flat_timing: ' "$log"; then
    echo "FAIL flat/$corner none - sta ended with $result and no verdict, see $log"
    status=1
  elif [ $result -ne 0 ]; then
    status=1
  fi
done

rm -rf "$out/spef"
if [ $status -ne 0 ]; then
  echo "flat_timing: failed, logs in $out"
  exit 1
fi
echo "flat_timing: every item passed at both corners"
