"""Reference model of one Scutum-SPGEMM job: operand beats and band limits in, result beats and status out."""

from collections import namedtuple

from fp import bf16_multiply, fold

ENGINES = 6
LANES = 8
SLOTS = 8

ELEMENTS_PER_BEAT = 8
SET_A_ENTRIES = 1024
SET_B_ENTRIES = 512
SET_KSTEPS = 15
KSTEP_A_LIMIT = 1024
KSTEP_B_LIMIT = 512
REGION_TRIPLES = 512
CHUNK_KSTEPS = 15
DIRECTORY_ENTRIES = 16

KIND_HEADER = 0
KIND_A = 1
KIND_B = 2
KIND_ILLEGAL = 3

ERROR_NONE = 0
ERROR_FORMAT = 1
ERROR_ORDER = 2
ERROR_LIMIT = 3
ERROR_REGION = 4

# Cycle estimate only; the result never depends on these
PRODUCT_DRAIN_CYCLES = 16
PASS_LATENCY_CYCLES = 12
KSTEP_OVERHEAD_CYCLES = 2
BAND_DRAIN_OVERHEAD_CYCLES = 4
JOB_OVERHEAD_CYCLES = 40

OperandBeat = namedtuple("OperandBeat", "tlast tkeep tdata")
ResultBeat = namedtuple("ResultBeat", "tlast tkeep tdata")
KStep = namedtuple("KStep", "a_entries b_entries")
StreamError = namedtuple("StreamError", "code beat element at_header")


# Elements

def header_element(a_count, b_count, reserved=0):
    return (KIND_HEADER << 30) | ((reserved & 3) << 28) | ((a_count & 0xFFF) << 16) | (b_count & 0xFFFF)


def a_element(row, value, reserved=0):
    return (KIND_A << 30) | ((reserved & 3) << 28) | ((row & 0xFFF) << 16) | (value & 0xFFFF)


def b_element(column, value, reserved=0):
    return (KIND_B << 30) | ((reserved & 3) << 28) | ((column & 0xFFF) << 16) | (value & 0xFFFF)


def kstep_elements(kstep):
    elements = [header_element(len(kstep.a_entries), len(kstep.b_entries))]
    elements += [a_element(row, value) for row, value in kstep.a_entries]
    elements += [b_element(column, value) for column, value in kstep.b_entries]
    return elements


def keep_for(count):
    return (1 << (4 * count)) - 1


def pack_elements(elements, counts=None, filler=0):
    """Beats carrying the elements, counts[i] elements in beat i (dense by default); the last has tlast."""
    if counts is None:
        full, rest = divmod(len(elements), ELEMENTS_PER_BEAT)
        counts = [ELEMENTS_PER_BEAT] * full + ([rest] if rest or not full else [])
    if sum(counts) != len(elements):
        raise ValueError("beat counts do not cover the elements")
    beats = []
    position = 0
    for index, count in enumerate(counts):
        data = 0
        for slot in range(ELEMENTS_PER_BEAT):
            if slot < count:
                word = elements[position + slot]
            else:
                word = filler
            data |= (word & 0xFFFFFFFF) << (32 * slot)
        position += count
        beats.append(OperandBeat(index == len(counts) - 1, keep_for(count), data))
    return beats


# Bands

def default_band_limits(engines=ENGINES):
    return [(band + 1) * 4096 // engines for band in range(engines - 1)]


def band_of(row, band_limits):
    return sum(1 for limit in band_limits if limit <= row)


# Stream checks

def keep_count(tkeep):
    for count in range(ELEMENTS_PER_BEAT + 1):
        if tkeep == keep_for(count):
            return count
    return None


def parse_stream(beats):
    """The job's complete k-steps up to the first loader error, and that error (or None)."""
    ksteps = []
    expect = "header"
    a_due = b_due = 0
    a_entries = []
    b_entries = []

    for beat_index, beat in enumerate(beats):
        count = keep_count(beat.tkeep)
        if count is None:
            return ksteps, StreamError(ERROR_FORMAT, beat_index, None, expect == "header")

        for slot in range(count):
            element = (beat.tdata >> (32 * slot)) & 0xFFFFFFFF
            kind = element >> 30
            index = (element >> 16) & 0xFFF
            value = element & 0xFFFF

            if expect == "header":
                if kind != KIND_HEADER:
                    return ksteps, StreamError(ERROR_FORMAT, beat_index, slot, True)
                a_due = index
                b_due = value
                if a_due > KSTEP_A_LIMIT or b_due > KSTEP_B_LIMIT:
                    return ksteps, StreamError(ERROR_LIMIT, beat_index, slot, True)
                a_entries = []
                b_entries = []
                expect = "a" if a_due else "b" if b_due else "header"
            elif expect == "a":
                if kind != KIND_A:
                    return ksteps, StreamError(ERROR_FORMAT, beat_index, slot, False)
                if a_entries and index <= a_entries[-1][0]:
                    return ksteps, StreamError(ERROR_ORDER, beat_index, slot, False)
                a_entries.append((index, value))
                a_due -= 1
                if not a_due:
                    expect = "b" if b_due else "header"
            else:
                if kind != KIND_B:
                    return ksteps, StreamError(ERROR_FORMAT, beat_index, slot, False)
                if b_entries and index <= b_entries[-1][0]:
                    return ksteps, StreamError(ERROR_ORDER, beat_index, slot, False)
                b_entries.append((index, value))
                b_due -= 1
                if not b_due:
                    expect = "header"
            if expect == "header":
                ksteps.append(KStep(a_entries, b_entries))
                a_entries = []
                b_entries = []

        if beat.tlast:
            if expect != "header":
                return ksteps, StreamError(ERROR_FORMAT, beat_index, None, False)
            return ksteps, None

    raise ValueError("job has no op_tlast beat")


# Operand sets

def assign_sets(ksteps):
    """Lists of k-step numbers (job order), one per operand set, by the loader's closing rules."""
    sets = [[]]
    a_used = b_used = 0
    for number, kstep in enumerate(ksteps):
        a_count = len(kstep.a_entries)
        b_count = len(kstep.b_entries)
        current = sets[-1]
        if len(current) == SET_KSTEPS or a_used + a_count > SET_A_ENTRIES or b_used + b_count > SET_B_ENTRIES:
            sets.append([])
            a_used = b_used = 0
        sets[-1].append(number)
        a_used += a_count
        b_used += b_count
    if not sets[-1]:
        sets.pop()
    return sets


def filling_set_index(sets):
    """Index of the set the loader fills next; a set closes as soon as it holds 15 k-steps."""
    if not sets:
        return 0
    return len(sets) if len(sets[-1]) == SET_KSTEPS else len(sets) - 1


# Issue schedule, for the cycle estimate

def issue_cycles(bands_in_walk):
    cycles = 0
    position = 0
    total = len(bands_in_walk)
    while position < total:
        taken = {}
        lanes = 0
        while position < total and lanes < LANES:
            band = bands_in_walk[position]
            if taken.get(band, 0) == 2:
                break
            taken[band] = taken.get(band, 0) + 1
            lanes += 1
            position += 1
        cycles += 1
    return cycles


# Merge

def merge_group(runs):
    slots = {}
    for number, run in enumerate(runs):
        previous = -1
        for key, value in run:
            if key <= previous:
                raise AssertionError("run not strictly ascending")
            previous = key
            slots.setdefault(key, [None] * 4)[number] = value
    return [(key, fold(slots[key])) for key in sorted(slots)]


class JobResult:
    def __init__(self):
        self.codes = frozenset([ERROR_NONE])
        self.result_beats = []
        self.result_triples = 0
        self.pass_triples = 0
        self.pass_triples_checked = True
        self.tile = []
        self.ksteps = 0
        self.sets = 0
        self.chunks = 0
        self.passes = 0
        self.products = 0
        self.pass_lengths = []
        self.estimated_cycles = 0

    @property
    def error(self):
        return ERROR_NONE not in self.codes

    @property
    def code_mask(self):
        mask = 0
        for code in self.codes:
            mask |= 1 << code
        return mask


class Engines:
    """Accumulated runs of all bands and the chunk being collected."""

    def __init__(self, engines):
        self.engines = engines
        self.accumulated = [[] for _ in range(engines)]
        self.chunk_runs = []
        self.chunk_counts = [0] * engines
        self.pass_triples = 0
        self.pass_lengths = []
        self.chunks = 0

    def chunk_size(self):
        return len(self.chunk_runs)

    def fits(self, products):
        return all(
            len(self.accumulated[band]) + self.chunk_counts[band] + products[band] <= REGION_TRIPLES
            for band in range(self.engines)
        )

    def add(self, runs, products):
        self.chunk_runs.append(runs)
        for band in range(self.engines):
            self.chunk_counts[band] += products[band]

    def close_chunk(self):
        """Runs the passes; gives the estimated cycles from the last product to the end of the passes."""
        passes_before = len(self.pass_lengths)
        steps = len(self.chunk_runs)
        groups = steps // 4 + 1
        entries = [
            [self.accumulated[band]] + [runs[band] for runs in self.chunk_runs] + [[]] * (DIRECTORY_ENTRIES - 1 - steps)
            for band in range(self.engines)
        ]

        # Pass A, one group of four entries at a time
        lengths = [sum(len(run) for run in entries[band][: 4 * groups]) for band in range(self.engines)]
        self.pass_triples += sum(lengths)
        self.pass_lengths.append(max(lengths))
        outputs = [
            [merge_group(entries[band][4 * group : 4 * group + 4]) for group in range(groups)]
            for band in range(self.engines)
        ]

        # Pass B over the group outputs
        if groups > 1:
            lengths = [sum(len(run) for run in outputs[band]) for band in range(self.engines)]
            self.pass_triples += sum(lengths)
            self.pass_lengths.append(max(lengths))
            self.accumulated = [merge_group(outputs[band]) for band in range(self.engines)]
        else:
            self.accumulated = [outputs[band][0] for band in range(self.engines)]

        self.chunks += 1
        self.chunk_runs = []
        self.chunk_counts = [0] * self.engines
        return PRODUCT_DRAIN_CYCLES + sum(length + PASS_LATENCY_CYCLES for length in self.pass_lengths[passes_before:])


def kstep_runs(kstep, band_limits, engines):
    """Per band run of the k-step's products in walk order, and the walk's bands."""
    runs = [[] for _ in range(engines)]
    walk = []
    rows = [(row, value, band_of(row, band_limits)) for row, value in kstep.a_entries]
    for column, b_value in kstep.b_entries:
        for row, a_value, band in rows:
            runs[band].append(((column << 12) | row, bf16_multiply(a_value, b_value)))
            walk.append(band)
    return runs, walk


def error_beat(code):
    return ResultBeat(True, 0xFF, (0xEE << 56) | (code & 0xF))


def result_beats(tile):
    if not tile:
        return [ResultBeat(True, 0, 0)]
    beats = []
    for start in range(0, len(tile), SLOTS):
        data = 0
        slots = tile[start : start + SLOTS]
        for slot, (row, column, value) in enumerate(slots):
            data |= ((row << 44) | (column << 32) | value) << (64 * slot)
        keep = (1 << (8 * len(slots))) - 1
        beats.append(ResultBeat(start + SLOTS >= len(tile), keep, data))
    return beats


def run_job(beats, band_limits=None, engines=ENGINES):
    if band_limits is None:
        band_limits = default_band_limits(engines)
    if len(band_limits) != engines - 1:
        raise ValueError("need one band limit per engine but the last")
    result = JobResult()

    ksteps, loader_error = parse_stream(beats)
    sets = assign_sets(ksteps)
    result.ksteps = len(ksteps)
    result.sets = len(sets)

    # A loader error leaves its own set open, unless the loader may close it on the erroring header
    processed = sets
    if loader_error:
        error_set = filling_set_index(sets)
        processed = sets[: error_set + 1] if loader_error.at_header else sets[:error_set]

    # Chunks and passes, set by set
    state = Engines(engines)
    set_cycles = []
    region_error = None
    for set_index, numbers in enumerate(processed):
        generate_cycles = 0
        for number in numbers:
            kstep = ksteps[number]
            runs, walk = kstep_runs(kstep, band_limits, engines)
            products = [len(run) for run in runs]
            if state.chunk_size() == CHUNK_KSTEPS or not state.fits(products):
                if state.chunk_size() == 0:
                    region_error = (number, set_index)
                    break
                generate_cycles += state.close_chunk()
                if not state.fits(products):
                    region_error = (number, set_index)
                    break
            state.add(runs, products)
            result.products += sum(products)
            generate_cycles += issue_cycles(walk) + KSTEP_OVERHEAD_CYCLES
        if region_error:
            break
        if state.chunk_size():
            generate_cycles += state.close_chunk()
        set_cycles.append(generate_cycles)

    result.chunks = state.chunks
    result.passes = len(state.pass_lengths)
    result.pass_lengths = state.pass_lengths

    # Status: with a loader error and a region error, either may be reported, but the loader
    # cannot pass the set after the one that the pair generator stopped in
    codes = set()
    if loader_error and (region_error is None or error_set <= region_error[1] + 2):
        codes.add(loader_error.code)
    if region_error:
        codes.add(ERROR_REGION)
    if codes:
        result.codes = frozenset(codes)
        result.result_beats = [error_beat(min(codes))]
        result.result_triples = 0
        if codes == {ERROR_REGION}:
            result.pass_triples = state.pass_triples
        else:
            result.pass_triples = 0
            result.pass_triples_checked = len(ksteps) == 0
    else:
        result.tile = [
            (key & 0xFFF, key >> 12, value) for band in range(engines) for key, value in state.accumulated[band]
        ]
        result.result_beats = result_beats(result.tile)
        result.result_triples = len(result.tile)
        result.pass_triples = state.pass_triples

    result.estimated_cycles = estimate_cycles(len(beats), ksteps, processed, set_cycles, result, state)
    return result


def estimate_cycles(beats, ksteps, sets, set_cycles, result, state):
    """Core cycles from start to completion with no source gaps; a rough guide for a watchdog."""
    load_done = []
    process_done = []
    for index, numbers in enumerate(sets[: len(set_cycles)]):
        elements = sum(1 + len(ksteps[n].a_entries) + len(ksteps[n].b_entries) for n in numbers)
        load_start = load_done[-1] if load_done else 0
        if index >= 2:
            load_start = max(load_start, process_done[index - 2])
        load_done.append(load_start + (elements + 1) // 2)
        process_start = max(load_done[-1], process_done[-1] if process_done else 0)
        process_done.append(process_start + set_cycles[index])
    cycles = max(beats, process_done[-1] if process_done else 0)
    if result.error:
        return cycles + JOB_OVERHEAD_CYCLES
    drain = sum((len(run) + 1) // 2 + BAND_DRAIN_OVERHEAD_CYCLES for run in state.accumulated)
    return cycles + drain + JOB_OVERHEAD_CYCLES
