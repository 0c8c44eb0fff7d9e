#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# The whole rail budget applies here, since feeding at the bumps takes in the chip's
# grid above the block as well as the block's own.
DROP_LIMIT_PCT = 2.0
NETS = {"VDD": "power", "VSS": "ground"}
LOADS = {
    "specification": "macros at the specification's estimate",
    "sum": "macros at their Liberty energy plus the estimate",
}

# The limit is stated at the specification's macro power. The Liberty's clock energy
# on top of it is reported as a sensitivity for the chip's grid and not judged.
JUDGED = {"specification"}

DATABASE = re.compile(r"^database (\S+)$")
CORNER = re.compile(r"^corner (\S+)$")
BUMPS = re.compile(r"^bumps_um (\d+\.\d+) (\d+\.\d+)$")
LOAD = re.compile(r"^load (\S+) macro_power_w (\d+\.\d+)$")
NET = re.compile(r"^net (\S+) supply_v (\d+\.\d+) sources (\d+) voltages (\S+)$")
END = re.compile(r"^end$")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class ReportError(Exception):
    pass


def parse(name):
    found = {"loads": {}}
    load = None
    ended = False
    with open(name) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            where = f"{name}:{number}"
            if ended:
                raise ReportError(f"{where}: text after the closing line: {line!r}")
            if match := DATABASE.match(line):
                found["database"] = match.group(1)
            elif match := CORNER.match(line):
                found["corner"] = match.group(1)
            elif match := BUMPS.match(line):
                found["pitch"], found["bump"] = (float(value) for value in match.groups())
            elif match := LOAD.match(line):
                load = match.group(1)
                if load not in LOADS:
                    raise ReportError(f"{where}: unknown macro load {load!r}")
                found["loads"][load] = {"macro_power": float(match.group(2)), "nets": {}}
            elif match := NET.match(line):
                if load is None:
                    raise ReportError(f"{where}: net section before any load line")
                net, supply, sources, voltages = match.groups()
                found["loads"][load]["nets"][net] = {"supply": float(supply), "sources": int(sources), "voltages": voltages}
            elif END.match(line):
                ended = True
            else:
                raise ReportError(f"{where}: unparsed line: {line!r}")
    if not ended:
        raise ReportError(f"{name}: no closing line, so the report is incomplete")
    for key in ("database", "corner", "pitch"):
        if key not in found:
            raise ReportError(f"{name}: no {key} line")
    for load in LOADS:
        if load not in found["loads"]:
            raise ReportError(f"{name}: no section for the {load} load")
        for net in NETS:
            if net not in found["loads"][load]["nets"]:
                raise ReportError(f"{name}: no section for {net} under the {load} load")
            if found["loads"][load]["nets"][net]["sources"] == 0:
                raise ReportError(f"{name}: {net} has no feed point")
    return found


def pin_voltages(name):
    voltages = []
    with open(name, newline="") as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header != HEADER:
            raise ReportError(f"{name}:1: unexpected header {header!r}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError
                float(row[3])
                float(row[4])
                voltages.append(float(row[5]))
            except ValueError:
                raise ReportError(f"{name}:{number}: unparsed line: {row!r}")
    if not voltages:
        raise ReportError(f"{name}: no instance pin on the net")
    return voltages


def main():
    parser = argparse.ArgumentParser(description="static IR drop with feeds at the bump pitch")
    parser.add_argument("report", help="ir.rpt")
    args = parser.parse_args()

    failures = []
    try:
        found = parse(args.report)
        supply = found["loads"]["sum"]["nets"]["VDD"]["supply"]
        print(f"corner {found['corner']}, supply {supply:.3f} V, feeds at a {found['pitch']:.0f} um pitch "
              f"({found['bump']:.0f} um bumps), estimates on typical-only macro views")
        for load, title in LOADS.items():
            entry = found["loads"][load]
            role = "judged" if load in JUDGED else "sensitivity"
            print(f"{title}, {1000 * entry['macro_power']:.1f} mW ({role}):")
            for net, kind in NETS.items():
                section = entry["nets"][net]
                voltages = pin_voltages(section["voltages"])
                drop = section["supply"] - min(voltages) if kind == "power" else max(voltages) - section["supply"]
                share = 100.0 * drop / supply
                print(f"  {net}: {section['sources']} feed points, {len(voltages)} pins, worst drop "
                      f"{1000 * drop:.2f} mV ({share:.2f}% of the supply)")
                if load not in JUDGED:
                    if share > DROP_LIMIT_PCT:
                        print(f"  {net}: over {DROP_LIMIT_PCT:.0f}% at this load, not judged (sensitivity)")
                elif share > DROP_LIMIT_PCT:
                    failures.append(f"{net} drop {share:.2f}% over {DROP_LIMIT_PCT:.0f}% with the {load} load")
    except (OSError, ReportError) as error:
        failures.append(str(error))
    for failure in failures:
        print(f"FAIL {failure}")
    print("IR drop: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
