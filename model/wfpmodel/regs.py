# ----------------------------------------------------------------------------
# regs.py                   Register map, reset values and commit rules
# ----------------------------------------------------------------------------

from . import deconv as deconv_model
from . import depth as depth_model

# ----------------------------------------------------------------------------
# Addresses
# ----------------------------------------------------------------------------

CONTROL         = 0x0000
STATUS          = 0x0001
REF_TAP         = 0x0002
ROLL            = 0x0003
PITCH           = 0x0004
INDEX           = 0x0005
THRESHOLD       = 0x0006
FIT_WINDOW      = 0x0007
MIN_ECHO        = 0x0008
RANGE_SCALE     = 0x0009
KERNEL_BASE     = 0x0020
TAPS            = deconv_model.TAPS

KERNEL_COMMIT   = 1 << 0
ATTITUDE_COMMIT = 1 << 1
RESET_SEEN      = 1 << 21          # STATUS bit set by a core reset
RANGE_MASK      = 0x1FFFF

# ----------------------------------------------------------------------------
# Reset values
# ----------------------------------------------------------------------------

RESET = {
    "kernel":       [deconv_model.UNITY] + [0] * (TAPS - 1),
    "ref_tap":      0,
    "roll":         0,
    "pitch":        0,
    "index":        depth_model.INDEX_RESET,
    "ir_threshold": 512,
    "tx_threshold": 2048,
    "fit_offset":   10,
    "fit_length":   100,
    "guard":        4,
    "min_echo":     50,
    "range_scale":  depth_model.RANGE_SCALE,
}

KERNEL_GROUP    = ("kernel", "ref_tap")
ATTITUDE_GROUP  = ("roll", "pitch")


def kernel_address(tap):
    return KERNEL_BASE + tap


class RegisterBank:
    """The register bank as seen from the ring and from the units.

    One call of edge() is one core clock edge. The ring access, the starts and
    the lane errors given to it all take effect in that edge, with the outcome
    that the specification gives where they meet.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.active = {name: _copy(value) for name, value in RESET.items()}
        self.shadow = {name: _copy(self.active[name])
                       for name in KERNEL_GROUP + ATTITUDE_GROUP}
        self.kernel_pending = False
        self.attitude_pending = False
        self.lane_error = 0
        self.reset_seen = True

    # ------------------------------------------------------------------------
    # Ring access
    # ------------------------------------------------------------------------

    def read(self, address, drop_total=0, clearing=False):
        if address == CONTROL:
            return int(self.kernel_pending) | int(self.attitude_pending) << 1
        if address == STATUS:
            return ((drop_total & 0xFFFF) | self.lane_error << 16 | int(clearing) << 20
                    | (RESET_SEEN if self.reset_seen else 0))
        if address == REF_TAP:
            return self.shadow["ref_tap"]
        if address == ROLL:
            return self.shadow["roll"]
        if address == PITCH:
            return self.shadow["pitch"]
        if address == INDEX:
            return self.active["index"]
        if address == THRESHOLD:
            return self.active["ir_threshold"] | self.active["tx_threshold"] << 16
        if address == FIT_WINDOW:
            return (self.active["fit_offset"] | self.active["fit_length"] << 16
                    | self.active["guard"] << 28)
        if address == MIN_ECHO:
            return self.active["min_echo"]
        if address == RANGE_SCALE:
            return self.active["range_scale"]
        if KERNEL_BASE <= address < KERNEL_BASE + TAPS:
            return self.shadow["kernel"][address - KERNEL_BASE]
        return 0

    def edge(self, write=None, dcv_start=False, dep_start=False, lane_error=0):
        """One core edge. write is (address, data) or None."""

        # Commits take the values from before the edge
        if dcv_start and self.kernel_pending:
            for name in KERNEL_GROUP:
                self.active[name] = _copy(self.shadow[name])
            self.kernel_pending = False
        if dep_start and self.attitude_pending:
            for name in ATTITUDE_GROUP:
                self.active[name] = _copy(self.shadow[name])
            self.attitude_pending = False

        if write is not None:
            self._write(*write)

        # A new error outlives a clear in the same edge
        self.lane_error |= lane_error & 0xF

    def _write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.kernel_pending |= bool(data & KERNEL_COMMIT)
            self.attitude_pending |= bool(data & ATTITUDE_COMMIT)
        elif address == STATUS:
            self.lane_error &= ~(data >> 16) & 0xF
            if data & RESET_SEEN:
                self.reset_seen = False
        elif address == REF_TAP:
            self.shadow["ref_tap"] = data & 0x1F
        elif address == ROLL:
            self.shadow["roll"] = data & 0xFFFF
        elif address == PITCH:
            self.shadow["pitch"] = data & 0xFFFF
        elif address == INDEX:
            self.active["index"] = data & 0xFFFF
        elif address == THRESHOLD:
            self.active["ir_threshold"] = data & 0xFFF
            self.active["tx_threshold"] = data >> 16 & 0xFFF
        elif address == FIT_WINDOW:
            self.active["fit_offset"] = data & 0x1FF
            self.active["fit_length"] = data >> 16 & 0x1FF
            self.active["guard"] = data >> 28 & 0xF
        elif address == MIN_ECHO:
            self.active["min_echo"] = data & 0xFFFF
        elif address == RANGE_SCALE:
            self.active["range_scale"] = data & RANGE_MASK
        elif KERNEL_BASE <= address < KERNEL_BASE + TAPS:
            self.shadow["kernel"][address - KERNEL_BASE] = data & 0xFFFF

    # ------------------------------------------------------------------------
    # Unit view
    # ------------------------------------------------------------------------

    def config(self):
        """The values that drive the units, in the form the unit models take.

        Kernel taps are signed, roll and pitch stay 16-bit words as the depth
        model takes them.
        """
        values = {name: _copy(value) for name, value in self.active.items()}
        values["kernel"] = [_signed16(tap) for tap in values["kernel"]]
        return values


def _copy(value):
    return list(value) if isinstance(value, list) else value


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value
