#!/usr/bin/env python3
# ============================================================================
# placement_map.py          Placed cells of a level coloured by unit
# ============================================================================

# Usage: placement_map.py DEF OUT.png --lef A,B,... [--width PIXELS]
#        [--title TEXT] [--zoom X0,Y0,X1,Y1 ...]

import argparse
import re
import statistics
import struct
import sys
import zlib


def fail(message):
    print(f"placement_map: {message}", file=sys.stderr)
    sys.exit(2)


# ---------------------------------------------------------------- legend
# Each entry is a label, the first components of the instance names that
# belong to it, and a colour. Cells that match no entry are spares, clock
# tree and hold cells, or other.
UNITS = {
    "lre_top": [
        ("u_registers",    ["u_registers"],    (117, 76, 165)),
        ("u_crossing",     ["u_crossing"],     (230, 110, 190)),
        ("u_distributor",  ["u_distributor"],  (31, 100, 180)),
        ("u_collector",    ["u_collector"],    (215, 40, 40)),
        ("u_context",      ["u_context"],      (140, 86, 60)),
        ("u_spine_left",   ["u_spine_left"],   (255, 140, 0)),
        ("u_spine_right",  ["u_spine_right"],  (0, 150, 140)),
        ("u_spine_head05", ["u_spine_head05"], (40, 160, 40)),
        ("u_spine_head16", ["u_spine_head16"], (20, 190, 230)),
        ("u_spine_head27", ["u_spine_head27"], (180, 180, 0)),
        ("u_spine_head3",  ["u_spine_head3"],  (150, 60, 220)),
        ("u_spine_head4",  ["u_spine_head4"],  (230, 30, 140)),
    ],
    "lre_head": [
        ("g_lane[0] update",  ["g_lane[0].u_update"], (31, 119, 180)),
        ("g_lane[0] output",  ["g_lane[0].u_output"], (150, 200, 240)),
        ("g_lane[1] update",  ["g_lane[1].u_update"], (214, 39, 40)),
        ("g_lane[1] output",  ["g_lane[1].u_output"], (250, 160, 150)),
        ("g_lane[2] update",  ["g_lane[2].u_update"], (44, 160, 44)),
        ("g_lane[2] output",  ["g_lane[2].u_output"], (160, 225, 140)),
        ("g_lane[3] update",  ["g_lane[3].u_update"], (148, 103, 189)),
        ("g_lane[3] output",  ["g_lane[3].u_output"], (205, 180, 235)),
        ("u_row_fifo",        ["u_row_fifo"],         (255, 127, 14)),
        ("u_v_buffer",        ["u_v_buffer"],         (140, 86, 75)),
        ("u_output_buffer",   ["u_output_buffer"],    (23, 190, 207)),
        ("u_memory",          ["u_memory"],           (227, 119, 194)),
        ("u_state_mux",       ["u_state_mux"],        (188, 189, 34)),
        ("u_sequencer",       ["u_sequencer"],        (255, 210, 0)),
        ("u_receive",         ["u_receive"],          (170, 110, 0)),
        ("u_transmit",        ["u_transmit"],         (0, 120, 110)),
    ],
}
SPARES = ("spares", [], (0, 0, 0))
CLOCK = ("clock tree, hold", [], (110, 110, 110))
OTHER = ("other", [], (185, 185, 185))
BLOCK_FILL = (232, 232, 232)
BLOCK_EDGE = (60, 60, 60)

CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clock_delay_|free_clock_|head_clock_|spine_clock_"
                         r"|sram_clock_buffer_|delaybuf_|hold\d)|_clock_\d+$")

# ---------------------------------------------------------------- font
# 5 x 8 glyphs: the character, then eight rows from the top, each row a
# base-32 digit whose bit 4 is the left column.
FONT_TABLE = (
    "0ehjlphe014c4444e02eh1248v03v2421he0426aiv2205vgu11he0668guhhe07v1248880"
    "8ehhehhe09ehhf12c0a00e1fhf0bggmphhu0c00egghe0d11djhhf0e00ehvge0f698s8880"
    "g00fhhf1ehggmphhh0i40c444e0j206222ickggikoki0lc44444e0m00qllll0n00mphhh0"
    "o00ehhhe0p00uhhuggq00fhhf11r00mpggg0s00fge1u0t88s88960u00hhhjd0v00hhha40"
    "w00hhlla0x00ha4ah0y00hhhf1ez00v248v0 00000000_0000000v[e88888e0]e22222e0"
    ".00000cc0,00000c48/01248g00-000v0000(24888420)84222480:0cc0cc00%op248j30"
    "?eh124040"
)
FONT = {FONT_TABLE[index]: [int(digit, 32) for digit in FONT_TABLE[index + 1:index + 9]]
        for index in range(0, len(FONT_TABLE), 9)}


def text_width(text, scale):
    return max(0, len(text) * 6 * scale - scale)


# ---------------------------------------------------------------- input
def read_lefs(paths):
    kinds = {}
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "CLASS" and macro not in kinds:
                    kinds[macro] = " ".join(word for word in words[1:] if word != ";")
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words == ["END", macro]:
                    macro = None
    if not sizes:
        fail("no MACRO SIZE in the LEF files")
    return {macro: (kinds.get(macro, "CORE"),) + size for macro, size in sizes.items()}


def read_def(path):
    design = None
    dbu = None
    die = None
    components = []
    statement = ""
    inside = False
    with open(path) as source:
        for line in source:
            if not inside:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement, re.S)
            if match:
                components.append((match.group(1).replace("\\", ""), match.group(2),
                                   int(match.group(3)), int(match.group(4)), match.group(5)))
            elif statement.strip():
                components.append((statement.split()[1].replace("\\", ""), statement.split()[2],
                                   None, None, None))
            statement = ""
    if design is None or dbu is None or die is None:
        fail(f"no DESIGN, UNITS or DIEAREA in {path}")
    if not components:
        fail(f"no COMPONENTS in {path}")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return design, dbu, die, components


def classify(name, legend):
    first = name.split("/")[0]
    for index, (label, names, colour) in enumerate(legend):
        if first in names:
            return index
    if first.startswith("spare_"):
        return len(legend)
    if CLOCK_NAMES.search(first):
        return len(legend) + 1
    return len(legend) + 2


# ---------------------------------------------------------------- notch
# The empty corner of an L-shaped die, from its inner vertex to the corner
# of the bounding box that is not a vertex. None for a rectangle.
def notch(die):
    xs = [x for x, y in die]
    ys = [y for x, y in die]
    corners = [(x, y) for x in (min(xs), max(xs)) for y in (min(ys), max(ys))]
    missing = [corner for corner in corners if corner not in die]
    inner = [(x, y) for x, y in die if x not in (min(xs), max(xs)) and y not in (min(ys), max(ys))]
    if len(missing) != 1 or len(inner) != 1:
        return None
    (x0, y0), (x1, y1) = missing[0], inner[0]
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# ---------------------------------------------------------------- image
class Image:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * (width * height * 3))
        self.clip = (0, 0, width, height)

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(self.clip[0], x0), min(self.clip[2], x1)
        if x1 <= x0:
            return
        row = bytes(colour) * (x1 - x0)
        for y in range(max(self.clip[1], y0), min(self.clip[3], y1)):
            offset = 3 * (y * self.width + x0)
            self.pixels[offset:offset + len(row)] = row

    def frame(self, x0, y0, x1, y1, colour, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def text(self, x, y, text, scale, colour=(0, 0, 0)):
        for character in text.lower():
            rows = FONT.get(character, FONT["?"])
            for row, bits in enumerate(rows):
                for column in range(5):
                    if bits & (16 >> column):
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 6 * scale

    def write(self, path):
        raw = bytearray()
        stride = self.width * 3
        for y in range(self.height):
            raw += b"\x00" + self.pixels[y * stride:(y + 1) * stride]

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                      + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))


# Instance names of the blocks, without the parts that all of them share,
# one part a line
def block_labels(names):
    parts = [re.split(r"[/.]", name) for name in names]
    if len(parts) < 2:
        return {name: [name] for name in names}
    shared = set.intersection(*(set(part) for part in parts))
    return {name: [word for word in part if word not in shared] or [name]
            for name, part in zip(names, parts)}


# Names of the units whose median lies in an enlarged window. A name runs to
# the right of its tick unless it would leave the window. Names are placed
# from the right, each on the first line below every name or tick that it
# would cover.
def name_rows(view, entries, scale):
    inside = sorted((entry for entry in entries
                     if view.window[0] <= entry[2][0] < view.window[2]
                     and view.window[1] <= entry[2][1] < view.window[3]), key=lambda entry: -entry[2][0])
    placed = []
    names = []
    for index, label, point in inside:
        x = round(view.pixel_x(point[0]))
        start = x + 5
        if start + text_width(label, scale) > view.x + view.width:
            start = x - 3 - text_width(label, scale)
        end = start + text_width(label, scale)
        row = max((other_row + 1 for other_row, other_left in placed if other_left <= end + 12), default=0)
        placed.append((row, min(x, start)))
        names.append((index, row, start))
    return names


class View:
    def __init__(self, window, x, y, scale):
        self.window = window
        self.x = x
        self.y = y
        self.scale = scale
        self.width = round((window[2] - window[0]) * scale)
        self.height = round((window[3] - window[1]) * scale)

    def pixel_x(self, x):
        return self.x + (x - self.window[0]) * self.scale

    def pixel_y(self, y):
        return self.y + (self.window[3] - y) * self.scale


# ---------------------------------------------------------------- drawing
def draw_view(image, view, legend, cells, blocks, labels, die):
    spare = len(legend) - 3
    window = view.window

    # Each pixel takes the unit of the last cell drawn on it and is shaded
    # by the share of its area that cells cover, so sparse cells stay light.
    covered = {}
    owner = {}
    for index, (x0, y0, x1, y1) in cells:
        if index == spare or x1 <= window[0] or x0 >= window[2] or y1 <= window[1] or y0 >= window[3]:
            continue
        left_edge, right_edge = view.pixel_x(x0), view.pixel_x(x1)
        top_edge, bottom_edge = view.pixel_y(y1), view.pixel_y(y0)
        for row in range(int(top_edge), int(bottom_edge) + 1):
            height = min(bottom_edge, row + 1) - max(top_edge, row)
            if height <= 0:
                continue
            for column in range(int(left_edge), int(right_edge) + 1):
                width = min(right_edge, column + 1) - max(left_edge, column)
                if width > 0:
                    covered[column, row] = covered.get((column, row), 0.0) + width * height
                    owner[column, row] = index
    for (column, row), index in owner.items():
        if image.clip[0] <= column < image.clip[2] and image.clip[1] <= row < image.clip[3]:
            strength = min(1.0, 0.6 + covered[column, row])
            offset = 3 * (row * image.width + column)
            image.pixels[offset:offset + 3] = bytes(round(255 - (255 - value) * strength)
                                                    for value in legend[index][2])

    # Spares as solid dots, so that every cluster shows
    for index, (x0, y0, x1, y1) in cells:
        if index == spare:
            x = int(view.pixel_x((x0 + x1) / 2))
            y = int(view.pixel_y((y0 + y1) / 2))
            image.fill(x - 1, y - 1, x + 2, y + 2, legend[spare][2])

    # Blocks, named where the name fits
    for name, master, (x0, y0, x1, y1) in blocks:
        box_left, box_top = round(view.pixel_x(x0)), round(view.pixel_y(y1))
        box_right, box_bottom = round(view.pixel_x(x1)), round(view.pixel_y(y0))
        image.fill(box_left, box_top, box_right, box_bottom, BLOCK_FILL)
        image.frame(box_left, box_top, box_right, box_bottom, BLOCK_EDGE, 2)
        box_left, box_top = max(box_left, image.clip[0]), max(box_top, image.clip[1])
        box_right, box_bottom = min(box_right, image.clip[2]), min(box_bottom, image.clip[3])
        lines = labels[name]
        for size in (3, 2, 1):
            if (max(text_width(text, size) for text in lines) <= box_right - box_left - 6
                    and len(lines) * 10 * size <= box_bottom - box_top - 6):
                y = (box_top + box_bottom - len(lines) * 10 * size) // 2
                for text in lines:
                    image.text((box_left + box_right - text_width(text, size)) // 2, y, text, size)
                    y += 10 * size
                break

    # Die outline
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        a_x, a_y = round(view.pixel_x(x0)), round(view.pixel_y(y0))
        b_x, b_y = round(view.pixel_x(x1)), round(view.pixel_y(y1))
        image.fill(min(a_x, b_x) - 1, min(a_y, b_y) - 1, max(a_x, b_x) + 1, max(a_y, b_y) + 1, (0, 0, 0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--title")
    parser.add_argument("--zoom", action="append", default=[], metavar="X0,Y0,X1,Y1",
                        help="window in um, drawn enlarged below the whole level")
    arguments = parser.parse_args()

    masters = read_lefs([path for text in arguments.lef for path in text.split(",") if path])
    design, dbu, die, components = read_def(arguments.def_path)
    if design not in UNITS:
        fail(f"no unit legend for design {design}")
    legend = UNITS[design] + [SPARES, CLOCK, OTHER]

    # ------------------------------------------------------------ sort
    cells = []
    blocks = []
    physical = 0
    unplaced = 0
    for name, master, x, y, orientation in components:
        if master not in masters:
            fail(f"no LEF SIZE for {master} ({name})")
        kind, width, height = masters[master]
        if kind in ("CORE WELLTAP", "CORE SPACER") or kind.startswith("ENDCAP"):
            physical += 1
            continue
        if x is None:
            unplaced += 1
            continue
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width * dbu, y + height * dbu)
        if kind.startswith("BLOCK"):
            blocks.append((name, master, box))
        else:
            cells.append((classify(name, UNITS[design]), box))
    if not cells:
        fail("no placed standard cells")
    labels = block_labels([name for name, master, box in blocks])

    # ------------------------------------------------------------ unit medians
    members = {}
    for index, box in cells:
        members.setdefault(index, []).append(box)
    shown = sorted(members)
    median = {index: (statistics.median((box[0] + box[2]) / 2 for box in members[index]),
                      statistics.median((box[1] + box[3]) / 2 for box in members[index]))
              for index in shown}

    # ------------------------------------------------------------ layout
    xs = [x for x, y in die]
    ys = [y for x, y in die]
    bound = (min(xs), min(ys), max(xs), max(ys))
    margin = 12
    text_scale = 2
    line = 11 * text_scale
    whole = View(bound, margin, margin, (arguments.width - 2 * margin) / (bound[2] - bound[0]))

    zooms = []
    y = whole.y + whole.height + margin
    for text in arguments.zoom:
        try:
            window = tuple(float(value) * dbu for value in text.split(","))
        except ValueError:
            window = ()
        if len(window) != 4 or window[2] <= window[0] or window[3] <= window[1]:
            fail(f"bad zoom window {text}")
        view = View(window, margin, y + line, whole.width / (window[2] - window[0]))
        names = name_rows(view, [(index, legend[index][0], median[index]) for index in shown
                                 if index < len(UNITS[design])], text_scale)
        rows = max((row for index, row, start in names), default=-1) + 1
        zooms.append((window, view, names))
        y = view.y + view.height + (rows + 1) * line

    # Legend in the notch of an L where it fits, else right of the level.
    # Block masters follow the units, drawn as the blocks are.
    masters_shown = sorted({master for name, master, box in blocks})
    entries = [(legend[index][0], legend[index][2]) for index in shown] + \
              [(master, None) for master in masters_shown]
    label_width = max(text_width(label, text_scale) for label, colour in entries)
    entry_width = line + 6 + label_width + 16
    corner = notch(die)
    in_notch = False
    if corner:
        room_x = whole.pixel_x(corner[0]) + 10
        room_y = whole.pixel_y(corner[3]) + 6
        per_column = max(1, int((whole.pixel_y(corner[1]) - 2 - room_y) / line) - 3)
        columns = -(-len(entries) // per_column)
        in_notch = columns * entry_width <= whole.pixel_x(corner[2]) - room_x
    if not in_notch:
        room_x = arguments.width
        room_y = margin
        per_column = max(1, whole.height // line - 3)
        columns = -(-len(entries) // per_column)
    image_width = arguments.width if in_notch else int(room_x + columns * entry_width + margin)
    image = Image(image_width, int(y if zooms else whole.y + whole.height + margin))

    # ------------------------------------------------------------ whole level
    image.clip = (0, 0, arguments.width, whole.y + whole.height + margin)
    draw_view(image, whole, legend, cells, blocks, labels, die)
    for window, view, names in zooms:
        image.frame(round(whole.pixel_x(view.window[0])), round(whole.pixel_y(view.window[3])),
                    round(whole.pixel_x(view.window[2])), round(whole.pixel_y(view.window[1])), (90, 90, 90))

    # ------------------------------------------------------------ enlarged windows
    for window, view, names in zooms:
        image.clip = (0, 0, image.width, image.height)
        x0, y0, x1, y1 = (value / dbu for value in window)
        image.text(view.x, view.y - line, f"x {x0:.0f} to {x1:.0f} um, y {y0:.0f} to {y1:.0f} um", text_scale)
        image.clip = (view.x, view.y, view.x + view.width, view.y + view.height)
        draw_view(image, view, legend, cells, blocks, labels, die)
        image.clip = (0, 0, image.width, image.height)
        image.frame(view.x - 1, view.y - 1, view.x + view.width + 1, view.y + view.height + 1, (90, 90, 90))
        for index, row, start in names:
            x = round(view.pixel_x(median[index][0]))
            label_y = view.y + view.height + 4 + row * line
            image.fill(x, view.y + view.height, x + 2, label_y + line - 4, (0, 0, 0))
            image.text(start, label_y + 2, legend[index][0], text_scale)

    # ------------------------------------------------------------ legend
    image.clip = (0, 0, image.width, image.height)
    x, y = int(room_x), int(room_y)
    image.text(x, y, arguments.title or design, text_scale)
    bar = 10 ** len(str(int(0.25 * (bound[2] - bound[0]) / dbu))) // 10
    bar_pixels = round(bar * dbu * whole.scale)
    image.fill(x, y + line + 4, x + bar_pixels, y + line + 8, (0, 0, 0))
    image.text(x + bar_pixels + 8, y + line, f"{bar} um", text_scale)
    for position, (label, colour) in enumerate(entries):
        column, row = divmod(position, per_column)
        entry_x = x + column * entry_width
        entry_y = y + (row + 3) * line
        if colour:
            image.fill(entry_x, entry_y, entry_x + line - 4, entry_y + line - 4, colour)
            image.frame(entry_x, entry_y, entry_x + line - 4, entry_y + line - 4, (0, 0, 0))
        else:
            image.fill(entry_x, entry_y, entry_x + line - 4, entry_y + line - 4, BLOCK_FILL)
            image.frame(entry_x, entry_y, entry_x + line - 4, entry_y + line - 4, BLOCK_EDGE, 2)
        image.text(entry_x + line + 2, entry_y + 2, label, text_scale)
    image.write(arguments.png)

    # ------------------------------------------------------------ summary
    print(f"placement_map: {design}, {len(cells)} cells drawn, {len(blocks)} blocks, "
          f"{physical} taps, fillers and decaps left out, {unplaced} unplaced; "
          f"{image.width} x {image.height} px in {arguments.png}")
    print(f"{'unit':<22} {'cells':>6} {'area um2':>9}   {'bounding box (um)':<31} {'median x, y (um)':>16}")
    for index in shown:
        boxes = members[index]
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes) / dbu ** 2
        corners = [min(box[0] for box in boxes), min(box[1] for box in boxes),
                   max(box[2] for box in boxes), max(box[3] for box in boxes)]
        corners = "{:7.1f} {:7.1f} {:7.1f} {:7.1f}".format(*(value / dbu for value in corners))
        print(f"{legend[index][0]:<22} {len(boxes):>6} {area:>9.1f}   {corners}   "
              f"{median[index][0] / dbu:7.1f} {median[index][1] / dbu:7.1f}")
    for name, master, box in sorted(blocks):
        corners = "{:7.1f} {:7.1f} {:7.1f} {:7.1f}".format(*(value / dbu for value in box))
        print(f"block {name} ({master}) {corners}")


if __name__ == "__main__":
    main()
