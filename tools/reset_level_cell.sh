#!/bin/bash
# usage: tools/reset_level_cell.sh WORK_DIR SEED...
# one flop of the kit and one RTL register, each reset by a tie-low cell or by a flop that keeps its random
# start, read 1 ns after a random two-state start with the kit's models and with sim/level_reset_cells.v
set -euo pipefail
work=$(realpath -m "$1")
shift
cd "$(dirname "$0")/.."
mkdir -p "$work"
ref=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for models in kit level; do
  {
    echo "$ref/sg13g2_udp.v"
    echo "-v $ref/sg13g2_stdcell.v"
    [ "$models" = kit ] || echo sim/level_reset_cells.v
    echo sim/reset_level_cell.v
  } > "$work/$models.f"
  for seed in "$@"; do
    line=$(poppy sim -f "$work/$models.f" --top reset_level_cell -nospecify -DFUNCTIONAL --threads 1 --build-threads 1 \
      --cache "$work/cache_$models" --two-state=random --seed "$seed" --two-state-module reset_level_part \
      2> "$work/${models}_$seed.err" | grep '^CELL' || true)
    echo "$models seed $seed: ${line:-no result, see $work/${models}_$seed.err}"
  done
done
