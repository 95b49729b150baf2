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
