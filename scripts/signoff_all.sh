#!/bin/bash
# usage: scripts/signoff_all.sh THREADS
# the release runs of the 115.2 MHz layout and of the 128 MHz grade side by side, each followed by the own checks
# of its layout on its run's extraction
set -u
threads=${1:-8}
jobs=$(( threads / 2 > 0 ? threads / 2 : 1 ))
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
here=$(pwd)

# the base's own checks are given absolute paths, so that their make leaves the build's stages alone
base() {
  local status=0
  signoff run signoff/grodno.toml --release -j "$jobs" --out "$out/base" > "$out/base.log" 2>&1 || status=1
  note "base release sign-off ended $(date -u '+%H:%M:%S'): $(tail -1 "$out/base.log")"
  make --no-print-directory own_checks CHECK_DEF=$here/build/flow/final/grodno.def \
    CHECK_FLOORPLAN_DEF=$here/build/flow/floorplan.def \
    CHECK_SPEF=$here/$out/base/parasitics/typ_1p20V_25C.spef CHECK_GDS=$here/build/flow/final/grodno.gds \
    CHECK_SOURCE="final netlist" CHECK_WORK=build/checks/final > "$out/base_own.log" 2>&1 || status=1
  make --no-print-directory check_reset_levels CHECK_DEF=$here/build/flow/final/grodno.def CHECK_WORK=build/checks/final \
    > "$out/base_reset_levels.log" 2>&1 || status=1
  note "base own checks ended $(date -u '+%H:%M:%S')"
  return $status
}

grade128() {
  local status=0
  signoff run signoff/grodno128.toml --release -j "$jobs" --out "$out/grade128" > "$out/grade128.log" 2>&1 || status=1
  note "grade128 release sign-off ended $(date -u '+%H:%M:%S'): $(tail -1 "$out/grade128.log")"
  make --no-print-directory grade128_own_checks GRADE128_CHECK_SPEF=$here/$out/grade128/parasitics/typ_1p20V_25C.spef \
    > "$out/grade128_own.log" 2>&1 || status=1
  make --no-print-directory grade128_reset_levels > "$out/grade128_reset_levels.log" 2>&1 || status=1
  note "grade128 own checks ended $(date -u '+%H:%M:%S')"
  return $status
}

base &
base_job=$!
grade128 &
grade_job=$!
status=0
wait $base_job || status=1
wait $grade_job || status=1

grep -h '^CHECK ' "$out/base_own.log" "$out/base_reset_levels.log" | sed 's/^/base /' | tee -a "$summary"
grep -h '^CHECK ' "$out/grade128_own.log" "$out/grade128_reset_levels.log" | sed 's/^/grade128 /' | tee -a "$summary"

lowest=$(sort -k2 -n "$memory" | head -1)
note "end $(date -u '+%Y-%m-%d %H:%M:%S') UTC; lowest free memory ${lowest#* } MB at ${lowest%% *}"
exit $status
