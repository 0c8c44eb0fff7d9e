#!/usr/bin/env python3
import argparse
import os
import re
import sys

MACROS = {"fakeregfile_64x64": 16, "fakeram_256x64": 4}
CORNER_CONDITIONS = {"ss": (0.63, 100.0), "ff": (0.77, 0.0), "tt": (0.70, 25.0)}
EDGE_LAYERS = {"west": "M4", "east": "M4", "south": "M5"}
SUPPLY_LAYERS = {"M9"}
ROUTING_LAYERS = {f"M{index}" for index in range(1, 10)}
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CLOCKS = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "ring_clk"]
UNTIMED_INPUTS = ("scan_en",)  # held by case analysis in the functional mode
EDGE_TOLERANCE_UM = 0.01
ARRIVAL_TOLERANCE = (5.0, 0.02)  # ps or share of the arrival, whichever is larger
HELPER = re.compile(r"^\s*source\s+\S*sdc\.tcl\s*$")

# The kit's fast corner is about twice as fast as its slow one. A fast view that is
# not clearly faster was written with the slow libraries loaded as well.
FAST_TO_SLOW_MAX = 0.8

failures = []


def fail(view, message):
    failures.append(f"{view}: {message}")


# NETLIST

def read_netlist(path):
    text = open(path).read()
    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not header:
        return None, {}, {}
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        bits = [""]
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            bits = [f"[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        for name in names.replace(",", " ").split():
            for bit in bits:
                ports[name + bit] = direction
    counts = {macro: len(re.findall(rf"^\s*{macro}\s+\S+\s*\(", text, re.M)) for macro in MACROS}
    counts["modules"] = len(re.findall(r"^\s*module\s", text, re.M))
    counts["endmodule"] = text.rstrip().endswith("endmodule")
    counts["instances"] = len(re.findall(r"^\s*\w+\s+\S+\s*\(\s*\.", text, re.M))
    return header.group(1), ports, counts


def check_netlist(path, design):
    name, ports, counts = read_netlist(path)
    view = os.path.basename(path)
    if name != design:
        fail(view, f"top module is {name}, not {design}")
        return ports
    if counts["modules"] != 1 or not counts["endmodule"]:
        fail(view, f"{counts['modules']} modules, or the file does not end with endmodule")
    for macro, expected in MACROS.items():
        if counts[macro] != expected:
            fail(view, f"{counts[macro]} instances of {macro}, expected {expected}")
    print(f"netlist: {len(ports)} ports, {counts['instances']} instances, "
          + ", ".join(f"{counts[macro]} {macro}" for macro in MACROS))
    return ports


# ABSTRACT

def read_die(config):
    text = open(config).read()
    found = re.search(r"^export\s+DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text, re.M)
    x0, y0, x1, y1 = (float(value) for value in found.groups())
    return x1 - x0, y1 - y0


def read_lef(path, design):
    macro = {"pins": {}, "obstructions": set(), "size": None, "class": None}
    inside = pin = None
    in_obs = False
    layer = None
    ended = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1]
        elif words[:2] == ["END", "LIBRARY"]:
            ended = True
        elif inside != design:
            continue
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"use": "SIGNAL", "shapes": []}
        elif words[0] == "USE" and pin is not None:
            macro["pins"][pin]["use"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                macro["obstructions"].add(layer)
        elif words[0] == "RECT" and pin is not None:
            macro["pins"][pin]["shapes"].append((layer, *(float(value) for value in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == design:
            inside = None
            in_obs = False
        elif words[0] == "END" and len(words) == 1:
            in_obs = False
    return macro, ended


def port_side(name):
    if name.startswith(("lane", "rx_clk")):
        return "west"
    if name.startswith("cand_"):
        return "east"
    return "south"


def shape_side(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    if x0 < EDGE_TOLERANCE_UM:
        return "west"
    if x1 > width - EDGE_TOLERANCE_UM:
        return "east"
    if y0 < EDGE_TOLERANCE_UM:
        return "south"
    if y1 > height - EDGE_TOLERANCE_UM:
        return "north"
    return "inside"


def check_lef(path, design, ports, die):
    view = os.path.basename(path)
    macro, ended = read_lef(path, design)
    if macro["size"] is None:
        fail(view, f"no MACRO {design} with a SIZE")
        return
    if not ended:
        fail(view, "no END LIBRARY")
    if macro["class"] != "BLOCK":
        fail(view, f"class {macro['class']}, not BLOCK")
    if any(abs(got - want) > EDGE_TOLERANCE_UM for got, want in zip(macro["size"], die)):
        fail(view, f"size {macro['size']} differs from the die {die}")
    width, height = macro["size"]

    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
    supply = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    if missing or extra:
        fail(view, f"pins differ from the netlist ports: missing {missing[:5]}, extra {extra[:5]}")

    misplaced = []
    lane_heights = {}
    for name, pin in signal.items():
        if not pin["shapes"]:
            misplaced.append(f"{name} without shapes")
            continue
        for shape in pin["shapes"]:
            side = shape_side(shape, width, height)
            if side != port_side(name) or shape[0] != EDGE_LAYERS[port_side(name)]:
                misplaced.append(f"{name} on {shape[0]} at the {side} edge")
        lane = re.match(r"lane(\d)_|rx_clk(\d)$", name)
        if lane:
            index = int(lane.group(1) or lane.group(2))
            middle = (pin["shapes"][0][2] + pin["shapes"][0][4]) / 2
            lane_heights.setdefault(index, {})[name] = middle
    if misplaced:
        fail(view, f"{len(misplaced)} signal pins off their edge or layer, such as {misplaced[:3]}")

    # Lane 0 is northmost, and each clock pin lies among its own lane's bits.
    spans = {}
    for index, heights in sorted(lane_heights.items()):
        bits = [y for name, y in heights.items() if not name.startswith("rx_clk")]
        clock = heights.get(f"rx_clk{index}")
        spans[index] = (min(bits), max(bits))
        if clock is None or not min(bits) < clock < max(bits):
            fail(view, f"rx_clk{index} is not among the bits of lane {index}")
    order = sorted(spans, key=lambda index: -spans[index][0])
    if order != sorted(spans) or len(order) != 4:
        fail(view, f"lanes from north to south are {order}, not 0 to 3")

    if set(supply) != {"VDD", "VSS"}:
        fail(view, f"supply pins are {sorted(supply)}, not VDD and VSS")
    for name, pin in supply.items():
        layers = {shape[0] for shape in pin["shapes"]}
        if not layers or not layers <= SUPPLY_LAYERS:
            fail(view, f"{name} on {sorted(layers)}, not on {sorted(SUPPLY_LAYERS)}")
    unblocked = [layer for layer in BLOCKED_LAYERS if layer not in macro["obstructions"]]
    if unblocked:
        fail(view, f"no obstruction on {unblocked}")

    supply_layers = sorted({shape[0] for pin in supply.values() for shape in pin["shapes"]})
    print(f"abstract: {width} x {height} um, {len(signal)} signal pins, supply on {' '.join(supply_layers)}, "
          f"obstructions on {' '.join(sorted(macro['obstructions'] & ROUTING_LAYERS))}")
    return signal


# CONSTRAINTS

def check_sdc(path, source):
    """The top's copy keeps every line of the mode's constraints but the helper's source line."""
    view = os.path.basename(path)
    lines = open(path).read().splitlines()
    wanted = [line for line in open(source).read().splitlines() if not HELPER.match(line)]
    if not lines or not lines[0].startswith("# Generated by make handoff"):
        fail(view, "no line that names the target which generated it")
    if any(HELPER.match(line) for line in lines):
        fail(view, "still sources the sign-off helper")
    position = 0
    for line in lines:
        if position < len(wanted) and line == wanted[position]:
            position += 1
    if position < len(wanted):
        fail(view, f"line {wanted[position]!r} of {os.path.basename(source)} is missing or out of order")
    text = "\n".join(lines)
    table = re.search(r"proc at_mean_arrival \{clock\} \{\n\s*set reference \{\n(.*?)\n\s*\}", text, re.S)
    references = dict(re.findall(r"^\s*(\S+)\s+\{?([^{}\s]+)\}?\s*$", table.group(1), re.M)) if table else {}
    named = set(re.findall(r"at_mean_arrival\s+([A-Za-z_]\w*)\]", "\n".join(wanted)))
    missing = sorted(named - set(references))
    if not references or missing:
        fail(view, f"no reference register for {missing or 'any clock'}")
    return references


# LANE PIN ORDER

def check_lane_pins(path, signal):
    view = os.path.basename(path)
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("# Generated by make handoff"):
        fail(view, "no line that names the target which generated it")
    rows = [line.split(",") for line in lines[2:] if line.strip()]
    if len(rows) != 88:
        fail(view, f"{len(rows)} lane pins, expected 88")
    off = []
    for port, lane, edge, layer, x, y in rows:
        shapes = signal.get(port, {}).get("shapes", [])
        if not any(shape[0] == layer and abs((shape[1] + shape[3]) / 2 - float(x)) < EDGE_TOLERANCE_UM
                   and abs((shape[2] + shape[4]) / 2 - float(y)) < EDGE_TOLERANCE_UM for shape in shapes):
            off.append(port)
    if off:
        fail(view, f"{len(off)} pins differ from the abstract, such as {off[:3]}")
    print(f"{view}: {len(rows)} lane pins, {len(rows) - len(off)} as in the abstract")


# LIBERTY

def parse_liberty(path):
    """The top group as nested dicts: {"type", "name", "attributes", "groups"}."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;|(\})|(\S))')
    root = {"type": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        found = token.match(text, position)
        if not found or found.end() == position:
            break
        position = found.end()
        group_type, group_name, simple, value, complex_name, complex_value, close, stray = found.groups()
        if group_type:
            group = {"type": group_type, "name": group_name.strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif simple:
            stack[-1]["attributes"][simple] = value.strip().strip('"')
        elif complex_name:
            stack[-1]["attributes"].setdefault(complex_name, []).append(complex_value.strip())
        elif close:
            if len(stack) == 1:
                raise ValueError("a closing brace without its group")
            stack.pop()
        elif stray:
            raise ValueError(f"unexpected text near character {position}: {text[position - 1:position + 40]!r}")
    if len(stack) != 1:
        raise ValueError(f"the file ends inside {len(stack) - 1} open groups (truncated?)")
    if len(root["groups"]) != 1 or root["groups"][0]["type"] != "library":
        raise ValueError("no single library group")
    return root["groups"][0]


def numbers(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]


def interpolate(points, values, point):
    if len(points) == 1:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(points, values), zip(points[1:], values[1:])):
        if point <= x1:
            return y0 + (y1 - y0) * (point - x0) / (x1 - x0)
    return values[-1]


def table_at(table, templates, at):
    """Value of a table of one or two indices at the points that at gives by variable."""
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table["attributes"]["values"][0])]
    if table["name"] == "scalar":
        return rows[0][0]
    template = templates[table["name"]]
    indices = [numbers(table["attributes"][f"index_{axis}"][0]) if f"index_{axis}" in table["attributes"]
               else template["indices"][axis - 1] for axis in range(1, len(template["variables"]) + 1)]
    points = [at[variable] for variable in template["variables"]]
    if len(indices) == 1:
        return interpolate(indices[0], [row[0] for row in rows] if len(rows) > 1 else rows[0], points[0])
    column = [interpolate(indices[1], row, points[1]) for row in rows]
    return interpolate(indices[0], column, points[0])


def liberty_pins(cell):
    for group in cell["groups"]:
        if group["type"] == "pin":
            yield group
        elif group["type"] == "bus":
            yield from (pin for pin in group["groups"] if pin["type"] == "pin")


def check_liberty(path, design, corner, ports, load):
    view = os.path.basename(path)
    try:
        library = parse_liberty(path)
    except (ValueError, OSError) as error:
        fail(view, f"not readable: {error}")
        return None
    voltage, temperature = CORNER_CONDITIONS[corner]
    attributes = library["attributes"]
    if abs(float(attributes.get("nom_voltage", "nan")) - voltage) > 1e-3 \
            or abs(float(attributes.get("nom_temperature", "nan")) - temperature) > 1e-3:
        fail(view, f"nominal {attributes.get('nom_voltage')} V and {attributes.get('nom_temperature')} C, "
                   f"not {voltage} V and {temperature} C")
    if attributes.get("time_unit") != "1ps":
        fail(view, f"time unit {attributes.get('time_unit')}, not 1ps")
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if [cell["name"] for cell in cells] != [design]:
        fail(view, f"cells {[cell['name'] for cell in cells]}, not {design} alone")
        return None
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            fields = group["attributes"]
            variables = [fields[f"variable_{axis}"] for axis in (1, 2, 3) if f"variable_{axis}" in fields]
            indices = [numbers(fields[f"index_{axis}"][0]) for axis in range(1, len(variables) + 1)]
            templates[group["name"]] = {"variables": variables, "indices": indices}
    # Ideal clock and input edges, and the constraints' own output load.
    at = {"total_output_net_capacitance": load, "input_net_transition": 0.0, "related_pin_transition": 0.0,
          "constrained_pin_transition": 0.0}

    pins = {pin["name"]: pin for pin in liberty_pins(cells[0])}
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    if missing or extra:
        fail(view, f"pins differ from the netlist ports: missing {missing[:5]}, extra {extra[:5]}")

    untimed = []
    arcs = 0
    late = {}
    early = {}
    insertion = {}
    for name, pin in pins.items():
        timings = [group for group in pin["groups"] if group["type"] == "timing"]
        kinds = {(timing["attributes"].get("related_pin"), timing["attributes"].get("timing_type"))
                 for timing in timings}
        arcs += len(timings)
        direction = pin["attributes"].get("direction")
        if name in CLOCKS:
            trees = [timing for timing in timings if timing["attributes"].get("timing_type") == "max_clock_tree_path"]
            if not trees:
                untimed.append(name)
            tables = [group for timing in trees for group in timing["groups"] if group["type"] in ("cell_rise", "cell_fall")]
            if tables:
                insertion[name] = max(table_at(table, templates, at) for table in tables)
        elif direction == "output":
            edges = [timing for timing in timings if timing["attributes"].get("timing_type") == "rising_edge"
                     and timing["attributes"].get("related_pin") in CLOCKS]
            if not edges:
                untimed.append(name)
                continue
            values = [table_at(table, templates, at) for timing in edges for table in timing["groups"]
                      if table["type"] in ("cell_rise", "cell_fall")]
            late[name] = max(values)
            early[name] = min(values)
        elif direction == "input" and not name.startswith(UNTIMED_INPUTS):
            if not any(kind.startswith("setup") for _, kind in kinds):
                untimed.append(name)
    if untimed:
        fail(view, f"{len(untimed)} ports without their arcs, such as {sorted(untimed)[:5]}")
    return {"arcs": arcs, "late": late, "early": early, "insertion": insertion}


def read_arrivals(log):
    """Early and late arrival at each output port, as the session's timer gave them."""
    found = {}
    port = None
    for line in open(log):
        if line.startswith("arrival "):
            port = line.split()[1]
        elif port and line.startswith("("):
            times = [float(value) for value in re.findall(r"([-\d.]+):([-\d.]+)", line) for value in value]
            found[port] = (min(times[0::2]), max(times[1::2]))
            port = None
    return found


def check_model_against_timer(view, model, arrivals):
    if not arrivals:
        fail(view, "the session's log has no output arrivals to compare with")
        return
    off = []
    for port, times in arrivals.items():
        if port not in model["late"]:
            off.append(f"{port} without an arc")
            continue
        for modelled, timed in zip((model["early"][port], model["late"][port]), times):
            if abs(modelled - timed) > max(ARRIVAL_TOLERANCE[0], ARRIVAL_TOLERANCE[1] * abs(timed)):
                off.append(f"{port} {modelled:.1f} against {timed:.1f} ps")
    if off:
        fail(view, f"{len(off)} clock-to-output times differ from the session's arrivals, such as {off[:3]}")


# PARASITICS

def check_spef(path, design, netlist_ports):
    view = os.path.basename(path)
    header = {}
    ports = set()
    section = None
    nets = ends = 0
    last = ""
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("*END"):
                ends += 1
            elif re.match(r"\*[A-Z]", line) and nets == 0:
                words = line.split(None, 1)
                section = words[0]
                header[words[0]] = words[1].strip() if len(words) > 1 else ""
            elif section == "*PORTS" and nets == 0 and line.strip():
                ports.add(line.split()[0])
            if line.strip():
                last = line.strip()
    if not header.get("*SPEF"):
        fail(view, "no *SPEF header")
    if header.get("*DESIGN") != f'"{design}"':
        fail(view, f"design {header.get('*DESIGN')}, not {design}")
    if nets == 0 or nets != ends or last != "*END":
        fail(view, f"{nets} nets and {ends} *END lines, last line {last[:30]!r} (truncated?)")
    if ports != set(netlist_ports):
        fail(view, f"{len(ports)} ports, against {len(netlist_ports)} in the netlist")
    print(f"{view}: {nets} nets")
    return nets


# LAYOUT

def check_gds(path, design, die):
    view = os.path.basename(path)
    try:
        import klayout.db as db
    except ImportError:
        fail(view, "the klayout module is not installed, so the GDS is not checked")
        return
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(view, f"not readable: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fail(view, f"top cells {tops}, not {design}")
        return
    box = layout.top_cell().dbbox()
    size = (round(box.width(), 3), round(box.height(), 3))
    if any(abs(got - want) > EDGE_TOLERANCE_UM for got, want in zip(size, die)):
        fail(view, f"top cell {size[0]} x {size[1]} um, die {die[0]} x {die[1]} um")
    absent = [macro for macro in MACROS if layout.cell(macro) is None]
    if absent:
        fail(view, f"no cell for {absent}")
    print(f"gds: top cell {design}, {size[0]} x {size[1]} um, {layout.cells()} cells")


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--constraints", required=True, help="folder of the mode SDC files")
    parser.add_argument("--config", required=True, help="flow settings with DIE_AREA")
    parser.add_argument("--logs", required=True, help="folder of the corner sessions' logs")
    args = parser.parse_args()

    def view(suffix):
        path = os.path.join(args.dir, args.design + suffix)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(os.path.basename(path), "missing or empty")
            return None
        return path

    die = read_die(args.config)
    sdc = open(os.path.join(args.constraints, "func.sdc")).read()
    load = float(re.search(r"^set_load\s+([\d.]+)\s+\[all_outputs\]", sdc, re.M).group(1))

    ports = {}
    path = view(".v")
    if path:
        ports = check_netlist(path, args.design)
    signal = {}
    path = view(".lef")
    if path:
        signal = check_lef(path, args.design, ports, die) or {}
    path = view("_lane_pins.csv")
    if path:
        check_lane_pins(path, signal)
    path = view(".gds")
    if path:
        check_gds(path, args.design, die)
    for mode in args.modes:
        path = view(f"_{mode}.sdc")
        if path:
            references = check_sdc(path, os.path.join(args.constraints, f"{mode}.sdc"))
            print(f"{os.path.basename(path)}: reference registers for {' '.join(sorted(references))}")

    models = {}
    for corner in args.corners:
        path = view(f"_{corner}.spef")
        if path:
            check_spef(path, args.design, ports)
        path = view(f"_{corner}.lib")
        if path:
            model = check_liberty(path, args.design, corner, ports, load)
            if model:
                log = os.path.join(args.logs, f"timing_{corner}.log")
                arrivals = read_arrivals(log) if os.path.isfile(log) else {}
                check_model_against_timer(os.path.basename(path), model, arrivals)
                models[corner] = model

    # CLOCK TO OUTPUT BY CORNER
    print(f"clock-to-output at {load:g} fF and clock insertion (ps):")
    print(f"{'corner':8}{'arcs':>7}{'cand late':>11}{'cand early':>12}{'ring late':>11}{'core_clk':>10}{'rx_clk':>14}")
    for corner, model in models.items():
        cand = [value for port, value in model["late"].items() if port.startswith("cand_")]
        cand_early = [value for port, value in model["early"].items() if port.startswith("cand_")]
        ring = [value for port, value in model["late"].items() if port.startswith("ring_out_")]
        lanes = [model["insertion"].get(f"rx_clk{lane}", float("nan")) for lane in range(4)]
        print(f"{corner:8}{model['arcs']:>7}{max(cand, default=float('nan')):>11.1f}"
              f"{min(cand_early, default=float('nan')):>12.1f}{max(ring, default=float('nan')):>11.1f}"
              f"{model['insertion'].get('core_clk', float('nan')):>10.1f}"
              f"{min(lanes):>7.1f}{max(lanes):>7.1f}")
    if "ss" in models and "ff" in models:
        slow = max(models["ss"]["late"].values(), default=0.0)
        fast = max(models["ff"]["late"].values(), default=0.0)
        if not fast < FAST_TO_SLOW_MAX * slow:
            fail("liberty", f"the fast clock-to-output ({fast:.1f} ps) is not clearly below the slow ({slow:.1f} ps)")
        if "tt" in models:
            typical = max(models["tt"]["late"].values(), default=0.0)
            if not fast < typical < slow:
                fail("liberty", f"the typical clock-to-output ({typical:.1f} ps) is not between FF and SS")
    else:
        fail("liberty", "the SS and FF models are not both readable, so the corners are not compared")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"hand-off views: {'FAIL' if failures else 'pass'} ({len(failures)} faults)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
