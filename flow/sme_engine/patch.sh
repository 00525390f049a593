#!/bin/bash
# sme_engine patch stage: rounds of metal-only edits on the spare cells
#
# Round 1 makes the functional change on the base and buffers the hold
# misses that the base's extraction shows. Each round is routed, extracted
# in a session of its own and timed on that extraction. A further round
# runs while a pin below the hold target has a free spare buffer within
# reach and setup to spare, three rounds at most. The last round's
# database becomes 7_patch.odb.
set -euo pipefail
build=$PROJECT_ROOT/build/sme_engine
openroad_run="openroad -no_init -threads 8 -exit"
flow=$PROJECT_ROOT/flow

input=base
spef=$build/base.spef
for round in 1 2 3; do
  name=7_patch_$round
  echo "patch: round $round on $input"
  PATCH_INPUT=$input PATCH_SPEF=$spef PATCH_NAME=$name PATCH_ROUND=$round \
    $flow/common/eco_retry.sh $build/$name.log $openroad_run $flow/sme_engine/patch_round.tcl \
    || { tail -20 $build/$name.log; exit 1; }
  grep '^patch:' $build/$name.log
  ENGINE_ECO_INPUT=$name ENGINE_ECO_NAME=$name $openroad_run $flow/sme_engine/eco_extract.tcl > $build/${name}_extract.log 2>&1 \
    || { tail -20 $build/${name}_extract.log; exit 1; }
  PATCH_NAME=$name $openroad_run $flow/sme_engine/patch_timing.tcl > $build/${name}_timing.log 2>&1 \
    || { tail -20 $build/${name}_timing.log; exit 1; }
  grep '^patch timing:' $build/${name}_timing.log
  read -r setup hold misses fixable < $build/${name}_timing.txt
  input=$name
  spef=$build/${name}_routed.spef
  if [ "$fixable" -eq 0 ]; then
    echo "patch: stopping after round $round, no hold miss left that a spare buffer can take"
    break
  fi
done
cp $build/$input.odb $build/7_patch.odb.tmp
mv $build/7_patch.odb.tmp $build/7_patch.odb
printf "patch: %s is the patched layout, setup %.1f ps at SS, hold %.1f ps at FF, %d pins below the hold target\n" "$input" "$setup" "$hold" "$misses"
