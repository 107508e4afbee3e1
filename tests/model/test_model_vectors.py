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

    lane = read_rows(tmp_path / "vector_lane.txt", 5)
    assert {row[0] for row in lane} == set(range(1, 12))
    for vop, a, b, c, result in lane:
        assert fp16.vector_op(vop, a, b, c) == result

    scalar = read_rows(tmp_path / "scalar_unit.txt", 9)
    assert {row[0] for row in scalar} == set(range(1, 9))
    for sop, rnd, a, b, c, result, guard, round_bit, sticky in scalar:
        assert fp16.scalar_op(sop, a, b, c, rnd) == result
        expected_bits = fp16.f2i(a)[1:] if sop == fp16.SOP_F2I else (0, 0, 0)
        assert (guard, round_bit, sticky) == expected_bits


def test_generator_is_repeatable(tmp_path):
    for name in ("first", "second"):
        vectors.main([str(tmp_path / name), "--count", "20", "--seed", "9"])
    for file in ("vector_lane.txt", "scalar_unit.txt"):
        assert (tmp_path / "first" / file).read_text() == (tmp_path / "second" / file).read_text()


def test_generator_covers_corners(tmp_path):
    vectors.main([str(tmp_path), "--count", "0", "--seed", "5"])
    lane = read_rows(tmp_path / "vector_lane.txt", 5)
    scalar = read_rows(tmp_path / "scalar_unit.txt", 9)

    rounded = [(a, b, c) for vop, a, b, c, _ in lane if vop == fp16.VOP_MUL]
    assert sum(vectors.rounding_case(a, b, c) == "tie" for a, b, c in rounded) >= 32
    assert any(result == fp16.POS_INF and fp16.is_finite(a) and fp16.is_finite(b)
               for vop, a, b, c, result in lane if vop == fp16.VOP_MUL)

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
