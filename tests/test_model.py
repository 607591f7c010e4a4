import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import grodno_model as gm  # noqa: E402
import gen_cases  # noqa: E402


def check_cordic(table=gm.ATAN_TABLE, gain=gm.CORDIC_GAIN):
    # range 1000 cells is 8000 eighths, so the axes are exact and the diagonal is 8000 / sqrt 2
    cases = {0: (0, 8000), 16384: (8000, 0), 32768: (0, -8000), 49152: (-8000, 0),
             8192: (5657, 5657), 65535: (-1, 8000)}
    for theta16, expected in cases.items():
        assert gm.cordic(16000, theta16, table, gain) == expected, theta16
    # the rounded angle table leaves up to about 6 eighths at full range
    for theta16 in range(0, 65536, 257):
        x, y = gm.cordic(16 * 2047, theta16, table, gain)
        angle = 2 * math.pi * theta16 / 65536
        assert abs(x - 16376 * math.sin(angle)) <= 8 and abs(y - 16376 * math.cos(angle)) <= 8, theta16


def check_position_sector(sector=gm.position_sector):
    cases = {(0, 0): 0, (0, 100): 0, (41, 100): 0, (42, 100): 1, (100, 100): 2, (241, 100): 2,
             (242, 100): 3, (100, 0): 4, (0, -1): 8, (-1, -1): 10, (-1, 0): 12, (-100, 41): 12,
             (-100, 42): 13, (-100, 243): 15, (-1, 100): 15}
    for (x, y), expected in cases.items():
        assert sector(x, y) == expected, (x, y)


def record(first_az, weight, moment_r, moment_z, exp=0, az_hi=0, az_lo=0, rmin=10, rmax=20):
    rec = gm.Moment(first_az, rmin, 1)
    rec.w, rec.wr, rec.wz, rec.exp = weight, moment_r, moment_z, exp
    rec.az_hi, rec.az_lo, rec.rmax = az_hi, az_lo, rmax
    return rec


def check_scaled_weight(scaled=gm.scaled_weight):
    cases = {(256, 0): (256, 0), (3, 3): (0, 3), (4, 3): (1, -4), (11, 3): (1, 3), (12, 3): (2, -4),
             (-3, 3): (0, -3), (1, 1): (1, -1), (255, 4): (16, -1), (256, 15): (0, 256)}
    for (total, exp), expected in cases.items():
        assert scaled(total, exp) == expected, (total, exp)
    for exp in range(1, 16):
        half = 1 << (exp - 1)
        for total in list(range(1 - half, 257 + half, max(1, half // 8))) + [256 + half - 1]:
            weight, remainder = scaled(total, exp)
            assert weight * (1 << exp) + remainder == total and -half <= remainder < half, (total, exp)


def check_merge_rebase(merge=gm.merge_cell):
    # the merging cell follows the merge, in extents as in sums
    survivor = record(100, 10, 1000, 0, az_hi=3)
    absorbed = record(104, 5, 600, -10, az_hi=2, az_lo=5, rmin=8, rmax=30)
    assert merge(survivor, absorbed, 108, 35, 4) == 0
    assert (survivor.w, survivor.wr, survivor.wz, survivor.exp) == (19, 1740, 42, 0)
    assert (survivor.az_hi, survivor.az_lo, survivor.rmin, survivor.rmax, survivor.first_az) == (8, 1, 8, 35, 100)

    # d = -4 across north, the absorbed sums shifted to the survivor's exponent and the cell
    # rounded at it. The shift drops half a unit of weight, and 25 of sum_wr with it.
    survivor = record(2, 10, 1000, 0, exp=1)
    absorbed = record(4094, 5, 601, -11)
    assert merge(survivor, absorbed, 3, 50, 7) == -1
    assert (survivor.w, survivor.wr, survivor.wz, survivor.exp) == (16, 1475, -12, 1)

    # the records and the cell in one sum, shifted once: adding the cell after a shifted merge
    # would round it at exponent 3 and give 35,000
    survivor = record(0, 40001, 4000100, 0, exp=2)
    absorbed = record(0, 30000, 3000000, 0, exp=2)
    assert merge(survivor, absorbed, 0, 100, 3) == -1
    assert (survivor.w, survivor.wr, survivor.wz, survivor.exp) == (35001, 3500100, 0, 3)

    # full records half a turn apart take the three shifts that the specification allows
    for first_az, moment_z, expected in ((2048, -(1 << 26), -33619712), (2047, (1 << 26) - 1, 33611487)):
        survivor = record(0, 65535, (1 << 27) - 1, moment_z)
        absorbed = record(first_az, 65535, (1 << 27) - 1, moment_z)
        merge(survivor, absorbed, first_az, 2047, 256)
        assert (survivor.w, survivor.wr, survivor.wz, survivor.exp) == (16415, 33619935, expected, 3)

    # a carried remainder joins the cell's weight
    survivor = record(0, 100, 1000, 0, exp=3)
    absorbed = record(0, 60, 600, 0, exp=3)
    assert merge(survivor, absorbed, 0, 10, 3, 3) == -2
    assert (survivor.w, survivor.wr) == (161, 1610)


def check_dropped_weight(merge=gm.merge_cell):
    # an absorbed record two exponents below drops 3/4 of a unit at the merging cell's range and
    # offset, 38 of sum_wr and 2 of sum_wz
    survivor = record(0, 40000, 4000000, 0, exp=2)
    absorbed = record(10, 7, 350, -7)
    assert merge(survivor, absorbed, 3, 51, 1) == 1
    assert (survivor.w, survivor.wr, survivor.wz, survivor.exp) == (40001, 4000049, 13, 2)

    # a survivor one exponent below drops half a unit, and floor(-1/2) takes one count back from
    # its sum_wz
    survivor = record(0, 7, 350, -5)
    absorbed = record(4094, 40000, 2000000, 0, exp=1)
    assert merge(survivor, absorbed, 4095, 49, 1) == -1
    assert (survivor.w, survivor.wr, survivor.wz, survivor.exp) == (40004, 2000200, -80003, 1)


def check_renormalization(add=gm.add_cell):
    # the totals are shifted, not the sums and the contribution apart, which would give 32,877
    rec = record(0, 65501, 6550101, 0)
    assert add(rec, 2, 101, 255) == 0
    assert (rec.w, rec.wr, rec.wz, rec.exp) == (32878, 3287928, 255, 1)

    rec = record(0, 1000, 100000, -(1 << 26) + 10)
    add(rec, 4095, 100, 256)
    assert (rec.w, rec.wr, rec.wz, rec.exp) == (628, 62800, -(1 << 25) - 123, 1)

    # the remainder is the one formed before the shift
    rec = record(0, 65535, 6553500, 0, exp=1)
    assert add(rec, 0, 100, 3) == -1
    assert (rec.w, rec.wr, rec.exp) == (32768, 3276850, 2)

    # one scaled weight for all three sums, with the carried remainder
    rec = record(0, 1000, 100000, 0, exp=2)
    assert add(rec, 3, 100, 255, 1) == 0
    assert (rec.w, rec.wr, rec.wz) == (1064, 106400, 192)
    assert add(rec, 3, 100, 255, -2) == 1
    assert (rec.w, rec.wr, rec.wz) == (1127, 112700, 381)

    # exp stops at 15, and the shift still halves the three sums (the remainder 16,383 and a
    # weight of 256 give one unit at exponent 15)
    rec = record(0, 65535, 6553500, -301, exp=15)
    try:
        remainder = add(rec, 0, 100, 256, 16383)
    except OverflowError as error:
        raise AssertionError("exponent 15: %s" % error)
    assert remainder == -16129
    assert (rec.w, rec.wr, rec.wz, rec.exp) == (32768, 3276800, -151, 15)


def play(model, hits, azimuth=None):
    """Cells from the model's next range up to the last of the hits, a new sweep first if an
    azimuth is given."""
    if azimuth is not None:
        model.word(gen_cases.sweep_word(azimuth))
    for rng in range(model.range, max(hits) + 1):
        model.word(gen_cases.cell_word(int(rng in hits), hits.get(rng, 0)))


def run_of(start, count, amplitude):
    return {rng: amplitude for rng in range(start, start + count)}


def sums(model, label):
    rec = model.records[label]
    return rec.w, rec.wr, rec.wz


def check_carry_rule(make=gm.Grodno):
    # records are raised to exponent 3 by hand after their first cell, so that weights of 3 round
    model = make()
    play(model, {10: 255}, 100)
    model.records[0].exp = 3

    # cells of one run carry
    play(model, {11: 2, 12: 2, 13: 2})
    assert sums(model, 0) == (257, 2572, 0) and model.remainder == 1

    # a new record starts from no remainder
    play(model, {20: 0})
    model.records[1].exp = 3
    play(model, {21: 2})
    assert sums(model, 1) == (1, 20, 0) and model.remainder == 3

    # a run that reads a record formed before another one carries nothing, and one that reads
    # the record formed last takes its remainder
    play(model, {10: 2, 11: 2}, 101)
    assert sums(model, 0) == (258, 2583, 1) and model.remainder == -2
    play(model, {13: 4})
    assert sums(model, 0) == (258, 2583, 1) and model.remainder == 3
    play(model, {20: 2, 21: 2})
    assert sums(model, 1) == (2, 41, 1) and model.remainder == -2

    # a merge whose survivor is the run's own record carries its remainder
    play(model, {**run_of(10, 4, 2), **run_of(14, 6, 7)}, 102)
    assert sums(model, 0) == (266, 2706, 17) and model.remainder == -4
    play(model, {20: 4})
    assert sums(model, 0) == (268, 2747, 18) and model.remainder == 1 and model.file == {1: 0}

    # two new records for the next sweep
    play(model, {21: 7, 30: 255, 31: 2, 43: 9})
    assert model.line[30] == 2 and model.line[43] == 3

    # a first contact whose absorbed new record was formed last carries its remainder. The
    # survivor's shift to exponent 3 drops 2/8 of a unit, and 10 of sum_wr at range 43.
    play(model, {40: 255}, 103)
    assert model.line[40] == 4
    model.records[4].exp = 3
    play(model, {41: 2, 42: 2})
    assert sums(model, 4) == (257, 10282, 0) and model.remainder == -2
    play(model, {43: 4})
    assert model.records[3].exp == 3 and sums(model, 3) == (258, 10325, 257) and model.remainder == 3


class Tracer:
    """Keeps the cells and the numbers of runs and merges of every component, and compares each
    plot with the weighted centre of mass of its cells."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.members = {}
        self.runs = {}
        self.merges = {}
        self.outcomes = []
        self.fresh = None
        self.starts_run = False
        self.current = None

    def new_label(self):
        label = super().new_label()
        self.fresh = label
        return label

    def cell(self, rng, hit, amplitude):
        self.fresh = None
        self.starts_run = self.run_root is None
        self.current = (self.azimuth, rng, amplitude + 1)
        super().cell(rng, hit, amplitude)
        if self.fresh is not None:
            self.members[self.fresh] = [self.current]
            self.runs[self.fresh] = 1
            self.merges[self.fresh] = 0

    def accumulate(self, root, absorbed, rng, weight):
        if absorbed is not None:
            self.members[root] += self.members.pop(absorbed)
            self.runs[root] += self.runs.pop(absorbed)
            self.merges[root] += self.merges.pop(absorbed) + 1
        self.members[root].append(self.current)
        self.runs[root] += self.starts_run
        super().accumulate(root, absorbed, rng, weight)

    def push(self, item):
        if isinstance(item, gm.Plot):
            self.outcomes.append(Outcome(item, self.records[item.label], self.members[item.label],
                                         self.runs[item.label], self.merges[item.label], self.sweep_index))
        super().push(item)


class TracedModel(Tracer, gm.Grodno):
    pass


class TracedOldModel(Tracer, gen_cases.FaultyModel):
    def __init__(self):
        super().__init__("old_arithmetic")


class TracedKeptModel(Tracer, gen_cases.FaultyModel):
    def __init__(self):
        super().__init__("merge_keeps_dropped_moments")


class Outcome:
    def __init__(self, plot, rec, members, runs, merges, sweep):
        self.plot = plot
        self.exp, self.w, self.runs, self.merges, self.sweep = rec.exp, rec.w, runs, merges, sweep
        total = sum(weight for _, _, weight in members)
        self.true_range = sum(weight * rng for _, rng, weight in members) / total
        self.true_offset = sum(weight * gm.signed(azimuth - rec.first_az, 12)
                               for azimuth, _, weight in members) / total
        angle = 2 * math.pi * (rec.first_az + self.true_offset) / 4096
        self.true_x = 8 * self.true_range * math.sin(angle)
        self.true_y = 8 * self.true_range * math.cos(angle)
        self.distance = math.hypot(plot.x - self.true_x, plot.y - self.true_y) / 8
        length = rec.rmax - rec.rmin + 1
        self.limit = max(1.0, 0.01 * length)

        # the bound of the specification, in cells and counts, before the divider
        span = rec.extent() + 1
        steps = runs + merges
        self.range_bound = (steps * length + 2 * (rec.rmax + 1)) / rec.w
        self.offset_bound = (steps * span + 2 * (span + 1)) / rec.w
        self.range_error = abs(rec.wr / rec.w - self.true_range)
        self.offset_error = abs(rec.wz / rec.w - self.true_offset)
        self.plot_range_error = abs(plot.range16 / 16 - self.true_range)
        self.plot_offset_error = abs(gm.signed(plot.theta16 - 16 * rec.first_az, 16) / 16 - self.true_offset)

        # az_hi and az_lo stop at 1,023, so the offsets of the cells are taken instead
        offsets = [gm.signed(azimuth - rec.first_az, 12) for azimuth, _, _ in members]
        self.inside = (rec.rmin <= rec.wr / rec.w <= rec.rmax
                       and min(offsets) <= rec.wz / rec.w <= max(offsets))
        self.clamped = max(offsets) > rec.az_hi or -min(offsets) > rec.az_lo

    def passes(self):
        return self.distance <= self.limit

    def within_bound(self):
        if self.exp == 0:
            exact = self.range_error == 0 and self.offset_error == 0
            return exact and self.plot_range_error < 1 / 16 and self.plot_offset_error < 1 / 16
        return (self.w >= 16384 and self.range_error < self.range_bound
                and self.offset_error < self.offset_bound
                and self.plot_range_error < self.range_bound + 1 / 16
                and self.plot_offset_error < self.offset_bound + 1 / 16)


def area_words(first_azimuth, sweeps, start, count, amplitude, closing=3, slope=0):
    words = []
    for sweep in range(sweeps):
        words.append(gen_cases.sweep_word(first_azimuth + sweep))
        low = start - slope * sweep
        hits = {rng: amplitude(sweep, rng) for rng in range(low, low + count)}
        words.extend(gen_cases.line_of(low + count, hits))
    words.extend([gen_cases.sweep_word(first_azimuth + sweeps)] * closing)
    return words


def bright(sweep, rng):
    return 254


def drawn(seed):
    draw = random.Random(seed)
    return lambda sweep, rng: draw.randrange(256)


# name, video and the number of plots
PLOT_CASES = (
    ("a 30 sweeps", lambda: area_words(1000, 30, 1300, 100, bright), 1),
    ("b 10 sweeps", lambda: area_words(1000, 10, 1300, 100, bright), 1),
    ("c random", lambda: area_words(1000, 30, 1000, 100, drawn(1)), 1),
    ("d rain", lambda: area_words(2000, 200, 0, 1024, bright), 1),
    ("d rain random", lambda: area_words(2000, 200, 0, 1024, drawn(2)), 1),
    ("d rain 520", lambda: area_words(2000, 520, 0, 1024, bright), 2),
)

# each run starts one cell below the one before, so its first cell opens a label that the second
# merges into the component
SLANT_CASES = (
    ("e slant", lambda: area_words(1000, 300, 1300, 100, bright, slope=1), 1),
    ("e slant 1900", lambda: area_words(1000, 300, 1900, 100, bright, slope=1), 1),
)

# cases in which a wrong model is expected to fail and does not, with the reason
LISTED_MISSES = {
    ("e slant", "kept"): "the kept moments move the plot less than 1% of the range length and "
                         "stay inside the bound once R counts the merges",
}


def plot_cases(cases=PLOT_CASES, models=(("new", TracedModel), ("old", TracedOldModel))):
    rows = []
    for name, build, plots in cases:
        words = build()
        for arithmetic, make in models:
            model = make()
            model.run(words)
            assert len(model.outcomes) == plots, (name, arithmetic, len(model.outcomes))
            rows.append((name, arithmetic, model, model.outcomes[0]))
    return rows


def print_plot_cases(rows):
    print("case           arith range16 theta16      x      y   range   offset  true x  true y  dist limit"
          " exp  sum_w runs merges  range err/bound    offset err/bound  result")
    for name, arithmetic, model, outcome in rows:
        plot = outcome.plot
        print("%-14s %-5s %7d %7d %6d %6d %7.2f %8.3f %7.1f %7.1f %5.2f %5.2f %3d %6d %4d %6d "
              "%7.4f/%-7.4f %7.4f/%-7.4f %s%s" % (
                  name, arithmetic, plot.range16, plot.theta16, plot.x, plot.y, outcome.true_range,
                  outcome.true_offset, outcome.true_x, outcome.true_y, outcome.distance, outcome.limit,
                  outcome.exp, outcome.w, outcome.runs, outcome.merges, outcome.range_error, outcome.range_bound,
                  outcome.offset_error, outcome.offset_bound, "pass" if outcome.passes() else "FAIL",
                  "" if outcome.within_bound() else " outside bound"))


def check_centroid(centroid=gm.centroid):
    assert centroid(record(4095, 16, 1600, -17)) == (1600, 65503)
    assert centroid(record(0, 3, 300, -1)) == (1600, 65531)
    assert centroid(record(0, 0, 0, 0, rmin=7)) == (112, 0)
    assert centroid(record(0, 1, 3000, 0)) == (32767, 0)


def check_batches(lanes=gm.LANES):
    # a full round split 31/33 over sectors 2 and 3
    model = gm.Grodno(lanes=lanes)
    plots = [gm.Plot(gm.Moment(256 * sector + 128, 100 + 4 * index, 100), 0)
             for sector, count in ((2, 31), (3, 33)) for index in range(count)]
    assert [plot.sector for plot in plots] == [2] * 31 + [3] * 33
    model.associate(plots, None)
    stats = model.rounds[-1]
    assert stats.sectors == {2: 31, 3: 33}, stats.sectors
    assert stats.batches == 14, stats.batches


def check_sweep_spacing(spacing=gen_cases.sweep_spacing):
    # a full-load sweep fits the sweep period of 2,065 vid_clk cycles
    assert spacing(2048, 64) == 2064
    assert spacing(0, 0) == 16
    assert spacing(0, 10) == 170
    assert spacing(0, 512) == 7901
    assert spacing(2048, 0, 1000) == 2067


def test_cordic():
    check_cordic()


def test_position_sector():
    check_position_sector()


def test_merge_rebase():
    check_merge_rebase()


def test_dropped_weight():
    check_dropped_weight()
    try:
        check_dropped_weight(gen_cases.kept_merge)
    except AssertionError:
        return
    raise AssertionError("a merge that keeps the dropped weight's moments passes")


def test_renormalization():
    check_renormalization()


def test_scaled_weight():
    check_scaled_weight()


def test_carry_rule():
    check_carry_rule()


def test_plot_cases():
    rows = plot_cases()
    print_plot_cases(rows)
    for name, arithmetic, model, outcome in rows:
        if arithmetic == "new":
            assert outcome.passes() and outcome.within_bound() and outcome.inside, name
        else:
            assert not outcome.passes() and not outcome.within_bound(), name

    # the rain area closes after its first empty sweep with an extent of 199, or is forced closed
    # in the sweep in which its extent reaches 512
    closes = {name: (model.outcomes[0].sweep, model.counters["FORCED_CLOSES"], model.closed[0][1])
              for name, arithmetic, model, _ in rows if arithmetic == "new"}
    print("rain closes at the end of sweep, forced closes, extent: %s" % (
        ", ".join("%s %d %d %d" % ((name,) + closes[name]) for name in closes if name.startswith("d"))))
    assert closes["d rain"] == (200, 0, 199) and closes["d rain random"] == (200, 0, 199)
    assert closes["d rain 520"] == (512, 1, 512)


def test_slanted_case():
    rows = plot_cases(SLANT_CASES, (("new", TracedModel), ("kept", TracedKeptModel)))
    print_plot_cases(rows)
    for name, arithmetic, model, outcome in rows:
        assert outcome.merges == 299, (name, arithmetic, outcome.merges)
        told_apart = not (outcome.passes() and outcome.within_bound())
        if arithmetic == "new":
            assert outcome.passes() and outcome.within_bound() and outcome.inside, name
        elif (name, arithmetic) in LISTED_MISSES:
            assert not told_apart, "%s %s now fails, so it leaves the listed misses" % (name, arithmetic)
            print("MISS %s %s: %s" % (name, arithmetic, LISTED_MISSES[(name, arithmetic)]))
        else:
            assert told_apart, (name, arithmetic)


def test_bound_in_cases():
    # every plot of the generated cases, against the centre of mass of its own cells
    directory = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
    names = sorted(name for name in os.listdir(directory)
                   if os.path.exists(os.path.join(directory, name, "video.hex")))
    assert names
    misses = []
    for name in names:
        model = TracedModel()
        model.run(gm.read_video(os.path.join(directory, name, "video.hex")))
        scaled = [outcome for outcome in model.outcomes if outcome.exp > 0]
        worst = max([max(outcome.range_error / outcome.range_bound,
                         outcome.offset_error / outcome.offset_bound) for outcome in scaled] or [0])
        clamped = sum(outcome.clamped for outcome in model.outcomes)
        print("case %-12s plots %4d above exponent 0 %3d, largest error over bound %.3f, "
              "extent past 1,023 %d" % (name, len(model.outcomes), len(scaled), worst, clamped))
        misses += ["%s plot %d" % (name, index) for index, outcome in enumerate(model.outcomes)
                   if not (outcome.within_bound() and outcome.inside)]
    assert not misses, misses


def test_centroid():
    check_centroid()


def test_batches():
    check_batches()


def test_sweep_spacing():
    check_sweep_spacing()


if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            try:
                function()
                print("PASS %s" % name)
            except AssertionError as error:
                failed += 1
                print("FAIL %s %s" % (name, error))
    sys.exit(1 if failed else 0)
