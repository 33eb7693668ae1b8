#!/usr/bin/env python3
"""Test vector generator."""

import random
import sys
import time
import zlib
from pathlib import Path

import bch
import ldpc
from base_matrix import BLOCK_COLUMNS, CIRCULANT, INFO_COLUMNS, base_matrix
from decoder import Chimaera, Decoder, Options

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
LANE_OPTIONS = (128, 64)


class NotFound(Exception):
    pass


def rows_of(column):
    return {r: s for r, s in base_matrix()[column]}


def partner(column, lane, allowed, rng):
    """A bit in one of the allowed columns that shares exactly one check with (column, lane)."""
    own = rows_of(column)
    choices = [(r, other) for other in allowed if other != column for r in rows_of(other) if r in own]
    r, other = rng.choice(choices)
    return other, (lane + own[r] - rows_of(other)[r]) % CIRCULANT


def word_columns(k):
    return list(range(ldpc.COLUMNS_PER_WORD * k, ldpc.COLUMNS_PER_WORD * (k + 1)))


def flip(columns, positions):
    result = list(columns)
    for c, j in positions:
        result[c] ^= 1 << j
    return result


def random_positions(rng, count, columns=range(BLOCK_COLUMNS)):
    columns = list(columns)
    positions = set()
    while len(positions) < count:
        positions.add((rng.choice(columns), rng.randrange(CIRCULANT)))
    return sorted(positions)


def word_positions(k, qs):
    return [ldpc.position_of(k, q) for q in qs]


def trial(lanes, received, threshold, limit, **faults):
    return Decoder(Options(lanes=lanes, **faults)).decode(received, threshold, limit)


def corrections_of(outcome):
    return [p for record in outcome.round_log for p in record.corrections]


def search(description, attempts, propose):
    """Call propose(attempt) until it returns a result; raise NotFound after the given attempts."""
    for attempt in range(attempts):
        result = propose(attempt)
        if result is not None:
            return result
    raise NotFound(f"{description}: nothing in {attempts} attempts")


class CaseSet:
    def __init__(self, name, lanes, threshold, limit):
        self.name = name
        self.lanes = lanes
        self.threshold = threshold
        self.limit = limit
        self.rng = random.Random(zlib.crc32(f"{name}/{lanes}".encode()))
        self.frames = []
        self.notes = []

    def codeword(self):
        return ldpc.encode(self.rng.getrandbits(ldpc.PAYLOAD_BITS))

    def add(self, received, note):
        beats = ldpc.codeword_beats(received)
        self.frames.append([(int(n == len(beats) - 1), b) for n, b in enumerate(beats)])
        self.notes.append(note)

    def add_raw(self, beats, note):
        self.frames.append(beats)
        self.notes.append(note)

    def trial(self, received, **faults):
        return trial(self.lanes, received, self.threshold, self.limit, **faults)


# Sets

def build_workload(lanes):
    cases = CaseSet("workload", lanes, 2, 16)
    while len(cases.frames) < 24:
        clean = cases.codeword()

        def propose(_):
            received = flip(clean, random_positions(cases.rng, cases.rng.randrange(8, 13)))
            outcome = cases.trial(received)
            if outcome.success and outcome.iterations == 4 and outcome.rounds == 0:
                return received, outcome
            return None

        received, outcome = search("workload", 2000, propose)
        errors = sum(bin(c ^ r).count("1") for c, r in zip(clean, received))
        cases.add(received, f"{errors} errors, 4 iterations")
    return cases


def build_clean(lanes):
    cases = CaseSet("clean", lanes, 2, 16)
    for _ in range(3):
        cases.add(cases.codeword(), "no errors")
    return cases


def build_ldpc(lanes):
    cases = CaseSet("ldpc", lanes, 2, 16)
    for target in range(1, 9):
        clean = cases.codeword()

        def propose(attempt):
            count = cases.rng.randrange(2, 15)
            errors = random_positions(cases.rng, count)
            outcome = cases.trial(flip(clean, errors))
            wanted = target if attempt < 1500 else None
            if outcome.success and outcome.rounds == 0 and 1 <= outcome.iterations <= 8:
                if wanted is None or outcome.iterations == wanted:
                    return errors, outcome
            return None

        errors, outcome = search("ldpc", 4500, propose)
        cases.add(flip(clean, errors), f"{len(errors)} errors, {outcome.iterations} iterations")
    return cases


def stuck_pairs(rng, anchors, partner_columns):
    """Errors at the anchors, each with a partner sharing one check (count 2 at threshold 3)."""
    errors = []
    for column, lane in anchors:
        errors.append((column, lane))
        errors.append(partner(column, lane, partner_columns, rng))
    return errors


def build_bch(lanes):
    cases = CaseSet("bch", lanes, 3, 16)
    rng = cases.rng
    info = range(INFO_COLUMNS)
    outside_word_1 = [c for c in info if c // ldpc.COLUMNS_PER_WORD != 1]
    parity = range(INFO_COLUMNS, BLOCK_COLUMNS)

    def per_word_ok(errors):
        counts = {}
        for c, _ in errors:
            if c < INFO_COLUMNS:
                counts[c // 8] = counts.get(c // 8, 0) + 1
        return len(set(errors)) == len(errors) and all(n <= bch.CORRECTABLE for n in counts.values())

    def make(description, build, accept):
        clean = cases.codeword()

        def propose(_):
            errors = build()
            if not per_word_ok(errors):
                return None
            outcome = cases.trial(flip(clean, errors))
            if outcome.success and outcome.rounds >= 1 and accept(errors, outcome):
                return errors, outcome
            return None

        errors, outcome = search(description, 3000, propose)
        corrected = corrections_of(outcome)
        cases.add(
            flip(clean, errors),
            f"{description}: {len(errors)} errors, {outcome.iterations} iterations, "
            f"{outcome.rounds} rounds, corrections {corrected}",
        )
        return outcome

    # Pin left in column 9, lane 40
    make(
        "corrects (9, 40)",
        lambda: stuck_pairs(rng, [(9, 40)], outside_word_1) + random_positions(rng, 3, info),
        lambda errors, o: (9, 40) in corrections_of(o),
    )

    # Same column, other lane, while lane 40 must flip in the array
    make(
        "corrects (9, 77), array flips (9, 40)",
        lambda: stuck_pairs(rng, [(9, 77)], outside_word_1) + [(9, 40)],
        lambda errors, o: (9, 77) in corrections_of(o)
        and (9, 40) not in corrections_of(o)
        and any(it == 1 and c == 9 and (f >> 40) & 1 for it, c, _, f in o.flip_log),
    )

    # Two corrections in one column, both lanes pinned by earlier codewords
    make(
        "corrects (9, 40) and (9, 77) in one round",
        lambda: stuck_pairs(rng, [(9, 40), (9, 77)], outside_word_1),
        lambda errors, o: {(9, 40), (9, 77)} <= set(o.round_log[0].corrections),
    )

    # Four corrections in one word
    def four_in_word():
        anchors = [(c, rng.randrange(CIRCULANT)) for c in rng.sample(word_columns(5), 4)]
        return stuck_pairs(rng, anchors, [c for c in info if c // 8 != 5])

    make(
        "four corrections in word 5",
        four_in_word,
        lambda errors, o: sum(1 for c, _ in o.round_log[0].corrections if c // 8 == 5) == 4,
    )

    # Corrections in four words of one round
    def four_words():
        words = rng.sample(range(ldpc.WORDS), 4)
        anchors = [(rng.choice(word_columns(k)), rng.randrange(CIRCULANT)) for k in words]
        return stuck_pairs(rng, anchors, info)

    make(
        "corrections in four or more words",
        four_words,
        lambda errors, o: len({c // 8 for c, _ in o.round_log[0].corrections}) >= 4,
    )

    # Partner in a parity column: the array finishes after the round
    def parity_partners():
        anchors = random_positions(rng, 2, info)
        return stuck_pairs(rng, anchors, parity) + random_positions(rng, 2, info)

    make(
        "converges after the round",
        parity_partners,
        lambda errors, o: o.ending == "converged" and o.iterations >= 2,
    )

    # Mixed stuck pairs and isolated errors
    for _ in range(2):
        make(
            "mixed",
            lambda: stuck_pairs(rng, random_positions(rng, 3, info), info) + random_positions(rng, 4, info),
            lambda errors, o: True,
        )
    return cases


def build_fail(lanes):
    cases = CaseSet("fail", lanes, 2, 8)
    several = False
    for index in range(4):
        clean = cases.codeword()

        def propose(_):
            count = cases.rng.randrange(40, 61) if index == 0 else cases.rng.randrange(16, 31)
            errors = random_positions(cases.rng, count)
            outcome = cases.trial(flip(clean, errors))
            if outcome.success:
                return None
            flags = bin(outcome.uncorrectable).count("1")
            if index == 0 and flags < 3:
                return None
            return errors, outcome

        errors, outcome = search("fail", 500, propose)
        flags = bin(outcome.uncorrectable).count("1")
        several = several or flags >= 3
        cases.add(flip(clean, errors), f"{len(errors)} errors, {flags} uncorrectable flags")
    if not several:
        raise NotFound("fail: no codeword with several uncorrectable flags")
    return cases


def locator_pattern(rng, count, accept, attempts=200000):
    """Error positions (q) in one BCH word whose BM result satisfies accept(length, degree, roots)."""
    for _ in range(attempts):
        qs = sorted(rng.sample(range(bch.LENGTH), count))
        word = 0
        for q in qs:
            word |= 1 << q
        _, length, degree, roots = bch.analyse(bch.syndromes(word))
        if accept(length, degree, roots):
            return qs, roots
    raise NotFound(f"no {count}-error locator pattern in {attempts} attempts")


def build_dr1(lanes):
    cases = CaseSet("dr1", lanes, 4, 2)
    rng = cases.rng
    plans = [
        [(0, 5, 2), (4, 2, None)],
        [(2, 6, 1), (6, 4, None), (7, 5, 3)],
        [(1, 5, 3), (3, 6, 2), (5, 1, None)],
    ]
    for plan in plans:
        clean = cases.codeword()
        errors = []
        rejected = []
        for k, count, roots_wanted in plan:
            if roots_wanted is None:
                qs = rng.sample(range(bch.LENGTH), count)
            else:
                qs, _ = locator_pattern(
                    rng, count, lambda length, degree, roots: length == 4 and degree == 4 and len(roots) == roots_wanted
                )
                rejected.append(k)
            errors += word_positions(k, qs)
        received = flip(clean, errors)
        outcome = cases.trial(received)
        flags = sum(1 << k for k in rejected)
        unchanged = all(
            ldpc.word_of_columns(outcome.columns, k) == ldpc.word_of_columns(received, k) for k in rejected
        )
        if outcome.uncorrectable != flags or not unchanged or outcome.success:
            raise NotFound(f"dr1: plan {plan} gave status {outcome.status:08x}")
        cases.add(received, f"plan (word, errors, roots) {plan}, status {outcome.status:08x}")
    return cases


def squash_sensitive(cases, received, outcome):
    faulty = cases.trial(received, squash=False)
    return faulty.status != outcome.status or faulty.columns != outcome.columns


def build_dr6(lanes):
    cases = CaseSet("dr6", lanes, 2, 1)
    rng = cases.rng
    first, last = rows_of(0), rows_of(BLOCK_COLUMNS - 1)
    shared = sorted(set(first) & set(last))
    row_a, row_b = shared[0], shared[1]

    def planted(j):
        """Column-0 bit j, two column-71 errors on its checks, and one error hiding each of them."""
        a = (j + first[row_a] - last[row_a]) % CIRCULANT
        b = (j + first[row_b] - last[row_b]) % CIRCULANT
        if lanes == 64 and not (a < 64 <= b or b < 64 <= a):
            return None
        if a == b:
            return None
        errors = [(BLOCK_COLUMNS - 1, a), (BLOCK_COLUMNS - 1, b)]
        for row in (row_a, row_b):
            check = (j + first[row]) % CIRCULANT
            middle = [c for c in range(1, BLOCK_COLUMNS - 2) if row in rows_of(c)]
            column = rng.choice(middle)
            errors.append((column, (check - rows_of(column)[row]) % CIRCULANT))
        return errors

    def last_flips_hit(outcome):
        final = [entry for entry in outcome.flip_log if entry[0] == outcome.iterations]
        return final and final[-1][1] == BLOCK_COLUMNS - 1

    def make(description, ending, extra):
        clean = cases.codeword()

        def propose(_):
            j = rng.randrange(lanes)
            errors = planted(j)
            if errors is None:
                return None
            errors = sorted(set(errors + extra()))
            received = flip(clean, errors)
            outcome = cases.trial(received)
            if outcome.ending != ending or not last_flips_hit(outcome):
                return None
            if not squash_sensitive(cases, received, outcome):
                return None
            return j, errors, outcome

        j, errors, outcome = search(description, 20000, propose)
        cases.add(
            flip(clean, errors),
            f"{description}: column 0 lane {j}, errors {errors}, status {outcome.status:08x}",
        )

    def hidden_error():
        """An early error with both other checks hidden by two later errors (count 1 at threshold 2)."""
        column = rng.randrange(1, 20)
        lane = rng.randrange(CIRCULANT)
        later = list(range(30, BLOCK_COLUMNS - 2))
        errors = [(column, lane)]
        own = base_matrix()[column]
        for r, s in own[:2]:
            options = [c for c in later if r in rows_of(c)]
            other = rng.choice(options)
            errors.append((other, (lane + s - rows_of(other)[r]) % CIRCULANT))
        return errors

    make("converges at the limit", "converged", lambda: [])
    make("converges at the limit", "converged", lambda: [])
    make("stalls at the limit", "bch", hidden_error)
    make("stalls at the limit", "bch", hidden_error)
    return cases


def false_accept(rng):
    """Five positions in one BCH word whose degree-4 locator has four roots in range."""
    return locator_pattern(rng, 5, lambda length, degree, roots: length == 4 and degree == 4 and len(roots) == 4)


def build_r2_1(lanes):
    cases = CaseSet("r2_1", lanes, 4, 1)
    rng = cases.rng
    start = time.time()
    qs, roots = false_accept(rng)
    k = 3
    clean = cases.codeword()
    received = flip(clean, word_positions(k, qs))
    outcome = cases.trial(received)
    faulty = cases.trial(received, success_needs_ldpc=False)
    if outcome.success or not faulty.success:
        raise NotFound(f"r2_1: status {outcome.status:08x}, without the LDPC rule {faulty.status:08x}")
    cases.add(
        received,
        f"word {k} errors {qs}, miscorrected at {roots} ({time.time() - start:.1f} s), status {outcome.status:08x}",
    )
    cases.add(cases.codeword(), "no errors")
    return cases


def build_r2_3(lanes):
    cases = CaseSet("r2_3", lanes, 3, 6)
    rng = cases.rng

    # Search one word at a time, so that the pinned roots fall in other lanes and steps
    for k in (2, 5, 6):
        others = [c for c in range(INFO_COLUMNS) if c // 8 != k]
        clean = cases.codeword()

        def propose(_):
            qs, roots = false_accept(rng)
            errors = word_positions(k, qs)
            partners = [partner(c, j, others, rng) for c, j in errors]
            counts = {}
            for c, _ in partners:
                counts[c // 8] = counts.get(c // 8, 0) + 1
            if max(counts.values()) > bch.CORRECTABLE or len(set(partners)) < len(partners):
                return None
            received = flip(clean, errors + partners)
            outcome = cases.trial(received)
            located = [
                w for record in outcome.round_log[1:] for w in record.words if w.word == k and w.pinned and not w.accepted
            ]
            if not located or outcome.success:
                return None
            faulty = cases.trial(received, reject_pinned=False)
            if faulty.status == outcome.status:
                return None
            return qs, roots, partners, outcome, faulty

        qs, roots, partners, outcome, faulty = search("r2_3", 300, propose)
        cases.add(
            flip(clean, word_positions(k, qs) + partners),
            f"word {k} errors {qs}, false roots {roots}, partners {partners}, "
            f"status {outcome.status:08x} (without the pin rejection {faulty.status:08x})",
        )
    return cases


def build_locate(lanes):
    """Single corrections early and late in the locate pass of Chien unit 0."""
    cases = CaseSet("locate", lanes, 4, 1)
    for step, offset in ((2, 3), (122, 2)):
        q = 8 * step + offset
        clean = cases.codeword()
        received = flip(clean, word_positions(0, [q]))
        outcome = cases.trial(received)
        if not outcome.success or outcome.rounds != 1 or corrections_of(outcome) != word_positions(0, [q]):
            raise NotFound(f"locate: word 0 position {q} gave status {outcome.status:08x}")
        cases.add(received, f"word 0 position {q} (Chien step {step}), status {outcome.status:08x}")
    return cases


def build_slot(lanes):
    """Unit 1 meets the first of unit 0's four corrections in one Chien step, or does not."""
    cases = CaseSet("slot", lanes, 4, 1)
    burst = [8 * 60 + offset for offset in (0, 2, 4, 6)]
    for step in (12, 20):
        clean = cases.codeword()
        errors = word_positions(0, burst) + word_positions(1, [8 * step + 1, 8 * 120 + 3])
        received = flip(clean, errors)
        outcome = cases.trial(received)
        if not outcome.success or outcome.corrections != 6:
            raise NotFound(f"slot: word 1 step {step} gave status {outcome.status:08x}")
        cases.add(received, f"word 0 steps 60 (four), word 1 steps {step} and 120, status {outcome.status:08x}")
    return cases


def build_pins(lanes):
    """False acceptances whose pinned bits a later round locates again, in words 1 to 7."""
    cases = CaseSet("pins", lanes, 3, 6)
    rng = cases.rng
    while len(cases.frames) < 6:
        k = rng.randrange(1, ldpc.WORDS)
        others = [c for c in range(INFO_COLUMNS) if c // 8 != k]
        clean = cases.codeword()

        def propose(_):
            qs, roots = false_accept(rng)
            errors = word_positions(k, qs)
            partners = [partner(c, j, others, rng) for c, j in errors]
            counts = {}
            for c, _ in partners:
                counts[c // 8] = counts.get(c // 8, 0) + 1
            if max(counts.values()) > bch.CORRECTABLE or len(set(partners)) < len(partners):
                return None
            received = flip(clean, errors + partners)
            outcome = cases.trial(received)
            located = [
                w for record in outcome.round_log[1:] for w in record.words if w.word == k and w.pinned and not w.accepted
            ]
            if not located or outcome.success:
                return None
            if cases.trial(received, reject_pinned=False).status == outcome.status:
                return None
            return qs, roots, partners, outcome

        try:
            qs, roots, partners, outcome = search("pins", 100, propose)
        except NotFound:
            continue
        first = [w.word for w in outcome.round_log[0].words]
        cases.add(
            flip(clean, word_positions(k, qs) + partners),
            f"word {k} errors {qs}, false roots {roots}, round 1 words {first}, status {outcome.status:08x}",
        )
    return cases


def hidden_errors(rng, k, fakes):
    """Five positions in word k that the solver takes for the four given ones, or None."""
    fake_word = sum(1 << q for q in fakes)
    order = list(range(bch.LENGTH))
    rng.shuffle(order)
    for first in order:
        if first in fakes:
            continue
        _, length, degree, roots = bch.analyse(bch.syndromes(fake_word | 1 << first))
        if length == 4 and degree == 4 and len(roots) == 4:
            return sorted([first] + roots)
    return None


def build_lookup(lanes):
    """Pin lookups of Chien unit 1 granted one cycle late, on an even block column."""
    cases = CaseSet("lookup", lanes, 3, 3)
    rng = cases.rng

    # Unit 1 starts word b one solver run (44 cycles) after unit 0 starts word a. A root of word a
    # 44 steps after that of word b then asks for pin port A in the same cycle as unit 1, so unit 1
    # waits a cycle. The step of word b must lie in an even block column.
    unit_offset = 44

    for word_a, word_b, step_b in ((2, 5, 10), (1, 6, 36)):
        step_a = step_b + unit_offset
        column_b, _ = ldpc.position_of(word_b, 8 * step_b)
        neighbour = column_b + 1
        others = [c for c in range(INFO_COLUMNS) if c // 8 not in (word_a, word_b)]
        clean = cases.codeword()

        def false_roots(k, step):
            """Four false roots in one step of word k, and five errors that decode to them."""
            fakes = [8 * step + p for p in sorted(rng.sample(range(8), 4))]
            hidden = hidden_errors(rng, k, fakes)
            if hidden is None:
                return None
            fake_checks = {check for c, j in word_positions(k, fakes) for check in ldpc.bit_checks(c, j)}
            if any(set(ldpc.bit_checks(c, j)) & fake_checks for c, j in word_positions(k, hidden)):
                return None
            return fakes, hidden

        def propose(_):
            plan = {k: false_roots(k, step) for k, step in ((word_a, step_a), (word_b, step_b))}
            if None in plan.values():
                return None
            fakes = {k: plan[k][0] for k in plan}
            errors = [p for k in plan for p in word_positions(k, plan[k][1])]
            partners = [partner(c, j, others, rng) for c, j in errors]
            counts = {}
            for c, _ in partners:
                counts[c // 8] = counts.get(c // 8, 0) + 1
            if max(counts.values()) > bch.CORRECTABLE or len(set(partners)) < len(partners):
                return None
            received = flip(clean, errors + partners)
            outcome = cases.trial(received)
            if outcome.rounds < 2 or outcome.success:
                return None

            # Round 1 takes both words for the false roots, round 2 finds them pinned
            first, second = outcome.round_log[0], outcome.round_log[1]
            taken = {w.word: w.roots for w in first.words if w.accepted}
            if any(taken.get(k) != fakes[k] for k in fakes):
                return None
            if [(w.word, w.roots, w.pinned, w.accepted) for w in second.words] != [
                (k, fakes[k], fakes[k], False) for k in (word_a, word_b)
            ]:
                return None

            # The odd neighbour holds no pin at the lanes of word b
            lanes_b = {j for _, j in word_positions(word_b, fakes[word_b])}
            if any(c == neighbour and j in lanes_b for c, j in corrections_of(outcome)):
                return None
            if cases.trial(received, reject_pinned=False).status == outcome.status:
                return None
            return received, fakes, outcome

        received, fakes, outcome = search("lookup", 100, propose)
        cases.add(
            received,
            f"words {word_a} and {word_b}, false roots {fakes[word_a]} and {fakes[word_b]} "
            f"(steps {step_a} and {step_b}, column {column_b}), status {outcome.status:08x}",
        )
    return cases


def build_threshold(name, threshold):
    """Decoding at a low flip threshold, where one unsatisfied check flips a bit."""

    def build(lanes):
        cases = CaseSet(name, lanes, threshold, 4)
        for count in (2, 6, 24):
            clean = cases.codeword()
            received = flip(clean, random_positions(cases.rng, count))
            outcome = cases.trial(received)
            cases.add(received, f"{count} errors, status {outcome.status:08x}")
        return cases

    return build


def build_frame(lanes):
    cases = CaseSet("frame", lanes, 2, 16)
    rng = cases.rng

    def good():
        clean = cases.codeword()
        cases.add(flip(clean, random_positions(rng, 3)), "3 errors")

    def raw(count, last_at):
        beats = [(int(n == last_at), rng.getrandbits(64)) for n in range(count)]
        return beats

    good()
    cases.add_raw(raw(100, 99), "short frame, 100 beats")
    good()
    cases.add_raw(raw(150, 149), "long frame, 150 beats")
    cases.add_raw(raw(1, 0), "short frame, 1 beat")
    cases.add_raw(raw(143, 142), "short frame, 143 beats")
    cases.add_raw(raw(145, 144), "long frame, 145 beats")
    good()
    return cases


BUILDERS = [
    ("workload", build_workload),
    ("clean", build_clean),
    ("ldpc", build_ldpc),
    ("bch", build_bch),
    ("fail", build_fail),
    ("dr1", build_dr1),
    ("dr6", build_dr6),
    ("r2_1", build_r2_1),
    ("r2_3", build_r2_3),
    ("frame", build_frame),
    ("locate", build_locate),
    ("slot", build_slot),
    ("pins", build_pins),
    ("lookup", build_lookup),
    ("threshold1", build_threshold("threshold1", 1)),
    ("threshold0", build_threshold("threshold0", 0)),
]


def write_hex(path, values, digits):
    path.write_text("".join(f"{v:0{digits}x}\n" for v in values))


def write_set(cases):
    model = Chimaera(cases.lanes)
    model.threshold = cases.threshold
    model.limit = cases.limit
    beats = [beat for frame in cases.frames for beat in frame]
    payload, status, outcomes = model.run(beats)
    decoded = sum(1 for o in outcomes if not o.frame_error)
    stem = CASES / f"{cases.name}_lanes{cases.lanes}"
    write_hex(stem.with_suffix(".beats.hex"), [(last << 64) | data for last, data in beats], 17)
    write_hex(stem.with_suffix(".count.hex"), [len(beats), decoded, len(payload), len(status)], 8)
    write_hex(stem.with_suffix(".config.hex"), [cases.threshold, cases.limit], 8)
    write_hex(stem.with_suffix(".payload.hex"), [(last << 64) | data for last, data in payload], 17)
    write_hex(stem.with_suffix(".status.hex"), status, 8)
    return outcomes


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    wanted = set(sys.argv[1:])
    missing = []
    for lanes in LANE_OPTIONS:
        for name, builder in BUILDERS:
            if wanted and name not in wanted:
                continue
            start = time.time()
            try:
                cases = builder(lanes)
            except NotFound as reason:
                print(f"{name} lanes {lanes}: NOT FOUND ({reason})")
                missing.append(f"{name}_lanes{lanes}")
                continue
            outcomes = write_set(cases)
            print(f"{name} lanes {lanes}: {len(cases.frames)} frames, threshold {cases.threshold}, "
                  f"limit {cases.limit}, {time.time() - start:.1f} s")
            for note, outcome in zip(cases.notes, outcomes):
                print(f"  {outcome.status:08x} {note}")
    (CASES / "GENERATED.txt").write_text("generated by model/gen_cases.py; do not edit\n")
    if missing:
        print("missing sets: " + ", ".join(missing))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
