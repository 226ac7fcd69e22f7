import math
import os
import re
import struct
import sys
import zlib
from collections import Counter

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
macros = os.environ.get("MACROS", "").split()
view_lefs = os.environ.get("VIEW_LEFS", "").split()
placed_def = os.environ["PLACED_DEF"]
routed_def = os.environ["ROUTED_DEF"]
placed_image = os.environ["PLACED_IMAGE"]
routed_image = os.environ["ROUTED_IMAGE"]
long_side = int(os.environ.get("SIZE", "800"))

tags = ("L", "R", "SL")
tech_lef = f"{platform}/lef/asap7_tech_1x_201209.lef"
cell_lefs = [f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in tags]
macro_lefs = [f"{platform}/lef/{macro}.lef" for macro in macros]

# colours
density_colours = [0xf7fbff, 0xdeebf7, 0xc6dbef, 0x9ecae1, 0x6baed6,
                   0x4292c6, 0x2171b5, 0x08519c, 0x08306b, 0x041c40]
block_colours = {"macro": (0xfdd0a2, 0xa63603), "partition": (0xe8e8e8, 0x404040)}
region_colour = 0xc51b7d
mark_colour = 0xe41a1c
text_colour = 0x202020
frame_colour = 0x303030
metal_colours = {"M1": 0x9e9e9e, "M2": 0x1f77b4, "M3": 0xd62728, "M4": 0x2ca02c,
                 "M5": 0xff7f0e, "M6": 0x9467bd, "M7": 0x17becf, "M8": 0x8c564b, "M9": 0xe377c2}

# Sizes in pixels. The picture is drawn with three samples a pixel, and line
# widths count samples.
samples = 3
margin = 10
legend_height = 26
text_height = 10
density_bins = 72


def lef_masters(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            if size is None or kind is None:
                sys.exit(f"{path}: macro {name} has no SIZE or CLASS")
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1).split())
    return masters


masters = lef_masters(cell_lefs + macro_lefs + view_lefs)
memories = set(lef_masters(macro_lefs))
site_height = float(re.search(r"^SITE \S+.*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)", open(cell_lefs[0]).read(),
                              re.S | re.M).group(1))


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


class Design:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
        self.die = db.Box(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        self.rows = [tuple(int(value) for value in row) for row in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
        self.cells = []
        self.placed = {}
        self.blocks = []
        for entry in section(text, "COMPONENTS").split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                              entry, re.S)
            if not found:
                continue
            name, master, x, y, orient = found.groups()
            if master not in masters:
                sys.exit(f"{path}: no LEF for {master} of {name}")
            width, height, classes = masters[master]
            width, height = round(width * self.units), round(height * self.units)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
            if "BLOCK" in classes:
                self.blocks.append((name.replace("\\", ""), "macro" if master in memories else "partition", box))
            elif "SPACER" not in classes:
                self.cells.append(box)
                self.placed[name] = (master, x, y, orient, box)
        if not self.cells and not self.blocks:
            sys.exit(f"{path} has no placed components")
        self.regions = []
        for entry in section(text, "REGIONS").split(";"):
            found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if found:
                values = [int(value) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", found.group(2))
                          for value in point]
                self.regions.append((found.group(1), [db.Box(*values[index:index + 4])
                                                      for index in range(0, len(values), 4)]))


# A memory is labelled by its instance path without the memory inside the
# wrapper and without the generate and instance prefixes, so that
# g_layer[0].u_flags.u_ram reads "layer0 flags".
def block_label(name, kind):
    if kind == "partition":
        return name
    parts = name.split(".")
    if len(parts) > 1:
        parts = parts[:-1]
    return " ".join(re.sub(r"\[(\d+)\]", r"\1", re.sub(r"^[gu]_", "", part)) for part in parts)


# An indexed PNG of the most frequent colours, each channel cut to five bits
# first. It is a third of the size of the viewer's own PNG and looks the same.
def write_png(pixels, path, comment):
    width, height = pixels.width(), pixels.height()

    def reduced(value):
        return tuple((value >> shift) & 0xf8 | 0x04 for shift in (16, 8, 0))

    colours = [[reduced(pixels.pixel(x, y)) for x in range(width)] for y in range(height)]
    palette = [colour for colour, count in Counter(colour for row in colours for colour in row).most_common(256)]
    index = {}
    for row in colours:
        for colour in row:
            if colour not in index:
                index[colour] = min(range(len(palette)),
                                    key=lambda entry: sum((a - b) ** 2 for a, b in zip(palette[entry], colour)))
    data = b"".join(b"\0" + bytes(index[colour] for colour in row) for row in colours)

    def chunk(tag, body):
        return struct.pack(">I", len(body)) + tag + body + struct.pack(">I", zlib.crc32(tag + body))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        file.write(chunk(b"tEXt", b"Comment\0" + comment.encode()))
        file.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        file.write(chunk(b"IDAT", zlib.compress(data, 9)))
        file.write(chunk(b"IEND", b""))


class Picture:
    def __init__(self, design, layout=None):
        self.design = design
        if layout is None:
            layout = db.Layout()
            layout.dbu = 1 / design.units
            layout.create_cell("picture")
        self.layout = layout
        self.top = layout.top_cell()
        self.styles = []
        die = design.die
        self.scale = max(die.width() / (long_side - 2 * margin),
                         die.height() / (long_side - 2 * margin - legend_height))
        self.width = round(die.width() / self.scale) + 2 * margin
        self.height = round(die.height() / self.scale) + 2 * margin + legend_height
        left = die.left - self.pixels(margin)
        bottom = die.bottom - self.pixels(margin + legend_height)
        self.target = db.Box(left, bottom, left + self.pixels(self.width), bottom + self.pixels(self.height))

    def pixels(self, count):
        return round(count * self.scale)

    def layer(self, name, fill=None, frame=None, width=1):
        index = self.layout.layer(db.LayerInfo(name))
        self.styles.append((index, fill, frame, width))
        return self.top.shapes(index)

    # an estimate for the viewer's font
    def text_width(self, string, height=text_height):
        return self.pixels(0.8 * height * len(string))

    # The viewer's font has strokes one sample wide. Copies shifted by one
    # sample at a time thicken them to a pixel.
    def label(self, shapes, string, center, rotate=False, height=text_height):
        step = self.scale / samples
        for shift in range(samples * samples):
            offset = db.Vector(round(step * (shift % samples)), round(step * (shift // samples)))
            text = db.Text(string, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, center.to_v() + offset))
            text.size = self.pixels(height)
            text.halign = db.Text.HAlignCenter
            text.valign = db.Text.VAlignCenter
            shapes.insert(text)

    # Horizontal where it fits, else along a tall box, else smaller, and at
    # the centre of the box or at its top. Returns the box that the label
    # covers.
    def fitted_label(self, shapes, string, box, at_top=False):
        height = text_height
        length = self.text_width(string)
        rotate = length > 0.9 * box.width() and box.height() > box.width()
        room = 0.9 * (box.height() if rotate else box.width())
        if length > room:
            height = max(6, text_height * room / length)
            length = self.text_width(string, height)
        across = self.pixels(1.6 * height)
        covered = db.Box(-length // 2, -across // 2, length // 2, across // 2)
        if rotate:
            covered = covered.transformed(db.Trans(db.Trans.R90))
        center = box.center()
        if at_top:
            center = db.Point(center.x, box.top - self.pixels(3) - covered.height() // 2)
        self.label(shapes, string, center, rotate, height)
        return covered.moved(center.to_v())

    def legend(self, keys):
        die = self.design.die
        texts = self.layer("legend_text", text_colour, text_colour)
        swatch = self.pixels(10)
        bottom = die.bottom - self.pixels(margin + 4) - swatch
        left = die.left
        for name, colours in keys:
            for colour in colours:
                self.layer(f"legend_{colour:06x}", colour, colour, 0).insert(
                    db.Box(left, bottom, left + swatch, bottom + swatch))
                left += swatch
            self.label(texts, name, db.Point(left + self.pixels(4) + self.text_width(name) // 2,
                                             bottom + swatch // 2))
            left += self.pixels(14) + self.text_width(name)

        # scale bar
        target = die.width() * self.layout.dbu / 6
        step = 10 ** math.floor(math.log10(target))
        length = max(factor * step for factor in (1, 2, 5) if factor * step <= target)
        bar = db.Box(die.right - round(length / self.layout.dbu), bottom, die.right, bottom + self.pixels(2))
        self.layer("scale_bar", frame_colour, frame_colour, 0).insert(bar)
        self.label(texts, f"{length:g} um", db.Point(bar.center().x, bottom + swatch))

    def save(self, path):
        self.layer("die", None, frame_colour, samples).insert(self.design.die)
        view = lay.LayoutView()
        for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                            ("text-visible", "true"), ("text-font", "2"), ("text-color", "auto"),
                            ("text-lazy-rendering", "false"), ("apply-text-trans", "true")):
            view.set_config(name, value)
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, fill, frame, width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source_cellview = 0
            node.source_layer_index = index
            node.dither_pattern = 1 if fill is None else 0
            if fill is not None:
                node.fill_color = fill
            node.frame_color = frame if frame is not None else fill
            node.width = width
            view.insert_layer(view.end_layers(), node)

        # At a resolution of one, a line one wide is one sample wide, so a
        # wire far thinner than a pixel only tints it and the layers under it
        # stay in sight.
        pixels = view.get_pixels_with_options(self.width, self.height, 0, samples, 1,
                                              self.target.to_dtype(self.layout.dbu))
        source = os.path.join(*self.design.path.split("/")[-2:])
        write_png(pixels, path, f"made by make pictures (flow/scripts/picture.py) from {source}")
        print(f"wrote {path} from {self.design.path}: {self.width} x {self.height} pixels, "
              f"{self.scale * self.layout.dbu:.3f} um a pixel")


def spread(grid, origin, size, box):
    lines, columns = len(grid), len(grid[0])
    first_column = max(0, int((box.left - origin.x) // size))
    last_column = min(columns - 1, int((box.right - origin.x - 1) // size))
    first_line = max(0, int((box.bottom - origin.y) // size))
    last_line = min(lines - 1, int((box.top - origin.y - 1) // size))
    for line in range(first_line, last_line + 1):
        low = origin.y + line * size
        height = min(box.top, low + size) - max(box.bottom, low)
        for column in range(first_column, last_column + 1):
            left = origin.x + column * size
            grid[line][column] += height * (min(box.right, left + size) - max(box.left, left))


# Cell area over the free row area, the rows less the blocks, of each bin
# and its eight neighbours. Bins with less than a quarter of their area in
# free rows stay blank.
def draw_density(picture):
    design = picture.design
    die = design.die
    size = max(max(die.width(), die.height()) / density_bins, 4 * site_height * design.units)
    columns = math.ceil(die.width() / size)
    lines = math.ceil(die.height() / size)
    cells = [[0.0] * columns for _ in range(lines)]
    free = [[0.0] * columns for _ in range(lines)]
    origin = die.p1
    row_height = round(site_height * design.units)
    rows = db.Region([db.Box(x, y, x + count_x * step_x, y + count_y * row_height)
                      for x, y, count_x, count_y, step_x, step_y in design.rows])
    rows -= db.Region([box for name, kind, box in design.blocks])
    for piece in rows.decompose_trapezoids_to_region().each():
        spread(free, origin, size, piece.bbox())
    for box in design.cells:
        spread(cells, origin, size, box)

    def around(grid, line, column):
        return sum(grid[near][side] for near in range(max(0, line - 1), min(lines, line + 2))
                   for side in range(max(0, column - 1), min(columns, column + 2)))

    levels = [db.Region() for _ in density_colours]
    for line in range(lines):
        for column in range(columns):
            left = die.left + column * size
            low = die.bottom + line * size
            bin_box = db.Box(round(left), round(low), round(left + size), round(low + size)) & die
            if free[line][column] < 0.25 * bin_box.area():
                continue
            fraction = around(cells, line, column) / around(free, line, column)
            levels[min(len(levels) - 1, int(len(levels) * fraction))].insert(bin_box)
    for level, colour in enumerate(density_colours):
        picture.layer(f"density_{level}", colour, colour, 0).insert(levels[level].merged())


def fill_blocks(picture):
    for kind, (fill, frame) in block_colours.items():
        shapes = picture.layer(f"{kind}s", fill, fill, 0)
        for name, block_kind, box in picture.design.blocks:
            if block_kind == kind:
                shapes.insert(box)


def frame_blocks(picture):
    for kind, (fill, frame) in block_colours.items():
        shapes = picture.layer(f"{kind}_frames", None, frame, 2 * samples)
        for name, block_kind, box in picture.design.blocks:
            if block_kind == kind:
                shapes.insert(box)


# names on white plates
def name_blocks(picture):
    plates = db.Region()
    names = db.Shapes()
    for name, kind, box in picture.design.blocks:
        plates.insert(picture.fitted_label(names, block_label(name, kind), box))
    picture.layer("block_plates", 0xffffff, 0xffffff, 0).insert(plates.sized(picture.pixels(2)))
    picture.layer("block_names", text_colour, text_colour).insert(names)


# placement: cell density, blocks and fences
design = Design(placed_def)
picture = Picture(design)
fill_blocks(picture)
draw_density(picture)
frame_blocks(picture)
regions = picture.layer("regions", None, region_colour, 2 * samples)
plates = db.Region()
names = db.Shapes()
for name, boxes in design.regions:
    for box in boxes:
        regions.insert(box)
    plates.insert(picture.fitted_label(names, name, max(boxes, key=lambda box: box.area()), at_top=True))
picture.layer("region_plates", 0xffffff, 0xffffff, 0).insert(plates.sized(picture.pixels(2)))
picture.layer("region_names", region_colour, region_colour).insert(names)
name_blocks(picture)
legend = [("cell density 0 to 100%", density_colours)]

# An ECO's new, resized and moved cells against the layout it started from
mark_start = os.environ.get("MARK_START_DEF")
if mark_start:
    start = Design(mark_start)
    marked = [entry[4] for name, entry in design.placed.items() if start.placed.get(name, (None,))[:4] != entry[:4]]
    marks = picture.layer("eco_cells", mark_colour, mark_colour, 0)
    least = picture.pixels(2)
    for box in marked:
        center = box.center()
        marks.insert(db.Box(center.x - max(box.width() // 2, least), center.y - max(box.height() // 2, least),
                            center.x + max(box.width() // 2, least), center.y + max(box.height() // 2, least)))
    legend.append((f"{len(marked)} cells added or changed by the ECO", [mark_colour]))
    print(f"marked {len(marked)} cells")

# cells whose names begin with a prefix, such as the spare islands
mark_prefix = os.environ.get("MARK_PREFIX")
if mark_prefix:
    marked = [entry[4] for name, entry in design.placed.items() if name.startswith(mark_prefix)]
    if not marked:
        sys.exit(f"{placed_def} has no cell named {mark_prefix}*")
    marks = picture.layer("prefix_cells", mark_colour, mark_colour, 0)
    least = picture.pixels(3)
    for box in marked:
        center = box.center()
        marks.insert(db.Box(center.x - max(box.width() // 2, least), center.y - max(box.height() // 2, least),
                            center.x + max(box.width() // 2, least), center.y + max(box.height() // 2, least)))
    legend.append((os.environ.get("MARK_LABEL", f"{len(marked)} cells {mark_prefix}*"), [mark_colour]))
    print(f"marked {len(marked)} cells")
# cells named in a file, such as the spares that a metal-only change uses
mark_cells_file = os.environ.get("MARK_CELLS_FILE")
if mark_cells_file:
    wanted = set(open(mark_cells_file).read().split())
    marked = [entry[4] for name, entry in design.placed.items() if name in wanted]
    if len(marked) != len(wanted):
        sys.exit(f"{placed_def} has {len(marked)} of the {len(wanted)} cells named in {mark_cells_file}")
    marks = picture.layer("named_cells", mark_colour, mark_colour, 0)
    least = picture.pixels(3)
    for box in marked:
        center = box.center()
        marks.insert(db.Box(center.x - max(box.width() // 2, least), center.y - max(box.height() // 2, least),
                            center.x + max(box.width() // 2, least), center.y + max(box.height() // 2, least)))
    legend.append((os.environ.get("MARK_CELLS_LABEL", f"{len(marked)} cells named"), [mark_colour]))
    print(f"marked {len(marked)} named cells")
picture.legend(legend)
picture.save(placed_image)

# routing: signal wires by layer over the blocks, without the power grid
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [tech_lef] + cell_lefs + macro_lefs + view_lefs
config.read_lef_with_def = False
config.create_other_layers = True
for setting in ("produce_cell_outlines", "produce_regions", "produce_special_routing", "produce_via_geometry",
                "produce_pins", "produce_lef_pins", "produce_obstructions", "produce_blockages",
                "produce_placement_blockages", "produce_labels", "produce_lef_labels", "produce_fills"):
    setattr(config, setting, False)
config.produce_routing = True
# With ROUTED_NETS_FILE, only the wires of the nets named there are drawn,
# such as the nets of a metal-only change.
routed_nets_file = os.environ.get("ROUTED_NETS_FILE")
if routed_nets_file:
    config.net_property_name = "net"
layout = db.Layout()
layout.read(routed_def, options)
wired = layout.top_cell()
layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() != wired.cell_index()])
if routed_nets_file:
    wanted_nets = set(open(routed_nets_file).read().split())
    seen_nets = set()
    for index in layout.layer_indexes():
        shapes = wired.shapes(index)
        dropped = []
        for shape in shapes.each():
            net = shape.property("net")
            if net in wanted_nets:
                seen_nets.add(net)
            else:
                dropped.append(shape)
        for shape in dropped:
            shapes.erase(shape)
    if not seen_nets:
        sys.exit(f"{routed_def} has no wire of the nets in {routed_nets_file}")
    # a net that a change leaves with its driver alone has no wire
    print(f"drew the wires of {len(seen_nets)} of {len(wanted_nets)} nets; without wires: "
          + (" ".join(sorted(wanted_nets - seen_nets)) or "none"))

picture = Picture(Design(routed_def), layout)
fill_blocks(picture)
wiring = {layout.get_info(index).name: index for index in layout.layer_indexes()}
metals = sorted((name for name in wiring if name in metal_colours), key=lambda name: int(name[1:]))
if not metals:
    sys.exit(f"{routed_def} has no signal wires")

# Wires are drawn 0.05 um wide, about twice their real width, so that they
# still show on the smallest level, and at least one sample wide.
width = max(1, round(samples * 0.05 / (picture.scale * layout.dbu)))
for metal in metals:
    picture.styles.append((wiring[metal], metal_colours[metal], metal_colours[metal], width))
frame_blocks(picture)
name_blocks(picture)
picture.legend([(metal, [metal_colours[metal]]) for metal in metals])
picture.save(routed_image)
