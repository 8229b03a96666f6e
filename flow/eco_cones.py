# ============================================================================
# eco_cones.py
# Changed logic cones between a routed netlist and a patch
# ============================================================================
#
# usage: eco_cones.py OLD.v NEW.v PLAN.tcl REPORT.txt [--ignore=PATTERN]...
#                     [--feed=REGISTERS=NETS]... LIB...
#
# OLD.v is the routed netlist of the database, NEW.v the synthesized patch.
# Every net of both is simulated over the same random values of the shared
# leaves (input ports, register and macro outputs), and an endpoint (a
# register, clock gate or macro input, an output port) whose value differs
# has changed. The cone of each changed endpoint is taken from NEW.v back to
# the first nets whose values an OLD.v net already has. Matching values are
# a test, not a proof, so the sign-off equivalence check judges the result.
#
# --feed names registers of the database and nets that the patch keeps, one
# for each register, with '*' standing for the same index in both
# ('u_x.dirty[*]_reg=u_x.pick[*]'). A changed endpoint whose database cone,
# with those registers' reads taken from the nets instead, gives the patch's
# value is kept in place: only the reads inside its cone are moved to the
# nets. The rest are copied from the patch as above. Before the plan is
# written, the database with the plan applied is simulated against the patch
# at every endpoint.

import fnmatch
import gzip
import random
import re
import sys

# Five densities of ones per leaf (1/2, 1/8, 7/8, 1/64, 63/64). The first
# plan of the release ECO, at 3,072 values of three densities, matched 17
# cone nets to old nets that differ in rare states, which the sign-off
# equivalence check found.
DENSITIES = ((None, 1), ("and", 3), ("or", 3), ("and", 6), ("or", 6))
SEGMENT = 16384
WIDTH = SEGMENT * len(DENSITIES)
MASK = (1 << WIDTH) - 1


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or \
            "clock_gating_integrated_cell" in body
        pins = {}
        for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
            tail = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
            function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]*)\"", tail, re.S)
            pins[pin.group(2)] = {
                "direction": direction.group(1) if direction else "input",
                "function": function.group(1) if function else None,
            }
        cells[name] = {"sequential": sequential, "pins": pins}


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
    return compile(expression, text, "eval")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def expand(element, vectors):
    element = element.strip()
    constant = re.match(r"^(\d+)'b([01xz]+)$", element)
    if constant:
        bits = constant.group(2).rjust(int(constant.group(1)), "0")
        return [f"1'b{bit}" for bit in bits]
    if element.startswith("\\"):
        return [net_name(element)]
    ranged = re.match(r"^([\w$.]+)\s*\[(\d+):(\d+)\]$", element)
    if ranged:
        high, low = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{ranged.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    if element in vectors:
        high, low = vectors[element]
        step = -1 if high >= low else 1
        return [f"{element}[{bit}]" for bit in range(high, low + step, step)]
    return [re.sub(r"\s+", "", element)]


def split_bits(expression, vectors):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for element in re.findall(r"\\\S+|[^,{}\s][^,{}]*", expression[1:-1]):
            bits.extend(expand(element, vectors))
        return bits
    return expand(expression, vectors)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    instances = {}
    aliases = []
    vectors = {}
    body = re.search(r"^module\s+\S+\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M).group(1)
    statements = [statement.strip() for statement in body.split(";")]
    declarations = []
    for statement in statements:
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if declaration:
            declarations.append(declaration)
            if declaration.group(2):
                for name in declaration.group(5).split(","):
                    vectors[net_name(name)] = (int(declaration.group(3)), int(declaration.group(4)))
    for declaration in declarations:
        if declaration.group(1) == "wire":
            continue
        for port in declaration.group(5).split(","):
            port = net_name(port)
            if declaration.group(2):
                for bit in expand(port, vectors):
                    ports[bit] = declaration.group(1)
            else:
                ports[port] = declaration.group(1)
    for statement in statements:
        if re.match(r"(input|output|inout|wire)\b", statement):
            continue
        assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            left = split_bits(assign.group(1), vectors)
            right = split_bits(assign.group(2), vectors)
            if len(left) != len(right):
                raise SystemExit(f"eco_cones: assignment of unequal widths in {path}: {statement[:80]}")
            aliases.extend(zip(left, right))
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", instance.group(3)):
            pins[pin] = split_bits(expression, vectors)
        instances[net_name(instance.group(2))] = (instance.group(1), pins)
    return ports, instances, aliases


CONSTANT = re.compile(r"^\d+'[bh]([01xz])$")


class Netlist:
    def __init__(self, path, cells, rename=None):
        self.ports, self.instances, aliases = read_netlist(path)
        self.rename = rename or {}
        self.cells = cells
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = right
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                raise SystemExit(f"eco_cones: no Liberty for {master} ({name})")
            for pin, bits in pins.items():
                info = cells[master]["pins"].get(pin)
                if info is None:
                    raise SystemExit(f"eco_cones: {master} has no pin {pin}")
                for position, bit in enumerate(bits):
                    bit = self.resolve(bit)
                    if info["direction"] == "output":
                        self.driver[bit] = (name, pin, position)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, position))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net

    # A leaf is keyed the same way in both netlists
    def leaf_key(self, net):
        if CONSTANT.match(net):
            return "constant:" + CONSTANT.match(net).group(1)
        if net in self.ports and self.ports[net] == "input":
            return "port:" + net
        if net not in self.driver:
            return "undriven:" + net
        name, pin, position = self.driver[net]
        master = self.instances[name][0]
        cell = self.cells[master]
        if cell["sequential"] or cell["pins"][pin]["function"] is None:
            return f"output:{self.rename.get(name, name)}:{pin}:{position}"
        return None


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def leaf_value(key):
    generator = random.Random(key)
    if key == "constant:0":
        return 0
    if key == "constant:1":
        return MASK
    value = 0
    for segment, (combine, count) in enumerate(DENSITIES):
        part = generator.getrandbits(SEGMENT)
        for _ in range(count - 1):
            word = generator.getrandbits(SEGMENT)
            part = part & word if combine == "and" else part | word
        value |= part << (segment * SEGMENT)
    return value


def simulate(netlist, functions, leaf=None):
    """Lazy values of the nets; leaf(net, key) may give a leaf another value"""
    values = {}

    def value(net):
        net = netlist.resolve(net)
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            key = netlist.leaf_key(top)
            if key is not None:
                values[top] = leaf(top, key) if leaf else leaf_value(key)
                stack.pop()
                continue
            name, pin, position = netlist.driver[top]
            master, pins = netlist.instances[name]
            inputs = {}
            pending = []
            for input_pin, bits in pins.items():
                if netlist.cells[master]["pins"][input_pin]["direction"] == "output":
                    continue
                bit = netlist.resolve(bits[0])
                if bit in values:
                    inputs[input_pin] = values[bit]
                else:
                    pending.append(bit)
            if pending:
                if len(stack) > 200000:
                    raise SystemExit("eco_cones: combinational loop")
                stack.extend(pending)
                continue
            inputs["MASK"] = MASK
            values[top] = eval(functions[(master, pin)], {}, inputs) & MASK
            stack.pop()
        return values[net]

    return value


# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

def endpoints(netlist):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if not (cell["sequential"] or any(p["function"] is None and p["direction"] == "output"
                                          for p in cell["pins"].values())):
            continue
        for pin, bits in pins.items():
            if cell["pins"][pin]["direction"] == "output" or pin in ("SE", "SI"):
                continue
            for position, bit in enumerate(bits):
                found[f"{netlist.rename.get(name, name)}:{pin}:{position}"] = bit
    for port, direction in netlist.ports.items():
        if direction == "output":
            found["port:" + port] = port
    return found


def functions_of(cells):
    functions = {}
    for master, cell in cells.items():
        for pin, info in cell["pins"].items():
            if info["direction"] == "output" and info["function"]:
                functions[(master, pin)] = compile_function(info["function"])
    return functions


def registers(netlist):
    return {name for name, (master, _) in netlist.instances.items()
            if netlist.cells[master]["sequential"] and master.startswith(("DFF", "SDF"))}


# ----------------------------------------------------------------------------
# Database cones fed from nets of the patch
# ----------------------------------------------------------------------------

def feed_leaves(old, new, new_value, feeds):
    """Old register output nets, each with the value that the patch's net
    gives it (inverted for QN), and the patch's net"""
    leaves = {}
    old_registers = sorted(registers(old))
    for feed in feeds:
        register_pattern, net_pattern = feed.split("=", 1)
        expression = re.compile("^" + re.escape(register_pattern).replace(r"\*", "(.+?)") + "$")
        found = 0
        for name in old_registers:
            match = expression.match(name)
            if not match:
                continue
            net = new.resolve(net_pattern.replace("*", match.group(1)))
            if net not in new.driver:
                raise SystemExit(f"eco_cones: --feed {feed}: the patch has no net {net} for {name}")
            master, pins = old.instances[name]
            for pin in ("Q", "QN"):
                if pins.get(pin):
                    leaf = old.resolve(pins[pin][0])
                    value = new_value(net) if pin == "Q" else new_value(net) ^ MASK
                    leaves[leaf] = (value, net, pin == "QN")
            found += 1
        if found == 0:
            raise SystemExit(f"eco_cones: --feed {feed} matches no register of the database")
    return leaves


def fed_simulation(old, functions, leaves):
    """Values of the database's nets with the fed registers read as the
    patch's nets"""
    def leaf(net, key):
        return leaves[net][0] if net in leaves else leaf_value(key)

    def inputs_of(net):
        name, pin, _ = old.driver[net]
        master, pins = old.instances[name]
        return master, pin, [(p, old.resolve(bits[0])) for p, bits in pins.items()
                             if old.cells[master]["pins"][p]["direction"] != "output"]

    return simulate(old, functions, leaf), inputs_of


def combinational_cone(old, nets):
    cone = set()
    stack = [old.resolve(net) for net in nets]
    while stack:
        net = stack.pop()
        if net in cone or old.leaf_key(net) is not None:
            continue
        cone.add(net)
        name, _, _ = old.driver[net]
        master, pins = old.instances[name]
        for pin, bits in pins.items():
            if old.cells[master]["pins"][pin]["direction"] != "output":
                stack.append(old.resolve(bits[0]))
    return cone


# ----------------------------------------------------------------------------
# The database with the plan applied
# ----------------------------------------------------------------------------

class Applied(Netlist):
    """OLD.v with the plan's cells, connections and sweep applied"""

    def __init__(self, old, cells, new_cells, pin_refs, flop_refs, endpoint_refs, dead):
        self.cells = cells
        self.rename = {}
        self.alias = dict(old.alias)
        self.ports = dict(old.ports)
        self.instances = {name: (master, {pin: list(bits) for pin, bits in pins.items()})
                          for name, (master, pins) in old.instances.items() if name not in dead}

        def net_of(ref):
            return ref[1] if ref[0] == "new" else ref[1]

        for name, master in new_cells:
            self.instances[name] = (master, {})
        for cell, pin, ref in pin_refs:
            self.instances[cell][1][pin] = [net_of(ref)]
        for name, master, d_ref, clock_ref, output in flop_refs:
            self.instances[name] = (master, {"D": [net_of(d_ref)], "CLK": [net_of(clock_ref)], "QN": [output]})
        for key, ref in endpoint_refs:
            if key.startswith("port:"):
                port = old.resolve(key[5:])
                buffer, _, _ = old.driver[port]
                self.instances[buffer][1]["A"] = [net_of(ref)]
            else:
                name, pin, _ = key.split(":")
                self.instances[name][1][pin] = [net_of(ref)]
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                info = cells[master]["pins"][pin]
                for position, bit in enumerate(bits):
                    bit = self.resolve(bit)
                    if info["direction"] == "output":
                        if bit in self.driver:
                            raise SystemExit(f"eco_cones: the plan drives {bit} twice")
                        self.driver[bit] = (name, pin, position)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, position))


def main():
    old_path, new_path, plan_path, report_path = sys.argv[1:5]
    ignored = [arg[len("--ignore="):] for arg in sys.argv[5:] if arg.startswith("--ignore=")]
    cells = {}
    for path in sys.argv[5:]:
        if not path.startswith("--"):
            read_liberty(path, cells)
    functions = functions_of(cells)

    old = Netlist(old_path, cells)
    new = Netlist(new_path, cells)

    # Registers that synthesis named after another net they drive are paired
    # by next-state value and clock
    old_registers = registers(old)
    new_registers = registers(new)
    rename = {}
    for attempt in range(3):
        new.rename = dict(rename)
        old_value = simulate(old, functions)
        new_value = simulate(new, functions)
        unmatched_old = {}
        for name in old_registers - set(rename.values()) - new_registers:
            pins = old.instances[name][1]
            unmatched_old.setdefault((old_value(pins["D"][0]), old_value(pins["CLK"][0])), []).append(name)
        added = 0
        for name in sorted(new_registers - old_registers - set(rename)):
            pins = new.instances[name][1]
            key = (new_value(pins["D"][0]), new_value(pins["CLK"][0]))
            if len(unmatched_old.get(key, [])) == 1:
                rename[name] = unmatched_old[key][0]
                added += 1
        if added == 0:
            break
    new.rename = dict(rename)
    old_value = simulate(old, functions)
    new_value = simulate(new, functions)

    new_only = sorted(new_registers - old_registers - set(rename))
    old_only = sorted(old_registers - new_registers - set(rename.values()))

    # Endpoints whose value differs
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    changed = []
    for key in sorted(new_ends):
        if key.split(":")[0] in new_only or any(fnmatch.fnmatchcase(key, p) for p in ignored):
            continue
        if key not in old_ends:
            raise SystemExit(f"eco_cones: endpoint {key} of the patch is not in the database")
        if new_value(new_ends[key]) != old_value(old_ends[key]):
            changed.append(key)
    missing = sorted(set(old_ends) - set(new_ends) - {k for k in old_ends if k.split(":")[0] in old_only})
    if missing:
        raise SystemExit(f"eco_cones: endpoints of the database missing in the patch: {missing[:5]}")

    # Endpoints kept in place: their database cone, with the fed registers
    # read as the patch's nets, already gives the patch's value
    feeds = [arg[len("--feed="):] for arg in sys.argv[5:] if arg.startswith("--feed=")]
    realized = []
    rewired = []
    fed_cone = set()
    altered = set()
    if feeds:
        leaves = feed_leaves(old, new, new_value, feeds)
        fed_value, inputs_of = fed_simulation(old, functions, leaves)
        realized = [key for key in changed if fed_value(old_ends[key]) == new_value(new_ends[key])]
        fed_cone = combinational_cone(old, [old_ends[key] for key in realized])
        altered = {net for net in fed_cone if fed_value(net) != old_value(net)}
        # A cell reads the patch's net where its value changes, or where it
        # reads a changed net; the others give the database's value either way
        for net in sorted(fed_cone):
            _, _, inputs = inputs_of(net)
            if net in altered or any(bit in altered for _, bit in inputs):
                for pin, bit in inputs:
                    if bit in leaves:
                        rewired.append((old.driver[net][0], pin, bit))

    copied = [key for key in changed if key not in realized]

    # Nets that come to depend on the patch's nets are no match for the
    # cells that compute those nets, since that would close a loop; the
    # other copies may read them
    rewired_cells = {name for name, _, _ in rewired}
    dependent = set()
    changed_deps = True
    while changed_deps:
        changed_deps = False
        for net in fed_cone:
            if net in dependent:
                continue
            name = old.driver[net][0]
            if name in rewired_cells or any(bit in dependent for _, bit in inputs_of(net)[2]):
                dependent.add(net)
                changed_deps = True

    # Old nets by the value that they carry once the plan is applied, to stop
    # each cone at logic the database has
    independent_by_value = {}
    by_value = {}
    for net in sorted(set(old.driver) | {p for p, d in old.ports.items() if d == "input"}):
        if net in fed_cone:
            by_value.setdefault(fed_value(net), []).append(net)
        else:
            by_value.setdefault(old_value(net), []).append(net)
        if net not in dependent:
            independent_by_value.setdefault(old_value(net), []).append(net)
    matches = independent_by_value

    cone = []
    cone_names = {}
    new_nets = {}
    pin_refs = []
    inverters = []

    def new_cell_name():
        return f"eco1_cell_{len(cone) + len(inverters)}"

    def reference(net):
        net = new.resolve(net)
        found = matches.get(new_value(net))
        if found:
            return ["old"] + found
        if net in new_nets:
            return ["new", new_nets[net]]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: {net} has no driver and no match in the database")
        name, pin, _ = driver
        new_nets[net] = f"eco1_net_{len(new_nets)}"
        if name in new_only:
            return ["new", new_nets[net]]
        master, pins = new.instances[name]
        if new.cells[master]["sequential"] or new.cells[master]["pins"][pin]["function"] is None:
            raise SystemExit(f"eco_cones: {net} is driven by {name} ({master}), which the database lacks")
        if name not in cone_names:
            cone_names[name] = new_cell_name()
            cone.append(name)
            for other_pin, bits in pins.items():
                if new.cells[master]["pins"][other_pin]["direction"] == "output":
                    if bits:
                        output = new.resolve(bits[0])
                        new_nets.setdefault(output, f"eco1_net_{len(new_nets)}")
                        pin_refs.append((cone_names[name], other_pin, ["new", new_nets[output]]))
                    continue
                pin_refs.append((cone_names[name], other_pin, reference(bits[0])))
        return ["new", new_nets[net]]

    # A read of a fed register's QN takes a net of the patch with the
    # inverted value, or an inverter on the patch's net
    new_by_value = {}
    if rewired:
        for net in sorted(new.driver):
            new_by_value.setdefault(new_value(net), net)
    fed_refs = {}
    endpoint_refs = []
    for name, pin, leaf in rewired:
        if leaf not in fed_refs:
            value, net, inverted = leaves[leaf]
            if value in new_by_value:
                fed_refs[leaf] = reference(new_by_value[value])
            elif value in independent_by_value:
                fed_refs[leaf] = ["old"] + independent_by_value[value]
            else:
                source = reference(net)
                cell = new_cell_name()
                output = f"eco1_net_{len(new_nets)}"
                new_nets[f"{net} inverted"] = output
                inverters.append((cell, "INVx1_ASAP7_75t_R", f"{net} inverted"))
                pin_refs.append((cell, "A", source))
                pin_refs.append((cell, "Y", ["new", output]))
                fed_refs[leaf] = ["new", output]
        endpoint_refs.append((f"{name}:{pin}:0", fed_refs[leaf]))

    # Every cell that the feeds need is made; the other cones may read the
    # nets that the feeds change
    matches = by_value
    endpoint_refs = [(key, reference(new_ends[key])) for key in copied] + endpoint_refs
    flop_refs = []
    for name in new_only:
        master, pins = new.instances[name]
        match = re.match(r"^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            raise SystemExit(f"eco_cones: new register {name} is a {master}, which has no scan twin")
        scan_master = f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}"
        output = new.resolve(pins["QN"][0])
        new_nets.setdefault(output, f"eco1_net_{len(new_nets)}")
        flop_refs.append((name, scan_master, reference(pins["D"][0]), reference(pins["CLK"][0]),
                          new_nets[output]))

    # Cells of the database that the plan leaves without a load, as the
    # stage's sweep will find them; every old net that the plan reads stays
    read_nets = set()
    for ref in [r for _, _, r in pin_refs] + [r for _, r in endpoint_refs] + \
            [r for f in flop_refs for r in (f[2], f[3])]:
        if ref[0] == "old":
            read_nets.update(ref[1:])
    moved = {}
    for key, _ in endpoint_refs:
        if key.startswith("port:"):
            net = old.resolve(key[5:])
            name, _, _ = old.driver[net]
            moved[(name, "A")] = True
        else:
            name, pin, _ = key.split(":")
            moved[(name, pin)] = True
    dead = set()
    swept = []
    for name, pin in moved:
        swept.append(old.resolve(old.instances[name][1][pin][0]))
    while swept:
        net = swept.pop()
        if net in read_nets or (net in old.ports):
            continue
        if any((load, pin) not in moved and load not in dead for load, pin, _ in old.loads.get(net, [])):
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] in dead:
            continue
        master, pins = old.instances[driver[0]]
        if old.cells[master]["sequential"] or old.cells[master]["pins"][driver[1]]["function"] is None \
                or master.startswith("TIE"):
            continue
        dead.add(driver[0])
        for pin, bits in pins.items():
            if old.cells[master]["pins"][pin]["direction"] != "output":
                swept.extend(old.resolve(bit) for bit in bits)

    # A net whose value the feed changes may feed only its own cone, the
    # moved pins and swept cells
    cone_cells = {old.driver[net][0] for net in fed_cone}
    for net in sorted(altered):
        for load, pin, _ in old.loads.get(net, []):
            if load in cone_cells or load in dead or (load, pin) in moved \
                    or f"{load}:{pin}:0" in realized:
                continue
            raise SystemExit(f"eco_cones: {net}, changed by the feed, also drives {load}/{pin} outside "
                             f"the kept cones, which would need a copy")

    # The database with the plan applied, simulated against the patch at
    # every endpoint
    applied = Applied(old, cells, [(cone_names[name], new.instances[name][0]) for name in cone]
                      + [(cell, master) for cell, master, _ in inverters],
                      pin_refs, flop_refs, endpoint_refs, dead)
    applied_value = simulate(applied, functions)
    applied_ends = endpoints(applied)
    compared = 0
    differ = []
    for key in sorted(new_ends):
        if any(fnmatch.fnmatchcase(key, p) for p in ignored):
            continue
        if key not in applied_ends:
            raise SystemExit(f"eco_cones: endpoint {key} of the patch is missing once the plan is applied")
        compared += 1
        if applied_value(applied_ends[key]) != new_value(new_ends[key]):
            differ.append(key)
    if differ:
        raise SystemExit(f"eco_cones: with the plan applied, {len(differ)} endpoints differ from the patch: "
                         f"{differ[:5]}")

    # Plan
    with open(plan_path, "w") as handle:
        handle.write("# Generated by flow/eco_cones.py from\n")
        handle.write(f"#   {old_path} (database)\n#   {new_path} (patch)\n")
        handle.write("set eco_nets {" + " ".join(sorted(set(new_nets.values()), key=lambda n: int(n.split('_')[-1]))) + "}\n")
        handle.write("set eco_cells {\n")
        for name in cone:
            handle.write(f"    {{{cone_names[name]} {new.instances[name][0]} {{{name}}}}}\n")
        for cell, master, source in inverters:
            handle.write(f"    {{{cell} {master} {{{source}}}}}\n")
        handle.write("}\nset eco_pins {\n")
        for cell, pin, ref in pin_refs:
            handle.write(f"    {{{cell} {pin} {{{' '.join(ref)}}}}}\n")
        handle.write("}\nset eco_flops {\n")
        for name, master, d, clock, output in flop_refs:
            handle.write(f"    {{{{{name}}} {master} {{{' '.join(d)}}} {{{' '.join(clock)}}} {output}}}\n")
        handle.write("}\nset eco_endpoints {\n")
        for key, ref in endpoint_refs:
            handle.write(f"    {{{{{key}}} {{{' '.join(ref)}}}}}\n")
        handle.write("}\n")

    with open(report_path, "w") as handle:
        handle.write(f"registers paired by next state: {len(rename)}\n")
        for name, partner in sorted(rename.items()):
            handle.write(f"  {name} = {partner}\n")
        handle.write(f"new registers: {len(new_only)}\n")
        for name in new_only:
            handle.write(f"  {name}\n")
        handle.write(f"registers of the database left out of the patch: {len(old_only)}\n")
        for name in old_only:
            handle.write(f"  {name}\n")
        handle.write(f"changed endpoints: {len(changed)}\n")
        for key in changed:
            handle.write(f"  {key}{'  (kept, fed)' if key in realized else ''}\n")
        handle.write(f"endpoints kept in place, their cones fed from the patch: {len(realized)}\n")
        for feed in feeds:
            handle.write(f"  feed {feed}\n")
        handle.write(f"database cells whose value the feed changes: {len(altered)}\n")
        handle.write(f"reads moved to the patch's nets: {len(rewired)}\n")
        handle.write(f"inverters added for QN reads: {len(inverters)}\n")
        handle.write(f"database cells left without a load: {len(dead)}\n")
        handle.write(f"plan applied to the database: {compared} endpoints equal to the patch's "
                     f"at {WIDTH} values\n")
        handle.write(f"cone cells: {len(cone)}\n")
        counts = {}
        for name in cone:
            counts[new.instances[name][0]] = counts.get(new.instances[name][0], 0) + 1
        for master, count in sorted(counts.items()):
            handle.write(f"  {master:28s} {count}\n")
    if old_only:
        raise SystemExit(f"eco_cones: {len(old_only)} registers of the database are not in the patch "
                         f"and have no partner, see {report_path}")


if __name__ == "__main__":
    main()
