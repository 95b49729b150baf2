"""Tests of the reference model, the table compiler and the case writer."""

import random

import pytest

from model import dfa_model as dm
from model.case_writer import Case, Phase, write_case


# Helpers

def bitwise_crc(data):
    crc = 0xFFFFFFFF
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 31) & 1) ^ ((byte >> bit) & 1)
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= 0x04C11DB7
    return crc ^ 0xFFFFFFFF


def commit_writes(state, record, walker=None):
    words = dm.record_words(record.encode())
    writes = [(dm.walker_address(dm.STAGE_BASE + i, walker), w) for i, w in enumerate(words)]
    return writes + [(dm.walker_address(dm.COMMIT, walker), state)]


def load(model, writes):
    for address, data in writes:
        model.write(address, data)


def identity_class_map(model, classes=1):
    for byte in range(256):
        model.write(dm.walker_address(byte), 1 << (byte % classes))


# Hash

def test_crc_check_value():
    assert dm.crc32(b"123456789") == 0xFC891918


def test_crc_matches_bitwise_form():
    rng = random.Random(1)
    for _ in range(200):
        data = bytes(rng.randrange(256) for _ in range(64))
        assert dm.crc32(data) == bitwise_crc(data)


def test_key_masks_bytes():
    header = bytes(range(1, 65))
    key = dm.flow_key(header, 0x8000000000000001)
    assert key[0] == 1 and key[63] == 64 and key[1:63] == bytes(62)
    assert dm.key_hash(header, 0) == dm.crc32(bytes(64))
    assert dm.key_hash(header, (1 << 64) - 1) == dm.crc32(header)


# Scan and beats

def test_zero_length_scan_is_one_last_beat():
    assert dm.scan_bytes(bytes(64), [(5, 0)] * 4) == b""
    (beat,) = dm.beats(b"")
    assert (beat.index, beat.count, beat.last, beat.word) == (0, 0, True, 0)


def test_fields_wrap_past_byte_63():
    header = bytes(range(64))
    assert dm.scan_bytes(header, [(62, 4)]) == bytes([62, 63, 0, 1])
    assert dm.scan_bytes(header, [(60, 70)]) == bytes((60 + i) % 64 for i in range(70))
    assert dm.scan_bytes(header, [(1, 2), (0, 0), (10, 1), (63, 2)]) == bytes([1, 2, 10, 63, 0])


@pytest.mark.parametrize("length", [1, 7, 8, 9, 15, 16, 17, 56, 57, 63, 64])
def test_beat_counts_and_last(length):
    scan = bytes(range(length))
    result = dm.beats(scan)
    assert len(result) == (length + 7) // 8
    for beat in result:
        assert beat.count == min(8, length - 8 * beat.index)
        assert beat.last == (8 * beat.index + 8 >= length)
        assert beat.data == scan[8 * beat.index:8 * beat.index + beat.count]
    assert result[-1].last and not any(b.last for b in result[:-1])
    assert b"".join(b.data for b in result) == scan


def test_scan_over_64_bytes_needs_ninth_beat():
    result = dm.beats(bytes(65))
    assert len(result) == 9
    assert not result[7].last
    assert dm.beats(bytes(64))[7].last


def test_beat_word_byte_order():
    (beat,) = dm.beats(bytes([0x11, 0x22, 0x33]))
    assert beat.word == 0x332211


# Records

def test_record_round_trip():
    record = dm.Record(((1, 0x3FF), (31, 5), (0, 0), (7, 513)), 0xABCDEF, 0x2A5)
    word = record.encode()
    assert dm.Record.decode(word) == record
    assert (word >> 60) & 7 == 4
    assert (word >> 98) & 1 == 1
    assert word >> 99 == 0
    assert (word >> 63) & 1 == 0


def test_delta_count_above_four_reads_as_four():
    word = dm.Record(((1, 2), (3, 4), (5, 6), (7, 8))).encode()
    for count in (5, 6, 7):
        forced = (word & ~(7 << 60)) | (count << 60)
        assert len(dm.Record.decode(forced).deltas) == 4


# Walk

def two_state_model():
    """State 1 loops on class 0 and goes to state 2 (accept 5) on class 1."""
    model = dm.Model()
    for byte in range(256):
        model.write(dm.walker_address(byte), 2 if byte == ord("x") else 1)
    load(model, commit_writes(0, dm.Record()))
    load(model, commit_writes(1, dm.Record(((1, 2),), 0)))
    load(model, commit_writes(2, dm.Record(((1, 1), (0, 1)), 5)))
    return model


def test_walk_simple_table():
    tables = two_state_model().walkers[0]
    assert dm.walk(tables, 1, b"").result == 0
    assert dm.walk(tables, 1, b"ab").result == 0
    outcome = dm.walk(tables, 1, b"axa")
    assert outcome.result == 5 and not outcome.error
    assert outcome.states == [1, 1, 2, 1]


def test_last_delta_wins_and_accept_is_largest():
    model = dm.Model()
    identity_class_map(model, 2)
    load(model, commit_writes(0, dm.Record()))
    load(model, commit_writes(3, dm.Record(((0, 4), (0, 5)), 9)))
    load(model, commit_writes(5, dm.Record((), 2)))
    outcome = dm.walk(model.walkers[0], 3, b"\x00")
    assert outcome.states == [3, 5]
    assert outcome.result == 9


# Deltas of state 3, each to a state with its own record; class 3 is named only past
# the count in the last case, so its entry keeps the start state
REPEATED_DELTAS = ((0, 0x104), (0, 0x105), (1, 0x106), (0, 0x107))


@pytest.mark.parametrize("count, expected", [
    (4, {0: 0x107, 1: 0x106}),
    (7, {0: 0x107, 1: 0x106}),
    (3, {0: 0x105, 1: 0x106}),
    (2, {0: 0x105, 1: 3}),
    (1, {0: 0x104, 1: 3}),
])
def test_last_delta_of_a_class_within_the_count_wins(count, expected):
    model = dm.Model()
    identity_class_map(model, 4)
    word = dm.Record(REPEATED_DELTAS, 1).encode()
    word = (word & ~(7 << 60)) | count << 60
    load(model, [(dm.walker_address(dm.STAGE_BASE + i), w) for i, w in enumerate(dm.record_words(word))])
    load(model, [(dm.walker_address(dm.COMMIT), 3)])
    for state in range(0x104, 0x108):
        load(model, commit_writes(state, dm.Record((), state)))
    for class_index, state in expected.items():
        outcome = dm.walk(model.walkers[0], 3, bytes([class_index]))
        assert outcome.states[-1] == state


def test_multi_hot_class_ors_entries_and_zero_word_selects_state_0():
    model = dm.Model()
    identity_class_map(model, 4)
    model.write(dm.walker_address(0xAA), 0b0110)
    model.write(dm.walker_address(0xBB), 0)
    load(model, commit_writes(0, dm.Record((), 0x11)))
    load(model, commit_writes(8, dm.Record(((1, 0x100), (2, 0x003)), 1)))
    load(model, commit_writes(0x103, dm.Record((), 0x77)))
    assert dm.walk(model.walkers[0], 8, b"\xaa").states == [8, 0x103]
    assert dm.walk(model.walkers[0], 8, b"\xaa").result == 0x77
    assert dm.walk(model.walkers[0], 8, b"\xbb").states == [8, 0]
    assert dm.walk(model.walkers[0], 8, b"\xbb").result == 0x11


def chain_model(records):
    """Start state 1 whose entry fetches a chain of the given number of records."""
    model = dm.Model()
    identity_class_map(model)
    load(model, commit_writes(0, dm.Record()))
    numbers = [1] + [0x100 + i for i in range(records - 1)]
    for position, number in enumerate(numbers):
        follow = numbers[position + 1] if position + 1 < records else None
        accept = 3 if position == records - 1 else 0
        load(model, commit_writes(number, dm.Record(((0, 0),), accept, follow)))
    return model


def test_seven_continuations_are_within_bound():
    outcome = dm.walk(chain_model(8).walkers[0], 1, b"")
    assert (outcome.result, outcome.error) == (3, False)


def test_eighth_continuation_breaks_bound():
    outcome = dm.walk(chain_model(9).walkers[0], 1, b"")
    assert (outcome.result, outcome.error) == (0, True)


def test_self_looping_continuation_breaks_bound():
    model = dm.Model()
    identity_class_map(model)
    load(model, commit_writes(0, dm.Record()))
    load(model, commit_writes(1, dm.Record((), 4, 1)))
    assert dm.walk(model.walkers[0], 1, b"").error


def test_continuation_steps_are_counted():
    model = dm.Model()
    identity_class_map(model)
    load(model, commit_writes(0, dm.Record()))
    load(model, commit_writes(1, dm.Record(((0, 2),), 0)))
    load(model, commit_writes(2, dm.Record(((0, 1),), 1, 0x200)))
    load(model, commit_writes(0x200, dm.Record((), 0)))
    outcome = dm.walk(model.walkers[0], 1, b"aaaa")
    assert outcome.steps == 4
    assert outcome.continuation_steps == 2
    assert outcome.continuation_records == 2


@pytest.mark.parametrize("length,error", [(56, False), (64, False), (65, True), (127, True)])
def test_beat_bound(length, error):
    tables = two_state_model().walkers[0]
    outcome = dm.walk(tables, 1, b"x" * length)
    assert outcome.error == error
    assert outcome.result == (0 if error else 5)


def test_unwritten_words_are_reported():
    model = dm.Model()
    load(model, commit_writes(1, dm.Record(((0, 7),))))
    model.write(dm.walker_address(ord("a")), 1)
    outcome = dm.walk(model.walkers[0], 1, b"ab")
    assert "record 7" in outcome.unwritten
    assert "class 98" in outcome.unwritten


def test_fetch_copies_record_into_staging():
    model = two_state_model()
    model.write(dm.walker_address(dm.FETCH), 2)
    model.write(dm.walker_address(dm.COMMIT), 9)
    assert model.walkers[0].records[9] == model.walkers[0].records[2]
    assert model.read(dm.walker_address(dm.STAGE_BASE, 1)) == dm.record_words(
        model.walkers[1].records[2])[0]


def test_fetch_reads_unused_record_bits_as_zero():
    model = two_state_model()
    word = model.walkers[0].records[2] | (0x1F << 99) | (1 << 127)
    for index, value in enumerate(dm.record_words(word)):
        model.write(dm.walker_address(dm.STAGE_BASE + index), value)
    model.write(dm.walker_address(dm.COMMIT), 9)
    model.write(dm.walker_address(dm.FETCH), 9)
    staged = [model.read(dm.walker_address(dm.STAGE_BASE + index, 0)) for index in range(4)]
    assert staged == dm.record_words(model.walkers[0].records[2])


# Rewritten profiles

def test_rewritten_scans_follow_the_beats():
    header = bytes(range(1, 65))
    short = [(10, 5)]
    long_ = [(10, 20)]
    full = dm.scan_bytes(header, long_)
    assert dm.rewritten_scans(header, short, long_) == [full, full[:5]]
    assert dm.rewritten_scans(header, long_, short) == [full[:5], full[:8], full[:16], full]


def test_rewritten_header_gives_choices(tmp_path):
    case = Case("rewrite", "Generated by a test of the case writer.")
    case.writes(two_state_writes())
    case.writes(dm.profile_writes(3, 1, 0xFF, [(0, 20)]))
    case.header(b"ab" * 32, 3, rewrite=[(0, 5)])
    results = case.save(tmp_path)
    assert results[0].flags & dm.FLAG_CHOICE
    assert len(results[0].choices) >= 1
    lines = (tmp_path / "rewrite" / "choices.hex").read_text().split()
    assert int(lines[0], 16) == len(results[0].choices) == len(lines) - 1


# Flow results

def profile_model(enable=True):
    model = two_state_model()
    load(model, dm.profile_writes(3, 1, 0xF, [(0, 4)], enable))
    return model


def test_profile_registers_decode():
    model = dm.Model()
    load(model, dm.profile_writes(7, 0x2A5, 0x123456789ABCDEF0, [(63, 127), (1, 2)]))
    settings = model.profiles[7]
    assert settings.enable and settings.start_state == 0x2A5
    assert settings.mask == 0x123456789ABCDEF0
    assert settings.fields == [(63, 127), (1, 2), (0, 0), (0, 0)]


def test_disabled_profile_gives_zero():
    model = profile_model(enable=False)
    expected = model.header(b"axxx", 3, 5)
    assert (expected.result, expected.flags, expected.seq) == (0, dm.FLAG_DISABLED, 5)


def test_same_flow_may_hit_until_flush():
    model = profile_model()
    first = model.header(b"axab", 3, 1)
    second = model.header(b"axab" + b"other bytes", 3, 2)
    assert first.result == second.result == 5
    assert first.flags == 0 and second.flags == dm.FLAG_MAY_HIT
    model.write(*dm.flush_write())
    assert model.header(b"axab", 3, 3).flags == 0


def test_stale_cached_result_is_refused():
    model = profile_model()
    model.header(b"axab", 3, 1)
    load(model, commit_writes(2, dm.Record(((1, 1), (0, 1)), 6)))
    with pytest.raises(dm.CaseError):
        model.header(b"axab", 3, 2)


def test_walkers_with_different_answers_are_refused():
    model = profile_model()
    load(model, commit_writes(2, dm.Record(((1, 1), (0, 1)), 6), walker=2))
    with pytest.raises(dm.CaseError):
        model.header(b"axab", 3, 1)


def test_expected_word_layout():
    expected = dm.Expected(seq=0xABC, result=0x123456, scan_bytes=0x40, flags=0x6)
    assert expected.word == 0x640ABC123456


# Case writer

def test_case_files(tmp_path):
    case = Case("example", "Generated by a test of the case writer.")
    case.writes(two_state_writes())
    case.writes(dm.profile_writes(3, 1, 0xFF, [(0, 4)]))
    case.header(b"axab", 3)
    case.header(b"abab", 3)
    case.phase().write(*dm.flush_write())
    case.header(b"axab", 3, seq=0xFFF)
    case.header(b"axab", 3)
    results = case.save(tmp_path)

    folder = tmp_path / "example"
    counts = [int(line, 16) for line in (folder / "counts.hex").read_text().split()]
    writes = len(case.phases[0].writes) + 1
    assert counts == [writes, 4, 2, 0, 0, writes - 1, 2]
    headers = (folder / "headers.hex").read_text().split()
    assert len(headers[0]) == 132
    assert headers[0].startswith("3000") and headers[0].endswith("62617861")
    assert headers[3].startswith("3000")
    expected = (folder / "expected.hex").read_text().split()
    assert [int(line, 16) for line in expected] == [r.word for r in results]
    assert [r.flags for r in results] == [0, 0, 0, dm.FLAG_MAY_HIT]
    assert [r.seq for r in results] == [0, 1, 0xFFF, 0]
    registers = (folder / "registers.hex").read_text().split()
    assert registers[-1] == "000100000001"
    assert (folder / "source.txt").read_text().startswith("Generated")


def two_state_writes():
    model = two_state_model()
    writes = [(dm.walker_address(b), model.walkers[0].class_map[b]) for b in range(256)]
    for state in (0, 1, 2):
        writes += commit_writes(state, dm.Record.decode(model.walkers[0].records[state]))
    return writes


def test_case_limits(tmp_path):
    phases = [Phase(writes=[(0, 0)] * 3)]
    with pytest.raises(ValueError):
        write_case(tmp_path / "big", phases, "x", max_writes=2)


# Pattern parser

from model import table_compiler as tc


def test_parse_elements():
    pattern = tc.parse_pattern(r"a\x41[0-9x]*.[^\x00-\xfe]+\.?", 7)
    sets = [e.bytes for e in pattern.elements]
    repeats = [e.repeat for e in pattern.elements]
    assert sets[0] == {ord("a")} and sets[1] == {0x41}
    assert sets[2] == set(range(0x30, 0x3A)) | {ord("x")}
    assert sets[3] == set(range(256)) and sets[4] == {0xFF} and sets[5] == {ord(".")}
    assert repeats == ["", "", "*", "", "+", "?"]


@pytest.mark.parametrize("text", ["a**", "*a", "[a", "[z-a]", "a\\", "\\x4"])
def test_parse_errors(text):
    with pytest.raises(tc.CompileError):
        tc.parse_pattern(text, 1)


def test_bracket_edge_cases():
    assert tc.parse_pattern("[]a]", 1).elements[0].bytes == {ord("]"), ord("a")}
    assert tc.parse_pattern("[a-]", 1).elements[0].bytes == {ord("a"), ord("-")}


def test_direct_matcher_is_unanchored_and_takes_largest():
    patterns = [tc.parse_pattern("ab", 3), tc.parse_pattern("b+c", 9), tc.parse_pattern("x?", 1)]
    assert tc.match_patterns(patterns, b"") == 1
    assert tc.match_patterns(patterns, b"zzabzz") == 3
    assert tc.match_patterns(patterns, b"abbbbc") == 9


# Compiler

def random_pattern(rng, low, high):
    text = ""
    for _ in range(rng.randint(1, 4)):
        kind = rng.random()
        if kind < 0.5:
            text += "\\x%02x" % rng.randint(low, high)
        elif kind < 0.8:
            first = rng.randint(low, high)
            text += "[\\x%02x-\\x%02x]" % (first, rng.randint(first, high))
        elif kind < 0.9:
            text += "."
        else:
            first = rng.randint(low, high)
            text += "[^\\x%02x-\\x%02x]" % (first, rng.randint(first, high))
        text += rng.choice([""] * 10 + ["*", "+", "?"])
    return text


def scans_for(table, rng, count):
    """Uniform random scans and scans made of pattern samples and nearby bytes."""
    alphabet = sorted({b for p in table.patterns for e in p.elements if len(e.bytes) < 256
                       for b in e.bytes})
    for index in range(count):
        length = rng.randint(0, 64)
        if index % 3 == 0 or not alphabet:
            yield bytes(rng.randrange(256) for _ in range(length))
            continue
        scan = bytearray()
        while len(scan) < length:
            if rng.random() < 0.3:
                scan += rng.choice(table.patterns).sample(rng)
            else:
                scan.append(rng.choice(alphabet))
        yield bytes(scan[:64])


def check_table(table):
    """Record layout rules of a compiled table."""
    assert table.records[0] == dm.Record()
    for state in table.states:
        assert state != 0
        record = table.records[state]
        assert record.accept == table.accepts[state]
        chain = 1
        while record.continuation is not None:
            following = table.records[record.continuation]
            assert following.accept == 0
            assert record.continuation not in table.rows
            record = following
            chain += 1
        assert chain <= 8
        assert (chain > 1) == (state in table.continuation_states)
    banks = [0] * 4
    for state in table.states:
        banks[state >> 8] += 1
    assert max(banks) - min(banks) <= 1


def test_compiled_tables_walk_like_direct_match():
    rng = random.Random(7)
    compiled = 0
    for _ in range(60):
        patterns = [(random_pattern(rng, 0x40, 0x4F), rng.randint(1, 0xFFFFFF))
                    for _ in range(rng.randint(1, 4))]
        try:
            table = tc.compile_patterns(patterns)
        except tc.CompileError:
            continue
        compiled += 1
        check_table(table)
        tables = table.tables()
        for scan in scans_for(table, rng, 150):
            outcome = dm.walk(tables, table.start_state, scan)
            assert not outcome.error and not outcome.unwritten
            assert outcome.result == table.match(scan), (patterns, scan)
            assert outcome.states[-1] == table.state_after(scan)
    assert compiled >= 50


def test_crafted_inputs():
    table = tc.compile_patterns([("GET /", 1), ("POST", 2), ("[0-9]+\\.[0-9]+", 3),
                                 ("a.c", 4), ("x*yz", 5)])
    check_table(table)
    tables = table.tables()
    for scan, result in [(b"", 0), (b"GET /", 1), (b"GET  /", 0), (b"POSTGET /", 2),
                         (b"10.5", 3), (b"1.", 0), (b"a\x00c", 4), (b"ac", 0), (b"yz", 5),
                         (b"xxxyz", 5), (b"GGET /", 1), (b"POSPOST", 2), (b"abc" * 20, 4)]:
        assert table.match(scan) == result
        assert dm.walk(tables, table.start_state, scan).result == result


def test_deltas_reach_every_state_from_every_predecessor():
    table = tc.compile_patterns([("abcd", 1), ("bcde", 2), ("[c-e]x", 3)])
    for state, row in table.rows.items():
        for target in set(row):
            before = list(row)
            for class_index, next_state in table.deltas[target]:
                before[class_index] = next_state
            assert before == table.rows[target]
    start = [table.start_state] * table.class_count
    for class_index, next_state in table.deltas[table.start_state]:
        start[class_index] = next_state
    assert start == table.rows[table.start_state]


def test_numbering_and_start_state():
    table = tc.compile_patterns([("abc", 1)])
    assert tc.state_number(0) == 0
    assert [tc.state_number(n) for n in range(1, 6)] == [256, 512, 768, 1, 257]
    assert table.start_state == 256
    assert set(table.states) == {tc.state_number(n) for n in range(1, len(table.states) + 1)}


def test_many_classes_fit_in_seven_continuations():
    patterns = [("\\x%02x\\x%02x" % (0x10 + i, 0x10 + i), i + 1) for i in range(31)]
    table = tc.compile_patterns(patterns)
    assert table.class_count == 32
    check_table(table)
    longest = max(len(table.deltas[s]) for s in table.states)
    assert longest > 28
    tables = table.tables()
    rng = random.Random(3)
    for scan in scans_for(table, rng, 200):
        outcome = dm.walk(tables, table.start_state, scan)
        assert not outcome.error and outcome.result == table.match(scan)


def test_too_many_classes_fail():
    patterns = [("\\x%02x" % (2 * i), i + 1) for i in range(32)]
    with pytest.raises(tc.CompileError, match="byte classes"):
        tc.compile_patterns(patterns)


def test_no_continuation_option():
    with pytest.raises(tc.CompileError, match="deltas"):
        tc.compile_patterns(tc.CONTINUATION_PATTERNS, continuations=False)


def test_plain_table_has_single_records():
    table = tc.plain_table()
    check_table(table)
    assert not table.continuation_states
    assert all(r.continuation is None for r in table.records.values())
    tables = table.tables()
    rng = random.Random(5)
    for scan in scans_for(table, rng, 300):
        assert dm.walk(tables, table.start_state, scan).result == table.match(scan)


def test_continuation_table_share():
    table = tc.continuation_table()
    check_table(table)
    tables = table.tables()
    rng = random.Random(11)
    steps = continuation_steps = 0
    for _ in range(2000):
        scan = bytes(rng.randrange(256) for _ in range(rng.randint(1, 64)))
        outcome = dm.walk(tables, table.start_state, scan)
        assert outcome.result == table.match(scan)
        steps += outcome.steps
        continuation_steps += outcome.continuation_steps
    assert 0.17 < continuation_steps / steps < 0.23


def test_groups_share_the_class_map():
    table = tc.compile_groups([[("abc", 1)], [("b[0-9]", 2), ("cc", 3)]])
    check_table(table)
    tables = table.tables()
    for scan in [b"abc", b"b7", b"cc", b"xabcb1"]:
        for group in (0, 1):
            outcome = dm.walk(tables, table.start_states[group], scan)
            assert outcome.result == table.match(scan, group)


def test_register_writes_through_the_model():
    table = tc.continuation_table()
    model = dm.Model()
    load(model, table.register_writes())
    for walker in model.walkers:
        assert walker.class_map == table.class_words()
        for number, record in table.records.items():
            assert walker.decoded[number] == record
    regional = dm.Model()
    load(regional, table.register_writes(walker=2))
    assert regional.walkers[2].same_tables(model.walkers[0])
    assert regional.walkers[0].class_map == [None] * 256


def test_staging_words_are_written_only_when_they_change():
    table = tc.plain_table()
    writes = table.register_writes()
    commits = sum(1 for address, _ in writes if address & 0xFFF == dm.COMMIT)
    assert commits == len(table.records)
    assert len(writes) < 256 + 5 * commits


# Broken tables

def broken_case(extra_writes, scans, fill=False):
    table = tc.plain_table()
    model = dm.Model()
    load(model, table.register_writes())
    if fill:
        load(model, tc.fill_unused_writes(table))
    load(model, extra_writes)
    load(model, table.profile_writes(0, (1 << 64) - 1, [(0, 16)]))
    return table, [model.header(scan, 0, seq) for seq, scan in enumerate(scans)]


def test_self_looping_continuation_gives_error_and_later_headers_still_match():
    table = tc.plain_table()
    target = table.state_after(b"7")
    _, results = broken_case(tc.self_loop_writes(target), [b"7", b"abcdefg", b"x7"])
    assert results[0].flags & dm.FLAG_WALK_ERROR and results[0].result == 0
    assert results[1].flags == 0 and results[1].result == table.match(b"abcdefg".ljust(16, b"\0"))
    assert results[2].flags & dm.FLAG_WALK_ERROR


@pytest.mark.parametrize("length,error", [(8, False), (9, True)])
def test_record_chains(length, error):
    table = tc.plain_table()
    target = table.state_after(b"9")
    numbers = [target] + table.free_numbers()[:length - 1]
    _, results = broken_case(tc.chain_writes(numbers, accept=0x77), [b"99"])
    assert bool(results[0].flags & dm.FLAG_WALK_ERROR) == error
    assert results[0].result == (0 if error else 0x77)


def test_multi_hot_class_word_is_defined_with_unused_records_filled():
    table = tc.plain_table()
    byte = ord("q")
    writes = tc.class_word_writes(byte, range(table.class_count))
    with pytest.raises(dm.CaseError):
        broken_case(writes, [b"1q" * 8, b"aq" * 8])
    _, results = broken_case(writes, [b"1q" * 8, b"aq" * 8], fill=True)
    assert all(not r.walk.unwritten for r in results)


def test_case_with_compiled_table(tmp_path):
    table = tc.plain_table()
    case = Case("compiled", "Generated by a test of the case writer.")
    case.writes(table.register_writes())
    case.writes(table.profile_writes(2, 0xFFFF, [(0, 8), (60, 8)]))
    case.writes(dm.profile_writes(5, 0, 0, [], enable=False))
    for scan in [b"1aZ", b"zz9", b"0000", b"1aZ"]:
        case.header(scan, 2)
    case.header(b"1aZ", 5)
    results = case.save(tmp_path)
    scans = [dm.scan_bytes(h, [(0, 8), (60, 8)]) for h in [b"1aZ", b"zz9", b"0000", b"1aZ"]]
    assert [r.result for r in results] == [table.match(s) for s in scans] + [0]
    assert results[0].result == 0x203
    assert [r.flags for r in results] == [0, 0, 0, dm.FLAG_MAY_HIT, dm.FLAG_DISABLED]
    assert [r.scan_bytes for r in results] == [16, 16, 16, 16, 0]
