import copy

import ht
import schedule
import wavelet

HEADER_MARKER = 0xA5
SEGMENT_BYTES = 2048


def subband_index(level, orient):
    if orient == 0:
        return 15
    return 3 * (level - 1) + orient - 1


def header_word(level, orient, component, stripe, column, zblk, lcup, scup, marker=HEADER_MARKER):
    word = level & 0x7
    word |= (orient & 0x3) << 3
    word |= (component & 0x7) << 5
    word |= (stripe & 0xFF) << 8
    word |= (column & 0x7) << 16
    word |= (zblk & 0x1F) << 19
    word |= (lcup & 0xFFF) << 24
    word |= (scup & 0xFFF) << 36
    word |= (marker & 0xFF) << 56
    return word


def zero_bitplanes(rows):
    # the cleanup pass codes exponents up to 16 - Zblk, so a magnitude mu needs mu <= 2^(15 - Zblk)
    largest = max((abs(value) for row in rows for value in row), default=0)
    zblk = 15
    while zblk > 0 and largest > (1 << (15 - zblk)):
        zblk -= 1
    return zblk


def beat_order(W, H):
    steps = (H + 1) // 2 + 2
    passes = (steps + 3) // 4
    order = []
    for p in range(passes):
        first = 0 if p == 0 else 8 * p - 4
        last = min(8 * p + 3, H - 1)
        for group in range(W // 4):
            for line in range(first, last + 1):
                order.append((line, 4 * group))
    return order


class Packet:
    def __init__(self, header, data, extra_beats=0, drop_beats=0, key=None):
        self.header = header
        self.data = bytes(data)
        self.extra_beats = extra_beats
        self.drop_beats = drop_beats
        self.key = key

    def beats(self):
        words = []
        for start in range(0, len(self.data), 8):
            chunk = self.data[start:start + 8]
            words.append((int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1))
        for index in range(self.extra_beats):
            words.append((0x5A5A5A5A00000000 | (index * 0x9E3779B1 & 0xFFFFFFFF), 0xFF))
        if self.drop_beats:
            words = words[:max(0, len(words) - self.drop_beats)]
        beats = [[self.header, 0xFF, 0]] + [[word, keep, 0] for word, keep in words]
        beats[-1][2] = 1
        return [tuple(beat) for beat in beats]

    def with_header(self, **fields):
        values = unpack_header(self.header)
        values.update(fields)
        return Packet(header_word(**values), self.data, self.extra_beats, self.drop_beats, self.key)


def unpack_header(word):
    return {
        "level": word & 0x7,
        "orient": (word >> 3) & 0x3,
        "component": (word >> 5) & 0x7,
        "stripe": (word >> 8) & 0xFF,
        "column": (word >> 16) & 0x7,
        "zblk": (word >> 19) & 0x1F,
        "lcup": (word >> 24) & 0xFFF,
        "scup": (word >> 36) & 0xFFF,
        "marker": (word >> 56) & 0xFF,
    }


class Component:
    def __init__(self, image, kernel, x0, number, deltas=None):
        self.image = image
        self.H = len(image)
        self.W = len(image[0])
        self.kernel = kernel
        self.x0 = x0
        self.number = number
        self.deltas = deltas
        bands = wavelet.forward(image, kernel, x0)
        if kernel == 0:
            self.indices = wavelet.quantize(bands, kernel, deltas)
            self.steps = list(wavelet.step_values(deltas))
        else:
            self.indices = wavelet.quantize(bands, kernel, None)
            self.steps = [0] * 16
        self.order = [tuple(key) for key in schedule.need_order(self.W, self.H, x0)]
        self.packets = []
        for key in self.order:
            level, orient, stripe, column = key
            rows = self.block_rows(key)
            zblk = zero_bitplanes(rows)
            data, scup = ht.encode_block(rows, zblk)
            if not 1 <= len(data) <= SEGMENT_BYTES or not 2 <= scup <= len(data):
                raise ValueError(f"block {key}: Lcup {len(data)} Scup {scup} out of range")
            header = header_word(level, orient, number, stripe, column, zblk, len(data), scup)
            self.packets.append(Packet(header, data, key=key))
        self._expected = None

    def block_rows(self, key):
        level, orient, stripe, column = key
        col_start, width, height = schedule.block_geometry(self.W, self.H, self.x0, level, orient, stripe, column)
        band = self.indices[(level, orient)]
        return [list(band[4 * stripe + row][col_start:col_start + width]) for row in range(height)]

    def registers(self):
        return [self.W, self.H, self.x0, self.kernel | (self.number << 4)] + [step & 0xFFFF for step in self.steps]

    def segment_bytes(self):
        return sum(len(packet.data) for packet in self.packets)

    def decoded_rows(self, packet):
        level, orient, stripe, column = packet.key
        fields = unpack_header(packet.header)
        _, width, height = schedule.block_geometry(self.W, self.H, self.x0, level, orient, stripe, column)
        return ht.decode_block(packet.data, fields["lcup"], fields["scup"], width, height, fields["zblk"])

    def expected(self, zeroed=(), replaced=None):
        replaced = dict(replaced or {})
        for key in zeroed:
            _, width, height = schedule.block_geometry(self.W, self.H, self.x0, *key)
            replaced[key] = [[0] * width for _ in range(height)]
        if not replaced and self._expected is not None:
            return self._expected
        indices = self.indices
        if replaced:
            indices = copy.deepcopy(self.indices)
            for key, rows in replaced.items():
                level, orient, stripe, column = key
                col_start, width, height = schedule.block_geometry(self.W, self.H, self.x0, *key)
                band = indices[(level, orient)]
                for row in range(height):
                    band[4 * stripe + row][col_start:col_start + width] = rows[row]
        samples = wavelet.inverse(indices, self.kernel, self.x0, self.W, self.H, self.steps)
        samples = [list(row) for row in samples]
        if len(samples) != self.H or any(len(row) != self.W for row in samples):
            raise ValueError("inverse returned the wrong size")
        if any(not 0 <= value <= 1023 for row in samples for value in row):
            raise ValueError("inverse returned a sample outside 0..1023")
        if not replaced:
            self._expected = samples
        return samples


# ERROR_CAUSE classes
CAUSE_BAD_HEADER = 1
CAUSE_SKIPPED = 2
CAUSE_OUTSTANDING = 3
CAUSE_SHORT = 4
CAUSE_OVERLONG = 5
CAUSE_DROPPED = 6
CAUSE_UNDECODABLE = 7


def header_bad(packet):
    fields = unpack_header(packet.header)
    return (fields["marker"] != HEADER_MARKER or (packet.header >> 48) & 0xFF != 0 or len(packet.beats()) == 1
            or not 1 <= fields["lcup"] <= SEGMENT_BYTES or not 2 <= fields["scup"] <= fields["lcup"]
            or fields["zblk"] > 15)


def first_block_shape(packet):
    fields = unpack_header(packet.header)
    return fields["level"] == 5 and fields["orient"] == 0 and fields["stripe"] == 0


def order_index(component, packet):
    fields = unpack_header(packet.header)
    matches = [index for index, (level, orient, stripe, column) in enumerate(component.order)
               if (level, orient, stripe, column & 0x7) ==
               (fields["level"], fields["orient"], fields["stripe"], fields["column"])]
    if len(matches) > 1:
        raise ValueError(f"header {packet.header:016x} matches {len(matches)} code-blocks")
    return matches[0] if matches else None


# (packet index, class) of every error of one tile-component, in the order in which ingest meets them. A decoder
# error stands at the packet of its code-block, although it reaches the register file later. next_packet is the first
# packet of the next tile-component, which ends this one when it starts another component.
def error_events(component, packets, next_packet=None):
    events = []
    position = 0
    started = False
    for index, packet in enumerate(packets):
        if position == len(component.order):
            raise ValueError(f"packet {index} follows the last code-block of the tile-component")
        fields = unpack_header(packet.header)
        if header_bad(packet):
            events.append((index, CAUSE_BAD_HEADER))
            position += 1
            started = True
            continue
        if fields["component"] != component.number:
            if started and first_block_shape(packet):
                raise ValueError(f"packet {index} starts another component inside the packet list")
            events.append((index, CAUSE_DROPPED))
            continue
        target = order_index(component, packet)
        if target is None:
            events.append((index, CAUSE_BAD_HEADER))
            position += 1
            started = True
            continue
        if target < position:
            events.append((index, CAUSE_DROPPED))
            continue
        while position < target:
            events.append((index, CAUSE_SKIPPED))
            position += 1
        started = True
        position += 1
        data_beats = len(packet.beats()) - 1
        needed = (fields["lcup"] + 7) // 8
        if data_beats < needed:
            events.append((index, CAUSE_SHORT))
        elif data_beats > needed:
            events.append((index, CAUSE_OVERLONG))
        elif component.decoded_rows(packet)[1]:
            events.append((index, CAUSE_UNDECODABLE))
    if position < len(component.order):
        if next_packet is None or not started or header_bad(next_packet) or not first_block_shape(next_packet) \
                or unpack_header(next_packet.header)["component"] == component.number:
            raise ValueError("the tile-component ends with code-blocks outstanding and no next component")
        events += [(len(packets), CAUSE_OUTSTANDING)] * (len(component.order) - position)
    return events
