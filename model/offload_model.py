"""Reference model of the offload engine: receive reassembly, transmit fragmentation and checksums."""

from dataclasses import dataclass, field

# sizes
OPEN_FRAMES = 64
RX_PAGES = 128
PAGE_BYTES = 256
MAX_FRAME = 8192
MAX_COUNT = 64
MAX_PAYLOAD = 256

# receive status verdicts
VERDICT_NOT_CHECKED = 0
VERDICT_GOOD = 1
VERDICT_BAD = 2

# layer 4 kinds
L4_NONE = 0
L4_TCP = 1
L4_UDP = 2

# statistics events, numbered as the counters
EVENTS = {
    "rx0_fragments": 0,
    "rx1_fragments": 1,
    "rx_frames": 2,
    "rx_checksum_bad": 3,
    "rx0_duplicates": 4,
    "rx_length_errors": 5,
    "rx0_header_errors": 6,
    "rx0_no_entry": 7,
    "rx_timeouts": 8,
    "rx_page_recoveries": 9,
    "rx0_discard_drops": 10,
    "rx_aborted": 11,
    "tx_frames": 12,
    "tx0_frames": 13,
    "tx1_frames": 14,
    "tx0_fragments": 15,
    "tx1_fragments": 16,
    "tx_ring_timeouts": 17,
    "tx_bad_requests": 18,
    "rx1_duplicates": 19,
    "rx1_header_errors": 20,
    "rx1_no_entry": 21,
    "rx1_discard_drops": 22,
    "rx_host_reset_drops": 23,
}


# ones-complement arithmetic

def fold(value):
    while value >> 16:
        value = (value & 0xFFFF) + (value >> 16)
    return value


def ones_sum(data, start=0, end=None):
    """Sum of big-endian 16-bit words of data[start:end], a trailing odd byte padded with zero."""
    if end is None:
        end = len(data)
    total = 0
    position = start
    while position + 1 < end:
        total += (data[position] << 8) | data[position + 1]
        position += 2
    if position < end:
        total += data[position] << 8
    return fold(total)


# fragment header beat

@dataclass
class FragmentHeader:
    frame_id: int
    ring: int
    index: int
    count: int
    payload_length: int
    frame_length: int
    reserved: int = 0

    def pack(self):
        word = self.frame_id & 0xFFFF
        word |= (self.ring & 0xF) << 16
        word |= (self.index & 0x3F) << 20
        word |= (self.count & 0x7F) << 26
        word |= (self.payload_length & 0x1FF) << 33
        word |= (self.frame_length & 0x3FFF) << 42
        word |= (self.reserved & 0xFF) << 56
        return word

    @staticmethod
    def unpack(word):
        return FragmentHeader(
            frame_id=word & 0xFFFF,
            ring=(word >> 16) & 0xF,
            index=(word >> 20) & 0x3F,
            count=(word >> 26) & 0x7F,
            payload_length=(word >> 33) & 0x1FF,
            frame_length=(word >> 42) & 0x3FFF,
            reserved=(word >> 56) & 0xFF,
        )

    def valid(self):
        """The parser's header checks."""
        return (self.reserved == 0
                and 1 <= self.count <= MAX_COUNT
                and self.index < self.count
                and 1 <= self.payload_length <= MAX_PAYLOAD
                and 1 <= self.frame_length <= MAX_FRAME
                and self.payload_length <= self.frame_length)


def payload_beats(length):
    return (length + 7) // 8


def frame_offset(header):
    """Where a fragment's payload lies in its frame."""
    if header.index == header.count - 1:
        return header.frame_length - header.payload_length
    return header.index * header.payload_length


# layer 2 to 4 parse

@dataclass
class L4Info:
    kind: int
    l3_start: int
    l4_start: int
    ip_end: int
    checksum_offset: int
    pseudo_sum: int


def parse_l4(frame):
    """Find a TCP or UDP segment over IPv4 or IPv6 in an Ethernet frame, or None."""
    if len(frame) < 14:
        return None
    ethertype = (frame[12] << 8) | frame[13]
    l3 = 14
    if ethertype == 0x8100:
        if len(frame) < 18:
            return None
        ethertype = (frame[16] << 8) | frame[17]
        l3 = 18

    if ethertype == 0x0800:
        if len(frame) < l3 + 20:
            return None
        if frame[l3] >> 4 != 4:
            return None
        header_length = (frame[l3] & 0xF) * 4
        if header_length < 20 or len(frame) < l3 + header_length:
            return None
        total_length = (frame[l3 + 2] << 8) | frame[l3 + 3]
        flags_offset = (frame[l3 + 6] << 8) | frame[l3 + 7]
        if flags_offset & 0x3FFF:
            return None
        protocol = frame[l3 + 9]
        l4 = l3 + header_length
        ip_end = l3 + total_length
        if total_length < header_length or ip_end > len(frame):
            return None
        segment_length = ip_end - l4
        pseudo = ones_sum(frame, l3 + 12, l3 + 20) + protocol + segment_length
    elif ethertype == 0x86DD:
        if len(frame) < l3 + 40:
            return None
        if frame[l3] >> 4 != 6:
            return None
        payload_length = (frame[l3 + 4] << 8) | frame[l3 + 5]
        protocol = frame[l3 + 6]
        l4 = l3 + 40
        ip_end = l4 + payload_length
        if ip_end > len(frame):
            return None
        segment_length = payload_length
        pseudo = ones_sum(frame, l3 + 8, l3 + 40) + protocol + segment_length
    else:
        return None

    if protocol == 6:
        kind = L4_TCP
        checksum_offset = l4 + 16
        if segment_length < 20:
            return None
    elif protocol == 17:
        kind = L4_UDP
        checksum_offset = l4 + 6
        if segment_length < 8:
            return None
    else:
        return None
    return L4Info(kind, l3, l4, ip_end, checksum_offset, fold(pseudo))


def rx_verdict(frame, index0_length=None):
    """Checksum verdict of a received frame; index0_length is the payload of its fragment 0."""
    info = parse_l4(frame)
    if info is None:
        return VERDICT_NOT_CHECKED
    if index0_length is not None and info.l4_start + 8 > index0_length:
        return VERDICT_NOT_CHECKED
    field_value = (frame[info.checksum_offset] << 8) | frame[info.checksum_offset + 1]
    if info.kind == L4_UDP and field_value == 0 and frame[info.l3_start] >> 4 == 4:
        return VERDICT_NOT_CHECKED
    total = fold(ones_sum(frame, info.l4_start, info.ip_end) + info.pseudo_sum)
    return VERDICT_GOOD if total == 0xFFFF else VERDICT_BAD


def l4_checksum(frame):
    """The checksum a transmitter puts in the field, the field itself left out."""
    info = parse_l4(frame)
    if info is None:
        return None
    body = bytearray(frame)
    body[info.checksum_offset] = 0
    body[info.checksum_offset + 1] = 0
    total = fold(ones_sum(body, info.l4_start, info.ip_end) + info.pseudo_sum)
    value = (~total) & 0xFFFF
    if info.kind == L4_UDP and value == 0:
        value = 0xFFFF
    return info.checksum_offset, value


def insert_checksum(frame):
    result = l4_checksum(frame)
    if result is None:
        return bytes(frame)
    offset, value = result
    patched = bytearray(frame)
    patched[offset] = value >> 8
    patched[offset + 1] = value & 0xFF
    return bytes(patched)


def rx_status(ring, verdict, aborted=False):
    return ((ring & 0xF) << 4) | (int(aborted) << 2) | (verdict & 3)


def tx_user(port, ring, checksum_request):
    return (port & 1) | ((ring & 0xF) << 1) | (int(checksum_request) << 5)


# receive reassembly

FREE, OPEN, COMPLETE, DISCARD = range(4)


@dataclass
class Entry:
    state: int = FREE
    ring: int = 0
    frame_id: int = 0
    count: int = 0
    frame_length: int = 0
    fragment_length: int = 0
    arrived: set = field(default_factory=set)
    seen: int = 0
    born: int = 0
    pages: dict = field(default_factory=dict)
    payloads: dict = field(default_factory=dict)
    ticket: int = 0


@dataclass
class Delivery:
    ring: int
    data: bytes
    status: int
    entry: int
    ticket: int = 0


class ReceiveModel:
    """Fragments in arrival order go in, frames in completion order come out.

    The model is untimed: a timeout, the reader finishing a frame and page
    recovery are explicit calls or follow from page counts, so a test that
    depends on them says in which order they happen.
    """

    def __init__(self, open_frames=OPEN_FRAMES, page_caps=(RX_PAGES, RX_PAGES), reader_holds=False):
        self.entries = [Entry() for _ in range(open_frames)]
        self.page_caps = list(page_caps)
        self.port_pages = [0, 0]
        self.counters = {name: 0 for name in EVENTS}
        self.delivered = []
        self.pending_reads = []
        self.reader_holds = reader_holds
        self.clock = 0
        self.tickets = 0

    def count(self, name, amount=1):
        self.counters[name] += amount

    def find(self, ring, frame_id):
        for number, entry in enumerate(self.entries):
            if entry.state != FREE and entry.ring == ring and entry.frame_id == frame_id:
                return number
        return None

    def release_pages(self, entry):
        for port_list in entry.pages.values():
            self.port_pages[port_list] -= 1
        entry.pages.clear()

    def to_discard(self, number):
        entry = self.entries[number]
        entry.state = DISCARD
        entry.payloads.clear()
        self.release_pages(entry)
        self.retire_if_done(number)

    def retire_if_done(self, number):
        entry = self.entries[number]
        if entry.state == DISCARD and len(entry.arrived) >= entry.count:
            self.entries[number] = Entry()

    def recover(self, port):
        """No page free on a port and nothing complete: the oldest open frame holding its pages goes."""
        candidates = [(entry.born, number) for number, entry in enumerate(self.entries)
                      if entry.state == OPEN and port in entry.pages.values()]
        if not candidates or self.pending_reads:
            return False
        _, number = min(candidates)
        self.count("rx_page_recoveries")
        self.to_discard(number)
        return True

    def fragment(self, port, header_word, payload, malformed=False):
        """One fragment arriving on a port; returns the action taken."""
        self.clock += 1
        self.count("rx%d_fragments" % port)
        header = FragmentHeader.unpack(header_word)
        if not header.valid():
            self.count("rx%d_header_errors" % port)
            return "header_error"

        # The fragment on the queue credit takes a page whatever the cap, so a port stops
        # with its cap plus one page and no credit.
        while self.port_pages[port] > self.page_caps[port]:
            if not self.recover(port):
                return "stalled"

        number = self.find(header.ring, header.frame_id)
        if number is None:
            number = next((n for n, entry in enumerate(self.entries) if entry.state == FREE), None)
            if number is None:
                self.count("rx%d_no_entry" % port)
                return "no_entry"
            self.entries[number] = Entry(state=OPEN, ring=header.ring, frame_id=header.frame_id,
                                         count=header.count, frame_length=header.frame_length,
                                         born=self.clock)
        entry = self.entries[number]

        if entry.state == COMPLETE:
            self.count("rx%d_duplicates" % port)
            if self.pending_reads and self.pending_reads[0] == number:
                return "duplicate"
            # still queued for the reader: the frame goes and the reader skips it
            self.pending_reads.remove(number)
            self.delivered = [d for d in self.delivered if d.entry != number or d.ticket != entry.ticket]
            entry.state = OPEN
            self.to_discard(number)
            return "duplicate"
        # Every fragment after the one that sent its frame to discard is a discard drop,
        # whether frame_match or the merge finds the frame discarding.
        if entry.state == DISCARD:
            entry.seen += 1
            if header.index < entry.count:
                entry.arrived.add(header.index)
            self.count("rx%d_discard_drops" % port)
            self.retire_if_done(number)
            return "discarded"
        if header.index in entry.arrived:
            self.count("rx%d_duplicates" % port)
            entry.seen += 1
            self.to_discard(number)
            return "duplicate"

        entry.arrived.add(header.index)
        entry.seen += 1
        if malformed or not self.lengths_agree(entry, header):
            self.count("rx_length_errors")
            self.to_discard(number)
            return "length_error"

        entry.pages[header.index] = port
        self.port_pages[port] += 1
        entry.payloads[header.index] = bytes(payload)
        if len(entry.arrived) == entry.count:
            self.complete(number)
        return "accepted"

    def lengths_agree(self, entry, header):
        if header.count != entry.count or header.frame_length != entry.frame_length:
            return False
        last = header.index == header.count - 1
        if header.count == 1:
            return header.payload_length == header.frame_length
        if not last:
            if entry.fragment_length and entry.fragment_length != header.payload_length:
                return False
            if header.payload_length * (header.count - 1) >= header.frame_length:
                return False
            entry.fragment_length = header.payload_length
            last_index = header.count - 1
            for index, data in entry.payloads.items():
                if index == last_index:
                    if len(data) != header.frame_length - header.payload_length * last_index:
                        return False
            return True
        if entry.fragment_length:
            expected = header.frame_length - entry.fragment_length * (header.count - 1)
            return header.payload_length == expected
        return header.payload_length <= header.frame_length - (header.count - 1)

    def complete(self, number):
        entry = self.entries[number]
        data = bytearray(entry.frame_length)
        for index, payload in entry.payloads.items():
            start = entry.frame_length - len(payload) if index == entry.count - 1 else index * len(payload)
            data[start:start + len(payload)] = payload
        entry.state = COMPLETE
        self.tickets += 1
        entry.ticket = self.tickets
        verdict = rx_verdict(bytes(data), len(entry.payloads[0]))
        self.pending_reads.append(number)
        self.delivered.append(Delivery(entry.ring, bytes(data), rx_status(entry.ring, verdict), number,
                                       entry.ticket))
        if not self.reader_holds:
            self.reader_finish()

    def reader_finish(self):
        """The reader sends every completed frame still queued."""
        for number in self.pending_reads:
            delivery = next(d for d in self.delivered if d.entry == number and d.ticket == self.entries[number].ticket)
            self.count("rx_frames")
            if delivery.status & 3 == VERDICT_BAD:
                self.count("rx_checksum_bad")
            self.release_pages(self.entries[number])
            self.entries[number] = Entry()
        self.pending_reads = []

    def expire(self):
        """T ticks pass: open frames go to discard and count, discarding ones retire uncounted.

        A fragment whose update meets its frame's expiry is either merged before the
        expiry or dropped with the frame, and then it counts no discard drop, since the
        frame is counted once, as rx_timeouts.
        """
        for number, entry in enumerate(self.entries):
            if entry.state == DISCARD:
                self.entries[number] = Entry()
        for number, entry in enumerate(self.entries):
            if entry.state == OPEN:
                self.count("rx_timeouts")
                self.to_discard(number)



# transmit fragmentation

@dataclass
class TransmitFragment:
    port: int
    ring: int
    header: FragmentHeader
    payload: bytes


class TransmitModel:
    """Host frames in, fragments per port and ring out."""

    def __init__(self, fragment_size=256):
        self.fragment_size = fragment_size
        self.frame_ids = [0] * 16
        self.counters = {name: 0 for name in EVENTS}
        self.host_drops = 0

    def cut(self, user):
        """A frame cut in the host domain was admitted on its first beat, so it used a frame ID."""
        ring = (user >> 1) & 0xF
        self.frame_ids[ring] = (self.frame_ids[ring] + 1) & 0xFFFF
        self.host_drops += 1
        return []

    def frame(self, data, user):
        """One host frame; returns its fragments, or [] for a frame cut in the host domain."""
        port = user & 1
        ring = (user >> 1) & 0xF
        checksum_request = (user >> 5) & 1
        if len(data) == 0 or len(data) > MAX_FRAME:
            return self.cut(user)
        if checksum_request:
            if parse_l4(data) is None:
                self.counters["tx_bad_requests"] += 1
            else:
                data = insert_checksum(data)
        frame_id = self.frame_ids[ring]
        self.frame_ids[ring] = (frame_id + 1) & 0xFFFF
        size = max(128, min(256, self.fragment_size)) & ~7
        count = (len(data) + size - 1) // size
        fragments = []
        for index in range(count):
            payload = data[index * size:(index + 1) * size]
            header = FragmentHeader(frame_id, ring, index, count, len(payload), len(data))
            fragments.append(TransmitFragment(port, ring, header, payload))
        self.counters["tx_frames"] += 1
        self.counters["tx%d_frames" % port] += 1
        self.counters["tx%d_fragments" % port] += count
        return fragments


# frames for tests

def ethernet_header(tag, ethertype, vlan=None):
    destination = bytes([0x02, 0x00]) + tag.to_bytes(4, "big")
    source = bytes([0x02, 0x10, 0x20, 0x30, 0x40, 0x50])
    header = destination + source
    if vlan is not None:
        header += bytes([0x81, 0x00, vlan >> 8, vlan & 0xFF])
    return header + ethertype.to_bytes(2, "big")


def ipv4_header(total_length, protocol, source, destination, identification=0):
    header = bytearray(20)
    header[0] = 0x45
    header[2:4] = total_length.to_bytes(2, "big")
    header[4:6] = identification.to_bytes(2, "big")
    header[6] = 0x40
    header[8] = 64
    header[9] = protocol
    header[12:16] = source
    header[16:20] = destination
    checksum = (~ones_sum(header)) & 0xFFFF
    header[10:12] = checksum.to_bytes(2, "big")
    return bytes(header)


def ipv6_header(payload_length, next_header, source, destination):
    header = bytearray(40)
    header[0] = 0x60
    header[4:6] = payload_length.to_bytes(2, "big")
    header[6] = next_header
    header[7] = 64
    header[8:24] = source
    header[24:40] = destination
    return bytes(header)


def tcp_header(source_port, destination_port, sequence, flags=0x18):
    header = bytearray(20)
    header[0:2] = source_port.to_bytes(2, "big")
    header[2:4] = destination_port.to_bytes(2, "big")
    header[4:8] = sequence.to_bytes(4, "big")
    header[12] = 5 << 4
    header[13] = flags
    header[14:16] = (0xFFFF).to_bytes(2, "big")
    return bytes(header)


def udp_header(source_port, destination_port, length):
    header = bytearray(8)
    header[0:2] = source_port.to_bytes(2, "big")
    header[2:4] = destination_port.to_bytes(2, "big")
    header[4:6] = length.to_bytes(2, "big")
    return bytes(header)


def build_frame(tag, length, kind="tcp4", payload_seed=0, vlan=None, pad=b"", fill=None):
    """An Ethernet frame of the given length carrying a valid L4 checksum; the tag sits in the destination address."""
    ipv4_source = bytes([10, 0, 0, 1])
    ipv4_destination = bytes([10, 0, 0, 2])
    ipv6_source = bytes([0xFD] + [0] * 14 + [1])
    ipv6_destination = bytes([0xFD] + [0] * 14 + [2])

    if kind == "raw":
        header = ethernet_header(tag, 0x88B5, vlan)
        body_length = max(0, length - len(header))
        body = _fill(body_length, payload_seed, fill)
        return (header + body)[:length]

    ethertype = 0x0800 if kind.endswith("4") else 0x86DD
    l2 = ethernet_header(tag, ethertype, vlan)
    l3_length = 20 if kind.endswith("4") else 40
    l4_length = 20 if kind.startswith("tcp") else 8
    data_length = length - len(pad) - len(l2) - l3_length - l4_length
    if data_length < 0:
        raise ValueError("frame too short for its headers")
    body = _fill(data_length, payload_seed, fill)
    segment_length = l4_length + data_length
    if kind.startswith("tcp"):
        l4 = tcp_header(0x1000 + (tag & 0xFFF), 80, tag * 7919 & 0xFFFFFFFF)
        protocol = 6
    else:
        l4 = udp_header(0x2000 + (tag & 0xFFF), 53, segment_length)
        protocol = 17
    if kind.endswith("4"):
        l3 = ipv4_header(l3_length + segment_length, protocol, ipv4_source, ipv4_destination, tag & 0xFFFF)
    else:
        l3 = ipv6_header(segment_length, protocol, ipv6_source, ipv6_destination)
    frame = insert_checksum(l2 + l3 + l4 + body + pad)
    return frame


def _fill(length, seed, fill):
    if fill is not None:
        return bytes(fill[i % len(fill)] for i in range(length))
    state = (seed * 0x9E3779B1 + 0x7F4A7C15) & 0xFFFFFFFF
    out = bytearray(length)
    for i in range(length):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        out[i] = state & 0xFF
    return bytes(out)


def cut_frame(data, frame_id, ring, fragment_length):
    """Receive fragments of a frame: every one but the last carries fragment_length bytes."""
    count = (len(data) + fragment_length - 1) // fragment_length
    fragments = []
    for index in range(count):
        payload = data[index * fragment_length:(index + 1) * fragment_length]
        header = FragmentHeader(frame_id, ring, index, count, len(payload), len(data))
        fragments.append((header, payload))
    return fragments
