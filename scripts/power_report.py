#!/usr/bin/env python3
# ============================================================================
# power_report.py : power of release 1.1 and the revision
# ============================================================================

import argparse
import csv
import json
import math
import re
import subprocess
import sys
import textwrap
from pathlib import Path

DESIGNS = {"release": "Release 1.1", "revision": "Revision"}
SPANS = {"run": "whole run", "window": "window"}
LEVELS = ("lane_slice", "volume_assembler")
FIGURES = ("power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw", "workload_ns")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

# The sum of the instances must give the run's total within this share,
# since the figure is the sum of the same instances.
SUM_TOLERANCE = 1e-3


class PowerError(Exception):
    pass


def fail(message):
    raise PowerError(message)


# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

def unit_of(instance, cell):
    if re.match(r"sg13g2_(fill|decap)", cell):
        return "fill and decap"
    if "." in instance:
        return instance.split(".", 1)[0]
    if instance.startswith("clk"):
        return "clock tree"
    if re.fullmatch(r"_\d+_", instance):
        return "gates"
    if "$" in instance or "[" in instance:
        return "own registers"
    return (re.sub(r"[\d_]+$", "", instance) or instance) + "*"


def read_run(folder):
    folder = Path(folder)
    report_path = folder / "report.json"
    table_path = folder / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.is_file():
            fail(f"missing {path}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report_path}: not JSON ({error})")
    figures = report.get("figures") or {}
    run = {"folder": str(folder), "name": report.get("name", "?"), "verdict": report.get("verdict", "?")}
    for figure in FIGURES:
        value = figures.get(figure)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{report_path}: no figure {figure}")
        run[figure] = float(value)

    units = {}
    block_rows = {}
    instances = 0
    total_w = 0.0
    with open(table_path, newline="") as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        fail(f"{table_path}: the last line has no line end, so the table was cut")
    rows = csv.reader(lines, delimiter="\t")
    header = next(rows, None)
    if header is None or tuple(header) != COLUMNS:
        fail(f"{table_path}: header is not {' '.join(COLUMNS)}")
    for number, fields in enumerate(rows, 2):
        if len(fields) != len(COLUMNS):
            fail(f"{table_path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
        try:
            power = float(fields[5])
        except ValueError:
            fail(f"{table_path}:{number}: total_w is not a number: {fields[5]}")
        if not math.isfinite(power) or power < 0.0:
            fail(f"{table_path}:{number}: total_w out of range: {fields[5]}")
        block_rows[fields[1]] = block_rows.get(fields[1], 0) + 1
        unit = unit_of(fields[0], fields[1])
        units[unit] = units.get(unit, 0.0) + power * 1000.0
        total_w += power
        instances += 1
    if instances == 0:
        fail(f"{table_path}: no instance")
    # A hardened block is a row of the table at no power, and counts at the
    # power of its own run, which the power check's notes name
    blocks_mw = 0.0
    notes = (report.get("checks", {}).get("power", {}) or {}).get("notes") or []
    for note in notes:
        match = re.match(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if match:
            copies = block_rows.get(match.group(1), 0)
            if copies == 0:
                fail(f"{report_path}: the notes name block {match.group(1)}, the table has no row of it")
            blocks_mw += copies * float(match.group(2))
    run["blocks_mw"] = blocks_mw
    if abs(total_w * 1000.0 + blocks_mw - run["power_mw"]) > SUM_TOLERANCE * run["power_mw"]:
        fail(f"{table_path}: instances sum to {total_w * 1000.0:.4f} mW and blocks to {blocks_mw:.4f} mW, "
             f"the run's power_mw is {run['power_mw']:.4f} mW")
    run["units"] = units
    run["instances"] = instances
    return run


# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

def kind_of(cell):
    if re.match(r"sg13g2_(fill|decap)", cell):
        return None
    if re.match(r"sg13g2_s?df", cell):
        return "flops"
    if re.match(r"sg13g2_s?l?gcp", cell):
        return "clock gates"
    if cell.startswith("sg13g2_"):
        return "other cells"
    return "macros and blocks"


def count_kinds(cells, source):
    counts = {"flops": 0, "clock gates": 0, "other cells": 0, "macros and blocks": 0}
    for cell in cells:
        kind = kind_of(cell)
        if kind is not None:
            counts[kind] += 1
    if sum(counts.values()) == 0:
        fail(f"{source}: no cell")
    counts["standard cells"] = counts["flops"] + counts["clock gates"] + counts["other cells"]
    return counts


def netlist_cells(path, level):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    cells = []
    inside = False
    found = False
    for line in path.read_text().splitlines():
        if re.match(rf"^\s*module\s+{level}\b", line):
            inside = found = True
            continue
        if re.match(r"^\s*endmodule\b", line):
            inside = False
            continue
        match = INSTANCE.match(line) if inside else None
        if match and match.group(1) not in KEYWORDS:
            cells.append(match.group(1))
    if not found:
        fail(f"{path}: no module {level}")
    return count_kinds(cells, path)


def def_cells(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    cells = []
    inside = False
    declared = None
    for line in path.read_text().splitlines():
        if line.startswith("COMPONENTS "):
            inside = True
            declared = int(line.split()[1])
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside and line.lstrip().startswith("- "):
            fields = line.split()
            cells.append(fields[2])
    if declared is None or declared != len(cells):
        fail(f"{path}: COMPONENTS declares {declared}, {len(cells)} read")
    return count_kinds(cells, path)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def change(before, after):
    if before == 0.0:
        return "" if after == 0.0 else "new"
    return f"{100.0 * (after - before) / before:+.1f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def paragraph(text):
    return textwrap.fill(text, width=78, break_long_words=False, break_on_hyphens=False)


def checkout():
    try:
        return subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def compare_rows(names, values):
    rows = []
    for label, pick in names:
        row = [label]
        for span in SPANS:
            before = pick(values[("release", span)])
            after = pick(values[("revision", span)])
            row += [f"{before:.3f}", f"{after:.3f}", change(before, after)]
        rows.append(row)
    return rows


def write_report(arguments):
    absent = [str(path) for level, design, span, folder in arguments.run
              for path in (Path(folder) / "report.json", Path(folder) / "power" / "instances.tsv")
              if not path.is_file()]
    absent += [path for level, design, netlist, layout in arguments.cells for path in (netlist, layout)
               if not Path(path).is_file()]
    if absent:
        fail("missing " + ", ".join(absent))

    runs = {}
    for level, design, span, folder in arguments.run:
        if level not in LEVELS or design not in DESIGNS or span not in SPANS:
            fail(f"run {level} {design} {span}: level, design or span unknown")
        if (level, design, span) in runs:
            fail(f"run {level} {design} {span} given twice")
        runs[(level, design, span)] = read_run(folder)
    cells = {}
    for level, design, netlist, layout in arguments.cells:
        if level not in LEVELS or design not in DESIGNS:
            fail(f"cells {level} {design}: level or design unknown")
        cells[(level, design)] = (netlist_cells(netlist, level), def_cells(layout), netlist, layout)

    levels = [level for level in LEVELS if any(key[0] == level for key in runs)]
    if not levels:
        fail("no run given")
    missing = [f"run {level} {design} {span}" for level in levels for design in DESIGNS for span in SPANS
               if (level, design, span) not in runs]
    missing += [f"cells {level} {design}" for level in levels for design in DESIGNS if (level, design) not in cells]
    if missing:
        fail("missing inputs: " + ", ".join(missing))

    rule = ".. " + "=" * 75
    text = [rule, ".. power.rst : power of release 1.1 and the revision", rule, "",
            "############", "Power Report", "############", ""]
    text.append(paragraph(
        f"Generated by ``{arguments.command}`` (``scripts/power_report.py``) at checkout {checkout()}, from "
        f"the power figures of the sign-off runs listed below. Each run simulates the final netlist with the "
        f"workload run of the testbench, over the whole run or over the imaging window, and takes the activity "
        f"of every pin with the extracted parasitics. Power is in mW and changes are in percent of release "
        f"1.1."))
    text.append("")
    text.append("The runs are listed below.")
    text.append("")
    rows = []
    for level in levels:
        for design in DESIGNS:
            for span in SPANS:
                run = runs[(level, design, span)]
                rows.append([level, DESIGNS[design], SPANS[span], f"``{run['folder']}``", run["verdict"],
                             f"{run['workload_ns']:.0f}", f"{run['power_mw']:.3f}"])
    text.append(table(["Level", "Design", "Span", "Sign-off folder", "Verdict", "Span (ns)", "Power"], rows))
    text.append("")
    text.append(paragraph(
        "Units are the first level of each instance name. Synthesized gates without a unit in their name are "
        "counted as gates, the clock tree buffers as the clock tree, and the level's own registers as its own. "
        "The other cells of the flow keep the prefix of their names, marked with a star."))

    header = ["Group", "Release 1.1 run", "Revision run", "Change", "Release 1.1 window", "Revision window",
              "Change"]
    section = 0
    for level in levels:
        values = {(design, span): runs[(level, design, span)] for design in DESIGNS for span in SPANS}
        section += 1
        title = f"{section} ``{level}``"
        text += ["", title, "=" * len(title), ""]

        text += [f"{section}.1 Groups", "-" * len(f"{section}.1 Groups"), ""]
        text.append(paragraph(
            "The power of each group of cells is given below. The level's own power is its total less its "
            "macros and blocks."))
        text.append("")
        groups = [("Total", lambda run: run["power_mw"]),
                  ("Sequential", lambda run: run["sequential_power_mw"]),
                  ("Clock", lambda run: run["clock_power_mw"]),
                  ("Combinational", lambda run: run["combinational_power_mw"]),
                  ("Macros and blocks", lambda run: run["macro_power_mw"]),
                  ("Own", lambda run: run["power_mw"] - run["macro_power_mw"]),
                  ("Leakage", lambda run: run["leakage_power_mw"])]
        text.append(table(header, compare_rows(groups, values)))

        text += ["", f"{section}.2 Units", "-" * len(f"{section}.2 Units"), ""]
        text.append(paragraph(
            "The power of each unit is given below, largest first in the window of release 1.1. A unit that "
            "one design does not have reads 0.000."))
        text.append("")
        names = set()
        for run in values.values():
            names.update(run["units"])
        ordered = sorted(names, key=lambda name: (-values[("release", "window")]["units"].get(name, 0.0), name))
        units = [(name, lambda run, name=name: run["units"].get(name, 0.0)) for name in ordered]
        text.append(table(["Unit"] + header[1:], compare_rows(units, values)))

        text += ["", f"{section}.3 Cells", "-" * len(f"{section}.3 Cells"), ""]
        before, after = cells[(level, "release")], cells[(level, "revision")]
        text.append(paragraph(
            f"The cells of the synthesized netlists (``{before[2]}`` and ``{after[2]}``) and of the placed "
            f"layouts (``{before[3]}`` and ``{after[3]}``) are counted below, without fill and decap cells."))
        text.append("")
        rows = []
        for kind in ("standard cells", "flops", "clock gates", "other cells", "macros and blocks"):
            row = [kind.capitalize()]
            for stage in (0, 1):
                row += [before[stage][kind], after[stage][kind], change(before[stage][kind], after[stage][kind])]
            rows.append(row)
        text.append(table(["Cells", "Release 1.1 synthesized", "Revision synthesized", "Change",
                           "Release 1.1 placed", "Revision placed", "Change"], rows))

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(text) + "\n")
    print(f"power report {arguments.out}: {len(runs)} runs, {len(levels)} levels")


def main():
    parser = argparse.ArgumentParser(description="Power of release 1.1 and the revision from sign-off runs")
    parser.add_argument("--run", nargs=4, action="append", default=[], metavar=("LEVEL", "DESIGN", "SPAN", "FOLDER"),
                        help="sign-off output folder; DESIGN is release or revision, SPAN run or window")
    parser.add_argument("--cells", nargs=4, action="append", default=[],
                        metavar=("LEVEL", "DESIGN", "NETLIST", "DEF"), help="synthesized netlist and placed DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", default="make report-power")
    arguments = parser.parse_args()
    try:
        write_report(arguments)
    except PowerError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
