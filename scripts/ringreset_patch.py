"""Writes the patch of release 1.3 for the routed 1.2 netlist and checks it against the new netlist."""

import argparse
import copy
import re
import sys

import eco_patch

BUFFER = re.compile(r"sg13g2_buf_\d+$")
LIVE_PINS = [("_060334_", "C"), ("_069572_", "B1")]
NOT_LIVE_PINS = [("_059639_", "B")]


# SIGNALS
# The patched RTL adds two signals that the 1.2 logic reads in place of its own. The handler reads
# live = rst_n & ~mark in place of the core reset, and the node reads the FIFO's full flag ORed with
# the core reset as the ring side sees it. Their values follow from the registers of the new
# netlist, so the nets of 1.2 that they stand in for are found by value.
def register_value(design, value, key):
    for name, (master, pins) in design.instances.items():
        if eco_patch.register_key(name) == key:
            return value(pins["Q"])
    sys.exit(f"ringreset_patch: no register {key} in the new netlist")


def ring_signals(new, new_value, mask):
    def reg(key):
        return register_value(new, new_value, key)

    gray = [reg(f"u_ring.u_request_rd.rd_gray[{bit}]") for bit in range(4)]
    index = [gray[3] ^ gray[2]]
    index.append(index[0] ^ gray[1])
    index.append(index[1] ^ gray[0])

    # Synthesis keeps each mark inverted, since the marks are set by the reset
    marks = [mask ^ reg(f"u_ring.request_void[{entry}]") for entry in range(8)]
    mark = 0
    for entry in range(8):
        term = marks[entry]
        for weight, bit in zip((4, 2, 1), index):
            term &= bit if entry & weight else mask ^ bit
        mark |= term

    write_gray = [reg(f"u_ring.u_request_wr.wr_gray[{bit}]") for bit in range(4)]
    read_seen = [reg(f"u_ring.u_request_wr.u_rd_sync.q[{bit}]") for bit in range(4)]
    full = mask
    for bit in range(4):
        seen = mask ^ read_seen[bit] if bit >= 2 else read_seen[bit]
        full &= mask ^ (write_gray[bit] ^ seen)

    running = reg("u_ring.u_core_reset_view.q")
    return mark, full, running


def reset_root(old):
    """The core's synchronized reset: the output of the bypass behind u_core_reset.released."""
    for name, (master, pins) in old.instances.items():
        if master.startswith("sg13g2_mux2") and pins.get("A0") == "u_core_reset.released":
            return pins["X"]
    sys.exit("ringreset_patch: no bypass mux behind u_core_reset.released in the routed netlist")


def buffer_tree(design, net):
    nets = [net]
    for current in nets:
        for inst, pin in design.loads.get(current, []):
            master, pins = design.instances[inst]
            if BUFFER.match(master):
                nets.append(pins["X"])
    return nets


def data_loads(design, net):
    loads = []
    for current in buffer_tree(design, net):
        for inst, pin in design.loads.get(current, []):
            if not BUFFER.match(design.instances[inst][0]) and pin != "RESET_B":
                loads.append((inst, pin))
    return loads


# PATTERNS
# Even random boundary values almost never meet a wide decode, such as the twelve address bits of the
# handler's register space. Each trial therefore runs under several pattern sets, in which every
# boundary bit is one with a probability of 1/2, 1/16 or 15/16.
BIASES = (None, 4, -4)
RANDOM_VALUES = eco_patch.boundary_values


def biased_values(bias):
    def values(key):
        draws = [RANDOM_VALUES((f"{key[0]}:{index}", key[1])) for index in range(abs(bias))]
        result = draws[0]
        for draw in draws[1:]:
            result = result & draw if bias > 0 else result | draw
        return result
    return values


def under_bias(bias, action):
    if bias is not None:
        eco_patch.boundary_values = biased_values(bias)
    try:
        return action()
    finally:
        eco_patch.boundary_values = RANDOM_VALUES


# SUBSTITUTION
# Each trial drives the chosen pins of the routed netlist from a register whose values are those of
# the new signal, and compares the endpoints that those pins reach with the new netlist.
def substituted(old, mask, substitutions):
    design = copy.copy(old)
    design.instances = dict(old.instances)
    design.driver = dict(old.driver)
    values = {}
    for number, ((inst, pin), value) in enumerate(substitutions):
        master, pins = design.instances[inst]
        pins = dict(pins)
        pins[pin] = f"substitute_{number}"
        design.instances[inst] = (master, pins)
        design.instances[f"substitute_reg_{number}"] = ("sg13g2_dfrbpq_1", {"Q": pins[pin]})
        design.driver[pins[pin]] = (f"substitute_reg_{number}", "Q")
        values[(f"substitute_reg_{number}", "Q")] = value
    return design.simulate(values, mask)


def fanout_points(design, pins, points):
    """The endpoints among points that the given pins of a design reach through gates."""
    seen = set()
    stack = [inst for inst, pin in pins]
    reached = set()
    boundary_pins = {}
    for key, (inst, net) in points.items():
        boundary_pins.setdefault(inst, []).append(key)
    while stack:
        inst = stack.pop()
        if inst in seen:
            continue
        seen.add(inst)
        master, connections = design.instances[inst]
        if design.is_boundary(inst):
            reached.update(boundary_pins.get(inst, []))
            continue
        for pin, net in connections.items():
            if pin in design.library[master]["outputs"]:
                for load, load_pin in design.loads.get(net, []):
                    if design.is_boundary(load):
                        reached.update(key for key in boundary_pins.get(load, []) if key[1] == load_pin)
                    else:
                        stack.append(load)
                if net in design.ports:
                    reached.add(("<port>", net))
    return reached


def differences(old_points, new_points, old_value, new_value, only=None):
    missed = []
    for key, (inst, net) in sorted(new_points.items()):
        if key not in old_points or (only is not None and key not in only):
            continue
        new_net = net if inst != "<port>" else key[1]
        old_net = old_points[key][1] if old_points[key][0] != "<port>" else key[1]
        if new_value(new_net) != old_value(old_net):
            missed.append(key)
    return missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="netlist written from the routed 1.2 database")
    parser.add_argument("new", help="netlist of the patched RTL")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("-o", "--output", required=True, help="Tcl file of the patch")
    args = parser.parse_args()

    library = eco_patch.read_liberty(args.liberty)
    old = eco_patch.Design(args.old, library)
    new = eco_patch.Design(args.new, library)
    mask = (1 << eco_patch.PATTERN_BITS) - 1
    values = {}
    old_value = old.simulate(values, mask)
    new_value = new.simulate(values, mask)
    old_points = old.endpoints()
    new_points = new.endpoints()
    for points in (old_points, new_points):
        for key in [key for key in points if key[0] == "<port>" and key[1].startswith("scan_out")]:
            del points[key]
    changed = differences(old_points, new_points, old_value, new_value)

    # NETS OF 1.2
    mark, full, running = ring_signals(new, new_value, mask)
    reset = reset_root(old)
    live = old_value(reset) & (mask ^ mark)
    not_full = [net for net, driver in sorted(old.driver.items())
                if driver[0] != "<port>" and old_value(net) == mask ^ full]
    if len(not_full) != 1:
        sys.exit(f"ringreset_patch: {len(not_full)} nets of the routed netlist carry the inverted full flag")
    not_full = not_full[0]

    # LOADS
    # Every load of the inverted full flag takes it with the core reset folded in. The core reset
    # reaches the handler's accepted term at two gates and its CTRL write term through an inverter,
    # and those three pins take live, or its complement, in its place. Its other data loads, the
    # error bit of a store read answered in reset among them, keep the reset. The pins are those of
    # the released 1.2 netlist, whose checksum the ECO stage checks, and each must still be where
    # the reset reaches.
    full_loads = data_loads(old, not_full)
    reset_tree = set(buffer_tree(old, reset))
    for inst, pin in LIVE_PINS:
        if old.instances.get(inst, (None, {}))[1].get(pin) not in reset_tree:
            sys.exit(f"ringreset_patch: {inst}/{pin} is not driven by the core reset")
    for inst, pin in NOT_LIVE_PINS:
        net = old.instances.get(inst, (None, {}))[1].get(pin)
        driver = old.driver.get(net, ("<none>", None))[0]
        if driver == "<none>" or not old.instances[driver][0].startswith("sg13g2_inv") \
                or old.instances[driver][1]["A"] not in reset_tree:
            sys.exit(f"ringreset_patch: {inst}/{pin} is not driven by the inverted core reset")

    # CHECK
    # Under each pattern set every endpoint that the rewired pins reach must equal the new netlist's.
    reached = fanout_points(old, full_loads + LIVE_PINS + NOT_LIVE_PINS, old_points)

    def trial(bias):
        def run():
            values = {}
            old_run = old.simulate(values, mask)
            new_run = new.simulate(values, mask)
            mark, full, running = ring_signals(new, new_run, mask)
            live = old_run(reset) & (mask ^ mark)
            patched = substituted(old, mask, [(load, (mask ^ full) & running) for load in full_loads]
                                  + [(load, live) for load in LIVE_PINS]
                                  + [(load, mask ^ live) for load in NOT_LIVE_PINS])
            return differences(old_points, new_points, patched, new_run, reached)
        return run

    for bias in BIASES:
        missed = under_bias(bias, trial(bias))
        if missed:
            sys.exit(f"ringreset_patch: {len(missed)} endpoints differ after the patch, such as {missed[:4]}")
    full_substitutions = [(load, None) for load in full_loads]

    # NEW REGISTERS AND CONES
    known = {}
    for net, (inst, pin) in sorted(old.driver.items()):
        if inst == "<port>" or old.is_boundary(inst) or BUFFER.match(old.instances[inst][0]):
            continue
        known.setdefault(old_value(net), (net, inst, pin))
    cones = eco_patch.Cones(new, new_value, known)
    old_registers = {eco_patch.register_key(name) for name in old.instances}
    registers = []
    register_pins = []
    for name, (master, pins) in sorted(new.instances.items()):
        if eco_patch.register_key(name) in old_registers or not new.is_boundary(name):
            continue
        # The output net keeps the new netlist's name, with a prefix where that is an anonymous one,
        # which the 1.2 netlist may also use.
        output = pins["Q"]
        registers.append((name, master, output if not output.startswith("_") else "ring_eco" + output))
        for pin, net in sorted(pins.items()):
            if pin not in library[master]["outputs"]:
                register_pins.append((eco_patch.register_key(name), pin, cones.reference(net)))
    cells = list(cones.cells)

    # LIVE AND FULL
    # The mark of the head entry is chosen by the index that the read pointer's Gray code gives, and
    # the registers hold the marks inverted. The core reset reaches the handler late, through its
    # buffer tree, so it enters live at the last gate, which is sized up, and not through a
    # three-input gate as synthesis built it: in test mode the reset pin's path through live to
    # the stall register is timed.
    def register(key):
        return ("boundary", key, "Q")

    def gray(bit):
        return register(f"u_ring.u_request_rd.rd_gray[{bit}]")

    def mark(entry):
        return register(f"u_ring.request_void[{entry}]")

    reset_reference = ("net", reset) + old.driver[reset]
    cells += [
        ("eco_cell_index_2", "sg13g2_xor2_1", {"A": gray(3), "B": gray(2), "X": ("new", "eco_index_2")}),
        ("eco_cell_index_1", "sg13g2_xor2_1", {"A": ("new", "eco_index_2"), "B": gray(1), "X": ("new", "eco_index_1")}),
        ("eco_cell_index_0", "sg13g2_xor2_1", {"A": ("new", "eco_index_1"), "B": gray(0), "X": ("new", "eco_index_0")}),
        ("eco_cell_unmarked_low", "sg13g2_mux4_1", {"A0": mark(0), "A1": mark(1), "A2": mark(2), "A3": mark(3),
                                               "S0": ("new", "eco_index_0"), "S1": ("new", "eco_index_1"),
                                               "X": ("new", "eco_unmarked_low")}),
        ("eco_cell_unmarked_high", "sg13g2_mux4_1", {"A0": mark(4), "A1": mark(5), "A2": mark(6), "A3": mark(7),
                                                "S0": ("new", "eco_index_0"), "S1": ("new", "eco_index_1"),
                                                "X": ("new", "eco_unmarked_high")}),
        ("eco_cell_unmarked", "sg13g2_mux2_1", {"A0": ("new", "eco_unmarked_low"), "A1": ("new", "eco_unmarked_high"),
                                           "S": ("new", "eco_index_2"), "X": ("new", "eco_unmarked")}),
        ("eco_cell_live", "sg13g2_and2_2", {"A": reset_reference, "B": ("new", "eco_unmarked"), "X": ("new", "eco_live")}),
        ("eco_cell_not_live", "sg13g2_nand2_2", {"A": reset_reference, "B": ("new", "eco_unmarked"),
                                            "Y": ("new", "eco_not_live")}),
        ("eco_cell_not_full", "sg13g2_and2_1", {"A": ("net", not_full) + old.driver[not_full],
                                           "B": register("u_ring.u_core_reset_view.q"), "X": ("new", "eco_not_full")}),
    ]
    connections = [(load, ("new", "eco_not_full")) for load, value in full_substitutions]
    connections += [(load, ("new", "eco_live")) for load in LIVE_PINS]
    connections += [(load, ("new", "eco_not_live")) for load in NOT_LIVE_PINS]

    # The gates written here must give the values that the check above substituted.
    computed = {}

    def value_of(reference):
        kind = reference[0]
        if kind == "new":
            return computed[reference[1]]
        if kind == "net":
            return old_value(reference[1])
        if kind == "boundary":
            return register_value(new, new_value, reference[1])
        sys.exit(f"ringreset_patch: cannot evaluate {reference}")

    for name, master, pins in cells[len(cones.cells):]:
        cell = library[master]
        inputs = {pin: value_of(reference) for pin, reference in pins.items() if pin in cell["inputs"]}
        for pin, function in cell["outputs"].items():
            expression = eco_patch.compile_function(function)
            computed[pins[pin][1]] = eval(expression, {"MASK": mask, "pins": inputs})
    expected = {"eco_live": live, "eco_not_live": mask ^ live, "eco_not_full": (mask ^ full) & running}
    for net, value in expected.items():
        if computed[net] != value:
            sys.exit(f"ringreset_patch: the gates give {net} wrong")

    # The ECO of 1.1 already named its cells and nets eco_*, so these take a prefix of their own.
    def renamed(reference):
        if reference[0] == "new":
            return ("new", "ring_" + reference[1])
        return reference

    cells = [("ring_" + name, master, {pin: renamed(reference) for pin, reference in pins.items()})
             for name, master, pins in cells]
    register_pins = [(name, pin, renamed(reference)) for name, pin, reference in register_pins]
    connections = [(load, renamed(reference)) for load, reference in connections]
    taken = set(old.instances) | set(old.driver) | set(old.loads)
    clashes = [name for name, master, pins in cells if name in taken]
    clashes += [output for name, master, output in registers if output in taken]
    if clashes:
        sys.exit(f"ringreset_patch: names already in the routed netlist: {clashes}")

    with open(args.output, "w") as handle:
        handle.write("# Generated by scripts/ringreset_patch.py from the routed netlist of 1.2 and the netlist of the patched RTL\n")
        handle.write(f"# {len(registers)} registers added, {len(cells)} gates, {len(connections)} pins of 1.2 rewired\n")
        for name, master, output in registers:
            handle.write(f"eco_register {{{name}}} {master} {{{output}}}\n")
        for name, master, pins in cells:
            references = " ".join(f"{pin} {eco_patch.tcl_ref(reference)}" for pin, reference in sorted(pins.items()))
            handle.write(f"eco_gate {name} {master} {{{references}}}\n")
        for name, pin, reference in register_pins:
            handle.write(f"eco_connect {{{name}}} {pin} {eco_patch.tcl_ref(reference)}\n")
        for (inst, pin), reference in connections:
            handle.write(f"eco_connect {{{inst}}} {pin} {eco_patch.tcl_ref(reference)}\n")
    print(f"ringreset_patch: {len(changed)} endpoints differ before the patch, none of the {len(reached)} "
          f"that the rewired pins reach after it, under {len(BIASES)} pattern sets; "
          f"{len(registers)} registers added, {len(cells)} gates, {len(connections)} pins rewired")
    for inst, pin in [load for load, value in full_substitutions] + LIVE_PINS + NOT_LIVE_PINS:
        print(f"  rewired {inst}/{pin} ({old.instances[inst][0]})")


if __name__ == "__main__":
    main()
