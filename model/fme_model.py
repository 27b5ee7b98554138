from dataclasses import dataclass, field

import numpy as np

# FILTERS AND CANDIDATES

TAPS = (
    (0, 0, 0, 64, 0, 0, 0, 0),
    (-1, 4, -10, 58, 17, -5, 1, 0),
    (-1, 4, -11, 40, 40, -11, 4, -1),
    (0, 1, -5, 17, 58, -10, 4, -1),
)

HALF_OFFSETS = (
    (0, 0), (-2, 0), (2, 0), (0, -2), (0, 2),
    (-2, -2), (2, -2), (-2, 2), (2, 2),
)

QUARTER_STEPS = (
    (-1, -1), (1, -1), (-1, 1), (1, 1),
    (-1, 0), (1, 0), (0, -1), (0, 1),
)

CANDIDATES = 17
HALF_CANDIDATES = 9

# SIZES

BLOCK = 32
MARGIN = 4
FOOTPRINT = BLOCK + 2 * MARGIN
WINDOW = 80
CTU = 64
WINDOW_BEATS = WINDOW * WINDOW // 16
SOURCE_BEATS = CTU * CTU // 16
FOOTPRINT_ROW_BEATS = 3
LANE_WINDOW_BEATS = FOOTPRINT * FOOTPRINT_ROW_BEATS
LANE_SOURCE_BEATS = BLOCK * BLOCK // 16

VECTOR_MIN = -(1 << 15)
VECTOR_MAX = (1 << 15) - 1

# Datapath widths, signed
HORIZONTAL_BITS = 16
VERTICAL_SUM_BITS = 23
VERTICAL_BITS = 17

# MODES

QUAD = 0
HALVES = 1
WHOLE = 2
RESERVED = 3

MODE_NAMES = {QUAD: "quad", HALVES: "halves", WHOLE: "whole", RESERVED: "reserved"}

# Quadrant offsets (x, y) of lanes 0 to 3: NW, NE, SW, SE.
LANE_OFFSETS = ((0, 0), (32, 0), (0, 32), (32, 32))

# Per mode: for each PU, its offset, size and lanes.
PU_LAYOUTS = {
    QUAD: tuple(((qx, qy), (32, 32), (lane,)) for lane, (qx, qy) in enumerate(LANE_OFFSETS)),
    HALVES: (((0, 0), (64, 32), (0, 1)), ((0, 32), (64, 32), (2, 3))),
    WHOLE: (((0, 0), (64, 64), (0, 1, 2, 3)),),
}

PU_WORDS = {QUAD: 4, HALVES: 2, WHOLE: 1, RESERVED: 1}


# FIELD HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field_bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def pack_samples(samples):
    word = 0
    for i, sample in enumerate(samples):
        word |= (int(sample) & 0xFF) << (8 * i)
    return word


def unpack_samples(word, count):
    return [(word >> (8 * i)) & 0xFF for i in range(count)]


# INTERPOLATION

def horizontal_stage(footprint, ox):
    ix = ox // 4
    px = ox - 4 * ix
    rows = footprint.astype(np.int64)
    result = np.zeros((FOOTPRINT, BLOCK), dtype=np.int64)
    for k, tap in enumerate(TAPS[px]):
        start = MARGIN + ix - 3 + k
        result += tap * rows[:, start:start + BLOCK]
    return result


def fits(values, bits):
    return int(values.min()) >= -(1 << (bits - 1)) and int(values.max()) < 1 << (bits - 1)


def vertical_stage(horizontal, oy):
    iy = oy // 4
    py = oy - 4 * iy
    total = np.zeros((BLOCK, BLOCK), dtype=np.int64)
    for k, tap in enumerate(TAPS[py]):
        start = MARGIN + iy - 3 + k
        total += tap * horizontal[start:start + BLOCK, :]
    if not fits(total, VERTICAL_SUM_BITS):
        raise ArithmeticError("vertical sum beyond its width")
    return total >> 6


def predict(footprint, ox, oy, vertical_bits=VERTICAL_BITS):
    # A vertical_bits below 17 wraps L as a narrower datapath would, to show what the width buys.
    if not (-3 <= ox <= 3 and -3 <= oy <= 3):
        raise ValueError("offset out of the candidate range")
    horizontal = horizontal_stage(footprint, ox)
    if not fits(horizontal, HORIZONTAL_BITS):
        raise ArithmeticError("horizontal value beyond its width")
    vertical = vertical_stage(horizontal, oy)
    if vertical_bits < VERTICAL_BITS:
        span = 1 << vertical_bits
        vertical = (vertical + span // 2) % span - span // 2
    elif not fits(vertical, VERTICAL_BITS):
        raise ArithmeticError("L beyond its width")
    return np.clip((vertical + 32) >> 6, 0, 255)


# COST

HADAMARD = np.array(
    [[1, 1, 1, 1], [1, 1, -1, -1], [1, -1, -1, 1], [1, -1, 1, -1]],
    dtype=np.int64,
)


def satd4x4(difference):
    transformed = HADAMARD @ difference @ HADAMARD.T
    return (int(np.abs(transformed).sum()) + 1) >> 1


def block_satd(source, prediction):
    difference = source.astype(np.int64) - prediction.astype(np.int64)
    height, width = difference.shape
    tiles = difference.reshape(height // 4, 4, width // 4, 4).transpose(0, 2, 1, 3)
    transformed = np.einsum("ij,abjk,lk->abil", HADAMARD, tiles, HADAMARD)
    sums = np.abs(transformed).sum(axis=(2, 3))
    return int(((sums + 1) >> 1).sum())


def golomb_length(d):
    k = 2 * d - 1 if d > 0 else -2 * d
    return 2 * ((k + 1).bit_length() - 1) + 1


def rate(vector, predictor):
    return golomb_length(vector[0] - predictor[0]) + golomb_length(vector[1] - predictor[1])


def in_range(value):
    return VECTOR_MIN <= value <= VECTOR_MAX


def is_legal(vector, predictor):
    mvd = (vector[0] - predictor[0], vector[1] - predictor[1])
    return all(in_range(v) for v in vector) and all(in_range(v) for v in mvd)


def cost(satd, lam, vector, predictor):
    return satd + ((lam * rate(vector, predictor)) >> 4)


def candidate_offsets(half_winner):
    hx, hy = HALF_OFFSETS[half_winner]
    quarter = tuple((hx + dx, hy + dy) for dx, dy in QUARTER_STEPS)
    return HALF_OFFSETS + quarter


# SEARCH OF ONE PU

@dataclass
class PuSearch:
    vector: tuple
    predictor: tuple
    lam: int
    half_winner: int = 0
    best_index: int = 0
    best_vector: tuple = (0, 0)
    best_cost: int = 0
    offsets: tuple = ()
    lane_satds: list = field(default_factory=list)
    costs: list = field(default_factory=list)
    legal: list = field(default_factory=list)


def search_pu(footprints, sources, vector, predictor, lam, vertical_bits=VERTICAL_BITS):
    result = PuSearch(vector=tuple(vector), predictor=tuple(predictor), lam=lam)
    lanes = len(footprints)
    result.lane_satds = [[None] * CANDIDATES for _ in range(lanes)]
    result.costs = [None] * CANDIDATES
    result.legal = [None] * CANDIDATES

    def score(index, offset):
        for lane in range(lanes):
            prediction = predict(footprints[lane], offset[0], offset[1], vertical_bits)
            result.lane_satds[lane][index] = block_satd(sources[lane], prediction)
        satd = sum(result.lane_satds[lane][index] for lane in range(lanes))
        candidate = (vector[0] + offset[0], vector[1] + offset[1])
        result.legal[index] = is_legal(candidate, predictor)
        result.costs[index] = cost(satd, lam, candidate, predictor)
        return candidate

    # Half-pel candidates around the integer vector
    best_index = 0
    best_vector = score(0, HALF_OFFSETS[0])
    best_cost = result.costs[0]
    if not result.legal[0]:
        raise ValueError("integer vector with an illegal MVD reached the search")
    for index in range(1, HALF_CANDIDATES):
        candidate = score(index, HALF_OFFSETS[index])
        if result.legal[index] and result.costs[index] < best_cost:
            best_index, best_vector, best_cost = index, candidate, result.costs[index]
    result.half_winner = best_index

    # Quarter-pel candidates around the half-pel winner
    result.offsets = candidate_offsets(best_index)
    for index in range(HALF_CANDIDATES, CANDIDATES):
        candidate = score(index, result.offsets[index])
        if result.legal[index] and result.costs[index] < best_cost:
            best_index, best_vector, best_cost = index, candidate, result.costs[index]

    result.best_index = best_index
    result.best_vector = best_vector
    result.best_cost = best_cost
    return result


# COMMAND PACKETS

@dataclass
class PuCommand:
    vector: tuple
    predictor: tuple


@dataclass
class Job:
    window_vector: tuple
    lam: int
    tag: int
    mode: int
    pus: list


def header_word(window_vector, lam, tag, mode):
    return ((window_vector[0] & 0xFFFF)
            | (window_vector[1] & 0xFFFF) << 16
            | (lam & 0xFFF) << 32
            | (tag & 0xF) << 44
            | (mode & 0x3) << 48)


def pu_word(vector, predictor):
    return ((vector[0] & 0xFFFF)
            | (vector[1] & 0xFFFF) << 16
            | (predictor[0] & 0xFFFF) << 32
            | (predictor[1] & 0xFFFF) << 48)


def encode_job(job):
    words = [header_word(job.window_vector, job.lam, job.tag, job.mode)]
    words += [pu_word(pu.vector, pu.predictor) for pu in job.pus]
    if len(words) != 1 + PU_WORDS[job.mode]:
        raise ValueError("PU count does not match the mode")
    return words


def decode_job(words, start=0):
    header = words[start]
    mode = field_bits(header, 48, 2)
    job = Job(
        window_vector=(signed(header, 16), signed(header >> 16, 16)),
        lam=field_bits(header, 32, 12),
        tag=field_bits(header, 44, 4),
        mode=mode,
        pus=[],
    )
    count = PU_WORDS[mode]
    for word in words[start + 1:start + 1 + count]:
        job.pus.append(PuCommand(
            vector=(signed(word, 16), signed(word >> 16, 16)),
            predictor=(signed(word >> 32, 16), signed(word >> 48, 16)),
        ))
    if len(job.pus) != count:
        raise ValueError("command stream ends inside a job")
    return job, 1 + count


# RANGE AND REJECT RULES

def displacement(job, pu):
    return (pu.vector[0] // 4 - job.window_vector[0], pu.vector[1] // 4 - job.window_vector[1])


def footprint_origin(job, pu, lane):
    d = displacement(job, pu)
    qx, qy = LANE_OFFSETS[lane]
    return MARGIN + qx + d[0], MARGIN + qy + d[1]


def displacement_range(mode, pu_index):
    (px, py), (w, h), _ = PU_LAYOUTS[mode][pu_index]
    return ((-MARGIN - px, WINDOW - w - 2 * MARGIN - MARGIN - px),
            (-MARGIN - py, WINDOW - h - 2 * MARGIN - MARGIN - py))


def reject_reasons(job):
    if job.mode == RESERVED:
        return ["reserved mode"]
    reasons = []
    for index, pu in enumerate(job.pus):
        if pu.vector[0] & 3 or pu.vector[1] & 3:
            reasons.append(f"PU {index} vector not integer")
            continue
        (xmin, xmax), (ymin, ymax) = displacement_range(job.mode, index)
        d = displacement(job, pu)
        if not (xmin <= d[0] <= xmax and ymin <= d[1] <= ymax):
            reasons.append(f"PU {index} footprint outside the window")
        if not is_legal(pu.vector, pu.predictor):
            reasons.append(f"PU {index} integer MVD out of range")
    return reasons


# RESULT WORDS

def result_word(vector, cost_value, pu_index, tag, error):
    if error:
        return (pu_index & 3) << 56 | (tag & 0xF) << 58 | 1 << 63
    return ((vector[0] & 0xFFFF)
            | (vector[1] & 0xFFFF) << 16
            | (cost_value & 0xFFFFFF) << 32
            | (pu_index & 3) << 56
            | (tag & 0xF) << 58)


def lane_result_word(vector, cost_value):
    return (vector[0] & 0xFFFF) | (vector[1] & 0xFFFF) << 16 | (cost_value & 0xFFFFFF) << 32


def error_results(job):
    count = 1 if job.mode == RESERVED else len(PU_LAYOUTS[job.mode])
    return [result_word((0, 0), 0, index, job.tag, True) for index in range(count)]


# LANE VIEW

@dataclass
class LaneView:
    lane: int
    mode: int
    block_words: list
    window_beats: list
    source_beats: list
    cand_words: list
    pick: int
    result_words: list


def block_words(pu, mode, lam, skip):
    word1 = (skip & 7) | (mode & 3) << 3 | (lam & 0xFFF) << 5
    return [pu_word(pu.vector, pu.predictor), word1]


def footprint_beats(window, c0, r0, filler):
    # Columns beyond the window are don't-care and take their values from filler.
    first = 8 * (c0 // 8)
    beats = []
    for j in range(FOOTPRINT):
        row = window[r0 + j]
        for k in range(FOOTPRINT_ROW_BEATS):
            samples = []
            for i in range(16):
                column = first + 16 * k + i
                samples.append(row[column] if column < WINDOW else next(filler))
            beats.append(pack_samples(samples))
    return beats


def lane_source_beats(ctu, lane):
    qx, qy = LANE_OFFSETS[lane]
    beats = []
    for y in range(BLOCK):
        for k in range(2):
            beats.append(pack_samples(ctu[qy + y, qx + 16 * k:qx + 16 * k + 16]))
    return beats


def cand_word(index, satd):
    return (index & 0x1F) << 21 | (satd & 0x1FFFFF)


# ENGINE

@dataclass
class JobOutcome:
    job: Job
    reasons: list
    results: list
    lanes: list
    searches: list


def run_job(job, window, ctu, window_good=True, filler=None):
    # A rejected job, or one with a bad window, gives error words and no lane views.
    reasons = reject_reasons(job)
    if not window_good:
        reasons.append("window not 400 beats ending in tlast")
    if reasons:
        return JobOutcome(job, reasons, error_results(job), [], [])

    if filler is None:
        filler = iter(lambda: 0, None)
    window = np.asarray(window)
    ctu = np.asarray(ctu)
    results = []
    searches = []
    views = {}
    for pu_index, (_, _, lanes) in enumerate(PU_LAYOUTS[job.mode]):
        pu = job.pus[pu_index]
        footprints = []
        sources = []
        origins = []
        for lane in lanes:
            c0, r0 = footprint_origin(job, pu, lane)
            origins.append((c0, r0))
            footprints.append(window[r0:r0 + FOOTPRINT, c0:c0 + FOOTPRINT])
            qx, qy = LANE_OFFSETS[lane]
            sources.append(ctu[qy:qy + BLOCK, qx:qx + BLOCK])
        search = search_pu(footprints, sources, pu.vector, pu.predictor, job.lam)
        searches.append(search)
        results.append(result_word(search.best_vector, search.best_cost, pu_index, job.tag, False))
        for position, lane in enumerate(lanes):
            c0, r0 = origins[position]
            lane_results = []
            if job.mode == QUAD:
                lane_results.append(lane_result_word(search.best_vector, search.best_cost))
            views[lane] = LaneView(
                lane=lane,
                mode=job.mode,
                block_words=block_words(pu, job.mode, job.lam, c0 % 8),
                window_beats=footprint_beats(window, c0, r0, filler),
                source_beats=lane_source_beats(ctu, lane),
                cand_words=[cand_word(i, s) for i, s in enumerate(search.lane_satds[position])],
                pick=search.half_winner,
                result_words=lane_results,
            )
    return JobOutcome(job, [], results, [views[lane] for lane in sorted(views)], searches)


def window_from_beats(beats):
    samples = []
    for beat in beats:
        samples.extend(unpack_samples(beat, 16))
    return np.array(samples, dtype=np.int64).reshape(WINDOW, WINDOW)


def ctu_from_beats(beats):
    samples = []
    for beat in beats:
        samples.extend(unpack_samples(beat, 16))
    return np.array(samples, dtype=np.int64).reshape(CTU, CTU)


def window_to_beats(window):
    beats = []
    for row in np.asarray(window):
        for k in range(WINDOW // 16):
            beats.append(pack_samples(row[16 * k:16 * k + 16]))
    return beats


def ctu_to_beats(ctu):
    beats = []
    for row in np.asarray(ctu):
        for k in range(CTU // 16):
            beats.append(pack_samples(row[16 * k:16 * k + 16]))
    return beats


def split_windows(stream):
    # A window ends at tlast. One that reaches 400 beats without tlast is bad and runs on
    # to the next tlast, as the writer discards up to it.
    windows = []
    current = []
    for last, data in stream:
        current.append(data)
        if last:
            windows.append((len(current) == WINDOW_BEATS, current))
            current = []
    if current:
        raise ValueError("reference stream ends inside a window")
    return windows


def run_stream(command_words, source_beats, reference_beats):
    # The reference beats exclude the single tlast beat that follows a reset.
    windows = split_windows(reference_beats)
    outcomes = []
    position = 0
    job_number = 0
    while position < len(command_words):
        job, taken = decode_job(command_words, position)
        position += taken
        good, beats = windows[job_number]
        source = source_beats[SOURCE_BEATS * job_number:SOURCE_BEATS * (job_number + 1)]
        if len(source) != SOURCE_BEATS:
            raise ValueError("source stream ends inside a job")
        window = window_from_beats(beats) if good else None
        outcomes.append(run_job(job, window, ctu_from_beats(source), window_good=good))
        job_number += 1
    if job_number != len(windows):
        raise ValueError("window count differs from job count")
    return outcomes
