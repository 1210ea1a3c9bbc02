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
FILES = ("adc.hex", "setup.hex", "matrix.hex", "expect.hex", "margin.hex", "debug_phase.hex", "debug_pred.hex")
REVISION_CASES = [(revision, name) for revision in fcp.REVISIONS for name in make_cases.CASE_BUILDERS[revision]]


@functools.lru_cache(maxsize=None)
def case_run(name, revision=1, **options):
    case = make_cases.CASE_BUILDERS[revision][name]()
    return case, make_cases.run(case, revision=revision, **options)


def data_lines(path, revision=1):
    lines = path.read_text().splitlines()
    assert lines[0] == make_cases.HEADERS[revision]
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
    fading, late = make_cases.FADING_PROBE, make_cases.LATE_PROBE
    returning = make_cases.RETURNING
    for probe, first in returning.items():
        assert list(np.nonzero(result.subst[:, probe])[0]) == list(range(first)), probe
        assert list(np.nonzero(result.margin[:, probe])[0]) == [first], probe

    fade = np.nonzero(result.subst[:, fading])[0]
    assert len(fade) > 10 and list(fade) == list(range(fade[0], result.subst.shape[0]))
    assert result.subst_seen() == fcp.mask_of(np.isin(np.arange(16), [*returning, fading]))
    assert result.subst[:, [p for p in range(16) if p not in (*returning, fading)]].sum() == 0

    subst_tags = (result.stream[:, 0] >> 29) & 1
    assert list(subst_tags) == [int(n <= 1 or n >= fade[0]) for n in range(len(subst_tags))]

    # The late probe's 0.42 turn in sample 0 raises no alarm: no real prediction yet
    assert result.correction[0, late] > case.registers.margin_limit
    assert list(np.nonzero(result.margin[:, late])[0]) == []
    assert result.margin_seen() == fcp.mask_of(np.isin(np.arange(16), list(returning)))


def test_returning_probes_cover_every_position_and_group():
    returning = make_cases.RETURNING
    assert {probe % 4 for probe in returning} == {0, 1, 2, 3}
    assert {probe // 4 for probe in returning} == {0, 1, 2, 3}

    # Probe 0 returns while probe 2 of its group still takes its prediction
    _, result = case_run("subst")
    assert list(result.subst[:3, 0]) == [True, False, False]
    assert list(result.subst[:3, 2]) == [True, True, False]


def test_subst_weak_probes_return():
    case, result = case_run("subst")
    _, plain = case_run("subst", correct_return=False)
    truth = make_cases.true_phase(case, result.phase.shape[0])
    for probe, first in make_cases.RETURNING.items():
        raw = result.raw[first:first + 3, probe] / 65536.0
        assert np.abs(raw - [0.45, 0.35, 0.25]).max() < 0.02, probe
        assert np.abs(result.phase[first:, probe] / 65536.0 - truth[first:, probe]).max() < 0.1, probe
        assert np.abs(plain.phase[first:, probe] / 65536.0 - truth[first:, probe]).max() > 0.9, probe


def test_swap_return_keeps_the_step_out_after_the_restart():
    case, result = case_run("swap_return")
    probe, swap = make_cases.SWAP_RETURN_PROBE, make_cases.SWAP_RETURN_SAMPLE
    assert list(np.nonzero(result.subst[:, probe])[0]) == [0]
    assert list(result.restart[:3]) == [True, True, False]
    assert list(result.set_number[:3]) == [1, 0, 0]
    assert np.abs(make_cases.tracking_error(case, result)).max() < 0.02

    # Taking the return step in sample 2 anyway would put the probe a turn low
    taken = result.prediction[swap + 1, probe] - result.correction[swap, probe]
    wrong = taken + fcp.wrap(int(result.raw[swap + 1, probe]) - int(taken), 16)
    assert result.phase[swap + 1, probe] - wrong == 65536


# SATURATION AND CLEARED REGISTERS

def test_saturate_reaches_both_limits_and_tracks():
    case, result = case_run("saturate")
    rows = result.coefficients[:case.vectors, make_cases.TRACKED:]
    assert (rows[:, 0] == (1 << 23) - 1).any() and (rows[:, 1] == -(1 << 23)).any()
    assert (np.abs(rows) < (1 << 23) - 1).any()
    assert np.abs(make_cases.tracking_error(case, result)).max() < 0.02
    assert np.abs(result.coefficients[:, :make_cases.TRACKED]).max() < (1 << 23) - 1


def test_cleared_differs_from_the_configured_workload():
    case, cleared = case_run("cleared")
    _, short = case_run("short")
    assert case.registers.freq == [0] * 16
    assert case.registers.threshold == 0 and case.registers.margin_limit == 0
    assert np.array_equal(case.samples, make_cases.make_short().samples)
    vectors = case.vectors
    assert (cleared.coefficients[:vectors] != short.coefficients[:vectors]).any(axis=1).all()


# PER-SAMPLE MARGIN LIMITS

@pytest.mark.parametrize("revision, name", REVISION_CASES)
def test_boundary_limits_put_one_probe_on_the_limit(revision, name):
    case, result = case_run(name, revision)
    limits = make_cases.boundary_limits(result)
    assert limits[0] == 0
    for n in range(1, len(limits)):
        size = abs(int(result.correction[n, n % 16]))
        assert limits[n] == max(size - n % 2, 0)

    stepped = fcp.Block(case.registers, case.set_a, case.set_b, case.swap_sample, revision=revision).run(
        case.samples, limits)
    assert np.array_equal(stepped.phase, result.phase)
    assert not stepped.margin[0].any()
    for n in range(1, len(limits)):
        probe = n % 16
        if not stepped.subst[n, probe] and limits[n] > 0:
            assert stepped.margin[n, probe] == (n % 2 == 1), (n, probe)


def test_subst_margin_masks_vary():
    folder = CASES / "subst"
    masks = [(line >> 16) & 0xFFFF for line in data_lines(folder / "margin.hex")]
    assert masks[0] == 0
    assert len(set(masks)) > 20
    assert 0 < np.mean([bin(mask).count("1") for mask in masks]) < 12


# CASE FILES

@pytest.mark.parametrize("revision", fcp.REVISIONS)
def test_case_files_follow_the_format(revision):
    for name in make_cases.CASE_BUILDERS[revision]:
        folder = make_cases.CASE_FOLDERS[revision] / name
        setup = data_lines(folder / "setup.hex", revision)
        assert len(setup) == 23
        words, vectors = setup[19], setup[20]
        assert len(data_lines(folder / "adc.hex", revision)) == words
        assert words >= 20 * vectors + 20
        assert len(data_lines(folder / "matrix.hex", revision)) == 1024
        expect = data_lines(folder / "expect.hex", revision)
        assert len(expect) == 16 * vectors
        assert expect[0] >> 31 == 1 and all(word >> 31 == 0 for word in expect[16:])
        assert all((word >> 30) & 1 == 0 for word in expect)
        assert [(word >> 24) & 0xF for word in expect[:16]] == list(range(16))
        assert len(data_lines(folder / "debug_phase.hex", revision)) == 16 * vectors
        margin = data_lines(folder / "margin.hex", revision)
        assert len(margin) == vectors and all(line < 1 << 48 for line in margin)
        assert all(line & 0xFFFF & ~setup[21] == 0 for line in margin)
        assert margin[0] >> 16 == 0
        assert data_lines(folder / "debug_pred.hex", revision)[:16] == [0] * 16


def differing_files(first, second):
    return [name for name in FILES if (first / name).read_text() != (second / name).read_text()]


# Revision 1's cases are the committed bench cases of release 2.2. Revision
# 2's are generated into the ECO's folder, which holds nothing else.
@pytest.mark.parametrize("revision, spoiled_case", [(1, "short"), (2, "hover")], ids=["revision1", "revision2"])
def test_committed_cases_are_current(tmp_path, revision, spoiled_case):
    committed = make_cases.CASE_FOLDERS[revision]
    make_cases.main(["--revision", str(revision), "--out", str(tmp_path)])
    for name in make_cases.CASE_BUILDERS[revision]:
        assert differing_files(committed / name, tmp_path / name) == [], name
    if revision > 1:
        assert sorted(path.name for path in committed.iterdir()) == sorted(make_cases.CASE_BUILDERS[revision])

    # The comparison sees a single changed word
    spoiled = tmp_path / spoiled_case
    lines = (spoiled / "expect.hex").read_text().splitlines()
    lines[5] = f"{int(lines[5], 16) ^ 1:08x}"
    (spoiled / "expect.hex").write_text("\n".join(lines) + "\n")
    assert differing_files(committed / spoiled_case, spoiled) == ["expect.hex"]


def test_model_reads_back_the_stream():
    case, result = case_run("short")
    expect = data_lines(CASES / "short" / "expect.hex")
    coefficients = [fcp.wrap(word & 0xFFFFFF, 24) for word in expect]
    assert coefficients == list(result.coefficients[:case.vectors].reshape(-1))
    assert all((word >> 28) & 1 == 1 for word in expect)
