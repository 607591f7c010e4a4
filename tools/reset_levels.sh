#!/bin/bash
# usage: tools/reset_levels.sh level|kit NETLIST|rtl WORK_DIR SEED...
# RESET_LEVELS_SOURCES=DIR takes design.json and the testbench from a patched copy (scripts/eco_sources.py)
# RESET_LEVELS_PERIOD_NS=NS runs the bench's clk at that period instead of its default
# RESET_LEVELS_RESET_NS=NS holds rst_n low for that long instead of the bench's default
set -euo pipefail

models=$1
design=$2
work=$3
shift 3
if [ "$models" != level ] && [ "$models" != kit ]; then
  echo "CHECK reset_levels: FAIL did not run: models must be level or kit, not $models"
  exit 1
fi
if [ $# -eq 0 ]; then
  echo "CHECK reset_levels: FAIL did not run: no seed given"
  exit 1
fi
if [ "$design" != rtl ] && [ ! -f "$design" ]; then
  echo "CHECK reset_levels: FAIL did not run: no netlist at $design"
  exit 1
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "CHECK reset_levels: FAIL did not run: PDK_ROOT is not set"
  exit 1
fi
if ! command -v poppy > /dev/null; then
  echo "CHECK reset_levels: FAIL did not run: the simulator poppy is not on PATH"
  exit 1
fi
period=${RESET_LEVELS_PERIOD_NS:-}
if [ -n "$period" ] && ! [[ "$period" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "CHECK reset_levels: FAIL did not run: clk period '$period' is no number of ns"
  exit 1
fi
reset_ns=${RESET_LEVELS_RESET_NS:-}
if [ -n "$reset_ns" ] && ! [[ "$reset_ns" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "CHECK reset_levels: FAIL did not run: rst_n low time '$reset_ns' is no number of ns"
  exit 1
fi
if [ -n "${RESET_LEVELS_SOURCES:-}" ] && [ ! -f "$RESET_LEVELS_SOURCES/design.json" ]; then
  echo "CHECK reset_levels: FAIL did not run: no design.json in $RESET_LEVELS_SOURCES"
  exit 1
fi
if [ "$design" != rtl ]; then
  design=$(realpath "$design")
fi
config=design.json
if [ -n "${RESET_LEVELS_SOURCES:-}" ]; then
  config=$(realpath "$RESET_LEVELS_SOURCES/design.json")
fi
work=$(realpath -m "$work")
cd "$(dirname "$0")/.."
mkdir -p "$work"

# the kit's cell file is read as a library (-v), so the cells that sim/level_reset_cells.v
# defines take the place of the kit's models and the kit gives only the rest
ref=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$ref/sg13g2_sram/verilog
{
  echo "$ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$ref/sg13g2_io/verilog/sg13g2_io.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for macro in 512x64 512x16 256x48 512x32; do
    echo "$sram/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
  done
  if [ "$models" = level ]; then
    echo "sim/level_reset_cells.v"
  fi
  if [ "$design" = rtl ]; then
    python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$config"
  else
    echo "$design"
  fi
  if [ "$config" = design.json ]; then
    printf "%s\n" tb/video_source.sv tb/report_receiver.sv tb/spi_master.sv tb/grodno_tb.sv
  else
    python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['files']))" "$config"
  fi
  echo sim/reset_levels_probe.sv
} > "$work/files.f"

defines=()
if [ "$design" = rtl ]; then
  defines+=(-DRTL_NAMES)
fi
if [ "$models" = level ]; then
  defines+=(-DLEVEL_MODELS)
fi
plusargs=(+test=reset_random +seed=1)
if [ -n "$period" ]; then
  plusargs+=("+period_ns=$period")
fi
if [ -n "$reset_ns" ]; then
  plusargs+=("+reset_ns=$reset_ns")
fi

# one run per seed of the random two-state start of grodno
summary=$work/summary.txt
: > "$summary"
failed=()
for seed in "$@"; do
  log=$work/seed$seed.log
  status=0
  timeout 900 poppy sim -f "$work/files.f" --top grodno_tb --top reset_levels_probe "${defines[@]}" \
    -nospecify -DFUNCTIONAL --threads 1 --build-threads 1 --cache "$work/cache" \
    --two-state=random --seed "$seed" --two-state-module grodno "${plusargs[@]}" > "$log" 2>&1 || status=$?
  levels=$(sed -n 's/^LEVELS end of rst_n at [0-9.]* ns: \(rpt_valid .*\)$/\1/p' "$log")
  bench=$(grep -m1 '^BENCH ' "$log" || true)
  clocked=$(sed -n 's/^grodno_tb reset_random: clk \([0-9.]*\) ns.*/\1/p' "$log" | head -1)
  held=$(sed -n 's/^grodno_tb reset_random: .* rst_n low \([0-9.]*\) ns.*/\1/p' "$log" | head -1)
  if [ -z "$levels" ] || [ -z "$bench" ]; then
    verdict=FAIL
    levels="no figure (exit $status, see $log)"
  elif [ -n "$period" ] && ! awk -v a="${clocked:-x}" -v b="$period" \
      'BEGIN { exit !(a ~ /^[0-9.]+$/ && a - b < 0.001 && b - a < 0.001) }'; then
    verdict=FAIL
    levels="clk at ${clocked:-no stated period} ns, not $period ns (see $log)"
  elif [ -n "$reset_ns" ] && ! awk -v a="${held:-x}" -v b="$reset_ns" \
      'BEGIN { exit !(a ~ /^[0-9.]+$/ && a - b < 0.001 && b - a < 0.001) }'; then
    verdict=FAIL
    levels="rst_n low ${held:+$held ns}${held:-for no stated time}, not $reset_ns ns (see $log)"
  elif [[ "$levels" == "rpt_valid 0, started 0, ignored 0,"* ]] && [ "$bench" = "BENCH PASS" ] && [ $status -eq 0 ]; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  [ $verdict = PASS ] || failed+=("$seed")
  echo "seed $seed: $verdict $levels; ${bench:-no bench verdict}" | tee -a "$summary"
done

source_name=$design
[ "$design" = rtl ] || source_name="netlist $design"
count=$#
if [ ${#failed[@]} -eq 0 ]; then
  echo "CHECK reset_levels: PASS $count of $count seeds end rst_n with rpt_valid, started and ignored at 0 ($models models, $source_name${reset_ns:+, rst_n low $reset_ns ns})" | tee -a "$summary"
  exit 0
fi
echo "CHECK reset_levels: FAIL ${#failed[@]} of $count seeds (${failed[*]}) ($models models, $source_name)" | tee -a "$summary"
exit 1
