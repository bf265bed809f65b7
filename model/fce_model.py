from dataclasses import dataclass

SECTOR_BYTES = 32
WINDOW_BASE = 0x000000A5_00000000
WINDOW_SECTORS = 65536
WINDOW_BYTES = WINDOW_SECTORS * SECTOR_BYTES

RGBA8 = 0
RGBA16F = 1
R32 = 2

CODE_EXPANDED = 0x0
CODE_CLEARED = 0x1
CODE_COMPRESSED = 0x8

LINE_TILES = 128
LINE_BYTES = 64

# status bits
BUSY = 1 << 0
DONE = 1 << 1
ABORTED = 1 << 2
TILE_READ_ERROR = 1 << 3
TILE_WRITE_ERROR = 1 << 4
META_READ_ERROR = 1 << 5
META_WRITE_ERROR = 1 << 6
CODE_ERROR = 1 << 7

# error kinds of the memory model
READ_ERROR = 1
WRITE_ERROR = 2

# register offsets
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_IRQ_ENABLE = 0x00C
REG_SURFACE_BASE_LO = 0x010
REG_SURFACE_BASE_HI = 0x014
REG_META_BASE_LO = 0x018
REG_META_BASE_HI = 0x01C
REG_SURFACE_PITCH = 0x020
REG_SURFACE_SIZE = 0x024
REG_FORMAT = 0x028
REG_CLEAR_LO = 0x030
REG_CLEAR_HI = 0x034
REG_ERROR_ADDR_LO = 0x040
REG_ERROR_ADDR_HI = 0x044
REG_PROGRESS = 0x048


@dataclass(frozen=True)
class Format:
    name: str
    tile_bytes: int
    channels: int
    channel_bits: int
    width_bits: int
    max_sectors: int

    @property
    def pixel_bytes(self):
        return self.channels * self.channel_bits // 8

    @property
    def header_bits(self):
        return self.channels * (self.channel_bits + self.width_bits)

    @property
    def fit_bits(self):
        return self.tile_bytes * 8 * 3 // 8


FORMATS = {
    RGBA8: Format("RGBA8", 256, 4, 8, 4, 3),
    RGBA16F: Format("RGBA16F", 512, 4, 16, 5, 6),
    R32: Format("R32", 256, 1, 32, 6, 3),
}


def compressed_code(sectors):
    return CODE_COMPRESSED + sectors - 1


def code_sectors(code, fmt):
    """Sectors of a compressed code, or None when the code is not a valid compressed code."""
    if code < CODE_COMPRESSED:
        return None
    sectors = code - CODE_COMPRESSED + 1
    if sectors > FORMATS[fmt].max_sectors:
        return None
    return sectors


# pixels

def block_pixels(block):
    """(column, row) of the 16 pixels of a 4x4 block in raster order."""
    left = 4 * (block % 2)
    top = 4 * (block // 2)
    return [(left + p % 4, top + p // 4) for p in range(16)]


def pixels_to_bytes(pixels, fmt):
    """Pack pixels[row][column][channel] into a raw tile."""
    spec = FORMATS[fmt]
    channel_bytes = spec.channel_bits // 8
    out = bytearray(spec.tile_bytes)
    for row in range(8):
        for column in range(8):
            offset = (8 * row + column) * spec.pixel_bytes
            for channel in range(spec.channels):
                value = pixels[row][column][channel]
                start = offset + channel * channel_bytes
                out[start:start + channel_bytes] = value.to_bytes(channel_bytes, "little")
    return bytes(out)


def bytes_to_pixels(raw, fmt):
    spec = FORMATS[fmt]
    channel_bytes = spec.channel_bits // 8
    pixels = []
    for row in range(8):
        line = []
        for column in range(8):
            offset = (8 * row + column) * spec.pixel_bytes
            line.append([
                int.from_bytes(raw[offset + c * channel_bytes:offset + (c + 1) * channel_bytes], "little")
                for c in range(spec.channels)
            ])
        pixels.append(line)
    return pixels


def clear_tile(fmt, clear_lo, clear_hi):
    spec = FORMATS[fmt]
    if fmt == RGBA16F:
        pixel = clear_lo.to_bytes(4, "little") + clear_hi.to_bytes(4, "little")
    else:
        pixel = clear_lo.to_bytes(4, "little")
    return pixel * (spec.tile_bytes // spec.pixel_bytes)


# block codec

def signed_width(delta):
    """Smallest two's-complement width holding delta (0 for a zero delta)."""
    if delta == 0:
        return 0
    if delta > 0:
        return delta.bit_length() + 1
    return (-delta - 1).bit_length() + 1


def choose_base(values, bits):
    """Base and width of one channel of one block.

    The midpoint is taken both over the unsigned and over the signed view of
    the values, and the narrower result kept, so that values around zero in
    the signed view (for example 0xFFFF and 0x0000) still give a narrow delta.
    """
    modulus = 1 << bits
    half = modulus >> 1
    best = None
    for signed in (False, True):
        view = [v - modulus if signed and v >= half else v for v in values]
        low = min(view)
        high = max(view)
        base = low + (high - low + 1) // 2
        width = max(signed_width(v - base) for v in view)
        if best is None or width < best[1]:
            best = (base % modulus, width)
    return best


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, width):
        if width:
            self.value |= (value & ((1 << width) - 1)) << self.length
            self.length += width


def stream_length(widths, fmt):
    spec = FORMATS[fmt]
    return 4 * spec.header_bits + sum(16 * sum(block) for block in widths)


def encode_tile(pixels, fmt):
    """Compressed stream of a tile, padded to whole sectors, or None when it does not fit.

    pixels is either a raw tile (bytes) or pixels[row][column][channel].
    """
    spec = FORMATS[fmt]
    if isinstance(pixels, (bytes, bytearray)):
        pixels = bytes_to_pixels(pixels, fmt)
    modulus = 1 << spec.channel_bits

    bases = []
    widths = []
    for block in range(4):
        places = block_pixels(block)
        block_bases = []
        block_widths = []
        for channel in range(spec.channels):
            base, width = choose_base([pixels[row][column][channel] for column, row in places], spec.channel_bits)
            block_bases.append(base)
            block_widths.append(width)
        bases.append(block_bases)
        widths.append(block_widths)

    if stream_length(widths, fmt) > spec.fit_bits:
        return None

    # headers
    writer = BitWriter()
    for block in range(4):
        for channel in range(spec.channels):
            writer.put(bases[block][channel], spec.channel_bits)
        for channel in range(spec.channels):
            writer.put(widths[block][channel], spec.width_bits)

    # deltas
    for block in range(4):
        for column, row in block_pixels(block):
            for channel in range(spec.channels):
                delta = (pixels[row][column][channel] - bases[block][channel]) % modulus
                writer.put(delta, widths[block][channel])

    sectors = max(1, -(-writer.length // 256))
    return writer.value.to_bytes(sectors * SECTOR_BYTES, "little")


def decode_tile(tile_bytes, fmt, sectors):
    """Raw tile rebuilt from the first `sectors` sectors of tile_bytes."""
    spec = FORMATS[fmt]
    stream = int.from_bytes(bytes(tile_bytes[:sectors * SECTOR_BYTES]), "little")
    stream &= (1 << (256 * sectors)) - 1
    bits = spec.channel_bits
    modulus = 1 << bits

    def field(position, width):
        return (stream >> position) & ((1 << width) - 1)

    # headers
    bases = []
    widths = []
    for block in range(4):
        start = block * spec.header_bits
        bases.append([field(start + c * bits, bits) for c in range(spec.channels)])
        width_start = start + spec.channels * bits
        widths.append([
            min(field(width_start + c * spec.width_bits, spec.width_bits), bits)
            for c in range(spec.channels)
        ])

    # deltas
    pixels = [[[0] * spec.channels for _ in range(8)] for _ in range(8)]
    position = 4 * spec.header_bits
    for block in range(4):
        for column, row in block_pixels(block):
            for channel in range(spec.channels):
                width = widths[block][channel]
                delta = field(position, width)
                if width and delta >> (width - 1):
                    delta -= 1 << width
                pixels[row][column][channel] = (bases[block][channel] + delta) % modulus
                position += width
    return pixels_to_bytes(pixels, fmt)


# surface walk

@dataclass
class Config:
    surface_base: int
    meta_base: int
    pitch: int
    width: int
    height: int
    fmt: int
    clear_lo: int = 0
    clear_hi: int = 0

    def registers(self):
        """Register writes (offset, value) as the register port stores them."""
        return [
            (REG_SURFACE_BASE_LO, self.surface_base & 0xFFFFFF00),
            (REG_SURFACE_BASE_HI, self.surface_base >> 32),
            (REG_META_BASE_LO, self.meta_base & 0xFFFFFFC0),
            (REG_META_BASE_HI, self.meta_base >> 32),
            (REG_SURFACE_PITCH, self.pitch & 0xFFFFFF00),
            (REG_SURFACE_SIZE, (self.height & 0xFFFF) << 16 | (self.width & 0xFFFF)),
            (REG_FORMAT, self.fmt & 3),
            (REG_CLEAR_LO, self.clear_lo & 0xFFFFFFFF),
            (REG_CLEAR_HI, self.clear_hi & 0xFFFFFFFF),
        ]

    def lines_per_row(self):
        return -(-self.width // LINE_TILES)

    def line_address(self, row, line):
        base = self.meta_base & ~0x3F
        return (base + (row * self.lines_per_row() + line) * LINE_BYTES) & (2**64 - 1)

    def tile_address(self, x, y):
        spec = FORMATS[self.fmt]
        base = self.surface_base & ~0xFF
        pitch = self.pitch & 0xFFFFFF00
        address = base + y * pitch + x * spec.tile_bytes
        return address & (2**64 - 1) & ~(spec.tile_bytes - 1)


def lane_of(address):
    return (address >> 9) & 3


def window_offset(address, length):
    offset = address - WINDOW_BASE
    if offset < 0 or offset + length > WINDOW_BYTES:
        raise ValueError("access at 0x%016x of %d bytes lies outside the window" % (address, length))
    return offset


def sector_of(address):
    return window_offset(address, SECTOR_BYTES) // SECTOR_BYTES


def get_code(line, tile):
    return (line[tile // 2] >> (4 * (tile % 2))) & 0xF


def set_code(line, tile, code):
    shift = 4 * (tile % 2)
    line[tile // 2] = (line[tile // 2] & ~(0xF << shift)) | (code << shift)


@dataclass
class Status:
    status: int
    error_addr: int
    progress: int
    errors: list

    @property
    def error_count(self):
        return len(self.errors)


def walk(memory, config, errors=()):
    """Final memory (of the type given) and Status of one walk.

    errors holds (kind, sector index) pairs. A failed write burst is dropped
    whole. Error events are kept in walk order, and the first sets ERROR_ADDR.
    """
    as_dict = isinstance(memory, dict)
    window = dict_to_window(memory) if as_dict else bytearray(memory)
    if len(window) != WINDOW_BYTES:
        raise ValueError("window must be %d bytes" % WINDOW_BYTES)
    if config.fmt not in FORMATS:
        raise ValueError("format %d is refused at start" % config.fmt)

    read_errors = {sector for kind, sector in errors if kind == READ_ERROR}
    write_errors = {sector for kind, sector in errors if kind == WRITE_ERROR}
    spec = FORMATS[config.fmt]
    events = []
    status = DONE
    progress = 0

    def read(address, length):
        offset = window_offset(address, length)
        return bytes(window[offset:offset + length]), sector_of(address) in read_errors

    def write(address, data):
        offset = window_offset(address, len(data))
        if sector_of(address) in write_errors:
            return False
        window[offset:offset + len(data)] = data
        return True

    def report(bit, address):
        nonlocal status
        status |= bit
        events.append((bit, address))

    clear = clear_tile(config.fmt, config.clear_lo, config.clear_hi)
    lines = config.lines_per_row() if config.height else 0

    for row in range(config.height):
        for line_index in range(lines):
            line_address = config.line_address(row, line_index)
            data, failed = read(line_address, LINE_BYTES)
            progress += 1
            if failed:
                report(META_READ_ERROR, line_address)
                continue

            line = bytearray(data)
            valid = min(LINE_TILES, config.width - LINE_TILES * line_index)
            dispatched = 0
            for tile in range(valid):
                code = get_code(line, tile)
                address = config.tile_address(LINE_TILES * line_index + tile, row)
                if code == CODE_EXPANDED:
                    continue
                if code == CODE_CLEARED:
                    dispatched += 1
                    result = clear
                else:
                    sectors = code_sectors(code, config.fmt)
                    if sectors is None:
                        report(CODE_ERROR, address)
                        continue
                    dispatched += 1
                    stored, failed = read(address, sectors * SECTOR_BYTES)
                    if failed:
                        report(TILE_READ_ERROR, address)
                        continue
                    result = decode_tile(stored, config.fmt, sectors)
                if write(address, result):
                    set_code(line, tile, CODE_EXPANDED)
                else:
                    report(TILE_WRITE_ERROR, address)

            if dispatched and not write(line_address, bytes(line)):
                report(META_WRITE_ERROR, line_address)

    error_addr = events[0][1] if events else 0
    result = window_to_dict(window) if as_dict else window
    return result, Status(status, error_addr, progress, events)


# window images

def dict_to_window(sectors):
    window = bytearray(WINDOW_BYTES)
    for index, data in sectors.items():
        if not 0 <= index < WINDOW_SECTORS or len(data) != SECTOR_BYTES:
            raise ValueError("bad sector %r" % (index,))
        window[index * SECTOR_BYTES:(index + 1) * SECTOR_BYTES] = data
    return window


def window_to_dict(window):
    sectors = {}
    zero = bytes(SECTOR_BYTES)
    for index in range(WINDOW_SECTORS):
        data = bytes(window[index * SECTOR_BYTES:(index + 1) * SECTOR_BYTES])
        if data != zero:
            sectors[index] = data
    return sectors
