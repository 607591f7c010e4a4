#!/bin/bash
# proves on the RTL that every register-group gate enable and every SRAM enable implies its branch gate
# enable, and that every register on a branch clock holds while its branch is closed: branch_cover.sh OUT
set -euo pipefail
out=$1
mkdir -p "$out"
files=$(python3 -c "import json;print(' '.join(f for f in json.load(open('design.json'))['files'] if 'pad_' not in f and not f.endswith('/grodno.sv')))")

cat > "$out/flat.ys" <<YS
read_verilog -lib sim/branch_cover_cells.v
read_slang --top grodno_core $files
hierarchy -top grodno_core
proc
memory
flatten
opt_clean
write_json $out/flat.json
YS
yosys -q -l "$out/flat.log" "$out/flat.ys" > /dev/null
python3 scripts/branch_cover.py "$out/flat.json" "$out/flat_alias.json" "$out/pairs.txt" > "$out/clocks.txt"

# every register value is left free, so each implication holds in any state
{
  echo "read_json $out/flat_alias.json"
  echo "hierarchy -top grodno_core"
  echo 'delete t:$*ff* t:$*latch* t:sg13g2_* t:RM_*'
  while IFS=$'\t' read -r leaf branch sets prove; do
    echo "log CHECK $leaf -> $branch"
    echo "sat $sets -prove $prove"
  done < "$out/pairs.txt"
} > "$out/sat.ys"
yosys -l "$out/sat.log" "$out/sat.ys" > /dev/null
checks=$(grep -c "^CHECK" "$out/sat.log" || true)
proved=$(grep -c "no model found: SUCCESS" "$out/sat.log" || true)
failed=$(grep -c "model found: FAIL" "$out/sat.log" || true)
pairs=$(wc -l < "$out/pairs.txt")
grep -B20 "model found: FAIL" "$out/sat.log" | grep "^CHECK" || true
if [ "$pairs" -gt 0 ] && [ "$checks" -eq "$pairs" ] && [ "$proved" -eq "$checks" ] && [ "$failed" -eq 0 ]; then
  echo "CHECK branch_cover: PASS $proved of $pairs implications proved"
else
  echo "CHECK branch_cover: FAIL $proved of $pairs implications proved, $failed failed, $checks run"
  exit 1
fi
