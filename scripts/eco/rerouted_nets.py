"""Nets whose routing differs between two DEF files of one layout, against the nets that an ECO meant to route."""
import argparse
import re
import sys


def net_routes(path):
    nets = {}
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for block in text[start:end].split(";")[:-1]:
        block = block.strip()
        match = re.match(r"(?:NETS \d+\s+)?-\s+(\S+)", block)
        if not match:
            continue
        name = match.group(1)
        routed = block.find("+ ROUTED")
        nets[name] = " ".join(block[routed:].split()) if routed >= 0 else ""
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--touched", required=True, help="the nets that the ECO meant to route, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = net_routes(args.start)
    final = net_routes(args.final)
    if not start or not final:
        print("FAIL rerouted: no NETS section read")
        sys.exit(1)
    touched = {line.strip() for line in open(args.touched) if line.strip()}
    changed = sorted(name for name in final if start.get(name) != final[name])
    extra = [name for name in changed if name.replace("\\", "") not in touched and name not in touched]
    with open(args.out, "w") as handle:
        for name in changed:
            handle.write(f"{name}\t{'eco' if name not in extra else 'neighbour'}\n")
    print(f"rerouted: {len(changed)} nets with other wires than at the start, {len(changed) - len(extra)} of them "
          f"the ECO's, {len(extra)} neighbours")
    for name in extra[:40]:
        print(f"  neighbour {name}")


main()
