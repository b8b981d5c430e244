# ==============================================================================
# tfm_model.py                 Bit-exact reference model of the engine
# ==============================================================================

import math
from collections import namedtuple

ELEMENTS = 16
SAMPLES = 256
CHUNKS = 16
BEATS = ELEMENTS * ELEMENTS * CHUNKS
PAIRS = 8
MACROS = 16
MACRO_WORDS = 512
MACRO_BYTES = 8

LEG_MAX = 2047
WINDOW_FIRST = 8
WINDOW_LAST = 254
AXIS_CLAMP = 65535
K_MAX = 65535
COHERENCE_MAX = 255

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

Register = namedtuple("Register", "address name access default mask signed")

REGISTERS = (
    Register(0x000, "IDENT",  "R",  0x7F33, 0xFFFF, False),
    Register(0x001, "STATUS", "R",  0x0000, 0xCFFF, False),
    Register(0x002, "COMMIT", "W",  0x0000, 0x0000, False),
    Register(0x010, "PITCH",  "RW", 600,    0xFFFF, False),
    Register(0x011, "SPEED",  "RW", 5900,   0xFFFF, False),
    Register(0x012, "RATE",   "RW", 12800,  0xFFFF, False),
    Register(0x013, "X0",     "RW", -2400,  0xFFFF, True),
    Register(0x014, "Z0",     "RW", 2000,   0xFFFF, True),
    Register(0x015, "DX",     "RW", 300,    0xFFFF, True),
    Register(0x016, "DZ",     "RW", 300,    0xFFFF, True),
    Register(0x017, "NX",     "RW", 15,     0x00FF, False),
    Register(0x018, "NZ",     "RW", 15,     0x00FF, False),
)

REGISTER_BY_NAME = {register.name: register for register in REGISTERS}
REGISTER_BY_ADDRESS = {register.address: register for register in REGISTERS}

CONFIG_FIELDS = ("PITCH", "SPEED", "RATE", "X0", "Z0", "DX", "DZ", "NX", "NZ")


def to_signed(value, bits=16):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def register_bits(name, value):
    return value & REGISTER_BY_NAME[name].mask


def default_config():
    return {name: REGISTER_BY_NAME[name].default for name in CONFIG_FIELDS}


def adopt(config):
    # Accepts raw 16-bit register values as well as signed ones.
    adopted = {}
    for name in CONFIG_FIELDS:
        register = REGISTER_BY_NAME[name]
        value = register_bits(name, config[name])
        adopted[name] = to_signed(value) if register.signed else value
    return adopted


def config_words(config):
    return [register_bits(name, config[name]) for name in CONFIG_FIELDS]


# ------------------------------------------------------------------------------
# Ring flits
# ------------------------------------------------------------------------------

Flit = namedtuple("Flit", "resp write hops addr value")


def encode_flit(resp, write, hops, addr, value):
    assert 0 <= hops < 16 and 0 <= addr < 1024 and 0 <= value < 65536
    return (int(resp) << 31) | (int(write) << 30) | (hops << 26) | (addr << 16) | value


def decode_flit(word):
    return Flit(
        resp=(word >> 31) & 1,
        write=(word >> 30) & 1,
        hops=(word >> 26) & 0xF,
        addr=(word >> 16) & 0x3FF,
        value=word & 0xFFFF,
    )


def pass_flit(word):
    flit = decode_flit(word)
    if flit.resp or flit.hops == 0:
        return word
    return encode_flit(flit.resp, flit.write, flit.hops - 1, flit.addr, flit.value)


def execute_flit(word, staging, status=0):
    # Executes a request addressed to this node against the staging set and
    # returns the response. COMMIT reads zero and its side effect on the held
    # set is left to the caller.
    flit = decode_flit(word)
    assert not flit.resp and flit.hops == 0
    register = REGISTER_BY_ADDRESS.get(flit.addr)
    if register is None:
        return encode_flit(1, flit.write, 0, flit.addr, 0)

    if flit.write and register.access == "RW":
        staging[register.name] = flit.value & register.mask

    if register.name == "IDENT":
        value = register.default
    elif register.name == "STATUS":
        value = status & register.mask
    elif register.name == "COMMIT":
        value = 0
    else:
        value = staging[register.name] & register.mask
    return encode_flit(1, flit.write, 0, flit.addr, value)


# ------------------------------------------------------------------------------
# Samples per length
# ------------------------------------------------------------------------------

def samples_per_length(rate, speed):
    if speed == 0:
        return K_MAX
    return min(K_MAX, (4096 * rate) // speed)


def divider_result(config):
    adopted = adopt(config)
    return samples_per_length(adopted["RATE"], adopted["SPEED"])


# ------------------------------------------------------------------------------
# Geometry and legs
# ------------------------------------------------------------------------------

def pixel_count(config):
    adopted = adopt(config)
    return (adopted["NX"] + 1) * (adopted["NZ"] + 1)


def pixel_position(config, n):
    adopted = adopt(config)
    ix = n % (adopted["NX"] + 1)
    iz = n // (adopted["NX"] + 1)
    return adopted["X0"] + ix * adopted["DX"], adopted["Z0"] + iz * adopted["DZ"]


def leg_radius(x, z, element, pitch):
    dx = 2 * x - (2 * element - 15) * pitch
    dz = 2 * z
    ax = min(abs(dx), AXIS_CLAMP)
    az = min(abs(dz), AXIS_CLAMP)
    return math.isqrt(ax * ax + az * az)


def raw_leg(x, z, element, pitch, k):
    return (leg_radius(x, z, element, pitch) * k + (1 << 17)) >> 18


def leg(x, z, element, pitch, k):
    return min(LEG_MAX, raw_leg(x, z, element, pitch, k))


def pixel_legs(x, z, pitch, k):
    return [leg(x, z, element, pitch, k) for element in range(ELEMENTS)]


def pixel_raw_legs(x, z, pitch, k):
    return [raw_leg(x, z, element, pitch, k) for element in range(ELEMENTS)]


def pair_delay(legs, transmit, receive):
    return legs[transmit] + legs[receive]


# ------------------------------------------------------------------------------
# Interpolation and pixel
# ------------------------------------------------------------------------------

def in_window(delay):
    # Samples 0 to 7 hold the transmit ring-down and the wear-face echo.
    return WINDOW_FIRST <= delay >> 3 <= WINDOW_LAST


def interpolate(delay, samples):
    # Returns None for a pair outside the window.
    index = delay >> 3
    fraction = delay & 7
    if not in_window(delay):
        return None
    return 8 * samples[index] + fraction * (samples[index + 1] - samples[index])


PixelResult = namedtuple("PixelResult", "total positive negative coherence magnitude data")


def combine(values):
    total = 0
    positive = 0
    negative = 0
    for value in values:
        if value is None:
            continue
        total += value
        positive += value > 0
        negative += value < 0
    coherence = min(COHERENCE_MAX, abs(positive - negative))
    magnitude = (abs(total) * coherence) >> 10
    return PixelResult(total, positive, negative, coherence, magnitude,
                       (magnitude << 8) | coherence)


def pixel(samples, legs):
    values = []
    for transmit in range(ELEMENTS):
        for receive in range(ELEMENTS):
            delay = pair_delay(legs, transmit, receive)
            values.append(interpolate(delay, samples[transmit][receive]))
    return combine(values)


# ------------------------------------------------------------------------------
# Capture and frame
# ------------------------------------------------------------------------------

def beat_fields(beat):
    return beat >> 8, (beat >> 4) & 0xF, beat & 0xF


def beat_index(transmit, receive, chunk):
    return 256 * transmit + 16 * receive + chunk


def capture_samples(capture):
    assert len(capture) == BEATS
    samples = [[[0] * SAMPLES for _ in range(ELEMENTS)] for _ in range(ELEMENTS)]
    for beat, data in enumerate(capture):
        transmit, receive, chunk = beat_fields(beat)
        for j in range(16):
            samples[transmit][receive][16 * chunk + j] = to_signed((data >> (8 * j)) & 0xFF, 8)
    return samples


def samples_capture(samples):
    capture = []
    for beat in range(BEATS):
        transmit, receive, chunk = beat_fields(beat)
        data = 0
        for j in range(16):
            data |= (samples[transmit][receive][16 * chunk + j] & 0xFF) << (8 * j)
        capture.append(data)
    return capture


def frame_details(capture, config):
    adopted = adopt(config)
    k = samples_per_length(adopted["RATE"], adopted["SPEED"])
    samples = capture_samples(capture)
    results = []
    for n in range(pixel_count(config)):
        x, z = pixel_position(config, n)
        results.append(pixel(samples, pixel_legs(x, z, adopted["PITCH"], k)))
    return results


def frame(capture, config):
    return [result.data for result in frame_details(capture, config)]


# ------------------------------------------------------------------------------
# Memory map
# ------------------------------------------------------------------------------

def sample_location(transmit, receive, index):
    # Returns macro, word address and byte lane of one stored sample.
    chunk, offset = divmod(index, 16)
    macro = 2 * (receive // 2) + (offset & 1)
    address = 32 * transmit + 16 * (receive & 1) + chunk
    return macro, address, offset >> 1


def beat_words(beat, data):
    # Returns the pair, word address and the even and odd macro words that
    # one beat writes.
    transmit, receive, chunk = beat_fields(beat)
    even = 0
    odd = 0
    for j in range(MACRO_BYTES):
        even |= ((data >> (16 * j)) & 0xFF) << (8 * j)
        odd |= ((data >> (16 * j + 8)) & 0xFF) << (8 * j)
    return receive // 2, 32 * transmit + 16 * (receive & 1) + chunk, even, odd


def macro_images(capture):
    images = [[0] * MACRO_WORDS for _ in range(MACROS)]
    for beat, data in enumerate(capture):
        pair, address, even, odd = beat_words(beat, data)
        images[2 * pair][address] = even
        images[2 * pair + 1][address] = odd
    return images


def stored_sample(images, transmit, receive, index):
    macro, address, byte = sample_location(transmit, receive, index)
    return to_signed((images[macro][address] >> (8 * byte)) & 0xFF, 8)


# ------------------------------------------------------------------------------
# Schedule and frame timing
# ------------------------------------------------------------------------------

PIXEL_OFFSET = {8: 80, 4: 144}
PIPELINE_DEPTH = 11


def slot_cycles(lanes=8):
    return ELEMENTS * ELEMENTS // lanes


def lane_pair(lane, cycle, lanes=8):
    # Returns the transmit and receive element that a lane handles in one
    # cycle of a pixel slot.
    pair = lane + lanes * (cycle // 32)
    return cycle % 16, 2 * pair + (cycle // 16) % 2


def frame_start(last_beat_edge, divider_edge):
    return max(last_beat_edge, divider_edge)


def pixel_edge(n, lanes=8):
    return PIXEL_OFFSET[lanes] + slot_cycles(lanes) * n


# ------------------------------------------------------------------------------
# TAP and MBIST
# ------------------------------------------------------------------------------

IDCODE = 0x30F31001
IR_CAPTURE = 0b0001

INSTRUCTIONS = {
    0b0001: ("IDCODE", 32),
    0b0010: ("SCAN", 1),
    0b0100: ("MBIST_RUN", 1),
    0b0101: ("MBIST_STATUS", 22),
    0b1111: ("BYPASS", 1),
}

MARCH_C_MINUS = (
    ("up",   ("w0",)),
    ("up",   ("r0", "w1")),
    ("up",   ("r1", "w0")),
    ("down", ("r0", "w1")),
    ("down", ("r1", "w0")),
    ("up",   ("r0",)),
)

MBIST_CYCLE_LIMIT = 5130


def instruction(code):
    return INSTRUCTIONS.get(code & 0xF, INSTRUCTIONS[0b1111])


def march_operations():
    # Yields address, operation and data background word in order.
    backgrounds = {"0": 0, "1": (1 << 64) - 1}
    for direction, operations in MARCH_C_MINUS:
        addresses = range(MACRO_WORDS) if direction == "up" else range(MACRO_WORDS - 1, -1, -1)
        for address in addresses:
            for operation in operations:
                yield address, operation[0], backgrounds[operation[1]]


MbistResult = namedtuple("MbistResult", "done passed fail_mask lowest status")


def mbist_result(failing_macros, done=True):
    if not done:
        return MbistResult(0, 0, 0, 0, 0)
    fail_mask = 0
    for macro in failing_macros:
        assert 0 <= macro < MACROS
        fail_mask |= 1 << macro
    passed = int(fail_mask == 0)
    lowest = (fail_mask & -fail_mask).bit_length() - 1 if fail_mask else 0
    status = 1 | (passed << 1) | (fail_mask << 2) | (lowest << 18)
    return MbistResult(1, passed, fail_mask, lowest, status)
