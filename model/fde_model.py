from dataclasses import dataclass

from pairs import pairs

# SIZES AND CONSTANTS

POINTS = 60
POINT_SLOTS = 64
BINS = 4
FIRST_QUADRANT_ANGLES = 8
KERNELS = 8
TAPS = 16
PATCH_SIZE = 32
IMAGE_WRAP = 8192
SAMPLE_WORDS = 256
KERNEL_WORDS = 128
STRIDE_WORD = 16
COEFFICIENT_BASE = 32
WEIGHT_SUM_MAX = 128
TAN_STEPS = (51, 106, 171, 256, 383, 618, 1287)
WINDOW_SHIFT = {1: 1, 2: 3, 3: 4}
OFFSET_LIMIT = {1: 13, 2: 12, 3: 10}

PAIRS = pairs()


class TableError(ValueError):
    pass


class ParityError(TableError):
    pass


# PARITY AND FIELDS

def with_parity(data):
    data &= 0x7F
    return data if bin(data).count("1") % 2 else data | 0x80


def parity_ok(byte):
    return bin(byte & 0xFF).count("1") % 2 == 1


def data_bits(byte, where):
    if not parity_ok(byte):
        raise ParityError(f"{where}: byte {byte:02x} has even parity")
    return byte & 0x7F


def split_word(word, count):
    return [(word >> (8 * i)) & 0xFF for i in range(count)]


def join_bytes(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFF) << (8 * i)
    return word


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# TEST IMAGE

def pyramid_pixel(level, x, y):
    x %= IMAGE_WRAP
    y %= IMAGE_WRAP
    h = ((x * 0x9E37) ^ (y * 0x7F4B) ^ (level * 0x3C6F)) & 0xFFFF
    h = (h * 0x2F1D + 0x1234) & 0xFFFF
    ramp = ((x & 63) * 3 + (y & 63) * 2) & 0xFF
    return (ramp + (h >> 10)) & 0xFF


def pyramid_row(level, row, x):
    return [pyramid_pixel(level, x + column, row) for column in range(PATCH_SIZE)]


def stored_byte(pixel):
    return with_parity(pixel >> 1)


def image_patch(level, x, y):
    """Stored 7-bit pixels of a patch, indexed [row][column]."""
    return [[pyramid_pixel(level, x + column, y + row) >> 1 for column in range(PATCH_SIZE)]
            for row in range(PATCH_SIZE)]


# KEYPOINT WORD

@dataclass(frozen=True)
class Keypoint:
    x: int
    y: int
    level: int
    bin: int
    id: int

    def word(self):
        for name, value, bits in (("x", self.x, 13), ("y", self.y, 13), ("level", self.level, 3),
                                  ("bin", self.bin, 2), ("id", self.id, 17)):
            if not 0 <= value < (1 << bits):
                raise ValueError(f"keypoint {name} {value} does not fit {bits} bits")
        return self.x | self.y << 13 | self.level << 26 | self.bin << 29 | self.id << 31

    @classmethod
    def from_word(cls, word):
        return cls(word & 0x1FFF, (word >> 13) & 0x1FFF, (word >> 26) & 7, (word >> 29) & 3,
                   (word >> 31) & 0x1FFFF)


# TABLE CONTENT

@dataclass(frozen=True)
class Point:
    dx: int
    dy: int
    kernel: int


@dataclass
class Tables:
    patterns: list      # [bin][f] -> 60 points
    weights: list       # [kernel] -> 16 weights, index 4j+i
    strides: list       # [kernel] -> 1, 2 or 3
    coefficients: list  # [bin] -> 60 (cx, cy)

    def stride_of(self, point):
        return self.strides[point.kernel]


def sample_address(bin_index, f, w):
    return bin_index << 6 | f << 3 | w


# SAMPLING TABLE ENCODING

def encode_sampling_table(patterns):
    words = [0] * SAMPLE_WORDS
    for bin_index in range(BINS):
        for f in range(FIRST_QUADRANT_ANGLES):
            points = patterns[bin_index][f]
            if len(points) != POINTS:
                raise TableError(f"pattern ({bin_index}, {f}) has {len(points)} points")
            for w in range(POINT_SLOTS // 8):
                values = []
                for p in range(8 * w, 8 * w + 8):
                    if p < POINTS:
                        point = points[p]
                        low = (point.dx & 0x1F) | (point.kernel & 3) << 5
                        high = (point.dy & 0x1F) | (point.kernel >> 2 & 1) << 5
                    else:
                        low = high = 0
                    values += [with_parity(low), with_parity(high)]
                words[sample_address(bin_index, f, w)] = join_bytes(values)
    return words


def decode_sampling_table(words):
    patterns = [[[] for _ in range(FIRST_QUADRANT_ANGLES)] for _ in range(BINS)]
    for bin_index in range(BINS):
        for f in range(FIRST_QUADRANT_ANGLES):
            for w in range(POINT_SLOTS // 8):
                address = sample_address(bin_index, f, w)
                values = split_word(words[address], 16)
                data = [data_bits(value, f"sampling word {address} byte {i}")
                        for i, value in enumerate(values)]
                for i in range(8):
                    if 8 * w + i >= POINTS:
                        break
                    low, high = data[2 * i], data[2 * i + 1]
                    kernel = (low >> 5 & 3) | (high >> 5 & 1) << 2
                    patterns[bin_index][f].append(Point(signed(low, 5), signed(high, 5), kernel))
    return patterns


# KERNEL TABLE ENCODING

def encode_kernel_table(weights, strides, coefficients):
    words = [join_bytes([with_parity(0)] * 8)] * KERNEL_WORDS
    for k in range(KERNELS):
        for half in range(2):
            words[2 * k + half] = join_bytes([with_parity(value) for value in weights[k][8 * half:8 * half + 8]])
    words[STRIDE_WORD] = join_bytes([with_parity(stride) for stride in strides])
    for bin_index in range(BINS):
        for m in range(POINTS // 4):
            values = []
            for cx, cy in coefficients[bin_index][4 * m:4 * m + 4]:
                values += [with_parity(cx & 0x7F), with_parity(cy & 0x7F)]
            words[COEFFICIENT_BASE + 16 * bin_index + m] = join_bytes(values)
    return words


def coefficient_address(bin_index, m):
    return COEFFICIENT_BASE + 16 * bin_index + m


def decode_kernel_table(words):
    def word_data(address):
        return [data_bits(value, f"kernel word {address} byte {i}")
                for i, value in enumerate(split_word(words[address], 8))]

    weights = [word_data(2 * k) + word_data(2 * k + 1) for k in range(KERNELS)]

    # Code 0 is read as stride 1 to follow the lane, although the format rejects it.
    strides = [(code & 3) or 1 for code in word_data(STRIDE_WORD)]

    coefficients = []
    for bin_index in range(BINS):
        pairs_of_bin = []
        for m in range(POINTS // 4):
            data = word_data(coefficient_address(bin_index, m))
            pairs_of_bin += [(signed(data[2 * i], 7), signed(data[2 * i + 1], 7)) for i in range(4)]
        coefficients.append(pairs_of_bin)
    return weights, strides, coefficients


def decode_tables(sample_words, kernel_words):
    weights, strides, coefficients = decode_kernel_table(kernel_words)
    return Tables(decode_sampling_table(sample_words), weights, strides, coefficients)


# TABLE VALIDATION

def table_problems(sample_words, kernel_words):
    problems = []
    if len(sample_words) != SAMPLE_WORDS or len(kernel_words) != KERNEL_WORDS:
        return [f"table sizes {len(sample_words)} and {len(kernel_words)}, "
                f"expected {SAMPLE_WORDS} and {KERNEL_WORDS}"]

    # Parity of every byte
    for name, words, width in (("sampling", sample_words, 128), ("kernel", kernel_words, 64)):
        for address, word in enumerate(words):
            if not 0 <= word < (1 << width):
                problems.append(f"{name} word {address} does not fit {width} bits")
                continue
            for i, value in enumerate(split_word(word, width // 8)):
                if not parity_ok(value):
                    problems.append(f"{name} word {address} byte {i} has even parity")
    if problems:
        return problems

    # Strides and weights
    stride_codes = [value & 0x7F for value in split_word(kernel_words[STRIDE_WORD], 8)]
    for k, code in enumerate(stride_codes):
        if code not in (1, 2, 3):
            problems.append(f"kernel {k} has stride code {code}")
    tables = decode_tables(sample_words, kernel_words)
    for k, weights in enumerate(tables.weights):
        if sum(weights) > WEIGHT_SUM_MAX:
            problems.append(f"kernel {k} weights sum to {sum(weights)}")

    # Offsets and reserved bits
    for bin_index in range(BINS):
        for f in range(FIRST_QUADRANT_ANGLES):
            for p, point in enumerate(tables.patterns[bin_index][f]):
                limit = OFFSET_LIMIT[tables.stride_of(point)]
                if abs(point.dx) > limit or abs(point.dy) > limit:
                    problems.append(f"pattern ({bin_index}, {f}) point {p} offset ({point.dx}, {point.dy}) "
                                    f"beyond {limit} for stride {tables.stride_of(point)}")
            for w in range(POINT_SLOTS // 8):
                values = split_word(sample_words[sample_address(bin_index, f, w)], 16)
                if any(values[2 * i + 1] & 0x40 for i in range(8)):
                    problems.append(f"sampling word {sample_address(bin_index, f, w)} has bit 6 of a high byte set")
    return problems


def check_tables(sample_words, kernel_words):
    problems = table_problems(sample_words, kernel_words)
    if problems:
        raise TableError("; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else ""))
    return decode_tables(sample_words, kernel_words)


# SAMPLING ARITHMETIC

def rotate(dx, dy, quadrant):
    return ((dx, dy), (-dy, dx), (-dx, -dy), (dy, -dx))[quadrant]


def window_origin(ox, oy, stride):
    shift = WINDOW_SHIFT[stride]
    return 16 + ox - shift, 16 + oy - shift


def tap_positions(x0, y0, stride):
    """Tap (i, j) at list index 4j+i, as (column, row)."""
    return [(x0 + stride * i, y0 + stride * j) for j in range(4) for i in range(4)]


def smooth(patch, x0, y0, weights, stride):
    total = 0
    for tap, (x, y) in enumerate(tap_positions(x0, y0, stride)):
        if not (0 <= x < PATCH_SIZE and 0 <= y < PATCH_SIZE):
            raise TableError(f"tap ({x}, {y}) lies outside the patch")
        total += weights[tap] * patch[y][x]
    return (total >> 6) & 0xFF


# BANK READS

def bank_of(x, y):
    return 2 * (y % 4) + (x >> 3) % 2


def bank_address(x, y, slot=0):
    return (slot & 3) << 4 | (y >> 2 & 7) << 1 | (x >> 4 & 1)


def reads_per_bank(x0, y0, stride):
    words = {}
    for x, y in tap_positions(x0, y0, stride):
        words.setdefault(bank_of(x, y), set()).add(bank_address(x, y))
    return {bank: len(addresses) for bank, addresses in words.items()}


def sample_cost(x0, y0, stride):
    return 1 if max(reads_per_bank(x0, y0, stride).values()) == 1 else 2


# ORIENTATION

def orientation(gx, gy):
    if gx == 0 and gy == 0:
        return 0, 0
    if gx > 0 and gy >= 0:
        quadrant, u, v = 0, gx, gy
    elif gx <= 0 and gy > 0:
        quadrant, u, v = 1, gy, -gx
    elif gx < 0 and gy <= 0:
        quadrant, u, v = 2, -gx, -gy
    else:
        quadrant, u, v = 3, -gy, gx
    return quadrant, sum(1 for step in TAN_STEPS if 256 * v >= u * step)


# KEYPOINT

@dataclass
class Sample:
    point: int
    x0: int
    y0: int
    stride: int
    value: int
    cost: int


@dataclass
class Result:
    angle: int
    descriptor: int
    gradient: tuple
    pass1: list
    pass2: list

    @property
    def cost(self):
        return sum(sample.cost for sample in self.pass1 + self.pass2)

    def expected_word(self):
        return self.angle << 512 | self.descriptor


def sample_pattern(patch, tables, points, quadrant):
    samples = []
    for p, point in enumerate(points):
        stride = tables.stride_of(point)
        x0, y0 = window_origin(*rotate(point.dx, point.dy, quadrant), stride)
        value = smooth(patch, x0, y0, tables.weights[point.kernel], stride)
        samples.append(Sample(p, x0, y0, stride, value, sample_cost(x0, y0, stride)))
    return samples


def describe(patch, bin_index, tables):
    pass1 = sample_pattern(patch, tables, tables.patterns[bin_index][0], 0)
    gx = sum(cx * sample.value for (cx, _), sample in zip(tables.coefficients[bin_index], pass1))
    gy = sum(cy * sample.value for (_, cy), sample in zip(tables.coefficients[bin_index], pass1))
    quadrant, f = orientation(gx, gy)

    pass2 = sample_pattern(patch, tables, tables.patterns[bin_index][f], quadrant)
    descriptor = 0
    for n, (first, second) in enumerate(PAIRS):
        if pass2[first].value > pass2[second].value:
            descriptor |= 1 << n
    return Result(8 * quadrant + f, descriptor, (gx, gy), pass1, pass2)


def keypoint_result(word, tables):
    keypoint = Keypoint.from_word(word)
    return describe(image_patch(keypoint.level, keypoint.x, keypoint.y), keypoint.bin, tables)


def descriptor_user(angle, word):
    return angle << 48 | word
