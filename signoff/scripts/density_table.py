import argparse
import atexit
import json
import math
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# Layer, shapes counted (drawn, filler, mask), slits taken out, the deck's rule names and the JSON keys of
# their limits: global minimum and maximum, window minimum and maximum, window size.
LAYERS = [
    ("Activ", [(1, 0), (1, 22), (1, 20)], None,
     ("AFil.g", "AFil_g"), ("AFil.g1", "AFil_g1"), ("AFil.g2", "AFil_g2"), ("AFil.g3", "AFil_g3"), "AFil_g_w"),
    ("GatPoly", [(5, 0), (5, 22)], None, ("GFil.g", "GFil_g"), None, None, None, None),
]
for number, layer in enumerate([8, 10, 30, 50, 67], 1):
    prefix = "M1" if number == 1 else "Mn"
    LAYERS.append((f"Metal{number}", [(layer, 0), (layer, 22)], (layer, 24),
                   (f"M{number}.j", f"{prefix}_j"), (f"M{number}.k", f"{prefix}_k"),
                   (f"M{number}Fil.h", "MFil_h"), (f"M{number}Fil.k", "MFil_k"), "MFil_h_w"))
LAYERS.append(("TopMetal1", [(126, 0), (126, 22)], (126, 24), ("TM1.c", "TM1_c"), ("TM1.d", "TM1_d"), None, None, None))
LAYERS.append(("TopMetal2", [(134, 0), (134, 22)], (134, 24), ("TM2.c", "TM2_c"), ("TM2.d", "TM2_d"), None, None, None))
SLIT_NAMES = {"M1": "Metal1", "M2": "Metal2", "M3": "Metal3", "M4": "Metal4", "M5": "Metal5", "TM1": "TopMetal1",
              "TM2": "TopMetal2"}
CHIP_LAYERS = [(189, 0), (39, 4)]  # prBoundary, then EdgeSeal.boundary, as the deck picks them
REPORTED_ONLY = "TopMetal2"
STEP_FRACTION = 0.5
GLOBAL_TOLERANCE = 0.01  # percent, the deck's log rounds to 0.01
WINDOW_TOLERANCE = 0.1  # percent, see OWN MEASUREMENT

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="redwing_nufft")
parser.add_argument("--work", default="build/checks/density")
parser.add_argument("--threads", type=int, default=3, help="threads of the kit's deck")
parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed to the kit's deck")
arguments = parser.parse_args()
work = Path(arguments.work).resolve()
kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.tech" / "klayout"
runner = kit / "tech" / "drc" / "run_drc.py"


def fail(reasons):
    for reason in reasons:
        print(f"CHECK FAIL density: {reason}")
    sys.exit(1)


gds = Path(arguments.gds).resolve()
if not gds.is_file():
    fail([f"no GDS '{arguments.gds}'"])
if not runner.is_file():
    fail([f"no density runner of the kit at '{runner}'"])

# KIT LIMITS
# The deck lays the process JSON over the default one, and so does this script.
rules = {}
for path in [kit / "tech" / "drc" / "rule_decks" / "sg13g2_tech_default.json",
             kit / "python" / "sg13g2_pycell_lib" / "sg13g2_tech_mod.json"]:
    try:
        rules.update(json.loads(path.read_text())["drc_rules"])
    except (OSError, ValueError, KeyError) as error:
        fail([f"cannot read rule values from {path}: {error}"])

# KIT DECK
# It runs in the background while this script measures the layout itself.
deck_dir = work / "deck"
if deck_dir.exists():
    for stale in deck_dir.iterdir():
        stale.unlink()
deck_dir.mkdir(parents=True, exist_ok=True)
started = time.time()
deck_log = open(work / "run_drc.log", "w")
deck = subprocess.Popen([sys.executable, str(runner), f"--path={gds}", f"--topcell={arguments.top}",
                         f"--run_dir={deck_dir}", "--density_only", f"--density_thr={arguments.threads}"],
                        stdout=deck_log, stderr=subprocess.STDOUT, start_new_session=True)


# KLayout ignores SIGTERM while it works and outlives the runner, so the deck's whole group gets SIGKILL.
def stop_deck():
    if deck.poll() is None:
        os.killpg(deck.pid, signal.SIGKILL)
        deck.wait()


atexit.register(stop_deck)
signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(1))

# OWN MEASUREMENT
layout = db.Layout()
try:
    layout.read(str(gds))
except RuntimeError as error:
    fail([f"cannot read {gds}: {error}"])
top = layout.cell(arguments.top)
if top is None:
    fail([f"no cell {arguments.top} in {gds}"])
scale = layout.dbu * layout.dbu


def shapes(layer, store=None):
    iterator = top.begin_shapes_rec(layout.layer(*layer))
    return db.Region(iterator) if store is None else db.Region(iterator, store)


def material(drawn, slit, store=None):
    region = shapes(drawn[0], store)
    for layer in drawn[1:]:
        region += shapes(layer, store)
    if slit is not None:
        region -= shapes(slit, store)
    return region


chip = db.Region()
for layer in CHIP_LAYERS:
    chip = shapes(layer)
    if not chip.is_empty():
        break
if chip.is_empty():
    chip = db.Region(top.bbox())
chip_area = chip.area() * scale
chip_box = chip.bbox()
print(f"DENSITY block {arguments.top} from ({chip_box.left * layout.dbu:.3f}, {chip_box.bottom * layout.dbu:.3f})"
      f" to ({chip_box.right * layout.dbu:.3f}, {chip_box.top * layout.dbu:.3f}), {chip_area:.1f} um2")


# WINDOWS
# Placed as the deck's with_density_backup places them: a grid from the lower left corner at half the window
# size, then a row ending on the top edge, a column ending on the right edge and the corner window. The deck
# keeps only markers wholly on the block, so only those windows are counted here.
def windows(size_um):
    size = int(round(size_um / layout.dbu))
    step = int(round(size * STEP_FRACTION))
    width, height = chip_box.width(), chip_box.height()
    if width < size or height < size:
        return []
    columns = 1 + (width - size) // step
    rows = 1 + (height - size) // step
    corners = [(chip_box.left + column * step, chip_box.bottom + row * step)
               for column in range(columns) for row in range(rows)]
    top_row = height > size + (rows - 1) * step
    right_column = width > size + (columns - 1) * step
    if top_row:
        corners += [(chip_box.left + column * step, chip_box.top - size) for column in range(max(2, columns))]
    if right_column:
        corners += [(chip_box.right - size, chip_box.bottom + row * step) for row in range(max(2, rows))]
    if (top_row and width > size) or (right_column and height > size):
        corners += [(chip_box.right - size, chip_box.top - size + row * step) for row in range(2)]
    boxes = sorted({db.Box(x, y, x + size, y + size) for x, y in corners}, key=lambda box: (box.left, box.bottom))
    return [box for box in boxes if chip_box.contains(box.p1) and chip_box.contains(box.p2)]


# The global figure is the hierarchical area, as in the deck. The deck judges a window by the flat area of the
# merged layer in it but prints the hierarchical area in its marker, and the two differ by a few hundredths of
# a percent where a macro's own shapes overlap: windows are measured flat, and markers compared within
# WINDOW_TOLERANCE.
figures = {}
for name, drawn, slit, low_rule, high_rule, window_low, window_high, window_key in LAYERS:
    begin = time.time()
    store = db.DeepShapeStore()
    global_percent = 100.0 * material(drawn, slit, store).area() * scale / chip_area
    del store
    flat = material(drawn, slit).merged()
    window_size = float(rules[window_key or "MFil_h_w"])
    percents = {}
    for box in windows(window_size):
        percents[(box.left, box.bottom, box.right, box.top)] = 100.0 * flat.area(box) / box.area()
    del flat
    figures[name] = (global_percent, percents)
    print(f"DENSITY measured {name}: {global_percent:.3f} % over the block, {len(percents)} windows,"
          f" {time.time() - begin:.0f} s")

# DECK REPORT
try:
    status = deck.wait(timeout=max(1, arguments.timeout - (time.time() - started)))
except subprocess.TimeoutExpired:
    stop_deck()
    fail([f"the kit's deck ran past {arguments.timeout} s and was stopped (log {work / 'run_drc.log'})"])
deck_log.close()
print(f"DENSITY kit deck ended with status {status} after {time.time() - started:.0f} s")
problems = []
if status not in (0, 1):
    fail([f"the kit's deck ended with status {status} (log {work / 'run_drc.log'})"])
stem = f"{gds.stem}_{arguments.top}_density"
report = deck_dir / f"{stem}.lyrdb"
log = deck_dir / f"{stem}.log"
log_text = log.read_text(errors="replace") if log.is_file() else ""
if "KLayout DRC run for density table completed" not in log_text:
    fail([f"the kit's deck did not finish its density table (log {log})"])
deck_percents = {}
for name, *_ in LAYERS:
    match = re.search(rf"\b{name}\s+Density % =\s*([0-9.]+)%", log_text)
    if match is None:
        fail([f"no {name} line in the deck's density table ({log})"])
    deck_percents[name] = float(match.group(1))
match = re.search(r"Total Area\s+=\s*([0-9.]+) um\^2", log_text)
if match is None:
    fail([f"no total area in the deck's density table ({log})"])
if abs(float(match.group(1)) - chip_area) > 0.01:
    problems.append(f"the deck measures the block as {match.group(1)} um2, this script as {chip_area:.2f} um2")

try:
    database = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail([f"cannot read the deck's report {report}: {error}"])
items = database.find("items")
if items is None:
    fail([f"no items section in {report}"])
rule_layers = {}
for name, drawn, slit, *checks, window_key in LAYERS:
    for check in checks:
        if check is not None:
            rule_layers[check[0]] = name
markers = {}
for item in items:
    rule = (item.findtext("category") or "").strip("'")
    if rule.startswith("Slt.i_"):
        layer = SLIT_NAMES.get(rule[len("Slt.i_"):], rule)
    else:
        layer = rule_layers.get(rule, rule)
    values = [value.text or "" for value in item.iter("value")]
    box = None
    ratio = None
    for value in values:
        found = re.search(r"window_bbox_um\s*:\s*\(([-0-9.]+),([-0-9.]+)\) - \(([-0-9.]+),([-0-9.]+)\)", value)
        if found:
            box = tuple(int(round(float(number) / layout.dbu)) for number in found.groups())
        found = re.search(r"ratio_percent\s*:\s*([-0-9.]+)", value)
        if found:
            ratio = float(found.group(1))
    markers.setdefault(layer, []).append((rule, box, ratio))
for layer, found in markers.items():
    if layer not in figures:
        problems.append(f"the deck reports {len(found)} marker(s) of rule {found[0][0]}, which this script does not"
                        f" measure")

# VERDICTS
# Each limit is judged twice, by the deck's markers and by the figures measured here: the two must agree on the
# block and on every window.
def tally(found):
    rules_found = sorted({rule for rule, box, ratio in found})
    return ", ".join(f"{rule} x{sum(1 for item in found if item[0] == rule)}" for rule in rules_found) or "none"


rows = []
for name, drawn, slit, low_rule, high_rule, window_low, window_high, window_key in LAYERS:
    global_percent, percents = figures[name]
    found = markers.get(name, [])
    lowest = min(percents.values()) if percents else math.nan
    highest = max(percents.values()) if percents else math.nan
    if abs(global_percent - deck_percents[name]) > GLOBAL_TOLERANCE:
        problems.append(f"{name} global density {global_percent:.3f} %, the deck's {deck_percents[name]:.2f} %")
    verdicts = []
    for check, kind in [(low_rule, "global low"), (high_rule, "global high"), (window_low, "window low"),
                        (window_high, "window high")]:
        if check is None:
            continue
        rule, key = check
        limit = 100.0 * float(rules[key])
        verdicts.append((kind, limit))
        flagged = [(box, ratio) for item_rule, box, ratio in found if item_rule == rule]
        if kind.startswith("global"):
            own = global_percent < limit if kind == "global low" else global_percent > limit
            if own != bool(flagged):
                problems.append(f"{name} {rule}: the deck {'flags' if flagged else 'passes'} the block at"
                                f" {global_percent:.3f} %")
            continue
        own = {box for box, percent in percents.items() if (percent < limit if kind == "window low" else
                                                            percent >= limit)}
        if any(box is None or ratio is None for box, ratio in flagged):
            problems.append(f"{name} {rule}: a marker of the deck has no window or ratio")
            continue
        for box, ratio in flagged:
            if box in percents and abs(percents[box] - ratio) > WINDOW_TOLERANCE:
                problems.append(f"{name} {rule}: window {box} at {ratio} % in the deck, {percents[box]:.3f} % here")
        for box in sorted(own ^ {box for box, ratio in flagged}):
            state = f"{percents[box]:.3f} %" if box in percents else "not a window here"
            problems.append(f"{name} {rule}: the deck and this script disagree on window {box} ({state})")
    if found and name != REPORTED_ONLY:
        problems.append(f"{name}: the deck reports {tally(found)}")

    limits = dict(verdicts)
    global_range = "-".join(f"{limits[kind]:g}" for kind in ("global low", "global high") if kind in limits)
    window_range = "-".join(f"{limits[kind]:g}" for kind in ("window low", "window high") if kind in limits)
    if "global low" in limits and "global high" not in limits:
        global_range = f">= {global_range}"
    rows.append([name, global_range or "none", window_range or "none", f"{global_percent:.2f}",
                 f"{lowest:.2f}" if percents else "none", f"{highest:.2f}" if percents else "none", tally(found)])

# TABLE
header = ["Layer", "Kit global (%)", "Kit window (%)", "Global (%)", "Lowest window (%)", "Highest window (%)",
          "Deck markers"]
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
for row in [header] + rows:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
(work / "density.tsv").write_text("\n".join("\t".join(row) for row in [header] + rows) + "\n")
lines = [".. list-table::", "   :header-rows: 1", ""]
for row in [header] + rows:
    lines.append(f"   * - {row[0]}")
    lines += [f"     - {cell}" for cell in row[1:]]
(work / "density.rst").write_text("\n".join(lines) + "\n")
print(f"DENSITY table in {work / 'density.tsv'} and {work / 'density.rst'}, {REPORTED_ONLY} reported only")

if problems:
    fail(problems)
print("CHECK PASS density")
