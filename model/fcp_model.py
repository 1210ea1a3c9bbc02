import math
from dataclasses import dataclass, field

import numpy as np

PROBES = 16
GROUPS = 4
GROUP_PROBES = 4
DECIMATION = 20
SET_WORDS = 128
HISTORY_SLOTS = 64

FIRST = 0x80
DROP = 0x40
SUBST = 0x20
SET = 0x10

REVISIONS = (1, 2)
HOLD = 3    # samples a probe keeps its prediction after a sample below THRESHOLD (revision 2)


# WORD HELPERS

def wrap(value, bits):
    """Keep the low bits of value and read them as signed."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def wrap_array(values, bits):
    half = np.int64(1 << (bits - 1))
    return ((np.asarray(values, dtype=np.int64) + half) & np.int64((1 << bits) - 1)) - half


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


# NCO AND MIXER

def quarter_wave_table():
    return tuple(round_half_away(32767 * math.sin(2 * math.pi * (i + 0.5) / 1024)) for i in range(256))


QUARTER_WAVE = quarter_wave_table()


def sine_table():
    """S(m) for the 1024 phase indices."""
    table = []
    for m in range(1024):
        quadrant, index = m >> 8, m & 255
        value = QUARTER_WAVE[index if quadrant % 2 == 0 else 255 - index]
        table.append(value if quadrant < 2 else -value)
    return np.array(table, dtype=np.int64)


SINE = sine_table()


def nco_phases(freq, count):
    """Phase a(k) = k f mod 2^32 that the mixer uses for words 0 to count-1."""
    return (np.arange(count, dtype=np.int64) * np.int64(freq & 0xFFFFFFFF)) & np.int64(0xFFFFFFFF)


def mix(samples, phases):
    """I and Q lanes for 16-bit samples x at NCO phases a."""
    samples = np.asarray(samples, dtype=np.int64)
    index = np.asarray(phases, dtype=np.int64) >> 22
    sine = SINE[index]
    cosine = SINE[(index + 256) & 1023]
    return (samples * cosine) >> 15, (-(samples * sine)) >> 15


# CIC

def cic(lane):
    """Decimated CIC output c3 for one lane, one value per 20 words."""
    mask = np.int64(0xFFFFFFFF)
    lane = np.asarray(lane, dtype=np.int64)

    # Integrators, wrapped after every running sum (each sum stays below 2^63)
    stage = lane & mask
    for _ in range(3):
        stage = np.cumsum(stage) & mask

    count = len(lane) // DECIMATION
    decimated = wrap_array(stage[DECIMATION - 1:count * DECIMATION:DECIMATION], 32)

    # Combs, each against the previous sample's value
    for _ in range(3):
        previous = np.concatenate(([0], decimated[:-1]))
        decimated = wrap_array(decimated - previous, 32)
    return decimated


# CORDIC

CORDIC_ANGLES = tuple(round_half_away(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16))


def cordic(x_in, y_in):
    """Raw phase r (16-bit turn) and magnitude M for CORDIC inputs X and Y."""
    x_in, y_in = int(x_in), int(y_in)
    if x_in < 0:
        x, y, z = wrap(-x_in, 26), wrap(-y_in, 26), 0x8000
    else:
        x, y, z = x_in, y_in, 0

    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x, y, z = wrap(x, 26), wrap(y, 26), z & 0xFFFF
    return z, (x >> 9) & 0xFFFF


# UNWRAP

@dataclass
class ProbeHistory:
    """What the unwrap keeps of a probe's last two samples."""
    subst_1: bool = False     # substituted in sample n-1
    subst_2: bool = False     # substituted in sample n-2
    correction_1: int = 0     # d(n-1)
    started: bool = False     # sample 0 has been unwrapped
    full_gain: bool = False   # sample 2 or later is next
    hold: int = 0             # samples still to hold (revision 2)


@dataclass
class UnwrapResult:
    phase: int
    correction: int
    prediction: int   # prediction after the return step
    subst: bool
    margin: bool
    hold: int = 0     # hold count after the sample


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"revision {revision} is not one of {REVISIONS}")


def unwrap(raw, magnitude, prediction, restart, history, threshold, margin_limit, correct_return=True,
           revision=1):
    """Unwrap one probe's raw phase and advance its history.

    correct_return=False leaves out the step taken in the sample after a probe
    returns from substitution. It is only there to show what the step prevents.

    revision=2 keeps a probe on its prediction after a sample below THRESHOLD
    until it has been at or above THRESHOLD in four consecutive samples. A
    sample below THRESHOLD in samples 0 and 1 starts no hold.
    """
    check_revision(revision)
    estimate = wrap(prediction, 24)
    if correct_return and history.subst_2 and not history.subst_1 and not restart:
        estimate = wrap(estimate - history.correction_1, 24)

    correction = wrap(raw - estimate, 16)
    below = magnitude < threshold
    subst = below or (revision >= 2 and history.hold > 0)
    if subst:
        phase, correction = estimate, 0
    else:
        phase = wrap(estimate + correction, 24)
    # Sample 0 has no real prediction, so its correction raises no alarm
    margin = not subst and history.started and abs(correction) > margin_limit

    # Hold count
    if revision >= 2:
        if below and history.full_gain:
            history.hold = HOLD
        elif not below:
            history.hold = max(history.hold - 1, 0)

    history.subst_2, history.subst_1 = history.subst_1, subst
    history.full_gain = history.started
    history.started = True
    history.correction_1 = correction
    return UnwrapResult(phase, correction, estimate, subst, margin, history.hold)


# FIT, EXTRAPOLATION AND PREDICTION

def fit(w_matrix, phases):
    """Coefficients c = sat24((W u) >> 15)."""
    sums = np.asarray(w_matrix, dtype=np.int64) @ np.asarray(phases, dtype=np.int64)
    return np.clip(sums >> 15, -(1 << 23), (1 << 23) - 1)


def extrapolate(coefficients, previous, restart):
    coefficients = np.asarray(coefficients, dtype=np.int64)
    if restart:
        return coefficients.copy()
    return 2 * coefficients - np.asarray(previous, dtype=np.int64)


def predict(p_matrix, extrapolated):
    sums = np.asarray(p_matrix, dtype=np.int64) @ np.asarray(extrapolated, dtype=np.int64)
    return wrap_array(sums >> 15, 24)


# STREAM, HISTORY AND MATRIX WORDS

def stream_tag(first, drop, subst, set_number, index):
    return (FIRST if first else 0) | (DROP if drop else 0) | (SUBST if subst else 0) \
        | (SET if set_number else 0) | (index & 0xF)


def stream_word(tag, coefficient):
    return (tag << 24) | (int(coefficient) & 0xFFFFFF)


def history_words(vector, words):
    """Map a vector's 16 stream words to {history address: 128-bit word}."""
    slot = vector % HISTORY_SLOTS
    packed = {}
    for i, word in enumerate(words):
        address = 4 * slot + i // 4
        packed[address] = packed.get(address, 0) | ((int(word) & 0xFFFFFFFF) << (32 * (i % 4)))
    return packed


def matrix_words(coefficients, columns):
    """Pack one 16 x 16 matrix, k = 16 row + column, C coefficients a word."""
    flat = [int(value) for value in np.asarray(coefficients).reshape(256)]
    words = [0] * -(-256 // columns)
    for k, value in enumerate(flat):
        words[k // columns] |= (value & 0x3FFFF) << (18 * (k % columns))
    return words


def matrix_memory(sets, columns):
    """Matrix memory image {address: 128-bit word} for {set number: (W, P)}.

    Slots past the 256th coefficient of a matrix are written as zero.
    """
    image = {}
    for number, (w_matrix, p_matrix) in sets.items():
        words = matrix_words(w_matrix, columns) + matrix_words(p_matrix, columns)
        for offset, word in enumerate(words):
            image[SET_WORDS * number + offset] = word
    return image


def adc_word(samples):
    """256-bit ADC word, group 3 in the high 64 bits, probe 4g+0 lowest in each group."""
    word = 0
    for probe, sample in enumerate(samples):
        word |= (int(sample) & 0xFFFF) << (16 * probe)
    return word


# PARTITION

class Partition:
    """Four probes: NCO, mixer, CIC, CORDIC and unwrap."""

    def __init__(self, freq, threshold, margin_limit, correct_return=True, revision=1):
        check_revision(revision)
        self.configure(freq, threshold, margin_limit)
        self.correct_return = correct_return
        self.revision = revision
        self.start()

    def configure(self, freq, threshold, margin_limit):
        self.freq = [int(value) & 0xFFFFFFFF for value in freq]
        self.threshold = threshold
        self.margin_limit = margin_limit

    def start(self):
        self.history = [ProbeHistory() for _ in range(GROUP_PROBES)]

    def stop(self):
        """A break or STOP: every hold is released, the rest waits for the next start."""
        for history in self.history:
            history.hold = 0

    def reset(self):
        """A core reset: registers and history at their flops' reset value, 0."""
        self.configure([0] * GROUP_PROBES, 0, 0)
        self.start()

    def holds(self):
        return [history.hold for history in self.history]

    def front_end(self, samples):
        """Raw phases and magnitudes [sample, probe] from 16-bit samples [word, probe]."""
        samples = np.asarray(samples, dtype=np.int64)
        count = samples.shape[0] // DECIMATION
        raw = np.zeros((count, GROUP_PROBES), dtype=np.int64)
        magnitude = np.zeros((count, GROUP_PROBES), dtype=np.int64)
        for probe in range(GROUP_PROBES):
            lane_i, lane_q = mix(samples[:, probe], nco_phases(self.freq[probe], samples.shape[0]))
            x_in, y_in = cic(lane_i) >> 5, cic(lane_q) >> 5
            for n in range(count):
                raw[n, probe], magnitude[n, probe] = cordic(x_in[n], y_in[n])
        return raw, magnitude

    def unwrap(self, raw, magnitude, prediction, restart):
        return [unwrap(int(raw[p]), int(magnitude[p]), int(prediction[p]), restart, self.history[p],
                       self.threshold, self.margin_limit, self.correct_return, self.revision)
                for p in range(GROUP_PROBES)]


# BLOCK

@dataclass
class Registers:
    freq: list
    threshold: int
    margin_limit: int


@dataclass
class BlockResult:
    raw: np.ndarray            # [n, probe] raw phase r
    magnitude: np.ndarray      # [n, probe] magnitude M
    prediction: np.ndarray     # [n, probe] prediction as delivered on prd_ (0 for n = 0)
    used: np.ndarray           # [n, probe] prediction after the return step
    phase: np.ndarray          # [n, probe] unwrapped phase u
    correction: np.ndarray     # [n, probe] correction d
    subst: np.ndarray          # [n, probe]
    margin: np.ndarray         # [n, probe]
    hold: np.ndarray           # [n, probe] hold count after sample n (0 in revision 1)
    coefficients: np.ndarray   # [n, 16] c
    set_number: np.ndarray     # [n] physical set that fitted vector n
    restart: np.ndarray        # [n] vector n restarted the extrapolation
    stream: np.ndarray         # [n, 16] stream words with tags, DROP clear
    history: dict = field(default_factory=dict)

    def subst_seen(self, vectors=None):
        return mask_of(self.subst[:vectors].any(axis=0))

    def margin_seen(self, vectors=None):
        return mask_of(self.margin[:vectors].any(axis=0))


def mask_of(flags):
    return sum(1 << p for p, flag in enumerate(flags) if flag)


class Block:
    """The whole block for one acquisition.

    Set A sits in physical set 1 and is active from the start. Set B sits in
    physical set 0 and fits from swap_sample on (None for no swap).
    """

    def __init__(self, registers, set_a, set_b, swap_sample=None, correct_return=True,
                 restart_on_swap=True, revision=1):
        self.registers = registers
        self.sets = {1: tuple(np.asarray(m, dtype=np.int64) for m in set_a),
                     0: tuple(np.asarray(m, dtype=np.int64) for m in set_b)}
        self.swap_sample = swap_sample
        self.restart_on_swap = restart_on_swap
        self.revision = revision
        self.partitions = [Partition(registers.freq[GROUP_PROBES * g:GROUP_PROBES * (g + 1)],
                                     registers.threshold, registers.margin_limit, correct_return, revision)
                           for g in range(GROUPS)]

    def configure(self, registers):
        """The host writes FREQ, THRESHOLD and MARGIN_LIMIT."""
        self.registers = registers
        for g, part in enumerate(self.partitions):
            part.configure(registers.freq[GROUP_PROBES * g:GROUP_PROBES * (g + 1)], registers.threshold,
                           registers.margin_limit)

    def stop(self):
        for part in self.partitions:
            part.stop()

    def reset(self):
        """A core reset. The matrix sets stay, as the SRAMs keep them."""
        self.registers = Registers([0] * PROBES, 0, 0)
        for part in self.partitions:
            part.reset()

    def holds(self):
        return [hold for part in self.partitions for hold in part.holds()]

    def run(self, samples, margin_limits=None):
        """Run from ADC samples [word, probe], word 0 being the marked word."""
        samples = np.asarray(samples, dtype=np.int64)
        fronts = [part.front_end(samples[:, GROUP_PROBES * g:GROUP_PROBES * (g + 1)])
                  for g, part in enumerate(self.partitions)]
        raw = np.concatenate([front[0] for front in fronts], axis=1)
        magnitude = np.concatenate([front[1] for front in fronts], axis=1)
        return self.run_phases(raw, magnitude, margin_limits)

    def run_phases(self, raw, magnitude, margin_limits=None):
        """Run the loop from raw phases and magnitudes [sample, probe].

        margin_limits gives MARGIN_LIMIT for each sample, as the host may
        rewrite it between samples; None keeps the register's value.
        """
        count = raw.shape[0]
        shape = (count, PROBES)
        result = BlockResult(
            raw=np.asarray(raw, dtype=np.int64), magnitude=np.asarray(magnitude, dtype=np.int64),
            prediction=np.zeros(shape, np.int64), used=np.zeros(shape, np.int64),
            phase=np.zeros(shape, np.int64), correction=np.zeros(shape, np.int64),
            subst=np.zeros(shape, bool), margin=np.zeros(shape, bool), hold=np.zeros(shape, np.int64),
            coefficients=np.zeros(shape, np.int64), set_number=np.zeros(count, np.int64),
            restart=np.zeros(count, bool), stream=np.zeros(shape, np.int64))

        for part in self.partitions:
            part.start()
        prediction = np.zeros(PROBES, np.int64)
        restart_in = False
        previous = None
        active = 1

        for n in range(count):
            # Unwrap in the partitions
            result.prediction[n] = prediction
            for g, part in enumerate(self.partitions):
                part.margin_limit = self.registers.margin_limit if margin_limits is None else margin_limits[n]
                lanes = slice(GROUP_PROBES * g, GROUP_PROBES * (g + 1))
                outcome = part.unwrap(raw[n, lanes], magnitude[n, lanes], prediction[lanes], restart_in)
                for p, probe in enumerate(outcome):
                    j = GROUP_PROBES * g + p
                    result.used[n, j] = probe.prediction
                    result.phase[n, j] = probe.phase
                    result.correction[n, j] = probe.correction
                    result.subst[n, j] = probe.subst
                    result.margin[n, j] = probe.margin
                    result.hold[n, j] = probe.hold

            # Swap before the fit, then fit, extrapolate and predict
            restart = n == 0
            if self.swap_sample is not None and n == self.swap_sample:
                active = 0
                restart = restart or self.restart_on_swap
            w_matrix, p_matrix = self.sets[active]
            coefficients = fit(w_matrix, result.phase[n])
            prediction = predict(p_matrix, extrapolate(coefficients, previous, restart))
            previous = coefficients
            restart_in = restart

            # Stream words and history
            result.coefficients[n] = coefficients
            result.set_number[n] = active
            result.restart[n] = restart
            subst = bool(result.subst[n].any())
            for i in range(PROBES):
                tag = stream_tag(n == 0, False, subst, active, i)
                result.stream[n, i] = stream_word(tag, coefficients[i])
            result.history.update(history_words(n, result.stream[n]))
        return result
