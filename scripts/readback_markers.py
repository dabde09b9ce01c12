#!/usr/bin/env python3
# ============================================================================
# readback_markers.py        Router markers against the kit's DRC deck
# ============================================================================
"""Check the places of a detailed router's markers with the kit's DRC deck.

Usage (Python with the klayout module, and the klayout binary on PATH):

    readback_markers.py MARKERS.rpt LAYOUT.gds DECK.lydrc WORK_DIR

MARKERS.rpt is a marker report written by detailed_route -output_drc. For
each marker, the layout is clipped to the marker's box grown by 1 um; the
clips are placed at their own coordinates in one cell, and the deck runs on
that cell. A deck marker counts for a router marker when its rule is one of the
marker's metal or of the vias above and below it, and its centre lies within
the router marker's box grown by 50 nm, well inside the clip, so that
shapes cut at the clip's edge and rules that need the whole layout (latch-up,
density) cannot count. The script prints one line for each router
marker and a summary by layer and rule. A report with no marker, an
unparsed line, a missing file or a deck run that fails ends it with an
error; it also exits with 1 when the deck confirms any router marker.
"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

CLIP_MARGIN_UM = 1.0
MATCH_MARGIN_UM = 0.05

TYPE_LINE = re.compile(r"^violation type:\s*(.+?)\s*$")
SRCS_LINE = re.compile(r"^\s*srcs:")
BOX_LINE = re.compile(r"^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\s*$")


def fail(message):
    print(f"readback_markers: {message}", file=sys.stderr)
    sys.exit(1)


def read_markers(path):
    markers = []
    kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = TYPE_LINE.match(line)
            if match:
                kind = match.group(1)
                continue
            if SRCS_LINE.match(line):
                continue
            match = BOX_LINE.match(line)
            if match and kind is not None:
                x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                markers.append((kind, match.group(5), (x1, y1, x2, y2)))
                kind = None
                continue
            fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not markers:
        fail(f"{path}: no marker")
    return markers


def deck_boxes(path):
    """(rule, box in um) for every item of a KLayout marker database."""
    tree = ElementTree.parse(path)
    boxes = []
    for item in tree.getroot().iter("item"):
        rule = item.findtext("category", "").strip("'")
        for value in item.iter("value"):
            text = value.text or ""
            numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", text)]
            if text.startswith("polygon") or text.startswith("edge-pair") or text.startswith("box") or text.startswith("edge"):
                xs, ys = numbers[0::2], numbers[1::2]
                if xs and ys:
                    boxes.append((rule, (min(xs), min(ys), max(xs), max(ys))))
    return boxes


def layer_rules(layer):
    """Rule name prefixes that judge a router layer: the metal and its vias."""
    match = re.fullmatch(r"M(\d)", layer)
    if not match:
        return (layer + ".",)
    number = int(match.group(1))
    return (f"M{number}.", f"V{number - 1}.", f"V{number}.")


def centre_inside(marker, deck, margin):
    x = (deck[0] + deck[2]) / 2.0
    y = (deck[1] + deck[3]) / 2.0
    return (marker[0] - margin <= x <= marker[2] + margin and
            marker[1] - margin <= y <= marker[3] + margin)


def main(argv):
    if len(argv) != 4:
        fail("usage: readback_markers.py MARKERS.rpt LAYOUT.gds DECK.lydrc WORK_DIR")
    report, gds, deck, work = argv
    for path in (report, gds, deck):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(work, exist_ok=True)
    markers = read_markers(report)

    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
    boxes = []
    for _, _, (x1, y1, x2, y2) in markers:
        boxes.append(kdb.Box(int(round((x1 - CLIP_MARGIN_UM) / dbu)), int(round((y1 - CLIP_MARGIN_UM) / dbu)),
                             int(round((x2 + CLIP_MARGIN_UM) / dbu)), int(round((y2 + CLIP_MARGIN_UM) / dbu))))
    clip_cells = layout.multi_clip(top.cell_index(), boxes)
    holder = layout.create_cell("MARKER_CLIPS")
    for index in clip_cells:
        holder.insert(kdb.CellInstArray(index, kdb.Trans()))
    clip_gds = os.path.join(work, "clips.gds")
    options = kdb.SaveLayoutOptions()
    options.add_cell(holder.cell_index())
    layout.write(clip_gds, options)

    lyrdb = os.path.join(work, "clips.lyrdb")
    if os.path.exists(lyrdb):
        os.remove(lyrdb)
    run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={clip_gds}",
                          "-rd", f"report_file={lyrdb}"],
                         capture_output=True, text=True)
    with open(os.path.join(work, "deck.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.isfile(lyrdb):
        fail(f"the deck run failed (exit {run.returncode}), see {work}/deck.log")
    found = deck_boxes(lyrdb)

    confirmed = 0
    summary = {}
    for kind, layer, box in markers:
        prefixes = layer_rules(layer)
        rules = sorted({rule for rule, deck_box in found
                        if rule.startswith(prefixes) and centre_inside(box, deck_box, MATCH_MARGIN_UM)})
        key = (layer, kind)
        counts = summary.setdefault(key, [0, 0])
        counts[0] += 1
        if rules:
            counts[1] += 1
            confirmed += 1
        print(f"{layer:4} {kind:24} ({box[0]:.4f}, {box[1]:.4f}) - ({box[2]:.4f}, {box[3]:.4f})  "
              f"deck: {', '.join(rules) if rules else 'none'}")
    print()
    print(f"deck items in the clips: {len(found)}")
    for (layer, kind), (total, seen) in sorted(summary.items()):
        print(f"{layer:4} {kind:24} {total:5} router markers, {seen:5} with a deck marker")
    print(f"{len(markers)} router markers, {confirmed} with a deck marker at their place")
    if confirmed:
        sys.exit(1)


if __name__ == "__main__":
    main(sys.argv[1:])
