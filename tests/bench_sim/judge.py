#!/usr/bin/env python3
"""Judge one bench run in the project's four-state simulator, where the RTL's assertions are evaluated.

A run passes when the bench prints BENCH PASS, prints no BENCH FAIL or MISMATCH, no error or fatal message is
reported and the simulator exits 0. A run named in the listed-miss file may instead end with errors, all of them
stamped before the first reset that the bound probe reports; they are printed as the listed miss. An error at or
after that reset, an error without a time, a missing probe line or a listed run that no longer fails is a failure.
"""
import argparse
import re
import sys

ERROR_RE = re.compile(r'^(ERROR|FATAL): (.*)$')
INFO_RE = re.compile(r'^INFO: .*FIRST RESET')
TIME_RE = re.compile(r'^\s+Time: (\d+)\s+Scope: (\S+)')


def listed_runs(path):
    runs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if not line.strip() or line.startswith('#'):
                continue
            if '|' not in line:
                raise SystemExit(f'{path}:{number}: expected "arguments | cause", got {line!r}')
            arguments, cause = (part.strip() for part in line.split('|', 1))
            if not arguments or not cause:
                raise SystemExit(f'{path}:{number}: a listed miss needs its arguments and its cause')
            runs[arguments] = cause
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--log', required=True)
    parser.add_argument('--status', type=int, required=True, help="the simulator's exit status")
    parser.add_argument('--arguments', required=True, help="the run's plusargs as design.json gives them")
    parser.add_argument('--listed', required=True, help='file of listed misses: "arguments | cause" a line')
    options = parser.parse_args()

    listed = listed_runs(options.listed)
    cause = listed.get(options.arguments)
    with open(options.log, errors='replace') as handle:
        lines = handle.read().splitlines()

    problems = []
    errors = []
    reset_time = None
    pending = None
    for number, line in enumerate(lines, 1):
        if pending is not None:
            match = TIME_RE.match(line)
            if not match:
                problems.append(f'line {number - 1}: no time after the message: {pending}')
            else:
                kind, message = pending
                if kind == 'probe':
                    if reset_time is not None:
                        problems.append(f'line {number - 1}: a second first-reset report')
                    reset_time = int(match.group(1))
                else:
                    errors.append((int(match.group(1)), match.group(2), message))
            pending = None
            continue
        match = ERROR_RE.match(line)
        if match:
            pending = (match.group(1), match.group(2))
        elif INFO_RE.match(line):
            pending = ('probe', line)
        elif line.startswith('BENCH FAIL') or line.startswith('MISMATCH'):
            problems.append(f'line {number}: {line}')
    if pending is not None:
        problems.append(f'the log ends after a message without its time: {pending}')
    if 'BENCH PASS' not in lines:
        problems.append('no BENCH PASS line')
    if reset_time is None:
        problems.append('the probe reported no first reset')

    before = [e for e in errors if reset_time is not None and e[0] < reset_time]
    after = [e for e in errors if reset_time is None or e[0] >= reset_time]
    for time, scope, message in after[:5]:
        problems.append(f'after the first reset, at {time} ps in {scope}: {message}')
    if len(after) > 5:
        problems.append(f'{len(after) - 5} more errors after the first reset')

    if cause is None:
        for time, scope, message in before[:5]:
            problems.append(f'before the first reset, at {time} ps in {scope}: {message}')
        if options.status != 0:
            problems.append(f'the simulator exited {options.status}')
    else:
        if not before and not problems:
            problems.append('the listed miss no longer shows: take the run off the list')
        if options.status not in (0, 1) or (options.status == 1 and not errors):
            problems.append(f'the simulator exited {options.status}')

    name = options.arguments
    if problems:
        print(f'{name}: FAIL')
        for problem in problems:
            print(f'  {problem}')
        return 1
    if cause is None:
        print(f'{name}: PASS, no assertion failed')
    else:
        scopes = sorted({scope for _, scope, _ in before})
        print(f'{name}: LISTED MISS, {len(before)} assertion failures, the last at {before[-1][0]} ps, all before the '
              f'first reset at {reset_time} ps, none after it; cause: {cause}')
        print(f'  in {", ".join(scopes)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
