"""Whole-die DRC with the flow's deck"""

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--out", required=True)
parser.add_argument("--stock-gds", required=True, help="GDS of a stock block of the flow")
parser.add_argument("--stripe", type=float, default=60.0, help="stripe width in um")
parser.add_argument("--margin", type=float, default=31.0, help="shapes read beyond each side of a stripe, in um")
parser.add_argument("--jobs", type=int, default=8)
parser.add_argument("--timeout", type=int, default=7200, help="seconds for one stripe")
arguments = parser.parse_args()

flow_deck = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/drc/asap7.lydrc")
os.makedirs(arguments.out, exist_ok=True)


def fail(message):
    print(f"drc_whole_die: FAIL: {message}", flush=True)
    sys.exit(1)


# Write a flat copy of the flow's deck
# In deep mode the deck ran out of memory on the latch-up rule, and flat mode
# did not finish it, because both merge every device sized by 30 um. The copy
# sizes the taps instead and flags each device with no tap of its well within
# 30 um. That is stricter than the deck, which passes every device of a merged
# group in which one device has a tap, so a pass here is a pass of the deck.
with open(flow_deck, newline="") as source:
    deck = source.read()
replacements = [("\ntiles(1000.um)\r\n", "\n\r\n"), ("\ntile_borders(1.um)\r\n", "\n\r\n"), ("\ndeep\r\n", "\nflat\r\n")]
for old, new in replacements:
    if deck.count(old) != 1:
        fail(f"the flow's deck no longer holds the line {old.strip()!r}")
    deck = deck.replace(old, new)
latch_up = r"\.sized\(30\.um\)\.not_interacting\((active &amp; [a-z &;-]+)\)\.size\(-30\.um\)"
deck, changed = re.subn(latch_up, r".not_interacting((\1).sized(30.um))", deck)
if changed != 2:
    fail(f"the flow's deck has {changed} latch-up lines of the expected form, not 2")
deck_path = os.path.join(arguments.out, "asap7_flat.lydrc")
with open(deck_path, "w", newline="") as target:
    target.write(deck)
print(f"drc_whole_die: deck {flow_deck}, flat copy {deck_path}", flush=True)

# Cut the die into stripes
layout = db.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{arguments.gds} has {len(tops)} top cells")
top = tops[0]
die = top.dbbox()
count = math.ceil(die.width() / arguments.stripe)
stripes = []
for index in range(count):
    left = die.left + index * arguments.stripe
    right = min(die.right, left + arguments.stripe)
    core = db.DBox(left, die.bottom, right, die.top)
    window = db.DBox(max(die.left, left - arguments.margin), die.bottom, min(die.right, right + arguments.margin), die.top)
    clip = layout.clip(top.cell_index(), window)
    layout.cell(clip).name = f"{top.name}_stripe{index}"
    path = os.path.join(arguments.out, f"stripe{index}.gds")
    options = db.SaveLayoutOptions()
    options.select_cell(clip)
    layout.write(path, options)
    stripes.append({"index": index, "core": core, "gds": path, "cell": layout.cell(clip).name,
                    "report": os.path.join(arguments.out, f"stripe{index}.lyrdb"),
                    "log": os.path.join(arguments.out, f"stripe{index}.log")})
print(f"drc_whole_die: {top.name} is {die.width():.3f} x {die.height():.3f} um, "
      f"{count} stripes of {arguments.stripe} um with {arguments.margin} um read on each side", flush=True)


# Run the deck on each stripe
def run(stripe):
    start = time.time()
    command = ["klayout", "-b", "-zz", "-rd", f"in_gds={stripe['gds']}", "-rd", f"report_file={stripe['report']}", "-r", deck_path]
    with open(stripe["log"], "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    print(f"drc_whole_die: {stripe['gds']} ended with {status} after {time.time() - start:.0f} s", flush=True)
    return status


# The stock block is checked whole, as the reference of the rules that a
# block of the flow breaks.
stock_run = {"index": "stock", "gds": arguments.stock_gds,
             "report": os.path.join(arguments.out, "stock.lyrdb"), "log": os.path.join(arguments.out, "stock.log")}
with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
    statuses = list(pool.map(run, [stock_run] + stripes))
for stripe, status in zip([stock_run] + stripes, statuses):
    if status != 0 or not os.path.exists(stripe["report"]):
        fail(f"the deck did not finish on stripe {stripe['index']} (status {status}, log {stripe['log']})")

# Read the markers
number = r"-?\d+(?:\.\d+)?"


def centre(value):
    points = [(float(x), float(y)) for x, y in re.findall(f"({number}),({number})", value)]
    if not points:
        fail(f"unparsed marker {value!r}")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


descriptions = {}


def markers(report):
    root = ElementTree.parse(report).getroot()
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            descriptions[name.strip("'")] = (category.findtext("description") or "").split(" : ")[0]
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    for item in items.findall("item"):
        category = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        values = [value.text for value in item.find("values").findall("value")]
        if not values:
            fail(f"{report} has a marker without a shape")
        yield category, cell, values[0]


# Count each marker once, in the stripe whose core holds its centre
# A marker inside a child cell is the same in every stripe that reads it.
counts = {}
places = {}
seen_in_cells = set()
for stripe in stripes:
    for category, cell, value in markers(stripe["report"]):
        if cell == stripe["cell"]:
            x, y = centre(value)
            core = stripe["core"]
            last = stripe["index"] == count - 1
            if not (core.left <= x < core.right or (last and x == core.right)):
                continue
            places.setdefault(category, f"{x:.3f} {y:.3f}")
        else:
            key = (category, cell, value)
            if key in seen_in_cells:
                continue
            seen_in_cells.add(key)
            places.setdefault(category, f"{cell} {value}")
        counts[category] = counts.get(category, 0) + 1

stock = {category for category, _, _ in markers(stock_run["report"])}

# Write the table and judge it
beyond = sorted(category for category in counts if category not in stock)
with open(os.path.join(arguments.out, "summary.tsv"), "w") as table:
    table.write("category\trule\tmarkers\tstock block\tfirst place\n")
    for category in sorted(counts):
        table.write(f"{category!r}\t{descriptions.get(category, '')}\t{counts[category]}\t{'yes' if category in stock else 'no'}\t{places[category]}\n")
for category in sorted(counts):
    print(f"drc_whole_die: {category!r:14} {descriptions.get(category, ''):20} {counts[category]:8} {'stock' if category in stock else 'BEYOND STOCK'} {places[category]}")
print(f"drc_whole_die: stock block's rules: {', '.join(sorted(stock))}")
if beyond:
    fail(f"{len(beyond)} rules beyond the stock block's: {', '.join(beyond)}")
print(f"drc_whole_die: PASS, {sum(counts.values())} markers, every rule among the stock block's")
