"""Layers whose shapes differ between two GDS files of one die, for the mask order.

usage: klayout -zz -r scripts/mask_list.py, with BASE_GDS, NEW_GDS and
MASK_REPORT set. Each layer of either file is flattened from its top cell and
the two are compared by XOR; the report gives the shapes of each file and
the polygons of the difference, layer by layer, with the kit's layer names.
"""
import os
import re

import klayout.db as db

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/"
names = {}
with open(platform + "KLayout/asap7.lyt") as stream:
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", stream.read()):
        names[(int(layer), int(datatype))] = name


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit("mask_list: %s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


base, base_top = read(os.environ["BASE_GDS"])
new, new_top = read(os.environ["NEW_GDS"])
if base.dbu != new.dbu:
    raise SystemExit("mask_list: the two files have other database units")


def region(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), 0
    shapes = db.Region(top.begin_shapes_rec(index))
    return shapes, shapes.count()


keys = sorted({(i.layer, i.datatype) for i in base.layer_infos()} | {(i.layer, i.datatype) for i in new.layer_infos()})
rows = []
changed = []
for key in keys:
    base_region, base_count = region(base, base_top, key)
    new_region, new_count = region(new, new_top, key)
    difference = (base_region ^ new_region).merged()
    name = names.get(key, "%d/%d" % key)
    rows.append((name, key, base_count, new_count, difference.count(), difference.area() * base.dbu * base.dbu))
    if difference.count() > 0:
        changed.append(name)

with open(os.environ["MASK_REPORT"], "w") as report:
    report.write("%-10s %-8s %12s %12s %12s %12s\n" % ("layer", "gds", "base shapes", "new shapes", "xor polygons", "xor um2"))
    for name, key, base_count, new_count, polygons, area in rows:
        report.write("%-10s %-8s %12d %12d %12d %12.3f\n" % (name, "%d/%d" % key, base_count, new_count, polygons, area))
    report.write("layers that differ: %s\n" % (" ".join(changed) if changed else "none"))
print("mask_list: %d of %d layers differ: %s" % (len(changed), len(keys), " ".join(changed)))
