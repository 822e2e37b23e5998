MASK32 = 0xFFFF_FFFF
SIGN = 0x8000_0000

SAMPLES = 32
BEATS = 4
GROUPS = 8
HEADER_BITS = 144
SECTOR_BITS = 256
RAW_SECTORS = 4

RESET_ENABLE = 1
RESET_MAX_SECTORS = 3


# INTEGER MAP

def to_ordered(sample):
    return (~sample & MASK32) if sample & SIGN else sample ^ SIGN


def from_ordered(value):
    return value ^ SIGN if value & SIGN else (~value & MASK32)


# BEATS AND SAMPLES

def beats_from_samples(samples):
    beats = []
    for y in range(BEATS):
        beat = 0
        for x in range(8):
            beat |= samples[8 * y + x] << (32 * x)
        beats.append(beat)
    return beats


def samples_from_beats(beats):
    return [(beats[i // 8] >> (32 * (i % 8))) & MASK32 for i in range(SAMPLES)]


def group_of(x, y):
    return 2 * y + x // 4


# PLANE PREDICTION

def plane(ordered):
    anchor = ordered[0]
    gx = (ordered[1] - anchor) & MASK32
    gy = (ordered[8] - anchor) & MASK32
    return anchor, gx, gy


def predict(anchor, gx, gy, x, y):
    return (anchor + x * gx + y * gy) & MASK32


def residuals(samples):
    ordered = [to_ordered(s) for s in samples]
    anchor, gx, gy = plane(ordered)
    result = []
    for i, u in enumerate(ordered):
        result.append(u ^ predict(anchor, gx, gy, i % 8, i // 8))
    return result, (anchor, gx, gy)


def plane_counts(residual):
    counts = [0] * GROUPS
    for i, r in enumerate(residual):
        g = group_of(i % 8, i // 8)
        counts[g] = max(counts[g], r.bit_length())
    return counts


def compressed_bits(counts):
    return HEADER_BITS + 4 * sum(counts)


def sectors_for(bits):
    return -(-bits // SECTOR_BITS)


def size_code(sectors):
    return sectors % 4


def is_raw(sectors, enable, max_sectors):
    return not enable or sectors > max_sectors


# BIT STRING

class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, field, width):
        if width:
            self.value |= (field & ((1 << width) - 1)) << self.length
            self.length += width


class BitReader:
    def __init__(self, value, length):
        self.value = value
        self.length = length
        self.position = 0

    def get(self, width):
        if self.position + width > self.length:
            raise ValueError("bit string too short")
        field = (self.value >> self.position) & ((1 << width) - 1)
        self.position += width
        return field


def encode(samples):
    residual, (anchor, gx, gy) = residuals(samples)
    counts = plane_counts(residual)
    writer = BitWriter()
    for w in counts:
        writer.put(w, 6)
    writer.put(anchor, 32)
    writer.put(gx, 32)
    writer.put(gy, 32)
    for g in range(GROUPS):
        y, x0 = g // 2, 4 * (g % 2)
        for j in range(4):
            writer.put(residual[8 * y + x0 + j], counts[g])
    assert writer.length == compressed_bits(counts)
    return writer.value, writer.length, counts


def decode(value, length):
    reader = BitReader(value, length)
    counts = [reader.get(6) for _ in range(GROUPS)]
    if max(counts) > 32:
        raise ValueError("plane count above 32")
    anchor = reader.get(32)
    gx = reader.get(32)
    gy = reader.get(32)
    samples = [0] * SAMPLES
    for g in range(GROUPS):
        y, x0 = g // 2, 4 * (g % 2)
        for j in range(4):
            x = x0 + j
            r = reader.get(counts[g])
            samples[8 * y + x] = from_ordered(r ^ predict(anchor, gx, gy, x, y))
    return samples


# TILES AND SECTORS

class Sector:
    def __init__(self, data, index, size, addr=0):
        self.data = data
        self.index = index
        self.size = size
        self.addr = addr

    def key(self):
        return (self.data, self.index, self.size, self.addr)

    def __eq__(self, other):
        return self.key() == other.key()

    def __repr__(self):
        return "Sector(index=%d, size=%d, addr=0x%012x, data=0x%064x)" % (
            self.index, self.size, self.addr, self.data)


class TileResult:
    def __init__(self, samples, enable=RESET_ENABLE, max_sectors=RESET_MAX_SECTORS, addr=0):
        value, bits, counts = encode(samples)
        self.counts = counts
        self.bits = bits
        self.needed = sectors_for(bits)
        self.raw = is_raw(self.needed, enable, max_sectors)
        self.sent = RAW_SECTORS if self.raw else self.needed
        self.size = size_code(self.sent)
        self.addr = addr
        if self.raw:
            words = beats_from_samples(samples)
        else:
            mask = (1 << SECTOR_BITS) - 1
            words = [(value >> (SECTOR_BITS * k)) & mask for k in range(self.sent)]
        self.sectors = [Sector(word, k, self.size, addr) for k, word in enumerate(words)]

    def plane_word(self):
        word = 0
        for g, w in enumerate(self.counts):
            word |= w << (6 * g)
        return word | (self.size << 48) | (int(self.raw) << 50)

    def header_word(self):
        return (self.addr & ((1 << 48) - 1)) | (self.size << 48)


def compress_tile(samples, enable=RESET_ENABLE, max_sectors=RESET_MAX_SECTORS, addr=0):
    return TileResult(samples, enable, max_sectors, addr)


def decompress_sectors(sectors):
    size = sectors[0].size
    expected = RAW_SECTORS if size == 0 else size
    if len(sectors) != expected or [s.index for s in sectors] != list(range(expected)):
        raise ValueError("sector count or order does not match size code %d" % size)
    if size == 0:
        return samples_from_beats([s.data for s in sectors])
    value = 0
    for k, sector in enumerate(sectors):
        value |= sector.data << (SECTOR_BITS * k)
    return decode(value, SECTOR_BITS * size)


# STREAM FRAMING

class Beat:
    def __init__(self, data=0, addr=0, cfg=False, last=False):
        self.data = data
        self.addr = addr
        self.cfg = cfg
        self.last = last


def tile_beats(samples, addr=0):
    beats = beats_from_samples(samples)
    return [Beat(beat, addr, False, k == BEATS - 1) for k, beat in enumerate(beats)]


def config_beat(enable, max_sectors):
    return Beat((enable & 1) | ((max_sectors & 3) << 1), 0, True, True)


class Stream:
    def __init__(self):
        self.reset()

    def reset(self):
        self.enable = RESET_ENABLE
        self.max_sectors = RESET_MAX_SECTORS
        self.frame = []
        self.long_frame = False
        self.tile_config = None
        self.dropped = 0

    def accept(self, beat):
        if beat.cfg:
            if beat.last:
                self.enable = beat.data & 1
                self.max_sectors = (beat.data >> 1) & 3
            return None

        if self.long_frame:
            if beat.last:
                self.long_frame = False
            return None

        if not self.frame:
            self.tile_config = (self.enable, self.max_sectors, beat.addr)
        self.frame.append(beat)

        if len(self.frame) < BEATS:
            if beat.last:
                self.frame = []
                self.dropped += 1
            return None

        frame, self.frame = self.frame, []
        if not beat.last:
            self.long_frame = True
            self.dropped += 1
            return None

        enable, max_sectors, addr = self.tile_config
        samples = samples_from_beats([b.data for b in frame])
        return compress_tile(samples, enable, max_sectors, addr)

    def run(self, beats):
        sectors = []
        for beat in beats:
            tile = self.accept(beat)
            if tile:
                sectors.extend(tile.sectors)
        return sectors
