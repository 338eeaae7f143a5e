"""Release 1.3's clock targets, flat over both levels on sign-off's extraction: every register group's mean within
10 ps of the flat mean at SS and FF (the clock-offsets tables), and over every flop and SRAM clock pin the skew at most
89 ps at SS and 63.2 ps at FF and the insertion at most 600 ps at SS (the flat runs' arrival tables)."""
import argparse
import csv
import sys

OFFSET_LIMIT = 10.0
SKEW_LIMITS = {"SS": 89.0, "FF": 63.2}
INSERTION_LIMITS = {"SS": 600.0}
GROUPS = ["top ingress", "top egress", "top other", "u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_route"]

parser = argparse.ArgumentParser()
parser.add_argument("--offsets", required=True, help="folder with offsets_SS.csv and offsets_FF.csv")
parser.add_argument("arrivals", nargs="+", metavar="CORNER=CSV", help="arrival tables of the flat runs")
args = parser.parse_args()

failures = 0


def report(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name:<26} {detail}")
    if not ok:
        failures += 1


def rows(path):
    try:
        with open(path, newline="") as handle:
            return list(csv.DictReader(handle))
    except OSError as error:
        report(False, "input", f"{path}: {error.strerror}")
        return None


for corner in ("SS", "FF"):
    table = rows(f"{args.offsets}/offsets_{corner}.csv")
    if table is None:
        continue
    offsets = {row["group"]: row["derated_offset_ps"] for row in table}
    for group in GROUPS:
        try:
            offset = float(offsets[group])
        except (KeyError, ValueError):
            report(False, f"offset {corner}", f"no offset for {group}")
            continue
        report(abs(offset) <= OFFSET_LIMIT, f"offset {corner} {group}", f"{offset:+.2f} ps, within {OFFSET_LIMIT:.0f}")

corners = set()
for argument in args.arrivals:
    corner, _, path = argument.partition("=")
    table = rows(path)
    if table is None:
        continue
    try:
        times = [float(row["arrival_ps"]) for row in table if row["kind"] in ("flop", "sram")]
    except (KeyError, ValueError):
        report(False, f"arrival {corner}", f"{path} has an unreadable row")
        continue
    if not times:
        report(False, f"arrival {corner}", f"{path} has no flop or SRAM row")
        continue
    corners.add(corner)
    skew = max(times) - min(times)
    if corner in SKEW_LIMITS:
        report(skew <= SKEW_LIMITS[corner], f"skew {corner}", f"{skew:.1f} ps over {len(times)} pins, at most {SKEW_LIMITS[corner]}")
    if corner in INSERTION_LIMITS:
        report(max(times) <= INSERTION_LIMITS[corner], f"insertion {corner}",
               f"{max(times):.1f} ps, at most {INSERTION_LIMITS[corner]:.0f}")
for corner in SKEW_LIMITS:
    if corner not in corners:
        report(False, f"arrival {corner}", "no arrival table for this corner")

print(f"trim-targets: {'FAIL, %d failed' % failures if failures else 'PASS'}")
sys.exit(1 if failures else 0)
