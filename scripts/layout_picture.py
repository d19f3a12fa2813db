# ============================================================================
# layout_picture.py  Floorplan, stop and congestion pictures from DEF
# ============================================================================
# Run inside KLayout with its Qt, for fonts and painting:
#   klayout -z -nc -rx -r layout_picture.py -rd picture=NAME -rd out=PNG ...
# picture=floorplan  -rd top_def=DEF -rd stop_def=DEF -rd lefs="LEF ..." -rd run=RUN
# picture=stop       -rd stop_def=DEF -rd lefs="LEF ..." -rd run=RUN
# picture=congestion -rd top_def=DEF -rd stop_def=DEF -rd grid=TXT -rd run=RUN [-rd window="X0 Y0 X1 Y1"]

import os
import re
import sys
import time
import traceback

import pya

started = time.time()


def note(text):
    print("%6.1f s  %s" % (time.time() - started, text), flush=True)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        raise SystemExit("layout_picture.py: -rd %s=... is missing" % name)
    return value


# ============================================================================
# LEF and DEF reading
# ============================================================================

def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1),
    "W": (0, -1, 1, 0), "E": (0, 1, -1, 0), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


def oriented_size(size, orient):
    width, height = size
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


def place_box(box, origin, orient, size):
    # DEF places the lower left corner of the oriented cell at the origin
    a, b, c, d = ORIENTATIONS[orient]
    corners = [(a * x + b * y, c * x + d * y) for x in (box[0], box[2]) for y in (box[1], box[3])]
    low_x = min(a * x + b * y for x in (0, size[0]) for y in (0, size[1]))
    low_y = min(c * x + d * y for x in (0, size[0]) for y in (0, size[1]))
    xs = [x - low_x + origin[0] for x, _ in corners]
    ys = [y - low_y + origin[1] for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


class Design:
    """The parts of a DEF that the pictures draw, in microns."""

    def __init__(self, path, nets=False, keep_component=None):
        self.name = ""
        self.die = []
        self.components = []
        self.pins = []
        self.nets = {}
        self.regions = {}
        section = None
        statement = []
        dbu = 1000.0
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if section is None:
                    if head == "DESIGN":
                        self.name = words[1]
                    elif head == "UNITS":
                        dbu = float(words[3])
                    elif head == "DIEAREA":
                        numbers = [float(w) / dbu for w in words if re.match(r"^-?\d+$", w)]
                        self.die = list(zip(numbers[0::2], numbers[1::2]))
                    elif head in ("COMPONENTS", "PINS", "REGIONS") or (head == "NETS" and nets):
                        section = head
                    elif head == "NETS":
                        break
                    continue
                if head == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if words[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    self._component(statement, dbu, keep_component)
                elif section == "PINS":
                    self._pin(statement, dbu)
                elif section == "NETS":
                    self._net(statement, dbu)
                elif section == "REGIONS":
                    numbers = [float(w) / dbu for w in statement if re.match(r"^-?\d+$", w)]
                    self.regions[statement[1]] = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers) - 3, 4)]
                statement = []
        if len(self.die) == 2:
            (x0, y0), (x1, y1) = self.die
            self.die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
        xs = [x for x, _ in self.die]
        ys = [y for _, y in self.die]
        self.box = (min(xs), min(ys), max(xs), max(ys))

    def _component(self, words, dbu, keep):
        name, master = words[1], words[2]
        if keep and not keep(name, master):
            return
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                self.components.append((name, master, float(words[i + 2]) / dbu, float(words[i + 3]) / dbu, words[i + 5]))
                return

    def _pin(self, words, dbu):
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            return
        layer, box, origin, orient = None, None, None, "N"
        for i, word in enumerate(words):
            if word == "LAYER":
                layer = words[i + 1]
                box = [float(words[j]) / dbu for j in (i + 3, i + 4, i + 7, i + 8)]
            elif word in ("PLACED", "FIXED"):
                origin = (float(words[i + 2]) / dbu, float(words[i + 3]) / dbu)
                orient = words[i + 5]
        if box is None or origin is None:
            return
        a, b, c, d = ORIENTATIONS[orient]
        xs = [origin[0] + a * x + b * y for x in (box[0], box[2]) for y in (box[1], box[3])]
        ys = [origin[1] + c * x + d * y for x in (box[0], box[2]) for y in (box[1], box[3])]
        self.pins.append((name, layer, (min(xs), min(ys), max(xs), max(ys))))

    def _net(self, words, dbu):
        name = words[1]
        connections = []
        wires = []
        i = 2
        count = len(words)
        while i < count and words[i] == "(":
            connections.append((words[i + 1], words[i + 2]))
            i += 4
        layer = None
        last = None
        while i < count:
            word = words[i]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = words[i + 1]
                last = None
                i += 2
            elif word == "(" and layer:
                close = words.index(")", i)
                x = words[i + 1]
                y = words[i + 2]
                x = last[0] if x == "*" else float(x) / dbu
                y = last[1] if y == "*" else float(y) / dbu
                if last is not None and (x, y) != last:
                    wires.append((layer, last[0], last[1], x, y))
                last = (x, y)
                i = close + 1
            elif word == "RECT":
                i = words.index(")", i) + 1
            elif word == "VIRTUAL":
                last = None
                i += 1
            elif word in ("MASK", "TAPERRULE", "STYLE", "SHAPE", "USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"):
                i += 2
            elif word == "+" or word == ";":
                if word == "+" and i + 1 < count and words[i + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    layer = None
                i += 1
            else:
                i += 1
        self.nets[name] = (connections, wires)


# ============================================================================
# Painting
# ============================================================================

class Canvas:
    """A QImage with a world window in microns mapped onto a pixel frame."""

    def __init__(self, width, height):
        self.image = pya.QImage(width, height, pya.QImage.Format_ARGB32)
        self.image.fill(0xffffffff)
        self.painter = pya.QPainter(self.image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
        self.scale = 1.0
        self.origin = (0.0, 0.0)
        self.window = (0.0, 0.0, 1.0, 1.0)

    def map_window(self, window, frame):
        # window (x0 y0 x1 y1) in microns onto frame (left top width height) in pixels
        self.window = window
        self.scale = min(frame[2] / (window[2] - window[0]), frame[3] / (window[3] - window[1]))
        self.origin = (frame[0] - window[0] * self.scale, frame[1] + window[3] * self.scale)

    def point(self, x, y):
        return pya.QPointF(self.origin[0] + x * self.scale, self.origin[1] - y * self.scale)

    def rect(self, box):
        return pya.QRectF(self.origin[0] + box[0] * self.scale, self.origin[1] - box[3] * self.scale,
                          (box[2] - box[0]) * self.scale, (box[3] - box[1]) * self.scale)

    def polygon(self, points):
        return pya.QPolygonF([self.point(x, y) for x, y in points])

    def pen(self, color, width=1.0, style=None):
        pen = pya.QPen(color)
        pen.setWidthF(width)
        if style is not None:
            pen.setStyle(style)
        return pen

    def fill_boxes(self, boxes, color, minimum=0.0):
        self.painter.setPen(pya.QPen(pya.Qt.NoPen))
        self.painter.setBrush(pya.QBrush(color))
        for box in boxes:
            rect = self.rect(box)
            if rect.width < minimum or rect.height < minimum:
                grow_x = max(0.0, minimum - rect.width) / 2
                grow_y = max(0.0, minimum - rect.height) / 2
                rect = rect.adjusted(-grow_x, -grow_y, grow_x, grow_y)
            self.painter.drawRect(rect)

    def draw_box(self, box, fill=None, line=None, width=1.0, style=None, brush_style=None):
        self.painter.setPen(self.pen(line, width, style) if line is not None else pya.QPen(pya.Qt.NoPen))
        if fill is None:
            self.painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
        elif brush_style is None:
            self.painter.setBrush(pya.QBrush(fill))
        else:
            self.painter.setBrush(pya.QBrush(fill, brush_style))
        self.painter.drawRect(self.rect(box))

    def draw_polygon(self, points, fill=None, line=None, width=1.0, brush_style=None):
        self.painter.setPen(self.pen(line, width) if line is not None else pya.QPen(pya.Qt.NoPen))
        if fill is None:
            self.painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
        else:
            self.painter.setBrush(pya.QBrush(fill, brush_style) if brush_style is not None else pya.QBrush(fill))
        self.painter.drawPolygon(self.polygon(points))

    def draw_lines(self, segments, color, width=1.0):
        if not segments:
            return
        self.painter.setPen(self.pen(color, width))
        scale = self.scale
        left, base = self.origin
        draw = self.painter.drawLine
        for x0, y0, x1, y1 in segments:
            draw(pya.QLineF(left + x0 * scale, base - y0 * scale, left + x1 * scale, base - y1 * scale))

    def text(self, x, y, string, size=11, color=None, bold=False, align="left", valign="baseline",
             background=None, pixels=False):
        # x and y in microns unless pixels is set
        font = pya.QFont("DejaVu Sans")
        font.setPixelSize(int(size))
        font.setBold(bold)
        self.painter.setFont(font)
        metrics = pya.QFontMetricsF(font)
        width = metrics.horizontalAdvance(string) if hasattr(metrics, "horizontalAdvance") else metrics.width(string)
        where = pya.QPointF(x, y) if pixels else self.point(x, y)
        left = where.x - {"left": 0, "center": width / 2, "right": width}[align]
        base = where.y + {"baseline": 0, "middle": metrics.ascent() / 2 - 1, "top": metrics.ascent()}[valign]
        if background is not None:
            self.painter.setPen(pya.QPen(pya.Qt.NoPen))
            self.painter.setBrush(pya.QBrush(background))
            self.painter.drawRect(pya.QRectF(left - 2, base - metrics.ascent() - 1, width + 4, metrics.height() + 2))
        self.painter.setPen(pya.QPen(color or pya.QColor(0, 0, 0)))
        self.painter.drawText(pya.QPointF(left, base), string)
        return width

    def swatch(self, x, y, color, label, size=13, kind="box", line=None):
        # legend entry at pixel x, y (top left of the swatch)
        if kind == "box":
            self.painter.setPen(self.pen(line or pya.QColor(60, 60, 60), 1.0))
            self.painter.setBrush(pya.QBrush(color))
            self.painter.drawRect(pya.QRectF(x, y, 22, 13))
        elif kind == "line":
            self.painter.setPen(self.pen(color, 3.0))
            self.painter.drawLine(pya.QLineF(x, y + 7, x + 22, y + 7))
        elif kind == "dash":
            self.painter.setPen(self.pen(color, 2.0, pya.Qt.DashLine))
            self.painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
            self.painter.drawRect(pya.QRectF(x + 1, y + 1, 20, 11))
        elif kind == "hatch":
            self.painter.setPen(self.pen(pya.QColor(90, 90, 90), 1.0))
            self.painter.setBrush(pya.QBrush(color, pya.Qt.BDiagPattern))
            self.painter.drawRect(pya.QRectF(x, y, 22, 13))
        self.text(x + 30, y + 11, label, size=size, pixels=True)

    def save(self, path):
        self.painter.end()
        if not self.image.save(path, "PNG"):
            raise SystemExit("layout_picture.py: could not write %s" % path)
        note("wrote %s (%d x %d)" % (path, self.image.width(), self.image.height()))


def color(hex_rgb, alpha=255):
    value = int(hex_rgb.lstrip("#"), 16)
    return pya.QColor((value >> 16) & 255, (value >> 8) & 255, value & 255, alpha)


def database_date(path):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))


def run_line(run, path):
    name = run if run else "unrecorded build"
    return "Run %s, %s of %s" % (name, os.path.basename(path), database_date(path))


def is_filler(master):
    return master.startswith(("FILLER", "DECAP", "TAPCELL"))


def pin_side(box, die):
    # the die edge a pin sits on, as (name, outward x, outward y)
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]))
    sign = -1 if area < 0 else 1
    xs = [p[0] for p in die]
    ys = [p[1] for p in die]
    names = {(0, -1): "south", (0, 1): "north", (-1, 0): "west", (1, 0): "east"}
    best = None
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        length = abs(x1 - x0) + abs(y1 - y0)
        if length == 0:
            continue
        normal = (sign * (y1 - y0) / length, -sign * (x1 - x0) / length)
        if x0 == x1 and min(y0, y1) - 0.5 <= y <= max(y0, y1) + 0.5:
            distance = abs(x - x0)
        elif y0 == y1 and min(x0, x1) - 0.5 <= x <= max(x0, x1) + 0.5:
            distance = abs(y - y0)
        else:
            continue
        if best is None or distance < best[0]:
            outer = (x0 == x1 and x0 in (min(xs), max(xs))) or (y0 == y1 and y0 in (min(ys), max(ys)))
            key = (round(normal[0]), round(normal[1]))
            name = names[key] if outer else "notch " + names[(-key[0], -key[1])]
            best = (distance, name, key)
    return best[1], best[2]


def tick(box, normal, length):
    # short stroke from a pin outward across its edge
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    return (x, y, x + normal[0] * length, y + normal[1] * length)


def edge_labels(canvas, groups, die_box, offset, size=11):
    # group labels outside each edge; a label that would overlap its
    # neighbour moves out by one line
    lanes = {}
    line = size + 3
    for (side, normal, label), boxes in sorted(groups.items(), key=lambda item: (
            item[0][0], min((b[0] + b[2]) / 2 if item[0][1][1] else (b[1] + b[3]) / 2 for b in item[1]))):
        xs = [(b[0] + b[2]) / 2 for b in boxes]
        ys = [(b[1] + b[3]) / 2 for b in boxes]
        x = sum(xs) / len(xs)
        y = sum(ys) / len(ys)
        font = pya.QFont("DejaVu Sans")
        font.setPixelSize(size)
        width = pya.QFontMetricsF(font).horizontalAdvance(label) / canvas.scale
        along = x if normal[1] else y
        ends = lanes.setdefault(side, [])
        lane = 0
        while lane < len(ends) and along - width / 2 < ends[lane] + 1.0:
            lane += 1
        if lane == len(ends):
            ends.append(0.0)
        ends[lane] = along + width / 2
        shift = offset + lane * line / canvas.scale
        if side.startswith("notch"):
            # into the notch, stacked, with a leader to the pins
            stacked = lanes.setdefault("notch", [])
            stacked.append(label)
            corner_x = min(xs) if normal[1] else max(xs)
            corner_y = min(ys) if normal[0] else max(ys)
            text_x = corner_x + 28.0
            text_y = corner_y + 10.0 + (len(stacked) - 1) * 2.2 * line / canvas.scale
            canvas.painter.setPen(canvas.pen(color("#000000"), 1.0))
            canvas.painter.drawLine(pya.QLineF(canvas.point(x, y), canvas.point(text_x - 1.0, text_y)))
            canvas.text(text_x, text_y, label, size=size, valign="middle", background=color("#ffffff", 230))
            continue
        elif normal[1]:
            edge_y = die_box[1] if normal[1] < 0 else die_box[3]
            canvas.text(x, edge_y + normal[1] * shift, label, size=size, align="center",
                        valign="top" if normal[1] < 0 else "baseline")
        else:
            edge_x = die_box[0] if normal[0] < 0 else die_box[2]
            canvas.painter.save()
            canvas.painter.translate(canvas.point(edge_x + normal[0] * shift, y))
            canvas.painter.rotate(-90 if normal[0] < 0 else 90)
            canvas.text(0, 0, label, size=size, align="center", valign="middle", pixels=True)
            canvas.painter.restore()


def inside(x, y, points):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def sram_boxes(stop_design, sizes):
    boxes = []
    for name, master, x, y, orient in stop_design.components:
        if master in sizes and master.startswith("fakeregfile"):
            size = oriented_size(sizes[master], orient)
            boxes.append((name, (x, y, x + size[0], y + size[1])))
    return boxes


def stop_instances(design):
    return sorted(c for c in design.components if c[1] == "ring_stop")


# ============================================================================
# Top floorplan
# ============================================================================

# Ring position and slot of each stop, and its vaults (doc/plan.rst, 4.1)
SLOTS = {
    "u_stop0": ("W0", "0, 1"), "u_stop1": ("W1", "2, 3"), "u_stop2": ("W3", "4, 5"),
    "u_stop3": ("W4", "6, 7"), "u_stop4": ("W5", "8, 9"), "u_stop5": ("E2", "10, 11"),
    "u_stop6": ("E1", "12, 13"), "u_stop7": ("E0", "14, 15"),
}
ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}

NET_CLASSES = [
    ("ring", "#d62728", "ring hops (stop to stop)"),
    ("vault", "#1f77b4", "vault buses (stop to die edge)"),
    ("host", "#2ca02c", "host buses (top logic to stops)"),
    ("link", "#9467bd", "link buses (south edge to top logic)"),
    ("config", "#ff7f0e", "AXI4-Lite and stop settings"),
    ("clock", "#17becf", "clock tree"),
    ("logic", "#7f7f7f", "top logic and control"),
]
CLASS_COLOR = {name: hex_rgb for name, hex_rgb, _ in NET_CLASSES}
CLASS_RANK = {name: rank for rank, (name, _, _) in enumerate(NET_CLASSES)}


def pin_class(name):
    if name.startswith("ring_"):
        return "ring"
    if name.startswith("vault"):
        return "vault"
    if name.startswith("host_"):
        return "host"
    if name.startswith("link"):
        return "link"
    if name.startswith(("cfg_", "ctl_", "stop_id")):
        return "config"
    if name == "clk":
        return "clock"
    return None


def classify_nets(design, stops):
    masters = {name: master for name, master, _, _, _ in design.components}
    classes = {}
    by_inst = {}
    for net, (connections, _) in design.nets.items():
        best = None
        for inst, pin in connections:
            if inst == "PIN":
                found = pin_class(pin)
            elif inst in stops:
                found = pin_class(pin)
            else:
                by_inst.setdefault(inst, []).append(net)
                found = None
            if found and (best is None or CLASS_RANK[found] < CLASS_RANK[best]):
                best = found
        if best is None and net.startswith("clknet"):
            best = "clock"
        if best:
            classes[net] = best

    # Repeater chains take the class of the bus they carry
    pending = sorted(classes, key=lambda net: CLASS_RANK[classes[net]])
    while pending:
        net = pending.pop()
        for inst, pin in design.nets[net][0]:
            if inst == "PIN" or inst in stops or not re.match(r"^(BUF|INV|HB)", masters.get(inst, "")):
                continue
            for other in by_inst.get(inst, []):
                if other not in classes:
                    classes[other] = classes[net]
                    pending.append(other)
    return classes


def floorplan_picture():
    top_def = setting("top_def")
    stop_def = setting("stop_def")
    out = setting("out")
    run = setting("run", "")
    sizes = read_macro_sizes(setting("lefs").split())

    stop = Design(stop_def, keep_component=lambda name, master: master.startswith("fakeregfile"))
    sizes["ring_stop"] = (stop.box[2] - stop.box[0], stop.box[3] - stop.box[1])
    srams = sram_boxes(stop, sizes)
    note("stop outline and %d SRAMs read" % len(srams))

    design = Design(top_def, nets=True, keep_component=lambda name, master: not is_filler(master))
    note("top read: %d cells, %d pins, %d nets" % (len(design.components), len(design.pins), len(design.nets)))
    stops = {c[0]: c for c in stop_instances(design)}
    classes = classify_nets(design, stops)
    note("nets classified")

    die_box = design.box
    margin = 26.0
    legend_width = 470
    scale = 1.85
    map_width = int((die_box[2] - die_box[0] + 2 * margin) * scale)
    map_height = int((die_box[3] - die_box[1] + 2 * margin) * scale)
    canvas = Canvas(map_width + legend_width, map_height + 70)
    canvas.map_window((die_box[0] - margin, die_box[1] - margin, die_box[2] + margin, die_box[3] + margin),
                      (0, 60, map_width, map_height))

    # Title
    canvas.text(16, 30, "ostracod_arb floorplan: stops, SRAMs, top region, pins and channel routing",
                size=19, bold=True, pixels=True)
    canvas.text(16, 52, run_line(run, top_def) + "; stops' SRAMs from %s" % os.path.basename(stop_def),
                size=13, pixels=True, color=color("#444444"))

    # Die, notch and top region
    canvas.draw_polygon(design.die, fill=color("#f6f5f0"))
    notch = (die_box[2] / 2, die_box[3] / 2, die_box[2], die_box[3])
    notch_points = [p for p in design.die]
    if len(design.die) > 4:
        canvas.draw_box(notch, fill=color("#b0b0b0"), brush_style=pya.Qt.BDiagPattern)
    stop_boxes = {}
    for name, (_, master, x, y, orient) in stops.items():
        size = oriented_size(sizes["ring_stop"], orient)
        stop_boxes[name] = (x, y, x + size[0], y + size[1])
    west = sorted(b for n, b in stop_boxes.items() if b[0] < die_box[2] / 4)
    region = None
    below = [b for b in west if b[3] <= die_box[3] / 2]
    above = [b for b in west if b[1] >= die_box[3] / 2 - 1]
    if below and above:
        low = max(below, key=lambda b: b[3])
        high = min(above, key=lambda b: b[1])
        region = (min(low[0], high[0]), low[3], max(low[2], high[2]), high[1])
        canvas.draw_box(region, fill=color("#fbecd0"))

    # Stops and their SRAMs
    for name, box in stop_boxes.items():
        _, master, x, y, orient = stops[name]
        canvas.draw_box(box, fill=color("#dbe6f2"))
        for _, sram in srams:
            placed = place_box(sram, (x, y), orient, sizes["ring_stop"])
            canvas.draw_box(placed, fill=color("#5b6f8c"), line=color("#2d3a4d"), width=0.8)

    # Top cells
    cells = []
    for name, master, x, y, orient in design.components:
        if master in sizes and master != "ring_stop":
            width, height = oriented_size(sizes[master], orient)
            cells.append((x, y, x + width, y + height))
    canvas.fill_boxes(cells, color("#6b6b6b", 150), minimum=0.9)
    note("%d top cells drawn" % len(cells))

    # Channel routing: M7 faint, M2 to M6 by bus
    layers = {}
    for net, (_, wires) in design.nets.items():
        group = classes.get(net, "logic")
        for layer, x0, y0, x1, y1 in wires:
            layers.setdefault((layer == "M7", group), []).append((x0, y0, x1, y1))
    for name, _, _ in reversed(NET_CLASSES):
        canvas.draw_lines(layers.get((True, name), []), color(CLASS_COLOR[name], 22), width=0.6)
    for name, _, _ in reversed(NET_CLASSES):
        canvas.draw_lines(layers.get((False, name), []), color(CLASS_COLOR[name], 110), width=0.7)
    note("%d wire segments drawn" % sum(len(v) for v in layers.values()))

    # Outlines
    for name, box in stop_boxes.items():
        canvas.draw_box(box, line=color("#1d3557"), width=1.6)
    if region:
        canvas.draw_box(region, line=color("#c77700"), width=2.0, style=pya.Qt.DashLine)
    canvas.draw_polygon(design.die, line=color("#000000"), width=2.0)

    # Pins by edge, as strokes out of the die
    pin_strokes = {}
    pin_groups = {}
    for name, layer, box in design.pins:
        side, normal = pin_side(box, design.die)
        group = pin_class(name) or "logic"
        pin_strokes.setdefault(group, []).append(tick(box, normal, 7.0))
        match = re.match(r"^(link|vault)(\d+)_", name)
        if match:
            label = "%s %s" % (match.group(1), match.group(2))
        elif name.startswith("cfg_") and name != "cfg_rst_n":
            label = "AXI4-Lite %s channels, %s" % (("read", side) if normal == (0, 1) else ("write", side))
        else:
            label = "clk, resets, test, scan"
        pin_groups.setdefault((side, normal, label), []).append(box)
    for group, strokes in pin_strokes.items():
        canvas.draw_lines(strokes, color(CLASS_COLOR[group]), width=1.0)
    edge_labels(canvas, {(side, normal, label if label.startswith(("vault", "link")) else "%s (%d)" % (label, len(boxes))): boxes
                         for (side, normal, label), boxes in pin_groups.items()}, die_box, 13.0)

    # Stop labels
    for name, box in stop_boxes.items():
        _, _, _, _, orient = stops[name]
        slot, vaults = SLOTS.get(name, ("?", "?"))
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        ring = re.sub(r"\D", "", name)
        canvas.text(x, y + 3, "%s   slot %s" % (name, slot), size=16, bold=True, align="center",
                    background=color("#ffffff", 210))
        canvas.text(x, y - 13, "ring position %s, %s, vaults %s" % (ring, ORIENT_NAMES.get(orient, orient), vaults),
                    size=12, align="center", background=color("#ffffff", 210))
    if region:
        canvas.text((region[0] + region[2]) / 2, (region[1] + region[3]) / 2 + 3, "slot W2: top region",
                    size=16, bold=True, align="center", background=color("#ffffff", 210))
        canvas.text((region[0] + region[2]) / 2, (region[1] + region[3]) / 2 - 13,
                    "link ingress and egress, interleave table, AXI4-Lite", size=12, align="center",
                    background=color("#ffffff", 210))
    if len(design.die) > 4:
        canvas.text((notch[0] + notch[2]) / 2, (notch[1] + notch[3]) / 2 + 20, "notch", size=18, bold=True,
                    align="center", background=color("#ffffff", 220))
        canvas.text((notch[0] + notch[2]) / 2, (notch[1] + notch[3]) / 2, "test and repair controller",
                    size=12, align="center", background=color("#ffffff", 220))
        canvas.text((notch[0] + notch[2]) / 2, (notch[1] + notch[3]) / 2 - 16,
                    "%.3f x %.3f um, not part of the block" % (notch[2] - notch[0], notch[3] - notch[1]),
                    size=12, align="center", background=color("#ffffff", 220))

    # Legend
    left = map_width + 10
    top = 90
    canvas.text(left, top, "Legend", size=16, bold=True, pixels=True)
    top += 16
    entries = [
        ("box", color("#dbe6f2"), "ring stop (hardened partition), outline in dark blue", color("#1d3557")),
        ("box", color("#5b6f8c"), "SRAM 128x64, eight per stop in one row", None),
        ("dash", color("#c77700"), "slot W2, top region with the top's own logic", None),
        ("box", color("#6b6b6b"), "top's standard cells (fill and taps left out)", None),
        ("hatch", color("#b0b0b0"), "notch, outside the die", None),
    ]
    for kind, fill, label, line in entries:
        canvas.swatch(left, top, fill, label, kind=kind, line=line)
        top += 22
    top += 12
    canvas.text(left, top, "Top routing on M2 to M6, by bus", size=14, bold=True, pixels=True)
    top += 10
    for name, hex_rgb, label in NET_CLASSES:
        canvas.swatch(left, top, color(hex_rgb), label, kind="line")
        top += 22
    top += 6
    for line in ("M7 drawn faint: over a stop the top routes", "on M7 alone, which would hide the stop.",
                 "Pins are drawn as 7 um strokes out of the die", "in their bus colour. Each vault bus and each",
                 "link has 260 pins (128-bit flits both ways).",
                 "Buses through repeaters take the class of", "the stop or die pin they reach."):
        canvas.text(left, top + 12, line, size=12, pixels=True, color=color("#333333"))
        top += 17
    top += 14
    canvas.text(left, top, "Die %.3f x %.3f um, notch in the northeast" % (die_box[2] - die_box[0], die_box[3] - die_box[1]),
                size=12, pixels=True)
    top += 18
    canvas.text(left, top, "Stop %.3f x %.3f um; R0 base, MY mirrored, R180 rotated" % sizes["ring_stop"],
                size=12, pixels=True)
    top += 28

    # Scale bar of 50 um
    bar = 50.0 * canvas.scale
    canvas.painter.setPen(canvas.pen(color("#000000"), 2.0))
    canvas.painter.drawLine(pya.QLineF(left, top, left + bar, top))
    canvas.painter.drawLine(pya.QLineF(left, top - 5, left, top + 5))
    canvas.painter.drawLine(pya.QLineF(left + bar, top - 5, left + bar, top + 5))
    canvas.text(left + bar + 8, top + 4, "50 um", size=12, pixels=True)
    canvas.save(out)


# ============================================================================
# Stop
# ============================================================================

STOP_GROUPS = [
    ("ring_cw_in", r"^g_ring_input\\?\[0\\?\]", "#e377c2", "ring input buffers, clockwise"),
    ("ring_ccw_in", r"^g_ring_input\\?\[1\\?\]", "#9467bd", "ring input buffers, counter-clockwise"),
    ("ring_cw_out", r"^g_ring_output\\?\[0\\?\]", "#d62728", "ring output allocator, clockwise"),
    ("ring_ccw_out", r"^g_ring_output\\?\[1\\?\]", "#8c564b", "ring output allocator, counter-clockwise"),
    ("request", r"^g_request", "#1f77b4", "vault request queues and outputs"),
    ("response", r"^g_response", "#17becf", "vault response (ring injection) queues"),
    ("vault_alloc", r"^g_vault_allocation", "#2ca02c", "vault port allocators"),
    ("host", r"^u_host_", "#ff7f0e", "host request FIFO, allocator and output"),
    ("settings", r"^u_(settings|window_timer|reset_stage)", "#bcbd22", "settings, window timer, reset"),
    ("clock", r"^clkbuf|^clkgate|^clk", "#000000", "clock tree buffers"),
]

STOP_PIN_GROUPS = [
    (r"^ring_cw_in", "ring cw in", "#e377c2"), (r"^ring_cw_out", "ring cw out", "#d62728"),
    (r"^ring_ccw_in", "ring ccw in", "#9467bd"), (r"^ring_ccw_out", "ring ccw out", "#8c564b"),
    (r"^host_req", "host request", "#ff7f0e"), (r"^host_rsp", "host response", "#e6a000"),
    (r"^vault0_", "vault port 0", "#1f77b4"), (r"^vault1_", "vault port 1", "#17becf"),
    (r"^(ctl_|stop_id)", "settings", "#bcbd22"), (r".", "clock, reset, scan", "#000000"),
]


def stop_picture():
    stop_def = setting("stop_def")
    out = setting("out")
    run = setting("run", "")
    sizes = read_macro_sizes(setting("lefs").split())
    design = Design(stop_def, keep_component=lambda name, master: not is_filler(master))
    note("stop read: %d cells, %d pins" % (len(design.components), len(design.pins)))
    srams = sram_boxes(design, sizes)

    die_box = design.box
    margin = 9.0
    scale = 7.2
    map_width = int((die_box[2] - die_box[0] + 2 * margin) * scale)
    map_height = int((die_box[3] - die_box[1] + 2 * margin) * scale)
    legend_height = 200
    canvas = Canvas(map_width, map_height + 66 + legend_height)
    canvas.map_window((die_box[0] - margin, die_box[1] - margin, die_box[2] + margin, die_box[3] + margin),
                      (0, 60, map_width, map_height))
    canvas.text(16, 28, "ring_stop: SRAM row, standard cells by module, pins by side", size=19, bold=True, pixels=True)
    canvas.text(16, 50, run_line(run, stop_def) + "; fill and tap cells left out", size=13, pixels=True,
                color=color("#444444"))

    canvas.draw_polygon(design.die, fill=color("#f6f5f0"), line=color("#000000"), width=1.6)

    # Cells by module: registers keep their module's name, the other cells by name where they have one
    groups = {name: [] for name, _, _, _ in STOP_GROUPS}
    unnamed = []
    for name, master, x, y, orient in design.components:
        if master not in sizes or master.startswith("fakeregfile"):
            continue
        width, height = oriented_size(sizes[master], orient)
        box = (x, y, x + width, y + height)
        for group, pattern, _, _ in STOP_GROUPS:
            if re.match(pattern, name):
                groups[group].append(box)
                break
        else:
            unnamed.append(box)
    canvas.fill_boxes(unnamed, color("#b5b5b5"))
    for group, _, hex_rgb, _ in STOP_GROUPS:
        canvas.fill_boxes(groups[group], color(hex_rgb, 230))
    note("%d named and %d unnamed cells drawn" % (sum(len(v) for v in groups.values()), len(unnamed)))

    # SRAM row
    for name, box in srams:
        canvas.draw_box(box, fill=color("#3d4b5f"), line=color("#10161f"), width=1.2)
        short = name.replace("\\", "")
        match = re.match(r"^g_(request|response)\[(\d)\]\.u_queue\.u_sram\.u_(low|high)", short)
        label = "%s %s %s" % (match.group(1), match.group(2), match.group(3)) if match else short
        canvas.painter.save()
        canvas.painter.translate(canvas.point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        canvas.painter.rotate(-90)
        canvas.text(0, 0, label, size=13, bold=True, align="center", valign="middle", pixels=True,
                    color=color("#ffffff"))
        canvas.painter.restore()

    # Pins as strokes out of the outline
    strokes = {}
    places = {}
    for name, layer, box in design.pins:
        side, normal = pin_side(box, design.die)
        for pattern, label, hex_rgb in STOP_PIN_GROUPS:
            if re.match(pattern, name):
                strokes.setdefault(hex_rgb, []).append(tick(box, normal, 5.0))
                places.setdefault((side, normal, label), []).append(box)
                break
    for hex_rgb, lines in strokes.items():
        canvas.draw_lines(lines, color(hex_rgb), width=1.0)
    edge_labels(canvas, {(side, normal, "%s (%d)" % (label, len(boxes))): boxes
                         for (side, normal, label), boxes in places.items()}, die_box, 6.2, size=12)

    # Legend
    top = map_height + 80
    canvas.text(16, top, "Cells by module", size=15, bold=True, pixels=True)
    column = 0
    row = 0
    for group, _, hex_rgb, label in STOP_GROUPS:
        canvas.swatch(16 + column * 430, top + 12 + row * 22, color(hex_rgb), label)
        row += 1
        if row == 4:
            row = 0
            column += 1
    canvas.swatch(16 + column * 430, top + 12 + row * 22, color("#b5b5b5"),
                  "cells synthesis left without a module name")
    row += 1
    canvas.swatch(16 + column * 430, top + 12 + row * 22, color("#3d4b5f"), "SRAM 128x64 (pairs: low, high)")
    canvas.text(16, top + 120, "Pins are drawn as 5 um strokes out of the outline in their group's colour, "
                "labelled with the group and its pin count.", size=12, pixels=True, color=color("#333333"))
    canvas.text(16, top + 138, "Stop %.3f x %.3f um in its base orientation (R0), north up; "
                "the top places it as R0, MY or R180." % (die_box[2] - die_box[0], die_box[3] - die_box[1]),
                size=12, pixels=True, color=color("#333333"))
    bar = 20.0 * canvas.scale
    y = top + 166
    canvas.painter.setPen(canvas.pen(color("#000000"), 2.0))
    canvas.painter.drawLine(pya.QLineF(16, y, 16 + bar, y))
    canvas.painter.drawLine(pya.QLineF(16, y - 5, 16, y + 5))
    canvas.painter.drawLine(pya.QLineF(16 + bar, y - 5, 16 + bar, y + 5))
    canvas.text(24 + bar, y + 4, "20 um", size=12, pixels=True)
    canvas.save(out)


# ============================================================================
# Congestion at the notch corner
# ============================================================================

def read_grid(path):
    grid = {"layers": {}}
    layer = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("x", "y"):
                grid[words[0]] = [int(w) for w in words[1:]]
            elif words[0] in ("dbu", "die", "design", "database"):
                grid[words[0]] = words[1:]
            elif words[0] == "layer":
                layer = words[1]
                grid["layers"][layer] = {"direction": words[2], "capacity": {}, "usage": {}}
            elif words[0] in ("capacity", "usage"):
                grid["layers"][layer][words[0]][int(words[1])] = [int(w) for w in words[2:]]
    return grid


HEAT = [(0.0, "#f7fbff"), (0.4, "#c6dbef"), (0.6, "#fee391"), (0.75, "#fe9929"), (0.9, "#e31a1c"),
        (1.0, "#800026"), (1.2, "#3f007d")]


def heat_color(ratio):
    for (low, low_hex), (high, high_hex) in zip(HEAT, HEAT[1:]):
        if ratio <= high:
            share = max(0.0, (ratio - low) / (high - low))
            a = color(low_hex)
            b = color(high_hex)
            return pya.QColor(int(a.red + (b.red - a.red) * share), int(a.green + (b.green - a.green) * share),
                              int(a.blue + (b.blue - a.blue) * share))
    return color(HEAT[-1][1])


def congestion_picture():
    top_def = setting("top_def")
    grid_file = setting("grid")
    out = setting("out")
    run = setting("run", "")
    window = [float(v) for v in setting("window", "115 235 295 395").split()]

    design = Design(top_def, keep_component=lambda name, master: master == "ring_stop")
    stop = Design(setting("stop_def"), keep_component=lambda name, master: False)
    stop_size = (stop.box[2] - stop.box[0], stop.box[3] - stop.box[1])
    grid = read_grid(grid_file)
    dbu = float(grid["dbu"][0])
    note("grid %d x %d read" % (len(grid["x"]), len(grid["y"])))

    stop_boxes = {}
    for name, master, x, y, orient in stop_instances(design):
        width, height = oriented_size(stop_size, orient)
        stop_boxes[name] = (x, y, x + width, y + height)

    # Per gcell: used over available tracks in each direction, on the layers the top may route there
    # (M7 alone over a stop, M2 to M7 elsewhere); the worse direction is drawn
    xs = [v / dbu for v in grid["x"]] + [float(grid["die"][2]) / dbu]
    ys = [v / dbu for v in grid["y"]] + [float(grid["die"][3]) / dbu]
    routing = [name for name, layer in grid["layers"].items() if name in ("M2", "M3", "M4", "M5", "M6", "M7")]

    def inside_stop(x, y):
        for box in stop_boxes.values():
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return True
        return False

    def ratio_at(ix, iy, cx, cy):
        over_stop = inside_stop(cx, cy)
        worst = 0.0
        which = ""
        for direction in ("HORIZONTAL", "VERTICAL"):
            used = 0
            available = 0
            for name in routing:
                layer = grid["layers"][name]
                if layer["direction"] != direction or (over_stop and name != "M7"):
                    continue
                available += layer["capacity"][iy][ix]
                used += layer["usage"][iy][ix]
            if available and used / available > worst:
                worst = used / available
                which = direction
        return worst, which

    map_scale = 1000.0 / max(window[2] - window[0], window[3] - window[1])
    frame = (20, 90, (window[2] - window[0]) * map_scale, (window[3] - window[1]) * map_scale)
    canvas = Canvas(1420, int(frame[1] + frame[3] + 30))
    canvas.map_window(window, frame)
    canvas.text(16, 30, "ostracod_arb routing congestion at the notch corner (global route)", size=19, bold=True,
                pixels=True)
    canvas.text(16, 52, run_line(run, grid["database"][0]) + "; gcell capacity and usage that the global router "
                "stored in it", size=13, pixels=True, color=color("#444444"))
    canvas.text(16, 72, "Window x %g to %g um, y %g to %g um; gcell %.2f um" % (
        window[0], window[2], window[1], window[3], xs[1] - xs[0]), size=13, pixels=True, color=color("#444444"))

    def heat_map(box, step):
        # gcells of box, in blocks of step x step gcells (mean), with figures of the channels
        figures = {"over": 0, "high": 0, "cells": 0, "worst": (0.0, None)}
        low_x = max(0, next(i for i in range(len(xs) - 1) if xs[i + 1] > box[0]))
        low_y = max(0, next(i for i in range(len(ys) - 1) if ys[i + 1] > box[1]))
        for iy in range(low_y, len(ys) - 1, step):
            if ys[iy] > box[3]:
                break
            for ix in range(low_x, len(xs) - 1, step):
                if xs[ix] > box[2]:
                    break
                ratios = []
                for jy in range(iy, min(iy + step, len(ys) - 1)):
                    for jx in range(ix, min(ix + step, len(xs) - 1)):
                        cx = (xs[jx] + xs[jx + 1]) / 2
                        cy = (ys[jy] + ys[jy + 1]) / 2
                        if not inside(cx, cy, design.die):
                            continue
                        ratio, direction = ratio_at(jx, jy, cx, cy)
                        ratios.append(ratio)
                        if step == 1 and not inside_stop(cx, cy):
                            figures["cells"] += 1
                            figures["over"] += ratio > 1.0
                            figures["high"] += ratio > 0.9
                            if ratio > figures["worst"][0]:
                                figures["worst"] = (ratio, (cx, cy, direction))
                if ratios:
                    top_y = ys[min(iy + step, len(ys) - 1)]
                    right_x = xs[min(ix + step, len(xs) - 1)]
                    canvas.draw_box((xs[ix], ys[iy], right_x, top_y), fill=heat_color(sum(ratios) / len(ratios)))
        return figures

    canvas.painter.save()
    canvas.painter.setClipRect(pya.QRectF(*frame))
    canvas.painter.setRenderHint(pya.QPainter.Antialiasing, False)
    canvas.draw_box(window, fill=color("#d9d9d9"))
    counts = heat_map(window, 1)
    canvas.painter.setRenderHint(pya.QPainter.Antialiasing, True)
    worst = counts["worst"]
    note("heat map drawn")

    # Notch, stops and top region over the map
    notch = (design.box[2] / 2, design.box[3] / 2, design.box[2], design.box[3])
    canvas.draw_box(notch, fill=color("#ffffff"), brush_style=pya.Qt.SolidPattern)
    canvas.draw_box(notch, fill=color("#9a9a9a"), brush_style=pya.Qt.BDiagPattern)
    for name, box in stop_boxes.items():
        canvas.draw_box(box, line=color("#1d3557"), width=2.2)
    canvas.draw_polygon(design.die, line=color("#000000"), width=2.5)
    west = sorted(b for n, b in stop_boxes.items() if b[0] < design.box[2] / 4)
    below = [b for b in west if b[3] <= design.box[3] / 2]
    above = [b for b in west if b[1] >= design.box[3] / 2 - 1]
    region_box = None
    if below and above:
        low = max(below, key=lambda b: b[3])
        high = min(above, key=lambda b: b[1])
        region_box = (min(low[0], high[0]), low[3], max(low[2], high[2]), high[1])
        canvas.draw_box(region_box, line=color("#c77700"), width=2.2, style=pya.Qt.DashLine)
    for name, box in stop_boxes.items():
        slot = SLOTS.get(name, ("?", ""))[0]
        cx = min(max((box[0] + box[2]) / 2, window[0] + 25), window[2] - 25)
        cy = min(max((box[1] + box[3]) / 2, window[1] + 8), window[3] - 8)
        if box[2] > window[0] and box[0] < window[2] and box[3] > window[1] and box[1] < window[3]:
            canvas.text(cx, cy, "%s (%s), M7 only" % (name, slot), size=15, bold=True, align="center",
                        valign="middle", background=color("#ffffff", 210))
    if region_box:
        canvas.text(window[0] + 30, (region_box[1] + region_box[3]) / 2, "slot W2, top region", size=15, bold=True,
                    align="center", valign="middle", background=color("#ffffff", 210))
    corner = (notch[0], notch[1])
    canvas.painter.setPen(canvas.pen(color("#000000"), 1.5))
    canvas.painter.drawLine(pya.QLineF(canvas.point(corner[0], corner[1]), canvas.point(corner[0] + 14, corner[1] + 14)))
    canvas.text(corner[0] + 15, corner[1] + 15, "inner corner of the notch (%.1f, %.1f)" % corner, size=13,
                background=color("#ffffff", 230))
    canvas.text(min(notch[2], window[2]) - 4, corner[1] - 14, "strip under the notch: W5 to E2 hop, host sides of E0 to E2",
                size=13, align="right", valign="middle", background=color("#ffffff", 220))
    canvas.painter.save()
    canvas.painter.translate(canvas.point(corner[0] - 6, min(notch[3], window[3]) - 60))
    canvas.painter.rotate(-90)
    canvas.text(0, 0, "channel along the notch's west edge", size=13, align="center", valign="middle",
                pixels=True, background=color("#ffffff", 220))
    canvas.painter.restore()
    canvas.text((max(notch[0], window[0]) + min(notch[2], window[2])) / 2,
                (max(notch[1], window[1]) + min(notch[3], window[3])) / 2, "notch (outside the die)", size=16,
                bold=True, align="center", valign="middle", background=color("#ffffff", 230))
    canvas.painter.restore()
    canvas.painter.setPen(canvas.pen(color("#000000"), 1.0))
    canvas.painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    canvas.painter.drawRect(pya.QRectF(*frame))

    # Colour scale and figures
    left = int(frame[0] + frame[2]) + 40
    top = 104
    canvas.text(left, top, "Used / available tracks", size=15, bold=True, pixels=True)
    canvas.text(left, top + 18, "worse direction of each gcell", size=12, pixels=True, color=color("#333333"))
    steps = [0.0, 0.2, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9, 1.0, 1.1, 1.2]
    bar_top = top + 32
    for i in range(200):
        ratio = 1.2 * (1 - i / 199.0)
        canvas.painter.setPen(canvas.pen(heat_color(ratio), 1.6))
        canvas.painter.drawLine(pya.QLineF(left, bar_top + i * 1.5, left + 30, bar_top + i * 1.5))
    for ratio in steps:
        y = bar_top + (1 - ratio / 1.2) * 199 * 1.5
        canvas.painter.setPen(canvas.pen(color("#000000"), 1.0))
        canvas.painter.drawLine(pya.QLineF(left + 30, y, left + 36, y))
        canvas.text(left + 40, y + 4, "%d%%" % round(ratio * 100), size=12, pixels=True)
    # Whole die, with the window marked
    inset_scale = 190.0 / (design.box[2] - design.box[0])
    inset = (left + 130, 136, (design.box[2] - design.box[0]) * inset_scale, (design.box[3] - design.box[1]) * inset_scale)
    canvas.map_window(design.box, inset)
    canvas.painter.setRenderHint(pya.QPainter.Antialiasing, False)
    heat_map(design.box, 4)
    canvas.painter.setRenderHint(pya.QPainter.Antialiasing, True)
    for name, box in stop_boxes.items():
        canvas.draw_box(box, line=color("#1d3557"), width=1.0)
    canvas.draw_polygon(design.die, line=color("#000000"), width=1.2)
    canvas.draw_box(window, line=color("#000000"), width=2.0)
    canvas.draw_box(window, line=color("#ffffff"), width=1.0, style=pya.Qt.DotLine)
    canvas.text(inset[0], inset[1] + inset[3] + 18, "Whole die, window marked", size=12, bold=True, pixels=True)
    canvas.text(inset[0], inset[1] + inset[3] + 34, "4 x 4 gcell blocks, mean", size=12, pixels=True,
                color=color("#333333"))
    top = max(bar_top + 316, 136 + inset[3] + 56)
    canvas.swatch(left, top, color("#d9d9d9"), "outside the die")
    canvas.swatch(left, top + 22, color("#1d3557"), "ring stop outline", kind="line")
    canvas.swatch(left, top + 44, color("#c77700"), "slot W2, top region", kind="dash")
    canvas.swatch(left, top + 66, color("#9a9a9a"), "notch", kind="hatch")
    top += 106
    lines = [
        "Layers M2 to M7 in the channels and W2,",
        "M7 alone over a stop, which blocks",
        "M1 to M6 (full columns there are the",
        "M7 power stripes). Usage counts the",
        "tracks that wires, the power grid and",
        "obstructions take.",
        "",
        "Channels and W2 in this window:",
        "%d gcells, %d above 90%%, %d above 100%%." % (counts["cells"], counts["high"], counts["over"]),
    ]
    if worst[1]:
        lines += ["Worst %.0f%% at (%.1f, %.1f) um, %s." % (worst[0] * 100, worst[1][0], worst[1][1],
                                                            worst[1][2].lower())]
    for line in lines:
        canvas.text(left, top, line, size=12, pixels=True, color=color("#222222"))
        top += 17

    note("channels in window: %d gcells, %d over 90%%, %d over 100%%, worst %.3f at %s" % (
        counts["cells"], counts["high"], counts["over"], worst[0], worst[1]))
    canvas.save(out)


# An error leaves a painter open on its image, whose teardown then crashes the
# host, so the traceback is printed and the process ends at once
PICTURES = {"floorplan": floorplan_picture, "stop": stop_picture, "congestion": congestion_picture}
try:
    PICTURES[setting("picture")]()
except BaseException:
    traceback.print_exc()
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(1)
