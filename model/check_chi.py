# Chi-square accuracy check

import random
import sys

import fit_math

TRACKS = 12000
SEED = 20240611
SIGMAS = (0.0, 0.5, 2.0, 8.0, 30.0, 120.0)


def least_squares_residual(xs, values):
    # Fit a line in double precision and sum the squared residuals
    count = len(xs)
    x_mean = sum(xs) / count
    v_mean = sum(values) / count
    sxx = sum((x - x_mean) ** 2 for x in xs)
    sxv = sum((x - x_mean) * (v - v_mean) for x, v in zip(xs, values))
    slope = sxv / sxx
    intercept = v_mean - slope * x_mean
    return sum((v - intercept - slope * x) ** 2 for x, v in zip(xs, values))


def random_line(rng, xs, sigma):
    # Draw a full-range line and round noisy samples to 16 bits
    x_low = min(xs)
    x_high = max(xs)
    while True:
        v_low = rng.uniform(-32768, 32767)
        v_high = rng.uniform(-32768, 32767)
        slope = (v_high - v_low) / (x_high - x_low)
        values = [round(v_low + slope * (x - x_low) + rng.gauss(0.0, sigma)) for x in xs]
        if all(-32768 <= v <= 32767 for v in values):
            return values


def main():
    rng = random.Random(SEED)
    checked = 0
    saturated = 0
    failures = 0
    worst = 0.0
    for track in range(TRACKS):
        n = rng.randint(3, 16)
        while True:
            xs = [rng.randint(0, 255) for _ in range(n)]
            if len(set(xs)) > 1:
                break
        sigma = rng.choice(SIGMAS)
        ys = random_line(rng, xs, sigma)
        zs = random_line(rng, xs, sigma)

        # Run the fixed-point fit on layers carrying these radii
        radii = list(xs) + [0] * (fit_math.LAYERS - n)
        layer_hits = [(layer, ys[layer], zs[layer]) for layer in range(n)]
        result = fit_math.fit(layer_hits, radii, 0, 0, 0)

        for chi, values in ((result.chi_y, ys), (result.chi_z, zs)):
            if chi >= fit_math.CHI_MAX:
                saturated += 1
                continue
            exact = least_squares_residual(xs, values)
            bound = 2 + exact / 4096
            error = abs(chi - exact)
            worst = max(worst, error / bound)
            checked += 1
            if error > bound:
                failures += 1
                if failures <= 5:
                    print(f"miss: track {track} n={n} chi={chi} exact={exact:.3f} bound={bound:.3f}")

        if (track + 1) % 2000 == 0:
            print(f"{track + 1} tracks, {checked} projections checked, {failures} misses")

    print(f"{checked} projections within bound checked, {saturated} saturated, "
          f"worst error {worst:.3f} of the bound")
    if failures or checked < 10000:
        print(f"FAIL: {failures} projections outside |chi - c| <= 2 + c/4096")
        return 1
    print("PASS: fixed-point chi-square within 2 + c/4096 of the least-squares fit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
