# ============================================================================
# mutant_seeds.py : the survivors of a sign-off mutant check under other seeds
# ============================================================================
"""Run the surviving mutants of a sign-off mutant check once more with the
locked testbench's own seed option, over every test and each seed given.

The testbench that the mutant check compiled (bench0/obj/bench in its
folder) holds every mutant, and +signoff_mutant=N turns one on. Each run
takes the options of the check's own runs (mutants/runs/N.log.cmd) with
+seed=S added. The mutant-free design runs first with each test and seed,
and must pass; a mutant the check caught must fail again with the run that
caught it, which shows that the runs here can see a mutant at all.

Usage: mutant_seeds.py MUTANTS_FOLDER OUT_FOLDER --tests T1,T2 --seeds 2,3
       [--jobs N]

Writes OUT_FOLDER/summary.txt and exits 1 when a mutant-free run fails, the
control is not caught, or a run can't be read.
"""

import argparse
import concurrent.futures
import csv
import os
import re
import shlex
import subprocess
import sys


def run_bench(mutants, out, test, seed, mutant):
    """One run; returns 'pass', 'fail' or 'no result'."""
    command_file = None
    runs = os.path.join(mutants, "runs")
    for name in sorted(os.listdir(runs)):
        if name.endswith(".log.cmd"):
            command_file = os.path.join(runs, name)
            break
    if command_file is None:
        raise SystemExit(f"ERROR no run command in {runs}")
    with open(command_file) as handle:
        words = shlex.split(handle.read().strip())
    # cd ROOT && prlimit ... SCRIPT +options: keep the folder and the binary
    root = words[1]
    bench = os.path.join(mutants, "bench0", "obj", "bench")
    if not os.path.exists(bench):
        raise SystemExit(f"ERROR no compiled testbench {bench}")
    options = [word for word in words if word.startswith("+verilator+")]
    period = [word for word in words if word.startswith("+period_ns=")]
    arguments = [bench] + options + [f"+test={test}", f"+seed={seed}"] + period
    if mutant is not None:
        arguments.append(f"+signoff_mutant={mutant}")
    log = os.path.join(out, f"m{mutant if mutant is not None else 'none'}_{test}_s{seed}.log")
    with open(log, "w") as handle:
        try:
            subprocess.run(arguments, cwd=root, stdout=handle, stderr=subprocess.STDOUT, timeout=900)
        except subprocess.TimeoutExpired:
            return "no result", log
    with open(log) as handle:
        text = handle.read()
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if "BENCH FAIL" in text or re.search(r"^(ERROR|%Error)", text, re.M):
        return "fail", log
    if lines and lines[-1].strip() == "BENCH PASS":
        return "pass", log
    return "no result", log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutants")
    parser.add_argument("out")
    parser.add_argument("--tests", required=True)
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    tests = args.tests.split(",")
    seeds = [int(seed) for seed in args.seeds.split(",")]

    with open(os.path.join(args.mutants, "mutants.csv")) as handle:
        rows = list(csv.DictReader(handle))
    survivors = [row for row in rows if row["verdict"] == "survived" and row["draw"] == "all"]
    caught = [row for row in rows if row["verdict"] == "caught" and row["run"]]
    if not caught:
        raise SystemExit("ERROR no caught mutant to serve as the control")
    control = caught[0]

    jobs = [(test, seed, None) for test in tests for seed in seeds]
    jobs += [(test, seed, int(row["number"])) for row in survivors for test in tests for seed in seeds]
    control_test = control["run"].split(",")[0].removeprefix("test=")
    jobs.append((control_test, 1, int(control["number"])))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_bench, args.mutants, args.out, *job): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    status = 0
    lines = [f"mutants of {args.mutants}, tests {','.join(tests)}, seeds {','.join(map(str, seeds))}", ""]
    for test in tests:
        for seed in seeds:
            verdict, log = results[(test, seed, None)]
            lines.append(f"no mutant   test={test} seed={seed}: {verdict}")
            if verdict != "pass":
                status = 1
    verdict, log = results[(control_test, 1, int(control["number"]))]
    lines.append(f"control     mutant {control['number']} test={control_test} seed=1: "
                 f"{'caught' if verdict == 'fail' else verdict}")
    if verdict != "fail":
        status = 1
    lines.append("")
    for row in survivors:
        number = int(row["number"])
        caught_by = []
        for test in tests:
            for seed in seeds:
                verdict, log = results[(test, seed, number)]
                if verdict == "fail":
                    caught_by.append(f"test={test},seed={seed}")
                elif verdict != "pass":
                    caught_by.append(f"test={test},seed={seed} ({verdict})")
                    status = 1
        change = re.sub(r"\S*/rtl/", "rtl/", row["change"])
        lines.append(f"mutant {number:4d} {'caught by ' + ' '.join(caught_by) if caught_by else 'survived every run'}")
        lines.append(f"            {change}")
    lines.append("")
    lines.append(f"MUTANT SEEDS {'DONE' if status == 0 else 'FAIL'}: {len(survivors)} survivors, "
                 f"{sum(1 for row in survivors if any(results[(t, s, int(row['number']))][0] == 'fail' for t in tests for s in seeds))} caught here")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(status)


main()
