#!/bin/sh
# Plan of a clean release run: make -n signoff in a copy of the project with
# an empty build folder must exit 0 and name no target without a rule. A
# product that a stage writes beside its database (a DEF, an extraction)
# needs a rule of its own, or a clean make signoff stops the chain that reads
# it while a build folder that already holds the file hides the gap.
#   check_clean_plan.sh          check the project
#   check_clean_plan.sh --fault  also check that a copy without the rule for
#                                the engine's final extraction fails
# Exit 0 only when every run gives the expected result.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/unit_plan
status=0
rm -rf "$work"
mkdir -p "$work"

# copy_project DIR: the project's files without build/ and .git, and an empty build folder
copy_project() {
  mkdir -p "$1"
  (cd "$root" && tar --exclude=./build --exclude=./.git -cf - .) | (cd "$1" && tar -xf -) || return 1
  mkdir -p "$1/build"
}

# plan DIR LOG: 0 when make -n signoff exits 0 and names no missing target
plan() {
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -n -C "$1" signoff > "$2" 2>&1
  rc=$?
  missing=$(grep -c 'No rule to make target' "$2")
  if [ "$rc" -ne 0 ] || [ "$missing" -ne 0 ]; then
    grep 'No rule to make target' "$2" | sort -u | head -5
    echo "clean plan: make -n signoff exit $rc, $missing lines name a target without a rule"
    return 1
  fi
  lines=$(wc -l < "$2")
  if [ "$lines" -lt 100 ]; then
    echo "clean plan: make -n signoff printed only $lines lines, too few for a whole release run"
    return 1
  fi
  echo "clean plan: make -n signoff exit 0, $lines lines, no target without a rule"
  return 0
}

if ! copy_project "$work/project"; then
  echo "clean plan: FAIL, could not copy the project"
  exit 1
fi
if plan "$work/project" "$work/plan.log"; then
  echo "clean plan: PASS"
else
  echo "clean plan: FAIL"
  status=1
fi

if [ "${1:-}" = "--fault" ]; then
  # Without the rule for the engine's final extraction the flat timing and
  # the hand-off views have no way to it
  copy_project "$work/fault" || status=1
  sed -i 's|^\$(ENGINE)/final.spef \$(ENGINE)/final.def: \$(ENGINE)/final.odb ;|$(ENGINE)/final.def: $(ENGINE)/final.odb ;|' "$work/fault/flow/sme_engine.mk"
  if cmp -s "$work/fault/flow/sme_engine.mk" "$root/flow/sme_engine.mk"; then
    echo "clean plan fault: could not remove the rule from the copy"
    status=1
  elif plan "$work/fault" "$work/fault.log" > "$work/fault.out"; then
    cat "$work/fault.out"
    echo "clean plan fault: FAIL, the plan passed without the rule for the engine's final extraction"
    status=1
  elif grep -q "build/sme_engine/final.spef" "$work/fault.out"; then
    cat "$work/fault.out"
    echo "clean plan fault: PASS, the plan failed on the missing rule for build/sme_engine/final.spef"
  else
    cat "$work/fault.out"
    echo "clean plan fault: FAIL, the plan failed but did not name build/sme_engine/final.spef"
    status=1
  fi
fi

exit $status
