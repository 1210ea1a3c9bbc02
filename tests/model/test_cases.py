import functools
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import fcp_model as fcp  # noqa: E402
import make_cases  # noqa: E402

CASES = ROOT / "tests" / "cases"
FILES = ("adc.hex", "setup.hex", "matrix.hex", "expect.hex", "debug_phase.hex", "debug_pred.hex")


@functools.lru_cache(maxsize=None)
def case_run(name, **options):
    case = make_cases.BUILDERS[name]()
    return case, make_cases.run(case, **options)


def data_lines(path):
    lines = path.read_text().splitlines()
    assert lines[0] == make_cases.HEADER
    return [int(line, 16) for line in lines[1:]]


# SIGNAL CHAIN AGAINST THE FLOAT FIELD

@pytest.mark.parametrize("name", ["workload", "swap", "short"])
def test_probes_track_true_phase(name):
    case, result = case_run(name)
    assert np.abs(make_cases.tracking_error(case, result)).max() < 0.02
    assert result.subst_seen() == 0


def test_workload_reaches_many_turns_without_alarm():
    _, result = case_run("workload")
    assert np.abs(result.phase).max() > 15 * 65536
    assert result.margin_seen() == 0
    assert np.abs(result.correction[2:]).max() < 0x1000


# SWAP

def test_swap_restart_keeps_every_probe():
    case, result = case_run("swap")
    swap = make_cases.SWAP_SAMPLE
    assert list(np.nonzero(result.restart)[0]) == [0, swap]
    assert set(result.set_number[:swap]) == {1} and set(result.set_number[swap:]) == {0}

    error = make_cases.tracking_error(case, result, first=swap)
    assert np.abs(error).max() < 0.05


def test_swap_without_restart_slips():
    case, _ = case_run("swap")
    _, plain = case_run("swap", restart_on_swap=False)
    error = make_cases.tracking_error(case, plain, first=make_cases.SWAP_SAMPLE + 1)
    assert np.abs(error).max() > 0.9


def test_swap_margin_alarm_comes_from_restart():
    _, result = case_run("swap")
    flagged = np.nonzero(result.margin.any(axis=1))[0]
    assert list(flagged) == [make_cases.SWAP_SAMPLE + 1]
    assert 0 < result.margin_seen() < 0xFFFF


# SUBSTITUTION

def test_subst_flags():
    case, result = case_run("subst")
    weak, fading, late = make_cases.WEAK_PROBE, make_cases.FADING_PROBE, make_cases.LATE_PROBE
    assert list(np.nonzero(result.subst[:, weak])[0]) == [0]

    fade = np.nonzero(result.subst[:, fading])[0]
    assert len(fade) > 10 and list(fade) == list(range(fade[0], result.subst.shape[0]))
    assert result.subst_seen() == (1 << weak) | (1 << fading)
    assert result.subst[:, [p for p in range(16) if p not in (weak, fading)]].sum() == 0

    subst_tags = (result.stream[:, 0] >> 29) & 1
    assert list(subst_tags) == [int(n == 0 or n >= fade[0]) for n in range(len(subst_tags))]

    # The late probe's 0.42 turn in sample 0 raises no alarm: no real prediction yet
    assert result.correction[0, late] > case.registers.margin_limit
    assert list(np.nonzero(result.margin[:, late])[0]) == []
    assert list(np.nonzero(result.margin[:, weak])[0]) == [1]
    assert result.margin_seen() == 1 << weak


def test_subst_weak_probe_returns():
    case, result = case_run("subst")
    weak = make_cases.WEAK_PROBE
    raw = result.raw[1:4, weak] / 65536.0
    assert np.abs(raw - [0.45, 0.35, 0.25]).max() < 0.02

    truth = make_cases.true_phase(case, result.phase.shape[0])[:, weak]
    assert np.abs(result.phase[1:, weak] / 65536.0 - truth[1:]).max() < 0.1

    _, plain = case_run("subst", correct_return=False)
    assert np.abs(plain.phase[1:, weak] / 65536.0 - truth[1:]).max() > 0.9


# CASE FILES

def test_case_files_follow_the_format():
    for name in make_cases.BUILDERS:
        folder = CASES / name
        setup = data_lines(folder / "setup.hex")
        assert len(setup) == 23
        words, vectors = setup[19], setup[20]
        assert len(data_lines(folder / "adc.hex")) == words
        assert words >= 20 * vectors + 20
        assert len(data_lines(folder / "matrix.hex")) == 1024
        expect = data_lines(folder / "expect.hex")
        assert len(expect) == 16 * vectors
        assert expect[0] >> 31 == 1 and all(word >> 31 == 0 for word in expect[16:])
        assert all((word >> 30) & 1 == 0 for word in expect)
        assert [(word >> 24) & 0xF for word in expect[:16]] == list(range(16))
        assert len(data_lines(folder / "debug_phase.hex")) == 16 * vectors
        assert data_lines(folder / "debug_pred.hex")[:16] == [0] * 16


def differing_files(first, second):
    return [name for name in FILES if (first / name).read_text() != (second / name).read_text()]


def test_committed_cases_are_current(tmp_path):
    make_cases.main(["--out", str(tmp_path)])
    for name in make_cases.BUILDERS:
        assert differing_files(CASES / name, tmp_path / name) == [], name

    # The comparison sees a single changed word
    spoiled = tmp_path / "short"
    lines = (spoiled / "expect.hex").read_text().splitlines()
    lines[5] = f"{int(lines[5], 16) ^ 1:08x}"
    (spoiled / "expect.hex").write_text("\n".join(lines) + "\n")
    assert differing_files(CASES / "short", spoiled) == ["expect.hex"]


def test_model_reads_back_the_stream():
    case, result = case_run("short")
    expect = data_lines(CASES / "short" / "expect.hex")
    coefficients = [fcp.wrap(word & 0xFFFFFF, 24) for word in expect]
    assert coefficients == list(result.coefficients[:case.vectors].reshape(-1))
    assert all((word >> 28) & 1 == 1 for word in expect)
