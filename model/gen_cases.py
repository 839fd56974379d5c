"""Writes the testbench's cases to tests/cases/<name>/ from the reference model."""

import argparse
import os
import random
import sys

from fp import float_to_bf16
from spgemm_model import (
    ELEMENTS_PER_BEAT,
    ENGINES,
    ERROR_FORMAT,
    ERROR_LIMIT,
    ERROR_NONE,
    ERROR_ORDER,
    ERROR_REGION,
    KIND_ILLEGAL,
    KStep,
    OperandBeat,
    a_element,
    b_element,
    default_band_limits,
    header_element,
    kstep_elements,
    pack_elements,
    run_job,
)
from vectors import CaseJob, write_case

GENERATOR = "model/gen_cases.py"
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

DEFAULT_LIMITS = default_band_limits(ENGINES)
ONE = float_to_bf16(1.0)


def bf16(value):
    return float_to_bf16(value)


def band_rows(band, limits=DEFAULT_LIMITS):
    """Rows of a band under ascending limits."""
    low = limits[band - 1] if band > 0 else 0
    high = limits[band] if band < len(limits) else 4096
    return range(low, high)


def random_value(rng, low=118, high=136):
    return (rng.randrange(2) << 15) | (rng.randrange(low, high + 1) << 7) | rng.randrange(128)


def random_counts(rng, total, empty_beats=True):
    counts = []
    while sum(counts) < total:
        count = rng.choice([0, 1, 2, 3, 5, 6, 7, 8, 8, 8, 8] if empty_beats else [1, 2, 3, 4, 5, 6, 7, 8, 8, 8])
        counts.append(min(count, total - sum(counts)))
    return counts or [0]


def scramble(beats, rng):
    """Random data in the element slots that op_tkeep leaves out."""
    scrambled = []
    for beat in beats:
        used = bin(beat.tkeep).count("1") // 4
        noise = 0
        for slot in range(used, ELEMENTS_PER_BEAT):
            noise |= rng.getrandbits(32) << (32 * slot)
        scrambled.append(OperandBeat(beat.tlast, beat.tkeep, beat.tdata | noise))
    return scrambled


def make_job(description, elements, limits=DEFAULT_LIMITS, counts=None, rng=None, codes=(ERROR_NONE,), keep=None):
    """A job from its elements; counts splits them into beats, keep overrides op_tkeep of given beats."""
    beats = pack_elements(elements, counts)
    if keep:
        beats = [
            OperandBeat(beat.tlast, keep.get(index, beat.tkeep), beat.tdata) for index, beat in enumerate(beats)
        ]
    if rng is not None:
        beats = scramble(beats, rng)
    result = run_job(beats, limits)
    if result.codes != frozenset(codes):
        raise AssertionError(f"{description}: codes {sorted(result.codes)}, expected {sorted(codes)}")
    return CaseJob(description, list(limits), beats, result)


def ksteps_job(
    description, ksteps, limits=DEFAULT_LIMITS, rng=None, split="dense", codes=(ERROR_NONE,), reserved=False
):
    elements = []
    for kstep in ksteps:
        elements += kstep_elements(kstep)
    if reserved and rng is not None:
        elements = [element | (rng.randrange(4) << 28) for element in elements]
    if split == "random":
        counts = random_counts(rng, len(elements))
    elif split == "tight":
        counts = random_counts(rng, len(elements), empty_beats=False)
    else:
        counts = None
    return make_job(description, elements, limits, counts, rng, codes)


def kstep(rows, columns, a_value=ONE, b_value=ONE):
    """k-step with the given rows and columns; values are constants or functions of the index."""
    a_of = a_value if callable(a_value) else (lambda row: a_value)
    b_of = b_value if callable(b_value) else (lambda column: b_value)
    return KStep([(row, a_of(row)) for row in sorted(rows)], [(column, b_of(column)) for column in sorted(columns)])


def random_kstep(rng, row_pool, column_pool, a_count, b_count, low=118, high=136):
    rows = rng.sample(row_pool, min(a_count, len(row_pool)))
    columns = rng.sample(column_pool, min(b_count, len(column_pool)))
    return kstep(rows, columns, lambda row: random_value(rng, low, high), lambda column: random_value(rng, low, high))


def good_job(rng, description="good job after an error"):
    ksteps = [random_kstep(rng, list(range(0, 4096, 61)), list(range(0, 4096, 97)), 6, 4) for _ in range(3)]
    return ksteps_job(description, ksteps, rng=rng, split="random")


# Random jobs

def random_limits(rng, ascending):
    limits = [rng.randrange(4097) for _ in range(ENGINES - 1)]
    return sorted(limits) if ascending else limits


def random_job(rng, description, limits, kstep_count, a_range, b_range, row_pool, column_pool, split):
    while True:
        ksteps = []
        for _ in range(kstep_count):
            a_count = rng.randint(*a_range)
            b_count = rng.randint(*b_range)
            ksteps.append(random_kstep(rng, row_pool, column_pool, a_count, b_count))
        elements = sum((kstep_elements(step) for step in ksteps), [])
        beats = pack_elements(elements)
        if run_job(beats, limits).codes == frozenset([ERROR_NONE]):
            return ksteps_job(description, ksteps, limits, rng, split, reserved=True)
        kstep_count = max(1, kstep_count * 3 // 4)


def case_random():
    rng = random.Random(1)
    spread = list(range(0, 4096, 37))
    columns = list(range(0, 4096, 53))
    collide_rows = rng.sample(range(4096), 60)
    collide_columns = rng.sample(range(4096), 24)
    extreme_rows = [0, 1, 681, 682, 4094, 4095]
    extreme_columns = [0, 1, 2047, 4095]
    plans = [
        ("default limits, sparse columns", DEFAULT_LIMITS, 40, (0, 20), (0, 10), spread, columns, "random"),
        ("ascending random limits", random_limits(rng, True), 30, (1, 24), (1, 8), spread, columns, "random"),
        ("unordered random limits", random_limits(rng, False), 30, (1, 24), (1, 8), spread, columns, "tight"),
        ("all rows in band 0 (limits 4096)", [4096] * (ENGINES - 1), 20, (1, 8), (1, 6), spread, columns, "random"),
        ("all rows in the last band (limits 0)", [0] * (ENGINES - 1), 20, (1, 8), (1, 6), spread, columns, "random"),
        ("repeated limits, empty bands", [1000, 1000, 1000, 3000, 3000], 30, (1, 16), (1, 8), spread, columns, "dense"),
        ("dense collisions", DEFAULT_LIMITS, 45, (0, 12), (0, 6), collide_rows, collide_columns, "random"),
        ("long sparse job", random_limits(rng, True), 70, (0, 10), (0, 6), spread, columns, "random"),
        ("index extremes", DEFAULT_LIMITS, 12, (1, 6), (1, 4), extreme_rows, extreme_columns, "random"),
    ]
    jobs = [random_job(rng, *plan) for plan in plans]

    empty = [kstep([], [1, 2]), kstep([5, 6], []), kstep([], []), kstep([], [])]
    jobs.insert(6, ksteps_job("empty job", [], rng=rng))
    jobs.insert(7, ksteps_job("empty k-steps only", empty, rng=rng, split="random"))
    return jobs


# Limits

def case_limits():
    rng = random.Random(2)
    jobs = []
    band0 = list(band_rows(0))
    band1 = list(band_rows(1))

    full = kstep(band0[:32], range(100, 116))
    jobs.append(ksteps_job("exactly 512 triples in band 0, one k-step", [full], rng=rng, split="random"))
    jobs.append(
        ksteps_job(
            "513 triples in band 0, one k-step: error 4",
            [kstep(band0[:27], range(100, 119))],
            rng=rng,
            codes=(ERROR_REGION,),
        )
    )
    jobs.append(good_job(rng))

    same = kstep(band0[:16], range(200, 212), lambda row: bf16(1.0 + (row % 8) / 8), bf16(0.5))
    jobs.append(ksteps_job("chunk closes before k-step 3 (576 > 512), fits beside the merged run", [same] * 4, rng=rng))
    half = kstep(band0[:16], range(300, 316), bf16(2.0), bf16(-0.75))
    jobs.append(
        ksteps_job(
            "two k-steps fill band 0 to exactly 512, a third closes the chunk",
            [half, half, kstep([5], [3000])],
            rng=rng,
            split="random",
        )
    )

    # Region error after passes, with k-steps still to come
    grow = [kstep(band0[:8], range(4 * index, 4 * index + 4), bf16(1.25), bf16(-3.0)) for index in range(15)]
    tail = [random_kstep(rng, band1[:64], list(range(0, 4096, 8)), 4, 4) for _ in range(20)]
    jobs.append(
        ksteps_job(
            "set 0 leaves 480 triples in band 0, a 40-product k-step in set 1 cannot fit: error 4",
            grow + [kstep(band0[100:140], [4000])] + tail,
            rng=rng,
            split="random",
            codes=(ERROR_REGION,),
        )
    )
    jobs.append(good_job(rng))

    small = [random_kstep(rng, list(range(0, 4096, 17)), list(range(0, 4096, 29)), 3, 2) for _ in range(16)]
    jobs.append(ksteps_job("exactly 15 k-steps: one set", small[:15], rng=rng, split="random"))
    jobs.append(ksteps_job("16 k-steps: the 16th opens the next set", small, rng=rng, split="random"))

    # Operand set capacity
    wide = [row for band in range(1, ENGINES) for row in band_rows(band)][::3][:1023]
    jobs.append(
        ksteps_job(
            "set holding exactly 1,024 A and 512 B entries, then a k-step in the next set",
            [
                kstep(wide, [10, 20], lambda row: bf16(1.0 + (row % 16) / 16)),
                kstep([7], range(1000, 1510), bf16(-1.5), lambda column: bf16(2.0 ** (column % 9 - 4))),
                kstep([8], [1000], bf16(3.0), bf16(5.0)),
            ],
            rng=rng,
            split="tight",
        )
    )
    spread = [row for row in range(4096) if row % 4 == 1][:1024]
    jobs.append(ksteps_job("one k-step with 1,024 A entries", [kstep(spread, [1, 4095])], rng=rng, split="tight"))
    tall = kstep([3], range(0, 4096, 8), bf16(0.25), bf16(4.0))
    jobs.append(ksteps_job("one k-step with 512 B entries, band 0 full", [tall], rng=rng))
    jobs.append(
        ksteps_job(
            "B space closes the set: 300 + 300 B entries",
            [kstep([9, 900], range(0, 600, 2)), kstep([1500, 2500], range(1, 601, 2))],
            rng=rng,
            split="tight",
        )
    )

    # Header limits
    jobs.append(
        ksteps_job(
            "k-step with 1,025 A entries: error 3",
            [kstep([1], [1]), kstep(range(0, 4096, 3)[:1025], [5])],
            rng=rng,
            codes=(ERROR_LIMIT,),
        )
    )
    jobs.append(good_job(rng))
    jobs.append(
        ksteps_job("k-step with 513 B entries: error 3", [kstep([2], range(0, 4096, 7)[:513])], codes=(ERROR_LIMIT,), rng=rng)
    )
    jobs.append(good_job(rng))

    # 512 tiny k-steps, many sets of 15
    rows = list(range(0, 4096, 5))
    columns = list(range(0, 4096, 41))
    tiny = [random_kstep(rng, rows, columns, 2, 1) for _ in range(512)]
    jobs.append(ksteps_job("512 k-steps of 2 A x 1 B: 35 sets", tiny, rng=rng, split="random"))

    jobs.append(
        ksteps_job(
            "empty k-steps inside chunks",
            [kstep([10], [10]), kstep([], [4]), kstep([700], []), kstep([], []), kstep([10, 700], [10])] * 4,
            rng=rng,
            split="random",
        )
    )
    jobs.append(ksteps_job("empty job, one beat with op_tkeep 0", [], rng=rng))
    return jobs


# Review cases

def case_review():
    rng = random.Random(3)
    jobs = []
    band0 = list(band_rows(0))
    band2 = list(band_rows(2))

    filler = kstep([band0[40], band2[40]], [50], bf16(1.5), bf16(1.0))
    jobs.append(
        ksteps_job(
            "R1: k-steps 3 and 4 each with products in bands 0 and 2 (one issue block)",
            [
                filler,
                filler,
                kstep([band0[10], band2[10]], [7], bf16(1.25), bf16(3.0)),
                kstep([band0[10], band2[10]], [2, 7], bf16(-0.5), bf16(2.0)),
                filler,
            ],
            rng=rng,
        )
    )

    jobs.append(
        ksteps_job(
            "R2: (700,5) in k-step 1, band 0 only in k-step 2, (700,2) and (700,5) in k-step 3",
            [
                kstep([700], [5], bf16(1.5), bf16(2.0)),
                kstep([100], [3], bf16(0.5), bf16(4.0)),
                kstep([700], [2, 5], bf16(3.0), bf16(-1.0)),
            ],
            rng=rng,
        )
    )
    jobs.append(
        ksteps_job(
            "R2 with an empty k-step between",
            [
                kstep([700], [5], bf16(1.5), bf16(2.0)),
                kstep([], [9]),
                kstep([100], [3], bf16(0.5), bf16(4.0)),
                kstep([700], [2, 5], bf16(3.0), bf16(-1.0)),
            ],
            rng=rng,
            split="random",
        )
    )

    # R4: a key in inputs 0, 2 and 3 of one group
    tiny = bf16(2.0 ** -12)
    empty = kstep([], [])
    jobs.append(
        ksteps_job(
            "R4: key in runs 0, 2, 3 of group 1 (k-steps 4, 6, 7) with 1.0, 2^-24, 2^-24",
            [
                empty,
                empty,
                empty,
                kstep([30], [40]),
                kstep([31], [40]),
                kstep([30], [40], tiny, tiny),
                kstep([30], [40], tiny, tiny),
            ],
            rng=rng,
        )
    )
    jobs.append(
        ksteps_job(
            "R4: accumulated run holds 1.0, next chunk's k-steps 2 and 3 add 2^-24 each",
            [kstep([30], [40])]
            + [empty] * 14
            + [kstep([31], [40]), kstep([30], [40], tiny, tiny), kstep([30], [40], tiny, tiny)],
            rng=rng,
        )
    )

    # R5: runs 0-3 end with key K, runs 4-7 start with K
    row_k = 100
    column_k = 50
    before = lambda x: kstep([20, row_k], [10, column_k], bf16(x), bf16(1.0))
    after = lambda x: kstep([row_k, 3000], [column_k, 60], bf16(x), bf16(1.0))
    jobs.append(
        ksteps_job(
            "R5: accumulated run and k-steps 1-3 end with K, k-steps 4-7 start with K",
            [before(1.0)]
            + [empty] * 14
            + [before(2.0 ** -24), before(2.0 ** -24), before(-1.0)]
            + [after(3.0), after(2.0 ** -22), after(-3.0), after(2.0 ** -23)],
            rng=rng,
            split="random",
        )
    )
    jobs.append(
        ksteps_job(
            "R5 with four groups (15 k-steps), K at every group boundary",
            [before(1.0)] * 3 + [after(0.5), after(2.0 ** -20)] * 6,
            rng=rng,
            split="random",
        )
    )
    return jobs


# Malformed streams, each followed by a good job

def illegal(element):
    return (KIND_ILLEGAL << 30) | (element & 0x3FFFFFFF)


def case_malformed():
    rng = random.Random(4)
    jobs = []
    good = kstep_elements(kstep([1, 700, 1500], [4, 9], bf16(1.5), bf16(-2.0)))

    def bad(description, elements, code, **options):
        jobs.append(make_job(description, elements, rng=rng, codes=(code,), **options))
        jobs.append(good_job(rng))

    # R10: limit error at beat 3 with about 2,000 beats still offered
    prefix = kstep_elements(kstep([5, 6, 7], [1, 2], bf16(1.0), bf16(2.0))) * 2
    prefix += kstep_elements(kstep(range(10, 17), range(1, 5)))
    prefix += [header_element(1025, 2)] + [a_element(row, ONE) for row in range(1025)]
    prefix += [b_element(1, ONE), b_element(2, ONE)]
    while len(prefix) < 2000 * ELEMENTS_PER_BEAT:
        prefix += kstep_elements(random_kstep(rng, list(range(0, 4096, 3)), list(range(0, 4096, 7)), 40, 8))
    bad("R10: header announcing 1,025 A entries at beat 3, about 2,000 beats offered", prefix, ERROR_LIMIT)

    # Kinds and op_tkeep
    bad("illegal kind in an A entry", good + good[:2] + [illegal(good[2])] + good[3:] + good, ERROR_FORMAT)
    bad("illegal kind in a header", [illegal(good[0])] + good[1:] + good, ERROR_FORMAT)
    bad("bad op_tkeep: half an element", good * 3, ERROR_FORMAT, counts=[6, 6, 6], keep={1: 0x0000003F})
    bad("bad op_tkeep: gap between elements", good * 3, ERROR_FORMAT, counts=[6, 6, 6], keep={1: 0x00FF0FFF})
    bad("bad op_tkeep on the op_tlast beat", good * 2, ERROR_FORMAT, counts=[6, 6], keep={1: 0xF0FFFFFF})
    bad("bad op_tkeep: upper elements only", good * 2, ERROR_FORMAT, counts=[6, 6], keep={0: 0xFFFFFF00})

    # Element kinds out of place
    bad("B entry where an A entry is due", good + good[:3] + [b_element(1700, ONE)] + good[4:], ERROR_FORMAT)
    bad("header where a B entry is due", good[:4] + [header_element(1, 1)] + good[4:], ERROR_FORMAT)
    bad("A entry where a header is due", [a_element(3, ONE)] + good, ERROR_FORMAT)

    # R11: order
    rows = [a_element(row, ONE) for row in (4, 5, 5)]
    bad("R11: repeated row 5, 5", good + [header_element(3, 1)] + rows + [b_element(1, ONE)], ERROR_ORDER)
    rows = [a_element(row, ONE) for row in (900, 20, 30)]
    bad("R11: descending rows", [header_element(3, 1)] + rows + [b_element(1, ONE)] + good, ERROR_ORDER)
    columns = [b_element(column, ONE) for column in (4, 8, 8)]
    bad("repeated column", [header_element(1, 3), a_element(9, ONE)] + columns, ERROR_ORDER)
    columns = [b_element(column, ONE) for column in (4095, 0)]
    elements = good + [header_element(1, 2), a_element(9, ONE)] + columns
    bad("descending columns", elements, ERROR_ORDER, counts=[3, 3, 3, 1])

    # R11: op_tlast early and late
    bad("R11: op_tlast inside a k-step's A entries", good + good[:3], ERROR_FORMAT)
    bad("op_tlast right after a header with entries due", good + good[:1], ERROR_FORMAT)
    elements = good[:4] + [a_element(1600, ONE)] + good[4:]
    bad("R11: op_tlast late, one A entry more than the header gives", elements, ERROR_FORMAT)
    bad("op_tlast late, a stray B entry after the last k-step", good * 2 + [b_element(4000, ONE)], ERROR_FORMAT)
    bad("op_tlast on an empty beat after an incomplete k-step", good + good[:5], ERROR_FORMAT, counts=[8, 3, 0])
    legal = make_job("op_tlast on an empty beat after a complete k-step (legal)", good * 2, counts=[4, 4, 4, 0], rng=rng)
    jobs.append(legal)

    # Errors while earlier sets are being merged
    sets = [random_kstep(rng, list(range(0, 4096, 11)), list(range(0, 4096, 13)), 6, 4) for _ in range(40)]
    elements = sum((kstep_elements(step) for step in sets), [])
    elements += [header_element(2, 1), a_element(50, ONE), a_element(40, ONE), b_element(1, ONE)] + good * 3
    counts = random_counts(rng, len(elements))
    bad("order error in k-step 41, after two full sets", elements, ERROR_ORDER, counts=counts)

    # Two errors: either code may be reported while the loader can reach its error
    full = kstep_elements(kstep(list(band_rows(0))[:20], range(0, 520, 20)))
    wrong = [header_element(1, 1), illegal(a_element(5, ONE)), b_element(1, ONE)]
    near = full + sum((kstep_elements(kstep([row], [1])) for row in range(2000, 2020)), []) + wrong
    codes = (ERROR_FORMAT, ERROR_REGION)
    jobs.append(make_job("region error in set 0, illegal kind in set 1: either code", near, rng=rng, codes=codes))
    jobs.append(good_job(rng))
    far = full + sum((kstep_elements(kstep([row], [1])) for row in range(2000, 2060)), []) + wrong
    bad("region error in set 0, illegal kind in set 4 that the loader cannot reach", far, ERROR_REGION)
    return jobs


# Region error after op_tlast

def case_error_after_tlast():
    rng = random.Random(5)
    jobs = []
    band0 = list(band_rows(0))
    jobs.append(
        ksteps_job(
            "all in set 0: 512 triples in band 0, then one more product: error 4 after op_tlast",
            [kstep(band0[:32], range(0, 16), bf16(1.0), bf16(-2.0)), kstep([1000, 600], [3000])],
            rng=rng,
            split="random",
            codes=(ERROR_REGION,),
        )
    )
    jobs.append(good_job(rng, "good job after an error found after op_tlast"))
    jobs.append(
        ksteps_job(
            "two k-steps of 200 triples in band 0, a third cannot fit beside the merged 400: error 4",
            [kstep(band0[:20], range(i * 10, i * 10 + 10)) for i in range(3)] + [kstep(band0[:20], range(100, 111))],
            rng=rng,
            codes=(ERROR_REGION,),
        )
    )
    jobs.append(good_job(rng, "good job after an error found after op_tlast"))
    return jobs


# Early headers, and stream errors during merges and products

def case_stream_errors():
    rng = random.Random(8)
    jobs = []
    good = kstep_elements(kstep([1, 700, 1500], [4, 9], bf16(1.5), bf16(-2.0)))

    # A header while entries are still due, then a k-step that matches that header
    early = [header_element(1, 1), a_element(3, ONE), b_element(8, ONE)]
    description = "header where an A entry is due, then a complete k-step"
    jobs.append(make_job(description, good[:2] + early, rng=rng, codes=(ERROR_FORMAT,)))
    jobs.append(good_job(rng))
    description = "header where a B entry is due, at the start of a beat, then a complete k-step"
    jobs.append(make_job(description, good[:5] + early, counts=[5, 3], rng=rng, codes=(ERROR_FORMAT,)))
    jobs.append(good_job(rng))

    # Set 0 holds one short k-step and closes at the next header, so its chunk is merged while the
    # loader fills set 1. The testbench holds the op_tlast beat back by a varying delay.
    short = kstep_elements(kstep([5], range(100, 140), bf16(1.5), bf16(3.0)))
    cut = [header_element(1, 512), a_element(9, ONE)] + [b_element(column, ONE) for column in range(6)]
    description = "op_tlast inside set 1 while set 0 is merged (testbench delays the last beat)"
    counts = [8] * 5 + [7, 3]
    jobs.append(make_job(description, short + cut, counts=counts, rng=rng, codes=(ERROR_FORMAT,)))
    jobs.append(good_job(rng))

    # Set 0 issues 3,072 products over every band while op_tlast ends set 1 early
    rows = [band_rows(band)[offset] for band in range(ENGINES) for offset in (100, 300)]
    values = lambda index: random_value(rng)
    big = kstep_elements(kstep(rows, range(0, 1024, 4), values, values))
    cut = [header_element(1, 300), a_element(9, ONE)] + [b_element(column, ONE) for column in range(20)]
    description = "op_tlast inside set 1 while set 0 issues in every band (testbench delays the last beat)"
    jobs.append(make_job(description, big + cut, rng=rng, codes=(ERROR_FORMAT,)))
    jobs.append(good_job(rng, "good job in several bands after an error cut the product phase"))
    return jobs


# Issue rate: long product phases beside loading and packing, the same keys in every k-step

def case_issue_rate():
    rng = random.Random(9)
    values = lambda index: random_value(rng)
    jobs = []
    rows = [band_rows(band)[offset] for band in range(4) for offset in (10, 20)]
    ksteps = [kstep(rows, range(0, 256, 4), values, values) for _ in range(16)]
    jobs.append(ksteps_job("16 k-steps of 8 A entries, two in each of bands 0 to 3, x 64 B entries", ksteps, rng=rng))
    rows = [band_rows(band)[10] for band in range(4)]
    ksteps = [kstep(rows, range(0, 512, 4), values, values) for _ in range(16)]
    jobs.append(ksteps_job("16 k-steps of 4 A entries, one in each of bands 0 to 3, x 128 B entries", ksteps, rng=rng))
    return jobs


# Band counts of one record alone in the chunk test

def case_band_counts():
    """One k-step fills two bands to exactly 512 and the other 14 of its set hold only A entries there
    (31 a band), so a band count with any of bits 0 to 4 of another record added gives error 4."""
    rng = random.Random(11)
    values = lambda index: random_value(rng)
    jobs = []
    empty = kstep([], [])
    for lead in (0, 15):
        for full_first in (False, True):
            for bands in ((0, 1), (2, 3), (4, 5)):
                full_rows = [row for band in bands for row in band_rows(band)[0:64:2]]
                other_rows = [row for band in bands for row in band_rows(band)[1:63:2]]
                full = kstep(full_rows, range(5, 5 + 16 * 7, 7), values, values)
                others = [kstep(other_rows, [], values) for _ in range(14)]
                ksteps = [empty] * lead + ([full] + others if full_first else others + [full])
                position = lead if full_first else lead + 14
                description = (
                    f"set {lead // 15}: bands {bands[0]} and {bands[1]} filled to 512 by k-step {position}, "
                    "the other 14 k-steps of the set with 31 A entries in each and no B entry"
                )
                jobs.append(ksteps_job(description, ksteps, rng=rng, split="random"))
    return jobs


def case_pair_rate():
    rng = random.Random(10)
    values = lambda index: random_value(rng)
    ksteps = [kstep([band_rows(band)[30]], range(band, 4096, 8), values, values) for band in range(ENGINES)]
    description = "6 k-steps of 1 A entry x 512 B entries, each in a band of its own and a set of its own"
    return [ksteps_job(description, ksteps, rng=rng)]


# Sustained workload

def workload_job(rng, description, kstep_count, rows_per_band, columns, row_pool_size, column_pool_size):
    """k-steps with the same number of A entries in every band and collisions across k-steps."""
    pools = [rng.sample(list(band_rows(band)), row_pool_size) for band in range(ENGINES)]
    column_pool = rng.sample(range(4096), column_pool_size)
    ksteps = []
    for _ in range(kstep_count):
        rows = [row for pool in pools for row in rng.sample(pool, rows_per_band)]
        ksteps.append(
            kstep(rows, rng.sample(column_pool, columns), lambda row: random_value(rng), lambda _: random_value(rng))
        )
    return ksteps_job(description, ksteps, rng=rng, split="dense")


def case_workload():
    rng = random.Random(6)
    jobs = []
    for index in range(4):
        jobs.append(workload_job(rng, f"even bands, 2 rows per band x 8 columns, job {index}", 36, 2, 8, 20, 40))
    for index in range(2):
        jobs.append(workload_job(rng, f"even bands, 4 rows per band x 4 columns, job {index}", 36, 4, 4, 28, 28))
    return jobs


# Arithmetic

SPECIAL_VALUES = [
    1.0, -1.0, 1.5, 2.0 ** -63, 2.0 ** -64, 1.5 * 2.0 ** -64, 2.0 ** 127, 1.5 * 2.0 ** 127, -(2.0 ** 64),
]
SPECIAL_PATTERNS = [0x0000, 0x8000, 0x0001, 0x8040, 0x7F80, 0xFF80, 0x7FC0, 0xFF81, 0x7F7F, 0x0080, 0x3FFF]


SUM_SCENARIOS = [
    ("1 + 2^-24: tie, stays even", {4: 1.0, 5: 2.0 ** -24}),
    ("(1 + 2^-23) + 2^-24: tie, rounds up to even", {1: 1.0, 2: 2.0 ** -23, 4: 2.0 ** -24}),
    ("1 + 2^-24 (1 + 2^-6): above half, rounds up", {4: 1.0, 5: 2.0 ** -24 * (1 + 2.0 ** -6)}),
    ("1.5 - 1.5 = +0", {4: 1.5, 5: -1.5}),
    ("-1.5 + 1.5 = +0", {4: -1.5, 5: 1.5}),
    ("-0 + -0 = -0", {4: "-0", 5: "-0"}),
    ("-0 + +0 = +0", {4: "-0", 5: 0.0}),
    ("single -0 passes", {6: "-0"}),
    ("3 + +0 = 3", {4: 3.0, 5: 0.0}),
    ("-0 + 3 = 3", {6: "-0", 7: 3.0}),
    ("inf - inf = NaN", {4: "inf", 5: "-inf"}),
    ("inf + 2 = inf", {4: "inf", 5: 2.0}),
    ("-inf + -inf = -inf", {6: "-inf", 7: "-inf"}),
    ("NaN + 1 = canonical NaN", {4: "nan", 5: 1.0}),
    ("1.5 * 2^127 twice: overflow to inf", {4: 1.5 * 2.0 ** 127, 5: 1.5 * 2.0 ** 127}),
    ("-1.5 * 2^127 twice: overflow to -inf", {4: -1.5 * 2.0 ** 127, 6: -1.5 * 2.0 ** 127}),
    ("1.5 * 2^-126 - 2^-126: flushed to +0", {4: 1.5 * 2.0 ** -126, 5: -(2.0 ** -126)}),
    ("-1.5 * 2^-126 + 2^-126: flushed to -0", {4: -1.5 * 2.0 ** -126, 5: 2.0 ** -126}),
    ("subnormal B is zero: 2 + 0", {4: 2.0, 5: "subnormal"}),
    ("four terms in one group: (1 + 2^-24) + (2^-24 + 2^-24)", {4: 1.0, 5: 2.0 ** -24, 6: 2.0 ** -24, 7: 2.0 ** -24}),
    ("eight terms over three groups and pass B", {n: (-1.0) ** n * 2.0 ** (-n) for n in range(1, 9)}),
    ("cancellation to a small normal", {4: 1.0 + 2.0 ** -7, 5: -1.0}),
]
SPECIAL_TERMS = {"-0": 0x8000, "inf": 0x7F80, "-inf": 0xFF80, "nan": 0x7FC1, "subnormal": 0x0010}


def sum_scenario_key(index):
    """Row and column of a sum scenario; rows rotate over the bands to keep each band's chunk small."""
    return (index % ENGINES) * 682 + 10 + index, 200 + index


def sum_term(term):
    return SPECIAL_TERMS[term] if isinstance(term, str) else bf16(term)


def case_arithmetic():
    rng = random.Random(7)
    jobs = []

    # Every product of a table of BF16 patterns, each at its own key
    patterns = [bf16(value) for value in SPECIAL_VALUES] + SPECIAL_PATTERNS
    rows = [(index % ENGINES) * 682 + 3 * index for index in range(len(patterns))]
    values = dict(zip(rows, patterns))
    columns = dict(zip(range(100, 100 + len(patterns)), patterns))
    jobs.append(
        ksteps_job(
            "products of special BF16 patterns (zero, subnormal, inf, NaN, max, min, flushing, overflow)",
            [kstep(rows, columns, lambda row: values[row], lambda column: columns[column])],
            rng=rng,
            split="random",
        )
    )

    # Sums: each scenario's key gets 1.0 x its B value at the given k-steps
    steps = max(number for _, terms in SUM_SCENARIOS for number in terms)
    ksteps = []
    for number in range(1, steps + 1):
        active = [(index, terms[number]) for index, (_, terms) in enumerate(SUM_SCENARIOS) if number in terms]
        rows = [sum_scenario_key(index)[0] for index, _ in active]
        b_values = {sum_scenario_key(index)[1]: sum_term(term) for index, term in active}
        ksteps.append(kstep(rows, b_values, ONE, lambda column: b_values[column]))
    description = "FP32 sums: ties, cancellation, signed zeros, inf, NaN, overflow, flushing"
    jobs.append(ksteps_job(description, ksteps, rng=rng, split="random"))
    return jobs


CASES = {
    "random": case_random,
    "limits": case_limits,
    "review": case_review,
    "malformed": case_malformed,
    "error_after_tlast": case_error_after_tlast,
    "stream_errors": case_stream_errors,
    "issue_rate": case_issue_rate,
    "pair_rate": case_pair_rate,
    "band_counts": case_band_counts,
    "workload": case_workload,
    "arithmetic": case_arithmetic,
}

def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    options = parser.parse_args(arguments)
    for name in options.cases:
        jobs = CASES[name]()
        write_case(os.path.join(options.out, name), name, jobs, GENERATOR)
        beats = sum(len(job.beats) for job in jobs)
        results = sum(len(job.result.result_beats) for job in jobs)
        products = sum(job.result.products for job in jobs)
        cycles = sum(job.result.estimated_cycles for job in jobs)
        print(
            f"{name:18s} jobs {len(jobs):3d}  operand beats {beats:6d}  result beats {results:5d}  "
            f"products {products:7d}  cycles {cycles:7d}"
        )
    return 0


if __name__ == "__main__":
    sys.exit(main())
