import random

import pytest

from model import isa

# lsb and width of each field, as listed in the instruction word table
FIELD_POSITIONS = [
    ("src0", 0, 17), ("src1", 17, 17), ("src2", 34, 17), ("vop", 51, 4), ("vdst", 55, 6),
    ("vmask", 61, 4), ("sop", 65, 4), ("sa", 69, 4), ("sb", 73, 4), ("sc", 77, 4),
    ("sdst", 81, 6), ("scomp", 87, 2), ("swe", 89, 1), ("kind", 90, 2), ("imm", 92, 8),
    ("tdst", 100, 6), ("rnd", 106, 1), ("reserved", 107, 21),
]


@pytest.mark.parametrize("name, lsb, width", FIELD_POSITIONS)
def test_field_positions(name, lsb, width):
    for value in (1, (1 << width) - 1):
        instr = isa.Instr(sa=0, sb=0, sc=0, src=[isa.Source(swz=0) for _ in range(3)])
        instr.set_field(name, value)
        assert instr.encode() == value << lsb


def test_source_layout():
    source = isa.Source(reg=0x2A, uni=1, swz=0x1B, neg=1, abs=1)
    assert source.encode() == 0x2A | 1 << 6 | 0x1B << 7 | 1 << 15 | 1 << 16
    assert isa.Source(neg=1, swz=0).encode() == 1 << 15
    assert isa.Source(abs=1, swz=0).encode() == 1 << 16
    assert [source.lane(lane) for lane in range(4)] == [3, 2, 1, 0]


def test_random_words_round_trip():
    rng = random.Random(21)
    for _ in range(5000):
        word = rng.getrandbits(128)
        assert isa.Instr.decode(word).encode() == word
        assert isa.assemble(isa.disassemble(word)) == [word]


def test_vector_and_scalar_line():
    instr = isa.assemble_instr("mad r3.xyzw, r1.xyzw, -c2.x, |r0|.wzyx ; rcp r5.y, r1.x ; tex r7, r1, 3")
    assert (instr.vop, instr.vdst, instr.vmask) == (1, 3, 0xF)
    assert instr.src[0] == isa.Source(reg=1)
    assert instr.src[1] == isa.Source(reg=2, uni=1, swz=0x00, neg=1)
    assert instr.src[2] == isa.Source(reg=0, swz=0x1B, abs=1)
    assert (instr.sop, instr.sdst, instr.scomp, instr.swe) == (4, 5, 1, 1)
    assert instr.sa == isa.scalar_operand(0, 0)
    assert (instr.kind, instr.tdst, instr.imm) == (isa.KIND_TEX, 7, 3)


def test_scalar_operands_take_free_slots():
    instr = isa.assemble_instr("mul r2.xy, r1.yx, r1 ; mad r4.w, r1.z, -r1.x, zero")
    assert instr.sop == 1
    assert instr.sa == isa.scalar_operand(0, 2)
    assert instr.sb == isa.scalar_operand(2, 0)
    assert instr.src[2] == isa.Source(reg=1, neg=1)
    assert instr.sc == isa.ZERO_OPERAND


def test_send_and_flags():
    emit = isa.assemble_instr("emit r4, 9")
    assert (emit.kind, emit.imm, emit.src[0].reg) == (isa.KIND_EMIT, 9, 4)
    f2i = isa.assemble_instr("f2i r6.x, r2.y ; rnd")
    assert (f2i.sop, f2i.rnd, f2i.sa) == (2, 1, isa.scalar_operand(0, 1))
    odd = isa.assemble_instr("vop13 r1, r2, r3, r4 ; sop12 r2.x, s1.y, zero, s2.w ; kind3")
    assert (odd.vop, odd.sop, odd.kind) == (13, 12, 3)
    raw = isa.assemble_instr("smov r1.w, c3.z ; set swe=0 reserved=5 src2.reg=63")
    assert (raw.swe, raw.reserved, raw.src[2].reg, raw.src[0].uni) == (0, 5, 63, 1)


def test_labels_and_word():
    words, labels = isa.assemble_labels("first: emit r0, 0\n# comment\n\nsecond: .word 0x1234\n")
    assert labels == {"first": 0, "second": 1}
    assert words[1] == 0x1234


@pytest.mark.parametrize("text", [
    "mad r1, r2, r3",                      # missing source
    "mul r1.yx, r2, r3",                   # mask out of order
    "rcp r1, r2.x",                        # scalar destination without component
    "rcp r1.x, r2",                        # scalar operand without component
    "mad r1, r2, r3, r4 ; smad r5.x, r6.x, r7.x, r8.x",   # no free slot
    "mov r1, r2 ; emit r3, 0",             # send register is not source a
    "frob r1, r2",
    "tex r1, c2, 3",
    "set vop=16",
])
def test_assembler_errors(text):
    with pytest.raises(isa.AssemblyError, match="line 1"):
        isa.assemble(text)
