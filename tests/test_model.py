import json
import pathlib
import random
import struct
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import czc_model as czc  # noqa: E402

CASES = ROOT / "tests" / "cases"


def load(name):
    return json.loads((CASES / name).read_text())


def words(hex_words):
    assert len(hex_words) == 32
    return [int(word, 16) for word in hex_words]


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def case_tiles(*names):
    for name in names:
        for tile in load(name)["tiles"]:
            yield pytest.param(tile, id="%s: %s" % (name, tile["name"]))


ALL_CASES = list(case_tiles("round_trip.json", "raw_threshold.json", "special_floats.json",
                            "prediction_wrap.json", "r4_pair.json"))
EXPECTED = [case for case in ALL_CASES if "counts" in case.values[0]]
BUILT = [case for case in ALL_CASES if "residuals" in case.values[0]]


# INTEGER MAP

def test_map_is_inverse_on_edge_patterns():
    patterns = [0, 1, 0x7FFF_FFFF, 0x8000_0000, 0x8000_0001, 0xFFFF_FFFF, 0x7F80_0000,
                0xFF80_0000, 0x7FC0_0000, 0x3F80_0000]
    for sample in patterns:
        assert czc.from_ordered(czc.to_ordered(sample)) == sample
        assert czc.to_ordered(czc.from_ordered(sample)) == sample


def test_map_keeps_float_order():
    values = [float("-inf"), -3.0e38, -1.0, -1.0e-40, -0.0, 0.0, 1.0e-45, 1.0e-40, 0.5, 1.0, 3.0e38,
              float("inf")]
    ordered = [czc.to_ordered(float_bits(v)) for v in values]
    assert ordered == sorted(ordered)
    assert len(set(ordered)) == len(ordered)
    assert czc.to_ordered(0x8000_0000) + 1 == czc.to_ordered(0)


def test_map_on_random_patterns():
    rng = random.Random(1)
    for _ in range(2000):
        a, b = rng.getrandbits(32), rng.getrandbits(32)
        assert czc.from_ordered(czc.to_ordered(a)) == a
        if not any(((s >> 23) & 0xFF) == 0xFF and s & 0x7F_FFFF for s in (a, b)):
            fa = struct.unpack("<f", struct.pack("<I", a))[0]
            fb = struct.unpack("<f", struct.pack("<I", b))[0]
            if fa < fb:
                assert czc.to_ordered(a) < czc.to_ordered(b)


# CASE FILES

@pytest.mark.parametrize("case", ALL_CASES)
def test_round_trip(case):
    samples = words(case["samples"])
    tile = czc.compress_tile(samples, case["enable"], case["max_sectors"])
    assert czc.decompress_sectors(tile.sectors) == samples


@pytest.mark.parametrize("case", EXPECTED)
def test_expected_sizes(case):
    samples = words(case["samples"])
    tile = czc.compress_tile(samples, case["enable"], case["max_sectors"])
    assert tile.counts == case["counts"]
    assert tile.bits == case["bits"]
    assert tile.needed == case["needed"]
    assert tile.raw == case["raw"]
    assert tile.size == case["size"]
    assert len(tile.sectors) == (4 if case["raw"] else case["needed"])


@pytest.mark.parametrize("case", BUILT)
def test_expected_plane_and_residuals(case):
    residual, plane = czc.residuals(words(case["samples"]))
    assert ["%08x" % value for value in plane] == case["plane"]
    assert ["%08x" % value for value in residual] == case["residuals"]


@pytest.mark.parametrize("case", EXPECTED)
def test_metadata_words(case):
    samples = words(case["samples"])
    tile = czc.compress_tile(samples, case["enable"], case["max_sectors"], addr=0xABCD_0123_4567)
    plane = tile.plane_word()
    assert [(plane >> (6 * g)) & 0x3F for g in range(8)] == case["counts"]
    assert (plane >> 48) & 3 == case["size"]
    assert (plane >> 50) & 1 == int(case["raw"])
    assert plane >> 51 == 0
    header = tile.header_word()
    assert header & ((1 << 48) - 1) == 0xABCD_0123_4567
    assert header >> 48 == case["size"]


def test_r4_tile_chunks():
    first = load("r4_pair.json")["tiles"][0]
    tile = czc.compress_tile(words(first["samples"]))
    chunks = [4 * (tile.counts[2 * y] + tile.counts[2 * y + 1]) for y in range(4)]
    assert chunks == [256, 0, 0, 256]
    assert tile.bits == 656
    assert [s.index for s in tile.sectors] == [0, 1, 2]
    assert all(s.size == 3 for s in tile.sectors)


# BIT STRING LAYOUT

def bit_string(tile):
    value = 0
    for k, sector in enumerate(tile.sectors):
        value |= sector.data << (256 * k)
    return value


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


@pytest.mark.parametrize("seed", range(20))
def test_layout_follows_field_table(seed):
    rng = random.Random(seed)
    base = rng.getrandbits(32)
    samples = [czc.from_ordered((base + rng.getrandbits(rng.choice([0, 3, 9, 17]))) & czc.MASK32)
               for _ in range(32)]
    tile = czc.compress_tile(samples, max_sectors=3)
    if tile.raw:
        assert [s.data for s in tile.sectors] == czc.beats_from_samples(samples)
        return
    value = bit_string(tile)
    ordered = [czc.to_ordered(s) for s in samples]
    anchor = ordered[0]
    gx = (ordered[1] - anchor) & czc.MASK32
    gy = (ordered[8] - anchor) & czc.MASK32
    assert [field(value, 6 * g, 6) for g in range(8)] == tile.counts
    assert field(value, 48, 32) == anchor
    assert field(value, 80, 32) == gx
    assert field(value, 112, 32) == gy
    for g in range(8):
        y, x0, w = g // 2, 4 * (g % 2), tile.counts[g]
        for j in range(4):
            x = x0 + j
            start = 144 + 4 * sum(tile.counts[:g]) + j * w
            predicted = (anchor + x * gx + y * gy) & czc.MASK32
            assert field(value, start, w) == (ordered[8 * y + x] ^ predicted) & ((1 << w) - 1)
    assert value >> tile.bits == 0


def test_fixed_residuals_are_zero():
    rng = random.Random(5)
    for _ in range(200):
        samples = [rng.getrandbits(32) for _ in range(32)]
        residual, _ = czc.residuals(samples)
        assert residual[0] == residual[1] == residual[8] == 0


def test_raw_tile_sends_beats_unchanged():
    rng = random.Random(9)
    samples = [rng.getrandbits(32) for _ in range(32)]
    tile = czc.compress_tile(samples, enable=0, max_sectors=3, addr=0x42)
    assert tile.raw and tile.size == 0
    assert [s.data for s in tile.sectors] == czc.beats_from_samples(samples)
    assert [s.index for s in tile.sectors] == [0, 1, 2, 3]
    assert all(s.addr == 0x42 for s in tile.sectors)


def test_random_round_trip_and_sizes():
    rng = random.Random(11)
    sizes = set()
    for _ in range(300):
        base = rng.getrandbits(32)
        spread = rng.choice([0, 1, 6, 12, 20, 32])
        samples = [czc.from_ordered((base + rng.getrandbits(spread)) & czc.MASK32) for _ in range(32)]
        max_sectors = rng.randrange(4)
        tile = czc.compress_tile(samples, 1, max_sectors)
        assert czc.decompress_sectors(tile.sectors) == samples
        assert tile.raw == (tile.needed > max_sectors)
        sizes.add(tile.size)
    assert sizes == {0, 1, 2, 3}


def test_decompress_rejects_wrong_sector_count():
    tile = czc.compress_tile([0x3F00_0000] * 32)
    with pytest.raises(ValueError):
        czc.decompress_sectors(tile.sectors + tile.sectors)


# STREAM FRAMING AND CONFIGURATION

def framing_beats(case):
    tiles = {name: czc.beats_from_samples(words(hex_words)) for name, hex_words in case["tiles"].items()}
    for entry in case["beats"]:
        if "cfg" in entry:
            yield czc.Beat(int(entry["cfg"], 16), 0, True, entry["last"])
        else:
            data = tiles[entry["tile"]][entry["beat"]]
            yield czc.Beat(data, int(entry["addr"], 16), False, entry.get("last", False))


def test_framing_case():
    case = load("framing.json")
    stream = czc.Stream()
    kept = []
    for beat in framing_beats(case):
        tile = stream.accept(beat)
        if tile:
            kept.append({"addr": "0x%02x" % tile.addr, "size": tile.size})
    assert kept == case["expect"]
    assert stream.dropped == case["dropped"]


def test_reset_in_mid_tile():
    flat = czc.tile_beats([0x3F00_0000] * 32, addr=0x11)
    stream = czc.Stream()
    assert stream.run(flat[:2]) == []
    stream.reset()
    assert stream.run(flat[2:]) == []
    sectors = stream.run(czc.tile_beats([0x3F00_0000] * 32, addr=0x12))
    assert [(s.addr, s.index, s.size) for s in sectors] == [(0x12, 0, 1)]


def test_reset_restores_configuration():
    stream = czc.Stream()
    stream.accept(czc.config_beat(0, 3))
    stream.reset()
    sectors = stream.run(czc.tile_beats([0x3F00_0000] * 32))
    assert len(sectors) == 1


def test_stream_sectors_decode():
    rng = random.Random(3)
    beats, expected = [], []
    for k in range(40):
        if k % 7 == 3:
            beats.append(czc.config_beat(1, rng.randrange(4)))
        base = rng.getrandbits(32)
        samples = [czc.from_ordered((base + rng.getrandbits(rng.choice([0, 8, 24]))) & czc.MASK32)
                   for _ in range(32)]
        beats.extend(czc.tile_beats(samples, addr=k))
        expected.append(samples)
    sectors = czc.Stream().run(beats)
    decoded = []
    while sectors:
        count = 4 if sectors[0].size == 0 else sectors[0].size
        tile, sectors = sectors[:count], sectors[count:]
        assert len({s.addr for s in tile}) == 1
        decoded.append(czc.decompress_sectors(tile))
    assert decoded == expected
