# ----------------------------------------------------------------------------
# deconv.py                 Bit-exact model of the deconvolution filter
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

SAMPLES         = 512
TAPS            = 24
FRACTION_BITS   = 14                   # kernel in Q2.14
UNITY           = 1 << FRACTION_BITS   # coefficient 1.0
ROUND           = 1 << (FRACTION_BITS - 1)
OUTPUT_MIN      = -(1 << 15)
OUTPUT_MAX      = (1 << 15) - 1
SAMPLE_MASK     = 0xFFF                # bits 15:12 of a raw word are ignored
COLUMNS_MIN     = 8
COLUMNS_MAX     = 16


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def blocks(mac_columns):
    return -(-SAMPLES // mac_columns)


# ----------------------------------------------------------------------------
# Filter
# ----------------------------------------------------------------------------

def output_sample(accumulator):
    rounded = (accumulator + ROUND) >> FRACTION_BITS
    return max(OUTPUT_MIN, min(OUTPUT_MAX, rounded))


def deconv(samples, kernel, ref_tap):
    assert len(samples) == SAMPLES
    assert len(kernel) == TAPS
    assert 0 <= ref_tap < TAPS

    raw = [sample & SAMPLE_MASK for sample in samples]
    coefficients = [signed16(coefficient) for coefficient in kernel]

    result = []
    for address in range(SAMPLES):
        n = address + ref_tap
        accumulator = 0
        for k in range(TAPS):
            if 0 <= n - k < SAMPLES:
                accumulator += coefficients[k] * raw[n - k]
        result.append(output_sample(accumulator))
    return result


# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

def last_column(mac_columns):
    return SAMPLES - 1 - mac_columns * (blocks(mac_columns) - 1)


def cycles(mac_columns):
    assert COLUMNS_MIN <= mac_columns <= COLUMNS_MAX
    preamble = mac_columns
    channel = preamble + TAPS * blocks(mac_columns)
    return 2 * channel + 7 + last_column(mac_columns)


def raw_reads(ref_tap, mac_columns):
    """Read requests of one channel, out-of-range indices skipped."""
    indices = list(range(ref_tap - 23, ref_tap - 23 + mac_columns))
    for block in range(blocks(mac_columns)):
        first = mac_columns * block + ref_tap - 23 + mac_columns
        indices += range(first, first + TAPS - 1)
    return sum(1 for index in indices if 0 <= index < SAMPLES)
