#!/usr/bin/env python3
"""Sort the markers of a slice's congestion or detailed-route report by region.

Reads a global router's congestion report (global_route -congestion_report_file)
or a detailed router's marker report (detailed_route -output_drc) and adds up
its markers by slice region (the band, each group's channel below and above
it, each macro of the lower and upper row), by marker type and by layer. The
regions come from flow/imem_slice/geometry.tcl. Congestion markers count their
overflow and say whether the gcell had no capacity at all; router markers
count one each. With --nets, the nets named most often in one region follow.
"""
import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("report")
parser.add_argument("--geometry", default=str(pathlib.Path(__file__).resolve().parent.parent
                                              / "flow/imem_slice/geometry.tcl"))
parser.add_argument("--nets", metavar="REGION", help="list the nets most often named in this region")
parser.add_argument("--top", type=int, default=30, help="rows to print")
args = parser.parse_args()

geometry = pathlib.Path(args.geometry).read_text()


def tcl_value(name):
    match = re.search(r"set ::%s \{?([-\d. ]+)\}?" % name, geometry)
    if not match:
        sys.exit(f"slice_markers: {name} not found in {args.geometry}")
    return [float(value) for value in match.group(1).split()]


sram_width = tcl_value("sram_width")[0]
sram_height = tcl_value("sram_height")[0]
channels = tcl_value("group_channels")
row_y = tcl_value("sram_row_y")
band_low, band_high = row_y[0] + sram_height, row_y[1]


def group_west(bank):
    return 0.216 + sum(2 * sram_width + channels[b] for b in range(bank))


def region(x, y):
    if band_low <= y <= band_high:
        return "band"
    row = "low" if y < band_low else "high"
    for bank in range(3):
        west = group_west(bank)
        if west <= x < west + sram_width:
            return f"macro{bank}W_{row}"
        if west + sram_width <= x < west + sram_width + channels[bank]:
            return f"channel{bank}_{row}"
        if west + sram_width + channels[bank] <= x < west + 2 * sram_width + channels[bank]:
            return f"macro{bank}E_{row}"
    return f"east_edge_{row}"


text = pathlib.Path(args.report).read_text()
entries = text.split("violation type: ")[1:]
if not entries:
    sys.exit(f"slice_markers: no marker in {args.report}")
box_pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)"
                         r"(?:\s*on Layer\s*(\S+))?")
by_region = collections.Counter()
by_type = collections.Counter()
nets = collections.Counter()
total = 0
for entry in entries:
    kind = entry.split("\n", 1)[0].strip()
    box = box_pattern.search(entry)
    if not box:
        sys.exit(f"slice_markers: marker without a box: {entry[:200]!r}")
    x = (float(box.group(1)) + float(box.group(3))) / 2
    y = (float(box.group(2)) + float(box.group(4))) / 2
    layer = box.group(5) or "-"
    overflow = re.search(r"overflow:(\d+)", entry)
    weight = int(overflow.group(1)) if overflow else 1
    capacity = re.search(r"capacity:(\d+)", entry)
    note = ""
    if capacity:
        note = " no capacity" if capacity.group(1) == "0" else ""
    where = region(x, y)
    by_region[(where, kind + note)] += weight
    by_type[(kind, layer)] += weight
    total += weight
    if args.nets and where == args.nets:
        for net in re.findall(r"net:(\S+)", entry):
            nets[re.sub(r"\\?\[\d+\\?\]", "[]", net)] += weight
print(f"{args.report}: {len(entries)} markers, weight {total}")
print("by region and type:")
for (where, kind), weight in by_region.most_common(args.top):
    print(f"  {where:18s} {kind:40s} {weight:8d}")
print("by type and layer:")
for (kind, layer), weight in by_type.most_common(args.top):
    print(f"  {kind:40s} {layer:6s} {weight:8d}")
if args.nets:
    print(f"nets in {args.nets}:")
    for net, weight in nets.most_common(args.top):
        print(f"  {net:60s} {weight:8d}")
