"""Bit-exact reference model of Grodno, from video words to report records and counters.

Timing is not modeled. The model assumes that the video FIFO never overflows and
that the report transmitter keeps up, so VIDEO_OVERFLOW and REPORTS_DROPPED stay 0
and every report is delivered. ASSOC_LAST and ASSOC_MAX are not modeled, and GATE
keeps its reset value unless another is given.
"""

import heapq
import sys

LANES = 5
GATE_RESET = 0x1000
LABELS = 512
MERGE_FILE = 32
CELLS_MAX = 2048
ROUND_PLOTS = 64
EXTENT_CLOSE = 512
SLOTS = 256
SECTOR_SLOTS = 16

ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
CORDIC_GAIN = 39797

# the initial X is 16 range16, which is range in 1/256 of a cell. The text's
# 64 range16 contradicts the stated 1/256 units, the 20-bit X and c = X >>> 5
# in eighths, so the model follows the units.
CORDIC_SCALE = 16

NEW, UPDATE, COAST, DELETE, MOVE = 1, 2, 3, 4, 5

COUNTERS = ("SWEEPS", "CELLS_EARLY", "CELLS_LATE", "VIDEO_OVERFLOW", "MALFORMED",
            "LABELS_EXHAUSTED", "MERGES_REFUSED", "FORCED_CLOSES", "PLOTS",
            "INIT_REFUSED", "MOVES_BLOCKED", "TRACKS_LOST", "REPORTS_DROPPED")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


# moment record

class Moment:
    __slots__ = ("first_az", "az_hi", "az_lo", "rmin", "rmax", "exp", "w", "wr", "wz")

    def __init__(self, az, rng, weight):
        self.first_az = az
        self.az_hi = 0
        self.az_lo = 0
        self.rmin = rng
        self.rmax = rng
        self.exp = 0
        self.w = weight
        self.wr = weight * rng
        self.wz = 0

    def extent(self):
        return self.az_hi + self.az_lo

    def pack(self):
        return ((self.first_az << 116) | (self.az_hi << 106) | (self.az_lo << 96)
                | (self.rmin << 85) | (self.rmax << 74) | (self.exp << 70)
                | (self.w << 54) | (self.wr << 27) | (self.wz & ((1 << 27) - 1)))


def sums_fit(w, wr, wz):
    return 0 <= w <= 0xFFFF and 0 <= wr < (1 << 27) and -(1 << 26) <= wz < (1 << 26)


def scaled_weight(total, exp):
    if exp == 0:
        return total, 0
    scaled = (total + (1 << (exp - 1))) >> exp
    return scaled, total - (scaled << exp)


# exp stops at 15; a shift beyond it still halves the three sums together
def renormalize(rec, w, wr, wz):
    exp = rec.exp
    while not sums_fit(w, wr, wz):
        w, wr, wz = w >> 1, wr >> 1, wz >> 1
        exp = min(15, exp + 1)
    rec.exp, rec.w, rec.wr, rec.wz = exp, w, wr, wz


def follow_cell(rec, offset, rng):
    rec.az_hi = min(1023, max(rec.az_hi, offset))
    rec.az_lo = min(1023, max(rec.az_lo, -offset))
    rec.rmin = min(rec.rmin, rng)
    rec.rmax = max(rec.rmax, rng)


def add_cell(rec, az, rng, weight, carry=0):
    offset = signed(az - rec.first_az, 12)
    follow_cell(rec, offset, rng)
    scaled, remainder = scaled_weight(weight + carry, rec.exp)
    renormalize(rec, rec.w + scaled, rec.wr + scaled * rng, rec.wz + scaled * offset)
    return remainder


# the weight that the shift drops from sum_w leaves the other two sums as if it lay at the
# merging cell, or the kept moments would pull the plot outward at every merge
def aligned(w, wr, wz, shift, rng, offset):
    dropped = w & ((1 << shift) - 1)
    return (w >> shift, (wr >> shift) - ((dropped * rng) >> shift),
            (wz >> shift) - ((dropped * offset) >> shift))


def aligned_sums(survivor, absorbed, rng, offset):
    # the rebased sum_wz of the absorbed record is held at full width until the shift
    d = signed(absorbed.first_az - survivor.first_az, 12)
    exp = max(survivor.exp, absorbed.exp)
    own = aligned(survivor.w, survivor.wr, survivor.wz, exp - survivor.exp, rng, offset)
    other = aligned(absorbed.w, absorbed.wr, absorbed.wz + d * absorbed.w, exp - absorbed.exp,
                    rng, offset)
    return exp, d, [a + b for a, b in zip(own, other)]


def merge_cell(survivor, absorbed, az, rng, weight, carry=0):
    offset = signed(az - survivor.first_az, 12)
    exp, d, (w, wr, wz) = aligned_sums(survivor, absorbed, rng, offset)
    scaled, remainder = scaled_weight(weight + carry, exp)
    survivor.exp = exp
    # a shifted record's sum_wr may be below 0 and is added as it is; only the total is limited
    renormalize(survivor, w + scaled, max(0, wr + scaled * rng), wz + scaled * offset)

    survivor.az_hi = max(0, min(1023, max(survivor.az_hi, absorbed.az_hi + d)))
    survivor.az_lo = max(0, min(1023, max(survivor.az_lo, absorbed.az_lo - d)))
    survivor.rmin = min(survivor.rmin, absorbed.rmin)
    survivor.rmax = max(survivor.rmax, absorbed.rmax)
    follow_cell(survivor, offset, rng)
    return remainder


# centroid and conversion

def centroid(rec):
    if rec.w == 0:
        range16 = 16 * rec.rmin
        offset16 = 0
    else:
        range16 = min(0x7FFF, (16 * rec.wr) // rec.w)
        magnitude = (16 * abs(rec.wz)) // rec.w
        offset16 = -magnitude if rec.wz < 0 else magnitude
    theta16 = (16 * rec.first_az + offset16) % 65536
    return range16, theta16


def cordic(range16, theta16, table=ATAN_TABLE, gain=CORDIC_GAIN, scale=CORDIC_SCALE):
    quadrant = ((theta16 + 8192) >> 14) % 4
    z = signed(theta16 - 16384 * quadrant, 16)
    x = (scale * range16 * gain) >> 16
    y = 0
    for i, step in enumerate(table):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        if not (-(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)):
            raise OverflowError("cordic leaves 20 bits")
    c = x >> 5
    s = y >> 5
    return ((s, c), (c, -s), (-s, -c), (-c, s))[quadrant]


def position_sector(x, y):
    if x == 0 and y == 0:
        return 0
    if x >= 0 and y > 0:
        quadrant, u, v = 0, y, x
    elif x > 0 and y <= 0:
        quadrant, u, v = 1, x, -y
    elif x <= 0 and y < 0:
        quadrant, u, v = 2, -y, -x
    else:
        quadrant, u, v = 3, -x, y
    k = (256 * v >= 106 * u) + (v >= u) + (106 * v >= 256 * u)
    return 4 * quadrant + k


class Plot:
    __slots__ = ("sector", "range16", "theta16", "x", "y", "label")

    def __init__(self, rec, label):
        self.range16, self.theta16 = centroid(rec)
        self.sector = self.theta16 >> 12
        self.x, self.y = cordic(self.range16, self.theta16)
        self.label = label

    def words(self):
        first = (1 << 30) | (self.sector << 26) | ((self.range16 >> 4) << 12) | (self.theta16 >> 4)
        second = ((self.x & 0xFFFF) << 16) | (self.y & 0xFFFF)
        return first, second


class Marker:
    __slots__ = ("azimuth",)

    def __init__(self, azimuth):
        self.azimuth = azimuth

    def words(self):
        return ((2 << 30) | self.azimuth,)


class Track:
    __slots__ = ("x", "y", "vx", "vy", "quality", "age", "confirmed", "updated", "valid")

    def __init__(self):
        self.clear()

    def clear(self):
        self.x = self.y = self.vx = self.vy = 0
        self.quality = self.age = 0
        self.confirmed = self.updated = self.valid = False

    def copy_from(self, other):
        for name in self.__slots__:
            setattr(self, name, getattr(other, name))

    def predicted(self):
        return self.x + (self.vx >> 2), self.y + (self.vy >> 2)

    def pack(self):
        return (((self.x & 0xFFFF) << 80) | ((self.y & 0xFFFF) << 64) | ((self.vx & 0xFFF) << 52)
                | ((self.vy & 0xFFF) << 40) | (self.quality << 36) | (self.age << 33)
                | (int(self.confirmed) << 32) | (int(self.updated) << 31) | (int(self.valid) << 30))


class RoundStats:
    __slots__ = ("number", "plots", "batches", "conflicts", "sectors", "marker", "visit",
                 "updates", "news", "refused", "second_choices", "live", "reports")

    def __init__(self, number):
        self.number = number
        self.plots = self.batches = self.conflicts = 0
        self.sectors = {}
        self.marker = None
        self.visit = None
        self.updates = self.news = self.refused = self.second_choices = 0
        self.live = 0
        self.reports = 0


class Grodno:
    def __init__(self, lanes=LANES, gate=GATE_RESET, verbose=False, out=sys.stdout):
        self.lanes = lanes
        self.gate = gate
        self.verbose = verbose
        self.out = out
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.reports = []
        self.rounds = []
        self.queue_words = []
        self.hazards = []
        self.closed = []

        # video receiver
        self.started = False
        self.range = 0

        # labeler
        self.sweep_index = -1
        self.azimuth = 0
        self.parent = list(range(LABELS))
        self.live = [False] * LABELS
        self.free = list(range(LABELS))
        self.release = {}
        self.records = [None] * LABELS
        self.previous_line = []
        self.line = []
        self.previous_file = {}
        self.file = {}
        self.touched = set()
        self.alive_before = set()
        self.run_root = None
        self.run_new = False

        # moment accumulator
        self.last_label = None
        self.remainder = 0

        # plot queue and association
        self.pending = []
        self.pending_plots = 0
        self.tracks = [Track() for _ in range(SLOTS)]
        self.sequence = 0
        self.round_number = 0
        self.last_marker_sector = 0

    def count(self, name, amount=1):
        self.counters[name] = min(0xFFFF, self.counters[name] + amount)

    # video receiver

    def word(self, value):
        sweep = (value >> 13) & 1
        valid = (value >> 12) & 1
        data = value & 0xFFF
        if sweep:
            if valid:
                self.count("MALFORMED")
            self.count("SWEEPS")
            self.sweep_word(data)
        elif valid:
            # a malformed cell that is also early or late is counted twice
            if data >> 9:
                self.count("MALFORMED")
            if not self.started:
                self.count("CELLS_EARLY")
                return
            rng = self.range
            self.range += 1
            if rng >= CELLS_MAX:
                self.count("CELLS_LATE")
                return
            self.cell(rng, (data >> 8) & 1, data & 0xFF)

    def run(self, words):
        for value in words:
            self.word(value)

    # labeler

    def resolve(self, label):
        root = self.parent[label]
        root = self.previous_file.get(root, root)
        return self.file.get(root, root)

    def new_label(self):
        if not self.free:
            return None
        label = heapq.heappop(self.free)
        self.parent[label] = label
        self.live[label] = True
        return label

    def retire(self, label):
        self.live[label] = False
        self.release.setdefault(self.sweep_index + 2, []).append(label)

    def cell(self, rng, hit, amplitude):
        if not hit:
            self.line.append(None)
            self.run_root = None
            return
        weight = amplitude + 1
        up = None
        absorbed = None
        if rng < len(self.previous_line) and self.previous_line[rng] is not None:
            root = self.resolve(self.previous_line[rng])
            if self.live[root]:
                # a cell touches its previous-sweep root even when the merge is refused
                up = root
                self.touched.add(root)

        if self.run_root is None:
            if up is None:
                label = self.new_label()
                if label is None:
                    self.count("LABELS_EXHAUSTED")
                    self.line.append(None)
                    return
                self.records[label] = Moment(self.azimuth, rng, weight)
                self.last_label = label
                self.remainder = 0
                self.run_root = label
                self.run_new = True
                self.line.append(label)
                return
            self.run_root = up
            self.run_new = False
        elif up is not None and up != self.run_root:
            if self.run_new:
                # first contact of a new run writes its u_mt parent once, whatever the
                # label numbers, and takes no merge file entry
                self.parent[self.run_root] = up
                absorbed = self.run_root
                self.retire(absorbed)
                self.run_root = up
                self.run_new = False
            elif len(self.file) >= MERGE_FILE:
                # counted for every cell that finds the two roots apart
                self.count("MERGES_REFUSED")
            else:
                survivor, absorbed = min(up, self.run_root), max(up, self.run_root)
                for key, value in self.file.items():
                    if value == absorbed:
                        self.file[key] = survivor
                self.file[absorbed] = survivor
                self.retire(absorbed)
                self.run_root = survivor

        self.accumulate(self.run_root, absorbed, rng, weight)
        self.line.append(self.run_root)

    # only a cell that adds to the record formed last, or merges with it, takes up its remainder
    def accumulate(self, root, absorbed, rng, weight):
        carry = 0
        if self.last_label == root or (absorbed is not None and self.last_label == absorbed):
            carry = self.remainder
        if absorbed is None:
            self.remainder = add_cell(self.records[root], self.azimuth, rng, weight, carry)
        else:
            self.remainder = merge_cell(self.records[root], self.records[absorbed], self.azimuth,
                                        rng, weight, carry)
        self.last_label = root

    def sweep_word(self, azimuth):
        if self.started:
            self.end_sweep()
        self.started = True
        self.sweep_index += 1
        self.azimuth = azimuth
        self.range = 0
        for label in self.release.pop(self.sweep_index, []):
            heapq.heappush(self.free, label)

    def end_sweep(self):
        # every sweep end after the first sweep word gives a marker, even with no plot
        closing = []
        for label in range(LABELS):
            if not self.live[label]:
                continue
            if label in self.alive_before and label not in self.touched:
                closing.append(label)
            elif self.records[label].extent() >= EXTENT_CLOSE:
                closing.append(label)
                self.count("FORCED_CLOSES")
        for label in closing:
            self.retire(label)
            record = self.records[label]
            self.closed.append((record.first_az, record.extent(), record.exp))
            self.push(Plot(record, label))
        self.push(Marker(self.azimuth))

        self.alive_before = {label for label in range(LABELS) if self.live[label]}
        self.touched = set()
        self.previous_file = self.file
        self.file = {}
        self.previous_line = self.line
        self.line = []
        self.run_root = None
        self.run_new = False

    # plot queue

    def push(self, item):
        self.queue_words.extend(item.words())
        if isinstance(item, Plot):
            self.count("PLOTS")
            # a 65th plot shows that the first 64 form a round without a marker. A
            # marker right after the 64th plot ends that round, so a sweep of 64 plots
            # is one round with its visit.
            if self.pending_plots == ROUND_PLOTS:
                self.start_round(None)
            self.pending.append(item)
            self.pending_plots += 1
        else:
            self.start_round(item)

    # a marker with no plot before it is a round of its own and counts as one
    def start_round(self, marker):
        plots = self.pending
        self.pending = []
        self.pending_plots = 0
        self.associate(plots, marker)

    # association and track management

    # sequence and round numbers of the first report and round after reset are 0
    def report(self, kind, slot, track, stats):
        word0 = ((kind << 28) | (slot << 20) | (int(track.confirmed) << 19) | (track.quality << 15)
                 | (track.age << 12) | self.sequence)
        word1 = ((track.x & 0xFFFF) << 16) | (track.y & 0xFFFF)
        word2 = ((track.vx & 0xFFF) << 20) | ((track.vy & 0xFFF) << 8) | self.round_number
        self.reports.append((word0, word1, word2))
        self.sequence = (self.sequence + 1) % 4096
        stats.reports += 1

    def gate_lane(self, plot, slots):
        nearest = []
        for slot in slots:
            track = self.tracks[slot]
            if not track.valid:
                continue
            px, py = track.predicted()
            d2 = (plot.x - px) ** 2 + (plot.y - py) ** 2
            if d2 <= self.gate:
                nearest.append((d2, slot))
        nearest.sort()
        return nearest[:2]

    def associate(self, plots, marker):
        stats = RoundStats(self.round_number)
        stats.plots = len(plots)
        stats.marker = marker.azimuth if marker is not None else None
        started = set()
        for sector in range(16):
            members = [plot for plot in plots if plot.sector == sector]
            if not members:
                continue
            stats.sectors[sector] = len(members)
            slots = [16 * ((sector + k) % 16) + i for k in (-1, 0, 1) for i in range(SECTOR_SLOTS)]
            for first in range(0, len(members), self.lanes):
                batch = members[first:first + self.lanes]
                stats.batches += 1
                self.batch(batch, slots, stats, started)

        if marker is not None:
            marker_sector = marker.azimuth >> 8
            if marker_sector != self.last_marker_sector:
                stats.visit = (marker_sector + 8) % 16
                self.visit(stats.visit, stats)
            self.last_marker_sector = marker_sector

        stats.live = sum(track.valid for track in self.tracks)
        self.rounds.append(stats)
        if self.verbose:
            print("round %d plots %d batches %d conflicts %d" % (
                stats.number, stats.plots, stats.batches, stats.conflicts), file=self.out)
        self.round_number = (self.round_number + 1) % 256

    def batch(self, batch, slots, stats, started):
        choices = [self.gate_lane(plot, slots) for plot in batch]
        for lane, plot in enumerate(batch):
            for d2, slot in choices[lane]:
                if slot in started:
                    self.hazards.append((stats.number, lane, slot))

        # step 1: nearest claims
        owner = [None] * len(batch)
        claims = {}
        for lane, found in enumerate(choices):
            if found:
                claims.setdefault(found[0][1], []).append((found[0][0], lane))
        won = set()
        losers = []
        for slot, claimants in claims.items():
            claimants.sort()
            owner[claimants[0][1]] = slot
            won.add(slot)
            losers.extend(lane for _, lane in claimants[1:])
        # the conflict figure counts losing lanes, so three claims on one track are two
        stats.conflicts += len(losers)

        # step 2: second choices of the losing lanes
        second = {}
        for lane in sorted(losers):
            if len(choices[lane]) > 1 and choices[lane][1][1] not in won:
                d2, slot = choices[lane][1]
                second.setdefault(slot, []).append((d2, lane))
        for slot, claimants in second.items():
            claimants.sort()
            owner[claimants[0][1]] = slot
            stats.second_choices += 1
            stats.conflicts += len(claimants) - 1

        for lane, plot in enumerate(batch):
            if owner[lane] is not None:
                self.update(owner[lane], plot, stats)
        # tracks started here are seen by the next batch of the round
        for lane, plot in enumerate(batch):
            if owner[lane] is None:
                self.initiate(plot, stats, started)

    def update(self, slot, plot, stats):
        track = self.tracks[slot]
        px, py = track.predicted()
        rx = signed(plot.x - px, 17)
        ry = signed(plot.y - py, 17)
        track.x = saturate(px + (rx >> 1), 16)
        track.y = saturate(py + (ry >> 1), 16)
        track.vx = saturate(track.vx + (rx >> 1), 12)
        track.vy = saturate(track.vy + (ry >> 1), 12)
        track.quality = min(15, track.quality + 1)
        track.confirmed = track.confirmed or track.quality >= 3
        track.age = 0
        track.updated = True
        stats.updates += 1
        self.report(UPDATE, slot, track, stats)

    def free_slot(self, sector):
        for slot in range(16 * sector, 16 * sector + SECTOR_SLOTS):
            if not self.tracks[slot].valid:
                return slot
        return None

    def initiate(self, plot, stats, started):
        slot = self.free_slot(plot.sector)
        if slot is None:
            self.count("INIT_REFUSED")
            stats.refused += 1
            return
        track = self.tracks[slot]
        track.clear()
        track.x, track.y = plot.x, plot.y
        track.quality = 1
        track.updated = True
        track.valid = True
        started.add(slot)
        stats.news += 1
        self.report(NEW, slot, track, stats)

    def visit(self, sector, stats):
        for slot in range(16 * sector, 16 * sector + SECTOR_SLOTS):
            track = self.tracks[slot]
            if not track.valid:
                continue
            if track.updated:
                track.updated = False
            else:
                track.age = min(7, track.age + 1)
                if not track.confirmed or track.age >= 4:
                    # the report carries the raised age, before valid is cleared
                    self.report(DELETE, slot, track, stats)
                    track.clear()
                    continue
                self.report(COAST, slot, track, stats)

            # a coasting track that moves or is lost gives a second report
            place = position_sector(track.x, track.y)
            if place == sector:
                continue
            if place in ((sector + 1) % 16, (sector - 1) % 16):
                target = self.free_slot(place)
                if target is None:
                    self.count("MOVES_BLOCKED")
                    continue
                self.tracks[target].copy_from(track)
                track.clear()
                self.report(MOVE, target, self.tracks[target], stats)
            else:
                self.count("TRACKS_LOST")
                self.report(DELETE, slot, track, stats)
                track.clear()

    # results

    def registers(self):
        values = [self.counters[name] for name in COUNTERS]
        values += [0xFFFFFFFF, 0xFFFFFFFF, sum(track.valid for track in self.tracks)]
        return values

    def report_words(self):
        return [word for record in self.reports for word in record]


def read_video(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def main(argv):
    if len(argv) != 2:
        print("usage: grodno_model.py CASE_DIRECTORY", file=sys.stderr)
        return 2
    model = Grodno(verbose=True)
    model.run(read_video(argv[1] + "/video.hex"))
    for address, value in zip(range(0x10, 0x20), model.registers()):
        print("register 0x%02x %08x" % (address, value))
    print("reports %d" % len(model.reports))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
