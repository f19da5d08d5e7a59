# ============================================================================
# test_trb_model.py  Unit tests of the trace unit reference model
# ============================================================================

import pathlib
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import make_cases  # noqa: E402
import trb_model as model  # noqa: E402

TOP = model.TOP_TARGET


def frame_of(groups):
    frame = 0
    for g, value in enumerate(groups):
        frame |= value << (16 * g)
    return frame


def unique_frames(count, first=0x1000):
    return [frame_of([first + 8 * n + g for g in range(8)]) for n in range(count)]


def trigger_writes(channel=0, value=0xABCD, post=0, pre=0, length=0, enable=None):
    """Comparator 0 of one channel on bits 15:0, state 0 plain with FIRE."""
    return [
        (channel, model.COMPARE_VALUE, value),
        (channel, model.COMPARE_MASK, 0xFFFF),
        (channel, model.WINDOW, pre | length << 16),
        (TOP, model.STATE_MATCH, 1 << (channel * model.COMPARATORS)),
        (TOP, model.STATE_CONTROL, model.state_control_word(fire=1)),
        (TOP, model.POST_COUNT, post),
        (TOP, model.CONTROL, 1 << channel if enable is None else enable),
    ]


# ============================================================================
# Comparators
# ============================================================================

class CompareTest(unittest.TestCase):

    def test_lower_and_upper_half(self):
        frame = (0x1111222233334444 << 64) | 0x5555666677778888
        self.assertTrue(model.compare(frame, 0x5555666677778888, model.WORD_MASK, 0))
        self.assertFalse(model.compare(frame, 0x5555666677778888, model.WORD_MASK, 1))
        self.assertTrue(model.compare(frame, 0x1111222233334444, model.WORD_MASK, 1))

    def test_mask_ignores_bits(self):
        frame = 0x00000000DEADBEEF
        self.assertTrue(model.compare(frame, 0xFFFF0000DEAD0000, 0xFFFF0000, 0))
        self.assertFalse(model.compare(frame, 0xDEAD0000, 0xFFFFFFFF, 0))
        self.assertTrue(model.compare(frame, 0x1234, 0, 0))

    def test_match_bits(self):
        channel = model.ChannelRegisters(4)
        channel.values = [0x1, 0x2, 0x1, 0x0]
        channel.masks = [0xF, 0xF, 0xF, 0xF]
        channel.half_select = 0b0100
        frame = (0x2 << 64) | 0x1
        self.assertEqual(model.channel_matches(frame, channel, 4), 0b0001)
        frame = (0x1 << 64) | 0x0
        self.assertEqual(model.channel_matches(frame, channel, 4), 0b1100)


# ============================================================================
# Trigger sequencer
# ============================================================================

class SequencerTest(unittest.TestCase):

    def steps(self, controls, selections, limits, match_list, counters=None):
        """Run the step function over a match list and return its trace."""
        controls = controls + [0] * (model.STATES - len(controls))
        selections = selections + [0] * (model.STATES - len(selections))
        limits = limits + [0] * (model.COUNTERS - len(limits))
        state = 0
        counters = counters or [0] * model.COUNTERS
        trace = []
        for matches in match_list:
            state, counters, fire = model.sequencer_step(state, counters, matches,
                                                         controls, selections, limits)
            trace.append((state, list(counters), fire))
        return trace

    def test_plain_advances_on_condition(self):
        controls = [model.state_control_word(next=1),
                    model.state_control_word(next=2, fire=1)]
        trace = self.steps(controls, [0b1000, 0b0001], [], [0, 0b0001, 0b1000, 0, 0b0001])
        self.assertEqual([step[0] for step in trace], [0, 0, 1, 1, 2])
        self.assertEqual([step[2] for step in trace], [False] * 4 + [True])

    def test_fire_only_from_a_state_with_fire(self):
        controls = [model.state_control_word(next=1)]
        trace = self.steps(controls, [1], [], [1])
        self.assertEqual(trace[0][:1] + trace[0][2:], (1, False))

    def test_any_over_empty_selection_never_true(self):
        controls = [model.state_control_word(next=1, fire=1, combine=0)]
        trace = self.steps(controls, [0], [], [0, (1 << 48) - 1, 0])
        self.assertTrue(all(step[0] == 0 and not step[2] for step in trace))

    def test_all_over_empty_selection_always_true(self):
        controls = [model.state_control_word(next=3, fire=1, combine=1)]
        trace = self.steps(controls, [0], [], [0])
        self.assertEqual((trace[0][0], trace[0][2]), (3, True))

    def test_all_needs_every_selected_match(self):
        selection = (1 << 5) | (1 << 40)
        controls = [model.state_control_word(next=1, combine=1)]
        trace = self.steps(controls, [selection], [], [1 << 5, 1 << 40, selection])
        self.assertEqual([step[0] for step in trace], [0, 0, 1])

    def test_events_limit_zero_and_one_advance_on_first_event(self):
        for limit in (0, 1):
            controls = [model.state_control_word(next=1, mode=model.EVENTS, fire=1)]
            trace = self.steps(controls, [1], [limit], [0, 0, 1])
            self.assertEqual([step[0] for step in trace], [0, 0, 1], f"L={limit}")
            self.assertEqual(trace[-1][1][0], 1)
            self.assertTrue(trace[-1][2])

    def test_events_small_limit_with_counter_above_it(self):
        controls = [model.state_control_word(next=1, mode=model.EVENTS)]
        for limit in (0, 1):
            trace = self.steps(controls, [1], [limit], [1], counters=[3, 0, 0, 0])
            self.assertEqual((trace[0][0], trace[0][1][0]), (1, 4), f"L={limit}")
        trace = self.steps(controls, [1], [2], [1, 1], counters=[3, 0, 0, 0])
        self.assertEqual([step[0] for step in trace], [0, 0])

    def test_events_limit_five(self):
        controls = [model.state_control_word(next=1, mode=model.EVENTS, counter=2, fire=1)]
        match_list = [1, 0, 1, 1, 0, 0, 1, 1, 1]
        trace = self.steps(controls, [1], [0, 0, 5], match_list)
        self.assertEqual([step[1][2] for step in trace], [1, 1, 2, 3, 3, 3, 4, 5, 5])
        self.assertEqual([step[0] for step in trace], [0] * 7 + [1, 1])
        self.assertEqual([step[2] for step in trace].index(True), 7)

    def test_counter_carries_into_next_state_without_clear(self):
        controls = [model.state_control_word(next=1, mode=model.EVENTS),
                    model.state_control_word(next=2, mode=model.EVENTS)]
        trace = self.steps(controls, [1, 1], [4], [1] * 4)
        self.assertEqual([step[0] for step in trace], [0, 0, 0, 1])
        trace = self.steps(controls, [1, 1], [2], [1] * 4)
        self.assertEqual([step[0] for step in trace], [0, 1, 1, 1])
        self.assertEqual(trace[-1][1][0], 4)

    def test_clear_on_entry(self):
        controls = [model.state_control_word(next=1, mode=model.EVENTS),
                    model.state_control_word(next=2, mode=model.EVENTS, clear=1)]
        trace = self.steps(controls, [1, 1], [2], [1] * 4)
        self.assertEqual([step[0] for step in trace], [0, 1, 1, 2])
        self.assertEqual([step[1][0] for step in trace], [1, 0, 1, 2])

    def test_clear_wins_over_increment(self):
        controls = [model.state_control_word(next=0, mode=model.EVENTS, clear=1)]
        trace = self.steps(controls, [1], [1], [1, 1, 1])
        self.assertEqual([step[1][0] for step in trace], [0, 0, 0])
        controls = [model.state_control_word(next=0, mode=model.EVENTS)]
        trace = self.steps(controls, [1], [1], [1, 1, 1])
        self.assertEqual([step[1][0] for step in trace], [1, 2, 3])

    def test_timeout_advances_on_condition(self):
        controls = [model.state_control_word(next=1, fail=2, mode=model.TIMEOUT, fire=1)]
        trace = self.steps(controls, [1], [3], [0, 0, 1])
        self.assertEqual(trace[-1][0], 1)
        self.assertTrue(trace[-1][2])
        self.assertEqual(trace[-1][1][0], 2)

    def test_timeout_fails_without_fire(self):
        controls = [model.state_control_word(next=1, fail=2, mode=model.TIMEOUT, fire=1)]
        trace = self.steps(controls, [1], [3], [0, 0, 0, 1])
        self.assertEqual([step[0] for step in trace], [0, 0, 2, 2])
        self.assertFalse(any(step[2] for step in trace))
        self.assertEqual(trace[2][1][0], 3)

    def test_timeout_fail_into_same_state_restarts(self):
        controls = [model.state_control_word(next=1, fail=0, mode=model.TIMEOUT, clear=1)]
        trace = self.steps(controls, [1], [2], [0] * 6)
        self.assertEqual([step[1][0] for step in trace], [1, 0, 1, 0, 1, 0])

    def test_timeout_limit_zero_never_fails(self):
        controls = [model.state_control_word(next=1, fail=2, mode=model.TIMEOUT)]
        trace = self.steps(controls, [1], [0], [0] * 10)
        self.assertTrue(all(step[0] == 0 for step in trace))

    def test_counter_stops_at_all_ones(self):
        controls = [model.state_control_word(next=1, mode=model.EVENTS)]
        trace = self.steps(controls, [1], [model.COUNTER_MAX],
                           [1], counters=[model.COUNTER_MAX - 1, 0, 0, 0])
        self.assertEqual((trace[0][0], trace[0][1][0]), (1, model.COUNTER_MAX))
        trace = self.steps(controls, [1], [5], [1, 1], counters=[model.COUNTER_MAX, 0, 0, 0])
        self.assertEqual([(step[0], step[1][0]) for step in trace],
                         [(0, model.COUNTER_MAX)] * 2)

    def test_mode_three_is_rejected(self):
        with self.assertRaises(ValueError):
            self.steps([model.state_control_word(mode=3)], [1], [], [1])


# ============================================================================
# Capture and trace window
# ============================================================================

class CaptureTest(unittest.TestCase):

    def test_post_count_zero_writes_five_frames_from_trigger(self):
        frames = [(cycle, cycle) for cycle in range(100)]
        written, trigger = model.capture(frames, 40, 0)
        self.assertEqual((len(written), trigger), (45, 40))
        written, trigger = model.capture(frames, 40, 10)
        self.assertEqual((len(written) - trigger), 15)

    def test_trigger_is_next_frame_when_stage_empty(self):
        frames = [(cycle, cycle) for cycle in range(0, 100, 3)]
        written, trigger = model.capture(frames, 40, 0)
        self.assertEqual(written[trigger], 42)
        self.assertEqual(written[-1], 42)

    def test_no_frame_after_fire(self):
        frames = [(cycle, cycle) for cycle in range(10)]
        written, trigger = model.capture(frames, 20, 0)
        self.assertEqual((len(written), trigger), (10, 10))


class WindowTest(unittest.TestCase):

    def test_rearm_trigger_on_tenth_frame(self):
        self.assertEqual(model.window(512, 1024, 9, 6), (-9, 15))

    def test_long_post_trigger_overwrites_pre_trigger(self):
        self.assertEqual(model.window(512, 1024, 600, 849), (-175, 687))

    def test_clipped_by_frames_written(self):
        self.assertEqual(model.window(10, 100, 50, 3), (-10, 13))

    def test_requested_window_fits(self):
        self.assertEqual(model.window(300, 600, 300, 300), (-300, 600))
        self.assertEqual(model.window(0, 1, 5, 5), (0, 1))

    def test_length_zero(self):
        self.assertEqual(model.window(0, 0, 100, 100)[1], 0)
        self.assertEqual(model.window(40, 0, 100, 100)[1], 0)

    def test_window_after_trigger_only(self):
        self.assertEqual(model.window(0, 20, 0, 6), (0, 6))

    def test_trigger_frame_overwritten(self):
        self.assertEqual(model.window(100, 1024, 500, 1029), (5, 919))

    def test_full_ring(self):
        self.assertEqual(model.window(1023, 1024, 2000, 1), (-1023, 1024))

    def test_capture_count_past_4096(self):
        self.assertEqual(model.window(24, 60, 4094, 5), (-24, 29))
        self.assertEqual(model.window(24, 60, 3697, 970), (-24, 60))
        self.assertEqual(model.window(24, 60, 70000, 5), (-24, 29))

    def test_length_above_ring_acts_as_ring(self):
        channel = model.ChannelRegisters()
        channel.window = 2047 << 16 | 5
        self.assertEqual((channel.pre, channel.length), (5, 1024))


# ============================================================================
# Compressor
# ============================================================================

class CompressTest(unittest.TestCase):

    def test_all_hits(self):
        frame = frame_of([0x100 + g for g in range(8)])
        self.assertEqual(model.frame_bits([frame] * 5), [136, 32, 32, 32, 32])

    def test_all_misses(self):
        frames = unique_frames(20)
        self.assertEqual(model.frame_bits(frames), [136] * 20)
        bits, words = model.compress(frames)
        self.assertEqual((bits, len(words)), (2720, 43))

    def test_bit_order(self):
        dictionaries, pointers = model.new_dictionaries()
        first = frame_of([0xA5C3, 0x0001] + [0] * 6)
        code, width = model.compress_frame(first, dictionaries, pointers)
        self.assertEqual(width, 136)
        self.assertEqual(code & 0x1FFFF, 0xA5C3 << 1)
        self.assertEqual((code >> 17) & 0x1FFFF, 0x0001 << 1)
        second = frame_of([0x1111, 0x0001] + [0] * 6)
        model.compress_frame(second, dictionaries, pointers)
        third = frame_of([0x1111, 0x0001] + [0] * 6)
        code, width = model.compress_frame(third, dictionaries, pointers)
        self.assertEqual(width, 32)
        self.assertEqual(code & 0xF, 0b0011)
        self.assertEqual((code >> 4) & 0xF, 0b0001)

    def test_round_robin_wrap(self):
        sequence = list(range(9)) + [0, 1, 2, 8, 7]
        frames = [frame_of([value] + [0xF000] * 7) for value in sequence]
        dictionaries, pointers = model.new_dictionaries()
        widths = []
        for frame in frames:
            widths.append(model.compress_frame(frame, dictionaries, pointers)[1])
            widths[-1] -= 4 * 7
        self.assertEqual(widths[0], 17 + 7 * 13)
        self.assertEqual(widths[1:9], [17] * 8)
        # 8 evicted 0 from entry 0, so each returning value evicts the next
        self.assertEqual(widths[9:], [17, 17, 17, 4, 4])
        self.assertEqual(dictionaries[0], [8, 0, 1, 2, 4, 5, 6, 7])
        self.assertEqual(pointers[0], 4)

    def test_padding_and_word_count(self):
        bits, words = model.compress(unique_frames(1))
        self.assertEqual((bits, len(words)), (136, 3))
        self.assertEqual(words[2] >> 8, 0)
        bits, words = model.compress([])
        self.assertEqual((bits, words), (0, []))

    def test_round_trip(self):
        frames = make_cases.compress_frames()
        _, words = model.compress(frames)
        self.assertEqual(model.decompress(words, len(frames)), frames)
        model.check_stream(frames, words)

    def test_check_detects_flipped_bit(self):
        frames = make_cases.compress_frames()[:50]
        _, words = model.compress(frames)
        for word_index, bit in ((0, 0), (3, 17), (len(words) // 2, 40), (len(words) - 1, 63)):
            corrupted = list(words)
            corrupted[word_index] ^= 1 << bit
            with self.assertRaises(model.StreamError, msg=f"word {word_index} bit {bit}"):
                model.check_stream(frames, corrupted)

    def test_check_detects_length_faults(self):
        frames = unique_frames(3)
        _, words = model.compress(frames)
        with self.assertRaises(model.StreamError):
            model.check_stream(frames, words[:-1])
        with self.assertRaises(model.StreamError):
            model.check_stream(frames, words + [0])
        with self.assertRaises(model.StreamError):
            model.check_stream(frames, words[:-1] + [words[-1] | 1 << 63])


# ============================================================================
# Host-out packets
# ============================================================================

class PacketTest(unittest.TestCase):

    def counts(self, words):
        return [len(packet.data) for packet in model.packetize(2, words, -3, 10)]

    def test_split(self):
        self.assertEqual(self.counts(list(range(128))), [128])
        self.assertEqual(self.counts(list(range(129))), [128, 1])
        self.assertEqual(self.counts(list(range(256))), [128, 128])
        self.assertEqual(self.counts(list(range(300))), [128, 128, 44])

    def test_flags_and_numbers(self):
        packets = model.packetize(3, list(range(300)), -300, 600)
        fields = [packet.fields for packet in packets]
        self.assertEqual([(f["first"], f["last"], f["number"]) for f in fields],
                         [(1, 0, 0), (0, 0, 1), (0, 1, 2)])
        self.assertTrue(all(f["channel"] == 3 and f["start"] == -300 and f["length"] == 600
                            for f in fields))

    def test_empty_window(self):
        packets = model.packetize(1, [], 0, 0)
        self.assertEqual(len(packets), 1)
        self.assertEqual(packets[0].data, [])
        self.assertEqual(packets[0].header, 0x11C0000000000000)

    def test_header_layout(self):
        header = model.trace_header(0, True, False, 128, 600, -300, 0)
        self.assertEqual(header, 0x1080800258ED4000)
        self.assertEqual(model.response_header(4, 0x1A), 0x200400000000001A)

    def test_parse_round_trip(self):
        packets = (model.packetize(0, list(range(200)), -5, 9)
                   + [model.Packet(model.response_header(4, 2), [7])]
                   + model.packetize(1, [], 0, 0))
        words = [word for packet in packets for word in packet.words]
        parsed = model.parse_host_out(words)
        self.assertEqual([packet.words for packet in parsed],
                         [packet.words for packet in packets])

    def test_parse_detects_bad_framing(self):
        words = [word for packet in model.packetize(0, list(range(200)), -5, 9)
                 for word in packet.words]
        short = list(words)
        short[0] -= 1 << 40
        with self.assertRaises(model.PacketError):
            model.parse_host_out(short)
        with self.assertRaises(model.PacketError):
            model.parse_host_out(words[:-1])
        renumbered = list(words)
        renumbered[129] += 1
        with self.assertRaises(model.PacketError):
            model.parse_host_out(renumbered)


# ============================================================================
# Registers and inbound packets
# ============================================================================

class RegisterTest(unittest.TestCase):

    def test_config_dropped_while_armed(self):
        registers = model.Registers()
        model.write_register(registers, model.IDLE, TOP, model.POST_COUNT, 7)
        model.write_register(registers, model.ARMED, TOP, model.POST_COUNT, 9)
        model.write_register(registers, model.READOUT, 1, model.WINDOW, 9)
        self.assertEqual(registers.post_count, 7)
        self.assertEqual(registers.channels[1].window, 0)
        self.assertEqual(registers.flags, model.CFG_IGNORED)

    def test_control_while_busy(self):
        registers = model.Registers()
        model.write_register(registers, model.IDLE, TOP, model.CONTROL, 0x5)
        arm, force = model.write_register(registers, model.FIRED, TOP, model.CONTROL, 0x10A)
        self.assertEqual((arm, force, registers.enable), (False, False, 0x5))
        self.assertEqual(registers.flags, model.ARM_IGNORED)
        arm, force = model.write_register(registers, model.DONE, TOP, model.CONTROL, 0x303)
        self.assertEqual((arm, force, registers.enable), (True, False, 0x3))

    def test_status_write_one_to_clear(self):
        registers = model.Registers()
        registers.flags = model.STATUS_FLAGS
        model.write_register(registers, model.ARMED, TOP, model.STATUS, model.ARM_IGNORED | 0xFF)
        self.assertEqual(registers.flags, model.CFG_IGNORED | model.BAD_OPCODE)

    def test_field_widths(self):
        registers = model.Registers()
        model.write_register(registers, model.IDLE, TOP, model.STATE_CONTROL + 3, model.WORD_MASK)
        model.write_register(registers, model.IDLE, TOP, model.STATE_MATCH, model.WORD_MASK)
        model.write_register(registers, model.IDLE, 0, model.WINDOW, model.WORD_MASK)
        model.write_register(registers, model.IDLE, 0, model.HALF_SELECT, model.WORD_MASK)
        model.write_register(registers, model.IDLE, 9, model.POST_COUNT, 5)
        self.assertEqual(registers.state_control[3], 0x1FFF)
        self.assertEqual(registers.state_match[0], (1 << (model.CHANNELS * model.COMPARATORS)) - 1)
        self.assertEqual(registers.channels[0].window, 0x07FF03FF)
        self.assertEqual(registers.channels[0].half_select, (1 << model.COMPARATORS) - 1)
        self.assertEqual(registers.post_count, 0)

    def test_decode_inbound(self):
        words = [model.write_header(4, 3), 12,
                 0x7700000000000000,
                 model.read_header(2, 0x41)]
        accesses, bad = model.decode_inbound(words)
        self.assertEqual(accesses, [(1, 4, 3, 12), (2, 2, 0x41, None)])
        self.assertEqual(bad, 1)


# ============================================================================
# Whole unit
# ============================================================================

class RunTest(unittest.TestCase):

    def test_compress_case(self):
        frames = make_cases.compress_frames()
        result = model.run(make_cases.compress_writes(), {0: frames})
        make_cases.check_compress_case(frames, result)
        channel = result.channels[0]
        self.assertEqual((channel.before, channel.after), (300, 300))
        self.assertEqual(channel.window, frames)
        self.assertEqual((len(channel.words), len(channel.packets)), (790, 7))
        model.check_stream(frames, channel.words)
        self.assertEqual(model.parse_host_out(result.host_out)[0].header, 0x1080800258ED4000)

    def test_case_check_fails_on_bad_case(self):
        frames = make_cases.compress_frames()
        frames[10] = frames[make_cases.TRIGGER_FRAME]
        result = model.run(make_cases.compress_writes(), {0: frames})
        with self.assertRaises(ValueError):
            make_cases.check_compress_case(frames, result)

    def test_case_files_are_current(self):
        cases = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
        with tempfile.TemporaryDirectory() as scratch:
            scratch = pathlib.Path(scratch)
            make_cases.main(["--cases", str(scratch), "--build", str(scratch)])
            for name in ("compress_frames.memh", "compress_words.memh"):
                self.assertEqual((cases / name).read_text(), (scratch / name).read_text(), name)

    def test_rearm_example_short_pre_trigger(self):
        frames = unique_frames(40)
        frames[9] = frame_of([0xABCD] + [0x2222] * 7)
        result = model.run(trigger_writes(pre=512, length=1024), {0: frames})
        channel = result.channels[0]
        self.assertEqual((channel.trigger, channel.after), (9, 5))
        self.assertEqual((channel.start, channel.length), (-9, 14))
        self.assertEqual(channel.window, frames[:14])

    def test_long_post_trigger_example(self):
        frames = unique_frames(1500)
        frames[600] = frame_of([0xABCD] + [0x3333] * 7)
        writes = trigger_writes(pre=512, length=1024, post=849 - model.FREEZE_FRAMES)
        result = model.run(writes, {0: frames})
        channel = result.channels[0]
        self.assertEqual((channel.before, channel.after), (600, 849))
        self.assertEqual((channel.start, channel.length), (-175, 687))
        self.assertEqual(channel.window, frames[425:1112])
        self.assertEqual(channel.write_pointer, 1449 % 1024)

    def test_window_length_zero(self):
        frames = unique_frames(20)
        frames[5] = frame_of([0xABCD] + [0] * 7)
        result = model.run(trigger_writes(pre=3, length=0), {0: frames})
        self.assertEqual(result.unit_state, model.DONE)
        self.assertEqual(len(result.packets), 1)
        self.assertEqual(result.packets[0].data, [])
        fields = result.packets[0].fields
        self.assertEqual((fields["first"], fields["last"], fields["count"], fields["length"]),
                         (1, 1, 0, 0))

    def test_no_channel_enabled(self):
        writes = [(TOP, model.STATE_CONTROL, model.state_control_word(fire=1, combine=1))]
        result = model.run(writes, {0: unique_frames(10)}, cycles=4)
        self.assertEqual((result.unit_state, result.fire_cycle), (model.DONE, 0))
        self.assertEqual(result.host_out, [])

    def test_never_fires(self):
        frames = unique_frames(30)
        result = model.run(trigger_writes(pre=10, length=20), {0: frames},
                           reads=[(TOP, model.STATUS), (0, model.CAPTURE_FRAMES)])
        self.assertEqual(result.unit_state, model.ARMED)
        self.assertEqual(result.packets, [])
        self.assertEqual([packet.data[0] for packet in result.responses], [model.ARMED, 30])

    def test_force_fire(self):
        frames = unique_frames(100)
        result = model.run(trigger_writes(pre=2, length=5), {0: frames}, force_fire=50)
        channel = result.channels[0]
        self.assertEqual((result.fire_cycle, channel.trigger), (50, 50))
        self.assertEqual(channel.window, frames[48:53])

    def test_force_fire_with_condition(self):
        frames = unique_frames(100)
        frames[50] = frame_of([0xABCD] + [0] * 7)
        result = model.run(trigger_writes(pre=2, length=5), {0: frames}, force_fire=50)
        self.assertEqual((result.fire_cycle, result.channels[0].trigger), (50, 50))
        self.assertEqual(len(result.packets), 1)

    def test_trigger_across_channels(self):
        # B on channel 1 within three cycles of A on channel 0
        a_selection = 1
        b_selection = 1 << model.COMPARATORS
        writes = [
            (0, model.COMPARE_VALUE, 0xAAAA), (0, model.COMPARE_MASK, 0xFFFF),
            (1, model.COMPARE_VALUE, 0xBBBB), (1, model.COMPARE_MASK, 0xFFFF),
            (0, model.WINDOW, 4 | 8 << 16), (1, model.WINDOW, 4 | 8 << 16),
            (TOP, model.STATE_MATCH + 0, a_selection),
            (TOP, model.STATE_MATCH + 1, b_selection),
            (TOP, model.STATE_CONTROL + 0, model.state_control_word(next=1)),
            (TOP, model.STATE_CONTROL + 1, model.state_control_word(
                next=2, fail=0, mode=model.TIMEOUT, counter=1, fire=1, clear=1)),
            (TOP, model.COUNTER_LIMIT + 1, 3),
            (TOP, model.CONTROL, 0b0011),
        ]
        # Channel 1 runs at two thirds of the core rate
        channel0 = unique_frames(200, 0x2000)
        channel1 = [(3 * n // 2, frame) for n, frame in enumerate(unique_frames(130, 0x6000))]
        channel0[20] = frame_of([0xAAAA] + [1] * 7)
        channel1[40] = (60, frame_of([0xBBBB] + [1] * 7))   # 40 cycles after A: times out
        channel0[100] = frame_of([0xAAAA] + [2] * 7)
        channel1[68] = (102, frame_of([0xBBBB] + [2] * 7))  # 2 cycles after A: fires
        result = model.run(writes, {0: channel0, 1: channel1},
                           reads=[(TOP, model.STATUS), (TOP, model.COUNTER_VALUE + 1)])
        self.assertEqual(result.fire_cycle, 102)
        self.assertEqual(result.sequencer_state, 2)
        self.assertEqual((result.channels[0].trigger, result.channels[1].trigger), (102, 68))
        self.assertEqual(result.channels[1].window[4], channel1[68][1])
        self.assertEqual([packet.fields["channel"] for packet in result.packets], [0, 1])
        self.assertEqual([packet.data[0] for packet in result.responses],
                         [model.DONE | 2 << 4, 1])

    def test_trigger_on_channel_without_frame_in_stage(self):
        channel0 = unique_frames(100, 0x2000)
        channel0[30] = frame_of([0xABCD] + [0] * 7)
        channel1 = [(cycle, frame) for cycle, frame in
                    zip(range(1, 200, 4), unique_frames(50, 0x6000))]
        writes = trigger_writes(pre=1, length=3, enable=0b0011) + [(1, model.WINDOW, 1 | 3 << 16)]
        result = model.run(writes, {0: channel0, 1: channel1})
        # Cycle 30 has no channel 1 frame, so its trigger is the one at cycle 33
        self.assertEqual(result.channels[1].trigger, 8)
        self.assertEqual(result.channels[1].after, 1)
        self.assertEqual((result.channels[1].start, result.channels[1].length), (-1, 2))

    def test_register_reads(self):
        frames = make_cases.compress_frames()
        reads = [(TOP, model.ID), (TOP, model.CONTROL), (TOP, model.STATUS),
                 (TOP, model.POST_COUNT), (0, model.CH_STATUS), (0, model.WINDOW),
                 (0, model.CAPTURE_FRAMES), (0, model.READOUT_FRAMES),
                 (0, model.COMPARE_VALUE), (1, model.CH_STATUS), (7, 0)]
        armed = [(TOP, model.POST_COUNT, 5), (TOP, model.CONTROL, 0x10F)]
        result = model.run(make_cases.compress_writes(), {0: frames}, reads=reads,
                           armed_writes=armed)
        self.assertEqual([packet.data[0] for packet in result.responses], [
            0x5452010000000000 | model.COMPARATORS << 32,
            0x1,
            model.DONE | model.CFG_IGNORED | model.ARM_IGNORED,
            1023,
            600 << 48 | 300 << 32 | 0xED4 << 16 | 600,
            300 | 600 << 16,
            600,
            600,
            0xFEEDFACECAFEF00D,
            0,
            0,
        ])
        self.assertEqual(result.responses[-1].header, 0x2007000000000000)
        self.assertEqual(model.parse_host_out(result.host_out)[-1].data, [0])


if __name__ == "__main__":
    unittest.main()
