import argparse
import re
import sys

# bump plan: 16 um pads on a 43.2 um square grid, VDD and VSS alternating in a checkerboard; a pad feeds the M9 strap
# of its net that runs under its centre, at three points 6 um apart along it
PITCH_UM = 43.2
FIRST_ROW_UM = 14.0
POINT_OFFSETS_UM = (-6.0, 0.0, 6.0)

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="the top's final DEF")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
height = int(die.group(4)) / units
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S).group(0)

straps = {}
for net, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", special, re.M | re.S):
    for x0, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", body):
        if x0 == x1:
            straps.setdefault(net, []).append((int(x0) / units, int(y0) / units, int(y1) / units))
if set(straps) != {"VDD", "VSS"}:
    sys.exit(f"bump_sources: M9 straps found for {sorted(straps)}, expected VDD and VSS")

# a pad column stands on every second VDD strap; a VSS pad takes the VSS strap nearest to that column
vdd = sorted(straps["VDD"])
vss = sorted(straps["VSS"])
rows = []
y = FIRST_ROW_UM
while y < height:
    rows.append(y)
    y += PITCH_UM
sources = {"VDD": [], "VSS": []}
for row, centre in enumerate(rows):
    for pair in range(0, len(vdd), 2):
        net = "VDD" if (pair // 2 + row) % 2 == 0 else "VSS"
        x, low, high = vdd[pair] if net == "VDD" else min(vss, key=lambda strap: abs(strap[0] - vdd[pair][0]))
        for offset in POINT_OFFSETS_UM:
            point = min(max(centre + offset, low + 0.5), high - 0.5)
            sources[net].append((x, point))

for net in ("VDD", "VSS"):
    points = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sorted(set(sources[net])))
    print(f"sources.{net} = [{points}]")
