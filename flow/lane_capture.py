#!/usr/bin/env python3
import argparse
import re
import sys

LANES = 4
CAPTURE_FLOPS = 42
INSERTION_LIMIT = 150.0
SPREAD_LIMIT = 50.0
# The limit holds at the typical corner. Slews at SS are larger, so an SS figure under
# it is taken as proof, and the FF figure is only shown.
SLEW_LIMIT = 60.0

HEADER = re.compile(r"^capture lane (\d) check (max|min) pin (\S+)$")
SLEW_HEADER = re.compile(r"^slew lane (\d) pin (\S+)$")
SLEWS = re.compile(r"^(\S+) \^ (\d+\.\d+):(\d+\.\d+) v (\d+\.\d+):(\d+\.\d+)$")
POINT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[v^]\s+)?(.+)$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
OTHER_POINT = re.compile(r"^(clock network delay \(propagated\)|clock source latency|clock uncertainty|"
                         r"clock reconvergence pessimism|library (setup|hold) time|\S+ \(in\)|\S+/\w+ \(\w+\))$")
SKIPPED = (
    re.compile(r"^$"),
    re.compile(r"^-+$"),
    re.compile(r"^\s*Delay\s+Time\s+Description$"),
    re.compile(r"^Startpoint: \S+ \(input port clocked by rx_clk\d\)$"),
    re.compile(r"^Endpoint: \S+$"),
    re.compile(r"^\s+\((rising|falling) edge-triggered flip-flop clocked by rx_clk\d\)$"),
    re.compile(r"^Path Group: rx_clk\d$"),
    re.compile(r"^Path Type: (max|min)$"),
)


class ReportError(Exception):
    pass


def finish(path, where):
    needed = ("launch", "external", "data", "capture", "clock", "slack")
    missing = [key for key in needed if key not in path]
    if missing:
        raise ReportError(f"{where}: path to {path['pin']} lacks {', '.join(missing)}")
    # Data delay runs from the pin to D, clock delay from the edge at the clock pin to
    # the flop, so that the slack is the margin against the pin window.
    path["data_delay"] = path["data"] - path["external"]
    path["clock_delay"] = path["clock"] - path["capture"]
    return path


def read_point(path, section, description, time):
    clock_edge = re.match(r"clock rx_clk\d \((rise|fall) edge\)$", description)
    if clock_edge:
        path["launch" if section == "data" else "capture"] = time
    elif description == "input external delay":
        path["external"] = time
    elif description.startswith(path["pin"] + " "):
        path["data"] = time
    elif section == "capture" and description.startswith(path["instance"] + "/"):
        path["clock"] = time
    elif not OTHER_POINT.match(description):
        return False
    return True


def parse(name, corner):
    """Capture paths keyed by (lane, check, pin), and clock pin slews by lane."""
    paths = {}
    slews = {}
    path = None
    section = None
    with open(name) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            where = f"{name}:{number}"
            header = HEADER.match(line)
            slew_header = SLEW_HEADER.match(line)
            if header or slew_header:
                if path and section != "slew":
                    paths[path["key"]] = finish(path, where)
                path = None
            if header:
                lane, check, pin = header.groups()
                key = (int(lane), check, pin)
                if key in paths:
                    raise ReportError(f"{where}: {pin} ({check}) reported twice")
                path = {"key": key, "pin": pin, "instance": pin.rsplit("/", 1)[0]}
                section = "data"
                continue
            if slew_header:
                lane, pin = slew_header.groups()
                section = "slew"
                slew_pin = pin
                slew_lane = int(lane)
                continue
            if section == "slew":
                match = SLEWS.match(line)
                if match and match.group(1) == slew_pin:
                    slews.setdefault(slew_lane, []).append(max(float(value) for value in match.groups()[1:]))
                    section = None
                    continue
                if line:
                    raise ReportError(f"{where}: unparsed line: {line!r}")
                continue
            if any(pattern.match(line) for pattern in SKIPPED):
                continue
            if line.startswith("Corner: "):
                if line != f"Corner: {corner}":
                    raise ReportError(f"{where}: {line!r} in the {corner} report")
                continue
            if path is None:
                raise ReportError(f"{where}: unparsed line: {line!r}")
            slack = SLACK.match(line)
            if slack:
                path["slack"] = float(slack.group(1))
                continue
            total = TOTAL.match(line)
            if total:
                if total.group(2) == "data arrival time" and section == "data":
                    section = "capture"
                elif total.group(2) == "data required time":
                    section = "summary"
                continue
            point = POINT.match(line)
            if not point or section not in ("data", "capture"):
                raise ReportError(f"{where}: unparsed line: {line!r}")
            if not read_point(path, section, point.group(3), float(point.group(2))):
                raise ReportError(f"{where}: unparsed line: {line!r}")
    if path and section != "slew":
        paths[path["key"]] = finish(path, f"{name}:end")
    return paths, slews


def figures(paths, slews, name):
    rows = []
    for lane in range(LANES):
        found = {check: [path for key, path in paths.items() if key[0] == lane and key[1] == check]
                 for check in ("max", "min")}
        for check, lane_paths in found.items():
            if len(lane_paths) != CAPTURE_FLOPS:
                raise ReportError(f"{name}: lane {lane} has {len(lane_paths)} {check} paths, "
                                  f"expected {CAPTURE_FLOPS}")
        if len(slews.get(lane, [])) != CAPTURE_FLOPS:
            raise ReportError(f"{name}: lane {lane} has {len(slews.get(lane, []))} clock pin slews, "
                              f"expected {CAPTURE_FLOPS}")
        offsets = {check: [path["data_delay"] - path["clock_delay"] for path in lane_paths]
                   for check, lane_paths in found.items()}
        rows.append({
            "lane": lane,
            "insertion": max(path["clock_delay"] for lane_paths in found.values() for path in lane_paths),
            "spread": max(max(values) - min(values) for values in offsets.values()),
            "setup": min(path["slack"] for path in found["max"]),
            "hold": min(path["slack"] for path in found["min"]),
            "slew": max(slews[lane]),
        })
    return rows


def main():
    parser = argparse.ArgumentParser(description="lane capture insertion, spread and pin window margins")
    parser.add_argument("reports", nargs="+", help="lanes_CORNER.rpt files")
    args = parser.parse_args()

    failures = []
    print(f"{'corner':8} {'lane':>4} {'insertion':>10} {'spread':>8} {'setup':>8} {'hold':>8} {'slew':>6}  (ps)")
    for name in args.reports:
        corner = re.search(r"_(slow|fast)\.rpt$", name)
        if not corner:
            failures.append(f"{name}: no corner in the name (lanes_slow.rpt or lanes_fast.rpt)")
            continue
        corner = corner.group(1)
        try:
            rows = figures(*parse(name, corner), name)
        except (OSError, ReportError) as error:
            failures.append(str(error))
            continue
        for row in rows:
            print(f"{corner:8} {row['lane']:>4} {row['insertion']:>10.1f} {row['spread']:>8.1f} "
                  f"{row['setup']:>8.1f} {row['hold']:>8.1f} {row['slew']:>6.1f}")
            where = f"{corner} lane {row['lane']}"
            if row["insertion"] > INSERTION_LIMIT:
                failures.append(f"{where}: insertion {row['insertion']:.1f} ps over {INSERTION_LIMIT:.0f}")
            if row["spread"] > SPREAD_LIMIT:
                failures.append(f"{where}: spread {row['spread']:.1f} ps over {SPREAD_LIMIT:.0f}")
            if row["setup"] < 0 or row["hold"] < 0:
                failures.append(f"{where}: pin window missed (setup {row['setup']:.1f}, hold {row['hold']:.1f})")
            if corner == "slow" and row["slew"] > SLEW_LIMIT:
                failures.append(f"{where}: clock pin slew {row['slew']:.1f} ps over {SLEW_LIMIT:.0f}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("lane capture: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
