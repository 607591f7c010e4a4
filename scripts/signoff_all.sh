#!/bin/bash
# usage: scripts/signoff_all.sh THREADS
# beside the 128 MHz grade's whole run: the release runs of release 1.1, metal revision 1 and the grade one after
# another, then the own checks of the three layouts one at a time
set -u
threads=${1:-8}
out=build/signoff
mkdir -p "$out"
summary=$out/all.txt
: > "$summary"

note() {
  echo "$*" | tee -a "$summary"
}

# free memory every 30 s, in MB, for the record's lowest figure
memory=$out/free_mb.txt
: > "$memory"
(while true; do
  free -m | awk -v stamp="$(date -u +%H:%M:%S)" '/^Mem:/ { print stamp, $7 }'
  sleep 30
done) >> "$memory" &
sampler=$!
trap 'kill $sampler 2>/dev/null' EXIT

note "start $(date -u '+%Y-%m-%d %H:%M:%S') UTC"
signoff run signoff/grodno128.toml -j "$threads" --out "$out/grade128" > "$out/grade128.log" 2>&1 &
whole=$!

# the extra DRC rules of the base and the revision passed on their release GDS bytes in their whole runs, so
# release runs, which leave them out at this size, judge the rebuilt layouts
status=0
for level in base:grodno metal1:grodno_metal1 grade128_release:grodno128; do
  signoff run "signoff/${level#*:}.toml" --release -j 4 --out "$out/${level%%:*}" > "$out/${level%%:*}.log" 2>&1 || status=1
  note "${level%%:*} release sign-off ended $(date -u '+%H:%M:%S'): $(tail -1 "$out/${level%%:*}.log")"
done

# the own checks, one layout at a time, each on its release run's extraction. The base's and the revision's are
# given absolute paths, so that their makes leave the build's stages alone.
here=$(pwd)
make --no-print-directory own_checks CHECK_DEF=$here/build/flow/final/grodno.def \
  CHECK_FLOORPLAN_DEF=$here/build/flow/floorplan.def \
  CHECK_SPEF=$here/$out/base/parasitics/typ_1p20V_25C.spef CHECK_GDS=$here/build/flow/final/grodno.gds \
  CHECK_SOURCE="release 1.1 final netlist" CHECK_WORK=build/checks/final > "$out/base_own.log" 2>&1 || status=1
make --no-print-directory check_reset_levels CHECK_DEF=$here/build/flow/final/grodno.def CHECK_WORK=build/checks/final \
  > "$out/base_reset_levels.log" 2>&1 || status=1
note "base own checks ended $(date -u '+%H:%M:%S')"

make --no-print-directory own_checks CHECK_DEF=$here/build/metal1/final/grodno.def \
  CHECK_FLOORPLAN_DEF=$here/build/flow/floorplan.def \
  CHECK_SPEF=$here/$out/metal1/parasitics/typ_1p20V_25C.spef CHECK_GDS=$here/build/metal1/final/grodno.gds \
  CHECK_SOURCE="metal revision 1 final netlist" CHECK_WORK=build/checks/metal1 \
  SPARE_USED=eco/metal1/used_spares.txt SPARE_REVISION=0001 SCAN_UNSCANNED=eco/metal1/unscanned_flops.txt \
  > "$out/metal1_own.log" 2>&1 || status=1
make --no-print-directory check_reset_levels CHECK_DEF=$here/build/metal1/final/grodno.def CHECK_WORK=build/checks/metal1 \
  RESET_LEVELS_SOURCES=build/metal1/src > "$out/metal1_reset_levels.log" 2>&1 || status=1
make --no-print-directory check_metal1_base_layers > "$out/metal1_base_layers.log" 2>&1 || status=1
note "metal revision 1 own checks ended $(date -u '+%H:%M:%S')"

make --no-print-directory grade128_own_checks GRADE128_CHECK_SPEF=$here/$out/grade128_release/parasitics/typ_1p20V_25C.spef \
  > "$out/grade128_own.log" 2>&1 || status=1
make --no-print-directory grade128_reset_levels > "$out/grade128_reset_levels.log" 2>&1 || status=1
note "grade128 own checks ended $(date -u '+%H:%M:%S')"

grep -h '^CHECK ' "$out/base_own.log" "$out/base_reset_levels.log" | sed 's/^/base /' | tee -a "$summary"
grep -h '^CHECK ' "$out/metal1_own.log" "$out/metal1_reset_levels.log" "$out/metal1_base_layers.log" | \
  sed 's/^/metal1 /' | tee -a "$summary"
grep -h '^CHECK ' "$out/grade128_own.log" "$out/grade128_reset_levels.log" | sed 's/^/grade128 /' | tee -a "$summary"

wait $whole || status=1
note "grade128 whole sign-off ended $(date -u '+%H:%M:%S'): $(tail -1 "$out/grade128.log")"

lowest=$(sort -k2 -n "$memory" | head -1)
note "end $(date -u '+%Y-%m-%d %H:%M:%S') UTC; lowest free memory ${lowest#* } MB at ${lowest%% *}"
exit $status
