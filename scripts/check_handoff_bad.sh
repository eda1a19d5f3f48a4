#!/bin/bash
# Damages a copy of a hand-off folder and expects the integration checks to report each damage
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: $0 HANDOFF_FOLDER SIGNOFF_FOLDER HANDOFF_WORK_FOLDER"
handoff=$(cd "${1:?$usage}" && pwd)
signoff=$(cd "${2:?$usage}" && pwd)
references=$(cd "${3:?$usage}" && pwd)
damaged=$(mktemp -d)
trap 'rm -rf "$damaged"' EXIT

# Copy by links, so only the damaged files are new
for level in queue_slice batch_former snipefish; do
  mkdir -p "$damaged/$level"
  for file in "$handoff/$level"/*; do
    ln -s "$file" "$damaged/$level/"
  done
done

# A slice pin left out of its LEF
rm "$damaged/queue_slice/queue_slice.lef"
awk '/^  PIN echo_row\[3\]$/ {skip = 1} !skip {print} /^  END echo_row\[3\]$/ {skip = 0}' \
  "$handoff/queue_slice/queue_slice.lef" > "$damaged/queue_slice/queue_slice.lef"

# A batch former pin left out of its SS Liberty
rm "$damaged/batch_former/batch_former.SS.lib"
awk '/^ *pin\("rst_n"\) \{$/ {skip = 1; depth = 0} skip {depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next} {print}' \
  "$handoff/batch_former/batch_former.SS.lib" > "$damaged/batch_former/batch_former.SS.lib"

# The slice's SS early model replaced by its late model, as the hand-off was before it had one
rm "$damaged/queue_slice/queue_slice.SS.min.lib"
sed '1s/^library (\([^)]*\))/library (\1_min)/' "$handoff/queue_slice/queue_slice.SS.lib" \
  > "$damaged/queue_slice/queue_slice.SS.min.lib"

# A kit cell emptied in the batch former's GDS
rm "$damaged/batch_former/batch_former.gds"
"$PYTHON_EXE" - "$handoff/batch_former/batch_former.gds" "$damaged/batch_former/batch_former.gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell("TAPCELL_ASAP7_75t_R")
cell.clear_shapes()
cell.clear_insts()
layout.write(sys.argv[2])
EOF

# The checks at SS, with the reference arrivals of the undamaged hand-off
work=$damaged/work
mkdir -p "$work"
cp "$references"/*.SS.reference "$work/"
output=$(
  HANDOFF=$damaged openroad -no_init -no_splash -exit "$root/scripts/check_handoff_read.tcl" 2>&1 | grep -v '^\[INFO'
  STEP=models CORNER=SS HANDOFF=$damaged SIGNOFF=$signoff WORK=$work \
    sta -no_init -no_splash -exit "$root/scripts/check_handoff_timing.tcl" 2>&1 | grep -E '^(MISS|HANDOFF)' 
  "$PYTHON_EXE" "$root/scripts/check_handoff_gds.py" "$damaged" 2>&1
)
echo "$output"

failures=0
for pattern in \
    '^MISS queue_slice: LEF pin .* is not|^MISS queue_slice: port echo_row\[3\] of the netlist has no pin in the LEF' \
    '^MISS SS: batch_former: port rst_n of the netlist is not in the Liberty cell' \
    '^MISS SS: queue_slice output hold: [0-9]+ of 263 ports beyond 10 ps' \
    '^MISS batch_former: master TAPCELL_ASAP7_75t_R has an empty cell in the GDS' \
    '^HANDOFF READ: [0-9]+ misses' \
    '^HANDOFF GDS: [0-9]+ misses'; do
  if echo "$output" | grep -qE "$pattern"; then
    echo "BAD INPUT: found '$pattern'"
  else
    echo "BAD INPUT: nothing matches '$pattern'"
    failures=$((failures + 1))
  fi
done
if [ $failures -gt 0 ]; then
  echo "BAD INPUT CHECK: $failures expected misses not seen"
  exit 1
fi
echo "BAD INPUT CHECK: pass, every damage was reported"
