#!/usr/bin/env python3
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pdr_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CASE_NAMES = ("workload", "capacity", "skew", "skew_over", "window_end", "backpressure", "apb", "errors", "resets",
              "realign", "skew_sweep", "window_cut", "window_edges", "marker_overflow")

# quarter-wave table as the specification lists it
LISTED_TABLE = (13, 38, 63, 87, 112, 136, 160, 184, 207, 230, 252, 273, 294, 314, 334, 352,
                370, 387, 403, 418, 432, 445, 456, 467, 477, 485, 492, 499, 503, 507, 510, 511)


def steady_lanes(lines, offsets=(0, 0, 0, 0), sample=lambda lane, row, channel: 1000):
    content = [[] for _ in range(model.LANES)]
    row = 0
    for length, frame in lines:
        for index in range(length):
            for lane in range(model.LANES):
                value = sample(lane, row, index % 16)
                content[lane].append(model.lane_word(value, index % 16, line=index == 0, frame=frame and index == 0))
            row += 1
    lanes = []
    for lane in range(model.LANES):
        prefix = [model.lane_word(7, (16 - offsets[lane] + j) % 16) for j in range(offsets[lane])]
        lanes.append(prefix + content[lane])
    return lanes


def frames_of(count, frame_lines=6, line_words=64, pre_lines=0):
    lines = [(line_words, False)] * pre_lines
    for _ in range(count):
        lines += [(line_words, True)] + [(line_words, False)] * (frame_lines - 1)
    return lines


def zero_template():
    return [[0] * model.TEMPLATE_WORDS for _ in range(model.LANES)]


def slot_registers(frame_lines=6, lead=2, lines=1, hop=False, hop_fixed=0, learn=False, freq=None):
    writes = [
        (model.ADDRESS_FRAME, frame_lines),
        (model.ADDRESS_SLOT, (lines << 8) | lead),
        (model.ADDRESS_HOP, hop_fixed),
        (model.ADDRESS_CTRL, int(learn) | 2 | (int(hop) << 2)),
    ]
    for i, value in enumerate(freq or [0x10000 * (i + 1) for i in range(8)]):
        writes.append((model.ADDRESS_HOP_FREQ + 4 * i, value))
    return writes


# nco
def test_sine_table_matches_specification():
    assert model.SINE_TABLE == LISTED_TABLE, "quarter-wave table differs from the listed values"


def test_sine_and_cosine_quadrants():
    for p in range(128):
        s = model.sine(p)
        assert s != 0 and -511 <= s <= 511
        assert model.sine((p + 64) % 128) == -s
        assert model.cosine(p) == model.sine((p + 32) % 128)
        if p < 64:
            assert model.sine(63 - p) == s
    assert model.sine(0) == 13 and model.sine(31) == 511 and model.sine(32) == 511 and model.sine(63) == 13
    assert model.cosine(0) == 511 and model.cosine(32) == -13


# dither and template
def test_lfsr_sequence_and_period():
    value = model.LFSR_SEED
    assert model.lfsr_step(value) == ((0xACE1 << 1) & 0xFFFF) | 1
    seen = 0
    while True:
        value = model.lfsr_step(value)
        seen += 1
        if value == model.LFSR_SEED:
            break
        assert seen < 70000
    assert seen == 65535


def converge(start, sample, leak_shift, steps, dithered=True):
    template = start
    lfsr = model.LFSR_SEED
    history = []
    for _ in range(steps):
        dither = lfsr & ((1 << leak_shift) - 1) if dithered else 0
        template = model.template_update(template, sample, dither, leak_shift)
        lfsr = model.lfsr_step(lfsr)
        history.append(template)
    return history


def within_one_code(history, sample, settle):
    return all(abs(value - 16 * sample) < 16 for value in history[settle:])


def test_dither_removes_dead_band_from_below():
    history = converge(0, 1000, 8, 12000)
    assert within_one_code(history, 1000, 4000), "template stays more than one code below the sample"


def test_dither_removes_dead_band_from_above():
    history = converge(16 * 4095, 1000, 8, 12000)
    assert within_one_code(history, 1000, 4000), "template stays more than one code above the sample"


def test_truncation_alone_leaves_dead_band():
    history = converge(0, 1000, 8, 12000, dithered=False)
    assert history[-1] == 16000 - 255
    assert not within_one_code(history, 1000, 4000)


def test_template_word_of_sixteen_times_sample_is_fixed():
    for leak_shift in range(1, 9):
        for dither in range(1 << leak_shift):
            assert model.template_update(16 * 0x321, 0x321, dither, leak_shift) == 16 * 0x321


def test_template_update_stays_between_template_and_sample():
    rng = random.Random(5)
    for _ in range(20000):
        template = rng.randrange(65536)
        sample = rng.randrange(4096)
        leak_shift = rng.randint(1, 8)
        updated = model.template_update(template, sample, rng.randrange(1 << leak_shift), leak_shift)
        assert min(template, 16 * sample) <= updated <= max(template, 16 * sample)


def test_rows_use_dither_before_step():
    lanes = steady_lanes([(16, False)], sample=lambda lane, row, channel: 1)
    template = [[5] * model.TEMPLATE_WORDS for _ in range(model.LANES)]
    core = model.run_model(lanes, template, [(model.ADDRESS_CTRL, 1), (model.ADDRESS_LEARN, 4)])
    lfsr = model.LFSR_SEED
    for channel in range(16):
        assert core.template[0][channel << 5] == 5 + ((11 + (lfsr & 15)) >> 4)
        lfsr = model.lfsr_step(lfsr)
    assert len({core.template[0][channel << 5] for channel in range(16)}) == 2


# deskew
def test_deskew_discards_words_before_first_marker():
    offsets = (3, 0, 5, 1)
    lanes = steady_lanes(frames_of(1), offsets, sample=lambda lane, row, channel: (row * 7 + lane) % 4096)
    deskew = model.Deskew(lanes)
    rows = list(deskew.rows())
    assert deskew.locks == [offsets]
    assert len(rows) == 6 * 64
    for r, row in enumerate(rows):
        assert row.positions == tuple(offset + r for offset in offsets)
        assert row.samples == [(r * 7 + lane) % 4096 for lane in range(4)]


def test_skew_rule_limits_lock():
    assert abs(model.skew_limit_ns(8) - 3 * 27.777) < 1e-9
    assert abs(model.certain_overflow_ns(8) - (6 * 27.777 - 3 * 8.474 + 3.8)) < 1e-9
    for depth in (8, 16, 32):
        fits = model.Deskew(steady_lanes(frames_of(2), (0, 0, 0, depth - 6)), depth)
        assert len(list(fits.rows())) == 12 * 64 and fits.overflows == 0

        # beyond the rule and short of certain overflow the outcome is free,
        # so the model wants it given
        for lag in (depth - 5, depth - 3):
            free = model.Deskew(steady_lanes(frames_of(2), (0, 0, 0, lag)), depth)
            try:
                list(free.rows())
                raise AssertionError("a free outcome at %d words was taken without being given" % lag)
            except ValueError:
                pass
            held = model.Deskew(steady_lanes(frames_of(2), (0, 0, 0, lag)), depth, outcomes=(None,))
            assert len(list(held.rows())) == 12 * 64 and held.overflows == 0 and held.search_count == 0
            cut = model.Deskew(steady_lanes(frames_of(2), (0, 0, 0, lag)), depth, outcomes=(3, None))
            rows = list(cut.rows())
            assert cut.overflows == 1 and cut.search_count == 1 and len(rows) == 3 + 11 * 64
            assert [row.index for row in rows[:4]] == [0, 1, 2, 64]
            assert cut.locks == [(0, 0, 0, lag), (64, 64, 64, 64 + lag)]

        # from certain overflow on, every lock attempt overflows, and a lock
        # that holds is refused
        over = model.Deskew(steady_lanes(frames_of(2), (0, 0, 0, depth - 2)), depth)
        assert list(over.rows()) == [] and over.overflows == over.attempts >= 2 and over.locks == []
        held = model.Deskew(steady_lanes(frames_of(2), (0, 0, 0, depth - 2)), depth, outcomes=(None,))
        try:
            list(held.rows())
            raise AssertionError("a lock that holds at %d words was taken" % (depth - 2))
        except ValueError:
            pass

        # an overflow within the rule is refused, also as a lag of the timing
        for lanes, lag in ((steady_lanes(frames_of(2), (0, 0, 0, depth - 6)), 0.0),
                           (steady_lanes(frames_of(2)), depth - 5.5)):
            early = model.Deskew(lanes, depth, outcomes=(1,), lag=lag)
            try:
                list(early.rows())
                raise AssertionError("an overflow within the skew rule was taken")
            except ValueError:
                pass


# a stream whose first two lines carry no frame marker gives one packet and
# one strobe whatever those two lock attempts do; with the frame marker on the
# first line a lost line event moves the strobe, which the check must refuse
def test_outcomes_beyond_rule_give_same_results():
    registers = slot_registers(frame_lines=4, lead=1, lines=2, hop=True)
    sample = lambda lane, row, channel: (row * 37 + lane * 101) % 4096
    good = steady_lanes([(64, False)] * 2 + frames_of(1, frame_lines=4) + [(64, True), (64, False)], sample=sample)
    packets, strobes, _ = model.check_outcomes(good, zero_template(), registers, 8, 2)
    assert len(packets) == 1 and len(strobes) == 1
    assert len(model.outcome_patterns(8, 2)) == 1 + 9 + 2 * 81
    bad = steady_lanes(frames_of(2, frame_lines=4) + [(64, True), (64, False)], sample=sample)
    try:
        model.check_outcomes(bad, zero_template(), registers, 8, 2)
        raise AssertionError("outcomes that move the strobe were taken as equal")
    except ValueError:
        pass


# DR-16: an overflow between the lock and its first row keeps the lock's one
# line event, pops no row of that attempt and searches on past the markers
def test_event_only_outcome_counts_its_line_once():
    lanes = steady_lanes(frames_of(2, frame_lines=2), (0, 0, 0, 5))
    deskew = model.Deskew(lanes, 8, outcomes=(model.EVENT_ONLY, None))
    items = list(deskew.rows())
    assert isinstance(items[0], model.MarkerEvent) and items[0].frame and items[0].index == 0
    assert [item.index for item in items[1:3]] == [64, 65] and len(items) == 1 + 3 * 64
    assert deskew.locks == [(0, 0, 0, 5), (64, 64, 64, 69)]
    assert deskew.overflows == 1 and deskew.search_count == 1

    registers = slot_registers(frame_lines=2, lead=1, lines=1)
    counts = {}
    for outcome in (model.EVENT_ONLY, 0, 1):
        core = model.run_model(steady_lanes(frames_of(2, frame_lines=2)), zero_template(), registers, eb_depth=8,
                               outcomes=(outcome,), lag=5.0)
        counts[outcome] = (core.line_count, core.frame_count, core.row_index, core.deskew.search_count)
    assert counts[model.EVENT_ONLY] == (4, 2, 3 * 64, 1)
    assert counts[0] == (3, 1, 3 * 64, 1)
    assert counts[1] == (4, 2, 1 + 3 * 64, 1)

    # the outcome is an overflow, so the rule refuses it within the skew rule
    within = model.Deskew(steady_lanes(frames_of(2), (0, 0, 0, 2)), 8, outcomes=(model.EVENT_ONLY,))
    try:
        list(within.rows())
        raise AssertionError("an overflow within the skew rule was taken")
    except ValueError:
        pass


# the event of a lock attempt comes before the search that its overflow
# starts, so a window that the event opens is cut, with or without rows of
# the attempt in it
def test_search_after_attempt_event_cuts_its_window():
    registers = slot_registers(frame_lines=2, lead=1, lines=1)
    lanes = steady_lanes(frames_of(3, frame_lines=2))
    for outcome in (model.EVENT_ONLY, 3):
        core = model.run_model(lanes, zero_template(), registers, eb_depth=8, outcomes=(model.EVENT_ONLY, outcome),
                               lag=5.0)
        assert core.strobes[0][1] == 64 and core.windows[0]["rows"] == (0 if outcome == model.EVENT_ONLY else 3)
        assert core.windows[0]["cut"] and core.cut_count == 1
        assert [packet[0] >> 20 & 0xFF for packet in core.packets] == [window["burst"] for window in core.windows[1:]]


# a frame marker on the first attempt: every outcome that raises its event
# gives the same results, and one that loses it gives no strobe and packet
def test_frame_first_outcomes():
    registers = slot_registers(frame_lines=3, lead=1, lines=2, hop=True)
    sample = lambda lane, row, channel: (row * 37 + lane * 101) % 4096
    lanes = steady_lanes(frames_of(1, frame_lines=3) + [(64, True), (64, False)], sample=sample)
    packets, strobes, _ = model.check_frame_first(lanes, zero_template(), registers, 8, 1)
    assert len(packets) == 1 and len(strobes) == 1
    missed = model.run_model(lanes, zero_template(), registers, eb_depth=8, outcomes=(0,),
                             lag=model.certain_overflow_ns(8) / model.LANE_PERIOD_NS)
    assert missed.packets == [] and missed.strobes == [] and missed.frame_count == 1
    try:
        model.check_outcomes(lanes, zero_template(), registers, 8, 1)
        raise AssertionError("outcomes that lose the first frame event were taken as equal")
    except ValueError:
        pass
    longer = steady_lanes(frames_of(3, frame_lines=3) + [(64, True), (64, False)], sample=sample)
    try:
        model.check_frame_first(longer, zero_template(), registers, 8, 1)
        raise AssertionError("a stream long enough for the strobes of a late loop start was taken")
    except ValueError:
        pass


def test_alignment_error_restarts_search():
    lanes = steady_lanes(frames_of(2))
    del lanes[2][100]
    deskew = model.Deskew(lanes)
    rows = list(deskew.rows())
    assert deskew.alignment_errors == 1 and deskew.overflows == 0 and deskew.search_count == 1
    assert None not in rows and len(rows) == 127 + 12 * 64 - 128
    assert deskew.locks == [(0, 0, 0, 0), (128, 128, 127, 128)]


# slot timer and windows
def strobe_lines(core, line_words=64):
    return [row // line_words for _, row in core.strobes]


def test_loop_holds_exact_frame():
    core = model.run_model(steady_lanes(frames_of(8, line_words=16)), zero_template(), slot_registers(lines=0))
    assert strobe_lines(core, 16) == [6 * f + 4 for f in range(8)]
    assert core.period == 6 * 256


def test_loop_locks_on_steady_frame():
    for initial in (4, 5, 7, 9, 256):
        registers = slot_registers(frame_lines=initial, lines=0)
        core = model.run_model(steady_lanes(frames_of(100, line_words=16)), zero_template(), registers)
        late = [line for line in strobe_lines(core, 16) if line >= 6 * 80]
        assert len(late) == 20, "loop from %d lines does not strobe once a frame" % initial
        offsets = {line % 6 for line in late}
        assert len(offsets) == 1 and offsets.pop() in (3, 4), "loop from %d lines does not settle" % initial
        assert 6 * 256 - 3 <= core.period <= 6 * 256
        assert -16 < core.prediction - 256 * (6 * 100 + 1) <= 0


def test_loop_arithmetic_first_frames():
    core = model.Core(model.Config({model.ADDRESS_CTRL: 2, model.ADDRESS_FRAME: 7, model.ADDRESS_SLOT: 2}), zero_template())
    for _ in range(3):
        core.line_event(False)
    core.line_event(True)
    assert core.prediction == 256 * 4 + 7 * 256
    for _ in range(5):
        core.line_event(False)
    core.line_event(True)
    error = 256 * 10 - 11 * 256
    assert core.period == 7 * 256 + (error >> 4) == 1776
    assert core.prediction == 11 * 256 + (error >> 2) + 1776


def test_window_spans_slot_lines_and_counts_bursts():
    core = model.run_model(steady_lanes(frames_of(4, line_words=16) + [(16, True)]), zero_template(),
                           slot_registers(lines=2), trace=True)
    assert [window["first_row"] for window in core.windows] == [16 * (6 * f + 4) for f in range(4)]
    assert all(window["rows"] == 32 for window in core.windows)
    assert [window["burst"] for window in core.windows] == [0, 1, 2, 3]
    assert [packet[0] >> 20 & 0xFF for packet in core.packets] == [0, 1, 2, 3]


def test_strobe_inside_window_does_not_extend():
    core = model.run_model(steady_lanes(frames_of(3, line_words=16) + [(16, False)] * 7), zero_template(),
                           slot_registers(lines=8))
    assert strobe_lines(core, 16) == [4, 10, 16]
    assert [(window["first_row"] // 16, (window["last_row"] + 1) // 16) for window in core.windows] == [(4, 12), (16, 24)]


def test_strobe_on_closing_line_opens_nothing():
    core = model.run_model(steady_lanes(frames_of(3, line_words=16) + [(16, False)] * 5), zero_template(),
                           slot_registers(lines=6))
    assert strobe_lines(core, 16) == [4, 10, 16]
    assert [window["first_row"] // 16 for window in core.windows] == [4, 16]


def test_zero_slot_lines_opens_no_window():
    core = model.run_model(steady_lanes(frames_of(3, line_words=16)), zero_template(), slot_registers(lines=0))
    assert len(core.strobes) == 3 and core.windows == [] and core.packets == []


def test_slot_disabled_sends_nothing():
    registers = slot_registers()[:-1] + [(model.ADDRESS_CTRL, 0)]
    core = model.run_model(steady_lanes(frames_of(3, line_words=16)), zero_template(), registers)
    assert core.strobes == [] and core.period == 6 * 256 and core.frame_count == 3


# correlator and packets
def test_correlator_saturates_and_restarts_per_window():
    registers = slot_registers(lines=2, freq=[0] * 8)
    lanes = steady_lanes(frames_of(3) + [(64, True)], sample=lambda lane, row, channel: 4095 if lane == 1 else 0)
    template = zero_template()
    template[2] = [16 * 4095] * model.TEMPLATE_WORDS
    core = model.run_model(lanes, template, registers)
    assert len(core.packets) == 3
    for packet in core.packets:
        assert packet[1 + 16] == 32767 + ((8 * ((4095 * 13) >> 8)) >> 1)
        assert packet[1 + 32] == 32768 + ((8 * ((-4095 * 13) >> 8) * -1) >> 1)
        assert packet[1] == 0 and packet[1 + 48] == 0
    assert core.packets[0][1:] == core.packets[2][1:]


def test_packet_layout():
    registers = slot_registers(lines=1, hop=False, hop_fixed=6)
    lanes = steady_lanes(frames_of(3) + [(64, True)], sample=lambda lane, row, channel: 100 * lane + channel)
    core = model.run_model(lanes, zero_template(), registers)
    assert [len(packet) for packet in core.packets] == [model.PACKET_WORDS] * 3
    for burst, packet in enumerate(core.packets):
        header = packet[0]
        assert header >> 28 == 0xA and header & 0x7FF == 0
        assert (header >> 20) & 0xFF == burst and (header >> 17) & 7 == 6
        assert (header >> 14) & 7 == (2 * burst) % 8 and (header >> 11) & 7 == (2 * burst + 1) % 8
        assert all(0 <= word <= 49152 for word in packet[1:65])
        assert packet[65] < 1 << 22 and packet[66] < 1 << 22
    assert core.result_words() == [word for packet in core.packets for word in packet]


def listed_sine(p):
    index = p & 31
    value = LISTED_TABLE[index if (p >> 5) & 1 == 0 else 31 - index]
    return value if p < 64 else -value


def test_nco_phase_follows_window_row():
    freq = [(1 << 17) + 5, 3 << 17, 5 << 17] + [0] * 5
    registers = slot_registers(lines=1, freq=freq)
    lanes = steady_lanes(frames_of(2), sample=lambda lane, row, channel: 200 + 10 * lane + channel)
    core = model.run_model(lanes, zero_template(), registers)
    packet = core.packets[0]
    for lane in range(model.LANES):
        for channel in range(16):
            i = q = 0
            for k in range(channel, 64, 16):
                p = ((k * freq[0]) % (1 << 24)) >> 17
                x = 200 + 10 * lane + channel
                i += (x * listed_sine((p + 32) % 128)) >> 8
                q += (x * listed_sine(p)) >> 8
            assert packet[1 + 16 * lane + channel] == max(abs(i), abs(q)) + (min(abs(i), abs(q)) >> 1)


def test_magnitude():
    assert model.magnitude(-32768, -32768) == 49152
    assert model.magnitude(3, -10) == 11
    assert model.magnitude(0, 0) == 0


# windows cut by a deskew search (design review row DR-15)
def cut_stream(lost_row=None):
    sample = lambda lane, row, channel: 500 + 40 * channel + 100 * lane
    lanes = steady_lanes(frames_of(4) + [(64, True)], sample=sample)
    if lost_row is not None:
        del lanes[2][lost_row]
    return model.run_model(lanes, zero_template(), slot_registers(lines=2))


def test_search_inside_window_drops_its_packet():
    whole = cut_stream()
    assert [window["first_row"] for window in whole.windows] == [256, 640, 1024, 1408]
    assert [packet[0] >> 20 & 0xFF for packet in whole.packets] == [0, 1, 2, 3] and whole.cut_count == 0

    # a word lost in the first window line shows at the second line's marker,
    # and one lost in the last line at the closing marker, before its event
    for lost_row in (640 + 20, 704 + 20):
        core = cut_stream(lost_row)
        assert core.deskew.alignment_errors == 1 and core.deskew.search_count == 1
        assert [window["cut"] for window in core.windows] == [False, True, False, False]
        assert [packet[0] >> 20 & 0xFF for packet in core.packets] == [0, 2, 3]
        assert core.packets == [whole.packets[0], whole.packets[2], whole.packets[3]]
        assert core.cut_count == 1 and core.window_count == 4
        assert core.result_status() == (1 << 27) | (4 << 16)
        assert core.strobes == whole.strobes


def test_search_after_window_close_keeps_its_packet():
    whole = cut_stream()
    core = cut_stream(768 + 20)
    assert core.deskew.alignment_errors == 1 and core.cut_count == 0
    assert core.packets == whole.packets and core.result_status() == 4 << 16


def test_cut_window_keeps_bank_and_records():
    core = model.Core(model.Config({model.ADDRESS_CTRL: 6}), zero_template())
    core.records = [9, 5, 7, 5, 5, 8, 9, 9]
    for _ in range(33):
        core.strobe(False)
        core.window["cut"] = True
        core.close_window()
    assert core.packets == [] and core.pending_records == [] and core.bank == 0
    assert core.cut_count == 1 and core.window_count == 33 and len(core.windows) == 33
    assert core.result_status() >> 27 == 1


# a window cut at certain overflow gives the same results for every
# lock-first outcome; an outcome that loses a line event is not one of them
def test_lock_first_outcomes_at_certain_overflow():
    registers = slot_registers(frame_lines=2, lead=1, lines=2, hop=True)
    sample = lambda lane, row, channel: (row * 37 + lane * 101) % 4096
    lanes = steady_lanes([(64, False)] + frames_of(4, frame_lines=2), sample=sample)
    packets, strobes, _ = model.check_lock_first(lanes, zero_template(), registers, 8, 4)
    assert [packet[0] >> 20 & 0xFF for packet in packets] == [1] and len(strobes) == 4
    assert all(0 not in outcomes for _, outcomes in model.lock_first_patterns(8, 4))
    lost = model.run_model(lanes, zero_template(), registers, eb_depth=8, outcomes=(1, 0, 1, 1),
                           lag=model.certain_overflow_ns(8) / model.LANE_PERIOD_NS)
    assert lost.strobes != strobes


# hop control
def test_hop_choice_takes_lowest_record_and_index():
    core = model.Core(model.Config({model.ADDRESS_CTRL: 6}), zero_template())
    core.records = [9, 5, 7, 5, 5, 8, 9, 9]
    core.strobe(False)
    assert core.hop_sel == 1 and core.strobes == [(1, 0)]


def test_hop_decision_waits_for_next_strobe():
    freq = [0x40000 * (i + 1) for i in range(8)]
    registers = slot_registers(lines=1, hop=True, freq=freq)
    lanes = steady_lanes(frames_of(5) + [(64, True)], sample=lambda lane, row, channel: 2000 + (row % 7) * 40)
    core = model.run_model(lanes, zero_template(), registers)
    hops = [hop for hop, _ in core.strobes]
    assert hops[0] == 0
    first = core.packets[0]
    records = [model.RECORD_RESET] * 8
    records[0], records[1] = first[65], first[66]
    assert hops[1] == min(range(8), key=lambda entry: (records[entry], entry))
    assert [(packet[0] >> 17) & 7 for packet in core.packets] == hops[:len(core.packets)]


def test_hop_fixed_while_disabled():
    registers = slot_registers(lines=1, hop=False, hop_fixed=3)
    core = model.run_model(steady_lanes(frames_of(4) + [(64, True)]), zero_template(), registers)
    assert [hop for hop, _ in core.strobes] == [3] * 4


# registers
def test_register_reset_values_and_masks():
    registers = model.Registers()
    assert registers.read(model.ADDRESS_ID) == 0x50445231
    assert registers.read(model.ADDRESS_LEARN) == 4 and registers.read(model.ADDRESS_FRAME) == 0x100
    assert registers.read(model.ADDRESS_SLOT) == 0x0102 and registers.read(model.ADDRESS_LOOP) == 0x42
    registers.write(model.ADDRESS_LOOP, 0xFFFFFFFF)
    registers.write(model.ADDRESS_HOP_FREQ + 28, 0xFFFFFFFF)
    assert registers.read(model.ADDRESS_LOOP) == 0x77 and registers.read(model.ADDRESS_HOP_FREQ + 28) == 0xFFFFFF
    registers.write(model.ADDRESS_ID, 0)
    assert registers.read(model.ADDRESS_ID) == 0x50445231
    assert registers.read(0x07C) == 0


def test_leak_shift_clamp():
    registers = model.Registers()
    expected = {0: 1, 1: 1, 4: 4, 8: 8, 9: 8, 15: 8}
    for value, effective in expected.items():
        registers.write(model.ADDRESS_LEARN, value)
        assert registers.read(model.ADDRESS_LEARN) == value
        assert registers.effective().leak_shift == effective


def test_window_address_increments_within_lane():
    registers = model.Registers()
    registers.write(model.ADDRESS_WIN_ADDR, (2 << 9) | 511)
    registers.write(model.ADDRESS_WIN_DATA, 0x1234)
    assert registers.template[2][511] == 0x1234
    assert registers.read(model.ADDRESS_WIN_ADDR) == 2 << 9
    registers.write(model.ADDRESS_WIN_ADDR, (2 << 9) | 511)
    assert registers.read(model.ADDRESS_WIN_DATA) == 0x1234
    assert registers.read(model.ADDRESS_WIN_ADDR) == 2 << 9


def test_events_clear_on_write_one():
    registers = model.Registers()
    registers.events = 0x1FF
    registers.write(model.ADDRESS_EVENTS, 0x011)
    assert registers.read(model.ADDRESS_EVENTS) == 0x1EE


# case files
def test_cases_match_model():
    missing = [name for name in CASE_NAMES if not os.path.isdir(os.path.join(CASES, name))]
    assert not missing, "case folders missing: %s" % " ".join(missing)
    for name in CASE_NAMES:
        _, problems, _ = model.check_case(os.path.join(CASES, name))
        assert not problems, "%s: %s" % (name, "; ".join(problems))


def main():
    tests = [(name, item) for name, item in sorted(globals().items(), key=lambda entry: entry[0])
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS " + name)
        except Exception:
            failed += 1
            print("FAIL " + name)
            traceback.print_exc(limit=2)
    print("%d of %d checks failed" % (failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
