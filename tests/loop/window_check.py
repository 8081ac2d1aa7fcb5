#!/usr/bin/env python3
# ==============================================================================
# window_check.py
# Shaper loop and scrub against the standard's unclamped update
# ==============================================================================
"""Runs random sequences of frames, idle stretches and scrubs through the
32-bit loop equations of ats_shaper_loop and through IEEE 802.1Qcr's update
on unbounded times, inside the conditions of the interface specification,
section 3.2, and fails on the first result that differs."""

import argparse
import random
import sys

MASK = (1 << 32) - 1
SIGN = 1 << 31
RATE_MAX = (1 << 24) - 1
LENGTH_MAX = (1 << 14) - 1
BURST_MAX = (1 << 16) - 1
STEP = 8192


def negative(value):
    return bool(value & SIGN)


def stale(age, bits):
    if bits == 1:
        return negative(age)
    return negative(age) and bool(age & (SIGN >> 1))


class Design:
    """32-bit loop registers and the scrub, as in the RTL"""

    def __init__(self, clamp_age, stale_bits):
        self.clamp_age = clamp_age
        self.stale_bits = stale_bits
        self.bucket = 0
        self.group = 0

    def clamp(self, sample):
        return (sample - self.clamp_age) & MASK

    def initialize(self, sample):
        self.bucket = self.group = self.clamp(sample)

    def scrub(self, sample):
        clamp = self.clamp(sample)
        if stale((self.bucket - clamp) & MASK, self.stale_bits):
            self.bucket = clamp
        if stale((self.group - clamp) & MASK, self.stale_bits):
            self.group = clamp

    def update(self, arrival, recovery, fill, residence):
        a, b, g = arrival & MASK, self.bucket, self.group
        delta = recovery - fill
        longer = max(recovery, fill)
        increment = recovery + max(0, delta)
        scheduler_latest = (not negative((b + recovery - a) & MASK)
                            and not negative((b + recovery - g) & MASK))
        group_after = not negative((g - a) & MASK)
        candidate_latest = (not negative((b + longer - a) & MASK)
                            and not negative((b + longer - g) & MASK))
        passed = (not negative((a + residence - g) & MASK)
                  and not negative((a + residence - recovery - b) & MASK))
        if scheduler_latest:
            eligibility = (b + recovery) & MASK
        elif group_after:
            eligibility = g
        else:
            eligibility = a
        if candidate_latest:
            bucket = (b + increment) & MASK
        elif group_after:
            bucket = (g + delta) & MASK
        else:
            bucket = (a + delta) & MASK
        if passed:
            self.bucket, self.group = bucket, eligibility
        return passed, eligibility


class Standard:
    """IEEE 802.1Qcr on unbounded integer times"""

    def __init__(self):
        self.bucket = -(1 << 60)
        self.group = -(1 << 60)

    def update(self, arrival, recovery, fill, residence):
        eligibility = max(arrival, self.group, self.bucket + recovery)
        if eligibility > arrival + residence:
            return False, eligibility
        full = self.bucket + fill
        self.bucket += recovery + (eligibility - full if eligibility >= full else 0)
        self.group = eligibility
        return True, eligibility


def pick(rng, top):
    choice = rng.randrange(6)
    if choice == 0:
        return top
    if choice == 1:
        return rng.randrange(min(top, 4) + 1)
    if choice == 2:
        return top - rng.randrange(min(top, 16) + 1)
    return rng.randrange(top + 1)


def run_sequence(rng, args, report):
    """One shaper and its group, from a core reset on"""
    design = Design(args.clamp_age, args.stale_bits)
    standard = Standard()
    now = rng.randrange(1 << 40)
    history = [now, now, now]
    design.initialize(history[-3])
    sweep_start = history[-3]
    frames = 0

    rate = pick(rng, RATE_MAX)
    burst = pick(rng, BURST_MAX)
    field = pick(rng, (1 << 13) - 1)
    residence = field * STEP
    if field == 0 and args.zero_limit:
        residence = args.zero_limit
    fill = burst * rate >> 10

    for _ in range(args.events):
        kind = rng.randrange(10)
        if kind < 3:
            # Time moves on: a crawl, a step, or a jump of up to a sweep's bound
            room = args.sweep - 1 - (now - sweep_start)
            scale = rng.choice([3, 1 << 10, 1 << 20, 1 << 27, args.sweep])
            advance = rng.randrange(max(1, min(scale, room) + 1))
            if advance >= room:
                advance = max(room, 0)
            now += advance
            history.append(now)
            continue
        if kind < 5 or now - sweep_start >= args.sweep // 2:
            # Scrub with the clamp time sampled two cycles earlier
            sample = history[-3] if len(history) >= 3 else history[0]
            design.scrub(sample)
            sweep_start = sample
            history.append(now)
            continue

        length = pick(rng, LENGTH_MAX)
        recovery = length * rate >> 10
        lag_bound = (1 << 30) - fill
        if lag_bound <= 0:
            continue
        lag = rng.choice([0, rng.randrange(1 << 14), rng.randrange(lag_bound),
                          lag_bound - 1 - rng.randrange(min(lag_bound, 1 << 20))])
        arrival = now - lag
        expected = standard.update(arrival, recovery, fill, residence)
        seen = design.update(arrival, recovery, fill, residence)
        frames += 1
        if expected[0] != seen[0] or (expected[0] and (expected[1] & MASK) != seen[1]):
            report.append(
                f"differs: now {now}, A {arrival} (lag {lag}), L {recovery}, F {fill}, "
                f"M {residence}: standard pass {expected[0]} ET {expected[1] & MASK}, "
                f"design pass {seen[0]} ET {seen[1]}")
            return frames, False
        history.append(now)
    return frames, True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sequences", type=int, default=4000)
    parser.add_argument("--events", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clamp-age", type=lambda text: int(text, 0),
                        default=(1 << 30) + (1 << 28) - (1 << 14))
    parser.add_argument("--stale-bits", type=int, choices=(1, 2), default=2)
    parser.add_argument("--sweep", type=lambda text: int(text, 0), default=1 << 29,
                        help="bound on the advance of time_now during one sweep")
    parser.add_argument("--zero-limit", type=lambda text: int(text, 0), default=0,
                        help="residence limit of a field of 0 (2^29 in the metal-only revisions)")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    frames = 0
    report = []
    for _ in range(args.sequences):
        count, agreed = run_sequence(rng, args, report)
        frames += count
        if not agreed:
            print(report[0])
            print(f"WINDOW FAIL after {frames} frames")
            return 1
    print(f"WINDOW PASS: {args.sequences} sequences, {frames} frames agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
