#!/usr/bin/env python3
import argparse
import math
import os
import sys

LANES = 4
CHANNELS = 16
BINS = 32
TEMPLATE_WORDS = 512
FREQUENCIES = 3
PACKET_WORDS = 67
LFSR_SEED = 0xACE1
RECORD_RESET = (1 << 22) - 1
PHASE_MASK = (1 << 24) - 1
PERIOD_MAX = (1 << 20) - 1

ID_VALUE = 0x50445231

ADDRESS_ID = 0x000
ADDRESS_CTRL = 0x004
ADDRESS_LEARN = 0x008
ADDRESS_FRAME = 0x00C
ADDRESS_SLOT = 0x010
ADDRESS_LOOP = 0x014
ADDRESS_HOP = 0x018
ADDRESS_HOP_FREQ = 0x020
ADDRESS_CORE_STATUS = 0x040
ADDRESS_RESULT_STATUS = 0x044
ADDRESS_LOOP_STATUS = 0x048
ADDRESS_EVENTS = 0x050
ADDRESS_WIN_ADDR = 0x060
ADDRESS_WIN_DATA = 0x064

CONFIG_MASKS = {
    ADDRESS_CTRL: 0x7,
    ADDRESS_LEARN: 0xF,
    ADDRESS_FRAME: 0xFFF,
    ADDRESS_SLOT: 0xFFFF,
    ADDRESS_LOOP: 0x77,
    ADDRESS_HOP: 0x7,
}
CONFIG_MASKS.update({ADDRESS_HOP_FREQ + 4 * i: PHASE_MASK for i in range(8)})

CONFIG_RESET = {address: 0 for address in CONFIG_MASKS}
CONFIG_RESET.update({ADDRESS_LEARN: 0x4, ADDRESS_FRAME: 0x100, ADDRESS_SLOT: 0x0102, ADDRESS_LOOP: 0x42})

SINE_TABLE = tuple(int(math.floor(511 * math.sin(2 * math.pi * (i + 0.5) / 128) + 0.5)) for i in range(32))

LINE_MARKER = 1 << 14
FRAME_MARKER = 1 << 15


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


def sine(phase):
    quadrant = (phase >> 5) & 3
    index = phase & 31
    if quadrant == 0:
        return SINE_TABLE[index]
    if quadrant == 1:
        return SINE_TABLE[31 - index]
    if quadrant == 2:
        return -SINE_TABLE[index]
    return -SINE_TABLE[31 - index]


def cosine(phase):
    return sine((phase + 32) & 127)


def lfsr_step(value):
    feedback = ((value >> 15) ^ (value >> 13) ^ (value >> 12) ^ (value >> 10)) & 1
    return ((value << 1) | feedback) & 0xFFFF


def magnitude(i, q):
    a = abs(i)
    b = abs(q)
    return max(a, b) + (min(a, b) >> 1)


def template_update(template, sample, dither, leak_shift):
    difference = 16 * sample - template
    return template + ((difference + dither) >> leak_shift)


def lane_word(sample, channel, line=False, frame=False):
    word = (sample & 0xFFF) | ((channel & 3) << 12)
    if line or frame:
        word |= LINE_MARKER
    if frame:
        word |= FRAME_MARKER
    return word


class Config:
    def __init__(self, registers=None):
        values = dict(CONFIG_RESET)
        if registers is not None:
            values.update(registers)
        ctrl = values[ADDRESS_CTRL]
        self.learn_en = bool(ctrl & 1)
        self.slot_en = bool(ctrl & 2)
        self.hop_en = bool(ctrl & 4)
        self.leak_shift = min(max(values[ADDRESS_LEARN] & 0xF, 1), 8)
        self.frame_lines = values[ADDRESS_FRAME] & 0xFFF
        self.slot_lead = values[ADDRESS_SLOT] & 0xFF
        self.slot_lines = (values[ADDRESS_SLOT] >> 8) & 0xFF
        self.kp_shift = values[ADDRESS_LOOP] & 7
        self.ki_shift = (values[ADDRESS_LOOP] >> 4) & 7
        self.hop_fixed = values[ADDRESS_HOP] & 7
        self.hop_freq = [values[ADDRESS_HOP_FREQ + 4 * i] & PHASE_MASK for i in range(8)]


class Registers:
    def __init__(self, template=None):
        self.config = dict(CONFIG_RESET)
        self.win_addr = 0
        self.events = 0
        self.template = template if template is not None else [[0] * TEMPLATE_WORDS for _ in range(LANES)]
        self.core = None

    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address in CONFIG_MASKS:
            self.config[address] = data & CONFIG_MASKS[address]
        elif address == ADDRESS_WIN_ADDR:
            self.win_addr = data & 0x7FF
        elif address == ADDRESS_WIN_DATA:
            lane = self.win_addr >> 9
            word = self.win_addr & 0x1FF
            self.template[lane][word] = data & 0xFFFF
            self.win_addr = (self.win_addr & 0x600) | ((word + 1) & 0x1FF)
        elif address == ADDRESS_EVENTS:
            self.events &= ~data & 0x1FF

    def read(self, address):
        address &= 0xFFC
        if address == ADDRESS_ID:
            return ID_VALUE
        if address in CONFIG_MASKS:
            return self.config[address]
        if address == ADDRESS_WIN_ADDR:
            return self.win_addr
        if address == ADDRESS_WIN_DATA:
            lane = self.win_addr >> 9
            word = self.win_addr & 0x1FF
            value = self.template[lane][word]
            self.win_addr = (self.win_addr & 0x600) | ((word + 1) & 0x1FF)
            return value
        if address == ADDRESS_EVENTS:
            return self.events
        if self.core is not None:
            if address == ADDRESS_CORE_STATUS:
                return self.core.core_status()
            if address == ADDRESS_RESULT_STATUS:
                return self.core.result_status()
            if address == ADDRESS_LOOP_STATUS:
                return self.core.period
        return 0

    def effective(self):
        return Config(self.config)


class Row:
    __slots__ = ("samples", "line", "frame", "positions", "index")

    def __init__(self, words, positions, index=0):
        self.samples = [word & 0xFFF for word in words]
        self.line = bool(words[0] & LINE_MARKER)
        self.frame = bool(words[0] & FRAME_MARKER)
        self.positions = positions
        self.index = index


# Skew rule (specification, section Skew absorbed by the elastic buffers).
# Spreads are the time from the earliest lane's line marker to the latest
# lane's at the pins. Below EB_DEPTH - 5 lane cycles the rows are aligned at
# every delay and phase. From the certain-overflow spread on, every lock
# attempt ends in an overflow of the earliest lane and a new search. In between
# the outcome depends on delays and phases, and either is correct.
LANE_PERIOD_NS = 27.777
CORE_PERIOD_NS = 8.474
# clock arrival that can shorten the pop loop: lane insertion difference,
# core tree skew, lane tree skew (their limits)
CLOCK_ALLOWANCE_NS = 2.7 + 0.6 + 0.5


def skew_limit_ns(eb_depth):
    return (eb_depth - 5) * LANE_PERIOD_NS


def certain_overflow_ns(eb_depth):
    return (eb_depth - 2) * LANE_PERIOD_NS - 3 * CORE_PERIOD_NS + CLOCK_ALLOWANCE_NS


def skew_outcome(spread_ns, eb_depth):
    if spread_ns < skew_limit_ns(eb_depth):
        return "aligned"
    if spread_ns >= certain_overflow_ns(eb_depth):
        return "overflow"
    return "either"


class MarkerEvent:
    """The line-marker event of a lock attempt whose overflow came before
    its first row was popped: the line counts, and no row follows."""
    __slots__ = ("line", "frame", "index")

    def __init__(self, frame, index):
        self.line = True
        self.frame = frame
        self.index = index


# outcome of a lock attempt whose overflow reaches the deskew after the lock,
# before the marker row is popped (in the first locked cycle, or while the
# row waits for its slot): the line-marker event stands, once, and the
# search goes on past the markers
EVENT_ONLY = "event only"


class Deskew:
    """Row-level deskew. A lock attempt is each search that finds a line
    marker on all four lanes. Its outcome is the rule's where the rule fixes
    one, and otherwise is given in outcomes, one entry per attempt from the
    first: None for a lock that holds, k for an overflow of the earliest
    lane after k rows of the attempt were popped (0: before the lock, so no
    row and no line event), or EVENT_ONLY for an overflow after the lock's
    line event and before its first row. Marker positions s words apart
    stand for a spread of s to s + 1 lane cycles, since the clock phases are
    not known. lag, where given, is the spread in lane cycles that the
    testbench sets by clock timing for the attempts listed in outcomes, on
    top of the marker positions, and fixes their spread exactly."""

    def __init__(self, lanes, eb_depth=16, outcomes=(), lag=None):
        self.lanes = lanes
        self.eb_depth = eb_depth
        self.outcomes = list(outcomes)
        self.lag = lag
        self.first_markers = None
        self.locks = []
        self.attempts = 0
        self.search_count = 0
        self.overflows = 0
        self.alignment_errors = 0

    def next_markers(self, positions):
        markers = []
        for n in range(LANES):
            stream = self.lanes[n]
            position = positions[n]
            while position < len(stream) and not stream[position] & LINE_MARKER:
                position += 1
            markers.append(position)
        return markers

    def attempt_outcome(self, markers):
        attempt = self.attempts
        self.attempts += 1
        given = attempt < len(self.outcomes)
        words = max(markers) - min(markers)
        if given and self.lag is not None:
            # the testbench's timing fixes the spread
            narrowest = widest = skew_outcome((words + self.lag) * LANE_PERIOD_NS, self.eb_depth)
            words += self.lag
        else:
            # marker positions alone: the clock phases add up to one lane cycle
            narrowest = skew_outcome(words * LANE_PERIOD_NS, self.eb_depth)
            widest = skew_outcome((words + 1 - 1e-9) * LANE_PERIOD_NS, self.eb_depth)
        if not given:
            if widest == "aligned":
                return None
            if narrowest == "overflow":
                return 0
            raise ValueError("lock attempt %d: a spread of %.3f words is beyond the skew rule and short of certain "
                             "overflow, so its outcome must be given" % (attempt, words))
        outcome = self.outcomes[attempt]
        if outcome is None and narrowest == "overflow":
            raise ValueError("lock attempt %d: a lock that holds at a spread of %.3f words, where overflow is certain"
                             % (attempt, words))
        if outcome is not None and widest == "aligned":
            raise ValueError("lock attempt %d: an overflow at a spread of %.3f words, within the skew rule"
                             % (attempt, words))
        if outcome is not None and outcome != EVENT_ONLY and not 0 <= outcome < self.eb_depth:
            raise ValueError("lock attempt %d: %r rows before the overflow" % (attempt, outcome))
        return outcome

    def rows(self):
        positions = [0] * LANES
        while True:
            markers = self.next_markers(positions)
            if any(markers[n] >= len(self.lanes[n]) for n in range(LANES)):
                return
            if self.first_markers is None:
                self.first_markers = tuple(markers)

            # the earliest lane overflows after cut rows (or before the lock),
            # and the search starts again past the markers; a lane further
            # than EB_DEPTH - 6 words from the latest may hold an older marker
            cut = self.attempt_outcome(markers)

            # the event comes at the lock edge, ahead of the search that the
            # overflow starts, which a window sees after the event
            if cut == EVENT_ONLY:
                self.locks.append(tuple(markers))
                yield MarkerEvent(bool(self.lanes[0][markers[0]] & FRAME_MARKER), markers[0] - self.first_markers[0])
                self.overflows += 1
                self.search_count += 1
                positions = [marker + 1 for marker in markers]
                continue
            if cut == 0:
                self.overflows += 1
                self.search_count += 1
                limit = min(markers) + self.eb_depth - 6
                positions = [marker + 1 if marker <= limit else marker for marker in markers]
                continue
            if cut is not None:
                self.locks.append(tuple(markers))
                for r in range(cut):
                    current = tuple(marker + r for marker in markers)
                    if any(current[n] >= len(self.lanes[n]) for n in range(LANES)):
                        return
                    words = [self.lanes[n][current[n]] for n in range(LANES)]
                    if r > 0 and any(word & LINE_MARKER for word in words):
                        break
                    yield Row(words, current, current[0] - self.first_markers[0])
                self.overflows += 1
                self.search_count += 1
                positions = [marker + 1 for marker in markers]
                continue

            positions = markers
            self.locks.append(tuple(positions))
            while all(positions[n] < len(self.lanes[n]) for n in range(LANES)):
                words = [self.lanes[n][positions[n]] for n in range(LANES)]
                current = tuple(positions)
                positions = [p + 1 for p in positions]

                # a row whose markers differ stays in the buffers and the
                # search restarts from it
                if len({bool(word & LINE_MARKER) for word in words}) > 1:
                    self.alignment_errors += 1
                    self.search_count += 1
                    positions = list(current)
                    break
                yield Row(words, current, current[0] - self.first_markers[0])
            else:
                return


class Core:
    def __init__(self, config, template):
        self.config = config
        self.template = [list(lane) for lane in template]

        self.lfsr = LFSR_SEED
        self.row_index = 0
        self.stream_row = 0
        self.word_index = 0

        self.line_count = 0
        self.frame_count = 0
        self.period = (config.frame_lines * 256) & PERIOD_MAX
        self.prediction = 0
        self.started = False

        self.window = None
        self.window_count = 0
        self.cut_count = 0
        self.searches_seen = 0
        self.bank = 0
        self.banks = [[[[None] * CHANNELS for _ in range(FREQUENCIES)] for _ in range(LANES)] for _ in range(2)]
        self.hop_sel = 0
        self.records = [RECORD_RESET] * 8
        self.pending_records = []

        self.strobes = []
        self.packets = []
        self.windows = []
        self.trace = None
        self.deskew = None
        self.registers = None

    # line event and slot timer
    def line_event(self, frame):
        config = self.config
        self.line_count = (self.line_count + 1) & 0xFFFF
        count = self.line_count

        for entry, total in self.pending_records:
            self.records[entry] = total
        self.pending_records = []

        closing = False
        if self.window is not None:
            self.window["lines"] += 1
            if self.window["lines"] == config.slot_lines:
                self.close_window()
                closing = True

        if config.slot_en and self.started:
            rounded = ((self.prediction + 128) & PHASE_MASK) >> 8
            if (rounded - count) & 0xFFFF == config.slot_lead:
                self.strobe(closing)

        if frame:
            self.frame_count = (self.frame_count + 1) & 0xFFFF
            if config.slot_en:
                self.loop_update(count)

    def loop_update(self, count):
        config = self.config
        if not self.started:
            self.prediction = (256 * count + self.period) & PHASE_MASK
            self.started = True
            return
        error = to_signed(256 * count - self.prediction, 24)
        self.period = min(max(self.period + (error >> config.ki_shift), 0), PERIOD_MAX)
        self.prediction = (self.prediction + (error >> config.kp_shift) + self.period) & PHASE_MASK

    def strobe(self, closing):
        config = self.config
        if config.hop_en:
            self.hop_sel = min(range(8), key=lambda entry: (self.records[entry], entry))
        else:
            self.hop_sel = config.hop_fixed
        self.strobes.append((self.hop_sel, self.stream_row))

        if self.window is None and not closing and config.slot_lines > 0:
            burst = self.window_count
            scan_a = (2 * burst) % 8
            scan_b = (2 * burst + 1) % 8
            self.window = {
                "burst": burst,
                "hop_sel": self.hop_sel,
                "scan": (scan_a, scan_b),
                "freq": (config.hop_freq[self.hop_sel], config.hop_freq[scan_a], config.hop_freq[scan_b]),
                "lines": 0,
                "rows": 0,
                "first_row": self.row_index,
                "touched": set(),
                "cut": False,
            }

    def close_window(self):
        window = self.window
        self.window = None
        record = {
            "burst": window["burst"],
            "hop_sel": window["hop_sel"],
            "first_row": window["first_row"],
            "last_row": self.row_index - 1,
            "rows": window["rows"],
            "complete": len(window["touched"]) == CHANNELS,
            "cut": window["cut"],
        }
        self.windows.append(record)
        self.window_count = (self.window_count + 1) & 0xFF

        # a window cut by a deskew search is dropped whole at the end of its
        # drain count: no packet, no bank swap and no noise records
        if window["cut"]:
            self.cut_count = (self.cut_count + 1) & 0x1F
            return

        bank = self.banks[self.bank]
        self.bank ^= 1

        def pair(lane, f, channel):
            value = bank[lane][f][channel]
            if value is None:
                raise ValueError("burst %d reads an accumulator that no row wrote" % window["burst"])
            return value

        header = (0xA << 28) | ((window["burst"] & 0xFF) << 20) | (window["hop_sel"] << 17)
        header |= (window["scan"][0] << 14) | (window["scan"][1] << 11)
        words = [header]
        for lane in range(LANES):
            for channel in range(CHANNELS):
                words.append(magnitude(*pair(lane, 0, channel)))
        totals = []
        for f in (1, 2):
            total = sum(magnitude(*pair(lane, f, channel)) for lane in range(LANES) for channel in range(CHANNELS))
            totals.append(total)
            words.append(total)

        self.packets.append(words)
        self.pending_records = [(window["scan"][0], totals[0]), (window["scan"][1], totals[1])]

    # row pipeline
    def row(self, row):
        config = self.config
        if row is None:
            self.lfsr = lfsr_step(self.lfsr)
            self.row_index += 1
            self.stream_row += 1
            return

        # a strobe names the stream row of its line marker, counted from the
        # first line marker of lane 0, also where searches skipped rows
        self.stream_row = row.index

        # a search entered since the last row, while a window is open, cuts
        # it; one entered after the row that closed a window does not
        if self.deskew is not None:
            if self.deskew.search_count != self.searches_seen and self.window is not None:
                self.window["cut"] = True
            self.searches_seen = self.deskew.search_count

        if isinstance(row, MarkerEvent):
            self.line_event(row.frame)
            return
        if row.line:
            self.word_index = 0
            self.line_event(row.frame)
        else:
            self.word_index += 1
        channel = self.word_index % CHANNELS
        phase_bin = min(self.word_index // CHANNELS, BINS - 1)
        address = (channel << 5) | phase_bin

        in_window = self.window is not None
        learn = config.learn_en and not in_window
        dither = self.lfsr & ((1 << config.leak_shift) - 1)
        corrected = []
        for lane in range(LANES):
            sample = row.samples[lane]
            value = self.template[lane][address]
            difference = 16 * sample - value
            corrected.append(difference >> 4)
            if learn:
                self.template[lane][address] = template_update(value, sample, dither, config.leak_shift)

        if self.trace is not None:
            window = self.window
            self.trace.append((channel, phase_bin, window["burst"] if window else None, window["rows"] if window else None))
        if in_window:
            self.correlate(channel, corrected)

        self.lfsr = lfsr_step(self.lfsr)
        self.row_index += 1

    def correlate(self, channel, corrected):
        window = self.window
        k = window["rows"]
        first = channel not in window["touched"]
        window["touched"].add(channel)
        bank = self.banks[self.bank]
        for f in range(FREQUENCIES):
            phase = ((k * window["freq"][f]) & PHASE_MASK) >> 17
            c = cosine(phase)
            s = sine(phase)
            for lane in range(LANES):
                i, q = (0, 0) if first else bank[lane][f][channel]
                x = corrected[lane]
                bank[lane][f][channel] = (saturate16(i + ((x * c) >> 8)), saturate16(q + ((x * s) >> 8)))
        window["rows"] += 1

    def run(self, rows):
        for row in rows:
            self.row(row)
        return self

    def result_words(self):
        return [word for packet in self.packets for word in packet]

    def core_status(self):
        state = 2 if self.deskew.locks and not self.deskew.overflows else 0
        return state | ((self.deskew.search_count & 0xFF) << 8) | (self.frame_count << 16)

    def result_status(self):
        return (self.window_count << 16) | (self.hop_sel << 24) | (self.cut_count << 27)


def run_model(lanes, template, registers, eb_depth=16, trace=False, idle_words=0, outcomes=(), lag=None):
    apb = Registers([list(lane) for lane in template])
    for address, data in registers:
        apb.write(address, data)
    streams = [list(stream) + [0] * idle_words for stream in lanes]
    core = Core(apb.effective(), apb.template)
    core.deskew = Deskew(streams, eb_depth, outcomes, lag)
    core.registers = apb
    apb.template = core.template
    apb.core = core
    if trace:
        core.trace = []
    return core.run(core.deskew.rows())


def outcome_patterns(eb_depth, attempts):
    """Every outcome of the first attempts lock attempts that the skew rule
    allows beyond EB_DEPTH - 6 words, each with the lag (lane cycles) at which
    it may happen: a lock that holds at the first attempt, or overflows
    after the lock's event alone or after 0 to EB_DEPTH - 1 rows at the
    first attempts and then a lock that holds (free range), or overflows at
    every attempt (from certain overflow on, and in the free range too)."""
    free = skew_limit_ns(eb_depth) / LANE_PERIOD_NS
    certain = certain_overflow_ns(eb_depth) / LANE_PERIOD_NS
    cuts = [EVENT_ONLY] + list(range(eb_depth))
    patterns = [(free, (None,))]
    prefixes = [()]
    for _ in range(attempts):
        prefixes = [prefix + (k,) for prefix in prefixes for k in cuts]
        for prefix in prefixes:
            if len(prefix) < attempts:
                patterns.append((free, prefix + (None,)))
            else:
                patterns.append((free, prefix))
                patterns.append((certain, prefix))
    return patterns


def check_outcomes(lanes, template, registers, eb_depth, attempts):
    """Runs the model for every allowed outcome of the first attempts lock
    attempts and returns the packets, strobes and final template, which must
    be the same for all of them; raises ValueError where they differ."""
    reference = None
    for lag, outcomes in outcome_patterns(eb_depth, attempts):
        core = run_model(lanes, template, registers, eb_depth=eb_depth, outcomes=outcomes, lag=lag)
        if core.deskew.attempts < len(outcomes):
            raise ValueError("the stream ends before lock attempt %d" % len(outcomes))
        results = (core.packets, core.strobes, core.template)
        if reference is None:
            reference = results
        elif results != reference:
            what = [name for name, a, b in zip(("packets", "strobes", "template"), results, reference) if a != b]
            raise ValueError("outcomes %s at a lag of %.3f words change the %s" % (outcomes, lag, " and ".join(what)))
    return reference


# meta[13] bit 8: the case's lock attempts beyond the skew rule are made from
# the certain-overflow spread on, each locking before its overflow, as
# zero-delay simulation gives below about EB_DEPTH lane cycles
LOCK_FIRST = 0x100


def lock_first_patterns(eb_depth, attempts):
    """Outcomes of the first attempts lock attempts at the certain-overflow
    spread in which every attempt locks and overflows after its line event
    alone or after 1 to EB_DEPTH - 1 rows: every count alike, the counts
    staggered, and the event alone at every attempt or at every other one."""
    lag = certain_overflow_ns(eb_depth) / LANE_PERIOD_NS
    patterns = [(lag, (k,) * attempts) for k in range(1, eb_depth)]
    patterns += [(lag, tuple((k + j) % (eb_depth - 1) + 1 for j in range(attempts))) for k in range(eb_depth - 1)]
    patterns.append((lag, (EVENT_ONLY,) * attempts))
    patterns += [(lag, tuple(EVENT_ONLY if (j + k) % 2 == 0 else j + 1 for j in range(attempts))) for k in range(2)]
    return patterns


def check_lock_first(lanes, template, registers, eb_depth, attempts):
    """Runs the model for every lock-first outcome of the first attempts lock
    attempts and returns the packets, strobes and final template, which must
    be the same for all of them; raises ValueError where they differ."""
    reference = None
    for lag, outcomes in lock_first_patterns(eb_depth, attempts):
        core = run_model(lanes, template, registers, eb_depth=eb_depth, outcomes=outcomes, lag=lag)
        if core.deskew.attempts < len(outcomes):
            raise ValueError("the stream ends before lock attempt %d" % len(outcomes))
        results = (core.packets, core.strobes, core.template)
        if reference is None:
            reference = results
        elif results != reference:
            what = [name for name, a, b in zip(("packets", "strobes", "template"), results, reference) if a != b]
            raise ValueError("outcomes %s change the %s" % (outcomes, " and ".join(what)))
    return reference


# meta[13] bit 9: the first lock attempt beyond the skew rule is made on the
# stream's first frame-marker row, which starts the slot loop. Every outcome
# that raises the event of that row gives the case's results. An overflow
# before the lock loses the frame event, so the loop starts a frame later and
# the stream, which ends before that frame's strobe, gives no strobe and no
# packet.
FRAME_FIRST = 0x200


def check_frame_first(lanes, template, registers, eb_depth, attempts):
    """Runs the model for every allowed outcome of the first attempts lock
    attempts and returns the packets, strobes and final template of those
    that raise the first attempt's line event, which must be the same for
    all of them; raises ValueError where they differ, or where an outcome
    that loses that event gives a strobe, a packet or another template."""
    reference = None
    missed = []
    for lag, outcomes in outcome_patterns(eb_depth, attempts):
        core = run_model(lanes, template, registers, eb_depth=eb_depth, outcomes=outcomes, lag=lag)
        if core.deskew.attempts < len(outcomes):
            raise ValueError("the stream ends before lock attempt %d" % len(outcomes))
        results = (core.packets, core.strobes, core.template)
        if outcomes[0] == 0:
            missed.append((outcomes, lag, results))
        elif reference is None:
            reference = results
        elif results != reference:
            what = [name for name, a, b in zip(("packets", "strobes", "template"), results, reference) if a != b]
            raise ValueError("outcomes %s at a lag of %.3f words change the %s" % (outcomes, lag, " and ".join(what)))
    for outcomes, lag, (packets, strobes, final) in missed:
        if packets or strobes or final != reference[2]:
            raise ValueError("outcomes %s at a lag of %.3f words lose the first frame event and still give %d packets "
                             "and %d strobes" % (outcomes, lag, len(packets), len(strobes)))
    return reference


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def read_case(folder):
    meta = read_hex(os.path.join(folder, "meta.hex"))
    words = read_hex(os.path.join(folder, "lanes.hex"))
    lanes = [[(word >> (16 * n)) & 0xFFFF for word in words] for n in range(LANES)]
    registers = [((value >> 32) & 0xFFFF, value & 0xFFFFFFFF) for value in read_hex(os.path.join(folder, "regs.hex"))]
    flat = read_hex(os.path.join(folder, "template.hex"))
    template = [flat[TEMPLATE_WORDS * n:TEMPLATE_WORDS * (n + 1)] for n in range(LANES)]
    return meta, lanes, registers, template


def check_case(folder):
    meta, lanes, registers, template = read_case(folder)
    problems = []
    if len(lanes[0]) != meta[0]:
        problems.append("lanes.hex has %d words, meta says %d" % (len(lanes[0]), meta[0]))
    attempts = meta[13] & 0xFF
    lock_first = bool(meta[13] & LOCK_FIRST)
    frame_first = bool(meta[13] & FRAME_FIRST)
    if lock_first:
        lag, outcomes = lock_first_patterns(meta[9], attempts)[0]
        core = run_model(lanes, template, registers, eb_depth=meta[9], outcomes=outcomes, lag=lag)
    else:
        core = run_model(lanes, template, registers, eb_depth=meta[9])
    locks = list(core.deskew.locks[0] if core.deskew.locks else core.deskew.first_markers or ())
    summary = {
        "rows": core.row_index,
        "overflows": core.deskew.overflows,
        "windows": len(core.windows),
        "packets": len(core.packets),
        "strobes": len(core.strobes),
        "frames": core.frame_count,
        "cut": core.cut_count,
        "period": core.period,
        "hop_sel": core.hop_sel,
    }

    if locks != meta[4:8]:
        problems.append("first lock at %s, meta says %s" % (locks, meta[4:8]))
    expect = read_hex(os.path.join(folder, "expect.hex"))
    if expect != core.result_words() or meta[2] != len(expect) or meta[8] != len(core.packets):
        problems.append("result stream differs from the model")
    strobes = read_hex(os.path.join(folder, "strobes.hex"))
    model_strobes = [(hop << 28) | row for hop, row in core.strobes]
    if strobes != model_strobes or meta[3] != len(strobes):
        problems.append("strobes differ from the model")
    if meta[12] != len(core.windows):
        problems.append("window count %d, meta says %d" % (len(core.windows), meta[12]))
    final = read_hex(os.path.join(folder, "template_final.hex"))
    if final != [word for lane in core.template for word in lane]:
        problems.append("final template differs from the model")

    # a case run beyond the skew rule for its first meta[13] lock attempts
    # expects the same results from every outcome that the rule allows, from
    # every lock-first outcome at certain overflow, or from every outcome
    # that raises the first frame event
    if attempts:
        if meta[14:16] != [round(1000 * skew_limit_ns(meta[9])), round(1000 * certain_overflow_ns(meta[9]))]:
            problems.append("skew limits %s ps, the rule gives %d and %d" % (
                meta[14:16], round(1000 * skew_limit_ns(meta[9])), round(1000 * certain_overflow_ns(meta[9]))))
        try:
            if lock_first:
                results = check_lock_first(lanes, template, registers, meta[9], attempts)
            elif frame_first:
                results = check_frame_first(lanes, template, registers, meta[9], attempts)
            else:
                results = check_outcomes(lanes, template, registers, meta[9], attempts)
            if results != (core.packets, core.strobes, core.template):
                problems.append("the outcomes beyond the skew rule differ from the aligned run")
        except ValueError as error:
            problems.append(str(error))
    return summary, problems, core


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on case folders and compare with their expected files.")
    parser.add_argument("cases", nargs="+", help="case folders as written by gen_cases.py, or a folder of them")
    parser.add_argument("--packets", action="store_true", help="print every packet header and noise totals")
    arguments = parser.parse_args()

    folders = []
    for path in arguments.cases:
        if os.path.isfile(os.path.join(path, "meta.hex")):
            folders.append(path)
        elif os.path.isdir(path):
            folders += sorted(os.path.join(path, name) for name in os.listdir(path)
                              if os.path.isfile(os.path.join(path, name, "meta.hex")))
        else:
            parser.error("%s is not a case folder" % path)
    if not folders:
        parser.error("no case folder found")

    failed = 0
    for folder in folders:
        summary, problems, core = check_case(folder)
        name = os.path.basename(os.path.normpath(folder))
        print("%-14s %s" % (name, " ".join("%s=%s" % item for item in summary.items())))
        if arguments.packets:
            for packet in core.packets:
                print("  header %08x  noise %d %d" % (packet[0], packet[65], packet[66]))
        for problem in problems:
            print("  FAIL " + problem)
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
