"""Finds the endpoints that the patched RTL changes and writes their cones for the routed database."""

import argparse
import fnmatch
import random
import re
import sys

PATTERN_BITS = 4096
MIN_ONES = 16
BUFFERS = re.compile(r"sg13g2_buf_\d+$")


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        direction = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
                if match and cell is None:
                    cell = {"inputs": set(), "outputs": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)', text)
                if match and cell is not None and pin is None:
                    pin = match.group(2)
                    pin_depth = depth
                    direction = None
                if cell is not None and re.match(r"(ff|latch|clock_gating_integrated_cell|statetable)\b", text):
                    cell["sequential"] = True
                if pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        direction = match.group(1)
                        if direction == "input":
                            cell["inputs"].add(pin)
                        elif direction == "output":
                            cell["outputs"].setdefault(pin, None)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match and direction == "output":
                        cell["outputs"][pin] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over pin values held as integers."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", text.replace(" ", "*").replace("**", "*"))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            return f"(MASK ^ {unary()})"
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(text)
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        return f"pins[{token!r}]"

    def conjunction():
        value = unary()
        while peek() == "*":
            take()
            value = f"({value} & {unary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def disjunction():
        value = exclusive()
        while peek() == "+":
            take()
            value = f"({value} | {exclusive()})"
        return value

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return expression


# NETLIST
def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"eco_patch: no module in {path}")
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("wire", "input", "output", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = clean(bit)
            elif net:
                pins[pin] = clean(net)
        instances[clean(name)] = (master, pins)
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit(f"eco_patch: {path} has assign statements, which this script does not read")
    return ports, instances


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def register_key(name):
    return name.split("$")[0]


# Each boundary's values follow from its name and the seed alone, so runs repeat exactly.
SEED = [1]


def boundary_values(key):
    return random.Random(f"{SEED[0]}:{key[0]}:{key[1]}").getrandbits(PATTERN_BITS)


class Design:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = {}
        self.boundary = {}
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                sys.exit(f"eco_patch: {master} of {name} has no Liberty cell")
            for pin, net in pins.items():
                if pin.split("[")[0] in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("<port>", port)
        self.library = library

    def is_boundary(self, name):
        master = self.instances[name][0]
        cell = self.library[master]
        return cell["sequential"] or not cell["outputs"] or any(f is None for f in cell["outputs"].values())

    def boundary_key(self, net):
        """The key of the boundary that drives a net, or None for a gate output."""
        inst, pin = self.driver.get(net, (None, None))
        if inst is None:
            return ("<undriven>", net)
        if inst == "<port>":
            return ("<port>", pin)
        if self.is_boundary(inst):
            return (register_key(inst), pin)
        return None

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            # Antenna cells have no output and judge nothing
            if not self.is_boundary(name) or not self.library[master]["outputs"]:
                continue
            for pin, net in pins.items():
                if pin.split("[")[0] in self.library[master]["inputs"]:
                    points[(register_key(name), pin)] = (name, net)
        for port, kind in self.ports.items():
            if kind == "output":
                points[("<port>", port)] = ("<port>", port)
        return points

    def simulate(self, values, mask):
        """Net values for the boundary values given by key."""
        nets = {}
        functions = {}
        order = []
        state = {}

        def value_of(net):
            if net in nets:
                return nets[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in nets:
                    stack.pop()
                    continue
                if current in ("1'b0", "1'h0"):
                    nets[current] = 0
                    stack.pop()
                    continue
                if current in ("1'b1", "1'h1"):
                    nets[current] = mask
                    stack.pop()
                    continue
                key = self.boundary_key(current)
                if key is not None:
                    if key not in values:
                        values[key] = boundary_values(key)
                    nets[current] = values[key]
                    stack.pop()
                    continue
                inst, out_pin = self.driver[current]
                master, pins = self.instances[inst]
                cell = self.library[master]
                missing = [pins[p] for p in sorted(cell["inputs"]) if p in pins and pins[p] not in nets]
                if missing:
                    if state.get(current) == "open":
                        sys.exit(f"eco_patch: combinational loop through {current}")
                    state[current] = "open"
                    stack.extend(missing)
                    continue
                pin_values = {p: nets[pins[p]] for p in cell["inputs"] if p in pins}
                for output, function in cell["outputs"].items():
                    expression = functions.get(function)
                    if expression is None:
                        expression = compile(compile_function(function), function, "eval")
                        functions[function] = expression
                    if output in pins:
                        nets[pins[output]] = eval(expression, {"MASK": mask, "pins": pin_values})
                stack.pop()
            return nets[net]

        return value_of


# CONES
class Cones:
    """Gates copied from the new netlist. A net whose values equal those of a gate's output in the
    old netlist is taken from that gate in the database instead, which keeps shared logic such as a
    load enable where it is."""

    def __init__(self, design, value, known):
        self.design = design
        self.value = value
        self.known = known
        self.cells = []
        self.nets_of = {}
        self.count = 0

    def reference(self, net, endpoint=None):
        design = self.design
        while True:
            if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
                return ("const", net[-1])
            key = design.boundary_key(net)
            if key is not None:
                return ("boundary",) + key
            inst, pin = design.driver[net]
            master, pins = design.instances[inst]
            if BUFFERS.match(master):
                net = pins["A"]
                continue
            break
        if net in self.nets_of:
            return ("new", self.nets_of[net])
        values = self.value(net)
        ones = bin(values).count("1")
        if MIN_ONES <= ones <= PATTERN_BITS - MIN_ONES and values in self.known:
            return ("net",) + self.known[values]
        self.count += 1
        name = f"eco_cell_{self.count}"
        new_net = f"eco_net_{self.count}"
        self.nets_of[net] = new_net
        connections = {}
        cell = design.library[master]
        for pin_name, pin_net in pins.items():
            if pin_name in cell["outputs"]:
                connections[pin_name] = ("new", new_net) if pin_net == net else ("open",)
            else:
                connections[pin_name] = self.reference(pin_net)
        self.cells.append((name, master, connections))
        return ("new", new_net)


def tcl_ref(reference):
    return "{" + " ".join(f"{{{part}}}" for part in reference) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="netlist written from the routed database")
    parser.add_argument("new", help="netlist of the patched RTL")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="an input port held constant, such as scan_en=0")
    parser.add_argument("--inserted", action="append", default=[], metavar="PATTERN",
                        help="output ports that the layout adds or rewires, left out of the comparison")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("-o", "--output", required=True, help="Tcl file of the patch")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    SEED[0] = args.seed
    library = read_liberty(args.liberty)
    old = Design(args.old, library)
    new = Design(args.new, library)

    # ENDPOINTS
    mask = (1 << PATTERN_BITS) - 1
    values = {}
    for setting in args.hold:
        port, value = setting.split("=")
        values[("<port>", port)] = mask if value == "1" else 0
    old_value = old.simulate(values, mask)
    new_value = new.simulate(values, mask)
    old_points = old.endpoints()
    new_points = new.endpoints()
    for points in (old_points, new_points):
        for key in list(points):
            if key[0] == "<port>" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.inserted):
                del points[key]
    changed = []
    for key, (inst, net) in sorted(new_points.items()):
        if key not in old_points:
            changed.append(key)
            continue
        net_new = net if inst != "<port>" else key[1]
        net_old = old_points[key][1] if old_points[key][0] != "<port>" else key[1]
        if new_value(net_new) != old_value(net_old):
            changed.append(key)
    # Scan pins exist only in the layout
    removed = sorted(key for key in set(old_points) - set(new_points) if key[1] not in ("SCD", "SCE"))
    outputs = [key for key in changed if key[0] == "<port>"]
    if outputs:
        sys.exit(f"eco_patch: outputs changed: {outputs}")

    # NEW REGISTERS
    old_registers = {register_key(name) for name in old.instances}
    registers = []
    for name, (master, pins) in sorted(new.instances.items()):
        if register_key(name) not in old_registers and new.is_boundary(name):
            registers.append((name, master, pins))

    # CONES
    known = {}
    for net, (inst, pin) in sorted(old.driver.items()):
        if inst == "<port>" or old.is_boundary(inst) or BUFFERS.match(old.instances[inst][0]):
            continue
        known.setdefault(old_value(net), (net, inst, pin))
    cones = Cones(new, new_value, known)
    connections = []
    for key in changed:
        inst, net = new_points[key]
        connections.append((key, cones.reference(net)))
    cells = cones.cells
    register_pins = []
    for name, master, pins in registers:
        for pin, net in pins.items():
            if pin in library[master]["outputs"]:
                continue
            register_pins.append((name, pin))

    with open(args.output, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the routed netlist of 1.0 and the netlist of the patched RTL\n")
        handle.write(f"# {len(changed)} endpoints changed, {len(registers)} registers added, "
                     f"{len(cells)} gates in their cones, {len(removed)} endpoints removed\n")
        for name, master, pins in registers:
            handle.write(f"eco_register {{{name}}} {master}\n")
        for name, master, pins in cells:
            refs = " ".join(f"{pin} {tcl_ref(ref)}" for pin, ref in sorted(pins.items()))
            handle.write(f"eco_gate {name} {master} {{{refs}}}\n")
        for (inst, pin), reference in connections:
            handle.write(f"eco_connect {{{inst}}} {pin} {tcl_ref(reference)}\n")
        for inst, pin in removed:
            handle.write(f"eco_removed {{{inst}}} {pin}\n")
    print(f"eco_patch: {len(changed)} endpoints changed, {len(registers)} registers added, "
          f"{len(cells)} gates, {len(removed)} endpoints removed")
    for key in changed:
        print(f"  changed {key[0]}/{key[1]}")


if __name__ == "__main__":
    main()
