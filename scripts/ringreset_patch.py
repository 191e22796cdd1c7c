"""Finds where the ring-side refusal of release 1.3 enters the routed 1.2 netlist and writes its patch."""

import argparse
import copy
import itertools
import re
import sys

import eco_patch

BUFFER = re.compile(r"sg13g2_buf_\d+$")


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


# SUBSTITUTION
# Each trial drives the chosen pins of the routed netlist from a register whose values are those of
# the new signal, and compares every endpoint with the new netlist.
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


def differences(old_points, new_points, old_value, new_value):
    missed = []
    for key, (inst, net) in sorted(new_points.items()):
        if key not in old_points:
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
    not_live = [net for net in sorted(new.driver) if new.driver[net][0] != "<port>" and new_value(net) == mask ^ live]
    if not not_live:
        sys.exit("ringreset_patch: the new netlist has no net that carries the inverted live term")

    # LOADS
    # Every load of the inverted full flag takes it with the core reset folded in. Of the core reset's
    # data loads, the smallest set that makes every endpoint equal takes live instead.
    full_substitutions = [(load, (mask ^ full) & running) for load in data_loads(old, not_full)]
    reset_loads = data_loads(old, reset)
    chosen = None
    trials = 0
    for count in range(len(reset_loads) + 1):
        for loads in itertools.combinations(reset_loads, count):
            trials += 1
            trial = substituted(old, mask, full_substitutions + [(load, live) for load in loads])
            if not differences(old_points, new_points, trial, new_value):
                chosen = loads
                break
        if chosen is not None:
            break
    if chosen is None:
        sys.exit(f"ringreset_patch: no set of the core reset's {len(reset_loads)} data loads gives the new netlist")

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
        registers.append((name, master))
        for pin, net in sorted(pins.items()):
            if pin not in library[master]["outputs"]:
                register_pins.append((eco_patch.register_key(name), pin, cones.reference(net)))
    not_live_reference = cones.reference(not_live[0])
    cells = list(cones.cells)
    cells.append(("eco_live", "sg13g2_inv_1", {"A": not_live_reference, "Y": ("new", "eco_live")}))
    cells.append(("eco_not_full", "sg13g2_and2_1", {
        "A": ("net", not_full) + old.driver[not_full],
        "B": ("boundary", "u_ring.u_core_reset_view.q", "Q"),
        "X": ("new", "eco_not_full"),
    }))
    connections = [(load, ("new", "eco_not_full")) for load, value in full_substitutions]
    connections += [(load, ("new", "eco_live")) for load in chosen]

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
    if clashes:
        sys.exit(f"ringreset_patch: names already in the routed netlist: {clashes}")

    with open(args.output, "w") as handle:
        handle.write("# Generated by scripts/ringreset_patch.py from the routed netlist of 1.2 and the netlist of the patched RTL\n")
        handle.write(f"# {len(registers)} registers added, {len(cells)} gates, {len(connections)} pins of 1.2 rewired\n")
        for name, master in registers:
            handle.write(f"eco_register {{{name}}} {master}\n")
        for name, master, pins in cells:
            references = " ".join(f"{pin} {eco_patch.tcl_ref(reference)}" for pin, reference in sorted(pins.items()))
            handle.write(f"eco_gate {name} {master} {{{references}}}\n")
        for name, pin, reference in register_pins:
            handle.write(f"eco_connect {{{name}}} {pin} {eco_patch.tcl_ref(reference)}\n")
        for (inst, pin), reference in connections:
            handle.write(f"eco_connect {{{inst}}} {pin} {eco_patch.tcl_ref(reference)}\n")
    print(f"ringreset_patch: {len(changed)} endpoints differ before the patch, none after; "
          f"{len(registers)} registers added, {len(cells)} gates, {len(connections)} pins rewired "
          f"({trials} trials)")
    for inst, pin in [load for load, value in full_substitutions] + list(chosen):
        print(f"  rewired {inst}/{pin} ({old.instances[inst][0]})")


if __name__ == "__main__":
    main()
