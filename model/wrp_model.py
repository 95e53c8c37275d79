#!/usr/bin/env python3
"""Bit-exact reference model of the Arboga-WRP image warp subsystem."""

import argparse
import math
import os
import sys
from fractions import Fraction

# source and ring
SOURCE_WIDTH = 1600
SOURCE_HEIGHT = 600
LINE_WORDS = 800
RING_SLOTS = 10
SLOT_WORDS = 50
BANKS = 16

# planes and meshes
FAR_WIDTH = 1200
NEAR_WIDTH = 400
NEAR_FIRST_COLUMN = 1200
MESH_ROWS = 20
MESH_COLUMNS = {"far": 39, "near": 14}
PLANE_WIDTH = {"far": FAR_WIDTH, "near": NEAR_WIDTH}
MESH_OFFSET = 8192
U_MAX = 1599 * 32 + 31
V_MAX = 599 * 32 + 31


# pixel formats

def rgb565(red, green, blue):
    return (red << 11) | (green << 5) | blue


def widen565(pixel):
    red = (pixel >> 11) & 31
    green = (pixel >> 5) & 63
    blue = pixel & 31
    return ((red << 3) | (red >> 2), (green << 2) | (green >> 4), (blue << 3) | (blue >> 2))


def source_pixel(x, y, frame=0):
    """Test source drawn from integer formulas that a testbench can repeat."""
    red = (x + 2 * y + 7 * frame) & 31
    green = ((x >> 2) ^ (y >> 1) ^ (21 * frame)) & 63
    blue = (((x * y) >> 7) + 11 * frame) & 31
    return rgb565(red, green, blue)


SOURCE_FORMULA = ("pixel(x, y, f) = {R5, G6, B5} with R5 = (x + 2y + 7f) & 31, "
                  "G6 = ((x >> 2) ^ (y >> 1) ^ (21f)) & 63, B5 = (((x*y) >> 7) + 11f) & 31")


def source_word(row, word, frame=0):
    return source_pixel(2 * word, row, frame) | (source_pixel(2 * word + 1, row, frame) << 16)


# bank map

def bank_of(row, word):
    return (word + 4 * (row % 4)) % BANKS


def address_of(row, word):
    return SLOT_WORDS * (row % RING_SLOTS) + (word >> 4)


class Ring:
    """The 16 source banks as the writer fills them, one complete row at a time."""

    def __init__(self):
        self.banks = [[None] * 512 for _ in range(BANKS)]

    def write_row(self, row, words):
        for word, value in enumerate(words):
            self.banks[bank_of(row, word)][address_of(row, word)] = value

    def read(self, bank, address):
        value = self.banks[bank][address]
        if value is None:
            raise ValueError("read of unwritten bank %d address %d" % (bank, address))
        return value


# coefficients

def round_half_away(value):
    sign = -1 if value < 0 else 1
    return sign * int(math.floor(abs(value) + Fraction(1, 2)))


def coefficient_table():
    table = []
    for phase in range(32):
        t = Fraction(phase, 32)
        before = round_half_away(64 * (-t ** 3 + 2 * t ** 2 - t))
        after = round_half_away(64 * (-3 * t ** 3 + 4 * t ** 2 + t))
        second = round_half_away(64 * (t ** 3 - t ** 2))
        centre = 128 - before - after - second
        table.append((before, centre, after, second))
    return table


COEFFICIENTS = coefficient_table()


# meshes

def encode_coordinate(value):
    """Coordinate in pixels (a Fraction or int) to the stored 16-bit code."""
    code = round_half_away(Fraction(value) * 32) + MESH_OFFSET
    return min(max(code, 0), 65535)


def node_word(u_code, v_code):
    return (v_code << 16) | u_code


class Mesh:
    """One plane's node grid: codes[j][i] = (u_code, v_code)."""

    def __init__(self, plane, codes):
        self.plane = plane
        self.columns = MESH_COLUMNS[plane]
        self.codes = codes

    @classmethod
    def from_function(cls, plane, function):
        columns = MESH_COLUMNS[plane]
        codes = []
        for j in range(MESH_ROWS):
            row = []
            for i in range(columns):
                u, v = function(32 * i, 32 * j)
                row.append((encode_coordinate(u), encode_coordinate(v)))
            codes.append(row)
        return cls(plane, codes)

    def words(self):
        return [node_word(*self.codes[j][i]) for j in range(MESH_ROWS) for i in range(self.columns)]


# lane datapath

def source_position(mesh, x, y):
    i = x >> 5
    fx = x & 31
    j = y >> 5
    fy = y & 31
    weights = ((32 - fx) * (32 - fy), fx * (32 - fy), (32 - fx) * fy, fx * fy)
    nodes = (mesh.codes[j][i], mesh.codes[j][i + 1], mesh.codes[j + 1][i], mesh.codes[j + 1][i + 1])
    position = []
    for axis in range(2):
        total = sum(weight * node[axis] for weight, node in zip(weights, nodes))
        position.append((total + 512) >> 10)
    us = min(max(position[0] - MESH_OFFSET, 0), U_MAX)
    vs = min(max(position[1] - MESH_OFFSET, 0), V_MAX)
    return us, vs


def clamp(value, low, high):
    return min(max(value, low), high)


def footprint(mesh, x, y):
    """Integer position, phases, texel columns, rows and the start word."""
    us, vs = source_position(mesh, x, y)
    ui, pu = us >> 5, us & 31
    vi, pv = vs >> 5, vs & 31
    columns = [clamp(ui - 1 + k, 0, SOURCE_WIDTH - 1) for k in range(4)]
    rows = [clamp(vi - 1 + k, 0, SOURCE_HEIGHT - 1) for k in range(4)]
    start_word = min(columns[0] >> 1, LINE_WORDS - 3)
    return pu, pv, columns, rows, start_word


def gather_requests(mesh, x, y, rows_per_request):
    """The lane's requests for one pixel: lists of (row, [(bank, address)] * 3)."""
    _, _, _, rows, start_word = footprint(mesh, x, y)
    distinct = sorted(set(rows))
    requests = []
    for first in range(0, len(distinct), rows_per_request):
        request = []
        for row in distinct[first:first + rows_per_request]:
            words = [(bank_of(row, start_word + k), address_of(row, start_word + k)) for k in range(3)]
            request.append((row, words))
        requests.append(request)
    return requests


def filter_pixel(pu, pv, texels):
    """texels[k][m] = (R8, G8, B8) for row k and column m; returns RGB888."""
    horizontal_taps = COEFFICIENTS[pu]
    vertical_taps = COEFFICIENTS[pv]
    result = 0
    for channel in range(3):
        partial = []
        for k in range(4):
            total = sum(horizontal_taps[m] * texels[k][m][channel] for m in range(4))
            partial.append((total + 64) >> 7)
        total = sum(vertical_taps[k] * partial[k] for k in range(4))
        value = clamp((total + 64) >> 7, 0, 255)
        result = (result << 8) | value
    return result


def warp_pixel(mesh, x, y, read_word):
    """One output pixel; read_word(row, word) gives a 32-bit source word."""
    pu, pv, columns, rows, start_word = footprint(mesh, x, y)
    texels = []
    for row in rows:
        run = [read_word(row, start_word + k) for k in range(3)]
        line = []
        for column in columns:
            word = run[(column >> 1) - start_word]
            half = (word >> 16) if column & 1 else word & 0xFFFF
            line.append(widen565(half))
        texels.append(line)
    return filter_pixel(pu, pv, texels)


def output_line(far_mesh, near_mesh, y, read_word):
    """Output line y as (rgb888, sof, eol) in column order."""
    pixels = [warp_pixel(far_mesh, x, y, read_word) for x in range(FAR_WIDTH)]
    pixels += [warp_pixel(near_mesh, x, y, read_word) for x in range(NEAR_WIDTH)]
    last = len(pixels) - 1
    return [(value, int(y == 0 and column == 0), int(column == last)) for column, value in enumerate(pixels)]


def line_rows(mesh, y):
    rows = set()
    for x in range(PLANE_WIDTH[mesh.plane]):
        rows.update(footprint(mesh, x, y)[3])
    return min(rows), max(rows)


# mesh shapes for the reference cases

def identity_mesh(plane):
    shift = NEAR_FIRST_COLUMN if plane == "near" else 0
    return Mesh.from_function(plane, lambda x, y: (x + shift, y))


def warp_mesh(plane):
    """A smooth pre-distortion: horizontal keystone and barrel, vertical bow of 1.75 rows."""
    width = PLANE_WIDTH[plane]
    shift = NEAR_FIRST_COLUMN if plane == "near" else 0
    half = Fraction(width, 2)

    def function(x, y):
        across = (Fraction(x) - half) / half
        down = Fraction(y, SOURCE_HEIGHT)
        u = shift + half + across * half * (Fraction(15, 16) + down / 8) - 6 * across ** 3
        v = Fraction(y) + 4 + Fraction(7, 4) * (1 - across ** 2)
        return u, v
    return Mesh.from_function(plane, function)


def edges_top_mesh(plane):
    """Reaches past the left, right and top edges; the first node sits at -256.0."""
    width = PLANE_WIDTH[plane]

    def function(x, y):
        if x == 0 and y == 0:
            return -256, -256
        if x >= width:
            return Fraction(1791) + Fraction(31, 32), y - 20
        u = -40 + Fraction(x) * Fraction(1690, width)
        return u, y - 20
    return Mesh.from_function(plane, function)


def edges_bottom_mesh(plane):
    """Reaches past the left, right and bottom edges; the last node row sits at 1791.97."""
    width = PLANE_WIDTH[plane]

    def function(x, y):
        if y >= 32 * (MESH_ROWS - 1):
            return -256 + Fraction(x) * 2, Fraction(1791) + Fraction(31, 32)
        u = 1640 - Fraction(x) * Fraction(1690, width)
        return u, 596 + 2 * Fraction(y)
    return Mesh.from_function(plane, function)


def hostile_mesh(name):
    """A named mesh of the gather cycle model's hostile family."""
    def mesh(plane):
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import gather_cycle_model
        return gather_cycle_model.hostile_mesh(plane, gather_cycle_model.NAMED_SHAPES[name])
    return mesh


MESH_SHAPES = {
    "identity": identity_mesh,
    "warp": warp_mesh,
    "edges_top": edges_top_mesh,
    "edges_bottom": edges_bottom_mesh,
    "worst": hostile_mesh("worst"),
    "aged_worst": hostile_mesh("aged_worst"),
    "reuse_worst": hostile_mesh("reuse_worst"),
    "reuse_aged_worst": hostile_mesh("reuse_aged_worst"),
    "per_plane": hostile_mesh("per_plane"),
}


# reference case files

SEARCHED_SHAPES = {
    "worst": "worst legal mesh of the gather cycle model",
    "aged_worst": "worst legal mesh of the late change's rule at Q = 6 and the RTL's line start",
    "reuse_worst": "worst legal mesh of the gather cycle model under far-first with texel reuse, "
                   "at the RTL's line start",
    "reuse_aged_worst": "worst legal mesh of the late change's rule at Q = 7, oldest first, with texel "
                        "reuse, at the RTL's line start",
    "per_plane": "worst mesh of the per-plane family, seven rows across both planes",
}

def write_hex(path, header, values, digits):
    with open(path, "w") as handle:
        for line in header:
            handle.write("// %s\n" % line)
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(directory, shape, lines, frames, command):
    far_mesh = MESH_SHAPES[shape]("far")
    near_mesh = MESH_SHAPES[shape]("near")
    generated = "generated by: %s" % command
    described = []
    if shape in SEARCHED_SHAPES:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import gather_cycle_model
        title = SEARCHED_SHAPES[shape]
        described = ["%s: %s" % (title, gather_cycle_model.shape_text(gather_cycle_model.NAMED_SHAPES[shape]))]
    os.makedirs(directory, exist_ok=True)
    for mesh in (far_mesh, near_mesh):
        path = os.path.join(directory, "%s_%s_mesh.hex" % (shape, mesh.plane))
        header = [generated] + described + [
                  "%s mesh, %d x %d nodes, node n = j*%d + i per line, {v[15:0], u[15:0]}"
                  % (mesh.plane, mesh.columns, MESH_ROWS, mesh.columns)]
        write_hex(path, header, mesh.words(), 8)
    for frame in range(frames):
        values = []
        for y in range(lines):
            line = output_line(far_mesh, near_mesh, y, lambda row, word: source_word(row, word, frame))
            values += [(eol << 25) | (sof << 24) | value for value, sof, eol in line]
        path = os.path.join(directory, "%s_frame%d.hex" % (shape, frame))
        header = [generated] + described + [
                  "expected output lines 0 to %d of source frame f = %d, 1600 pixels a line in column order"
                  % (lines - 1, frame),
                  "bit 25 vout_eol, bit 24 vout_sof, bits 23:0 vout_data",
                  "source " + SOURCE_FORMULA]
        write_hex(path, header, values, 7)


# self-check of the bank map path against direct reads

def self_check(shape, lines):
    far_mesh = MESH_SHAPES[shape]("far")
    near_mesh = MESH_SHAPES[shape]("near")
    ring = Ring()
    written = 0
    for y in range(lines):
        needed = max(line_rows(far_mesh, y)[1], line_rows(near_mesh, y)[1])
        while written <= needed:
            ring.write_row(written, [source_word(written, w) for w in range(LINE_WORDS)])
            written += 1
        low = min(line_rows(far_mesh, y)[0], line_rows(near_mesh, y)[0])
        if written - low > RING_SLOTS:
            raise SystemExit("line %d needs row %d, which the ring has overwritten" % (y, low))

        def banked(row, word):
            return ring.read(bank_of(row, word), address_of(row, word))

        def direct(row, word):
            return source_word(row, word)
        if output_line(far_mesh, near_mesh, y, banked) != output_line(far_mesh, near_mesh, y, direct):
            raise SystemExit("line %d differs between banked and direct reads" % y)
    print("self-check %s: %d lines agree through the bank map" % (shape, lines))


def print_coefficients():
    print("phase  C_-1  C_0  C_1  C_2   9-bit two's complement (C_-1 C_0 C_1 C_2)")
    for phase, taps in enumerate(COEFFICIENTS):
        codes = " ".join("%03x" % (tap & 0x1FF) for tap in taps)
        print("%5d %5d %4d %4d %4d   %s" % ((phase,) + taps + (codes,)))


def print_pixel(shape, plane, x, y):
    mesh = MESH_SHAPES[shape](plane)
    us, vs = source_position(mesh, x, y)
    pu, pv, columns, rows, start_word = footprint(mesh, x, y)
    value = warp_pixel(mesh, x, y, source_word)
    print("us %d vs %d pu %d pv %d columns %s rows %s start word %d pixel %06x"
          % (us, vs, pu, pv, columns, rows, start_word, value))
    for request in gather_requests(mesh, x, y, 1):
        for row, words in request:
            print("  row %d words %s" % (row, " ".join("b%d@%d" % word for word in words)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--coefficients", action="store_true", help="print the 32-phase coefficient table")
    parser.add_argument("--case", metavar="SHAPE", choices=sorted(MESH_SHAPES),
                        help="write a reference case for this mesh shape")
    parser.add_argument("--out", default="tests/cases", help="folder for --case")
    parser.add_argument("--lines", type=int, default=4, help="output lines per frame for --case and --self-check")
    parser.add_argument("--frames", type=int, default=1, help="source frames for --case")
    parser.add_argument("--self-check", metavar="SHAPE", choices=sorted(MESH_SHAPES),
                        help="compare reads through the bank map with direct reads")
    parser.add_argument("--pixel", nargs=4, metavar=("SHAPE", "PLANE", "X", "Y"),
                        help="print one pixel's position, footprint, requests and value")
    parser.add_argument("--rows", metavar="SHAPE", choices=sorted(MESH_SHAPES),
                        help="print the source rows of every output line")
    args = parser.parse_args()

    if args.coefficients:
        print_coefficients()
    if args.case:
        command = "python3 model/wrp_model.py --case %s --lines %d --frames %d" % (args.case, args.lines, args.frames)
        write_case(args.out, args.case, args.lines, args.frames, command)
    if args.self_check:
        self_check(args.self_check, args.lines)
    if args.pixel:
        shape, plane, x, y = args.pixel
        print_pixel(shape, plane, int(x), int(y))
    if args.rows:
        for y in range(SOURCE_HEIGHT):
            far = line_rows(MESH_SHAPES[args.rows]("far"), y)
            near = line_rows(MESH_SHAPES[args.rows]("near"), y)
            print("%3d far %3d-%3d near %3d-%3d" % (y, far[0], far[1], near[0], near[1]))
    if not (args.coefficients or args.case or args.self_check or args.pixel or args.rows):
        parser.print_help()


if __name__ == "__main__":
    main()
