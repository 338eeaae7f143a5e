import argparse
import collections
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="module of the level")
parser.add_argument("--netlist", nargs="+", required=True, help="netlists of the level and of every partition in it")
parser.add_argument("--models", nargs="+", required=True, help="cell and memory models for the simulator")
parser.add_argument("--out", required=True, help="work folder")
parser.add_argument("--verilator", default="verilator")
parser.add_argument("--jobs", default="4")
parser.add_argument("--extra", type=int, default=128, help="shift cycles beyond the longest chain")
args = parser.parse_args()

failures = 0


def report(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name:<16} {detail}")
    if not ok:
        failures += 1


def finish():
    print(f"scan-shift {args.top}: {'FAIL, %d failed' % failures if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def name_of(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def bits_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [name_of(part) for part in expression[1:-1].split(",")]
    return [name_of(expression)]


# modules of the netlists: ports with their ranges, instances with their pins, assigns
Module = collections.namedtuple("Module", "ports instances assigns")
modules = {}
texts = {}
clashes = set()
for path in args.netlist:
    try:
        texts[path] = open(path).read()
    except OSError as error:
        report(False, "input", f"{path}: {error.strerror}")
        finish()
    for name, body in re.findall(r"^module (\S+)\s*\(.*?\);(.*?)^endmodule", texts[path], re.M | re.S):
        ports = {}
        instances = {}
        assigns = []
        wires = set()
        for statement in body.split(";"):
            statement = statement.strip()
            if statement.startswith("wire "):
                wires.add(name_of(statement.split()[-1]))
                continue
            declared = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if declared:
                ports[name_of(declared[4])] = (declared[1], int(declared[2] or 0), int(declared[3] or 0), declared[2] is not None)
                continue
            assigned = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assigned:
                assigns.append((name_of(assigned[1]), name_of(assigned[2])))
                continue
            placed = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if placed and placed[1] not in ("wire", "reg"):
                pins = dict(re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", placed[3]))
                instances[name_of(placed[2])] = (placed[1], {pin: bits_of(value) for pin, value in pins.items() if value})
        modules[name] = Module(ports, instances, assigns)
        clashes.update(wires.intersection(instances))
if args.top not in modules:
    report(False, "input", f"no module {args.top} in {', '.join(args.netlist)}")
    finish()


def pin_bits(module_name, pin, nets):
    # bit k of a bus pin: a concatenation lists the most significant bit first
    child = modules.get(module_name)
    if child is None or pin not in child.ports or not child.ports[pin][3]:
        return {None: nets[0]}
    _, high, low, _ = child.ports[pin]
    width = abs(high - low) + 1
    if len(nets) == 1 and width > 1:
        return {bit: f"{nets[0]}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
    return {high - offset if high >= low else high + offset: net for offset, net in enumerate(nets)}


# loads of each net, and the nets driven by outputs of interest
Connections = collections.namedtuple("Connections", "loads outputs")
indexes = {}


def index(module_name):
    if module_name in indexes:
        return indexes[module_name]
    module = modules[module_name]
    loads = collections.defaultdict(list)
    outputs = {}
    for instance, (master, pins) in module.instances.items():
        for pin, nets in pins.items():
            for bit, net in pin_bits(master, pin, nets).items():
                loads[net].append((instance, master, pin, bit))
                outputs[(instance, pin, bit)] = net
    for target, source in module.assigns:
        loads[source].append((target, "assign", None, None))
    indexes[module_name] = Connections(loads, outputs)
    return indexes[module_name]


def scan_flops(module_name):
    module = modules[module_name]
    own = sum(1 for master, _ in module.instances.values() if master.startswith("SDF"))
    return own + sum(scan_flops(master) for master, _ in module.instances.values() if master in modules)


# the next stop along a chain from a net, through buffers, inverters and assigns
def next_stop(module_name, net):
    nets = index(module_name)
    queue = collections.deque([(net, 0)])
    seen = {net}
    stops = []
    while queue:
        net, inverted = queue.popleft()
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            stops.append(("port", int(port[1]), inverted))
        for instance, master, pin, bit in nets.loads.get(net, []):
            following = None
            if master == "assign":
                following = (instance, inverted)
            elif master.startswith("SDF") and pin == "SI":
                stops.append(("flop", instance, inverted))
            elif master in modules and pin == "scan_in":
                stops.append(("block", (instance, master, bit), inverted))
            elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A":
                following = (nets.outputs.get((instance, "Y", None)), inverted ^ master.startswith(("INV", "CKINV")))
            if following and following[0] and following[0] not in seen:
                seen.add(following[0])
                queue.append(following)
    return stops


chains = {}


def trace(module_name, chain):
    key = (module_name, chain)
    if key in chains:
        return chains[key]
    module = modules[module_name]
    nets = index(module_name)
    net = f"scan_in[{chain}]" if module.ports["scan_in"][3] else "scan_in"
    length = 0
    inversions = 0
    limit = scan_flops(module_name)
    while length <= limit:
        stops = next_stop(module_name, net)
        if len(stops) != 1:
            chains[key] = (None, None, f"{len(stops)} next stops after {length} flops")
            return chains[key]
        kind, where, inverted = stops[0]
        inversions += inverted
        if kind == "port":
            chains[key] = (length, inversions % 2, "" if where == chain else f"reaches scan_out[{where}]")
            return chains[key]
        if kind == "flop":
            length += 1
            inversions += 1
            net = nets.outputs.get((where, "QN", None))
        else:
            instance, master, bit = where
            inner, parity, problem = trace(master, bit)
            if inner is None or problem:
                chains[key] = (None, None, f"through {instance}: {problem}")
                return chains[key]
            length += inner
            inversions += parity
            net = nets.outputs.get((instance, "scan_out", bit))
        if net is None:
            chains[key] = (None, None, f"open after {length} flops")
            return chains[key]
    chains[key] = (None, None, "loops")
    return chains[key]


# every chain of the level, its length and whether it inverts, counted from the netlist
top = modules[args.top]
if "scan_in" not in top.ports or "scan_out" not in top.ports:
    report(False, "input", f"{args.top} has no scan_in or scan_out")
    finish()
count = top.ports["scan_in"][1] - top.ports["scan_in"][2] + 1
traced = []
for chain in range(count):
    length, parity, problem = trace(args.top, chain)
    report(length is not None and not problem, f"chain-{chain} trace",
           problem or f"{length} flops to scan_out[{chain}], {'inverting' if parity else 'not inverting'}")
    traced.append((length or 0, parity or 0))
total = scan_flops(args.top)
report(sum(length for length, _ in traced) == total, "chains-complete",
       f"{sum(length for length, _ in traced)} of {total} scan flops on a chain")
if failures:
    finish()

# a bench that shifts a random pattern through every chain at once and compares what leaves after each chain's length
clocks = [port for port in top.ports if port.endswith("_clk") and top.ports[port][0] == "input"]
connections = []
for port, (direction, high, low, bus) in top.ports.items():
    if port in clocks:
        value = "clock"
    elif port in ("scan_en", "test_mode"):
        value = "1'b1"
    elif port.endswith("_rst_n"):
        value = "1'b1"
    elif port == "scan_in":
        value = "scan_in"
    elif port == "scan_out":
        value = "scan_out"
    elif direction == "input":
        value = "'0"
    else:
        value = ""
    connections.append(f"    .{port}({value})")
cycles = max(length for length, _ in traced) + args.extra
lengths = ", ".join(str(length) for length, _ in traced)
parities = ", ".join(str(parity) for _, parity in traced)
bench = f"""module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTS [CHAINS] = '{{{parities}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  bit history [CHAINS][CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];

  {args.top} dut (
{(',' + chr(10)).join(connections)}
  );

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][cycle] = 1'($urandom);
        scan_in[chain] = history[chain][cycle];
      end
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (history[chain][cycle + 1 - LENGTH[chain]] ^ INVERTS[chain])) begin
            if (wrong[chain] == 0) $display("chain %0d first differs after shift %0d", chain, cycle + 1);
            wrong[chain]++;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d shifted %0d compared %0d wrong %0d", chain, CYCLES, compared[chain], wrong[chain]);
    end
    $finish;
  end
endmodule
"""
os.makedirs(args.out, exist_ok=True)
bench_path = os.path.join(args.out, "scan_shift_tb.sv")
with open(bench_path, "w") as handle:
    handle.write(bench)

# cells that the layout places without pins (taps, fill) get empty modules
known = set(modules)
for path in args.models:
    with open(path) as handle:
        known.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
physical = sorted({master for module in modules.values() for master, pins in module.instances.values()
                   if not pins and master not in known})
physical_path = os.path.join(args.out, "physical.v")
with open(physical_path, "w") as handle:
    handle.writelines(f"module {master};\nendmodule\n" for master in physical)

# Verilator refuses an instance named like a net, so such instances are renamed in the copies that it compiles
copies = []
for number, (path, text) in enumerate(texts.items()):
    copy = os.path.join(args.out, f"netlist{number}_{os.path.basename(path)}")
    with open(copy, "w") as handle:
        handle.write(re.sub(r"^( \S+ )(\S+)( \()", lambda found: found[1] + found[2] + "_cell" + found[3]
                            if found[2] in clashes else found[0], text, flags=re.M))
    copies.append(copy)

# build and run in Verilator
command = [args.verilator, "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
           "--top-module", "scan_shift_tb", "-o", "scan_shift", "--Mdir", os.path.join(args.out, "obj"),
           "-j", args.jobs, "--output-split", "20000", "--output-split-cfuncs", "2000",
           *args.models, physical_path, *copies, bench_path]
with open(os.path.join(args.out, "build.log"), "w") as log:
    try:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0
    except OSError as error:
        log.write(f"{args.verilator}: {error.strerror}\n")
        built = False
report(built, "build", f"Verilator, log in {args.out}/build.log")
if not built:
    finish()
run = subprocess.run([os.path.join(args.out, "obj", "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                     capture_output=True, text=True)
with open(os.path.join(args.out, "run.log"), "w") as log:
    log.write(run.stdout + run.stderr)
results = {int(chain): (int(shifted), int(compared), int(wrong)) for chain, shifted, compared, wrong in
           re.findall(r"^chain (\d+) shifted (\d+) compared (\d+) wrong (\d+)$", run.stdout, re.M)}
report(run.returncode == 0 and len(results) == count, "run", f"exit {run.returncode}, {len(results)} of {count} chains reported")
for chain, (length, parity) in enumerate(traced):
    if chain in results:
        shifted, compared, wrong = results[chain]
        report(compared > 0 and wrong == 0, f"chain-{chain} shift",
               f"{length} flops, {compared} bits out after {shifted} shifts, {wrong} wrong")
finish()
