# Layout picture from the boxes of scripts/layout_picture.tcl, run by klayout (make picture)
import collections
import re
import pya

WIDTH = 1000
MARGIN = 14
LEGEND_WIDTH = 200
BIN = 3
FULL_DENSITY = 0.6
STEPS = 4
FONT = "DejaVu Sans"

UNITS = [
    ("u_pipeline", "pipeline", 0x1f77b4),
    ("u_datapath", "datapath", 0xff7f0e),
    ("u_table", "transaction table", 0x2ca02c),
    ("u_mesh_port", "mesh port", 0xd62728),
    ("u_link", "link", 0x9467bd),
    ("u_bist", "BIST", 0x8c564b),
    ("u_ring", "ring", 0xe377c2),
    ("u_core_regs", "core registers", 0x17becf),
]
GLUE = ("glue logic", 0xb4b4b4)
WHITE = 0xffffff
MACRO_FILL = 0xf3f1ec
OUTLINE = 0x303030
NOTE = 0x707070
STRAP_COLORS = {"VDD": 0xf0a8a8, "VSS": 0xa8c0f0}

# Clock tree, port, hold and wire buffers are left out. The rebuffer, clone and split cells of
# timing repair name no unit and count as glue logic.
LEFT_OUT = re.compile(r"^(clkbuf_|clkload\d|delaybuf_|hold\d|wire\d|load_slew\d|input\d|output\d|scan_\w*buffer\d)")

# boxes
cells = []
macros = []
straps = []
with open(boxes) as source:
    for line in source:
        fields = line.split()
        if fields[0] == "block":
            block_name, units_per_um = fields[1], int(fields[2])
        elif fields[0] == "die":
            die = [int(value) / units_per_um for value in fields[1:5]]
        else:
            box = [int(value) / units_per_um for value in fields[-4:]]
            {"cell": cells, "macro": macros, "strap": straps}[fields[0]].append((fields[1:-4], box))

# top straps
top_straps = [strap for strap in straps if strap[0][0] in ("M8", "M9")]
if not top_straps:
    top_straps = [strap for strap in straps if strap[0][0] == "M7"]
strap_layers = sorted({strap[0][0] for strap in top_straps})

# scale in whole bins
die_width, die_height = die[2] - die[0], die[3] - die[1]
columns = (WIDTH - 3 * MARGIN - LEGEND_WIDTH) // BIN
scale = columns * BIN / die_width
rows = round(die_height * scale / BIN)
bin_um = BIN / scale
height = MARGIN + rows * BIN + 3 * MARGIN + 12


def to_pixel(x, y):
    return MARGIN + (x - die[0]) * scale, MARGIN + (die[3] - y) * scale


def blend(color, other, weight):
    return sum(round((color >> shift & 0xff) * (1 - weight) + (other >> shift & 0xff) * weight) << shift
               for shift in (16, 8, 0))


# cell area per bin
unit_index = {unit: index for index, (unit, _, _) in enumerate(UNITS)}
glue_index = len(UNITS)
area = [[0.0] * (columns * rows) for _ in range(glue_index + 1)]
counts = [0] * (glue_index + 1)
for (name,), (x1, y1, x2, y2) in cells:
    if LEFT_OUT.match(name):
        continue
    index = unit_index.get(re.split(r"[./]", name)[0], glue_index)
    counts[index] += 1
    column1, column2 = int((x1 - die[0]) / bin_um), int((x2 - die[0]) / bin_um)
    row1, row2 = int((die[3] - y2) / bin_um), int((die[3] - y1) / bin_um)
    for row in range(max(row1, 0), min(row2, rows - 1) + 1):
        top = die[3] - row * bin_um
        overlap_y = min(y2, top) - max(y1, top - bin_um)
        for column in range(max(column1, 0), min(column2, columns - 1) + 1):
            left = die[0] + column * bin_um
            overlap_x = min(x2, left + bin_um) - max(x1, left)
            if overlap_x > 0 and overlap_y > 0:
                area[index][row * columns + column] += overlap_x * overlap_y

# A bin takes the colour of its largest unit, greyed by the glue logic's share of its cell area and
# paled by its density, which counts as full at 60%: the buffers left out and the fillers leave no
# bin covered. Share and density go in quarters, so that the picture has few colours.
density_map = pya.QImage(columns, rows, pya.QImage.Format_RGB32)
density_map.fill(WHITE)
for position in range(columns * rows):
    areas = [area[index][position] for index in range(glue_index + 1)]
    total = sum(areas)
    if total == 0:
        continue
    unit = max(range(glue_index), key=areas.__getitem__)
    share = round((total - areas[glue_index]) / total * STEPS) / STEPS
    density = min(STEPS, max(1, round(total / bin_um ** 2 / FULL_DENSITY * STEPS))) / STEPS
    color = blend(WHITE, blend(GLUE[1], UNITS[unit][2], share), density)
    density_map.setPixel(position % columns, position // columns, color)

# canvas
image = pya.QImage(WIDTH, height, pya.QImage.Format_RGB32)
image.fill(WHITE)
painter = pya.QPainter(image)
painter.drawImage(pya.QRect(MARGIN, MARGIN, columns * BIN, rows * BIN), density_map)
painter.setRenderHint(pya.QPainter.Antialiasing)
font = pya.QFont(FONT)
font.setPixelSize(12)
painter.setFont(font)
metrics = pya.QFontMetrics(font)
outline_pen = pya.QPen(pya.QBrush(pya.QColor(OUTLINE)), 1.2)
text_pen = pya.QPen(pya.QColor(OUTLINE))
note_pen = pya.QPen(pya.QColor(NOTE))
macro_brush = pya.QBrush(pya.QColor(MACRO_FILL))

# macros
painter.setPen(outline_pen)
painter.setBrush(macro_brush)
macro_rects = []
for (name,), (x1, y1, x2, y2) in macros:
    left, top = to_pixel(x1, y2)
    right, bottom = to_pixel(x2, y1)
    rect = pya.QRectF(left, top, right - left, bottom - top)
    painter.drawRect(rect)
    match = re.search(r"u_([a-z]+)(\d+)", name)
    macro_rects.append((rect, f"{match.group(1)} {match.group(2)}" if match else name))

# power straps
for (layer, net), (x1, y1, x2, y2) in top_straps:
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor(STRAP_COLORS.get(net, 0xc8c8c8))), 1))
    left, top = to_pixel(x1, y2)
    right, bottom = to_pixel(x2, y1)
    if right - left > bottom - top:
        middle = round((top + bottom) / 2) + 0.5
        painter.drawLine(pya.QLineF(left, middle, right, middle))
    else:
        middle = round((left + right) / 2) + 0.5
        painter.drawLine(pya.QLineF(middle, top, middle, bottom))

# macro labels
painter.setPen(text_pen)
for rect, label in macro_rects:
    painter.save()
    painter.translate(rect.center())
    if metrics.horizontalAdvance(label) + 4 > rect.width:
        painter.rotate(-90)
    painter.drawText(pya.QRectF(-60, -10, 120, 20), int(pya.Qt.AlignCenter), label)
    painter.restore()

# die outline
painter.setPen(pya.QPen(pya.QBrush(pya.QColor(OUTLINE)), 1))
painter.setBrush(pya.QBrush())
painter.drawRect(pya.QRectF(MARGIN - 0.5, MARGIN - 0.5, columns * BIN + 1, rows * BIN + 1))

# legend
x = WIDTH - MARGIN - LEGEND_WIDTH
y = MARGIN
bold = pya.QFont(font)
bold.setBold(True)
painter.setFont(bold)
painter.drawText(pya.QPointF(x, y + 11), "standard cells")
painter.setFont(font)
y += 22
for (label, color), count in zip([(label, color) for _, label, color in UNITS] + [GLUE], counts):
    painter.fillRect(pya.QRectF(x, y + 1, 16, 11), pya.QColor(color))
    painter.drawText(pya.QPointF(x + 24, y + 11), label)
    painter.drawText(pya.QRectF(x, y, LEGEND_WIDTH, 14), int(pya.Qt.AlignRight), f"{count:,}")
    y += 18
painter.setPen(note_pen)
painter.drawText(pya.QRectF(x, y + 2, LEGEND_WIDTH, 48), int(pya.Qt.TextWordWrap),
                 "paler where cells are sparse; clock tree, port, hold and wire buffers, fillers and taps left out")
y += 62
painter.setPen(outline_pen)
painter.setBrush(macro_brush)
painter.drawRect(pya.QRectF(x + 0.5, y + 1.5, 15, 10))
painter.setPen(text_pen)
painter.drawText(pya.QPointF(x + 24, y + 11), "SRAM macro")
y += 18
for net, color in STRAP_COLORS.items():
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor(color)), 2))
    painter.drawLine(pya.QLineF(x, y + 7, x + 16, y + 7))
    painter.setPen(text_pen)
    painter.drawText(pya.QPointF(x + 24, y + 11), f"{net} strap, {' and '.join(strap_layers)}")
    y += 18

# scale bar
length = max(step for step in (1, 2, 5, 10, 20, 50, 100, 200, 500, 1000) if step <= die_width / 5)
y = MARGIN + rows * BIN + 2 * MARGIN
painter.setPen(pya.QPen(pya.QBrush(pya.QColor(OUTLINE)), 2))
painter.drawLine(pya.QLineF(MARGIN, y, MARGIN + length * scale, y))
painter.drawLine(pya.QLineF(MARGIN, y - 4, MARGIN, y + 4))
painter.drawLine(pya.QLineF(MARGIN + length * scale, y - 4, MARGIN + length * scale, y + 4))
painter.setPen(text_pen)
painter.drawText(pya.QPointF(MARGIN + length * scale + 8, y + 4), f"{length} um")

# caption
painter.setPen(note_pen)
painter.drawText(pya.QRectF(MARGIN, y - 8, columns * BIN, 16), (pya.Qt.AlignRight | pya.Qt.AlignVCenter).to_i(),
                 f"{block_name}, {die_width:.1f} x {die_height:.1f} um")
painter.end()

# An 8-bit palette of the map's colours and the most frequent of the rest, such as the edges of
# text, keeps the file near a third of its full-colour size.
map_colors = {density_map.pixel(column, row) for row in range(rows) for column in range(columns)}
frequency = collections.Counter(image.pixel(column, row) for row in range(height) for column in range(WIDTH))
palette = list(map_colors) + [color for color, _ in frequency.most_common() if color not in map_colors]
image.convertToFormat(pya.QImage.Format_Indexed8, palette[:256], pya.Qt.ThresholdDither).save(picture, "PNG")
