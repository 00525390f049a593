#!/bin/bash
# Runner of the engine's RTL simulations in Icarus
#
#   run_rtl_sim.sh xreset|latency [--fault]
#   run_rtl_sim.sh handshake [--fault request|acknowledge|status_request|hold|snapshot]
#
# xreset:    four-state reset run (xreset_tb.sv); its fault run removes the
#            reset from the enable of the PASS_LEN clock gate.
# latency:   window latency to the column 7 lanes (latency_tb.sv); its fault
#            run adds a register stage in front of the issue pipeline.
# handshake: the rules of the two clock-crossing handshakes (handshake_tb.sv).
#            Each fault case breaks one rule, and its run must fail with the
#            message of that rule; the simulation then stops at its first
#            error (+stop_on_error).
# A fault run passes only when the simulation fails on the damaged RTL.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
sim=${1:-}
mode=${2:-real}
fault_case=${3:-}
plusargs=()
expected=""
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
  handshake)
    time_limit=900
    extra=()
    if [ "$mode" = "--fault" ]; then
      case "$fault_case" in
        request)
          damaged=rtl/sme_apb_regs.sv
          fault_text="the configuration request dropped before the acknowledge has crossed"
          expected="config_req went to"
          ;;
        acknowledge)
          damaged=rtl/sme_core_config.sv
          fault_text="the configuration acknowledge taken from the request without the synchronizer"
          expected="config_ack went to"
          ;;
        status_request)
          damaged=rtl/sme_core_config.sv
          fault_text="the status request dropped on the acknowledge without the synchronizer"
          expected="status_req went to"
          ;;
        hold)
          damaged=rtl/sme_apb_regs.sv
          fault_text="the hold register loaded on every configuration write"
          expected="config_hold changed"
          ;;
        snapshot)
          damaged=rtl/sme_core_config.sv
          fault_text="the status snapshot loaded while the status request is high"
          expected="status_snapshot changed"
          ;;
        *)
          fail "unknown fault case '$fault_case', expected request, acknowledge, status_request, hold or snapshot"
          ;;
      esac
      damage=tests/cases/sims_handshake_$fault_case.sed
      plusargs=(+stop_on_error)
    fi
    ;;
  *)
    sim=run_rtl_sim
    fail "unknown simulation '${1:-}', expected xreset, latency or handshake"
    ;;
esac
if [ -n "$fault_case" ] && [ "$sim" != handshake ]; then
  fail "$sim has one fault case, so it takes no case name"
fi
case "$mode" in
  real) build="build/sims/$sim" ;;
  --fault) build="build/sims/${sim}_fault${fault_case:+_$fault_case}" ;;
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
timeout "$time_limit" vvp -n "$build/$sim.vvp" "${plusargs[@]}" > "$build/sim.log" 2>&1
status=$?
grep "^$sim:" "$build/sim.log"
[ "$status" -eq 124 ] && fail "simulation timed out after $time_limit s"

verdict=$(grep -E "^$sim: (PASS|FAIL)" "$build/sim.log" | tail -n 1)
if [ "$mode" = "--fault" ]; then
  name="$sim-fault${fault_case:+ $fault_case}"
  case "$verdict" in
    "$sim: FAIL"*) ;;
    *) echo "$name: FAIL (the check did not fail on the damaged RTL)"; exit 1 ;;
  esac
  # A case that names its rule must fail on that rule
  if [ -n "$expected" ] && ! grep -q "^$sim: .*$expected" "$build/sim.log"; then
    echo "$name: FAIL (the check failed, but not with \"$expected\")"
    exit 1
  fi
  echo "$name: PASS (the check failed on the damaged RTL${expected:+ with \"$expected\"})"
  exit 0
fi
[ "$status" -eq 0 ] && [ "$verdict" = "$sim: PASS" ] || exit 1
exit 0
