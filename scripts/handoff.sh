#!/bin/bash
# Hand-off of every level to chip integration, from the final databases under BUILD, into BUILD/handoff
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(cd "${BUILD:-$root/build}" && pwd)
threads=${THREADS:-2}
run=${RUN:-}
out=$build/handoff
work=$build/handoff.work
levels="queue_slice batch_former snipefish"
partitions="queue_slice batch_former"
corners="slow:SS fast:FF typical:TT"
missing=0
failed=0

if [ -z "$run" ]; then
  echo "HANDOFF FAIL: RUN is not set; name the run that built the databases, for example RUN=3"
  exit 1
fi
commit=$(git -C "$root" rev-parse HEAD)
if [ -n "$(git -C "$root" status --porcelain --untracked-files=no)" ]; then
  commit="$commit+changes"
fi

note_missing() {
  echo "MISSING $1"
  missing=$((missing + 1))
}

take() {
  if [ -f "$1" ]; then
    cp "$1" "$2"
  else
    note_missing "$1"
  fi
}

rm -rf "$out" "$work"
mkdir -p "$out" "$work"
for level in $levels; do
  mkdir -p "$out/$level"
done

# Inputs
# Every file comes from the level's final database or from the sign-off run on it. The sign-off
# report names the hashes of the databases, views, GDS and constraints that it judged, and the
# hand-off takes only those. SDC_COMMIT takes the constraints from that commit rather than from
# the working tree, for a hand-off of an older run.
for level in $levels; do
  for file in final.odb final.gds final.spef; do
    [ -f "$build/$level/$file" ] || note_missing "$build/$level/$file"
  done
  [ -f "$build/signoff/$level/report.json" ] || note_missing "$build/signoff/$level/report.json"
done
for partition in $partitions; do
  for view in lef slow.lib fast.lib typical.lib; do
    [ -f "$build/$partition/views/$partition.$view" ] || note_missing "$build/$partition/views/$partition.$view (make views-$partition)"
  done
done
if [ $missing -gt 0 ]; then
  echo "HANDOFF FAIL: $missing inputs missing"
  exit 1
fi
for level in $levels; do
  for mode in func shift; do
    sdc=constraints/$level.$mode.sdc
    if [ -n "${SDC_COMMIT:-}" ]; then
      git -C "$root" show "$SDC_COMMIT:$sdc" > "$out/$level/$level.$mode.sdc" || note_missing "$sdc at $SDC_COMMIT"
    else
      take "$root/$sdc" "$out/$level/$level.$mode.sdc"
    fi
  done
done
# Budget sets
# The rebudget set follows the first flat run with extracted parasitics across both levels. The
# partitions' constraints source it, so it is in place before the timing models are written.
# The rebudget set's own port slack follows the first run built on it, so it goes with the
# delivered delays that it was set from.
for partition in $partitions; do
  mkdir -p "$out/$partition/budgets"
  for file in first.tcl first.slack rebudget.tcl rebudget.delivered; do
    take "$root/constraints/budgets/$partition.$file" "$out/$partition/budgets/$partition.$file"
  done
done
python3 "$root/scripts/handoff_inputs.py" "$build" "$out" $levels || failed=$((failed + 1))

# Netlists, the top's abstract and late timing models, and every level's early timing models
# One OpenROAD session for each file set and corner, as for the partitions' views. Every step
# from here reads the hand-off's copy of the constraints in functional mode, as sign-off does.
# The partitions go first, since the top's early models are timed on theirs.
export SIGNOFF_MODE=func
for level in $levels; do
  views="netlist slow fast typical"
  [ "$level" = snipefish ] && views="netlist lef slow fast typical"
  for view in $views; do
    log=$work/${level}_$view.log
    if ! LEVEL=$level BUILD=$build/$level VIEW=$view HANDOFF=$out/$level SDC=$out/$level/$level.func.sdc \
        THREADS=$threads openroad -no_init -no_splash -exit "$root/flow/handoff.tcl" > "$log" 2>&1; then
      tail -n 20 "$log"
      echo "FAILED $level $view, see $log"
      failed=$((failed + 1))
    fi
  done
done

# Partition views, GDS and parasitics
for level in $levels; do
  take "$build/$level/final.gds" "$out/$level/$level.gds"
  for corner in $corners; do
    take "$build/signoff/$level/parasitics/${corner#*:}.spef" "$out/$level/$level.${corner#*:}.spef"
  done
done
for partition in $partitions; do
  take "$build/$partition/views/$partition.lef" "$out/$partition/$partition.lef"
  for corner in $corners; do
    take "$build/$partition/views/$partition.${corner%:*}.lib" "$out/$partition/$partition.${corner#*:}.lib"
  done
done
take "$root/constraints/snipefish.pins" "$out/snipefish/snipefish.pins"

# Flat timing
# The flat script reads the top's constraints beside it, so it runs from a copy that holds the
# hand-off's.
flat_root=$work/flat_root
mkdir -p "$flat_root/scripts" "$flat_root/flow" "$flat_root/constraints"
cp "$root/scripts/flat_timing.sh" "$root/scripts/flat_timing.tcl" "$flat_root/scripts/"
cp "$root/flow/settings.tcl" "$flat_root/flow/"
cp "$out/snipefish/snipefish.func.sdc" "$flat_root/constraints/"
THREADS=$threads FLAT_LOGS=$out/snipefish/flat "$flat_root/scripts/flat_timing.sh" \
  "$build/signoff/snipefish" "$build/signoff/queue_slice" "$build/signoff/batch_former" \
  > "$out/snipefish/flat_timing.rpt" 2>&1
flat=$(tail -n 1 "$out/snipefish/flat_timing.rpt")
echo "flat timing: $flat"
case $flat in
  "FLAT PASS" | "FLAT FAIL") ;;
  *) echo "FAILED flat timing gave no verdict"; failed=$((failed + 1)) ;;
esac

# Checks as an integrator
{
  echo "Hand-off checks of run $run, commit $commit"
  echo
  HANDOFF=$out openroad -no_init -no_splash -exit "$root/scripts/check_handoff_read.tcl" 2>&1 \
    | grep -v '^\[INFO' || true
  for corner in $corners; do
    for level in $levels; do
      STEP=reference LEVEL=$level CORNER=${corner#*:} HANDOFF=$out SIGNOFF=$build/signoff WORK=$work \
        sta -no_init -no_splash -threads "$threads" -exit "$root/scripts/check_handoff_timing.tcl" 2>&1 || true
    done
    STEP=models CORNER=${corner#*:} HANDOFF=$out SIGNOFF=$build/signoff WORK=$work \
      sta -no_init -no_splash -exit "$root/scripts/check_handoff_timing.tcl" 2>&1 || true
  done
  "$PYTHON_EXE" "$root/scripts/check_handoff_gds.py" "$out" 2>&1 || true
  DATABASE=$build/snipefish/final.odb openroad -no_init -no_splash -exit "$root/scripts/check_pins.tcl" 2>&1 \
    | grep -v '^\[INFO' || true
} > "$out/check.log"
grep -E '^(MISS|HANDOFF|PINS CHECK)' "$out/check.log"
# The read check, a reference for each level and corner, a timing check for each corner, GDS
# and pins
expected=15
verdicts=$(grep -cE '^(HANDOFF (READ|GDS|REFERENCE [a-z_]+ [A-Z]+|TIMING [A-Z]+)|PINS CHECK): pass$' "$out/check.log")
if [ "$verdicts" != $expected ]; then
  echo "FAILED integration checks: $verdicts of $expected passed, see $out/check.log"
  failed=$((failed + 1))
fi

# Manifest
(
  cd "$out"
  printf 'file\tbytes\tsha256\tcommit\trun\n'
  find . -type f | sort | while read -r file; do
    printf '%s\t%s\t%s\t%s\t%s\n' "${file#./}" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)" "$commit" "$run"
  done
) > "$work/manifest.tsv"
mv "$work/manifest.tsv" "$out/manifest.tsv"
echo "manifest: $(($(wc -l < "$out/manifest.tsv") - 1)) files"

if [ $missing -gt 0 ] || [ $failed -gt 0 ]; then
  echo "HANDOFF INCOMPLETE: $missing files missing, $failed steps or checks failed"
  exit 1
fi
echo "HANDOFF COMPLETE"
