# Houilles-RAWC reference model

from dataclasses import dataclass, field

SLICES = 4
PAIRS_PER_ROW = 512
COLUMNS_PER_SLICE = 2 * PAIRS_PER_ROW
PIXEL_MAX = 4095
MIDDLE_VALUE = 2048
ZERO_STEP = 13
GROUP_SIZES = (2, 4, 8)

SYNC_WORD = 0x52415743
CRC_POLYNOMIAL = 0x04C11DB7
HEADER_WORDS = 6

RESET_BUDGET = 24
RESET_QTABLE = (0x43322110, 0xDB987654)
RESET_ENABLE = 0xF
ROWS_MAX = 4095
VERTICAL_BLANKING = 64

# Deliberately wrong rules. They exist only so that the tests can show the
# row overrun or the rate buffer overflow that each of them causes. Never use
# them to make cases. INDEX_CLAMPED_TO_15 is the step rule up to release 1.5.
RESERVE_STEP_12 = "reserve step 12"
FULLNESS_WITHOUT_PADDING = "fullness without padding"
INDEX_CLAMPED_TO_15 = "index clamped to 15"
WRONG_RULES = frozenset({RESERVE_STEP_12, FULLNESS_WITHOUT_PADDING, INDEX_CLAMPED_TO_15})


class DecodeError(Exception):
    pass


class BudgetOverrun(Exception):
    pass


# Configuration

def table_entries(low_word, high_word):
    words = (low_word, high_word)
    return tuple((words[i // 8] >> (4 * (i % 8))) & 0xF for i in range(16))


def table_words(entries):
    low = 0
    high = 0
    for i in range(8):
        low |= (entries[i] & 0xF) << (4 * i)
        high |= (entries[8 + i] & 0xF) << (4 * i)
    return low, high


@dataclass(frozen=True)
class Settings:
    group_size: int = 4
    budget: int = RESET_BUDGET
    table: tuple = table_entries(*RESET_QTABLE)
    wrong_rules: frozenset = frozenset()

    def __post_init__(self):
        if self.group_size not in GROUP_SIZES:
            raise ValueError(f"group size {self.group_size} is not one of {GROUP_SIZES}")
        if not 16 <= self.budget <= 32:
            raise ValueError(f"budget {self.budget} lies outside 16 to 32")
        if len(self.table) != 16 or any(not 0 <= entry <= 15 for entry in self.table):
            raise ValueError("quantizer table needs 16 entries of 4 bits")
        if not self.wrong_rules <= WRONG_RULES:
            raise ValueError(f"unknown rules {set(self.wrong_rules - WRONG_RULES)}")


class RowBudget:
    def __init__(self, group_size, budget):
        self.group_size = group_size
        self.groups = COLUMNS_PER_SLICE // group_size
        self.pairs_per_group = group_size // 2
        self.lag = 1 + 8 // group_size
        self.capacity = 16 * group_size
        self.max_code = 6 + 13 * group_size
        self.bits = 256 * budget
        self.words = self.bits // 32

    def line(self, g):
        return self.bits * (g + 1) // self.groups

    def keep(self, g):
        left = self.groups - 1 - g
        return min(self.lag, left) * self.max_code + 6 * max(0, left - self.lag)

    def target(self, g):
        return min(self.line(g), self.bits - self.keep(g))


# Prediction and quantization

def half_step(q):
    return 0 if q == 0 else 1 << (q - 1)


def neighbours(k, lane, row, above):
    if above is not None:
        if k == 0:
            value = above[0][lane]
            return value, value, value
        return row[k - 1][lane], above[k][lane], above[k - 1][lane]
    if k == 0:
        return MIDDLE_VALUE, MIDDLE_VALUE, MIDDLE_VALUE
    value = row[k - 1][lane]
    return value, value, value


def predict(a, b, c):
    if c >= max(a, b):
        return min(a, b)
    if c <= min(a, b):
        return max(a, b)
    return a + b - c


def quantize(residual, q):
    return (residual + half_step(q)) >> q


def reconstruct(prediction, value, q):
    return min(max(prediction + (value << q), 0), PIXEL_MAX)


def value_size(value):
    if value == 0:
        return 0
    if value < 0:
        value = -value - 1
    return value.bit_length() + 1


def size_prefix(size, previous):
    if size == previous:
        return 0b0, 1
    if size == previous + 1:
        return 0b100, 3
    if size == previous - 1:
        return 0b101, 3
    return 0b110000 | size, 6


# Rate control

def group_step(g, plan, settings, fullness, above_steps):
    if g < plan.lag:
        return min(settings.table[0], ZERO_STEP)
    m = g - plan.lag
    if fullness[m] + plan.keep(m) > plan.bits:
        return 12 if RESERVE_STEP_12 in settings.wrong_rules else ZERO_STEP
    index = ((fullness[m] - plan.line(m)) >> 5) + ((above_steps[m] + 2) >> 2)
    if INDEX_CLAMPED_TO_15 in settings.wrong_rules:
        index = min(index, 15)

    # Take the zero step above index 15 whatever the table holds. W then stays
    # at most 511 + L (Cmax - B/N) bits above the budget line, which bounds
    # what a slice writes early in a row while the link is held.
    if index > 15:
        return ZERO_STEP
    return min(settings.table[max(index, 0)], ZERO_STEP)


def group_steps_above(plan, above_context):
    if above_context is None:
        return [0] * plan.groups
    return [above_context[g * plan.pairs_per_group] >> 4 for g in range(plan.groups)]


def previous_size_above(above_context):
    if above_context is None:
        return 0
    return above_context[0] & 0xF


# Bit strings

class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, bits, count):
        self.value = (self.value << count) | (bits & ((1 << count) - 1))
        self.length += count

    def words(self):
        if self.length % 32:
            raise ValueError("bit string is not whole words")
        count = self.length // 32
        return [(self.value >> (32 * (count - 1 - i))) & 0xFFFFFFFF for i in range(count)]


class BitReader:
    def __init__(self, words):
        self.length = 32 * len(words)
        self.value = 0
        for word in words:
            self.value = (self.value << 32) | word
        self.position = 0

    def take(self, count):
        if self.position + count > self.length:
            raise DecodeError(f"read of {count} bits at bit {self.position} runs past the row")
        self.position += count
        return (self.value >> (self.length - self.position)) & ((1 << count) - 1)

    def signed(self, count):
        if count == 0:
            return 0
        raw = self.take(count)
        if raw >> (count - 1):
            raw -= 1 << count
        return raw


# Row coding

@dataclass
class RowCode:
    reconstructed: list
    context: list
    steps: list
    committed: list
    words: list = field(default_factory=list)
    length: int = 0
    bits: int = 0

    @property
    def overrun(self):
        return self.length - self.bits


def code_pairs(first, last, q, pairs, reconstructed, context, above_pixels):
    values = []
    for k in range(first, last):
        sizes = []
        for lane in (0, 1):
            a, b, c = neighbours(k, lane, reconstructed, above_pixels)
            prediction = predict(a, b, c)
            value = quantize(pairs[k][lane] - prediction, q)
            reconstructed[k][lane] = reconstruct(prediction, value, q)
            values.append(value)
            sizes.append(value_size(value))
        context[k] = (q << 4) | max(sizes)
    return values


def encode_row(pairs, above, settings):
    plan = RowBudget(settings.group_size, settings.budget)
    above_pixels, above_context = above if above is not None else (None, None)
    above_steps = group_steps_above(plan, above_context)
    previous = previous_size_above(above_context)

    reconstructed = [[0, 0] for _ in range(PAIRS_PER_ROW)]
    context = [0] * PAIRS_PER_ROW
    steps = []
    committed = []
    fullness = []
    code_total = 0
    total = 0
    stream = BitWriter()

    for g in range(plan.groups):
        q = group_step(g, plan, settings, fullness, above_steps)
        steps.append(q)

        # Code the group
        first = g * plan.pairs_per_group
        last = first + plan.pairs_per_group
        values = code_pairs(first, last, q, pairs, reconstructed, context, above_pixels)
        size = max(value_size(value) for value in values)
        prefix, prefix_length = size_prefix(size, previous)
        stream.put(prefix, prefix_length)
        for value in values:
            stream.put(value, size)
        code = prefix_length + plan.group_size * size

        # Pad up to the target
        coded = total + code
        padding = min(max(plan.target(g) - coded, 0), plan.capacity - code)
        stream.put(0, padding)
        total = coded + padding
        code_total += code
        committed.append(total)
        if FULLNESS_WITHOUT_PADDING in settings.wrong_rules:
            fullness.append(code_total)
        else:
            fullness.append(total)
        previous = size

    row = RowCode(reconstructed, context, steps, committed, length=total, bits=plan.bits)
    if total == plan.bits:
        row.words = stream.words()
    return row


def decode_row(words, above, settings):
    plan = RowBudget(settings.group_size, settings.budget)
    if len(words) != plan.words:
        raise DecodeError(f"row has {len(words)} words, budget is {plan.words}")
    above_pixels, above_context = above if above is not None else (None, None)
    above_steps = group_steps_above(plan, above_context)
    previous = previous_size_above(above_context)

    reconstructed = [[0, 0] for _ in range(PAIRS_PER_ROW)]
    context = [0] * PAIRS_PER_ROW
    steps = []
    committed = []
    total = 0
    reader = BitReader(words)

    for g in range(plan.groups):
        q = group_step(g, plan, settings, committed, above_steps)
        steps.append(q)
        start = reader.position

        # Read the size prefix
        if reader.take(1) == 0:
            size = previous
        elif reader.take(1) == 0:
            size = previous - 1 if reader.take(1) else previous + 1
        else:
            size = reader.take(4)
            if abs(size - previous) <= 1:
                raise DecodeError(f"group {g}: escape code for size {size} after size {previous}")
        if not 0 <= size <= ZERO_STEP:
            raise DecodeError(f"group {g}: size {size} out of range")

        # Read and check the residuals
        values = [reader.signed(size) for _ in range(plan.group_size)]
        if max(value_size(value) for value in values) != size:
            raise DecodeError(f"group {g}: no residual has the coded size {size}")

        # Rebuild the pixels
        first = g * plan.pairs_per_group
        index = 0
        for k in range(first, first + plan.pairs_per_group):
            sizes = []
            for lane in (0, 1):
                a, b, c = neighbours(k, lane, reconstructed, above_pixels)
                prediction = predict(a, b, c)
                value = values[index]
                if not quantize(-prediction, q) <= value <= quantize(PIXEL_MAX - prediction, q):
                    raise DecodeError(f"group {g}: residual {value} impossible at step {q}")
                reconstructed[k][lane] = reconstruct(prediction, value, q)
                sizes.append(value_size(values[index]))
                index += 1
            context[k] = (q << 4) | max(sizes)

        # Replay the padding
        code = reader.position - start
        coded = total + code
        if coded > plan.bits:
            raise DecodeError(f"group {g}: row overruns its budget at bit {coded}")
        padding = min(max(plan.target(g) - coded, 0), plan.capacity - code)
        while padding:
            chunk = min(padding, 32)
            if reader.take(chunk):
                raise DecodeError(f"group {g}: padding bits are not zero")
            padding -= chunk
        total = reader.position
        committed.append(total)
        previous = size

    if total != plan.bits:
        raise DecodeError(f"row ends at bit {total}, budget is {plan.bits}")
    return RowCode(reconstructed, context, steps, committed, words=list(words), length=total, bits=plan.bits)


# Header

def crc32(words):
    crc = 0xFFFFFFFF
    for word in words:
        for bit in range(31, -1, -1):
            feedback = ((crc >> 31) ^ (word >> bit)) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= CRC_POLYNOMIAL
    return crc


@dataclass
class Status:
    bist_failures: int = 0
    bist_done: bool = False
    frame_refused: bool = False
    overflow: int = 0
    pixel_reset: bool = False
    link_reset: bool = False
    config_refused: bool = False
    last_rows: int = 0
    rows_broken: bool = False
    short_blanking: bool = False

    def word(self, slice_index, enables):
        word = self.bist_failures & 0x1F
        word |= int(self.bist_done) << 5
        word |= int(self.frame_refused) << 6
        word |= ((self.overflow >> slice_index) & 1) << 7
        word |= int(self.pixel_reset) << 8
        word |= int(self.link_reset) << 9
        word |= int(self.config_refused) << 10
        word |= int(self.rows_broken) << 11
        word |= (enables & 0xF) << 12
        word |= min(self.last_rows, ROWS_MAX) << 16
        word |= int(self.short_blanking) << 28
        return word


def header_words(frame_count, settings, slice_index, status_word):
    low, high = table_words(settings.table)
    words = [
        SYNC_WORD,
        ((frame_count & 0xFFFF) << 16) | (settings.budget << 8) | (settings.group_size << 4) | slice_index,
        low,
        high,
        status_word,
    ]
    words.append(crc32(words))
    return words


def read_header(words):
    if len(words) < HEADER_WORDS:
        raise DecodeError("lane ends inside the header")
    if words[0] != SYNC_WORD:
        raise DecodeError(f"sync word is {words[0]:08x}")
    if crc32(words[:5]) != words[5]:
        raise DecodeError(f"header CRC is {words[5]:08x}, expected {crc32(words[:5]):08x}")
    word = words[1]
    if word & 0xC:
        raise DecodeError("reserved bits of H1 are set")
    if words[4] & 0xE0000000:
        raise DecodeError("reserved bits of H4 are set")
    try:
        settings = Settings(
            group_size=(word >> 4) & 0xF,
            budget=(word >> 8) & 0xFF,
            table=table_entries(words[2], words[3]),
        )
    except ValueError as error:
        raise DecodeError(f"header: {error}") from None
    return (word >> 16), word & 0x3, settings, words[4]


# Rows of the last frame

class RowCounter:
    def __init__(self):
        self.last_rows = 0
        self.count = None

    def pixel_reset(self):
        self.last_rows = 0
        self.count = None

    # Follow one clk_pix cycle of the bus
    # A frame start that the block refuses or ignores comes with accepted
    # false, so none of its rows are counted.
    def cycle(self, valid, line, frame, accepted=False):
        if accepted:
            if not (valid and line and frame):
                raise ValueError("an accepted frame start needs pix_valid, pix_line and pix_frame high")
            self.count = 1
            return
        if self.count is None:
            return
        if not frame:
            self.last_rows = self.count
            self.count = None
        elif valid and line:
            self.count = min(self.count + 1, ROWS_MAX)


# Row rules of the accepted frame

class SliceRows:
    def __init__(self):
        self.following = False
        self.row_cycles = 0

    def state(self):
        return self.following, self.row_cycles

    # Take one bus cycle and tell whether it breaks the running row
    # row_cycles counts the cycles of the running row taken so far, 0 when
    # none runs. A row is open for a new mark once it has had its 512.
    def cycle(self, valid, line, frame, take, stop, reset):
        if reset:
            self.following = False
            self.row_cycles = 0
            return False
        open_row = self.row_cycles in (0, PAIRS_PER_ROW)
        broken = not open_row and (not valid or not frame or line)
        if take or (self.following and valid and line and frame and open_row):
            self.row_cycles = 1
        elif 0 < self.row_cycles < PAIRS_PER_ROW:
            self.row_cycles += 1
        else:
            self.row_cycles = 0
        if take:
            self.following = True
        elif stop or not frame:
            self.following = False
        return broken


class RowRules:
    def __init__(self):
        self.slices = [SliceRows() for _ in range(SLICES)]
        self.noted = False
        self.last_broken = False

    def state(self):
        return tuple(rows.state() for rows in self.slices), self.noted, self.last_broken

    # Follow one clk_pix cycle of the bus
    # start marks an accepted frame start. The resets and stops are those
    # in force in the next cycle, where the block registers this bus cycle:
    # pixel_reset and link_reset the synchronized resets, stopped the slices
    # whose overflow pulse is high then.
    def cycle(self, valid, line, frame, start=False, pixel_reset=False, link_reset=False, stopped=()):
        valid, line, frame = bool(valid), bool(line), bool(frame)
        if start and not (valid and line and frame):
            raise ValueError("an accepted frame start needs pix_valid, pix_line and pix_frame high")
        take = bool(start) and not link_reset
        broken = False
        for s, rows in enumerate(self.slices):
            stop = link_reset or s in stopped
            broken = rows.cycle(valid, line, frame, take, stop, pixel_reset) or broken
        if pixel_reset:
            self.noted = False
            self.last_broken = False
        elif start:
            self.last_broken = self.noted
            self.noted = False
        else:
            self.noted = self.noted or broken
        return broken

    def running(self):
        return any(0 < rows.row_cycles < PAIRS_PER_ROW for rows in self.slices)


# Vertical blanking before a frame start

class BlankingCounter:
    def __init__(self):
        self.count = VERTICAL_BLANKING

    # Tell whether a frame start in the coming cycle sets H4 bit 28
    def short(self):
        return self.count < VERTICAL_BLANKING

    # Follow clk_pix cycles of the bus
    # pixel_reset is the synchronized reset in the cycle that registers the
    # bus cycle, as in RowRules. pix_frame high clears the count also during
    # a pixel reset, and a link reset does not reach it.
    def cycle(self, frame, pixel_reset=False, cycles=1):
        if frame:
            self.count = 0
        elif pixel_reset:
            self.count = VERTICAL_BLANKING
        else:
            self.count = min(self.count + cycles, VERTICAL_BLANKING)


# Frames and lanes

def slice_pairs(row, slice_index):
    first = slice_index * COLUMNS_PER_SLICE
    return [(row[first + 2 * k], row[first + 2 * k + 1]) for k in range(PAIRS_PER_ROW)]


def encode_slice(image, settings, slice_index):
    coded = []
    for y, row in enumerate(image):
        above = None
        if y >= 2:
            above = (coded[y - 2].reconstructed, coded[y - 2].context)
        coded.append(encode_row(slice_pairs(row, slice_index), above, settings))
    return coded


def encode_frame(image, settings, enables, frame_count, status):
    lanes = []
    for slice_index in range(SLICES):
        if not (enables >> slice_index) & 1:
            lanes.append([])
            continue
        words = header_words(frame_count, settings, slice_index, status.word(slice_index, enables))
        for y, row in enumerate(encode_slice(image, settings, slice_index)):
            if row.length != row.bits:
                raise BudgetOverrun(f"slice {slice_index} row {y} ends at bit {row.length} of {row.bits}")
            words.extend(row.words)
        lanes.append(words)
    return lanes


@dataclass
class DecodedLane:
    frame_count: int
    slice_index: int
    settings: Settings
    status_word: int
    rows: list

    @property
    def last_rows(self):
        return (self.status_word >> 16) & ROWS_MAX

    @property
    def rows_broken(self):
        return bool((self.status_word >> 11) & 1)

    @property
    def short_blanking(self):
        return bool((self.status_word >> 28) & 1)


def decode_lane(words, group_size=None, original=None):
    frame_count, slice_index, settings, status_word = read_header(words)
    if group_size is not None and settings.group_size != group_size:
        raise DecodeError(f"header gives group size {settings.group_size}, expected {group_size}")
    row_words = settings.budget * 8
    body = words[HEADER_WORDS:]
    if len(body) % row_words:
        raise DecodeError(f"{len(body)} words after the header are not whole rows of {row_words}")

    rows = []
    for y in range(len(body) // row_words):
        above = None
        if y >= 2:
            above = (rows[y - 2].reconstructed, rows[y - 2].context)
        rows.append(decode_row(body[y * row_words:(y + 1) * row_words], above, settings))

    if original is not None:
        check_reconstruction(rows, original, slice_index, settings.group_size)
    return DecodedLane(frame_count, slice_index, settings, status_word, rows)


def check_reconstruction(rows, image, slice_index, group_size):
    if len(rows) != len(image):
        raise DecodeError(f"{len(rows)} rows decoded, image has {len(image)}")
    pairs_per_group = group_size // 2
    for y, row in enumerate(rows):
        pairs = slice_pairs(image[y], slice_index)
        for k in range(PAIRS_PER_ROW):
            h = half_step(row.steps[k // pairs_per_group])
            for lane in (0, 1):
                error = row.reconstructed[k][lane] - pairs[k][lane]
                if abs(error) > h:
                    raise DecodeError(f"slice {slice_index} row {y} pair {k} lane {lane}: "
                                      f"error {error} exceeds half step {h}")


def link_words(words):
    halves = []
    for word in words:
        halves.append(word >> 16)
        halves.append(word & 0xFFFF)
    return halves


def join_link_words(halves):
    if len(halves) % 2:
        raise DecodeError("odd number of link words")
    return [(halves[i] << 16) | halves[i + 1] for i in range(0, len(halves), 2)]
