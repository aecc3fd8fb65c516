"""Bit-exact model of the channel estimator (dms_est, dms_fft, dms_recip)."""

import numpy as np

N = 128
TAPS = 16
MID_CODES = 128
SLOTS = 8

# Stage scaling masks (bit s set: stage s halves its outputs)
SCALE_Y = 0b1010101
SCALE_M = 0b1111111
SCALE_D = 0b0000001
SCALE_I = 0b0011111
CHIP_AMPLITUDE = 1 << 14
PRODUCT_ALIGN = 10
Z_SHIFT = 1
DELTA_SHIFT = 14
FRAC = 13
RECIP_FRAC = 12
RECIP_FLOOR = 1 << (FRAC - 3)
TAP_MAX = 32767


def rnd(value, shift):
    if shift <= 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width=16):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def sat_tap(value):
    return max(-TAP_MAX, min(TAP_MAX, value))


def bitrev(value, bits):
    out = 0
    for _ in range(bits):
        out = (out << 1) | (value & 1)
        value >>= 1
    return out


def pack(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack(word):
    re = (word >> 16) & 0xFFFF
    im = word & 0xFFFF
    return re - ((re & 0x8000) << 1), im - ((im & 0x8000) << 1)


# Twiddles, Q1.14

def twiddle(exponent, inverse=False):
    angle = 2.0 * np.pi * exponent / N
    re = int(np.floor(16384.0 * np.cos(angle) + 0.5))
    im = int(np.floor(-16384.0 * np.sin(angle) + 0.5))
    if inverse:
        im = -im
    return re, im


TWIDDLES = [twiddle(e) for e in range(N // 2)]


def cmul3(b, w):
    """Three-multiplication complex product, exact."""
    br, bi = b
    c, d = w
    k1 = c * (br + bi)
    k2 = br * (d - c)
    k3 = bi * (c + d)
    return k1 - k3, k1 + k2


def butterfly(a, b, w, shift, align=14):
    pr, pi = cmul3(b, w)
    ar = a[0] << align
    ai = a[1] << align
    top = (sat(rnd(ar + pr, align + shift)), sat(rnd(ai + pi, align + shift)))
    bottom = (sat(rnd(ar - pr, align + shift)), sat(rnd(ai - pi, align + shift)))
    return top, bottom


def conj(value):
    return value[0], sat(-value[1])


# Constant-geometry radix-2 FFT, decimation in time
#
# The array a is held in a bank as word w = (a[2w], a[2w+1]). Input is in
# bit-reversed order, a[i] = x[bitrev7(i)], output natural, a[k] = X[k].

def fft_stage(a, stage, inverse, shift, butterflies=range(N // 2)):
    out = [None] * N
    for k in butterflies:
        exponent = (k >> (6 - stage)) << (6 - stage)
        w = TWIDDLES[exponent]
        if inverse:
            w = (w[0], -w[1])
        top, bottom = butterfly(a[2 * k], a[2 * k + 1], w, shift)
        out[k] = top
        out[k + N // 2] = bottom
    return out


def fft(x, mask, inverse=False, outputs=N):
    a = [x[bitrev(i, 7)] for i in range(N)]
    for stage in range(7):
        count = N // 2
        if outputs == TAPS:
            count = {4: 64, 5: 32, 6: 16}.get(stage, 64)
        shift = (mask >> stage) & 1
        a = fft_stage(a, stage, inverse, shift, range(count))
        a = [v if v is not None else (0, 0) for v in a]
    return a


# Logarithmic ROM reciprocal

LOG_ROM = [int(np.floor(256.0 * np.log2(1.0 + (i + 0.5) / 64.0) + 0.5)) for i in range(64)]
EXP_ROM = [int(np.floor(4096.0 * 2.0 ** ((4 * i + 2) / 256.0) + 0.5)) for i in range(64)]


def leading_one(value):
    return value.bit_length() - 1


def log2_fixed(value):
    """log2 of a positive integer, 8 fractional bits."""
    p = leading_one(value)
    if p >= 6:
        index = (value >> (p - 6)) & 63
    else:
        index = (value << (6 - p)) & 63
    return (p << 8) + LOG_ROM[index]


def recip(x):
    """1/x for x > 0 in Q2.13, result in Q4.12 (saturated)."""
    x = max(x, RECIP_FLOOR)
    log = log2_fixed(x) - (FRAC << 8)
    neg = -log
    exponent = neg >> 8
    fraction = neg & 255
    mantissa = EXP_ROM[fraction >> 2]
    if exponent >= 0:
        value = mantissa << exponent
    else:
        value = rnd(mantissa, -exponent)
    return min(value, 32767)


# Gram matrix inverse by the Levinson-Trench recursion

def autocorrelation(bits):
    s = [1 - 2 * int(b) for b in bits]
    return [sum(s[n] * s[(n + k) % N] for n in range(N)) for k in range(TAPS)]


def levinson_trench(c):
    """Inverse of the Toeplitz matrix with first row c[0..15]/128, c[0]=128.

    Returns the 72 stored values in Q2.13, row by row over the region
    i <= l, i + l <= 15.
    """
    n = TAPS
    one = 1 << FRAC
    y = [0] * n
    y[0] = one
    y[1] = -(c[1] << (FRAC - 7))
    alpha = y[1]
    beta = one
    for k in range(1, n - 1):
        a2 = rnd(alpha * alpha, FRAC)
        beta = sat(rnd(sat(one - a2) * beta, FRAC))
        acc = c[k + 1] << FRAC
        for i in range(1, k + 1):
            acc += c[k + 1 - i] * y[i]
        num = sat(rnd(acc, 7))
        r = recip(beta)
        alpha = sat(-rnd(num * r, RECIP_FRAC))
        for i in range(1, (k + 1) // 2 + 1):
            j = k + 1 - i
            if i < j:
                yi = sat(y[i] + rnd(alpha * y[j], FRAC))
                yj = sat(y[j] + rnd(alpha * y[i], FRAC))
                y[i] = yi
                y[j] = yj
            elif i == j:
                y[i] = sat(y[i] + rnd(alpha * y[i], FRAC))
        y[k + 1] = alpha
    acc = 1 << (FRAC + 7)
    for i in range(1, n):
        acc += c[i] * y[i]
    delta = sat(rnd(acc, 7))
    gamma = recip(delta)
    values = {}
    for d in range(n):
        s_acc = y[d] << FRAC
        for i in range(0, (n - 1 - d) // 2 + 1):
            if i > 0:
                s_acc += y[i] * y[i + d] - y[n - i] * y[n - i - d]
            s16 = sat(rnd(s_acc, FRAC))
            values[(i, i + d)] = sat(rnd(s16 * gamma, RECIP_FRAC))
    stored = []
    for i in range(8):
        for l in range(i, n - i):
            stored.append(values[(i, l)])
    return stored


def stored_index(i, l):
    """Index of entry (i, l) of a symmetric persymmetric 16x16 in the 72 values."""
    if i > l:
        i, l = l, i
    if i + l > TAPS - 1:
        i, l = TAPS - 1 - l, TAPS - 1 - i
    return i * (TAPS - i) + l


def expand_inverse(stored):
    return [[stored[stored_index(i, l)] for l in range(TAPS)] for i in range(TAPS)]


# Memory images

def code_store(codes):
    """u_codes contents (256 words of 64 bits) from 128 code bit vectors."""
    words = [0] * 256
    for m, bits in enumerate(codes):
        for n, b in enumerate(bits):
            if b:
                words[2 * m + n // 64] |= 1 << (n % 64)
    return words


def code_ring_words(codes):
    """(code_wr_addr, code_wr_data) pairs that load u_codes over the ring."""
    pairs = []
    for m, bits in enumerate(codes):
        for q in range(4):
            data = 0
            for n in range(32):
                if bits[32 * q + n]:
                    data |= 1 << n
            pairs.append((4 * m + q, data))
    return pairs


def code_bits(words, m):
    return [(words[2 * m + n // 64] >> (n % 64)) & 1 for n in range(N)]


# Received samples

def received(mid_words, phase):
    """Derotated chips y'[n] = j^-n * sample(2n + phase)."""
    out = []
    for n in range(N):
        re, im = unpack(mid_words[2 * n + phase])
        r = n & 3
        if r == 0:
            v = (re, im)
        elif r == 1:
            v = (im, sat(-re))
        elif r == 2:
            v = (sat(-re), sat(-im))
        else:
            v = (sat(-im), re)
        out.append(v)
    return out


def rotate_out(h, i):
    """Response tap j^i * h'."""
    re, im = h
    r = i & 3
    if r == 0:
        return re, im
    if r == 1:
        return -im, re
    if r == 2:
        return -re, -im
    return im, -re


def estimate(mid_words, codes, phase, passes=4, prune=0, code_words=None, cells=None):
    """Run the estimator as dms_est does.

    mid_words: 256 sample words {I[15:0], Q[15:0]} (u_mid).
    codes: basic midamble code m (0..127) of each slot, in slot order.
    phase: half-chip phase (0 or 1).
    passes: Gauss-Seidel passes (three bits, 0 gives zero responses).
    prune: PRUNE register, bits 15:0 used (1/256 of a binary order, 0 off).
    code_words: u_codes contents (256 x 64 bits), see code_store().
    cells: slots in use (default len(codes)), at most 8.
    Returns a dict with 'resp' (8 x 16 words for u_resp, slot-major),
    'pruned' (bit mask), 'taps' (derotated taps), 'energy'.
    """
    cells = min(len(codes) if cells is None else cells, SLOTS)
    passes &= 7
    prune &= 0xFFFF
    y = received(mid_words, phase)
    e = fft(y, SCALE_Y)
    spectra = []
    inverses = []
    for c in range(cells):
        bits = code_bits(code_words, codes[c])
        chips = [(CHIP_AMPLITUDE * (1 - 2 * b), 0) for b in bits]
        spectra.append(fft(chips, SCALE_M))
        inverses.append(expand_inverse(levinson_trench(autocorrelation(bits))))
    taps = [[(0, 0)] * TAPS for _ in range(SLOTS)]
    energy = [0] * SLOTS
    active = [True] * cells
    pruned = 0

    def update(c, change):
        nonlocal e
        x = [(0, 0)] * N
        for i in range(TAPS):
            x[i] = change[i]
        spectrum = fft(x, SCALE_D)
        m = spectra[c]
        e = [butterfly(e[k], spectrum[k], m[k], 0, PRODUCT_ALIGN)[1] for k in range(N)]

    for p in range(passes):
        for c in range(cells):
            if not active[c]:
                continue
            m = spectra[c]
            z = [butterfly((0, 0), e[k], conj(m[k]), Z_SHIFT, PRODUCT_ALIGN)[0] for k in range(N)]
            t = fft(z, SCALE_I, inverse=True, outputs=TAPS)[:TAPS]
            g = inverses[c]
            change = []
            total = 0
            for i in range(TAPS):
                acc_re = sum(g[i][l] * t[l][0] for l in range(TAPS))
                acc_im = sum(g[i][l] * t[l][1] for l in range(TAPS))
                delta = (sat(rnd(acc_re, DELTA_SHIFT)), sat(rnd(acc_im, DELTA_SHIFT)))
                old = taps[c][i]
                new = (sat_tap(old[0] + delta[0]), sat_tap(old[1] + delta[1]))
                taps[c][i] = new
                change.append((new[0] - old[0], new[1] - old[1]))
                total += new[0] * new[0] + new[1] * new[1]
            energy[c] = total
            update(c, change)
        if prune:
            live = [c for c in range(cells) if active[c]]
            strongest = max(energy[c] for c in live) if live else 0
            top = log2_fixed(strongest) if strongest else 0
            for c in live:
                weak = energy[c] == 0 or top - log2_fixed(energy[c]) > prune
                if weak:
                    active[c] = False
                    pruned |= 1 << c
                    if p < passes - 1:
                        update(c, [(-h[0], -h[1]) for h in taps[c]])
                    taps[c] = [(0, 0)] * TAPS
                    energy[c] = 0
    resp = []
    for c in range(SLOTS):
        for i in range(TAPS):
            h = taps[c][i] if c < cells else (0, 0)
            re, im = rotate_out(h, i)
            resp.append(pack(re, im))
    return {"resp": resp, "pruned": pruned, "taps": taps, "energy": energy}
