#!/usr/bin/env python3
# Tie-break case

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))
import stabilizer_model as model
import gen_cases

SEED = 7331
BIAS = 20
SOURCE = "from tests/tie/gen_tie.py"
PASS_SETTINGS = model.Settings(True, 0, [0] * model.GAIN_ENTRIES)
SETTINGS = model.Settings(False, BIAS, gen_cases.gain_curve(240, 200))
INDEX_BITS = 9
LEAST_PER_BIT = 4
HEADROOM = [255] * (model.WIDTH * model.HEIGHT)


# Order entries as the final comparison does

def index_of(n):
    return (n // model.ROW_CANDIDATES) << 5 | n % model.ROW_CANDIDATES


def key(cost, n):
    return (0 if cost < 0 else 1) << 21 | (cost & 0xFFF) << INDEX_BITS | index_of(n)


def crossing_bit(high, low):
    # Return the highest bit where the two keys differ when the higher key
    # has it set and is below the other key in every bit beneath it, else None.
    if high <= low:
        return None
    bit = (high ^ low).bit_length() - 1
    mask = (1 << bit) - 1
    return bit if bit > 0 and high & mask < low & mask else None


# Pair a neighbour's vector with the lowest SAD

NEIGHBOURS = {"left": (-1, 0), "upper": (0, -1)}


def pairs_at(bx, by, bit, side):
    # Pairs (high, low) valid at block (bx, by), where high is also valid at
    # the neighbour on the given side, which copies it
    dx, dy = NEIGHBOURS[side]
    found = []
    for low in range(model.CANDIDATES):
        if model.is_excluded(bx, by, low):
            continue
        for high in range(low + 1, model.CANDIDATES):
            if model.is_excluded(bx, by, high) or model.is_excluded(bx + dx, by + dy, high):
                continue
            if crossing_bit(index_of(high), index_of(low)) == bit:
                found.append((high, low))
    return found


def tie_block(rng, reference, bx, by, tied, left, upper, rivals):
    # Make the tied neighbour vector's SAD exceed the lowest one by exactly
    # BIAS, so that both entries have one cost and the lower n must win.
    for rival in rivals:
        target = model.reference_block(reference, bx, by, tied)
        base = model.reference_block(reference, bx, by, rival)
        distance = sum(abs(a - b) for a, b in zip(target, base))
        if distance < BIAS or (distance - BIAS) % 2:
            continue
        values = gen_cases.balanced_block(rng, reference, bx, by, tied, rival, BIAS)
        sads = model.candidate_sads(values, reference, bx, by)
        neighbours = model.counted_neighbours(sads, left, upper)
        winner, lowest = model.resolve_hardware(sads, neighbours, BIAS)
        if winner == rival and lowest == rival:
            return values
    return None


def tie_field(rng, reference, side):
    # Copy a chosen vector in one block and build its neighbour on the other
    # side (the next block of the row for the left entry, the block below
    # for the upper entry) so that its lowest SAD ties with that vector's
    # biased cost. For the left entry the two kinds alternate along each
    # row, moved by one block from row to row; for the upper entry the even
    # block rows copy and the odd ones tie. Each copied vector is drawn for
    # one bit at which its key first differs from the tie's other entry.
    dx, dy = NEIGHBOURS[side]
    planned = {}
    counter = [0]

    def ties_here(bx, by):
        return (bx + by) % 2 == 1 if side == "left" else by % 2 == 1

    def plan(bx, by, left, upper, before):
        tied = left if side == "left" else upper
        if ties_here(bx, by) and (bx, by) in planned and tied == planned[(bx, by)][0]:
            rivals = [low for high, low in planned[(bx, by)][1] if high == tied]
            rng.shuffle(rivals)
            values = tie_block(rng, reference, bx, by, tied, left, upper, rivals)
            if values is not None:
                return values
        tx, ty = bx - dx, by - dy
        if not ties_here(bx, by) and tx < model.BLOCKS_X and ty < model.BLOCKS_Y:
            bit = 1 + counter[0] % (INDEX_BITS - 1)
            counter[0] += 1
            pairs = pairs_at(tx, ty, bit, side)
            if pairs:
                high, _ = rng.choice(pairs)
                planned[(tx, ty)] = (high, pairs)
                return gen_cases.clear_copy(rng, reference, bx, by, high, BIAS, 4, 0.0)
        return random_copy(rng, reference, bx, by)

    return gen_cases.build_field(reference, BIAS, HEADROOM, plan)


def pair_tie_field(rng, reference):
    # On a checkerboard, copy a chosen vector in every block where bx + by
    # is even, and build each other block so that its left and upper
    # entries tie with each other on cost, both below the lowest SAD. The
    # upper vector is already decided when the left one is drawn: the left
    # vector is chosen so that the two keys first differ at one index bit,
    # spreading the ties over the bits and over which entry holds the
    # higher key.
    decided = {}
    planned = {}
    tally = {(bit, left_high): 0 for bit in range(1, INDEX_BITS) for left_high in (True, False)}

    def plan(bx, by, left, upper, before):
        k = model.BLOCKS_X * by + bx
        if k > 0:
            decided[model.block_position(k - 1)] = before
        if (bx + by) % 2 == 1:
            if planned.get((bx, by)) == (left, upper):
                values = pair_block(rng, reference, bx, by, left, upper)
                if values is not None:
                    return values
            return random_copy(rng, reference, bx, by)
        if bx + 1 < model.BLOCKS_X and by > 0:
            # Take the key bit and the higher entry planned least so far for
            # which a vector is valid, and draw the vector among those
            upper_next = decided[(bx + 1, by - 1)]
            for bit, left_high in sorted(tally, key=lambda combination: (tally[combination], combination)):
                choices = []
                for n in range(model.CANDIDATES):
                    if model.is_excluded(bx, by, n) or model.is_excluded(bx + 1, by, n):
                        continue
                    high, low = (n, upper_next) if left_high else (upper_next, n)
                    if crossing_bit(index_of(high), index_of(low)) == bit and \
                            pair_distance(reference, bx + 1, by, n, upper_next) % 2 == 0:
                        choices.append(n)
                if choices:
                    tally[(bit, left_high)] += 1
                    n = rng.choice(choices)
                    planned[(bx + 1, by)] = (n, upper_next)
                    return gen_cases.clear_copy(rng, reference, bx, by, n, BIAS, 4, 0.0)
        return random_copy(rng, reference, bx, by)

    return gen_cases.build_field(reference, BIAS, HEADROOM, plan)


def pair_distance(reference, bx, by, first, second):
    # SAD between two vectors' reference blocks; only an even one has a
    # block midway, since each sample's two distances sum to its own
    # difference
    if model.is_excluded(bx, by, first) or model.is_excluded(bx, by, second):
        return 1
    return sum(abs(a - b) for a, b in zip(model.reference_block(reference, bx, by, first),
                                          model.reference_block(reference, bx, by, second)))


def pair_block(rng, reference, bx, by, left, upper):
    # Place the block midway between the two vectors' reference blocks, so
    # that both SADs are equal, and keep it if both biased costs lie below
    # the lowest SAD and the lower key wins.
    distance = pair_distance(reference, bx, by, left, upper)
    if distance == 0 or distance % 2:
        return None
    values = gen_cases.balanced_block(rng, reference, bx, by, left, upper, 0)
    sads = model.candidate_sads(values, reference, bx, by)
    winner, lowest = model.resolve_hardware(sads, [left, upper], BIAS)
    if sads[left] != sads[upper] or sads[left] - BIAS >= sads[lowest] or winner != min(left, upper):
        return None
    return values


def random_copy(rng, reference, bx, by):
    n = gen_cases.valid_vector(bx, by, rng.randint(-model.RANGE_X, model.RANGE_X),
                               rng.randint(-model.RANGE_Y, model.RANGE_Y))
    return gen_cases.clear_copy(rng, reference, bx, by, n, BIAS, 4, 0.0)


# Check the ties

def tie_count(field, reference, result, side):
    # Count the blocks where the entry of the given side ties the lowest SAD
    # on cost, the other neighbour's entry does not win, and the tied
    # vector would blend differently.
    counts = [0] * INDEX_BITS
    for k in range(model.BLOCKS):
        bx, by = model.block_position(k)
        left, upper = model.neighbour_vectors(result.vectors, k)
        tied, other = (left, upper) if side == "left" else (upper, left)
        if tied is None:
            continue
        block = model.current_block(field.samples, bx, by)
        sads = model.candidate_sads(block, reference, bx, by)
        lowest = result.unbiased[k]
        if sads[tied] is None or result.vectors[k] != lowest:
            continue
        best_key = key(sads[lowest], lowest)
        tied_key = key(sads[tied] - BIAS, tied)
        bit = crossing_bit(tied_key, best_key)
        if bit is None or bit >= INDEX_BITS:
            continue
        if other is not None and sads[other] is not None:
            other_key = key(sads[other] - BIAS, other)
            if other_key < best_key and other_key < tied_key:
                continue
        headroom = model.current_block(field.headroom, bx, by)
        kept = model.blend_block(block, headroom, model.reference_block(reference, bx, by, lowest),
                                 SETTINGS.gains)
        taken = model.blend_block(block, headroom, model.reference_block(reference, bx, by, tied),
                                  SETTINGS.gains)
        if kept != taken:
            counts[bit] += 1
    return counts


def pair_count(field, reference, result):
    # Count the blocks where the left and upper entries tie on cost below
    # the lowest SAD, by the first differing key bit and by which entry
    # holds the higher key, where the two vectors would blend differently.
    counts = {"left": [0] * INDEX_BITS, "upper": [0] * INDEX_BITS}
    for k in range(model.BLOCKS):
        bx, by = model.block_position(k)
        left, upper = model.neighbour_vectors(result.vectors, k)
        if left is None or upper is None or left == upper:
            continue
        block = model.current_block(field.samples, bx, by)
        sads = model.candidate_sads(block, reference, bx, by)
        if sads[left] is None or sads[upper] is None or sads[left] != sads[upper]:
            continue
        lowest = result.unbiased[k]
        best_key = key(sads[lowest], lowest)
        left_key = key(sads[left] - BIAS, left)
        upper_key = key(sads[upper] - BIAS, upper)
        if not (left_key < best_key and upper_key < best_key) or result.vectors[k] != min(left, upper):
            continue
        high = "left" if left_key > upper_key else "upper"
        bit = crossing_bit(max(left_key, upper_key), min(left_key, upper_key))
        if bit is None or bit >= INDEX_BITS:
            continue
        headroom = model.current_block(field.headroom, bx, by)
        kept = model.blend_block(block, headroom, model.reference_block(reference, bx, by, min(left, upper)),
                                 SETTINGS.gains)
        taken = model.blend_block(block, headroom, model.reference_block(reference, bx, by, max(left, upper)),
                                  SETTINGS.gains)
        if kept != taken:
            counts[high][bit] += 1
    return counts


# Write files

def write_case(stream, results, folder):
    os.makedirs(folder, exist_ok=True)
    prefix = os.path.join(folder, "stream0_")
    files = [
        ("in.hex", [beat for field, _ in stream for beat in model.input_beats(field)], 16,
         "input beats"),
        ("out.hex", [beat for result in results for beat in model.output_beats(result.output)], 8,
         "output beats"),
        ("set.hex", [word for _, settings in stream for word in settings.words()], 4, "settings"),
        ("vec.hex", [n for result in results for n in result.vectors], 2, "vectors"),
    ]
    for suffix, words, digits, what in files:
        model.write_hex(prefix + suffix, words, digits, "tie stream 0 %s, %s" % (what, SOURCE))
        print("  wrote %s (%d words)" % (os.path.relpath(prefix + suffix), len(words)))
    model.write_hex(os.path.join(folder, "meta.hex"), [1, len(stream), 0], 1,
                    "tie streams and fields, %s" % SOURCE)


def main():
    parser = argparse.ArgumentParser(description="Write the tie-break case.")
    parser.add_argument("--output", default=os.path.dirname(os.path.abspath(__file__)),
                        help="folder that receives the case files")
    arguments = parser.parse_args()
    rng = random.Random(SEED)

    # Build a textured reference, then the field of ties
    print("case tie")
    first = model.Field(gen_cases.texture(rng, model.WIDTH, model.HEIGHT, 4, 40.0, 60.0),
                        gen_cases.headroom_field(rng, 0.6))
    results = [model.run_field(first, PASS_SETTINGS, None)]
    reference = results[0].output
    second = tie_field(rng, reference, "left")
    results.append(model.run_field(second, SETTINGS, reference))
    third = tie_field(rng, results[1].output, "upper")
    results.append(model.run_field(third, SETTINGS, results[1].output))
    fourth = pair_tie_field(rng, results[2].output)
    results.append(model.run_field(fourth, SETTINGS, results[2].output))
    stream = [(first, PASS_SETTINGS), (second, SETTINGS), (third, SETTINGS), (fourth, SETTINGS)]

    # Require ties at every index bit, through the left entry in field 1 and
    # through the upper entry in field 2
    for number, field, side in ((1, second, "left"), (2, third, "upper")):
        counts = tie_count(field, results[number - 1].output, results[number], side)
        print("  field %d: bias %d, %d tie blocks with the %s entry, by first differing key bit: %s"
              % (number, BIAS, sum(counts), side, ", ".join("%d in %d" % (counts[bit], bit)
                                                             for bit in range(1, INDEX_BITS))))
        if min(counts[1:]) < LEAST_PER_BIT:
            print("FAIL a key bit has fewer than %d tie blocks with the %s entry" % (LEAST_PER_BIT, side))
            return 1

    pairs = pair_count(fourth, results[2].output, results[3])
    for high in ("left", "upper"):
        counts = pairs[high]
        print("  field 3: %d ties of the left and upper entries below the lowest SAD, the %s one higher,"
              " by first differing key bit: %s"
              % (sum(counts), high, ", ".join("%d in %d" % (counts[bit], bit) for bit in range(1, INDEX_BITS))))
    totals = [pairs["left"][bit] + pairs["upper"][bit] for bit in range(1, INDEX_BITS)]
    if min(totals) < LEAST_PER_BIT:
        print("FAIL a key bit has fewer than %d ties of the left and upper entries" % LEAST_PER_BIT)
        return 1

    write_case(stream, results, arguments.output)
    problems = model.check_case(arguments.output)
    for text in problems:
        print("  FAIL %s" % text)
    if problems:
        return 1
    print("  model run from the files agrees")
    return 0


if __name__ == "__main__":
    sys.exit(main())
