import subprocess
import sys
from pathlib import Path

from model import fp16, vectors

REPOSITORY = Path(__file__).resolve().parents[2]


def read_rows(path, fields):
    rows = []
    for line in path.read_text().splitlines():
        parts = line.split(" ")
        assert len(parts) == fields, line
        rows.append([int(part, 16) for part in parts])
    return rows


def test_generator_writes_checked_vectors(tmp_path):
    completed = subprocess.run(
        [sys.executable, "-m", "model.vectors", str(tmp_path), "--count", "50", "--seed", "3"],
        cwd=REPOSITORY, capture_output=True, text=True, timeout=60)
    assert completed.returncode == 0, completed.stderr

    lane = read_rows(tmp_path / "vector_lane.txt", 6)
    assert {row[0] for row in lane} == set(range(1, 12))
    for vop, a, b, c, result, overflow in lane:
        assert fp16.vector_op(vop, a, b, c) == result
        assert overflow == int(fp16.vector_overflow(vop, a, b, c))

    scalar = read_rows(tmp_path / "scalar_unit.txt", 10)
    assert {row[0] for row in scalar} == set(range(1, 9))
    for sop, rnd, a, b, c, result, guard, round_bit, sticky, overflow in scalar:
        assert fp16.scalar_op(sop, a, b, c, rnd) == result
        expected_bits = fp16.f2i(a)[1:] if sop == fp16.SOP_F2I else (0, 0, 0)
        assert (guard, round_bit, sticky) == expected_bits
        assert overflow == int(fp16.scalar_overflow(sop, a, b, c))


def test_generator_is_repeatable(tmp_path):
    for name in ("first", "second"):
        vectors.main([str(tmp_path / name), "--count", "20", "--seed", "9"])
    for file in ("vector_lane.txt", "scalar_unit.txt"):
        assert (tmp_path / "first" / file).read_text() == (tmp_path / "second" / file).read_text()


def test_generator_covers_corners(tmp_path):
    vectors.main([str(tmp_path), "--count", "0", "--seed", "5"])
    lane = read_rows(tmp_path / "vector_lane.txt", 6)
    scalar = read_rows(tmp_path / "scalar_unit.txt", 10)

    rounded = [(a, b, c) for vop, a, b, c, _, _ in lane if vop == fp16.VOP_MUL]
    assert sum(vectors.rounding_case(a, b, c) == "tie" for a, b, c in rounded) >= 32
    assert any(result == fp16.POS_INF and fp16.is_finite(a) and fp16.is_finite(b)
               for vop, a, b, c, result, _ in lane if vop == fp16.VOP_MUL)

    # the overflow bit is set and clear beside the same infinite result, in every rounded operation
    for vop in (fp16.VOP_MAD, fp16.VOP_MUL, fp16.VOP_ADD):
        infinite = {row[5] for row in lane if row[0] == vop and fp16.is_inf(row[4])}
        assert infinite == {0, 1}
    for sop in (fp16.SOP_MAD, fp16.SOP_EX2):
        infinite = {row[9] for row in scalar if row[0] == sop and fp16.is_inf(row[5])}
        assert infinite == {0, 1}
    assert {0x4BFF, 0x4C00} <= {row[2] for row in scalar if row[0] == fp16.SOP_EX2}

    # results at the overflow and flush boundaries from operands that are not corners
    boundary = [row for row in lane if row[0] == fp16.VOP_MUL and row[4] & 0x7FFF in (0x0400, 0x7BFF)
                and row[1] not in vectors.CORNERS and row[2] not in vectors.CORNERS]
    assert len(boundary) >= 8

    # both ends of every segment of every table, and every F2I rounding bit pattern
    for sop in (fp16.SOP_RCP, fp16.SOP_RSQ, fp16.SOP_LG2):
        fractions = {row[2] & 0x3FF for row in scalar if row[0] == sop}
        assert {m >> 5 for m in fractions if m & 31 == 0} == set(range(32))
        assert {m >> 5 for m in fractions if m & 31 == 31} == set(range(32))
    f2i_bits = {tuple(row[6:9]) for row in scalar if row[0] == fp16.SOP_F2I}
    assert len(f2i_bits) == 8


def test_generator_rejects_bad_count(tmp_path):
    completed = subprocess.run(
        [sys.executable, "-m", "model.vectors", str(tmp_path), "--count", "-1"],
        cwd=REPOSITORY, capture_output=True, text=True, timeout=60)
    assert completed.returncode != 0
