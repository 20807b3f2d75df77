#!/usr/bin/env python3
"""Stimulus and reference model of the receive path unit testbench.

`gen` writes a case (stimulus.hex, setup.hex, stream.json) for a named scenario.
`check` runs the model over the case's wire stream and compares it with the
testbench's output.txt: stored packets per lane (bytes, length, status, received
VCRC), the order of end records, statistics, flow control and credit state.
The model works granule by granule on the wire, independently of beats, except for
beats that the split queue lost, which the testbench logs.
"""

import argparse
import json
import pathlib
import random
import sys

SDP, SLP, EGP, EBP, IDLE = 0xFB, 0x5C, 0xFD, 0xFE, 0xBC
LANES = 8
GRANULES = 16
END_LAG = 5              # cycles from a packet's last segment to its end record, at most


# CRC

def crc_update(state, data, poly):
    for byte in data:
        state ^= byte
        for _ in range(8):
            state = (state >> 1) ^ (poly if state & 1 else 0)
    return state


def icrc(data):
    return crc_update(0xFFFFFFFF, data, 0xEDB88320) ^ 0xFFFFFFFF


def crc16(data):
    return crc_update(0xFFFF, data, 0xD008) ^ 0xFFFF


def icrc_view(packet):
    view = bytearray(packet)
    view[0] |= 0xF0
    view[12] = 0xFF
    return bytes(view)


# WIRE STREAM

class Stream:
    """Granules of the wire, each a list of four (byte, ctrl) pairs."""

    def __init__(self, rng):
        self.rng = rng
        self.granules = []

    def raw(self, pairs):
        assert len(pairs) % 4 == 0
        for i in range(0, len(pairs), 4):
            self.granules.append(pairs[i:i + 4])

    def idle(self, count=1):
        for _ in range(count):
            self.granules.append([(IDLE, 1)] * 4)

    def packet_bytes(self, lane, length, pktlen=None, bad_icrc=False, bad_vcrc=False):
        rng = self.rng
        packet = bytearray(rng.randrange(256) for _ in range(length))
        packet[0] = (lane << 4) | (packet[0] & 0x0F)
        words = (length - 2) // 4 if pktlen is None else pktlen
        if length > 5:
            packet[4] = (packet[4] & 0xF8) | ((words >> 8) & 0x7)
            packet[5] = words & 0xFF
        if length >= 26:
            value = icrc(icrc_view(packet[:length - 6]))
            if bad_icrc:
                value ^= 1 << rng.randrange(32)
            packet[length - 6:length - 2] = value.to_bytes(4, "little")
            check = crc16(packet[:length - 2])
            if bad_vcrc:
                check ^= 1 << rng.randrange(16)
            packet[length - 2:length] = check.to_bytes(2, "little")
        return bytes(packet)

    def data(self, lane, length, end="egp", granules=None, **options):
        """A data packet; granules cuts it short on the wire, end may be egp, ebp or none."""
        packet = self.packet_bytes(lane, length, **options)
        pairs = [(SDP, 1)] + [(b, 0) for b in packet]
        if end == "egp":
            pairs.append((EGP, 1))
        elif end == "ebp":
            pairs.append((EBP, 1))
        else:
            pairs.append((self.rng.randrange(256), 0))
        if granules is not None:
            pairs = pairs[:4 * granules]
        self.raw(pairs)

    def flow_control(self, lane, fctbs, fccl, op=0, bad_crc=False, end=EGP):
        body = bytes([(op << 4) | (fctbs >> 8), fctbs & 0xFF, (lane << 4) | (fccl >> 8), fccl & 0xFF])
        check = crc16(body)
        if bad_crc:
            check ^= 1 << self.rng.randrange(16)
        pairs = [(SLP, 1)] + [(b, 0) for b in body] + [(check & 0xFF, 0), (check >> 8, 0), (end, 1)]
        self.raw(pairs)

    def pad_to_beat(self):
        while len(self.granules) % GRANULES:
            self.idle()


# SCENARIOS

def data_length(rng):
    return rng.choice([26, 30, 34, 38, 42]) if rng.random() < 0.3 else 26 + 4 * rng.randrange(70)


def mixed(stream, rng, packets):
    for _ in range(packets):
        choice = rng.random()
        if choice < 0.70:
            lane = rng.randrange(8) if rng.random() < 0.95 else 8 + rng.randrange(8)
            length = 4122 if rng.random() < 0.03 else data_length(rng)
            options = {}
            roll = rng.random()
            if roll < 0.05:
                options["end"] = "ebp"
            elif roll < 0.10:
                options["bad_icrc"] = True
            elif roll < 0.15:
                options["bad_vcrc"] = True
            elif roll < 0.18:
                options["end"] = "none"
            elif roll < 0.21:
                options["pktlen"] = max(0, (length - 2) // 4 + rng.choice([-3, -1, 1, 2, 40]))
            elif roll < 0.25:
                options["granules"] = rng.randrange(1, (length + 2) // 4)
            stream.data(lane, length, **options)
            if options.get("granules") is not None:
                stream.data(rng.randrange(8), data_length(rng))
            elif options.get("end") == "none":
                stream.idle(rng.randrange(1, 4))
        elif choice < 0.85:
            roll = rng.random()
            stream.flow_control(rng.randrange(8) if roll > 0.05 else 8 + rng.randrange(8),
                                rng.randrange(4096), rng.randrange(4096),
                                op=rng.choice([0, 1]) if roll > 0.1 else rng.randrange(2, 16),
                                bad_crc=0.1 < roll < 0.2)
        else:
            stream.idle(rng.randrange(1, 6))


def back_to_back(stream, rng, length, count=40):
    for offset in range(GRANULES):
        stream.idle(offset)
        for _ in range(count):
            stream.data(rng.randrange(8), length)
        stream.pad_to_beat()


def bursts(stream, rng, lengths, longest, count=60):
    for _ in range(count):
        for _ in range(rng.randint(6, longest)):
            stream.data(rng.randrange(8), rng.choice(lengths))
            if rng.random() < 0.1:
                stream.data(rng.randrange(8), 66 + 4 * rng.randrange(59))
        stream.idle(GRANULES * rng.randint(40, 120))


def link_heavy(stream, rng):
    for round_ in range(24):
        offset = round_ % 3
        stream.idle(offset)
        for _ in range(8):
            roll = rng.random()
            stream.flow_control(rng.randrange(8), rng.randrange(4096), rng.randrange(4096),
                                op=rng.choice([0, 1]) if roll > 0.1 else 3, bad_crc=0.1 < roll < 0.2)
        stream.data(rng.randrange(8), data_length(rng))
        stream.flow_control(rng.randrange(8), rng.randrange(4096), rng.randrange(4096))
        stream.pad_to_beat()
    # SLP runs: malformed link packets, sixteen in one beat
    stream.raw([(SLP, 1), (1, 0), (2, 0), (3, 0)] * 16)
    stream.raw([(SLP, 1), (1, 0), (2, 0), (3, 0)] * 15 + [(SDP, 1), (0x10, 0), (0, 0), (0, 0)])
    stream.raw([(0, 0)] * 4 + [(0, 0), (0, 0), (0, 0), (EGP, 1)])
    stream.pad_to_beat()
    for _ in range(40):
        stream.flow_control(rng.randrange(8), rng.randrange(4096), rng.randrange(4096))
        stream.data(rng.randrange(8), 26 + 4 * rng.randrange(4))


def tiny(stream, rng, count):
    for _ in range(count):
        roll = rng.random()
        lane = rng.randrange(8) if rng.random() < 0.9 else 8 + rng.randrange(8)
        if roll < 0.4:
            stream.data(lane, rng.choice([2, 6, 10, 14, 18, 22]))
        elif roll < 0.6:
            stream.raw([(SDP, 1), (lane << 4, 0), (0, 0), (0, 0)])
        elif roll < 0.7:
            stream.raw([(SLP, 1), (0, 0), (0, 0), (0, 0)])
        elif roll < 0.9:
            stream.data(lane, 26 + 4 * rng.randrange(6))
        else:
            stream.idle(rng.randrange(1, 3))


def long_packets(stream, rng, count):
    for _ in range(count):
        roll = rng.random()
        length = 26 + 4 * rng.randrange(80)
        if roll < 0.5:
            stream.data(rng.randrange(8), length)
        elif roll < 0.8:
            stream.data(rng.randrange(8), length, pktlen=rng.randrange(2048))
        else:
            stream.data(rng.randrange(8), length, end="none")
            stream.idle(2)


def split_length(slots):
    # Three slots hold every 26-byte beat, so their queue is tried with 18-byte packets.
    return 18 if slots == 3 else 26


SCENARIOS = {
    # name: (builder, valid pattern, RX_MAX_BYTES, expectation)
    "mixed": (lambda s, r, slots: mixed(s, r, 900), "random", 4122, "no-drop"),
    "back_to_back": (lambda s, r, slots: back_to_back(s, r, 66 if slots == 1 else 34), "full", 4122, "full-rate"),
    "split": (lambda s, r, slots: back_to_back(s, r, split_length(slots), 30), "three-in-five", 4122, "split"),
    "overflow": (lambda s, r, slots: back_to_back(s, r, split_length(slots), 30), "full", 4122, "drop"),
    "bursts": (lambda s, r, slots: bursts(s, r, [26, 30] if slots == 1 else [6, 10], 14 if slots < 3 else 30),
               "full", 4122, "drop"),
    "link": (lambda s, r, slots: link_heavy(s, r), "full", 4122, "no-drop"),
    "tiny": (lambda s, r, slots: tiny(s, r, 1500), "three-in-five", 4122, "any"),
    "limit": (lambda s, r, slots: long_packets(s, r, 200), "random", 101, "no-drop"),
}


def valid_pattern(kind, rng, beats):
    pattern = []
    cycle = 0
    while sum(pattern) < beats:
        if kind == "full":
            valid = True
        elif kind == "three-in-five":
            valid = cycle % 5 in (0, 2, 3)
        else:
            valid = rng.random() < 0.6
        pattern.append(valid)
        cycle += 1
    return pattern


def generate(case, scenario, slots, seed):
    rng = random.Random(seed)
    builder, pattern_kind, max_bytes, expectation = SCENARIOS[scenario]
    # One slot holds full rate only from 66-byte packets, so shorter traffic may lose beats.
    if slots == 1 and expectation in ("no-drop", "split"):
        expectation = "any"
    stream = Stream(rng)
    stream.idle(GRANULES)
    builder(stream, rng, slots)
    # A closing packet cuts whatever still runs, so that every packet ends in the stream.
    stream.data(0, 26)
    stream.idle(GRANULES)
    stream.pad_to_beat()
    beats = len(stream.granules) // GRANULES

    # Receive is disabled for a window of beats in the random scenarios.
    enable = [True] * beats
    if scenario in ("mixed", "tiny"):
        first = beats // 3
        for b in range(first, first + max(4, beats // 20)):
            enable[b] = False

    pattern = valid_pattern(pattern_kind, rng, beats)
    lines = []
    beat = 0
    for valid in pattern:
        if valid:
            granules = stream.granules[beat * GRANULES:(beat + 1) * GRANULES]
            data = 0
            ctrl = 0
            for g, pairs in enumerate(granules):
                for k, (value, flag) in enumerate(pairs):
                    data |= value << (8 * (4 * g + k))
                    ctrl |= flag << (4 * g + k)
            lines.append((int(enable[beat]) << 577) | (1 << 576) | (ctrl << 512) | data)
            beat += 1
        else:
            junk = rng.getrandbits(576)
            lines.append((int(enable[min(beat, beats - 1)]) << 577) | junk)

    free_blocks = [rng.randrange(1024) for _ in range(LANES)]
    free_desc = [rng.randrange(512) for _ in range(LANES)]
    override = [0] * LANES
    for lane in rng.sample(range(LANES), 2):
        override[lane] = (1 << 12) | rng.randrange(4096)

    case.mkdir(parents=True, exist_ok=True)
    with open(case / "stimulus.hex", "w") as handle:
        for line in lines:
            handle.write(f"{line:0145x}\n")
    with open(case / "setup.hex", "w") as handle:
        for word in [max_bytes, len(lines)] + free_blocks + free_desc + override:
            handle.write(f"{word:08x}\n")
    with open(case / "stream.json", "w") as handle:
        json.dump({
            "scenario": scenario, "slots": slots, "seed": seed, "max_bytes": max_bytes,
            "expectation": expectation, "enable": enable,
            "free_blocks": free_blocks, "free_desc": free_desc, "override": override,
            "granules": [[[v, f] for v, f in g] for g in stream.granules],
        }, handle)
    print(f"{scenario}: {beats} beats in {len(lines)} cycles, slots {slots}, seed {seed}")


# MODEL

class Model:
    def __init__(self, stream, dropped_beats):
        self.granules = [[tuple(p) for p in g] for g in stream["granules"]]
        self.enable = stream["enable"]
        max_bytes = stream["max_bytes"]
        self.max_index = max((max_bytes + 2) // 4 - 1, 1)
        self.dropped_beats = set(dropped_beats)
        self.records = [[] for _ in range(LANES)]
        self.abr = [0] * LANES
        self.dev_fccl = [0] * LANES
        self.dev_valid = [0] * LANES
        self.link_good = 0
        self.link_bad = 0
        self.rx_dropped = 0
        self.wire = bytes(value for granule in self.granules for value, _ in granule)

    def terminate(self, packet, granules, kind, position, ebp=False):
        lane = packet["lane"]
        if lane < LANES:
            self.abr[lane] = (self.abr[lane] + ((granules + (15 if kind == "start" else 16)) >> 4)) % 4096
        if not packet["stored"] or granules < 1:
            return
        start = 4 * packet["start"] + 1
        stored = self.wire[start:start + 4 * granules]
        icrc_good = vcrc_good = 0
        if packet["icrc"] and granules == packet["pktlen"] and kind != "start":
            length = 4 * granules + 2
            body = self.wire[start:start + length]
            icrc_good = int(icrc(icrc_view(body[:length - 6])) == int.from_bytes(body[length - 6:length - 2], "little"))
            vcrc_good = int(crc16(body[:length - 2]) == int.from_bytes(body[length - 2:length], "little"))
        vcrc = int.from_bytes(self.wire[4 * position + 1:4 * position + 3], "little")
        status = (int(ebp) << 3) | (int(kind in ("start", "cut")) << 2) | (vcrc_good << 1) | icrc_good
        self.records[lane].append({"bytes": stored, "granules": granules, "status": status, "vcrc": vcrc})

    def run(self):
        packet = None
        previous = None
        for index, granule in enumerate(self.granules):
            values = [v for v, _ in granule]
            flags = [f for _, f in granule]
            beat = index // GRANULES
            sdp = flags[0] and values[0] == SDP
            slp = flags[0] and values[0] == SLP
            start = sdp or slp
            egp = flags[3] and values[3] == EGP
            ebp = flags[3] and values[3] == EBP

            # A lost beat cuts the kept packet at the end of the beat before it.
            if index % GRANULES == 0 and beat in self.dropped_beats and packet is not None and packet["stored"]:
                granules = index - 1 - packet["start"]
                if granules >= 1:
                    self.terminate_cut_only(packet, granules, index - 1)
                else:
                    # Its SDP was the last granule, so not one of its granules is kept.
                    self.records[packet["lane"]].append({"bytes": b"", "granules": 0, "status": 4, "vcrc": None})
                packet["stored"] = False

            if previous is not None and previous[0][1] and previous[0][0] == SLP:
                body = bytes([v for v, _ in previous[1:]] + [values[0]])
                check = values[1] | (values[2] << 8)
                if egp and not start and crc16(body) == check and (body[0] >> 4) <= 1:
                    self.link_good += 1
                    lane = body[2] >> 4
                    if lane < LANES:
                        self.abr[lane] = ((body[0] & 0xF) << 8) | body[1]
                        self.dev_fccl[lane] = ((body[2] & 0xF) << 8) | body[3]
                        self.dev_valid[lane] = 1
                else:
                    self.link_bad += 1

            if packet is not None:
                k = index - packet["start"]
                if start:
                    self.terminate(packet, k, "start", index)
                    packet = None
                else:
                    if k == 1:
                        pktlen = ((values[1] & 7) << 8) | values[2]
                        packet["pktlen"] = pktlen
                        packet["cut"] = min(max(pktlen, 1), self.max_index)
                        packet["icrc"] = 6 <= pktlen <= self.max_index
                    if egp or ebp:
                        self.terminate(packet, k, "end", index, ebp)
                        packet = None
                    elif k == packet["cut"]:
                        self.terminate(packet, k, "cut", index)
                        packet = None

            if sdp:
                lane = values[1] >> 4
                dropped = lane >= LANES or not self.enable[beat] or egp or ebp
                self.rx_dropped += int(dropped)
                if egp or ebp:
                    if lane < LANES:
                        self.abr[lane] = (self.abr[lane] + 1) % 4096
                else:
                    packet = {"start": index, "lane": lane, "stored": not dropped and beat not in self.dropped_beats,
                              "pktlen": None, "cut": self.max_index, "icrc": False}
                    # A packet that starts in a lost beat is cut there with nothing stored.
                    if not dropped and beat in self.dropped_beats:
                        self.records[lane].append({"bytes": b"", "granules": 0, "status": 4, "vcrc": None})
            previous = granule
        return self

    def terminate_cut_only(self, packet, granules, position):
        start = 4 * packet["start"] + 1
        stored = self.wire[start:start + 4 * granules]
        vcrc = int.from_bytes(self.wire[4 * position + 1:4 * position + 3], "little")
        self.records[packet["lane"]].append({"bytes": stored, "granules": granules, "status": 4, "vcrc": vcrc})


# CHECK

def parse_output(path):
    beats = []
    ends = []
    stats = {}
    lanes = {}
    drops = []
    parts = queued = failures = latency = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "BEAT":
            cycle = int(words[1])
            data = int(words[2], 16).to_bytes(64, "little")
            segments = []
            i = 3
            while i < len(words):
                if words[i] == "S":
                    segments.append(tuple(int(w) for w in words[i + 1:i + 7]))
                    i += 7
                else:
                    raise ValueError(f"unparsed output: {line}")
            beats.append((cycle, data, segments))
        elif words[0] == "END":
            ends.append(tuple(int(w) for w in words[1:6]))
        elif words[0] == "STAT":
            stats[int(words[1])] = int(words[2])
        elif words[0] == "LANE":
            lanes[int(words[1])] = [int(w) for w in words[2:7]]
        elif words[0] == "DROP":
            drops.append(int(words[1]))
        elif words[0] == "PARTS":
            parts, queued = int(words[1]), int(words[2])
        elif words[0] == "LATENCY":
            latency = int(words[1])
        elif words[0] == "FAILURES":
            failures = int(words[1])
        else:
            raise ValueError(f"unparsed output: {line}")
    if failures is None or parts is None or len(stats) != 4 or len(lanes) != LANES:
        raise ValueError("output.txt is incomplete")
    return beats, ends, stats, lanes, drops, parts, queued, failures, latency


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            if self.failed <= 20:
                print(f"FAIL {message}")


def check(case):
    stream = json.loads((case / "stream.json").read_text())
    beats, end_lines, stats, lanes, drops, parts, queued, failures, latency = parse_output(case / "output.txt")
    model = Model(stream, drops).run()
    checker = Checker()
    checker.expect(failures == 0, f"testbench reported {failures} failure(s)")

    # Packets seen at the output, per lane, with their end records.
    open_packets = {}
    packets = [[] for _ in range(LANES)]
    ends = [[] for _ in range(LANES)]
    eop_cycles = [[] for _ in range(LANES)]
    for cycle, data, segments in beats:
        for lane, first, last, sop, eop, empty in segments:
            if sop:
                checker.expect(lane not in open_packets, f"lane {lane}: SOP while a packet is open (output beat {cycle})")
                open_packets[lane] = bytearray()
            if lane not in open_packets:
                checker.expect(False, f"lane {lane}: segment without SOP (output beat {cycle})")
                open_packets[lane] = bytearray()
            if not empty:
                open_packets[lane] += data[4 * first:4 * (last + 1)]
            if eop:
                packets[lane].append((bytes(open_packets.pop(lane)), cycle))
                eop_cycles[lane].append(cycle)
    for cycle, lane, status, vcrc, granules in end_lines:
        ends[lane].append((status, vcrc, granules, cycle))

    for lane in range(LANES):
        expected = model.records[lane]
        checker.expect(len(packets[lane]) == len(expected),
                       f"lane {lane}: {len(packets[lane])} packets stored, model has {len(expected)}")
        checker.expect(len(ends[lane]) == len(packets[lane]),
                       f"lane {lane}: {len(ends[lane])} end records for {len(packets[lane])} packets")
        for n, ((stored, eop_cycle), end, want) in enumerate(zip(packets[lane], ends[lane], expected)):
            status, vcrc, granules, end_cycle = end
            where = f"lane {lane} packet {n}"
            checker.expect(stored == want["bytes"], f"{where}: stored bytes differ ({len(stored)} against {len(want['bytes'])})")
            checker.expect(granules == want["granules"] and len(stored) == 4 * granules,
                           f"{where}: {granules} granules ({len(stored)} bytes), model {want['granules']}")
            checker.expect(status == want["status"], f"{where}: status {status:04b}, model {want['status']:04b}")
            if want["vcrc"] is not None:
                checker.expect(vcrc == want["vcrc"], f"{where}: VCRC {vcrc:04x}, model {want['vcrc']:04x}")
            checker.expect(eop_cycle < end_cycle <= eop_cycle + END_LAG,
                           f"{where}: end record in cycle {end_cycle}, EOP in cycle {eop_cycle}")
        checker.expect(lane not in open_packets, f"lane {lane}: packet left open at the end")

    checker.expect(stats[0] == model.link_good, f"RX_LINK_PACKETS {stats[0]}, model {model.link_good}")
    checker.expect(stats[1] == model.link_bad, f"RX_BAD_LINK {stats[1]}, model {model.link_bad}")
    checker.expect(stats[2] == model.rx_dropped, f"RX_DROPPED {stats[2]}, model {model.rx_dropped}")
    checker.expect(stats[3] == len(drops), f"RX_OVERFLOW {stats[3]}, beats lost {len(drops)}")

    for lane in range(LANES):
        abr, credit, fccl, dev_valid, dev_fccl = lanes[lane]
        room = min(stream["free_blocks"][lane], stream["free_desc"][lane], 2047)
        override = stream["override"][lane]
        want_credit = override & 0xFFF if override >> 12 else room
        checker.expect(abr == model.abr[lane], f"lane {lane}: ABR {abr}, model {model.abr[lane]}")
        checker.expect(credit == want_credit, f"lane {lane}: credit {credit}, expected {want_credit}")
        checker.expect(fccl == (model.abr[lane] + want_credit) % 4096, f"lane {lane}: our FCCL {fccl}")
        checker.expect(dev_valid == model.dev_valid[lane], f"lane {lane}: device FCCL valid {dev_valid}")
        checker.expect(not dev_valid or dev_fccl == model.dev_fccl[lane],
                       f"lane {lane}: device FCCL {dev_fccl}, model {model.dev_fccl[lane]}")

    expectation = stream["expectation"]
    if expectation in ("no-drop", "full-rate", "split"):
        checker.expect(not drops, f"{len(drops)} beats lost at the split queue")
    if expectation == "full-rate":
        checker.expect(parts == queued, f"{parts} parts for {queued} beats: a beat was split")
    if expectation == "split":
        checker.expect(parts > queued, "no beat was split")
    if expectation == "drop":
        checker.expect(len(drops) > 0, "no beat was lost")

    records = [r for lane in model.records for r in lane]
    print(f"{stream['scenario']} slots {stream['slots']}: {len(records)} packets stored, {len(drops)} beats lost, "
          f"{parts} parts for {queued} beats, link {model.link_good} good {model.link_bad} bad, "
          f"dropped {model.rx_dropped}, latency {latency} cycles")
    print(f"  statuses: {sum(r['status'] == 3 for r in records)} good, "
          f"{sum(r['status'] >> 3 & 1 for r in records)} EBP, {sum(r['status'] >> 2 & 1 for r in records)} cut, "
          f"{sum(r['status'] & 3 == 1 for r in records)} bad VCRC only, {sum(r['status'] & 3 == 2 for r in records)} bad ICRC only, "
          f"{sum(r['granules'] == 1030 for r in records)} of 1030 granules, longest {max((r['granules'] for r in records), default=0)}")
    print(f"{checker.passed} passed, {checker.failed} failed")
    return checker.failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    gen = sub.add_parser("gen")
    gen.add_argument("--case", type=pathlib.Path, required=True)
    gen.add_argument("--scenario", choices=sorted(SCENARIOS), required=True)
    gen.add_argument("--slots", type=int, default=2)
    gen.add_argument("--seed", type=int, default=1)
    chk = sub.add_parser("check")
    chk.add_argument("--case", type=pathlib.Path, required=True)
    args = parser.parse_args()
    if args.command == "gen":
        generate(args.case, args.scenario, args.slots, args.seed)
        return 0
    return 0 if check(args.case) else 1


if __name__ == "__main__":
    sys.exit(main())
