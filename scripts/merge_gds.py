# GDS of a routed DEF: streamed with the kit's layer map, cells and blocks filled in from their GDS
# klayout -zz -r scripts/merge_gds.py -rd design=FINAL.def -rd out=FINAL.gds [-rd lefs=A.lef,B.lef] [-rd gds=A.gds,B.gds]

import os
import re
import sys

import pya

environ = os.environ
given = globals()
lef_files = [environ["TECH_LEF"]] + environ["CELL_LEFS"].split() + [environ["MACRO_LEF"]]
lef_files += [path for path in given.get("lefs", "").split(",") if path]
# The reader takes relative LEF paths from the DEF's folder.
lef_files = [os.path.abspath(path) for path in lef_files]
sources = environ["CELL_GDS"].split() + [path for path in given.get("gds", "").split(",") if path]
# The register files have no layout in the kit.
allowed_empty = re.compile(r"fakeregfile_.*")


# The layout viewer ends a script that calls sys.exit with a message with status 0, so a stop
# prints its reason and exits with a status of its own.
def stop(message):
    print(f"merge: {message}", file=sys.stderr)
    sys.exit(2)


for path in [design] + lef_files + sources:
    if not os.path.isfile(path):
        stop(f"no file {path}")

# DEF with the kit's layer map
technology = pya.Technology()
technology.load(os.path.join(environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"merge: {design} gives {top.name} with {layout.cells()} cells")

# Leaf cells lose what the LEF drew, vias keep theirs
leaves = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        leaves.add(cell.name)

# Sources in turn
# A cell that an earlier source drew (a kit cell inside a block) is emptied in the later one, so that
# its shapes are not drawn twice. Any other cell whose name the top already uses (a via) is renamed,
# so that two different vias of one name can't add up.
filled = set()
for path in sources:
    source = pya.Layout()
    source.read(path)
    renamed = 0
    for cell in source.each_cell():
        if cell.name in filled:
            cell.clear()
        elif cell.name not in leaves and layout.has_cell(cell.name):
            cell.name = f"{cell.name}_{os.path.splitext(os.path.basename(path))[0]}"
            renamed += 1
    drawn = [cell.name for cell in source.each_cell() if not cell.is_empty()]
    staged = out + ".part.gds"
    source.write(staged)
    layout.read(staged)
    os.remove(staged)
    filled.update(drawn)
    print(f"merge: {path} read, {renamed} cells renamed")

# Only the top's tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
empty = sorted(cell.name for cell in result.each_cell()
               if cell.is_empty() and not allowed_empty.fullmatch(cell.name))
if empty:
    stop(f"{len(empty)} cells have no layout, such as {', '.join(empty[:10])}")
# Without time stamps, so that a rebuild gives the same bytes
saving = pya.SaveLayoutOptions()
saving.gds2_write_timestamps = False
result.write(out, saving)
print(f"merge: wrote {out} with {result.cells()} cells")
