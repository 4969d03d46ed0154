#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

work=${1:?build folder}
threshold=${2:-0.85}
seeds=16
mkdir -p $work

# BUILD
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') || {
  echo "WORKLOAD RATE FAIL: design.json unreadable"
  exit 2
}
verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --Mdir $work/obj \
  --top-module nidd_vrf_tb -o bench views/fakeregfile_128x64.sv $files > $work/build.log 2>&1 || {
  tail -20 $work/build.log
  echo "WORKLOAD RATE FAIL: the bench did not build"
  exit 2
}

# RUNS
# Three seeds at a time.
seq 1 $seeds | xargs -P 3 -I{} sh -c "timeout 300 $work/obj/bench +test=workload +seed={} +period_ns=1 > $work/seed_{}.log 2>&1; echo \$? > $work/seed_{}.status"

# FIGURES
# The printed figure has three decimals, so each seed is judged on its dispatch and cycle counts.
failed=0
minimum=""
for seed in $(seq 1 $seeds); do
  log=$work/seed_$seed.log
  status=$(cat $work/seed_$seed.status 2>/dev/null || echo none)
  last=$(grep -v '^- \|^$' $log 2>/dev/null | tail -n1)
  figure=$(sed -n 's/^FIGURE dispatch_rate \([0-9][0-9]*\.[0-9]*\)$/\1/p' $log 2>/dev/null)
  counts=$(sed -n 's/^workload: .* dispatches \([0-9][0-9]*\) to \([0-9][0-9]*\) in \([0-9][0-9]*\) cycles.*/\1 \2 \3/p' $log 2>/dev/null)
  if [ "$status" != 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "seed $seed: run failed (status $status, last line: $last)"
    failed=1
    continue
  fi
  if [ $(echo "$figure" | grep -c .) -ne 1 ] || [ $(echo "$counts" | grep -c .) -ne 1 ]; then
    echo "seed $seed: no single dispatch_rate figure and window count"
    failed=1
    continue
  fi
  read first last_dispatch cycles <<< "$counts"
  rate=$(awk -v first=$first -v last=$last_dispatch -v cycles=$cycles \
    'BEGIN { if (cycles > 0) printf "%.5f", (last - first) / cycles; else print "none" }')
  verdict=$(awk -v rate=$rate -v figure=$figure -v bar=$threshold 'BEGIN {
    if (rate == "none" || rate - figure > 0.0005 || figure - rate > 0.0005) print "unparsed";
    else print (rate >= bar) ? "at or above" : "BELOW" }')
  if [ "$verdict" = unparsed ]; then
    echo "seed $seed: figure $figure does not match its window of $counts"
    failed=1
    continue
  fi
  echo "seed $seed: dispatch_rate $figure ($rate, $((last_dispatch - first)) dispatches in $cycles cycles), $verdict $threshold"
  [ "$verdict" = BELOW ] && failed=1
  if [ -z "$minimum" ] || awk -v rate=$rate -v low=$minimum 'BEGIN { exit !(rate < low) }'; then
    minimum=$rate
  fi
done

echo "minimum dispatch_rate ${minimum:-none} over the seeds that ran, threshold $threshold"
if [ $failed -ne 0 ]; then
  echo "WORKLOAD RATE FAIL"
  exit 1
fi
echo "WORKLOAD RATE PASS"
