#!/bin/bash
# usage: tests/cs_race_faults.sh WORK DEF SPEF SDC_DIR THREADS
# Runs scripts/cs_race.py on broken constraints and parasitics of a layout, and its report parser on broken path
# reports. Every case must fail with its own message; a case that passes, or fails for another reason, is a miss.
set -uo pipefail
if [ $# -ne 5 ]; then
  echo "CHECK cs_race_faults: FAIL did not run: usage $0 WORK DEF SPEF SDC_DIR THREADS"
  exit 1
fi
work=$(realpath -m "$1")
def=$2
spef=$3
sdc_dir=$4
threads=$5
if [ -z "$spef" ]; then
  echo "CHECK cs_race_faults: FAIL did not run: the cases need an extraction (CHECK_SPEF)"
  exit 1
fi
for file in "$def" "$spef" "$sdc_dir/func.sdc" "$sdc_dir/bist.sdc"; do
  if [ ! -f "$file" ]; then
    echo "CHECK cs_race_faults: FAIL did not run: no $file"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# the cases' rows go to a list of their own, so that signoff/pending keeps the layout's own row
export PENDING_FILE=$work/pending

# constraints of both modes with one more line each
with_line() {
  local name=$1 line=$2
  mkdir -p "$work/$name"
  for mode in func bist; do
    printf 'source %s\n%s\n' "$sdc_dir/$mode.sdc" "$line" > "$work/$name/$mode.sdc"
  done
}
with_line early_cs "set_input_delay -clock spi_sclk -min -1.0 [get_ports spi_cs_n]"
with_line late_cs "set_input_delay -clock spi_sclk -min 1.0 [get_ports spi_cs_n]"
with_line no_path "set_false_path -hold -from [get_ports spi_cs_n]"
# hold checks of eleven held data registers hidden, and every clear arc of the frame logic left out
with_line hidden_hold "set_disable_timing -from CLK -to D [get_cells {u_core.u_spi_slave.reg_wdata[1*}]"
with_line no_clear_arcs "set_disable_timing -from RESET_B -to Q [get_cells -filter {ref_name =~ sg13g2_sdfrbp*} u_core.u_spi_slave.*]"

# the held registers' clock net after u_held_gate with ten thousand times its resistance, and without parasitics
python3 - "$spef" "$work/held_clock_late.spef" "$work/held_clock_bare.spef" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
gate = r"u_core\.u_spi_slave\.u_held_gate\.u_cell"
mapped = re.search(r"(?m)^(\*\d+) %s$" % re.escape(gate), text)
name = mapped.group(1) if mapped else gate
start = text.find("*I %s:GCLK O" % name)
if start < 0:
    sys.exit("no net of %s:GCLK in %s" % (gate, sys.argv[1]))
net = text.rfind("*D_NET ", 0, start)
end = text.find("*END\n", start)
block = text[net:end]
resistance = block.find("*RES")
if resistance < 0:
    sys.exit("net of %s:GCLK has no resistance" % gate)
values = re.sub(r"(?m)^(\d+ \S+ \S+ )(\S+)", lambda found: found.group(1) + "%g" % (float(found.group(2)) * 1e4),
                block[resistance:])
open(sys.argv[2], "w").write(text[:net] + block[:resistance] + values + text[end:])
open(sys.argv[3], "w").write(text[:net] + text[end + len("*END\n"):])
print("%s, %s: %s" % (sys.argv[2], sys.argv[3], block.split("\n", 1)[0]))
EOF
for file in held_clock_late held_clock_bare; do
  [ -s "$work/$file.spef" ] || { echo "CHECK cs_race_faults: FAIL did not run: no $work/$file.spef"; exit 1; }
done

# a sign-off folder without its slow and fast extractions
mkdir -p "$work/typical_only"
ln -sf "$(realpath "$spef")" "$work/typical_only/typ_1p20V_25C.spef"

misses=0
cases=0

# NAME MESSAGE OPTIONS...: the check must fail with MESSAGE on its last line
expect_fail() {
  local name=$1 message=$2
  shift 2
  cases=$((cases + 1))
  python3 scripts/cs_race.py --def "$def" --threads "$threads" --source "fault $name" --work "$work/$name/run" "$@" \
    > "$work/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep '^CHECK cs_race: ' "$work/$name.log" | tail -1)
  if [ "$status" -eq 0 ]; then
    echo "MISS $name: the check passed: $verdict"
    misses=$((misses + 1))
  elif [[ "$verdict" == "CHECK cs_race: FAIL "*"$message"* ]]; then
    echo "ok $name: ${verdict:0:240}"
  else
    echo "MISS $name: failed without '$message': ${verdict:-no verdict} (see $work/$name.log)"
    misses=$((misses + 1))
  fi
}

expect_fail early_cs "endpoints below 0" --spef "$spef" --sdc-dir "$work/early_cs"
expect_fail late_cs "later than the board's earliest" --spef "$spef" --sdc-dir "$work/late_cs"
expect_fail held_clock_late "endpoints below 0" --spef "$work/held_clock_late.spef" --sdc-dir "$sdc_dir"
expect_fail held_clock_bare "on a timed path has no parasitics" --spef "$work/held_clock_bare.spef" \
  --sdc-dir "$sdc_dir" --modes func --corners fast
expect_fail no_path "no hold path from the rise of spi_cs_n" --spef "$spef" --sdc-dir "$work/no_path" \
  --modes func --corners fast
expect_fail hidden_hold "11 of 40 held registers not reached through a clear arc" --spef "$spef" \
  --sdc-dir "$work/hidden_hold" --modes func --corners fast
expect_fail no_clear_arcs "no hold path from the rise of spi_cs_n" --spef "$spef" \
  --sdc-dir "$work/no_clear_arcs" --modes func --corners fast
# a search limit below the layout's 137 endpoints, so that the guard for a search cut short must fire
expect_fail cut_short "100 paths or more, the search was cut short" --spef "$spef" --sdc-dir "$sdc_dir" \
  --modes func --corners fast --path-limit 100
expect_fail typical_only "did not run: no $work/typical_only/slow_1p08V_125C.spef" \
  --spef "$work/typical_only/typ_1p20V_25C.spef" --sdc-dir "$sdc_dir"

# the path report of a finished case as it stands, which must parse, then with a line that the parser does not
# know and without its hold time
report=$work/late_cs/run/func_fast.rpt
break_report() {
  local name=$1 message=$2 edit=$3
  cases=$((cases + 1))
  if [ ! -f "$report" ]; then
    echo "MISS $name: no report $report to break"
    misses=$((misses + 1))
    return
  fi
  sed "$edit" "$report" > "$work/$name.rpt"
  local said
  said=$(cd scripts && python3 -c '
import sys
import cs_race
try:
    cs_race.parse_report(sys.argv[1], (float(sys.argv[2]), "", ""))
except cs_race.Miss as error:
    print("FAIL", error)
else:
    print("PASS")
' "$work/$name.rpt" "$(awk '/slack \(/ { print $1 }' "$report")" 2>&1)
  if [ -z "$message" ] && [ "$said" == "PASS" ]; then
    echo "ok $name: the report as written parses"
  elif [ -n "$message" ] && [[ "$said" == "FAIL "*"$message"* ]]; then
    echo "ok $name: $said"
  else
    echo "MISS $name: ${said:-no answer}"
    misses=$((misses + 1))
  fi
}
break_report intact_report "" 's/^//'
break_report unknown_line "line not understood" '/library hold time/i\    timing window held open'
break_report no_hold_time "has no library hold time" '/library hold time/d'

if [ "$misses" -eq 0 ]; then
  echo "CHECK cs_race_faults: PASS $cases of $cases cases as expected"
else
  echo "CHECK cs_race_faults: FAIL $misses of $cases cases missed"
  exit 1
fi
