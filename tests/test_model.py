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
DEEP_CASES = os.path.join(CASES, "deep")
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases
import tfm_model as model


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == make_cases.MARKER
    return lines[1:]


def read_case_list(folder=CASES, list_name="cases.txt"):
    cases = {}
    for line in read_hex(os.path.join(folder, list_name)):
        name, nx, nz, k, text = line.split(None, 4)
        cases[name] = (int(nx), int(nz), int(k), text)
    return cases


def read_case(name, folder=CASES):
    capture = [int(line, 16) for line in read_hex(os.path.join(folder, name + "_capture.hex"))]
    words = [int(line, 16) for line in read_hex(os.path.join(folder, name + "_config.hex"))]
    pixels = [int(line, 16) for line in read_hex(os.path.join(folder, name + "_pixels.hex"))]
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
        "IDENT": 0x7F34, "STATUS": 0, "COMMIT": 0, "PITCH": 600, "SPEED": 5900,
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
    assert reply.value == 0x7F34
    reply = model.decode_flit(model.execute_flit(model.encode_flit(0, 0, 0, 0x000, 0), staging, release_clamp=True))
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
    assert model.leg_radius(10 ** 7, -(10 ** 7), 0, 65535) == 185362
    assert model.leg_radius(-(10 ** 7), 10 ** 7, 15, 0) == 185362
    assert model.leg_radius(10 ** 7, -(10 ** 7), 0, 65535, release_clamp=True) == 92680
    assert model.leg_radius(-(10 ** 7), 10 ** 7, 15, 0, release_clamp=True) == 92680
    assert math.isqrt(2 * 65535 ** 2) == 92680


def test_axis_clamp():
    assert model.leg_radius(32768 + 7, 0, 15, 1, release_clamp=True) == 65535
    assert model.leg_radius(0, -32769, 7, 0, release_clamp=True) == 65535
    assert model.leg_radius(0, 32767, 7, 0, release_clamp=True) == 65534
    assert not model.axis_clamps(0, -32769, 7, 0)
    assert model.leg_radius(0, -32769, 7, 0) == 65538
    assert model.leg_radius(65544, 0, 15, 1) == 131071
    assert model.axis_clamps(65536, 0, 7, 0) and not model.axis_clamps(65535, 0, 7, 0)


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
    assert notes["leg_below_max"] and notes["leg_at_max"] and notes["leg_beyond"]
    assert notes["index_last"] and notes["index_beyond"] and not notes["leg_forced"]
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
    assert model.IDCODE == 0x40F31001
    assert model.IDCODE >> 28 == 4
    assert (model.IDCODE >> 12) & 0xFFFF == 0x0F31
    assert (model.IDCODE >> 1) & 0x7FF == 0
    assert model.IDCODE & 1 == 1
    released = model.part(256, release_clamp=True).idcode
    assert released == 0x30F31001 and released >> 28 == 3
    assert released & 0x0FFFFFFF == model.IDCODE & 0x0FFFFFFF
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

@pytest.mark.parametrize("depth, folder", [(256, CASES), (512, DEEP_CASES)])
def test_case_files_are_generated(tmp_path, depth, folder):
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "make_cases.py"),
                    "--depth", str(depth), "--out", str(tmp_path), "--quiet"], check=True)
    generated = sorted(os.listdir(tmp_path))
    committed = sorted(name for name in os.listdir(folder)
                       if not name.startswith(".") and os.path.isfile(os.path.join(folder, name)))
    assert generated == committed
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, folder, generated, shallow=False)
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


def test_errata_case_list():
    errata = read_case_list(CASES, "errata.txt")
    assert sorted(errata) == ["erratum_25", "low_rate_1200"]
    assert not set(errata) & set(read_case_list())
    for name, (nx, nz, k, _) in errata.items():
        capture, values, pixels = read_case(name)
        assert len(capture) == 4096 and len(pixels) == (nx + 1) * (nz + 1)
        assert model.divider_result(values) == k
        assert model.frame(capture, values) == pixels


# ------------------------------------------------------------------------------
# Deep-capture part
# ------------------------------------------------------------------------------

DEEP = model.part(512)
BASE = model.part(256)
RELEASED = model.part(256, release_clamp=True)


def geometric_delay(x, z, transmit, receive, pitch, rate, speed):
    # Eighths of a sample, from the distances alone
    fs = rate / 256 * 1e6
    total = sum(math.hypot(x - (element - 7.5) * pitch, z) * 1e-6 for element in (transmit, receive))
    return 8 * fs * total / speed


def test_parts():
    assert (BASE.beats, BASE.macro_words, BASE.address_bits) == (4096, 512, 9)
    assert (DEEP.beats, DEEP.macro_words, DEEP.address_bits) == (8192, 1024, 10)
    assert (BASE.axis_clamp, BASE.root_max, BASE.leg_max, BASE.window_last) == (131071, 185362, 2047, 254)
    assert (RELEASED.axis_clamp, RELEASED.root_max, RELEASED.leg_max, RELEASED.window_last) == (65535, 92680, 2047, 254)
    assert (DEEP.axis_clamp, DEEP.root_max, DEEP.leg_max, DEEP.window_last) == (131071, 185362, 4095, 510)
    assert (BASE.delay_bits, RELEASED.delay_bits, DEEP.delay_bits) == (12, 12, 13)
    assert 2 * DEEP.leg_max < 1 << DEEP.delay_bits and 2 * BASE.leg_max < 1 << BASE.delay_bits
    assert (BASE.march_cycles, DEEP.march_cycles) == (5122, 10242)
    assert BASE.mbist_cycle_limit == RELEASED.mbist_cycle_limit == model.MBIST_CYCLE_LIMIT
    assert BASE.ident == model.REGISTER_BY_NAME["IDENT"].default and BASE.idcode == model.IDCODE
    assert (BASE.ident, BASE.idcode) == (0x7F34, 0x40F31001)
    assert (RELEASED.ident, RELEASED.idcode) == (0x7F33, 0x30F31001)
    assert BASE.forced_leg and DEEP.forced_leg and not RELEASED.forced_leg
    assert BASE._replace(axis_clamp=65535, forced_leg=False, root_max=92680, generator_stage_limit=12,
                         ident=0x7F33, idcode=0x30F31001) == RELEASED
    deep_released = model.part(512, release_clamp=True)
    assert (deep_released.axis_clamp, deep_released.forced_leg, deep_released.ident) == (65535, False, 0x7F41)


def test_deep_marks():
    assert DEEP.ident == 0x7F41 and DEEP.ident & 0xF == 1
    assert DEEP.idcode == 0x10F32001
    assert DEEP.idcode >> 28 == 1
    assert (DEEP.idcode >> 12) & 0xFFFF == 0x0F32
    assert (DEEP.idcode >> 1) & 0x7FF == 0 and DEEP.idcode & 1 == 1
    staging = model.default_config()
    for depth, release_clamp, ident in ((256, False, 0x7F34), (256, True, 0x7F33), (512, False, 0x7F41)):
        reply = model.execute_flit(model.encode_flit(0, 0, 0, 0x000, 0), staging, depth=depth,
                                   release_clamp=release_clamp)
        assert model.decode_flit(reply).value == ident


def test_deep_registers_keep_release_values():
    staging = model.default_config()
    for address in (0x001, 0x010, 0x012, 0x017):
        request = model.encode_flit(0, 0, 0, address, 0)
        assert model.execute_flit(request, staging, 5, depth=512) == model.execute_flit(request, staging, 5)


# ------------------------------------------------------------------------------
# Deep part: generator arithmetic
# ------------------------------------------------------------------------------

def test_rates_of_the_review_cases():
    assert model.samples_per_length(40 * 256, 5900) == 7108
    assert model.samples_per_length(50 * 256, 5900) == 8886
    assert model.samples_per_length(25 * 256, 5900) == 4443


@pytest.mark.parametrize("rate, x, z, transmit, receive, deep, released", [
    (40 * 256, 0, 35000, 7, 8, 3796, 3554),
    (50 * 256, 30000, 2000, 0, 15, 4077, 3960),
    (25 * 256, 30000, 2000, 0, 15, 2038, 1980),
])
def test_axis_clamp_cases(rate, x, z, transmit, receive, deep, released):
    k = model.samples_per_length(rate, 5900)
    legs = model.pixel_legs(x, z, 600, k, 512)
    assert model.pair_delay(legs, transmit, receive) == deep
    assert abs(deep - geometric_delay(x, z, transmit, receive, 600, rate, 5900)) < 2
    legs = model.pixel_legs(x, z, 600, k, 512, release_clamp=True)
    assert model.pair_delay(legs, transmit, receive) == released


def test_forty_mhz_pixel():
    k = 7108
    legs = model.pixel_legs(0, 35000, 600, k, 512)
    delay = model.pair_delay(legs, 7, 8)
    assert (delay >> 3, delay & 7) == (474, 4)
    released = model.pair_delay(model.pixel_legs(0, 35000, 600, k, 512, release_clamp=True), 7, 8)
    assert (released >> 3, released & 7) == (444, 2)
    early = [model.pair_delay(legs, t, r) - model.pair_delay(model.pixel_legs(0, 35000, 600, k, 512, True), t, r)
             for t in range(16) for r in range(16)]
    assert 30 <= min(early) >> 3 and max(early) >> 3 <= 60


def test_fifty_mhz_pixel():
    legs = model.pixel_legs(30000, 2000, 600, 8886, 512)
    assert model.pair_delay(legs, 0, 15) >> 3 == 509
    assert model.in_window(model.pair_delay(legs, 0, 15), 512)
    released = model.pixel_legs(30000, 2000, 600, 8886, 512, release_clamp=True)
    assert model.pair_delay(released, 0, 15) >> 3 == 495


@pytest.mark.parametrize("release_clamp, delay, index, fraction", [(True, 1980, 247, 4), (False, 2038, 254, 6)])
def test_erratum_pair(release_clamp, delay, index, fraction):
    # Pair (0, 15) of the pixel at x = 30,000 um, z = 2,000 um at 25 MHz.
    # Element 0 lies 34.5 mm off in x, beyond the released 16-bit clamp.
    k = model.samples_per_length(25 * 256, 5900)
    assert k == 4443
    legs = model.pixel_legs(30000, 2000, 600, k, release_clamp=release_clamp)
    found = model.pair_delay(legs, 0, 15)
    assert (found, found >> 3, found & 7) == (delay, index, fraction)
    assert model.in_window(found)
    assert model.axis_clamps(30000, 2000, 0, 600, release_clamp=release_clamp) == release_clamp
    assert model.pair_delay(model.pixel_legs(30000, 2000, 600, k, 512, release_clamp), 0, 15) == delay
    if not release_clamp:
        assert model.pair_delay(model.pixel_geometric_legs(30000, 2000, 600, k), 0, 15) == delay
        assert abs(delay - geometric_delay(30000, 2000, 0, 15, 600, 25 * 256, 5900)) < 2


def test_release_clamp_reach():
    # A clamped axis saturates release 2.2's leg from 46.07 MHz at 5,900 m/s
    least_k = next(k for k in range(1, 65536) if (65535 * k + 2 ** 17) >> 18 >= 2047)
    assert least_k == 8187
    least_rate = next(rate for rate in range(65536) if model.samples_per_length(rate, 5900) >= least_k)
    assert least_rate == 11793 and 46.0 < least_rate / 256 < 46.1
    k = model.samples_per_length(least_rate, 5900)
    assert model.leg(0, 40000, 7, 0, k, release_clamp=True) == 2047
    assert model.leg(0, 40000, 7, 0, model.samples_per_length(least_rate - 1, 5900), release_clamp=True) == 2046
    assert model.leg(0, 40000, 7, 0, k) == min(2047, model.geometric_leg(0, 40000, 7, 0, k))


def test_deep_axis_clamp_and_forced_leg():
    k = 4443
    assert not model.axis_clamps(0, 131071 // 2, 7, 0, 512)
    assert model.leg_radius(0, 65535, 7, 0, 512) == 131070
    assert model.axis_clamps(0, 65536, 7, 0, 512)
    assert model.leg_radius(0, 65536, 7, 0, 512) == 131071
    assert model.raw_leg(0, 65536, 7, 0, k, 512) < 4088
    assert model.leg(0, 65536, 7, 0, k, 512) == 4095
    assert model.leg(0, 65535, 7, 0, k, 512) == model.raw_leg(0, 65535, 7, 0, k, 512) < 2300
    lateral = (131072 - 15 * 600) // 2
    assert model.axis_clamps(lateral, 0, 0, 600, 512) and not model.axis_clamps(lateral - 1, 0, 0, 600, 512)
    # A forced leg alone puts the pair beyond the window
    legs = [4095] + [0] * 15
    assert not model.in_window(model.pair_delay(legs, 0, 1), 512)
    assert model.pair_delay(legs, 0, 1) >> 3 == 511


def test_deep_root_bound():
    assert model.leg_radius(10 ** 7, -(10 ** 7), 0, 65535, 512) == 185362
    assert model.leg_radius(131071 // 2, 131071 // 2, 7, 1, 512) <= 185362
    assert math.isqrt(2 * 131071 ** 2) == 185362
    assert 185362 < 1 << 18 and 92680 < 1 << 17
    assert (2 * 131071 ** 2).bit_length() == 35
    assert (185362 * 65535).bit_length() == 34
    assert (185362 * 65535 >> 17).bit_length() == 17


def test_leg_saturation_rates():
    # The least K that gives a leg of 4,095 from a radius of 92,680 (both
    # axes at 32.767 mm) is 11,582. The deep root reaches 185,362, where
    # 5,791 is enough, and a clamped axis forces 4,095 at any K.
    def least_k(radius):
        return next(k for k in range(1, 65536) if (radius * k + 2 ** 17) >> 18 >= 4095)

    assert least_k(92680) == 11582
    assert least_k(185362) == 5791
    assert model.samples_per_length(16896, 5900) >= 11582
    assert model.samples_per_length(16640, 5900) < 11582
    assert model.raw_leg(65535, 65535, 7, 0, 5791, 512) >= 4095 > model.raw_leg(65535, 65535, 7, 0, 5790, 512)


def test_deep_legs_saturate():
    k = 11729
    seen = set()
    for raw_z in range(45000, 47000):
        raw = model.raw_leg(0, raw_z, 7, 0, k, 512)
        assert model.leg(0, raw_z, 7, 0, k, 512) == min(raw, 4095)
        seen.add(raw)
    assert {4094, 4095, 4096} <= seen


def test_depth_256_legs_follow_both_arithmetics():
    # Release 2.2's 16-bit clamp through release_clamp, revision 4.0's
    # 17-bit clamp with its forced leg by default
    rng = random.Random(21)
    forced = 0
    for _ in range(3000):
        x = rng.randrange(-80000, 80000)
        z = rng.randrange(-80000, 80000)
        element = rng.randrange(16)
        pitch = rng.randrange(65536)
        k = rng.randrange(65536)
        dx = abs(2 * x - (2 * element - 15) * pitch)
        dz = abs(2 * z)
        ax, az = min(dx, 65535), min(dz, 65535)
        released = min(2047, (math.isqrt(ax * ax + az * az) * k + 2 ** 17) >> 18)
        assert model.leg(x, z, element, pitch, k, release_clamp=True) == released
        assert model.leg(x, z, element, pitch, k, 256, True) == released
        if max(dx, dz) > 131071:
            expected = 2047
            forced += 1
        else:
            expected = min(2047, (math.isqrt(dx * dx + dz * dz) * k + 2 ** 17) >> 18)
        assert model.leg(x, z, element, pitch, k) == model.leg(x, z, element, pitch, k, 256) == expected
    assert forced > 300


def test_deep_window():
    samples = [(index % 251) - 125 for index in range(512)]
    assert model.interpolate(63, samples, 512) is None
    assert model.interpolate(64, samples, 512) == 8 * samples[8]
    assert model.interpolate(510 * 8 + 7, samples, 512) == 8 * samples[510] + 7 * (samples[511] - samples[510])
    assert model.interpolate(511 * 8, samples, 512) is None
    assert model.interpolate(2 * 4095, samples, 512) is None
    for delay in range(1 << 13):
        assert (model.interpolate(delay, samples, 512) is None) == (delay < 64 or delay >= 4088)
    assert model.interpolate(2039, samples[:256]) is not None and model.interpolate(2040, samples[:256]) is None


# ------------------------------------------------------------------------------
# Deep part: capture, memory and schedule
# ------------------------------------------------------------------------------

def test_deep_beat_order():
    assert model.beat_fields(8191, 512) == (15, 15, 31)
    assert model.sample_location(15, 15, 511, 512) == (15, 1023, 7)
    assert model.beat_words(8191, 0, 512)[:2] == (7, 1023)
    for transmit, receive, chunk in ((0, 0, 0), (3, 14, 8), (15, 15, 31), (8, 1, 17)):
        beat = model.beat_index(transmit, receive, chunk, 512)
        assert beat == 512 * transmit + 32 * receive + chunk
        assert model.beat_fields(beat, 512) == (transmit, receive, chunk)
        assert model.word_address(transmit, receive, chunk, 512) == 64 * transmit + 32 * (receive % 2) + chunk
    assert model.beat_index(3, 14, 8) == 256 * 3 + 16 * 14 + 8
    capture = [0] * 8192
    capture[512 * 3 + 32 * 14 + 30] = 0x80 << (8 * 5)
    samples = model.capture_samples(capture)
    assert samples[3][14][16 * 30 + 5] == -128
    assert sum(abs(value) for plane in samples for row in plane for value in row) == 128


def test_deep_memory_map_is_one_to_one():
    seen = set()
    for transmit in range(16):
        for receive in range(16):
            for index in range(512):
                location = model.sample_location(transmit, receive, index, 512)
                macro, address, byte = location
                assert 0 <= macro < 16 and 0 <= address < 1024 and 0 <= byte < 8
                assert macro >> 1 == receive >> 1 and macro & 1 == index & 1
                assert (address >> 9) & 1 == transmit >> 3
                seen.add(location)
    assert len(seen) == 16 * 1024 * 8


def test_deep_memory_images_hold_capture():
    rng = random.Random(8)
    capture = [rng.getrandbits(128) for _ in range(8192)]
    samples = model.capture_samples(capture)
    assert model.samples_capture(samples) == capture
    images = model.macro_images(capture)
    assert len(images) == 16 and all(len(image) == 1024 for image in images)
    assert model.read_samples(images, 512) == samples


def test_deep_schedule_and_offset():
    # Legs issued R+4 to R+19 reach the table by R+33 at depth 512, before
    # the slot swap at R+35, so OFFSET stays 80.
    assert (RELEASED.generator_stage_limit, BASE.generator_stage_limit, DEEP.generator_stage_limit) == (12, 13, 13)
    last_issue, swap = 19, 35
    assert last_issue + RELEASED.generator_stage_limit + 1 == 32 < swap
    assert last_issue + BASE.generator_stage_limit + 1 == 33 < swap
    assert last_issue + DEEP.generator_stage_limit + 1 == 33 < swap
    assert model.PIXEL_OFFSET[8] == 80
    assert [model.pixel_edge(n, 8, 512) for n in range(3)] == [80, 112, 144]
    assert model.pixel_edge(255, 8, 512) == model.pixel_edge(255)


# ------------------------------------------------------------------------------
# Deep part: MBIST
# ------------------------------------------------------------------------------

def test_deep_march_length():
    operations = list(model.march_operations(512))
    assert len(operations) == 10 * 1024 and len(operations) + 2 == 10242
    assert operations[1024] == (0, "r", 0)
    assert operations[5120] == (1023, "r", 0)
    assert operations[-1] == (1023, "r", 0)
    assert list(model.march_operations()) == list(model.march_operations(256))


def test_mbist_passes_clean_macros():
    assert model.march_failures(512) == []
    assert model.march_failures(256) == []


def test_mbist_word_above_511():
    failing = model.march_failures(512, stuck_cells=[(9, 700, 5, 1)])
    assert failing == [9]
    result = model.mbist_result(failing)
    assert (result.fail_mask, result.lowest, result.passed) == (1 << 9, 9, 0)
    assert model.march_failures(512, stuck_cells=[(9, 700, 5, 0)]) == [9]


def test_mbist_engine_address_bit_9_stuck():
    failing = model.march_failures(512, engine_stuck_bit=9)
    result = model.mbist_result(failing)
    assert (result.fail_mask, result.lowest, result.passed) == (0xFFFF, 0, 0)
    assert model.march_failures(512, engine_stuck_bit=8) == list(range(16))


def test_functional_address_bit_9_stuck():
    # March C- runs through the BIST port, so a stuck functional A_ADDR[9]
    # passes it. Imaging a capture whose transmits t and t + 8 differ shows it.
    assert model.mbist_result(model.march_failures(512)).passed == 1
    capture, values, pixels = read_case("addr_bit9", DEEP_CASES)
    samples = model.capture_samples(capture)
    assert all(samples[t][r] != samples[t + 8][r] for t in range(8) for r in range(16))
    for macro in range(16):
        stuck = model.frame(capture, values, stuck_macros=(macro,))
        assert sum(a != b for a, b in zip(stuck, pixels)) >= 8, macro
    images = model.macro_images(capture, stuck_macros=(5,))
    assert model.stored_sample(images, 2, 4, 33, (5,)) == samples[10][4][33]
    assert model.stored_sample(images, 2, 4, 32, (5,)) == samples[2][4][32]


# ------------------------------------------------------------------------------
# Deep cases
# ------------------------------------------------------------------------------

DEEP_NAMES = sorted(read_case_list(DEEP_CASES))


def test_deep_case_list():
    cases = read_case_list(DEEP_CASES)
    assert set(read_case_list()) < set(cases)
    assert {"deep_25", "deep_40", "deep_50", "addr_bit9"} <= set(cases)
    for name, (nx, nz, k, _) in cases.items():
        capture_lines = read_hex(os.path.join(DEEP_CASES, name + "_capture.hex"))
        config_lines = read_hex(os.path.join(DEEP_CASES, name + "_config.hex"))
        pixel_lines = read_hex(os.path.join(DEEP_CASES, name + "_pixels.hex"))
        assert len(capture_lines) == 8192 and all(len(line) == 32 for line in capture_lines)
        assert len(config_lines) == 9 and all(len(line) == 4 for line in config_lines)
        assert len(pixel_lines) == (nx + 1) * (nz + 1) <= 256
        _, values, _ = read_case(name, DEEP_CASES)
        assert model.divider_result(values) == k
    assert model.adopt(read_case("default", DEEP_CASES)[1]) == model.default_config()


@pytest.mark.parametrize("name", DEEP_NAMES)
def test_deep_case_pixels_match_model(name):
    capture, values, pixels = read_case(name, DEEP_CASES)
    assert model.frame(capture, values) == pixels


def test_deep_edge_legs_case():
    cases = read_case_list(DEEP_CASES)
    capture, values, _ = read_case("edge_legs", DEEP_CASES)
    assert cases["edge_legs"][2] >= 11582
    notes = make_cases.coverage(capture, values)
    assert notes["leg_below_max"] and notes["leg_at_max"] and notes["leg_beyond"]
    assert notes["index_last"] and notes["index_beyond"] and not notes["leg_forced"]
    for claim in ("leg 4094", "leg 4095", "leg beyond 4095", "i 510", "i 511"):
        assert claim in cases["edge_legs"][3]


def test_deep_far_edge_reaches_every_lane():
    cases = read_case_list(DEEP_CASES)
    _, values, _ = read_case("far_edge", DEEP_CASES)
    counts = make_cases.lane_delays(values, (4087, 4088), 512)
    assert min(counts.values()) >= 4, counts
    assert "i 510" in cases["far_edge"][3] and "i 511" in cases["far_edge"][3]


def test_deep_extreme_case_forces_legs():
    cases = read_case_list(DEEP_CASES)
    _, values, pixels = read_case("extreme", DEEP_CASES)
    assert "forced leg" in cases["extreme"][3]
    for n, element in ((0, 8), (2, 7)):
        x, z = model.pixel_position(values, n)
        legs = model.pixel_legs(x, z, 65535, 65535, 512)
        assert legs[element] == 250
        assert all(leg == 4095 for e, leg in enumerate(legs) if e != element)
    assert pixels == [0x000001, 0, 0x000101] + [0] * 6


@pytest.mark.parametrize("name, rate, focus, gain", [("deep_25", 6400, (0, 11), 2), ("deep_40", 10240, (7,), 2),
                                                     ("deep_50", 12800, (4,), 1.2)])
def test_deep_pixels_need_the_wide_clamp(name, rate, focus, gain):
    capture, values, pixels = read_case(name, DEEP_CASES)
    assert values["RATE"] == rate and values["SPEED"] == 5900
    released = model.frame(capture, values, release_clamp=True)
    assert released != pixels
    brightest = max(pixels, key=lambda data: data >> 8)
    assert pixels.index(brightest) in focus
    for n in focus:
        assert (pixels[n] >> 8) > gain * (released[n] >> 8)
    adopted = model.adopt(values)
    clamped = [n for n in range(model.pixel_count(values))
               if any(model.axis_clamps(*model.pixel_position(values, n), e, 600, release_clamp=True)
                      for e in range(16))]
    assert set(focus) <= set(clamped)


def test_review_pixels_in_deep_cases():
    for name, position, pair, delay in (("deep_40", (0, 35000), (7, 8), 3796),
                                        ("deep_50", (30000, 2000), (0, 15), 4077)):
        _, values, _ = read_case(name, DEEP_CASES)
        positions = [model.pixel_position(values, n) for n in range(model.pixel_count(values))]
        assert position in positions
        legs = model.pixel_legs(*position, 600, model.divider_result(values), 512)
        assert model.pair_delay(legs, *pair) == delay


def test_erratum_case_shows_clamp():
    # No axis of the grid passes 65.535 mm, so revision 4.0's legs are the
    # geometric ones. The elements lie 25 to 35 mm to the side, which blurs
    # the image in depth, so pixel 1 above the reflector is as bright and
    # only the row of pixel 4 is compared.
    capture, values, pixels = read_case("erratum_25")
    k = model.divider_result(values)
    samples = model.capture_samples(capture)
    assert model.pixel_position(values, 4) == (30000, 2000)
    assert pixels == model.frame(capture, values)
    for n in range(9):
        x, z = model.pixel_position(values, n)
        assert model.pixel_legs(x, z, 600, k) == model.pixel_geometric_legs(x, z, 600, k)
    assert model.pixel(samples, model.pixel_geometric_legs(30000, 2000, 600, k)).data == pixels[4]
    assert max(range(3, 6), key=lambda n: pixels[n] >> 8) == 4
    released = model.frame(capture, values, release_clamp=True)
    assert (pixels[4] >> 8) > 1.2 * (released[4] >> 8)
    assert model.pair_delay(model.pixel_legs(30000, 2000, 600, k), 0, 15) == 2038
    assert model.pair_delay(model.pixel_legs(30000, 2000, 600, k, release_clamp=True), 0, 15) == 1980
    assert model.clamp_changed_pixels(values) == list(range(9))


# ------------------------------------------------------------------------------
# Revision 4.0: forced legs and changed pixels
# ------------------------------------------------------------------------------

LOW_RATE = dict(PITCH=1200, RATE=3200, X0=32536, DX=4000, Z0=2000, DZ=6000, NX=7, NZ=1)
CLAMP_FRAME = dict(RATE=4000, X0=20000, Z0=32767, DX=800, DZ=1, NX=15, NZ=3)


def lost_pairs(x, z, pitch, k):
    # Pairs that revision 4.0 leaves out while their geometric D lies in
    # the window
    legs = model.pixel_legs(x, z, pitch, k)
    geometric = model.pixel_geometric_legs(x, z, pitch, k)
    return [(t, r) for t in range(16) for r in range(16)
            if model.in_window(geometric[t] + geometric[r]) and not model.in_window(legs[t] + legs[r])]


def largest_losing_k(pitch, positions, start):
    return next((k for k in range(start, start - 200, -1) if any(lost_pairs(x, z, pitch, k) for x, z in positions)),
                None)


def low_rate_bound(pitch):
    # A forced leg has a radius of at least 2^17 half micrometres and the
    # other leg of its pair one within 30 PITCH of that, so D is at least
    # K (2^18 - 30 PITCH) / 2^18 less one for the rounding of both legs.
    return Fraction(2040 * 2 ** 18, 2 ** 18 - 30 * pitch)


def largest_rate(k, speed=5900):
    return max(rate for rate in range(65536) if model.samples_per_length(rate, speed) <= k)


@pytest.mark.parametrize("pitch, largest_k, mhz", [(300, 2112, 11.9), (600, 2189, 12.3), (1200, 2364, 13.3)])
def test_low_rate_limit_across(pitch, largest_k, mhz):
    # A forced leg removes pairs from the image only while K is at most
    # 2,040 x 2^18 / (2^18 - 30 PITCH). Distances grow away from the
    # threshold pixel, so the search stays next to it and a sparse grid
    # beyond it confirms that nothing is lost above the bound.
    threshold = (131072 - 15 * pitch + 1) // 2
    assert model.axis_clamps(threshold, 0, 0, pitch) and not model.axis_clamps(threshold - 1, 0, 0, pitch)
    near = [(sign * x, z) for sign in (1, -1) for x in range(threshold - 2, threshold + 3) for z in range(4)]
    bound = low_rate_bound(pitch)
    found = largest_losing_k(pitch, near, math.floor(bound) + 20)
    assert found == largest_k
    assert found <= bound < found + 2
    assert lost_pairs(threshold, 0, pitch, found) == [(0, 15), (15, 0)]
    beyond = [(x, z) for x in range(threshold, threshold + 4 * pitch, 37) for z in range(0, 20000, 997)]
    assert not any(lost_pairs(x, z, pitch, math.floor(bound) + 1) for x, z in beyond)
    rate = largest_rate(found)
    assert round(rate / 256, 1) == mhz
    assert round(float(bound) * 5900 / 4096 / 256, 1) == mhz


@pytest.mark.parametrize("pitch", [0, 300, 600, 1200])
def test_low_rate_limit_in_depth(pitch):
    # With both axes of every element clamped in depth, D is at least K
    # less one, so no pair is lost above K 2,040 (11.5 MHz) at any pitch.
    positions = [((2 * element - 15) * pitch // 2, z) for element in range(16) for z in range(65535, 65539)]
    found = largest_losing_k(pitch, positions, 2060)
    assert found == 2038
    assert round(largest_rate(found) / 256, 1) == 11.5
    beyond = [(x, z) for x in range(-30000, 30001, 4999) for z in range(65536, 90000, 2999)]
    assert not any(lost_pairs(x, z, pitch, 2041) for x, z in beyond)


def test_low_rate_pixel():
    # 12.5 MHz, PITCH 1200, pixel at x = 56,536 um, z = 2,000 um. Element
    # 0 lies 131,072 half micrometres off in x, one past the clamp.
    k = model.samples_per_length(3200, 5900)
    assert k == 2221 and k < low_rate_bound(1200)
    clamped = [e for e in range(16) if model.axis_clamps(56536, 2000, e, 1200)]
    assert clamped == [0]
    lost = lost_pairs(56536, 2000, 1200, k)
    assert len(lost) == 14
    assert lost == [(0, r) for r in range(9, 16)] + [(t, 0) for t in range(9, 16)]
    geometric = model.pair_delay(model.pixel_geometric_legs(56536, 2000, 1200, k), 0, 15)
    released = model.pair_delay(model.pixel_legs(56536, 2000, 1200, k, release_clamp=True), 0, 15)
    revised = model.pair_delay(model.pixel_legs(56536, 2000, 1200, k), 0, 15)
    assert (geometric, geometric >> 3) == (1917, 239)
    assert (released, released >> 3) == (1112, 139)
    assert model.in_window(geometric) and model.in_window(released) and not model.in_window(revised)
    assert abs(geometric - geometric_delay(56536, 2000, 0, 15, 1200, 3200, 5900)) < 2
    assert not lost_pairs(56535, 2000, 1200, k)


def test_low_rate_case():
    capture, values, pixels = read_case("low_rate_1200")
    assert values == dict(model.default_config(), **LOW_RATE)
    assert model.divider_result(values) == 2221
    assert model.pixel_position(values, 6) == (56536, 2000)
    assert pixels == model.frame(capture, values)
    samples = model.capture_samples(capture)
    geometric = model.pixel_geometric_legs(56536, 2000, 1200, 2221)

    # Echoes of the pairs that revision 4.0 leaves out
    for transmit, receive in lost_pairs(56536, 2000, 1200, 2221):
        index = model.pair_delay(geometric, transmit, receive) >> 3
        assert samples[transmit][receive][index] >= 104
    assert samples[0][15][239] >= 104

    focused = model.pixel(samples, geometric)
    assert max(range(16), key=lambda n: pixels[n] >> 8) == 6
    assert pixels[6] & 0xFF < focused.coherence
    assert 1.1 * (pixels[6] >> 8) < focused.magnitude
    released = model.frame(capture, values, release_clamp=True)
    assert max(data >> 8 for data in released) < (pixels[6] >> 8) // 100
    losing = [n for n in range(16) if lost_pairs(*model.pixel_position(values, n), 1200, 2221)]
    assert losing == [6, 7, 14, 15]


def test_clamp_frame():
    # Rows at z = 32,767 to 32,770 um, columns from x = 20,000 to 32,000 um.
    # Rows 1 to 3 pass the released clamp in depth and columns 11 to 15
    # along x for element 0. No axis passes 65.535 mm, so the pairs leave
    # the window on their own legs, none forced.
    values = dict(model.default_config(), **CLAMP_FRAME)
    assert model.divider_result(values) == 2776 and model.pixel_count(values) == 64
    changes = model.clamp_changed_details(values)
    assert len(changes) == 32
    assert [change.pixel for change in changes] == model.clamp_changed_pixels(values)
    pairs = [pair for change in changes for pair in change.pairs]
    leaving = [pair for pair in pairs if model.in_window(pair.released_delay) and not model.in_window(pair.delay)]
    entering = [pair for pair in pairs if model.in_window(pair.delay) and not model.in_window(pair.released_delay)]
    assert (len(leaving), len(entering), len(pairs)) == (72, 0, 2762)
    pixel_15 = next(change for change in changes if change.pixel == 15)
    assert (pixel_15.x, pixel_15.z) == (32000, 32767)
    assert model.ClampPair(0, 0, 1962, 2078) in pixel_15.pairs
    assert not any(model.axis_clamps(x, z, e, 600) for n in range(64)
                   for x, z in [model.pixel_position(values, n)] for e in range(16))


@pytest.mark.parametrize("name", ["clamp_frame", "erratum_25", "low_rate_1200", "extreme", "default"])
def test_clamp_changed_pixels_match_frames(name):
    # Random captures change the listed pixels and no others
    if name == "clamp_frame":
        values = dict(model.default_config(), **CLAMP_FRAME)
    else:
        values = read_case(name)[1]
    listed = model.clamp_changed_pixels(values)
    seen = set()
    for seed in range(3):
        capture = make_cases.random_capture(40 + seed)
        released = model.frame(capture, values, release_clamp=True)
        revised = model.frame(capture, values)
        seen |= {n for n, (a, b) in enumerate(zip(released, revised)) if a != b}
    assert seen == set(listed)
    if name in ("extreme", "default"):
        assert listed == []


def test_clamp_changed_pixels_need_a_change():
    values = dict(model.default_config(), **CLAMP_FRAME)
    details = model.clamp_changed_details(values)
    for change in details:
        for pair in change.pairs:
            assert pair.released_delay != pair.delay
            assert model.in_window(pair.released_delay) or model.in_window(pair.delay)
    assert model.clamp_changed_pixels(model.default_config()) == []
