#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-rxr_slice}
work=$root/build/scan/broken
source_netlist=$root/build/$level/equiv/netlist.v
if [ ! -r "$source_netlist" ]; then
  echo "FAIL no netlist at $source_netlist (make equiv-$level writes it)"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# BAD COPIES
# cut: a flop in the middle of a chain takes SI from a wire that nothing drives.
# skip: that flop takes SI from the flop two places before it, so the one between drops out of the chain.
# crossed: the last cells of chains 2 and 3 swap their inputs, so each scan output ends the other chain.
python3 - "$source_netlist" "$work" <<'EOF'
import re
import sys

source, work = sys.argv[1:3]
text = open(source).read()
instance = re.compile(r'^ (SDFHx\d_ASAP7_75t_[A-Z]+) (\\\S+ |\S+) \((.*?)\);', re.M | re.S)
flops = {}
driven_by = {}
for match in instance.finditer(text):
    pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', match.group(3)))
    flops[match.group(2)] = (match, pins)
    driven_by[pins['QN']] = match.group(2)

# The first flop whose two predecessors on its chain are flops too.
for name, (match, pins) in flops.items():
    before = driven_by.get(pins['SI'])
    if before and driven_by.get(flops[before][1]['SI']):
        break
else:
    sys.exit('no flop with two flops before it')
print(f"broken flop {name.strip()}, dropped flop {before.strip()}")


def with_si(net):
    block = match.group(0).replace(f".SI({pins['SI']})", f".SI({net})")
    return text[:match.start()] + block + text[match.end():]


cut = with_si('scan_cut')
cut = cut.replace('\n wire ', '\n wire scan_cut;\n wire ', 1)
open(f"{work}/cut.v", 'w').write(cut)
open(f"{work}/skip.v", 'w').write(with_si(flops[before][1]['SI']))

ends = {}
for k in (2, 3):
    end = re.search(rf'^ \w+ scan_out_(?:inv|buf)_{k} \(\.A\(([^()]*)\)', text, re.M)
    if not end:
        sys.exit(f"no last cell on chain {k}")
    ends[k] = end
crossed = text
for k, other in ((2, 3), (3, 2)):
    old = ends[k].group(0)
    crossed = crossed.replace(old, old.replace(f".A({ends[k].group(1)})", f".A(scan_cross_{other})"))
for k in (2, 3):
    crossed = crossed.replace(f".A(scan_cross_{k})", f".A({ends[k].group(1)})")
open(f"{work}/crossed.v", 'w').write(crossed)
EOF
[ $? -eq 0 ] || { echo "FAIL could not write the bad copies"; exit 1; }
for copy in cut skip crossed; do
  if cmp -s "$source_netlist" "$work/$copy.v"; then
    echo "FAIL the $copy copy equals $source_netlist"
    exit 1
  fi
done

run_check() {
  make -C "$root" --no-print-directory "scan-shift-$level" SCAN_NETLIST="$1" SCAN_DIR="$work/$2" \
    > "$work/$2.log" 2>&1
}

# RUNS
status=0
if run_check "$source_netlist" good; then
  echo "ok   the netlist itself passes"
else
  echo "FAIL the check did not pass the netlist itself, see $work/good.log"
  status=1
fi

# A bad copy must fail in the simulation itself, not only in the trace.
for copy in cut skip crossed; do
  sim_log=$work/$copy/$level/sim.log
  if run_check "$work/$copy.v" "$copy"; then
    echo "FAIL the check passed the $copy copy"
    status=1
  elif ! grep -q 'SCAN SHIFT FAIL' "$sim_log" 2> /dev/null; then
    echo "FAIL the $copy copy failed, but not in the simulation, see $work/$copy.log"
    status=1
  else
    echo "ok   the $copy copy fails:"
    grep -e '^FAIL' -e '^ERROR' -e '^chain [0-9]* failed' "$work/$copy.log" | sed 's/^/       /'
  fi
done

if run_check "$work/missing.v" missing; then
  echo "FAIL the check passed without a netlist"
  status=1
else
  echo "ok   no netlist fails: $(grep -m 1 '^FAIL' "$work/missing.log")"
fi

exit $status
