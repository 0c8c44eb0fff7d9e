#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

# UNITS
# Kept modules of each unit. A cell counts for the outermost kept module above it, and
# cells of the top level itself go to the first unit, whose modules stay flat.
UNITS = [
    ("lane receivers, FIFOs, ring node and control", ["eure_mmt", "lane_rx"]),
    ("mappers", ["hit_mapper"]),
    ("crossbar and 16 queues", ["road_xbar", "bank_queue"]),
    ("16 road banks with scrubbers", ["road_bank", "issue_select", "window_test", "road_scrubber"]),
    ("collector and arbiter", ["cand_collect", "road_arbiter"]),
    ("fitter", ["track_fitter"]),
]
UNIT_OF_MODULE = {module: unit for unit, modules in UNITS for module in modules}

MODULE_RE = re.compile(r"^module\s+(\S+?)\s*\(")
INSTANCE_RE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s+\($")


def read_netlist(path):
    modules = {}
    name = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE_RE.match(line)
            if match:
                name = match.group(1)
                modules[name] = []
            elif line.startswith("endmodule"):
                name = None
            elif name is not None:
                match = INSTANCE_RE.match(line)
                if match:
                    modules[name].append(match.group(1))
    return modules


# Sign-off counts logic with buffers, tie cells and macros aside.
def cell_kind(master):
    if "_ASAP7_" not in master or re.match(r"(BUF|HB|TIEHI|TIELO)", master):
        return None
    return "flop" if re.match(r"(DFF|SDF)", master) else "logic"


# Variants of one module written for other parameters or constants (m__1a2b3c4d, m$1, m$v1).
def base_module(name):
    name = re.sub(r"(\$v?\d+)+$", "", name)
    return re.sub(r"__[0-9a-f]{8}$", "", name)


def count(modules, top):
    by_unit = defaultdict(lambda: [0, 0])
    by_module = defaultdict(lambda: [0, 0])

    def walk(name, outer):
        module = base_module(name)
        if outer == base_module(top) and module != outer:
            outer = module
        for master in modules[name]:
            if master in modules:
                walk(master, outer)
                continue
            kind = cell_kind(master)
            if kind is None:
                continue
            unit = UNIT_OF_MODULE.get(outer, outer)
            for table, key in ((by_unit, unit), (by_module, module)):
                table[key][0] += 1
                table[key][1] += kind == "flop"

    walk(top, base_module(top))
    return by_unit, by_module


def write_table(path, title, rows):
    with open(path, "w") as table:
        table.write(f"{title:<48} {'cells':>8} {'flops':>8}\n")
        for name, cells, flops in rows:
            table.write(f"{name:<48} {cells:>8} {flops:>8}\n")


def main():
    parser = argparse.ArgumentParser(description="Logic cells and flops by unit and by module.")
    parser.add_argument("--netlist", required=True, help="netlist with the units' borders kept")
    parser.add_argument("--flat", help="flat netlist of the flow, counted for its total")
    parser.add_argument("--top", default="eure_mmt")
    parser.add_argument("--units", required=True, help="table by unit")
    parser.add_argument("--modules", required=True, help="table by module, own cells only")
    args = parser.parse_args()

    by_unit, by_module = count(read_netlist(args.netlist), args.top)

    names = [unit for unit, _ in UNITS] + sorted(set(by_unit) - set(UNIT_OF_MODULE.values()))
    rows = [(name, *by_unit[name]) for name in names if name in by_unit]
    rows.append(("total", sum(row[1] for row in rows), sum(row[2] for row in rows)))
    if args.flat:
        flat, _ = count(read_netlist(args.flat), args.top)
        rows.append(("flat netlist", sum(cells for cells, _ in flat.values()),
                     sum(flops for _, flops in flat.values())))
    write_table(args.units, "unit", rows)

    module_rows = sorted(((name, *counts) for name, counts in by_module.items()), key=lambda row: -row[1])
    write_table(args.modules, "module", module_rows)


if __name__ == "__main__":
    main()
