#!/usr/bin/env python3
# UPC engine testbench cases

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import upc_model as model
from upc_model import Beat, Event

EXPERTS = 8

# Events of the testbench alone; the model passes them by as points in the stream
EVENT_OUTPUT_HOLD = 5
EVENT_CHECK_REFUSED = 6

# Causes of a refusal, as the testbench tells them from the port
CAUSE_WORD = 1
CAUSE_BANK = 2
CAUSE_TOKEN = 3

# Values seen by the special-values run
SPECIAL_ELEMENTS = [
    0x0000, 0x8000, 0x0001, 0x8001, 0x0040, 0x8040, 0x007F, 0x0080, 0x0081, 0x3F80, 0xBF80,
    0x3F81, 0x7F00, 0x7F7F, 0xFF7F, 0x7F80, 0xFF80, 0x7FC0, 0xFFC0, 0x7F81, 0x0100, 0x1F80,
    0x4300, 0x3B80, 0xB3C0, 0x5F80,
]
SPECIAL_GATES = [
    0x3F80, 0x4300, 0x4280, 0x42FE, 0x0001, 0x0040, 0x7F00, 0x7F80, 0xFF80, 0x0000, 0x8000,
    0x7FC0, 0x3F00, 0xBF80, 0x5F00, 0x2000,
]


def random_element(rng):
    if rng.random() < 0.02:
        return rng.choice([0x0000, 0x8000])
    return (rng.getrandbits(1) << 15) | (rng.randrange(112, 136) << 7) | rng.getrandbits(7)


def random_gate(rng):
    return (rng.randrange(118, 127) << 7) | rng.getrandbits(7)


def random_data(rng):
    return model.data_of([random_element(rng) for _ in range(model.ELEMENTS)])


def row(rng, token, gate, chunks, gap=0):
    beats = []
    for position, chunk in enumerate(chunks):
        beats.append(Beat(random_data(rng), token, chunk, gate, False, gap if position == 0 else 0))
    return beats


def end_tile(beats):
    beats[-1].end = True
    return beats


def routed_tile(rng, experts_per_token, tokens=model.TOKENS, gap_chance=0.0):
    """Rows of one tile in expert order, each token routed to its own set of experts."""
    routes = {expert: [] for expert in range(EXPERTS)}
    for token in range(tokens):
        for expert in rng.sample(range(EXPERTS), experts_per_token):
            routes[expert].append(token)
    beats = []
    for expert in range(EXPERTS):
        for token in routes[expert]:
            for beat in row(rng, token, random_gate(rng), range(model.CHUNKS)):
                if rng.random() < gap_chance:
                    beat.gap = rng.randrange(1, 4)
                beats.append(beat)
    return end_tile(beats)


def other_chunks(rng, chunk, count):
    choices = [other for other in range(model.CHUNKS) if other != chunk]
    rng.shuffle(choices)
    return choices[:count]


# Runs

def case_workload(rng):
    entries = []
    for _ in range(4):
        entries += routed_tile(rng, 2)
    return entries


def case_one_expert(rng):
    entries = []
    for _ in range(4):
        entries += routed_tile(rng, 1)
    return entries


def hazard_tile(rng):
    beats = []

    # A long stream on one bank, which holds back the drain of the previous tile there
    chunk = rng.randrange(model.CHUNKS)
    for _ in range(160):
        beats.append(Beat(random_data(rng), rng.randrange(model.TOKENS), chunk, random_gate(rng)))

    # Pairs on one word and on one bank at every distance
    for distance in range(1, 8):
        for same_token in (True, False):
            token = rng.randrange(model.TOKENS)
            chunk = rng.randrange(model.CHUNKS)
            second = token if same_token else (token + 1 + rng.randrange(model.TOKENS - 1)) % 128
            beats.append(Beat(random_data(rng), token, chunk, random_gate(rng)))
            for filler in other_chunks(rng, chunk, distance - 1):
                beats.append(Beat(random_data(rng), rng.randrange(128), filler, random_gate(rng)))
            beats.append(Beat(random_data(rng), second, chunk, random_gate(rng)))

    # Pairs separated by idle cycles
    for gap in range(0, 12):
        token = rng.randrange(model.TOKENS)
        chunk = rng.randrange(model.CHUNKS)
        beats.append(Beat(random_data(rng), token, chunk, random_gate(rng)))
        beats.append(Beat(random_data(rng), token, chunk, random_gate(rng), False, gap))

    # Runs on one bank over a few tokens
    for _ in range(6):
        chunk = rng.randrange(model.CHUNKS)
        tokens = rng.sample(range(model.TOKENS), 3)
        for _ in range(rng.randrange(10, 20)):
            beats.append(Beat(random_data(rng), rng.choice(tokens), chunk, random_gate(rng)))

    # Runs on one word
    for _ in range(4):
        token = rng.randrange(model.TOKENS)
        chunk = rng.randrange(model.CHUNKS)
        for _ in range(rng.randrange(6, 12)):
            beats.append(Beat(random_data(rng), token, chunk, random_gate(rng)))

    # Rows in any chunk order, with repeats
    for _ in range(40):
        token = rng.randrange(model.TOKENS)
        if rng.random() < 0.5:
            chunks = rng.sample(range(model.CHUNKS), model.CHUNKS)
        else:
            chunks = [rng.randrange(model.CHUNKS) for _ in range(model.CHUNKS)]
        beats += row(rng, token, random_gate(rng), chunks)

    # Two rows interleaved
    for _ in range(8):
        first, second = rng.sample(range(model.TOKENS), 2)
        for chunk in range(model.CHUNKS):
            beats.append(Beat(random_data(rng), first, chunk, random_gate(rng)))
            beats.append(Beat(random_data(rng), second, chunk, random_gate(rng)))
    return end_tile(beats)


def boundary_pairs(rng):
    """Pairs on one token and chunk that straddle a tile change at every distance.

    The later beat belongs to the next tile, so it must neither forward nor wait on the
    earlier one. Tiles send 8 tokens here, and each pair starts once every word before it was
    taken, so the tokens it uses (0 to 7) are released and nothing waits.
    """
    tokens = 8
    entries = []
    for distance in range(1, 8):
        for end_position in sorted({0, distance // 2, distance - 1}):
            entries.append(Event(model.EVENT_TOKENS, tokens))
            token = rng.randrange(tokens)
            chunk = rng.randrange(model.CHUNKS)
            fillers = other_chunks(rng, chunk, 7)
            beats = [Beat(random_data(rng), token, chunk, random_gate(rng))]
            for position in range(distance - 1):
                beats.append(Beat(random_data(rng), rng.randrange(tokens), fillers[position],
                                  random_gate(rng)))
            beats[end_position].end = True
            beats.append(Beat(random_data(rng), token, chunk, random_gate(rng)))
            for filler in fillers[:3]:
                beats.append(Beat(random_data(rng), rng.randrange(tokens), filler, random_gate(rng)))
            entries += beats

    # Both beats in the new tile, just after the tile change, with older beats of the old
    # tile still in flight behind them
    for distance in range(1, 8):
        for lead in range(3):
            entries.append(Event(model.EVENT_TOKENS, tokens))
            token = rng.randrange(tokens)
            chunk = rng.randrange(model.CHUNKS)
            fillers = other_chunks(rng, chunk, 7)
            beats = [Beat(random_data(rng), rng.randrange(tokens), filler, random_gate(rng))
                     for filler in fillers[distance - 1:distance + lead]]
            beats[-1].end = True
            beats.append(Beat(random_data(rng), token, chunk, random_gate(rng)))
            for position in range(distance - 1):
                beats.append(Beat(random_data(rng), rng.randrange(tokens), fillers[position],
                                  random_gate(rng)))
            beats.append(Beat(random_data(rng), token, chunk, random_gate(rng)))
            entries += beats
    entries += end_tile([Beat(random_data(rng), rng.randrange(tokens), rng.randrange(model.CHUNKS),
                              random_gate(rng))])
    return entries


def case_hazards(rng):
    entries = []
    for _ in range(3):
        entries += hazard_tile(rng)
    entries += boundary_pairs(rng)
    return entries


def output_hold(cycles):
    return Event(EVENT_OUTPUT_HOLD, argument=cycles)


def expect_refused(cause, cycles):
    return Event(EVENT_CHECK_REFUSED, argument=cycles, detail=cause)


def queued_short_tile(rng):
    """A short tile ends while the other tile's drain is stalled, so its own drain is queued.

    The next fill of the stalled tile is refused until the output moves and its drain releases
    the token, and the first beat after that fill goes to the short tile, which its queued drain
    has not released yet.
    """
    entries = [Event(model.EVENT_TOKENS, 8), output_hold(200)]
    entries += routed_tile(rng, 1, tokens=8)
    entries += [one_beat(rng, 3, 1), one_beat(rng, 5, 6, True)]
    entries += [one_beat(rng, 0, 2), expect_refused(CAUSE_TOKEN, 50)]
    beats = routed_tile(rng, 1, tokens=8)
    entries += beats
    entries += [one_beat(rng, 3, 1), expect_refused(CAUSE_TOKEN, 1)]
    entries += end_tile(row(rng, 5, random_gate(rng), range(model.CHUNKS)))
    return entries


def case_out_stall(rng):
    entries = []
    for _ in range(3):
        entries += routed_tile(rng, 1, gap_chance=0.15)
    entries += queued_short_tile(rng)
    return entries


def case_reset_main(rng):
    # The reset falls in a fill of tile 1, while the previous tile drains
    entries = [Event(model.EVENT_TOKENS, 64)]
    for _ in range(3):
        entries += routed_tile(rng, 1)
    entries += routed_tile(rng, 1)[:300]
    filler = Beat(random_data(rng), 5, 3, random_gate(rng))
    entries.append(Event(model.EVENT_RESET_MAIN, filler=filler))
    entries += routed_tile(rng, 1)
    entries += routed_tile(rng, 1)
    return entries


# How the APB master meets presetn
MASTER_HOLDS_ACCESS = 1
MASTER_RESET_TOO = 0


def case_reset_apb(rng):
    entries = [Event(model.EVENT_TOKENS, 64)]
    entries += routed_tile(rng, 1)

    # A counter read held through the reset, in the middle of a fill
    tile = routed_tile(rng, 1)
    entries += tile[:500]
    entries.append(Event(model.EVENT_RESET_APB, detail=MASTER_HOLDS_ACCESS))
    entries += tile[500:]

    # The count again, then a reset that drops the master's access too
    entries.append(Event(model.EVENT_TOKENS, 64))
    tile = routed_tile(rng, 1)
    entries += tile[:500]
    entries.append(Event(model.EVENT_RESET_APB, detail=MASTER_RESET_TOO))
    entries += tile[500:]
    entries += routed_tile(rng, 1)
    return entries


# Checks of the register run, in the order the testbench meets them
APB_REGISTERS = 1
APB_PAIR_SAME_WORD = 2
APB_PAIR_SAME_BANK = 3
APB_ENABLE = 4
APB_DRAIN_BUSY = 5
APB_COUNTERS = 6


def case_apb(rng):
    entries = [Event(model.EVENT_QUIET, detail=APB_REGISTERS)]

    # Isolated pairs with a known spacing, for the hold and forward counters
    for gap in range(0, 9):
        token, chunk = rng.randrange(128), rng.randrange(model.CHUNKS)
        entries.append(Beat(random_data(rng), token, chunk, random_gate(rng)))
        entries.append(Beat(random_data(rng), token, chunk, random_gate(rng), False, gap))
        entries.append(Event(model.EVENT_QUIET, argument=gap, detail=APB_PAIR_SAME_WORD))
    for gap in range(0, 9):
        token, chunk = rng.randrange(127), rng.randrange(model.CHUNKS)
        entries.append(Beat(random_data(rng), token, chunk, random_gate(rng)))
        entries.append(Beat(random_data(rng), token + 1, chunk, random_gate(rng), False, gap))
        entries.append(Event(model.EVENT_QUIET, argument=gap, detail=APB_PAIR_SAME_BANK))
    entries += end_tile(row(rng, 127, random_gate(rng), range(model.CHUNKS)))

    # ENABLE low holds the row input
    entries.append(Event(model.EVENT_QUIET, detail=APB_ENABLE))
    for token in range(4):
        entries += row(rng, token, random_gate(rng), range(model.CHUNKS))

    # Token counts of 5 and 1, then back to a full tile
    entries.append(Event(model.EVENT_TOKENS, 5))
    entries += end_tile([beat for token in range(4, 10)
                         for beat in row(rng, token, random_gate(rng), range(model.CHUNKS))])
    entries.append(Event(model.EVENT_TOKENS, 1))
    entries += end_tile(row(rng, 0, random_gate(rng), range(model.CHUNKS))
                        + row(rng, 1, random_gate(rng), range(model.CHUNKS)))
    entries.append(Event(model.EVENT_TOKENS, 128))

    # DRAIN_BUSY seen while the output is held
    entries.append(Event(model.EVENT_QUIET, detail=APB_DRAIN_BUSY))
    entries += end_tile([beat for token in (3, 77, 126)
                         for beat in row(rng, token, random_gate(rng), range(model.CHUNKS))])
    entries.append(Event(model.EVENT_QUIET, detail=APB_COUNTERS))
    return entries


def special_word(rng):
    """Beats for one word whose lanes meet the corner cases of product, sum and rounding."""
    beats = []
    for _ in range(rng.choice([1, 1, 2, 2, 3, 4])):
        gate = rng.choice(SPECIAL_GATES) if rng.random() < 0.7 else random_gate(rng)
        elements = [rng.choice(SPECIAL_ELEMENTS) if rng.random() < 0.6 else random_element(rng)
                    for _ in range(model.ELEMENTS)]
        beats.append((gate, elements))
    return beats


def directed_words():
    """Fixed cases: subnormal inputs, ties, cancellation, signed zeros, overflow."""
    words = []

    # Subnormal elements times gates that bring them into range
    words.append([(0x4300, [0x0040, 0x8040, 0x0041, 0x007F, 0x0001, 0x8001, 0x0020, 0x0010,
                            0x0002, 0x0003, 0x0000, 0x8000, 0x0080, 0x0081, 0x00FF, 0x0100])])
    words.append([(0x3F80, [0x0040, 0x8040, 0x007F, 0x0001, 0x0080, 0x8080, 0x0000, 0x8000,
                            0x0040, 0x0040, 0x0040, 0x0040, 0x0040, 0x0040, 0x0040, 0x0040])])
    words.append([(0x42FE, [0x0001, 0x0002, 0x8001, 0x0004, 0x0040, 0x007F, 0x0000, 0x0080,
                            0x0001, 0x0001, 0x0001, 0x0001, 0x0001, 0x0001, 0x0001, 0x0001])])

    # Products at the top of the range and beyond
    words.append([(0x4000, [0x7F00, 0xFF00, 0x7EFF, 0x7F7F, 0x3F80, 0x7E80, 0xFE80, 0x0000,
                            0x7F80, 0xFF80, 0x8000, 0x7FC0, 0x7F81, 0xFFFF, 0x7F01, 0x4000])])

    # Zero times infinity and NaN operands
    words.append([(0x7F80, [0x0000, 0x8000, 0x0001, 0x3F80, 0xBF80, 0x7F80, 0xFF80, 0x7FC0,
                            0x0000, 0x8000, 0x0001, 0x3F80, 0xBF80, 0x7F80, 0xFF80, 0x7FC0])])
    words.append([(0x0000, [0x7F80, 0xFF80, 0x3F80, 0x8000, 0x7FC0, 0x0001, 0x7F7F, 0xFF7F,
                            0x7F80, 0xFF80, 0x3F80, 0x8000, 0x7FC0, 0x0001, 0x7F7F, 0xFF7F])])

    # Infinity minus infinity, and infinity plus a finite value
    words.append([(0x3F80, [0x7F80] * 8 + [0xFF80] * 8),
                  (0x3F80, [0xFF80] * 4 + [0x3F80] * 4 + [0x7F80] * 4 + [0xBF80] * 4)])

    # Cancellation to +0, and sums of negative zeros
    words.append([(0x3F80, [0x3F80, 0xBF80, 0x4049, 0x8000, 0x0000, 0x8000, 0x7F7F, 0x0080] * 2),
                  (0xBF80, [0x3F80, 0xBF80, 0x4049, 0x8000, 0x8000, 0x0000, 0x7F7F, 0x0080] * 2)])

    # A flushed sum keeps its sign, then a negative zero adds to it
    words.append([(0x3F80, [0x80C0, 0x00C0, 0x8100, 0x0100] * 4),
                  (0x3F80, [0x0080, 0x8080, 0x00C0, 0x80C0] * 4),
                  (0x3F80, [0x8000, 0x8000, 0x8000, 0x0000] * 4)])

    # Ties in the adder that show after the output rounding: 1 + 2^-8 + 2^-24 stays even, a
    # sticky bit past the tie rounds up, 2^-25 rounds down, 2^-23 is exact
    words.append([(0x3F80, [0x3F80] * 16), (0x3F80, [0x3B80] * 16),
                  (0x3F80, [0x3380] * 4 + [0x3381] * 4 + [0x3300] * 4 + [0x3400] * 4)])

    # Ties in the output rounding, and a round up to infinity
    words.append([(0x3F80, [0x3F80, 0x3F81, 0x3F80, 0x3F81, 0x7F7F, 0xFF7F, 0xBF80, 0xBF81] * 2),
                  (0x3F80, [0x3B80, 0x3B80, 0x3B00, 0x3B00, 0x7B00, 0xFB00, 0xBB80, 0xBB80] * 2)])

    # Sums that overflow to infinity
    words.append([(0x3F80, [0x7F7F] * 8 + [0xFF7F] * 8), (0x3F80, [0x7F7F] * 8 + [0xFF7F] * 8)])
    return words


def subnormal_words(rng):
    """Subnormal elements with their leading one at every position, in every lane."""
    words = []
    for shift in range(7):
        elements = []
        for lane in range(model.ELEMENTS):
            top = (lane + shift) % 7
            low = rng.getrandbits(top) if top else 0
            elements.append((rng.getrandbits(1) << 15) | (1 << top) | low)
        words.append([(rng.choice([0x4300, 0x4B00, 0x5300]), elements)])
    return words


def cancelling_words(rng, count):
    """A sum of two products, then the larger product taken away again.

    What is left is the smaller product plus the rounding of the first sum, which brings
    the sum's low bits up into the BF16 result.
    """
    words = []
    for _ in range(count):
        large = [random_element(rng) for _ in range(model.ELEMENTS)]
        small = []
        for element in large:
            exponent = (element >> 7) & 0xFF
            drop = rng.choice([2, 2, 3, 3, 4, 4, 5, 6, 7, 9, 12, 16, 23])
            sign = rng.getrandbits(1) if rng.random() < 0.3 else element >> 15
            small.append((sign << 15) | (max(exponent - drop, 1) << 7) | rng.getrandbits(7))
        gate = random_gate(rng)
        words.append([(gate, large), (gate, small), (gate, [element ^ 0x8000 for element in large])])
    return words


def case_special(rng):
    entries = []
    words = directed_words() + subnormal_words(rng) + cancelling_words(rng, 300)
    places = rng.sample(range(model.TOKENS * model.CHUNKS), len(words))
    for place, word in zip(places, words):
        token, chunk = divmod(place, model.CHUNKS)
        for gate, elements in word:
            entries.append(Beat(model.data_of(elements), token, chunk, gate))
    for _ in range(120):
        token, chunk = rng.randrange(model.TOKENS), rng.randrange(model.CHUNKS)
        for gate, elements in special_word(rng):
            entries.append(Beat(model.data_of(elements), token, chunk, gate))
    end_tile(entries)

    # Second tile: the same corners on the other tile, in a shuffled order
    beats = []
    for _ in range(150):
        token, chunk = rng.randrange(model.TOKENS), rng.randrange(model.CHUNKS)
        for gate, elements in special_word(rng):
            beats.append(Beat(model.data_of(elements), token, chunk, gate))
    entries += end_tile(beats)
    return entries


def case_short_tiles(rng):
    entries = [Event(model.EVENT_TOKENS, 8)]
    for fill in range(9):
        beats = routed_tile(rng, 1, tokens=8)
        beats[-1].end = False

        # Words past the token count are zeroed but never sent
        if fill % 3 == 1:
            beats += row(rng, rng.randrange(8, 128), random_gate(rng), range(model.CHUNKS))
        entries += end_tile(beats)

    # A one-beat tile right behind a tile end, then at once a beat for the first tile's last word,
    # which its drain has not started on yet
    beats = routed_tile(rng, 1, tokens=8)
    last = beats[-1]
    entries += beats
    entries.append(one_beat(rng, rng.randrange(8), rng.randrange(model.CHUNKS), True))
    entries += [one_beat(rng, last.token, last.chunk), expect_refused(CAUSE_TOKEN, 8)]
    entries += routed_tile(rng, 1, tokens=8)

    # Send whole tiles to show that nothing of earlier fills is left
    entries.append(Event(model.EVENT_TOKENS, 128))
    for _ in range(2):
        beats = routed_tile(rng, 1, tokens=8)
        beats[-1].end = False
        beats += row(rng, rng.randrange(8, 128), random_gate(rng), range(model.CHUNKS))
        entries += end_tile(beats)
    return entries


def one_beat(rng, token, chunk, end=False, gap=0):
    return Beat(random_data(rng), token, chunk, random_gate(rng), end, gap)


def case_model_cases(rng):
    """The stimulus of each case that the protocol models found against a broken rule (M-1 to M-8), and DR-11."""
    entries = [Event(model.EVENT_TOKENS, 1)]

    # M-1: three one-beat tiles on consecutive cycles, then the same with the third beat open
    entries += [one_beat(rng, 0, 0, True) for _ in range(3)]
    entries += [one_beat(rng, 0, 0, True), one_beat(rng, 0, 0, True), one_beat(rng, 0, 0)]
    entries.append(one_beat(rng, 0, 0, True))

    # M-2: tiles that end on token 0 while the other tile still waits, then three one-beat tiles
    entries.append(Event(model.EVENT_TOKENS, 1))
    entries += [one_beat(rng, 0, 0), one_beat(rng, 0, 0, True)]
    entries += [one_beat(rng, 1, 0), one_beat(rng, 0, 0, True)]
    entries += [one_beat(rng, 0, 0, True) for _ in range(3)]

    # M-3: a beat that waits for release while the drain needs its bank
    entries.append(Event(model.EVENT_TOKENS, 1))
    entries += [one_beat(rng, 0, 0, True), one_beat(rng, 0, 0, True)]
    entries += [one_beat(rng, 0, 0, False, 7), one_beat(rng, 5, 3, True)]

    # M-4 and M-5: repeats on one word, back to back and two cycles apart
    entries.append(Event(model.EVENT_TOKENS, 1))
    entries += [one_beat(rng, 0, 0), one_beat(rng, 0, 0), one_beat(rng, 9, 4, True)]
    entries.append(Event(model.EVENT_TOKENS, 1))
    entries += [one_beat(rng, 0, 0), one_beat(rng, 0, 0, False, 1), one_beat(rng, 0, 0, True, 1)]

    # M-6 and M-7: two beats to one bank and to one word with idle cycles between
    for gap in (4, 5, 6):
        entries.append(Event(model.EVENT_TOKENS, 1))
        entries += [one_beat(rng, 0, 0), one_beat(rng, 2, 0, False, gap), one_beat(rng, 9, 4, True)]
        entries.append(Event(model.EVENT_TOKENS, 1))
        entries += [one_beat(rng, 0, 0), one_beat(rng, 0, 0, False, gap), one_beat(rng, 9, 4, True)]

    # M-8: a one-beat tile, then beats to the same bank of the next tile, one per cycle
    entries.append(Event(model.EVENT_TOKENS, 1))
    entries.append(one_beat(rng, 0, 0, True))
    entries += [one_beat(rng, token, 0) for token in range(1, 13)]
    entries.append(one_beat(rng, 13, 0, True))

    # DR-11: with the output held, a tile end followed at once by a beat for a word that the other
    # tile still holds unsent; it must wait for the release and add into zero
    entries += [Event(model.EVENT_TOKENS, 4), output_hold(200)]
    entries += end_tile([beat for token in range(4) for beat in row(rng, token, random_gate(rng), range(model.CHUNKS))])
    entries += [one_beat(rng, 2, 5), one_beat(rng, 1, 3), one_beat(rng, 3, 7, True)]
    entries += [one_beat(rng, 0, 0), expect_refused(CAUSE_TOKEN, 60)]
    entries += [one_beat(rng, 0, 1), one_beat(rng, 1, 0), one_beat(rng, 0, 0), one_beat(rng, 3, 0, True)]
    return entries


CASES = {
    "workload": case_workload,
    "one_expert": case_one_expert,
    "hazards": case_hazards,
    "out_stall": case_out_stall,
    "reset_main": case_reset_main,
    "reset_apb": case_reset_apb,
    "apb": case_apb,
    "special": case_special,
    "short_tiles": case_short_tiles,
    "model_cases": case_model_cases,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench stimulus and expected streams")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("names", nargs="*", help="runs to write (all by default)")
    arguments = parser.parse_args(argv)

    os.makedirs(arguments.out, exist_ok=True)
    header = "generated by model/gen_cases.py (seed %d), do not edit" % arguments.seed
    for number, name in enumerate(CASES):
        if arguments.names and name not in arguments.names:
            continue
        rng = random.Random(arguments.seed * 100 + number)
        entries = CASES[name](rng)
        expected = model.run_stream(entries)
        stimulus_path = os.path.join(arguments.out, name + ".in.hex")
        expected_path = os.path.join(arguments.out, name + ".out.hex")
        model.write_lines(stimulus_path, header, [model.stimulus_line(entry) for entry in entries],
                          model.STIMULUS_DIGITS)
        model.write_lines(expected_path, header,
                          [model.expected_line(kind, payload) for kind, payload in expected],
                          model.EXPECTED_DIGITS)
        beats = sum(1 for entry in entries if isinstance(entry, Beat))
        words = sum(1 for kind, _ in expected if kind == model.EXPECT_WORD)
        print("%-12s %6d beats %6d words" % (name, beats, words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
