#!/bin/sh
# GDS from the final DEF
set -e

# Read the design, its build folder, its via layer count and an optional macro
case "$#:${3:-}" in
  [35]:[1-8]) ;;
  *)
    echo "gds: usage: gds.sh DESIGN FOLDER VIA_LAYERS(1-8) [MACRO MACRO_FOLDER]"
    exit 2
    ;;
esac
design=$1
folder=$(realpath "$2")
via_layers=$3
macro=${4:-}
platform=$FLOW_HOME/platforms/asap7
echo "gds: $design from $folder/final.def, vias V1 to V$via_layers"

# List the kit's LEF and cell layouts, and the macro's when there is one
lefs="$platform/lef/asap7_tech_1x_201209.lef
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
layouts="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
if [ -n "$macro" ]; then
  macro_folder=$(realpath "$5")
  lefs="$lefs $macro_folder/$macro.lef"

  # Merge the macro layout when its build has written one. Without it the
  # macro stays an empty cell with its abstract's name.
  if [ -f "$macro_folder/final.gds" ]; then
    layouts="$layouts $macro_folder/final.gds"
    echo "gds: merging the $macro layout $macro_folder/final.gds"
  else
    export GDS_ALLOW_EMPTY=$macro
    echo "gds: no $macro layout yet, $macro stays an empty cell"
  fi
fi

# Write the KLayout technology with LEF paths counted from the DEF's
# folder. KLayout reads them relative to the DEF, so the folder is resolved
# here, past the build link, or the vias are lost with only a warning.
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $folder/klayout.lyt \
  --lef-files $lefs \
  --reference-dir $folder

# Stream the DEF and merge the cell layouts, with the layer map of the
# platform's technology file
klayout -zz \
  -rd design_name=$design \
  -rd in_def=$folder/final.def \
  -rd in_files="$layouts" \
  -rd seal_file= \
  -rd out_file=$folder/final.part.gds \
  -rd tech_file=$folder/klayout.lyt \
  -rd layer_map= \
  -r $FLOW_HOME/util/def2stream.py > $folder/gds_stream.log 2>&1 || status=$?
cat $folder/gds_stream.log
if [ -n "$status" ]; then
  exit $status
fi

# Stop when KLayout could not place a via, which happens when the LEF
# paths are wrong
if grep -q "Cannot determine routing layers for via" $folder/gds_stream.log; then
  echo "gds: vias of the DEF are missing from the stream"
  exit 1
fi

# Count the via shapes and stop when a via layer came out empty
$PYTHON_EXE - $folder/final.part.gds $via_layers <<'PYTHON'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
vias = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0), "V6": (65, 0), "V7": (75, 0), "V8": (85, 0)}
empty = []
for name, (layer, datatype) in list(vias.items())[:int(sys.argv[2])]:
    index = layout.find_layer(layer, datatype)
    count = 0
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    print(f"gds: {name} {count} shapes")
    if count == 0:
        empty.append(name)
if empty:
    sys.exit(f"gds: no shapes on {' '.join(empty)}")
PYTHON
mv $folder/final.part.gds $folder/final.gds
echo "gds: wrote $folder/final.gds"
