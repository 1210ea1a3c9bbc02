import math
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import fcp_model as fcp  # noqa: E402

CORDIC_GAIN = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(16))


# QUARTER-WAVE TABLE AND MIXER

def test_quarter_wave_ends():
    assert fcp.QUARTER_WAVE[0] == 101
    assert fcp.QUARTER_WAVE[1] == 302
    assert fcp.QUARTER_WAVE[255] == 32767
    assert len(fcp.QUARTER_WAVE) == 256


def test_sine_table_follows_float_sine():
    m = np.arange(1024)
    exact = 32767 * np.sin(2 * np.pi * (m + 0.5) / 1024)
    assert np.abs(fcp.SINE - exact).max() <= 0.5
    assert fcp.SINE[512] == -fcp.QUARTER_WAVE[0]
    assert fcp.SINE[1023] == -fcp.QUARTER_WAVE[0]


def test_nco_phase_wraps():
    phases = fcp.nco_phases(0xFFFFFFFF, 3)
    assert list(phases) == [0, 0xFFFFFFFF, 0xFFFFFFFE]
    assert fcp.nco_phases(0x40000000, 5)[4] == 0


def test_mixer_hand_values():
    # x = 32767 at phase 0: cos = Q(255), sin = Q(0)
    i_lane, q_lane = fcp.mix(32767, 0)
    assert (int(i_lane), int(q_lane)) == (32766, -101)

    # Quarter turn: sin = Q(255 - 0), cos = -Q(0)
    i_lane, q_lane = fcp.mix(-32768, 0x40000000)
    assert (int(i_lane), int(q_lane)) == (101, 32767)


def test_mixer_against_float():
    rng = np.random.default_rng(1)
    samples = rng.integers(-32768, 32768, 5000)
    phases = rng.integers(0, 1 << 32, 5000)
    i_lane, q_lane = fcp.mix(samples, phases)
    angle = 2 * np.pi * ((phases >> 22) + 0.5) / 1024
    assert np.abs(i_lane - samples * 32767 * np.cos(angle) / 32768).max() < 1.5
    assert np.abs(q_lane + samples * 32767 * np.sin(angle) / 32768).max() < 1.5
    assert i_lane.min() >= -32768 and i_lane.max() <= 32767
    assert q_lane.min() >= -32768 and q_lane.max() <= 32767


# CIC

def test_cic_step():
    assert list(fcp.cic(np.ones(100, dtype=np.int64))) == [1540, 6860, 8000, 8000, 8000]


def test_cic_full_scale_after_wrap():
    # The integrators wrap many times over 40,000 words
    output = fcp.cic(np.full(40000, -32768))
    assert list(output[-3:]) == [-32768 * 8000] * 3


def test_cic_matches_direct_filter():
    box = np.ones(20, dtype=np.int64)
    response = np.convolve(np.convolve(box, box), box)
    assert len(response) == 58 and response.sum() == 8000

    rng = np.random.default_rng(2)
    lane = rng.integers(-32768, 32768, 400)
    direct = [sum(int(lane[j]) * int(response[20 * n + 19 - j])
                  for j in range(max(0, 20 * n + 19 - 57), 20 * n + 20)) for n in range(20)]
    assert list(fcp.cic(lane)) == direct


# CORDIC

def test_cordic_angles():
    assert fcp.CORDIC_ANGLES[:4] == (8192, 4836, 2555, 1297)
    assert fcp.CORDIC_ANGLES[15] == 0


def test_cordic_zero_input():
    # y stays 0, so every step adds its angle, and x stays 0
    assert fcp.cordic(0, 0) == (sum(fcp.CORDIC_ANGLES), 0)
    assert sum(fcp.CORDIC_ANGLES) == 18182


@pytest.mark.parametrize("x_in, y_in, turn", [
    (1 << 22, 0, 0.0),
    (0, 1 << 22, 0.25),
    (-(1 << 23), 0, 0.5),
    (0, -(1 << 22), 0.75),
    (-(1 << 22), -(1 << 22), 0.625),
])
def test_cordic_axes(x_in, y_in, turn):
    raw, magnitude = fcp.cordic(x_in, y_in)
    assert abs(fcp.wrap(raw - round(turn * 65536), 16)) <= 4
    assert abs(magnitude - CORDIC_GAIN * math.hypot(x_in, y_in) / 512) <= 2


def test_cordic_against_atan2():
    rng = np.random.default_rng(3)
    worst_phase = worst_magnitude = 0.0
    for _ in range(4000):
        angle = rng.uniform(0, 2 * math.pi)
        radius = math.exp(rng.uniform(math.log(1 << 14), math.log((1 << 23) - 1)))
        x_in, y_in = int(radius * math.cos(angle)), int(radius * math.sin(angle))
        raw, magnitude = fcp.cordic(x_in, y_in)
        error = raw - math.atan2(y_in, x_in) / (2 * math.pi) * 65536
        worst_phase = max(worst_phase, abs((error + 32768) % 65536 - 32768))
        worst_magnitude = max(worst_magnitude, abs(magnitude - CORDIC_GAIN * math.hypot(x_in, y_in) / 512))
    assert worst_phase <= 5
    assert worst_magnitude <= 2
