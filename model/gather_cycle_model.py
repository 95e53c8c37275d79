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
# the top's pixel buffer behind each far lane
FAR_FIFO_DEPTH = 8
# Line sequencing, as the RTL's line sequencer and lanes do it: a plane's lanes get ln_start
# three cycles after the last ln_done of their line (done seen, busy cleared, start
# registered), the near lanes two cycles after the read of their buffer's last word too, and
# a lane's first request comes a fixed set-up time after ln_start. The model takes a line as
# done in the cycle that its last pixel is taken and starts the next in the cycle before
# ln_start reaches the lanes, one cycle ahead of both registers, so the buffer's gap is one.
DONE_TO_START_CYCLES = 3
FREE_TO_START_CYCLES = 1
START_TO_REQUEST_CYCLES = 23
# near line buffer read: words in flight, and cycles from a read's issue to its word at the merge
NEAR_PREFETCH = 4
NEAR_READ_CYCLES = 4
# A lane's pixel path as in the RTL: a pixel enters the lane's pixel queue 6 cycles after its
# last request's words reach the lane, moves into the output register when that is free or
# taken, and is taken while the top's px_ready was high in the cycle before. A pixel's first
# request takes one of the queue's 4R + 2 places at issue, and the place comes back once the
# pixel is taken, so a far lane held at the merge stops issuing after that many pixels.
PIXEL_QUEUE_CYCLES = 6
AGE_LIMIT = 4
# requests of a lane whose word tags each gather port keeps for reuse
HISTORY_REQUESTS = 4
# requests of one lane that may have words on their way back: the one being
# delivered and three behind it, whose words wait in the top's return places
REORDER_PLACES = 4
# with the lanes of a port in turn, 1 lets lanes 1 and 3 go first in even cycles
PHASE = 0


# hostile meshes

# A hostile mesh steps far_step source pixels per output pixel in the far plane
# from column 0, and near_step in the near plane from near_shift, so that the
# near lanes' footprints drift across the far lanes' banks at other addresses.
# Its rows follow the output line, one row down, and every other mesh cell bows
# down by far_bow (far) or near_bow (near) rows, which keeps changing each lane's
# row phase. near_rows moves the near plane down by whole rows, and
# near_phase chooses which cells of the near plane bow.
Shape = collections.namedtuple(
    "Shape", "far_step near_step near_shift near_rows far_bow near_bow near_phase")


def hostile_mesh(plane, shape):
    if plane == "far":
        step, start, rows, bow, phase = shape.far_step, 0, 0, shape.far_bow, 0
    else:
        step, start, rows, bow, phase = (shape.near_step, shape.near_shift, shape.near_rows,
                                         shape.near_bow, shape.near_phase)

    def function(x, y):
        bowed = bow if (x // 32 + phase) % 2 else 0
        return start + Fraction(step) * x, y + 1 + rows + Fraction(bowed)
    return wrp_model.Mesh.from_function(plane, function)


def shape_text(shape):
    return "far step %s, near step %s, near shift %s, near rows %+d, far bow %s, near bow %s, near phase %d" % (
        shape.far_step, shape.near_step, shape.near_shift, shape.near_rows, shape.far_bow, shape.near_bow,
        shape.near_phase)


# The worst legal mesh that the legal family search found for R=1 under far-first.
WORST_LEGAL = Shape(Fraction(1, 2), Fraction(1), 32, 0, Fraction(95, 32), Fraction(0), 0)

# The worst legal mesh of the late change's rule at Q = 6 (oldest first among aged heads) at the
# RTL's own line start, from the family search over the line phase.
AGED_WORST = Shape(Fraction(7, 4), Fraction(2), 24, 1, Fraction(95, 32), Fraction(63, 32), 0)

# Worst legal meshes with texel reuse at the RTL's line start: far-first (at any Q), and the late
# change's rule at Q = 7, oldest first, the longer wait breaking a tie of rates
REUSE_WORST = Shape(Fraction(2), Fraction(2), 8, 0, Fraction(95, 32), Fraction(95, 32), 1)
REUSE_AGED_WORST = Shape(Fraction(1), Fraction(2), 8, 0, Fraction(95, 32), Fraction(95, 32), 0)

# The worst of the earlier family, which kept each plane within six rows but
# spans seven rows across both planes, so it is outside the legal rule.
PER_PLANE = Shape(Fraction(1, 2), Fraction(1), 16, -1, Fraction(95, 32), Fraction(95, 32), 0)


def spans(far_mesh, near_mesh, lines=wrp_model.SOURCE_HEIGHT):
    """Widest line in rows: across both planes, far alone and near alone."""
    widest = [0, 0, 0]
    for line in range(lines):
        far_low, far_high = wrp_model.line_rows(far_mesh, line)
        near_low, near_high = wrp_model.line_rows(near_mesh, line)
        line_spans = (max(far_high, near_high) - min(far_low, near_low) + 1,
                      far_high - far_low + 1, near_high - near_low + 1)
        widest = [max(old, new) for old, new in zip(widest, line_spans)]
    return widest


# model

# request words of each lane's line; a search runs many settings on one mesh
REQUEST_CACHE = {}


def line_requests(mesh, parity, line, rows_per_request):
    key = (id(mesh), parity, line, rows_per_request)
    if key not in REQUEST_CACHE:
        requests = []
        for pixel in range(wrp_model.PLANE_WIDTH[mesh.plane] // 2):
            pieces = wrp_model.gather_requests(mesh, 2 * pixel + parity, line, rows_per_request)
            for index, piece in enumerate(pieces):
                words = [word for _, row_words in piece for word in row_words]
                requests.append((pixel, index == len(pieces) - 1, words))
        REQUEST_CACHE[key] = (mesh, requests)
    return REQUEST_CACHE[key][1]


class Request:
    __slots__ = ("lane", "pixel", "first_of_pixel", "last_of_pixel", "words", "pending", "entry", "arrival",
                 "last_grant", "sequence")

    def __init__(self, lane, pixel, first_of_pixel, last_of_pixel, words):
        self.lane = lane
        self.pixel = pixel
        self.first_of_pixel = first_of_pixel
        self.last_of_pixel = last_of_pixel
        self.words = words
        self.pending = set(range(len(words)))
        self.entry = None
        self.arrival = -1
        self.last_grant = None
        self.sequence = None


class Lane:
    def __init__(self, number, mesh, rows_per_request, queue_depth, return_places):
        self.number = number
        self.mesh = mesh
        self.parity = number & 1
        self.width = wrp_model.PLANE_WIDTH[mesh.plane] // 2
        self.rows_per_request = rows_per_request
        # the lane starts without credits, and the top sends Q of them after reset
        self.credits = 0
        self.places = return_places
        self.places_used = 0
        self.to_issue = collections.deque()
        self.outstanding = collections.deque()
        self.line = None
        self.pixels_done = 0
        self.start_cycle = None
        self.issue_from = None
        self.in_transit = collections.deque()
        # pixel queue, output register and the top's ready as the lane sees it
        self.pixel_slots = 4 * rows_per_request + 2
        self.pixel_queue = collections.deque()
        self.output_line = None
        self.ready_seen = number >= 2
        self.line_log = {}
        self.issued = 0

    def start_line(self, line, cycle, start_delay, trace=None):
        self.line = line
        self.pixels_done = 0
        self.start_cycle = cycle
        self.issue_from = cycle + start_delay
        self.to_issue.clear()
        previous = None
        for pixel, last_of_pixel, words in line_requests(self.mesh, self.parity, line, self.rows_per_request):
            self.to_issue.append(Request(self.number, pixel, pixel != previous, last_of_pixel, words))
            previous = pixel
        if trace is not None:
            trace.append("line %d %d %d %d" % (cycle, self.number, line, len(self.to_issue)))


class Port:
    """Gather port of one lane at the top: queue, window registers, credits and return side."""

    def __init__(self, queue_depth):
        self.buffer = collections.deque()
        # word tags of the lane's last requests to enter, oldest first
        self.history = collections.deque(maxlen=HISTORY_REQUESTS)
        # window registers: the head and its immediate successor; a successor
        # that completed before its head stays until the head completes
        self.head = None
        self.successor = None
        self.successor_done = False
        self.credits_owed = queue_depth
        # return side: requests completed out of order wait for delivery in order
        self.completed = {}
        self.next_delivery = 0
        self.last_delivery = -1
        self.deliveries = collections.deque()
        self.delivered_seen = 0


class Simulation:
    def __init__(self, far_mesh, near_mesh, rows_per_request, queue_depth, rule,
                 return_places=10, lines=8, window=1, alternate=False, start_delay=START_TO_REQUEST_CYCLES,
                 aged_order="fixed", trace=None, reuse=False):
        if reuse and window != 1:
            raise ValueError("reuse is modelled for head-only ports")
        self.rule = rule
        self.reuse = reuse
        self.start_delay = start_delay
        self.aged_order = aged_order
        self.trace = trace
        self.alternate = alternate
        self.phase = PHASE
        self.lines = lines
        self.window = window
        self.lanes = [Lane(number, far_mesh if number < 2 else near_mesh, rows_per_request,
                           queue_depth, return_places) for number in range(LANES)]
        self.ports = [Port(queue_depth) for _ in range(LANES)]
        self.port_windows = [self.window_lanes(port) for port in self.ports]
        self.entering = collections.deque()
        self.credit_return = collections.defaultdict(list)
        self.place_return = collections.defaultdict(list)
        self.far_fifo = [collections.deque(), collections.deque()]
        # the far buffers' px_ready now and in the cycle before
        self.far_ready = [False, False]
        self.far_ready_seen = [False, False]
        self.near_done = {}
        self.near_started = 0
        self.merge_line = 0
        self.merge_column = 0
        self.eol_cycles = {}
        # the near plane starts a frame one cycle ahead of the far plane
        self.far_next_start = (0, 1)
        self.near_next_start = (0, 0)
        # near buffer read side
        self.read_line = 0
        self.read_issued = 0
        self.read_reserved = 0
        self.read_flight = collections.deque()
        self.read_done = {}
        self.waits = []
        self.active = [collections.Counter() for _ in range(LANES)]

    # line sequencing

    def sequence(self, cycle):
        line, when = self.near_next_start
        if line < self.lines and when is not None and cycle >= when:
            for lane in self.lanes[2:]:
                lane.start_line(line, cycle, self.start_delay, self.trace)
                self.ports[lane.number].history.clear()
            self.near_next_start = (line + 1, None)
            self.near_started = line + 1
            self.try_near_start(cycle)
        # the far plane follows: its line starts only once the near plane has started it
        line, when = self.far_next_start
        if line < self.lines and when is not None and cycle >= when and line < self.near_started:
            for lane in self.lanes[:2]:
                lane.start_line(line, cycle, self.start_delay, self.trace)
                self.ports[lane.number].history.clear()
            self.far_next_start = (line + 1, None)

    def line_done(self, lane, cycle):
        lane.line_log[lane.line] = (lane.start_cycle, cycle)
        line = lane.line
        lane.line = None
        group = self.lanes[:2] if lane.number < 2 else self.lanes[2:]
        if any(other.line == line for other in group):
            return
        if lane.number < 2:
            self.far_next_start = (line + 1, cycle + DONE_TO_START_CYCLES)
        else:
            self.near_done[line] = cycle
            self.try_near_start(cycle)

    def try_near_start(self, cycle):
        """The near plane's next line starts once its lanes are done with the line before and
        the buffer of its parity has been read out."""
        line, when = self.near_next_start
        if when is not None or line >= self.lines or line == 0:
            return
        if line - 1 not in self.near_done:
            return
        start = self.near_done[line - 1] + DONE_TO_START_CYCLES
        if line >= 2:
            if line - 2 not in self.read_done:
                return
            start = max(start, self.read_done[line - 2] + FREE_TO_START_CYCLES)
        self.near_next_start = (line, max(start, cycle + 1))

    # one cycle

    def window_lanes(self, port):
        """Requests of this port's lane that arbitrate: window is 1, 2, or 'near' (2 for the near lanes only)."""
        if self.window == "near":
            return 2 if self.ports.index(port) >= 2 else 1
        return self.window

    def order(self, word):
        """Grant order without the aged rule: the far port first, within a port the two
        lanes in turn (lane 0 and lane 2 first in even cycles) or in lane order, then the
        head before the successor, then the word."""
        lane = word[0].lane
        if self.alternate:
            return (lane // 2, (lane + self.cycle + self.phase) % 2, word[3], word[1])
        return (lane, word[3], word[1])

    def eligible(self, port, request):
        """A request takes part only while the return side has a place for its words."""
        return request.sequence < port.delivered_seen + REORDER_PLACES

    def arbitrate(self, cycle):
        self.cycle = cycle
        granted = cycle + 1
        candidates = {}
        for port, width in zip(self.ports, self.port_windows):
            head = port.head
            if head is None:
                continue
            # a head whose words are all held leaves in its first cycle
            if not head.pending and head.last_grant is None:
                head.last_grant = granted
            # a head-only lane completes in order and needs no return places
            if width == 2 and not self.eligible(port, head):
                continue
            words = head.words
            for index in head.pending:
                bank, address = words[index]
                entry = (head, index, address, 0)
                if bank in candidates:
                    candidates[bank].append(entry)
                else:
                    candidates[bank] = [entry]
            successor = port.successor
            if width < 2 or successor is None or port.successor_done or not self.eligible(port, successor):
                continue
            # one word per word position and lane on the return path, the head first
            for index in successor.pending - head.pending:
                bank, address = successor.words[index]
                candidates.setdefault(bank, []).append((successor, index, address, 1))
        trace = self.trace
        for bank, words in candidates.items():
            if len(words) == 1:
                request, index, address, _ = words[0]
                request.pending.discard(index)
                request.last_grant = granted
                if trace is not None:
                    trace.append("%d %d %d %d %d %d" % (
                        cycle, bank, request.lane, index, address,
                        int(self.rule == "aged" and cycle - request.entry >= AGE_LIMIT)))
                continue
            if self.rule == "aged":
                aged = [word for word in words if cycle - word[0].entry >= AGE_LIMIT]
                if aged and self.aged_order == "oldest":
                    winner = min(aged, key=lambda word: (word[0].entry, word[0].lane, word[3], word[1]))
                elif aged:
                    winner = min(aged, key=self.order)
                else:
                    winner = min(words, key=self.order)
            else:
                winner = min(words, key=self.order)
            for request, index, address, _ in words:
                if address == winner[2]:
                    request.pending.discard(index)
                    request.last_grant = granted
                    if trace is not None:
                        trace.append("%d %d %d %d %d %d" % (
                            cycle, bank, request.lane, index, address,
                            int(self.rule == "aged" and cycle - request.entry >= AGE_LIMIT)))
        for number, port in enumerate(self.ports):
            leaves = 0
            for request in (port.head, port.successor):
                if request is not None and not request.pending and request.last_grant == granted:
                    leaves += 1
                    self.waits.append((number, granted - request.entry))
                    if trace is not None:
                        trace.append("leave %d %d %d" % (cycle, number, granted - request.entry))
                    self.complete(port, request, cycle)
            # credits go back one a cycle, the first in the cycle after the last grant
            port.credits_owed += leaves
            if port.credits_owed:
                port.credits_owed -= 1
                self.credit_return[cycle + 2].append(number)
            self.advance(port, cycle)

    def hold(self, port, request):
        """Words that match a tag of the lane's last requests are held: they are never
        arbitrated and return from the port's history. A match on a request still queued or
        in flight counts, because the port returns in order."""
        tags = set()
        for words in port.history:
            tags.update(words)
        for index, word in enumerate(request.words):
            if word in tags:
                request.pending.discard(index)
        port.history.append(request.words)

    def complete(self, port, request, cycle):
        """Deliver completed requests to the lane in issue order, one a cycle."""
        port.completed[request.sequence] = (request, cycle + 2)
        while port.next_delivery in port.completed:
            done, select = port.completed.pop(port.next_delivery)
            delivery = max(select, port.last_delivery + 1)
            done.arrival = delivery + 2
            port.last_delivery = delivery
            port.deliveries.append(delivery)
            port.next_delivery += 1

    def advance(self, port, cycle):
        """Window registers after this cycle's grants, loaded one request a cycle."""
        head_done = port.head is not None and not port.head.pending
        successor_done = port.successor is not None and not port.successor.pending
        if head_done:
            # a head-only port's successor may have all its words held, and still waits its turn
            if port.successor is not None and (not successor_done or self.window_lanes(port) < 2):
                port.head, port.successor = port.successor, None
            else:
                port.head, port.successor = None, None
            port.successor_done = False
        elif successor_done:
            port.successor_done = True
        if port.buffer and port.buffer[0].entry <= cycle + 1:
            if port.head is None:
                port.head = port.buffer.popleft()
            elif port.successor is None:
                port.successor = port.buffer.popleft()

    def lane_step(self, lane, cycle):
        # output register: a pixel is taken while px_ready was high in the cycle before
        waiting = lane.output_line is not None and not lane.ready_seen
        taken = lane.output_line is not None and lane.ready_seen
        if taken:
            lane.in_transit.append((cycle + 1, lane.output_line))
            lane.pixels_done += 1
            lane.output_line = None
        if lane.output_line is None and lane.pixel_queue and lane.pixel_queue[0][0] <= cycle:
            lane.output_line = lane.pixel_queue.popleft()[1]

        # filter takes the oldest request once all its words are in the lane
        head = lane.outstanding[0] if lane.outstanding else None
        if head is not None and not head.pending and 0 <= head.arrival <= cycle:
            lane.outstanding.popleft()
            self.place_return[cycle + 1].append(lane.number)
            if head.last_of_pixel:
                lane.pixel_queue.append((cycle + PIXEL_QUEUE_CYCLES, lane.line))

        # issue one request a cycle with a credit, a return place and, for a pixel's first
        # request, a place in the pixel queue
        issue = lane.to_issue and lane.credits > 0 and lane.places_used < lane.places and cycle >= lane.issue_from \
            and (lane.pixel_slots > 0 or not lane.to_issue[0].first_of_pixel)
        if issue:
            request = lane.to_issue.popleft()
            request.entry = cycle + 2
            request.sequence = lane.issued
            lane.issued += 1
            lane.credits -= 1
            lane.places_used += 1
            if request.first_of_pixel:
                lane.pixel_slots -= 1
            lane.outstanding.append(request)
            self.entering.append(request)
        if taken:
            lane.pixel_slots += 1

        # A cycle counts for the rate while the lane has a line, unless its pixel waits for
        # the top and it sends no request either. While it still sends, it fills its own
        # pipeline, so the cycle counts.
        if lane.line is not None:
            self.active[lane.number]["cycles", lane.line] += 1
            if not (waiting and not issue):
                self.active[lane.number]["room", lane.line] += 1

    def deliver(self, lane, cycle):
        while lane.in_transit and lane.in_transit[0][0] <= cycle:
            _, line = lane.in_transit.popleft()
            if lane.number < 2:
                self.far_fifo[lane.number].append(line)
            else:
                self.near_count[line] = self.near_count.get(line, 0) + 1
        if lane.line is not None and lane.pixels_done == lane.width:
            self.line_done(lane, cycle)

    def far_buffer_step(self):
        """px_ready of each far buffer for the next cycle, from its entries after this cycle
        and the pixels that may still arrive while ready is seen high."""
        for number in range(2):
            stored = len(self.far_fifo[number])
            ready = stored + int(self.far_ready_seen[number]) + int(self.far_ready[number]) < FAR_FIFO_DEPTH
            self.far_ready_seen[number] = self.far_ready[number]
            self.far_ready[number] = ready
            self.lanes[number].ready_seen = self.far_ready_seen[number]

    def merge(self, cycle):
        """Output merge: far columns from the far FIFOs in turn, then the near line from the
        buffer's read side, which keeps four words in flight once the line is complete."""
        line = self.merge_line
        if line >= self.lines:
            return
        drain = False
        column = self.merge_column
        if column < wrp_model.FAR_WIDTH:
            fifo = self.far_fifo[column & 1]
            if fifo:
                fifo.popleft()
                self.merge_column += 1
        elif self.read_flight and self.read_flight[0] <= cycle:
            self.read_flight.popleft()
            drain = True
            self.merge_column += 1
        line_words = 2 * self.lanes[2].width
        issue = (self.read_line < self.lines and self.near_count.get(self.read_line, 0) == line_words
                 and self.read_reserved != NEAR_PREFETCH)
        self.read_reserved += int(issue) - int(drain)
        if issue:
            self.read_flight.append(cycle + NEAR_READ_CYCLES)
            self.read_issued += 1
            if self.read_issued == line_words:
                self.read_done[self.read_line] = cycle
                self.read_line += 1
                self.read_issued = 0
                self.try_near_start(cycle)
        if self.merge_column == wrp_model.SOURCE_WIDTH:
            self.eol_cycles[line] = cycle
            self.merge_line += 1
            self.merge_column = 0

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
            while self.entering and self.entering[0].entry <= cycle + 1:
                request = self.entering.popleft()
                port = self.ports[request.lane]
                if self.reuse:
                    self.hold(port, request)
                port.buffer.append(request)
            for port in self.ports:
                while port.deliveries and port.deliveries[0] <= cycle - 1:
                    port.deliveries.popleft()
                    port.delivered_seen += 1
            self.sequence(cycle)
            self.arbitrate(cycle)
            self.merge(cycle)
            for lane in self.lanes:
                self.lane_step(lane, cycle)
            for lane in self.lanes:
                self.deliver(lane, cycle)
            self.far_buffer_step()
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


def simulate(rows_per_request, queue_depth, rule, first, count, return_places, far_mesh, near_mesh, window=1,
             alternate=False, start_delay=START_TO_REQUEST_CYCLES, aged_order="fixed", reuse=False):
    simulation = Simulation(far_mesh, near_mesh, rows_per_request, queue_depth, rule,
                            return_places, first + count, window, alternate, start_delay, aged_order,
                            reuse=reuse)
    simulation.run()
    rates = [simulation.lane_rate(number, first, count) for number in range(LANES)]
    return rates, simulation.line_cycles(first, count), simulation.longest_wait()


def reuse_text(reuse):
    return "texel reuse over the last %d requests" % HISTORY_REQUESTS if reuse else "no texel reuse"


def window_setting(text):
    return text if text == "near" else int(text)


def table(args):
    far_mesh = wrp_model.MESH_SHAPES[args.mesh]("far")
    near_mesh = wrp_model.MESH_SHAPES[args.mesh]("near")
    both, far, near = spans(far_mesh, near_mesh)
    if args.mesh in NAMED_SHAPES:
        print("%s mesh: %s" % (args.mesh, shape_text(NAMED_SHAPES[args.mesh])))
    print("mesh %s, widest line %d rows across both planes (far %d, near %d)%s" % (
        args.mesh, both, far, near, "" if both <= 6 else ", outside the legal rule"))
    print("lines %d to %d, return places %d, %s" % (args.first, args.first + args.count - 1, args.places,
                                                     reuse_text(args.reuse)))
    print("%2s %-4s %-9s %-9s %-6s %2s %5s  %6s %6s %6s %6s  %6s  %6s  %5s" % (
        "R", "W", "order", "rule", "aged", "Q", "delay", "lane0", "lane1", "lane2", "lane3", "worst", "line",
        "wait"))
    for rows_per_request in args.rows:
        for window in [window_setting(text) for text in args.window]:
            for order in args.order:
                for rule in args.rules:
                    for aged_order in (args.aged_order if rule == "aged" else ["fixed"]):
                        for queue_depth in args.queue:
                            for delay in args.delays:
                                simulation = Simulation(far_mesh, near_mesh, rows_per_request, queue_depth, rule,
                                                        args.places, max(args.lines, args.first + args.count), window,
                                                        order == "alternate", delay, aged_order,
                                                        [] if args.trace else None, args.reuse)
                                simulation.run()
                                rates = [simulation.lane_rate(number, args.first, args.count)
                                         for number in range(LANES)]
                                print("%2d %-4s %-9s %-9s %-6s %2d %5d  %s  %6.1f  %6d  %5d" % (
                                    rows_per_request, window, order, rule, aged_order if rule == "aged" else "-",
                                    queue_depth, delay, " ".join("%6.1f" % rate for rate in rates), min(rates),
                                    simulation.line_cycles(args.first, args.count), simulation.longest_wait()))
                                if args.trace:
                                    with open(args.trace, "w") as trace:
                                        trace.write("\n".join(simulation.trace) + "\n")


# family search

STEPS = [Fraction(n, 4) for n in range(2, 9)]
NEAR_SHIFTS = range(0, 64, 8)
BOWS = [Fraction(0), Fraction(63, 32), Fraction(95, 32)]


def vertical_legal(vertical):
    """Widest whole-line span of one vertical variant, for every line of the frame."""
    shape = Shape(Fraction(1), Fraction(1), 0, *vertical)
    return vertical, spans(hostile_mesh("far", shape), hostile_mesh("near", shape))[0]


def family(name, pool):
    """The meshes of a family, each as a Shape."""
    if name == "per-plane":
        verticals = [(rows, BOWS[2], BOWS[2], 0) for rows in (-1, 0)]
    else:
        candidates = [(rows, far_bow, near_bow, phase) for rows in (-1, 0, 1)
                      for far_bow in BOWS for near_bow in BOWS for phase in (0, 1)
                      if near_bow or not phase]
        verticals = [vertical for vertical, span in pool.map(vertical_legal, candidates) if span <= 6]
    return [Shape(far_step, near_step, near_shift, *vertical)
            for vertical in verticals for far_step in STEPS for near_step in STEPS for near_shift in NEAR_SHIFTS]


def search_job(job):
    """Every setting on one mesh, whose request lists are built once."""
    shape, settings, places, first, count, reuse = job
    far_mesh, near_mesh = hostile_mesh("far", shape), hostile_mesh("near", shape)
    results = []
    for setting in settings:
        rows_per_request, window, order, queue_depth, rule, delay, aged_order = setting
        rates, line, wait = simulate(rows_per_request, queue_depth, rule, first, count, places, far_mesh, near_mesh,
                                     window, order == "alternate", delay, aged_order, reuse)
        results.append((min(rates), line, wait, shape, setting))
    REQUEST_CACHE.clear()
    return results


def shape_fields(shape):
    return "\t".join(str(value) for value in shape)


def read_shapes(paths, worst):
    """The meshes of results files: the worst of each queue depth, or all of them."""
    by_depth = collections.defaultdict(list)
    for rate, _, wait, shape, setting in read_results(paths)[0]:
        by_depth[setting[3]].append((rate, -wait, shape))
    shapes = []
    for depth in sorted(by_depth):
        ranked = sorted(set(by_depth[depth]))
        for rate, _, shape in (ranked[:worst] if worst else ranked):
            if shape not in shapes:
                shapes.append(shape)
    # the meshes with the longest waits are worst too
    for depth in sorted(by_depth):
        ranked = sorted(set(by_depth[depth]), key=lambda entry: (entry[1], entry[0]))
        for rate, _, shape in (ranked[:worst // 4] if worst else []):
            if shape not in shapes:
                shapes.append(shape)
    return shapes


def search(args):
    """Worst lane rate, longest line and longest wait over a hostile family, per setting."""
    import multiprocessing
    settings = [(rows_per_request, window, order, queue_depth, rule, delay, aged_order)
                for rows_per_request in args.rows
                for window in [window_setting(text) for text in args.window] for order in args.order
                for rule in args.rules for queue_depth in args.queue for delay in args.delays
                for aged_order in (args.aged_order if rule == "aged" else ["fixed"])]
    with multiprocessing.Pool(args.jobs) as pool:
        if args.shapes:
            shapes = read_shapes(args.shapes, args.worst)
            source = "%d meshes from %s (the %d worst of each Q by rate, and a quarter as many by wait)" % (
                len(shapes), ", ".join(os.path.basename(path) for path in args.shapes), args.worst)
        else:
            shapes = family(args.family, pool)
            source = "%d meshes: steps 0.5 to 2.0 by 0.25, near shift 0 to 56 by 8" % len(shapes)
        if args.part:
            number, parts = args.part
            shapes = shapes[number - 1::parts]
            source += ", part %d of %d (%d meshes)" % (number, parts, len(shapes))
        jobs = [(shape, settings, args.places, args.first, args.count, args.reuse) for shape in shapes]
        results = [result for chunk in pool.imap_unordered(search_job, jobs, chunksize=2) for result in chunk]
    if args.results:
        with open(args.results, "w") as output:
            output.write("# generated by model/gather_cycle_model.py --search, %s; rate line wait R W order Q "
                         "rule delay aged_order and the mesh's far_step near_step near_shift near_rows far_bow "
                         "near_bow near_phase\n" % reuse_text(args.reuse))
            for rate, line, wait, shape, setting in sorted(results, key=lambda result: (result[4][3], result[0])):
                rows_per_request, window, order, queue_depth, rule, delay, aged_order = setting
                output.write("%.1f\t%d\t%d\t%d\t%s\t%s\t%d\t%s\t%d\t%s\t%s\n" % (
                    rate, line, wait, rows_per_request, window, order, queue_depth, rule, delay, aged_order,
                    shape_fields(shape)))
    if args.family == "per-plane":
        print("per-plane family: each plane within six rows, up to seven across both, outside the legal rule")
    else:
        print("legal family: every output line within six rows across both planes")
    print("%s, lines %d to %d, return places %d, %s" % (source, args.first, args.first + args.count - 1,
                                                        args.places, reuse_text(args.reuse)))
    report(results, settings, args.ranks)


def read_results(paths):
    """Every mesh's figures from results files, and their settings in order of appearance."""
    results, settings = [], []
    for path in paths:
        with open(path) as rows:
            for row in rows:
                if row.startswith("#"):
                    continue
                fields = row.rstrip("\n").split("\t")
                setting = (int(fields[3]), window_setting(fields[4]), fields[5], int(fields[6]), fields[7],
                           int(fields[8]), fields[9])
                shape = Shape(*(Fraction(field) for field in fields[-7:]))
                results.append((float(fields[0]), int(fields[1]), int(fields[2]), shape, setting))
                if setting not in settings:
                    settings.append(setting)
    settings.sort(key=lambda setting: (setting[0], str(setting[1]), setting[2], setting[4], setting[6], setting[3],
                                       setting[5]))
    return results, settings


def report(results, settings, ranks):
    # one row per rule, Q and aged order, over every delay; then each delay alone
    groups = collections.OrderedDict()
    for setting in settings:
        key = setting[:5] + (setting[6],)
        groups.setdefault(key, []).append(setting)
    print("%2s %-4s %-9s %-9s %-6s %2s %-9s  %6s  %6s  %5s   %s" % (
        "R", "W", "order", "rule", "aged", "Q", "delay", "lowest", "line", "wait", "worst meshes (rate, wait, delay)"))
    for key, members in groups.items():
        rows_per_request, window, order, queue_depth, rule, aged_order = key
        for label, chosen_settings in [("all", members)] + [(str(member[5]), [member]) for member in members]:
            chosen = [result for result in results if result[4] in chosen_settings]
            by_rate = sorted(chosen, key=lambda result: (result[0], -result[2]))
            longest = max(chosen, key=lambda result: (result[2], -result[0]))
            head = "%2d %-4s %-9s %-9s %-6s %2d %-9s  %6.1f  %6d  %5d" % (
                rows_per_request, window, order, rule, aged_order if rule == "aged" else "-", queue_depth, label,
                by_rate[0][0], max(result[1] for result in chosen), longest[2])
            listed = by_rate[:ranks] if label == "all" else by_rate[:1]
            if label == "all" and longest not in listed:
                listed.append(longest)
            for rank, result in enumerate(listed):
                print("%s   %5.1f %2d %2d  %s" % (head if rank == 0 else " " * len(head), result[0], result[2],
                                                 result[4][5], shape_text(result[3])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rows", type=int, nargs="+", default=[1, 2], help="R values")
    parser.add_argument("--queue", type=int, nargs="+", default=[4], help="Q values")
    parser.add_argument("--phase", type=int, default=0, choices=[0, 1],
                        help="with --order alternate, which lane of each port goes first in even cycles")
    parser.add_argument("--rules", nargs="+", default=["far-first", "aged"], choices=["far-first", "aged"])
    parser.add_argument("--first", type=int, default=4, help="first measured output line")
    parser.add_argument("--count", type=int, default=4, help="measured output lines")
    parser.add_argument("--lines", type=int, default=0,
                        help="output lines run, if more than the measured ones need (for --trace)")
    parser.add_argument("--mesh", default="worst", choices=sorted(wrp_model.MESH_SHAPES),
                        help="mesh shape of both planes; worst is the worst legal mesh")
    parser.add_argument("--places", type=int, default=10, help="return buffer places per lane")
    parser.add_argument("--order", nargs="+", default=["fixed"], choices=["fixed", "alternate"],
                        help="order of the two lanes of a port: in turn each cycle, or lane order")
    parser.add_argument("--window", nargs="+", default=["1"], choices=["1", "2", "near"],
                        help="requests of each lane arbitrated: 1 (head only, the first pass), 2, "
                             "or near (2 for the near lanes, 1 for the far lanes)")
    parser.add_argument("--search", action="store_true", help="worst case over a hostile mesh family")
    parser.add_argument("--family", default="legal", choices=["legal", "per-plane"],
                        help="family for --search")
    parser.add_argument("--ranks", type=int, default=1, help="meshes listed per setting for --search")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count()), help="processes for --search")
    parser.add_argument("--delays", type=int, nargs="+", default=[START_TO_REQUEST_CYCLES],
                        help="cycles from ln_start to a lane's first request; the RTL's is %d" %
                        START_TO_REQUEST_CYCLES)
    parser.add_argument("--aged-order", nargs="+", default=["fixed"], choices=["fixed", "oldest"],
                        help="order among aged heads: lane order, or the oldest first")
    parser.add_argument("--reuse", action="store_true",
                        help="texel reuse at the gather ports, as the second freeze tried it")
    parser.add_argument("--trace", help="writes the grants and leaving heads of the last setting to this file")
    parser.add_argument("--results", help="--search writes every mesh's figures to this file")
    parser.add_argument("--shapes", nargs="+", help="--search runs the meshes of these results files instead of the family")
    parser.add_argument("--tables", nargs="+", metavar="RESULTS",
                        help="prints the search's tables from results files, for a search run in parts")
    parser.add_argument("--part", type=int, nargs=2, metavar=("K", "N"),
                        help="--search runs every Nth mesh from the Kth only, so a long search can go in parts")
    parser.add_argument("--worst", type=int, default=0, help="with --shapes: the worst N meshes of each Q")
    args = parser.parse_args()
    global PHASE
    PHASE = args.phase
    if args.reuse and args.window != ["1"]:
        parser.error("texel reuse is modelled for head-only ports, not with a window")
    if args.tables:
        results, settings = read_results(args.tables)
        print("%d figures from %s" % (len(results), ", ".join(os.path.basename(path) for path in args.tables)))
        report(results, settings, args.ranks)
    elif args.search:
        search(args)
    else:
        table(args)


NAMED_SHAPES = {"worst": WORST_LEGAL, "aged_worst": AGED_WORST, "reuse_worst": REUSE_WORST,
                "reuse_aged_worst": REUSE_AGED_WORST, "per_plane": PER_PLANE}


if __name__ == "__main__":
    main()
