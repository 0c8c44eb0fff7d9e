#!/usr/bin/env python3
import argparse
import re
import sys

CORNERS = ("slow", "fast")
BOTH = ("max", "min")
SETUP = ("max",)

# Crossings and the reset pins have no hold check in the constraints.
GROUPS = {
    "core_reg": BOTH,
    "core_gate": BOTH,
    "road_to_reg": BOTH,
    "reg_to_road": BOTH,
    "constant_to_reg": BOTH,
    "reg_to_constant": BOTH,
}
for lane in range(4):
    GROUPS[f"lane{lane}_pins"] = BOTH
    GROUPS[f"lane{lane}_reg"] = BOTH
    GROUPS[f"lane{lane}_to_core"] = SETUP
    GROUPS[f"core_to_lane{lane}"] = SETUP
GROUPS.update({
    "ring_reg": BOTH,
    "ring_to_core": SETUP,
    "core_to_ring": SETUP,
    "timing_in": BOTH,
    "ring_in": BOTH,
    "reset_in": SETUP,
    "cand_out": BOTH,
    "ring_out": BOTH,
    "scan_in": BOTH,
    "scan_chain": BOTH,
    "scan_out": BOTH,
})

# These carry no data while scan_en is low.
SCAN_GROUPS = ("scan_in", "scan_chain", "scan_out")

# The report rounds to 0.01 ps.
TOLERANCE = 0.011

NAME = r"(\S+)"
NUMBER = r"(-?\d+\.\d+)"
LINES = {
    "corner": re.compile(r"^corner (slow|fast)$"),
    "source": re.compile(r"^(database|constraints|parasitics) (\S+)$"),
    "pins": re.compile(rf"^group {NAME} starts (\d+) ends (\d+)$"),
    "path": re.compile(rf"^group {NAME} check (max|min) slack {NUMBER} start {NAME} end {NAME} "
                       rf"launch {NAME} capture {NAME}$"),
    "no_path": re.compile(rf"^group {NAME} check (max|min) none$"),
    "worst": re.compile(rf"^worst check (max|min) slack {NUMBER} start {NAME} end {NAME}$"),
    "no_worst": re.compile(r"^worst check (max|min) none$"),
    "scan_en": re.compile(r"^scan_en pins (\d+) low (\d+)$"),
    "unconstrained": re.compile(r"^unconstrained endpoints (\d+)$"),
    "unconstrained_pin": re.compile(rf"^unconstrained pin {NAME}$"),
    "end": re.compile(r"^end$"),
}
CHECK_NAMES = {"max": "setup", "min": "hold"}


class ReportError(Exception):
    pass


def classify(line):
    for kind, pattern in LINES.items():
        match = pattern.match(line)
        if match:
            return kind, match
    return None, None


def parse(name):
    """The corner, its group paths keyed by (group, check) and the failures found."""
    corner = None
    pins = {}
    paths = {}
    worst = {}
    scan_en = None
    unconstrained = None
    ended = False
    failures = []
    with open(name) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            where = f"{name}:{number}"
            if ended:
                raise ReportError(f"{where}: line after end: {line!r}")
            kind, match = classify(line)
            if kind is None:
                raise ReportError(f"{where}: unparsed line: {line!r}")
            if kind != "corner" and corner is None:
                raise ReportError(f"{where}: no corner line before {line!r}")
            if kind == "corner":
                if corner is not None:
                    raise ReportError(f"{where}: second corner line")
                corner = match.group(1)
            elif kind == "pins":
                group, starts, ends = match.group(1), int(match.group(2)), int(match.group(3))
                if group not in GROUPS:
                    raise ReportError(f"{where}: unknown group {group}")
                if group in pins:
                    raise ReportError(f"{where}: group {group} defined twice")
                pins[group] = (starts, ends)
                if starts == 0 or ends == 0:
                    failures.append(f"{corner} {group}: {starts} startpoints and {ends} endpoints")
            elif kind in ("path", "no_path"):
                group, check = match.group(1), match.group(2)
                if group not in pins:
                    raise ReportError(f"{where}: path of group {group} before its pin counts")
                if check not in GROUPS[group]:
                    raise ReportError(f"{where}: group {group} has no {check} check")
                if (group, check) in paths:
                    raise ReportError(f"{where}: {group} {check} reported twice")
                if kind == "no_path":
                    paths[group, check] = None
                    failures.append(f"{corner} {group}: no {CHECK_NAMES[check]} path")
                else:
                    paths[group, check] = {
                        "slack": float(match.group(3)),
                        "start": match.group(4),
                        "end": match.group(5),
                        "launch": match.group(6),
                        "capture": match.group(7),
                    }
            elif kind in ("worst", "no_worst"):
                check = match.group(1)
                if check in worst:
                    raise ReportError(f"{where}: worst {check} reported twice")
                worst[check] = float(match.group(2)) if kind == "worst" else None
            elif kind == "scan_en":
                scan_en = (int(match.group(1)), int(match.group(2)))
            elif kind == "unconstrained":
                unconstrained = int(match.group(1))
            elif kind == "unconstrained_pin":
                failures.append(f"{corner}: unconstrained endpoint {match.group(1)}")
            elif kind == "end":
                ended = True
    if not ended:
        raise ReportError(f"{name}: no end line, the report is cut short")

    # COMPLETENESS
    for group, checks in GROUPS.items():
        if group not in pins:
            raise ReportError(f"{name}: group {group} missing")
        for check in checks:
            if (group, check) not in paths:
                raise ReportError(f"{name}: {group} {check} missing")
    for check in BOTH:
        if check not in worst:
            raise ReportError(f"{name}: worst {check} missing")
        found = [path["slack"] for (group, kind), path in paths.items() if kind == check and path]
        if worst[check] is None:
            failures.append(f"{corner}: no {CHECK_NAMES[check]} path in the design")
        elif not found or abs(min(found) - worst[check]) > TOLERANCE:
            failures.append(f"{corner}: worst {CHECK_NAMES[check]} {worst[check]:.2f} ps lies in no group")
    if scan_en is None:
        raise ReportError(f"{name}: scan_en line missing")
    if scan_en[0] == 0 or scan_en[1] != scan_en[0]:
        failures.append(f"{corner}: scan_en reaches {scan_en[0]} pins, {scan_en[1]} of them held low")
    if unconstrained is None:
        raise ReportError(f"{name}: unconstrained line missing")
    if unconstrained:
        failures.append(f"{corner}: {unconstrained} unconstrained endpoints")
    return corner, paths, failures


def main():
    parser = argparse.ArgumentParser(description="worst setup and hold of each path group at SS and FF")
    parser.add_argument("reports", nargs="+", help="groups_CORNER.rpt files")
    args = parser.parse_args()

    failures = []
    corners = {}
    for name in args.reports:
        try:
            corner, paths, found = parse(name)
        except (OSError, ReportError) as error:
            failures.append(str(error))
            continue
        if corner in corners:
            failures.append(f"{name}: second report of the {corner} corner")
            continue
        corners[corner] = paths
        failures.extend(found)
    for corner in CORNERS:
        if corner not in corners:
            failures.append(f"no report of the {corner} corner")
        for (group, check), path in corners.get(corner, {}).items():
            if path and path["slack"] < 0:
                failures.append(f"{corner} {group}: {CHECK_NAMES[check]} slack {path['slack']:.2f} ps "
                                f"from {path['start']} to {path['end']}")

    # TABLE
    # The path shown is that of the corner with the lower slack.
    if all(corner in corners for corner in CORNERS):
        print(f"{'group':16} {'check':5} {'SS':>9} {'FF':>9}  {'clocks':22} worst path (ps)")
        for group, checks in GROUPS.items():
            for check in checks:
                found = {corner: corners[corner][group, check] for corner in CORNERS}
                if any(path is None for path in found.values()):
                    continue
                corner = min(CORNERS, key=lambda name: found[name]["slack"])
                path = found[corner]
                clocks = f"{path['launch']} -> {path['capture']}"
                print(f"{group:16} {CHECK_NAMES[check]:5} {found['slow']['slack']:>9.2f} "
                      f"{found['fast']['slack']:>9.2f}  {clocks:22} {corner}: {path['start']} -> {path['end']}")

        # DATA AND SCAN SUMMARY
        for label, scan in (("data paths", False), ("scan paths", True)):
            parts = []
            for check in BOTH:
                slacks = [(path["slack"], corner, group)
                          for corner, paths in corners.items()
                          for (group, kind), path in paths.items()
                          if path and kind == check and (group in SCAN_GROUPS) == scan]
                slack, corner, group = min(slacks)
                parts.append(f"{CHECK_NAMES[check]} {slack:.2f} ps ({group}, {corner})")
            print(f"{label}: worst " + ", ".join(parts))
    for failure in failures:
        print(f"FAIL {failure}")
    print("path groups: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
