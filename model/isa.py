"""Instruction word of the shader core, with an assembler and a disassembler.

Assembler syntax
----------------

One line gives one 128-bit word.  Its parts are separated by ``;`` and ``#``
starts a comment.  A line may open with a label (``name:``) that names the
address of its word.

``mad r3.xyzw, r1.xyzw, -c2.x, |r0|.wzyx ; rcp r5.y, r1.x ; tex r7, r2, 3``

Vector operation
    ``mad mul add min max slt sge seq sne mov sel`` or ``vopN`` for any code.
    The destination is ``rN`` with an optional write mask (``r3.xz``), and the
    sources ``a``, ``b``, ``c`` go to source slots 0, 1 and 2.

Sources
    ``rN`` is a temporary and ``cN`` a uniform.  ``-`` negates and ``|..|``
    takes the absolute value (``-|r1|.x``).  A swizzle has one to four letters
    of ``xyzw``; a short one repeats its last letter (``.x`` is ``.xxxx``).

Scalar operation
    ``f2i i2f rcp rsq ex2 lg2 smad smov``, or ``sopN`` for any code.  ``mad``
    and ``mov`` name the scalar unit when the line already has a vector
    operation.  The destination is ``rN.c``.  An operand is ``rN.c`` or
    ``cN.c`` with modifiers, and takes the source slot that already reads the
    same register with the same modifiers, or else a free slot.  ``sK.c``
    names slot K directly and ``zero`` gives +0.

Sends
    ``tex rD, rC, index`` requests texture ``index`` at the coordinates in
    ``rC`` and writes the texel to ``rD``.  ``emit rC, target`` sends ``rC`` as
    the color.  The send register is always source slot 0.

Other parts
    ``rnd`` sets the rounding select, ``kind3`` the undefined kind, and
    ``set FIELD=VALUE ...`` any field of `Instr` (``src1.swz=0x1b``, ``sa=7``,
    ``swe=0``, ``reserved=1``) after the rest of the line is placed.
    ``.word VALUE`` gives a whole word and ``nop`` an empty part.

Unused source slots read r0 with the identity swizzle, and an unused scalar
operand reads +0, so unused fields never address a register beyond r0.
"""

import re
from dataclasses import dataclass, field

from . import fp16

KIND_ALU, KIND_TEX, KIND_EMIT, KIND_UNDEFINED = range(4)
COMPONENTS = "xyzw"
IDENTITY_SWIZZLE = 0xE4
ZERO_OPERAND = 3

# (lsb, width) of every field
SOURCE_FIELDS = {"reg": (0, 6), "uni": (6, 1), "swz": (7, 8), "neg": (15, 1), "abs": (16, 1)}
WORD_FIELDS = {
    "src0": (0, 17), "src1": (17, 17), "src2": (34, 17),
    "vop": (51, 4), "vdst": (55, 6), "vmask": (61, 4),
    "sop": (65, 4), "sa": (69, 4), "sb": (73, 4), "sc": (77, 4),
    "sdst": (81, 6), "scomp": (87, 2), "swe": (89, 1),
    "kind": (90, 2), "imm": (92, 8), "tdst": (100, 6), "rnd": (106, 1),
    "reserved": (107, 21),
}

VECTOR_OPERANDS = {
    fp16.VOP_MAD: 3, fp16.VOP_MUL: 2, fp16.VOP_ADD: 2, fp16.VOP_MIN: 2, fp16.VOP_MAX: 2,
    fp16.VOP_SLT: 2, fp16.VOP_SGE: 2, fp16.VOP_SEQ: 2, fp16.VOP_SNE: 2, fp16.VOP_MOV: 1,
    fp16.VOP_SEL: 3,
}
SCALAR_OPERANDS = {
    fp16.SOP_MAD: 3, fp16.SOP_F2I: 1, fp16.SOP_I2F: 1, fp16.SOP_RCP: 1, fp16.SOP_RSQ: 1,
    fp16.SOP_EX2: 1, fp16.SOP_LG2: 1, fp16.SOP_MOV: 1,
}


class AssemblyError(ValueError):
    pass


def _bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def _place(value, lsb, width, name):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name}={value} does not fit in {width} bits")
    return value << lsb


@dataclass
class Source:
    reg: int = 0
    uni: int = 0
    swz: int = IDENTITY_SWIZZLE
    neg: int = 0
    abs: int = 0

    def encode(self):
        return sum(_place(getattr(self, name), lsb, width, name)
                   for name, (lsb, width) in SOURCE_FIELDS.items())

    @classmethod
    def decode(cls, value):
        return cls(**{name: _bits(value, lsb, width) for name, (lsb, width) in SOURCE_FIELDS.items()})

    def lane(self, lane):
        """Source component that feeds a lane."""
        return (self.swz >> (2 * lane)) & 3


def scalar_operand(source, component):
    return source | (component << 2)


@dataclass
class Instr:
    src: list = field(default_factory=lambda: [Source(), Source(), Source()])
    vop: int = 0
    vdst: int = 0
    vmask: int = 0
    sop: int = 0
    sa: int = ZERO_OPERAND
    sb: int = ZERO_OPERAND
    sc: int = ZERO_OPERAND
    sdst: int = 0
    scomp: int = 0
    swe: int = 0
    kind: int = KIND_ALU
    imm: int = 0
    tdst: int = 0
    rnd: int = 0
    reserved: int = 0

    def encode(self):
        word = 0
        for name, (lsb, width) in WORD_FIELDS.items():
            if name.startswith("src"):
                value = self.src[int(name[3])].encode()
            else:
                value = getattr(self, name)
            word |= _place(value, lsb, width, name)
        return word

    @classmethod
    def decode(cls, word):
        if not 0 <= word < (1 << 128):
            raise ValueError("instruction word is 128 bits")
        values = {name: _bits(word, lsb, width) for name, (lsb, width) in WORD_FIELDS.items()
                  if not name.startswith("src")}
        sources = [Source.decode(_bits(word, *WORD_FIELDS[f"src{slot}"])) for slot in range(3)]
        return cls(src=sources, **values)

    def set_field(self, name, value):
        if name.startswith("src"):
            slot, _, part = name[3:].partition(".")
            slot = int(slot)
            if part:
                if part not in SOURCE_FIELDS:
                    raise AssemblyError(f"unknown source field {part}")
                lsb, width = SOURCE_FIELDS[part]
                _place(value, 0, width, name)
                setattr(self.src[slot], part, value)
            else:
                _place(value, 0, 17, name)
                self.src[slot] = Source.decode(value)
            return
        if name not in WORD_FIELDS:
            raise AssemblyError(f"unknown field {name}")
        _place(value, 0, WORD_FIELDS[name][1], name)
        setattr(self, name, value)


def encode(instr):
    return instr.encode()


def decode(word):
    return Instr.decode(word)


def split_words(word):
    """Program load data beats of one instruction, low half first."""
    return [word & ((1 << 64) - 1), word >> 64]


# assembler

VECTOR_NAMES = {name: code for code, name in enumerate(fp16.VOP_NAMES) if code}
SCALAR_NAMES = {"f2i": fp16.SOP_F2I, "i2f": fp16.SOP_I2F, "rcp": fp16.SOP_RCP,
                "rsq": fp16.SOP_RSQ, "ex2": fp16.SOP_EX2, "lg2": fp16.SOP_LG2,
                "smad": fp16.SOP_MAD, "smov": fp16.SOP_MOV}
SHARED_NAMES = {"mad": fp16.SOP_MAD, "mov": fp16.SOP_MOV}

_REGISTER = r"(?P<file>[rc])(?P<reg>\d+)"
_SOURCE = re.compile(
    r"^(?P<neg>-)?(?P<bar>\|)?" + _REGISTER + r"(?P<endbar>\|)?(?:\.(?P<swz>[xyzw]{1,4}))?$")
_SLOT = re.compile(r"^s(?P<slot>[0-2])\.(?P<comp>[xyzw])$")


def _number(text):
    try:
        return int(text, 0)
    except ValueError:
        raise AssemblyError(f"bad number {text!r}") from None


def _register(text, what):
    match = re.fullmatch(r"r(\d+)", text)
    if not match:
        raise AssemblyError(f"{what} must be a temporary register, not {text!r}")
    return int(match.group(1))


def _parse_source(text):
    """(Source, swizzle given) of a source operand."""
    match = _SOURCE.match(text)
    if not match or bool(match.group("bar")) != bool(match.group("endbar")):
        raise AssemblyError(f"bad source {text!r}")
    letters = match.group("swz") or "xyzw"
    letters = letters + letters[-1] * (4 - len(letters))
    swizzle = sum(COMPONENTS.index(letter) << (2 * lane) for lane, letter in enumerate(letters))
    return Source(reg=int(match.group("reg")), uni=int(match.group("file") == "c"), swz=swizzle,
                  neg=int(bool(match.group("neg"))), abs=int(bool(match.group("bar"))))


def _parse_vector_destination(text):
    match = re.fullmatch(r"r(\d+)(?:\.([xyzw]{1,4}))?", text)
    if not match:
        raise AssemblyError(f"bad vector destination {text!r}")
    letters = match.group(2) or "xyzw"
    if list(letters) != sorted(set(letters), key=COMPONENTS.index):
        raise AssemblyError(f"write mask {letters!r} must name components once, in order")
    return int(match.group(1)), sum(1 << COMPONENTS.index(letter) for letter in letters)


def _parse_scalar_destination(text):
    match = re.fullmatch(r"r(\d+)\.([xyzw])", text)
    if not match:
        raise AssemblyError(f"bad scalar destination {text!r}")
    return int(match.group(1)), COMPONENTS.index(match.group(2))


def _split_operands(text):
    return [operand.strip() for operand in text.split(",")] if text.strip() else []


@dataclass
class _Line:
    vector: tuple = None
    scalar: tuple = None
    send: tuple = None
    rnd: int = 0
    kind3: bool = False
    settings: list = field(default_factory=list)
    word: int = None


def _classify(line, mnemonic, operands, text):
    raw_vector = re.fullmatch(r"vop(\d+)", mnemonic)
    raw_scalar = re.fullmatch(r"sop(\d+)", mnemonic)
    if mnemonic in VECTOR_NAMES and mnemonic not in SHARED_NAMES:
        target = "vector"
        code = VECTOR_NAMES[mnemonic]
    elif mnemonic in SCALAR_NAMES:
        target, code = "scalar", SCALAR_NAMES[mnemonic]
    elif mnemonic in SHARED_NAMES:
        target = "vector" if line.vector is None else "scalar"
        code = VECTOR_NAMES[mnemonic] if target == "vector" else SHARED_NAMES[mnemonic]
    elif raw_vector:
        target, code = "vector", int(raw_vector.group(1))
    elif raw_scalar:
        target, code = "scalar", int(raw_scalar.group(1))
    else:
        raise AssemblyError(f"unknown operation {mnemonic!r} in {text!r}")

    if getattr(line, target) is not None:
        raise AssemblyError(f"two {target} operations in {text!r}")
    setattr(line, target, (code, operands))


def _parse_line(text):
    line = _Line()
    for part in text.split(";"):
        part = part.strip()
        if not part or part == "nop":
            continue
        mnemonic, _, rest = part.partition(" ")
        mnemonic = mnemonic.lower()
        if mnemonic == ".word":
            line.word = _number(rest.strip())
        elif mnemonic in ("tex", "emit"):
            if line.send is not None:
                raise AssemblyError(f"two sends in {text!r}")
            line.send = (mnemonic, _split_operands(rest))
        elif mnemonic == "rnd" and not rest:
            line.rnd = 1
        elif mnemonic == "kind3" and not rest:
            line.kind3 = True
        elif mnemonic == "set":
            for assignment in rest.split():
                name, equals, value = assignment.partition("=")
                if not equals:
                    raise AssemblyError(f"bad setting {assignment!r}")
                line.settings.append((name, _number(value)))
        else:
            _classify(line, mnemonic, _split_operands(rest), text)
    return line


def _same_read(first, second):
    return (first.reg, first.uni, first.neg, first.abs) == (second.reg, second.uni, second.neg, second.abs)


def _build(line, text):
    instr = Instr()
    used = [False, False, False]

    # vector operation, sources a b c in slots 0 1 2
    if line.vector is not None:
        code, operands = line.vector
        if not operands:
            raise AssemblyError(f"vector operation without destination in {text!r}")
        instr.vop = code
        instr.vdst, instr.vmask = _parse_vector_destination(operands[0])
        sources = operands[1:]
        expected = VECTOR_OPERANDS.get(code)
        if expected is not None and len(sources) != expected:
            raise AssemblyError(f"{fp16.VOP_NAMES[code]} takes {expected} sources in {text!r}")
        if len(sources) > 3:
            raise AssemblyError(f"more than three sources in {text!r}")
        for slot, operand in enumerate(sources):
            instr.src[slot] = _parse_source(operand)
            used[slot] = True

    # send register in slot 0
    if line.send is not None:
        name, operands = line.send
        if name == "tex":
            if len(operands) != 3:
                raise AssemblyError(f"tex takes destination, coordinates and index in {text!r}")
            instr.kind = KIND_TEX
            instr.tdst = _register(operands[0], "texture destination")
            register = _register(operands[1], "coordinates")
            instr.imm = _number(operands[2])
        else:
            if len(operands) != 2:
                raise AssemblyError(f"emit takes a color register and a target in {text!r}")
            instr.kind = KIND_EMIT
            register = _register(operands[0], "color")
            instr.imm = _number(operands[1])
        if used[0] and (instr.src[0].reg != register or instr.src[0].uni):
            raise AssemblyError(f"send register r{register} must be the vector source a in {text!r}")
        if not used[0]:
            instr.src[0] = Source(reg=register)
            used[0] = True

    # scalar operation, operands placed in matching or free slots
    if line.scalar is not None:
        code, operands = line.scalar
        if not operands:
            raise AssemblyError(f"scalar operation without destination in {text!r}")
        instr.sop = code
        instr.swe = 1
        instr.sdst, instr.scomp = _parse_scalar_destination(operands[0])
        arguments = operands[1:]
        expected = SCALAR_OPERANDS.get(code)
        if expected is not None and len(arguments) != expected:
            raise AssemblyError(f"{fp16.SOP_NAMES[code]} takes {expected} operands in {text!r}")
        if len(arguments) > 3:
            raise AssemblyError(f"more than three scalar operands in {text!r}")
        for position, operand in enumerate(arguments):
            value = _place_scalar_operand(instr, used, operand, text)
            setattr(instr, ("sa", "sb", "sc")[position], value)

    if line.rnd:
        instr.rnd = 1
    if line.kind3:
        if line.send is not None:
            raise AssemblyError(f"kind3 and a send in {text!r}")
        instr.kind = KIND_UNDEFINED
    for name, value in line.settings:
        try:
            instr.set_field(name, value)
        except ValueError as error:
            raise AssemblyError(f"{error} in {text!r}") from None
    return instr


def _place_scalar_operand(instr, used, operand, text):
    if operand == "zero":
        return ZERO_OPERAND
    slot_match = _SLOT.match(operand)
    if slot_match:
        return scalar_operand(int(slot_match.group("slot")), COMPONENTS.index(slot_match.group("comp")))

    match = re.fullmatch(r"(.*)\.([xyzw])", operand)
    if not match:
        raise AssemblyError(f"scalar operand {operand!r} needs one component in {text!r}")
    wanted = _parse_source(match.group(1))
    component = COMPONENTS.index(match.group(2))
    for slot in range(3):
        if used[slot] and _same_read(instr.src[slot], wanted):
            return scalar_operand(slot, component)
    for slot in range(3):
        if not used[slot]:
            wanted.swz = IDENTITY_SWIZZLE
            instr.src[slot] = wanted
            used[slot] = True
            return scalar_operand(slot, component)
    raise AssemblyError(f"no free source slot for {operand!r} in {text!r}")


def _strip(text):
    return text.split("#", 1)[0].strip()


def assemble_labels(text):
    """Words and label addresses of a program text."""
    words = []
    labels = {}
    for number, raw in enumerate(text.splitlines(), start=1):
        line = _strip(raw)
        while True:
            match = re.match(r"^([A-Za-z_]\w*):\s*", line)
            if not match:
                break
            if match.group(1) in labels:
                raise AssemblyError(f"line {number}: label {match.group(1)} defined twice")
            labels[match.group(1)] = len(words)
            line = line[match.end():]
        if not line:
            continue
        try:
            parsed = _parse_line(line)
            if parsed.word is not None:
                others = parsed.vector or parsed.scalar or parsed.send or parsed.settings
                if others or parsed.rnd or parsed.kind3:
                    raise AssemblyError(".word stands alone on its line")
                if not 0 <= parsed.word < (1 << 128):
                    raise AssemblyError(".word is 128 bits")
                words.append(parsed.word)
            else:
                words.append(_build(parsed, line).encode())
        except (AssemblyError, ValueError) as error:
            raise AssemblyError(f"line {number}: {error}") from None
    return words, labels


def assemble(text):
    """128-bit words of a program text."""
    return assemble_labels(text)[0]


def assemble_instr(text):
    """Instr of a single line."""
    words = assemble(text)
    if len(words) != 1:
        raise AssemblyError("expected exactly one instruction")
    return Instr.decode(words[0])


# disassembler

def _format_source(source, swizzle=True):
    name = f"{'c' if source.uni else 'r'}{source.reg}"
    if source.abs:
        name = f"|{name}|"
    if source.neg:
        name = "-" + name
    if swizzle:
        letters = "".join(COMPONENTS[source.lane(lane)] for lane in range(4))
        name += "." + letters
    return name


def _format_mask(mask):
    return "".join(letter for bit, letter in enumerate(COMPONENTS) if mask >> bit & 1)


def _format_scalar_operand(value):
    source, component = value & 3, value >> 2
    if source == ZERO_OPERAND:
        return "zero"
    return f"s{source}.{COMPONENTS[component]}"


def disassemble(word):
    """Text that assembles back to exactly the given word."""
    instr = Instr.decode(word)
    parts = []

    if instr.vop:
        if instr.vop in VECTOR_OPERANDS:
            name = fp16.VOP_NAMES[instr.vop]
            count = VECTOR_OPERANDS[instr.vop]
        else:
            name, count = f"vop{instr.vop}", 3
        destination = f"r{instr.vdst}." + _format_mask(instr.vmask) if instr.vmask else f"r{instr.vdst}"
        sources = [_format_source(instr.src[slot]) for slot in range(count)]
        parts.append(f"{name} {destination}, " + ", ".join(sources))

    if instr.kind == KIND_TEX:
        parts.append(f"tex r{instr.tdst}, r{instr.src[0].reg}, {instr.imm}")
    elif instr.kind == KIND_EMIT:
        parts.append(f"emit r{instr.src[0].reg}, {instr.imm}")
    elif instr.kind == KIND_UNDEFINED:
        parts.append("kind3")

    if instr.sop:
        if instr.sop in SCALAR_OPERANDS:
            name = {fp16.SOP_MAD: "smad", fp16.SOP_MOV: "smov"}.get(instr.sop, fp16.SOP_NAMES[instr.sop])
            count = SCALAR_OPERANDS[instr.sop]
        else:
            name, count = f"sop{instr.sop}", 3
        operands = [_format_scalar_operand(value) for value in (instr.sa, instr.sb, instr.sc)[:count]]
        parts.append(f"{name} r{instr.sdst}.{COMPONENTS[instr.scomp]}, " + ", ".join(operands))
    if instr.rnd:
        parts.append("rnd")

    # every field the text above does not reproduce
    text = " ; ".join(parts) if parts else "nop"
    try:
        rebuilt = Instr.decode(assemble(text)[0])
    except AssemblyError:
        text, rebuilt = "nop", Instr()
    settings = []
    for name in WORD_FIELDS:
        if name.startswith("src"):
            slot = int(name[3])
            if rebuilt.src[slot] != instr.src[slot]:
                settings.append(f"{name}={instr.src[slot].encode():#x}")
        elif getattr(rebuilt, name) != getattr(instr, name):
            settings.append(f"{name}={getattr(instr, name):#x}")
    if settings:
        text += " ; set " + " ".join(settings)
    return text
