#!/usr/bin/env bash
# seal ring and fill on the merged GDS: merged.gds final.gds work_folder
set -euo pipefail
merged=$1
final=$2
work=$3
mkdir -p "$work"

kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$kit
flow=$(dirname "$0")

# die size and the analog keep-out, the only placement blockage, from the final DEF, in microns
read -r width height < <(awk '/^UNITS DISTANCE MICRONS/ { unit = $4 }
  /^DIEAREA/ { printf "%.3f %.3f\n", ($7 - $3) / unit, ($8 - $4) / unit; exit }' "$work/grodno.def")
keepout=$(awk '/^UNITS DISTANCE MICRONS/ { unit = $4 }
  /^BLOCKAGES/ { inside = 1 } /^END BLOCKAGES/ { inside = 0 }
  inside && /PLACEMENT RECT/ { count++; printf "%.3f %.3f %.3f %.3f", $5 / unit, $6 / unit, $9 / unit, $10 / unit }
  END { if (count != 1) exit 1 }' "$work/grodno.def") || { echo "finish_gds: expected one placement blockage" >&2; exit 1; }

# the kit's seal ring lays its width argument along y, so width and height go in swapped
klayout -n sg13g2 -zz -r "$kit/tech/scripts/sealring.py" -rd input="$merged" -rd output="$work/sealed.gds" \
  -rd width="$height" -rd height="$width"

# the kit's filler is left out: its Activ fill does not end on a die of this size, its metal fill is too sparse
# between the core's wires, and it fills the keep-out
python3 "$flow/activ_fill.py" "$work/sealed.gds" "$work/activ_fill.gds" --keepout $keepout
python3 "$flow/metal_fill.py" "$work/activ_fill.gds" "$final" --keepout $keepout --def "$work/grodno.def" \
  --threads "${THREADS:-4}"
