import argparse
import sys
from dataclasses import dataclass

SLOTS = 32
TRACKER = 16
LUMA, CHROMA = 0, 1
MARGIN = (7, 3)
OUTPUT_ROWS = (64, 32)
AR_BEATS = [4] * 8 + [2] * 8
LINE_BEATS = sum(AR_BEATS)


def clamp(value, low, high):
    return min(max(value, low), high)


@dataclass
class Job:
    plane: int
    tile: int
    lines: list
    margin: int
    rows: int


def strip_jobs(tiles, candidates, width, height, tile_y):
    jobs = []
    for tile_x in range(tiles):
        for strip in range(8):
            for vector_x, vector_y in candidates:
                x0 = 64 * tile_x + 8 * strip + (vector_x >> 2) - 3
                y0 = 64 * tile_y + (vector_y >> 2) - 3
                columns = range(clamp(x0, 0, width - 1) >> 6, (clamp(x0 + 14, 0, width - 1) >> 6) + 1)
                rows = range(clamp(y0, 0, height - 1) >> 3, (clamp(y0 + 70, 0, height - 1) >> 3) + 1)
                jobs.append(Job(LUMA, tile_x, [(c, r) for c in columns for r in rows],
                                MARGIN[LUMA], OUTPUT_ROWS[LUMA]))

                x0 = 32 * tile_x + 8 * (strip % 4) + (vector_x >> 3) - 1
                y0 = 32 * tile_y + (vector_y >> 3) - 1
                columns = range(clamp(x0, 0, width // 2 - 1) >> 5,
                                (clamp(x0 + 10, 0, width // 2 - 1) >> 5) + 1)
                rows = range(clamp(y0, 0, height // 2 - 1) >> 2,
                              (clamp(y0 + 34, 0, height // 2 - 1) >> 2) + 1)
                jobs.append(Job(CHROMA, tile_x, [(c, r) for c in columns for r in rows],
                                MARGIN[CHROMA], OUTPUT_ROWS[CHROMA]))
    return jobs


class Schedule:
    def __init__(self, jobs, latency, margin_overlap=True):
        self.jobs = jobs
        self.latency = latency
        self.margin_overlap = margin_overlap

        self.tag = [None] * SLOTS
        self.valid = [False] * SLOTS
        self.last_use = [-1] * SLOTS
        self.arrived = [0] * SLOTS
        self.job_slots = [[] for _ in jobs]

        self.walk_job = 0
        self.walk_line = 0
        self.granted = []
        self.issued = {}
        self.entries_busy = 0
        self.reads = []

        self.output_job = 0
        self.output_rows = 0
        self.margin_rows = [0] * len(jobs)

        self.cycle = 0
        self.fetched = 0
        self.tile_end = {}
        self.bus_run = [0, 0]
        self.bus_run_max = [0, 0]

    def allocate(self):
        if self.walk_job >= len(self.jobs):
            return
        job = self.jobs[self.walk_job]
        line = job.lines[self.walk_line]
        if line in self.tag:
            slot = self.tag.index(line)
        else:
            slot = next((s for s in range(SLOTS) if self.tag[s] is None
                         or (self.valid[s] and self.last_use[s] < self.output_job)), None)
            if slot is None:
                return
            self.tag[slot] = line
            self.valid[slot] = False
            self.arrived[slot] = 0
            self.granted.append(slot)
            self.issued[slot] = 0
            self.fetched += 1
        self.last_use[slot] = self.walk_job
        self.job_slots[self.walk_job].append(slot)
        self.walk_line += 1
        if self.walk_line == len(job.lines):
            self.walk_job += 1
            self.walk_line = 0

    def issue(self):
        if self.entries_busy == TRACKER or not self.granted:
            return
        slot = min(self.granted)
        index = self.issued[slot]
        self.reads.append([self.cycle + self.latency, slot, AR_BEATS[index]])
        self.entries_busy += 1
        self.issued[slot] = index + 1
        if index + 1 == len(AR_BEATS):
            self.granted.remove(slot)

    def receive(self):
        if not self.reads or self.reads[0][0] > self.cycle:
            return
        read = self.reads[0]
        slot = read[1]
        read[2] -= 1
        self.arrived[slot] += 1
        if read[2] == 0:
            self.reads.pop(0)
            self.entries_busy -= 1
        if self.arrived[slot] == LINE_BEATS:
            self.valid[slot] = True

    def lines_ready(self, index):
        job = self.jobs[index]
        slots = self.job_slots[index]
        return len(slots) == len(job.lines) and all(self.valid[s] for s in slots)

    def read(self):
        # one output row a cycle, and the next job's margin rows on the other plane's bus
        busy = [False, False]
        index = self.output_job
        if index >= len(self.jobs):
            return
        job = self.jobs[index]

        if self.margin_rows[index] < job.margin:
            if self.lines_ready(index):
                self.margin_rows[index] += 1
                busy[job.plane] = True
        elif self.output_rows == 0 and not self.lines_ready(index):
            pass
        else:
            busy[job.plane] = True
            self.output_rows += 1
            if self.output_rows == job.rows:
                if index + 1 == len(self.jobs) or self.jobs[index + 1].tile != job.tile:
                    self.tile_end[job.tile] = self.cycle
                self.output_job += 1
                self.output_rows = 0

        following = index + 1
        if (self.margin_overlap and following < len(self.jobs)
                and self.output_job == index and not busy[self.jobs[following].plane]
                and self.margin_rows[following] < self.jobs[following].margin
                and self.lines_ready(following)):
            self.margin_rows[following] += 1
            busy[self.jobs[following].plane] = True

        for plane in (LUMA, CHROMA):
            self.bus_run[plane] = self.bus_run[plane] + 1 if busy[plane] else 0
            self.bus_run_max[plane] = max(self.bus_run_max[plane], self.bus_run[plane])

    def run(self, limit=10_000_000):
        while self.output_job < len(self.jobs) and self.cycle < limit:
            self.read()
            self.receive()
            self.issue()
            self.allocate()
            self.cycle += 1
        return self.output_job == len(self.jobs)


def candidate_vectors(count, spread, base):
    # offsets spread evenly from base, one integer vertical offset, a fraction each
    vectors = []
    for k in range(count):
        offset = 0 if count == 1 else round(k * spread / (count - 1))
        fraction = k % 4
        vectors.append((4 * (base + offset) + fraction, 4 * 5 + 3 - fraction))
    return vectors


def tile_cycles(count, spread, base, tiles, width, height, latency, margin_overlap=True):
    jobs = strip_jobs(tiles, candidate_vectors(count, spread, base), width, height,
                      tile_y=height // 128)
    schedule = Schedule(jobs, latency, margin_overlap)
    if not schedule.run():
        return None, schedule
    span = schedule.tile_end[tiles - 1] - schedule.tile_end[0]
    return span / ((tiles - 1) * count), schedule


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--latency', type=int, default=64, help='AXI read latency in cycles')
    parser.add_argument('--tiles', type=int, default=12, help='tiles a run in the spread table')
    parser.add_argument('--margin-in-strip', action='store_true',
                        help='read margin rows on the strip\'s own bus, not during the other plane')
    arguments = parser.parse_args()
    overlap = not arguments.margin_in_strip
    failures = 0

    # the window union starts at every alignment to a line column that matters, 2 included
    bases = range(2, 64, 6)
    print(f"strip schedule, AXI latency {arguments.latency} cycles, one R beat a cycle, {SLOTS} slots,"
          f" {arguments.tiles} tiles a run, worst of {len(bases)} horizontal alignments")
    print("| candidates | spread (px) | cycles a tile-candidate, worst | best | lines fetched a tile, worst |")
    print("|---|---|---|---|---|")
    longest_run = [0, 0]
    for count, spreads in ((4, (0, 32, 58, 59, 64, 80, 96, 128, 192)), (2, (0, 58, 96)), (1, (0,))):
        for spread in spreads:
            results = []
            for base in bases:
                cycles, schedule = tile_cycles(count, spread, base, arguments.tiles, 3840, 2160,
                                               arguments.latency, overlap)
                if cycles is None:
                    print(f"| {count} | {spread} | did not finish at base {base} | | |")
                    failures += 1
                    break
                results.append((cycles, schedule.fetched / arguments.tiles))
                longest_run = [max(a, b) for a, b in zip(longest_run, schedule.bus_run_max)]
            else:
                worst = max(results)
                print(f"| {count} | {spread} | {worst[0]:.1f} | {min(results)[0]:.1f} "
                      f"| {max(r[1] for r in results):.1f} |")
                if count == 4 and spread <= 58 and round(worst[0]) != 768:
                    print(f"FAIL: {worst[0]:.1f} cycles a tile-candidate within the stated spread, "
                          f"expected 768")
                    failures += 1
    print(f"longest run of reads on one bus: luma {longest_run[LUMA]}, chroma {longest_run[CHROMA]} cycles")

    # one whole tile row of a 3840x2160 picture at the stated spread
    cycles, _ = tile_cycles(4, 58, 2, 60, 3840, 2160, arguments.latency, overlap)
    tiles = (3840 // 64) * ((2160 + 63) // 64)
    per_second = tiles * 4 * cycles * 120
    print(f"3840x2160 at 120 fps, 4 candidates: {tiles} tiles x 4 x {cycles:.1f} cycles x 120 = "
          f"{per_second / 1e6:.1f} million cycles a second, {100 * per_second / 1.125e9:.1f}% of 1.125 GHz")
    if round(per_second / 1e6) != 752:
        print("FAIL: expected 752 million cycles a second")
        failures += 1

    print('strip_schedule: ' + ('FAIL' if failures else 'pass'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
