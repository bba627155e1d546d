#!/usr/bin/env python3
"""Transaction-level reference model of the FCE, from lane words to records."""

import argparse
import os
import sys
from dataclasses import dataclass, field

LANES = 4
CHANNELS = 8
SLOTS = 3
TABLE_ENTRIES = 64
RANGES = 8

PATTERN_MASK = 0xFFFF
CYCLE_BITS = 14
CYCLE_MAX = (1 << CYCLE_BITS) - 1
KEY_BITS = 30
KEY_MASK = (1 << KEY_BITS) - 1
HITS_MAX = 127


# Keys

def make_key(pattern, cycle):
    return ((pattern & PATTERN_MASK) << CYCLE_BITS) | (cycle & CYCLE_MAX)


def key_pattern(key):
    return key >> CYCLE_BITS


def key_cycle(key):
    return key & CYCLE_MAX


def key_older(a, b):
    return ((a - b) & KEY_MASK) >> (KEY_BITS - 1) == 1


def key_decrement(key):
    return (key - 1) & KEY_MASK


def format_key(key):
    return f"({key_pattern(key)}, {key_cycle(key)})"


# Records

@dataclass
class Record:
    pattern: int
    cycle: int
    chain: int
    cell: int
    hits: int
    lanes: int
    split: bool = False
    lost: bool = False
    reserved: int = 0

    def encode(self):
        return (
            (self.pattern & 0xFFFF) << 48
            | (self.cycle & 0x3FFF) << 34
            | (self.chain & 0x3F) << 28
            | (self.cell & 0x3FFF) << 14
            | (self.hits & 0x7F) << 7
            | (self.lanes & 0xF) << 3
            | int(self.split) << 2
            | int(self.lost) << 1
            | (self.reserved & 1)
        )


def decode_record(value):
    if not 0 <= value < 1 << 64:
        raise ValueError(f"record {value:#x} is not a 64-bit value")
    return Record(
        pattern=value >> 48 & 0xFFFF,
        cycle=value >> 34 & 0x3FFF,
        chain=value >> 28 & 0x3F,
        cell=value >> 14 & 0x3FFF,
        hits=value >> 7 & 0x7F,
        lanes=value >> 3 & 0xF,
        split=bool(value >> 2 & 1),
        lost=bool(value >> 1 & 1),
        reserved=value & 1,
    )


def format_record(value):
    record = decode_record(value)
    text = (
        f"pattern {record.pattern} cycle {record.cycle} chain {record.chain} cell {record.cell}"
        f" hits {record.hits} lanes {record.lanes:04b} split {int(record.split)} lost {int(record.lost)}"
    )
    if record.reserved:
        text += " reserved 1"
    return text


# Tables and ranges

def table_slot(chain, pad_offset):
    return 1 << 20 | (chain & 0x3F) << 14 | (pad_offset & 0x3FFF)


def table_entry(*slots):
    value = 0
    for index, slot in enumerate(slots):
        if slot is not None:
            value |= slot << (21 * index)
    return value


def entry_slots(entry):
    slots = []
    for index in range(SLOTS):
        slot = entry >> (21 * index) & 0x1FFFFF
        if slot >> 20 & 1:
            slots.append((slot >> 14 & 0x3F, slot & 0x3FFF))
    return slots


def range_word(enable, mode, first_pattern):
    return int(bool(enable)) << 19 | (mode & 7) << 16 | (first_pattern & 0xFFFF)


def mode_for_pattern(pattern, ranges):
    mode = 0
    for value in ranges:
        if value >> 19 & 1 and (value & 0xFFFF) <= pattern:
            mode = value >> 16 & 7
    return mode


# Fail extractor

@dataclass
class BankWord:
    marker: bool
    lost: bool
    pattern: int = 0
    cycle: int = 0
    mask: int = 0


@dataclass
class LaneTrace:
    bank: list
    last_key: int
    fails: int
    lost: int
    cycle_overflow: bool


def extract(words, enabled=True, dropped=frozenset()):
    """Count one lane's words and build its fail bank contents.

    dropped holds indices of words whose bank writes found the bank full. The word's fail word is
    dropped and counted, and its marker, if one is due, stays due for the next word that is stored.
    """
    pattern = PATTERN_MASK
    cycle = CYCLE_MAX
    marker_due = False
    lost_due = False
    cycle_overflow = False
    bank = []
    fails = 0
    lost = 0
    started = False

    for index, word in enumerate(words):
        start = word >> 8 & 1
        mask = word & 0xFF
        # Words ahead of the first start belong to no pattern
        if not start and not started:
            continue
        started = True
        if start:
            pattern = (pattern + 1) & PATTERN_MASK
            cycle = 0
            marker_due = True
        elif cycle == CYCLE_MAX:
            cycle_overflow = True
        else:
            cycle += 1

        if not enabled:
            continue

        if index in dropped:
            if mask:
                lost += 1
                lost_due = True
            continue

        if marker_due:
            bank.append(BankWord(marker=True, lost=lost_due, pattern=pattern))
            marker_due = False
            lost_due = False
        if mask:
            bank.append(BankWord(marker=False, lost=lost_due, cycle=cycle, mask=mask))
            lost_due = False
            fails += 1

    return LaneTrace(bank, make_key(pattern, cycle), fails, lost, cycle_overflow)


# Compactor expander

@dataclass
class Group:
    key: int
    lane: int
    channel: int
    lost: bool
    slots: list


def expand(lane, bank, table, ranges):
    # The expander's pattern and mode before the first marker are taken as the reset pattern and mode 0.
    pattern = PATTERN_MASK
    mode = 0
    marker_lost = False
    groups = []

    for word in bank:
        if word.marker:
            pattern = word.pattern
            mode = mode_for_pattern(pattern, ranges)
            marker_lost |= word.lost
            continue

        # A loss that a marker carries passes to the lane's next fail word
        word_lost = word.lost or marker_lost
        marker_lost = False

        key = make_key(pattern, word.cycle)
        for channel in range(CHANNELS):
            if not word.mask >> channel & 1:
                continue
            entry = table[mode * CHANNELS + channel]
            slots = [
                (chain, word.cycle - pad_offset)
                for chain, pad_offset in entry_slots(entry)
                if pad_offset <= word.cycle
            ]
            if slots:
                groups.append(Group(key, lane, channel, word_lost, slots))

    return groups


# Ordered merge

def merge(lane_groups, last_keys, lane_enable):
    active = [lane for lane in range(LANES) if lane_enable >> lane & 1]
    heads = [0] * LANES
    order = []

    def head_key(lane):
        return lane_groups[lane][heads[lane]].key

    def has_head(lane):
        return heads[lane] < len(lane_groups[lane])

    while True:
        candidates = [lane for lane in active if has_head(lane)]
        if not candidates:
            break

        picked = candidates[0]
        for lane in candidates[1:]:
            if key_older(head_key(lane), head_key(picked)):
                picked = lane
        key = head_key(picked)

        blocked = False
        for lane in active:
            if lane == picked:
                continue
            if has_head(lane):
                other = head_key(lane)
                if not (key_older(key, other) or (other == key and lane > picked)):
                    raise ValueError(f"lane keys {format_key(key)} and {format_key(other)} are more than half the key space apart")
            elif key_older(last_keys[lane], key):
                blocked = True
        if blocked:
            break

        order.append(lane_groups[picked][heads[picked]])
        heads[picked] += 1

    held = [group for lane in active for group in lane_groups[lane][heads[lane]:]]

    closed_key = None
    for lane in active:
        reach = key_decrement(head_key(lane)) if has_head(lane) else last_keys[lane]
        if closed_key is None or key_older(reach, closed_key):
            closed_key = reach

    return order, held, closed_key


# Dedup window

@dataclass
class Entry:
    chain: int
    cell: int
    hits: int
    lanes: int
    lost: bool


@dataclass
class Window:
    key: int
    split: bool
    entries: dict = field(default_factory=dict)

    def records(self):
        return [
            Record(key_pattern(self.key), key_cycle(self.key), entry.chain, entry.cell,
                   entry.hits, entry.lanes, self.split, entry.lost)
            for entry in self.entries.values()
        ]


def dedup(groups, dedup_entries, closed_key):
    records = []
    splits = 0
    window = None

    for group in groups:
        if window is not None and group.key != window.key:
            if not key_older(window.key, group.key):
                raise ValueError(f"group key {format_key(group.key)} is not newer than the window's")
            records += window.records()
            window = None
        if window is None:
            window = Window(group.key, split=False)

        new = []
        for candidate in group.slots:
            if candidate not in window.entries and candidate not in new:
                new.append(candidate)
        if len(window.entries) + len(new) > dedup_entries:
            splits += 1
            window.split = True
            records += window.records()
            window = Window(group.key, split=True)

        for chain, cell in group.slots:
            entry = window.entries.get((chain, cell))
            if entry is None:
                window.entries[(chain, cell)] = Entry(chain, cell, 1, 1 << group.lane, group.lost)
            else:
                entry.hits = min(HITS_MAX, entry.hits + 1)
                entry.lanes |= 1 << group.lane
                entry.lost |= group.lost

    held = []
    if window is not None:
        if closed_key is None or not key_older(closed_key, window.key):
            records += window.records()
        else:
            held = window.records()

    return records, held, splits


# Whole engine

@dataclass
class Result:
    records: list
    held: list
    held_groups: int
    splits: int
    fails: list
    lost: list
    cycle_overflow: int
    last_keys: list


def leadin_words(patterns):
    return [0x100, 0x000] * patterns


def run(lane_words, tables, ranges, lane_enable=0xF, dedup_entries=16, leadin=0, dropped=None):
    if dedup_entries < SLOTS:
        raise ValueError(f"DEDUP_ENTRIES {dedup_entries} is below one group")
    dropped = dropped or [frozenset()] * LANES
    prefix = leadin_words(leadin)
    count = len(prefix)

    traces = []
    for lane in range(LANES):
        lane_dropped = frozenset(index + count for index in dropped[lane])
        traces.append(extract(prefix + list(lane_words[lane]), bool(lane_enable >> lane & 1), lane_dropped))

    lane_groups = [expand(lane, traces[lane].bank, tables[lane], ranges) for lane in range(LANES)]
    last_keys = [trace.last_key for trace in traces]
    order, held_groups, closed_key = merge(lane_groups, last_keys, lane_enable)
    records, held, splits = dedup(order, dedup_entries, closed_key)

    return Result(
        records=[record.encode() for record in records],
        held=[record.encode() for record in held],
        held_groups=len(held_groups),
        splits=splits,
        fails=[trace.fails for trace in traces],
        lost=[trace.lost for trace in traces],
        cycle_overflow=sum(int(trace.cycle_overflow) << lane for lane, trace in enumerate(traces)),
        last_keys=last_keys,
    )


# Registers

IDENTITY = {1: 0x4643_4501, 2: 0x4643_4502}
REVISION = 2
COUNT_MAX = 0xFFFF_FFFF


def check_revision(revision):
    if revision not in IDENTITY:
        raise ValueError(f"revision {revision} is not one of {sorted(IDENTITY)}")


def identity(revision=REVISION):
    check_revision(revision)
    return IDENTITY[revision]


def register_map(revision=REVISION):
    check_revision(revision)
    names = {0x000: "ID", 0x004: "CTRL", 0x008: "STATUS", 0x00C: "ERROR"}
    for lane in range(LANES):
        names[0x010 + 4 * lane] = f"LOST{lane}"
        names[0x020 + 4 * lane] = f"FAILS{lane}"
    names[0x030] = "RECORDS"
    names[0x034] = "SPLITS"
    if revision >= 2:
        names[0x038] = "STALLS"
    for index in range(RANGES):
        names[0x040 + 4 * index] = f"RANGE{index}"
    return names


# Stall count

@dataclass
class StallCounter:
    count: int = 0
    answer: int = 0

    def step(self, rec_valid, rec_ready, clear=False):
        """Advance one core_clk edge and return the answer, which is what a read then returns.

        clear is the counter clear pulse, high in the cycle after CTRL.clear is written.
        """
        self.answer = self.count
        if clear:
            self.count = 0
        elif rec_valid and not rec_ready and self.count != COUNT_MAX:
            self.count += 1
        return self.answer

    def reset(self):
        self.count = 0
        self.answer = 0


def count_stalls(cycles, count=0):
    """STALLS after a list of (rec_valid, rec_ready) or (rec_valid, rec_ready, clear) cycles."""
    counter = StallCounter(count)
    for cycle in cycles:
        counter.step(*cycle)
    return counter.count


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//", 1)[0]
            for token in line.split():
                if token.startswith("@"):
                    raise ValueError(f"{path}: address tokens are not used in case files")
                values.append(int(token.replace("_", ""), 16))
    return values


def load_case(case_dir):
    config = read_hex(os.path.join(case_dir, "config.hex"))
    counts = read_hex(os.path.join(case_dir, "counts.hex"))
    table_words = read_hex(os.path.join(case_dir, "tables.hex"))
    ranges = read_hex(os.path.join(case_dir, "ranges.hex"))
    if len(config) != 3 or len(counts) != LANES + 1:
        raise ValueError(f"{case_dir}: config.hex needs 3 values and counts.hex {LANES + 1}")
    if len(table_words) != LANES * TABLE_ENTRIES or len(ranges) != RANGES:
        raise ValueError(f"{case_dir}: tables.hex needs {LANES * TABLE_ENTRIES} entries and ranges.hex {RANGES}")

    lane_words = []
    for lane in range(LANES):
        words = read_hex(os.path.join(case_dir, f"lane{lane}.hex"))
        if len(words) != counts[lane]:
            raise ValueError(f"{case_dir}: lane{lane}.hex has {len(words)} words, counts.hex says {counts[lane]}")
        lane_words.append(words)

    return {
        "lane_words": lane_words,
        "tables": [table_words[lane * TABLE_ENTRIES:(lane + 1) * TABLE_ENTRIES] for lane in range(LANES)],
        "ranges": ranges,
        "lane_enable": config[0],
        "dedup_entries": config[1],
        "leadin": config[2],
    }


def run_case(case_dir, dedup_entries=None):
    case = load_case(case_dir)
    if dedup_entries is not None:
        case["dedup_entries"] = dedup_entries
    return run(**case)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the FCE records expected for a case folder.")
    parser.add_argument("case_dir")
    parser.add_argument("--entries", type=int, help="DEDUP_ENTRIES instead of the case's own value")
    parser.add_argument("--text", action="store_true", help="add the decoded fields to each line")
    args = parser.parse_args(argv)

    result = run_case(args.case_dir, args.entries)
    for value in result.records:
        print(f"{value:016x}  {format_record(value)}" if args.text else f"{value:016x}")

    # Records behind an enabled lane that stopped short stay in the engine, so a testbench would wait for them.
    if result.held or result.held_groups:
        stops = ", ".join(f"lane {lane} at {format_key(key)}" for lane, key in enumerate(result.last_keys))
        print(f"note: {len(result.held)} records and {result.held_groups} groups are held ({stops})", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
