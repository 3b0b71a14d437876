# ----------------------------------------------------------------------------
# surface.py                Bit-exact model of the surface finder
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Model memory layout
# ----------------------------------------------------------------------------

BINS            = 128
LINES           = 4
WORDS           = BINS * LINES
EMPTY           = 0x00000000
FILLED          = 0x80000000
RANGE_MASK      = 0x00FFFFFF
LINE_START      = 0x0001           # TX flags word, bit 0

# ----------------------------------------------------------------------------
# Edge search
# ----------------------------------------------------------------------------

IR_FIRST        = 1                # first address whose predecessor is a sample
TX_FIRST        = 5
SURFACE_MAX     = (1 << 13) - 1    # Q9.4

# ----------------------------------------------------------------------------
# Cycles from start to done
# ----------------------------------------------------------------------------

CLEAR_CYCLES    = 513              # reset release to the end of clearing
SHOT_CYCLES     = 267
LINE_CYCLES     = 128
SEARCH_CYCLES   = 270              # plus the candidate number of the hit
SEARCH_MISS     = 527
CANDIDATES      = LINES + 2 * (BINS - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def angle_bin(angle):
    """Bin of a 16-bit binary scan angle, 2^7 LSB (0.703 degrees) wide."""
    return min(max((signed(angle, 16) >> 7) + BINS // 2, 0), BINS - 1)


def leading_edge(samples, first, threshold):
    """Q4 time of the first rise through threshold, or None."""
    for address in range(first, len(samples)):
        low = samples[address - 1]
        high = samples[address]
        if low < threshold <= high:
            return 16 * (address - 1) + (16 * (threshold - low)) // (high - low)
    return None


def search_order(line, bin_index):
    """Model addresses a prediction reads, in priority order (None: no read)."""
    order = [((line - back) % LINES) * BINS + bin_index for back in range(LINES)]
    for distance in range(1, BINS):
        for candidate in (bin_index - distance, bin_index + distance):
            if 0 <= candidate < BINS:
                order.append(line * BINS + candidate)
            else:
                order.append(None)
    return order


class SurfaceModel:
    def __init__(self):
        self.words = [None] * WORDS
        self.line = 0
        self.clear()

    def clear(self):
        """Core reset: every word empty, line slot 0."""
        self.words = [EMPTY] * WORDS
        self.line = 0
        return CLEAR_CYCLES

    def new_line(self):
        """Advance to the next line slot and empty its 128 words."""
        self.line = (self.line + 1) % LINES
        for bin_index in range(BINS):
            self.words[self.line * BINS + bin_index] = EMPTY

    def process(self, ir, tx_words, cfg):
        """ir and tx_words hold the 256 words of one buffer set by address."""
        angle = tx_words[1] & 0xFFFF
        gate_delay = tx_words[2] & 0xFFFF
        flags = tx_words[3] & 0xFFFF
        bin_index = angle_bin(angle)
        cycles = SHOT_CYCLES

        if flags & LINE_START:
            self.new_line()
            cycles += LINE_CYCLES

        ir_samples = [word & 0xFFF for word in ir]
        tx_samples = [word & 0xFFF for word in tx_words]
        ir_time = leading_edge(ir_samples, IR_FIRST, cfg["ir_threshold"])
        tx_time = leading_edge(tx_samples, TX_FIRST, cfg["tx_threshold"])

        result = {"surface": 0, "from_model": 0, "none": 0, "bin": bin_index,
                  "line": self.line, "ir_time": ir_time, "tx_time": tx_time,
                  "written": None, "candidate": None}

        if ir_time is not None:
            result["surface"] = ir_time
            if tx_time is not None:
                surface_range = ir_time - tx_time + 16 * gate_delay
                address = self.line * BINS + bin_index
                self.words[address] = FILLED | (surface_range & RANGE_MASK)
                result["written"] = (address, self.words[address])
        elif tx_time is None:
            result["none"] = 1
        else:
            result["none"] = 1
            cycles = SEARCH_MISS
            if flags & LINE_START:
                cycles += LINE_CYCLES
            for number, address in enumerate(search_order(self.line, bin_index)):
                if address is None or not self.words[address] & FILLED:
                    continue
                surface = signed(self.words[address], 24) + tx_time - 16 * gate_delay
                cycles = SEARCH_CYCLES + number
                if flags & LINE_START:
                    cycles += LINE_CYCLES
                result["candidate"] = number
                if 0 <= surface <= SURFACE_MAX:
                    result.update(surface=surface, from_model=1, none=0)
                break

        result["cycles"] = cycles
        return result
