#!/bin/sh
# GDS of one level: the final DEF streamed by KLayout with the cells' layouts merged in
set -eu
platform=$FLOW_HOME/platforms/asap7
cd "$BUILD"

# Technology
# KLayout finds the LEFs named in the technology file relative to the DEF, so both are in the
# level's folder.
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/fakeregfile_32x46.lef"
gds=""
for tag in R L SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef"
  gds="$gds $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds"
done
for partition in $PARTITION_VIEWS; do
  lefs="$lefs $BUILDS/$partition/views/$partition.lef"
  gds="$gds $BUILDS/$partition/final.gds"
done
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output final.lyt --lef-files $lefs --reference-dir "$BUILD"

# Stream
# The kit's register file has no layout, so its cell stays empty.
GDS_ALLOW_EMPTY='fakeregfile_32x46' klayout -zz -rd design_name="$LEVEL" -rd in_def=final.def \
  -rd in_files="$gds" -rd seal_file="" -rd out_file=final.partial.gds -rd tech_file=final.lyt \
  -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
mv final.partial.gds final.gds
