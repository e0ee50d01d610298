import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
SUPPLY_PINS = {"VDD", "VSS"}

# LAYER STYLES
# fill, frame, dither pattern (0 solid, 1 hollow, 5 hatched)
STYLES = {
    "partition": (0xF3F1EC, 0xF3F1EC, 0),
    "corridor": (0xE6EDF5, 0xE6EDF5, 0),
    "east": (0xE9F1E0, 0xE9F1E0, 0),
    "top_cells": (0x2F6598, 0x2F6598, 0),
    "cells": (0x9DB3CA, 0x9DB3CA, 0),
    "spares": (0xD62728, 0xD62728, 0),
    "macro": (0xF2B35B, 0x8A5200, 0),
    "keepout": (0xC0504D, 0xC0504D, 5),
    "outline": (0x303030, 0x303030, 0),
    "ports": (0x1B8A4B, 0x1B8A4B, 0),
    "flow": (0x8E44AD, 0x8E44AD, 0),
    "text_back": (0xFFFFFF, 0xFFFFFF, 0),
    "text": (0x101010, 0x101010, 0),
    "port_text": (0x0F5E32, 0x0F5E32, 0),
    "flow_text": (0x5E2478, 0x5E2478, 0),
}
TEXT = "text"
PORT_TEXT = "port_text"
FLOW_TEXT = "flow_text"


def flow_settings(level):
    # common.tcl derives the LEF files and folders for the flow, and the picture takes them from there.
    script = f"""source {FLOW_DIR}/common.tcl
puts $blocks_dir
puts $lef_files
puts $hard_blocks
puts [dict keys $macro_slots]
puts [concat $fill_cells $tap_cell]
"""
    env = dict(os.environ, LEVEL=level)
    env.pop("THREADS", None)
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, env=env)
    if result.returncode != 0:
        sys.exit(f"flow settings of {level}: {result.stderr.strip()}")
    lines = result.stdout.splitlines()
    return {
        "blocks_dir": lines[0],
        "lef_files": lines[1].split(),
        "hard_blocks": lines[2].split(),
        "macros": lines[3].split(),
        "physical": lines[4].split(),
    }


def wildcard(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


class Level:
    """What a picture takes from one routed DEF, in the level's own coordinates (um)."""

    def __init__(self, level):
        settings = flow_settings(level)
        self.name = level
        path = os.path.join(settings["blocks_dir"], level, "route", "final.def")
        if not os.path.exists(path):
            sys.exit(f"no routed DEF at {path}")

        # Wires and the grid are left out, so only instances, pins and blockages are read.
        config = db.LEFDEFReaderConfiguration()
        config.lef_files = settings["lef_files"]
        config.read_lef_with_def = False
        config.create_other_layers = True
        config.macro_resolution_mode = 1
        config.produce_cell_outlines = True
        config.produce_routing = False
        config.produce_special_routing = False
        config.produce_via_geometry = False
        config.produce_fills = False
        config.produce_placement_blockages = True
        options = db.LoadLayoutOptions()
        options.lefdef_config = config
        layout = db.Layout()
        layout.read(path, options)
        top = layout.top_cell()
        dbu = layout.dbu
        layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}

        self.die = db.Region(top.shapes(layers["OUTLINE"])).bbox().to_dtype(dbu)
        self.blockages = []
        if "PLACEMENT_BLK" in layers:
            self.blockages = [polygon.bbox().to_dtype(dbu)
                              for polygon in db.Region(top.shapes(layers["PLACEMENT_BLK"])).each()]

        # Instances by master: partitions, SRAMs, and the logic less filler, decap and tap cells.
        physical = [wildcard(pattern) for pattern in settings["physical"]]
        self.partitions = []
        self.macros = []
        self.cells = []
        self.spares = []
        for instance in top.each_inst():
            master = instance.cell.name
            name = instance.property(config.instance_property_name)
            if master in settings["hard_blocks"]:
                self.partitions.append((name, master, instance.dcplx_trans, instance.dbbox()))
            elif master in settings["macros"]:
                self.macros.append((name, master, instance.dbbox()))
            elif not any(pattern.match(master) for pattern in physical):
                outline = instance.cell.dbbox_per_layer(layers["OUTLINE"])
                box = instance.dcplx_trans * outline if not outline.empty() else instance.dbbox()
                (self.spares if (name or "").startswith("spare_") else self.cells).append(box)

        # Ports, from the pin labels
        self.pins = []
        for layer_name, index in layers.items():
            if layer_name.endswith(".LABEL"):
                for shape in top.shapes(index).each():
                    if shape.is_text() and shape.text_string not in SUPPLY_PINS:
                        self.pins.append((shape.text_string, shape.text_dpos))
        if not self.pins:
            sys.exit(f"no ports found in {path}")


class Picture:
    def __init__(self, die, text_size):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = {name: self.layout.layer(number, 0) for number, name in enumerate(STYLES)}
        self.die = die
        self.text_size = text_size
        self.text_generator = db.TextGenerator.default_generator()
        self.extent = db.DBox(die)

    def box(self, layer, box):
        self.top.shapes(self.layers[layer]).insert(box)
        self.extent += box

    def boxes(self, layer, boxes):
        shapes = self.top.shapes(self.layers[layer])
        for box in boxes:
            shapes.insert(box)

    def marks(self, layer, boxes, margin):
        """Small cells, each drawn larger by the margin so that it shows at the picture's scale."""
        self.boxes(layer, [box.enlarged(margin, margin) for box in boxes])

    def frame(self, box, width):
        outer = db.Region(box.enlarged(width / 2, width / 2).to_itype(self.layout.dbu))
        inner = db.Region(box.enlarged(-width / 2, -width / 2).to_itype(self.layout.dbu))
        self.top.shapes(self.layers["outline"]).insert(outer - inner)

    def text_region(self, text, size):
        dbu = self.layout.dbu
        region = db.Region()
        for number, line in enumerate(text.split("\n")):
            part = self.text_generator.text(line, dbu, size / self.text_generator.dheight())
            width = part.bbox().width()
            region += part.moved(-width // 2, -int(round(number * 1.4 * size / dbu)))
        return region

    def label(self, text, at, size=None, color=TEXT, anchor="center", rotate=False, fit=None):
        # The kit-free polygon font has capitals only. A label with a box to fit into is turned and shrunk to fit.
        size = size or self.text_size
        dbu = self.layout.dbu
        region = self.text_region(text, size)
        if fit is not None:
            box = region.bbox().to_dtype(dbu)
            across = min(1, 0.9 * fit.width() / box.width(), 0.9 * fit.height() / box.height())
            along = min(1, 0.9 * fit.width() / box.height(), 0.9 * fit.height() / box.width())
            rotate = along > across
            size *= max(across, along)
            region = self.text_region(text, size)
        if rotate:
            region.transform(db.Trans.R90)
        box = region.bbox().to_dtype(dbu)
        x = {"center": at.x - box.center().x, "left": at.x - box.left, "right": at.x - box.right}[anchor]
        region.move(db.Vector(int(round(x / dbu)), int(round((at.y - box.center().y) / dbu))))
        placed = region.bbox().to_dtype(dbu)
        if color != PORT_TEXT:
            self.top.shapes(self.layers["text_back"]).insert(placed.enlarged(0.3 * size, 0.25 * size))
        self.top.shapes(self.layers[color]).insert(region)
        self.extent += placed.enlarged(0.3 * size, 0.3 * size)

    def arrow(self, points, width, both=False):
        head = 3.0 * width
        points = [db.DPoint(x, y) for x, y in points]
        shaft = list(points)
        shapes = self.top.shapes(self.layers["flow"])
        ends = [(-1, points[-2], points[-1])]
        if both:
            ends.append((0, points[1], points[0]))
        for index, start, end in ends:
            direction = end - start
            unit = direction * (1.0 / direction.length())
            normal = db.DVector(-unit.y, unit.x)
            base = end - unit * head
            shapes.insert(db.DPolygon([end, base + normal * (0.6 * head), base - normal * (0.6 * head)]))
            shaft[index] = base + unit * (0.1 * head)
        shapes.insert(db.DPath(shaft, width).polygon())

    def save(self, path, width):
        extent = self.extent.enlarged(0.01 * self.extent.width(), 0.01 * self.extent.width())
        height = int(round(extent.height() * width / extent.width()))

        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, (name, (fill, frame, dither)) in enumerate(STYLES.items()):
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            node.width = 1
            view.insert_layer(view.end_layers(), node)
        view.save_image_with_options(path, width, height, 1, 2, 0, extent, False)


def pin_groups(pins, die):
    """Pins by die edge and name prefix, as (edge, low, high, count, [(prefix, count)]); groups on one edge whose spans
    overlap or nearly meet are joined."""
    groups = {}
    for name, point in pins:
        distances = {"west": point.x - die.left, "east": die.right - point.x,
                     "south": point.y - die.bottom, "north": die.top - point.y}
        edge = min(distances, key=distances.get)
        prefix = re.match(r"[A-Za-z0-9]+_?", name).group(0)
        position = point.y if edge in ("west", "east") else point.x
        low, high, count = groups.get((edge, prefix), (position, position, 0))
        groups[(edge, prefix)] = (min(low, position), max(high, position), count + 1)
    joined = []
    for edge in ("west", "east", "south", "north"):
        spans = sorted((low, high, -count, prefix) for (side, prefix), (low, high, count) in groups.items()
                       if side == edge)
        for low, high, count, prefix in spans:
            if joined and joined[-1][0] == edge and low <= joined[-1][2] + 0.03 * max(die.width(), die.height()):
                last = joined[-1]
                joined[-1] = (edge, last[1], max(last[2], high), last[3] - count, last[4] + [(prefix, -count)])
            else:
                joined.append((edge, low, high, -count, [(prefix, -count)]))
    return joined


def draw_ports(picture, pins, die, thickness, gap):
    for edge, low, high, count, prefixes in pin_groups(pins, die):
        high = max(high, low + thickness)
        names = [prefix for prefix, number in sorted(prefixes, key=lambda item: -item[1])]
        text = ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "") + f" ({count})"
        if edge == "west":
            bar = db.DBox(die.left - gap - thickness, low, die.left - gap, high)
            at, anchor = db.DPoint(bar.left - gap, bar.center().y), "right"
        elif edge == "east":
            bar = db.DBox(die.right + gap, low, die.right + gap + thickness, high)
            at, anchor = db.DPoint(bar.right + gap, bar.center().y), "left"
        elif edge == "south":
            bar = db.DBox(low, die.bottom - gap - thickness, high, die.bottom - gap)
            at, anchor = db.DPoint(bar.center().x, bar.bottom - 4 * gap), "center"
        else:
            bar = db.DBox(low, die.top + gap, high, die.top + gap + thickness)
            at, anchor = db.DPoint(bar.center().x, bar.top + 4 * gap), "center"
        picture.box("ports", bar)
        picture.label(text, at, color=PORT_TEXT, anchor=anchor)


def draw_macros(picture, macros, transform, named):
    for name, master, box in macros:
        picture.boxes("macro", [transform * box])
    if named:
        for name, master, box in macros:
            box = transform * box
            text = re.sub(r"\.u_macro$", "", name).replace(".", "\n")
            picture.label(text, box.center(), fit=box)
        return

    # Groups, by the instance name up to its first index: u_memory.g_set[3].u_set.u_macro is in u_memory.g_set.
    groups = {}
    for name, master, box in macros:
        group = re.sub(r"\.u_macro$", "", name).split("[")[0]
        groups.setdefault(group, [db.DBox(), 0])
        groups[group][0] += transform * box
        groups[group][1] += 1
    for group, (box, count) in groups.items():
        text = group.split(".")[-1] + (f" x{count}" if count > 1 else "")
        picture.label(text, box.center(), size=0.85 * picture.text_size, fit=box)


# TOP
def draw_top(level, output, width):
    die = level.die
    picture = Picture(die, die.width() / 80)
    partitions = {name: (master, transform, box) for name, master, transform, box in level.partitions}
    boxes = [box for master, transform, box in partitions.values()]

    # Regions around the partitions
    corridor = db.DBox(die.left, die.bottom, die.right, min(box.bottom for box in boxes))
    keepout_bottom = min([box.bottom for box in level.blockages], default=die.top)
    east = db.DBox(max(box.right for box in boxes), corridor.top, die.right, keepout_bottom)
    picture.box("corridor", corridor)
    picture.box("east", east)
    picture.boxes("top_cells", level.cells)
    mark = die.width() / 600
    picture.marks("spares", level.spares, mark)

    # Partitions, each with the placement and macros of its own routed DEF
    contents = {master: Level(master) for master in sorted({master for master, transform, box in partitions.values()})}
    for name, (master, transform, box) in sorted(partitions.items()):
        picture.box("partition", box)
        picture.boxes("cells", [transform * cell for cell in contents[master].cells])
        picture.marks("spares", [transform * cell for cell in contents[master].spares], mark)
        draw_macros(picture, contents[master].macros, transform, named=False)
        picture.frame(box, die.width() / 500)
        picture.label(name, db.DPoint(box.center().x, box.top - 0.07 * box.height()), size=1.4 * picture.text_size)
    for box in level.blockages:
        picture.box("keepout", box)
        picture.frame(box, die.width() / 800)
        picture.label("keep-out", box.center())
    picture.frame(die, die.width() / 400)
    picture.label("corridor", db.DPoint(die.left + 0.05 * die.width(), corridor.center().y), anchor="left")
    picture.label("east region", db.DPoint(east.center().x, east.top - 0.08 * east.height()))

    # Data flow, between the port groups and the partitions
    groups = {prefix: (low, high) for edge, low, high, count, prefixes in pin_groups(level.pins, die)
              for prefix, number in prefixes}
    for prefix in ("rx_", "hw_", "cpl_", "msg_"):
        if prefix not in groups:
            sys.exit(f"no {prefix} ports in the top's DEF")
    places = [box for master, transform, box in partitions.values() if master == "rxr_place"]
    slices = sorted((box for master, transform, box in partitions.values() if master == "rxr_slice"),
                    key=lambda box: (box.left, box.bottom))
    if len(places) != 1 or len(slices) != 4:
        sys.exit("the top's DEF does not hold one placement partition and four slices")
    place = places[0]
    west_column = [box for box in slices if box.left == slices[0].left]
    east_column = [box for box in slices if box.left != slices[0].left]
    channel = (max(box.right for box in west_column) + min(box.left for box in east_column)) / 2
    upper = max(box.bottom for box in slices)
    flow_width = die.width() / 250
    lanes = [corridor.bottom + fraction * corridor.height() for fraction in (0.3, 0.7)]

    receive = sum(groups["rx_"]) / 2
    picture.arrow([(die.left, receive), (place.left + 0.3 * place.width(), receive)], flow_width)
    picture.label("receive stream", db.DPoint(place.center().x, receive), color=FLOW_TEXT)
    writes = place.left + 0.3 * place.width()
    picture.arrow([(writes, place.bottom + 0.15 * place.height()), (writes, lanes[0]), (die.right, lanes[0])],
                  flow_width)
    picture.label("host writes", db.DPoint(channel + 0.75 * (east.left - channel), lanes[0]), color=FLOW_TEXT)
    headers = place.left + 0.7 * place.width()
    picture.arrow([(headers, place.bottom + 0.15 * place.height()), (headers, lanes[1]), (channel, lanes[1]),
                   (channel, upper + 0.2 * slices[-1].height())], flow_width, both=True)
    picture.label("headers, verdicts", db.DPoint((headers + channel) / 2, lanes[1]), color=FLOW_TEXT)
    posts = sum(groups["msg_"]) / 2
    picture.arrow([(posts, die.bottom), (posts, lanes[1] - flow_width)], flow_width)
    completions = sum(groups["cpl_"]) / 2
    picture.arrow([(east.center().x, completions), (die.right, completions)], flow_width)
    picture.label("completions", db.DPoint(east.center().x, completions), color=FLOW_TEXT)

    draw_ports(picture, level.pins, die, die.width() / 200, die.width() / 300)
    picture.save(output, width)


# PARTITION
def draw_partition(level, output, width):
    die = level.die
    picture = Picture(die, max(die.width(), die.height()) / 75)
    picture.box("partition", die)
    picture.boxes("top_cells", level.cells)
    picture.marks("spares", level.spares, max(die.width(), die.height()) / 400)
    draw_macros(picture, level.macros, db.DCplxTrans(), named=True)
    picture.frame(die, max(die.width(), die.height()) / 500)
    draw_ports(picture, level.pins, die, die.width() / 80, die.width() / 150)
    picture.save(output, width)


level = Level(os.environ["LEVEL"])
output = os.environ["PICTURE"]
width = int(os.environ.get("PICTURE_WIDTH", "1200"))
if level.partitions:
    draw_top(level, output, width)
else:
    draw_partition(level, output, width)
