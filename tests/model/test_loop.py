import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import fcp_model as fcp  # noqa: E402
import make_cases  # noqa: E402

TURN = 65536
ONE = 32768                      # 1.0 in Q2.15
IDENTITY = ONE * np.eye(16, dtype=np.int64)


def turns(value):
    return round(value * TURN)


# UNWRAP

def test_unwrap_hand_values():
    history = fcp.ProbeHistory()

    history.started = True

    # Prediction 3.2 turn, raw 0.25 turn: the correction is +0.05 turn
    result = fcp.unwrap(turns(0.25), 5000, turns(3.2), False, history, 1000, 0x1000)
    assert result.correction == turns(0.25) - turns(0.2)
    assert result.phase == turns(3.2) + result.correction
    assert not result.subst and not result.margin

    # Raw 0.875 turn against a prediction of 0.0625 turn goes back 0.1875 turn
    result = fcp.unwrap(0xE000, 5000, 0x1000, False, history, 1000, 0x1000)
    assert result.correction == -0x3000
    assert result.phase == -0x2000
    assert result.margin


def test_unwrap_negative_prediction_and_wrap():
    history = fcp.ProbeHistory()
    result = fcp.unwrap(0x0010, 5000, -0x0010, False, history, 1000, 0x7FFF)
    assert (result.correction, result.phase) == (0x20, 0x10)

    # u wraps mod 2^24 past +128 turns
    result = fcp.unwrap(0x0100, 5000, (1 << 23) - 0x80, False, history, 1000, 0x7FFF)
    assert result.phase == -(1 << 23) + 0x100


def test_unwrap_substitution():
    history = fcp.ProbeHistory(started=True)
    result = fcp.unwrap(turns(0.4), 999, turns(1.75), False, history, 1000, 0)
    assert (result.phase, result.correction, result.subst, result.margin) == (turns(1.75), 0, True, False)
    assert history.subst_1 and history.correction_1 == 0

    result = fcp.unwrap(turns(0.4), 1000, turns(1.75), False, history, 1000, 0)
    assert not result.subst and result.margin


def test_margin_limit_is_inclusive():
    later = fcp.ProbeHistory(started=True)
    result = fcp.unwrap(0x1000, 5000, 0, False, later, 1000, 0x1000)
    assert not result.margin
    result = fcp.unwrap(0x1001, 5000, 0, False, later, 1000, 0x1000)
    assert result.margin


def test_no_margin_alarm_in_sample_zero():
    result = fcp.unwrap(0x7000, 5000, 0, False, fcp.ProbeHistory(), 1000, 0x1000)
    assert not result.margin


# RETURN FROM SUBSTITUTION

def returning_probe(w_matrix, p_matrix, samples=12, correct_return=True):
    """Probe 5 is below THRESHOLD in sample 0 and then moves at -0.1 turn a sample.

    The other probes stand still. Returns the unwrapped phases and the truth in turns.
    """
    truth = np.tile(np.linspace(-0.3, 0.3, 16), (samples, 1))
    truth[:, 5] = 0.55 - 0.1 * np.arange(samples)
    raw = np.rint((truth % 1.0) * TURN).astype(np.int64)
    magnitude = np.full((samples, 16), 5000)
    magnitude[0, 5] = 0

    registers = fcp.Registers([0] * 16, 1000, 0x7FFF)
    block = fcp.Block(registers, (w_matrix, p_matrix), (w_matrix, p_matrix), correct_return=correct_return)
    result = block.run_phases(raw, magnitude)
    return result, truth


def test_return_hand_values():
    result, _ = returning_probe(IDENTITY, IDENTITY)
    u = result.phase[:, 5]
    assert list(u[:4]) == [0, turns(0.45), turns(0.35), turns(0.25)]
    assert result.prediction[2, 5] == 2 * turns(0.45)
    assert result.used[2, 5] == turns(0.45)
    assert list(result.subst[:3, 5]) == [True, False, False]


def test_return_without_step_locks_a_turn_high():
    result, _ = returning_probe(IDENTITY, IDENTITY, correct_return=False)
    u = result.phase[:, 5]
    assert list(u[:4]) == [0, turns(0.45), turns(1.35), turns(2.25)]


def test_return_with_fitted_matrices():
    w_matrix, p_matrix = make_cases.matrix_set(make_cases.nominal_positions())
    result, truth = returning_probe(w_matrix, p_matrix)
    error = result.phase[1:, 5] / TURN - truth[1:, 5]
    assert np.abs(error).max() < 0.1

    plain, _ = returning_probe(w_matrix, p_matrix, correct_return=False)
    error = plain.phase[1:, 5] / TURN - truth[1:, 5]
    assert np.abs(error).max() > 0.9


def test_return_step_skipped_after_restart():
    history = fcp.ProbeHistory(subst_1=False, subst_2=True, correction_1=turns(0.3))
    result = fcp.unwrap(turns(0.5), 5000, turns(0.6), True, history, 1000, 0x7FFF)
    assert result.prediction == turns(0.6)
    history = fcp.ProbeHistory(subst_1=False, subst_2=True, correction_1=turns(0.3))
    result = fcp.unwrap(turns(0.5), 5000, turns(0.6), False, history, 1000, 0x7FFF)
    assert result.prediction == turns(0.3)


# FIT, EXTRAPOLATION AND PREDICTION

def test_fit_against_float():
    rng = np.random.default_rng(4)
    w_matrix = rng.integers(-(1 << 17), 1 << 17, (16, 16))
    phases = rng.integers(-(1 << 19), 1 << 19, 16)
    exact = w_matrix.astype(float) @ phases.astype(float) / ONE
    coefficients = fcp.fit(w_matrix, phases)
    assert np.all((coefficients <= exact) & (exact < coefficients + 1))


def test_fit_saturates():
    w_matrix = np.full((16, 16), (1 << 17) - 1)
    coefficients = fcp.fit(w_matrix, np.full(16, (1 << 23) - 1))
    assert list(coefficients) == [(1 << 23) - 1] * 16
    coefficients = fcp.fit(w_matrix, np.full(16, -(1 << 23)))
    assert list(coefficients) == [-(1 << 23)] * 16


def test_extrapolate():
    assert list(fcp.extrapolate([5, -7], [1, 3], False)) == [9, -17]
    assert list(fcp.extrapolate([5, -7], [1, 3], True)) == [5, -7]
    largest = fcp.extrapolate([(1 << 23) - 1], [-(1 << 23)], False)[0]
    assert largest == 3 * (1 << 23) - 2 and largest < 1 << 25


def test_predict_against_float_and_wrap():
    rng = np.random.default_rng(5)
    p_matrix = rng.integers(-(1 << 17), 1 << 17, (16, 16))
    extrapolated = rng.integers(-(1 << 16), 1 << 16, 16)
    exact = p_matrix.astype(float) @ extrapolated.astype(float) / ONE
    prediction = fcp.predict(p_matrix, extrapolated)
    assert np.all((prediction <= exact) & (exact < prediction + 1))

    wrapped = fcp.predict(IDENTITY, np.full(16, (1 << 23) + 5))
    assert list(wrapped) == [-(1 << 23) + 5] * 16


def test_loop_restarts_on_first_vector_and_swap():
    raw = np.zeros((6, 16), dtype=np.int64)
    raw[:, 0] = 0x1000 * np.arange(6)
    magnitude = np.full((6, 16), 5000)
    registers = fcp.Registers([0] * 16, 1000, 0x7FFF)
    block = fcp.Block(registers, (IDENTITY, IDENTITY), (IDENTITY, IDENTITY), swap_sample=3)
    result = block.run_phases(raw, magnitude)
    assert list(result.restart) == [True, False, False, True, False, False]
    assert list(result.set_number) == [1, 1, 1, 0, 0, 0]
    assert list(result.prediction[:, 0]) == [0, 0, 0x2000, 0x3000, 0x3000, 0x5000]


def test_margin_limit_per_sample():
    raw = np.zeros((5, 16), dtype=np.int64)
    raw[:, 3] = [0x0400, 0x0800, 0x0400, 0x0C00, 0x0C00]
    magnitude = np.full((5, 16), 5000)
    registers = fcp.Registers([0] * 16, 1000, 0x7FFF)
    block = fcp.Block(registers, (IDENTITY, IDENTITY), (IDENTITY, IDENTITY))
    fixed = block.run_phases(raw, magnitude)
    stepped = block.run_phases(raw, magnitude, [0, 0x400, 0x3FF, 0, 0xFFFF])
    assert np.array_equal(stepped.phase, fixed.phase)
    assert np.array_equal(stepped.correction, fixed.correction)
    assert not fixed.margin.any()
    assert [abs(int(d)) for d in stepped.correction[:, 3]] == [0x400, 0x400, 0x800, 0xC00, 0x800]
    assert list(stepped.margin[:, 3]) == [False, False, True, True, False]
    assert stepped.margin.sum() == 2


def test_block_runs_twice_alike():
    # Probe 5 returns in the last sample, which must not reach the next run
    w_matrix, p_matrix = make_cases.matrix_set(make_cases.nominal_positions())
    first, _ = returning_probe(w_matrix, p_matrix)
    magnitude = first.magnitude.copy()
    magnitude[-2, 5] = 0
    registers = fcp.Registers([0] * 16, 1000, 0x7FFF)
    block = fcp.Block(registers, (w_matrix, p_matrix), (w_matrix, p_matrix))
    runs = [block.run_phases(first.raw, magnitude) for _ in range(2)]
    assert np.array_equal(runs[0].phase, runs[1].phase)
    assert np.array_equal(runs[0].phase[:-2], first.phase[:-2])
