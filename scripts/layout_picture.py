# Layout picture of a level

import re
import struct
import sys
import zlib

import numpy
import klayout.db as db

definition, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
abstracts = sys.argv[4:]

# Read only the supply wiring through the DEF reader. Cells and macros are
# drawn as boxes from their LEF sizes, and signal routing is left out.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = abstracts
config.read_lef_with_def = False
config.produce_routing = False
config.produce_special_routing = True
config.special_routing_suffix = ".SUPPLY"
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_pins = False
config.produce_cell_outlines = True

print(f"reading {definition}")
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()
die = top.bbox()
for index in layout.layer_indexes():
    if layout.get_info(index).name == "OUTLINE":
        die = top.bbox_per_layer(index)

# Take site and macro sizes from the abstracts.
sites, sizes = {}, {}
size_pattern = r"SIZE\s+(\S+)\s+BY\s+(\S+)"
for abstract in abstracts:
    with open(abstract) as lef:
        content = lef.read()
    for name, body in re.findall(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1", content, re.M | re.S):
        sites[name] = float(re.search(size_pattern, body).group(2))
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1", content, re.M | re.S):
        sizes[name] = tuple(float(value) for value in re.search(size_pattern, body).groups())

# Read rows and placed components from the DEF text, because the layout
# reader keeps neither as boxes.
units = 1000
rows, components = [], []
unplaced = 0
placement = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(definition) as text:
    section = None
    statement = ""
    for line in text:
        line = line.strip()
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("ROW "):
            _, _, site, x, y, _, _, count, _, _, _, step = line.split()[:12]
            rows.append((site, int(x), int(y), int(count) * int(step)))
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            break
        elif section == "components":
            statement += " " + line
            if statement.endswith(";"):
                found = placement.match(statement.strip())
                if found:
                    components.append(found.groups())
                else:
                    unplaced += 1
                statement = ""
print(f"{len(rows)} rows, {len(components)} placed components, {unplaced} not placed")

# Draw at four times the size and average down, so that cells smaller than a
# pixel still shade their area.
oversample = 4
scale = width * oversample / die.width()
height = round(die.height() * width / die.width())
columns, lines = width * oversample, height * oversample
nanometres = 1000 / units


def pixels(box, minimum=0):
    left, right = (box.left - die.left) * scale, (box.right - die.left) * scale
    upper, lower = (die.top - box.top) * scale, (die.top - box.bottom) * scale
    if right - left < minimum:
        left, right = (left + right - minimum) / 2, (left + right + minimum) / 2
    if lower - upper < minimum:
        upper, lower = (upper + lower - minimum) / 2, (upper + lower + minimum) / 2
    y0, x0 = max(0, round(upper)), max(0, round(left))
    return y0, min(lines, max(y0 + 1, round(lower))), x0, min(columns, max(x0 + 1, round(right)))


class Cover:
    def __init__(self):
        self.mask = numpy.zeros((lines, columns), dtype=numpy.bool_)

    def add(self, box, minimum=0):
        y0, y1, x0, x1 = pixels(box, minimum)
        self.mask[y0:y1, x0:x1] = True

    def frame(self, box):
        y0, y1, x0, x1 = pixels(box)
        self.mask[y0:y1, x0:x0 + oversample] = True
        self.mask[y0:y1, x1 - oversample:x1] = True
        self.mask[y0:y0 + oversample, x0:x1] = True
        self.mask[y1 - oversample:y1, x0:x1] = True

    def coverage(self):
        return self.mask.reshape(height, oversample, width, oversample).mean(axis=(1, 3), dtype=numpy.float32)


def placed_box(x, y, size_x, size_y):
    x, y = round(x * nanometres), round(y * nanometres)
    return db.Box(x, y, x + round(size_x * 1000), y + round(size_y * 1000))


row_cover = Cover()
for site, x, y, length in rows:
    row_cover.add(placed_box(x, y, length * nanometres / 1000, sites[site]))

# Sort the placed cells by kind, with clock gates among the registers. A
# macro is anything taller than two rows.
row_height = min(sites.values())
logic, registers = Cover(), Cover()
macros = {}
for name, master, x, y, orientation in components:
    size_x, size_y = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = placed_box(int(x), int(y), size_x, size_y)
    if size_y > row_height * 2:
        macros.setdefault(master, []).append(box)
    elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    elif master.startswith(("SDF", "DFF", "DHL", "DLL", "ICG")):
        registers.add(box)
    else:
        logic.add(box)
print(f"macros: {', '.join(f'{len(boxes)} {name}' for name, boxes in macros.items())}")


# Spread cell coverage over about 1.5 um and scale it to the level's own
# dense areas, so that the cells read as a density at small sizes.
def smooth(coverage):
    radius = max(1, round(1500 * scale / oversample / 2))
    padded = numpy.pad(coverage, radius, mode="edge")
    summed = numpy.pad(padded.cumsum(axis=0).cumsum(axis=1), ((1, 0), (1, 0)))
    span = 2 * radius + 1
    window = summed[span:, span:] - summed[:-span, span:] - summed[span:, :-span] + summed[:-span, :-span]
    return window / span ** 2


density = [smooth(logic.coverage()), smooth(registers.coverage())]
occupied = density[0] + density[1]
dense = numpy.percentile(occupied[occupied > 0.02], 90)

# Paint from the bottom up, each layer as RGB colour and opacity.
image = numpy.full((height, width, 3), 255.0, dtype=numpy.float32)


def paint(coverage, colour, opacity):
    alpha = (coverage * opacity)[:, :, None]
    image[:] = image * (1 - alpha) + numpy.array(colour, dtype=numpy.float32) * alpha


whole = Cover()
whole.add(die)
paint(whole.coverage(), (0xf4, 0xf4, 0xf2), 1.0)
paint(row_cover.coverage(), (0xdc, 0xe0, 0xe6), 1.0)
paint(numpy.round(numpy.clip(density[0] / dense, 0, 1) * 8) / 8, (0x5b, 0x8c, 0xc8), 0.55)
paint(numpy.round(numpy.clip(density[1] / dense, 0, 1) * 8) / 8, (0xe0, 0x84, 0x2c), 0.65)

# Fill and frame the macros, one colour for each master.
macro_colours = [(0x95, 0x7d, 0xcc), (0x84, 0xbf, 0x88), (0xe3, 0xc0, 0x5a)]
for number, (master, boxes) in enumerate(sorted(macros.items(), key=lambda item: -len(item[1]))):
    fill, edge = Cover(), Cover()
    for box in boxes:
        fill.add(box)
        edge.frame(box)
    colour = macro_colours[number % len(macro_colours)]
    paint(fill.coverage(), colour, 0.75)
    paint(edge.coverage(), tuple(channel // 2 for channel in colour), 1.0)

# Draw the two highest supply layers, which hold the level's own grid, one
# pixel wide, so that the top's 1.6 um mesh does not hide the partitions.
strap_styles = {
    "M5": ((0xb0, 0x3a, 0x2e), 0.30),
    "M6": ((0xb0, 0x3a, 0x2e), 0.45),
    "M8": ((0x1c, 0x2e, 0x63), 0.75),
    "M9": ((0x1c, 0x2e, 0x63), 0.75),
}
supplies = {}
for index in layout.layer_indexes():
    layer = layout.get_info(index).name.split(".")
    if layer[-1] == "SUPPLY" and layer[0] in strap_styles:
        supplies[layer[0]] = index
for layer in sorted(supplies)[-2:]:
    straps = Cover()
    count = 0
    for shape in top.shapes(supplies[layer]).each():
        box = shape.bbox()
        centre = box.center()
        if box.width() > box.height():
            straps.add(db.Box(box.left, centre.y, box.right, centre.y), oversample)
        else:
            straps.add(db.Box(centre.x, box.bottom, centre.x, box.top), oversample)
        count += 1
    paint(straps.coverage(), *strap_styles[layer])
    print(f"{count} straps on {layer}")

edge = Cover()
edge.frame(die)
paint(edge.coverage(), (0x30, 0x30, 0x30), 1.0)


# Write an 8-bit RGB PNG, each line stored as its difference from the line
# above (filter type 2), which packs the smooth fills far better.
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


rgb = numpy.clip(numpy.round(image), 0, 255).astype(numpy.uint8).reshape(height, width * 3)
above = numpy.vstack([numpy.zeros((1, width * 3), dtype=numpy.uint8), rgb[:-1]])
raw = b"".join(b"\x02" + row.tobytes() for row in rgb - above)
with open(picture, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
print(f"wrote {picture}, {width} x {height} pixels")
