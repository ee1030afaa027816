# ------------------------------------------------------------------------------
# txc_model.py
# Line-level reference model of the TXC compositor
# ------------------------------------------------------------------------------

from __future__ import annotations

import itertools
import math
from collections import Counter, deque
from dataclasses import dataclass, field, replace
from enum import IntEnum

import numpy as np


# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

LINE_PIXELS           = 1920
WALK_PIXELS           = 1922
TILE_COUNT            = 32
TILE_ROWS             = 32
TILE_COLUMNS          = 24
TILE_DATA_WORDS       = 96
MINIMUM_ADVANCE       = 16
COMPLETED_LINE_CYCLES = 1935
FIGURE_LIMIT          = 1940
FIRST_STROBE_EDGE     = 1000
KEY_DELAY             = 64
RATED_PIXEL_PS        = 13468
RATED_CORE_PS         = 12121
SMALLEST_LIST         = 2 * 64
LARGEST_LIST          = 2 * 128
MARGIN                = 8.0
TRANSPARENT_WORD      = (64 << 10) | 512
ID_VALUE              = 0x5458_4301

# Resampler taps, Catmull-Rom scaled to 64
HORIZONTAL_TAPS = np.array([
    [ 0, 64,  0,  0],
    [-2, 63,  3,  0],
    [-3, 62,  6, -1],
    [-4, 59, 10, -1],
    [-4, 56, 14, -2],
    [-5, 51, 20, -2],
    [-5, 47, 25, -3],
    [-4, 41, 30, -3],
    [-4, 36, 36, -4],
    [-3, 30, 41, -4],
    [-3, 25, 47, -5],
    [-2, 20, 51, -5],
    [-2, 14, 56, -4],
    [-1, 10, 59, -4],
    [-1,  6, 62, -3],
    [ 0,  3, 63, -2],
], dtype=np.int64)

# Register offsets
ID              = 0x00
CONTROL         = 0x04
ACTIVE_LINES    = 0x08
H_OFFSET        = 0x0C
V_OFFSET        = 0x10
TRACKING        = 0x14
STATUS          = 0x18
LINE_CYCLES     = 0x1C
LINE_CYCLES_MAX = 0x20
FIELD_COUNT     = 0x24
STYLE_COLOR     = 0x40

STATUS_UNDERRUN  = 1 << 0
STATUS_LATE_LINE = 1 << 1
STATUS_SYNCED    = 1 << 8
STATUS_RUNNING   = 1 << 9

# Reset domains in the RESET command
CORE  = 1
AXI   = 2
PIXEL = 4

MINIMUM_RESET_NS = {CORE: 80, PIXEL: 80, AXI: 150}

# A core reset this close to the edge that writes a tile word races with it
WRITE_EDGE_MARGIN_PS = 500

# Load stream opcodes
OPCODE_TILE       = 0x1
OPCODE_ADVANCE    = 0x2
OPCODE_DESCRIPTOR = 0x3


class CaseError(Exception):
    """A stimulus whose outcome the specification leaves to timing the model cannot resolve."""


def mix(a, b):
    product = a * b + 128
    return (product + (product >> 8)) >> 8


def overlaps(first, second, margin=MARGIN):
    return first[0] <= second[1] + margin and second[0] <= first[1] + margin


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

class Code(IntEnum):
    END       = 0x00
    LOAD      = 0x01
    AXI_WRITE = 0x02
    AXI_READ  = 0x03
    MASK      = 0x04
    WAIT      = 0x05
    FIGURE    = 0x06
    RESET     = 0x07
    IDLE      = 0x08
    VIDEO     = 0x10
    CLOCKS    = 0x11


@dataclass
class Command:
    code: Code
    value: int = 0

    def encode(self):
        return (int(self.code) << 56) | (self.value & ((1 << 56) - 1))

    @classmethod
    def decode(cls, number):
        return cls(Code(number >> 56), number & ((1 << 56) - 1))

    @property
    def low(self):
        return self.value & 0xFFFF_FFFF

    @property
    def address(self):
        return (self.value >> 32) & 0xFF

    # Byte strobes of an AXI_WRITE, where 0 stands for all four lanes
    @property
    def byte_strobes(self):
        return (self.value >> 40) & 0xF or 0xF

    @property
    def strobe(self):
        return (self.value >> 32) & 0xFFFF

    @property
    def domains(self):
        return self.value & 0x7

    @property
    def length_ns(self):
        return (self.value >> 8) & 0xFF_FFFF

    @property
    def delay_ps(self):
        return (self.value >> 32) & 0xFFFF

    def with_low(self, low):
        return Command(self.code, (self.value & ~0xFFFF_FFFF) | (low & 0xFFFF_FFFF))


def video(period, per_field, strobes):
    return Command(Code.VIDEO, (strobes << 32) | (per_field << 16) | period)


def clocks(pixel_ps=0, core_ps=0):
    return Command(Code.CLOCKS, (pixel_ps << 16) | core_ps)


def load(word):
    return Command(Code.LOAD, word & 0xFFFF_FFFF)


def axi_write(address, data, strobes=0xF):
    field_value = 0 if strobes == 0xF else strobes
    return Command(Code.AXI_WRITE, (field_value << 40) | (address << 32) | (data & 0xFFFF_FFFF))


def axi_read(address, expected=0):
    return Command(Code.AXI_READ, (address << 32) | (expected & 0xFFFF_FFFF))


def mask(value):
    return Command(Code.MASK, value & 0xFFFF_FFFF)


def wait(strobe, offset):
    return Command(Code.WAIT, (strobe << 32) | offset)


def figure(expected=0):
    return Command(Code.FIGURE, expected)


def reset(domains, length_ns, delay_ps=0):
    return Command(Code.RESET, (delay_ps << 32) | (length_ns << 8) | domains)


def idle(cycles):
    return Command(Code.IDLE, cycles)


def end():
    return Command(Code.END, 0)


# Load stream words

def tile_header(tile, marked=False):
    return (OPCODE_TILE << 28) | (int(marked) << 27) | (tile & 31)


def advance_word(tile, advance, marked=False):
    return (OPCODE_ADVANCE << 28) | (int(marked) << 27) | ((tile & 31) << 16) | (advance & 0x1FF)


def descriptor_word(tile, style, field_mark=False):
    return (OPCODE_DESCRIPTOR << 28) | (int(field_mark) << 27) | ((style & 3) << 5) | (tile & 31)


def end_of_line_word(field_mark=False, style=0, tile=0):
    return (OPCODE_DESCRIPTOR << 28) | (int(field_mark) << 27) | (1 << 8) | ((style & 3) << 5) | (tile & 31)


def tile_data_words(samples):
    words = []
    for row in range(TILE_ROWS):
        for word_index in range(3):
            value = 0
            for column in range(8):
                value |= (int(samples[row][8 * word_index + column]) & 15) << (4 * column)
            words.append(value)
    return words


# ------------------------------------------------------------------------------
# Timing at line granularity
# ------------------------------------------------------------------------------

# Times are clk_pix cycles from the end of the initial reset, kept as (earliest, latest).
class Timing:

    def __init__(self, period, per_field, strobes, pixel_ps, core_ps):
        self.period = period
        self.per_field = per_field
        self.strobes = strobes
        self.pixel_ps = pixel_ps
        self.core_ps = core_ps
        self.core = core_ps / pixel_ps
        self.axi = 2 * self.core

        # A pixel side that reads faster than the core writes can find the output FIFO empty in mid-line
        self.lagging = pixel_ps < core_ps

    def edge(self, strobe):
        return FIRST_STROBE_EDGE + strobe * self.period

    def cycles_of_ns(self, value):
        return value * 1000.0 / self.pixel_ps

    def cycles_of_ps(self, value):
        return value / self.pixel_ps

    def line_start(self, strobe):
        edge = self.edge(strobe)
        return edge + 1, edge + 12

    # The walker runs at the core rate until the output FIFO fills, then at the pixel
    # rate. The pipeline and the FIFO keep it at most about 34 pixels ahead of the output.
    def walker(self, strobe, pixel):
        edge = self.edge(strobe)
        earliest = edge + 1 + max(pixel * self.core, pixel - 40)
        latest = edge + max(KEY_DELAY + 6 + pixel, 12 + (pixel + 16) * self.core)
        return earliest, latest

    def line_end(self, strobe):
        return self.walker(strobe, WALK_PIXELS)

    def line_done(self, strobe):
        earliest = self.walker(strobe, LINE_PIXELS - 1)[0] + 15 * self.core
        latest = self.edge(strobe) + max(KEY_DELAY + LINE_PIXELS + 6, 20 + (COMPLETED_LINE_CYCLES + 8) * self.core)
        return earliest, latest

    def field_strobe(self, strobe):
        return strobe % self.per_field == 0

    def strobes_within(self, earliest, latest):
        first = max(0, math.floor((earliest - FIRST_STROBE_EDGE) / self.period))
        last = min(self.strobes - 1, math.ceil((latest - FIRST_STROBE_EDGE) / self.period))
        return [k for k in range(first, last + 1) if earliest <= self.edge(k) <= latest]


# ------------------------------------------------------------------------------
# Register file and shadowed configuration
# ------------------------------------------------------------------------------

@dataclass(frozen=True)
class Configuration:
    key_enable: bool
    shadow_dx: int
    shadow_dy: int
    active_lines: int
    h_offset: int
    v_offset: int
    colors: tuple
    tracking: int = 0

    def color_table(self):
        table = np.zeros((16, 4), dtype=np.int64)
        for index, value in enumerate(self.colors):
            table[index] = [(value >> 24) & 255, (value >> 16) & 255, (value >> 8) & 255, value & 255]
        return table


class RegisterFile:
    FIELD_MASKS = {CONTROL: 0x0000_0331, ACTIVE_LINES: 0x3FF, H_OFFSET: 0x1FF, V_OFFSET: 0x1FF}
    RESET_VALUES = {CONTROL: 0, ACTIVE_LINES: 0x21C, H_OFFSET: 0, V_OFFSET: 0}
    SHADOWED = set(FIELD_MASKS) | {STYLE_COLOR + 4 * index for index in range(16)}
    STATUS_TYPE = {STATUS, LINE_CYCLES, LINE_CYCLES_MAX, FIELD_COUNT}

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = dict(self.RESET_VALUES)
        for index in range(16):
            self.values[STYLE_COLOR + 4 * index] = 0

    @staticmethod
    def lanes(strobes):
        return sum(0xFF << (8 * lane) for lane in range(4) if strobes >> lane & 1)

    def write(self, address, data, strobes=0xF):
        lanes = self.lanes(strobes)
        if address in self.FIELD_MASKS:
            merged = (self.values[address] & ~lanes) | (data & lanes)
            self.values[address] = merged & self.FIELD_MASKS[address]
        elif STYLE_COLOR <= address < STYLE_COLOR + 64:
            self.values[address] = (self.values[address] & ~lanes) | (data & lanes)

    def read(self, address):
        if address == ID:
            return ID_VALUE
        return self.values.get(address, 0)

    def configuration(self):
        control = self.values[CONTROL]
        return Configuration(
            key_enable=bool(control & 1),
            shadow_dx=min((control >> 4) & 3, 2),
            shadow_dy=min((control >> 8) & 3, 2),
            active_lines=self.values[ACTIVE_LINES],
            h_offset=self.values[H_OFFSET],
            v_offset=self.values[V_OFFSET],
            colors=tuple(self.values[STYLE_COLOR + 4 * index] for index in range(16)),
        )


# ------------------------------------------------------------------------------
# Status bits and counters as timed events
# ------------------------------------------------------------------------------

@dataclass
class StatusEvent:
    time: tuple
    kind: str
    argument: int = 0
    uncertain: bool = False
    order: int = 0
    position: int | None = None


class StatusState:
    def __init__(self):
        self.underrun = 0
        self.synced = 0
        self.running = 0
        self.field_count = 0
        self.line_cycles = 0
        self.line_cycles_max = 0

    def apply(self, event):
        kind = event.kind
        if kind == "underrun":
            self.underrun = 1
        elif kind == "clear":
            if event.argument & STATUS_UNDERRUN:
                self.underrun = 0
        elif kind == "synced":
            self.synced = 1
        elif kind == "field":
            self.field_count = (self.field_count + 1) & 0xFFFF
            self.running = 1
        elif kind == "line_done":
            self.line_cycles = COMPLETED_LINE_CYCLES
            self.line_cycles_max = COMPLETED_LINE_CYCLES
        elif kind == "max_clear":
            self.line_cycles_max = 0
        elif kind == "core_reset":
            self.underrun = 0
            self.synced = 0
            self.running = 0
            self.field_count = 0
            self.line_cycles = 0
            self.line_cycles_max = 0
        elif kind == "pixel_reset":
            self.synced = 0
            self.running = 0
        elif kind == "axi_reset":
            # The sticky bits and LINE_CYCLES_MAX are cleared or kept; both readings are allowed.
            if self.underrun:
                self.underrun = None
            if self.line_cycles_max:
                self.line_cycles_max = None

    def register(self, address):
        """Value and the bits whose value is unknown."""
        if address == STATUS:
            value = 0
            unknown = 0
            for bit, state in ((STATUS_UNDERRUN, self.underrun), (STATUS_SYNCED, self.synced),
                               (STATUS_RUNNING, self.running)):
                if state is None:
                    unknown |= bit
                elif state:
                    value |= bit
            return value, unknown
        if address == LINE_CYCLES:
            return self.line_cycles, 0
        if address == LINE_CYCLES_MAX:
            if self.line_cycles_max is None:
                return 0, 0xFFF
            return self.line_cycles_max, 0
        if address == FIELD_COUNT:
            return self.field_count, 0
        raise ValueError(address)


class StatusLog:
    def __init__(self):
        self.events = []

    def add(self, time, kind, argument=0, position=None):
        """`position` orders events that the command thread causes against its own reads."""
        event = StatusEvent(time, kind, argument, order=len(self.events), position=position)
        self.events.append(event)
        return event

    def cancel_after(self, time, kinds):
        kept = []
        for event in self.events:
            if event.kind in kinds and event.time[1] >= time[0] - MARGIN:
                if event.time[0] > time[1] + MARGIN:
                    continue
                event.uncertain = True
            kept.append(event)
        self.events = kept

    def evaluate(self, time, address, read_mask, position):
        ordered = sorted(self.events, key=lambda event: (event.time[0], event.order))
        relevant = [event for event in ordered
                    if (event.position < position if event.position is not None
                        else event.time[0] <= time[1] + MARGIN)]
        optional = [event for event in relevant
                    if event.uncertain or (event.position is None and event.time[1] >= time[0] - MARGIN)]
        if len(optional) > 12:
            raise CaseError(f"too many status events near the read of 0x{address:02X}")
        results = set()
        for chosen in itertools.product((False, True), repeat=len(optional)):
            skipped = {id(event) for event, keep in zip(optional, chosen) if not keep}
            state = StatusState()
            for event in relevant:
                if id(event) not in skipped:
                    state.apply(event)
            value, unknown = state.register(address)
            if unknown & read_mask:
                raise CaseError(f"read of 0x{address:02X} depends on an open reading of the reset table")
            results.add(value & read_mask)
        if len(results) != 1:
            raise CaseError(f"read of 0x{address:02X} at {time[0]:.0f} races with a status event")
        return results.pop()


# ------------------------------------------------------------------------------
# Glyph cache and advance table
# ------------------------------------------------------------------------------

@dataclass
class FontWrite:
    time: tuple
    tile: int
    row: int
    word: int
    old_samples: np.ndarray
    old_loaded: bool
    visibility: dict = field(default_factory=dict)


@dataclass
class PendingWrite:
    record: FontWrite
    time: tuple
    position: int
    exact: bool


class GlyphCache:
    def __init__(self):
        self.samples = np.zeros((TILE_COUNT, TILE_ROWS, TILE_COLUMNS), dtype=np.int64)
        self.loaded = np.zeros((TILE_COUNT, TILE_ROWS, 3), dtype=bool)
        self.writes = []

    def write(self, time, tile, row, word_index, word):
        columns = slice(8 * word_index, 8 * word_index + 8)
        record = FontWrite(time, tile, row, word_index, self.samples[tile, row, columns].copy(),
                           bool(self.loaded[tile, row, word_index]))
        self.samples[tile, row, columns] = [(word >> (4 * i)) & 15 for i in range(8)]
        self.loaded[tile, row, word_index] = True
        self.writes.append(record)
        return record

    # A word that a core reset drops from the write register never reaches its bank
    def drop(self, record):
        columns = slice(8 * record.word, 8 * record.word + 8)
        self.samples[record.tile, record.row, columns] = record.old_samples
        self.loaded[record.tile, record.row, record.word] = record.old_loaded
        self.writes.remove(record)

    def view(self, reverted):
        samples = self.samples.copy()
        loaded = self.loaded.copy()
        for record in sorted(reverted, key=lambda item: self.writes.index(item), reverse=True):
            columns = slice(8 * record.word, 8 * record.word + 8)
            samples[record.tile, record.row, columns] = record.old_samples
            loaded[record.tile, record.row, record.word] = record.old_loaded
        return samples, loaded

    def prune(self, before):
        self.writes = [record for record in self.writes if record.time[1] >= before]


class AdvanceTable:
    def __init__(self):
        self.values = np.full(TILE_COUNT, MINIMUM_ADVANCE, dtype=np.int64)
        self.writes = []
        self.fetches = []

    def clear(self):
        self.values[:] = MINIMUM_ADVANCE
        self.writes = []
        self.fetches = []

    # A descriptor taken after an ADVANCE word always sees the new value, so only
    # writes that follow a descriptor in the stream can race with its prefetch.
    def write(self, time, tile, advance, sequence, marked=False):
        for fetch_time, fetch_tile, fetch_sequence in self.fetches:
            if marked:
                break
            if fetch_tile == tile and fetch_sequence < sequence and overlaps(fetch_time, time):
                raise CaseError(f"ADVANCE of tile {tile} races with the prefetch of that tile")
        self.values[tile] = max(advance, MINIMUM_ADVANCE)
        self.writes.append((time, tile, sequence))

    def fetch(self, time, tile, sequence):
        for write_time, write_tile, write_sequence in self.writes:
            if write_tile == tile and write_sequence > sequence and overlaps(write_time, time):
                raise CaseError(f"prefetch of tile {tile} races with an ADVANCE write")
        self.fetches.append((time, tile, sequence))
        return int(self.values[tile])

    def prune(self, before):
        self.writes = [item for item in self.writes if item[0][1] >= before]
        self.fetches = [item for item in self.fetches if item[0][1] >= before]


# ------------------------------------------------------------------------------
# Descriptor list
# ------------------------------------------------------------------------------

@dataclass
class Entry:
    index: int
    tile: int
    style: int
    end_of_line: bool
    arrival: tuple
    sequence: int


@dataclass
class Hold:
    kind: str                 # "full" or "mark"
    since: tuple
    target: int = -1
    word: object = 0
    sequence: int = 0


# ------------------------------------------------------------------------------
# Walker, resampler and compositor
# ------------------------------------------------------------------------------

@dataclass
class Segment:
    first_pixel: int
    count: int
    tile: int
    style: int
    position: int


@dataclass
class Walk:
    strobe: int
    line: int
    row: int
    phase: int
    window: tuple
    segments: list = field(default_factory=list)
    underrun_pixel: int | None = None
    end_of_line_pixel: int | None = None
    past_line_end: bool = False
    entries: int = 0
    killed: bool = False
    next_tile: int | None = None
    advances: list = field(default_factory=list)

    @property
    def rows(self):
        return {row for row in (self.row, self.row + 1) if row < TILE_ROWS}

    @property
    def tiles(self):
        return {segment.tile for segment in self.segments}

    def reads(self, tile, row):
        return tile in self.tiles and row in self.rows


class Resampler:
    @staticmethod
    def line(segments, row, phase, samples):
        coverage = np.zeros(LINE_PIXELS, dtype=np.int64)
        style = np.zeros(LINE_PIXELS, dtype=np.int64)
        segments = [segment for segment in segments if segment.first_pixel < LINE_PIXELS]
        if not segments:
            return coverage, style
        counts = np.array([min(s.count, LINE_PIXELS - s.first_pixel) for s in segments])
        owner = np.repeat(np.arange(len(segments)), counts)
        starts = np.cumsum(counts) - counts
        step = np.arange(counts.sum()) - np.repeat(starts, counts)
        pixel = np.array([s.first_pixel for s in segments])[owner] + step
        position = np.array([s.position for s in segments])[owner] + 16 * step
        tile = np.array([s.tile for s in segments])[owner]
        column = (position >> 4)[:, None] + np.arange(-1, 3)[None, :]
        horizontal_phase = position & 15
        inside = (column >= 0) & (column < TILE_COLUMNS)
        clipped = np.clip(column, 0, TILE_COLUMNS - 1)
        taps = HORIZONTAL_TAPS[horizontal_phase]
        sums = []
        for source_row in (row, row + 1):
            if source_row < TILE_ROWS:
                window = samples[tile[:, None], source_row, clipped] * inside
            else:
                window = np.zeros_like(clipped)
            sums.append((taps * window).sum(axis=1))
        blended = (16 - phase) * sums[0] + phase * sums[1]
        coverage[pixel] = np.clip((blended + 512) >> 10, 0, 15)
        style[pixel] = np.array([s.style for s in segments])[owner]
        return coverage, style


class Compositor:
    EDGE_ORDER = (0, -1, 1)
    OUTLINE_ORDER = (0, -1, 1, -2, 2)

    @staticmethod
    def winning(columns, order):
        maximum = np.max([columns[dx] for dx in order], axis=0)
        winner = np.full(LINE_PIXELS, order[-1], dtype=np.int64)
        for dx in reversed(order):
            winner = np.where(columns[dx] == maximum, dx, winner)
        reaching = np.sum([columns[dx] == maximum for dx in order], axis=0)
        return maximum, winner, reaching

    @classmethod
    def line(cls, lines, style, configuration):
        """`lines` holds the coverage of walker lines y-2 .. y+2, `style` that of line y+2."""
        padded = np.pad(lines, ((0, 0), (2, 2)))
        style_padded = np.pad(style, 2)
        x = np.arange(LINE_PIXELS)

        def shifted(dy, dx):
            return padded[dy + 2, 2 + dx: 2 + dx + LINE_PIXELS]

        inner = {dx: np.max([shifted(dy, dx) for dy in (-1, 0, 1)], axis=0) for dx in (-2, -1, 0, 1, 2)}
        full = {dx: np.max([shifted(dy, dx) for dy in (-2, -1, 0, 1, 2)], axis=0) for dx in (-1, 0, 1)}
        outline_columns = {-2: inner[-2], -1: full[-1], 0: full[0], 1: full[1], 2: inner[2]}
        edge, edge_winner, edge_reaching = cls.winning(inner, cls.EDGE_ORDER)
        outline, outline_winner, outline_reaching = cls.winning(outline_columns, cls.OUTLINE_ORDER)
        dx_shadow = configuration.shadow_dx
        dy_shadow = configuration.shadow_dy
        layers = (
            (shifted(-dy_shadow, -dx_shadow), style_padded[2 - dx_shadow + x], 3),
            (outline, style_padded[2 + outline_winner + x], 2),
            (edge, style_padded[2 + edge_winner + x], 1),
            (lines[2], style, 0),
        )
        table = configuration.color_table()
        key = np.zeros(LINE_PIXELS, dtype=np.int64)
        luma = np.zeros(LINE_PIXELS, dtype=np.int64)
        blue = np.zeros(LINE_PIXELS, dtype=np.int64)
        red = np.zeros(LINE_PIXELS, dtype=np.int64)
        for coverage, layer_style, layer in layers:
            color = table[4 * layer_style + layer]
            alpha = mix(color[:, 0], 17 * coverage)
            key = alpha + mix(255 - alpha, key)
            luma = mix(alpha, color[:, 1] - 16) + mix(255 - alpha, luma)
            blue = mix(alpha, color[:, 2] - 128) + mix(255 - alpha, blue)
            red = mix(alpha, color[:, 3] - 128) + mix(255 - alpha, red)
        words = OutputWord.line(key, luma, blue, red)
        statistics = Counter()
        statistics["keyed_pixels"] = int(np.count_nonzero(key))
        statistics["edge_off_centre"] = int(np.count_nonzero((edge > 0) & (edge_winner != 0)))
        statistics["outline_off_centre"] = int(np.count_nonzero((outline > 0) & (outline_winner != 0)))
        statistics["edge_other_style"] = int(np.count_nonzero(
            (edge > 0) & (style_padded[2 + edge_winner + x] != style)))
        statistics["outline_other_style"] = int(np.count_nonzero(
            (outline > 0) & (style_padded[2 + outline_winner + x] != style)))
        statistics["edge_ties"] = int(np.count_nonzero((edge > 0) & (edge_reaching > 1) & (inner[0] != edge)))
        statistics["outline_ties"] = int(np.count_nonzero(
            (outline > 0) & (outline_reaching > 1) & (outline_columns[0] != outline)))
        statistics["shadow_pixels"] = int(np.count_nonzero(shifted(-dy_shadow, -dx_shadow)))
        statistics["shadow_other_style"] = int(np.count_nonzero(
            (shifted(-dy_shadow, -dx_shadow) > 0) & (style_padded[2 - dx_shadow + x] != style)))
        return words, statistics


class OutputWord:
    @staticmethod
    def line(key, luma, blue, red):
        mix_key = 4 * key + (key >> 6)
        fill_luma = np.clip(64 + 4 * luma, 0, 1023)
        chroma = np.clip(512 + 4 * blue, 0, 1023)
        chroma[1::2] = np.clip(512 + 4 * red[0::2], 0, 1023)
        return ((mix_key << 20) | (fill_luma << 10) | chroma).astype(np.uint32)

    @staticmethod
    def transparent():
        return np.full(LINE_PIXELS, TRANSPARENT_WORD, dtype=np.uint32)


# ------------------------------------------------------------------------------
# Model results
# ------------------------------------------------------------------------------

OUTPUT = "output"
LAGGING = "output lagging"
NOT_OUTPUT = "not output"
NOT_CHECKED = "not checked"


@dataclass
class LineResult:
    kind: str
    words: np.ndarray | None = None
    field_line: int | None = None
    walk: Walk | None = None
    statistics: Counter = field(default_factory=Counter)
    coverage: tuple | None = None


@dataclass
class FieldState:
    configuration: Configuration
    drawn: bool
    line: int = 0
    coverage: dict = field(default_factory=dict)


@dataclass
class ReadRecord:
    position: int
    time: tuple
    address: int
    read_mask: int
    value: int | None
    figure: bool = False


@dataclass
class Result:
    lines: list
    reads: dict
    figures: dict
    statistics: Counter
    commands: list

    def line_kinds(self):
        return Counter(line.kind for line in self.lines)

    def expect_words(self):
        words = []
        for strobe, line in enumerate(self.lines):
            if line.kind in (OUTPUT, LAGGING):
                words.append((0xC000_0000 if line.kind == OUTPUT else 0xB000_0000) | strobe)
                words.extend(int(word) for word in line.words)
            elif line.kind == NOT_OUTPUT:
                words.append(0xA000_0000 | strobe)
            else:
                words.append(0xE000_0000 | strobe)
        words.append(0xF000_0000)
        return words

    def completed_commands(self):
        commands = list(self.commands)
        for position, value in self.reads.items():
            commands[position] = commands[position].with_low(value)
        for position, value in self.figures.items():
            commands[position] = commands[position].with_low(value)
        return commands


# ------------------------------------------------------------------------------
# The model
# ------------------------------------------------------------------------------

class TxcModel:
    REGISTER_FILE = RegisterFile

    def __init__(self, commands):
        self.commands = list(commands)
        if not self.commands or self.commands[0].code != Code.VIDEO:
            raise CaseError("the first command must be VIDEO")
        first = self.commands[0]
        period = first.value & 0xFFFF
        per_field = (first.value >> 16) & 0xFFFF
        strobes = (first.value >> 32) & 0xFFFF
        pixel_ps, core_ps = RATED_PIXEL_PS, RATED_CORE_PS
        self.position = 1
        if len(self.commands) > 1 and self.commands[1].code == Code.CLOCKS:
            pixel_ps = (self.commands[1].value >> 16) & 0xFFFF or RATED_PIXEL_PS
            core_ps = self.commands[1].value & 0xFFFF or RATED_CORE_PS
            self.position = 2
        if period < 2100:
            raise CaseError("line strobes must be at least 2,100 clk_pix cycles apart")
        self.timing = Timing(period, per_field, strobes, pixel_ps, core_ps)

        # Thread of commands
        self.time = (0.0, 0.0)
        self.interface = None
        self.load_free = (0.0, 3 * self.timing.core)
        self.axi_ready = (0.0, 3 * self.timing.axi)
        self.hold = None
        self.write_register = None
        self.paused = False
        self.sequence = 0
        self.read_mask = 0xFFFF_FFFF
        self.reads = {}
        self.read_records = []

        # Core state
        self.registers = self.REGISTER_FILE()
        self.status = StatusLog()
        self.cache = GlyphCache()
        self.advances = AdvanceTable()
        self.queue = deque()
        self.next_index = 0
        self.removals = {}
        self.synced = False
        self.discard_count = 0
        self.discard_clock = (0.0, 0.0)
        self.walker_busy = (0.0, 0.0)
        self.queue_empty_since = (0.0, 0.0)
        self.parser_tile = None
        self.parser_count = 0
        self.running = False
        self.field = None
        self.walk = None
        self.walking = False
        self.epoch = 0
        self.touched = set()
        self.running_at = {}
        self.lines = [None] * strobes
        self.statistics = Counter()

    # --------------------------------------------------------------------------
    # Main loop
    # --------------------------------------------------------------------------

    def run(self):
        for strobe in range(self.timing.strobes):
            self.advance(self.timing.edge(strobe))
            self.begin_period(strobe)
            self.advance(self.timing.edge(strobe + 1))
            self.finish_period(strobe)
        self.advance(math.inf)
        if self.position < len(self.commands):
            raise CaseError("commands left after the last line period")
        for strobe in self.touched:
            if 0 <= strobe < len(self.lines):
                self.lines[strobe] = LineResult(NOT_CHECKED)
        figures = {}
        for record in self.read_records:
            value = record.value
            if value is None:
                value = self.status.evaluate(record.time, record.address, record.read_mask, record.position)
            if record.figure:
                if value == 0 or value > FIGURE_LIMIT:
                    raise CaseError(f"FIGURE would read {value}")
                figures[record.position] = value
            else:
                self.reads[record.position] = value
        return Result(self.lines, self.reads, figures, self.statistics, self.commands)

    # --------------------------------------------------------------------------
    # Command thread
    # --------------------------------------------------------------------------

    def aligned(self, interface):
        lo, hi = self.time
        if interface != self.interface:
            cycle = self.timing.core if interface == "core" else self.timing.axi
            hi += cycle
        if interface == "axi":
            lo, hi = max(lo, self.axi_ready[0]), max(hi, self.axi_ready[1])
        return lo, hi

    def start_estimate(self, command):
        if command.code in (Code.LOAD, Code.IDLE):
            lo, hi = self.aligned("core")
            if command.code == Code.LOAD:
                lo = max(lo, self.load_free[0])
            return lo
        if command.code in (Code.AXI_WRITE, Code.AXI_READ, Code.FIGURE):
            return self.aligned("axi")[0]
        if command.code == Code.WAIT:
            return self.timing.edge(command.strobe) + command.low
        return self.time[0]

    def advance(self, until):
        self.try_release()
        while self.position < len(self.commands):
            command = self.commands[self.position]
            if command.code == Code.LOAD and self.hold is not None:
                self.try_release()
                if self.hold is not None:
                    return
            if self.start_estimate(command) >= until:
                return
            self.paused = self.execute(command)
            if self.paused:
                return
            self.position += 1

    def execute(self, command):
        code = command.code
        timing = self.timing
        if code == Code.LOAD:
            return self.execute_load(command.low)
        if code in (Code.AXI_WRITE, Code.AXI_READ, Code.FIGURE):
            start = self.aligned("axi")
            accepted = (start[0] + timing.axi, start[1] + timing.axi)
            if code == Code.AXI_WRITE:
                self.axi_write(command.address & 0xFC, command.low, accepted, command.byte_strobes)
            else:
                address = LINE_CYCLES_MAX if code == Code.FIGURE else command.address & 0xFC
                read_mask = 0xFFFF_FFFF if code == Code.FIGURE else self.read_mask
                value = None if address in RegisterFile.STATUS_TYPE else self.registers.read(address)
                self.read_records.append(ReadRecord(self.position, accepted, address, read_mask, value,
                                                    code == Code.FIGURE))
            self.time = (start[0] + 2 * timing.axi, start[1] + 3 * timing.axi)
            self.interface = "axi"
        elif code == Code.MASK:
            self.read_mask = command.low
        elif code == Code.WAIT:
            target = timing.edge(command.strobe) + command.low
            if self.time[1] > target:
                raise CaseError(f"the thread reaches WAIT {command.strobe}+{command.low} late "
                                f"(at {self.time[1] - timing.edge(command.strobe):.0f})")
            self.time = (target, target)
            self.interface = "pixel"
        elif code == Code.IDLE:
            start = self.aligned("core")
            self.time = (start[0] + command.low * timing.core, start[1] + command.low * timing.core)
            self.interface = "core"
        elif code == Code.RESET:
            self.execute_reset(command)
        elif code == Code.END:
            pass
        else:
            raise CaseError(f"command {code.name} out of place")
        return False

    # --------------------------------------------------------------------------
    # Load stream
    # --------------------------------------------------------------------------

    def execute_load(self, word):
        core = self.timing.core
        start = self.aligned("core")
        start = (max(start[0], self.load_free[0]), max(start[1], self.load_free[1]))
        effect = (start[0] + core, start[1] + core)
        free = effect
        if self.parser_tile is not None:
            tile = self.parser_tile
            row, word_index = divmod(self.parser_count, 3)
            free = self.write_tile_word(tile, row, word_index, word, effect)
            if free is None:
                return True
            self.sequence += 1
            self.parser_count += 1
            if self.parser_count == TILE_DATA_WORDS:
                self.parser_tile = None
            self.statistics["tile_words"] += 1
        else:
            self.sequence += 1
            opcode = word >> 28
            marked = bool((word >> 27) & 1)
            if opcode == OPCODE_TILE:
                self.parser_tile = word & 31
                self.parser_count = 0
                self.statistics["tiles_loaded"] += 1
                if marked:
                    self.mark_hold(effect, None)
                    self.statistics["marked_loads"] += 1
            elif opcode == OPCODE_ADVANCE:
                tile = (word >> 16) & 31
                value = word & 0x1FF
                self.statistics["advance_words"] += 1
                if marked:
                    self.mark_hold(effect, (tile, value))
                    self.statistics["marked_loads"] += 1
                else:
                    self.advances.write(effect, tile, value, self.sequence)
            elif opcode == OPCODE_DESCRIPTOR:
                free = self.accept_descriptor(word, effect)
            else:
                self.statistics["ignored_words"] += 1
        if self.hold is None:
            self.load_free = free
        self.time = (start[0] + core, start[1] + core)
        self.interface = "core"
        return False

    def accept_descriptor(self, word, effect):
        field_mark = bool((word >> 27) & 1)
        if not self.synced:
            if not field_mark:
                self.statistics["descriptors_dropped"] += 1
                return effect
            self.synced = True
            self.status.add(effect, "synced")
            for strobe in self.timing.strobes_within(effect[0] - 12 - MARGIN, effect[1] + MARGIN):
                if self.timing.field_strobe(strobe):
                    raise CaseError(f"FIELD descriptor races with field strobe {strobe}")
        index = self.next_index
        self.next_index += 1
        self.statistics["descriptors"] += 1
        if index >= SMALLEST_LIST and (index - SMALLEST_LIST) not in self.removals:
            self.hold = Hold("full", effect, target=index, word=word, sequence=self.sequence)
            self.statistics["list_full_holds"] += 1
            return None
        return self.enter_descriptor(index, word, effect)

    def enter_descriptor(self, index, word, effect):
        core = self.timing.core
        lower = self.removals.get(index - LARGEST_LIST, (-math.inf, -math.inf))
        upper = self.removals.get(index - SMALLEST_LIST, (-math.inf, -math.inf))
        arrival = (max(effect[0], lower[0] + core), max(effect[1], upper[1] + core))
        entry = Entry(index, word & 31, (word >> 5) & 3, bool((word >> 8) & 1), arrival, self.sequence)
        self.queue.append(entry)
        return arrival

    def mark_hold(self, effect, advance):
        # With lists queued the release waits for them, otherwise a line start nearby is a race.
        if not self.queue:
            for strobe in self.timing.strobes_within(effect[0] - 20 - MARGIN, effect[1] + 30):
                raise CaseError(f"marked load at the start of line period {strobe}")
        self.hold = Hold("mark", effect, word=advance, sequence=self.sequence)

    def try_release(self):
        hold = self.hold
        if hold is None:
            return
        core = self.timing.core
        if hold.kind == "full":
            target = hold.target - SMALLEST_LIST
            if target not in self.removals:
                return
            self.hold = None
            sequence, self.sequence = self.sequence, hold.sequence
            self.load_free = self.enter_descriptor(hold.target, hold.word, hold.since)
            self.sequence = sequence
            return
        # A marked word waits for an empty list and an idle walker
        if self.queue or self.walking:
            return
        release = (max(hold.since[0], self.queue_empty_since[0], self.walker_busy[0]),
                   max(hold.since[1], self.queue_empty_since[1], self.walker_busy[1]))
        self.hold = None
        if hold.word is not None:
            tile, value = hold.word
            self.advances.write(release, tile, value, hold.sequence, marked=True)
        self.load_free = (release[0] + core, release[1] + core)

    def write_tile_word(self, tile, row, word_index, word, effect):
        """Time at which the parser takes the data word, or None while the walk is still open."""
        core = self.timing.core

        # The word waits in the parser while the write register holds the one before it
        taken = effect
        if self.write_register is not None:
            release = self.write_register.time
            taken = (max(effect[0], release[0]), max(effect[1], release[1]))

        # The write register writes the word in the next cycle unless the walker reads its tile row
        when = (taken[0] + core, taken[1] + core)
        written = when
        walk = self.walk
        visible_to = None
        if walk is not None and not walk.killed and overlaps(when, walk.window) and row in walk.rows:
            if self.walking:
                return None
            if tile in walk.tiles:
                visible_to, written = self.classify_write(walk, tile, when)
        record = self.cache.write(written, tile, row, word_index, word)
        if visible_to is not None:
            record.visibility[walk.strobe] = visible_to
        if taken != effect:
            self.statistics["tile_words_behind_a_held_write"] += 1
        self.write_register = PendingWrite(record, written, self.position, taken == effect and written == when)
        return taken

    def classify_write(self, walk, tile, when):
        """Whether the line sees a write evaluated at `when`, and the time of the write."""
        timing = self.timing
        segments = walk.segments
        reading = [s for s in segments if s.tile == tile]

        # The write waits while the current or next glyph uses the tile
        held = []
        for index, segment in enumerate(segments):
            following = segments[index + 1].tile if index + 1 < len(segments) else walk.next_tile
            if segment.tile == tile or following == tile:
                end = min(segment.first_pixel + segment.count, WALK_PIXELS)
                if held and held[-1][1] == segment.first_pixel:
                    held[-1][1] = end
                else:
                    held.append([segment.first_pixel, end])
        first = timing.walker(walk.strobe, held[0][0])
        if when[1] < first[0] - MARGIN:
            return True, when
        for index, (begin, finish) in enumerate(held):
            opened = timing.walker(walk.strobe, begin)
            closed = timing.walker(walk.strobe, finish)
            if when[0] > opened[1] + MARGIN and when[1] < closed[0] - MARGIN:
                if any(s.first_pixel >= finish for s in reading):
                    raise CaseError(f"tile {tile} word held in mid-line with later glyphs of that tile")
                self.statistics["held_tile_words"] += 1
                return False, closed
            if index < len(held) - 1:
                continue

            # Once the line's last read of the tile has begun, the word is written when that read
            # ends or in the cycle after it is taken, whichever is later, and the line never sees
            # it. A word that follows a released word in the stream comes after the release,
            # although both times carry the same uncertainty of the walker's position.
            after_release = when[0] >= closed[0] and when[1] >= closed[1]
            if when[0] > opened[1] + MARGIN or after_release:
                if not after_release and when[0] <= closed[1] + MARGIN:
                    self.statistics["tile_words_at_read_end"] += 1
                return False, (max(when[0], closed[0]), max(when[1], closed[1]))
        raise CaseError(f"tile {tile} data word races with the walker")

    # --------------------------------------------------------------------------
    # AXI
    # --------------------------------------------------------------------------

    def shadow_race(self, time, what):
        for strobe in self.timing.strobes_within(time[0] - 12 - MARGIN, time[1] + MARGIN):
            if self.timing.field_strobe(strobe):
                raise CaseError(f"{what} races with field strobe {strobe}")

    def axi_write(self, address, data, time, strobes=0xF):
        if address in self.registers.SHADOWED:
            self.shadow_race(time, f"write of 0x{address:02X}")
        self.registers.write(address, data, strobes)
        if address == STATUS:
            self.status.add(time, "clear", data & RegisterFile.lanes(strobes), self.position)
        elif address == LINE_CYCLES_MAX:
            self.status.add(time, "max_clear", position=self.position)
        self.statistics["axi_writes"] += 1

    # --------------------------------------------------------------------------
    # Resets
    # --------------------------------------------------------------------------

    def execute_reset(self, command):
        timing = self.timing
        domains = command.domains
        length = command.length_ns
        for domain, minimum in MINIMUM_RESET_NS.items():
            if domains & domain and length < minimum:
                raise CaseError(f"reset shorter than the specification's minimum of {minimum} ns")
        delay = timing.cycles_of_ps(command.delay_ps)
        start = self.aligned("core")
        asserted = (start[0] + delay, start[1] + delay)
        span = timing.cycles_of_ns(length)
        released = (asserted[0] + span, asserted[1] + span)
        self.statistics["resets"] += 1
        if domains & (CORE | PIXEL):
            sync = 4 + 3 * timing.core
            for strobe in timing.strobes_within(asserted[0] - 20, released[1] + sync + 20):
                raise CaseError(f"reset overlaps line strobe {strobe}")
            first = math.floor((asserted[0] - MARGIN - FIRST_STROBE_EDGE) / timing.period)
            last = math.floor((released[1] + sync + MARGIN - FIRST_STROBE_EDGE) / timing.period)
            self.touched.update(range(max(first, -1), last + 1))
            self.reset_write(asserted, command.delay_ps, bool(domains & CORE))
            self.reset_core_state(asserted, bool(domains & CORE))
            self.load_free = (released[0] + 2 * timing.core, released[1] + 5 * timing.core)
        if domains & AXI:
            self.shadow_race((asserted[0], released[1]), "AXI reset")
            self.registers.reset()
            self.status.add(asserted, "axi_reset", position=self.position)
            self.axi_ready = (released[0] + 2 * timing.axi, released[1] + 4 * timing.axi)
        self.time = released
        self.interface = None

    def reset_write(self, asserted, delay_ps, core_domain):
        """A core reset drops the tile word that the write register has not yet written."""
        pending = self.write_register
        if pending is None:
            return

        # A pixel reset leaves the register alone, but it stops the walker and so ends a hold at a
        # time that the model does not place
        if not core_domain:
            if not pending.exact and pending.time[1] >= asserted[0] - MARGIN:
                raise CaseError("pixel reset while a tile word waits in the write register")
            return
        self.write_register = None

        # A reset that follows the word's transfer is placed against the write edge to the picosecond
        if pending.exact and pending.position == self.position - 1:
            margin = self.timing.core_ps - delay_ps
            if abs(margin) <= WRITE_EDGE_MARGIN_PS:
                raise CaseError("core reset at the edge that writes a tile word")
            in_flight = margin > 0
        elif pending.time[1] < asserted[0] - MARGIN:
            in_flight = False
        elif pending.time[0] > asserted[1] + MARGIN:
            in_flight = True
        else:
            raise CaseError("core reset races with the write of a tile word")
        if in_flight:
            self.cache.drop(pending.record)
            self.statistics["tile_words_dropped"] += 1

    def reset_core_state(self, asserted, core_domain):
        # A core reset drops a descriptor held for a full list. Other held words are not allowed here.
        if self.hold is not None:
            if self.hold.kind == "mark" or not core_domain:
                raise CaseError("reset while the load unit holds a word")
            self.statistics["held_descriptors_dropped"] += 1
            self.hold = None
        if core_domain and self.parser_tile is not None:
            raise CaseError("core reset inside the data words of a TILE")
        self.epoch += 1
        for entry in self.queue:
            self.removals[entry.index] = asserted
        self.queue.clear()
        self.synced = False
        self.discard_count = 0
        self.discard_clock = asserted
        self.walker_busy = asserted
        self.queue_empty_since = asserted
        self.running = False
        self.field = None
        if self.walk is not None:
            self.walk.killed = True
        self.status.cancel_after(asserted, ("underrun", "line_done"))
        self.status.add(asserted, "core_reset" if core_domain else "pixel_reset", position=self.position)
        if core_domain:
            self.parser_tile = None
            self.advances.clear()

    # --------------------------------------------------------------------------
    # Line periods
    # --------------------------------------------------------------------------

    def begin_period(self, strobe):
        timing = self.timing
        start = timing.line_start(strobe)
        self.walk = None
        if timing.field_strobe(strobe):
            self.field = FieldState(self.registers.configuration(), self.synced)
            self.status.add(start, "field")
            self.running = True
            self.statistics["field_strobes"] += 1
            if self.synced:
                self.statistics["drawn_fields"] += 1
        elif self.running:
            self.field.line += 1
        self.running_at[strobe] = self.running
        if not self.running:
            self.settle(start, strict=False)
            return
        self.status.add(timing.line_done(strobe), "line_done")
        field_state = self.field
        line = field_state.line
        if field_state.drawn and line <= field_state.configuration.active_lines + 1:
            self.walk_line(strobe, line)
        else:
            self.settle(start, strict=False)

    def finish_period(self, strobe):
        if not self.running or not self.running_at.get(strobe):
            self.lines[strobe] = LineResult(NOT_OUTPUT)
            self.cache.prune(self.timing.edge(strobe) - 4 * self.timing.period)
            self.advances.prune(self.timing.edge(strobe) - 4 * self.timing.period)
            return
        field_state = self.field
        configuration = field_state.configuration
        line = field_state.line
        walk = self.walk
        if walk is not None:
            field_state.coverage[line] = self.coverage(walk)
        kind = LAGGING if self.timing.lagging else OUTPUT
        result = LineResult(kind, field_line=line, walk=walk, coverage=field_state.coverage.get(line))
        output_line = line - 2
        active = configuration.active_lines
        if field_state.drawn and configuration.key_enable and 0 <= output_line < active:
            empty = np.zeros(LINE_PIXELS, dtype=np.int64)
            window = np.array([field_state.coverage.get(source, (empty, empty))[0]
                               for source in range(output_line - 2, output_line + 3)])
            style = field_state.coverage.get(line, (empty, empty))[1]
            result.words, result.statistics = Compositor.line(window, style, configuration)
        else:
            result.words = OutputWord.transparent()
        self.lines[strobe] = result
        self.cache.prune(self.timing.edge(strobe) - 4 * self.timing.period)
        self.advances.prune(self.timing.edge(strobe) - 4 * self.timing.period)

    def coverage(self, walk):
        timing = self.timing
        start = timing.line_start(walk.strobe)
        finish = timing.line_end(walk.strobe)
        reverted = []
        for record in self.cache.writes:
            if record.time[1] < start[0] - MARGIN:
                continue
            if record.time[0] > finish[1] + MARGIN:
                reverted.append(record)
                continue
            if not walk.reads(record.tile, record.row):
                continue
            if walk.strobe not in record.visibility:
                raise CaseError(f"tile {record.tile} row {record.row} written at the start of "
                                f"line period {walk.strobe}")
            if not record.visibility[walk.strobe]:
                reverted.append(record)
        samples, loaded = self.cache.view(reverted)
        for tile in walk.tiles:
            for row in walk.rows:
                if not loaded[tile, row].all():
                    raise CaseError(f"line period {walk.strobe} reads tile {tile} row {row} before it is loaded")
        return Resampler.line(walk.segments, walk.row, walk.phase, samples)

    # --------------------------------------------------------------------------
    # Discards
    # --------------------------------------------------------------------------

    def settle(self, horizon, strict):
        """Let held descriptors enter and late lists drain until neither makes progress."""
        epoch = self.epoch
        while True:
            state = (len(self.queue), self.discard_count, self.position, self.hold is None)
            self.advance(horizon[1] + MARGIN)
            if self.epoch != epoch:
                return False
            self.discard(horizon, strict)
            if state == (len(self.queue), self.discard_count, self.position, self.hold is None):
                return True

    def discard(self, horizon, strict):
        """Remove entries of late lists. With `strict` a line starts at `horizon` and must know the outcome."""
        core = self.timing.core
        while self.discard_count > 0 and self.queue:
            entry = self.queue[0]
            lo = max(self.discard_clock[0], entry.arrival[0]) + core
            hi = max(self.discard_clock[1], entry.arrival[1]) + core
            if strict and hi >= horizon[0] - MARGIN:
                if lo <= horizon[1] + MARGIN:
                    raise CaseError("discard of a late list races with the next line start")
                return
            self.queue.popleft()
            self.removals[entry.index] = (lo, hi)
            self.discard_clock = (lo, hi)
            self.statistics["entries_discarded"] += 1
            if entry.end_of_line:
                self.discard_count -= 1
            if not self.queue:
                self.queue_empty_since = (lo, hi)

    # --------------------------------------------------------------------------
    # Glyph walk
    # --------------------------------------------------------------------------

    def take_entry(self, need):
        """Next list entry if it is in time for `need`, None if it is certainly missing."""
        epoch = self.epoch
        self.advance(need[1] + MARGIN)
        if self.epoch != epoch:
            return "killed"
        self.try_release()
        if self.queue:
            entry = self.queue[0]
            if entry.arrival[1] < need[0] - MARGIN:
                self.queue.popleft()
                self.removals[entry.index] = (max(entry.arrival[0], need[0] - 4 * self.timing.core), need[1])
                if not self.queue:
                    self.queue_empty_since = self.removals[entry.index]
                return entry
            if entry.arrival[0] > need[1] + MARGIN:
                return None
            raise CaseError(f"descriptor {entry.index} arrives as the walker needs it")
        if self.paused:
            raise CaseError("the walker needs a descriptor queued behind a held tile word")
        return None

    def walk_line(self, strobe, line):
        timing = self.timing
        configuration = self.field.configuration
        start = timing.line_start(strobe)
        vertical = (configuration.v_offset + 16 * line) % 512
        walk = Walk(strobe, line, vertical >> 4, vertical & 15, (start[0], timing.line_end(strobe)[1]))
        self.walk = walk
        try:
            self.walk_entries(walk, configuration, start)
        finally:
            self.walking = False
        self.statistics["lines_drawn"] += 1

    def walk_entries(self, walk, configuration, start):
        timing = self.timing
        strobe = walk.strobe
        if not self.settle(start, strict=True):
            return
        self.walking = True
        current = None
        if self.discard_count == 0:
            current = self.take_entry(start)
            if current == "killed":
                return
        else:
            self.statistics["lines_late_by_discard"] += 1
        switches = [0]
        pixel = 0
        position = configuration.h_offset
        while True:
            if current is None:
                self.underrun(walk, pixel)
                return
            walk.entries += 1
            if current.end_of_line:
                walk.end_of_line_pixel = pixel
                self.walker_busy = timing.line_end(strobe)
                self.discard_clock = timing.walker(strobe, pixel)
                return
            # The first two entries of a list can be prefetched as soon as they arrive.
            if len(switches) >= 3:
                fetched = timing.walker(strobe, switches[-3])[0]
            else:
                fetched = current.arrival[0]
            advance_value = self.advances.fetch((fetched, timing.walker(strobe, pixel)[1]), current.tile,
                                                current.sequence)
            advance_value = tracked_advance(advance_value, configuration.tracking)
            walk.advances.append(advance_value)
            count = max(1, -(-(advance_value - position) // 16))
            walk.segments.append(Segment(pixel, min(count, WALK_PIXELS - pixel), current.tile,
                                         current.style, position))
            following = pixel + count
            position = position + 16 * count - advance_value
            if following >= LINE_PIXELS:
                self.finish_without_end_of_line(walk, following, switches)
                return
            prefetch = switches[-2] if len(switches) >= 2 else 0
            need = (timing.walker(strobe, prefetch)[0] if len(switches) >= 2 else start[0],
                    timing.walker(strobe, following)[1])
            current = self.take_entry(need)
            if current == "killed":
                return
            pixel = following
            switches.append(pixel)

    def finish_without_end_of_line(self, walk, following, switches):
        timing = self.timing
        strobe = walk.strobe
        if following < WALK_PIXELS:
            # The glyph ends on a flush slot, where the walker switches once more.
            prefetch = switches[-2] if len(switches) >= 2 else 0
            need = (timing.walker(strobe, prefetch)[0], timing.walker(strobe, following)[1])
            entry = self.take_entry(need)
            if entry == "killed":
                return
            if entry is None:
                raise CaseError(f"line period {strobe} needs its next descriptor on a flush slot")
            walk.entries += 1
            if entry.end_of_line:
                walk.end_of_line_pixel = following
                self.walker_busy = timing.line_end(strobe)
                return
            walk.next_tile = entry.tile
        elif self.queue:
            walk.next_tile = None if self.queue[0].end_of_line else self.queue[0].tile
        walk.past_line_end = True
        self.discard_count += 1
        self.walker_busy = timing.line_end(strobe)
        self.discard_clock = timing.line_end(strobe)
        self.statistics["lines_past_end"] += 1

    def underrun(self, walk, pixel):
        timing = self.timing
        strobe = walk.strobe
        walk.underrun_pixel = pixel
        when = timing.walker(strobe, pixel) if pixel else timing.line_start(strobe)
        self.status.add(when, "underrun")
        self.discard_count += 1
        self.discard_clock = when
        self.walker_busy = (when[0], timing.line_end(strobe)[1])
        self.statistics["underrun_lines"] += 1


# ------------------------------------------------------------------------------
# Tracking revision
# ------------------------------------------------------------------------------

MAXIMUM_ADVANCE = 511


# Whole pixels of tracking on a table advance, held within 9 bits and one pixel a glyph
def tracked_advance(advance, tracking):
    return min(max(advance + 16 * tracking, MINIMUM_ADVANCE), MAXIMUM_ADVANCE)


class TrackingRegisterFile(RegisterFile):
    FIELD_MASKS = {**RegisterFile.FIELD_MASKS, TRACKING: 0xF}
    RESET_VALUES = {**RegisterFile.RESET_VALUES, TRACKING: 0}
    SHADOWED = RegisterFile.SHADOWED | {TRACKING}

    def configuration(self):
        field_value = self.values[TRACKING]
        return replace(super().configuration(), tracking=field_value - 16 if field_value & 8 else field_value)


class TrackingModel(TxcModel):
    REGISTER_FILE = TrackingRegisterFile


# ------------------------------------------------------------------------------
# File formats
# ------------------------------------------------------------------------------

GENERATED_HEADER = "// Generated by model/make_cases.py; do not edit"


def read_stimulus(path):
    commands = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                commands.append(Command.decode(int(text, 16)))
    return commands


def read_expect(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def compare_expect(expected, actual):
    differences = []
    for index in range(max(len(expected), len(actual))):
        first = expected[index] if index < len(expected) else None
        second = actual[index] if index < len(actual) else None
        if first != second:
            differences.append((index, first, second))
            if len(differences) >= 8:
                break
    return differences
