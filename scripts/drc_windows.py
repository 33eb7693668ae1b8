# Kit rule decks on windows of the layout

import argparse
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor


def fail(reason):
    print(f"DRC WINDOWS FAIL {reason}")
    sys.exit(1)


try:
    import klayout.db as db
except ImportError as error:
    fail(f"no klayout module in {sys.executable}: {error}")

TOP_METAL2 = (134, 0)
# Plates wider than this need slits (Slt.c)
WIDEST = 30.0
# Each window is cut this much larger than the part that is judged, so that shapes cut at its
# edge break no rule inside it
MARGIN = 10.0
TAP_REACH = 5.0
SAMPLE = 150.0
PIN_DEPTH = 60.0
PIN_LENGTH = 200.0
DECKS = {"main": "ihp-sg13g2.drc", "maximal": "rule_decks/sg13g2_maximal.drc"}
DONE = {"main": "KLayout DRC run for tables 'main' completed",
        "maximal": "KLayout DRC run for maximum ruleSet completed"}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--topcell", default="chimaera_ecc")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--taps-only", action="store_true", help="judge the wide TopMetal2 plates alone")
arguments = parser.parse_args()

# Check the tools and the kit
if not shutil.which("klayout"):
    fail("klayout not found")
pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    fail("PDK_ROOT is not set")
deck_dir = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/drc")
for deck in DECKS.values():
    if not os.path.isfile(os.path.join(deck_dir, deck)):
        fail(f"kit deck missing: {os.path.join(deck_dir, deck)}")
if not os.path.isfile(arguments.gds):
    fail(f"GDS missing: {arguments.gds}")
arguments.out = os.path.abspath(arguments.out)
os.makedirs(arguments.out, exist_ok=True)

# Read the layout
print(f"Reading {arguments.gds}")
layout = db.Layout()
try:
    layout.read(arguments.gds)
except Exception as error:
    fail(f"cannot read {arguments.gds}: {error}")
top = layout.cell(arguments.topcell)
if top is None:
    fail(f"no cell {arguments.topcell} in {arguments.gds}")
dbu = layout.dbu
die = top.dbbox()

# Find the windows: every TopMetal2 plate wider than the kit allows without slits
windows = []
metal = layout.find_layer(*TOP_METAL2)
if metal is not None:
    for polygon in db.Region(top.shapes(metal)).merged().each():
        box = polygon.bbox().to_dtype(dbu)
        if min(box.width(), box.height()) > WIDEST:
            windows.append((f"plate_{len(windows)}", box.enlarged(TAP_REACH, TAP_REACH), None))
plates = len(windows)
print(f"  {plates} TopMetal2 plates wider than {WIDEST:.0f} um")

# The kit's macros are black boxes at sign-off, so markers inside them are counted apart
macros = [instance for instance in top.each_inst()
          if layout.cell(instance.cell_index).name.startswith("RM_IHPSG13")]
macro_boxes = [instance.dbbox() for instance in macros]

# Add the die's centre, its south-west corner and the middle of the first macro's pin edge
if not arguments.taps_only:
    centre = die.center()
    windows.append(("centre", db.DBox(centre.x - SAMPLE / 2, centre.y - SAMPLE / 2,
                                      centre.x + SAMPLE / 2, centre.y + SAMPLE / 2), None))
    windows.append(("corner", db.DBox(die.left, die.bottom, die.left + SAMPLE, die.bottom + SAMPLE), None))
    if not macros:
        fail("no macro in the layout")
    instance = min(macros, key=lambda instance: (instance.dbbox().left, instance.dbbox().bottom))
    macro = instance.dbbox()
    middle = macro.center().x
    # The pins lie on the south edge in R0 and MY, on the north edge in MX and R180
    trans = instance.trans
    pins_north = (not trans.is_mirror() and trans.angle == 180) or (trans.is_mirror() and trans.angle == 0)
    if pins_north:
        pin_edge = db.DBox(middle - PIN_LENGTH / 2, macro.top, middle + PIN_LENGTH / 2, macro.top + PIN_DEPTH)
    else:
        pin_edge = db.DBox(middle - PIN_LENGTH / 2, macro.bottom - PIN_DEPTH, middle + PIN_LENGTH / 2, macro.bottom)
    windows.append(("macro_pins", pin_edge, macro))
if not windows:
    fail("no window to check")


# Cut each window with its margin into a file of its own
def cut(name, inner):
    outer = inner.enlarged(MARGIN, MARGIN)
    index = layout.clip(top.cell_index(), outer.to_itype(dbu))
    clipped = layout.cell(index)
    clipped.name = f"{arguments.topcell}_{name}"
    options = db.SaveLayoutOptions()
    options.clear_cells()
    options.add_cell(index)
    path = os.path.join(arguments.out, f"{name}.gds")
    layout.write(path, options)
    return path, clipped.name


jobs = []
for name, inner, macro in windows:
    path, cell = cut(name, inner)
    for deck in DECKS:
        jobs.append((name, inner, macro, deck, path, cell))
print(f"Cut {len(windows)} windows with a margin of {MARGIN:.0f} um into {arguments.out}")


# Run one deck on one window
def run(job):
    name, inner, macro, deck, path, cell = job
    report = os.path.join(arguments.out, f"{name}.{deck}.lyrdb")
    log = os.path.join(arguments.out, f"{name}.{deck}.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", os.path.join(deck_dir, DECKS[deck]), "-rd", f"input={path}",
               "-rd", f"topcell={cell}", "-rd", f"report={report}", "-rd", "threads=1", "-rd", "run_mode=flat"]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            return job, report, log, "time-out after 3600 s"
    if status != 0:
        return job, report, log, f"KLayout exited with status {status}"
    if DONE[deck] not in open(log, errors="replace").read():
        return job, report, log, "the deck did not finish"
    return job, report, log, None


results = []
with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
    for result in pool.map(run, jobs):
        job, report, log, error = result
        print(f"  {job[0]} {job[3]}: {'ran' if error is None else error}", flush=True)
        results.append(result)

# Read the markers that lie in the judged part of each window, outside the kit's macros
number = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
point_pattern = re.compile(rf"({number}),({number})")
value_pattern = re.compile(r"^(polygon|box|edge|edge-pair|path|text|float|int|string): ")
failures = []
markers = {}
outside = 0
inside_macros = 0
for (name, inner, macro, deck, path, cell), report, log, error in results:
    if error:
        failures.append(f"{name} {deck}: {error}, see {log}")
        continue
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as parse_error:
        failures.append(f"{name} {deck}: unreadable report {report}: {parse_error}")
        continue
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        failures.append(f"{name} {deck}: report {report} lacks its categories or items")
        continue
    for item in root.find("items").findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        # A flat run reports every marker in the window's own cell and coordinates
        if (item.findtext("cell") or "") != cell:
            failures.append(f"{name} {deck}: marker of {rule} in cell '{item.findtext('cell')}', not in {cell}")
            continue
        points = []
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if not value_pattern.match(text):
                failures.append(f"{name} {deck}: unparsed marker value '{text}' in {report}")
                continue
            points += [(float(x), float(y)) for x, y in point_pattern.findall(text.split(": ", 1)[1])]
        if not points:
            failures.append(f"{name} {deck}: marker of {rule} without a place in {report}")
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        box = db.DBox(min(xs), min(ys), max(xs), max(ys))
        if not box.overlaps(inner) and not inner.contains(box.center()):
            outside += 1
            continue
        if any(macro_box.contains(box.p1) and macro_box.contains(box.p2) for macro_box in macro_boxes):
            inside_macros += 1
            continue
        markers.setdefault((deck, rule), []).append((name, box.center()))

# Report
print(f"Markers in the window margins: {outside}; inside the kit's macros, not judged: {inside_macros}")
for (deck, rule), places in sorted(markers.items()):
    shown = ", ".join(f"{name} ({point.x:.2f}, {point.y:.2f})" for name, point in places[:3])
    print(f"  {deck} {rule}: {len(places)} at {shown}")
for failure in failures:
    print(f"  cannot judge: {failure}")
count = sum(len(places) for places in markers.values())
figure = f"{count} markers in {len(windows)} windows ({plates} plates), {len(failures)} runs not judged"
if failures or count:
    fail(figure)
print(f"DRC WINDOWS PASS {figure}")
