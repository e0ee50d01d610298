#!/bin/sh
# The floorplan check must fail on a placed top with a slice moved into the
# keep-out, and on a missing layout.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/tests/check_floorplan
mkdir -p "$work"
source_def=$root/build/rxr_top/place/placed.def
if [ ! -r "$source_def" ]; then
  echo "FAIL no placed top at $source_def"
  exit 1
fi

# BAD INPUT
# u_slice1 moved to the keep-out's lower left corner
sed -E 's/^( *- u_slice1 rxr_slice \+ (FIXED|FIRM|PLACED) \( )[0-9]+ [0-9]+( \))/\1431120 180560\3/' \
  "$source_def" > "$work/keepout.def"
if cmp -s "$source_def" "$work/keepout.def"; then
  echo "FAIL u_slice1 not found in $source_def"
  exit 1
fi

run_check() {
  CHECK_LEVEL=rxr_top DEF_rxr_top=$1 openroad -no_init -exit "$root/scripts/check_floorplan.tcl" > "$2" 2>&1
}

status=0
if run_check "$work/keepout.def" "$work/keepout.log"; then
  echo "FAIL the check passed a slice inside the keep-out"
  status=1
elif ! grep -q '^FAIL rxr_top keep-out: inside: .*u_slice1' "$work/keepout.log"; then
  echo "FAIL the check did not name u_slice1 in the keep-out"
  status=1
else
  grep '^FAIL' "$work/keepout.log"
fi

if run_check "$work/missing.def" "$work/missing.log"; then
  echo "FAIL the check passed without a layout"
  status=1
else
  grep '^FAIL' "$work/missing.log"
fi

[ $status -eq 0 ] && echo "PASS the floorplan check fails on both bad inputs"
exit $status
