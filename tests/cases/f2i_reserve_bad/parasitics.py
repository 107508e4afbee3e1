"""Write lumped parasitics for the small netlist of this case: 0.5 fF on each net, 10 ohm to each load.

    python3 tests/cases/f2i_reserve_bad/parasitics.py tests/cases/f2i_reserve_bad/netlist.v OUT.spef
"""

import re
import sys


OUTPUTS = {"Y", "QN"}


def escape(name):
    return re.sub(r"([.$\[\]])", r"\\\1", name)


def main():
    netlist, out = sys.argv[1:3]
    with open(netlist) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    ports = re.findall(r"\binput\s+(\w+)\s*;", text)
    drivers = {port: f"*P {port} I" for port in ports}
    loads = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+\\?(\S+)\s+\((.*?)\);", text, flags=re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        for pin, net in re.findall(r"\.(\w+)\((\w+)\)", body):
            if pin in OUTPUTS:
                drivers[net] = f"*I {escape(name)}:{pin} O"
            else:
                loads.setdefault(net, []).append(f"{escape(name)}:{pin}")

    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "fsc_core"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
             '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{port} I" for port in ports] + [""]
    for net, driver in drivers.items():
        source = driver.split()[1]
        lines += [f"*D_NET {net} 0.5", "*CONN", driver] + [f"*I {load} I" for load in loads.get(net, [])]
        lines += ["*CAP", f"1 {source} 0.5", "*RES"]
        lines += [f"{index} {source} {load} 10" for index, load in enumerate(loads.get(net, []), 1)]
        lines += ["*END", ""]
    with open(out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
