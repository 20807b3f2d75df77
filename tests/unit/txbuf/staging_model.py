#!/usr/bin/env python3
"""Cycle model of the transmit buffer staging, used to size the walk and the pools.

The model follows the RTL: packets handed over one a cycle into a send queue of SEND_DEPTH, the walk that reads
their quarters (one 128-bit macro row, four granules) in the read slot of every second cycle, the pool of quarters
held per macro, the lane registers that keep the rest of a lane's last quarter, and the take of the transmit path.
A quarter read in one cycle counts as present two cycles later. In each read slot every macro with room reads its
next quarter in send order if that quarter belongs to one of the first WALK packets not yet read whole, and lies
among the WINDOW quarters from that packet's first one not read; a packet ahead of the others keeps a macro until its
quarters there are read, so each macro's pool stays in send order. With --in-order the walk instead reads quarters
strictly in send order, at most two packets a slot, and stops at the first macro that is busy or full.

The take follows the transmit path: a beat of 16 wire granules holds the rest of the head packet and the start of the
next one, a packet takes two more wire granules than stored ones, the stored part of at most one packet ends in a
beat, and a packet starts only with LOOKAHEAD granules of it, or all of it, present.

With two or three CRC slots (--slots) the send queue holds 32 packets, the walk reaches eleven, a beat shows three
packets and ends two, and every hand-over is a pair: two packets of one lane in a cycle, made while the send queue
has room for both. The pools hold as many quarters a macro as the RTL at that slot count.

Lane positions start at the beginning of each region. In the cases 'apart' each lane starts at a random granule, as
uneven hand-overs leave the lanes, and in the cases 'packet apart' a random set of lanes starts one packet on, as
lanes served once more at start-up do. With 66-byte packets such a lane reads the other half of its row, so the half
swap of odd lanes puts it on the same macros as a lane of the other parity.

With lengths at random, several lanes of a round often stand on the same macro, and each of their packets has at least
as many quarters there as on any other macro. That macro then reads in every slot and still falls behind the take,
so its pool must already hold what the round needs beyond its read slots. Six quarters a macro left the take short
in 29 of 24,000 beats of 66 to 306-byte packets on eight lanes, and a walk that reaches every quarter of every packet
in the send queue still left 22; eight leave none.

With pairs at three slots, six quarters a macro leave 1 beat of 34 to 306-byte packets short and 3 of 66 to 306-byte
packets, and seven or eight none. The transmit buffer bench still waits at seven, so the model is the more lenient of
the two there.
"""

import argparse
import random
import sys

SEND_DEPTH = {1: 16, 2: 32, 3: 32}
WALK = {1: 5, 2: 11, 3: 11}
POOL = {1: 6, 2: 10, 3: 10}  # quarters a macro of the RTL at each slot count


def macro_of(lane, quarter):
    # odd lanes keep the first half of each word in the upper four macros
    return (((quarter >> 2) ^ lane) & 1) * 4 + (quarter & 3)


class Packet:
    pass


class Quarter:
    def __init__(self, packet, macro, granules):
        self.packet = packet
        self.macro = macro  # None for granules already at hand (lane register or shared quarter)
        self.granules = granules
        self.issued = False
        self.ready = 0


def run(lanes, lengths, args, seed, skew, order='rr', cycles=3000, warm=400, requests=None, perfect=False):
    rng = random.Random(seed)
    if skew == 'packet':
        position = [lengths[0] * rng.randrange(2) for _ in range(lanes)]
    else:
        position = [rng.randrange(5, 37) if skew else 0 for _ in range(lanes)]
    rest = [False] * lanes
    send = []
    quarters = []
    held = [0] * 8
    head = 0
    offset = 0
    trailing = 0
    turn = 0
    last = None
    first_unread = 0
    head_quarter = 0
    head_taken = 0
    taken = 0
    waits = 0
    lost = 0
    underruns = 0
    measured = 0

    def beat(available, cycle):
        """Granules taken by one beat with `available` granules present; None gives the ideal beat, which takes
        every packet handed over at least `delay` cycles before."""
        shorts = []
        place = trailing
        took = 0
        windows = 0
        ends = 0
        packet = head
        done = offset
        left_over = 0
        while windows < args.windows and packet < len(send) and place < 16:
            left = send[packet].length - done
            if done == 0 and available is not None and available - took < min(left, args.lookahead):
                break
            if done == 0 and available is None and send[packet].ready > cycle:
                break
            part = min(left, 16 - place)
            if done == 0 and ends >= args.ends and part == left:
                break
            short = available is not None and available - took < part
            if short:
                part = available - took
            shorts.append(short)
            windows += 1
            took += part
            place += part
            if part < left:
                break
            ends += 1
            if place + 2 > 16:
                left_over = place + 2 - 16
                place = 16
            else:
                place += 2
            packet += 1
            done = 0
        return took, left_over, any(shorts)

    for cycle in range(cycles + warm):
        # hand-over, one packet or a pair a cycle while the send queue has room
        if len(send) - head + args.pairs < args.send_depth:
            lane = turn % lanes if order == 'rr' else rng.randrange(lanes)
            turn += 1
            for _ in range(1 + args.pairs):
                packet = Packet()
                packet.lane = lane
                packet.length = rng.choice(lengths)
                packet.start = position[lane]
                packet.end = packet.start + packet.length
                packet.ready = cycle + args.delay
                position[lane] = packet.end
                follows = last is not None and last.lane == lane and last.end == packet.start
                index = len(send)
                first = packet.start // 4
                if packet.start % 4 and (follows or rest[lane]):
                    quarters.append(Quarter(index, None, min(4 - packet.start % 4, packet.length)))
                    first += 1
                for quarter in range(first, (packet.end - 1) // 4 + 1):
                    granules = min((quarter + 1) * 4, packet.end) - max(quarter * 4, packet.start)
                    quarters.append(Quarter(index, macro_of(lane, quarter), granules))
                rest[lane] = packet.end % 4 != 0
                send.append(packet)
                last = packet

        # reads in the read slot; a perfect buffer has every quarter at once
        if perfect:
            for q in quarters[first_unread:]:
                q.issued = True
            first_unread = len(quarters)
        if cycle % 2 == 1:
            if args.in_order:
                used = set()
                packets = set()
                i = first_unread
                while i < len(quarters):
                    q = quarters[i]
                    packets.add(q.packet)
                    if len(packets) > 2:
                        break
                    if q.macro is not None:
                        if q.macro in used or held[q.macro] >= args.pool_depth:
                            break
                        used.add(q.macro)
                        held[q.macro] += 1
                    q.issued = True
                    q.ready = cycle + 2
                    i += 1
            else:
                claimed = set()
                base = {}
                i = first_unread
                front = quarters[first_unread].packet if first_unread < len(quarters) else None
                while i < len(quarters):
                    q = quarters[i]
                    i += 1
                    if q.issued:
                        continue
                    if q.packet - front >= args.walk:
                        break
                    base.setdefault(q.packet, i - 1)
                    if q.macro is None:
                        q.issued = True
                        q.ready = cycle + 2
                        continue
                    if q.macro in claimed:
                        continue
                    claimed.add(q.macro)
                    if i - 1 - base[q.packet] < args.window and held[q.macro] < args.pool_depth:
                        held[q.macro] += 1
                        q.issued = True
                        q.ready = cycle + 2
            while first_unread < len(quarters) and quarters[first_unread].issued:
                first_unread += 1

        # take
        present = -head_taken
        for q in quarters[head_quarter:]:
            if not (q.issued and q.ready <= cycle):
                break
            present += q.granules
        requested = requests is None or requests(cycle)
        took, left_over, short = beat(present, cycle) if requested else (0, trailing, False)
        if requested:
            ideal, _, _ = beat(None, cycle)
            if cycle >= warm:
                measured += 1
                taken += took
                if took < ideal:
                    waits += 1
                    lost += ideal - took
            underruns += short
            trailing = left_over
        # consume
        head_taken += took
        while head_quarter < len(quarters):
            q = quarters[head_quarter]
            if not (q.issued and q.ready <= cycle and head_taken >= q.granules):
                break
            head_taken -= q.granules
            if q.macro is not None:
                held[q.macro] -= 1
            head_quarter += 1
        while took:
            step = min(send[head].length - offset, took)
            took -= step
            offset += step
            if offset == send[head].length:
                head += 1
                offset = 0
    return taken / max(measured, 1), waits, lost, underruns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--slots', type=int, choices=(1, 2, 3), default=1, help='CRC slots')
    parser.add_argument('--send-depth', type=int, help='packets in the send queue (the RTL\'s by default)')
    parser.add_argument('--walk', type=int, help='packets in the walk (the RTL\'s by default)')
    parser.add_argument('--window', type=int, default=16, help='quarters from a packet\'s first one not read')
    parser.add_argument('--pool-depth', type=int, help='quarters held per macro (the RTL\'s by default)')
    parser.add_argument('--lookahead', type=int, default=48)
    parser.add_argument('--in-order', action='store_true', help='read quarters strictly in send order')
    parser.add_argument('--delay', type=int, default=8, help='cycles from hand-over to a fair take')
    parser.add_argument('--seeds', type=int, default=8)
    parser.add_argument('--misses', action='store_true', help='hold the listed misses to their bar too')
    args = parser.parse_args()
    args.send_depth = args.send_depth or SEND_DEPTH[args.slots]
    args.walk = args.walk or WALK[args.slots]
    args.pool_depth = args.pool_depth or POOL[args.slots]
    args.windows = 2 if args.slots == 1 else 3
    args.ends = 1 if args.slots == 1 else 2
    args.pairs = 0 if args.slots == 1 else 1

    three_in_five = lambda cycle: cycle % 5 < 3
    # name, lanes, stored lengths, skew, requests, must not wait ('listed': a listed miss at six quarters,
    # 'waits': no wait, with the rate a figure only)
    cases = [
        ('66-byte, 1 lane', 1, [15], False, None, True),
        ('66-byte, 2 lanes', 2, [15], False, None, True),
        ('66-byte, 8 lanes', 8, [15], False, None, True),
        ('66-byte, 2 lanes apart', 2, [15], True, None, True),
        ('66-byte, 3 lanes apart', 3, [15], True, None, False),
        ('66-byte, 8 lanes apart', 8, [15], True, None, False),
        ('66-byte, 7 lanes packet apart', 7, [15], 'packet', None, True),
        ('66-byte, 8 lanes packet apart', 8, [15], 'packet', None, True),
        ('4122-byte, 1 lane', 1, [1029], False, None, False),
        ('66-194-byte, 8 lanes, 3 in 5', 8, list(range(15, 48)), False, three_in_five, False),
        ('66-306-byte, 8 lanes', 8, list(range(15, 76)), False, None, 'listed'),
        ('mixed, 8 lanes', 8, list(range(5, 60)) + [257], False, None, False),
    ]
    # With pairs the perfect buffer comes out a few hundredths of a percent ahead even where the buffer never waits,
    # so these runs are held to no wait alone.
    if args.slots > 1:
        cases = [
            ('34-byte, 8 lanes, pairs', 8, [7], False, None, 'waits'),
            ('34-306-byte, 8 lanes, pairs', 8, list(range(7, 76)), False, None, 'waits'),
            ('66-306-byte, 8 lanes, pairs', 8, list(range(15, 76)), False, None, 'waits'),
        ]
    print(f"{args.slots} CRC slot{'s' if args.slots > 1 else ''}, send queue {args.send_depth}, walk {'in order' if args.in_order else args.walk}, "
          f"window {args.window}, pool {args.pool_depth} per macro, look-ahead {args.lookahead}")
    print("Rates are granules a cycle of the worst seed, and in percent of the same traffic from a buffer that")
    print("holds every packet at once; waits and underruns are summed over the seeds.")
    print(f"{'case':30} {'rate':>7} {'perfect':>8} {'percent':>8} {'waits':>6} {'underruns':>10}")
    failed = False
    for name, lanes, lengths, skew, requests, required in cases:
        worst = None
        waits = 0
        underruns = 0
        for seed in range(args.seeds):
            rate, wait_count, _, underrun_count = run(lanes, lengths, args, seed, skew, requests=requests)
            perfect = run(lanes, lengths, args, seed, skew, requests=requests, perfect=True)[0]
            waits += wait_count
            underruns += underrun_count
            if worst is None or rate / perfect < worst[0] / worst[1]:
                worst = (rate, perfect)
        percent = 100.0 * worst[0] / worst[1]
        print(f"{name:30} {worst[0]:7.3f} {worst[1]:8.3f} {percent:8.2f} {waits:6d} {underruns:10d}")
        short = waits != 0 or (percent < 99.99 and required != 'waits')
        if required == 'listed' and short:
            print(f"{'':30} listed miss: waits at {args.pool_depth} quarters a macro")
        if required == 'listed':
            required = args.misses
        failed |= underruns != 0 or (required and short)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
