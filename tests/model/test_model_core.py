import struct

import pytest

from model import core, fp16, isa
from model.core import Core, Fragment, component, pack


def half(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


def vec(*values):
    return pack([half(value) for value in values])


def floats(word):
    return [fp16.to_float(component(word, lane)) for lane in range(4)]


def no_texture(coords, index):
    raise AssertionError("no texture expected")


def make_core(text, window=4, threads=32, revision="A0", uniforms=()):
    unit = Core(threads=threads, window=window, revision=revision)
    unit.load_program(0, isa.assemble(text))
    unit.load_uniforms(0, list(uniforms))
    return unit


def fragments(count, pc=0, same_pixel=False):
    return [Fragment(attr0=vec(n, 1, 2, 3), attr1=vec(0.5, 4), x=0 if same_pixel else n, y=0, pc=pc)
            for n in range(count)]


def test_arithmetic_program():
    unit = make_core("""
        mad r2, r0, c0.x, -r1.xxyy    # (n, 1, 2, 3) * 2 - (0.5, 0.5, 4, 4)
        rsq r2.w, r1.y ; mul r3.xy, r2, r2
        mov r3.zw, r2 ; set vmask=0xc
        emit r3, 4
    """, uniforms=[vec(2, 2, 2, 2)])
    colors = unit.run(fragments(3), no_texture)
    assert [floats(color.color) for color in colors] == [
        [n_sq, 2.25, 0.0, 0.5] for n_sq in ((2 * n - 0.5) ** 2 for n in range(3))]
    assert all(color.defined == 0xF and color.target == 4 for color in colors)
    assert unit.status_word() == 0


def test_bank_mapping_and_window():
    unit = make_core("emit r0, 0", window=3)   # W = 12, eight contexts a bank
    unit.run(fragments(32), no_texture)
    for thread in range(32):
        bank, local = thread % 4, thread // 4
        assert unit.banks[bank][local * 12] == vec(thread, 1, 2, 3)
        assert component(unit.banks[bank][local * 12 + 1], 0) == half(0.5)


def test_contexts_limited_by_window():
    unit = make_core("emit r0, 0", window=0)   # W = 64, two contexts a bank
    assert unit.contexts == 2
    colors = unit.run(fragments(20), no_texture)
    assert len(colors) == 20
    assert {color.thread for color in colors} == set(range(8))
    assert core.contexts_per_bank(24, 4) == 6
    assert core.contexts_per_bank(40, 1) == 10


def test_window_fault_reads_zero_and_drops_write():
    unit = make_core("add r3, r17, r0\n emit r3, 0", window=4)
    colors = unit.run(fragments(1), no_texture)
    assert floats(colors[0].color) == [0.0, 1.0, 2.0, 3.0]
    assert unit.status_word() == core.STATUS_WINDOW_FAULT

    unit = make_core("mov r20, r0\n emit r0, 0", window=4)
    unit.run(fragments(1), no_texture)
    assert unit.status_word() == core.STATUS_WINDOW_FAULT
    assert unit.banks[0][20] == 0


def test_status_clear():
    unit = make_core("mov r20, r0\n tex r2, r0, 0\n emit r0, 0", window=4)
    unit.run(fragments(2, same_pixel=True), lambda coords, index: coords)
    assert unit.status_word() == core.STATUS_WINDOW_FAULT | core.STATUS_PIXEL_HOLD
    unit.clear_status(core.STATUS_PIXEL_HOLD | 0x7FF8)
    assert unit.status_word() == core.STATUS_WINDOW_FAULT
    unit.clear_status(0xFFFF)
    assert unit.status_word() == 0


def test_illegal_cases():
    programs = [
        "vop12 r2, r0, r0, r0\n emit r0, 0",
        "sop9 r2.x, s0.x ; set src0.reg=0\n emit r0, 0",
        "mov r2, r0 ; kind3\n emit r2, 0",
        "emit r0, 0 ; set src0.uni=1",
    ]
    for text in programs:
        unit = make_core(text, uniforms=[vec(7, 7, 7, 7)])
        colors = unit.run(fragments(1), no_texture)
        assert unit.status_word() == core.STATUS_ILLEGAL, text
    assert colors[0].color == 0


def test_second_uniform_reads_zero():
    unit = make_core("mad r2, r0, c0, c1\n emit r2, 0", uniforms=[vec(2, 2, 2, 2), vec(1, 1, 1, 1)])
    colors = unit.run(fragments(1), no_texture)
    assert floats(colors[0].color) == [0.0, 2.0, 4.0, 6.0]
    assert unit.status_word() == core.STATUS_ILLEGAL


def test_scalar_write_follows_vector_write():
    unit = make_core("mov r2, r0 ; smov r2.y, s1.x ; set src1=0x7201\n emit r2, 0")
    colors = unit.run(fragments(1), no_texture)
    assert floats(colors[0].color) == [0.0, 0.5, 2.0, 3.0]


def test_texture_sleep_and_return():
    seen = []

    def texture(coords, index):
        seen.append((coords, index))
        return pack([fp16.add(component(coords, lane), half(index)) for lane in range(4)])

    unit = make_core("tex r4, r0, 10\n tex r5, r4, 1 ; set tdst=40\n add r6, r4, r5\n emit r6, 0")
    colors = unit.run(fragments(2), texture)
    assert floats(colors[0].color) == [10.0, 11.0, 12.0, 13.0]
    assert seen[:2] == [(vec(0, 1, 2, 3), 10), (vec(1, 1, 2, 3), 10)]
    assert unit.status_word() == core.STATUS_WINDOW_FAULT
    assert [request.slot for request in unit.requests[:2]] == [0, 1]


def test_undefined_registers_are_flagged():
    # the second fragment lands in the context of the first and reads r5 before writing it
    unit = make_core("add r6, r5, r1.z\n mov r5, r0\n emit r6, 0", window=4, threads=24)
    unit.run(fragments(1), no_texture)
    colors = unit.run(fragments(1), no_texture)
    assert colors[0].thread == 0
    assert colors[0].defined == 0
    assert colors[0] in unit.timing_dependent
    assert unit.register_defined(0, 5) == 0xF


def test_pixel_hold_and_order():
    unit = make_core("emit r0, 0")
    colors = unit.run(fragments(3, same_pixel=True), no_texture)
    assert [color.sequence for color in colors] == [0, 1, 2]
    assert unit.status_word() == core.STATUS_PIXEL_HOLD


def test_live_bits_during_run():
    observed = []
    unit = make_core("tex r2, r0, 0\n emit r2, 0")

    def texture(coords, index):
        observed.append(unit.status_word())
        return coords

    unit.run(fragments(3), texture)
    # the third request finds three residents, two of them asleep
    assert observed == [3 << 3, 3 << 3 | 1 << 9, 3 << 3 | 2 << 9]
    assert unit.status_word() == 0


def test_revision_b0_hooks():
    program = "f2i r2.x, r1.x ; rnd\n mul r2.y, r1.y, c0.x\n emit r2, 0"
    for revision, expected_x, expected_status in (("A0", 3, 0), ("B0", 4, core.STATUS_FP16_OVERFLOW)):
        unit = make_core(program, revision=revision, uniforms=[vec(30000, 0, 0, 0)])
        colors = unit.run([Fragment(attr0=0, attr1=vec(3.5, 4))], no_texture)
        assert component(colors[0].color, 0) == expected_x
        assert component(colors[0].color, 1) == fp16.POS_INF
        assert unit.status_word() == expected_status
    unit = make_core(program, revision="B0", uniforms=[vec(1, 0, 0, 0)])
    colors = unit.run([Fragment(attr0=0, attr1=vec(2.5, 4))], no_texture)
    assert component(colors[0].color, 0) == 2


def test_overflow_events():
    # a masked lane, a write beyond the window and a scalar without swe keep their overflow unwritten
    program = """
        mul r2.xyz, r0, r1.xyxx ; ex2 r3.x, r0.x
        mul r20, r0, r1.x ; ex2 r3.y, r0.x ; set swe=0
        add r4, r0.yyyy, r0 ; rcp r3.y, r0.z
        emit r2, 0
    """
    attr0 = pack([0x7BFF, 0x7C00, 0x0000, 0x7BFF])
    events = []
    for revision in ("A0", "B0"):
        unit = make_core(program, revision=revision)
        unit.run([Fragment(attr0=attr0, attr1=pack([0x4000, 0x3C00]))], no_texture)
        events.append([(e.unit, e.lane, e.op, e.inputs, e.written) for e in unit.overflows])
        expected_sticky = core.STATUS_FP16_OVERFLOW if revision == "B0" else 0
        assert unit.status_word() & ~core.STATUS_WINDOW_FAULT == expected_sticky
    assert events[0] == events[1]
    assert events[0] == [
        ("vector", 0, fp16.VOP_MUL, (0x7BFF, 0x4000, 0x7BFF), True),
        ("vector", 3, fp16.VOP_MUL, (0x7BFF, 0x4000, 0x7BFF), False),
        ("scalar", 0, fp16.SOP_EX2, (0x7BFF, 0x0000, 0x0000), True),
        ("vector", 0, fp16.VOP_MUL, (0x7BFF, 0x4000, 0x7BFF), False),
        ("vector", 3, fp16.VOP_MUL, (0x7BFF, 0x4000, 0x7BFF), False),
    ]


def test_load_port_and_errors():
    unit = Core()
    word = isa.assemble("emit r0, 3")[0]
    unit.pload_beat(word & core.MASK64, 0, 7, 0)
    unit.pload_beat(word >> 64, 1, 7, 0)
    unit.pload_beat(0x55, 0, 0x45, 1)
    assert unit.program[7] == word
    assert unit.uniforms[5] == 0x55
    with pytest.raises(core.ModelError):
        unit.pload_beat(1, 1, 8, 0)
    unit.pload_beat(1, 0, 8, 0)
    with pytest.raises(core.ModelError):
        unit.pload_beat(1, 1, 9, 0)
    with pytest.raises(core.ModelError, match="unloaded"):
        unit.run([Fragment(pc=9)], no_texture)

    # the program counter wraps through a full program RAM
    looping = make_core("mov r2, r0\n" * 256)
    with pytest.raises(core.ModelError, match="without EMIT"):
        looping.run(fragments(1), no_texture, limit=300)
    assert looping.issued == 300


def test_fragment_word():
    fragment = Fragment(attr0=0x1111222233334444, attr1=0x55556666, x=0xABC, y=0x123, pc=0x9F)
    word = fragment.word()
    assert word >> 120 == 0x9F
    assert (word >> 96) & 0xFFF == 0xABC
    assert (word >> 108) & 0xFFF == 0x123
    assert Fragment.from_word(word) == fragment
