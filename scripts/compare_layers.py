#!/usr/bin/env python3
# ============================================================================
# compare_layers.py          Base and revision B GDS, layer by layer
# ============================================================================
"""Usage: compare_layers.py BASE.gds REVISION.gds [--threads N]

Exit status 0 when every base layer is identical, 1 when one differs, 2 when
an input cannot be read.
"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"compare_layers: {message}", file=sys.stderr)
    sys.exit(2)


try:
    import klayout.db as db
except ImportError as error:
    fail(f"no KLayout module: {error}")


# ---------------------------------------------------------------- layer names
def kit_layer_names():
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout")
    properties = os.path.join(kit, "asap7.lyp")
    technology = os.path.join(kit, "asap7.lyt")
    names = {}
    try:
        for entry in ElementTree.parse(properties).getroot().iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").strip()
            if source and name:
                names.setdefault((int(source.group(1)), int(source.group(2))), name)
        with open(technology) as text:
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text.read()):
                names.setdefault((int(layer), int(datatype)), name)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the kit's layer names: {error}")
    return names, properties, technology


# A pin of M1 or above counts with its metal. The well, gate and V0 pins
# are annotations, like text, labels and the cell and die boundaries.
def layer_class(name):
    words = [word for word in re.split(r"[\s.]+", name) if word]
    if not words:
        return "base"
    if re.fullmatch(r"[MV][1-9]", words[0]):
        return "routing"
    if {word.lower() for word in words} & {"pin", "label", "text", "boundary"} \
            or words[0] in ("DIEAREA", "Die"):
        return "annotation"
    return "base"


# ---------------------------------------------------------------- layouts
def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except (RuntimeError, OSError) as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    stem = os.path.splitext(os.path.basename(path))[0]
    named = [cell for cell in tops if cell.name == stem]
    if len(tops) == 1:
        return layout, tops[0]
    if len(named) == 1:
        return layout, named[0]
    fail(f"{path} has {len(tops)} top cells and none named {stem}")


def layer_map(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return found


# ---------------------------------------------------------------- comparison
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    start = time.time()

    for path in (arguments.base, arguments.revision):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    names, properties, technology = kit_layer_names()
    base, base_top = read_layout(arguments.base)
    revision, revision_top = read_layout(arguments.revision)
    base_layers = layer_map(base)
    revision_layers = layer_map(revision)
    keys = sorted(set(base_layers) | set(revision_layers))

    # Deep mode keeps each file's hierarchy, so a partition placed eight
    # times at the top is compared once. A layer missing from one file is
    # read there as an empty layer.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    dbu = min(base.dbu, revision.dbu)
    differences = {}
    for key in keys:
        regions = []
        for layout, top, found in ((base, base_top, base_layers), (revision, revision_top, revision_layers)):
            index = found.get(key)
            if index is None:
                index = layout.layer(db.LayerInfo(*key))
            scale = db.ICplxTrans(layout.dbu / dbu)
            regions.append(db.Region(top.begin_shapes_rec(index), store, scale))
        differences[key] = regions[0] ^ regions[1]

    print("Layer comparison")
    print(f"  base      {arguments.base} (top cell {base_top.name})")
    print(f"  revision  {arguments.revision} (top cell {revision_top.name})")
    print(f"  names     {properties}, {technology}")
    print("  rule      A base layer is any layer other than the metals M1 to M9, the vias")
    print("            V1 to V9 (every datatype) and text, label, pin and boundary layers.")
    print("            A layer with no name in the kit's files is a base layer. Every base")
    print("            layer must be in both files and identical after flattening.")
    print("            Differences on M1 and above are reported and allowed.")
    print()
    print(f"  {'layer':<8} {'name':<18} {'class':<11} {'differing_um2':>14}  result")

    classes = {"base": "base", "routing": "M1 and up", "annotation": "annotation"}
    misses = []
    counts = {"base": 0, "routing": 0, "annotation": 0}
    routing_area = 0.0
    for key in keys:
        name = names.get(key, "(no name)")
        kind = layer_class(names.get(key, ""))
        counts[kind] += 1
        region = differences[key]
        area = region.area() * dbu * dbu
        if key not in revision_layers:
            result = "only in base"
        elif key not in base_layers:
            result = "only in revision"
        elif region.is_empty():
            result = "same"
        else:
            box = region.bbox().to_dtype(dbu)
            result = f"differs in ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})"
        if kind == "routing":
            routing_area += area
        if kind == "base" and result != "same":
            misses.append(f"{key[0]}/{key[1]} {name}")
        layer = f"{key[0]}/{key[1]}"
        print(f"  {layer:<8} {name:<18} {classes[kind]:<11} {area:14.3f}  {result}")

    print()
    print(f"  layers compared: {len(keys)} ({counts['base']} base, {counts['routing']} M1 and up, "
          f"{counts['annotation']} annotation)")
    print(f"  differing area on M1 and up: {routing_area:.3f} um2")
    print(f"  run time: {time.time() - start:.1f} s on {arguments.threads} threads")
    if misses:
        print(f"FAIL  base layers differ: {', '.join(misses)}")
        return 1
    print(f"PASS  all {counts['base']} base layers identical")
    return 0


# A crash exits with 2, so that it never passes for a failed comparison.
if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        fail(f"stopped: {error!r}")
    sys.exit(status)
