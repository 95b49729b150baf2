#!/usr/bin/env python3
"""Sustained workload cases on random tables of the workload's shape, for the spread of its walk rate."""

import argparse
import random
from collections import Counter
from pathlib import Path

import generate as cases
from generate import dm, tc

STATES = 64
BYTE_RANGES = 5
SCAN_BYTES = 32
PATTERN_TRIALS = 400
# Tables drawn record by record: byte classes, deltas per record
RECORD_CLASSES = (2, 8)
RECORD_DELTAS = 4


# Random tables

def byte_ranges(rng, count):
    cuts = sorted(rng.sample(range(1, 256), count - 1))
    return list(zip([0] + cuts, [cut - 1 for cut in cuts] + [255]))


def random_pattern(rng, ranges):
    text = ""
    for _ in range(rng.randint(3, 8)):
        low, high = rng.choice(ranges)
        text += "[\\x%02x-\\x%02x]" % (low, high) + rng.choice([""] * 8 + ["+", "*"])
    return text


def random_table(rng):
    """Patterns over a few byte ranges, added one at a time while the table keeps one
    record a state and at most STATES states, until it has exactly STATES."""
    while True:
        ranges = byte_ranges(rng, BYTE_RANGES)
        patterns = []
        for _ in range(PATTERN_TRIALS):
            trial = patterns + [(random_pattern(rng, ranges), rng.randint(1, dm.ACCEPT_MASK))]
            try:
                table = tc.compile_patterns(trial, continuations=False)
            except tc.CompileError:
                continue
            if len(table.rows) == STATES:
                banks = Counter(state >> 8 for state in table.rows)
                assert sorted(banks.values()) == [STATES // dm.BANKS] * dm.BANKS
                return table
            if len(table.rows) < STATES:
                patterns = trial


def random_record_table(rng):
    """A table drawn record by record, not compiled from patterns: STATES states, as many in
    each bank, each one record of up to RECORD_DELTAS deltas to random states of the table,
    a random accept ID on a quarter of them, and bytes put in random classes. Its walks
    follow the hardware's semantics alone, so it has no patterns."""
    class_count = rng.randint(*RECORD_CLASSES)
    classes = list(range(class_count)) + [rng.randrange(class_count) for _ in range(256 - class_count)]
    rng.shuffle(classes)
    states = [tc.state_number(position) for position in range(1, STATES + 1)]
    rows, accepts, deltas, records = {}, {}, {}, {tc.DEAD_STATE: dm.Record()}
    for state in states:
        changed = sorted(rng.sample(range(class_count), rng.randint(0, min(RECORD_DELTAS, class_count))))
        deltas[state] = [(c, rng.choice(states)) for c in changed]
        accepts[state] = rng.randint(1, dm.ACCEPT_MASK) if rng.random() < 0.25 else 0
        records[state] = dm.Record(tuple(deltas[state]), accepts[state], None)
        rows[state] = None
    table = tc.Table([[]], classes, class_count, [rng.choice(states)], rows, accepts, deltas,
                     records)
    banks = Counter(state >> 8 for state in table.rows)
    assert sorted(banks.values()) == [STATES // dm.BANKS] * dm.BANKS
    return table


# Cases

def workload_case(rng, table, headers):
    """The committed workload's construction with another table and header count: all
    misses on 16 enabled profiles, scans of 32 bytes in one to four fields."""
    specs = {p: (SCAN_BYTES, rng.randint(1, 4)) for p in range(16)}
    case, tables, profiles, _ = cases.scenario_start("workload", rng, specs, fraction=0.125,
                                                     table=table)
    traffic = cases.Traffic(rng, profiles, tables, pattern_share=0.0)
    case.phase()
    for _ in range(headers):
        profile = rng.randrange(16)
        case.header(traffic.new_flow(profile), profile)
    return case


def committed_headers():
    counts = (cases.CASES / "workload" / "counts.hex").read_text().split()
    return int(counts[1], 16)


def bank_shares(results):
    """Share of the byte steps that read each bank."""
    banks = Counter(state >> 8 for r in results for state in r.walk.states[1:])
    total = sum(banks.values())
    return [banks[bank] / total for bank in range(dm.BANKS)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="output folder, one subfolder a table")
    parser.add_argument("--tables", type=int, default=18, help="random tables compiled from patterns")
    parser.add_argument("--record-tables", type=int, default=0, help="random tables drawn record by record")
    parser.add_argument("--headers", type=int, default=None,
                        help="headers of each case (default: as many as the committed workload)")
    parser.add_argument("--seed", type=int, default=20260, help="seed of generate.py")
    arguments = parser.parse_args()
    headers = committed_headers() if arguments.headers is None else arguments.headers

    # The committed table with the committed seed, then the random tables
    runs = [("committed", "plain table, seed %d-workload" % arguments.seed,
             tc.plain_table(), random.Random(f"{arguments.seed}-workload"))]
    for index in range(1, arguments.tables + 1):
        table_seed = f"{arguments.seed}-table-{index}"
        case_seed = f"{arguments.seed}-workload-{index}"
        runs.append((f"table_{index:02d}", f"random table, seeds {table_seed} and {case_seed}",
                     random_table(random.Random(table_seed)), random.Random(case_seed)))
    for index in range(1, arguments.record_tables + 1):
        table_seed = f"{arguments.seed}-records-{index}"
        case_seed = f"{arguments.seed}-workload-records-{index}"
        runs.append((f"records_{index:03d}", f"random record table, seeds {table_seed} and {case_seed}",
                     random_record_table(random.Random(table_seed)), random.Random(case_seed)))

    # The bench reads tests/cases/workload below its working directory, so each case is
    # written there and its runs start in the table's own folder.
    for name, source, table, rng in runs:
        case = workload_case(rng, table, headers)
        case.source = (f"Generated by tests/cases/workload_spread.py ({source}, {headers} headers); "
                       "the sustained workload's construction on another table.")
        results = case.save(arguments.folder / name / "tests" / "cases")
        shares = " ".join(f"{share:.2f}" for share in bank_shares(results))
        print(f"{name:11s} {len(table.rows):3d} states {table.class_count:2d} classes "
              f"{len(table.patterns):2d} patterns {case.header_count} headers, "
              f"byte steps by bank {shares}")


if __name__ == "__main__":
    main()
