#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass

WORDS = 512

# march c-: order of addresses and operations of each element
ELEMENTS = [
    ('up', ('w0',)),
    ('up', ('r0', 'w1')),
    ('up', ('r1', 'w0')),
    ('down', ('r0', 'w1')),
    ('down', ('r1', 'w0')),
    ('up', ('r0',)),
]
BACKGROUNDS = (0, 1)

# tested ports: index (bit of MASK and PORT_FAIL), instance, macro port, word width
PORTS = [
    (0, 'u_stripe_store.u_ram0', 'A', 64),
    (1, 'u_stripe_store.u_ram1', 'A', 64),
    (2, 'u_stripe_store.u_ram2', 'A', 64),
    (3, 'u_stripe_store.u_ram3', 'A', 64),
    (4, 'u_stripe_store.u_ram4', 'A', 64),
    (5, 'u_stripe_store.u_ram5', 'A', 64),
    (6, 'u_inverse_wavelet.u_lifting_state.u_ram0', 'A', 64),
    (7, 'u_inverse_wavelet.u_lifting_state.u_ram1', 'A', 64),
    (8, 'u_segment_buffer.u_ram0', 'A', 32),
    (9, 'u_segment_buffer.u_ram0', 'B', 32),
    (10, 'u_segment_buffer.u_ram1', 'A', 32),
    (11, 'u_segment_buffer.u_ram1', 'B', 32),
]
PHASES = [
    [0, 1, 2, 3, 4, 5, 6, 7, 8, 10],
    [9, 11],
]

FAULT_KINDS = ('stuck0', 'stuck1', 'no-rise', 'no-fall', 'alias', 'coupling')
TRIGGERS = ('rise', 'fall', 'write')
EFFECTS = ('0', '1', 'invert')

# register fields
STATUS_DONE = 1 << 1
STATUS_FAIL = 1 << 3
STATUS_PORT_FAIL_SHIFT = 4
FAIL_VALID = 1 << 31
FAIL_PORT_SHIFT = 24
FAIL_ELEMENT_SHIFT = 16
FAIL_BACKGROUND_SHIFT = 12

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases', 'memory_test')
CASES_COMMAND = 'python3 model/memory_test.py --cases tests/cases/memory_test'


def port_width(index):
    return PORTS[index][3]


def sibling_port(index):
    instance = PORTS[index][1]
    for other, other_instance, _, _ in PORTS:
        if other != index and other_instance == instance:
            return other
    return None


def background_word(value, background, width):
    word = (1 << width) - 1 if value else 0
    if background:
        word ^= int('10' * (width // 2), 2)
    return word


@dataclass(frozen=True)
class Fault:
    kind: str
    port: int
    address: int
    bit: int = 0
    word: int = 0
    victim: int = 0
    trigger: str = 'rise'
    effect: str = 'invert'
    both_ports: bool = False

    def check(self):
        if self.kind not in FAULT_KINDS:
            raise ValueError(f'fault kind {self.kind} is not one of {", ".join(FAULT_KINDS)}')
        if not 0 <= self.port < len(PORTS):
            raise ValueError(f'port {self.port} is not 0 to {len(PORTS) - 1}')
        if not 0 <= self.address < WORDS:
            raise ValueError(f'address {self.address} is not 0 to {WORDS - 1}')
        if not 0 <= self.bit < port_width(self.port):
            raise ValueError(f'bit {self.bit} is not 0 to {port_width(self.port) - 1} on port {self.port}')
        if self.kind == 'alias' and not (0 <= self.word < WORDS and self.word != self.address):
            raise ValueError('an alias needs a word 0 to 511 other than its address')
        if self.kind == 'coupling':
            if not (0 <= self.victim < WORDS and self.victim != self.address):
                raise ValueError('a coupling fault needs a victim 0 to 511 other than its address')
            if self.trigger not in TRIGGERS:
                raise ValueError(f'trigger {self.trigger} is not one of {", ".join(TRIGGERS)}')
            if self.effect not in EFFECTS:
                raise ValueError(f'effect {self.effect} is not one of {", ".join(EFFECTS)}')
        if self.both_ports and sibling_port(self.port) is None:
            raise ValueError(f'port {self.port} is on a single-port macro')

    def ports(self):
        if self.both_ports:
            return {self.port, sibling_port(self.port)}
        return {self.port}


class PortView:
    def __init__(self, storage, width, fault):
        self.storage = storage
        self.width = width
        self.ones = (1 << width) - 1
        self.fault = fault

    def decode(self, address):
        fault = self.fault
        if fault and fault.kind == 'alias' and address == fault.address:
            return fault.word
        return address

    def read(self, address):
        return self.storage[self.decode(address)]

    def write(self, address, data):
        fault = self.fault
        word = self.decode(address)
        old = self.storage[word]
        new = data
        if fault and word == fault.address and fault.kind != 'alias':
            mask = 1 << fault.bit
            if fault.kind == 'stuck0':
                new &= ~mask
            elif fault.kind == 'stuck1':
                new |= mask
            elif fault.kind == 'no-rise' and not old & mask:
                new &= ~mask
            elif fault.kind == 'no-fall' and old & mask:
                new |= mask
        self.storage[word] = new

        if fault and fault.kind == 'coupling' and word == fault.address:
            mask = 1 << fault.bit
            rose = not old & mask and new & mask
            fell = old & mask and not new & mask
            triggered = {'rise': rose, 'fall': fell, 'write': True}[fault.trigger]
            if triggered:
                victim = self.storage[fault.victim]
                if fault.effect == '0':
                    victim &= ~mask
                elif fault.effect == '1':
                    victim |= mask
                else:
                    victim ^= mask
                self.storage[fault.victim] = victim


@dataclass
class Result:
    status: int
    fail: int
    port_fail: int
    first: tuple
    access_cycles: int


def run(mask=0, fault=None, start=0):
    if not 0 <= mask < 1 << len(PORTS):
        raise ValueError(f'mask {mask:#x} is wider than {len(PORTS)} bits')
    if fault:
        fault.check()

    # every bit of every word holds the start value before the test
    storages = {}
    views = {}
    for index, instance, _, width in PORTS:
        if instance not in storages:
            storages[instance] = [(1 << width) - 1 if start else 0] * WORDS
        faulty = fault if fault and index in fault.ports() else None
        views[index] = PortView(storages[instance], width, faulty)

    patterns = {}
    for value in (0, 1):
        for background in BACKGROUNDS:
            for width in {port[3] for port in PORTS}:
                patterns[value, background, width] = background_word(value, background, width)

    port_fail = 0
    first = None
    cycles = 0
    for phase in PHASES:
        for background in BACKGROUNDS:
            for element, (direction, operations) in enumerate(ELEMENTS):
                addresses = range(WORDS) if direction == 'up' else range(WORDS - 1, -1, -1)
                for address in addresses:
                    for operation in operations:
                        value = int(operation[1])
                        for index in phase:
                            view = views[index]
                            pattern = patterns[value, background, view.width]
                            if operation[0] == 'w':
                                view.write(address, pattern)
                                continue

                            # a set mask bit inverts every expected bit of that port
                            expected = pattern ^ view.ones if mask >> index & 1 else pattern
                            if view.read(address) != expected:
                                port_fail |= 1 << index
                                # phase lists are in index order, so the lowest failing port comes first
                                if first is None:
                                    first = (index, element, background, address)
                        cycles += 1

    status = STATUS_DONE | port_fail << STATUS_PORT_FAIL_SHIFT
    if port_fail:
        status |= STATUS_FAIL
    fail = 0
    if first:
        index, element, background, address = first
        fail = (FAIL_VALID | index << FAIL_PORT_SHIFT | element << FAIL_ELEMENT_SHIFT
                | background << FAIL_BACKGROUND_SHIFT | address)
    return Result(status, fail, port_fail, first, cycles)


# expected files for the testbenches
MASK_CASES = [0x000] + [1 << index for index in range(len(PORTS))] + [0x555, 0xAAA, 0xFFF, 0x300, 0xA00, 0x0C0]


def fault_cases():
    cases = []
    for port in range(len(PORTS)):
        top = port_width(port) - 1
        low = 3 + 37 * port
        high = 500 - 23 * port
        cases += [
            (0, Fault('stuck0', port, low, bit=port % 8), 0),
            (0, Fault('stuck1', port, high, bit=top - port), 0),
            (0, Fault('no-rise', port, 0, bit=1), 0),
            (0, Fault('no-fall', port, WORDS - 1, bit=top), 0),
            (0, Fault('no-fall', port, low, bit=2), 1),
            (0, Fault('alias', port, low + 1, word=low), 0),
            (0, Fault('alias', port, high - 1, word=high), 0),
            (0, Fault('coupling', port, low, bit=4, victim=low + 1, trigger='rise', effect='invert'), 0),
            (0, Fault('coupling', port, high, bit=5, victim=high - 1, trigger='fall', effect='1'), 0),
            (0, Fault('coupling', port, low + 2, bit=top, victim=low + 3, trigger='write', effect='invert'), 0),
            (0, Fault('coupling', port, high - 2, bit=6, victim=high - 3, trigger='rise', effect='0'), 0),
            (0, Fault('coupling', port, low + 5, bit=7, victim=low + 6, trigger='rise', effect='0'), 0),
            (0, Fault('coupling', port, high - 5, bit=top - 1, victim=high - 4, trigger='fall', effect='1'), 0),
        ]
    for port in (8, 10):
        cases += [
            (0, Fault('stuck1', port, 77, bit=9, both_ports=True), 0),
            (0, Fault('no-rise', port, 200, bit=30, both_ports=True), 0),
        ]
    cases += [
        (0x001, Fault('stuck1', 3, 40, bit=7), 0),
        (0x008, Fault('stuck1', 3, 0, bit=7), 0),
        (0x200, Fault('stuck0', 11, 5, bit=0), 0),
        (0x800, Fault('stuck1', 9, 0, bit=31), 0),
    ]
    return cases


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    header = f'// generated by {CASES_COMMAND}, do not edit\n'

    with open(os.path.join(folder, 'masks.hex'), 'w') as out:
        out.write(header)
        out.write('// mask, MBIST_STATUS after DONE, MBIST_FAIL\n')
        for mask in MASK_CASES:
            result = run(mask)
            out.write(f'{mask:03x} {result.status:08x} {result.fail:08x}\n')

    with open(os.path.join(folder, 'faults.hex'), 'w') as out:
        out.write(header)
        out.write('// mask, port, kind (0 stuck0, 1 stuck1, 2 no-rise, 3 no-fall, 4 alias, 5 coupling), address, bit,\n')
        out.write('// word or victim, trigger (0 rise, 1 fall, 2 write), effect (0, 1, 2 invert), start, both ports,\n')
        out.write('// MBIST_STATUS after DONE, MBIST_FAIL\n')
        for mask, fault, start in fault_cases():
            result = run(mask, fault, start)
            other = fault.word if fault.kind == 'alias' else fault.victim
            fields = [f'{mask:03x}', f'{fault.port:x}', f'{FAULT_KINDS.index(fault.kind):x}', f'{fault.address:03x}',
                      f'{fault.bit:02x}', f'{other:03x}', f'{TRIGGERS.index(fault.trigger):x}',
                      f'{EFFECTS.index(fault.effect):x}', f'{start:x}', f'{int(fault.both_ports):x}',
                      f'{result.status:08x}', f'{result.fail:08x}']
            out.write(' '.join(fields) + '\n')


def main(argv):
    parser = argparse.ArgumentParser(description='Expected MBIST_STATUS and MBIST_FAIL of one memory test.')
    parser.add_argument('--mask', type=lambda text: int(text, 0), default=0)
    parser.add_argument('--fault', choices=FAULT_KINDS)
    parser.add_argument('--port', type=int, default=0)
    parser.add_argument('--address', type=lambda text: int(text, 0), default=0)
    parser.add_argument('--bit', type=int, default=0)
    parser.add_argument('--word', type=lambda text: int(text, 0), default=0)
    parser.add_argument('--victim', type=lambda text: int(text, 0), default=0)
    parser.add_argument('--trigger', choices=TRIGGERS, default='rise')
    parser.add_argument('--effect', choices=EFFECTS, default='invert')
    parser.add_argument('--both-ports', action='store_true')
    parser.add_argument('--start', type=int, choices=(0, 1), default=0)
    parser.add_argument('--cases', metavar='FOLDER')
    args = parser.parse_args(argv)

    if args.cases:
        write_cases(args.cases)
        return 0

    fault = None
    if args.fault:
        fault = Fault(args.fault, args.port, args.address, args.bit, args.word, args.victim, args.trigger,
                      args.effect, args.both_ports)
    try:
        result = run(args.mask, fault, args.start)
    except ValueError as error:
        print(f'memory_test.py: {error}', file=sys.stderr)
        return 2
    print(f'MBIST_STATUS 0x{result.status:08X}')
    print(f'MBIST_FAIL 0x{result.fail:08X}')
    print(f'access_cycles {result.access_cycles}')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
