#!/usr/bin/env bash
# =============================================================================
# install_monitor.sh  Base bench runs with the install pairing monitor
# =============================================================================
# Counts the L1 tag stage's install writes, and those without an install
# read at the edge before, over every run of the base bench. The counts
# support the equivalence of mutant 94 (runs/mutants.rst, section 6).
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/install_monitor}
rm -rf "$out" && mkdir -p "$out"

# Design, macro models and bench of the top
mapfile -t sources < <(python3 - <<'PYTHON'
import glob, json
design = json.load(open("designs/kalisz.json"))
files = []
for pattern in design["files"]:
    files += sorted(glob.glob(pattern))
for name in ("fakeram7_64x28", "fakeram_256x128", "fakeregfile_64x64"):
    files.append(f"tb/models/{name}.sv")
files += design["bench"]["files"] + ["tb/monitors/install_monitor.sv"]
print("\n".join(files))
PYTHON
)
mapfile -t runs < <(python3 -c "
import json
print('\n'.join(json.load(open('designs/kalisz.json'))['bench']['plusargs']))")

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module kalisz_tb -Itb -Irtl --Mdir "$out/obj" -o bench \
  -j 2 "${sources[@]}" > "$out/build.log" 2>&1

writes=0
unpaired=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
  # shellcheck disable=SC2086
  "$out/obj/bench" $plusargs +period_ns=1.25 > "$out/$name.log" 2>&1
  grep -q "^BENCH PASS" "$out/$name.log" || { echo "install_monitor: run $plusargs failed, see $out/$name.log"; exit 1; }
  line=$(grep "^MONITOR install writes" "$out/$name.log") || { echo "install_monitor: no monitor line in $out/$name.log"; exit 1; }
  read -r run_writes run_unpaired < <(echo "$line" | sed -E 's/.*writes ([0-9]+), .* before ([0-9]+)/\1 \2/')
  printf "%-28s %6d install writes, %d without the install read before\n" "$plusargs" "$run_writes" "$run_unpaired"
  writes=$((writes + run_writes))
  unpaired=$((unpaired + run_unpaired))
done
echo "install_monitor: $writes install writes over ${#runs[@]} runs, $unpaired without the install read at the edge before"
