import os
import sys

import chains

MAX_REPORTED = 10


def read_responses(path):
    responses = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit() or set(words[2]) - set("01x"):
                raise chains.NetlistError(f"{path} line {number} is not a response line")
            key = (int(words[0]), int(words[1]))
            if key in responses:
                raise chains.NetlistError(f"{path} holds pattern {key[0]} chain {key[1]} twice")
            responses[key] = words[2]
    if not responses:
        raise chains.NetlistError(f"{path} holds no responses")
    return responses


# the first bit unloaded is the last flop of the chain
def flop_name(listed, chain, length, bit):
    rows = listed.get(chain) if listed else None
    if not rows or len(rows) != length:
        return f"bit {bit}"
    return rows[length - 1 - bit][2]


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: compare_responses.py REFERENCE RESPONSES CHAIN_LIST [SKIPPED_FLOPS]")
    reference_path, responses_path, chain_list = sys.argv[1:4]
    try:
        reference = read_responses(reference_path)
        responses = read_responses(responses_path)
        listed = chains.read_chain_list(chain_list) if os.path.exists(chain_list) else None
        skipped = set()
        if len(sys.argv) == 5:
            with open(sys.argv[4]) as handle:
                skipped = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    except (chains.NetlistError, OSError, ValueError) as error:
        print(f"CAPTURE FAIL: {error}")
        sys.exit(1)

    # flops whose captured value the reference does not give, by name on the chain list
    if skipped:
        names = {row[2] for rows in (listed or {}).values() for row in rows}
        missing = sorted(skipped - names)
        if missing:
            print(f"CAPTURE FAIL: flops to leave out are not on the chain list {chain_list}: {', '.join(missing[:5])}")
            sys.exit(1)
    if set(reference) != set(responses):
        print(f"CAPTURE FAIL: {responses_path} and {reference_path} hold different patterns or chains")
        sys.exit(1)

    compared = 0
    free = 0
    left_out = 0
    mismatches = []
    for key in sorted(reference):
        pattern, chain = key
        expected = reference[key]
        seen = responses[key]
        if len(expected) != len(seen):
            print(f"CAPTURE FAIL: pattern {pattern} chain {chain} unloads {len(seen)} bits, the reference "
                  f"{len(expected)}")
            sys.exit(1)
        for bit, (want, got) in enumerate(zip(expected, seen)):
            if skipped and flop_name(listed, chain, len(expected), bit) in skipped:
                left_out += 1
                continue
            if want == "x":
                free += 1
                continue
            compared += 1
            if got != want:
                mismatches.append((pattern, chain, flop_name(listed, chain, len(expected), bit), got, want))

    patterns = len({pattern for pattern, _ in reference})
    print(f"capture: {patterns} patterns, {compared} bits compared, {free} unknown in the reference"
          + (f", {left_out} bits of {len(skipped)} flops left out" if skipped else ""))
    for pattern, chain, flop, got, want in mismatches[:MAX_REPORTED]:
        print(f"CAPTURE FAIL: pattern {pattern} chain {chain} {flop} captured {got}, reference {want}")
    if mismatches:
        print(f"CAPTURE FAIL: {len(mismatches)} of {compared} bits differ from the reference")
        sys.exit(1)
    if compared == 0:
        print("CAPTURE FAIL: the reference has no known bit")
        sys.exit(1)
    print(f"CAPTURE PASS: {compared} bits equal to the reference")


if __name__ == "__main__":
    main()
