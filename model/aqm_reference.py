#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# aqm_reference.py
# Bit-exact reference model of the control law
# -----------------------------------------------------------------------------
"""Reference model of the sapodilla-aqm control law.

usage:
    python3 model/aqm_reference.py --self-test
    python3 model/aqm_reference.py --check tests/cases/NAME.vec tests/cases/NAME.pol

--check recomputes every verdict of a vector file from its policy file and
exits non-zero on the first difference.
"""

import argparse
import sys
from dataclasses import dataclass

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------
MASK14 = (1 << 14) - 1
MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1

INTERVAL_MIN = 128
INTERVAL_UNIT_NS = 32
I_MAX = MASK16 * INTERVAL_UNIT_NS
COUNT_MAX = MASK16
REC_MIN = 256
REC_MAX = MASK16

PASS = 0
MARK = 1
DROP = 2
VERDICT_NAMES = {PASS: "pass", MARK: "mark", DROP: "drop"}

FUNCTIONS = 256
DEFAULT_TARGET_NS = 5000
DEFAULT_INTERVAL = 3125


# -----------------------------------------------------------------------------
# Event and verdict words
# -----------------------------------------------------------------------------
def make_event(queue, tag, length, timestamp):
    return ((queue & 0xFFF) << 52) | ((tag & 0x3F) << 46) | ((length & MASK14) << 32) | (timestamp & MASK32)


def split_event(event_word):
    queue = (event_word >> 52) & 0xFFF
    tag = (event_word >> 46) & 0x3F
    length = (event_word >> 32) & MASK14
    timestamp = event_word & MASK32
    return queue, tag, length, timestamp


def make_verdict_word(queue, tag, verdict):
    return (queue << 8) | (tag << 2) | verdict


def function_of(queue):
    return (queue >> 4) & 0xFF


# -----------------------------------------------------------------------------
# Policy word
# -----------------------------------------------------------------------------
@dataclass
class Policy:
    target_ns: int
    interval: int
    ecn_enable: int
    law_enable: int


def encode_policy(target_ns, interval, ecn_enable, law_enable):
    """Word as written over AHB-Lite (the interval is not clamped here)."""
    return ((law_enable & 1) << 33) | ((ecn_enable & 1) << 32) | ((interval & MASK16) << 16) | (target_ns & MASK16)


def store_policy(word):
    """Word as held in u_policy: an interval below 128 is stored as 128."""
    interval = (word >> 16) & MASK16
    if interval < INTERVAL_MIN:
        word = (word & ~(MASK16 << 16)) | (INTERVAL_MIN << 16)
    return word & ((1 << 34) - 1)


def decode_policy(word):
    policy = Policy(
        target_ns=word & MASK16,
        interval=(word >> 16) & MASK16,
        ecn_enable=(word >> 32) & 1,
        law_enable=(word >> 33) & 1,
    )
    if policy.interval < INTERVAL_MIN:
        raise ValueError(f"stored interval {policy.interval} is below {INTERVAL_MIN}")
    return policy


DEFAULT_POLICY = encode_policy(DEFAULT_TARGET_NS, DEFAULT_INTERVAL, 0, 1)


# -----------------------------------------------------------------------------
# Context line
# -----------------------------------------------------------------------------
@dataclass
class Context:
    first_above: int = 0
    drop_next: int = 0
    count: int = 0
    last_count: int = 0
    rec_inv_sqrt: int = 0
    dropping: int = 0
    above: int = 0


def unpack_context(line):
    return Context(
        first_above=line & MASK32,
        drop_next=(line >> 32) & MASK32,
        count=(line >> 64) & MASK16,
        last_count=(line >> 80) & MASK16,
        rec_inv_sqrt=(line >> 96) & MASK16,
        dropping=(line >> 112) & 1,
        above=(line >> 113) & 1,
    )


def pack_context(context):
    return (
        (context.first_above & MASK32)
        | ((context.drop_next & MASK32) << 32)
        | ((context.count & MASK16) << 64)
        | ((context.last_count & MASK16) << 80)
        | ((context.rec_inv_sqrt & MASK16) << 96)
        | ((context.dropping & 1) << 112)
        | ((context.above & 1) << 113)
    )


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------
def after(time, now):
    """True when time lies ahead of now. A time more than I_MAX ahead is stale and counts as passed."""
    return 0 < ((time - now) & MASK32) <= I_MAX


def newton(rec, count):
    product_1 = rec * rec
    product_2 = count * product_1
    three = 3 << 32
    value = 0 if product_2 >= three else (three - product_2) >> 2
    product_3 = value * rec
    return min(max(product_3 >> 31, REC_MIN), REC_MAX)


def increment(interval, rec):
    return (interval * rec) >> 11


# -----------------------------------------------------------------------------
# Per-event law
# -----------------------------------------------------------------------------
def apply_event(line, policy_word, event_word, now):
    """Return (new line, verdict) for one event accepted at time now."""
    policy = decode_policy(policy_word)
    if not policy.law_enable:
        return line, PASS

    state = unpack_context(line)
    new = unpack_context(line)
    interval = policy.interval
    interval_ns = interval * INTERVAL_UNIT_NS
    timestamp = event_word & MASK32
    sojourn = (now - timestamp) & MASK32

    # above-target tracking
    if (sojourn >> 31) or sojourn < policy.target_ns:
        new.above = 0
        ok = False
    elif not state.above:
        new.above = 1
        new.first_above = (now + interval_ns) & MASK32
        ok = False
    else:
        ok = not after(state.first_above, now)

    # drop state
    drop = False
    if state.dropping:
        if not ok:
            new.dropping = 0
        elif not after(state.drop_next, now):
            drop = True
            new.count = min(state.count + 1, COUNT_MAX)
            new.rec_inv_sqrt = newton(state.rec_inv_sqrt, new.count)
            new.drop_next = (now + increment(interval, new.rec_inv_sqrt)) & MASK32
    elif ok:
        drop = True
        new.dropping = 1
        delta = (state.count - state.last_count) & MASK16
        recent = after(state.drop_next, now) or ((now - state.drop_next) & MASK32) < 16 * interval_ns
        if delta > 1 and recent:
            new.count = delta
            new.rec_inv_sqrt = newton(state.rec_inv_sqrt, delta)
        else:
            new.count = 1
            new.rec_inv_sqrt = REC_MAX
        new.last_count = new.count
        new.drop_next = (now + increment(interval, new.rec_inv_sqrt)) & MASK32

    if not drop:
        verdict = PASS
    elif policy.ecn_enable:
        verdict = MARK
    else:
        verdict = DROP
    return pack_context(new), verdict


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------
class ReferenceModel:
    """Per-queue sequential model. Queues are independent, so the cache does not appear."""

    def __init__(self, policy_words=None):
        self.policy = [DEFAULT_POLICY] * FUNCTIONS
        if policy_words is not None:
            for function, word in enumerate(policy_words):
                self.write_policy(function, word)
        self.lines = {}
        self.counters = [[0, 0, 0, 0] for _ in range(FUNCTIONS)]

    def write_policy(self, function, word):
        self.policy[function] = store_policy(word)

    def context(self, queue):
        return unpack_context(self.lines.get(queue, 0))

    def process(self, now, event_word):
        queue, _tag, length, _timestamp = split_event(event_word)
        function = function_of(queue)
        line = self.lines.get(queue, 0)
        new_line, verdict = apply_event(line, self.policy[function], event_word, now & MASK32)
        self.lines[queue] = new_line

        # passed, marked, dropped, dropped bytes
        counters = self.counters[function]
        counters[verdict] = (counters[verdict] + 1) & MASK32
        if verdict == DROP:
            counters[3] = (counters[3] + length) & MASK32
        return verdict


# -----------------------------------------------------------------------------
# Vector files
# -----------------------------------------------------------------------------
def read_hex_words(path):
    words = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def check_vectors(vector_path, policy_path):
    policy_words = read_hex_words(policy_path)
    if len(policy_words) != FUNCTIONS:
        print(f"FAIL {policy_path}: {len(policy_words)} policy words, expected {FUNCTIONS}")
        return 1
    words = read_hex_words(vector_path)
    count = words[0] & MASK32
    if count != len(words) - 1:
        print(f"FAIL {vector_path}: header says {count} events, file holds {len(words) - 1}")
        return 1

    model = ReferenceModel(policy_words)
    previous_now = 0
    mix = [0, 0, 0]
    for index, word in enumerate(words[1:], start=1):
        now = (word >> 96) & MASK32
        event_word = (word >> 32) & ((1 << 64) - 1)
        expected = word & 3
        if now < previous_now:
            print(f"FAIL {vector_path} event {index}: now {now} is below {previous_now}")
            return 1
        previous_now = now
        verdict = model.process(now, event_word)
        if verdict != expected:
            queue = split_event(event_word)[0]
            print(f"FAIL {vector_path} event {index}: queue 0x{queue:03x} now {now} "
                  f"file {expected} model {verdict}")
            return 1
        mix[verdict] += 1
    print(f"PASS {vector_path}: {count} events, pass {mix[PASS]} mark {mix[MARK]} drop {mix[DROP]}")
    return 0


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
def self_test():
    failures = 0

    def expect(name, value, wanted):
        nonlocal failures
        status = "ok  " if value == wanted else "FAIL"
        if value != wanted:
            failures += 1
        print(f"{status} {name}: {value} (expected {wanted})")

    # newton and increment
    expect("newton(65535, 2)", newton(65535, 2), 32769)
    expect("newton(32769, 3)", newton(32769, 3), 36864)
    expect("newton(257, 65535) lower clamp", newton(257, 65535), 256)
    expect("newton(65535, 65535) with v = 0", newton(65535, 65535), 256)
    expect("newton(65535, 1) upper clamp", newton(65535, 1), 65535)
    expect("incr(128, 256)", increment(128, 256), 16)
    expect("incr(128, 65535)", increment(128, 65535), 4095)
    expect("incr(65535, 65535)", increment(65535, 65535), 2097088)

    # stale-time rule
    base = 1_000_000
    expect("after(now + I_MAX)", after(base + I_MAX, base), True)
    expect("after(now + I_MAX + 1)", after(base + I_MAX + 1, base), False)
    expect("after(now)", after(base, base), False)
    expect("first_above after 2.5 s idle", after(base + 100_000, base + 2_500_000_000), False)
    expect("first_above after 4.3 s idle", after(base + 100_000, (base + 4_300_000_000) & MASK32), False)

    # context packing
    context = Context(0x89ABCDEF, 0x01234567, 0xBEEF, 0x1234, 0x8001, 1, 1)
    line = pack_context(context)
    expect("context line", hex(line), hex(0x3_8001_1234_BEEF_01234567_89ABCDEF))
    expect("context round trip", unpack_context(line), context)

    # interval clamp at write
    expect("stored interval", (store_policy(encode_policy(100, 5, 0, 1)) >> 16) & MASK16, 128)

    # one drop at the minimum interval
    fast = store_policy(encode_policy(1000, 128, 0, 1))
    first_line, verdict = apply_event(0, fast, make_event(1, 0, 64, 0), 2000)
    expect("first event above target", (verdict, unpack_context(first_line).first_above), (PASS, 2000 + 4096))
    second_line, verdict = apply_event(first_line, fast, make_event(1, 1, 64, 3000), 6096)
    second = unpack_context(second_line)
    expect("entering dropping", (verdict, second.count, second.rec_inv_sqrt, second.drop_next),
           (DROP, 1, 65535, 6096 + 4095))
    _line, verdict = apply_event(second_line, fast | (1 << 32), make_event(1, 2, 64, 9000), 10191)
    expect("ECN mark at drop_next", verdict, MARK)
    _line, verdict = apply_event(second_line, fast & ~(1 << 33), make_event(1, 2, 64, 9000), 10191)
    expect("law disabled line", (verdict, _line), (PASS, second_line))

    # count ceiling at the minimum interval
    ceiling = Context(above=1, dropping=1, count=65534, last_count=1, rec_inv_sqrt=256, drop_next=5000)
    line, verdict = apply_event(pack_context(ceiling), fast, make_event(2, 0, 64, 0), 5000)
    state = unpack_context(line)
    expect("count reaches 65535", (verdict, state.count, state.rec_inv_sqrt, state.drop_next),
           (DROP, 65535, 256, 5016))
    line, verdict = apply_event(line, fast, make_event(2, 1, 64, 0), 5016)
    state = unpack_context(line)
    expect("count saturates", (verdict, state.count, state.rec_inv_sqrt, state.drop_next),
           (DROP, 65535, 256, 5032))

    print("self-test " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 1 if failures else 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="sapodilla-aqm reference model")
    parser.add_argument("--self-test", action="store_true", help="check hand-worked values")
    parser.add_argument("--check", nargs=2, metavar=("VEC", "POL"), help="recompute the verdicts of a vector file")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if arguments.check:
        return check_vectors(*arguments.check)
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
