"""HT cleanup coding of one code-block with the project's code tables."""

MEL_EXPONENT = (0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 4, 5)
MAX_CODE_LENGTH = 7
MAX_WIDTH = 128
MAX_HEIGHT = 4
MAX_EXPONENT = 16


def popcount(value):
    return bin(value).count("1")


def bit_length(value):
    return value.bit_length()


# code tables

def symbol_weight(context, rho, u_off):
    neighbours = popcount(context)
    significant = popcount(rho)
    weight = (2 + neighbours) ** significant * (6 - neighbours) ** (4 - significant)
    if rho == 0:
        return 4 * weight
    return weight * (significant if u_off else 4)


def context_symbols(context):
    symbols = []
    for rho in range(16):
        for u_off in (0, 1):
            if rho == 0 and (u_off or context == 0):
                continue
            symbols.append(2 * rho + u_off)
    return symbols


def limited_code_lengths(weights, limit):
    # package-merge: lengths of an optimal prefix code whose codewords are at most limit bits
    leaves = sorted((weight, symbol) for symbol, weight in weights.items())
    coins = [(weight, (symbol,)) for weight, symbol in leaves]
    current = list(coins)
    for _ in range(limit - 1):
        packages = []
        for index in range(0, len(current) - 1, 2):
            first = current[index]
            second = current[index + 1]
            packages.append((first[0] + second[0], first[1] + second[1]))
        current = sorted(coins + packages, key=lambda item: item[0])
    lengths = {symbol: 0 for symbol in weights}
    for _, members in current[:2 * len(leaves) - 2]:
        for symbol in members:
            lengths[symbol] += 1
    return lengths


def canonical_code(lengths):
    code = {}
    value = 0
    previous = 0
    for symbol in sorted(lengths, key=lambda item: (lengths[item], item)):
        length = lengths[symbol]
        value <<= length - previous
        code[symbol] = (length, value)
        value += 1
        previous = length
    return code


def build_tables():
    tables = []
    for context in range(8):
        weights = {symbol: symbol_weight(context, symbol >> 1, symbol & 1) for symbol in context_symbols(context)}
        lengths = limited_code_lengths(weights, MAX_CODE_LENGTH)
        kraft = sum(1 << (MAX_CODE_LENGTH - length) for length in lengths.values())
        if kraft != 1 << MAX_CODE_LENGTH or max(lengths.values()) > MAX_CODE_LENGTH:
            raise ValueError(f"context {context}: the code is not complete")
        tables.append(canonical_code(lengths))
    return tables


def codeword_bits(length, value):
    return [(value >> (length - 1 - index)) & 1 for index in range(length)]


def decode_table(tables):
    # window bit i is the i-th bit read; every 7-bit window matches exactly one codeword of a complete code
    lookup = []
    for context in range(8):
        entries = [None] * (1 << MAX_CODE_LENGTH)
        for symbol, (length, value) in tables[context].items():
            prefix = sum(bit << index for index, bit in enumerate(codeword_bits(length, value)))
            for rest in range(1 << (MAX_CODE_LENGTH - length)):
                entries[prefix | (rest << length)] = (symbol >> 1, symbol & 1, length)
        lookup.append(entries)
    return lookup


TABLES = build_tables()
LOOKUP = decode_table(TABLES)


def uvlc_bits(u):
    if u == 1:
        return [1]
    if u == 2:
        return [0, 1]
    if 3 <= u <= 6:
        return [0, 0, 1] + [((u - 3) >> index) & 1 for index in range(2)]
    if 7 <= u <= 22:
        return [0, 0, 0] + [((u - 7) >> index) & 1 for index in range(4)]
    raise ValueError(f"u = {u} has no U-VLC codeword")


# byte streams

class BitSource:
    """Unstuffed bits of one stream; zeros past its end, and an overrun once a bit past the end is taken."""

    def __init__(self, bits):
        self.bits = bits
        self.position = 0

    def take(self):
        bit = self.bits[self.position] if self.position < len(self.bits) else 0
        self.position += 1
        return bit

    def peek(self, count):
        return [self.bits[self.position + index] if self.position + index < len(self.bits) else 0
                for index in range(count)]

    def skip(self, count):
        self.position += count

    @property
    def overrun(self):
        return self.position > len(self.bits)


def magsgn_bits(data):
    bits = []
    previous = 0
    for byte in data:
        count = 7 if previous == 0xFF else 8
        bits.extend((byte >> index) & 1 for index in range(count))
        previous = byte
    return bits


def mel_bits(data):
    bits = []
    previous = 0
    for byte in data:
        count = 7 if previous == 0xFF else 8
        bits.extend((byte >> index) & 1 for index in reversed(range(count)))
        previous = byte
    return bits


def vlc_bits(data):
    bits = []
    previous = 0
    for byte in reversed(data):
        count = 7 if previous > 0x8F and byte & 0x7F == 0x7F else 8
        bits.extend((byte >> index) & 1 for index in range(count))
        previous = byte
    return bits


class MagSgnWriter:
    def __init__(self):
        self.data = bytearray()
        self.byte = 0
        self.count = 0
        self.capacity = 8

    def put(self, bit):
        self.byte |= bit << self.count
        self.count += 1
        if self.count == self.capacity:
            self.data.append(self.byte)
            self.capacity = 7 if self.byte == 0xFF else 8
            self.byte = 0
            self.count = 0

    def finish(self):
        if self.count:
            self.data.append(self.byte)
        return bytes(self.data)


class MelWriter:
    def __init__(self):
        self.data = bytearray()
        self.byte = 0
        self.count = 0
        self.capacity = 8
        self.state = 0
        self.run = 0

    def put(self, bit):
        self.byte = (self.byte << 1) | bit
        self.count += 1
        if self.count == self.capacity:
            self.data.append(self.byte)
            self.capacity = 7 if self.byte == 0xFF else 8
            self.byte = 0
            self.count = 0

    def encode(self, symbol):
        exponent = MEL_EXPONENT[self.state]
        if symbol == 0:
            self.run += 1
            if self.run == 1 << exponent:
                self.put(1)
                self.run = 0
                self.state = min(self.state + 1, 12)
        else:
            self.put(0)
            for index in reversed(range(exponent)):
                self.put((self.run >> index) & 1)
            self.run = 0
            self.state = max(self.state - 1, 0)

    def finish(self):
        # an open run ends with a full-run bit; the zeros it adds past the last quad are never asked for
        if self.run:
            self.put(1)
        if self.count:
            self.data.append(self.byte << (self.capacity - self.count))
        return bytes(self.data)


class VlcWriter:
    def __init__(self):
        self.data = bytearray()
        self.byte = 0
        self.count = 0
        self.previous = 0

    def put(self, bit):
        self.byte |= bit << self.count
        self.count += 1
        if self.count == 7 and self.previous > 0x8F and self.byte == 0x7F:
            self.emit()
        elif self.count == 8:
            self.emit()

    def emit(self):
        self.data.append(self.byte)
        self.previous = self.byte
        self.byte = 0
        self.count = 0

    def finish(self):
        if self.count:
            self.data.append(self.byte)
        return bytes(reversed(self.data))


class MelReader:
    def __init__(self, source):
        self.source = source
        self.state = 0
        self.zeros = 0
        self.one = False
        self.overrun = False

    def next(self):
        if self.zeros == 0 and not self.one:
            exponent = MEL_EXPONENT[self.state]
            if self.source.take():
                self.zeros = 1 << exponent
                self.state = min(self.state + 1, 12)
            else:
                run = 0
                for _ in range(exponent):
                    run = (run << 1) | self.source.take()
                self.zeros = run
                self.one = True
                self.state = max(self.state - 1, 0)
            self.overrun = self.source.overrun
        if self.zeros:
            self.zeros -= 1
            return 0, self.overrun
        self.one = False
        return 1, self.overrun


# block geometry and neighbourhood

def quad_positions(quad_row, quad):
    return [(2 * quad_row, 2 * quad), (2 * quad_row + 1, 2 * quad),
            (2 * quad_row, 2 * quad + 1), (2 * quad_row + 1, 2 * quad + 1)]


def inside_mask(quad_row, quad, width, height):
    mask = 0
    for index, (row, column) in enumerate(quad_positions(quad_row, quad)):
        if row < height and column < width:
            mask |= 1 << index
    return mask


def quad_context(quad_row, quad, row_rho, above_rho):
    left = row_rho[quad - 1] if quad > 0 else 0
    context = 1 if left & 0b1100 else 0
    if quad_row > 0:
        above = above_rho[quad]
        above_left = above_rho[quad - 1] if quad > 0 else 0
        above_right = above_rho[quad + 1] if quad + 1 < len(above_rho) else 0
        if above & 0b1010:
            context |= 2
        if above_left & 0b1000 or above_right & 0b0010:
            context |= 4
    return context


def exponent_bound(quad_row, quad, rho, above_exponents):
    # above_exponents: E of every column of the bottom row of the previous quad row
    if quad_row == 0 or popcount(rho) < 2:
        return 1
    columns = range(max(0, 2 * quad - 1), min(len(above_exponents), 2 * quad + 3))
    largest = max(above_exponents[column] for column in columns)
    return max(1, largest - 1)


def sample_code(value):
    if value == 0:
        return 0, 0
    magnitude = abs(value)
    code = 2 * (magnitude - 1) + (1 if value < 0 else 0)
    return code, max(1, bit_length(code))


def block_shape(width, height):
    quads = (width + 1) // 2
    pairs = (quads + 1) // 2
    quad_rows = 1 if height <= 2 else 2
    return quads, pairs, quad_rows


# encoder

def encode_block(rows, zblk=0):
    """Encode one code-block; returns (segment bytes, Scup)."""
    height = len(rows)
    if not 1 <= height <= MAX_HEIGHT:
        raise ValueError(f"height {height} outside 1..{MAX_HEIGHT}")
    width = len(rows[0])
    if not 1 <= width <= MAX_WIDTH or any(len(row) != width for row in rows):
        raise ValueError(f"width {width} outside 1..{MAX_WIDTH} or rows of unequal length")
    if not 0 <= zblk <= 15:
        raise ValueError(f"Zblk {zblk} outside 0..15")
    limit = min(1 << (15 - zblk), (1 << 15) - 1)
    for row in rows:
        for value in row:
            if abs(value) > limit:
                raise ValueError(f"magnitude {abs(value)} above {limit} for Zblk {zblk}")

    quads, pairs, quad_rows = block_shape(width, height)
    magsgn = MagSgnWriter()
    mel = MelWriter()
    vlc = VlcWriter()
    above_rho = [0] * quads
    above_exponents = [0] * width
    for quad_row in range(quad_rows):
        row_rho = [0] * quads
        for pair in range(pairs):
            members = [quad for quad in (2 * pair, 2 * pair + 1) if quad < quads]
            coded = []
            for quad in members:
                codes = []
                rho = 0
                largest = 0
                for index, (row, column) in enumerate(quad_positions(quad_row, quad)):
                    value = rows[row][column] if row < height and column < width else 0
                    code, exponent = sample_code(value)
                    codes.append(code)
                    if value:
                        rho |= 1 << index
                        largest = max(largest, exponent)
                row_rho[quad] = rho
                context = quad_context(quad_row, quad, row_rho, above_rho)
                kappa = exponent_bound(quad_row, quad, rho, above_exponents)
                bound = max(kappa, largest)
                u = bound - kappa if rho else 0
                u_off = 1 if u else 0
                if context == 0:
                    mel.encode(1 if rho else 0)
                if rho or context:
                    length, value = TABLES[context][2 * rho + u_off]
                    for bit in codeword_bits(length, value):
                        vlc.put(bit)
                coded.append((rho, u, bound, codes))
            for rho, u, _, _ in coded:
                if u:
                    for bit in uvlc_bits(u):
                        vlc.put(bit)
            for rho, _, bound, codes in coded:
                for index in range(4):
                    if rho >> index & 1:
                        for bit in range(bound):
                            magsgn.put((codes[index] >> bit) & 1)
        above_rho = row_rho
        bottom = 2 * quad_row + 1
        above_exponents = [sample_code(rows[bottom][column])[1] if bottom < height else 0
                           for column in range(width)]

    magsgn_data = magsgn.finish()
    mel_data = mel.finish()
    vlc_data = vlc.finish()
    padding = bytes(max(0, 2 - len(mel_data) - len(vlc_data)))
    suffix = mel_data + padding + vlc_data
    return magsgn_data + suffix, len(suffix)


# decoder

def decode_block(data, lcup, scup, width, height, zblk):
    """Decode one cleanup segment; returns (rows, error). Pairs from the first bad one on are zero."""
    rows = [[0] * width for _ in range(height)]
    if not (2 <= scup <= lcup <= len(data)) or not 1 <= width <= MAX_WIDTH or not 1 <= height <= MAX_HEIGHT:
        return rows, True
    data = bytes(data[:lcup])
    magsgn = BitSource(magsgn_bits(data[:lcup - scup]))
    mel = MelReader(BitSource(mel_bits(data[lcup - scup:])))
    vlc = BitSource(vlc_bits(data[lcup - scup:]))
    bound_limit = MAX_EXPONENT - zblk

    quads, pairs, quad_rows = block_shape(width, height)
    above_rho = [0] * quads
    above_exponents = [0] * width
    for quad_row in range(quad_rows):
        row_rho = [0] * quads
        for pair in range(pairs):
            members = [quad for quad in (2 * pair, 2 * pair + 1) if quad < quads]
            error = False

            # significance and u_off
            flags = []
            for quad in members:
                context = quad_context(quad_row, quad, row_rho, above_rho)
                significant = 1
                if context == 0:
                    significant, overrun = mel.next()
                    error |= overrun
                rho = 0
                u_off = 0
                if significant:
                    rho, u_off, length = LOOKUP[context][sum(bit << index for index, bit in
                                                             enumerate(vlc.peek(MAX_CODE_LENGTH)))]
                    vlc.skip(length)
                row_rho[quad] = rho
                flags.append((quad, rho, u_off))

            # exponent bound offsets
            offsets = []
            for quad, rho, u_off in flags:
                u = 0
                if u_off:
                    window = vlc.peek(7)
                    if window[0]:
                        u, length = 1, 1
                    elif window[1]:
                        u, length = 2, 2
                    elif window[2]:
                        u, length = 3 + window[3] + 2 * window[4], 5
                    else:
                        u, length = 7 + window[3] + 2 * window[4] + 4 * window[5] + 8 * window[6], 7
                    vlc.skip(length)
                offsets.append(u)
            error |= vlc.overrun

            # magnitudes and signs
            values = []
            for (quad, rho, u_off), u in zip(flags, offsets):
                if rho & ~inside_mask(quad_row, quad, width, height):
                    error = True
                bound = exponent_bound(quad_row, quad, rho, above_exponents) + u
                if rho and bound > bound_limit:
                    error = True
                if error:
                    continue
                for index, (row, column) in enumerate(quad_positions(quad_row, quad)):
                    if rho >> index & 1:
                        code = 0
                        for bit in range(bound):
                            code |= magsgn.take() << bit
                        magnitude = (code >> 1) + 1
                        if magnitude >= 1 << 15:
                            error = True
                        values.append((row, column, -magnitude if code & 1 else magnitude))
                if magsgn.overrun:
                    error = True
            if error:
                return rows, True
            for row, column, value in values:
                rows[row][column] = value
        above_rho = row_rho
        bottom = 2 * quad_row + 1
        above_exponents = [sample_code(rows[bottom][column])[1] if bottom < height else 0
                           for column in range(width)]
    return rows, False


def block_pairs(rows, width, height):
    """Coefficient words of a decoded block in decoder order: (quad row, pair, 8 sign-magnitude values)."""
    quads, pairs, quad_rows = block_shape(width, height)
    words = []
    for quad_row in range(quad_rows):
        for pair in range(pairs):
            values = []
            for r in range(2):
                for i in range(4):
                    row = 2 * quad_row + r
                    column = 4 * pair + i
                    value = rows[row][column] if row < height and column < width else 0
                    values.append((0x8000 | -value) if value < 0 else value)
            words.append((quad_row, pair, values))
    return words
