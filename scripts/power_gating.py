"""Share of flops behind a clock gate and their clock duty, from a routed netlist and its gate-level activity."""

import argparse
import re
import sys

from scan_shift import TraceError, parse_netlist, read_instances


FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SRAM_CLOCK_PINS = {"clk", "rclk", "wclk"}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_netlist(path, top):
    """Return the top module's input ports and its instances as {name: (cell, {pin: [nets]})}."""
    modules, pending = parse_netlist(path)
    if top not in modules:
        raise TraceError(f"{path} holds no module {top}")
    read_instances([(module, statement) for module, statement in pending if module.name == top], modules)
    module = modules[top]
    inputs = {name for name, (direction, _, _) in module.ports.items() if direction == "input"}
    instances = {}
    for name, (cell, connections) in module.instances.items():
        pins = {}
        for pin, net in connections.items():
            pins.setdefault(pin.split("[")[0], []).append(None if net.startswith("1'b") else net)
        instances[name] = (cell, pins)
    return inputs, instances


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line in handle:
            found = ACTIVITY.match(line.rstrip("\n"))
            if found:
                name = re.sub(r"\\(.)", r"\1", found.group(1))
                activity[name] = (float(found.group(2)), float(found.group(3)))
    return activity


def output_pins(cell):
    if GATE.match(cell):
        return ["GCLK"]
    if FLOP.match(cell):
        return ["Q", "QN"]
    return ["Y", "CON", "SN", "H", "L"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="fsc_core")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--activity", required=True, help="the sign-off's activity annotation of the run")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--run", required=True, help="the command that made the table, named in it")
    parser.add_argument("--out", required=True, help="summary to write (tab-separated)")
    parser.add_argument("--gates", required=True, help="table of the gates to write (tab-separated)")
    arguments = parser.parse_args()

    failures = []
    try:
        inputs, instances = read_netlist(arguments.netlist, arguments.top)
        activity = read_activity(arguments.activity)
    except (OSError, IndexError, TraceError) as error:
        print(f"FAIL  input: {error or 'the netlist ends inside a module'}")
        return 1

    if arguments.clock not in inputs:
        failures.append((arguments.clock, f"not an input of {arguments.top}"))
    if arguments.clock not in activity or activity[arguments.clock][0] <= 0:
        failures.append((arguments.clock, "no toggle density in the activity"))

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in output_pins(cell):
            for net in pins.get(pin, []):
                if net is not None:
                    drivers[net] = name

    # from a clock pin back to the clock port: the gates on the way, innermost first
    def trace(net):
        gates = []
        inverted = False
        seen = set()
        while net != arguments.clock:
            if net is None or net in seen or net not in drivers:
                return None, f"reaches {net}, which is neither the clock port nor driven by a cell"
            seen.add(net)
            source = drivers[net]
            cell, pins = instances[source]
            if GATE.match(cell):
                gates.append(source)
                net = (pins.get("CLK") or [None])[0]
            elif BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = (pins.get("A") or [None])[0]
            else:
                return None, f"reaches {source} ({cell}), which is neither a buffer, an inverter nor a clock gate"
        return (gates, inverted), None

    flops = {}
    gate_flops = {}
    gate_srams = {}
    for name, (cell, pins) in sorted(instances.items()):
        if FLOP.match(cell):
            result, problem = trace((pins.get("CLK") or [None])[0])
            if problem:
                failures.append((name, f"clock pin {problem}"))
                continue
            flops[name] = result
            if result[0]:
                gate_flops.setdefault(result[0][0], []).append(name)
        elif not GATE.match(cell):
            for pin in sorted(SRAM_CLOCK_PINS & set(pins)):
                result, problem = trace((pins[pin] or [None])[0])
                if problem:
                    failures.append((f"{name}.{pin}", problem))
                elif result[0]:
                    gate_srams.setdefault(result[0][0], []).append(f"{name}.{pin}")

    if not flops and not failures:
        failures.append(("flops", f"{arguments.netlist} holds no flop"))

    clock_density = activity.get(arguments.clock, (0.0, 0.0))[0]
    gates = sorted(set(gate_flops) | set(gate_srams))
    duty = {}
    for gate in gates:
        pin = f"{gate}.GCLK"
        if pin not in activity:
            failures.append((gate, f"no activity on {pin}"))
        elif clock_density > 0:
            duty[gate] = activity[pin][0] / clock_density

    # A flop's own clock pin must toggle as its gate's output or the port does, or the trace is wrong.
    for name, (path, _) in flops.items():
        pin = f"{name}.CLK"
        expected = activity.get(f"{path[0]}.GCLK" if path else arguments.clock, (None,))[0]
        if pin not in activity:
            failures.append((name, f"no activity on {pin}"))
        elif expected is not None and abs(activity[pin][0] - expected) > 1e-6 * max(expected, 1.0):
            failures.append((name, f"clock density {activity[pin][0]:g} differs from its source's {expected:g}"))

    if failures:
        for name, reason in failures:
            print(f"FAIL  {name}: {reason}")
        print(f"power gating: {arguments.netlist} gives no figure")
        return 1

    total = len(flops)
    gated = sum(len(names) for names in gate_flops.values())
    inverted = sum(1 for _, flipped in flops.values() if flipped)
    mean_duty = (total - gated + sum(duty[gate] * len(names) for gate, names in gate_flops.items())) / total
    gated_duty = sum(duty[gate] * len(names) for gate, names in gate_flops.items()) / gated if gated else 0.0

    summary = [
        ("flops", str(total)),
        ("free_running", str(total - gated)),
        ("gated", str(gated)),
        ("share_gated", f"{gated / total:.3f}"),
        ("mean_clock_duty_gated", f"{gated_duty:.3f}"),
        ("mean_clock_duty_all", f"{mean_duty:.3f}"),
        ("clock_gates", str(len(gates))),
        ("inverted_clock_flops", str(inverted)),
    ]
    source = (f"# generated by scripts/power_gating.py from {arguments.netlist} and the clock duty in "
              f"{arguments.activity}, made by {arguments.run}\n")
    with open(arguments.out, "w") as table:
        table.write(f"# flops behind clock gates in {arguments.grade}\n")
        table.write(source)
        table.write("figure\tvalue\n")
        for name, value in summary:
            table.write(f"{name}\t{value}\n")
    with open(arguments.gates, "w") as table:
        table.write(f"# clock gates of {arguments.grade}, the flops and SRAM clock pins behind each\n")
        table.write(source)
        table.write("gate\tflops\tsram_pins\tclock_duty\n")
        for gate in gates:
            table.write(f"{gate}\t{len(gate_flops.get(gate, []))}\t{' '.join(gate_srams.get(gate, [])) or '-'}\t"
                        f"{duty[gate]:.3f}\n")

    print(f"flops behind clock gates in {arguments.grade}")
    for name, value in summary:
        print(f"  {name:<24} {value:>8}")
    print(f"power gating: wrote {arguments.out} and {arguments.gates}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
