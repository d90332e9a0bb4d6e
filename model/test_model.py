"""Hand-worked examples of the specification, run against the model."""

from fractions import Fraction

import numpy as np

import lamoille_model as model


def impulse_response(code, lines=300, word=2, slot=5, amplitude=8, gain=16):
    stream = model.Stream(lines)
    stream.valid[0] = True
    stream.counts[0, word, slot] = amplitude
    offsets = np.full(lines + 4, code, dtype=np.int64)
    soft, tvalid, _ = model.channel_output(stream, 0, offsets, gain)
    return soft.ravel(), tvalid


def test_interpolator_sweep():
    # impulse at slot 37, offsets 10.000 to 18.000: the output crosses word 3 to 4 and W goes 0 to 1
    delays = []
    for code in range(10 * 8, 18 * 8 + 1):
        soft, _ = impulse_response(code)
        position = np.arange(len(soft))
        assert soft.sum() == 64
        delays.append(Fraction(int((position * soft).sum()), int(soft.sum())) - 37)
    steps = {delays[i + 1] - delays[i] for i in range(len(delays) - 1)}
    assert steps == {Fraction(1, 8)}
    assert delays[0] == 10 and delays[-1] == 18


def test_delay_limits():
    # x = 8 at gain 16 and f = 7 gives 1 x 8 at slot p + D and 7 x 8 at p + D + 1
    for delay in (0, 15, 16, 4079, 4080, 4095):
        soft, tvalid = impulse_response(delay * 8 + 7, word=1, slot=3)
        expected = np.zeros_like(soft)
        expected[19 + delay] = 8
        expected[20 + delay] = 56
        assert np.array_equal(soft, expected), delay
        word_offset = delay >> 4
        assert not tvalid[:word_offset].any() and tvalid[word_offset:300 + word_offset].all()


def ramp(lines):
    stream = model.Stream(lines)
    stream.valid[0] = True
    stream.counts[0] = (np.arange(lines * 16) % 13 + 1).reshape(lines, 16)
    return stream


def step_output(before, after, step_word=10, lines=40):
    offsets = np.full(lines, before, dtype=np.int64)
    offsets[step_word:] = after
    soft, _, _ = model.channel_output(ramp(lines), 0, offsets, 16)
    return soft


def x(n):
    return n % 13 + 1 if n >= 0 else 0


def test_offset_step_keeps_slot_order():
    # 31.875 to 32.000 at word 10: every slot follows its own word's offset, none lost or repeated
    soft = step_output(31 * 8 + 7, 32 * 8)
    for n in range(16 * 5, 16 * 10):
        assert soft.ravel()[n] == x(n - 31) + 7 * x(n - 32)
    for n in range(16 * 10, 16 * 15):
        assert soft.ravel()[n] == 8 * x(n - 32)


def test_offset_step_zeroes_previous_word():
    # 31.875 to 32.500: W goes 1 to 2, so slot 0 of word 10 loses its older sample
    soft = step_output(31 * 8 + 7, 32 * 8 + 4)
    assert soft[10, 0] == 4 * x(160 - 32)
    assert soft[10, 1] == 4 * x(161 - 32) + 4 * x(160 - 32)
    assert soft[11, 0] == 4 * x(176 - 32) + 4 * x(175 - 32)

    # 32.500 to 31.875: W goes 2 to 1 and S = 15, so word 10 keeps only slot 15's newer sample
    soft = step_output(32 * 8 + 4, 31 * 8 + 7)
    assert not soft[10, :15].any()
    assert soft[10, 15] == x(175 - 31)
    assert soft[11, 0] == x(176 - 31) + 7 * x(176 - 32)


def acquire(delays, starts, lines=1800):
    base = np.ones(64, dtype=np.int64)
    base[10:13] = (15, 12, 6)
    base[30] = 5
    stream = model.periodic_stream(lines, [np.roll(base, delay) for delay in delays], 0)
    setup = [(model.FOLD, 0x0540), (model.CORR, 0x0004)]
    setup += [(model.OFFSET + 4 * n, model.offset_code(start)) for n, start in enumerate(starts)]
    top = model.Top(stream, setup, [(300, model.TRACK, 1)], wait=100).run()
    offsets = [top.read(model.OFFSET + 4 * n) / 8 for n in range(4)]
    lags = [top.read(model.LAG + 4 * n) for n in range(4)]
    return offsets, lags, (top.read(model.STATUS) >> 4) & 15


def test_coarse_lag_sign_and_range():
    # aperture 1 arrives 32 slots after aperture 0: lag 32 reads as -32
    offsets, lags, sticky = acquire((0, 32, 5, 40), (2048, 2048, 2048, 2048))
    assert offsets == [2048, 2016, 2043, 2072]
    assert lags == [0, 0x20, 0x3B, 24]
    assert sticky == 0

    # corrections outward at both limits: 3 - 8 clamps at 0, 4090 + 30 at 4095.875
    offsets, lags, sticky = acquire((0, 0, 5, 40), (2048, 2048, 3, 4090))
    assert lags[2:] == [0x38, 30]
    assert offsets[2:] == [0, 4095.875]
    assert sticky == 0b1100

    assert model.coarse_peak([5, 7, 7] + [0] * 61) == 1


def test_bin_saturation():
    symbol = np.full((256, 16), 255)
    phases = np.arange(256)
    one_symbol = model.fold(symbol, phases, 6)
    assert (one_symbol == 64 * 255).all()

    # n + k = 12 stays below 2^20 - 1, n + k = 13 saturates
    legal = model.channel_bins(one_symbol << 6)
    assert (legal == 1044480).all()
    assert (model.correlation_bank(one_symbol << 6, 4) == 65280).all()
    too_long = model.channel_bins(one_symbol << 7)
    assert (too_long == 2 ** 20 - 1).all()
    assert (model.correlation_bank(one_symbol << 7, 4) == 65535).all()
    assert (model.correlation_bank(one_symbol << 6, 0) == 65535).all()


def test_folding_without_lost_counts():
    # word p of the symbol carries p % 7 + 1 in every slot
    for period_code, words_per_bin in ((5, 2), (6, 4)):
        words = model.symbol_words(period_code)
        value = np.arange(words) % 7 + 1
        soft = np.repeat(value[:, None], 16, axis=1)
        bins = model.fold(soft, np.arange(words), period_code)
        expected = [16 * value[b * words_per_bin:(b + 1) * words_per_bin].sum() for b in range(64)]
        assert list(bins) == expected


def test_fine_pass_start_table():
    table = {0: 2, 1: 6, 2: 14, 3: 14, 4: 46, 5: 46, 6: 174}
    assert {k: model.fine_start_phase(k) for k in range(7)} == table


def track(period_code, lines):
    # the reference on slot 20 of the symbol, aperture 1 a third of a bin later, one-symbol integrations
    period = model.BINS << period_code
    base = np.ones(period, dtype=np.int64)
    late = np.ones(period, dtype=np.int64)
    base[20 << period_code] = 15
    late[(20 << period_code) + (1 << period_code) // 3] = 15
    stream = model.periodic_stream(lines, [base, late, base, base], period_code)
    setup = [(model.FOLD, period_code), (model.CORR, 0x0800), (model.LOOP, 0x0200)]
    setup += [(model.OFFSET + 4 * n, 2048 * 8) for n in range(4)]
    return model.Top(stream, setup, [(300, model.TRACK, 3)], wait=50).run()


def test_fine_update_on_last_word():
    # at k = 5 and 6 every copied symbol gives one update, and its first word is the symbol's last
    for period_code in (5, 6):
        words = model.symbol_words(period_code)
        top = track(period_code, 3600)
        starts = [start for kind, start in top.passes if kind == "fine"]
        assert len(top.fine_updates) >= 3
        for start, (word, _) in zip(starts, top.fine_updates):
            assert top.phases[start] == model.fine_start_phase(period_code)
            assert word == start + 81
            assert top.phases[word] == words - 1
        spacing = {b[0] - a[0] for a, b in zip(top.fine_updates, top.fine_updates[1:])}
        assert spacing == {words}


def test_integrator_limit():
    # 129 updates at the full error -65535 reach the limit -2^23 while A clamps at 0
    loop = model.LoopFilter()
    for _ in range(129):
        assert loop.update(-65535, 0, 0)
    assert loop.integrator == -(1 << 23) and loop.accumulator == 0

    # 128 at +65535 bring the integrator to -128, and only the last leaves A off its clamp
    for _ in range(127):
        assert loop.update(65535, 0, 0)
    assert not loop.update(65535, 0, 0)
    assert loop.integrator == -128 and loop.accumulator == 65535 - 128
    assert loop.offset == 31 * 8 + 7


def test_symmetric_bank_and_template_balance():
    # bank and template mirror-symmetric about slot 29.5 give C(+1) = C(-1), and one bin off breaks it
    rng = np.random.default_rng(7)
    mirror = (59 - np.arange(64)) % 64
    bank = rng.integers(0, 4000, size=64)
    template = rng.integers(-3000, 3000, size=64)
    bank = bank + bank[mirror]
    template = template + template[mirror]
    assert model.discriminator(model.correlate(bank, template), 0) == 0
    template[25] -= 2
    assert model.discriminator(model.correlate(bank, template), 0) == 2 * (bank[26] - bank[24])


def peak_reads(patterns, gains, fold=0x0540, corr=0x0004):
    stream = model.periodic_stream(1800, patterns, 0)
    setup = [(model.FOLD, fold), (model.CORR, corr), (model.GAIN, sum(g << (8 * n) for n, g in enumerate(gains)))]
    setup += [(model.OFFSET + 4 * n, 2048 * 8) for n in range(4)]
    top = model.Top(stream, setup, [(300, model.TRACK, 1)], wait=100)
    assert [top.read(model.PEAK + 4 * n) for n in range(4)] == [0] * 4
    top.run()
    lags = [top.read(model.LAG + 4 * n) for n in range(4)]
    peaks = [top.read(model.PEAK + 4 * n) for n in range(4)]
    assert peaks == [top.peaks[-4 + n][lag] & 0xFFFFFFFF for n, lag in enumerate(lags)]
    assert top.read(model.ID) == 0x4C420200
    return lags, peaks


def test_peak_follows_gain():
    # one pattern on all four apertures at gains (16, 24, 16, 12): PEAK1 about 1.5 x PEAK0, PEAK3 about 0.75 x
    base = np.ones(64, dtype=np.int64)
    base[10:13] = (15, 12, 6)
    base[30] = 5
    lags, peaks = peak_reads([base] * 4, (16, 24, 16, 12))
    assert lags == [0] * 4
    assert peaks[2] == peaks[0] > 0
    assert abs(peaks[1] / peaks[0] - 1.5) < 0.01 and abs(peaks[3] / peaks[0] - 0.75) < 0.01


def test_blocked_aperture_peak_is_negative():
    # a flat bank gives c x sum(t) at every lag, and at template_shift 6 the floors take sum(t) below zero
    base = np.ones(64, dtype=np.int64)
    base[10:13] = (15, 12, 6)
    template = model.template_bank(64 * base, 6)
    assert template.sum() < 0
    results = model.coarse_results(model.correlate(np.full(64, 7), template), 0)
    assert results == [7 * int(template.sum())] * 64

    # as a register, a two's-complement word at lag 0, the first of the tied lags
    lags, peaks = peak_reads([base, base, np.full(64, 13), base], (16, 16, 16, 16), fold=0x6030, corr=0x0002)
    assert lags[2] == 0 and peaks[2] >= 1 << 31


def test_running_peaks():
    # the first result and each larger one, in lag order; equal results load nothing
    assert model.running_peaks([5, 7, 7, 3, 9] + [-1] * 59) == [(0, 5), (1, 7), (4, 9)]
    assert model.running_peaks([-8, -9, -3] + [-3] * 61) == [(0, -8), (2, -3)]


def switch_phases(lead):
    # ACQUIRE written between fine passes at four consecutive lines, so the switch to the reference falls on each
    # word phase of the symbol; returns the searches whose template is not their own integration, and the sources
    # that the template folded for them, by phase
    base = np.ones(64, dtype=np.int64)
    base[10:13] = (15, 12, 6)
    stream = model.periodic_stream(2600, [base, np.roll(base, 1), base, base], 0)
    setup = [(model.FOLD, 0x0040), (model.CORR, 0x0003), (model.LOOP, 0x0C08)]
    setup += [(model.OFFSET + 4 * n, 2048 * 8) for n in range(4)]
    faults = {}
    for line in range(1960, 1964):
        top = model.Top(stream, setup, [(300, model.TRACK, 3), (line, model.TRACK, 3)], wait=50).run()
        (cycle, source), = [switch for switch in top.switches if switch[1] == "reference"]
        searches = [start for kind, start in top.passes if kind == "coarse"]
        assert len(searches) == 2 and cycle > [start for kind, start in top.passes if kind == "fine"][0] + 74
        found = top.template_faults(lead)
        sources = set()
        for kind, start, first, last in found:
            folded = [conversion for conversion in top.template_trace(lead) if conversion[0] < start][-1][2]
            sources |= {source for _, source in folded}
        faults[int(top.phases[cycle])] = (found, sources)
    return faults


def test_template_switch_within_discarded_integration():
    # The restart discards the first end at least 5 words after the switch, so the words that a switch to the
    # reference skips stay inside the discarded integration for a lead of up to 5 words. At a lead of 6 the switch
    # on phase 2 skips that end, and the next copied integration starts with the combined words before it.
    for lead in range(1, 6):
        assert all(not found for found, _ in switch_phases(lead).values()), lead
    faults = switch_phases(6)
    assert [phase for phase in faults if faults[phase][0]] == [2]
    (kind, _, first, last), = faults[2][0]
    assert kind == "coarse" and last - first + 1 == 64
    assert faults[2][1] == {"combined", "reference"}


def marker_stream(lines=400, period_code=2):
    base = np.ones(model.BINS << period_code, dtype=np.int64)
    base[40:44] = (6, 15, 12, 4)
    return model.periodic_stream(lines, [base, np.roll(base, 9), base, np.roll(base, -20)], period_code)


def test_tuser_needs_tvalid():
    # TUSER on a word without TVALID is no marker: not in out_tuser, and the fold phase runs on through it. Line 160
    # starts a symbol, but without TVALID, so the count alone wraps there.
    stream = marker_stream()
    for n in range(model.APERTURES):
        stream.valid[n, 100 + 3 * n] = False
        stream.user[n, 100 + 3 * n] = True
    stream.valid[0, 160] = False
    settings = model.Settings()
    for address, data in [(model.FOLD, 2), (model.OFFSET, model.offset_code(37))]:
        settings.write(address, data)
    _, tvalid, tuser = model.channel_output(stream, 0, np.full(400, settings.offsets[0]), 16)
    assert not tvalid[102] and not tuser[102] and not tvalid[162] and not tuser[162]
    _, _, tuser = model.static_output(stream, settings)
    assert list(np.flatnonzero(tuser[:200])) == [word for word in range(2, 200, 16) if word != 162]
    top = model.Top(stream, [(model.FOLD, 2)]).run()
    assert list(top.phases[96:208]) == [(word - 96) % 16 for word in range(96, 208)]


def moved_marker(events, lines=300):
    stream = marker_stream(lines)
    setup = [(model.FOLD, 2)] + [(model.OFFSET + 4 * n, model.offset_code(320)) for n in range(4)]
    top = model.Top(stream, setup, events, wait=50, write_delay=0).run()
    markers = [word for word in range(100, len(top.phases)) if top.phases[word] == 0 and top.phases[word - 1] != 15]
    return top, markers


def test_phase_restarts_on_moved_marker():
    # ACQUIRE at word 200, then OFFSET0 from 20 to 19 words at 206: out_tuser moves to word 211, which has phase 0.
    # The count from the marker before would have ended a symbol there, but the restart discards at 226 and copies
    # the whole symbol from 227.
    top, markers = moved_marker([(200, model.TRACK, 1), (206, model.OFFSET, model.offset_code(304))])
    assert markers == [211]
    assert top.phases[210] == 14 and top.phases[211] == 0 and 211 not in top.ends
    assert not top.ends[226] and top.copies[0][:2] == (227, 242)

    # OFFSET0 from 20 to 21 words: the marker comes a word late, at 213, after a symbol that ends at 211
    top, markers = moved_marker([(200, model.TRACK, 1), (206, model.OFFSET, model.offset_code(336))])
    assert markers == [213]
    assert not top.ends[211] and list(top.phases[212:216]) == [0, 0, 1, 2]
    assert top.copies[0][:2] == (212, 228)


def test_phase_restarts_on_new_reference():
    # Aperture 1 at 18 words gives its markers two words ahead of aperture 0's, and LOOP selects it at word 204. Its
    # marker at 210 restarts the phase from 13, so the symbol that the count from 196 would end at 211 runs on, and
    # the restart discards at 225.
    stream = marker_stream()
    setup = [(model.FOLD, 2), (model.OFFSET, model.offset_code(320)), (model.OFFSET + 4, model.offset_code(288))]
    events = [(200, model.TRACK, 1), (204, model.LOOP, 0x10C08)]
    top = model.Top(stream, setup, events, wait=50, write_delay=0).run()
    assert top.phases[196] == 0 and top.phases[209] == 13 and top.phases[210] == 0
    assert 211 not in top.ends and not top.ends[225] and top.copies[0][:2] == (226, 241)
