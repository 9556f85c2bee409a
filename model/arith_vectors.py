#!/usr/bin/env python3
# Fit arithmetic unit vectors

import argparse
import pathlib
import random

RADIUS_MAX = 255
COORD_MIN = -32768
COORD_MAX = 32767
SEED = [(1 << 23) // (129 + 2 * t) for t in range(64)]

# Field layouts, most significant first, as the unit testbench declares them
TERM_FIELDS = [("x", 8), ("y", 16), ("z", 16), ("xx", 16), ("xy", 24), ("yy", 32), ("xz", 24), ("zz", 32)]
SOLVER_FIELDS = [
    ("pad", 2), ("n", 5), ("sx", 12), ("sxx", 20), ("sy", 20), ("sxy", 28), ("syy", 35),
    ("sz", 20), ("sxz", 28), ("szz", 35), ("check_recip", 1), ("zero_det", 1),
    ("n_y", 62), ("n_z", 62), ("shift", 5), ("recip", 16),
]
RECIPROCAL_FIELDS = [("pad", 3), ("m", 28), ("shift", 5), ("recip", 16)]
SCORER_FIELDS = [
    ("pad", 3), ("n_y", 62), ("n_z", 62), ("shift", 5), ("recip", 16), ("n", 5), ("kept_mask", 16),
    ("w_hit", 8), ("w_hole", 8), ("w_chi", 8), ("cap_en", 1), ("cap", 12),
    ("chi", 16), ("score", 12), ("bucket", 6),
]


# Spec formulas

def terms(x, y, z):
    return {"xx": x * x, "xy": x * y, "yy": y * y, "xz": x * z, "zz": z * z}


def sums(hits):
    n = len(hits)
    return {
        "n": n,
        "sx": sum(x for x, _, _ in hits),
        "sxx": sum(x * x for x, _, _ in hits),
        "sy": sum(y for _, y, _ in hits),
        "sxy": sum(x * y for x, y, _ in hits),
        "syy": sum(y * y for _, y, _ in hits),
        "sz": sum(z for _, _, z in hits),
        "sxz": sum(x * z for x, _, z in hits),
        "szz": sum(z * z for _, _, z in hits),
    }


def leading_one(value):
    return value.bit_length() - 1


def reciprocal(m):
    e = leading_one(m)
    a = ((m << (31 - e)) >> 16) & 0xFFFF
    t = (a >> 9) & 0x3F
    r0 = SEED[t]
    p = a * r0
    d = (1 << 32) - p
    r1 = (r0 * (d >> 15)) >> 16
    assert 0 < p < (1 << 32) and 0 <= r1 < (1 << 16)
    return e, r1


def numerator(n, sx, sxx, s, sxs, sss):
    d = n * sxx - sx * sx
    q = n * sss - s * s
    p = n * sxs - sx * s
    return d, q, p, d * q - p * p


def solve(v):
    d, q_y, p_y, n_y = numerator(v["n"], v["sx"], v["sxx"], v["sy"], v["sxy"], v["syy"])
    _, q_z, p_z, n_z = numerator(v["n"], v["sx"], v["sxx"], v["sz"], v["sxz"], v["szz"])
    assert 0 <= d < (1 << 24) and 0 <= q_y <= (1 << 38) and 0 <= q_z <= (1 << 38)
    assert abs(p_y) < (1 << 31) and abs(p_z) < (1 << 31)
    assert 0 <= n_y < (1 << 62) and 0 <= n_z < (1 << 62)
    out = {"zero_det": int(d == 0), "n_y": n_y, "n_z": n_z, "check_recip": int(d != 0), "shift": 0, "recip": 0}
    if d != 0:
        out["shift"], out["recip"] = reciprocal(v["n"] * d)
    return out


def chi_of(numerator_value, e, r1):
    nt = numerator_value >> e
    if nt >= (1 << 17):
        return 65535
    return min(65535, (nt * r1) >> 16)


def score(v):
    chi = min(65535, chi_of(v["n_y"], v["shift"], v["recip"]) + chi_of(v["n_z"], v["shift"], v["recip"]))
    mask = v["kept_mask"]
    first = (mask & -mask).bit_length() - 1
    last = mask.bit_length() - 1
    holes = (last - first + 1) - v["n"]
    raw = v["w_hit"] * v["n"] - v["w_hole"] * holes - ((v["w_chi"] * chi) >> 8)
    value = min(4095, max(0, raw))
    if v["cap_en"]:
        value = min(value, v["cap"])
    return {"chi": chi, "score": value, "bucket": value >> 6}


# Vector sets

def coordinate(rng):
    pick = rng.random()
    if pick < 0.15:
        return rng.choice([COORD_MIN, COORD_MIN + 1, -1, 0, 1, COORD_MAX - 1, COORD_MAX])
    if pick < 0.3:
        return rng.randint(-64, 64)
    return rng.randint(COORD_MIN, COORD_MAX)


def term_vectors(rng, count):
    corners_x = [0, 1, 2, 127, 128, 254, 255]
    corners_y = [COORD_MIN, COORD_MIN + 1, -21846, -1, 0, 1, 21845, COORD_MAX]
    vectors = []
    for x in corners_x:
        for y in corners_y:
            vectors.append((x, y, corners_y[(corners_y.index(y) + x) % len(corners_y)]))
    while len(vectors) < count:
        x = rng.choice(corners_x) if rng.random() < 0.2 else rng.randint(0, RADIUS_MAX)
        vectors.append((x, coordinate(rng), coordinate(rng)))
    rows = []
    for x, y, z in vectors:
        rows.append({"x": x, "y": y, "z": z, **terms(x, y, z)})
    return rows


def random_radii(rng):
    style = rng.random()
    if style < 0.5:
        return sorted(rng.sample(range(RADIUS_MAX + 1), 16))
    if style < 0.7:
        return [rng.choice([0, 255]) for _ in range(16)]
    if style < 0.85:
        base = rng.randint(0, 200)
        return [base + rng.randint(0, 3) for _ in range(16)]
    return [rng.randint(0, RADIUS_MAX) for _ in range(16)]


def hit_set(rng, n, radii, style):
    layers = sorted(rng.sample(range(16), n))
    slope_y = rng.uniform(-256, 256)
    slope_z = rng.uniform(-256, 256)
    noise = rng.choice([0, 0.5, 2, 8, 40])
    hits = []
    for layer in layers:
        x = radii[layer]
        if style == "max":
            y = rng.choice([COORD_MIN, COORD_MAX])
            z = rng.choice([COORD_MIN, COORD_MAX])
        elif style == "min":
            y = COORD_MIN
            z = COORD_MIN
        elif style == "line":
            y = max(COORD_MIN, min(COORD_MAX, round(slope_y * (x - 128) + rng.gauss(0, noise))))
            z = max(COORD_MIN, min(COORD_MAX, round(slope_z * (x - 128) + rng.gauss(0, noise))))
        else:
            y = coordinate(rng)
            z = coordinate(rng)
        hits.append((x, y, z))
    return layers, hits


def solver_row(hits):
    v = sums(hits)
    return {**v, **solve(v)}


def powers_of_two_sets(rng, budget):
    # Search small radius sets whose m = n*D sits next to a power of two
    found = {}
    for _ in range(budget):
        n = rng.choice([3, 4, 5, 8, 16])
        spread = rng.choice([1, 2, 4, 16, 64, 255])
        xs = [rng.randint(0, spread) for _ in range(n)]
        s = sum(xs)
        d = n * sum(x * x for x in xs) - s * s
        m = n * d
        if m == 0:
            continue
        e = leading_one(m)
        for target in (1 << e, (1 << (e + 1)) - 1, (1 << e) + 1):
            if m == target and (e, m) not in found:
                found[(e, m)] = xs
    return list(found.values())


def solver_vectors(rng, count):
    rows = []
    radii_full = [0, 255] * 8

    # Put the range ends first
    rows.append(solver_row([(x, COORD_MAX if i % 2 else COORD_MIN, COORD_MIN) for i, x in enumerate(radii_full)]))
    rows.append(solver_row([(x, COORD_MIN, COORD_MAX if i % 4 else COORD_MIN) for i, x in enumerate(radii_full)]))
    rows.append(solver_row([(x, COORD_MIN, COORD_MIN) for x in radii_full]))
    rows.append(solver_row([(255 * (i % 2), COORD_MAX * (i % 2), COORD_MIN * (i % 2)) for i in range(16)]))
    rows.append(solver_row([(0, 5, 6), (1, 7, 8), (255, COORD_MIN, COORD_MAX)]))
    rows.append(solver_row([(0, COORD_MIN, COORD_MIN), (255, COORD_MAX, COORD_MAX), (255, COORD_MAX, COORD_MIN)]))

    # Add zero determinants
    for n in (0, 1, 2, 3, 16):
        x = rng.randint(0, RADIUS_MAX)
        rows.append(solver_row([(x, coordinate(rng), coordinate(rng)) for _ in range(n)]))
    rows.append(solver_row([(255, COORD_MAX, COORD_MIN)] * 16))
    rows.append(solver_row([(0, COORD_MIN, COORD_MAX)] * 3))

    # Add m next to powers of two
    for xs in powers_of_two_sets(rng, 200000):
        rows.append(solver_row([(x, coordinate(rng), coordinate(rng)) for x in xs]))

    styles = ["random", "line", "line", "max", "min"]
    while len(rows) < count:
        n = rng.choice([3, 16]) if rng.random() < 0.25 else rng.randint(3, 16)
        _, hits = hit_set(rng, n, random_radii(rng), rng.choice(styles))
        rows.append(solver_row(hits))
    return rows


def reciprocal_vectors(rng, count):
    values = set()
    for e in range(28):
        for m in ((1 << e), (1 << e) + 1, (1 << (e + 1)) - 1, (1 << e) - 1):
            if 0 < m < (1 << 28):
                values.add(m)
    # Cover both edges of every seed interval
    for t in range(64):
        for a in ((1 << 15) + (t << 9), (1 << 15) + (t << 9) + 511):
            for e in (15, 16, 27):
                values.add(a << (e - 15))
    values = sorted(values)
    while len(values) < count:
        e = rng.randint(1, 27)
        values.append(rng.randint(1 << e, (1 << (e + 1)) - 1))
    rows = []
    for m in values:
        e, r1 = reciprocal(m)
        rows.append({"m": m, "shift": e, "recip": r1})
    return rows


def mask_with(rng, n):
    return sum(1 << layer for layer in rng.sample(range(16), n))


def weights(rng):
    pick = rng.random()
    if pick < 0.2:
        return {"w_hit": 255, "w_hole": 255, "w_chi": 255}
    if pick < 0.3:
        return {"w_hit": 0, "w_hole": 0, "w_chi": 0}
    w_chi = rng.randint(0, 16) if pick < 0.8 else rng.randint(0, 255)
    return {"w_hit": rng.randint(0, 255), "w_hole": rng.randint(0, 64), "w_chi": w_chi}


def scorer_row(v):
    return {**v, **score(v)}


def scorer_vectors(rng, count, solved):
    rows = []

    # Chain the solver vectors
    for s in solved:
        if s["zero_det"] or s["n"] == 0:
            continue
        cap = rng.randint(0, 4095)
        rows.append(scorer_row({
            "n_y": s["n_y"], "n_z": s["n_z"], "shift": s["shift"], "recip": s["recip"], "n": s["n"],
            "kept_mask": mask_with(rng, s["n"]), **weights(rng), "cap_en": rng.randint(0, 1), "cap": cap,
        }))

    # Put the thresholds and clamps next
    def corner(n_y, n_z, shift, recip, n, mask, w_hit, w_hole, w_chi, cap_en=0, cap=0):
        rows.append(scorer_row({
            "n_y": n_y, "n_z": n_z, "shift": shift, "recip": recip, "n": n, "kept_mask": mask,
            "w_hit": w_hit, "w_hole": w_hole, "w_chi": w_chi, "cap_en": cap_en, "cap": cap,
        }))

    for e in (0, 1, 16, 27, 31):
        low = (1 << e) - 1
        for nt in ((1 << 17) - 1, 1 << 17, (1 << 17) + 1):
            for recip in (32768, 65535, 0):
                for fill in (0, low):
                    value = (nt << e) | fill
                    if value < (1 << 62):
                        corner(value, 0, e, recip, 16, 0xFFFF, 200, 100, 1)
                        corner(0, value, e, recip, 16, 0xFFFF, 200, 100, 1)
    corner((1 << 62) - 1, (1 << 62) - 1, 0, 65535, 16, 0xFFFF, 255, 255, 255)
    corner((1 << 62) - 1, 0, 31, 65535, 16, 0xFFFF, 255, 255, 255)
    corner(0, 0, 0, 0, 16, 0xFFFF, 255, 0, 0)
    corner(0, 0, 0, 0, 31, 0xFFFF, 255, 255, 0)
    corner(0, 0, 0, 0, 31, 0x0001, 255, 255, 0)
    corner(0, 0, 0, 0, 2, 0x8001, 10, 255, 0)
    corner(0, 0, 0, 0, 3, 0x8001, 255, 255, 0)
    corner(0, 0, 0, 0, 2, 0x8001, 255, 255, 0)
    corner(0, 0, 0, 0, 0, 0x8000, 255, 255, 0)
    corner(((1 << 17) - 1) << 10, ((1 << 17) - 1) << 10, 10, 65535, 16, 0xFFFF, 255, 0, 255)
    corner(((1 << 17) - 1) << 3, ((1 << 17) - 1) << 3, 3, 65535, 16, 0xFFFF, 255, 0, 1)
    for cap in (0, 1, 4079, 4080, 4081, 4095):
        corner(0, 0, 0, 0, 16, 0xFFFF, 255, 0, 0, 1, cap)
        corner(0, 0, 0, 0, 31, 0xFFFF, 255, 0, 0, 1, cap)
    for mask in (0x8001, 0x0001, 0x8000, 0xFFFF, 0x0180, 0x7FFE, 0x1248):
        for n in (0, 1, 2, 3, 16, 31):
            corner(rng.randint(0, 1 << 40), rng.randint(0, 1 << 40), 20, 50000, n, mask, 200, 150, 90)

    # Fill with random in-range operands
    while len(rows) < count:
        bits_y = rng.randint(0, 62)
        bits_z = rng.randint(0, 62)
        n = rng.randint(0, 31) if rng.random() < 0.2 else rng.randint(3, 16)
        mask = rng.randint(1, 0xFFFF) if n > 16 or rng.random() < 0.2 else mask_with(rng, n) or 1
        rows.append(scorer_row({
            "n_y": rng.getrandbits(bits_y) if bits_y else 0, "n_z": rng.getrandbits(bits_z) if bits_z else 0,
            "shift": rng.randint(0, 31), "recip": rng.randint(32768, 65535) if rng.random() < 0.8 else rng.getrandbits(16),
            "n": n, "kept_mask": mask, **weights(rng), "cap_en": rng.randint(0, 1), "cap": rng.getrandbits(12),
        }))
    return rows


# Output

def pack(row, fields):
    word = 0
    total = 0
    for name, width in fields:
        value = row.get(name, 0) & ((1 << width) - 1)
        word = (word << width) | value
        total += width
    assert total % 4 == 0
    return f"{word:0{total // 4}x}"


def write(folder, name, rows, fields):
    path = folder / f"{name}.hex"
    path.write_text("".join(pack(row, fields) + "\n" for row in rows))
    print(f"wrote {len(rows)} vectors to {path}")
    return len(rows)


def main():
    parser = argparse.ArgumentParser(description="Write the unit vectors of the fit arithmetic.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "arith"))
    parser.add_argument("--seed", type=int, default=20261222)
    parser.add_argument("--count", type=int, default=3000)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    print("forming term vectors")
    term = term_vectors(rng, args.count)
    print("forming solver vectors")
    solved = solver_vectors(rng, args.count)
    print("forming reciprocal vectors")
    recip = reciprocal_vectors(rng, args.count)
    print("forming scorer vectors")
    scored = scorer_vectors(rng, 2 * args.count, solved)

    counts = [
        write(folder, "term", term, TERM_FIELDS),
        write(folder, "solver", solved, SOLVER_FIELDS),
        write(folder, "reciprocal", recip, RECIPROCAL_FIELDS),
        write(folder, "scorer", scored, SCORER_FIELDS),
    ]
    (folder / "counts.hex").write_text("".join(f"{c:08x}\n" for c in counts))
    print(f"wrote counts {counts}")


if __name__ == "__main__":
    main()
