#!/usr/bin/env python3
"""Inputs and expected outputs of the cluster and core testbenches.

    python3 tests/gen_cases.py [--seed N] [--out tests/cases]

Every case directory holds numbered phases.  A phase is read by the bench from
these files, one hex value a line after a first comment line and before a
trailer line (1 followed by fives):

    pK_meta.hex    loads, fragments, WINDOW, STEER, texture requests, resident
                   limit, mid-phase loads, split, hold count, colors before
                   held textures return (see META below)
    pK_load.hex    load beats sent before the fragments
    pK_mid.hex     load beats sent after the first `split` fragments
    pK_disp.hex    fragment words in dispatch order
    pK_color.hex   expected color word of each fragment, in the same order
    pK_status.hex  five words a core: status value, status mask, instructions
                   issued, status while held threads wait (apb and status
                   cases), texture requests
    pK_overflow.hex  core arith only: one word for every FP16 overflow of a
                   lane or of the scalar unit, see overflow_word
    pK_order.hex   reset cases only: one word a fragment, see order_word

The core bench reads the same layout from tests/cases/core, with load beats in
the core's 74-bit port format.  The expected values come from the reference
model; the texel function below is the one the benches use.
"""

import argparse
import copy
import random
import sys
import zlib
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import cluster as cluster_model  # noqa: E402
from model import core as core_model  # noqa: E402
from model import fp16, isa  # noqa: E402
from model.vectors import CORNERS, INTEGER_CORNERS  # noqa: E402

META = ("loads", "fragments", "window", "steer", "requests", "resident", "mid_loads", "split", "hold", "release")
CORES = 8
THREADS = 32
IDENTITY_STEER = cluster_model.STEER_RESET
ALL_CORES = 0xFF

# texture index classes seen by the bench's texture unit
TEX_NORMAL = 0x00
TEX_LONG = 0x40
TEX_HELD = 0x80


def texel(coords, index):
    value = 0
    for lane in range(4):
        part = (coords >> (16 * ((lane + 1) % 4))) & 0xFFFF
        value |= (part ^ (((index & 0xFF) << 2) | lane)) << (16 * lane)
    return value


# instruction building

def source(reg, uni=0, swz=isa.IDENTITY_SWIZZLE, neg=0, absolute=0):
    return isa.Source(reg=reg, uni=uni, swz=swz, neg=neg, abs=absolute)


def emit(register, target, vector=None):
    instr = vector if vector is not None else isa.Instr()
    instr.kind = isa.KIND_EMIT
    instr.imm = target
    instr.src[0] = source(register) if vector is None else instr.src[0]
    return instr


class ProgramBuilder:
    """Random straight-line programs that read only registers they wrote."""

    def __init__(self, rng, registers, uniforms):
        self.rng = rng
        self.registers = registers
        self.uniforms = list(uniforms)
        self.defined = {0}
        self.recent = []
        self.words = []

    def swizzle(self, only_xy=False):
        if only_xy:
            return sum(self.rng.randrange(2) << (2 * lane) for lane in range(4))
        return self.rng.randrange(256)

    def pick_defined(self):
        # recent results are preferred, so most of them reach the color
        recent = [register for register in self.recent[-4:] if register in self.defined]
        if recent and self.rng.random() < 0.6:
            return self.rng.choice(recent)
        return self.rng.choice(sorted(self.defined))

    def prologue(self):
        # r1.zw is never written by dispatch
        instr = isa.Instr(vop=fp16.VOP_MOV, vdst=1, vmask=0xC)
        instr.src[0] = source(0, swz=self.swizzle())
        self.words.append(instr)
        self.defined.add(1)

    def random_source(self, uniform):
        if uniform:
            return source(self.rng.choice(self.uniforms), uni=1, swz=self.swizzle(),
                          neg=self.rng.randrange(2), absolute=self.rng.randrange(2))
        return source(self.pick_defined(), swz=self.swizzle(), neg=int(self.rng.random() < 0.25),
                      absolute=int(self.rng.random() < 0.15))

    def alu(self, vop=None, sop=None, uniform_slot="random", vdst=None, sdst=None, vmask=None,
            full=False):
        rng = self.rng
        instr = isa.Instr()
        if uniform_slot == "random":
            uniform_slot = rng.randrange(3) if self.uniforms and rng.random() < 0.4 else None
        for slot in range(3):
            instr.src[slot] = self.random_source(slot == uniform_slot)
        instr.vop = vop if vop is not None else rng.randrange(1, 12)
        if instr.vop:
            instr.vdst = vdst if vdst is not None else rng.randrange(self.registers)
            if vmask is None:
                vmask = 0xF if full or rng.random() < 0.5 else rng.randrange(1, 16)
            instr.vmask = vmask
        instr.sop = sop if sop is not None else rng.randrange(1, 9)
        if instr.sop:
            instr.swe = 1
            instr.sdst = sdst if sdst is not None else rng.randrange(self.registers)
            instr.scomp = rng.randrange(4)
            operands = []
            for _ in range(3):
                if rng.random() < 0.1:
                    operands.append(isa.ZERO_OPERAND)
                else:
                    operands.append(isa.scalar_operand(rng.randrange(3), rng.randrange(4)))
            instr.sa, instr.sb, instr.sc = operands
        instr.rnd = rng.randrange(2)
        self.words.append(instr)
        if instr.vop and instr.vmask == 0xF:
            self.defined.add(instr.vdst)
        if instr.vop:
            self.recent.append(instr.vdst)
        if instr.sop:
            self.recent.append(instr.sdst)
        return instr

    def tex(self, index, tdst=None, with_alu=True):
        rng = self.rng
        # the send register is also source a of the paired operation, read before its writes
        coords = self.pick_defined()
        if with_alu:
            instr = self.alu(uniform_slot=None)
            self.words.pop()
        else:
            instr = isa.Instr()
        instr.kind = isa.KIND_TEX
        instr.imm = index
        instr.src[0] = source(coords, swz=instr.src[0].swz, neg=instr.src[0].neg, absolute=instr.src[0].abs)
        instr.tdst = tdst if tdst is not None else rng.randrange(self.registers)
        self.words.append(instr)
        self.defined.add(instr.tdst)
        self.recent.append(instr.tdst)
        return instr

    def emit(self, target=None):
        rng = self.rng
        target = rng.randrange(256) if target is None else target
        register = self.pick_defined()
        instr = isa.Instr()
        if rng.random() < 0.5:
            instr = self.alu(uniform_slot=None)
            self.words.pop()
        instr.kind = isa.KIND_EMIT
        instr.imm = target
        instr.src[0] = source(register, swz=instr.src[0].swz, neg=instr.src[0].neg, absolute=instr.src[0].abs)
        self.words.append(instr)
        return instr

    def encoded(self):
        return [instr.encode() for instr in self.words]


def random_program(rng, length, textures, registers=16, uniforms=range(16), index=TEX_NORMAL):
    builder = ProgramBuilder(rng, registers, uniforms)
    builder.prologue()
    tex_positions = set(rng.sample(range(1, length), textures)) if textures else set()
    for position in range(1, length):
        if position in tex_positions:
            builder.tex(index | rng.randrange(64))
        else:
            builder.alu()
    builder.emit()
    return builder.encoded()


def random_value(rng, integers=False):
    if rng.random() < 0.6:
        return rng.choice(INTEGER_CORNERS if integers and rng.random() < 0.5 else CORNERS)
    return rng.randrange(1 << 16)


def random_vector(rng, lanes=4):
    return sum(random_value(rng, integers=True) << (16 * lane) for lane in range(lanes))


def fragment(rng, x, y, pc, corner=False):
    if corner:
        attr0 = random_vector(rng)
        attr1 = random_vector(rng, 2)
    else:
        attr0 = rng.randrange(1 << 64)
        attr1 = rng.randrange(1 << 32)
    return core_model.Fragment(attr0=attr0, attr1=attr1, x=x, y=y, pc=pc)


def moderate_vector(rng):
    """Four finite values of moderate size, so long programs keep most values finite."""
    lanes = []
    for _ in range(4):
        exponent = rng.randrange(11, 19)
        lanes.append((rng.randrange(2) << 15) | (exponent << 10) | rng.randrange(1024))
    return sum(value << (16 * lane) for lane, value in enumerate(lanes))


def pixel(index, columns=64, row=0):
    return index % columns, row + index // columns


def pixel_of_core(core, serial, steer=IDENTITY_STEER, row=0):
    """A pixel with steering index whose table entry is `core`, unique for each serial."""
    indexes = [n for n in range(8) if (steer >> (3 * n)) & 7 == core]
    steering = indexes[serial % len(indexes)]
    serial //= len(indexes)
    x = (serial % 32) * 4 + (steering & 3)
    y = row + 2 * (serial // 32) + (steering >> 2)
    return x, y


# phases and cases

class Phase:
    def __init__(self, window=4, steer=IDENTITY_STEER):
        self.window = window
        self.steer = steer
        self.loads = []
        self.mid_loads = []
        self.fragments = []
        self.split = None
        self.hold = 0
        self.release = 0            # colors to wait for before held textures return
        self.pixel_hold = {}        # core -> expected pixel_hold value when certain
        self.held_status = False
        self.order = None           # order_word of each fragment


class Case:
    def __init__(self, name, seed, level="top"):
        self.name = name
        self.level = level
        self.seed = seed
        self.phases = []
        self.overflows = False      # write the core's overflow events of each phase

    def write(self, out, cluster):
        directory = out / self.level / self.name
        directory.mkdir(parents=True, exist_ok=True)
        for old in directory.glob("p*_*.hex"):
            old.unlink()
        for number, phase in enumerate(self.phases):
            self.write_phase(directory, number, phase, cluster)

    def header(self, what):
        return f"// generated by tests/gen_cases.py (seed {self.seed}): {self.level} {self.name}, {what}"

    def write_hex(self, path, values, digits, what):
        # the trailer after the last value shows the bench that the whole file was read
        lines = [self.header(what)] + [f"{value:0{digits}x}" for value in values]
        lines.append("1" + "5" * (digits - 1) + " // trailer")
        path.write_text("\n".join(lines) + "\n")

    def write_phase(self, directory, number, phase, cluster):
        if self.level == "top":
            colors, status, issued, core_requests, resident = run_phase(cluster, phase, self.name)
            loads, mid_loads = phase.loads, phase.mid_loads
        else:
            first_overflow = len(cluster.overflows)
            colors, status, issued, core_requests, resident = run_core_phase(cluster, phase, self.name)
            loads, mid_loads = core_beats(phase.loads), core_beats(phase.mid_loads)
            if self.overflows:
                words = [overflow_word(event) for event in cluster.overflows[first_overflow:]]
                self.write_hex(directory / f"p{number}_overflow.hex", words, 14,
                               "overflow events: written, unit, lane, op, a, b, c")
        split = len(phase.fragments) if phase.split is None else phase.split
        meta = dict(loads=len(loads), fragments=len(phase.fragments), window=phase.window,
                    steer=phase.steer, requests=sum(core_requests), resident=resident,
                    mid_loads=len(mid_loads), split=split, hold=phase.hold, release=phase.release)
        prefix = directory / f"p{number}_"
        self.write_hex(Path(f"{prefix}meta.hex"), [meta[name] for name in META], 8,
                       "phase meta: " + " ".join(META))
        if self.level == "top":
            load_digits = 16
        else:
            load_digits = 19
        if loads:
            self.write_hex(Path(f"{prefix}load.hex"), loads, load_digits, "load beats")
        if mid_loads:
            self.write_hex(Path(f"{prefix}mid.hex"), mid_loads, load_digits, "mid-phase load beats")
        if phase.fragments:
            self.write_hex(Path(f"{prefix}disp.hex"), [f.word() for f in phase.fragments], 32, "fragments")
            self.write_hex(Path(f"{prefix}color.hex"), colors, 24, "expected colors, fragment order")
        if phase.order is not None:
            self.write_hex(Path(f"{prefix}order.hex"), phase.order, 8,
                           "per fragment: checked, request, group, rank")
        words = []
        for core in range(len(status)):
            value, mask, held = status[core]
            words += [value, mask, issued[core], held, core_requests[core]]
        self.write_hex(Path(f"{prefix}status.hex"), words, 8,
                       "per core: status, status mask, instructions issued, status while held, texture requests")


def overflow_word(event):
    """{written, scalar, lane[1:0], op[3:0], a, b, c} of one overflow, as the bench keys it.

    Operands that the operation does not use are 0: c of MUL and ADD, b and c of EX2.
    """
    a, b, c = event.inputs
    scalar = event.unit == "scalar"
    if not scalar and event.op in (fp16.VOP_MUL, fp16.VOP_ADD):
        c = 0
    if scalar and event.op == fp16.SOP_EX2:
        b = c = 0
    return (int(event.written) << 55) | (int(scalar) << 54) | (event.lane << 52) | (event.op << 48) \
        | (a << 32) | (b << 16) | c


def run_phase(cluster, phase, name):
    cluster.steer = phase.steer
    cluster.window = phase.window
    cluster.load(phase.loads)
    split = len(phase.fragments) if phase.split is None else phase.split
    first, second = phase.fragments[:split], phase.fragments[split:]
    issued_before = [core.issued for core in cluster.cores]

    # the first part may still run while the mid-phase loads arrive
    if phase.mid_loads:
        check = copy.deepcopy(cluster)
        check.load(phase.mid_loads)
        late = check.run(first, texel)
        if not late.timing_dependent:
            late_words = sorted(color.word() for color in late.colors)
        else:
            late_words = None

    result = cluster.run(first, texel)
    colors = [None] * len(phase.fragments)
    requests = [0] * CORES
    for core, _ in result.requests:
        requests[core] += 1
    timing = list(result.timing_dependent)
    for color in result.colors:
        colors[color.sequence] = color.word()
    if phase.mid_loads:
        if late_words != sorted(color.word() for color in result.colors):
            raise SystemExit(f"{name}: mid-phase loads change fragments already dispatched")
        cluster.load(phase.mid_loads)
        result = cluster.run(second, texel)
        for core, _ in result.requests:
            requests[core] += 1
        timing += result.timing_dependent
        for color in result.colors:
            colors[split + color.sequence] = color.word()
    if timing:
        raise SystemExit(f"{name}: {len(timing)} results depend on thread timing")
    if None in colors:
        raise SystemExit(f"{name}: a fragment gave no color")

    # pixel_hold is checked only where the case makes it certain
    per_core_pixels = [[] for _ in range(CORES)]
    for f in phase.fragments:
        per_core_pixels[cluster_model.steer_core(phase.steer, f.x, f.y)].append(f.pixel)
    status = []
    for number, core in enumerate(cluster.cores):
        word = core.status_word()
        mask = 0xFFFF
        if number in phase.pixel_hold:
            word = (word & ~core_model.STATUS_PIXEL_HOLD) | (phase.pixel_hold[number] << 2)
        elif len(set(per_core_pixels[number])) != len(per_core_pixels[number]):
            mask &= ~core_model.STATUS_PIXEL_HOLD
        else:
            word &= ~core_model.STATUS_PIXEL_HOLD
        held = 0
        if phase.held_status:
            count = len(per_core_pixels[number])
            held = (count << 3) | (count << 9)
        status.append((word, mask, held))
        core.clear_status(0xFFFF)
    issued = [core.issued - before for core, before in zip(cluster.cores, issued_before)]
    resident = 4 * core_model.contexts_per_bank(THREADS, phase.window)
    return colors, status, issued, requests, resident


def core_beats(beats, core=0):
    """Load beats of one core's port: data, upper half, address and target in 74 bits.

    The upper-half flag means nothing to a uniform beat, so it is set at random there.
    """
    rng = random.Random(len(beats))
    words = []
    for load in cluster_model.parse_loads(beats):
        if load.mask >> core & 1:
            for data, upper, address, target in load.core_beats():
                if target:
                    upper = rng.randrange(2)
                words.append(data | (upper << 64) | (address << 65) | (target << 73))
    return words


def run_core_phase(core, phase, name):
    core.window = phase.window
    for word in core_beats(phase.loads):
        core.pload_beat(word & core_model.MASK64, (word >> 64) & 1, (word >> 65) & 0xFF, word >> 73)
    split = len(phase.fragments) if phase.split is None else phase.split
    issued_before = core.issued
    requests_before = len(core.requests)
    timing_before = len(core.timing_dependent)
    colors = [None] * len(phase.fragments)
    for color in core.run(phase.fragments[:split], texel):
        colors[color.sequence] = color.word()
    if phase.mid_loads:
        for word in core_beats(phase.mid_loads):
            core.pload_beat(word & core_model.MASK64, (word >> 64) & 1, (word >> 65) & 0xFF, word >> 73)
        for color in core.run(phase.fragments[split:], texel):
            colors[split + color.sequence] = color.word()
    if len(core.timing_dependent) != timing_before:
        raise SystemExit(f"core {name}: results depend on thread timing")
    if None in colors:
        raise SystemExit(f"core {name}: a fragment gave no color")
    pixels = [f.pixel for f in phase.fragments]
    word = core.status_word()
    mask = 0xFFFF
    if 0 in phase.pixel_hold:
        word = (word & ~core_model.STATUS_PIXEL_HOLD) | (phase.pixel_hold[0] << 2)
    elif len(set(pixels)) != len(pixels):
        mask &= ~core_model.STATUS_PIXEL_HOLD
    else:
        word &= ~core_model.STATUS_PIXEL_HOLD
    resident_pixels = len(set(pixels))
    held = (resident_pixels << 3) | (resident_pixels << 9) if phase.held_status else 0
    core.clear_status(0xFFFF)
    resident = 4 * core_model.contexts_per_bank(THREADS, phase.window)
    return colors, [(word, mask, held)], [core.issued - issued_before], \
        [len(core.requests) - requests_before], resident


# shared program pieces

def uniform_values(rng, count=16):
    return [moderate_vector(rng) if n % 2 else random_vector(rng) for n in range(count)]


def workload_programs(rng, count, base, length, textures, registers=16, uniforms=range(16)):
    programs = []
    address = base
    for _ in range(count):
        words = random_program(rng, length, textures, registers, uniforms)
        programs.append((address, words))
        address += len(words)
    return programs, address


def program_beats(programs, mask=ALL_CORES):
    beats = []
    for address, words in programs:
        beats += cluster_model.program_load(mask, address, words)
    return beats


def workload_fragments(rng, count, programs, row=0, columns=64):
    result = []
    for serial in range(count):
        x, y = pixel(serial, columns, row)
        address, _ = rng.choice(programs)
        result.append(core_model.Fragment(attr0=moderate_vector(rng), attr1=moderate_vector(rng) & 0xFFFFFFFF,
                                          x=x, y=y, pc=address))
    return result


def ordering_programs(rng, address):
    """A quick program, a short follower, and for each group one that sleeps on a held texture.

    The bench returns held textures group by group, in the order of the texture index.
    """
    quick = ProgramBuilder(rng, 16, range(16))
    quick.tex(rng.randrange(64), with_alu=False)
    quick.prologue()
    quick.alu()
    quick.emit()
    texts = [quick.encoded(), random_program(rng, 2, 0)]
    for group in range(THREADS // 2):
        held = ProgramBuilder(rng, 16, range(16))
        held.tex(rng.randrange(64), with_alu=False)
        held.prologue()
        held.tex(TEX_HELD | group)
        held.alu()
        held.emit()
        texts.append(held.encoded())
    programs = []
    for words in texts:
        programs.append((address, words))
        address += len(words)
    return programs, address


def ordering_phase(rng, programs, parity, cores, place):
    """Every thread of each core in use, then a second fragment for each pixel whose thread is held.

    All first requests are held until every thread has sent one, so fragment k of a core
    is thread k.  The quick threads then end and free their contexts.  The followers come
    in the order in which the held threads are released, so each one reaches the head of
    the dispatch queue while its own thread still holds the pixel.
    """
    quick, follower = programs[0][0], programs[1][0]
    phase = Phase()
    firsts = []
    held = [[] for _ in range(THREADS // 2)]
    for serial in range(THREADS):
        for core in cores:
            x, y = place(core, serial)
            if serial % 2 == parity:
                first = fragment(rng, x, y, programs[2 + serial // 2][0])
                held[serial // 2].append(first)
            else:
                first = fragment(rng, x, y, quick)
            firsts.append(first)
    followers = [fragment(rng, f.x, f.y, follower) for group in held for f in group]
    phase.fragments = firsts + followers
    phase.hold = len(cores) * THREADS
    phase.release = len(cores) * THREADS // 2
    phase.pixel_hold = {core: 1 for core in cores}
    return phase


# registers and round robins across a reset

RETAINED = 28       # contexts of a core filled before the reset, so context 7 of every bank starts fresh
FILL_CHAIN = 24
READ_CHAIN = 40
TEX_CHAIN = 24
CHAIN_LENGTHS = {0: 32, 2: 36}


def order_word(request, core, bank, context, rank):
    """{checked, request, context[2:0], group[15:0], rank[7:0]}, group = 4 * core + bank.

    Colors, or texture requests when request is set, of one group leave with ranks that never fall.
    """
    return (1 << 31) | (int(request) << 30) | (context << 24) | ((4 * core + bank) << 8) | rank


def retention_programs(rng, address):
    """The fill program, and the chains and sleepers that read its registers back after the reset.

    A chain of n moves is entered n words before its end, so one chain serves every length.
    """
    target = rng.randrange(256)
    texts = {
        "fill": "mov r2, r0\ntex r3, r0, 5\n" + "mov r2, r0\n" * FILL_CHAIN + f"emit r2, {target}",
        "chain": "mov r4, r2\n" * READ_CHAIN + f"emit r4, {target}",
        "fresh_chain": "mov r4, r0\n" * READ_CHAIN + f"emit r4, {target}",
        "tex_chain": "mov r4, r2\n" * TEX_CHAIN + f"tex r3, r0, 6\nemit r4, {target}",
        "fresh_tex_chain": "mov r4, r0\n" * TEX_CHAIN + f"tex r3, r0, 6\nemit r4, {target}",
        "sleeper": f"tex r3, r0, 7\nmov r4, r2\nemit r4, {target}",
        "fresh_sleeper": f"tex r3, r0, 7\nmov r4, r0\nemit r4, {target}",
    }
    programs = {}
    for name, text in texts.items():
        programs[name] = (address, isa.assemble(text))
        address += len(programs[name][1])
    assert address <= 256
    return programs, address


def retention_phases(rng, programs, cores, place):
    """r2 of the first RETAINED contexts filled, a reset in the fill's chains, then every context read.

    Every fill thread writes only its own r0 to r2, so r2 holds it whenever the reset comes.  After
    the reset fragment k of a core is thread k again, and contexts below RETAINED emit their r2.

    Banks 0 and 2 run eight chains of one length, started in context order, so their colors leave in
    context order.  Bank 1 keeps context 0 running and its other contexts asleep, so its round-robin
    pointer stays low beside the other banks' pointers.  Bank 3 ends its chains with texture requests,
    which the bench holds at a closed texture port until all eight wait, so the first send of bank 3
    after the reset chooses among all of them.  Before the reset the last send of every bank came from
    context 6, so a pointer that kept its value through the reset would start at context 7.
    """
    fill = Phase()
    fill.loads = program_beats(sorted(programs.values()))
    for serial in range(RETAINED):
        for core in cores:
            x, y = place(core, serial, 0)
            fill.fragments.append(fragment(rng, x, y, programs["fill"][0]))
    fill.hold = RETAINED * len(cores)

    def entry(name, length):
        return programs[name][0] + READ_CHAIN - length

    read = Phase()
    read.order = []
    for serial in range(THREADS):
        bank, context = serial % 4, serial // 4
        fresh = "fresh_" if serial >= RETAINED else ""
        for core in cores:
            x, y = place(core, serial, 1)
            if bank == 1 and context > 0:
                pc, order = programs[fresh + "sleeper"][0], 0
            elif bank == 1:
                pc, order = entry(fresh + "chain", READ_CHAIN), 0
            elif bank == 3:
                pc, order = programs[fresh + "tex_chain"][0], order_word(True, core, bank, context, context)
            else:
                pc, order = entry(fresh + "chain", CHAIN_LENGTHS[bank]), order_word(False, core, bank, context, context)
            read.fragments.append(fragment(rng, x, y, pc))
            read.order.append(order)
    return fill, read


# round robins against a fixed priority

PRIORITY_CHAIN = 40
PRIORITY_SHORT = {0: 8, 3: 16}


def priority_programs(rng, address):
    """A chain that ends in EMIT and one that ends in TEX and EMIT, both of moves of r0."""
    target = rng.randrange(256)
    programs = {
        "chain": (address, isa.assemble("mov r4, r0\n" * PRIORITY_CHAIN + f"emit r4, {target}")),
    }
    address += PRIORITY_CHAIN + 1
    programs["tex_chain"] = (address, isa.assemble("mov r4, r0\n" * PRIORITY_CHAIN + f"tex r3, r0, 6\nemit r4, {target}"))
    address += PRIORITY_CHAIN + 2
    assert address <= 256
    return programs


def priority_phase(rng, programs, cores, place):
    """Round robins that a fixed priority of the lowest context would break.

    In bank 3 contexts 3 to 7 run short chains and contexts 0 to 2 long ones, so under round robin every
    short thread emits before any long one.  In bank 0 contexts 2 to 7 run short chains and contexts 0
    and 1 long ones, all ending in texture requests that wait at a closed texture port.  The first
    requests leave or fill the request register, and when the port opens the round robin serves the
    rest of the short threads before it returns to context 0.  Banks 1 and 2 run long chains, so that
    no context is free before every fragment has one.
    """
    phase = Phase()
    phase.loads = program_beats(sorted(programs.values()))
    phase.order = []

    def entry(name, length):
        return programs[name][0] + PRIORITY_CHAIN - length

    for serial in range(THREADS):
        bank, context = serial % 4, serial // 4
        for core in cores:
            x, y = place(core, serial)
            order = 0
            if bank == 0:
                short = context >= 2
                pc = entry("tex_chain", PRIORITY_SHORT[0] if short else PRIORITY_CHAIN)
                order = order_word(True, core, bank, context, context - 2 if short else 6 + context)
            elif bank == 3:
                short = context >= 3
                pc = entry("chain", PRIORITY_SHORT[3] if short else PRIORITY_CHAIN)
                order = order_word(False, core, bank, context, 0 if short else 1)
            else:
                pc = entry("chain", PRIORITY_CHAIN)
            phase.fragments.append(fragment(rng, x, y, pc))
            phase.order.append(order)
    return phase


# cluster cases

def case_workload(seed):
    rng = random.Random(seed)
    case = Case("workload", seed)
    phase = Phase()
    programs, _ = workload_programs(rng, 3, 0x10, 24, 1)
    phase.loads = cluster_model.uniform_load(ALL_CORES, 0, uniform_values(rng)) + program_beats(programs)
    phase.fragments = workload_fragments(rng, 800, programs)
    case.phases.append(phase)
    return case


def case_texture(seed):
    rng = random.Random(seed)
    case = Case("texture", seed)

    # every thread of every core waits on a texture at once, first with odd threads held
    # behind a second texture, then even ones, so every request slot is used twice
    programs, address = ordering_programs(rng, 0x10)
    for parity in (1, 0):
        row = 40 * (1 - parity)
        phase = ordering_phase(rng, programs, parity, range(CORES),
                               lambda core, serial: pixel_of_core(core, serial, row=row))
        if parity:
            phase.loads = cluster_model.uniform_load(ALL_CORES, 0, uniform_values(rng)) + program_beats(programs)
        case.phases.append(phase)

    # then requests in a stream, some with long latency
    phase = Phase()
    more, _ = workload_programs(rng, 3, address, 10, 3)
    more.append((0x80, random_program(rng, 8, 2, index=TEX_LONG)))
    phase.loads = program_beats(more)
    phase.fragments = workload_fragments(rng, 200, more, row=100)
    case.phases.append(phase)
    return case


def case_backpressure(seed):
    rng = random.Random(seed)
    case = Case("backpressure", seed)
    phase = Phase()
    programs, address = workload_programs(rng, 4, 0x10, 10, 2)
    phase.loads = cluster_model.uniform_load(ALL_CORES, 0, uniform_values(rng)) + program_beats(programs)
    first = workload_fragments(rng, 220, programs)

    # repeated pixels wait behind their earlier fragment
    for serial in range(0, 220, 7):
        first[serial].x, first[serial].y = first[max(0, serial - 3)].x, first[max(0, serial - 3)].y

    late_programs, _ = workload_programs(rng, 2, address, 8, 1, uniforms=range(32, 40))
    phase.mid_loads = program_beats(late_programs) + cluster_model.uniform_load(ALL_CORES, 0x20, uniform_values(rng, 8))
    second = workload_fragments(rng, 80, late_programs, row=50)
    phase.fragments = first + second
    phase.split = len(first)
    case.phases.append(phase)
    return case


def case_pload(seed):
    rng = random.Random(seed)
    case = Case("pload", seed)
    phase = Phase()
    programs, address = workload_programs(rng, 4, 0x10, 20, 1)
    uniforms = uniform_values(rng)
    phase.loads = cluster_model.uniform_load(ALL_CORES, 0, uniforms) + program_beats(programs)
    first = workload_fragments(rng, 400, programs)

    mid = []
    # identical words over the running programs: every write takes an issue slot
    mid += program_beats(programs)
    # an empty core mask consumes its beats and writes nothing
    mid += cluster_model.program_load(0x00, 0x10, [rng.randrange(1 << 128) for _ in range(12)])
    mid += cluster_model.uniform_load(0x00, 0x00, [rng.randrange(1 << 64) for _ in range(4)])
    # one program for all cores, loaded in two halves of the core mask
    shared = random_program(rng, 12, 1, uniforms=range(32, 40))
    mid += cluster_model.program_load(0x0F, address, shared)
    mid += cluster_model.program_load(0xF0, address, shared)
    # different programs at one address for even and odd cores
    split_address = address + len(shared)
    even = random_program(rng, 8, 1)
    odd = random_program(rng, 8, 0)
    mid += cluster_model.program_load(0x55, split_address, even)
    mid += cluster_model.program_load(0xAA, split_address, odd + [0] * (len(even) - len(odd)))
    # a program across the address wrap, and uniforms above address 63
    wrap = random_program(rng, 6, 0, uniforms=range(32, 40))
    mid += cluster_model.program_load(ALL_CORES, 0xFD, wrap)
    mid += cluster_model.uniform_load(ALL_CORES, 0xE0, uniform_values(rng, 8))
    mid += cluster_model.uniform_load(ALL_CORES, 0x3F, [moderate_vector(rng)])
    phase.mid_loads = mid

    late = []
    for serial in range(240):
        x, y = pixel(serial, 64, 40)
        pc = rng.choice([address, split_address, 0xFD])
        late.append(core_model.Fragment(attr0=moderate_vector(rng), attr1=moderate_vector(rng) & 0xFFFFFFFF,
                                        x=x, y=y, pc=pc))
    phase.fragments = first + late
    phase.split = len(first)
    case.phases.append(phase)
    return case


def case_reset_core(seed):
    rng = random.Random(seed)
    case = Case("reset_core", seed)
    phase = Phase()
    programs, address = workload_programs(rng, 3, 0x10, 14, 2)
    phase.loads = cluster_model.uniform_load(ALL_CORES, 0, uniform_values(rng)) + program_beats(programs)
    phase.fragments = workload_fragments(rng, 400, programs)
    case.phases.append(phase)

    # after the reset: the same programs again and one more
    phase = Phase()
    extra, address = workload_programs(rng, 1, address, 10, 1)
    phase.loads = program_beats(programs) + program_beats(extra)
    phase.fragments = workload_fragments(rng, 200, programs + extra, row=64)
    phase.fragments[0].pc = programs[0][0]
    case.phases.append(phase)

    # a reset in the fill of r2, then r2 of every context and the round robins after it
    programs, _ = retention_programs(rng, address)
    case.phases += retention_phases(rng, programs, range(CORES),
                                    lambda core, serial, part: pixel_of_core(core, serial, row=100 + 20 * part))

    # then round robins that a fixed priority would break, without a reset
    programs = priority_programs(rng, 0x10)
    case.phases.append(priority_phase(rng, programs, range(CORES),
                                      lambda core, serial: pixel_of_core(core, serial, row=140)))
    return case


def case_reset_apb(seed):
    rng = random.Random(seed)
    case = Case("reset_apb", seed)
    phase = Phase()
    programs, _ = workload_programs(rng, 3, 0x10, 16, 2)
    phase.loads = cluster_model.uniform_load(ALL_CORES, 0, uniform_values(rng)) + program_beats(programs)
    phase.fragments = workload_fragments(rng, 500, programs)
    case.phases.append(phase)
    return case


def case_apb(seed):
    rng = random.Random(seed)
    case = Case("apb", seed)
    window = 6
    steer = cluster_model.steer_table([3, 0, 1, 2, 7, 4, 5, 6])
    phase = Phase(window=window, steer=steer)
    registers = 4 * window

    # every thread sleeps on a held texture first
    def held_program(fault, illegal):
        builder = ProgramBuilder(rng, registers, range(16))
        builder.prologue()
        builder.alu()
        if fault:
            instr = builder.alu(vop=fp16.VOP_ADD, uniform_slot=None)
            instr.src[1] = source(registers + 3)
        if illegal:
            builder.alu(sop=9 + rng.randrange(7))
        builder.tex(TEX_HELD | rng.randrange(64))
        builder.alu()
        builder.emit()
        return builder.encoded()

    kinds = {(False, False): None, (True, False): None, (False, True): None, (True, True): None}
    address = 0x10
    programs = []
    for key in kinds:
        words = held_program(*key)
        kinds[key] = address
        programs.append((address, words))
        address += len(words)
    phase.loads = cluster_model.uniform_load(ALL_CORES, 0, uniform_values(rng)) + program_beats(programs)
    flags = {2: (True, False), 5: (False, True), 6: (True, True)}
    for core in range(CORES):
        for serial in range(core + 1):
            x, y = pixel_of_core(core, serial, steer)
            phase.fragments.append(fragment(rng, x, y, kinds[flags.get(core, (False, False))]))
    rng.shuffle(phase.fragments)
    phase.hold = len(phase.fragments)
    phase.held_status = True
    case.phases.append(phase)
    return case


def case_pairing(seed):
    rng = random.Random(seed)
    case = Case("pairing", seed)
    phase = Phase()
    uniforms = uniform_values(rng)
    pairs = [(vop, sop) for vop in range(1, 12) for sop in range(1, 9)]
    rng.shuffle(pairs)

    # bank 0 threads run the pairings; the other banks sleep on long textures
    programs = []
    address = 0x08
    for thread in range(8):
        builder = ProgramBuilder(rng, 16, range(16))
        builder.tex(rng.randrange(64), with_alu=False)
        builder.prologue()
        for n in range(4):
            builder.alu(full=True, uniform_slot=None)
        chunk = pairs[thread * 11:(thread + 1) * 11]
        for position, (vop, sop) in enumerate(chunk):
            slot = position % 4 if position % 4 < 3 else None
            register = rng.randrange(2, 16)
            same = rng.random() < 0.5
            builder.alu(vop=vop, sop=sop, uniform_slot=slot, vdst=register,
                        sdst=register if same else rng.randrange(2, 16))
            if position in (3, 7):
                builder.tex(rng.randrange(64))
        builder.emit()
        programs.append((address, builder.encoded()))
        address += len(builder.words)

    # two uniform sources set illegal and the second reads zero
    builder = ProgramBuilder(rng, 16, range(16))
    builder.tex(rng.randrange(64), with_alu=False)
    builder.prologue()
    for _ in range(3):
        builder.alu(full=True, uniform_slot=None)
    instr = builder.alu(vop=fp16.VOP_MAD, uniform_slot=None, full=True)
    first_slot, second_slot = rng.sample(range(3), 2)
    instr.src[first_slot] = source(rng.randrange(16), uni=1, swz=builder.swizzle())
    instr.src[second_slot] = source(rng.randrange(16), uni=1, swz=builder.swizzle())
    builder.alu(full=True)
    builder.emit()
    illegal_address = address
    programs.append((address, builder.encoded()))
    address += len(builder.words)

    builder = ProgramBuilder(rng, 16, range(16))
    builder.tex(rng.randrange(64), with_alu=False)
    builder.prologue()
    builder.tex(TEX_LONG | rng.randrange(64))
    builder.alu()
    builder.emit()
    sleeper = builder.encoded()
    sleeper_address = address
    programs.append((address, sleeper))

    phase.loads = cluster_model.uniform_load(ALL_CORES, 0, uniforms) + program_beats(programs)
    for serial in range(THREADS):
        for core in range(CORES):
            x, y = pixel_of_core(core, serial)
            if serial % 4:
                pc = sleeper_address
            elif core == 3 and serial == 8:
                pc = illegal_address
            else:
                pc = programs[(serial // 4 + core) % 8][0]
            phase.fragments.append(fragment(rng, x, y, pc))
    phase.hold = CORES * THREADS
    case.phases.append(phase)
    return case


def window_program(rng, registers, length, fault=None, offset=0, texture=False):
    """Writes the top registers of the window early and reads two of them back at the end.

    offset picks the two, and texture puts a request between, so that every context of a core
    can hold its top registers while it sleeps.
    """
    builder = ProgramBuilder(rng, registers, range(64))
    builder.prologue()
    high = [registers - 1 - n for n in range(min(4, registers - 2))]
    for register in high:
        builder.alu(vdst=register, vmask=0xF)
    keep = set(high)
    for _ in range(length):
        instr = builder.alu(vdst=rng.choice([r for r in range(2, registers) if r not in keep]))
        if instr.sdst in keep:
            instr.sdst = 2
    if texture:
        builder.tex(rng.randrange(64), tdst=rng.choice([r for r in range(3, registers) if r not in keep]),
                    with_alu=False)
    if fault == "read":
        instr = builder.alu(vop=fp16.VOP_ADD, uniform_slot=None, vdst=2, vmask=0xF)
        instr.src[0] = source(registers + rng.randrange(64 - registers))
    elif fault == "write":
        instr = builder.alu(vop=fp16.VOP_MUL, vdst=registers + rng.randrange(64 - registers))
        builder.defined.discard(instr.vdst)
    elif fault == "texture":
        instr = builder.tex(rng.randrange(64), tdst=registers + rng.randrange(64 - registers))
        builder.defined.discard(instr.tdst)
    elif fault == "emit":
        builder.alu()
        instr = isa.Instr(kind=isa.KIND_EMIT, imm=rng.randrange(256))
        instr.src[0] = source(registers + rng.randrange(64 - registers))
        builder.words.append(instr)
        return builder.encoded()
    # a uniform before a high register, so every uniform address bit reaches the color
    instr = builder.alu(vop=fp16.VOP_MAD, uniform_slot=None, vdst=2, vmask=0xF)
    uniform_slot = rng.randrange(2)
    registers_left = [high[(offset + n) % len(high)] for n in range(3)]
    for slot in range(3):
        if slot == uniform_slot:
            index = rng.choice([n for n in range(64) if not n & 16]) if rng.random() < 0.75 else rng.randrange(64)
            instr.src[slot] = source(index, uni=1, swz=builder.swizzle())
        else:
            instr.src[slot] = source(registers_left.pop(0), swz=builder.swizzle())
    builder.emit()
    builder.words[-1].src[0] = source(2)
    return builder.encoded()


def check_top_registers(programs, registers):
    """Every register of the window's top four is written, and read by some program's last operation."""
    top = set(range(registers - 4, registers))
    written = set()
    read = set()
    for _, words in programs:
        instrs = [isa.Instr.decode(word) for word in words]
        written |= {instr.vdst for instr in instrs if instr.vop and instr.vmask == 0xF}
        read |= {source.reg for source in instrs[-2].src if not source.uni}
    if not top <= written or not top <= read:
        raise SystemExit(f"window of {registers}: top registers written {sorted(top & written)}, "
                         f"read back {sorted(top & read)}")


def case_window(seed):
    rng = random.Random(seed)
    case = Case("window", seed)
    settings = [(2, "read", 1), (0, None, None), (10, "texture", 6), (11, None, None)]
    row = 0
    for window, fault, fault_core in settings:
        phase = Phase(window=window)
        registers = core_model.window_size(window)
        programs = []
        address = 0x10
        for serial in range(3):
            words = window_program(rng, registers, 6 if registers < 64 else 10, offset=2 * serial,
                                   texture=registers == 64)
            programs.append((address, words))
            address += len(words)
        if registers == 64:
            # two contexts in each bank, all of them asleep at once with r60 to r63 live
            assert window == 0 and core_model.contexts_per_bank(THREADS, window) == 2
            check_top_registers(programs, registers)
            phase.hold = CORES * 8
        if fault:
            faulty = window_program(rng, registers, 4, fault)
            fault_address = address
            programs.append((address, faulty))
            if window == 10:
                emit_address = address + len(faulty)
                programs.append((emit_address, window_program(rng, registers, 3, "emit")))
        phase.loads = program_beats(programs)
        if not case.phases:
            phase.loads = cluster_model.uniform_load(ALL_CORES, 0, uniform_values(rng, 64)) + phase.loads
        count = 160 if registers < 40 else 96
        for serial in range(count):
            core = serial % CORES
            x, y = pixel_of_core(core, serial // CORES, row=row)
            pc = programs[rng.randrange(3)][0]
            if fault and core == fault_core and serial // CORES in (2, 5):
                pc = fault_address if serial // CORES == 2 or window != 10 else emit_address
            phase.fragments.append(fragment(rng, x, y, pc))
        row += 64
        case.phases.append(phase)
    return case


def case_steer(seed):
    rng = random.Random(seed)
    case = Case("steer", seed)

    # steering index 7 goes to core 3, so core 7 takes nothing
    steer = cluster_model.steer_table([0, 1, 2, 3, 4, 5, 6, 3])
    phase = Phase(steer=steer)
    programs, address = workload_programs(rng, 3, 0x10, 8, 1)
    long_program = random_program(rng, 4, 1, index=TEX_LONG)
    long_address = address
    programs_all = programs + [(long_address, long_program)]
    phase.loads = cluster_model.uniform_load(ALL_CORES, 0, uniform_values(rng)) + program_beats(programs_all)
    fragments = workload_fragments(rng, 200, programs)
    # one pixel of core 3 and one of core 0 get three fragments in a row, the first held long
    for position, (x, y) in ((20, (3, 60)), (120, (4, 62))):
        group = [core_model.Fragment(attr0=moderate_vector(rng), attr1=rng.randrange(1 << 32), x=x, y=y,
                                     pc=long_address)]
        for _ in range(2):
            group.append(core_model.Fragment(attr0=moderate_vector(rng), attr1=rng.randrange(1 << 32), x=x,
                                             y=y, pc=rng.choice(programs)[0]))
        fragments[position:position] = group
    phase.fragments = fragments
    phase.pixel_hold = {3: 1, 0: 1}
    case.phases.append(phase)

    # a reversed table
    phase = Phase(steer=cluster_model.steer_table([7, 6, 5, 4, 3, 2, 1, 0]))
    phase.fragments = workload_fragments(rng, 160, programs, row=100)
    case.phases.append(phase)
    return case


def case_steer_busy(seed):
    """A fragment of pixel (3, 1) on core 7 sleeps on a held texture, then its color waits in the
    merges behind one color from each of cores 0 to 5.  Once it has left, steering index 7 moves
    to core 0 and a second fragment of the pixel follows."""
    rng = random.Random(seed)
    case = Case("steer_busy", seed)
    phase = Phase()
    held = ProgramBuilder(rng, 16, range(16))
    held.prologue()
    held.alu()
    held.tex(TEX_HELD | rng.randrange(64))
    held.alu()
    held.emit()
    quick_address = 0x10 + len(held.words)
    quick = random_program(rng, 4, 0)
    phase.loads = cluster_model.uniform_load(ALL_CORES, 0, uniform_values(rng)) + \
        program_beats([(0x10, held.encoded()), (quick_address, quick)])
    phase.fragments = [fragment(rng, 3, 1, 0x10)]
    for core in range(6):
        phase.fragments.append(fragment(rng, *pixel_of_core(core, 1), quick_address))
    case.phases.append(phase)

    phase = Phase(steer=cluster_model.steer_table([0, 1, 2, 3, 4, 5, 6, 0]))
    phase.fragments = [fragment(rng, 3, 1, quick_address)]
    case.phases.append(phase)
    return case


def cancelling_addend(rng, a, b):
    """An addend close to -a*b, so the sum loses a random number of leading bits."""
    product = fp16.mul(a, b)
    if not fp16.is_finite(product) or fp16.is_zero(product):
        return rng.randrange(1 << 16)
    addend = product ^ 0x8000
    if rng.random() < 0.7:
        spread = 1 << rng.randrange(11)
        addend = (addend & 0x8000) | max(0x0400, min(0x7BFF, (addend & 0x7FFF) + rng.randint(-spread, spread)))
    else:
        addend = (addend & 0x83FF) | (max(1, min(30, ((addend >> 10) & 0x1F) + rng.randint(-12, 12))) << 10)
    return addend


def cancellation_fragment(rng, x, y, pc):
    """attr0 = (a, c, a', c') and attr1 = (b, b') with c close to -a*b and c' to -a'*b'."""
    def operand():
        return (rng.randrange(2) << 15) | (rng.randrange(8, 23) << 10) | rng.randrange(1024)
    lanes = []
    factors = []
    for _ in range(2):
        a, b = operand(), operand()
        lanes += [a, cancelling_addend(rng, a, b)]
        factors.append(b)
    attr0 = sum(value << (16 * n) for n, value in enumerate(lanes))
    attr1 = factors[0] | (factors[1] << 16)
    return core_model.Fragment(attr0=attr0, attr1=attr1, x=x, y=y, pc=pc)


def cancellation_programs(rng, address):
    """Vector and scalar multiply-adds whose sums cancel, in every lane."""
    programs = []
    for swap in (0, 1):
        # a = r0.x or r0.z, c = r0.y or r0.w, b = r1.x or r1.y, alternating by lane
        order = [(0, 1, 0), (2, 3, 1)]
        lanes = [order[(lane + swap) % 2] for lane in range(4)]
        instr = isa.Instr(vop=fp16.VOP_MAD, vdst=2, vmask=0x7, sop=fp16.SOP_MAD, swe=1, sdst=2, scomp=3)
        instr.src[0] = source(0, swz=sum(a << (2 * n) for n, (a, _, _) in enumerate(lanes)))
        instr.src[1] = source(1, swz=sum(b << (2 * n) for n, (_, _, b) in enumerate(lanes)))
        instr.src[2] = source(0, swz=sum(c << (2 * n) for n, (_, c, _) in enumerate(lanes)))
        a, c, b = order[swap][0], order[swap][1], order[swap][2]
        instr.sa = isa.scalar_operand(0, a)
        instr.sb = isa.scalar_operand(1, b)
        instr.sc = isa.scalar_operand(2, c)
        programs.append((address, [instr.encode(), emit(2, 0xC0 | swap).encode()]))
        address += 2
    return programs, address


SWEEP_ORDERS = ((fp16.SOP_RCP, fp16.SOP_RSQ, fp16.SOP_EX2, fp16.SOP_LG2),
                (fp16.SOP_LG2, fp16.SOP_EX2, fp16.SOP_RSQ, fp16.SOP_RCP))


def sweep_programs(address):
    """Each table function on one component of r0, written to the same component of r2."""
    programs = []
    for order in SWEEP_ORDERS:
        words = []
        for lane, sop in enumerate(order):
            instr = isa.Instr(sop=sop, swe=1, sdst=2, scomp=lane, sa=isa.scalar_operand(0, lane))
            if lane == 0:
                instr.vop, instr.vdst, instr.vmask = fp16.VOP_MOV, 2, 0xF
            words.append(instr.encode())
        words.append(emit(2, 0xA0 + len(programs)).encode())
        programs.append((address, words))
        address += len(words)
    return programs, address


def table_input(rng, sop, segment):
    """An input whose 10-bit fraction falls in the given interpolation segment."""
    fraction = (segment << 5) | rng.randrange(32)
    if sop == fp16.SOP_EX2:
        value = Fraction(rng.randrange(-8, 8)) + Fraction(fraction, 1024)
        return fp16.round_fraction(value)
    sign = rng.randrange(2) if sop == fp16.SOP_RCP else 0
    if segment == 0:
        # exact powers of two, up to the largest exponent
        return (sign << 15) | (rng.choice([1, 2, 14, 15, 16, 29, 30]) << 10)
    return (sign << 15) | (rng.randrange(1, 31) << 10) | fraction


def sweep_fragment(rng, x, y, pc, order, segment):
    lanes = [table_input(rng, sop, (segment + 8 * lane) % 32) for lane, sop in enumerate(order)]
    attr0 = sum(value << (16 * lane) for lane, value in enumerate(lanes))
    return core_model.Fragment(attr0=attr0, attr1=rng.randrange(1 << 32), x=x, y=y, pc=pc)


def case_arith(seed):
    rng = random.Random(seed)
    case = Case("arith", seed)
    phase = Phase()
    uniforms = [random_vector(rng) for _ in range(16)]
    programs = []
    address = 0
    pairs = [(vop, sop) for vop in range(1, 12) for sop in range(1, 9)]
    for vop, sop in pairs:
        instr = isa.Instr(vop=vop, vdst=2, vmask=0x7, sop=sop, swe=1, sdst=2, scomp=3,
                          rnd=rng.randrange(2))
        instr.src[0] = source(0, swz=rng.randrange(256), neg=int(rng.random() < 0.2),
                              absolute=int(rng.random() < 0.2))
        instr.src[1] = source(1, swz=sum(rng.randrange(2) << (2 * n) for n in range(4)),
                              neg=int(rng.random() < 0.2), absolute=int(rng.random() < 0.2))
        instr.src[2] = source(rng.randrange(16), uni=1, swz=rng.randrange(256), neg=int(rng.random() < 0.2))
        instr.sa = isa.scalar_operand(0, rng.randrange(4))
        instr.sb = isa.scalar_operand(1, rng.randrange(2))
        instr.sc = isa.scalar_operand(2, rng.randrange(4)) if rng.random() < 0.9 else isa.ZERO_OPERAND
        # emit r2 after writing it: x, y, z from the vector lanes and w from the scalar unit
        programs.append((address, [instr.encode(), emit(2, rng.randrange(256)).encode()]))
        address += 2

    # undefined encodings set illegal and leave their destinations alone
    def illegal_program(change):
        words = []
        instr = isa.Instr(vop=fp16.VOP_MOV, vdst=2, vmask=0xF)
        instr.src[0] = source(0, swz=rng.randrange(256))
        words.append(instr)
        instr = isa.Instr(vop=fp16.VOP_ADD, vdst=2, vmask=0xF, sop=fp16.SOP_RCP, swe=1, sdst=2, scomp=1,
                          sa=isa.scalar_operand(1, 0))
        instr.src[0] = source(0, swz=rng.randrange(256))
        instr.src[1] = source(1, swz=0)
        change(instr)
        words.append(instr)
        words.append(emit(2, 0x5A))
        return [w.encode() for w in words]

    def undefined_vop(instr):
        instr.vop = 12 + rng.randrange(4)

    def undefined_sop(instr):
        instr.sop = 9 + rng.randrange(7)

    def undefined_kind(instr):
        instr.kind = isa.KIND_UNDEFINED

    def uniform_tex(instr):
        instr.kind = isa.KIND_TEX
        instr.tdst = 3
        instr.imm = 5
        instr.src[0] = source(4, uni=1)

    illegal = []
    for change in (undefined_vop, undefined_sop, undefined_kind, uniform_tex):
        words = illegal_program(change)
        illegal.append((address, words))
        address += len(words)
    uniform_emit = isa.Instr(kind=isa.KIND_EMIT, imm=0x33)
    uniform_emit.src[0] = source(5, uni=1)
    illegal.append((address, [uniform_emit.encode()]))
    address += 1
    cancelling, address = cancellation_programs(rng, address)
    sweeps, address = sweep_programs(address)
    assert address <= 256

    phase.loads = cluster_model.uniform_load(ALL_CORES, 0, uniforms) + \
        program_beats(programs + illegal + cancelling + sweeps)
    serials = [0] * CORES
    for repeat in range(3):
        for start, _ in programs:
            core = rng.randrange(CORES)
            x, y = pixel_of_core(core, serials[core])
            serials[core] += 1
            phase.fragments.append(fragment(rng, x, y, start, corner=True))
    for start, _ in illegal:
        for core in (5, 7):
            x, y = pixel_of_core(core, serials[core])
            serials[core] += 1
            phase.fragments.append(fragment(rng, x, y, start, corner=True))
    for serial in range(96):
        core = rng.randrange(CORES)
        x, y = pixel_of_core(core, serials[core])
        serials[core] += 1
        phase.fragments.append(cancellation_fragment(rng, x, y, cancelling[serial % 2][0]))
    for serial in range(192):
        core = rng.randrange(CORES)
        x, y = pixel_of_core(core, serials[core])
        serials[core] += 1
        which = serial % 2
        phase.fragments.append(sweep_fragment(rng, x, y, sweeps[which][0], SWEEP_ORDERS[which], (serial // 2) % 32))
    rng.shuffle(phase.fragments)
    case.phases.append(phase)
    case.cancelling = [start for start, _ in cancelling]
    case.sweeps = [start for start, _ in sweeps]
    return case


# core cases

def core_case_workload(seed):
    rng = random.Random(seed)
    case = Case("workload", seed, "core")
    phase = Phase()
    programs, _ = workload_programs(rng, 4, 0x10, 24, 1)
    phase.loads = cluster_model.uniform_load(ALL_CORES, 0, uniform_values(rng)) + program_beats(programs)
    phase.fragments = workload_fragments(rng, 120, programs)
    case.phases.append(phase)
    return case


def core_case_texture(seed):
    rng = random.Random(seed)
    case = Case("texture", seed, "core")
    programs, address = ordering_programs(rng, 0x10)
    for parity in (1, 0):
        row = 4 * (1 - parity)
        phase = ordering_phase(rng, programs, parity, [0], lambda core, serial: pixel(serial, 64, row))
        if parity:
            phase.loads = cluster_model.uniform_load(ALL_CORES, 0, uniform_values(rng)) + program_beats(programs)
        case.phases.append(phase)

    phase = Phase()
    more, _ = workload_programs(rng, 2, address, 8, 3)
    more.append((0x80, random_program(rng, 6, 2, index=TEX_LONG)))
    phase.loads = program_beats(more)
    phase.fragments = workload_fragments(rng, 64, more, row=10)
    case.phases.append(phase)
    return case


def core_case_pload(seed):
    rng = random.Random(seed)
    case = Case("pload", seed, "core")
    phase = Phase()
    programs, address = workload_programs(rng, 3, 0x10, 16, 1)
    phase.loads = cluster_model.uniform_load(ALL_CORES, 0, uniform_values(rng)) + program_beats(programs)
    first = workload_fragments(rng, 80, programs)
    late_programs = [(address, random_program(rng, 10, 1, uniforms=range(32, 40))),
                     (0xFD, random_program(rng, 5, 0, uniforms=range(40, 48)))]
    phase.mid_loads = (program_beats(programs) + program_beats(late_programs)
                       + cluster_model.uniform_load(ALL_CORES, 0x20, uniform_values(rng, 8))
                       + cluster_model.uniform_load(ALL_CORES, 0xE8, uniform_values(rng, 8)))
    second = workload_fragments(rng, 40, late_programs, row=10)
    phase.fragments = first + second
    phase.split = len(first)
    case.phases.append(phase)
    return case


def core_case_window(seed):
    rng = random.Random(seed)
    case = Case("window", seed, "core")
    for number, (window, faults) in enumerate(((2, ("read", "write")), (0, ()), (10, ("texture", "emit")),
                                               (11, ()))):
        phase = Phase(window=window)
        registers = core_model.window_size(window)
        programs = []
        address = 0x10
        for serial in range(2):
            words = window_program(rng, registers, 5 if registers < 64 else 8, offset=2 * serial,
                                   texture=registers == 64)
            programs.append((address, words))
            address += len(words)
        if registers == 64:
            assert window == 0 and core_model.contexts_per_bank(THREADS, window) == 2
            check_top_registers(programs, registers)
            phase.hold = 8
        fault_addresses = []
        for fault in faults:
            words = window_program(rng, registers, 3, fault)
            fault_addresses.append(address)
            programs.append((address, words))
            address += len(words)
        phase.loads = program_beats(programs)
        if number == 0:
            phase.loads = cluster_model.uniform_load(ALL_CORES, 0, uniform_values(rng, 64)) + phase.loads
        count = 48 if registers < 40 else 24
        for serial in range(count):
            pc = programs[serial % 2][0]
            if fault_addresses and serial in (7, 20):
                pc = fault_addresses[0 if serial == 7 else -1]
            phase.fragments.append(fragment(rng, *pixel(serial, 64, 8 * number), pc))
        case.phases.append(phase)
    return case


# one infinity with and without an overflow, in written, masked and dropped results
OVERFLOW_PROGRAM = """
mul r2.xyz, r0, r1.xyxx ; ex2 r3.x, r0.x
add r4, r0, r0 ; ex2 r3.y, r0.y
mad r5, r0, r1.xxyy, r0.wzyx ; mad r3.z, r0.x, r1.x, r0.w
mul r20, r0, r1.xyxy ; ex2 r3.x, r0.x ; set swe=0
rcp r3.w, r0.z
emit r3, 0x5f
"""

# attr0 and attr1 of its fragments
OVERFLOW_OPERANDS = (
    ((0x7BFF, 0x7C00, 0x7E00, 0x7BFF), (0x4000, 0x3C00)),   # 65504 x 2, inf x 1, NaN, 65504 + 65504, EX2(65504)
    ((0x4C00, 0x4BFF, 0x0000, 0xFBFF), (0x4000, 0xBC00)),   # EX2(16), EX2(15.99), RCP(0), 65504 + 16 as a tie
    ((0x0000, 0x7BFF, 0x3C00, 0x7C00), (0x7BFF, 0x4000)),   # EX2(0), inf + inf, inf x 0 + inf
)


def core_case_arith(seed):
    rng = random.Random(seed)
    top = case_arith(seed)
    case = Case("arith", seed, "core")
    case.overflows = True
    phase = Phase()
    overflow_address = 0xE0
    assert max(f.pc for f in top.phases[0].fragments) < overflow_address
    phase.loads = top.phases[0].loads + program_beats([(overflow_address, isa.assemble(OVERFLOW_PROGRAM))])
    starts = sorted({f.pc for f in top.phases[0].fragments} - set(top.cancelling) - set(top.sweeps))
    for serial, start in enumerate(starts):
        phase.fragments.append(fragment(rng, *pixel(serial), start, corner=True))
    for serial in range(64):
        phase.fragments.append(cancellation_fragment(rng, *pixel(serial, 64, 4), top.cancelling[serial % 2]))
    for serial in range(64):
        which = serial % 2
        phase.fragments.append(sweep_fragment(rng, *pixel(serial, 64, 8), top.sweeps[which], SWEEP_ORDERS[which],
                                              serial // 2))
    for serial in range(2 * len(OVERFLOW_OPERANDS)):
        lanes, factors = OVERFLOW_OPERANDS[serial % len(OVERFLOW_OPERANDS)]
        phase.fragments.append(core_model.Fragment(attr0=core_model.pack(lanes), attr1=core_model.pack(factors),
                                                   x=serial, y=12, pc=overflow_address))
    rng.shuffle(phase.fragments)
    case.phases.append(phase)
    return case


def core_case_reset(seed):
    rng = random.Random(seed)
    case = Case("reset", seed, "core")
    phase = Phase()
    programs, address = workload_programs(rng, 3, 0x10, 12, 2)
    phase.loads = cluster_model.uniform_load(ALL_CORES, 0, uniform_values(rng)) + program_beats(programs)
    phase.fragments = workload_fragments(rng, 100, programs)
    case.phases.append(phase)
    phase = Phase()
    phase.loads = program_beats(programs)
    phase.fragments = workload_fragments(rng, 60, programs, row=10)
    case.phases.append(phase)

    # a reset in the fill of r2, then r2 of every context and the round robins after it
    programs, _ = retention_programs(rng, address)
    case.phases += retention_phases(rng, programs, [0], lambda core, serial, part: pixel(serial, 64, 20 + 2 * part))

    # then round robins that a fixed priority would break, without a reset
    programs = priority_programs(rng, 0x10)
    case.phases.append(priority_phase(rng, programs, [0], lambda core, serial: pixel(serial, 64, 24)))
    return case


def core_case_status(seed):
    rng = random.Random(seed)
    case = Case("status", seed, "core")
    phase = Phase()
    builder = ProgramBuilder(rng, 16, range(16))
    builder.prologue()
    instr = builder.alu(vop=fp16.VOP_ADD, uniform_slot=None)
    instr.src[1] = source(16 + rng.randrange(48))
    builder.alu(vop=12 + rng.randrange(4))
    builder.tex(TEX_HELD | rng.randrange(64))
    builder.alu()
    builder.emit()
    clean = random_program(rng, 4, 1)
    phase.loads = cluster_model.uniform_load(ALL_CORES, 0, uniform_values(rng)) + \
        program_beats([(0x20, builder.encoded()), (0x40, clean)])
    phase.fragments = [fragment(rng, *pixel(serial), 0x20) for serial in range(12)]
    # a second fragment of the first pixel waits behind the held thread
    phase.fragments.append(fragment(rng, *pixel(0), 0x40))
    phase.pixel_hold = {0: 1}
    phase.hold = 12
    phase.held_status = True
    case.phases.append(phase)
    return case


def core_case_backpressure(seed):
    rng = random.Random(seed)
    case = Case("backpressure", seed, "core")
    phase = Phase()
    programs, address = workload_programs(rng, 3, 0x10, 8, 2)
    phase.loads = cluster_model.uniform_load(ALL_CORES, 0, uniform_values(rng)) + program_beats(programs)
    fragments = workload_fragments(rng, 90, programs)
    for serial in range(5, 90, 6):
        fragments[serial].x, fragments[serial].y = fragments[serial - 2].x, fragments[serial - 2].y
    late = [(address, random_program(rng, 6, 1, uniforms=range(32, 40)))]
    phase.mid_loads = program_beats(late) + cluster_model.uniform_load(ALL_CORES, 0x20, uniform_values(rng, 8))
    phase.fragments = fragments + workload_fragments(rng, 30, late, row=10)
    phase.split = len(fragments)
    case.phases.append(phase)
    return case


CORE_CASES = (core_case_workload, core_case_backpressure, core_case_texture, core_case_pload, core_case_window, core_case_arith,
              core_case_reset, core_case_status)

CASES = (case_workload, case_texture, case_backpressure, case_pload, case_reset_core, case_reset_apb,
         case_apb, case_pairing, case_window, case_steer, case_arith, case_steer_busy)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--only", nargs="*", default=None, help="cases such as top/workload core/arith")
    arguments = parser.parse_args()
    for make in CASES + CORE_CASES:
        case = make(arguments.seed * 1000003 + zlib.crc32(make.__name__.encode()) % 1000003)
        if arguments.only and f"{case.level}/{case.name}" not in arguments.only:
            continue
        if case.level == "top":
            state = cluster_model.Cluster(threads=THREADS)
        else:
            state = core_model.Core(threads=THREADS)
        case.write(arguments.out, state)
        print(f"{case.level}/{case.name}: {len(case.phases)} phases, "
              f"{sum(len(p.fragments) for p in case.phases)} fragments")


if __name__ == "__main__":
    main()
