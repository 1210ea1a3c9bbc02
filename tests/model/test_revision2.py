import functools
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import fcp_model as fcp  # noqa: E402
import make_cases  # noqa: E402

TURN = 65536
ONE = 32768
IDENTITY = ONE * np.eye(16, dtype=np.int64)
ABOVE = 5000
BELOW = 0


def turns(value):
    return round(value * TURN)


@functools.lru_cache(maxsize=None)
def case_run(name, revision=2, **options):
    """A revision 2 case, run under either revision."""
    case = make_cases.REVISION2_BUILDERS[name]()
    return case, make_cases.run(case, revision=revision, **options)


def one_probe(magnitudes, revision=2, threshold=1000):
    """Flags and hold counts of one probe unwrapped from sample 0 on."""
    history = fcp.ProbeHistory()
    results = [fcp.unwrap(0, magnitude, 0, n == 0, history, threshold, 0x7FFF, revision=revision)
               for n, magnitude in enumerate(magnitudes)]
    return [int(result.subst) for result in results], [result.hold for result in results]


def still_probes(magnitude_of_5, raw_of_5=None, swap_sample=None, revision=2):
    """Identity matrices, every probe still and strong but probe 5."""
    samples = len(magnitude_of_5)
    raw = np.tile(np.arange(16, dtype=np.int64) * 0x0400, (samples, 1))
    if raw_of_5 is not None:
        raw[:, 5] = raw_of_5
    magnitude = np.full((samples, 16), ABOVE)
    magnitude[:, 5] = magnitude_of_5
    registers = fcp.Registers([0] * 16, 1000, 0x7FFF)
    block = fcp.Block(registers, (IDENTITY, IDENTITY), (IDENTITY, IDENTITY), swap_sample, revision=revision)
    return block.run_phases(raw, magnitude)


# HOLD COUNT

def test_hold_counts_down_and_releases_in_the_fourth_sample_above():
    magnitudes = [ABOVE, ABOVE, BELOW, ABOVE, ABOVE, ABOVE, ABOVE, ABOVE]
    assert one_probe(magnitudes) == ([0, 0, 1, 1, 1, 1, 0, 0], [0, 0, 3, 2, 1, 0, 0, 0])
    assert one_probe(magnitudes, revision=1) == ([0, 0, 1, 0, 0, 0, 0, 0], [0] * 8)


def test_hover_restarts_the_count():
    # From sample 2: below, three above, below, four above
    magnitudes = [ABOVE, ABOVE, BELOW, ABOVE, ABOVE, ABOVE, BELOW, ABOVE, ABOVE, ABOVE, ABOVE]
    assert one_probe(magnitudes) == ([0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 0], [0, 0, 3, 2, 1, 0, 3, 2, 1, 0, 0])


def test_threshold_itself_counts_as_above():
    magnitudes = [ABOVE, ABOVE, 999, 1000, 1000, 1000, 1000]
    assert one_probe(magnitudes) == ([0, 0, 1, 1, 1, 1, 0], [0, 0, 3, 2, 1, 0, 0])


def test_samples_zero_and_one_start_no_hold():
    assert one_probe([BELOW, ABOVE, ABOVE]) == ([1, 0, 0], [0, 0, 0])
    assert one_probe([BELOW, BELOW, ABOVE]) == ([1, 1, 0], [0, 0, 0])
    assert one_probe([ABOVE, BELOW, ABOVE]) == ([0, 1, 0], [0, 0, 0])
    assert one_probe([BELOW, BELOW, BELOW, ABOVE, ABOVE, ABOVE, ABOVE]) == ([1, 1, 1, 1, 1, 1, 0],
                                                                             [0, 0, 3, 2, 1, 0, 0])


def test_held_probe_raises_no_margin_alarm():
    history = fcp.ProbeHistory(started=True, full_gain=True, hold=2)
    result = fcp.unwrap(turns(0.4), ABOVE, 0, False, history, 1000, 0, revision=2)
    assert (result.phase, result.correction, result.subst, result.margin, result.hold) == (0, 0, True, False, 1)


def test_revision_is_checked():
    with pytest.raises(ValueError):
        fcp.unwrap(0, 0, 0, False, fcp.ProbeHistory(), 1000, 0, revision=3)
    with pytest.raises(ValueError):
        fcp.Block(fcp.Registers([0] * 16, 0, 0), (IDENTITY, IDENTITY), (IDENTITY, IDENTITY), revision=0)


# SAMPLE 2 AND RESTARTS

def test_swap_restart_does_not_restart_the_sample_count():
    result = still_probes([ABOVE, ABOVE, BELOW, ABOVE, ABOVE, ABOVE, ABOVE], swap_sample=1)
    assert list(result.restart[:3]) == [True, True, False]
    assert list(result.hold[:, 5]) == [0, 0, 3, 2, 1, 0, 0]


def test_sample_count_is_not_taken_mod_16():
    magnitude = [ABOVE] * 22
    magnitude[17] = BELOW
    result = still_probes(magnitude)
    assert list(np.nonzero(result.subst[:, 5])[0]) == [17, 18, 19, 20]


# START, BREAK AND RESET

def test_reset_value_of_the_count_is_released():
    assert fcp.ProbeHistory().hold == 0
    part = fcp.Partition([1, 2, 3, 4], 1000, 0x6000, revision=2)
    for history in part.history:
        history.hold = 3
    part.reset()
    assert part.holds() == [0] * 4
    assert (part.freq, part.threshold, part.margin_limit) == ([0] * 4, 0, 0)


def test_stop_and_start_release_every_hold():
    part = fcp.Partition([0] * 4, 1000, 0x6000, revision=2)
    for history, hold in zip(part.history, (3, 2, 1, 0)):
        history.started = history.full_gain = history.subst_1 = True
        history.hold = hold
    part.stop()
    assert part.holds() == [0] * 4
    assert all(history.subst_1 for history in part.history)
    part.start()
    assert part.holds() == [0] * 4 and not any(history.subst_1 for history in part.history)


def stale_start(part, holds):
    """A start that leaves the holds as they were, as a design without the clear would."""
    def start():
        fcp.Partition.start(part)
        for history, hold in zip(part.history, holds):
            history.hold = hold
    return start


@pytest.mark.parametrize("name", list(make_cases.HOLD_ENDS))
def test_hold_ended_in_mid_hold(name):
    case, result = case_run(name)
    probe, _, stop = make_cases.HOLD_ENDS[name]
    words = fcp.DECIMATION * (stop + 1)
    machine = fcp.Block(case.registers, case.set_a, case.set_b, case.swap_sample, revision=2)

    # The first run reaches vector V in mid-hold
    first = machine.run(case.samples[:words])
    assert np.array_equal(first.stream, result.stream[:stop + 1])
    planned = {"hold_start": 3, "hold_break": 2, "hold_reset": 1}[name]
    holds = [planned if p == probe else 0 for p in range(16)]
    assert machine.holds() == holds

    # Break or core reset, then START. In hold_start the START alone must release the hold.
    if name == "hold_break":
        machine.stop()
        assert machine.holds() == [0] * 16
    if name == "hold_reset":
        machine.reset()
        assert machine.holds() == [0] * 16 and machine.registers.threshold == 0
        machine.configure(case.registers)

    # The second run, after START, is the case from vector 0
    second = machine.run(case.samples)
    assert np.array_equal(second.stream, result.stream)
    assert not result.subst[:3, probe].any() and not (result.stream[0] >> 29 & 1).any()

    # A hold kept over the start would substitute the probe in sample 0
    kept = fcp.Block(case.registers, case.set_a, case.set_b, case.swap_sample, revision=2)
    for g, part in enumerate(kept.partitions):
        part.start = stale_start(part, holds[4 * g:4 * g + 4])
    stale = kept.run(case.samples)
    assert list(np.nonzero(stale.subst[:, probe])[0][:planned]) == list(range(planned))
    assert (stale.stream[0] != result.stream[0]).all()


# RETURN STEP AFTER A HOLD

def held_then_back(swap_sample=None):
    """Probe 5 moves 0.1 turn a sample, is below THRESHOLD in sample 2 and reads 0.95 turn in sample 6."""
    raw = [turns(0.1 * n) for n in range(9)]
    raw[6], raw[7], raw[8] = turns(0.95), turns(0.05), turns(0.15)
    return still_probes([ABOVE, ABOVE, BELOW] + [ABOVE] * 6, raw, swap_sample)


def test_return_step_follows_the_end_of_a_hold():
    result = held_then_back()
    u, d = result.phase[:, 5], result.correction[:, 5]
    step = turns(0.1)
    assert list(result.subst[:, 5]) == [False, False, True, True, True, True, False, False, False]
    assert list(u[:6]) == [0, step, 2 * step, 3 * step, 4 * step, 5 * step]
    assert list(d[2:6]) == [0, 0, 0, 0]

    # No step in the return sample, the step in the one after
    assert result.used[6, 5] == result.prediction[6, 5] == 6 * step
    assert result.prediction[7, 5] == 2 * u[6] - u[5]
    assert result.used[7, 5] == result.prediction[7, 5] - d[6]
    assert result.used[8, 5] == result.prediction[8, 5]
    assert u[6] == turns(0.95) and u[7] == turns(1.05) and u[8] == turns(1.15)


def test_return_step_kept_out_when_the_restart_follows_the_return():
    result = held_then_back(swap_sample=6)
    assert result.restart[6]
    assert result.used[7, 5] == result.prediction[7, 5] == result.phase[6, 5]
    assert result.phase[7, 5] == turns(1.05)


# CASES

def test_revision1_cases_give_the_same_results():
    for name, build in make_cases.BUILDERS.items():
        case = build()
        first, second = make_cases.run(case), make_cases.run(case, revision=2)
        for field in ("stream", "phase", "prediction", "subst", "margin"):
            assert np.array_equal(getattr(first, field), getattr(second, field)), (name, field)
        held = second.subst & (second.magnitude >= case.registers.threshold)
        assert not held.any(), name


def test_subst_flags_and_tags_in_samples_0_to_5():
    _, result = case_run("subst")
    returning = make_cases.RETURNING
    for probe in range(16):
        expected = [n < returning.get(probe, 0) for n in range(6)]
        assert list(result.subst[:6, probe]) == expected, probe
    assert list((result.stream[:6, 0] >> 29) & 1) == [1, 1, 0, 0, 0, 0]
    assert not result.hold[:6].any()

    _, first = case_run("subst", revision=1)
    assert np.array_equal(result.subst, first.subst) and np.array_equal(result.stream, first.stream)


def test_hover():
    case, result = case_run("hover")
    probe, back = make_cases.HOVER_PROBE, make_cases.HOVER_RETURN
    below = result.magnitude[:, probe] < case.registers.threshold
    assert list(np.nonzero(below[:back + 4])[0]) == [0, 1, 2, 6]
    assert list(np.nonzero(result.subst[:, probe])[0]) == list(range(back))
    assert list(result.hold[:back + 1, probe]) == [0, 0, 3, 2, 1, 0, 3, 2, 1, 0, 0]
    assert list(np.nonzero(result.margin[:, probe])[0]) == [back]
    assert result.used[back + 1, probe] == result.prediction[back + 1, probe] - result.correction[back, probe]
    assert np.abs(make_cases.measured_error(case, result)).max() < 0.02

    # Revision 1 takes the probe back in sample 3 and 7
    _, first = case_run("hover", revision=1)
    assert list(np.nonzero(first.subst[:, probe])[0]) == [0, 1, 2, 6]

    # Without the return step the probe locks a turn high
    _, plain = case_run("hover", correct_return=False)
    assert plain.phase[back + 1, probe] - result.phase[back + 1, probe] == TURN


def test_swap_return_after_a_hold_keeps_the_step_out():
    case, result = case_run("swap_return")
    probe, swap = make_cases.SWAP_RETURN_PROBE, make_cases.HELD_RETURN_SAMPLE
    assert list(np.nonzero(result.subst[:, probe])[0]) == list(range(swap))
    assert list(result.hold[:swap + 1, probe]) == [0, 0, 3, 2, 1, 0, 0]
    assert list(np.nonzero(result.restart)[0]) == [0, swap]
    assert list(result.set_number[swap - 1:swap + 1]) == [1, 0]
    assert abs(result.correction[swap, probe] - turns(0.45)) < turns(0.01)
    assert np.abs(make_cases.measured_error(case, result)).max() < 0.02

    # Taking the return step in the sample after the restart anyway would put the probe a turn low
    taken = result.prediction[swap + 1, probe] - result.correction[swap, probe]
    wrong = taken + fcp.wrap(int(result.raw[swap + 1, probe]) - int(taken), 16)
    assert result.phase[swap + 1, probe] - wrong == TURN
