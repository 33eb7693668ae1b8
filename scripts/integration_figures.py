# Integration guide figures

import glob
import json
import os
import re
import statistics
import sys


def fail(message):
    sys.exit(f"FIGURES FAIL {message}")


def need(condition, message):
    if not condition:
        fail(message)


def read_lines(path):
    need(os.path.isfile(path) and os.path.getsize(path) > 0, f"missing or empty: {path}")
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"cannot parse '{text}' in {where}")


def section(title):
    print()
    print(f"== {title}")


def show(label, value):
    print(f"{label}: {value}")


def bus_ranges(names):
    buses = {}
    order = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if base not in buses:
            buses[base] = []
            order.append(base)
        if bit is not None:
            buses[base].append(bit)
    parts = []
    for base in order:
        bits = sorted(buses[base])
        if not bits:
            parts.append(base)
            continue
        runs = []
        start = previous = bits[0]
        for bit in bits[1:]:
            if bit != previous + 1:
                runs.append((start, previous))
                start = bit
            previous = bit
        runs.append((start, previous))
        for high, low in ((run[1], run[0]) for run in reversed(runs)):
            parts.append(f"{base}[{high}:{low}]" if high != low else f"{base}[{high}]")
    return ", ".join(parts)


def bus_order(name):
    return (re.sub(r"\[.*", "", name), name)


def plain(name):
    return name.replace("\\", "")


# Check the arguments and the sign-off report
need(len(sys.argv) == 6, "usage: integration_figures.py BUILD VARIANT SLOW_LOG FAST_LOG PENDING")
build, variant, slow_log, fast_log, pending_file = sys.argv[1:]
results = os.path.join(build, "flow/results/ihp-sg13g2/chimaera_ecc", variant)
signoff = os.path.join(build, "signoff", os.environ.get("SIGNOFF_NAME", "chimaera_ecc"))
own = os.path.join(build, "own_checks")
ir_dir = os.path.join(build, "ir")
report_file = os.path.join(signoff, "report.json")
need(os.path.isfile(report_file), f"missing: {report_file}")
try:
    report = json.load(open(report_file))
except ValueError as error:
    fail(f"cannot parse {report_file}: {error}")


def figure(name):
    need(name in report.get("figures", {}), f"no figure {name} in {report_file}")
    return float(report["figures"][name])


def item(check, name):
    need(check in report.get("checks", {}), f"no check {check} in {report_file}")
    for entry in report["checks"][check].get("items", []):
        if entry["name"] == name:
            return entry
    fail(f"no item {check} {name} in {report_file}")


def corner_dir(mode, role):
    found = glob.glob(os.path.join(signoff, "timing", mode, role + "_*"))
    need(len(found) == 1, f"no single {role} corner under {signoff}/timing/{mode}")
    return found[0]


def sta_facts(mode, role):
    path = os.path.join(corner_dir(mode, role), "sta.tsv")
    sinks = {}
    slacks = []
    for line in read_lines(path):
        fields = line.split("\t")
        if fields[0] == "sink":
            need(len(fields) == 4, f"cannot parse a sink line of {path}: {line[:80]}")
            sinks.setdefault(fields[1], {})[fields[2]] = number(fields[3], path)
        elif fields[0] == "slack":
            need(len(fields) == 7, f"cannot parse a slack line of {path}: {line[:80]}")
            slacks.append((fields[1], fields[2], number(fields[4], path), fields[5], fields[6]))
    need(sinks, f"no clock sink in {path}")
    need(slacks, f"no slack in {path}")
    return sinks, slacks


def session(path):
    lines = read_lines(path)
    need("FIGURES SESSION DONE" in lines, f"the timing session did not finish, see {path}")
    found = {"outline": {}, "mean": {}, "macro": {}, "port": {}}
    for line in lines:
        if not line.startswith("FIG "):
            continue
        fields = line.split()
        kind = fields[1]
        if kind == "outline" and len(fields) == 7:
            found["outline"][fields[2]] = [number(value, path) for value in fields[3:]]
        elif kind == "mean" and len(fields) == 4:
            found["mean"][fields[2]] = number(fields[3], path)
        elif kind == "macro_clock" and len(fields) == 4:
            found["macro"][fields[2]] = number(fields[3], path)
        elif kind == "port" and len(fields) == 8:
            setup, hold = (None if value == "none" else number(value, path) for value in fields[4:6])
            found["port"][fields[2]] = {"direction": fields[3], "setup": setup, "hold": hold,
                                         "setup_far": fields[6], "hold_far": fields[7]}
        else:
            fail(f"cannot parse '{line}' in {path}")
    need(len(found["macro"]) == 28, f"{len(found['macro'])} macro clock pins in {path}, not 28")
    need(found["port"], f"no port slack in {path}")
    need({"die", "core"} <= set(found["outline"]), f"no outline in {path}")
    return found


def def_file():
    path = os.path.join(results, "6_final.def")
    lines = read_lines(path)
    return path, lines


def parse_def(path, lines):
    die = None
    pins = {}
    supply = {}
    grid_layers = set()
    masters = {}
    state = None
    current = None
    port = None
    for line in lines:
        text = line.strip()
        if text.startswith("DIEAREA"):
            values = re.findall(r"-?\d+", text)
            need(len(values) == 4, f"cannot parse DIEAREA in {path}")
            die = [int(value) / 1000 for value in values]
        elif text.startswith("COMPONENTS "):
            state = "components"
        elif text.startswith("PINS "):
            state = "pins"
        elif text.startswith("SPECIALNETS "):
            state = "special"
        elif text.startswith("END "):
            state = None
        elif state == "components" and text.startswith("- "):
            fields = text.split()
            masters[fields[1]] = fields[2]
        elif state == "pins":
            if text.startswith("- "):
                fields = text.split()
                current = {"name": fields[1], "ports": [], "special": "+ SPECIAL" in text}
                (supply if current["special"] else pins)[fields[1]] = current
            elif text.startswith("+ PORT"):
                port = {}
                current["ports"].append(port)
            elif text.startswith("+ LAYER"):
                match = re.match(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                need(match, f"cannot parse '{text}' in {path}")
                if port is None or not current["ports"] or "layer" in current["ports"][-1]:
                    port = {}
                    current["ports"].append(port)
                port["layer"] = match.group(1)
                port["box"] = [int(value) / 1000 for value in match.groups()[1:]]
            elif text.startswith("+ PLACED") or text.startswith("+ FIXED"):
                match = re.match(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                need(match and port is not None, f"cannot parse '{text}' in {path}")
                port["at"] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
                port["orient"] = match.group(4)
                port = None
        elif state == "special":
            for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+)", text):
                if int(width) > 0 and shape != "DRCFILL":
                    grid_layers.add(layer)
    need(die, f"no DIEAREA in {path}")
    need(pins and supply, f"no PINS section in {path}")
    need(grid_layers, f"no SPECIALNETS wiring in {path}")
    for pin in list(pins.values()) + list(supply.values()):
        need(pin["ports"] and all("box" in port and "at" in port for port in pin["ports"]),
             f"pin {pin['name']} has no placed shape in {path}")
    return die, pins, supply, grid_layers, masters


def edge_of(box, die):
    x0, y0, x1, y1 = box
    if x0 <= die[0] + 0.01:
        return "West"
    if x1 >= die[2] - 0.01:
        return "East"
    if y1 >= die[3] - 0.01:
        return "North"
    if y0 <= die[1] + 0.01:
        return "South"
    return "inside"


def placed_box(port):
    x, y = port["at"]
    box = port["box"]
    need(port["orient"] == "N", f"pin orientation {port['orient']} is not handled")
    return [x + box[0], y + box[1], x + box[2], y + box[3]]


print(f"Figures of {build}, variant {variant}", flush=True)
def_path, def_lines = def_file()
die, pins, supply_pins, grid_layers, masters = parse_def(def_path, def_lines)
del def_lines
print(f"Read {def_path}: {len(pins)} signal pins, {len(masters)} components", flush=True)

slow = session(slow_log)
fast = session(fast_log)

# Report the outline
section("Outline")
show("die (um)", f"{die[2] - die[0]:,.2f} x {die[3] - die[1]:,.2f}, origin ({die[0]:.2f}, {die[1]:.2f})")
need(abs(figure("die_width_um") - (die[2] - die[0])) < 0.01, "die width differs between the DEF and sign-off")
core = slow["outline"]["core"]
show("core (um)", f"{core[2] - core[0]:,.2f} x {core[3] - core[1]:,.2f} at ({core[0]:.2f}, {core[1]:.2f})")
need(abs(figure("core_width_um") - (core[2] - core[0])) < 0.01,
     "core width differs between the database and sign-off")
signal_layers = []
for name, value in report["figures"].items():
    match = re.fullmatch(r"wire_length_(\w+)_um", name)
    if match and float(value) > 0:
        signal_layers.append(f"{match.group(1)} {float(value) / 1e3:,.0f} mm")
need(signal_layers, f"no wire length by layer in {report_file}")
show("signal and clock wire by layer (sign-off)", ", ".join(signal_layers))
show("grid wire layers (SPECIALNETS, fill patches left out)", ", ".join(sorted(grid_layers)))

# Report the signal pins by edge
section("Signal pins by edge")
groups = {}
shapes = set()
for name, pin in pins.items():
    need(len(pin["ports"]) == 1, f"pin {name} has {len(pin['ports'])} shapes")
    port = pin["ports"][0]
    box = placed_box(port)
    edge = edge_of(box, die)
    need(edge != "inside", f"pin {name} is not at the die edge")
    along = (box[0] + box[2]) / 2 if edge in ("North", "South") else (box[1] + box[3]) / 2
    width = box[2] - box[0] if edge in ("North", "South") else box[3] - box[1]
    depth = box[3] - box[1] if edge in ("North", "South") else box[2] - box[0]
    shapes.add((round(depth, 3), round(width, 3)))
    prefix = name.split("_")[0] + "_*" if name.split("_")[0] in ("ch", "pl", "reg", "st") else "other"
    groups.setdefault((prefix, edge, port["layer"]), []).append((along, name))
show("pin shape, depth x width (um)", 
     ", ".join(f"{depth:.2f} x {width:.2f}" for depth, width in sorted(shapes)))
for (prefix, edge, layer), members in sorted(groups.items(), key=lambda entry: (entry[0][1], min(entry[1])[0])):
    members.sort()
    clusters = [[members[0]]]
    for member in members[1:]:
        if member[0] - clusters[-1][-1][0] > 20:
            clusters.append([])
        clusters[-1].append(member)
    for cluster in clusters:
        axis = "x" if edge in ("North", "South") else "y"
        ports = bus_ranges(sorted((name for _, name in cluster), key=bus_order))
        span = f"{axis} {cluster[0][0]:,.2f} to {cluster[-1][0]:,.2f}"
        show(f"{edge} {layer} {prefix}", f"{len(cluster)} pins, {span}: {ports}")
for (prefix, edge, layer), members in sorted(groups.items()):
    axis = "x" if edge in ("North", "South") else "y"
    span = f"{axis} {members[0][0]:,.2f} to {members[-1][0]:,.2f}"
    show(f"all {prefix} on the {edge.lower()} edge", f"{len(members)} pins, {span}")
for edge in ("North", "South", "West", "East"):
    count = sum(len(members) for key, members in groups.items() if key[1] == edge)
    show(f"signal pins on the {edge.lower()} edge", count)

# Report the supply taps
section("Supply taps")
ir_log = os.path.join(own, "ir_drop.log")
ir_lines = read_lines(ir_log)
tap_currents = {}
for line in ir_lines:
    match = re.match(r"\s*TAP (\w+) (VDD|VSS) (\w+) x ([\d.]+) to ([\d.]+) um, y ([\d.]+) to ([\d.]+) um: "
                     r"(\d+) sources, ([\d.]+) mA$", line)
    if match:
        key = (match.group(2), round(float(match.group(4)), 1))
        tap_currents.setdefault(key, {})[match.group(1)] = float(match.group(9))
    elif line.lstrip().startswith("TAP "):
        fail(f"cannot parse '{line.strip()}' in {ir_log}")
taps = []
for net, pin in supply_pins.items():
    for port in pin["ports"]:
        box = placed_box(port)
        edge = edge_of(box, die)
        taps.append((box[0], net, edge, port["layer"], box))
taps.sort()
need(len(taps) == 10, f"{len(taps)} supply taps in {def_path}, not 10")
totals = {}
for _, net, _, _, box in taps:
    currents = tap_currents.get((net, round(box[0], 1)))
    need(currents and {"func", "shift"} <= set(currents),
         f"no tap current for {net} at x {box[0]:.1f} in {ir_log}")
    totals[net] = totals.get(net, 0) + currents["func"]
for _, net, edge, layer, box in taps:
    currents = tap_currents[(net, round(box[0], 1))]
    show(f"{net} {edge} {layer} x {box[0]:,.1f} to {box[2]:,.1f}",
         f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, 1.25 x func {currents['func']:.1f} mA "
         f"({100 * currents['func'] / totals[net]:.0f}% of {net}), 1.25 x shift {currents['shift']:.1f} mA")

# Report power and static drop
section("Power and static drop")
rows = {}
for line in ir_lines:
    fields = line.split()
    if len(fields) == 10 and fields[0] in ("func", "shift"):
        rows[fields[0]] = [number(value, ir_log) for value in fields[1:]]
need(set(rows) == {"func", "shift"}, f"no summary table in {ir_log}")
verdict = [line for line in ir_lines if re.match(r"IR (PASS|FAIL) ", line)]
need(verdict, f"no verdict in {ir_log}")
for scenario, values in rows.items():
    power, scaled, current, vdd_current, vss_current, vdd_mv, vdd_pct, vss_mv, vss_pct = values
    show(f"own check {scenario}",
         f"{power:.2f} mW, 1.25 x {scaled:.2f} mW, {current:.1f} mA a rail expected, taps deliver "
         f"VDD {vdd_current:.1f} and VSS {vss_current:.1f} mA, drop VDD {vdd_mv:.2f} mV ({vdd_pct:.2f}%) "
         f"VSS {vss_mv:.2f} mV ({vss_pct:.2f}%)")
show("own check verdict", verdict[-1])
for net in ("VDD", "VSS"):
    entry = item("ir", f"drop/{net}")
    match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)",
                     entry["text"])
    need(match, f"cannot parse ir drop/{net} '{entry['text']}' in {report_file}")
    percent, limit = float(match.group(1)), float(match.group(2))
    show(f"sign-off ir {net}",
         f"{entry['status']}, {percent * 12:.2f} mV ({percent:.2f}%), limit {limit}% ({limit * 12:.1f} mV), "
         f"worst {match.group(4)} at ({match.group(5)}, {match.group(6)})")
show("sign-off workload power", f"{figure('power_mw'):.1f} mW")

# Group the worst cells of the own check within 50 um, fill cells left out
for net in ("VDD", "VSS"):
    path = os.path.join(ir_dir, f"func_{net}.csv")
    lines = read_lines(path)
    need(lines[0].split(",") == ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"],
         f"unexpected header in {path}")
    terminals = []
    for line in lines[1:]:
        fields = line.split(",")
        need(len(fields) == 6, f"cannot parse '{line}' in {path}")
        if fields[0].startswith("FILLER_"):
            continue
        voltage = number(fields[5], path)
        drop = 1000 * (1.2 - voltage if net == "VDD" else voltage)
        terminals.append((drop, fields[0], number(fields[3], path), number(fields[4], path)))
    terminals.sort(reverse=True)
    clusters = []
    for terminal in terminals[:2000]:
        for cluster in clusters:
            if abs(cluster[0][2] - terminal[2]) < 50 and abs(cluster[0][3] - terminal[3]) < 50:
                cluster.append(terminal)
                break
        else:
            if len(clusters) == 3:
                continue
            clusters.append([terminal])
    for rank, cluster in enumerate(clusters, 1):
        worst = cluster[0]
        near = [terminal for terminal in cluster if terminal[0] > worst[0] - 0.1]
        xs = [terminal[2] for terminal in near]
        ys = [terminal[3] for terminal in near]
        show(f"func {net} worst cells {rank}",
             f"{worst[0]:.2f} mV at {plain(worst[1])} ({masters.get(worst[1], 'unknown')}) "
             f"x {worst[2]:,.0f} y {worst[3]:,.0f} um, {len(near)} cells within 0.1 mV "
             f"at x {min(xs):,.0f} to {max(xs):,.0f}, y {min(ys):,.0f} to {max(ys):,.0f} um")

# Report the clock insertion delay
section("Clock insertion delay")
func_slow_sinks, func_slow_slacks = sta_facts("func", "slow")
func_fast_sinks, func_fast_slacks = sta_facts("func", "fast")
slow_corner = os.path.basename(corner_dir("func", "slow"))
fast_corner = os.path.basename(corner_dir("func", "fast"))
means = {}
for clock in ("core_clk", "reg_clk", "scan_clk"):
    need(clock in func_slow_sinks and clock in func_fast_sinks, f"no {clock} sinks in the func timing facts")
    slow_times = list(func_slow_sinks[clock].values())
    fast_times = list(func_fast_sinks[clock].values())
    means[clock] = (statistics.fmean(slow_times), statistics.fmean(fast_times))
    for corner, value in ((slow_corner, means[clock][0]), (fast_corner, means[clock][1])):
        recorded = figure(f"clock_arrival_{clock}_func_{corner}_ns")
        need(abs(recorded - value) < 0.0005,
             f"{clock} mean {value:.4f} ns differs from sign-off's {recorded:.4f} ns")
    show(f"func {clock}",
         f"{len(slow_times):,} registers, mean slow {means[clock][0]:.3f} ns, fast {means[clock][1]:.3f} ns, "
         f"range slow {min(slow_times):.3f} to {max(slow_times):.3f} ns")
show("capture core_clk mean", f"slow {figure(f'clock_arrival_core_clk_capture_{slow_corner}_ns'):.3f} ns, "
     f"fast {figure(f'clock_arrival_core_clk_capture_{fast_corner}_ns'):.3f} ns")
for role, corner in (("slow", slow_corner), ("fast", fast_corner)):
    values = [figure(f"clock_arrival_shift_clk{group}_shift_{corner}_ns") for group in range(4)]
    show(f"shift shift_clk0 to shift_clk3 mean, {role}", ", ".join(f"{value:.3f}" for value in values) + " ns")

# Report the macro clock advance
section("Macro clock advance")
for role, found, mean in (("slow", slow, means["core_clk"][0]), ("fast", fast, means["core_clk"][1])):
    session_mean = found["mean"]["core_clk"]
    need(abs(session_mean - mean) < 0.01,
         f"the {role} session's core_clk mean {session_mean:.4f} ns differs from sign-off's {mean:.4f} ns")
    times = found["macro"]
    values = list(times.values())
    average = statistics.fmean(values)
    show(f"{role}",
         f"registers' mean {mean:.3f} ns (session {session_mean:.3f}), {len(values)} A_CLK and B_CLK pins "
         f"{min(values):.3f} to {max(values):.3f} ns, mean {average:.3f} ns, "
         f"advance {mean - max(values):.2f} to {mean - min(values):.2f} ns, mean {mean - average:.2f} ns")
    macros = {}
    for pin, time in times.items():
        macros.setdefault(pin.rsplit(".u_macro/", 1)[0], {})[pin.rsplit("/", 1)[1]] = time
    ranked = sorted(macros.items(), key=lambda entry: -max(entry[1].values()))
    for instance, clocks in ranked[:4]:
        need({"A_CLK", "B_CLK"} <= set(clocks), f"{instance} lacks a clock pin arrival")
        show(f"{role} latest macros", f"{instance} A_CLK {clocks['A_CLK']:.3f} ns, B_CLK {clocks['B_CLK']:.3f} ns")
    gaps = sorted(((abs(clocks["A_CLK"] - clocks["B_CLK"]), instance) for instance, clocks in macros.items()),
                  reverse=True)
    wide = ", ".join(f"{instance} {gap * 1000:.0f} ps" for gap, instance in gaps if gap > 0.010)
    close = sum(1 for gap, _ in gaps if gap <= 0.010)
    show(f"{role} B_CLK against A_CLK", f"{close} of {len(gaps)} macros within 10 ps, over it: {wide or 'none'}")
    others = [clocks["A_CLK"] for instance, clocks in ranked[3:]]
    show(f"{role} A_CLK of the other macros", f"{min(others):.3f} to {max(others):.3f} ns")
arrival = 4.55 + means["core_clk"][0]
show("full-budget input at the block pin, slow", f"{arrival:.2f} ns after the core_clk edge")

# Report the port slacks
section("Worst slack at the ports, func mode")
port_groups = [
    ("ch_data, ch_valid, ch_last", r"ch_data\[\d+\]|ch_valid|ch_last"),
    ("ch_ready", r"ch_ready"),
    ("pl_ready", r"pl_ready"),
    ("pl_data, pl_valid, pl_last", r"pl_data\[\d+\]|pl_valid|pl_last"),
    ("st_ready", r"st_ready"),
    ("st_word, st_valid", r"st_word\[\d+\]|st_valid"),
    ("mbist_done, mbist_fail", r"mbist_done|mbist_fail"),
    ("reg_req, reg_we, reg_addr, reg_wdata", r"reg_req|reg_we|reg_addr\[\d+\]|reg_wdata\[\d+\]"),
    ("reg_ack, reg_rdata", r"reg_ack|reg_rdata\[\d+\]"),
    ("scan_in", r"scan_in\[\d+\]"),
    ("scan_out", r"scan_out\[\d+\]"),
]
need(set(slow["port"]) == set(fast["port"]), "the two sessions timed different ports")
unmatched = set(slow["port"]) - {"core_rst_n", "reg_rst_n", "scan_en", "test_mode"}
untimed = []
for label, pattern in port_groups:
    members = [name for name in slow["port"] if re.fullmatch(pattern, name)]
    need(members, f"no port of {label} in the sessions")
    unmatched -= set(members)
    setups = [(slow["port"][name]["setup"], name, slow["port"][name]["setup_far"]) for name in members
              if slow["port"][name]["setup"] is not None]
    holds = [(fast["port"][name]["hold"], name, fast["port"][name]["hold_far"]) for name in members
             if fast["port"][name]["hold"] is not None]
    untimed += [name for name in members
                if slow["port"][name]["setup"] is None and fast["port"][name]["hold"] is None]
    setup_text = f"{min(setups)[0]:.3f} ns ({min(setups)[1]}, {min(setups)[2]})" if setups else "no path"
    hold_text = f"{min(holds)[0]:.3f} ns ({min(holds)[1]}, {min(holds)[2]})" if holds else "no path"
    show(label, f"setup slow {setup_text}, hold fast {hold_text}")
need(not unmatched, f"ports in no group: {' '.join(sorted(unmatched))}")
show("ports with no timing path", bus_ranges(sorted(untimed, key=bus_order)) or "none")
misses = sorted((values["setup"], name, values["setup_far"]) for name, values in slow["port"].items()
                if values["setup"] is not None and values["setup"] < 0)
show("ports missing setup at slow", "; ".join(f"{name} {slack:.3f} ns to {far}" for slack, name, far in misses)
     or "none")
misses = sorted((values["hold"], name, values["hold_far"]) for name, values in fast["port"].items()
                if values["hold"] is not None and values["hold"] < 0)
show("ports missing hold at fast", "; ".join(f"{name} {slack:.3f} ns to {far}" for slack, name, far in misses)
     or "none")

# Report the resets
section("Resets")
recovery = [entry for entry in func_slow_slacks if entry[1] == "recovery"]
removal = [entry for entry in func_fast_slacks if entry[1] == "removal"]
need(recovery and removal, "no recovery or removal slack in the func timing facts")
worst = min(recovery, key=lambda entry: entry[2])
show("func recovery at slow", f"{worst[2]:.3f} ns at {worst[3]}")
worst = min(removal, key=lambda entry: entry[2])
show("func removal at fast", f"{worst[2]:.3f} ns at {worst[3]}")
four_state_log = os.path.join(own, "four_state.log")
four_state = read_lines(four_state_log)
samples = [line for line in four_state
           if re.match(r"four_state: \d+ samples after the reset, \d+ with an unknown control output", line)]
result = [line for line in four_state if re.match(r"FOUR_STATE (PASS|FAIL)", line)]
need(samples and result, f"no sample count or verdict in {four_state_log}")
show("four-state simulation", f"{samples[-1].split(': ', 1)[1]}; {result[-1]}")

# Report the scan chains
section("Scan chains")
chains_log = os.path.join(own, "scan_chains.log")
chains = {}
chain_lines = read_lines(chains_log)
for line in chain_lines:
    match = re.match(r"chain +(\d+) group (\d+): (\d+) flops, last (\S+)$", line)
    if match:
        chains[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), plain(match.group(4)))
result = [line for line in chain_lines if re.match(r"SCAN CHAINS (PASS|FAIL)", line)]
need(chains and result, f"no chains or verdict in {chains_log}")
order_file = os.path.join(results, "scan_chains.txt")
order = {}
current = None
for line in read_lines(order_file):
    if line.startswith("#"):
        continue
    match = re.fullmatch(r"chain (\d+) group (\d+) length (\d+)", line)
    if match:
        current = int(match.group(1))
        order[current] = (int(match.group(2)), int(match.group(3)), [])
        continue
    need(current is not None and line and " " not in line, f"cannot parse '{line}' in {order_file}")
    order[current][2].append(plain(line))
need(sorted(order) == sorted(chains), f"{order_file} and {chains_log} list different chains")
for chain, (group, length, flops) in sorted(order.items()):
    need(len(flops) == length == chains[chain][1],
         f"chain {chain} length differs between {order_file} and {chains_log}")
    need(flops[-1].split("$")[0] == chains[chain][2].split("$")[0],
         f"chain {chain} ends differently in {order_file} and {chains_log}")
    show(f"chain {chain}", f"group {group}, {length} flops, last {flops[-1].split('$')[0]}")
longest = max(length for _, length, _ in order.values())
show("flops in chains", f"{sum(length for _, length, _ in order.values()):,}")
show("full load", f"{longest} shift cycles, {longest * 0.020:.2f} us at 20 ns")
show("scan chain check", result[-1])
shift_log = os.path.join(own, "scan_shift.log")
shift_lines = read_lines(shift_log)
group_times = [line.split(": ", 1)[1] for line in shift_lines if re.match(r"scan_shift: group \d, ", line)]
result = [line for line in shift_lines if re.match(r"SCAN_SHIFT (PASS|FAIL)", line)]
need(len(group_times) == 4 and result, f"no group timing or verdict in {shift_log}")
for line in group_times:
    show("scan shift", line)
show("scan shift verdict", result[-1])

# Find the register port branch in shift mode
shift_slow_sinks, _ = sta_facts("shift", "slow")
branch = set(func_slow_sinks["reg_clk"])
found = {}
for clock, pins in shift_slow_sinks.items():
    on_branch = {pin: time for pin, time in pins.items() if pin in branch}
    if on_branch:
        found[clock] = on_branch
need(found, "no register port flop in the shift timing facts")
shift_corner = os.path.basename(corner_dir("shift", "slow"))
for clock, pins in found.items():
    group_mean = figure(f"clock_arrival_{clock}_shift_{shift_corner}_ns")
    earliest, latest = min(pins.values()), max(pins.values())
    show("register port branch, shift, slow",
         f"{len(pins)} flops on {clock} at {earliest:.2f} to {latest:.2f} ns, group mean {group_mean:.3f} ns, "
         f"{group_mean - latest:.2f} to {group_mean - earliest:.2f} ns ahead")
flop_names = {pin.rsplit("/", 1)[0] for pin in branch}
for chain, (group, length, flops) in sorted(order.items()):
    positions = [index for index, flop in enumerate(flops, 1) if flop in flop_names]
    if not positions:
        continue
    runs = []
    for position in positions:
        if runs and position == runs[-1][1] + 1:
            runs[-1][1] = position
        else:
            runs.append([position, position])
    show(f"register port flops in chain {chain}", f"{len(positions)} flops at " +
         ", ".join(f"{start} to {end}" for start, end in runs) + f" counted from scan_in[{chain}]")

# Report the memory test on the final netlist
section("Memory test on the final netlist")
entry = item("gatesim", "final/test=mbist")
show("sign-off gatesim final/test=mbist", f"{entry['status']}, {entry['text']}")
runs = {}
versions = set()
for test in ("mbist", "dr5"):
    logs = sorted(glob.glob(os.path.join(signoff, "gatesim/final", f"run.test={test}.*.log")))
    need(logs, f"no gatesim log of {test} under {signoff}/gatesim/final")
    for log in logs:
        lines = read_lines(log)
        need("BENCH PASS" in lines, f"{log} has no BENCH PASS")
        for line in lines:
            match = re.match(r"BIST (.+): done after (\d+) cycles", line)
            if match:
                runs.setdefault(f"{test}, {match.group(1)}", []).append(int(match.group(2)))
            match = re.search(r"Verilator (\d+\.\d+)", line)
            if match:
                versions.add(match.group(1))
        need(any(line.startswith("BIST ") for line in lines), f"no BIST run in {log}")
need(versions, "no Verilator version in the gatesim logs")
show("simulator", "Verilator " + ", ".join(sorted(versions)))
for label, cycles in runs.items():
    show(f"{label}", f"{min(cycles):,} to {max(cycles):,} cycles in {len(cycles)} simulations")

# Report power
section("Power")
entry = item("power", "total")
show("sign-off power", f"{entry['status']}, {entry['text']}")
show("workload", f"{figure('power_mw'):.1f} mW (clock {figure('clock_power_mw'):.1f}, "
     f"registers {figure('sequential_power_mw'):.1f}, logic {figure('combinational_power_mw'):.1f}, "
     f"macros {figure('macro_power_mw'):.1f} mW)")
show("workload time and energy",
     f"{figure('workload_ns') / 1000:.1f} us, {figure('workload_energy_nj') / 1000:.1f} uJ")
for scenario in ("func", "shift"):
    show(f"own check {scenario} power", f"{rows[scenario][0]:.1f} mW, {rows[scenario][1]:.1f} mW at 1.25 times")

# List the open items
section("Open items")
need("verdict" in report and "checks" in report, f"no verdict in {report_file}")
statuses = {}
for name, check in report["checks"].items():
    statuses.setdefault(check["status"], []).append(name)
show("sign-off verdict", report["verdict"])
show("checks", ", ".join(f"{len(names)} {status}" for status, names in sorted(statuses.items())))
show("not run", ", ".join(report.get("not_run", [])) or "none")
for name, check in report["checks"].items():
    for entry in check.get("items", []):
        if entry["status"] not in ("pass", "n/a"):
            show(f"{entry['status']} {name} {entry['name']}", entry["text"])
need(os.path.isfile(pending_file), f"missing: {pending_file}")
with open(pending_file, errors="replace") as handle:
    pending_rows = [line for line in handle.read().splitlines() if line.strip() and not line.startswith("#")]
for line in pending_rows:
    key, _, text = line.partition(" ")
    show(f"pending {key}", text.strip())
if not pending_rows:
    show("pending", "none")

# Report the own checks
section("Own checks")
# The spare pool check runs only on a layout with spare cells; without them the own checks' log
# of make signoff says that it did not run, and nothing else stands in for its verdict
NO_SPARES = "=== spare_pool: not run, because this layout has no spare cells (RELEASE_1V3=0)"
for name in ("scan_chains", "scan_shift", "four_state", "hold_buffers", "tm2_spacing", "ir_drop", "spare_pool"):
    path = os.path.join(own, f"{name}.log")
    if name == "spare_pool" and not os.path.isfile(path):
        own_log = os.path.join(build, "signoff_logs", "own_checks.log")
        need(NO_SPARES in read_lines(own_log), f"missing: {path}, and {own_log} does not say that it did not run")
        show(name, "not run: the layout has no spare cells (RELEASE_1V3=0)")
        continue
    verdicts = [line for line in read_lines(path) if re.match(r"[A-Z_0-9 ]+ (PASS|FAIL)\b", line)]
    need(verdicts, f"no verdict in {path}")
    show(name, verdicts[-1])
