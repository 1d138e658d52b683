#!/bin/sh
# =============================================================================
# run_models.sh  Build and run the L1 protocol models
# =============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/model}
threads=2
mkdir -p "$out"

# Generate, compile and run one model, keeping its log
check() {
  name=$1
  source=$2
  echo "== $name"
  rumur --quiet --threads $threads --deadlock-detection stuck \
        --output "$out/$name.c" "$source" || return 1
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || return 1
  "$out/$name" > "$out/$name.log" 2>&1
  result=$?
  grep -E "No error found|error\(s\) found|states, .* rules fired" "$out/$name.log"
  [ $result -eq 0 ] && grep -q "No error found" "$out/$name.log"
}

status=0

check l1_messages "$root/model/l1_messages.m" || status=1

check l1_pipeline "$root/model/l1_pipeline.m" || status=1

# With three entries four requests cannot use up the MSHRs, so the same
# model is also run with two, where the MSHR check of rule 5 is reached.
sed 's/^  MSHRS         : 3;/  MSHRS         : 2;/' "$root/model/l1_pipeline.m" \
  > "$out/l1_pipeline_mshrs2.m"
if grep -q '^  MSHRS         : 2;' "$out/l1_pipeline_mshrs2.m"; then
  check l1_pipeline_mshrs2 "$out/l1_pipeline_mshrs2.m" || status=1
else
  echo "l1_pipeline_mshrs2: MSHRS constant not found"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "MODELS PASS"
else
  echo "MODELS FAIL"
fi
exit $status
