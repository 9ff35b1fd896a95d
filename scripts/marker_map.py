#!/usr/bin/env python3
"""Detailed router markers drawn over a placed picture.

Reads the SVG that flow/common/save_image.tcl writes (4 pixels a micron,
north up) and a marker report of the detailed router (detailed_route
-output_drc), and writes the picture again with a red cross on every
marker, so that a run record can show where a route's markers stand.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("svg", help="picture from flow/common/save_image.tcl")
parser.add_argument("report", help="marker report of the detailed router")
parser.add_argument("out", help="SVG to write")
parser.add_argument("--scale", type=float, default=4.0, help="pixels a micron, as in the picture")
args = parser.parse_args()

picture = open(args.svg).read()
size = re.search(r'<svg [^>]*width="(\d+)" height="(\d+)"', picture)
if not size:
    sys.exit(f"marker_map: {args.svg} has no picture size")
height = float(size.group(2))
pattern = re.compile(r"violation type: ([^\n]+)\n.*?bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)", re.S)
text = open(args.report).read()
markers = [tuple(float(v) for v in m.group(2, 3, 4, 5)) for m in pattern.finditer(text)]
if text.count("violation type:") != len(markers):
    sys.exit(f"marker_map: {text.count('violation type:') - len(markers)} markers of {args.report} not read")
crosses = []
for x0, y0, x1, y1 in markers:
    x = (x0 + x1) / 2 * args.scale
    y = height - (y0 + y1) / 2 * args.scale
    crosses.append(f'<path d="M{x - 3:.1f},{y - 3:.1f}L{x + 3:.1f},{y + 3:.1f}M{x - 3:.1f},{y + 3:.1f}L{x + 3:.1f},{y - 3:.1f}" '
                   'stroke="#e00000" stroke-width="1.2"/>')
end = picture.rindex("</svg>")
open(args.out, "w").write(picture[:end] + "\n".join(crosses) + "\n</svg>\n")
print(f"marker_map: {len(markers)} markers drawn on {args.out}")
