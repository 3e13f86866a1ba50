# Drawing list to PNG, run by KLayout:
#   klayout -zz -r scripts/draw_picture.py -rd drawing=LIST -rd picture=PNG -rd width=PIXELS
#
# The list has one record a line, in microns, and # begins a comment:
#   layer NAME fill|outline COLOUR     drawn in the order declared, later on top
#   box NAME X0 Y0 X1 Y1
#   line NAME WIDTH X0 Y0 X1 Y1
#   text NAME HEIGHT ANGLE X Y WORDS...
import math

import pya

# Errors are raised rather than passed to sys.exit, on which KLayout ends
# with status 0
drawing = globals().get("drawing")
picture = globals().get("picture")
width = int(globals().get("width", "1600"))
if not drawing or not picture:
    raise RuntimeError("drawing and picture must be given with -rd")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("PICTURE")
layers = {}
styles = []
outlines = {}
font = pya.TextGenerator.default_generator()


def dbu(value):
    return round(float(value) / layout.dbu)


with open(drawing) as records:
    for number, record in enumerate(records, 1):
        fields = record.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        try:
            if kind == "layer":
                name, style, colour = fields[1:4]
                layers[name] = layout.layer(len(layers) + 1, 0)
                styles.append((layers[name], int(colour.lstrip("#"), 16)))
                if style == "outline":
                    outlines[name] = []
                continue
            shapes = top.shapes(layers[fields[1]])
            if kind == "box":
                x0, y0, x1, y1 = (dbu(value) for value in fields[2:6])
                box = pya.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if fields[1] in outlines:
                    outlines[fields[1]].append(box)
                else:
                    shapes.insert(box)
            elif kind == "line":
                line_width = dbu(fields[2])
                x0, y0, x1, y1 = (dbu(value) for value in fields[3:7])
                shapes.insert(pya.Path([pya.Point(x0, y0), pya.Point(x1, y1)], line_width, line_width // 2, line_width // 2))
            elif kind == "text":
                height, angle = float(fields[2]), float(fields[3])
                x, y = dbu(fields[4]), dbu(fields[5])
                glyphs = font.text(" ".join(fields[6:]), layout.dbu, height / font.dheight())
                shapes.insert(glyphs.transformed(pya.ICplxTrans(1.0, angle, False, x, y)))
            else:
                raise ValueError(f"unknown record {kind}")
        except (KeyError, ValueError, IndexError) as error:
            raise RuntimeError(f"{drawing}:{number}: {error}") from error

# Outlines as frames two pixels wide, since the viewer's hollow stipple
# renders as a hatch
area = top.bbox()
for boxes in outlines.values():
    for box in boxes:
        area += box
if area.empty():
    raise RuntimeError(f"{drawing} draws nothing")
area = area.enlarged(area.width() // 100, area.width() // 100)
frame = round(2 * area.width() / width)
for name, boxes in outlines.items():
    for box in boxes:
        ring = pya.Region(box) - pya.Region(box.enlarged(-frame, -frame))
        top.shapes(layers[name]).insert(ring)

# KLayout puts the last layer of its list on top
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for index, colour in styles:
    properties = pya.LayerProperties()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# Whole drawing with a margin of 1%, height from the aspect ratio. Two
# samples a pixel each way, so that cells smaller than a pixel blend rather
# than drop out.
box = area.to_dtype(layout.dbu)
height = math.ceil(width * box.height() / box.width())
view.zoom_box(box)
view.save_image_with_options(picture, width, height, 0, 2, 0, pya.DBox(), False)
print(f"PICTURE {picture} {width} x {height}")
