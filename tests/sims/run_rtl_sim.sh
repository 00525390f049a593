#!/bin/bash
# Runner of the engine's RTL simulations in Icarus
#
#   run_rtl_sim.sh xreset|latency [--fault]
#
# xreset:  four-state reset run (xreset_tb.sv); its fault run removes the
#          reset from the enable of the PASS_LEN clock gate.
# latency: window latency to the column 7 lanes (latency_tb.sv); its fault
#          run adds a register stage in front of the issue pipeline.
# A fault run passes only when the simulation fails on the damaged RTL.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
sim=${1:-}
mode=${2:-real}
cell_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

fail() {
  echo "$sim: $1"
  echo "$sim: FAIL"
  exit 1
}

case "$sim" in
  xreset)
    time_limit=600
    damaged=rtl/sme_apb_regs.sv
    damage=tests/cases/sims_xreset_pass_len_gate.sed
    extra=()
    fault_text="the reset removed from the PASS_LEN clock gate enable"
    ;;
  latency)
    time_limit=900
    damaged=rtl/sme_issue_pipe.sv
    damage=tests/cases/sims_latency_issue_stage.sed
    extra=(tests/cases/sims_latency_issue_stage.sv)
    fault_text="one register stage added in front of the issue pipeline"
    ;;
  *)
    sim=run_rtl_sim
    fail "unknown simulation '${1:-}', expected xreset or latency"
    ;;
esac
case "$mode" in
  real) build="build/sims/$sim" ;;
  --fault) build="build/sims/${sim}_fault" ;;
  *) fail "unknown option $mode" ;;
esac

command -v iverilog > /dev/null || fail "iverilog not found"
[ -f "$cell_model" ] || fail "no cell model $cell_model"

# RTL in the order of the design file
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/sme_engine.json"))["files"]))') \
  || fail "cannot read designs/sme_engine.json"
[ "${#files[@]}" -gt 0 ] || fail "designs/sme_engine.json lists no files"
mkdir -p "$build"

# Damage one RTL file for the fault run; its copy, and any file that the
# damage needs, take the place of the original in the list
if [ "$mode" = "--fault" ]; then
  sed -f "$damage" "$damaged" > "$build/$(basename "$damaged")"
  cmp -s "$damaged" "$build/$(basename "$damaged")" && fail "the damage did not apply"
  replaced=()
  found=0
  for file in "${files[@]}"; do
    if [ "$file" = "$damaged" ]; then
      replaced+=("$build/$(basename "$damaged")" "${extra[@]}")
      found=1
    else
      replaced+=("$file")
    fi
  done
  [ "$found" -eq 1 ] || fail "$damaged is not in the design file"
  files=("${replaced[@]}")
  echo "$sim: fault run with $fault_text"
fi

# compile
echo "$sim: compiling ${#files[@]} RTL files and the ICG cell model with iverilog -g2012"
iverilog -g2012 -I tests/sims -I tb -o "$build/$sim.vvp" -s "${sim}_tb" "${files[@]}" "$cell_model" "tests/sims/${sim}_tb.sv" \
  > "$build/compile.log" 2>&1 || { tail -n 20 "$build/compile.log"; fail "iverilog failed"; }

# List what Icarus only partly supports in the RTL
grep 'sorry' "$build/compile.log" | sort -u | sed -e "s|^${FLOW_HOME:-/opt/orfs/flow}/||" -e "s/^/$sim: iverilog note: /"
echo "$sim: iverilog parsed every file, notes above are in $build/compile.log"

# simulate with a time limit
echo "$sim: simulating"
timeout "$time_limit" vvp -n "$build/$sim.vvp" > "$build/sim.log" 2>&1
status=$?
grep "^$sim:" "$build/sim.log"
[ "$status" -eq 124 ] && fail "simulation timed out after $time_limit s"

verdict=$(grep -E "^$sim: (PASS|FAIL)" "$build/sim.log" | tail -n 1)
if [ "$mode" = "--fault" ]; then
  case "$verdict" in
    "$sim: FAIL"*) echo "$sim-fault: PASS (the check failed on the damaged RTL)"; exit 0 ;;
    *) echo "$sim-fault: FAIL (the check did not fail on the damaged RTL)"; exit 1 ;;
  esac
fi
[ "$status" -eq 0 ] && [ "$verdict" = "$sim: PASS" ] || exit 1
exit 0
