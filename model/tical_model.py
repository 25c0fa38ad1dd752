"""Bit-exact reference model of the Garcinia-TICAL calibrator."""

import bisect
from dataclasses import dataclass, field

import numpy as np

SUBCHANNELS = 8
FRAME_CYCLES = 32
FRAME_REF_WORDS = 23
FRAME_REF_SAMPLES = 46

PHASES = 128
TAPS = 48
TAP_ONE = 16384
TAP_MACROS = 12
TAP_WORDS = 256
WINDOW_CENTRE = 23
TAP_KAISER_BETA = 9.0
TAP_CUTOFF = 0.5

ADC_MAX = 8191
ADC_MIN = -8192
REF_MAX = 2047
REF_MIN = -2048
COR_MAX = 32767
COR_MIN = -32768
R_MAX = (1 << 17) - 1
R_MIN = -(1 << 17)

CORRECTION_LATENCY = 6
OFFSET_OPERAND_STAGE = 1
GAIN_OPERAND_STAGE = 2
OPERAND_DELAY = 2

# cycles after the read cycle R of a comparison
WINDOW_CHECK = 7
TERM_READ = 12
TERM_UPDATE = 18
TRIM_UPDATE = 19

SETTLE_LIMIT = 255
TRIM_SHIFT = 5

# The written rule (the next even cycle at least 8 cycles after the word)
# puts the last pick of a schedule period and the first of the next into one
# write cycle. A gap of 9 gives one write every two cycles, W_j = 2 j + 10.
PICK_WRITE_GAP = 9
PICK_WRITE_GAP_COLLIDING = 8

TERM_NAMES = ("offset", "gain", "skew", "bw")
TERM_RANGE = {
    "offset": (-32768, 32767),
    "gain": (12288, 20480),
    "skew": (-2048, 2047),
    "bw": (-512, 511),
}
TERM_RESET = {"offset": 0, "gain": 16384, "skew": 0, "bw": 0}

REFERENCE_RATE = 840e6 * 23 / 128
REFERENCE_BAND = 60e6


@dataclass
class Settings:
    align: int = 0
    step_offset: int = 2
    step_gain: int = 2
    step_skew: int = 3
    step_bw: int = 3
    lag: int = 24
    settle: int = 24
    timeout: int = 256
    run: bool = True
    en_offset: bool = True
    en_gain: bool = True
    en_skew: bool = True
    en_bw: bool = True

    def ctrl_word(self):
        return (int(self.run) | int(self.en_offset) << 4 | int(self.en_gain) << 5
                | int(self.en_skew) << 6 | int(self.en_bw) << 7)

    def step_word(self):
        return (self.step_offset | self.step_gain << 4 | self.step_skew << 8
                | self.step_bw << 12)


def saturate(value, low, high):
    return min(max(value, low), high)


def offset_operand(offset):
    return (offset + 8) >> 4


def correct(x, offset, gain):
    """Correction path arithmetic, for Python ints or numpy int64 arrays."""
    difference = x - offset_operand(offset)
    return np.clip((difference * gain + 2048) >> 12, COR_MIN, COR_MAX)


def correct_scalar(x, offset, gain):
    difference = x - offset_operand(offset)
    return saturate((difference * gain + 2048) >> 12, COR_MIN, COR_MAX)


def is_end_code(sample):
    return (sample == ADC_MAX) | (sample == ADC_MIN)


def sign_bit(value):
    return 1 if value < 0 else 0


def trim_code(term):
    return term >> TRIM_SHIFT


def comparison_cycles(lanes=24):
    if 48 % lanes or not 8 <= lanes <= 24:
        raise ValueError(f"unsupported lane count {lanes}")
    return 48 // lanes


def schedule_period(lanes=24):
    """Cycle t in the period and sub-channel k of every pick of one period."""
    cycles = comparison_cycles(lanes)
    t = np.arange(64 * cycles * cycles)
    slot = t // cycles
    block = slot // 8
    position = slot % 8
    taken = (t % cycles) == (block // 8)
    return t[taken], ((position + block) % 8)[taken]


def pick_schedule(n_cycles, lanes=24):
    """Word cycle m and sub-channel k of every pick whose word is in 0..n_cycles-1."""
    t, k = schedule_period(lanes)
    period = 64 * comparison_cycles(lanes) ** 2
    repeats = -(-n_cycles // period)
    m = (np.arange(repeats)[:, None] * period + t[None, :]).reshape(-1)
    k = np.tile(k, repeats)
    keep = m < n_cycles
    return m[keep], k[keep]


def reference_position(m, k, align):
    """Frame f, position s, unwrapped reference index I and phase p of sample 8m + k."""
    m = np.asarray(m, dtype=np.int64)
    k = np.asarray(k, dtype=np.int64)
    frame = m // FRAME_CYCLES
    position = 8 * (m % FRAME_CYCLES) + k
    scaled = 23 * position + align
    index = FRAME_REF_SAMPLES * frame + (scaled >> 7)
    phase = scaled & (PHASES - 1)
    return frame, position, index, phase


def write_cycle(m, gap=PICK_WRITE_GAP):
    """First even cycle at least gap cycles after the word's cycle m."""
    earliest = np.asarray(m, dtype=np.int64) + gap
    return earliest + (earliest & 1)


def check_schedule(lanes=24):
    """Recurrence, advance and phase coverage of one schedule period."""
    cycles = comparison_cycles(lanes)
    period = 64 * cycles * cycles
    t, k = schedule_period(lanes)
    picks = len(t)

    slots = t // cycles
    one_per_slot = bool(np.array_equal(slots, np.arange(64 * cycles)))

    doubled_t = np.concatenate([t, t + period])
    doubled_k = np.concatenate([k, k])
    recurrence_picks = picks
    recurrence_cycles = period
    for j in range(picks):
        later = np.nonzero(doubled_k[j + 1:j + 1 + picks] == doubled_k[j])[0][0] + 1
        recurrence_picks = min(recurrence_picks, int(later))
        recurrence_cycles = min(recurrence_cycles, int(doubled_t[j + later] - doubled_t[j]))

    sample = 8 * doubled_t + doubled_k
    advance = np.diff(sample[:picks + 1])
    moves = []
    for align in range(PHASES):
        base = (23 * sample[:picks + 1] + align) >> 7
        moves.append(np.diff(base))
    moves = np.concatenate(moves)

    phases = [set() for _ in range(SUBCHANNELS)]
    for cycle, channel in zip(t, k):
        position = 8 * (cycle % FRAME_CYCLES) + channel
        phases[channel].add(int((23 * position) % PHASES))
    all_phases = set().union(*phases)

    return {
        "comparison_cycles": cycles,
        "period_cycles": period,
        "picks": picks,
        "one_per_slot": one_per_slot,
        "recurrence_picks": recurrence_picks,
        "recurrence_cycles": recurrence_cycles,
        "advance_min": int(advance.min()),
        "advance_max": int(advance.max()),
        "window_move_min": int(moves.min()),
        "window_move_max": int(moves.max()),
        "phases_per_subchannel": [len(entry) for entry in phases],
        "phases_used": len(all_phases),
    }


def kaiser(x, beta):
    return np.i0(beta * np.sqrt(np.clip(1.0 - x * x, 0.0, 1.0))) / np.i0(beta)


def design_taps(beta=TAP_KAISER_BETA, cutoff=TAP_CUTOFF):
    """Windowed-sinc taps [phase, tap], each phase summing to exactly 16384."""
    half_span = TAPS / 2
    taps = np.zeros((PHASES, TAPS), dtype=np.int64)
    for phase in range(PHASES):
        distance = np.arange(TAPS) - WINDOW_CENTRE - phase / PHASES
        ideal = 2 * cutoff * np.sinc(2 * cutoff * distance) * kaiser(distance / half_span, beta)
        ideal *= TAP_ONE / ideal.sum()
        rounded = np.round(ideal).astype(np.int64)

        # rounding residue onto the taps rounded furthest
        residue = TAP_ONE - int(rounded.sum())
        order = np.argsort(rounded - ideal)
        if residue > 0:
            rounded[order[:residue]] += 1
        elif residue < 0:
            rounded[order[residue:]] -= 1
        taps[phase] = rounded
    return taps


def tap_response(taps, frequencies):
    """Response [phase, frequency] relative to an ideal delay, in cycles per reference sample."""
    frequencies = np.asarray(frequencies, dtype=float)
    phases = np.arange(PHASES)[:, None, None]
    distance = np.arange(TAPS)[None, None, :] - WINDOW_CENTRE - phases / PHASES
    rotation = np.exp(-2j * np.pi * frequencies[None, :, None] * distance)
    return (taps[:, None, :] * rotation).sum(axis=2) / TAP_ONE


def tap_words(taps):
    """TAP_m[a] words, indexed 256 m + a."""
    words = np.zeros(TAP_MACROS * TAP_WORDS, dtype=np.int64)
    for macro in range(TAP_MACROS):
        for address in range(TAP_WORDS):
            phase = address // 2
            low = taps[phase, 4 * macro + address % 2] & 0xFFFF
            high = taps[phase, 4 * macro + 2 + address % 2] & 0xFFFF
            words[TAP_WORDS * macro + address] = high << 16 | low
    return words


def taps_from_words(words):
    taps = np.zeros((PHASES, TAPS), dtype=np.int64)
    for macro in range(TAP_MACROS):
        for address in range(TAP_WORDS):
            word = int(words[TAP_WORDS * macro + address])
            phase = address // 2
            for half in range(2):
                value = (word >> (16 * half)) & 0xFFFF
                taps[phase, 4 * macro + 2 * half + address % 2] = value - ((value & 0x8000) << 1)
    return taps


def interpolate(window, taps, phase):
    """Sum S and r of windows [pick, 48] at phases [pick]."""
    total = (taps[phase] * window).sum(axis=1)
    return total, np.clip((total + 512) >> 10, R_MIN, R_MAX)


class TermTrack:
    """Piecewise-constant history of one register, changes in increasing cycle order."""

    def __init__(self, initial):
        self.cycles = [-(1 << 40)]
        self.values = [int(initial)]

    def at(self, cycle):
        return self.values[bisect.bisect_right(self.cycles, cycle) - 1]

    def set(self, cycle, value):
        if value == self.values[-1]:
            return False
        if cycle <= self.cycles[-1]:
            raise RuntimeError("term changes out of order")
        self.cycles.append(cycle)
        self.values.append(int(value))
        return True

    def over(self, cycles):
        position = np.searchsorted(np.array(self.cycles), cycles, side="right") - 1
        return np.array(self.values, dtype=np.int64)[position]

    @property
    def final(self):
        return self.values[-1]


@dataclass
class Result:
    settings: Settings
    first_valid: int
    reference_base: int
    reference_head: int
    j: np.ndarray
    m: np.ndarray
    k: np.ndarray
    frame: np.ndarray
    position: np.ndarray
    x: np.ndarray
    phase: np.ndarray
    index: np.ndarray
    base: np.ndarray
    write: np.ndarray
    read: np.ndarray
    complete: np.ndarray
    window_known: np.ndarray
    window_over_range: np.ndarray
    total: np.ndarray
    r: np.ndarray
    over_range: np.ndarray
    valid: np.ndarray
    slope_sign: np.ndarray = None
    curv_sign: np.ndarray = None
    settled: np.ndarray = None
    y: np.ndarray = None
    e: np.ndarray = None
    stepped: np.ndarray = None
    tracks: dict = field(default_factory=dict)
    trim_changes: list = field(default_factory=list)
    cor_data: np.ndarray = None

    def terms_at(self, cycle):
        return {name: [self.tracks[name][k].at(cycle) for k in range(SUBCHANNELS)]
                for name in TERM_NAMES}

    def final_terms(self):
        return {name: [self.tracks[name][k].final for k in range(SUBCHANNELS)]
                for name in TERM_NAMES}

    def trims_at(self, cycle):
        """trim_skew and trim_bw codes held by the output registers in the given cycle."""
        terms = self.terms_at(cycle - 1)
        return ([trim_code(value) for value in terms["skew"]],
                [trim_code(value) for value in terms["bw"]])

    def cor_data_at(self, cycle):
        """cor_data in the given cycle, for words of the stimulus."""
        return self.cor_data[cycle - CORRECTION_LATENCY]

    def term_updates(self):
        """(cycle, k, term, value) for every visible term change, in cycle order."""
        updates = []
        for name in TERM_NAMES:
            for k in range(SUBCHANNELS):
                track = self.tracks[name][k]
                updates += [(cycle, k, name, value)
                            for cycle, value in zip(track.cycles[1:], track.values[1:])]
        return sorted(updates)

    def pick_word(self):
        """Sample history word of every pick."""
        return ((self.x & 0x3FFF) | (self.position << 14) | ((self.frame & 0x3F) << 22)
                | (self.slope_sign << 28) | (self.curv_sign << 29)
                | (self.over_range.astype(np.int64) << 30) | (self.settled.astype(np.int64) << 31))

    @property
    def comparisons(self):
        return int(self.valid.sum())

    @property
    def last_valid(self):
        valid = np.nonzero(self.valid)[0]
        return int(valid[-1]) if len(valid) else None


def run(adc, reference, taps, settings, first_valid, reference_base=0, initial_terms=None,
        ref_lost_cycle=None, settle_count=SETTLE_LIMIT, write_gap=PICK_WRITE_GAP):
    """Run the calibrator on an open-loop stimulus.

    adc[m, k] is sub-channel k of the word at the port in core cycle m, with
    m = 0 the cycle of the first adc_frame after core reset. reference[i] is
    the reference sample of index reference_base + i, and reference_base is
    the history base F0. first_valid is j0, the first valid comparison.
    initial_terms maps a term name to eight values that stand in the term
    registers from before cycle 0. settle_count is every settle counter's
    value in cycle 0. REF_LOST is 1 from ref_lost_cycle on.
    """
    adc = np.asarray(adc, dtype=np.int64)
    reference = np.asarray(reference, dtype=np.int64)
    taps = np.asarray(taps, dtype=np.int64)
    n_cycles = len(adc)
    samples = adc.reshape(-1)

    m, k = pick_schedule(n_cycles)
    j = np.arange(len(m))
    frame, position, index, phase = reference_position(m, k, settings.align)
    base = index - WINDOW_CENTRE
    write = write_cycle(m, write_gap)
    read = write + 2 * settings.lag + 1

    # raw neighbours and over-range
    n = 8 * m + k
    complete = (n >= 1) & (n + 1 < len(samples))
    x = samples[n]
    previous = samples[np.clip(n - 1, 0, len(samples) - 1)]
    following = samples[np.clip(n + 1, 0, len(samples) - 1)]
    over_range = is_end_code(x) | is_end_code(previous) | is_end_code(following)

    # window and interpolation
    head = reference_base + len(reference) - 1
    if head - reference_base >= 1 << 15:
        raise ValueError("run too long for unwrapped reference indices")
    window_known = (base - reference_base >= 0) & (base + TAPS - 1 <= head)
    offsets = base[:, None] - reference_base + np.arange(TAPS)[None, :]
    window = np.where(window_known[:, None], reference[np.clip(offsets, 0, len(reference) - 1)], 0)
    window_over_range = ((window == REF_MAX) | (window == REF_MIN)).any(axis=1) & window_known
    total, r = interpolate(window, taps, phase)

    valid = window_known & (j >= first_valid) & settings.run
    if ref_lost_cycle is not None:
        valid &= read + WINDOW_CHECK < ref_lost_cycle

    result = Result(settings, first_valid, reference_base, head, j, m, k, frame, position, x,
                    phase, index, base, write, read, complete, window_known, window_over_range,
                    total, r, over_range, valid)
    _compare(result, samples, initial_terms, settle_count)
    result.cor_data = corrected_output(result, adc)
    return result


def _compare(result, samples, initial_terms, settle_count):
    settings = result.settings
    tracks = {}
    for name in TERM_NAMES:
        start = initial_terms[name] if initial_terms else [TERM_RESET[name]] * SUBCHANNELS
        tracks[name] = [TermTrack(saturate(int(value), *TERM_RANGE[name])) for value in start]
    result.tracks = tracks
    trim_clears = [[] for _ in range(SUBCHANNELS)]

    def corrected(sample):
        word, channel = divmod(sample, SUBCHANNELS)
        offset = tracks["offset"][channel].at(word + OFFSET_OPERAND_STAGE - OPERAND_DELAY)
        gain = tracks["gain"][channel].at(word + GAIN_OPERAND_STAGE - OPERAND_DELAY)
        return correct_scalar(int(samples[sample]), offset, gain)

    def settle_counter(channel, cycle):
        clears = trim_clears[channel]
        position = bisect.bisect_right(clears, cycle)
        if position == 0:
            return min(settle_count + cycle, SETTLE_LIMIT)
        return min(cycle - clears[position - 1], SETTLE_LIMIT)

    count = len(result.j)
    slope_sign = np.zeros(count, dtype=np.int64)
    curv_sign = np.zeros(count, dtype=np.int64)
    settled = np.zeros(count, dtype=bool)
    y = np.zeros(count, dtype=np.int64)
    e = np.zeros(count, dtype=np.int64)
    stepped = np.zeros(count, dtype=bool)

    for j in range(count):
        channel = int(result.k[j])
        word = int(result.m[j])
        sample = SUBCHANNELS * word + channel

        # regressor signs and settled flag
        if result.complete[j]:
            before, here, after = (corrected(sample + step) for step in (-1, 0, 1))
            slope_sign[j] = sign_bit(after - before)
            curv_sign[j] = sign_bit(after - 2 * here + before)
        settled[j] = settle_counter(channel, word + 1) >= settings.settle

        # stored sample under the terms of R + 12
        read = int(result.read[j])
        offset = tracks["offset"][channel].at(read + TERM_READ)
        gain = tracks["gain"][channel].at(read + TERM_READ)
        x = int(result.x[j])
        corrected_x = correct_scalar(x, offset, gain)
        error = corrected_x - int(result.r[j])
        y[j] = corrected_x
        e[j] = error
        if not result.valid[j] or result.over_range[j] or result.window_over_range[j]:
            continue
        if not result.complete[j]:
            raise ValueError(f"pick {j} may step but lacks a neighbour in the stimulus")

        # sign-sign steps
        error_sign = (error > 0) - (error < 0)
        if error_sign == 0:
            continue
        sample_sign = -1 if x < 0 else 1
        slope = -1 if slope_sign[j] else 1
        curv = -1 if curv_sign[j] else 1
        steps = {
            "offset": error_sign << settings.step_offset if settings.en_offset else 0,
            "gain": -error_sign * sample_sign << settings.step_gain if settings.en_gain else 0,
            "skew": (error_sign * slope << settings.step_skew
                     if settings.en_skew and settled[j] else 0),
            "bw": error_sign * curv << settings.step_bw if settings.en_bw and settled[j] else 0,
        }
        update = read + TERM_UPDATE
        old_trims = (trim_code(tracks["skew"][channel].at(update - 1)),
                     trim_code(tracks["bw"][channel].at(update - 1)))
        for name in TERM_NAMES:
            track = tracks[name][channel]
            current = track.at(update - 1)
            if current != track.at(read + TERM_READ):
                raise RuntimeError(f"{name} of sub-channel {channel} changed inside comparison {j}")
            stepped[j] |= track.set(update, saturate(current + steps[name], *TERM_RANGE[name]))
        new_trims = (trim_code(tracks["skew"][channel].at(update)),
                     trim_code(tracks["bw"][channel].at(update)))
        if new_trims != old_trims:
            result.trim_changes.append((read + TRIM_UPDATE, channel) + new_trims)
            trim_clears[channel].append(read + TRIM_UPDATE + 1)

    result.slope_sign = slope_sign
    result.curv_sign = curv_sign
    result.settled = settled
    result.y = y
    result.e = e
    result.stepped = stepped


def corrected_output(result, adc):
    """cor_data words [m, k], the word of cycle m leaving in cycle m + 6."""
    cycles = np.arange(len(adc), dtype=np.int64)
    output = np.zeros_like(adc)
    for channel in range(SUBCHANNELS):
        tracks = result.tracks
        offset = tracks["offset"][channel].over(cycles + OFFSET_OPERAND_STAGE - OPERAND_DELAY)
        gain = tracks["gain"][channel].over(cycles + GAIN_OPERAND_STAGE - OPERAND_DELAY)
        output[:, channel] = correct(adc[:, channel], offset, gain)
    return output
