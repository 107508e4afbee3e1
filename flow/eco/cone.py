"""Find the logic that a functional change adds to a synthesized netlist, and write it as ECO commands.

    python3 flow/eco/cone.py --netlist build/fsc_core_b0/synth.v --top fsc_core \
        --start build/fsc_core/6_final.v --module u_scalar.u_f2i_round \
        --replace u_scalar.u_f2i_round.rounded=u_scalar.final_value --port 'sts_word[15]' \
        --out build/fsc_core_b0/eco_cells.tcl

The new logic is everything inside the named kept modules, every register that the start netlist lacks,
and the cones of gates in front of them and of the named output ports, back to registers that both
netlists share. Each --replace moves the start netlist's loads of a register bus over to an output bus of
a kept module. Registers have only an inverted output (QN), so those loads get the complement of the new
bus: the input of an inverter that drives a bit, or else a new inverter.

The output is a Tcl file of calls to eco_free_port, eco_cell, eco_connect, eco_clock and eco_move_loads, which the
layout script defines. A net is given as {new NAME}, {port NAME}, or {cut INSTANCE PIN} for the net on a
pin of a register that both netlists hold.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_shift import OUTPUT_PINS, TraceError, parse_netlist, read_instances  # noqa: E402

REGISTER = re.compile(r"^(DFF|SDF)")
INVERTER = re.compile(r"^INVx")
PREFIX = "eco_b0_"


class ConeError(Exception):
    pass


def read(path):
    modules, pending = parse_netlist(path)
    read_instances(pending, modules)
    return modules


def flatten(modules, top, kept):
    """The top's instances and assigns, with the kept modules' contents under their instance names."""
    cells = {}
    assigns = list(modules[top].assigns)
    inner = {}
    for name, (master, connections) in modules[top].instances.items():
        if master not in modules:
            cells[name] = (master, dict(connections))
            continue
        if name not in kept:
            raise ConeError(f"{name} is a level of its own ({master}) and was not named by --module")
        module = modules[master]
        ports = {}
        for pin, net in connections.items():
            ports[pin] = net

        def outer(net, module=module, ports=ports, name=name):
            if net.startswith("1'b"):
                return net
            if net in ports:
                return ports[net]
            return f"{name}.{net}"

        for cell, (cell_master, cell_connections) in module.instances.items():
            if cell_master in modules:
                raise ConeError(f"{name} holds a further level, {cell}")
            flat = f"{name}.{cell}"
            cells[flat] = (cell_master, {pin: outer(net) for pin, net in cell_connections.items()})
            inner[flat] = name
        assigns.extend((outer(left), outer(right)) for left, right in module.assigns)
    missing = set(kept) - set(inner.values())
    if missing:
        raise ConeError(f"no kept level named {', '.join(sorted(missing))}")
    return cells, assigns, inner


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True, help="the synthesized netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--start", required=True, help="the final netlist of the layout that is changed")
    parser.add_argument("--module", action="append", default=[], help="a kept level whose cells are all new")
    parser.add_argument("--replace", action="append", default=[], help="NEW_BUS=REGISTER_BUS")
    parser.add_argument("--port", action="append", default=[], help="an output port whose cone is new")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        modules = read(args.netlist)
        start = read(args.start)
    except (OSError, TraceError) as error:
        print(f"cone: {error}")
        return 2
    if args.top not in modules or args.top not in start:
        print(f"cone: no module {args.top}")
        return 2

    cells, assigns, inner = flatten(modules, args.top, args.module)
    start_registers = {name for name, (master, _) in start[args.top].instances.items() if REGISTER.match(master)}
    ports = modules[args.top].ports
    if assigns:
        raise ConeError(f"the netlist joins nets by assign ({assigns[0][0]} = {assigns[0][1]}), which the ECO "
                        "does not follow")

    drivers = {}
    loads = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if net.startswith("1'b"):
                continue
            if pin in OUTPUT_PINS:
                if net in drivers:
                    raise ConeError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # new cells: the kept levels, the new registers, then every gate back to a shared register
    new = set(inner)
    new |= {name for name, (master, _) in cells.items() if REGISTER.match(master) and name not in start_registers}
    queue = [net for name in new for pin, net in cells[name][1].items() if pin not in OUTPUT_PINS and pin != "CLK"]
    for port in args.port:
        if ports.get(port.split("[")[0], ("",))[0] != "output":
            raise ConeError(f"{port} is not an output port")
        queue.append(port)
    cuts = {}
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        if net not in drivers:
            if ports.get(net.split("[")[0], ("",))[0] == "input":
                raise ConeError(f"the new logic reads the input port {net} without a register")
            raise ConeError(f"net {net} has no driver")
        name, pin = drivers[net]
        master = cells[name][0]
        if REGISTER.match(master) and name not in new:
            cuts[net] = (name, pin)
            continue
        if name in new and REGISTER.match(master):
            continue
        new.add(name)
        queue.extend(other for other_pin, other in cells[name][1].items() if other_pin not in OUTPUT_PINS)

    # complements of the replacing buses
    moves = []
    dropped = set()
    added = []
    for item in args.replace:
        bus, register_bus = item.split("=")
        level, port = bus.rsplit(".", 1)
        if level not in args.module:
            raise ConeError(f"{bus} is not a port of a kept level")
        connections = modules[args.top].instances[level][1]
        bits = sorted((pin for pin in connections if pin.split("[")[0] == port),
                      key=lambda pin: int(pin.split("[")[1][:-1]) if "[" in pin else 0)
        if not bits:
            raise ConeError(f"{level} has no port {port}")
        for bit in bits:
            net = connections[bit]
            index = bit[len(port):]
            register = f"{register_bus}{index}$_DFF_P_"
            if register not in start_registers:
                raise ConeError(f"the start netlist has no register {register}")
            driver, _ = drivers[net]
            outside = [load for load in loads.get(net, []) if load[0] not in new]
            if INVERTER.match(cells[driver][0]) and all(load[0] not in new for load in loads.get(net, [])):
                complement = cells[driver][1]["A"]
                dropped.add(driver)
            else:
                complement = f"{net}_n"
                inverter = f"{level}.{port}_invert{index.strip('[]')}"
                cells[inverter] = ("INVx1_ASAP7_75t_R", {"A": net, "Y": complement})
                added.append(inverter)
            if not outside:
                raise ConeError(f"{bit} of {level} is read by nothing outside the new logic")
            moves.append((register, complement))
    new = (new - dropped) | set(added)

    def net_reference(net):
        if net.startswith("1'b"):
            raise ConeError(f"a new cell is tied to {net}, which the ECO does not build")
        if net in cuts:
            name, pin = cuts[net]
            return f"{{cut {{{name}}} {pin}}}"
        if net.split("[")[0] in ports:
            if net not in args.port:
                raise ConeError(f"a new cell is on the port {net}, which --port does not name")
            return f"{{port {{{net}}}}}"
        level = net.split(".")[0] + "." + net.split(".")[1] if net.count(".") >= 2 else ""
        if level in args.module:
            return f"{{new {{{net}}}}}"
        return f"{{new {{{PREFIX}{net}}}}}"

    def cell_name(name):
        if name in inner or name in added or (REGISTER.match(cells[name][0]) and name not in start_registers):
            return name
        return PREFIX + name

    lines = [f"eco_free_port {{{port}}}" for port in args.port]
    for name in sorted(new):
        master, _ = cells[name]
        lines.append(f"eco_cell {{{cell_name(name)}}} {master}")
    for name in sorted(new):
        master, connections = cells[name]
        for pin, net in sorted(connections.items()):
            if pin == "CLK" and REGISTER.match(master):
                lines.append(f"eco_clock {{{cell_name(name)}}}")
            else:
                lines.append(f"eco_connect {{{cell_name(name)}}} {pin} {net_reference(net)}")
    for register, complement in moves:
        lines.append(f"eco_move_loads {{{register}}} QN {net_reference(complement)}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    registers = sorted(name for name in new if REGISTER.match(cells[name][0]))
    print(f"cone: {len(new)} new cells, {len(registers)} of them registers ({', '.join(registers)}), "
          f"{len(cuts)} shared registers read, {len(moves)} loads moved, {len(dropped)} inverters left out")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ConeError as error:
        print(f"cone: {error}")
        sys.exit(1)
