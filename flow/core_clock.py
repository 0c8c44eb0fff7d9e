#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

PERIOD = 941.176
MACRO_CLOCK_PINS = 36
SKEW_LIMIT = 80.0
INSERTION_LIMIT = 350.0
# The limit holds at the typical corner. Slews at SS are larger, so an SS figure under
# it is taken as proof, and the FF figure is only shown.
SLEW_LIMIT = 60.0

SINK = re.compile(r"^sink (macro|register) (\S+)$")
RISE = re.compile(r"^\(core_clk \^\) r (\S+):(\S+) f (\S+):(\S+)$")
FALL = re.compile(r"^\(core_clk v\) r (\S+):(\S+) f (\S+):(\S+)$")
SLEWS = re.compile(r"^(\S+) \^ (\d+\.\d+):(\d+\.\d+) v (\d+\.\d+):(\d+\.\d+)$")
END = re.compile(r"^end (\d+) registers (\d+) macro pins$")


class ReportError(Exception):
    pass


def times(early, late, name, number):
    if early == "---" and late == "---":
        return None
    try:
        return float(early), float(late)
    except ValueError:
        raise ReportError(f"{name}:{number}: bad arrival {early}:{late}")


def parse(name):
    """{pin: (kind, early, late, slew)} of the edge that clocks each sink, from the clock edge."""
    sinks = {}
    sink = None
    arrivals = {}

    def close():
        if sink is None:
            return
        # A falling-edge register sees the falling source edge upright.
        if arrivals.get("rise"):
            early, late = arrivals["rise"]
        elif arrivals.get("fall"):
            early, late = (value - PERIOD / 2 for value in arrivals["fall"])
        else:
            raise ReportError(f"{name}: no core_clk arrival at {sink[1]}")
        if "slew" not in arrivals:
            raise ReportError(f"{name}: no slew at {sink[1]}")
        sinks[sink[1]] = (sink[0], early, late, arrivals["slew"])

    end = None
    with open(name) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if end is not None:
                raise ReportError(f"{name}:{number}: text after the closing line: {line!r}")
            match = END.match(line)
            if match:
                close()
                end = {"register": int(match.group(1)), "macro": int(match.group(2))}
                continue
            match = SINK.match(line)
            if match:
                close()
                sink = match.groups()
                if sink[1] in sinks:
                    raise ReportError(f"{name}:{number}: {sink[1]} reported twice")
                arrivals = {}
                continue
            if sink is None:
                raise ReportError(f"{name}:{number}: text before the first sink: {line!r}")
            match = RISE.match(line)
            if match:
                arrivals["rise"] = times(match.group(1), match.group(2), name, number)
                continue
            match = FALL.match(line)
            if match:
                arrivals["fall"] = times(match.group(3), match.group(4), name, number)
                continue
            match = SLEWS.match(line)
            if match and match.group(1) == sink[1]:
                arrivals["slew"] = max(float(value) for value in match.groups()[1:])
                continue
            if line:
                raise ReportError(f"{name}:{number}: unparsed line: {line!r}")
    # A report cut short loses its closing line, which also holds the sink counts.
    if end is None:
        raise ReportError(f"{name}: no closing line, so the report is incomplete")
    for kind, count in end.items():
        found = sum(1 for sink in sinks.values() if sink[0] == kind)
        if found != count:
            raise ReportError(f"{name}: {found} {kind} sinks read, the closing line gives {count}")
    return sinks


def figures(sinks, name):
    # Skew and lead go by the mean of early and late arrival, insertion by the late one.
    middle = {pin: (early + late) / 2 for pin, (kind, early, late, slew) in sinks.items()}
    registers = [middle[pin] for pin, sink in sinks.items() if sink[0] == "register"]
    macros = [middle[pin] for pin, sink in sinks.items() if sink[0] == "macro"]
    if len(macros) != MACRO_CLOCK_PINS:
        raise ReportError(f"{name}: {len(macros)} macro clock pins, expected {MACRO_CLOCK_PINS}")
    if not registers:
        raise ReportError(f"{name}: no register on core_clk")
    register_mean = statistics.mean(registers)
    return {
        "registers": len(registers),
        "register_min": min(registers),
        "register_max": max(registers),
        "register_mean": register_mean,
        "macro_min": min(macros),
        "macro_max": max(macros),
        "lead_min": register_mean - max(macros),
        "lead_max": register_mean - min(macros),
        "skew": max(middle.values()) - min(middle.values()),
        "insertion": max(late for kind, early, late, slew in sinks.values()),
        "slew": max(slew for kind, early, late, slew in sinks.values()),
    }


def main():
    parser = argparse.ArgumentParser(description="core_clk skew and insertion over all sinks")
    parser.add_argument("reports", nargs="+", help="core_clk_CORNER.rpt files")
    args = parser.parse_args()

    failures = []
    for name in args.reports:
        corner = re.search(r"_(slow|fast)\.rpt$", name)
        if not corner:
            failures.append(f"{name}: no corner in the name (core_clk_slow.rpt or core_clk_fast.rpt)")
            continue
        corner = corner.group(1)
        try:
            result = figures(parse(name), name)
        except (OSError, ReportError) as error:
            failures.append(str(error))
            continue
        print(f"{corner}: {result['registers']} registers {result['register_min']:.1f} to "
              f"{result['register_max']:.1f} ps (mean {result['register_mean']:.1f}), "
              f"{MACRO_CLOCK_PINS} macro clock pins {result['macro_min']:.1f} to {result['macro_max']:.1f} ps, "
              f"lead {result['lead_min']:.1f} to {result['lead_max']:.1f} ps")
        print(f"{corner}: skew over all sinks {result['skew']:.1f} ps, insertion {result['insertion']:.1f} ps, "
              f"clock pin slew {result['slew']:.1f} ps")
        if result["skew"] > SKEW_LIMIT:
            failures.append(f"{corner}: skew {result['skew']:.1f} ps over {SKEW_LIMIT:.0f}")
        if result["insertion"] > INSERTION_LIMIT:
            failures.append(f"{corner}: insertion {result['insertion']:.1f} ps over {INSERTION_LIMIT:.0f}")
        if corner == "slow" and result["slew"] > SLEW_LIMIT:
            failures.append(f"{corner}: clock pin slew {result['slew']:.1f} ps over {SLEW_LIMIT:.0f}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("core_clk: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
