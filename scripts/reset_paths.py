#!/usr/bin/env python3
"""Finds paths from an asynchronously asserted reset into logic, in a flat synthesized netlist."""
import argparse
import fnmatch
import itertools
import re
import sys
from collections import deque
from pathlib import Path


class CheckError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s{}();,:"\\]+(?:\[[^\]]*\])?|[{}();,:]')


def parse_liberty(text):
    """Nested groups as (type, args, attributes, children)."""
    text = re.sub(r"/\*.*?\*/|\\\n", " ", text, flags=re.S)
    tokens = LIBERTY_TOKEN.findall(text) + [""]
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while tokens[position]:
        token, following = tokens[position], tokens[position + 1]
        if token == "}" and len(stack) > 1:
            stack.pop()
            position += 1
        elif token == ";":
            position += 1
        elif following == ":":
            # The kit's SRAM files leave out some semicolons, so a value is one token.
            stack[-1][2][token] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            end = tokens.index(")", position)
            args = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            position = end + 1
            if tokens[position] == "{":
                stack[-1][3].append((token, args, {}, []))
                stack.append(stack[-1][3][-1])
                position += 1
        else:
            raise CheckError(f"unparsed Liberty text near '{token} {following}'")
    return root


def compile_function(expression):
    """A Liberty function as Python code over the dict v, and the pins that it reads."""
    pieces = []
    for token in re.findall(r"[A-Za-z_]\w*|\S", expression):
        if re.match(r"[A-Za-z_]", token):
            pieces.append(f"v['{token}']")
        elif token in "01()^":
            pieces.append(token)
        elif token in "*&+|!":
            pieces.append({"*": "&", "+": "|", "!": "~"}.get(token, token))
        else:
            raise CheckError(f"unknown operator '{token}' in function {expression}")
    pins = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return compile("(" + " ".join(pieces) + ") & 1", expression, "eval"), pins


class Cell:
    def __init__(self, name, pins, registers, gate):
        self.name = name
        self.inputs = {pin for pin, attributes in pins.items() if attributes.get("direction") == "input"}
        self.outputs = set()
        self.functions = {}      # output pin to (code, pins read)
        self.roles = {}          # input pin to clock, async, data, enable or sram
        for pin, attributes in pins.items():
            if pin in self.inputs:
                if attributes.get("clock") == "true" or "clock_gate_clock_pin" in attributes:
                    self.roles[pin] = "clock"
                elif "clock_gate_enable_pin" in attributes or "clock_gate_test_pin" in attributes:
                    self.roles[pin] = "enable"
            elif attributes.get("direction") in ("output", "inout"):
                self.outputs.add(pin)
                if "function" in attributes and "three_state" not in attributes:
                    code, reads = compile_function(attributes["function"])
                    # Flop outputs read the internal state, which is not a pin.
                    if set(reads) <= self.inputs:
                        self.functions[pin] = (code, reads)
        for kind, attributes in registers:
            for key, role in (("clear", "async"), ("preset", "async"), ("clocked_on", "clock"),
                              ("enable", "clock"), ("next_state", "data"), ("data_in", "data")):
                for pin in re.findall(r"[A-Za-z_]\w*", attributes.get(key, "")):
                    self.roles[pin] = role
        self.sram = name.startswith("RM_IHPSG13_")
        self.sequential = bool(registers) and not self.sram
        self.gate = gate
        if self.sram:
            self.roles.update({pin: "sram" for pin in self.inputs if pin not in self.roles})
        self.combinational = not (self.sequential or self.gate or self.sram)
        self.unknown = None
        if self.combinational and self.outputs - set(self.functions):
            self.unknown = "an output without a function"
        elif not self.combinational and self.inputs - set(self.roles):
            self.unknown = "inputs of no known role"


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(Path(path).read_text())[3]:
            for kind, args, attributes, children in library[3]:
                if kind == "cell":
                    pins = {item[1][0]: item[2] for item in children if item[0] in ("pin", "bus")}
                    registers = [(item[0], item[2]) for item in children if item[0] in ("ff", "latch")]
                    gate = "clock_gating_integrated_cell" in attributes
                    cells[args[0]] = Cell(args[0], pins, registers, gate)
    return cells


# NETLIST
NETLIST_TOKEN = re.compile(r"\\\S+|\d+'[bB][01]+|[A-Za-z_$][\w$]*|\d+|\S")


class Netlist:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
        self.tokens = [token.lstrip("\\") for token in NETLIST_TOKEN.findall(text)] + [""]
        self.position = 0
        self.widths = {}          # bus name to (msb, lsb)
        self.inputs = set()
        self.outputs = set()
        self.instances = {}       # name to (cell name, {pin: net})
        modules = 0
        while self.peek():
            keyword = self.take()
            if keyword == "module":
                modules += 1
                while self.take() != ";":
                    pass
            elif keyword in ("input", "output", "inout", "wire"):
                self.declaration(keyword)
            elif keyword == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    raise CheckError("assign of unequal widths")
                for left, right in zip(target, source):
                    self.instances[f"assign {left}"] = ("=", {"A": right, "X": left})
            elif keyword == "endmodule":
                pass
            elif re.match(r"[A-Za-z_]", keyword):
                self.instance(keyword)
            else:
                raise CheckError(f"unparsed netlist statement starting '{keyword}'")
        if modules != 1:
            raise CheckError(f"{modules} modules, where a flat netlist has one")

    def peek(self):
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if not token or (expected is not None and token != expected):
            raise CheckError(f"unparsed netlist text: '{expected}' expected, '{token}' found")
        self.position += 1
        return token

    def declaration(self, keyword):
        bounds = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            bounds = (msb, int(self.take()))
            self.take("]")
        while True:
            name = self.take()
            if bounds:
                self.widths[name] = bounds
            if keyword == "input":
                self.inputs.update(self.expand(name))
            elif keyword != "wire":
                self.outputs.update(self.expand(name))
            if self.take() == ";":
                return

    def instance(self, cell_name):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression() if self.peek() != ")" else []
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                pins.update((f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits))
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (cell_name, pins)

    def expand(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = self.expression()
            while self.peek() == ",":
                self.take()
                bits += self.expression()
            self.take("}")
            return bits
        if "'" in token:
            return [f"1'b{digit}" for digit in token.split("'")[1][1:]]
        if self.peek() != "[":
            return self.expand(token)
        self.take("[")
        index = self.take()
        self.take("]")
        return [f"{token}[{index}]"]


# DESIGN IN FUNCTIONAL MODE
class Design:
    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None or cell.unknown:
                raise CheckError(f"cell {cell_name} of {name} is unknown" + (f" ({cell.unknown})" if cell else ""))
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell.outputs:
                    self.driver[net] = (name, pin)
                elif base in cell.inputs:
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    raise CheckError(f"{name} connects {pin}, which {cell_name} does not have")

        # CONSTANT PROPAGATION
        self.value = {"1'b0": 0, "1'b1": 1}
        self.value.update(constants)
        self.memo = {}
        pending = deque(netlist.instances)
        while pending:
            name = pending.popleft()
            pins = netlist.instances[name][1]
            if not self.cell(name).combinational:
                continue
            for pin in self.cell(name).functions:
                if pin in pins and pins[pin] not in self.value:
                    constant, reads = self.evaluate(name, pin)
                    if constant is not None:
                        self.value[pins[pin]] = constant
                        pending.extend(load for load, load_pin in self.loads.get(pins[pin], []))

    def cell(self, name):
        return self.cells[self.netlist.instances[name][0]]

    def evaluate(self, name, pin):
        """The output's constant value or None, and the non-constant inputs that it depends on."""
        cell_name, pins = self.netlist.instances[name]
        known = tuple(sorted((input_pin, self.value[net]) for input_pin, net in pins.items() if net in self.value))
        key = (cell_name, pin, known)
        if key not in self.memo:
            code, reads = self.cells[cell_name].functions[pin]
            free = [read for read in reads if read not in dict(known)]
            results = {values: eval(code, {}, {"v": dict(known + tuple(zip(free, values)))})
                       for values in itertools.product((0, 1), repeat=len(free))}
            depends = [read for index, read in enumerate(free)
                       if any(results[values] != results[values[:index] + (1,) + values[index + 1:]]
                              for values in results if values[index] == 0)]
            self.memo[key] = (None if depends else next(iter(results.values())), depends)
        return self.memo[key]

    def forward(self, net):
        """Each load of a net as (cell, pin, output net, logic), with no output net for a sink."""
        for name, pin in self.loads.get(net, []):
            pins = self.netlist.instances[name][1]
            if not self.cell(name).combinational:
                yield name, pin, None, False
                continue
            for output in self.cell(name).functions:
                if output in pins and pins[output] not in self.value:
                    reads = self.evaluate(name, output)[1]
                    if pin in reads:
                        yield name, pin, pins[output], len(reads) > 1

    def pins(self, name, role):
        return [net for pin, net in self.netlist.instances[name][1].items()
                if self.cell(name).roles.get(pin.split("[")[0]) == role and net not in self.value]

    def outputs(self, name):
        return [net for pin, net in self.netlist.instances[name][1].items()
                if pin in self.cell(name).outputs and net not in self.value]

    def upstream(self, net, gates=False):
        """A net traced back through buffers and inverters to a port, a flop or the output of logic."""
        for step in range(10000):
            if net in self.netlist.inputs or net not in self.driver:
                return net
            name, pin = self.driver[net]
            cell = self.cell(name)
            if cell.sequential:
                return name
            if gates and cell.gate and self.pins(name, "clock"):
                net = self.pins(name, "clock")[0]
            elif cell.combinational and len(self.evaluate(name, pin)[1]) == 1:
                net = self.netlist.instances[name][1][self.evaluate(name, pin)[1][0]]
            else:
                return net
        raise CheckError(f"loop of buffers at {net}")


def check(netlist_path, liberty_paths, resets, constants, sync_patterns):
    cells = read_cells(liberty_paths)
    cells["="] = Cell("=", {"A": {"direction": "input"}, "X": {"direction": "output", "function": "A"}}, [], False)
    netlist = Netlist(netlist_path.read_text())
    for port in resets + list(constants):
        if port not in netlist.inputs:
            raise CheckError(f"no input port {port}")
    design = Design(netlist, cells, constants)

    # CLOCKS
    flops = {name for name in netlist.instances if cells[netlist.instances[name][0]].sequential}
    clock = {name: design.upstream(design.pins(name, "clock")[0], gates=True)
             for name in flops if design.pins(name, "clock")}
    untraced = sorted(name for name in clock if clock[name] not in netlist.inputs)
    if untraced:
        raise CheckError(f"{len(untraced)} flops with a clock traced to no input port, {untraced[0]} first")

    # RESET IDENTITY
    # A flop's reset is the port, flop or logic output behind its clear and set pins. While that reset
    # is asserted, so is every reset that it drives through buffers.
    resets_of = {name: {design.upstream(net) for net in design.pins(name, "async")} for name in flops}
    cleared = {name for name in flops if resets_of[name]}
    forced = {}

    def forced_by(name, trail=()):
        if name not in forced:
            found = set(resets_of[name])
            for upper in resets_of[name] & cleared - set(trail):
                found |= forced_by(upper, trail + (name,))
            forced[name] = found
        return forced[name]

    # RESET SOURCES
    # A flop without its own clear that drives clears in another clock domain makes a reset there.
    roots = {port: [port] for port in resets}
    for domain in {clock.get(name) for name in cleared}:
        seen = set()
        queue = deque(net for name in cleared if clock.get(name) == domain for net in design.pins(name, "async"))
        while queue:
            net = queue.popleft()
            if net in seen or net not in design.driver:
                continue
            seen.add(net)
            name, pin = design.driver[net]
            if name in flops and name not in cleared and clock.get(name) != domain:
                roots[name] = design.outputs(name)
            elif design.cell(name).combinational:
                queue.extend(netlist.instances[name][1][read] for read in design.evaluate(name, pin)[1])

    # A flop cleared from a source is a source itself only where it drives clears or sets in turn,
    # as a reset synchronizer does. Other flops cleared at once, such as FIFO pointers, hold state.
    def drives_reset(name):
        seen = set()
        queue = deque(design.outputs(name))
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for reader, pin, output, logic in design.forward(net):
                if output:
                    queue.append(output)
                elif design.cell(reader).roles.get(pin) == "async":
                    return True
        return False

    reached = set()
    seen = set()
    queue = deque(net for nets in roots.values() for net in nets)
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin, output, logic in design.forward(net):
            if output:
                queue.append(output)
            elif name in cleared and design.cell(name).roles.get(pin) == "async" and drives_reset(name):
                reached.add(name)
                queue.extend(design.outputs(name))
    if not reached:
        raise CheckError("no flop is cleared or set from a reset source")
    sources = [(root, nets, frozenset([root])) for root, nets in roots.items()]
    sources += [(name, design.outputs(name), frozenset(resets_of[name])) for name in sorted(reached - set(roots))]

    # PATHS INTO LOGIC
    # A state is a net, the resets that can move it and whether logic lies behind it on the path.
    came_from = {}
    queue = deque()
    for source, nets, label in sources:
        for net in nets:
            if (net, label, False) not in came_from:
                came_from[(net, label, False)] = (None, source)
                queue.append((net, label, False))
    findings = {}
    while queue:
        state = queue.popleft()
        net, label, behind = state
        for name, pin, output, logic in design.forward(net):
            if output:
                following = (output, label, behind or logic)
                if following not in came_from:
                    came_from[following] = (state, name)
                    queue.append(following)
                continue
            role = design.cell(name).roles.get(pin.split("[")[0])
            if role == "async":
                if not behind:
                    continue
                kind = "D"
            elif name in cleared and label <= forced_by(name):
                continue
            elif role == "data" and any(fnmatch.fnmatchcase(name, pattern) for pattern in sync_patterns):
                continue
            else:
                kind = "C"
            findings.setdefault((name, pin, label), (kind, state))

    # REPORT
    lines = []
    for (name, pin, label), (kind, state) in sorted(findings.items(), key=lambda item: (item[1][0] == "C", item[0][:2])):
        steps = []
        while came_from[state][0] is not None:
            state, step = came_from[state]
            steps.append(f"{step} ({netlist.instances[step][0]})")
        source = came_from[state][1]
        lines.append(f"{kind} {source} -> {name}/{pin} ({netlist.instances[name][0]}) "
                     f"through {' > '.join(reversed(steps)) or 'no cell'}")
    counts = [sum(1 for kind, state in findings.values() if kind == letter) for letter in "CD"]
    summary = (f"sources {len(sources)} ({len(roots)} roots, {len(reached)} flops cleared from them), "
               f"findings {len(findings)} (C {counts[0]}, D {counts[1]})")
    return lines, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--liberty", action="append", required=True, help="cell library, repeated")
    parser.add_argument("--reset", action="append", help="asynchronously asserted reset port, repeated")
    parser.add_argument("--constant", action="append", help="PORT=VALUE held in functional mode, repeated")
    parser.add_argument("--sync", action="append", default=[], help="instance pattern of synchronizer stages")
    arguments = parser.parse_args()
    resets = arguments.reset or ["rst_n", "ring_rst_n"]
    constants = {port: int(bit) for port, bit in
                 (item.split("=") for item in arguments.constant or ["test_mode=0", "scan_en=0"])}

    print(f"RESET PATHS {arguments.netlist}")
    try:
        findings, summary = check(arguments.netlist, arguments.liberty, resets, constants, arguments.sync)
    except (CheckError, OSError) as error:
        print(f"FAIL reset paths cannot run: {error}")
        return 1
    for line in findings:
        print(line)
    print(summary)
    if findings:
        print(f"FAIL {len(findings)} reset paths into logic")
        return 1
    print("PASS no reset path into logic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
