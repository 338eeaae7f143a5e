"""The clock trim's plan: from each register group's flat offsets (the project's clock-offsets table, on sign-off's
extraction) and the trim's measurements at SS and FF, the set of moves that brings every group nearest the flat mean at
both corners, with the skew at SS held near the least that the partitions' own trees allow.

A move is a threshold-voltage swap of a trunk cell or of a cell of the top's tree that clocks one top group alone, or a
delay buffer added at a trunk's head. Swaps move no cell and reroute nothing, so they are preferred; an added buffer
counts as three changes. Each partition's choices are searched in full for its trunk, and the partitions are then
chosen in turn against the others until none improves, for each choice of at most two top-tree swaps.
"""
import argparse
import csv
import itertools
import json
import sys

CORNERS = ("SS", "FF")
OFFSET_LIMIT = 10.0      # every group's mean within 10 ps of the flat mean
SKEW_LIMIT_SS = 89.0     # 11 ps under the clock plan's 100 ps
SKEW_LIMIT_FF = 63.2     # no worse than release 1.2
INSERTION_LIMIT = 600.0  # at SS
MAX_ADDS = 2             # delay buffers added at one trunk's head
ADD_WEIGHT = 3           # an added buffer weighs as three swaps: it takes sites and two nets are routed again
MEAN_SHIFT_LIMIT_SS = 6.0  # the port budgets count from the flat mean: out_ready's setup at SS held 13.4 ps

parser = argparse.ArgumentParser()
parser.add_argument("--offsets", required=True, help="folder of make clock-offsets: offsets_SS.csv, offsets_FF.csv")
parser.add_argument("--measure", required=True, help="folder of the trim's measurements")
parser.add_argument("--out", required=True, help="folder for plan.json and plan.txt")
args = parser.parse_args()

failures = 0


def report(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name:<26} {detail}")
    if not ok:
        failures += 1


def finish(verdict=None):
    print(f"trim-plan: {verdict or ('FAIL, %d failed' % failures if failures else 'complete')}")
    sys.exit(1 if failures else 0)


def read(path):
    try:
        with open(path, newline="") as handle:
            return list(csv.DictReader(handle))
    except OSError as error:
        report(False, "input", f"{path}: {error.strerror}")
        finish()


# the offsets table is the authority on each group's offset; the measurements give the late spread and the moves
base = {}
spans = {}
counts = {}
for corner in CORNERS:
    table = {row["group"]: row for row in read(f"{args.offsets}/offsets_{corner}.csv")}
    measured = {row["group"]: row for row in read(f"{args.measure}/groups_{corner}.csv")}
    groups = sorted(measured)
    missing = [group for group in groups if group not in table or table[group]["derated_offset_ps"] == ""]
    if missing:
        report(False, f"groups {corner}", f"no offset in the table for {', '.join(missing)}")
        finish()
    flat = sum(int(measured[g]["count"]) * float(measured[g]["midway_mean_ps"]) for g in groups) / \
        sum(int(measured[g]["count"]) for g in groups)
    worst = max(abs(float(measured[g]["midway_mean_ps"]) - flat - float(table[g]["derated_offset_ps"])) for g in groups)
    report(worst <= 1.0, f"agreement {corner}", f"the measurements' offsets lie within {worst:.2f} ps of the table's")
    for group in groups:
        base.setdefault(group, {})[corner] = float(table[group]["derated_offset_ps"])
        counts[group] = int(table[group]["count"])
        mean = float(measured[group]["midway_mean_ps"])
        spans.setdefault(group, {})[corner] = (float(measured[group]["late_min_ps"]) - mean,
                                               float(measured[group]["late_max_ps"]) - mean, mean)
    base_flat = {c: None for c in CORNERS}
if failures:
    finish()
groups = sorted(base)
partitions = [g for g in groups if not g.startswith("top")]
total = sum(counts.values())

# moves: trunk swaps by partition, the added buffer's delay by variant, top swaps with their cones
swaps = {}
adds = {}
top_swaps = {}
for corner in CORNERS:
    for row in read(f"{args.measure}/moves_{corner}.csv"):
        delta = float(row["delta_ps"])
        if row["kind"] == "add":
            adds.setdefault(row["to"], {})[corner] = delta
        elif row["target"] == "top":
            top_swaps.setdefault((row["cell"], row["from"], row["to"]), {})[corner] = delta
        else:
            swaps.setdefault(row["target"], {}).setdefault((row["cell"], row["from"], row["to"]), {})[corner] = delta
cones = {}
for row in read(f"{args.measure}/cones_SS.csv"):
    cones.setdefault(row["cell"], {})[row["group"]] = int(row["count"])
report(all(p in swaps for p in partitions) and len(adds) == 3, "moves",
       f"{sum(len(v) for v in swaps.values())} trunk swaps, {len(adds)} delay buffer variants, "
       f"{len(top_swaps)} top-tree swaps over {len(cones)} cells")
if failures:
    finish()


def evaluate(shift):
    """Offsets, skew and insertion after each group moves by shift[group][corner] (the late arrival by 1.05 times)."""
    result = {}
    for corner in CORNERS:
        mean_shift = sum(counts[g] * shift.get(g, {}).get(corner, 0.0) for g in groups) / total
        offsets = {g: base[g][corner] + shift.get(g, {}).get(corner, 0.0) - mean_shift for g in groups}
        high = max(spans[g][corner][2] + spans[g][corner][1] + 1.05 * shift.get(g, {}).get(corner, 0.0) for g in groups)
        low = min(spans[g][corner][2] + spans[g][corner][0] + 1.05 * shift.get(g, {}).get(corner, 0.0) for g in groups)
        result[corner] = {"offsets": offsets, "skew": high - low, "insertion": high, "mean_shift": mean_shift}
    return result


# the least skew that the partitions' and the top's own spreads allow at SS
floor_ss = max(spans[g]["SS"][1] - spans[g]["SS"][0] for g in groups)


def score(result):
    margin = min(OFFSET_LIMIT - max(abs(v) for v in result[c]["offsets"].values()) for c in CORNERS)
    value = margin
    if result["SS"]["skew"] > floor_ss + 1.0:
        value = min(value, margin + 4 * (floor_ss + 1.0 - result["SS"]["skew"]))
    value = min(value, SKEW_LIMIT_FF - result["FF"]["skew"], INSERTION_LIMIT - result["SS"]["insertion"])
    value = min(value, margin + 4 * (MEAN_SHIFT_LIMIT_SS - result["SS"]["mean_shift"]))
    return value


# every choice for one trunk: each cell kept or swapped, and up to two delay buffers added
def trunk_options(partition):
    by_cell = {}
    for (cell, old, new), delta in swaps[partition].items():
        by_cell.setdefault(cell, [(old, None, {"SS": 0.0, "FF": 0.0})]).append((old, new, delta))
    cells = sorted(by_cell)
    additions = [()]
    for count in range(1, MAX_ADDS + 1):
        additions += list(itertools.combinations_with_replacement(sorted(adds), count))
    found = {}
    for states in itertools.product(*(by_cell[c] for c in cells)):
        delta = {c: sum(s[2][c] for s in states) for c in CORNERS}
        changed = [(cell, s[0], s[1]) for cell, s in zip(cells, states) if s[1] is not None]
        for added in additions:
            total_delta = {c: delta[c] + sum(adds[a][c] for a in added) for c in CORNERS}
            weight = len(changed) + ADD_WEIGHT * len(added)
            key = (round(total_delta["SS"] * 2), round(total_delta["FF"] * 2))
            if key not in found or weight < found[key][1]:
                found[key] = (total_delta, weight, changed, list(added))
    return list(found.values())


options = {p: trunk_options(p) for p in partitions}
print("trunk choices: " + ", ".join(f"{p} {len(options[p])}" for p in partitions))


def top_shift(choice):
    shift = {}
    for cell, old, new in choice:
        delta = top_swaps[(cell, old, new)]
        for group, count in cones[cell].items():
            for corner in CORNERS:
                shift.setdefault(group, {}).setdefault(corner, 0.0)
                shift[group][corner] += delta[corner] * count / counts[group]
    return shift


def solve(top_choice):
    fixed = top_shift(top_choice)

    def build(choice):
        shift = {g: dict(v) for g, v in fixed.items()}
        for p in partitions:
            shift[p] = dict(choice[p][0])
        return shift

    choice = {p: min(options[p], key=lambda o: abs(o[0]["SS"]) + abs(o[0]["FF"]) + o[1]) for p in partitions}
    for _ in range(6):
        improved = False
        for p in partitions:
            best = None
            for option in options[p]:
                trial = dict(choice)
                trial[p] = option
                key = (round(score(evaluate(build(trial))), 1), -option[1])
                if best is None or key > best[0]:
                    best = (key, option)
            if best[1] is not choice[p]:
                choice[p] = best[1]
                improved = True
        if not improved:
            break
    result = evaluate(build(choice))
    weight = len(top_choice) + sum(choice[p][1] for p in partitions)
    return score(result), weight, choice, result


# top-tree swaps: none, each alone, and pairs of the best eight on different cells
singles = [()] + [((cell, old, new),) for (cell, old, new) in sorted(top_swaps)]
ranked = []
for top_choice in singles:
    value, weight, choice, result = solve(top_choice)
    ranked.append((round(value, 1), -weight, top_choice, choice, result))
ranked.sort(key=lambda r: (r[0], r[1]), reverse=True)
best_singles = [r[2][0] for r in ranked if r[2]][:8]
for first, second in itertools.combinations(best_singles, 2):
    if first[0] == second[0]:
        continue
    value, weight, choice, result = solve((first, second))
    ranked.append((round(value, 1), -weight, (first, second), choice, result))
ranked.sort(key=lambda r: (r[0], r[1]), reverse=True)
value, negative_weight, top_choice, choice, result = ranked[0]

plan = {
    "generated_by": "scripts/balance/plan.py",
    "top_swaps": [{"cell": c, "from": o, "to": n} for c, o, n in top_choice],
    "trunks": {p: {"swaps": [{"cell": c, "from": o, "to": n} for c, o, n in choice[p][2]], "adds": choice[p][3],
                   "predicted_ps": {c: round(choice[p][0][c], 2) for c in CORNERS}} for p in partitions},
    "predicted": {c: {"offsets_ps": {g: round(v, 2) for g, v in result[c]["offsets"].items()},
                      "skew_ps": round(result[c]["skew"], 2), "insertion_ps": round(result[c]["insertion"], 2),
                      "flat_mean_shift_ps": round(result[c]["mean_shift"], 2)} for c in CORNERS},
    "score_ps": value,
    "skew_floor_ss_ps": round(floor_ss, 2),
}
with open(f"{args.out}/plan.json", "w") as handle:
    json.dump(plan, handle, indent=1)
lines = [f"# written by scripts/balance/plan.py from {args.offsets} and {args.measure}",
         f"least skew at SS that the groups' own spreads allow: {floor_ss:.1f} ps",
         f"changes: {len(top_choice)} top-tree swaps, {sum(len(choice[p][2]) for p in partitions)} trunk swaps, "
         f"{sum(len(choice[p][3]) for p in partitions)} delay buffers added", ""]
for cell, old, new in top_choice:
    lines.append(f"top tree  {cell}: {old} -> {new}")
for p in partitions:
    moves = [f"{c.split('_trunk_')[-1]} {n.split('_')[-1]}" for c, o, n in choice[p][2]]
    lines.append(f"{p:<9} {choice[p][0]['SS']:+6.1f} / {choice[p][0]['FF']:+6.1f} ps: swaps [{', '.join(moves)}]"
                 f" adds [{', '.join(choice[p][3])}]")
lines.append("")
lines.append(f"{'group':<12} {'SS before':>10} {'SS after':>9} {'FF before':>10} {'FF after':>9}")
for g in groups:
    lines.append(f"{g:<12} {base[g]['SS']:+10.1f} {result['SS']['offsets'][g]:+9.1f} "
                 f"{base[g]['FF']:+10.1f} {result['FF']['offsets'][g]:+9.1f}")
before = evaluate({})
for c in CORNERS:
    lines.append(f"skew {c}: {before[c]['skew']:.1f} -> {result[c]['skew']:.1f} ps, insertion {before[c]['insertion']:.1f}"
                 f" -> {result[c]['insertion']:.1f} ps, flat mean moves {result[c]['mean_shift']:+.1f} ps")
# the same plan for the router's script, which reads Tcl
swap_rows = [(c, o, n) for c, o, n in top_choice] + [row for p in partitions for row in choice[p][2]]
add_rows = [(p, master) for p in partitions for master in choice[p][3]]
with open(f"{args.out}/plan.tcl", "w") as handle:
    handle.write("# written by scripts/balance/plan.py: cell, master before, master after; partition, added buffer\n")
    handle.write("set trim_swaps {\n" + "".join(f"  {{{{{c}}} {o} {n}}}\n" for c, o, n in swap_rows) + "}\n")
    handle.write("set trim_adds {\n" + "".join(f"  {{{p} {m}}}\n" for p, m in add_rows) + "}\n")
with open(f"{args.out}/plan.txt", "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
margin = min(OFFSET_LIMIT - max(abs(v) for v in result[c]["offsets"].values()) for c in CORNERS)
report(margin > 0, "offsets", f"every group within {OFFSET_LIMIT - margin:.1f} ps of the flat mean, predicted")
report(result["SS"]["skew"] <= SKEW_LIMIT_SS, "skew SS", f"{result['SS']['skew']:.1f} ps predicted")
report(result["FF"]["skew"] <= SKEW_LIMIT_FF, "skew FF", f"{result['FF']['skew']:.1f} ps predicted")
finish()
