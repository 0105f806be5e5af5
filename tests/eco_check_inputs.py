#!/usr/bin/env python3
"""Runs the ECO check on small hand-made DEFs: one good ECO and one bad ECO
for each rule, so that every rule is seen to fail on the input it guards
against. Exits non-zero if any verdict differs from the expected one."""
import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = Path(__file__).resolve().parent.parent / "scripts" / "eco_check.py"

BASE = {
    "u_sram_arc_0": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "FIXED", 100000, 100000, "N"),
    "u_dma.word_q_0_": ("sg13g2_sdfrbpq_1", "PLACED", 400000, 50000, "N"),
    "u_beam.best_q_0_": ("sg13g2_sdfrbpq_1", "PLACED", 410000, 50000, "FS"),
    "_101_": ("sg13g2_nand2_1", "PLACED", 420000, 50000, "N"),
    "FILLER_0_0": ("sg13g2_fill_2", "PLACED", 430000, 50000, "N"),
}


def write_def(path, cells):
    lines = ["VERSION 5.8 ;", "DESIGN kws_decoder ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(cells)} ;"]
    for name, (master, status, x, y, orient) in cells.items():
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    path.write_text("\n".join(lines))


def variant(change):
    cells = dict(BASE)
    change(cells)
    return cells


def add_cells(count):
    def change(cells):
        for index in range(count):
            cells[f"eco_cell_{index}"] = ("sg13g2_inv_1", "PLACED", 500000 + 480 * index, 60000, "N")
    return change


CASES = [
    # name, ECO cells, budget, expected exit, text the verdict must hold
    ("good ECO", variant(add_cells(3)), 250, 0, "eco check: passed"),
    ("at the budget", variant(add_cells(4)), 4, 0, "eco check: passed"),
    ("over the budget", variant(add_cells(5)), 4, 1, "over the budget of 4"),
    ("macro moved", variant(lambda c: c.update(u_sram_arc_0=("RM_IHPSG13_1P_512x32_c2_bm_bist", "FIXED", 100480, 100000, "N"))),
     250, 1, "u_sram_arc_0 changed"),
    ("macro gone", variant(lambda c: c.pop("u_sram_arc_0")), 250, 1, "u_sram_arc_0 is gone"),
    ("DMA register resized", variant(lambda c: c.update({"u_dma.word_q_0_": ("sg13g2_sdfrbpq_2", "PLACED", 400000, 50000, "N")})),
     250, 1, "u_dma.word_q_0_ changed"),
    ("DMA register flipped", variant(lambda c: c.update({"u_dma.word_q_0_": ("sg13g2_sdfrbpq_1", "PLACED", 400000, 50000, "FS")})),
     250, 1, "u_dma.word_q_0_ changed"),
    ("moved cell counted", variant(lambda c: (add_cells(4)(c), c.update(_101_=("sg13g2_nand2_1", "PLACED", 420480, 50000, "N")))),
     4, 1, "5 cells added, moved or resized"),
    ("fill not counted", variant(lambda c: (add_cells(4)(c), c.pop("FILLER_0_0"),
                                            c.update(FILLER_1_0=("sg13g2_fill_1", "PLACED", 440000, 50000, "N")))),
     4, 0, "eco check: passed"),
]


def main():
    misses = 0
    with tempfile.TemporaryDirectory() as folder:
        base = Path(folder) / "base.def"
        write_def(base, BASE)
        for index, (name, cells, budget, expected, text) in enumerate(CASES):
            eco = Path(folder) / f"eco_{index}.def"
            write_def(eco, cells)
            run = subprocess.run([sys.executable, str(CHECK), str(base), str(eco), "--budget", str(budget),
                                  "--frozen", r"^u_dma\."], capture_output=True, text=True)
            seen = run.returncode == expected and text in run.stdout
            print(f"eco check input: {'as expected' if seen else 'MISS'}: {name} (exit {run.returncode}, expected {expected})")
            if not seen:
                print(run.stdout + run.stderr)
                misses += 1
        # a pattern that matches no base cell is itself a failure
        run = subprocess.run([sys.executable, str(CHECK), str(base), str(base), "--frozen", r"^u_nothing\."],
                             capture_output=True, text=True)
        seen = run.returncode == 1 and "no base cell matches" in run.stdout
        print(f"eco check input: {'as expected' if seen else 'MISS'}: frozen pattern without a match")
        misses += 0 if seen else 1
    if misses:
        print(f"eco check inputs: {misses} misses")
        sys.exit(1)
    print("eco check inputs: every verdict as expected")


if __name__ == "__main__":
    main()
