#!/usr/bin/env python3
# Orache-LAC reference model

import argparse
import bisect
import heapq
import sys
from dataclasses import dataclass, field

NUM_TUNNELS = 32
PIPES = 4
SETS = 256
WAYS = 4

INGRESS_BEAT_BYTES = 32
EGRESS_BEAT_BYTES = 64
MIN_FRAME_BYTES = 60
MAX_FRAME_BYTES = 9216
EGRESS_OFFSET = 17
CONFIG_DEADLINE = 24
RESET_MIN_CYCLES = 260
RESET_LEAD_CYCLES = 3
FIRST_BEAT_AFTER_RESET = 2
UNCHECKED_RESET_CYCLES = 3
TRACE_STEP = 64

TPIDS = (0x8100, 0x88A8)
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_SESSION = 0x8864
ETHERTYPE_DISCOVERY = 0x8863
ETHERTYPE_CONFIG = 0x88B5
UDP_SOURCE_PORT = 1701
L2TP_FLAGS = 0x4802

OP_TEMPLATE = 0x01
OP_COUNTER = 0x02
OP_SESSION = 0x03

KEY_MASK = (1 << 88) - 1


class ModelError(Exception):
    pass


# CRC-8 table, polynomial 0x07
def _crc8_table():
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
        table.append(crc)
    return table


CRC8_TABLE = _crc8_table()


def crc8(data):
    crc = 0
    for byte in data:
        crc = CRC8_TABLE[crc ^ byte]
    return crc


def key_set(key):
    return crc8(key.to_bytes(11, "big"))


def word(data, offset):
    return (data[offset] << 8) | data[offset + 1]


# Frame classes

@dataclass
class Parsed:
    kind: str
    strip: int = 0
    key: int = 0
    length: int = 0


def parse(frame, control):
    outer = 0
    inner = 0
    if word(frame, 12) in TPIDS:
        outer = word(frame, 14) & 0xFFF
        if word(frame, 16) == 0x8100:
            inner = word(frame, 18) & 0xFFF
            strip = 28
        else:
            strip = 24
    else:
        strip = 20
    at = strip - 8
    ethertype = word(frame, at)

    if ethertype == ETHERTYPE_SESSION and frame[at + 2] == 0x11 and frame[at + 3] == 0x00:
        mac = int.from_bytes(frame[6:12], "big")
        session_id = word(frame, at + 4)
        key = (mac << 40) | (outer << 28) | (inner << 16) | session_id
        return Parsed("session", strip, key, word(frame, at + 6))
    if strip == 20 and ethertype == ETHERTYPE_CONFIG and control:
        return Parsed("config")
    return Parsed("other")


# Template word

@dataclass
class Template:
    destination_mac: int = 0
    source_mac: int = 0
    vlan_tci: int = 0
    tos: int = 0
    ttl: int = 64
    source_ip: int = 0
    destination_ip: int = 0
    udp_port: int = 1701
    peer_tunnel: int = 0
    partial_checksum: int = 0
    flags: int = 0

    def to_int(self):
        return ((self.destination_mac << 208) | (self.source_mac << 160) | (self.vlan_tci << 144)
                | (self.tos << 136) | (self.ttl << 128) | (self.source_ip << 96)
                | (self.destination_ip << 64) | (self.udp_port << 48) | (self.peer_tunnel << 32)
                | (self.partial_checksum << 16) | self.flags)

    @staticmethod
    def from_int(value):
        return Template(
            destination_mac=(value >> 208) & 0xFFFFFFFFFFFF,
            source_mac=(value >> 160) & 0xFFFFFFFFFFFF,
            vlan_tci=(value >> 144) & 0xFFFF,
            tos=(value >> 136) & 0xFF,
            ttl=(value >> 128) & 0xFF,
            source_ip=(value >> 96) & 0xFFFFFFFF,
            destination_ip=(value >> 64) & 0xFFFFFFFF,
            udp_port=(value >> 48) & 0xFFFF,
            peer_tunnel=(value >> 32) & 0xFFFF,
            partial_checksum=(value >> 16) & 0xFFFF,
            flags=value & 0xFFFF)


def ones_complement_sum(words):
    total = 0
    for value in words:
        total += value
        total = (total & 0xFFFF) + (total >> 16)
    return total


def partial_checksum(tos, ttl, source_ip, destination_ip):
    return ones_complement_sum([
        0x4500 | tos, 0x0000, 0x4000, (ttl << 8) | 17,
        source_ip >> 16, source_ip & 0xFFFF,
        destination_ip >> 16, destination_ip & 0xFFFF])


def header_length(flags):
    return 56 + (4 if flags & 1 else 0) - (2 if flags & 2 else 0)


def build_header(template_value, session_id, sequence, length):
    t = Template.from_int(template_value)
    address = 0 if t.flags & 2 else 2
    total_length = (40 + address + length) & 0xFFFF
    s = t.partial_checksum + total_length
    s = (s & 0xFFFF) + (s >> 16)
    checksum = ~s & 0xFFFF

    h = bytearray()
    h += t.destination_mac.to_bytes(6, "big")
    h += t.source_mac.to_bytes(6, "big")
    if t.flags & 1:
        h += (0x8100).to_bytes(2, "big") + t.vlan_tci.to_bytes(2, "big")
    h += ETHERTYPE_IPV4.to_bytes(2, "big")

    h += bytes([0x45, t.tos]) + total_length.to_bytes(2, "big")
    h += bytes([0x00, 0x00, 0x40, 0x00, t.ttl, 17]) + checksum.to_bytes(2, "big")
    h += t.source_ip.to_bytes(4, "big") + t.destination_ip.to_bytes(4, "big")

    h += UDP_SOURCE_PORT.to_bytes(2, "big") + t.udp_port.to_bytes(2, "big")
    h += ((20 + address + length) & 0xFFFF).to_bytes(2, "big") + bytes(2)

    h += L2TP_FLAGS.to_bytes(2, "big") + ((12 + address + length) & 0xFFFF).to_bytes(2, "big")
    h += t.peer_tunnel.to_bytes(2, "big") + session_id.to_bytes(2, "big")
    h += sequence.to_bytes(2, "big") + bytes(2)
    if address:
        h += bytes([0xFF, 0x03])
    return bytes(h)


# Session entry

def session_entry(key, tunnel, session_id, valid=True, ignored=0):
    return ((int(valid) << 127) | (((ignored >> 8) & 0x7F) << 120) | ((tunnel & 0x3F) << 112)
            | (session_id << 96) | ((ignored & 0xFF) << 88) | key)


# Configuration command

@dataclass
class Command:
    opcode: int
    pipe: int
    index: int
    data: bytes


def decode_command(frame):
    return Command(frame[14], frame[15], word(frame, 16), bytes(frame[18:50]))


def command_payload(opcode, index, data, pipe=0):
    data = bytes(data).ljust(32, b"\0")
    return bytes([opcode, pipe]) + index.to_bytes(2, "big") + data[:32]


# Frame-level engine

class Engine:
    def __init__(self, num_tunnels=None):
        self.num_tunnels = NUM_TUNNELS if num_tunnels is None else num_tunnels
        self.templates = {}
        self.reset()

    def reset(self):
        self.tables = [[[0] * WAYS for _ in range(SETS)] for _ in range(PIPES)]
        self.counters = [0] * self.num_tunnels

    def save(self):
        return (dict(self.templates), list(self.counters),
                [[list(ways) for ways in sets] for sets in self.tables])

    def load(self, state):
        templates, counters, tables = state
        self.templates = dict(templates)
        self.counters = list(counters)
        self.tables = [[list(ways) for ways in sets] for sets in tables]

    def same(self, state):
        return (self.templates, self.counters, self.tables) == state

    def lookup(self, pipe, key):
        for entry in self.tables[pipe][key_set(key)]:
            if entry >> 127 and (entry & KEY_MASK) == key:
                return entry
        return None

    def execute(self, command):
        if command.opcode == OP_TEMPLATE:
            if command.index >= self.num_tunnels:
                return False
            self.templates[command.index] = int.from_bytes(command.data, "big")
            return True
        if command.opcode == OP_COUNTER:
            if command.index >= self.num_tunnels:
                return False
            self.counters[command.index] = word(command.data, 0)
            return True
        if command.opcode == OP_SESSION:
            entry = int.from_bytes(command.data[:16], "big")
            if command.pipe >= PIPES or ((entry >> 112) & 0x3F) >= self.num_tunnels:
                return False
            self.tables[command.pipe][(command.index >> 2) & 0xFF][command.index & 3] = entry
            return True
        return False

    def forward(self, pipe, frame, control):
        parsed = parse(frame, control)
        if parsed.kind == "config":
            return None
        if parsed.kind != "session":
            return bytes(frame)
        entry = self.lookup(pipe, parsed.key)
        if entry is None:
            return bytes(frame)

        tunnel = (entry >> 112) & 0x3F
        if tunnel not in self.templates:
            raise ModelError(f"pipe {pipe} hits tunnel {tunnel}, whose template is unknown")
        sequence = self.counters[tunnel]
        self.counters[tunnel] = (sequence + 1) & 0xFFFF

        header = build_header(self.templates[tunnel], (entry >> 96) & 0xFFFF, sequence, parsed.length)
        payload = min(parsed.length, len(frame) - parsed.strip)
        return header + bytes(frame[parsed.strip:parsed.strip + payload])


# Egress timing

def egress_cycles(last_beat, length):
    cycles = []
    for k in range((length + EGRESS_BEAT_BYTES - 1) // EGRESS_BEAT_BYTES):
        cycle = min(2 * k + 1, last_beat) + EGRESS_OFFSET
        if cycles and cycle <= cycles[-1]:
            cycle = cycles[-1] + 1
        cycles.append(cycle)
    return cycles


@dataclass
class Frame:
    pipe: int
    start: int
    data: bytes
    control: bool = False

    @property
    def beats(self):
        return (len(self.data) + INGRESS_BEAT_BYTES - 1) // INGRESS_BEAT_BYTES

    @property
    def end(self):
        return self.start + self.beats - 1


@dataclass
class Beat:
    cycle: int
    pipe: int
    frame: int
    sop: bool
    eop: bool
    data: bytes


@dataclass
class Result:
    outputs: list
    beats: list
    unchecked: list
    executed: dict = field(default_factory=dict)


def check_ingress(frames):
    """Raise on stimulus that breaks the ingress rules."""
    by_pipe = {}
    for index, frame in enumerate(frames):
        if not MIN_FRAME_BYTES <= len(frame.data) <= MAX_FRAME_BYTES:
            raise ModelError(f"frame {index}: length {len(frame.data)}")
        by_pipe.setdefault(frame.pipe, []).append(frame)
    for pipe, pipe_frames in by_pipe.items():
        pipe_frames.sort(key=lambda f: f.start)
        for before, after in zip(pipe_frames, pipe_frames[1:]):
            if after.start < before.start + 4 or after.start <= before.end:
                raise ModelError(f"pipe {pipe}: frame at {after.start} follows one at {before.start}")


def place_beats(frames, outputs, resets):
    """Egress beats of every frame with an output, cut where a reset begins."""
    lows = sorted(low for low, high in resets)
    beats = []
    busy = set()
    for index, output in enumerate(outputs):
        if output is None:
            continue
        frame = frames[index]
        cutoff = next((low for low in lows if low > frame.start), None)
        cycles = egress_cycles(frame.end - frame.start, len(output))
        for k, cycle in enumerate(cycles):
            cycle += frame.start
            if cutoff is not None and cycle >= cutoff:
                break
            if (cycle, frame.pipe) in busy:
                raise ModelError(f"pipe {frame.pipe}: two frames meet on egress in cycle {cycle}")
            busy.add((cycle, frame.pipe))
            chunk = output[k * EGRESS_BEAT_BYTES:(k + 1) * EGRESS_BEAT_BYTES]
            beats.append(Beat(cycle, frame.pipe, index, k == 0, k == len(cycles) - 1, chunk))
    beats.sort(key=lambda b: (b.cycle, b.pipe))
    return beats


def accepted(frame, resets):
    """A frame that starts inside a reset is dropped whole, also when its beats run on
    past cycle R + 2, and one that starts before the reset is cut where it begins."""
    for low, high in resets:
        if low <= frame.start < high + FIRST_BEAT_AFTER_RESET:
            return False
    return True


def command_event(frames, resets, index, point):
    """The event of a configuration frame's command at a point, or None when it is lost."""
    frame = frames[index]
    cutoff = next((low for low, high in sorted(resets) if low > frame.start), None)

    # A reset loses a held command, and the whole command when it cuts the frame
    if point is None or (cutoff is not None and (point >= cutoff or frame.end >= cutoff)):
        return None
    if point < frame.start or point > frame.start + CONFIG_DEADLINE:
        raise ModelError(f"configuration frame {index}: point {point} outside its window")
    return (point, 1, frame.start * PIPES + frame.pipe, "command", index)


def schedule(frames, resets, effects=None):
    """Resets, commands at their points and frames, in the order in which they act.

    resets holds (first low cycle, first high cycle R). effects maps the index of a
    configuration frame to the cycle from which frames see its command, or None when
    the command is dropped. Unlisted commands take effect at the latest legal point.
    """
    effects = effects or {}
    resets = sorted(resets)
    events = [(low, 0, 0, "reset", None) for low, high in resets]
    for index, frame in enumerate(frames):
        if not accepted(frame, resets):
            continue
        events.append((frame.start, 2, frame.pipe, "frame", index))
        if parse(frame.data, frame.control).kind != "config":
            continue
        event = command_event(frames, resets, index, effects.get(index, frame.start + CONFIG_DEADLINE))
        if event is not None:
            events.append(event)
    events.sort(key=lambda e: e[:3])
    return events


def apply(engine, frames, event, outputs, executed):
    _, _, _, kind, index = event
    if kind == "reset":
        engine.reset()
    elif kind == "command":
        executed[index] = engine.execute(decode_command(frames[index].data))
    else:
        frame = frames[index]
        outputs[index] = engine.forward(frame.pipe, frame.data, frame.control)


def simulate(frames, resets, effects=None, num_tunnels=None):
    """Run frames through the engine cycle by cycle, in the order of their first beats."""
    resets = sorted(resets)
    engine = Engine(num_tunnels)
    outputs = [None] * len(frames)
    executed = {}
    for event in schedule(frames, resets, effects):
        apply(engine, frames, event, outputs, executed)
    return result(frames, resets, outputs, executed)


def result(frames, resets, outputs, executed):
    beats = place_beats(frames, outputs, resets)
    unchecked = [(0, RESET_LEAD_CYCLES + UNCHECKED_RESET_CYCLES)] if resets else []
    unchecked += [(low, low + UNCHECKED_RESET_CYCLES) for low, high in resets[1:]]
    return Result(outputs, beats, unchecked, executed)


def in_order(frames, effects):
    """Commands of one pipe take effect in the order of their frames."""
    placed = sorted((frames[i].pipe, frames[i].start, point) for i, point in effects.items() if point is not None)
    return all(a[2] <= b[2] for a, b in zip(placed, placed[1:]) if a[0] == b[0])


class Trace:
    """A run that keeps the engine state every TRACE_STEP cycles. A run with other points
    for a few commands resumes from it before their frames, and stops where its state
    rejoins it once their windows have closed."""

    def __init__(self, frames, resets, num_tunnels=None):
        self.frames = frames
        self.resets = sorted(resets)
        self.num_tunnels = num_tunnels
        self.events = schedule(frames, self.resets)
        self.cycles = [event[0] for event in self.events]
        self.states = {}
        engine = Engine(num_tunnels)
        outputs = [None] * len(frames)
        executed = {}
        boundary = 0
        for event in self.events:
            while event[0] >= boundary:
                self.states[boundary] = engine.save()
                boundary += TRACE_STEP
            apply(engine, frames, event, outputs, executed)
        self.states[boundary] = engine.save()
        self.result = result(frames, self.resets, outputs, executed)

    def rerun(self, effects):
        """Outputs of the run in which the commands of effects take effect at those points."""
        starts = [self.frames[i].start for i in effects]
        begin = min(starts) // TRACE_STEP * TRACE_STEP
        settled = max(starts) + CONFIG_DEADLINE
        moved = [command_event(self.frames, self.resets, i, point) for i, point in effects.items()]
        moved = sorted((event for event in moved if event is not None), key=lambda e: e[:3])
        first = bisect.bisect_left(self.cycles, begin)
        kept = (self.events[k] for k in range(first, len(self.events))
                if not (self.events[k][3] == "command" and self.events[k][4] in effects))

        engine = Engine(self.num_tunnels)
        engine.load(self.states[begin])
        outputs = list(self.result.outputs)
        boundary = begin + TRACE_STEP
        for event in heapq.merge(kept, moved, key=lambda e: e[:3]):
            while event[0] >= boundary:
                state = self.states.get(boundary)
                if boundary > settled and state is not None and engine.same(state):
                    return outputs
                boundary += TRACE_STEP
            apply(engine, self.frames, event, outputs, {})
        return outputs


def effect_points(frames, index, commands=()):
    """Points at which a command can take effect: the first-beat cycles of the other frames
    in its window, and the end of the window."""
    start = frames[index].start
    points = {f.start for i, f in enumerate(frames)
              if i not in commands and start <= f.start < start + CONFIG_DEADLINE}
    points.add(start + CONFIG_DEADLINE)
    return sorted(points)


# Self-test

def _untagged_session(mac, session_id, payload, length=None):
    length = len(payload) if length is None else length
    return (bytes(6) + mac.to_bytes(6, "big") + (ETHERTYPE_SESSION).to_bytes(2, "big")
            + bytes([0x11, 0x00]) + session_id.to_bytes(2, "big") + length.to_bytes(2, "big") + payload)


def _config_frame(opcode, index, data, pipe=0):
    body = bytes(12) + ETHERTYPE_CONFIG.to_bytes(2, "big") + command_payload(opcode, index, data, pipe)
    return body.ljust(MIN_FRAME_BYTES, b"\0")


def self_test():
    failures = 0

    def check(name, condition):
        nonlocal failures
        print(f"  {'ok  ' if condition else 'FAIL'} {name}")
        failures += not condition

    print("lac_model self-test")

    # Check the CRC and the checksum arithmetic
    check("CRC-8 of '123456789' is 0xF4", crc8(b"123456789") == 0xF4)
    template = Template(destination_mac=0x0200000000AA, source_mac=0x0200000000BB, tos=0x10, ttl=64,
                        source_ip=0x0A000001, destination_ip=0xC0A80102, udp_port=1701,
                        peer_tunnel=0x1234, flags=0)
    template.partial_checksum = partial_checksum(template.tos, template.ttl,
                                                 template.source_ip, template.destination_ip)
    header = build_header(template.to_int(), 0x55AA, 7, 100)
    ip = header[14:34]
    check("header is 56 bytes", len(header) == 56)
    check("IPv4 header checksum verifies",
          ones_complement_sum([word(ip, i) for i in range(0, 20, 2)]) == 0xFFFF)
    check("IPv4 total length is 40 + 2 + P", word(ip, 2) == 142)
    check("L2TP length is 12 + 2 + P", word(header, 44) == 114)
    for flags, length in ((0, 56), (1, 60), (2, 54), (3, 58)):
        template.flags = flags
        check(f"flags {flags} give a {length}-byte header", len(build_header(template.to_int(), 1, 2, 3)) == length)
    template.flags = 0

    # Check classification
    frame = bytearray(_untagged_session(0x001122334455, 0xBEEF, bytes(60)))
    parsed = parse(frame, False)
    check("untagged session, strip 20", parsed.kind == "session" and parsed.strip == 20)
    check("key layout", parsed.key == (0x001122334455 << 40) | 0xBEEF)
    tagged = frame[:12] + bytes([0x88, 0xA8, 0xE0, 0x64, 0x81, 0x00, 0x30, 0x05]) + frame[12:]
    parsed = parse(tagged, False)
    check("double-tagged session, strip 28, VLAN IDs masked to 12 bits",
          parsed.strip == 28 and parsed.key == (0x001122334455 << 40) | (0x064 << 28) | (0x005 << 16) | 0xBEEF)
    discovery = bytearray(frame)
    discovery[13] = 0x63
    check("discovery is other", parse(discovery, False).kind == "other")
    config = _config_frame(OP_COUNTER, 3, b"\x12\x34")
    check("0x88B5 with control is configuration", parse(config, True).kind == "config")
    check("0x88B5 without control is other", parse(config, False).kind == "other")

    # Check the table rules
    engine = Engine()
    key = (0x001122334455 << 40) | 0xBEEF
    index = key_set(key) << 2
    engine.execute(decode_command(_config_frame(OP_TEMPLATE, 5, template.to_int().to_bytes(32, "big"))))
    engine.execute(decode_command(_config_frame(OP_TEMPLATE, 6, template.to_int().to_bytes(32, "big"))))
    entry_way2 = session_entry(key, 5, 0x0102).to_bytes(16, "big")
    entry_way1 = session_entry(key, 6, 0x0304).to_bytes(16, "big")
    engine.execute(decode_command(_config_frame(OP_SESSION, index | 2, entry_way2, pipe=1)))
    engine.execute(decode_command(_config_frame(OP_SESSION, index | 1, entry_way1, pipe=1)))
    check("lowest way wins", (engine.lookup(1, key) >> 112) & 0x3F == 6)
    check("tables are per pipe", engine.lookup(0, key) is None)
    check("template write to tunnel NUM_TUNNELS is dropped",
          not engine.execute(decode_command(_config_frame(OP_TEMPLATE, NUM_TUNNELS, bytes(32)))))
    if NUM_TUNNELS < 64:
        entry = session_entry(key, NUM_TUNNELS, 0x0304).to_bytes(16, "big")
        check("session entry naming tunnel NUM_TUNNELS is dropped",
              not engine.execute(decode_command(_config_frame(OP_SESSION, index | 3, entry, pipe=1))))
    check("session write to pipe 4 is dropped",
          not engine.execute(decode_command(_config_frame(OP_SESSION, index, entry_way1, pipe=4))))
    check("opcode 0x04 is dropped", not engine.execute(decode_command(_config_frame(0x04, 0, bytes(32)))))

    # Check DR-3 and egress timing
    frame = _untagged_session(0x001122334455, 0xBEEF, bytes(44), length=1492)
    output = engine.forward(1, frame, False)
    check("overstated length leaves short with the claimed lengths",
          len(output) == 56 + 44 and word(output, 16) == 40 + 2 + 1492)
    check("DR-3 frame leaves in cycles 18 and 19", egress_cycles(1, len(output)) == [18, 19])
    check("64-byte pass-through leaves in cycle 18", egress_cycles(1, 64) == [18])
    cycles = egress_cycles(287, 9216 + 40)
    check("9,216-byte frame, at most two beats per ingress beat",
          cycles[0] == 18 and cycles[-1] == 287 + EGRESS_OFFSET + 1 and len(cycles) == 145)

    # Check Ns ties across pipes
    frames = [Frame(0, 300, _config_frame(OP_TEMPLATE, 5, template.to_int().to_bytes(32, "big")), True)]
    frames.append(Frame(1, 300, _config_frame(OP_SESSION, index | 0, entry_way2, pipe=2), True))
    frames.append(Frame(2, 300, _config_frame(OP_SESSION, index | 0, entry_way2, pipe=0), True))
    frames.append(Frame(2, 400, frame, False))
    frames.append(Frame(0, 400, frame, False))
    result = simulate(frames, [(3, 263)])
    check("same-cycle ties numbered in pipe order",
          word(result.outputs[4], 50) == 0 and word(result.outputs[3], 50) == 1)
    check("first egress beat in cycle 18", [b.cycle for b in result.beats if b.sop] == [418, 418])

    # Check one pipe's commands in order, and runs resumed from a trace
    rewritten = template.to_int() ^ (0xFFFF << 32)
    ordered = frames[:3] + [
        Frame(0, 500, _config_frame(OP_SESSION, index, session_entry(key, 5, 0x0506).to_bytes(16, "big"), pipe=2), True),
        Frame(0, 504, _config_frame(OP_TEMPLATE, 5, rewritten.to_bytes(32, "big")), True)]
    ordered += [Frame(2, 497 + 4 * n, frame, False) for n in range(10)]
    check("a later command of one pipe never takes effect first",
          not in_order(ordered, {3: 510, 4: 506}) and in_order(ordered, {3: 506, 4: 506})
          and in_order(ordered, {1: 320, 2: 310}))
    trace = Trace(ordered, [(3, 263)])
    commands = {3, 4}
    points = [(a, b) for a in effect_points(ordered, 3, commands) + [None] for b in effect_points(ordered, 4, commands)]
    check("runs resumed from a trace equal full runs",
          all(trace.rerun({3: a, 4: b}) == simulate(ordered, [(3, 263)], {3: a, 4: b}).outputs for a, b in points))
    cut = frames[:3] + [Frame(1, 599, _config_frame(OP_COUNTER, 5, b"\x44\x44"), True)]
    check("a configuration frame cut by a reset is lost", 3 not in simulate(cut, [(3, 263), (600, 860)]).executed)

    # Check a reset in mid-traffic
    frames.append(Frame(0, 404, frame, False))
    frames.append(Frame(0, 500, frame, False))
    frames.append(Frame(2, 700, frame, False))
    result = simulate(frames, [(3, 263), (420, 680)])
    cycles = [b.cycle for b in result.beats]
    check("egress stops where the reset begins", not [c for c in cycles if 420 <= c < 700] and 418 in cycles)
    check("frame inside the reset is ignored", result.outputs[6] is None)
    check("sessions are invalid after reset", result.outputs[7] == frame)
    check("frame in cycle R + 2 is accepted", 700 + 18 in cycles)

    # Check frames across the end of a reset
    long_frame = _untagged_session(0x001122334455, 0xBEEF, bytes(9216 - 20))
    short_frame = _untagged_session(0x001122334455, 0xBEEF, bytes(200))
    frames = frames[:3]
    frames.append(Frame(2, 400, long_frame, False))
    frames.append(Frame(0, 677, short_frame, False))
    frames.append(Frame(0, 684, frame, False))
    frames.append(Frame(2, 688, frame, False))
    resets = [(3, 263), (420, 680)]
    try:
        check_ingress(frames)
        legal = True
    except ModelError:
        legal = False
    check("frames across the end of a reset are legal", legal)
    try:
        check_ingress(frames + [Frame(0, 687, frame, False)])
        refused = False
    except ModelError:
        refused = True
    check("a frame three cycles after another is refused", refused)
    result = simulate(frames, resets)
    beats = [(b.cycle, b.pipe, b.sop, b.eop) for b in result.beats]
    check("frame from inside the reset leaves nothing", result.outputs[4] is None)
    check("frame from before the reset is cut where it begins", [b for b in beats if b[1] == 2][0] == (418, 2, True, False)
          and not [b for b in beats if b[1] == 2 and 420 <= b[0] < 688 + 18])
    check("next frames after their last beats leave unchanged",
          result.outputs[5] == frame and result.outputs[6] == frame
          and (684 + 18, 0) in [b[:2] for b in beats] and (688 + 18, 2) in [b[:2] for b in beats])

    print(f"lac_model self-test {'PASS' if failures == 0 else 'FAIL'} ({failures} failed)")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Orache-LAC reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
