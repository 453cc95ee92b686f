#!/usr/bin/env python3
# =============================================================================
# gen_cases.py  Test-case generator for the count preprocessor
# =============================================================================

import argparse
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pcp_model as model

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"
SIZE_LIMIT = 2_500_000

PIXELS = model.PIXELS
COLUMNS = model.COLUMNS
BINS = model.BINS

# -----------------------------------------------------------------------------
# Scene
# -----------------------------------------------------------------------------

# Attenuation per cm in bins 0 to 3
MU_WATER = [0.38, 0.23, 0.20, 0.17]
MU_BONE = [3.00, 1.20, 0.75, 0.45]

# Photons per frame and bin in the open beam
FLUX = [2300, 2900, 2500, 1700]

DEAD_PIXELS = [(17, 5), (40, 22), (63, 13)]
HOT_PIXELS = [(3, 28), (29, 0), (52, 9), (33, 17)]

WORKLOAD_VIEWS = [
    # water centre x, water radius, bone centre (x, y), bone radius
    (20.0, 95.0, (30.0, 12.0), 6.0),
    (34.0, 100.0, (36.0, 15.0), 6.5),
    (48.0, 90.0, (42.0, 18.0), 7.0),
    (62.0, 85.0, (48.0, 20.0), 6.0),
]
IDENTITY_VIEWS = [
    (-10.0, 110.0, (12.0, 8.0), 5.0),
    (80.0, 100.0, (55.0, 25.0), 8.0),
]
FRAMING_VIEWS = [
    (26.0, 95.0, (20.0, 10.0), 6.0),
    (40.0, 92.0, (30.0, 16.0), 7.0),
    (54.0, 88.0, (44.0, 22.0), 6.5),
]

WORKLOAD_COEF = {
    0: [[1090, -31, -12, 0],
        [8, 1075, -26, -9],
        [0, 11, 1062, -18],
        [0, 0, 14, 1049]],
    1: [[-22, -9, -4, 0],
        [3, -18, -7, -2],
        [0, 2, -15, -6],
        [0, 0, 1, -12]],
    2: [[-6, -2, -1, 0],
        [1, -5, -2, 0],
        [0, 0, -4, -1],
        [0, 0, 0, -3]],
}

EXTREME_COEF = {
    0: [[2047, 2047, 2047, 2047],
        [-2048, 2047, -2048, -2048],
        [2047, 0, 1024, -2048],
        [0, 0, 0, 1024]],
    1: [[2047, 2047, 2047, 2047],
        [-2048, -2048, -2048, -2048],
        [0, 1, -2048, 0],
        [0, 0, 0, 0]],
    2: [[2047, 2047, 2047, 2047],
        [-2048, -2048, -2048, -2048],
        [0, 0, 2047, -1],
        [0, 0, 0, 0]],
}


def coef_list(table):
    coef = [0] * 48
    for kind in range(3):
        for out_bin in range(BINS):
            for in_bin in range(BINS):
                coef[model.coef_index(kind, out_bin, in_bin)] = table[kind][out_bin][in_bin]
    return coef


def clamp(value, low, high):
    return max(low, min(high, value))


def path_lengths(view, x, y):
    water_x, water_radius, (bone_x, bone_y), bone_radius = view
    chord = 1.0 - ((x - water_x) / water_radius) ** 2
    water = 0.9 + 4.0 * math.sqrt(max(0.0, chord))
    distance = math.hypot(x - bone_x, y - bone_y)
    bone = 0.5 * math.sqrt(max(0.0, 1.0 - (distance / bone_radius) ** 2))
    return water, bone


def measured_rate(true_rates, tau):
    total = sum(true_rates)
    survive = math.exp(-total * tau / 2 ** 25)
    return [rate * survive for rate in true_rates]

# -----------------------------------------------------------------------------
# Calibration
# -----------------------------------------------------------------------------

def detector(seed):
    rng = random.Random(seed)
    taus = []
    sensitivity = []
    for _ in range(PIXELS):
        taus.append(150 + int(551 * rng.random()))
        sensitivity.append([clamp(1.0 + 0.045 * rng.gauss(0.0, 1.0), 0.85, 1.15)
                            for _ in range(BINS)])
    return taus, sensitivity


def air_scan_counts(taus, sensitivity):
    counts = []
    for p in range(PIXELS):
        true_rates = [FLUX[b] * sensitivity[p][b] for b in range(BINS)]
        rates = measured_rate(true_rates, taus[p])
        counts.append([clamp(int(rate + 0.5), 0, 4095) for rate in rates])
    return counts


def air_values(counts, cal, coef):
    corr_view = []
    for p in range(PIXELS):
        tau, _ = model.cal_fields(cal[p])
        corr_view.append(model.pileup(counts[p], tau)[0])

    rows = [model.coef_row(coef, b) for b in range(BINS)]
    air = []
    for p in range(PIXELS):
        C4, E4, K4 = model.window_sums(corr_view, PIXELS, p % COLUMNS, p // COLUMNS)
        _, gains = model.cal_fields(cal[p])
        values = []
        for b in range(BINS):
            product = model.lane_product(C4, E4, K4, rows[b], gains[b])
            values.append(model.ln_q15(product) >> 4 if product else 0)
        air.append(model.air_word(values))
    return air


def workload_calibration(coef):
    taus, sensitivity = detector(1101)
    cal = []
    for p in range(PIXELS):
        gains = [clamp(int(1024 / sensitivity[p][b] + 0.5), 0, 4095) for b in range(BINS)]
        cal.append(model.cal_word(taus[p], gains))
    air = air_values(air_scan_counts(taus, sensitivity), cal, coef)
    return cal, air, taus, sensitivity

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

def scene_view(view, taus, sensitivity, rng):
    counts = []
    for p in range(PIXELS):
        x = p % COLUMNS
        y = p // COLUMNS
        water, bone = path_lengths(view, x, y)
        true_rates = [FLUX[b] * sensitivity[p][b] * math.exp(-MU_WATER[b] * water - MU_BONE[b] * bone)
                      for b in range(BINS)]
        rates = measured_rate(true_rates, taus[p])
        pixel = [clamp(int(rate + math.sqrt(rate) * rng.gauss(0.0, 1.0) + 0.5), 0, 4095)
                 for rate in rates]
        if (x, y) in DEAD_PIXELS:
            pixel = [0, 0, 0, 0]
        if (x, y) in HOT_PIXELS:
            pixel = [3600 + int(496 * rng.random()) for _ in range(BINS)]
        counts.append(pixel)
    return counts


def full_view_beats(counts):
    return [(1 if p == 0 else 0, counts[p]) for p in range(PIXELS)]


def partial_beats(counts, size, first_flag):
    return [(first_flag if p == 0 else 0, counts[p]) for p in range(size)]

# -----------------------------------------------------------------------------
# Extremes
# -----------------------------------------------------------------------------

def extreme_calibration(rng):
    cal = []
    air = []
    for p in range(PIXELS):
        x = p % COLUMNS
        y = p // COLUMNS

        # dead time
        if y < 4:
            tau = 1023
        elif y < 8:
            tau = 0
        else:
            tau = int(1024 * rng.random())

        # gains
        if 8 <= x < 12:
            gains = [4095] * BINS
        elif 12 <= x < 14:
            gains = [0] * BINS
        elif x == 14:
            gains = [0 if b == y % BINS else 4095 for b in range(BINS)]
        else:
            gains = [int(4096 * rng.random()) for _ in range(BINS)]

        # air
        if y >= 28:
            values = [0] * BINS
        elif y == 27:
            values = [0xFFFF] * BINS
        else:
            values = [int(65536 * rng.random()) for _ in range(BINS)]

        cal.append(model.cal_word(tau, gains, int(64 * rng.random())))
        air.append(model.air_word(values))
    return cal, air


def extreme_counts(rng, invert):
    counts = []
    for p in range(PIXELS):
        x = p % COLUMNS
        y = p // COLUMNS

        if y < 4:
            pixel = [4095] * BINS
        elif y < 8:
            pixel = [4095] * BINS if (x + y) % 2 else [0] * BINS
        elif y < 12:
            pixel = [4095 if b == x % BINS else 0 for b in range(BINS)] if x % 2 else [0] * BINS
        elif y < 16:
            pixel = [4095] * BINS if (x, y) == (31, 13) else [0] * BINS
        else:
            pixel = []
            for _ in range(BINS):
                draw = rng.random()
                if draw < 0.15:
                    pixel.append(0)
                elif draw < 0.30:
                    pixel.append(4095)
                else:
                    pixel.append(int(4096 * rng.random()))

        if invert and y < 16:
            pixel = [4095 - c for c in pixel]
        counts.append(pixel)
    return counts

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

class Case:
    def __init__(self, name, cal, air, coef, beats, flush_at_end, bad_pixels=False):
        self.name = name
        self.cal = cal
        self.air = air
        self.coef = coef
        self.beats = beats
        self.flush_at_end = flush_at_end
        self.bad_pixels = bad_pixels


def build_cases():
    workload_coef = coef_list(WORKLOAD_COEF)
    cal, air, taus, sensitivity = workload_calibration(workload_coef)

    # workload
    rng = random.Random(2201)
    beats = []
    for view in WORKLOAD_VIEWS:
        beats += full_view_beats(scene_view(view, taus, sensitivity, rng))
    workload = Case("workload", cal, air, workload_coef, beats, 0)

    # identity
    rng = random.Random(3301)
    beats = []
    for view in IDENTITY_VIEWS:
        beats += full_view_beats(scene_view(view, taus, sensitivity, rng))
    identity = Case("identity", cal, air, model.identity_coef(), beats, 0)

    # extremes
    rng = random.Random(4401)
    extreme_cal, extreme_air = extreme_calibration(rng)
    beats = full_view_beats(extreme_counts(rng, False)) + full_view_beats(extreme_counts(rng, True))
    extremes = Case("extremes", extreme_cal, extreme_air, coef_list(EXTREME_COEF), beats, 0)

    # framing
    rng = random.Random(5501)
    scenes = [scene_view(view, taus, sensitivity, rng) for view in FRAMING_VIEWS]
    beats = []

    # no flag after reset, early flag after 2047
    beats += partial_beats(scenes[0], 2047, 0)
    beats += full_view_beats(scenes[1])

    # early flag after 100, flag on two consecutive beats
    beats += partial_beats(scenes[2], 100, 1)
    beats += partial_beats(scenes[0][500:], 1, 1)
    beats += full_view_beats(scenes[2])

    # no flag after a full view, early flag after 1
    beats += partial_beats(scenes[1][900:], 1, 0)
    beats += full_view_beats(scenes[0])

    # incomplete last view
    beats += partial_beats(scenes[1], 700, 1)
    framing = Case("framing", cal, air, workload_coef, beats, 1)

    return [workload, identity, extremes, framing]

# -----------------------------------------------------------------------------
# Cases of the eco120b revision
# -----------------------------------------------------------------------------

BAD_ROW = 20
BAD_CLUSTER_CENTRE = (30, 12)
BANK_ENDS = [0, 511, 512, 1023, 1024, 1535, 1536, 2047]

# Pixels 11 and 408 are the first two that the testbench reads back after a
# reset of the clk domain, so both carry the flag.
BAD_SINGLES = [(45, 6), (11, 0), (24, 6)]

BAD_ZERO_GAIN = [(9, 27), (40, 2)]
GOOD_ZERO_GAIN = [(10, 27), (41, 2)]

# Last pixels of the short views and pixels just beyond their ends
FRAMING_BAD = [99, 100, 101, 699, 700, 701, 2046]


def bad_pixel_set():
    cluster_x, cluster_y = BAD_CLUSTER_CENTRE
    pixels = set(BANK_ENDS)
    pixels.update(COLUMNS * BAD_ROW + x for x in range(COLUMNS))
    pixels.update(COLUMNS * (cluster_y + dy) + cluster_x + dx
                  for dx in (-1, 0, 1) for dy in (-1, 0, 1))
    pixels.update(COLUMNS * y + x for x, y in BAD_SINGLES + BAD_ZERO_GAIN)
    pixels.add(COLUMNS * DEAD_PIXELS[0][1] + DEAD_PIXELS[0][0])
    pixels.add(COLUMNS * HOT_PIXELS[2][1] + HOT_PIXELS[2][0])
    return pixels


def flag_calibration(cal, bad, rng):
    flagged = []
    for p, word in enumerate(cal):
        tau, gains = model.cal_fields(word)
        if (p % COLUMNS, p // COLUMNS) in BAD_ZERO_GAIN + GOOD_ZERO_GAIN:
            gains = [0] * BINS
        reserved = (int(32 * rng.random()) << 1) | (1 if p in bad else 0)
        flagged.append(model.cal_word(tau, gains, reserved))
    return flagged


def build_revision_cases():
    workload_coef = coef_list(WORKLOAD_COEF)
    cal, air, taus, sensitivity = workload_calibration(workload_coef)
    bad = bad_pixel_set()
    bad_cal = flag_calibration(cal, bad, random.Random(6601))

    # flagged_workload
    rng = random.Random(6602)
    beats = []
    for view in WORKLOAD_VIEWS:
        beats += full_view_beats(scene_view(view, taus, sensitivity, rng))
    flagged_workload = Case("flagged_workload", bad_cal, air, workload_coef, beats, 0, True)

    # flagged_identity
    rng = random.Random(6603)
    beats = full_view_beats(scene_view(IDENTITY_VIEWS[1], taus, sensitivity, rng))
    flagged_identity = Case("flagged_identity", bad_cal, air, model.identity_coef(), beats, 0, True)

    # flagged_extremes
    rng = random.Random(4401)
    extreme_cal, extreme_air = extreme_calibration(rng)
    beats = full_view_beats(extreme_counts(rng, False)) + full_view_beats(extreme_counts(rng, True))
    flagged_extremes = Case("flagged_extremes", extreme_cal, extreme_air, coef_list(EXTREME_COEF),
                            beats, 0, True)

    # flagged_all
    rng = random.Random(6604)
    all_cal, all_air = extreme_calibration(rng)
    all_cal = [word | (1 << model.BAD_BIT) for word in all_cal]
    beats = full_view_beats(extreme_counts(rng, False))
    flagged_all = Case("flagged_all", all_cal, all_air, coef_list(EXTREME_COEF), beats, 0, True)

    # flagged_framing
    framing_cal = flag_calibration(cal, bad | set(FRAMING_BAD), random.Random(6605))
    rng = random.Random(6606)
    scenes = [scene_view(view, taus, sensitivity, rng) for view in FRAMING_VIEWS]
    beats = []

    # no flag after reset, early flag after 2047
    beats += partial_beats(scenes[0], 2047, 0)
    beats += full_view_beats(scenes[1])

    # no flag after a full view, early flags after 100, 1 and 1
    beats += partial_beats(scenes[2], 100, 0)
    beats += partial_beats(scenes[0][500:], 1, 1)
    beats += partial_beats(scenes[1][900:], 1, 1)

    # incomplete last view
    beats += partial_beats(scenes[2], 700, 1)
    flagged_framing = Case("flagged_framing", framing_cal, air, workload_coef, beats, 1, True)

    return [flagged_workload, flagged_identity, flagged_extremes, flagged_all, flagged_framing]

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

INFO_FIELDS = ("beats", "results", "flush_at_end") + model.COUNTER_NAMES + ("views",)


def hex_lines(values, digits):
    return "".join("%0*x\n" % (digits, value) for value in values)


def render(case):
    results, counters = model.process(case.beats, case.cal, case.air, case.coef, case.flush_at_end,
                                      case.bad_pixels)
    info = [len(case.beats), len(results), case.flush_at_end]
    info += [counters[name] for name in model.COUNTER_NAMES]
    info += [counters["views"]]

    files = {
        "cal.hex": hex_lines(case.cal, 16),
        "air.hex": hex_lines(case.air, 16),
        "coef.hex": hex_lines([value & 0xFFF for value in case.coef], 3),
        "beats.hex": hex_lines([(sof << 48) | model.counts_word(counts)
                                for sof, counts in case.beats], 13),
        "results.hex": hex_lines([(sof << 64) | model.li_word(li) for sof, li in results], 17),
        "info.hex": hex_lines(info, 8),
    }
    return files, dict(zip(INFO_FIELDS, info)), counters["view_sizes"]


REVISION_INTRO = """\
The cases below follow the bad-pixel rule of the eco120b revision. A pixel whose CAL
bit 10 is set gives 0xFFFF in every bin and no LSAT_COUNT event, while its counts still
enter the windows of its neighbours and its pile-up passes still count in PSAT_COUNT.
Every CAL word carries random reserved bits 15:11. The other revisions give different
results and a different LSAT_COUNT for each of these cases."""

REVISION_NOTES = """\
``flagged_workload`` holds four full views of the workload scene with its
coefficients. Its calibration is that of ``workload``, with flags on a lone pixel
(45, 6), the first and last pixel of the view, the first and last pixel of each bank,
the whole of row 20, a 3 x 3 cluster around (30, 12), the dead pixel (17, 5), the hot
pixel (52, 9) and pixels 11 and 408. Pixels (9, 27) and (40, 2) are flagged with zero
gains, and their unflagged neighbours (10, 27) and (41, 2) have zero gains too, so
each of those counts four in LSAT_COUNT.

``flagged_identity`` keeps the calibration of ``flagged_workload`` and uses the reset
coefficients in one full view. It is run after a reset of the ``clk`` domain alone.

``flagged_extremes`` holds the calibration, coefficients and beats of ``extremes``,
whose random bits 15:10 flag about half of the pixels, among them pixels under dead
time 1023 with all-4095 counts and pixels with zero gains.

``flagged_all`` flags every pixel of one full view drawn as in ``extremes`` from
another seed, so every result is 0xFFFF, LSAT_COUNT stays 0 and PSAT_COUNT still
counts.

``flagged_framing`` keeps the dead times, gains and flags of ``flagged_workload`` and
adds flags on pixels 99, 100, 101, 699, 700, 701 and 2046. It starts without a
view-start flag, ends a view early after 2047 pixels, misses the flag after the full
view that follows, ends views early after 100, 1 and 1 pixels, and ends a final view
of 700 pixels by FLUSH. Each short view has a flagged last pixel and a flagged pixel
just beyond its end, except the views of one pixel, whose only pixel is flagged."""


def case_table(summaries):
    width = max(10, max(len(name) for name, _ in summaries))
    rule = "=" * width + "  =====  =======  =====  =====  =====  =====  =====  =====  ====="
    lines = [rule, "%-*s  Beats  Results  Views  Flush  VIEW   FRAME  SHORT  PSAT   LSAT" % (width, "Case"),
             rule]
    for name, info in summaries:
        lines.append("%-*s  %-5d  %-7d  %-5d  %-5d  %-5d  %-5d  %-5d  %-5d  %d" % (
            width, name, info["beats"], info["results"], info["views"], info["flush_at_end"],
            info["VIEW_COUNT"], info["FRAME_ERR_COUNT"], info["SHORT_COUNT"],
            info["PSAT_COUNT"], info["LSAT_COUNT"]))
    lines.append(rule)
    return lines


def readme(summaries, revision_summaries):
    lines = [
        "Test cases",
        "==========",
        "",
        "The files below this directory are generated by model/gen_cases.py from fixed seeds",
        "and must not be edited by hand. Run ``python3 model/gen_cases.py`` to write them again",
        "and ``python3 model/gen_cases.py --check`` to compare them with a fresh generation.",
        "",
        "1 Files",
        "-------",
        "",
        "Each case directory holds the following files. Every file is plain lower-case hex for",
        "``$readmemh``, one value per line and of fixed width.",
        "",
        "=============  ======  ======  ==============================================",
        "File           Lines   Digits  Content",
        "=============  ======  ======  ==============================================",
        "cal.hex        2048    16      CAL word of pixel p on line p",
        "air.hex        2048    16      AIR word of pixel p on line p",
        "coef.hex       48      3       COEF[i], 12-bit two's complement",
        "beats.hex      beats   13      bit 48 ``cnt_sof``, bits 47:0 ``cnt_data``",
        "results.hex    results 17      bit 64 ``li_sof``, bits 63:0 ``li_data``",
        "info.hex       9       8       beats, results, flush_at_end, VIEW_COUNT,",
        "                               FRAME_ERR_COUNT, SHORT_COUNT, PSAT_COUNT,",
        "                               LSAT_COUNT, views",
        "=============  ======  ======  ==============================================",
        "",
        "When flush_at_end is 1, the last view is incomplete and CTRL must be written with",
        "FLUSH = 1 and RUN = 0 after the last beat. The counters are those read after the",
        "last result, counted from reset or from a write that cleared them.",
        "",
        "2 Cases",
        "-------",
        "",
        "The cases are listed below with their expected counters. FRAME and SHORT stand for",
        "FRAME_ERR_COUNT and SHORT_COUNT, VIEW for VIEW_COUNT.",
        "",
    ]
    lines += case_table(summaries)
    lines += [
        "",
        "``workload`` holds four full views of a water body with a bone insert, with dead and",
        "hot pixels, dead times of 150 to 700, gains near 1.0 and small charge-sharing",
        "coefficients. Its air values are those of a noise-free air scan through the same",
        "arithmetic, so an unattenuated pixel gives 0.",
        "",
        "``identity`` keeps the calibration of ``workload`` and uses the reset coefficients. It",
        "is run after a reset of the ``clk`` domain alone, which restores the coefficients and",
        "keeps the calibration.",
        "",
        "``extremes`` holds two full views of 0 and 4095 patterns, dead time 1023 under",
        "all-4095 pixels, gains of 0 and 4095, coefficients of -2048 and 2047, air values of",
        "0 and 0xFFFF and nonzero reserved CAL bits.",
        "",
        "``framing`` starts after reset without a view-start flag and contains early flags",
        "after 2047, 100 and 1 pixels, a flag on two consecutive beats, a missing flag after a",
        "full view, a full view after each group of short views, and a final view of 700",
        "pixels ended by FLUSH.",
        "",
        "3 Cases of the eco120b revision",
        "-------------------------------",
        "",
        REVISION_INTRO,
        "",
    ]
    lines += case_table(revision_summaries)
    lines += ["", REVISION_NOTES, ""]
    return "\n".join(lines)

# -----------------------------------------------------------------------------
# Check by reading back
# -----------------------------------------------------------------------------

class CheckError(Exception):
    pass


def read_hex(path, digits, count=None):
    if not path.is_file():
        raise CheckError("%s: missing" % path)
    pattern = re.compile("^[0-9a-f]{%d}$" % digits)
    text = path.read_text()
    if not text.endswith("\n"):
        raise CheckError("%s: no newline at end" % path)
    values = []
    for number, line in enumerate(text.split("\n")[:-1], 1):
        if not pattern.match(line):
            raise CheckError("%s line %d: not %d lower-case hex digits: %r" % (path, number, digits, line))
        values.append(int(line, 16))
    if count is not None and len(values) != count:
        raise CheckError("%s: %d lines, expected %d" % (path, len(values), count))
    return values


def check_case(directory, bad_pixels):
    info = read_hex(directory / "info.hex", 8, len(INFO_FIELDS))
    info = dict(zip(INFO_FIELDS, info))
    cal = read_hex(directory / "cal.hex", 16, PIXELS)
    air = read_hex(directory / "air.hex", 16, PIXELS)
    coef = [model.coef_from_raw(value) for value in read_hex(directory / "coef.hex", 3, 48)]
    beat_words = read_hex(directory / "beats.hex", 13, info["beats"])
    result_words = read_hex(directory / "results.hex", 17, info["results"])

    # field widths
    for number, value in enumerate(beat_words, 1):
        if value >> 49:
            raise CheckError("%s line %d: bits above 48 set" % (directory / "beats.hex", number))
    for number, value in enumerate(result_words, 1):
        if value >> 65:
            raise CheckError("%s line %d: bits above 64 set" % (directory / "results.hex", number))
    if max(coef) > 2047 or min(coef) < -2048 or info["flush_at_end"] > 1:
        raise CheckError("%s: field out of range" % directory)

    # model run from the files
    beats = [(word >> 48, model.counts_fields(word)) for word in beat_words]
    results, counters = model.process(beats, cal, air, coef, info["flush_at_end"], bad_pixels)
    expected = [(sof << 64) | model.li_word(li) for sof, li in results]
    if len(expected) != len(result_words):
        raise CheckError("%s: model gives %d results, file holds %d" % (directory, len(expected),
                                                                        len(result_words)))
    for number, (got, want) in enumerate(zip(result_words, expected), 1):
        if got != want:
            raise CheckError("%s line %d: %017x, model gives %017x" % (directory / "results.hex",
                                                                       number, got, want))
    for name in model.COUNTER_NAMES + ("views",):
        if counters[name] != info[name]:
            raise CheckError("%s: %s is %d, model gives %d" % (directory / "info.hex", name,
                                                                info[name], counters[name]))
    return info


def view_pixels(beats):
    pixels = []
    view_open = False
    count = 0
    for sof, _ in beats:
        if view_open and sof:
            view_open = False
        if not view_open:
            view_open = True
            count = 0
        pixels.append(count)
        count += 1
        if count == PIXELS:
            view_open = False
    return pixels


# A design that ignores the flag, or that drops a flagged pixel's counts from
# its neighbours' windows, or its pile-up passes from PSAT_COUNT, must fail the
# case set. The first two are checked on each case that can show them, the
# last over the set.
def flag_properties(case):
    errors = []
    pixels = view_pixels(case.beats)
    flagged = [model.cal_bad(case.cal[pixel]) for pixel in pixels]
    results, counters = model.process(case.beats, case.cal, case.air, case.coef, case.flush_at_end,
                                      True)
    if len(results) != len(case.beats):
        errors.append("%s: every beat must give a result" % case.name)

    # flag ignored
    plain, plain_counters = model.process(case.beats, case.cal, case.air, case.coef,
                                          case.flush_at_end)
    if plain == results or plain_counters["LSAT_COUNT"] == counters["LSAT_COUNT"]:
        errors.append("%s: results and LSAT_COUNT must differ with the flag ignored" % case.name)

    # flagged counts dropped from the windows, where charge sharing reads them
    if not all(flagged) and any(case.coef[16:]):
        dropped_beats = [(sof, [0] * BINS if flag else counts)
                         for (sof, counts), flag in zip(case.beats, flagged)]
        dropped, _ = model.process(dropped_beats, case.cal, case.air, case.coef, case.flush_at_end,
                                   True)
        if all(dropped[index] == results[index] for index in range(len(results))
               if not flagged[index]):
            errors.append("%s: no unflagged result depends on a flagged pixel's counts" % case.name)

    flagged_psat = sum(model.pileup(counts, model.cal_fields(case.cal[pixel])[0])[1]
                       for (_, counts), pixel, flag in zip(case.beats, pixels, flagged) if flag)
    return errors, flagged_psat


def tree_size(directory):
    return sum(path.stat().st_size for path in directory.rglob("*") if path.is_file())

# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def print_summary(summaries, sizes):
    print("%-16s %6s %8s %6s %6s %6s %6s %6s %6s %6s %s" % (
        "case", "beats", "results", "views", "flush", "VIEW", "FRAME", "SHORT", "PSAT", "LSAT", "sizes"))
    for name, info in summaries:
        print("%-16s %6d %8d %6d %6d %6d %6d %6d %6d %6d %s" % (
            name, info["beats"], info["results"], info["views"], info["flush_at_end"],
            info["VIEW_COUNT"], info["FRAME_ERR_COUNT"], info["SHORT_COUNT"],
            info["PSAT_COUNT"], info["LSAT_COUNT"], " ".join(str(size) for size in sizes[name])))


def main():
    parser = argparse.ArgumentParser(description="Write or check tests/cases.")
    parser.add_argument("--check", action="store_true",
                        help="compare the files with a fresh generation instead of writing them")
    parser.add_argument("--dir", type=Path, default=CASES_DIR, help="case tree (default tests/cases)")
    arguments = parser.parse_args()

    # generate
    released = build_cases()
    revision = build_revision_cases()
    summaries = []
    sizes = {}
    tree = {}
    for case in released + revision:
        files, info, view_sizes = render(case)
        summaries.append((case.name, info))
        sizes[case.name] = view_sizes
        for file_name, text in files.items():
            tree[Path(case.name) / file_name] = text
    tree[Path("README.rst")] = readme(summaries[:len(released)], summaries[len(released):])

    # write or compare
    errors = []
    if arguments.check:
        for relative, text in tree.items():
            path = arguments.dir / relative
            if not path.is_file():
                errors.append("%s: missing" % path)
            elif path.read_text() != text:
                errors.append("%s: differs from a fresh generation" % path)
    else:
        for relative, text in tree.items():
            path = arguments.dir / relative
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)

    # read back
    bad_pixels = {case.name: case.bad_pixels for case in released + revision}
    for name, info in summaries:
        try:
            read_info = check_case(arguments.dir / name, bad_pixels[name])
            if read_info != info:
                errors.append("%s: info.hex differs from the generated case" % name)
        except CheckError as error:
            errors.append(str(error))

    # case properties
    properties = dict(summaries)
    if properties["extremes"]["PSAT_COUNT"] == 0 or properties["extremes"]["LSAT_COUNT"] == 0:
        errors.append("extremes: PSAT_COUNT and LSAT_COUNT must both be nonzero")
    if properties["framing"]["flush_at_end"] != 1:
        errors.append("framing: last view must end by FLUSH")
    flagged_psat = 0
    for case in revision:
        case_errors, case_psat = flag_properties(case)
        errors += case_errors
        flagged_psat += case_psat
    if flagged_psat == 0:
        errors.append("no flagged pixel saturates a pile-up pass")
    size = tree_size(arguments.dir)
    if size > SIZE_LIMIT:
        errors.append("case tree is %d bytes, above %d" % (size, SIZE_LIMIT))

    print_summary(summaries, sizes)
    print("case tree %s: %d bytes" % (arguments.dir, size))
    if errors:
        for line in errors:
            print("ERROR " + line)
        print("case check FAILED")
        return 1
    print("case check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
