#!/usr/bin/env python3
# ============================================================================
# bench_figures_config.py : a sign-off configuration without one bench run
# ============================================================================
#
# Sign-off measures coverage and mutants only when every run passes. This
# writes a copy of a configuration and of its design file without one run,
# for a run of the bench, coverage and mutants groups alone, so that their
# figures can be read while that run fails. The project's files are not
# changed. The run must be listed exactly once, or the script fails.
#
# usage: bench_figures_config.py CONFIG.toml RUN OUT_DIR

import json
import re
import sys
from pathlib import Path


def main():
    config, run, out = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)
    text = config.read_text()
    found = re.findall(r'^design\s*=\s*"([^"]+)"', text, flags=re.M)
    if len(found) != 1:
        sys.exit(f"FAIL {config}: {len(found)} design lines, one expected")
    design = json.loads(Path(found[0]).read_text())
    runs = design["bench"]["plusargs"]
    if runs.count(run) != 1:
        sys.exit(f"FAIL {found[0]}: run '{run}' listed {runs.count(run)} times, once expected")
    design["bench"]["plusargs"] = [entry for entry in runs if entry != run]
    design_out = out / Path(found[0]).name
    design_out.write_text(json.dumps(design, indent=2) + "\n")
    text = re.sub(r'^design\s*=\s*"[^"]+"', f'design  = "{design_out}"', text, flags=re.M)
    (out / config.name).write_text(text)
    print(f"{out / config.name}: {len(runs) - 1} of {len(runs)} runs, without {run}")


if __name__ == "__main__":
    main()
