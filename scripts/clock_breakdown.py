#!/usr/bin/env python3
# Clock network breakdown tables

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

MODES = ("func", "capture", "shift")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
TOLERANCE_MW = 0.1

GROUP_MUX = re.compile(r"^u_scan_clock\.(gen_group\[(\d)\]\.u_select|u_reg_select)\.u_cell$")
MERGE_GATE = re.compile(r"^u_scan_clock\.(gen_group\[\d\]\.u_merge|u_reg_merge)\.u_cell$")
TEST_GATE = re.compile(r"^u_scan_clock\.(gen_group\[\d\]\.u_(core|shift)_gate|u_reg_gate|u_reg_shift_gate)\.u_cell$")
CLOCK_PORTS = ("core_clk", "reg_clk", "scan_clk")

PART_ORDER = [
    "Root and trunks, core_clk",
    "Root and trunks, reg_clk",
    "Root and trunks, scan_clk",
    "Tree delay buffers above the muxes",
    "Macro clock chains",
    "Macro clock tree",
    "Macro root delay stages",
    "Capture balance stages",
    "Group and register port clock muxes",
    "Clock gates in the scan clock unit",
    "Merge gates",
    "Merge buffers",
    "Group balance stages",
    "Shift balance stages",
    "Register port branch stages",
    "Tree delay buffers below the muxes",
    "Group tree buffers",
    "Clock gates",
    "Gated tree buffers",
    "Split buffers",
    "Leaf buffers",
    "Dummy loads",
]


def fail(message):
    print(f"clock_breakdown: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"clock_breakdown: {message}", flush=True)


def read_tsv(path, header=True):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle]
    return rows[1:] if header else rows


def run_steps(args):
    environment = dict(os.environ)
    environment.update(BREAKDOWN_DB=args.database, BREAKDOWN_SIGNOFF=args.signoff,
                       BREAKDOWN_CHECKOUT=args.checkout, BREAKDOWN_OUT=args.out)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_breakdown.tcl")
    steps = [("power", {}), ("group", {})] + [(f"delay_{mode}_{corner}", {"BREAKDOWN_MODE": mode, "BREAKDOWN_CORNER": corner})
                                  for mode in MODES for corner in CORNERS]
    for name, extra in steps:
        environment["BREAKDOWN_STEP"] = name.split("_")[0]
        environment.update(extra)
        started = time.time()
        say(f"running {name}")
        with open(os.path.join(args.out, f"{name}.log"), "w") as log:
            code = subprocess.call(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), script],
                                   env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=args.out)
        say(f"{name} ended with status {code} after {time.time() - started:.0f} s")
        if code != 0:
            fail(f"{name} failed, see {args.out}/{name}.log")


class Design:
    def __init__(self, out, signoff):
        self.out = out
        self.master = {}
        self.location = {}
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.activity = {}
        for inst, master, pin, direction, net, density, duty, x, y in read_tsv(f"{out}/netlist.tsv"):
            inst = inst.replace("\\", "")
            net = net.replace("\\", "")
            self.master[inst] = master
            self.location[inst] = (int(x), int(y))
            self.pins[inst][pin] = (direction, net)
            if density != "":
                self.activity[(inst, pin)] = (float(density), float(duty))
            if direction == "OUTPUT":
                self.driver[net] = (inst, pin)
            else:
                self.loads[net].append((inst, pin))
        self.kind = {row[0]: (row[1] == "1", row[2] == "1", row[3] == "1") for row in read_tsv(f"{out}/cells.tsv")}
        self.power = {}
        for inst, cell, internal, switching, leakage, total in read_tsv(f"{out}/power_instances.tsv"):
            self.power[inst] = [float(internal), float(switching), float(leakage), float(total)]
        self.caps = {row[0].replace("\\", ""): (float(row[1]), float(row[2]), float(row[3])) for row in read_tsv(f"{out}/nets.tsv")}
        self.clocked = set()
        self.sequential = set()
        for row in read_tsv(f"{out}/groups.tsv", header=False):
            if row[0] == "sequential":
                self.sequential.add(row[1])
            elif row[0] == "clock":
                self.clocked.add(row[1])
        self.register_clock = {row[0]: float(row[2]) for row in read_tsv(f"{out}/register_clock_pins.tsv")}
        self.signoff = signoff

    def is_buffer(self, inst):
        return self.kind.get(self.master.get(inst), (False,))[0] or self.master.get(inst, "").startswith("sg13g2_dlygate")

    def is_inverter(self, inst):
        return self.kind.get(self.master.get(inst), (False, False))[1]

    def is_macro(self, inst):
        return self.kind.get(self.master.get(inst), (False, False, False))[2]

    def output_net(self, inst):
        for pin, (direction, net) in self.pins[inst].items():
            if direction == "OUTPUT":
                return net
        return None

    def clock_input(self, inst):
        pins = self.pins[inst]
        for name in ("CLK", "A"):
            if name in pins and pins[name][0] == "INPUT":
                return pins[name][1]
        return None

    def parent(self, inst):
        net = self.clock_input(inst)
        if net is None:
            return None
        if net in CLOCK_PORTS:
            return net
        driver = self.driver.get(net)
        return driver[0] if driver else None

    def children(self, inst):
        net = self.output_net(inst)
        return [load for load, pin in self.loads.get(net, [])] if net else []


def anchor_kind(design, inst):
    if inst in CLOCK_PORTS:
        return "root"
    master = design.master.get(inst, "")
    if GROUP_MUX.match(inst):
        return "group"
    if MERGE_GATE.match(inst):
        return "merge"
    if master == "sg13g2_slgcp_1":
        return "test" if TEST_GATE.match(inst) else "gated"
    return None


def classify(design):
    # Walk up from each cell to the nearest port, mux, merge gate or clock gate
    region = {}
    tree_level = {}
    root_port = {}

    def walk(inst):
        if inst in region:
            return
        chain = []
        current = inst
        while True:
            up = design.parent(current)
            if up is None:
                region[inst], root_port[inst], tree_level[inst] = "none", None, 0
                return
            kind = anchor_kind(design, up)
            if kind:
                break
            chain.append(up)
            current = up
        region[inst] = kind
        port = up if up in CLOCK_PORTS else None
        if port is None and up in region:
            port = root_port.get(up)
        root_port[inst] = port
        tree_level[inst] = 1 + sum(1 for cell in chain if is_tree_buffer(cell))

    def is_tree_buffer(inst):
        return not re.match(r"^(clock_split_|delaybuf_|capture_delay_|clk_group\d_delay_|clk_shift\d_delay_|clk_reg_port_delay_|clk_merge_delay_|macro_clock_)", inst)

    # Sinks below each cell, stopping at muxes and clock gates
    below = {}

    def sinks_below(inst):
        if inst in below:
            return below[inst]
        below[inst] = ([], [])
        registers, macros = [], []
        for child in design.children(inst):
            if child in design.sequential:
                (macros if design.is_macro(child) else registers).append(child)
            elif design.master.get(child, "").startswith("sg13g2_slgcp") or GROUP_MUX.match(child) or MERGE_GATE.match(child):
                continue
            elif child.startswith("clkload"):
                continue
            else:
                more_registers, more_macros = sinks_below(child)
                registers += more_registers
                macros += more_macros
        below[inst] = (registers, macros)
        return below[inst]

    def drives_only_sinks(inst):
        children = design.children(inst)
        return bool(children) and all(child in design.sequential or child.startswith("clkload") for child in children)

    part = {}
    for inst in sorted(design.clocked | {i for i in design.master if design.master[i] == "sg13g2_slgcp_1"}):
        walk(inst)
    for inst in sorted(design.clocked):
        master = design.master[inst]
        where = region[inst]
        if GROUP_MUX.match(inst):
            name = "Group and register port clock muxes"
        elif MERGE_GATE.match(inst):
            name = "Merge gates"
        elif inst.startswith("clk_merge_delay_"):
            name = "Merge buffers"
        elif master == "sg13g2_slgcp_1":
            name = "Clock gates in the scan clock unit" if TEST_GATE.match(inst) else "Clock gates"
        elif inst.startswith("clk_group"):
            name = "Group balance stages"
        elif inst.startswith("clk_shift"):
            name = "Shift balance stages"
        elif inst.startswith("macro_clock_delay_"):
            name = "Macro root delay stages"
        elif inst.startswith("macro_clock_"):
            name = "Macro clock tree"
        elif inst.startswith("capture_delay_"):
            name = "Capture balance stages"
        elif inst.startswith("clk_reg_port_delay_"):
            name = "Register port branch stages"
        elif inst.startswith("clkload"):
            name = "Dummy loads"
        elif inst.startswith("clock_split_"):
            name = "Split buffers"
        elif inst.startswith("delaybuf_"):
            registers, macros = sinks_below(inst)
            if where == "root" and macros and not registers:
                name = "Macro clock chains"
            elif where == "root":
                name = "Tree delay buffers above the muxes"
            else:
                name = "Tree delay buffers below the muxes"
        elif where == "root":
            name = f"Root and trunks, {root_port[inst]}"
        elif drives_only_sinks(inst):
            name = "Leaf buffers"
        elif where in ("group", "merge"):
            # Release 1.1's trees start below the group muxes, release 1.2's below the OR gates
            name = "Group tree buffers"
        elif where == "gated":
            name = "Gated tree buffers"
        else:
            name = f"Other clock cells ({where})"
        part[inst] = name
    return part, region, tree_level, sinks_below, drives_only_sinks


def mw(watts):
    return watts * 1e3


def power_tables(design, part, region, tree_level, drives_only_sinks, figures):
    rows = collections.OrderedDict()
    for name in PART_ORDER:
        rows[name] = {"count": 0, "cells": collections.Counter(), "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                      "wire": 0.0, "pin": 0.0}
    for inst, name in part.items():
        row = rows.setdefault(name, {"count": 0, "cells": collections.Counter(), "internal": 0.0, "switching": 0.0,
                                     "leakage": 0.0, "wire": 0.0, "pin": 0.0})
        internal, switching, leakage, total = design.power[inst]
        row["count"] += 1
        row["cells"][design.master[inst]] += 1
        row["internal"] += internal
        row["switching"] += switching
        row["leakage"] += leakage
        net = design.output_net(inst)
        wire, pin, capacitance = design.caps.get(net, (0.0, 0.0, 0.0))
        if switching > 0 and capacitance <= 0:
            fail(f"{inst} switches into {net} without capacitance")
        if capacitance > 0:
            row["wire"] += switching * wire / capacitance
            row["pin"] += switching * pin / capacitance
    total = sum(row["internal"] + row["switching"] + row["leakage"] for row in rows.values())

    # Tree buffers below the muxes by level
    levels = collections.defaultdict(lambda: [0, 0.0])
    for inst, name in part.items():
        if name in ("Group tree buffers", "Gated tree buffers", "Leaf buffers"):
            key = (region[inst], tree_level[inst], name == "Leaf buffers")
            levels[key][0] += 1
            levels[key][1] += design.power[inst][3]
    return rows, total, levels


def gate_table(design, part, sinks_below):
    rows = []
    for inst in sorted(i for i in design.master if design.master[i] == "sg13g2_slgcp_1"):
        clock_in = design.activity.get((inst, "CLK"), (0.0, 0.0))
        clock_out = design.activity.get((inst, "GCLK"), (0.0, 0.0))
        enable = design.activity.get((inst, "GATE"), (0.0, 0.0))
        registers, macros = sinks_below(inst)

        # Tree power below the gate, down to the next gate or mux
        tree = 0.0
        stack = list(design.children(inst))
        seen = set()
        while stack:
            child = stack.pop()
            if child in seen or child not in part:
                continue
            seen.add(child)
            if design.master[child] == "sg13g2_slgcp_1" or GROUP_MUX.match(child) or MERGE_GATE.match(child):
                continue
            tree += design.power[child][3]
            stack.extend(design.children(child))
        rows.append({
            "gate": inst,
            "clk_rate": clock_in[0], "gclk_rate": clock_out[0], "gate_duty": enable[1],
            "enabled": clock_out[0] / clock_in[0] if clock_in[0] > 0 else float("nan"),
            "registers": len(registers), "macros": len(macros),
            "register_clock_mw": mw(sum(design.register_clock.get(r, 0.0) for r in registers)),
            "tree_mw": mw(tree), "own_mw": mw(design.power[inst][3]),
        })
    return rows


STAGE_KIND = {
    "Root and trunks, core_clk": "root tree", "Root and trunks, reg_clk": "root tree",
    "Root and trunks, scan_clk": "root tree",
    "Tree delay buffers above the muxes": "tree delay buffers", "Tree delay buffers below the muxes": "tree delay buffers",
    "Macro clock chains": "balancing chain", "Capture balance stages": "balancing chain",
    "Group balance stages": "balancing chain", "Register port branch stages": "balancing chain",
    "Shift balance stages": "balancing chain", "Macro root delay stages": "balancing chain",
    "Macro clock tree": "macro tree",
    "Group and register port clock muxes": "mux", "Clock gates in the scan clock unit": "clock gate",
    "Merge gates": "merge gate and buffer", "Merge buffers": "merge gate and buffer",
    "Group tree buffers": "group tree", "Clock gates": "clock gate", "Gated tree buffers": "gated tree",
    "Split buffers": "split buffer", "Leaf buffers": "leaf",
}
KIND_ORDER = ["source", "root tree", "macro tree", "tree delay buffers", "balancing chain", "clock gate", "merge gate and buffer", "mux",
              "group tree", "gated tree", "split buffer", "leaf", "sink wire"]


def stage_kind(design, part, region, drives_only_sinks, inst):
    if inst in part:
        return STAGE_KIND.get(part[inst], part[inst])
    # Cells outside the functional clock group, such as the shift gates
    if design.master.get(inst) == "sg13g2_slgcp_1":
        return "clock gate"
    if GROUP_MUX.match(inst):
        return "mux"
    if MERGE_GATE.match(inst) or inst.startswith("clk_merge_delay_"):
        return "merge gate and buffer"
    if inst.startswith("clk_shift"):
        return "balancing chain"
    fail(f"no stage kind for {inst} on a clock path")


def delay_tables(design, part, region, drives_only_sinks, out, signoff_figures):
    results = {}
    checks = []
    for mode in MODES:
        for corner in CORNERS:
            rows = read_tsv(f"{out}/paths_{mode}_{corner}.tsv")
            populations = collections.defaultdict(list)
            for sink, clock, arrival, source, source_ns, stages in rows:
                if clock == "-":
                    continue
                inst = sink.rsplit("/", 1)[0]
                macro = design.is_macro(inst)
                label = f"macros ({clock})" if macro else f"{clock} registers"
                kinds = collections.OrderedDict((kind, [0, 0.0, None]) for kind in KIND_ORDER)
                previous = float(source_ns)
                kinds["source"][1] = previous
                kinds["source"][2] = previous
                for item in stages.split(" ") if stages else []:
                    name, time_ns = item.rsplit("=", 1)
                    time_ns = float(time_ns)
                    kind = stage_kind(design, part, region, drives_only_sinks, name)
                    entry = kinds.setdefault(kind, [0, 0.0, None])
                    entry[0] += 1
                    entry[1] += time_ns - previous
                    entry[2] = time_ns
                    previous = time_ns
                kinds["sink wire"][1] = float(arrival) - previous
                kinds["sink wire"][2] = float(arrival)
                populations[label].append((float(arrival), kinds))
            summary = {}
            for label, items in populations.items():
                count = len(items)
                arrivals = [a for a, k in items]
                table = collections.OrderedDict()
                for kind in KIND_ORDER:
                    cells = sum(k[kind][0] for a, k in items) / count
                    delay = sum(k[kind][1] for a, k in items) / count
                    afters = [k[kind][2] for a, k in items if k[kind][2] is not None and (k[kind][0] or kind in ("source", "sink wire"))]
                    after = sum(afters) / len(afters) if afters else None
                    table[kind] = (cells, delay, after, len(afters))
                summary[label] = {"count": count, "mean": sum(arrivals) / count, "min": min(arrivals),
                                  "max": max(arrivals), "cells": sum(t[0] for t in table.values()), "kinds": table}
            results[(mode, corner)] = summary

            # Cross-check the register means against sign-off's figures
            for label, data in summary.items():
                if label.startswith("macros"):
                    continue
                clock = label.split()[0]
                key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
                if key in signoff_figures:
                    checks.append((key, data["mean"], signoff_figures[key], data["count"]))
    return results, checks


def main():
    parser = argparse.ArgumentParser(description="Clock network power and insertion delay by part")
    parser.add_argument("--signoff", default=os.environ.get("BREAKDOWN_SIGNOFF"))
    parser.add_argument("--database", default=os.environ.get("BREAKDOWN_DB"))
    parser.add_argument("--checkout", default=os.environ.get("BREAKDOWN_CHECKOUT", os.getcwd()))
    parser.add_argument("--out", default=os.environ.get("BREAKDOWN_OUT"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--tables-only", action="store_true", help="reuse the OpenROAD steps' outputs")
    args = parser.parse_args()
    if not args.signoff or not args.out:
        fail("give --signoff and --out (or BREAKDOWN_SIGNOFF and BREAKDOWN_OUT)")
    args.database = args.database or f"{args.signoff}/layout/final.odb"
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    report = f"{args.signoff}/report.json"
    if not os.path.isfile(report):
        fail(f"missing {report}")
    figures = json.load(open(report)).get("figures", {})
    for key in ("clock_power_mw", "power_mw", "sequential_power_mw"):
        if key not in figures:
            fail(f"report.json has no {key}")

    if not args.tables_only:
        run_steps(args)

    design = Design(args.out, args.signoff)
    say(f"read {len(design.master)} instances, {len(design.clocked)} in the clock group")

    # Compare the clock group with sign-off's own list, where it is kept
    clocks_log = f"{args.signoff}/power/clocks.log"
    if os.path.isfile(clocks_log):
        listed = {line.split()[2] for line in open(clocks_log) if line.startswith("GROUP clock ")}
        if listed != design.clocked:
            fail(f"clock group differs from sign-off's: {len(listed - design.clocked)} missing, "
                 f"{len(design.clocked - listed)} extra")
        say(f"clock group equals sign-off's list of {len(listed)} instances")
    macros = {inst for inst in design.clocked if design.is_macro(inst)}
    if macros:
        fail(f"{len(macros)} macros carry a clock on an output")

    part, region, tree_level, sinks_below, drives_only_sinks = classify(design)
    rows, total, levels = power_tables(design, part, region, tree_level, drives_only_sinks, figures)
    design_total = mw(sum(values[3] for values in design.power.values()))
    lines = []
    lines.append("Power by part (typ corner, typ SPEF, workload activity), mW")
    lines.append(f"{'Part':40s} {'Count':>6s} {'Internal':>9s} {'Switching':>9s} {'Wire':>8s} {'Pin':>8s} {'Total':>8s}  Cells")
    for name, row in rows.items():
        if not row["count"]:
            continue
        cells = ", ".join(f"{cell.replace('sg13g2_', '')} {count}" for cell, count in row["cells"].most_common())
        lines.append(f"{name:40s} {row['count']:6d} {mw(row['internal']):9.3f} {mw(row['switching']):9.3f} "
                     f"{mw(row['wire']):8.3f} {mw(row['pin']):8.3f} {mw(row['internal'] + row['switching'] + row['leakage']):8.3f}  {cells}")
    count = sum(row["count"] for row in rows.values())
    lines.append(f"{'Sum of parts':40s} {count:6d} {mw(sum(r['internal'] for r in rows.values())):9.3f} "
                 f"{mw(sum(r['switching'] for r in rows.values())):9.3f} {mw(sum(r['wire'] for r in rows.values())):8.3f} "
                 f"{mw(sum(r['pin'] for r in rows.values())):8.3f} {mw(total):8.3f}")
    lines.append("")
    lines.append("Tree buffers below the muxes by level (region, level from the region's mux or gate, leaf), count, mW")
    for key in sorted(levels):
        lines.append(f"  {key[0]:6s} level {key[1]:2d} {'leaf' if key[2] else '    '} {levels[key][0]:5d} {mw(levels[key][1]):8.3f}")

    # Register clock pins
    register_clock = mw(sum(design.register_clock.values()))
    register_internal = mw(sum(design.power[inst][0] for inst in design.register_clock))
    lines.append("")
    lines.append(f"Register clock pins: {len(design.register_clock)} registers, clock pin alone {register_clock:.3f} mW "
                 f"of {register_internal:.3f} mW register internal power (sign-off's sequential group)")

    # Cell types in the whole design, as counted in instances.tsv
    lines.append("")
    lines.append("sg13g2_buf_16, sg13g2_buf_8 and sg13g2_slgcp_1 in the whole design, by part or name prefix, count, mW")
    census = collections.defaultdict(lambda: [0, 0.0])
    for inst, master in design.master.items():
        if master in ("sg13g2_buf_16", "sg13g2_buf_8", "sg13g2_slgcp_1"):
            label = part.get(inst)
            if label is None:
                prefix = re.match(r"^([A-Za-z_]+?)(\d|$|\.)", inst)
                label = f"outside the clock group: {prefix.group(1) if prefix else inst}"
            census[(master, label)][0] += 1
            census[(master, label)][1] += design.power[inst][3]
    for master in ("sg13g2_buf_16", "sg13g2_buf_8", "sg13g2_slgcp_1"):
        entries = [(k[1], v) for k, v in census.items() if k[0] == master]
        lines.append(f"  {master}: {sum(v[0] for _, v in entries)} cells, {mw(sum(v[1] for _, v in entries)):.3f} mW")
        for label, value in sorted(entries, key=lambda e: -e[1][1]):
            lines.append(f"    {label:50s} {value[0]:5d} {mw(value[1]):8.3f}")

    # Reconciliation
    lines.append("")
    clock_figure = figures["clock_power_mw"]
    difference = mw(total) - clock_figure
    lines.append(f"Reconciliation: parts {mw(total):.4f} mW, sign-off clock_power_mw {clock_figure:.4f} mW, "
                 f"difference {difference:+.4f} mW (limit {TOLERANCE_MW} mW)")
    lines.append(f"Design total: {design_total:.4f} mW against sign-off power_mw {figures['power_mw']:.4f} mW")
    reconciled = abs(difference) <= TOLERANCE_MW and abs(design_total - figures["power_mw"]) <= TOLERANCE_MW

    # Clock gates
    gates = gate_table(design, part, sinks_below)
    lines.append("")
    lines.append("Clock gates in the workload (GCLK toggle rate over CLK toggle rate, GATE duty)")
    lines.append(f"{'Gate':60s} {'Enabled':>8s} {'GATE duty':>9s} {'Regs':>5s} {'Macros':>6s} {'Reg clock mW':>12s} {'Tree mW':>8s}")
    for gate in gates:
        lines.append(f"{gate['gate']:60s} {gate['enabled']:8.4f} {gate['gate_duty']:9.4f} {gate['registers']:5d} "
                     f"{gate['macros']:6d} {gate['register_clock_mw']:12.4f} {gate['tree_mw']:8.4f}")

    # Insertion delay
    results, checks = delay_tables(design, part, region, drives_only_sinks, args.out, figures)
    for (mode, corner), summary in results.items():
        lines.append("")
        lines.append(f"Insertion delay, {mode} at {corner}: mean delay of each kind of stage (ns), mean cells, mean arrival after it")
        labels = sorted(summary, key=lambda label: (label.startswith("macros"), label))
        lines.append(f"{'Kind':24s} " + " ".join(f"{label[:26]:>26s}" for label in labels))
        for kind in KIND_ORDER:
            cells = []
            for label in labels:
                c, d, after, n = summary[label]["kinds"][kind]
                cells.append(f"{d:6.3f} {c:5.2f} {after if after is not None else float('nan'):6.3f} {n:5d}")
            lines.append(f"{kind:24s} " + " ".join(f"{cell:>26s}" for cell in cells))
        for field in ("count", "mean", "min", "max", "cells"):
            lines.append(f"{field:24s} " + " ".join(f"{summary[label][field]:26.3f}" for label in labels))
    lines.append("")
    lines.append("Register means against sign-off's clock_arrival figures")
    worst = 0.0
    for key, mine, theirs, count in checks:
        lines.append(f"  {key:55s} {mine:8.4f} {theirs:8.4f} {mine - theirs:+8.4f}  ({count} registers)")
        worst = max(worst, abs(mine - theirs))
    if not checks:
        fail("no clock_arrival figure to compare with")

    text = "\n".join(lines) + "\n"
    with open(f"{args.out}/breakdown.txt", "w") as handle:
        handle.write(text)
    print(text)
    summary = {
        "parts": {name: {"count": row["count"], "cells": dict(row["cells"]), "internal_mw": mw(row["internal"]),
                         "switching_mw": mw(row["switching"]), "wire_mw": mw(row["wire"]), "pin_mw": mw(row["pin"]),
                         "total_mw": mw(row["internal"] + row["switching"] + row["leakage"])}
                  for name, row in rows.items() if row["count"]},
        "clock_power_mw": mw(total), "signoff_clock_power_mw": clock_figure,
        "register_clock_pin_mw": register_clock, "gates": gates,
        "delay": {f"{mode} {corner}": summary for (mode, corner), summary in results.items()},
        "arrival_checks": checks, "seconds": time.time() - started,
    }
    with open(f"{args.out}/breakdown.json", "w") as handle:
        json.dump(summary, handle, indent=1, default=str)
    say(f"largest difference from sign-off's register means {worst:.4f} ns")
    if not reconciled:
        fail(f"parts do not add up to sign-off's power within {TOLERANCE_MW} mW")
    say(f"PASS parts add up to sign-off's clock power within {TOLERANCE_MW} mW ({time.time() - started:.0f} s)")


if __name__ == "__main__":
    main()
