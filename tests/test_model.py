# ==============================================================================
# test_model.py                Reference model against its specification
# ==============================================================================

import filecmp
import math
import os
import random
import subprocess
import sys
from fractions import Fraction

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases
import tfm_model as model


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == make_cases.MARKER
    return lines[1:]


def read_case_list():
    cases = {}
    for line in read_hex(os.path.join(CASES, "cases.txt")):
        name, nx, nz, k, text = line.split(None, 4)
        cases[name] = (int(nx), int(nz), int(k), text)
    return cases


def read_case(name):
    capture = [int(line, 16) for line in read_hex(os.path.join(CASES, name + "_capture.hex"))]
    words = [int(line, 16) for line in read_hex(os.path.join(CASES, name + "_config.hex"))]
    pixels = [int(line, 16) for line in read_hex(os.path.join(CASES, name + "_pixels.hex"))]
    return capture, dict(zip(model.CONFIG_FIELDS, words)), pixels


def all_case_pixels():
    for name in read_case_list():
        _, values, _ = read_case(name)
        adopted = model.adopt(values)
        k = model.divider_result(values)
        for n in range(model.pixel_count(values)):
            x, z = model.pixel_position(values, n)
            yield name, x, z, adopted["PITCH"], k


# ------------------------------------------------------------------------------
# Registers and configuration
# ------------------------------------------------------------------------------

def test_register_defaults():
    defaults = {register.name: register.default for register in model.REGISTERS}
    assert defaults == {
        "IDENT": 0x7F33, "STATUS": 0, "COMMIT": 0, "PITCH": 600, "SPEED": 5900,
        "RATE": 12800, "X0": -2400, "Z0": 2000, "DX": 300, "DZ": 300, "NX": 15, "NZ": 15,
    }
    assert model.REGISTER_BY_NAME["PITCH"].address == 0x010
    assert model.REGISTER_BY_NAME["NZ"].address == 0x018
    assert Fraction(defaults["RATE"], 256) == 50
    assert model.config_words(model.default_config()) == [
        0x0258, 0x170C, 0x3200, 0xF6A0, 0x07D0, 0x012C, 0x012C, 0x000F, 0x000F]


def test_signed_fields_round_trip():
    for value in (-32768, -2400, -1, 0, 1, 32767):
        values = dict(model.default_config(), X0=value, DZ=value)
        assert model.adopt(values)["X0"] == value
        assert model.adopt(dict(values, X0=value & 0xFFFF))["X0"] == value
        assert model.adopt(values)["DZ"] == value
    assert model.adopt(dict(model.default_config(), PITCH=65535))["PITCH"] == 65535


# ------------------------------------------------------------------------------
# Ring flits
# ------------------------------------------------------------------------------

def test_flit_fields():
    word = model.encode_flit(1, 0, 9, 0x2A5, 0xBEEF)
    assert word == (1 << 31) | (9 << 26) | (0x2A5 << 16) | 0xBEEF
    assert model.decode_flit(word) == model.Flit(1, 0, 9, 0x2A5, 0xBEEF)
    assert model.decode_flit(model.encode_flit(0, 1, 0, 0x3FF, 0)) == model.Flit(0, 1, 0, 0x3FF, 0)


def test_flit_forwarding():
    request = model.encode_flit(0, 1, 3, 0x010, 700)
    assert model.decode_flit(model.pass_flit(request)) == model.Flit(0, 1, 2, 0x010, 700)
    response = model.encode_flit(1, 0, 3, 0x010, 700)
    assert model.pass_flit(response) == response


def test_flit_execution():
    staging = model.default_config()
    reply = model.decode_flit(model.execute_flit(model.encode_flit(0, 1, 0, 0x017, 0x1FF), staging))
    assert reply == model.Flit(1, 1, 0, 0x017, 0xFF) and staging["NX"] == 0xFF

    reply = model.decode_flit(model.execute_flit(model.encode_flit(0, 0, 0, 0x010, 0), staging))
    assert reply.value == 600

    reply = model.decode_flit(model.execute_flit(model.encode_flit(0, 1, 0, 0x000, 1), staging))
    assert reply.value == 0x7F33
    reply = model.decode_flit(model.execute_flit(model.encode_flit(0, 1, 0, 0x002, 5), staging))
    assert reply.value == 0

    before = dict(staging)
    reply = model.decode_flit(model.execute_flit(model.encode_flit(0, 1, 0, 0x019, 5), staging))
    assert reply.value == 0 and staging == before


# ------------------------------------------------------------------------------
# Samples per length
# ------------------------------------------------------------------------------

def direct_k(rate, speed):
    # Eighths of a sample per um, 8 fs / c, scaled by 2^17.
    if speed == 0:
        return 65535
    eighths_per_um = 8 * Fraction(rate, 256) / speed
    return min(65535, math.floor(eighths_per_um * 2 ** 17))


@pytest.mark.parametrize("speed, expected", [(5900, 8886), (3230, 16231)])
def test_two_sound_speeds(speed, expected):
    assert model.samples_per_length(12800, speed) == expected
    assert model.samples_per_length(12800, speed) == direct_k(12800, speed)


def test_samples_per_length_sweep():
    rng = random.Random(11)
    pairs = [(rng.randrange(65536), rng.randrange(1, 65536)) for _ in range(5000)]
    pairs += [(0, 1), (65535, 1), (65535, 65535), (1, 65535), (12800, 0), (0, 0)]
    for rate, speed in pairs:
        assert model.samples_per_length(rate, speed) == direct_k(rate, speed)


def test_speed_cases_record_k():
    cases = read_case_list()
    for name, speed in (("speed_a", 5900), ("speed_b", 3230)):
        _, values, _ = read_case(name)
        assert values["SPEED"] == speed
        assert cases[name][2] == direct_k(values["RATE"], speed)
    _, values_a, _ = read_case("speed_a")
    _, values_b, _ = read_case("speed_b")
    assert {key: value for key, value in values_a.items() if key != "SPEED"} == \
           {key: value for key, value in values_b.items() if key != "SPEED"}
    assert read_case("speed_a")[0] == read_case("speed_b")[0]


def test_speed_a_focuses_reflector():
    _, _, pixels_a = read_case("speed_a")
    _, _, pixels_b = read_case("speed_b")
    assert max(range(64), key=lambda n: pixels_a[n] >> 8) == 35
    assert (pixels_a[35] >> 8) > 16 * max(pixel >> 8 for pixel in pixels_b)


# ------------------------------------------------------------------------------
# Legs and pair delay
# ------------------------------------------------------------------------------

def test_leg_worked_example():
    # Pixel (-2400, 2000) and element 0 at -4500 um, 2900 um apart.
    assert model.leg_radius(-2400, 2000, 0, 600) == 5800
    assert model.leg(-2400, 2000, 0, 600, 8886) == (5800 * 8886 + 2 ** 17) // 2 ** 18 == 197


def test_legs_follow_geometry():
    # One eighth of a sample per leg covers the truncation of K and rounding.
    fs = 50e6
    for speed in (5900, 3230):
        values = dict(model.default_config(), SPEED=speed)
        k = model.divider_result(values)
        for n in range(model.pixel_count(values)):
            x, z = model.pixel_position(values, n)
            for element in range(model.ELEMENTS):
                distance = math.hypot(x - (element - 7.5) * 600, z) * 1e-6
                assert abs(model.leg(x, z, element, 600, k) - 8 * fs * distance / speed) < 1


def test_radius_bound():
    assert model.leg_radius(10 ** 7, -(10 ** 7), 0, 65535) == 92680
    assert model.leg_radius(-(10 ** 7), 10 ** 7, 15, 0) == 92680
    assert math.isqrt(2 * 65535 ** 2) == 92680


def test_axis_clamp():
    assert model.leg_radius(32768 + 7, 0, 15, 1) == 65535
    assert model.leg_radius(0, -32769, 7, 0) == 65535
    assert model.leg_radius(0, 32767, 7, 0) == 65534


def test_legs_saturate():
    k = 8886
    radius_2047 = next(r for r in range(60000, 70000) if (r * k + 2 ** 17) >> 18 == 2047)
    z = radius_2047 // 2 + 1
    assert model.raw_leg(0, z, 7, 0, k) >= 2047
    assert model.leg(0, z, 7, 0, k) == 2047
    assert model.leg(0, 32767, 7, 0, k) == 2047
    assert model.leg(0, 32767, 7, 0, 65535) == 2047
    seen = set()
    for raw_z in range(29000, 31000):
        raw = model.raw_leg(0, raw_z, 7, 0, k)
        assert model.leg(0, raw_z, 7, 0, k) == min(raw, 2047)
        seen.add(raw)
    assert {2046, 2047, 2048} <= seen


def test_saturated_leg_never_wraps():
    # A pixel 300 samples from every element gives raw legs near 2,400.
    k = 8886
    raw = model.pixel_raw_legs(25000, 25000, 0, k)
    assert 2390 < min(raw) and max(raw) < 2410
    legs = model.pixel_legs(25000, 25000, 0, k)
    assert legs == [2047] * 16
    samples = [[[(index % 7) - 3 for index in range(256)]] * 16] * 16
    result = model.pixel(samples, legs)
    assert (result.total, result.positive, result.negative, result.data) == (0, 0, 0, 0)


def test_delay_window():
    samples = list(range(-128, 128))
    assert model.interpolate(0, samples) is None
    assert model.interpolate(63, samples) is None
    assert model.interpolate(64, samples) == 8 * samples[8]
    assert model.interpolate(71, samples) == 8 * samples[8] + 7 * (samples[9] - samples[8])
    assert model.interpolate(254 * 8, samples) == 8 * samples[254]
    assert model.interpolate(2039, samples) == 8 * samples[254] + 7 * (samples[255] - samples[254])
    assert model.interpolate(2040, samples) is None
    assert model.interpolate(2047, samples) is None
    assert model.interpolate(2 * 2047, samples) is None
    assert 2 * model.LEG_MAX < 4096
    for delay in range(4096):
        assert (model.interpolate(delay, samples) is None) == (delay < 64 or delay >= 2040)


def test_edge_legs_case():
    cases = read_case_list()
    _, values, _ = read_case("edge_legs")
    notes = make_cases.coverage(read_case("edge_legs")[0], values)
    assert notes["leg_2046"] and notes["leg_2047"] and notes["leg_beyond"]
    assert notes["index_254"] and notes["index_255"]
    text = cases["edge_legs"][3]
    for claim in ("leg 2046", "leg 2047", "leg beyond 2047", "i 254", "i 255"):
        assert claim in text


def test_edge_legs_delays():
    _, values, _ = read_case("edge_legs")
    adopted = model.adopt(values)
    k = model.divider_result(values)
    delays = set()
    for n in range(model.pixel_count(values)):
        x, z = model.pixel_position(values, n)
        legs = model.pixel_legs(x, z, adopted["PITCH"], k)
        for transmit in range(16):
            for receive in range(16):
                delays.add(model.pair_delay(legs, transmit, receive))
    assert {2039, 2040} <= delays
    assert max(delays) < 4096


def test_pair_delay_symmetric():
    for name, x, z, pitch, k in all_case_pixels():
        legs = model.pixel_legs(x, z, pitch, k)
        for transmit in range(16):
            for receive in range(16):
                delay = model.pair_delay(legs, transmit, receive)
                assert delay == model.pair_delay(legs, receive, transmit), (name, x, z)
                assert delay == model.leg(x, z, transmit, pitch, k) + model.leg(x, z, receive, pitch, k)


# ------------------------------------------------------------------------------
# Interpolation and pixel
# ------------------------------------------------------------------------------

def test_interpolated_value_range():
    low = high = 0
    for first in range(-128, 128):
        for second in range(-128, 128):
            samples = [0] * 8 + [first, second]
            for fraction in range(8):
                value = model.interpolate(64 + fraction, samples)
                low = min(low, value)
                high = max(high, value)
    assert (low, high) == (-1024, 1016)


def test_pixel_arithmetic():
    values = [100, -50, 0, None, 8]
    result = model.combine(values)
    assert (result.total, result.positive, result.negative, result.coherence) == (58, 2, 1, 1)
    assert result.magnitude == 0 and result.data == 1

    result = model.combine([1016] * 200 + [-1024] * 56)
    assert result.total == 1016 * 200 - 1024 * 56
    assert result.coherence == 144
    assert result.magnitude == (result.total * 144) // 1024
    assert result.data == (result.magnitude << 8) | 144


def test_magnitude_bound():
    largest = model.combine([-1024] * 256)
    assert (largest.total, largest.coherence, largest.magnitude) == (-262144, 255, 65280)
    assert largest.data == 0xFF00FF
    assert model.combine([1016] * 256).magnitude == 260096 * 255 // 1024
    rng = random.Random(5)
    for _ in range(2000):
        values = [rng.choice((-1024, 1016, rng.randrange(-1024, 1017), None)) for _ in range(256)]
        assert model.combine(values).magnitude <= 65280


def test_saturate_case_reaches_bound():
    _, _, pixels = read_case("saturate")
    assert max(pixel >> 8 for pixel in pixels) == 65280
    assert 0xFF00FF in pixels
    assert all(pixel >> 8 <= 65280 for pixel in pixels)


def test_extreme_case_pixels():
    # Pair (8, 8) of pixel 0 and pair (7, 7) of pixel 2 are the only pairs
    # inside the window, each at D = 500
    _, values, pixels = read_case("extreme")
    adopted = model.adopt(values)
    assert values["SPEED"] == 0 and values["PITCH"] == 65535
    assert model.divider_result(values) == 65535
    assert (adopted["X0"], adopted["DX"], adopted["DZ"]) == (32767, -32768, -32768)
    assert model.pixel_position(values, 2) == (-32769, -500)
    assert model.pixel_position(values, 8) == (-32769, -66036)
    for n, element in ((0, 8), (2, 7)):
        x, z = model.pixel_position(values, n)
        legs = model.pixel_legs(x, z, 65535, 65535)
        assert legs[element] == 250
        assert all(leg == model.LEG_MAX for e, leg in enumerate(legs) if e != element)
    assert pixels == [0x000001, 0, 0x000101] + [0] * 6


def wrapped_frame(monkeypatch, capture, values, wrap_x, wrap_z):
    # The frame with pixel coordinates held to 16 bits, as a narrow grid
    # accumulator would leave them
    position = model.pixel_position

    def narrow(values, n):
        x, z = position(values, n)
        return (model.to_signed(x) if wrap_x else x, model.to_signed(z) if wrap_z else z)

    monkeypatch.setattr(model, "pixel_position", narrow)
    return model.frame(capture, values)


@pytest.mark.parametrize("wrap_x, wrap_z, changed", [(True, False, [2]), (False, True, [6, 8])])
def test_extreme_case_shows_wrap(monkeypatch, wrap_x, wrap_z, changed):
    capture, values, pixels = read_case("extreme")
    wrapped = wrapped_frame(monkeypatch, capture, values, wrap_x, wrap_z)
    assert [n for n in range(9) if wrapped[n] != pixels[n]] == changed


# ------------------------------------------------------------------------------
# Window edges
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("name, delays", [("near_edge", (63, 64)), ("far_edge", (2039, 2040))])
def test_edge_case_reaches_every_lane(name, delays):
    cases = read_case_list()
    _, values, _ = read_case(name)
    counts = make_cases.lane_delays(values, delays)
    assert min(counts.values()) >= 4, counts
    for index in (delays[0] >> 3, delays[1] >> 3):
        assert "i %d" % index in cases[name][3]


def edge_values(name):
    capture, values, _ = read_case(name)
    adopted = model.adopt(values)
    k = model.divider_result(values)
    samples = model.capture_samples(capture)
    for n in range(model.pixel_count(values)):
        x, z = model.pixel_position(values, n)
        legs = model.pixel_legs(x, z, adopted["PITCH"], k)
        for transmit in range(16):
            for receive in range(16):
                delay = model.pair_delay(legs, transmit, receive)
                index = delay >> 3
                if index <= model.WINDOW_LAST:
                    row = samples[transmit][receive]
                    yield index, 8 * row[index] + (delay & 7) * (row[index + 1] - row[index])


def test_near_edge_signs():
    # Pairs in the dead zone would all add to P, pairs at samples 8 to 12 to Q
    seen = set()
    for index, value in edge_values("near_edge"):
        if index < model.WINDOW_FIRST:
            assert value > 0
        elif index <= 12:
            assert value < 0
        else:
            assert value == 0
        seen.add(index)
    assert {7, 8} <= seen


def test_far_edge_signs():
    seen = set()
    for index, value in edge_values("far_edge"):
        assert value >= 0
        assert value > 0 or index < 250
        seen.add(index)
    assert 254 in seen


def test_near_edge_shows_dead_zone(monkeypatch):
    capture, values, pixels = read_case("near_edge")
    monkeypatch.setattr(model, "WINDOW_FIRST", 0)
    older = model.frame(capture, values)
    changed = sum(old != new for old, new in zip(older, pixels))
    assert changed >= len(pixels) // 2


# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("nx, nz, count", [(0, 0, 1), (255, 0, 256), (0, 255, 256), (15, 15, 256)])
def test_grid_counts(nx, nz, count):
    values = dict(model.default_config(), NX=nx, NZ=nz)
    assert model.pixel_count(values) == count
    last = model.pixel_position(values, count - 1)
    assert last == (-2400 + nx * 300, 2000 + nz * 300)


def test_grid_raster_order():
    values = dict(model.default_config(), NX=2, NZ=1, X0=-10, DX=-3, Z0=5, DZ=7)
    positions = [model.pixel_position(values, n) for n in range(6)]
    assert positions == [(-10, 5), (-13, 5), (-16, 5), (-10, 12), (-13, 12), (-16, 12)]


def test_grid_cases():
    cases = read_case_list()
    for name, nx, nz in (("grid_1x1", 0, 0), ("grid_256x1", 255, 0), ("grid_1x256", 0, 255)):
        _, values, pixels = read_case(name)
        assert (values["NX"], values["NZ"]) == (nx, nz) == cases[name][:2]
        assert len(pixels) == (nx + 1) * (nz + 1)


# ------------------------------------------------------------------------------
# Memory map
# ------------------------------------------------------------------------------

def test_memory_map_is_one_to_one():
    seen = {}
    for transmit in range(16):
        for receive in range(16):
            for index in range(256):
                location = model.sample_location(transmit, receive, index)
                macro, address, byte = location
                assert 0 <= macro < 16 and 0 <= address < 512 and 0 <= byte < 8
                assert location not in seen
                seen[location] = (transmit, receive, index)
    assert len(seen) == 16 * 512 * 8


def test_memory_map_fields():
    for transmit in range(16):
        for receive in range(16):
            for index in range(256):
                macro, address, byte = model.sample_location(transmit, receive, index)
                chunk = index >> 4
                assert macro >> 1 == receive >> 1
                assert macro & 1 == index & 1
                assert address == (transmit << 5) | ((receive & 1) << 4) | chunk
                assert 2 * byte + (macro & 1) == index & 15


def test_beat_writes_both_macros():
    rng = random.Random(3)
    capture = [rng.getrandbits(128) for _ in range(model.BEATS)]
    for beat in (0, 1, 17, 255, 256, 1000, 4095):
        transmit, receive, chunk = model.beat_fields(beat)
        pair, address, even, odd = model.beat_words(beat, capture[beat])
        assert pair == receive // 2
        for j in range(8):
            assert (even >> (8 * j)) & 0xFF == (capture[beat] >> (16 * j)) & 0xFF
            assert (odd >> (8 * j)) & 0xFF == (capture[beat] >> (16 * j + 8)) & 0xFF
        assert model.sample_location(transmit, receive, 16 * chunk)[1] == address


def test_memory_images_hold_capture():
    rng = random.Random(4)
    capture = [rng.getrandbits(128) for _ in range(model.BEATS)]
    samples = model.capture_samples(capture)
    images = model.macro_images(capture)
    for transmit in range(16):
        for receive in range(16):
            for index in range(256):
                assert model.stored_sample(images, transmit, receive, index) == \
                       samples[transmit][receive][index]
    assert model.samples_capture(samples) == capture


def test_beat_order():
    capture = [0] * model.BEATS
    capture[256 * 3 + 16 * 14 + 8] = 0x80 << (8 * 5)
    samples = model.capture_samples(capture)
    assert samples[3][14][16 * 8 + 5] == -128
    assert sum(abs(value) for plane in samples for row in plane for value in row) == 128


# ------------------------------------------------------------------------------
# Schedule and frame timing
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("lanes", [8, 4])
def test_schedule_covers_every_pair(lanes):
    pairs = [model.lane_pair(lane, cycle, lanes)
             for cycle in range(model.slot_cycles(lanes)) for lane in range(lanes)]
    assert sorted(pairs) == [(t, r) for t in range(16) for r in range(16)]
    for lane in range(lanes):
        for cycle in range(model.slot_cycles(lanes)):
            assert model.lane_pair(lane, cycle, lanes)[1] // 2 % lanes == lane


def test_pixel_edges():
    assert [model.pixel_edge(n, 8) for n in range(3)] == [80, 112, 144]
    assert [model.pixel_edge(n, 4) for n in range(3)] == [144, 208, 272]
    assert model.pixel_edge(255, 8) == 80 + 32 * 255
    assert model.frame_start(100, 130) == 130 and model.frame_start(130, 100) == 130


def test_pixel_offset_lead_in():
    # The fill slot, pixel 0's own slot and the pipeline depth account for
    # the offset, leaving one lead-in that both lane counts share.
    lead = {lanes: model.PIXEL_OFFSET[lanes] - 2 * model.slot_cycles(lanes) + 1 - model.PIPELINE_DEPTH
            for lanes in (8, 4)}
    assert lead[8] == lead[4] >= 0
    assert model.PIPELINE_DEPTH <= 13


# ------------------------------------------------------------------------------
# TAP and MBIST
# ------------------------------------------------------------------------------

def test_idcode():
    assert model.IDCODE >> 28 == 3
    assert (model.IDCODE >> 12) & 0xFFFF == 0x0F31
    assert (model.IDCODE >> 1) & 0x7FF == 0
    assert model.IDCODE & 1 == 1
    assert model.instruction(0b0001) == ("IDCODE", 32)
    assert model.instruction(0b0101) == ("MBIST_STATUS", 22)
    assert model.instruction(0b0011) == ("BYPASS", 1)


def test_march_length():
    operations = list(model.march_operations())
    assert len(operations) == 10 * 512
    assert len(operations) + 2 <= model.MBIST_CYCLE_LIMIT
    assert operations[0] == (0, "w", 0)
    assert operations[512] == (0, "r", 0) and operations[513] == (0, "w", (1 << 64) - 1)
    assert operations[1536] == (0, "r", (1 << 64) - 1)
    assert operations[2560] == (511, "r", 0)
    assert operations[3584] == (511, "r", (1 << 64) - 1)
    assert operations[-1] == (511, "r", 0)


def test_mbist_pass():
    result = model.mbist_result([])
    assert result == model.MbistResult(1, 1, 0, 0, 0b11)


def test_mbist_not_done():
    assert model.mbist_result([3], done=False).status == 0


@pytest.mark.parametrize("macro", range(16))
def test_mbist_single_failure(macro):
    result = model.mbist_result([macro])
    assert result.status == 1 | (1 << (2 + macro)) | (macro << 18)
    assert (result.done, result.passed, result.lowest) == (1, 0, macro)


def test_mbist_several_failures():
    result = model.mbist_result([12, 5, 9])
    assert result.fail_mask == (1 << 12) | (1 << 5) | (1 << 9)
    assert result.lowest == 5
    assert (result.status >> 2) & 0xFFFF == result.fail_mask
    assert (result.status >> 18) & 0xF == 5
    everything = model.mbist_result(range(16))
    assert everything.status == 1 | (0xFFFF << 2)
    assert everything.status < 1 << 22


# ------------------------------------------------------------------------------
# Generated cases
# ------------------------------------------------------------------------------

def test_case_files_are_generated(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "make_cases.py"),
                    "--out", str(tmp_path), "--quiet"], check=True)
    generated = sorted(os.listdir(tmp_path))
    committed = sorted(name for name in os.listdir(CASES)
                       if not name.startswith(".") and os.path.isfile(os.path.join(CASES, name)))
    assert generated == committed
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, CASES, generated, shallow=False)
    assert mismatch == [] and errors == []


def test_case_file_formats():
    cases = read_case_list()
    assert len(cases) == 14
    for name, (nx, nz, k, _) in cases.items():
        capture_lines = read_hex(os.path.join(CASES, name + "_capture.hex"))
        config_lines = read_hex(os.path.join(CASES, name + "_config.hex"))
        pixel_lines = read_hex(os.path.join(CASES, name + "_pixels.hex"))
        assert len(capture_lines) == 4096 and all(len(line) == 32 for line in capture_lines)
        assert len(config_lines) == 9 and all(len(line) == 4 for line in config_lines)
        assert len(pixel_lines) == (nx + 1) * (nz + 1) <= 256
        assert all(len(line) == 6 for line in pixel_lines)
        _, values, _ = read_case(name)
        assert model.divider_result(values) == k


@pytest.mark.parametrize("name", sorted(read_case_list()))
def test_case_pixels_match_model(name):
    capture, values, pixels = read_case(name)
    assert model.frame(capture, values) == pixels
