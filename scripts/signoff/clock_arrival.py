import argparse
import csv
import statistics
import sys

INSERTION_LIMIT_PS = 600.0
SKEW_LIMIT_PS = 100.0

parser = argparse.ArgumentParser()
parser.add_argument("--table", required=True, help="CSV of the partition clock ports and memory clock pins")
parser.add_argument("--excerpt", required=True, help="short text summary")
parser.add_argument("arrivals", nargs="+", metavar="CORNER=CSV", help="arrival tables of the flat run")
args = parser.parse_args()

failures = 0


def report(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name:<26} {detail}")
    if not ok:
        failures += 1


def finish():
    print(f"clock-arrival: {'FAIL, %d failed' % failures if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


# rows of each corner: (level, kind, pin) -> arrival
corners = {}
for argument in args.arrivals:
    corner, _, path = argument.partition("=")
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        report(False, "input", f"{path}: {error.strerror}")
        finish()
    arrivals = {}
    for number, row in enumerate(rows, start=2):
        try:
            arrivals[(row["level"], row["kind"], row["pin"])] = float(row["arrival_ps"])
        except (KeyError, TypeError, ValueError):
            report(False, "input", f"{path} line {number} unreadable")
            finish()
    kinds = {key[1] for key in arrivals}
    if not {"flop", "sram", "port"} <= kinds:
        report(False, "input", f"{path} lacks {', '.join(sorted({'flop', 'sram', 'port'} - kinds))} rows")
        finish()
    corners[corner] = arrivals

# the table of ports and memories, one column per corner
names = list(corners)
first = corners[names[0]]
listed = sorted(key for key in first if key[1] != "flop")
with open(args.table, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["level", "kind", "pin"] + [f"{corner}_ps" for corner in names])
    for key in listed:
        writer.writerow(list(key) + [f"{corners[corner].get(key, float('nan')):.1f}" for corner in names])

# excerpt: each level's port, its registers and its memories
lines = [f"{'level':<8} {'corner':<6} {'port':>7} {'flops min/mean/max':>22} {'srams min/max':>15}"]
for corner in names:
    arrivals = corners[corner]
    for level in sorted({key[0] for key in arrivals}):
        flops = [value for key, value in arrivals.items() if key[0] == level and key[1] == "flop"]
        srams = [value for key, value in arrivals.items() if key[0] == level and key[1] == "sram"]
        ports = [value for key, value in arrivals.items() if key[0] == level and key[1] == "port"]
        port = f"{ports[0]:.1f}" if ports else "-"
        flop_text = f"{min(flops):.1f}/{statistics.fmean(flops):.1f}/{max(flops):.1f}" if flops else "-"
        sram_text = f"{min(srams):.1f}/{max(srams):.1f}" if srams else "-"
        lines.append(f"{level:<8} {corner:<6} {port:>7} {flop_text:>22} {sram_text:>15}")
with open(args.excerpt, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))

# insertion and skew over every sink of both levels: each flop and each memory clock pin
for corner in names:
    arrivals = corners[corner]
    sinks = {key: value for key, value in arrivals.items() if key[1] != "port"}
    latest = max(sinks, key=sinks.get)
    earliest = min(sinks, key=sinks.get)
    report(sinks[latest] <= INSERTION_LIMIT_PS, f"insertion {corner}",
           f"{sinks[latest]:.1f} ps at {latest[2]}, at most {INSERTION_LIMIT_PS:.0f} "
           f"(margin {INSERTION_LIMIT_PS - sinks[latest]:.1f})")
    skew = sinks[latest] - sinks[earliest]
    memories = sum(1 for key in sinks if key[1] == "sram")
    report(skew <= SKEW_LIMIT_PS, f"skew {corner}",
           f"{skew:.1f} ps over {len(sinks) - memories} flops and {memories} memory clock pins "
           f"({sinks[earliest]:.1f} at {earliest[2]} to {sinks[latest]:.1f} at {latest[2]}), "
           f"at most {SKEW_LIMIT_PS:.0f} (margin {SKEW_LIMIT_PS - skew:.1f})")

finish()
