#!/usr/bin/env python3
import argparse
import re
import sys

SLVT_LIMIT = 32.0

# Fill and decap cells are CORE SPACER in the kit's LEF. They, the well taps and any end
# caps carry no logic, so they stay out of the threshold share. Taps and end caps still
# count for utilization, as sign-off counts them.
PHYSICAL = re.compile(r"^(CORE_SPACER|CORE_WELLTAP|ENDCAP.*)$")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
THRESHOLD_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

DATABASE = re.compile(r"^database (\S+)$")
CORE = re.compile(r"^core_um (-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+)$")
MASTER = re.compile(r"^master (\S+) ([A-Z_]+) (\d+) (\d+\.\d+) (\d+\.\d+)$")
LAYER = re.compile(r"^layer (\S+) (\d+) (\d+\.\d+) (\d+)$")
PINS = re.compile(r"^pins (\S+) (\d+)$")
END = re.compile(r"^end$")


class ReportError(Exception):
    pass


def parse(name):
    found = {"database": None, "core": None, "masters": {}, "layers": [], "pins": {}, "end": False}
    with open(name) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            where = f"{name}:{number}"
            if found["end"]:
                raise ReportError(f"{where}: text after the closing line: {line!r}")
            if match := DATABASE.match(line):
                found["database"] = match.group(1)
            elif match := CORE.match(line):
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                found["core"] = (x1 - x0) * (y1 - y0)
            elif match := MASTER.match(line):
                master, kind, count, width, height = match.groups()
                found["masters"][master] = (kind, int(count), float(width) * float(height))
            elif match := LAYER.match(line):
                layer, level, length, vias = match.groups()
                found["layers"].append((layer, int(level), float(length), int(vias)))
            elif match := PINS.match(line):
                found["pins"][match.group(1)] = int(match.group(2))
            elif END.match(line):
                found["end"] = True
            else:
                raise ReportError(f"{where}: unparsed line: {line!r}")
    if not found["end"]:
        raise ReportError(f"{name}: no closing line, so the report is incomplete")
    for key, section in (("database", "database"), ("core", "core area"), ("masters", "instances"),
                         ("layers", "routing layers"), ("pins", "signal pins")):
        if not found[key]:
            raise ReportError(f"{name}: no {section} section")
    return found


def figures(found, name):
    macro_area = cell_area = 0.0
    logic = 0
    thresholds = dict.fromkeys(THRESHOLD_NAMES.values(), 0)
    for master, (kind, count, area) in found["masters"].items():
        if kind == "BLOCK":
            macro_area += count * area
            continue
        if kind == "CORE_SPACER":
            continue
        cell_area += count * area
        if PHYSICAL.match(kind):
            continue
        match = THRESHOLD.search(master)
        if not match:
            raise ReportError(f"{name}: no threshold flavour in the cell name {master}")
        thresholds[THRESHOLD_NAMES[match.group(1)]] += count
        logic += count
    if logic == 0:
        raise ReportError(f"{name}: no logic cells")
    layers = [layer for layer, level, length, vias in found["layers"]]
    for layer in found["pins"]:
        if layer not in layers:
            raise ReportError(f"{name}: signal pins on {layer}, which is no routing layer")

    return {
        "core": found["core"],
        "cell_area": cell_area,
        "macro_area": macro_area,
        "utilization": 100.0 * (cell_area + macro_area) / found["core"],
        "logic": logic,
        "thresholds": thresholds,
        "slvt": 100.0 * thresholds["SLVT"] / logic,
        "layers": found["layers"],
        "wire": sum(length for layer, level, length, vias in found["layers"]),
        "pins": found["pins"],
    }


def main():
    parser = argparse.ArgumentParser(description="utilization, threshold share and signal layers")
    parser.add_argument("report", help="layout.rpt")
    args = parser.parse_args()

    failures = []
    try:
        result = figures(parse(args.report), args.report)
    except (OSError, ReportError) as error:
        result = None
        failures.append(str(error))
    if result:
        print(f"core {result['core']:.1f} um2, cells {result['cell_area']:.1f} um2 (taps in, fill and decap out), "
              f"macros {result['macro_area']:.1f} um2, utilization {result['utilization']:.1f}%")
        counts = ", ".join(f"{flavour} {count}" for flavour, count in result["thresholds"].items())
        print(f"logic cells {result['logic']} ({counts}), SLVT share {result['slvt']:.1f}%")
        # The top signal layer is judged by sign-off's routing check, so the layers are
        # only listed here.
        print(f"{'layer':6} {'wire (um)':>12} {'share':>7} {'vias':>9} {'pins':>6}")
        for layer, level, length, vias in result["layers"]:
            share = 100.0 * length / result["wire"] if result["wire"] else 0.0
            print(f"{layer:6} {length:>12.1f} {share:>6.1f}% {vias:>9} {result['pins'].get(layer, 0):>6}")
        if result["slvt"] > SLVT_LIMIT:
            failures.append(f"SLVT share {result['slvt']:.1f}% over {SLVT_LIMIT:.0f}%")
        if result["wire"] == 0:
            failures.append("no signal wire in the database, so it is not routed")
    for failure in failures:
        print(f"FAIL {failure}")
    print("layout: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
