#!/bin/bash
# equivalence of the placed netlist with the RTL, in two proofs:
#   1. the RTL against the synthesized netlist, guided by the synthesis stages
#   2. the synthesized netlist against the placed one, with scan_en and test_mode at 0
# together they prove the placed netlist equal to the RTL in functional mode
set -euo pipefail

synth_dir=$1
placed_odb=$2
work=$3
threads=${THREADS:-4}
shift 3
sources=("$@")

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib")
for macro in 512x64 512x16 256x48 512x32; do
  libs+=("$sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib")
done
lib_list=$(printf "'%s', " "${libs[@]}")
lib_list=${lib_list%, }

# the checker refuses inputs in its own folder and paths through links
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

gatesyn ref --top grodno $(printf -- "--lib %s " "${libs[@]}") -o "$work/in/ref.v" \
  --findings "$work/in/findings.txt" "${sources[@]}" > "$work/ref.log" 2>&1
cp "$synth_dir/grodno.v" "$work/in/net.v"
cp -r "$synth_dir/stages" "$work/in/stages"

cat > "$work/write_netlist.tcl" <<TCL
read_db $(realpath "$placed_odb")
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000} $work/in/placed.v
TCL
laypnr -threads "$threads" -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1

python3 tools/eq_static_pads.py "$work/in/net.v" "$work/in/net_pads.v"
python3 tools/eq_static_pads.py "$work/in/placed.v" "$work/in/placed_pads.v"

cat > "$work/rtl_synth.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'grodno'
verilog_design2_top: 'grodno'
liberty_files: [$lib_list]
mode: replace
golden_x: dont_care
coarse_cells: true
control_rule: off
clock: ['clk', 'vid_clk', 'spi_sclk']
hints: ['in/stages']
threads: $threads
budget_wall_s: 1200
report_json: rtl_synth.json
log_file: rtl_synth.log
YAML

cat > "$work/synth_placed.yaml" <<YAML
input_paths:
  - ['in/net_pads.v']
  - ['in/placed_pads.v']
verilog_design1_top: 'grodno'
verilog_design2_top: 'grodno'
liberty_files: [$lib_list]
mode: replace
control_rule: off
logic_that_cancels: allow
clock: ['clk', 'vid_clk', 'spi_sclk']
constants: {scan_en: 0, test_mode: 0}
threads: $threads
budget_wall_s: 1200
report_json: synth_placed.json
log_file: synth_placed.log
YAML

cd "$work"
status=0
for job in rtl_synth synth_placed; do
  if eqcheck --config $job.yaml > $job.out 2>&1; then
    echo "equivalence $job: pass"
  else
    echo "equivalence $job: FAIL (exit $?)"
    status=1
  fi
  grep -h "Verdict" $job.out | sed 's/.*\[eqcheck\] //' | cut -c1-200
done
exit $status
