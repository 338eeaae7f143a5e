"""The flow's DRC deck on the region of an ECO, before and after: no rule may gain a marker there.

The sign-off deck checks a draw of windows that need not cover the ECO's cells, so the region around them is cut out of
the start and final GDS and both clips go through the same deck; markers within a margin of the cut are left out, since
the cut itself breaks wires that cross it.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as tree

import klayout.db as db


def region_of(def_path, prefix, margin):
    pattern = re.compile(r"^\s*-\s+" + re.escape(prefix) + r"\S*\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000
    xs = []
    ys = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match:
                xs.append(int(match.group(1)) / units)
                ys.append(int(match.group(2)) / units)
    if not xs:
        print(f"FAIL region: no cell named {prefix}* in {def_path}")
        sys.exit(1)
    return db.DBox(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)


def clip(gds, top, box, out):
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        print(f"FAIL clip: no cell {top} in {gds}")
        sys.exit(1)
    clipped = layout.clip(cell.cell_index(), box.to_itype(layout.dbu))
    layout.cell(clipped).name = top + "_region"
    options = db.SaveLayoutOptions()
    options.add_cell(clipped)
    layout.write(out, options)


def markers(report, inner):
    counts = {}
    root = tree.parse(report).getroot()
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        values = " ".join(value.text or "" for value in item.iter("value"))
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", values)]
        points = list(zip(numbers[0::2], numbers[1::2]))
        if points and any(inner.contains(db.DPoint(x, y)) for x, y in points):
            counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="GDS of the start layout")
    parser.add_argument("--final", required=True, help="GDS of the ECO layout")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, which places the ECO's cells")
    parser.add_argument("--prefix", required=True, help="start of the ECO's cell names")
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--margin", type=float, default=6.0, help="um around the ECO's cells")
    parser.add_argument("--edge", type=float, default=1.5, help="um at the cut in which markers are left out")
    parser.add_argument("--not-judged", nargs="*", default=[],
                        help="rules whose markers are reported but fail nothing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    box = region_of(args.def_path, args.prefix, args.margin)
    inner = box.enlarged(-args.edge, -args.edge)
    print(f"region {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f} um, markers counted inside "
          f"{args.edge} um of its edge")
    found = {}
    runs = {}
    for name, gds in (("start", args.start), ("final", args.final)):
        clipped = os.path.abspath(os.path.join(args.out, f"{name}.gds"))
        report = os.path.abspath(os.path.join(args.out, f"{name}.lyrdb"))
        if os.path.exists(report):
            os.remove(report)
        clip(gds, args.top, box, clipped)
        log = open(os.path.join(args.out, f"{name}.log"), "w")
        runs[name] = (subprocess.Popen(["klayout", "-b", "-rd", f"in_gds={clipped}", "-rd", f"report_file={report}",
                                        "-r", args.deck], stdout=log, stderr=subprocess.STDOUT), report, log)
    for name, (run, report, log) in runs.items():
        code = run.wait()
        log.close()
        if code != 0 or not os.path.exists(report):
            print(f"FAIL deck: the deck did not finish on the {name} clip (exit {code})")
            sys.exit(1)
        found[name] = markers(report, inner)

    status = 0
    for category in sorted(set(found["start"]) | set(found["final"])):
        before = found["start"].get(category, 0)
        after = found["final"].get(category, 0)
        if category in args.not_judged:
            verdict = "NOTE"
        else:
            verdict = "FAIL" if after > before else "PASS"
        status |= verdict == "FAIL"
        print(f"{verdict} {category}: {before} markers before, {after} after")
    judged = [name for name in set(found["start"]) | set(found["final"]) if name not in args.not_judged]
    before = sum(found["start"].get(name, 0) for name in judged)
    after = sum(found["final"].get(name, 0) for name in judged)
    print(f"drc-region: {'FAIL' if status else 'PASS'} ({before} markers of judged rules before, {after} after)")
    sys.exit(status)


main()
