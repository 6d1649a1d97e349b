#!/usr/bin/env python3
"""Bit-exact reference model of the Anvil-RAE ROI align engine.

run(config, boxes) returns the result beats in the order the block sends
them and the number of sample points of the batch.
"""

import sys
from dataclasses import dataclass, field

MAX_BOXES = 256
WINDOW_ROWS = 32
WINDOW_QUADS = 16
OUTPUT_WORDS = 256

RECIPROCAL_POOLED = {7: 9363, 14: 4682}
RECIPROCAL_GRID = {1: 65536, 2: 32768, 3: 21846, 4: 16384}
RECIPROCAL_COUNT = {n: (2 * 65536 + n) // (2 * n) for n in range(1, 17)}

LEVEL_AREA = (112 * 112 * 256, 224 * 224 * 256, 448 * 448 * 256)


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def feature(level, row, col, channel):
    h = (level * 0x9E3779B1 + row * 0x85EBCA77 + col * 0xC2B2AE3D
         + channel * 0x27D4EB2F) & 0xFFFFFFFF
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & 0xFFFFFFFF
    h ^= h >> 12
    return signed8(h)


# configuration

def map_field(value):
    return min(max(value, 1), 1024)


@dataclass
class Config:
    pooled: int = 7
    groups: int = 1
    maps: list = field(default_factory=lambda: [(256, 256)] * 4)

    @classmethod
    def from_registers(cls, config, map_registers):
        pooled = 14 if config & 1 else 7
        groups = ((config >> 8) & 0x3F) + 1
        maps = [(map_field(reg & 0x7FF), map_field((reg >> 16) & 0x7FF))
                for reg in map_registers]
        return cls(pooled, groups, maps)

    def config_register(self):
        return (1 if self.pooled == 14 else 0) | ((self.groups - 1) << 8)

    def map_registers(self):
        return [(width << 16) | height for height, width in self.maps]


def pack_box(x1, y1, x2, y2):
    return x1 | (y1 << 16) | (x2 << 32) | (y2 << 48)


def unpack_box(word):
    return tuple((word >> shift) & 0xFFFF for shift in (0, 16, 32, 48))


# geometry

@dataclass
class Geometry:
    level: int
    height: int
    width: int
    pooled: int
    fy1: int
    fx1: int
    bin_h: int
    bin_w: int
    grid_h: int
    grid_w: int
    sub_h: int
    sub_w: int

    def y(self, ph, sy):
        return self.fy1 + ph * self.bin_h + sy * self.sub_h + (self.sub_h >> 1)

    def x(self, pw, sx):
        return self.fx1 + pw * self.bin_w + sx * self.sub_w + (self.sub_w >> 1)

    def count(self):
        return self.grid_h * self.grid_w


def box_level(x1, y1, x2, y2):
    w = max(x2 - x1, 16)
    h = max(y2 - y1, 16)
    area = w * h
    for level, limit in enumerate(LEVEL_AREA):
        if area < limit:
            return level
    return 3


def grid_size(size):
    return min(max((size + 511) >> 9, 1), 4)


def geometry(box, config):
    x1, y1, x2, y2 = box
    w = max(x2 - x1, 16)
    h = max(y2 - y1, 16)
    level = box_level(x1, y1, x2, y2)
    shift = 3 - level
    height, width = config.maps[level]
    reciprocal = RECIPROCAL_POOLED[config.pooled]
    bin_h = max(((h << shift) * reciprocal) >> 16, 1)
    bin_w = max(((w << shift) * reciprocal) >> 16, 1)
    grid_h = grid_size(bin_h)
    grid_w = grid_size(bin_w)
    sub_h = (bin_h * RECIPROCAL_GRID[grid_h]) >> 16
    sub_w = (bin_w * RECIPROCAL_GRID[grid_w]) >> 16
    return Geometry(level, height, width, config.pooled, y1 << shift, x1 << shift,
                    bin_h, bin_w, grid_h, grid_w, sub_h, sub_w)


def sort_key(geo):
    tile_row = min(geo.fy1 >> 9, geo.height - 1) >> 5
    tile_col = min(geo.fx1 >> 9, geo.width - 1) >> 6
    return (geo.level << 9) | (tile_row << 4) | tile_col


# interpolation and bin close

def clamp_axis(coord, size):
    index = coord >> 9
    if index >= size - 1:
        return size - 1, size - 1, 0
    return index, index + 1, coord & 511


def round_weight(a, b):
    return (a * b + 512) >> 10


def accumulate_point(acc, geo, y, x, group):
    if y > geo.height * 512 or x > geo.width * 512:
        return
    y0, y1, ly = clamp_axis(y, geo.height)
    x0, x1, lx = clamp_axis(x, geo.width)
    hy = 512 - ly
    hx = 512 - lx
    corners = ((y0, x0, round_weight(hy, hx)), (y0, x1, round_weight(hy, lx)),
               (y1, x0, round_weight(ly, hx)), (y1, x1, round_weight(ly, lx)))
    for row, col, weight in corners:
        for channel in range(4):
            acc[channel] += feature(geo.level, row, col, 4 * group + channel) * weight


def close_bin(acc, count):
    out = []
    for value in acc:
        assert -(1 << 23) <= value < (1 << 23)
        product = value * RECIPROCAL_COUNT[count]
        quotient = product >> 24
        remainder = product & ((1 << 24) - 1)
        if remainder > (1 << 23) or (remainder == (1 << 23) and quotient & 1):
            quotient += 1
        out.append(min(max(quotient, -128), 127))
    return out


def bin_value(geo, bin_index, group):
    ph, pw = divmod(bin_index, geo.pooled)
    acc = [0, 0, 0, 0]
    for sy in range(geo.grid_h):
        for sx in range(geo.grid_w):
            accumulate_point(acc, geo, geo.y(ph, sy), geo.x(pw, sx), group)
    return close_bin(acc, geo.count())


# blocks and passes

def span(first, last, size):
    low = min(first >> 9, size - 1)
    high = min((last >> 9) + 1, size - 1)
    return low, high


def row_span(geo, r0, r1):
    first = geo.y(r0, 0)
    last = geo.y(r1 - 1, geo.grid_h - 1)
    return span(first, last, geo.height)


def col_span(geo, c0, c1):
    first = geo.x(c0, 0)
    last = geo.x(c1 - 1, geo.grid_w - 1)
    return span(first, last, geo.width)


def window(rows, cols):
    row_low, row_high = rows
    col_low, col_high = cols
    row_count = row_high - row_low + 1
    quads = (col_high >> 2) - (col_low >> 2) + 1
    return row_low, col_low & ~3, row_count, quads


def window_fits(win):
    return win[2] <= WINDOW_ROWS and win[3] <= WINDOW_QUADS


@dataclass
class Block:
    first: int
    count: int
    window: tuple = None
    oversize: bool = False


def box_blocks(geo):
    pooled = geo.pooled
    full_cols = col_span(geo, 0, pooled)
    cols_fit = window_fits(window((0, 0), full_cols))
    blocks = []
    r = 0
    while r < pooled:
        if cols_fit:
            r1 = r
            while r1 < pooled and window_fits(window(row_span(geo, r, r1 + 1), full_cols)):
                r1 += 1
            if r1 > r:
                win = window(row_span(geo, r, r1), full_cols)
                blocks.append(Block(r * pooled, (r1 - r) * pooled, win))
                r = r1
                continue

        # column runs of one bin row
        rows = row_span(geo, r, r + 1)
        c = 0
        while c < pooled:
            c1 = c
            while c1 < pooled and window_fits(window(rows, col_span(geo, c, c1 + 1))):
                c1 += 1
            if c1 > c:
                win = window(rows, col_span(geo, c, c1))
                blocks.append(Block(r * pooled + c, c1 - c, win))
            else:
                blocks.append(Block(r * pooled + c, 1, oversize=True))
                c1 = c + 1
            c = c1
        r += 1
    return blocks


@dataclass
class Pass:
    number: int
    box: int
    level: int
    group: int
    first: int
    count: int
    window: tuple
    points: int
    sample: tuple = None
    last_of_bin: bool = True

    def fill_request(self):
        row, col, rows, quads = self.window
        return (self.level, row, col, rows, quads, self.group)


def plan_passes(config, boxes):
    geos = [geometry(box, config) for box in boxes]
    order = sorted(range(len(boxes)), key=lambda index: sort_key(geos[index]))
    passes = []
    for index in order:
        geo = geos[index]
        for block in box_blocks(geo):
            if not block.oversize:
                for group in range(config.groups):
                    passes.append(Pass(len(passes), index, geo.level, group, block.first,
                                       block.count, block.window,
                                       block.count * geo.count()))
                continue

            ph, pw = divmod(block.first, geo.pooled)
            for group in range(config.groups):
                for sy in range(geo.grid_h):
                    for sx in range(geo.grid_w):
                        y = geo.y(ph, sy)
                        x = geo.x(pw, sx)
                        win = window(span(y, y, geo.height), span(x, x, geo.width))
                        last = sy == geo.grid_h - 1 and sx == geo.grid_w - 1
                        passes.append(Pass(len(passes), index, geo.level, group, block.first,
                                           1, win, 1, (sy, sx), last))
    return geos, order, passes


# results

@dataclass
class Beat:
    last: int
    keep: int
    box: int
    group: int
    bin: int
    slots: list

    def data(self):
        value = 0
        for slot, channels in enumerate(self.slots):
            for channel, byte in enumerate(channels):
                value |= (byte & 0xFF) << (32 * slot + 8 * channel)
        return value

    def record(self):
        return ((self.last << 154) | (self.keep << 150) | (self.box << 142)
                | (self.group << 136) | (self.bin << 128) | self.data())


def pass_beats(geo, item_pass):
    beats = []
    first = item_pass.first
    for start in range(first, first + item_pass.count, 4):
        keep = 0
        slots = []
        for slot in range(4):
            bin_index = start + slot
            if bin_index < first + item_pass.count:
                keep |= 1 << slot
                slots.append(bin_value(geo, bin_index, item_pass.group))
            else:
                slots.append([0, 0, 0, 0])
        beats.append(Beat(0, keep, item_pass.box, item_pass.group, start, slots))
    return beats


def run(config, boxes, detail=False):
    boxes = list(boxes)[:MAX_BOXES]
    geos, order, passes = plan_passes(config, boxes)
    beats = []
    points = 0
    for item_pass in passes:
        points += item_pass.points
        if item_pass.last_of_bin:
            beats.extend(pass_beats(geos[item_pass.box], item_pass))
    if beats:
        beats[-1].last = 1
    if detail:
        return beats, points, passes, order
    return beats, points


def main(argv):
    import argparse
    parser = argparse.ArgumentParser(description="run the reference model on one box")
    parser.add_argument("box", nargs=4, type=float, help="x1 y1 x2 y2 in image pixels")
    parser.add_argument("--pooled", type=int, choices=(7, 14), default=7)
    parser.add_argument("--groups", type=int, default=1)
    parser.add_argument("--map", type=int, nargs=2, action="append",
                        metavar=("HEIGHT", "WIDTH"), help="map of P2..P5, repeat in order")
    args = parser.parse_args(argv)

    maps = [tuple(m) for m in args.map] if args.map else [(256, 256), (128, 128), (64, 64), (32, 32)]
    config = Config(args.pooled, args.groups, maps)
    box = tuple(min(max(round(value * 16), 0), 0xFFFF) for value in args.box)
    geo = geometry(box, config)
    print(geo)
    beats, points, passes, _ = run(config, [box], detail=True)
    for item_pass in passes:
        print("pass %d group %d bins %d+%d fill %s" % (item_pass.number, item_pass.group,
              item_pass.first, item_pass.count, item_pass.fill_request()))
    for beat in beats:
        print("%040x" % beat.record())
    print("points %d beats %d passes %d" % (points, len(beats), len(passes)))


if __name__ == "__main__":
    main(sys.argv[1:])
