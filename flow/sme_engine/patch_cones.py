#!/usr/bin/env python3
"""Functional patch cones between two flat gate-level netlists"""

import argparse
import concurrent.futures
import ast
import gzip
import random
import re
import subprocess
import sys

import numpy
from pathlib import Path


# Liberty reading

def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def base_name(cell):
    """Cell name without its threshold suffix (_L, _R, _SL, _SRAM)."""
    return re.sub(r"_ASAP7_75t_(L|R|SL|SRAM)$", "", cell)


def read_liberty(paths):
    """Pin directions, output functions and sequential kind of each cell."""
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w]+)"?\s*\)', chunk).group(1)
            cell = {"inputs": [], "outputs": {}, "kind": "comb"}
            if re.search(r"\n\s*ff\s*\(", chunk):
                cell["kind"] = "flop"
            if re.search(r"\n\s*latch\s*\(", chunk):
                cell["kind"] = "latch"
            if re.search(r"clock_gating_integrated_cell", chunk):
                cell["kind"] = "gate"
            starts = [m for m in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', chunk)]
            for index, match in enumerate(starts):
                end = starts[index + 1].start() if index + 1 < len(starts) else len(chunk)
                body = chunk[match.end():end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
                function = re.search(r'(?<![_\w])function\s*:\s*"([^"]*)"', body)
                pin = match.group(1)
                if direction and direction.group(1) == "input":
                    cell["inputs"].append(pin)
                elif direction and direction.group(1) == "output":
                    cell["outputs"][pin] = function.group(1) if function else None
            cells[base_name(name)] = cell
    return cells


def compile_function(text):
    """Liberty function to a Python expression over pin names."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"(?<![\w])([A-Za-z_]\w*)", r"pins['\1']", expression)
    return compile(expression.strip(), text, "eval")


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[(),.;:\[\]{}=]|\S")


ESCAPE_BRACKETS = [True]


def clean(name):
    """Net or instance name as the layout database spells it: an escaped
    Verilog name keeps its brackets escaped, a bus bit does not."""
    if name.startswith("\\"):
        name = name[1:]
        if ESCAPE_BRACKETS[0]:
            name = name.replace("[", "\\[").replace("]", "\\]")
    return name


def read_netlist(path, top, escape=True):
    """Flat structural Verilog: ports, instances and assigns."""
    ESCAPE_BRACKETS[0] = escape
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b", text)
    if not start:
        raise SystemExit(f"patch cones: no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    netlist = {"inputs": [], "outputs": [], "instances": {}, "assigns": []}
    widths = {}
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output", "wire", "inout"):
            bits = None
            rest = tokens[1:]
            if rest and rest[0] == "[":
                high, low = int(rest[1]), int(rest[3])
                bits = range(min(high, low), max(high, low) + 1)
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = clean(token)
                if head in ("input", "output"):
                    names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                    netlist[head + "s"].extend(names)
                if bits is not None:
                    widths[name] = bits
            continue
        if head == "assign":
            equal = tokens.index("=")
            netlist["assigns"].append((expand(tokens[1:equal], widths), expand(tokens[equal + 1:], widths)))
            continue
        if head in ("module", "endmodule", "(") or head.startswith("`"):
            continue
        master, instance = head, clean(tokens[1])
        pins = {}
        position = 2
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                value = []
                position += 3
                while True:
                    token = tokens[position]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    value.append(token)
                    position += 1
                nets = expand(value, widths)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                elif nets:
                    for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                        pins[f"{pin}[{bit}]"] = net
            position += 1
        netlist["instances"][instance] = (master, pins)
    return netlist


def expand(tokens, widths):
    """Bit nets of a connection, most significant first."""
    nets = []
    tokens = [token for token in tokens if token not in ("{", "}")]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == ",":
            position += 1
            continue
        constant = re.match(r"(\d+)'([bh])([0-9a-fA-F]+)", token)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
            nets.extend(f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1))
            position += 1
            continue
        name = clean(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            high = int(tokens[position + 2])
            if tokens[position + 3] == ":":
                low = int(tokens[position + 4])
                step = -1 if high >= low else 1
                nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                position += 6
            else:
                nets.append(f"{name}[{high}]")
                position += 4
            continue
        if name in widths and not re.search(r"\[\d+\]$", name):
            nets.extend(f"{name}[{bit}]" for bit in reversed(list(widths[name])))
        else:
            nets.append(name)
        position += 1
    return nets


# Simulation

def register_name(instance):
    """Register of a flop instance, hierarchy joined by '.', without the
    synthesis cell suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance).replace("\\", "").replace("/", ".")


class Design:
    def __init__(self, netlist, library, block_outputs):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.blocks = {}
        for instance, (master, pins) in netlist["instances"].items():
            cell = library.get(base_name(master))
            if cell is None:
                outputs = block_outputs.get(master)
                if outputs is None:
                    raise SystemExit(f"patch cones: no view of {master} ({instance})")
                for pin, net in pins.items():
                    if pin in outputs:
                        self.driver[net] = ("block", instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
                continue
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.driver[net] = (cell["kind"], instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
            if cell["kind"] == "flop":
                self.registers[register_name(instance)] = instance
        for targets, sources in netlist["assigns"]:
            for target, source in zip(targets, sources):
                self.driver[target] = ("assign", source, None)
        for port in netlist["inputs"]:
            self.driver[port] = ("port", port, None)

    def flop_pins(self, register):
        return self.netlist["instances"][self.registers[register]][1]


def word_groups(names):
    """Bits of each bus name, for word-level stimulus."""
    groups = {}
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            groups.setdefault(match.group(1), {})[int(match.group(2))] = name
        else:
            groups.setdefault(name, {})[0] = name
    return groups


def stimulus(names, width, seed):
    """Random values of every variable. Each word takes, vector by vector,
    a uniform value, a small signed value, a value near the INT8 limits, a
    small address or a run of equal bits, so that compares of whole words
    (a value of exactly -129, or one register address) are exercised."""
    generator = numpy.random.default_rng(seed)
    values = {}
    edges = numpy.array([-130, -129, -128, -127, -126, -2, -1, 0, 1, 2, 126, 127, 128, 129, 130], dtype=numpy.int64)
    for group, bits in sorted(word_groups(sorted(names)).items()):
        size = max(bits) + 1
        kind = generator.choice(5, size=width, p=[0.3, 0.2, 0.2, 0.15, 0.15])
        words = numpy.zeros((width, size), dtype=numpy.uint8)
        uniform = generator.integers(0, 2, size=(width, size), dtype=numpy.uint8)
        small = generator.integers(-300, 301, size=width)
        near = generator.choice(edges, size=width)
        address = generator.integers(0, 41, size=width)
        run = numpy.where(generator.integers(0, 2, size=width) == 1, -1, 0)
        flip = generator.integers(0, size, size=width)
        shaped = numpy.select([kind == 1, kind == 2, kind == 3], [small, near, address], run)
        for bit in range(size):
            shaped_bit = ((shaped >> min(bit, 62)) & 1).astype(numpy.uint8)
            if bit > 62:
                shaped_bit = (shaped < 0).astype(numpy.uint8)
            shaped_bit = numpy.where((kind == 4) & (flip == bit), 1 - shaped_bit, shaped_bit)
            words[:, bit] = numpy.where(kind == 0, uniform[:, bit], shaped_bit)
        if size == 1:
            words[:, 0] = uniform[:, 0]
        for bit, name in bits.items():
            values[name] = int.from_bytes(numpy.packbits(words[:, bit], bitorder="little").tobytes(), "little")
    return values


class Simulator:
    def __init__(self, design, library, values, mask, hold):
        self.design = design
        self.library = library
        self.values = values
        self.mask = mask
        self.hold = hold
        self.cache = {"1'b0": 0, "1'b1": mask}
        self.functions = {}

    def net(self, name):
        if name in self.cache:
            return self.cache[name]
        stack = [name]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                self.cache[current] = 0
                stack.pop()
                continue
            kind, instance, pin = driver
            if kind == "port":
                value = self.hold.get(current, self.values.get(current, 0))
            elif kind == "assign":
                if instance not in self.cache:
                    stack.append(instance)
                    continue
                value = self.cache[instance]
            elif kind == "block":
                value = self.values.get(f"{instance}.{pin}", 0)
            elif kind in ("flop", "latch"):
                state = self.values.get(register_name(instance), 0)
                function = self.library[base_name(self.design.netlist["instances"][instance][0])]["outputs"][pin] or ""
                value = ~state if function.strip() in ("IQN", "!IQ") else state
            elif kind == "gate":
                value = 0
            else:
                master, pins = self.design.netlist["instances"][instance]
                missing = [pins[input_pin] for input_pin in self.library[base_name(master)]["inputs"]
                           if input_pin in pins and pins[input_pin] not in self.cache]
                if missing:
                    stack.extend(missing)
                    continue
                cell = self.library[base_name(master)]
                function = cell["outputs"][pin]
                key = (base_name(master), pin)
                if key not in self.functions:
                    self.functions[key] = compile_function(function)
                inputs = {input_pin: self.cache.get(pins.get(input_pin, "1'b0"), 0) for input_pin in cell["inputs"]}
                value = eval(self.functions[key], {}, {"pins": inputs}) & self.mask
            self.cache[current] = value & self.mask
            stack.pop()
        return self.cache[name]


# Exact comparison of two nets with an SMT solver

def smt_expression(function, pins):
    """Liberty function as an SMT-LIB term over the terms of its pins."""
    tree = ast.parse(function.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip(), mode="eval")

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Name):
            return pins[node.id]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return f"(not {walk(node.operand)})"
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return f"({operator} {walk(node.left)} {walk(node.right)})"
        if isinstance(node, ast.Constant):
            return "true" if node.value else "false"
        raise ValueError(f"patch cones: cannot read function {function}")

    return walk(tree)


class Prover:
    """Proves two nets of the two designs equal, or one the inverse of the
    other, for every value of the shared registers, ports and block pins."""

    def __init__(self, library, hold, alias, solver="z3", timeout=30):
        self.library = library
        self.hold = hold
        self.alias = alias
        self.solver = solver
        self.timeout = timeout
        self.calls = 0

    def leaf(self, design, net, driver, leaves):
        kind, instance, pin = driver
        if kind == "port":
            if net in self.hold:
                return "true" if self.hold[net] else "false"
            name = "port " + net
        elif kind == "block":
            name = f"block {instance}.{pin}"
        elif kind in ("flop", "latch"):
            register = register_name(instance)
            name = "register " + self.alias.get(register, register)
            function = self.library[base_name(design.netlist["instances"][instance][0])]["outputs"][pin] or ""
            symbol = leaves.setdefault(name, f"x{len(leaves)}")
            return f"(not {symbol})" if function.strip() in ("IQN", "!IQ") else symbol
        else:
            name = f"clock {instance}"
        return leaves.setdefault(name, f"x{len(leaves)}")

    def terms(self, design, net, prefix, leaves, definitions, done):
        """Define every net of the cone of net, return its term."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                done[current] = "true" if current == "1'b1" else "false"
                stack.pop()
                continue
            driver = design.driver.get(current)
            if driver is None:
                done[current] = "false"
            elif driver[0] == "assign":
                if driver[1] not in done:
                    stack.append(driver[1])
                    continue
                done[current] = done[driver[1]]
            elif driver[0] != "comb":
                done[current] = self.leaf(design, current, driver, leaves)
            else:
                master, pins = design.netlist["instances"][driver[1]]
                cell = self.library[base_name(master)]
                missing = [pins[pin] for pin in cell["inputs"] if pin in pins and pins[pin] not in done]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {pin: done.get(pins.get(pin, "1'b0"), "false") for pin in cell["inputs"]}
                symbol = f"{prefix}{len(definitions)}"
                definitions.append(f"(define-fun {symbol} () Bool {smt_expression(cell['outputs'][driver[2]], inputs)})")
                done[current] = symbol
            stack.pop()
        return done[net]

    def covers(self, new, net, operator, literals):
        """Prove net of the new design equal to the AND or OR of literals,
        each (design, net, inverted)."""
        leaves = {}
        definitions = []
        done = {}
        target = self.terms(new, net, "b", leaves, definitions, done)
        terms = []
        base_done = {}
        for design, literal, inverted in literals:
            term = self.terms(design, literal, "b" if design is new else "a", leaves, definitions, done if design is new else base_done)
            terms.append(f"(not {term})" if inverted else term)
        combined = terms[0] if len(terms) == 1 else f"({operator} {' '.join(terms)})"
        return self.solve(leaves, definitions, f"(distinct {target} {combined})")

    def corrects(self, new, net, base, base_net, remove, add):
        """Prove net equal to (base_net and not the AND of remove) or the
        AND of add, the literals being (kind, name, inverted)."""
        leaves = {}
        definitions = []
        target = self.terms(new, net, "b", leaves, definitions, {})
        base_done = {}
        old = self.terms(base, base_net, "a", leaves, definitions, base_done)

        def conjunction(literals):
            terms = []
            for kind, name, inverted in literals:
                if kind == "register":
                    term = leaves.setdefault("register " + name, f"x{len(leaves)}")
                else:
                    term = self.terms(base, name, "a", leaves, definitions, base_done)
                terms.append(f"(not {term})" if inverted else term)
            return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

        expression = old
        if remove:
            expression = f"(and {expression} (not {conjunction(remove)}))"
        if add:
            expression = f"(or {expression} {conjunction(add)})"
        return self.solve(leaves, definitions, f"(distinct {target} {expression})")

    def solve(self, leaves, definitions, assertion):
        lines = [f"(declare-const {symbol} Bool)" for symbol in leaves.values()]
        lines += definitions
        lines += [f"(assert {assertion})", "(check-sat)"]
        self.calls += 1
        try:
            result = subprocess.run([self.solver, "-in", "-smt2", f"-T:{self.timeout}"], input="\n".join(lines),
                                    capture_output=True, text=True, timeout=self.timeout + 10)
        except subprocess.TimeoutExpired:
            return None
        answer = result.stdout.strip().splitlines()[-1:] or [""]
        if answer[0] == "unsat":
            return True
        if answer[0] == "sat":
            return False
        return None

    def models(self, first, first_net, second, second_net, count):
        """Up to count assignments of the leaves under which the two nets
        differ, each a dict of leaf names to 0 or 1."""
        leaves = {}
        definitions = []
        left = self.terms(first, first_net, "a", leaves, definitions, {})
        right = self.terms(second, second_net, "b", leaves, definitions, {})
        names = {symbol: name for name, symbol in leaves.items()}
        solver = subprocess.Popen([self.solver, "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        solver.stdin.write("\n".join([f"(declare-const {symbol} Bool)" for symbol in leaves.values()] + definitions))
        solver.stdin.write(f"\n(assert (distinct {left} {right}))\n")
        found = []
        symbols = " ".join(names)
        while len(found) < count:
            solver.stdin.write(f"(check-sat)\n(get-value ({symbols}))\n")
            solver.stdin.flush()
            if solver.stdout.readline().strip() != "sat":
                break
            text = ""
            while text.count("(") == 0 or text.count("(") != text.count(")"):
                text += solver.stdout.readline()
            assignment = {names[symbol]: int(value == "true") for symbol, value in re.findall(r"\((x\d+) (true|false)\)", text)}
            found.append(assignment)
            clause = " ".join(f"(not {symbol})" if assignment[names[symbol]] else symbol for symbol in names)
            solver.stdin.write(f"(assert (or {clause}))\n")
        solver.stdin.close()
        solver.wait()
        self.calls += 1
        return found

    def equal(self, first, first_net, second, second_net, inverted=False):
        """True when proved, False when a difference exists, None when undecided."""
        leaves = {}
        definitions = []
        left = self.terms(first, first_net, "a", leaves, definitions, {})
        right = self.terms(second, second_net, "b", leaves, definitions, {})
        lines = [f"(declare-const {symbol} Bool)" for symbol in leaves.values()]
        lines += definitions
        relation = "distinct" if not inverted else "="
        lines += [f"(assert ({relation} {left} {right}))", "(check-sat)"]
        self.calls += 1
        try:
            result = subprocess.run([self.solver, "-in", "-smt2", f"-T:{self.timeout}"], input="\n".join(lines),
                                    capture_output=True, text=True, timeout=self.timeout + 10)
        except subprocess.TimeoutExpired:
            return None
        answer = result.stdout.strip().splitlines()[-1:] or [""]
        if answer[0] == "unsat":
            return True
        if answer[0] == "sat":
            return False
        return None


# Analysis

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="flat netlist of the base layout")
    parser.add_argument("--new", required=True, help="flat netlist of the resynthesized RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block-lef", nargs="*", default=[])
    parser.add_argument("--top", default="sme_engine")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--models", type=int, default=64, help="solver models of each changed register")
    parser.add_argument("--variants", type=int, default=64, help="random vectors around each model")
    parser.add_argument("--cover", type=int, default=12, help="most literals of an AND or OR node")
    parser.add_argument("--timeout", type=int, default=30)
    parser.add_argument("--modules", nargs="+", default=["u_apb_regs.", "u_core_config.", "u_pass_tracker.", "g_requantizer"])
    parser.add_argument("--report", required=True)
    parser.add_argument("--logic", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    block_outputs = {}
    for path in arguments.block_lef:
        text = open(path).read()
        macro = re.search(r"MACRO\s+(\S+)", text).group(1)
        block_outputs[macro] = set(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+OUTPUT", text))
    print(f"patch cones: {len(library)} cells, {len(block_outputs)} blocks", flush=True)

    base = Design(read_netlist(arguments.base, arguments.top), library, block_outputs)
    new = Design(read_netlist(arguments.new, arguments.top), library, block_outputs)
    print(f"patch cones: base {len(base.netlist['instances'])} cells, {len(base.registers)} registers; "
          f"new {len(new.netlist['instances'])} cells, {len(new.registers)} registers", flush=True)
    hold = {}
    for item in arguments.hold:
        name, value = item.split("=")
        hold[name] = int(value)

    # Simulate both designs on the same values
    mask = (1 << arguments.width) - 1
    names = set(base.netlist["inputs"]) | set(new.netlist["inputs"]) | set(base.registers) | set(new.registers)
    for design in (base, new):
        for net, (kind, instance, pin) in design.driver.items():
            if kind == "block":
                names.add(f"{instance}.{pin}")
    values = stimulus(names, arguments.width, arguments.seed)
    hold_values = {name: mask if value else 0 for name, value in hold.items()}
    def simulate():
        return Simulator(base, library, values, mask, hold_values), Simulator(new, library, values, mask, hold_values)
    base_sim, new_sim = simulate()

    # Match renamed registers by their next state, then prove each match
    alias = {}
    prover = Prover(library, hold, alias, timeout=arguments.timeout)
    only_base = [name for name in base.registers if name not in new.registers]
    by_next = {}
    for name in only_base:
        by_next.setdefault(base_sim.net(base.flop_pins(name)["D"]), []).append(name)
    for name in sorted(new.registers):
        if name in base.registers:
            continue
        for candidate in by_next.get(new_sim.net(new.flop_pins(name)["D"]), []):
            if prover.equal(base, base.flop_pins(candidate)["D"], new, new.flop_pins(name)["D"]):
                alias[name] = candidate
                break
    for name, candidate in alias.items():
        values[name] = values[candidate]
    base_sim, new_sim = simulate()
    added = sorted(name for name in new.registers if name not in base.registers and name not in alias)
    print(f"patch cones: {len(alias)} registers renamed, {len(added)} new", flush=True)

    # Registers whose next state changed, proved where the simulation agrees
    changed = []
    undecided = []
    proofs = []
    for name in sorted(new.registers):
        if name in added or not any(name.startswith(prefix) for prefix in arguments.modules):
            continue
        base_next = base.flop_pins(alias.get(name, name))["D"]
        new_next = new.flop_pins(name)["D"]
        if base_sim.net(base_next) != new_sim.net(new_next):
            changed.append(name)
        else:
            proofs.append((name, base_next, new_next))
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        verdicts = pool.map(lambda item: prover.equal(base, item[1], new, item[2]), proofs)
        for (name, _, _), verdict in zip(proofs, verdicts):
            if verdict is False:
                changed.append(name)
            elif verdict is None:
                undecided.append(name)
    print(f"patch cones: {len(changed)} registers changed, {len(undecided)} undecided, {prover.calls} proofs", flush=True)

    # Add vectors under which each changed register's next state differs,
    # and their neighbours with one or two leaves flipped, so that the few
    # cases of a changed decode and their borders are simulated too. Leaves
    # outside a model are drawn at random.
    generator = random.Random(arguments.seed)
    extra = []
    for name in changed:
        for model in prover.models(base, base.flop_pins(alias.get(name, name))["D"], new, new.flop_pins(name)["D"], arguments.models):
            extra.append(model)
            leaves = sorted(model)
            for _ in range(arguments.variants):
                variant = dict(model)
                for leaf in generator.sample(leaves, min(len(leaves), generator.choice([1, 1, 2]))):
                    variant[leaf] = 1 - variant[leaf]
                extra.append(variant)
    width = arguments.width
    for model in extra:
        fixed = {}
        for leaf, value in model.items():
            kind, _, leaf_name = leaf.partition(" ")
            if kind in ("port", "register", "block"):
                fixed[leaf_name] = value
        for name in sorted(values):
            bit = fixed.get(alias.get(name, name), generator.getrandbits(1))
            if bit:
                values[name] |= 1 << width
        width += 1
    for name, value in hold.items():
        hold_values[name] = (1 << width) - 1 if value else 0
    mask = (1 << width) - 1
    base_sim, new_sim = simulate()
    print(f"patch cones: {width - arguments.width} vectors added around solver models", flush=True)

    # Build each target's next state from base nets, new registers and new logic
    targets = {name: new.flop_pins(name)["D"] for name in added + changed}
    builder = Builder(library, base, new, base_sim, new_sim, prover, mask, set(added), arguments.cover)
    for name in sorted(targets):
        if name in changed and builder.correct(name, targets[name], base.flop_pins(alias.get(name, name))["D"]):
            continue
        builder.build(targets[name])
    print(f"patch cones: {builder.summary()}, {prover.calls} proofs", flush=True)
    write_report(arguments, alias, added, changed, undecided, targets, builder)
    write_logic(arguments, targets, builder)


def module_of(net):
    """Instance path of the module that holds a net, '' for a port."""
    net = net.replace("\\", "").replace("/", ".")
    return net.rsplit(".", 1)[0] if "." in net else ""


class Builder:
    """Each net of the new design's cones as a node: a base net, a new
    register's output, an AND or OR of literals that the base
    or earlier nodes give (up to --cover of them), or the new design's own cell over built inputs.
    Every node but the last kind is proved equal to its net."""

    def __init__(self, library, base, new, base_sim, new_sim, prover, mask, added, width):
        self.width = width
        self.library = library
        self.base = base
        self.new = new
        self.base_sim = base_sim
        self.new_sim = new_sim
        self.prover = prover
        self.mask = mask
        self.added = added
        self.nodes = {}
        self.order = []
        self.tried = set()
        self.supports = {}
        self.pools = {}
        self.by_value = {}
        for net, driver in base.driver.items():
            if driver[0] in ("comb", "flop", "port", "block") and not net.startswith("spare_"):
                self.by_value.setdefault(base_sim.net(net), []).append(net)

    def pool(self, module):
        """Literals of the base nets in a module and of every port and register."""
        if module not in self.pools:
            literals = []
            for net, driver in self.base.driver.items():
                if net.startswith("spare_") or driver[0] not in ("comb", "flop", "port", "block"):
                    continue
                if module_of(net) == module or driver[0] in ("port", "flop"):
                    value = self.base_sim.net(net)
                    literals.append((value, ("base", net, False)))
                    literals.append((~value & self.mask, ("base", net, True)))
            for name in sorted(self.added):
                value = self.new_sim.values[name]
                literals.append((value, ("register", name, False)))
                literals.append((~value & self.mask, ("register", name, True)))
            self.pools[module] = literals
        return self.pools[module]

    def literal_design(self, literal):
        kind, net, inverted = literal
        if kind == "register":
            return (self.new, self.new.flop_pins(net)["QN"] if "QN" in self.new.flop_pins(net) else net, not inverted)
        return (self.base if kind == "base" else self.new, net, inverted)

    def support(self, design, net):
        """Ports, registers and block pins that a net depends on."""
        cache = self.supports.setdefault(id(design), {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            driver = design.driver.get(current)
            if driver is None or current in ("1'b0", "1'b1"):
                cache[current] = frozenset()
            elif driver[0] == "port":
                cache[current] = frozenset([f"port {current}"])
            elif driver[0] == "block":
                cache[current] = frozenset([f"block {driver[1]}.{driver[2]}"])
            elif driver[0] in ("flop", "latch"):
                register = register_name(driver[1])
                cache[current] = frozenset([f"register {self.prover.alias.get(register, register)}"])
            elif driver[0] == "gate":
                cache[current] = frozenset()
            elif driver[0] == "assign":
                if driver[1] not in cache:
                    stack.append(driver[1])
                    continue
                cache[current] = cache[driver[1]]
            else:
                master, pins = design.netlist["instances"][driver[1]]
                inputs = [pins[pin] for pin in self.library[base_name(master)]["inputs"] if pin in pins]
                missing = [input_net for input_net in inputs if input_net not in cache]
                if missing:
                    stack.extend(missing)
                    continue
                cache[current] = frozenset().union(*[cache[input_net] for input_net in inputs])
            stack.pop()
        return cache[net]

    def conjunction(self, value, module, allowed):
        """Base literals whose AND gives value on every vector, or None.
        Only literals whose support lies in allowed are taken."""
        goal = ~value & self.mask
        inside = []
        for literal_value, literal in self.pool(module):
            kind, name, _ = literal
            support = frozenset([f"register {name}"]) if kind == "register" else self.support(self.base, name)
            if not support <= allowed:
                continue
            literal_goal = ~literal_value & self.mask
            if literal_goal and not literal_goal & ~goal:
                inside.append((literal_goal, literal))
        chosen = []
        left = goal
        for _ in range(2 * self.width):
            if not left:
                break
            best = max(inside, key=lambda item: (item[0] & left).bit_count(), default=None)
            if best is None or not best[0] & left:
                break
            chosen.append(best[1])
            left &= ~best[0]
        return None if left else chosen

    def correct(self, name, net, base_net):
        """A changed register's next state as its base next state with a
        term removed, a term added, or both, each an AND of base literals."""
        old = self.base_sim.net(base_net)
        value = self.new_sim.net(net)
        module = module_of(net)
        allowed = self.support(self.new, net) | self.support(self.base, base_net)
        remove = self.conjunction(old & ~value & self.mask, module, allowed) if old & ~value else []
        add = self.conjunction(value & ~old & self.mask, module, allowed) if value & ~old else []
        if remove is None or add is None:
            print(f"patch cones: {name} takes no correction of base literals", flush=True)
            return False
        if not self.prover.corrects(self.new, net, self.base, base_net, remove, add):
            print(f"patch cones: {name} correction {remove} {add} not proved", flush=True)
            return False
        self.nodes[net] = ("correct", base_net, remove, add)
        self.order.append(net)
        return True

    def cover(self, net, value, module):
        """An OR of base literals inside value, or an AND of base literals
        around it."""
        candidates = self.pool(module)
        for operator in ("or", "and"):
            goal = value if operator == "or" else ~value & self.mask
            inside = []
            for literal_value, literal in candidates:
                literal_goal = literal_value if operator == "or" else ~literal_value & self.mask
                if literal_goal and not literal_goal & ~goal:
                    inside.append((literal_goal, literal))
            chosen = []
            left = goal
            for _ in range(self.width):
                if not left:
                    break
                best = max(inside, key=lambda item: (item[0] & left).bit_count(), default=None)
                if best is None or not best[0] & left:
                    break
                chosen.append(best[1])
                left &= ~best[0]
            if left or len(chosen) < 2:
                continue
            literals = [self.literal_design(literal) for literal in chosen]
            if self.prover.covers(self.new, net, operator, literals):
                return (operator, chosen)
        return None

    def build(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.nodes:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.nodes[current] = ("constant", current == "1'b1")
                stack.pop()
                continue
            kind, instance, pin = self.new.driver[current]
            if kind == "assign":
                if instance not in self.nodes:
                    stack.append(instance)
                    continue
                self.nodes[current] = ("same", instance)
                stack.pop()
                continue
            if kind == "flop" and register_name(instance) in self.added:
                function = self.library[base_name(self.new.netlist["instances"][instance][0])]["outputs"][pin] or ""
                self.nodes[current] = ("register", register_name(instance), function.strip() in ("IQN", "!IQ"))
                stack.pop()
                continue
            master, pins = self.new.netlist["instances"].get(instance, (None, {}))
            inputs = [pins[input_pin] for input_pin in self.library[base_name(master)]["inputs"] if input_pin in pins] if kind == "comb" else []
            visited = current in self.tried
            node = None if visited else self.match(current)
            self.tried.add(current)
            if node is None and kind != "comb":
                raise SystemExit(f"patch cones: {current} ({kind} {instance}) has no equal net in the base")
            if node is None:
                missing = [input_net for input_net in inputs if input_net not in self.nodes]
                if missing:
                    stack.extend(missing)
                    continue
                node = ("cell", instance, pin)
            self.nodes[current] = node
            self.order.append(current)
            stack.pop()

    def match(self, net):
        value = self.new_sim.net(net)
        for candidate_value, inverted in ((value, False), (~value & self.mask, True)):
            candidates = sorted(self.by_value.get(candidate_value, []), key=lambda name: (self.base.driver[name][0] != "flop", name))
            for candidate in candidates[:6]:
                if self.prover.equal(self.base, candidate, self.new, net, inverted):
                    return ("base", candidate, inverted)
        return self.cover(net, value, module_of(net))

    def summary(self):
        kinds = {}
        for node in self.nodes.values():
            kinds[node[0]] = kinds.get(node[0], 0) + 1
        return ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))


def write_report(arguments, alias, added, changed, undecided, targets, builder):
    new = builder.new
    with open(arguments.report, "w") as report:
        report.write(f"# Patch cones of {arguments.new} against {arguments.base}\n\n")
        report.write("## Registers\n\n")
        for name in added:
            report.write(f"new       {name}\n")
        for name in changed:
            report.write(f"changed   {name} (base {builder.base.registers[alias.get(name, name)]})\n")
        for name in undecided:
            report.write(f"undecided {name}\n")
        for name, candidate in sorted(alias.items()):
            report.write(f"renamed   {name} = base {candidate}\n")
        report.write("\n## Nodes\n\n")
        for net in builder.order:
            report.write(f"{net} = {describe(builder.nodes[net], builder)}\n")
        report.write("\n## Targets\n\n")
        for name, net in sorted(targets.items()):
            report.write(f"{name}.D = {net}\n")
        report.write(f"\n{builder.summary()}\n")


def describe(node, builder):
    if node[0] == "base":
        return ("~" if node[2] else "") + "base " + node[1]
    if node[0] in ("or", "and"):
        return f" {node[0]} ".join(("~" if literal[2] else "") + f"{literal[0]} {literal[1]}" for literal in node[1])
    if node[0] == "correct":
        text = f"base {node[1]}"
        if node[2]:
            text += " and not (" + " and ".join(("~" if literal[2] else "") + f"{literal[0]} {literal[1]}" for literal in node[2]) + ")"
        if node[3]:
            text += " or (" + " and ".join(("~" if literal[2] else "") + f"{literal[0]} {literal[1]}" for literal in node[3]) + ")"
        return text
    if node[0] == "cell":
        master, pins = builder.new.netlist["instances"][node[1]]
        return f"{master} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
    return " ".join(str(part) for part in node)


def verilog_name(net):
    if net in ("1'b0", "1'b1"):
        return net
    return "\\" + net + " "


def write_logic(arguments, targets, builder):
    """The new logic as a module whose inputs are base nets (base:NET) and
    the new registers' inverted outputs (registerqn:NAME), the spare flops
    having QN only, and whose outputs are the targets' next states
    (next:NAME)."""
    inputs = set()
    lines = []
    nets = set()

    def reference(literal):
        kind, net, inverted = literal
        if kind == "base":
            inputs.add("base:" + net)
            text = verilog_name("base:" + net)
        elif kind == "register":
            inputs.add("registerqn:" + net)
            text = "~" + verilog_name("registerqn:" + net)
        else:
            text = verilog_name(net)
        return ("~" if inverted else "") + text

    for net, node in builder.nodes.items():
        nets.add(net)
        if node[0] == "constant":
            lines.append(f"  assign {verilog_name(net)} = 1'b{int(node[1])};")
        elif node[0] == "same":
            lines.append(f"  assign {verilog_name(net)} = {verilog_name(node[1])};")
        elif node[0] == "register":
            port = "registerqn:" + node[1]
            inputs.add(port)
            lines.append(f"  assign {verilog_name(net)} = {'' if node[2] else '~'}{verilog_name(port)};")
        elif node[0] == "base":
            lines.append(f"  assign {verilog_name(net)} = {reference(node)};")
        elif node[0] in ("or", "and"):
            operator = " | " if node[0] == "or" else " & "
            lines.append(f"  assign {verilog_name(net)} = " + operator.join(reference(literal) for literal in node[1]) + ";")
        elif node[0] == "correct":
            expression = reference(("base", node[1], False))
            if node[2]:
                expression = f"({expression} & ~(" + " & ".join(reference(literal) for literal in node[2]) + "))"
            if node[3]:
                expression = f"({expression} | (" + " & ".join(reference(literal) for literal in node[3]) + "))"
            lines.append(f"  assign {verilog_name(net)} = {expression};")
        elif node[0] == "cell":
            master, pins = builder.new.netlist["instances"][node[1]]
            function = builder.library[base_name(master)]["outputs"][node[2]]
            expression = re.sub(r"(?<![\w])([A-Za-z_]\w*)", lambda match: verilog_name(pins.get(match.group(1), "1'b0")), function.replace("!", "~").replace("*", "&").replace("+", "|"))
            lines.append(f"  assign {verilog_name(net)} = {expression};")
    outputs = [f"next:{name}" for name in sorted(targets)]
    for name in sorted(targets):
        lines.append(f"  assign {verilog_name('next:' + name)} = {verilog_name(targets[name])};")
    ports = sorted(inputs) + outputs
    with open(arguments.logic, "w") as logic:
        logic.write("module patch_logic (" + ", ".join(verilog_name(port) for port in ports) + ");\n")
        for port in sorted(inputs):
            logic.write(f"  input {verilog_name(port)};\n")
        for port in outputs:
            logic.write(f"  output {verilog_name(port)};\n")
        for net in sorted(nets - {"1'b0", "1'b1"}):
            logic.write(f"  wire {verilog_name(net)};\n")
        logic.write("\n".join(lines) + "\nendmodule\n")


if __name__ == "__main__":
    main()
