"""Bit-exact reference model of the mdet detector, in plain Python integers."""

import math

K_DEFAULT = 4
TAU1_DEFAULT = 0x0200
TAU2_DEFAULT = 0x0400
TAU3_DEFAULT = 0x0800


# operators

def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, x))


def usat(x, bits):
    return max(0, min((1 << bits) - 1, x))


def isqrt(x):
    return math.isqrt(x)


def idiv(a, b):
    assert a >= 0 and b >= 1
    return a // b


# constellation

def pam_levels(m):
    return list(range(-(2 << m) + 1, 2 << m, 2))


def pam_level(bits, m):
    """Level of the I (or Q) part from its bits b0, b2, ... (or b1, b3, ...)."""
    t = 1
    for j in range(m, 0, -1):
        t = (1 << (m - j + 1)) - (1 - 2 * bits[j]) * t
    return (1 - 2 * bits[0]) * t


def pam_table(m):
    table = {}
    for code in range(1 << (m + 1)):
        bits = [(code >> j) & 1 for j in range(m + 1)]
        table[pam_level(bits, m)] = bits
    assert sorted(table) == pam_levels(m)
    return table


PAM_BITS = [pam_table(m) for m in range(4)]


def symbol_bits(s_re, s_im, m):
    """Bits b0 .. b(2m+1) of one complex symbol."""
    bits_re = PAM_BITS[m][s_re]
    bits_im = PAM_BITS[m][s_im]
    out = []
    for j in range(m + 1):
        out.append(bits_re[j])
        out.append(bits_im[j])
    return out


def bits_symbol(bits, m):
    return (pam_level(bits[0::2], m), pam_level(bits[1::2], m))


# complex arithmetic on (re, im) integer pairs

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """conj(a) * b"""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


class Stats:
    """Counters of corner cases reached, for case selection and coverage."""

    def __init__(self):
        self.counts = {}

    def add(self, name, amount=1):
        self.counts[name] = self.counts.get(name, 0) + amount

    def merge(self, other):
        for name, value in other.counts.items():
            self.add(name, value)


class Entry:
    def __init__(self):
        self.w = [[(0, 0)] * 4 for _ in range(4)]
        self.rdiag = [0] * 4
        self.roff = {}
        self.lam = [0] * 4
        self.perm = [0, 1, 2, 3]
        self.mod = 0
        self.split = 0
        self.debug = {}

    def bits(self):
        word = 0
        for k in range(4):
            for r in range(4):
                wi, wq = self.w[k][r]
                element = (wi & 0xFFF) | ((wq & 0xFFF) << 12)
                word |= element << (24 * (4 * k + r))
        for k in range(4):
            word |= (self.rdiag[k] & 0xFFFF) << (384 + 16 * k)
        for n, (i, j) in enumerate(OFF_DIAGONALS):
            ri, rq = self.roff.get((i, j), (0, 0))
            word |= ((ri & 0xFFFF) | ((rq & 0xFFFF) << 16)) << (448 + 32 * n)
        for k in range(4):
            word |= (self.lam[k] & 0xFF) << (640 + 8 * k)
        for k in range(4):
            word |= (self.perm[k] & 3) << (672 + 2 * k)
        word |= (self.mod & 3) << 680
        word |= (self.split & 7) << 682
        return word

    def dump(self):
        lines = []
        lines.append("mod %d split %d perm %s lambda %s" % (self.mod, self.split, self.perm, self.lam))
        lines.append("rdiag %s" % self.rdiag)
        for key in OFF_DIAGONALS:
            if key in self.roff:
                lines.append("r%d%d %s" % (key[0], key[1], self.roff[key]))
        for k in range(4):
            lines.append("w%d %s" % (k, self.w[k]))
        for name in sorted(self.debug):
            lines.append("%s %s" % (name, self.debug[name]))
        lines.append("entry %0172x" % self.bits())
        for b, stored in enumerate(ring_words(self.bits())):
            lines.append("macro %d %064x" % (b, stored))
        return "\n".join(lines)


OFF_DIAGONALS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


# matrix ring
# Pieces of the entry word (lowest bit, width) that each macro word holds,
# packed from bit 0 up. The west pair (0, 1) holds the weights, modulation
# and split, the east pair (2, 3) R, lambda and perm. Higher bits are zero.
RING_LAYOUT = [
    [(0, 192), (680, 5)],
    [(192, 192)],
    [(384, 160)],
    [(544, 136)],
]


def ring_words(word):
    words = []
    for pieces in RING_LAYOUT:
        stored = 0
        position = 0
        for low, width in pieces:
            stored |= ((word >> low) & ((1 << width) - 1)) << position
            position += width
        words.append(stored)
    return words


def ring_entry(words):
    word = 0
    for pieces, stored in zip(RING_LAYOUT, words):
        position = 0
        for low, width in pieces:
            word |= ((stored >> position) & ((1 << width) - 1)) << low
            position += width
    return word


# preprocessor

def preprocess(h, nu, mod, tau1=TAU1_DEFAULT, tau2=TAU2_DEFAULT, tau3=TAU3_DEFAULT,
               full_tree=False, stats=None):
    """h[r][c] = (I, Q) in Q1.10, nu in Q0.16. Returns the matrix entry."""
    stats = stats if stats is not None else Stats()
    rho = max(1, isqrt(nu << 8))

    # augmented matrix, a[row][col]
    a = [[(h[r][c][0] << 2, h[r][c][1] << 2) for c in range(4)] for r in range(4)]
    for i in range(4):
        a.append([(rho, 0) if c == i else (0, 0) for c in range(4)])
    perm = [0, 1, 2, 3]
    norm = [sum(a[i][j][0] ** 2 + a[i][j][1] ** 2 for i in range(8)) for j in range(4)]
    r = [[(0, 0)] * 4 for _ in range(4)]
    rdiag = [0] * 4
    q = [[(0, 0)] * 4 for _ in range(8)]

    for k in range(4):
        # pivot
        best = k
        for j in range(k + 1, 4):
            if norm[j] > norm[best]:
                best = j
        if best != k:
            stats.add("sort_swap")
            for i in range(8):
                a[i][k], a[i][best] = a[i][best], a[i][k]
            norm[k], norm[best] = norm[best], norm[k]
            perm[k], perm[best] = perm[best], perm[k]
            for i in range(k):
                r[i][k], r[i][best] = r[i][best], r[i][k]

        # normalize
        rdiag[k] = usat(isqrt(norm[k]), 16)
        inv = usat(idiv(1 << 24, max(rdiag[k], 1)), 20)
        for i in range(8):
            q[i][k] = (sat(rnd(a[i][k][0] * inv, 12), 16), sat(rnd(a[i][k][1] * inv, 12), 16))

        # project and update
        for j in range(k + 1, 4):
            acc = (0, 0)
            for i in range(8):
                p = cmul_conj(q[i][k], a[i][j])
                acc = (acc[0] + p[0], acc[1] + p[1])
            r[k][j] = (sat(rnd(acc[0], 12), 16), sat(rnd(acc[1], 12), 16))
        for j in range(k + 1, 4):
            for i in range(8):
                p = cmul(q[i][k], r[k][j])
                a[i][j] = (sat(a[i][j][0] - rnd(p[0], 12), 16), sat(a[i][j][1] - rnd(p[1], 12), 16))
            norm[j] = max(0, norm[j] - (r[k][j][0] ** 2 + r[k][j][1] ** 2))

    # condition estimate and split
    def at_least(tau):
        return rdiag[0] * 256 >= tau * rdiag[3]

    if mod >= 2 or not at_least(tau1):
        split = 0
    elif not at_least(tau2):
        split = 1
    elif not at_least(tau3):
        split = 2
    elif full_tree:
        split = 4
    else:
        split = 3

    entry = Entry()
    entry.mod = mod
    entry.split = split
    entry.debug["rho"] = rho
    entry.debug["sorted_perm"] = list(perm)
    entry.debug["q"] = [list(row) for row in q]

    if split > 0:
        entry.perm = perm
        entry.rdiag = rdiag
        for i, j in OFF_DIAGONALS:
            entry.roff[(i, j)] = r[i][j]
        for k in range(4):
            for rr in range(4):
                qi, qq = q[rr][k]
                entry.w[k][rr] = (sat(rnd(qi, 2), 12), sat(-rnd(qq, 2), 12))
        lam = usat(max(1, idiv(1 << 16, rho)), 8)
        entry.lam = [lam] * 4
    else:
        entry.perm = [0, 1, 2, 3]
        inv_rho = usat(idiv(1 << 24, rho), 20)
        for i in range(4):
            bias = sum(q[4 + i][k][0] ** 2 + q[4 + i][k][1] ** 2 for k in range(4))
            mu = min(4096, max(1, 4096 - rnd(bias, 12)))
            scale = usat(idiv(1 << 24, mu), 20)
            entry.lam[i] = usat(idiv(16 * mu, max(1, 4096 - mu)), 8)
            entry.debug.setdefault("mu", []).append(mu)
            for rr in range(4):
                acc = (0, 0)
                for k in range(4):
                    p = cmul_conj(q[rr][k], q[4 + i][k])
                    acc = (acc[0] + p[0], acc[1] + p[1])
                t = (sat(rnd(acc[0], 12), 16), sat(rnd(acc[1], 12), 16))
                g = []
                for part in t:
                    wide = rnd(rnd(part * inv_rho, 12) * scale, 16)
                    if sat(wide, 12) != wide:
                        stats.add("filter_saturated")
                    g.append(sat(wide, 12))
                entry.w[i][rr] = tuple(g)
    stats.add("split%d_mod%d" % (split, mod))
    return entry


# rotation

def rotate(entry, y, stats=None):
    """y[r] = (I, Q) 14-bit samples. Returns y~ for sorted layers 0 to 3."""
    stats = stats if stats is not None else Stats()
    shift = 10 if entry.split > 0 else 8
    out = []
    for k in range(4):
        acc = (0, 0)
        for r in range(4):
            p = cmul(entry.w[k][r], y[r])
            acc = (acc[0] + p[0], acc[1] + p[1])
        part = []
        for value in acc:
            wide = rnd(value, shift)
            if sat(wide, 16) != wide:
                stats.add("rotated_saturated")
            part.append(sat(wide, 16))
        out.append(tuple(part))
    return out


# tree search

def enumerate_children(target, rkk, m):
    """Children of one node, nearest first; on equal distance the higher symbol first."""
    ranked = sorted(((abs(target - rkk * s), -s) for s in pam_levels(m)))
    return [(distance, -neg) for distance, neg in ranked]


def tree_search(entry, yt, k_best=K_DEFAULT, stats=None, trace=None):
    """Returns the final survivors as (metric, symbols) with symbols[k] = [sI, sQ]."""
    stats = stats if stats is not None else Stats()
    m = entry.mod
    searched = 2 * entry.split
    survivors = [(0, [[None, None] for _ in range(4)])]
    for level in range(8):
        k = 3 - level // 2
        part = level % 2
        candidates = []
        for parent, (metric, symbols) in enumerate(survivors):
            target = yt[k][part] << (2 + m)
            for j in range(k + 1, 4):
                rr, rq = entry.roff[(k, j)]
                sr, sq = symbols[j]
                if part == 0:
                    target -= rr * sr - rq * sq
                else:
                    target -= rr * sq + rq * sr
            children = enumerate_children(target, entry.rdiag[k], m)
            if children[0][0] == children[1][0]:
                stats.add("tie_midpoint")
            keep = children if level < searched else children[:1]
            for rank, (distance, s) in enumerate(keep):
                increment = min(distance >> 4, 4095)
                new_symbols = [list(pair) for pair in symbols]
                new_symbols[k][part] = s
                candidates.append((metric + increment, parent, rank, new_symbols))
        if level < searched:
            candidates.sort(key=lambda c: (c[0], c[1], c[2]))
            ordered = candidates[:k_best]
            for a, b in zip(ordered, ordered[1:]):
                if a[0] == b[0]:
                    stats.add("tie_metric")
        else:
            ordered = candidates
        survivors = [(c[0], c[3]) for c in ordered]
        if len(survivors) < k_best:
            stats.add("invalid_survivors_level%d" % level)
        if trace is not None:
            trace.append("level %d layer %d %s: %s" % (
                level, k, "IQ"[part], " ".join(
                    "[%d m=%d %s]" % (n, s[0], s[1]) for n, s in enumerate(survivors))))
    assert all(s[0] < 1 << 16 for s in survivors)
    return survivors


# LLRs

def clip31(x):
    return max(-31, min(31, x))


def llr_tree(entry, survivors, stats=None):
    """LLRs by transmit layer, each a list of q values in bit order b0, b1, ..."""
    stats = stats if stats is not None else Stats()
    m = entry.mod
    out = [None] * 4
    for k in range(4):
        layer_bits = [symbol_bits(sym[k][0], sym[k][1], m) for _, sym in survivors]
        values = []
        for b in range(2 * (m + 1)):
            d0 = [metric for (metric, _), bits in zip(survivors, layer_bits) if bits[b] == 0]
            d1 = [metric for (metric, _), bits in zip(survivors, layer_bits) if bits[b] == 1]
            if not d1:
                values.append(31)
                stats.add("no_counter_bit0")
            elif not d0:
                values.append(-31)
                stats.add("no_counter_bit1")
            else:
                wide = rnd((min(d1) - min(d0)) * entry.lam[k], 11)
                if abs(wide) > 31:
                    stats.add("llr_saturated")
                values.append(clip31(wide))
        out[entry.perm[k]] = values
    return out


def llr_linear(entry, yt, stats=None):
    stats = stats if stats is not None else Stats()
    m = entry.mod
    levels = pam_levels(m)
    out = []
    for i in range(4):
        per_part = []
        for part in range(2):
            z = yt[i][part] << m
            part_values = []
            for j in range(m + 1):
                d = {0: None, 1: None}
                for s in levels:
                    bit = PAM_BITS[m][s][j]
                    distance = abs(z - 1024 * s)
                    if d[bit] is None or distance < d[bit]:
                        d[bit] = distance
                wide = rnd((d[1] - d[0]) * entry.lam[i], 13)
                if abs(wide) > 31:
                    stats.add("llr_saturated")
                if d[1] == d[0]:
                    stats.add("linear_midpoint")
                part_values.append(clip31(wide))
            per_part.append(part_values)
        values = []
        for j in range(m + 1):
            values.append(per_part[0][j])
            values.append(per_part[1][j])
        out.append(values)
    return out


# packing

def pack(llrs):
    flat = [value for layer in llrs for value in layer]
    beats = []
    for start in range(0, len(flat), 8):
        word = 0
        for slot, value in enumerate(flat[start:start + 8]):
            word |= (value & 0x3F) << (6 * slot)
        beats.append(word)
    return [(word, n == len(beats) - 1) for n, word in enumerate(beats)]


def detect(entry, y, k_best=K_DEFAULT, stats=None, trace=None):
    """One received vector through rotation, search and LLRs. Returns the beats."""
    yt = rotate(entry, y, stats)
    if trace is not None:
        trace.append("y %s" % (y,))
        trace.append("yt %s" % (yt,))
    if entry.split == 0:
        llrs = llr_linear(entry, yt, stats)
        survivors = None
    else:
        survivors = tree_search(entry, yt, k_best, stats, trace)
        llrs = llr_tree(entry, survivors, stats)
    if trace is not None:
        trace.append("llr %s" % (llrs,))
    return pack(llrs), llrs, survivors


def hard_bits(llrs):
    return [[0 if v > 0 else 1 for v in layer] for layer in llrs]


# stream formats

def symbol_beat(y, last):
    word = 0
    for a in range(4):
        word |= (y[a][0] & 0x3FFF) << (28 * a)
        word |= (y[a][1] & 0x3FFF) << (28 * a + 14)
    if last:
        word |= 1 << 112
    return word


def estimate_beats(h, nu, mod):
    word = 0
    for r in range(4):
        for c in range(4):
            e = 4 * r + c
            word |= (h[r][c][0] & 0xFFF) << (24 * e)
            word |= (h[r][c][1] & 0xFFF) << (24 * e + 12)
    beats = [(word >> (128 * b)) & ((1 << 128) - 1) for b in range(3)]
    beats.append((nu & 0xFFFF) | ((mod & 3) << 16))
    return beats


if __name__ == "__main__":
    import argparse
    import random

    parser = argparse.ArgumentParser(description="trace one random vector through the detector")
    parser.add_argument("--mod", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--nu", type=int, default=655)
    parser.add_argument("--full-tree", action="store_true")
    args = parser.parse_args()
    generator = random.Random(args.seed)
    h = [[(generator.randint(-700, 700), generator.randint(-700, 700)) for _ in range(4)] for _ in range(4)]
    entry = preprocess(h, args.nu, args.mod, full_tree=args.full_tree)
    print(entry.dump())
    levels = pam_levels(args.mod)
    s = [(generator.choice(levels), generator.choice(levels)) for _ in range(4)]
    unit = 1 << (10 - args.mod)
    y = []
    for r in range(4):
        acc = [0, 0]
        for c in range(4):
            p = cmul(h[r][c], s[c])
            acc[0] += p[0] * unit
            acc[1] += p[1] * unit
        y.append((sat(rnd(acc[0], 10), 14), sat(rnd(acc[1], 10), 14)))
    trace = []
    beats, llrs, _ = detect(entry, y, trace=trace)
    print("sent %s" % s)
    print("\n".join(trace))
    for word, last in beats:
        print("beat %012x%s" % (word, " last" if last else ""))
