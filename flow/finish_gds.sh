#!/usr/bin/env bash
# seal ring and metal fill on the merged GDS: merged.gds final.gds work_folder
set -euo pipefail
merged=$1
final=$2
work=$3
mkdir -p "$work"

kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$kit
scripts=$kit/tech/scripts

# die size from the final DEF, in microns
read -r width height < <(awk '/^UNITS DISTANCE MICRONS/ { unit = $4 }
  /^DIEAREA/ { printf "%.3f %.3f\n", ($7 - $3) / unit, ($8 - $4) / unit; exit }' "$work/grodno.def")

klayout -n sg13g2 -zz -r "$scripts/sealring.py" -rd input="$merged" -rd output="$work/sealed.gds" \
  -rd width="$width" -rd height="$height"

# the kit's Activ and GatPoly fill does not end on a die of this size, so it is left out there and done in
# tiles by our own script, inside the seal ring's inner edge at 36.4 um
klayout -n sg13g2 -zz -r "$scripts/filler.py" -rd output_file="$work/metal_fill.gds" -rd no_activ "$work/sealed.gds"
python3 "$(dirname "$0")/activ_fill.py" "$work/metal_fill.gds" "$final" 38
