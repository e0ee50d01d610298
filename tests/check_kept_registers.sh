#!/bin/sh
# The kept-register check must fail on a slice netlist that lost one generation bit, and on a missing file.
set -u
cd "$(dirname "$0")/.."
netlist=${1:-build/rxr_slice/synth/synth.v}
work=build/tests/kept_registers
mkdir -p $work

python3 scripts/check_kept_registers.py "$netlist" > $work/clean.log || { cat $work/clean.log; echo "FAIL the clean netlist did not pass"; exit 1; }

sed 's/u_pipeline\.m_generation\[3\]/u_pipeline.m_renamed[3]/g' "$netlist" > $work/missing_bit.v
if python3 scripts/check_kept_registers.py $work/missing_bit.v > $work/missing_bit.log; then
  echo "FAIL a netlist without m_generation[3] passed"; exit 1
fi
grep -q "FAIL u_pipeline.m_generation: bits \[3\] missing" $work/missing_bit.log || { cat $work/missing_bit.log; exit 1; }

if python3 scripts/check_kept_registers.py $work/no_such_file.v > $work/no_file.log; then
  echo "FAIL a missing netlist passed"; exit 1
fi
echo "kept-register check: passes the clean netlist, fails a lost bit and a missing file"
