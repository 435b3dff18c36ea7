#!/usr/bin/env python3
"""Figures of the integration note from one run's hand-off views and sign-off reports."""

import argparse
import json
import os
import re
import sys

LEVELS = ("ldb_nibble", "ldb_core")
LEVEL_TITLES = {"ldb_nibble": "partition", "ldb_core": "top"}
REVISIONS = ("a0", "b0")
VIEWS = ("slow", "typical", "fast")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
NIBBLES = 6

# Port groups of the top in table order, by name prefix or whole name
PIN_GROUPS = [
    ("hphy_", ("hphy_",)),
    ("hstb_", ("hstb_",)),
    ("dqs_clk_", ("dqs_clk_",)),
    ("dphy_", ("dphy_",)),
    ("dstb_", ("dstb_",)),
    ("mdqs_clk_", ("mdqs_clk_",)),
    ("bcom_", ("bcom_",)),
    ("clk, rst_n", ("clk", "rst_n")),
    ("scan_", ("scan_",)),
]
CLOCK_GROUPS = [
    ("``clk``", ["clk"]),
    ("``dqs_clk_0`` to ``dqs_clk_5``", [f"dqs_clk_{n}" for n in range(NIBBLES)]),
    ("``mdqs_clk_0`` to ``mdqs_clk_5``", [f"mdqs_clk_{n}" for n in range(NIBBLES)]),
]
ARC_LIMIT_PS = 0.5
SUPPLY_BUDGET_PCT = 3.0

# Output pins of the kit's cells, for tracing the scan chains
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN"}


def fail(message):
    print(f"integration_figures: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    try:
        with open(path, errors="strict") as file:
            return file.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{what} {path} is unreadable: {error}")


def read_head(path, what, size):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    try:
        with open(path, "rb") as file:
            return file.read(size)
    except OSError as error:
        fail(f"{what} {path} is unreadable: {error}")


def number(text, what, path):
    try:
        return float(text)
    except ValueError:
        fail(f"{what} {path}: '{text}' is not a number")


def um(value):
    return f"{value:.3f}"


def ps(value):
    return f"{value:.1f}"


# LEF

def read_lef(path, level):
    text = read_text(path, "LEF")
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    for line in text.splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO" and len(words) > 1:
            macro = words[1]
        elif macro != level:
            continue
        elif key == "SIZE" and len(words) >= 4 and words[2] == "BY":
            size = (number(words[1], "LEF", path), number(words[3], "LEF", path))
        elif key == "OBS":
            in_obs = True
        elif in_obs:
            if key == "END" and len(words) == 1:
                in_obs = False
        elif key == "PIN" and len(words) > 1:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
            pins[words[1]] = pin
            layer = None
        elif pin is None:
            continue
        elif key == "DIRECTION":
            pin["direction"] = words[1]
        elif key == "USE":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            if layer is None or len(words) < 5:
                fail(f"LEF {path}: pin {pin['name']} has a RECT without a layer")
            pin["rects"].append((layer,) + tuple(number(word, "LEF", path) for word in words[1:5]))
        elif key == "END" and len(words) > 1 and words[1] == pin["name"]:
            pin = None
    if macro is None or size is None:
        fail(f"LEF {path} has no MACRO {level} with a SIZE")
    if not pins:
        fail(f"LEF {path} has no PIN in MACRO {level}")
    for name, entry in pins.items():
        if not entry["rects"] and entry["use"] == "SIGNAL":
            fail(f"LEF {path}: pin {name} has no shape")
    return {"size": size, "pins": pins}


def signal_pins(lef):
    return {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def pin_edge(pin, size, path):
    width, height = size
    tolerance = 0.0005
    layer, x1, y1, x2, y2 = pin["rects"][0]
    edges = []
    if x1 <= tolerance:
        edges.append("west")
    if x2 >= width - tolerance:
        edges.append("east")
    if y1 <= tolerance:
        edges.append("south")
    if y2 >= height - tolerance:
        edges.append("north")
    if len(edges) != 1:
        fail(f"LEF {path}: pin {pin['name']} touches {len(edges)} edges of the block")
    return edges[0]


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            return None
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token)
    return tokens


def parse_liberty_group(tokens, position, path):
    """Statements up to the closing brace, as a dict with attributes and child groups."""
    group = {"attributes": {}, "complex": {}, "groups": []}
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            return group, position + 1
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            value = tokens[position + 2].strip('"')
            group["attributes"][name] = value
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif following == "(":
            arguments = []
            position += 2
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                child, position = parse_liberty_group(tokens, position + 1, path)
                child["kind"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
            else:
                group["complex"].setdefault(name, []).append(arguments)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            fail(f"Liberty {path}: cannot parse near '{name}'")
    return group, position


def read_liberty(path, level):
    text = read_text(path, "Liberty view")
    tokens = liberty_tokens(text)
    if tokens is None or tokens.count("{") != tokens.count("}"):
        fail(f"Liberty view {path} is cut short or not Liberty")
    if not tokens or tokens[0] != "library":
        fail(f"Liberty view {path} does not begin with a library group")
    root, _ = parse_liberty_group(["library"] + tokens[1:] + ["}"], 0, path)
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if not libraries:
        fail(f"Liberty view {path} has no library group")
    library = libraries[0]
    if library["attributes"].get("time_unit") != "1ps":
        fail(f"Liberty view {path}: time_unit is {library['attributes'].get('time_unit')}, not 1ps")
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["arguments"] == [level]]
    if not cells:
        fail(f"Liberty view {path} has no cell {level}")
    pins = {}
    for group in cells[0]["groups"]:
        members = group["groups"] if group["kind"] == "bus" else [group]
        for pin in members:
            if pin["kind"] == "pin":
                pins[pin["arguments"][0]] = pin
    if not pins:
        fail(f"Liberty view {path} has no pins in cell {level}")
    return pins


def liberty_arcs(pins, path):
    """Every table of every timing group, keyed by pin, related pin, type and table."""
    arcs = {}
    for name, pin in pins.items():
        for timing in pin["groups"]:
            if timing["kind"] != "timing":
                continue
            related = timing["attributes"].get("related_pin", "")
            kind = timing["attributes"].get("timing_type", "combinational")
            for table in timing["groups"]:
                rows = table["complex"].get("values")
                if not rows:
                    continue
                values = [number(value, "Liberty view", path) for row in rows[0] for value in row.split(",")
                          if value.strip()]
                key = (name, related, kind, table["kind"])
                count = 0
                while key + (count,) in arcs:
                    count += 1
                arcs[key + (count,)] = values
    return arcs


def clock_insertion(pins, pin_name, path):
    pin = pins.get(pin_name)
    if pin is None:
        fail(f"Liberty view {path} has no clock pin {pin_name}")
    insertion = {}
    for timing in pin["groups"]:
        kind = timing["attributes"].get("timing_type")
        if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        for table in timing["groups"]:
            if table["kind"] == "cell_rise" and table["complex"].get("values"):
                insertion[kind] = number(table["complex"]["values"][0][0].split(",")[0], "Liberty view", path)
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if kind not in insertion:
            fail(f"Liberty view {path}: pin {pin_name} has no {kind} for the rising edge")
    return insertion["min_clock_tree_path"], insertion["max_clock_tree_path"]


# Netlist

def read_netlist(path, module):
    text = read_text(path, "netlist")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"netlist {path} has no module {module}")
    ports = {}
    widths = {}
    instances = {}
    for statement in match.group(1).split(";")[1:]:
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\").strip()
                if kind == "wire" or not name:
                    continue
                if msb is None:
                    ports[name] = kind
                    widths[name] = None
                else:
                    widths[name] = (int(msb), int(lsb))
                    for bit in bit_range(int(msb), int(lsb)):
                        ports[f"{name}[{bit}]"] = kind
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if instance and instance.group(1) != "assign":
            cell, name, body = instance.groups()
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)\s*\)", body):
                if expression.startswith("{"):
                    connections[pin] = [net_name(part) for part in expression[1:-1].split(",")]
                else:
                    connections[pin] = net_name(expression)
            instances[name.lstrip("\\")] = {"cell": cell, "pins": connections}
    if not ports or not instances:
        fail(f"netlist {path}: module {module} has no ports or no instances")
    return {"path": path, "ports": ports, "widths": widths, "instances": instances}


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def instance_bits(connections, module):
    """Connections of one instance bit by bit, with the bus ports taken apart by the module's widths."""
    bits = {}
    for pin, nets in connections.items():
        width = module["widths"].get(pin)
        if width is None:
            bits[pin] = nets if isinstance(nets, str) else nets[0]
            continue
        nets = nets if isinstance(nets, list) else [f"{nets}[{bit}]" for bit in bit_range(*width)]
        for bit, net in zip(bit_range(*width), nets):
            bits[f"{pin}[{bit}]"] = net
    return bits


def drivers(netlist, partition):
    driven = {}
    for name, instance in netlist["instances"].items():
        if partition is not None and instance["cell"] == partition["module"]:
            for pin, net in instance_bits(instance["pins"], partition["netlist"]).items():
                if partition["netlist"]["ports"].get(pin) == "output":
                    driven[net] = (name, pin)
        else:
            for pin, net in instance["pins"].items():
                if pin in CELL_OUTPUTS and isinstance(net, str):
                    driven[net] = (name, pin)
    return driven


def trace_chain(netlist, driven, chain, partition=None):
    """Segments of one chain from scan_in to scan_out, found by walking back from scan_out."""
    path = netlist["path"]
    net = f"scan_out[{chain}]"
    if netlist["ports"].get(net) != "output":
        fail(f"netlist {path} has no output port {net}")
    segments = []
    flops = 0
    seen = set()
    while netlist["ports"].get(net) != "input":
        if net in seen:
            fail(f"netlist {path}: scan chain {chain} loops at net {net}")
        seen.add(net)
        if net not in driven:
            fail(f"netlist {path}: scan chain {chain} has no driver on net {net}")
        name, pin = driven[net]
        instance = netlist["instances"][name]
        pins = instance["pins"]
        if partition is not None and instance["cell"] == partition["module"]:
            if pin != f"scan_out[{chain}]":
                fail(f"netlist {path}: scan chain {chain} enters {name} at {pin}")
            segments.append(("top", flops))
            segments.append((name, partition["chains"][chain]))
            flops = 0
            net = instance_bits(pins, partition["netlist"])[f"scan_in[{chain}]"]
        elif "SI" in pins:
            flops += 1
            net = pins["SI"]
        elif re.match(r"D[HL]L", instance["cell"]) and "D" in pins:
            net = pins["D"]
        elif set(pins) - CELL_OUTPUTS == {"A"}:
            net = pins["A"]
        else:
            fail(f"netlist {path}: scan chain {chain} passes through {name} ({instance['cell']})")
    if net != f"scan_in[{chain}]":
        fail(f"netlist {path}: scan chain {chain} starts at port {net}")
    segments.append(("top", flops))
    return list(reversed(segments))


def scan_chains(nibble_path, core_path):
    nibble = read_netlist(nibble_path, "ldb_nibble")
    nibble_drivers = drivers(nibble, None)
    nibble_chains = {}
    for chain in range(3):
        segments = trace_chain(nibble, nibble_drivers, chain)
        nibble_chains[chain] = sum(count for _, count in segments)
    core = read_netlist(core_path, "ldb_core")
    partition = {"module": "ldb_nibble", "netlist": nibble, "chains": nibble_chains}
    core_drivers = drivers(core, partition)
    chains = {}
    for chain in range(3):
        segments = [segment for segment in trace_chain(core, core_drivers, chain, partition)
                    if segment[0] != "top" or segment[1]]
        chains[chain] = segments
    return nibble_chains, chains


# Sign-off reports

def read_report(folder, level):
    path = os.path.join(folder, "report.json")
    text = read_text(path, "sign-off report")
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        fail(f"sign-off report {path} is unreadable: {error}")
    for key in ("top", "verdict", "figures", "checks"):
        if key not in report:
            fail(f"sign-off report {path} has no '{key}'")
    if not isinstance(report["checks"], dict) or not isinstance(report["figures"], dict):
        fail(f"sign-off report {path} has no checks or figures by name")
    if report["top"] != level:
        fail(f"sign-off report {path} is of {report['top']}, not {level}")
    report["path"] = path
    return report


def report_check(report, name):
    check = report["checks"].get(name)
    if not isinstance(check, dict) or check.get("status") not in ("pass", "fail"):
        fail(f"sign-off report {report['path']} has no result of the '{name}' check")
    return check


def report_item(report, check_name, item_name):
    for item in report_check(report, check_name).get("items", []):
        if item.get("name") == item_name:
            return item.get("text", "")
    fail(f"sign-off report {report['path']}: check '{check_name}' has no item '{item_name}'")


def report_figure(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        fail(f"sign-off report {report['path']} has no figure '{name}'")
    return float(value)


def ir_drop(report, rail):
    text = report_item(report, "ir", f"drop/{rail}")
    match = re.match(r"([-\d.]+) % \(at most ([\d.]+)\), ([-\d.]+) mV", text)
    if not match:
        fail(f"sign-off report {report['path']}: cannot read the {rail} drop from '{text}'")
    return float(match.group(1)), float(match.group(2)), float(match.group(3))


def power_run(report):
    text = report_item(report, "power", "total")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", text)
    if not match:
        fail(f"sign-off report {report['path']}: cannot read the power run from '{text}'")
    return match.groups()


# Hand-off folder

def handoff_files(handoff, revision, level):
    folder = os.path.join(handoff, revision, level)
    if not os.path.isdir(folder):
        fail(f"hand-off folder {folder} is missing")
    files = {"lef": os.path.join(folder, f"{level}.lef"),
             "gds": os.path.join(folder, f"{level}.gds"),
             "netlist": os.path.join(folder, f"{level}.v")}
    for view in VIEWS:
        files[view] = os.path.join(folder, f"{level}_{view}.lib")
    for corner in CORNERS:
        files[corner] = os.path.join(folder, f"{level}_{corner}.spef")
    for mode in MODES:
        files[mode] = os.path.join(folder, f"{level}_{mode}.sdc")

    # files that no table reads, checked by their first bytes
    if read_head(files["gds"], "GDS", 4) != b"\x00\x06\x00\x02":
        fail(f"GDS {files['gds']} does not begin with a GDS header")
    for corner in CORNERS:
        head = read_head(files[corner], "SPEF", 4096).decode(errors="replace")
        if not head.startswith("*SPEF") or f'*DESIGN "{level}"' not in head:
            fail(f"SPEF {files[corner]} has no SPEF header of design {level}")
    for mode in MODES:
        if "create_clock" not in read_text(files[mode], "SDC"):
            fail(f"SDC {files[mode]} creates no clock")
    return files


# reStructuredText

def table(title, widths, header, rows):
    for row in rows:
        for cell in row:
            if str(cell).strip() == "":
                fail(f"internal: a blank cell in the table '{title}'")
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return "\n".join(lines) + "\n"


def literal(name):
    return f"``{name}``"


def bus_summary(names):
    """Port names with their bit ranges, in first-seen order."""
    buses = {}
    for name in names:
        match = re.match(r"(.+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    parts = []
    for base, bits in buses.items():
        if bits == [None]:
            parts.append(literal(base))
        else:
            parts.append(literal(f"{base}[{max(bits)}:{min(bits)}]"))
    return ", ".join(parts)


def group_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for title, patterns in PIN_GROUPS:
        for pattern in patterns:
            if base == pattern or (pattern.endswith("_") and base.startswith(pattern)):
                return title
    return None


def nibble_of(name, widths):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    if match:
        base, bit = match.group(1), int(match.group(2))
        width = widths[base]
        if width % NIBBLES:
            return None
        return bit // (width // NIBBLES)
    match = re.match(r".+_(\d+)$", name)
    return int(match.group(1)) if match else None


def order_name(name, nibble):
    base = re.sub(r"\[\d+\]$", "", name)
    return re.sub(rf"_{nibble}$", "_n", base)


# Sections

def pins_section(lef, lef_path, run):
    size = lef["size"]
    pins = signal_pins(lef)
    widths = {}
    for name in pins:
        match = re.match(r"(.+)\[(\d+)\]$", name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)

    placed = {}
    for name, pin in sorted(pins.items()):
        if group_of(name) is None:
            fail(f"LEF {lef_path}: pin {name} belongs to no port group")
        layer, x1, y1, x2, y2 = pin["rects"][0]
        placed[name] = {"edge": pin_edge(pin, size, lef_path), "layer": layer,
                        "shape": (round(x2 - x1, 3), round(y2 - y1, 3)),
                        "x": (x1 + x2) / 2, "y": (y1 + y2) / 2, "x1": x1, "x2": x2,
                        "direction": (pin["direction"] or "").lower()}

    # by group, edge and layer
    rows = []
    for title, patterns in PIN_GROUPS:
        members = sorted((name for name in placed if group_of(name) == title), key=natural_key)
        if not members:
            fail(f"LEF {lef_path} has no pin of group {title}")
        classes = {}
        for name in members:
            entry = placed[name]
            classes.setdefault((entry["edge"], entry["layer"], entry["shape"], entry["direction"]), []).append(name)
        for (edge, layer, shape, direction), names in classes.items():
            rows.append([", ".join(literal(pattern) for pattern in patterns), bus_summary(names), str(len(names)),
                         direction or "not given", edge, layer, f"{um(shape[0])} x {um(shape[1])}"])
    text = table(f"Signal pins of the top by group, edge and layer ({run})", [10, 38, 7, 9, 9, 8, 19],
                 ["group", "ports", "pins", "direction", "edge", "layer", "shape (µm)"], rows)
    edges = {entry["edge"] for entry in placed.values()}
    text += (f"\nThe top's LEF gives a block of {um(size[0])} x {um(size[1])} µm with {len(placed)} signal pins"
             f" and {len(lef['pins']) - len(placed)} supply pins.")
    if "east" not in edges:
        text += " No signal pin lies on the east edge."
    text += "\n\n"

    # clusters of each nibble
    clusters = {}
    for name, entry in placed.items():
        if entry["edge"] not in ("south", "north"):
            continue
        nibble = nibble_of(name, widths)
        if nibble is None or not 0 <= nibble < NIBBLES:
            fail(f"LEF {lef_path}: pin {name} on the {entry['edge']} edge belongs to no nibble")
        clusters.setdefault((entry["edge"], nibble), []).append(name)
    rows = []
    gaps = {"south": [], "north": []}
    orders = {"south": {}, "north": {}}
    for nibble in range(NIBBLES):
        row = [str(nibble)]
        for edge in ("south", "north"):
            names = sorted(clusters.get((edge, nibble), []), key=lambda name: placed[name]["x"])
            if not names:
                fail(f"LEF {lef_path} has no {edge} pin of nibble {nibble}")
            row += [f"{um(min(placed[n]['x1'] for n in names))} to {um(max(placed[n]['x2'] for n in names))}",
                    str(len(names))]
            centres = [placed[n]["x"] for n in names]
            gaps[edge] += [b - a for a, b in zip(centres, centres[1:])]
            sequence = []
            for name in names:
                label = order_name(name, nibble)
                if not sequence or sequence[-1] != label:
                    sequence.append(label)
            orders[edge][nibble] = sequence
        rows.append(row)
    text += table(f"South and north pin clusters of each nibble ({run})", [10, 30, 12, 30, 12],
                  ["nibble", "south x (µm)", "south pins", "north x (µm)", "north pins"], rows)
    starts = {edge: [min(placed[n]["x1"] for n in clusters[(edge, nibble)]) for nibble in range(NIBBLES)]
              for edge in ("south", "north")}
    steps = {edge: [b - a for a, b in zip(starts[edge], starts[edge][1:])] for edge in starts}
    text += (f"\nThe clusters start {span_text(steps['south'])} µm apart on the south edge and"
             f" {span_text(steps['north'])} µm apart on the north edge. Inside a cluster neighbouring pins stand"
             f" {span_text(gaps['south'] + gaps['north'])} µm apart, centre to centre.\n\n")

    rows = []
    for edge in ("south", "north"):
        sequences = orders[edge]
        if all(sequences[nibble] == sequences[0] for nibble in range(NIBBLES)):
            rows.append([edge, "every nibble", ", ".join(literal(name) for name in sequences[0])])
        else:
            for nibble in range(NIBBLES):
                rows.append([edge, str(nibble), ", ".join(literal(name) for name in sequences[nibble])])
    text += table(f"Order of a nibble's pins, west to east ({run})", [10, 14, 76], ["edge", "nibble", "order"], rows)

    # west edge
    west = sorted((name for name, entry in placed.items() if entry["edge"] == "west"),
                  key=lambda name: (placed[name]["y"], natural_key(name)))
    if not west:
        fail(f"LEF {lef_path} has no pin on the west edge")
    rows = [[um(placed[name]["y"]), literal(name), placed[name]["layer"]] for name in west]
    text += "\n" + table(f"West pins from south to north ({run})", [20, 50, 30], ["y (µm)", "pin", "layer"], rows)
    return text


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def span_text(values):
    if not values:
        fail("internal: no values for a span")
    low, high = min(values), max(values)
    if round(high - low, 3) == 0:
        return um(low)
    return f"{um(low)} to {um(high)}"


def clocks_section(libraries, run):
    rows = []
    for title, pins in CLOCK_GROUPS:
        for view in ("slow", "fast"):
            row = [title, view]
            for revision in REVISIONS:
                library, path = libraries[(revision, "ldb_core", view)]
                insertions = [clock_insertion(library, pin, path) for pin in pins]
                low = min(insertion[0] for insertion in insertions)
                high = max(insertion[1] for insertion in insertions)
                row += [f"{ps(low)} to {ps(high)}", ps(high - low)]
            rows.append(row)
    return table(f"Insertion of the rising edge at the top's clock pins, in ps ({run})", [22, 10, 20, 14, 20, 14],
                 ["clock pins", "view", "A0 insertion", "A0 spread", "B0 insertion", "B0 spread"], rows)


def signoff_section(reports, run):
    rows = []
    for level in LEVELS:
        for revision in REVISIONS:
            report = reports[(revision, level)]
            statuses = [check.get("status") for check in report["checks"].values() if isinstance(check, dict)]
            failed = [name for name, check in report["checks"].items()
                      if isinstance(check, dict) and check.get("status") == "fail"]
            rows.append([LEVEL_TITLES[level], revision.upper(), report["verdict"],
                         f"{statuses.count('pass')} of {statuses.count('pass') + len(failed)}",
                         ", ".join(failed) if failed else "none",
                         ps(1000 * report_figure(report, "setup_slack_ns")),
                         ps(1000 * report_figure(report, "hold_slack_ns"))])
    return table(f"Sign-off of both levels ({run})", [14, 10, 10, 14, 18, 17, 17],
                 ["level", "revision", "verdict", "checks passed", "checks failed", "setup slack (ps)",
                  "hold slack (ps)"], rows)


def power_section(reports, run):
    rows = []
    sums = {}
    for revision in REVISIONS:
        for level in LEVELS:
            report = reports[(revision, level)]
            row = [LEVEL_TITLES[level], revision.upper()]
            shares = []
            for rail in ("VDD", "VSS"):
                percent, limit, millivolts = ir_drop(report, rail)
                row.append(f"{percent:.3f} ({millivolts:.1f} mV)")
                shares.append(limit)
                totals = sums.setdefault((revision, rail), [0.0, 0.0])
                totals[0] += percent
                totals[1] += limit
            if shares[0] != shares[1]:
                fail(f"sign-off report {report['path']}: VDD and VSS have different limits")
            rows.append(row + [f"{shares[0]:g}"])
        row = ["both levels", revision.upper()]
        for rail in ("VDD", "VSS"):
            row.append(f"{sums[(revision, rail)][0]:.3f}")
        budget = sums[(revision, "VDD")][1]
        if abs(budget - SUPPLY_BUDGET_PCT) > 1e-6:
            fail(f"the shares of the two levels add to {budget:g}%, not {SUPPLY_BUDGET_PCT:g}%")
        rows.append(row + [f"{budget:g}"])
    text = table(f"Static IR drop of each level and rail in % ({run})", [16, 10, 26, 26, 12],
                 ["level", "revision", "VDD", "VSS", "share"], rows)

    rows = []
    for level in LEVELS:
        for revision in REVISIONS:
            report = reports[(revision, level)]
            test, mode, corner = power_run(report)
            rows.append([LEVEL_TITLES[level], revision.upper(), f"{report_figure(report, 'power_mw'):.2f}",
                         literal(test), mode, corner])
    text += "\n" + table(f"Power of each level at the workload ({run})", [14, 10, 12, 34, 10, 10],
                         ["level", "revision", "power (mW)", "run", "mode", "corner"], rows)
    return text


def stepping_section(lefs, libraries, run):
    rows = []
    for level in LEVELS:
        a0_lef, _ = lefs[("a0", level)]
        b0_lef, _ = lefs[("b0", level)]
        same_size = a0_lef["size"] == b0_lef["size"]
        same_pins = a0_lef["pins"] == b0_lef["pins"]
        changed = sorted((set(a0_lef["pins"]) ^ set(b0_lef["pins"])) |
                         {name for name in set(a0_lef["pins"]) & set(b0_lef["pins"])
                          if a0_lef["pins"][name] != b0_lef["pins"][name]}, key=natural_key)
        rows.append([LEVEL_TITLES[level],
                     "equal" if same_size else f"{size_text(a0_lef['size'])} against {size_text(b0_lef['size'])}",
                     f"{len(a0_lef['pins'])} and {len(b0_lef['pins'])}",
                     "equal" if same_pins else f"{len(changed)} differ, first {literal(changed[0])}"])
    text = table(f"LEF of A0 against B0 ({run})", [16, 30, 18, 36],
                 ["level", "SIZE (µm)", "pins of A0 and B0", "pin names and shapes"], rows)

    # largest difference of each pin in each view, then by port
    rows = []
    for level in LEVELS:
        largest = {}
        for view in VIEWS:
            a0_pins, a0_path = libraries[("a0", level, view)]
            b0_pins, b0_path = libraries[("b0", level, view)]
            a0_arcs = liberty_arcs(a0_pins, a0_path)
            b0_arcs = liberty_arcs(b0_pins, b0_path)
            if not a0_arcs or not b0_arcs:
                fail(f"the {view} Liberty views of {level} have no timing arcs")
            for key in set(a0_arcs) | set(b0_arcs):
                a0_values, b0_values = a0_arcs.get(key), b0_arcs.get(key)
                if a0_values is None or b0_values is None or len(a0_values) != len(b0_values):
                    difference = float("inf")
                else:
                    difference = max(abs(a - b) for a, b in zip(a0_values, b0_values))
                entry = (view, key[0])
                if entry not in largest or difference > largest[entry][0]:
                    largest[entry] = (difference, key)
        ports = {}
        for (view, pin), (difference, key) in largest.items():
            port = ports.setdefault(re.sub(r"\[\d+\]$", "", pin), {"moved": set(), "views": {}, "arc": None})
            if difference > ARC_LIMIT_PS:
                port["moved"].add(pin)
            if view not in port["views"] or difference > port["views"][view]:
                port["views"][view] = difference
            if port["arc"] is None or difference > port["arc"][0]:
                port["arc"] = (difference, key)
        moved = sorted((name for name in ports if ports[name]["moved"]), key=natural_key)
        if not moved:
            worst = max(ports, key=lambda name: ports[name]["arc"][0])
            rows.append([LEVEL_TITLES[level], f"none over {ARC_LIMIT_PS} ps, largest at {literal(worst)}"] +
                        [difference_text(ports[worst]["views"].get(view)) for view in VIEWS] +
                        [arc_text(ports[worst]["arc"][1])])
        for name in moved:
            port = ports[name]
            bits = sum(1 for view, pin in largest if view == VIEWS[0] and re.sub(r"\[\d+\]$", "", pin) == name)
            label = literal(name) if bits == 1 else f"{literal(name)}, {len(port['moved'])} of {bits} bits"
            rows.append([LEVEL_TITLES[level], label] + [difference_text(port["views"].get(view)) for view in VIEWS] +
                        [arc_text(port["arc"][1])])
    text += "\n" + table(f"Liberty arcs that differ between A0 and B0 by more than {ARC_LIMIT_PS} ps,"
                         f" largest difference in ps ({run})", [10, 30, 8, 8, 8, 36],
                         ["level", "port", "slow", "typical", "fast", "arc of the largest difference"], rows)
    return text


def difference_text(difference):
    if difference is None:
        fail("internal: a port without a difference")
    return "arc in one view only" if difference == float("inf") else ps(difference)


def size_text(size):
    return f"{um(size[0])} x {um(size[1])}"


def arc_text(key):
    _, related, kind, table_name, _ = key
    source = f"from {literal(related)}, " if related else ""
    return f"{source}{kind}, {table_name}"


def scan_section(netlists, run):
    rows = []
    for revision in REVISIONS:
        nibble_chains, chains = scan_chains(*netlists[revision])
        for chain in range(3):
            segments = chains[chain]
            order = []
            top_flops = 0
            for name, count in segments:
                if name == "top":
                    order.append("top")
                    top_flops += count
                else:
                    order.append(name)
            total = sum(count for _, count in segments)
            rows.append([str(chain), revision.upper(), order_text(order), f"{nibble_chains[chain]:,}",
                         f"{top_flops:,}", f"{total:,}"])
    return table(f"Scan chains of the top, traced in the hand-off netlists ({run})", [8, 10, 40, 14, 14, 14],
                 ["chain", "revision", "order from scan_in to scan_out", "flops of a partition", "flops of the top",
                  "flops in all"], rows)


def order_text(order):
    """Instance names in chain order, with runs of consecutive partitions shortened."""
    parts = []
    consecutive = []
    for name in order + [None]:
        match = re.match(r"u_nibble_(\d+)$", name or "")
        if match and consecutive and int(match.group(1)) == consecutive[-1] + 1:
            consecutive.append(int(match.group(1)))
            continue
        if consecutive:
            first, last = consecutive[0], consecutive[-1]
            parts.append(literal(f"u_nibble_{first}") if first == last else
                         f"{literal(f'u_nibble_{first}')} to {literal(f'u_nibble_{last}')}")
            consecutive = []
        if match:
            consecutive = [int(match.group(1))]
        elif name == "top":
            parts.append("the top's flops")
    return ", then ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Writes doc/integration_figures.rst.")
    parser.add_argument("handoff")
    parser.add_argument("signoff_nibble")
    parser.add_argument("signoff_core")
    parser.add_argument("signoff_nibble_b0")
    parser.add_argument("signoff_core_b0")
    parser.add_argument("run")
    parser.add_argument("commit")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc",
                                                      "integration_figures.rst"))
    arguments = parser.parse_args()
    if not re.match(r"R\d+\w*$", arguments.run):
        fail(f"run name '{arguments.run}' is not of the form R18")
    if not re.match(r"[0-9a-f]{7,40}$", arguments.commit):
        fail(f"commit '{arguments.commit}' is not a commit hash")
    run = arguments.run

    # inputs
    reports = {("a0", "ldb_nibble"): read_report(arguments.signoff_nibble, "ldb_nibble"),
               ("a0", "ldb_core"): read_report(arguments.signoff_core, "ldb_core"),
               ("b0", "ldb_nibble"): read_report(arguments.signoff_nibble_b0, "ldb_nibble"),
               ("b0", "ldb_core"): read_report(arguments.signoff_core_b0, "ldb_core")}
    lefs = {}
    libraries = {}
    netlists = {}
    for revision in REVISIONS:
        for level in LEVELS:
            files = handoff_files(arguments.handoff, revision, level)
            lef = read_lef(files["lef"], level)
            lefs[(revision, level)] = (lef, files["lef"])
            # The partition's views list its supply pins as plain pins, the top's do not.
            expected = set(signal_pins(lef))
            supplies = set(lef["pins"]) - expected
            for view in VIEWS:
                pins = read_liberty(files[view], level)
                if set(pins) - supplies != expected:
                    missing = sorted(expected - set(pins), key=natural_key)
                    extra = sorted(set(pins) - supplies - expected, key=natural_key)
                    fail(f"Liberty view {files[view]} and LEF {files['lef']} differ in their pins"
                         f" ({len(missing)} only in the LEF, {len(extra)} only in the view, first"
                         f" {(missing + extra)[0]})")
                libraries[(revision, level, view)] = (pins, files[view])
            netlists.setdefault(revision, [None, None])[LEVELS.index(level)] = files["netlist"]

    # sections
    sections = [
        ("signoff", signoff_section(reports, run)),
        ("pins", pins_section(*lefs[("a0", "ldb_core")], run)),
        ("clocks", clocks_section(libraries, run)),
        ("scan", scan_section(netlists, run)),
        ("power", power_section(reports, run)),
        ("stepping", stepping_section(lefs, libraries, run)),
    ]
    text = (f".. Generated by scripts/integration_figures.py from run {run}, commit {arguments.commit}."
            " Do not edit by hand.\n\n")
    for name, body in sections:
        text += f".. figures: {name}\n\n{body}\n"
    text += ".. figures: end\n"

    out = os.path.normpath(arguments.out)
    with open(out + ".new", "w") as file:
        file.write(text)
    os.replace(out + ".new", out)
    print(f"wrote {out} from run {run} at commit {arguments.commit}")


if __name__ == "__main__":
    main()
