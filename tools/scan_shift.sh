#!/bin/sh
work=${1:?usage: scan_shift.sh FOLDER [SEED]}
seed=${2:-1}
wall=${SCAN_SHIFT_WALL:-600}
log=$work/sim.log

if [ ! -r "$work/files.f" ] || [ ! -r "$work/expected.txt" ]; then
  echo "scan shift: no file list or expectation in $work"
  exit 1
fi

# Zero-delay netlist in four states: the cell models' timing checks are off.
start=$(date +%s)
timeout "$wall" poppy sim -f "$work/files.f" --top scan_shift_tb -nospecify --seed "$seed" \
  +chains="$work/expected.txt" +seed="$seed" > "$log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

grep -e '^chain ' -e '^ERROR' "$log"
if [ $code -eq 124 ]; then
  echo "scan shift: no result within $wall s, see $log"
  exit 1
fi
if [ $code -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$log" || grep -q -e '^ERROR' -e 'SCAN SHIFT FAIL' "$log"; then
  echo "scan shift: failed (exit $code, $seconds s), see $log"
  grep -i -e 'error' -e 'fail' "$log" | grep -v -e '^ERROR' -e '^chain ' | head -n 5
  exit 1
fi
grep '^SCAN SHIFT PASS' "$log"
echo "scan shift: passed in $seconds s"
