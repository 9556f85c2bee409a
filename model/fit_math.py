# Fit arithmetic

LAYERS = 16
CHI_MAX = 65535
SCORE_MAX = 4095

# Seed table of the reciprocal
SEED = [(1 << 23) // (129 + 2 * t) for t in range(64)]


class FitResult:
    __slots__ = ("n", "determinant", "chi_y", "chi_z", "chi", "holes", "score", "sums")

    def __init__(self, n, determinant, chi_y, chi_z, chi, holes, score, sums):
        self.n = n
        self.determinant = determinant
        self.chi_y = chi_y
        self.chi_z = chi_z
        self.chi = chi
        self.holes = holes
        self.score = score
        self.sums = sums


def check_width(value, bits, signed=False):
    if signed:
        assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), (value, bits)
    else:
        assert 0 <= value < (1 << bits), (value, bits)
    return value


def sums_of(hits):
    # Sum the terms of kept hits
    n = len(hits)
    sx = sum(x for x, _, _ in hits)
    sxx = sum(x * x for x, _, _ in hits)
    sy = sum(y for _, y, _ in hits)
    sz = sum(z for _, _, z in hits)
    sxy = sum(x * y for x, y, _ in hits)
    sxz = sum(x * z for x, _, z in hits)
    syy = sum(y * y for _, y, _ in hits)
    szz = sum(z * z for _, _, z in hits)
    check_width(sx, 12)
    check_width(sxx, 20)
    check_width(sy, 20, signed=True)
    check_width(sz, 20, signed=True)
    check_width(sxy, 28, signed=True)
    check_width(sxz, 28, signed=True)
    check_width(syy, 35)
    check_width(szz, 35)
    return {"n": n, "sx": sx, "sxx": sxx, "sy": sy, "sz": sz,
            "sxy": sxy, "sxz": sxz, "syy": syy, "szz": szz}


def determinant(n, sx, sxx):
    value = n * sxx - sx * sx
    return check_width(value, 24)


def numerator(n, sx, determinant_value, s, sxs, sss):
    # Form Q, P and N of one projection
    q = n * sss - s * s
    assert 0 <= q <= (1 << 38), q
    p = n * sxs - sx * s
    assert abs(p) < (1 << 31), p
    value = determinant_value * q - p * p
    return check_width(value, 62)


def reciprocal(m):
    # Normalize, seed and refine once
    assert 3 <= m < (1 << 28), m
    e = m.bit_length() - 1
    a = (m << (31 - e)) >> 16
    assert (1 << 15) <= a < (1 << 16), a
    t = (a >> 9) & 0x3F
    r0 = check_width(SEED[t], 16)
    p = check_width(a * r0, 32)
    d = check_width((1 << 32) - p, 32)
    r1 = check_width((r0 * (d >> 15)) >> 16, 16)
    return e, r1


def projection_chi(numerator_value, e, r1):
    shifted = numerator_value >> e
    if shifted >= (1 << 17):
        return CHI_MAX
    return min(CHI_MAX, (shifted * r1) >> 16)


def holes_of(layers):
    return (max(layers) - min(layers) + 1) - len(layers)


def score_of(n, holes, chi, w_hit, w_hole, w_chi):
    raw = w_hit * n - w_hole * holes - ((w_chi * chi) >> 8)
    return min(SCORE_MAX, max(0, raw))


def bucket_of(score):
    return score >> 6


def fit(layer_hits, radii, w_hit, w_hole, w_chi):
    """Fit kept hits given as (layer, y, z); score is None for a zero determinant."""
    hits = [(radii[layer], y, z) for layer, y, z in layer_hits]
    sums = sums_of(hits)
    n = sums["n"]
    det = determinant(n, sums["sx"], sums["sxx"])
    holes = holes_of([layer for layer, _, _ in layer_hits])
    if det == 0:
        return FitResult(n, 0, None, None, None, holes, None, sums)

    # Divide both numerators by n times D
    e, r1 = reciprocal(n * det)
    n_y = numerator(n, sums["sx"], det, sums["sy"], sums["sxy"], sums["syy"])
    n_z = numerator(n, sums["sx"], det, sums["sz"], sums["sxz"], sums["szz"])
    chi_y = projection_chi(n_y, e, r1)
    chi_z = projection_chi(n_z, e, r1)
    chi = min(CHI_MAX, chi_y + chi_z)

    score = score_of(n, holes, chi, w_hit, w_hole, w_chi)
    return FitResult(n, det, chi_y, chi_z, chi, holes, score, sums)
