#!/bin/bash
# usage: scripts/build_probe.sh NETLIST CELL_MODELS WORK_DIR
set -euo pipefail

netlist=$1
models=$(realpath "$2")
work=$3
root=$(pwd)
ref=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$ref/sg13g2_sram/verilog
mkdir -p "$work"

libraries=("$models" "$root/sim/clock_gate_cells.v" "$ref/sg13g2_io/verilog/sg13g2_io.v"
           "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in 512x64 512x16 256x48 512x32; do
  libraries+=("$sram/RM_IHPSG13_1P_${macro}_c2_bm_bist.v")
done
bench=("$root/tb/video_source.sv" "$root/tb/report_receiver.sv" "$root/tb/spi_master.sv")

# activity of the netlist's own nets only, because tracing every cell's ports as well took 14 minutes for the
# 756 us idle run
{
  printf '`verilator_config\n'
  for file in "${libraries[@]}" "${bench[@]}"; do
    printf 'tracing_off -file "%s"\n' "$file"
  done
} > "$work/tracing.vlt"

tools/gate_build.sh "$work" activity_probe '-DMEMORY_PENDING=bench.dut.\u_core.u_host_regs.memory_pending ' \
  "$work/tracing.vlt" "${libraries[@]}" "$netlist" "${bench[@]}" tb/grodno_tb.sv sim/activity_probe.sv
