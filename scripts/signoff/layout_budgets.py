import argparse
import json
import re
import sys

HOLD_SHARE_LIMIT = 10.0
SLVT_SHARE_LIMIT = 28.0
UTILIZATION_TARGETS = {"lane": 54.0, "route": 52.0}
UTILIZATION_TOLERANCE = 1.0
CHANNEL_LIMIT_UM = 12.0
IR_DROP_LIMITS = {"paddlefish": 1.5, "lane": 0.5, "route": 0.5}
IR_DROP_TOTAL = 2.0

parser = argparse.ArgumentParser()
parser.add_argument("--top", default="paddlefish")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every site, cell, macro and partition")
parser.add_argument("--def", dest="defs", nargs="+", required=True, metavar="LEVEL=DEF")
parser.add_argument("--report", nargs="+", required=True, metavar="LEVEL=JSON", help="sign-off report of each level")
args = parser.parse_args()

failures = 0


def report(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name:<22} {detail}")
    if not ok:
        failures += 1


def finish():
    print(f"layout-budgets: {'FAIL, %d failed' % failures if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        report(False, "input", f"{path}: {error.strerror}")
        finish()


def pairs(values):
    return dict(value.split("=", 1) for value in values)


# static drop of each level from its sign-off report, and the sum along one supply path
drops = {}
for level, path in pairs(args.report).items():
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, json.JSONDecodeError):
        figures = {}
    if "ir_drop_pct" not in figures:
        report(False, f"ir-drop {level}", f"{path} has no figure ir_drop_pct")
        continue
    drops[level] = float(figures["ir_drop_pct"])
    limit = IR_DROP_LIMITS[level]
    report(drops[level] <= limit, f"ir-drop {level}", f"{drops[level]:.3f}%, at most {limit}%")
partitions = [drops[level] for level in drops if level != args.top]
if args.top in drops and partitions:
    worst = drops[args.top] + max(partitions)
    report(worst <= IR_DROP_TOTAL, "ir-drop total", f"{worst:.3f}% top and worst partition, at most {IR_DROP_TOTAL}%")
else:
    report(False, "ir-drop total", "needs the top's and a partition's figure")

# sizes and classes of every master
masters = {}
sites = {}
for path in args.lef:
    for kind, name, body in re.findall(r"^(MACRO|SITE) (\S+)(.*?)^END \2", read(path), re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if kind == "SITE":
            sites[name] = (float(size[1]), float(size[2]))
        else:
            kind_line = re.search(r"CLASS ([A-Z ]+?) ;", body)
            masters[name] = (float(size[1]), float(size[2]), kind_line[1] if kind_line else "")


# components, core and die of one layout
def layout(path):
    text = read(path)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        report(False, "input", f"{path} has no COMPONENTS section")
        finish()
    components = []
    for entry in section[1].split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if fields[2] not in masters:
            report(False, "input", f"{path}: no LEF for master {fields[2]}")
            finish()
        where = (int(placed[1]) / scale, int(placed[2]) / scale, placed[3]) if placed else None
        components.append((fields[1], fields[2], where))
    rows = []
    for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        rows.append((x, y, x + int(count) * int(step) / scale, y + height))
    if not rows:
        report(False, "input", f"{path} has no rows")
        finish()
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows))
    return components, core


def area(master):
    width, height, _ = masters[master]
    return width * height


# cells of each level: logic cells (no tap, fill or decap), hold buffers, SLVT cells
defs = pairs(args.defs)
layouts = {level: layout(path) for level, path in defs.items()}
counts = {}
for level, (components, core) in layouts.items():
    logic = [(name, master) for name, master, _ in components
             if masters[master][2] in ("CORE", "CORE TIEHIGH", "CORE TIELOW") and master not in defs]
    # hold repair names each buffer it adds holdN, and may also turn a port buffer into a delay cell (HB*)
    hold = [(name, master) for name, master in logic if re.fullmatch(r"hold\d+", name) or master.startswith("HB")]
    counts[level] = {
        "cells": len(logic),
        "area": sum(area(master) for _, master in logic),
        "hold_area": sum(area(master) for _, master in hold),
        "hold": len(hold),
        "slvt": sum(1 for _, master in logic if master.endswith("_SL")),
    }

# the whole design: the top's own cells and each partition's as often as it is placed
top_components = layouts[args.top][0]
copies = {level: sum(1 for _, master, _ in top_components if master == level) for level in defs if level != args.top}
for level, count in copies.items():
    report(count > 0, f"copies {level}", f"{count} placed in {args.top}")
weights = dict(copies, **{args.top: 1})
total = {key: sum(weights[level] * counts[level][key] for level in counts) for key in ("cells", "area", "hold_area", "hold", "slvt")}
for level, figures in counts.items():
    print(f"     {level:<22} {figures['cells']} cells, {figures['area']:.1f} um2, "
          f"{figures['hold']} hold buffers ({100 * figures['hold_area'] / figures['area']:.2f}%), "
          f"{figures['slvt']} SLVT ({100 * figures['slvt'] / figures['cells']:.2f}%)")
hold_share = 100 * total["hold_area"] / total["area"]
report(hold_share < HOLD_SHARE_LIMIT, "hold-buffer-area",
       f"{hold_share:.2f}% of {total['area']:.0f} um2 ({total['hold']} buffers), under {HOLD_SHARE_LIMIT:.0f}%")
slvt_share = 100 * total["slvt"] / total["cells"]
report(slvt_share <= SLVT_SHARE_LIMIT, "slvt-cells",
       f"{slvt_share:.2f}% of {total['cells']} cells, at most {SLVT_SHARE_LIMIT:.0f}%")

# utilization of each partition: cells, taps and macros over the core
for level, target in UTILIZATION_TARGETS.items():
    if level not in layouts:
        report(False, f"utilization {level}", "no layout given")
        continue
    components, core = layouts[level]
    used = sum(area(master) for _, master, _ in components if masters[master][2] != "CORE SPACER")
    utilization = 100 * used / ((core[2] - core[0]) * (core[3] - core[1]))
    report(abs(utilization - target) <= UTILIZATION_TOLERANCE, f"utilization {level}",
           f"{utilization:.2f}%, planned {target:.0f}% +-{UTILIZATION_TOLERANCE:.0f}")

# channels between neighbouring partitions at the top
boxes = []
for name, master, where in top_components:
    if master in copies and where:
        width, height, _ = masters[master]
        if where[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((where[0], where[0] + width, name))
boxes.sort()
gaps = [(right[0] - left[1], f"{left[2]}-{right[2]}") for left, right in zip(boxes, boxes[1:])]
widest = max(gaps, default=(float("inf"), "none"))
report(len(boxes) > 1 and widest[0] <= CHANNEL_LIMIT_UM, "channels",
       f"{', '.join(f'{pair} {gap:.2f}' for gap, pair in gaps)} um, at most {CHANNEL_LIMIT_UM:.0f}")

finish()
