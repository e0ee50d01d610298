#!/bin/sh
# The equivalence check must pass the level's last netlist and fail on a copy with
# one gate swapped, on a copy with a cell that no library holds, and on no netlist.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-rxr_slice}
work=$root/build/tests/equiv/$level
source_netlist=$root/build/$level/equiv/netlist.v
if [ ! -r "$source_netlist" ]; then
  echo "FAIL no netlist at $source_netlist (make equiv-$level writes it)"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# BAD INPUTS
# The first AND2 becomes an OR2, and the first INVx1 a cell name from no library.
sed '0,/^ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /' "$source_netlist" > "$work/swapped.v"
sed '0,/^ INVx1_ASAP7_75t_L /s// INVx1_ASAP7_75t_MISSING /' "$source_netlist" > "$work/unknown.v"
for copy in swapped unknown; do
  if cmp -s "$source_netlist" "$work/$copy.v"; then
    echo "FAIL the $copy copy equals $source_netlist"
    exit 1
  fi
done

# The flow's outputs are taken as they stand, so that no stage runs again. In the
# slice the swapped gate shows only after some 12,000 cycles, which took 6 to 8
# minutes to find, so the budget is longer than in CI.
run_check() {
  make -C "$root" --no-print-directory -o "build/$level/equiv/netlist.v" -o "build/$level/synth/synth.v" \
    "equiv-$level" EQUIV_NETLIST="$1" EQUIV_DIR="$work/$2" EQUIV_WALL=1800 > "$work/$2.log" 2>&1
}

result() {
  cat "$work/$1/result.txt" 2> /dev/null || echo "none"
}

status=0
if ! run_check "$source_netlist" good; then
  echo "FAIL the check did not pass the netlist itself ($(result good))"
  status=1
fi

if run_check "$work/swapped.v" swapped; then
  echo "FAIL the check passed a swapped gate"
  status=1
elif [ "$(result swapped)" != "different" ]; then
  echo "FAIL the check did not find the swapped gate different ($(result swapped))"
  status=1
else
  grep -m 1 'Found difference' "$work/swapped.log"
fi

if run_check "$work/unknown.v" unknown; then
  echo "FAIL the check passed a cell that no library holds"
  status=1
else
  echo "unknown cell: $(result unknown)"
fi

if run_check "$work/missing.v" missing; then
  echo "FAIL the check passed without a netlist"
  status=1
else
  echo "no netlist: $(result missing)"
fi

[ $status -eq 0 ] && echo "PASS the $level check proves its netlist and fails on every bad input"
exit $status
