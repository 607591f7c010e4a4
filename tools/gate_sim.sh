#!/bin/bash
# usage: tools/gate_sim.sh TOP rtl|NETLIST WORK_DIR [harness files and plusargs]
set -euo pipefail

top=$1
design=$2
work=$3
shift 3
mkdir -p "$work"
ref=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$ref/sg13g2_sram/verilog

{
  echo "$ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$ref/sg13g2_io/verilog/sg13g2_io.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for macro in 512x64 512x16 256x48 512x32; do
    echo "$sram/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
  done
  if [ "$design" = rtl ]; then
    python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))"
  else
    echo "$design"
  fi
} > "$work/files.f"

exec poppy sim -f "$work/files.f" --top "$top" -nospecify -DFUNCTIONAL --threads 1 --build-threads 3 \
  --cache "$work/cache" --seed 1 "$@"
