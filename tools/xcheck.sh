#!/bin/sh
# Runs the reset tests of the bench in four states, where an output left unreset stays unknown.
files=${1:-tb/bench.f}
out=${2:-build/verif/xcheck}
mkdir -p "$out"
status=0

for test in reset_random reset_traffic; do
  for seed in 1 2; do
    log=$out/$test.$seed.log
    poppy sim -f "$files" --top tb --seed $seed +test=$test +seed=$seed > "$log" 2>&1
    code=$?

    # exit code, last line and error lines all count
    if [ $code -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q -e '^ERROR' -e 'BENCH FAIL' "$log"; then
      echo "xcheck: $test seed $seed failed (exit $code), see $log"
      grep -m 5 '^ERROR' "$log"
      status=1
    else
      echo "xcheck: $test seed $seed passed"
    fi
  done
done

exit $status
