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

# Copy the pipeline model with each sed edit applied, failing on one that
# changes nothing
resize() {
  copy=$1
  shift
  cp "$root/model/l1_pipeline.m" "$copy"
  for edit in "$@"; do
    before=$(cksum < "$copy")
    sed -i "$edit" "$copy"
    if [ "$(cksum < "$copy")" = "$before" ]; then
      echo "$(basename "$copy"): no change from $edit"
      return 1
    fi
  done
}

# With one L2 queue entry there is never room while a request is in the
# tag stage, so no request is held behind an undecided one alone.
if resize "$out/l1_pipeline.m" \
     '/cover "request held behind an undecided one"/d'; then
  check l1_pipeline "$out/l1_pipeline.m" || status=1
else
  status=1
fi

# With two L2 queue entries four requests cannot both fill the queue and
# cache the line that a waiting store names, so that cover is dropped.
if resize "$out/l1_pipeline_l2q2.m" \
     's/^  L2Q_DEPTH     : 1;/  L2Q_DEPTH     : 2;/' \
     '/cover "hit waits behind a store to its line"/d'; then
  check l1_pipeline_l2q2 "$out/l1_pipeline_l2q2.m" || status=1
else
  status=1
fi

# Three MSHRs as well. Four requests then cannot use them all up, and no
# hit can find an older request waiting.
if resize "$out/l1_pipeline_mshrs3.m" \
     's/^  L2Q_DEPTH     : 1;/  L2Q_DEPTH     : 2;/' \
     's/^  MSHRS         : 2;/  MSHRS         : 3;/' \
     '/cover "hit waits behind a store to its line"/d' \
     '/cover "hit passes a waiting request"/d' \
     '/cover "served request frees its entry past a waiting one"/d' \
     '/cover "load waits for an MSHR"/d'; then
  check l1_pipeline_mshrs3 "$out/l1_pipeline_mshrs3.m" || status=1
else
  status=1
fi

if [ $status -eq 0 ]; then
  echo "MODELS PASS"
else
  echo "MODELS FAIL"
fi
exit $status
