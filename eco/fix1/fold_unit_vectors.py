#!/usr/bin/env python3
"""Generates the fold unit test's vectors: the token stream and the records that the unit must give."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
from fp import CANONICAL_NAN, INFINITY, SIGN, bf16_multiply, fold, fp32_add  # noqa: E402

# A stimulus word is {kind[1:0], closes a record, 2'b0, end, data[57:0]}, with data = {input[1:0], key[23:0],
# value[31:0]}, and a record word {6'b0, has_triple, group_end, key[23:0], sum[31:0]}
TOKEN = 0
IDLE = 1
CLEAR = 2
RESET = 3

# Keys of each term count, in parts
TERM_WEIGHTS = {1: 20, 2: 20, 3: 28, 4: 32}

# The testbench's memories, and idle cycles that let every record leave
STIMULUS_WORDS = 1 << 19
RECORD_WORDS = 1 << 18
DRAIN_CYCLES = 24


def pair(low, high):
    if low is None:
        return high
    if high is None:
        return low
    return fp32_add(low, high)


def documented_sum(terms):
    """((v0 + v1) + (v2 + v3)) with missing terms left out."""
    return pair(pair(terms.get(0), terms.get(1)), pair(terms.get(2), terms.get(3)))


def arrival_sum(terms):
    total = None
    for number in sorted(terms):
        total = pair(total, terms[number])
    return total


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.entries = []
        self.records = []
        self.open_key = None
        self.open_terms = {}
        self.last_key = None
        self.tokens = 0
        self.bubble_rate = 0.0
        self.bubble_length = 1
        self.back_to_back = False
        self.counts = {"keys 1": 0, "keys 2": 0, "keys 3": 0, "keys 4": 0, "end marks": 0, "empty groups": 0,
                       "idle cycles": 0, "clears": 0, "resets": 0, "dropped keys": 0,
                       "keys of 3 or 4 terms whose sum differs from the arrival-order sum": 0}

    # Entries
    def entry(self, kind, closes=0, end=0, data=0):
        self.entries.append((kind << 62) | (closes << 61) | (end << 58) | data)

    def garbage(self):
        return self.rng.getrandbits(59)

    def idle(self, cycles):
        for _ in range(cycles):
            word = self.garbage()
            self.entry(IDLE, end=word >> 58, data=word & ((1 << 58) - 1))
        self.counts["idle cycles"] += cycles

    def bubbles(self):
        if self.back_to_back:
            self.back_to_back = False
        elif self.rng.random() < self.bubble_rate:
            self.idle(self.rng.randint(1, self.bubble_length))

    def close(self, group_end):
        value = documented_sum(self.open_terms)
        assert value == fold([self.open_terms.get(number) for number in range(4)])
        self.records.append((1 << 57) | (group_end << 56) | (self.open_key << 32) | value)
        terms = len(self.open_terms)
        self.counts[f"keys {terms}"] += 1
        if terms >= 3 and arrival_sum(self.open_terms) != value:
            self.counts["keys of 3 or 4 terms whose sum differs from the arrival-order sum"] += 1
        self.open_key = None
        self.open_terms = {}

    def token(self, number, key, value):
        self.bubbles()
        closes = 0
        if self.open_key is not None and key != self.open_key:
            self.close(0)
            closes = 1
        if self.open_key == key:
            assert number > max(self.open_terms)
        self.open_key = key
        self.open_terms[number] = value
        self.last_key = key
        self.entry(TOKEN, closes=closes, data=(number << 56) | (key << 32) | value)
        self.tokens += 1

    def end(self):
        self.bubbles()
        if self.open_key is None:
            self.records.append(1 << 56)
            self.counts["empty groups"] += 1
        else:
            self.close(1)
        self.entry(TOKEN, closes=1, end=1, data=self.garbage() & ((1 << 58) - 1))
        self.counts["end marks"] += 1
        self.tokens += 1

    def drop_open_key(self, kind, cycles):
        if self.open_key is not None:
            self.counts["dropped keys"] += 1
        self.open_key = None
        self.open_terms = {}
        for _ in range(cycles):
            self.entry(kind)
        self.counts["clears" if kind == CLEAR else "resets"] += 1
        self.back_to_back = True


class Values:
    """FP32 terms shaped like BF16 products, with zeros, infinities, NaNs and extreme exponents mixed in."""

    def __init__(self, rng):
        self.rng = rng

    def product(self, exponent):
        rng = self.rng
        exponent = max(3, min(252, exponent))
        a_exponent = rng.randint(max(1, exponent - 126), min(254, exponent + 126))
        b_exponent = exponent - a_exponent + 127
        a = (rng.getrandbits(1) << 15) | (a_exponent << 7) | rng.getrandbits(7)
        b = (rng.getrandbits(1) << 15) | (b_exponent << 7) | rng.getrandbits(7)
        return bf16_multiply(a, b)

    def special(self, previous):
        rng = self.rng
        sign = rng.getrandbits(1) << 31
        choice = rng.random()
        if choice < 0.25:
            return sign
        if choice < 0.40:
            return sign | INFINITY
        if choice < 0.50:
            return CANONICAL_NAN
        if choice < 0.55:
            return rng.choice([0xFFC00000, 0x7F800001, 0x7FFFFFFF])
        if choice < 0.75:
            return sign | (rng.randint(253, 254) << 23) | rng.getrandbits(23)
        if choice < 0.85:
            return sign | (rng.randint(1, 3) << 23) | rng.getrandbits(23)
        if choice < 0.90:
            return sign | rng.randint(1, (1 << 23) - 1)
        return previous ^ SIGN if previous is not None else sign

    def key_terms(self, numbers):
        rng = self.rng
        style = rng.random()
        terms = {}
        previous = None
        if style < 0.05:
            # Near overflow, mostly of one sign
            sign = rng.getrandbits(1) << 31
            for number in numbers:
                flip = SIGN if rng.random() < 0.2 else 0
                terms[number] = (sign ^ flip) | (rng.randint(252, 254) << 23) | rng.getrandbits(23)
            return terms
        if style < 0.12:
            # Large and small terms, where the pair order decides the rounding
            big = rng.randint(60, 190)
            for number in numbers:
                exponent = big - rng.choice([0, 23, 24, 24, 25]) if terms else big
                terms[number] = (rng.getrandbits(1) << 31) | (exponent << 23) | (rng.getrandbits(2) << 21)
            return terms
        if style < 0.16:
            # Near the flush threshold
            for number in numbers:
                terms[number] = (rng.getrandbits(1) << 31) | (rng.randint(1, 4) << 23) | rng.getrandbits(23)
            return terms
        center = rng.randint(40, 214)
        spread = rng.choice([0, 2, 8, 30])
        for number in numbers:
            if rng.random() < 0.10:
                value = self.special(previous)
            else:
                value = self.product(center + rng.randint(-spread, spread))
            terms[number] = value
            previous = value
        return terms


def terms_per_key(rng):
    return rng.choices(list(TERM_WEIGHTS), weights=list(TERM_WEIGHTS.values()))[0]


def group_keys(rng, count, after):
    if count == 0:
        return []
    style = rng.random()
    if style < 0.3:
        span = count
    elif style < 0.7:
        span = count * rng.randint(2, 8)
    else:
        span = min(1 << 24, count * rng.randint(100, 100000))
    start = rng.randint(0, (1 << 24) - span)
    keys = sorted(rng.sample(range(start, start + span), count))
    # The next group often starts on the key that ended the last one
    if after is not None and rng.random() < 0.3 and keys[0] != after:
        keys[0] = after
        keys = sorted(set(keys))
    return keys


def emit_key(stream, values, key, numbers=None):
    if numbers is None:
        numbers = sorted(stream.rng.sample(range(4), terms_per_key(stream.rng)))
    terms = values.key_terms(numbers)
    for number in numbers:
        stream.token(number, key, terms[number])


def emit_group(stream, values, first_key=None):
    rng = stream.rng
    size = rng.choice([0, 1, 2, 3]) if rng.random() < 0.3 else rng.randint(4, 40)
    if first_key is not None:
        size = max(size, 1)
    keys = group_keys(rng, size, stream.last_key)
    if first_key is not None and keys[0] != first_key:
        keys = sorted(set([first_key] + [key for key in keys if key > first_key]))
    for key in keys:
        emit_key(stream, values, key)
    stream.end()

    # Runs of end marks
    if rng.random() < 0.05:
        for _ in range(rng.randint(1, 6)):
            stream.end()


def choose_bubbles(stream):
    rng = stream.rng
    stream.bubble_rate = rng.choice([0.0, 0.0, 0.0, 0.05, 0.2, 0.5])
    stream.bubble_length = rng.choice([1, 1, 2, 4, 12])


def cut_open_key(stream, values, kind, drain):
    """A group cut by a clear or reset with a key still open, after the closed keys have left or at once."""
    rng = stream.rng
    keys = group_keys(rng, rng.randint(2, 7), None)
    for key in keys[:-1]:
        emit_key(stream, values, key)
    numbers = sorted(rng.sample(range(4), rng.randint(1, 4)))
    taken = numbers[: rng.randint(1, len(numbers))]
    terms = values.key_terms(taken)
    for number in taken:
        stream.token(number, keys[-1], terms[number])
    if drain:
        stream.idle(DRAIN_CYCLES)
    stream.drop_open_key(kind, 1 if kind == CLEAR else rng.randint(1, 3))
    return keys[-1]


def seed_stream(seed, tokens):
    rng = random.Random(seed)
    stream = Stream(rng)
    values = Values(rng)
    stream.drop_open_key(RESET, 2)

    # The first token after the reset: an end mark in odd seeds, a key in even ones
    if seed % 2:
        stream.end()
    spec_key = (5 << 12) | 9
    stream.token(0, spec_key, 0x3F800000)
    stream.token(2, spec_key, 0x33800000)
    stream.token(3, spec_key, 0x33800000)
    stream.end()
    assert stream.records[-1] & 0xFFFFFFFF == 0x3F800001

    # Every subset of inputs once
    for mask in range(1, 16):
        numbers = [number for number in range(4) if mask >> number & 1]
        emit_key(stream, values, mask, numbers)
    stream.end()

    # Clears and resets in mid-group: one clear after the line has drained, one clear and one reset at once
    cuts = {tokens // 2: (CLEAR, True), 5 * tokens // 8: (CLEAR, False), 3 * tokens // 4: (RESET, False)}
    while stream.tokens < tokens:
        if rng.random() < 0.1:
            choose_bubbles(stream)
        due = [mark for mark in cuts if stream.tokens >= mark]
        if due:
            # The token in the first cycle after the cut is of the dropped key
            dropped = cut_open_key(stream, values, *cuts.pop(due[0]))
            emit_group(stream, values, first_key=dropped)
        else:
            emit_group(stream, values)
    stream.idle(DRAIN_CYCLES)
    return stream


def write_words(path, header, words, width):
    with open(path, "w") as out:
        out.write(f"// {header}\n")
        out.write(f"{len(words):0{width}x}\n")
        for word in words:
            out.write(f"{word:0{width}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--tokens", type=int, default=60000, help="tokens of each seed")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    entries = []
    records = []
    totals = {}
    tokens = 0
    for seed in arguments.seeds:
        stream = seed_stream(seed, arguments.tokens)
        entries += stream.entries
        records += stream.records
        tokens += stream.tokens
        for name, count in stream.counts.items():
            totals[name] = totals.get(name, 0) + count
    if len(entries) >= STIMULUS_WORDS or len(records) >= RECORD_WORDS:
        sys.exit(f"{len(entries)} entries and {len(records)} records do not fit the testbench's memories")

    arguments.out.mkdir(parents=True, exist_ok=True)
    header = f"fold_unit_vectors.py --seeds {' '.join(map(str, arguments.seeds))} --tokens {arguments.tokens}"
    write_words(arguments.out / "stimulus.hex", header, entries, 16)
    write_words(arguments.out / "records.hex", header, records, 16)
    lines = [f"seeds {' '.join(map(str, arguments.seeds))}: {len(entries)} cycles, {tokens} tokens, "
             f"{len(records)} records"]
    lines += [f"{name}: {count}" for name, count in totals.items()]
    (arguments.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
