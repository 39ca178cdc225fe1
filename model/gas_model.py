# Canvasback-GAS reference model

from collections import namedtuple

VERTICES = 4096
BANKS = 16

RANK_MAX = (1 << 32) - 1
SUM_MAX = (1 << 36) - 1
RESIDUAL_MODULUS = 1 << 48
DAMPING_MAX = (1 << 16) - 1
RECIPROCAL_ONE = 1 << 24
RECIPROCAL_MAX = (1 << 25) - 1
IN_DEGREE_MAX = (1 << 13) - 1
INDEX_MASK = VERTICES - 1

EMPTY = 0
HEADER = 1
SOURCES = 2
RESERVED = 3

ENTRY_BITS = 64
ENTRY_MASK = (1 << ENTRY_BITS) - 1
ENTRIES_PER_BEAT = 4
SPARE_MASK = (1 << 12) - 1
PAYLOAD_MASK = (1 << 62) - 1

Entry = namedtuple("Entry", "kind destination in_degree reciprocal sources")
Row = namedtuple("Row", "destination in_degree reciprocal sources")
IterationResult = namedtuple("IterationResult", "residual rows sources")


# Arithmetic

def saturating_sum(contributions):
    total = 0
    for value in contributions:
        total = min(SUM_MAX, total + value)
    return total


def new_rank(damping, teleport, total):
    return min(RANK_MAX, teleport + ((damping * total) >> 16))


def new_contribution(rank, reciprocal):
    return min(RANK_MAX, (rank * reciprocal) >> 24)


def rank_change(rank, old_rank):
    return abs(rank - old_rank)


def add_residual(residual, change):
    return (residual + change) % RESIDUAL_MODULUS


def reciprocal_of(out_degree):
    if out_degree == 0:
        return 0
    return RECIPROCAL_ONE // out_degree


# Vertex words

def make_word(rank, contribution):
    return (rank << 32) | contribution


def word_rank(word):
    return word >> 32


def word_contribution(word):
    return word & RANK_MAX


# Entry encoding

def header_entry(destination, in_degree, reciprocal, spare=0):
    assert 0 <= destination <= INDEX_MASK
    assert 0 <= in_degree <= IN_DEGREE_MAX
    assert 0 <= reciprocal <= RECIPROCAL_MAX
    assert 0 <= spare <= SPARE_MASK
    return (HEADER << 62) | (spare << 50) | (reciprocal << 25) | (in_degree << 12) | destination


def sources_entry(sources, spare=0, unused=(0, 0, 0)):
    """Unused slots carry the values in unused, which the block must ignore."""
    count = len(sources)
    assert 1 <= count <= 4
    assert 0 <= spare <= SPARE_MASK
    slots = list(sources) + list(unused)[:4 - count]
    entry = (SOURCES << 62) | (spare << 50) | ((count - 1) << 48)
    for slot, index in enumerate(slots):
        assert 0 <= index <= INDEX_MASK
        entry |= index << (12 * slot)
    return entry


def empty_entry(payload=0):
    assert 0 <= payload <= PAYLOAD_MASK
    return (EMPTY << 62) | payload


def reserved_entry(payload=0):
    assert 0 <= payload <= PAYLOAD_MASK
    return (RESERVED << 62) | payload


def decode_entry(entry):
    kind = (entry >> 62) & 3
    if kind == HEADER:
        return Entry(kind, entry & INDEX_MASK, (entry >> 12) & IN_DEGREE_MAX,
                     (entry >> 25) & RECIPROCAL_MAX, ())
    if kind == SOURCES:
        count = ((entry >> 48) & 3) + 1
        sources = tuple((entry >> (12 * slot)) & INDEX_MASK for slot in range(count))
        return Entry(kind, None, None, None, sources)
    return Entry(kind, None, None, None, ())


# Beat packing

def make_beat(entries):
    assert len(entries) == ENTRIES_PER_BEAT
    tdata = 0
    for slot, entry in enumerate(entries):
        assert 0 <= entry <= ENTRY_MASK
        tdata |= entry << (ENTRY_BITS * slot)
    return tdata


def beat_entries(tdata):
    return [(tdata >> (ENTRY_BITS * slot)) & ENTRY_MASK for slot in range(ENTRIES_PER_BEAT)]


def pack_beats(entries):
    """Pad the last beat with empty entries and mark it with tlast."""
    padded = list(entries)
    while not padded or len(padded) % ENTRIES_PER_BEAT:
        padded.append(empty_entry())
    beats = []
    for start in range(0, len(padded), ENTRIES_PER_BEAT):
        beats.append((make_beat(padded[start:start + ENTRIES_PER_BEAT]), False))
    beats[-1] = (beats[-1][0], True)
    return beats


def row_entries(destination, reciprocal, sources):
    """Encode one well-formed row, packed densely."""
    entries = [header_entry(destination, len(sources), reciprocal)]
    for start in range(0, len(sources), 4):
        entries.append(sources_entry(sources[start:start + 4]))
    return entries


# Stream parsing

def parse_stream(beats):
    """Return the rows of one iteration's stream, as the block applies them.

    A row that is still short of its in-degree when the next header or the end
    of the stream arrives is applied with the sources that it received.
    """
    if not beats or not beats[-1][1] or any(tlast for _, tlast in beats[:-1]):
        raise ValueError("a stream must carry tlast on its last beat only")

    rows = []
    open_row = None
    for tdata, _ in beats:
        for entry in beat_entries(tdata):
            decoded = decode_entry(entry)

            if decoded.kind == HEADER:
                if open_row is not None:
                    rows.append(Row(open_row[0], open_row[1], open_row[2], tuple(open_row[3])))
                open_row = (decoded.destination, decoded.in_degree, decoded.reciprocal, [])

            elif decoded.kind == SOURCES and open_row is not None:
                room = open_row[1] - len(open_row[3])
                open_row[3].extend(decoded.sources[:room])

    if open_row is not None:
        rows.append(Row(open_row[0], open_row[1], open_row[2], tuple(open_row[3])))
    return rows


# Block state

class Block:
    """Both vertex sets, with None for words that were never written."""

    def __init__(self):
        self.sets = [[None] * VERTICES, [None] * VERTICES]
        self.current = 0

    def set_name(self):
        return "AB"[self.current]

    def load(self, words):
        for index, word in enumerate(words):
            assert 0 <= word < (1 << 64)
            vertex = index % VERTICES
            self.sets[0][vertex] = word
            self.sets[1][vertex] = word

    def read(self, vertex):
        word = self.sets[self.current][vertex]
        if word is None:
            raise ValueError("vertex %d of set %s read before it was written"
                             % (vertex, self.set_name()))
        return word

    def unload(self, count):
        return [self.read(vertex) for vertex in range(min(count, VERTICES))]

    def iterate(self, beats, damping, teleport):
        assert 0 <= damping <= DAMPING_MAX
        assert 0 <= teleport <= RANK_MAX
        rows = parse_stream(beats)
        next_set = self.sets[1 - self.current]
        residual = 0
        applied = 0

        # Read only the current set, so duplicate rows all see the same old word
        for row in rows:
            total = saturating_sum(word_contribution(self.read(source)) for source in row.sources)
            rank = new_rank(damping, teleport, total)
            contribution = new_contribution(rank, row.reciprocal)
            old_rank = word_rank(self.read(row.destination))
            residual = add_residual(residual, rank_change(rank, old_rank))
            next_set[row.destination] = make_word(rank, contribution)
            applied += len(row.sources)

        self.current = 1 - self.current
        return IterationResult(residual, len(rows), applied)
