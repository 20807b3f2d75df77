"""Counts the hold buffers of a routed layout by the kind of pin that they pad.

usage: python3 scripts/hold_buffers.py LAYOUT.def [--clocks CLOCK_REPORT]

A hold buffer is an instance whose own name (after any unit path) starts with
"hold" and a digit, as the timing repair names them. Each chain of hold
buffers is followed from its last buffer to the pins that it drives, and the
chain is counted under the kind of each such pin: a register's scan input
(SI), its data input (D), a memory pin, an output port, or another cell.
Fails on a layout without COMPONENTS or NETS, or with no hold buffer.

With --clocks, a sink list of scripts/clock_report.tcl, each chain is also
put in one class by the clocks that launch and capture the paths through it.
Fails where a register or memory on those paths has no sink in the report.
"""
import argparse
import collections
import glob
import os
import re
import sys

def fail(message):
    print(f'FAIL hold buffers: {message}')
    sys.exit(1)


HOLD = re.compile(r'(^|/)hold\d+$')
SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ICG)')
# Held constant in every timed mode, or clocks: no launch.
QUIET_PORTS = {'scan_en', 'scan_mode', 'clk_link', 'clk_reg', 'scan_clk'}


def read_def(path):
    masters = {}
    nets = []
    directions = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            for name in ('COMPONENTS', 'NETS', 'PINS'):
                if stripped.startswith(name + ' '):
                    section = name
                    break
            else:
                if stripped.startswith('END '):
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
                fields = text.split()
                if section == 'COMPONENTS':
                    masters[fields[1].replace('\\', '')] = fields[2]
                elif section == 'PINS':
                    found = re.search(r'\+ DIRECTION (\w+)', text)
                    if found:
                        directions[fields[1].replace('\\', '')] = found.group(1)
                else:
                    head = text.split('+')[0]
                    pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
                    nets.append([(inst.replace('\\', ''), pin.replace('\\', '')) for inst, pin in pins])
    if not masters or not nets:
        fail(f'{path} has no COMPONENTS or no NETS')
    return masters, nets, directions


def read_lef_directions(folder):
    outputs = collections.defaultdict(set)
    files = glob.glob(os.path.join(folder, '*.lef'))
    if not files:
        fail(f'no LEF in {folder}')
    for path in files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    macro = words[1]
                elif len(words) >= 2 and words[0] == 'PIN':
                    pin = words[1]
                elif len(words) >= 2 and words[0] == 'DIRECTION' and macro and pin and words[1] == 'OUTPUT':
                    outputs[macro].add(pin)
    return outputs


def read_sinks(path):
    sinks = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == 'end':
                ended = True
            if words[0] != 'sink':
                continue
            if len(words) != 6:
                fail(f'{path}:{number}: unreadable sink line')
            _, clock, kind, early, late, pin = words
            inst = pin.rsplit('/', 1)[0]
            sinks[inst] = (clock, kind, float(early), float(late))
    if not sinks or not ended:
        fail(f'{path} has no sink or no end line')
    return sinks


def chains_of(masters, nets):
    holds = {name for name in masters if HOLD.search(name)}
    if not holds:
        fail('the layout has none, or they are named otherwise')
    loads_of = {}
    input_of = {}
    for index, pins in enumerate(nets):
        driver = [inst for inst, pin in pins if inst in holds and pin == 'Y']
        if driver:
            loads_of[driver[0]] = [(inst, pin) for inst, pin in pins if (inst, pin) != (driver[0], 'Y')]
        for inst, pin in pins:
            if inst in holds and pin == 'A':
                input_of[inst] = index
    feeds = {}
    for name, loads in loads_of.items():
        for inst, pin in loads:
            if inst in holds:
                feeds[inst] = name
    last = [name for name in holds if not any(inst in holds and pin == 'A' for inst, pin in loads_of.get(name, []))]
    chains = []
    for name in last:
        length = 1
        first = name
        while first in feeds:
            first = feeds[first]
            length += 1
        chains.append((first, name, length))
    return holds, loads_of, input_of, chains


def pin_kinds(masters, holds, loads_of, chains):
    kinds = collections.Counter()
    buffers = collections.Counter()
    for first, name, length in chains:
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
    print(f'hold buffers: {len(holds)} in {len(chains)} chains')
    print(f'{"padded pin":22} {"pins":>8} {"buffers on the way":>20}')
    for kind, count in kinds.most_common():
        print(f'{kind:22} {count:8} {buffers[kind]:20}')


# CLASSES
class Netlist:
    def __init__(self, masters, nets, directions, outputs, sinks):
        self.masters = masters
        self.sinks = sinks
        self.driver = {}
        self.loads = {}
        self.inputs_of = collections.defaultdict(list)
        self.outputs_of = collections.defaultdict(list)
        for index, pins in enumerate(nets):
            loads = []
            for inst, pin in pins:
                if inst == 'PIN':
                    if directions.get(pin) == 'INPUT':
                        self.driver[index] = ('PIN', pin)
                    else:
                        loads.append(('PIN', pin))
                elif pin in outputs.get(masters.get(inst, ''), ()):
                    self.driver[index] = (inst, pin)
                    self.outputs_of[inst].append(index)
                else:
                    loads.append((inst, pin))
                    self.inputs_of[inst].append(index)
            self.loads[index] = loads
        self.launch_memo = {}
        self.capture_memo = {}

    def is_stop(self, inst):
        master = self.masters.get(inst, '')
        return bool(SEQUENTIAL.match(master)) or master.startswith('fake')

    def sink(self, inst):
        if inst not in self.sinks:
            fail(f'{inst} has no sink in the clock report')
        return self.sinks[inst]

    def own_launch(self, net):
        inst, pin = self.driver.get(net, (None, None))
        if inst is None:
            return {}
        if inst == 'PIN':
            return {} if pin in QUIET_PORTS else {'input port': None}
        master = self.masters.get(inst, '')
        if master.startswith('ICG') or master.startswith('TIE'):
            return {}
        if self.is_stop(inst):
            clock, kind, early, late = self.sink(inst)
            return {('memory ' if kind == 'macro' else '') + clock: early}
        return None

    def own_capture(self, inst, pin):
        if inst == 'PIN':
            return {('output port', None): None}
        master = self.masters.get(inst, '')
        if master.startswith('ICG'):
            return {('clock gate enable', None): None} if pin in ('ENA', 'E') else {}
        if self.is_stop(inst):
            if pin in ('CLK', 'SE') or pin.lower().startswith('clk'):
                return {}
            clock, kind, early, late = self.sink(inst)
            if kind == 'macro':
                return {('memory input', clock): late}
            return {('scan' if pin == 'SI' else 'data', clock): late}
        return None

    @staticmethod
    def merge(into, more, better):
        for key, value in more.items():
            if key not in into or (value is not None and (into[key] is None or better(value, into[key]))):
                into[key] = value

    # Depth first through the logic, each net once. A net met again while
    # its own search is open closes a loop and adds nothing.
    def search(self, start, memo, own, next_nets, better):
        stack = [(start, False)]
        opened = set()
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            if expanded:
                result = dict(own(net) or {})
                for other in next_nets(net):
                    self.merge(result, memo.get(other, {}), better)
                memo[net] = result
                continue
            if net in opened:
                continue
            opened.add(net)
            stack.append((net, True))
            stack.extend((other, False) for other in next_nets(net) if other not in memo and other not in opened)
        return memo[start]

    def launch(self, start):
        def own(net):
            return self.own_launch(net)

        def sources(net):
            if self.own_launch(net) is not None:
                return []
            return self.inputs_of[self.driver[net][0]]
        return self.search(start, self.launch_memo, own, sources, lambda new, old: new < old)

    def capture(self, start):
        def own(net):
            found = {}
            for inst, pin in self.loads[net]:
                self.merge(found, self.own_capture(inst, pin) or {}, lambda new, old: new > old)
            return found

        def sinks(net):
            return [output for inst, pin in self.loads[net] if self.own_capture(inst, pin) is None
                    for output in self.outputs_of[inst]]
        return self.search(start, self.capture_memo, own, sinks, lambda new, old: new > old)


def class_of(launches, captures, means):
    best = None
    for (kind, clock), late in captures.items():
        if kind in ('scan', 'output port', 'memory input', 'clock gate enable'):
            name = {'scan': 'scan shift', 'output port': 'output port', 'memory input': 'memory input',
                    'clock gate enable': 'clock gate enable'}[kind]
        for launch, early in launches.items():
            if kind == 'data':
                if launch == 'input port':
                    name = 'input port'
                elif launch.startswith('memory '):
                    name = 'memory output'
                elif launch == clock:
                    name = f'within {clock}'
                else:
                    name = f'{launch} to {clock}'
            launch_clock = launch.split()[-1]
            if early is None:
                early = means.get(clock if clock else launch_clock, 0.0)
            if late is None:
                late = means.get(launch_clock, early)
            skew = late - early
            if best is None or skew > best[1]:
                best = (name, skew)
    return best


def hold_classes(masters, nets, directions, lef_folder, report, loads_of, input_of, chains):
    sinks = read_sinks(report)
    means = collections.defaultdict(list)
    for clock, kind, early, late in sinks.values():
        if kind == 'register':
            means[clock].append((early + late) / 2)
    means = {clock: sum(values) / len(values) for clock, values in means.items()}
    netlist = Netlist(masters, nets, directions, read_lef_directions(lef_folder), sinks)
    rows = collections.defaultdict(lambda: [0, 0, 0.0])
    for first, name, length in chains:
        if first not in input_of:
            label, skew = 'unresolved', 0.0
        else:
            captures = {}
            for inst, pin in loads_of.get(name, []):
                own = netlist.own_capture(inst, pin)
                if own is None:
                    found = {}
                    for output in netlist.outputs_of[inst]:
                        netlist.merge(found, netlist.capture(output), lambda new, old: new > old)
                    own = found
                netlist.merge(captures, own, lambda new, old: new > old)
            launches = netlist.launch(input_of[first])
            found = class_of(launches, captures, means)
            label, skew = found if found else ('unresolved', 0.0)
        row = rows[label]
        row[0] += 1
        row[1] += length
        row[2] += skew
    print()
    print(f'{"class":28} {"chains":>8} {"buffers":>8} {"mean skew ps":>13}')
    for label, (count, buffers, skew) in sorted(rows.items(), key=lambda item: -item[1][1]):
        print(f'{label:28} {count:8} {buffers:8} {skew / count:13.1f}')


def main():
    parser = argparse.ArgumentParser(description='Counts hold buffers by padded pin, and with --clocks by class.')
    parser.add_argument('layout')
    parser.add_argument('--clocks', help='sink list of scripts/clock_report.tcl')
    parser.add_argument('--lef', default=os.path.join(os.environ.get('PLATFORM_DIR', ''), 'lef'),
                        help='folder of the cell and memory LEFs (default: PLATFORM_DIR/lef)')
    options = parser.parse_args()
    masters, nets, directions = read_def(options.layout)
    holds, loads_of, input_of, chains = chains_of(masters, nets)
    pin_kinds(masters, holds, loads_of, chains)
    if options.clocks:
        hold_classes(masters, nets, directions, options.lef, options.clocks, loads_of, input_of, chains)


if __name__ == '__main__':
    main()
