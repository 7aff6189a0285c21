# ============================================================================
# rtl_equivalence.py : register-matched equivalence of two RTL trees
# ============================================================================
"""Prove that a revision's RTL is sequentially equivalent to a reference RTL,
with registers paired by name and every clock gate taken as an enable.

Run inside Yosys:  yosys -q -l LOG -y scripts/rtl_equivalence.py -- OPTIONS

Each flop clocked by a clock gate cell is moved to the gate's own clock and
holds its value unless GATE or SCE is true at the rising edge, which is what
the latch of the gate passes for a design that uses that edge alone. Library
cells, macros and boxed modules are cut: their outputs become inputs that
both sides share and their inputs become outputs that are compared.
"""

import argparse
import fnmatch
import json
import os
import re
import sys
import time

from pyosys import libyosys as ys

GATE_CELL = "\\sg13g2_slgcp_1"
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre"}


def ident(name):
    return ys.IdString(name)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def bit_key(bit):
    if bit.wire is None:
        return ("", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def bits(signal):
    return list(signal.to_sigbit_vector())


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Nets of a flat module
# ----------------------------------------------------------------------------
class Nets:
    """Union of the bits that module connections join, with each net's
    drivers and readers."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(bits(left), bits(right)):
                self.join(bit_key(a), bit_key(b))
        self.drivers = {}
        self.readers = {}
        for cell in module.cells_.values():
            for port, signal in cell.connections_.items():
                table = self.drivers if cell.output(port) else self.readers
                for index, bit in enumerate(bits(signal)):
                    table.setdefault(self.find(bit_key(bit)), []).append((cell, port.str(), index))
        self.names = {}
        for wire in module.wires_.values():
            for offset in range(wire.width):
                net = self.find((wire.name.str(), offset))
                label = plain(wire.name.str()) + (f"[{offset}]" if wire.width > 1 else "")
                self.names.setdefault(net, []).append((wire, label))

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def net(self, bit):
        return self.find(bit_key(bit))

    def label(self, bit):
        """A name for the net that both trees share: a port, a cut cell pin,
        else the public wire names on it."""
        net = self.net(bit)
        if net[0] == "":
            return "const:" + net[1]
        names = self.names.get(net, [])
        ports = sorted(label for wire, label in names if wire.port_input)
        if ports:
            return "port:" + ports[0]
        for cell, port, index in self.drivers.get(net, []):
            if not cell.type.str().startswith("$"):
                return f"cell:{plain(cell.name.str())}.{plain(port)}[{index}]"
        public = sorted(label for wire, label in names if wire.name.isPublic())
        return "net:" + "|".join(public)


# ----------------------------------------------------------------------------
# Reading one tree
# ----------------------------------------------------------------------------
def sources(folder):
    files = sorted(f for f in os.listdir(folder) if f.endswith(".sv"))
    ordered = [f for f in files if f.endswith("_pkg.sv")] + [f for f in files if not f.endswith("_pkg.sv")]
    return [os.path.join(folder, f) for f in ordered]


def read_tree(design, side, folder, args):
    """One tree, flat but for the boxed modules, whose instances are cut."""
    files = " ".join(sources(folder))
    hierarchy = "--keep-hierarchy " if args.box else ""
    ys.run_pass(f"read_slang --threads 1 --ignore-assertions {hierarchy}{files} --top {args.top}", design)
    ys.run_pass(f"rename {args.top} {side}", design)
    module = design.module(ident("\\" + side))

    # Instances keep their own module, named after the module and the path,
    # so a box is every module whose name starts with the boxed one's
    if args.box:
        for other in list(design.modules_.values()):
            name = plain(other.name.str())
            if "$" in name and name.split("$")[0] in args.box:
                ys.run_pass(f"blackbox {name}", design)
        ys.run_pass(f"flatten {side}", design)
        cut = cut_boxes(design, module, boxes_only=True)
        for other in list(design.modules_.values()):
            if "$" in plain(other.name.str()):
                design.remove(other)
    else:
        cut = []
    ys.run_pass(f"chformal -remove {side}; delete {side}/t:$print {side}/t:$scopeinfo; opt_clean {side}", design)
    ys.run_pass(f"memory -nomap {side}; memory_map {side}; opt_clean {side}", design)
    return module, cut


# ----------------------------------------------------------------------------
# Clock gates as enables
# ----------------------------------------------------------------------------
def model_clock_gates(module):
    """Move every flop on a gate's output to the gate's clock, with a hold
    mux on D selected by GATE | SCE. Returns the flop count of each gate."""
    nets = Nets(module)
    gates = {}
    for cell in list(module.cells_.values()):
        if cell.type.str() == GATE_CELL:
            gates[nets.net(bits(cell.getPort(ident("\\GCLK")))[0])] = cell
    if not gates:
        return {}

    enables = {}

    def root(gate):
        """Root clock and enable of a gate, through gates in series."""
        name = plain(gate.name.str())
        if name not in enables:
            clock = gate.getPort(ident("\\CLK"))
            enable = ys.SigSpec(module.addWire(ident(f"$gate_enable${name}"), 1))
            module.addOr(ident(f"$gate_or${name}"), gate.getPort(ident("\\GATE")), gate.getPort(ident("\\SCE")),
                         enable)
            upstream = gates.get(nets.net(bits(clock)[0]))
            if upstream is not None:
                clock, upstream_enable = root(upstream)
                both = ys.SigSpec(module.addWire(ident(f"$gate_both${name}"), 1))
                module.addAnd(ident(f"$gate_and${name}"), enable, upstream_enable, both)
                enable = both
            enables[name] = (clock, enable)
        return enables[name]

    counts = {plain(gate.name.str()): 0 for gate in gates.values()}
    moved = set()
    for cell in list(module.cells_.values()):
        if cell.type.str() not in FLOP_TYPES:
            continue
        net = nets.net(bits(cell.getPort(ident("\\CLK")))[0])
        gate = gates.get(net)
        if gate is None:
            continue
        if cell.getParam(ident("\\CLK_POLARITY")).as_int() != 1:
            fail(f"{plain(cell.name.str())} takes the falling edge of gated clock {plain(gate.name.str())}")
        clock, enable = root(gate)
        data = cell.getPort(ident("\\D"))
        held = module.addWire(ident(f"$gated_d${plain(cell.name.str())}"), data.size())
        module.addMux(ident(f"$gated_mux${plain(cell.name.str())}"), cell.getPort(ident("\\Q")), data, enable,
                      ys.SigSpec(held))
        cell.setPort(ident("\\D"), ys.SigSpec(held))
        cell.setPort(ident("\\CLK"), clock)
        counts[plain(gate.name.str())] += data.size()
        moved.add(cell.name.str())

    # a gated clock may reach flop clock pins and other gates, nothing else
    for net, gate in gates.items():
        for reader, port, _ in nets.readers.get(net, []):
            if reader.name.str() in moved and port == "\\CLK":
                continue
            if reader.type.str() == GATE_CELL and port == "\\CLK":
                continue
            fail(f"gated clock of {plain(gate.name.str())} reaches {plain(reader.name.str())}.{plain(port)}")
        for wire, label in nets.names.get(net, []):
            if wire.port_output:
                fail(f"gated clock of {plain(gate.name.str())} leaves through port {label}")
    for gate in gates.values():
        module.remove(gate)
    return counts


# ----------------------------------------------------------------------------
# Registers: clock, polarity and reset of every bit
# ----------------------------------------------------------------------------
def register_table(module):
    nets = Nets(module)
    table = {}
    for cell in module.cells_.values():
        kind = cell.type.str()
        if kind not in FLOP_TYPES:
            continue
        clock = nets.label(bits(cell.getPort(ident("\\CLK")))[0])
        edge = "rise" if cell.getParam(ident("\\CLK_POLARITY")).as_int() else "fall"
        if cell.hasPort(ident("\\ARST")):
            reset = "async " + nets.label(bits(cell.getPort(ident("\\ARST")))[0])
            reset += " high" if cell.getParam(ident("\\ARST_POLARITY")).as_int() else " low"
        elif cell.hasPort(ident("\\ALOAD")):
            reset = "load " + nets.label(bits(cell.getPort(ident("\\ALOAD")))[0])
            reset += " high" if cell.getParam(ident("\\ALOAD_POLARITY")).as_int() else " low"
        elif cell.hasPort(ident("\\SRST")):
            reset = "sync " + nets.label(bits(cell.getPort(ident("\\SRST")))[0])
        else:
            reset = "none"
        for bit in bits(cell.getPort(ident("\\Q"))):
            names = [label for wire, label in nets.names.get(nets.net(bit), []) if wire.name.isPublic()]
            if not names:
                fail(f"register bit of {plain(cell.name.str())} has no public name")
            table[min(names, key=lambda n: (len(n), n))] = {"clock": clock, "edge": edge, "reset": reset,
                                                            "names": sorted(names)}
    return table


def same_net(left, right):
    if left == right:
        return True
    if left.startswith("net:") and right.startswith("net:"):
        return bool(set(left[4:].split("|")) & set(right[4:].split("|")))
    return False


# ----------------------------------------------------------------------------
# Cuts: library cells, macros and boxes
# ----------------------------------------------------------------------------
def cut_boxes(design, module, boxes_only=False):
    cut = []
    for cell in list(module.cells_.values()):
        kind = cell.type.str()
        if kind.startswith("$") or (boxes_only and "$" not in kind):
            continue
        if design.module(cell.type) is None or not design.module(cell.type).get_blackbox_attribute():
            fail(f"{plain(cell.name.str())} of {plain(kind)} is neither a cell nor a box")
        for port, signal in cell.connections_.items():
            name = ident(f"\\{plain(cell.name.str())}.{plain(port.str())}")
            wire = module.addWire(name, signal.size())
            if cell.output(port):
                wire.port_input = True
                module.connect(signal, ys.SigSpec(wire))
            else:
                wire.port_output = True
                module.connect(ys.SigSpec(wire), signal)
        cut.append(f"{plain(cell.name.str())} ({plain(kind).split('$')[0]})")
        module.remove(cell)
    module.fixup_ports()
    return cut


def tie_input(module, name, value):
    """Hold an input at a constant: its readers take the value instead."""
    wire = module.wire(ident("\\" + name))
    if wire is None or not wire.port_input:
        return
    constant = ys.SigSpec(ys.Const(value, wire.width))
    replaced = ys.SigSpec(wire)
    for cell in module.cells_.values():
        for port, signal in list(cell.connections_.items()):
            if cell.input(port):
                updated = ys.SigSpec(signal)
                updated.replace(replaced, constant)
                cell.setPort(port, updated)
    connections = []
    for left, right in module.connections():
        updated = ys.SigSpec(right)
        updated.replace(replaced, constant)
        connections.append((left, updated))
    module.new_connections(ys.SigsigVector(connections))


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
RANGE = re.compile(r"^(\S+?)(?:\[(\d+):(\d+)\])?$")


def apply_map(modules, path, scope):
    """Lines 'reference[msb:lsb] revision[msb:lsb]' pair bits of a register
    whose layout changed, those under the scope alone if one is given, with
    the scope taken off. Each mapped name is rebuilt on both sides from its
    listed ranges, lowest first, and the original keeps its bits under the
    suffix .reference or .revision, so that a bit left out pairs with none."""
    lines = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if scope:
                if not fields or not all(field.startswith(scope + ".") for field in fields):
                    continue
                fields = [field[len(scope) + 1:] for field in fields]
            if fields:
                lines.append(fields)
    built = {}
    for side, suffix, column in (("gold", "reference", 0), ("gate", "revision", 1)):
        module = modules[side]
        parts = {}
        for line in lines:
            name, msb, lsb = RANGE.match(line[column]).groups()
            parts.setdefault(RANGE.match(line[0]).group(1), []).append((name, msb, lsb))
        for target, ranges in parts.items():
            chunks = []
            for name, msb, lsb in ranges:
                wire = module.wire(ident("\\" + name)) or module.wire(ident(f"\\{name}.{suffix}"))
                if wire is None:
                    fail(f"map names {name}, which the {suffix} lacks")
                lsb = int(lsb or 0)
                msb = int(msb if msb is not None else wire.width - 1)
                chunks.append((wire, lsb, msb - lsb + 1))
            original = module.wire(ident("\\" + target))
            if original is not None:
                module.rename(original, ident(f"\\{target}.{suffix}"))
            width = sum(chunk[2] for chunk in chunks)
            if built.setdefault(target, width) != width:
                fail(f"map gives {target} {built[target]} bits in the reference and {width} in the revision")
            wire = module.addWire(ident("\\" + target), width)
            offset = 0
            for source, lsb, size in chunks:
                module.connect(ys.SigSpec(wire, offset, size), ys.SigSpec(source, lsb, size))
                offset += size
    return sorted(built)


# ----------------------------------------------------------------------------
# Compare points: ports and registers keep their names, all else is hidden
# ----------------------------------------------------------------------------
def hide_logic(module):
    nets = Nets(module)
    register_nets = set()
    for cell in module.cells_.values():
        if cell.type.str() in FLOP_TYPES:
            register_nets.update(nets.net(bit) for bit in bits(cell.getPort(ident("\\Q"))))
    kept = {}
    hidden = []
    for wire in module.wires_.values():
        if not wire.name.isPublic():
            continue
        if wire.port_input or wire.port_output:
            kept[plain(wire.name.str())] = ("port", wire.width)
        elif all(nets.find((wire.name.str(), offset)) in register_nets for offset in range(wire.width)):
            kept[plain(wire.name.str())] = ("register", wire.width)
        else:
            hidden.append(wire.name.str())
    for name in hidden:
        module.rename(module.wire(ident(name)), ident("$hidden$" + name[1:]))
    return kept


# ----------------------------------------------------------------------------
# Miter for a check from reset
# ----------------------------------------------------------------------------
SBY_JOB = """[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read_rtlil miter.il
hierarchy -top miter

[files]
miter.il
"""


def write_miter(design, args):
    """Both sides under one miter whose first cycle holds every reset, so
    that the check starts from the reset state and pairs no register."""
    folder = os.path.dirname(os.path.abspath(args.miter))
    os.makedirs(folder, exist_ok=True)
    ys.run_pass("miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter", design)
    miter = design.module(ident("\\miter"))
    late = miter.Not(ident("$after_first"), miter.Initstate(ident("$first_cycle")))
    for reset in args.reset:
        name, _, level = reset.partition("=")
        wire = miter.wire(ident(f"\\in_{name}"))
        if wire is None:
            continue
        asserted = miter.Not(ident(f"$asserted${name}"), ys.SigSpec(wire)) if level == "0" else ys.SigSpec(wire)
        miter.addAssume(ident(f"$reset_first${name}"), miter.Or(ident(f"$held${name}"), late, asserted),
                        ys.SigSpec(ys.State.S1, 1))
    ys.run_pass(f"select miter; write_rtlil -selected {args.miter}; select -clear; delete miter", design)
    with open(os.path.join(folder, "sequential.sby"), "w") as handle:
        handle.write(SBY_JOB.replace("[files]\nmiter.il", f"[files]\n{os.path.abspath(args.miter)}"))


# ----------------------------------------------------------------------------
# Box inputs that the boxed module never reads
# ----------------------------------------------------------------------------
def unread_input(folder, libraries, box, port):
    """True when module BOX of the tree in FOLDER, read alone without its
    assertions, has no logic left that reads input PORT."""
    scratch = ys.Design()
    for library in libraries:
        ys.run_pass(f"read_liberty -lib {library}", scratch)
    files = " ".join(sources(folder))
    ys.run_pass(f"read_slang --threads 1 --ignore-assertions {files} --top {box}", scratch)
    ys.run_pass(f"hierarchy -top {box}; proc; flatten; chformal -remove; delete t:$print t:$scopeinfo; "
                f"opt -purge; opt_clean -purge", scratch)
    module = scratch.top_module()
    wire = module.wire(ident("\\" + port))
    if wire is None or not wire.port_input:
        fail(f"--unread names {box}.{port}, which is not an input of {box}")
    nets = Nets(module)
    for offset in range(wire.width):
        net = nets.find((wire.name.str(), offset))
        if nets.readers.get(net):
            return False
        if any(other.port_output for other, _ in nets.names.get(net, [])):
            return False
    return True


# ----------------------------------------------------------------------------
# Qualified induction: points compared only while a condition holds
# ----------------------------------------------------------------------------
# The base case, every assertion in the first cycles from reset
BASE_JOB = """[options]
mode bmc
depth 2

[engines]
smtbmc z3

[script]
read_rtlil miter.il
hierarchy -top miter

[files]
MITER
"""


def split_rule(text, option):
    """NAME=COND, with COND a list of terms joined by '|', each a signal,
    '!signal' or 'any:signal' (at least one bit set)."""
    name, sep, condition = text.partition("=")
    if not sep or not name or not condition:
        fail(f"{option} takes NAME=CONDITION, not '{text}'")
    return name, condition


def condition_of(module, condition, resolve, prefix):
    """One bit that is true when any term of the condition holds."""
    terms = []
    for index, term in enumerate(condition.split("|")):
        negate = term.startswith("!")
        name = term.lstrip("!")
        reduce = name.startswith("any:")
        name = name.removeprefix("any:")
        wire = resolve(name)
        if wire is None:
            fail(f"condition names {name}, which is not a signal here")
        signal = ys.SigSpec(wire)
        if reduce:
            signal = module.ReduceOr(ident(f"${prefix}$any${index}"), signal)
        elif wire.width != 1:
            fail(f"condition term {name} has {wire.width} bits; write any:{name}")
        if negate:
            signal = module.Not(ident(f"${prefix}$not${index}"), signal)
        terms.append(signal)
    result = terms[0]
    for index, term in enumerate(terms[1:]):
        result = module.Or(ident(f"${prefix}$or${index}"), result, term)
    return result


def replace_readers(module, old, new):
    """Readers of the bits of OLD take NEW instead."""
    for cell in module.cells_.values():
        for port, signal in list(cell.connections_.items()):
            if cell.input(port):
                updated = ys.SigSpec(signal)
                updated.replace(old, new)
                cell.setPort(port, updated)
    connections = []
    for left, right in module.connections():
        updated = ys.SigSpec(right)
        updated.replace(old, new)
        connections.append((left, updated))
    module.new_connections(ys.SigsigVector(connections))


def free_when(modules, kept, rules):
    """The revision reads an input of its own in place of NAME while COND is
    false, so a proof that passes shows that NAME is not read then."""
    added = []
    for rule in rules:
        name, condition = split_rule(rule, "--free-when")
        gate = modules["gate"]
        wire = gate.wire(ident("\\" + name))
        if wire is None or not wire.port_input:
            fail(f"--free-when names {name}, which is not an input of the revision")
        other = f"{name}__other"
        for side, module in modules.items():
            extra = module.addWire(ident("\\" + other), wire.width)
            extra.port_input = True
            module.fixup_ports()
            kept[side][other] = ("port", wire.width)
        chosen = ys.SigSpec(gate.addWire(ident(f"$free_when${name}"), wire.width))
        replace_readers(gate, ys.SigSpec(wire), chosen)
        selected = condition_of(gate, condition, lambda n: gate.wire(ident("\\" + n)), f"free_when${name}")
        gate.addMux(ident(f"$free_when$mux${name}"), ys.SigSpec(gate.wire(ident("\\" + other))),
                    ys.SigSpec(wire), selected, chosen)
        added.append(f"{name} is the revision's own while not ({condition})")
    return added


def substitute(miter, pairs, keep):
    """Every reader of a revision register or output, other than its
    assertion, reads the reference's instead, or, for a point compared only
    while a condition holds, the reference's while the condition holds and
    its own otherwise. Where the assertions hold, the revision so reads what
    it read unchanged, and the two sides share their unchanged logic. The
    selects are the named condition wires, which the induction step sets
    to each of their values in turn."""
    chosen = {}
    for name, gold, gate, when in pairs:
        if when is None:
            chosen[name] = ys.SigSpec(gold)
        else:
            mux = f"$substitute${name}"
            chosen[name] = miter.Mux(ident(mux), ys.SigSpec(gate), ys.SigSpec(gold), when)
            keep.add(mux)
    nets = Nets(miter)
    changes = {}
    for name, gold, gate, when in pairs:
        replacement = bits(chosen[name])
        for offset in range(gate.width):
            net = nets.find((gate.name.str(), offset))
            for cell, port, index in nets.readers.get(net, []):
                if cell.name.str() in keep:
                    continue
                changes.setdefault((cell.name.str(), port), []).append((index, replacement[offset]))
    for (cell_name, port), updates in changes.items():
        cell = miter.cell(ident(cell_name))
        signal = bits(cell.getPort(ident(port)))
        for index, bit in updates:
            signal[index] = bit
        rebuilt = ys.SigSpec()
        for bit in signal:
            rebuilt.append(bit)
        cell.setPort(ident(port), rebuilt)


def flop_driven(miter, drivers, wire):
    """True when every bit of the wire is a register's output."""
    nets, flop_nets = drivers
    return all(nets.find((wire.name.str(), offset)) in flop_nets for offset in range(wire.width))


def write_induction(design, args, kept):
    """A miter that asserts every output and every register pair equal, each
    named point only while its condition holds, and each invariant of the
    reference; with the revision's readers substituted (see substitute).
    Assertions on a register, or an output that a register drives, are named
    $register$NAME, those on other outputs $output$NAME, and invariants
    $invariant$N; the reset of the first cycle is assumed by
    cells named $reset_first$NAME, which the induction step leaves out."""
    folder = os.path.abspath(args.induction)
    os.makedirs(folder, exist_ok=True)
    ys.run_pass("miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter", design)
    miter = design.module(ident("\\miter"))
    late = miter.Not(ident("$after_first"), miter.Initstate(ident("$first_cycle")))
    for reset in args.reset:
        name, _, level = reset.partition("=")
        wire = miter.wire(ident(f"\\in_{name}"))
        if wire is None:
            continue
        asserted = miter.Not(ident(f"$asserted${name}"), ys.SigSpec(wire)) if level == "0" else ys.SigSpec(wire)
        miter.addAssume(ident(f"$reset_first${name}"), miter.Or(ident(f"$held${name}"), late, asserted),
                        ys.SigSpec(ys.State.S1, 1))

    def resolve(name):
        for candidate in (f"\\gold.{name}", f"\\gold_{name}", f"\\in_{name}"):
            wire = miter.wire(ident(candidate))
            if wire is not None:
                return wire
        return None

    conditions = {}

    def condition_wire(text):
        """One named wire for each condition text, shared by its points."""
        if text not in conditions:
            index = len(conditions)
            signal = condition_of(miter, text, resolve, f"condition{index}")
            wire = miter.addWire(ident(f"\\condition${index}"), 1)
            wire.set_string_attribute(ident("\\condition"), text)
            miter.connect(ys.SigSpec(wire), signal)
            conditions[text] = wire
        return ys.SigSpec(conditions[text])

    qualified = [split_rule(rule, "--qualify") for rule in args.qualify]
    used = set()
    listed = []
    pairs = []
    keep = set()
    nets = Nets(miter)
    drivers = (nets, {net for net, entries in nets.drivers.items()
                      if any(cell.type.str() in FLOP_TYPES and port == "\\Q" for cell, port, _ in entries)})
    for name, (kind, width) in sorted(kept["gold"].items()):
        if kept["gate"].get(name) != (kind, width):
            continue
        if kind == "port":
            gold, gate = miter.wire(ident(f"\\gold_{name}")), miter.wire(ident(f"\\gate_{name}"))
            if gold is None:
                continue
        else:
            gold, gate = miter.wire(ident(f"\\gold.{name}")), miter.wire(ident(f"\\gate.{name}"))
            if gold is None or gate is None:
                fail(f"register {name} has no wire in the induction miter")
        same = miter.Eq(ident(f"$same${name}"), ys.SigSpec(gold), ys.SigSpec(gate))
        keep.add(f"$same${name}")
        condition = None
        for pattern, text in qualified:
            if fnmatch.fnmatchcase(name, pattern):
                condition = text
                used.add(pattern)
                break
        when = None
        if condition is not None:
            when = condition_wire(condition)
            same = miter.Or(ident(f"$qualified${name}"), miter.Not(ident(f"$outside${name}"), when), same)
        label = "register" if kind == "register" or flop_driven(miter, drivers, gate) else "output"
        miter.addAssert(ident(f"${label}${name}"), same, ys.SigSpec(ys.State.S1, 1))
        pairs.append((name, gold, gate, when))
        listed.append(f"{kind} {name}" + (f" while {condition}" if condition else ""))
    for pattern, _ in qualified:
        if pattern not in used:
            fail(f"--qualify {pattern} matches no compare point")
    for index, condition in enumerate(args.invariant):
        holds = condition_of(miter, condition, resolve, f"invariant{index}")
        miter.addAssert(ident(f"$invariant${index}"), holds, ys.SigSpec(ys.State.S1, 1))
        listed.append(f"invariant of the reference: {condition}")
    substitute(miter, pairs, keep)

    for rule in args.assume_zero:
        name, condition = split_rule(rule, "--assume-zero")
        wire = miter.wire(ident(f"\\in_{name}"))
        if wire is None:
            fail(f"--assume-zero names {name}, which is not an input")
        when = condition_of(miter, condition, lambda n: miter.wire(ident(f"\\in_{n}")), f"assume${name}")
        zero = miter.Eq(ident(f"$zero${name}"), ys.SigSpec(wire), ys.SigSpec(ys.Const(0, wire.width)))
        miter.addAssume(ident(f"$assume${name}"),
                        miter.Or(ident(f"$assumed${name}"), miter.Not(ident(f"$outside_assume${name}"), when),
                                 zero), ys.SigSpec(ys.State.S1, 1))
        listed.append(f"assumed {name} zero while {condition}")

    ys.run_pass("opt_merge miter; opt_clean miter", design)
    miter_path = os.path.join(folder, "miter.il")
    ys.run_pass(f"select miter; write_rtlil -selected {miter_path}; select -clear; delete miter", design)
    with open(os.path.join(folder, "base.sby"), "w") as handle:
        handle.write(BASE_JOB.replace("MITER", miter_path))
    with open(os.path.join(folder, "points.txt"), "w") as handle:
        handle.write("\n".join(listed) + "\n")
    return listed


# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
def equiv_name(module, cell):
    bit = bits(cell.getPort(ident("\\Y")))[0]
    return plain(bit.wire.name.str()) if bit.wire is not None and bit.wire.name.isPublic() else plain(cell.name.str())


def same_bit(left, right):
    return bit_key(bits(left)[0]) == bit_key(bits(right)[0])


def unit_of(name):
    head = name.split(".")[0]
    return head if "." in name and head.startswith("u_") else "own"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True, help="reference RTL folder")
    parser.add_argument("--gate", required=True, help="revision RTL folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--box", action="append", default=[], help="module kept as a box")
    parser.add_argument("--liberty", action="append", default=[], help="cell and macro interfaces")
    parser.add_argument("--map", help="register map of banks split or narrowed")
    parser.add_argument("--map-scope", help="instance whose map lines apply, for a unit alone")
    parser.add_argument("--removed", action="append", default=[], help="pattern of what the revision removes")
    parser.add_argument("--scan-en", choices=["free", "0"], default="free")
    parser.add_argument("--seq", type=int, default=1, help="induction depth")
    parser.add_argument("--miter", help="write a miter for a check from reset to this file")
    parser.add_argument("--reset", action="append", default=[], help="reset held in the miter's first cycle, NAME=0")
    parser.add_argument("--induction", help="write a miter with every pair asserted, for induction, to this folder")
    parser.add_argument("--qualify", action="append", default=[],
                        help="NAME=COND: point NAME is compared only while COND holds (induction only)")
    parser.add_argument("--invariant", action="append", default=[],
                        help="COND: a condition on the reference that holds in every cycle (induction only)")
    parser.add_argument("--assume-zero", action="append", default=[],
                        help="NAME=COND: input NAME is zero while COND holds (induction only)")
    parser.add_argument("--free-when", action="append", default=[],
                        help="NAME=COND: the revision reads a free value for input NAME while COND is false")
    parser.add_argument("--unread", action="append", default=[],
                        help="MODULE.PORT: a box input that neither tree's MODULE reads is no compare point")
    parser.add_argument("--guarantee", action="append", default=[],
                        help="NAME=COND: prove that the revision's NAME is zero while COND, from any state")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(sys.argv[1:])
    os.makedirs(args.out, exist_ok=True)
    start = time.monotonic()

    design = ys.Design()
    for library in args.liberty:
        ys.run_pass(f"read_liberty -lib {library}", design)

    # both trees, clock gates as enables
    result = {"top": args.top, "gold": args.gold, "gate": args.gate, "scan_en": args.scan_en,
              "boxes": args.box, "seq": args.seq}
    modules = {}
    for side, folder in (("gold", args.gold), ("gate", args.gate)):
        module, result[f"{side}_cut"] = read_tree(design, side, folder, args)
        result[f"{side}_gates"] = model_clock_gates(module)
        modules[side] = module
    if args.map:
        result["mapped"] = apply_map(modules, args.map, args.map_scope)

    # clock and reset of every register bit
    tables = {side: register_table(module) for side, module in modules.items()}
    problems = []
    for name in sorted(set(tables["gold"]) | set(tables["gate"])):
        gold, gate = tables["gold"].get(name), tables["gate"].get(name)
        if gold is None or gate is None:
            aliases = (gold or gate)["names"]
            other = tables["gate" if gate is None else "gold"]
            if any(alias in other for alias in aliases):
                continue
            if gold is None:
                result.setdefault("added_registers", []).append(name)
            else:
                problems.append(f"register {name} only in the reference")
            continue
        if not same_net(gold["clock"], gate["clock"]) or gold["edge"] != gate["edge"]:
            problems.append(f"register {name} clock {gold['clock']} {gold['edge']} became "
                            f"{gate['clock']} {gate['edge']}")
        gold_reset, gate_reset = gold["reset"].split(), gate["reset"].split()
        if gold_reset[0] != gate_reset[0] or (len(gold_reset) > 1 and
                                              (not same_net(gold_reset[1], gate_reset[1]) or
                                               gold_reset[2:] != gate_reset[2:])):
            problems.append(f"register {name} reset {gold['reset']} became {gate['reset']}")
    result["register_bits"] = {side: len(table) for side, table in tables.items()}
    with open(os.path.join(args.out, "registers.txt"), "w") as handle:
        for name in sorted(tables["gold"]):
            entry = tables["gold"][name]
            handle.write(f"{name:60s} {entry['clock']:40s} {entry['edge']:5s} {entry['reset']}\n")

    # cells and macros cut, scan_en tied if asked
    for side, module in modules.items():
        result[f"{side}_cut"] += cut_boxes(design, module)
        if args.scan_en == "0":
            tie_input(module, "scan_en", 0)
    ys.run_pass("opt_clean gold gate", design)

    # Compare points. An input on one side only is added to the other, unread,
    # so that both see one free value. An output on one side only, or a port
    # that changed, is taken off.
    kept = {side: hide_logic(module) for side, module in modules.items()}
    ports = {side: {plain(port.str()): (module.wire(port).port_input, module.wire(port).width)
                    for port in module.ports} for side, module in modules.items()}
    for name in sorted(set(ports["gold"]) | set(ports["gate"])):
        gold, gate = ports["gold"].get(name), ports["gate"].get(name)
        if gold == gate:
            continue
        if gold is None:
            result.setdefault("added_ports", []).append(name)
        elif gate is None:
            problems.append(f"port {name} only in the reference")
        else:
            problems.append(f"port {name} changed from {gold} to {gate} (input, width)")
        if (gold is None or gate is None) and (gold or gate)[0]:
            other = "gold" if gold is None else "gate"
            if modules[other].wire(ident("\\" + name)) is not None:
                fail(f"input {name} of one side names a signal of the other")
            wire = modules[other].addWire(ident("\\" + name), (gold or gate)[1])
            wire.port_input = True
            modules[other].fixup_ports()
            kept[other][name] = ("port", (gold or gate)[1])
            continue
        for side, module in modules.items():
            wire = module.wire(ident("\\" + name))
            if wire is not None:
                wire.port_input = False
                wire.port_output = False
                module.fixup_ports()
            kept[side].pop(name, None)
    for name in sorted(set(kept["gold"]) & set(kept["gate"])):
        if kept["gold"][name] != kept["gate"][name]:
            gold, gate = kept["gold"][name], kept["gate"][name]
            problems.append(f"{name} is {gold[0]} of {gold[1]} bits in the reference, "
                            f"{gate[0]} of {gate[1]} bits in the revision")
    if args.free_when:
        result["free_when"] = free_when(modules, kept, args.free_when)
    for spec in args.unread:
        box, _, port = spec.partition(".")
        for side, folder in (("gold", args.gold), ("gate", args.gate)):
            if not unread_input(folder, args.liberty, box, port):
                fail(f"{box}.{port} is read in the {'reference' if side == 'gold' else 'revision'}")
        instances = [entry.split()[0] for entry in result["gold_cut"] + result["gate_cut"]
                     if entry.endswith(f"({box})")]
        dropped = []
        for instance in sorted(set(instances)):
            name = f"{instance}.{port}"
            for side, module in modules.items():
                wire = module.wire(ident("\\" + name))
                if wire is not None and wire.port_output:
                    wire.port_output = False
                    module.rename(wire, ident("$hidden$" + name))
                    module.fixup_ports()
                    kept[side].pop(name, None)
                    dropped.append(name)
        if not dropped:
            fail(f"--unread {spec} matches no box input")
        result.setdefault("unread", []).extend(sorted(set(dropped)))
    gold_ports = {plain(port.str()): modules["gold"].wire(port).port_input for port in modules["gold"].ports}

    # registers and ports that the revision removes on purpose
    removed = [problem for problem in problems if problem.endswith(" only in the reference")
               and any(fnmatch.fnmatchcase(problem.split()[1], pattern) for pattern in args.removed)]
    problems = [problem for problem in problems if problem not in removed]
    result["removed"] = [" ".join(problem.split()[:2]) for problem in removed]
    result["ports"] = {side: len(table) for side, table in ports.items()}

    # miter for a sequential check from reset, without paired registers
    if args.miter:
        write_miter(design, args)
    if args.induction:
        result["induction_points"] = len(write_induction(design, args, kept))

    # Guarantees of the revision alone, over any register state: an assertion
    # on the sequential module, proved at its first step with no initial state,
    # with cut cells and macros as free inputs
    result["guarantees"] = []
    for rule in args.guarantee:
        name, condition = split_rule(rule, "--guarantee")
        gate = modules["gate"]
        wire = gate.wire(ident("\\" + name))
        if wire is None:
            fail(f"--guarantee names {name}, which the revision lacks")
        when = condition_of(gate, condition, lambda n: gate.wire(ident("\\" + n)), f"guarantee${name}")
        zero = gate.Eq(ident(f"$guarantee_zero${name}"), ys.SigSpec(wire), ys.SigSpec(ys.Const(0, wire.width)))
        gate.addAssert(ident(f"$guarantee${name}"),
                       gate.Or(ident(f"$guaranteed${name}"), gate.Not(ident(f"$guarantee_out${name}"), when), zero),
                       ys.SigSpec(ys.State.S1, 1))
        # a failed proof ends the run here with an error, and so without a result
        ys.run_pass("async2sync gate; sat -seq 1 -prove-asserts -verify gate", design)
        result["guarantees"].append(f"{name} zero while {condition}: proved")
        for cell in [c for c in gate.cells_.values() if c.type.str() == "$assert"]:
            gate.remove(cell)

    # asynchronous resets as logic, then the equivalence cells
    ys.run_pass("async2sync gold gate; opt_clean gold gate", design)
    nets = {side: Nets(module) for side, module in modules.items()}
    ys.run_pass("equiv_make gold gate equiv; hierarchy -top equiv", design)
    equiv = design.module(ident("\\equiv"))

    # An equivalence cell whose output nothing reads must stay, or a clean-up
    # would drop its point unseen
    ys.run_pass("setattr -set keep 1 equiv/t:$equiv", design)
    points = {name: width for name, (kind, width) in kept["gold"].items()
              if kept["gate"].get(name) == (kind, width) and not (kind == "port" and gold_ports[name])}

    # every compare point must reach an equivalence cell on both sides
    covered = {"gold": set(), "gate": set()}
    for cell in equiv.cells_.values():
        if cell.type.str() != "$equiv":
            continue
        for port, side in (("\\A", "gold"), ("\\B", "gate")):
            bit = bits(cell.getPort(ident(port)))[0]
            if bit.wire is None:
                covered[side].add(bit_key(bit))
            else:
                covered[side].add(nets[side].find((bit.wire.name.str().removesuffix("_" + side), bit.offset)))
    for name, width in sorted(points.items()):
        for side in ("gold", "gate"):
            if any(nets[side].find(("\\" + name, offset)) not in covered[side] for offset in range(width)):
                problems.append(f"compare point {name} got no equivalence cell in {side}")
                break
    setup_time = time.monotonic() - start

    # Logic that reads the same compare points on both sides is shared, so
    # SAT meets each unchanged adder once rather than twice
    ys.run_pass("opt_merge equiv; opt_clean equiv", design)

    # SAT on each point, unit by unit, then induction on what is left
    result["unit_seconds"] = {}
    for cell in equiv.cells_.values():
        if cell.type.str() == "$equiv":
            cell.set_string_attribute(ident("\\equiv_unit"), unit_of(equiv_name(equiv, cell)))
    for unit in sorted({unit_of(name) for name in points}):
        begin = time.monotonic()
        ys.run_pass(f"equiv_simple -undef -seq 1 equiv/a:equiv_unit={unit}", design)
        result["unit_seconds"][unit] = round(time.monotonic() - begin, 1)
    ys.run_pass("equiv_simple -undef -seq 1 equiv", design)
    ys.run_pass(f"equiv_induct -undef -seq {args.seq} equiv", design)
    ys.run_pass("equiv_status equiv", design)
    proof_time = time.monotonic() - start - setup_time

    # status by unit
    unproven = {}
    for cell in equiv.cells_.values():
        if cell.type.str() == "$equiv" and not same_bit(cell.getPort(ident("\\A")), cell.getPort(ident("\\B"))):
            name = equiv_name(equiv, cell)
            unproven[name] = unproven.get(name, 0) + 1
    units = {}
    for name, width in points.items():
        units.setdefault(unit_of(name), [0, 0])[0] += width
    for name, count in unproven.items():
        units.setdefault(unit_of(name), [0, 0])[1] += count
    result["units"] = {unit: {"points": counts[0], "unproven": counts[1]} for unit, counts in sorted(units.items())}
    result["unproven"] = sorted(unproven)
    result["problems"] = problems
    result["setup_s"] = round(setup_time, 1)
    result["proof_s"] = round(proof_time, 1)
    total = sum(points.values())
    passed = total > 0 and not unproven and not problems
    result["status"] = "PASS" if passed else "FAIL"
    with open(os.path.join(args.out, "result.json"), "w") as handle:
        json.dump(result, handle, indent=2)

    for problem in problems:
        print(f"ERROR {problem}")
    for name in result["unproven"][:40]:
        print(f"UNPROVEN {name}")
    for unit, counts in result["units"].items():
        print(f"UNIT {args.top} {unit:28s} points {counts['points']:6d} unproven {counts['unproven']:4d} "
              f"{result['unit_seconds'].get(unit, 0.0):7.1f} s")
    gates = ", ".join(f"{name} ({count} bits)" for name, count in result["gate_gates"].items()) or "none"
    print(f"GATES {args.top} revision: {gates}")
    print(f"EQUIVALENCE {result['status']} {args.top} points {total} unproven {len(unproven)} "
          f"problems {len(problems)} scan_en {args.scan_en} {result['setup_s'] + result['proof_s']:.1f} s")
    sys.exit(0 if passed else 1)


main()
