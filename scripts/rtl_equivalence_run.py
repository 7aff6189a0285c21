#!/usr/bin/env python3
# ============================================================================
# rtl_equivalence_run.py : every RTL equivalence job and the summary
# ============================================================================
"""Run the jobs of scripts/rtl_equivalence.jobs, each first with registers
paired by name and scan_en held at 0, then, if that passes, with scan_en
free. A unit that still has unproven points is checked once more from reset
as a miter without pairing, or, where its job names conditions (--qualify,
--assume-zero, --invariant), by induction over every output and register
pair asserted equal, each named point only while its condition holds: a
base case from reset and the step of rtl_equivalence_step.py. A time-out or a tool
that ends without an answer fails its job."""

import argparse
import concurrent.futures
import json
import os
import signal
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
PROOF = os.path.join(SCRIPTS, "rtl_equivalence.py")
STEP = os.path.join(SCRIPTS, "rtl_equivalence_step.py")
INDUCTION_ONLY = ("--qualify", "--assume-zero", "--invariant")
RESETS = ["rst_n=0", "cfg_rst_n=0", "core_rst_n=0", "lane_rst_n=0",
          "lane_rst_n0=0", "lane_rst_n1=0", "lane_rst_n2=0", "lane_rst_n3=0"]


def read_jobs(path, only):
    """Jobs, and each level's links that are argued rather than proved
    ('@argued LEVEL TEXT', continued on indented lines)."""
    jobs = []
    argued = {}
    last = None
    with open(path) as handle:
        for line in handle:
            text = line.split("#")[0].rstrip()
            if not text.strip():
                continue
            if text.startswith("@argued"):
                _, level, words = text.split(None, 2)
                argued.setdefault(level, []).append(words)
                last = level
                continue
            if text[0].isspace() and last is not None:
                argued[last][-1] += " " + text.strip()
                continue
            last = None
            if text[0].isspace():
                jobs[-1]["options"] += text.split()
                continue
            name, top, *options = text.split()
            jobs.append({"name": name, "top": top, "options": options})
    if only:
        jobs = [job for job in jobs if job["name"] in only]
    return jobs, argued


def run(command, log, timeout, folder=None):
    """Exit code of a command, or None when it ran out of time. The command
    runs in a process group of its own, so that a time-out reaches all of it."""
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # the solver ends its own engines on a terminate signal
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=60)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            code = None
    return code, time.monotonic() - start


def load(folder):
    path = os.path.join(folder, "result.json")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return json.load(handle)


# ----------------------------------------------------------------------------
# One job
# ----------------------------------------------------------------------------
def proof(job, args, scan_en, folder, miter):
    os.makedirs(folder, exist_ok=True)
    if os.path.exists(os.path.join(folder, "result.json")):
        os.remove(os.path.join(folder, "result.json"))
    command = ["yosys", "-q", "-l", os.path.join(folder, "yosys.log"), "-y", PROOF, "--",
               "--gold", args.reference, "--gate", args.revision, "--top", job["top"],
               "--scan-en", scan_en, "--out", folder]
    for library in args.liberty:
        command += ["--liberty", library]
    if miter:
        if qualified(job):
            command += ["--induction", os.path.join(folder, "induction")]
        else:
            command += ["--miter", os.path.join(folder, "sequential", "miter.il")]
        for reset in RESETS:
            command += ["--reset", reset]
    options = list(job["options"])
    while "@map" in options and not args.map:
        index = options.index("@map")
        del options[index - 1:index + 1]
        if "--map-scope" in options:
            index = options.index("--map-scope")
            del options[index:index + 2]
    command += [args.map if option == "@map" else option for option in options]
    code, seconds = run(command, os.path.join(folder, "proof.out"), args.timeout)
    result = load(folder) if code is not None else None
    if result is None:
        with open(os.path.join(folder, "proof.out")) as handle:
            errors = [line.strip() for line in handle if line.startswith("ERROR")]
        reason = "time-out" if code is None else (errors[-1] if errors else f"no result, exit {code}")
        return {"status": "FAIL", "reason": reason, "seconds": seconds}
    result["seconds"] = seconds
    return result


def qualified(job):
    return any(option in INDUCTION_ONLY for option in job["options"])


def conditions(job):
    """The job's conditions as 'option value' lines, for the summary."""
    lines = []
    options = job["options"]
    for index, option in enumerate(options):
        if option in INDUCTION_ONLY + ("--free-when", "--unread", "--guarantee") and index + 1 < len(options):
            lines.append(f"{option.lstrip('-')} {options[index + 1]}")
    return lines


def run_job(job, args):
    folder = os.path.join(args.output, job["name"])
    record = {"job": job["name"], "top": job["top"], "steps": []}
    unit = "." in job["name"] and not job["name"].endswith(".units")

    # registers paired, scan_en held at 0
    held = proof(job, args, "0", os.path.join(folder, "held"), unit)
    record["steps"].append(("paired, scan_en 0", held.get("status"), held["seconds"]))
    final = held
    method = "paired"
    scan_en = "0"

    # the same with scan_en free, which a pass with it held must come first for
    if held.get("status") == "PASS":
        free = proof(job, args, "free", os.path.join(folder, "free"), False)
        record["steps"].append(("paired, scan_en free", free.get("status"), free["seconds"]))
        if free.get("status") == "PASS":
            final = free
            scan_en = "free"

    # induction with conditions, for a unit whose job names them: the base
    # case from reset, then the step from any state where the assertions hold
    induction = os.path.join(folder, "held", "induction")
    if held.get("status") != "PASS" and qualified(job) and unit and os.path.exists(
            os.path.join(induction, "base.sby")):
        code, seconds = run(["sby", "-f", "base.sby"], os.path.join(induction, "base.out"),
                            args.timeout, folder=induction)
        reason = "time-out" if code is None else ("" if code == 0 else f"base case failed or undecided, exit {code}")
        record["steps"].append(("base case from reset, scan_en 0", "PASS" if code == 0 else f"FAIL ({reason})",
                                seconds))
        if code == 0:
            code, seconds = run(["yosys", "-q", "-l", os.path.join(induction, "step.log"), "-y", STEP, "--",
                                 os.path.join(induction, "miter.il")], os.path.join(induction, "step.out"),
                                args.timeout)
            reason = "time-out" if code is None else ("" if code == 0 else f"induction step failed, exit {code}")
            record["steps"].append(("induction step, scan_en 0", "PASS" if code == 0 else f"FAIL ({reason})",
                                    seconds))
        if code == 0:
            method = "conditional"
            final = dict(held, unproven=[], status="PASS" if not held.get("problems") else "FAIL")
        else:
            record["reason"] = reason

    # from reset, no pairing, for a unit that still has unproven points
    sequential = os.path.join(folder, "held", "sequential")
    if held.get("status") != "PASS" and held.get("unproven") and unit and os.path.exists(
            os.path.join(sequential, "sequential.sby")):
        code, seconds = run(["sby", "-f", "sequential.sby"], os.path.join(sequential, "sby.out"),
                            args.timeout, folder=sequential)
        status = {0: "PASS", 2: "FAIL"}.get(code, "FAIL")
        reason = "time-out" if code is None else ("" if code in (0, 2) else f"no answer, exit {code}")
        record["steps"].append(("from reset, scan_en 0", status + (f" ({reason})" if reason else ""), seconds))
        if status == "PASS":
            method = "from reset"
            final = dict(held, unproven=[], status="PASS" if not held.get("problems") else "FAIL")
        else:
            record["reason"] = reason or "counterexample from reset"

    record["status"] = final.get("status", "FAIL")
    record["method"] = method
    record["scan_en"] = scan_en
    record["points"] = sum(part["points"] for part in final.get("units", {}).values())
    record["added"] = [f"port {name}" for name in held.get("added_ports", [])] + \
                      [f"register {name}" for name in held.get("added_registers", [])]
    record["removed"] = held.get("removed", [])
    record["unproven"] = final.get("unproven", [])
    record["problems"] = final.get("problems", [])
    record["units"] = final.get("units", {})
    record["reason"] = record.get("reason") or final.get("reason", "")
    record["seconds"] = sum(step[2] for step in record["steps"])
    record["conditions"] = conditions(job)
    record["guarantees"] = held.get("guarantees", [])
    record["unread"] = held.get("unread", [])
    return record


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
def level_status(level, records, argued):
    flat = records.get(level)
    units = records.get(f"{level}.units")
    parts = [record for name, record in records.items() if name.startswith(level + ".") and name != f"{level}.units"]
    if flat and flat["status"] == "PASS" and not flat.get("conditions"):
        return "PASS", "flat, registers paired"
    if units and units["status"] == "PASS" and parts and all(part["status"] == "PASS" for part in parts):
        how = "units and the logic between them"
        if any(record.get("conditions") for record in [units] + parts):
            how += ", with the conditions listed"
        if argued.get(level):
            return "OPEN", how + f"; {len(argued[level])} link(s) argued, not proved"
        return "PASS", how
    return "FAIL", ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="reference RTL folder")
    parser.add_argument("--revision", required=True, help="revision RTL folder")
    parser.add_argument("--output", required=True)
    parser.add_argument("--jobs-file", default=os.path.join(SCRIPTS, "rtl_equivalence.jobs"))
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--map", help="register map of banks split or narrowed")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for each step")
    parser.add_argument("--only", nargs="*", help="jobs to run")
    args = parser.parse_args()
    args.reference = os.path.abspath(args.reference)
    args.revision = os.path.abspath(args.revision)
    args.output = os.path.abspath(args.output)
    args.map = args.map and os.path.abspath(args.map)
    os.makedirs(args.output, exist_ok=True)

    jobs, argued = read_jobs(args.jobs_file, args.only)
    records = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {pool.submit(run_job, job, args): job["name"] for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            record = future.result()
            records[record["job"]] = record
            steps = ", ".join(f"{name} {status} {seconds:.0f} s" for name, status, seconds in record["steps"])
            print(f"JOB {record['job']:40s} {record['status']}  {steps}", flush=True)

    # table of jobs, then the levels
    ordered = [records[job["name"]] for job in jobs]
    lines = [f"{'job':40s} {'status':6s} {'method':11s} {'scan_en':7s} {'points':>7s} {'unproven':>8s} "
             f"{'problems':>8s} {'time s':>7s}"]
    for record in ordered:
        lines.append(f"{record['job']:40s} {record['status']:6s} {record['method']:11s} {record['scan_en']:7s} "
                     f"{record['points']:7d} {len(record['unproven']):8d} {len(record['problems']):8d} "
                     f"{record['seconds']:7.0f}")
    lines.append("")
    levels = sorted({record["job"].split(".")[0] for record in ordered})
    failed_levels = 0
    for level in levels:
        status, how = level_status(level, records, argued)
        failed_levels += status != "PASS"
        lines.append(f"LEVEL {level} {status}" + (f" ({how})" if how else ""))
        for text in argued.get(level, []):
            lines.append(f"ARGUED {level}: {text}")
    lines.append("")
    for record in ordered:
        for problem in record["problems"]:
            lines.append(f"PROBLEM {record['job']}: {problem}")
        for name in record["unproven"]:
            lines.append(f"UNPROVEN {record['job']}: {name}")
        for name in record["added"]:
            lines.append(f"ADDED {record['job']}: {name}")
        for name in record["removed"]:
            lines.append(f"REMOVED {record['job']}: {name}")
        for line in record.get("conditions", []):
            lines.append(f"CONDITION {record['job']}: {line}")
        for line in record.get("guarantees", []):
            lines.append(f"GUARANTEE {record['job']}: {line}")
        for name in record.get("unread", []):
            lines.append(f"UNREAD {record['job']}: box input {name}, read by neither tree's module")
        if record["status"] != "PASS" and record["reason"]:
            lines.append(f"REASON {record['job']}: {record['reason']}")
    passed = sum(record["status"] == "PASS" for record in ordered)
    lines.append(f"{passed} passed, {len(ordered) - passed} failed")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.output, "summary.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.output, "summary.json"), "w") as handle:
        json.dump(records, handle, indent=2)
    print(text, end="")
    sys.exit(1 if failed_levels or passed != len(ordered) else 0)


main()
