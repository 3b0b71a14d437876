# ----------------------------------------------------------------------------
# top.py                    Shot-level model of the whole block
# ----------------------------------------------------------------------------

from . import deconv as deconv_model
from . import depth as depth_model
from . import fitter as fitter_model
from . import receive as receive_model
from . import regs as regs_model
from . import surface as surface_model

DROP_MAX        = 255
TOTAL_MAX       = 65535

# A core reset also holds every lane end in reset, and its synchronizer takes
# three lane edges after the release, so earlier words never reach the FIFOs
RESET_SETTLE_NS = 40.0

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

    def reset_core(self):
        self.bank = regs_model.RegisterBank()
        self.surface = surface_model.SurfaceModel()
        self.drops = 0
        self.drop_total = 0

    def write(self, address, data):
        self.bank.edge(write=(address, data))

    def drop(self, count=1):
        self.drops += count
        self.drop_total = min(self.drop_total + count, TOTAL_MAX)

    def process(self, shot, depth_writes=()):
        """One aligned shot, as the receive model assembles it.

        The kernel commit is taken at the filter start, before the shot's
        deconvolution. depth_writes reach the bank after that start and before
        the depth start, which takes the attitude commit.
        """
        self.bank.edge(dcv_start=True)
        config = self.bank.config()
        transmit = list(shot["tx_header"]) + list(shot["tx"])

        filtered = [deconv_model.deconv(shot[channel], config["kernel"], config["ref_tap"])
                    for channel in ("g0", "g1")]

        found_surface = self.surface.process(shot["ir"], transmit, config)
        fit = fitter_model.fit(filtered[0], filtered[1], found_surface["surface"],
                               config, skip=bool(found_surface["none"]))

        for address, data in depth_writes:
            self.write(address, data)
        depth = offset = 0
        if fit["found"]:
            self.bank.edge(dep_start=True)
            config = self.bank.config()
            depth, offset = depth_model.depth(found_surface["surface"], fit["bottom"],
                                              transmit[1], config["roll"],
                                              config["pitch"], config["index"],
                                              config["range_scale"])

        fields = dict(shot=transmit[0], depth=depth, offset=offset, drops=self.drops,
                      channel=fit["channel"], from_model=found_surface["from_model"],
                      none=found_surface["none"], found=fit["found"],
                      settled=fit["settled"], sweeps=fit["sweeps"])
        self.drops = 0
        return dict(fields, word=record_word(fields), surface=found_surface,
                    fit=fit, cycles=fit["cycles"])


# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------

def run(lane_streams, writes=None, lane_resets=(), core_resets=(), strict=True, nobuf=()):
    """Expected outcome of a whole case.

    lane_streams holds four lists of (time_ns, word), the time being the lane
    edge that writes the word into its FIFO. writes maps a shot number to the
    register writes, as (address, data) pairs, that reach the register bank
    before that shot's filter start, and (number, "depth") to those that come
    after it and before the shot's depth start. lane_resets holds
    (lane, fall_ns, rise_ns) and core_resets (fall_ns, rise_ns). A core reset
    clears the registers, so writes before it are given again after it.

    nobuf holds (from_ns, to_ns) spans in which both input buffer sets are
    taken. A shot whose markers align inside one is refused: it is counted
    once, at its markers, gives no record, and a later alignment drop of it is
    not counted again.

    Returns the events in order: ("record", result), ("drop", drop),
    ("cut", shot) for a shot that a core reset cuts off, and
    ("reset", rise_ns). A record carries aligned_ns and done_ns, and a drop
    time_ns, drop_total after it, and refused.
    """
    writes = writes or {}
    block = Block()
    events = []
    carried = []
    edges = [(-1.0, 0.0)] + sorted(core_resets) + [(float("inf"), float("inf"))]
    for (_, rise_ns), (next_fall_ns, _) in zip(edges, edges[1:]):
        if rise_ns > 0:
            block.reset_core()
            carried = []
            events.append(("reset", rise_ns))
        begin_ns = rise_ns + RESET_SETTLE_NS if rise_ns > 0 else rise_ns
        segment = [[(time, word) for time, word in lane if begin_ns <= time < next_fall_ns]
                   for lane in lane_streams]
        resets = [item for item in lane_resets if begin_ns <= item[1] < next_fall_ns]
        aligned = receive_model.align(segment, resets, strict)
        for kind, item in aligned["events"]:
            aligned_ns = item.get("aligned_ns")
            refused = aligned_ns is not None and any(low <= aligned_ns < high
                                                     for low, high in nobuf)

            # A shot cut off by a core reset is counted only if it was refused
            if kind == "cut" and not refused:
                events.append(("cut", item))
                continue

            # A refused shot sent whole is lost at its markers
            if kind in ("shot", "cut") and refused:
                if kind == "shot":
                    carried += list(writes.get(item["tx_header"][0], ()))
                item = {"cause": "refused", "lanes": 0, "after_first": True,
                        "starts": item["starts"], "aligned_ns": aligned_ns,
                        "time_ns": aligned_ns}
                kind = "drop"

            if kind == "drop":
                block.drop()
                events.append(("drop", dict(item, refused=refused,
                                            drop_total=block.drop_total)))
                continue
            number = item["tx_header"][0]
            for address, data in carried + list(writes.get(number, ())):
                block.write(address, data)
            carried = []
            result = block.process(item, writes.get((number, "depth"), ()))
            result.update(aligned_ns=aligned_ns, done_ns=item["done_ns"])
            events.append(("record", result))
    return events
