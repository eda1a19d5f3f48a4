#!/bin/bash
# What CI runs, side by side on 15 cores; prints one line a step and a closing count
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
logs=$build/ci
mkdir -p "$logs"

step() {
  local name=$1
  shift
  "$@" > "$logs/$name.log" 2>&1
  echo $? > "$logs/$name.status"
}

# Function, with mutants, on the top level; lock and design on the partitions
step function signoff run signoff/snipefish.toml --only lock,design,bench,coverage,mutants \
  -j 6 --out "$build/signoff/ci_function" &
step partitions bash -c "signoff run signoff/queue_slice.toml --only lock,design -j 1 --out $build/signoff/ci_queue_slice \
  && signoff run signoff/batch_former.toml --only lock,design -j 1 --out $build/signoff/ci_batch_former" &
step xcheck env XCHECK_BUILD="$build/xcheck" scripts/xcheck.sh &

# Flow of the slice through placement, then the early check of every level and the floorplan check
step flow make --no-print-directory -j 3 THREADS=3 BUILD="$build" ci-flow synth-batch_former synth-snipefish
if [ "$(cat "$logs/flow.status")" = 0 ]; then
  step early make --no-print-directory -j 3 THREADS=2 BUILD="$build" ci-early
  step floorplan make --no-print-directory BUILD="$build" THREADS=2 ci-floorplan
fi
wait

# A signoff run that fails prints SIGNOFF FAIL and exits 1; SIGNOFF OPEN and PARTIAL exit 0.
passed=0
failed=0
for name in function partitions xcheck flow early floorplan; do
  if [ -f "$logs/$name.status" ] && [ "$(cat "$logs/$name.status")" = 0 ]; then
    verdict=pass
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-11s %s  %s\n' "$name" "$verdict" "$(grep -h -E '^SIGNOFF|^XCHECK|^MISS|^Error|error:' "$logs/$name.log" 2>/dev/null | tail -n 3 | tr '\n' ' ')"
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
