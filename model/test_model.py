"""Self-checks of the reference model, for pytest or a plain run."""

import subprocess
import sys
from pathlib import Path

import numpy as np

import make_cases
import tical_model as model

HERE = Path(__file__).resolve().parent


def small_case(frames=96, settings=None):
    settings = settings or make_cases.SETTINGS
    adc = make_cases.adc_stimulus(frames * model.FRAME_CYCLES)
    reference = make_cases.reference_stimulus(frames + 4, settings.align)
    reference[-2 * model.FRAME_REF_SAMPLES:] = 0
    return adc, reference, settings


def test_schedule_rules():
    check = model.check_schedule(24)
    assert check["one_per_slot"]
    assert check["picks"] == 128 and check["period_cycles"] == 256
    assert check["recurrence_picks"] >= 7
    assert 2 <= check["advance_min"] and check["advance_max"] <= 18
    assert 0 <= check["window_move_min"] and check["window_move_max"] <= 4
    assert check["phases_per_subchannel"] == [16] * 8
    assert check["phases_used"] == 128


def test_schedule_order():
    t, k = model.schedule_period(24)
    assert list(t[:9]) == [0, 2, 4, 6, 8, 10, 12, 14, 16]
    assert list(k[:9]) == [0, 1, 2, 3, 4, 5, 6, 7, 1]
    assert t[64] == 129 and k[64] == 0
    assert t[127] == 255 and k[127] == 6
    m, _ = model.pick_schedule(1000)
    assert m[128] == 256


def test_larger_comparison_times():
    for lanes in (12, 8):
        check = model.check_schedule(lanes)
        assert check["one_per_slot"] and check["recurrence_picks"] >= 7
        assert check["phases_used"] == 128


def test_reference_position():
    align = -333
    m = np.arange(200)
    for k in range(8):
        frame, position, index, phase = model.reference_position(m, k, align)
        continuous = 23 * (8 * m + k) + align
        assert np.array_equal(index, continuous // 128)
        assert np.array_equal(phase, continuous % 128)
        assert np.array_equal(position, 8 * (m % 32) + k)
    _, _, index, phase = model.reference_position(0, 0, -1)
    assert index == -1 and phase == 127


def test_correction_arithmetic():
    assert model.correct_scalar(100, 0, 16384) == 400
    assert model.correct_scalar(-100, 0, 16384) == -400
    assert [model.offset_operand(o) for o in (-9, -8, 7, 8, 23, 24)] == [-1, 0, 0, 1, 1, 2]
    assert model.correct_scalar(100, 16 * 5, 16384) == 4 * 95
    assert model.correct_scalar(8191, -32768, 20480) == model.COR_MAX
    assert model.correct_scalar(-8192, 32767, 20480) == model.COR_MIN
    assert model.correct_scalar(1, 0, 12288) == 3
    assert model.correct_scalar(3, 0, 14000) == 10
    x = np.array([5, -7, 8191, -8192])
    assert list(model.correct(x, 40, 17000)) == [model.correct_scalar(v, 40, 17000) for v in x]


def test_write_and_read_cycles():
    m, _ = model.pick_schedule(2000)
    write = model.write_cycle(m)
    assert np.all(write % 2 == 0)
    assert np.all(write - m >= 8)
    assert np.array_equal(write, 2 * np.arange(len(m)) + 10)
    read = write + 2 * 24 + 1
    assert np.all(read % 2 == 1)

    # a gap of 8 gives two picks one write cycle at every period wrap
    literal = model.write_cycle(m, model.PICK_WRITE_GAP_COLLIDING)
    assert literal[127] == literal[128] == 264


def test_taps_shape_and_sum():
    taps = model.design_taps()
    assert taps.shape == (128, 48)
    assert np.all(taps.sum(axis=1) == model.TAP_ONE)
    assert taps.max() <= 32767 and taps.min() >= -32768
    unit = np.zeros(48, dtype=np.int64)
    unit[23] = model.TAP_ONE
    assert np.array_equal(taps[0], unit)


def test_tap_passband():
    taps = model.design_taps()
    band = np.linspace(0, model.REFERENCE_BAND / model.REFERENCE_RATE, 241)
    response = model.tap_response(taps, band)
    gain_db = 20 * np.log10(np.abs(response))
    assert np.abs(gain_db).max() < 0.1
    assert np.abs(response - 1).max() < 1e-3


def test_tap_words():
    taps = model.design_taps()
    words = model.tap_words(taps)
    assert len(words) == 3072
    assert np.array_equal(model.taps_from_words(words), taps)
    for tap in range(48):
        for phase in (0, 37, 127):
            macro = tap // 4
            address = 2 * phase + tap % 2
            half = (tap // 2) % 2
            value = (int(words[256 * macro + address]) >> (16 * half)) & 0xFFFF
            assert value == taps[phase, tap] & 0xFFFF


def test_interpolation_scale():
    taps = model.design_taps()
    window = np.full((128, 48), 100, dtype=np.int64)
    total, r = model.interpolate(window, taps, np.arange(128))
    assert np.all(total == 100 * model.TAP_ONE) and np.all(r == 1600)
    strong = np.full((1, 48), 2047, dtype=np.int64)
    _, r = model.interpolate(strong, np.full((128, 48), 32767, dtype=np.int64), np.array([5]))
    assert r[0] == model.R_MAX


def test_interpolation_of_tone():
    taps = model.design_taps()
    align = 45
    frequency = 0.37
    index = np.arange(400)
    reference = np.round(1800 * np.cos(2 * np.pi * frequency * index)).astype(np.int64)
    m, k = model.pick_schedule(200)
    _, _, pick_index, phase = model.reference_position(m, k, align)
    keep = (pick_index >= 23) & (pick_index + 25 <= len(reference))
    base = pick_index[keep] - 23
    window = reference[base[:, None] + np.arange(48)[None, :]]
    _, r = model.interpolate(window, taps, phase[keep])
    exact = 16 * 1800 * np.cos(2 * np.pi * frequency * (pick_index[keep] + phase[keep] / 128))
    assert np.abs(r - exact).max() < 16 * 2.5


def test_run_matches_cycle_simulation():
    adc, reference, settings = small_case()
    taps = model.design_taps()
    result = model.run(adc, reference, taps, settings, first_valid=40)
    expected = cycle_simulation(adc, reference, taps, settings, first_valid=40)
    assert result.stepped.sum() > 50 and len(result.trim_changes) > 5
    assert np.any(result.valid & ~result.settled)
    assert np.array_equal(result.cor_data, expected["cor_data"])
    assert np.array_equal(result.settled, expected["settled"])
    assert np.array_equal(result.slope_sign[1:], expected["slope_sign"][1:])
    assert np.array_equal(result.curv_sign[1:], expected["curv_sign"][1:])
    assert result.final_terms() == expected["terms"]
    for cycle in (500, 900, 1300):
        assert result.trims_at(cycle) == expected["trims"][cycle]


def test_term_and_trim_timing():
    adc, reference, settings = small_case()
    taps = model.design_taps()
    result = model.run(adc, reference, taps, settings, first_valid=40)
    j = int(np.nonzero(result.stepped)[0][0])
    channel = int(result.k[j])
    update = int(result.read[j]) + model.TERM_UPDATE
    before = result.terms_at(update - 1)
    after = result.terms_at(update)
    changed = [name for name in model.TERM_NAMES if before[name][channel] != after[name][channel]]
    assert changed

    # word m takes the offset of cycle m - 1 and the gain of cycle m
    for word in range(update - 3, update + 4):
        offset = result.terms_at(word - 1)["offset"][channel]
        gain = result.terms_at(word)["gain"][channel]
        assert result.cor_data[word, channel] == model.correct_scalar(
            int(adc[word, channel]), offset, gain)

    cycle, trim_channel, skew_code, bw_code = result.trim_changes[0]
    skews, bws = result.trims_at(cycle)
    assert (skews[trim_channel], bws[trim_channel]) == (skew_code, bw_code)
    skews, bws = result.trims_at(cycle - 1)
    assert (skews[trim_channel], bws[trim_channel]) != (skew_code, bw_code)


def test_steps_and_saturation():
    adc, reference, settings = small_case()
    taps = model.design_taps()
    result = model.run(adc, reference, taps, settings, first_valid=40)
    terms = {name: [model.TERM_RESET[name]] * 8 for name in model.TERM_NAMES}
    for j in np.nonzero(result.valid)[0]:
        channel = int(result.k[j])
        if result.over_range[j] or result.window_over_range[j]:
            continue
        error_sign = int(np.sign(result.e[j]))
        sample_sign = -1 if result.x[j] < 0 else 1
        slope = -1 if result.slope_sign[j] else 1
        curv = -1 if result.curv_sign[j] else 1
        settled = bool(result.settled[j])
        for name, step, enabled in (
                ("offset", error_sign << settings.step_offset, True),
                ("gain", -error_sign * sample_sign << settings.step_gain, True),
                ("skew", error_sign * slope << settings.step_skew, settled),
                ("bw", error_sign * curv << settings.step_bw, settled)):
            low, high = model.TERM_RANGE[name]
            if enabled:
                terms[name][channel] = min(max(terms[name][channel] + step, low), high)
    assert result.final_terms() == terms
    assert 20480 in terms["gain"] and {-512, 511} & set(terms["bw"])


def test_over_range_skips():
    adc, reference, settings = small_case()
    taps = model.design_taps()
    m, k = model.pick_schedule(len(adc))
    pick = 300
    adc = adc.copy()
    adc.reshape(-1)[8 * m[pick] + k[pick] + 1] = model.ADC_MIN
    reference = reference.copy()
    reference[1200] = model.REF_MIN
    result = model.run(adc, reference, taps, settings, first_valid=40)
    assert result.over_range[pick] and not result.stepped[pick]
    hit = (result.base <= 1200) & (result.base + 47 >= 1200) & result.valid
    assert hit.sum() >= 10
    assert np.all(result.window_over_range[hit]) and not np.any(result.stepped[hit])


def test_enables_and_validity():
    adc, reference, base_settings = small_case()
    taps = model.design_taps()
    settings = model.Settings(**{**base_settings.__dict__, "en_gain": False, "en_bw": False})
    result = model.run(adc, reference, taps, settings, first_valid=100)
    final = result.final_terms()
    assert final["gain"] == [16384] * 8 and final["bw"] == [0] * 8
    assert not np.any(result.stepped[:100])
    assert not np.any(result.valid & ~result.window_known)
    assert np.all(result.valid[100:] == result.window_known[100:])
    lost = model.run(adc, reference, taps, settings, first_valid=100, ref_lost_cycle=900)
    assert not np.any(lost.valid & (lost.read + model.WINDOW_CHECK >= 900))


def test_cases_are_current():
    subprocess.run([sys.executable, str(HERE / "make_cases.py"), "--check"], check=True,
                   stdout=subprocess.DEVNULL)


def cycle_simulation(adc, reference, taps, settings, first_valid):
    """The same run stepped cycle by cycle through registers, as a cross-check."""
    n_cycles = len(adc)
    samples = adc.reshape(-1)
    m, k = model.pick_schedule(n_cycles)
    _, _, index, phase = model.reference_position(m, k, settings.align)
    base = index - 23
    read = model.write_cycle(m) + 2 * settings.lag + 1
    end = int(read.max()) + 30
    known = (base >= 0) & (base + 48 <= len(reference))
    window = reference[np.clip(base[:, None] + np.arange(48), 0, len(reference) - 1)]
    _, r = model.interpolate(window, taps, phase)

    names = model.TERM_NAMES
    term = {name: [model.TERM_RESET[name]] * 8 for name in names}
    transport = {name: list(term[name]) for name in names}
    operand = {name: list(term[name]) for name in names}
    trim = [(0, 0)] * 8
    previous_trim = list(trim)
    counter = [model.SETTLE_LIMIT] * 8
    pending = {}
    taken = {}
    cor_data = np.zeros_like(adc)
    difference = {}
    stored = np.zeros(len(m), dtype=np.int64)
    settled = np.zeros(len(m), dtype=bool)
    slope_sign = np.zeros(len(m), dtype=np.int64)
    curv_sign = np.zeros(len(m), dtype=np.int64)
    trims = {}
    pick_of_word = {int(word): j for j, word in enumerate(m)}
    read_of = {int(cycle): j for j, cycle in enumerate(read)}

    for cycle in range(end):
        # registers as they stand in this cycle
        if cycle > 0:
            counter = [0 if trim[c] != previous_trim[c] else min(counter[c] + 1, model.SETTLE_LIMIT)
                       for c in range(8)]
            previous_trim = list(trim)
            trim = [(model.trim_code(term["skew"][c]), model.trim_code(term["bw"][c]))
                    for c in range(8)]
            operand = {name: list(transport[name]) for name in names}
            transport = {name: list(term[name]) for name in names}
            for (name, c), value in pending.pop(cycle, {}).items():
                term[name][c] = value
        trims[cycle] = ([code[0] for code in trim], [code[1] for code in trim])

        # correction path
        word = cycle - 1
        if 0 <= word < n_cycles:
            difference[word] = [int(adc[word, c]) - model.offset_operand(operand["offset"][c])
                                for c in range(8)]
        word = cycle - 2
        if 0 <= word < n_cycles:
            differences = difference.pop(word)
            for c in range(8):
                cor_data[word, c] = min(max((differences[c] * operand["gain"][c] + 2048) >> 12,
                                            model.COR_MIN), model.COR_MAX)

        # selector
        word = cycle - 1
        if word in pick_of_word:
            j = pick_of_word[word]
            settled[j] = counter[int(k[j])] >= settings.settle
        word = cycle - 8
        if word in pick_of_word:
            j = pick_of_word[word]
            n = 8 * word + int(k[j])
            if 1 <= n < len(samples) - 1:
                y = cor_data.reshape(-1)
                slope_sign[j] = int(y[n + 1] - y[n - 1] < 0)
                curv_sign[j] = int(y[n + 1] - 2 * y[n] + y[n - 1] < 0)

        # comparison pipeline
        j = read_of.get(cycle - model.TERM_READ)
        if j is not None:
            c = int(k[j])
            taken[j] = model.correct_scalar(int(samples[8 * m[j] + c]), term["offset"][c],
                                            term["gain"][c])
        j = read_of.get(cycle - 17)
        if j is not None and j >= first_valid and known[j]:
            c = int(k[j])
            x = int(samples[8 * m[j] + c])
            n = 8 * int(m[j]) + c
            ends = {model.ADC_MAX, model.ADC_MIN}
            clipped = (x in ends or int(samples[n - 1]) in ends or int(samples[n + 1]) in ends
                       or np.any((window[j] == model.REF_MAX) | (window[j] == model.REF_MIN)))
            error = int(np.sign(taken.pop(j) - int(r[j])))
            if not clipped and error:
                steps = {
                    "offset": error << settings.step_offset,
                    "gain": -error * (-1 if x < 0 else 1) << settings.step_gain,
                    "skew": error * (-1 if slope_sign[j] else 1) << settings.step_skew,
                    "bw": error * (-1 if curv_sign[j] else 1) << settings.step_bw,
                }
                if not settled[j]:
                    steps["skew"] = steps["bw"] = 0
                updates = pending.setdefault(cycle + 1, {})
                for name in names:
                    low, high = model.TERM_RANGE[name]
                    updates[(name, c)] = min(max(term[name][c] + steps[name], low), high)

    return {"cor_data": cor_data, "settled": settled, "slope_sign": slope_sign,
            "curv_sign": curv_sign, "terms": term, "trims": trims}


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"pass  {test.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {test.__name__}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
