#!/usr/bin/env python3
# ==============================================================================
# galeras_model.py      Galeras-DWC reference model
# ==============================================================================

import argparse
import random
import sys
from fractions import Fraction

# ------------------------------------------------------------------------------
# Sizes and register map
# ------------------------------------------------------------------------------

CHANNELS     = 4
LANES        = 4
BANKS        = 4
STRIP_WIDTH  = 8
MAX_TILE     = 32
MAX_KERNEL   = 31
INPUT_ROWS   = 64
INPUT_COLS   = 64
TILE_WORDS   = 256
KSET_WORDS   = 128
BANK_WORDS   = 128
CLEAR_CYCLES = 128

MASK32  = (1 << 32) - 1
MASK64  = (1 << 64) - 1
MASK128 = (1 << 128) - 1

REG_CTRL   = 0x000
REG_STATUS = 0x004
REG_SHAPE  = 0x008
REG_BIAS   = 0x010
REG_SCALE  = 0x020

# Plan figures for one 31x31 tile (start to done)
PLAN_OVERHEAD = 996
TILE31_LIMIT  = 34500

# Revisions: the ECO revision writes the first update of each accumulator
# in a tile without reading the bank. The metal revision is the base with the
# output ReLU of CTRL.RELU, which reads 0 in the other two.
REVISIONS = ("base", "eco", "metal")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ceil_div(a, b):
    return -(-a // b)


class UnknownResult(Exception):
    pass


# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

class Config:
    def __init__(self, kernel=31, height=32, width=32, clear=True, kernel_set=0,
                 bias=(0, 0, 0, 0), scale=(1, 1, 1, 1), shift=(0, 0, 0, 0), relu=False):
        assert 0 <= kernel <= MAX_KERNEL
        assert 1 <= height <= MAX_TILE and 1 <= width <= MAX_TILE
        assert kernel_set in (0, 1)
        assert all(0 <= s <= 0xFFFF for s in scale)
        assert all(0 <= s <= 63 for s in shift)
        self.kernel = kernel
        self.height = height
        self.width = width
        self.clear = bool(clear)
        self.kernel_set = kernel_set
        self.bias = [signed(b, 32) for b in bias]
        self.scale = list(scale)
        self.shift = list(shift)
        self.relu = bool(relu)

    def replace(self, **changes):
        fields = dict(kernel=self.kernel, height=self.height, width=self.width,
                      clear=self.clear, kernel_set=self.kernel_set, bias=self.bias,
                      scale=self.scale, shift=self.shift, relu=self.relu)
        fields.update(changes)
        return Config(**fields)

    def ctrl_word(self):
        return (int(self.clear) << 1) | (self.kernel_set << 2) | (int(self.relu) << 3)

    def shape_word(self):
        return self.kernel | (self.height - 1) << 5 | (self.width - 1) << 10

    def bias_word(self, channel):
        return self.bias[channel] & MASK32

    def scale_word(self, channel):
        return self.scale[channel] | self.shift[channel] << 16

    def registers(self):
        regs = {REG_CTRL: self.ctrl_word(), REG_SHAPE: self.shape_word()}
        for c in range(CHANNELS):
            regs[REG_BIAS + 4 * c] = self.bias_word(c)
            regs[REG_SCALE + 4 * c] = self.scale_word(c)
        return regs

    @staticmethod
    def from_registers(regs):
        shape = regs[REG_SHAPE]
        ctrl = regs[REG_CTRL]
        return Config(kernel=shape & 31, height=(shape >> 5 & 31) + 1,
                      width=(shape >> 10 & 31) + 1, clear=ctrl >> 1 & 1,
                      kernel_set=ctrl >> 2 & 1, relu=ctrl >> 3 & 1,
                      bias=[regs[REG_BIAS + 4 * c] for c in range(CHANNELS)],
                      scale=[regs[REG_SCALE + 4 * c] & 0xFFFF for c in range(CHANNELS)],
                      shift=[regs[REG_SCALE + 4 * c] >> 16 & 63 for c in range(CHANNELS)])

    def __repr__(self):
        # relu only where set, so that the records of the other revisions keep their text
        return (f"K{self.kernel} {self.height}x{self.width} clear={int(self.clear)} "
                f"kset={self.kernel_set}{' relu=1' if self.relu else ''} bias={self.bias} "
                f"scale={self.scale} shift={self.shift}")


RESET_CONFIG = Config()

# ------------------------------------------------------------------------------
# Pass schedule
# ------------------------------------------------------------------------------

def pass_list(kernel):
    """Passes in issue order as (row group, strip); pass n is (n div S, n mod S)."""
    if kernel == 0:
        return []
    strips = ceil_div(kernel, STRIP_WIDTH)
    groups = ceil_div(kernel, LANES)
    return [(n // strips, n % strips) for n in range(groups * strips)]


def overlapped(height, width):
    return height % LANES == 0 and width >= STRIP_WIDTH


def schedule(kernel, height, width, row_mask=True):
    """Column items as (cycle, pass, group, strip, pass row, column, lanes).

    Cycles count from the first item of pass 0, with no bubbles. With overlap the
    last three rows of pass n share row slots with the first three of pass n+1.
    """
    rows_per_pass = height + LANES - 1
    pitch = height if overlapped(height, width) else rows_per_pass
    for number, (group, strip) in enumerate(pass_list(kernel)):
        for row in range(rows_per_pass):
            lanes = tuple(r for r in range(LANES)
                          if 0 <= row - r < height and (4 * group + r < kernel or not row_mask))
            for column in range(width):
                cycle = (number * pitch + row) * width + column
                yield cycle, number, group, strip, row, column, lanes


def bank_location(y, x):
    """Accumulator (y, x) as (bank, word, half); half 0 is bits [31:0]."""
    return y % BANKS, (y // BANKS) * 16 + x // 2, x % 2


def schedule_report(kernel, height, width):
    """Bank conflicts and the shortest revisit distance of one accumulator."""
    per_cycle = {}
    last_update = {}
    shortest = None
    conflicts = 0
    for cycle, _, _, _, row, column, lanes in sorted(schedule(kernel, height, width)):
        for lane in lanes:
            bank, word, half = bank_location(row - lane, column)
            key = (cycle, bank)
            if key in per_cycle:
                conflicts += 1
            per_cycle[key] = True
            place = (bank, word, half)
            if place in last_update:
                distance = cycle - last_update[place]
                shortest = distance if shortest is None else min(shortest, distance)
            last_update[place] = cycle
    return conflicts, shortest


# ------------------------------------------------------------------------------
# Requantization
# ------------------------------------------------------------------------------

def requantize(accumulator, bias, scale, shift, fault=None, relu=False):
    value = signed(accumulator, 32) + signed(bias, 32)
    product = value * scale
    if shift == 0:
        result = product
    else:
        result = product >> shift
        remainder = product - (result << shift)
        half = 1 << (shift - 1)
        if fault == "round":
            if remainder >= half:
                result += 1
        elif remainder > half or (remainder == half and result & 1):
            result += 1
    result = max(-128, min(127, result))
    if relu and fault != "relu":
        result = max(0, result)
    return result


# ------------------------------------------------------------------------------
# Load formats
# ------------------------------------------------------------------------------

def pack_bytes(values):
    word = 0
    for n, v in enumerate(values):
        word |= (v & 0xFF) << (8 * n)
    return word


def tile_buffer_words(image):
    """One channel's 64x64 input (row 62 and 63, pixels 62 and 63 are padding)."""
    return [pack_bytes(image[row][16 * w:16 * w + 16])
            for row in range(INPUT_ROWS) for w in range(4)]


def kernel_set_beats(kernels):
    """Load beats of one kernel set; kernels[c] is 32x32, only i, j < K are used."""
    beats = []
    for n in range(2 * KSET_WORDS):
        word = n // 2
        row, strip = word // 4, word % 4
        low = 2 * (n % 2)
        lo = pack_bytes(kernels[low][row][8 * strip:8 * strip + 8])
        hi = pack_bytes(kernels[low + 1][row][8 * strip:8 * strip + 8])
        beats.append(lo | hi << 64)
    return beats


# ------------------------------------------------------------------------------
# Engine
# ------------------------------------------------------------------------------

class Engine:
    def __init__(self, fault=None, revision="base"):
        assert revision in REVISIONS
        self.fault = fault
        self.revision = revision
        self.tile_buffer = [[0] * TILE_WORDS for _ in range(CHANNELS)]
        self.kernel_store = [[0] * (2 * KSET_WORDS) for _ in range(CHANNELS)]
        # banks[c][b][2*word + half]; None marks an accumulator left unknown by a core reset
        self.banks = [[[None] * (2 * BANK_WORDS) for _ in range(BANKS)] for _ in range(CHANNELS)]

    def copy(self):
        other = Engine(self.fault, self.revision)
        other.tile_buffer = [list(m) for m in self.tile_buffer]
        other.kernel_store = [list(m) for m in self.kernel_store]
        other.banks = [[list(b) for b in ch] for ch in self.banks]
        return other

    def load(self, select, beats):
        for n, beat in enumerate(beats):
            if select < 4:
                self.tile_buffer[select][n % TILE_WORDS] = beat & MASK128
            elif select < 6:
                word = (select - 4) * KSET_WORDS + (n // 2) % KSET_WORDS
                low = 2 * (n % 2)
                self.kernel_store[low][word] = beat & MASK64
                self.kernel_store[low + 1][word] = beat >> 64 & MASK64

    def core_reset(self):
        # A tile cut short leaves partial sums or a partial clear behind.
        for channel in self.banks:
            for bank in channel:
                bank[:] = [None] * len(bank)

    def pixel_rows(self, channel):
        rows = []
        for row in range(INPUT_ROWS):
            line = []
            for w in range(4):
                word = self.tile_buffer[channel][4 * row + w]
                line.extend(signed(word >> (8 * b), 8) for b in range(16))
            rows.append(line)
        return rows

    def lane_weights(self, channel, config, group, strip, lane):
        word = self.kernel_store[channel][config.kernel_set * KSET_WORDS + 4 * (4 * group + lane) + strip]
        return [signed(word >> (8 * c), 8) if 8 * strip + c < config.kernel else 0
                for c in range(STRIP_WIDTH)]

    def run_tile(self, config):
        """Runs one tile and returns its store beats (the last one carries st_last)."""
        if config.clear:
            for channel in self.banks:
                for bank in channel:
                    bank[:] = [0] * len(bank)
        for channel in range(CHANNELS):
            self.accumulate(channel, config)
        return self.store(config)

    def accumulate(self, channel, config):
        pixels = self.pixel_rows(channel)
        banks = self.banks[channel]
        weights = {}
        items = schedule(config.kernel, config.height, config.width,
                         row_mask=self.fault != "mask")
        first_lane = 1 if self.fault == "first" else 0
        for _, number, group, strip, row, column, lanes in items:
            if not lanes:
                continue
            first = STRIP_WIDTH * strip + column
            window = pixels[4 * group + row][first:first + STRIP_WIDTH]
            for lane in lanes:
                key = (group, strip, lane)
                if key not in weights:
                    weights[key] = self.lane_weights(channel, config, group, strip, lane)
                partial = sum(w * p for w, p in zip(weights[key], window))
                bank, word, half = bank_location(row - lane, column)
                old = banks[bank][2 * word + half]
                # lane 0 in pass 0 is the first update of its accumulator
                if self.revision == "eco" and number == 0 and lane == first_lane:
                    old = 0
                banks[bank][2 * word + half] = None if old is None else (old + partial) & MASK32

    def result(self, channel, config, y, x):
        bank, word, half = bank_location(y, x)
        accumulator = self.banks[channel][bank][2 * word + half]
        if accumulator is None:
            raise UnknownResult(f"channel {channel} ({y}, {x})")
        return requantize(accumulator, config.bias[channel], config.scale[channel],
                          config.shift[channel], self.fault,
                          relu=self.revision == "metal" and config.relu)

    def store(self, config):
        beats = []
        for y in range(config.height):
            for block in range(ceil_div(config.width, 16)):
                for channel in range(CHANNELS):
                    values = [self.result(channel, config, y, 16 * block + n)
                              if 16 * block + n < config.width else 0 for n in range(16)]
                    beats.append(pack_bytes(values))
        return beats


# ------------------------------------------------------------------------------
# Cycle count
# ------------------------------------------------------------------------------

def tile_cycles(kernel, height, width, clear=True, requantizers=1):
    """Start-to-done cycles without the pipeline allowance, for one or two
    requantizers a channel."""
    passes = len(pass_list(kernel))
    if passes and overlapped(height, width):
        rows = passes * height + LANES - 1
    else:
        rows = passes * (height + LANES - 1)
    return {
        "clear": CLEAR_CYCLES if clear else 0,
        "passes": rows * width,
        "drain": 16 * height * ceil_div(width, 16) // requantizers,
    }


def print_cycles(kernel, height, width):
    print(f"K={kernel} H={height} W={width}: {len(pass_list(kernel))} passes, "
          f"overlap {'on' if overlapped(height, width) else 'off'}")
    print(f"  {'requantizers':18s}{'2 a ch':>9s}{'1 a ch':>9s}")
    plan = tile_cycles(kernel, height, width, requantizers=2)
    built = tile_cycles(kernel, height, width, requantizers=1)
    for step in ("clear", "passes", "drain"):
        print(f"  {step:18s}{plan[step]:>9,}{built[step]:>9,}")
    print(f"  {'sum':18s}{sum(plan.values()):>9,}{sum(built.values()):>9,}")
    if (kernel, height, width) == (31, 32, 32):
        print(f"  {'plan allowance':18s}{PLAN_OVERHEAD:>9,}")
        print(f"  {'limit':18s}{TILE31_LIMIT:>9,}")


# ------------------------------------------------------------------------------
# Self-check against a direct convolution
# ------------------------------------------------------------------------------

def direct_results(images, kernels, accumulators, config, revision="base"):
    """Nested-loop convolution and requantization, independent of the engine."""
    beats = []
    outputs = [[[0] * config.width for _ in range(config.height)] for _ in range(CHANNELS)]
    fresh = revision == "eco" and config.kernel > 0
    floor = 0 if revision == "metal" and config.relu else -128
    for c in range(CHANNELS):
        for y in range(config.height):
            for x in range(config.width):
                total = 0 if fresh else accumulators[c][y][x]
                for i in range(config.kernel):
                    for j in range(config.kernel):
                        total += kernels[c][i][j] * images[c][y + i][x + j]
                total &= MASK32
                accumulators[c][y][x] = total
                value = signed(total, 32) + config.bias[c]
                q = round(Fraction(value * config.scale[c], 2 ** config.shift[c]))
                outputs[c][y][x] = max(floor, min(127, q))
    for y in range(config.height):
        for block in range(0, config.width, 16):
            for c in range(CHANNELS):
                row = outputs[c][y][block:block + 16]
                beats.append(pack_bytes(row + [0] * (16 - len(row))))
    return beats


def random_config(rng, revision):
    kernel = rng.choice([0, 1, 2, 3, 4, 5, 7, 8, 9, 12, 13, 16, 17, rng.randint(1, 31)])
    area = rng.choice([(32, 32), (4, 8), (8, 7), (5, 9), (32, 1), (12, 2), (9, 3),
                       (rng.randint(1, 32), rng.randint(1, 32))])
    if kernel > 16:
        area = (min(area[0], 8), min(area[1], 12))
    shift = [rng.choice([0, 1, 2, 3, rng.randint(4, 20), rng.randint(0, 63)]) for _ in range(CHANNELS)]
    scale = [rng.choice([1, 3, rng.randint(0, 0xFFFF)]) for _ in range(CHANNELS)]
    bias = [rng.choice([0, rng.randint(-300, 300), rng.getrandbits(32)]) for _ in range(CHANNELS)]
    # drawn in the metal revision alone, so that the others keep their cases
    relu = revision == "metal" and rng.random() < 0.5
    return Config(kernel=kernel, height=area[0], width=area[1], clear=rng.random() < 0.7,
                  kernel_set=rng.getrandbits(1), bias=bias, scale=scale, shift=shift, relu=relu)


def self_check(cases, seed, fault, revision):
    rng = random.Random(seed)
    engine = Engine(fault, revision)
    images = [[[signed(rng.getrandbits(8), 8) for _ in range(INPUT_COLS)]
               for _ in range(INPUT_ROWS)] for _ in range(CHANNELS)]
    kernel_sets = [[[[signed(rng.getrandbits(8), 8) for _ in range(32)] for _ in range(32)]
                    for _ in range(CHANNELS)] for _ in range(2)]
    for c in range(CHANNELS):
        engine.load(c, tile_buffer_words(images[c]))
    for kset in range(2):
        engine.load(4 + kset, kernel_set_beats(kernel_sets[kset]))
    accumulators = [[[0] * MAX_TILE for _ in range(MAX_TILE)] for _ in range(CHANNELS)]
    first = True
    failures = 0

    for case in range(cases):
        config = random_config(rng, revision)
        if first:
            config = config.replace(clear=True)
            first = False
        if config.clear:
            accumulators = [[[0] * MAX_TILE for _ in range(MAX_TILE)] for _ in range(CHANNELS)]
        expected = direct_results(images, kernel_sets[config.kernel_set], accumulators, config, revision)
        seen = engine.run_tile(config)
        conflicts, shortest = schedule_report(config.kernel, config.height, config.width)
        bad = sum(a != b for a, b in zip(expected, seen)) + abs(len(expected) - len(seen))
        status = "ok" if bad == 0 and conflicts == 0 else "MISMATCH"
        print(f"case {case:2d}  {config!r:.60}  beats {len(seen):3d}  "
              f"revisit {shortest}  bank conflicts {conflicts}  {status}")
        if status != "ok":
            failures += 1

    pass_counts = {k: len(pass_list(k)) for k in (31, 13, 8, 7)}
    if pass_counts != {31: 32, 13: 8, 8: 2, 7: 2}:
        print(f"pass counts {pass_counts}")
        failures += 1
    for width, distance in ((1, 1), (2, 2), (3, 3)):
        if schedule_report(7, 32, width)[1] != distance:
            print(f"width {width}: shortest revisit is not {distance}")
            failures += 1

    if failures:
        print(f"MODEL CHECK FAIL ({failures} of {cases} cases, {revision} revision)")
        return 1
    print(f"MODEL CHECK PASS ({cases} cases, {revision} revision)")
    return 0


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Galeras-DWC reference model")
    parser.add_argument("--check", action="store_true",
                        help="compare the engine with a direct convolution on random tiles")
    parser.add_argument("--cases", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--revision", choices=REVISIONS, default="base",
                        help="base, eco with the first update written without the read data, "
                             "or metal with the output ReLU of CTRL.RELU")
    parser.add_argument("--fault", choices=["mask", "round", "first", "relu"],
                        help="perturb the engine (row mask off, ties away from zero, the "
                             "first update taken from lane 1, or the ReLU left out) to show "
                             "that the check fails")
    parser.add_argument("--cycles", nargs=3, type=int, metavar=("K", "H", "W"),
                        help="print the cycle budget of one tile")
    args = parser.parse_args()

    if args.cycles:
        print_cycles(*args.cycles)
    if args.check:
        return self_check(args.cases, args.seed, args.fault, args.revision)
    if not args.cycles:
        print_cycles(31, 32, 32)
    return 0


if __name__ == "__main__":
    sys.exit(main())
