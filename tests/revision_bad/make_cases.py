"""Write the failing inputs of the revision figures: a level with broken spare islands and revision bits,
a metal change that leaves a changed net unrouted, and a pair of streams that differ in a base layer.

    python3 tests/revision_bad/make_cases.py OUT_DIR            (DEFs)
    klayout -zz -r tests/revision_bad/make_cases.py -rd out=OUT_DIR   (streams)
"""

import os
import sys

KINDS = [("nand2_0", "NAND2x1", ("A", "B"), "Y"), ("nand2_1", "NAND2x1", ("A", "B"), "Y"),
         ("nor2_0", "NOR2x1", ("A", "B"), "Y"), ("nor2_1", "NOR2x1", ("A", "B"), "Y"),
         ("inv_0", "INVx1", ("A",), "Y"), ("inv_1", "INVx1", ("A",), "Y"),
         ("aoi22_0", "AOI22x1", ("A1", "A2", "B1", "B2"), "Y"), ("oai22_0", "OAI22x1", ("A1", "A2", "B1", "B2"), "Y"),
         ("xor2_0", "XOR2x1", ("A", "B"), "Y"), ("buf_0", "BUFx2", ("A",), "Y"),
         ("dff_0", "SDFHx1", ("D",), "QN"), ("tiehi_0", "TIEHIx1", (), "H"), ("tielo_0", "TIELOx1", (), "L")]
LIBRARY = "_ASAP7_75t_L"
UNITS = 1000


class Level:
    def __init__(self, name):
        self.name = name
        self.components = []
        self.pins = []
        self.nets = {}

    def place(self, name, master, x_um, y_um):
        self.components.append((name, master, int(x_um * UNITS), int(y_um * UNITS)))

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, {"pins": [], "routing": None})["pins"].append((instance, pin))

    def route(self, net, layer, points):
        self.nets[net]["routing"] = (layer, [(int(x * UNITS), int(y * UNITS)) for x, y in points])

    def write(self, path):
        lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", f"DESIGN {self.name} ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;",
                 f"COMPONENTS {len(self.components)} ;"]
        for name, master, x, y in self.components:
            lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
        lines += ["END COMPONENTS", f"PINS {len(self.pins)} ;"]
        for name, direction in self.pins:
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;")
        lines += ["END PINS", f"NETS {len(self.nets)} ;"]
        for name, net in self.nets.items():
            text = f"    - {name}" + "".join(f" ( {instance} {pin} )" for instance, pin in net["pins"])
            if net["routing"]:
                layer, points = net["routing"]
                text += f" + ROUTED {layer} " + " ".join(f"( {x} {y} )" for x, y in points)
            lines.append(text + " + USE SIGNAL ;")
        lines += ["END NETS", "END DESIGN"]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def island(level, index, x_um, y_um, left_out=()):
    prefix = f"spare_{index:02d}"
    low = f"{prefix}_low"
    for number, (kind, master, inputs, output) in enumerate(KINDS):
        if kind in left_out:
            continue
        name = f"{prefix}_{kind}"
        level.place(name, master + LIBRARY, x_um + 0.5 * number, y_um)
        for pin in inputs:
            level.connect(low, name, pin)
        if kind == "dff_0":
            level.connect("clk", name, "CLK")
            level.connect("scan_en", name, "SE")
            level.connect("scan_in[0]", name, "SI")
            level.connect("scan_out[0]", name, output)
        if kind == "tielo_0":
            level.connect(low, name, output)


def revision(level, byte, both=()):
    for bit in range(8):
        high, low = f"u_revision.u_high{bit}", f"u_revision.u_low{bit}"
        level.place(high, "TIEHIx1_ASAP7_75t_R", 40 + bit, 60)
        level.place(low, "TIELOx1_ASAP7_75t_R", 40 + bit, 61)
        value = byte >> bit & 1
        level.connect(f"revision[{bit}]", high if value else low, "H" if value else "L")
        if bit in both:
            level.connect(f"revision[{bit}]", low if value else high, "L" if value else "H")
        level.connect(f"revision[{bit}]", "u_registers.u_read", f"A{bit}")


def spares(path, broken):
    level = Level("fsc_top")
    level.pins = [("clk", "INPUT"), ("scan_en", "INPUT"), ("scan_in[0]", "INPUT"), ("scan_out[0]", "OUTPUT")]
    level.place("u_registers.u_read", "AO222x2_ASAP7_75t_R", 50, 50)
    level.place("u_registers.state_q", "SDFHx1_ASAP7_75t_R", 80, 80)
    level.connect("clk", "u_registers.state_q", "CLK")
    island(level, 0, 10, 10)
    island(level, 1, 60, 10, left_out=("xor2_0",) if broken else ())
    revision(level, 0x01, both=(3,) if broken else ())
    level.write(path)


def metal_change(before_path, after_path, broken):
    for path, after in ((before_path, False), (after_path, True)):
        level = Level("fsc_core")
        level.pins = [("a", "INPUT"), ("y", "OUTPUT")]
        for name, master, x in (("u_driver", "BUFx2_ASAP7_75t_R", 10), ("u_load", "INVx1_ASAP7_75t_R", 30),
                                ("spare_00_inv_0", "INVx1" + LIBRARY, 20)):
            level.place(name, master, x, 10)
        level.connect("a", "PIN", "a")
        level.connect("a", "u_driver", "A")
        level.route("a", "M2", [(0, 10), (10, 10)])
        level.connect("n1", "u_driver", "Y")
        level.connect("n1", "spare_00_inv_0" if after else "u_load", "A")
        if not (after and broken):
            level.route("n1", "M2", [(10, 10), (20 if after else 30, 10)])
        level.connect("n2", "spare_00_inv_0", "Y")
        if after:
            level.connect("n2", "u_load", "A")
            level.route("n2", "M3", [(20, 10), (20, 12), (30, 12)])
        level.connect("y", "u_load", "Y")
        level.connect("y", "PIN", "y")
        level.route("y", "M2", [(30, 10), (40, 10)])
        level.write(path)


def streams(out):
    import pya

    for name, broken in (("good", False), ("bad", True)):
        for side in ("old", "new"):
            layout = pya.Layout()
            layout.dbu = 0.001
            top = layout.create_cell("fsc_core")
            gate = layout.create_cell("NAND2x1_ASAP7_75t_R")
            gate.shapes(layout.layer(7, 0)).insert(pya.Box(0, 0, 54, 270))
            gate.shapes(layout.layer(19, 0)).insert(pya.Box(0, 0, 216, 18))
            moved = side == "new" and broken
            for number in range(4):
                x = 1000 * number + (108 if moved and number == 2 else 0)
                instance = top.insert(pya.CellInstArray(gate.cell_index(), pya.Trans(x, 0)))
                instance.set_property(1, f"u_gate{number}")
            metal = layout.layer(20, 0)
            top.shapes(metal).insert(pya.Box(0, 100, 3000, 118))
            if side == "new":
                top.shapes(metal).insert(pya.Box(0, 300, 2000, 318))
                top.shapes(layout.layer(21, 0)).insert(pya.Box(100, 300, 118, 318))
            if moved:
                top.shapes(layout.layer(7, 0)).insert(pya.Box(5000, 0, 5054, 270))
            layout.write(os.path.join(out, f"{name}_{side}.gds"))


if __name__ == "__main__":
    settings = globals()
    if "out" in settings:
        os.makedirs(settings["out"], exist_ok=True)
        streams(settings["out"])
    else:
        out = sys.argv[1]
        os.makedirs(out, exist_ok=True)
        for name, broken in (("good", False), ("bad", True)):
            spares(os.path.join(out, f"{name}_spares.def"), broken)
            metal_change(os.path.join(out, f"{name}_before.def"), os.path.join(out, f"{name}_after.def"), broken)
