import pytest

from model import cluster, core, isa
from model.core import Fragment


def echo_texture(coords, index):
    return coords ^ index


def test_header_fields():
    assert cluster.header(0x81, 0x10, 256, 1) == 0x81 | 0x10 << 8 | 0xFF << 16 | 1 << 24
    # reserved bits 63:25 set, target 0, one program word in two beats
    load = cluster.parse_loads([0xFFFF_FFFF_FE00_0203, 7, 9])[0]
    assert (load.mask, load.address, load.count, load.target) == (0x03, 0x02, 1, 0)
    assert load.words() == [7 | 9 << 64]
    with pytest.raises(ValueError):
        cluster.header(1, 0, 0, 0)


def test_program_beats_low_then_high():
    words = isa.assemble("emit r0, 1\nemit r0, 2")
    beats = cluster.program_load(0x05, 0xFF, words)
    assert beats[1:] == [words[0] & core.MASK64, words[0] >> 64, words[1] & core.MASK64, words[1] >> 64]
    model = cluster.Cluster()
    model.load(beats)
    # the address wraps from 255 to 0
    for number in (0, 2):
        assert model.cores[number].program[0xFF] == words[0]
        assert model.cores[number].program[0] == words[1]
    assert model.cores[1].program[0xFF] is None
    load = cluster.parse_loads(beats)[0]
    assert [beat[1:] for beat in load.core_beats()] == [(0, 0xFF, 0), (1, 0xFF, 0), (0, 0, 0), (1, 0, 0)]


def test_uniform_address_bits_ignored_and_empty_mask():
    model = cluster.Cluster()
    model.load(cluster.uniform_load(0x80, 0xFF, [11, 12]) + cluster.uniform_load(0x00, 0, [99]))
    assert model.cores[7].uniforms[63] == 11
    assert model.cores[7].uniforms[0] == 12
    assert all(unit.uniforms[0] != 99 for unit in model.cores)


def test_truncated_load_is_an_error():
    beats = cluster.program_load(1, 0, isa.assemble("emit r0, 0"))
    with pytest.raises(core.ModelError):
        cluster.parse_loads(beats[:-1])


def test_reserved_header_bits_ignored():
    beats = cluster.uniform_load(0x01, 3, [5])
    beats[0] |= 0x7F << 25
    model = cluster.Cluster()
    model.load(beats)
    assert model.cores[0].uniforms[3] == 5


def test_steering():
    assert cluster.steer_table(list(range(8))) == cluster.STEER_RESET
    assert cluster.steering_index(x=6, y=3) == 0b110
    assert cluster.steer_core(cluster.STEER_RESET, 6, 3) == 6
    assert cluster.steer_core(cluster.steer_table([3] * 8), 6, 3) == 3


def test_run_orders_colors_per_pixel():
    program = isa.assemble("""
        mov r3, r0
        mov r3.xy, r1
        tex r2, r0, 1
        add r3.x, r2, r1.y
        emit r3, 2
    """)
    loads = cluster.program_load(0xFF, 0, program)
    fragments = []
    for repeat in range(3):
        for x in range(4):
            for y in range(2):
                fragments.append(Fragment(attr0=x, attr1=(repeat << 16) | y, x=x, y=y))
    steer = cluster.steer_table([0, 0, 5, 5, 2, 2, 7, 7])
    result = cluster.run(loads, fragments, steer, 8, echo_texture)

    assert len(result.colors) == len(fragments)
    for (x, y), colors in result.by_pixel.items():
        assert [color.sequence for color in colors] == sorted(color.sequence for color in colors)
        assert [core.component(color.color, 1) for color in colors] == [0, 1, 2]
        assert all(color.target == 2 for color in colors)
    used = {number for number, _ in result.requests}
    assert used == {0, 5, 2, 7}
    # every pixel comes three times, so the later fragments wait for the earlier
    assert result.status == [core.STATUS_PIXEL_HOLD if n in used else 0 for n in range(8)]
    assert not result.timing_dependent


def test_words_at_the_pins():
    color = core.Color(color=0x1234, x=0xABC, y=0x123, target=0x9A)
    assert color.word() == 0x1234 | 0xABC << 64 | 0x123 << 76 | 0x9A << 88
    assert cluster.texture_tag(5, 17) == 0xB1
    assert cluster.request_word(5, 17, 0xFEED, 0x42) == 0xB1 | 0xFEED << 8 | 0x42 << 72


def test_status_per_core():
    loads = cluster.program_load(0xFF, 0, isa.assemble("mov r30, r0\n emit r0, 0"))
    fragments = [Fragment(x=1, y=0), Fragment(x=1, y=0)]
    result = cluster.run(loads, fragments, window=4)
    assert result.status[1] == core.STATUS_WINDOW_FAULT | core.STATUS_PIXEL_HOLD
    assert result.status[0] == 0
