#!/usr/bin/env python3
# Scan shift simulation runner

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "sims" / "scan"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARY_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
PATTERN_BITS = 64
THREADS = 3

DATABASES = {
    "tile": ROOT / "build" / "sme_tile" / "3_place.odb",
    "engine": ROOT / "build" / "sme_engine" / "final.odb",
}


class CheckError(Exception):
    pass


def say(message):
    print(f"scan: {message}", flush=True)


def run(command, log, cwd=BUILD, limit=900):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {limit} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        print("\n".join(tail))
        raise CheckError(f"{command[0]} failed, see {log}")


# Netlist and chain table of one level
def write_netlist(level, directory):
    database = DATABASES[level]
    if not database.exists():
        raise CheckError(f"no database {database}")
    environment = dict(os.environ,
                       SCAN_DATABASE=str(database),
                       SCAN_NETLIST=str(directory / f"sme_{level}.v"),
                       SCAN_TABLE=str(directory / f"sme_{level}_chains.txt"))
    log = directory / f"sme_{level}_netlist.log"
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit",
                                 str(ROOT / "tests" / "sims" / "scan_netlist.tcl")],
                                cwd=directory, env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0 or "Error" in log.read_text():
        print("\n".join(log.read_text().splitlines()[-10:]))
        raise CheckError(f"openroad could not write the {level} netlist, see {log}")
    say(f"wrote the {level} netlist from {database.relative_to(ROOT)}")


def read_table(path):
    table = {}
    for line in path.read_text().splitlines():
        head, tail, flops, inverters = line.split()
        table[head] = (tail, int(flops), int(inverters))
    return table


# Chain lengths and inversions from the tables
def tile_chains(directory):
    table = read_table(directory / "sme_tile_chains.txt")
    chains = []
    for index in range(8):
        side = "e" if index < 4 else "w"
        head = f"scan_{side}_in[{index % 4}]"
        tail, flops, inverters = table[head]
        if tail != f"scan_{side}_out[{index % 4}]":
            raise CheckError(f"tile segment {head} ends at {tail}")
        chains.append((head, flops, inverters))
    return chains


def engine_chains(directory, tile):
    table = read_table(directory / "sme_engine_chains.txt")
    gates = {}
    for line in (directory / "sme_engine_chains.txt.gates").read_text().splitlines():
        port, instance, master, inverters = line.split()
        gates[instance] = (port, master, int(inverters))
    segments = {head: (flops, inverters) for head, flops, inverters in tile}
    chains = []
    for index in range(11):
        head = f"scan_in[{index}]"
        flops = 0
        inverters = 0
        tiles = 0
        turns = 0
        point = head
        while True:
            if point not in table:
                raise CheckError(f"chain {index} leaves no record at {point}")
            tail, more_flops, more_inverters = table[point]
            flops += more_flops
            inverters += more_inverters
            if more_flops and point.startswith("u_tile_"):
                turn_hop = re.match(r"(u_tile_r\d_c7)/scan_e_out(\[\d\])$", point)
                if not turn_hop or tail != f"{turn_hop.group(1)}/scan_w_in{turn_hop.group(2)}":
                    raise CheckError(f"chain {index} has {more_flops} flops between {point} and {tail}")
                turns += more_flops
            tile_pin = re.match(r"(u_tile_r\d_c\d)/(scan_[ew])_in(\[\d\])$", tail)
            if tile_pin:
                instance, side, bit = tile_pin.groups()
                segment_flops, segment_inverters = segments[f"{side}_in{bit}"]
                flops += segment_flops
                inverters += segment_inverters
                tiles += 1
                point = f"{instance}/{side}_out{bit}"
                continue
            instance = tail.split("/")[0]
            if instance not in gates or gates[instance][0] != f"scan_out[{index}]":
                raise CheckError(f"chain {index} ends at {tail}, which does not drive scan_out[{index}]")
            port, master, gate_inverters = gates[instance]
            if not master.startswith("AND"):
                raise CheckError(f"chain {index} ends at a {master}, expected an AND gate with scan_en")
            inverters += gate_inverters
            break

        # Each tile chain crosses its row twice and turns once at the east end
        expected = (16, 1) if index < 8 else (0, 0)
        if (tiles, turns) != expected:
            raise CheckError(f"chain {index} passes {tiles} tile segments and {turns} turn-around flops, "
                             f"expected {expected[0]} and {expected[1]}")
        chains.append((f"{head} through {tiles} tile segments and {turns} turn-around flop"
                       f"{'' if turns == 1 else 's'}", flops, inverters))
    return chains


# Cell models from the kit's Liberty, and the clock gate that read_liberty leaves out
def write_cell_models(directory, netlists):
    libraries = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for family in ("AO", "OA", "SIMPLE"):
            libraries.append(LIBRARY_DIR / f"asap7sc7p5t_{family}_{flavour}_TT_nldm_211120.lib.gz")
        libraries.append(LIBRARY_DIR / f"asap7sc7p5t_INVBUF_{flavour}_TT_nldm_220122.lib.gz")
        libraries.append(LIBRARY_DIR / f"asap7sc7p5t_SEQ_{flavour}_TT_nldm_220123.lib")
    for library in libraries:
        if not library.exists():
            raise CheckError(f"no Liberty file {library}")
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {library}; " for library in libraries)
    script += "write_verilog -noattr cells.v"
    run(["yosys", "-q", "-p", script], directory / "cells.log", cwd=directory)

    # Model every clock gate the netlists use as a latch that opens on ENA or SE
    masters = set()
    for netlist in netlists:
        masters |= set(re.findall(r"^\s+(ICG\w+_ASAP7_75t_\w+)\s", netlist.read_text(), re.M))
    lines = []
    for master in sorted(masters):
        lines += [f"module {master} (GCLK, ENA, SE, CLK);",
                  "  output GCLK;",
                  "  input ENA, SE, CLK;",
                  "  reg open;",
                  "  always @(*) if (!CLK) open = ENA | SE;",
                  "  assign GCLK = CLK & open;",
                  "endmodule", ""]
    (directory / "clock_gates.v").write_text("\n".join(lines))
    defined = set(re.findall(r"^module (\w+)", (directory / "cells.v").read_text(), re.M)) | masters
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s+(\w+_ASAP7_75t_\w+)\s", netlist.read_text(), re.M))
    missing = sorted(used - defined)
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")
    say(f"cell models from {len(libraries)} Liberty files, clock gate model for {', '.join(sorted(masters))}")


# Simulate one level and compare each chain's output with its input
def simulate(level, directory, chains, sources):
    longest = max(flops for _, flops, _ in chains)
    cycles = longest + PATTERN_BITS
    simulation = directory / f"sim_{level}"
    simulation.mkdir(exist_ok=True)
    say(f"{level}: building with verilator, {len(chains)} chains, longest {longest} flops, {cycles} cycles")
    defines = ["+define+SCAN_ENGINE"] if level == "engine" else []
    run(["verilator", "--binary", "--timing", "-O1", "--x-initial", "unique", "--x-assign", "unique",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         "--build-jobs", str(THREADS), "--top-module", "scan_tb", "-Mdir", "obj", "-o", "scan_tb",
         *defines, *[str(source) for source in sources], str(ROOT / "tests" / "sims" / "scan_tb.sv")],
        simulation / "build.log", cwd=simulation, limit=1800)
    started = time.time()
    run([str(simulation / "obj" / "scan_tb"), f"+cycles={cycles}", "+seed=7", "+verilator+rand+reset+2",
         "+verilator+seed+11"], simulation / "sim.log", cwd=simulation, limit=900)
    say(f"{level}: simulated in {time.time() - started:.0f} s")

    samples = []
    for line in (simulation / "shift.log").read_text().splitlines():
        chain_in, chain_out = line.split()
        samples.append((chain_in[::-1], chain_out[::-1]))
    if len(samples) != cycles:
        raise CheckError(f"{level}: {len(samples)} cycles logged, expected {cycles}")

    failures = 0
    for index, (name, flops, inverters) in enumerate(chains):
        inverted = (flops + inverters) % 2
        compared = 0
        wrong = 0
        for cycle in range(flops, cycles):
            expected = samples[cycle - flops][0][index]
            if expected in "01" and inverted:
                expected = "1" if expected == "0" else "0"
            compared += 1
            if samples[cycle][1][index] != expected:
                wrong += 1
        polarity = "inverted" if inverted else "true"
        if wrong == 0 and compared >= PATTERN_BITS:
            say(f"{level} chain {index} ({name}): {flops} flops, {inverters} inverters, reads back {polarity}, "
                f"{compared} bits match")
            continue
        failures += 1
        found = find_delay(samples, index, cycles)
        say(f"{level} chain {index} ({name}): {flops} flops, {inverters} inverters, {wrong} of {compared} bits "
            f"wrong; {found}")
    return failures


# Name the delay and polarity at which a failing chain does match, if any
def find_delay(samples, index, cycles):
    for delay in range(0, cycles - PATTERN_BITS):
        for inverted in (0, 1):
            match = True
            for cycle in range(delay, cycles):
                bit = samples[cycle - delay][0][index]
                if inverted:
                    bit = "1" if bit == "0" else "0"
                if samples[cycle][1][index] != bit:
                    match = False
                    break
            if match:
                return f"the pattern comes out after {delay} cycles {'inverted' if inverted else 'true'}"
    return "the pattern does not come out at any delay"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "engine", "all"], default="all")
    parser.add_argument("--fault", action="store_true")
    options = parser.parse_args()

    # The engine netlist needs the tile netlist, and the fault run damages the tile only
    global BUILD
    levels = ["tile"] if options.level == "tile" or options.fault else ["tile", "engine"]
    if options.fault:
        BUILD = ROOT / "build" / "sims" / "scan_fault"
        say("fault run with one scan input of the tile netlist tied to 0")
    BUILD.mkdir(parents=True, exist_ok=True)

    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")

    # Netlists, with the tile damaged for the fault run
    for level in levels:
        write_netlist(level, BUILD)
    if options.fault:
        damage = ROOT / "tests" / "cases" / "sims_scan_break.py"
        result = subprocess.run([sys.executable, str(damage), str(BUILD / "sme_tile.v")], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            raise CheckError(f"the damage did not apply: {result.stderr.strip()}")
    netlists = [BUILD / f"sme_{level}.v" for level in levels]
    write_cell_models(BUILD, netlists)
    cells = [BUILD / "cells.v", BUILD / "clock_gates.v"]

    failures = 0
    tile = tile_chains(BUILD)
    if options.fault:
        return simulate("tile", BUILD, tile, cells + netlists), True
    for level in levels:
        chains = tile if level == "tile" else engine_chains(BUILD, tile)
        failures += simulate(level, BUILD, chains, cells + netlists[:levels.index(level) + 1])
    return failures, False


if __name__ == "__main__":
    try:
        failed, fault = main()
    except CheckError as error:
        say(str(error))
        say("FAIL")
        sys.exit(2)
    if fault:
        if failed:
            say(f"FAIL ({failed} chains)")
            print("scan-fault: PASS (the check failed on the damaged netlist)")
            sys.exit(0)
        say("PASS")
        print("scan-fault: FAIL (the check did not fail on the damaged netlist)")
        sys.exit(1)
    if failed:
        say(f"FAIL ({failed} chains)")
        sys.exit(1)
    say("PASS")
    sys.exit(0)
