"""Checks of the FCE reference model against worked examples and the directed cases."""

import filecmp
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, os.path.join(ROOT, "model"))

import fce_model as fce
import make_cases


def blank_tables():
    return [[0] * fce.TABLE_ENTRIES for _ in range(fce.LANES)]


def slots(*pairs):
    return fce.table_entry(*(fce.table_slot(chain, pad) for chain, pad in pairs))


def clean_lanes(words):
    return [list(words) for _ in range(fce.LANES)]


# Keys

def test_key_decrement():
    assert fce.key_decrement(fce.make_key(7, 0)) == fce.make_key(6, 16383)
    assert fce.key_decrement(fce.make_key(0, 0)) == fce.KEY_MASK


def test_serial_compare_across_wrap():
    assert fce.key_older(fce.make_key(65535, 5), fce.make_key(0, 0))
    assert not fce.key_older(fce.make_key(0, 0), fce.make_key(65535, 5))
    assert fce.key_older(fce.make_key(0xFFFF, 0x3FFF), fce.make_key(0, 0))
    assert fce.key_older(fce.make_key(3, 9), fce.make_key(4, 0))
    assert not fce.key_older(fce.make_key(4, 0), fce.make_key(4, 0))


# Records

def test_record_fields():
    record = fce.Record(pattern=0x1234, cycle=0x2ABC, chain=0x2A, cell=0x1555, hits=0x55, lanes=0xA, split=True)
    assert record.encode() == 0x1234_AAF2_A555_6AD4
    assert fce.decode_record(0x1234_AAF2_A555_6AD4) == record


def test_record_text():
    text = fce.format_record(0x0000_0009_5000_811C)
    assert text == "pattern 0 cycle 2 chain 21 cell 2 hits 2 lanes 0011 split 1 lost 0"
    assert fce.format_record(1).endswith("reserved 1")


# Expander

def test_range_lookup():
    ranges = [
        fce.range_word(1, 1, 1),
        fce.range_word(1, 4, 4),
        fce.range_word(1, 2, 3),
        0, 0,
        fce.range_word(0, 7, 2),
        fce.range_word(1, 3, 5),
        fce.range_word(1, 6, 0xFFFF),
    ]
    modes = [fce.mode_for_pattern(pattern, ranges) for pattern in range(7)]
    assert modes == [0, 1, 1, 2, 2, 3, 3]
    assert fce.mode_for_pattern(0xFFFF, ranges) == 6


def test_pad_offset():
    table = [0] * fce.TABLE_ENTRIES
    table[0] = slots((1, 3), (2, 4), (3, 5))
    table[1] = slots((4, 5))
    bank = [fce.BankWord(marker=True, lost=False, pattern=0), fce.BankWord(marker=False, lost=False, cycle=4, mask=0x03)]
    groups = fce.expand(0, bank, table, [0] * fce.RANGES)
    assert len(groups) == 1
    assert groups[0].slots == [(1, 1), (2, 0)]


# Merge and window

def test_equal_keys_give_one_record():
    tables = blank_tables()
    tables[0][2] = slots((10, 3))
    tables[2][5] = slots((10, 3))
    lanes = clean_lanes([0x100, 0, 0, 0])
    lanes[0][3] = 0x04
    lanes[2][3] = 0x20
    result = fce.run(lanes, tables, [0] * fce.RANGES)
    assert [fce.decode_record(value) for value in result.records] == [
        fce.Record(pattern=0, cycle=3, chain=10, cell=0, hits=2, lanes=0b0101)
    ]


def test_split_flag_in_both_windows():
    tables = blank_tables()
    tables[0][0] = slots((0, 0), (1, 0), (2, 0))
    tables[0][1] = slots((3, 0), (4, 0), (0, 0))
    lanes = clean_lanes([0x100, 0, 0])
    lanes[0][1] = 0x03
    lanes[0][2] = 0x01
    result = fce.run(lanes, tables, [0] * fce.RANGES, dedup_entries=4)
    records = [fce.decode_record(value) for value in result.records]
    assert result.splits == 1
    assert [(record.cycle, record.chain, record.split) for record in records] == [
        (1, 0, True), (1, 1, True), (1, 2, True),
        (1, 3, True), (1, 4, True), (1, 0, True),
        (2, 0, False), (2, 1, False), (2, 2, False),
    ]


def test_hits_saturate_at_a_saturated_cycle():
    tables = blank_tables()
    for channel in range(fce.CHANNELS):
        tables[0][channel] = slots((1, 0), (1, 0), (1, 0))
    words = [0x100] + [0] * 16382 + [0xFF] * 6 + [0x100, 0]
    lanes = clean_lanes([0] * len(words))
    lanes[0] = words
    for lane in lanes[1:]:
        lane[0] = 0x100
        lane[-2] = 0x100
    result = fce.run(lanes, tables, [0] * fce.RANGES)
    assert result.cycle_overflow == 0xF
    assert [fce.format_record(value) for value in result.records] == [
        "pattern 0 cycle 16383 chain 1 cell 16383 hits 127 lanes 0001 split 0 lost 0"
    ]


def test_words_before_first_start_are_discarded():
    tables = blank_tables()
    tables[0][0] = slots((2, 0))
    lanes = clean_lanes([0x01, 0x01, 0x100, 0x01, 0x100, 0])
    result = fce.run(lanes, tables, [0] * fce.RANGES)
    assert result.fails == [1, 1, 1, 1]
    assert [fce.format_record(value) for value in result.records] == [
        "pattern 0 cycle 1 chain 2 cell 1 hits 1 lanes 0001 split 0 lost 0"
    ]


def test_stopped_lane_holds_records():
    tables = blank_tables()
    tables[0][0] = slots((5, 0))
    lanes = clean_lanes([0x100, 0, 0, 0])
    lanes[0][3] = 0x01
    lanes[1] = lanes[1][:3]
    stopped = fce.run(lanes, tables, [0] * fce.RANGES)
    assert stopped.records == [] and stopped.held_groups == 1
    released = fce.run(lanes, tables, [0] * fce.RANGES, lane_enable=0xD)
    assert [fce.format_record(value) for value in released.records] == [
        "pattern 0 cycle 3 chain 5 cell 3 hits 1 lanes 0001 split 0 lost 0"
    ]


def test_bank_overflow_option():
    tables = blank_tables()
    tables[0][0] = slots((5, 0))
    lanes = clean_lanes([0x100, 0, 0, 0])
    lanes[0][1:4] = [0x01, 0x01, 0x01]
    dropped = [frozenset({2}), frozenset(), frozenset(), frozenset()]
    result = fce.run(lanes, tables, [0] * fce.RANGES, dropped=dropped)
    assert [fce.decode_record(value).lost for value in result.records] == [False, True]
    assert result.lost == [1, 0, 0, 0]
    assert result.fails == [2, 0, 0, 0]


# Registers

def test_identity_of_each_revision():
    assert fce.identity(1) == 0x4643_4501
    assert fce.identity(2) == 0x4643_4502
    assert fce.identity() == 0x4643_4502
    with pytest.raises(ValueError):
        fce.identity(3)


def test_register_maps_differ_only_in_stalls():
    first = fce.register_map(1)
    second = fce.register_map(2)
    assert 0x038 not in first
    assert second[0x038] == "STALLS"
    assert {address: name for address, name in second.items() if address != 0x038} == first
    assert 0x03C not in second
    assert len(first) == 22 and first[0x034] == "SPLITS" and first[0x05C] == "RANGE7"


# Stall count

def test_no_stall():
    cycles = [(0, 0), (0, 1), (1, 1), (1, 1), (0, 0)]
    assert fce.count_stalls(cycles) == 0


def test_one_cycle_stall():
    cycles = [(1, 1), (1, 0), (1, 1), (0, 0), (0, 1)]
    assert fce.count_stalls(cycles) == 1


def test_long_stall():
    cycles = [(1, 0)] * 1000 + [(1, 1)] + [(0, 0)] * 5 + [(1, 0)] * 24
    assert fce.count_stalls(cycles) == 1024


def test_answer_lags_one_cycle():
    counter = fce.StallCounter()
    answers = [counter.step(1, 0) for _ in range(3)]
    assert answers == [0, 1, 2]
    assert counter.count == 3
    assert counter.step(0, 0) == 3
    assert counter.step(0, 0) == 3


def test_clear_meets_increment():
    counter = fce.StallCounter()
    for _ in range(5):
        counter.step(1, 0)
    counter.step(1, 0, clear=True)
    assert counter.count == 0
    counter.step(1, 0)
    assert counter.count == 1
    assert counter.answer == 0


def test_saturation_from_preset():
    counter = fce.StallCounter(count=0xFFFF_FFFD)
    counts = []
    for _ in range(5):
        counter.step(1, 0)
        counts.append(counter.count)
    assert counts == [0xFFFF_FFFE, 0xFFFF_FFFF, 0xFFFF_FFFF, 0xFFFF_FFFF, 0xFFFF_FFFF]
    counter.step(1, 0, clear=True)
    assert counter.count == 0


def test_stall_count_reset():
    counter = fce.StallCounter()
    for _ in range(7):
        counter.step(1, 0)
    counter.reset()
    assert (counter.count, counter.answer) == (0, 0)
    assert counter.step(1, 0) == 0
    assert counter.step(1, 0) == 1


# Directed cases

CASE_NAMES = sorted(make_cases.CASES)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_matches_model(name):
    folder = os.path.join(CASES, name)
    result = fce.run_case(folder)
    expected = fce.read_hex(os.path.join(folder, "expected.hex"))
    counts = fce.read_hex(os.path.join(folder, "counts.hex"))
    counters = fce.read_hex(os.path.join(folder, "counters.hex"))
    assert [f"{value:016x}" for value in result.records] == [f"{value:016x}" for value in expected]
    assert counts[fce.LANES] == len(expected)
    assert counters == result.fails + [result.splits]


def test_command_line():
    folder = os.path.join(CASES, "equal_keys")
    output = subprocess.run(
        [sys.executable, os.path.join(ROOT, "model", "fce_model.py"), folder],
        check=True, capture_output=True, text=True,
    ).stdout.split()
    assert [int(value, 16) for value in output] == fce.read_hex(os.path.join(folder, "expected.hex"))


def test_cases_up_to_date(tmp_path):
    make_cases.main(["--out", str(tmp_path)])
    stored_cases = [name for name in os.listdir(CASES) if os.path.exists(os.path.join(CASES, name, "expected.hex"))]
    assert sorted(os.listdir(tmp_path)) == sorted(stored_cases)
    for name in os.listdir(tmp_path):
        fresh = os.path.join(tmp_path, name)
        stored = os.path.join(CASES, name)
        files = sorted(os.listdir(fresh))
        assert files == sorted(os.listdir(stored)), name
        match, mismatch, errors = filecmp.cmpfiles(fresh, stored, files, shallow=False)
        assert mismatch == [] and errors == [], f"{name}: {mismatch + errors} differ, run model/make_cases.py"
