"""Walpolar-DFE reference model tests"""

import cmath
import math
import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dfe_model as dfe  # noqa: E402

CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(16))
TABLE = dfe.twiddle_table()


def fails(check, *args):
    try:
        check(*args)
    except AssertionError:
        return True
    return False


# FFT engine

def natural_order(re, im):
    n = len(re)
    order = [dfe.bitrev(k, dfe.log2(n)) for k in range(n)]
    return re[order] + 1j * im[order]


def check_fft(x, schedule, table):
    """Engine output, with the scaling undone, against numpy's FFT."""
    n = len(x)
    re, im, clipped = dfe.fft_transform(x.real.astype(np.int64), x.imag.astype(np.int64),
                                        schedule, table)
    assert not clipped, "input clipped inside the engine"
    scale = 2 ** bin(schedule & (n - 1)).count("1")
    expected = np.fft.fft(x) / scale
    error = np.abs(natural_order(re, im) - expected)
    bound = 1 + 0.75 * dfe.log2(n) + np.abs(expected).max() * dfe.log2(n) * 2.0 ** -15
    assert error.max() <= bound, f"N={n}: error {error.max():.1f} over {bound:.1f} LSB"


def random_samples(n, level, seed):
    rng = np.random.default_rng(seed)
    return rng.integers(-level, level, n) + 1j * rng.integers(-level, level, n)


def impulse(n, position):
    x = np.zeros(n, dtype=complex)
    x[position] = 10000 - 3000j
    return x


def test_fft_matches_numpy():
    for n, schedule in ((512, 0x7FF), (1024, 0x7FF), (2048, 0x7FF), (512, 0x1F6), (2048, 0x7F3)):
        check_fft(random_samples(n, 6000, n + schedule), schedule, TABLE)

    # an unscaled impulse shows each stage-0 twiddle at full size
    for position in (1, 37, 255, 256, 257, 511, 512, 513, 700, 1023):
        check_fft(impulse(2048, position), 0, TABLE)


def test_fft_check_rejects_wrong_twiddle():
    table = list(TABLE)
    table[36] ^= 0xFFFF0000
    assert fails(check_fft, impulse(2048, 37), 0, table)


def test_fft_check_rejects_conjugate_table():
    table = [row ^ 0xFFFF0000 for row in TABLE]
    assert fails(check_fft, random_samples(1024, 6000, 2), 0x3FF, table)


def test_fft_single_tone():
    for n in (512, 1024, 2048):
        x = 20000 * np.exp(2j * np.pi * (n // 8) * np.arange(n) / n)
        re, im, _ = dfe.fft_transform(np.round(x.real), np.round(x.imag), 0x7FF, TABLE)
        spectrum = np.abs(natural_order(re, im))
        assert abs(spectrum[n // 8] - 20000) <= 2
        assert np.delete(spectrum, n // 8).max() <= 8


def test_fft_saturates():
    x = np.full(512, 30000) + 0j
    _, _, clipped = dfe.fft_transform(x.real, x.imag, 0, TABLE)
    assert clipped


# twiddle fold

def check_twiddle(table):
    m = np.array([v for v in range(1024) if v not in (0, 512)])
    c, s = dfe.fold_twiddle(m, table)
    angle = 2 * np.pi * m / 2048
    assert np.abs(c - 32768 * np.cos(angle)).max() <= 1.0, "cosine off"
    assert np.abs(s - 32768 * np.sin(angle)).max() <= 1.0, "sine off"


def test_twiddle_fold_matches_cosine():
    check_twiddle(TABLE)


def test_twiddle_check_rejects_swapped_rows():
    table = list(TABLE)
    table[10], table[11] = table[11], table[10]
    assert fails(check_twiddle, table)


# rotator

def check_rotator(i, q, phi, reference_phi):
    out_i, out_q, clipped = dfe.rotate(i, q, phi)
    assert not clipped
    gain = 4 * dfe.ROTATOR_GAIN / 2**17 * CORDIC_GAIN
    expected = (i + 1j * q) * np.exp(2j * np.pi * reference_phi / 2**32) * gain
    error = np.abs(out_i + 1j * out_q - expected)
    assert error.max() <= 3, f"rotator error {error.max():.1f} LSB"


def test_rotator_matches_cmath():
    rng = np.random.default_rng(5)
    i = rng.integers(-23000, 23000, 4000)
    q = rng.integers(-23000, 23000, 4000)
    phi = rng.integers(0, 2**32, 4000)
    check_rotator(i, q, phi, phi)


def test_rotator_check_rejects_wrong_angle():
    rng = np.random.default_rng(6)
    i = rng.integers(-23000, 23000, 100)
    q = rng.integers(-23000, 23000, 100)
    phi = rng.integers(0, 2**32, 100)
    assert fails(check_rotator, i, q, phi, phi + 2**22)


def test_rotator_full_scale():
    # -32768 is negated exactly and then clips at the gain stage, and so does a full-scale corner
    out_i, out_q, clipped = dfe.rotate(-32768, 0, 0x80000000)
    assert (int(out_i), int(out_q), clipped) == (32767, 0, True)
    _, _, clipped = dfe.rotate(32767, 32767, 0xE0000000)
    assert clipped


# vectoring CORDIC

def check_angle(values, reference):
    for value, expected in zip(values, reference):
        theta = dfe.vector_angle(int(value.real), int(value.imag))
        wanted = cmath.phase(expected) / (2 * math.pi) * 2**32
        error = (theta - wanted + 2**31) % 2**32 - 2**31

        # small inputs are not scaled up, so their own resolution limits the angle
        bound = 2**17 + 4 / abs(value) / (2 * math.pi) * 2**32
        assert abs(error) <= bound, f"angle of {value} off by {error / 2**32:.2e} turn"


def test_vector_angle_matches_cmath():
    rng = np.random.default_rng(7)
    values = [complex(*rng.integers(-2**39, 2**39, 2)) for _ in range(300)]
    values += [complex(*rng.integers(-3000, 3000, 2)) for _ in range(300)]
    check_angle(values, values)


def test_vector_angle_check_rejects_conjugate():
    values = [complex(1000, 300), complex(-5000, 20), complex(7, -9000)]
    assert fails(check_angle, values, [v.conjugate() for v in values])


# CORESET interleaver

def nr_bundle_order(bundles, interleaver, shift):
    """f(x) of the NR REG bundle interleaver, x = cR + r."""
    columns = bundles // interleaver
    order = {}
    for c in range(columns):
        for r in range(interleaver):
            order[c * interleaver + r] = (r * columns + c + shift) % bundles
    return [order[x] for x in range(bundles)]


def check_interleaver(bundles, interleaver, shift, reference):
    order = dfe.coreset_bundle_order(bundles, interleaver, shift, True)
    assert order == reference, f"NB={bundles} R={interleaver} shift={shift}"


def test_interleaver_matches_nr():
    for bundles, interleaver in ((8, 2), (24, 3), (12, 6), (51, 3), (42, 6), (106, 2)):
        for shift in (0, 1, 7, 274):
            check_interleaver(bundles, interleaver, shift,
                              nr_bundle_order(bundles, interleaver, shift))

    # the NR order is a block interleaver, written by rows and read by columns
    matrix = np.arange(24).reshape(3, 8)
    assert nr_bundle_order(24, 3, 0) == list(matrix.T.flatten())


def test_interleaver_check_rejects_swapped_sizes():
    assert fails(check_interleaver, 24, 3, 0, nr_bundle_order(24, 8, 0))


def test_coreset_list_covers_region():
    registers = dict(dfe.SETTING_RESET)
    registers[dfe.CORESET_CFG] = dfe.encode_coreset(48, 4, 3, 3, 2, True, 0)
    registers[dfe.CORESET_SHIFT] = 100
    settings = dfe.Settings(registers)
    for symbol in range(3):
        elements = dfe.demapper_list(settings, symbol)
        subcarriers = sorted(e.sc for e in elements)
        assert subcarriers == list(range(48, 48 + 48 * 12))
        assert [e.last for e in elements].count(1) == 1 and elements[-1].last == 1
        assert all(e.dmrs == (e.sc % 12 in (1, 5, 9)) for e in elements)
    assert dfe.demapper_list(settings, 3) == []


# Gold sequence

def gold_by_registers(c_init, length):
    """c(n) with both m-sequences held as 31-bit shift registers."""
    x1, x2 = 1, c_init
    bits = []
    for n in range(dfe.GOLD_OFFSET + length):
        if n >= dfe.GOLD_OFFSET:
            bits.append((x1 ^ x2) & 1)
        new1 = ((x1 >> 3) ^ x1) & 1
        new2 = ((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1
        x1 = (x1 >> 1) | new1 << 30
        x2 = (x2 >> 1) | new2 << 30
    return bits


def check_gold(sequence, c_init):
    assert sequence == gold_by_registers(c_init, len(sequence)), f"c_init {c_init:#x}"


def test_gold_matches_definition():
    for c_init in (0, 1, 0x1234567, 0x7FFFFFFF, 0x2F0F0F1):
        check_gold(dfe.gold_sequence(c_init, 700), c_init)


def test_gold_check_rejects_wrong_init():
    assert fails(check_gold, dfe.gold_sequence(0x1234566, 700), 0x1234567)


# tracking

def trs_settings():
    registers = dict(dfe.SETTING_RESET)
    registers[dfe.TRS_CFG] = dfe.encode_trs(4, 8, 1, 0, 42)
    registers[dfe.TRS_CINIT0] = 0x2F0F0F1
    registers[dfe.TRS_CINIT1] = 0x10A0B0C
    registers[dfe.LOOP] = dfe.encode_loop(15, 16, True, True)
    return dfe.Settings(registers)


def trs_elements(c_init, count, rotation, slope):
    sequence = dfe.gold_sequence(c_init, 2 * count)
    elements = []
    for e in range(count):
        symbol = (1 - 2 * sequence[2 * e]) + 1j * (1 - 2 * sequence[2 * e + 1])
        value = 3000 * symbol * cmath.exp(2j * math.pi * (rotation + slope * (e // 3) / 6))
        elements.append((round(value.real), round(value.imag)) * 2)
    return elements


def check_tracking(settings, first_init, second_init):
    tracking = dfe.Tracking()
    tracking.measure(settings, 4, trs_elements(first_init, 126, 0.05, -0.02), 2048, 0)
    correction, step = tracking.measure(settings, 8, trs_elements(second_init, 126, 0.15, -0.02), 2048, 0)
    theta_f = tracking.last_measurement["theta_f"] / 2**32
    theta_t = tracking.last_measurement["theta_t"] / 2**32
    assert abs(theta_f - 0.10) < 1e-3, f"frequency angle {theta_f:.4f} turn"
    assert abs(theta_t + 0.02) < 1e-3, f"timing angle {theta_t:.4f} turn"
    assert correction == (tracking.last_measurement["theta_f"] * 15) >> 16 and step == 1


def test_tracking_measures_angles():
    check_tracking(trs_settings(), 0x2F0F0F1, 0x10A0B0C)


def check_backoff_steps(n, backoff, delay, expected):
    tracking = dfe.Tracking()
    slope = -72 * (backoff + delay) / n
    tracking.measure(trs_settings(), 4, trs_elements(0x2F0F0F1, 126, 0.05, slope), n, backoff)
    _, step = tracking.measure(trs_settings(), 8, trs_elements(0x10A0B0C, 126, 0.15, slope), n, backoff)
    assert step == expected, f"N {n}, backoff {backoff}, delay {delay}: step {step}, expected {expected}"


def test_tracking_backoff_gives_no_step():
    for n, backoff in ((512, 7), (512, 8), (512, 35), (1024, 71), (2048, 8), (2048, 143)):
        check_backoff_steps(n, backoff, 0, 0)
        check_backoff_steps(n, backoff, 1, 1)
        check_backoff_steps(n, backoff, -1, -1)


def test_tracking_backoff_check_rejects_wrong_step():
    assert fails(check_backoff_steps, 512, 8, 0, 1)


def test_tracking_check_rejects_wrong_sequence():
    assert fails(check_tracking, trs_settings(), 0x2F0F0F1, 0x10A0B0D)


# timing loop and end to end

def run_stream(settings, symbols, offset=0.0, steps=()):
    """Stream QPSK symbols through the model; return it and the transmitted grids."""
    rng = np.random.default_rng(9)
    model = dfe.Frontend()
    for row, value in enumerate(TABLE):
        model.write(dfe.TWIDDLE + 4 * row, value)
    for address, value in settings.items():
        model.write(address, value)
    model.write(dfe.COMMIT, 1)

    part = dfe.Settings(model.registers)
    n, num_rb = part.n, part.num_rb
    grids = []
    time = 0
    for index in range(symbols):
        symbol = index % dfe.SLOT_SYMBOLS
        cp = dfe.cp_length(n, symbol)
        grid = np.zeros(n, dtype=complex)
        bits = rng.integers(0, 2, (12 * num_rb, 2))
        for sc in range(12 * num_rb):
            grid[(sc - 6 * num_rb) % n] = 400 * complex(1 - 2 * bits[sc, 0], 1 - 2 * bits[sc, 1])
        grids.append(grid)
        x = np.fft.ifft(grid) * n
        x = np.concatenate([x[n - cp:], x])
        t = time + np.arange(n + cp)
        x = x * np.exp(2j * np.pi * (offset * t - part.phase[symbol] / 65536))
        time += n + cp
        for value in x:
            i, q = int(round(value.real)), int(round(value.imag))
            model.sample((i & 0xFFFF) | (q & 0xFFFF) << 16 | (i & 0xFFFF) << 32 | (q & 0xFFFF) << 48)
        for step_symbol, step in steps:
            if step_symbol == index:
                model.pending_update = dict(symbol=(symbol + 2) % dfe.SLOT_SYMBOLS,
                                            correction=None, step=step)
    return model, grids


def check_windows(model, backoff, shifts):
    start = 0
    for index, result in enumerate(model.symbols):
        cp = dfe.cp_length(result.n, result.symbol)
        expected = start + cp - backoff + shifts.get(index, 0)
        assert result.first_sample == expected, f"symbol {index}: window at {result.first_sample}"
        assert (result.slot, result.symbol) == divmod(index, dfe.SLOT_SYMBOLS)
        start += result.n + cp


def test_timing_loop_windows():
    settings = {dfe.CTRL: 1, dfe.PART: dfe.encode_part(512, 25, True), dfe.WINDOW: 100}
    model, _ = run_stream(settings, 16)
    check_windows(model, 35, {})


def test_timing_loop_check_rejects_wrong_backoff():
    settings = {dfe.CTRL: 1, dfe.PART: dfe.encode_part(512, 25, True), dfe.WINDOW: 8}
    model, _ = run_stream(settings, 3)
    assert fails(check_windows, model, 7, {})


def test_window_steps():
    settings = {dfe.CTRL: 1, dfe.PART: dfe.encode_part(512, 25, True), dfe.WINDOW: 8}
    model, _ = run_stream(settings, 9, steps=[(1, 1), (5, -1)])
    check_windows(model, 8, {3: 1, 4: 1, 5: 1, 6: 1, 7: 0, 8: 0})
    assert model.read(dfe.TIME_OFFSET) == 0


def check_elements(model, grids, shift):
    """Every streamed element carries the transmitted QPSK point."""
    for result, grid in zip(model.symbols, grids):
        assert result.words, "no elements"
        for tag, data in result.words:
            sc = tag & 0xFFF
            n = result.n
            sent = grid[(sc + shift - 6 * result.num_rb) % n]
            for antenna in range(2):
                i = dfe.signed(data >> (32 * antenna), 16)
                q = dfe.signed(data >> (32 * antenna + 16), 16)
                assert abs(complex(i, q) - sent) <= 6, f"symbol {result.symbol} sc {sc}"


def test_stream_recovers_qpsk():
    # the NCO and the phase terms undo the offset and the phase of the stimulus, in all quadrants
    offset = 0.03 / 512
    settings = {
        dfe.CTRL: 1, dfe.PART: dfe.encode_part(512, 25, True), dfe.WINDOW: 0,
        dfe.SCHEDULE: 0x1FF, dfe.FREQ: (-round(offset * 2**32)) & dfe.MASK32,
        dfe.SSB_CFG: dfe.encode_ssb(30, range(14)),
        dfe.CORESET_CFG: dfe.encode_coreset(24, 0, 2, 6, 2, True, 0),
    }
    settings.update({dfe.PHASE0 + 4 * l: 20000 * l % 65536 for l in range(dfe.SLOT_SYMBOLS)})
    model, grids = run_stream(settings, 3, offset)
    check_elements(model, grids, 0)


def test_stream_check_rejects_shifted_grid():
    settings = {
        dfe.CTRL: 1, dfe.PART: dfe.encode_part(512, 25, True), dfe.WINDOW: 0,
        dfe.SSB_CFG: dfe.encode_ssb(30, [0]),
    }
    model, grids = run_stream(settings, 1)
    assert fails(check_elements, model, grids, 1)


# clearing and setting CTRL.ENABLE

def raises(action, *args):
    try:
        action(*args)
    except ValueError:
        return True
    return False


def enable_model(settings):
    model = dfe.Frontend()
    for row, value in enumerate(TABLE):
        model.write(dfe.TWIDDLE + 4 * row, value)
    for address, value in settings.items():
        model.write(address, value)
    model.write(dfe.COMMIT, 1)
    return model


def send_symbol(model, symbol, rng, offset=0.0, time=0, stop=None, events=None):
    """One QPSK symbol from sample time `time` of the offset; events run before their sample."""
    part = dfe.Settings(model.registers)
    n, num_rb = part.n, part.num_rb
    cp = dfe.cp_length(n, symbol)
    grid = np.zeros(n, dtype=complex)
    bits = rng.integers(0, 2, (12 * num_rb, 2))
    for sc in range(12 * num_rb):
        grid[(sc - 6 * num_rb) % n] = 400 * complex(1 - 2 * bits[sc, 0], 1 - 2 * bits[sc, 1])
    x = np.fft.ifft(grid) * n
    x = np.concatenate([x[n - cp:], x])
    x = x * np.exp(2j * np.pi * (offset * (time + np.arange(n + cp)) - part.phase[symbol] / 65536))
    for index, value in enumerate(x[:stop]):
        if events and index in events:
            events[index](model)
        i, q = int(round(value.real)), int(round(value.imag))
        model.sample((i & 0xFFFF) | (q & 0xFFFF) << 16 | (i & 0xFFFF) << 32 | (q & 0xFFFF) << 48)
    return grid, n + cp


def clear_enable(model):
    model.write(dfe.CTRL, 0)
    model.write(dfe.COMMIT, 1)


def set_enable(model):
    model.write(dfe.CTRL, 1)
    model.write(dfe.COMMIT, 1)


OFFSET = 0.03 / 512
RESTART_SETTINGS = {
    dfe.CTRL: 1, dfe.PART: dfe.encode_part(512, 25, True), dfe.WINDOW: 0,
    dfe.FREQ: (-round(OFFSET * 2**32)) & dfe.MASK32, dfe.SSB_CFG: dfe.encode_ssb(30, [0, 2, 3]),
    dfe.LOOP: dfe.encode_loop(15, 0, True, False),
}


def stop_and_restart():
    """Two symbols, a clear in the second, dropped samples, then three symbols from symbol 0."""
    rng = np.random.default_rng(3)
    model = enable_model(RESTART_SETTINGS)
    model.freq_corr = 0x1234
    time = 0
    for symbol in range(2):
        events = {200: clear_enable} if symbol == 1 else None
        _, length = send_symbol(model, symbol, rng, OFFSET, time, events=events)
        time += length
    send_symbol(model, 2, rng, OFFSET, time, stop=300)
    stopped = (len(model.symbols), model.read(dfe.FREQ_CORR), model.read(dfe.STATUS))

    model.pause()
    set_enable(model)
    restart = model.sample_count
    grids = []
    time = 0
    for symbol in range(3):
        grid, length = send_symbol(model, symbol, rng, OFFSET, time)
        grids.append(grid)
        time += length
    return model, stopped, restart, grids


def check_restart(model, restart, grids):
    results = model.symbols[2:]
    assert [(r.slot, r.symbol) for r in results] == [(0, 0), (0, 1), (0, 2)]
    start = restart
    for result in results:
        cp = dfe.cp_length(result.n, result.symbol)
        assert result.first_sample == start + cp, f"symbol {result.symbol}: window at {result.first_sample}"
        start += result.n + cp

    # the accumulator starts from 0 again, as the stimulus does
    view = dfe.Frontend()
    view.symbols = [result for result in results if result.words]
    check_elements(view, grids, 0)


def test_clear_stops_loop_at_boundary():
    model, stopped, _, _ = stop_and_restart()
    count, freq_corr, status = stopped
    assert count == 2, f"{count} symbols before the stop"
    assert model.symbols[1].words == [] and model.symbols[1].symbol == 1
    assert freq_corr == 0, f"FREQ_CORR {freq_corr:#x} with CTRL.ENABLE cleared"
    assert status & dfe.STATUS_ENABLED == 0


def test_set_restarts_at_symbol_0():
    model, _, restart, grids = stop_and_restart()
    check_restart(model, restart, [grids[0], grids[2]])
    assert model.read(dfe.FREQ_CORR) == 0


def test_restart_check_rejects_late_start():
    model, _, restart, grids = stop_and_restart()
    assert fails(check_restart, model, restart + 1, [grids[0], grids[2]])


def test_set_forgets_l1_sums():
    model = enable_model(RESTART_SETTINGS)
    model.tracking.first[3] = [(100, -20), (7, 9)]
    model.pause()
    model.stopped, model.enabled = True, False
    set_enable(model)
    assert all(group == [(0, 0), (0, 0)] for group in model.tracking.first)


def test_undefined_enable_changes_raise():
    rng = np.random.default_rng(4)

    # clear at a symbol boundary
    model = enable_model(RESTART_SETTINGS)
    send_symbol(model, 0, rng)
    assert raises(clear_enable, model)

    # a set before the stop
    model = enable_model(RESTART_SETTINGS)
    send_symbol(model, 0, rng, stop=300, events={200: clear_enable})
    assert raises(set_enable, model)

    # clear in the window of a symbol with elements
    model = enable_model(RESTART_SETTINGS)
    assert raises(send_symbol, model, 0, rng, 0.0, 0, None, {200: clear_enable})

    # set while samples arrive
    model = enable_model(RESTART_SETTINGS)
    send_symbol(model, 0, rng)
    send_symbol(model, 1, rng, events={200: clear_enable})
    send_symbol(model, 2, rng, stop=10)
    assert raises(set_enable, model)

    # clear at the restart after an rf reset pulse, where samples may already arrive
    model = enable_model(RESTART_SETTINGS)
    send_symbol(model, 0, rng, stop=300)
    model.rf_reset()
    assert raises(clear_enable, model)



def test_freq_corr_reads_0_from_the_clear():
    rng = np.random.default_rng(4)
    model = enable_model(RESTART_SETTINGS)
    model.freq_corr = 0x1234
    send_symbol(model, 0, rng)
    reads = []
    events = {200: clear_enable, 201: lambda m: reads.append(m.read(dfe.FREQ_CORR)),
              547: lambda m: reads.append(m.read(dfe.FREQ_CORR))}
    send_symbol(model, 1, rng, events=events)
    assert model.stop_pending and reads == [0, 0]
    send_symbol(model, 2, rng, stop=10)
    assert model.stopped and model.read(dfe.FREQ_CORR) == 0


def pending_at_stop(update, symbols=4):
    """Clear with an update pending, restart, and return the model after the given symbols."""
    rng = np.random.default_rng(8)
    model = enable_model(RESTART_SETTINGS)
    send_symbol(model, 0, rng)
    model.pending_update = dict(update)
    send_symbol(model, 1, rng, events={200: clear_enable})
    send_symbol(model, 2, rng, stop=300)
    model.pause()
    set_enable(model)
    for symbol in range(symbols):
        send_symbol(model, symbol, rng)
    return model


def check_dropped(model, update):
    assert model.dropped_updates == [update], "the pending update was not dropped at the stop"
    assert model.pending_update is None
    assert model.read(dfe.FREQ_CORR) == 0 and model.read(dfe.TIME_OFFSET) == 0
    assert model.frequency == RESTART_SETTINGS[dfe.FREQ]
    check_windows_from(model, 2)


def check_windows_from(model, first):
    """Windows after the restart start at CP(l) less the backoff of 0, with no step."""
    start = model.symbols[first].first_sample - dfe.cp_length(512, 0)
    for result in model.symbols[first:]:
        cp = dfe.cp_length(result.n, result.symbol)
        assert result.first_sample == start + cp, f"symbol {result.symbol}: window at {result.first_sample}"
        start += result.n + cp


def test_stop_drops_pending_update():
    # due at symbol 2, which the stop reaches first, and due at symbol 3, after the restart
    for target in (2, 3):
        update = dict(symbol=target, correction=0x4000, step=1)
        check_dropped(pending_at_stop(update), update)


def test_dropped_update_check_rejects_applied_update():
    update = dict(symbol=3, correction=0x4000, step=1)
    model = pending_at_stop(update, symbols=0)
    model.pending_update = dict(update)
    rng = np.random.default_rng(8)
    for symbol in range(4):
        send_symbol(model, symbol, rng)
    assert fails(check_dropped, model, update)


def poll_items(address, clear):
    """Setup and rx items with a poll from sample 300 of symbol 1 to past its end."""
    setup = [(dfe.TWIDDLE + 4 * row, value) for row, value in enumerate(TABLE)]
    setup += list(RESTART_SETTINGS.items()) + [(dfe.COMMIT, 1)]
    items = [("sample", 0)] * (552 + 300)
    if clear:
        items.append(("event", "commit", ["004", "00000000", "080", "00000001"]))
    items.append(("event", "poll", [f"{address:03x}", "280", "-"]))
    items += [("sample", 0)] * 300
    return setup, items


def test_poll_holds_freq_corr_over_the_stop():
    model = dfe.run_case(*poll_items(dfe.FREQ_CORR, True))
    assert model.stopped and model.reads == [0]


def test_poll_rejects_a_change():
    # SYMBOL_COUNT rises as the window of symbol 1 ends within the poll
    assert raises(dfe.run_case, *poll_items(dfe.SYMBOL_COUNT, False))


def part_way_restart(samples_after_clear=0):
    """A clear and a set with the samples stopped 300 into symbol 1, then three symbols from symbol 0."""
    rng = np.random.default_rng(5)
    model = enable_model(RESTART_SETTINGS)
    _, length = send_symbol(model, 0, rng, OFFSET)
    send_symbol(model, 1, rng, OFFSET, length, stop=300)
    model.pause()
    clear_enable(model)
    for _ in range(samples_after_clear):
        model.sample(0)
    model.pause()
    set_enable(model)
    restart = model.sample_count
    grids = []
    time = 0
    for symbol in range(3):
        grid, length = send_symbol(model, symbol, rng, OFFSET, time)
        grids.append(grid)
        time += length
    return model, restart, grids


def check_part_way_restart(model, restart, grids):
    assert [(r.slot, r.symbol) for r in model.symbols] == [(0, 0), (0, 0), (0, 1), (0, 2)]
    assert model.read(dfe.SYMBOL_COUNT) == 4, "the part-way symbol was counted"
    view = dfe.Frontend()
    view.symbols = model.symbols[1:]
    check_windows_from(view, 0)
    assert view.symbols[0].first_sample == restart + dfe.cp_length(512, 0)
    view.symbols = [result for result in view.symbols if result.words]
    check_elements(view, [grids[0], grids[2]], 0)


def test_set_drops_part_way_symbol():
    check_part_way_restart(*part_way_restart())


def test_part_way_check_rejects_continued_symbol():
    model, restart, grids = part_way_restart()
    model.symbols.insert(1, model.symbols[0]._replace(symbol=1))
    assert fails(check_part_way_restart, model, restart, grids)


def test_set_after_samples_since_the_clear_raises():
    assert raises(part_way_restart, 10)


CORRECTION = 0x30000


def correction_over_rf_reset(keep=True):
    """A correction and a step pending at an rf reset, then four symbols with the offset that
    FREQ and the correction remove together."""
    rng = np.random.default_rng(6)
    model = enable_model(RESTART_SETTINGS)
    send_symbol(model, 0, rng, OFFSET)
    model.pending_update = dict(symbol=3, correction=CORRECTION, step=1)
    send_symbol(model, 1, rng, OFFSET, stop=300)
    model.rf_reset()
    if not keep:
        model.pending_update = None
    grids = []
    time = 0
    offset = OFFSET + CORRECTION / 2**32
    for symbol in range(4):
        grid, length = send_symbol(model, symbol, rng, offset, time)
        grids.append(grid)
        time += length
    return model, grids


def check_correction_over_rf_reset(model, grids):
    assert model.read(dfe.FREQ_CORR) == (-CORRECTION) & dfe.MASK32
    assert model.read(dfe.TIME_OFFSET) == 0, "the window step was applied"
    view = dfe.Frontend()
    view.symbols = model.symbols[1:]
    check_windows_from(view, 0)
    view.symbols = [result for result in view.symbols if result.words]
    check_elements(view, [grids[0], grids[2], grids[3]], 0)


def test_rf_reset_applies_correction_from_restart():
    check_correction_over_rf_reset(*correction_over_rf_reset())


def test_correction_check_rejects_dropped_correction():
    assert fails(check_correction_over_rf_reset, *correction_over_rf_reset(keep=False))


TRS_SETTINGS = {
    **RESTART_SETTINGS, dfe.SSB_CFG: dfe.encode_ssb(30, [0]), dfe.TRS_CFG: dfe.encode_trs(1, 2, 0, 0, 25),
    dfe.LOOP: dfe.encode_loop(2000, 0, True, True),
}


def hold(model):
    model.hold()


def held_over_stop(boundary, keep=False):
    """L1 and L2 held on the link over a stop and a restart, released in the new symbol 0."""
    rng = np.random.default_rng(9)
    model = enable_model(TRS_SETTINGS)
    send_symbol(model, 0, rng)
    send_symbol(model, 1, rng, events={300: hold})
    send_symbol(model, 2, rng)
    if boundary:
        send_symbol(model, 3, rng, events={200: clear_enable})
        send_symbol(model, 4, rng, stop=300)
    else:
        send_symbol(model, 3, rng, stop=300)
        model.pause()
        clear_enable(model)
    model.pause()
    set_enable(model)
    if keep:
        for item in model.unread:
            item["run"] = model.run
    send_symbol(model, 0, rng, events={300: lambda m: m.release()})
    return model


def check_held_over_stop(model):
    assert model.skipped_trs == [1, 2], f"TRS of symbols {model.skipped_trs} skipped"
    assert all(group == [(0, 0), (0, 0)] for group in model.tracking.first), "L1 sums held over the stop"
    assert model.pending_update is None, "an update from before the stop is pending"
    assert model.read(dfe.FREQ_CORR) == 0 and model.read(dfe.TIME_OFFSET) == 0


def test_stop_skips_held_trs():
    for boundary in (False, True):
        check_held_over_stop(held_over_stop(boundary))


def test_held_stop_check_rejects_taken_trs():
    for boundary in (False, True):
        assert fails(check_held_over_stop, held_over_stop(boundary, keep=True))


def held_over_rf_reset(order, keep=False):
    """L1 and L2 held on the link while CTRL.ENABLE is cleared and set again, with an rf reset before
    the clear, between the two commits or after the stop, and released in the new symbol 0. The
    frequency word and FREQ_CORR are noted in symbols 1 to 3 of the new run."""
    rng = np.random.default_rng(11)
    model = enable_model(TRS_SETTINGS)

    # leave a residual offset, so that the held pair would measure a correction
    offset = OFFSET + 0.01 / 512
    time = 0
    for symbol in range(3):
        _, length = send_symbol(model, symbol, rng, offset, time, events={300: hold} if symbol == 1 else None)
        time += length

    # stop the samples and go through the commits and the rf reset
    if order == "stopped":
        send_symbol(model, 3, rng, offset, time, events={200: clear_enable})
        send_symbol(model, 4, rng, stop=300)
        model.settle()
        model.rf_reset()
    else:
        send_symbol(model, 3, rng, offset, time, stop=300)
        model.settle()
        if order == "before":
            model.rf_reset(hold=True)
        clear_enable(model)
        model.settle()
        if order == "between":
            model.rf_reset()
    set_enable(model)
    if order == "before":
        model.rf_reset_end()
    if keep:
        for item in model.unread:
            item["run"] = model.run

    # release the readout in the new symbol 0
    seen = []
    send_symbol(model, 0, rng, events={300: lambda m: m.release(),
                                       400: lambda m: seen.append(m.tracking.first)})
    for symbol in (1, 2, 3):
        send_symbol(model, symbol, rng,
                    events={300: lambda m: seen.append((m.frequency, m.read(dfe.FREQ_CORR)))})
    return model, seen


def check_held_over_rf_reset(model, seen):
    freq = TRS_SETTINGS[dfe.FREQ]
    assert seen[1:] == [(freq, 0)] * 3, f"frequency word and FREQ_CORR {seen[1:]} before the new pair"
    assert all(group == [(0, 0), (0, 0)] for group in seen[0]), "L1 sums held over the restart"
    assert model.skipped_trs == [1, 2], f"TRS of symbols {model.skipped_trs} skipped"
    assert model.restart_updates == [], "an update from before the stop was computed"
    assert model.read(dfe.TIME_OFFSET) == 0


def test_rf_reset_around_restart_skips_held_trs():
    for order in ("before", "between", "stopped"):
        check_held_over_rf_reset(*held_over_rf_reset(order))


def test_rf_reset_restart_check_rejects_taken_trs():
    for order in ("before", "between", "stopped"):
        assert fails(check_held_over_rf_reset, *held_over_rf_reset(order, keep=True))


def update_over_restarts(restarts, counted=None):
    """L2 held on the link over rf restarts, released in symbol 1 after them; the frequency word
    is noted in symbols 1 and 2."""
    rng = np.random.default_rng(10)
    model = enable_model(TRS_SETTINGS)
    send_symbol(model, 0, rng)
    send_symbol(model, 1, rng)
    send_symbol(model, 2, rng, events={300: hold})
    send_symbol(model, 3, rng, stop=300)
    for _ in range(restarts):
        model.rf_reset()
    if counted is not None:
        model.restarts = counted
    restart = len(model.symbols)
    words = []
    events = {300: lambda m: m.release(), 400: lambda m: words.append(m.frequency)}
    send_symbol(model, 0, rng)
    send_symbol(model, 1, rng, events=events)
    send_symbol(model, 2, rng, events={10: lambda m: words.append(m.frequency)})
    send_symbol(model, 3, rng)
    return model, restart, words


def check_update_over_restarts(model, restart, words):
    assert len(model.restart_updates) == 1, f"{len(model.restart_updates)} updates over the restarts"
    update = model.restart_updates[0]
    assert update["correction"] is not None and update["step"] != 0, "the case measures no correction or step"
    freq = TRS_SETTINGS[dfe.FREQ]
    assert words == [freq, (freq - update["correction"]) & dfe.MASK32], "correction not applied at symbol 2"
    assert model.read(dfe.TIME_OFFSET) == 0, "the window step was applied"
    view = dfe.Frontend()
    view.symbols = model.symbols[restart:restart + 4]
    check_windows_from(view, 0)


def test_rf_restarts_apply_late_correction_alike():
    runs = [update_over_restarts(restarts) for restarts in (1, 2, 3)]
    for run in runs:
        check_update_over_restarts(*run)
    words = [[result.words for result in model.symbols[restart:]] for model, restart, _ in runs]
    assert words[0] == words[1] == words[2]


def test_restart_check_rejects_even_restarts_as_none():
    assert fails(check_update_over_restarts, *update_over_restarts(2, counted=0))


def test_tags():
    element = dfe.Element(sc=1271, kind=1, dmrs=1, last=1)
    assert dfe.pack_tag(17, 13, element) == 0x1DD4F7
    assert dfe.pack_data(-1, 2, -32768, 32767) == 0x7FFF80000002FFFF


# registers and rate table

INTERFACE_RESET = {
    0x000: 0x57444645, 0x004: 0, 0x008: 0x3AA, 0x00C: 0x8, 0x010: 0x7FF, 0x014: 0, 0x018: 0,
    0x01C: 0, 0x020: 0, 0x024: 0, 0x028: 0, 0x02C: 0, 0x030: 0, 0x034: 0, 0x080: 0, 0x084: 0x10,
    0x088: 0, 0x08C: 0, 0x090: 0, 0x098: 0, 0x09C: 0, 0x0A0: 0,
}


def check_reset(table):
    model = dfe.Frontend()
    for address, value in table.items():
        assert model.read(address) == value, f"register {address:#05x}"


def test_reset_values():
    check_reset(INTERFACE_RESET)
    defaults = dfe.Settings(dfe.SETTING_RESET)
    assert (defaults.n, defaults.num_rb, defaults.fast) == (2048, 106, 1)


def test_reset_check_rejects_wrong_value():
    assert fails(check_reset, {**INTERFACE_RESET, 0x008: 0x3AB})


def test_revision_is_read_only():
    model = dfe.Frontend()
    model.write(dfe.REVISION, 0xFFFFFFFF)
    model.write(dfe.ID, 0)
    assert model.read(dfe.REVISION) == dfe.METAL_REVISION
    assert model.read(dfe.ID) == dfe.ID_VALUE


def test_rate_table():
    assert [dfe.fft_cycles(n, 2) for n in (512, 1024, 2048)] == [2311, 5127, 11271]
    assert [dfe.fft_cycles(n, 4) for n in (512, 1024, 2048)] == [1215, 2630, 5709]
    assert dfe.load_limit(2048, 1, 30.72, 2) == 30753
    assert dfe.load_limit(2048, 0, 30.72, 2) == 9729
    assert dfe.load_limit(512, 1, 100, 2) == 3213
    assert dfe.load_limit(512, 0, 100, 2) == 183
    assert dfe.load_limit(1024, 1, 100, 2) == 5945
    assert dfe.load_limit(2048, 1, 100, 2) == 1622
    assert dfe.load_limit(2048, 1, 100) == 7184
    assert dfe.load_limit(512, 0, 100) == 1279


def read_transform_cycles(n):
    settings = {dfe.CTRL: 1, dfe.PART: dfe.encode_part(n, 25, True), dfe.WINDOW: 8}
    model, _ = run_stream(settings, 1)
    assert len(model.symbols) == 1
    return model.read(dfe.FFT_CYCLES)


def check_two_unit_figures(units):
    saved = dfe.NUM_BFU
    dfe.NUM_BFU = units
    try:
        assert [dfe.fft_cycles(n) for n in (512, 1024, 2048)] == [2311, 5127, 11271]
        assert [read_transform_cycles(n) for n in (512, 1024, 2048)] == [2311, 5127, 11271]
        assert dfe.load_limit(2048, 1, 100) == 1622
        assert dfe.load_limit(512, 0, 100) == 183
    finally:
        dfe.NUM_BFU = saved


def test_two_unit_setting():
    check_two_unit_figures(2)

    # the setting is read at each call, so the built design's figures come back
    assert dfe.fft_cycles(2048) == 5709
    assert read_transform_cycles(512) == 1215


def test_two_unit_check_rejects_four_units():
    assert fails(check_two_unit_figures, 4)


def test_unit_setting_rejects_three():
    saved = dfe.NUM_BFU
    dfe.NUM_BFU = 3
    try:
        assert raises(dfe.fft_cycles, 512)
        assert raises(dfe.load_limit, 512, 1, 100)
    finally:
        dfe.NUM_BFU = saved


if __name__ == "__main__":
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
