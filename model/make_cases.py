#!/usr/bin/env python3
"""Write the testbench case files in tests/cases from the reference model."""

import argparse
from pathlib import Path

import numpy as np

import tical_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

FRAMES = 128
RUN_CYCLE = 320
CANDIDATES_BEFORE = 48
CANDIDATES_AFTER = 128
OVER_RANGE_TAIL_FRAMES = 2
NO_REFERENCE = 0x80000000

SETTINGS = model.Settings(
    align=-333,
    step_offset=3,
    step_gain=5,
    step_skew=4,
    step_bw=4,
    lag=20,
    settle=30,
    timeout=256,
)

# input tones: frequency in MHz, amplitude in codes, phase in radians
TONES = [
    (4.7, 1700.0, 0.3),
    (13.1, 1400.0, 1.9),
    (27.9, 1200.0, 4.1),
    (38.3, 1000.0, 2.6),
    (51.7, 900.0, 5.5),
    (58.9, 700.0, 0.9),
]
SAMPLE_RATE_MHZ = 840.0

# sub-ADC mismatch: offset in codes, gain, sampling delay in sample periods,
# and the coefficient of the second derivative in square sample periods
OFFSETS = [12.0, -31.5, 4.25, 27.0, -8.75, 0.0, -19.0, 36.5]
GAINS = [1.012, 0.985, 0.75, 1.031, 0.994, 1.006, 0.972, 1.018]
DELAYS = [0.02, -0.035, 0.0, 0.045, -0.01, 0.03, -0.05, 0.015]
CURVATURES = [0.04, -0.02, 0.0, 0.06, 0.25, -0.05, 0.01, -0.03]

# samples forced to an end code, as (pick, offset from the picked sample, code)
ADC_END_CODES = [(700, 0, model.ADC_MAX), (905, -1, model.ADC_MIN), (1210, 1, model.ADC_MAX),
                 (1333, 0, model.ADC_MIN)]
REFERENCE_END_CODE = (2600, model.REF_MAX)

# Estimated core cycles from the capture of a reference word to its samples
# standing in the window: synchronizer, FIFO, history write, staging and shift.
REFERENCE_LATENCY_ESTIMATE = 10
WINDOW_MARGIN_MIN = 8


def signal(time, derivative=0):
    value = np.zeros_like(time, dtype=float)
    for frequency, amplitude, phase in TONES:
        omega = 2 * np.pi * frequency / SAMPLE_RATE_MHZ
        shift = derivative * np.pi / 2
        value += amplitude * omega ** derivative * np.sin(omega * time + phase + shift)
    return value


def adc_stimulus(n_cycles):
    samples = np.zeros((n_cycles, model.SUBCHANNELS), dtype=np.int64)
    for k in range(model.SUBCHANNELS):
        time = np.arange(n_cycles) * model.SUBCHANNELS + k
        level = GAINS[k] * (signal(time + DELAYS[k]) + CURVATURES[k] * signal(time, 2)) + OFFSETS[k]
        samples[:, k] = np.clip(np.round(level), model.ADC_MIN, model.ADC_MAX)

    m, k = model.pick_schedule(n_cycles)
    flat = samples.reshape(-1)
    for pick, offset, code in ADC_END_CODES:
        flat[8 * m[pick] + k[pick] + offset] = code
    return samples


def reference_stimulus(frames, align):
    index = np.arange(frames * model.FRAME_REF_SAMPLES)
    time = (128 * index - align) / 23
    samples = np.clip(np.round(signal(time) / 4), model.REF_MIN, model.REF_MAX).astype(np.int64)
    samples[REFERENCE_END_CODE[0]] = REFERENCE_END_CODE[1]
    samples[(frames - OVER_RANGE_TAIL_FRAMES) * model.FRAME_REF_SAMPLES:] = model.REF_MAX
    return samples


def reference_words(samples):
    pairs = samples.reshape(-1, 2) & 0xFFF
    return pairs[:, 1] << 12 | pairs[:, 0]


def adc_words(samples):
    words = []
    for row in samples:
        word = 0
        for k, value in enumerate(row):
            word |= (int(value) & 0x3FFF) << (14 * k)
        words.append(word)
    return words


def window_margins(result):
    """Estimated slack of each pick's newest window sample, and the history depth left."""
    top = result.base + model.TAPS - 1
    word = top // 2
    capture = (model.FRAME_CYCLES * (word // model.FRAME_REF_WORDS) + 1.5
               + (word % model.FRAME_REF_WORDS) * model.FRAME_CYCLES / model.FRAME_REF_WORDS)
    ready = result.read + model.WINDOW_CHECK - 1
    slack = ready - (capture + REFERENCE_LATENCY_ESTIMATE)

    # the newest window sample is fetched last, and no later sample may overwrite it
    words_by_then = np.floor((ready - 1.5) * model.FRAME_REF_WORDS / model.FRAME_CYCLES) + 1
    depth_left = 512 - (2 * words_by_then - 1 - top)
    return slack, depth_left


def hex_text(values, digits):
    mask = (1 << (4 * digits)) - 1
    return "".join(f"{int(value) & mask:0{digits}x}\n" for value in values)


def print_trace(result):
    print("    j      m k   s    I   p     R      r      y      e  ov st sl cu  update")
    for j in np.nonzero(result.valid)[0]:
        update = int(result.read[j]) + model.TERM_UPDATE
        terms = result.terms_at(update)
        channel = int(result.k[j])
        changed = " ".join(f"{name}={terms[name][channel]}" for name in model.TERM_NAMES
                           if terms[name][channel] != result.terms_at(update - 1)[name][channel])
        flags = (int(result.over_range[j] or result.window_over_range[j]), int(result.settled[j]),
                 int(result.slope_sign[j]), int(result.curv_sign[j]))
        print(f"{j:5d} {result.m[j]:6d} {channel} {result.position[j]:3d} {result.index[j]:5d} "
              f"{result.phase[j]:3d} {result.read[j]:6d} {result.r[j]:6d} {result.y[j]:6d} "
              f"{result.e[j]:6d} " + " ".join(f" {flag}" for flag in flags) + f"  {changed}")


def register_value(name, value):
    return value & 0xFFFF if name == "gain" else value & 0xFFFFFFFF


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the files in place")
    parser.add_argument("--trace", type=int, metavar="J0",
                        help="print every valid comparison of the run with FIRST_PICK J0")
    arguments = parser.parse_args()

    taps = model.design_taps()
    n_cycles = FRAMES * model.FRAME_CYCLES
    adc = adc_stimulus(n_cycles)
    reference = reference_stimulus(FRAMES, SETTINGS.align)

    # the bench keeps sending over-range reference words after the stimulus
    m, k = model.pick_schedule(n_cycles)
    _, _, index, _ = model.reference_position(m, k, SETTINGS.align)
    padding = max(0, int(index.max()) + model.TAPS - len(reference))
    padded = np.concatenate([reference, np.full(padding, model.REF_MAX)])

    first_pick = int(np.searchsorted(m, RUN_CYCLE - 2 * SETTINGS.lag - CANDIDATES_BEFORE))
    last_pick = int(np.searchsorted(m, RUN_CYCLE + CANDIDATES_AFTER, side="right")) - 1
    candidates = range(first_pick, last_pick + 1)

    if arguments.trace is not None:
        print_trace(model.run(adc, padded, taps, SETTINGS, arguments.trace))
        return
    results = [model.run(adc, padded, taps, SETTINGS, j0) for j0 in candidates]

    inside = (results[0].base >= 0) & (results[0].base + model.TAPS <= len(reference))
    slack, depth_left = window_margins(results[0])
    used = results[0].j >= first_pick
    if slack[used].min() < WINDOW_MARGIN_MIN or depth_left[used].min() < WINDOW_MARGIN_MIN:
        raise SystemExit(f"window timing too tight: slack {slack[used].min()}, "
                         f"history {depth_left[used].min()}")

    files = {}
    files["taps.hex"] = (model.tap_words(taps), 8)
    files["open_config.hex"] = ([FRAMES, SETTINGS.ctrl_word(), SETTINGS.align, SETTINGS.step_word(),
                                 SETTINGS.lag, SETTINGS.timeout, SETTINGS.settle, RUN_CYCLE,
                                 first_pick, len(candidates)], 8)
    files["open_adc.hex"] = (adc_words(adc), 28)
    files["open_ref.hex"] = (reference_words(reference), 6)
    files["open_pick_ref.hex"] = (np.where(inside, results[0].r, NO_REFERENCE), 8)
    terms = []
    for result in results:
        final = result.final_terms()
        for channel in range(model.SUBCHANNELS):
            terms += [register_value(name, final[name][channel]) for name in model.TERM_NAMES]
    files["open_terms.hex"] = (terms, 8)

    mismatched = []
    for name, (values, digits) in files.items():
        path = CASES / name
        if not arguments.check:
            path.write_text(hex_text(values, digits))
        elif not path.exists() or path.read_text() != hex_text(values, digits):
            mismatched.append(name)
    if mismatched:
        raise SystemExit("differ from the model: " + " ".join(mismatched))

    summary = results[0]
    print(f"picks {len(summary.j)}, candidates {first_pick} to {last_pick}, "
          f"window slack {slack[used].min():.1f} cycles, history left {depth_left[used].min():.0f}")


if __name__ == "__main__":
    main()
