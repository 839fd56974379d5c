"""Stream checks, sets, chunks, passes and result beats of the reference model on hand-worked jobs."""

import filecmp
import os

import pytest

import gen_cases
import vectors
from fp import float_to_bf16, float_to_fp32
from spgemm_model import (
    ERROR_FORMAT,
    ERROR_LIMIT,
    ERROR_NONE,
    ERROR_ORDER,
    ERROR_REGION,
    KStep,
    OperandBeat,
    a_element,
    assign_sets,
    b_element,
    band_of,
    default_band_limits,
    header_element,
    keep_count,
    kstep_elements,
    pack_elements,
    run_job,
)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases")
ONE = 0x3F80


def bf(value):
    return float_to_bf16(value)


def f32(value):
    return float_to_fp32(value)


def step(rows, columns, a_value=ONE, b_value=ONE):
    return KStep([(row, a_value) for row in rows], [(column, b_value) for column in columns])


def run(ksteps, limits=None, counts=None):
    elements = []
    for kstep in ksteps:
        elements += kstep_elements(kstep)
    return run_job(pack_elements(elements, counts), limits)


def tile_of(result):
    return {(row, column): value for row, column, value in result.tile}


# Stream checks

def test_keep_rules():
    assert [keep_count((1 << (4 * n)) - 1) for n in range(9)] == list(range(9))
    for keep in [0x3, 0x0000003F, 0x00FF0FFF, 0xFFFFFF00, 0xF0FFFFFF, 0x80000000]:
        assert keep_count(keep) is None


def test_each_stream_error():
    good = kstep_elements(step([1, 2], [3]))
    cases = [
        ([header_element(2, 1), a_element(1, ONE), (3 << 30) | 5, b_element(3, ONE)], ERROR_FORMAT),
        ([header_element(1, 1), b_element(1, ONE), b_element(3, ONE)], ERROR_FORMAT),
        ([a_element(1, ONE)], ERROR_FORMAT),
        ([header_element(2, 1), a_element(5, ONE), a_element(5, ONE), b_element(3, ONE)], ERROR_ORDER),
        ([header_element(2, 1), a_element(6, ONE), a_element(5, ONE), b_element(3, ONE)], ERROR_ORDER),
        ([header_element(1, 2), a_element(6, ONE), b_element(3, ONE), b_element(3, ONE)], ERROR_ORDER),
        ([header_element(1025, 1)], ERROR_LIMIT),
        ([header_element(1, 513)], ERROR_LIMIT),
        (good[:2], ERROR_FORMAT),
        (good + good[:1], ERROR_FORMAT),
    ]
    for elements, code in cases:
        assert run_job(pack_elements(elements)).codes == {code}, (elements, code)


def test_first_error_wins():
    elements = [header_element(2, 1), a_element(6, ONE), a_element(5, ONE), (3 << 30), header_element(4095, 0)]
    assert run_job(pack_elements(elements)).codes == {ERROR_ORDER}


def test_bad_keep_is_a_format_error():
    beats = pack_elements(kstep_elements(step([1, 2], [3])) * 2, [4, 4])
    beats[1] = OperandBeat(True, 0x0000FF0F, beats[1].tdata)
    assert run_job(beats).codes == {ERROR_FORMAT}


def test_limits_are_legal_at_the_edge():
    assert run([step(range(0, 4096, 4), [1, 2])]).codes == {ERROR_NONE}
    assert run([step([3], range(0, 4096, 8))]).codes == {ERROR_NONE}


def test_reserved_bits_and_unused_slots_are_ignored():
    elements = kstep_elements(step([5, 700], [3, 9], bf(1.5), bf(2.0)))
    plain = run_job(pack_elements(elements))
    marked = [element | (3 << 28) for element in elements]
    beats = [OperandBeat(beat.tlast, beat.tkeep, beat.tdata | (0xDEADBEEF << 224)) for beat in pack_elements(marked, [3, 2])]
    assert run_job(beats).result_beats == plain.result_beats


def test_empty_job_and_empty_ksteps():
    empty_tile = [(True, 0, 0)]
    assert [tuple(beat) for beat in run([]).result_beats] == empty_tile
    result = run([step([], [1]), step([1], []), step([], [])])
    assert [tuple(beat) for beat in result.result_beats] == empty_tile
    assert result.chunks == 1 and result.pass_triples == 0


# Bands, sets and chunks

def test_band_function():
    limits = default_band_limits()
    assert limits == [682, 1365, 2048, 2730, 3413]
    assert [band_of(row, limits) for row in [0, 681, 682, 1364, 1365, 3412, 3413, 4095]] == [0, 0, 1, 1, 2, 4, 5, 5]
    assert band_of(50, [3000, 0, 4096, 10, 50]) == 3
    assert band_of(4095, [4096] * 5) == 0


def test_set_closing():
    small = [step([1], [1])] * 16
    assert [len(numbers) for numbers in assign_sets(small)] == [15, 1]
    wide = [step(range(1000), [1]), step(range(25), [1])]
    assert [len(numbers) for numbers in assign_sets(wide)] == [1, 1]
    exact = [step(range(1000), [1]), step(range(24), [2])]
    assert [len(numbers) for numbers in assign_sets(exact)] == [2]
    tall = [step([1], range(300)), step([2], range(212)), step([3], [0])]
    assert [len(numbers) for numbers in assign_sets(tall)] == [2, 1]


def test_region_exactly_full_and_one_past():
    assert run([step(range(32), range(16))]).result_triples == 512
    result = run([step(range(27), range(19))])
    assert result.codes == {ERROR_REGION}
    assert result.pass_triples == 0 and result.pass_triples_checked


def test_chunk_closes_when_not_alone():
    # 192 products on the same keys four times: chunks {1, 2}, {3}, {4}, each pass reading 384
    same = step(range(16), range(12))
    result = run([same] * 4)
    assert result.codes == {ERROR_NONE}
    assert result.chunks == 3
    assert result.pass_triples == 3 * 384
    assert set(tile_of(result).values()) == {f32(4.0)}


def test_region_error_after_a_chunk_close():
    result = run([step(range(32), range(16)), step([600], [3000])])
    assert result.codes == {ERROR_REGION}
    assert result.pass_triples == 512 and result.pass_triples_checked


def test_pass_grouping_counts():
    # One product per k-step, distinct keys: pass A reads n, pass B (n >= 4) reads the n merged
    for count, expected in [(1, 1), (3, 3), (4, 8), (7, 14), (15, 30)]:
        result = run([step([row], [1]) for row in range(count)])
        assert result.pass_triples == expected, count
        assert result.passes == (1 if count < 4 else 2)


def test_multiple_errors_accept_either_code():
    big = step(range(20), range(0, 520, 20))
    near = [big] + [step([row], [1]) for row in range(2000, 2020)]
    elements = sum((kstep_elements(kstep) for kstep in near), [])
    elements += [header_element(1, 1), (3 << 30) | 5, b_element(1, ONE)]
    assert run_job(pack_elements(elements)).codes == {ERROR_FORMAT, ERROR_REGION}
    far = [big] + [step([row], [1]) for row in range(2000, 2060)]
    elements = sum((kstep_elements(kstep) for kstep in far), [])
    elements += [header_element(1, 1), (3 << 30) | 5, b_element(1, ONE)]
    assert run_job(pack_elements(elements)).codes == {ERROR_REGION}


# Result beats

def test_result_order_and_layout():
    result = run([step([10, 20], [2], bf(2.0)), step([5], [7], bf(3.0)), step([700], [1], bf(-1.0))])
    assert result.tile == [(10, 2, f32(2.0)), (20, 2, f32(2.0)), (5, 7, f32(3.0)), (700, 1, f32(-1.0))]
    beat = result.result_beats[0]
    assert beat.tlast and beat.tkeep == 0xFFFFFFFF
    assert beat.tdata & ((1 << 64) - 1) == (10 << 44) | (2 << 32) | f32(2.0)
    assert (beat.tdata >> 192) & ((1 << 64) - 1) == (700 << 44) | (1 << 32) | f32(-1.0)


def test_beats_are_full_but_the_last():
    result = run([step(range(9), [4])])
    assert [(beat.tlast, beat.tkeep) for beat in result.result_beats] == [(False, (1 << 64) - 1), (True, 0xFF)]


def test_error_beat():
    beat = run([step(range(27), range(19))]).result_beats
    assert [tuple(item) for item in beat] == [(True, 0xFF, (0xEE << 56) | 4)]


# Design review cases

def test_r1_block_across_two_ksteps_in_two_bands():
    filler = step([40, 1405], [50], bf(1.5))
    result = run(
        [
            filler,
            filler,
            step([10, 1375], [7], bf(1.25), bf(3.0)),
            step([10, 1375], [2, 7], bf(-0.5), bf(2.0)),
            filler,
        ]
    )
    tile = tile_of(result)
    assert [key for key in tile] == [(10, 2), (10, 7), (40, 50), (1375, 2), (1375, 7), (1405, 50)]
    assert tile[(10, 7)] == tile[(1375, 7)] == f32(2.75)
    assert tile[(10, 2)] == f32(-1.0)
    assert tile[(40, 50)] == f32(4.5)


def test_r2_runs_per_kstep_number():
    ksteps = [step([700], [5], bf(1.5), bf(2.0)), step([100], [3], bf(0.5), bf(4.0)), step([700], [2, 5], bf(3.0), bf(-1.0))]
    for steps in [ksteps, ksteps[:1] + [step([], [9])] + ksteps[1:]]:
        result = run(steps)
        assert result.tile == [(100, 3, f32(2.0)), (700, 2, f32(-3.0)), (700, 5, 0)]


def test_r4_fold_by_input_number():
    tiny = bf(2.0 ** -12)
    empty = step([], [])
    in_group = [empty] * 3 + [step([30], [40]), step([31], [40]), step([30], [40], tiny, tiny), step([30], [40], tiny, tiny)]
    over_chunks = [step([30], [40])] + [empty] * 14 + [step([31], [40]), step([30], [40], tiny, tiny), step([30], [40], tiny, tiny)]
    for ksteps in [in_group, over_chunks]:
        assert tile_of(run(ksteps))[(30, 40)] == 0x3F800001


def test_r5_groups_never_fold_together():
    # Group 0: (1 + 2^-24) + (2^-24 - 1) = 2^-24. Group 1: (3 + 2^-22) + (2^-23 - 3) = 2^-22.
    # Pass B: 2^-24 + 2^-22 = 5 * 2^-24. One fold of all eight would differ.
    before = lambda x: step([20, 100], [10, 50], bf(x))
    after = lambda x: step([100, 3000], [50, 60], bf(x))
    ksteps = [before(1.0)] + [step([], [])] * 14
    ksteps += [before(2.0 ** -24), before(2.0 ** -24), before(-1.0)]
    ksteps += [after(3.0), after(2.0 ** -22), after(-3.0), after(2.0 ** -23)]
    result = run(ksteps)
    assert tile_of(result)[(100, 50)] == f32(5 * 2.0 ** -24) == 0x34A00000
    assert tile_of(result)[(20, 10)] == f32(2.0 ** -24)


def test_arithmetic_case_sums():
    expected = [
        0x3F800000, 0x3F800002, 0x3F800001, 0x00000000, 0x00000000, 0x80000000, 0x00000000, 0x80000000,
        0x40400000, 0x40400000, 0x7FC00000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800000, 0xFF800000,
        0x00000000, 0x80000000, 0x40000000, 0x3F800001, f32(-(1 - 2.0 ** -8) / 3), 0x3C000000,
    ]
    assert len(expected) == len(gen_cases.SUM_SCENARIOS)
    tile = tile_of(gen_cases.case_arithmetic()[1].result)
    for index, value in enumerate(expected):
        assert tile[gen_cases.sum_scenario_key(index)] == value, gen_cases.SUM_SCENARIOS[index][0]


# Committed vectors

@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_committed_case_matches_model(name):
    engines, jobs = vectors.read_case(os.path.join(CASES, name))
    assert jobs
    for limits, beats, results, record in jobs:
        result = run_job(beats, limits, engines)
        assert result.result_beats == results
        assert record[vectors.WORD_CODE_MASK] == result.code_mask
        assert record[vectors.WORD_RESULT_TRIPLES] == result.result_triples
        if record[vectors.WORD_FLAGS] & vectors.FLAG_PASS_TRIPLES_CHECKED:
            assert record[vectors.WORD_PASS_TRIPLES] == result.pass_triples


def test_committed_cases_match_generator(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    for name in gen_cases.CASES:
        for file in ["jobs.hex", "operands.hex", "results.hex", "summary.txt"]:
            assert filecmp.cmp(tmp_path / name / file, os.path.join(CASES, name, file), shallow=False), (name, file)
