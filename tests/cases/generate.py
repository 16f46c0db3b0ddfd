#!/usr/bin/env python3
"""Writes the testbench's case files (tests/cases/*.hex) from the reference model."""

import os
import random
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import offload_model as m  # noqa: E402

# record kinds
FRAME = 1
RX_FRAGMENT = 2
RX_EXPECT = 3
TX_FRAME = 4
TX_EXPECT = 5
COUNTER = 6
SIZES = 7
END = 15

# expectation modes
MUST = 0
MAY = 1
NEVER = 2

# fragment flags
WINDOW = 1
MARK = 4

# host frame flag: an extra tlast beat that keeps no byte
EMPTY_LAST = 2

# counter number that stands for the TX_HOST_DROPS register
HOST_DROPS = 200

# header-only run on both ports: runs, the packets each parser must take, the drops of the group
FLOOD = 8

# flood flag: every frame starts among the packets always taken, so the case fixes each fate of a
# packet but the split between header errors and discard drops
FLOOD_EXACT = 1

# transmit expectation flag
ANY_ID = 4

KINDS = ["tcp4", "udp4", "tcp6", "udp6"]
MINIMUM = {"tcp4": 54, "udp4": 42, "tcp6": 74, "udp6": 62}
RECEIVE_COUNTERS = ["rx0_fragments", "rx1_fragments", "rx_frames", "rx_checksum_bad", "rx0_duplicates",
                    "rx1_duplicates", "rx_length_errors", "rx0_header_errors", "rx1_header_errors",
                    "rx0_no_entry", "rx1_no_entry", "rx_timeouts", "rx_page_recoveries",
                    "rx0_discard_drops", "rx1_discard_drops"]
DROPS = ["rx0_duplicates", "rx1_duplicates", "rx_length_errors", "rx0_no_entry", "rx1_no_entry"]


def open_frames():
    """The sizing parameter as the RTL package sets it, since the entry tests depend on it."""
    with open(os.path.join(ROOT, "rtl", "offload_pkg.sv")) as handle:
        found = re.search(r"parameter\s+int\s+OPEN_FRAMES\s*=\s*(\d+)", handle.read())
    return int(found.group(1))


ENTRIES = open_frames()


def receiver(**options):
    return m.ReceiveModel(open_frames=ENTRIES, **options)


def word(kind, group=0, port=0, flags=0, a=0, b=0, c=0):
    return (kind << 120) | (group << 112) | (port << 104) | (flags << 96) | (a << 80) | (b << 64) | c


class Case:
    def __init__(self, name):
        self.name = name
        self.words = [word(SIZES, a=ENTRIES)]
        self.frames = {}
        self.next_number = 1
        self.transmit = m.TransmitModel()

    # frame library

    def frame(self, data):
        number = self.next_number
        self.next_number += 1
        self.frames[number] = bytes(data)
        self.words.append(word(FRAME, a=number, b=len(data)))
        for start in range(0, len(data), 16):
            self.words.append(int.from_bytes(data[start:start + 16], "little"))
        return number

    def tagged(self, length, kind="tcp4", edit=None, **options):
        """A new frame whose destination address carries its own number."""
        number = self.next_number
        extra = len(options.get("pad", b"")) + 4 * ("vlan" in options)
        if kind != "raw" and length < MINIMUM[kind] + extra:
            kind = "raw"
        data = m.build_frame(number, length, kind, payload_seed=number, **options)
        if edit is not None:
            data = bytearray(data)
            edit(data)
        return self.frame(data)

    def number_of(self, data):
        if len(data) >= 6:
            number = int.from_bytes(data[2:6], "big")
            if self.frames.get(number) == data:
                return number
        return max(number for number, frame in self.frames.items() if frame == data)

    # receive records

    def fragment(self, group, port, number, header, offset, flags=0, gap=0, sent=None, barrier=0):
        if sent is None:
            sent = header.payload_length
        self.words.append(word(RX_FRAGMENT, group, port, flags, number, offset, header.pack()))
        self.words.append(gap | (sent << 16) | (barrier << 32))

    def expect(self, group, number, status, mode=MUST):
        self.words.append(word(RX_EXPECT, group, 0, mode, number, status, number))

    def counter(self, group, event, value, at_least=False):
        self.words.append(word(COUNTER, group, 0, int(at_least), m.EVENTS[event], 0, value))

    def counters(self, group, model, names=RECEIVE_COUNTERS):
        for name in names:
            self.counter(group, name, model.counters[name])

    # transmit records

    def host_frame(self, group, number, port, ring, checksum, fragment_size, gap=0, mode=MUST, any_id=False,
                   flags=0):
        user = m.tx_user(port, ring, checksum)
        if checksum:
            self.spoil_checksum(number)
        self.words.append(word(TX_FRAME, group, port, flags, number, user, gap))
        if flags & EMPTY_LAST:
            return self.transmit.cut(user)
        self.transmit.fragment_size = fragment_size
        fragments = self.transmit.frame(self.frames[number], user)
        if not fragments:
            return None
        sent = b"".join(fragment.payload for fragment in fragments)
        patch = 0
        result = m.l4_checksum(self.frames[number]) if checksum else None
        if result is not None:
            offset = result[0]
            patch = (1 << 32) | offset | (((sent[offset] << 8) | sent[offset + 1]) << 16)
        assert sent == self.frames[number] or patch
        flags = mode | (ANY_ID if any_id else 0)
        size = fragments[0].header.payload_length if len(fragments) > 1 else self.transmit.fragment_size & ~7
        self.words.append(word(TX_EXPECT, group, port, flags, number, size, fragments[0].header.pack()))
        self.words.append(patch)
        return fragments

    def spoil_checksum(self, number):
        """A field that already holds the right checksum would hide a missing insertion."""
        data = bytearray(self.frames[number])
        result = m.l4_checksum(bytes(data))
        if result is None:
            return
        offset, value = result
        if (data[offset] << 8) | data[offset + 1] != value:
            return
        data[offset:offset + 2] = (value ^ 0x5AA5).to_bytes(2, "big")
        self.frames[number] = bytes(data)
        position = next(i for i, w in enumerate(self.words) if w >> 120 == FRAME and (w >> 80) & 0xFFFF == number)
        for index, start in enumerate(range(0, len(data), 16)):
            self.words[position + 1 + index] = int.from_bytes(data[start:start + 16], "little")

    def write(self):
        path = os.path.join(HERE, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by tests/cases/generate.py from model/offload_model.py; do not edit\n")
            for value in self.words + [word(END)]:
                handle.write("%032x\n" % value)
        return path


def send_frame(case, receive, group, port, number, frame_id, ring, fragment_length, order=None,
               flags=0, ports=None, gap=0, barrier=0, last_flags=0):
    """Cut a library frame into receive fragments, queue them and run them through the model."""
    data = case.frames[number]
    pieces = m.cut_frame(data, frame_id, ring, fragment_length)
    indices = list(range(len(pieces))) if order is None else order
    for position, index in enumerate(indices):
        header, payload = pieces[index]
        fragment_port = port if ports is None else ports[position]
        fragment_flags = flags | (last_flags if position == len(indices) - 1 else 0)
        case.fragment(group, fragment_port, number, header, m.frame_offset(header), fragment_flags,
                      gap if position == 0 else 0, barrier=barrier if position == 0 else 0)
        if receive is not None:
            receive.fragment(fragment_port, header.pack(), payload)
    return pieces


def expect_delivered(case, receive, group, start=0, mode=MUST):
    """Expectations for every frame the model delivered since index start."""
    for delivery in receive.delivered[start:]:
        case.expect(group, case.number_of(delivery.data), delivery.status, mode)
    return len(receive.delivered)


def status_of(case, number, ring, fragment_length):
    data = case.frames[number]
    return m.rx_status(ring, m.rx_verdict(data, min(fragment_length, len(data))))


def double_tagged(case, length):
    """A TCP frame over IPv4 with two 802.1Q tags, which the engine does not parse."""
    data = m.build_frame(case.next_number, length - 4, "tcp4", payload_seed=case.next_number, vlan=100)
    data = data[:12] + bytes([0x81, 0x00, 0x00, 0x05]) + data[12:]
    assert m.parse_l4(data) is None
    return case.frame(data)


def corrupt_last(data):
    data[-1] ^= 0x5A


def random_kind(rng):
    return "raw" if rng.random() < 0.08 else rng.choice(KINDS)


# workload: both directions at full rate

def workload():
    rng = random.Random(1)
    case = Case("workload")
    receive = receiver()
    lengths = [128, 136, 137, 160, 200, 255, 256]
    port_beats = [0, 0]
    frame_ids = [0] * 16

    def next_id(ring):
        frame_ids[ring] = (frame_ids[ring] + 1) & 0xFFFF
        return frame_ids[ring]

    def queue(number, port, fragment_length, ring, flags=0, split=False, shuffle=False):
        data = case.frames[number]
        count = (len(data) + fragment_length - 1) // fragment_length
        order = list(range(count))
        if shuffle:
            rng.shuffle(order)
        ports = [rng.randrange(2) if split else port for _ in order]
        send_frame(case, receive, 0, port, number, next_id(ring), ring, fragment_length, order, flags, ports)
        for index, fragment_port in zip(order, ports):
            size = min(fragment_length, len(data) - index * fragment_length)
            port_beats[fragment_port] += 1 + m.payload_beats(size)

    # small frames ahead of the window
    for position in range(12):
        number = case.tagged(rng.randrange(64, 128), random_kind(rng))
        queue(number, position & 1, 256, rng.randrange(16))

    # steady traffic, in the window
    for position in range(40):
        size = max(128, min(8192, int(2 ** rng.uniform(7, 13))))
        kind = random_kind(rng)
        options = {}
        if rng.random() < 0.1 and kind == "tcp4":
            options["vlan"] = rng.randrange(1, 4095)
        if rng.random() < 0.1:
            options["edit"] = corrupt_last
        number = case.tagged(size, kind, **options)
        port = 0 if port_beats[0] <= port_beats[1] else 1
        queue(number, port, rng.choice(lengths), rng.randrange(16), WINDOW,
              split=rng.random() < 0.3, shuffle=rng.random() < 0.2)

    # even out the ports, then two 8 KB frames of 128-byte fragments that complete together
    while abs(port_beats[0] - port_beats[1]) > 16:
        port = 0 if port_beats[0] < port_beats[1] else 1
        size = max(128, min(256, 8 * (abs(port_beats[0] - port_beats[1]) - 1)))
        number = case.tagged(size, "udp4")
        queue(number, port, 256, 5, WINDOW)
    pair = []
    for port, kind in ((0, "tcp4"), (1, "tcp6")):
        number = case.tagged(8192, kind)
        pair.append((number, port, m.cut_frame(case.frames[number], next_id(9), 9, 128)))
    for index in range(64):
        for number, port, pieces in pair:
            header, payload = pieces[index]
            case.fragment(0, port, number, header, m.frame_offset(header), WINDOW)
            receive.fragment(port, header.pack(), payload)

    # steady traffic after the pair, so that the window covers its completion
    for position in range(12):
        number = case.tagged(rng.choice([1500, 3000, 4500]), rng.choice(KINDS))
        queue(number, position & 1, rng.choice(lengths), rng.randrange(16), WINDOW)

    # small frames after the window
    for position in range(8):
        number = case.tagged(rng.randrange(64, 128), random_kind(rng))
        queue(number, position & 1, 256, rng.randrange(16))
    expect_delivered(case, receive, 0)
    case.counters(0, receive)

    # transmit groups, one per fragment size, frames in equal pairs on the two ports;
    # half the pairs share one ring on both ports
    for group, fragment_size in ((1, 128), (2, 136), (3, 256)):
        sizes = [8192, 8192] + [max(64, min(8192, int(2 ** rng.uniform(6, 13)))) for _ in range(6)]
        for size in sizes:
            ring = rng.randrange(16)
            same_ring = rng.random() < 0.5
            for port in (0, 1):
                number = case.tagged(size, random_kind(rng))
                case.host_frame(group, number, port, ring if same_ring else rng.randrange(16),
                                rng.random() < 0.7, fragment_size)
        for name in ("tx_frames", "tx0_frames", "tx1_frames", "tx0_fragments", "tx1_fragments",
                     "tx_bad_requests", "tx_ring_timeouts"):
            case.counter(group, name, case.transmit.counters[name])

    # group 4: ten 8 KB frames of 128-byte fragments on each port, back to back, so that every
    # frame pair fills the pool
    receive_pairs(case, receive, 4, next_id)
    return case


def receive_pairs(case, receive, group, next_id, fragment_length=128, counters=True, frames=None, delay=0,
                  rings=(10, 10)):
    """Frame pairs back to back on both ports, ten 8 KB frames a port unless frames lists each pair's
    shape. A shape is (frame length, fragment length) for both ports, or one such tuple for each
    port. Port 1 starts delay cycles after port 0."""
    if frames is None:
        frames = [(8192, fragment_length)] * 10
    start = len(receive.delivered)
    before = dict(receive.counters)
    for pair, shape in enumerate(frames):
        per_port = isinstance(shape[0], tuple)
        shapes = shape if per_port else (shape, shape)
        cut = []
        for port, kind in ((0, KINDS[pair % 4]), (1, KINDS[(pair + 1) % 4])):
            frame_length, length = shapes[port]
            number = case.tagged(frame_length, kind)
            ring = rings[port]
            pieces = m.cut_frame(case.frames[number], next_id(ring), ring, length)
            assert len(pieces) == 64 or frame_length <= length or per_port and len(pieces) <= 64
            for index, (header, payload) in enumerate(pieces):
                first = pair == 0 and index == 0
                case.fragment(group, port, number, header, m.frame_offset(header),
                              gap=delay if first and port == 1 else 0, barrier=int(first))
            cut.append((port, pieces))
        for index in range(max(len(pieces) for _, pieces in cut)):
            for port, pieces in cut:
                if index < len(pieces):
                    header, payload = pieces[index]
                    receive.fragment(port, header.pack(), payload)
    expect_delivered(case, receive, group, start)
    assert len(receive.delivered) == start + 2 * len(frames)
    if counters:
        group_counters(case, group, receive, before)


# receive throughput when every frame pair fills the pool: 8 KB frames in 64 fragments of 128,
# 129 and 130 bytes, one group for each length, then three groups in which port 1 starts late
# and every frame ends in a short fragment, and the counters of all six

# frame length, fragment length and the cycles by which port 1 starts late
LATE_PAIRS = [(8135, 129, 9), (8080, 128, 15), (8192, 130, 27)]


def frame_pairs():
    case = Case("frame_pairs")
    receive = receiver()
    frame_ids = iter(range(1, 100))
    for group, fragment_length in ((1, 128), (2, 129), (3, 130)):
        receive_pairs(case, receive, group, lambda ring: next(frame_ids), fragment_length, counters=False)

    # Only the wait for index 0 of the fourth frame falls in the window, so that frame is one
    # fragment long.
    for group, (frame_length, fragment_length, delay) in enumerate(LATE_PAIRS, 4):
        frames = [(frame_length, fragment_length)] * 3 + [(fragment_length, fragment_length)]
        receive_pairs(case, receive, group, lambda ring: next(frame_ids), counters=False, frames=frames, delay=delay)
    case.counters(30, receive)
    return case


# Frame pairs whose ports cut their frames at different lengths: ten 8 KB frames a port, one
# group for each pair of lengths, then ten frames of 4 to 8 KB a port, each with its own length
MIXED_LENGTHS = [(128, 256), (256, 128), (136, 249), (155, 252)]


def mixed_pairs():
    case = Case("mixed_pairs")
    receive = receiver()
    frame_ids = iter(range(1, 200))
    for group, lengths in enumerate(MIXED_LENGTHS, 1):
        frames = [tuple((8192, length) for length in lengths)] * 10
        receive_pairs(case, receive, group, lambda ring: next(frame_ids), counters=False, frames=frames,
                      rings=(10, 11))

    # frame and fragment length drawn for each frame of each port
    rng = random.Random(2)
    frames = [tuple((rng.randint(4097, 8192), rng.randint(128, 256)) for port in range(2)) for pair in range(10)]
    receive_pairs(case, receive, len(MIXED_LENGTHS) + 1, lambda ring: next(frame_ids), counters=False,
                  frames=frames, rings=(10, 11))
    case.counters(30, receive)
    return case


# 8,191-byte frames of 63 fragments of 130 bytes and a last of 1, with port 1 late by 16 to 24
# cycles, one group for each delay
SHORT_LAST_DELAYS = range(16, 25)


def short_last_phases():
    case = Case("short_last_phases")
    receive = receiver()
    frame_ids = iter(range(1, 200))
    for group, delay in enumerate(SHORT_LAST_DELAYS, 1):
        receive_pairs(case, receive, group, lambda ring: next(frame_ids), counters=False,
                      frames=[(8191, 130)] * 10, delay=delay)
    case.counters(30, receive)
    return case


# latency and merge distances

def latency():
    case = Case("latency")
    receive = receiver()
    group = 1
    # The last two put the slowest shape, a 4-byte last fragment behind 128-byte ones, on port 1.
    shapes = [(64, 256, 0), (64, 256, 1), (128, 128, 0), (1500, 256, 1), (1412, 128, 0),
              (1000, 137, 1), (8192, 128, 0), (8192, 256, 1), (600, 200, 0), (1412, 128, 1),
              (1284, 128, 1)]
    for size, fragment_length, port in shapes:
        start = len(receive.delivered)
        number = case.tagged(size, "tcp4")
        send_frame(case, receive, group, port, number, group, 1, fragment_length, last_flags=MARK)
        expect_delivered(case, receive, group, start)
        group += 1

    # one entry at merge distances 0 to 3: even indices on port 0, odd on port 1
    for distance in range(4):
        start = len(receive.delivered)
        number = case.tagged(8 * 16, "raw")
        pieces = m.cut_frame(case.frames[number], 0x100 + distance, 2, 16)
        for index, (header, payload) in enumerate(pieces):
            port = index & 1
            case.fragment(group, port, number, header, m.frame_offset(header), 0,
                          distance if index == 1 else 0, barrier=1 if index < 2 else 0)
            receive.fragment(port, header.pack(), payload)
        expect_delivered(case, receive, group, start)
        group += 1

    # one port, fragments two and three beats apart, and the 1,412-byte frame of the review
    for fragment_length in (8, 16, 4):
        start = len(receive.delivered)
        number = case.tagged(96, "raw")
        send_frame(case, receive, group, 0, number, 0x200 + fragment_length, 3, fragment_length)
        expect_delivered(case, receive, group, start)
        group += 1

    # one-beat frames and first beats gathered from several short fragments
    shapes = [(1, 1, 0), (16, 16, 1), (40, 8, 0), (65, 4, 1), (200, 15, 0), (16, 1, 0), (32, 2, 0), (65, 4, 0)]
    for size, fragment_length, port in shapes:
        start = len(receive.delivered)
        number = case.tagged(size, "raw")
        send_frame(case, receive, group, port, number, 0x300 + group, 4, fragment_length, last_flags=MARK)
        expect_delivered(case, receive, group, start)
        group += 1
    case.counters(30, receive)
    return case


# errors and limits

def errors():
    case = Case("errors")
    receive = receiver()
    gap = 64

    def pieces_of(number, frame_id, ring, length):
        return m.cut_frame(case.frames[number], frame_id, ring, length)

    def put(group, number, header, payload, sent=None, offset=None, port=0, flags=0, wait=0):
        """One fragment; error cases keep to port 0 so that their order is fixed."""
        if offset is None:
            offset = m.frame_offset(header) if header.valid() else 0
        case.fragment(group, port, number, header, offset, flags, wait, sent)
        malformed = sent is not None and m.payload_beats(sent) != m.payload_beats(header.payload_length)
        receive.fragment(port, header.pack(), payload, malformed)

    # group 1: duplicate in an open frame, then a new frame on the same key
    start = len(receive.delivered)
    a = case.tagged(512, "tcp4")
    pieces = pieces_of(a, 0x31, 4, 128)
    for index in (0, 1, 1, 2, 3):
        put(1, a, *pieces[index])
    case.expect(1, a, 0, NEVER)
    b = case.tagged(512, "udp4")
    for position, (header, payload) in enumerate(pieces_of(b, 0x31, 4, 128)):
        put(1, b, header, payload, wait=gap if position == 0 else 0)
    expect_delivered(case, receive, 1, start)
    case.counters(1, receive)

    # group 2: count, frame length, fragment length and last length disagreements, malformed beats
    start = len(receive.delivered)
    ring = 5
    for variant in range(6):
        number = case.tagged(600, "tcp4")
        pieces = pieces_of(number, 0x40 + variant, ring, 200)
        headers = [piece[0] for piece in pieces]
        payloads = [piece[1] for piece in pieces]
        frame_id = headers[0].frame_id
        if variant == 0:
            headers[1] = m.FragmentHeader(frame_id, ring, 1, 4, 200, 600)
        elif variant == 1:
            headers[2] = m.FragmentHeader(frame_id, ring, 2, 3, 200, 592)
        elif variant == 2:
            headers[1] = m.FragmentHeader(frame_id, ring, 1, 3, 192, 600)
            payloads[1] = payloads[1][:192]
        elif variant == 3:
            headers[2] = m.FragmentHeader(frame_id, ring, 2, 3, 192, 600)
            payloads[2] = payloads[2][:192]
        for index in range(3):
            sent = None
            if variant == 4 and index == 1:
                sent = 208
            if variant == 5 and index == 2:
                sent = 192
            offset = m.frame_offset(pieces[index][0])
            put(2, number, headers[index], payloads[index], sent, offset, wait=gap if index == 0 else 0)
        case.expect(2, number, 0, NEVER)
    good = case.tagged(700, "udp6")
    for position, (header, payload) in enumerate(pieces_of(good, 0x4F, ring, 256)):
        put(2, good, header, payload, wait=gap if position == 0 else 0)

    # A header-only fragment of index 0 on port 1 is malformed, and the rest of its frame
    # follows on the same port after a gap (the header_only case sends it back to back).
    number = case.tagged(600, "udp4")
    pieces = pieces_of(number, 0x47, ring, 256)
    for index, (header, payload) in enumerate(pieces):
        put(2, number, header, payload, 0 if index == 0 else None, m.frame_offset(header), port=1,
            wait=gap if index < 2 else 0)
    case.expect(2, number, 0, NEVER)
    expect_delivered(case, receive, 2, start)
    case.counters(2, receive)

    # group 3: header checks, each in a fragment of its own
    start = len(receive.delivered)
    number = case.tagged(300, "raw")
    bad = [
        m.FragmentHeader(0x50, 6, 0, 1, 128, 128, reserved=1),
        m.FragmentHeader(0x51, 6, 0, 0, 128, 128),
        m.FragmentHeader(0x52, 6, 0, 65, 128, 8192),
        m.FragmentHeader(0x53, 6, 3, 3, 128, 300),
        m.FragmentHeader(0x54, 6, 0, 1, 0, 128),
        m.FragmentHeader(0x55, 6, 0, 1, 257, 257),
        m.FragmentHeader(0x56, 6, 0, 1, 64, 0),
        m.FragmentHeader(0x57, 6, 0, 1, 128, 8193),
        m.FragmentHeader(0x58, 6, 0, 2, 200, 128),
    ]
    for position, header in enumerate(bad):
        sent = max(8, min(256, header.payload_length))
        put(3, number, header, case.frames[number][:sent], sent, 0, port=position & 1)
    case.expect(3, number, 0, NEVER)
    good = case.tagged(300, "tcp6")
    send_frame(case, receive, 3, 1, good, 0x59, 6, 256, gap=gap)
    tiny = case.frame(bytes([0xA5]))
    send_frame(case, receive, 3, 0, tiny, 0x5A, 6, 256, gap=gap)
    expect_delivered(case, receive, 3, start)
    case.counters(3, receive)

    # group 4: verdicts, the padded TCP ACK first
    start = len(receive.delivered)
    ack = case.tagged(60, "tcp4", pad=bytes.fromhex("123400000000"))
    send_frame(case, receive, 4, 0, ack, 0x60, 7, 256)
    for variant, kind in enumerate(KINDS):
        number = case.tagged(333 + variant, kind, edit=lambda data: data.__setitem__(200, data[200] ^ 1))
        send_frame(case, receive, 4, variant & 1, number, 0x61 + variant, 7, 137)

    def zero_udp(data):
        data[14 + 20 + 6:14 + 20 + 8] = b"\x00\x00"
    number = case.tagged(200, "udp4", edit=zero_udp)
    send_frame(case, receive, 4, 1, number, 0x66, 7, 256)

    def ip_fragment(data):
        data[14 + 6] |= 0x20
    number = case.tagged(400, "tcp4", edit=ip_fragment)
    send_frame(case, receive, 4, 0, number, 0x67, 7, 128)
    number = case.tagged(1000, "udp6", pad=bytes(7))
    send_frame(case, receive, 4, 1, number, 0x68, 7, 129)
    number = case.tagged(777, "tcp4", vlan=100)
    send_frame(case, receive, 4, 0, number, 0x69, 7, 255)
    number = case.tagged(1400, "tcp6", pad=bytes.fromhex("ffff"))
    send_frame(case, receive, 4, 1, number, 0x6A, 7, 255)
    # 802.1Q: a tagged UDP datagram over IPv6 is checked, a frame with two tags is not
    number = case.tagged(500, "udp6", vlan=300)
    send_frame(case, receive, 4, 1, number, 0x6C, 7, 128)
    number = double_tagged(case, 600)
    send_frame(case, receive, 4, 0, number, 0x6D, 7, 256)
    # headers reach past index 0 (a 48-byte fragment 0 holds no L4 header), so not checked
    number = case.tagged(300, "tcp6")
    send_frame(case, receive, 4, 0, number, 0x6B, 7, 48)
    expect_delivered(case, receive, 4, start)
    case.counters(4, receive)

    # group 5: every entry busy, then a miss
    start = len(receive.delivered)
    numbers = []
    for position in range(ENTRIES):
        number = case.tagged(160, "raw")
        numbers.append(number)
        header, payload = pieces_of(number, 0x100 + position, 8, 128)[0]
        put(5, number, header, payload)
    extra = case.tagged(160, "tcp4")
    header, payload = pieces_of(extra, 0x200, 8, 128)[0]
    put(5, extra, header, payload)
    for position, number in enumerate(numbers):
        header, payload = pieces_of(number, 0x100 + position, 8, 128)[1]
        put(5, number, header, payload)
    for position, (header, payload) in enumerate(pieces_of(extra, 0x200, 8, 128)):
        put(5, extra, header, payload, wait=gap if position == 0 else 0)
    expect_delivered(case, receive, 5, start)
    case.counters(5, receive)

    # group 6: late duplicates with the reader held: of the frame being read (dropped alone)
    # and of a complete frame still queued behind it (discarded and skipped)
    start = len(receive.delivered)
    receive.reader_holds = True
    reading = case.tagged(2048, "tcp4")
    reading_pieces = pieces_of(reading, 0x301, 9, 256)
    for header, payload in reading_pieces:
        put(6, reading, header, payload)
    queued = case.tagged(700, "udp4")
    queued_pieces = pieces_of(queued, 0x302, 9, 256)
    for position, (header, payload) in enumerate(queued_pieces):
        put(6, queued, header, payload, wait=200 if position == 0 else 0)
    put(6, reading, *reading_pieces[3], flags=MARK, wait=200)
    put(6, queued, *queued_pieces[1], wait=20)
    receive.reader_holds = False
    receive.reader_finish()
    expect_delivered(case, receive, 6, start)
    case.expect(6, queued, 0, NEVER)
    case.counters(6, receive)

    # group 7: transmit checksum requests
    transmit_requests(case, 7)
    return case


def transmit_requests(case, group):
    for kind in KINDS:
        # The host may leave its pseudo-header sum in the field, which must not count.
        def pseudo_in_field(data):
            info = m.parse_l4(bytes(data))
            data[info.checksum_offset:info.checksum_offset + 2] = info.pseudo_sum.to_bytes(2, "big")
        number = case.tagged(300, kind, edit=pseudo_in_field)
        case.host_frame(group, number, 0, 2, True, 256)

        if kind.startswith("udp"):
            # a datagram whose checksum comes out 0, which is sent as 0xFFFF
            def zero_sum(data):
                _, value = m.l4_checksum(bytes(data))
                current = (data[-2] << 8) | data[-1]
                data[-2:] = m.fold(current + value).to_bytes(2, "big")
            number = case.tagged(300, kind, edit=zero_sum)
            assert m.l4_checksum(case.frames[number])[1] == 0xFFFF
            case.host_frame(group, number, 1, 3, True, 256)

    def garbage_field(data):
        data[14 + 20 + 16:14 + 20 + 18] = b"\xde\xad"
    number = case.tagged(500, "tcp4", edit=garbage_field)
    case.host_frame(group, number, 1, 4, False, 256)
    number = case.tagged(200, "raw")
    case.host_frame(group, number, 0, 4, True, 256)
    number = case.tagged(8192, "udp6")
    case.host_frame(group, number, 1, 5, True, 256)
    number = case.tagged(1000, "tcp4", vlan=7)
    case.host_frame(group, number, 0, 5, True, 256)
    number = double_tagged(case, 400)
    case.host_frame(group, number, 1, 5, True, 256)
    oversize = case.frame(bytes(8200))
    case.host_frame(group, oversize, 0, 5, False, 256)
    number = case.tagged(333, "udp4")
    case.host_frame(group, number, 1, 5, True, 256, flags=EMPTY_LAST)
    number = case.tagged(777, "tcp6")
    case.host_frame(group, number, 0, 5, True, 256)
    for name in ("tx_frames", "tx_bad_requests"):
        case.counter(group, name, case.transmit.counters[name])
    case.words.append(word(COUNTER, group, 0, 0, HOST_DROPS, 0, case.transmit.host_drops))


# timeouts

def timeout():
    case = Case("timeout")
    receive = receiver()

    # groups 1 to 4: 64 frames that lost a fragment, a batch of ENTRIES at a time, each
    # batch expiring before the next
    lost = 0
    group = 1
    while lost < 64:
        for position in range(min(ENTRIES, 64 - lost)):
            number = case.tagged(400, "tcp4")
            pieces = m.cut_frame(case.frames[number], 0x400 + lost, 10, 128)
            for index, (header, payload) in enumerate(pieces):
                if index != lost % len(pieces):
                    case.fragment(group, lost & 1, number, header, m.frame_offset(header))
                    receive.fragment(lost & 1, header.pack(), payload)
            case.expect(group, number, 0, NEVER)
            lost += 1
        receive.expire()
        receive.expire()
        case.counters(group, receive)
        group += 1

    # group 8: the last keys again, all delivered
    start = len(receive.delivered)
    for position in range(ENTRIES):
        number = case.tagged(400, "udp6")
        send_frame(case, receive, 8, (position + 1) & 1, number, 0x400 + 64 - ENTRIES + position, 10, 128)
    expect_delivered(case, receive, 8, start)
    case.counters(8, receive)

    # group 9: a frame in discard that never sees its last fragment retires by age, uncounted
    number = case.tagged(512, "tcp4")
    pieces = m.cut_frame(case.frames[number], 0x480, 10, 128)
    for index in (0, 0, 1):
        header, payload = pieces[index]
        case.fragment(9, 0, number, header, m.frame_offset(header))
        receive.fragment(0, header.pack(), payload)
    case.expect(9, number, 0, NEVER)
    receive.expire()
    case.counters(9, receive)

    # groups 10 to 17: in four rounds, the last fragments of ENTRIES - 2 open frames arrive four
    # cycles apart around the expiry, one cycle later in each round; each frame is delivered
    # whole or expires
    for group in (10, 12, 14, 16):
        for position in range(ENTRIES - 2):
            number = case.tagged(24, "raw")
            pieces = m.cut_frame(case.frames[number], 0x500 + group * 64 + position, 11, 8)
            for index in (0, 1):
                header, payload = pieces[index]
                case.fragment(group, position & 1, number, header, m.frame_offset(header))
            header, payload = pieces[2]
            case.fragment(group + 1, position & 1, number, header, m.frame_offset(header), 0,
                          [0, 4][position] if position < 2 else 6)
            case.expect(group, number, m.rx_status(11, m.VERDICT_NOT_CHECKED), MAY)

    # group 40: both ports at once with 8 KB frames, which needs every page back
    start = len(receive.delivered)
    for port in (0, 1):
        number = case.tagged(8192, "tcp4")
        send_frame(case, receive, 40, port, number, 0x600 + port, 12, 128, barrier=1)
    expect_delivered(case, receive, 40, start)
    return case


# a header-only fragment with the next packet right behind it

def header_only():
    case = Case("header_only")
    receive = receiver()
    for port in (0, 1):
        number = case.tagged(600, "udp4")
        pieces = m.cut_frame(case.frames[number], 0x48 + port, 5, 256)
        for index, (header, payload) in enumerate(pieces):
            sent = 0 if index == 0 else None
            case.fragment(1, port, number, header, m.frame_offset(header), 0, 0, sent)
            receive.fragment(port, header.pack(), payload, index == 0)
        case.expect(1, number, 0, NEVER)
        good = case.tagged(300, "tcp4")
        send_frame(case, receive, 1, port, good, 0x4A + port, 5, 256)
    expect_delivered(case, receive, 1)
    case.counters(1, receive)

    # group 2: a fragment accepted behind a header-only one finds its frame discarding at the
    # merge, while the next fragment of that port is dropped by frame_match. Payload lengths
    # and gaps are swept so that the two drops meet in one cycle on each port.
    before = dict(receive.counters)
    frame_id = 0x70
    for port in (0, 1):
        for length in (8, 16, 24, 32):
            for wait in (0, 1, 2):
                number = case.tagged(2 * length + 8, "raw")
                pieces = m.cut_frame(case.frames[number], frame_id, 7, length)
                frame_id += 1
                for index, (header, payload) in enumerate(pieces):
                    sent = 0 if index == 0 else None
                    gap = 64 if index == 0 else (wait if index == 2 else 0)
                    case.fragment(2, port, number, header, m.frame_offset(header), 0, gap, sent)
                    receive.fragment(port, header.pack(), payload, index == 0)
                case.expect(2, number, 0, NEVER)
    for name in RECEIVE_COUNTERS:
        case.counter(2, name, receive.counters[name] - before[name])
    return case


# header-only packets back to back, each port then a whole frame right behind them

def header_burst():
    case = Case("header_burst")
    receive = receiver()

    # four one-fragment frames on port 0, the three fragments of one frame on port 1
    for position in range(4):
        number = case.tagged(64 + 8 * position, "raw")
        header, payload = m.cut_frame(case.frames[number], 0x60 + position, 6, 256)[0]
        case.fragment(1, 0, number, header, 0, 0, 0, 0)
        receive.fragment(0, header.pack(), payload, True)
        case.expect(1, number, 0, NEVER)
    number = case.tagged(600, "udp4")
    for header, payload in m.cut_frame(case.frames[number], 0x68, 6, 256):
        case.fragment(1, 1, number, header, m.frame_offset(header), 0, 0, 0)
        receive.fragment(1, header.pack(), payload, True)
    case.expect(1, number, 0, NEVER)
    for port in (0, 1):
        good = case.tagged(400, "tcp6")
        send_frame(case, receive, 1, port, good, 0x6A + port, 6, 256)
    expect_delivered(case, receive, 1)
    case.counters(1, receive)
    return case


# runs of header-only packets on both ports at once, long enough to fill the parser records

def header_flood(name, frame_size, more=(), exact=False):
    """Runs of header-only fragments, cut into frames of frame_size fragments each. The first
    fragment of a frame discards it as malformed, and the others end as discard drops. The
    groups in more give the runs of both ports and how many one-fragment frames open each.
    With exact, the case gives every counter but the header errors and discard drops, which
    the bench checks against each other."""
    case = Case(name)
    receive = receiver()
    frame_id = 0x800
    port_drops = [["rx%d_duplicates" % port, "rx%d_header_errors" % port, "rx%d_no_entry" % port,
                   "rx%d_discard_drops" % port] for port in (0, 1)]
    fates = port_drops[0] + port_drops[1] + ["rx_length_errors"]

    def flood(group, runs, taken, lead=(0, 0)):
        nonlocal frame_id
        before = dict(receive.counters)
        start = len(receive.delivered)
        frames = [0, 0]
        for port in (0, 1):
            sizes = [1] * lead[port] + [min(frame_size, runs[port] - first)
                                        for first in range(lead[port], runs[port], frame_size)]
            # A header error can only take a later packet, so each frame counts one length error.
            assert not exact or sum(sizes[:-1]) < taken
            for position, size in enumerate(sizes):
                number = case.tagged(8 * size, "raw")
                for header, payload in m.cut_frame(case.frames[number], frame_id, 12, 8):
                    barrier = 1 if position == 0 and header.index == 0 and runs[1 - port] else 0
                    case.fragment(group, port, number, header, m.frame_offset(header), 0, 0, 0, barrier)
                    receive.fragment(port, header.pack(), payload, True)
                case.expect(group, number, 0, NEVER)
                frames[port] += 1
                frame_id += 1
            # a whole frame once the records have drained
            good = case.tagged(400, "tcp6")
            send_frame(case, receive, group, port, good, frame_id, 12, 256, gap=32 if runs[port] else 64)
            frame_id += 1
        expect_delivered(case, receive, group, start)
        if exact:
            # A packet that the parser drops as a header error is one discard drop less.
            for port in (0, 1):
                discard_drops = "rx%d_discard_drops" % port
                assert receive.counters[discard_drops] - before[discard_drops] == runs[port] - frames[port]
            open_fates = [names[1] for names in port_drops] + [names[3] for names in port_drops]
        else:
            open_fates = fates
        for name in RECEIVE_COUNTERS:
            if name not in open_fates:
                case.counter(group, name, receive.counters[name] - before[name])
        drops = sum(receive.counters[name] - before[name] for name in fates)
        case.words.append(word(FLOOD, group, flags=FLOOD_EXACT if exact else 0, a=runs[0], b=runs[1],
                               c=taken | (frames[0] << 16) | (frames[1] << 32) | (drops << 48)))

    # group 1: port 0 alone, so the merge can take each of its fragments at once
    flood(1, (40, 0), 40)

    # groups 2 to 5: both ports, the merge taking them by turns. The first 11 of a run are
    # always taken, and a longer run may lose later headers as header errors.
    for group, run in ((2, 11), (3, 12), (4, 16), (5, 24)):
        flood(group, (run, run), 11)
    # then the caller's groups. One-fragment frames ahead of a long one hold its index 0 at
    # the merge, so more of its fragments are accepted before the frame goes to discard.
    group = 5
    for runs, lead in more:
        group += 1
        flood(group, runs, 11, lead)

    # last group: every entry open at once, to show that no flood left an entry behind
    group += 1
    before = dict(receive.counters)
    start = len(receive.delivered)
    numbers = [case.tagged(160, "raw") for _ in range(ENTRIES)]
    pieces = [m.cut_frame(case.frames[number], 0x900 + position, 13, 128) for position, number in enumerate(numbers)]
    for index in (0, 1):
        for position, number in enumerate(numbers):
            header, payload = pieces[position][index]
            case.fragment(group, position & 1, number, header, m.frame_offset(header))
            receive.fragment(position & 1, header.pack(), payload)
    expect_delivered(case, receive, group, start)
    for name in RECEIVE_COUNTERS:
        case.counter(group, name, receive.counters[name] - before[name])
    case.words.append(word(FLOOD, group))
    return case


# page pressure

def pages():
    rng = random.Random(5)
    case = Case("pages")
    receive = receiver(page_caps=(64, 64))

    # group 1: three 8 KB frames of 128-byte fragments interleaved on port 0, opened more
    # than a tick apart so that their ages differ
    numbers = [case.tagged(8192, kind) for kind in ("tcp4", "udp4", "tcp6")]
    pieces = [m.cut_frame(case.frames[number], 0x700 + position, 13, 128)
              for position, number in enumerate(numbers)]
    start = len(receive.delivered)
    for index in range(64):
        for position, number in enumerate(numbers):
            header, payload = pieces[position][index]
            gap = 1100 if index == 0 and position > 0 else 0
            case.fragment(1, 0, number, header, m.frame_offset(header), 0, gap)
            receive.fragment(0, header.pack(), payload)
    delivered = {case.number_of(d.data) for d in receive.delivered[start:]}
    for number in numbers:
        if number not in delivered:
            case.expect(1, number, 0, NEVER)
    expect_delivered(case, receive, 1, start)
    case.counters(1, receive, ["rx_frames", "rx_page_recoveries", "rx_timeouts"] + DROPS)

    # group 2: ordinary multi-fragment traffic on both ports after recovery
    start = len(receive.delivered)
    before = dict(receive.counters)
    for position in range(24):
        size = rng.choice([512, 1500, 3000, 4096, 8192])
        number = case.tagged(size, rng.choice(KINDS))
        send_frame(case, receive, 2, position & 1, number, 0x800 + position, 14, rng.choice([128, 136, 256]))
    expect_delivered(case, receive, 2, start)
    case.counters(2, receive, ["rx_frames", "rx_page_recoveries", "rx_timeouts"] + DROPS)

    # group 3: 8 KB frames back to back on one port, then on the other
    start = len(receive.delivered)
    for position in range(4):
        number = case.tagged(8192, "udp4")
        send_frame(case, receive, 3, position // 2, number, 0x900 + position, 15, 128)
    expect_delivered(case, receive, 3, start)
    case.counters(3, receive, ["rx_frames", "rx_page_recoveries"])

    # group 4: an older open frame holds only port 1 pages when port 0 runs out, so recovery
    # must pass over it and discard the older of two 8 KB frames on port 0
    held = case.tagged(2048, "tcp4")
    held_pieces = m.cut_frame(case.frames[held], 0x980, 12, 256)
    for header, payload in held_pieces[:-1]:
        case.fragment(4, 1, held, header, m.frame_offset(header))
        receive.fragment(1, header.pack(), payload)
    numbers = [case.tagged(8192, kind) for kind in ("udp6", "tcp4")]
    pieces = [m.cut_frame(case.frames[number], 0x981 + position, 12, 128)
              for position, number in enumerate(numbers)]
    start = len(receive.delivered)
    for index in range(64):
        for position, number in enumerate(numbers):
            header, payload = pieces[position][index]
            gap = 1100 if index == 0 else 0
            case.fragment(4, 0, number, header, m.frame_offset(header), 0, gap)
            receive.fragment(0, header.pack(), payload)
    delivered = {case.number_of(d.data) for d in receive.delivered[start:]}
    assert held not in delivered and numbers[1] in delivered and numbers[0] not in delivered
    case.expect(4, numbers[0], 0, NEVER)
    expect_delivered(case, receive, 4, start)
    case.counters(4, receive, ["rx_frames", "rx_page_recoveries"] + DROPS)

    # group 5: the held frame's last fragment completes it
    start = len(receive.delivered)
    header, payload = held_pieces[-1]
    case.fragment(5, 1, held, header, m.frame_offset(header))
    receive.fragment(1, header.pack(), payload)
    expect_delivered(case, receive, 5, start)
    assert len(receive.delivered) == start + 1

    # group 6: 8-byte fragments back to back on both ports, so that the merge takes each
    # port every other cycle and several records of a port wait for it at once
    start = len(receive.delivered)
    before = dict(receive.counters)
    for position in range(24):
        port = position & 1
        number = case.tagged(rng.choice([64, 72, 96]), rng.choice(KINDS))
        send_frame(case, receive, 6, port, number, 0xA00 + position, 6, 8, barrier=int(position < 2))
    expect_delivered(case, receive, 6, start)
    for name in RECEIVE_COUNTERS:
        case.counter(6, name, receive.counters[name] - before[name])

    def older_recovered(group, numbers, start, before):
        """Recovery took the older of two frames on one port, and the younger completed."""
        delivered = {case.number_of(d.data) for d in receive.delivered[start:]}
        assert delivered == {numbers[1]}
        case.expect(group, numbers[0], 0, NEVER)
        expect_delivered(case, receive, group, start)
        for name in ["rx_frames", "rx_page_recoveries"] + DROPS:
            case.counter(group, name, receive.counters[name] - before[name])

    # group 7: as group 4 with the ports swapped, and older port 0 frames in every entry but
    # the two of port 1. The first port 1 frame waits long enough for a tick to pass after
    # the last of them.
    held = []
    for position in range(ENTRIES - 2):
        number = case.tagged(64, "udp4")
        held_pieces = m.cut_frame(case.frames[number], 0xB00 + position, 12, 32)
        header, payload = held_pieces[0]
        case.fragment(7, 0, number, header, m.frame_offset(header))
        receive.fragment(0, header.pack(), payload)
        held.append((number, held_pieces[1]))
    numbers = [case.tagged(8192, kind) for kind in ("tcp6", "udp4")]
    pieces = [m.cut_frame(case.frames[number], 0xB80 + position, 12, 128)
              for position, number in enumerate(numbers)]
    start = len(receive.delivered)
    before = dict(receive.counters)
    for index in range(64):
        for position, number in enumerate(numbers):
            header, payload = pieces[position][index]
            gap = (1300 if position == 0 else 1100) if index == 0 else 0
            case.fragment(7, 1, number, header, m.frame_offset(header), 0, gap)
            receive.fragment(1, header.pack(), payload)
    older_recovered(7, numbers, start, before)

    # group 8: the last fragments of the older port 0 frames complete every one
    start = len(receive.delivered)
    for number, (header, payload) in held:
        case.fragment(8, 0, number, header, m.frame_offset(header))
        receive.fragment(0, header.pack(), payload)
    expect_delivered(case, receive, 8, start)
    assert len(receive.delivered) == start + len(held)

    # groups 9 to 16: recovery on port 1 between two open port 1 frames a tick apart, the
    # older one opened right after an older port 0 frame and the younger one right after a
    # younger port 0 frame in entry order. Each group waits for the one before, so the
    # frames open in this order: held_a, older, spacer, (a tick) younger, then the spacer
    # completes and (a tick later) held_b takes its place.
    def half(number, frame_id, index):
        return m.cut_frame(case.frames[number], frame_id, 12, 32)[index]

    def one(group, port, number, piece):
        header, payload = piece
        case.fragment(group, port, number, header, m.frame_offset(header))
        receive.fragment(port, header.pack(), payload)

    held_a = case.tagged(64, "udp4")
    spacer = case.tagged(64, "tcp4")
    held_b = case.tagged(64, "udp4")
    numbers = [case.tagged(8192, kind) for kind in ("udp6", "tcp4")]
    pieces = [m.cut_frame(case.frames[number], 0xC80 + position, 12, 128)
              for position, number in enumerate(numbers)]
    one(9, 0, held_a, half(held_a, 0xC90, 0))
    one(10, 1, numbers[0], pieces[0][0])
    one(11, 0, spacer, half(spacer, 0xC91, 0))
    one(12, 1, numbers[1], pieces[1][0])
    start = len(receive.delivered)
    one(13, 0, spacer, half(spacer, 0xC91, 1))
    expect_delivered(case, receive, 13, start)
    assert len(receive.delivered) == start + 1
    one(14, 0, held_b, half(held_b, 0xC92, 0))
    start = len(receive.delivered)
    before = dict(receive.counters)
    for index in range(1, 64):
        for position, number in enumerate(numbers):
            one(15, 1, number, pieces[position][index])
    older_recovered(15, numbers, start, before)
    start = len(receive.delivered)
    one(16, 0, held_a, half(held_a, 0xC90, 1))
    one(16, 0, held_b, half(held_b, 0xC92, 1))
    expect_delivered(case, receive, 16, start)
    assert len(receive.delivered) == start + 2
    return case


# reader backlog and long transmit frames

def backlog():
    rng = random.Random(7)
    case = Case("backlog")
    receive = receiver()
    for group in (1, 2):
        start = len(receive.delivered)
        for position in range(40):
            size = rng.choice([64, 200, 700, 1500, 2500])
            number = case.tagged(size, random_kind(rng))
            ring = rng.randrange(16)
            send_frame(case, receive, group, position & 1, number, (group << 8) + position, ring,
                       rng.choice([128, 136, 256]))
        expect_delivered(case, receive, group, start)
        case.counters(group, receive, ["rx_frames", "rx_timeouts", "rx_page_recoveries", "rx0_discard_drops",
                                       "rx1_discard_drops"] + DROPS)

    # group 3: transmit frames longer than the crossing, back to back, with host gaps
    for position in range(10):
        number = case.tagged(rng.choice([1500, 2048, 4000, 8192]), rng.choice(KINDS))
        case.host_frame(3, number, position & 1, rng.randrange(16), True, 256, gap=rng.randrange(3))
    return case


# transmit credits withheld on one ring

def credits():
    rng = random.Random(9)
    case = Case("credits")

    # group 1: ring 3 of port 0 never gets a credit. Its five small frames come first and
    # hold the port's lowest five slots, so the frames behind them use the upper slots.
    stuck = 5
    for position in range(stuck):
        number = case.tagged(256, "udp4")
        case.host_frame(1, number, 0, 3, True, 256, mode=NEVER)
    for position in range(48):
        port = position & 1
        if port == 0 and position % 8 == 0:
            continue
        ring = rng.choice([0, 1, 2, 4, 5, 6, 7])
        number = case.tagged(rng.choice([300, 1000, 2000, 4000]), rng.choice(KINDS))
        case.host_frame(1, number, port, ring, True, 256)
    case.counter(1, "tx_bad_requests", 0)
    case.counter(2, "tx_ring_timeouts", stuck)

    # group 3: ring 3 of port 0 gets credits again and runs; how many of the stuck frames
    # took a frame ID before the timeout depends on timing
    for position in range(4):
        number = case.tagged(1200, "tcp4")
        case.host_frame(3, number, 0, 3, True, 256, any_id=True)

    # group 4: ring 0 of port 0, with its credits used up and then returned in consecutive
    # cycles while its fragments wait (fifteen fragments in all)
    for position in range(3):
        number = case.tagged(1200, "udp6")
        case.host_frame(4, number, 0, 0, True, 256, any_id=True)
    return case


# registers and statistics

def registers():
    rng = random.Random(15)
    case = Case("registers")
    receive = receiver()
    for position in range(16):
        number = case.tagged(rng.choice([100, 600, 1500]), rng.choice(KINDS))
        send_frame(case, receive, 1, position & 1, number, 0xE00 + position, 4, rng.choice([128, 256]))
        case.host_frame(1, case.tagged(rng.choice([100, 1000]), rng.choice(KINDS)), position & 1, 8, True, 256)
    expect_delivered(case, receive, 1)
    for name in ("rx0_fragments", "rx1_fragments", "rx_frames", "rx_checksum_bad", "rx0_duplicates",
                 "rx1_duplicates"):
        case.counter(1, name, receive.counters[name])
    for name in ("tx_frames", "tx0_frames", "tx1_frames", "tx0_fragments", "tx1_fragments"):
        case.counter(1, name, case.transmit.counters[name])
    return case


# resets

def resets(name, seed):
    rng = random.Random(seed)
    case = Case(name)
    receive = receiver()

    # group 1: traffic in flight when a reset hits; each frame may be lost
    for position in range(24):
        ring = rng.randrange(16)
        number = case.tagged(rng.choice([300, 900, 2000]), rng.choice(KINDS))
        send_frame(case, None, 1, position & 1, number, 0xA00 + position, ring, 256)
        case.expect(1, number, status_of(case, number, ring, 256), MAY)
        case.host_frame(1, case.tagged(rng.choice([300, 1500, 3000]), rng.choice(KINDS)), position & 1,
                        rng.randrange(16), True, 256, mode=MAY, any_id=True)

    # group 2: traffic after the resets, all of it delivered
    start = len(receive.delivered)
    for position in range(8):
        number = case.tagged(rng.choice([128, 600, 1500]), rng.choice(KINDS))
        send_frame(case, receive, 2, position & 1, number, 0xB00 + position, 1, 256)
        case.host_frame(2, case.tagged(rng.choice([128, 700]), rng.choice(KINDS)), position & 1, 6, True,
                        256, any_id=True)
    expect_delivered(case, receive, 2, start)

    # group 3: entry 0 holds one of two fragments when the core reset comes
    number = case.tagged(400, "tcp4")
    header, payload = m.cut_frame(case.frames[number], 0xC00, 2, 256)[0]
    case.fragment(3, 0, number, header, m.frame_offset(header))
    case.expect(3, number, 0, NEVER)

    # groups 4 and 5: a new two-fragment frame after the reset, its second fragment held back
    number = case.tagged(400, "udp4")
    pieces = m.cut_frame(case.frames[number], 0xC01, 2, 256)
    case.fragment(4, 1, number, pieces[0][0], 0)
    case.expect(4, number, 0, NEVER)
    case.fragment(5, 0, number, pieces[1][0], m.frame_offset(pieces[1][0]))
    case.expect(5, number, status_of(case, number, 2, 256), MUST)

    # group 70: transmit frames cut at 128 bytes, written while the core was in reset
    for position in range(4):
        case.host_frame(70, case.tagged(1000, "tcp4"), position & 1, 9, True, 128, any_id=True)

    # groups 6 and up: one small frame each way, sent after every swept reset
    for group in range(6, 70):
        number = case.tagged(200, "tcp4")
        send_frame(case, None, group, group & 1, number, 0xD00 + group, 3, 128)
        case.expect(group, number, status_of(case, number, 3, 128), MUST)
        case.host_frame(group, case.tagged(300, "udp4"), group & 1, 7, True, 256, any_id=True)
    return case


# staging write queue: four queued words and a fifth write

def staging():
    case = Case("staging")

    # group 1, in page order from reset: the frames that both fragmenters start on, with
    # port 0 filled to its eight frame slots by frames of ring 5, so that frame A waits
    # for a slot. Frames A, B and C follow on pages 12, 13 and 2 once the first ring 5 frame
    # (page 2) has gone.
    layout = [(64, "udp4", 0, 1), (16, "raw", 1, 2), (16, "raw", 0, 5), (16, "raw", 1, 6),
              (16, "raw", 0, 5), (64, "udp4", 1, 2)]
    layout += [(16, "raw", 0, 5)] * 5
    layout += [(16, "raw", 1, 6)]
    layout += [(32, "raw", 0, 7), (16, "raw", 1, 8), (200, "udp4", 1, 8), (100, "udp4", 1, 8)]
    for length, kind, port, ring in layout:
        case.host_frame(1, case.tagged(length, kind), port, ring, True, 256)
    return case


# receive page caps of 8 with frames of ten 128-byte fragments

def caps_both():
    case = Case("caps_both")
    receive = receiver(page_caps=(8, 8))
    frame_ids = [0x100 * ring for ring in range(16)]

    def send(group, port, number, ring, barrier=0):
        frame_ids[ring] += 1
        send_frame(case, receive, group, port, number, frame_ids[ring], ring, 128, barrier=barrier)

    def lead(group, ports):
        start = len(receive.delivered)
        for position in range(60):
            for port in ports:
                send(group, port, case.tagged(128, KINDS[position % 4]), 4 + port)
        expect_delivered(case, receive, group, start)
        assert len(receive.delivered) == start + 60 * len(ports)

    # A port may hold 8 pages and one more for its queue credit, so a frame of ten fragments
    # can never be complete. Its ninth fragment takes the ninth page, the port is then over its
    # cap with no credit, and the frame ends by a page recovery of its own port. The tenth
    # fragment comes on the credits that return and counts as a discard drop. The frame after
    # it on the same port must be delivered.
    def over_cap(group, ports):
        start = len(receive.delivered)
        before = dict(receive.counters)
        over = []
        for port in ports:
            number = case.tagged(1280, "tcp4")
            send(group, port, number, port, barrier=int(len(ports) == 2))
            over.append(number)
        for port in ports:
            send(group, port, case.tagged(128, "udp4"), 8 + port)
        delivered = {case.number_of(d.data) for d in receive.delivered[start:]}
        assert len(delivered) == len(ports) and not delivered & set(over)
        for number in over:
            case.expect(group, number, 0, NEVER)
        expect_delivered(case, receive, group, start)
        change = {name: receive.counters[name] - before[name] for name in RECEIVE_COUNTERS}
        assert change["rx_page_recoveries"] == len(ports) and change["rx_timeouts"] == 0
        for port in ports:
            assert change["rx%d_discard_drops" % port] == 1 and change["rx%d_fragments" % port] == 11
        for name in RECEIVE_COUNTERS:
            case.counter(group, name, change[name])

    # groups 1 and 2: port 0 alone
    lead(1, [0])
    over_cap(2, [0])

    # groups 3 and 4: both ports, the ten-fragment frames starting in the same cycle
    lead(3, [0, 1])
    over_cap(4, [0, 1])
    return case


# page recovery with both ports waiting at the reset caps, and a recovery that meets an age timeout

def recovery_reset_caps():
    case = Case("recovery_reset_caps")
    receive = receiver()

    # group 1: frame X takes 32 pages of port 0 and 31 of port 1, then Y0 and Y1, opened more
    # than a tick after X, take the other 65 reset credits of each port. The pool is full, and
    # each port's 65th packet, sent on its queue credit, waits for a page with no frame complete.
    older = case.tagged(8192, "tcp4")
    younger = [case.tagged(8192, kind) for kind in ("udp4", "tcp6")]
    older_pieces = m.cut_frame(case.frames[older], 0x1A0, 1, 128)
    younger_pieces = [m.cut_frame(case.frames[number], 0x1B0 + port, 2 + port, 128)
                      for port, number in enumerate(younger)]
    split = [list(range(0, 32)), list(range(32, 63))]
    for port in (0, 1):
        for position, index in enumerate(split[port]):
            header, payload = older_pieces[index]
            case.fragment(1, port, older, header, m.frame_offset(header), barrier=int(position == 0))
    for port in (0, 1):
        for index in range(64):
            header, payload = younger_pieces[port][index]
            case.fragment(1, port, younger[port], header, m.frame_offset(header), gap=700 if index == 0 else 0)

    # the model in arrival order: X on both ports, then Y0 and Y1 up to the pool
    for position in range(32):
        for port in (0, 1):
            if position < len(split[port]):
                header, payload = older_pieces[split[port][position]]
                receive.fragment(port, header.pack(), payload)
    sent = [65 - len(split[0]), 65 - len(split[1])]
    for index in range(max(sent)):
        for port in (0, 1):
            if index < sent[port]:
                header, payload = younger_pieces[port][index]
                receive.fragment(port, header.pack(), payload)
    start = len(receive.delivered)
    assert receive.recover(0) and receive.find(1, 0x1A0) is not None
    for port in (0, 1):
        for header, payload in younger_pieces[port][sent[port]:]:
            receive.fragment(port, header.pack(), payload)
    delivered = {case.number_of(d.data) for d in receive.delivered[start:]}
    assert delivered == set(younger)
    case.expect(1, older, 0, NEVER)
    expect_delivered(case, receive, 1, start)
    assert receive.counters["rx_page_recoveries"] == 1 and receive.counters["rx_timeouts"] == 0
    case.counters(1, receive)

    # group 2: the last fragment of X finds it discarding
    before = dict(receive.counters)
    header, payload = older_pieces[63]
    case.fragment(2, 1, older, header, m.frame_offset(header))
    receive.fragment(1, header.pack(), payload)
    assert receive.find(1, 0x1A0) is None
    for name in RECEIVE_COUNTERS:
        case.counter(2, name, receive.counters[name] - before[name])
    return case


# rounds of recovery_timeout, one tick boundary each
ROUNDS = 12


def recovery_timeout():
    case = Case("recovery_timeout")
    receive = receiver(page_caps=(1, 96))

    # group 1: port 0 spends its reset credits on one-fragment frames
    start = len(receive.delivered)
    for position in range(64):
        number = case.tagged(32, "raw")
        send_frame(case, receive, 1, 0, number, 0x1C0 + position, 5, 32)
    expect_delivered(case, receive, 1, start)
    assert len(receive.delivered) == start + 64
    case.counters(1, receive)

    # groups 10 and up, two a round: frame F takes port 0's one page, and frame W, sent on the
    # queue credit, takes a second one beyond the cap. One of them may go by recovery, and the
    # rest go by their age. The bench times both against the tick and checks the rx_timeouts
    # and rx_page_recoveries of each round.
    for round_number in range(ROUNDS):
        for position in (0, 1):
            group = 10 + 2 * round_number + position
            number = case.tagged(16, "raw")
            header, payload = m.cut_frame(case.frames[number], 0x1D00 + 2 * round_number + position, 7, 8)[0]
            case.fragment(group, 0, number, header, m.frame_offset(header))
            receive.fragment(0, header.pack(), payload)
            case.expect(group, number, 0, NEVER)
        receive.expire()
    assert receive.counters["rx_timeouts"] + receive.counters["rx_page_recoveries"] == 2 * ROUNDS
    for name in RECEIVE_COUNTERS:
        if name not in ("rx_timeouts", "rx_page_recoveries"):
            case.counter(9, name, receive.counters[name])
    return case


# a fragment size written with bits above the field

def fragment_field():
    case = Case("fragment_field")
    number = case.tagged(3000, "udp4")
    case.host_frame(1, number, 0, 3, True, 128)
    for name in ("tx_frames", "tx0_frames", "tx1_frames", "tx0_fragments", "tx1_fragments", "tx_bad_requests"):
        case.counter(1, name, case.transmit.counters[name])
    return case


# a receive page cap of 0 on port 0

def cap_zero():
    """Port 0 sends 70 one-fragment frames after its cap is set to 0.

    A cap holds back only the page credits, and the queue credit lies outside it, so every
    packet sent within the credits is taken. No frame here depends on the cap, and the model
    runs without one.
    """
    case = Case("cap_zero")
    receive = receiver()
    for position in range(70):
        number = case.tagged(64, KINDS[position % 4] if position % 5 else "raw")
        send_frame(case, receive, 1, 0, number, 0x1E00 + position, 6, 256)
    expect_delivered(case, receive, 1)
    assert len(receive.delivered) == 70
    case.counters(1, receive)
    return case


# a frame ID that comes back while an old entry of its key may still live

RETURN_RING = 5
RETURN_ID = 0x1234


def id_return():
    """A frame that lost a fragment, every other ID of its ring once, then its ID again.

    Only the first one-byte frame goes into the case file, and the bench repeats it with
    each ID. The model takes the whole sequence, with the old entry expired and retired
    before the ID returns.
    """
    case = Case("id_return")
    receive = receiver()

    # group 1: index 0 of two, on port 0
    lost = case.tagged(128, "raw")
    header, payload = m.cut_frame(case.frames[lost], RETURN_ID, RETURN_RING, 64)[0]
    case.fragment(1, 0, lost, header, m.frame_offset(header))
    receive.fragment(0, header.pack(), payload)
    case.expect(1, lost, 0, NEVER)

    # group 2: the one-byte frame that the bench sends with IDs 0x1235 to 0x1233
    tiny = case.frame(bytes([0x5C]))
    header, payload = m.cut_frame(case.frames[tiny], (RETURN_ID + 1) & 0xFFFF, RETURN_RING, 1)[0]
    case.fragment(2, 1, tiny, header, m.frame_offset(header))
    case.expect(2, tiny, m.rx_status(RETURN_RING, m.VERDICT_NOT_CHECKED), MAY)
    # the model's delivery list is emptied as it goes, since its reader searches the list
    delivered = 0
    for step in range(1, 65536):
        header.frame_id = (RETURN_ID + step) & 0xFFFF
        receive.fragment(step & 1, header.pack(), payload)
        delivered += len(receive.delivered)
        receive.delivered.clear()
    assert delivered == 65535
    receive.expire()
    receive.expire()

    # group 3: the whole frame with the returning ID, on port 0
    start = len(receive.delivered)
    number = case.tagged(64, "raw")
    send_frame(case, receive, 3, 0, number, RETURN_ID, RETURN_RING, 64)
    expect_delivered(case, receive, 3, start)
    assert len(receive.delivered) == start + 1
    case.counters(3, receive, [name for name in RECEIVE_COUNTERS
                               if name not in ("rx_frames", "rx0_no_entry", "rx1_no_entry")])
    return case


# receive rules at the ports: long last fragments, header floods against credits,
# completion against discard, host back-pressure, short L4 segments, contradicting lengths

def cut_with_last(data, frame_id, ring, fragment_length, count):
    """Receive fragments of a frame whose last fragment may be longer than the others."""
    last_length = len(data) - fragment_length * (count - 1)
    assert 1 <= last_length <= m.MAX_PAYLOAD
    fragments = []
    for index in range(count):
        start = index * fragment_length
        end = len(data) if index == count - 1 else start + fragment_length
        header = m.FragmentHeader(frame_id, ring, index, count, end - start, len(data))
        fragments.append((header, data[start:end]))
    return fragments


def put_pieces(case, receive, group, port, number, pieces, order=None):
    for index in range(len(pieces)) if order is None else order:
        header, payload = pieces[index]
        case.fragment(group, port, number, header, m.frame_offset(header))
        receive.fragment(port, header.pack(), payload)


def group_counters(case, group, receive, before, names=RECEIVE_COUNTERS):
    for name in names:
        case.counter(group, name, receive.counters[name] - before[name])


def long_last():
    case = Case("long_last")
    receive = receiver()
    # frame length, common length, count, arrival order, port
    shapes = [(250, 100, 2, None, 0), (512, 128, 3, None, 1), (264, 16, 5, None, 0), (257, 1, 2, None, 1),
              (400, 72, 3, [2, 0, 1], 0), (1000, 150, 6, [5, 1, 0, 3, 2, 4], 1), (8100, 128, 63, None, 0)]
    for group, (length, fragment_length, count, order, port) in enumerate(shapes, 1):
        start = len(receive.delivered)
        number = case.tagged(length, "tcp4" if group & 1 else "udp6")
        pieces = cut_with_last(case.frames[number], group, 0, fragment_length, count)
        assert pieces[-1][0].payload_length > fragment_length
        put_pieces(case, receive, group, port, number, pieces, order)
        expect_delivered(case, receive, group, start)
        assert len(receive.delivered) == start + 1
    case.counters(20, receive, ["rx_frames", "rx_length_errors", "rx_timeouts"] + DROPS)
    return case


def flood_credits():
    """Header-only runs, each sent as one frame on both ports from the same cycle, with flood
    records that the bench checks as in header_flood."""
    case = Case("flood_credits")
    receive = receiver()
    port_drops = [["rx%d_duplicates" % port, "rx%d_header_errors" % port, "rx%d_no_entry" % port,
                   "rx%d_discard_drops" % port] for port in (0, 1)]
    fates = port_drops[0] + port_drops[1] + ["rx_length_errors"]
    open_fates = [names[1] for names in port_drops] + [names[3] for names in port_drops]
    frame_id = 0x2000
    for group, run in enumerate((16, 24, 16), 1):
        before = dict(receive.counters)
        start = len(receive.delivered)
        for port in (0, 1):
            number = case.tagged(8 * run, "raw")
            for header, payload in m.cut_frame(case.frames[number], frame_id, 12, 8):
                case.fragment(group, port, number, header, m.frame_offset(header), 0, 0, 0, int(header.index == 0))
                receive.fragment(port, header.pack(), payload, True)
            case.expect(group, number, 0, NEVER)
            good = case.tagged(400, "tcp6")
            send_frame(case, receive, group, port, good, frame_id + 1, 12, 256, gap=32)
            frame_id += 2
        expect_delivered(case, receive, group, start)
        assert len(receive.delivered) == start + 2
        for port in (0, 1):
            discard_drops = "rx%d_discard_drops" % port
            assert receive.counters[discard_drops] - before[discard_drops] == run - 1
        group_counters(case, group, receive, before, [name for name in RECEIVE_COUNTERS if name not in open_fates])
        drops = sum(receive.counters[name] - before[name] for name in fates)
        case.words.append(word(FLOOD, group, flags=FLOOD_EXACT, a=run, b=run,
                               c=11 | (1 << 16) | (1 << 32) | (drops << 48)))
    return case


def discard_complete(delays=range(-2, 13)):
    case = Case("discard_complete")

    # groups 1 to 11, counted in group 90: a 40-byte one-fragment frame on port 0 and the same
    # fragment on port 1, whose header comes 0 to 10 cycles after port 0's. The model holds the
    # reader, so the copy meets a frame being read. The bench takes the frame as delivered or
    # discarded.
    receive = receiver(reader_holds=True)
    before = dict(receive.counters)
    for distance in range(11):
        group = 1 + distance
        number = case.tagged(40, "udp4")
        header, payload = m.cut_frame(case.frames[number], 0x300 + distance, 3, 256)[0]
        case.fragment(group, 0, number, header, 0, barrier=1)
        case.fragment(group, 1, number, header, 0, gap=distance, barrier=1)
        receive.fragment(0, header.pack(), payload)
        receive.fragment(1, header.pack(), payload)
        case.expect(group, number, m.rx_status(3, m.rx_verdict(case.frames[number], 40)), MAY)
        receive.reader_finish()
    assert receive.counters["rx1_duplicates"] - before["rx1_duplicates"] == 11
    group_counters(case, 90, receive, before,
                   [name for name in RECEIVE_COUNTERS if name not in ("rx_frames", "rx0_discard_drops")])

    # group 100: port 0 spends its reset credits at a cap of 8 pages
    receive = receiver(page_caps=(8, 96))
    start = len(receive.delivered)
    for position in range(60):
        number = case.tagged(128, KINDS[position % 4])
        send_frame(case, receive, 100, 0, number, 0x400 + position, 4, 128)
    expect_delivered(case, receive, 100, start)
    assert len(receive.delivered) == start + 60

    # groups 101 and up, counted in group 99: frame G opens with its index 0 on port 0, then
    # frame H of twenty fragments follows on port 0, whose ninth fragment takes the port over its
    # cap with no credit left. G's index 1 comes on port 1 from 2 cycles before to 12 cycles
    # after the last beat of that fragment, so that G completes about when page recovery decides. The model takes G by
    # recovery, and the bench takes G as delivered or recovered.
    before = dict(receive.counters)
    for group, delay in enumerate(delays, 101):
        drops = receive.counters["rx0_discard_drops"]
        recoveries = receive.counters["rx_page_recoveries"]
        frame_g = case.tagged(256, "tcp4")
        frame_h = case.tagged(20 * 128, "udp4")
        pieces_g = m.cut_frame(case.frames[frame_g], 0x500 + delay, 5, 128)
        pieces_h = m.cut_frame(case.frames[frame_h], 0x600 + delay, 5, 128)
        header, payload = pieces_g[0]
        case.fragment(group, 0, frame_g, header, m.frame_offset(header))
        receive.fragment(0, header.pack(), payload)
        for index, (header, payload) in enumerate(pieces_h):
            case.fragment(group, 0, frame_h, header, m.frame_offset(header), barrier=int(index == 8))
            receive.fragment(0, header.pack(), payload)
            if index == 8:
                header, payload = pieces_g[1]
                case.fragment(group, 1, frame_g, header, m.frame_offset(header), gap=16 + delay, barrier=1)
                receive.fragment(1, header.pack(), payload)
        case.expect(group, frame_g, m.rx_status(5, m.rx_verdict(case.frames[frame_g], 128)), MAY)
        case.expect(group, frame_h, 0, NEVER)
        assert receive.counters["rx0_discard_drops"] - drops == 11
        assert receive.counters["rx_page_recoveries"] - recoveries == 2
    group_counters(case, 99, receive, before,
                   [name for name in RECEIVE_COUNTERS if name not in ("rx_frames", "rx_page_recoveries", "rx1_discard_drops")])

    # group 250: at caps of 96 again, traffic that takes most pages on both ports
    receive = receiver()
    start = len(receive.delivered)
    for position in range(12):
        number = case.tagged([8192, 3000, 1500, 600][position % 4], KINDS[position % 4])
        send_frame(case, receive, 250, position & 1, number, 0x700 + position, 6, [128, 256, 136][position % 3],
                   barrier=int(position < 2))
    expect_delivered(case, receive, 250, start)
    assert len(receive.delivered) == start + 12
    return case


def realigner_stall():
    """Frames of 32 fragments whose length is 1 mod 16, then a 300-byte frame, each pair with
    host_rx_tready high in one host cycle of every n, n from 2 to 7 (the group's position)."""
    case = Case("realigner_stall")
    receive = receiver()
    group = 0
    for fragment_length in (239, 175, 207, 223, 255):
        for every in range(2, 8):
            group += 1
            start = len(receive.delivered)
            length = 31 * fragment_length + 192
            assert length % 16 == 1
            number = case.tagged(length, "tcp4")
            pieces = cut_with_last(case.frames[number], 0x100 + 2 * group, 2, fragment_length, 32)
            put_pieces(case, receive, group, 0, number, pieces)
            after = case.tagged(300, "udp4")
            send_frame(case, receive, group, 0, after, 0x101 + 2 * group, 2, 256)
            expect_delivered(case, receive, group, start)
            assert len(receive.delivered) == start + 2
    return case


def short_segment(tag, kind, segment_length, filler):
    """An Ethernet II frame whose TCP or UDP segment is shorter than its header, padded."""
    protocol = 6 if kind.startswith("tcp") else 17
    segment = bytes(0x31 + 7 * i for i in range(segment_length))
    if kind.endswith("4"):
        l3 = m.ipv4_header(20 + segment_length, protocol, bytes([10, 0, 0, 1]), bytes([10, 0, 0, 2]), tag & 0xFFFF)
        data = m.ethernet_header(tag, 0x0800) + l3 + segment
        size = 60
    else:
        l3 = m.ipv6_header(segment_length, protocol, bytes([0xFD] + [0] * 14 + [1]), bytes([0xFD] + [0] * 14 + [2]))
        data = m.ethernet_header(tag, 0x86DD) + l3 + segment
        size = 80
    return data + bytes([filler]) * (size - len(data))


def short_l4():
    case = Case("short_l4")
    receive = receiver()
    # the four kinds by turns, so that each shows among the first failures
    shapes = [("tcp4", length) for length in range(2, 20)] + [("tcp6", length) for length in range(2, 20)]
    shapes += [("udp4", length) for length in range(8)] + [("udp6", length) for length in range(8)]
    shapes.sort(key=lambda shape: (shape[1] - (0 if shape[0].startswith("udp") else 2), shape[0]))
    frames = []
    for kind, segment_length in shapes:
        data = short_segment(case.next_number, kind, segment_length, 0x5A + segment_length)
        assert m.rx_verdict(data, len(data)) == m.VERDICT_NOT_CHECKED
        frames.append(case.frame(data))

    # the shortest segments that are checked, with a good and with a bad checksum
    for kind in KINDS:
        pad = 18 if kind.startswith("udp") else 6
        for spoil in (False, True):
            data = bytearray(m.build_frame(case.next_number, MINIMUM[kind] + pad, kind, payload_seed=7, pad=bytes(pad)))
            info = m.parse_l4(bytes(data))
            assert info.ip_end == MINIMUM[kind]
            if spoil:
                data[info.checksum_offset + 1] ^= 0x01
            assert m.rx_verdict(bytes(data), len(data)) == (m.VERDICT_BAD if spoil else m.VERDICT_GOOD)
            frames.append(case.frame(data))
    for position, number in enumerate(frames):
        send_frame(case, receive, 1, position & 1, number, 0x800 + position, 7, 256)
    expect_delivered(case, receive, 1)
    assert len(receive.delivered) == len(frames)
    assert receive.counters["rx_checksum_bad"] == 4
    case.counters(1, receive, ["rx_frames", "rx_checksum_bad", "rx_length_errors"] + DROPS)
    return case


def length_contradiction():
    """Fragments whose lengths contradict their frame, each group on port 0 in the order given.
    The frame must go to discard at the contradicting fragment and the later ones are discard
    drops. Each tuple: frame length, count, then (index, payload length) in arrival order."""
    case = Case("length_contradiction")
    receive = receiver()
    shapes = [
        # the last fragment carries 103 bytes where 1,000 - 7 x 128 leaves 104
        (1000, 8, [(0, 128), (1, 128), (7, 103), (2, 128), (3, 128), (4, 128), (5, 128), (6, 128)], 5),
        # the last first with 98 bytes, which fits L = 101, then index 0 with 100
        (300, 3, [(2, 98), (0, 100), (1, 100)], 1),
        # 100 x 2 is not below 200, so no frame of count 3 and length 200 holds index 0
        (200, 3, [(0, 100), (2, 50)], 1),
        # the last first with 101 bytes, then index 0 with 50, which asks for a last of 200
        (300, 3, [(2, 101), (0, 50)], 0),
        # the last of count 2 as long as the frame
        (200, 2, [(1, 200), (0, 100)], 1),
        # the same with index 0 first
        (200, 2, [(0, 100), (1, 200)], 0),
    ]
    for group, (length, count, arrivals, drops) in enumerate(shapes, 1):
        before = dict(receive.counters)
        number = case.tagged(max(length, 300), "raw")
        data = case.frames[number]
        for index, payload_length in arrivals:
            header = m.FragmentHeader(0x900 + group, 8, index, count, payload_length, length)
            offset = m.frame_offset(header)
            case.fragment(group, 0, number, header, offset)
            receive.fragment(0, header.pack(), data[offset:offset + payload_length])
        case.expect(group, number, 0, NEVER)
        receive.expire()
        assert receive.counters["rx_length_errors"] - before["rx_length_errors"] == 1
        assert receive.counters["rx0_discard_drops"] - before["rx0_discard_drops"] == drops, group
        group_counters(case, group, receive, before, ["rx_length_errors", "rx0_discard_drops", "rx_timeouts", "rx_frames"])

    # a whole frame after them
    start = len(receive.delivered)
    before = dict(receive.counters)
    number = case.tagged(1000, "tcp4")
    send_frame(case, receive, 10, 0, number, 0x9F0, 8, 128)
    expect_delivered(case, receive, 10, start)
    group_counters(case, 10, receive, before)
    return case


def zero_udp_tail():
    """IPv4 UDP datagrams whose checksum field of 0 lies in the last beat of index 0, the first
    beat at or past the L4 start, with good and bad fields of the same shapes as controls."""
    case = Case("zero_udp_tail")
    receive = receiver()
    ring = 7
    gap = 64
    frame_ids = iter(range(0xA00, 0x1000))

    # index 0 lengths whose last beat holds the field: L4 at 34 untagged, at 38 with one tag
    shapes = [(length, None) for length in range(42, 49)] + [(length, 100) for length in range(46, 49)]
    verdicts = {"zero": m.VERDICT_NOT_CHECKED, "good": m.VERDICT_GOOD, "bad": m.VERDICT_BAD}

    def udp_frame(frame_length, index0_length, vlan, field):
        def set_field(data):
            offset = m.parse_l4(bytes(data)).checksum_offset
            if field == "zero":
                data[offset:offset + 2] = bytes(2)
            elif field == "bad":
                data[offset] ^= 0x01

        options = {} if vlan is None else {"vlan": vlan}
        number = case.tagged(frame_length, "udp4", edit=set_field, **options)
        data = case.frames[number]
        info = m.parse_l4(data)
        last_beat = (index0_length - 1) // 8
        assert info.checksum_offset // 8 == last_beat
        assert 8 * (last_beat - 1) < info.l4_start <= 8 * last_beat
        assert m.rx_verdict(data, index0_length) == verdicts[field]
        # A checked verdict of a zero field would be bad, so any verdict but not checked shows.
        if field == "zero":
            assert m.fold(m.ones_sum(data, info.l4_start, info.ip_end) + info.pseudo_sum) != 0xFFFF
        return number

    def send(group, port, number, fragment_length, wait=0, barrier=0):
        send_frame(case, receive, group, port, number, next(frame_ids), ring, fragment_length, gap=wait,
                   barrier=barrier)

    def close(group, start, before, frames, bad=0):
        expect_delivered(case, receive, group, start)
        assert len(receive.delivered) == start + frames
        assert receive.counters["rx_checksum_bad"] - before["rx_checksum_bad"] == bad

    # groups 1 to 4: one-fragment frames alone on each port, then back to back
    for group, (port, wait) in enumerate([(0, gap), (1, gap), (0, 0), (1, 0)], 1):
        start = len(receive.delivered)
        before = dict(receive.counters)
        for length, vlan in shapes:
            send(group, port, udp_frame(length, length, vlan, "zero"), 256, wait)
        close(group, start, before, len(shapes))

    # group 5: back to back on both ports from the same cycle
    start = len(receive.delivered)
    before = dict(receive.counters)
    for port in (0, 1):
        for position, (length, vlan) in enumerate(shapes):
            send(5, port, udp_frame(length, length, vlan, "zero"), 256, barrier=int(position == 0))
    close(5, start, before, 2 * len(shapes))

    # groups 6 and 7: index 0 of a 300-byte frame, cut at the index 0 length
    for group, port in ((6, 0), (7, 1)):
        start = len(receive.delivered)
        before = dict(receive.counters)
        for length, vlan in shapes:
            send(group, port, udp_frame(300, length, vlan, "zero"), length, gap)
        close(group, start, before, len(shapes))

    # group 8: good and bad fields of the same shapes
    start = len(receive.delivered)
    before = dict(receive.counters)
    for position, (length, vlan) in enumerate(shapes):
        for field in ("good", "bad"):
            send(8, position & 1, udp_frame(length, length, vlan, field), 256)
            send(8, position & 1, udp_frame(300, length, vlan, field), length)
    close(8, start, before, 4 * len(shapes), 2 * len(shapes))

    # Counters are read once for the whole test, because each read takes several ring packets.
    assert receive.counters["rx_frames"] == 12 * len(shapes)
    case.counters(20, receive, ["rx_frames", "rx_checksum_bad"] + DROPS)
    return case


def main():
    cases = [workload(), latency(), errors(), timeout(), pages(), backlog(), credits(), registers(),
             header_only(), header_burst(), header_flood("header_flood", 4),
             header_flood("frame_flood", 64, (((40, 40), (0, 0)), ((46, 40), (6, 0)), ((40, 46), (0, 6))),
                          exact=True),
             staging(), caps_both(), recovery_reset_caps(), recovery_timeout(),
             fragment_field(), cap_zero(), id_return()]
    for name, seed in (("reset_core", 11), ("reset_host", 12), ("reset_ring", 13), ("reset_all", 14)):
        cases.append(resets(name, seed))
    cases += [long_last(), flood_credits(), discard_complete(), realigner_stall(), short_l4(), length_contradiction(),
              frame_pairs(), zero_udp_tail(), mixed_pairs(), short_last_phases()]
    for case in cases:
        path = case.write()
        print("%s: %d words" % (os.path.relpath(path, ROOT), len(case.words) + 1))


if __name__ == "__main__":
    main()
