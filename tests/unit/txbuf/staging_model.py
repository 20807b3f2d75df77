#!/usr/bin/env python3
"""Cycle model of the transmit buffer staging, used to size its queues.

The model follows the RTL stage by stage: the send queue of scheduled packets, the walk of their reads and the
request queues by bank, read slots every second cycle with data two cycles later, the pool of two half-words per
bank, the plan of segments and the segment queue, the execution of a lane-register segment and a fresh window in
one cycle, the 48-granule ring and the 16-granule window. The transmit path takes up to 16 granules per cycle minus
2 per packet start, and at most MAX_STARTS packet starts, because the scheduler hands over one packet per cycle.
Every decision uses the state at the start of the cycle, as the registers do.
"""

import argparse
import random
import sys

HALF = 16  # granules in a half-word
RING = 48


class Packet:
    def __init__(self, lane, start, length):
        self.lane = lane
        self.start = start  # source granule offset in the lane region, unwrapped
        self.length = length
        self.end = start + length
        self.from_lane_word = False


class Model:
    def __init__(self, lanes, lengths, send_depth, request_depth, pool_depth, max_starts, sched_per_cycle, seed):
        self.rng = random.Random(seed)
        self.lanes = lanes
        self.lengths = lengths
        self.send_depth = send_depth
        self.request_depth = request_depth
        self.pool_depth = pool_depth
        self.max_starts = max_starts
        self.sched_per_cycle = sched_per_cycle
        self.swizzle = False

        self.lane_next = [0] * lanes
        self.lane_tag = [None] * lanes  # half-word that the lane register will hold
        self.rr = 0

        self.send = []  # scheduled packets not yet aligned
        self.walk_list = []  # scheduled packets not yet walked
        self.walk_next = None  # next fresh half-word of the walked packet
        self.walk_left = 0
        self.requests = [[], []]  # per bank: half-words to read
        self.pool = [[], []]  # per bank: [half-word, ready cycle]

        self.align_done = 0  # granules of self.send[0] already in the ring
        self.segments = []
        self.segment_depth = 4
        self.run = 0
        self.last_end = None

        self.ring_count = 0
        self.ring_start = 0  # stream position of the oldest granule
        self.stream = []  # (packet start flag) per stream granule, index = stream position
        self.scheduled_granules = 0
        self.taken = 0

        self.waits = 0
        self.lost = 0
        self.sched_stalls = 0
        self.max_ring = 0

    def new_packet(self, lane):
        length = self.rng.choice(self.lengths)
        packet = Packet(lane, self.lane_next[lane], length)
        self.lane_next[lane] += length
        return packet

    # SEGMENTS
    def continues(self, packet, following):
        return following is not None and following.lane == packet.lane and following.start == packet.end

    def segment(self, index, done):
        """Next segment from packet index at offset done: (kind, source, length).

        A lane segment is the part of the packet's first half-word that the lane register holds. A fresh segment is
        a window of up to 16 source granules over the heads of both bank pools, which the funnel merges. Either one
        runs on into the next packet of the queue when that packet follows on in the lane and in the stream.
        """
        packet = self.send[index]
        following = self.send[index + 1] if index + 1 < len(self.send) else None
        source = packet.start + done
        extent = packet.end
        if index == 0 and self.continues(packet, following):
            extent = following.end
        if packet.from_lane_word and source // HALF == packet.start // HALF:
            stop = min((source // HALF + 1) * HALF, extent)
            return 'lane', source, stop - source, stop == extent
        stop = min(source + HALF, extent)
        return 'fresh', source, stop - source, stop == extent

    def bank(self, lane, half):
        return (half + (lane if self.swizzle else 0)) % 2

    def fresh_ready(self, bank, half_word, cycle):
        entries = self.pool[bank]
        return bool(entries) and entries[0][0] == half_word and entries[0][1] <= cycle

    # PATH
    def take(self, flags, limit):
        taken = 0
        starts = 0
        for flag in flags[:limit]:
            cost = 1 + (2 if flag else 0)
            if taken + 2 * starts + cost > 16 or (flag and starts == self.max_starts):
                break
            taken += 1
            starts += flag
        return taken

    def step(self, cycle, warm):
        # transmit path on the window
        visible = min(self.ring_count, 16)
        window = self.stream[self.ring_start:self.ring_start + visible]
        took = self.take(window, visible)
        backlog = self.scheduled_granules - self.taken
        ideal_flags = self.stream[self.ring_start:self.ring_start + min(16, backlog)]
        ideal = self.take(ideal_flags, len(ideal_flags))
        if cycle >= warm and took < ideal:
            self.waits += 1
            self.lost += ideal - took

        # scheduler
        pushed = []
        for _ in range(self.sched_per_cycle):
            if max(len(self.send), len(self.walk_list)) + len(pushed) >= self.send_depth:
                if cycle >= warm:
                    self.sched_stalls += 1
                break
            lane = self.rr % self.lanes
            self.rr += 1
            packet = self.new_packet(lane)
            start_half = packet.start // HALF
            packet.from_lane_word = packet.start % HALF != 0 and self.lane_tag[lane] == start_half
            self.lane_tag[lane] = (packet.end // HALF) if packet.end % HALF else None
            pushed.append(packet)

        # executor: a lane segment and a window of up to 16 fresh granules over at most two half-words
        written = 0
        room = 16 if self.ring_count <= RING - 16 else 0
        pops = []
        index = 0
        lane_used = False
        fresh_used = False
        fresh_lane = None
        while index < len(self.segments) and room > 0 and not (lane_used and fresh_used):
            segment = self.segments[index]
            if segment['kind'] == 'lane':
                if lane_used:
                    break
                if fresh_used and fresh_lane == segment['lane']:
                    break
                part = min(segment['length'], room)
                lane_used = True
                room -= part
                written += part
                if part < segment['length']:
                    segment['offset'] += part
                    segment['length'] -= part
                    break
                index += 1
                continue
            if fresh_used:
                break
            # a fresh window: this segment and the next one of its run
            window = []
            take = min(room, HALF)
            probe = index
            while probe < len(self.segments) and take > 0 and len(window) < 2:
                candidate = self.segments[probe]
                if candidate['kind'] != 'fresh':
                    break
                if window and not (candidate['run'] == window[-1]['run']):
                    break
                if not self.fresh_ready(self.bank(candidate['lane'], candidate['half']), candidate['half'], cycle):
                    break
                part = min(candidate['length'], take)
                window.append(candidate)
                take -= part
                if part < candidate['length']:
                    break
                probe += 1
            if not window:
                break
            fresh_used = True
            fresh_lane = window[0]['lane']
            span = min(room, HALF)
            for candidate in window:
                part = min(candidate['length'], span)
                span -= part
                room -= part
                written += part
                if part == candidate['length']:
                    pops.append(self.bank(candidate['lane'], candidate['half']))
                    index += 1
                else:
                    candidate['offset'] += part
                    candidate['length'] -= part
                    break
            if any(c['length'] and c is self.segments[index] for c in window if index < len(self.segments)):
                break
        del self.segments[:index]
        for bank in pops:
            self.pool[bank].pop(0)

        # segmenter: plans one segment a half-word, up to two a cycle
        planned = 0
        while self.send and planned < 2 and len(self.segments) < self.segment_depth and \
                (planned == 0 or (self.segments[-1]['kind'] == 'lane' and self.align_done > 0)):
            packet = self.send[0]
            following = self.send[1] if len(self.send) > 1 else None
            done = self.align_done
            source = packet.start + done
            extent = packet.end
            if self.continues(packet, following) and planned == 0:
                extent = following.end
            half = source // HALF
            offset = source % HALF
            kind = 'lane' if packet.from_lane_word and done == 0 else 'fresh'
            if kind == 'lane' or (packet.lane, source) != self.last_end:
                self.run += 1
            stop = min((half + 1) * HALF, extent)
            length = stop - source
            self.segments.append(dict(kind=kind, lane=packet.lane, half=half, offset=offset, length=length,
                                      run=self.run))
            planned += 1
            self.last_end = (packet.lane, stop)
            remaining = length
            while remaining:
                available = self.send[0].length - self.align_done
                if remaining >= available:
                    remaining -= available
                    self.send.pop(0)
                    self.align_done = 0
                else:
                    self.align_done += remaining
                    remaining = 0

        # read slot
        if cycle % 2 == 0:
            for bank in range(2):
                if self.requests[bank] and len(self.pool[bank]) < self.pool_depth:
                    half_word = self.requests[bank].pop(0)
                    self.pool[bank].append([half_word, cycle + 2])

        # read walker
        pushes = 0
        while self.walk_list and pushes < 2:
            packet = self.walk_list[0]
            if self.walk_next is None:
                first_half = packet.start // HALF + (1 if packet.from_lane_word else 0)
                last_half = (packet.end - 1) // HALF
                self.walk_next = first_half
                self.walk_left = max(0, last_half - first_half + 1)
            bank = self.bank(packet.lane, self.walk_next)
            if self.walk_left and len(self.requests[bank]) >= self.request_depth:
                break
            if self.walk_left:
                self.requests[bank].append(self.walk_next)
                self.walk_next += 1
                self.walk_left -= 1
                pushes += 1
            if self.walk_left == 0:
                self.walk_list.pop(0)
                self.walk_next = None
                break

        # state update
        for packet in pushed:
            for granule in range(packet.length):
                self.stream.append(granule == 0)
            self.scheduled_granules += packet.length
            self.send.append(packet)
            self.walk_list.append(packet)
        self.taken += took
        self.ring_start += took
        self.ring_count += written - took
        self.max_ring = max(self.max_ring, self.ring_count)
        return took


def run(args, lanes, lengths, cycles=4000, warm=200):
    model = Model(lanes, lengths, args.send_depth, args.request_depth, args.pool_depth, args.max_starts,
                  args.sched_per_cycle, args.seed)
    model.swizzle = args.swizzle
    model.segment_depth = args.segment_depth
    total = 0
    for cycle in range(cycles + warm):
        took = model.step(cycle, warm)
        if cycle >= warm:
            total += took
    return model, total / cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--send-depth', type=int, default=8)
    parser.add_argument('--request-depth', type=int, default=2)
    parser.add_argument('--pool-depth', type=int, default=2)
    parser.add_argument('--max-starts', type=int, default=1)
    parser.add_argument('--sched-per-cycle', type=int, default=1)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--no-swizzle', dest='swizzle', action='store_false')
    parser.add_argument('--segment-depth', type=int, default=4)
    args = parser.parse_args()

    # The first five must not wait; the others show where the staging falls short.
    cases = [
        ('34-byte, 1 lane', 1, [7], True),
        ('34-byte, 2 lanes', 2, [7], True),
        ('34-byte, 8 lanes', 8, [7], True),
        ('66-byte, 1 lane', 1, [15], True),
        ('4122-byte, 1 lane', 1, [1029], True),
        ('66-byte, 8 lanes', 8, [15], False),
        ('74-byte, 8 lanes', 8, [17], False),
        ('130-byte, 8 lanes', 8, [31], False),
        ('4122-byte, 8 lanes', 8, [1029], False),
        ('mixed, 8 lanes', 8, list(range(5, 40)) + [257, 1029], False),
    ]
    failed = False
    print(f"send queue {args.send_depth}, request queue {args.request_depth}, pool {args.pool_depth} per bank, "
          f"{args.sched_per_cycle} schedule and {args.max_starts} start per cycle")
    print(f"{'case':22} {'granules/cycle':>15} {'waits':>6} {'lost':>6} {'sched stalls':>13} {'ring max':>9}")
    for name, lanes, lengths, required in cases:
        model, rate = run(args, lanes, lengths)
        print(f"{name:22} {rate:15.2f} {model.waits:6d} {model.lost:6d} {model.sched_stalls:13d} {model.max_ring:9d}")
        failed |= required and model.waits != 0
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
