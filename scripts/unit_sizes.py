#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# units of each level, by instance path. the level's own module goes with the unit named by TOP_UNIT
UNITS = {
    "caller": [
        ("loader", ["caller.u_loader"]),
        ("sequencer", ["caller.u_sequencer", "caller.u_reset"]),
        ("E-step", ["caller.u_datapath", "caller.u_datapath.u_estep", "caller.u_datapath.u_normalizer"]),
        ("product stage", ["caller.u_datapath.u_product_stage"]),
        ("accumulator bank", ["caller.u_datapath.u_accumulator_bank"]),
        ("call unit", ["caller.u_datapath.u_call_unit"]),
        ("link endpoints", ["caller.u_uplink", "caller.u_downlink"]),
        ("SRAM wrappers", ["caller.u_buffer0", "caller.u_buffer1", "caller.u_buffer2", "caller.u_buffer3",
                           "caller.u_mixture0", "caller.u_mixture1"]),
    ],
    "euphonium": [
        ("dispatcher", ["euphonium.u_dispatcher"]),
        ("solver", ["euphonium.u_solver"]),
        ("link hub", ["euphonium.u_link_hub"]),
        ("AXI slave and registers", ["euphonium.u_axi_slave", "euphonium.u_registers"]),
        ("window", ["euphonium.u_window"]),
        ("call output", ["euphonium.u_call_output"]),
        ("reset control", ["euphonium.u_reset_control", "euphonium.u_aclk_phase"]),
        ("partitions", []),
    ],
}
TOP_UNIT = {"caller": "SRAM wrappers", "euphonium": "partitions"}

MULTIPLIER_MODULES = {"caller_booth_recoder", "caller_booth_rows", "caller_compressor_tree", "float_multiplier"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")

NUMBER = r"(?:-|\d+(?:\.\d+)?(?:E[+-]\d+)?)"
HEADER = re.compile(r"^=== (.+) ===$")
COUNT_LINE = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+(\S+)$")
TABLE_RULE = re.compile(r"^\s+(\+-+|\|\s+\+-|\|\s+\|\s*$)")
MODULE_AREA = re.compile(r"^\s+Chip area for module '\\(.+)': (\S+)$")
TOP_AREA = re.compile(r"^\s+Chip area for top module '\\(.+)': (\S+)$")
SEQUENTIAL = re.compile(r"^\s+of which used for sequential elements: \S+ \(\S+%\)$")
NET_ITEMS = {"wires", "wire bits", "public wires", "public wire bits", "ports", "port bits", "memories",
             "memory bits", "processes"}
NET_LINE = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+(.+)$")


class ReportError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: not a number: {text}")


def parse_block(name, lines):
    module = {"name": name, "cells": None, "area": None, "types": {}}
    section = None
    for line_number, line in lines:
        where = f"line {line_number}"
        if not line.strip() or TABLE_RULE.match(line) or SEQUENTIAL.match(line):
            continue
        match = MODULE_AREA.match(line)
        if match:
            if match.group(1) != name:
                raise ReportError(f"{where}: area of {match.group(1)} inside the block of {name}")
            module["area"] = number(match.group(2), where)
            continue
        match = NET_LINE.match(line)
        if match and match.group(3) in NET_ITEMS:
            continue
        match = COUNT_LINE.match(line)
        if not match:
            raise ReportError(f"{where}: unparsed line: {line.strip()}")
        count, area, item = match.groups()
        if item == "cells":
            module["cells"] = int(count)
            section = "cells"
        elif item == "submodules":
            section = "submodules"
        elif section == "cells":
            module["types"][item] = (int(count), area)
        elif section != "submodules":
            raise ReportError(f"{where}: {item} outside a cell or submodule list")
    if module["cells"] is None or module["area"] is None:
        raise ReportError(f"module {name} has no cell count or no area")
    listed = sum(count for count, _ in module["types"].values())
    if listed != module["cells"]:
        raise ReportError(f"module {name} lists {listed} cells by type, against {module['cells']} in all")
    return module


def parse_totals(lines):
    total_cells = None
    total_area = None
    top = None
    for line_number, line in lines:
        match = TOP_AREA.match(line)
        if match:
            top = match.group(1)
            total_area = number(match.group(2), f"line {line_number}")
            continue
        match = COUNT_LINE.match(line)
        if match and match.group(3) == "cells":
            total_cells = int(match.group(1))
    if top is None or total_cells is None or total_area is None:
        raise ReportError("the design hierarchy section has no total cell count or no top module area")
    return top, total_cells, total_area


def read_report(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReportError(str(error))

    blocks = []
    current = None
    for line_number, line in enumerate(text.splitlines(), 1):
        match = HEADER.match(line)
        if match:
            current = (match.group(1), [])
            blocks.append(current)
        elif current is not None:
            current[1].append((line_number, line))
    if not blocks:
        raise ReportError("no module statistics")

    modules = []
    totals = None
    for name, lines in blocks:
        if name == "design hierarchy":
            totals = parse_totals(lines)
        else:
            modules.append(parse_block(name, lines))
    if totals is None:
        raise ReportError("no design hierarchy section, so the report is cut short or was not written by module")
    return (modules,) + totals


def macro_split(module):
    macros = {name: count for name, (count, area) in module["types"].items() if not STANDARD_CELL.search(name)}
    if not macros:
        return 0, 0.0
    # a macro's own area is printed to three figures, so it is taken as what the cells leave of the exact total
    cell_area = 0.0
    for name, (count, area) in module["types"].items():
        if name in macros:
            continue
        if "E" in area or area == "-":
            raise ReportError(f"module {module['name']}: the area of {name} is too coarse to separate its macros")
        cell_area += float(area)
    return sum(macros.values()), module["area"] - cell_area


def unit_of(path, level):
    if path == level:
        return TOP_UNIT[level]
    # the longest prefix wins, so that a unit inside u_datapath is not taken for the E-step
    found = [(len(prefix), unit) for unit, prefixes in UNITS[level] for prefix in prefixes
             if path == prefix or path.startswith(prefix + ".")]
    if not found:
        raise ReportError(f"instance {path} belongs to no unit")
    return max(found)[1]


def tabulate(path):
    modules, top, total_cells, total_area = read_report(path)
    if top not in UNITS:
        raise ReportError(f"top module {top} is neither caller nor euphonium")

    rows = {unit: {"cells": 0, "area": 0.0, "macros": 0, "macro_area": 0.0, "multiplier": 0, "modules": 0}
            for unit, _ in UNITS[top]}
    for module in modules:
        kind, _, instance = module["name"].partition("$")
        instance = instance or kind
        row = rows[unit_of(instance, top)]
        macros, macro_area = macro_split(module)
        row["modules"] += 1
        row["cells"] += module["cells"] - macros
        row["area"] += module["area"] - macro_area
        row["macros"] += macros
        row["macro_area"] += macro_area
        if kind in MULTIPLIER_MODULES:
            row["multiplier"] += module["cells"] - macros

    empty = [unit for unit, row in rows.items() if row["modules"] == 0]
    if empty:
        raise ReportError(f"no module of the report belongs to {', '.join(empty)}")

    # sums against the report's own totals
    cells = sum(row["cells"] + row["macros"] for row in rows.values())
    area = sum(row["area"] + row["macro_area"] for row in rows.values())
    if cells != total_cells:
        raise ReportError(f"the modules hold {cells} cells, the report's total is {total_cells}")
    if abs(area - total_area) > 0.01:
        raise ReportError(f"the modules hold {area:.3f} um2, the report's total is {total_area:.3f}")
    return top, rows


def write_table(rows):
    columns = ["unit", "cells", "cell area (um\\ :sup:`2`)", "cells in multipliers", "macros",
               "macro area (um\\ :sup:`2`)"]
    total = {key: sum(row[key] for row in rows.values()) for key in ("cells", "area", "multiplier", "macros",
                                                                      "macro_area")}
    lines = [".. list-table::", "   :header-rows: 1", ""]
    lines.append("   * - " + columns[0])
    lines += [f"     - {column}" for column in columns[1:]]
    for unit, row in list(rows.items()) + [("total", total)]:
        lines.append(f"   * - {unit}")
        lines.append(f"     - {row['cells']:,}")
        lines.append(f"     - {row['area']:,.1f}")
        lines.append(f"     - {row['multiplier']:,}")
        lines.append(f"     - {row['macros']:,}")
        lines.append(f"     - {row['macro_area']:,.1f}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="cells and area by unit from a hierarchical synthesis report")
    parser.add_argument("report", help="synth_stat.txt of caller or euphonium")
    arguments = parser.parse_args()
    try:
        _, rows = tabulate(arguments.report)
    except ReportError as error:
        print(f"unit sizes: FAIL {arguments.report}: {error}", file=sys.stderr)
        sys.exit(1)
    print(write_table(rows))


if __name__ == "__main__":
    main()
