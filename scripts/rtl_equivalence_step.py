# ============================================================================
# rtl_equivalence_step.py : induction step of a miter with conditions
# ============================================================================
"""The induction step of a miter written by rtl_equivalence.py --induction.

Run inside Yosys:  yosys -q -l LOG -y scripts/rtl_equivalence_step.py -- MITER

From any state in which the assertions hold (equal pairs, through the
revision's substituted readers, and the reference's invariants), and for
any inputs within the assumptions, every output assertion holds in that
cycle and every register assertion and invariant in the next. Each
assertion is proved on its own, under all the hypotheses. The register
assertions and invariants are required of the first cycle, and the
revision's readers see the reference's registers there (substitution). The first
cycle's reset is not assumed. The substitution selects are set to each
combination of their conditions' values in turn, each also required of the
condition itself, so that the two sides share the logic behind a select
that is constant; the combinations cover every state, and run side by side
(STEP_JOBS, default 4). A failed assertion ends its combination with an
error, and the run fails.
"""

import itertools
import sys

from pyosys import libyosys as ys


def ident(name):
    return ys.IdString(name)


def prepare(path):
    """The miter with the first cycle's reset left out, each assertion
    enabled in its cycle, and the hypotheses named."""
    design = ys.Design()
    ys.run_pass(f"read_rtlil {path}; hierarchy -top miter", design)
    miter = design.module(ident("\\miter"))

    for cell in list(miter.cells_.values()):
        if cell.type.str() == "$assume" and cell.name.str().startswith("$reset_first$"):
            miter.remove(cell)

    # outputs are judged in the first cycle, registers and invariants in the
    # second, and registers and invariants are required of the first
    first = miter.Initstate(ident("$step_first"))
    later = miter.Not(ident("$step_later"), first)
    hypotheses = []
    counts = {"output": 0, "register": 0, "invariant": 0}
    for cell in list(miter.cells_.values()):
        if cell.type.str() != "$assert":
            continue
        kind = cell.name.str().split("$")[1]
        if kind not in counts:
            print(f"ERROR assertion {cell.name.str()} is of no known kind")
            sys.exit(1)
        counts[kind] += 1
        cell.setPort(ident("\\EN"), first if kind == "output" else later)
        if kind in ("register", "invariant"):
            wire = miter.addWire(ident(f"\\hypothesis${kind}${counts[kind]}"), 1)
            miter.connect(ys.SigSpec(wire), cell.getPort(ident("\\A")))
            hypotheses.append(wire.name.str()[1:])

    # the condition wires and the selects that read them
    conditions = {}
    for wire in miter.wires_.values():
        if wire.name.str().startswith("\\condition$"):
            conditions[wire.name.str()] = wire
    aliases = {}
    for left, right in miter.connections():
        for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
            if a.wire is not None and a.wire.name.str() in conditions and b.wire is not None:
                aliases[(b.wire.name.str(), b.offset)] = a.wire.name.str()
    selects = {}
    for cell in miter.cells_.values():
        if not cell.name.str().startswith("$substitute$"):
            continue
        bit = cell.getPort(ident("\\S")).to_sigbit_vector()[0]
        name = None
        if bit.wire is not None:
            name = bit.wire.name.str() if bit.wire.name.str() in conditions else \
                aliases.get((bit.wire.name.str(), bit.offset))
        if name is None:
            print(f"ERROR select of {cell.name.str()} is no condition wire")
            sys.exit(1)
        selects.setdefault(name, []).append(cell.name.str())
    labels = {name: wire.get_string_attribute(ident("\\condition")) for name, wire in conditions.items()}
    return design, miter, counts, hypotheses, selects, labels


def merged_pairs(miter, selects, registers):
    """Registers compared under a condition whose two sides the merging made
    one, which would assume them equal where the condition is false. (Logic
    that merges computes one function of the same inputs, which is sound.)"""
    parent = {}

    def find(key):
        while parent.get(key, key) != key:
            key = parent[key]
        return key

    for left, right in miter.connections():
        for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
            keys = [(bit.wire.name.str(), bit.offset) if bit.wire is not None else ("", str(bit.data))
                    for bit in (a, b)]
            x, y = find(keys[0]), find(keys[1])
            if x != y:
                parent[x] = y
    merged = []
    for cells in selects.values():
        for cell_name in cells:
            point = cell_name.split("$", 2)[2]
            if point not in registers:
                continue
            for gold, gate in ((f"\\gold.{point}", f"\\gate.{point}"), (f"\\gold_{point}", f"\\gate_{point}")):
                wire = miter.wire(ident(gold))
                other = miter.wire(ident(gate))
                if wire is None or other is None:
                    continue
                if any(find((gold, offset)) == find((gate, offset)) for offset in range(wire.width)):
                    merged.append(point)
    return merged


def prove_combination(path, number):
    """One combination of the condition values, each assertion alone."""
    design, miter, counts, hypotheses, selects, labels = prepare(path)
    registers = {cell.name.str().split("$", 2)[2] for cell in miter.cells_.values()
                 if cell.type.str() == "$assert" and cell.name.str().startswith("$register$")}
    names = sorted(selects)
    values = list(itertools.product((0, 1), repeat=len(names)))[number]
    for name, value in zip(names, values):
        for cell_name in selects[name]:
            cell = miter.cell(ident(cell_name))
            cell.setPort(ident("\\S"), ys.SigSpec(ys.State.S1 if value else ys.State.S0, 1))
    before = sum(counts.values())
    # the constant selects let both sides' logic behind them merge
    ys.run_pass("opt_expr miter; opt_merge miter; opt_clean miter; opt_expr miter; opt_merge miter; "
                "opt_clean miter; async2sync miter", design)
    merged = merged_pairs(miter, selects, registers)
    if merged:
        print(f"ERROR merging joined the two sides of points compared under a condition: {', '.join(merged)}")
        sys.exit(1)
    fixed = " ".join(f"-set-at 1 {name} 1" for name in hypotheses)
    chosen = " ".join(f"-set-at 1 {name[1:]} {value}" for name, value in zip(names, values))
    label = ", ".join(f"{labels[name]}={value}" for name, value in zip(names, values)) or "none"
    asserts = sorted((cell for cell in miter.cells_.values() if cell.type.str() == "$assert"),
                     key=lambda cell: cell.name.str())
    enables = {cell.name.str(): cell.getPort(ident("\\EN")) for cell in asserts}
    off = ys.SigSpec(ys.State.S0, 1)
    for target in asserts:
        for cell in asserts:
            cell.setPort(ident("\\EN"), enables[cell.name.str()] if cell is target else off)
        # a failed proof ends the run here with an error
        ys.run_pass(f"sat -seq 2 -prove-asserts -set-assumes {fixed} {chosen} -verify miter", design)
    print(f"STEP {number + 1} of {2 ** len(names)} ({label}): {len(asserts)} assertions each proved, "
          f"{before - len(asserts)} of {before} made constant true by the merging: PASS", flush=True)


def main():
    """MITER alone runs every combination, each in a Yosys of its own, JOBS
    at a time; MITER NUMBER runs one."""
    import concurrent.futures
    import os
    import subprocess
    args = sys.argv[1:]
    if len(args) == 2:
        prove_combination(args[0], int(args[1]))
        return
    if len(args) != 1:
        print("ERROR usage: yosys -y rtl_equivalence_step.py -- MITER [NUMBER]")
        sys.exit(1)
    _, _, counts, _, selects, _ = prepare(args[0])
    total = 2 ** len(selects)
    print(f"STEP assertions: {counts['output']} output, {counts['register']} register, "
          f"{counts['invariant']} invariant; conditions {len(selects)}, combinations {total}", flush=True)
    folder = os.path.dirname(os.path.abspath(args[0]))

    def one(number):
        log = os.path.join(folder, f"step{number + 1}.log")
        result = subprocess.run(["yosys", "-q", "-l", log, "-y", os.path.abspath(__file__), "--", args[0],
                                 str(number)], capture_output=True, text=True)
        return number, result.returncode, result.stdout

    failed = 0
    jobs = int(os.environ.get("STEP_JOBS", "4"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for number, code, output in pool.map(one, range(total)):
            lines = [line for line in output.splitlines() if line.startswith(("STEP", "ERROR"))]
            print("\n".join(lines) if lines else f"STEP {number + 1} of {total}: no result", flush=True)
            if code != 0 or not any(line.startswith(f"STEP {number + 1} ") and line.endswith("PASS")
                                    for line in lines):
                failed += 1
                print(f"STEP {number + 1} of {total}: FAIL (exit {code}, log step{number + 1}.log)", flush=True)
    if failed:
        print(f"ERROR induction step: {failed} of {total} combinations failed")
        sys.exit(1)
    print("STEP PASS", flush=True)


main()
