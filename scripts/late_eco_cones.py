#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# late_eco_cones.py : changed fan-in cones of a patched netlist
# -----------------------------------------------------------------------------

# Run as: late_eco_cones.py FROZEN_DUMP PATCHED_JSON PATCH_OUT REPORT_OUT
#   [KEPT_PORTS]
# FROZEN_DUMP is the routed database's connectivity as written by
# late_eco.tcl, PATCHED_JSON the resynthesized netlist as written by Yosys.
# Nets of both are named by a structural key from the shared boundary
# (ports, flip-flops, clock gates and macros, matched by name). Buffers are
# transparent, inverter pairs cancel, and the inputs of AND/OR-type gates are
# compared without their order, so equal keys are always equal functions.
# ABC maps unchanged logic differently once the RTL changes, so nets with
# different keys are compared by random simulation and, where that finds no
# difference, proved equal by z3 before the database net is used.
import fnmatch
import json
import random
import re
import subprocess
import sys
from collections import defaultdict

frozen_path, patched_path, patch_path, report_path = sys.argv[1:5]
# Ports that the back end drives itself (scan outputs after stitching).
kept_ports = sys.argv[5].split() if len(sys.argv) > 5 else []

# =============================================================================
# Cell kinds
# =============================================================================

def base_name(master):
    name = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return re.sub(r"x(\d+(p\d+)?f?|p\d+)$", "", name)


BUFFERS = re.compile(r"^(BUF|HB\d)$")
INVERTERS = re.compile(r"^(INV|CKINVDC)$")
TIES = {"TIELO": 0, "TIEHI": 1}
# Gates whose inputs fall into groups named by letter (A1 A2, B1 B2, C),
# symmetric inside a group and between groups.
GROUPED = re.compile(r"^((N?AND|N?OR|XN?OR)\d|MAJI?|(AO|OA|AOI|OAI)\d+)$")
SCAN_PINS = {"SI", "SE"}


def kind(master):
    base = base_name(master)
    if BUFFERS.match(base):
        return "buffer"
    if INVERTERS.match(base):
        return "inverter"
    if base in TIES:
        return "tie"
    if GROUPED.match(base):
        return "gate"
    if re.match(r"^(FA|HA)$", base):
        return "ordered"
    return "boundary"


def unescape(name):
    return name.replace("\\", "")


# =============================================================================
# Netlists
# =============================================================================

class Netlist:
    def __init__(self):
        self.cells = {}       # name -> (master, {pin: net}, {pin: direction})
        self.driver = {}      # net -> (cell or None, pin or port bit)
        self.loads = defaultdict(list)
        self.outputs = {}     # output port bit -> net
        self.constants = {}   # net -> 0 or 1

    def finish(self):
        for name, (master, pins, dirs) in self.cells.items():
            for pin, net in pins.items():
                if dirs[pin] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def read_frozen(path):
    netlist = Netlist()
    netlist.names = {}        # unescaped name -> database name
    netlist.places = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "I":
            _, name, master, x, y = fields
            key = unescape(name)
            netlist.names[key] = name
            netlist.cells[key] = (master, {}, {})
            netlist.places[key] = (int(x), int(y))
        elif fields[0] == "T":
            _, name, pin, direction, net = fields
            master, pins, dirs = netlist.cells[unescape(name)]
            dirs[pin] = direction
            if net:
                pins[pin] = net
        elif fields[0] == "B":
            _, port, direction, net = fields
            if direction == "input":
                netlist.driver[net] = (None, unescape(port))
            else:
                netlist.outputs[unescape(port)] = net
                netlist.loads[net].append((None, unescape(port)))
    netlist.finish()
    return netlist


def read_patched(path):
    design = json.load(open(path))
    modules = design["modules"]
    tops = [name for name, module in modules.items()
            if module.get("attributes", {}).get("top") or len(modules) == 1]
    top = modules[tops[0]]
    netlist = Netlist()
    netlist.net_names = {}

    def net_of(bit):
        if bit in ("0", "1"):
            net = "const" + bit
            netlist.constants[net] = int(bit)
            return net
        if bit == "x" or bit == "z":
            return None
        return bit

    for name, port in top["ports"].items():
        width = len(port["bits"])
        for index, bit in enumerate(port["bits"]):
            bit_name = name if width == 1 else f"{name}[{index}]"
            net = net_of(bit)
            if net is None or net in netlist.constants:
                if port["direction"] == "output":
                    netlist.outputs[bit_name] = net
                continue
            if port["direction"] == "input":
                netlist.driver[net] = (None, bit_name)
            else:
                netlist.outputs[bit_name] = net
                netlist.loads[net].append((None, bit_name))
    for name, wire in top["netnames"].items():
        for bit in wire["bits"]:
            if isinstance(bit, int) and bit not in netlist.net_names:
                netlist.net_names[bit] = name
    for name, cell in top["cells"].items():
        pins = {}
        dirs = {}
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                net = net_of(bit)
                if net is None:
                    continue
                pins[pin_name] = net
                dirs[pin_name] = directions.get(pin, "input")
        netlist.cells[unescape(name)] = (cell["type"], pins, dirs)
    netlist.finish()
    return netlist


frozen = read_frozen(frozen_path)
patched = read_patched(patched_path)

# =============================================================================
# Structural keys
# =============================================================================

keys = {}
key_of = []


def intern(key):
    number = keys.get(key)
    if number is None:
        number = len(key_of)
        keys[key] = number
        key_of.append(key)
    return number


def invert(number):
    key = key_of[number]
    if key[0] == "INV":
        return key[1]
    if key[0] == "CONST":
        return intern(("CONST", 1 - key[1]))
    return intern(("INV", number))


def input_pins(pins, dirs):
    return sorted(pin for pin in pins if dirs[pin] != "output")


def net_keys(netlist):
    """Key of every net, computed from the boundary without recursion."""
    found = {}
    for net, value in netlist.constants.items():
        found[net] = intern(("CONST", value))

    def inputs_of(net):
        cell, pin = netlist.driver.get(net, (None, None))
        if cell is None:
            return []
        master, pins, dirs = netlist.cells[cell]
        what = kind(master)
        if what in ("buffer", "inverter", "gate", "ordered"):
            return [pins[p] for p in input_pins(pins, dirs)]
        return []

    def compute(net):
        cell, pin = netlist.driver.get(net, (None, None))
        if cell is None:
            if pin is None:
                return intern(("UNDRIVEN", net))
            return intern(("PORT", pin))
        master, pins, dirs = netlist.cells[cell]
        what = kind(master)
        if what == "tie":
            return intern(("CONST", TIES[base_name(master)]))
        if what == "boundary":
            return intern(("SOURCE", cell, pin))
        inputs = input_pins(pins, dirs)
        if what == "buffer":
            return found[pins[inputs[0]]]
        if what == "inverter":
            return invert(found[pins[inputs[0]]])
        if what == "ordered":
            return intern((base_name(master), pin, tuple((p, found[pins[p]]) for p in inputs)))
        groups = defaultdict(list)
        for p in inputs:
            groups[re.match(r"[A-Z]+", p).group(0)].append(found[pins[p]])
        shape = tuple(sorted(tuple(sorted(group)) for group in groups.values()))
        return intern((base_name(master), pin, shape))

    for start in list(netlist.driver) + list(netlist.loads):
        if start in found:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in found:
                stack.pop()
                continue
            pending = [n for n in inputs_of(net) if n not in found]
            if pending:
                stack.extend(pending)
                if len(stack) > 10 * (len(netlist.driver) + 10):
                    raise SystemExit(f"combinational loop through {net}")
                continue
            found[net] = compute(net)
            stack.pop()
    return found


frozen_keys = net_keys(frozen)
patched_keys = net_keys(patched)

# One database net for each key: the net of the first cell that is not a
# buffer, never a spare's tie net or a net without a driver.
spare_name = re.compile(r"^spare_(\w+?)_(tie)?(\d+)$")


def is_root(net):
    cell = frozen.driver[net][0]
    return cell is None or kind(frozen.cells[cell][0]) != "buffer"


present = {}
for net, number in frozen_keys.items():
    cell, pin = frozen.driver.get(net, (None, None))
    if cell is None and pin is None:
        continue
    if cell is not None and spare_name.match(cell):
        continue
    if number not in present or (is_root(net) and not is_root(present[number])):
        present[number] = net

# =============================================================================
# Functions of the keys
# =============================================================================

class Values:
    """Bit-parallel simulation, one bit for each pattern."""

    def __init__(self, mask):
        self.mask = mask

    def const(self, value):
        return self.mask if value else 0

    def not_(self, value):
        return ~value & self.mask

    def and_(self, values):
        result = self.mask
        for value in values:
            result &= value
        return result

    def or_(self, values):
        result = 0
        for value in values:
            result |= value
        return result

    def xor_(self, values):
        result = 0
        for value in values:
            result ^= value
        return result


class Terms:
    """SMT-LIB terms over the key names."""

    def const(self, value):
        return "true" if value else "false"

    def not_(self, value):
        return f"(not {value})"

    def and_(self, values):
        return values[0] if len(values) == 1 else f"(and {' '.join(values)})"

    def or_(self, values):
        return values[0] if len(values) == 1 else f"(or {' '.join(values)})"

    def xor_(self, values):
        return values[0] if len(values) == 1 else f"(xor {' '.join(values)})"


def majority(ops, a, b, c):
    return ops.or_([ops.and_([a, b]), ops.and_([a, c]), ops.and_([b, c])])


def key_function(key, ops, operand):
    """The function of a gate key on its operands, None for a source."""
    tag = key[0]
    if tag == "CONST":
        return ops.const(key[1])
    if tag in ("PORT", "SOURCE", "UNDRIVEN"):
        return None
    if tag == "INV":
        return ops.not_(operand(key[1]))
    base, pin, shape = key
    if base in ("FA", "HA"):
        inputs = dict(shape)
        values = [operand(inputs[p]) for p in sorted(inputs)]
        if pin == "SN":
            return ops.not_(ops.xor_(values))
        if base == "HA":
            return ops.not_(ops.and_(values))
        return ops.not_(majority(ops, *values))
    groups = [[operand(number) for number in group] for group in shape]
    flat = [value for group in groups for value in group]
    match = re.match(r"^(N?)(AND|OR)\d$", base)
    if match:
        value = ops.and_(flat) if match.group(2) == "AND" else ops.or_(flat)
        return ops.not_(value) if match.group(1) else value
    if base.startswith("X"):
        value = ops.xor_(flat)
        return ops.not_(value) if base.startswith("XNOR") else value
    if base.startswith("MAJ"):
        value = majority(ops, *flat)
        return ops.not_(value) if base == "MAJI" else value
    match = re.match(r"^(AO|OA)(I?)\d+$", base)
    if match.group(1) == "AO":
        value = ops.or_([ops.and_(group) for group in groups])
    else:
        value = ops.and_([ops.or_(group) for group in groups])
    return ops.not_(value) if match.group(2) else value


# Keys are made from their inputs' keys, so their numbers are in
# topological order. Sources get random patterns, a quarter of them uniform
# and the rest weighted towards 1 or 0 in blocks, so that wide AND and OR
# terms (all-ones detects, say) also toggle.
BLOCK = 256
WEIGHTS = [1, 1, 2, -2, 4, -4, 6, -6]
mask = (1 << (BLOCK * len(WEIGHTS))) - 1
values_ops = Values(mask)
generator = random.Random(7)


def random_source():
    value = 0
    for index, weight in enumerate(WEIGHTS):
        block = generator.getrandbits(BLOCK)
        for _ in range(abs(weight) - 1):
            other = generator.getrandbits(BLOCK)
            block = block | other if weight > 0 else block & other
        value |= block << (index * BLOCK)
    return value


signature = []
for number, key in enumerate(key_of):
    value = key_function(key, values_ops, lambda operand: signature[operand])
    signature.append(random_source() if value is None else value)

by_signature = defaultdict(list)
for number in present:
    by_signature[signature[number]].append(number)

# One z3 process answers every question, with the keys as macros, so each
# check sees only the cones that it names. A key proved equal to a present
# one stands for it in every later definition, as in a fraig sweep, which
# keeps the checks further up the cone small.
PROOF_TIMEOUT_MS = 5000
prover = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
prover.stdin.write(f"(set-option :timeout {PROOF_TIMEOUT_MS})\n")
terms = Terms()
defined = set()
merged = {}
proofs = defaultdict(int)


def operands(key):
    if key[0] == "INV":
        return [key[1]]
    if key[0] in ("CONST", "PORT", "SOURCE", "UNDRIVEN"):
        return []
    if key[0] in ("FA", "HA"):
        return [number for pin, number in key[2]]
    return [number for group in key[2] for number in group]


def define(number):
    lines = []
    stack = [number]
    while stack:
        top = stack[-1]
        if top in defined:
            stack.pop()
            continue
        pending = [merged.get(n, n) for n in operands(key_of[top]) if merged.get(n, n) not in defined]
        if pending:
            stack.extend(pending)
            continue
        term = key_function(key_of[top], terms, lambda operand: f"k{merged.get(operand, operand)}")
        if term is None:
            lines.append(f"(declare-const k{top} Bool)")
        else:
            lines.append(f"(define-fun k{top} () Bool {term})")
        defined.add(top)
        stack.pop()
    if lines:
        prover.stdin.write("\n".join(lines) + "\n")


def proved_equal(first, second):
    first = merged.get(first, first)
    second = merged.get(second, second)
    if first == second:
        return True
    if signature[first] != signature[second]:
        return False
    define(first)
    define(second)
    prover.stdin.write(f"(push 1)(assert (xor k{first} k{second}))(check-sat)(pop 1)\n")
    prover.stdin.flush()
    answer = prover.stdout.readline().strip()
    proofs[answer] += 1
    return answer == "unsat"


def sweep(roots):
    """Match every key in the cones of roots that is not present, inputs first."""
    cone = set()
    stack = list(roots)
    while stack:
        number = stack.pop()
        if number in cone or number in present:
            continue
        cone.add(number)
        stack.extend(operands(key_of[number]))
    for number in sorted(cone):
        for candidate in by_signature.get(signature[number], [])[:4]:
            if proved_equal(number, candidate):
                merged[number] = candidate
                break


# =============================================================================
# Changed end points
# =============================================================================

def endpoints(netlist):
    found = {}
    for name, (master, pins, dirs) in netlist.cells.items():
        if kind(master) != "boundary":
            continue
        for pin, net in pins.items():
            if dirs[pin] == "output" or pin in SCAN_PINS or "clk" in pin.lower():
                continue
            found[(name, pin)] = net
    for port, net in netlist.outputs.items():
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in kept_ports):
            found[(None, port)] = net
    return found


frozen_ends = endpoints(frozen)
patched_ends = endpoints(patched)
sweep(patched_keys[net] for end, net in patched_ends.items()
      if net is not None and end in frozen_ends and patched_keys[net] != frozen_keys.get(frozen_ends[end]))
errors = []
changed = []
for end, net in sorted(patched_ends.items(), key=lambda item: (item[0][0] or "", item[0][1])):
    cell, pin = end
    if cell is not None and spare_name.match(cell):
        continue
    if end not in frozen_ends:
        errors.append(f"end point {cell or 'port'}/{pin} of the patched netlist is not in the database")
        continue
    if net is None:
        continue
    new_key = patched_keys[net]
    old_key = frozen_keys.get(frozen_ends[end])
    if old_key is None or not proved_equal(new_key, old_key):
        changed.append((end, new_key))

missing = sorted({cell for cell, pin in frozen_ends if cell is not None and cell not in patched.cells
                  and not spare_name.match(cell)})

# =============================================================================
# Cone copy
# =============================================================================

# The gate of the patched netlist that defines each key.
defining = {}
for net, number in patched_keys.items():
    cell, pin = patched.driver.get(net, (None, None))
    if cell is None:
        continue
    what = kind(patched.cells[cell][0])
    if what in ("gate", "ordered", "inverter") and number not in defining:
        defining[number] = (cell, pin, net)

new_nets = {}         # key -> new net name
new_cells = []        # [name, master, {pin: (key)}, patched cell]
constant_users = []


def resolve(number):
    """Name of the database net for a key, copying gates where needed."""
    if number in present:
        return present[number]
    if number in new_nets:
        return new_nets[number]
    if number in merged:
        return present[merged[number]]
    key = key_of[number]
    if key[0] == "CONST":
        name = f"eco_tie_{key[1]}"
        new_nets[number] = name
        new_cells.append([f"eco_tie_cell_{key[1]}", "TIEHIx1_ASAP7_75t_L" if key[1] else "TIELOx1_ASAP7_75t_L",
                          {"H" if key[1] else "L": number}, None])
        return name
    if number not in defining:
        raise SystemExit(f"no gate of the patched netlist gives {key}")
    cell, out_pin, net = defining[number]
    master, pins, dirs = patched.cells[cell]
    name = f"eco_net_{len(new_nets)}"
    new_nets[number] = name
    connections = {out_pin: number}
    for pin in input_pins(pins, dirs):
        resolve(patched_keys[pins[pin]])
        connections[pin] = patched_keys[pins[pin]]
    new_cells.append([f"eco_cell_{len(new_cells)}", master, connections, cell])
    return name


rewires = []
for (cell, pin), number in changed:
    target = resolve(number)
    if cell is None:
        errors.append(f"output port {pin} changes, which the ECO does not rewire")
        continue
    # Walk back through buffers that serve this pin alone (hold buffers in
    # front of a flip-flop or macro pin), so that they stay in the path.
    inst, port = frozen.names[cell], pin
    net = frozen.cells[cell][1][pin]
    while True:
        driver, driver_pin = frozen.driver.get(net, (None, None))
        if driver is None or kind(frozen.cells[driver][0]) != "buffer" or len(frozen.loads[net]) != 1:
            break
        master, pins, dirs = frozen.cells[driver]
        input_pin = input_pins(pins, dirs)[0]
        inst, port, net = frozen.names[driver], input_pin, pins[input_pin]
    if net == target:
        continue
    rewires.append((inst, port, net, target, cell, pin))

# =============================================================================
# Units and spares
# =============================================================================

# A copied gate belongs to the units of the flip-flops and macros that its
# cone starts from, by the first part of their names. A gate fed by one
# binning unit lies in its E3 to E4 stage and may take that unit's spares.
def units_of(patched_cell):
    units = set()
    seen = set()
    stack = [patched_cell]
    while stack:
        cell = stack.pop()
        if cell in seen:
            continue
        seen.add(cell)
        master, pins, dirs = patched.cells[cell]
        for pin in input_pins(pins, dirs):
            driver, driver_pin = patched.driver.get(pins[pin], (None, None))
            if driver is None:
                continue
            if kind(patched.cells[driver][0]) == "boundary":
                if "." in driver:
                    units.add(driver.split(".")[0])
            elif kind(patched.cells[driver][0]) != "tie":
                stack.append(driver)
    return units


spare_units = {"u_lat_bin_rd": "bin_rd", "u_lat_bin_wr": "bin_wr"}
free_spares = defaultdict(list)
for name, (master, pins, dirs) in frozen.cells.items():
    match = spare_name.match(name)
    if match and not match.group(2) and kind(master) != "boundary":
        if all(dirs[p] != "output" for p in pins):
            free_spares[(match.group(1), base_name(master))].append(name)
for names in free_spares.values():
    names.sort(key=lambda name: int(spare_name.match(name).group(3)))

taken = []
unit_counts = defaultdict(lambda: [0, 0])
for entry in new_cells:
    name, master, connections, patched_cell = entry
    if patched_cell is None:
        continue
    units = units_of(patched_cell)
    binning = [spare_units[unit] for unit in units if unit in spare_units]
    group = binning[0] if len(binning) == 1 else None
    label = group or ",".join(sorted(units)) or "slice"
    spare = None
    candidates = free_spares[(group, base_name(master))] if group else []
    for index, candidate in enumerate(candidates):
        if sorted(frozen.cells[candidate][2]) == sorted(connections):
            spare = candidates.pop(index)
            break
    if spare:
        entry[0] = frozen.names[spare]
        entry[1] = frozen.cells[spare][0]
        taken.append(spare)
        unit_counts[label][1] += 1
    else:
        unit_counts[label][0] += 1

# =============================================================================
# Patch and report
# =============================================================================

with open(patch_path, "w") as handle:
    for number, name in new_nets.items():
        handle.write(f"N\t{name}\n")
    for entry in new_cells:
        name, master, connections = entry[:3]
        kind_tag = "S" if name.startswith("spare_") else "C"
        pairs = "\t".join(f"{pin}\t{resolve(number)}" for pin, number in sorted(connections.items()))
        handle.write(f"{kind_tag}\t{name}\t{master}\t{pairs}\n")
    for inst, port, old, target, cell, pin in rewires:
        handle.write(f"R\t{inst}\t{port}\t{old}\t{target}\n")

with open(report_path, "w") as handle:
    handle.write(f"{'end points changed':<24}{len(changed):>6}\n")
    handle.write(f"{'pins rewired':<24}{len(rewires):>6}\n")
    handle.write(f"{'gates copied':<24}{len(new_cells):>6}\n")
    handle.write(f"{'spares taken':<24}{len(taken):>6}\n")
    handle.write(f"{'nets added':<24}{len(new_nets):>6}\n")
    handle.write(f"{'nets proved equal':<24}{proofs['unsat']:>6}\n")
    handle.write(f"{'nets proved different':<24}{proofs['sat']:>6}\n")
    handle.write(f"{'proofs undecided':<24}{sum(proofs.values()) - proofs['sat'] - proofs['unsat']:>6}\n")
    handle.write("\ncopied gates by the units that their cones start from:\n")
    handle.write(f"  {'unit':<40}{'new':>6}{'spare':>6}\n")
    for label, (cells, spares) in sorted(unit_counts.items()):
        handle.write(f"  {label:<40}{cells:>6}{spares:>6}\n")
    handle.write("\nchanged end points:\n")
    for (cell, pin), number in changed:
        handle.write(f"  {cell or 'port'}/{pin}\n")
    if missing:
        handle.write("\nflip-flops and macros of the database absent from the patched netlist:\n")
        for cell in missing:
            handle.write(f"  {cell}\n")
    for message in errors:
        handle.write(f"error: {message}\n")

if errors:
    for message in errors[:20]:
        print(f"error: {message}", file=sys.stderr)
    sys.exit(1)
