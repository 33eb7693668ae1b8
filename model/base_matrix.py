#!/usr/bin/env python3
"""QC-LDPC base matrix."""

import random
import sys
from itertools import combinations
from pathlib import Path

BLOCK_ROWS = 8
BLOCK_COLUMNS = 72
INFO_COLUMNS = 64
CIRCULANT = 128
COLUMN_WEIGHT = 3
ROW_WEIGHT = 27
SEED = 0x43454343

PARITY_PATTERN = (0, 1, 3)


def row_sets(rng):
    """Pick the three block rows of every block column."""
    # Use every 3-subset once and the cyclic pattern once more for the information part
    info = [tuple(subset) for subset in combinations(range(BLOCK_ROWS), 3)]
    cyclic = [tuple(sorted((i + d) % BLOCK_ROWS for d in PARITY_PATTERN)) for i in range(BLOCK_ROWS)]
    info += cyclic
    rng.shuffle(info)

    # Give block columns 0 and 71 two common rows, so that a stale read of column 0 after
    # the last step of an iteration can see two toggles with either lane count
    last = cyclic[BLOCK_ROWS - 1]
    for index, rows in enumerate(info):
        if len(set(rows) & set(last)) == 2:
            info[0], info[index] = info[index], info[0]
            break
    return info + cyclic


def assign_shifts(columns, rng):
    """Draw shifts column by column so that no two columns close a 4-cycle."""
    used = {}
    matrix = []
    for rows in columns:
        for _ in range(1000):
            shifts = [rng.randrange(CIRCULANT) for _ in rows]
            keys = []
            clash = False
            for a in range(3):
                for b in range(a + 1, 3):
                    pair = (rows[a], rows[b])
                    difference = (shifts[a] - shifts[b]) % CIRCULANT
                    if difference in used.get(pair, set()):
                        clash = True
                    keys.append((pair, difference))
            if not clash:
                break
        else:
            return None
        for pair, difference in keys:
            used.setdefault(pair, set()).add(difference)
        matrix.append(list(zip(rows, shifts)))
    return matrix


def has_four_cycle(matrix):
    """Return a description of the first 4-cycle found, or None."""
    for c1 in range(len(matrix)):
        shifts1 = dict(matrix[c1])
        for c2 in range(c1 + 1, len(matrix)):
            shifts2 = dict(matrix[c2])
            common = sorted(set(shifts1) & set(shifts2))
            for a in range(len(common)):
                for b in range(a + 1, len(common)):
                    r1, r2 = common[a], common[b]
                    if (shifts1[r1] - shifts1[r2] - shifts2[r1] + shifts2[r2]) % CIRCULANT == 0:
                        return f"columns {c1} and {c2}, rows {r1} and {r2}"
    return None


def parity_rows(matrix):
    """Return the parity part as 1024 packed rows (bit 128 * (c - 64) + j of check row 128 r + i)."""
    rows = [0] * (BLOCK_ROWS * CIRCULANT)
    for c in range(INFO_COLUMNS, BLOCK_COLUMNS):
        for r, s in matrix[c]:
            for j in range(CIRCULANT):
                rows[r * CIRCULANT + (j + s) % CIRCULANT] ^= 1 << ((c - INFO_COLUMNS) * CIRCULANT + j)
    return rows


def gf2_rank(rows, width):
    """Rank over GF(2) of packed rows by elimination."""
    rows = list(rows)
    rank = 0
    for bit in range(width):
        mask = 1 << bit
        pivot = next((i for i in range(rank, len(rows)) if rows[i] & mask), None)
        if pivot is None:
            continue
        rows[rank], rows[pivot] = rows[pivot], rows[rank]
        for i in range(len(rows)):
            if i != rank and rows[i] & mask:
                rows[i] ^= rows[rank]
        rank += 1
    return rank


def check(matrix):
    """Return a list of faults of the base matrix (empty when it is sound)."""
    faults = []
    if len(matrix) != BLOCK_COLUMNS:
        faults.append(f"{len(matrix)} block columns")
    for c, entries in enumerate(matrix):
        rows = [r for r, _ in entries]
        if len(entries) != COLUMN_WEIGHT or len(set(rows)) != COLUMN_WEIGHT or rows != sorted(rows):
            faults.append(f"column {c} entries {entries}")
        if any(not 0 <= s < CIRCULANT for _, s in entries):
            faults.append(f"column {c} shift out of range")
    for r in range(BLOCK_ROWS):
        weight = sum(1 for entries in matrix for row, _ in entries if row == r)
        if weight != ROW_WEIGHT:
            faults.append(f"row {r} weight {weight}")
    cycle = has_four_cycle(matrix)
    if cycle:
        faults.append(f"4-cycle: {cycle}")
    rank = gf2_rank(parity_rows(matrix), BLOCK_ROWS * CIRCULANT)
    if rank != BLOCK_ROWS * CIRCULANT:
        faults.append(f"parity part rank {rank}")
    return faults


def search(seed=SEED):
    """Search deterministically for a sound base matrix."""
    rng = random.Random(seed)
    for _ in range(100):
        columns = row_sets(rng)
        matrix = assign_shifts(columns, rng)
        if matrix is None:
            continue
        matrix = [sorted(entries) for entries in matrix]
        if not check(matrix):
            return matrix
    raise RuntimeError("no base matrix found")


_CACHE = []


def base_matrix():
    """Return the base matrix as 72 lists of (row, shift), rows ascending."""
    if not _CACHE:
        _CACHE.append(search())
    return _CACHE[0]


def write_package(matrix, path):
    lines = [
        "// LDPC base matrix, generated by model/base_matrix.py (do not edit)",
        "",
        "package ldpc_base_pkg;",
        "",
        "  // Entry e of a column sits at [10e +: 10] as {row[2:0], shift[6:0]}, entry 0 on the lowest row",
        "  function automatic logic [29:0] base_column(input logic [6:0] column);",
        "    case (column)",
    ]
    for c, entries in enumerate(matrix):
        fields = ", ".join(f"3'd{r}, 7'd{s}" for r, s in reversed(entries))
        lines.append(f"      7'd{c}: base_column = {{{fields}}};")
    lines += [
        "      default: base_column = '0;",
        "    endcase",
        "  endfunction",
        "",
        "endpackage",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def main():
    root = Path(__file__).resolve().parent.parent
    print(f"searching base matrix, seed 0x{SEED:08x}")
    matrix = base_matrix()
    faults = check(matrix)
    if faults:
        print("FAIL: " + "; ".join(faults))
        return 1
    print("checked: column weight 3, row weight 27, no 4-cycles, parity part rank 1024")
    target = root / "rtl" / "ldpc_base_pkg.sv"
    write_package(matrix, target)
    print(f"wrote {target.relative_to(root)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
