"""Compiler from byte patterns to walker tables and their register writes."""

import functools
import re
from dataclasses import dataclass, field

from . import dfa_model as dm

DEAD_STATE = 0
ANY_BYTE = frozenset(range(256))


class CompileError(Exception):
    pass


# Patterns

@dataclass(frozen=True)
class Element:
    bytes: frozenset
    repeat: str = ""


@dataclass(frozen=True)
class Pattern:
    text: bytes
    accept: int
    elements: tuple

    def regex(self):
        """The pattern as a Python bytes regex, for the direct matcher."""
        return _regex(self.elements)

    def sample(self, rng, repeat_limit=3):
        """A byte string that the pattern matches."""
        out = bytearray()
        for element in self.elements:
            choices = sorted(element.bytes)
            low, high = {"": (1, 1), "?": (0, 1), "*": (0, repeat_limit),
                         "+": (1, repeat_limit)}[element.repeat]
            for _ in range(rng.randint(low, high)):
                out.append(rng.choice(choices))
        return bytes(out)


@functools.lru_cache(maxsize=None)
def _regex(elements):
    return re.compile(b"".join(_regex_set(e.bytes) + e.repeat.encode() for e in elements))


def _regex_set(values):
    ranges = []
    for value in sorted(values):
        if ranges and ranges[-1][1] == value - 1:
            ranges[-1][1] = value
        else:
            ranges.append([value, value])
    body = b"".join(b"\\x%02x" % low if low == high else b"\\x%02x-\\x%02x" % (low, high)
                    for low, high in ranges)
    return b"[" + body + b"]"


def _escape(text, position):
    """Byte value of the escape at text[position] (just after the backslash)."""
    if position >= len(text):
        raise CompileError(f"pattern {text!r} ends in a backslash")
    if text[position:position + 1] == b"x":
        digits = text[position + 1:position + 3]
        if len(digits) != 2:
            raise CompileError(f"pattern {text!r}: \\x needs two hex digits")
        return int(digits, 16), position + 3
    return text[position], position + 1


def _parse_set(text, position):
    negate = text[position:position + 1] == b"^"
    if negate:
        position += 1
    values = set()
    first = True
    while True:
        if position >= len(text):
            raise CompileError(f"pattern {text!r}: unclosed [")
        if text[position] == ord("]") and not first:
            position += 1
            break
        first = False
        if text[position] == ord("\\"):
            low, position = _escape(text, position + 1)
        else:
            low, position = text[position], position + 1
        high = low
        if text[position:position + 1] == b"-" and text[position + 1:position + 2] not in (b"]", b""):
            position += 1
            if text[position] == ord("\\"):
                high, position = _escape(text, position + 1)
            else:
                high, position = text[position], position + 1
            if high < low:
                raise CompileError(f"pattern {text!r}: empty range")
        values.update(range(low, high + 1))
    if negate:
        values = set(range(256)) - values
    if not values:
        raise CompileError(f"pattern {text!r}: empty class")
    return frozenset(values), position


def parse_pattern(text, accept):
    """Parse literals, \\xHH and \\c escapes, [sets] with ranges and ^, '.', and
    one of * + ? after an element."""
    if isinstance(text, str):
        text = text.encode("latin-1")
    if not 0 < accept <= dm.ACCEPT_MASK:
        raise CompileError(f"accept ID {accept} out of range 1 to {dm.ACCEPT_MASK}")
    elements = []
    position = 0
    while position < len(text):
        char = text[position]
        if char == ord("["):
            values, position = _parse_set(text, position + 1)
        elif char == ord("."):
            values, position = ANY_BYTE, position + 1
        elif char == ord("\\"):
            value, position = _escape(text, position + 1)
            values = frozenset([value])
        elif char in b"*+?":
            raise CompileError(f"pattern {text!r}: {chr(char)} without an element")
        else:
            values, position = frozenset([char]), position + 1
        repeat = ""
        if position < len(text) and text[position] in b"*+?":
            repeat = chr(text[position])
            position += 1
            if position < len(text) and text[position] in b"*+?":
                raise CompileError(f"pattern {text!r}: repeated quantifier")
        elements.append(Element(values, repeat))
    return Pattern(bytes(text), accept, tuple(elements))


def match_patterns(patterns, scan):
    """Direct match: largest accept ID of the patterns found anywhere in the scan."""
    best = 0
    for pattern in patterns:
        if pattern.regex().search(bytes(scan)):
            best = max(best, pattern.accept)
    return best


# Automaton

def _nfa_elements(pattern):
    """Elements with + written as one copy followed by a starred copy."""
    out = []
    for element in pattern.elements:
        if element.repeat == "+":
            out.append(Element(element.bytes, ""))
            out.append(Element(element.bytes, "*"))
        else:
            out.append(element)
    return out


class _Group:
    """Unanchored subset automaton of one group of patterns."""

    def __init__(self, patterns):
        self.patterns = patterns
        self.elements = [_nfa_elements(p) for p in patterns]
        self.initial = self.closure({(index, 0) for index in range(len(patterns))})

    def closure(self, positions):
        stack = list(positions)
        found = set(positions)
        while stack:
            index, position = stack.pop()
            elements = self.elements[index]
            if position < len(elements) and elements[position].repeat in ("*", "?"):
                following = (index, position + 1)
                if following not in found:
                    found.add(following)
                    stack.append(following)
        return frozenset(found)

    def step(self, state, byte):
        moved = set(self.initial)
        for index, position in state:
            elements = self.elements[index]
            if position < len(elements) and byte in elements[position].bytes:
                moved.add((index, position if elements[position].repeat == "*" else position + 1))
        return self.closure(moved)

    def accept(self, state):
        best = 0
        for index, position in state:
            if position == len(self.elements[index]):
                best = max(best, self.patterns[index].accept)
        return best

    def build(self, representatives):
        """Subset construction over byte classes; returns rows, accepts, start 0."""
        numbers = {self.initial: 0}
        order = [self.initial]
        rows = []
        while len(rows) < len(order):
            state = order[len(rows)]
            row = []
            for byte in representatives:
                target = self.step(state, byte)
                if target not in numbers:
                    numbers[target] = len(order)
                    order.append(target)
                row.append(numbers[target])
            rows.append(row)
        return rows, [self.accept(state) for state in order]


def _minimize(rows, accepts):
    """Moore refinement; returns rows and accepts of the minimal automaton, start 0."""
    block = list(accepts)
    while True:
        signatures = {}
        refined = []
        for state, row in enumerate(rows):
            key = (block[state], tuple(block[t] for t in row))
            refined.append(signatures.setdefault(key, len(signatures)))
        if len(signatures) == len(set(block)):
            break
        block = refined
    # Renumber in breadth-first order from the start state
    order = {block[0]: 0}
    queue = [0]
    representative = {block[0]: 0}
    while queue:
        state = queue.pop(0)
        for target in rows[state]:
            if block[target] not in order:
                order[block[target]] = len(order)
                representative[block[target]] = target
                queue.append(target)
    new_rows = [None] * len(order)
    new_accepts = [0] * len(order)
    for old_block, number in order.items():
        state = representative[old_block]
        new_rows[number] = [order[block[t]] for t in rows[state]]
        new_accepts[number] = accepts[state]
    return new_rows, new_accepts


def _byte_partition(groups):
    sets = sorted({e.bytes for patterns in groups for p in patterns for e in p.elements},
                  key=lambda s: sorted(s))
    classes = {}
    for byte in range(256):
        signature = tuple(byte in values for values in sets)
        classes.setdefault(signature, []).append(byte)
    return sorted(classes.values())


def state_number(position):
    """Number of the n-th state: n = 0 is state 0, and states go round the four banks."""
    return (position % dm.BANKS) * 256 + position // dm.BANKS


# Tables

@dataclass
class Table:
    groups: list
    class_of_byte: list
    class_count: int
    start_states: list
    rows: dict
    accepts: dict
    deltas: dict
    records: dict = field(default_factory=dict)
    continuation_states: set = field(default_factory=set)

    @property
    def start_state(self):
        return self.start_states[0]

    @property
    def patterns(self):
        return self.groups[0]

    @property
    def states(self):
        return sorted(self.rows)

    def class_words(self):
        return [1 << self.class_of_byte[byte] for byte in range(256)]

    def free_numbers(self):
        return [n for n in range(dm.STATES) if n not in self.records]

    def register_writes(self, walker=None):
        """CLASS words, then every record as STAGE words (where they change) and COMMIT."""
        writes = [(dm.walker_address(dm.CLASS_BASE + byte, walker), word)
                  for byte, word in enumerate(self.class_words())]
        staged = [None] * 4
        for number in sorted(self.records):
            writes += _commit(number, self.records[number].encode(), staged, walker)
        return writes

    def profile_writes(self, profile, mask, fields, group=0, enable=True):
        return dm.profile_writes(profile, self.start_states[group], mask, fields, enable)

    def match(self, scan, group=0):
        return match_patterns(self.groups[group], scan)

    def next_state(self, state, byte):
        return self.rows[state][self.class_of_byte[byte]]

    def state_after(self, scan, group=0):
        """State that the automaton is in after a scan (for aiming a broken record)."""
        state = self.start_states[group]
        for byte in scan:
            state = self.next_state(state, byte)
        return state

    def tables(self):
        """Walker tables loaded with this table's writes."""
        tables = dm.WalkerTables()
        for address, data in self.register_writes():
            tables.write(address & 0xFFF, data)
        return tables


def _commit(number, word, staged, walker=None):
    writes = []
    for index, value in enumerate(dm.record_words(word)):
        if staged[index] != value:
            writes.append((dm.walker_address(dm.STAGE_BASE + index, walker), value))
            staged[index] = value
    writes.append((dm.walker_address(dm.COMMIT, walker), number))
    return writes


def compile_patterns(patterns, continuations=True):
    """Table of one group of (pattern, accept ID) pairs."""
    return compile_groups([patterns], continuations)


def compile_groups(groups, continuations=True):
    """Table of several pattern groups that share the class map, one start state each.

    With continuations=False every state must fit in one record (four deltas)."""
    groups = [[p if isinstance(p, Pattern) else parse_pattern(*p) for p in patterns]
              for patterns in groups]
    if not groups or not all(groups):
        raise CompileError("every group needs at least one pattern")

    # Byte classes and automata
    partition = _byte_partition(groups)
    representatives = [members[0] for members in partition]
    automata = [_minimize(*_Group(patterns).build(representatives)) for patterns in groups]

    # Classes with the same column in every automaton are merged
    columns = {}
    merged = []
    for index in range(len(partition)):
        key = tuple(tuple(row[index] for row in rows) for rows, _ in automata)
        merged.append(columns.setdefault(key, len(columns)))
    class_count = len(columns)
    if class_count > dm.CLASSES:
        raise CompileError(f"the patterns need {class_count} byte classes, at most {dm.CLASSES}")
    keep = sorted({merged.index(c) for c in range(class_count)})
    class_of_byte = [0] * 256
    for index, members in enumerate(partition):
        for byte in members:
            class_of_byte[byte] = merged[index]

    # State numbers
    total = sum(len(rows) for rows, _ in automata)
    if total + 1 > dm.STATES:
        raise CompileError(f"{total} states and state 0 exceed {dm.STATES} records")
    numbers = []
    position = 1
    for rows, _ in automata:
        numbers.append([state_number(position + i) for i in range(len(rows))])
        position += len(rows)

    table_rows = {}
    accepts = {}
    for (rows, group_accepts), group_numbers in zip(automata, numbers):
        for state, row in enumerate(rows):
            table_rows[group_numbers[state]] = [group_numbers[row[i]] for i in keep]
            accepts[group_numbers[state]] = group_accepts[state]
    start_states = [group_numbers[0] for group_numbers in numbers]

    # Deltas from every predecessor row, and from the all-start table at a start state
    predecessors = {state: [] for state in table_rows}
    for state, row in table_rows.items():
        for target in set(row):
            predecessors[target].append(row)
    for start in start_states:
        predecessors[start].append([start] * class_count)
    deltas = {}
    for state, row in table_rows.items():
        changed = [c for c in range(class_count)
                   if any(before[c] != row[c] for before in predecessors[state])]
        deltas[state] = [(c, row[c]) for c in changed]

    table = Table(groups, class_of_byte, class_count, start_states, table_rows, accepts, deltas)
    table.records[DEAD_STATE] = dm.Record()
    _pack_records(table, continuations)
    return table


def _pack_records(table, continuations):
    """First record of each state at its number, continuations in the next bank up."""
    free = {bank: [bank * 256 + address for address in range(256)
                   if bank * 256 + address not in table.rows and bank * 256 + address != DEAD_STATE]
            for bank in range(dm.BANKS)}
    for state in sorted(table.rows):
        chunks = [table.deltas[state][i:i + dm.DELTAS]
                  for i in range(0, len(table.deltas[state]), dm.DELTAS)] or [[]]
        if len(chunks) > 1 and not continuations:
            raise CompileError(f"state {state} needs {len(table.deltas[state])} deltas, "
                               f"more than one record holds")
        pointers = [state]
        for _ in chunks[1:]:
            bank = (pointers[-1] >> 8) % dm.BANKS
            for step in range(1, dm.BANKS + 1):
                candidates = free[(bank + step) % dm.BANKS]
                if candidates:
                    pointers.append(candidates.pop())
                    break
            else:
                raise CompileError(f"no record left for the continuations of state {state}")
        if len(chunks) > 1:
            table.continuation_states.add(state)
        for index, chunk in enumerate(chunks):
            follow = pointers[index + 1] if index + 1 < len(chunks) else None
            accept = table.accepts[state] if index == 0 else 0
            table.records[pointers[index]] = dm.Record(tuple(chunk), accept, follow)


# Broken tables

def record_writes(number, record, walker=None):
    """STAGE and COMMIT writes of one record."""
    return _commit(number, record.encode(), [None] * 4, walker)


def self_loop_writes(number, accept=0, walker=None):
    """A record at number whose continuation points back to itself."""
    return record_writes(number, dm.Record((), accept, number), walker)


def chain_writes(numbers, accept=0, walker=None):
    """A chain of records through the given numbers, the first being the state entered.

    Nine numbers give a state entry that needs an eighth continuation."""
    writes = []
    for index, number in enumerate(numbers):
        follow = numbers[index + 1] if index + 1 < len(numbers) else None
        writes += record_writes(number, dm.Record((), accept if index == 0 else 0, follow), walker)
    return writes


def class_word_writes(byte, classes, walker=None):
    """CLASS[byte] with every listed class bit set (several for a multi-hot word)."""
    word = 0
    for class_index in classes:
        word |= 1 << class_index
    return [(dm.walker_address(dm.CLASS_BASE + byte, walker), word)]


def fill_unused_writes(table, walker=None):
    """Zero records at every number the table leaves free, one COMMIT each.

    A multi-hot class word can OR its way to any number, so we write them all to keep
    every walk defined."""
    writes = [(dm.walker_address(dm.STAGE_BASE + i, walker), 0) for i in range(4)]
    for number in table.free_numbers():
        writes.append((dm.walker_address(dm.COMMIT, walker), number))
    return writes


# Example tables

PLAIN_PATTERNS = [
    ("[0-9][a-z][A-Z]", 0x000101),
    ("[a-z][a-z][0-9]", 0x000102),
    ("[A-Z][\\x00-\\x1f]+[0-9]", 0x000203),
    ("[0-9][0-9][0-9][0-9]", 0x000304),
    ("[\\x00-\\x1f][a-z]*[A-Z][A-Z]", 0x000405),
]

CONTINUATION_PATTERNS = [
    ("[\\x00-\\x1c].[\\x80-\\x8f]", 0x000011),
    ("[\\x00-\\x1c][\\x20-\\x2f]", 0x000012),
    ("[\\x00-\\x1c][\\x30-\\x3f]", 0x000013),
    ("[\\x00-\\x1c][\\x40-\\x4f]", 0x000014),
    ("[\\x00-\\x1c][\\x50-\\x5f]", 0x000015),
    ("[\\x00-\\x1c][\\x60-\\x6f][\\x70-\\x7f]", 0x000016),
]


def plain_table():
    """Table without continuation records, for the sustained workload."""
    return compile_patterns(PLAIN_PATTERNS, continuations=False)


def continuation_table():
    """Table in which about a fifth of the byte steps of uniform random bytes
    enter a state with continuation records."""
    return compile_patterns(CONTINUATION_PATTERNS)
