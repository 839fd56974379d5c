"""Search of every input sequence for the fold unit's adder schedule.

The schedule depends only on how many terms each key has, not on keys or values, so we search the
states of a small abstract machine: the count of terms in the collector and, for each record still
waiting for an add, its age and what it waits for. The merge tree offers one token a cycle: a bubble,
another term of the same key, the first term of a new key, or the end of a group. A record of n terms
needs n - 1 adds: a first pair, a second pair when n = 4, and a final add when n > 2 on the pair sums.

Each add has a window in cycles after its record's close. The adder takes, in each cycle, the add with
the least slack, a final add before a first pair before a second pair at equal slack, and it assumes a
first pair whenever the collector holds two or more terms, since the operand selects are registered a
cycle ahead; that cycle is lost when no record closes. A miss is an add left past its window, which
the unit could only avoid by holding the tree.
"""

import argparse
import collections
import sys

LATENCY = 4


class Windows:
    def __init__(self, first=1, second=2, final=1, line=2 * LATENCY + 2):
        self.first = first              # last cycle of a first pair after the close
        self.second = second            # last cycle of a second pair after the close
        self.final = final              # cycles a final add may wait after its pair sum leaves the adder
        self.line = line                # line stages: a final add must enter by line - LATENCY


# The fixed tile's fold unit: hold_a and hold_b give the first pair one more cycle, line_extra keeps v3
# to the second cycle, sum_delay gives the final add one more cycle, and the line has 2L + 2 stages.
FIXED_TILE = Windows()

# The released fold unit: fixed slots, first pair at the close, second pair the cycle after, final add
# as its last pair sum leaves the adder, 2L + 1 stages.
RELEASED = Windows(first=0, second=1, final=0, line=2 * LATENCY + 1)


def step(windows, state, token):
    """One cycle: returns the next state, or the add that missed its window."""
    count, records = state
    records = [list(record) for record in records]

    candidates = []
    for index, (age, terms, pairs, last_pair, final_done) in enumerate(records):
        for pair in pairs:
            deadline = windows.first if pair == "first" else windows.second
            candidates.append((deadline - age, 0 if pair == "first" else 1, index, pair))
        if not pairs and not final_done and age >= last_pair + LATENCY:
            deadline = min(last_pair + LATENCY + windows.final, windows.line - LATENCY)
            candidates.append((deadline - age, -1, index, "final"))
    if count >= 2:
        candidates.append((windows.first, 0, -1, "first at close"))
    candidates.sort()

    closing = None
    next_count = count
    if token == "same":
        next_count = count + 1
    elif token in ("new", "end"):
        next_count = 1 if token == "new" else 0
        if count >= 2:
            pairs = ("first", "second") if count == 4 else ("first",)
            closing = [0, count, pairs, None, count == 2]

    if candidates:
        _, _, index, add = candidates[0]
        if add == "first at close":
            if closing is not None:
                closing[2] = tuple(pair for pair in closing[2] if pair != "first")
                closing[3] = 0
        elif add == "final":
            records[index][4] = True
        else:
            record = records[index]
            record[2] = tuple(pair for pair in record[2] if pair != add)
            record[3] = record[0] if record[3] is None else max(record[3], record[0])
    if closing is not None:
        records.append(closing)

    kept = []
    for age, terms, pairs, last_pair, final_done in records:
        for pair in pairs:
            deadline = windows.first if pair == "first" else windows.second
            if age >= deadline:
                return None, f"{pair} pair of {terms} terms"
        if not pairs and not final_done:
            if age >= min(last_pair + LATENCY + windows.final, windows.line - LATENCY):
                return None, f"final add of {terms} terms"
        if pairs or not final_done:
            kept.append((age + 1, terms, pairs, last_pair, final_done))
    return (next_count, tuple(sorted(kept))), None


def search(windows):
    """Every reachable state; returns (states, None) or (states, (miss, tokens that lead to it))."""
    start = (0, ())
    parent = {start: None}
    queue = collections.deque([start])
    while queue:
        state = queue.popleft()
        for token in ("bubble", "same", "new", "end"):
            if token == "same" and not 1 <= state[0] < 4:
                continue
            following, miss = step(windows, state, token)
            if miss:
                tokens = [token]
                back = state
                while parent[back] is not None:
                    back, previous = parent[back]
                    tokens.append(previous)
                return len(parent), (miss, list(reversed(tokens)))
            if following not in parent:
                parent[following] = (state, token)
                queue.append(following)
    return len(parent), None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", action="store_true", help="search the released fold unit instead")
    args = parser.parse_args()
    windows = RELEASED if args.released else FIXED_TILE
    states, miss = search(windows)
    if miss:
        reason, tokens = miss
        print(f"fold_schedule: {reason} missed its window after: {' '.join(tokens)}")
        sys.exit(1)
    print(f"fold_schedule: {states} states, no add misses its window")


if __name__ == "__main__":
    main()
