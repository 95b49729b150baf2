"""Testbench case folders with expected results from the reference model."""

from dataclasses import dataclass, field
from pathlib import Path

from .dfa_model import Model, SEQ_MASK, header_bytes

MAX_HEADERS = 8192
MAX_WRITES = 16384
CASE_FILES = ("counts.hex", "registers.hex", "headers.hex", "expected.hex", "source.txt")
MAX_CHOICES = 4096


@dataclass
class Phase:
    writes: list = field(default_factory=list)
    headers: list = field(default_factory=list)
    rewrites: dict = field(default_factory=dict)


def expected_results(phases, allow_unwritten=False):
    """Expected result of every header, phase by phase."""
    model = Model()
    results = []
    for phase in phases:
        for address, data in phase.writes:
            model.write(address, data)
        for index, (data, profile, seq) in enumerate(phase.headers):
            results.append(model.header(data, profile, seq, allow_unwritten, phase.rewrites.get(index)))
    return results


def write_case(directory, phases, source, allow_unwritten=False,
               max_headers=MAX_HEADERS, max_writes=MAX_WRITES):
    """Write one case folder; phases is a list of Phase with (address, data) writes
    and (data, profile, seq) headers. Returns the expected results."""
    phases = list(phases)
    if not phases:
        raise ValueError("a case has at least one phase")
    writes = [w for phase in phases for w in phase.writes]
    headers = [h for phase in phases for h in phase.headers]
    if len(writes) > max_writes:
        raise ValueError(f"{len(writes)} register writes, at most {max_writes}")
    if len(headers) > max_headers:
        raise ValueError(f"{len(headers)} headers, at most {max_headers}")

    results = expected_results(phases, allow_unwritten)

    counts = [len(writes), len(headers), len(phases)]
    first_write = 0
    first_header = 0
    for phase in phases:
        counts += [first_write, first_header]
        first_write += len(phase.writes)
        first_header += len(phase.headers)

    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    _write_lines(directory / "counts.hex", (f"{n:08x}" for n in counts))
    _write_lines(directory / "registers.hex",
                 (f"{address & 0xFFFF:04x}{data & 0xFFFFFFFF:08x}" for address, data in writes))
    _write_lines(directory / "headers.hex",
                 (f"{profile & 0xF:01x}{seq & SEQ_MASK:03x}"
                  f"{int.from_bytes(header_bytes(data), 'little'):0128x}"
                  for data, profile, seq in headers))
    _write_lines(directory / "expected.hex", (f"{r.word:012x}" for r in results))
    choices = [(index, choice) for index, r in enumerate(results) for choice in r.choices]
    if choices:
        # Headers whose result is one of several: their count first, then index and result
        if len(choices) >= MAX_CHOICES:
            raise ValueError(f"{len(choices)} result choices, fewer than {MAX_CHOICES}")
        _write_lines(directory / "choices.hex",
                     [f"{len(choices):010x}"] + [f"{index:04x}{choice:06x}" for index, choice in choices])
    (directory / "source.txt").write_text(source.rstrip("\n") + "\n")
    return results


def _write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


class Case:
    """Builder of one case: writes and headers go into the current phase."""

    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.phases = [Phase()]
        self.next_seq = 0

    def phase(self):
        self.phases.append(Phase())
        return self

    def write(self, address, data):
        self.phases[-1].writes.append((address, data))
        return self

    def writes(self, pairs):
        for address, data in pairs:
            self.write(address, data)
        return self

    def header(self, data, profile, seq=None, rewrite=None):
        """Add a header; seq defaults to a running count modulo 4096. rewrite gives the
        fields that replace the profile's while its beats are served."""
        if seq is None:
            seq = self.next_seq
        self.next_seq = (seq + 1) & SEQ_MASK
        phase = self.phases[-1]
        if rewrite is not None:
            phase.rewrites[len(phase.headers)] = list(rewrite)
        phase.headers.append((header_bytes(data), profile, seq & SEQ_MASK))
        return self

    @property
    def header_count(self):
        return sum(len(phase.headers) for phase in self.phases)

    def expected(self, allow_unwritten=False):
        return expected_results(self.phases, allow_unwritten)

    def save(self, root, allow_unwritten=False, **limits):
        return write_case(Path(root) / self.name, self.phases, self.source,
                          allow_unwritten, **limits)
