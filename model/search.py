"""Bit-exact model of the Moers-DMS sample path, correlator, sorter, capture and dwell."""

# sample path
FE_W = 12
SAMPLE_W = 16
WINDOW_W = 8
GAIN_CODES = 32
GAIN_RESET = 16
PEAK_TARGET = 16384
BLOCK_WRAP = 1 << 14

# search
CODES = 32
CHIPS = 64
SEGMENT = 8
WINDOW = 2 * CHIPS - 1
PAIRS = CODES * CHIPS // SEGMENT
MAG_SHIFT = 4
ENTRIES = 8
HALF = CODES // 2

# capture and dwell
CAPTURE_WORDS = 256
SUBFRAME_WRAP = 1 << 14
SEARCH_LEN_DEFAULT = 12800
SUBFRAME_LEN_DEFAULT = 12800
CAP_OFFSET_DEFAULT = 11744
MAX_CELLS_DEFAULT = 8


def saturate(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# AGC

def gain_times_four(code):
    """Gain of a 5-bit code times four: (4 + m) * 2**e, e = code[4:2], m = code[1:0]."""
    return (4 + (code & 3)) << (code >> 2)


def agc_scale(x, code):
    """One 12-bit component scaled to the 16-bit crossing-buffer word (floor, saturated)."""
    return saturate((x * gain_times_four(code)) >> 2, SAMPLE_W)


def agc_select(peak):
    """Largest gain code that keeps the block peak at or below PEAK_TARGET."""
    best = 0
    for code in range(GAIN_CODES):
        if peak * gain_times_four(code) <= 4 * PEAK_TARGET:
            best = code
    return best


class Agc:
    """Block AGC, one call per valid sample, registers taken as static."""

    def __init__(self):
        self.gain = GAIN_RESET
        self.count = 0
        self.peak = 0

    def step(self, i, q, block=12800, fixed=False, fixed_gain=0, hold=False):
        if fixed and not hold:
            self.gain = fixed_gain
        word = (agc_scale(i, self.gain), agc_scale(q, self.gain))
        if hold:
            self.count = 0
            self.peak = 0
            return word
        level = max(self.peak, abs(i), abs(q))
        if self.count == (block - 1) % BLOCK_WRAP:
            if not fixed:
                self.gain = agc_select(level)
            self.count = 0
            self.peak = 0
        else:
            self.count += 1
            self.peak = level
        return word


def agc_run(samples, block=12800, fixed=False, fixed_gain=0, hold=None):
    """Words and the gain applied to each sample; hold is a list of flags or None."""
    agc = Agc()
    words = []
    gains = []
    for index, (i, q) in enumerate(samples):
        held = bool(hold[index]) if hold is not None else False
        if fixed and not held:
            gains.append(fixed_gain)
        else:
            gains.append(agc.gain)
        words.append(agc.step(i, q, block, fixed, fixed_gain, held))
    return words, gains


def pack_word(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_word(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


# correlator

def window_round(component):
    """16-bit word component to the 8-bit window: round half up, saturate."""
    return saturate((component + 128) >> 8, WINDOW_W)


def window_sample(word):
    i, q = unpack_word(word)
    return window_round(i), window_round(q)


def chip_product(i, q, chip, bit):
    """Window sample times the conjugate of (1 - 2 bit) * j**chip."""
    turn = chip & 3
    if turn == 0:
        re, im = i, q
    elif turn == 1:
        re, im = q, -i
    elif turn == 2:
        re, im = -i, -q
    else:
        re, im = -q, i
    if bit:
        return -re, -im
    return re, im


def code_bits(code_words):
    """Two 32-bit SYNC_CODE words of one code to 64 chip bits."""
    low, high = code_words
    return [((low if chip < 32 else high) >> (chip & 31)) & 1 for chip in range(CHIPS)]


def correlation(window, bits, lag):
    re = 0
    im = 0
    for chip in range(CHIPS):
        i, q = window[lag + 2 * chip]
        a, b = chip_product(i, q, chip, bits[chip])
        re += a
        im += b
    return re, im


def magnitude(re, im):
    return (re * re + im * im) >> MAG_SHIFT


def correlate(window, codes):
    """Magnitudes [lag][code] for every complete lag of a list of window samples.

    codes holds 32 pairs of SYNC_CODE words. Lag n uses samples n .. n + 126.
    """
    bits = [code_bits(words) for words in codes]
    lags = len(window) - WINDOW + 1
    turned = []
    for i, q in window:
        turned.append(((i, q), (q, -i), (-i, -q), (-q, i)))
    result = []
    for lag in range(max(lags, 0)):
        row = []
        for code in range(CODES):
            re = 0
            im = 0
            chips = bits[code]
            for chip in range(CHIPS):
                a, b = turned[lag + 2 * chip][chip & 3]
                if chips[chip]:
                    re -= a
                    im -= b
                else:
                    re += a
                    im += b
            row.append(magnitude(re, im))
        result.append(row)
    return result


def lane_schedule(lanes):
    """(cycle, lane) of every (code, segment) pair; pairs go in segment order."""
    return [(pair // lanes, pair % lanes) for pair in range(PAIRS)]


def sample_cycles(lanes):
    return -(-PAIRS // lanes)


# sorter

def ranks_ahead(a, b):
    """Entry a = (mag, lag, code) stands ahead of b: larger magnitude, then lower code."""
    return a[0] > b[0] or (a[0] == b[0] and a[2] < b[2])


def sorter_best(results):
    """Closed form: each code at its best lag (earliest on a tie), top eight codes."""
    best = {}
    for lag, code, mag in results:
        if code not in best or mag > best[code][0]:
            best[code] = (mag, lag)
    entries = [(mag, lag, code) for code, (mag, lag) in best.items()]
    entries.sort(key=lambda entry: (-entry[0], entry[2]))
    return entries[:ENTRIES]


class InsertionList:
    """One insertion unit as the hardware does it, one result a call."""

    def __init__(self):
        self.entries = []

    def insert(self, entry):
        mag, lag, code = entry
        hit = None
        for index, old in enumerate(self.entries):
            if old[2] == code:
                hit = index
        if hit is not None:
            if mag <= self.entries[hit][0]:
                return
            del self.entries[hit]
        position = 0
        while position < len(self.entries) and ranks_ahead(self.entries[position], entry):
            position += 1
        if position >= ENTRIES:
            return
        self.entries.insert(position, entry)
        del self.entries[ENTRIES:]


def sorter_hardware(results):
    """Two insertion units (codes 0-15 and 16-31), then B merged into A."""
    units = (InsertionList(), InsertionList())
    for lag, code, mag in results:
        units[code // HALF].insert((mag, lag, code))
    for entry in units[1].entries:
        units[0].insert(entry)
    return list(units[0].entries)


def search_results(mags):
    """Results in the order the correlator hands them over: lag, then code."""
    for lag, row in enumerate(mags):
        for code, mag in enumerate(row):
            yield lag, code, mag


def count_cells(entries, detect=0, max_cells=MAX_CELLS_DEFAULT):
    found = sum(1 for mag, _, _ in entries if mag >= detect)
    return min(found, max_cells, ENTRIES)


def midamble_codes(entries, cells, mid_k):
    """Basic midamble code m = 4g + k(g) for each cell slot; mid_k holds 32 values."""
    return [4 * code + mid_k[code] for _, _, code in entries[:cells]]


def mid_k_from_registers(k0, k1):
    return [((k0 if g < HALF else k1) >> (2 * (g % HALF))) & 3 for g in range(CODES)]


# capture and dwell

def searched_samples(search_len):
    return search_len + WINDOW - 1 if search_len > 0 else WINDOW - 1


def capture_start(search_len, lag, cap_offset=CAP_OFFSET_DEFAULT,
                  subframe_len=SUBFRAME_LEN_DEFAULT):
    """Index of the first captured sample, counted from the first searched sample."""
    period = subframe_len if subframe_len else SUBFRAME_WRAP
    first = searched_samples(search_len)
    target = (lag + cap_offset) % period
    return first + (target - first) % period


def dwell_plan(search_len, entries, detect=0, max_cells=MAX_CELLS_DEFAULT,
               cap_offset=CAP_OFFSET_DEFAULT, subframe_len=SUBFRAME_LEN_DEFAULT):
    """Fate of the samples after the flush: searched, then skipped, then captured."""
    cells = count_cells(entries, detect, max_cells)
    searched = searched_samples(search_len)
    plan = {"cells": cells, "searched": range(0, searched), "capture": None}
    if cells:
        start = capture_start(search_len, entries[0][1], cap_offset, subframe_len)
        plan["capture"] = range(start, start + CAPTURE_WORDS)
        plan["phase"] = entries[0][1] & 1
    return plan


def search(words, codes, search_len):
    """Sorter entries and magnitudes for the words of one search."""
    window = [window_sample(word) for word in words[:searched_samples(search_len)]]
    mags = correlate(window, codes)
    return sorter_best(search_results(mags)), mags


def entry_words(entries):
    """ENTRY_i_A and ENTRY_i_B register values, strongest first, invalid entries zero."""
    words = []
    for index in range(ENTRIES):
        if index < len(entries):
            mag, lag, code = entries[index]
            words.append((1 << 31) | (code << 24) | lag)
            words.append(mag)
        else:
            words.extend((0, 0))
    return words


def result_word(count, cells, error, aborted, overflow, gain, bank, pruned=0):
    return ((count & 0xFF) | (cells << 8) | (error << 12) | (aborted << 13)
            | (overflow << 14) | (gain << 15) | (bank << 20) | (pruned << 21))
