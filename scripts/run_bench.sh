#!/bin/sh
# Builds the top-level testbench in Verilator under build/tb and runs every run of the bench.
# Usage: scripts/run_bench.sh [run plusargs ...]; without arguments, the runs of designs/rxr_top.json.
set -e
cd "$(dirname "$0")/.."
out=build/tb
mkdir -p $out
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb -Mdir $out/obj -j 8 -f tb/bench.f > $out/build.log 2>&1 \
  || { tail -20 $out/build.log; exit 1; }

if [ $# -eq 0 ]; then
  set -- $(python3 -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("designs/rxr_top.json"))["bench"]["plusargs"]))')
fi

failed=0
for run in "$@"; do
  name=$(echo "$run" | tr -d '+' | tr ',' '_' | tr '=' '-')
  start=$(date +%s.%N)
  $out/obj/Vtb $(echo "$run" | tr ',' ' ') +period_ns=0.952 > $out/$name.log 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' $out/$name.log | tail -1)
  cycles=$(sed -n 's/^FIGURE cycles //p' $out/$name.log)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $out/$name.log; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-40s %-5s %8s cycles %6.2f s\n' "$run" "$result" "$cycles" "$seconds"
  grep '^FIGURE' $out/$name.log | grep -v 'FIGURE cycles' | sed 's/^/    /'
done
[ $failed -eq 0 ]
