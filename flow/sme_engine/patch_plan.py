#!/usr/bin/env python3
"""Spare cells for a mapped functional patch, written as an ECO script"""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import patch_cones  # noqa: E402

# Members of each spare cluster by master, as placed by spares.tcl
KIT = {
    "SDFHx1_ASAP7_75t_L": ["flop_0", "flop_1"],
    "NAND2x1_ASAP7_75t_L": ["nand2_0", "nand2_1", "nand2_2"],
    "NOR2x1_ASAP7_75t_L": ["nor2_0", "nor2_1", "nor2_2"],
    "AOI21x1_ASAP7_75t_L": ["aoi21_0"],
    "OAI21x1_ASAP7_75t_L": ["oai21_0"],
    "AOI22x1_ASAP7_75t_L": ["aoi22_0"],
    "OAI22x1_ASAP7_75t_L": ["oai22_0"],
    "INVx2_ASAP7_75t_L": ["inv_0", "inv_1"],
    "BUFx2_ASAP7_75t_L": ["buf_0", "buf_1"],
}

# Two-input gates that stand in for an inverter with both inputs on one net
INVERTER_STAND_INS = ["NAND2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L"]


def read_def_places(path):
    """Placed location of every component, in microns."""
    places = {}
    units = 1000
    for line in open(path):
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            name = match.group(1)
            places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
            places[name.replace("\\/", "/")] = places[name]
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


class Plan:
    def __init__(self, mapped, base, places, clusters):
        self.mapped = mapped
        self.base = base
        self.places = places
        self.clusters = clusters
        self.cells = {}
        for instance, (master, pins) in mapped["instances"].items():
            self.cells[instance] = (master, pins)
        self.driver = {}
        self.loads = {}
        for instance, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin == "Y":
                    self.driver[net] = instance
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def base_place(self, net):
        """Place of the driver of a base net."""
        driver = self.base.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return None
        return self.places.get(driver[1])

    def known(self, net, flops):
        """Place of a patch port: a base net's driver or a flop."""
        if net.startswith("base:"):
            return self.base_place(net[5:])
        if net.startswith("registerqn:"):
            return flops.get(net[11:])
        if net.startswith("next:"):
            return flops.get(net[5:])
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mapped", required=True, help="patch logic mapped onto the spare kit")
    parser.add_argument("--base", required=True, help="flat netlist of the base layout")
    parser.add_argument("--def", dest="def_file", required=True, help="base layout DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block-lef", nargs="*", default=[])
    parser.add_argument("--added", nargs="+", required=True, help="new registers")
    parser.add_argument("--pclk", nargs="*", default=[], help="new registers on pclk")
    parser.add_argument("--pclk-like", default="u_apb_regs/align_err$_SDFF_PP0_", help="a pclk register whose clock net the pclk flops take")
    parser.add_argument("--clk-units", nargs="+", default=["u_pass_tracker", "u_core_config"])
    parser.add_argument("--pclk-units", nargs="+", default=["u_apb_regs"])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    library = patch_cones.read_liberty(arguments.liberty)
    block_outputs = {}
    for path in arguments.block_lef:
        text = open(path).read()
        block_outputs[re.search(r"MACRO\s+(\S+)", text).group(1)] = set(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+OUTPUT", text))
    base = patch_cones.Design(patch_cones.read_netlist(arguments.base, "sme_engine"), library, block_outputs)
    mapped = patch_cones.read_netlist(arguments.mapped, "patch_logic", escape=False)
    places = read_def_places(arguments.def_file)

    # Spare clusters and their free members
    clusters = {}
    for name, place in places.items():
        match = re.match(r"spare_(.+)_(flop_\d|nand2_\d|nor2_\d|aoi21_\d|oai21_\d|aoi22_\d|oai22_\d|inv_\d|buf_\d)$", name)
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = place
    print(f"patch plan: {len(clusters)} spare clusters, {len(mapped['instances'])} patch cells", flush=True)
    plan = Plan(mapped, base, places, clusters)
    plan.changed = {net[5:] for net in mapped["outputs"] if net.startswith("next:") and net[5:] not in arguments.added}
    free = {cluster: {member for member in members} for cluster, members in clusters.items()}

    # Place each new register at the centre of the base nets of its cone
    def cone_places(net, seen):
        points = []
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("base:"):
                points.append(plan.base_place(current[5:]))
            elif current in plan.driver:
                master, pins = plan.cells[plan.driver[current]]
                stack.extend(value for pin, value in pins.items() if pin != "Y")
        return points

    flops = {}
    flop_members = {}
    for name in sorted(arguments.added, key=lambda item: item not in arguments.pclk):
        goal = centroid(cone_places("next:" + name, set()))
        if name in arguments.pclk:
            goal = places[arguments.pclk_like]
        options = [(distance(goal, clusters[cluster][member]), cluster, member)
                   for cluster in clusters for member in free[cluster] if member.startswith("flop_")]
        _, cluster, member = min(options)
        free[cluster].discard(member)
        flops[name] = clusters[cluster][member]
        flop_members[name] = f"spare_{cluster}_{member}"
    for name in base.registers:
        if name in plan.changed:
            flops[name] = places[base.registers[name]]

    # Relax the patch cells towards their neighbours, then take the nearest
    # free member of each cell's kind, the cells with the farthest
    # neighbours first
    estimate = {instance: None for instance in plan.cells}
    for _ in range(30):
        for instance, (master, pins) in plan.cells.items():
            points = []
            for pin, net in pins.items():
                point = plan.known(net, flops)
                if point is None and net in plan.driver and pin != "Y":
                    point = estimate[plan.driver[net]]
                points.append(point)
                if pin == "Y":
                    points.extend(estimate[load] for load, _ in plan.loads.get(net, []))
            estimate[instance] = centroid(points) or estimate[instance]
    assigned = {}
    order = sorted(plan.cells, key=lambda instance: (estimate[instance] or (0, 0))[1])
    for instance in order:
        master, pins = plan.cells[instance]
        goal = estimate[instance]
        kinds = [master] + (INVERTER_STAND_INS if master.startswith("INV") else [])
        options = []
        for kind in kinds:
            for member_prefix in KIT[kind]:
                for cluster in clusters:
                    if member_prefix in free[cluster]:
                        penalty = 0 if kind == master else 2.0
                        options.append((distance(goal, clusters[cluster][member_prefix]) + penalty, cluster, member_prefix, kind))
        if not options:
            sys.exit(f"patch plan: no free spare for {instance} ({master})")
        _, cluster, member, kind = min(options)
        free[cluster].discard(member)
        assigned[instance] = (f"spare_{cluster}_{member}", kind)
        estimate[instance] = clusters[cluster][member]

    # Spares used and left, by cluster
    used = {}
    for instance, (spare, kind) in assigned.items():
        cluster = re.match(r"spare_(.+)_[a-z0-9]+_\d$", spare).group(1)
        used[cluster] = used.get(cluster, 0) + 1
    for name, spare in flop_members.items():
        cluster = re.match(r"spare_(.+)_flop_\d$", spare).group(1)
        used[cluster] = used.get(cluster, 0) + 1
    length = 0.0
    for instance, (master, pins) in plan.cells.items():
        for pin, net in pins.items():
            if pin == "Y":
                continue
            source = plan.known(net, flops) or (estimate[plan.driver[net]] if net in plan.driver else None)
            if source is not None:
                length += distance(source, estimate[instance])
    print(f"patch plan: {len(assigned)} gates and {len(flop_members)} flops on spares, about {length:.0f} um of input wire", flush=True)
    # Put each new flop into a chain ahead of the nearest flop of its clock
    # domain's units whose scan input comes from another flop's chain
    scan = {}
    taken = set()
    for name, spare in sorted(flop_members.items()):
        units = arguments.pclk_units if name in arguments.pclk else arguments.clk_units
        options = []
        for register, instance in base.registers.items():
            if not any(register.startswith(unit + ".") for unit in units) or ".u_sync" in register or instance in taken:
                continue
            pins = base.netlist["instances"][instance][1]
            if "SI" not in pins or instance not in places:
                continue
            options.append((distance(flops[name], places[instance]), instance))
        if not options:
            sys.exit(f"patch plan: no scan flop for {name}")
        _, instance = min(options)
        taken.add(instance)
        scan[spare] = instance
    write_script(arguments, plan, assigned, flop_members, used, clusters, scan)


def net_name(net, names):
    """Layout net of a patch net: base nets keep their names, the rest get
    patch_ names."""
    if net.startswith("base:"):
        return net[5:]
    if net not in names:
        stem = re.sub(r"[^A-Za-z0-9_]+", "_", net.split(":", 1)[-1]).strip("_")
        if net.startswith("registerqn:"):
            names[net] = f"patch_{stem}_qn"
        elif net.startswith("next:"):
            names[net] = f"patch_{stem}_next"
        else:
            names[net] = f"patch_n{len(names)}"
    return names[net]


def write_script(arguments, plan, assigned, flop_members, used, clusters, scan):
    names = {}
    lines = [
        "# sme_engine release 1.2 functional patch on the spare cells",
        "#",
        f"# Generated by flow/sme_engine/patch_plan.py from the patch logic of",
        "# flow/sme_engine/patch_cones.py, mapped onto the spare kit. Regenerate",
        "# with make patch-plan-engine and compare with make check-patch-plan-engine.",
        "",
        "# New registers on spare flops",
    ]
    for name, spare in sorted(flop_members.items()):
        clock = "pclk" if name in arguments.pclk else "clk"
        lines.append(f"patch_flop {spare} {net_name('next:' + name, names)} {net_name('registerqn:' + name, names)} {clock} {{{name}}}")
    lines += ["", "# Next state of the changed registers"]
    for net in sorted(plan.mapped["outputs"]):
        if not net.startswith("next:"):
            continue
        register = net[5:]
        if register in flop_members:
            continue
        instance = plan.base.registers[register]
        lines.append(f"patch_pin {{{instance}}} D {net_name(net, names)}")
    lines += ["", "# Gates"]
    for instance in sorted(assigned, key=lambda item: assigned[item][0]):
        master, pins = plan.cells[instance]
        spare, kind = assigned[instance]
        connections = []
        for pin in sorted(pins):
            net = pins[pin]
            if kind != master and pin == "A":
                connections.append(f"A {{{net_name(net, names)}}} B {{{net_name(net, names)}}}")
            else:
                connections.append(f"{pin} {{{net_name(net, names)}}}")
        lines.append(f"patch_gate {spare} " + " ".join(connections))
    lines += ["", "# Scan chains"]
    for spare, instance in sorted(scan.items()):
        lines.append(f"patch_scan {spare} {{{instance}}}")
    lines += ["", "# Spares used by cluster"]
    for cluster in sorted(clusters):
        lines.append(f"#   {cluster}: {used.get(cluster, 0)} of {len(clusters[cluster])} used")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"patch plan: wrote {arguments.output}", flush=True)


if __name__ == "__main__":
    main()
