# ----------------------------------------------------------------------------
# receive.py                Shot-level model of lane receive
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

CORE_NS         = 8.695
LANE_NS         = 10.0
LANES           = 4
SHOT_WORDS      = (513, 513, 257, 257)
WIDE_WORDS      = 257                  # words 0 to 256 are popped on all lanes
LAST_INDEX      = 512
HEADER_WORDS    = 4
FIFO_WORDS      = 24
OVERFLOW_FILL   = 21
WINDOW_CYCLES   = 16
GUARD_CYCLES    = 16
MARKER          = 1 << 12
SAMPLE_MASK     = 0xFFF

# Cause names in drop events
WINDOW          = "window"
MARKER_INSIDE   = "marker"
OVERFLOW        = "overflow"
RESET           = "reset"


class Uncertain(Exception):
    """A decision fell within one core cycle of a timing limit."""


def is_marker(word):
    return bool(word & MARKER)


# ----------------------------------------------------------------------------
# Stream preparation
# ----------------------------------------------------------------------------

def timed(stream):
    """Return [(time_ns, word)], giving plain words one lane cycle each."""
    out = []
    for position, item in enumerate(stream):
        if isinstance(item, tuple):
            out.append((float(item[0]), int(item[1]) & 0xFFFF))
        else:
            out.append((position * LANE_NS, int(item) & 0xFFFF))
    return out


def next_marker(lane, start):
    for position in range(start, len(lane)):
        if is_marker(lane[position][1]):
            return position
    return None


def first_after(lane, start, time_ns):
    position = start
    while position < len(lane) and lane[position][0] <= time_ns:
        position += 1
    return position


def past_marker(lane_number, lane, marker):
    """Position after a discarded marker.

    The transmit header words carry all 16 bits, so bit 12 may be set in them.
    A discarded transmit marker takes its four header words with it, so that
    none of them is taken for a marker later.
    """
    if lane_number == 3:
        return min(marker + 1 + HEADER_WORDS, len(lane))
    return marker + 1


def skip_header(lane, start, count, until_ns):
    """Position after the header words still due when a shot drops in the header.

    The deskew's skip count takes count more lane 3 words, so that none of them
    is taken for a marker. A lane 3 reset clears the count, so words written
    after its fall are not skipped.
    """
    position = start
    while count and position < len(lane) and lane[position][0] < until_ns:
        position += 1
        count -= 1
    return position


def discard_until(lane_number, lane, start, time_ns):
    """Discard every word written up to time_ns, markers included."""
    position = start
    while position < len(lane) and lane[position][0] <= time_ns:
        if is_marker(lane[position][1]):
            position = past_marker(lane_number, lane, position)
        else:
            position += 1
    return position


def check(value, limit, strict):
    """Compare value against limit, raising Uncertain within one core cycle."""
    if abs(value - limit) < CORE_NS:
        if strict:
            raise Uncertain(f"{value:.1f} ns against {limit:.1f} ns")
        return None
    return value <= limit


# ----------------------------------------------------------------------------
# Shot assembly
# ----------------------------------------------------------------------------

def assemble(lanes, starts):
    words = [
        [lanes[lane][starts[lane] + k][1] for k in range(1, SHOT_WORDS[lane])]
        for lane in range(LANES)
    ]
    tx = words[3]
    return {
        "starts":    tuple(starts),
        "g0":        [w & SAMPLE_MASK for w in words[0]],
        "g1":        [w & SAMPLE_MASK for w in words[1]],
        "ir":        [w & SAMPLE_MASK for w in words[2]],
        "tx_header": tx[:HEADER_WORDS],
        "tx":        [w & SAMPLE_MASK for w in tx[HEADER_WORDS:]],
        "irtx":      [(tx[k] << 16) | (words[2][k] & SAMPLE_MASK)
                      for k in range(WIDE_WORDS - 1)],
    }


def needed_lanes(index):
    return range(LANES) if index < WIDE_WORDS else range(2)


# ----------------------------------------------------------------------------
# One shot after alignment
# ----------------------------------------------------------------------------

def header_due(lanes, drop, positions, popped, resets):
    """Skip the transmit header words still due after a drop at index 1 to 4.

    Lane 3's next word due is the header word of the drop's index k, so the
    5 - k words from there are skipped, unless lane 3 was flushed by its own
    reset or an overflow of its FIFO.
    """
    index = drop["index"]
    if index > HEADER_WORDS or positions[3] != popped[3]:
        return positions
    if drop["cause"] == RESET and drop["lanes"] & 1 << 3:
        return positions
    falls = [reset[1] for reset in resets if reset[0] == 3 and reset[1] >= drop["time_ns"]]
    positions = list(positions)
    positions[3] = skip_header(lanes[3], popped[3], HEADER_WORDS + 1 - index,
                               min(falls, default=float("inf")))
    return positions


def run_shot(lanes, starts, first_ns, resets, strict):
    """Follow the pops of one aligned shot.

    Returns (event, positions, end_ns): event is None for a complete shot,
    else a drop dictionary, positions are where each lane resumes its search,
    and end_ns is the time of the last pop or of the drop.
    """
    event, positions, end_ns = follow_shot(lanes, starts, first_ns, resets, strict)
    if event is not None and event["cause"] != "end":
        positions = header_due(lanes, event, positions,
                               [starts[lane] + event["index"] for lane in range(LANES)],
                               resets)
    return event, positions, end_ns


def follow_shot(lanes, starts, first_ns, resets, strict):
    pop_ns = first_ns
    popped = [starts[lane] + 1 for lane in range(LANES)]

    for index in range(1, LAST_INDEX + 1):
        needed = list(needed_lanes(index))
        if any(popped[lane] >= len(lanes[lane]) for lane in needed):
            return {"cause": "end", "lanes": 0, "index": index}, popped, pop_ns

        arrival = {lane: lanes[lane][popped[lane]][0] for lane in needed}
        ready_ns = max(max(arrival.values()), pop_ns + CORE_NS)

        # Lane reset falling before this pop
        for reset in resets:
            lane, fall_ns = reset[0], reset[1]
            if pop_ns < fall_ns + 2.5 * CORE_NS <= ready_ns:
                close = [item for item in resets
                         if item is not reset and abs(item[1] - fall_ns) < 2 * CORE_NS]
                if strict and close:
                    raise Uncertain(f"lane resets at {fall_ns:.1f} ns fall within two core cycles")
                positions = list(popped)
                positions[lane] = first_after(lanes[lane], popped[lane], fall_ns)
                drop = {"cause": RESET, "lanes": 1 << lane, "index": index,
                        "after_first": True, "reset": reset,
                        "time_ns": fall_ns + 2.5 * CORE_NS}
                return drop, positions, drop["time_ns"]

        # Marker inside the shot, the transmit header words excepted
        inside = [lane for lane in needed
                  if is_marker(lanes[lane][popped[lane]][1])
                  and not (lane == 3 and index <= HEADER_WORDS)]
        marker_ns = min((arrival[lane] for lane in inside), default=None)

        # Overflow: the time at which a lane first holds more than the limit
        overflow_ns = None
        overflowed = []
        for lane in range(LANES):
            # A lane that the shot no longer reads discards every word up to
            # its next marker
            base = popped[lane] if lane in needed else next_marker(lanes[lane], popped[lane])
            if base is None:
                continue
            limit_position = base + OVERFLOW_FILL
            if limit_position >= len(lanes[lane]):
                continue
            reach_ns = lanes[lane][limit_position][0]
            if reach_ns < ready_ns:
                if strict and ready_ns - reach_ns < 2 * CORE_NS:
                    raise Uncertain(f"lane {lane} fill near {OVERFLOW_FILL} at word {index}")
                if overflow_ns is None or reach_ns < overflow_ns:
                    overflow_ns = reach_ns
                overflowed.append(lane)

        if overflow_ns is not None and (marker_ns is None or overflow_ns < marker_ns):
            stalled = [lane for lane in needed if arrival[lane] > overflow_ns]
            fault = stalled if stalled else overflowed
            positions = list(popped)
            for lane in overflowed:
                positions[lane] = first_after(lanes[lane], popped[lane], overflow_ns)
            drop = {"cause": OVERFLOW, "lanes": sum(1 << lane for lane in fault),
                    "index": index, "after_first": True, "time_ns": overflow_ns}
            return drop, positions, drop["time_ns"]

        # The first marker at a head drops the shot, and a marker that reaches
        # its head after the drop stays there for the next alignment
        if inside:
            drop_ns = max(marker_ns, pop_ns + CORE_NS)
            later = [lane for lane in inside if arrival[lane] > marker_ns]
            if strict and any(abs(arrival[lane] - drop_ns) < CORE_NS for lane in later):
                raise Uncertain(f"a marker reaches its head next to the drop at word {index}")
            inside = [lane for lane in inside if arrival[lane] <= drop_ns]
            positions = list(popped)
            for lane in inside:
                positions[lane] += 1
            drop = {"cause": MARKER_INSIDE, "lanes": sum(1 << lane for lane in inside),
                    "index": index, "after_first": True, "time_ns": drop_ns}
            return drop, positions, drop["time_ns"]

        pop_ns = ready_ns
        for lane in needed:
            popped[lane] += 1

    return None, popped, pop_ns


# ----------------------------------------------------------------------------
# Alignment of the four lanes
# ----------------------------------------------------------------------------

class CoreClock:
    """Known core clock edges, for exact window decisions in simulation.

    A word written at t reaches its FIFO head two edges after the first core
    edge past t, when no synchronizer stage goes metastable.
    """

    def __init__(self, first_edge_ns, period_ns=CORE_NS):
        self.first_edge_ns = first_edge_ns
        self.period_ns = period_ns

    def edge(self, cycle):
        return self.first_edge_ns + cycle * self.period_ns

    def head_cycle(self, time_ns):
        cycle = int((time_ns - self.first_edge_ns) // self.period_ns) + 1
        if abs(self.edge(cycle - 1) - time_ns) < 0.002:
            raise Uncertain(f"write at {time_ns:.3f} ns meets a core edge")
        return cycle + 2


def align(lane_streams, resets=(), strict=True, core_clock=None):
    """Align four lane streams into shots.

    lane_streams holds four lists of words, or of (time_ns, word) pairs where
    time_ns is the lane clock edge that writes the word into its FIFO. resets
    holds (lane, fall_ns, rise_ns) for lane resets. With strict set, a decision
    within one core cycle of a timing limit raises Uncertain. With core_clock
    given, the window and guard are decided in exact core cycles instead.

    Returns {"shots": [...], "drops": [...], "events": [...]}, events holding
    both in order. An aligned shot carries aligned_ns, the time of its last
    marker, and done_ns, that of its last pop. Every drop carries time_ns, the
    time of its decision, and a drop after the markers also aligned_ns. A shot
    that the streams end inside is given last, as ("cut", {"aligned_ns": ...}).
    """
    lanes = [timed(stream) for stream in lane_streams]
    position = [0] * LANES
    events = []
    pending = sorted(resets, key=lambda item: item[1])

    while True:
        markers = [next_marker(lanes[lane], position[lane]) for lane in range(LANES)]
        if all(marker is None for marker in markers):
            break
        open_ns = min(lanes[lane][markers[lane]][0]
                      for lane in range(LANES) if markers[lane] is not None)

        # Resets that fall before the window empty the lane's FIFO
        for reset in [item for item in pending if item[1] <= open_ns]:
            lane, fall_ns = reset[0], reset[1]
            position[lane] = first_after(lanes[lane], position[lane], fall_ns)
            pending.remove(reset)
        markers = [next_marker(lanes[lane], position[lane]) for lane in range(LANES)]
        if all(marker is None for marker in markers):
            break
        open_ns = min(lanes[lane][markers[lane]][0]
                      for lane in range(LANES) if markers[lane] is not None)

        window_ns = open_ns + (WINDOW_CYCLES - 1) * CORE_NS
        in_window = []
        if core_clock:
            open_cycle = min(core_clock.head_cycle(lanes[lane][markers[lane]][0])
                             for lane in range(LANES) if markers[lane] is not None)
            last_cycle = open_cycle + WINDOW_CYCLES - 1
            window_ns = core_clock.edge(last_cycle - 2)
        for lane in range(LANES):
            if markers[lane] is None:
                in_window.append(False)
            elif core_clock:
                cycle = core_clock.head_cycle(lanes[lane][markers[lane]][0])
                in_window.append(cycle <= last_cycle)
            else:
                inside = check(lanes[lane][markers[lane]][0], window_ns, strict)
                in_window.append(bool(inside))

        # A lane reset seen before the alignment empties the lane's FIFO
        for reset in [item for item in pending if item[1] > open_ns]:
            lane, fall_ns = reset[0], reset[1]
            decision_ns = window_ns
            if all(in_window):
                decision_ns = max(lanes[other][markers[other]][0] for other in range(LANES))
            seen_ns = fall_ns + 2.5 * CORE_NS
            if strict and abs(seen_ns - decision_ns) < CORE_NS:
                raise Uncertain(f"lane {lane} reset seen near the alignment")
            if seen_ns < decision_ns and markers[lane] is not None:
                in_window[lane] = False

        if not all(in_window):
            fault = [lane for lane in range(LANES) if not in_window[lane]]
            drop = {"cause": WINDOW, "lanes": sum(1 << lane for lane in fault),
                    "after_first": False, "time_ns": window_ns}
            events.append(("drop", drop))
            guard_ns = window_ns + GUARD_CYCLES * CORE_NS
            if core_clock:
                guard_ns = core_clock.edge(last_cycle + GUARD_CYCLES - 2) - 0.001
            for lane in range(LANES):
                if in_window[lane]:
                    position[lane] = past_marker(lane, lanes[lane], markers[lane])
                else:
                    if markers[lane] is not None and strict and not core_clock:
                        check(lanes[lane][markers[lane]][0], guard_ns, strict)
                    position[lane] = discard_until(lane, lanes[lane], position[lane],
                                                   guard_ns)
            continue

        first_ns = max(lanes[lane][markers[lane]][0] for lane in range(LANES))
        active = [item for item in pending if item[1] + 2.5 * CORE_NS >= first_ns]
        event, resume, end_ns = run_shot(lanes, markers, first_ns, active, strict)
        if event is None:
            shot = assemble(lanes, markers)
            shot.update(aligned_ns=first_ns, done_ns=end_ns)
            events.append(("shot", shot))
        elif event["cause"] == "end":
            events.append(("cut", {"starts": tuple(markers), "aligned_ns": first_ns}))
            break
        else:
            if event["cause"] == RESET:
                pending.remove(event.pop("reset"))
            event["starts"] = tuple(markers)
            event["aligned_ns"] = first_ns
            events.append(("drop", event))
        position = resume

    return {
        "shots":  [item for kind, item in events if kind == "shot"],
        "drops":  [item for kind, item in events if kind == "drop"],
        "events": events,
    }


# ----------------------------------------------------------------------------
# Stream builders for tests
# ----------------------------------------------------------------------------

def shot_words(lane, samples, header=None):
    """Words of one shot on one lane: a marker, then samples (and header)."""
    words = [MARKER]
    if lane == 3:
        words += list(header or [0] * HEADER_WORDS)
    words += [s & SAMPLE_MASK for s in samples]
    assert len(words) == SHOT_WORDS[lane]
    return words
