#!/usr/bin/env python3
"""Slice area by unit and by cell class, from a synthesis cell report by module"""

import re
import sys
from collections import defaultdict

# Unit of each module, the slice's own registers apart
UNITS = {
    "pku_slice": "port registers",
    "pku_bank_sched": "bank schedule",
    "pku_unpack_lane": "unpack lanes",
    "pku_unpack_convert": "unpack lanes",
    "pku_transpose_lane": "transpose lane",
    "pku_pack_lane": "pack lanes",
    "pku_pack_round": "pack lanes",
    "pku_mx_scale": "pack lanes",
    "pku_row_exponent": "pack lanes",
    "pku_noc_lane": "NoC lane",
    "pku_clock_gate": "clock gates",
    "pku_stage_ram": "macros",
    "pku_bank_ram": "macros",
}

CLASSES = [
    ("flops", r"^DFF"),
    ("clock gates", r"^ICG"),
    ("macros", r"^fake"),
    ("and-or and muxes", r"^(AO|OA|AOI|OAI|MUX)\d"),
    ("buffers and inverters", r"^(BUF|INV|HB)"),
    ("ties", r"^TIE"),
    ("logic", r"."),
]


def cell_class(master):
    for name, pattern in CLASSES:
        if re.match(pattern, master):
            return name
    raise ValueError(master)


def read_report(path):
    """Cells of each module and the submodules that each one holds"""
    modules = {}
    children = defaultdict(list)
    current = None
    in_children = False
    with open(path) as report:
        for line in report:
            header = re.match(r"^=== (.+) ===$", line)
            if header:
                current = header.group(1)
                in_children = False
                if current == "design hierarchy":
                    break
                modules[current] = []
                continue
            if current is None:
                continue
            if re.match(r"^\s+\d+\s+-\s+submodules", line):
                in_children = True
                continue
            fields = line.split()
            if in_children and len(fields) == 3 and fields[1] == "-":
                children[current].append((fields[2], int(fields[0])))
                continue
            if len(fields) == 3 and fields[2] != "cells" and re.match(r"^\d+$", fields[0]) \
                    and re.match(r"^[\d.]+$", fields[1]):
                modules[current].append((fields[2], int(fields[0]), float(fields[1])))
    if not modules:
        raise SystemExit(f"area_by_unit: no modules in {path}")
    return modules, children


def base_name(module):
    return module.split("$")[0].split("__")[0]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: area_by_unit.py CELL_REPORT TOP")
    modules, children = read_report(sys.argv[1])
    top = sys.argv[2]

    # Count instances of each module below the top
    count = defaultdict(int)

    def walk(module, times):
        count[module] += times
        for child, number in children.get(module, []):
            if child not in modules:
                raise SystemExit(f"area_by_unit: {child} has no cell list")
            walk(child, times * number)

    walk(top, 1)

    # Sum by unit, by module and by class
    by_unit = defaultdict(lambda: [0.0, 0])
    by_module = defaultdict(lambda: [0.0, 0, 0])
    by_class = defaultdict(lambda: [0.0, 0])
    unknown = set()
    for module, times in count.items():
        name = base_name(module)
        unit = UNITS.get(name)
        if unit is None:
            unknown.add(name)
            continue
        for master, number, area in modules[module]:
            kind = cell_class(master)
            by_class[kind][0] += area * times
            by_class[kind][1] += number * times
            if kind == "macros":
                continue
            flops = number * times if kind == "flops" else 0
            by_unit[unit][0] += area * times
            by_unit[unit][1] += flops
            by_module[name][0] += area * times
            by_module[name][1] += flops
        by_module[name][2] = max(by_module[name][2], 0) + (times if modules[module] else 0)
    if unknown:
        raise SystemExit(f"area_by_unit: no unit for {', '.join(sorted(unknown))}")

    cells = sum(value[0] for value in by_unit.values())
    print(f"{'unit':24} {'area_um2':>10} {'share':>7} {'flops':>6}")
    for unit, (area, flops) in sorted(by_unit.items(), key=lambda item: -item[1][0]):
        print(f"{unit:24} {area:10.1f} {100 * area / cells:6.1f}% {flops:6d}")
    print(f"{'standard cells':24} {cells:10.1f} {100.0:6.1f}% {sum(v[1] for v in by_unit.values()):6d}")
    print()
    print(f"{'module':24} {'area_um2':>10} {'flops':>6}")
    for module, (area, flops, _) in sorted(by_module.items(), key=lambda item: -item[1][0]):
        if area > 0:
            print(f"{module:24} {area:10.1f} {flops:6d}")
    print()
    print(f"{'class':24} {'area_um2':>10} {'cells':>6}")
    for kind, (area, number) in sorted(by_class.items(), key=lambda item: -item[1][0]):
        print(f"{kind:24} {area:10.1f} {number:6d}")


if __name__ == "__main__":
    main()
