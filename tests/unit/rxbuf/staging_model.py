#!/usr/bin/env python3
import argparse
import random
from collections import deque

GRANULES = 16            # granules per beat and per half-word
ROW_GRANULES = 32
END_DELAY = 5            # eop to descriptor written: end record, queues
DESC_PER_TRANSFER = 4


# TRAFFIC
# Stored granules as the receive path gives them: each packet's (L - 2) / 4 stored granules, then
# the granule that held its VCRC and end symbol.

def beats(lengths, lane_order, count, offered, rng):
    slots = []
    packet = 0
    cycle = 0
    made = 0
    while made < count:
        if not offered(cycle):
            cycle += 1
            continue
        while len(slots) < GRANULES:
            lane = lane_order(packet)
            length = lengths(rng)
            stored = (length - 2) // 4
            slots.extend((packet, lane, j, stored) for j in range(stored))
            slots.append(None)
            packet += 1
        beat, slots = slots[:GRANULES], slots[GRANULES:]
        segments = []
        for item in beat:
            if item is None:
                continue
            number, lane, index, total = item
            if segments and segments[-1][3] == number:
                segments[-1][1] += 1
                segments[-1][2] = index == total - 1
            else:
                segments.append([lane, 1, index == total - 1, number])
        yield cycle, [(lane, granules, eop) for lane, granules, eop, _ in segments]
        made += 1
        cycle += 1


# MODEL

class Buffer:
    def __init__(self):
        self.position = [0] * 8                  # stored granules of each lane
        self.queue = [deque(), deque()]          # complete half-words waiting, per bank
        self.halves = [dict() for _ in range(8)]
        self.written = [dict() for _ in range(8)]
        self.read_row = [0] * 8
        self.pool_peak = 0
        self.queue_peak = [0, 0]
        self.rows_peak = 0

    def take(self, cycle, segments, descriptors):
        for lane, granules, eop in segments:
            start = self.position[lane]
            end = start + granules
            for half in range(start // GRANULES, (end - 1) // GRANULES + 1):
                if (half + 1) * GRANULES <= end:
                    # written from the cycle after the half-word's register takes it
                    self.queue[half % 2].append((lane, half, cycle + 2))
            self.position[lane] = end
            if eop:
                descriptors.end(cycle, lane, (end - 1) // ROW_GRANULES)
        open_halves = sum(1 for p in self.position if p % GRANULES)
        waiting = len(self.queue[0]) + len(self.queue[1])
        self.pool_peak = max(self.pool_peak, open_halves + waiting)
        for bank in (0, 1):
            self.queue_peak[bank] = max(self.queue_peak[bank], len(self.queue[bank]))
        for lane in range(8):
            used = -(-self.position[lane] // ROW_GRANULES) - self.read_row[lane]
            self.rows_peak = max(self.rows_peak, used)

    def write(self, cycle):
        for bank in (0, 1):
            if self.queue[bank] and self.queue[bank][0][2] <= cycle:
                lane, half, _ = self.queue[bank].popleft()
                row = half // 2
                self.halves[lane][row] = self.halves[lane].get(row, 0) + 1
                if self.halves[lane][row] == 2:
                    self.written[lane][row] = cycle

    def readable(self, lane, cycle):
        return self.written[lane].get(self.read_row[lane], cycle) < cycle


# Write queues per descriptor file, row markers and the four-per-transfer read side
class Descriptors:
    def __init__(self):
        self.next_entry = [32 * lane for lane in range(8)]
        self.arrivals = deque()
        self.files = [deque(), deque()]
        self.file_peak = [0, 0]
        self.written = [0] * 8
        self.ended = [0] * 8
        self.markers = [deque() for _ in range(8)]
        self.ready = [0] * 8
        self.sent = [0] * 8
        self.pending_peak = 0

    def end(self, cycle, lane, row):
        self.ended[lane] += 1
        markers = self.markers[lane]
        if markers and markers[-1][0] == row:
            markers[-1][1] = self.ended[lane]
        elif len(markers) < 2:
            markers.append([row, self.ended[lane]])
        else:
            markers[-1] = [row, self.ended[lane]]
        self.arrivals.append((cycle + END_DELAY, lane))

    def step(self, cycle):
        while self.arrivals and self.arrivals[0][0] <= cycle:
            _, lane = self.arrivals.popleft()
            self.files[self.next_entry[lane] % 2].append(lane)
            self.next_entry[lane] += 1
        for parity in (0, 1):
            self.file_peak[parity] = max(self.file_peak[parity], len(self.files[parity]))
            if self.files[parity]:
                self.written[self.files[parity].popleft()] += 1

    def row_issued(self, lane, row):
        markers = self.markers[lane]
        if markers and markers[0][0] <= row:
            self.ready[lane] = markers.popleft()[1]

    def sendable(self, lane):
        return min(self.ready[lane], self.written[lane]) - self.sent[lane]

    def attach(self, lane):
        self.sent[lane] += min(DESC_PER_TRANSFER, self.sendable(lane))
        self.pending_peak = max(self.pending_peak, max(e - s for e, s in zip(self.ended, self.sent)))


def run(lengths, lanes, order, count, rate, stall, seed):
    rng = random.Random(seed)
    if order == "rotation":
        lane_order = lambda packet: packet % lanes
    else:
        lane_order = lambda packet: rng.randrange(lanes)
    offered = (lambda cycle: True) if rate == "full" else (lambda cycle: cycle % 5 < 3)

    buffer = Buffer()
    descriptors = Descriptors()
    source = beats(lengths, lane_order, count, offered, rng)
    upcoming = next(source, None)
    word_turn = 0
    desc_turn = 0
    cycle = 0
    last = 0
    while upcoming is not None or cycle < last + 200:
        if upcoming is not None and upcoming[0] == cycle:
            buffer.take(cycle, upcoming[1], descriptors)
            last = cycle
            upcoming = next(source, None)
        descriptors.step(cycle)

        # An even cycle issues a transfer, read at the end of the next cycle; the other cycles write.
        if cycle % 2 == 0:
            buffer.write(cycle)
            if not (stall and (cycle // 2) % stall == stall - 1):
                sendable = [descriptors.sendable(lane) for lane in range(8)]
                for step in range(8):
                    lane = (word_turn + step) % 8
                    if buffer.readable(lane, cycle):
                        descriptors.row_issued(lane, buffer.read_row[lane])
                        buffer.read_row[lane] += 1
                        word_turn = lane + 1
                        break
                for step in range(8):
                    lane = (desc_turn + step) % 8
                    if sendable[lane] > 0:
                        descriptors.attach(lane)
                        desc_turn = lane + 1
                        break
        cycle += 1
    return buffer, descriptors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--beats", type=int, default=20000)
    parser.add_argument("--stall", type=int, default=20, help="ana_ready low one clk_half cycle in N, 0 never")
    arguments = parser.parse_args()

    traffic = {
        "34": lambda rng: 34,
        "4122": lambda rng: 4122,
        "26-300": lambda rng: (lambda length: length - (length - 2) % 4)(rng.randrange(26, 301)),
    }
    print(f"{'bytes':>7} {'rate':>4} {'lanes':>5} {'order':>8} | {'pool':>4} {'bank':>5} {'rows':>4} "
          f"{'dfile':>5} {'dpend':>5}")
    for name, lengths in traffic.items():
        for rate in ("full", "pcs"):
            for lanes in (1, 2, 8):
                for order in ("rotation", "random"):
                    if lanes == 1 and order == "random":
                        continue
                    buffer, descriptors = run(lengths, lanes, order, arguments.beats, rate,
                                              arguments.stall, seed=lanes)
                    print(f"{name:>7} {rate:>4} {lanes:>5} {order:>8} | {buffer.pool_peak:>4} "
                          f"{max(buffer.queue_peak):>5} {buffer.rows_peak:>4} "
                          f"{max(descriptors.file_peak):>5} {descriptors.pending_peak:>5}")


if __name__ == "__main__":
    main()
