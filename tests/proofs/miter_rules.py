import os
import re

from pyosys import libyosys as ys

REFERENCE = "u_reference."
MUTANT = "u_mutant."
STATE_CELLS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch", "$adff", "$adffe", "$aldff", "$aldffe"}

design = ys.yosys_get_design()
ys.run_pass(f"read_slang --no-implicit-memories --top {os.environ['MITER_TOP']} {os.environ.get('MITER_OPTIONS', '')} "
            f"{os.environ['MITER_FILES']}", design)
ys.run_pass(f"hierarchy -check -top {os.environ['MITER_TOP']}", design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)

module = design.top_module()
serial = 0


def new_name():
    global serial
    serial += 1
    return ys.IdString(f"$miter_rule${serial}")


def wire(name):
    found = module.wire(ys.IdString("\\" + name))
    if found is None:
        raise SystemExit(f"miter_rules: no wire {name}")
    return found


# registers on the miter's global_clock step with the solver, so that the core clock toggles in every step
global_clock = ys.SigSpec(wire("global_clock"))
stepped = 0
for cell in list(module.cells_.values()):
    if cell.type.str() == "$dff" and cell.getPort(ys.IdString("\\CLK")) == global_clock:
        data = cell.getPort(ys.IdString("\\D"))
        state = cell.getPort(ys.IdString("\\Q"))
        module.remove(cell)
        module.addFf(new_name(), data, state)
        stepped += 1
if stepped == 0:
    raise SystemExit("miter_rules: nothing runs on global_clock")

# the elaboration ties a variable that nothing assigns to x; a memory model's read word is left free instead
for cell in list(module.cells_.values()):
    if cell.type.str() == "$buf" and cell.getPort(ys.IdString("\\Y")).is_wire():
        if cell.getPort(ys.IdString("\\Y")).as_wire().name.str().endswith(".u_macro.read_word"):
            module.remove(cell)

loose = re.compile(os.environ.get("MITER_LOOSE", "^$"))


def partner(signal):
    chunk = signal.as_chunk()
    name = chunk.wire.name.str()[1:]
    if not name.startswith(REFERENCE):
        return None, name
    other = module.wire(ys.IdString("\\" + MUTANT + name[len(REFERENCE):]))
    if other is None:
        return None, name
    return ys.SigSpec(other, chunk.offset, chunk.width), name[len(REFERENCE):]


# One power-up state for both designs. A pair of registers that the mutant should leave equal becomes one register,
# and the mutant's clock or latch enable is asserted equal to the reference's in every step, and its next state at
# every rising edge: by induction the pair never parts while the assertions hold. Registers the mutant may change stay
# apart.
power_up = module.Initstate(new_name())
always = ys.SigSpec(ys.State.S1, 1)
coupled = []
unpaired = []
left_loose = []
state_cells = {}
for cell in module.cells_.values():
    if cell.type.str().startswith("$mem"):
        raise SystemExit(f"miter_rules: {cell.name.str()} is a memory, which the rules do not pair")
    if cell.type.str() not in STATE_CELLS:
        continue
    if cell.type.str() not in ("$dff", "$dlatch"):
        raise SystemExit(f"miter_rules: {cell.name.str()} is a {cell.type.str()}, which the rules do not pair")
    state = cell.getPort(ys.IdString("\\Q"))
    if not state.is_chunk() or state.as_chunk().wire is None:
        raise SystemExit(f"miter_rules: {cell.name.str()} drives no single wire")
    if not state.as_chunk().wire.name.str().startswith("\\"):
        raise SystemExit(f"miter_rules: {cell.name.str()} drives no named wire")
    chunk = state.as_chunk()
    state_cells[(chunk.wire.name.str()[1:], chunk.offset, chunk.width)] = cell

for (full_name, offset, width), cell in list(state_cells.items()):
    if not full_name.startswith(REFERENCE):
        continue
    state = cell.getPort(ys.IdString("\\Q"))
    other, name = partner(state)
    if other is None:
        unpaired.append(name)
        continue
    other_cell = state_cells.get((MUTANT + name, offset, width))
    if other_cell is None or other_cell.type.str() != cell.type.str():
        raise SystemExit(f"miter_rules: {name} has no register of its kind in the mutant")
    coupled.append(name)
    label = f"{name}[{offset}+:{width}]"
    if loose.search(name):
        left_loose.append(name)
        module.addAssume(new_name(), module.Eq(new_name(), state, other), power_up)
        continue
    if cell.type.str() == "$dff":
        clock = cell.getPort(ys.IdString("\\CLK"))
        module.addAssert(ys.IdString(f"\\clock_equal.{label}"),
                         module.Eq(new_name(), clock, other_cell.getPort(ys.IdString("\\CLK"))), always)
        next_same = module.Eq(new_name(), cell.getPort(ys.IdString("\\D")), other_cell.getPort(ys.IdString("\\D")))
        next_same_before = module.addWire(new_name())
        clock_before = module.addWire(new_name())
        module.addFf(new_name(), next_same, ys.SigSpec(next_same_before))
        module.addFf(new_name(), clock, ys.SigSpec(clock_before))
        rising = module.And(new_name(), module.Not(new_name(), ys.SigSpec(clock_before)), clock)
        module.addAssert(ys.IdString(f"\\next_equal.{label}"), ys.SigSpec(next_same_before),
                         module.And(new_name(), rising, module.Not(new_name(), power_up)))
    else:
        module.addAssert(ys.IdString(f"\\enable_equal.{label}"),
                         module.Eq(new_name(), cell.getPort(ys.IdString("\\EN")), other_cell.getPort(ys.IdString("\\EN"))),
                         always)
        module.addAssert(ys.IdString(f"\\next_equal.{label}"),
                         module.Eq(new_name(), cell.getPort(ys.IdString("\\D")), other_cell.getPort(ys.IdString("\\D"))),
                         cell.getPort(ys.IdString("\\EN")))
    module.remove(other_cell)
    module.connect(other, state)

# Memories: both designs take one free word for an enabled read, which is right where both read one address in one
# cycle and free where one reads alone; reads by both agree on the address, and writes agree from the first edge
# on. A write at the first edge comes from registers that the reset has not yet set, so the contents after it count
# as the power-up contents, which are free in each design.
after_power_up = module.Not(new_name(), power_up)
memories = []
for wire_name in [w.name.str()[1:] for w in module.wires_.values()]:
    if not (wire_name.startswith(REFERENCE) and wire_name.endswith(".u_macro.read_word")):
        continue
    stem = wire_name[len(REFERENCE):-len("read_word")]
    pins = {}
    for side in (REFERENCE, MUTANT):
        pins[side] = {pin: ys.SigSpec(wire(side + stem + pin)) for pin in ("ce_in", "we_in", "addr_in", "wd_in", "read_word")}
    reference = pins[REFERENCE]
    mutant = pins[MUTANT]
    both_read = module.And(new_name(), reference["ce_in"], mutant["ce_in"])
    module.addAssert(ys.IdString("\\read_address_equal." + stem),
                     module.Eq(new_name(), reference["addr_in"], mutant["addr_in"]), both_read)
    module.connect(mutant["read_word"], reference["read_word"])
    reference_write = module.And(new_name(), reference["ce_in"], reference["we_in"])
    mutant_write = module.And(new_name(), mutant["ce_in"], mutant["we_in"])
    reference_later_write = module.And(new_name(), reference_write, after_power_up)
    module.addAssert(ys.IdString("\\write_equal." + stem), module.Eq(new_name(), reference_write, mutant_write),
                     after_power_up)
    module.addAssert(ys.IdString("\\write_address_equal." + stem),
                     module.Eq(new_name(), reference["addr_in"], mutant["addr_in"]), reference_later_write)
    module.addAssert(ys.IdString("\\write_data_equal." + stem),
                     module.Eq(new_name(), reference["wd_in"], mutant["wd_in"]), reference_later_write)
    memories.append(stem.rstrip("."))

# logic that now reads the same registers in both designs is one logic
ys.run_pass("opt_merge", design)
ys.run_pass("opt_expr -keepdc", design)
ys.run_pass("opt_clean", design)
ys.run_pass("setundef -undriven -anyseq", design)
ys.run_pass(f"write_rtlil {os.environ['MITER_OUT']}", design)

with open(os.environ["MITER_OUT"] + ".rules", "w") as rules:
    rules.write(f"registers coupled at power-up: {len(coupled)}\n")
    rules.write(f"register pairs made one: {len(coupled) - len(left_loose)}\n")
    rules.write("registers left free to differ: " + " ".join(left_loose) + "\n")
    rules.write("registers of the reference alone: " + " ".join(unpaired) + "\n")
    rules.write("memories: " + " ".join(memories) + "\n")

# the embedded interpreter can crash as it shuts down, after all is written
os._exit(0)
