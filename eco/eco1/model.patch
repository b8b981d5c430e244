--- a/model/tfm_model.py
+++ b/model/tfm_model.py
@@ -15,6 +15,7 @@
 MACRO_BYTES = 8
 
 LEG_MAX = 2047
+WINDOW_FIRST = 8
 WINDOW_LAST = 254
 AXIS_CLAMP = 65535
 K_MAX = 65535
@@ -27,7 +28,7 @@
 Register = namedtuple("Register", "address name access default mask signed")
 
 REGISTERS = (
-    Register(0x000, "IDENT",  "R",  0x7F31, 0xFFFF, False),
+    Register(0x000, "IDENT",  "R",  0x7F32, 0xFFFF, False),
     Register(0x001, "STATUS", "R",  0x0000, 0xCFFF, False),
     Register(0x002, "COMMIT", "W",  0x0000, 0x0000, False),
     Register(0x010, "PITCH",  "RW", 600,    0xFFFF, False),
@@ -190,11 +191,16 @@
 # Interpolation and pixel
 # ------------------------------------------------------------------------------
 
+def in_window(delay):
+    # Samples 0 to 7 hold the transmit ring-down and the wear-face echo.
+    return WINDOW_FIRST <= delay >> 3 <= WINDOW_LAST
+
+
 def interpolate(delay, samples):
     # Returns None for a pair outside the window.
     index = delay >> 3
     fraction = delay & 7
-    if index > WINDOW_LAST:
+    if not in_window(delay):
         return None
     return 8 * samples[index] + fraction * (samples[index + 1] - samples[index])
 
@@ -344,7 +350,7 @@
 # TAP and MBIST
 # ------------------------------------------------------------------------------
 
-IDCODE = 0x10F31001
+IDCODE = 0x20F31001
 IR_CAPTURE = 0b0001
 
 INSTRUCTIONS = {
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -53,8 +53,9 @@
 
 def extreme_capture():
     # Pixels 3 and 5 of the extreme grid sit on elements 8 and 7, so pairs
-    # (8, 8) and (7, 7) alone reach the window. Pixel 5 lies at x = -32769,
-    # which a 16-bit coordinate would turn into pixel 3.
+    # (8, 8) and (7, 7) alone come near the window. Pixel 5 lies at
+    # x = -32769, which a 16-bit coordinate would turn into pixel 3. Both
+    # pairs fall in the dead zone, so these samples no longer reach a pixel.
     samples = model.capture_samples(random_capture(9))
     samples[7][7][0] = -128
     samples[7][7][1] = -128
@@ -62,6 +63,32 @@
     return model.samples_capture(samples)
 
 
+def edge_capture(seed, ranges):
+    # Samples are zero but for the listed indices, each drawn from its own
+    # range for every pair, so only pairs near one window edge reach a pixel.
+    rng = random.Random(seed)
+    samples = [[[0] * model.SAMPLES for _ in range(model.ELEMENTS)] for _ in range(model.ELEMENTS)]
+    for plane in samples:
+        for row in plane:
+            for indices, low, high in ranges:
+                for index in indices:
+                    row[index] = rng.randrange(low, high + 1)
+    return model.samples_capture(samples)
+
+
+def near_capture():
+    # Every pair below sample 8 comes out positive, even at D = 63 where the
+    # negative sample 8 has weight 7, and every pair from sample 8 to 12
+    # negative. The coherence then counts each side of the edge.
+    return edge_capture(10, ((range(0, 8), 40, 100), (range(8, 9), -4, -1), (range(9, 13), -60, -1)))
+
+
+def far_capture():
+    # Pairs from sample 250 to 254 come out positive, and a pair at 255
+    # would come out negative.
+    return edge_capture(11, ((range(250, 254), 1, 60), (range(254, 255), 40, 100), (range(255, 256), -4, -1)))
+
+
 # ------------------------------------------------------------------------------
 # Configurations
 # ------------------------------------------------------------------------------
@@ -81,7 +108,7 @@
         legs = model.pixel_legs(x, z, adopted["PITCH"], k)
         for transmit in range(model.ELEMENTS):
             for receive in range(model.ELEMENTS):
-                inside += model.pair_delay(legs, transmit, receive) >> 3 <= model.WINDOW_LAST
+                inside += model.in_window(model.pair_delay(legs, transmit, receive))
     return inside / (model.pixel_count(values) * model.ELEMENTS ** 2)
 
 
@@ -141,6 +168,10 @@
          "SPEED 0, PITCH 65535, signed extremes"),
         ("saturate", split_capture(), config(X0=-1500, DX=1000, Z0=3000, DZ=3000, NX=3, NZ=3),
          "largest sum and coherence"),
+        ("near_edge", near_capture(), config(X0=-4700, DX=200, Z0=340, DZ=20, NX=47, NZ=1),
+         "two rows under the wear face, near window edge"),
+        ("far_edge", far_capture(), config(X0=-2250, DX=300, Z0=14840, NX=15, NZ=0),
+         "one row at 14.84 mm, far window edge"),
     ]
 
 
@@ -148,6 +179,23 @@
 # Coverage notes
 # ------------------------------------------------------------------------------
 
+def lane_delays(values, delays):
+    # Pairs at each of the given delays, per lane of eight. Lane L handles
+    # receive elements 2 L and 2 L + 1.
+    adopted = model.adopt(values)
+    k = model.samples_per_length(adopted["RATE"], adopted["SPEED"])
+    counts = {(lane, delay): 0 for lane in range(8) for delay in delays}
+    for n in range(model.pixel_count(values)):
+        x, z = model.pixel_position(values, n)
+        legs = model.pixel_legs(x, z, adopted["PITCH"], k)
+        for transmit in range(model.ELEMENTS):
+            for receive in range(model.ELEMENTS):
+                delay = model.pair_delay(legs, transmit, receive)
+                if delay in delays:
+                    counts[(receive // 2, delay)] += 1
+    return counts
+
+
 def coverage(capture, values):
     adopted = model.adopt(values)
     k = model.samples_per_length(adopted["RATE"], adopted["SPEED"])
@@ -170,6 +218,8 @@
         "leg_2046": 2046 in raw_legs,
         "leg_2047": model.LEG_MAX in raw_legs,
         "leg_beyond": max(raw_legs) > model.LEG_MAX,
+        "index_7": 7 in indices,
+        "index_8": 8 in indices,
         "index_254": 254 in indices,
         "index_255": 255 in indices,
         "inside": inside_fraction(values),
@@ -185,6 +235,10 @@
         hits.append("leg 2047")
     if notes["leg_beyond"]:
         hits.append("leg beyond 2047")
+    if notes["index_7"]:
+        hits.append("i 7")
+    if notes["index_8"]:
+        hits.append("i 8")
     if notes["index_254"]:
         hits.append("i 254")
     if notes["index_255"]:
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -59,7 +59,7 @@
 def test_register_defaults():
     defaults = {register.name: register.default for register in model.REGISTERS}
     assert defaults == {
-        "IDENT": 0x7F31, "STATUS": 0, "COMMIT": 0, "PITCH": 600, "SPEED": 5900,
+        "IDENT": 0x7F32, "STATUS": 0, "COMMIT": 0, "PITCH": 600, "SPEED": 5900,
         "RATE": 12800, "X0": -2400, "Z0": 2000, "DX": 300, "DZ": 300, "NX": 15, "NZ": 15,
     }
     assert model.REGISTER_BY_NAME["PITCH"].address == 0x010
@@ -105,7 +105,7 @@
     assert reply.value == 600
 
     reply = model.decode_flit(model.execute_flit(model.encode_flit(0, 1, 0, 0x000, 1), staging))
-    assert reply.value == 0x7F31
+    assert reply.value == 0x7F32
     reply = model.decode_flit(model.execute_flit(model.encode_flit(0, 1, 0, 0x002, 5), staging))
     assert reply.value == 0
 
@@ -225,6 +225,10 @@
 
 def test_delay_window():
     samples = list(range(-128, 128))
+    assert model.interpolate(0, samples) is None
+    assert model.interpolate(63, samples) is None
+    assert model.interpolate(64, samples) == 8 * samples[8]
+    assert model.interpolate(71, samples) == 8 * samples[8] + 7 * (samples[9] - samples[8])
     assert model.interpolate(254 * 8, samples) == 8 * samples[254]
     assert model.interpolate(2039, samples) == 8 * samples[254] + 7 * (samples[255] - samples[254])
     assert model.interpolate(2040, samples) is None
@@ -232,7 +236,7 @@
     assert model.interpolate(2 * 2047, samples) is None
     assert 2 * model.LEG_MAX < 4096
     for delay in range(4096):
-        assert (model.interpolate(delay, samples) is None) == (delay >= 2040)
+        assert (model.interpolate(delay, samples) is None) == (delay < 64 or delay >= 2040)
 
 
 def test_edge_legs_case():
@@ -279,9 +283,9 @@
     low = high = 0
     for first in range(-128, 128):
         for second in range(-128, 128):
-            samples = [first, second]
+            samples = [0] * 8 + [first, second]
             for fraction in range(8):
-                value = model.interpolate(fraction, samples)
+                value = model.interpolate(64 + fraction, samples)
                 low = min(low, value)
                 high = max(high, value)
     assert (low, high) == (-1024, 1016)
@@ -319,12 +323,79 @@
 
 
 def test_extreme_case_pixels():
+    # Pairs (8, 8) of pixel 3 and (7, 7) of pixel 5 were the only ones inside
+    # release 1.0's window. Both lie in the dead zone, so every pixel is zero.
     _, values, pixels = read_case("extreme")
     assert values["SPEED"] == 0 and values["PITCH"] == 65535
     assert model.divider_result(values) == 65535
     assert {model.adopt(values)[name] for name in ("X0", "Z0", "DX", "DZ")} == {-32768, 32767}
     assert model.pixel_position(values, 5) == (-32769, -1)
-    assert pixels == [0, 0, 0, 0x000001, 0, 0x000101, 0, 0, 0]
+    for n, element in ((3, 8), (5, 7)):
+        x, z = model.pixel_position(values, n)
+        assert 2 * model.leg(x, z, element, 65535, 65535) < 8 * model.WINDOW_FIRST
+    assert pixels == [0] * 9
+
+
+# ------------------------------------------------------------------------------
+# Window edges
+# ------------------------------------------------------------------------------
+
+@pytest.mark.parametrize("name, delays", [("near_edge", (63, 64)), ("far_edge", (2039, 2040))])
+def test_edge_case_reaches_every_lane(name, delays):
+    cases = read_case_list()
+    _, values, _ = read_case(name)
+    counts = make_cases.lane_delays(values, delays)
+    assert min(counts.values()) >= 4, counts
+    for index in (delays[0] >> 3, delays[1] >> 3):
+        assert "i %d" % index in cases[name][3]
+
+
+def edge_values(name):
+    capture, values, _ = read_case(name)
+    adopted = model.adopt(values)
+    k = model.divider_result(values)
+    samples = model.capture_samples(capture)
+    for n in range(model.pixel_count(values)):
+        x, z = model.pixel_position(values, n)
+        legs = model.pixel_legs(x, z, adopted["PITCH"], k)
+        for transmit in range(16):
+            for receive in range(16):
+                delay = model.pair_delay(legs, transmit, receive)
+                index = delay >> 3
+                if index <= model.WINDOW_LAST:
+                    row = samples[transmit][receive]
+                    yield index, 8 * row[index] + (delay & 7) * (row[index + 1] - row[index])
+
+
+def test_near_edge_signs():
+    # Pairs in the dead zone would all add to P, pairs at samples 8 to 12 to Q
+    seen = set()
+    for index, value in edge_values("near_edge"):
+        if index < model.WINDOW_FIRST:
+            assert value > 0
+        elif index <= 12:
+            assert value < 0
+        else:
+            assert value == 0
+        seen.add(index)
+    assert {7, 8} <= seen
+
+
+def test_far_edge_signs():
+    seen = set()
+    for index, value in edge_values("far_edge"):
+        assert value >= 0
+        assert value > 0 or index < 250
+        seen.add(index)
+    assert 254 in seen
+
+
+def test_near_edge_shows_dead_zone(monkeypatch):
+    capture, values, pixels = read_case("near_edge")
+    monkeypatch.setattr(model, "WINDOW_FIRST", 0)
+    older = model.frame(capture, values)
+    changed = sum(old != new for old, new in zip(older, pixels))
+    assert changed >= len(pixels) // 2
 
 
 # ------------------------------------------------------------------------------
@@ -451,7 +522,7 @@
 # ------------------------------------------------------------------------------
 
 def test_idcode():
-    assert model.IDCODE >> 28 == 1
+    assert model.IDCODE >> 28 == 2
     assert (model.IDCODE >> 12) & 0xFFFF == 0x0F31
     assert (model.IDCODE >> 1) & 0x7FF == 0
     assert model.IDCODE & 1 == 1
@@ -516,7 +587,7 @@
 
 def test_case_file_formats():
     cases = read_case_list()
-    assert len(cases) == 12
+    assert len(cases) == 14
     for name, (nx, nz, k, _) in cases.items():
         capture_lines = read_hex(os.path.join(CASES, name + "_capture.hex"))
         config_lines = read_hex(os.path.join(CASES, name + "_config.hex"))
