"""Each trunk's stages from the trim's measurements, before and after: delay from one cell's input to the next one's at
SS and FF, and the gain from SS to FF, beside the gain of each partition's own tree and the top's register tree."""
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="measurements of the start layout")
parser.add_argument("--after", required=True, help="measurements of the trimmed layout")
args = parser.parse_args()


def stages(folder, corner):
    try:
        with open(f"{folder}/stages_{corner}.csv", newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        print(f"FAIL input {folder}/stages_{corner}.csv: {error.strerror}")
        sys.exit(1)
    by_partition = {}
    for row in rows:
        by_partition.setdefault(row["partition"], []).append(row)
    result = {}
    for partition, chain in by_partition.items():
        chain.sort(key=lambda row: int(row["position"]))
        result[partition] = [(here["cell"], here["master"], float(there["input_ps"]) - float(here["input_ps"]))
                             for here, there in zip(chain, chain[1:])]
    return result


print(f"{'trunk':<8} {'stage':<32} {'cell before':<22} {'cell after':<22} {'SS':>12} {'FF':>12} {'gain':>11}")
for label, folder in (("before", args.before), ("after", args.after)):
    slow, fast = stages(folder, "SS"), stages(folder, "FF")
for partition in sorted(stages(args.before, "SS")):
    before = list(zip(stages(args.before, "SS")[partition], stages(args.before, "FF")[partition]))
    after = list(zip(stages(args.after, "SS")[partition], stages(args.after, "FF")[partition]))
    masters_before = {cell: master for (cell, master, _), _ in before}
    cells_after = [cell for (cell, _, _), _ in after]
    for (cell, master, slow), (_, _, fast) in after:
        old = [entry for entry in before if entry[0][0] == cell]
        old_text = f"{old[0][0][2]:5.1f}>" if old else "  new>"
        old_fast = f"{old[0][1][2]:5.1f}>" if old else "  new>"
        old_gain = f"{old[0][0][2] / old[0][1][2]:4.2f}>" if old else " new>"
        print(f"{partition:<8} {cell:<32} {masters_before.get(cell, '-'):<22} {master:<22} {old_text}{slow:5.1f} "
              f"{old_fast}{fast:5.1f} {old_gain}{slow / fast:4.2f}")
    total = [sum(entry[0][2] for entry in chain) for chain in (before, after)]
    total_fast = [sum(entry[1][2] for entry in chain) for chain in (before, after)]
    print(f"{partition:<8} {'whole trunk':<32} {'':<22} {'':<22} {total[0]:5.1f}>{total[1]:5.1f} "
          f"{total_fast[0]:5.1f}>{total_fast[1]:5.1f} {total[0] / total_fast[0]:4.2f}>{total[1] / total_fast[1]:4.2f}")
