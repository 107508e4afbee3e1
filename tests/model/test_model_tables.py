import math

from model import tables

FORMULAS = {
    "rcp": lambda k: 8192 / (1 + k / 32),
    "rsq_even": lambda k: 8192 / math.sqrt(1 + k / 32),
    "rsq_odd": lambda k: 8192 / math.sqrt(2 + k / 16),
    "ex2": lambda k: 4096 * 2 ** (k / 32),
    "lg2": lambda k: 4096 * math.log2(1 + k / 32),
}


def test_entries_match_formulas():
    for name, formula in FORMULAS.items():
        table = tables.TABLES[name]
        assert len(table) == 33
        for k, entry in enumerate(table):
            exact = formula(k)
            # no entry lies near a rounding boundary, so double precision decides
            assert abs(exact - math.floor(exact) - 0.5) > 1e-6
            assert entry == math.floor(exact + 0.5), (name, k)


def test_end_points():
    assert (tables.RCP[0], tables.RCP[32]) == (8192, 4096)
    assert (tables.RSQ_EVEN[0], tables.RSQ_EVEN[32]) == (8192, 5793)
    assert (tables.RSQ_ODD[0], tables.RSQ_ODD[32]) == (5793, 4096)
    assert (tables.EX2[0], tables.EX2[32]) == (4096, 8192)
    assert (tables.LG2[0], tables.LG2[32]) == (0, 4096)
    assert tables.RCP[8] == 6554


def test_printout(capsys):
    assert tables.main(["--format", "sv", "rcp"]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert lines[0] == "// rcp"
    assert lines[1] == "6'd0: rcp_entry = 14'd8192;"
    assert len(lines) == 34
    assert tables.main(["--format", "hex", "lg2"]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert lines[2] == "01 00b6"
    assert lines[-1] == "20 1000"
