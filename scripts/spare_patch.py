# ============================================================================
# spare_patch.py : ECO patch mapped onto the spare groups' cells
# ============================================================================
"""Take the patch that eco_patch.py found (gates of the new netlist, new
registers and the register pins that change) and map its logic onto the
cell kinds that a spare group holds. The logic is written as a module whose
inputs are the layout's nets and the new registers' outputs, and whose
outputs are the changed register pins and the new registers' inputs, and
synthesis maps it with a Liberty that holds only the spare kinds. The result
lists each mapped cell with its kind, for the layout step to give a spare.
"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import group_body, read_liberty  # noqa: E402


# ----------------------------------------------------------------------------
# Tcl lists of the patch
# ----------------------------------------------------------------------------
def tcl_list(text):
    items = []
    position = 0
    while position < len(text):
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        if text[position] == "{":
            depth = 1
            start = position + 1
            position += 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
            items.append(text[start:position - 1])
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            items.append(text[start:position])
    return items


def read_patch(path):
    text = open(path).read()
    lists = {}
    for name in ("eco_gates", "eco_registers", "eco_reconnect"):
        match = re.search(r"^set " + name + r" \{\n(.*?)^\}", text, re.M | re.S)
        lists[name] = [tcl_list(line)[0] if len(tcl_list(line)) == 1 else line
                       for line in match.group(1).splitlines() if line.strip()]
    return lists


def reference(item):
    kind, value = tcl_list(item)
    if kind == "old":
        return ("old", tuple(tcl_list(value)))
    return (kind, value)


# ----------------------------------------------------------------------------
# Liberty: functions of the patch's gates, and the spare kinds alone
# ----------------------------------------------------------------------------
def liberty_functions(path):
    text = open(path).read()
    functions = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = group_body(text, match.end())
        outputs = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = group_body(body, pin.end())
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
            if re.search(r"direction\s*:\s*\"?output", pin_body) and function:
                outputs[pin.group(1)] = function.group(1)
        functions[match.group(1)] = outputs
    return functions


def spare_liberty(path, masters, out, weights):
    text = open(path).read()
    first = re.search(r"\bcell\s*\(", text).start()
    parts = [text[:first]]
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        if match.group(1) in masters:
            body = group_body(text, match.end())
            weight = weights.get(match.group(1), 1.0)
            body = re.sub(r"(\barea\s*:\s*)([0-9.]+)", lambda m: f"{m.group(1)}{float(m.group(2)) * weight:.4f}", body, 1)
            parts.append(text[match.start():match.end()] + body + "\n")
        if match.group(1) == "sg13g2_mux2_1":
            cell_text = text[match.start():match.end()] + group_body(text, match.end())
            for name, (removed, function, sense) in MUX_GATES.items():
                body = mux_gate(cell_text, name, removed, function, sense)
                weight = weights.get(name, 1.0)
                body = re.sub(r"(\barea\s*:\s*)([0-9.]+)", lambda m: f"{m.group(1)}{float(m.group(2)) * weight:.4f}",
                              body, 1)
                parts.append(body + "\n")
    parts.append("}\n")
    open(out, "w").write("".join(parts))


# Two-input gates that a spare multiplexer makes with one data input left on
# its tie net or joined to the select: an AND, an AND with the select
# inverted, and an OR. They are written into the mapping's Liberty as cells
# of their own, from the multiplexer's tables.
MUX_GATES = {
    "spare_and2": ("A0", "(S*A1)", "positive_unate"),
    "spare_andn2": ("A1", "(!S*A0)", "negative_unate"),
    "spare_or2": ("A1", "(S+A0)", "positive_unate"),
}


def drop_groups(text, keyword, keep):
    """Text without the groups KEYWORD () { } for which keep(body) is false."""
    out = []
    position = 0
    for match in re.finditer(r"\b" + keyword + r"\s*\([^)]*\)\s*\{", text):
        if match.start() < position:
            continue
        body = group_body(text, match.end())
        end = match.end() + len(body)
        out.append(text[position:match.start()])
        if keep(text[match.start():end]):
            out.append(text[match.start():end])
        position = end
    out.append(text[position:])
    return "".join(out)


def mux_gate(cell_text, name, removed, function, sense):
    text = re.sub(r"cell\s*\(\s*\"?sg13g2_mux2_1\"?\s*\)", f"cell ({name})", cell_text, 1)
    text = drop_groups(text, "leakage_power", lambda body: False)
    text = drop_groups(text, "pin", lambda body: not re.match(r"pin\s*\(\s*\"?" + removed + r"\"?\s*\)", body))
    related = r"related_pin\s*:\s*\"" + removed + r"\""
    text = drop_groups(text, "timing", lambda body: not re.search(related, body))
    text = drop_groups(text, "internal_power", lambda body: not re.search(related, body))
    seen = []

    def first_select(body):
        if re.search(r"related_pin\s*:\s*\"S\"", body):
            seen.append(body)
            return len(seen) == 1
        return True
    text = drop_groups(text, "timing", first_select)
    text = re.sub(r"^\s*(when|sdf_cond)\s*:.*\n", "", text, flags=re.M)
    text = re.sub(r"(related_pin\s*:\s*\"S\";\s*\n\s*timing_sense\s*:\s*)\w+", r"\g<1>" + sense, text)
    text = re.sub(r"function\s*:\s*\"[^\"]*\"", f'function : "{function}"', text, 1)
    return text


# The spare kinds that can stand in for each mapped cell, with the spare's
# pins: an input of the mapped cell by name, "tie" for a pin left on its tie
# net, and the output pin
ALTERNATIVES = {
    "sg13g2_nand2_1": ("Y", [("nand", "sg13g2_nand2_1", {"A": "A", "B": "B"}),
                             ("aoi", "sg13g2_a21oi_1", {"A1": "A", "A2": "B", "B1": "tie"}),
                             ("oai", "sg13g2_o21ai_1", {"A1": "A", "A2": "tie", "B1": "B"})]),
    "sg13g2_nor2_1": ("Y", [("nor", "sg13g2_nor2_1", {"A": "A", "B": "B"}),
                            ("aoi", "sg13g2_a21oi_1", {"A1": "A", "A2": "A", "B1": "B"})]),
    "sg13g2_inv_2": ("Y", [("inv", "sg13g2_inv_2", {"A": "A"}),
                           ("nand", "sg13g2_nand2_1", {"A": "A", "B": "A"}),
                           ("nor", "sg13g2_nor2_1", {"A": "A", "B": "A"}),
                           ("oai", "sg13g2_o21ai_1", {"A1": "A", "A2": "A", "B1": "A"}),
                           ("aoi", "sg13g2_a21oi_1", {"A1": "tie", "A2": "tie", "B1": "A"})]),
    "sg13g2_a21oi_1": ("Y", [("aoi", "sg13g2_a21oi_1", {"A1": "A1", "A2": "A2", "B1": "B1"})]),
    "sg13g2_o21ai_1": ("Y", [("oai", "sg13g2_o21ai_1", {"A1": "A1", "A2": "A2", "B1": "B1"})]),
    "sg13g2_mux2_1": ("X", [("mux", "sg13g2_mux2_1", {"A0": "A0", "A1": "A1", "S": "S"})]),
    "spare_and2": ("X", [("mux", "sg13g2_mux2_1", {"A0": "tie", "A1": "A1", "S": "S"})]),
    "spare_andn2": ("X", [("mux", "sg13g2_mux2_1", {"A0": "A0", "A1": "tie", "S": "S"})]),
    "spare_or2": ("X", [("mux", "sg13g2_mux2_1", {"A0": "A0", "A1": "S", "S": "S"})]),
    "sg13g2_buf_4": ("X", [("buf", "sg13g2_buf_4", {"A": "A"})]),
}


def verilog_expression(function, pins):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: pins[m.group(1)], expression)


def keep_gates(patch, cells, flop_master, arguments):
    """The patch's gates as they are, in the list format of the mapped cells."""
    lines = [f"# Generated by scripts/spare_patch.py from {arguments.patch}, gates kept", "set spare_cells {"]
    for item in patch["eco_gates"]:
        name, master, connections = tcl_list(item)
        inputs = []
        output = None
        for connection in tcl_list(connections):
            pin, ref = tcl_list(connection)
            if pin.split("[")[0] in cells[master]["outputs"]:
                output = (pin, ref)
            else:
                inputs.append("{" + connection + "}")
        lines.append(f"    {{{output[0]} {{{output[1]}}} {{{{new {master} {{{' '.join(inputs)}}}}}}}}}")
    lines.append("}")
    lines.append("set spare_targets {")
    for item in patch["eco_reconnect"]:
        lines.append(f"    {{{item}}}")
    registers = []
    for item in patch["eco_registers"]:
        name, master, connections = tcl_list(item)
        kept = []
        for connection in tcl_list(connections):
            pin, ref = tcl_list(connection)
            if pin in ("CLK", "RESET_B") or pin.split("[")[0] in cells[master]["outputs"]:
                kept.append("{" + connection + "}")
            else:
                lines.append(f"    {{{{{name}}} {pin} {{{ref}}}}}")
        registers.append(f"    {{{{{name}}} {flop_master} {{{' '.join(kept)}}}}}")
    lines.append("}")
    lines.append("set spare_registers {")
    lines.extend(registers)
    lines.append("}")
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    with open(arguments.report, "w") as report:
        report.write(f"patch              {arguments.patch}\n")
        report.write(f"cells              {len(patch['eco_gates'])} logic, {len(registers)} flops, the patch's own\n")
    print(open(arguments.report).read())


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch of eco_patch.py")
    parser.add_argument("--lib", required=True, help="cell Liberty")
    parser.add_argument("--spares", required=True, help="settings that list the spare kinds")
    parser.add_argument("--map-area", required=True,
                        help="synthesis command that maps for area, with {lib}, {out} and {source}")
    parser.add_argument("--map-timed", required=True,
                        help="synthesis command that maps to constraints, with {sdc} as well")
    parser.add_argument("--rounds", type=int, default=12)
    parser.add_argument("--period", type=float, default=0.0,
                        help="input to output delay that the mapping aims at, in ns; 0 maps for area")
    parser.add_argument("--keep-gates", action="store_true",
                        help="list the patch's own gates, for new cells placed in free sites")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    settings = open(arguments.spares).read()
    body = re.search(r"set spare_masters \{(.*?)\}", settings, re.S).group(1).split()
    kinds = dict(zip(body[1::2], body[0::2]))
    logic_masters = {master for master, kind in kinds.items() if kind != "flop"}
    flop_master = next(master for master, kind in kinds.items() if kind == "flop")

    patch = read_patch(arguments.patch)
    functions = liberty_functions(arguments.lib)
    cells = {}
    read_liberty(arguments.lib, cells)
    if arguments.keep_gates:
        keep_gates(patch, cells, flop_master, arguments)
        return

    # ports of the logic: layout nets and new register outputs in, changed
    # pins and new register inputs out
    inputs = {}
    outputs = []
    wires = set()
    assigns = []

    def signal(ref):
        kind, value = ref
        if kind == "tie":
            return "1'b" + value
        if kind == "new":
            wires.add(value)
            return value
        if value not in inputs:
            inputs[value] = f"layout_{len(inputs)}"
        return inputs[value]

    registers = []
    new_register_outputs = set()
    for item in patch["eco_registers"]:
        name, master, connections = tcl_list(item)
        pins = {pin: reference(ref) for pin, ref in map(tcl_list, tcl_list(connections))}
        registers.append((name, master, pins))
        for pin, ref in pins.items():
            if pin.split("[")[0] in cells[master]["outputs"]:
                new_register_outputs.add(ref[1])

    for item in patch["eco_gates"]:
        name, master, connections = tcl_list(item)
        pins = {pin: reference(ref) for pin, ref in map(tcl_list, tcl_list(connections))}
        inputs_of = {pin: signal(ref) for pin, ref in pins.items() if pin not in functions[master]}
        for pin, function in functions[master].items():
            assigns.append((signal(pins[pin]), verilog_expression(function, inputs_of)))

    targets = []
    for item in patch["eco_reconnect"]:
        name, pin, ref = tcl_list(item)
        targets.append((name, pin, reference(ref)))
    for name, master, pins in registers:
        for pin, ref in pins.items():
            if pin not in ("CLK", "RESET_B") and pin.split("[")[0] not in cells[master]["outputs"]:
                targets.append((name, pin, ref))

    port_of_target = {}
    for index, (name, pin, ref) in enumerate(targets):
        port = f"target_{index}"
        port_of_target[(name, pin)] = port
        outputs.append(port)
        assigns.append((port, signal(ref)))

    register_ports = {net: net for net in new_register_outputs}
    module = ["module patch ("]
    ports = [f"    input  {port}" for port in inputs.values()]
    ports += [f"    input  {net}" for net in sorted(register_ports)]
    ports += [f"    output {port}" for port in outputs]
    module.append(",\n".join(ports))
    module.append(");")
    for net in sorted(wires - set(register_ports)):
        module.append(f"    wire {net};")
    for left, right in assigns:
        module.append(f"    assign {left} = {right};")
    module.append("endmodule")
    source = os.path.join(arguments.work, "patch.v")
    open(source, "w").write("\n".join(module) + "\n")

    # Mapping onto the spare kinds. A group holds one cell of each kind, and
    # NAND, NOR and inverter also fit the AOI and OAI cells, so the patch
    # needs at least as many groups as its multiplexer cells, its AOI and its
    # OAI cells, and a sixth of its cells. Each round weighs the family that
    # binds up, and the round that needs fewest groups, then fewest cells,
    # is kept.
    weights = {master: 1.0 for master in list(logic_masters) + list(MUX_GATES)}
    families = {"mux": ["sg13g2_mux2_1", *MUX_GATES], "aoi": ["sg13g2_a21oi_1"], "oai": ["sg13g2_o21ai_1"]}
    timing = ""
    if arguments.period > 0:
        constraints = os.path.join(arguments.work, "patch.sdc")
        open(constraints, "w").write(f"create_clock -name patch -period {arguments.period}\n"
                                     "set_input_delay 0 -clock patch [all_inputs]\n"
                                     "set_output_delay 0 -clock patch [all_outputs]\n")
        timing = constraints
    best = None
    log = []
    for round_number in range(arguments.rounds):
        library = os.path.join(arguments.work, f"spare_kinds_{round_number}.lib")
        spare_liberty(arguments.lib, logic_masters, library, weights)
        mapped = os.path.join(arguments.work, f"patch_mapped_{round_number}.v")
        template = arguments.map_timed if timing else arguments.map_area
        command = template.format(lib=library, out=mapped, source=source, sdc=timing).split()
        result = subprocess.run(command, capture_output=True, text=True)
        log.append(" ".join(command) + "\n" + result.stdout + result.stderr)
        if result.returncode != 0:
            open(os.path.join(arguments.work, "synthesis.log"), "w").write("\n".join(log))
            raise SystemExit(f"synthesis of the patch failed, see {arguments.work}/synthesis.log")
        used = {}
        for master in re.findall(r"^\s*((?:sg13g2|spare)_\w+)\s", open(mapped).read(), re.M):
            used[master] = used.get(master, 0) + 1
        demand = {family: sum(used.get(m, 0) for m in members) for family, members in families.items()}
        total = sum(used.values())
        demand["any"] = -(-total // 6)
        score = (max(demand.values()), total)
        log.append(f"round {round_number}: {score[0]} groups, {score[1]} cells, " +
                   ", ".join(f"{m} {n}" for m, n in sorted(used.items())))
        if best is None or score < best[0]:
            best = (score, mapped)
        binding = max(demand, key=demand.get)
        for master in families.get(binding, list(used)):
            weights[master] = weights.get(master, 1.0) * 1.5
    open(os.path.join(arguments.work, "synthesis.log"), "w").write("\n".join(log) + "\n")
    mapped = best[1]

    # mapped cells and their nets
    text = open(mapped).read()
    body = text[text.index(");") + 2:]
    mapped_cells = []
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in instance.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in ALTERNATIVES:
            raise SystemExit(f"mapped cell {name.strip()} is a {master}, which no spare group holds")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
        mapped_cells.append((name.strip().lstrip("\\"), master, pins))
    direct = dict((left.strip(), right.strip())
                  for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", body, re.M))

    port_ref = {port: ("old", value) for value, port in inputs.items()}
    port_ref.update({net: ("new", net) for net in register_ports})

    def net_ref(net):
        net = net.strip().lstrip("\\")
        if net in port_ref:
            return port_ref[net]
        if re.fullmatch(r"1'b[01]", net):
            return ("tie", net[-1])
        if net in direct:
            return net_ref(direct[net])
        return ("new", "eco2_" + re.sub(r"\W+", "_", net).strip("_"))

    def tcl_reference(ref):
        if ref[0] == "old":
            return "{old {" + " ".join("{" + net + "}" for net in ref[1]) + "}}"
        return "{" + ref[0] + " {" + ref[1] + "}}"

    output_port = {port: None for port in outputs}
    lines = [f"# Generated by scripts/spare_patch.py from {arguments.patch}", "set spare_cells {"]
    count = {}
    for name, master, pins in mapped_cells:
        output, choices = ALTERNATIVES[master]
        kind = choices[0][0]
        count[kind] = count.get(kind, 0) + 1
        net = pins[output].strip()
        out_ref = ("new", "eco2_" + net) if net in output_port else net_ref(net)
        if net in output_port:
            output_port[net] = out_ref
        inputs_of = {pin: net_ref(net) for pin, net in pins.items() if pin != output}
        alternatives = []
        for spare_kind, spare_master, pin_map in choices:
            connections = []
            for spare_pin, source in sorted(pin_map.items()):
                ref = ("tie", "0") if source == "tie" else inputs_of[source]
                connections.append(f"{{{spare_pin} {tcl_reference(ref)}}}")
            alternatives.append(f"{{{spare_kind} {spare_master} {{{' '.join(connections)}}}}}")
        lines.append(f"    {{{output} {tcl_reference(out_ref)} {{{' '.join(alternatives)}}}}}")
    lines.append("}")

    # a target that the mapping drives straight from an input needs no cell
    lines.append("set spare_targets {")
    for (name, pin), port in port_of_target.items():
        ref = output_port[port] or net_ref(direct.get(port, port))
        lines.append(f"    {{{{{name}}} {pin} {tcl_reference(ref)}}}")
    lines.append("}")
    lines.append("set spare_registers {")
    for name, master, pins in registers:
        connections = [f"{{{pin} {tcl_reference(ref)}}}" for pin, ref in sorted(pins.items())
                       if pin in ("CLK", "RESET_B") or pin.split("[")[0] in cells[master]["outputs"]]
        lines.append(f"    {{{{{name}}} {flop_master} {{{' '.join(connections)}}}}}")
    lines.append("}")
    open(arguments.out, "w").write("\n".join(lines) + "\n")

    with open(arguments.report, "w") as report:
        report.write(f"patch              {arguments.patch}\n")
        report.write(f"logic inputs       {len(inputs)} layout nets, {len(register_ports)} new register outputs\n")
        report.write(f"logic outputs      {len(outputs)} register pins\n")
        report.write(f"cells              {len(mapped_cells)} logic, {len(registers)} flops\n")
        for kind in sorted(set(kinds.values())):
            used = count.get(kind, 0) if kind != "flop" else len(registers)
            report.write(f"kind {kind:<13} {used}\n")
    print(open(arguments.report).read())


if __name__ == "__main__":
    main()
