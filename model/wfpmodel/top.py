# ----------------------------------------------------------------------------
# top.py                    Shot-level model of the whole block
# ----------------------------------------------------------------------------

from . import deconv as deconv_model
from . import depth as depth_model
from . import fitter as fitter_model
from . import surface as surface_model

# ----------------------------------------------------------------------------
# Shot layout
# ----------------------------------------------------------------------------

GREEN_WORDS     = 513
SHORT_WORDS     = 257
MARKER          = 1 << 12
SAMPLE_MASK     = 0xFFF
DROP_MAX        = 255

# ----------------------------------------------------------------------------
# Record fields
# ----------------------------------------------------------------------------

SHOT_SHIFT      = 48
DEPTH_SHIFT     = 32
OFFSET_SHIFT    = 16
DROPS_SHIFT     = 8
CHANNEL_BIT     = 7
MODEL_BIT       = 6
NONE_BIT        = 5
FOUND_BIT       = 4
SETTLED_BIT     = 3

# Configuration that the units read, with the reset values of the register bank
RESET_CONFIG = {
    "kernel":       [deconv_model.UNITY] + [0] * (deconv_model.TAPS - 1),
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
}

COMMITTED = ("kernel", "ref_tap", "roll", "pitch")


def record_word(fields):
    word = (fields["shot"] & 0xFFFF) << SHOT_SHIFT
    word |= (fields["depth"] & 0xFFFF) << DEPTH_SHIFT
    word |= (fields["offset"] & 0xFFFF) << OFFSET_SHIFT
    word |= (min(fields["drops"], DROP_MAX) & 0xFF) << DROPS_SHIFT
    word |= fields["channel"] << CHANNEL_BIT
    word |= fields["from_model"] << MODEL_BIT
    word |= fields["none"] << NONE_BIT
    word |= fields["found"] << FOUND_BIT
    word |= fields["settled"] << SETTLED_BIT
    word |= fields["sweeps"] & 7
    return word


class Block:
    """The core domain's state as seen at shot boundaries."""

    def __init__(self):
        self.reset_core()

    # ------------------------------------------------------------------------
    # Reset and configuration
    # ------------------------------------------------------------------------

    def reset_core(self):
        self.config = {name: (list(value) if isinstance(value, list) else value)
                       for name, value in RESET_CONFIG.items()}
        self.shadow = {name: self.config[name] for name in COMMITTED}
        self.surface = surface_model.SurfaceModel()
        self.drops = 0

    def configure(self, name, value):
        """A register that takes effect at once."""
        assert name in self.config and name not in COMMITTED, name
        self.config[name] = value

    def stage(self, name, value):
        """A shadow register, applied by the next commit."""
        assert name in COMMITTED, name
        self.shadow[name] = list(value) if isinstance(value, list) else value

    def commit(self):
        for name in COMMITTED:
            value = self.shadow[name]
            self.config[name] = list(value) if isinstance(value, list) else value

    # ------------------------------------------------------------------------
    # Shots
    # ------------------------------------------------------------------------

    def drop(self, count=1):
        self.drops += count

    def process(self, lanes):
        """One aligned shot: four lists of lane words, marker first."""
        assert len(lanes[0]) == GREEN_WORDS and len(lanes[1]) == GREEN_WORDS
        assert len(lanes[2]) >= SHORT_WORDS and len(lanes[3]) >= SHORT_WORDS
        config = self.config

        raw = [[word & SAMPLE_MASK for word in lanes[lane][1:GREEN_WORDS]]
               for lane in (0, 1)]
        infrared = [word & SAMPLE_MASK for word in lanes[2][1:SHORT_WORDS]]
        transmit = [word & 0xFFFF for word in lanes[3][1:SHORT_WORDS]]

        filtered = [deconv_model.deconv(samples, config["kernel"], config["ref_tap"])
                    for samples in raw]

        found_surface = self.surface.process(infrared, transmit, config)
        fit = fitter_model.fit(filtered[0], filtered[1], found_surface["surface"],
                               config, skip=bool(found_surface["none"]))

        depth = offset = 0
        if fit["found"]:
            depth, offset = depth_model.depth(found_surface["surface"], fit["bottom"],
                                              transmit[1], config["roll"],
                                              config["pitch"], config["index"])

        fields = dict(shot=transmit[0], depth=depth, offset=offset, drops=self.drops,
                      channel=fit["channel"], from_model=found_surface["from_model"],
                      none=found_surface["none"], found=fit["found"],
                      settled=fit["settled"], sweeps=fit["sweeps"])
        self.drops = 0
        return dict(fields, word=record_word(fields), surface=found_surface,
                    fit=fit, cycles=fit["cycles"])
