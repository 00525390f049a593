#!/usr/bin/env bash
# Placed tile power on the workload

set -euo pipefail

usage="usage: placed_power.sh DATABASE [SPEF]"
database=${1:?$usage}
spef=${2:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/flow/power
threads=${THREADS:-4}
name=${POWER_NAME:-$(basename "$database" .odb)}
out=${POWER_OUT:-$root/build/power/$name}
scope=${POWER_SCOPE:-sme_power_top/bench/dut/u_tile_r0_c0}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
libraries=$flow_home/platforms/asap7/lib/NLDM
started=$(date +%s)

say() {
  echo "power: $*"
}

fail() {
  echo "power: FAIL, $*"
  exit 1
}

# Run one step into its log and show the log's tail when it fails
step() {
  local log=$1
  shift
  if ! "$@" > "$log" 2>&1; then
    tail -n 20 "$log"
    fail "$(basename "$log" .log) step failed, see $log"
  fi
}

# Check the inputs and the tools
[ -f "$database" ] || fail "no database $database"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no SPEF $spef"
for tool in openroad verilator yosys python3; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
database=$(realpath "$database")
[ -z "$spef" ] || spef=$(realpath "$spef")
rm -rf "$out"
mkdir -p "$out"
say "database $database"
say "parasitics ${spef:-estimated from the layout}"
say "writing to $out"

# Write the tile netlist
say "writing the netlist"
step "$out/netlist.log" env POWER_DB="$database" POWER_NETLIST="$out/sme_tile.v" \
  openroad -no_init -no_splash -threads "$threads" -exit "$here/write_netlist.tcl"
[ -s "$out/sme_tile.v" ] || fail "openroad wrote no netlist, see $out/netlist.log"

# Write cell models of every Vt flavour from the TT Liberty
say "writing cell models from the TT Liberty"
read_libraries=""
for flavour in LVT RVT SLVT; do
  for library in "$libraries"/asap7sc7p5t_{AO,OA,SIMPLE}_${flavour}_TT_nldm_211120.lib.gz \
    "$libraries"/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz \
    "$libraries"/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib; do
    [ -f "$library" ] || fail "no Liberty file $library"
    read_libraries+="read_liberty -ignore_miss_func -ignore_miss_data_latch $library; "
  done
done
step "$out/cells.log" yosys -q -p "$read_libraries write_verilog -noattr $out/cells.v"

# Model each clock gate of the netlist and the RTL as a latch that opens on
# ENA or SE, because read_liberty leaves clock gates out
grep -ohE '\bICG\w+_ASAP7_75t_\w+' "$out/sme_tile.v" "$root"/rtl/*.sv | sort -u | while read -r gate; do
  printf 'module %s (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n  reg open;\n  always @(*) if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;\nendmodule\n\n' "$gate"
done > "$out/clock_gates.v"

# Check that every cell of the netlist has a model
missing=$(comm -23 \
  <(grep -oE '^\s+\w+_ASAP7_75t_\w+ ' "$out/sme_tile.v" | tr -d ' ' | sort -u) \
  <(grep -ohE '^module \w+' "$out/cells.v" "$out/clock_gates.v" | awk '{print $2}' | sort -u))
[ -z "$missing" ] || fail "no cell model for $missing"

# List the bench sources, the tile's own RTL left out
mapfile -t sources < <(python3 - "$root/designs/sme_tile.json" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
for path in design["files"] + design["bench"]["files"]:
    if path != "rtl/sme_tile.sv":
        print(path)
EOF
)
[ ${#sources[@]} -gt 0 ] || fail "no bench sources in designs/sme_tile.json"

# Build the engine bench with the netlist standing for every tile, once for
# each netlist and set of sources
key=$(cat "$out/sme_tile.v" "$out/cells.v" "$out/clock_gates.v" "$here/tile_trace.vlt" "$here/power_top.sv" \
  "${sources[@]/#/$root/}" | md5sum | cut -c1-16)
bench=$root/build/power/bench/$key
if [ -x "$bench/power_bench" ]; then
  say "reusing the bench build $bench"
else
  say "building the bench with verilator, ${#sources[@]} RTL files and the netlist"
  rm -rf "$bench.tmp"
  mkdir -p "$bench.tmp"
  step "$out/build.log" verilator --binary --timing --trace \
    --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module sme_power_top -Mdir "$bench.tmp" -o power_bench \
    -j "$threads" --build-jobs "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -I"$root/rtl" -I"$root/tb" \
    "$here/tile_trace.vlt" "$out/cells.v" "$out/clock_gates.v" "$out/sme_tile.v" \
    "${sources[@]/#/$root/}" \
    "$here/power_top.sv"
  rm -rf "$bench"
  mv "$bench.tmp" "$bench"
fi

# Run the workload at 1.0 GHz from the repository, where the bench finds its data
say "running +test=workload"
vcd=$out/tile.vcd
(cd "$root" && "$bench/power_bench" +test=workload +period_ns=1 +power_vcd="$vcd") \
  > "$out/sim.log" 2>&1 || { tail -n 20 "$out/sim.log"; fail "the simulation failed, see $out/sim.log"; }
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/sim.log" | tail -n 1 || true)
[ "$verdict" = "BENCH PASS" ] || { tail -n 20 "$out/sim.log"; fail "the bench did not end with BENCH PASS, see $out/sim.log"; }
[ -s "$vcd" ] || fail "the simulation wrote no trace"
say "bench passed, trace of $(du -m "$vcd" | cut -f1) MB"

# Read the trace in openroad and compute power at TT
say "computing power at TT"
status=0
(cd "$root" && POWER_DB="$database" POWER_SPEF="$spef" POWER_VCD="$vcd" POWER_SCOPE="$scope" \
  POWER_REPORT="$out/report.txt" \
  openroad -no_init -no_splash -threads "$threads" -exit "$here/placed_power.tcl") \
  > "$out/power.log" 2>&1 || status=$?

# Drop the trace once it is read
[ -n "${POWER_KEEP_VCD:-}" ] || rm -f "$vcd"

# Fail on an openroad error or an unfinished report
grep '^power: ' "$out/power.log" || true
if [ $status -ne 0 ] || grep -q '^\[ERROR' "$out/power.log" || ! grep -q '^result PASS' "$out/report.txt" 2>/dev/null; then
  tail -n 5 "$out/power.log"
  fail "power step failed, see $out/power.log"
fi
say "PASS in $(( $(date +%s) - started )) s, report $out/report.txt"
