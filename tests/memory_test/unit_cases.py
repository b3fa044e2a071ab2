#!/usr/bin/env python3
import os
import sys

KINDS = ('stuck0', 'stuck1', 'no-rise', 'no-fall', 'alias', 'coupling')
PORTS = 12


def wrapper_of(port):
    # ports 8 and 9 are one segment macro, 10 and 11 the other
    return port if port < 8 else port & ~1


def wrapper_ports(wrapper):
    return {wrapper, wrapper + 1} if wrapper >= 8 else {wrapper}


def mask_ports(mask):
    return {index for index in range(PORTS) if mask >> index & 1}


def read_cases(path, fields):
    cases = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.split('//', 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != fields:
                sys.exit(f'unit_cases.py: {path}:{number}: {len(words)} fields, expected {fields}')
            cases.append([int(word, 16) for word in words])
    if not cases:
        sys.exit(f'unit_cases.py: {path}: no cases')
    return cases


# one line a run: the wrapper's port index, the run's name and the testbench's plusargs
# The testbench holds one wrapper, so a case whose mask or fault reaches a second wrapper is named on stderr instead.
def main(argv):
    if len(argv) != 1:
        sys.exit('usage: unit_cases.py CASES_FOLDER')
    folder = argv[0]
    runs = []
    left_out = []

    # fault-free, with a mask: mask 0 on every wrapper, else the one wrapper that holds every masked port
    masks = read_cases(os.path.join(folder, 'masks.hex'), 3)
    for mask, status, fail in masks:
        ports = mask_ports(mask)
        wrappers = sorted({wrapper_of(port) for port in ports}) if ports else list(range(8)) + [8, 10]
        if len(wrappers) > 1 and ports:
            left_out.append(f'mask {mask:03x}')
            continue
        for wrapper in wrappers:
            name = f'mask_{mask:03x}_port{wrapper}'
            runs.append((wrapper, name, f'+mask={mask:x} +status={status:x} +fail={fail:x}'))

    # mask 0 again after a test in which one port of the wrapper failed every read
    passing = {mask: (status, fail) for mask, status, fail in masks}[0]
    for before, status, fail in masks:
        ports = mask_ports(before)
        if len(ports) != 1:
            continue
        port = ports.pop()
        name = f'mask_000_port{wrapper_of(port)}_after_{before:03x}'
        runs.append((wrapper_of(port), name, f'+before_mask={before:x} +before_status={status:x} '
                     f'+before_fail={fail:x} +mask=0 +status={passing[0]:x} +fail={passing[1]:x}'))

    # one fault each, from the model's list and from the testbench's own
    for prefix, file in (('fault', 'faults.hex'), ('unit_fault', 'unit_faults.hex')):
        for number, case in enumerate(read_cases(os.path.join(folder, file), 12), 1):
            mask, port, kind, address, bit, other, trigger, effect, start, both, status, fail = case
            wrapper = wrapper_of(port)
            if not mask_ports(mask) <= wrapper_ports(wrapper):
                left_out.append(f'{file} case {number} (mask {mask:03x}, fault on port {port})')
                continue
            name = f'{prefix}_{number:03d}_port{port}_{KINDS[kind]}'
            runs.append((wrapper, name, f'+mask={mask:x} +port={port:x} +fault={kind} +address={address:x} '
                         f'+bit={bit:x} +other={other:x} +trigger={trigger} +effect={effect} +start={start} '
                         f'+both={both} +status={status:x} +fail={fail:x}'))

    for wrapper, name, plusargs in runs:
        print(f'{wrapper} {name} +case={name} {plusargs}')
    for case in left_out:
        print(f'unit_cases.py: needs more than one wrapper, not run: {case}', file=sys.stderr)
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
