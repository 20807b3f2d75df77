#!/usr/bin/env python3
"""Cycle model of the receive buffer staging, used to size its pool of half-word registers.

The model follows the RTL's timing. Stage A places the segments of a beat and picks registers for the half-words
that they open, stage B writes them and queues the half-words that they complete, and a queued half-word leaves the
pool when it is written to its bank in a later cycle, one a bank a cycle. A register that leaves the pool may be
picked again in the same cycle. The memory reads a word for the analyzer at the end of a cycle of even divider phase
and writes at the end of every other cycle, including an even cycle in which it reads nothing. While fewer than
RESERVE registers are free, the read side issues nothing in the next even cycle. Half-word h of a lane goes to bank
h ^ (lane & 1). A beat is taken only if as many registers are free as it has lanes, else its packets are cut. A lane
that holds a partial word between its packets is flushed after FLUSH_CYCLES idle cycles, which ends the word, and its
next packet starts at the next half-word. While the read side has a word to send or the pool is low, the flush waits
up to four times FLUSH_CYCLES. Up to one packet a CRC slot ends in a beat. The analyzer takes a word per
clk_half edge unless ana_ready is low, and a word may be read once its halves are written.
"""

import argparse
import random
from collections import deque

HALF = 16                # granules in a half-word
ROW = 32                 # granules in a row
ROWS = 32                # rows of each lane region
FLUSH_CYCLES = 64
POOL = {1: 24, 2: 24, 3: 24}     # registers of the RTL at each slot count
RESERVE = 10             # free registers below which the read side gives way

KNOWN_MISSES = set()


# TRAFFIC
# Stored granules as the receive path gives them: each packet's (L - 2) / 4 stored granules, then the granule of
# its VCRC and end symbol, which is not stored. At most one packet ends in a beat for each CRC slot.

def beats(lengths, lane_order, count, offered, slots_per_beat, rng):
    slots = []
    packet = 0
    cycle = 0
    made = 0
    while made < count:
        if not offered(cycle):
            yield cycle, []
            cycle += 1
            continue
        while len(slots) < HALF:
            length = lengths(rng)
            lane = lane_order(packet)
            stored = (length - 2) // 4
            slots.extend((packet, lane, j, stored) for j in range(stored))
            slots.append(None)
            packet += 1
        taken = []
        ends = 0
        while len(taken) < HALF and slots:
            item = slots[0]
            if item is not None and item[2] == item[3] - 1:
                if ends == slots_per_beat:
                    break
                ends += 1
            taken.append(slots.pop(0))
        segments = []
        for item in taken:
            if item is None:
                continue
            number, lane, index, total = item
            if segments and segments[-1][4] == number:
                segments[-1][1] += 1
                segments[-1][3] = index == total - 1
            else:
                segments.append([lane, 1, index == 0, index == total - 1, number])
        yield cycle, [tuple(s[:4]) for s in segments]
        made += 1
        cycle += 1


# MODEL

class Word:
    def __init__(self, first):
        self.first = first
        self.halves = 0
        self.written = 0
        self.closed = False
        self.readable_from = None


class Staging:
    def __init__(self, pool):
        self.pool = pool
        self.position = [0] * 8          # next granule of each lane, unwrapped
        self.in_packet = [False] * 8
        self.cut = [False] * 8
        self.idle = [0] * 8
        self.in_use = 0
        self.pushes = []                 # (bank, lane, half) queued at the end of this cycle
        self.queue = [deque(), deque()]  # (lane, half, visible from)
        self.words = [deque() for _ in range(8)]
        self.word_of = {}                # (lane, half): its word
        self.halves_used = [0] * 8
        self.peak_use = 0
        self.peak_queue = 0
        self.peak_rows = 0
        self.refused = 0
        self.flushes = 0
        self.packets_cut = 0
        self.busy = False                # the read side has a word to send, or the pool is low

    def open_word(self, lane):
        words = self.words[lane]
        return words[-1] if words and not words[-1].closed else None

    def place(self, cycle, segments):
        active = {lane for lane, *_ in segments}
        admitted = len(active) <= self.pool - self.in_use
        if segments and not admitted:
            self.refused += 1
        for lane, count, sop, eop in segments:
            if sop or not admitted:
                self.cut[lane] = not admitted
            if sop:
                self.in_packet[lane] = True
            if not self.cut[lane]:
                self.write(lane, count)
            if eop:
                self.in_packet[lane] = False
                self.packets_cut += int(self.cut[lane])
        for lane in range(8):
            self.idle[lane] = 0 if lane in active else self.idle[lane] + 1

        # One lane a cycle, idle past the limit, and past four times it while the buffer is busy
        for lane in range(8):
            word = self.open_word(lane)
            due = self.idle[lane] >= (4 * FLUSH_CYCLES if self.busy else FLUSH_CYCLES)
            if word and not self.in_packet[lane] and lane not in active and due:
                self.flush(cycle, lane, word)
                break
        self.peak_use = max(self.peak_use, self.in_use)

    def write(self, lane, count):
        start = self.position[lane]
        end = start + count
        for half in range(start // HALF, (end - 1) // HALF + 1):
            if half * HALF >= start:
                self.in_use += 1
                self.halves_used[lane] += 1
                word = self.open_word(lane)
                if word is None:
                    word = Word(half)
                    self.words[lane].append(word)
                word.halves += 1
                word.closed = word.halves == 2
                self.word_of[(lane, half)] = word
            if (half + 1) * HALF <= end:
                self.pushes.append((half % 2 ^ lane & 1, lane, half))
        self.position[lane] = end

    def flush(self, cycle, lane, word):
        start = self.position[lane]
        if start % HALF:
            half = start // HALF
            self.pushes.append((half % 2 ^ lane & 1, lane, half))
            self.position[lane] = (half + 1) * HALF
        word.closed = True
        if word.written == word.halves:
            word.readable_from = cycle + 3
        self.flushes += 1

    def memory(self, cycle):
        # The half-words that leave the pool in this cycle may be picked again in it.
        for bank in range(2):
            if self.queue[bank] and self.queue[bank][0][2] <= cycle:
                lane, half, _ = self.queue[bank].popleft()
                self.in_use -= 1
                word = self.word_of.pop((lane, half))
                word.written += 1
                if word.closed and word.written == word.halves:
                    word.readable_from = cycle + 3

    def queue_pushes(self, cycle):
        for bank, lane, half in self.pushes:
            self.queue[bank].append((lane, half, cycle + 2))
        self.pushes = []
        self.peak_queue = max(self.peak_queue, len(self.queue[0]), len(self.queue[1]))
        self.peak_rows = max(self.peak_rows, (max(self.halves_used) + 1) // 2)


def run(lengths, lanes, order, count, rate, stall, sync, pool, crc_slots, seed):
    rng = random.Random(seed)
    if order == "rotation":
        lane_order = lambda packet: packet % lanes
    else:
        lane_order = lambda packet: rng.randrange(lanes)
    offered = (lambda cycle: True) if rate == "full" else (lambda cycle: cycle % 5 < 3)

    staging = Staging(pool)
    presented = None                     # word read for the next clk_half edge
    edge_lost = False                    # a sync put that edge off, so the word is read again
    held = False                         # the read side gives this even cycle to the writes
    backlog = False
    turn = 0
    phase = 0
    edges = 0
    for cycle, segments in beats(lengths, lane_order, count, offered, crc_slots, rng):
        even = phase % 2 == 0

        # A cycle of even phase starts with a clk_half edge: the analyzer takes the word read for it, or it is read
        # again. A new word is read at the end of the even cycle, unless the read side is held.
        reading = False
        if even:
            edges += 1
            if presented is not None and not edge_lost and not (stall and edges % stall == 0):
                staging.halves_used[presented[0]] -= presented[1].halves
                presented = None
            edge_lost = False
            if not held:
                if presented is None:
                    for step in range(8):
                        lane = (turn + step) % 8
                        words = staging.words[lane]
                        if words and words[0].readable_from is not None and words[0].readable_from <= cycle:
                            presented = (lane, words.popleft())
                            turn = lane + 1
                            break
                reading = presented is not None
        if not reading:
            staging.memory(cycle)
        staging.busy = backlog or presented is not None or any(
            words and words[0].readable_from is not None and words[0].readable_from <= cycle
            for words in staging.words)
        staging.place(cycle, segments)
        staging.queue_pushes(cycle)

        # The hold of the next even cycle comes from the free count of the cycle before.
        if not even:
            held = backlog
        backlog = staging.pool - staging.in_use < RESERVE

        # A sync makes the next phase 1: after an odd phase, the clk_half edge comes a cycle later.
        synced = sync and cycle % sync == sync - 1
        edge_lost = edge_lost or (synced and not even)
        phase = 1 if synced else (phase + 1) % 4
    return staging


def aligned(length):
    return length - (length - 2) % 4


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--beats", type=int, default=20000)
    parser.add_argument("--stall", type=int, default=20, help="ana_ready low at one clk_half edge in N, 0 never")
    parser.add_argument("--sync", type=int, default=400, help="a divider sync every N link cycles, 0 never")
    parser.add_argument("--slots", type=int, default=1, choices=(1, 2, 3), help="CRC slots")
    parser.add_argument("--pool", type=int, help="registers, by default the RTL's for the slot count")
    parser.add_argument("--seeds", type=int, default=4, help="seeds of each random case")
    arguments = parser.parse_args()
    pool = arguments.pool or POOL[arguments.slots]

    # The shortest packet at full rate is 66 bytes at one slot and 34 at two or three.
    shortest = 66 if arguments.slots == 1 else 34
    traffic = {
        "66": ("full", lambda rng: 66),
        "34": ("pcs", lambda rng: 34),
        "26-300": ("pcs", lambda rng: aligned(rng.randrange(26, 301))),
        f"{shortest}-400": ("full", lambda rng: aligned(rng.randrange(shortest, 401))),
        "66-1026": ("full", lambda rng: aligned(rng.randrange(66, 1027))),
        "4122": ("pcs", lambda rng: 4122),
    }
    checked = ("66", f"{shortest}-400", "66-1026")
    print(f"CRC slots {arguments.slots}, pool {pool}, beats {arguments.beats}, "
          f"ana_ready low 1 in {arguments.stall}, a sync every {arguments.sync} cycles")
    print(f"{'bytes':>7} {'rate':>4} {'lanes':>5} {'order':>8} | {'peak':>4} {'queue':>5} {'rows':>4} | "
          f"{'refused':>7} {'cut':>5} {'flush':>5}")
    failed = []
    for name, (rate, lengths) in traffic.items():
        for lanes in (1, 2, 8):
            for order in ("rotation", "random"):
                if lanes == 1 and order == "random":
                    continue
                runs = [run(lengths, lanes, order, arguments.beats, rate, arguments.stall, arguments.sync,
                            pool, arguments.slots, seed)
                        for seed in range(1, 1 + (arguments.seeds if order == "random" else 1))]
                print(f"{name:>7} {rate:>4} {lanes:>5} {order:>8} | {max(r.peak_use for r in runs):>4} "
                      f"{max(r.peak_queue for r in runs):>5} {max(r.peak_rows for r in runs):>4} | "
                      f"{sum(r.refused for r in runs):>7} {sum(r.packets_cut for r in runs):>5} "
                      f"{sum(r.flushes for r in runs):>5}")
                # The model has no credit, so only the fixed 66-byte case must stay within the regions.
                cut = any(r.refused or (name == "66" and r.peak_rows >= ROWS) for r in runs)
                if name in checked and cut and name not in failed:
                    failed.append(name)
    missed = [name for name in failed if (arguments.slots, name) in KNOWN_MISSES]
    for name in failed:
        print(f"{'known miss' if name in missed else 'FAIL'}: {name}-byte packets at full rate were cut")
    return 1 if len(missed) < len(failed) else 0


if __name__ == "__main__":
    raise SystemExit(main())
