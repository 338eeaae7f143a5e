import argparse
import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def instances(layout, cell):
    return sum(1 for _ in cell.each_inst())


parser = argparse.ArgumentParser(description="the partitions and memories inside a merged GDS")
parser.add_argument("--top", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--partition", action="append", required=True, metavar="NAME=GDS")
parser.add_argument("--memory", action="append", default=[])
args = parser.parse_args()

failures = 0


def report(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name:<22} {detail}")
    failures += not ok


merged = load(args.gds)
tops = [cell.name for cell in merged.top_cells()]
report(tops == [args.top], "top-cell", f"top cells {', '.join(tops)}")

# each partition's own layout, placed in the top and equal to the partition's GDS
for entry in args.partition:
    name, path = entry.split("=", 1)
    cell = merged.cell(name)
    if cell is None:
        report(False, f"partition-{name}", "no such cell")
        continue
    own = load(path)
    reference = own.cell(name)
    placed = sum(1 for _ in cell.each_parent_inst())
    found = (shapes(merged, cell), instances(merged, cell), str(cell.dbbox()))
    expected = (shapes(own, reference), instances(own, reference), str(reference.dbbox()))
    report(found == expected and placed > 0, f"partition-{name}",
           f"placed {placed} times, {found[0]} shapes and {found[1]} instances in {found[2]}"
           + ("" if found == expected else f", its own GDS has {expected[0]}, {expected[1]} in {expected[2]}"))

# the kit gives the memories an abstract only, so they stay empty cells
for name in args.memory:
    cell = merged.cell(name)
    if cell is None:
        print(f"     memory-{name:<15} not used")
        continue
    parents = {}
    for inst in cell.each_parent_inst():
        parent = merged.cell(inst.parent_cell_index()).name
        parents[parent] = parents.get(parent, 0) + 1
    where = ", ".join(f"{count} in {parent}" for parent, count in sorted(parents.items()))
    print(f"     memory-{name:<15} black box of {shapes(merged, cell)} shapes, {where}")

print(f"check-gds {args.top}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
