#!/bin/sh
# The IR split must fail on a drop over the top's share at a slice, on one over a slice's own share, on a
# missing sign-off output and on a line it can't read.
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/ir_split
work=build/targets/cases/ir_split
rm -rf $work && mkdir -p $work

# $1 case. Each level's folder comes from the case, or from $work/$1/LEVEL where the case has its own.
run_split() {
  for level in rxr_slice rxr_place rxr_top; do
    dir=$cases/$level
    [ -d $work/$1/$level ] && dir=$work/$1/$level
    eval "IR_DIR_$level=$dir; export IR_DIR_$level"
  done
  TARGETS_DIR=$work/$1 openroad -no_splash -no_init -exit scripts/ir_split.tcl > $work/$1.log 2>&1
}

# $1 case, $2 level, $3 a file that replaces the clean one
variant() {
  mkdir -p $work/$1/$2
  cp $cases/$2/* $work/$1/$2/
  [ $# -lt 3 ] || cp $3 $work/$1/$2/
}

# $1 case, $2 the line that must fail
expect_miss() {
  if run_split $1; then
    echo "FAIL case $1 passed"
    status=1
  elif ! grep -Eq "^FAIL ir $2" $work/$1.log; then
    cat $work/$1.log
    echo "FAIL case $1 has no failing line $2"
    status=1
  else
    grep '^FAIL' $work/$1.log
  fi
}

status=0

# CLEAN
mkdir -p $work/clean
if ! run_split clean; then
  cat $work/clean.log
  echo "FAIL the clean case did not pass"
  status=1
fi

# OVER THE SHARES
variant top_over rxr_top $cases/over/rxr_top/VDD.voltage.csv
expect_miss top_over 'rxr_top/u_slice2/VDD: 2\.50 %'
grep -q '^FAIL ir total/u_slice2/VDD: 3\.29 %' $work/top_over.log || { echo "FAIL case top_over: the sum passed"; status=1; }

variant slice_over rxr_slice $cases/over/rxr_slice/VDD.voltage.csv
expect_miss slice_over 'rxr_slice/VDD: worst 1\.20 %'

# MISSING AND UNREAD INPUTS
variant missing rxr_place
rm $work/missing/rxr_place/VSS.voltage.csv
expect_miss missing 'inputs/rxr_place: missing .*rxr_place/VSS\.voltage\.csv'

variant unread rxr_top
sed -i 's/^u_slice1,VSS,M6,346.4640,201.4200,0.009100$/u_slice1,VSS,M6,346.4640,201.4200/' $work/unread/rxr_top/VSS.voltage.csv
expect_miss unread 'inputs: unparsed line 5 of .*rxr_top/VSS\.voltage\.csv'

[ $status -eq 0 ] && echo "PASS the IR split passes the clean case and fails on all four bad inputs"
exit $status
