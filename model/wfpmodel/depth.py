# ----------------------------------------------------------------------------
# depth.py                  Bit-exact model of the depth unit
# ----------------------------------------------------------------------------

import math

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

LIGHT_SPEED     = 299792458.0          # m/s, vacuum
SAMPLE_RATE     = 1.84e9               # samples/s, green time base
ITERATIONS      = 17                   # CORDIC and square-root steps
CORDIC_X0       = 159188               # round(2^18 / K17)
INVERSE_GAIN    = 39797                # round(2^16 / K17)
RANGE_SCALE     = 85423                # round(c / (2 fs) / 16 * 2^10 * 2^14), reset value
RANGE_SCALE_MAX = (1 << 17) - 1
INDEX_MIN       = 0x8000               # refractive index 1.0 in Q1.15
INDEX_RESET     = 0xAAA0               # 1.33301
CYCLES          = 101                  # start to done

# atan(2^-i) in 2^-18 turn
ATAN_TABLE = [round(math.atan(2.0 ** -i) / (2.0 * math.pi) * 2 ** 18)
              for i in range(ITERATIONS)]

WORD_MIN = -(1 << 17)
WORD_MAX = (1 << 17) - 1


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def check_word(value):
    assert WORD_MIN <= value <= WORD_MAX, value
    return value


# ----------------------------------------------------------------------------
# Arithmetic units
# ----------------------------------------------------------------------------

def multiply(a, b):
    check_word(a)
    check_word(b)
    return check_word((a * b) >> 16)


def cordic_rotate(angle):
    """Cosine and sine of a 16-bit binary angle, Q1.16."""
    angle &= 0xFFFF
    if (angle >> 15) != ((angle >> 14) & 1):
        x = -CORDIC_X0
        z = signed16(angle + 0x8000) << 2
    else:
        x = CORDIC_X0
        z = signed16(angle) << 2
    y = 0
    for i in range(ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        assert -(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)
        assert -(1 << 17) <= z < (1 << 17)
    return x >> 2, y >> 2


def cordic_magnitude(x, y):
    """K17 times the length of (x, y), x >= 0, inputs and result Q1.16."""
    assert x >= 0
    x <<= 2
    y <<= 2
    for i in range(ITERATIONS):
        if y < 0:
            x, y = x - (y >> i), y + (x >> i)
        else:
            x, y = x + (y >> i), y - (x >> i)
        assert -(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)
    return x >> 2


def cordic_reciprocal(index):
    """1 / index for a Q1.15 index of 1.0 or more, Q1.16."""
    x = max(index & 0xFFFF, INDEX_MIN) << 3
    y = 1 << 18
    z = 0
    for i in range(ITERATIONS):
        if y >= 0:
            y -= x >> i
            z += 1 << (16 - i)
        else:
            y += x >> i
            z -= 1 << (16 - i)
        assert -(1 << 19) <= y < (1 << 19)
        assert -(1 << 17) <= z < (1 << 17)
    return z


def square_root(value):
    """floor(sqrt(value * 2^16)), one result bit per step."""
    assert 0 <= value < (1 << 17)
    radicand = value << 16
    remainder = 0
    root = 0
    for i in range(ITERATIONS - 1, -1, -1):
        remainder = (remainder << 2) | ((radicand >> (2 * i)) & 3)
        trial = (root << 2) | 1
        if remainder >= trial:
            remainder -= trial
            root = (root << 1) | 1
        else:
            root <<= 1
    assert root == math.isqrt(radicand)
    return root


# ----------------------------------------------------------------------------
# Depth and offset
# ----------------------------------------------------------------------------

def depth(surface_q4, bottom, angle, roll, pitch, index, range_scale=RANGE_SCALE):
    """Return (depth, offset) as the record carries them (16-bit fields).

    depth is unsigned in 2^-10 m, offset a signed integer in 2^-10 m.
    range_scale is the register's value, taken with the index.
    """
    assert 0 <= range_scale <= RANGE_SCALE_MAX, range_scale
    delta = max(0, 16 * (bottom & 0x1FF) - (surface_q4 & 0x1FFF)) << 3

    cos_alpha, sin_alpha = cordic_rotate(angle + roll)
    _, sin_psi = cordic_rotate(pitch)
    reciprocal = cordic_reciprocal(index)

    along = multiply(cos_alpha, sin_psi)
    length = cordic_magnitude(abs(sin_alpha), along)
    sin_theta = multiply(length, INVERSE_GAIN)

    sin_water = multiply(sin_theta, reciprocal)
    sin_water_sq = multiply(sin_water, sin_water)
    cos_water = square_root(max(0, (1 << 16) - sin_water_sq))

    # The one product that can leave the word: 131,071 at an index of 1.0
    # gives 131,073, so it saturates
    scale = min((range_scale * reciprocal) >> 16, WORD_MAX)
    slant = multiply(delta, scale)
    offset_half = multiply(slant, sin_water)
    depth_half = multiply(slant, cos_water)

    depth_out = (depth_half + 1) >> 1
    offset_out = min((offset_half + 1) >> 1, 0x7FFF)
    if sin_alpha < 0:
        offset_out = -offset_out
    return depth_out, offset_out


def cycles():
    return CYCLES


# ----------------------------------------------------------------------------
# Floating-point reference geometry
# ----------------------------------------------------------------------------

def depth_exact(surface_q4, bottom, angle, roll, pitch, index):
    """Exact geometry in metres, for error figures only."""
    turn = 2.0 * math.pi / 65536.0
    alpha = signed16(angle + roll) * turn
    psi = signed16(pitch) * turn
    n = max(index & 0xFFFF, INDEX_MIN) / 32768.0
    delta = max(0, 16 * bottom - surface_q4) / 16.0
    slant = delta / SAMPLE_RATE * LIGHT_SPEED / 2.0 / n
    cos_theta = math.cos(alpha) * math.cos(psi)
    sin_theta = math.sqrt(max(0.0, 1.0 - cos_theta * cos_theta))
    sin_water = sin_theta / n
    cos_water = math.sqrt(1.0 - sin_water * sin_water)
    offset = slant * sin_water
    if math.sin(alpha) < 0:
        offset = -offset
    return slant * cos_water, offset
