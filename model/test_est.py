#!/usr/bin/env python3
"""Tests of the estimator model."""

import os
import re
import sys
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
import est  # noqa: E402

N = est.N
T = est.TAPS


def scene(cells, seed, sigma=8000.0, snr_db=20.0, spread=0.25, codes=None):
    """Random codes, channels and noise of the kind the bench uses.

    The default level puts the peak near 16384, where the AGC leaves it.
    """
    rng = np.random.default_rng(seed)
    drawn = [[int(b) for b in rng.integers(0, 2, N)] for _ in range(est.MID_CODES)]
    codes = drawn if codes is None else codes
    chosen = [int(m) for m in rng.choice(est.MID_CODES, cells, replace=False)]
    profile = np.exp(-np.arange(T) / 4.0)
    h = np.array([(rng.standard_normal(T) + 1j * rng.standard_normal(T)) * profile
                  * np.exp(-spread * c) for c in range(cells)])
    a = np.zeros((N, cells * T), complex)
    for c in range(cells):
        chips = np.array([(1 - 2 * b) * 1j ** n for n, b in enumerate(codes[chosen[c]])])
        for i in range(T):
            a[:, c * T + i] = np.roll(chips, i)
    clean = a @ h.reshape(-1)
    scale = sigma / np.sqrt(np.mean(np.abs(clean) ** 2))
    noise = sigma * 10 ** (-snr_db / 20) / np.sqrt(2) * (
        rng.standard_normal(N) + 1j * rng.standard_normal(N))
    y = clean * scale + noise
    mid = [0] * 256
    for n in range(N):
        mid[2 * n] = est.pack(int(round(y[n].real)), int(round(y[n].imag)))
        other = rng.standard_normal(2) * sigma
        mid[2 * n + 1] = est.pack(int(round(other[0])), int(round(other[1])))
    yq = np.array([complex(*est.unpack(mid[2 * n])) for n in range(N)])
    return {"codes": codes, "chosen": chosen, "a": a, "y": yq, "mid": mid,
            "words": est.code_store(codes), "h": h.reshape(-1) * scale}


def responses(result, cells):
    return np.array([complex(*est.unpack(w)) for w in result["resp"]])[:cells * T]


def float_gs(a, y, cells, passes):
    x = np.zeros(cells * T, complex)
    e = y.copy()
    for _ in range(passes):
        for c in range(cells):
            block = a[:, c * T:(c + 1) * T]
            change = np.linalg.solve(block.conj().T @ block, block.conj().T @ e)
            x[c * T:(c + 1) * T] += change
            e -= block @ change
    return x


def shortcut_gs(a, y, cells, passes):
    """The rejected step: first 16 taps of IFFT(E / M_c)."""
    x = np.zeros(cells * T, complex)
    e = y.copy()
    for _ in range(passes):
        for c in range(cells):
            m = np.fft.fft(a[:, c * T])
            change = np.fft.ifft(np.fft.fft(e) / m)[:T]
            x[c * T:(c + 1) * T] += change
            e -= a[:, c * T:(c + 1) * T] @ change
    return x


def fit_error(a, y, x):
    """Distance to the joint least-squares solution, in the fit."""
    ls = np.linalg.lstsq(a, y, rcond=None)[0]
    return np.linalg.norm(a @ (x - ls)) / np.linalg.norm(y)


def test_fft_matches_numpy():
    rng = np.random.default_rng(1)
    x = [(int(r), int(i)) for r, i in rng.integers(-8000, 8000, (N, 2))]
    xc = np.array([complex(*v) for v in x])
    out = np.array([complex(*v) for v in est.fft(x, 0b1111111)])
    assert np.abs(out - np.fft.fft(xc) / N).max() < 4.0
    inv = np.array([complex(*v) for v in est.fft(x, 0b1111111, inverse=True)])
    assert np.abs(inv - np.fft.ifft(xc)).max() < 4.0


def test_pruned_ifft_is_exact():
    rng = np.random.default_rng(2)
    x = [(int(r), int(i)) for r, i in rng.integers(-8000, 8000, (N, 2))]
    full = est.fft(x, est.SCALE_I, inverse=True)
    pruned = est.fft(x, est.SCALE_I, inverse=True, outputs=T)
    assert full[:T] == pruned[:T]


def test_three_multiplications():
    rng = np.random.default_rng(3)
    for _ in range(1000):
        b = tuple(int(v) for v in rng.integers(-32768, 32768, 2))
        w = tuple(int(v) for v in rng.integers(-32768, 32768, 2))
        pr, pi = est.cmul3(b, w)
        assert complex(pr, pi) == complex(*b) * complex(*w)


def test_reciprocal_error():
    worst = max(abs(est.recip(x) * x / (4096.0 * 8192.0) - 1.0) for x in range(1024, 32768))
    assert worst < 0.013, worst
    assert est.recip(0) == est.recip(est.RECIP_FLOOR)
    assert est.recip(-5) == est.recip(est.RECIP_FLOOR)


def test_stored_index():
    seen = sorted({est.stored_index(i, l) for i in range(T) for l in range(T)})
    assert seen == list(range(72))
    for i in range(T):
        for l in range(T):
            assert est.stored_index(i, l) == est.stored_index(l, i)
            assert est.stored_index(i, l) == est.stored_index(T - 1 - l, T - 1 - i)


def test_gram_inverse():
    rng = np.random.default_rng(4)
    for _ in range(100):
        bits = [int(b) for b in rng.integers(0, 2, N)]
        c = est.autocorrelation(bits)
        toeplitz = np.array([[c[abs(i - l)] / 128.0 for l in range(T)] for i in range(T)])
        inverse = np.array(est.expand_inverse(est.levinson_trench(c))) / 8192.0
        assert np.abs(inverse @ toeplitz - np.eye(T)).max() < 0.03


def rtl_table(name, label):
    """Entries of a case table in an RTL file, in order."""
    text = (Path(__file__).resolve().parent.parent / "rtl" / name).read_text()
    pattern = re.compile(r"6'd(\d+): " + label + r" = (.+);")
    return [(int(m.group(1)), m.group(2)) for m in pattern.finditer(text)]


def test_rtl_tables_match_model():
    twiddles = rtl_table("dms_twiddle_rom.sv", "value")
    assert [e for e, _ in twiddles] == list(range(64))
    for e, text in twiddles:
        re_hex, im_hex = re.findall(r"16'h([0-9A-F]{4})", text)
        got = tuple(v - 65536 if v & 0x8000 else v for v in (int(re_hex, 16), int(im_hex, 16)))
        assert got == est.TWIDDLES[e], e
    logs = rtl_table("dms_recip.sv", "log_fraction")
    assert [int(t.split("'d")[1]) for _, t in logs] == est.LOG_ROM
    exps = rtl_table("dms_recip.sv", "exp_mantissa")
    assert [int(t.split("'d")[1]) for _, t in exps] == est.EXP_ROM


def test_code_images():
    rng = np.random.default_rng(5)
    codes = [[int(b) for b in rng.integers(0, 2, N)] for _ in range(est.MID_CODES)]
    words = est.code_store(codes)
    for m in (0, 77, 127):
        assert est.code_bits(words, m) == codes[m]
    rebuilt = [0] * 256
    for addr, data in est.code_ring_words(codes):
        rebuilt[addr >> 1] |= data << (32 * (addr & 1))
    assert rebuilt == words


def test_convergence_eight_cells():
    """R1: the passes approach the joint least-squares solution."""
    for seed in range(4):
        s = scene(8, seed)
        errors = []
        for passes in (1, 2, 4):
            result = est.estimate(s["mid"], s["chosen"], 0, passes, 0, s["words"])
            errors.append(fit_error(s["a"], s["y"], responses(result, 8)))
        assert errors[0] > errors[1] > errors[2], errors
        assert errors[2] < 0.10, errors
        assert fit_error(s["a"], s["y"], float_gs(s["a"], s["y"], 8, 4)) < 0.10


def test_fixed_point_against_floating_point():
    """Four passes in fixed point against the same passes in floating point."""
    for sigma, limit in ((8000.0, 0.02), (2000.0, 0.06)):
        for seed in range(4):
            s = scene(8, seed, sigma=sigma)
            reference = float_gs(s["a"], s["y"], 8, 4)
            fixed = responses(est.estimate(s["mid"], s["chosen"], 0, 4, 0, s["words"]), 8)
            assert np.linalg.norm(fixed - reference) / np.linalg.norm(reference) < limit


def test_shortcut_fails_the_check():
    """The rejected step must fail the same check, or the check is void."""
    failed = 0
    for seed in range(4):
        s = scene(8, seed, snr_db=60.0)
        x = shortcut_gs(s["a"], s["y"], 8, 4)
        if not fit_error(s["a"], s["y"], x) < 0.10:
            failed += 1
    assert failed >= 3, failed


def test_convergence_four_cells():
    for seed in range(4):
        s = scene(4, seed)
        ls = np.linalg.lstsq(s["a"], s["y"], rcond=None)[0]
        for passes, limit in ((4, 0.15), (6, 0.09)):
            result = est.estimate(s["mid"], s["chosen"], 0, passes, 0, s["words"])
            x = responses(result, 4)
            assert np.linalg.norm(x - ls) / np.linalg.norm(ls) < limit


def test_pruning():
    s = scene(6, 7, spread=0.9)
    result = est.estimate(s["mid"], s["chosen"], 0, 4, 1280, s["words"])
    assert result["pruned"] != 0
    assert not result["pruned"] & 1
    for c in range(6):
        block = result["resp"][c * T:(c + 1) * T]
        if result["pruned"] >> c & 1:
            assert not any(block)
        else:
            assert any(block)
    assert not any(result["resp"][6 * T:])


def main():
    tests = [(name, f) for name, f in globals().items() if name.startswith("test_")]
    for name, f in tests:
        f()
        print("pass", name)


if __name__ == "__main__":
    main()
