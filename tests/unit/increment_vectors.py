#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# increment_vectors.py
# Golden vectors for the Newton and increment pipeline
# -----------------------------------------------------------------------------
import argparse
import math
import random

MASK32 = (1 << 32) - 1
THREE_SCALED = 3 << 32


def newton(rec, count):
    square = rec * rec
    product = count * square
    factor = 0 if product >= THREE_SCALED else (THREE_SCALED - product) >> 2
    estimate = factor * rec
    return min(max(estimate >> 31, 256), 65535)


def increment(interval, rec):
    return (interval * rec) >> 11


def expected(enable, rec_in, count, interval, now):
    rec = newton(rec_in, count) if enable else rec_in
    return rec, (now + increment(interval, rec)) & MASK32


# -----------------------------------------------------------------------------
# Operand sets
# -----------------------------------------------------------------------------
def corner_cases(rng):
    recs = [0, 1, 255, 256, 257, 32768, 43690, 43691, 65534, 65535]
    counts = [0, 1, 2, 3, 4, 12, 48, 255, 256, 65534, 65535]
    intervals = [0, 1, 128, 129, 3125, 65535]
    nows = [0, 1, 0x7FFFFFFF, 0x80000000, MASK32 - 15, MASK32]
    cases = []
    for rec in recs:
        for count in counts:
            for interval in intervals:
                cases.append((1, rec, count, interval, rng.choice(nows)))
    for rec in recs:
        for interval in intervals:
            for now in nows:
                cases.append((0, rec, rng.randrange(1 << 16), interval, now))

    # count * rec^2 on both sides of 3 * 2^32, and exactly on it
    for count in list(range(4, 300)) + [rng.randrange(300, 1 << 16) for _ in range(200)]:
        edge = math.isqrt((THREE_SCALED - 1) // count)
        for rec in range(max(edge - 2, 0), min(edge + 3, 1 << 16)):
            cases.append((1, rec, count, rng.choice(intervals), rng.randrange(1 << 32)))
    for shift in range(0, 16):
        count = 3 << (2 * shift)
        rec = 1 << (16 - shift)
        if count < (1 << 16) and rec < (1 << 16):
            for step in (-1, 0, 1):
                cases.append((1, rec, count + step, 65535, rng.randrange(1 << 32)))
    return cases


def random_cases(rng, number):
    cases = []
    for _ in range(number):
        enable = 1 if rng.random() < 0.85 else 0
        rec = rng.randrange(1 << 16)
        count = rng.randrange(1 << 16) if rng.random() < 0.5 else rng.randrange(1, 64)
        interval = rng.randrange(1 << 16) if rng.random() < 0.7 else rng.randrange(128, 4096)
        cases.append((enable, rec, count, interval, rng.randrange(1 << 32)))
    return cases


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--random", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    cases = corner_cases(rng) + random_cases(rng, arguments.random)
    with open(arguments.output, "w") as vectors:
        for enable, rec_in, count, interval, now in cases:
            rec, drop_next = expected(enable, rec_in, count, interval, now)
            vectors.write(f"{enable:x} {rec_in:04x} {count:04x} {interval:04x} {now:08x} "
                          f"{rec:04x} {drop_next:08x}\n")
    print(f"{len(cases)} vectors written to {arguments.output}")


if __name__ == "__main__":
    main()
