#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pdr_model as model

NOMINAL_PERIOD_PS = 27777
FAST_PERIOD_PS = 25510
LINE_WORDS = 64
FRAME_LINES = 6
USED_BINS = LINE_WORDS // model.CHANNELS
IDLE_CHECK_WORDS = 2048
PACKET_BUILD_ROWS = 48

# a channel is sampled every 16 rows, so the hop table stays below half that rate
HOP_FREQ = [((3 + 5 * i) << 20) // 80 + 0x0123 * (i + 1) for i in range(8)]

CASES = ("workload", "capacity", "skew", "skew_over", "window_end", "backpressure", "apb", "errors", "resets",
         "realign", "skew_sweep", "test_mode", "window_cut", "window_edges", "marker_overflow")


def configuration(learn=False, slot=False, hop=False, leak_shift=4, frame_lines=FRAME_LINES,
                  slot_lead=2, slot_lines=1, kp_shift=2, ki_shift=4, hop_fixed=0, hop_freq=HOP_FREQ):
    writes = [
        (model.ADDRESS_LEARN, leak_shift),
        (model.ADDRESS_FRAME, frame_lines),
        (model.ADDRESS_SLOT, (slot_lines << 8) | slot_lead),
        (model.ADDRESS_LOOP, (ki_shift << 4) | kp_shift),
        (model.ADDRESS_HOP, hop_fixed),
    ]
    writes += [(model.ADDRESS_HOP_FREQ + 4 * i, hop_freq[i]) for i in range(8)]
    writes.append((model.ADDRESS_CTRL, int(learn) | (int(slot) << 1) | (int(hop) << 2)))
    return writes


def layout(frames, pre_lines=2, post_lines=2, line_words=LINE_WORDS, frame_lines=FRAME_LINES):
    lines = [(line_words, False)] * pre_lines
    for _ in range(frames):
        lines += [(line_words, True)] + [(line_words, False)] * (frame_lines - 1)
    if post_lines:
        lines += [(line_words, True)] + [(line_words, False)] * (post_lines - 1)
    return lines


def row_positions(lines):
    positions = []
    for length, frame in lines:
        for index in range(length):
            positions.append((index, frame and index == 0))
    return positions


def clamp12(value):
    return max(0, min(4095, int(round(value))))


def lane_streams(rng, lines, offsets, sample, prefix_markers=()):
    positions = row_positions(lines)
    content = [[] for _ in range(model.LANES)]
    for row, (index, frame) in enumerate(positions):
        channel = index % model.CHANNELS
        phase_bin = min(index // model.CHANNELS, model.BINS - 1)
        for lane in range(model.LANES):
            value = sample(lane, row, channel, phase_bin)
            content[lane].append(model.lane_word(value, channel, line=index == 0, frame=frame))

    # words before the first marker are the tail of an earlier line
    total = max(offsets) + len(positions)
    streams = []
    for lane in range(model.LANES):
        prefix = [model.lane_word(rng.randrange(4096), (model.CHANNELS - offsets[lane] + j) % model.CHANNELS)
                  for j in range(offsets[lane])]
        for marked_lane, index in prefix_markers:
            if marked_lane == lane:
                prefix[index] |= model.LINE_MARKER
        stream = prefix + content[lane]
        streams.append(stream + [0] * (total - len(stream)))
    return streams


def display_pattern(rng, base=1600, spread=250):
    pattern = []
    for lane in range(model.LANES):
        pattern.append([[base + rng.randint(-spread, spread) + int(150 * math.sin(2 * math.pi * (b / USED_BINS + c / 16)))
                         for b in range(USED_BINS)] for c in range(model.CHANNELS)])
    return pattern


def template_from(pattern, rng, error_codes):
    template = []
    for lane in range(model.LANES):
        words = [0] * model.TEMPLATE_WORDS
        for channel in range(model.CHANNELS):
            for phase_bin in range(USED_BINS):
                code = pattern[lane][channel][phase_bin] + rng.randint(-error_codes, error_codes)
                words[(channel << 5) | phase_bin] = 16 * max(0, min(4095, code))
        template.append(words)
    return template


def tone(amplitude, frequency_word, k, phase=0.0):
    return amplitude * math.cos(2 * math.pi * k * frequency_word / (1 << 24) + phase)


# display noise, interferers at two hop entries and the pen in its windows
PEN_AMPLITUDE = {(1, 4): 300.0, (1, 5): 300.0, (1, 6): 240.0, (1, 7): 120.0, (2, 5): 180.0, (2, 6): 150.0}
INTERFERERS = ((1, 250.0), (6, 180.0))


class Scene:
    def __init__(self, rng, rows, noise=4.0, hop_freq=HOP_FREQ):
        self.pattern = display_pattern(rng)
        self.noise = [[int(round(rng.gauss(0, noise))) for _ in range(model.LANES)] for _ in range(rows)]
        self.interferers = [(hop_freq[entry], amplitude, rng.random() * 2 * math.pi) for entry, amplitude in INTERFERERS]
        self.pen = PEN_AMPLITUDE
        self.hop_freq = hop_freq
        self.trace = None
        self.hop_by_burst = {}

    def sample(self, lane, row, channel, phase_bin):
        value = self.pattern[lane][channel][min(phase_bin, USED_BINS - 1)] + self.noise[row][lane]
        for frequency_word, amplitude, phase in self.interferers:
            value += tone(amplitude, frequency_word, row, phase)
        if self.trace is not None and row < len(self.trace):
            burst, k = self.trace[row][2], self.trace[row][3]
            amplitude = self.pen.get((lane, channel))
            if burst is not None and amplitude and burst in self.hop_by_burst:
                value += tone(amplitude, self.hop_freq[self.hop_by_burst[burst]], k, 0.7)
        return clamp12(value)


# the pen follows the hop selection of each window, which depends on earlier packets
def settle_pen(rng_state, lines, offsets, scene, template, registers, eb_depth, prefix_markers=()):
    rng = random.Random()
    for _ in range(64):
        rng.setstate(rng_state)
        lanes = lane_streams(rng, lines, offsets, scene.sample, prefix_markers)
        core = model.run_model(lanes, template, registers, eb_depth=eb_depth, trace=True)
        hop_by_burst = {window["burst"]: window["hop_sel"] for window in core.windows}
        if scene.trace is not None and hop_by_burst == scene.hop_by_burst:
            return lanes
        scene.trace = core.trace
        scene.hop_by_burst = hop_by_burst
    raise RuntimeError("pen placement does not settle")


def scene_case(seed, frames, offsets, registers, eb_depth, pre_lines=2, post_lines=2, error_codes=12,
               frame_lines=FRAME_LINES, prefix_markers=(), lead_lines=()):
    rng = random.Random(seed)
    lines = layout(frames, pre_lines, post_lines, frame_lines=frame_lines)
    lines = lines[:1] + list(lead_lines) + lines[1:]
    rows = sum(length for length, _ in lines)
    scene = Scene(rng, rows)
    template = template_from(scene.pattern, rng, error_codes)
    lanes = settle_pen(rng.getstate(), lines, offsets, scene, template, registers, eb_depth, prefix_markers)
    return lanes, template, lines


def check_structure(name, core, lines, short_lines=False, rows=True):
    problems = []
    if core.window is not None:
        problems.append("a window is still open at the end of the stream")
    for window in core.windows:
        if not window["complete"] and not window["cut"]:
            problems.append("burst %d misses a channel" % window["burst"])

    # accumulators and template words are read back after their last update
    trace = core.trace if rows else []
    last_seen = {}
    for row, (channel, phase_bin, burst, _) in enumerate(trace):
        if row and trace[row - 1][:2] == (channel, phase_bin) and not (short_lines and burst is None):
            problems.append("row %d reads the template word of the row before it" % row)
        if burst is not None:
            key = (burst, channel)
            if key in last_seen and row - last_seen[key] < model.CHANNELS:
                problems.append("burst %d has channel %d rows %d apart" % (burst, channel, row - last_seen[key]))
            last_seen[key] = row

    # a packet is built during the line that closes its window
    starts = []
    position = 0
    for length, _ in lines:
        starts.append(position)
        position += length
    for window in core.windows:
        if window["cut"]:
            continue
        close = window["last_row"] + 1
        if close in starts:
            index = starts.index(close)
            if lines[index][0] < PACKET_BUILD_ROWS:
                problems.append("burst %d closes on a line of %d words" % (window["burst"], lines[index][0]))

    if problems:
        raise RuntimeError("%s: %s" % (name, "; ".join(problems)))


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(root, name, lanes, registers, template, lines, eb_depth, period_ps=NOMINAL_PERIOD_PS, read_back=False,
               short_lines=False, skew_attempts=0, cut_attempts=0, frame_first=False):
    # a case cut at certain overflow is written for its lock-first outcomes
    outcomes = ()
    lag = None
    if cut_attempts:
        lag, outcomes = model.lock_first_patterns(eb_depth, cut_attempts)[0]
    core = model.run_model(lanes, template, registers, eb_depth=eb_depth, trace=True, outcomes=outcomes, lag=lag)
    check_structure(name, core, lines, short_lines, rows=not cut_attempts)

    # rows on either side of a search are a line apart in time, so the row
    # rules hold the aligned stream
    if cut_attempts:
        check_structure(name, model.run_model(lanes, template, registers, eb_depth=eb_depth, trace=True), lines,
                        short_lines)

    # the bench sends idle words after the stream, which must change nothing
    tail = model.run_model(lanes, template, registers, eb_depth=eb_depth, idle_words=IDLE_CHECK_WORDS,
                           outcomes=outcomes, lag=lag)
    if (tail.template, tail.packets, tail.strobes) != (core.template, core.packets, core.strobes):
        raise RuntimeError("%s: idle words after the stream change the expected results" % name)

    locks = list(core.deskew.locks[0] if core.deskew.locks else core.deskew.first_markers)
    results = core.result_words()
    meta = [len(lanes[0]), len(registers), len(results), len(core.strobes)] + locks
    meta += [len(core.packets), eb_depth, period_ps, model.LANES * model.TEMPLATE_WORDS if read_back else 0,
             len(core.windows)]
    if skew_attempts:
        if frame_first:
            outcomes = model.check_frame_first(lanes, template, registers, eb_depth, skew_attempts)
        else:
            outcomes = model.check_outcomes(lanes, template, registers, eb_depth, skew_attempts)
        if outcomes != (core.packets, core.strobes, core.template):
            raise RuntimeError("%s: the outcomes beyond the skew rule differ from the aligned run" % name)
        meta += [(model.FRAME_FIRST if frame_first else 0) | skew_attempts, round(1000 * model.skew_limit_ns(eb_depth)),
                 round(1000 * model.certain_overflow_ns(eb_depth))]
    elif cut_attempts:
        outcomes = model.check_lock_first(lanes, template, registers, eb_depth, cut_attempts)
        if outcomes != (core.packets, core.strobes, core.template):
            raise RuntimeError("%s: the lock-first outcomes at certain overflow differ" % name)
        meta += [model.LOCK_FIRST | cut_attempts, round(1000 * model.skew_limit_ns(eb_depth)),
                 round(1000 * model.certain_overflow_ns(eb_depth))]
    else:
        meta += [0, 0, 0]

    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "meta.hex"), meta, 8)
    packed = [sum(lanes[n][i] << (16 * n) for n in range(model.LANES)) for i in range(len(lanes[0]))]
    write_hex(os.path.join(folder, "lanes.hex"), packed, 16)
    write_hex(os.path.join(folder, "regs.hex"), [(address << 32) | data for address, data in registers], 12)
    write_hex(os.path.join(folder, "template.hex"), [word for lane in template for word in lane], 4)
    write_hex(os.path.join(folder, "expect.hex"), results, 8)
    write_hex(os.path.join(folder, "strobes.hex"), [(hop << 28) | row for hop, row in core.strobes], 8)
    write_hex(os.path.join(folder, "template_final.hex"), [word for lane in core.template for word in lane], 4)
    return core


# cases
def case_workload(root, eb_depth):
    registers = configuration(learn=True, slot=True, hop=True, leak_shift=4, frame_lines=7)
    lanes, template, lines = scene_case(101, 9, [1, 0, 2, 1], registers, eb_depth)
    return write_case(root, "workload", lanes, registers, template, lines, eb_depth, read_back=True)


def case_capacity(root, eb_depth):
    rng = random.Random(102)
    registers = configuration()
    lines = layout(11, pre_lines=1, post_lines=1)
    pattern = display_pattern(rng)
    template = template_from(pattern, rng, 30)

    def sample(lane, row, channel, phase_bin):
        return clamp12(pattern[lane][channel][phase_bin] + rng.gauss(0, 4))

    lanes = lane_streams(rng, lines, [0, 1, 2, 1], sample)
    return write_case(root, "capacity", lanes, registers, template, lines, eb_depth, period_ps=FAST_PERIOD_PS)


# windows of six lines put every second strobe on the line that closes a window
def skew_case(root, name, eb_depth, lag, seed):
    registers = configuration(learn=True, slot=True, hop=True, leak_shift=5, slot_lines=6)
    offsets = [2, 2, 2, 2 + lag]
    lanes, template, lines = scene_case(seed, 4, offsets, registers, eb_depth)
    return write_case(root, name, lanes, registers, template, lines, eb_depth)


def case_skew(root, eb_depth):
    return skew_case(root, "skew", eb_depth, eb_depth - 6, 103)


# the testbench sends this stream once for every spread, lane and phase of
# its sweep beyond the skew rule, with a core reset between passes: the two
# plain lines before the frame meet the spread under test, then the testbench
# brings the lanes together, so the frame, the strobe and the packet follow a
# lock that holds. Learning is off and the first frame marker comes after the
# two lines, so every outcome that the skew rule allows for their two lock
# attempts gives the same packet and strobe, which the generator checks.
SKEW_OVER_ATTEMPTS = 2


def case_skew_over(root, eb_depth):
    registers = configuration(slot=True, hop=True, frame_lines=4, slot_lead=1, slot_lines=2)
    lanes, template, lines = scene_case(104, 1, [2, 2, 2, 2], registers, eb_depth, pre_lines=SKEW_OVER_ATTEMPTS,
                                        frame_lines=4)
    core = write_case(root, "skew_over", lanes, registers, template, lines, eb_depth, skew_attempts=SKEW_OVER_ATTEMPTS)
    if len(core.packets) != 1 or len(core.strobes) != 1:
        raise RuntimeError("skew_over: %d packets, %d strobes" % (len(core.packets), len(core.strobes)))
    return core


def case_window_end(root, eb_depth):
    rng = random.Random(105)
    hop_freq = [0] + HOP_FREQ[1:]
    registers = configuration(slot=True, hop=True, slot_lines=2, hop_freq=hop_freq)
    ends = list(range(model.CHANNELS))
    rng.shuffle(ends)

    # the second window line is cut so that its last row is channel c
    lines = [(LINE_WORDS, False)]
    for end in ends:
        lines += [(LINE_WORDS, True)] + [(LINE_WORDS, False)] * (FRAME_LINES - 2) + [(49 + end, False)]
    lines += [(LINE_WORDS, True), (LINE_WORDS, False)]

    pattern = display_pattern(rng)
    template = template_from(pattern, rng, 20)
    for channel in range(8, 12):
        for phase_bin in range(USED_BINS):
            pattern[2][channel][phase_bin] = 4000
            template[2][(channel << 5) | phase_bin] = 16 * 40
    for channel in range(2):
        for phase_bin in range(USED_BINS):
            pattern[3][channel][phase_bin] = 5
            template[3][(channel << 5) | phase_bin] = 16 * 4050

    def sample(lane, row, channel, phase_bin):
        value = pattern[lane][channel][phase_bin] + rng.gauss(0, 6) + tone(90, hop_freq[3], row)
        return clamp12(value)

    lanes = lane_streams(rng, lines, [0, 2, 1, 1], sample)
    core = write_case(root, "window_end", lanes, registers, template, lines, eb_depth)
    last_channels = sorted(core.trace[window["last_row"]][0] for window in core.windows)
    if last_channels != list(range(model.CHANNELS)):
        raise RuntimeError("window_end: windows end on channels %s" % last_channels)
    return core


def case_backpressure(root, eb_depth):
    registers = configuration(learn=True, slot=True, hop=False, hop_fixed=5, leak_shift=4, frame_lines=5, slot_lines=7)
    lanes, template, lines = scene_case(106, 8, [0, 1, 1, 2], registers, eb_depth)
    return write_case(root, "backpressure", lanes, registers, template, lines, eb_depth)


# channel 5 of every lane carries a constant sample, so that the testbench can
# write its template words against the rows of each lane's template unit
APB_CHANNEL = 5
APB_SAMPLE = 0x321


def case_apb(root, eb_depth):
    rng = random.Random(107)
    registers = configuration(learn=True, leak_shift=8)
    lines = layout(20, pre_lines=1, post_lines=0)
    template = [[0] * model.TEMPLATE_WORDS for _ in range(model.LANES)]
    for lane in range(model.LANES):
        for channel in range(model.CHANNELS):
            for phase_bin in range(USED_BINS):
                if channel != APB_CHANNEL:
                    template[lane][(channel << 5) | phase_bin] = 16 * rng.randrange(4096)

    def sample(lane, row, channel, phase_bin):
        if channel == APB_CHANNEL:
            return APB_SAMPLE
        return rng.randrange(4096)

    lanes = lane_streams(rng, lines, [0, 1, 0, 1], sample)
    core = write_case(root, "apb", lanes, registers, template, lines, eb_depth, read_back=True)
    for lane in range(model.LANES):
        for phase_bin in range(USED_BINS):
            word = core.template[lane][(APB_CHANNEL << 5) | phase_bin]
            if abs(word - 16 * APB_SAMPLE) < 16 * 256:
                raise RuntimeError("apb: lane %d channel 5 learns too close to 16 C without a write" % lane)
    return core


# lanes 0 to 2 start one word past a line marker and lane 3, lagging by the
# full skew, sends that line's marker, so the first search holds lane 3 alone
# and must restart at the next line; plain lines at the end leave room for the
# same case after a lane reset
def case_realign(root, eb_depth):
    registers = configuration(learn=True, slot=True, hop=True, leak_shift=5, slot_lines=6)
    lag = eb_depth - 6
    tail = LINE_WORDS - 1
    offsets = [tail, tail, tail, tail + lag]
    lanes, template, lines = scene_case(112, 4, offsets, registers, eb_depth, post_lines=22,
                                        prefix_markers=[(3, lag - 1)])
    core = write_case(root, "realign", lanes, registers, template, lines, eb_depth)
    if core.deskew.search_count != 1 or core.deskew.locks != [tuple(offsets)]:
        raise RuntimeError("realign: search count %d, locks %s" % (core.deskew.search_count, core.deskew.locks))
    return core


# the testbench sends this stream once for every lane offset of the sweep,
# with a core reset between, so learning is off and every pass expects the
# same packet and strobe
def case_skew_sweep(root, eb_depth):
    registers = configuration(slot=True, hop=True, frame_lines=4, slot_lead=1, slot_lines=2)
    lanes, template, lines = scene_case(113, 1, [2, 2, 2, 2], registers, eb_depth, pre_lines=1, frame_lines=4)
    core = write_case(root, "skew_sweep", lanes, registers, template, lines, eb_depth)
    if len(core.packets) != 1 or len(core.strobes) != 1:
        raise RuntimeError("skew_sweep: %d packets, %d strobes" % (len(core.packets), len(core.strobes)))
    return core


# a short scene with learning, slot windows and hops, run by the testbench in
# the scan capture set-up (test_mode = 1, scan_en = 0). Before the first frame,
# lines of 1 to 3 words make rows read a template word whose write-back from
# the row before is still pending, which the template pipeline's bypass serves;
# the testbench reads the whole template back at the end.
TEST_MODE_LEAD_LINES = ((1, False), (1, False), (2, False), (17, False), (1, False), (3, False))


def case_test_mode(root, eb_depth):
    registers = configuration(learn=True, slot=True, hop=True, leak_shift=2, slot_lines=6)
    lanes, template, lines = scene_case(114, 4, [1, 0, 1, 2], registers, eb_depth, lead_lines=TEST_MODE_LEAD_LINES)
    core = write_case(root, "test_mode", lanes, registers, template, lines, eb_depth, read_back=True, short_lines=True)
    trace = core.trace
    bypassed = sum(1 for row in range(1, len(trace)) if trace[row - 1][:2] == trace[row][:2])
    if bypassed < 3:
        raise RuntimeError("test_mode: only %d rows read the word of the row before them" % bypassed)
    return core


# design review row DR-15: the skew_over kind of stream in frames of two
# lines, whose first four lines, the second window line included, meet a
# spread from the certain-overflow spread on. Every lock attempt there
# overflows, so the first window is cut by new searches and dropped; the
# testbench then brings the lanes together, and the next window is whole.
CUT_ATTEMPTS = 4


def case_window_cut(root, eb_depth):
    registers = configuration(slot=True, hop=True, frame_lines=2, slot_lead=1, slot_lines=2)
    lanes, template, lines = scene_case(115, 4, [2, 2, 2, 2], registers, eb_depth, pre_lines=1, post_lines=0,
                                        frame_lines=2)
    core = write_case(root, "window_cut", lanes, registers, template, lines, eb_depth, cut_attempts=CUT_ATTEMPTS)
    cut = [window["cut"] for window in core.windows]
    if cut != [True, False] or len(core.packets) != 1 or core.deskew.search_count != CUT_ATTEMPTS:
        raise RuntimeError("window_cut: windows cut %s, %d packets, search count %d" % (
            cut, len(core.packets), core.deskew.search_count))
    return core


# windows of two lines in frames of two, so that the line that closes a
# window also gives a strobe, which opens nothing. Every line carries the same
# samples, and learning is off with a fixed hop, so a whole window gives the
# packet of its burst number wherever it lies: the testbench cuts windows
# with lane resets and core resets at swept cycles, which can move later
# windows by a line.
def case_window_edges(root, eb_depth):
    rng = random.Random(116)
    registers = configuration(slot=True, hop=False, hop_fixed=3, frame_lines=2, slot_lead=1, slot_lines=2)
    lines = layout(6, pre_lines=1, post_lines=0, frame_lines=2)
    pattern = display_pattern(rng)
    template = template_from(pattern, rng, 20)

    def sample(lane, row, channel, phase_bin):
        index = model.CHANNELS * phase_bin + channel
        return clamp12(pattern[lane][channel][phase_bin] + tone(120 + 40 * lane, HOP_FREQ[3], index))

    lanes = lane_streams(rng, lines, [1, 1, 1, 1], sample)
    core = write_case(root, "window_edges", lanes, registers, template, lines, eb_depth)
    if len(core.packets) != 3 or len(core.strobes) != 6 or any(packet[1:65] != core.packets[0][1:65] for packet in core.packets):
        raise RuntimeError("window_edges: %d packets, %d strobes, or pen magnitudes that differ between packets" % (
            len(core.packets), len(core.strobes)))
    return core


# design review row DR-16: the skew_over kind of stream, whose first line,
# the only one at the spread under test, carries the first frame marker. The
# slot loop starts on its event, so the strobe and the window of the line
# before the next frame marker follow from that event alone, and a second
# event of the row moves them. An overflow before the lock loses the event,
# and the stream then ends before the loop's first strobe.
def case_marker_overflow(root, eb_depth):
    registers = configuration(slot=True, hop=True, frame_lines=3, slot_lead=1, slot_lines=2)
    lanes, template, lines = scene_case(117, 1, [2, 2, 2, 2], registers, eb_depth, pre_lines=0, frame_lines=3)
    core = write_case(root, "marker_overflow", lanes, registers, template, lines, eb_depth, skew_attempts=1,
                      frame_first=True)
    if len(core.packets) != 1 or len(core.strobes) != 1 or core.frame_count != 2 or not lines[0][1]:
        raise RuntimeError("marker_overflow: %d packets, %d strobes, %d frames" % (
            len(core.packets), len(core.strobes), core.frame_count))
    return core


def steady_case(root, name, seed, eb_depth):
    rng = random.Random(seed)
    registers = configuration()
    lines = layout(8, pre_lines=1, post_lines=1)
    pattern = display_pattern(rng)
    template = template_from(pattern, rng, 30)

    def sample(lane, row, channel, phase_bin):
        return clamp12(pattern[lane][channel][phase_bin] + rng.gauss(0, 4))

    lanes = lane_streams(rng, lines, [1, 0, 1, 2], sample)
    return write_case(root, name, lanes, registers, template, lines, eb_depth)


def main():
    parser = argparse.ArgumentParser(description="Write the test case folders from the reference model.")
    parser.add_argument("--eb-depth", type=int, default=16, choices=(8, 16, 32), help="EB_DEPTH the cases are made for")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"),
                        help="folder that receives one folder per case")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write (all by default)")
    arguments = parser.parse_args()

    builders = {
        "workload": case_workload,
        "capacity": case_capacity,
        "skew": case_skew,
        "skew_over": case_skew_over,
        "window_end": case_window_end,
        "backpressure": case_backpressure,
        "apb": case_apb,
        "errors": lambda root, eb_depth: steady_case(root, "errors", 108, eb_depth),
        "resets": lambda root, eb_depth: steady_case(root, "resets", 109, eb_depth),
        "realign": case_realign,
        "skew_sweep": case_skew_sweep,
        "test_mode": case_test_mode,
        "window_cut": case_window_cut,
        "window_edges": case_window_edges,
        "marker_overflow": case_marker_overflow,
    }
    for name in arguments.cases:
        if name not in builders:
            parser.error("unknown case %s" % name)
        core = builders[name](arguments.out, arguments.eb_depth)
        print("%-13s rows %5d  windows %2d  packets %2d  strobes %2d" % (
            name, core.row_index, len(core.windows), len(core.packets), len(core.strobes)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
