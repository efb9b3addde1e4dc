# Reference model tests

import functools
import os
import random

import pytest

import images
import make_cases
from rawc_model import (
    FULLNESS_WITHOUT_PADDING,
    GROUP_SIZES,
    HEADER_WORDS,
    INDEX_CLAMPED_TO_15,
    RESERVE_STEP_12,
    ROWS_MAX,
    SYNC_WORD,
    VERTICAL_BLANKING,
    BlankingCounter,
    DecodeError,
    PAIRS_PER_ROW,
    RowCounter,
    RowRules,
    Settings,
    Status,
    crc32,
    decode_lane,
    decode_row,
    encode_frame,
    encode_row,
    encode_slice,
    half_step,
    header_words,
    join_link_words,
    link_words,
    read_header,
    slice_pairs,
)

ROWS = 4
CASE_GROUP_SIZE = 2
BUDGETS = (16, 24, 32)
ZERO_TABLE = (0,) * 16

IMAGES = {
    "flat": images.flat_rows(ROWS),
    "gradient": images.gradient_rows(ROWS),
    "natural": images.natural_rows(ROWS, seed=7),
    "noise": images.noise_rows(ROWS, seed=8),
}


def reference_crc(data):
    # Divide the message, with the initial value folded into its first
    # 32 bits, by the generator as one long binary number.
    generator = 0x104C11DB7
    length = 8 * len(data)
    remainder = (int.from_bytes(data, "big") ^ (0xFFFFFFFF << (length - 32))) << 32
    for bit in range(length + 31, 31, -1):
        if (remainder >> bit) & 1:
            remainder ^= generator << (bit - 32)
    return remainder


def word_bytes(words):
    return b"".join(word.to_bytes(4, "big") for word in words)


# Round trips

@pytest.mark.parametrize("group_size", GROUP_SIZES)
@pytest.mark.parametrize("budget", BUDGETS)
@pytest.mark.parametrize("kind", IMAGES)
def test_round_trip(kind, budget, group_size):
    image = IMAGES[kind]
    settings = Settings(group_size=group_size, budget=budget)
    status = Status(bist_done=True, pixel_reset=True)
    lanes = encode_frame(image, settings, 0xF, 0x1234, status)

    for slice_index, words in enumerate(lanes):
        assert len(words) == HEADER_WORDS + ROWS * 8 * budget
        assert join_link_words(link_words(words)) == words
        decoded = decode_lane(words, group_size, original=image)
        assert decoded.frame_count == 0x1234
        assert decoded.slice_index == slice_index
        assert decoded.settings.budget == budget
        assert decoded.status_word == 0xF120
    steps = sorted({q for row in decoded.rows for q in row.steps})
    print(f"{kind} Q={budget} G={group_size}: steps {steps}")


@pytest.mark.parametrize("group_size", GROUP_SIZES)
def test_any_table_lands_on_budget(group_size):
    rng = random.Random(group_size)
    pairs = slice_pairs(IMAGES["noise"][0], 1)
    for trial in range(12):
        table = tuple(int(rng.random() * 16) for _ in range(16))
        budget = 16 + int(rng.random() * 17)
        settings = Settings(group_size=group_size, budget=budget, table=table)
        row = encode_row(pairs, None, settings)
        assert row.length == row.bits, f"table {table} Q={budget}"
        assert decode_row(row.words, None, settings).reconstructed == row.reconstructed


def test_disabled_slices_carry_nothing():
    lanes = encode_frame(IMAGES["gradient"][:2], Settings(), 0x5, 3, Status())
    assert [len(words) for words in lanes] == [HEADER_WORDS + 2 * 192, 0, HEADER_WORDS + 2 * 192, 0]
    assert lanes[2][4] == 0x5000


# Header and CRC

def test_reference_crc_check_value():
    assert reference_crc(b"123456789") == 0x0376E6E7


def test_header_crc():
    rng = random.Random(3)
    for trial in range(50):
        status = Status(
            bist_failures=int(rng.random() * 32),
            bist_done=rng.random() < 0.5,
            overflow=int(rng.random() * 16),
            link_reset=rng.random() < 0.5,
            last_rows=int(rng.random() * (ROWS_MAX + 1)),
        )
        table = tuple(int(rng.random() * 16) for _ in range(16))
        settings = Settings(group_size=GROUP_SIZES[trial % 3], budget=16 + trial % 17, table=table)
        slice_index = trial % 4
        words = header_words(int(rng.random() * 65536), settings, slice_index, status.word(slice_index, 0xF))
        assert words[0] == SYNC_WORD
        assert words[5] == reference_crc(word_bytes(words[:5]))
        assert crc32(words[:5]) == words[5]


# Rows of the last frame

def play_frame(counter, rows, accepted=True, row_cycles=4, blank=2):
    for y in range(rows):
        for k in range(row_cycles):
            counter.cycle(True, k == 0, True, accepted=accepted and y == 0 and k == 0)
        if y < rows - 1:
            for _ in range(blank):
                counter.cycle(False, False, True)
    counter.cycle(False, False, False)


def test_rows_back_to_back():
    counter = RowCounter()
    seen = []
    for rows in (3, 1, 5, 2, 2160):
        seen.append(counter.last_rows)
        play_frame(counter, rows)
    assert seen == [0, 3, 1, 5, 2]
    assert counter.last_rows == 2160


def test_rows_after_pixel_reset():
    counter = RowCounter()
    play_frame(counter, 4)
    counter.pixel_reset()
    assert counter.last_rows == 0

    # Lose a frame cut by a pixel reset, and the rows that follow the reset
    play_frame(counter, 3)
    counter.cycle(True, True, True, accepted=True)
    counter.cycle(True, True, True)
    counter.pixel_reset()
    for _ in range(3):
        counter.cycle(True, True, True)
    counter.cycle(False, False, False)
    assert counter.last_rows == 0
    play_frame(counter, 2)
    assert counter.last_rows == 2


def test_rows_refused_frame_not_counted():
    counter = RowCounter()
    play_frame(counter, 2)
    play_frame(counter, 6, accepted=False)
    assert counter.last_rows == 2
    play_frame(counter, 3)
    assert counter.last_rows == 3


def test_rows_count_valid_marks_in_the_frame():
    counter = RowCounter()
    counter.cycle(True, True, True, accepted=True)
    counter.cycle(True, True, True)
    counter.cycle(False, True, True)
    counter.cycle(True, False, True)
    counter.cycle(True, True, True)
    assert counter.last_rows == 0
    counter.cycle(True, True, False)
    assert counter.last_rows == 3
    counter.cycle(True, True, True)
    counter.cycle(False, False, False)
    assert counter.last_rows == 3
    with pytest.raises(ValueError):
        counter.cycle(True, False, True, accepted=True)


def test_rows_saturate():
    counter = RowCounter()
    play_frame(counter, ROWS_MAX)
    assert counter.last_rows == ROWS_MAX
    play_frame(counter, 9, row_cycles=512, blank=16)
    assert counter.last_rows == 9
    counter.cycle(True, True, True, accepted=True)
    for _ in range(ROWS_MAX + 10):
        counter.cycle(True, True, True)
    counter.cycle(False, False, False)
    assert counter.last_rows == ROWS_MAX


def test_rows_in_header():
    image = images.flat_rows(1)
    for rows in (0, 1, 2160, ROWS_MAX):
        lanes = encode_frame(image, Settings(group_size=2), 0xB, 7, Status(last_rows=rows))
        for slice_index, words in enumerate(lanes):
            if not words:
                continue
            assert words[4] >> 28 == 0
            assert (words[4] >> 16) & 0xFFF == rows
            assert crc32(words[:5]) == words[5]
            assert decode_lane(words, 2).last_rows == rows
    words = lanes[0]
    with pytest.raises(DecodeError):
        read_header(words[:4] + [words[4] | 1 << 29] + [crc32(words[:4] + [words[4] | 1 << 29])])


# Rows in the generated headers

def header_rows(case, lane=0):
    return [((words[4] >> 16) & 0xFFF, words[4] & 0x7FF) for mark, words in case.lanes[lane]]


def test_generated_rows_link_reset_mid_frame():
    case = make_cases.Case("link", CASE_GROUP_SIZE)
    case.init()
    case.idle(make_cases.VERTICAL_BLANKING)
    cut = {1: {500: [lambda: case.reset(make_cases.LINK_RESET, 30)]}}
    case.frame(images.flat_rows(4), row_actions=make_cases.static_actions(cut))
    case.idle(make_cases.VERTICAL_BLANKING)
    case.frame(images.flat_rows(1))
    case.end()
    assert [mark for mark, words in case.lanes[0]] == ["T", "F"]
    assert header_rows(case) == [(0, 0x100), (4, 0x200)]


def test_generated_rows_disabled_slices():
    case = make_cases.Case("disabled", CASE_GROUP_SIZE)
    case.init()
    case.packet(make_cases.ENABLE, 0x0)
    case.idle(make_cases.VERTICAL_BLANKING)
    case.frame(images.flat_rows(2), marks=make_cases.every_mark)
    case.packet(make_cases.ENABLE, 0x6)
    case.idle(make_cases.VERTICAL_BLANKING)
    case.frame(images.flat_rows(1))
    case.packet(make_cases.ENABLE, 0xF)
    case.idle(make_cases.VERTICAL_BLANKING)
    case.frame(images.flat_rows(1))
    case.idle(make_cases.VERTICAL_BLANKING)

    # A disabled slice keeps the pixel reset flag for its next header
    assert header_rows(case, 0) == [(1, 0x100)]
    assert header_rows(case, 1) == [(1024, 0x100), (1, 0x000)]
    with pytest.raises(make_cases.CaseError, match="row rules"):
        case.frame(images.flat_rows(1), marks=make_cases.every_mark)


# Row rules

ROW = (True, True, True)
PIXELS = (True, False, True)
BLANK = (False, False, True)
IDLE = (False, False, False)


def play_row(rules, changes=None, start=False, **resets):
    # Play one 512-cycle row, its cycles changed by pair index
    changes = changes or {}
    for k in range(PAIRS_PER_ROW):
        controls = changes.get(k, ROW if k == 0 else PIXELS)
        rules.cycle(*controls, start=start and k == 0, **resets)


def play_rules_frame(rules, rows=2, changes=None, blank=16):
    changes = changes or {}
    for y in range(rows):
        play_row(rules, changes.get(y), start=y == 0)
        for _ in range(blank if y < rows - 1 else 64):
            rules.cycle(*(BLANK if y < rows - 1 else IDLE))


def header_bit(rules):
    # The header of the next accepted frame carries the note of this one
    play_row(rules, start=True)
    return rules.last_broken


@pytest.mark.parametrize("pair", (1, 2, 300, 510, 511))
@pytest.mark.parametrize("controls", (BLANK, (True, False, False), (False, False, False), ROW))
def test_row_rules_each_break(pair, controls):
    rules = RowRules()
    play_rules_frame(rules, changes={1: {pair: controls}})
    assert rules.noted
    assert header_bit(rules)
    assert not rules.noted


def test_row_rules_clean_frames():
    rules = RowRules()
    play_rules_frame(rules, rows=4)
    assert not header_bit(rules)

    # A mark in the cycle after the 512th starts the next row
    for _ in range(64):
        rules.cycle(*IDLE)
    play_row(rules, start=True)
    play_row(rules)
    assert not rules.noted
    play_row(rules, {200: BLANK})
    assert rules.slices[0].row_cycles == PAIRS_PER_ROW
    rules.cycle(*IDLE)
    assert rules.noted

    # Neither short blanking nor a frame start in the cycle after breaks
    rules = RowRules()
    play_row(rules, start=True)
    rules.cycle(*BLANK)
    play_row(rules)
    rules.cycle(*IDLE)
    assert not header_bit(rules)


def test_row_rules_bit_moves_once():
    rules = RowRules()
    play_rules_frame(rules, changes={0: {100: BLANK}})
    seen = []
    for _ in range(3):
        seen.append(header_bit(rules))
        for _ in range(64):
            rules.cycle(*IDLE)
    assert seen == [True, False, False]


def test_row_rules_last_cycle_before_start():
    # pix_frame falls in the 512th cycle and the next frame starts in the cycle after
    rules = RowRules()
    play_row(rules, start=True)
    play_row(rules, {511: IDLE})
    assert header_bit(rules)

    # A start inside a running row ends it, and its own cycle is no break
    rules = RowRules()
    play_row(rules, start=True)
    rules.cycle(*ROW)
    rules.cycle(*ROW, start=True)
    assert not rules.last_broken
    assert rules.slices[0].row_cycles == 1


def test_row_rules_pixel_reset():
    rules = RowRules()
    play_rules_frame(rules, changes={0: {5: BLANK}})
    header_bit(rules)
    play_row(rules, {3: BLANK})
    assert rules.noted and rules.last_broken
    rules.cycle(*PIXELS, pixel_reset=True)
    assert not rules.noted and not rules.last_broken
    assert not rules.running()

    # Rows of the frame that goes on after the reset are not followed
    play_row(rules, {10: BLANK})
    play_row(rules, {10: BLANK})
    assert not header_bit(rules)


def test_row_rules_link_reset():
    # The running row is followed to its end, and no row after it
    rules = RowRules()
    rules.cycle(*ROW, start=True)
    for k in range(1, 300):
        rules.cycle(*PIXELS, link_reset=k < 9)
    assert not rules.noted
    for k in range(300, PAIRS_PER_ROW):
        rules.cycle(*BLANK)
    assert rules.noted
    rules = RowRules()
    play_row(rules, start=True)
    rules.cycle(*PIXELS, link_reset=True)
    play_row(rules, {50: BLANK})
    assert not rules.noted

    # A mark in the cycle whose register stage meets the reset still starts a row
    rules = RowRules()
    play_row(rules, start=True)
    rules.cycle(*ROW, link_reset=True)
    assert rules.slices[0].row_cycles == 1
    play_row(rules, {0: PIXELS, 9: BLANK})
    assert rules.noted

    # A start that meets the reset is not followed
    rules = RowRules()
    rules.cycle(*ROW, start=True, link_reset=True)
    play_row(rules, {0: PIXELS, 9: BLANK})
    assert not rules.noted and not rules.running()


def test_row_rules_overflow():
    # A slice that overflows stops following, and the others still see the break
    rules = RowRules()
    play_row(rules, start=True)
    rules.cycle(*BLANK, stopped=(0, 1, 2))
    play_row(rules, {100: BLANK})
    assert rules.noted
    assert [rows.row_cycles for rows in rules.slices] == [0, 0, 0, PAIRS_PER_ROW]

    # Once every slice has overflowed, a later row is not checked
    rules = RowRules()
    play_row(rules, start=True)
    rules.cycle(*BLANK, stopped=(0, 1, 2, 3))
    play_row(rules, {100: BLANK})
    assert not rules.noted


@pytest.mark.parametrize("bit,flag", [(11, "rows_broken"), (28, "short_blanking")])
def test_flag_in_header(bit, flag):
    image = images.flat_rows(1)
    for value in (False, True):
        lanes = encode_frame(image, Settings(group_size=2), 0x9, 5, Status(last_rows=2, **{flag: value}))
        for words in (lanes[0], lanes[3]):
            assert (words[4] >> bit) & 1 == value
            assert crc32(words[:5]) == words[5]
            decoded = decode_lane(words, 2)
            assert getattr(decoded, flag) == value
            assert decoded.last_rows == 2


def test_row_rules_start_needs_mark():
    with pytest.raises(ValueError):
        RowRules().cycle(True, False, True, start=True)


def rules_case():
    case = make_cases.Case("rules", CASE_GROUP_SIZE)
    case.init()
    case.idle(make_cases.VERTICAL_BLANKING)
    return case


def test_generated_row_rules():
    case = rules_case()
    late_mark = make_cases.row_breaks({(1, 511): make_cases.INNER_MARK})
    case.frame(images.flat_rows(2), controls=late_mark)
    case.idle(make_cases.VERTICAL_BLANKING)
    case.frame(images.flat_rows(1))
    case.idle(make_cases.VERTICAL_BLANKING)
    case.frame(images.flat_rows(1))
    case.idle(make_cases.VERTICAL_BLANKING)
    assert [(words[4] >> 11) & 1 for mark, words in case.lanes[2]] == [0, 1, 0]

    # Refuse rows that an enabled slice would not take as the image's
    missing_mark = make_cases.row_breaks({(1, 0): make_cases.NO_VALID})
    with pytest.raises(make_cases.CaseError, match="row rules"):
        case.frame(images.flat_rows(2), controls=missing_mark)


def test_generated_row_rules_overflow():
    # With every slice enabled a break after the overflow rests on its cycle
    case = rules_case()
    case.packet(make_cases.BUDGET, 32)
    case.idle(make_cases.VERTICAL_BLANKING)
    case.set_hold(3)
    late_break = make_cases.row_breaks({(3, 100): make_cases.NO_VALID})
    with pytest.raises(make_cases.CaseError, match="overflow cycle"):
        case.frame(images.noise_rows(4, seed=9), expect_overflow=True, controls=late_break)

    # A break in row 0 and a disabled slice both decide it
    for enables, breaks in ((0xF, {(0, 100): make_cases.NO_VALID}), (0xE, {(3, 100): make_cases.NO_VALID})):
        case = rules_case()
        case.packet(make_cases.BUDGET, 32)
        case.packet(make_cases.ENABLE, enables)
        case.idle(make_cases.VERTICAL_BLANKING)
        case.set_hold(3)
        case.frame(images.noise_rows(4, seed=9), expect_overflow=True, controls=make_cases.row_breaks(breaks))
        case.idle(make_cases.VERTICAL_BLANKING)
        case.set_hold(0)
        case.drain()
        case.frame(images.flat_rows(1))
        case.idle(make_cases.VERTICAL_BLANKING)
        assert (case.lanes[1][-1][1][4] >> 11) & 1 == 1


def test_generated_start_at_reset():
    case = rules_case()
    case.reset(make_cases.LINK_RESET)
    case.idle(1)
    with pytest.raises(make_cases.CaseError, match="first cycles of a reset"):
        case.frame(images.flat_rows(1))


# Vertical blanking

def blanking_short(low_cycles):
    counter = BlankingCounter()
    counter.cycle(True)
    for _ in range(low_cycles):
        counter.cycle(False)
    return counter.short()


def test_blanking_count():
    seen = {cycles: blanking_short(cycles) for cycles in (0, 1, 63, 64, 65, 70, 200)}
    assert seen == {0: True, 1: True, 63: True, 64: False, 65: False, 70: False, 200: False}
    assert not BlankingCounter().short()

    # Count idles of many cycles at once
    counter = BlankingCounter()
    counter.cycle(True)
    counter.cycle(False, cycles=63)
    assert counter.short()
    counter.cycle(False, cycles=5)
    assert not counter.short()
    counter.cycle(True, cycles=10)
    assert counter.short()


def test_blanking_pixel_reset():
    # A reset in the blanking sets the count to 64
    counter = BlankingCounter()
    counter.cycle(True)
    counter.cycle(False, cycles=10)
    counter.cycle(False, pixel_reset=True)
    assert not counter.short()
    counter.cycle(False, cycles=3)
    assert not counter.short()

    # pix_frame high clears the count also during the reset
    counter.cycle(True, pixel_reset=True)
    assert counter.short()
    counter.cycle(False, cycles=30)
    assert counter.short()

    # A low cycle of the reset sets it to 64 again
    counter.cycle(True, pixel_reset=True)
    counter.cycle(False, pixel_reset=True)
    assert not counter.short()


def blanking_case(blanking, idle=None, **first_frame):
    # Send a frame of one row and start the next after the blanking
    case = rules_case()
    case.frame(images.flat_rows(1), **first_frame)
    case.idle(blanking if idle is None else idle)
    case.frame(images.flat_rows(1), idle_before=blanking)
    case.idle(make_cases.VERTICAL_BLANKING)
    return case


def lane_marks(case, lane=0):
    return [(mark, (words[4] >> 28) & 1) for mark, words in case.lanes[lane]]


@pytest.mark.parametrize("blanking,marks", [
    (1, [("T", 0), ("F", 1)]),
    (63, [("T", 0), ("F", 1)]),
    (64, [("F", 0), ("F", 0)]),
    (70, [("F", 0), ("F", 0)]),
])
def test_generated_blanking(blanking, marks):
    case = blanking_case(blanking)
    for lane in range(4):
        assert lane_marks(case, lane) == marks


def test_generated_blanking_resets():
    # A pixel reset in a short blanking clears the flag, and a link reset keeps it
    for kind, flags in ((make_cases.PIXEL_RESET, 0x100), (make_cases.LINK_RESET, 0x200)):
        case = rules_case()
        case.frame(images.flat_rows(1))
        case.idle(10)
        case.reset(kind)
        case.idle(16)
        case.frame(images.flat_rows(1), idle_before=26)
        case.idle(make_cases.VERTICAL_BLANKING)
        words = case.lanes[3][-1][1]
        assert (words[4] & 0x300, (words[4] >> 28) & 1) == (flags, kind == make_cases.LINK_RESET)
        assert case.lanes[3][0][0] == "T"


def carried_note_case(enables, between=()):
    # Start a frame one cycle after a noise row, with the given slices enabled
    case = rules_case()
    case.packet(make_cases.BUDGET, 32)
    case.idle(make_cases.VERTICAL_BLANKING)
    case.frame(images.noise_rows(1, seed=10))
    case.packet(make_cases.ENABLE, enables)
    case.frame(images.flat_rows(1), idle_before=1)
    case.idle(make_cases.VERTICAL_BLANKING)
    for action in between:
        action(case)
    case.packet(make_cases.ENABLE, 0xF)
    case.idle(make_cases.VERTICAL_BLANKING)
    case.frame(images.flat_rows(1))
    case.idle(make_cases.VERTICAL_BLANKING)
    return case


@pytest.mark.parametrize("enables", [0xE, 0x0])
def test_generated_note_of_disabled_slice(enables):
    # A disabled slice reports the start in its next header, and its frame before is cut
    case = carried_note_case(enables)
    for lane in range(4):
        if (enables >> lane) & 1:
            assert lane_marks(case, lane) == [("T", 0), ("F", 1), ("F", 0)]
        else:
            assert lane_marks(case, lane) == [("T", 0), ("F", 1)]


@pytest.mark.parametrize("value,refused", [(0x54, True), (0x80000018, True), (0x0F, True), (0x21, True),
                                           (0x10, False), (0x18, False), (0x20, False)])
def test_generated_budget_across_32_bits(value, refused):
    # BUDGET takes 16 to 32 across all 32 bits and refuses any other value
    case = make_cases.Case("budget", CASE_GROUP_SIZE)
    case.init()
    case.packet(make_cases.BUDGET, value)
    assert case.status.config_refused == refused
    assert case.shadow[make_cases.BUDGET] == (make_cases.RESET_BUDGET if refused else value)


def test_generated_note_pixel_reset():
    # A pixel reset clears the note of a disabled slice
    def pixel_reset(case):
        case.reset(make_cases.PIXEL_RESET)
        case.idle(make_cases.RESET_LENGTH + make_cases.RESET_GUARD)

    case = carried_note_case(0xE, between=[pixel_reset])
    words = case.lanes[0][-1][1]
    assert ((words[4] >> 8) & 1, (words[4] >> 28) & 1) == (1, 0)
    assert case.lanes[0][0][0] == "T"


def test_generated_note_older_lane_frame():
    # The note cuts the last lane frame of a slice also when it was disabled in the frame before
    case = rules_case()
    case.frame(images.flat_rows(1))
    case.packet(make_cases.ENABLE, 0xE)
    case.idle(make_cases.VERTICAL_BLANKING)
    case.frame(images.flat_rows(1))
    case.packet(make_cases.ENABLE, 0xF)
    case.frame(images.flat_rows(1), idle_before=1)
    case.idle(make_cases.VERTICAL_BLANKING)
    assert lane_marks(case, 0) == [("T", 0), ("F", 1)]
    assert lane_marks(case, 1) == [("F", 0), ("T", 0), ("F", 1)]


def test_generated_blanking_not_the_row_end():
    # pix_frame falls inside the row, so the blanking counts from there
    falls = make_cases.row_breaks({}, frame_falls=(0, 400))
    case = blanking_case(142, idle=30, controls=falls)
    assert lane_marks(case) == [("F", 0), ("F", 0)]

    # A start that ends the row cuts the frame before without the flag
    falls = make_cases.row_breaks({}, frame_falls=(0, 300))
    case = blanking_case(100, controls=falls, last_row_cycles=400)
    assert lane_marks(case) == [("T", 0), ("F", 0)]


def test_generated_blanking_frame_through_reset():
    # pix_frame high until after every cycle that the pixel reset can reach
    case = rules_case()
    cut = {0: {500: [lambda: case.reset(make_cases.PIXEL_RESET)]}}
    case.frame(images.flat_rows(1), row_actions=make_cases.static_actions(cut))
    case.idle(10)
    case.frame(images.flat_rows(1), idle_before=10)
    case.idle(make_cases.VERTICAL_BLANKING)
    for lane in range(4):
        assert lane_marks(case, lane) == [("T", 0), ("F", 1)]


@pytest.mark.parametrize("first_high", [1, 2, 3])
def test_generated_blanking_frame_high_after_reset(first_high):
    # pix_frame high up to cycle 4 after rst_pix_n rises flags the start
    case = rules_case()
    case.frame(images.flat_rows(1))
    case.idle(make_cases.VERTICAL_BLANKING)
    make_cases.frame_high_after_reset(case, first_high)
    for lane in range(4):
        assert [(mark, (words[4] >> 8) & 1, (words[4] >> 28) & 1) for mark, words in case.lanes[lane]] == \
            [("T", 1, 0), ("F", 1, 1)]


def test_generated_blanking_unsure():
    # pix_frame high in one cycle after rst_pix_n rises, low in the next cycles
    # that the pixel reset may still reach
    for first_high in (1, 2, 3):
        case = rules_case()
        case.reset(make_cases.PIXEL_RESET)
        case.idle(make_cases.RESET_LENGTH + first_high - 1)
        case.idle(1, frame_high=True)
        case.idle(make_cases.RESET_GUARD - first_high)
        with pytest.raises(make_cases.CaseError, match="bit 28"):
            case.frame(images.flat_rows(1), idle_before=make_cases.RESET_GUARD - first_high)

    # A D lasts at least 60 cycles, but may end before 64
    for cycles in (0, 4):
        case = rules_case()
        case.frame(images.flat_rows(1))
        case.drain()
        case.idle(cycles)
        if cycles:
            case.frame(images.flat_rows(1), idle_before=1)
        else:
            with pytest.raises(make_cases.CaseError, match="bit 28"):
                case.frame(images.flat_rows(1), idle_before=1)


# Notes of a header that does not leave whole

def notes_case():
    # Both resets and a refused packet leave H4 bits 8, 9 and 10 pending
    case = make_cases.Case("notes", CASE_GROUP_SIZE)
    case.set_hold(0)
    case.reset(make_cases.BOTH_RESETS)
    case.idle(make_cases.VERTICAL_BLANKING)
    case.packet(make_cases.UNKNOWN_ADDRESS, 0)
    case.idle(make_cases.VERTICAL_BLANKING - 1)
    return case


def carried_notes(case, lane=0):
    return [words[4] & make_cases.NOTES for mark, words in case.lanes[lane]]


@pytest.mark.parametrize("pair,restored", [(1, True), (13, True), (40, False)])
def test_generated_notes_link_reset(pair, restored):
    # A link reset before H5 has left gives the notes to the next header
    case = notes_case()
    cut = {0: {pair: [lambda: case.reset(make_cases.LINK_RESET)]}}
    case.frame(images.flat_rows(1), row_actions=make_cases.static_actions(cut))
    case.idle(100)
    case.frame(images.flat_rows(1))
    case.idle(make_cases.VERTICAL_BLANKING)
    for lane in range(4):
        assert carried_notes(case, lane) == [0x700, 0x700 if restored else 0x200]


def test_generated_notes_link_reset_unsure():
    # A link reset just after H5 may find its notes gone or not
    case = notes_case()
    cut = {0: {20: [lambda: case.reset(make_cases.LINK_RESET)]}}
    with pytest.raises(make_cases.CaseError, match="may or may not"):
        case.frame(images.flat_rows(1), row_actions=make_cases.static_actions(cut))


def test_generated_notes_link_reset_per_header():
    # Two headers on their way: the reset gives back only the notes of the one that has not left
    case = notes_case()
    case.frame(images.flat_rows(1))
    case.packet(make_cases.UNKNOWN_ADDRESS, 0)
    cut = {0: {1: [lambda: case.reset(make_cases.LINK_RESET)]}}
    case.frame(images.flat_rows(1), idle_before=1, row_actions=make_cases.static_actions(cut))
    case.idle(100)
    case.frame(images.flat_rows(1))
    case.idle(make_cases.VERTICAL_BLANKING)
    assert carried_notes(case) == [0x700, 0x10000400, 0x10000600]


@pytest.mark.parametrize("distance,restored", [(2, True), (4, True), (5, True), (6, False)])
def test_generated_notes_start(distance, restored):
    # A start up to 5 cycles after a one-cycle frame cuts that frame's header before H5
    case = notes_case()
    case.frame(images.flat_rows(1), controls=make_cases.start_only, last_row_cycles=1)
    case.idle(distance - 1)
    case.frame(images.flat_rows(1), idle_before=distance - 1)
    case.idle(make_cases.VERTICAL_BLANKING)
    for lane in range(4):
        assert carried_notes(case, lane) == [0x700, 0x10000700 if restored else 0x10000000]


def overflow_case(hold_from):
    # Overflow a frame of two rows and meet the full buffer with the next header
    case = notes_case()
    case.packet(make_cases.BUDGET, 32)
    case.idle(make_cases.VERTICAL_BLANKING)
    hold = {0: {hold_from: [lambda: case.set_hold(3)]}}
    case.frame(images.noise_rows(2, seed=11), row_actions=make_cases.static_actions(hold), expect_overflow=True)
    case.idle(make_cases.VERTICAL_BLANKING)
    unhold = {0: {200: [lambda: case.set_hold(0)]}}
    case.frame(images.noise_rows(1, seed=12), row_actions=make_cases.static_actions(unhold), expect_overflow=True)
    case.idle(make_cases.IDLE_BEFORE_LAST)
    case.frame(images.flat_rows(1))
    case.idle(make_cases.VERTICAL_BLANKING)
    return case


def test_generated_notes_full_buffer():
    # The header after an overflow meets a full buffer and gives its notes to the next one
    case = overflow_case(make_cases.HOLD_FROM)
    for lane in range(4):
        assert carried_notes(case, lane) == [0x700, 0x80, 0x80]
        assert [mark for mark, words in case.lanes[lane]] == ["T", "T", "F"]

    # Words that the lane can send before the hold leave the overflow unsure
    with pytest.raises(make_cases.CaseError, match="may not overflow"):
        overflow_case(200)


# Corrupted input

def corrupted(words, index, bit):
    bad = list(words)
    bad[index] ^= 1 << bit
    return bad


@pytest.fixture(scope="module")
def natural_lane():
    image = IMAGES["natural"]
    return image, encode_frame(image, Settings(budget=24), 0xF, 1, Status())[2]


def test_decoder_accepts_clean_lane(natural_lane):
    image, words = natural_lane
    decode_lane(words, 4, original=image)


@pytest.mark.parametrize("index,bit", [(0, 0), (1, 16), (3, 31), (4, 8), (5, 0)])
def test_decoder_rejects_bad_header(natural_lane, index, bit):
    image, words = natural_lane
    with pytest.raises(DecodeError):
        decode_lane(corrupted(words, index, bit), 4, original=image)


@pytest.mark.parametrize("index,bit", [(6, 31), (6 + 40, 31), (6 + 191, 0), (6 + 192 + 100, 17)])
def test_decoder_rejects_bad_row_word(natural_lane, index, bit):
    image, words = natural_lane
    with pytest.raises(DecodeError):
        decode_lane(corrupted(words, index, bit), 4, original=image)


def test_decoder_rejects_wrong_length(natural_lane):
    image, words = natural_lane
    with pytest.raises(DecodeError):
        decode_lane(words[:-1], 4)
    with pytest.raises(DecodeError):
        decode_lane(words + [0], 4)


# Directed rows for the wrong rules

def alternating_pairs():
    return slice_pairs(images.alternating_rows(1)[0], 0)


def flat_then_noise_pairs():
    return slice_pairs(images.flat_then_noise_rows(1, seed=21)[0], 0)


@pytest.mark.parametrize("group_size", GROUP_SIZES)
def test_alternating_row_lands_on_budget(group_size):
    settings = Settings(group_size=group_size, budget=16, table=ZERO_TABLE)
    row = encode_row(alternating_pairs(), None, settings)
    assert row.overrun == 0
    decoded = decode_row(row.words, None, settings)
    assert decoded.reconstructed == row.reconstructed


@pytest.mark.parametrize("group_size", (4, 8))
def test_alternating_row_overruns_with_reserve_step_12(group_size):
    settings = Settings(group_size=group_size, budget=16, table=ZERO_TABLE,
                        wrong_rules=frozenset({RESERVE_STEP_12}))
    row = encode_row(alternating_pairs(), None, settings)
    print(f"reserve step 12, alternating row, Q=16 G={group_size}: overrun {row.overrun} bits")
    assert row.overrun > 0


@pytest.mark.parametrize("group_size", GROUP_SIZES)
def test_flat_then_noise_row_lands_on_budget(group_size):
    settings = Settings(group_size=group_size, budget=32)
    row = encode_row(flat_then_noise_pairs(), None, settings)
    assert row.overrun == 0
    decoded = decode_row(row.words, None, settings)
    assert decoded.reconstructed == row.reconstructed


@pytest.mark.parametrize("group_size", GROUP_SIZES)
def test_flat_then_noise_row_overruns_without_padding(group_size):
    settings = Settings(group_size=group_size, budget=32,
                        wrong_rules=frozenset({FULLNESS_WITHOUT_PADDING}))
    row = encode_row(flat_then_noise_pairs(), None, settings)
    print(f"fullness without padding, flat then noise row, Q=32 G={group_size}: overrun {row.overrun} bits")
    assert row.overrun > 0


# Link hold from a frame start

HOLD_CYCLES = 960
HOLD_ROWS = 5
ROW_BLANKING = 16
RATE_BUFFER_WORDS = 512
START_MARGIN = 8
DRAIN_PER_CYCLE = 125 / 120 / 2

HOLD_IMAGES = {
    "noise": images.noise_rows(HOLD_ROWS, seed=31),
    "alternating": images.alternating_rows(HOLD_ROWS),
}


def words_written(image, settings, slice_index, rows=HOLD_ROWS):
    # List the words that a slice has written by each clk_pix cycle of the frame
    # The header counts in the cycle of the frame start, and a group's bits in
    # the cycle of its last pair. The packer writes them a few cycles later,
    # which only shifts the writes against the hold by those cycles.
    pairs_per_group = settings.group_size // 2
    row_words = 8 * settings.budget
    row_period = PAIRS_PER_ROW + ROW_BLANKING
    commits = {0: HEADER_WORDS}
    for y, row in enumerate(encode_slice(image, settings, slice_index)):
        for g, bits in enumerate(row.committed):
            commits[y * row_period + (g + 1) * pairs_per_group - 1] = HEADER_WORDS + y * row_words + bits // 32

    # Carry the count through the cycles without a commit
    written = []
    for cycle in range(rows * row_period):
        written.append(commits.get(cycle, written[-1] if written else 0))
    return written


def hold_peak(image, settings, slice_index):
    # Run the rate buffer with the link held from the frame start, then draining
    level = 0.0
    peak = 0.0
    before = 0
    for cycle, total in enumerate(words_written(image, settings, slice_index)):
        level += total - before
        before = total
        peak = max(peak, level)
        if cycle >= HOLD_CYCLES:
            level = max(level - DRAIN_PER_CYCLE, 0.0)
    return peak


def frame_hold_peak(kind, group_size, budget, wrong_rules=frozenset()):
    settings = Settings(group_size=group_size, budget=budget, table=ZERO_TABLE, wrong_rules=wrong_rules)
    return max(hold_peak(HOLD_IMAGES[kind], settings, s) for s in range(4))


@pytest.mark.parametrize("group_size", GROUP_SIZES)
@pytest.mark.parametrize("budget", BUDGETS)
def test_hold_from_frame_start(budget, group_size):
    limit = RATE_BUFFER_WORDS - START_MARGIN
    for kind in HOLD_IMAGES:
        peak = frame_hold_peak(kind, group_size, budget)
        print(f"hold of {HOLD_CYCLES} cycles, {kind} rows, zero table, Q={budget} G={group_size}: "
              f"peak {peak:.1f} words of {limit}")
        assert peak <= limit


@pytest.mark.parametrize("group_size", GROUP_SIZES)
def test_hold_overflows_with_index_clamped(group_size):
    peak = frame_hold_peak("noise", group_size, 32, frozenset({INDEX_CLAMPED_TO_15}))
    print(f"index clamped to 15, hold of {HOLD_CYCLES} cycles, noise rows, zero table, Q=32 G={group_size}: "
          f"peak {peak:.1f} words")
    assert peak > RATE_BUFFER_WORDS - START_MARGIN


# A hold that starts anywhere once the lane has run dry
# The link drains every cycle up to the hold's start, so the lane has run
# dry in the rows before it. The rows after the first carry the sweep.
SWEEP_ROWS = 8
SWEEP_STEP = 11
SWEEP_IMAGES = {
    "noise": images.noise_rows(SWEEP_ROWS, seed=37),
    "alternating": images.alternating_rows(SWEEP_ROWS),
}


def swept_hold_peak(image, settings, slice_index):
    # Hold the link for 960 cycles from each start of the sweep
    written = words_written(image, settings, slice_index, SWEEP_ROWS)
    added = [written[0]] + [written[c] - written[c - 1] for c in range(1, len(written))]
    free = []
    level = 0.0
    for words in added:
        level = max(level + words - DRAIN_PER_CYCLE, 0.0)
        free.append(level)
    row_period = PAIRS_PER_ROW + ROW_BLANKING
    peak = 0.0
    for start in range(row_period, (SWEEP_ROWS - 3) * row_period, SWEEP_STEP):
        assert min(free[:start]) == 0.0
        level = free[start - 1]
        for cycle in range(start, len(added)):
            level += added[cycle]
            peak = max(peak, level)
            if cycle >= start + HOLD_CYCLES:
                level = max(level - DRAIN_PER_CYCLE, 0.0)
                if level == 0.0:
                    break
    return peak


@pytest.mark.parametrize("group_size", GROUP_SIZES)
def test_hold_anywhere_after_a_dry_lane(group_size):
    limit = RATE_BUFFER_WORDS - START_MARGIN
    for kind, image in SWEEP_IMAGES.items():
        settings = Settings(group_size=group_size, budget=32, table=ZERO_TABLE)
        peak = max(swept_hold_peak(image, settings, s) for s in range(4))
        print(f"hold of {HOLD_CYCLES} cycles from every {SWEEP_STEP}th cycle after a dry lane, {kind} rows, "
              f"zero table, Q=32 G={group_size}: peak {peak:.1f} words of {limit}")
        assert peak <= limit


def test_hold_anywhere_overflows_with_index_clamped():
    settings = Settings(group_size=2, budget=32, table=ZERO_TABLE, wrong_rules=frozenset({INDEX_CLAMPED_TO_15}))
    peak = max(swept_hold_peak(SWEEP_IMAGES["noise"], settings, s) for s in range(4))
    print(f"index clamped to 15, hold from every {SWEEP_STEP}th cycle after a dry lane, noise rows, zero table, "
          f"Q=32 G=2: peak {peak:.1f} words")
    assert peak > RATE_BUFFER_WORDS - START_MARGIN


# Case files

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
RUNS = ("workload", "virus", "budgets", "flatnoise", "resets", "resetsweep", "hold", "config", "bist", "memfault",
        "rows", "rowrules", "longidle")


def read_lane(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("# generated by model/make_cases.py")
    frames = []
    index = 1
    while index < len(lines):
        mark, count = lines[index].split(" ")
        assert mark in ("F", "T")
        count = int(count, 16)
        words = [int(word, 16) for word in lines[index + 1:index + 1 + count]]
        assert len(words) == count and all(len(word) == 8 for word in lines[index + 1:index + 1 + count])
        frames.append((mark, words))
        index += 1 + count
    return frames


def driven_frames(path):
    # Collect the rows of every frame start on the bus, accepted or not, as a
    # slice takes them: from its mark a row runs for 512 cycles whatever the
    # bus does, a mark inside it is ignored, and the next frame start ends it.
    # After a reset no mark starts a row. Each start also gets the cycles
    # with pix_frame low before it, at least 64 after a low cycle while
    # rst_pix_n is low, and the number of pixel resets before it.
    frames = []
    blankings = []
    pixel_resets = []
    frame_high = False
    following = False
    left = 0
    low = VERTICAL_BLANKING
    resets = 0
    reset_left = 0
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("# generated by model/make_cases.py")
    for line in lines[1:]:
        fields = line.split(" ")
        if fields[0] == "P":
            assert len(fields) == 3 and len(fields[2]) == 24
            flags = int(fields[1], 16)
            data = int(fields[2], 16)
            if flags == 7 and not frame_high:
                frames.append([])
                blankings.append(low)
                pixel_resets.append(resets)
                following = True
                left = 0
            if flags == 7 and following and left == 0:
                frames[-1].append([])
                left = PAIRS_PER_ROW
            if left:
                frames[-1][-1].append(data)
                left -= 1
            following = following and bool(flags & 4)
            frame_high = bool(flags & 4)
            low = 0 if frame_high else low + 1
            if reset_left and not frame_high:
                low = max(low, VERTICAL_BLANKING)
            reset_left = max(reset_left - 1, 0)
        elif fields[0] in ("I", "D", "E"):
            cycles = int(fields[1], 16) if fields[0] == "I" else PAIRS_PER_ROW
            if not cycles:
                continue
            high = fields[0] == "I" and bool(int(fields[2], 16) & 4)
            if left:
                run = min(cycles, left)
                frames[-1][-1].extend([0] * run)
                left -= run
            following = following and high
            frame_high = high
            low = 0 if frame_high else low + cycles
            if reset_left and not frame_high:
                low = max(low, VERTICAL_BLANKING)
            reset_left = max(reset_left - cycles, 0)
        elif fields[0] == "R":
            following = False
            if int(fields[1], 16) & 1:
                resets += 1
                reset_left = max(reset_left, int(fields[2], 16))
    return frames, blankings, pixel_resets


def matches(decoded, rows, slice_index, mark):
    # A cut lane frame matches a driven frame whose every row the next start ended
    whole = [row for row in rows if len(row) == 512]
    if not whole:
        return mark == "T"
    if len(whole) > len(decoded.rows):
        return False
    pairs_per_group = decoded.settings.group_size // 2
    for row, pairs in zip(decoded.rows, whole):
        for k, data in enumerate(pairs):
            h = half_step(row.steps[k // pairs_per_group])
            for lane in (0, 1):
                pixel = (data >> (24 * slice_index + 12 * lane)) & 0xFFF
                if abs(row.reconstructed[k][lane] - pixel) > h:
                    return False
    return True


@functools.lru_cache(maxsize=None)
def matched_lanes(run):
    # Match each lane frame to the driven frame that it codes
    folder = os.path.join(CASES, run)
    frames, blankings, pixel_resets = driven_frames(os.path.join(folder, "drive.txt"))
    lanes = []
    for slice_index in range(4):
        matched = []
        position = 0
        for number, (mark, words) in enumerate(read_lane(os.path.join(folder, f"lane{slice_index}.txt"))):
            decoded = decode_lane(words, CASE_GROUP_SIZE)
            assert decoded.slice_index == slice_index
            while position < len(frames) and not matches(decoded, frames[position], slice_index, mark):
                position += 1
            assert position < len(frames), f"lane {slice_index} frame {number} matches no driven frame"
            matched.append((mark, decoded, position))
            position += 1
        lanes.append(matched)
    return frames, blankings, pixel_resets, lanes


def mark_before(decoded, rows_before):
    # Give the mark of the lane frame before, or None where a reset or an
    # overflow decides it, or where the start ended a row of the frame before
    if decoded.short_blanking:
        return "T"
    if decoded.status_word & 0x380 or any(len(row) < PAIRS_PER_ROW for row in rows_before):
        return None
    return "F"


def lane_pairs(run):
    # List each lane frame with the next one on its lane
    frames, blankings, pixel_resets, lanes = matched_lanes(run)
    pairs = []
    for matched in lanes:
        for (mark, _, before), (_, decoded, position) in zip(matched, matched[1:]):
            pairs.append((before, position, blankings[position], mark, mark_before(decoded, frames[before])))
    return pairs


def short_starts(run, matched):
    # Give, for each lane frame, the short starts since the last whole lane
    # frame and the last pixel reset, and whether one since the lane frame
    # before it is surely accepted. The header of a cut lane frame may not
    # have left, and its notes then wait for the next one.
    frames, blankings, pixel_resets, lanes = matched_lanes(run)
    accepted = {position for others in lanes for _, _, position in others}
    previous = -1
    whole = -1
    for mark, decoded, position in matched:
        starts = [p for p in range(whole + 1, position + 1)
                  if blankings[p] < VERTICAL_BLANKING and pixel_resets[p] == pixel_resets[position]]
        yield decoded, position, starts, any(p in accepted and p > previous for p in starts)
        previous = position
        if mark == "F":
            whole = position


@pytest.mark.parametrize("run", RUNS)
def test_case_files(run):
    frames, blankings, pixel_resets, lanes = matched_lanes(run)
    notes = 0
    for matched in lanes:
        for mark, decoded, position in matched:
            whole = sum(1 for row in frames[position] if len(row) == 512)
            if mark == "F":
                assert whole == len(decoded.rows)
        for decoded, position, starts, sure in short_starts(run, matched):
            if sure:
                assert decoded.short_blanking, f"{run}: no H4 bit 28 after short starts {starts}"
            if decoded.short_blanking:
                assert starts, f"{run}: H4 bit 28 without a short start"
                notes += blankings[position] >= VERTICAL_BLANKING
    for before, position, blanking, mark, expected in lane_pairs(run):
        assert expected in (None, mark), f"{run}: frame before a blanking of {blanking} cycles is {mark}"
    print(f"{run}: {len(frames)} frames on the bus, every lane frame decodes and matches one, "
          f"{notes} headers carry H4 bit 28 of an earlier start")


SWEPT_BLANKINGS = range(1, 71)


def test_blanking_sweep():
    # Every blanking from 1 to 70 cycles, after flat and after noise rows, on every lane
    found = {}
    for before, position, blanking, mark, expected in lane_pairs("rowrules"):
        if before == position - 1 and expected is not None and blanking in SWEPT_BLANKINGS:
            found.setdefault(blanking, []).append(mark)
    for blanking in SWEPT_BLANKINGS:
        marks = found.get(blanking, [])
        assert len(marks) >= 8, f"blanking of {blanking} cycles follows {len(marks)} lane frames"
        assert set(marks) == {"T" if blanking < VERTICAL_BLANKING else "F"}
    print(f"rowrules: {sum(len(marks) for marks in found.values())} lane frames before a swept blanking")


# Long idles

def frame_gaps(lines):
    # List the idles between frames: their cycles, link_hold patterns and resets
    gaps = []
    cycle = 0
    frame_high = False
    ended = None
    hold = 0
    holds = set()
    resets = []
    for line in lines:
        fields = line.split(" ")
        if fields[0] == "H":
            hold = int(fields[1], 16)
            continue
        if fields[0] == "R":
            resets.append(int(fields[1], 16))
            continue
        if fields[0] == "D":
            ended = None
            continue
        if fields[0] == "P":
            cycles, high = 1, bool(int(fields[1], 16) & 4)
        elif fields[0] == "I":
            cycles, high = int(fields[1], 16), bool(int(fields[2], 16) & 4)
        else:
            continue
        if high and not frame_high and ended is not None:
            gaps.append((cycle - ended, holds, resets))
        if frame_high and not high:
            ended = cycle
            holds = set()
            resets = []
        if not high and cycles:
            holds.add(hold)
        cycle += cycles
        frame_high = high
    return gaps


def long_idle_faults(lines):
    gaps = frame_gaps(lines)
    faults = []
    if len(gaps) < 4:
        faults.append(f"{len(gaps)} idles between frames")
    for index, (cycles, holds, resets) in enumerate(gaps):
        if cycles * make_cases.PIX_PERIOD_NS < 10000:
            faults.append(f"idle {index} lasts {cycles} cycles")
    if not any({0, 3} <= holds for cycles, holds, resets in gaps):
        faults.append("no idle holds link_hold both low and high")
    resets = sorted(kind for cycles, holds, kinds in gaps for kind in kinds)
    if resets != [make_cases.PIXEL_RESET, make_cases.LINK_RESET]:
        faults.append(f"resets {resets} in the idles")
    return faults


def drive_lines(run):
    with open(os.path.join(CASES, run, "drive.txt")) as handle:
        return handle.read().splitlines()[1:]


def test_long_idles():
    lines = drive_lines("longidle")
    for cycles, holds, resets in frame_gaps(lines):
        print(f"longidle: idle of {cycles} cycles, link_hold patterns {sorted(holds)}, resets {resets}")
    assert long_idle_faults(lines) == []


def test_long_idle_faults_found():
    lines = drive_lines("longidle")
    short = [line.replace("I 2bc 0", "I 100 0") for line in lines]
    assert any("lasts" in fault for fault in long_idle_faults(short))
    unheld = [line for line in lines if line != "H 3"]
    assert "no idle holds link_hold both low and high" in long_idle_faults(unheld)
    no_reset = [line for line in lines if line != "R 2 8"]
    assert any(fault.startswith("resets") for fault in long_idle_faults(no_reset))
    assert long_idle_faults(drive_lines("workload")) != []


def test_long_idle_too_short():
    case = make_cases.Case("short", CASE_GROUP_SIZE)
    case.init()
    case.idle(make_cases.VERTICAL_BLANKING)
    case.frame(images.flat_rows(1))
    case.idle(make_cases.LONG_IDLE_CYCLES - 1)
    with pytest.raises(make_cases.CaseError, match="shorter than"):
        case.frame(images.flat_rows(1), idle_before=make_cases.LONG_IDLE_CYCLES)
