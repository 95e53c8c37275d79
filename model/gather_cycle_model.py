#!/usr/bin/env python3
"""Cycle model of the Arboga-WRP gather ports, source banks, arbiter, lanes and output merge."""

import argparse
import collections
import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wrp_model  # noqa: E402

LANES = 4
FAR_FIFO_PIXELS = 8
# cycles from the last ln_done of a line to the lane's first request decision of the next
LINE_START_CYCLES = 10
# cycles from the filter's last take of a pixel to the pixel in the top's buffer
PIXEL_OUT_CYCLES = 5
AGE_LIMIT = 4


# the hostile legal mesh

def hostile_mesh(plane, far_step=None, near_step=None, near_shift=None, row_shift=None):
    """Legal mesh chosen to make the far and near lanes meet in the banks.

    Every output line spans six source rows, through a bow of 2.97 rows that
    rises over one mesh cell and falls over the next, so every lane keeps
    changing its row phase. Both planes read the same source rows, and their
    horizontal steps (source pixels per output pixel) differ, so the near
    lanes' footprints drift across the far lanes' banks at different addresses.
    The default is the worst that the search found.
    """
    far_step = HOSTILE["far_step"] if far_step is None else far_step
    near_step = HOSTILE["near_step"] if near_step is None else near_step
    near_shift = HOSTILE["near_shift"] if near_shift is None else near_shift
    row_shift = HOSTILE["row_shift"] if row_shift is None else row_shift
    step = Fraction(far_step) if plane == "far" else Fraction(near_step)
    start = 0 if plane == "far" else Fraction(near_shift)
    rows = 0 if plane == "far" else row_shift

    def function(x, y):
        bow = Fraction(95, 32) if (x // 32) % 2 else 0
        return start + step * x, y + 1 + rows + bow
    return wrp_model.Mesh.from_function(plane, function)


HOSTILE = {"far_step": Fraction(1, 2), "near_step": Fraction(1), "near_shift": 16, "row_shift": -1}


# model

class Request:
    __slots__ = ("lane", "pixel", "last_of_pixel", "words", "pending", "entry", "arrival", "last_grant")

    def __init__(self, lane, pixel, last_of_pixel, words):
        self.lane = lane
        self.pixel = pixel
        self.last_of_pixel = last_of_pixel
        self.words = words
        self.pending = set(range(len(words)))
        self.entry = None
        self.arrival = -1
        self.last_grant = None


class Lane:
    def __init__(self, number, mesh, rows_per_request, queue_depth, return_places):
        self.number = number
        self.mesh = mesh
        self.parity = number & 1
        self.width = wrp_model.PLANE_WIDTH[mesh.plane] // 2
        self.rows_per_request = rows_per_request
        self.credits = queue_depth
        self.places = return_places
        self.places_used = 0
        self.to_issue = collections.deque()
        self.outstanding = collections.deque()
        self.line = None
        self.pixels_done = 0
        self.start_cycle = None
        self.in_transit = collections.deque()
        self.line_log = {}

    def start_line(self, line, cycle):
        self.line = line
        self.pixels_done = 0
        self.start_cycle = cycle
        self.to_issue.clear()
        for pixel in range(self.width):
            x = 2 * pixel + self.parity
            requests = wrp_model.gather_requests(self.mesh, x, line, self.rows_per_request)
            for index, request in enumerate(requests):
                words = [word for _, row_words in request for word in row_words]
                self.to_issue.append(Request(self.number, pixel, index == len(requests) - 1, words))


class Simulation:
    def __init__(self, far_mesh, near_mesh, rows_per_request, queue_depth, rule,
                 return_places=10, lines=8):
        self.rule = rule
        self.lines = lines
        self.lanes = [Lane(number, far_mesh if number < 2 else near_mesh, rows_per_request,
                           queue_depth, return_places) for number in range(LANES)]
        self.queues = [collections.deque() for _ in range(LANES)]
        self.entering = collections.deque()
        self.credit_return = collections.defaultdict(list)
        self.place_return = collections.defaultdict(list)
        self.far_fifo = [collections.deque(), collections.deque()]
        self.near_done = {}
        self.near_buffer_free_line = {0: -1, 1: -1}
        self.merge_line = 0
        self.merge_column = 0
        self.eol_cycles = {}
        self.far_next_start = (0, LINE_START_CYCLES)
        self.near_next_start = (0, LINE_START_CYCLES)
        self.waits = []
        self.active = [collections.Counter() for _ in range(LANES)]

    # line sequencing

    def sequence(self, cycle):
        line, when = self.far_next_start
        if line < self.lines and when is not None and cycle >= when:
            for lane in self.lanes[:2]:
                lane.start_line(line, cycle)
            self.far_next_start = (line + 1, None)
        line, when = self.near_next_start
        if line < self.lines and when is not None and cycle >= when:
            for lane in self.lanes[2:]:
                lane.start_line(line, cycle)
            self.near_next_start = (line + 1, None)

    def line_done(self, lane, cycle):
        lane.line_log[lane.line] = (lane.start_cycle, cycle)
        line = lane.line
        lane.line = None
        group = self.lanes[:2] if lane.number < 2 else self.lanes[2:]
        if any(other.line == line for other in group):
            return
        if lane.number < 2:
            self.far_next_start = (line + 1, cycle + LINE_START_CYCLES)
        else:
            self.near_done[line] = cycle
            self.try_near_start(cycle)

    def try_near_start(self, cycle):
        line, when = self.near_next_start
        if when is not None or line >= self.lines:
            return
        if line > 0 and line - 1 not in self.near_done:
            return
        buffer_line = self.near_buffer_free_line[line % 2]
        if line >= 2 and buffer_line < line - 2:
            return
        self.near_next_start = (line, cycle + LINE_START_CYCLES)

    # one cycle

    def arbitrate(self, cycle):
        heads = []
        for number, queue in enumerate(self.queues):
            if queue and queue[0].entry <= cycle:
                heads.append(queue[0])
        candidates = collections.defaultdict(list)
        for request in heads:
            for index in request.pending:
                bank, address = request.words[index]
                candidates[bank].append((request, index, address))
        for bank, words in candidates.items():
            if self.rule == "aged":
                aged = [word for word in words if cycle - word[0].entry >= AGE_LIMIT]
                if aged:
                    words_for_winner = aged
                    winner = min(words_for_winner, key=lambda word: (word[0].entry, word[0].lane, word[1]))
                else:
                    winner = min(words, key=lambda word: (word[0].lane, word[1]))
            else:
                winner = min(words, key=lambda word: (word[0].lane, word[1]))
            for request, index, address in words:
                if address == winner[2]:
                    request.pending.discard(index)
                    request.last_grant = cycle + 1
                    request.arrival = max(request.arrival, cycle + 4)
        for request in heads:
            if not request.pending:
                self.queues[request.lane].popleft()
                self.credit_return[cycle + 2].append(request.lane)
                self.waits.append((request.lane, request.last_grant - request.entry))

    def lane_step(self, lane, cycle):
        # filter takes the oldest request once all its words are in the lane
        room = True
        if lane.number < 2:
            fifo = self.far_fifo[lane.number]
            room = len(fifo) + len(lane.in_transit) < FAR_FIFO_PIXELS
        head = lane.outstanding[0] if lane.outstanding else None
        ready = head is not None and not head.pending and 0 <= head.arrival <= cycle
        held = ready and head.last_of_pixel and not room

        # a cycle counts for the rate while the lane has a line and its result is not held
        if lane.line is not None:
            self.active[lane.number]["cycles", lane.line] += 1
            if not held:
                self.active[lane.number]["room", lane.line] += 1
        if ready and not held:
            lane.outstanding.popleft()
            self.place_return[cycle + 1].append(lane.number)
            if head.last_of_pixel:
                lane.in_transit.append((cycle + PIXEL_OUT_CYCLES, lane.line))
                lane.pixels_done += 1

        # issue one request a cycle with a credit and a return place
        if lane.to_issue and lane.credits > 0 and lane.places_used < lane.places:
            request = lane.to_issue.popleft()
            request.entry = cycle + 2
            lane.credits -= 1
            lane.places_used += 1
            lane.outstanding.append(request)
            self.entering.append(request)

    def deliver(self, lane, cycle):
        while lane.in_transit and lane.in_transit[0][0] <= cycle:
            _, line = lane.in_transit.popleft()
            if lane.number < 2:
                self.far_fifo[lane.number].append(line)
            else:
                self.near_count[line] = self.near_count.get(line, 0) + 1
        if lane.line is not None and lane.pixels_done == lane.width and not lane.in_transit \
                and not lane.outstanding:
            self.line_done(lane, cycle)

    def merge(self, cycle):
        line = self.merge_line
        if line >= self.lines:
            return
        column = self.merge_column
        if column < wrp_model.FAR_WIDTH:
            fifo = self.far_fifo[column & 1]
            if fifo:
                fifo.popleft()
                self.merge_column += 1
        elif self.near_count.get(line, 0) == 2 * self.lanes[2].width:
            self.merge_column += 1
        if self.merge_column == wrp_model.SOURCE_WIDTH:
            self.eol_cycles[line] = cycle
            self.near_buffer_free_line[line % 2] = line
            self.merge_line += 1
            self.merge_column = 0
            self.try_near_start(cycle)

    def run(self, limit=200000):
        self.near_count = {}
        cycle = 0
        while self.merge_line < self.lines:
            if cycle > limit:
                raise RuntimeError("no progress after %d cycles" % limit)
            for number in self.credit_return.pop(cycle, []):
                self.lanes[number].credits += 1
            for number in self.place_return.pop(cycle, []):
                self.lanes[number].places_used -= 1
            while self.entering and self.entering[0].entry <= cycle:
                request = self.entering.popleft()
                self.queues[request.lane].append(request)
            self.sequence(cycle)
            self.arbitrate(cycle)
            self.merge(cycle)
            for lane in self.lanes:
                self.lane_step(lane, cycle)
            for lane in self.lanes:
                self.deliver(lane, cycle)
            cycle += 1
        return cycle

    # figures

    def lane_rate(self, number, first, count):
        lane = self.lanes[number]
        cycles = sum(self.active[number]["room", line] for line in range(first, first + count))
        pixels = lane.width * count
        return 100.0 * 4 * pixels / cycles

    def line_cycles(self, first, count):
        return max(self.eol_cycles[line] - self.eol_cycles[line - 1] for line in range(first, first + count))

    def longest_wait(self):
        return max(wait for _, wait in self.waits)


def check_legal(mesh, lines):
    worst = 0
    for y in range(lines):
        low, high = wrp_model.line_rows(mesh, y)
        worst = max(worst, high - low + 1)
    return worst


def simulate(rows_per_request, queue_depth, rule, first, count, return_places, far_mesh, near_mesh):
    simulation = Simulation(far_mesh, near_mesh, rows_per_request, queue_depth, rule,
                            return_places, first + count)
    simulation.run()
    rates = [simulation.lane_rate(number, first, count) for number in range(LANES)]
    return rates, simulation.line_cycles(first, count), simulation.longest_wait()


def table(args):
    far_mesh = wrp_model.MESH_SHAPES[args.mesh]("far")
    near_mesh = wrp_model.MESH_SHAPES[args.mesh]("near")
    spans = (check_legal(far_mesh, args.first + args.count), check_legal(near_mesh, args.first + args.count))
    if args.mesh == "worst":
        print("hostile mesh: far step %s, near step %s, near shift %s, row shift %s"
              % (HOSTILE["far_step"], HOSTILE["near_step"], HOSTILE["near_shift"], HOSTILE["row_shift"]))
    print("mesh %s, widest row span far %d near %d" % (args.mesh, spans[0], spans[1]))
    print("lines %d to %d, return places %d" % (args.first, args.first + args.count - 1, args.places))
    print("%2s %-9s %2s  %6s %6s %6s %6s  %6s  %6s  %5s" % (
        "R", "rule", "Q", "lane0", "lane1", "lane2", "lane3", "worst", "line", "wait"))
    for rows_per_request in args.rows:
        for rule in args.rules:
            for queue_depth in args.queue:
                rates, line, wait = simulate(rows_per_request, queue_depth, rule, args.first, args.count,
                                             args.places, far_mesh, near_mesh)
                print("%2d %-9s %2d  %s  %6.1f  %6d  %5d" % (
                    rows_per_request, rule, queue_depth, " ".join("%6.1f" % rate for rate in rates),
                    min(rates), line, wait))


def search_job(job):
    far_step, near_step, near_shift, row_shift, rows_per_request, queue_depth, rule, places = job
    far_mesh = hostile_mesh("far", far_step, near_step, near_shift, row_shift)
    near_mesh = hostile_mesh("near", far_step, near_step, near_shift, row_shift)
    rates, line, wait = simulate(rows_per_request, queue_depth, rule, 1, 3, places, far_mesh, near_mesh)
    return min(rates), line, wait, job


def search(args):
    """Worst lane rate, longest line and longest wait over the hostile family, per R, Q and rule."""
    import multiprocessing
    steps = [Fraction(n, 4) for n in range(2, 9)]
    family = [(far_step, near_step, near_shift, row_shift)
              for far_step in steps for near_step in steps
              for near_shift in range(0, 64, 8) for row_shift in (-1, 0)]
    settings = [(rows_per_request, queue_depth, rule) for rows_per_request in args.rows
                for rule in args.rules for queue_depth in args.queue]
    jobs = [shape + setting + (args.places,) for setting in settings for shape in family]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(search_job, jobs, chunksize=8)
    print("hostile family: steps 0.5 to 2.0 by 0.25, near shift 0 to 56 by 8, row shift -1 and 0, lines 1 to 3, "
          "return places %d" % args.places)
    print("%2s %-9s %2s  %6s  %-24s  %6s  %5s" % ("R", "rule", "Q", "worst", "at (far, near, shift, rows)",
                                                 "line", "wait"))
    for setting in settings:
        chosen = [result for result in results if result[3][4:7] == setting]
        worst = min(chosen, key=lambda result: result[0])
        shape = ", ".join(str(value) for value in worst[3][:4])
        print("%2d %-9s %2d  %6.1f  %-24s  %6d  %5d" % (
            setting[0], setting[2], setting[1], worst[0], shape,
            max(result[1] for result in chosen), max(result[2] for result in chosen)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rows", type=int, nargs="+", default=[1, 2], help="R values")
    parser.add_argument("--queue", type=int, nargs="+", default=[4, 5, 6], help="Q values")
    parser.add_argument("--rules", nargs="+", default=["far-first", "aged"], choices=["far-first", "aged"])
    parser.add_argument("--first", type=int, default=4, help="first measured output line")
    parser.add_argument("--count", type=int, default=4, help="measured output lines")
    parser.add_argument("--mesh", default="worst", choices=sorted(wrp_model.MESH_SHAPES),
                        help="mesh shape of both planes; worst is the hostile legal mesh")
    parser.add_argument("--places", type=int, default=10, help="return buffer places per lane")
    parser.add_argument("--search", action="store_true", help="worst case over the hostile mesh family")
    parser.add_argument("--jobs", type=int, default=os.cpu_count(), help="processes for --search")
    args = parser.parse_args()
    if args.search:
        search(args)
    else:
        table(args)


if __name__ == "__main__":
    main()
