#!/usr/bin/env python3
"""Congestion map of a global route as SVG."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Draw the overflow of a global router's congestion report, "
                                 "gcell by gcell, over the macro outlines.")
parser.add_argument("report", help="congestion report (global_route -congestion_report_file)")
parser.add_argument("svg", help="output SVG")
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die in um")
parser.add_argument("--macro", nargs=4, type=float, action="append", default=[], metavar=("X0", "Y0", "X1", "Y1"),
                    help="macro outline in um, repeatable")
parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
args = parser.parse_args()

# Read the overflow of every gcell
pattern = re.compile(r"violation type: (\w+) congestion.*?overflow:(\d+)\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)"
                     r"\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)", re.S)
cells = {}
with open(args.report) as file:
    for match in pattern.finditer(file.read()):
        direction, overflow = match.group(1), int(match.group(2))
        box = tuple(float(value) for value in match.group(3, 4, 5, 6))
        cells[box] = cells.get(box, 0) + overflow
if not cells:
    sys.exit(f"congestion_map: no congested gcell in {args.report}")
print(f"congestion_map: {len(cells)} gcells, overflow {sum(cells.values())}, at most {max(cells.values())} in one gcell")

# Draw macros grey and gcells from yellow to red by overflow
width, height = args.die
scale = args.scale
top = max(cells.values())
with open(args.svg, "w") as svg:
    svg.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{round(width * scale)}" height="{round(height * scale)}">\n')
    svg.write(f'<rect x="0" y="0" width="{width * scale:.1f}" height="{height * scale:.1f}" fill="#ffffff" stroke="black"/>\n')
    for x0, y0, x1, y1 in args.macro:
        svg.write(f'<rect x="{x0 * scale:.1f}" y="{(height - y1) * scale:.1f}" width="{(x1 - x0) * scale:.1f}" '
                  f'height="{(y1 - y0) * scale:.1f}" fill="#c8c8c8" stroke="#707070"/>\n')
    for (x0, y0, x1, y1), overflow in cells.items():
        share = min(1.0, overflow / max(1, min(top, 8)))
        green = round(220 * (1 - share))
        svg.write(f'<rect x="{x0 * scale:.1f}" y="{(height - y1) * scale:.1f}" width="{(x1 - x0) * scale:.1f}" '
                  f'height="{(y1 - y0) * scale:.1f}" fill="rgb(255,{green},0)"/>\n')
    svg.write("</svg>\n")
