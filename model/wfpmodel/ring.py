# ----------------------------------------------------------------------------
# ring.py                   Byte-level model of the register ring station
# ----------------------------------------------------------------------------

from collections import deque

from . import regs as regs_model

FRAME_BYTES     = 8
LATENCY         = 8            # ring cycles from input to output, every byte
WRITE_BIT       = 0x01
NOT_DONE_BIT    = 0x80
READ_ISSUE      = 3            # byte index taken in the edge of a read issue
WRITE_ISSUE     = 7
DECISION        = 8            # cycle whose edge decides the not-done bit


def frame_bytes(station, write, address, data=0):
    """The 8 bytes of a frame as a master sends it."""
    return [station & 0xFF, WRITE_BIT if write else 0,
            address >> 8 & 0xFF, address & 0xFF,
            data >> 24 & 0xFF, data >> 16 & 0xFF, data >> 8 & 0xFF, data & 0xFF]


def frame_stream(frames, gap=0):
    """(frame, byte) pairs for the frames sent one after the other."""
    stream = []
    for frame in frames:
        stream += [(index == 0, byte) for index, byte in enumerate(frame)]
        stream += [(False, 0)] * gap
    return stream


def parse_frames(stream):
    """Split an output stream into frames of up to 8 bytes."""
    frames = []
    for flag, byte in stream:
        if flag:
            frames.append([byte])
        elif frames and len(frames[-1]) < FRAME_BYTES:
            frames[-1].append(byte)
    return frames


class _Frame:

    def __init__(self, station, first_byte):
        self.bytes = [first_byte]
        self.mine = first_byte == station
        self.write = False
        self.issued = False
        self.reset_seen = False
        self.read_data = 0
        self.done = None


class RingStation:
    """One ring station in front of an ideal core.

    The core answers every request at once, so a request is never
    outstanding. core_in_reset is the station's own view of the core reset,
    one value per ring cycle, as its synchronizer gives it.
    """

    def __init__(self, station, bank=None):
        self.station = station
        self.bank = bank if bank is not None else regs_model.RegisterBank()
        self.drop_total = 0
        self.clearing = False
        self.reset()

    def reset(self):
        self.stages = deque([(False, None, None, None)] * LATENCY)
        self.current = None
        self.position = 0

    def step(self, frame, byte, core_in_reset=False):
        """One ring cycle: the byte on the inputs, the byte on the outputs."""
        byte &= 0xFF

        # Output first, so a decision sees the core reset of earlier cycles only
        out_frame, out_byte, out_context, out_index = self.stages.popleft()
        out_byte = self._modify(out_byte, out_context, out_index)

        # Deframer
        if frame:
            self.current = _Frame(self.station, byte)
            self.position = 0
        elif self.current is not None and self.position < FRAME_BYTES - 1:
            self.position += 1
            self.current.bytes.append(byte)
        else:
            self.current = None
        context = self.current
        index = self.position if context is not None else None

        # A core reset seen after an issue spoils every read still undecided
        if core_in_reset:
            for _, _, older, _ in self.stages:
                if older is not None and older.issued and older.done is None:
                    older.reset_seen = True

        if context is not None and context.mine:
            if index == 1:
                context.write = bool(byte & WRITE_BIT)
            if not core_in_reset:
                self._issue(context, index)

        self.stages.append((frame, byte, context, index))
        return out_frame, out_byte

    def _issue(self, context, index):
        if not context.write and index == READ_ISSUE:
            address = context.bytes[2] << 8 | context.bytes[3]
            context.read_data = self.bank.read(address, self.drop_total, self.clearing)
            context.issued = True
        elif context.write and index == WRITE_ISSUE:
            address = context.bytes[2] << 8 | context.bytes[3]
            data = 0
            for value in context.bytes[4:8]:
                data = data << 8 | value
            self.bank.edge(write=(address, data))
            context.issued = True

    def _modify(self, byte, context, index):
        if byte is None or context is None or not context.mine:
            return byte
        if index == 1:
            context.done = context.issued and (context.write or not context.reset_seen)
            return byte if context.done else byte | NOT_DONE_BIT
        if index is not None and index >= 4 and context.done and not context.write:
            return context.read_data >> 8 * (7 - index) & 0xFF
        return byte

    def run(self, stream, core_in_reset=None):
        """Outputs for a list of (frame, byte) inputs."""
        core_in_reset = core_in_reset or [False] * len(stream)
        return [self.step(frame, byte, reset)
                for (frame, byte), reset in zip(stream, core_in_reset)]
