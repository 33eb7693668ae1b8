"""Step-level model of the decoder."""

from collections import deque
from dataclasses import dataclass, field

import bch
import ldpc
from base_matrix import BLOCK_COLUMNS, CIRCULANT, INFO_COLUMNS, base_matrix

NO_SYNDROME = (0, 0, 0, 0)


@dataclass
class Options:
    lanes: int = 128
    delay: int = 3
    squash: bool = True
    clear_pins: bool = True
    count_pass: bool = True
    reject_pinned: bool = True
    success_needs_ldpc: bool = True


@dataclass
class WordResult:
    word: int
    length: int
    degree: int
    roots: list
    pinned: list
    accepted: bool


@dataclass
class RoundResult:
    iteration: int
    words: list = field(default_factory=list)
    corrections: list = field(default_factory=list)
    ldpc_zero: bool = False


@dataclass
class Outcome:
    columns: list
    success: bool = False
    iterations: int = 0
    corrections: int = 0
    rounds: int = 0
    uncorrectable: int = 0
    ending: str = ""
    round_log: list = field(default_factory=list)
    flip_log: list = field(default_factory=list)
    decisions: list = field(default_factory=list)
    frame_error: bool = False

    @property
    def status(self):
        if self.frame_error:
            return 1 << 30
        return (
            (int(self.success) << 31)
            | (min(self.iterations, 63) << 24)
            | (min(self.corrections, 255) << 16)
            | (min(self.rounds, 15) << 12)
            | self.uncorrectable
        )


def effective_threshold(value):
    value &= 0x7
    return value if value else 1


def effective_limit(value):
    value &= 0x3F
    return value if value else 1


def votes(unsatisfied, threshold):
    a, b, c = unsatisfied
    if threshold <= 1:
        return a | b | c
    if threshold == 2:
        return (a & b) | (a & c) | (b & c)
    if threshold == 3:
        return a & b & c
    return 0


class Decoder:
    """Decoder state that lives across codewords (the pin bank)."""

    def __init__(self, options=None):
        self.options = options or Options()
        if CIRCULANT % self.options.lanes:
            raise ValueError("lanes must divide 128")
        self.parts = CIRCULANT // self.options.lanes
        self.part_masks = [
            ((1 << self.options.lanes) - 1) << (h * self.options.lanes) for h in range(self.parts)
        ]
        self.pins = [0] * BLOCK_COLUMNS

    def decode(self, received, threshold=2, limit=16):
        options = self.options
        matrix = base_matrix()
        threshold = effective_threshold(threshold)
        limit = effective_limit(limit)
        outcome = Outcome(columns=list(received))
        hd = outcome.columns
        pins = self.pins
        store = ldpc.syndrome(hd)
        pending = deque()
        latched = [NO_SYNDROME] * ldpc.WORDS
        step = 0
        iteration = 0

        def apply(toggles):
            for r, value in toggles:
                store[r] ^= value

        def run_step(column, part, first):
            nonlocal step
            while pending and pending[0][0] <= step - options.delay:
                apply(pending.popleft()[1])
            mask = self.part_masks[part]
            if first and options.clear_pins:
                pin = 0
                pins[column] &= ~mask
            else:
                pin = pins[column] & mask
            unsatisfied = [ldpc.rotate_right(store[r], s) & mask for r, s in matrix[column]]
            flip = votes(unsatisfied, threshold) & mask & ~pin
            if flip:
                hd[column] ^= flip
                pending.append((step, [(r, ldpc.rotate_left(flip, s)) for r, s in matrix[column]]))
            step += 1
            return flip

        while True:
            iteration += 1
            first = iteration == 1
            flipped = False

            # Visit every step of one iteration
            for column in range(BLOCK_COLUMNS):
                for part in range(self.parts):
                    flip = run_step(column, part, first)
                    if flip:
                        flipped = True
                        outcome.flip_log.append((iteration, column, part, flip))
                if column < INFO_COLUMNS and column % ldpc.COLUMNS_PER_WORD == ldpc.COLUMNS_PER_WORD - 1:
                    k = column // ldpc.COLUMNS_PER_WORD
                    latched[k] = bch.syndromes(ldpc.word_of_columns(hd, k))

            # Decide on the store after the last step's toggles
            view = list(store)
            for _, toggles in pending:
                for r, value in toggles:
                    view[r] ^= value
            ldpc_zero = not any(view)
            bch_zero = all(s == NO_SYNDROME for s in latched)
            if ldpc_zero and bch_zero:
                decision = "converged"
            elif (not flipped and not ldpc_zero) or (ldpc_zero and not bch_zero) or iteration >= limit:
                decision = "stall"
            else:
                decision = "continue"
            outcome.decisions.append((iteration, decision, flipped, ldpc_zero, bch_zero))
            if decision == "continue":
                continue

            # Squash the steps issued behind the last one
            if not options.squash:
                extra = 0
                for column in range(BLOCK_COLUMNS):
                    for part in range(self.parts):
                        if extra < options.delay:
                            run_step(column, part, False)
                            extra += 1
            while pending:
                apply(pending.popleft()[1])
            if decision == "converged":
                outcome.success = True
                outcome.ending = "converged"
                break

            # BCH round
            outcome.rounds += 1
            record = RoundResult(iteration=iteration)
            uncorrectable = 0
            for k in range(ldpc.WORDS):
                if latched[k] == NO_SYNDROME:
                    continue
                locator, length, degree, roots = bch.analyse(latched[k])
                places = [ldpc.position_of(k, q) for q in roots]
                pinned = [q for q, (c, j) in zip(roots, places) if pins[c] >> j & 1]
                accepted = (
                    length <= bch.CORRECTABLE
                    and degree == length
                    and len(roots) == degree
                    and not (options.reject_pinned and pinned)
                )
                record.words.append(WordResult(k, length, degree, roots, pinned, accepted))
                if accepted or not options.count_pass:
                    for c, j in places:
                        hd[c] ^= 1 << j
                        pins[c] |= 1 << j
                        for r, s in matrix[c]:
                            store[r] ^= 1 << ((j + s) % CIRCULANT)
                        record.corrections.append((c, j))
                    if accepted:
                        outcome.corrections += len(places)
                if not accepted:
                    uncorrectable |= 1 << k
            outcome.uncorrectable = uncorrectable
            record.ldpc_zero = not any(store)
            outcome.round_log.append(record)

            # End or resume after the round
            if (record.ldpc_zero or not options.success_needs_ldpc) and uncorrectable == 0:
                outcome.success = True
                outcome.ending = "bch"
                break
            if iteration >= limit:
                outcome.ending = "failed"
                break

        outcome.iterations = iteration
        return outcome


class Chimaera:
    """Stream model: frames, configuration sampled at codeword start, payload and status."""

    def __init__(self, lanes=128, options=None):
        options = options or Options()
        options.lanes = lanes
        self.decoder = Decoder(options)
        self.threshold = 2
        self.limit = 16

    def run(self, beats):
        """beats: list of (last, data). Returns (payload beats as (last, data), status words, outcomes)."""
        payload = []
        status = []
        outcomes = []
        frame = []
        dropping = False
        for last, data in beats:
            if dropping:
                dropping = not last
                continue
            frame.append(data)
            complete = len(frame) == ldpc.INPUT_BEATS
            if not last and not complete:
                continue
            if last and complete:
                outcome = self.decoder.decode(ldpc.beats_to_columns(frame), self.threshold, self.limit)
                words = ldpc.payload_beats(ldpc.extract_payload(outcome.columns))
                payload += [(int(n == len(words) - 1), word) for n, word in enumerate(words)]
            else:
                outcome = Outcome(columns=[], frame_error=True, ending="frame")
                dropping = complete and not last
            status.append(outcome.status)
            outcomes.append(outcome)
            frame = []
        return payload, status, outcomes
