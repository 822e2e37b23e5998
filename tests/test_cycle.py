import json
import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import czc_cycle as cc  # noqa: E402
import czc_model  # noqa: E402

LATENCY_PLANNED = 24
LATENCY_LIMIT = 32
ENGINE_SHARE_LIMIT = 22

R4 = cc.TileKind([32, 32, 0, 0, 0, 0, 32, 32])
EIGHT_PLANES = cc.TileKind([8] * 8)
MIXED = [cc.RAW, cc.ONE_SECTOR, R4, EIGHT_PLANES]


def stall(start, length):
    return lambda cycle: not (start <= cycle < start + length)


def run(kinds, options=None, out_ready=None, **kwargs):
    model = cc.EngineModel(cc.tiles(kinds), options or cc.Options(), out_ready, **kwargs)
    return model.run()


def release(options, start=200, length=300, count=128, kinds=None):
    model = run(kinds or [cc.RAW] * 260, options, stall(start, length))
    first = min(seq for seq, cycle in model.last_sector.items() if cycle >= start + length)
    return model, model.rate(first, count)


def assert_clean(model):
    assert not model.errors, dict(model.errors)
    assert model.check_order()
    assert model.credits == model.options.credits


# LATENCY

def test_idle_latency_one_sector_tile():
    model = run([cc.ONE_SECTOR])
    assert model.latency(0) == LATENCY_PLANNED
    assert_clean(model)


def test_idle_latency_raw_and_three_sector_tiles():
    assert run([cc.RAW]).latency(0) == 21
    assert run([R4]).latency(0) == 21


def test_engine_share_of_idle_latency():
    model = run([cc.ONE_SECTOR])
    pins_in = model.accepted[0] + model.options.spine_stages
    pins_out = model.first_sector[0] - 4
    assert pins_out - pins_in <= ENGINE_SHARE_LIMIT


@pytest.mark.parametrize("kinds", [[cc.RAW], MIXED, [R4, cc.ONE_SECTOR]], ids=["raw", "mixed", "r4-one"])
def test_full_rate(kinds):
    model = run(kinds * (160 // len(kinds)))
    rate, lost = model.rate(16, 128)
    assert lost == 0 and rate == 1.0
    assert max(model.latencies().values()) <= LATENCY_PLANNED
    assert model.stats["pass 2 lost cycles"] == 0
    assert model.stats["sector lost cycles"] == 0
    assert_clean(model)


def test_r4_pair_back_to_back():
    cases = json.loads((ROOT / "tests" / "cases" / "r4_pair.json").read_text())["tiles"]
    kinds = []
    for case in cases:
        samples = [int(word, 16) for word in case["samples"]]
        tile = czc_model.compress_tile(samples, case["enable"], case["max_sectors"])
        assert tile.counts == case["counts"]
        kinds.append(cc.TileKind(tile.counts))
    assert kinds[0].words[-1] == (3, 2)
    model = run(kinds * 80)
    assert model.rate(16, 128) == (1.0, 0)
    assert model.stats["two packed words in one cycle"] >= 79
    assert max(model.latencies().values()) <= LATENCY_PLANNED
    assert_clean(model)


# RELEASE FROM A LONG EAST STALL

@pytest.mark.parametrize("credit_stages", [2, 3, 4, 5])
@pytest.mark.parametrize("length,start", [(250, 200), (300, 203)])
def test_release_full_rate_with_write_buffer(credit_stages, length, start):
    options = cc.Options(write_buffer=6, packed_buffer=2, credit_stages=credit_stages)
    model, (rate, lost) = release(options, start, length)
    assert lost == 0
    assert model.stats["sector lost cycles"] == 0
    assert_clean(model)


@pytest.mark.parametrize("credit_stages", [3, 5])
def test_release_without_write_buffer_loses_rate(credit_stages):
    options = cc.Options(write_buffer=0, packed_buffer=2, credit_stages=credit_stages)
    model, (rate, lost) = release(options, 200, 300)
    assert rate < 0.9
    assert model.stats["pass 2 lost cycles"] > 100
    assert_clean(model)


def test_short_write_buffer_is_worse_than_none():
    options = cc.Options(write_buffer=5, packed_buffer=2, credit_stages=2)
    model, (rate, lost) = release(options, 200, 300)
    assert rate < 0.9


@pytest.mark.parametrize("residual_stages,depth", [(3, 1), (6, 2)])
def test_release_packed_buffer_depth(residual_stages, depth):
    options = cc.Options(packed_buffer=depth, residual_stages=residual_stages)
    model, (rate, lost) = release(options)
    assert lost == 0
    assert model.stats["sector lost cycles"] == 0
    assert_clean(model)


def test_release_without_packed_buffer_loses_rate():
    options = cc.Options(write_buffer=6, packed_buffer=0)
    model, (rate, lost) = release(options)
    assert rate < 0.6
    assert model.stats["sector lost cycles"] > 100


def test_release_mixed_tiles():
    options = cc.Options(write_buffer=6, packed_buffer=2)
    model, (rate, lost) = release(options, kinds=MIXED * 70)
    assert lost <= 0
    assert_clean(model)


# METADATA ARBITRATION

def test_metadata_keeps_up_in_recovery():
    model, (rate, lost) = release(cc.Options(write_buffer=6, packed_buffer=2))
    assert lost == 0
    accesses = model.meta_accesses
    assert accesses["write"] == 2 * len(model.last_sector)
    assert accesses["header read"] == len(model.last_sector)
    assert accesses["plane read"] + model.stats["plane words forwarded"] == len(model.last_sector)
    assert accesses["plane read"] >= 60
    assert_clean(model)


def test_plane_word_without_prefetch_is_late():
    model, _ = release(cc.Options(plane_registers=1))
    assert model.errors["plane word late"] > 0


def test_header_word_without_prefetch_costs_rate():
    model, (rate, lost) = release(cc.Options(header_registers=1))
    assert lost > 100


@pytest.mark.parametrize("alternate", [True, False])
def test_metadata_slack(alternate):
    model, (rate, lost) = release(cc.Options(readers_alternate=alternate))
    assert lost == 0
    assert model.slack["plane"] >= 1 and model.slack["header"] >= 1


# CASE 1: OUT_READY LOW ONE CYCLE IN FIVE

def one_in_five(cycle):
    return cycle % 5 != 4


@pytest.mark.parametrize("credit_stages", [2, 3, 4, 5])
def test_one_in_five_write_wins_when_full(credit_stages):
    options = cc.Options(write_buffer=6, packed_buffer=2, credit_stages=credit_stages)
    model = run([cc.RAW] * 300, options, one_in_five)
    assert model.stats["write buffer peak"] <= 6
    assert model.stats["holding register used"] > 0
    assert len(model.sent) == 4 * 300
    assert_clean(model)


def test_one_in_five_reads_always_win_overflows():
    options = cc.Options(write_buffer=6, write_wins_when_full=False, packed_buffer=2)
    model = cc.EngineModel(cc.tiles([cc.RAW] * 300), options, one_in_five).run(cycles=1500)
    assert model.errors["write buffer overflow"] > 0


# CASE 2: CREDITS AND TILE IDS

def test_credits_cover_write_buffer():
    options = cc.Options(write_buffer=8, credits=128)
    model = cc.EngineModel(cc.tiles([cc.RAW] * 100), options, lambda cycle: False).run(cycles=1500)
    assert model.tiles_in == 64
    assert not model.errors
    model.out_ready = lambda cycle: True
    model.run()
    assert_clean(model)


def test_credits_plus_write_buffer_reuse_a_tile_id():
    options = cc.Options(write_buffer=8, credits=128 + 8)
    model = cc.EngineModel(cc.tiles([cc.RAW] * 100), options, lambda cycle: False).run(cycles=1500)
    assert model.tiles_in == 66
    assert model.errors["header overwritten before read"] == 2
    assert model.errors["tile id reused while live"] == 2
    assert model.errors["staging overwrite"] > 0


# CASE 3: BADLY FRAMED TILES

def mixed_frames(seed, count):
    rng = random.Random(seed)
    frames = []
    for _ in range(count):
        if rng.random() < 0.5:
            frames.append(cc.Frame(cc.RAW, rng.choice([1, 2, 3, 5, 6, 7, 9])))
        else:
            frames.append(cc.Frame(rng.choice([cc.RAW, cc.ONE_SECTOR, R4])))
    return frames


@pytest.mark.parametrize("out_ready", [None, one_in_five, lambda cycle: (cycle // 40) % 3 != 0],
                         ids=["ready", "one-in-five", "bursts"])
def test_bad_frames_return_every_credit(out_ready):
    frames = mixed_frames(2, 600)
    model = cc.EngineModel(frames, cc.Options(write_buffer=6, packed_buffer=2), out_ready).run()
    model.run(cycles=20)
    bad = sum(1 for frame in frames if not frame.good)
    assert bad > 250
    assert model.stats["aborts"] == sum(1 for frame in frames if frame.beats > 1 and not frame.good)
    assert len(model.last_sector) == sum(1 for frame in frames if frame.good)
    assert_clean(model)


def test_bad_frames_while_credits_run_out():
    frames = mixed_frames(4, 400)
    model = cc.EngineModel(frames, cc.Options(write_buffer=6, packed_buffer=2), stall(100, 400)).run()
    model.run(cycles=20)
    assert_clean(model)


# EAST STALL

@pytest.mark.parametrize("seed", range(4))
def test_random_out_ready(seed):
    rng = random.Random(seed)
    pattern = [rng.random() < 0.7 for _ in range(6000)]
    model = run(MIXED * 60, cc.Options(write_buffer=6, packed_buffer=2), lambda cycle: pattern[cycle % 6000])
    assert_clean(model)
    assert model.stats["write buffer peak"] <= 6


def test_every_sector_leaves_once_under_stall_onsets():
    model = run([cc.RAW] * 100, cc.Options(write_buffer=6, packed_buffer=2), lambda cycle: cycle % 3 != 0)
    assert len(model.sent) == len(set((seq, index) for seq, index, _ in model.sent)) == 400
    assert_clean(model)
