#!/usr/bin/env python3

import argparse
import collections
import re
import statistics
import sys

import klayout.db as kdb
import klayout.lay as klay

# UNITS
# Registers and named cells by instance name, first match wins. Synthesis flattens the
# design, so unnamed logic takes the unit of the cells it feeds (see attribute_logic).
UNITS = [
    ("fifo", "request FIFOs and scheduler", 0x2f6db5, (r"g_port\[\d+\]\.u_fifo\.", r"u_sched\.")),
    ("queue", "bank queues and arbiters", 0xe69f00, (r"g_bank\[\d+\]\.u_queue\.",)),
    ("bank", "bank output registers", 0xd1342b, (r"g_bank\[\d+\]\.u_bank\.",)),
    ("wb", "writeback chain", 0x2e9e4f, (r"u_wb\.",)),
    ("opnd", "operand registers", 0x33b5e5, (r"u_xbar\.opnd_",)),
    ("xbar", "crossbar", 0x9b4dca, (r"u_xbar\.",)),
    ("ring", "ring and reset synchronizers", 0x8c5a2b, (r"u_ring\.", r"u_(core|ring)_reset_sync\.")),
    ("buffer", "clock tree and repair buffers", 0xcfc4ae,
     (r"clkbuf_", r"macro_clock_buffer_", r"rebuffer\d", r"hold\d", r"load_slew\d", r"input\d",
      r"output\d", r"scan_out_buffer_", r"scan_lockup_")),
    ("spare", "spare cells and their ties", 0x000000, (r"spare_",)),
]
UNIT_NAMES = {key: label for key, label, _, _ in UNITS}
UNIT_COLOURS = {key: colour for key, _, colour, _ in UNITS}
UNIT_PATTERNS = [(key, re.compile("|".join(patterns))) for key, _, _, patterns in UNITS]
UNATTRIBUTED_COLOUR = 0x808080

# The mux logic in front of the operand registers belongs to the crossbar.
FEEDS = {"opnd": "xbar"}
SCAN_PINS = {"SI", "SE"}
ROTATED = {"E", "W", "FE", "FW"}


def unit_of_name(name):
    for key, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return key
    return None


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = None
        self.pins = {}


def read_lef(paths):
    """Masters with size, class and pin directions; sites with their size."""
    masters = {}
    sites = {}
    for path in paths:
        master = pin = site = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                elif words[0] == "SITE" and master is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if master is not None and words[1] == master.name:
                        master = None
                    elif pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == site:
                        site = None
                elif master is not None:
                    if words[0] == "CLASS" and pin is None:
                        master.kind = " ".join(words[1:])
                    elif words[0] == "SIZE":
                        master.width, master.height = float(words[1]), float(words[3])
                    elif words[0] == "PIN":
                        pin = words[1]
                        master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
                    elif pin is not None and words[0] in ("DIRECTION", "USE"):
                        master.pins[pin][words[0].lower()] = words[1]
                elif site is not None and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
    for master in masters.values():
        if master.width is None:
            raise ValueError(f"LEF master {master.name} has no SIZE")
    return masters, sites


# DEF
class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = []
        self.special = collections.defaultdict(list)

    def core(self, sites):
        """Bounding box of the rows, in DEF units."""
        if not self.rows:
            raise ValueError("the DEF has no ROW statements")
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            width, height = sites[site]
            boxes.append((x, y, x + max(count_x * step_x, round(width * self.units)),
                          y + max(count_y * step_y, round(height * self.units))))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
WIRE = re.compile(r"^(?:\+\s+ROUTED|NEW)\s+(\w+)\s+(\d+)\s+(?:\+\s+SHAPE\s+(\w+)\s+)?(.*?)\s*;?$")


def statements(handle, first):
    """Statements of one section, each as its lines, up to END."""
    lines = []
    for line in handle:
        text = line.strip()
        if text.startswith("END ") and not lines:
            return
        if not text:
            continue
        lines.append(text)
        if text.endswith(";"):
            yield lines
            lines = []
    raise ValueError(f"section {first} has no END")


def read_def(path, sections=("COMPONENTS", "PINS", "NETS", "SPECIALNETS")):
    design = Design()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS":
                design.units = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: DIEAREA is not a rectangle")
                design.die = tuple(numbers)
            elif keyword == "ROW":
                count = re.search(r"DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
                if not count:
                    raise ValueError(f"{path}: cannot read {line.strip()}")
                design.rows.append((words[2], int(words[3]), int(words[4]))
                                   + tuple(int(value) for value in count.groups()))
            elif keyword == "COMPONENTS" and keyword in sections:
                read_components(handle, design)
            elif keyword == "PINS" and keyword in sections:
                read_pins(handle, design)
            elif keyword == "NETS" and keyword in sections:
                read_nets(handle, design)
            elif keyword == "SPECIALNETS" and keyword in sections:
                read_special(handle, design)
    if design.units is None or design.die is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    # Shapes are drawn and measured in DEF units as nanometres.
    if design.units != 1000:
        raise ValueError(f"{path} has {design.units} units per micron, not 1000")
    return design


def read_components(handle, design):
    for lines in statements(handle, "COMPONENTS"):
        text = " ".join(lines)
        words = text.split()
        placement = PLACEMENT.search(text)
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"cannot read component {text[:80]}")
        if placement is None:
            raise ValueError(f"component {words[1]} is not placed")
        x, y, orient = placement.groups()
        design.components[words[1].replace("\\", "")] = (words[2], int(x), int(y), orient)


def read_pins(handle, design):
    for lines in statements(handle, "PINS"):
        text = " ".join(lines)
        name = text.split()[1].replace("\\", "")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
        special = "+ SPECIAL" in text
        boxes = []
        # A pin can have several ports, each with its own shapes and place.
        for port in re.split(r"\+\s+PORT\b", text)[1:] or [text]:
            placement = PLACEMENT.search(port)
            if placement is None:
                continue
            x, y, orient = int(placement.group(1)), int(placement.group(2)), placement.group(3)
            if orient != "N":
                raise ValueError(f"pin {name} has orientation {orient}, only N is read")
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                boxes.append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
        design.pins[name] = {"direction": direction.group(1) if direction else "INPUT",
                             "special": special, "boxes": boxes}


def read_nets(handle, design):
    head = []
    routing = False
    for line in handle:
        text = line.strip()
        if not text:
            continue
        if text.startswith("END NETS"):
            return
        if not routing:
            cut = text.find("+")
            if cut >= 0:
                head.append(text[:cut])
                routing = True
            else:
                head.append(text.rstrip(";"))
        if text.endswith(";"):
            words = " ".join(head).split(None, 2)
            if not words or words[0] != "-":
                raise ValueError(f"cannot read net {' '.join(head)[:80]}")
            connections = []
            for instance, pin in CONNECTION.findall(words[2] if len(words) > 2 else ""):
                connections.append((instance.replace("\\", ""), pin.replace("\\", "")))
            design.nets.append((words[1], connections))
            head = []
            routing = False
    raise ValueError("section NETS has no END")


def read_special(handle, design):
    for lines in statements(handle, "SPECIALNETS"):
        net = lines[0].split()[1]
        for text in lines[1:]:
            match = WIRE.match(text)
            if match is None:
                raise ValueError(f"cannot read special wire of {net}: {text[:80]}")
            layer, width, _, rest = match.groups()
            width = int(width)
            points = POINT.findall(rest)
            if width == 0:
                continue
            if len(points) < 2:
                raise ValueError(f"special wire of {net} with width but fewer than two points: {text[:80]}")
            half = width // 2
            x, y = int(points[0][0]), int(points[0][1])
            for next_x, next_y in points[1:]:
                next_x = x if next_x == "*" else int(next_x)
                next_y = y if next_y == "*" else int(next_y)
                if x != next_x and y != next_y:
                    raise ValueError(f"special wire of {net} is not Manhattan: {text[:80]}")
                design.special[(net, layer)].append((min(x, next_x) - half, min(y, next_y) - half,
                                                     max(x, next_x) + half, max(y, next_y) + half))
                x, y = next_x, next_y


def placed_box(design, masters, name):
    master_name, x, y, orient = design.components[name]
    master = masters[master_name]
    width = round(master.width * design.units)
    height = round(master.height * design.units)
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


# UNIT ATTRIBUTION
def classify(design, masters):
    """Cells by kind: macros, fill and taps (not drawn), and the rest with a unit by name or None."""
    macros, cells = [], {}
    for name, (master_name, *_rest) in design.components.items():
        master = masters.get(master_name)
        if master is None:
            raise ValueError(f"no LEF for master {master_name} of {name}")
        if master.kind.startswith("BLOCK"):
            macros.append(name)
        elif master.kind.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
            continue
        else:
            cells[name] = unit_of_name(name)
    return macros, cells


def attribute_logic(design, masters, macros, cells):
    """Unit of every cell: by name, else the majority unit of the cells it feeds, else of its drivers.

    Returns the unit each cell's logic belongs to (buffers included) and, for every cell
    in front of the operand registers, the x span of the operand ports it reaches.
    """
    macro_set = set(macros)
    sinks = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    port_x = {}
    for name, pin in design.pins.items():
        if pin["boxes"] and not pin["special"]:
            layer, x1, y1, x2, y2 = pin["boxes"][0]
            port_x[name] = (x1 + x2) / 2
    for _, connections in design.nets:
        outs, ins = [], []
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if instance not in cells and instance not in macro_set:
                continue
            master = masters[design.components[instance][0]]
            info = master.pins.get(pin)
            if info is None:
                raise ValueError(f"{instance} has no pin {pin} in the LEF of {master.name}")
            if info["direction"] == "OUTPUT":
                outs.append(instance)
            elif info["use"] != "CLOCK" and pin not in SCAN_PINS:
                ins.append(instance)
        for driver in outs:
            sinks[driver].extend(ins)
            for sink in ins:
                drivers[sink].append(driver)

    def seed_vote(name):
        if name in macro_set:
            return "bank"
        unit = cells[name]
        return FEEDS.get(unit, unit)

    def operand_port(name):
        match = re.match(r"u_xbar\.(opnd_\w+)\[(\d+)\]", name)
        if match:
            return port_x.get(f"{match.group(1)}[{match.group(2)}]")
        match = re.match(r"u_xbar\.(opnd_\w+)\$", name)
        return port_x.get(match.group(1)) if match else None

    free = [name for name, unit in cells.items() if unit is None or unit == "buffer"]
    free_set = set(free)
    label = {}
    span = {}
    waiting = {name: len({s for s in sinks[name] if s in free_set}) for name in free}
    ready = collections.deque(name for name in free if waiting[name] == 0)
    done = 0
    while ready:
        name = ready.popleft()
        done += 1
        votes = collections.Counter()
        low = high = None
        for sink in sinks[name]:
            if sink in free_set:
                unit = label.get(sink)
                reach = span.get(sink)
            else:
                unit = seed_vote(sink)
                x = operand_port(sink) if cells.get(sink) == "opnd" else None
                reach = (x, x) if x is not None else None
            if unit:
                votes[unit] += 1
            if reach:
                low = reach[0] if low is None else min(low, reach[0])
                high = reach[1] if high is None else max(high, reach[1])
        if votes:
            label[name] = max(votes, key=lambda unit: (votes[unit], -list(UNIT_NAMES).index(unit)))
        if low is not None:
            span[name] = (low, high)
        for driver in set(drivers[name]):
            if driver in free_set:
                waiting[driver] -= 1
                if waiting[driver] == 0:
                    ready.append(driver)
    if done != len(free):
        raise ValueError(f"{len(free) - done} cells lie on combinational loops")

    # Cells that feed only ports or other unattributed cells take the unit of their drivers.
    changed = True
    while changed:
        changed = False
        for name in free:
            if name in label:
                continue
            votes = collections.Counter()
            for driver in drivers[name]:
                unit = label.get(driver) if driver in free_set else ("bank" if driver in macro_set else cells[driver])
                if unit:
                    votes[unit] += 1
            if votes:
                label[name] = max(votes, key=lambda unit: (votes[unit], -list(UNIT_NAMES).index(unit)))
                changed = True

    for name, unit in cells.items():
        if name not in free_set:
            label[name] = unit
            low = high = None
            for sink in sinks[name]:
                reach = span.get(sink)
                if reach:
                    low = reach[0] if low is None else min(low, reach[0])
                    high = reach[1] if high is None else max(high, reach[1])
            if low is not None:
                span[name] = (low, high)
    return label, span


# ANALYSIS
def analysis(design, masters, macros, cells, label, span, core, pattern):
    """Centroid and middle share per unit, crossbar offsets from its operand ports, bank output offsets."""
    units = design.units
    left, right = core[0] / units, core[2] / units
    width = right - left
    middle = (left + 0.3 * width, left + 0.7 * width)
    centre = (left + right) / 2
    area = collections.Counter()
    moment_x = collections.Counter()
    moment_y = collections.Counter()
    inside = collections.Counter()
    count = collections.Counter()
    boxes = {}
    for name in cells:
        box = [value / units for value in placed_box(design, masters, name)]
        boxes[name] = box
        unit = "buffer" if cells[name] == "buffer" else (label.get(name) or "unattributed")
        size = (box[2] - box[0]) * (box[3] - box[1])
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        area[unit] += size
        moment_x[unit] += size * x
        moment_y[unit] += size * y
        count[unit] += 1
        if middle[0] <= x <= middle[1]:
            inside[unit] += size

    lines = [f"core x {left:.2f} to {right:.2f} um, middle 40% {middle[0]:.2f} to {middle[1]:.2f} um", "",
             f"{'unit':32s} {'cells':>7s} {'area um2':>9s} {'x um':>7s} {'y um':>7s} {'middle':>7s}"]
    for key in list(UNIT_NAMES) + ["unattributed"]:
        if not count[key]:
            continue
        lines.append(f"{UNIT_NAMES.get(key, key):32s} {count[key]:7d} {area[key]:9.1f} "
                     f"{moment_x[key] / area[key]:7.1f} {moment_y[key] / area[key]:7.1f} "
                     f"{100 * inside[key] / area[key]:6.1f}%")

    # Crossbar cells against the x span of the operand ports they reach.
    offsets, pulls = [], []
    for name, box in boxes.items():
        if cells[name] == "buffer" or label.get(name) != "xbar" or name not in span:
            continue
        x = (box[0] + box[2]) / 2
        low, high = (value / units for value in span[name])
        offset = max(low - x, x - high, 0.0)
        offsets.append(offset)
        if offset > 0:
            nearer_centre = abs(x - centre) < abs((low if x < low else high) - centre)
            pulls.append(1 if nearer_centre else 0)
    # The south pins are interleaved by data bit, so a bit's slice is the step between bits.
    bit_x = collections.defaultdict(list)
    for name, pin in design.pins.items():
        match = re.match(r"opnd_data\[(\d+)\]$", name)
        if match and pin["boxes"]:
            _, x1, _, x2, _ = pin["boxes"][0]
            bit_x[int(match.group(1)) % 64].append((x1 + x2) / 2 / units)
    if len(bit_x) < 2:
        raise ValueError("the DEF has no placed opnd_data pins")
    centres = sorted(statistics.fmean(values) for values in bit_x.values())
    slice_width = statistics.median(b - a for a, b in zip(centres, centres[1:]))
    lines += ["", f"crossbar cells with operand ports in their fan-out: {len(offsets)}",
              f"  slice of one data bit on the south edge: {slice_width:.2f} um"]
    if offsets:
        ordered = sorted(offsets)
        lines += [f"  x offset from the span of their ports: median {statistics.median(ordered):.1f} um, "
                  f"mean {statistics.fmean(ordered):.1f} um, 90th percentile {ordered[int(0.9 * len(ordered))]:.1f} um",
                  f"  within one slice of their ports: {100 * sum(o <= slice_width for o in ordered) / len(ordered):.1f}%"]
        if pulls:
            lines.append(f"  of the cells outside their span, {100 * sum(pulls) / len(pulls):.1f}% sit on the side "
                         f"towards the core centre (x {centre:.1f} um)")
    registers = []
    for name, box in boxes.items():
        if cells[name] == "opnd":
            reach = span.get(name)
            match = re.match(r"u_xbar\.(opnd_\w+)\[(\d+)\]", name)
            pin = design.pins.get(f"{match.group(1)}[{match.group(2)}]") if match else None
            if pin and pin["boxes"]:
                layer, x1, y1, x2, y2 = pin["boxes"][0]
                registers.append(abs((box[0] + box[2]) / 2 - (x1 + x2) / 2 / units))
    if registers:
        ordered = sorted(registers)
        lines.append(f"operand registers from their own port: median {statistics.median(ordered):.1f} um, "
                     f"90th percentile {ordered[int(0.9 * len(ordered))]:.1f} um ({len(ordered)} registers)")

    # Queues and output registers of each bank against the pin edge of its macro column,
    # and the output registers against the operand ports that they feed.
    edges = {}
    for name in macros:
        match = re.match(pattern, name)
        if match is None:
            raise ValueError(f"macro {name} does not match {pattern}")
        bank = int(match.group(1))
        box = [value / units for value in placed_box(design, masters, name)]
        edges[bank] = box[2] if bank % 2 == 0 else box[0]
    queue_x = collections.defaultdict(list)
    output_x = collections.defaultdict(list)
    output_offsets = collections.defaultdict(list)
    for name, box in boxes.items():
        x = (box[0] + box[2]) / 2
        match = re.match(r"g_bank\[(\d+)\]\.u_(queue|bank)\.", name)
        if match is None or cells[name] == "buffer":
            continue
        bank = int(match.group(1))
        if match.group(2) == "queue":
            queue_x[bank].append(x)
        elif ".read_data" in name:
            output_x[bank].append(x)
            if name in span:
                low, high = (value / units for value in span[name])
                output_offsets[bank].append(max(low - x, x - high, 0.0))
    # Request FIFOs against the request pins of their port.
    fifo = collections.defaultdict(list)
    for name, box in boxes.items():
        match = re.match(r"g_port\[(\d+)\]\.u_fifo\.", name)
        if match:
            fifo[int(match.group(1))].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    if fifo:
        lines += ["", "port  req_valid pin x  FIFO x  FIFO y"]
        for port in sorted(fifo):
            pin = design.pins.get(f"req_valid[{port}]")
            if pin is None or not pin["boxes"]:
                raise ValueError(f"port req_valid[{port}] has no placed pin")
            _, x1, _, x2, _ = pin["boxes"][0]
            lines.append(f"{port:4d}  {(x1 + x2) / 2 / units:15.1f}  {statistics.fmean(x for x, _ in fifo[port]):6.1f}  "
                         f"{statistics.fmean(y for _, y in fifo[port]):6.1f}")

    lines += ["", "bank  pin edge x  queue x  output registers x  output registers from their ports (median)"]
    for bank in sorted(edges):
        if not output_x[bank]:
            continue
        offset = f"{statistics.median(output_offsets[bank]):.1f} um" if output_offsets[bank] else "none reach a port"
        queue = f"{statistics.fmean(queue_x[bank]):7.1f}" if queue_x[bank] else "      -"
        lines.append(f"{bank:4d}  {edges[bank]:10.1f}  {queue}  {statistics.fmean(output_x[bank]):18.1f}  {offset}")
    return "\n".join(lines) + "\n"


# PICTURE
SOLID, HOLLOW = 0, 1


def text_region(text, x, y, height, centred=False):
    """Text as polygons, sizes in DEF units; KLayout's only stroke font has capitals alone."""
    region = kdb.TextGenerator.default_generator().text(text.upper(), 0.001, height / 1000 / 0.7)
    box = region.bbox()
    dx = x - (box.center().x if centred else box.left)
    dy = y - (box.center().y if centred else box.bottom)
    return region.moved(dx, dy)


def render(path, width, view, layers):
    """Draw (shapes, fill, frame, stipple) layers in order, the last on top, as a PNG of the given width."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    for index, (shapes, *_style) in enumerate(layers):
        target = top.shapes(layout.layer(index + 1, 0))
        if isinstance(shapes, kdb.Region):
            target.insert(shapes)
        else:
            for box in shapes:
                target.insert(kdb.Box(*box))
    window = klay.LayoutView()
    window.show_layout(layout, False)
    window.max_hier()
    window.set_config("background-color", "#ffffff")
    window.set_config("grid-visible", "false")
    window.set_config("grid-show-ruler", "false")
    window.clear_layers()
    for index, (_shapes, fill, frame, stipple) in enumerate(layers):
        node = klay.LayerPropertiesNode()
        node.source = f"{index + 1}/0"
        node.fill_color = fill
        node.frame_color = fill if frame is None else frame
        node.dither_pattern = stipple
        node.width = 1
        window.insert_layer(window.end_layers(), node)
    height = round(width * view.height() / view.width())
    window.save_image_with_options(path, width, height, 0, 1, 0, view, False)


def pin_marks(design, length):
    """A short mark outside the die for every signal pin."""
    x0, y0, x1, y1 = design.die
    marks = []
    for pin in design.pins.values():
        if pin["special"]:
            continue
        for layer, a, b, c, d in pin["boxes"]:
            x, y = (a + c) // 2, (b + d) // 2
            half = 120
            nearest = min((y - y0, "south"), (y1 - y, "north"), (x - x0, "west"), (x1 - x, "east"))[1]
            if nearest == "south":
                marks.append((x - half, y0 - length, x + half, y0))
            elif nearest == "north":
                marks.append((x - half, y1, x + half, y1 + length))
            elif nearest == "west":
                marks.append((x0 - length, y - half, x0, y + half))
            else:
                marks.append((x1, y - half, x1 + length, y + half))
    return marks


def draw(design, masters, macros, cells, label, core, pattern, output, title, width):
    x0, y0, x1, y1 = design.die
    layers = []

    grid = []
    for (net, layer), boxes in design.special.items():
        if layer in ("M6", "M7"):
            grid.extend(boxes)
    layers.append((grid, 0xe2e4f0, None, SOLID))

    by_unit = collections.defaultdict(list)
    for name, unit in cells.items():
        key = "buffer" if unit == "buffer" else (label.get(name) or "unattributed")
        by_unit[key].append(placed_box(design, masters, name))
    order = ["buffer"] + [key for key in UNIT_NAMES if key != "buffer"] + ["unattributed"]
    for key in order:
        if by_unit[key]:
            layers.append((by_unit[key], UNIT_COLOURS.get(key, UNATTRIBUTED_COLOUR), None, SOLID))

    macro_boxes = [placed_box(design, masters, name) for name in macros]
    layers.append((macro_boxes, 0xf4f4f4, 0x404040, SOLID))
    labels = kdb.Region()
    for name, box in zip(macros, macro_boxes):
        match = re.match(pattern, name)
        if match is None:
            raise ValueError(f"macro {name} does not match {pattern}")
        labels += text_region(f"{match.group(1)}/{match.group(2)}", (box[0] + box[2]) // 2,
                              (box[1] + box[3]) // 2, 3000, centred=True)
    layers.append((labels, 0x202020, None, SOLID))

    layers.append(([core], 0x909090, 0x909090, HOLLOW))
    layers.append(([design.die], 0x000000, 0x000000, HOLLOW))
    layers.append((pin_marks(design, 2000), 0x202020, None, SOLID))

    # Legend under the die, in three columns.
    entries = [(UNIT_NAMES[key], UNIT_COLOURS[key]) for key in order if key in UNIT_NAMES and by_unit[key]]
    if by_unit["unattributed"]:
        entries.append(("unattributed logic", UNATTRIBUTED_COLOUR))
    entries += [("macro, bank/copy", 0xf4f4f4), ("power grid, M6 and M7", 0xe2e4f0)]
    notes = ["logic is coloured by the registers that it feeds", "signal pins are marked outside the die edge"]
    bottom = legend(layers, entries, x0, y0 - 6000, (x1 - x0) // 3, notes, title)
    view = kdb.DBox(x0 / 1000 - 4, bottom / 1000 - 2, x1 / 1000 + 4, y1 / 1000 + 4)
    render(output, width, view, layers)


LEGEND_ROW = 5000


def legend(layers, entries, left, top, column, notes, title):
    """Swatches and names in three columns from (left, top) down, then the notes and the title.

    Returns the lowest y used."""
    words = kdb.Region()
    rows = (len(entries) + 2) // 3
    for index, (text, colour) in enumerate(entries):
        x = left + (index // rows) * column
        y = top - (index % rows) * LEGEND_ROW
        layers.append(([(x, y - 3200, x + 4500, y)], colour, 0x404040, SOLID))
        words += text_region(text, x + 6500, y - 2800, 2000)
    y = top - rows * LEGEND_ROW - 1000
    for index, text in enumerate(notes):
        words += text_region(text, left, y - (index + 1) * 3500, 1800)
    if title:
        words += text_region(title, left + 2 * column, y - 3500, 2000)
    layers.append((words, 0x202020, None, SOLID))
    return y - len(notes) * 3500


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once a file")
    parser.add_argument("--macro-pattern", default=r"[^0-9]*([0-9]+)[^0-9]+([0-9]+)",
                        help="regular expression giving bank and copy from a macro's name")
    parser.add_argument("--summary", help="file for the centroids and offsets by unit")
    parser.add_argument("--run", default="", help="name of the run under the legend")
    parser.add_argument("--stage", default="", help="placed or routed, under the legend")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    try:
        masters, sites = read_lef(args.lef)
        design = read_def(args.def_path)
        core = design.core(sites)
        macros, cells = classify(design, masters)
        if len(macros) != 16:
            raise ValueError(f"expected 16 macros, found {len(macros)}")
        label, span = attribute_logic(design, masters, macros, cells)
        summary = analysis(design, masters, macros, cells, label, span, core, args.macro_pattern)
        title = ", ".join(part for part in (f"run {args.run}" if args.run else "", args.stage) if part)
        draw(design, masters, macros, cells, label, core, args.macro_pattern, args.output, title, args.width)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL layout picture: {error}")
        return 1
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(summary)
    print(summary, end="")
    print(f"layout picture: {len(cells)} cells and {len(macros)} macros, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
