"""Dwell-level model of Moers-DMS: front-end samples in, the ring reads that follow out."""

import cmath
import math
import pathlib
import sys
from dataclasses import dataclass, field

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import est  # noqa: E402
import ring  # noqa: E402
import search  # noqa: E402

FULL = 0xFFFFFFFF
FE_MAX = (1 << (search.FE_W - 1)) - 1


@dataclass
class Settings:
    """Core and sample register values of one dwell."""
    search_len: int = 300
    subframe_len: int = 700
    cap_offset: int = 0
    passes: int = 4
    max_cells: int = 8
    prune: int = 0
    detect: int = 0
    mid_k: list = field(default_factory=lambda: [0] * search.CODES)
    agc_block: int = 256
    agc_fixed: bool = True
    gain: int = 8

    def writes(self):
        """Ring writes that set every register of the dwell."""
        k0 = sum((self.mid_k[g] & 3) << (2 * g) for g in range(search.HALF))
        k1 = sum((self.mid_k[search.HALF + g] & 3) << (2 * g) for g in range(search.HALF))
        fixed = (self.gain << 1) | 1 if self.agc_fixed else 0
        names = [
            ("SEARCH_LEN", self.search_len),
            ("SUBFRAME_LEN", self.subframe_len),
            ("CAP_OFFSET", self.cap_offset),
            ("EST_CTRL", (self.max_cells << 4) | self.passes),
            ("PRUNE", self.prune),
            ("DETECT", self.detect),
            ("MID_K0", k0),
            ("MID_K1", k1),
            ("AGC_BLOCK", self.agc_block),
            ("AGC_FIXED", fixed),
        ]
        return [(ring.BY_NAME[name].addr, value) for name, value in names]


@dataclass
class Cell:
    """One co-channel cell: its SYNC-DL code, where its DwPTS starts and its channel."""
    code: int
    lag: int
    amplitude: float
    turn: int
    taps: list


# Codes

def random_sync_codes(rng):
    """Random binary SYNC-DL codes, two 32-bit words each, standing in for the standard's."""
    return [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(search.CODES)]


def random_mid_codes(rng):
    """Random binary basic midamble codes of 128 chips."""
    return [[rng.getrandbits(1) for _ in range(est.N)] for _ in range(est.MID_CODES)]


def code_writes(sync_codes, mid_codes, basic_codes):
    """Ring writes of every SYNC-DL code and of the basic midamble codes listed."""
    writes = []
    base = ring.BY_NAME["SYNC_CODE"].addr
    for g, (low, high) in enumerate(sync_codes):
        writes.append((base + 2 * g, low))
        writes.append((base + 2 * g + 1, high))
    base = ring.BY_NAME["MID_CODE"].addr
    for m in sorted(set(basic_codes)):
        for address, data in est.code_ring_words([mid_codes[m]])[:4]:
            writes.append((base + 4 * m + address, data))
    return writes


def code_store(mid_codes, basic_codes):
    """u_codes as the ring leaves it: the loaded codes, zero elsewhere."""
    loaded = [bits if m in set(basic_codes) else [0] * est.N for m, bits in enumerate(mid_codes)]
    return est.code_store(loaded)


# Front-end signal

def random_taps(rng, scale):
    """Sixteen taps with a falling power profile."""
    taps = []
    for index in range(est.TAPS):
        size = scale * math.exp(-index / 4.0) * rng.uniform(0.3, 1.0)
        taps.append(cmath.rect(size, rng.uniform(0.0, 2.0 * math.pi)))
    return taps


def noise(count, sigma, rng):
    return [complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma)) for _ in range(count)]


def add_dwpts(signal, cell, sync_codes):
    """The cell's SYNC-DL code from its lag on, rotated by j each chip.

    Each chip is put on its first sample only, so that the two half-chip lags of a cell
    differ and the strongest lag is exactly the cell's.
    """
    bits = search.code_bits(sync_codes[cell.code])
    for chip in range(search.CHIPS):
        value = cell.amplitude * (1 - 2 * bits[chip]) * 1j ** (chip + cell.turn)
        index = cell.lag + 2 * chip
        if 0 <= index < len(signal):
            signal[index] += value


def add_midambles(signal, start, cells, mid_codes, settings):
    """Every cell's midamble through its channel, cyclic over the 256 captured samples."""
    for cell in cells:
        bits = mid_codes[4 * cell.code + settings.mid_k[cell.code]]
        for chip in range(est.N):
            value = 0j
            for tap, weight in enumerate(cell.taps):
                value += weight * (1 - 2 * bits[(chip - tap) % est.N])
            value *= 1j ** chip
            for half in range(2):
                index = start + 2 * chip + half
                if index < len(signal):
                    signal[index] += value


def quantize(signal):
    """12-bit I and Q of the front end."""
    samples = []
    for value in signal:
        i = max(-FE_MAX - 1, min(FE_MAX, round(value.real)))
        q = max(-FE_MAX - 1, min(FE_MAX, round(value.imag)))
        samples.append((i, q))
    return samples


def sample_words(samples):
    """Front-end samples as the testbench's source takes them, {I[11:0], Q[11:0]}."""
    return [((i & 0xFFF) << 12) | (q & 0xFFF) for i, q in samples]


# Dwell

@dataclass
class Dwell:
    """Outcome of one dwell and the ring reads that must follow it."""
    entries: list
    cells: int
    capture: range
    phase: int
    gain: int
    estimate: dict
    reads: list


def capture_tail(settings):
    """Samples that a dwell of these settings can need beyond its search."""
    period = settings.subframe_len or search.SUBFRAME_WRAP
    return period + search.CAPTURE_WORDS


def search_words(samples, settings, pre=0):
    """Crossing-buffer words of the dwell's samples, and the gain of the search.

    pre samples go ahead of the dwell with the AGC free, and the dwell's own are
    scaled with the gain held.
    """
    hold = [False] * pre + [True] * (len(samples) - pre)
    words, gains = search.agc_run(samples, block=settings.agc_block, fixed=settings.agc_fixed,
                                  fixed_gain=settings.gain, hold=hold)
    packed = [search.pack_word(i, q) for i, q in words[pre:]]
    gain = gains[pre] if len(samples) > pre else 0
    return packed, gain


def run_dwell(samples, settings, sync_codes, mid_codes, basic_codes, count, bank, pre=0,
              every_slot=True):
    """Model one dwell that ends normally.

    samples holds the pre samples and then the dwell's, from the first one after the
    flush. count is the dwell count that RESULT will show and bank the bank it uses.
    Without every_slot, only the responses of the estimated cells are read.
    """
    words, gain = search_words(samples, settings, pre)
    entries, _ = search.search(words, sync_codes, settings.search_len)
    plan = search.dwell_plan(settings.search_len, entries, settings.detect, settings.max_cells,
                             settings.cap_offset, settings.subframe_len)
    cells = plan["cells"]
    estimate = {"resp": [0] * (est.SLOTS * est.TAPS), "pruned": 0}
    capture = plan["capture"] or range(0)
    phase = plan.get("phase", 0)
    if cells:
        if capture.stop > len(words):
            raise ValueError(f"the dwell needs {capture.stop} samples, it has {len(words)}")
        codes = search.midamble_codes(entries, cells, settings.mid_k)
        estimate = est.estimate([words[index] for index in capture], codes, phase,
                                passes=settings.passes, prune=settings.prune,
                                code_words=code_store(mid_codes, basic_codes), cells=cells)

    reads = []
    result = search.result_word(count, cells, 0, 0, 0, gain, bank, estimate["pruned"])
    reads.append((ring.BY_NAME["RESULT"].addr, result, (1 << 29) - 1))
    for index, word in enumerate(search.entry_words(entries)):
        reads.append((ring.BY_NAME["ENTRY"].addr + index, word, FULL))
    if cells:
        for slot in range(est.SLOTS if every_slot else cells):
            for tap in range(est.TAPS):
                address = ring.response_address(bank, slot, tap)
                reads.append((address, estimate["resp"][est.TAPS * slot + tap], FULL))
    return Dwell(entries, cells, capture, phase, gain, estimate, reads)


def aborted_reads(count, bank_of_last_handover, gain=None):
    """RESULT after an abort: aborted and error set, no cells, the bank unchanged."""
    result = search.result_word(count, 0, 1, 1, 0, gain or 0, bank_of_last_handover)
    mask = (1 << 21) - 1
    if gain is None:
        mask &= ~(0x1F << 15)
    return [(ring.BY_NAME["RESULT"].addr, result, mask)]


def place_cells(rng, settings, codes, strongest_lag, count, amplitude, spread, tap_scale):
    """Cells with distinct codes; the first is the strongest and sits at strongest_lag."""
    cells = []
    lags = [strongest_lag]
    while len(lags) < count:
        lag = rng.randrange(0, settings.search_len)
        if all(abs(lag - other) > 8 for other in lags):
            lags.append(lag)
    for index, code in enumerate(codes[:count]):
        level = amplitude * (spread ** index)
        cells.append(Cell(code, lags[index], level, rng.randrange(4),
                          random_taps(rng, tap_scale * (spread ** index))))
    return cells


def build_dwell(rng, settings, cells, sync_codes, mid_codes, sigma, pre_samples=None,
                extra=0, shape=None):
    """Front-end samples of one dwell, with the midambles placed where the capture will be.

    The search alone decides the capture start, so the search is modelled first on the
    DwPTS and noise, and the midambles are then added in the captured window.
    """
    pre_samples = pre_samples or []
    pre = len(pre_samples)
    searched = search.searched_samples(settings.search_len)
    length = searched + capture_tail(settings) + extra
    signal = noise(length, sigma, rng)
    for cell in cells:
        add_dwpts(signal, cell, sync_codes)
    if shape:
        shape(signal)
    samples = pre_samples + quantize(signal)
    words, _ = search_words(samples, settings, pre)
    entries, _ = search.search(words, sync_codes, settings.search_len)
    plan = search.dwell_plan(settings.search_len, entries, settings.detect, settings.max_cells,
                             settings.cap_offset, settings.subframe_len)
    if plan["capture"] is not None:
        start = plan["capture"].start
        add_midambles(signal, start, cells, mid_codes, settings)
        end = plan["capture"].stop + 16
        signal = signal[:end]
    else:
        signal = signal[:searched + 16]
    return pre_samples + quantize(signal)
