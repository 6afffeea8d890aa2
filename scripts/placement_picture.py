import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS BY LEVEL
# Each unit is (key, legend, colour, instance pattern). The first pattern that matches an
# instance name wins, so a sub-unit comes before the unit that contains it. Units without a
# pattern get their cells from the connections below.
LEVELS = {
    "aex_top": {
        "width": 1600,
        "legend": "below",
        "rows": 2,
        "closing": 1.0,
        "units": [
            ("agent", "agent partitions", "#c6dbef", r"^u_agent\d$"),
            ("checker", "checker partition", "#fdd9b5", r"^u_checker$"),
            ("link", "link layers (u_link0 to 3)", "#1f77b4", r"^u_link\d\."),
            ("stream", "completion streams", "#d62728", None),
            ("hub", "hub (u_register_master)", "#9467bd", r"^u_register_master\."),
            ("run", "run controller", "#2ca02c", r"^u_run_controller\."),
            ("bridge", "AHB-Lite bridge", "#8c564b", r"^u_ahb_bridge\."),
            ("trace_out", "trace output registers", "#17becf", r"^u_trace_filter\.trace_(data|valid)_q"),
            ("trace", "trace filter", "#e377c2", r"^u_trace_filter\."),
            ("scan_reset", "scan and reset", "#bcbd22",
             r"^u_reset_distribution\.|^u_scan_gate\."),
            ("clock", "clock tree", "#707070", r"^clkbuf_|^clkload"),
            ("other", "other", "#d4d4d4", None),
        ],
        # Partition pins that start or end a unit's wiring in the top.
        "block_pins": [
            (r"^u_checker$", r"^cmp\d_(data|valid)", "stream"),
            (r"^u_checker$", r"^cmp\d_credit", "stream"),
            (r"^u_agent\d$", r"^cmp_(data|valid|credit)", "stream"),
            (r"^u_(agent\d|checker)$", r"^(scan_in|scan_en|test_mode|core_rst_n)", "scan_reset"),
            (r"^u_(agent\d|checker)$", r"^scan_out", "scan_reset"),
        ],
        "ports": [
            (r"^(scan_|test_mode|core_rst_n)", "scan_reset"),
            (r"^(core_clk|ahb_hclk)$", "clock"),
            (r"^trace_", "trace_out"),
            (r"^mesh\d_", "link"),
            (r"^(ahb_|irq)", "bridge"),
        ],
    },
    "aex_agent": {
        "width": 1000,
        "legend": "right",
        "units": [
            ("ort", "ORT (u_ort)", "#d62728", r"^g_agent\[\d\]\.u_core\.u_ort\."),
            ("core0", "agent core 0", "#1f77b4", r"^g_agent\[0\]\."),
            ("core1", "agent core 1", "#2ca02c", r"^g_agent\[1\]\."),
            ("core2", "agent core 2", "#9467bd", r"^g_agent\[2\]\."),
            ("core3", "agent core 3", "#8c564b", r"^g_agent\[3\]\."),
            ("hash", "hash", "#e377c2",
             r"^u_builder\.s2_(old|new)_[ab]_q"),
            ("builder", "completion builder", "#ff7f0e", r"^u_builder\."),
            ("response", "response buffer", "#aec7e8", r"^u_response_buffer\."),
            ("arbiter", "request arbiter", "#98df8a", r"^u_arbiter\."),
            ("ring", "ring wrapper (u_ring)", "#17becf", r"^u_ring\."),
            ("regs", "registers (u_regs)", "#bcbd22", r"^u_regs\."),
            ("clock", "clock tree", "#707070", r"^clkbuf_|^clkload"),
            ("other", "other", "#d4d4d4", None),
        ],
        "block_pins": [],
        "ports": [
            (r"^core_clk$", "clock"),
            (r"^(req_|rsp_|link_up)", "response"),
            (r"^cmp_", "builder"),
            (r"^rb_", "regs"),
        ],
        # Cells driven by these units take the first unit's colour instead of the second's.
        "forward": [("hash", "builder")],
    },
    "aex_checker": {
        "width": 1500,
        "legend": "right",
        "units": [
            ("ingress", "ingress (g_ingress)", "#1f77b4", r"^g_ingress\[\d\]\."),
            ("router", "router (u_router)", "#ff7f0e", r"^u_router\."),
            ("bank0", "bank 0", "#2ca02c", r"^g_bank\[0\]\."),
            ("bank1", "bank 1", "#d62728", r"^g_bank\[1\]\."),
            ("bank2", "bank 2", "#9467bd", r"^g_bank\[2\]\."),
            ("bank3", "bank 3", "#8c564b", r"^g_bank\[3\]\."),
            ("rings", "lock-owner rings (g_ring)", "#e377c2", r"^g_ring\[\d\]\."),
            ("clock", "clock tree", "#707070", r"^clkbuf_|^clkload"),
            ("other", "other", "#d4d4d4", None),
        ],
        "block_pins": [],
        "ports": [
            (r"^core_clk$", "clock"),
            (r"^cmp\d_", "ingress"),
        ],
    },
}

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PARTITIONS = ("agent", "checker")

PIN_GROUP = re.compile(r"^(mesh\d|ahb|scan|trace|req|rsp|cmp\d?|rb|ev|run)_")

MACRO_FILL = "#f4f4f4"
# Colour 0 reads as unset, so black is one step above it.
BLACK = "#010101"
TEXT_WIDTH = 0.9


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "INPUT", "clock": pin in ("CLK", "clk")}
                elif pin is not None and words[0] == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif pin is not None and words[0] == "USE" and words[1] == "CLOCK":
                    macro["pins"][pin]["clock"] = True
                elif pin is not None and words[0] == "END" and words[1:] == [pin]:
                    pin = None
    return macros


# DEF
def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": []}
    placed = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = tuple(int(words[index]) for index in (2, 3, 6, 7))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if section == "NETS":
                layout["nets"].append(connection.findall(text.split(" + ", 1)[0]))
                continue
            found = placed.search(text)
            if not found:
                continue
            origin = (int(found.group(1)), int(found.group(2)))
            if section == "COMPONENTS":
                layout["components"][words[1]] = {"cell": words[2], "origin": origin, "orient": found.group(3)}
            elif "+ SPECIAL" not in text:
                direction = re.search(r"\+ DIRECTION (\S+)", text)
                layout["pins"][words[1]] = {
                    "origin": origin,
                    "direction": direction.group(1) if direction else "INPUT",
                }
    return layout


# UNIT ASSIGNMENT
def assign_units(layout, macros, level):
    units = level["units"]
    patterns = [(key, re.compile(pattern)) for key, _, _, pattern in units if pattern]
    components = layout["components"]

    def kind(name):
        macro = macros.get(components[name]["cell"])
        if macro is None:
            sys.exit(f"no LEF macro for {components[name]['cell']} ({name})")
        if macro["class"] == "BLOCK":
            return "block"
        if PHYSICAL.match(components[name]["cell"]):
            return "physical"
        if SEQUENTIAL.match(components[name]["cell"]):
            return "sequential"
        return "logic"

    kinds = {name: kind(name) for name in components}
    unit = {}
    for name, cell_kind in kinds.items():
        if cell_kind == "physical":
            continue
        plain = unescape(name)
        for key, pattern in patterns:
            if pattern.search(plain):
                unit[name] = key
                break
        else:
            if cell_kind == "sequential":
                unit[name] = "other"

    # Connections
    driver = {}
    sinks = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for index, net in enumerate(layout["nets"]):
        for instance, pin in net:
            if instance == "PIN":
                port = layout["pins"].get(pin)
                if port is None:
                    continue
                if port["direction"] == "INPUT":
                    driver[index] = ("PIN", pin)
                else:
                    sinks[index].append(("PIN", pin))
                continue
            if instance not in components:
                continue
            pins = macros[components[instance]["cell"]]["pins"]
            lef_pin = pins.get(unescape(pin), {"direction": "INPUT", "clock": False})
            if lef_pin["direction"] == "OUTPUT":
                driver[index] = (instance, pin)
                outputs[instance].append(index)
            elif lef_pin["direction"] == "INPUT":
                sinks[index].append((instance, pin))
                if not lef_pin["clock"]:
                    inputs[instance].append(index)

    block_rules = [(re.compile(block), re.compile(pin), key) for block, pin, key in level["block_pins"]]
    port_rules = [(re.compile(port), key) for port, key in level["ports"]]

    def block_pin_unit(instance, pin):
        for block, pin_pattern, key in block_rules:
            if block.search(unescape(instance)) and pin_pattern.search(unescape(pin)):
                return key
        return None

    def port_unit(port):
        for pattern, key in port_rules:
            if pattern.search(unescape(port)):
                return key
        return None

    def is_macro(instance):
        return kinds[instance] == "block" and unit.get(instance) not in (None,) + PARTITIONS

    # Fan-in cones
    # A logic cell belongs to the unit whose register, memory, partition pin or output port
    # captures its output, taking the nearest capture point first.
    queue = collections.deque()
    for index, net_sinks in sinks.items():
        for instance, pin in net_sinks:
            if instance == "PIN":
                key = port_unit(pin)
            elif kinds[instance] == "sequential":
                lef_pin = macros[components[instance]["cell"]]["pins"].get(unescape(pin), {})
                key = None if lef_pin.get("clock") else unit.get(instance)
            elif kinds[instance] == "block":
                key = block_pin_unit(instance, pin)
                if key is None and is_macro(instance):
                    key = unit[instance]
            else:
                key = None
            if key:
                queue.append((index, key))
    while queue:
        index, key = queue.popleft()
        source = driver.get(index)
        if source is None or source[0] == "PIN":
            continue
        instance = source[0]
        if kinds[instance] != "logic" or instance in unit:
            continue
        unit[instance] = key
        for input_net in inputs[instance]:
            queue.append((input_net, key))

    # Fan-out cones
    # What no capture point claimed, such as logic between a register and a partition's
    # input, takes the unit of the register, partition pin or input port that drives it.
    for index, source in driver.items():
        instance, pin = source
        if instance == "PIN":
            key = port_unit(pin)
        elif kinds[instance] == "sequential" and not components[instance]["cell"].startswith("ICG"):
            key = unit.get(instance)
        elif kinds[instance] == "block":
            key = block_pin_unit(instance, pin) or (unit[instance] if is_macro(instance) else None)
        else:
            key = None
        if key:
            queue.append((index, key))
    while queue:
        index, key = queue.popleft()
        for instance, pin in sinks.get(index, []):
            if instance == "PIN" or kinds[instance] != "logic" or instance in unit:
                continue
            unit[instance] = key
            for output_net in outputs[instance]:
                queue.append((output_net, key))

    # Forward overrides
    # Logic fed only by one unit's registers moves to that unit, for example the second hash
    # stage between the hash registers and the completion register.
    for first, second in level.get("forward", []):
        queue.extend(index for instance in unit if unit[instance] == first for index in outputs[instance])
        while queue:
            index = queue.popleft()
            for instance, pin in sinks.get(index, []):
                if instance == "PIN" or kinds[instance] != "logic" or unit.get(instance) != second:
                    continue
                feeders = [driver.get(net) for net in inputs[instance]]
                feeder_units = {unit.get(feeder[0]) for feeder in feeders if feeder and feeder[0] != "PIN"}
                if first in feeder_units and feeder_units <= {first, second, "clock", "other"}:
                    unit[instance] = first
                    queue.extend(outputs[instance])

    for name, cell_kind in kinds.items():
        if cell_kind in ("logic", "sequential") and name not in unit:
            unit[name] = "other"
    return kinds, unit


# DRAWING
def colour(text):
    return int(text.lstrip("#"), 16)


def label(text, height, x, y, anchor="left", vertical=False):
    """A text of the given height in um, anchored at its lower left, centre or right."""
    rotation = db.Trans.R90 if vertical else db.Trans.R0
    shape = db.Text(text, db.Trans(rotation, db.Point(int(x * 1000), int(y * 1000))))
    shape.size = int(height * 1000)
    shape.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                    "right": db.HAlign.HAlignRight}[anchor]
    shape.valign = db.VAlign.VAlignBottom
    return shape


def text_width(text, height):
    return len(text) * TEXT_WIDTH * height


def spread(positions, gap):
    """Push sorted label positions apart so that neighbours are at least gap apart."""
    order = sorted(range(len(positions)), key=lambda item: positions[item])
    placed = list(positions)
    for previous, current in zip(order, order[1:]):
        placed[current] = max(placed[current], placed[previous] + gap)
    shift = (sum(placed) - sum(positions)) / max(len(placed), 1)
    return [value - shift for value in placed]


def pin_group(name):
    base = re.sub(r"\[\d+\]$", "", unescape(name))
    found = PIN_GROUP.match(base)
    return found.group(1) if found else base


def draw(layout, macros, level, kinds, unit, counts, image, width_px):
    dbu = layout["dbu"]
    left, bottom, right, top = (value / dbu for value in layout["die"])
    units = level["units"]
    text_px = 12
    mark_px = 6

    # Pin groups
    groups = collections.defaultdict(list)
    marks = []
    for name, pin in layout["pins"].items():
        x = pin["origin"][0] / dbu
        y = pin["origin"][1] / dbu
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        edge = min(distances, key=distances.get)
        marks.append((edge, x, y))
        groups[(edge, pin_group(name))].append(x if edge in ("north", "south") else y)
    names = {edge: sorted(group for side, group in groups if side == edge)
             for edge in ("north", "south", "west", "east")}

    # Legend entries
    entries = [(key, legend) for key, legend, _, _ in units if key in PARTITIONS or counts[key]]
    if any(kinds[name] == "block" and unit.get(name) not in PARTITIONS for name in kinds):
        entries.append(("macro", "memory macro"))
    entries.append(("pin", "pins, labelled by group"))
    rows = level.get("rows", 1)
    if rows > 1:
        entries.append(("note", f"die cut into {rows} rows, west at the top"))
    legend_px = max(text_width(text, text_px) for _, text in entries) + 3 * text_px

    # Scale
    # A long die is cut into rows of equal width. Margins are set in pixels, so the scale
    # follows from the row width and the room taken by the pin labels and the legend.
    cuts = [left + number * (right - left) / rows for number in range(rows + 1)]

    def side_px(edge):
        widest = max((text_width(group, text_px) for group in names[edge]), default=0)
        return mark_px + 2 * text_px + widest

    left_px = side_px("west")
    right_px = side_px("east") + (legend_px + 2 * text_px if level["legend"] == "right" else 0)
    scale = (right - left) / rows / (width_px - left_px - right_px)
    text_height = text_px * scale
    mark = mark_px * scale

    def fits(edge):
        centres = sorted(sum(groups[(edge, group)]) / len(groups[(edge, group)]) for group in names[edge])
        widest = max((text_width(group, text_height) for group in names[edge]), default=0)
        return all(after - before > widest + 2 * text_height for before, after in zip(centres, centres[1:]))

    vertical = {edge: not fits(edge) for edge in ("north", "south")}

    def end_px(edge):
        if not names[edge]:
            return mark_px + text_px
        if vertical[edge]:
            return mark_px + 2 * text_px + max(text_width(group, text_px) for group in names[edge])
        return mark_px + 3 * text_px

    row_pitch = (top - bottom) + (end_px("north") + end_px("south") + text_px) * scale
    columns = 1
    legend_rows = 0
    if level["legend"] == "below":
        columns = max(1, int(width_px // (legend_px + 2 * text_px)))
        legend_rows = -(-len(entries) // columns)
    frame = db.DBox(left - left_px * scale,
                    top - (rows - 1) * row_pitch - (top - bottom) - end_px("south") * scale
                    - legend_rows * 1.6 * text_height - (text_height if legend_rows else 0),
                    cuts[1] + right_px * scale, top + end_px("north") * scale)
    height_px = int(round(width_px * frame.height() / frame.width()))

    # Shapes of the whole die
    picture = db.Layout()
    picture.dbu = 0.001
    whole = picture.create_cell("whole")
    cell = picture.create_cell(layout["design"])
    layers = {key: picture.layer(number + 1, 0) for number, (key, _, _, _) in enumerate(units)}
    block_layer = picture.layer(100, 0)
    macro_layer = picture.layer(101, 0)
    mark_layer = picture.layer(102, 0)
    text_layer = picture.layer(103, 0)
    texts = []

    def box(x1, y1, x2, y2):
        return db.Box(int(x1 * 1000), int(y1 * 1000), int(x2 * 1000), int(y2 * 1000))

    def outline(area, width):
        return db.Region(area) - db.Region(area.enlarged(-int(width * 1000), -int(width * 1000)))

    whole.shapes(block_layer).insert(outline(box(left, bottom, right, top), 1.5 * scale))

    # Cells
    # Each unit's cells are merged and closed by a pixel or two, so that row gaps and
    # single sites do not break a unit into dots.
    regions = collections.defaultdict(db.Region)
    blocks = []
    for name, component in layout["components"].items():
        if kinds[name] == "physical":
            continue
        size = macros[component["cell"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            size = (size[1], size[0])
        x = component["origin"][0] / dbu
        y = component["origin"][1] / dbu
        area = box(x, y, x + size[0], y + size[1])
        if kinds[name] != "block":
            regions[unit[name]].insert(area)
            continue
        key = unit.get(name, "other")
        if key in PARTITIONS:
            whole.shapes(layers[key]).insert(area)
            blocks.append((db.DBox(x, y, x + size[0], y + size[1]), unescape(name), 1.3 * text_height))
        else:
            whole.shapes(macro_layer).insert(area)
            blocks.append((db.DBox(x, y, x + size[0], y + size[1]), macro_label(name), text_height))
        whole.shapes(block_layer).insert(outline(area, 1.5 * scale))

    closing = int(level.get("closing", 0.6) * scale * 1000)
    for key, region in regions.items():
        whole.shapes(layers[key]).insert(region.merged().sized(closing).sized(-closing))

    # Pins
    half = 0.5 * scale
    for edge, x, y in marks:
        if edge == "north":
            whole.shapes(mark_layer).insert(box(x - half, top, x + half, top + mark))
        elif edge == "south":
            whole.shapes(mark_layer).insert(box(x - half, bottom - mark, x + half, bottom))
        elif edge == "west":
            whole.shapes(mark_layer).insert(box(left - mark, y - half, left, y + half))
        else:
            whole.shapes(mark_layer).insert(box(right, y - half, right + mark, y + half))

    for edge, edge_names in names.items():
        if not edge_names:
            continue
        centres = [sum(groups[(edge, group)]) / len(groups[(edge, group)]) for group in edge_names]
        if edge in ("north", "south") and vertical[edge]:
            positions = spread(centres, 1.4 * text_height)
            for group, position in zip(edge_names, positions):
                if edge == "north":
                    texts.append((group, text_height, position + text_height / 2, top + mark + 0.5 * text_height,
                                  "left", True))
                else:
                    texts.append((group, text_height, position + text_height / 2,
                                  bottom - mark - 0.5 * text_height, "right", True))
        elif edge in ("north", "south"):
            y = top + mark + 0.5 * text_height if edge == "north" else bottom - mark - 1.5 * text_height
            for group, position in zip(edge_names, centres):
                texts.append((group, text_height, position, y, "centre", False))
        else:
            positions = spread(centres, 1.4 * text_height)
            x = left - mark - 0.5 * text_height if edge == "west" else right + mark + 0.5 * text_height
            anchor = "right" if edge == "west" else "left"
            for group, position in zip(edge_names, positions):
                texts.append((group, text_height, x, position - 0.4 * text_height, anchor, False))

    # Rows
    # Each row takes its slice of the die, and a block cut by a row edge is labelled in
    # each row that holds a fair part of it.
    far = 10 * (right - left)
    for row in range(rows):
        start = cuts[row] if row else left - far
        end = cuts[row + 1] if row < rows - 1 else right + far
        window = db.DBox(start, bottom - far, end, top + far)
        move = db.DTrans(left - cuts[row], -row * row_pitch)
        shift = db.ICplxTrans(1.0, 0, False, move.disp.x * 1000, move.disp.y * 1000)
        for layer in list(layers.values()) + [block_layer, macro_layer, mark_layer]:
            clipped = db.Region(whole.begin_shapes_rec(layer)) & db.Region(box(window.left, window.bottom,
                                                                                 window.right, window.top))
            cell.shapes(layer).insert(clipped.transformed(shift))
        for text, height, x, y, anchor, upright in texts:
            if start <= x < end:
                point = move * db.DPoint(x, y)
                cell.shapes(text_layer).insert(label(text, height, point.x, point.y, anchor, upright))
        for area, text, height in blocks:
            piece = area & window
            if piece.empty() or piece.width() < 0.3 * area.width():
                continue
            centre = move * piece.center()
            upright = piece.height() > 1.5 * piece.width()
            lines = text.split("\n")
            for number, line in enumerate(lines):
                offset = (len(lines) / 2 - number - 0.5) * height * 1.4
                if upright:
                    shape = label(line, height, centre.x - offset + height / 2, centre.y, "centre", True)
                else:
                    shape = label(line, height, centre.x, centre.y + offset - height / 2, "centre")
                cell.shapes(text_layer).insert(shape)

    # Legend
    swatch = text_height
    if level["legend"] == "below":
        column = (frame.width() - 2 * text_height) / columns
        start_x = frame.left + text_height
        start_y = top - (rows - 1) * row_pitch - (top - bottom) - end_px("south") * scale - 1.6 * text_height
    else:
        column = 0
        start_x = cuts[1] + (side_px("east") + text_px) * scale
        start_y = top - swatch
    for number, (key, text) in enumerate(entries):
        x = start_x + (number % columns) * column
        y = start_y - (number // columns) * 1.6 * text_height
        area = box(x, y, x + swatch, y + swatch)
        if key == "macro":
            cell.shapes(macro_layer).insert(area)
            cell.shapes(block_layer).insert(outline(area, 1.5 * scale))
        elif key == "pin":
            cell.shapes(mark_layer).insert(box(x + 0.4 * swatch, y, x + 0.6 * swatch, y + swatch))
        elif key in layers:
            cell.shapes(layers[key]).insert(area)
        cell.shapes(text_layer).insert(label(text, text_height, x + 1.6 * swatch, y))
    whole.clear()

    # Image
    view = lay.LayoutView()
    for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                        ("grid-show-ruler", "false"), ("text-visible", "true"), ("text-font", "2"),
                        ("apply-text-trans", "true"), ("text-color", BLACK)):
        view.set_config(name, value)
    index = view.show_layout(picture, False)
    view.select_cell(cell.cell_index(), index)
    view.max_hier()
    view.clear_layers()

    def show(layer, fill, frame_colour=None, width=0):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour(fill)
        properties.frame_color = colour(frame_colour or fill)
        properties.dither_pattern = 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    drawing_order = sorted(units, key=lambda entry: (entry[0] != "other", entry[0] == "clock"))
    for key, _, fill, _ in drawing_order:
        show(layers[key], fill)
    show(macro_layer, MACRO_FILL)
    show(block_layer, BLACK)
    show(mark_layer, BLACK)
    show(text_layer, "#ffffff", width=1)
    view.update_content()
    view.save_image_with_options(image, width_px, height_px, 0, 2, 0, frame, False)


def macro_label(name):
    plain = unescape(name)
    found = re.match(r"g_bank\[(\d)\]\.u_bank\.u_(\w+)\.", plain)
    if found:
        return f"bank {found.group(1)}\n{found.group(2)}"
    found = re.match(r"g_ring\[(\d)\]\.", plain)
    if found:
        return f"lock ring {found.group(1)}"
    if plain.startswith("u_ring."):
        return "completion\nring"
    return plain.rsplit(".", 1)[0]


def main():
    parser = argparse.ArgumentParser(description="Draw a level's placement with its units coloured.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int)
    arguments = parser.parse_args()

    macros = read_lefs(arguments.lef)
    layout = read_def(arguments.def_path)
    level = LEVELS.get(layout.get("design"))
    if level is None:
        sys.exit(f"no unit list for design {layout.get('design')}")
    if not layout["components"] or not layout["nets"]:
        sys.exit(f"{arguments.def_path}: no placed components or nets")

    kinds, unit = assign_units(layout, macros, level)
    counts = collections.Counter(unit[name] for name in unit if kinds[name] in ("logic", "sequential"))
    named = [key for key, _, _, pattern in level["units"] if pattern and key not in ("clock",) + PARTITIONS]
    missing = [key for key in named if not counts[key]]
    if missing:
        sys.exit(f"no cells found for units: {', '.join(missing)}")

    draw(layout, macros, level, kinds, unit, counts, arguments.image, arguments.width or level["width"])
    total = sum(counts.values())
    for key, legend, _, _ in level["units"]:
        if counts[key]:
            print(f"{layout['design']:12} {counts[key]:7,} {100.0 * counts[key] / total:5.1f}%  {legend}")


if __name__ == "__main__":
    main()
