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


# INSIDE THE ROAD BANK
# Registers by the RTL names that synthesis keeps, grouped by pipeline structure. A
# register's inverter on its inverted output counts with it, and every other logic cell
# counts with the registers that it feeds, split evenly where it feeds several
# structures. Cells that feed only the bank's outputs are counted apart.
STRUCTURES = [
    ("read slots", r"slot0|slot1|slot_valid|slot_arrived|read_en_q|read_row_q|read_second_q"),
    ("read capture (merge stage)", r"merge_group|merge_data|merge_valid"),
    ("held aged flags", r"merge_aged_hold"),
    ("test stage", r"test_\w+|write_held|write_en_q"),
    ("write port registers", r"mem_\w+"),
    ("write history", r"history_\w+"),
    ("visit path", r"side_\w+|freeze_q"),
    ("held, next and waiting candidates", r"held|held_valid|held_released|next|next_valid|waiting|stall"),
    ("settle cycle", r"held_settle|held_settled"),
    ("row clear flags", r"clear_own|clear_lower|clear_upper"),
    ("watermark", r"wm"),
    ("event counts", r"dropped_planes|aged_drops"),
]
SUBMODULES = {"issue_select": "issue select", "window_test": "window tests (old and merged word)",
              "road_scrubber": "scrubber"}
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
CELL_RE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s+\((.*?)\);", re.M | re.S)
PIN_RE = re.compile(r"\.(\w+)\(([^()]*)\)")
REGISTER_RE = re.compile(r"^\\?([A-Za-z_]\w*?)(\[\d+\])*(\$\S*)?$")


def structure_of(register):
    match = REGISTER_RE.match(register)
    if not match:
        raise ValueError(f"register name not parsed: {register}")
    name = match.group(1)
    for structure, pattern in STRUCTURES:
        if re.fullmatch(pattern, name):
            return structure
    raise ValueError(f"register {register} is in no structure of the road bank")


def bank_modules(path):
    with open(path) as netlist:
        text = netlist.read()
    for match in re.finditer(r"^module\s+(road_bank\S*?)\s*\(.*?^endmodule", text, re.M | re.S):
        yield match.group(1), match.group(0)


def count_bank(body, modules):
    cells = {}
    for match in CELL_RE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name] = (master, dict(PIN_RE.findall(pins)))
    driver = {}
    for name, (master, pins) in cells.items():
        if master in modules:
            continue
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net.strip()] = name
    table = defaultdict(lambda: [0.0, 0])
    registers = {name for name, (master, _) in cells.items() if re.match(r"(DFF|SDF)", master)}
    feeds = defaultdict(set)
    for register in registers:
        structure = structure_of(register)
        table[structure][0] += 1
        table[structure][1] += 1
        stack = [net.strip() for pin, net in cells[register][1].items() if pin not in OUTPUT_PINS | {"CLK"}]
        seen = set()
        while stack:
            source = driver.get(stack.pop())
            if source is None or source in seen or source in registers:
                continue
            seen.add(source)
            feeds[source].add(structure)
            stack += [net.strip() for pin, net in cells[source][1].items() if pin not in OUTPUT_PINS]
    for name, (master, pins) in cells.items():
        if master in modules:
            base = base_module(master)
            if base not in SUBMODULES:
                raise ValueError(f"instance {name} of {master} is in no structure of the road bank")
            logic = sum(1 for cell in modules[master] if cell_kind(cell) == "logic")
            flops = sum(1 for cell in modules[master] if cell_kind(cell) == "flop")
            table[SUBMODULES[base]][0] += logic + flops
            table[SUBMODULES[base]][1] += flops
            continue
        if name in registers or cell_kind(master) is None:
            continue
        source = driver.get(pins.get("A", "").strip())
        if master.startswith("INV") and source in registers:
            table[structure_of(source)][0] += 1
        elif feeds.get(name):
            for structure in feeds[name]:
                table[structure][0] += 1.0 / len(feeds[name])
        else:
            table["outputs only"][0] += 1
    return table


def write_bank_table(path, netlist, modules):
    total = defaultdict(lambda: [0.0, 0])
    banks = 0
    for _, body in bank_modules(netlist):
        banks += 1
        for structure, (cells, flops) in count_bank(body, modules).items():
            total[structure][0] += cells
            total[structure][1] += flops
    if banks == 0:
        raise ValueError(f"{netlist}: no road bank module")
    names = [name for name, _ in STRUCTURES] + list(SUBMODULES.values()) + ["outputs only"]
    rows = [(name, round(total[name][0]), total[name][1]) for name in names if name in total]
    rows.append((f"total of {banks} banks", sum(row[1] for row in rows), sum(row[2] for row in rows)))
    write_table(path, "inside the road banks", rows)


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
    parser.add_argument("--bank", help="table inside the road banks, by structure")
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

    if args.bank:
        write_bank_table(args.bank, args.netlist, read_netlist(args.netlist))


if __name__ == "__main__":
    main()
