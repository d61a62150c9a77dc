# ============================================================================
# tm2_space_cases.py: test cases of the TopMetal2 wide-line space deck
# ============================================================================
#
#   python3 scripts/tm2_space_cases.py DECK FOLDER
#
# Draws one small layout with a TopMetal2 case in each column, runs the deck
# (signoff/decks/topmetal2_wide_space.drc) on it with KLayout, and compares
# the markers of each case with the count that the rule TM2.bR gives: 5.0 um
# at least between lines where one is wider than 5.0 um and the run side by
# side is over 50.0 um. It fails on any case with another count, on a marker
# outside every case, and on a report without the rule's category, so the
# cases that must be flagged are the deck's bad inputs.

import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

RULE = "TM2.bR"
TOP_METAL2 = (134, 0)
TOP_METAL2_FILL = (134, 22)
COLUMN_PITCH = 300.0   # um between the columns of the cases


def fail(text):
    print(f"tm2_space_cases: error: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


# Each case: name, expected markers, and its boxes (x1, y1, x2, y2) in um,
# drawn with the column's left edge at x = 0. Fill boxes follow "fill".
CASES = [
    ("two wide lines 3.0 apart, run 200", 1,
     [(0, 0, 15, 200), (18, 0, 33, 200)]),
    ("two wide lines 5.0 apart, run 200", 0,
     [(0, 0, 15, 200), (20, 0, 35, 200)]),
    ("two wide lines 4.9 apart, run 200", 1,
     [(0, 0, 15, 200), (19.9, 0, 34.9, 200)]),
    ("wide and 2.0 um lines 3.0 apart, run 200", 1,
     [(0, 0, 15, 200), (18, 0, 20, 200)]),
    ("two 4.0 um lines 3.0 apart, run 200", 0,
     [(0, 0, 4, 200), (7, 0, 11, 200)]),
    ("two 5.0 um lines 3.0 apart, run 200", 0,
     [(0, 0, 5, 200), (8, 0, 13, 200)]),
    ("two wide lines 3.0 apart, run 40", 0,
     [(0, 0, 15, 200), (18, 80, 33, 120)]),
    ("two wide lines 3.0 apart, run 51", 1,
     [(0, 0, 15, 200), (18, 80, 33, 131)]),
    ("two wide level lines 3.0 apart, run 200", 1,
     [(0, 0, 200, 15), (0, 18, 200, 33)]),
    ("two 14.0 um level lines 5.0 apart, run 200", 0,
     [(0, 0, 200, 14), (0, 19, 200, 33)]),
    ("a wide line beside fill 1.0 away", 0,
     [(0, 0, 15, 200), ("fill", 16, 0, 31, 200)]),
]


def draw(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_cases")
    metal = layout.layer(*TOP_METAL2)
    fill = layout.layer(*TOP_METAL2_FILL)
    for column, (_, _, boxes) in enumerate(CASES):
        left = column * COLUMN_PITCH
        for box in boxes:
            layer = metal
            if box[0] == "fill":
                layer, box = fill, box[1:]
            x1, y1, x2, y2 = box
            top.shapes(layer).insert(db.DBox(left + x1, y1, left + x2, y2))
    layout.write(str(path))


def markers(report):
    """The x centre of each marker of RULE, and the report's category names."""
    tree = ElementTree.parse(report)
    categories = {name.text.strip("'") for name in tree.findall("./categories/category/name")}
    centres = []
    for item in tree.findall("./items/item"):
        if item.findtext("category", "").strip("'") != RULE:
            continue
        for value in item.findall("./values/value"):
            numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
            if len(numbers) < 4:
                fail(f"unread marker value '{value.text}'")
            xs = numbers[0::2]
            centres.append((min(xs) + max(xs)) / 2.0)
    return categories, centres


def main():
    if len(sys.argv) != 3:
        fail("usage: tm2_space_cases.py DECK FOLDER")
    deck, folder = Path(sys.argv[1]).resolve(), Path(sys.argv[2]).resolve()
    if not deck.is_file():
        fail(f"no deck {deck}")
    folder.mkdir(parents=True, exist_ok=True)
    gds, report = folder / "tm2_cases.gds", folder / "tm2_cases.lyrdb"
    report.unlink(missing_ok=True)
    draw(gds)
    run = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}",
                          "-rd", "top_cell=tm2_cases", "-rd", f"report={report}"],
                         capture_output=True, text=True)
    (folder / "tm2_cases.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not report.is_file():
        fail(f"the deck did not run (exit {run.returncode}); see {folder / 'tm2_cases.log'}")
    categories, centres = markers(report)
    if RULE not in categories:
        fail(f"the report has no category {RULE}")
    counts = [0] * len(CASES)
    for centre in centres:
        column = int(centre // COLUMN_PITCH)
        if not 0 <= column < len(CASES) or centre - column * COLUMN_PITCH > COLUMN_PITCH - 50:
            fail(f"a marker at x = {centre:.3f} um lies outside every case")
        counts[column] += 1
    wrong = 0
    for (name, expected, _), found in zip(CASES, counts):
        verdict = "ok" if found == expected else "WRONG"
        wrong += found != expected
        print(f"tm2_space_cases: {name}: {found} marker(s), expected {expected}: {verdict}")
    flagged = sum(1 for _, expected, _ in CASES if expected)
    print(f"tm2_space_cases: {len(CASES)} cases, {flagged} of them bad inputs, {wrong} wrong")
    if wrong:
        fail(f"{wrong} case(s) gave another marker count")


main()
