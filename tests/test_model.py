# ------------------------------------------------------------------------------
# test_model.py
# Hand-computed checks of the TXC reference model
# ------------------------------------------------------------------------------

import sys
from pathlib import Path

import numpy as np
import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import make_cases  # noqa: E402
from txc_model import (  # noqa: E402
    CONTROL, CORE, HORIZONTAL_TAPS, LAGGING, LINE_PIXELS, OUTPUT, PIXEL, RATED_CORE_PS, STATUS,
    STATUS_UNDERRUN, STYLE_COLOR, TRANSPARENT_WORD, CaseError, Compositor, Configuration, OutputWord,
    RegisterFile, Resampler, Segment, TxcModel, advance_word, axi_read, axi_write, clocks,
    compare_expect, descriptor_word, end, end_of_line_word, load, mix, read_expect, read_stimulus,
    reset, tile_data_words, tile_header, video, wait,
)


# ------------------------------------------------------------------------------
# Keyer arithmetic
# ------------------------------------------------------------------------------

def test_mix_hand_values():
    assert mix(100, 200) == 78          # 78.43
    assert mix(200, -100) == -78        # -78.43
    assert mix(255, 239) == 239
    assert mix(128, 255) == 128
    assert mix(0, -128) == 0
    assert mix(255, -128) == -128
    assert mix(1, -128) == 0            # -0.502, the formula rounds towards zero here


def test_mix_identities():
    for value in range(-128, 256):
        assert mix(255, value) == value
        assert mix(0, value) == 0
    for alpha in range(256):
        assert mix(alpha, 255) == alpha
        assert mix(alpha, 0) == 0


def test_mix_rounds_non_negative_products():
    alpha = np.arange(256)[:, None]
    value = np.arange(256)[None, :]
    exact = (2 * alpha * value + 255) // 510
    assert np.array_equal(mix(alpha, value), exact)


# ------------------------------------------------------------------------------
# Resampler
# ------------------------------------------------------------------------------

def test_tap_table_sums_and_symmetry():
    assert HORIZONTAL_TAPS.shape == (16, 4)
    assert (HORIZONTAL_TAPS.sum(axis=1) == 64).all()
    assert list(HORIZONTAL_TAPS[0]) == [0, 64, 0, 0]
    assert list(HORIZONTAL_TAPS[8]) == [-4, 36, 36, -4]
    for phase in range(1, 16):
        assert list(HORIZONTAL_TAPS[phase]) == list(HORIZONTAL_TAPS[16 - phase][::-1])


def single_column_tile(column, value=15):
    samples = np.zeros((32, 32, 24), dtype=np.int64)
    samples[5, :, column] = value
    return samples


def test_resampler_phases_of_a_single_column():
    samples = single_column_tile(4)

    # Phase 0 on the column: 64 * 15 * 16 / 1024 rounds to 15
    coverage, style = Resampler.line([Segment(0, 1, 5, 2, 4 * 16)], 10, 0, samples)
    assert coverage[0] == 15 and style[0] == 2

    # Phase 8, column 4 at tap 1: (16 * 36 * 15 + 512) >> 10 = 8
    coverage, _ = Resampler.line([Segment(0, 1, 5, 0, 4 * 16 + 8)], 10, 0, samples)
    assert coverage[0] == 8

    # Column 4 at tap 3 with phase 8 gives a negative sum, clamped to 0
    coverage, _ = Resampler.line([Segment(0, 1, 5, 0, 2 * 16 + 8)], 10, 0, samples)
    assert coverage[0] == 0


def test_resampler_rows_and_columns_outside_the_tile_read_zero():
    samples = np.zeros((32, 32, 24), dtype=np.int64)
    samples[6, 31, :] = 15
    samples[7, 0, :] = 15

    # Row 31 blended half with row 32, which must not be row 0 of the next tile
    coverage, _ = Resampler.line([Segment(0, 1, 6, 0, 8 * 16)], 31, 8, samples)
    assert coverage[0] == 8

    # Column 23 at phase 8 next to column 0 of the following tile, which must not be read
    samples[6, :, 23] = 15
    samples[7, :, 0] = 15
    coverage, _ = Resampler.line([Segment(0, 1, 6, 0, 23 * 16 + 8)], 10, 0, samples)
    assert coverage[0] == 8


# ------------------------------------------------------------------------------
# Glyph walk through the model
# ------------------------------------------------------------------------------

def one_line_case(glyphs, advances, h_offset):
    commands = [video(2200, 4, 2)]
    commands += [axi_write(CONTROL, 0), axi_write(0x08, 2), axi_write(0x0C, h_offset), axi_write(0x10, 0)]
    blank = np.zeros((32, 24), dtype=np.int64)
    for tile in sorted(set(advances)):
        commands.append(load(tile_header(tile)))
        commands += [load(word) for word in tile_data_words(blank)]
        commands.append(load(advance_word(tile, advances[tile])))
    for index, tile in enumerate(glyphs):
        commands.append(load(descriptor_word(tile, 0, index == 0)))
    commands.append(load(end_of_line_word()))
    commands.append(load(end_of_line_word()))
    commands.append(end())
    return commands


def literal_walk(glyphs, advances, h_offset):
    glyph, position, pixels = 0, h_offset, []
    for _ in range(LINE_PIXELS):
        if glyph == len(glyphs):
            break
        pixels.append((glyph, position))
        step = position + 16
        advance = max(advances[glyphs[glyph]], 16)
        if step >= advance:
            glyph, position = glyph + 1, step - advance
        else:
            position = step
    return pixels


def walked_pixels(result):
    walk = result.lines[0].walk
    pixels = []
    for index, segment in enumerate(walk.segments):
        for step in range(segment.count):
            pixels.append((index, segment.position + 16 * step))
    return pixels


def test_walk_with_clamped_advance_by_hand():
    advances = {3: 0, 4: 40, 5: 16}
    result = TxcModel(one_line_case([3, 4, 5], advances, 5)).run()
    assert walked_pixels(result) == [(0, 5), (1, 5), (1, 21), (1, 37), (2, 13)]
    assert result.lines[0].walk.end_of_line_pixel == 5
    assert result.lines[0].walk.advances == [16, 40, 16]


def test_walk_matches_the_literal_recurrence():
    advances = {1: 0, 2: 23, 3: 100, 4: 384, 5: 511, 6: 17}
    glyphs = [4, 1, 1, 2, 6, 3, 5, 1, 2, 2, 6, 4] * 8
    for h_offset in (0, 7, 15, 16, 300, 511):
        result = TxcModel(one_line_case(glyphs, advances, h_offset)).run()
        assert walked_pixels(result) == literal_walk(glyphs, advances, h_offset)


# ------------------------------------------------------------------------------
# Layers and output word
# ------------------------------------------------------------------------------

def test_winning_column_order():
    zero = np.zeros(LINE_PIXELS, dtype=np.int64)

    def columns(values):
        return {dx: zero + values.get(dx, 0) for dx in (-2, -1, 0, 1, 2)}

    cases = [
        ({0: 5, -1: 5, 1: 5}, 0),
        ({-1: 5, 1: 5, 0: 3}, -1),
        ({1: 5, -2: 5}, 1),
        ({-2: 5, 2: 5}, -2),
        ({2: 9, -2: 5}, 2),
    ]
    for values, expected in cases:
        maximum, winner, _ = Compositor.winning(columns(values), Compositor.OUTLINE_ORDER)
        assert winner[0] == expected and maximum[0] == max(values.values())


def test_edge_takes_the_style_of_the_left_neighbour_on_a_tie():
    lines = np.zeros((5, LINE_PIXELS), dtype=np.int64)
    style = np.zeros(LINE_PIXELS, dtype=np.int64)
    lines[2, 99] = 15
    lines[2, 101] = 15
    style[99], style[100], style[101] = 1, 2, 3
    colors = [0] * 16
    colors[4 * 1 + 1] = 0xFF_EB_80_80     # style 1 edge
    colors[4 * 3 + 1] = 0xFF_10_80_80     # style 3 edge
    configuration = Configuration(True, 0, 0, 4, 0, 0, tuple(colors))
    words, _ = Compositor.line(lines, style, configuration)
    assert (int(words[100]) >> 10) & 1023 == 64 + 4 * (235 - 16)


def test_output_word_packing():
    key = np.zeros(LINE_PIXELS, dtype=np.int64)
    luma = np.zeros(LINE_PIXELS, dtype=np.int64)
    blue = np.zeros(LINE_PIXELS, dtype=np.int64)
    red = np.zeros(LINE_PIXELS, dtype=np.int64)
    key[0], luma[0], blue[0], red[0] = 255, 219, -112, 112
    key[1], luma[1], blue[1], red[1] = 64, -16, 127, -128
    words = OutputWord.line(key, luma, blue, red)
    assert int(words[0]) == (1023 << 20) | ((64 + 4 * 219) << 10) | (512 - 4 * 112)
    assert int(words[1]) == ((4 * 64 + 1) << 20) | (0 << 10) | (512 + 4 * 112)
    assert int(words[2]) == TRANSPARENT_WORD == (64 << 10) | 512


def test_lines_outside_the_field_are_transparent():
    result = TxcModel(one_line_case([1], {1: 300}, 0)).run()
    assert [line.kind for line in result.lines] == [OUTPUT, OUTPUT]
    for line in result.lines:
        assert (line.words == TRANSPARENT_WORD).all()


def test_a_pixel_clock_faster_than_the_core_makes_lines_lagging():
    commands = one_line_case([1], {1: 300}, 0)
    assert [line.kind for line in TxcModel(commands).run().lines] == [OUTPUT, OUTPUT]
    result = TxcModel(commands[:1] + [clocks(12030)] + commands[1:]).run()
    assert [line.kind for line in result.lines] == [LAGGING, LAGGING]
    words = result.expect_words()
    assert words[0] == 0xB000_0000 and words[LINE_PIXELS + 1] == 0xB000_0001


# ------------------------------------------------------------------------------
# Byte strobes
# ------------------------------------------------------------------------------

def test_byte_strobe_field_encoding():
    assert axi_write(0x40, 0x1234_5678).encode() == 0x0200_0040_1234_5678
    assert axi_write(0x40, 0x1234_5678, 0xF).encode() == 0x0200_0040_1234_5678
    assert axi_write(0x40, 0x1234_5678, 0x5).encode() == 0x0200_0540_1234_5678
    assert axi_write(0x40, 0, 0x5).byte_strobes == 0x5
    assert axi_write(0x40, 0).byte_strobes == 0xF


def test_byte_strobes_select_the_lanes_written():
    registers = RegisterFile()
    registers.write(STYLE_COLOR, 0xAABB_CCDD)
    registers.write(STYLE_COLOR, 0x1122_3344, 0x1)
    assert registers.read(STYLE_COLOR) == 0xAABB_CC44
    registers.write(STYLE_COLOR, 0x1122_3344, 0xA)
    assert registers.read(STYLE_COLOR) == 0x11BB_3344

    # CONTROL keeps SHADOW_DY in lane 1 and nothing in lanes 2 and 3
    registers.write(CONTROL, 0xFFFF_FFFF, 0x1)
    assert registers.read(CONTROL) == 0x031
    registers.write(CONTROL, 0xFFFF_FFFF, 0xC)
    assert registers.read(CONTROL) == 0x031
    registers.write(CONTROL, 0x0000_0200, 0x2)
    assert registers.read(CONTROL) == 0x231


def status_after_clear(strobes):
    commands = one_line_case([1], {1: 300}, 0)[:-2]
    commands += [wait(1, 300), load(descriptor_word(1, 0)), load(end_of_line_word()),
                 wait(1, 700), axi_write(STATUS, 0xFFFF_FFFF, strobes), axi_read(STATUS), end()]
    result = TxcModel(commands).run()
    return result.reads[len(commands) - 2]


def test_status_clear_needs_lane_zero():
    # Line 1's list arrives in its own line period, so that line underruns
    assert status_after_clear(0xE) & STATUS_UNDERRUN
    assert not status_after_clear(0x1) & STATUS_UNDERRUN


# ------------------------------------------------------------------------------
# Tile writes
# ------------------------------------------------------------------------------

def tile_load(tile, value):
    samples = np.full((32, 24), value, dtype=np.int64)
    return [load(tile_header(tile))] + [load(word) for word in tile_data_words(samples)]


def test_tile_word_is_written_one_cycle_after_it_is_taken():
    model = TxcModel([video(2200, 4, 2)] + tile_load(5, 15) + [end()])
    model.advance(900)
    core = model.timing.core
    last = model.cache.writes[-1]
    assert (last.tile, last.row, last.word) == (5, 31, 2)
    assert model.write_register.exact
    assert model.write_register.time == pytest.approx((model.time[0] + core, model.time[1] + core))
    assert model.load_free == model.time


def cache_after_reset(domains, delay_ps):
    commands = [video(2200, 4, 2)] + tile_load(5, 15) + tile_load(5, 6)
    model = TxcModel(commands + [reset(domains, 80, delay_ps), end()])
    model.run()
    return model.cache.samples[5, 31]


def test_core_reset_right_after_a_tile_drops_its_last_word():
    # The reset is asserted before the edge that writes row 31 word 2, or after it
    dropped = cache_after_reset(CORE, 0)
    assert list(dropped[:16]) == [6] * 16 and list(dropped[16:]) == [15] * 8
    assert list(cache_after_reset(CORE, RATED_CORE_PS - 600)[16:]) == [15] * 8
    assert list(cache_after_reset(CORE, RATED_CORE_PS + 600)) == [6] * 24
    assert list(cache_after_reset(PIXEL, 0)) == [6] * 24
    with pytest.raises(CaseError):
        cache_after_reset(CORE, RATED_CORE_PS)


# ------------------------------------------------------------------------------
# Negative checks
# ------------------------------------------------------------------------------

def test_corrupted_expect_word_is_reported(tmp_path):
    case, _ = make_cases.styles()
    result = TxcModel(case.commands()).run()
    words = result.expect_words()
    assert compare_expect(words, list(words)) == []
    corrupted = list(words)
    corrupted[4000] ^= 1 << 20
    assert compare_expect(words, corrupted) == [(4000, words[4000], corrupted[4000])]


def list_sent_at(offset):
    commands = one_line_case([1, 2], {1: 200, 2: 200}, 0)
    second = commands.index(load(descriptor_word(2, 0)))
    commands.insert(second, wait(0, offset))
    return commands


def test_list_racing_the_line_start_is_refused():
    # The first glyph covers pixels 0 to 12, then the second glyph is missing
    assert TxcModel(list_sent_at(300)).run().lines[0].walk.underrun_pixel == 13
    with pytest.raises(CaseError):
        TxcModel(list_sent_at(5)).run()


def test_color_write_at_a_field_strobe_is_refused():
    commands = one_line_case([1], {1: 300}, 0)
    commands[0] = video(2200, 2, 3)
    TxcModel(commands[:-1] + [wait(1, 1000), axi_write(STYLE_COLOR, 1), end()]).run()
    with pytest.raises(CaseError):
        TxcModel(commands[:-1] + [wait(1, 2196), axi_write(STYLE_COLOR, 1), end()]).run()


# ------------------------------------------------------------------------------
# Generated cases
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("name", sorted(make_cases.CASE_BUILDERS))
def test_case_files_match_the_model(name):
    folder = REPOSITORY / "tests" / "cases" / name
    case, _ = make_cases.CASE_BUILDERS[name]()
    result = TxcModel(case.commands()).run()
    stimulus = [command.encode() for command in read_stimulus(folder / "stimulus.hex")]
    assert stimulus == [command.encode() for command in result.completed_commands()]
    assert compare_expect(result.expect_words(), read_expect(folder / "expect.hex")) == []
