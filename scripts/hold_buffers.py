"""Counts the hold buffers of a routed layout by the kind of pin that they pad.

usage: python3 scripts/hold_buffers.py LAYOUT.def

A hold buffer is an instance whose own name (after any unit path) starts with
"hold" and a digit, as the timing repair names them. Each chain of hold
buffers is followed from its last buffer to the pins that it drives, and the
chain is counted under the kind of each such pin: a register's scan input
(SI), its data input (D), a memory pin, an output port, or another cell.
Fails on a layout without COMPONENTS or NETS, or with no hold buffer.
"""
import collections
import re
import sys

HOLD = re.compile(r'(^|/)hold\d+$')


def read_def(path):
    masters = {}
    nets = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith('COMPONENTS '):
                section = 'components'
                continue
            if stripped.startswith('NETS '):
                section = 'nets'
                continue
            if stripped.startswith('END COMPONENTS') or stripped.startswith('END NETS'):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(';'):
                continue
            text = ' '.join(statement)
            statement = []
            if not text.startswith('- '):
                continue
            if section == 'components':
                fields = text.split()
                masters[fields[1].replace('\\', '')] = fields[2]
            else:
                head = text.split('+')[0]
                pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
                nets.append([(inst.replace('\\', ''), pin) for inst, pin in pins])
    if not masters or not nets:
        sys.exit(f'hold buffers: {path} has no COMPONENTS or no NETS')
    return masters, nets


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    masters, nets = read_def(sys.argv[1])
    holds = {name for name in masters if HOLD.search(name)}
    if not holds:
        sys.exit('hold buffers: the layout has none, or they are named otherwise')
    loads_of = {}
    for pins in nets:
        driver = [inst for inst, pin in pins if inst in holds and pin == 'Y']
        if driver:
            loads_of[driver[0]] = [(inst, pin) for inst, pin in pins if (inst, pin) != (driver[0], 'Y')]
    kinds = collections.Counter()
    buffers = collections.Counter()
    last = [name for name in holds if not any(inst in holds and pin == 'A' for inst, pin in loads_of.get(name, []))]
    feeds = {}
    for name, loads in loads_of.items():
        for inst, pin in loads:
            if inst in holds:
                feeds[inst] = name
    for name in last:
        length = 1
        back = name
        while back in feeds:
            back = feeds[back]
            length += 1
        for inst, pin in loads_of.get(name, []):
            master = masters.get(inst, 'PIN')
            if inst == 'PIN':
                kind = 'output port'
            elif pin == 'SI':
                kind = 'scan input (SI)'
            elif pin == 'D':
                kind = 'register data (D)'
            elif master.startswith('fake'):
                kind = 'memory pin'
            else:
                kind = 'other cell'
            kinds[kind] += 1
            buffers[kind] += length
    print(f'hold buffers: {len(holds)} in {len(last)} chains')
    print(f'{"padded pin":22} {"pins":>8} {"buffers on the way":>20}')
    for kind, count in kinds.most_common():
        print(f'{kind:22} {count:8} {buffers[kind]:20}')


if __name__ == '__main__':
    main()
