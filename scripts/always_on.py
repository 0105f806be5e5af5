#!/usr/bin/env python3
"""Always-on average power at one frame every FRAME_MS, an estimate: the idle
power of the project's idle run plus an upper bound on each frame's energy,
which gives the sign-off power check's workload energy above the idle floor
to the workload's frames."""
import argparse
import json
import re
import sys
from pathlib import Path

TOTAL = re.compile(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+100\.0%", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power_log", help="report of scripts/idle_power.tcl")
    parser.add_argument("report", help="the sign-off command's report.json of the same revision")
    parser.add_argument("--frames", required=True, help="meta.hex of the workload case, whose second word is its frame count")
    parser.add_argument("--frame-ms", type=float, default=10.0)
    parser.add_argument("--fill-power", help="make fill-effect's fill_power.json, whose power the fill adds to the workload")
    parser.add_argument("--limit-mw", type=float, help="fail above this average")
    args = parser.parse_args()

    match = TOTAL.search(Path(args.power_log).read_text())
    if not match:
        sys.exit(f"always-on: no total power line in {args.power_log}")
    idle_mw = float(match.group(4)) * 1e3
    leakage_mw = float(match.group(3)) * 1e3
    figures = json.loads(Path(args.report).read_text()).get("figures", {})
    for key in ("workload_energy_nj", "workload_ns"):
        if key not in figures:
            sys.exit(f"always-on: {args.report} has no figure {key}")
    energy_nj, workload_ns = figures["workload_energy_nj"], figures["workload_ns"]
    # The sign-off extraction leaves the fill out of the workload's energy.
    if args.fill_power:
        fill_mw = json.loads(Path(args.fill_power).read_text()).get("fill_mw")
        if fill_mw is None:
            sys.exit(f"always-on: {args.fill_power} has no figure fill_mw")
        energy_nj += fill_mw * workload_ns * 1e-3
        print(f"always-on: the fill adds {fill_mw:.3f} mW to the workload, {fill_mw * workload_ns * 1e-3:.1f} nJ")
    words = Path(args.frames).read_text().split()
    frames = int(words[1], 16)
    if frames <= 0:
        sys.exit(f"always-on: no frame count in {args.frames}")
    above_nj = energy_nj - idle_mw * workload_ns * 1e-3
    if above_nj <= 0:
        sys.exit(f"always-on: the workload spends no energy above the idle floor ({above_nj:.1f} nJ)")
    frame_nj = above_nj / frames
    average_mw = idle_mw + frame_nj / (args.frame_ms * 1e6) * 1e3
    print(f"always-on: idle {idle_mw:.3f} mW (leakage {leakage_mw:.3f} mW)")
    print(f"always-on: workload {energy_nj:.1f} nJ in {workload_ns / 1e3:.1f} us, {above_nj:.1f} nJ above idle over {frames} frames")
    print(f"always-on: at most {frame_nj:.1f} nJ a frame, so {frame_nj / (args.frame_ms * 1e6) * 1e3:.4f} mW at one frame every {args.frame_ms:g} ms")
    print(f"always-on: estimated average {average_mw:.2f} mW")
    if args.limit_mw is not None and average_mw > args.limit_mw:
        sys.exit(f"always-on: {average_mw:.3f} mW is above the limit of {args.limit_mw} mW")


if __name__ == "__main__":
    main()
