#!/usr/bin/env python3
# ============================================================================
# floorplan_picture.py  Floorplan picture of a layout by unit
# ============================================================================

import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_cells  # noqa: E402

# Shades by group, in legend order. Scan, port and repair cells share the
# last one.
SHADES = (
    ("Forward transform", 0x1f5fb4, ("forward",)),
    ("Inverse transform", 0x35b7d0, ("inverse",)),
    ("Prefilter", 0x9467bd, ("prefilter",)),
    ("Trellis", 0xd62728, ("trellis",)),
    ("Traceback", 0xff8c1a, ("traceback",)),
    ("Control group", 0x2ca02c, ("ingress", "blockbuf", "ctrl", "ring", "cdc", "egress", "reset", "top")),
    ("SRAM hold buffers", 0x8c564b, ("hold_memory",)),
    ("Other hold buffers", 0xf09ad0, ("hold_register",)),
    ("Spare cells", 0xbcbd22, ("spare",)),
    ("Clock trees", 0x000000, ("clock",)),
    ("Scan, ports and repair", 0xa0a0a0, ("lockup", "scan_enable", "port", "feedthrough", "repair", "restructured")),
)

MACRO_ROLES = (
    (re.compile(r"^u_fft\..*g_words_(\d+)\."), "forward delay line {0}x64"),
    (re.compile(r"^u_ifft\..*g_words_(\d+)\."), "inverse delay line {0}x64"),
    (re.compile(r"^u_prefilter\.g_bank\\\[0\\\]\."), "coefficient bank 0\nactive from reset"),
    (re.compile(r"^u_prefilter\.g_bank\\\[1\\\]\."), "coefficient bank 1\nshadow from reset"),
    (re.compile(r"^u_prefilter\.u_capture\."), "capture bank"),
    (re.compile(r"^u_blockbuf\.g_buf\\\[(\d+)\\\]\."), "block buffer {0}"),
    (re.compile(r"^u_traceback\.g_slot\\\[(\d+)\\\]\."), "survivor bank {0}"),
)

CLOCKS = ("core_clk", "ring_clk")


def read_sizes(paths):
    """Width and height in um of every LEF macro."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def macro_role(name):
    for pattern, label in MACRO_ROLES:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    raise unit_cells.LayoutError(f"macro {name} has no known role")


class Picture:
    def __init__(self, scale):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / scale
        self.top = self.layout.create_cell("floorplan")
        self.scale = scale
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, width=1, solid=True):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, width, solid))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.Box(round(x0 * self.scale), round(y0 * self.scale),
                                             round(x1 * self.scale), round(y1 * self.scale)))

    def text(self, layer, words, x, y, height, rotate=False, anchor="centre", backing=None):
        region = db.Region()
        lines = words.split("\n")
        for number, line in enumerate(lines):
            part = self.font.text(line, 1.0 / self.scale, height)
            width = part.bbox().width()
            offset = -width // 2 if anchor == "centre" else 0
            region += part.moved(offset, -round(number * 1.25 * height * self.scale))
        box = region.bbox()
        if anchor == "centre":
            shift = db.Trans(-box.center().x, -box.center().y)
        elif anchor == "right":
            shift = db.Trans(-box.right, -box.bottom)
        else:
            shift = db.Trans(-box.left, -box.bottom)
        turn = db.Trans(db.Trans.R90 if rotate else db.Trans.R0, round(x * self.scale), round(y * self.scale))
        region.transform(turn * shift)
        if backing is not None:
            self.top.shapes(backing).insert(region.bbox().enlarged(round(0.6 * self.scale)))
        self.top.shapes(layer).insert(region)

    # KLayout's text font is about 0.59 of its size wide a character and 0.7 high.
    def fitted_text(self, layer, words, x0, y0, x1, y1, largest):
        width, height = x1 - x0, y1 - y0
        rotate = height > 1.5 * width
        along, across = (height, width) if rotate else (width, height)
        lines = words.split("\n")
        longest = max(len(line) for line in lines)
        size = min(largest, 0.9 * along / (0.59 * longest), 0.85 * across / (1.25 * len(lines)))
        self.text(layer, words, (x0 + x1) / 2, (y0 + y1) / 2, size, rotate=rotate)

    def marker(self, layer, x, y, size):
        half = size / 2.0
        points = [db.Point(round((x + dx) * self.scale), round((y + dy) * self.scale))
                  for dx, dy in ((0, half), (half, 0), (0, -half), (-half, 0))]
        self.top.shapes(layer).insert(db.Polygon(points))

    def line(self, layer, points, width):
        path = db.Path([db.Point(round(x * self.scale), round(y * self.scale)) for x, y in points],
                       round(width * self.scale))
        self.top.shapes(layer).insert(path)

    def save(self, path, width, window, note):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("drawing-workers", "1")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        for layer, fill, frame, line_width, solid in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source_layer_index = layer
            properties.source_cellview = index
            properties.fill_color = fill
            properties.frame_color = frame
            properties.width = line_width
            properties.dither_pattern = 0 if solid else 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(width * window.height() / window.width())
        view.save_image_with_options(path, width, height, 0, 0, 0, window, False)
        note_png(path, note)


# The note goes in a text chunk ahead of the end chunk, so the picture names
# the script and the layout that made it.
def note_png(path, note):
    with open(path, "rb") as handle:
        data = handle.read()
    end = data.rfind(b"IEND") - 4
    if end < 8:
        raise unit_cells.LayoutError(f"{path} is not a PNG")
    body = b"tEXt" + b"Comment\0" + note.encode("latin-1")
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    with open(path, "wb") as handle:
        handle.write(data[:end] + chunk + data[end:])


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a DEF with cells shaded by unit.")
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        layout = unit_cells.read_def(args.def_file)
        rows, _ = unit_cells.classify(layout)
        sizes = read_sizes(args.lef)
        masters = {master for master, _ in layout.cells.values()}
        missing = sorted(master for master in masters if master not in sizes)
        if missing:
            raise unit_cells.LayoutError(f"no LEF size for {missing[:5]}")
        roles = {name: macro_role(name) for name, (master, _) in layout.cells.items() if unit_cells.MACRO.match(master)}
    except (OSError, unit_cells.LayoutError) as error:
        print(f"floorplan_picture: FAIL {error}")
        return 1

    dbu = float(layout.units)
    die = [(x / dbu, y / dbu) for x, y in layout.die]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    die_x = max(x for x, _ in die)
    die_y = max(y for _, y in die)
    picture = Picture(scale=1000)

    # Layers, lowest first
    outline = picture.layer(0xffffff, 0x000000, width=2, solid=False)
    shade_layer = {}
    legend = []
    for title, colour, members in SHADES:
        layer = picture.layer(colour)
        legend.append((title, layer))
        for row in members:
            shade_layer[row] = layer
    macro_fill = picture.layer(0xf4f4f4, 0x000000, width=2)
    trunk = picture.layer(0x000000)
    root = picture.layer(0xffd400, 0x000000, width=2)
    backing = picture.layer(0xffffff, 0xffffff)
    label = picture.layer(0x000000)

    picture.top.shapes(outline).insert(db.Polygon([db.Point(round(x * 1000), round(y * 1000)) for x, y in die]))

    # Cells and memories
    drawn = 0
    for name, (master, place) in layout.cells.items():
        if place is None:
            continue
        x, y, orient = place[0] / dbu, place[1] / dbu, place[2]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name in rows:
            picture.box(shade_layer[rows[name]], x, y, x + width, y + height)
            drawn += 1
        elif unit_cells.MACRO.match(master):
            picture.box(macro_fill, x, y, x + width, y + height)
            words = roles[name].replace(" delay ", " delay\n").replace("survivor ", "survivor\n")
            picture.fitted_text(label, words, x, y, x + width, y + height, 4.5)

    # Clock ports, the first buffer of each port and the root at the centroid
    for clock in CLOCKS:
        if clock not in layout.pins:
            print(f"floorplan_picture: FAIL no pin {clock}")
            return 1
        pin_x, pin_y = (value / dbu for value in layout.pins[clock])
        points = [(pin_x, pin_y)]
        for pattern in (rf"^clkbuf_0_{clock}$", rf"^{clock}_root\d*$"):
            found = [name for name in layout.cells if re.match(pattern, name)]
            if len(found) != 1:
                print(f"floorplan_picture: FAIL {len(found)} cells match {pattern}")
                return 1
            master, place = layout.cells[found[0]]
            width, height = sizes[master]
            points.append((place[0] / dbu + width / 2, place[1] / dbu + height / 2))
        picture.line(trunk, points, 0.8)
        for x, y in points[1:]:
            picture.marker(root, x, y, 5.0)
        picture.marker(root, pin_x, pin_y + 1.5, 5.0)
        picture.text(label, f"{clock} pin", pin_x + 3.5, pin_y + 3.5, 3.6, anchor="left", backing=backing)
        # A root in the west third has memories just east of it, so its
        # label goes west.
        root_x, root_y = points[-1]
        side = "left" if root_x > die_x / 3 else "right"
        offset = 3.5 if side == "left" else -3.5
        picture.text(label, f"{clock} root", root_x + offset, root_y + 1.0, 3.6, anchor=side, backing=backing)

    # Legend in the notch
    legend_x = die_x / 2 + 12.0
    legend_y = die_y - 12.0
    if args.title:
        picture.text(label, args.title, legend_x, legend_y, 4.2, anchor="left")
        legend_y -= 9.0
    for title, layer in legend:
        picture.box(layer, legend_x, legend_y, legend_x + 5.0, legend_y + 4.0)
        picture.text(label, title, legend_x + 7.0, legend_y + 0.4, 3.6, anchor="left")
        legend_y -= 6.5
    picture.marker(root, legend_x + 2.5, legend_y + 2.0, 5.0)
    picture.text(label, "clock pin, first buffer and root", legend_x + 7.0, legend_y + 0.4, 3.6, anchor="left")

    margin = 3.0
    window = db.DBox(-margin, -margin, die_x + margin, die_y + margin)
    note = f"Drawn by scripts/floorplan_picture.py from {os.path.basename(args.def_file)}. {args.title}"
    picture.save(args.out, args.width, window, note)
    print(f"floorplan_picture: wrote {args.out}, {drawn:,d} cells by unit and {len(roles)} memories")
    return 0


if __name__ == "__main__":
    sys.exit(main())
