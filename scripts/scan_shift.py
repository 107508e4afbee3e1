"""Trace the scan chains of a final netlist, then judge the shift simulation that flushes them.

    python3 scripts/scan_shift.py trace --netlist build/fsc_core/6_final.v --top fsc_core \
        --chains 4 --clocks clk --out build/checks/scan_shift/fsc_core/chains.txt
    python3 scripts/scan_shift.py trace --netlist build/fsc_top/6_final.v --block build/fsc_core/6_final.v \
        --top fsc_top --chains 33 --clocks clk pclk --out build/checks/scan_shift/fsc_top/chains.txt
    python3 scripts/scan_shift.py check --chains build/checks/scan_shift/fsc_core/chains.txt --log build/checks/scan_shift/fsc_core/shift.log

The trace follows each chain from its scan input through buffers, inverters and hardened blocks to its
scan output, counts its flops and inversions, and finds the clock port of every flop. It writes the
lengths and inversions as simulator plusargs, one a line, behind a header of comment lines.

Exit status: 0 when every chain is complete and shifts correctly, 1 when one does not, 2 when the check
cannot run.
"""

import argparse
import os
import re
import sys


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:,.=;#]")

# cell pins that drive their net; every other pin of a standard cell is a load
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class TraceError(Exception):
    pass


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb) or (direction, None, None)
        self.buses = {}        # name -> (msb, lsb)
        self.instances = {}    # name -> (master, {pin bit: net bit})
        self.assigns = []      # (left bit, right bit)

    def bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement and statement != ["endmodule"]:
        raise TraceError(f"netlist ends inside a statement: {' '.join(statement[:8])}")
    if statement:
        yield statement


def expression_bits(module, words):
    """The net bits of a connection expression, most significant first."""
    if not words:
        return []
    if words[0] == "{":
        if words[-1] != "}":
            raise TraceError(f"unreadable concatenation in {module.name}: {' '.join(words[:8])}")
        bits = []
        inner = words[1:-1]
        start = 0
        for index in range(len(inner) + 1):
            if index == len(inner) or inner[index] == ",":
                bits.extend(expression_bits(module, inner[start:index]))
                start = index + 1
        return bits
    if re.match(r"\d+'", words[0]) and len(words) == 1:
        value = words[0]
        width = int(value.split("'")[0])
        digits = value.split("'")[1][1:].replace("_", "")
        if value.split("'")[1][0] in "bB" and len(digits) == width:
            return [f"1'b{digit}" for digit in digits]
        if width == 1:
            return [f"1'b{int(digits, 16 if value.split(chr(39))[1][0] in 'hH' else 10) & 1}"]
        raise TraceError(f"unreadable constant {value} in {module.name}")
    if len(words) == 1:
        return module.bits(words[0])
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return [f"{words[0]}[{words[2]}]"]
    if len(words) == 6 and words[1] == "[" and words[3] == ":" and words[5] == "]":
        msb, lsb = int(words[2]), int(words[4])
        step = -1 if msb >= lsb else 1
        return [f"{words[0]}[{index}]" for index in range(msb, lsb + step, step)]
    raise TraceError(f"unreadable expression in {module.name}: {' '.join(words)}")


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    pending = []
    for statement in statements(text):
        if statement and statement[0] == "endmodule":
            statement = statement[1:]
            modules[module.name] = module
            module = None
            if not statement:
                continue
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
        elif module is None:
            raise TraceError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
        elif head in ("input", "output", "inout", "wire"):
            words = statement[1:]
            msb = lsb = None
            if words and words[0] == "[":
                msb, lsb = int(words[1]), int(words[3])
                words = words[5:]
            for name in [word for word in words if word != ","]:
                if msb is not None:
                    module.buses[name] = (msb, lsb)
                if head != "wire":
                    module.ports[name] = (head, msb, lsb)
        elif head == "assign":
            equal = statement.index("=")
            left = expression_bits(module, statement[1:equal])
            right = expression_bits(module, statement[equal + 1:])
            if len(left) != len(right):
                raise TraceError(f"{path}: assign of unequal widths: {' '.join(statement[:8])}")
            module.assigns.extend(zip(left, right))
        else:
            pending.append((module, statement))
    if module is not None:
        raise TraceError(f"{path}: module {module.name} has no endmodule")
    return modules, pending


def read_instances(pending, masters):
    for module, statement in pending:
        master, name = statement[0], statement[1]
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise TraceError(f"unreadable statement in {module.name}: {' '.join(statement[:8])}")
        body = statement[3:-1]
        connections = {}
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise TraceError(f"unreadable connection of {name}: {' '.join(body[index:index + 6])}")
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            nets = expression_bits(module, body[index + 3:end])
            if master in masters and pin in masters[master].buses:
                pins = masters[master].bits(pin)
                if len(pins) != len(nets):
                    raise TraceError(f"{name}.{pin}: {len(nets)} nets for {len(pins)} bits")
                connections.update(zip(pins, nets))
            elif len(nets) == 1:
                connections[pin] = nets[0]
            else:
                # a macro's bus, which no chain passes: taken as [n-1:0]
                connections.update((f"{pin}[{len(nets) - 1 - bit}]", net) for bit, net in enumerate(nets))
            index = end + 1
        module.instances[name] = (master, connections)


class Design:
    """One netlist module with its loads and drivers, and the chains of any hardened block in it."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.drivers = {}
        for name, (master, connections) in module.instances.items():
            for pin, net in connections.items():
                if net.startswith("1'b"):
                    continue
                if self.is_output(master, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in module.assigns:
            self.drivers[left] = ("assign", right)
            self.loads.setdefault(right, []).append(("assign", left))

    def is_output(self, master, pin):
        if master in self.blocks:
            port = self.blocks[master].module.ports.get(pin.split("[")[0])
            return port is not None and port[0] == "output"
        return pin in OUTPUT_PINS

    def master(self, name):
        return self.module.instances[name][0]

    def pin_net(self, name, pin):
        net = self.module.instances[name][1].get(pin)
        if net is None:
            raise ChainError(f"{name} ({self.master(name)}) has no net on {pin}")
        return net

    def clock_port(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            port = self.module.ports.get(net.split("[")[0])
            if port and port[0] == "input":
                return net
            if net not in self.drivers:
                raise ChainError(f"clock net {net} has no driver")
            name, pin = self.drivers[net]
            if name == "assign":
                net = pin
                continue
            master = self.master(name)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net(name, "A")
            elif CLOCK_GATE.match(master):
                net = self.pin_net(name, "CLK")
            else:
                raise ChainError(f"clock net {net} is driven by {name} ({master})")
        raise ChainError(f"clock net {net} is a loop")

    def next_element(self, net, output_ports):
        """The scan input that a net reaches through buffers and inverters, with the inversion on the way."""
        found = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            current, inversion = queue.pop()
            if current in output_ports:
                found.append(("port", current, inversion))
            for name, pin in self.loads.get(current, []):
                if name == "assign":
                    following = [(pin, inversion)]
                else:
                    master = self.master(name)
                    following = []
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", name, inversion))
                    elif master in self.blocks and pin.startswith("scan_in["):
                        found.append(("block", (name, pin), inversion))
                    elif BUFFER.match(master) and pin == "A":
                        following = [(self.pin_net(name, "Y"), inversion)]
                    elif INVERTER.match(master) and pin == "A":
                        following = [(self.pin_net(name, "Y"), inversion ^ 1)]
                for item in following:
                    if item[0] not in seen:
                        seen.add(item[0])
                        queue.append(item)
        return found

    def trace(self, chains, clock_ports):
        scan_outputs = {f"scan_out[{index}]" for index in range(chains)}
        flops = {name for name, (master, _) in self.module.instances.items() if SCAN_FLOP.match(master)}
        visited = set()
        traced = []
        for index in range(chains):
            net = f"scan_in[{index}]"
            length = 0
            inversion = 0
            clocks = set()
            first = last = None
            while True:
                found = self.next_element(net, scan_outputs)
                if len(found) != 1:
                    reached = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                    raise ChainError(f"chain {index}: net {net} reaches {reached}")
                kind, name, flips = found[0]
                inversion ^= flips
                if kind == "port":
                    if name != f"scan_out[{index}]":
                        raise ChainError(f"chain {index} ends at {name}")
                    break
                if kind == "block":
                    instance, pin = name
                    chain = self.blocks[self.master(instance)].chains[int(pin[8:-1])]
                    length += chain["length"]
                    inversion ^= chain["inversion"]
                    for clock in chain["clocks"]:
                        clocks.add(self.clock_port(self.pin_net(instance, clock)))
                    element = f"{instance}/{pin[:-1].replace('in[', 'chain ')}"
                    net = self.pin_net(instance, pin.replace("scan_in", "scan_out"))
                else:
                    if name in visited:
                        raise ChainError(f"chain {index} meets {name} a second time")
                    visited.add(name)
                    length += 1
                    inversion ^= 1
                    clocks.add(self.clock_port(self.pin_net(name, "CLK")))
                    element = name
                    net = self.pin_net(name, "QN")
                first = first or element
                last = element
            unknown = clocks - set(clock_ports)
            if unknown:
                raise ChainError(f"chain {index} is clocked from {', '.join(sorted(unknown))}")
            traced.append({"index": index, "length": length, "inversion": inversion,
                           "clocks": sorted(clocks), "first": first, "last": last})
        missing = flops - visited
        if missing:
            raise ChainError(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
        return traced


def trace_command(arguments):
    blocks = {}
    if arguments.block:
        modules, pending = parse_netlist(arguments.block)
        read_instances(pending, modules)
        for name, module in modules.items():
            block = Design(module, {})
            chain_count = len(module.bits("scan_in")) if "scan_in" in module.ports else 0
            inputs = [port for port, (direction, _, _) in module.ports.items() if direction == "input"]
            block.chains = {chain["index"]: chain for chain in block.trace(chain_count, inputs)}
            blocks[name] = block
            for chain in block.chains.values():
                print(f"block {name} chain {chain['index']}: {chain['length']} flops, "
                      f"{'inverting' if chain['inversion'] else 'not inverting'}, clock {','.join(chain['clocks'])}")
    modules, pending = parse_netlist(arguments.netlist)
    read_instances(pending, {**{name: block.module for name, block in blocks.items()}, **modules})
    if arguments.top not in modules:
        raise TraceError(f"{arguments.netlist} has no module {arguments.top}")
    top = modules[arguments.top]
    ports = len(top.bits("scan_in")) if "scan_in" in top.ports else 0
    if ports != arguments.chains:
        raise ChainError(f"{arguments.top} has {ports} scan inputs, {arguments.chains} chains expected")
    missing = [port for port in arguments.clocks if port not in top.ports]
    if missing:
        raise TraceError(f"{arguments.top} has no clock port {', '.join(missing)}")
    chains = Design(top, blocks).trace(arguments.chains, arguments.clocks)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        for chain in chains:
            handle.write(f"# chain {chain['index']} length {chain['length']} inversion {chain['inversion']} "
                         f"clock {','.join(chain['clocks'])} first {chain['first']} last {chain['last']}\n")
        for chain in chains:
            handle.write(f"+length{chain['index']}={chain['length']}\n+inversion{chain['index']}={chain['inversion']}\n")
    flops = sum(chain["length"] for chain in chains)
    lengths = sorted(chain["length"] for chain in chains)
    print(f"{arguments.top}: {len(chains)} chains, {flops} flops, lengths {lengths[0]} to {lengths[-1]}")
    return 0


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"# chain (\d+) length (\d+) inversion ([01]) clock (\S+)", line)
            if found:
                chains[int(found.group(1))] = {"length": int(found.group(2)), "inversion": int(found.group(3)),
                                               "clock": found.group(4)}
    if not chains:
        raise TraceError(f"{path} lists no chains")
    return chains


RESULT = re.compile(r"^scan chain (\d+): length (\d+) first_known (-?\d+) compared (\d+) mismatches (\d+)"
                    r"(?: first_mismatch (-?\d+))?")


def check_command(arguments):
    chains = read_chains(arguments.chains)
    results = {}
    finished = False
    with open(arguments.log) as handle:
        for line in handle:
            found = RESULT.match(line)
            if found:
                results[int(found.group(1))] = [int(value) if value is not None else -1 for value in found.groups()[1:]]
            elif line.startswith("scan shift done"):
                finished = True
    if not finished:
        print(f"SCAN ERROR: {arguments.log} has no end line; the simulation did not finish")
        return 2

    failed = 0
    print(f"{'chain':>5} {'clock':>5} {'length':>7} {'inverts':>7} {'first known':>11} {'compared':>8} {'mismatches':>10}")
    for index in sorted(chains):
        chain = chains[index]
        if index not in results:
            print(f"{index:>5} {chain['clock']:>5} {chain['length']:>7} {'':>7} no result in the log")
            failed += 1
            continue
        length, first_known, compared, mismatches, first_mismatch = results[index]
        expected = chain["length"] + arguments.pattern_bits
        passed = length == chain["length"] and first_known == length and compared == expected and mismatches == 0
        failed += not passed
        note = "" if passed else "  FAIL"
        if mismatches:
            note += f" (first mismatch at bit {first_mismatch})"
        print(f"{index:>5} {chain['clock']:>5} {chain['length']:>7} {'yes' if chain['inversion'] else 'no':>7} "
              f"{first_known:>11} {compared:>8} {mismatches:>10}{note}")
    extra = sorted(set(results) - set(chains))
    if extra:
        print(f"the log holds chains that the trace does not: {extra}")
        failed += 1

    bits = sum(results[index][2] for index in results if index in chains)
    status = "FAIL" if failed else "PASS"
    print(f"{status}  scan_shift: {len(chains)} chains, {sum(chain['length'] for chain in chains.values())} flops, "
          f"{bits} bits compared, {failed} chains failing")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--block", help="netlist of the hardened block instantiated in the top")
    trace.add_argument("--top", required=True)
    trace.add_argument("--chains", type=int, required=True)
    trace.add_argument("--clocks", nargs="+", required=True)
    trace.add_argument("--out", required=True)
    check = commands.add_parser("check")
    check.add_argument("--chains", required=True)
    check.add_argument("--log", required=True)
    check.add_argument("--pattern-bits", type=int, default=128, help="bits that follow the chain's own length")
    arguments = parser.parse_args()
    try:
        return trace_command(arguments) if arguments.command == "trace" else check_command(arguments)
    except ChainError as error:
        print(f"FAIL  scan_shift: {error}")
        return 1
    except (OSError, TraceError, ValueError, IndexError) as error:
        print(f"SCAN ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
