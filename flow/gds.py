import os
import re
import sys
import klayout.db as db

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/"
lef = platform + "lef/"
lef_files = [lef + "asap7_tech_1x_201209.lef"] \
    + [lef + "asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")] \
    + [lef + "fakeregfile_%s.lef" % size for size in ("128x64", "64x64", "32x46")]
cell_gds = [platform + "gds/asap7sc7p5t_28_%s_220121a.gds" % vt for vt in ("L", "R", "SL")]

# The register-file macros are abstracts with no layout, so they stay empty.
allowed_empty = re.compile(r"^fakeregfile_")

# layer map and LEF/DEF options of the platform's technology
technology = db.Technology()
technology.load(platform + "KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.environ["DEF"], options)
top_name = os.environ.get("TOP", "bonito_bpu")

# The DEF reader draws each cell from its LEF. Those cells are emptied and
# then take their drawn layout from the kit's GDS, merged by cell name.
macros = set()
for path in lef_files:
    with open(path) as text:
        macros.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
for path in cell_gds:
    layout.read(path)

# keep the design's own tree, with the cells as instances
result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

missing = sorted(cell.name for cell in result.each_cell()
                 if cell.is_empty() and not allowed_empty.match(cell.name))
if missing:
    sys.exit("gds: no layout for %d cells: %s" % (len(missing), " ".join(missing[:20])))
empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
print("gds: %d cells, left empty: %s" % (result.cells(), " ".join(empty)))

result.write(os.environ["GDS"])
print("gds: wrote %s" % os.environ["GDS"])
