#!/usr/bin/env python3
# ============================================================================
# register_activity.py : register load activity of the workload run
# ============================================================================

import argparse
import csv
import json
import re
import statistics
import subprocess
import sys
import textwrap
from pathlib import Path

# Clock wrappers: output pin, and the input pin whose clock it passes in
# functional mode
CLOCK_WRAPPERS = {"clock_gate": ("gated_clk", "clk"), "clock_mux": ("clk_out", "func_clk")}

TOP = "volume_assembler"
PARTITION = "lane_slice"
BENCH_PATH = "volume_assembler_tb.dut."
FLOP_CELL = re.compile(r"^\s*(sg13g2_s?df\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class ActivityError(Exception):
    pass


def fail(message):
    raise ActivityError(message)


# ----------------------------------------------------------------------------
# Elaborated design
# ----------------------------------------------------------------------------

def index_nodes(node, table):
    if isinstance(node, dict):
        if "addr" in node:
            table[node["addr"]] = node
        for value in node.values():
            if isinstance(value, list):
                for child in value:
                    index_nodes(child, table)
    return table


def children(node, *keys):
    for key in keys:
        for child in node.get(key, []) or []:
            yield child


def walk(node):
    yield node
    for value in node.values():
        if isinstance(value, list):
            for child in value:
                if isinstance(child, dict):
                    yield from walk(child)


def unpacked_dimensions(nodes, address):
    dimensions = 0
    seen = set()
    node = nodes.get(address)
    while node is not None and node["addr"] not in seen:
        seen.add(node["addr"])
        if node["type"] == "UNPACKARRAYDTYPE":
            dimensions += 1
        elif node["type"] != "REFDTYPE":
            break
        node = nodes.get(node.get("refDTypep"))
    return dimensions


def single_reference(expressions):
    if len(expressions) != 1 or expressions[0]["type"] != "VARREF":
        return None
    return expressions[0]["name"]


class Module:
    def __init__(self, node, nodes, rtl_modules):
        self.name = node["name"]
        self.source_name = node.get("origName", node["name"])
        self.variables = {}
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.registers = {}

        # declarations, generate blocks included
        statements = []
        pending = list(children(node, "stmtsp"))
        while pending:
            statement = pending.pop(0)
            statements.append(statement)
            if statement["type"] == "GENBLOCK":
                prefix = statement["name"] + "."
                for item in children(statement, "itemsp"):
                    item = dict(item)
                    item["scope"] = prefix if "[" in statement["name"] else ""
                    pending.append(item)
        for statement in statements:
            if statement["type"] == "VAR":
                scope = statement.get("scope", "")
                self.variables[statement["addr"]] = (scope + statement["name"], statement)
                if statement.get("varType") == "PORT":
                    self.ports[statement["name"]] = statement.get("direction")

        # instances and the nets their outputs drive
        for statement in statements:
            if statement["type"] != "CELL":
                continue
            child = nodes[statement["modp"]]
            pins = {pin["name"]: list(children(pin, "exprp")) for pin in children(statement, "pinsp")}
            self.cells[statement["name"]] = (child["name"], child.get("origName", child["name"]), pins)
            child_ports = {var["name"]: var.get("direction") for var in children(child, "stmtsp")
                           if var["type"] == "VAR" and var.get("varType") == "PORT"}
            for pin, expressions in pins.items():
                net = single_reference(expressions)
                if net is not None and child_ports.get(pin) == "OUTPUT":
                    self.drivers[net] = ("cell", statement["name"], pin)
        for statement in statements:
            if statement["type"] == "ASSIGNW":
                target = single_reference(list(children(statement, "lhsp")))
                if target is not None:
                    self.drivers[target] = ("assign", single_reference(list(children(statement, "rhsp"))), None)

        # registers: targets of always_ff
        if self.source_name not in rtl_modules:
            return
        for statement in statements:
            if statement["type"] != "ALWAYS" or statement.get("keyword") != "always_ff":
                continue
            clocks = []
            for item in walk(statement):
                if item["type"] == "SENITEM" and item.get("edgeType") == "POS":
                    clocks.append(single_reference(list(children(item, "sensp"))))
            if len(clocks) != 1 or clocks[0] is None:
                fail(f"{self.source_name}: always_ff at {statement.get('loc')} has no single rising clock")
            clock = clocks[0]
            for item in walk(statement):
                if item["type"] not in ("ASSIGNDLY", "ASSIGN"):
                    continue
                for target in children(item, "lhsp"):
                    for reference in walk(target):
                        if reference["type"] != "VARREF" or reference.get("access") not in ("WR", "RW"):
                            continue
                        if reference["varp"] not in self.variables:
                            continue
                        name, variable = self.variables[reference["varp"]]
                        if name in self.registers and self.registers[name]["clock"] != clock:
                            fail(f"{self.source_name}.{name} is loaded on two clocks")
                        self.registers[name] = {
                            "clock": clock,
                            "sample": self.sampling_clock(clock),
                            "dimensions": unpacked_dimensions(nodes, variable["dtypep"]),
                        }

    # a gated clock is sampled on the clock that enters its gate
    def sampling_clock(self, clock):
        driver = self.drivers.get(clock)
        if driver is None or driver[0] != "cell":
            return clock
        _, source_name, pins = self.cells[driver[1]]
        if source_name != "clock_gate":
            return clock
        source = single_reference(pins.get(CLOCK_WRAPPERS["clock_gate"][1], []))
        if source is None:
            fail(f"{self.source_name}: gate {driver[1]} has no plain clock input")
        return source


class Design:
    def __init__(self, tree_path, rtl_files):
        tree = json.loads(Path(tree_path).read_text())
        nodes = index_nodes(tree, {})
        rtl_modules = set()
        for path in rtl_files:
            rtl_modules.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
        self.modules = {}
        for node in tree["modulesp"]:
            if node["type"] == "MODULE":
                self.modules[node["name"]] = Module(node, nodes, rtl_modules)
        if TOP not in self.modules:
            fail(f"the elaborated tree has no module {TOP}")

    # the port of the top that a clock net comes from, through wrappers and
    # assigns, and whether a clock gate lies on the way
    def clock_source(self, frames, net):
        frames = list(frames)
        gated = False
        for _ in range(64):
            module, cell = frames[-1]
            driver = module.drivers.get(net)
            if driver is not None:
                kind, name, _ = driver
                if kind == "assign" and name is not None:
                    net = name
                    continue
                if kind == "cell":
                    _, source_name, pins = module.cells[name]
                    if source_name in CLOCK_WRAPPERS:
                        gated = gated or source_name == "clock_gate"
                        net = single_reference(pins.get(CLOCK_WRAPPERS[source_name][1], []))
                        if net is not None:
                            continue
                fail(f"{module.source_name}.{net}: a clock from logic that is not a clock wrapper")
            if module.ports.get(net) == "INPUT":
                if len(frames) == 1:
                    return net, gated
                parent = frames[-2][0]
                net = single_reference(parent.cells[cell][2].get(net, []))
                if net is None:
                    fail(f"{parent.source_name}.{cell}: clock pin not joined to a plain net")
                frames.pop()
                continue
            fail(f"{module.source_name}.{net}: clock with no driver")
        fail(f"clock net {net}: no source within 64 steps")

    def instances(self):
        pending = [([], [(self.modules[TOP], None)])]
        while pending:
            path, frames = pending.pop(0)
            yield path, frames
            module = frames[-1][0]
            for cell, (child, _, _) in module.cells.items():
                pending.append((path + [cell], frames + [(self.modules[child], cell)]))


def probe_name(register):
    return "activity_" + re.sub(r"\W+", "_", register).strip("_")


# ----------------------------------------------------------------------------
# Binds and register map
# ----------------------------------------------------------------------------

def write_binds(arguments):
    design = Design(arguments.tree, arguments.rtl)

    # one bind per module, whatever its parameters
    binds = {}
    for module in design.modules.values():
        for name, register in module.registers.items():
            key = (module.source_name, name)
            if key in binds and binds[key] != register:
                fail(f"{module.source_name}.{name} differs between parameter sets")
            binds[key] = register
    lines = []
    for (module, name), register in sorted(binds.items()):
        label = f'.NAME("{name}")'
        if register["dimensions"] == 0:
            counter = f"register_activity_vector #(.BITS($bits({name})), {label})"
        elif register["dimensions"] == 1:
            counter = (f"register_activity_array #(.BITS($bits({name}) / $size({name})), "
                       f".ENTRIES($size({name})), {label})")
        elif register["dimensions"] == 2:
            counter = (f"register_activity_array2 #(.BITS($bits({name}) / ($size({name}, 1) * $size({name}, 2))), "
                       f".OUTER($size({name}, 1)), .INNER($size({name}, 2)), {label})")
        else:
            fail(f"{module}.{name}: {register['dimensions']} unpacked dimensions")
        lines.append(f"bind {module} {counter}\n    {probe_name(name)} (.clk({register['sample']}), .value({name}));")

    # every register of every instance, with its unit and clock
    registers = []
    for path, frames in design.instances():
        module = frames[-1][0]
        for name, register in sorted(module.registers.items()):
            if path and frames[1][0].source_name == PARTITION:
                number = re.search(r"(\d+)$", path[0])
                if number is None:
                    fail(f"{path[0]}: a {PARTITION} instance without a lane number")
                level, lane, inside = PARTITION, int(number.group(1)), path[1:]
            else:
                level, lane, inside = TOP, None, path
            registers.append({
                "level": level,
                "lane": lane,
                "unit": inside[0] if inside else level,
                "register": ".".join(inside[1:] + [name]),
                "key": ".".join(inside + [name]),
                "probe": ".".join(path + [probe_name(name)]),
                "clock": design.clock_source(frames, register["clock"])[0],
                "sample": design.clock_source(frames, register["sample"]),
                "dimensions": register["dimensions"],
            })

    # A gate outside the register's own module would leave its counter on
    # the gated clock, which counts the loads and not the cycles.
    for register in registers:
        sample, gated = register.pop("sample")
        if gated:
            fail(f"{register['key']}: its clock is gated outside its module, so it cannot be sampled ungated")
        if register["clock"] != sample:
            fail(f"{register['key']}: sampled on {sample}, loaded on {register['clock']}")
    if not registers:
        fail("no register found")

    Path(arguments.binds).write_text(
        "// generated by scripts/register_activity.py from the elaborated RTL\n\n" + "\n\n".join(lines) + "\n")
    Path(arguments.map).write_text(json.dumps(registers, indent=1) + "\n")
    print(f"binds: {len(lines)} registers in {len({module for module, _ in binds})} modules, "
          f"{len(registers)} in the hierarchy")


# ----------------------------------------------------------------------------
# Run log
# ----------------------------------------------------------------------------

def read_log(path):
    run = {"counters": {}, "entries": {}, "reads": [], "window": None, "end": None, "verdict": None,
           "errors": [], "test": None}
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "ACTIVITY":
            if len(fields) != 11:
                fail(f"{path}:{number}: unreadable counter line")
            probe = fields[1]
            if not probe.startswith(BENCH_PATH):
                fail(f"{path}:{number}: counter outside the design: {probe}")
            values = [int(field) for field in fields[3:]]
            run["counters"][probe[len(BENCH_PATH):]] = dict(zip(
                ("bits", "entries", "window_cycles", "window_changes", "window_toggles",
                 "run_cycles", "run_changes", "run_toggles"), values))
        elif fields[0] == "ACTIVITY_ENTRY":
            if len(fields) != 5:
                fail(f"{path}:{number}: unreadable entry line")
            run["entries"].setdefault(fields[1][len(BENCH_PATH):], {})[int(fields[2])] = (int(fields[3]), int(fields[4]))
        elif fields[0] == "ACTIVITY_READ":
            run["reads"].append((float(fields[2]), float(fields[3])))
        elif fields[0] == "ACTIVITY_WINDOW":
            run["window"] = (float(fields[1]), float(fields[2]))
        elif fields[0] == "ACTIVITY_END":
            run["end"] = float(fields[1])
        elif fields[0] == "ACTIVITY_ERROR" or fields[0] == "ERROR":
            run["errors"].append(line)
        elif fields[0] == "BENCH" and len(fields) == 2:
            run["verdict"] = fields[1]
        elif fields[0] == "NOTE" and len(fields) > 1 and fields[1].startswith("test="):
            run["test"] = fields[1][len("test="):]
    return run


def check_run(run):
    problems = list(run["errors"])
    if run["test"] != "workload":
        problems.append(f"the log is of test {run['test']}, not workload")
    if run["verdict"] != "PASS":
        problems.append("the testbench did not end with BENCH PASS")
    if run["window"] is None:
        problems.append("the log has no window")
    if run["end"] is None:
        problems.append("the log has no end time")
    if len(run["reads"]) < 2:
        problems.append(f"{len(run['reads'])} REG_PLANE_COUNT reads, the sustained phase needs two")
    elif run["window"] is not None:
        phase_from, phase_to = run["reads"][0][1], run["reads"][1][0]
        if not phase_from <= run["window"][0] < run["window"][1] <= phase_to:
            problems.append(f"window {run['window'][0]:.0f} to {run['window'][1]:.0f} ns is not inside the "
                            f"sustained phase, {phase_from:.0f} to {phase_to:.0f} ns")
    if problems:
        fail("; ".join(problems))


# ----------------------------------------------------------------------------
# Flops of the synthesized netlists
# ----------------------------------------------------------------------------

def plain_name(name):
    return re.sub(r"\[\d+\]", "", name.lstrip("\\").split("$")[0])


def count_flops(netlist, keys):
    path = Path(netlist)
    if not path.is_file():
        fail(f"no netlist {netlist}")
    keys = {plain_name(key): key for key in keys}
    counts = dict.fromkeys(keys.values(), 0)
    unmatched = {}
    total = 0
    for line in path.read_text().splitlines():
        match = FLOP_CELL.match(line)
        if not match:
            continue
        total += 1
        name = plain_name(match.group(2))
        owner = name
        while owner and owner not in keys:
            owner = owner.rpartition(".")[0]
        if owner:
            counts[keys[owner]] += 1
        else:
            unmatched[name] = unmatched.get(name, 0) + 1
    if total == 0:
        fail(f"{netlist}: no flop cell")
    return counts, unmatched, total


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def fraction(count, cycles):
    if cycles <= 0:
        fail("a counter saw no clock edge")
    return count / cycles


def percent(value):
    return f"{100.0 * value:.2f}"


def row_mean(bank):
    return percent(bank["entry_window_mean"]) if bank["entry_window_mean"] is not None else ""


def table(header, rows, align=None):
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


def write_report(arguments):
    registers = json.loads(Path(arguments.map).read_text())
    run = read_log(arguments.log)
    check_run(run)

    # counters of every register, and no counter without one
    probes = {register["probe"] for register in registers}
    missing = sorted(probes - set(run["counters"]))
    if missing:
        fail(f"{len(missing)} registers have no counter in the log, first {missing[0]}")
    extra = sorted(set(run["counters"]) - probes)
    if extra:
        fail(f"{len(extra)} counters in the log are not in the register map, first {extra[0]}")

    netlists = dict(item.split("=", 1) for item in arguments.netlist)
    flops, unmatched, totals = {}, {}, {}
    for level in (PARTITION, TOP):
        if level not in netlists:
            fail(f"no netlist given for {level}")
        keys = {register["key"] for register in registers if register["level"] == level}
        flops[level], unmatched[level], totals[level] = count_flops(netlists[level], keys)

    # banks: one row per register of a level, with the lanes side by side
    banks = {}
    entry_rows = []
    for register in registers:
        counter = run["counters"][register["probe"]]
        level = register["level"]
        bank = banks.setdefault((level, register["key"]), {
            "level": level, "unit": register["unit"], "register": register["register"],
            "clock": "lane_clk" if register["clock"].startswith("lane_clk") else register["clock"],
            "bits": counter["bits"], "entries": counter["entries"], "flops": flops[level][register["key"]],
            "window": {}, "run": {}, "toggle": {}, "entry_window": {}})
        lane = register["lane"] if register["lane"] is not None else "top"
        bank["window"][lane] = fraction(counter["window_changes"], counter["window_cycles"])
        bank["run"][lane] = fraction(counter["run_changes"], counter["run_cycles"])
        bank["toggle"][lane] = fraction(counter["window_toggles"], counter["window_cycles"] * counter["bits"]
                                        * counter["entries"])
        if counter["entries"] > 1:
            entries = run["entries"].get(register["probe"], {})
            if sorted(entries) != list(range(counter["entries"])):
                fail(f"{register['probe']}: entry lines missing from the log")
            shares = []
            for index, (window_changes, run_changes) in sorted(entries.items()):
                share = fraction(window_changes, counter["window_cycles"])
                shares.append(share)
                entry_rows.append([level, lane, register["unit"], f"{register['register']}[{index}]",
                                   bank["clock"], counter["bits"], f"{share:.6f}",
                                   f"{fraction(run_changes, counter['run_cycles']):.6f}"])
            bank["entry_window"][lane] = statistics.mean(shares)
    for bank in banks.values():
        for key in ("window", "run", "toggle", "entry_window"):
            bank[key + "_mean"] = statistics.mean(bank[key].values()) if bank[key] else None
        bank["active"] = bank["flops"] * bank["window_mean"]
        bank["idle"] = bank["flops"] - bank["active"]
    order = {"active": lambda bank: -bank["active"], "idle": lambda bank: -bank["idle"]}[arguments.sort]
    ranked = sorted(banks.values(), key=lambda bank: (order(bank), bank["level"], bank["unit"], bank["register"]))

    # tables for the RTL engineers
    out_dir = Path(arguments.csv_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    with open(out_dir / "banks.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "unit", "register", "clock", "bits", "entries", "flops",
                         "window_lane0", "window_lane1", "window_lane2", "window_lane3", "window",
                         "run_lane0", "run_lane1", "run_lane2", "run_lane3", "run",
                         "window_bit_toggle", "window_entry_mean", "active_flops", "idle_flops"])
        for bank in ranked:
            lanes = range(4) if bank["level"] == PARTITION else ()
            writer.writerow([bank["level"], bank["unit"], bank["register"], bank["clock"], bank["bits"],
                             bank["entries"], bank["flops"]]
                            + [f"{bank['window'][k]:.6f}" if k in bank["window"] else "" for k in range(4)]
                            + [f"{bank['window_mean']:.6f}"]
                            + [f"{bank['run'][k]:.6f}" if k in bank["run"] else "" for k in range(4)]
                            + [f"{bank['run_mean']:.6f}", f"{bank['toggle_mean']:.6f}",
                               f"{bank['entry_window_mean']:.6f}" if bank["entry_window_mean"] is not None else "",
                               f"{bank['active']:.1f}", f"{bank['idle']:.1f}"])
    with open(out_dir / "rows.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "lane", "unit", "register", "clock", "bits", "window", "run"])
        writer.writerows(entry_rows)

    write_rst(arguments, run, ranked, flops, unmatched, totals, netlists)
    print(f"banks: {len(banks)}, report {arguments.out}, tables in {out_dir}")


def write_rst(arguments, run, ranked, flops, unmatched, totals, netlists):
    window_from, window_to = run["window"]
    reads = run["reads"]
    rule = ".. " + "=" * 75
    text = [rule, ".. activity.rst : register load activity while imaging", rule, "",
            "#################", "Register Activity", "#################", ""]
    text.append(paragraph(
        f"Generated by ``{arguments.command}`` (``scripts/register_activity.py`` with the counters of "
        f"``scripts/register_activity_probe.sv``) at checkout {checkout()}, from the workload run of the "
        f"testbench (``+test=workload``, core_clk period 7.518 ns) on the RTL and testbench in "
        f"``{arguments.sources}``. Flops are counted in the synthesized netlists "
        + " and ".join(f"``{netlists[level]}``" for level in (PARTITION, TOP)) + "."))
    text += ["", "1 Method", "========", ""]
    text.append(paragraph(
        "Every target of an always_ff block is a register, and each register is a bank. A counter bound "
        "beside it samples it on every rising edge of the ungated clock of its domain (core_clk, the lane's "
        "lane_clk or cfg_clk) and counts the cycles in which its value changed. The active fraction of a bank "
        "is the share of its clock's cycles in which any of its bits changed. A load that writes the value "
        "already held is not seen, so every fraction is a lower bound of the load rate."))
    text.append("")
    text.append(paragraph(
        "The rows of an array are its registers. The row column gives their mean active fraction, which is "
        "what a gate on each row would see. The bit toggle column gives the mean share of cycles in which a "
        "bit of the bank changed."))
    text.append("")
    text.append(paragraph(
        f"The imaging window runs from {window_from / 1000:.0f} us to {window_to / 1000:.0f} us of the run, "
        f"inside the sustained phase between the two reads of REG_PLANE_COUNT. The run column gives the "
        f"fraction over the whole run. The reads and the end of the run are listed below."))
    text.append("")
    text.append(table(["Event", "Request (ns)", "Acknowledge (ns)"],
                      [["First REG_PLANE_COUNT read", f"{reads[0][0]:.3f}", f"{reads[0][1]:.3f}"],
                       ["Second REG_PLANE_COUNT read", f"{reads[1][0]:.3f}", f"{reads[1][1]:.3f}"],
                       ["End of the run", f"{run['end']:.3f}", ""]]))
    text.append("")
    key = ("active flops, the flop count times the active fraction in the window" if arguments.sort == "active"
           else "idle flops, the flop count times the idle fraction in the window")
    text.append(paragraph(
        f"Rows are sorted by {key}. Idle flops are those that a clock gate of the whole bank could stop. "
        "Fractions are in percent. The flops of a lane_slice bank are those of one instance."))

    # partition
    text += ["", f"2 ``{PARTITION}``", "=" * (len(PARTITION) + 6), ""]
    text.append("The banks of the four lane_slice instances are listed below.")
    text.append("")
    rows = []
    for bank in (bank for bank in ranked if bank["level"] == PARTITION):
        rows.append([bank["unit"], bank["register"], bank["clock"], bank["flops"]]
                    + [percent(bank["window"][k]) for k in range(4)]
                    + [percent(bank["window_mean"]), row_mean(bank), percent(bank["run_mean"]),
                       percent(bank["toggle_mean"]), f"{bank['active']:.1f}", f"{bank['idle']:.1f}"])
    text.append(table(["Unit", "Register", "Clock", "Flops", "Lane 0", "Lane 1", "Lane 2", "Lane 3", "Mean",
                       "Row", "Run", "Bit toggle", "Active flops", "Idle flops"], rows))

    # top
    text += ["", f"3 ``{TOP}``", "=" * (len(TOP) + 6), ""]
    text.append("The banks of the top's own units are listed below.")
    text.append("")
    rows = []
    for bank in (bank for bank in ranked if bank["level"] == TOP):
        rows.append([bank["unit"], bank["register"], bank["clock"], bank["flops"], percent(bank["window_mean"]),
                     row_mean(bank), percent(bank["run_mean"]), percent(bank["toggle_mean"]),
                     f"{bank['active']:.1f}", f"{bank['idle']:.1f}"])
    text.append(table(["Unit", "Register", "Clock", "Flops", "Window", "Row", "Run", "Bit toggle",
                       "Active flops", "Idle flops"], rows))

    # units
    text += ["", "4 Units", "=======", ""]
    text.append(paragraph(
        "The flops of each unit and their mean active fraction, weighted by flops, are listed below. The last "
        "rows of each level count the flops that no register of the RTL names and all flops of the netlist."))
    text.append("")
    units = {}
    for bank in ranked:
        unit = units.setdefault((bank["level"], bank["unit"]), [0, 0.0, 0.0])
        unit[0] += bank["flops"]
        unit[1] += bank["active"]
        unit[2] += bank["flops"] * bank["run_mean"]
    rows = []
    for level in (PARTITION, TOP):
        for (unit_level, unit), (count, active, whole) in sorted(units.items(), key=lambda item: -item[1][0]):
            if unit_level == level:
                rows.append([level, unit, count, percent(active / count) if count else "",
                             percent(whole / count) if count else ""])
        rows.append([level, "not named by a register", sum(unmatched[level].values()), "", ""])
        rows.append([level, "all flops of the netlist", totals[level], "", ""])
    text.append(table(["Level", "Unit", "Flops", "Window", "Run"], rows))
    empty = [f"{bank['unit']}.{bank['register']}" for bank in ranked if bank["flops"] == 0]
    if empty:
        text.append("")
        text.append(paragraph(
            "These registers have no flop in the netlist, since synthesis removed or merged them or the "
            "netlist was made from other RTL: " + ", ".join(f"``{name}``" for name in sorted(empty)) + "."))
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(text) + "\n")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Register load activity of the workload run")
    steps = parser.add_subparsers(dest="step", required=True)

    binds = steps.add_parser("binds", help="counter binds and register map from the elaborated RTL")
    binds.add_argument("--tree", required=True, help="elaborated tree of the simulator (JSON)")
    binds.add_argument("--binds", required=True)
    binds.add_argument("--map", required=True)
    binds.add_argument("rtl", nargs="+")

    report = steps.add_parser("report", help="tables from the run's log and the netlists")
    report.add_argument("--map", required=True)
    report.add_argument("--log", required=True)
    report.add_argument("--netlist", action="append", default=[], help="LEVEL=PATH")
    report.add_argument("--csv-dir", required=True)
    report.add_argument("--out", required=True)
    report.add_argument("--sort", choices=("active", "idle"), default="active")
    report.add_argument("--sources", default="rtl")
    report.add_argument("--command", default="make report-activity")

    arguments = parser.parse_args()
    try:
        write_binds(arguments) if arguments.step == "binds" else write_report(arguments)
    except ActivityError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
