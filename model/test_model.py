import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fme_model as fm  # noqa: E402

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


# DIRECT HEVC FORMULATION

# Luma sample interpolation at 8-bit depth: shift1 = 0, shift2 = 6, shift3 = 6,
# then the default weighted prediction with a shift of 6 and an offset of 32.
SHIFT1 = 0
SHIFT2 = 6
SHIFT3 = 6

HEVC_FILTER = {
    1: (-1, 4, -10, 58, 17, -5, 1, 0),
    2: (-1, 4, -11, 40, 40, -11, 4, -1),
    3: (0, 1, -5, 17, 58, -10, 4, -1),
}


def hevc_sample(reference, x_full, y_full, x_frac, y_frac):
    def ref(x, y):
        return int(reference[y][x])

    if x_frac == 0 and y_frac == 0:
        value = ref(x_full, y_full) << SHIFT3
    elif y_frac == 0:
        value = sum(c * ref(x_full + i - 3, y_full) for i, c in enumerate(HEVC_FILTER[x_frac])) >> SHIFT1
    elif x_frac == 0:
        value = sum(c * ref(x_full, y_full + i - 3) for i, c in enumerate(HEVC_FILTER[y_frac])) >> SHIFT1
    else:
        column = []
        for j in range(8):
            row = y_full + j - 3
            column.append(sum(c * ref(x_full + i - 3, row) for i, c in enumerate(HEVC_FILTER[x_frac])) >> SHIFT1)
        value = sum(c * column[j] for j, c in enumerate(HEVC_FILTER[y_frac])) >> SHIFT2
    return min(max((value + 32) >> 6, 0), 255)


def test_filters(rng):
    mismatches = 0
    for trial in range(6):
        footprint = rng.integers(0, 256, size=(fm.FOOTPRINT, fm.FOOTPRINT))
        if trial == 0:
            # Extreme pattern: full-scale samples where the product of the row and column taps is positive.
            signs = np.array(fm.TAPS[2]) > 0
            pattern = np.tile(signs, 5)[:fm.FOOTPRINT]
            footprint = np.where(np.equal.outer(pattern, pattern), 255, 0)
        for ox in range(-3, 4):
            for oy in range(-3, 4):
                prediction = fm.predict(footprint, ox, oy)
                for y in range(0, fm.BLOCK, 3 if trial else 1):
                    for x in range(0, fm.BLOCK, 3 if trial else 1):
                        # Full-sample position and fraction of the quarter-pel vector, in footprint coordinates
                        qx = 4 * (x + fm.MARGIN) + ox
                        qy = 4 * (y + fm.MARGIN) + oy
                        expected = hevc_sample(footprint, qx >> 2, qy >> 2, qx & 3, qy & 3)
                        if prediction[y][x] != expected:
                            mismatches += 1
    check(mismatches == 0, f"filters: {mismatches} samples differ from the direct HEVC formulation")


# DATAPATH WIDTHS

def tap_sums(phase):
    taps = fm.TAPS[phase]
    return sum(t for t in taps if t > 0), -sum(t for t in taps if t < 0)


def test_widths():
    # Bounds of L for every phase pair with both phases nonzero, from the tap sums
    for px in range(1, 4):
        for py in range(1, 4):
            (hp, hn), (vp, vn) = tap_sums(px), tap_sums(py)
            high = (vp * hp * 255 + vn * hn * 255) >> 6
            low = -(vp * hn * 255 + vn * hp * 255) >> 6
            wide = (px, py) == (2, 2)
            check((high > 32767) == wide, f"L at ({px}, {py}) reaches {high}, which does or does not fit 16 bits")
            if wide:
                check((low, high) == (-16830, 33150), f"L at (2, 2) spans {low} to {high}")

    # The directed case: block sample (0, 0) of candidate 5 over the extreme pattern
    signs = np.array(fm.TAPS[2]) > 0
    footprint = np.zeros((fm.FOOTPRINT, fm.FOOTPRINT), dtype=np.int64)
    footprint[:8, :8] = np.where(np.equal.outer(signs, signs), 255, 0)
    check(list(footprint[1, :8]) == [0, 255, 0, 255, 255, 0, 255, 0], "directed pattern, positive rows")
    check(list(footprint[0, :8]) == [255, 0, 255, 0, 0, 255, 0, 255], "directed pattern, negative rows")
    horizontal = fm.horizontal_stage(footprint, -2)
    check(list(horizontal[:8, 0]) == [-6120, 22440, -6120, 22440, 22440, -6120, 22440, -6120], "directed T values")
    check(int(fm.vertical_stage(horizontal, -2)[0][0]) == 33150, "directed L is not 33,150")
    check(fm.predict(footprint, -2, -2)[0][0] == 255, "directed sample is not 255 with a 17-bit L")
    check(fm.predict(footprint, -2, -2, vertical_bits=16)[0][0] == 0, "directed sample is not 0 with a 16-bit L")
    check(hevc_sample(footprint, 3, 3, 2, 2) == 255, "directed sample is not 255 in the direct formulation")


# SATD

def test_satd(rng):
    hadamard = np.array([[1, 1, 1, 1], [1, 1, -1, -1], [1, -1, -1, 1], [1, -1, 1, -1]])
    source = rng.integers(0, 256, size=(32, 32))
    prediction = rng.integers(0, 256, size=(32, 32))
    expected = 0
    for by in range(0, 32, 4):
        for bx in range(0, 32, 4):
            d = (source[by:by + 4, bx:bx + 4] - prediction[by:by + 4, bx:bx + 4]).tolist()
            h = [[sum(hadamard[i][a] * d[a][b] * hadamard[j][b] for a in range(4) for b in range(4))
                  for j in range(4)] for i in range(4)]
            expected += (sum(abs(v) for row in h for v in row) + 1) >> 1
    check(fm.block_satd(source, prediction) == expected, "SATD differs from the direct sum")
    # Full-scale differences in a bent sign pattern give every Hadamard coefficient the same size.
    bent = np.array([[-1, 1, 1, -1], [1, -1, 1, -1], [1, 1, -1, -1], [-1, -1, -1, -1]])
    source = np.tile(np.where(bent > 0, 255, 0), (8, 8))
    full = fm.block_satd(source, 255 - source)
    check(full == 522_240, f"largest lane SATD is {full}, not 522,240")


# EXP-GOLOMB

def signed_golomb_bits(d):
    code = 2 * d - 1 if d > 0 else -2 * d
    info = bin(code + 1)[3:]
    return "0" * len(info) + "1" + info


KNOWN_LENGTHS = {
    0: 1, 1: 3, -1: 3, 2: 5, -2: 5, 3: 5, -3: 5, 4: 7, -4: 7, 7: 7, -7: 7, 8: 9,
    127: 15, -128: 17, 32767: 31, -32767: 31, -32768: 33, 65535: 33,
}


def test_golomb():
    for d, length in KNOWN_LENGTHS.items():
        check(fm.golomb_length(d) == length, f"Exp-Golomb length of {d} is {fm.golomb_length(d)}, not {length}")
    for d in range(-70000, 70000, 7):
        if fm.golomb_length(d) != len(signed_golomb_bits(d)):
            check(False, f"Exp-Golomb length of {d} differs from the written code")
            break


# STILL BLOCK

def test_still_block(rng):
    # The integer vector must win when the predictor equals it or lambda is 0.
    window = rng.integers(0, 256, size=(fm.WINDOW, fm.WINDOW))
    for mode, lam, same_predictor in ((fm.QUAD, 37, True), (fm.HALVES, 0, False), (fm.WHOLE, 4095, True)):
        pus = []
        for pu_index in range(len(fm.PU_LAYOUTS[mode])):
            (xmin, xmax), (ymin, ymax) = fm.displacement_range(mode, pu_index)
            d = (int(rng.integers(xmin, xmax + 1)), int(rng.integers(ymin, ymax + 1)))
            vector = (4 * (d[0] + 100), 4 * (d[1] - 50))
            pus.append(fm.PuCommand(vector=vector, predictor=vector if same_predictor else (3, -5)))
        job = fm.Job(window_vector=(100, -50), lam=lam, tag=5, mode=mode, pus=pus)
        ctu = np.zeros((fm.CTU, fm.CTU), dtype=np.int64)
        for pu_index, ((px, py), (w, h), _) in enumerate(fm.PU_LAYOUTS[mode]):
            d = fm.displacement(job, pus[pu_index])
            ctu[py:py + h, px:px + w] = window[8 + py + d[1]:8 + py + d[1] + h, 8 + px + d[0]:8 + px + d[0] + w]
        outcome = fm.run_job(job, window, ctu)
        for pu_index, search in enumerate(outcome.searches):
            name = f"still block, {fm.MODE_NAMES[mode]} PU {pu_index}"
            check(search.best_index == 0 and search.best_vector == pus[pu_index].vector, f"{name}: vector moved")
            check(all(satds[0] == 0 for satds in search.lane_satds), f"{name}: integer SATD not 0")

    # Otherwise the rate can move it: a flat block with mv (4, 0), mvp (2, 0) and lambda 16 picks index 1.
    flat = np.full((fm.WINDOW, fm.WINDOW), 90)
    job = fm.Job(window_vector=(0, 0), lam=16, tag=0, mode=fm.WHOLE,
                 pus=[fm.PuCommand(vector=(4, 0), predictor=(2, 0))])
    search = fm.run_job(job, flat, np.full((fm.CTU, fm.CTU), 90)).searches[0]
    check(search.costs[0] == 6 and search.costs[1] == 2, f"flat block costs {search.costs[:2]}, not 6 and 2")
    check(search.best_index == 1 and search.best_vector == (2, 0), "flat block with a distant predictor kept index 0")


# LANE VIEW

def test_lane_view(rng):
    """Rebuilds each lane's footprint and decision from its own words alone."""
    window = rng.integers(0, 256, size=(fm.WINDOW, fm.WINDOW))
    ctu = rng.integers(0, 256, size=(fm.CTU, fm.CTU))
    pus = []
    for pu_index in range(4):
        (xmin, xmax), (ymin, ymax) = fm.displacement_range(fm.QUAD, pu_index)
        d = (int(rng.integers(xmin, xmax + 1)), int(rng.integers(ymin, ymax + 1)))
        pus.append(fm.PuCommand(vector=(4 * (d[0] - 7), 4 * (d[1] + 9)), predictor=(int(rng.integers(-99, 99)), 5)))
    job = fm.Job(window_vector=(-7, 9), lam=700, tag=2, mode=fm.QUAD, pus=pus)
    outcome = fm.run_job(job, window, ctu)
    for view in outcome.lanes:
        c0, r0 = fm.footprint_origin(job, pus[view.lane], view.lane)
        skip = view.block_words[1] & 7
        rows = []
        for j in range(fm.FOOTPRINT):
            samples = []
            for k in range(3):
                samples += fm.unpack_samples(view.window_beats[3 * j + k], 16)
            rows.append(samples[skip:skip + fm.FOOTPRINT])
        check(np.array_equal(np.array(rows), window[r0:r0 + 40, c0:c0 + 40]), f"lane {view.lane}: footprint beats")

        word0, word1 = view.block_words
        vector = (fm.signed(word0, 16), fm.signed(word0 >> 16, 16))
        predictor = (fm.signed(word0 >> 32, 16), fm.signed(word0 >> 48, 16))
        lam = (word1 >> 5) & 0xFFF
        satds = [word & 0x1FFFFF for word in view.cand_words]
        check([word >> 21 for word in view.cand_words] == list(range(17)), f"lane {view.lane}: candidate order")
        best, best_cost, best_vector = 0, None, None
        for index in range(17):
            if index == 9:
                pick = best
            offset = fm.HALF_OFFSETS[index] if index < 9 else tuple(
                h + q for h, q in zip(fm.HALF_OFFSETS[pick], fm.QUARTER_STEPS[index - 9]))
            candidate = (vector[0] + offset[0], vector[1] + offset[1])
            value = satds[index] + ((lam * fm.rate(candidate, predictor)) >> 4)
            if index == 0 or (fm.is_legal(candidate, predictor) and value < best_cost):
                best, best_cost, best_vector = index, value, candidate
        check(view.pick == pick, f"lane {view.lane}: pick")
        check(view.result_words == [fm.lane_result_word(best_vector, best_cost)], f"lane {view.lane}: result word")


# RANGE RULES

def test_ranges():
    check(fm.displacement_range(fm.QUAD, 0) == ((-4, 36), (-4, 36)), "quad NW range")
    check(fm.displacement_range(fm.QUAD, 3) == ((-36, 4), (-36, 4)), "quad SE range")
    check(fm.displacement_range(fm.HALVES, 1) == ((-4, 4), (-36, 4)), "halves bottom range")
    check(fm.displacement_range(fm.WHOLE, 0) == ((-4, 4), (-4, 4)), "whole range")
    check(not fm.is_legal((32764 + 1, 0), (-3, 0)), "MVD above the range taken as legal")
    check(fm.is_legal((32764, 0), (-3, 0)), "MVD at the top of the range taken as illegal")
    check(not fm.is_legal((-32770, 0), (0, 0)), "vector below the range taken as legal")


def main():
    rng = np.random.default_rng(20261223)
    test_filters(rng)
    test_widths()
    test_satd(rng)
    test_golomb()
    test_still_block(rng)
    test_lane_view(rng)
    test_ranges()
    for message in failures:
        print("FAIL", message)
    print("model self-test:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
