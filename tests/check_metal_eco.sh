#!/bin/sh
# The metal-only ECO's DEF checks must pass a finished run, and fail on a moved instance, on changed wiring of an
# unchanged net or of the supply, on a new M5 wire of a changed net, on a lost M5 wire of a changed net that lost
# no pin, on a splice whose nets don't match, and on a cut whose kept pins can't be read.
# $1 the run's route folder, $2 the frozen level's DEF
set -u
cd "$(dirname "$0")/.."
run=${1:-build/metal/rxr_slice/route}
frozen=${2:-build/rxr_slice/route/final.def}
work=build/tests/metal_eco
rm -rf $work && mkdir -p $work
lef=$(ls ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef)
status=0

compare() {
  python3 scripts/compare_def.py $frozen $1 $run/eco_nets.txt ${2:-M4} --lef $lef --cut $run/cut_nets.txt
}

# $1 case, $2 the line that must fail; the command follows
expect_fail() {
  name=$1 line=$2
  shift 2
  if "$@" > $work/$name.log 2>&1; then
    echo "FAIL case $name passed"
    status=1
  elif ! grep -Eq "$line" $work/$name.log; then
    cat $work/$name.log
    echo "FAIL case $name has no line $line"
    status=1
  fi
}

# $1 section, $2 output, $3 pattern. The first line of the section that matches gets a 1 before its first number.
tamper() {
  awk -v section="$1" -v pattern="$3" '
    $1 == section { inside = 1 }
    $1 == "END" && $2 == section { inside = 0 }
    inside && !done && $0 ~ pattern { sub(/\( /, "( 1"); done = 1 }
    { print }' $run/final.def > $2
}

# CLEAN
if ! compare $run/final.def > $work/clean.log 2>&1; then
  cat $work/clean.log
  echo "FAIL the finished run does not pass"
  status=1
fi

# HELD LAYOUT
tamper COMPONENTS $work/moved.def 'PLACED \('
expect_fail moved 'COMPONENTS: .* differs' compare $work/moved.def

tamper NETS $work/rewired.def '\+ ROUTED M[0-9] \('
expect_fail rewired 'NETS: .* differs' compare $work/rewired.def

tamper SPECIALNETS $work/supply.def '\+ ROUTED M[0-9] '
expect_fail supply 'SPECIALNETS: .* differs' compare $work/supply.def

# A changed net's first wire is copied to M5.
changed=$(head -n 1 $run/eco_nets.txt)
awk -v net="$changed" '
  $1 == "-" && $2 == net { inside = 1 }
  inside && /\+ ROUTED / { line = $0; sub(/.*\+ ROUTED M[0-9]/, "      NEW M5", line); end = sub(/ ;$/, "");
    print; print line (end ? " ;" : ""); inside = 0; next }
  { print }' $run/final.def > $work/upper.def
expect_fail upper "NETS: .* has new wiring above M4: M5" compare $work/upper.def
expect_fail layer 'no layer M44' compare $run/final.def M44

# A changed net that kept its wires above M4 loses one of them, a via up to M5.
kept=$(awk 'NR == FNR { held[$1] = 1; next }
  $1 == "-" && ($2 in held) { name = $2 }
  name != "" && /NEW M4 .* VIA45/ { print name; exit }
  / ;$/ { name = "" }' $run/kept_wires.txt $run/final.def)
if [ -z "$kept" ]; then
  echo "FAIL no net of $run/kept_wires.txt has a via up to M5 to take out"
  status=1
fi
awk -v net="$kept" '
  $1 == "-" && $2 == net { inside = 1 }
  inside && /NEW M4 .* VIA45/ && !done { done = 1; next }
  inside && / ;$/ { inside = 0 }
  { print }' $run/final.def > $work/lost.def
expect_fail lost "NETS: $kept has lost wiring above M4" compare $work/lost.def

# SPLICE
{ cat $run/eco_nets.txt; echo no_such_net; } > $work/extra_nets.txt
expect_fail missing 'net no_such_net is missing' \
  python3 scripts/splice_def.py $run/patched.def $run/scratch.def $work/extra_nets.txt $run/kept_wires.txt \
  $work/missing.def
awk -v net="$changed" '$1 == "-" && $2 == net { sub(/\) \(/, "X ) (") } { print }' $run/scratch.def > $work/pins.def
expect_fail pins "net .* connects other pins" \
  python3 scripts/splice_def.py $run/patched.def $work/pins.def $run/eco_nets.txt $run/kept_wires.txt \
  $work/pins_spliced.def

# A via that only the scratch DEF defines
awk -v net="$changed" '
  /^END VIAS/ { print "    - VIA23_SCRATCH + RECT M2 ( -9 -9 ) ( 9 9 ) ;" }
  $1 == "-" && $2 == net { inside = 1 }
  inside && / VIA23/ { sub(/ VIA23/, " VIA23_SCRATCH"); inside = 0 }
  { print }' $run/scratch.def > $work/via.def
expect_fail via "net .* uses via VIA23_SCRATCH" \
  python3 scripts/splice_def.py $run/patched.def $work/via.def $run/eco_nets.txt $run/kept_wires.txt \
  $work/via_spliced.def

# CUT
{ cat $run/kept_pins.txt; echo "broken line"; } > $work/pins.txt
expect_fail cut_pins "unread line" \
  python3 scripts/trim_def.py $run/patched_raw.def $work/pins.txt $work/trimmed.def --lef $lef

[ $status -eq 0 ] && echo "metal ECO checks: pass the finished run, fail all ten bad inputs"
exit $status
