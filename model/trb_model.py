#!/usr/bin/env python3
# ============================================================================
# trb_model.py  Reference model of the trace unit
# ============================================================================

import argparse
import dataclasses
import pathlib
import sys
import unittest

# ============================================================================
# Sizes
# ============================================================================

COMPARATORS        = 8
CHANNELS           = 4
STATES             = 8
COUNTERS           = 4
RING_FRAMES        = 1024
GROUPS             = 8
GROUP_BITS         = 16
DICTIONARY_ENTRIES = 8
PACKET_WORDS       = 128
COUNTER_MAX        = (1 << 32) - 1
WORD_MASK          = (1 << 64) - 1
TOP_TARGET         = 4
ID_CODE            = 0x5452
VERSION            = 1

# With POST_COUNT at 0 the trigger frame and the frames compared in the four
# cycles after it still reach the ring: the ring write enable register that
# takes the compare stage at edge 5 of the loop is the first one held off.
FREEZE_FRAMES = 5

# Unit states
IDLE    = 0
ARMED   = 1
FIRED   = 2
READOUT = 3
DONE    = 4

# Top register addresses
ID            = 0x00
CONTROL       = 0x01
STATUS        = 0x02
POST_COUNT    = 0x03
COUNTER_LIMIT = 0x08
COUNTER_VALUE = 0x0C
STATE_CONTROL = 0x10
STATE_MATCH   = 0x18

# Channel register addresses
CH_STATUS      = 0x00
WINDOW         = 0x01
HALF_SELECT    = 0x02
CAPTURE_FRAMES = 0x03
LOST_FRAMES    = 0x04
READOUT_CYCLES = 0x05
READOUT_FRAMES = 0x06
COMPARE_VALUE  = 0x40
COMPARE_MASK   = 0x60

# STATUS flags
CFG_IGNORED = 1 << 8
ARM_IGNORED = 1 << 9
BAD_OPCODE  = 1 << 10
STATUS_FLAGS = CFG_IGNORED | ARM_IGNORED | BAD_OPCODE

# Counter modes
PLAIN   = 0
EVENTS  = 1
TIMEOUT = 2

# Inbound opcodes and outbound packet types
OPCODE_WRITE  = 0x01
OPCODE_READ   = 0x02
PACKET_TRACE  = 0x1
PACKET_READ   = 0x2


class StreamError(Exception):
    pass


class PacketError(Exception):
    pass


# ============================================================================
# Registers
# ============================================================================

@dataclasses.dataclass
class ChannelRegisters:
    comparators: int = COMPARATORS
    window: int = 0
    half_select: int = 0
    values: list = dataclasses.field(default_factory=list)
    masks: list = dataclasses.field(default_factory=list)

    def __post_init__(self):
        self.values = self.values or [0] * self.comparators
        self.masks = self.masks or [0] * self.comparators

    @property
    def pre(self):
        return self.window & 0x3FF

    @property
    def length(self):
        return min((self.window >> 16) & 0x7FF, RING_FRAMES)


@dataclasses.dataclass
class Registers:
    comparators: int = COMPARATORS
    enable: int = 0
    flags: int = 0
    post_count: int = 0
    limits: list = dataclasses.field(default_factory=lambda: [0] * COUNTERS)
    state_control: list = dataclasses.field(default_factory=lambda: [0] * STATES)
    state_match: list = dataclasses.field(default_factory=lambda: [0] * STATES)
    channels: list = dataclasses.field(default_factory=list)

    def __post_init__(self):
        self.channels = self.channels or [ChannelRegisters(self.comparators)
                                          for _ in range(CHANNELS)]

    @property
    def matches(self):
        return CHANNELS * self.comparators


def write_register(registers, unit_state, target, address, data):
    """Apply one register write in the given unit state.

    Returns (arm, force_fire), the commands that the write carries out.
    """
    open_for_config = unit_state in (IDLE, DONE)
    data &= WORD_MASK
    comparators = registers.comparators

    # Top
    if target == TOP_TARGET:
        if address == CONTROL:
            arm = bool((data >> 8) & 1)
            force_fire = bool((data >> 9) & 1)
            if open_for_config:
                registers.enable = data & 0xF
            elif arm:
                registers.flags |= ARM_IGNORED
            return arm and open_for_config, force_fire and unit_state == ARMED
        if address == STATUS:
            registers.flags &= ~(data & STATUS_FLAGS)
            return False, False

        config = {POST_COUNT: ("post_count", None, 0x3FF)}
        for n in range(COUNTERS):
            config[COUNTER_LIMIT + n] = ("limits", n, COUNTER_MAX)
        for s in range(STATES):
            config[STATE_CONTROL + s] = ("state_control", s, 0x1FFF)
            config[STATE_MATCH + s] = ("state_match", s, (1 << registers.matches) - 1)
        if address not in config:
            return False, False
        if not open_for_config:
            registers.flags |= CFG_IGNORED
            return False, False
        name, index, mask = config[address]
        if index is None:
            setattr(registers, name, data & mask)
        else:
            getattr(registers, name)[index] = data & mask
        return False, False

    # Channels
    if 0 <= target < CHANNELS:
        channel = registers.channels[target]
        is_config = (address in (WINDOW, HALF_SELECT)
                     or COMPARE_VALUE <= address < COMPARE_VALUE + comparators
                     or COMPARE_MASK <= address < COMPARE_MASK + comparators)
        if not is_config:
            return False, False
        if not open_for_config:
            registers.flags |= CFG_IGNORED
            return False, False
        if address == WINDOW:
            channel.window = data & (0x3FF | (0x7FF << 16))
        elif address == HALF_SELECT:
            channel.half_select = data & ((1 << comparators) - 1)
        elif address < COMPARE_MASK:
            channel.values[address - COMPARE_VALUE] = data
        else:
            channel.masks[address - COMPARE_MASK] = data
        return False, False

    # Other targets drop writes
    return False, False


def decode_inbound(words):
    """Split host-in words into register accesses.

    Returns a list of (opcode, target, address, data) and the number of
    header words dropped for a bad opcode.
    """
    accesses = []
    bad_opcodes = 0
    position = 0
    while position < len(words):
        header = words[position]
        position += 1
        opcode = (header >> 56) & 0xFF
        target = (header >> 48) & 0xF
        address = header & 0xFF
        if opcode == OPCODE_WRITE:
            if position >= len(words):
                raise PacketError("write header without its data word")
            accesses.append((opcode, target, address, words[position]))
            position += 1
        elif opcode == OPCODE_READ:
            accesses.append((opcode, target, address, None))
        else:
            bad_opcodes += 1
    return accesses, bad_opcodes


def write_header(target, address):
    return (OPCODE_WRITE << 56) | ((target & 0xF) << 48) | (address & 0xFF)


def read_header(target, address):
    return (OPCODE_READ << 56) | ((target & 0xF) << 48) | (address & 0xFF)


# ============================================================================
# Comparators
# ============================================================================

def compare(frame, value, mask, upper):
    half = (frame >> 64) & WORD_MASK if upper else frame & WORD_MASK
    return (half & mask) == (value & mask)


def channel_matches(frame, channel, comparators=COMPARATORS):
    """Match vector of one channel for one frame, bit c for comparator c."""
    matches = 0
    for c in range(comparators):
        upper = (channel.half_select >> c) & 1
        if compare(frame, channel.values[c], channel.masks[c], upper):
            matches |= 1 << c
    return matches


# ============================================================================
# Trigger sequencer
# ============================================================================

@dataclasses.dataclass(frozen=True)
class StateControl:
    next: int
    fail: int
    counter: int
    mode: int
    combine: int
    fire: int
    clear: int

    @classmethod
    def from_word(cls, word):
        return cls(next=word & 7,
                   fail=(word >> 3) & 7,
                   counter=(word >> 6) & 3,
                   mode=(word >> 8) & 3,
                   combine=(word >> 10) & 1,
                   fire=(word >> 11) & 1,
                   clear=(word >> 12) & 1)


def state_control_word(next=0, fail=0, counter=0, mode=PLAIN, combine=0,
                       fire=0, clear=0):
    return ((next & 7)
            | (fail & 7) << 3
            | (counter & 3) << 6
            | (mode & 3) << 8
            | (combine & 1) << 10
            | (fire & 1) << 11
            | (clear & 1) << 12)


def condition(selection, matches, combine):
    if combine:
        return (matches & selection) == selection
    return (matches & selection) != 0


def sequencer_step(state, counters, matches, state_control, state_match, limits):
    """Evaluate one core cycle of the sequencer.

    Returns (state, counters, fire) after the cycle.
    """
    control = StateControl.from_word(state_control[state])
    counters = list(counters)
    true = condition(state_match[state], matches, control.combine)
    count = counters[control.counter]
    limit = limits[control.counter]
    advance = False
    fail = False

    if control.mode == PLAIN:
        advance = true
    elif control.mode == EVENTS:
        if true:
            counters[control.counter] = min(count + 1, COUNTER_MAX)
            advance = limit <= 1 or count + 1 == limit
    elif control.mode == TIMEOUT:
        if true:
            advance = True
        else:
            counters[control.counter] = min(count + 1, COUNTER_MAX)
            fail = count + 1 == limit
    else:
        raise ValueError(f"state {state}: counter mode 3 is not specified")

    if not advance and not fail:
        return state, counters, False

    # Entry into the new state
    new_state = control.next if advance else control.fail
    entered = StateControl.from_word(state_control[new_state])
    if entered.clear:
        counters[entered.counter] = 0
    return new_state, counters, advance and bool(control.fire)


def run_sequencer(registers, match_vectors, cycles, force_fire=None):
    """Run the sequencer from the arm for a number of cycles.

    match_vectors maps a cycle to its match vector. Returns (fire cycle or
    None, sequencer state, counters).
    """
    state = 0
    counters = [0] * COUNTERS
    for cycle in range(cycles):
        state, counters, fire = sequencer_step(state, counters,
                                               match_vectors.get(cycle, 0),
                                               registers.state_control,
                                               registers.state_match,
                                               registers.limits)
        if fire or cycle == force_fire:
            return cycle, state, counters
    return None, state, counters


# ============================================================================
# Capture and trace window
# ============================================================================

def normalise_frames(frames):
    """Return [(cycle, frame)] from a list of frames or of (cycle, frame) pairs."""
    frames = list(frames)
    if frames and not isinstance(frames[0], tuple):
        frames = list(enumerate(frames))
    previous = -1
    for cycle, frame in frames:
        if cycle <= previous:
            raise ValueError("frame cycles must rise strictly from 0")
        if not 0 <= frame < (1 << 128):
            raise ValueError("a frame has 128 bits")
        previous = cycle
    return frames


def capture(frames, fire_cycle, post_count):
    """Frames written to the ring and the index of the trigger frame.

    frames is [(cycle, frame)] in the cycles of the compare stage. Without
    a fire every frame is written and the trigger index is their count.
    """
    if fire_cycle is None:
        return [frame for _, frame in frames], len(frames)
    last_cycle = fire_cycle + FREEZE_FRAMES - 1 + post_count
    written = [(cycle, frame) for cycle, frame in frames if cycle <= last_cycle]
    trigger = len(written)
    for index, (cycle, _) in enumerate(written):
        if cycle >= fire_cycle:
            trigger = index
            break
    return [frame for _, frame in written], trigger


def window(pre, length, before, after):
    """Start offset and length of a trace window.

    before is A, the frames captured before the trigger frame, and after is
    P, the frames written from the trigger frame up to the freeze.
    """
    length = min(length, RING_FRAMES)
    if after <= RING_FRAMES:
        held_first = -min(before, RING_FRAMES - after)
    else:
        held_first = after - RING_FRAMES
    first = max(-pre, held_first)
    last = min(length - pre - 1, after - 1)
    return first, max(0, last - first + 1)


# ============================================================================
# Compressor
# ============================================================================

def new_dictionaries():
    return [[None] * DICTIONARY_ENTRIES for _ in range(GROUPS)], [0] * GROUPS


def compress_frame(frame, dictionaries, pointers):
    """Code one frame and update the dictionaries, returning (code, width)."""
    code = 0
    width = 0
    for g in range(GROUPS):
        value = (frame >> (GROUP_BITS * g)) & 0xFFFF
        entries = dictionaries[g]
        if value in entries:
            code |= (1 | entries.index(value) << 1) << width
            width += 4
        else:
            code |= (value << 1) << width
            width += 1 + GROUP_BITS
            entries[pointers[g]] = value
            pointers[g] = (pointers[g] + 1) % DICTIONARY_ENTRIES
    return code, width


def compress(frames):
    """Compressed bit stream of a window, as (bit count, data words)."""
    dictionaries, pointers = new_dictionaries()
    stream = 0
    bits = 0
    for frame in frames:
        code, width = compress_frame(frame, dictionaries, pointers)
        stream |= code << bits
        bits += width
    words = [(stream >> (64 * n)) & WORD_MASK for n in range((bits + 63) // 64)]
    return bits, words


def frame_bits(frames):
    """Coded width of each frame of a window."""
    dictionaries, pointers = new_dictionaries()
    return [compress_frame(frame, dictionaries, pointers)[1] for frame in frames]


def decompress(words, count):
    """Decode count frames from data words and check the padding."""
    stream = 0
    for n, word in enumerate(words):
        stream |= (word & WORD_MASK) << (64 * n)
    total = 64 * len(words)
    dictionaries, pointers = new_dictionaries()
    position = 0
    frames = []

    def take(width):
        nonlocal position
        if position + width > total:
            raise StreamError(f"stream ends inside frame {len(frames)}")
        field = (stream >> position) & ((1 << width) - 1)
        position += width
        return field

    for _ in range(count):
        frame = 0
        for g in range(GROUPS):
            if take(1):
                index = take(3)
                value = dictionaries[g][index]
                if value is None:
                    raise StreamError(f"frame {len(frames)} group {g}: "
                                      f"hit on empty entry {index}")
            else:
                value = take(GROUP_BITS)
                if value in dictionaries[g]:
                    raise StreamError(f"frame {len(frames)} group {g}: "
                                      f"literal {value:#06x} is in the dictionary")
                dictionaries[g][pointers[g]] = value
                pointers[g] = (pointers[g] + 1) % DICTIONARY_ENTRIES
            frame |= value << (GROUP_BITS * g)
        frames.append(frame)

    if (total - position) >= 64:
        raise StreamError(f"{total - position} bits follow the last frame")
    if stream >> position:
        raise StreamError("padding after the last frame is not zero")
    return frames


def check_stream(frames, words):
    """Raise StreamError unless words are the compressed stream of frames."""
    decoded = decompress(words, len(frames))
    for index, (expected, seen) in enumerate(zip(frames, decoded)):
        if expected != seen:
            raise StreamError(f"frame {index}: {seen:032x}, expected {expected:032x}")


# ============================================================================
# Host-out packets
# ============================================================================

@dataclasses.dataclass
class Packet:
    header: int
    data: list

    @property
    def words(self):
        return [self.header] + list(self.data)

    @property
    def fields(self):
        return decode_header(self.header)


def trace_header(channel, first, last, count, length, start, number):
    return ((PACKET_TRACE << 60)
            | (channel & 3) << 56
            | int(first) << 55
            | int(last) << 54
            | (count & 0xFF) << 40
            | (length & 0x7FF) << 24
            | (start & 0xFFF) << 12
            | (number & 0xFFF))


def response_header(target, address):
    return (PACKET_READ << 60) | (target & 0xF) << 48 | (address & 0xFF)


def decode_header(word):
    kind = (word >> 60) & 0xF
    if kind == PACKET_TRACE:
        start = (word >> 12) & 0xFFF
        return {"kind": "trace",
                "channel": (word >> 56) & 3,
                "first": (word >> 55) & 1,
                "last": (word >> 54) & 1,
                "count": (word >> 40) & 0xFF,
                "length": (word >> 24) & 0x7FF,
                "start": start - 0x1000 if start & 0x800 else start,
                "number": word & 0xFFF}
    if kind == PACKET_READ:
        return {"kind": "read",
                "target": (word >> 48) & 0xF,
                "address": word & 0xFF}
    raise PacketError(f"header {word:016x} has packet type {kind:#x}")


def packetize(channel, words, start, length):
    """Trace packets of one channel's window."""
    chunks = [words[n:n + PACKET_WORDS] for n in range(0, len(words), PACKET_WORDS)]
    chunks = chunks or [[]]
    packets = []
    for number, chunk in enumerate(chunks):
        header = trace_header(channel,
                              first=number == 0,
                              last=number == len(chunks) - 1,
                              count=len(chunk),
                              length=length,
                              start=start,
                              number=number)
        packets.append(Packet(header, list(chunk)))
    return packets


def parse_host_out(words):
    """Split a host-out word stream into packets and check their framing."""
    packets = []
    position = 0
    expected = {}
    while position < len(words):
        header = words[position]
        fields = decode_header(header)
        if fields["kind"] == "read":
            count = 1
            if header & ~((0xF << 60) | (0xF << 48) | 0xFF) & WORD_MASK:
                raise PacketError(f"response header {header:016x} has reserved bits set")
        else:
            count = fields["count"]
            if count > PACKET_WORDS:
                raise PacketError(f"trace packet of {count} words")
            channel = fields["channel"]
            number = expected.get(channel, 0)
            if fields["number"] != number or fields["first"] != (number == 0):
                raise PacketError(f"channel {channel}: packet {fields['number']} "
                                  f"where {number} was due")
            if not fields["last"] and count != PACKET_WORDS:
                raise PacketError(f"channel {channel}: short packet before the last")
            expected[channel] = 0 if fields["last"] else number + 1
        if position + 1 + count > len(words):
            raise PacketError("stream ends inside a packet")
        packets.append(Packet(header, list(words[position + 1:position + 1 + count])))
        position += 1 + count
    for channel, number in expected.items():
        if number:
            raise PacketError(f"channel {channel}: window ends without its last packet")
    return packets


# ============================================================================
# Trace unit
# ============================================================================

@dataclasses.dataclass
class ChannelResult:
    channel: int
    enabled: bool
    written: list
    trigger: int
    before: int
    after: int
    start: int
    length: int
    window: list
    bits: int
    words: list
    packets: list
    lost: int
    read_out: bool

    @property
    def trigger_address(self):
        return self.trigger % RING_FRAMES

    @property
    def write_pointer(self):
        return len(self.written) % RING_FRAMES

    @property
    def status(self):
        if not self.read_out:
            return self.write_pointer << 48
        return (self.length
                | (self.start & 0xFFF) << 16
                | self.trigger_address << 32
                | self.write_pointer << 48)


@dataclasses.dataclass
class UnitResult:
    unit_state: int
    sequencer_state: int
    fire_cycle: object
    counters: list
    channels: list
    packets: list
    responses: list
    registers: Registers

    @property
    def status(self):
        return self.unit_state | self.sequencer_state << 4 | self.registers.flags

    @property
    def host_out(self):
        return [word for packet in self.packets + self.responses for word in packet.words]


def read_register(result, target, address):
    registers = result.registers
    comparators = registers.comparators

    # Top
    if target == TOP_TARGET:
        if address == ID:
            return ID_CODE << 48 | VERSION << 40 | comparators << 32
        if address == CONTROL:
            return registers.enable
        if address == STATUS:
            return result.status
        if address == POST_COUNT:
            return registers.post_count
        if COUNTER_LIMIT <= address < COUNTER_LIMIT + COUNTERS:
            return registers.limits[address - COUNTER_LIMIT]
        if COUNTER_VALUE <= address < COUNTER_VALUE + COUNTERS:
            return result.counters[address - COUNTER_VALUE]
        if STATE_CONTROL <= address < STATE_CONTROL + STATES:
            return registers.state_control[address - STATE_CONTROL]
        if STATE_MATCH <= address < STATE_MATCH + STATES:
            return registers.state_match[address - STATE_MATCH]
        return 0

    # Channels
    if 0 <= target < CHANNELS:
        channel = registers.channels[target]
        captured = result.channels[target]
        readout = captured.length if captured.read_out and captured.enabled else 0
        if address == CH_STATUS:
            return captured.status
        if address == WINDOW:
            return channel.window
        if address == HALF_SELECT:
            return channel.half_select
        if address == CAPTURE_FRAMES:
            return len(captured.written) & COUNTER_MAX
        if address == LOST_FRAMES:
            return min(captured.lost, 0xFFFF)
        if address in (READOUT_CYCLES, READOUT_FRAMES):
            return readout
        if COMPARE_VALUE <= address < COMPARE_VALUE + comparators:
            return channel.values[address - COMPARE_VALUE]
        if COMPARE_MASK <= address < COMPARE_MASK + comparators:
            return channel.masks[address - COMPARE_MASK]
        return 0

    return 0


def run(writes, frames, reads=(), force_fire=None, cycles=None,
        armed_writes=(), lost=None, comparators=COMPARATORS):
    """Model one capture from the arm to the end of its readout.

    writes are (target, address, data) register writes made in IDLE, and the
    arm follows them. armed_writes arrive while the unit is ARMED. frames
    maps a channel to its frames, each either a value (one per cycle from
    cycle 0) or a (cycle, value) pair, where the cycle is the core cycle,
    counted from the first after the arm, in which the frame is in the
    compare stage. The sequencer is evaluated for cycles cycles, by default
    up to the last frame or the forced fire. reads are (target, address)
    pairs, answered after the readout.
    """
    registers = Registers(comparators)
    for target, address, data in writes:
        write_register(registers, IDLE, target, address, data)
    for target, address, data in armed_writes:
        write_register(registers, ARMED, target, address, data)

    # Frames of enabled channels
    streams = []
    for k in range(CHANNELS):
        stream = normalise_frames(frames.get(k, ()))
        streams.append(stream if (registers.enable >> k) & 1 else [])

    # Match vectors
    match_vectors = {}
    for k, stream in enumerate(streams):
        for cycle, frame in stream:
            matches = channel_matches(frame, registers.channels[k], comparators)
            match_vectors[cycle] = match_vectors.get(cycle, 0) | matches << (k * comparators)

    # Sequencer
    if cycles is None:
        last_frames = [stream[-1][0] for stream in streams if stream]
        cycles = max(last_frames + [-1 if force_fire is None else force_fire]) + 1
    fire_cycle, state, counters = run_sequencer(registers, match_vectors, cycles, force_fire)
    fired = fire_cycle is not None

    # Capture, window, compression and packets
    channels = []
    packets = []
    for k, stream in enumerate(streams):
        written, trigger = capture(stream, fire_cycle, registers.post_count)
        enabled = bool((registers.enable >> k) & 1)
        before = trigger
        after = len(written) - trigger
        start, length = window(registers.channels[k].pre,
                               registers.channels[k].length,
                               before, after) if fired else (0, 0)
        frames_out = written[trigger + start:trigger + start + length] if fired else []
        bits, words = compress(frames_out)
        channel_packets = packetize(k, words, start, length) if fired and enabled else []
        packets.extend(channel_packets)
        channels.append(ChannelResult(channel=k, enabled=enabled, written=written,
                                      trigger=trigger, before=before, after=after,
                                      start=start, length=length, window=frames_out,
                                      bits=bits, words=words, packets=channel_packets,
                                      lost=(lost or {}).get(k, 0), read_out=fired))

    result = UnitResult(unit_state=DONE if fired else ARMED,
                        sequencer_state=state,
                        fire_cycle=fire_cycle,
                        counters=counters,
                        channels=channels,
                        packets=packets,
                        responses=[],
                        registers=registers)

    # Register reads after the readout
    for target, address in reads:
        data = read_register(result, target, address)
        result.responses.append(Packet(response_header(target, address), [data]))
    return result


# ============================================================================
# Command line
# ============================================================================

def main(arguments=None):
    parser = argparse.ArgumentParser(description="Trace unit reference model")
    parser.add_argument("--selftest", action="store_true",
                        help="run the unit tests of the model")
    options = parser.parse_args(arguments)
    if options.selftest:
        here = pathlib.Path(__file__).resolve().parent
        sys.path.insert(0, str(here))
        suite = unittest.defaultTestLoader.discover(str(here), pattern="test_trb_model.py")
        outcome = unittest.TextTestRunner(verbosity=1).run(suite)
        return 0 if outcome.wasSuccessful() and outcome.testsRun else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
