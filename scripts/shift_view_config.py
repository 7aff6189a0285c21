#!/usr/bin/env python3
# ============================================================================
# shift_view_config.py : a released top's sign-off configuration with its
# scan shift mode timed on the partition's shift views
# ============================================================================
#
# The released configurations of volume_assembler and volume_assembler_eco1
# time the top's shift mode on lane_slice's func view. This writes a copy of
# one of them, for a timing run only, in which each mode has corners of its
# own: func at the kit's three, shift at shift_slow, shift_typ and
# shift_fast, which read the same cell Liberty (the flow platform's copy,
# as sign-off's own corners do), macro views and RC, and in which
# lane_slice's Liberty is the shift view. The released file is not changed.
# Every edit must apply exactly once, or the script fails.
#
# usage: shift_view_config.py RELEASED.toml OUT.toml

import re
import sys
from pathlib import Path

CELL_LIB = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{}.lib"
KIT_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SHIFT_CORNERS = (("shift_slow", "slow", "max", "slow_1p08V_125C"),
                 ("shift_typ", "typical", "nom", "typ_1p20V_25C"),
                 ("shift_fast", "fast", "min", "fast_1p32V_m40C"))


def replace_once(text, pattern, replacement, what):
    new, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        raise SystemExit(f"shift_view_config: {what} found {count} times, not once")
    return new


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__ or "usage: shift_view_config.py RELEASED.toml OUT.toml")
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    if re.search(r"^\[\[corner\]\]", text, re.M):
        raise SystemExit("shift_view_config: the configuration has corners of its own already")

    func_corners = ", ".join(f'"{name}"' for name in KIT_CORNERS)
    shift_corners = ", ".join(f'"{name}"' for name, *_ in SHIFT_CORNERS)
    text = replace_once(text, r'^(name = "func"\nsdc  = \[[^\]]*\])$',
                        r"\1" + f"\ncorners = [{func_corners}]", "the func mode")
    text = replace_once(text, r'^(name = "shift"\nsdc  = \[[^\]]*\])$',
                        r"\1" + f"\ncorners = [{shift_corners}]", "the shift mode")

    # lane_slice's views by corner name: func views at the kit's corners,
    # shift views at the shift corners
    match = re.search(r'^lib  = \{ slow = "([^"]*/)lane_slice_slow\.lib", '
                      r'typical = "\1lane_slice_typ\.lib", fast = "\1lane_slice_fast\.lib" \}$', text, re.M)
    if not match:
        raise SystemExit("shift_view_config: no lane_slice Liberty entry by role")
    views = match.group(1)
    entries = [f'{corner} = "{views}lane_slice_{short}.lib"'
               for corner, short in zip(KIT_CORNERS, ("slow", "typ", "fast"))]
    entries += [f'{name} = "{views}lane_slice_shift_{name[6:]}.lib"' for name, *_ in SHIFT_CORNERS]
    text = text[:match.start()] + "lib  = { " + ", ".join(entries) + " }" + text[match.end():]

    corners = [f'[[corner]]\nname = "{name}"' for name in KIT_CORNERS]
    corners += [f'[[corner]]\nname = "{name}"\nrole = "{role}"\nrc   = "{rc}"\nlib  = ["{CELL_LIB.format(kit)}"]'
                for name, role, rc, kit in SHIFT_CORNERS]
    header = (f"# written by scripts/shift_view_config.py from {source}: its scan shift\n"
              "# mode timed on lane_slice's shift views, for a timing run only\n")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(header + text.rstrip() + "\n\n" + "\n\n".join(corners) + "\n")


if __name__ == "__main__":
    main()
