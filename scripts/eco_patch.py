# ============================================================================
# eco_patch.py : gate-level patch from a routed netlist to a new synthesis
# ============================================================================
"""Find the registers whose next state differs between the layout's netlist
and the newly synthesized one, and the fewest gates of the new netlist that
rebuild their inputs from nets the layout already has.

Nets are compared by random simulation. Registers, macros, hardened blocks
and ports are the leaves and match by name, so every net gets a word of
random bits, and a net of the new netlist whose word equals that of a
layout net is taken as that net. The patch is then proved equal to the new
netlist by the equivalence checker, so a chance match cannot pass unseen.
"""

import argparse
import fnmatch
import random
import re
import sys

sys.setrecursionlimit(20000)

WIDTH = 1024
ONES = (1 << WIDTH) - 1


# ----------------------------------------------------------------------------
# Liberty: outputs, their functions and sequential cells
# ----------------------------------------------------------------------------
def group_body(text, start):
    depth = 1
    position = start
    while depth and position < len(text):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
        position += 1
    return text[start:position]


def python_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


def read_liberty(path, cells):
    text = open(path).read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = group_body(text, match.end())
        outputs = {}
        for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
            pin_body = group_body(body, pin.end())
            if re.search(r"direction\s*:\s*\"?output", pin_body):
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                outputs[pin.group(2)] = python_function(function.group(1)) if function else None
        sequential = bool(re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", body))
        cells[match.group(1)] = {"outputs": outputs, "sequential": sequential}


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bh][0-9a-fA-FxX]+)")


def parse_expression(text):
    """Bits of a connection, most significant first."""
    bits = []
    for escaped, plain, constant in TOKEN.findall(text + " "):
        if escaped:
            bits.append(escaped)
        elif plain:
            bits.append(plain)
        elif constant:
            width, value = constant.split("'")
            base = 2 if value[0] == "b" else 16
            digits = bin(int(value[1:], base))[2:].zfill(int(width))
            bits.extend("1'b" + digit for digit in digits)
    return bits


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.inputs = set()
        self.driver = {}
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for width, names in re.findall(r"^\s*input\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    self.inputs.update(f"{name}[{index}]" for index in range(low, high + 1))
                else:
                    self.inputs.add(name)
        instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, connections in instance.findall(body):
            if master not in cells:
                continue
            name = name.strip().lstrip("\\")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                bits = parse_expression(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if pin.split("[")[0] in cells[master]["outputs"]:
                    self.driver[net] = (name, pin)
        self.values = {}

    def master(self, name):
        return self.instances[name][0]

    def is_leaf_cell(self, name):
        master = self.master(name)
        return self.cells[master]["sequential"] or not master.startswith("sg13g2_")

    def is_buffer(self, name):
        return re.match(r"sg13g2_(buf|dlygate)\w*$", self.master(name)) is not None

    def is_output(self, name, pin):
        return pin.split("[")[0] in self.cells[self.master(name)]["outputs"]

    def value(self, net):
        """Random-simulation word of a net."""
        if net in self.values:
            return self.values[net]
        if net.startswith("1'b"):
            word = ONES if net.endswith("1") else 0
        elif net in self.inputs or net not in self.driver:
            word = random.Random("port " + net).getrandbits(WIDTH)
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            function = self.cells[master]["outputs"][pin.split("[")[0]]
            if self.is_leaf_cell(name) or function is None:
                word = random.Random(f"leaf {name} {pin}").getrandbits(WIDTH)
            else:
                v = {p: self.value(n) for p, n in pins.items() if not self.is_output(name, p)}
                word = eval(function) & ONES
        self.values[net] = word
        return word


def base_name(name):
    return re.sub(r"\$_\w+_$", "", name)


def rename_registers(new, layout):
    """Give each new register the layout's name of the same register, where
    only the flop type in the name differs."""
    layout_names = {}
    for name in layout.instances:
        if layout.is_leaf_cell(name):
            layout_names.setdefault(base_name(name), []).append(name)
    renamed = {}
    for name in list(new.instances):
        if name in layout.instances or not new.is_leaf_cell(name):
            continue
        matches = layout_names.get(base_name(name), [])
        if len(matches) == 1 and matches[0] not in new.instances:
            renamed[name] = matches[0]
    for old_name, new_name in renamed.items():
        new.instances[new_name] = new.instances.pop(old_name)
    for net, (name, pin) in list(new.driver.items()):
        if name in renamed:
            new.driver[net] = (renamed[name], pin)


# One gate of a changed pin's present net and another net of the layout,
# where the new function is exactly that: the pin keeps its cone and gains
# one input, and nothing of the new netlist's cone is copied
RESUBSTITUTIONS = (
    ("sg13g2_and2_1", lambda o, w: o & w, lambda o, w: [("A", o), ("B", w)], "X"),
    ("sg13g2_or2_1", lambda o, w: o | w, lambda o, w: [("A", o), ("B", w)], "X"),
    ("sg13g2_nor2b_1", lambda o, w: o & ~w & ONES, lambda o, w: [("A", w), ("B_N", o)], "Y"),
    ("sg13g2_nand2b_1", lambda o, w: (o | ~w) & ONES, lambda o, w: [("A_N", o), ("B", w)], "Y"),
)


def resubstitute(layout, new, by_value, name, pin, arguments):
    present = layout.instances[name][1].get(pin)
    if present is None or present.startswith("1'b"):
        return None
    old = layout.value(present)
    wanted = new.value(new.instances[name][1][pin])
    for master, function, pins, output in RESUBSTITUTIONS:
        for word, nets in by_value.items():
            if function(old, word) == wanted and word not in (0, ONES):
                gate = arguments.prefix + "resub_" + re.sub(r"\W+", "_", f"{name}_{pin}").strip("_")
                net = ("new", gate + "_net")
                connections = pins(("old", [present]), ("old", nets[:arguments.candidates]))
                return gate, master, sorted(connections) + [(output, net)]
    return None


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the layout")
    parser.add_argument("--new", required=True, help="new synthesized netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--candidates", type=int, default=24)
    parser.add_argument("--base-names", action="store_true",
                        help="pair registers by name without the $_ suffix of their flop type")
    parser.add_argument("--ignore-pin", action="append", default=[],
                        help="register pin left out of the comparison")
    parser.add_argument("--layout-only", action="append", default=[],
                        help="pattern of layout cells that the new netlist lacks by design")
    parser.add_argument("--resubstitute", action="store_true",
                        help="try each changed pin as one gate of its present net and one layout net")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.lib:
        read_liberty(path, cells)
    layout = Netlist(arguments.layout, cells)
    new = Netlist(arguments.new, cells)
    if arguments.base_names:
        rename_registers(new, layout)

    # layout nets by value; input ports count as nets of their own name
    by_value = {}
    for net in list(layout.driver) + sorted(layout.inputs):
        by_value.setdefault(layout.value(net), []).append(net)

    # registers whose inputs differ, and new ones
    changed = []
    added = []
    for name, (master, pins) in sorted(new.instances.items()):
        if not new.is_leaf_cell(name):
            continue
        if name not in layout.instances:
            added.append(name)
            continue
        layout_pins = layout.instances[name][1]
        for pin, net in sorted(pins.items()):
            if new.is_output(name, pin) or pin in arguments.ignore_pin:
                continue
            if pin not in layout_pins or new.value(net) != layout.value(layout_pins[pin]):
                changed.append((name, pin))
    removed = sorted(name for name in layout.instances
                     if layout.is_leaf_cell(name) and not layout.master(name).startswith(("sg13g2_dllrq", "sg13g2_antenna"))
                     and name not in new.instances
                     and not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.layout_only))

    # gates copied from the new netlist down to nets the layout has
    gates = {}
    nets = {}

    def new_net(net):
        return ("new", arguments.prefix + "net_" + re.sub(r"\W+", "_", net).strip("_"))

    # A register's clock and reset take the nearest leaf of their trees, so
    # they keep every candidate
    def resolve(net, every=False):
        if net in nets and not every:
            return nets[net]
        word = new.value(net)
        if net.startswith("1'b"):
            nets[net] = ("tie", net[-1])
        elif word in by_value and every:
            return ("old", by_value[word])
        elif word in by_value:
            nets[net] = ("old", by_value[word][:arguments.candidates])
        elif net in new.driver and new.is_leaf_cell(new.driver[net][0]):
            name = new.driver[net][0]
            if name not in added:
                raise SystemExit(f"net {net} of register {name} has no match in the layout")
            nets[net] = new_net(net)
        elif net in new.driver and new.is_buffer(new.driver[net][0]):
            nets[net] = resolve(new.instances[new.driver[net][0]][1]["A"])
        elif net in new.driver:
            name, pin = new.driver[net]
            master, pins = new.instances[name]
            nets[net] = new_net(net)
            connections = []
            for p, n in sorted(pins.items()):
                connections.append((p, nets[net] if new.is_output(name, p) else resolve(n)))
            gates[arguments.prefix + name.strip("_")] = (master, connections)
        else:
            raise SystemExit(f"net {net} has no driver in the new netlist")
        return nets[net]

    for name in added:
        master, pins = new.instances[name]
        for p, n in pins.items():
            if new.is_output(name, p):
                nets[n] = new_net(n)
    registers = {}
    for name in added:
        master, pins = new.instances[name]
        registers[name] = (master, [(p, nets[n] if new.is_output(name, p) else resolve(n, p in ("CLK", "RESET_B")))
                                    for p, n in sorted(pins.items())])
    reconnect = []
    resubstituted = []
    for name, pin in changed:
        value = resubstitute(layout, new, by_value, name, pin, arguments) if arguments.resubstitute else None
        if value is None:
            value = resolve(new.instances[name][1][pin])
        else:
            gate, master, connections = value
            gates[gate] = (master, connections)
            value = connections[-1][1]
            resubstituted.append(gate)
        reconnect.append((name, pin, value))

    # ------------------------------------------------------------------------
    # Tcl lists for the layout, and the report
    # ------------------------------------------------------------------------
    def reference(value):
        if value[0] == "old":
            return "{old {" + " ".join("{" + net + "}" for net in value[1]) + "}}"
        return "{" + value[0] + " {" + value[1] + "}}"

    def connection_list(connections):
        return " ".join(f"{{{p} {reference(v)}}}" for p, v in connections)

    with open(arguments.out, "w") as out:
        out.write(f"# Generated by scripts/eco_patch.py from {arguments.layout} and {arguments.new}\n")
        out.write("set eco_gates {\n")
        for name, (master, connections) in sorted(gates.items()):
            out.write(f"    {{{{{name}}} {master} {{{connection_list(connections)}}}}}\n")
        out.write("}\nset eco_registers {\n")
        for name, (master, connections) in sorted(registers.items()):
            out.write(f"    {{{{{name}}} {master} {{{connection_list(connections)}}}}}\n")
        out.write("}\nset eco_reconnect {\n")
        for name, pin, value in reconnect:
            out.write(f"    {{{{{name}}} {pin} {reference(value)}}}\n")
        out.write("}\n")

    with open(arguments.report, "w") as report:
        report.write(f"layout netlist     {arguments.layout}\n")
        report.write(f"new netlist        {arguments.new}\n")
        report.write(f"simulation words   {WIDTH} bits a net\n")
        report.write(f"registers changed  {len(set(n for n, p in changed))} ({len(changed)} pins)\n")
        for name, pin, value in reconnect:
            report.write(f"  changed {name}/{pin} <- {value[0]} {value[1] if value[0] != 'old' else value[1][0]}\n")
        report.write(f"registers added    {len(added)}\n")
        for name in added:
            report.write(f"  added {name} {registers[name][0]}\n")
        report.write(f"registers removed  {len(removed)}\n")
        for name in removed:
            report.write(f"  removed {name}\n")
        report.write(f"gates of the patch {len(gates)}\n")
        for name, (master, connections) in sorted(gates.items()):
            inputs = ", ".join(f"{p}={v[1] if v[0] != 'old' else v[1][0]}" for p, v in connections)
            report.write(f"  {name} {master} {inputs}\n")
    print(open(arguments.report).read())
    if removed:
        raise SystemExit("registers removed: the patch handles added and changed registers only")


if __name__ == "__main__":
    main()
