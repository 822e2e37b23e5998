diff -ruN a/tests/cases/framing.json b/tests/cases/framing.json
--- a/tests/cases/framing.json
+++ b/tests/cases/framing.json
@@ -11,6 +11,8 @@
     {"note": "fragment after reset, short frame", "tile": "flat", "beat": 2, "addr": "0x0a"},
     {"tile": "flat", "beat": 3, "last": true, "addr": "0x0a"},
 
+    {"note": "compression is off after reset until a packet turns it on", "cfg": "0x7", "last": true},
+
     {"note": "kept, compressed", "tile": "flat", "beat": 0, "addr": "0x10"},
     {"tile": "flat", "beat": 1, "addr": "0x10"},
     {"tile": "flat", "beat": 2, "addr": "0x10"},
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -114,7 +114,7 @@
 
 def test_r4_tile_chunks():
     first = load("r4_pair.json")["tiles"][0]
-    tile = czc.compress_tile(words(first["samples"]))
+    tile = czc.compress_tile(words(first["samples"]), first["enable"], first["max_sectors"])
     chunks = [4 * (tile.counts[2 * y] + tile.counts[2 * y + 1]) for y in range(4)]
     assert chunks == [256, 0, 0, 256]
     assert tile.bits == 656
@@ -141,7 +141,7 @@
     base = rng.getrandbits(32)
     samples = [czc.from_ordered((base + rng.getrandbits(rng.choice([0, 3, 9, 17]))) & czc.MASK32)
                for _ in range(32)]
-    tile = czc.compress_tile(samples, max_sectors=3)
+    tile = czc.compress_tile(samples, enable=1, max_sectors=3)
     if tile.raw:
         assert [s.data for s in tile.sectors] == czc.beats_from_samples(samples)
         return
@@ -198,7 +198,7 @@
 
 
 def test_decompress_rejects_wrong_sector_count():
-    tile = czc.compress_tile([0x3F00_0000] * 32)
+    tile = czc.compress_tile([0x3F00_0000] * 32, enable=1, max_sectors=3)
     with pytest.raises(ValueError):
         czc.decompress_sectors(tile.sectors + tile.sectors)
 
@@ -233,16 +233,20 @@
     assert stream.run(flat[:2]) == []
     stream.reset()
     assert stream.run(flat[2:]) == []
+    stream.accept(czc.config_beat(1, 3))
     sectors = stream.run(czc.tile_beats([0x3F00_0000] * 32, addr=0x12))
     assert [(s.addr, s.index, s.size) for s in sectors] == [(0x12, 0, 1)]
 
 
 def test_reset_restores_configuration():
+    flat = czc.tile_beats([0x3F00_0000] * 32)
     stream = czc.Stream()
-    stream.accept(czc.config_beat(0, 3))
+    stream.accept(czc.config_beat(1, 1))
+    assert len(stream.run(flat)) == 1
     stream.reset()
-    sectors = stream.run(czc.tile_beats([0x3F00_0000] * 32))
-    assert len(sectors) == 1
+    assert (stream.enable, stream.max_sectors) == (0, 3)
+    sectors = stream.run(flat)
+    assert [(s.index, s.size) for s in sectors] == [(0, 0), (1, 0), (2, 0), (3, 0)]
 
 
 def test_stream_sectors_decode():
