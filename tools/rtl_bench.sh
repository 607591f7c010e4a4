#!/bin/bash
# usage: tools/rtl_bench.sh WORK_DIR PLUSARG...
# the testbench on the RTL of design.json with the kit's cell and SRAM models, for runs that the sign-off's bench
# leaves out because of their length; passes on a last line BENCH PASS with no BENCH FAIL
set -euo pipefail

work=$(realpath -m "$1")
shift
if [ $# -eq 0 ]; then
  echo "rtl_bench: FAIL did not run: no plusargs"
  exit 1
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "rtl_bench: FAIL did not run: PDK_ROOT is not set"
  exit 1
fi
if ! command -v poppy > /dev/null; then
  echo "rtl_bench: FAIL did not run: the simulator poppy is not on PATH"
  exit 1
fi
cd "$(dirname "$0")/.."
mkdir -p "$work"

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
  python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))"
} > "$work/files.f"

log=$work/bench.log
status=0
timeout 1800 poppy sim -f "$work/files.f" --top grodno_tb -nospecify -DFUNCTIONAL --threads 1 --build-threads 3 \
  --cache "$work/cache" "$@" > "$log" 2>&1 || status=$?
last=$(grep -v '^\s*$' "$log" | tail -1)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
  echo "rtl_bench: PASS $* ($log)"
  exit 0
fi
echo "rtl_bench: FAIL $* (exit $status, last line '$last', see $log)"
exit 1
