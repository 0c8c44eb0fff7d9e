#!/usr/bin/env python3
"""Hold a placed layout and the flow settings to the floorplan and scan plan."""

import argparse
import re
import sys
from collections import defaultdict

ROAD_MACRO = "fakeregfile_64x64"
CONST_MACRO = "fakeram_256x64"
ROAD_CHANNEL_UM = (12.0, 14.0)
CONST_CHANNEL_UM = (10.0, 16.0)
FLUSH_UM = 0.05
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
SYNTH_UTILIZATION = (0.54, 0.58)
PLACED_UTILIZATION_MAX = 0.72
CHANNEL_DENSITY_MAX = 0.65
SLVT_SHARE_MAX = 0.32
TOP_ROUTING_LAYER = "M7"
CHAINS = {"core_clk": 11, "rx_clk0": 1, "rx_clk1": 1, "rx_clk2": 1, "rx_clk3": 1, "ring_clk": 1}
CHAIN_ORDER = ["core_clk"] * 11 + ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "ring_clk"]
SOUTH_PORTS = ("ring_", "tim_", "rst_", "scan_", "core_clk")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
FLOP = re.compile(r"^(SDF|DFF)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
SCAN_ENABLE_FANOUT_MAX = 64
CAPTURE_FLOP = re.compile(r"^g_lane\[(\d+)\]\.u_rx\.(rise|fall)_(data|frame)")
CAPTURE_FLOPS_PER_LANE = 42
CAPTURE_REACH_UM = 5.0
# Failures that the pending list may hold open, by the key of their row
PENDING_KEYS = {"start_utilization": "utilization: synthesized"}
DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}


# READERS

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def def_statements(path, section):
    """Yield the token lists of the statements of one DEF section."""
    inside = False
    tokens = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                return
            for word in words:
                if word == ";":
                    if tokens:
                        yield tokens
                    tokens = []
                elif word.endswith(";") and len(word) > 1:
                    tokens.append(word[:-1])
                    yield tokens
                    tokens = []
                else:
                    tokens.append(word)


def read_def(path):
    layout = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                layout["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[:1] == ["ROW"]:
                layout["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[:1] == ["COMPONENTS"]:
                break
    for tokens in def_statements(path, "COMPONENTS"):
        name, master = tokens[1], tokens[2]
        status, x, y, orient = None, None, None, "N"
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                status = token
                x, y = int(tokens[index + 2]), int(tokens[index + 3])
                orient = tokens[index + 5]
        layout["components"][name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
    for tokens in def_statements(path, "PINS"):
        pin = {"name": tokens[1], "net": None, "direction": None, "use": "SIGNAL", "layer": None, "x": None, "y": None}
        for index, token in enumerate(tokens):
            if token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "NET":
                pin["net"] = tokens[index + 1]
            elif token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "LAYER":
                pin["layer"] = tokens[index + 1]
            elif token in ("PLACED", "FIXED", "COVER"):
                pin["x"], pin["y"] = int(tokens[index + 2]), int(tokens[index + 3])
        if pin["use"] not in ("POWER", "GROUND"):
            layout["pins"][pin["name"]] = pin
    for tokens in def_statements(path, "NETS"):
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        layout["nets"][tokens[1]] = connections
    for tokens in def_statements(path, "BLOCKAGES"):
        if "PLACEMENT" not in tokens:
            continue
        density = None
        if "PARTIAL" in tokens:
            density = float(tokens[tokens.index("PARTIAL") + 1])
        numbers = [int(token) for token in tokens[tokens.index("RECT"):] if re.fullmatch(r"-?\d+", token)]
        layout["blockages"].append({"box": tuple(numbers[:4]), "density": density})
    return layout


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found and not line.lstrip().startswith("#"):
                settings[found.group(1)] = found.group(2)
    return settings


def read_counts(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                counts[words[0]] = float(words[1])
    return counts


# GEOMETRY

class Layout:
    def __init__(self, layout, masters):
        self.raw = layout
        self.masters = masters
        self.scale = float(layout["units"])
        self.die = tuple(value / self.scale for value in layout["die"])
        xs, ys = [], []
        for x, y, count_x, step in layout["rows"]:
            xs += [x / self.scale, (x + count_x * step) / self.scale]
            ys += [y / self.scale]
        site_height = masters.get("TAPCELL_ASAP7_75t_L", {"size": (0, 0.27)})["size"][1] or 0.27
        self.core = (min(xs), min(ys), max(xs), max(ys) + site_height)
        self.net_of = {}
        self.pins_on = defaultdict(list)
        for net, connections in layout["nets"].items():
            for owner, pin in connections:
                self.net_of[(owner, pin)] = net
                self.pins_on[net].append((owner, pin))
        self.port_net = {name: pin["net"] for name, pin in layout["pins"].items()}

    def master(self, name):
        return self.raw["components"][name]["master"]

    def box(self, name):
        component = self.raw["components"][name]
        width, height = self.masters[component["master"]]["size"]
        if DEF_ORIENT.get(component["orient"], "R0") in ("R90", "R270", "MYR90", "MXR90"):
            width, height = height, width
        x, y = component["x"] / self.scale, component["y"] / self.scale
        return (x, y, x + width, y + height)

    def direction(self, owner, pin):
        if owner == "PIN":
            return None
        return self.masters.get(self.master(owner), {"pins": {}})["pins"].get(pin)

    def driver(self, net):
        for owner, pin in self.pins_on.get(net, []):
            if owner == "PIN":
                if self.raw["pins"][pin]["direction"] == "INPUT":
                    return ("PIN", pin)
            elif self.direction(owner, pin) == "OUTPUT":
                return (owner, pin)
        return None

    def source(self, net):
        """Driver of a net through buffers and inverters."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN" or not REPEATER.match(self.master(driver[0])):
                return driver
            net = self.net_of.get((driver[0], "A"))
        return None

    def clock(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            driver = self.source(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            if not self.master(driver[0]).startswith("ICG"):
                return None
            net = self.net_of.get((driver[0], "CLK"))
        return None


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def macro_index(name):
    plain = name.replace("\\", "")
    found = re.search(r"\[(\d+)\]", plain) or re.search(r"(\d+)", plain)
    return int(found.group(1)) if found else None


# CHECKS

def check_settings(settings, failures):
    top = settings.get("MAX_ROUTING_LAYER")
    if top != TOP_ROUTING_LAYER:
        failures.append(f"routing: MAX_ROUTING_LAYER is {top}, must be {TOP_ROUTING_LAYER}")
    bottom = settings.get("MIN_ROUTING_LAYER", "M1")
    if not re.fullmatch(r"M[1-7]", bottom):
        failures.append(f"routing: MIN_ROUTING_LAYER is {bottom}")


def check_core(layout, settings, counts, failures):
    core = [float(value) for value in settings.get("CORE_AREA", "").split()]
    die = [float(value) for value in settings.get("DIE_AREA", "").split()]
    if len(core) != 4 or len(die) != 4:
        failures.append("core: CORE_AREA and DIE_AREA must be set")
        return
    if any(abs(a - b) > 0.01 for a, b in zip(die, layout.die)):
        failures.append(f"core: die {layout.die} differs from DIE_AREA {die}")
    if any(abs(a - b) > 0.3 for a, b in zip(core, layout.core)):
        failures.append(f"core: rows span {layout.core}, CORE_AREA is {core}")
    width, height = core[2] - core[0], core[3] - core[1]
    if abs(width / height - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        failures.append(f"core: aspect {width / height:.3f}, must be {ASPECT}")
    core_area = width * height
    macro_area = sum(layout.masters[layout.master(name)]["size"][0] * layout.masters[layout.master(name)]["size"][1]
                     for name in layout.raw["components"]
                     if layout.masters[layout.master(name)]["class"].startswith("BLOCK"))
    if counts is not None:
        start = (counts["cell_area"] + macro_area) / core_area
        print(f"start utilization {100 * start:.1f}% (cells {counts['cell_area']:.1f} um2, "
              f"macros {macro_area:.1f} um2, core {core_area:.1f} um2)")
        low, high = SYNTH_UTILIZATION
        if not low <= start <= high:
            failures.append(f"utilization: synthesized {100 * start:.1f}%, must lie in {100 * low:.0f}..{100 * high:.0f}%")
    cell_area = 0.0
    for name, component in layout.raw["components"].items():
        width, height = layout.masters[component["master"]]["size"]
        cell_area += width * height
    placed = cell_area / core_area
    if placed > PLACED_UTILIZATION_MAX:
        failures.append(f"utilization: placed {100 * placed:.1f}%, at most {100 * PLACED_UTILIZATION_MAX:.0f}%")
    masters = [component["master"] for component in layout.raw["components"].values()]
    slvt = sum(1 for master in masters if master.endswith("_ASAP7_75t_SL")) / len(masters)
    if slvt > SLVT_SHARE_MAX:
        failures.append(f"utilization: SLVT is {100 * slvt:.1f}% of instances, at most {100 * SLVT_SHARE_MAX:.0f}%")
    return placed, slvt


def check_pins(layout, failures):
    die_lx, die_ly, die_ux, die_uy = layout.die
    scale = layout.scale
    sides = {}
    for name, pin in layout.raw["pins"].items():
        if pin["x"] is None:
            failures.append(f"pins: {name} is not placed")
            continue
        x, y = pin["x"] / scale, pin["y"] / scale
        distance = {"west": x - die_lx, "east": die_ux - x, "south": y - die_ly, "north": die_uy - y}
        sides[name] = min(distance, key=distance.get)
        if pin["layer"] is not None and int(pin["layer"][1:]) > int(TOP_ROUTING_LAYER[1:]):
            failures.append(f"routing: pin {name} on {pin['layer']}")
    for name, side in sides.items():
        if name.startswith("lane") or name.startswith("rx_clk"):
            expected = "west"
        elif name.startswith("cand_"):
            expected = "east"
        elif name.startswith(SOUTH_PORTS):
            expected = "south"
        else:
            failures.append(f"pins: {name} belongs to no edge of the plan")
            continue
        if side != expected:
            failures.append(f"pins: {name} on the {side} edge, must be {expected}")
    lanes = []
    for lane in range(4):
        data = [layout.raw["pins"][name]["y"] for name in layout.raw["pins"]
                if name.startswith(f"lane{lane}_")]
        clock = layout.raw["pins"].get(f"rx_clk{lane}")
        if len(data) != 21 or clock is None or clock["y"] is None:
            failures.append(f"pins: lane {lane} has {len(data)} data and frame pins and clock {clock is not None}")
            continue
        above = sum(1 for y in data if y > clock["y"])
        if abs(above - (21 - above)) > 1:
            failures.append(f"pins: rx_clk{lane} has {above} of its 21 lane pins above it")
        lanes.append((min(data + [clock["y"]]), max(data + [clock["y"]])))
    for lane in range(1, len(lanes)):
        if lanes[lane][1] >= lanes[lane - 1][0]:
            failures.append(f"pins: lane {lane} is not wholly south of lane {lane - 1}")


def check_capture(layout, failures):
    """The centre of every capture flop lies within reach of its lane's pin column on the west edge."""
    flops = defaultdict(list)
    for name, component in layout.raw["components"].items():
        found = CAPTURE_FLOP.match(name.replace("\\", ""))
        if found and FLOP.match(component["master"]):
            flops[int(found.group(1))].append(name)
    extents = []
    for lane in range(4):
        if len(flops[lane]) != CAPTURE_FLOPS_PER_LANE:
            failures.append(f"capture: lane {lane} has {len(flops[lane])} capture flops, "
                            f"must have {CAPTURE_FLOPS_PER_LANE}")
            continue
        pins = [pin["y"] / layout.scale for name, pin in layout.raw["pins"].items()
                if (name.startswith(f"lane{lane}_") or name == f"rx_clk{lane}") and pin["y"] is not None]
        if not pins:
            continue
        boxes = [layout.box(name) for name in flops[lane]]
        worst = 0.0
        for box in boxes:
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            across = x - layout.die[0]
            along = max(0.0, min(pins) - y, y - max(pins))
            worst = max(worst, across, along)
        if worst > CAPTURE_REACH_UM:
            failures.append(f"capture: a lane {lane} capture flop lies {worst:.1f} um from the lane's pins, "
                            f"at most {CAPTURE_REACH_UM}")
        extents.append((lane, min(box[0] for box in boxes), max(box[2] for box in boxes),
                        min(box[1] for box in boxes), max(box[3] for box in boxes), worst))
    return extents


def check_macros(layout, failures):
    core_lx, core_ly, core_ux, core_uy = layout.core
    road, const = [], []
    for name, component in layout.raw["components"].items():
        if component["master"] in (ROAD_MACRO, CONST_MACRO):
            if component["status"] not in ("FIXED", "COVER"):
                failures.append(f"macros: {name} is {component['status']}, must be fixed")
            entry = (name, macro_index(name), DEF_ORIENT.get(component["orient"], component["orient"]), layout.box(name))
            (road if component["master"] == ROAD_MACRO else const).append(entry)
    if len(road) != 16 or len(const) != 4:
        failures.append(f"macros: {len(road)} road and {len(const)} constant macros, must be 16 and 4")
        return []
    north = sorted((entry for entry in road if abs(entry[3][3] - core_uy) <= FLUSH_UM), key=lambda e: e[3][0])
    south = sorted((entry for entry in road if abs(entry[3][1] - core_ly) <= FLUSH_UM), key=lambda e: e[3][0])
    if len(north) != 8 or len(south) != 8:
        failures.append(f"macros: {len(north)} road macros flush north and {len(south)} flush south, must be 8 and 8")
        return []
    if [entry[1] for entry in north] != list(range(8)):
        failures.append(f"macros: north row holds banks {[entry[1] for entry in north]}, must be 0..7 west to east")
    if [entry[1] for entry in south] != list(range(15, 7, -1)):
        failures.append(f"macros: south row holds banks {[entry[1] for entry in south]}, must be 15..8 west to east")
    channels = []
    for row, entries in (("north", north), ("south", south)):
        for pair in range(4):
            west, east = entries[2 * pair], entries[2 * pair + 1]
            if west[2] != "MY" or east[2] != "R0":
                failures.append(f"macros: {row} pair {pair} is {west[2]}/{east[2]}, must be MY/R0")
            gap = east[3][0] - west[3][2]
            if not ROAD_CHANNEL_UM[0] <= gap <= ROAD_CHANNEL_UM[1]:
                failures.append(f"macros: {row} channel {pair} is {gap:.2f} um wide")
            channels.append((row, pair, (west[3][2], west[3][1], east[3][0], west[3][3])))
        for pair in range(3):
            if entries[2 * pair + 2][3][0] < entries[2 * pair + 1][3][2] - 0.001:
                failures.append(f"macros: {row} pairs {pair} and {pair + 1} overlap")
    const.sort(key=lambda entry: entry[1])
    boxes = [entry[3] for entry in const]
    orients = [entry[2] for entry in const]
    if orients != ["MY", "R0", "MY", "R0"]:
        failures.append(f"macros: constant macros are {orients}, must be MY R0 MY R0")
    if not (abs(boxes[1][2] - core_ux) <= FLUSH_UM and abs(boxes[3][2] - core_ux) <= FLUSH_UM):
        failures.append("macros: constant macros 1 and 3 are not flush with the east edge")
    if not (boxes[0][1] > boxes[2][3] - 0.001 and boxes[1][1] > boxes[3][3] - 0.001):
        failures.append("macros: constant macros 0 and 1 must stand above 2 and 3")
    for upper, lower in ((0, 2), (1, 3)):
        if abs(boxes[upper][0] - boxes[lower][0]) > 0.01:
            failures.append(f"macros: constant macros {upper} and {lower} are not in one column")
    gap = boxes[1][0] - boxes[0][2]
    if not CONST_CHANNEL_UM[0] <= gap <= CONST_CHANNEL_UM[1]:
        failures.append(f"macros: constant channel is {gap:.2f} um wide")
    return channels


def check_keepouts(layout, channels, failures):
    macro_boxes = [layout.box(name) for name, component in layout.raw["components"].items()
                   if component["master"] in (ROAD_MACRO, CONST_MACRO)]
    inside = defaultdict(float)
    for name, component in layout.raw["components"].items():
        if component["master"] in (ROAD_MACRO, CONST_MACRO):
            continue
        if component["status"] is None:
            failures.append(f"keep-outs: {name} is not placed")
            continue
        box = layout.box(name)
        if any(overlap(box, macro) > 0 for macro in macro_boxes):
            failures.append(f"keep-outs: {name} overlaps a macro")
        for row, pair, channel in channels:
            inside[(row, pair)] += overlap(box, channel)
    densities = {}
    for row, pair, channel in channels:
        area = (channel[2] - channel[0]) * (channel[3] - channel[1])
        density = inside[(row, pair)] / area
        densities[(row, pair)] = density
        if density > CHANNEL_DENSITY_MAX:
            failures.append(f"keep-outs: {row} channel {pair} is {100 * density:.1f}% full, "
                            f"at most {100 * CHANNEL_DENSITY_MAX:.0f}%")
    return densities


def check_chains(layout, failures):
    scan_flops = {name for name, component in layout.raw["components"].items()
                  if SCAN_FLOP.match(component["master"])}
    seen = set()
    summary = []
    for index in range(16):
        start = layout.port_net.get(f"scan_in[{index}]")
        end = f"scan_out[{index}]"
        if start is None or end not in layout.port_net:
            failures.append(f"chains: scan_in[{index}] or {end} is missing")
            continue
        chain = []
        net = start
        while True:
            found = []
            queue, visited = [net], set()
            while queue:
                current = queue.pop()
                if current in visited:
                    continue
                visited.add(current)
                for owner, pin in layout.pins_on.get(current, []):
                    if owner == "PIN":
                        if pin.startswith("scan_out["):
                            found.append(("PIN", pin))
                    elif pin == "SI" and owner in scan_flops:
                        found.append((owner, pin))
                    elif pin == "A" and REPEATER.match(layout.master(owner)):
                        queue.append(layout.net_of.get((owner, "Y")))
            if len(found) != 1:
                failures.append(f"chains: chain {index} branches or breaks after {len(chain)} flops: {found[:3]}")
                chain = None
                break
            owner, pin = found[0]
            if owner == "PIN":
                if pin != end:
                    failures.append(f"chains: chain {index} ends at {pin}")
                    chain = None
                break
            if owner in seen:
                failures.append(f"chains: {owner} lies on two chains or a loop")
                chain = None
                break
            seen.add(owner)
            chain.append(owner)
            net = layout.net_of.get((owner, "QN"))
        if not chain:
            if chain is not None:
                failures.append(f"chains: chain {index} is empty")
            continue
        clocks = {layout.clock(flop) for flop in chain}
        if len(clocks) != 1:
            failures.append(f"chains: chain {index} crosses clocks {sorted(str(clock) for clock in clocks)}")
            continue
        clock = clocks.pop()
        if clock != CHAIN_ORDER[index]:
            failures.append(f"chains: chain {index} runs in {clock}, must run in {CHAIN_ORDER[index]}")
        last = chain[-1]
        source = layout.source(layout.net_of.get((last, "D")))
        if source is not None and source[0] != "PIN" and FLOP.match(layout.master(source[0])) \
                and layout.clock(source[0]) != clock:
            failures.append(f"chains: chain {index} ends on the synchronizer first stage {last}")
        summary.append((index, clock, len(chain)))
    missing = scan_flops - seen
    if missing:
        failures.append(f"chains: {len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    per_clock = defaultdict(int)
    for _, clock, _ in summary:
        per_clock[clock] += 1
    if dict(per_clock) != CHAINS:
        failures.append(f"chains: chains per clock {dict(per_clock)}, must be {CHAINS}")
    return summary


def check_scan_enable(layout, failures):
    """Every scan enable pin hangs on a buffer tree from the scan_en port."""
    enable_pins = {(owner, pin) for net, pins in layout.pins_on.items() for owner, pin in pins
                   if pin == "SE" and owner != "PIN"}
    reached = set()
    worst = 0
    queue = [layout.port_net.get("scan_en")]
    while queue:
        net = queue.pop()
        if net is None:
            continue
        loads = [(owner, pin) for owner, pin in layout.pins_on.get(net, [])
                 if owner != "PIN" and layout.direction(owner, pin) == "INPUT"]
        worst = max(worst, len(loads))
        for owner, pin in loads:
            if pin == "SE":
                reached.add((owner, pin))
            elif pin == "A" and REPEATER.match(layout.master(owner)):
                queue.append(layout.net_of.get((owner, "Y")))
    if reached != enable_pins:
        failures.append(f"scan enable: {len(enable_pins - reached)} of {len(enable_pins)} SE pins are not on the scan_en tree")
    if worst > SCAN_ENABLE_FANOUT_MAX:
        failures.append(f"scan enable: a net of the scan_en tree drives {worst} pins, at most {SCAN_ENABLE_FANOUT_MAX}")
    return worst


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                keys.add(fields[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--counts", help="cell counts of the synthesized netlist")
    parser.add_argument("--pending", help="list of open items (signoff/pending)")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    layout = Layout(read_def(args.def_file), masters)
    settings = read_config(args.config)
    counts = read_counts(args.counts) if args.counts else None

    failures = []
    check_settings(settings, failures)
    placed, slvt = check_core(layout, settings, counts, failures) or (None, None)
    check_pins(layout, failures)
    extents = check_capture(layout, failures)
    channels = check_macros(layout, failures)
    densities = check_keepouts(layout, channels, failures)
    summary = check_chains(layout, failures)
    enable_fanout = check_scan_enable(layout, failures)

    if placed is not None:
        print(f"placed utilization {100 * placed:.1f}%, SLVT {100 * slvt:.1f}% of instances")
    for (row, pair), density in sorted(densities.items()):
        print(f"channel {row} {pair}: {100 * density:.1f}%")
    for lane, lx, ux, ly, uy, worst in extents:
        print(f"lane {lane} capture: x {lx:.2f} to {ux:.2f}, y {ly:.2f} to {uy:.2f} um, farthest {worst:.1f} um from its pins")
    print(f"scan_en tree: largest fanout {enable_fanout}")
    for index, clock, length in summary:
        print(f"chain {index:2d} {clock:9s} {length:5d} flops")
    # A listed miss is printed as open. A row with nothing failing under it fails.
    listed = read_pending(args.pending) if args.pending else set()
    open_items = []
    for key in sorted(listed & PENDING_KEYS.keys()):
        held = [failure for failure in failures if failure.startswith(PENDING_KEYS[key])]
        if not held:
            failures.append(f"pending: row {key} is listed but nothing fails under it")
        for failure in held:
            failures.remove(failure)
            open_items.append(f"{failure} (listed as {key})")

    for item in open_items:
        print(f"OPEN {item}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"{len(failures)} failures")
    elif open_items:
        print(f"floorplan check passed with {len(open_items)} listed open items")
    else:
        print("floorplan check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
