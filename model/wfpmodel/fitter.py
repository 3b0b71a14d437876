# ----------------------------------------------------------------------------
# fitter.py                 Bit-exact model of the echo fitter
# ----------------------------------------------------------------------------

import math
import sys

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

SAMPLES         = 512
MAX_SWEEPS      = 6
LOG_FRACTION    = 8                    # log2 y in Q4.8
SLOPE_FRACTION  = 20                   # slope, intercept and exponent in Q.20
TABLE_BITS      = 7                    # 128 steps per octave
ROUND_OFFSET    = 1 << (SLOPE_FRACTION - TABLE_BITS - 1)
FIT_MAX         = 0xFFFF
PEAK_NONE       = -(1 << 17)

SETUP_CYCLES    = 2
DRAIN_CYCLES    = 6
SOLVE_CYCLES    = 22
FINISH_CYCLES   = 2
SKIP_CYCLES     = 1

SLOPE_STEPS     = 12                   # radix-4 steps, 24 quotient bits
MEAN_LOG_STEPS  = 12
MEAN_TIME_STEPS = 9
MEAN_TIME_SHIFT = 8

# log2(1 + i/128) in Q.8, 129 entries (the last one carries into the octave)
LOG_TABLE = [int(math.floor(256.0 * math.log2(1.0 + i / 128.0) + 0.5))
             for i in range(129)]

# 2^(i/128) in Q1.15
EXP_TABLE = [int(math.floor(32768.0 * 2.0 ** (i / 128.0) + 0.5))
             for i in range(128)]


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# ----------------------------------------------------------------------------
# Arithmetic units
# ----------------------------------------------------------------------------

def log2_q8(y):
    """log2 of a positive 15-bit sample in Q4.8."""
    assert 1 <= y <= 0x7FFF
    octave = y.bit_length() - 1
    mantissa = (y << (14 - octave)) & 0x3FFF
    index = (mantissa + 64) >> 7
    return (octave << LOG_FRACTION) + LOG_TABLE[index]


def exp2_q20(exponent):
    """Round(2^x) saturated to 16 bits, x = exponent / 2^20 less half a step."""
    octave = exponent >> SLOPE_FRACTION
    if octave >= 16:
        return FIT_MAX
    if octave <= -2:
        return 0
    index = (exponent >> (SLOPE_FRACTION - TABLE_BITS)) & 0x7F
    shifted = (EXP_TABLE[index] << 1) >> (15 - octave)
    return (shifted + 1) >> 1


def divide_radix4(dividend, divisor, steps):
    """Restoring radix-4 division, two quotient bits per step."""
    width = 2 * steps
    remainder = dividend >> width
    assert remainder < divisor or divisor == 0
    quotient = 0
    for step in range(steps - 1, -1, -1):
        remainder = (remainder << 2) | ((dividend >> (2 * step)) & 3)
        digit = 0
        for trial in (3, 2, 1):
            if remainder >= trial * divisor:
                digit = trial
                break
        remainder -= digit * divisor
        quotient = (quotient << 2) | digit
    if divisor:
        assert quotient == dividend // divisor
    return quotient


def solve(sums):
    """Intercept (with the exponent rounding offset) and slope, both Q.20."""
    count, sum_t, sum_tt, sum_l, sum_tl = sums
    assert count >= 2

    denominator = count * sum_tt - sum_t * sum_t
    numerator = count * sum_tl - sum_t * sum_l
    assert denominator > 0
    negative = numerator < 0
    magnitude = divide_radix4(abs(numerator) << (SLOPE_FRACTION - LOG_FRACTION),
                              denominator, SLOPE_STEPS)

    mean_time = divide_radix4(sum_t << MEAN_TIME_SHIFT, count, MEAN_TIME_STEPS)
    mean_log = divide_radix4(sum_l << (SLOPE_FRACTION - LOG_FRACTION), count,
                             MEAN_LOG_STEPS)

    product = (magnitude * mean_time) >> MEAN_TIME_SHIFT
    if negative:
        intercept = mean_log + product
        slope = -magnitude
    else:
        intercept = mean_log - product
        slope = magnitude
    return intercept + ROUND_OFFSET, slope


# ----------------------------------------------------------------------------
# One channel
# ----------------------------------------------------------------------------

def window_sums(samples, start, end):
    """Sums over relative indices start..end-1 of the samples above zero."""
    count = sum_t = sum_tt = sum_l = sum_tl = 0
    for t in range(max(start, 0), end):
        y = samples[t]
        if y > 0:
            log = log2_q8(y)
            count += 1
            sum_t += t
            sum_tt += t * t
            sum_l += log
            sum_tl += t * log
    return count, sum_t, sum_tt, sum_l, sum_tl


class Channel:
    def __init__(self, samples):
        self.samples = samples
        self.active = True
        self.fit = None
        self.previous = None
        self.bottom = 0
        self.found = 0
        self.settled = 0
        self.sweeps = 0
        self.peak = PEAK_NONE

    def finish(self, sweep, bottom, peak, found, settled):
        self.active = False
        self.sweeps = sweep
        self.bottom = bottom
        self.peak = peak
        self.found = found
        self.settled = settled

    def first_sweep(self, reads):
        sums = window_sums(self.samples, 0, reads)
        if sums[0] < 2:
            self.finish(1, 0, PEAK_NONE, 0, 0)
            return False
        self.fit = solve(sums)
        return True

    def search(self, reads):
        intercept, slope = self.fit
        peak = PEAK_NONE
        place = 0
        exponent = intercept
        for t in range(reads):
            residual = self.samples[t] - exp2_q20(exponent)
            if residual > peak:
                peak = residual
                place = t
            exponent += slope
            assert -(1 << 35) <= exponent < (1 << 35)
        return peak, place

    def later_sweep(self, sweep, reads, window_start, guard, min_echo, last):
        """One sweep k >= 2. Returns True when the channel needs fit k."""
        peak, place = self.search(reads)
        bottom = window_start + place
        found = 1 if peak >= min_echo else 0
        if sweep >= 3 and bottom == self.previous:
            self.finish(sweep, bottom, peak, found, 1)
            return False
        if last:
            self.finish(sweep, bottom, peak, found, 0)
            return False
        sums = window_sums(self.samples, 0, place - guard)
        if sums[0] < 2:
            self.finish(sweep, bottom, peak, 0, 0)
            return False
        self.previous = bottom
        self.fit = solve(sums)
        return True


# ----------------------------------------------------------------------------
# Channel selection
# ----------------------------------------------------------------------------

def select(channels):
    first, second = channels
    if first.found != second.found:
        return 1 if second.found else 0
    if first.found and first.settled != second.settled:
        return 1 if second.settled else 0
    if first.found and second.peak > first.peak:
        return 1
    return 0


# ----------------------------------------------------------------------------
# Shot
# ----------------------------------------------------------------------------

def fit(ch0, ch1, surface_q4, cfg, skip=False):
    """Fit one shot. ch0 and ch1 are 512 signed samples each."""
    if skip:
        return dict(bottom=0, channel=0, found=0, settled=0, sweeps=0,
                    cycles=SKIP_CYCLES, sweep_cycles=[], channels=[])

    offset = cfg["fit_offset"] & 0x1FF
    length = cfg["fit_length"] & 0x1FF
    guard = cfg["guard"] & 0xF
    min_echo = cfg["min_echo"] & 0xFFFF

    window_start = ((surface_q4 & 0x1FFF) >> 4) + offset
    remaining = max(0, SAMPLES - window_start)
    first_reads = min(length, remaining)

    channels = []
    for samples in (ch0, ch1):
        assert len(samples) == SAMPLES
        relative = [signed16(y) for y in samples[window_start:]]
        channels.append(Channel(relative))

    sweep_cycles = []
    needed = [channel.first_sweep(first_reads) for channel in channels]
    sweep = 1
    reads = first_reads
    while any(needed):
        sweep_cycles.append(reads + DRAIN_CYCLES + SOLVE_CYCLES)
        sweep += 1
        reads = remaining
        last = sweep == MAX_SWEEPS
        needed = [channel.later_sweep(sweep, reads, window_start, guard,
                                      min_echo, last)
                  if channel.active else False
                  for channel in channels]
    sweep_cycles.append(reads + DRAIN_CYCLES)

    chosen = channels[select(channels)]
    cycles = SETUP_CYCLES + sum(sweep_cycles) + FINISH_CYCLES
    return dict(bottom=chosen.bottom,
                channel=select(channels),
                found=chosen.found,
                settled=chosen.settled,
                sweeps=chosen.sweeps,
                cycles=cycles,
                sweep_cycles=sweep_cycles,
                channels=[dict(bottom=c.bottom, found=c.found,
                               settled=c.settled, sweeps=c.sweeps,
                               peak=c.peak) for c in channels])


# ----------------------------------------------------------------------------
# Table rows for the RTL
# ----------------------------------------------------------------------------

def table_rows():
    lines = ["// log2 table"]
    for index, value in enumerate(LOG_TABLE):
        lines.append(f"      8'd{index:<3d} : entry = 9'd{value};")
    lines.append("// exp2 table")
    for index, value in enumerate(EXP_TABLE):
        lines.append(f"      7'd{index:<3d} : entry = 16'd{value};")
    return "\n".join(lines)


if __name__ == "__main__":
    if sys.argv[1:] == ["tables"]:
        print(table_rows())
