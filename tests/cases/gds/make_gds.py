"""Writes the small GDS files that tests/check_compare_gds.sh compares. Run by KLayout's Python: make_gds.py FOLDER"""
import sys
from pathlib import Path

import klayout.db as db

# layer/datatype of the ASAP7 GDS map
M1, M1_PIN, M2, V1, M5, V5 = (19, 0), (19, 251), (20, 0), (21, 0), (50, 0), (55, 0)


def build(top_name="cmp_top", moved_wire=False, moved_label=False):
    layout = db.Layout()
    layout.dbu = 0.00025
    layer = {key: layout.layer(*key) for key in (M1, M1_PIN, M2, V1, M5, V5)}

    # LEAF CELL
    leaf = layout.create_cell("cmp_leaf")
    leaf.shapes(layer[M1]).insert(db.Box(0, 0, 288, 4320))
    leaf.shapes(layer[M1]).insert(db.Box(864, 0, 1152, 4320))
    label_x = 576 if moved_label else 144
    leaf.shapes(layer[M1_PIN]).insert(db.Text("A", db.Trans(label_x, 2160)))

    # TOP
    top = layout.create_cell(top_name)
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(0, 0), db.Vector(4000, 0), db.Vector(0, 8000), 8, 4))
    for row in range(4):
        y = row * 8000 + 1000
        top.shapes(layer[M2]).insert(db.Box(0, y, 32000, y + 288))
        top.shapes(layer[V1]).insert(db.Box(0, y, 288, y + 288))
    shift = 2000 if moved_wire else 0
    top.shapes(layer[M2]).insert(db.Box(2000 + shift, 20000, 12000 + shift, 20288))
    top.shapes(layer[M5]).insert(db.Box(0, 0, 1536, 32000))
    top.shapes(layer[V5]).insert(db.Box(0, 4000, 1536, 4512))
    return layout


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    build().write(str(folder / "base.gds"))

    # Same shapes, but flat and written anew, so the bytes differ
    flat = build()
    flat.top_cell().flatten(True)
    flat.write(str(folder / "flat.gds"))

    build(moved_wire=True).write(str(folder / "moved_m2.gds"))
    build(moved_label=True).write(str(folder / "moved_label.gds"))
    build(top_name="other_top").write(str(folder / "other_top.gds"))
    (folder / "broken.gds").write_bytes(b"not a stream file\n")


if __name__ == "__main__":
    main()
