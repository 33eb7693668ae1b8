#!/usr/bin/env python3
"""Spare module sites and their flop groups, written to flow/spare_modules.txt."""

import argparse
import math
import re
import sys

import numpy as np

# Module reach: every place a logic cell can stand lies within this Manhattan distance of a module
# centre. The pool check allows 200 um, and a module's cells stand up to 15 um from its centre.
REACH = 185.0
GRID = 10.0

# A module is 32 x 12 um. Its centre keeps this clearance from keep-outs and the core edge.
CLEAR_X = 18.0
CLEAR_Y = 8.0
EDGE = 25.0

# Macro keep-outs as flow/halos.tcl draws them
PIN_HALO = 20.0
EDGE_HALO = 10.0
MOUTH_DEPTH = 60.0
MOUTH_REACH = 50.0

# The register file's counters (CODEWORDS, FAILURES) stand at the west edge. Their flops' centre
# was (65.2, 1386.5) um on release 1.3's first placement (run r38-p1), and module 0 stands beside it
# in the strip west of the egress SRAM's halo.
COUNTERS = (33.1, 1386.5)
COUNTERS_GROUP = 3
COUNTERS_FLOPS = 4


def read_def(path):
    die = None
    rows = []
    macros = []
    for line in open(path):
        match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if match:
            die = [int(value) / 1000.0 for value in match.groups()]
        match = re.match(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", line)
        if match:
            x, y, count, step = (int(value) for value in match.groups())
            rows.append((x / 1000.0, y / 1000.0, (x + count * step) / 1000.0))
        match = re.match(r"\s+- (\S+) RM_\S+ \+ FIXED \( (\d+) (\d+) \) (\S+)", line)
        if match:
            macros.append((match.group(1), int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0,
                           match.group(4)))
    if die is None or not rows or len(macros) != 14:
        sys.exit(f"SPARE MODULES FAIL: {path} gives die {die}, {len(rows)} rows, {len(macros)} macros")
    return die, rows, macros


def keep_outs(macros, width, height):
    hard = []
    boxes = {}
    for name, x, y, orient in macros:
        box = (x, y, x + width, y + height)
        boxes[name] = (box, orient)
        pins_north = orient in ("FS", "S")
        south = EDGE_HALO if pins_north else PIN_HALO
        north = PIN_HALO if pins_north else EDGE_HALO
        hard.append((box[0] - EDGE_HALO, box[1] - south, box[2] + EDGE_HALO, box[3] + north))

    # Channel mouths between a macro facing north and the one above it facing south
    soft = []
    centre = None
    for name, (box, orient) in boxes.items():
        if orient not in ("FS", "S"):
            continue
        above = [other for other, (other_box, other_orient) in boxes.items()
                 if other_orient not in ("FS", "S") and other_box[0] == box[0] and other_box[1] > box[3]]
        if not above:
            continue
        upper = min(above, key=lambda other: boxes[other][0][1])
        y0, y1 = box[3], boxes[upper][0][1]
        if box[2] < 1180.0:
            soft.append((box[2] - MOUTH_DEPTH, y0, box[2] + MOUTH_REACH, y1))
        else:
            soft.append((box[0] - MOUTH_REACH, y0, box[0] + MOUTH_DEPTH, y1))
    if len(soft) != 6:
        sys.exit(f"SPARE MODULES FAIL: found {len(soft)} pin channels, expected 6")
    return hard, soft


def inside(points, boxes, margin_x=0.0, margin_y=0.0):
    result = np.zeros(len(points), bool)
    for x0, y0, x1, y1 in boxes:
        result |= ((points[:, 0] >= x0 - margin_x) & (points[:, 0] <= x1 + margin_x)
                   & (points[:, 1] >= y0 - margin_y) & (points[:, 1] <= y1 + margin_y))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pin_def")
    parser.add_argument("output")
    parser.add_argument("--core", nargs=4, type=float, default=[9.6, 11.34, 2352.0, 1512.0])
    parser.add_argument("--macro-size", nargs=2, type=float, default=[702.83, 136.97])
    args = parser.parse_args()

    die, rows, macros = read_def(args.pin_def)
    hard, soft = keep_outs(macros, *args.macro_size)
    core = args.core
    print(f"spare_modules: die {die[2]} x {die[3]} um, {len(rows)} rows, {len(macros)} macros")

    # Places a logic cell can take
    xs = np.arange(core[0] + GRID / 2, core[2], GRID)
    ys = np.arange(core[1] + GRID / 2, core[3], GRID)
    points = np.array([(x, y) for x in xs for y in ys])
    points = points[~inside(points, hard)]

    # Module centres: clear of keep-outs, mouths and the core edge
    candidates = points[~inside(points, hard, CLEAR_X, CLEAR_Y) & ~inside(points, soft, CLEAR_X, CLEAR_Y)]
    candidates = candidates[(candidates[:, 0] >= core[0] + EDGE) & (candidates[:, 0] <= core[2] - EDGE)
                            & (candidates[:, 1] >= core[1] + EDGE) & (candidates[:, 1] <= core[3] - EDGE)]
    # Keep centres clear of module 0
    near_counters = ((np.abs(candidates[:, 0] - COUNTERS[0]) < 40.0)
                     & (np.abs(candidates[:, 1] - COUNTERS[1]) < 30.0))
    candidates = candidates[~near_counters]
    print(f"spare_modules: {len(points)} places, {len(candidates)} candidate centres, reach {REACH} um")

    # Cover the places greedily, the candidate that reaches most uncovered places first
    reach = (np.abs(points[:, None, 0] - candidates[None, :, 0])
             + np.abs(points[:, None, 1] - candidates[None, :, 1])) <= REACH
    # A chosen centre takes the candidates within 40 by 20 um out, so that no two modules overlap
    uncovered = (np.abs(points[:, 0] - COUNTERS[0]) + np.abs(points[:, 1] - COUNTERS[1])) > REACH
    free = np.ones(len(candidates), bool)
    uncovered_at_start = uncovered.copy()
    chosen = []
    while uncovered.any():
        gain = np.where(free, (reach & uncovered[:, None]).sum(axis=0), 0)
        best = int(np.argmax(gain))
        if gain[best] == 0:
            sys.exit(f"SPARE MODULES FAIL: {int(uncovered.sum())} places out of reach of every candidate")
        chosen.append(best)
        uncovered &= ~reach[:, best]
        free &= ~((np.abs(candidates[:, 0] - candidates[best][0]) < 40.0)
                  & (np.abs(candidates[:, 1] - candidates[best][1]) < 20.0))

    # Drop modules whose places the others reach, the one reaching fewest first
    for index in sorted(chosen, key=lambda index: reach[:, index].sum()):
        others = [other for other in chosen if other != index]
        if (reach[:, others].any(axis=1) | ~uncovered_at_start).all():
            chosen = others
    centres = candidates[chosen]
    every = np.vstack([centres, [COUNTERS]])
    farthest = (np.abs(points[:, None, 0] - every[None, :, 0])
                + np.abs(points[:, None, 1] - every[None, :, 1])).min(axis=1).max()
    print(f"spare_modules: {len(centres)} modules, farthest place {farthest:.1f} um from a centre")

    # Order the modules in bands from the south and give them flop groups in turn, so that each
    # group's spare flops spread over the die. Every chain gets the same number of spare flops, so
    # each group gets four times that number, padded with second flops.
    order = sorted(range(len(centres)), key=lambda index: (int(centres[index][1] // 250),
                   centres[index][0] * (1 if int(centres[index][1] // 250) % 2 == 0 else -1)))
    per_chain = math.ceil((len(centres) + COUNTERS_FLOPS) / 16)
    need = {group: 4 * per_chain for group in range(4)}
    need[COUNTERS_GROUP] -= COUNTERS_FLOPS
    sequence = []
    while any(need.values()):
        for group in range(4):
            if need[group]:
                sequence.append(group)
                need[group] -= 1
    if len(sequence) < len(order):
        sys.exit("SPARE MODULES FAIL: fewer spare flops than modules")
    flops = {index: [group] for index, group in zip(order, sequence)}
    extra = sequence[len(order):]
    for number, group in enumerate(extra):
        flops[order[int((number + 0.5) * len(order) / len(extra))]].append(group)
    print(f"spare_modules: {per_chain} spare flops a chain, {16 * per_chain} in all")

    with open(args.output, "w") as out:
        out.write("# Generated by scripts/spare_modules.py from constraints/chimaera_ecc_pins.def; regenerate, never edit.\n")
        out.write("# module x_um y_um kind flop_groups\n")
        out.write(f"0 {COUNTERS[0]:.1f} {COUNTERS[1]:.1f} counters {' '.join([str(COUNTERS_GROUP)] * COUNTERS_FLOPS)}\n")
        for number, index in enumerate(order, start=1):
            x, y = centres[index]
            out.write(f"{number} {x:.1f} {y:.1f} full {' '.join(str(g) for g in flops[index])}\n")
    print(f"spare_modules: wrote {args.output}")


if __name__ == "__main__":
    main()
