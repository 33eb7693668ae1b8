#!/usr/bin/env python3
"""Reference model self-test."""

import random
import sys
import time
from pathlib import Path

import numpy as np

import base_matrix as base
import bch
import ldpc
from decoder import Chimaera, Decoder, Options, effective_limit, effective_threshold

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
SETS = ["workload", "clean", "ldpc", "bch", "fail", "dr1", "dr6", "r2_1", "r2_3", "frame", "locate", "slot", "pins",
        "lookup"]

FAULTS = {
    "delay 2": {"delay": 2},
    "no squash": {"squash": False},
    "no pin clearing": {"clear_pins": False},
    "single Chien pass": {"count_pass": False},
    "pinned roots accepted": {"reject_pinned": False},
    "success without LDPC zero": {"success_needs_ldpc": False},
    "bit order": {},
}


class Failure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Failure(message)


# Independent formulations

def gf_evaluate(coefficients_high_first, x):
    """Horner evaluation of a polynomial given highest power first."""
    value = 0
    for c in coefficients_high_first:
        value = bch.multiply(value, x) ^ c
    return value


def syndrome_by_arrival(word):
    """S1, S3, S5, S7 by Horner over positions q = 0..1023 in arrival order."""
    bits = [(word >> q) & 1 for q in range(bch.LENGTH)]
    return tuple(gf_evaluate(bits, bch.alpha_power(i)) for i in (1, 3, 5, 7))


def codeword_bit(columns, index):
    return (columns[index // 128] >> (index % 128)) & 1


def check_indices():
    """For block column c, a 3 x 128 array of check numbers 128 r + (j + s) mod 128."""
    table = []
    for c in range(base.BLOCK_COLUMNS):
        table.append(np.array([[128 * r + (j + s) % 128 for j in range(128)] for r, s in base.base_matrix()[c]]))
    return table


CHECKS = check_indices()


def columns_to_bits(columns):
    return np.array([[(value >> j) & 1 for j in range(128)] for value in columns], dtype=np.uint8)


def bits_to_columns(bits):
    return [int("".join(str(b) for b in row[::-1]), 2) for row in bits]


def reference_decode(received, threshold, limit, lanes, pins):
    """Decoder written from the rules with a full history of syndrome states."""
    threshold = effective_threshold(threshold)
    limit = effective_limit(limit)
    hd = columns_to_bits(received)
    pins = pins.copy()
    state = np.zeros(1024, dtype=np.uint8)
    for c in range(base.BLOCK_COLUMNS):
        for row in CHECKS[c]:
            np.bitwise_xor.at(state, row, hd[c])
    parts = 128 // lanes
    iteration = 0
    corrections = 0
    rounds = 0
    uncorrectable = 0
    success = False
    history = [state.copy()]
    while True:
        iteration += 1
        flipped = False
        latched = {}
        for c in range(base.BLOCK_COLUMNS):
            for h in range(parts):
                lanes_here = np.arange(h * lanes, (h + 1) * lanes)
                seen = history[max(len(history) - 3, 0)]
                count = seen[CHECKS[c][:, lanes_here]].sum(axis=0)
                pinned = np.zeros(lanes, dtype=np.uint8) if iteration == 1 else pins[c, lanes_here]
                if iteration == 1:
                    pins[c, lanes_here] = 0
                flip = ((count >= threshold) & (pinned == 0)).astype(np.uint8)
                after = history[-1].copy()
                if flip.any():
                    flipped = True
                    hd[c, lanes_here] ^= flip
                    for row in CHECKS[c]:
                        np.bitwise_xor.at(after, row[lanes_here], flip)
                history.append(after)
            if c < 64 and c % 8 == 7:
                word = 0
                for q in range(bch.LENGTH):
                    word |= int(hd[8 * (c // 8) + q // 128, q % 128]) << q
                latched[c // 8] = syndrome_by_arrival(word)
        ldpc_zero = not history[-1].any()
        bch_zero = all(s == (0, 0, 0, 0) for s in latched.values())
        if ldpc_zero and bch_zero:
            success = True
            break
        if not ((not flipped and not ldpc_zero) or (ldpc_zero and not bch_zero) or iteration >= limit):
            continue

        # BCH round on the state after the last step
        rounds += 1
        state = history[-1].copy()
        uncorrectable = 0
        for k in range(8):
            if latched[k] == (0, 0, 0, 0):
                continue
            locator, length = bch.berlekamp_massey(latched[k])
            top = max(i for i, value in enumerate(locator) if value)
            roots = [
                q for q in range(bch.LENGTH)
                if gf_evaluate(locator[::-1], bch.alpha_power(-(bch.LENGTH - 1 - q))) == 0
            ]
            places = [(8 * k + q // 128, q % 128) for q in roots]
            if length <= 4 and top == length and len(roots) == top and not any(pins[c, j] for c, j in places):
                for c, j in places:
                    hd[c, j] ^= 1
                    pins[c, j] = 1
                    for row in CHECKS[c]:
                        state[row[j]] ^= 1
                corrections += len(places)
            else:
                uncorrectable |= 1 << k
        history = [state]
        if not state.any() and uncorrectable == 0:
            success = True
            break
        if iteration >= limit:
            break
    status = (int(success) << 31) | (iteration << 24) | (min(corrections, 255) << 16)
    status |= (min(rounds, 15) << 12) | uncorrectable
    return bits_to_columns(hd), status, pins


# Checks

def check_field(context):
    order = next(n for n in range(1, bch.ORDER + 1) if bch.alpha_power(n) == 1)
    expect(order == bch.ORDER, f"alpha has order {order}")
    g = bch.GENERATOR
    expect(g.bit_length() - 1 == bch.PARITY, f"generator degree {g.bit_length() - 1}")
    high_first = [(g >> d) & 1 for d in range(g.bit_length() - 1, -1, -1)]
    for i in (1, 3, 5, 7):
        expect(gf_evaluate(high_first, bch.alpha_power(i)) == 0, f"g(alpha^{i}) is not zero")
    return "x^11 + x^2 + 1 primitive, g(x) of degree 44 with roots alpha^1,3,5,7"


def check_base_matrix(context):
    matrix = base.base_matrix()
    faults = base.check(matrix)
    expect(not faults, "base matrix: " + "; ".join(faults))

    # Plant a 4-cycle and a singular parity part, and see the check catch both
    bad = [list(entries) for entries in matrix]
    (r1, s1), (r2, s2) = bad[0][0], bad[0][1]
    other = next(c for c in range(1, 72) if {r1, r2} <= {r for r, _ in bad[c]})
    shifts = dict(bad[other])
    shifts[r2] = (shifts[r1] - s1 + s2) % 128
    bad[other] = sorted(shifts.items())
    expect(any("4-cycle" in f for f in base.check(bad)), "planted 4-cycle not found")
    bad = [list(entries) for entries in matrix]
    bad[64], bad[65] = list(bad[65]), list(bad[65])
    bad[65] = [(r, (s + 1) % 128) for r, s in bad[65]]
    expect(any("rank" in f for f in base.check(bad)), "planted singular parity part not found")
    return "weights, no 4-cycles, parity rank 1024; planted 4-cycle and singular parity part caught"


def check_bch(context):
    rng = random.Random(1)
    for _ in range(40):
        message = rng.getrandbits(bch.MESSAGE)
        word = bch.encode(message)
        expect(word & ((1 << bch.MESSAGE) - 1) == message, "message not at positions 0..979")
        poly = 0
        for q in range(bch.LENGTH):
            poly |= ((word >> q) & 1) << (bch.LENGTH - 1 - q)
        expect(bch.poly_mod(poly, bch.GENERATOR) == 0, "codeword not a multiple of g(x) in the stated bit order")
        noisy = word ^ rng.getrandbits(bch.LENGTH)
        expect(bch.syndromes(noisy) == syndrome_by_arrival(noisy), "syndromes differ from arrival-order Horner")
    for errors in range(0, 5):
        for _ in range(60):
            word = bch.encode(rng.getrandbits(bch.MESSAGE))
            positions = rng.sample(range(bch.LENGTH), errors)
            for q in positions:
                word ^= 1 << q
            syndrome = bch.syndromes(word)
            if errors == 0:
                expect(syndrome == (0, 0, 0, 0), "clean word with nonzero syndrome")
                continue
            _, length, degree, roots = bch.analyse(syndrome)
            expect((length, degree) == (errors, errors) and roots == sorted(positions),
                   f"{errors} errors at {sorted(positions)} located at {roots}")
    return "systematic encode in the stated bit order, syndromes, BM and Chien for 0..4 errors"


def check_layout(context):
    rng = random.Random(2)
    payload = rng.getrandbits(ldpc.PAYLOAD_BITS)
    columns = ldpc.encode(payload)
    expect(not any(ldpc.syndrome(columns)), "LDPC syndrome of an encoded word is not zero")
    expect(ldpc.extract_payload(columns) == payload, "payload round trip")
    beats = ldpc.codeword_beats(columns)
    for _ in range(200):
        b, i = rng.randrange(144), rng.randrange(64)
        expect((beats[b] >> i) & 1 == codeword_bit(columns, 64 * b + i), "input beat bit order")
    words = ldpc.payload_beats(payload)
    expect(len(words) == 123 and words[122] >> 32 == 0, "payload beat count or last beat")
    for _ in range(200):
        p = rng.randrange(ldpc.PAYLOAD_BITS)
        k, q = divmod(p, bch.MESSAGE)
        expect((words[p // 64] >> (p % 64)) & 1 == codeword_bit(columns, 1024 * k + q), "payload bit order")
    return "LDPC parity solves, beat and payload bit order"


def check_round_trips(context):
    rng = random.Random(3)
    options = context["options"]
    for lanes in (128, 64):
        decoder = Decoder(options(lanes))
        for trial in range(6):
            payload = rng.getrandbits(ldpc.PAYLOAD_BITS)
            columns = ldpc.encode(payload)
            outcome = decoder.decode(columns, 2, 16)
            expect(outcome.success and outcome.iterations == 1, f"clean codeword status {outcome.status:08x}")
            received = list(columns)
            for _ in range(trial + 1):
                received[rng.randrange(72)] ^= 1 << rng.randrange(128)
            outcome = decoder.decode(received, 2, 16)
            expect(outcome.success and ldpc.extract_payload(outcome.columns) == payload,
                   f"{trial + 1} errors not corrected, status {outcome.status:08x}")

            # Up to four errors in every BCH word with the array idle
            received = list(columns)
            total = 0
            for k in range(8):
                count = rng.randrange(0, 5)
                total += count
                for q in rng.sample(range(bch.LENGTH), count):
                    c, j = ldpc.position_of(k, q)
                    received[c] ^= 1 << j
            outcome = decoder.decode(received, 4, 16)
            expect(outcome.success and outcome.corrections == total and outcome.rounds == 1
                   and outcome.columns == columns, f"BCH round with {total} errors: status {outcome.status:08x}")
    return "clean, array-corrected and BCH-corrected codewords, 128 and 64 lanes"


def check_against_reference(context):
    rng = random.Random(4)
    options = context["options"]
    compared = 0
    kinds = {"converged": 0, "bch": 0, "failed": 0}
    for lanes in (128, 64):
        decoder = Decoder(options(lanes))
        for trial in range(20):
            columns = ldpc.encode(rng.getrandbits(ldpc.PAYLOAD_BITS))
            received = list(columns)
            for _ in range(rng.choice([2, 5, 8, 12, 20])):
                received[rng.randrange(72)] ^= 1 << rng.randrange(128)
            threshold = rng.choice([0, 1, 2, 2, 2, 3, 4])
            limit = rng.choice([0, 1, 3, 6])
            pins = np.array([[(v >> j) & 1 for j in range(128)] for v in decoder.pins], dtype=np.uint8)
            expected_columns, expected_status, _ = reference_decode(received, threshold, limit, lanes, pins)
            outcome = decoder.decode(received, threshold, limit)
            expect(outcome.status == expected_status and outcome.columns == expected_columns,
                   f"lanes {lanes} trial {trial}: model {outcome.status:08x}, reference {expected_status:08x}")
            compared += 1
            kinds[outcome.ending] += 1
    endings = ", ".join(f"{n} {kind}" for kind, n in kinds.items())
    return f"{compared} random codewords ({endings}) match the history-based reference decoder"


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def check_vectors(context):
    options = context["options"]
    expect((CASES / "GENERATED.txt").exists(), f"no vectors in {CASES}")
    replayed = 0
    for name in SETS:
        for lanes in (128, 64):
            stem = CASES / f"{name}_lanes{lanes}"
            beats = read_hex(stem.with_suffix(".beats.hex"))
            threshold, limit = read_hex(stem.with_suffix(".config.hex"))
            model = Chimaera(lanes, options(lanes))
            model.threshold, model.limit = threshold, limit
            payload, status, outcomes = model.run([(b >> 64, b & ((1 << 64) - 1)) for b in beats])
            decoded = sum(1 for o in outcomes if not o.frame_error)
            expect(read_hex(stem.with_suffix(".count.hex")) == [len(beats), decoded, len(payload), len(status)],
                   f"{stem.name}: counts")
            expect(read_hex(stem.with_suffix(".status.hex")) == status, f"{stem.name}: status words differ")
            expect(read_hex(stem.with_suffix(".payload.hex")) == [(l << 64) | d for l, d in payload],
                   f"{stem.name}: payload differs")
            replayed += 1
    return f"{replayed} vector files replay"


CHECKS_IN_ORDER = [
    ("field", check_field),
    ("base matrix", check_base_matrix),
    ("BCH", check_bch),
    ("layout", check_layout),
    ("round trips", check_round_trips),
    ("reference decoder", check_against_reference),
    ("vectors", check_vectors),
]


def run(fault=None, quiet=False):
    """Run every check, return the names of those that failed."""
    settings = FAULTS.get(fault, {})

    def options(lanes):
        return Options(lanes=lanes, **settings)

    saved = bch.poly_to_word
    if fault == "bit order":
        bch.poly_to_word = lambda poly: poly
    failed = []
    try:
        for name, check in CHECKS_IN_ORDER:
            start = time.time()
            try:
                summary = check({"options": options})
            except (Failure, OSError, ValueError) as reason:
                failed.append(name)
                if not quiet:
                    print(f"FAIL {name}: {reason}")
                continue
            if not quiet:
                print(f"pass {name}: {summary} ({time.time() - start:.1f} s)")
    finally:
        bch.poly_to_word = saved
    return failed


def main():
    failed = run()
    if failed:
        print(f"SELFTEST FAIL: {', '.join(failed)}")
        return 1

    # Plant each fault and require that some check sees it
    unseen = []
    for fault in FAULTS:
        caught = run(fault, quiet=True)
        print(f"planted fault '{fault}': caught by {', '.join(caught) if caught else 'NOTHING'}")
        if not caught:
            unseen.append(fault)
    if unseen:
        print(f"SELFTEST FAIL: planted faults not caught: {', '.join(unseen)}")
        return 1
    print("SELFTEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
