#!/usr/bin/env python3
"""Layers whose shapes differ between two DEFs of one layout"""

import argparse
import collections
import re
import sys

VIA = re.compile(r"^VIA(\d)(\d)")


def read_routes(path):
    """Every wire and via statement of the regular and special nets, as
    (section, net, statement) with the layers that it draws on."""
    shapes = collections.Counter()
    section = None
    net = None
    statement = []
    components = collections.Counter()

    def finish():
        if statement and net is not None:
            text = " ".join(statement)
            for layer in statement_layers(statement):
                shapes[(layer, section, net, text)] += 1

    with open(path) as definition:
        for line in definition:
            stripped = line.strip()
            if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END NETS") or stripped.startswith("END SPECIALNETS"):
                finish()
                statement = []
                section = None
                continue
            if section is None:
                if stripped.startswith("- ") and (" + PLACED " in stripped or " + FIXED " in stripped):
                    components[stripped] += 1
                continue
            for token in stripped.split():
                if token == "-":
                    finish()
                    statement = []
                    net = None
                    continue
                if net is None and not statement:
                    net = token
                    continue
                if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                    finish()
                    statement = []
                    continue
                if token in (";", "+"):
                    finish()
                    statement = []
                    continue
                statement.append(token)
    return shapes, components


def statement_layers(statement):
    """Layers of one route statement: its metal, and the cut and both
    metals of a via in it."""
    layers = set()
    if statement and re.match(r"^M\d$", statement[0]):
        layers.add(statement[0])
    for token in statement:
        match = VIA.match(token)
        if match:
            low, high = int(match.group(1)), int(match.group(2))
            layers.update({f"M{low}", f"V{low}", f"M{high}"})
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    before, before_components = read_routes(arguments.start)
    after, after_components = read_routes(arguments.final)
    if not before or not after:
        sys.exit("patch layers: FAIL, a DEF has no routing")
    layers = sorted({key[0] for key in before} | {key[0] for key in after}, key=lambda name: (name[0], int(name[1:])))
    lines = [f"# Shapes by layer, {arguments.start} against {arguments.final}", ""]
    changed = []
    gone = before - after
    new = after - before
    for layer in layers:
        removed = sum(count for key, count in gone.items() if key[0] == layer)
        added = sum(count for key, count in new.items() if key[0] == layer)
        nets = {key[2] for key in gone if key[0] == layer} | {key[2] for key in new if key[0] == layer}
        lines.append(f"{layer:4s} {'changed' if added or removed else 'same':8s} {removed:6d} statements removed, {added:6d} added, on {len(nets)} nets")
        if added or removed:
            changed.append(layer)
    moved = sum((before_components - after_components).values())
    lines.append("")
    lines.append(f"placed components that differ: {moved}")
    lines.append(f"layers whose shapes changed: {' '.join(changed) if changed else 'none'}")
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
