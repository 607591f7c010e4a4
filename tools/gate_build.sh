#!/bin/bash
# usage: tools/gate_build.sh WORK_DIR TOP_MODULE [compiler options and files]
set -euo pipefail

work=$1
top=$2
shift 2
rm -rf "$work/obj"
mkdir -p "$work"
exec poppy verilate --binary --timing --trace-saif --trace-underscore --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-ASSIGNIN \
  --top-module "$top" -Mdir "$work/obj" -o "$top" -j 3 "$@"
