"""Writes a codestream with every ingest error case and the descriptors the specification's rules expect."""
import random
import sys
import os

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from need_order import first_pass, subband_cols, subband_rows
from schedule import block_geometry, need_order

MARKER = 0xA5


def header_word(k, o, comp, s, c, zblk, lcup, scup, marker=MARKER, reserved=0):
    return (k | o << 3 | comp << 5 | (s & 0xFF) << 8 | (c & 7) << 16 | zblk << 19 | (lcup & 0xFFF) << 24 |
            (scup & 0xFFF) << 36 | reserved << 48 | marker << 56)


class Packet:
    def __init__(self, header, payload, extra_beats=0, cut_beats=0, header_last=False):
        self.header = header
        self.payload = payload
        beats = []
        for i in range(0, len(payload), 8):
            chunk = payload[i:i + 8]
            beats.append(int.from_bytes(bytes(chunk) + bytes(8 - len(chunk)), 'little'))
        beats += [random.getrandbits(64) for _ in range(extra_beats)]
        if cut_beats:
            beats = beats[:-cut_beats]
        self.beats = [] if header_last else beats


def parse(word):
    return dict(k=word & 7, o=(word >> 3) & 3, comp=(word >> 5) & 7, s=(word >> 8) & 0xFF, c=(word >> 16) & 7,
                zblk=(word >> 19) & 0x1F, lcup=(word >> 24) & 0xFFF, scup=(word >> 36) & 0xFFF,
                reserved=(word >> 48) & 0xFF, marker=word >> 56)


def order_key(shape, k, o, s, c):
    W, H, x0 = shape
    return (first_pass(H, k, s), 5 - k, o, s, c)


def classify(shape, h, cur):
    W, H, x0 = shape
    k, o, s, c = h['k'], h['o'], h['s'], h['c']
    if not (1 <= k <= 5 and (k == 5 or o != 0)):
        return 'range'
    u0, u1 = subband_cols(W, x0, k, o)
    first, last = u0 // 128, (u1 - 1) // 128
    full = (first & ~7) | c
    if c < (first & 7):
        full += 8
    if not (4 * s < subband_rows(H, k, o) and full <= last):
        return 'range'
    key = order_key(shape, k, o, s, full)
    cur_key = order_key(shape, *cur)
    if key == cur_key:
        return 'equal'
    return 'later' if key > cur_key else 'earlier'


def expected(sets, packets):
    descriptors = []
    errors = 0
    set_index = 0
    order = need_order(*sets[0][:3])
    pos = 0
    started = False

    def emit(zero, block, h=None, payload=None):
        nonlocal pos, started
        W, H, x0, comp = sets[set_index]
        k, o, s, c = block
        col_start, width, height = block_geometry(W, H, x0, k, o, s, c)
        last_stripe = int(pos + 1 == len(order) or order[pos + 1][:3] != (k, o, s))
        last_comp = int(pos + 1 == len(order))
        if zero:
            descriptors.append((1, k, o, comp, s, col_start, width, height, 0, 0, 0, last_stripe, last_comp, b''))
        else:
            descriptors.append((0, k, o, comp, s, col_start, width, height, h['zblk'], h['lcup'], h['scup'],
                                last_stripe, last_comp, bytes(payload)))
        pos += 1
        started = True

    for packet in packets:
        while True:
            if pos == len(order):
                set_index += 1
                order = need_order(*sets[set_index][:3])
                pos = 0
                started = False
            shape = sets[set_index][:3]
            comp = sets[set_index][3]
            h = parse(packet.header)
            bad = (h['marker'] != MARKER or h['reserved'] != 0 or not packet.beats or h['lcup'] == 0 or
                   h['lcup'] > 2048 or h['scup'] < 2 or h['scup'] > h['lcup'] or h['zblk'] > 15)
            if bad:
                emit(True, order[pos])
                errors += 1
                break
            if h['comp'] != comp:
                if started and h['k'] == 5 and h['o'] == 0 and h['s'] == 0:
                    while pos < len(order):
                        emit(True, order[pos])
                        errors += 1
                    continue
                errors += 1
                break
            kind = classify(shape, h, order[pos])
            if kind == 'range':
                emit(True, order[pos])
                errors += 1
                break
            if kind == 'later':
                emit(True, order[pos])
                errors += 1
                continue
            if kind == 'earlier':
                errors += 1
                break
            need = (h['lcup'] + 7) // 8
            if len(packet.beats) == need:
                emit(False, order[pos], h, packet.payload)
            else:
                emit(True, order[pos])
                errors += 1
            break
    return descriptors, errors, set_index


def good_packet(shape, comp, block):
    k, o, s, c = block
    lcup = random.choice([1, 5, 8, 9, 16, 40, random.randint(1, 300)])
    scup = random.randint(2, max(2, lcup)) if lcup >= 2 else 2
    if lcup < 2:
        lcup = 2
    payload = [random.getrandbits(8) for _ in range(lcup)]
    return Packet(header_word(k, o, comp, s, c & 7, random.randint(0, 15), lcup, scup), payload)


def main(path, seed):
    random.seed(seed)
    sets = [(32, 64, 0, 1), (48, 70, 16, 2), (32, 64, 0, 3), (64, 66, 32, 4)]
    packets = []

    # set 0: every rule inside one component
    order = need_order(*sets[0][:3])
    comp = 1
    i = 0
    plan = {2: 'marker', 4: 'lcup_big', 6: 'scup_big', 8: 'skip2', 12: 'earlier', 14: 'other_comp', 16: 'overlong',
            18: 'short', 20: 'header_last', 22: 'range', 24: 'reserved', 26: 'zblk'}
    while i < len(order):
        block = order[i]
        case = plan.get(i)
        p = good_packet(sets[0][:3], comp, block)
        h = parse(p.header)
        if case == 'marker':
            packets.append(Packet(p.header ^ (0x5A << 56), p.payload))
        elif case == 'lcup_big':
            packets.append(Packet(header_word(*block[:2], comp, block[2], block[3], 0, 2100, 10),
                                  [0] * 2100))
        elif case == 'scup_big':
            packets.append(Packet(header_word(*block[:2], comp, block[2], block[3], 0, 20, 21), [1] * 20))
        elif case == 'skip2':
            i += 2
            packets.append(good_packet(sets[0][:3], comp, order[i]))
        elif case == 'earlier':
            packets.append(good_packet(sets[0][:3], comp, order[i - 3]))
            packets.append(p)
        elif case == 'other_comp':
            packets.append(good_packet(sets[0][:3], 6, order[i]))
            packets.append(p)
        elif case == 'overlong':
            packets.append(Packet(p.header, p.payload, extra_beats=2))
        elif case == 'short':
            lcup = 40
            packets.append(Packet(header_word(*block[:2], comp, block[2], block[3] & 7, 3, lcup, 7), [9] * lcup,
                                  cut_beats=2))
        elif case == 'header_last':
            packets.append(Packet(p.header, p.payload, header_last=True))
        elif case == 'range':
            packets.append(Packet(header_word(block[0], block[1], comp, 200, 0, 0, 8, 2), [3] * 8))
        elif case == 'reserved':
            packets.append(Packet(p.header | (1 << 50), p.payload))
        elif case == 'zblk':
            packets.append(Packet(p.header | (0x10 << 19), p.payload))
        else:
            packets.append(p)
        i += 1

    # set 1: the next component's first block arrives with blocks outstanding
    order = need_order(*sets[1][:3])
    for block in order[:5]:
        packets.append(good_packet(sets[1][:3], 2, block))
    order = need_order(*sets[2][:3])
    for block in order:
        packets.append(good_packet(sets[2][:3], 3, block))

    # set 3: clean component with random sizes
    order = need_order(*sets[3][:3])
    for block in order:
        packets.append(good_packet(sets[3][:3], 4, block))

    descriptors, errors, last_set = expected(sets, packets)
    with open(path, 'w') as out:
        out.write(f'{len(sets)} {len(packets)} {len(descriptors)} {errors}\n')
        for W, H, x0, comp in sets:
            out.write(f'S {W} {H} {x0} {comp}\n')
        for packet in packets:
            beats = [packet.header] + packet.beats
            out.write(f'P {len(beats)}\n')
            for index, beat in enumerate(beats):
                out.write(f'{beat:016x} {int(index + 1 == len(beats))}\n')
        for d in descriptors:
            payload = d[13]
            words = [int.from_bytes(payload[i:i + 4] + bytes(4 - len(payload[i:i + 4])), 'little')
                     for i in range(0, len(payload), 4)]
            out.write('D ' + ' '.join(str(v) for v in d[:13]) + f' {len(words)}\n')
            for word in words:
                out.write(f'{word:08x}\n')


if __name__ == '__main__':
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 1)
