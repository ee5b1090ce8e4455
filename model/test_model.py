import pathlib
import shutil
import sys
import tempfile

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases
import rach_model as model


# HELPERS
def expect_failure(check, *arguments):
    try:
        check(*arguments)
    except AssertionError:
        return
    raise AssertionError(f"{check.__name__} passed on a wrong input")


def differential_bits(text):
    previous = 0
    bits = []
    for bit in text:
        bits.append(str(int(bit) ^ previous))
        previous = int(bit)
    return "".join(bits)


def combined_energies(signal, antennas=4):
    energies = [model.antenna_energies(model.window_beats([signal(a)])) for a in range(antennas)]
    return model.chain_sums(energies)


def direct_energy(beats, text, lag):
    """Energy of one lag by plain integer arithmetic, written apart from the vectorized model."""
    total_i = 0
    total_q = 0
    for i, bit in enumerate(text):
        n = lag + 4 * i
        word = (beats[n // 4] >> (32 * (n % 4))) & 0xFFFFFFFF
        inphase = (word & 0xFFFF) - (0x10000 if word & 0x8000 else 0)
        quadrature = (word >> 16) - (0x10000 if word & 0x80000000 else 0)
        rotated = ((inphase, quadrature), (quadrature, -inphase), (-inphase, -quadrature),
                   (-quadrature, inphase))[(n >> 2) % 4]
        sign = 1 - 2 * int(bit)
        total_i += sign * rotated[0]
        total_q += sign * rotated[1]
    return (total_i * total_i + total_q * total_q) >> 11


# FULL GAIN
def check_full_gain(correlation_sequences):
    amplitude = 1000
    for q, text in enumerate(model.RESET_SEQUENCES):
        for lag in (0, 2, 137, 1023):
            beats = model.window_beats([model.burst_signal(text, lag, amplitude)])
            sum_i, sum_q = model.correlations(beats, correlation_sequences)
            parts = sorted((abs(int(sum_i[q, lag])), abs(int(sum_q[q, lag]))))
            assert parts == [0, 41 * amplitude], (q, lag, parts)


def test_full_gain():
    check_full_gain(model.RESET_SEQUENCES)


def test_full_gain_rejects_encoded_signs():
    # Seen to fail with the differentially encoded bits as signs: the sums fall to 5, 3 and 7 times A
    expect_failure(check_full_gain, tuple(differential_bits(text) for text in model.RESET_SEQUENCES))


# FLOAT CODES
def check_float_codes(code, expand):
    top_code = 22 * 2048 + 2047
    expanded = [expand(c) for c in range(top_code + 1)]
    assert all(code(value) == c for c, value in enumerate(expanded)), "code of expansion"
    assert all(a < b for a, b in zip(expanded, expanded[1:])), "expansion order"
    assert expanded[-1] < (1 << 33) <= 2 * expanded[-1]

    values = {0, 1, 2047, 2048, 2049, 4095, 4096, (1 << 33) - 1}
    for power in range(11, 33):
        values |= {(1 << power) - 1, 1 << power, (1 << power) + 1, 3 << (power - 1)}
    values |= set(int(v) for v in np.random.RandomState(7).randint(0, 1 << 33, 20000, dtype=np.int64))
    values = sorted(values)
    codes = [code(value) for value in values]
    assert all(a <= b for a, b in zip(codes, codes[1:])), "code order"
    for value, c in zip(values, codes):
        assert expand(c) <= value, value
        assert c == top_code or value < expand(c + 1), value
    assert list(model.float_codes(values)) == codes, "vector codes"
    assert list(model.float_expands(codes)) == [expand(c) for c in codes], "vector expansion"


def test_float_codes():
    check_float_codes(model.float_code, model.float_expand)


def test_float_codes_reject_wrong_mantissa():
    # Seen to fail with the hidden bit kept in the mantissa, which breaks the round trip and the order
    def wrong_code(value):
        value = int(value)
        if value < 2048:
            return value
        top = value.bit_length() - 1
        return (top - 10) * 2048 + (value >> (top - 11))

    expect_failure(check_float_codes, wrong_code, model.float_expand)


# MIDWAY BURST
def check_midway_single_peak():
    combined = combined_energies(lambda a: model.midway_signal(model.TS0, 600, 4000 * 1j ** a))[2]
    outcome = model.search(combined, mask=1)
    codes = outcome["codes"][0]
    assert codes[601] == codes[602] == codes[603] > codes[600], codes[599:606]
    assert [(p["lag"], p["offset"], p["advance"]) for p in outcome["peaks"]] == [(601, 2, 2406)], outcome["peaks"]


def test_midway_single_peak():
    check_midway_single_peak()


def test_midway_single_peak_rejects_loose_rule():
    # Seen to fail when a peak may equal its left neighbour: the three equal codes then give three peaks
    def loose(codes):
        mask = np.ones(codes.shape, dtype=bool)
        mask[:, 1:] &= codes[:, 1:] >= codes[:, :-1]
        mask[:, :-1] &= codes[:, :-1] >= codes[:, 1:]
        return mask

    original = model.neighbour_mask
    model.neighbour_mask = loose
    try:
        expect_failure(check_midway_single_peak)
    finally:
        model.neighbour_mask = original


# EDGE LAGS
def check_edge_peaks():
    for q, text in enumerate(model.RESET_SEQUENCES):
        for lag, advance in ((0, 0), (1023, 4092)):
            combined = combined_energies(lambda a: model.burst_signal(text, lag, 4000 * 1j ** a))[2]
            outcome = model.search(combined, mask=1 << q)
            assert outcome["strongest"] == (q, lag), outcome["strongest"]
            peak = outcome["peaks"][0] if outcome["peaks"] else None
            assert peak is not None and (peak["sequence"], peak["lag"], peak["offset"], peak["advance"]) == \
                (q, lag, 0, advance), (q, lag, peak)


def test_edge_peaks():
    check_edge_peaks()


def test_edge_peaks_reject_inner_rule():
    # Seen to fail when both neighbours must exist, which loses the peaks at lags 0 and 1023
    def inner(codes):
        mask = np.zeros(codes.shape, dtype=bool)
        mask[:, 1:-1] = (codes[:, 1:-1] > codes[:, :-2]) & (codes[:, 1:-1] >= codes[:, 2:])
        return mask

    original = model.neighbour_mask
    model.neighbour_mask = inner
    try:
        expect_failure(check_edge_peaks)
    finally:
        model.neighbour_mask = original


# FULL SCALE
def check_fullscale(combine):
    for amplitude, lag in ((32767, 400), (-32768 - 32768j, 401)):
        beats = model.window_beats([model.burst_signal(model.TS0, lag, amplitude)])
        energies = [model.antenna_energies(beats)] * 4
        outcome = model.search(combine(energies), mask=1)
        expected = model.float_code(4 * direct_energy(beats, model.TS0, lag))
        assert [(p["lag"], p["advance"], p["code"]) for p in outcome["peaks"]] == [(lag, 4 * lag + 2, expected)], \
            (amplitude, outcome["peaks"], expected)


def test_fullscale():
    check_fullscale(lambda energies: model.chain_sums(energies)[2])
    assert 4 * ((41 * 32767) ** 2 >> 11) == 3525097344


def test_fullscale_rejects_32_bit_sum():
    # Seen to fail when the chains are added in 32 bits: the corner burst's 7.05e9 wraps and its code is wrong
    expect_failure(check_fullscale, lambda energies: model.chain_sums(energies)[2] & 0xFFFFFFFF)


# LOST TLAST
def marked_window(marker, length=model.WINDOW_BEATS, tlast_at=None):
    return model.window_stream([marker << 64 | k for k in range(length)], tlast_at)


def check_lost_tlast(exact_length):
    stream = (marked_window(1) + marked_window(2, tlast_at=-1)
              + marked_window(3, exact_length) + marked_window(4) + marked_window(5))
    turns = model.antenna_turns(stream)
    assert [turn.reason for turn in turns] == ["good", "missing", "dropped", "good", "good"], turns
    assert turns[3].beats == [tdata for _, tdata in marked_window(4)]
    assert turns[4].beats == [tdata for _, tdata in marked_window(5)]


def test_lost_tlast():
    check_lost_tlast(model.WINDOW_BEATS)


def test_lost_tlast_rejects_short_window():
    # Seen to fail when the window after the lost tlast is one beat short: its turn is lost, the known limit
    expect_failure(check_lost_tlast, model.WINDOW_BEATS - 1)


# TAIL OF A WINDOW CLOSED EARLY
def pieces(*lengths):
    """Marked pieces of the given lengths, tlast on the last beat of each, or none where the length is negative."""
    stream = []
    for marker, length in enumerate(lengths, 1):
        stream += marked_window(marker, abs(length), -1 if length < 0 else None)
    return stream


def check_tail_rule():
    full = model.WINDOW_BEATS
    expected = {
        # tlast on beat 150, then the rest of the window
        (full, 151, 169, full): ["good", "early", "good"],
        # tlast on beat 318 and a one-beat tail
        (319, 1, full): ["early", "good"],
        # tail one beat short or one beat long: a window of its own
        (151, 168, full): ["early", "early", "good"],
        (151, 170, full): ["early", "early", "good"],
        # a short window arms the rule again with its own length
        (100, 50, 270, full): ["early", "early", "good"],
        # a piece without tlast is a new window and loses its tlast, then drop mode ends without a turn
        (151, -full, 169, full): ["early", "missing", "good"],
        # neither a missing tlast nor the tlast that ends drop mode arms the rule
        (-full, full, full): ["missing", "dropped", "good"],
        (-full, 100, 220, full): ["missing", "early", "good"],
    }
    for lengths, reasons in expected.items():
        turns = model.antenna_turns(pieces(*lengths))
        assert [turn.reason for turn in turns] == reasons, (lengths, turns)
        assert turns[-1].beats == [tdata for _, tdata in marked_window(len(lengths))], lengths


def test_tail_rule():
    check_tail_rule()


def test_tail_rule_rejects_writer_without_it():
    # Seen to fail when an early tlast arms nothing: the tail then closes a second bad window with its own turn
    class Unarmed(model.WindowWriter):
        def feed(self, tdata, tlast):
            self.tail_beats = None
            return super().feed(tdata, tlast)

    original = model.WindowWriter
    model.WindowWriter = Unarmed
    try:
        expect_failure(check_tail_rule)
    finally:
        model.WindowWriter = original


# TONE WINDOW
def tone_noise(level, real_error=(0, 0), square_error=False):
    """Noise mean of the seqcommit tone window under the new set, with the real sums of one sequence off by an
    amount (real_error), or with 128 added to or taken from the square of every odd-lag sequence-1 imaginary sum by
    its bit 7."""
    beats = model.window_beats([gen_cases.derotated_tone(level)])
    sum_i, sum_q = model.correlations(beats, gen_cases.COMMIT_SEQUENCES)
    sum_i[real_error[0]] += real_error[1]
    squares_q = sum_q * sum_q
    if square_error:
        low = np.abs(sum_q[1, 1::2]) & 127
        squares_q[1, 1::2] += np.where((low * low) & 128, -128, 128)
    energies = (sum_i * sum_i + squares_q) >> model.ENERGY_SHIFT
    return model.search(energies)["noise"]


def check_tone_level(level):
    plain = tone_noise(level)
    changes = [tone_noise(level, (q, error)) for q in range(model.SEQ_COUNT) for error in (-1, 1)]
    for changed in changes + [tone_noise(level, square_error=True)]:
        assert changed != plain, (level, plain)


def test_tone_level():
    check_tone_level(gen_cases.TONE_LEVEL)


def test_tone_level_rejects_other_level():
    # Seen to fail at a nearby level, where the error in the square stays below the next multiple of 2,048
    expect_failure(check_tone_level, gen_cases.TONE_LEVEL + 1)


# CASE FILES
def check_case_files(folder):
    with tempfile.TemporaryDirectory() as scratch:
        gen_cases.generate(pathlib.Path(scratch), False)
        for builder in gen_cases.CASE_BUILDERS:
            name = builder.__name__[:-len("_case")]
            for path in sorted((pathlib.Path(scratch) / name).iterdir()):
                committed = folder / name / path.name
                assert committed.exists() and committed.read_text() == path.read_text(), committed
            case = model.load_case(folder / name)
            result = model.run_block(case["streams"], case["descriptors"], case["writes"])
            assert result["beats"] == case["expected"], name


def test_case_files():
    check_case_files(gen_cases.CASES_DIR)


def test_case_files_reject_changed_digit():
    # Seen to fail on a copy of the cases with one digit of one expected beat changed
    with tempfile.TemporaryDirectory() as scratch:
        copy = pathlib.Path(scratch) / "cases"
        shutil.copytree(gen_cases.CASES_DIR, copy)
        path = copy / "bursts" / "expect.hex"
        lines = path.read_text().splitlines()
        lines[0] = lines[0][:-1] + ("0" if lines[0][-1] != "0" else "1")
        path.write_text("\n".join(lines) + "\n")
        expect_failure(check_case_files, copy)


if __name__ == "__main__":
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"PASS {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL {name}: {type(error).__name__}: {error}")
    print("FAIL" if failures else "PASS", f"{failures} failed")
    sys.exit(1 if failures else 0)
