#!/usr/bin/env python3

import argparse
import pathlib
import random
import zlib

ICRC_REFLECTED = 0xEDB88320
VCRC_REFLECTED = 0xD008
GRANULES = 16


def crc_update(state, data, poly):
    for byte in data:
        state ^= byte
        for _ in range(8):
            state = (state >> 1) ^ (poly if state & 1 else 0)
    return state


def icrc(data):
    return crc_update(0xFFFFFFFF, data, ICRC_REFLECTED) ^ 0xFFFFFFFF


def vcrc_register(data, state=0xFFFF):
    return crc_update(state, data, VCRC_REFLECTED)


def vcrc(data):
    return vcrc_register(data) ^ 0xFFFF


def self_check():
    # CRC-32 check value as published for "123456789". No published check value of the
    # CRC-16 is typed in: the computed one is printed.
    check = b"123456789"
    if icrc(check) != 0xCBF43926:
        raise SystemExit(f"ICRC check value {icrc(check):08X}, expected CBF43926")
    generator = random.Random(1)
    for length in range(0, 200):
        data = bytes(generator.randrange(256) for _ in range(length))
        if icrc(data) != zlib.crc32(data):
            raise SystemExit(f"ICRC differs from zlib at {length} bytes")
    print(f"check: ICRC('123456789') = {icrc(check):08X}, VCRC('123456789') = {vcrc(check):04X}")


def icrc_view(packet):
    """Packet bytes as the ICRC sees them: VL and Resv8a taken as ones."""
    view = bytearray(packet)
    view[0] |= 0xF0
    view[12] = 0xFF
    return bytes(view)


def make_packet(generator, longest):
    length = 4 * generator.randrange(6, (longest - 2) // 4 + 1) + 2
    body = bytearray(generator.randrange(256) for _ in range(length - 6))
    covered = icrc_view(body)
    invariant = icrc(covered).to_bytes(4, "little")
    state = vcrc_register(body)
    variant = vcrc(bytes(body) + invariant).to_bytes(2, "little")
    return {
        "body": bytes(body),
        "covered": covered,
        "icrc": int.from_bytes(invariant, "little"),
        "vcrc_state": state,
        "vcrc": int.from_bytes(variant, "little"),
        "granules": (length + 2) // 4,
    }


def build_stream(generator, slots, packets, max_length, cut_share):
    """Places packets on a granule stream, at most `slots` ICRC ends in a beat."""
    icrc_bytes = {}
    vcrc_bytes = {}
    starts = set()
    ends = {}
    ends_per_beat = {}
    placed = []
    position = 0
    burst = 0
    for _ in range(packets):
        # Bursts of the shortest packets back to back put three ends into one beat.
        if burst == 0 and generator.random() < 0.05:
            burst = generator.randrange(3, 12)
        roll = generator.random()
        if burst > 0:
            burst -= 1
            gap = 0
            packet = make_packet(generator, 30)
        elif roll < 0.45:
            gap = 0
            packet = make_packet(generator, max_length)
        elif roll < 0.85:
            gap = generator.randrange(1, 4)
            packet = make_packet(generator, max_length)
        else:
            gap = generator.randrange(4, 40)
            packet = make_packet(generator, max_length)
        position += gap
        cut = generator.random() < cut_share
        end = position + packet["granules"] - 2
        while not cut and ends_per_beat.get(end // GRANULES, 0) >= slots:
            position += GRANULES - end % GRANULES
            end = position + packet["granules"] - 2
        starts.add(position)
        covered = packet["covered"]
        plain = packet["body"]
        if cut:
            kept = generator.randrange(3, len(plain))
            covered = covered[:kept]
            plain = plain[:kept]
        for index, byte in enumerate(covered):
            icrc_bytes[4 * position + 1 + index] = byte
        for index, byte in enumerate(plain):
            vcrc_bytes[4 * position + 1 + index] = byte
        placed.append({"start": position, "end": None if cut else end, "gap": gap,
                       "length": 4 * packet["granules"] - 2})
        if cut:
            position += (len(plain) + 1 + 3) // 4
            continue
        ends[end] = packet
        ends_per_beat[end // GRANULES] = ends_per_beat.get(end // GRANULES, 0) + 1
        position += packet["granules"]
    beats = (position + GRANULES - 1) // GRANULES + 1
    return icrc_bytes, vcrc_bytes, starts, ends, placed, beats


def coverage(slots, placed, idle_inside):
    """Counts the cases that the stream must contain; a missing one fails the run."""
    ended = [packet for packet in placed if packet["end"] is not None]
    per_beat = {}
    for packet in ended:
        per_beat[packet["end"] // GRANULES] = per_beat.get(packet["end"] // GRANULES, 0) + 1
    cases = {
        "start granules": len({packet["start"] % GRANULES for packet in placed}),
        "end granules": len({packet["end"] % GRANULES for packet in ended}),
        "beats with the most ends": sum(1 for count in per_beat.values() if count == slots),
        "start and end in one beat": sum(1 for packet in ended
                                         if packet["start"] // GRANULES == packet["end"] // GRANULES),
        "over three beats or more": sum(1 for packet in ended
                                        if packet["end"] // GRANULES - packet["start"] // GRANULES >= 2),
        "back to back": sum(1 for packet in placed if packet["gap"] == 0),
        "cut packets": sum(1 for packet in placed if packet["end"] is None),
        "idle beats inside a packet": idle_inside,
        "shortest packets": sum(1 for packet in ended if packet["length"] == 26),
    }
    missing = [name for name, count in cases.items() if not count]
    missing += [name for name in ("start granules", "end granules") if cases[name] != GRANULES]
    if missing:
        raise SystemExit(f"stimulus misses: {', '.join(missing)}")
    return cases


def beat_word(byte_map, beat):
    value = 0
    for k in range(64):
        value |= byte_map.get(64 * beat + k, 0) << (8 * k)
    return value


def flags(granules, beat):
    value = 0
    for g in range(GRANULES):
        if GRANULES * beat + g in granules:
            value |= 1 << g
    return value


def write_case(folder, seed, slots, packets, max_length, idle_share, cut_share):
    generator = random.Random(seed)
    icrc_bytes, vcrc_bytes, starts, ends, placed, beats = build_stream(
        generator, slots, packets, max_length, cut_share)
    running = set()
    for packet in placed:
        last = packet["end"] if packet["end"] is not None else packet["start"]
        running.update(range(packet["start"] // GRANULES + 1, last // GRANULES + 1))
    idle_inside = 0
    stimulus = []
    expected = []
    beat = 0
    while beat < beats:
        if generator.random() < idle_share:
            idle_inside += beat in running
            junk_start = generator.getrandbits(16)
            junk_end = generator.getrandbits(16)
            junk = generator.getrandbits(1024)
            stimulus.append((0, junk_start, junk_end, junk))
            expected.append([(0, 0, 0, 0, 0)] * slots)
            continue
        data = (beat_word(vcrc_bytes, beat) << 512) | beat_word(icrc_bytes, beat)
        stimulus.append((1, flags(starts, beat), flags(ends, beat), data))
        row = []
        for g in range(GRANULES):
            packet = ends.get(GRANULES * beat + g)
            if packet is not None:
                row.append((1, g, packet["icrc"], packet["vcrc_state"], packet["vcrc"]))
        if len(row) > slots:
            raise SystemExit(f"beat {beat} has {len(row)} ends")
        row += [(0, 0, 0, 0, 0)] * (slots - len(row))
        expected.append(row)
        beat += 1
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "stimulus.hex", "w") as out:
        for valid, start, end, data in stimulus:
            word = (valid << 1056) | (start << 1040) | (end << 1024) | data
            out.write(f"{word:0265X}\n")
    with open(folder / "expected.hex", "w") as out:
        for row in expected:
            for valid, granule, invariant, state, variant in row:
                word = (valid << 68) | (granule << 64) | (invariant << 32) | (state << 16) | variant
                out.write(f"{word:018X}\n")
    with open(folder / "cycles.hex", "w") as out:
        out.write(f"{len(stimulus):08X}\n")
    with open(folder / "lpcrc.hex", "w") as out:
        for _ in range(512):
            packet = generator.getrandbits(32).to_bytes(4, "little")
            check = vcrc(packet)
            out.write(f"{(int.from_bytes(packet, 'little') << 16) | check:012X}\n")
    cases = coverage(slots, placed, idle_inside)
    ended = sum(1 for row in expected for slot in row if slot[0])
    print(f"{folder}: {len(stimulus)} beats, {ended} packet ends, {slots} slots")
    print("  " + ", ".join(f"{name} {count}" for name, count in cases.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--slots", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--packets", type=int, default=6000)
    parser.add_argument("--max-length", type=int, default=302)
    parser.add_argument("--idle-share", type=float, default=0.2)
    parser.add_argument("--cut-share", type=float, default=0.03)
    arguments = parser.parse_args()
    self_check()
    write_case(arguments.out, arguments.seed, arguments.slots, arguments.packets,
               arguments.max_length, arguments.idle_share, arguments.cut_share)


if __name__ == "__main__":
    main()
