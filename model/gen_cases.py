#!/usr/bin/env python3
import argparse
import filecmp
import pathlib
import sys
import tempfile
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import rach_model as model

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
ANTENNAS = 4

# CASE LIMITS
MAX_BEATS = 8192
MAX_DESCRIPTORS = 64
MAX_EXPECTED = 256
MAX_WRITES = 32

# New sequence set of the seqcommit case. TS1 stands in sequences 0 and 2, so that taps whose sign bit is 1 in the
# reset set have the bit 0 here.
COMMIT_SEQUENCES = (model.TS1, model.TS0, model.TS1)

# Level of the derotated tone in the last seqcommit window. Its sums of squares lie close enough to multiples of 2,048
# that an error of 128 in the square of a sequence-1 imaginary sum, or of one in any real sum, moves the noise mean.
TONE_LEVEL = 29000 - 662j


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.generator = np.random.RandomState(seed)
        self.streams = [[] for _ in range(ANTENNAS)]
        self.descriptors = []
        self.writes = []
        self.alternate_writes = None
        self.queued = 0                         # last descriptors that no window takes

    def tag(self):
        return int(self.generator.randint(0, 1 << 32, dtype=np.int64))

    def add_window(self, signals, sigma=0.0, mask=7, shapes=None):
        """One turn on every antenna. signals[a] lists the burst signals of antenna a; shapes[a] is
        (beats sent, index of the tlast beat or -1), a full good window by default."""
        for antenna in range(ANTENNAS):
            if sigma:
                noise_i, noise_q = model.gaussian_noise(self.generator, sigma)
            else:
                noise_i = noise_q = None
            beats = model.window_beats(signals[antenna], noise_i, noise_q)
            length, tlast_at = (model.WINDOW_BEATS, model.WINDOW_BEATS - 1) if shapes is None else shapes[antenna]
            if length > model.WINDOW_BEATS:
                extra_i, extra_q = model.gaussian_noise(self.generator, max(sigma, 100.0),
                                                        4 * (length - model.WINDOW_BEATS))
                beats = beats + model.beats_from_samples(extra_i, extra_q)
            self.streams[antenna].extend(model.window_stream(beats[:length], tlast_at))
        self.descriptors.append(model.descriptor(self.tag(), mask))

    def random_burst_window(self, bursts, amplitude_range, sigma, mask=7):
        signals = [[] for _ in range(ANTENNAS)]
        for _ in range(bursts):
            text = model.RESET_SEQUENCES[self.generator.randint(model.SEQ_COUNT)]
            lag = int(self.generator.randint(model.LAGS))
            amplitude = self.generator.uniform(*amplitude_range)
            for antenna in range(ANTENNAS):
                gain = self.generator.uniform(0.5, 1.0)
                phase = self.generator.uniform(0.0, 2.0 * np.pi)
                signals[antenna].append(model.burst_signal(text, lag, amplitude * gain * np.exp(1j * phase)))
        self.add_window(signals, sigma, mask)


def same_on_all(signal):
    return [[signal(antenna)] for antenna in range(ANTENNAS)]


def derotated_tone(value):
    """Samples that the block's derotation turns into the constant value."""
    symbols = np.arange(model.WINDOW_SAMPLES) >> 2
    return value * (1j ** (symbols % 4))


# CASES
def bursts_case():
    case = Case("bursts", 101)
    for q, lag in ((0, 137), (1, 402), (2, 777)):
        case.add_window(same_on_all(lambda a: model.burst_signal(model.RESET_SEQUENCES[q], lag, 4000 * 1j ** a)))
    for q in range(model.SEQ_COUNT):
        for lag in (0, 3, 1020, 1023):
            case.add_window(same_on_all(lambda a: model.burst_signal(model.RESET_SEQUENCES[q], lag, 4000 * 1j ** a)),
                            mask=1 << q)
    case.add_window(same_on_all(lambda a: model.midway_signal(model.TS0, 600, 4000 * 1j ** a)), mask=1)
    case.add_window([[] for _ in range(ANTENNAS)])
    case.add_window([[] for _ in range(ANTENNAS)], sigma=2.0)
    return case


def traffic_case():
    case = Case("traffic", 202)
    masks = (7, 7, 5, 7, 0, 7, 2, 7, 6, 7)
    for window in range(10):
        case.random_burst_window(int(case.generator.randint(0, 4)), (800, 3000),
                                 case.generator.uniform(200, 1200), masks[window])

    # Reserved descriptor bits must be ignored
    case.descriptors = [value | int(case.generator.randint(0, 1 << 29)) << 35 for value in case.descriptors]
    return case


def head_only_case():
    case = Case("head_only", 303)
    for antenna, text, lag in ((0, model.TS0, 211), (2, model.TS1, 650), (1, model.TS2, 97), (3, model.TS0, 930)):
        signals = [[] for _ in range(ANTENNAS)]
        signals[antenna].append(model.burst_signal(text, lag, 3000 * np.exp(0.7j)))
        case.add_window(signals, sigma=300.0)
    return case


def fullscale_case():
    case = Case("fullscale", 404)
    case.writes = [(model.REG_THRESH_FACTOR, 0xFFF), (model.REG_TA_REF, 0xFFF0)]
    corner = -32768 - 32768j
    case.add_window(same_on_all(lambda a: model.burst_signal(model.TS0, 400, 32767)), mask=1)
    case.add_window(same_on_all(lambda a: model.burst_signal(model.TS0, 401, corner)), mask=1)
    case.add_window(same_on_all(lambda a: model.burst_signal(model.TS1, 1023, corner)))
    case.add_window(same_on_all(lambda a: model.burst_signal(model.TS2, 0, 32767j)))
    case.add_window(same_on_all(lambda a: model.burst_signal(model.TS0, 700, 32767 * 1j ** a)), sigma=30000.0)
    return case


def tlast_case():
    case = Case("tlast", 505)
    full = (model.WINDOW_BEATS, model.WINDOW_BEATS - 1)
    missing = (model.WINDOW_BEATS, -1)

    def faulty_window(shapes):
        case.add_window(same_on_all(lambda a: model.burst_signal(model.TS2, 500, 2000 * 1j ** a)), 400.0,
                        shapes=shapes)

    faulty_window([full, (319, 318), full, full])
    faulty_window([full, missing, (400, 399), full])
    faulty_window([full, full, full, full])
    for _ in range(10):
        case.random_burst_window(1, (1500, 3000), 500.0)

    faulty_window([(1, 0), (96, 95), (64, 63), (128, 127)])
    faulty_window([missing] * ANTENNAS)
    faulty_window([full] * ANTENNAS)
    for _ in range(10):
        case.random_burst_window(1, (1500, 3000), 500.0)

    return case


def drop_case():
    case = Case("drop", 808)
    full = (model.WINDOW_BEATS, model.WINDOW_BEATS - 1)
    missing = (model.WINDOW_BEATS, -1)

    def faulty_window(shapes):
        case.add_window(same_on_all(lambda a: model.burst_signal(model.TS0, 300, 2000 * 1j ** a)), 400.0,
                        shapes=shapes)

    case.random_burst_window(1, (1500, 3000), 500.0)

    # Antenna 0 loses a tlast and sends 570 more beats: 320 without tlast use one turn in drop mode, and the
    # tlast after another 250 ends drop mode without a turn.
    faulty_window([missing, full, full, full])
    faulty_window([missing, full, full, full])
    case.streams[0].extend(model.window_stream([tdata for _, tdata in case.streams[0][-250:]], 249))
    for _ in range(2):
        case.random_burst_window(1, (1500, 3000), 500.0)

    # A lost tlast on all four, then a window whose tlast is the 320th dropped beat
    faulty_window([missing] * ANTENNAS)
    faulty_window([full] * ANTENNAS)
    for _ in range(3):
        case.random_burst_window(1, (1500, 3000), 500.0)
    return case


def tail_case():
    case = Case("tail", 909)
    for window in range(8):
        case.add_window(same_on_all(lambda a: model.burst_signal(model.TS0, 100 + 100 * window, 4000)), sigma=100.0)

    # Antenna 0 ends window 2 early on beat 150 and sends the rest of it at once, tlast on beat 319 again
    early = 2 * model.WINDOW_BEATS + 150
    case.streams[0][early] = (1, case.streams[0][early][1])

    # Plain tags, and a ninth descriptor that no window takes
    case.descriptors = [model.descriptor(0x8000 + window, 7) for window in range(9)]
    case.queued = 1
    return case


def skid_case():
    case = Case("skid", 1010)
    for _ in range(6):
        case.random_burst_window(1, (1500, 3000), 500.0)

    # Window 2 ends early on beat 1 on antennas 0 and 2 and on beat 2 on antennas 1 and 3, and the rest of it
    # follows at once as its tail (tlast on beat 319 again). The bench holds the descriptors back until windows 0
    # and 1 fill both banks, so beats 0 to 2 of window 2 wait inside the block at the early tlast.
    for antenna, early in enumerate((1, 2, 1, 2)):
        beat = 2 * model.WINDOW_BEATS + early
        case.streams[antenna][beat] = (1, case.streams[antenna][beat][1])
    return case


def seqcommit_case():
    case = Case("seqcommit", 606)
    for window in range(10):
        text = model.RESET_SEQUENCES[window % model.SEQ_COUNT]
        lag = int(case.generator.randint(model.LAGS))
        amplitude = 2500
        # Window 4 is searched right before the commit takes effect, with its peak in the last step
        if window == 4:
            lag = 1020
            amplitude = 6000
        case.add_window(same_on_all(lambda a: model.burst_signal(text, lag, amplitude * np.exp(1j * (a + window)))),
                        sigma=500.0)
    tone = [[derotated_tone(TONE_LEVEL)]] + [[] for _ in range(ANTENNAS - 1)]
    case.add_window(tone)
    case.alternate_writes = []
    for q, text in enumerate(COMMIT_SEQUENCES):
        low, high = model.sequence_registers(text)
        case.alternate_writes += [(model.REG_SEQ_LO[q], low), (model.REG_SEQ_HI[q], high)]
    case.alternate_writes.append((model.REG_SEQ_COMMIT, 1))
    return case


def workload_case():
    case = Case("workload", 707)
    case.writes = [(model.REG_TA_REF, 100), (model.REG_THRESH_FACTOR, 0x0C0)]
    early_lags = (5, 12, 20)
    for window in range(12):
        signals = [[] for _ in range(ANTENNAS)]
        for burst in range(1 + window % 2):
            text = model.RESET_SEQUENCES[int(case.generator.randint(model.SEQ_COUNT))]
            lag = early_lags[window // 4] if burst == 0 and window % 4 == 0 else int(case.generator.randint(model.LAGS))
            for antenna in range(ANTENNAS):
                amplitude = case.generator.uniform(1500, 3000) * np.exp(1j * case.generator.uniform(0, 2 * np.pi))
                signals[antenna].append(model.burst_signal(text, lag, amplitude))
        case.add_window(signals, sigma=600.0)
    return case


CASE_BUILDERS = (bursts_case, traffic_case, head_only_case, fullscale_case, tlast_case, drop_case, seqcommit_case,
                 workload_case, tail_case, skid_case)


# FILES
def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    result = model.run_block(case.streams, case.descriptors, case.writes)
    expected = result["beats"]
    alternate = None
    if case.alternate_writes is not None:
        alternate = model.run_block(case.streams, case.descriptors, case.writes + case.alternate_writes)["beats"]

    sizes = [len(stream) for stream in case.streams] + [len(case.descriptors), len(expected), len(case.writes)]
    assert max(sizes[:ANTENNAS]) <= MAX_BEATS, sizes
    assert len(case.descriptors) <= MAX_DESCRIPTORS
    assert len(expected) <= MAX_EXPECTED and (alternate is None or len(alternate) <= MAX_EXPECTED)
    assert len(case.writes) <= MAX_WRITES
    assert result["turns"] == [len(case.descriptors) - case.queued] * ANTENNAS, (case.name, result["turns"])

    for antenna, stream in enumerate(case.streams):
        write_lines(folder / f"ant{antenna}.hex", [f"{tlast:01x}{tdata:032x}" for tlast, tdata in stream])
    write_lines(folder / "desc.hex", [f"{value:016x}" for value in case.descriptors])
    write_lines(folder / "expect.hex", [f"{beat:032x}" for beat in expected])
    if alternate is not None:
        write_lines(folder / "expect_alt.hex", [f"{beat:032x}" for beat in alternate])
    write_lines(folder / "regs.hex", [f"{address:03x}{data:08x}" for address, data in case.writes])
    write_lines(folder / "sizes.hex", [f"{size:08x}" for size in sizes])
    return result, sizes, alternate


def summary(case, result, sizes, alternate):
    registers = result["registers"]
    lines = [f"{case.name}: beats {sizes[:ANTENNAS]}, descriptors {sizes[4]}, expected {sizes[5]}, "
             f"writes {sizes[6]}, searched {registers.windows}, skipped {registers.bad_windows}, "
             f"status 0x{registers.status:x}"]
    for record in result["windows"]:
        outcome = record["outcome"]
        if outcome is None:
            lines.append(f"  window {record['window']:2d}: bad ({', '.join(record['turns'])})")
            continue
        peaks = " ".join(f"q{p['sequence']}/L{p['lag']}/r{p['offset']:+d}/ta{p['advance']}/c{p['code']}"
                         for p in outcome["peaks"])
        lines.append(f"  window {record['window']:2d}: mask {record['mask']} noise {outcome['noise']} "
                     f"threshold {outcome['threshold']} strongest {outcome['strongest']} peaks {peaks or '-'}")
    if alternate is not None:
        lines.append(f"  alternate outcome: {len(alternate)} beats")
    return "\n".join(lines)


def generate(target, verbose):
    for builder in CASE_BUILDERS:
        case = builder()
        result, sizes, alternate = write_case(case, target / case.name)
        if verbose:
            print(summary(case, result, sizes, alternate))


def main():
    parser = argparse.ArgumentParser(description="Write the case files of tests/cases from the reference model.")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR, help="folder of the case folders")
    parser.add_argument("--check", action="store_true", help="regenerate in a scratch folder and compare")
    parser.add_argument("--verbose", action="store_true", help="print each window's outcome")
    arguments = parser.parse_args()

    started = time.monotonic()
    if not arguments.check:
        generate(arguments.out, arguments.verbose)
        print(f"cases written to {arguments.out} in {time.monotonic() - started:.1f} s")
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        generate(pathlib.Path(scratch), arguments.verbose)
        stale = []
        for builder in CASE_BUILDERS:
            name = builder.__name__[:-len("_case")]
            fresh = pathlib.Path(scratch) / name
            for path in sorted(fresh.iterdir()):
                committed = arguments.out / name / path.name
                if not committed.exists() or not filecmp.cmp(path, committed, shallow=False):
                    stale.append(str(committed))
    for path in stale:
        print(f"stale: {path}")
    print(f"{'FAIL' if stale else 'PASS'}: {len(stale)} stale case files, {time.monotonic() - started:.1f} s")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
