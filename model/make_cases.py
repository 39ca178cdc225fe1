#!/usr/bin/env python3
# Canvasback-GAS test case generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gas_model as gm

GENERATOR = "model/make_cases.py"
PAGERANK_DAMPING = 0xD99A


class Case:
    def __init__(self, name, damping, teleport, words, entries, iterations):
        self.name = name
        self.damping = damping
        self.teleport = teleport
        self.words = words
        self.beats = gm.pack_beats(entries)
        self.iterations = iterations
        self.header_slots = set()
        for tdata, _ in self.beats:
            for slot, entry in enumerate(gm.beat_entries(tdata)):
                if gm.decode_entry(entry).kind == gm.HEADER:
                    self.header_slots.add(slot)


def teleport_for(vertex_count):
    """Return (1 - 0.85) / vertex_count in UQ0.32, truncated."""
    return (15 << 32) // (100 * vertex_count)


def pagerank_words(rows, vertex_count, ranks):
    """Give each vertex its contribution from the out-degree in the rows."""
    out_degree = [0] * vertex_count
    for _, sources in rows:
        for source in sources:
            out_degree[source] += 1
    reciprocal = [gm.reciprocal_of(degree) for degree in out_degree]
    words = [gm.make_word(rank, gm.new_contribution(rank, reciprocal[vertex]))
             for vertex, rank in enumerate(ranks)]
    return words, reciprocal


def dense_entries(rows, reciprocal):
    entries = []
    for destination, sources in rows:
        entries += gm.row_entries(destination, reciprocal[destination], sources)
    return entries


# Workload

def make_workload():
    rng = random.Random(4096)
    vertex_count = gm.VERTICES
    rows = []
    for destination in range(vertex_count):
        in_degree = rng.randint(0, 32)
        rows.append((destination, [rng.randrange(vertex_count) for _ in range(in_degree)]))
    words, reciprocal = pagerank_words(rows, vertex_count, [(1 << 32) // vertex_count] * vertex_count)
    return Case("workload", PAGERANK_DAMPING, teleport_for(vertex_count), words,
                dense_entries(rows, reciprocal), 2)


# Small

def make_small():
    rng = random.Random(256)
    vertex_count = 256
    rows = []
    for destination in range(vertex_count):
        in_degree = rng.randint(0, 8)
        rows.append((destination, [rng.randrange(vertex_count) for _ in range(in_degree)]))
    # Spread the ranks over every magnitude, so that sums and products reach every bit
    ranks = [rng.randrange(1 << rng.randint(0, 32)) for _ in range(vertex_count)]
    words, reciprocal = pagerank_words(rows, vertex_count, ranks)
    return Case("small", 0xE3A7, teleport_for(vertex_count), words,
                dense_entries(rows, reciprocal), 2)


# Hotspot

def make_hotspot():
    rng = random.Random(5)
    vertex_count = 256
    rows_by_tile = [[] for _ in range(8)]
    for destination in range(vertex_count):
        in_degree = rng.randint(1, 16)
        sources = [5 + gm.BANKS * rng.randrange(vertex_count // gm.BANKS) for _ in range(in_degree)]
        rows_by_tile[(destination % gm.BANKS) // 2].append((destination, sources))

    # Alternate tiles 0 and 3 so that their lane 0 requests meet at bank 5
    tile_order = [0, 3, 1, 2, 4, 5, 6, 7]
    rows = []
    for turn in range(len(rows_by_tile[0])):
        for tile in tile_order:
            rows.append(rows_by_tile[tile][turn])

    # End with bursts of short rows, dealt to every tile in turn. Rows of
    # in-degree 0 close at their header, so each tile's row descriptor queue
    # fills behind a row that waits for bank 5, and the rows of in-degree 1 and
    # 2 then close against the full queue.
    bursts = []
    for tile in range(8):
        owned = [vertex for vertex in range(vertex_count) if (vertex % gm.BANKS) // 2 == tile]
        burst = []
        for number in range(48):
            in_degree = [0, 0, 1, 0, 2, 0, 1, 0][number % 8]
            sources = [5 + gm.BANKS * rng.randrange(vertex_count // gm.BANKS) for _ in range(in_degree)]
            burst.append((owned[number % len(owned)], sources))
        bursts.append(burst)
    for number in range(48):
        for burst in bursts:
            rows.append(burst[number])

    words = [gm.make_word(rng.randrange(1 << 32), rng.randrange(1 << 28)) for _ in range(vertex_count)]
    reciprocal = [rng.randrange(gm.RECIPROCAL_ONE + 1) for _ in range(vertex_count)]
    return Case("hotspot", PAGERANK_DAMPING, teleport_for(vertex_count), words,
                dense_entries(rows, reciprocal), 1)


# Extremes

def make_extremes():
    rng = random.Random(36)
    vertex_count = gm.VERTICES
    teleport = 0x80000000
    full = gm.make_word(gm.RANK_MAX, gm.RANK_MAX)

    # Damping 0x0801 keeps sums up to about 2^36 - 2^25 below rank saturation, so a
    # wrapped or 32-bit sum shows in the word, while the teleport of 0.5 lets sums near
    # the top saturate the rank.
    damping = 0x0801

    def sum_reaching(rank, base=0):
        extra = -(-((rank - teleport) << 16) // damping) - base
        assert teleport + ((damping * (base + extra)) >> 16) == rank
        return extra

    # Group the source vertices by contribution
    full_group = list(range(0, 64))
    zero_group = list(range(64, 128))
    medium_group = list(range(1024, 2048))
    fifteen_full = 15 * gm.RANK_MAX
    special = {
        128: 0x10,
        129: 0xF,
        130: sum_reaching(gm.RANK_MAX, fifteen_full),
        131: sum_reaching(1 << 32, fifteen_full),
        132: sum_reaching(teleport + 63),
        133: sum_reaching(teleport + 64),
        134: sum_reaching(teleport + 65),
    }

    words = [gm.make_word(rng.randrange(1 << 32), rng.randrange(1 << 32)) for _ in range(vertex_count)]
    for vertex in full_group + [gm.INDEX_MASK]:
        words[vertex] = full
    for vertex in zero_group:
        words[vertex] = 0
    for vertex in medium_group:
        words[vertex] = gm.make_word(rng.randrange(1 << 32), rng.randrange(0x800000, 0x1000000))
    for vertex, contribution in special.items():
        words[vertex] = gm.make_word(rng.randrange(1 << 32), contribution)

    def random_reciprocal():
        return rng.choice([0, gm.RECIPROCAL_ONE, gm.RECIPROCAL_MAX, rng.randrange(gm.RECIPROCAL_MAX + 1)])

    rows = []
    for destination in range(200, 232):
        rows.append((destination, random_reciprocal(), []))
    rows += [
        (300, gm.RECIPROCAL_ONE, [rng.choice(medium_group) for _ in range(4096)]),
        (301, gm.RECIPROCAL_ONE, full_group[:15] + [130]),
        (302, gm.RECIPROCAL_ONE, full_group[:15] + [131]),
        (303, gm.RECIPROCAL_ONE, full_group[:16]),
        (304, gm.RECIPROCAL_ONE, full_group[:17]),
        (305, gm.RECIPROCAL_ONE, full_group[:16] + [128]),
        (306, gm.RECIPROCAL_ONE, full_group[:16] + [129]),
        (307, gm.RECIPROCAL_MAX, full_group),
        (308, gm.RECIPROCAL_ONE, full_group[:2]),
        (309, gm.RECIPROCAL_MAX, [132]),
        (310, gm.RECIPROCAL_MAX, [133]),
        (311, gm.RECIPROCAL_MAX, [134]),
        (312, gm.RECIPROCAL_ONE, [rng.randrange(vertex_count) for _ in range(5)]),
        (313, 0, [rng.randrange(vertex_count) for _ in range(5)]),
        (314, gm.RECIPROCAL_MAX, zero_group[:7]),
        (10, gm.RECIPROCAL_ONE, zero_group[:4]),
        (11, gm.RECIPROCAL_ONE, full_group[:20]),
        (70, gm.RECIPROCAL_ONE, full_group[:20]),
        (0, gm.RECIPROCAL_ONE, [gm.INDEX_MASK, 0, gm.INDEX_MASK]),
        (gm.INDEX_MASK, gm.RECIPROCAL_MAX, [0, gm.INDEX_MASK]),
    ]

    # Check that the chosen rows land on their boundaries
    def outcome(destination):
        reciprocal, sources = [(r, s) for d, r, s in rows if d == destination][0]
        total = sum(gm.word_contribution(words[source]) for source in sources)
        rank = teleport + ((damping * min(total, gm.SUM_MAX)) >> 16)
        return total, rank, (min(rank, gm.RANK_MAX) * reciprocal) >> 24

    assert (1 << 32) < outcome(300)[0] < gm.SUM_MAX and outcome(300)[1] < gm.RANK_MAX
    assert outcome(301)[1] == gm.RANK_MAX and outcome(302)[1] == 1 << 32
    assert outcome(303)[0] == gm.SUM_MAX - 15 and outcome(304)[0] > gm.SUM_MAX
    assert outcome(305)[0] == gm.SUM_MAX + 1 and outcome(306)[0] == gm.SUM_MAX
    assert (1 << 32) < outcome(308)[0] and outcome(308)[1] < gm.RANK_MAX
    assert [outcome(vertex)[2] for vertex in (309, 310, 311)] == [0xFFFFFFFD, gm.RANK_MAX, (1 << 32) + 1]

    # Keep random rows off the chosen destinations so that their words stay visible
    chosen = set(destination for destination, _, _ in rows) | {400}
    for _ in range(160):
        destination = rng.choice([vertex for vertex in range(vertex_count) if vertex not in chosen])
        in_degree = rng.randint(0, 40)
        rows.append((destination, random_reciprocal(),
                     [rng.randrange(vertex_count) for _ in range(in_degree)]))
    rng.shuffle(rows)

    # Place the rows for vertex 400 last, in this order, so the in-degree 0 row sets the word
    rows += [
        (400, gm.RECIPROCAL_ONE, full_group[:2]),
        (400, gm.RECIPROCAL_MAX, [rng.randrange(vertex_count) for _ in range(9)]),
        (400, 0x555555, []),
    ]

    entries = []
    for destination, reciprocal, sources in rows:
        entries += gm.row_entries(destination, reciprocal, sources)
    return Case("extremes", damping, teleport, words, entries, 1)


# Products

def make_products():
    rng = random.Random(49)
    vertex_count = 512
    damping = 0x1F9F
    teleport = teleport_for(vertex_count)

    # Give one vertex in each bank a full contribution, and let every other
    # vertex carry the remainder of exactly one row's sum.
    full_vertices = list(range(vertex_count - gm.BANKS, vertex_count))
    destinations = list(range(vertex_count - gm.BANKS))
    partners = destinations[:]
    rng.shuffle(partners)
    contributions = {}

    # Sweep damping x sum + teleport from 2^44 to past the rank's saturation at
    # 2^48, so that the upper carries of the product tree decide the word. A low
    # damping with bits 10 to 12 set lets sums above 2^34 stay below saturation.
    rows = []
    for destination, partner in zip(destinations, partners):
        total = int(2 ** rng.uniform(44, 49.5))
        target = max(0, total - (teleport << 16)) // damping
        fulls = min(target // gm.RANK_MAX, 17)
        contributions[partner] = min(target - fulls * gm.RANK_MAX, gm.RANK_MAX)
        sources = [rng.choice(full_vertices) for _ in range(fulls)] + [partner]
        rng.shuffle(sources)
        rows.append((destination, rng.randrange(gm.RECIPROCAL_MAX + 1), sources))
    rng.shuffle(rows)

    words = []
    for vertex in range(vertex_count):
        contribution = gm.RANK_MAX if vertex in full_vertices else contributions[vertex]
        words.append(gm.make_word(rng.randrange(1 << 32), contribution))

    entries = []
    for destination, reciprocal, sources in rows:
        entries += gm.row_entries(destination, reciprocal, sources)
    return Case("products", damping, teleport, words, entries, 1)


# Malformed

def make_malformed():
    rng = random.Random(13)
    vertex_count = 256

    def spare():
        return rng.randrange(gm.SPARE_MASK + 1)

    def unused():
        return [rng.randrange(gm.VERTICES) for _ in range(3)]

    def source():
        return rng.randrange(vertex_count)

    def noise():
        return [gm.empty_entry(rng.randrange(1 << 62)), gm.reserved_entry(rng.randrange(1 << 62))]

    def source_entries(count):
        entries = []
        while count:
            take = min(count, rng.randint(1, 4))
            entries.append(gm.sources_entry([source() for _ in range(take)], spare(), unused()))
            count -= take
            if rng.random() < 0.15:
                entries.append(rng.choice(noise()))
        return entries

    # Sources and filler before the first header
    entries = [
        gm.sources_entry([source() for _ in range(3)], spare(), unused()),
        gm.empty_entry(rng.randrange(1 << 62)),
        gm.reserved_entry(rng.randrange(1 << 62)),
        gm.sources_entry([source() for _ in range(4)], spare(), unused()),
        gm.sources_entry([source()], spare(), unused()),
    ]

    destinations = [vertex for vertex in range(vertex_count) if rng.random() >= 0.125]
    destinations.insert(destinations.index(100), 77)
    for number, destination in enumerate(destinations):
        in_degree = rng.randint(0, 10)
        entries.append(gm.header_entry(destination, in_degree, rng.randrange(gm.RECIPROCAL_MAX + 1), spare()))
        style = number % 4

        # Overfill the last entry of the row
        if style == 1 and in_degree:
            body = source_entries(in_degree - 1)
            body.append(gm.sources_entry([source() for _ in range(rng.randint(2, 4))], spare(), unused()))
            entries += body

        # Follow the row with whole entries that it has no room for
        elif style == 2:
            entries += source_entries(in_degree)
            entries += source_entries(rng.randint(1, 6))

        # Leave the row short, so that the next header cuts it
        elif style == 3 and in_degree:
            entries += source_entries(rng.randint(0, in_degree - 1))

        else:
            entries += source_entries(in_degree)

        if rng.random() < 0.3:
            entries += rng.sample(noise(), rng.randint(1, 2))

    # End the stream 4 sources into a row of 9
    entries.append(gm.header_entry(200, 9, gm.RECIPROCAL_ONE, spare()))
    entries += [gm.sources_entry([source() for _ in range(3)], spare(), unused()),
                gm.reserved_entry(rng.randrange(1 << 62)),
                gm.sources_entry([source()], spare(), unused())]
    while len(entries) % gm.ENTRIES_PER_BEAT != 3:
        entries.insert(-2, gm.empty_entry())
    entries.append(gm.empty_entry(rng.randrange(1 << 62)))

    words = [gm.make_word(rng.randrange(1 << 32), rng.randrange(1 << 28)) for _ in range(vertex_count)]
    case = Case("malformed", gm.DAMPING_MAX, 0x01000000, words, entries, 1)
    last_row = gm.parse_stream(case.beats)[-1]
    assert (last_row.destination, last_row.in_degree, len(last_row.sources)) == (200, 9, 4)
    return case


# Tiny

def make_tiny():
    rng = random.Random(8)
    vertex_count = 8
    rows = []
    for destination in range(vertex_count):
        in_degree = rng.randint(0, 4)
        rows.append((destination, [rng.randrange(vertex_count) for _ in range(in_degree)]))
    ranks = [rng.randrange(1 << 29) for _ in range(vertex_count)]
    words, reciprocal = pagerank_words(rows, vertex_count, ranks)
    return Case("tiny", PAGERANK_DAMPING, teleport_for(vertex_count), words,
                dense_entries(rows, reciprocal), 2)


# Starved tile

def make_starved():
    rng = random.Random(77)
    vertex_count = 256
    owned = [[vertex for vertex in range(vertex_count) if (vertex % gm.BANKS) // 2 == tile] for tile in range(8)]

    def random_sources(in_degree):
        return [rng.randrange(vertex_count) for _ in range(in_degree)]

    # Give tile 3 long rows, each followed by short rows of the other tiles. Tile 3
    # runs out of credits while its rows fill the feeder's window, and the other
    # tiles' entries pass its beats.
    rows = []
    for number in range(24):
        rows.append((owned[3][number], random_sources(rng.randint(48, 96))))
        for tile in (0, 1, 2, 4, 5, 6, 7):
            rows.append((owned[tile][number], random_sources(rng.randint(0, 6))))

    # End on a long row of tile 3, so that the other tiles take their end markers first
    rows.append((owned[3][24], random_sources(80)))

    ranks = [rng.randrange(1 << 29) for _ in range(vertex_count)]
    words, reciprocal = pagerank_words(rows, vertex_count, ranks)
    return Case("starved", PAGERANK_DAMPING, teleport_for(vertex_count), words,
                dense_entries(rows, reciprocal), 2)


# Output

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("// Generated by %s, do not edit\n" % GENERATOR)
        for line in lines:
            handle.write(line + "\n")


def write_case(case, out_dir):
    vertex_count = len(case.words)
    block = gm.Block()
    block.load(case.words)

    expected = []
    residuals = []
    for _ in range(case.iterations):
        result = block.iterate(case.beats, case.damping, case.teleport)
        expected += block.unload(vertex_count)
        residuals.append(result.residual)

    folder = os.path.join(out_dir, case.name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "params.hex"), [
        "%04x" % case.damping,
        "%08x" % case.teleport,
        "%04x" % vertex_count,
        "%02x" % case.iterations,
        "%08x" % len(case.beats),
        "%08x" % result.sources,
    ])
    write_lines(os.path.join(folder, "vertices.hex"), ["%016x" % word for word in case.words])
    write_lines(os.path.join(folder, "edges.hex"),
                ["%065x" % ((int(tlast) << 256) | tdata) for tdata, tlast in case.beats])
    write_lines(os.path.join(folder, "expected.hex"), ["%016x" % word for word in expected])
    write_lines(os.path.join(folder, "residual.hex"), ["%012x" % value for value in residuals])

    size = sum(os.path.getsize(os.path.join(folder, name)) for name in os.listdir(folder))
    print("%-9s %4d vertices, %2d iteration(s), %5d rows, %5d beats, %6d sources, "
          "%5.2f sources per beat, header slots %s, %7d bytes"
          % (case.name, vertex_count, case.iterations, result.rows, len(case.beats), result.sources,
             result.sources / len(case.beats), "".join(str(slot) for slot in sorted(case.header_slots)),
             size))
    for number, value in enumerate(residuals, 1):
        print("%-9s residual after iteration %d: 0x%012x" % ("", number, value))


def main():
    parser = argparse.ArgumentParser(description="Write the Canvasback-GAS test cases.")
    default_out = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--out", default=default_out, help="folder that receives one folder per case")
    arguments = parser.parse_args()

    builders = [make_workload, make_small, make_hotspot, make_extremes, make_products, make_malformed, make_tiny,
                make_starved]
    for builder in builders:
        case = builder()
        print("%-9s built, writing" % case.name)
        write_case(case, arguments.out)
    print("cases written to %s" % os.path.normpath(arguments.out))


if __name__ == "__main__":
    main()
