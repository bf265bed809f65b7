import random
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "model"))

import fce_model as fce
import generate_cases as gen
from fce_model import RGBA8, RGBA16F, R32, FORMATS, WINDOW_BASE

ALL_FORMATS = [RGBA8, RGBA16F, R32]


def tile_of(fmt, pixel):
    """pixel(column, row) -> channel list, as a raw tile."""
    return fce.pixels_to_bytes([[pixel(i, j) for i in range(8)] for j in range(8)], fmt)


def block_of(column, row):
    return (row // 4) * 2 + column // 4


# round trip

@pytest.mark.parametrize("fmt", ALL_FORMATS)
def test_round_trip(fmt):
    rng = random.Random(7 + fmt)
    compressed = 0
    refused = 0
    for trial in range(300):
        raw = fce.pixels_to_bytes(gen.smooth_pixels(rng, fmt, rng.choice([0, 0.5, 2, 8, 40, 300])), fmt)
        stream = fce.encode_tile(raw, fmt)
        if stream is None:
            refused += 1
            continue
        compressed += 1
        sectors = len(stream) // 32
        assert len(stream) % 32 == 0
        assert 1 <= sectors <= FORMATS[fmt].max_sectors

        # sectors past N hold stale data that must not be used
        padded = stream + rng.randbytes(FORMATS[fmt].tile_bytes - len(stream))
        assert fce.decode_tile(padded, fmt, sectors) == raw
    assert compressed > 50 and refused > 20


@pytest.mark.parametrize("fmt", ALL_FORMATS)
def test_round_trip_random_bytes(fmt):
    rng = random.Random(21 + fmt)
    for trial in range(50):
        raw = rng.randbytes(FORMATS[fmt].tile_bytes)
        assert fce.encode_tile(raw, fmt) is None


# fit rule

def spread_tile(fmt, widths):
    """A tile whose block b, channel c needs exactly widths[b][c] delta bits."""
    spec = FORMATS[fmt]
    middle = 1 << (spec.channel_bits - 1)

    def pixel(column, row):
        block = block_of(column, row)
        index = (row % 4) * 4 + column % 4
        values = []
        for channel in range(spec.channels):
            width = widths[block][channel]
            if width == 0:
                values.append(middle)
            elif index % 2:
                values.append(middle + (1 << (width - 1)) - 1)
            else:
                values.append(middle - (1 << (width - 1)))
        return values
    return tile_of(fmt, pixel)


def widths_summing(fmt, total):
    spec = FORMATS[fmt]
    widths = [[0] * spec.channels for _ in range(4)]
    slot = 0
    while total:
        block, channel = divmod(slot % (4 * spec.channels), spec.channels)
        if widths[block][channel] < spec.channel_bits:
            widths[block][channel] += 1
            total -= 1
        slot += 1
    return widths


# (format, sum of widths, sectors or None): 4 headers, then 16 deltas per width bit
FIT_POINTS = [
    (RGBA8, 4, 1), (RGBA8, 5, 2), (RGBA8, 20, 2), (RGBA8, 21, 3), (RGBA8, 36, 3), (RGBA8, 37, None),
    (RGBA16F, 0, 2), (RGBA16F, 11, 2), (RGBA16F, 12, 3), (RGBA16F, 59, 5), (RGBA16F, 60, 6), (RGBA16F, 75, 6), (RGBA16F, 76, None),
    (R32, 6, 1), (R32, 7, 2), (R32, 38, 3), (R32, 39, None),
]


@pytest.mark.parametrize("fmt,total,sectors", FIT_POINTS)
def test_fit_rule(fmt, total, sectors):
    raw = spread_tile(fmt, widths_summing(fmt, total))
    stream = fce.encode_tile(raw, fmt)
    if sectors is None:
        assert stream is None
    else:
        assert stream is not None and len(stream) == 32 * sectors
        assert fce.decode_tile(stream, fmt, sectors) == raw


# hand-worked streams

RGBA8_STREAM = bytes.fromhex(
    "123456780000"      # header 0: base 12 34 56 78, widths 0
    "000000000000"      # header 1: base 0, widths 0
    "ffffffff0000"      # header 2: base ff ff ff ff, widths 0
    "800000000200"      # header 3: base R 0x80, width R 2
    "e4e4e4e4"          # block 3 R deltas 0, 1, -2, -1 in each row
    "00000000")


def rgba8_pixel(column, row):
    block = block_of(column, row)
    if block == 0:
        return [0x12, 0x34, 0x56, 0x78]
    if block == 1:
        return [0, 0, 0, 0]
    if block == 2:
        return [0xFF, 0xFF, 0xFF, 0xFF]
    return [[0x80, 0x81, 0x7E, 0x7F][column % 4], 0, 0, 0]


RGBA16F_STREAM = bytes.fromhex(
    "003c00000000003c0000"                  # header 0 at bit 0: 1.0, 0, 0, 1.0, widths 0
    "00c00300000000c0030200"                # header 1 at bit 84: same base, width G 1
    "003c00000000003c0000"                  # header 2 at bit 168
    "00c00300000000c0030000"                # header 3 at bit 252
    "0f00"                                  # block 1 G deltas at bit 336: -1 in row 0
    + "00" * 20)


def rgba16f_pixel(column, row):
    green = 0xFFFF if block_of(column, row) == 1 and row == 0 else 0
    return [0x3C00, green, 0, 0x3C00]


R32_STREAM = bytes.fromhex(
    "78563412"          # header 0: base 0x12345678, width 0 in bits 37..32
    "c0bb6fab37"        # header 1 at bit 38: base 0xdeadbeef, width 0
    "000000000000"      # header 2 at bit 76: base 0, width 0
    "0400000c"          # header 3 at bit 114: base 0x100, width 3
    "ac8f68ac8f68"      # block 3 deltas -4 .. 3, twice
    + "00" * 7)


def r32_pixel(column, row):
    block = block_of(column, row)
    if block == 0:
        return [0x12345678]
    if block == 1:
        return [0xDEADBEEF]
    if block == 2:
        return [0]
    return [0xFC + (row % 2) * 4 + column % 4]


HAND_EXAMPLES = [
    (RGBA8, RGBA8_STREAM, 1, rgba8_pixel),
    (RGBA16F, RGBA16F_STREAM, 2, rgba16f_pixel),
    (R32, R32_STREAM, 1, r32_pixel),
]


@pytest.mark.parametrize("fmt,stream,sectors,pixel", HAND_EXAMPLES, ids=["rgba8", "rgba16f", "r32"])
def test_hand_decode(fmt, stream, sectors, pixel):
    assert len(stream) == 32 * sectors
    assert fce.decode_tile(stream, fmt, sectors) == tile_of(fmt, pixel)


@pytest.mark.parametrize("fmt,stream,sectors,pixel", HAND_EXAMPLES, ids=["rgba8", "rgba16f", "r32"])
def test_hand_encode(fmt, stream, sectors, pixel):
    assert fce.encode_tile(tile_of(fmt, pixel), fmt) == stream


def test_width_clamp_and_zero_fill():
    # R width field 0xf in header 0 and G width field 0xf in header 1, both taken as 8
    stream = bytearray(64)
    stream[0] = 0x10
    stream[4] = 0x0F
    stream[10] = 0xF0
    stream[24:32] = bytes(range(0xF8, 0x100))
    stream[32:64] = b"\xff" * 32

    # pixels 0-7 of block 0 take deltas -8 .. -1, pixels 8-15 lie past bit 256
    one = fce.bytes_to_pixels(fce.decode_tile(stream, RGBA8, 1), RGBA8)
    two = fce.bytes_to_pixels(fce.decode_tile(stream, RGBA8, 2), RGBA8)
    for index in range(16):
        column, row = index % 4, index // 4
        if index < 8:
            assert one[row][column] == [0x08 + index, 0, 0, 0]
        else:
            assert one[row][column] == [0x10, 0, 0, 0]
            assert two[row][column] == [0x0F, 0, 0, 0]

    # block 1 deltas start at bit 320 and read zero in one sector
    assert one[0][4] == [0, 0, 0, 0]
    assert two[0][4] == [0, 0xFF, 0, 0]


def test_width_clamp_rgba16f_r32():
    # a width field at its largest counts as B bits in the stream
    for fmt, field, position in [(RGBA16F, 0x1F, 64), (R32, 0x3F, 32)]:
        spec = FORMATS[fmt]
        stream = (field << position) | ((1 << spec.channel_bits) - 1) << (4 * spec.header_bits + spec.channel_bits)
        data = stream.to_bytes(spec.tile_bytes, "little")
        pixels = fce.bytes_to_pixels(fce.decode_tile(data, fmt, spec.max_sectors), fmt)
        assert pixels[0][0][0] == 0
        assert pixels[0][1][0] == (1 << spec.channel_bits) - 1


# clear fill

def test_clear_tile_layout():
    assert fce.clear_tile(RGBA8, 0x44332211, 0xDEAD)[:8] == bytes.fromhex("1122334411223344")
    assert fce.clear_tile(RGBA16F, 0x44332211, 0x88776655)[:8] == bytes.fromhex("1122334455667788")
    assert fce.clear_tile(R32, 0x44332211, 0x88776655)[:8] == bytes.fromhex("1122334411223344")
    assert len(fce.clear_tile(RGBA16F, 0, 0)) == 512
    assert len(fce.clear_tile(R32, 0, 0)) == 256


# addresses

def test_addresses():
    config = fce.Config(WINDOW_BASE + 0x1300, WINDOW_BASE + 0x40, 0x10100, 300, 2, RGBA8)
    assert config.tile_address(3, 1) == WINDOW_BASE + 0x1300 + 0x10100 + 0x300
    assert config.lines_per_row() == 3
    assert config.line_address(1, 2) == WINDOW_BASE + 0x40 + 5 * 64
    assert [fce.lane_of(config.tile_address(x, 0)) for x in range(8)] == [1, 2, 2, 3, 3, 0, 0, 1]

    # RGBA16F tiles take address bit 8 as zero
    config = fce.Config(WINDOW_BASE + 0x1300, WINDOW_BASE, 0x10100, 4, 2, RGBA16F)
    assert config.tile_address(0, 0) == WINDOW_BASE + 0x1200
    assert config.tile_address(1, 0) == WINDOW_BASE + 0x1400
    assert config.tile_address(1, 1) == WINDOW_BASE + 0x11600
    assert [fce.lane_of(config.tile_address(x, 0)) for x in range(4)] == [1, 2, 3, 0]


# walk

def small_surface(fmt, width, height=1):
    spec = FORMATS[fmt]
    config = fce.Config(
        surface_base=WINDOW_BASE + 0x10000,
        meta_base=WINDOW_BASE + 0x1000,
        pitch=width * spec.tile_bytes + 256,
        width=width,
        height=height,
        fmt=fmt,
        clear_lo=0x11223344,
        clear_hi=0x55667788,
    )
    return config, bytearray(fce.WINDOW_BYTES)


def put(window, address, data):
    offset = address - WINDOW_BASE
    window[offset:offset + len(data)] = data


def get(window, address, length):
    offset = address - WINDOW_BASE
    return bytes(window[offset:offset + length])


def set_codes(window, config, row, line, codes):
    data = bytearray(get(window, config.line_address(row, line), 64))
    for tile, code in codes.items():
        fce.set_code(data, tile, code)
    put(window, config.line_address(row, line), data)


def codes_of(window, config, row, line, count):
    data = get(window, config.line_address(row, line), 64)
    return [fce.get_code(data, tile) for tile in range(count)]


@pytest.mark.parametrize("fmt", ALL_FORMATS)
def test_reserved_codes(fmt):
    config, window = small_surface(fmt, 16)
    rng = random.Random(3)
    spec = FORMATS[fmt]
    for x in range(16):
        put(window, config.tile_address(x, 0), rng.randbytes(spec.tile_bytes))
    set_codes(window, config, 0, 0, {x: x for x in range(16)})
    before = bytes(window)

    final, status = fce.walk(window, config)

    valid = {0x0, 0x1} | {0x8 + n for n in range(spec.max_sectors)}
    reserved = [code for code in range(16) if code not in valid]
    assert reserved == ([2, 3, 4, 5, 6, 7, 14, 15] if fmt == RGBA16F else [2, 3, 4, 5, 6, 7, 11, 12, 13, 14, 15])
    assert status.status == fce.DONE | fce.CODE_ERROR
    assert status.error_addr == config.tile_address(2, 0)
    assert [event for event in status.errors] == [(fce.CODE_ERROR, config.tile_address(x, 0)) for x in reserved]
    assert codes_of(final, config, 0, 0, 16) == [0 if code in valid else code for code in range(16)]
    for x in range(16):
        changed = get(final, config.tile_address(x, 0), spec.tile_bytes) != get(before, config.tile_address(x, 0), spec.tile_bytes)
        assert changed == (x in valid and x != 0)


def test_walk_rgba8_line_rules():
    rng = random.Random(5)
    config, window = small_surface(RGBA8, 130, 2)
    raw = fce.pixels_to_bytes(gen.smooth_pixels(rng, RGBA8, 0.5), RGBA8)
    stream = fce.encode_tile(raw, RGBA8)
    sectors = len(stream) // 32
    stale = rng.randbytes(256)
    put(window, config.tile_address(0, 0), stale)
    put(window, config.tile_address(1, 0), stream + stale[len(stream):])
    put(window, config.tile_address(129, 0), stale)
    set_codes(window, config, 0, 0, {0: 0x1, 1: 0x8 + sectors - 1, 2: 0x0})
    set_codes(window, config, 0, 1, {1: 0x1, 2: 0x9, 100: 0x1, 127: 0xF})

    # row 1 has only expanded tiles, so its lines are not rewritten even with a failing write
    errors = [(fce.WRITE_ERROR, fce.sector_of(config.line_address(1, 0)))]
    final, status = fce.walk(window, config, errors)

    assert status.status == fce.DONE
    assert status.progress == 4
    assert get(final, config.tile_address(0, 0), 256) == fce.clear_tile(RGBA8, 0x11223344, 0)
    assert get(final, config.tile_address(1, 0), 256) == raw
    assert get(final, config.tile_address(129, 0), 256) == fce.clear_tile(RGBA8, 0x11223344, 0)
    assert codes_of(final, config, 0, 0, 3) == [0, 0, 0]
    line = codes_of(final, config, 0, 1, 128)
    assert line[1] == 0 and line[2] == 0x9 and line[100] == 0x1 and line[127] == 0xF


def test_walk_tile_errors():
    config, window = small_surface(RGBA8, 8)
    rng = random.Random(9)
    stream = fce.encode_tile(bytes(256), RGBA8)
    for x in (0, 1):
        put(window, config.tile_address(x, 0), stream + rng.randbytes(256 - len(stream)))
    put(window, config.tile_address(2, 0), rng.randbytes(256))
    set_codes(window, config, 0, 0, {0: 0x8, 1: 0x8, 2: 0x1, 3: 0x1})
    before = bytes(window)
    errors = [
        (fce.READ_ERROR, fce.sector_of(config.tile_address(0, 0))),
        (fce.WRITE_ERROR, fce.sector_of(config.tile_address(2, 0))),
        (fce.READ_ERROR, fce.sector_of(config.tile_address(3, 0))),
    ]

    final, status = fce.walk(window, config, errors)

    assert status.status == fce.DONE | fce.TILE_READ_ERROR | fce.TILE_WRITE_ERROR
    assert status.errors == [
        (fce.TILE_READ_ERROR, config.tile_address(0, 0)),
        (fce.TILE_WRITE_ERROR, config.tile_address(2, 0)),
    ]
    assert status.error_addr == config.tile_address(0, 0)
    assert codes_of(final, config, 0, 0, 4) == [0x8, 0, 0x1, 0]
    for x in (0, 2):
        assert get(final, config.tile_address(x, 0), 256) == get(before, config.tile_address(x, 0), 256)
    assert get(final, config.tile_address(3, 0), 256) == fce.clear_tile(RGBA8, 0x11223344, 0)


def test_walk_metadata_errors():
    config, window = small_surface(R32, 4, 3)
    for row in range(3):
        set_codes(window, config, row, 0, {0: 0x1, 1: 0x1})
    before = bytes(window)
    errors = [
        (fce.READ_ERROR, fce.sector_of(config.line_address(0, 0))),
        (fce.WRITE_ERROR, fce.sector_of(config.line_address(2, 0))),
    ]

    final, status = fce.walk(window, config, errors)

    assert status.status == fce.DONE | fce.META_READ_ERROR | fce.META_WRITE_ERROR
    assert status.progress == 3
    assert status.error_addr == config.line_address(0, 0)
    assert get(final, config.tile_address(0, 0), 512) == get(before, config.tile_address(0, 0), 512)
    assert codes_of(final, config, 0, 0, 4) == [1, 1, 0, 0]
    assert codes_of(final, config, 1, 0, 4) == [0, 0, 0, 0]

    # the failed rewrite leaves written tiles marked cleared
    assert codes_of(final, config, 2, 0, 4) == [1, 1, 0, 0]
    assert get(final, config.tile_address(0, 2), 512) == fce.clear_tile(R32, 0x11223344, 0) * 2


def test_walk_empty_and_dict():
    config, window = small_surface(RGBA8, 0, 5)
    set_codes(window, config, 0, 0, {0: 1})
    final, status = fce.walk(window, config)
    assert (status.status, status.progress, final) == (fce.DONE, 0, window)

    config, window = small_surface(RGBA16F, 1)
    set_codes(window, config, 0, 0, {0: 1})
    final, status = fce.walk(fce.window_to_dict(window), config)
    assert fce.dict_to_window(final)[0x10000:0x10200] == fce.clear_tile(RGBA16F, 0x11223344, 0x55667788)

    with pytest.raises(ValueError):
        fce.walk(window, fce.Config(WINDOW_BASE, WINDOW_BASE, 0, 1, 1, 3))


# committed cases

CASES = REPO / "tests" / "cases"


@pytest.mark.parametrize("name", sorted(gen.CASES))
def test_case_files(name):
    folder = CASES / name
    for path in folder.iterdir():
        assert path.read_text().splitlines()[0] == gen.HEADER

    registers = dict(gen.read_pairs(folder / "regs.hex"))
    config = fce.Config(
        surface_base=registers[fce.REG_SURFACE_BASE_HI] << 32 | registers[fce.REG_SURFACE_BASE_LO],
        meta_base=registers[fce.REG_META_BASE_HI] << 32 | registers[fce.REG_META_BASE_LO],
        pitch=registers[fce.REG_SURFACE_PITCH],
        width=registers[fce.REG_SURFACE_SIZE] & 0xFFFF,
        height=registers[fce.REG_SURFACE_SIZE] >> 16,
        fmt=registers[fce.REG_FORMAT],
        clear_lo=registers[fce.REG_CLEAR_LO],
        clear_hi=registers[fce.REG_CLEAR_HI],
    )
    errors = gen.read_pairs(folder / "errors.hex")
    window = gen.read_window(folder / "memory_in.hex")
    final, status = fce.walk(window, config, errors)
    assert final == gen.read_window(folder / "memory_out.hex")

    expect = gen.read_words(folder / "expect.hex")
    compare = 1 if status.error_count == 1 else 0
    assert expect == [status.status, status.error_addr & 0xFFFFFFFF, status.error_addr >> 32, status.progress, compare]

    # every tile lane is used and every address lies in the window
    lanes = {fce.lane_of(config.tile_address(x, y)) for x in range(config.width) for y in range(config.height)}
    assert lanes == {0, 1, 2, 3}
    assert config.surface_base >> 32 == 0xA5 and config.meta_base >> 32 == 0xA5


def test_cases_match_generator(tmp_path):
    for name in sorted(gen.CASES):
        gen.generate(name, tmp_path)
        for path in sorted((CASES / name).iterdir()):
            assert (tmp_path / name / path.name).read_bytes() == path.read_bytes(), path
        assert sorted(p.name for p in (tmp_path / name).iterdir()) == sorted(p.name for p in (CASES / name).iterdir())
