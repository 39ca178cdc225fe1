#!/usr/bin/env python3
# Reference model self-test

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gas_model as gm

FULL = 0xFFFFFFFF
failures = []


def check(name, got, expected):
    if got == expected:
        print("PASS %s" % name)
    else:
        print("FAIL %s: got %s, expected %s" % (name, hex_or_list(got), hex_or_list(expected)))
        failures.append(name)


def check_raises(name, action):
    try:
        action()
    except ValueError as error:
        print("PASS %s (%s)" % (name, error))
        return
    print("FAIL %s: no error raised" % name)
    failures.append(name)


def hex_or_list(value):
    if isinstance(value, int):
        return "0x%x" % value
    return str(value)


def beats_of(entries):
    return gm.pack_beats(entries)


# Partial sum at 36 bits
check("sum of 16 full contributions", gm.saturating_sum([FULL] * 16), 0xFFFFFFFF0)
check("sum of 17 full contributions saturates", gm.saturating_sum([FULL] * 17), 0xFFFFFFFFF)
check("sum reaching 2^36 - 1 exactly", gm.saturating_sum([FULL] * 16 + [0xF]), 0xFFFFFFFFF)
check("sum carrying into bit 36 saturates", gm.saturating_sum([FULL] * 16 + [0x10]), 0xFFFFFFFFF)
check("sum of no sources", gm.saturating_sum([]), 0)

# New rank and truncation
check("rank, damping 0.5 of 1.0", gm.new_rank(0x8000, 0, 0x100000000), 0x80000000)
check("rank, damping 0xD99A of 1.0 plus teleport",
      gm.new_rank(0xD99A, 0x26666, 0x100000000), 0xD99C6666)
check("rank, product below one lsb truncates to 0", gm.new_rank(0x0001, 7, 0xFFFF), 7)
check("rank, product 0x1FFFF truncates to 1", gm.new_rank(0x0001, 7, 0x1FFFF), 8)
check("rank, teleport alone at maximum", gm.new_rank(0xFFFF, FULL, 0), FULL)
check("rank, 2^32 saturates", gm.new_rank(0x0001, FULL, 0x10000), FULL)
check("rank, saturated sum and damping 0xFFFF", gm.new_rank(0xFFFF, 0, 0xFFFFFFFFF), FULL)
check("rank, 0xFFFF x (2^36 - 1) before saturation",
      (0xFFFF * 0xFFFFFFFFF) >> 16, 0xFFFEFFFFF)

# New contribution and reciprocal
check("contribution, reciprocal 1.0 is exact", gm.new_contribution(0x12345678, 0x1000000), 0x12345678)
check("contribution, reciprocal 0", gm.new_contribution(FULL, 0), 0)
check("contribution, 1.5 truncates to 1", gm.new_contribution(3, 0x800000), 1)
check("contribution, 0x80000000 x max reciprocal", gm.new_contribution(0x80000000, 0x1FFFFFF), 0xFFFFFF80)
check("contribution, 0x80000001 x max reciprocal", gm.new_contribution(0x80000001, 0x1FFFFFF), 0xFFFFFF81)
check("contribution, full rank x max reciprocal saturates", gm.new_contribution(FULL, 0x1FFFFFF), FULL)
check("reciprocal of out-degree 1", gm.reciprocal_of(1), 0x1000000)
check("reciprocal of out-degree 3", gm.reciprocal_of(3), 0x555555)
check("reciprocal of out-degree 0", gm.reciprocal_of(0), 0)

# Change and residual
check("change, rank falls", gm.rank_change(0x10, FULL), 0xFFFFFFEF)
check("change, rank rises", gm.rank_change(FULL, 0), FULL)
check("residual wraps at 2^48", gm.add_residual((1 << 48) - 1, 2), 1)

# Entry encoding against hand-packed bits
check("header entry bits", gm.header_entry(0x005, 3, 0x1000000), 0x4002000000003005)
check("header entry, in-degree 4096 and spare bits",
      gm.header_entry(0xFFF, 4096, 0x1FFFFFF, 0xABC), 0x6AF3FFFFFF000FFF)
check("sources entry bits, count 3", gm.sources_entry([0x00A, 0x00B, 0x00C]), 0x800200000C00B00A)
check("sources entry, unused slot carries 0x123",
      gm.sources_entry([0x00A, 0x00B, 0x00C], unused=[0x123]), 0x800212300C00B00A)

# Entry decoding
decoded = gm.decode_entry(0x6AF3FFFFFF000FFF)
check("decode header fields", (decoded.kind, decoded.destination, decoded.in_degree, decoded.reciprocal),
      (gm.HEADER, 0xFFF, 4096, 0x1FFFFFF))
check("decode sources, count 1", gm.decode_entry(0xBFFCFFFFFFFFF123).sources, (0x123,))
check("decode sources, count 4", gm.decode_entry(0x8003004003002001).sources, (1, 2, 3, 4))
check("decode reserved", gm.decode_entry(0xC000000000003005).kind, gm.RESERVED)
check("decode empty with payload", gm.decode_entry(0x0000000000003005).kind, gm.EMPTY)

# Beat layout, entry 0 in bits 63:0
beat = gm.make_beat([0x1, 0x2, 0x3, 0x4])
check("beat entry slots", beat, 0x0000000000000004000000000000000300000000000000020000000000000001)
check("beat split", gm.beat_entries(beat), [1, 2, 3, 4])
check("pack pads the last beat and sets tlast",
      [(hex(tdata), tlast) for tdata, tlast in beats_of([gm.empty_entry(5)] * 5)],
      [(hex(gm.make_beat([5, 5, 5, 5])), False), (hex(gm.make_beat([5, 0, 0, 0])), True)])

# Stream rules
header = gm.header_entry
sources = gm.sources_entry
rows = gm.parse_stream(beats_of([
    sources([1, 2]),
    gm.reserved_entry(0x1234),
    header(7, 3, 0x1000000, 0xFFF),
    gm.empty_entry(0x55),
    sources([4, 5]),
    gm.reserved_entry(),
    sources([6, 8, 9], unused=[0xFFF]),
    sources([10]),
    header(8, 0, 0),
    sources([11]),
    header(9, 5, 0x800000),
    sources([12, 13]),
]))
check("orphan sources ignored, extra sources ignored, short last row kept",
      [tuple(row) for row in rows],
      [(7, 3, 0x1000000, (4, 5, 6)), (8, 0, 0, ()), (9, 5, 0x800000, (12, 13))])
check("row cut short by a header is applied with what it received",
      [tuple(row) for row in gm.parse_stream(beats_of([header(1, 2, 0), sources([3]), header(2, 0, 0), sources([4])]))],
      [(1, 2, 0, (3,)), (2, 0, 0, ())])
check_raises("tlast before the last beat is refused",
             lambda: gm.parse_stream([(0, True), (0, True)]))

# One iteration worked by hand
block = gm.Block()
block.load([
    gm.make_word(0x40000000, 0x20000000),
    gm.make_word(0x40000000, 0x40000000),
    gm.make_word(0x10000000, 0x60000000),
    gm.make_word(0x30000000, 0x00000001),
])
result = block.iterate(beats_of(
    gm.row_entries(0, 0x800000, [1, 2])
    + gm.row_entries(1, 0x1000000, [])
    + gm.row_entries(2, 0x1000000, [3])
), 0x8000, 0x10000000)

# Vertex 0: sum 0xA0000000, rank 0x10000000 + 0x50000000, contribution rank / 2
# Vertex 1: in-degree 0, rank = teleport
# Vertex 2: sum 1, half of it truncates away
# Vertex 3: no row, so set B keeps the loaded word
check("hand iteration words", block.unload(4), [
    gm.make_word(0x60000000, 0x30000000),
    gm.make_word(0x10000000, 0x10000000),
    gm.make_word(0x10000000, 0x10000000),
    gm.make_word(0x30000000, 0x00000001),
])
check("hand iteration residual", result.residual, 0x20000000 + 0x30000000 + 0)
check("hand iteration rows and sources", (result.rows, result.sources), (3, 3))
check("hand iteration swaps to set B", block.set_name(), "B")

# Duplicate rows: each adds to the residual, the last one sets the word
block = gm.Block()
block.load([gm.make_word(0x100, 0x100), gm.make_word(0, 0x1000)])
result = block.iterate(beats_of(
    gm.row_entries(0, 0x1000000, [1])
    + gm.row_entries(0, 0x800000, [1, 1])
), 0x8000, 0)
check("duplicate rows, last word wins", block.unload(1), [gm.make_word(0x1000, 0x800)])
check("duplicate rows, both changes counted", result.residual, (0x800 - 0x100) + (0x1000 - 0x100))

# A vertex without a row keeps what the next set last received
block = gm.Block()
block.load([gm.make_word(0x10, 0x10), gm.make_word(0x20, 0x20)])
with_row = beats_of(gm.row_entries(0, 0x1000000, []) + gm.row_entries(1, 0x1000000, []))
without_row = beats_of(gm.row_entries(0, 0x1000000, []))
block.iterate(with_row, 0, 0x99)
check("iteration 1 writes vertex 1 into set B", block.unload(2)[1], gm.make_word(0x99, 0x99))
block.iterate(without_row, 0, 0x77)
check("iteration 2 leaves vertex 1 with the loaded word in set A",
      block.unload(2), [gm.make_word(0x77, 0x77), gm.make_word(0x20, 0x20)])
block.iterate(without_row, 0, 0x55)
check("iteration 3 leaves vertex 1 with the set B word from iteration 1",
      block.unload(2), [gm.make_word(0x55, 0x55), gm.make_word(0x99, 0x99)])

# Reads of words never loaded
block = gm.Block()
block.load([0])
check_raises("source never loaded is refused",
             lambda: block.iterate(beats_of(gm.row_entries(0, 0, [1])), 0, 0))

print()
if failures:
    print("MODEL TEST FAIL: %d of the checks above failed" % len(failures))
    sys.exit(1)
print("MODEL TEST PASS")
