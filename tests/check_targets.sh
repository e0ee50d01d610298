#!/bin/sh
# The targets step must fail on a routed top with a cell in the keep-out, on a slice whose clock pin arrives
# late against the top's mean, and on a missing skew report.
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/targets
work=build/targets/cases
routed=build/rxr_top/route/final.def
if [ ! -r $routed ]; then
  echo "FAIL no routed top at $routed"
  exit 1
fi

# The cases' skew reports stand in for timing the layout. Copied now, they are newer than the layout, so make
# takes them as they are.
setup() {
  rm -rf $work/$1 && mkdir -p $work/$1
  cp $cases/*.skew.rpt $work/$1/
}

run_top() {
  make --no-print-directory targets-rxr_top TARGETS_DIR=$work/$1 DEF_rxr_top=$2 > $work/$1.log 2>&1
}

# $1 case, $2 the row that must fail
expect_miss() {
  if ! grep -Eq "^FAIL +$2" $work/$1/rxr_top.rpt 2> /dev/null; then
    cat $work/$1.log
    echo "FAIL case $1 has no failing row $2"
    status=1
  else
    grep '^FAIL' $work/$1/rxr_top.rpt
  fi
}

status=0

# CLEAN
setup clean
if ! run_top clean $routed; then
  cat $work/clean.log
  echo "FAIL the clean case did not pass"
  status=1
fi

# CELL IN THE KEEP-OUT
setup keepout
sed -E 's/^( *- u_completion\.cpl_tvalid\$_DFFE_PP_ \S+ \+ PLACED \( )[0-9]+ [0-9]+/\1460000 200000/' \
  $routed > $work/keepout/final.def
if cmp -s $routed $work/keepout/final.def; then
  echo "FAIL u_completion.cpl_tvalid not found in $routed"
  status=1
elif run_top keepout $work/keepout/final.def; then
  echo "FAIL the step passed a cell inside the keep-out"
  status=1
else
  expect_miss keepout 'keep-out +inside: .*u_completion\.cpl_tvalid'
fi

# LATE SLICE CLOCK
setup late_pin
cp $cases/late_pin/rxr_top.skew.rpt $work/late_pin/
if run_top late_pin $routed; then
  echo "FAIL the step passed u_slice3's clock pin 70 ps late"
  status=1
else
  expect_miss late_pin 'clock/u_slice3/slow'
fi

# MISSING SKEW REPORT
# The report is read straight away, since make would time the layout to rebuild it.
setup missing
rm $work/missing/rxr_place.skew.rpt
cp $work/clean/rxr_top.floorplan.log $work/missing/
if LEVEL=rxr_top TARGETS_DIR=$work/missing openroad -no_splash -no_init -exit scripts/targets.tcl \
     > $work/missing.log 2>&1; then
  echo "FAIL the step passed without the placement partition's skew report"
  status=1
else
  expect_miss missing 'inputs +missing .*rxr_place\.skew\.rpt'
fi

[ $status -eq 0 ] && echo "PASS the targets step passes the clean case and fails on all three bad inputs"
exit $status
