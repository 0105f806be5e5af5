#!/usr/bin/env python3
"""Runs the spare sites check on small hand-made patch reports and settings:
one good pair and one bad pair for each rule, so that every rule is seen to
fail on the input it guards against. Exits non-zero if any verdict differs
from the expected one."""
import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = Path(__file__).resolve().parent.parent / "scripts" / "spare_sites_check.py"

PATCH = """# write to CTRL: as is on _200_
# image side of entry bit 2: as is on _172_
# lane 1 prune term: not surviving on _124_
# lane 2 prune term: not above on _126_
# lane 3 prune term: above on _123_
# lane 4 prune term: not above on _119_
move_loads {_124_} {eco_1}
"""

KEPT = "set prune_term_nets {_124_ _126_ _123_ _119_}\n"
SITES = "set spare_site_nets {\n  beam_lane3    _123_\n  crossing_ring _172_\n}\n"

CASES = [
    # name, patch, settings files, expected exit, text the verdict must hold
    ("good, no sites", PATCH, [KEPT + "set spare_site_nets {}\n"], 0, "0 clusters sited"),
    ("good, sites", PATCH, [KEPT + "set spare_site_nets {}\n", SITES], 0, "2 clusters sited"),
    ("site on another net", PATCH, [KEPT, SITES.replace("_172_", "_171_")], 1,
     "crossing_ring: sited on _171_, the patch rewires _172_"),
    ("site with no use", PATCH, [KEPT, SITES.replace("crossing_ring", "history")], 1, "history: no ECO use is known"),
    ("use missing from the patch", PATCH.replace("# lane 3 prune term: above on _123_\n", ""), [KEPT, SITES], 1,
     "beam_lane3: the patch has no such use"),
    ("prune term net not kept", PATCH.replace("on _123_", "on net16037"), [KEPT + "set spare_site_nets {}\n"], 1,
     "the patch rewires _124_ _126_ net16037 _119_"),
    ("no prune term nets given", PATCH, ["set spare_site_nets {}\n"], 1, "the settings give no prune_term_nets"),
]


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        for name, patch, settings, expected, text in CASES:
            patch_file = folder / "patch.tcl"
            patch_file.write_text(patch)
            command = [sys.executable, str(CHECK), str(patch_file)]
            for index, body in enumerate(settings):
                path = folder / f"settings{index}.tcl"
                path.write_text(body)
                command += ["--settings", str(path)]
            result = subprocess.run(command, capture_output=True, text=True)
            output = result.stdout + result.stderr
            good = result.returncode == expected and text in output
            failures += not good
            print(f"spare sites inputs: {name:28s} exit {result.returncode}, expected {expected}: "
                  f"{'as expected' if good else 'WRONG'}")
            if not good:
                print(output)
    print(f"spare sites inputs: {len(CASES) - failures} of {len(CASES)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
