#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_cases.py
# Generates the TXC bench cases from the reference model
# ------------------------------------------------------------------------------

from __future__ import annotations

import argparse
import sys
import time
from collections import Counter
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from txc_model import (  # noqa: E402
    ACTIVE_LINES, AXI, CONTROL, CORE, FIELD_COUNT, GENERATED_HEADER, H_OFFSET, ID, ID_VALUE, LAGGING,
    LINE_CYCLES, LINE_CYCLES_MAX, LINE_PIXELS, NOT_CHECKED, NOT_OUTPUT, OUTPUT, PIXEL,
    RATED_CORE_PS, RATED_PIXEL_PS, STATUS, STATUS_RUNNING, STATUS_SYNCED, STATUS_UNDERRUN,
    STYLE_COLOR, TRACKING, V_OFFSET, RegisterFile, TxcModel, advance_word, axi_read, axi_write,
    clocks, descriptor_word, end, end_of_line_word, figure, idle, load, mask, mix, reset, tile_data_words,
    tile_header, video, wait,
)

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"


# ------------------------------------------------------------------------------
# Synthetic font
# ------------------------------------------------------------------------------

SUPERSAMPLE = 4


# Supersampled vector shapes to 4-bit coverage
def rasterize(primitives, ink_columns, ink_rows=(2, 27)):
    rows, columns = np.mgrid[0:32 * SUPERSAMPLE, 0:24 * SUPERSAMPLE]
    y = (rows + 0.5) / SUPERSAMPLE
    x = (columns + 0.5) / SUPERSAMPLE
    inside = np.zeros_like(x, dtype=bool)
    for kind, *values in primitives:
        if kind == "stroke":
            x0, y0, x1, y1, width = values
            dx, dy = x1 - x0, y1 - y0
            length = dx * dx + dy * dy
            fraction = np.clip(((x - x0) * dx + (y - y0) * dy) / length, 0, 1) if length else 0
            distance = np.hypot(x - (x0 + fraction * dx), y - (y0 + fraction * dy))
            inside |= distance <= width / 2
        elif kind == "disc":
            cx, cy, radius = values
            inside |= np.hypot(x - cx, y - cy) <= radius
        elif kind == "box":
            x0, y0, x1, y1 = values
            inside |= (x >= x0) & (x < x1) & (y >= y0) & (y < y1)
        elif kind in ("ring", "arc"):
            cx, cy, rx, ry, width = values[:5]
            radius = np.hypot((x - cx) / rx, (y - cy) / ry)
            band = np.abs(radius - 1) * min(rx, ry) <= width / 2
            if kind == "arc":
                first, last = values[5:]
                angle = np.degrees(np.arctan2(y - cy, x - cx)) % 360
                band &= ((angle - first) % 360) <= ((last - first) % 360)
            inside |= band
    hits = inside.reshape(32, SUPERSAMPLE, 24, SUPERSAMPLE).sum(axis=(1, 3))
    samples = (hits * 15 + 8) // 16
    keep = np.zeros((32, 24), dtype=bool)
    keep[ink_rows[0]:ink_rows[1] + 1, ink_columns[0]:ink_columns[1] + 1] = True
    return np.where(keep, samples, 0).astype(np.int64)


# Shapes on a 24 x 32 grid: baseline at y = 24, x-height 12, cap height 6.
SHAPES = {
    " ": [],
    ".": [("disc", 2.5, 22.6, 1.45)],
    ",": [("disc", 2.5, 22.2, 1.4), ("stroke", 3.0, 22.4, 1.8, 26.6, 1.2)],
    "i": [("stroke", 3.0, 12.8, 3.0, 23.6, 2.0), ("disc", 3.0, 8.6, 1.3)],
    "l": [("stroke", 3.2, 5.6, 3.2, 23.6, 2.0)],
    "|": [("stroke", 1.95, 3.5, 1.95, 27.5, 1.7)],
    "I": [("stroke", 4.0, 6.5, 4.0, 23.5, 2.4), ("box", 1.2, 6.0, 6.8, 7.4), ("box", 1.2, 22.6, 6.8, 24.0)],
    "t": [("stroke", 4.5, 8.0, 4.5, 22.5, 2.1), ("stroke", 1.3, 12.6, 8.6, 12.6, 1.6),
          ("stroke", 4.5, 22.6, 7.8, 23.4, 1.7)],
    "n": [("stroke", 2.8, 12.4, 2.8, 23.6, 2.2), ("arc", 6.8, 16.6, 4.0, 4.0, 2.2, 180, 360),
          ("stroke", 10.8, 16.6, 10.8, 23.6, 2.2)],
    "h": [("stroke", 2.8, 5.4, 2.8, 23.6, 2.2), ("arc", 6.8, 16.6, 4.0, 4.0, 2.2, 180, 360),
          ("stroke", 10.8, 16.6, 10.8, 23.6, 2.2)],
    "r": [("stroke", 2.8, 12.4, 2.8, 23.6, 2.2), ("arc", 7.0, 16.8, 4.2, 4.2, 2.0, 200, 300)],
    "o": [("ring", 6.6, 18.1, 4.6, 5.6, 2.1)],
    "e": [("arc", 6.3, 18.1, 4.4, 5.6, 2.0, 30, 345), ("stroke", 2.0, 17.8, 10.6, 17.8, 1.6)],
    "a": [("ring", 5.8, 20.0, 3.6, 3.6, 1.9), ("stroke", 9.4, 15.0, 9.4, 23.6, 2.0),
          ("arc", 5.8, 15.4, 3.6, 3.0, 1.8, 190, 360)],
    "d": [("ring", 5.8, 18.6, 3.8, 5.0, 2.0), ("stroke", 9.8, 5.4, 9.8, 23.6, 2.2)],
    "m": [("stroke", 2.8, 12.4, 2.8, 23.6, 2.2), ("arc", 6.4, 16.4, 3.6, 4.0, 2.2, 180, 360),
          ("stroke", 10.0, 16.4, 10.0, 23.6, 2.2), ("arc", 13.6, 16.4, 3.6, 4.0, 2.2, 180, 360),
          ("stroke", 17.2, 16.4, 17.2, 23.6, 2.2)],
    "x": [("stroke", 2.0, 12.6, 10.0, 23.4, 2.0), ("stroke", 10.0, 12.6, 2.0, 23.4, 2.0)],
    "v": [("stroke", 1.8, 12.6, 6.2, 23.4, 2.0), ("stroke", 6.2, 23.4, 10.6, 12.6, 2.0)],
    "-": [("box", 1.4, 16.8, 7.6, 18.8)],
    "A": [("stroke", 2.0, 23.6, 8.0, 6.2, 2.3), ("stroke", 8.0, 6.2, 14.0, 23.6, 2.3),
          ("stroke", 4.6, 17.5, 11.4, 17.5, 1.8)],
    "E": [("stroke", 3.0, 6.4, 3.0, 23.6, 2.4), ("box", 2.0, 5.8, 12.0, 7.6), ("box", 2.0, 14.2, 10.6, 16.0),
          ("box", 2.0, 22.4, 12.0, 24.2)],
    "H": [("stroke", 3.0, 6.4, 3.0, 23.6, 2.4), ("stroke", 13.4, 6.4, 13.4, 23.6, 2.4),
          ("stroke", 3.0, 15.0, 13.4, 15.0, 2.2)],
    "L": [("stroke", 3.0, 6.4, 3.0, 23.6, 2.4), ("box", 2.0, 22.4, 11.0, 24.2)],
    "M": [("stroke", 3.0, 6.4, 3.0, 23.6, 2.4), ("stroke", 3.0, 6.4, 11.0, 20.0, 2.2),
          ("stroke", 11.0, 20.0, 19.0, 6.4, 2.2), ("stroke", 19.0, 6.4, 19.0, 23.6, 2.4)],
    "O": [("ring", 8.5, 15.0, 6.6, 8.8, 2.3)],
    "T": [("box", 1.2, 5.8, 13.2, 7.8), ("stroke", 7.2, 6.4, 7.2, 23.6, 2.4)],
    "V": [("stroke", 1.8, 6.2, 7.8, 23.6, 2.3), ("stroke", 7.8, 23.6, 13.8, 6.2, 2.3)],
    "W": [("stroke", 1.8, 6.4, 6.5, 23.6, 2.2), ("stroke", 6.5, 23.6, 11.5, 9.0, 2.2),
          ("stroke", 11.5, 9.0, 16.5, 23.6, 2.2), ("stroke", 16.5, 23.6, 21.2, 6.4, 2.2)],
    "#": [("box", 1.0, 2.0, 23.0, 6.0), ("box", 1.0, 10.0, 23.0, 14.0), ("box", 1.0, 18.0, 23.0, 22.0),
          ("box", 1.0, 24.0, 23.0, 28.0), ("stroke", 2.0, 2.5, 21.5, 27.5, 2.6)],
    "%": [("ring", 11.5, 15.0, 9.0, 11.0, 3.0), ("stroke", 3.0, 26.0, 20.0, 4.0, 2.4)],
    "&": [("ring", 6.6, 18.1, 4.6, 5.6, 2.1), ("stroke", 1.6, 26.0, 11.6, 10.0, 1.8)],
    "^": [("stroke", 1.6, 23.6, 4.0, 11.0, 1.8), ("stroke", 4.0, 11.0, 6.4, 23.6, 1.8)],
    "hair": [("stroke", 1.5, 3.5, 1.5, 27.5, 1.0), ("stroke", 2.5, 10.0, 2.5, 21.0, 1.0)],
    "zero": [("stroke", 3.0, 12.0, 6.0, 18.0, 1.6), ("stroke", 6.0, 18.0, 3.0, 24.0, 1.6)],
}

# The probe glyph fills its tile to every border, so that any sample read from the
# wrong row, column or tile shows in the output.
PROBE = [("box", 0.0, 0.0, 24.0, 2.0), ("box", 0.0, 30.0, 24.0, 32.0), ("box", 0.0, 0.0, 1.5, 32.0),
         ("box", 22.5, 0.0, 24.0, 32.0), ("stroke", 0.0, 0.0, 24.0, 32.0, 2.5),
         ("stroke", 24.0, 0.0, 0.0, 32.0, 1.5)]

# Tile, character and advance in 1/16 pixel
FONT_TABLE = [
    (0,  "@",    384),
    (1,  " ",    100),
    (2,  ".",     80),
    (3,  "i",     96),
    (4,  "l",    104),
    (5,  "|",     64),
    (6,  "I",    128),
    (7,  "t",    160),
    (8,  "n",    212),
    (9,  "o",    216),
    (10, "e",    204),
    (11, "a",    200),
    (12, "m",    332),
    (13, "H",    264),
    (14, "E",    228),
    (15, "T",    232),
    (16, "A",    256),
    (17, "W",    372),
    (18, "x",    192),
    (19, "v",    200),
    (20, "O",    272),
    (21, "-",    144),
    (22, ",",     80),
    (23, "L",    208),
    (24, "V",    256),
    (25, "r",    144),
    (26, "h",    212),
    (27, "d",    216),
    (28, "hair",  16),
    (29, "#",    384),
    (30, "zero",   0),
    (31, "M",    352),
]

TILE_OF = {character: tile for tile, character, _ in FONT_TABLE}
ADVANCE_OF = {tile: advance for tile, _, advance in FONT_TABLE}


def glyph_samples(character):
    if character == "@":
        return rasterize(PROBE, (0, 23), (0, 31))
    if character in ("hair", "zero"):
        return rasterize(SHAPES[character], (1, 6))
    advance = ADVANCE_OF[TILE_OF[character]]
    return rasterize(SHAPES[character], (1, min(22, max(1, advance // 16 - 2))))


# Shapes that overwrite tiles in use
def replacement_samples(character):
    if character == "o":
        return rasterize(SHAPES["&"], (1, 11))
    if character == "#":
        return rasterize(SHAPES["%"], (1, 22))
    if character == "n":
        return rasterize(SHAPES["^"], (1, 11))
    raise KeyError(character)


FONT = {tile: glyph_samples(character) for tile, character, _ in FONT_TABLE}


# ------------------------------------------------------------------------------
# Text layout
# ------------------------------------------------------------------------------

def effective(advance):
    return max(advance, 16)


def tiles_of(text):
    return [TILE_OF[character] for character in text]


def row_list(text, styles, h_offset=0, spare=0, width=LINE_PIXELS, advances=None):
    advances = advances or ADVANCE_OF
    tiles = tiles_of(text)
    glyphs = []
    covered = -h_offset
    index = 0
    while covered < 16 * width:
        tile = tiles[index % len(tiles)]
        glyphs.append((tile, styles(index) if callable(styles) else styles))
        covered += effective(advances[tile])
        index += 1
    for extra in range(spare):
        tile = tiles[(index + extra) % len(tiles)]
        glyphs.append((tile, styles(index + extra) if callable(styles) else styles))
    return glyphs


# Crawl list and H_OFFSET at a position
def crawl_list(text, position, styles, spare=0, advances=None):
    advances = advances or ADVANCE_OF
    tiles = tiles_of(text)
    index = 0
    while position >= effective(advances[tiles[index % len(tiles)]]):
        position -= effective(advances[tiles[index % len(tiles)]])
        index += 1
    glyphs = []
    covered = -position
    while covered < 16 * LINE_PIXELS or spare:
        if covered >= 16 * LINE_PIXELS:
            spare -= 1
        tile = tiles[index % len(tiles)]
        glyphs.append((tile, styles(index) if callable(styles) else styles))
        covered += effective(advances[tile])
        index += 1
    return glyphs, position


# ------------------------------------------------------------------------------
# Colors
# ------------------------------------------------------------------------------

def color(alpha, luma, blue, red):
    return (alpha << 24) | (luma << 16) | (blue << 8) | red


# Style s, layer l (face, edge, outline, shadow) at index 4 s + l
PALETTE = [
    color(255, 235, 128, 128), color(255, 60, 128, 128), color(220, 16, 128, 128), color(140, 0, 128, 128),
    color(255, 210, 16, 146), color(240, 81, 90, 240), color(200, 30, 150, 110), color(120, 16, 128, 128),
    color(255, 170, 166, 16), color(230, 41, 240, 110), color(180, 100, 60, 200), color(100, 5, 200, 60),
    color(240, 81, 90, 240), color(255, 235, 128, 128), color(160, 145, 54, 34), color(255, 16, 0, 255),
]

SECOND_PALETTE = [
    color(200, 180, 100, 160), color(255, 20, 128, 128), color(255, 128, 200, 40), color(180, 60, 100, 150),
    color(255, 235, 0, 255), color(128, 16, 255, 0), color(90, 200, 128, 128), color(255, 255, 128, 128),
    color(255, 40, 240, 110), color(200, 16, 16, 16), color(255, 120, 90, 90), color(60, 235, 128, 128),
    color(255, 16, 128, 128), color(255, 128, 128, 128), color(255, 255, 255, 255), color(255, 0, 0, 0),
]


def control_word(key_enable=True, shadow_dx=0, shadow_dy=0):
    return int(key_enable) | (shadow_dx << 4) | (shadow_dy << 8)


# ------------------------------------------------------------------------------
# Case builder
# ------------------------------------------------------------------------------

class Case:
    """Commands grouped by the line period and offset at which they start."""

    def __init__(self, name, per_field, strobes, period=2200, pixel_ps=None, core_ps=None):
        self.name = name
        self.period = period
        self.per_field = per_field
        self.strobes = strobes
        self.pixel_ps = pixel_ps
        self.core_ps = core_ps
        self.groups = {}
        self.order = 0
        self.group = None
        self.at(-1, 0)
        self.checks = []

    def at(self, strobe, offset):
        key = (strobe, offset)
        if key not in self.groups:
            self.groups[key] = (self.order, [])
            self.order += 1
        self.group = self.groups[key][1]
        return self

    def add(self, command):
        self.group.append(command)
        return self

    # Registers
    def write(self, address, value, strobes=0xF):
        return self.add(axi_write(address, value, strobes))

    def read(self, address, expected=None):
        command = axi_read(address, 0)
        self.add(command)
        if expected is not None:
            self.checks.append((command, expected))
        return self

    def mask(self, value):
        return self.add(mask(value))

    # Byte-lane writes from current to target, each read back. Lanes left out carry the inverse of the register.
    def write_lanes(self, address, current, target, strobes=(0x1, 0x2, 0x4, 0x8)):
        field_mask = RegisterFile.FIELD_MASKS.get(address, 0xFFFF_FFFF)
        for selected in strobes:
            lanes = RegisterFile.lanes(selected)
            data = (target & lanes) | (~current & ~lanes & 0xFFFF_FFFF)
            current = ((current & ~lanes) | (target & lanes)) & field_mask
            self.write(address, data, selected).read(address, current)
        return current

    def configure(self, control=None, active_lines=None, h_offset=None, v_offset=None, colors=None):
        for address, value in ((CONTROL, control), (ACTIVE_LINES, active_lines),
                               (H_OFFSET, h_offset), (V_OFFSET, v_offset)):
            if value is not None:
                self.write(address, value)
        if colors is not None:
            for index, value in enumerate(colors):
                self.write(STYLE_COLOR + 4 * index, value)
        return self

    # Load stream
    def load(self, word):
        return self.add(load(word))

    def tile(self, number, samples=None, marked=False):
        samples = FONT[number] if samples is None else samples
        self.load(tile_header(number, marked))
        for word in tile_data_words(samples):
            self.load(word)
        return self

    def advance(self, number, value=None, marked=False):
        return self.load(advance_word(number, ADVANCE_OF[number] if value is None else value, marked))

    def font(self, characters):
        for character in characters:
            self.tile(TILE_OF[character])
        for character in characters:
            self.advance(TILE_OF[character])
        return self

    def glyphs(self, glyphs, field_mark=False, end_style=0, end_tile=0):
        for index, (tile, style) in enumerate(glyphs):
            self.load(descriptor_word(tile, style, field_mark and index == 0))
        self.load(end_of_line_word(field_mark and not glyphs, end_style, end_tile))
        return self

    # Control
    def idle(self, cycles):
        return self.add(idle(cycles))

    def reset(self, domains, length_ns, delay_ps=0):
        return self.add(reset(domains, length_ns, delay_ps))

    def figure(self):
        return self.add(figure(0))

    def commands(self):
        commands = [video(self.period, self.per_field, self.strobes)]
        if self.pixel_ps or self.core_ps:
            commands.append(clocks(self.pixel_ps or 0, self.core_ps or 0))
        for (strobe, offset), (_, group) in sorted(self.groups.items(), key=lambda item: (item[0], item[1][0])):
            if not group:
                continue
            if strobe >= 0:
                commands.append(wait(strobe, offset))
            commands.extend(group)
        commands.append(end())
        return commands


# ------------------------------------------------------------------------------
# Scene building
# ------------------------------------------------------------------------------

FIRST_TEXT = "HOT VALE TO THE HOTEL - "
CRAWL_TEXT = "WHOLE VALE HOTEL - LATE TIME AT THE MILL, the tide rolled in. "


# One style per word, in turn
def word_styles(text, pattern=(0, 1, 2, 3)):
    styles = []
    word = 0
    for index, character in enumerate(text):
        if character == " " and index and text[index - 1] != " ":
            word += 1
        styles.append(pattern[word % len(pattern)])
    return lambda index: styles[index % len(styles)]


def distinct(*texts):
    seen = []
    for text in texts:
        for character in text:
            if character not in seen:
                seen.append(character)
    return "".join(seen)


def line_strobe(field_index, line, per_field):
    return field_index * per_field + line


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def crawl_case(name, per_field, active_lines, fields, pixel_ps=None):
    """Sustained crawl and roll with every layer on, lists one line ahead and AXI traffic in lines."""
    case = Case(name, per_field, per_field * fields, pixel_ps=pixel_ps)
    texts = [FIRST_TEXT if field_index == 0 else CRAWL_TEXT for field_index in range(fields)]
    positions = [16 * 37 + 5 + field_index * (16 * 41 + 9) for field_index in range(fields)]
    v_offsets = [9 * 16 + 5 + field_index * 23 for field_index in range(fields)]
    shadows = [(2, 1), (1, 2), (2, 2), (0, 1)]
    early_characters = distinct(FIRST_TEXT)
    late_characters = [c for c in distinct(CRAWL_TEXT) if c not in early_characters]

    plans = [crawl_list(texts[index], positions[index], word_styles(texts[index])) for index in range(fields)]

    # Before the first strobe
    dx, dy = shadows[0]
    case.configure(control_word(True, dx, dy), active_lines, plans[0][1], v_offsets[0], PALETTE)
    case.font(early_characters)

    # Lists one line ahead, in the line before
    for field_index in range(fields):
        glyphs, _ = plans[field_index]
        for line in range(active_lines + 2):
            strobe = line_strobe(field_index, line, per_field)
            case.at(-1, 0) if strobe == 0 else case.at(strobe - 1, 1150)
            case.glyphs(glyphs, line == 0)

    # Glyphs that reach the screen in later fields, loaded in lines of the first
    per_line = -(-len(late_characters) // (per_field - 1))
    for index, character in enumerate(late_characters):
        case.at(index // per_line, 800)
        case.tile(TILE_OF[character]).advance(TILE_OF[character])

    # Register traffic during lines
    for strobe in range(case.strobes):
        field_index, line = divmod(strobe, per_field)
        case.at(strobe, 600)
        case.read(STATUS).read(FIELD_COUNT).read(LINE_CYCLES)
        if line == 2 and field_index + 1 < fields:
            dx, dy = shadows[(field_index + 1) % len(shadows)]
            case.write(H_OFFSET, plans[field_index + 1][1]).write(V_OFFSET, v_offsets[field_index + 1])
            case.write(CONTROL, control_word(True, dx, dy))
            case.read(H_OFFSET, plans[field_index + 1][1]).read(V_OFFSET, v_offsets[field_index + 1])
        if line == 3 and field_index + 1 < fields:
            palette = SECOND_PALETTE if field_index % 2 == 0 else PALETTE
            for index in (0, 1, 5, 10, 15):
                case.write(STYLE_COLOR + 4 * index, palette[index])
    case.at(case.strobes - 1, 1500).figure()

    def summary(result, measured):
        assert measured["drawn_fields"] == fields
        assert measured["keyed_lines"] == fields * active_lines
        assert measured["underrun_lines"] == 0
        return (f"{measured['keyed_lines']} keyed lines over {fields} fields, "
                f"{measured['mean_entries']:.0f} descriptors a line, "
                f"{measured['keyed_pixels']} keyed pixels, {measured['reads']} AXI reads")

    return case, summary


def workload():
    return crawl_case("workload", per_field=7, active_lines=5, fields=2)


def backpressure():
    return crawl_case("backpressure", per_field=4, active_lines=2, fields=2, pixel_ps=20000)


def narrow():
    """Advances of 1 to 10 pixels, spaces and full stops, and narrow glyphs between probe glyphs."""
    case = Case("narrow", per_field=6, strobes=6)
    hair, bar, small_i, capital_i, small_t, wide = (TILE_OF[c] for c in ("hair", "|", "i", "I", "t", "W"))
    stop, space, probe, small_l = TILE_OF["."], TILE_OF[" "], TILE_OF["@"], TILE_OF["l"]
    h_offset = 16 * 7 + 5

    def fill(pattern, start_with=None, width=LINE_PIXELS):
        glyphs = [] if start_with is None else [start_with]
        covered = -h_offset + sum(max(ADVANCE_OF[tile], 16) for tile, _ in glyphs)
        index = 0
        while covered < 16 * width:
            tile, style = pattern[index % len(pattern)]
            glyphs.append((tile, style))
            covered += max(ADVANCE_OF[tile], 16)
            index += 1
        return glyphs

    ladder = ([(hair, 1)] * 8 + [(bar, 2)] * 6 + [(small_i, 3)] * 5 + [(capital_i, 0)] * 4
              + [(small_t, 1)] * 4 + [(wide, 2)] * 3)
    stops = [(stop, 0), (space, 1), (stop, 2), (space, 3)]
    probes = [(probe, 3), (small_i, 0), (probe, 1), (bar, 2), (probe, 0), (stop, 3), (probe, 2),
              (capital_i, 1), (probe, 3), (small_t, 0), (probe, 1), (hair, 2)]
    mixed = [(stop, 0), (small_i, 1), (small_l, 2), (bar, 3), (stop, 1), (small_i, 2), (wide, 0),
             (wide, 3), (hair, 1), (hair, 2), (small_l, 0), (wide, 1)]
    runs = ([(wide, 0)] + [(hair, 1)] * 20 + [(bar, 2)] + [(hair, 3)] * 15 + [(capital_i, 0)] + [(hair, 2)] * 10
            + [(wide, 1), (wide, 3)] * 3)

    lists = [
        fill(ladder, (wide, 0)),
        fill(stops, (wide, 1), width=1800),
        fill(probes, (wide, 2)),
        fill(mixed),
        fill(runs),
        fill(stops[::-1], (wide, 3)),
    ]

    # Before the first strobe
    case.configure(control_word(True, 1, 1), 4, h_offset, 18 * 16 + 7, PALETTE)
    case.font(["hair", "|", "i", "I", "t", "W"])
    case.glyphs(lists[0], field_mark=True)

    case.at(0, 1200).font([".", " "]).glyphs(lists[1], end_style=3, end_tile=stop)
    case.at(1, 1350).font(["@", "l"]).glyphs(lists[2])
    case.at(2, 1000).glyphs(lists[3], end_style=2, end_tile=31)
    case.at(3, 900).glyphs(lists[4])
    case.at(4, 1600).glyphs(lists[5], end_style=1, end_tile=probe)
    case.at(5, 1500).read(STATUS, STATUS_SYNCED | STATUS_RUNNING).figure()

    def summary(result, measured):
        advances = {value // 16 for value in measured["advances"]}
        assert {1, 4, 6, 8, 10} <= advances, advances
        assert measured["underrun_lines"] == 0
        assert result.lines[1].walk.end_of_line_pixel is not None
        return (f"advances used {sorted(advances)} px, up to {measured['max_entries']} descriptors a line, "
                f"{measured['keyed_pixels']} keyed pixels")

    return case, summary


def roll():
    """Two stacked text rows rolling through all 16 vertical phases, one phase a field."""
    per_field, active_lines, fields = 3, 1, 16
    case = Case("roll", per_field, per_field * fields)
    first_row = "MOTEL AT THE HOTEL @ "
    second_row = "VIOLET HAIL @ modern animation, extra hot. "
    first_styles = word_styles(first_row, (1, 3))
    second_styles = word_styles(second_row, (2, 0))
    positions = [384 + 17 * field_index for field_index in range(fields)]
    h_offsets = [(37 * field_index) % 200 for field_index in range(fields)]
    # The shadow at its largest offset reads a line above the field, so every other field
    # keeps SHADOW_DY at 0 to show the shadow's style rule; a field value of 3 acts as 2.
    controls = [control_word(True, 3 if field_index % 4 == 3 else 2, 0 if field_index % 2 else 2)
                for field_index in range(fields)]

    def line_list(field_index, line):
        position = positions[field_index] + 16 * line
        if position < 512:
            return row_list(first_row, first_styles, h_offsets[field_index])
        return row_list(second_row, second_styles, h_offsets[field_index])

    # Before the first strobe
    case.configure(controls[0], active_lines, h_offsets[0], positions[0] % 512, PALETTE)
    case.font(distinct(first_row))

    # Lists one line ahead
    for field_index in range(fields):
        for line in range(active_lines + 2):
            strobe = line_strobe(field_index, line, per_field)
            case.at(-1, 0) if strobe == 0 else case.at(strobe - 1, 1100)
            case.glyphs(line_list(field_index, line), line == 0)

    # Second row glyphs, loaded two a line while the first row is on screen
    late = [c for c in distinct(second_row) if c not in first_row]
    for index, character in enumerate(late):
        case.at(index // 2, 800).tile(TILE_OF[character]).advance(TILE_OF[character])

    # Next field's offsets in the middle of each field
    for field_index in range(1, fields):
        case.at(line_strobe(field_index - 1, 1, per_field), 700)
        case.write(V_OFFSET, positions[field_index] % 512).write(H_OFFSET, h_offsets[field_index])
        case.write(CONTROL, controls[field_index])
        case.read(FIELD_COUNT, field_index)
    case.at(case.strobes - 1, 1500).figure()

    def summary(result, measured):
        assert measured["phases"] == set(range(16)), measured["phases"]
        assert 31 in measured["rows"] and TILE_OF["M"] == 31
        assert measured["shadow_pixels"] > 0

        # Keyed pixels of an output line whose style source, two lines further on, is in the other row
        across = 0
        for field_index in range(fields):
            output = result.lines[line_strobe(field_index, 2, per_field)]
            first_row = positions[field_index] // 512
            last_row = (positions[field_index] + 32) // 512
            if first_row != last_row and output.words is not None:
                across += int(np.count_nonzero(output.words >> 20))
        assert across > 0
        tile_31 = sum(1 for line in result.lines if line.walk
                      for segment in line.walk.segments if segment.tile == 31 and segment.first_pixel < LINE_PIXELS)
        return (f"vertical phases {len(measured['phases'])}, rows {min(measured['rows'])}..{max(measured['rows'])}, "
                f"row 31 read by {measured['row_31_lines']} lines, tile 31 drawn {tile_31} times, "
                f"{across} keyed pixels styled from the next text row, "
                f"{measured['shadow_pixels']} shadow pixels")

    return case, summary


# Period spreading strobe phases over clk_core
def best_period(per_field, strobes):
    best = None
    for period in range(2180, 2400):
        phases = sorted((k * period * RATED_PIXEL_PS) % RATED_CORE_PS for k in range(strobes))
        gaps = [b - a for a, b in zip(phases, phases[1:])] + [RATED_CORE_PS - phases[-1] + phases[0]]
        fields = sorted((k * period * RATED_PIXEL_PS) % (2 * RATED_CORE_PS) for k in range(0, strobes, per_field))
        field_gaps = [b - a for a, b in zip(fields, fields[1:])] + [2 * RATED_CORE_PS - fields[-1] + fields[0]]
        score = (min(gaps), min(field_gaps))
        if best is None or score > best[0]:
            best = (score, period)
    return best[1]


def strobes():
    """Short fields at many clk_pix to clk_core phases of the line and field strobes."""
    per_field, active_lines, fields = 4, 2, 4
    period = best_period(per_field, per_field * fields)
    case = Case("strobes", per_field, per_field * fields, period=period)
    styles = word_styles(FIRST_TEXT)
    v_offsets = [10 * 16 + 9, 13 * 16 + 2, 8 * 16 + 15, 16 * 16 + 6]
    plans = [crawl_list(FIRST_TEXT, 500 + 211 * index, styles) for index in range(fields)]

    case.configure(control_word(True, 2, 1), active_lines, plans[0][1], v_offsets[0], PALETTE)
    case.font(distinct(FIRST_TEXT))
    for field_index in range(fields):
        for line in range(active_lines + 2):
            strobe = line_strobe(field_index, line, per_field)
            case.at(-1, 0) if strobe == 0 else case.at(strobe - 1, 1100)
            case.glyphs(plans[field_index][0], line == 0)
    for field_index in range(fields):
        case.at(line_strobe(field_index, 1, per_field), 700)
        case.read(FIELD_COUNT, field_index + 1).read(STATUS, STATUS_SYNCED | STATUS_RUNNING)
        if field_index + 1 < fields:
            case.write(V_OFFSET, v_offsets[field_index + 1]).write(H_OFFSET, plans[field_index + 1][1])
    case.at(case.strobes - 1, 1500).figure()

    def summary(result, measured):
        phases = sorted({round((k * period * RATED_PIXEL_PS) % RATED_CORE_PS / 1000, 1)
                         for k in range(case.strobes)})
        assert measured["keyed_lines"] == fields * active_lines
        return (f"period {period}, {case.strobes} strobes at {len(phases)} clk_core phases "
                f"(0..{max(phases)} ns), {fields} field strobes, {measured['keyed_lines']} keyed lines")

    return case, summary


def long_lines():
    """A line of 8 pixel glyphs, a spare glyph past pixel 1919, underruns, a late list and a long discard."""
    per_field, active_lines, fields = 10, 8, 5
    case = Case("long_lines", per_field, per_field * (fields + 3))
    text = FIRST_TEXT
    styles = word_styles(text)
    h_offset = 56
    normal = row_list(text, styles, h_offset)
    capital_i = TILE_OF["I"]
    eights = row_list("I", lambda index: index % 4, h_offset, spare=1, advances={capital_i: 128})
    stopped = row_list(text, styles, h_offset)
    late = [(TILE_OF[c], index % 4) for index, c in enumerate("HOT VALE TO THE HOTEL - ")]

    case.configure(control_word(True, 2, 2), active_lines, h_offset, 9 * 16 + 11, PALETTE)
    case.font(distinct(text))
    case.glyphs(normal, field_mark=True)
    case.at(0, 800).font("I")
    case.at(0, 1100).glyphs(eights)
    case.at(1, 1100).glyphs(normal)

    # The font DMA stops in the middle of line 3's list and resumes in the middle of period 4
    case.at(2, 1100)
    for tile, style in stopped[:40]:
        case.add(load(descriptor_word(tile, style)))
    case.at(3, 1200).read(STATUS, STATUS_UNDERRUN | STATUS_SYNCED | STATUS_RUNNING)
    case.write(STATUS, STATUS_UNDERRUN).read(STATUS, STATUS_SYNCED | STATUS_RUNNING)
    case.at(4, 1000)
    for tile, style in stopped[40:]:
        case.add(load(descriptor_word(tile, style)))
    case.load(end_of_line_word())
    case.glyphs(normal)
    case.at(4, 1500).glyphs(normal)
    case.at(5, 700).read(STATUS, STATUS_UNDERRUN | STATUS_SYNCED | STATUS_RUNNING)
    case.write(STATUS, STATUS_UNDERRUN).read(STATUS, STATUS_SYNCED | STATUS_RUNNING)

    # Line 6's list of 24 glyphs arrives in its own line period, and line 7's right after it
    case.at(6, 300).glyphs(late).glyphs(normal)
    case.at(7, 700).read(STATUS, STATUS_UNDERRUN | STATUS_SYNCED | STATUS_RUNNING)
    case.write(STATUS, STATUS_UNDERRUN)
    case.at(7, 1100).glyphs(normal)
    case.at(8, 1100).glyphs(normal)
    case.at(9, 1500).read(STATUS, STATUS_SYNCED | STATUS_RUNNING).figure()

    # The font DMA then stops for 34 lines, so that 34 EOLs are owed. Eight of them arrive as empty
    # lists around the end of line 44, where that line adds its own, and the last 28 in a burst that
    # ends just in time for line 46, whose list follows at once.
    starved, first_burst, second_burst = 34, 8, 28
    recovered = per_field + starved + 2
    case.at(recovered - 2, 1951)
    for _ in range(first_burst):
        case.load(end_of_line_word())
    case.at(recovered - 1, 700).write(STATUS, STATUS_UNDERRUN)
    case.at(recovered - 1, 2163)
    for _ in range(second_burst):
        case.load(end_of_line_word())
    case.glyphs(normal)
    added = per_field * fields
    for strobe in range(recovered, added - 1):
        case.at(strobe, 1100).glyphs(normal)
    case.at(recovered + 1, 700).read(STATUS, STATUS_SYNCED | STATUS_RUNNING)
    case.at(added - 1, 1500).read(STATUS, STATUS_SYNCED | STATUS_RUNNING)
    case.glyphs(normal)

    # Tile rewrite after an underrun. Line 51's late list arrives in its own period with line 52's
    # list behind it, and line 52's first tile is rewritten in the rest of line 51. The walker
    # fetches nothing there, so no word may wait for the line end, and the LINE_CYCLES_MAX clear
    # behind the rewrite comes before line 51 ends.
    rewritten = TILE_OF["M"]
    short = [(rewritten, 1)] + late
    case.at(added, 800).font("M")
    case.at(added + 1, 300).glyphs(late).glyphs(short)
    case.at(added + 1, 1000).tile(rewritten, FONT[TILE_OF["W"]])
    case.write(LINE_CYCLES_MAX, 0).read(LINE_CYCLES_MAX, 0)
    case.at(added + 2, 700).read(LINE_CYCLES_MAX, 1935)
    case.read(STATUS, STATUS_UNDERRUN | STATUS_SYNCED | STATUS_RUNNING).write(STATUS, STATUS_UNDERRUN)

    # Resets after an underrun. Line 53 underruns and a core reset follows in its rest, then line 65
    # underruns and a pixel reset follows. An underrun flag kept through either reset would stop the
    # first line of the next field, which STATUS and that field's output show.
    # Each field's first list is sent in the period before the field. At depth 64 it fills the list
    # and holds the load stream until that field's first line, and an earlier start would hold it
    # past the bench's 100 us limit on one command.
    sixth = added + per_field
    case.at(added + 3, 300).glyphs(late)
    case.at(added + 3, 1200).reset(CORE, 80).read(STATUS, 0).read(FIELD_COUNT, 0)
    for character in distinct(text):
        case.advance(TILE_OF[character])
    case.at(sixth - 1, 300).glyphs(normal, field_mark=True)
    for line in range(1, 5):
        case.at(sixth + line - 1, 1100).glyphs(normal)
    case.at(sixth + 1, 700).read(STATUS, STATUS_SYNCED | STATUS_RUNNING)
    case.at(sixth + 5, 300).glyphs(late)
    case.at(sixth + 5, 700).read(STATUS, STATUS_UNDERRUN | STATUS_SYNCED | STATUS_RUNNING)
    case.write(STATUS, STATUS_UNDERRUN)
    case.at(sixth + 5, 1200).reset(PIXEL, 80)
    seventh = sixth + per_field
    case.at(seventh - 1, 300).glyphs(normal, field_mark=True)
    for line in range(1, per_field):
        case.at(seventh + line - 1, 1100).glyphs(normal)
    case.at(seventh + 1, 700).read(STATUS, STATUS_SYNCED | STATUS_RUNNING)
    case.at(case.strobes - 1, 1500).read(STATUS, STATUS_SYNCED | STATUS_RUNNING)

    def summary(result, measured):
        underruns = measured["underrun_pixels"]
        # The resets end the walks of lines 53 and 65, whose underruns count but leave no walk
        added_underruns = [(line, pixel) for line, pixel in underruns if line >= added]
        assert added_underruns == [(added + 1, 0)] and measured["underrun_lines"] == len(underruns) + 2
        assert measured["held_tile_words"] == 0 and measured["resets"] == 2
        for strobe in (sixth + 2, seventh + 2):
            assert (result.lines[strobe].words >> 20).any()
        underruns = underruns[:len(underruns) - len(added_underruns)]
        assert len(eights) + 1 > 240 and measured["max_entries"] > 240
        assert len(underruns) == 3 + starved + 2 and underruns[1][1] == 0 and underruns[2][1] == 0, underruns
        assert underruns[0][1] > 0 and all(pixel == 0 for _, pixel in underruns[3:])
        assert result.lines[recovered + 2].words is not None and (result.lines[recovered + 2].words >> 20).any()
        return (f"list of {len(eights) + 1} entries, {measured['max_entries']} drawn, underruns at "
                + ", ".join(f"line {line} pixel {pixel}" for line, pixel in underruns[:3])
                + f" and pixel 0 of lines {underruns[3][0]} to {underruns[-1][0]}, "
                + f"{measured['entries_discarded']} entries discarded, {measured['past_end']} lines past pixel 1919, "
                + f"then a tile rewrite after an underrun at pixel 0 of line {added + 1}, and a core and a pixel "
                + f"reset after underruns of lines {added + 3} and {sixth + 5}")

    return case, summary


def resets():
    """Each reset alone and together in mid-traffic, and a sweep of reset start offsets."""
    per_field, active_lines, fields = 3, 1, 16
    case = Case("resets", per_field, per_field * fields)
    text = FIRST_TEXT
    styles = word_styles(text)
    h_offset = 40
    glyphs = row_list(text + text, styles, h_offset, width=900)
    v_offset = 9 * 16 + 3
    configuration = dict(control=control_word(True, 1, 1), active_lines=active_lines, h_offset=h_offset,
                         v_offset=v_offset, colors=PALETTE)
    characters = distinct(text)

    def send_field(first_strobe, marked_advances=False, lines=active_lines + 2):
        if marked_advances:
            for character in characters:
                case.load(advance_word(TILE_OF[character], ADVANCE_OF[TILE_OF[character]], True))
        case.glyphs(glyphs, field_mark=True)
        for line in range(1, lines):
            case.at(first_strobe + line - 1, 1100).glyphs(glyphs)

    def reload_advances():
        for character in characters:
            case.advance(TILE_OF[character])

    case.configure(**configuration)
    case.font(characters)
    send_field(0)
    case.at(2, 700).read(STATUS, STATUS_SYNCED | STATUS_RUNNING).read(FIELD_COUNT, 1)
    case.at(2, 1100)
    send_field(3)

    # Core reset alone; the advance table then stays at one pixel for a field
    case.at(5, 900).reset(CORE, 80).load(descriptor_word(TILE_OF["H"], 1))
    case.read(STATUS, 0).read(FIELD_COUNT, 0).read(LINE_CYCLES, 0)
    case.at(5, 1000)
    send_field(6)
    case.at(6, 700).read(STATUS, STATUS_SYNCED | STATUS_RUNNING).read(FIELD_COUNT, 1)
    case.at(8, 1100)
    send_field(9, marked_advances=True, lines=2)

    # Pixel reset alone in the field's second line, with a load in the first cycle after it. The
    # rest of the field's lists is dropped until the next field mark.
    case.at(10, 900).reset(PIXEL, 80).glyphs(glyphs)
    send_field(12)
    case.at(10, 1400).mask(~STATUS_RUNNING & 0xFFFF_FFFF).read(STATUS, STATUS_SYNCED).mask(0xFFFF_FFFF)
    case.read(FIELD_COUNT)

    # AXI reset alone; the video keeps its shadowed configuration
    case.at(14, 900).reset(AXI, 150).read(ACTIVE_LINES, 0x21C).read(CONTROL, 0).read(STYLE_COLOR, 0)
    case.write(STATUS, 0x3).write(LINE_CYCLES_MAX, 0)
    case.configure(**configuration)
    case.read(STATUS, STATUS_SYNCED | STATUS_RUNNING).read(LINE_CYCLES_MAX, 0)
    case.at(14, 1600)
    send_field(15)

    # All three together at the longest minimum
    case.at(17, 900).reset(CORE | AXI | PIXEL, 150).read(STATUS, 0)
    case.configure(**configuration)
    reload_advances()
    send_field(18)

    # Sweep of start offsets across a FIFO transfer: each field's output line is hit once
    # in mid-traffic, then by the other domain's reset and by both together.
    delays = iter(range(0, 24 * 1700, 1700))
    case.at(20, 1100)
    send_field(21)
    for field_index in range(7, fields - 1):
        strobe = line_strobe(field_index, 2, per_field)
        first, second = (CORE, PIXEL) if field_index % 2 else (PIXEL, CORE)
        case.at(strobe, 900).reset(first, 80, next(delays))
        if first == CORE:
            case.read(STATUS, 0).read(FIELD_COUNT, 0)
        else:
            case.mask(~STATUS_RUNNING & 0xFFFF_FFFF).read(STATUS, 0).mask(0xFFFF_FFFF)
        case.at(strobe, 1050).reset(second, 80, next(delays))
        case.load(descriptor_word(TILE_OF["O"], 2))
        case.at(strobe, 1200).reset(CORE | PIXEL, 80, next(delays))
        case.read(FIELD_COUNT, 0)
        reload_advances()
        send_field(strobe + 1)
    case.at(case.strobes - 1, 1500).read(STATUS, STATUS_SYNCED | STATUS_RUNNING).read(FIELD_COUNT, 1)
    case.figure()

    def summary(result, measured):
        kinds = measured["kinds"]
        assert measured["resets"] == 28
        assert measured["keyed_lines_checked"] >= 5 and kinds[NOT_OUTPUT] >= 1
        return (f"{measured['resets']} resets, {kinds[NOT_CHECKED]} lines not checked, "
                f"{kinds[NOT_OUTPUT]} not output, {kinds[OUTPUT]} output of which "
                f"{measured['keyed_lines_checked']} keyed, {measured['drawn_fields']} fields drawn")

    return case, summary


# Upper tile row of the sweep line in the loads case, the line period of that line, and the
# cycles from the end of the line's read of a tile to the take of that row's word 0
SWEEP_ROW = 30
SWEEP_STROBE = 13
SWEEP_STEPS = range(-7, 3)

# A sweep tile's load that starts at a WAIT 60 clk_pix cycles before the walker pixel at which the
# sweep line's read of the tile ends has the tile's row 30 word 0 taken 15 clk_core cycles before
# that read ends, as measured on the RTL at rated clocks. The sweep line's blocks are 144 pixels,
# or 160.0 clk_core cycles, apart, so the offset is the same for every tile. IDLE cycles after the
# WAIT move the take to each step.
SWEEP_WAIT = 60
SWEEP_LEAD_CYCLES = 15


def loads():
    """Zero advance, loads in lines, a marked tile replacement and writes to the words being read."""
    per_field, active_lines = 6, 4
    case = Case("loads", per_field, 5 * per_field)
    block, ring, zero, small_n, capital_o = (TILE_OF[c] for c in ("#", "o", "zero", "n", "O"))
    h_offset = 24
    early = "HOT -#o"

    def text_list(text, shift=0):
        styles = word_styles(text, (shift % 4, (shift + 1) % 4, (shift + 2) % 4, (shift + 3) % 4))
        return row_list(text, styles, h_offset)

    zeros = [(TILE_OF["H"], 0)] + [(zero, 1)] * 12 + [(ring, 2), (block, 3), (TILE_OF[" "], 0)]
    lists = {
        0: text_list("HOT - o#o - TO THO HOT "),
        1: zeros * 10,
        2: text_list("HOT nO - OH no TO THO nOT ", 1),
        3: [(block, index % 4) for index in range(82)],
        4: text_list("#nO HOT #o# no # ", 2),
        5: [(ring, 3), (block, 0), (TILE_OF["-"], 1), (ring, 2)],
        6: text_list("HOT o - no TOO HOT # ", 1),
        7: text_list("oooo HOT # oooo ", 2),
        8: text_list("Oo oO oOo HOT ", 3),
        9: text_list("oooo HOT # oooo ", 2),
        10: text_list("Oo oO oOo HOT ", 3),
        11: text_list("HOT o - no TOO HOT # ", 0),
    }

    # Before the first strobe
    case.configure(control_word(True, 2, 1), active_lines, h_offset, 8 * 16 + 9, PALETTE)
    case.font(early)
    case.tile(zero).advance(zero, 0)
    case.glyphs(lists[0], field_mark=True)

    # Tile and advance loads in lines, to tiles that the line does not use
    case.at(0, 700).tile(small_n).advance(small_n).read(STATUS, STATUS_SYNCED | STATUS_RUNNING)
    case.at(0, 1100).glyphs(lists[1])
    case.at(1, 800).advance(capital_o, 17 * 16 + 6).tile(capital_o)
    case.at(1, 1100).glyphs(lists[2])
    case.at(2, 1100).glyphs(lists[3])

    # A tile that every glyph of line 3 uses is rewritten while line 3 reads it
    case.at(3, 600).tile(block, replacement_samples("#")).glyphs(lists[4])
    case.at(4, 1100).glyphs(lists[5], end_tile=TILE_OF["H"])

    # Line 5 ends its list early. Its rows of the first tile of line 6 are then rewritten, with the
    # head of line 6's list waiting, and must not be held. FIELD_COUNT, read behind the loads, shows
    # that no word waited for the end of line 5.
    case.at(5, 600)
    head = 24
    for index, (tile, style) in enumerate(lists[6][:head]):
        case.load(descriptor_word(tile, style, index == 0))
    for character in "HOTHO":
        case.tile(TILE_OF[character])
    case.read(FIELD_COUNT, 1)
    for tile, style in lists[6][head:]:
        case.load(descriptor_word(tile, style))
    case.load(end_of_line_word())

    # A marked replacement of a tile still used by queued lists
    case.at(6, 1100).glyphs(lists[7])
    case.at(7, 1100).glyphs(lists[8])
    case.tile(ring, replacement_samples("o"), marked=True)
    case.advance(ring, 15 * 16 + 4, marked=True)
    case.glyphs(lists[9])
    case.at(9, 700).read(STATUS, STATUS_SYNCED | STATUS_RUNNING).read(FIELD_COUNT, 2)
    case.at(9, 1100).glyphs(lists[10])
    case.at(10, 1100).glyphs(lists[11])

    # Third field: ten tiles of 8 pixel glyphs in runs of six, each behind the glyph that makes it
    # the next glyph. Each tile is loaded solid in the second field and rewritten in stripes while
    # the sweep line reads its rows 30 and 31, so that row 30 word 0, which the last pixels of the
    # run read, is taken from seven cycles before the end of the line's read of the tile to two
    # cycles after it. The sweep line shows the solid rows, the next line and the fourth field the
    # stripes.
    sweep_tiles = [TILE_OF[c] for c in ".il|IteamE"]
    filler = block
    solid = np.full((32, 24), 15, dtype=np.int64)
    rows, columns = np.mgrid[0:32, 0:24]
    stripes = np.where((columns + 2 * rows) % 3 == 0, 15, 0).astype(np.int64)
    third_v_offset = (SWEEP_ROW - SWEEP_STROBE % per_field) * 16 + 8

    def third_list(text, shift):
        styles = word_styles(text, (shift % 4, (shift + 1) % 4, (shift + 2) % 4, (shift + 3) % 4))
        return row_list(text, styles, 0)

    sweep_list = [(filler, 0)] * 4
    read_ends = []
    for index, tile in enumerate(sweep_tiles):
        sweep_list += [(filler, index % 4)] + [(tile, (index + run) % 4) for run in range(6)]
        read_ends.append(sum(24 if glyph == filler else 8 for glyph, _ in sweep_list))
        sweep_list += [(filler, 2)] * 3
    sweep_list += [(filler, 3)] * 16
    third_lists = {
        0: third_list("HOT o - no TOO HOT # ", 2),
        1: sweep_list,
        2: sweep_list,
        3: third_list("oooo HOT # oooo ", 1),
        4: third_list("Oo oO oOo HOT ", 0),
        5: third_list("HOT o - no TOO HOT # ", 3),
    }
    case.at(9, 700).write(V_OFFSET, third_v_offset).write(H_OFFSET, 0)
    case.at(11, 600)
    for tile in sweep_tiles:
        case.tile(tile, solid).advance(tile, 128)
    case.glyphs(third_lists[0])
    case.at(12, 1100).glyphs(third_lists[1])
    for tile, read_end, step in zip(sweep_tiles, read_ends, SWEEP_STEPS):
        case.at(SWEEP_STROBE, read_end - SWEEP_WAIT).idle(SWEEP_LEAD_CYCLES + step)
        case.tile(tile, stripes)
    case.at(13, 1700).glyphs(third_lists[2])

    # The line after the sweep reads row 31 alone. The last sweep tile is rewritten solid up to row
    # 31 word 1 before that line reaches it. Its last word follows 80 clk_pix cycles after the line
    # strobe plus the pixel of the glyph before the tile's run, later than the walker can reach that
    # glyph. It waits in the write register while the next line's list passes behind it, and is
    # written as the line's read of the tile ends.
    last_tile = sweep_tiles[-1]
    last_begin = read_ends[-1] - 72
    case.at(14, 1100).load(tile_header(last_tile))
    for word in tile_data_words(solid)[:-1]:
        case.load(word)
    case.at(14, last_begin + 80).load(tile_data_words(solid)[-1])
    case.glyphs(third_lists[3])
    for line in range(4, per_field):
        case.at(12 + line - 1, 1100).glyphs(third_lists[line])

    # A core reset asserted right after the last word of the first sweep tile's solid reload,
    # before the edge that would write it, drops that word. The fourth field reads rows 28 to 31
    # of every sweep tile at a 24 pixel advance, where the first one keeps stripes in row 31 word 2.
    dropped_tile = sweep_tiles[0]
    fourth_lists = {line: text_list("HOT o - no TOO HOT # ", line) for line in (0, 4, 5)}
    for line in (1, 2, 3):
        fourth_lists[line] = ([(dropped_tile, index % 4) for index in range(10)]
                              + [(sweep_tiles[1 + index % 9], (index + line) % 4) for index in range(70)])
    case.at(15, 700).write(V_OFFSET, 28 * 16 + 8).write(H_OFFSET, h_offset)
    case.at(17, 500).tile(dropped_tile, solid).reset(CORE, 80)
    for character in early:
        case.advance(TILE_OF[character])
    for tile in sweep_tiles:
        case.advance(tile, 384)
    case.glyphs(fourth_lists[0], field_mark=True)
    for line in range(1, per_field):
        case.at(17 + line, 1100).glyphs(fourth_lists[line])

    # Fifth field: line 1 reads rows 12 and 13 and draws a run of one 16 pixel tile from pixel 382
    # to 862. The tile is loaded solid before the field and rewritten in stripes, rows 0 to 12
    # before the line reaches the run and the rest from the middle of the run on. Row 13 word 0
    # lies in the line's lower row alone and waits in the write register until the run ends, so
    # the line shows the new row 12 over the old row 13.
    run_tile = TILE_OF["e"]
    run_row = 12
    prefix = [(block, index % 4) for index in range(16)]
    run_begin = (sum(effective(ADVANCE_OF[tile]) for tile, _ in prefix) - h_offset) // 16
    fifth_lists = {line: text_list("HOT o - no TOO HOT # ", line) for line in range(per_field)}
    fifth_lists[1] = prefix + [(run_tile, index % 4) for index in range(30)] + [(block, 1)] * 44
    case.at(21, 700).write(V_OFFSET, (run_row - 1) * 16 + 8)
    case.at(22, 600).tile(run_tile, solid).advance(run_tile, 256)
    case.at(23, 1100).glyphs(fifth_lists[0])
    for line in range(1, per_field):
        case.at(23 + line, 1100).glyphs(fifth_lists[line])
    run_words = tile_data_words(stripes)
    case.at(25, 200).load(tile_header(run_tile))
    for word in run_words[:3 * run_row + 3]:
        case.load(word)
    case.at(25, run_begin + 240)
    for word in run_words[3 * run_row + 3:]:
        case.load(word)
    case.at(29, 1500).figure()

    def summary(result, measured):
        assert measured["held_tile_words"] == 2
        assert measured["tile_words_at_read_end"] == len(sweep_tiles) + 1
        assert measured["tile_words_dropped"] == 1
        assert measured["marked_loads"] == 2
        assert 16 in measured["advances"] and measured["underrun_lines"] == 0
        return (f"held tile writes {measured['held_tile_words']}, "
                f"{measured['tile_words_at_read_end']} written as the line's read of the tile ends, "
                f"{measured['tile_words_dropped']} dropped by a core reset, "
                f"{measured['marked_loads']} marked loads, {measured['tiles_loaded']} tile loads, "
                f"zero advance drawn {measured['zero_advance_glyphs']} times")

    return case, summary


def axi():
    """Register access during lines, read-back, byte strobes, unmapped addresses, W1C and shadowing."""
    per_field, active_lines = 5, 3
    case = Case("axi", per_field, 2 * per_field)
    text = "HOT TO THE HOTEL "
    styles = word_styles(text)
    glyphs, h_offset = crawl_list(text, 1000, styles)
    second, second_h_offset = crawl_list(text, 1377, styles)
    unmapped = (0x28, 0x2C, 0x30, 0x3C, 0x80, 0xC0, 0xFC)

    # Reset values, read-only and unmapped registers before configuration
    case.read(ID, ID_VALUE).read(CONTROL, 0).read(ACTIVE_LINES, 0x21C).read(H_OFFSET, 0).read(V_OFFSET, 0)
    case.read(TRACKING, 0).read(STATUS, 0).read(LINE_CYCLES, 0).read(LINE_CYCLES_MAX, 0).read(FIELD_COUNT, 0)
    for index in range(16):
        case.read(STYLE_COLOR + 4 * index, 0)
    for address in unmapped[:3]:
        case.read(address, 0)
    first_configuration = (control_word(True, 1, 2), active_lines, h_offset, 11 * 16 + 4)
    case.configure(*first_configuration, PALETTE)
    case.font(distinct(text))
    case.glyphs(glyphs, field_mark=True)

    # Writes to read-only and unmapped addresses, and to bits outside the fields
    case.at(0, 700).read(STATUS, STATUS_SYNCED | STATUS_RUNNING).read(FIELD_COUNT, 1)
    case.read(LINE_CYCLES, 0).read(LINE_CYCLES_MAX, 0)
    for address in (ID, TRACKING, LINE_CYCLES, FIELD_COUNT, 0x30, 0x80):
        case.write(address, 0xFFFF_FFFF)
    case.read(ID, ID_VALUE).read(TRACKING, 0).read(LINE_CYCLES, 0).read(FIELD_COUNT, 1)
    case.read(0x30, 0).read(0x80, 0)
    case.write(CONTROL, 0xFFFF_FFFF).read(CONTROL, 0x331).write(ACTIVE_LINES, 0xFFFF_FFFF).read(ACTIVE_LINES, 0x3FF)
    case.write(H_OFFSET, 0xFFFF_FFFF).read(H_OFFSET, 0x1FF).write(V_OFFSET, 0xFFFF_FE00).read(V_OFFSET, 0)
    case.configure(*first_configuration)

    # Byte strobes on every lane alone, then on pairs of lanes back to the value before
    case.at(0, 900)
    for address, current in zip((CONTROL, ACTIVE_LINES, H_OFFSET, V_OFFSET), first_configuration):
        flipped = case.write_lanes(address, current, ~current)
        case.write_lanes(address, flipped, current, (0x3, 0xC))

    # Line 1's list arrives in its own line period, so that line underruns
    case.at(1, 300).glyphs(glyphs)
    case.at(1, 700).read(STATUS, STATUS_UNDERRUN | STATUS_SYNCED | STATUS_RUNNING)
    case.read(LINE_CYCLES, 1935).read(LINE_CYCLES_MAX, 1935)
    case.write(STATUS, STATUS_SYNCED | STATUS_RUNNING).read(STATUS, STATUS_UNDERRUN | STATUS_SYNCED | STATUS_RUNNING)
    case.write(STATUS, 0xFFFF_FFFE).read(STATUS, STATUS_UNDERRUN | STATUS_SYNCED | STATUS_RUNNING)
    case.write(STATUS, 0xFFFF_FFFF, 0xE).read(STATUS, STATUS_UNDERRUN | STATUS_SYNCED | STATUS_RUNNING)
    case.write(STATUS, 0xFFFF_FFFF, 0x1).read(STATUS, STATUS_SYNCED | STATUS_RUNNING)
    case.write(LINE_CYCLES_MAX, 0x123).read(LINE_CYCLES_MAX, 0).read(LINE_CYCLES, 1935)
    case.at(1, 1000).glyphs(glyphs)

    # Configuration for the next field, written in mid-line and mid-field, and read back. Each color
    # is first written with its inverse and then by pairs of lanes, and one color lane by lane.
    case.at(2, 700)
    case.configure(control_word(True, 2, 0), 2, second_h_offset, 12 * 16 + 13)
    for index, value in enumerate(SECOND_PALETTE):
        address = STYLE_COLOR + 4 * index
        if index == 5:
            case.write_lanes(address, PALETTE[index], value)
        else:
            case.write(address, ~value & 0xFFFF_FFFF)
            case.write_lanes(address, ~value & 0xFFFF_FFFF, value, (0x5, 0xA))
    case.read(CONTROL, control_word(True, 2, 0)).read(ACTIVE_LINES, 2).read(H_OFFSET, second_h_offset)
    case.read(V_OFFSET, 12 * 16 + 13).read(LINE_CYCLES_MAX, 1935)
    for index in range(16):
        case.read(STYLE_COLOR + 4 * index, SECOND_PALETTE[index])
    case.write(TRACKING, 0xF).read(TRACKING, 0).read(0x0B, 2).write(0x0D, second_h_offset + 1)
    case.read(H_OFFSET, second_h_offset + 1).read(0x13, 12 * 16 + 13)
    for address in unmapped:
        case.read(address, 0)

    # Lists of the first field's last lines and of the second field, one line ahead
    case.at(2, 1400).glyphs(glyphs)
    case.at(3, 1100).glyphs(glyphs)
    case.at(4, 1100).glyphs(second, field_mark=True)
    for strobe in (5, 6, 7):
        case.at(strobe, 1100).glyphs(second)
    case.at(4, 700).read(FIELD_COUNT, 1)
    case.at(5, 700).read(FIELD_COUNT, 2).read(STATUS, STATUS_SYNCED | STATUS_RUNNING)
    case.at(8, 700).write(LINE_CYCLES_MAX, 0xFFFF_FFFF, 0x8).read(LINE_CYCLES_MAX, 0)
    case.at(9, 700).read(LINE_CYCLES_MAX, 1935).read(LINE_CYCLES, 1935)
    case.at(9, 1500).figure()

    def summary(result, measured):
        assert measured["underrun_lines"] == 1
        return (f"{measured['reads']} AXI reads, {measured['axi_writes']} writes, "
                f"{measured['keyed_lines']} keyed lines, second field with ACTIVE_LINES 2")

    return case, summary


def styles():
    """Edge, outline and shadow reaching into neighbouring cells of other styles, and ties."""
    per_field, active_lines = 6, 4
    case = Case("styles", per_field, 2 * per_field)
    solid = rasterize([("box", 1.0, 2.0, 23.0, 28.0)], (1, 22))
    tight, fraction, block = 21, 22, TILE_OF["#"]
    advances = {tight: 368, fraction: 360, block: 368}

    def cells(tile, shift, count=None):
        count = count or -(-16 * LINE_PIXELS // advances[tile])
        return [(tile, (index + shift) % 4) for index in range(count)]

    mixed = [(TILE_OF[c], index % 4) for index, c in enumerate("oHWo.i" * 40)]
    lists = [cells(tight, 0), cells(block, 1), cells(tight, 2), cells(fraction, 3), mixed[:150], cells(block, 2)]

    case.configure(control_word(True, 2, 2), active_lines, 0, 12 * 16, PALETTE)
    case.tile(tight, solid).tile(fraction, solid).tile(block)
    for tile, value in advances.items():
        case.advance(tile, value)
    case.font("oHW.i")
    case.glyphs(lists[0], field_mark=True)
    for line in range(1, active_lines + 2):
        case.at(line - 1, 1100).glyphs(lists[line])
    case.at(5, 1500).figure()

    # Second field of solid cells 40 pixels apart, read from row 26 to row 29
    space, pitch = TILE_OF[" "], 40
    spaced = [(tile, index // 2 % 4) for index, tile in enumerate([tight, space] * (LINE_PIXELS // pitch))]
    shadow_colors = [color(128, 40, 0x7F, 0x7F), color(64, 120, 0x7E, 0x7E),
                     color(213, 200, 0x7D, 0x7D), color(71, 90, 0x77, 0x77)]
    edge_colors = [color(8, 255, 128, 128), color(58, 5, 90, 240),
                   color(143, 90, 240, 110), color(251, 48, 128, 128)]
    second_colors = list(PALETTE)
    second_colors[1::4] = edge_colors
    second_colors[3::4] = shadow_colors

    # Two rows below and two pixels right of each cell's last ink pixel the shadow is keyed alone, in
    # colors whose alpha and chroma pairs test the carries of the keyer's shadow chroma sum. The edge
    # colors do the same for the keyer's edge luma product, keyed without a face in the row below the cells.
    case.at(5, 600).tile(space).advance(space, 16 * pitch - advances[tight])
    case.write(V_OFFSET, 26 * 16)
    for style in range(4):
        case.write(STYLE_COLOR + 4 * (4 * style + 1), edge_colors[style])
        case.write(STYLE_COLOR + 4 * (4 * style + 3), shadow_colors[style])
    for line in range(active_lines + 2):
        case.at(per_field + line - 1, 1100).glyphs(spaced, field_mark=line == 0)

    def summary(result, measured):
        assert measured["edge_other_style"] > 0 and measured["outline_other_style"] > 0
        assert measured["shadow_other_style"] > 0 and measured["edge_ties"] + measured["outline_ties"] > 0

        # Corner pixels keyed by the shadow alone
        corners = np.arange(24, LINE_PIXELS, pitch)
        alphas = np.array([shadow_colors[index % 4] >> 24 for index in range(len(corners))])
        keys = result.lines[2 * per_field - 1].words[corners] >> 20
        assert (keys == 4 * alphas + (alphas >> 6)).all()

        # Edge over outline and shadow without a face, in columns 0 to 23 one row below each cell
        starts = np.arange(0, LINE_PIXELS - 23, pitch)
        columns = np.arange(24)
        layer = np.array(second_colors).reshape(4, 4) >> 24
        cell_style = (np.arange(len(starts)) % 4)[:, None]
        shadow = np.where(columns >= 3, layer[cell_style, 3], 0)
        outline = layer[cell_style, 2] + mix(255 - layer[cell_style, 2], shadow)
        edge = layer[cell_style, 1] + mix(255 - layer[cell_style, 1], outline)
        edge_keys = result.lines[2 * per_field - 2].words[starts[:, None] + columns] >> 20
        assert (edge_keys == 4 * edge + (edge >> 6)).all()
        return (f"{measured['edge_off_centre']} edge and {measured['outline_off_centre']} outline pixels won "
                f"off centre, {measured['edge_other_style']}/{measured['outline_other_style']}/"
                f"{measured['shadow_other_style']} edge/outline/shadow pixels in a neighbour's style, "
                f"{measured['edge_ties']} edge and {measured['outline_ties']} outline ties, "
                f"{len(corners)} corners keyed by the shadow alone, {edge_keys.size} edge pixels with no face")

    return case, summary


def fifo_empty():
    """clk_pix faster than clk_core, so that the output FIFO runs empty at the end of every line."""
    per_field, active_lines = 3, 1

    # At 12.03 ns the FIFO runs empty a few times a line. A faster clock leaves so many words in the FIFO
    # that the pipeline still holds the line at the next strobe, a late line that the model does not predict.
    case = Case("fifo_empty", per_field, per_field, pixel_ps=12030)
    solid = rasterize([("box", 1.0, 2.0, 23.0, 28.0)], (1, 22))
    tile, advance = 21, 368
    cells = [(tile, index % 4) for index in range(-(-16 * LINE_PIXELS // advance))]

    # Solid cells reach past pixel 1,919, so that the words left in the FIFO are keyed
    case.configure(control_word(True, 1, 1), active_lines, 0, 12 * 16, PALETTE)
    case.tile(tile, solid).advance(tile, advance)
    case.glyphs(cells, field_mark=True)
    for line in range(1, active_lines + 2):
        case.at(line - 1, 1100).glyphs(cells)
    case.at(2, 700).read(STATUS, STATUS_SYNCED | STATUS_RUNNING)
    case.at(2, 1500).figure()

    def summary(result, measured):
        kinds = measured["kinds"]
        last = result.lines[-1].words
        assert kinds[LAGGING] == per_field and (last[-8:] >> 20).all()
        return (f"clk_pix {case.pixel_ps} ps against clk_core {RATED_CORE_PS} ps, {kinds[LAGGING]} lagging lines, "
                f"{measured['keyed_pixels']} keyed pixels")

    return case, summary


def next_glyph():
    """A tile rewritten in the rows a line reads while it is the next glyph behind one-pixel hairlines."""
    per_field, active_lines = 6, 4
    case = Case("next_glyph", per_field, per_field)
    hair, target, filler = TILE_OF["hair"], TILE_OF["O"], TILE_OF["#"]
    advances = {**ADVANCE_OF, target: 384}
    pairs = 14

    # Line 1 reads rows 12 and 13
    case.configure(control_word(True, 1, 1), active_lines, 0, 11 * 16 + 8, PALETTE)
    characters = ["hair", "O", "#", "H", "T", " "]
    for character in characters:
        case.tile(TILE_OF[character])
    for character in characters:
        case.advance(TILE_OF[character], advances[TILE_OF[character]])
    case.glyphs([(TILE_OF[c], index % 4) for index, c in enumerate("HT# " * 5)], field_mark=True)

    # At every hairline of line 1 the target tile is the next glyph, whose word the walker reads
    # at the glyph switch. Fillers follow from pixel 350 on.
    sweep = []
    for index in range(pairs):
        sweep += [(hair, index % 4), (target, (index + 1) % 4)]
    covered = pairs * 25
    while covered < LINE_PIXELS:
        sweep.append((filler, len(sweep) % 4))
        covered += 24
    case.at(0, 1100).glyphs(sweep)

    # Target rewrite in stripes: rows 0 to 11 before line 1 starts, rows 12 to 31 while it draws
    # the pairs, so that the first write to rows 12 and 13 waits until pixel 350
    rows, columns = np.mgrid[0:32, 0:24]
    stripes = np.where((columns + 2 * rows) % 3 == 0, 15, 0).astype(np.int64)
    words = tile_data_words(stripes)
    case.at(0, 1500).load(tile_header(target))
    for word in words[:36]:
        case.load(word)
    case.at(1, 130)
    for word in words[36:]:
        case.load(word)

    # Text lines
    text = "HOT O# TO HOT #O "
    for line in range(2, per_field):
        case.at(line - 1, 1100).glyphs(row_list(text, lambda index: index % len(text) % 4, advances=advances))
    case.at(5, 1500).figure()

    def summary(result, measured):
        segments = result.lines[1].walk.segments
        assert [segment.tile for segment in segments[:2 * pairs]] == [hair, target] * pairs
        assert segments[2 * pairs].first_pixel == 350
        assert measured["held_tile_words"] == 1 and measured["underrun_lines"] == 0
        return (f"{pairs} hairlines with the rewritten tile next, held tile writes {measured['held_tile_words']}, "
                f"{measured['keyed_pixels']} keyed pixels")

    return case, summary


CASE_BUILDERS = {
    "workload": workload,
    "backpressure": backpressure,
    "narrow": narrow,
    "roll": roll,
    "strobes": strobes,
    "long_lines": long_lines,
    "resets": resets,
    "loads": loads,
    "axi": axi,
    "styles": styles,
    "fifo_empty": fifo_empty,
    "next_glyph": next_glyph,
}


# ------------------------------------------------------------------------------
# Generation
# ------------------------------------------------------------------------------

def measure(result):
    measured = Counter(result.statistics)
    measured["kinds"] = result.line_kinds()
    measured["reads"] = len(result.reads)
    advances, rows, phases = set(), set(), set()
    entries, underruns = [], []
    for strobe, line in enumerate(result.lines):
        for key, value in line.statistics.items():
            measured[key] += value
        if line.kind in (OUTPUT, LAGGING) and line.statistics.get("keyed_pixels"):
            measured["keyed_lines"] += 1
            measured["keyed_lines_checked"] += 1
        walk = line.walk
        if walk is None:
            continue
        advances.update(walk.advances)
        measured["zero_advance_glyphs"] += sum(1 for segment in walk.segments if segment.tile == TILE_OF["zero"])
        rows.update(walk.rows)
        measured["row_31_lines"] += int(walk.row == 31)
        phases.add(walk.phase)
        entries.append(walk.entries)
        measured["past_end"] += int(walk.past_line_end)
        if walk.underrun_pixel is not None:
            underruns.append((strobe, walk.underrun_pixel))
    measured["advances"] = advances
    measured["rows"] = rows
    measured["phases"] = phases
    measured["max_entries"] = max(entries) if entries else 0
    measured["mean_entries"] = sum(entries) / len(entries) if entries else 0
    measured["underrun_pixels"] = underruns
    return measured


def write_case(name, commands, result):
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    stimulus = [GENERATED_HEADER, f"// Case {name}: one command per line, code in bits [63:56]"]
    stimulus += [f"{command.encode():016X}" for command in commands]
    (folder / "stimulus.hex").write_text("\n".join(stimulus) + "\n")
    expect = [GENERATED_HEADER, f"// Case {name}: line headers, 1920 output words per output line"]
    expect += [f"{word:08X}" for word in result.expect_words()]
    (folder / "expect.hex").write_text("\n".join(expect) + "\n")


def generate(name):
    case, summary = CASE_BUILDERS[name]()
    commands = case.commands()
    result = TxcModel(commands).run()
    positions = {id(command): index for index, command in enumerate(commands)}
    for command, expected in case.checks:
        actual = result.reads[positions[id(command)]]
        if actual != expected:
            raise AssertionError(f"{name}: read of 0x{command.address:02X} at command "
                                 f"{positions[id(command)]} gives 0x{actual:X}, the case expects 0x{expected:X}")
    measured = measure(result)
    kinds = measured["kinds"]
    line = (f"{name:13s} {case.strobes:3d} lines ({kinds[OUTPUT] + kinds[LAGGING]} output, "
            f"{kinds[NOT_OUTPUT]} not output, "
            f"{kinds[NOT_CHECKED]} not checked): {summary(result, measured)}")
    write_case(name, result.completed_commands(), result)
    return line, case.strobes


def main():
    parser = argparse.ArgumentParser(description="Generate the TXC bench cases from the reference model.")
    parser.add_argument("--case", action="append", choices=sorted(CASE_BUILDERS),
                        help="generate only this case (repeatable)")
    arguments = parser.parse_args()
    names = arguments.case or list(CASE_BUILDERS)
    started = time.time()
    total = 0
    for name in names:
        began = time.time()
        line, strobes = generate(name)
        total += strobes
        print(f"{line} [{time.time() - began:.1f} s]")
    print(f"{len(names)} cases, {total} line periods, {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
