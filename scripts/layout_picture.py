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
            ("spare", "spare cells", "#000000", r"^spare_"),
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
            ("spare", "spare cells", "#000000", r"^spare_"),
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
            ("spare", "spare cells", "#000000", r"^spare_"),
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
CELL_FILL = "#e4e4e4"
CELL_LEGEND = "standard cells"
ROUTING_NOTE = "power straps not drawn"
METAL_COLOURS = {
    "M1": "#7f7f7f", "M2": "#1f77b4", "M3": "#d62728", "M4": "#2ca02c", "M5": "#ff7f0e",
    "M6": "#9467bd", "M7": "#17becf", "M8": "#8c564b", "M9": "#e377c2",
}
# Colour 0 reads as unset, so black is one step above it.
BLACK = "#010101"
TEXT_WIDTH = 0.9


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lefs(paths):
    macros = {}
    metals = {}
    for path in paths:
        macro = None
        pin = None
        metal = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None:
                    metal = words[1]
                elif metal is not None and words[:2] == ["TYPE", "ROUTING"]:
                    metals[metal] = 0.0
                elif metal in metals and words[0] == "WIDTH" and not metals[metal]:
                    metals[metal] = float(words[1])
                elif metal is not None and words[:2] == ["END", metal]:
                    metal = None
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
    return macros, metals


# DEF
def read_def(path, routed=False):
    layout = {"components": {}, "pins": {}, "nets": [], "wires": collections.defaultdict(list)}
    placed = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    route = re.compile(r"(?:\+ ROUTED|NEW) (\S+) (.*)")
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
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

            # Routing
            # Signal wires are kept from point to point. Vias and patches are left out, being
            # below a pixel at any picture size, and so are the power straps, whose grid would
            # cover the whole die.
            if routed and section == "NETS":
                found = route.search(line)
                if found and "RECT" not in found.group(2):
                    points = point.findall(found.group(2))
                    segments = layout["wires"][found.group(1)]
                    x, y = None, None
                    for point_x, point_y in points:
                        next_x = x if point_x == "*" else int(point_x)
                        next_y = y if point_y == "*" else int(point_y)
                        if x is not None:
                            segments.append((x, y, next_x, next_y))
                        x, y = next_x, next_y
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


def metal_legend(metal):
    return f"{metal} signal wires"


def cell_box(layout, macros, component):
    """The placed outline of a component in nanometres."""
    width, height = macros[component["cell"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["origin"][0] / layout["dbu"]
    y = component["origin"][1] / layout["dbu"]
    return db.Box(int(x * 1000), int(y * 1000), int((x + width) * 1000), int((y + height) * 1000))


def draw(layout, macros, level, kinds, unit, styles, order, shapes, notes, image, width_px, thin=False):
    """Draw the die in rows with its pins and blocks labelled. Styles are (key, legend, colour)
    in legend order, order lists the keys from the bottom up, shapes(scale) gives each key's
    region in nanometres once the scale is known, and notes end the legend."""
    dbu = layout["dbu"]
    left, bottom, right, top = (value / dbu for value in layout["die"])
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
    entries = [(key, legend) for key, legend, _ in styles]
    if any(kinds[name] == "block" and unit.get(name) not in PARTITIONS for name in kinds):
        entries.append(("macro", "memory macro"))
    entries.append(("pin", "pins, labelled by group"))
    rows = level.get("rows", 1)
    if rows > 1:
        entries.append(("note", f"die cut into {rows} rows, west at the top"))
    entries.extend(("note", note) for note in notes)

    # Both kinds of picture leave the same room for the legend, so that they share a scale.
    texts = [text for _, text in entries] + [legend for _, legend, _, _ in level["units"]]
    texts += [CELL_LEGEND, ROUTING_NOTE] + [metal_legend(metal) for metal in METAL_COLOURS]
    legend_px = max(text_width(text, text_px) for text in texts) + 3 * text_px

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
    layers = {key: picture.layer(number + 1, 0) for number, (key, _, _) in enumerate(styles)}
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

    # Blocks
    blocks = []
    for name, component in layout["components"].items():
        if kinds[name] != "block":
            continue
        area = cell_box(layout, macros, component)
        key = unit.get(name, "other")
        if key in PARTITIONS:
            whole.shapes(layers[key]).insert(area)
            blocks.append((area.to_dtype(0.001), unescape(name), 1.3 * text_height))
        else:
            whole.shapes(macro_layer).insert(area)
            blocks.append((area.to_dtype(0.001), macro_label(name), text_height))
        whole.shapes(block_layer).insert(outline(area, 1.5 * scale))

    for key, region in shapes(scale).items():
        whole.shapes(layers[key]).insert(region)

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
            # A label at either end of a row is kept within the row, since the margin beyond
            # that end may be too narrow for half of it.
            for group, position in zip(edge_names, centres):
                half = text_width(group, text_height) / 2
                row = min(max(int((position - left) / (cuts[1] - left)), 0), rows - 1)
                position = min(max(position, cuts[row] + half), cuts[row + 1] - half)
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

    fills = {key: fill for key, _, fill in styles}
    for key in order:
        show(layers[key], fills[key])
    show(macro_layer, MACRO_FILL)
    show(block_layer, BLACK)
    show(mark_layer, BLACK)
    show(text_layer, "#ffffff", width=1)
    view.update_content()
    if not thin:
        view.save_image_with_options(image, width_px, height_px, 0, 2, 0, frame, False)
        return

    # Thin wires
    # Wires are far below a pixel, and drawn a pixel wide they would hide every layer but
    # the top one in dense areas. They are drawn one sub-pixel wide instead, so that routing
    # shades by density. Text drawn that thin fades, so the labels are rendered apart at the
    # usual width and patched in.
    def render(visible, linewidth, oversampling):
        for node, key in zip(view.each_layer(), order + ["macro", "block", "mark", "text"]):
            node.visible = key in visible
        return view.get_pixels_with_options(width_px, height_px, linewidth, oversampling, 0, frame)

    rest = [key for key in order if key not in METAL_COLOURS] + ["macro", "block", "mark"]
    labels = render(rest, 0, 2).diff(render(rest + ["text"], 0, 2))
    pixels = render(order + ["macro", "block", "mark"], 1, 3)
    pixels.patch(labels)
    pixels.write_png(image)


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


# CONTENT
def placement(layout, macros, level, kinds, unit):
    """Cells coloured by unit."""
    counts = collections.Counter(unit[name] for name in unit if kinds[name] in ("logic", "sequential"))
    named = [key for key, _, _, pattern in level["units"] if pattern and key not in ("clock",) + PARTITIONS]
    missing = [key for key in named if not counts[key]]
    if missing:
        sys.exit(f"no cells found for units: {', '.join(missing)}")

    styles = [(key, legend, fill) for key, legend, fill, _ in level["units"] if key in PARTITIONS or counts[key]]
    order = sorted((key for key, _, _ in styles), key=lambda key: (key != "other", key == "clock"))

    # Each unit's cells are merged and closed by a pixel or two, so that row gaps and
    # single sites do not break a unit into dots.
    def shapes(scale):
        regions = collections.defaultdict(db.Region)
        for name, component in layout["components"].items():
            if kinds[name] in ("logic", "sequential"):
                regions[unit[name]].insert(cell_box(layout, macros, component))
        closing = int(level.get("closing", 0.6) * scale * 1000)
        return {key: region.merged().sized(closing).sized(-closing) for key, region in regions.items()}

    total = sum(counts.values())
    report = [f"{counts[key]:7,} {100.0 * counts[key] / total:5.1f}%  {legend}"
              for key, legend, _, _ in level["units"] if counts[key]]
    return styles, order, shapes, [], report


def routing(layout, macros, metals, level, kinds, unit):
    """Signal wires coloured by metal over faint cells."""
    scale = 1000 / layout["dbu"]
    used = [metal for metal in metals if layout["wires"].get(metal)]
    unknown = sorted(set(layout["wires"]) - set(metals))
    if unknown:
        sys.exit(f"no routing layer in the LEFs for {', '.join(unknown)}")
    if not used:
        sys.exit("no routed signal wires in the DEF")

    partitions = {unit.get(name) for name in kinds if kinds[name] == "block"}
    styles = [(key, legend, fill) for key, legend, fill, _ in level["units"] if key in partitions & set(PARTITIONS)]
    styles.append(("cells", CELL_LEGEND, CELL_FILL))
    styles.extend((metal, metal_legend(metal), METAL_COLOURS[metal]) for metal in used)
    order = [key for key, _, _ in styles]

    def wire(x1, y1, x2, y2, half):
        return db.Box(int(min(x1, x2) * scale - half), int(min(y1, y2) * scale - half),
                      int(max(x1, x2) * scale + half), int(max(y1, y2) * scale + half))

    def shapes(picture_scale):
        regions = {key: db.Region() for key in order}
        for name, component in layout["components"].items():
            if kinds[name] in ("logic", "sequential"):
                regions["cells"].insert(cell_box(layout, macros, component))
        closing = int(0.6 * picture_scale * 1000)
        regions["cells"] = regions["cells"].merged().sized(closing).sized(-closing)
        for metal in used:
            half = metals[metal] * 500
            regions[metal].insert([wire(*segment, half) for segment in layout["wires"][metal]])
        return regions

    report = []
    for metal in used:
        length = sum(abs(x2 - x1) + abs(y2 - y1) for x1, y1, x2, y2 in layout["wires"][metal])
        report.append(f"{length / layout['dbu'] / 1000:9,.1f} mm  {metal_legend(metal)}")
    return styles, order, shapes, [ROUTING_NOTE], report


def main():
    parser = argparse.ArgumentParser(description="Draw a level's placement or routing in rows.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int)
    parser.add_argument("--routed", action="store_true", help="draw the signal wires by metal layer")
    arguments = parser.parse_args()

    macros, metals = read_lefs(arguments.lef)
    layout = read_def(arguments.def_path, arguments.routed)
    level = LEVELS.get(layout.get("design"))
    if level is None:
        sys.exit(f"no unit list for design {layout.get('design')}")
    if not layout["components"] or not layout["nets"]:
        sys.exit(f"{arguments.def_path}: no placed components or nets")

    kinds, unit = assign_units(layout, macros, level)
    if arguments.routed:
        styles, order, shapes, notes, report = routing(layout, macros, metals, level, kinds, unit)
    else:
        styles, order, shapes, notes, report = placement(layout, macros, level, kinds, unit)
    draw(layout, macros, level, kinds, unit, styles, order, shapes, notes, arguments.image,
         arguments.width or level["width"], arguments.routed)
    for line in report:
        print(f"{layout['design']:12} {line}")


if __name__ == "__main__":
    main()
