#!/usr/bin/env python3
# =============================================================================
# pcp_model.py  Bit-accurate model of the count preprocessor
# =============================================================================

import math
import sys

COLUMNS = 64
ROWS = 32
PIXELS = COLUMNS * ROWS
BINS = 4

# A centre leaves in the slot of the pixel 65 places after it.
DRAIN_SLOTS = COLUMNS + 1

LI_ZERO_COUNT = 0xFFFF
BAD_BIT = 10
COUNTER_MASK = 0xFFFFFFFF
COUNTER_NAMES = ("VIEW_COUNT", "FRAME_ERR_COUNT", "SHORT_COUNT",
                 "PSAT_COUNT", "LSAT_COUNT")

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def exp_tables():
    base = [math.floor(4096 * math.exp(i / 32) + 0.5) for i in range(33)]
    slope = [base[i + 1] - base[i] for i in range(32)]
    return base, slope


def ln_tables():
    base = [math.floor(32768 * math.log(1 + i / 32) + 0.5) for i in range(33)]
    slope = [base[i + 1] - base[i] for i in range(32)]
    return base, slope


EXP_BASE, EXP_SLOPE = exp_tables()
LN_BASE, LN_SLOPE = ln_tables()
LN2_Q15 = LN_BASE[32]

# -----------------------------------------------------------------------------
# Field formats
# -----------------------------------------------------------------------------

def cal_fields(word):
    tau = word & 0x3FF
    gains = [(word >> (16 + 12 * b)) & 0xFFF for b in range(BINS)]
    return tau, gains


def cal_bad(word):
    return (word >> BAD_BIT) & 1


def cal_word(tau, gains, reserved=0):
    word = (tau & 0x3FF) | ((reserved & 0x3F) << 10)
    for b in range(BINS):
        word |= (gains[b] & 0xFFF) << (16 + 12 * b)
    return word


def air_fields(word):
    return [(word >> (16 * b)) & 0xFFFF for b in range(BINS)]


def air_word(air):
    word = 0
    for b in range(BINS):
        word |= (air[b] & 0xFFFF) << (16 * b)
    return word


def counts_fields(data):
    return [(data >> (12 * b)) & 0xFFF for b in range(BINS)]


def counts_word(counts):
    data = 0
    for b in range(BINS):
        data |= (counts[b] & 0xFFF) << (12 * b)
    return data


def li_word(li):
    data = 0
    for b in range(BINS):
        data |= (li[b] & 0xFFFF) << (16 * b)
    return data


def coef_index(kind, out_bin, in_bin):
    return 16 * kind + 4 * out_bin + in_bin


def identity_coef():
    coef = [0] * 48
    for b in range(BINS):
        coef[coef_index(0, b, b)] = 1024
    return coef


def coef_row(coef, out_bin):
    return [coef[coef_index(kind, out_bin, in_bin)]
            for kind in range(3) for in_bin in range(BINS)]


def coef_from_raw(raw):
    return raw - 4096 if raw & 0x800 else raw

# -----------------------------------------------------------------------------
# Pile-up engine
# -----------------------------------------------------------------------------

def exp_q12(x):
    segment = x >> 10
    fraction = x & 1023
    return EXP_BASE[segment] + ((EXP_SLOPE[segment] * fraction) >> 10)


def pileup(counts4, tau):
    for c in counts4:
        if not 0 <= c <= 0xFFF:
            raise ValueError("count out of range: %d" % c)
    if not 0 <= tau <= 0x3FF:
        raise ValueError("tau out of range: %d" % tau)

    m = sum(counts4)
    n = m
    psat_passes = 0
    for _ in range(3):
        product = n * tau
        if product >= 1 << 25:
            e = EXP_BASE[32]
            psat_passes += 1
        else:
            e = exp_q12(product >> 10)
        n = (m * e) >> 12

    corr4 = [(c * e) >> 12 for c in counts4]
    return corr4, psat_passes

# -----------------------------------------------------------------------------
# Charge-sharing window
# -----------------------------------------------------------------------------

def window_value(corr_view, n_accepted, px, py):
    if px < 0 or px >= COLUMNS or py < 0 or py >= ROWS:
        return None
    p = COLUMNS * py + px
    if p >= n_accepted:
        return None
    return corr_view[p]


def window_sums(corr_view, n_accepted, cx, cy):
    def add(total, px, py):
        value = window_value(corr_view, n_accepted, px, py)
        if value is not None:
            for b in range(BINS):
                total[b] += value[b]

    centre = [0] * BINS
    edges = [0] * BINS
    corners = [0] * BINS
    add(centre, cx, cy)
    for dx, dy in ((-1, 0), (1, 0), (0, -1), (0, 1)):
        add(edges, cx + dx, cy + dy)
    for dx, dy in ((-1, -1), (1, -1), (-1, 1), (1, 1)):
        add(corners, cx + dx, cy + dy)
    return centre, edges, corners

# -----------------------------------------------------------------------------
# Arithmetic lane
# -----------------------------------------------------------------------------

def ln_q15(P):
    k = P.bit_length() - 1
    if k >= 15:
        f = (P >> (k - 15)) & 0x7FFF
    else:
        f = (P << (15 - k)) & 0x7FFF
    index = f >> 10
    fraction = f & 1023
    return k * LN2_Q15 + LN_BASE[index] + ((LN_SLOPE[index] * fraction) >> 10)


def lane_product(C4, E4, K4, coef_row12, gain):
    for value in coef_row12:
        if not -2048 <= value <= 2047:
            raise ValueError("coefficient out of range: %d" % value)
    if not 0 <= gain <= 0xFFF:
        raise ValueError("gain out of range: %d" % gain)

    acc = 0
    for in_bin in range(BINS):
        acc += coef_row12[in_bin] * C4[in_bin]
        acc += coef_row12[4 + in_bin] * E4[in_bin]
        acc += coef_row12[8 + in_bin] * K4[in_bin]
    y = acc >> 10
    if y < 0:
        y = 0
    return y * gain


def lane(C4, E4, K4, coef_row12, gain, air):
    if not 0 <= air <= 0xFFFF:
        raise ValueError("air value out of range: %d" % air)

    P = lane_product(C4, E4, K4, coef_row12, gain)
    if P == 0:
        return LI_ZERO_COUNT, 1
    li = air - (ln_q15(P) >> 4)
    if li < 0:
        return 0, 1
    return li, 0


# With bad_pixels (the eco120b revision) a centre whose CAL bit 10 is set gives
# 0xFFFF in every bin and no clamp events. Its counts still reach the windows
# of its neighbours.
def view_results(corr_view, n_accepted, centres, cal, air, coef, bad_pixels=False):
    rows = [coef_row(coef, b) for b in range(BINS)]
    results = []
    lsat = 0
    for p in range(centres):
        if bad_pixels and cal_bad(cal[p]):
            results.append((1 if p == 0 else 0, [LI_ZERO_COUNT] * BINS))
            continue
        C4, E4, K4 = window_sums(corr_view, n_accepted, p % COLUMNS, p // COLUMNS)
        _, gains = cal_fields(cal[p])
        airs = air_fields(air[p])
        li4 = []
        for b in range(BINS):
            li, clamped = lane(C4, E4, K4, rows[b], gains[b], airs[b])
            li4.append(li)
            lsat += clamped
        results.append((1 if p == 0 else 0, li4))
    return results, lsat

# -----------------------------------------------------------------------------
# Stream and view framing
# -----------------------------------------------------------------------------

def process(beats, cal, air, coef, flush_at_end, bad_pixels=False):
    counters = dict.fromkeys(COUNTER_NAMES, 0)
    results = []
    view_sizes = []
    corr_view = []
    view_open = False

    def bump(name, amount=1):
        counters[name] = (counters[name] + amount) & COUNTER_MASK

    def close_view():
        closed, lsat = view_results(corr_view, len(corr_view), len(corr_view), cal, air, coef,
                                    bad_pixels)
        results.extend(closed)
        bump("LSAT_COUNT", lsat)
        view_sizes.append(len(corr_view))

    for sof, counts4 in beats:
        # early flag
        if view_open and sof:
            bump("FRAME_ERR_COUNT")
            bump("SHORT_COUNT")
            close_view()
            view_open = False

        # first beat of a view
        if not view_open:
            view_open = True
            corr_view = []
            bump("VIEW_COUNT")
            if not sof:
                bump("FRAME_ERR_COUNT")

        tau, _ = cal_fields(cal[len(corr_view)])
        corr4, psat = pileup(counts4, tau)
        bump("PSAT_COUNT", psat)
        corr_view.append(corr4)

        # full view
        if len(corr_view) == PIXELS:
            close_view()
            view_open = False

    # last view
    if view_open:
        if flush_at_end:
            bump("SHORT_COUNT")
            close_view()
        else:
            # Without FLUSH an open view keeps its last 65 centres, so only the
            # results whose neighbourhood is complete have left.
            released = max(0, len(corr_view) - DRAIN_SLOTS)
            open_results, lsat = view_results(corr_view, len(corr_view), released,
                                              cal, air, coef, bad_pixels)
            results.extend(open_results)
            bump("LSAT_COUNT", lsat)

    counters["views"] = len(view_sizes) + (1 if view_open and not flush_at_end else 0)
    counters["view_sizes"] = view_sizes
    return results, counters

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

EXP_BASE_TYPED = [
    4096, 4226, 4360, 4499, 4641, 4789, 4941, 5098, 5259, 5426, 5599, 5776, 5960, 6149, 6344,
    6545, 6753, 6968, 7189, 7417, 7652, 7895, 8146, 8404, 8671, 8946, 9230, 9523, 9826, 10138,
    10460, 10792, 11134]

LN_BASE_TYPED = [
    0, 1008, 1987, 2936, 3860, 4757, 5631, 6482, 7312, 8121, 8911, 9682, 10435, 11171, 11892,
    12596, 13286, 13962, 14624, 15273, 15909, 16533, 17146, 17747, 18337, 18917, 19487, 20048,
    20598, 21140, 21673, 22197, 22713]


def self_test():
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append("%s: got %r, expected %r" % (name, got, expected))

    # tables against formulas
    exp_base, exp_slope = exp_tables()
    ln_base, ln_slope = ln_tables()
    check("EXP_BASE", exp_base, EXP_BASE_TYPED)
    check("LN_BASE", ln_base, LN_BASE_TYPED)
    check("LN2_Q15", LN2_Q15, 22713)
    for i in range(33):
        check("EXP_BASE[%d] formula" % i, EXP_BASE_TYPED[i],
              int(math.floor(4096 * math.exp(i / 32) + 0.5)))
        check("LN_BASE[%d] formula" % i, LN_BASE_TYPED[i],
              int(math.floor(32768 * math.log(1 + i / 32) + 0.5)))
    check("EXP_SLOPE range", (min(exp_slope), max(exp_slope)), (130, 342))
    check("LN_SLOPE range", (min(ln_slope), max(ln_slope)), (516, 1008))
    for i in range(32):
        check("EXP_SLOPE[%d]" % i, exp_slope[i], EXP_BASE_TYPED[i + 1] - EXP_BASE_TYPED[i])
        check("LN_SLOPE[%d]" % i, ln_slope[i], LN_BASE_TYPED[i + 1] - LN_BASE_TYPED[i])

    # interpolation accuracy
    worst_exp = max(abs(exp_q12(x) / 4096 / math.exp(x / 32768) - 1) for x in range(32768))
    worst_ln = max(abs(ln_q15(P) / 32768 - math.log(P)) for P in range(1, 1 << 32, 65521))
    check("exp relative error below 4e-4", worst_exp < 4e-4, True)
    check("ln error below 3e-4", worst_ln < 3e-4, True)

    # interpolation by hand
    check("exp at 1406", exp_q12(1406), 4275)
    check("exp at 20000", exp_q12(20000), 7541)
    check("exp at 31111", exp_q12(31111), 10586)
    check("ln of 77777", ln_q15(77777), 369018)
    check("ln of 123456789", ln_q15(123456789), 610512)

    # pile-up by hand
    check("pileup zero", pileup([0, 0, 0, 0], 700), ([0, 0, 0, 0], 0))
    check("pileup tau 0", pileup([12, 4095, 0, 77], 0), ([12, 4095, 0, 77], 0))
    check("pileup 3600 at tau 400", pileup([1000, 2000, 500, 100], 400),
          ([1045, 2091, 522, 104], 0))
    check("pileup saturation", pileup([4095, 4095, 4095, 4095], 1023),
          ([11131, 11131, 11131, 11131], 1))

    # window by hand
    corr_view = [[p, 1, 0, 0] for p in range(PIXELS)]
    check("window interior", window_sums(corr_view, PIXELS, 5, 1),
          ([69, 1, 0, 0], [69 * 4, 4, 0, 0], [69 * 4, 4, 0, 0]))
    check("window corner", window_sums(corr_view, PIXELS, 0, 0),
          ([0, 1, 0, 0], [1 + 64, 2, 0, 0], [65, 1, 0, 0]))
    check("window short view", window_sums(corr_view, 70, 5, 0),
          ([5, 1, 0, 0], [4 + 6 + 69, 3, 0, 0], [68, 1, 0, 0]))
    check("window one pixel", window_sums(corr_view, 1, 0, 0),
          ([0, 1, 0, 0], [0, 0, 0, 0], [0, 0, 0, 0]))

    # lane by hand
    identity0 = coef_row(identity_coef(), 0)
    check("lane 1000 at gain 1.0", lane([1000, 0, 0, 0], [0] * 4, [0] * 4, identity0, 1024, 30000),
          (1658, 0))
    check("lane one count", lane([1, 0, 0, 0], [0] * 4, [0] * 4, identity0, 1024, 20000),
          (5805, 0))
    check("lane zero count", lane([0, 9, 9, 9], [5] * 4, [5] * 4, identity0, 1024, 100),
          (0xFFFF, 1))
    check("lane zero gain", lane([500, 0, 0, 0], [0] * 4, [0] * 4, identity0, 0, 100),
          (0xFFFF, 1))
    check("lane negative clamp", lane([1000, 0, 0, 0], [0] * 4, [0] * 4, identity0, 1024, 0),
          (0, 1))
    negative_row = [0, 0, 0, 0, -1024, 0, 0, 0, 0, 0, 0, 0]
    check("lane negative sum", lane([0] * 4, [7, 0, 0, 0], [0] * 4, negative_row, 1024, 100),
          (0xFFFF, 1))
    check("lane largest product", ln_q15(801040 * 4095) >> 4, 44873)

    # framing by hand
    cal = [cal_word(0, [1024] * 4)] * PIXELS
    air = [air_word([40000] * 4)] * PIXELS
    coef = identity_coef()
    beat = [100, 100, 100, 100]
    beats = [(0, beat)] * 3 + [(1, beat)] * 2 + [(0, beat)] * 2047 + [(1, beat)] + [(0, beat)] * 4
    results, counters = process(beats, cal, air, coef, True)
    check("framing results", len(results), len(beats))
    check("framing sof", [i for i, r in enumerate(results) if r[0]], [0, 3, 4, 2052])
    check("framing counters", [counters[name] for name in COUNTER_NAMES[:4]], [4, 3, 3, 0])
    check("framing sizes", counters["view_sizes"], [3, 1, 2048, 5])
    results, counters = process(beats, cal, air, coef, False)
    check("open view results", len(results), len(beats) - 5)
    check("open view counters", [counters[name] for name in COUNTER_NAMES[:3]], [4, 3, 2])
    check("open view count", counters["views"], 4)
    check("flush after full view", process(beats[:2052], cal, air, coef, True)[1]["SHORT_COUNT"], 2)
    check("open view release", len(process(beats[:4 + 100], cal, air, coef, False)[0]),
          4 + 100 - 65)

    # bad pixels by hand
    sharing = identity_coef()
    for b in range(BINS):
        sharing[coef_index(1, b, b)] = 100
        sharing[coef_index(2, b, b)] = 50
    view = [(1, beat)] + [(0, beat)] * (PIXELS - 1)
    view[71] = (0, [4095] * 4)
    quiet_view = list(view)
    quiet_view[71] = (0, [0] * 4)
    flagged_cal = list(cal)
    flagged_cal[70] = cal_word(0, [1024] * 4, 0x01)
    flagged_cal[71] = cal_word(1023, [0] * 4, 0x3F)
    flagged_cal[72] = cal_word(0, [0] * 4, 0x3E)
    results, counters = process(view, flagged_cal, air, sharing, False, True)
    plain, plain_counters = process(view, flagged_cal, air, sharing, False)
    quiet = process(quiet_view, flagged_cal, air, sharing, False, True)[0]
    check("bad pixel results", [results[p][1] for p in (70, 71)], [[0xFFFF] * 4] * 2)
    check("bad pixel neighbours", [results[p] for p in (6, 7, 8, 72, 135)],
          [plain[p] for p in (6, 7, 8, 72, 135)])
    check("bad pixel counts shared", [results[p] == quiet[p] for p in (6, 7, 8, 135)], [False] * 4)
    check("bad pixel counters", [counters[name] for name in COUNTER_NAMES[3:]], [1, 4])
    check("flag ignored", [plain[p][1] == [0xFFFF] * 4 for p in (70, 71)], [False, True])
    check("flag ignored counters", [plain_counters[name] for name in COUNTER_NAMES[3:]], [1, 8])

    if failures:
        for line in failures:
            print("FAIL " + line)
        print("self-test FAILED: %d check(s)" % len(failures))
        return 1
    print("self-test passed")
    return 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(self_test())
    print("usage: pcp_model.py --self-test")
    sys.exit(2)
