#!/bin/bash
# usage: scripts/signoff_both.sh THREADS
# release 1.1's release run, then metal revision 1's release run, then the own checks of both layouts, all beside
# metal revision 1's whole run
set -u
threads=${1:-8}
out=build/signoff
mkdir -p "$out"
summary=$out/both.txt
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

# the base's extra DRC rules passed on these GDS bytes in release 1.1's whole run, so a release run, which
# leaves them out at this size, judges the rebuilt base
signoff run signoff/grodno.toml --release -j 4 --out "$out/base" > "$out/base.log" 2>&1 &
base=$!
signoff run signoff/grodno_metal1.toml -j "$threads" --out "$out/metal1" > "$out/metal1.log" 2>&1 &
metal1=$!

status=0
wait $base || status=1
note "base sign-off ended $(date -u '+%H:%M:%S'): $(tail -1 "$out/base.log")"

# the revision's release run in the base's place, beside the revision's whole run
signoff run signoff/grodno_metal1.toml --release -j 4 --out "$out/metal1_release" > "$out/metal1_release.log" 2>&1 \
  || status=1
note "metal revision 1 release sign-off ended $(date -u '+%H:%M:%S'): $(tail -1 "$out/metal1_release.log")"

# the own checks of both layouts side by side. The base's are given absolute paths, so that its make leaves the
# build's stages alone and only the revision's make looks at them. The revision's take the release run's extraction,
# the same files as its whole run's.
here=$(pwd)
(done_status=0
 make --no-print-directory own_checks CHECK_DEF=$here/build/flow/final/grodno.def \
   CHECK_FLOORPLAN_DEF=$here/build/flow/floorplan.def \
   CHECK_SPEF=$here/$out/base/parasitics/typ_1p20V_25C.spef CHECK_GDS=$here/build/flow/final/grodno.gds \
   CHECK_SOURCE="release 1.1 final netlist" CHECK_WORK=build/checks/final > "$out/base_own.log" 2>&1 || done_status=1
 make --no-print-directory check_reset_levels CHECK_DEF=$here/build/flow/final/grodno.def CHECK_WORK=build/checks/final \
   > "$out/base_reset_levels.log" 2>&1 || done_status=1
 exit $done_status) &
base_own=$!

make --no-print-directory own_checks CHECK_DEF=build/metal1/final/grodno.def \
  CHECK_SPEF=$out/metal1_release/parasitics/typ_1p20V_25C.spef CHECK_GDS=build/metal1/final/grodno.gds \
  CHECK_SOURCE="metal revision 1 final netlist" CHECK_WORK=build/checks/metal1 \
  SPARE_USED=eco/metal1/used_spares.txt SPARE_REVISION=0001 SCAN_UNSCANNED=eco/metal1/unscanned_flops.txt \
  > "$out/metal1_own.log" 2>&1 || status=1
make --no-print-directory check_reset_levels CHECK_DEF=build/metal1/final/grodno.def CHECK_WORK=build/checks/metal1 \
  RESET_LEVELS_SOURCES=build/metal1/src > "$out/metal1_reset_levels.log" 2>&1 || status=1
make --no-print-directory check_metal1_base_layers > "$out/metal1_base_layers.log" 2>&1 || status=1
note "metal revision 1 own checks ended $(date -u '+%H:%M:%S')"

wait $base_own || status=1
note "base own checks ended $(date -u '+%H:%M:%S')"
grep -h '^CHECK ' "$out/base_own.log" "$out/base_reset_levels.log" | sed 's/^/base /' | tee -a "$summary"
grep -h '^CHECK ' "$out/metal1_own.log" "$out/metal1_reset_levels.log" "$out/metal1_base_layers.log" | \
  sed 's/^/metal1 /' | tee -a "$summary"

wait $metal1 || status=1
note "metal revision 1 sign-off ended $(date -u '+%H:%M:%S'): $(tail -1 "$out/metal1.log")"

lowest=$(sort -k2 -n "$memory" | head -1)
note "end $(date -u '+%Y-%m-%d %H:%M:%S') UTC; lowest free memory ${lowest#* } MB at ${lowest%% *}"
exit $status
