"""Reference model of the link-layer port: framing, CRCs, credits and script injections."""

from dataclasses import dataclass, field

# CONTROL SYMBOLS
IDLE = 0xBC
SDP = 0xFB
SLP = 0x5C
EGP = 0xFD
EBP = 0xFE

BEAT_BYTES = 64
GRANULE = 4
BLOCK = 64
MODULUS = 4096
LANES = 8

ICRC_POLY = 0x04C11DB7
VCRC_POLY = 0x100B

# INJECTION ACTIONS
ACTION_DATA = 1
ACTION_DATA_LATE = 2
ACTION_ICRC = 3
ACTION_VCRC = 4
ACTION_DROP = 5
ACTION_BAD_END = 6


def _reflect(value, width):
    result = 0
    for bit in range(width):
        if value >> bit & 1:
            result |= 1 << (width - 1 - bit)
    return result


def _table(poly, width):
    reflected = _reflect(poly, width)
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ reflected if crc & 1 else crc >> 1
        table.append(crc)
    return table


_ICRC_TABLE = _table(ICRC_POLY, 32)
_VCRC_TABLE = _table(VCRC_POLY, 16)


def crc32(data):
    """CRC-32, polynomial 0x04C11DB7, reflected, start and final XOR all ones."""
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ _ICRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def crc16(data):
    """CRC-16, polynomial 0x100B, reflected, start and final XOR all ones."""
    crc = 0xFFFF
    for byte in data:
        crc = (crc >> 8) ^ _VCRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFF


def wire_bytes(value, count):
    """A CRC as sent: least significant byte first."""
    return bytes(value >> (8 * index) & 0xFF for index in range(count))


# DATA PACKETS
def icrc(body):
    """ICRC over LRH, BTH and payload, with VL and Resv8a taken as ones."""
    masked = bytearray(body)
    masked[0] |= 0xF0
    masked[12] = 0xFF
    return crc32(masked)


def vcrc(covered):
    """VCRC over everything from the LRH through the ICRC."""
    return crc16(covered)


def make_packet(lane, payload, opcode=0x04, psn=0, dlid=0x0001, slid=0x0002):
    """A whole data packet: LRH, BTH, payload, ICRC and VCRC."""
    if len(payload) % 4:
        raise ValueError("payload must be a multiple of 4 bytes")
    words = (8 + 12 + len(payload) + 4) // 4
    lrh = bytes([lane << 4, 0x02, dlid >> 8, dlid & 0xFF, words >> 8 & 0x07, words & 0xFF, slid >> 8, slid & 0xFF])
    bth = bytes([opcode, 0x00, 0xFF, 0xFF, 0x00, 0x00, 0x00, 0x01, 0x00, psn >> 16 & 0xFF, psn >> 8 & 0xFF, psn & 0xFF])
    body = lrh + bth + bytes(payload)
    with_icrc = body + wire_bytes(icrc(body), 4)
    return with_icrc + wire_bytes(vcrc(with_icrc), 2)


def lane_of(packet):
    return packet[0] >> 4


def blocks(length):
    return -(-length // BLOCK)


@dataclass
class Checked:
    lane: int
    stored: bytes
    icrc_good: bool
    vcrc_good: bool
    bad_end: bool
    received_vcrc: int


def check_packet(packet, end=EGP):
    """Receive check of a whole packet: what the receive buffer stores and the descriptor says."""
    body, received_icrc, received_vcrc = packet[:-6], packet[-6:-2], packet[-2:]
    icrc_good = wire_bytes(icrc(body), 4) == received_icrc
    vcrc_good = wire_bytes(vcrc(packet[:-2]), 2) == received_vcrc
    return Checked(lane_of(packet), packet[:-2], icrc_good, vcrc_good, end == EBP,
                   received_vcrc[0] | received_vcrc[1] << 8)


# FLOW CONTROL PACKETS
def make_flow_control(lane, fctbs, fccl, op=0):
    body = bytes([op << 4 | fctbs >> 8 & 0x0F, fctbs & 0xFF, lane << 4 | fccl >> 8 & 0x0F, fccl & 0xFF])
    return body + wire_bytes(crc16(body), 2)


def parse_flow_control(packet):
    body = packet[:4]
    good = wire_bytes(crc16(body), 2) == packet[4:6] and body[0] >> 4 in (0, 1)
    return good, body[2] >> 4, (body[0] & 0x0F) << 8 | body[1], (body[2] & 0x0F) << 8 | body[3]


# FRAMING
@dataclass
class Symbol:
    value: int
    control: bool


def frame(packet, start=SDP, end=EGP):
    """One packet on the wire: start symbol, bytes, end symbol, a whole number of granules."""
    symbols = [Symbol(start, True)] + [Symbol(byte, False) for byte in packet] + [Symbol(end, True)]
    if len(symbols) % GRANULE:
        raise ValueError("a framed packet must fill whole granules")
    return symbols


def idle_granule():
    return [Symbol(IDLE, True)] * GRANULE


def beats(symbols):
    """Cut a symbol stream into 64-byte beats of (data, ctrl) integers, IDLE-filled at the end."""
    stream = list(symbols)
    while len(stream) % BEAT_BYTES:
        stream += idle_granule()
    result = []
    for first in range(0, len(stream), BEAT_BYTES):
        data = 0
        ctrl = 0
        for index, symbol in enumerate(stream[first:first + BEAT_BYTES]):
            data |= symbol.value << (8 * index)
            ctrl |= int(symbol.control) << index
        result.append((data, ctrl))
    return result


def delineate(beat_list):
    """Split received beats into (kind, bytes, end symbol) in wire order."""
    packets = []
    current = None
    kind = None
    for data, ctrl in beat_list:
        for granule in range(BEAT_BYTES // GRANULE):
            for index in range(granule * GRANULE, granule * GRANULE + GRANULE):
                value = data >> (8 * index) & 0xFF
                control = ctrl >> index & 1
                if control and value in (SDP, SLP):
                    current = bytearray()
                    kind = "data" if value == SDP else "link"
                elif control and value in (EGP, EBP) and current is not None:
                    packets.append((kind, bytes(current), value))
                    current = None
                elif not control and current is not None:
                    current.append(value)
    return packets


# CREDITS
@dataclass
class LaneSender:
    """Our transmitter on one lane."""
    limit: int = 0
    handed: int = 0
    fctbs: int = 0
    limit_valid: bool = False

    def credit(self):
        if not self.limit_valid:
            return 0
        difference = (self.limit - self.handed) % MODULUS
        return 0 if difference > MODULUS // 2 else difference

    def hand_over(self, length):
        need = blocks(length)
        if need > self.credit():
            return False
        self.handed = (self.handed + need) % MODULUS
        return True

    def place(self, length):
        self.fctbs = (self.fctbs + blocks(length)) % MODULUS

    def take_flow_control(self, fccl):
        self.limit = fccl
        self.limit_valid = True


@dataclass
class LaneReceiver:
    """Our receiver on one lane, with the free space of its regions."""
    region_blocks: int = 64
    descriptors: int = 32
    abr: int = 0
    held_blocks: int = 0
    held_packets: int = 0
    override: int = None

    def advertised(self):
        if self.override is not None:
            return self.override
        return min(self.region_blocks - self.held_blocks, self.descriptors - self.held_packets, 2047)

    def fccl(self):
        return (self.abr + self.advertised()) % MODULUS

    def take_packet(self, wire_length):
        self.abr = (self.abr + blocks(wire_length)) % MODULUS

    def store(self, stored_length):
        self.held_blocks += blocks(stored_length)
        self.held_packets += 1

    def take_flow_control(self, fctbs):
        self.abr = fctbs


# SCRIPT INJECTIONS
@dataclass
class Injection:
    action: int
    offset: int = 0
    mask: int = 0


def transmit(body, injections=()):
    """Wire bytes of a transmitted packet from its stored bytes (LRH, BTH, payload), or None when dropped."""
    data = bytearray(body)
    late = []
    icrc_mask = 0
    vcrc_mask = 0
    end = EGP
    for injection in injections:
        if injection.action == ACTION_DROP:
            return None, end
        if injection.action == ACTION_DATA:
            _xor(data, injection.offset, injection.mask)
        elif injection.action == ACTION_DATA_LATE:
            late.append(injection)
        elif injection.action == ACTION_ICRC:
            icrc_mask ^= injection.mask
        elif injection.action == ACTION_VCRC:
            vcrc_mask ^= injection.mask & 0xFFFF
        elif injection.action == ACTION_BAD_END:
            end = EBP
    with_icrc = bytes(data) + wire_bytes(icrc(data) ^ icrc_mask, 4)
    packet = bytearray(with_icrc + wire_bytes(vcrc(with_icrc) ^ vcrc_mask, 2))
    for injection in late:
        _xor(packet, injection.offset, injection.mask)
    return bytes(packet), end


def _xor(data, offset, mask):
    for index in range(4):
        if offset + index < len(data):
            data[offset + index] ^= mask >> (8 * index) & 0xFF
