#!/usr/bin/env python3
"""Mark the used spare cells on the control column picture"""

import subprocess
import sys


def main():
    picture, spares, output = sys.argv[1:4]
    lines = open(spares).read().split("\n")
    x0, y0, x1, y1 = (float(value) for value in lines[0].split()[1:5])
    size = subprocess.run(["identify", "-format", "%w %h", picture], capture_output=True, text=True, check=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)
    draws = []
    count = 0
    for line in lines[1:]:
        if not line.strip():
            continue
        name, left, bottom, right, top = line.split()
        left, bottom, right, top = float(left), float(bottom), float(right), float(top)
        pixel_left = (left - x0) * scale_x - 2
        pixel_right = (right - x0) * scale_x + 2
        pixel_top = height - (top - y0) * scale_y - 2
        pixel_bottom = height - (bottom - y0) * scale_y + 2
        draws.append(f"rectangle {pixel_left:.0f},{pixel_top:.0f} {pixel_right:.0f},{pixel_bottom:.0f}")
        count += 1
    if count == 0:
        sys.exit("patch image: no used spare cell listed")
    command = ["convert", picture, "-fill", "none", "-stroke", "red", "-strokewidth", "2"]
    for draw in draws:
        command += ["-draw", draw]
    command += ["-colors", "64", output]
    subprocess.run(command, check=True)
    print(f"patch image: {count} used spares marked on {output}")


if __name__ == "__main__":
    main()
