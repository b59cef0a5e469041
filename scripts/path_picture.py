# Picture of a level's layout with its worst setup path drawn over it
# klayout -zz -r scripts/path_picture.py -rd gds=FINAL.gds -rd points=POINTS.txt -rd out=PICTURE.png [-rd width=600]

import os
import re
import sys

import pya


# KLayout ends a script that calls sys.exit with a message with status 0 and prints nothing, so the
# message is printed here and the status given as a number.
def stop(message):
    print(f"path picture: {message}", file=sys.stderr)
    sys.exit(2)


given = globals()
for name in ("gds", "points", "out"):
    if not given.get(name):
        stop(f"give -rd {name}=...")
width = int(given.get("width", 600))

for path in (gds, points):
    if not os.path.isfile(path):
        stop(f"no file {path}")

# Path from the points file
with open(points) as file:
    lines = [line.split() for line in file if line.strip()]
if not lines:
    stop(f"{points} is empty")
header = lines[0]
if len(header) != 6 or header[0::2] != ["slack", "start", "end"]:
    stop(f"{points} starts with '{' '.join(header)}', not 'slack S start A end B'")
slack = float(header[1])
start, end = header[3], header[5]
try:
    steps = [(float(x), float(y), name) for x, y, name in lines[1:]]
except ValueError:
    stop(f"{points} has a line that is not 'x y name'")
if not steps:
    stop(f"{points} has no point on the layout")

print(f"path picture: slack {slack:.1f} ps from {start} to {end}, {len(steps)} points")

# Layout
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
box = top.dbbox()
print(f"path picture: {gds} gives {top.name}, {box.width():.1f} by {box.height():.1f} um")

# A point outside the layout means the points and the GDS are of different builds.
outside = [name for x, y, name in steps if not box.enlarged(1, 1).contains(pya.DPoint(x, y))]
if outside:
    stop(f"{len(outside)} points lie outside {top.name}, the first {outside[0]}")

height = round(width * box.height() / box.width())
pixel = box.width() / width

# Overlay on spare layers of the copy in memory
path_layer = layout.layer(255, 0)
start_layer = layout.layer(255, 1)
end_layer = layout.layer(255, 2)
label_layer = layout.layer(255, 3)
backing_layer = layout.layer(255, 4)

# The path is laid segment by segment and merged, because a path that doubles back on itself is
# drawn with holes where it overlaps.
trace = [pya.DPoint(x, y) for x, y, name in steps]
line = 5 * pixel
segments = pya.Region()
for first, second in zip(trace, trace[1:] or trace):
    segment = pya.DPath([first, second], line, line / 2, line / 2, True)
    segments.insert(segment.to_itype(layout.dbu))
top.shapes(path_layer).insert(segments.merged())

# Markers
marker = 7 * pixel
start_box = pya.DBox(trace[0].x - marker, trace[0].y - marker, trace[0].x + marker, trace[0].y + marker)
top.shapes(start_layer).insert(pya.DPolygon.ellipse(start_box, 32))
top.shapes(end_layer).insert(pya.DBox(trace[-1].x - marker, trace[-1].y - marker, trace[-1].x + marker, trace[-1].y + marker))


# Labels
# Texts are drawn as polygons, because a view's text font does not scale with the picture and
# would be too small to read on the top. A dark box behind each keeps it clear of the layout.
def short(name):
    return re.sub(r"\$_[A-Za-z0-9_]*_(/[^/]*)?$", "", name)


generator = pya.TextGenerator.default_generator()
text_height = 13 * pixel
gap = marker + 4 * pixel
margin = 3 * pixel


def label(text, anchor, above):
    shape = generator.text(text, layout.dbu)
    natural = shape.bbox().to_dtype(layout.dbu)
    scale = min(text_height / natural.height(), (box.width() - 4 * margin) / natural.width())
    shape = generator.text(text, layout.dbu, scale)
    size = shape.bbox().to_dtype(layout.dbu)
    x = anchor.x - size.width() / 2
    y = anchor.y + gap if above else anchor.y - gap - size.height()
    x = min(max(x, box.left + margin), box.right - margin - size.width())
    y = min(max(y, box.bottom + margin), box.top - margin - size.height())
    offset = pya.DVector(x - size.left, y - size.bottom)
    top.shapes(label_layer).insert(shape.moved(round(offset.x / layout.dbu), round(offset.y / layout.dbu)))
    top.shapes(backing_layer).insert(size.moved(offset).enlarged(margin, margin))


# The higher end is labelled above its marker and the lower end below, to keep the labels apart.
start_above = trace[0].y >= trace[-1].y
label(f"start {short(start)}", trace[0], start_above)
label(f"end {short(end)}", trace[-1], not start_above)

# View
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.clear_layers()


def show(layer, datatype, fill, frame=None, dither=0):
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


# Later layers are drawn over earlier ones. The layout is kept dim and sparse for the path to stand out.
show(40, 0, 0x303030, 0x303030, 1)
show(50, 0, 0x203860, 0x203860, 1)
show(100, 0, 0x000000, 0x383838, 1)
show(235, 0, 0x000000, 0x909090, 1)
show(255, 0, 0xffff00)
show(255, 1, 0x00ff40, 0x000000)
show(255, 2, 0xff2020, 0x000000)
show(255, 4, 0x000000, 0x808080)
show(255, 3, 0xffffff)

view.zoom_box(box)
view.save_image_with_options(out, width, height, 0, 1, 0, box, False)
if not os.path.isfile(out) or os.path.getsize(out) == 0:
    stop(f"no picture written to {out}")
print(f"path picture: {out}, {width} by {height} pixels")
