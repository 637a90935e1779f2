# Error of the model's equalizer against a floating-point inverse of G, by range of s2
import argparse
import cmath
import random
from multiprocessing import Pool

import fde_model as m

RANGES = [(1, 2**13)] + [(k * 4096 + 1, (k + 1) * 4096) for k in range(2, 16)]
RANGES[-1] = (RANGES[-1][0], 65535)


def sweep(job):
    low, high, seed, count, top_power = job
    rng = random.Random(seed)

    def response(power):
        return m.quantize(cmath.rect(power ** 0.5, 2 * cmath.pi * rng.random()))

    def received(h):
        x1 = m.qpsk(rng, 0.5)
        x2 = m.qpsk(rng, 0.5)
        h = [complex(*p) / (1 << 15) for p in h]
        y1 = h[0] * x1 - h[1] * x2
        y2 = h[3].conjugate() * x1 + h[2].conjugate() * x2
        return m.quantize(y1), m.quantize(y2)

    worst = {"lambda": 0.0, "error": 0.0, "min1": 0.0}
    for _ in range(count):
        h = [response(rng.uniform(0.01, top_power)) for _ in range(4)]
        y1, y2 = received(h)
        s2 = rng.randint(low, high)
        fixed = m.equalize(*h, y1, y2, s2)
        reference, smallest = m.float_mmse(*h, y1, y2, s2)
        for got, want in zip(fixed, reference):
            error = max(abs(got[0] - want[0]), abs(got[1] - want[1]))
            worst["lambda"] = max(worst["lambda"], error * smallest)
            worst["error"] = max(worst["error"], error)
            worst["min1"] = max(worst["min1"], error * min(smallest, 1.0))
    return low, high, worst


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pairs", type=int, default=4000, help="random pairs per range of s2")
    parser.add_argument("--power", type=float, default=0.5, help="largest response power")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    jobs = [(low, high, 100 + n, args.pairs, args.power) for n, (low, high) in enumerate(RANGES)]
    with Pool(args.jobs) as pool:
        for low, high, worst in pool.map(sweep, jobs):
            print(f"s2 {low:6d} to {high:6d}: error x lambda {worst['lambda']:.2f}, error {worst['error']:.2f}, "
                  f"error x min(lambda, 1) {worst['min1']:.2f} LSB")
