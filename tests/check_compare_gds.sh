#!/bin/sh
# The GDS comparison must pass the same shapes written another way and fail a moved wire, a moved label,
# another top cell, a held layer in neither file, and a missing or unreadable file.
set -u
cd "$(dirname "$0")/.."
python=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

$python tests/cases/gds/make_gds.py "$work" || { echo "FAIL the test layouts were not written"; exit 1; }

# PASSES
expect_pass() {
  name=$1; shift
  if ! $python scripts/compare_gds.py "$@" > "$work/$name.log" 2>&1; then
    cat "$work/$name.log"; echo "FAIL $name did not pass"; exit 1
  fi
}
expect_pass identical_all "$work/base.gds" "$work/flat.gds" --all --report "$work/identical.rpt"
grep -q "^6 layers same, 0 differ" "$work/identical.rpt" || { cat "$work/identical.rpt"; echo "FAIL no report of 6 same layers"; exit 1; }

# The moved wire leaves 2 x 0.5 um x 0.072 um of XOR, counted once when the wire crosses tile edges.
for tile in 20 2; do
  expect_pass tile_$tile "$work/base.gds" "$work/moved_m2.gds" --held M5 V5 M1 --tile $tile
  grep -q "^M2 .* 0\.072000 .* differs$" "$work/tile_$tile.log" || { cat "$work/tile_$tile.log"; echo "FAIL M2 XOR not 0.072 um2 with $tile um tiles"; exit 1; }
done

# FAILURES
expect_fail() {
  name=$1; message=$2; shift 2
  if $python scripts/compare_gds.py "$@" > "$work/$name.log" 2>&1; then
    cat "$work/$name.log"; echo "FAIL $name passed"; exit 1
  fi
  grep -q "$message" "$work/$name.log" || { cat "$work/$name.log"; echo "FAIL $name failed without: $message"; exit 1; }
  echo "fails as it must: $name: $(grep -m1 "$message" "$work/$name.log")"
}
expect_fail moved_wire_all "FAIL 1 of 6 layers differ" "$work/base.gds" "$work/moved_m2.gds" --all
expect_fail moved_wire_held "FAIL held layer M2 (20/0) differs" "$work/base.gds" "$work/moved_m2.gds" --held M5 M2
expect_fail moved_label_all "FAIL 1 of 6 layers differ" "$work/base.gds" "$work/moved_label.gds" --all
expect_fail other_top "FAIL top cells differ" "$work/base.gds" "$work/other_top.gds" --all
expect_fail held_absent "FAIL held layer M9 (90/0) is in neither file" "$work/base.gds" "$work/flat.gds" --held M9
expect_fail held_unknown "FAIL --held M99" "$work/base.gds" "$work/flat.gds" --held M99
expect_fail missing_file "FAIL no such file" "$work/base.gds" "$work/no_such.gds" --all
expect_fail broken_file "FAIL cannot read" "$work/broken.gds" "$work/base.gds" --all
echo "GDS comparison: passes identical shapes and other held layers, fails each of 8 bad inputs"
