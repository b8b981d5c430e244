# ==============================================================================
# tfm_model.py                 Bit-exact reference model of the engine
# ==============================================================================

import functools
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
# Parts by depth
# ------------------------------------------------------------------------------

Part = namedtuple("Part", "depth chunks beats macro_words address_bits axis_clamp forced_leg "
                          "root_max leg_max delay_bits window_last march_cycles mbist_cycle_limit "
                          "generator_stage_limit ident idcode")

DEPTHS = (256, 512)


@functools.lru_cache(maxsize=None)
def part(depth=256, release_clamp=False):
    # Revision 4.0 of the base part and the derivative share the 17-bit
    # clamp and the forced leg. release_clamp gives release 2.2's generator
    # instead, which releases 1.0 to 3.0 of the base part carry, and at
    # depth 512 the derivative as it would read with that generator.
    assert depth in DEPTHS
    deep = depth == 512
    axis_bits = 16 if release_clamp else 17
    axis_clamp = (1 << axis_bits) - 1
    words = 2 * depth
    march_cycles = 10 * words + 2
    if deep:
        ident, idcode = 0x7F41, 0x10F32001
    elif release_clamp:
        ident, idcode = 0x7F33, 0x30F31001
    else:
        ident, idcode = 0x7F34, 0x40F31001
    return Part(
        depth=depth,
        chunks=depth // 16,
        beats=16 * depth,
        macro_words=words,
        address_bits=words.bit_length() - 1,
        axis_clamp=axis_clamp,
        forced_leg=axis_bits == 17,
        root_max=math.isqrt(2 * axis_clamp ** 2),
        leg_max=4095 if deep else LEG_MAX,
        delay_bits=13 if deep else 12,
        window_last=depth - 2,
        march_cycles=march_cycles,
        # eight cycles of start and drain over the march, as in release 2.2
        mbist_cycle_limit=march_cycles + 8,
        # most cycles from issue to leg that keep OFFSET at 80
        generator_stage_limit=12 if release_clamp and not deep else 13,
        ident=ident,
        idcode=idcode,
    )


def capture_depth(capture):
    depth = len(capture) // 16
    assert depth in DEPTHS and len(capture) == 16 * depth
    return depth


# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

Register = namedtuple("Register", "address name access default mask signed")

REGISTERS = (
    Register(0x000, "IDENT",  "R",  0x7F34, 0xFFFF, False),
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


def execute_flit(word, staging, status=0, depth=256, release_clamp=False):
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
        value = part(depth, release_clamp).ident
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


def axis_distances(x, z, element, pitch):
    # Half micrometres, before the clamp
    return abs(2 * x - (2 * element - 15) * pitch), abs(2 * z)


def axis_clamps(x, z, element, pitch, depth=256, release_clamp=False):
    return max(axis_distances(x, z, element, pitch)) > part(depth, release_clamp).axis_clamp


def leg_radius(x, z, element, pitch, depth=256, release_clamp=False):
    clamp = part(depth, release_clamp).axis_clamp
    ax, az = (min(distance, clamp) for distance in axis_distances(x, z, element, pitch))
    return math.isqrt(ax * ax + az * az)


def raw_leg(x, z, element, pitch, k, depth=256, release_clamp=False):
    return (leg_radius(x, z, element, pitch, depth, release_clamp) * k + (1 << 17)) >> 18


def leg(x, z, element, pitch, k, depth=256, release_clamp=False):
    # A clamped axis gives a radius that is too short, so the 17-bit
    # generator forces the leg out of the window instead.
    spec = part(depth, release_clamp)
    if spec.forced_leg and axis_clamps(x, z, element, pitch, depth, release_clamp):
        return spec.leg_max
    return min(spec.leg_max, raw_leg(x, z, element, pitch, k, depth, release_clamp))


def pixel_legs(x, z, pitch, k, depth=256, release_clamp=False):
    return [leg(x, z, element, pitch, k, depth, release_clamp) for element in range(ELEMENTS)]


def pixel_raw_legs(x, z, pitch, k, depth=256, release_clamp=False):
    return [raw_leg(x, z, element, pitch, k, depth, release_clamp) for element in range(ELEMENTS)]


def geometric_leg(x, z, element, pitch, k):
    # Neither clamped nor saturated, so a capture can place echoes where
    # the generator forces a leg
    dx, dz = axis_distances(x, z, element, pitch)
    return (math.isqrt(dx * dx + dz * dz) * k + (1 << 17)) >> 18


def pixel_geometric_legs(x, z, pitch, k):
    return [geometric_leg(x, z, element, pitch, k) for element in range(ELEMENTS)]


def pair_delay(legs, transmit, receive):
    return legs[transmit] + legs[receive]


# ------------------------------------------------------------------------------
# Interpolation and pixel
# ------------------------------------------------------------------------------

def in_window(delay, depth=256):
    # Samples 0 to 7 hold the transmit ring-down and the wear-face echo.
    return WINDOW_FIRST <= delay >> 3 <= part(depth).window_last


def interpolate(delay, samples, depth=256):
    # Returns None for a pair outside the window.
    index = delay >> 3
    fraction = delay & 7
    if not in_window(delay, depth):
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


def pixel(samples, legs, depth=256):
    values = []
    for transmit in range(ELEMENTS):
        for receive in range(ELEMENTS):
            delay = pair_delay(legs, transmit, receive)
            values.append(interpolate(delay, samples[transmit][receive], depth))
    return combine(values)


# ------------------------------------------------------------------------------
# Capture and frame
# ------------------------------------------------------------------------------

def beat_fields(beat, depth=256):
    chunks = part(depth).chunks
    transmit, rest = divmod(beat, depth)
    receive, chunk = divmod(rest, chunks)
    return transmit, receive, chunk


def beat_index(transmit, receive, chunk, depth=256):
    return depth * transmit + part(depth).chunks * receive + chunk


def capture_samples(capture):
    depth = capture_depth(capture)
    samples = [[[0] * depth for _ in range(ELEMENTS)] for _ in range(ELEMENTS)]
    for beat, data in enumerate(capture):
        transmit, receive, chunk = beat_fields(beat, depth)
        for j in range(16):
            samples[transmit][receive][16 * chunk + j] = to_signed((data >> (8 * j)) & 0xFF, 8)
    return samples


def samples_capture(samples):
    depth = len(samples[0][0])
    capture = []
    for beat in range(part(depth).beats):
        transmit, receive, chunk = beat_fields(beat, depth)
        data = 0
        for j in range(16):
            data |= (samples[transmit][receive][16 * chunk + j] & 0xFF) << (8 * j)
        capture.append(data)
    return capture


def frame_details(capture, config, release_clamp=False, stuck_macros=()):
    # stuck_macros lists macros whose functional top address bit is stuck
    # at 0. The samples then come from the macro images as imaging reads them.
    depth = capture_depth(capture)
    adopted = adopt(config)
    k = samples_per_length(adopted["RATE"], adopted["SPEED"])
    if stuck_macros:
        samples = read_samples(macro_images(capture, stuck_macros), depth, stuck_macros)
    else:
        samples = capture_samples(capture)
    results = []
    for n in range(pixel_count(config)):
        x, z = pixel_position(config, n)
        legs = pixel_legs(x, z, adopted["PITCH"], k, depth, release_clamp)
        results.append(pixel(samples, legs, depth))
    return results


def frame(capture, config, release_clamp=False, stuck_macros=()):
    return [result.data for result in frame_details(capture, config, release_clamp, stuck_macros)]


# ------------------------------------------------------------------------------
# Pixels changed by the clamp
# ------------------------------------------------------------------------------

ClampPair = namedtuple("ClampPair", "transmit receive released_delay delay")
ClampPixel = namedtuple("ClampPixel", "pixel x z pairs")


def clamp_changed_details(config, depth=256):
    # Pairs whose D differs between release 2.2's generator and the 17-bit
    # one. A pair outside the window under both reads nothing either way,
    # so it is left out and every listed pixel can change with the capture.
    adopted = adopt(config)
    k = samples_per_length(adopted["RATE"], adopted["SPEED"])
    changed = []
    for n in range(pixel_count(config)):
        x, z = pixel_position(config, n)
        released = pixel_legs(x, z, adopted["PITCH"], k, depth, release_clamp=True)
        legs = pixel_legs(x, z, adopted["PITCH"], k, depth)
        pairs = []
        for transmit in range(ELEMENTS):
            for receive in range(ELEMENTS):
                before = pair_delay(released, transmit, receive)
                after = pair_delay(legs, transmit, receive)
                if before != after and (in_window(before, depth) or in_window(after, depth)):
                    pairs.append(ClampPair(transmit, receive, before, after))
        if pairs:
            changed.append(ClampPixel(n, x, z, pairs))
    return changed


def clamp_changed_pixels(config, depth=256):
    return [change.pixel for change in clamp_changed_details(config, depth)]


# ------------------------------------------------------------------------------
# Memory map
# ------------------------------------------------------------------------------

def word_address(transmit, receive, chunk, depth=256):
    return (depth // 8) * transmit + part(depth).chunks * (receive & 1) + chunk


def sample_location(transmit, receive, index, depth=256):
    # Returns macro, word address and byte lane of one stored sample.
    chunk, offset = divmod(index, 16)
    macro = 2 * (receive // 2) + (offset & 1)
    return macro, word_address(transmit, receive, chunk, depth), offset >> 1


def beat_words(beat, data, depth=256):
    # Returns the pair, word address and the even and odd macro words that
    # one beat writes.
    transmit, receive, chunk = beat_fields(beat, depth)
    even = 0
    odd = 0
    for j in range(MACRO_BYTES):
        even |= ((data >> (16 * j)) & 0xFF) << (8 * j)
        odd |= ((data >> (16 * j + 8)) & 0xFF) << (8 * j)
    return receive // 2, word_address(transmit, receive, chunk, depth), even, odd


def functional_address(macro, address, depth=256, stuck_macros=()):
    # The top address bit is transmit bit 3, so a stuck macro keeps
    # transmits t and t + 8 in one word.
    if macro in stuck_macros:
        return address & ~(1 << (part(depth).address_bits - 1))
    return address


def macro_images(capture, stuck_macros=()):
    depth = capture_depth(capture)
    images = [[0] * part(depth).macro_words for _ in range(MACROS)]
    for beat, data in enumerate(capture):
        pair, address, even, odd = beat_words(beat, data, depth)
        for macro, word in ((2 * pair, even), (2 * pair + 1, odd)):
            images[macro][functional_address(macro, address, depth, stuck_macros)] = word
    return images


def stored_sample(images, transmit, receive, index, stuck_macros=()):
    depth = len(images[0]) // 2
    macro, address, byte = sample_location(transmit, receive, index, depth)
    address = functional_address(macro, address, depth, stuck_macros)
    return to_signed((images[macro][address] >> (8 * byte)) & 0xFF, 8)


def read_samples(images, depth, stuck_macros=()):
    return [[[stored_sample(images, transmit, receive, index, stuck_macros) for index in range(depth)]
             for receive in range(ELEMENTS)] for transmit in range(ELEMENTS)]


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


def pixel_edge(n, lanes=8, depth=256):
    # A generator of up to one stage more than release 2.2's still fills the
    # leg table before the slot swap, so the offsets are those of release
    # 2.2 at either depth.
    assert depth in DEPTHS
    return PIXEL_OFFSET[lanes] + slot_cycles(lanes) * n


# ------------------------------------------------------------------------------
# TAP and MBIST
# ------------------------------------------------------------------------------

IDCODE = 0x40F31001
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


def march_operations(depth=256):
    # Yields address, operation and data background word in order.
    words = part(depth).macro_words
    backgrounds = {"0": 0, "1": (1 << 64) - 1}
    for direction, operations in MARCH_C_MINUS:
        addresses = range(words) if direction == "up" else range(words - 1, -1, -1)
        for address in addresses:
            for operation in operations:
                yield address, operation[0], backgrounds[operation[1]]


def march_failures(depth=256, stuck_cells=(), engine_stuck_bit=None):
    # Runs March C- through the BIST port of every macro and returns the
    # failing macros. stuck_cells holds (macro, word, bit, value) faults and
    # engine_stuck_bit an address bit of the engine held at 0. A stuck
    # functional address bit does not reach the BIST port and has no
    # argument here.
    words = part(depth).macro_words
    failing = set()
    for macro in range(MACROS):
        cells = [(word, bit, value) for faulty, word, bit, value in stuck_cells if faulty == macro]
        memory = [0] * words
        for address, operation, background in march_operations(depth):
            if engine_stuck_bit is not None:
                address &= ~(1 << engine_stuck_bit)
            if operation == "w":
                memory[address] = background
            for word, bit, value in cells:
                if word == address:
                    memory[word] = (memory[word] & ~(1 << bit)) | (value << bit)
            if operation == "r" and memory[address] != background:
                failing.add(macro)
                break
    return sorted(failing)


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
