"""Compare two GDS files of one top cell layer by layer, by the merged shapes and the texts of each layer.

Run by KLayout's Python: compare_gds.py A B [--held LAYER...] [--all] [--report FILE] [--top CELL]
"""
import argparse
import os
import re
import sys
import time
from collections import Counter
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

PLATFORM_KLAYOUT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout"
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}


class CompareError(Exception):
    pass


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def layer_names(tech_file, properties_file):
    names = {}

    # GDS map of the flow
    for element in ElementTree.parse(tech_file).iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
            names.setdefault((int(layer), int(datatype)), name)

    # Viewer names, such as "17 / 0 LISD drawing", for the layers the map leaves out
    for element in ElementTree.parse(properties_file).iter("properties"):
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (element.findtext("source") or "").strip())
        words = (element.findtext("name") or "").split()[3:]
        if not match or not words:
            continue
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            name = "".join(words[:-1]).upper() + PURPOSES[words[-1].lower()]
        else:
            name = "".join(words).upper()
        names.setdefault((int(match.group(1)), int(match.group(2))), name)
    return names


def read_layout(path):
    if not Path(path).is_file():
        raise CompareError(f"no such file: {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CompareError(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells ({' '.join(c.name for c in tops[:10])}), give --top")
    return tops[0]


def occurrences(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * instance.size()
    return counts


def shape_counts(layout, counts, layer):
    shapes = texts = 0
    if layer is None:
        return shapes, texts
    for index, count in counts.items():
        cell_shapes = layout.cell(index).shapes(layer)
        if cell_shapes.is_empty():
            continue
        cell_texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
        shapes += count * (cell_shapes.size() - cell_texts)
        texts += count * cell_texts
    return shapes, texts


def each_text(top, layer):
    iterator = top.begin_shapes_rec(layer)
    iterator.shape_flags = db.Shapes.STexts
    for item in iterator.each():
        text = item.shape().text.transformed(item.trans())
        yield text.string, text.x, text.y


def text_differences(top_a, layer_a, top_b, layer_b):
    remaining = Counter(each_text(top_a, layer_a)) if layer_a is not None else Counter()
    if layer_b is not None:
        remaining.subtract(each_text(top_b, layer_b))
    return sum(abs(count) for count in remaining.values())


def xor_areas(layout_a, top_a, top_b, layers, tile, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout_a.dbu
    processor.tile_size(tile, tile)
    processor.tile_border(0, 0)
    empty = db.Region()
    processor.var("empty", empty)
    sums = {}
    for number, (key, layer_a, layer_b) in enumerate(layers):
        inputs = []
        for side, top, layer in (("a", top_a, layer_a), ("b", top_b, layer_b)):
            if layer is None:
                inputs.append("empty")
            else:
                processor.input(f"{side}{number}", top.begin_shapes_rec(layer))
                inputs.append(f"{side}{number}")
        sums[key] = {kind: AreaSum() for kind in ("a", "b", "xor")}
        for kind, receiver in sums[key].items():
            processor.output(f"{kind}_area{number}", receiver)

        # Area inside the tile only, since a shape that crosses a tile edge is given to every tile it touches. A
        # layout smaller than one tile is not tiled, and _tile is then nil.
        a, b = inputs
        for kind, region in (("a", a), ("b", b), ("xor", f"({a} ^ {b})")):
            processor.queue(f"_output({kind}_area{number}, _tile ? {region}.area(_tile.bbox) : {region}.area)")
    processor.execute("compare_gds")
    square = layout_a.dbu ** 2
    return {key: {kind: receiver.total * square for kind, receiver in entry.items()} for key, entry in sums.items()}


def held_layers(held, names):
    numbers = {}
    for entry in held:
        match = re.fullmatch(r"(\d+)/(\d+)", entry)
        if match:
            numbers[entry] = (int(match.group(1)), int(match.group(2)))
            continue
        found = [key for key, name in names.items() if name.upper() == entry.upper()]
        if not found:
            raise CompareError(f"--held {entry}: no layer of that name in the layer map")
        numbers[entry] = found[0]
    return numbers


def compare(args):
    names = {}
    if args.tech or args.properties or (PLATFORM_KLAYOUT / "asap7.lyt").is_file():
        tech = args.tech or PLATFORM_KLAYOUT / "asap7.lyt"
        properties = args.properties or PLATFORM_KLAYOUT / "asap7.lyp"
        names = layer_names(tech, properties)
    else:
        print(f"compare_gds: no layer map in {PLATFORM_KLAYOUT}, layers are given by number", file=sys.stderr)
    held = held_layers(args.held, names)

    start = time.time()
    layout_a = read_layout(args.a)
    layout_b = read_layout(args.b)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise CompareError(f"database units differ: {layout_a.dbu} in A, {layout_b.dbu} in B")
    top_a = top_cell(layout_a, args.a, args.top)
    top_b = top_cell(layout_b, args.b, args.top)
    if top_a.name != top_b.name:
        raise CompareError(f"top cells differ: {top_a.name} in A, {top_b.name} in B")
    read_time = time.time() - start

    # Layers of either file
    keys = sorted({(info.layer, info.datatype) for layout in (layout_a, layout_b)
                   for info in map(layout.get_info, layout.layer_indexes())})
    layers = [(key, layout_a.find_layer(*key), layout_b.find_layer(*key)) for key in keys]

    counts_a = occurrences(layout_a, top_a)
    counts_b = occurrences(layout_b, top_b)
    areas = xor_areas(layout_a, top_a, top_b, layers, args.tile, args.threads)

    rows = []
    for key, layer_a, layer_b in layers:
        shapes_a, texts_a = shape_counts(layout_a, counts_a, layer_a)
        shapes_b, texts_b = shape_counts(layout_b, counts_b, layer_b)
        moved_texts = text_differences(top_a, layer_a, top_b, layer_b) if texts_a or texts_b else 0
        area = areas[key]
        same = area["xor"] == 0 and moved_texts == 0
        rows.append(dict(key=key, name=names.get(key, "-"), shapes_a=shapes_a, shapes_b=shapes_b, texts_a=texts_a,
                         texts_b=texts_b, moved_texts=moved_texts, **area, same=same))

    # TABLE
    header = (f"{'layer':<12} {'number':>7} {'shapes A':>10} {'shapes B':>10} {'area A um2':>13} {'area B um2':>13} "
              f"{'XOR um2':>11} {'texts A':>8} {'texts B':>8} {'texts off':>9}  result")
    lines = [f"A {args.a}", f"B {args.b}", f"top cell {top_a.name}, {len(rows)} layers", "", header]
    for row in rows:
        lines.append(f"{row['name']:<12} {'%d/%d' % row['key']:>7} {row['shapes_a']:>10} {row['shapes_b']:>10} "
                     f"{row['a']:>13.4f} {row['b']:>13.4f} {row['xor']:>11.6f} {row['texts_a']:>8} {row['texts_b']:>8} "
                     f"{row['moved_texts']:>9}  {'same' if row['same'] else 'differs'}")

    def label(key):
        return f"{names[key]} ({key[0]}/{key[1]})" if key in names else f"{key[0]}/{key[1]}"

    differing = [row for row in rows if not row["same"]]
    by_key = {row["key"]: row for row in rows}
    failures = []
    for key in held.values():
        row = by_key.get(key)
        if row is None or not (row["shapes_a"] or row["shapes_b"] or row["texts_a"] or row["texts_b"]):
            failures.append(f"held layer {label(key)} is in neither file")
        elif not row["same"]:
            failures.append(f"held layer {label(key)} differs")
    if args.all and differing:
        failures.append(f"{len(differing)} of {len(rows)} layers differ and every layer is held")

    lines.append("")
    differing_names = " ".join(names.get(row["key"], "%d/%d" % row["key"]) for row in differing)
    lines.append(f"{len(rows) - len(differing)} layers same, {len(differing)} differ"
                 + (f" ({differing_names})" if differing else "") + f", {time.time() - start:.0f} s"
                 f" ({read_time:.0f} s reading), {args.threads} threads")
    lines.extend(f"FAIL {failure}" for failure in failures)
    if not failures:
        checked = (["every layer"] if args.all else []) + ([f"held {' '.join(args.held)}"] if args.held else [])
        lines.append(f"PASS {', '.join(checked)}" if checked else "no layer is held, so nothing fails on a difference")
    return lines, not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("a")
    parser.add_argument("b")
    parser.add_argument("--held", nargs="+", default=[], help="layers that must not differ, by name or number (50/0)")
    parser.add_argument("--all", action="store_true", help="fail if any layer differs")
    parser.add_argument("--report", help="file for the table")
    parser.add_argument("--top", help="top cell, when a file has more than one")
    parser.add_argument("--tech", help="KLayout technology file with the GDS layer map")
    parser.add_argument("--properties", help="KLayout layer properties file")
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=4)
    try:
        args = parser.parse_args()
    except SystemExit as stop:
        return 0 if stop.code == 0 else 1

    # A report left from an earlier run must not stand for this one.
    if args.report:
        Path(args.report).unlink(missing_ok=True)

    try:
        lines, passed = compare(args)
    except CompareError as error:
        print(f"compare_gds: FAIL {error}", file=sys.stderr)
        return 1
    except Exception as error:
        print(f"compare_gds: FAIL {type(error).__name__}: {error}", file=sys.stderr)
        return 1

    print("\n".join(lines))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
