#!/usr/bin/env python3
"""Expected step trace of the bit-flip array and load syndrome unit, from the reference model."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import bch  # noqa: E402
import ldpc  # noqa: E402
from base_matrix import BLOCK_COLUMNS, CIRCULANT, INFO_COLUMNS, base_matrix  # noqa: E402
from decoder import NO_SYNDROME, Decoder, Options  # noqa: E402

EVENT_STEP = 1
EVENT_DECISION = 2
EVENT_CORRECTION = 3
EVENT_ROUND_END = 4

DECISION_CODE = {"continue": 0, "converged": 1, "stall": 2}


def toggle(store, column, flip):
    for r, s in base_matrix()[column]:
        store[r] ^= ldpc.rotate_left(flip, s)


def packed_store(store):
    value = 0
    for r, row in enumerate(store):
        value |= row << (CIRCULANT * r)
    return value


def event(kind, a=0, b=0, flags=0, bits=0, store=0):
    value = (kind << 1176) | (a << 1168) | (b << 1160) | (flags << 1152) | (bits << 1024) | store
    return f"{value:0296x}"


def bch_zero(columns, k):
    return bch.syndromes(ldpc.word_of_columns(columns, k)) == NO_SYNDROME


def trace(received, outcome, lanes):
    """Replay the model's flips and corrections in issue order and list the expected events."""
    parts = CIRCULANT // lanes
    lane_mask = (1 << lanes) - 1
    flips = {(i, c, h): f for i, c, h, f in outcome.flip_log}
    decisions = {d[0]: d for d in outcome.decisions}
    rounds = {r.iteration: r for r in outcome.round_log}
    hd = list(received)
    store = ldpc.syndrome(hd)
    events = []
    for iteration in range(1, outcome.iterations + 1):

        # Steps of one iteration
        for column in range(BLOCK_COLUMNS):
            for part in range(parts):
                flip = flips.get((iteration, column, part), 0)
                hd[column] ^= flip
                toggle(store, column, flip)
                flags = 0
                if part == parts - 1 and column < INFO_COLUMNS and column % 8 == 7:
                    flags = 1 | (int(bch_zero(hd, column // 8)) << 1)
                bits = (hd[column] >> (part * lanes)) & lane_mask
                events.append(event(EVENT_STEP, column, part, flags, bits, packed_store(store)))

        # Decision and BCH round
        _, decision, _, ldpc_zero, _ = decisions[iteration]
        assert ldpc_zero == (not any(store)), "store replay differs from the model"
        events.append(event(EVENT_DECISION, DECISION_CODE[decision], iteration))
        if decision == "continue":
            continue
        if decision == "converged":
            break
        record = rounds[iteration]
        for column, lane in record.corrections:
            hd[column] ^= 1 << lane
            toggle(store, column, 1 << lane)
            events.append(event(EVENT_CORRECTION, column, lane, 0, 0, packed_store(store)))
        assert record.ldpc_zero == (not any(store)), "round replay differs from the model"
        resume = int(iteration < outcome.iterations)
        events.append(event(EVENT_ROUND_END, 0, 0, int(record.ldpc_zero) | (resume << 1)))
    assert hd == outcome.columns, "column replay differs from the model"
    return events


def scenarios(count):
    """Error count, threshold, limit and error pattern of each codeword, cycling through the decoding paths."""
    plans = [
        (8, 2, 16, "random"),       # converges by flipping
        (0, 2, 16, "random"),       # clean codeword, one iteration
        (12, 4, 16, "bch"),         # never flips: stall, BCH round, success by BCH
        (25, 3, 16, "random"),      # stalls and resumes after BCH rounds
        (1, 2, 16, "last"),         # the last step's flip makes the store zero
        (30, 2, 3, "random"),       # heavy: rounds and resumes up to the limit, then fails
        (10, 1, 4, "random"),       # threshold 1
        (0, 2, 3, "ldpc"),          # LDPC codeword with wrong BCH words: stall on a zero store
        (6, 0, 0, "random"),        # threshold 0 acts as 1, limit 0 acts as 1
        (15, 3, 16, "random"),
    ]
    return [plans[n % len(plans)] for n in range(count)]


def received_word(rng, errors, pattern, lanes):
    """A codeword of a random payload with the planned errors."""
    received = ldpc.encode(rng.getrandbits(ldpc.PAYLOAD_BITS))
    if pattern == "bch":
        # At most four errors in each BCH word, all in information columns
        for k in range(ldpc.WORDS):
            for q in rng.sample(range(bch.MESSAGE), rng.randrange(5)):
                column, lane = ldpc.position_of(k, q)
                received[column] ^= 1 << lane
    elif pattern == "last":
        received[BLOCK_COLUMNS - 1] ^= 1 << rng.randrange(CIRCULANT - lanes, CIRCULANT)
    elif pattern == "ldpc":
        information = [rng.getrandbits(CIRCULANT) for _ in range(INFO_COLUMNS)]
        received = information + ldpc.encode_parity(information)
    else:
        for _ in range(errors):
            received[rng.randrange(BLOCK_COLUMNS)] ^= 1 << rng.randrange(CIRCULANT)
    return received


def case_words(name, lanes):
    """Well-framed codewords and the configuration of a stream case in tests/cases."""
    stem = ROOT / "tests" / "cases" / f"{name}_lanes{lanes}"
    beats = [int(line, 16) for line in stem.with_suffix(".beats.hex").read_text().split()]
    threshold, limit = [int(line, 16) for line in stem.with_suffix(".config.hex").read_text().split()]
    frame = []
    for beat in beats:
        frame.append(beat & ((1 << 64) - 1))
        if beat >> 64:
            if len(frame) == ldpc.INPUT_BEATS:
                yield ldpc.beats_to_columns(frame), threshold, limit
            frame = []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--cases", nargs="*", default=[], help="stream cases in tests/cases to add")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed * 1000 + args.lanes)
    decoder = Decoder(Options(lanes=args.lanes))
    decoder.pins = [rng.getrandbits(CIRCULANT) for _ in range(BLOCK_COLUMNS)]
    args.out.mkdir(parents=True, exist_ok=True)

    plans = []
    for errors, threshold, limit, pattern in scenarios(args.count):
        plans.append((received_word(rng, errors, pattern, args.lanes), threshold, limit, pattern))
    for name in args.cases:
        for received, threshold, limit in case_words(name, args.lanes):
            plans.append((received, threshold, limit, name))

    words = []
    config = []
    events = []
    pins = [f"{value:032x}" for value in decoder.pins]
    for number, (received, threshold, limit, pattern) in enumerate(plans):
        outcome = decoder.decode(received, threshold, limit)
        trail = trace(received, outcome, args.lanes)
        print(f"codeword {number} ({pattern}): threshold {threshold} limit {limit} -> {outcome.ending}, "
              f"{outcome.iterations} iterations, {outcome.rounds} rounds, {len(trail)} events")
        words += [f"{value:032x}" for value in received]
        words += [f"{value:032x}" for value in outcome.columns]
        words += [f"{value:032x}" for value in decoder.pins]
        words += [f"{value:032x}" for value in ldpc.syndrome(received)]
        config.append(f"{threshold:02x}{limit:02x}{len(trail):08x}")
        events += trail

    (args.out / "words.hex").write_text("\n".join(words) + "\n")
    (args.out / "config.hex").write_text("\n".join(config) + "\n")
    (args.out / "events.hex").write_text("\n".join(events) + "\n")
    (args.out / "pins.hex").write_text("\n".join(pins) + "\n")
    (args.out / "count.hex").write_text(f"{len(plans):08x}\n{len(events):08x}\n")


if __name__ == "__main__":
    main()
