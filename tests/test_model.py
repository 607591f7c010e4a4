import math
import os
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


def check_merge_rebase(merge=gm.merge_moments):
    survivor = record(100, 10, 1000, 0, az_hi=3)
    absorbed = record(104, 5, 600, -10, az_hi=2, az_lo=5, rmin=8, rmax=30)
    merge(survivor, absorbed)
    assert (survivor.w, survivor.wr, survivor.wz, survivor.exp) == (15, 1600, 10, 0)
    assert (survivor.az_hi, survivor.az_lo, survivor.rmin, survivor.rmax, survivor.first_az) == (6, 1, 8, 30, 100)

    # d = -4 across north, and the absorbed sums shifted to the survivor's exponent
    survivor = record(2, 10, 1000, 0, exp=1)
    absorbed = record(4094, 5, 601, -11)
    merge(survivor, absorbed)
    assert (survivor.w, survivor.wr, survivor.wz, survivor.exp) == (12, 1300, -16, 1)


def check_renormalization(add=gm.add_cell):
    # odd sums tell a shifted sum plus a shifted contribution from a shifted total
    rec = record(0, 65501, 6550101, 0)
    add(rec, 2, 101, 255)
    assert (rec.w, rec.wr, rec.wz, rec.exp) == (32877, 3287927, 255, 1)

    rec = record(0, 1000, 100000, -(1 << 26) + 10)
    add(rec, 4095, 100, 256)
    assert (rec.w, rec.wr, rec.wz, rec.exp) == (628, 62800, -(1 << 25) - 123, 1)


def check_centroid(centroid=gm.centroid):
    assert centroid(record(4095, 16, 1600, -17)) == (1600, 65503)
    assert centroid(record(0, 3, 300, -1)) == (1600, 65531)
    assert centroid(record(0, 0, 0, 0, rmin=7)) == (112, 0)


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


def test_renormalization():
    check_renormalization()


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
