"""Reference model of Oligoclase-DFA at its ports and registers."""

from dataclasses import dataclass, field

HEADER_BYTES = 64
PROFILES = 16
WALKERS = 4
CLASSES = 32
STATES = 1024
DELTAS = 4
BANKS = 4
MAX_CONTINUATIONS = 7
MAX_BEATS = 8
BEAT_BYTES = 8
ACCEPT_MASK = 0xFFFFFF
RECORD_FIELD_MASK = (1 << 99) - 1
SEQ_MASK = 0xFFF

# Register map
REGION_TOP = 0x0
REGION_FRONT = 0x1
REGION_WALKER0 = 0x2
REGION_ALL_WALKERS = 0x6

TOP_ID = 0x000
TOP_CONTROL = 0x001
ID_VALUE = 0x0DFA0001

PROFILE_STRIDE = 0x10
PROFILE_WORDS = 7
PROFILE_WORD = 0
MASK_LO_WORD = 1
MASK_HI_WORD = 2
FIELD0_WORD = 3

CLASS_BASE = 0x000
STAGE_BASE = 0x400
COMMIT = 0x404
FETCH = 0x405

# Expected-result flags
FLAG_DISABLED = 0x1
FLAG_MAY_HIT = 0x2
FLAG_WALK_ERROR = 0x4
FLAG_CHOICE = 0x8


class CaseError(Exception):
    """A case whose expected result the specification leaves open."""


def region_address(region, offset):
    return (region << 12) | offset


def front_address(profile, word):
    return region_address(REGION_FRONT, PROFILE_STRIDE * profile + word)


def walker_address(offset, walker=None):
    region = REGION_ALL_WALKERS if walker is None else REGION_WALKER0 + walker
    return region_address(region, offset)


# CRC-32, polynomial 0x04C11DB7, MSB first, no reflection

def _crc_table():
    table = []
    for index in range(256):
        crc = index << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ 0x04C11DB7) & 0xFFFFFFFF
            else:
                crc = (crc << 1) & 0xFFFFFFFF
        table.append(crc)
    return table


_CRC_TABLE = _crc_table()


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ _CRC_TABLE[(crc >> 24) ^ byte]
    return crc ^ 0xFFFFFFFF


def header_bytes(data):
    """Header as exactly 64 bytes; shorter data is padded with zero bytes."""
    data = bytes(data)
    if len(data) > HEADER_BYTES:
        raise ValueError(f"header of {len(data)} bytes, at most {HEADER_BYTES}")
    return data + bytes(HEADER_BYTES - len(data))


def flow_key(header, mask):
    header = header_bytes(header)
    return bytes(header[i] if (mask >> i) & 1 else 0 for i in range(HEADER_BYTES))


def key_hash(header, mask):
    return crc32(flow_key(header, mask))


# Scan fields and beats

def scan_bytes(header, fields):
    """Scan of a header: fields (offset, length) laid end to end, modulo 64."""
    header = header_bytes(header)
    scan = bytearray()
    for offset, length in fields:
        for i in range(length):
            scan.append(header[(offset + i) % HEADER_BYTES])
    return bytes(scan)


@dataclass(frozen=True)
class Beat:
    index: int
    data: bytes
    count: int
    last: bool

    @property
    def word(self):
        """Beat data as the 64-bit bus word; bytes past the count are 0."""
        return int.from_bytes(self.data.ljust(BEAT_BYTES, b"\0"), "little")


def beats(scan):
    """Every beat of a scan, without the beat bound."""
    length = len(scan)
    result = []
    index = 0
    while True:
        start = BEAT_BYTES * index
        count = min(BEAT_BYTES, length - start)
        last = start + BEAT_BYTES >= length
        result.append(Beat(index, bytes(scan[start:start + count]), count, last))
        if last:
            return result
        index += 1


def rewritten_scans(header, old_fields, new_fields):
    """Scans stepped when a profile's fields change from old to new while the beats of
    one header are served, one for each beat that may be the first served with the new
    fields. The walk stops at the first beat with last, and a beat that starts at or
    past the scan length has no bytes and last set."""
    old = beats(scan_bytes(header, old_fields))
    new = beats(scan_bytes(header, new_fields))
    scans = []
    for change in range(max(len(old), len(new)) + 1):
        stepped = bytearray()
        for index in range(MAX_BEATS):
            served = old if index < change else new
            beat = served[index] if index < len(served) else Beat(index, b"", 0, True)
            stepped += beat.data
            if beat.last:
                break
        else:
            raise ValueError("a rewritten scan past the beat bound")
        if bytes(stepped) not in scans:
            scans.append(bytes(stepped))
    return scans


# Records

@dataclass(frozen=True)
class Record:
    deltas: tuple = ()
    accept: int = 0
    continuation: int = None

    def encode(self):
        if len(self.deltas) > DELTAS:
            raise ValueError(f"record with {len(self.deltas)} deltas, at most {DELTAS}")
        word = 0
        for position, (class_index, next_state) in enumerate(self.deltas):
            if not 0 <= class_index < CLASSES or not 0 <= next_state < STATES:
                raise ValueError(f"delta ({class_index}, {next_state}) out of range")
            word |= ((class_index << 10) | next_state) << (15 * position)
        word |= len(self.deltas) << 60
        word |= (self.accept & ACCEPT_MASK) << 64
        if self.continuation is not None:
            word |= (self.continuation & 0x3FF) << 88
            word |= 1 << 98
        return word

    @classmethod
    def decode(cls, word):
        count = min((word >> 60) & 0x7, DELTAS)
        deltas = []
        for position in range(count):
            delta = (word >> (15 * position)) & 0x7FFF
            deltas.append((delta >> 10, delta & 0x3FF))
        continuation = (word >> 88) & 0x3FF if (word >> 98) & 1 else None
        return cls(tuple(deltas), (word >> 64) & ACCEPT_MASK, continuation)


def record_words(word):
    """The four STAGE words of a 128-bit record, STAGE[0] first."""
    return [(word >> (32 * i)) & 0xFFFFFFFF for i in range(4)]


# Walker tables and the walk

class WalkerTables:
    """Class map, records and staging words of one walker; None is never written."""

    def __init__(self):
        self.class_map = [None] * 256
        self.records = [None] * STATES
        self.decoded = [None] * STATES
        self.staging = [None] * 4

    def write(self, offset, data):
        if CLASS_BASE <= offset < CLASS_BASE + 256:
            self.class_map[offset - CLASS_BASE] = data
        elif STAGE_BASE <= offset < STAGE_BASE + 4:
            self.staging[offset - STAGE_BASE] = data
        elif offset == COMMIT:
            state = data & 0x3FF
            if None in self.staging:
                # Staging words never written since reset: we cannot know the record.
                self.records[state] = None
                self.decoded[state] = None
            else:
                word = sum(w << (32 * i) for i, w in enumerate(self.staging))
                self.records[state] = word
                self.decoded[state] = Record.decode(word)
        elif offset == FETCH:
            # Bits 127:99 hold no field and FETCH reads them as 0
            word = self.records[data & 0x3FF]
            self.staging = [None] * 4 if word is None else record_words(word & RECORD_FIELD_MASK)

    def read(self, offset):
        if CLASS_BASE <= offset < CLASS_BASE + 256:
            return self.class_map[offset - CLASS_BASE]
        if STAGE_BASE <= offset < STAGE_BASE + 4:
            return self.staging[offset - STAGE_BASE]
        return 0

    def same_tables(self, other):
        return self.class_map == other.class_map and self.records == other.records


@dataclass
class WalkResult:
    result: int
    error: bool
    states: list = field(default_factory=list)
    steps: int = 0
    continuation_steps: int = 0
    continuation_records: int = 0
    unwritten: list = field(default_factory=list)


class _BoundError(Exception):
    pass


def walk(tables, start_state, scan):
    """Walk a scan from a start state in the hardware's semantics."""
    outcome = WalkResult(0, False)
    table = [start_state] * CLASSES
    best = 0

    def enter(state):
        nonlocal best
        outcome.states.append(state)
        pointer = state
        continuations = 0
        while True:
            record = tables.decoded[pointer]
            if record is None:
                outcome.unwritten.append(f"record {pointer}")
                record = Record()
            for class_index, next_state in record.deltas:
                table[class_index] = next_state
            best = max(best, record.accept)
            if record.continuation is None:
                return continuations
            if continuations == MAX_CONTINUATIONS:
                raise _BoundError
            continuations += 1
            pointer = record.continuation

    try:
        enter(start_state)
        for position, byte in enumerate(scan):
            # We end the walk where beat 7 arrives without last, before its bytes are stepped.
            if position == (MAX_BEATS - 1) * BEAT_BYTES and len(scan) > MAX_BEATS * BEAT_BYTES:
                raise _BoundError
            word = tables.class_map[byte]
            if word is None:
                outcome.unwritten.append(f"class {byte}")
                word = 0
            next_state = 0
            index = 0
            while word:
                if word & 1:
                    next_state |= table[index]
                word >>= 1
                index += 1
            continuations = enter(next_state)
            outcome.steps += 1
            if continuations:
                outcome.continuation_steps += 1
                outcome.continuation_records += continuations
    except _BoundError:
        outcome.error = True
        outcome.result = 0
        return outcome
    outcome.result = best
    return outcome


# Profiles

@dataclass
class Profile:
    words: list = field(default_factory=lambda: [0] * PROFILE_WORDS)

    @property
    def enable(self):
        return bool(self.words[PROFILE_WORD] & 1)

    @property
    def start_state(self):
        return (self.words[PROFILE_WORD] >> 16) & 0x3FF

    @property
    def mask(self):
        return self.words[MASK_LO_WORD] | (self.words[MASK_HI_WORD] << 32)

    @property
    def fields(self):
        return [(w & 0x3F, (w >> 8) & 0x7F) for w in self.words[FIELD0_WORD:FIELD0_WORD + 4]]


def profile_writes(profile, start_state, mask, fields, enable=True):
    """Register writes that set one profile; fields is up to four (offset, length)."""
    fields = list(fields)
    if len(fields) > 4:
        raise ValueError("at most four scan fields")
    fields += [(0, 0)] * (4 - len(fields))
    words = [(start_state & 0x3FF) << 16 | int(enable),
             mask & 0xFFFFFFFF,
             (mask >> 32) & 0xFFFFFFFF]
    for offset, length in fields:
        if not 0 <= offset < 64 or not 0 <= length < 128:
            raise ValueError(f"field ({offset}, {length}) out of range")
        words.append(offset | length << 8)
    return [(front_address(profile, i), word) for i, word in enumerate(words)]


def flush_write():
    return (region_address(REGION_TOP, TOP_CONTROL), 1)


# Flow results

@dataclass(frozen=True)
class Expected:
    seq: int
    result: int
    scan_bytes: int
    flags: int
    hash: int = 0
    walk: WalkResult = None
    choices: tuple = ()

    @property
    def word(self):
        """{flags[3:0], scan_bytes[7:0], seq[11:0], result[23:0]}"""
        return (self.flags << 44) | (self.scan_bytes << 36) | (self.seq << 24) | self.result


class Model:
    """Register state of the block and the expected result of each header."""

    def __init__(self):
        self.profiles = [Profile() for _ in range(PROFILES)]
        self.walkers = [WalkerTables() for _ in range(WALKERS)]
        self.flows = {}

    def write(self, address, data):
        region = (address >> 12) & 0xF
        offset = address & 0xFFF
        data &= 0xFFFFFFFF
        if region == REGION_TOP:
            if offset == TOP_CONTROL and data & 1:
                self.flows.clear()
        elif region == REGION_FRONT:
            profile, word = divmod(offset, PROFILE_STRIDE)
            if profile < PROFILES and word < PROFILE_WORDS:
                self.profiles[profile].words[word] = data
        elif REGION_WALKER0 <= region < REGION_WALKER0 + WALKERS:
            self.walkers[region - REGION_WALKER0].write(offset, data)
        elif region == REGION_ALL_WALKERS:
            for walker in self.walkers:
                walker.write(offset, data)

    def read(self, address):
        """Read data of the table and profile registers; None where not modelled."""
        region = (address >> 12) & 0xF
        offset = address & 0xFFF
        if region == REGION_TOP:
            return ID_VALUE if offset == TOP_ID else None
        if region == REGION_FRONT:
            profile, word = divmod(offset, PROFILE_STRIDE)
            if profile < PROFILES and word < PROFILE_WORDS:
                return self.profiles[profile].words[word]
            return None
        if REGION_WALKER0 <= region < REGION_WALKER0 + WALKERS:
            if offset >= 0x800:
                return None
            return self.walkers[region - REGION_WALKER0].read(offset)
        return 0

    def walk(self, start_state, scan):
        """Walk on every walker; the tables must give one answer whichever walker is chosen."""
        first = walk(self.walkers[0], start_state, scan)
        for number in range(1, WALKERS):
            if self.walkers[number].same_tables(self.walkers[0]):
                continue
            other = walk(self.walkers[number], start_state, scan)
            if (other.result, other.error) != (first.result, first.error):
                raise CaseError(
                    f"walker {number} gives {other.result:#x} (error {other.error}) "
                    f"and walker 0 gives {first.result:#x} (error {first.error})")
            first.unwritten += other.unwritten
        return first

    def header(self, data, profile, seq, allow_unwritten=False, rewrite=None):
        """Expected result of a header; rewrite gives the fields that replace the
        profile's while the header's beats are served, and the result is then one of
        the choices."""
        data = header_bytes(data)
        settings = self.profiles[profile]
        if not settings.enable:
            return Expected(seq & SEQ_MASK, 0, 0, FLAG_DISABLED)

        hash_value = key_hash(data, settings.mask)
        scan = scan_bytes(data, settings.fields)
        outcome = self.walk(settings.start_state, scan)
        choices = ()
        if rewrite is not None:
            walks = [self.walk(settings.start_state, s) for s in rewritten_scans(data, settings.fields, rewrite)]
            if any(w.error or w.unwritten for w in walks):
                raise CaseError(f"header {seq:#x}: a rewritten scan breaks a bound or reads unwritten words")
            choices = tuple(sorted({w.result for w in walks}))
        if outcome.unwritten and not allow_unwritten:
            raise CaseError(f"header {seq:#x} reads unwritten table words: "
                            + ", ".join(sorted(set(outcome.unwritten))))

        flags = FLAG_WALK_ERROR if outcome.error else 0
        if choices:
            flags |= FLAG_CHOICE
        key = (hash_value, profile)
        earlier = self.flows.setdefault(key, set())
        if earlier and choices:
            raise CaseError(f"header {seq:#x} with a rewritten profile repeats an earlier flow")
        if earlier:
            flags |= FLAG_MAY_HIT
            if earlier != {outcome.result}:
                raise CaseError(
                    f"header {seq:#x} may hit a cached result {sorted(earlier)} "
                    f"but its walk gives {outcome.result:#x}; flush between the phases")
        earlier.update(choices or {outcome.result})
        return Expected(seq & SEQ_MASK, outcome.result, min(len(scan), 255), flags,
                        hash_value, outcome, choices)
