import os
import re

from pyosys import libyosys as ys

FF_TYPES = {"$dff"}
GATE_CELL = "\\ICGx2_ASAP7_75t_R"
MACRO_CELL = re.compile(r"^\\fakeram")

design = ys.yosys_get_design()
top = os.environ["MITER_TOP"]
stubs = os.environ["MITER_STUBS"]
loose = re.compile(os.environ.get("MITER_LOOSE", "^$"))
serial = 0


def new_name(label):
    global serial
    serial += 1
    return ys.IdString(f"$context_miter${label}${serial}")


def port(cell, name):
    return cell.getPort(ys.IdString("\\" + name))


def fail(message):
    raise SystemExit(f"context_miter: {message}")


def net(signal):
    if signal.size() != 1 or not signal.is_chunk() or signal.as_chunk().wire is None:
        fail(f"{signal.size()} bits where one net was expected")
    chunk = signal.as_chunk()
    return (chunk.wire.name.str(), chunk.offset)


def bits_of(signal):
    return [signal.extract(i, 1) for i in range(signal.size())]


# one side of the miter: elaborated, flattened, single clock, macros cut at their pins
def build(side, files):
    ys.run_pass(f"read_slang --top {top} {stubs} {files}", design)
    ys.run_pass(f"hierarchy -top {top}", design)
    ys.run_pass("proc", design)
    ys.run_pass("flatten", design)
    ys.run_pass("memory -nomap", design)
    ys.run_pass("memory_map", design)
    ys.run_pass("opt_clean", design)
    module = design.module(ys.IdString("\\" + top))

    # A gate passes the clock edge when ENA or SE was high before it, so each flop behind a gate becomes a flop on
    # the gate's own clock that holds without the enable. A gated clock may drive nothing else.
    gates = {}
    for cell in list(module.cells_.values()):
        if cell.type.str() == GATE_CELL:
            gates[net(port(cell, "GCLK"))] = cell
    moved = 0
    for cell in list(module.cells_.values()):
        if cell.type.str() not in FF_TYPES:
            continue
        gate = gates.get(net(port(cell, "CLK")))
        if gate is None:
            continue
        enable = module.Or(new_name("enable"), port(gate, "ENA"), port(gate, "SE"))
        state = port(cell, "Q")
        held = module.Mux(new_name("hold"), state, port(cell, "D"), enable)
        cell.setPort(ys.IdString("\\D"), held)
        cell.setPort(ys.IdString("\\CLK"), port(gate, "CLK"))
        moved += 1
    for cell in module.cells_.values():
        if cell.type.str() == GATE_CELL:
            continue
        for name, signal in cell.connections().items():
            for bit in bits_of(signal):
                if bit.as_chunk().wire is not None and net(bit) in gates:
                    fail(f"{side}: a gated clock reaches {cell.name.str()} at {name.str()}")
    for gate in gates.values():
        module.remove(gate)
    ys.run_pass("opt_clean", design)

    # The macros leave the design: their read data become inputs of the same name on both sides, and their pins
    # outputs, compared only where the macro reads them.
    macros = 0
    for cell in list(module.cells_.values()):
        if not MACRO_CELL.match(cell.type.str()):
            continue
        path = "macro." + cell.name.str()[1:]
        enable = port(cell, "ce_in")
        write = module.And(new_name("write"), enable, port(cell, "we_in"))
        address = port(cell, "addr_in")
        data = port(cell, "wd_in")
        pins = {
            "ce": enable,
            "we": write,
            "addr": module.And(new_name("addr"), address, ys.SigSpec(bits_of(enable)[0]).repeat(address.size())),
            "wdata": module.And(new_name("wdata"), data, ys.SigSpec(write).repeat(data.size())),
        }
        for pin, signal in pins.items():
            wire = module.addWire(ys.IdString(f"\\{path}.{pin}"), signal.size())
            wire.port_output = True
            module.connect(ys.SigSpec(wire), signal)
        read = port(cell, "rd_out")
        wire = module.addWire(ys.IdString(f"\\{path}.rd_out"), read.size())
        wire.port_input = True
        module.connect(read, ys.SigSpec(wire))
        module.remove(cell)
        macros += 1
    module.fixup_ports()
    ys.run_pass("opt_clean", design)

    clocks = set()
    for cell in module.cells_.values():
        kind = cell.type.str()
        if kind.startswith("$") and ("ff" in kind or "latch" in kind or kind.startswith("$mem")):
            if kind not in FF_TYPES:
                fail(f"{side}: {cell.name.str()} is a {kind}")
            clocks.add(net(port(cell, "CLK")))
        elif not kind.startswith("$"):
            fail(f"{side}: {cell.name.str()} of {kind} is left")
    if len(clocks) != 1:
        fail(f"{side}: flops on {len(clocks)} clocks: {sorted(clocks)}")
    print(f"context_miter: {side}: {moved} gated flops on their clock, {macros} macros cut at the pins")
    ys.run_pass(f"rename {top} {side}", design)
    ys.run_pass(f"design -stash {side}", design)


build("gold", os.environ["MITER_GOLD_FILES"])
build("gate", os.environ["MITER_GATE_FILES"])
ys.run_pass("design -copy-from gold -as gold gold", design)
ys.run_pass("design -copy-from gate -as gate gate", design)
ys.run_pass("miter -equiv -flatten -make_assert gold gate miter", design)
ys.run_pass("hierarchy -top miter", design)
module = design.module(ys.IdString("\\miter"))

first = module.Initstate(new_name("first"))
reset = module.wire(ys.IdString("\\in_" + os.environ.get("MITER_RESET", "core_rst_n")))
if reset is None:
    fail("no reset input")

# Pairs of flops that the mutant should leave equal become one flop, and the mutant's next state is asserted
# equal to the reference's in every step. While those assertions hold the pair cannot part, so a pass proves the
# miter of the two whole designs from one power-up state. Flops named in MITER_LOOSE stay apart, from the same
# power-up value, since both stand for one chip.
gold_bits = {}
flops = [cell for cell in module.cells_.values() if cell.type.str() in FF_TYPES]
for cell in flops:
    for i, bit in enumerate(bits_of(port(cell, "Q"))):
        chunk = bit.as_chunk()
        name = chunk.wire.name.str()[1:]
        if name.startswith("gold."):
            gold_bits[(name[5:], chunk.offset)] = (cell, i)

coupled = 0
apart = []
for cell in flops:
    state = port(cell, "Q")
    names = set()
    partners = []
    for bit in bits_of(state):
        chunk = bit.as_chunk()
        name = chunk.wire.name.str()[1:]
        names.add(name)
        if name.startswith("gate."):
            partners.append(gold_bits.get((name[5:], chunk.offset)))
    if not any(name.startswith("gate.") for name in names):
        continue
    if None in partners:
        fail(f"{sorted(names)[0]} has no partner in the reference")
    gold_state = ys.SigSpec()
    gold_next = ys.SigSpec()
    for other, i in partners:
        gold_state.append(port(other, "Q").extract(i, 1))
        gold_next.append(port(other, "D").extract(i, 1))
    if any(loose.search(name[5:]) for name in names):
        apart.append(f"{sorted(names)[0]} ({state.size()} bits)")
        power_up = module.Eq(new_name("power_up"), state, gold_state)
        later = module.Not(new_name("later"), first)
        module.addAssume(new_name("power_up"), module.Or(new_name("power_up"), power_up, later), ys.SigSpec(ys.State.S1, 1))
        continue
    same = module.Eq(new_name("same"), port(cell, "D"), gold_next)
    module.addAssert(ys.IdString(f"\\next_state.{sorted(names)[0][5:]}.{coupled}"), same, ys.SigSpec(ys.State.S1, 1))
    module.remove(cell)
    module.connect(state, gold_state)
    coupled += 1

# Both sides start in reset, which the top holds for 16 cycles or more; here for the first MITER_RESET_STEPS steps.
# The comparison starts after it: the registers without reset then hold the same unknown value in both designs,
# which the specification leaves unknown to software after power-up.
starting = first
in_power_up = first
for step in range(int(os.environ.get("MITER_RESET_STEPS", "3"))):
    if step > 0:
        delayed = module.addWire(new_name("starting"), 1)
        delayed.attributes[ys.IdString("\\init")] = ys.Const(0, 1)
        module.addFf(new_name("starting"), starting, ys.SigSpec(delayed))
        starting = ys.SigSpec(delayed)
        in_power_up = module.Or(new_name("power_up"), in_power_up, starting)
    module.addAssume(new_name("reset_first"), module.Or(new_name("reset_first"), module.Not(new_name("later"), starting),
                     module.Not(new_name("low"), ys.SigSpec(reset))), ys.SigSpec(ys.State.S1, 1))
# functional mode: with scan_en or test_mode high every clock gate is open, which has no functional outcome
for name in os.environ.get("MITER_HELD_LOW", "scan_en test_mode").split():
    held = module.wire(ys.IdString("\\in_" + name))
    if held is None:
        fail(f"no input {name}")
    module.addAssume(new_name("held_low"), module.Not(new_name("held_low"), ys.SigSpec(held)), ys.SigSpec(ys.State.S1, 1))

if os.environ.get("MITER_FROM_POWER_UP") != "1":
    settled = module.Not(new_name("settled"), in_power_up)
    for cell in list(module.cells_.values()):
        if cell.type.str() == "$assert":
            cell.setPort(ys.IdString("\\EN"), module.And(new_name("settled"), port(cell, "EN"), settled))

# The two designs share the macros' read data, which holds only while their pins agree, from power-up on.
pins = 0
for wire in list(module.wires_.values()):
    name = wire.name.str()[1:]
    if name.startswith("gold.macro.") and name.rsplit(".", 1)[1] in ("ce", "we", "addr", "wdata"):
        other = module.wire(ys.IdString("\\gate." + name[5:]))
        if other is None:
            fail(f"no pin {name[5:]} in the mutant")
        same = module.Eq(new_name("pins"), ys.SigSpec(wire), ys.SigSpec(other))
        module.addAssert(ys.IdString(f"\\macro_pins.{name[11:]}"), same, ys.SigSpec(ys.State.S1, 1))
        pins += 1
if pins == 0:
    fail("no macro pins")

ys.run_pass("opt_clean", design)
with open(os.environ["MITER_OUT"] + ".pairs", "w") as pairs:
    pairs.write(f"coupled flops: {coupled}\nmacro pins compared: {pins}\n")
    for name in apart:
        pairs.write(f"apart: {name}\n")
if not apart:
    fail("every flop is coupled, so the mutated one is not in the miter")
ys.run_pass(f"write_rtlil {os.environ['MITER_OUT']}", design)

# The handles of the cells removed above crash the interpreter's cleanup, so the script stops here, after its
# last file is closed.
print("context_miter: done", flush=True)
os._exit(0)
