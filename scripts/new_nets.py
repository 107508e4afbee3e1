"""List the nets whose connections a metal revision changed, with their routed length and layers.

    python3 scripts/new_nets.py build/fsc_core_d0/6_final.def build/fsc_core_d1/6_final.def

Exit status: 0 when every changed net is routed, 1 when one is not, 2 when a DEF cannot be read.
"""

import argparse
import re
import sys

from spare_inventory import DefError, plain, read_def


SHOWN = 20


def layer_order(name):
    found = re.match(r"([A-Za-z]+)(\d+)$", name)
    return (found.group(1), int(found.group(2))) if found else (name, 0)


def pin_text(pin):
    instance, name = pin
    return f"PIN {plain(name)}" if instance == "PIN" else f"{plain(instance)} {plain(name)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", metavar="D0.def")
    parser.add_argument("after", metavar="D1.def")
    arguments = parser.parse_args()

    try:
        before = read_def(arguments.before)
        after = read_def(arguments.after)
    except (OSError, DefError) as error:
        print(f"NETS ERROR: {error}")
        return 2
    if before.name != after.name:
        print(f"NETS ERROR: {arguments.before} holds {before.name} and {arguments.after} holds {after.name}")
        return 2
    if before.units != after.units:
        print(f"NETS ERROR: the DEFs differ in their units ({before.units} and {after.units} per um)")
        return 2

    changed = []
    rerouted = []
    for name, net in after.nets.items():
        old = before.nets.get(name)
        if old is None or old.pins != net.pins:
            changed.append((net, old))
        elif old.shape != net.shape:
            rerouted.append(net)
    removed = sorted(name for name in before.nets if name not in after.nets)

    print(f"nets of {after.name} changed from {arguments.before} to {arguments.after}")
    print(f"  {'net':<40} {'change':<14} {'pins':>5} {'length um':>10}  layers")
    unrouted = []
    for net, old in sorted(changed, key=lambda item: plain(item[0].name)):
        added = sorted(net.pins - old.pins) if old else sorted(net.pins)
        dropped = sorted(old.pins - net.pins) if old else []
        change = "new" if old is None else " ".join(
            text for text in (f"+{len(added)}" if added else "", f"-{len(dropped)}" if dropped else "") if text)
        layers = " ".join(sorted(net.layers, key=layer_order)) or "-"
        print(f"  {plain(net.name):<40} {change:<14} {len(net.pins):>5} {after.um(net.length):>10.3f}  {layers}")
        for pin in added:
            print(f"      + {pin_text(pin)}")
        for pin in dropped:
            print(f"      - {pin_text(pin)}")
        # a net left with one pin has nothing to route
        if len(net.pins) > 1 and not net.routed:
            unrouted.append(net)
    total = sum(net.length for net, _ in changed)
    print(f"  total: {len(changed)} nets, {after.um(total):.3f} um")
    print(f"  removed in {arguments.after}: {len(removed)} nets")
    for name in removed:
        print(f"      {plain(name):<40} {len(before.nets[name].pins):>5} pins in {arguments.before}")
    print(f"  rerouted with the same connections: {len(rerouted)} nets, "
          f"{after.um(sum(net.length for net in rerouted)):.3f} um")
    for net in sorted(rerouted, key=lambda net: plain(net.name))[:SHOWN]:
        print(f"      {plain(net.name):<40} {after.um(net.length):>10.3f}")
    if len(rerouted) > SHOWN:
        print(f"      and {len(rerouted) - SHOWN} more")

    for net in unrouted:
        print(f"FAIL  {plain(net.name)}: {len(net.pins)} connections and no routing in {arguments.after}")
    status = "FAIL" if unrouted else "PASS"
    print(f"{status}  new_nets: {len(changed)} changed nets, {len(unrouted)} unrouted, {len(rerouted)} rerouted")
    return 1 if unrouted else 0


if __name__ == "__main__":
    sys.exit(main())
