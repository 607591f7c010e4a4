#!/bin/bash
# usage: ECO_RUN='flow command' tests/eco_metal1_faults.sh WORK BASE_ODB BASE_SDC ECO_ODB
# Runs the metal revision's ECO script (flow/eco_metal1.tcl) on broken inputs, each in a flow variant of its own.
# Every case must stop with its own message; a case that runs through, or stops for another reason, is a miss.
# A last case takes revision bit 2, whose pins lie under other nets' Metal2, and must name those nets.
set -uo pipefail
if [ $# -ne 4 ] || [ -z "${ECO_RUN:-}" ]; then
  echo "CHECK eco_metal1_faults: FAIL did not run: usage ECO_RUN=... $0 WORK BASE_ODB BASE_SDC ECO_ODB"
  exit 1
fi
work=$(realpath -m "$1")
base=$(realpath "$2")
base_sdc=$(realpath "$3")
eco_odb=$(realpath "$4")
here=$(cd "$(dirname "$0")/.." && pwd)
for file in "$base" "$base_sdc" "$eco_odb"; do
  if [ ! -f "$file" ]; then
    echo "CHECK eco_metal1_faults: FAIL did not run: no $file"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
cp "$here/flow/global_route.tcl" "$work/"
good_script=$here/flow/eco_metal1.tcl
good_sdc=$here/constraints/func_flow.sdc

# a copy of the script that cuts one more net's only load after the routing checks, so that only the check of
# cells left without a load can see it
python3 - "$good_script" "$work/extra_cut.tcl" <<'EOF'
import sys
text = open(sys.argv[1]).read()
mark = "# the cells that drove the cut nets alone"
if mark not in text:
    sys.exit("no place for the extra cut in " + sys.argv[1])
cut = '''# fault: the only load of one more net is cut
foreach net [$block getNets] {
  if {$net in $touched || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} { continue }
  set loads [input_pins $net]
  set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }]
  if {[llength $loads] != 1 || [llength $drivers] != 1} { continue }
  set outputs [lmap iterm [[[lindex $drivers 0] getInst] getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }]
  if {[llength $outputs] != 1} { continue }
  puts "fault: [pin_name [lindex $loads 0]] cut from [$net getName]"
  [lindex $loads 0] disconnect
  break
}
'''
open(sys.argv[2], "w").write(text.replace(mark, cut + mark, 1))
EOF
[ -s "$work/extra_cut.tcl" ] || { echo "CHECK eco_metal1_faults: FAIL did not run: no broken copy"; exit 1; }

# constraints that take 1.5 ns of the core clock's setup margin
{
  echo "source $good_sdc"
  echo "set_clock_uncertainty -setup 1.5 [get_clocks clk]"
} > "$work/tight.sdc"

misses=0
cases=0
run_eco() {
  local name=$1 script=$2 odb=$3 sdc=$4 bit=$5
  (cd "$here" && $ECO_RUN FLOW_VARIANT=eco_fault_$name run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=6_eco \
    ECO_BASE="$odb" ECO_BASE_SDC="$base_sdc" ECO_SDC="$sdc" ECO_REVISION_BIT="$bit") > "$work/$name.log" 2>&1
}

# NAME SCRIPT BASE SDC BIT MESSAGE: the run must fail with MESSAGE in its log
expect_stop() {
  local name=$1 message=$6
  cases=$((cases + 1))
  if run_eco "$1" "$2" "$3" "$4" "$5"; then
    echo "MISS $name: the script ran through"
    misses=$((misses + 1))
  elif grep -q -- "$message" "$work/$name.log"; then
    echo "ok $name: stopped with '$(grep -m1 -o -- "$message.*" "$work/$name.log" | cut -c1-120)'"
  else
    echo "MISS $name: stopped without '$message' (see $work/$name.log)"
    misses=$((misses + 1))
  fi
}

expect_stop extra_cut "$work/extra_cut.tcl" "$base" "$good_sdc" 0 "eco: cells left without a load are"
expect_stop tight_setup "$good_script" "$base" "$work/tight.sdc" 0 "eco: setup slack"
expect_stop bad_bit "$good_script" "$base" "$good_sdc" 7 "eco: ECO_REVISION_BIT is 7"
expect_stop not_base "$good_script" "$eco_odb" "$good_sdc" 0 "eco: the select reset already takes the frame reset"

# revision bit 2 in place of bit 0: the report of other nets' Metal2 over the pins must name at least one net
cases=$((cases + 1))
run_eco bit2 "$good_script" "$base" "$good_sdc" 2
status=$?
over=$(grep -c "^eco: Metal2 of .* runs over" "$work/bit2.log")
if [ "$over" -gt 0 ]; then
  echo "ok bit2: $over reports of Metal2 over the pins (script exit $status)"
  grep "^eco: Metal2 of \|^eco: nets rerouted\|^eco: .* reached by\|^Error\|^\[ERROR" "$work/bit2.log" | sed 's/^/   /'
else
  echo "MISS bit2: no Metal2 over the pins reported (script exit $status)"
  misses=$((misses + 1))
fi

if [ "$misses" -eq 0 ]; then
  echo "CHECK eco_metal1_faults: PASS $cases of $cases cases as expected"
else
  echo "CHECK eco_metal1_faults: FAIL $misses of $cases cases missed"
  exit 1
fi
