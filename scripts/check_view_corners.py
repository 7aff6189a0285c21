#!/usr/bin/env python3
# ============================================================================
# check_view_corners.py : each Liberty view of a hardened block is timed at
# its own corner
# ============================================================================
#
# A timing view written while several corners are loaded can carry the slow
# corner's delays in its fast view, which hides hold misses at the level
# above. For each mode's views of one block (NAME_CORNER.lib for func and
# NAME_shift_CORNER.lib for scan shift) this check reads:
#   - the header's nominal voltage and temperature, against the corner's;
#   - every delay arc (clock to output and input to output): the same arcs
#     in all three corners, each slower at slow than at typical and at
#     typical than at fast, by the mean of its delay tables.
# Any view, header value or table that is missing or unread fails.
#
# usage: check_view_corners.py VIEW_DIR NAME [--mode func|shift ...]
#                              [--fast-lib FILE] [--report FILE]

import argparse
import re
import sys
from pathlib import Path

CORNERS = {
    "slow": (1.08, 125.0),
    "typ": (1.20, 25.0),
    "fast": (1.32, -40.0),
}
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise",
               "combinational_fall"}


def blocks(text, keyword):
    """Yield (argument, body) of each 'keyword (argument) { ... }' group."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % keyword, text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        if depth:
            raise ValueError(f"unbalanced group {keyword}({match.group(1)})")
        yield match.group(1), text[match.end():position - 1]


def header_value(text, key):
    match = re.search(r"^\s*%s\s*:\s*([-0-9.eE+]+)\s*;" % key, text, re.M)
    if not match:
        raise ValueError(f"no {key} in the header")
    return float(match.group(1))


def read_view(path):
    text = path.read_text()
    voltage = header_value(text, "nom_voltage")
    temperature = header_value(text, "nom_temperature")
    arcs = {}
    for cell_name, cell in blocks(text, "cell"):
        # pins inside a bus group are found too
        for pin_name, pin in blocks(cell, "pin"):
            for _, timing in blocks(pin, "timing"):
                kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing)
                related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", timing)
                kind = kind.group(1) if kind else "combinational"
                if kind not in DELAY_TYPES:
                    continue
                if not related:
                    raise ValueError(f"{pin_name}: a delay arc without related_pin")
                values = []
                for table in ("cell_rise", "cell_fall"):
                    for _, body in blocks(timing, table):
                        found = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
                        if not found:
                            raise ValueError(f"{pin_name}: {table} without values")
                        values += [float(value) for value in
                                   re.findall(r"[-0-9.]+(?:[eE][-+]?[0-9]+)?", found.group(1))]
                if not values:
                    raise ValueError(f"{pin_name}: a {kind} arc without delay tables")
                key = (cell_name, pin_name, related.group(1).strip(), kind)
                arcs.setdefault(key, []).append(sum(values) / len(values))
    if not arcs:
        raise ValueError("no delay arc")
    return voltage, temperature, {key: sum(value) / len(value) for key, value in arcs.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view_dir", type=Path)
    parser.add_argument("name")
    parser.add_argument("--mode", action="append", choices=["func", "shift"])
    parser.add_argument("--fast-lib", type=Path, help="a file to read as the func fast view (failing case)")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    lines = []
    failed = False
    for mode in args.mode or ["func", "shift"]:
        prefix = args.name if mode == "func" else f"{args.name}_shift"
        views = {}
        for corner, (voltage, temperature) in CORNERS.items():
            path = args.view_dir / f"{prefix}_{corner}.lib"
            if mode == "func" and corner == "fast" and args.fast_lib:
                path = args.fast_lib
            try:
                views[corner] = read_view(path)
            except (OSError, ValueError) as error:
                lines.append(f"{mode} {corner:4} {path}: {error} FAIL")
                failed = True
                continue
            got_voltage, got_temperature, arcs = views[corner]
            ok = abs(got_voltage - voltage) < 1e-6 and abs(got_temperature - temperature) < 1e-6
            failed |= not ok
            lines.append(f"{mode} {corner:4} {path.name}: {got_voltage:.2f} V {got_temperature:g} C "
                         f"(corner {voltage:.2f} V {temperature:g} C), {len(arcs)} delay arcs "
                         f"{'PASS' if ok else 'FAIL'}")
        if len(views) < 3:
            continue
        keys = [set(view[2]) for view in views.values()]
        if not keys[0] == keys[1] == keys[2]:
            lines.append(f"{mode} arcs differ between the corners FAIL")
            failed = True
            continue
        slow, typ, fast = (views[corner][2] for corner in ("slow", "typ", "fast"))
        out_of_order = [key for key in slow if not slow[key] > typ[key] > fast[key]]
        ratios = sorted(fast[key] / slow[key] for key in slow if slow[key] > 0)
        lines.append(f"{mode} order: {len(slow) - len(out_of_order)} of {len(slow)} arcs slow > typ > fast; "
                     f"fast/slow from {ratios[0]:.3f} to {ratios[-1]:.3f} "
                     f"{'PASS' if not out_of_order else 'FAIL'}")
        for key in out_of_order[:10]:
            lines.append(f"{mode}   {key[1]} from {key[2]} ({key[3]}): slow {slow[key]:.4f}, "
                         f"typ {typ[key]:.4f}, fast {fast[key]:.4f} ns")
        failed |= bool(out_of_order)
    lines.append(f"VIEWS {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
