#!/usr/bin/env bash
# =============================================================================
# break_chain.sh  Netlist copy with one link of a scan chain broken
# =============================================================================
# Usage: break_chain.sh skip|enable|open NETLIST CHAINS COPY
# Flop 100 of the first chain in the record is the victim. "skip" bypasses
# it, so that the SI of flop 101 takes the net on the SI of flop 100, and the
# chain is one flop short. "enable" ties its SE low, so that it captures
# functional data in shift. "open" leaves its SI unconnected, so that it
# shifts out unknowns. Prints the chain and the victim.
set -euo pipefail
mode=$1
netlist=$2
chains=$3
copy=$4
position=100

read -r chain victim follower < <(awk -v position=$position '
  /^chain / { if (chain != "") exit; chain = $2; count = 0; next }
  /^#/ || NF == 0 { next }
  chain != "" { count++ }
  count == position     { victim = $1 }
  count == position + 1 { print chain, victim, $1; exit }
' "$chains")
if [ -z "${follower:-}" ]; then
  echo "break_chain: the first chain of $chains is shorter than $((position + 1)) flops" >&2
  exit 1
fi

# Instance names in the netlist are escaped identifiers, one pin a line
case $mode in
  skip)
    awk -v victim="$victim" -v follower="$follower" '
      function name_of(line,   fields) {
        split(line, fields, " ")
        sub(/^\\/, "", fields[2])
        return fields[2]
      }
      NR == FNR {
        if ($0 ~ /^ [A-Za-z]/) current = name_of($0)
        if (current == victim && match($0, /\.SI\([^)]*\)/)) net = substr($0, RSTART, RLENGTH)
        next
      }
      net == "" { print "break_chain: no SI on " victim > "/dev/stderr"; exit 1 }
      {
        if ($0 ~ /^ [A-Za-z]/) current = name_of($0)
        if (current == follower && $0 ~ /\.SI\(/) { sub(/\.SI\([^)]*\)/, net); done = 1 }
        print
      }
      END { if (!done) exit 1 }
    ' "$netlist" "$netlist" > "$copy"
    ;;
  enable)
    awk -v victim="$victim" '
      function name_of(line,   fields) {
        split(line, fields, " ")
        sub(/^\\/, "", fields[2])
        return fields[2]
      }
      {
        if ($0 ~ /^ [A-Za-z]/) current = name_of($0)
        if (current == victim && $0 ~ /\.SE\(/) { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); done = 1 }
        print
      }
      END { if (!done) exit 1 }
    ' "$netlist" > "$copy"
    ;;
  open)
    awk -v victim="$victim" '
      function name_of(line,   fields) {
        split(line, fields, " ")
        sub(/^\\/, "", fields[2])
        return fields[2]
      }
      {
        if ($0 ~ /^ [A-Za-z]/) current = name_of($0)
        if (current == victim && $0 ~ /\.SI\(/) { sub(/\.SI\([^)]*\)/, ".SI()"); done = 1 }
        print
      }
      END { if (!done) exit 1 }
    ' "$netlist" > "$copy"
    ;;
  *)
    echo "break_chain: unknown mode $mode" >&2
    exit 1
    ;;
esac
echo "$chain $victim"
