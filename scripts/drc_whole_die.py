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
parser.add_argument("--stripe", type=float, default=40.0, help="stripe width in um")
parser.add_argument("--margin", type=float, default=2.0, help="shapes read beyond each side of a stripe, in um")
parser.add_argument("--jobs", type=int, default=8)
parser.add_argument("--timeout", type=int, default=7200, help="seconds for one stripe")
parser.add_argument("--allowed", help="table of further rules allowed, each with its reason")
parser.add_argument("--reuse-reports", action="store_true", help="judge the reports of an earlier run in --out again")
arguments = parser.parse_args()

flow_deck = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/drc/asap7.lydrc")
os.makedirs(arguments.out, exist_ok=True)


def fail(message):
    print(f"drc_whole_die: FAIL: {message}", flush=True)
    sys.exit(1)


# Write flat copies of the flow's deck
# In deep mode the deck ran out of memory on the latch-up rule, and flat mode
# did not finish it, because both merge every device sized by 30 um. The
# copies size the taps instead and flag each device with no tap of its well
# within 30 um. That is stricter than the deck, which passes every device of
# a merged group in which one device has a tap, so a pass here is a pass of
# the deck. The latch-up lines run over the whole die in a deck of their own,
# so that the stripes need only a short margin for the other rules.
with open(flow_deck, newline="") as source:
    deck = source.read()
replacements = [("\ntiles(1000.um)\r\n", "\n\r\n"), ("\ntile_borders(1.um)\r\n", "\n\r\n"), ("\ndeep\r\n", "\nflat\r\n")]
for old, new in replacements:
    if deck.count(old) != 1:
        fail(f"the flow's deck no longer holds the line {old.strip()!r}")
    deck = deck.replace(old, new)
latch_up = r"\.sized\(30\.um\)\.not_interacting\((active &amp; [a-z &;-]+)\)\.size\(-30\.um\)"
deck, changed = re.subn(latch_up, r".not_interacting((\1).sized(30.um))", deck)
latch_up_lines = [line for line in deck.split("\n") if '.output("ACTIVE.LUP.1"' in line]
section = "\ninfo(\"DRC section\")\r\n"
if changed != 2 or len(latch_up_lines) != 2 or deck.count(section) != 1 or not deck.endswith("</text>\r\n</klayout-macro>\r\n"):
    fail("the flow's deck is no longer of the form that this script copies")

decks = {
    "full": deck,
    "stripe": deck.replace(latch_up_lines[0] + "\n", "").replace(latch_up_lines[1] + "\n", ""),
    "latch_up": deck[:deck.index(section) + len(section)] + "\n".join(latch_up_lines) + "\n</text>\r\n</klayout-macro>\r\n",
}
deck_paths = {}
for name, text in decks.items():
    deck_paths[name] = os.path.join(arguments.out, f"asap7_flat_{name}.lydrc")
    with open(deck_paths[name], "w", newline="") as target:
        target.write(text)
print(f"drc_whole_die: deck {flow_deck}, flat copies in {arguments.out}", flush=True)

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
    if not (arguments.reuse_reports and os.path.exists(path)):
        layout.write(path, options)
    stripes.append({"index": index, "core": core, "gds": path, "cell": layout.cell(clip).name, "deck": "stripe",
                    "report": os.path.join(arguments.out, f"stripe{index}.lyrdb"),
                    "log": os.path.join(arguments.out, f"stripe{index}.log")})
print(f"drc_whole_die: {top.name} is {die.width():.3f} x {die.height():.3f} um, "
      f"{count} stripes of {arguments.stripe} um with {arguments.margin} um read on each side", flush=True)


# Run a deck on one GDS
def run(stripe):
    if arguments.reuse_reports and os.path.exists(stripe["report"]):
        print(f"drc_whole_die: {stripe['report']} of an earlier run is judged again", flush=True)
        return 0
    start = time.time()
    command = ["klayout", "-b", "-zz", "-rd", f"in_gds={stripe['gds']}", "-rd", f"report_file={stripe['report']}", "-r", deck_paths[stripe["deck"]]]
    with open(stripe["log"], "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    print(f"drc_whole_die: {stripe['gds']} ended with {status} after {time.time() - start:.0f} s", flush=True)
    return status


# Run the latch-up rule on the whole die, the rest on each stripe
# The stock block is checked whole, as the reference of the rules that a
# block of the flow breaks.
latch_up_run = {"index": "latch-up", "gds": arguments.gds, "deck": "latch_up",
                "report": os.path.join(arguments.out, "latch_up.lyrdb"), "log": os.path.join(arguments.out, "latch_up.log")}
stock_run = {"index": "stock", "gds": arguments.stock_gds, "deck": "full",
             "report": os.path.join(arguments.out, "stock.lyrdb"), "log": os.path.join(arguments.out, "stock.log")}
jobs = [latch_up_run, stock_run] + stripes
with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
    statuses = list(pool.map(run, jobs))
for job, status in zip(jobs, statuses):
    if status != 0 or not os.path.exists(job["report"]):
        fail(f"the deck did not finish on {job['gds']} (status {status}, log {job['log']})")

# Read the markers
number = r"-?\d+(?:\.\d+)?"


def bounds(value):
    points = [(float(x), float(y)) for x, y in re.findall(f"({number}),({number})", value)]
    if not points:
        fail(f"unparsed marker {value!r}")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return db.DBox(min(xs), min(ys), max(xs), max(ys))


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
found = []
seen_in_cells = set()
for stripe in stripes:
    for category, cell, value in markers(stripe["report"]):
        box = bounds(value)
        if cell == stripe["cell"]:
            core = stripe["core"]
            last = stripe["index"] == count - 1
            x = box.center().x
            if not (core.left <= x < core.right or (last and x == core.right)):
                continue
        else:
            if (category, cell, value) in seen_in_cells:
                continue
            seen_in_cells.add((category, cell, value))
        found.append((category, cell, box))
for category, cell, value in markers(latch_up_run["report"]):
    found.append((category, cell, bounds(value)))
top_level = {stripe["cell"] for stripe in stripes} | {top.name}

stock = {category for category, _, _ in markers(stock_run["report"])}

# Find the kit cell that holds each marker of a rule beyond the stock block
# The stock block uses few of the kit's cells. A marker that lies inside one
# placed cell and that the deck also reports on that cell's layout alone is
# the kit's own. A cell alone has no tap, so its latch-up markers are not.
kit_cell = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def holder(box):
    region = box.to_itype(layout.dbu)
    iterator = db.RecursiveInstanceIterator(layout, top, region, True)
    while not iterator.at_end():
        cell = iterator.inst_cell()
        trans = iterator.trans() * iterator.inst_trans()
        outline = cell.bbox().transformed(trans)
        if kit_cell.search(cell.name) and outline.contains(region.p1) and outline.contains(region.p2):
            return cell, region.transformed(trans.inverted())
        iterator.next()
    return None, None


beyond = [(category, cell, box) for category, cell, box in found if category not in stock]
held = {}
for category, cell, box in beyond:
    if cell in top_level:
        master, local = holder(box)
        if master is not None:
            held.setdefault(master.name, []).append((category, local))

alone = []
for name in sorted(held):
    path = os.path.join(arguments.out, f"cell_{name}.gds")
    options = db.SaveLayoutOptions()
    options.select_cell(layout.cell(name).cell_index())
    layout.write(path, options)
    alone.append({"index": name, "gds": path, "deck": "full", "report": os.path.join(arguments.out, f"cell_{name}.lyrdb"),
                  "log": os.path.join(arguments.out, f"cell_{name}.log")})
if alone:
    print(f"drc_whole_die: {len(beyond)} markers beyond the stock block's rules, the deck runs on {len(alone)} kit cells alone", flush=True)
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        statuses = list(pool.map(run, alone))
    for job, status in zip(alone, statuses):
        if status != 0 or not os.path.exists(job["report"]):
            fail(f"the deck did not finish on cell {job['index']} (status {status}, log {job['log']})")

own = {}
for job in alone:
    own[job["index"]] = [(category, bounds(value).to_itype(layout.dbu).enlarged(1, 1))
                         for category, _, value in markers(job["report"]) if category != "ACTIVE.LUP.1"]
kit_own = set()
for name, places in held.items():
    for category, local in places:
        if any(category == rule and box.overlaps(local) for rule, box in own[name]):
            kit_own.add((name, category, local.p1.x, local.p1.y))


# Read the rules allowed with a written reason
allowed = {}
if arguments.allowed:
    with open(arguments.allowed) as table:
        for line in table:
            if line.strip() and not line.startswith("#"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3 or fields[1] not in ("anywhere", "die edge") or not fields[2].strip():
                    fail(f"{arguments.allowed}: {line.strip()!r} is not a rule, a place (anywhere, die edge) and a reason")
                allowed[fields[0]] = (fields[1], fields[2])


# A marker at the die edge lies within 0.5 um of the outline
edge = die.enlarged(-0.5, -0.5)


def at_die_edge(box):
    return not (edge.contains(box.p1) and edge.contains(box.p2))


def judged(category, cell, box):
    if category in stock:
        return "stock block"
    master, local = holder(box) if cell in top_level else (None, None)
    if master is not None and (master.name, category, local.p1.x, local.p1.y) in kit_own:
        return f"kit cell {master.name}"
    if category in allowed and (allowed[category][0] == "anywhere" or (cell in top_level and at_die_edge(box))):
        return "allowed"
    return "beyond"


# Write the table and judge it
rows = {}
for category, cell, box in found:
    verdict = judged(category, cell, box)
    kind = "kit cells" if verdict.startswith("kit cell") else verdict
    row = rows.setdefault((category, kind), {"markers": 0, "place": None, "cells": set()})
    row["markers"] += 1
    if verdict.startswith("kit cell"):
        row["cells"].add(verdict.split()[-1])
    if row["place"] is None:
        row["place"] = f"{box.center().x:.3f} {box.center().y:.3f}" if cell in top_level else f"{cell}"

with open(os.path.join(arguments.out, "summary.tsv"), "w") as table:
    table.write("category\trule\tmarkers\tjudged as\tfirst place\tkit cells\n")
    for (category, kind), row in sorted(rows.items()):
        table.write(f"{category!r}\t{descriptions.get(category, '')}\t{row['markers']}\t{kind}\t{row['place']}\t{' '.join(sorted(row['cells']))}\n")
for (category, kind), row in sorted(rows.items()):
    print(f"drc_whole_die: {category!r:20} {descriptions.get(category, ''):20} {row['markers']:8}  {kind:12} {row['place']} {' '.join(sorted(row['cells']))}")
print(f"drc_whole_die: stock block's rules: {', '.join(sorted(stock))}")
for rule in sorted({category for (category, kind) in rows if kind == "allowed"}):
    print(f"drc_whole_die: allowed {rule} ({allowed[rule][0]}): {allowed[rule][1]}")
failed = sorted({category for (category, kind) in rows if kind == "beyond"})
if failed:
    total = sum(row["markers"] for (category, kind), row in rows.items() if kind == "beyond")
    fail(f"{total} markers of {len(failed)} rules beyond the stock block's, the kit cells' own and the allowed: {', '.join(failed)}")
print(f"drc_whole_die: PASS, {len(found)} markers, each of a rule that the stock block breaks, inside a kit cell that breaks it alone, or allowed")
