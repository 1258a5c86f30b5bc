import collections
import re

import pya

# units by their top-level instance names
UNITS = [
    ("input register", "#8c564b", ["u_input"]),
    ("prefilter", "#9467bd", ["u_prefilter"]),
    ("equalizer A", "#1f5fbf", ["u_eq_a"]),
    ("equalizer B", "#2ca02c", ["u_eq_b"]),
    ("formatter A", "#17becf", ["u_fmt_a"]),
    ("formatter B", "#bcbd22", ["u_fmt_b"]),
    ("tap loader", "#ffbf00", ["u_taps", "u_prof_a_ram", "u_prof_b_ram"]),
    ("reference capture", "#ff7f0e", ["u_ref_capture", "u_ref_a_ram", "u_ref_b_ram"]),
    ("feedback capture", "#d62728", ["u_fb_capture", "u_fb_lo_ram", "u_fb_hi_ram"]),
    ("LMS engine", "#e377c2", ["u_lms"]),
    ("feedback control", "#c5b0d5", ["u_fb_ctrl"]),
    ("register block", "#006d6d", ["u_regs"]),
    ("crossings and reset synchronizers", "#7f7f3f", ["u_tx_config", "*_cdc", "*_rst_sync"]),
    ("clock controllers", "#000000", ["u_tx_occ", "u_fb_occ", "u_h_mux"]),
]
BUFFERS = ("clock tree and repair buffers", "#9e9e9e")

MACRO_ROLES = {
    "u_ref_a_ram": "reference A",
    "u_ref_b_ram": "reference B",
    "u_fb_lo_ram": "feedback low",
    "u_fb_hi_ram": "feedback high",
    "u_prof_a_ram": "profile A",
    "u_prof_b_ram": "profile B",
}

# physical-only cells, left out of the picture
PHYSICAL = re.compile(r"^(FILLER|TAP_|PHY_EDGE)")
ANONYMOUS = re.compile(r"^_\d+_$")


def unit_of(instance):
    for index, (_, _, patterns) in enumerate(UNITS):
        for pattern in patterns:
            if instance == pattern or pattern.startswith("*") and instance.endswith(pattern[1:]):
                return index
    return None


def read_lef(paths):
    sizes = {}
    directions = collections.defaultdict(dict)
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and pin is None and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif pin and words[0] == "USE" and words[1] in ("CLOCK", "POWER", "GROUND"):
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, directions, blocks


def read_def(path):
    components = {}
    pins = {}
    nets = []
    die = None
    section = None
    statement = []
    tokens = []
    collecting = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = tuple(numbers[:4])
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if section == "NETS":
                # connections come first, the routing after the first '+'
                if words[0] == "-":
                    tokens, collecting = words[2:], True
                elif collecting:
                    tokens.extend(words)
                if collecting and ("+" in words or words[-1] == ";"):
                    end = tokens.index("+") if "+" in tokens else len(tokens)
                    nets.append([(tokens[index + 1], tokens[index + 2])
                                 for index in range(end) if tokens[index] == "(" and tokens[index + 1] != "PIN"])
                    collecting = False
                continue
            if words[0] == "-":
                statement = words[1:]
            else:
                statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                for keyword in ("PLACED", "FIXED"):
                    if keyword in statement:
                        at = statement.index(keyword)
                        x, y = int(statement[at + 2]), int(statement[at + 3])
                        components[statement[0]] = (statement[1], x, y, statement[at + 5])
            elif section == "PINS":
                for keyword in ("PLACED", "FIXED"):
                    if keyword in statement:
                        at = statement.index(keyword)
                        pins[statement[0]] = (int(statement[at + 2]), int(statement[at + 3]))
    return die, components, pins, nets


def label_cells(components, directions, blocks, nets):
    # only the registers keep their instance names in the flat netlist, so a gate takes the unit
    # of most of the registers it feeds, found level by level back from them, and a gate that feeds
    # no register takes the unit of its drivers. clock and scan pins are not followed, since they
    # tie every unit together.
    loads = collections.defaultdict(list)
    fanin = collections.defaultdict(list)
    for net in nets:
        driver = None
        sinks = []
        for instance, pin in net:
            if instance not in components:
                continue
            direction = directions.get(components[instance][0], {}).get(pin)
            if direction == "OUTPUT":
                driver = instance
            elif direction == "INPUT" and pin not in ("SE", "SI"):
                sinks.append(instance)
        if driver is None:
            continue
        for sink in sinks:
            fanin[sink].append(driver)
            loads[driver].append(sink)

    labels = {}
    for name in components:
        instance = name.split(".", 1)[0]
        if "." in name and unit_of(instance) is not None and components[name][0] not in blocks:
            labels[name] = instance
    named = set(labels)

    def spread(neighbours):
        frontier = list(labels)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for other in neighbours[name]:
                    if other not in labels:
                        votes[other][labels[name]] += 1
            for name, count in votes.items():
                labels[name] = count.most_common(1)[0][0]
            frontier = list(votes)

    spread(fanin)
    spread(loads)
    return labels, named


def pen(colour, width):
    line = pya.QPen(pya.QColor(colour))
    line.setWidthF(width)
    line.setJoinStyle(pya.Qt.MiterJoin)
    return line


# DEF coordinates, y up, onto image pixels
class Canvas:
    def __init__(self, die, width, margins, legend_height):
        left, bottom, right, top = die
        self.die = die
        self.margins = margins
        self.scale = (width - margins[0] - margins[2]) / (right - left)
        self.die_height = (top - bottom) * self.scale
        self.height = round(margins[1] + self.die_height + margins[3] + legend_height)
        self.image = pya.QImage(width, self.height, pya.QImage.Format_RGB32)
        self.image.fill(pya.QColor("#ffffff"))
        self.painter = pya.QPainter(self.image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing)
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing)

    def x(self, value):
        return self.margins[0] + (value - self.die[0]) * self.scale

    def y(self, value):
        return self.margins[1] + (self.die[3] - value) * self.scale

    def rectangle(self, box, fill=None, frame=None, width=1.0):
        left, top = self.x(box[0]), self.y(box[3])
        rectangle = pya.QRectF(left, top, self.x(box[2]) - left, self.y(box[1]) - top)
        if fill:
            self.painter.fillRect(rectangle, pya.QColor(fill))
        if frame:
            self.painter.setPen(pen(frame, width))
            self.painter.setBrush(pya.QBrush())
            self.painter.drawRect(rectangle)

    def text(self, string, x, y, size, anchor="left", colour="#000000", bold=False, rotate=False):
        # the anchor lies on the base line, at its start, centre or end
        font = pya.QFont("DejaVu Sans")
        font.setPixelSize(size)
        font.setBold(bold)
        self.painter.setFont(font)
        self.painter.setPen(pya.QColor(colour))
        length = pya.QFontMetricsF(font).horizontalAdvance(string)
        offset = {"left": 0.0, "centre": -length / 2, "right": -length}[anchor]
        self.painter.save()
        self.painter.translate(x, y)
        if rotate:
            self.painter.rotate(-90)
        self.painter.drawText(pya.QPointF(offset, 0), string)
        self.painter.restore()

    def save(self, path):
        self.painter.end()
        self.image.setText("Software", "flow/picture.py, run by make picture")
        if not self.image.save(path, "PNG"):
            raise RuntimeError(f"cannot write {path}")


def draw(def_file, image, lef_files, width=900):
    sizes, directions, blocks = read_lef(lef_files)
    die, components, pins, nets = read_def(def_file)
    if die is None or not components or not pins:
        raise RuntimeError(f"{def_file}: no die area, components or pins")
    labels, named = label_cells(components, directions, blocks, nets)

    text_size = 13
    legend_rows = 5
    canvas = Canvas(die, width, (34, 36, 34, 40), legend_rows * 20 + 12)
    scale = canvas.scale
    left, bottom, right, top = die
    canvas.rectangle(die, fill="#f2f2f2", frame="#505050")

    # cells, the flow's buffers first and grey
    colours = [unit[1] for unit in UNITS]
    shapes = collections.defaultdict(list)
    controllers = {}
    macros = []
    for name, (master, x, y, orient) in components.items():
        if PHYSICAL.match(name):
            continue
        if master not in sizes:
            raise RuntimeError(f"{master}: not in the LEF files")
        cell_width, cell_height = (round(value * 1000) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = (x, y, x + cell_width, y + cell_height)
        if master in blocks:
            macros.append((name, box))
            continue
        instance = labels.get(name) if ANONYMOUS.match(name) or name in named else None
        unit = unit_of(instance) if instance else None
        shapes[unit].append(box)
        if name in named and UNITS[unit][0] == "clock controllers":
            old = controllers.get(instance, box)
            controllers[instance] = (min(old[0], box[0]), min(old[1], box[1]),
                                     max(old[2], box[2]), max(old[3], box[3]))
    # cells are drawn without antialiasing: they are a pixel or two high, and blended edges
    # would treble the size of the file
    canvas.painter.setRenderHint(pya.QPainter.Antialiasing, False)
    for box in shapes.pop(None, []):
        canvas.rectangle(box, fill=BUFFERS[1])
    for unit, boxes in sorted(shapes.items()):
        for box in boxes:
            canvas.rectangle(box, fill=colours[unit])
    canvas.painter.setRenderHint(pya.QPainter.Antialiasing, True)

    # macros, named by their role
    if len(macros) != len(MACRO_ROLES):
        raise RuntimeError(f"found {len(macros)} of {len(MACRO_ROLES)} macros")
    for name, box in macros:
        canvas.rectangle(box, fill="#ffffff", frame="#202020", width=2.0)
        role = MACRO_ROLES[name.split(".", 1)[0]]
        centre_x = canvas.x((box[0] + box[2]) / 2)
        centre_y = canvas.y((box[1] + box[3]) / 2)
        if box[2] - box[0] < box[3] - box[1]:
            canvas.text(role, centre_x + text_size * 0.35, centre_y, text_size, "centre", bold=True, rotate=True)
        else:
            words = role.split()
            for row, word in enumerate(words):
                baseline = centre_y + (row - len(words) / 2 + 1) * text_size * 1.2 - text_size * 0.25
                canvas.text(word, centre_x, baseline, text_size, "centre", bold=True)

    # clock controllers, framed
    for instance, box in controllers.items():
        margin = 1000
        canvas.rectangle((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin),
                         frame="#e00000", width=2.0)

    # pins as ticks outside the edge, the clock pins as arrows
    tick = 6
    groups = collections.defaultdict(list)
    canvas.painter.setPen(pen("#8c8c8c", 1.0))
    for name, (x, y) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        groups[re.sub(r"\[.*", "", name)].append((x, y))
        if name in ("tx_clk", "fb_clk"):
            continue
        px, py = canvas.x(x), canvas.y(y)
        if x <= left + 100:
            line = (canvas.x(left) - tick, py, canvas.x(left), py)
        elif x >= right - 100:
            line = (canvas.x(right), py, canvas.x(right) + tick, py)
        elif y <= bottom + 100:
            line = (px, canvas.y(bottom), px, canvas.y(bottom) + tick)
        else:
            line = (px, canvas.y(top) - tick, px, canvas.y(top))
        canvas.painter.drawLine(pya.QLineF(*line))

    def span(*names):
        points = [point for name in names for point in groups[name]]
        if not points:
            raise RuntimeError(f"no pins named {', '.join(names)}")
        return (min(p[0] for p in points), min(p[1] for p in points),
                max(p[0] for p in points), max(p[1] for p in points))

    small = text_size - 1
    grey = "#505050"
    west = canvas.x(left) - tick - 4
    box = span("wave_data", "wave_valid")
    canvas.text("wave_data", west, canvas.y((box[1] + box[3]) / 2), small, "centre", grey, rotate=True)
    box = span("prof_sel", "prof_strobe")
    canvas.text("prof_sel", west, canvas.y((box[1] + box[3]) / 2), small, "centre", grey, rotate=True)
    east = canvas.x(right) + tick + 4 + small
    middle = canvas.y((span("dac_a_data")[1] + span("dac_b_data")[3]) / 2)
    canvas.text("dac_a", east, middle - 3, small, "left", grey, rotate=True)
    canvas.text("dac_b", east, middle + 3, small, "right", grey, rotate=True)
    box = span("fb_data", "fb_valid")
    canvas.text("fb_data", canvas.x(box[0]) - 4, canvas.y(top) - 4, small, "right", grey)
    box = span("hwdata", "hrdata")
    canvas.text("AHB-Lite, test and scan", canvas.x(box[2]) + 6, canvas.y(bottom) + tick + small + 2, small,
                "left", grey)

    arrow = 9
    for name, direction in (("tx_clk", 1), ("fb_clk", -1)):
        x, y = groups[name][0]
        px = canvas.x(x)
        edge = canvas.y(bottom if direction > 0 else top)
        polygon = pya.QPolygonF([pya.QPointF(px - arrow, edge + direction * arrow * 1.4),
                                 pya.QPointF(px + arrow, edge + direction * arrow * 1.4), pya.QPointF(px, edge)])
        canvas.painter.setPen(pen("#e00000", 0.0))
        canvas.painter.setBrush(pya.QBrush(pya.QColor("#e00000")))
        canvas.painter.drawPolygon(polygon)
        baseline = edge + arrow * 1.4 + text_size + 1 if direction > 0 else edge - arrow * 1.4 - 4
        canvas.text(name, px, baseline, text_size, "centre", "#c00000", bold=True)

    # scale bar
    bar = 20000
    bar_left = canvas.x(left)
    bar_right = bar_left + bar * scale
    bar_y = canvas.y(bottom) + 22
    canvas.painter.setPen(pen("#000000", 2.0))
    canvas.painter.drawLine(pya.QLineF(bar_left, bar_y, bar_right, bar_y))
    canvas.text("20 \u00b5m", bar_right + 6, bar_y + 4, small, "left")

    # legend
    entries = [(unit[0], unit[1], None) for unit in UNITS] + [(BUFFERS[0], BUFFERS[1], None)]
    entries[[entry[0] for entry in entries].index("clock controllers")] = ("clock controllers (red frame)",
                                                                           "#000000", "#e00000")
    column_width = (width - 40) / 3
    legend_top = canvas.y(bottom) + 40
    for index, (label, fill, frame) in enumerate(entries):
        column, row = divmod(index, legend_rows)
        x = 20 + column * column_width
        y = legend_top + row * 20
        canvas.painter.fillRect(pya.QRectF(x, y, 18, 12), pya.QColor(fill))
        if frame:
            canvas.painter.setPen(pen(frame, 2.0))
            canvas.painter.setBrush(pya.QBrush())
            canvas.painter.drawRect(pya.QRectF(x, y, 18, 12))
        canvas.text(label, x + 26, y + 11, text_size)

    canvas.save(image)


if __name__ == "__main__":
    # the flow runs this script in KLayout, which hands over its arguments as variables
    draw(def_file, image, lef_files.split(), int(globals().get("width", 900)))
