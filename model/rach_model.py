import numpy as np

# SIZES
SEQ_COUNT = 3
SEQ_TAPS = 41
OFFSETS = 8
STEPS = 128
LAGS = STEPS * OFFSETS
WINDOW_BEATS = 320
WINDOW_SAMPLES = 4 * WINDOW_BEATS
ENERGY_SHIFT = 11
EXCLUDED_LAGS = 17
NOISE_DIVISOR = SEQ_COUNT * LAGS - EXCLUDED_LAGS
MAX_PEAKS = 4
LAG_ENGINES = 6

# SYNCH SEQUENCES
TS0 = "01001011011111111001100110101010001111000"
TS1 = "01010100111110001000011000101111001001101"
TS2 = "11101111001001110101011000001101101110111"
RESET_SEQUENCES = (TS0, TS1, TS2)

# REGISTER MAP
REG_ID = 0x000
REG_CONFIG = 0x004
REG_THRESH_FACTOR = 0x010
REG_TA_REF = 0x014
REG_SEQ_LO = (0x020, 0x028, 0x030)
REG_SEQ_HI = (0x024, 0x02C, 0x034)
REG_SEQ_COMMIT = 0x038
REG_STATUS = 0x040
REG_WINDOWS = 0x044
REG_BAD_WINDOWS = 0x048
REG_ACT_SEQ_LO = (0x060, 0x068, 0x070)
REG_ACT_SEQ_HI = (0x064, 0x06C, 0x074)
ID_VALUE = 0x52414348
THRESH_FACTOR_RESET = 0x080
TA_REF_RESET = 0


# SEQUENCES
def sequence_signs(text):
    return np.array([1 - 2 * int(bit) for bit in text], dtype=np.int64)


def sequence_registers(text):
    bits = [int(bit) for bit in text]
    low = sum(bit << i for i, bit in enumerate(bits[:32]))
    high = sum(bit << i for i, bit in enumerate(bits[32:]))
    return low, high


def sequence_from_registers(low, high):
    value = (low & 0xFFFFFFFF) | ((high & 0x1FF) << 32)
    return "".join(str((value >> i) & 1) for i in range(SEQ_TAPS))


def seq_coef(sequences):
    value = 0
    for q, text in enumerate(sequences):
        for i, bit in enumerate(text):
            value |= int(bit) << (SEQ_TAPS * q + i)
    return value


# BEATS AND SAMPLES
def pack_beat(samples):
    value = 0
    for s, (inphase, quadrature) in enumerate(samples):
        value |= ((int(inphase) & 0xFFFF) | ((int(quadrature) & 0xFFFF) << 16)) << (32 * s)
    return value


def unpack_beat(tdata):
    samples = []
    for s in range(4):
        word = (tdata >> (32 * s)) & 0xFFFFFFFF
        inphase = word & 0xFFFF
        quadrature = word >> 16
        samples.append((inphase - ((inphase & 0x8000) << 1), quadrature - ((quadrature & 0x8000) << 1)))
    return samples


def beats_from_samples(inphase, quadrature):
    count = len(inphase) // 4
    return [pack_beat(zip(inphase[4 * b:4 * b + 4], quadrature[4 * b:4 * b + 4])) for b in range(count)]


def samples_from_beats(beats):
    inphase = np.zeros(4 * len(beats), dtype=np.int64)
    quadrature = np.zeros(4 * len(beats), dtype=np.int64)
    for b, tdata in enumerate(beats):
        for s, (i_part, q_part) in enumerate(unpack_beat(tdata)):
            inphase[4 * b + s] = i_part
            quadrature[4 * b + s] = q_part
    return inphase, quadrature


# CORRELATION
def derotate(inphase, quadrature):
    phase = (np.arange(len(inphase)) >> 2) & 3
    rot_i = np.select([phase == 0, phase == 1, phase == 2], [inphase, quadrature, -inphase], -quadrature)
    rot_q = np.select([phase == 0, phase == 1, phase == 2], [quadrature, -inphase, -quadrature], inphase)
    return rot_i, rot_q


def correlations(beats, sequences=RESET_SEQUENCES):
    """Complex correlation sums, two arrays [sequence][lag] of the 22-bit I and Q parts."""
    rot_i, rot_q = derotate(*samples_from_beats(beats))
    sum_i = np.zeros((SEQ_COUNT, LAGS), dtype=np.int64)
    sum_q = np.zeros((SEQ_COUNT, LAGS), dtype=np.int64)
    for q, text in enumerate(sequences):
        for i, sign in enumerate(sequence_signs(text)):
            sum_i[q] += sign * rot_i[4 * i:4 * i + LAGS]
            sum_q[q] += sign * rot_q[4 * i:4 * i + LAGS]
    return sum_i, sum_q


def antenna_energies(beats, sequences=RESET_SEQUENCES):
    sum_i, sum_q = correlations(beats, sequences)
    return (sum_i * sum_i + sum_q * sum_q) >> ENERGY_SHIFT


def chain_sums(energies):
    """Pair sums and the 33-bit combined energy from the energies of antennas 0 to 3."""
    south = energies[0] + energies[1]
    north = energies[2] + energies[3]
    return south, north, south + north


def lane_words(energies, lag_engines=LAG_ENGINES):
    """Lane values of every cycle of a search in output order, step by step."""
    step_cycles = -(-OFFSETS * SEQ_COUNT // lag_engines)
    cycles = []
    for step in range(STEPS):
        for cycle in range(step_cycles):
            lanes = []
            for lane in range(lag_engines):
                index = cycle * lag_engines + lane
                if index < OFFSETS * SEQ_COUNT:
                    lanes.append(int(energies[index % SEQ_COUNT][OFFSETS * step + index // SEQ_COUNT]))
                else:
                    lanes.append(0)
            cycles.append(lanes)
    return cycles


# FLOAT16 ENERGY CODES
def float_code(value):
    value = int(value)
    if value < 2048:
        return value
    top = value.bit_length() - 1
    return (top - 10) * 2048 + (value >> (top - 11)) - 2048


def float_expand(code):
    code = int(code)
    exponent = code >> 11
    mantissa = code & 2047
    if exponent == 0:
        return mantissa
    return (2048 + mantissa) << (exponent - 1)


def float_codes(values):
    values = np.asarray(values, dtype=np.int64)
    top = np.frexp(values.astype(np.float64))[1].astype(np.int64) - 1
    shift = np.maximum(top - 11, 0)
    normal = (top - 10) * 2048 + (values >> shift) - 2048
    return np.where(values < 2048, values, normal)


def float_expands(codes):
    codes = np.asarray(codes, dtype=np.int64)
    exponent = codes >> 11
    mantissa = codes & 2047
    return np.where(exponent == 0, mantissa, (2048 + mantissa) << np.maximum(exponent - 1, 0))


# CFAR AND PEAKS
def strongest_entry(combined):
    # Arrival order is lag ascending, then sequence, so the first maximum of the transposed array wins a tie.
    flat = int(np.argmax(combined.T))
    return flat % SEQ_COUNT, flat // SEQ_COUNT


def exclusion_start(lag):
    return max(0, min(lag - 8, LAGS - EXCLUDED_LAGS))


def neighbour_mask(codes):
    rising = np.ones(codes.shape, dtype=bool)
    holding = np.ones(codes.shape, dtype=bool)
    rising[:, 1:] = codes[:, 1:] > codes[:, :-1]
    holding[:, :-1] = codes[:, :-1] >= codes[:, 1:]
    return rising & holding


def quarter_offset(codes_of_sequence, lag):
    if lag == 0 or lag == LAGS - 1:
        return 0
    left = float_expand(codes_of_sequence[lag - 1])
    center = float_expand(codes_of_sequence[lag])
    right = float_expand(codes_of_sequence[lag + 1])
    curvature = 2 * center - left - right
    slope = right - left
    if 4 * abs(slope) < curvature:
        step = 0
    elif 4 * abs(slope) < 3 * curvature:
        step = 1
    else:
        step = 2
    return step if slope >= 0 else -step


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def search(combined, mask=7, thresh_factor=THRESH_FACTOR_RESET, ta_ref=TA_REF_RESET):
    """CFAR and peak scan of one window's combined energies [sequence][lag]."""
    combined = np.asarray(combined, dtype=np.int64)
    codes = float_codes(combined)
    total = int(combined.sum())
    sequence, lag = strongest_entry(combined)
    start = exclusion_start(lag)
    excluded = int(float_expands(codes[sequence, start:start + EXCLUDED_LAGS]).sum())
    noise = (total - excluded) // NOISE_DIVISOR
    threshold = (noise * (thresh_factor & 0xFFF)) >> 4

    enabled = np.array([(mask >> q) & 1 for q in range(SEQ_COUNT)], dtype=bool)[:, None]
    candidates = enabled & (float_expands(codes) > threshold) & neighbour_mask(codes)
    found = [(-int(codes[q, l]), int(q), int(l)) for q, l in zip(*np.nonzero(candidates))]
    found.sort()

    peaks = []
    for negative_code, q, l in found[:MAX_PEAKS]:
        offset = quarter_offset(codes[q], l)
        advance = (4 * l + offset - signed16(ta_ref)) & 0xFFFF
        peaks.append({"sequence": q, "lag": l, "code": -negative_code, "offset": offset,
                      "advance": advance})
    return {"codes": codes, "total": total, "strongest": (sequence, lag), "excluded": excluded,
            "noise": noise, "threshold": threshold, "candidates": len(found), "peaks": peaks}


# RESULT BEATS
def result_beat(tag, count=0, index=0, bad=0, sequence=0, advance=0, code=0, noise=0, window=0):
    tag, count, index, bad, sequence, advance, code, noise, window = (
        int(field) for field in (tag, count, index, bad, sequence, advance, code, noise, window))
    return ((tag & 0xFFFFFFFF) | (count & 7) << 32 | (index & 3) << 35 | (bad & 1) << 37
            | (sequence & 3) << 38 | (advance & 0xFFFF) << 40 | (code & 0xFFFF) << 56
            | (noise & 0x1FFFFFFFF) << 72 | (window & 0xFFFF) << 112)


def decode_result(beat):
    return {"tag": beat & 0xFFFFFFFF, "count": (beat >> 32) & 7, "index": (beat >> 35) & 3,
            "bad": (beat >> 37) & 1, "sequence": (beat >> 38) & 3, "advance": (beat >> 40) & 0xFFFF,
            "code": (beat >> 56) & 0xFFFF, "noise": (beat >> 72) & 0x1FFFFFFFF,
            "reserved": (beat >> 105) & 0x7F, "window": (beat >> 112) & 0xFFFF}


def window_results(tag, window, outcome=None):
    """Result beats of one window; outcome is a search() result, or None for a skipped bad window."""
    if outcome is None:
        return [result_beat(tag, bad=1, window=window)]
    peaks = outcome["peaks"]
    if not peaks:
        return [result_beat(tag, noise=outcome["noise"], window=window)]
    return [result_beat(tag, len(peaks), index, 0, peak["sequence"], peak["advance"], peak["code"],
                        outcome["noise"], window) for index, peak in enumerate(peaks)]


def search_antennas(antenna_beats, mask=7, thresh_factor=THRESH_FACTOR_RESET, ta_ref=TA_REF_RESET,
                    sequences=RESET_SEQUENCES):
    """Search of one good window given the 320 beats of each antenna."""
    energies = [antenna_energies(beats, sequences) for beats in antenna_beats]
    return search(chain_sums(energies)[2], mask, thresh_factor, ta_ref)


# DESCRIPTORS
def descriptor(tag, mask=7):
    return (tag & 0xFFFFFFFF) | (mask & 7) << 32


def descriptor_fields(value):
    return value & 0xFFFFFFFF, (value >> 32) & 7


# WINDOW WRITER
class Turn:
    """One bank turn of an antenna: a written window, good or bad, or a turn used while dropping."""

    def __init__(self, good, beats, reason):
        self.good = good
        self.beats = beats
        self.reason = reason

    def __repr__(self):
        return f"Turn({self.reason}, {len(self.beats)} beats)"


class WindowWriter:
    def __init__(self):
        self.beats = []
        self.dropping = False
        self.dropped = 0
        self.dropped_turns = 0
        self.tail_beats = None                  # length of the piece that completes a window closed early
        self.tails = 0

    def feed(self, tdata, tlast):
        """Take one accepted beat; returns the Turn it closes, or None."""
        if self.dropping:
            self.dropped += 1
            turn = None
            if self.dropped == WINDOW_BEATS:
                self.dropped = 0
                self.dropped_turns += 1
                turn = Turn(False, [], "dropped")
            if tlast:
                self.dropping = False
                self.dropped = 0
            return turn

        self.beats.append(tdata)
        if not tlast and len(self.beats) < WINDOW_BEATS:
            return None
        beats = self.beats
        self.beats = []
        tail_beats = self.tail_beats
        self.tail_beats = None

        # A piece whose tlast brings the window closed early to 320 beats is its tail and uses no turn
        if tlast and len(beats) == tail_beats:
            self.tails += 1
            return None
        if tlast:
            good = len(beats) == WINDOW_BEATS
            if not good:
                self.tail_beats = WINDOW_BEATS - len(beats)
            return Turn(good, beats, "good" if good else "early")
        self.dropping = True
        self.dropped = 0
        return Turn(False, beats, "missing")


def antenna_turns(stream):
    """Bank turns of one antenna from its beats, a list of (tlast, tdata)."""
    writer = WindowWriter()
    turns = []
    for tlast, tdata in stream:
        turn = writer.feed(tdata, tlast)
        if turn is not None:
            turns.append(turn)
    return turns


# REGISTER FILE
class Registers:
    def __init__(self):
        self.thresh_factor = THRESH_FACTOR_RESET
        self.ta_ref = TA_REF_RESET
        self.shadow = [list(sequence_registers(text)) for text in RESET_SEQUENCES]
        self.active = [list(pair) for pair in self.shadow]
        self.commit_pending = 0
        self.status = 0
        self.windows = 0
        self.bad_windows = 0

    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == REG_THRESH_FACTOR:
            self.thresh_factor = data & 0xFFF
        elif address == REG_TA_REF:
            self.ta_ref = data & 0xFFFF
        elif address in REG_SEQ_LO:
            self.shadow[REG_SEQ_LO.index(address)][0] = data
        elif address in REG_SEQ_HI:
            self.shadow[REG_SEQ_HI.index(address)][1] = data & 0x1FF
        elif address == REG_SEQ_COMMIT:
            self.commit_pending |= data & 1
        elif address == REG_STATUS:
            self.status &= ~data & 0xF

    def read(self, address):
        address &= 0xFFC
        values = {REG_ID: ID_VALUE, REG_CONFIG: LAG_ENGINES, REG_THRESH_FACTOR: self.thresh_factor,
                  REG_TA_REF: self.ta_ref, REG_SEQ_COMMIT: self.commit_pending, REG_STATUS: self.status,
                  REG_WINDOWS: self.windows & 0xFFFFFFFF, REG_BAD_WINDOWS: self.bad_windows & 0xFFFFFFFF}
        for q in range(SEQ_COUNT):
            values[REG_SEQ_LO[q]], values[REG_SEQ_HI[q]] = self.shadow[q]
            values[REG_ACT_SEQ_LO[q]], values[REG_ACT_SEQ_HI[q]] = self.active[q]
        return values.get(address, 0)

    def search_start(self):
        if self.commit_pending:
            self.active = [list(pair) for pair in self.shadow]
            self.commit_pending = 0
        self.windows += 1

    def active_sequences(self):
        return tuple(sequence_from_registers(low, high) for low, high in self.active)


# WHOLE BLOCK
def run_block(streams, descriptors, writes=()):
    """Expected result beats of the block for four antenna streams of (tlast, tdata), descriptors and
    register writes made before traffic. Returns the beats and one record per window taken."""
    registers = Registers()
    for address, data in writes:
        registers.write(address, data)

    turns = [antenna_turns(stream) for stream in streams]
    for antenna, antenna_list in enumerate(turns):
        if any(not turn.good for turn in antenna_list):
            registers.status |= 1 << antenna

    count = min([len(descriptors)] + [len(antenna_list) for antenna_list in turns])
    beats = []
    records = []
    for window in range(count):
        tag, mask = descriptor_fields(descriptors[window])
        window_turns = [antenna_list[window] for antenna_list in turns]
        if all(turn.good for turn in window_turns):
            registers.search_start()
            outcome = search_antennas([turn.beats for turn in window_turns], mask, registers.thresh_factor,
                                      registers.ta_ref, registers.active_sequences())
        else:
            registers.bad_windows += 1
            outcome = None
        produced = window_results(tag, window & 0xFFFF, outcome)
        beats.extend(produced)
        records.append({"window": window, "tag": tag, "mask": mask, "outcome": outcome,
                        "turns": [turn.reason for turn in window_turns], "beats": produced})
    return {"beats": beats, "windows": records, "registers": registers,
            "turns": [len(antenna_list) for antenna_list in turns]}


# BURSTS AND NOISE
QUARTER_TURNS = (1, 1j, -1, -1j)


def burst_symbols(text, amplitude):
    """Complex symbol values of a burst after the differential encoding of the GMSK modulator."""
    previous = 0
    phase = 0
    symbols = []
    for bit in text:
        bit = int(bit)
        phase = (phase + 1 - 2 * (bit ^ previous)) % 4
        previous = bit
        symbols.append(amplitude * QUARTER_TURNS[phase])
    return symbols


def burst_signal(text, lag, amplitude, length=WINDOW_SAMPLES):
    """Complex samples of one burst: each symbol held for four samples from sample lag on."""
    signal = np.zeros(length, dtype=np.complex128)
    for i, value in enumerate(burst_symbols(text, amplitude)):
        start = lag + 4 * i
        if start < length:
            signal[start:min(start + 4, length)] = value
    return signal


def midway_signal(text, lag, amplitude, length=WINDOW_SAMPLES):
    """Burst half a sample after lag, the mean of the bursts at lag and lag + 1."""
    return (burst_signal(text, lag, amplitude, length) + burst_signal(text, lag + 1, amplitude, length)) / 2


def saturate(values):
    return np.clip(values, -32768, 32767).astype(np.int64)


def to_integer(signal):
    return saturate(np.floor(signal.real + 0.5)), saturate(np.floor(signal.imag + 0.5))


def window_beats(signals, noise_i=None, noise_q=None):
    """Beats of one window: each burst signal rounded and clipped, added to integer noise, then saturated."""
    total_i = np.zeros(WINDOW_SAMPLES, dtype=np.int64)
    total_q = np.zeros(WINDOW_SAMPLES, dtype=np.int64)
    for signal in signals:
        part_i, part_q = to_integer(signal)
        total_i += part_i
        total_q += part_q
    if noise_i is not None:
        total_i += noise_i
        total_q += noise_q
    return beats_from_samples(saturate(total_i), saturate(total_q))


def gaussian_noise(generator, sigma, length=WINDOW_SAMPLES):
    noise_i = np.floor(generator.normal(0.0, sigma, length) + 0.5).astype(np.int64)
    noise_q = np.floor(generator.normal(0.0, sigma, length) + 0.5).astype(np.int64)
    return saturate(noise_i), saturate(noise_q)


def window_stream(beats, tlast_at=None):
    """(tlast, tdata) pairs of one window; tlast on its last beat unless tlast_at says another index or -1."""
    last = len(beats) - 1 if tlast_at is None else tlast_at
    return [(int(k == last), tdata) for k, tdata in enumerate(beats)]


# CASE FILES
def read_hex(path):
    return [int(line, 16) for line in open(path).read().split()]


def load_case(folder):
    """Contents of one case folder of tests/cases as written by gen_cases.py."""
    folder = str(folder)
    case = {"streams": [[(word >> 128 & 1, word & ((1 << 128) - 1)) for word in read_hex(f"{folder}/ant{a}.hex")]
                        for a in range(4)],
            "descriptors": read_hex(f"{folder}/desc.hex"),
            "expected": read_hex(f"{folder}/expect.hex"),
            "writes": [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(f"{folder}/regs.hex")],
            "sizes": read_hex(f"{folder}/sizes.hex")}
    try:
        case["alternate"] = read_hex(f"{folder}/expect_alt.hex")
    except FileNotFoundError:
        case["alternate"] = None
    return case
