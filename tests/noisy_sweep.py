#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIMEOUT_S = 300
TRACKER = "rtl/lane_track.sv"


def seed_range(text):
    low, _, high = text.partition("-")
    return range(int(low), int(high or low) + 1)


# BUILD
# With --tracker-from the bench runs against the tracker RTL of another commit.
def build(build_dir, commit):
    design = json.loads((ROOT / "designs" / "bfsync_lane.json").read_text())
    bench = design["bench"]
    files = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "tb" / "macros").glob("*.sv"))
    files += sorted(str(p.relative_to(ROOT)) for p in (ROOT / "tb" / "cells").glob("*.sv"))
    files += design["files"] + bench["files"]
    build_dir.mkdir(parents=True, exist_ok=True)
    if commit:
        tracker = build_dir / "lane_track.sv"
        tracker.write_text(subprocess.run(["git", "show", f"{commit}:{TRACKER}"], cwd=ROOT, check=True,
                                          capture_output=True, text=True).stdout)
        files = [str(tracker) if name == TRACKER else name for name in files]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-O2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", bench["top"], "-Mdir", str(build_dir / "obj")] + files
    with open(build_dir / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"noisy sweep: the bench did not build, see {build_dir / 'build.log'}")
    return build_dir / "obj" / ("V" + bench["top"]), design["clocks"][0]["period_ns"]


# RUNS
# Each seed sets the phases, the noise and, unless fixed_data, the body samples (+data_seed).
def run(binary, period, log_dir, seed, fixed_data):
    log_path = log_dir / f"noisy_copies.{seed}.log"
    arguments = [str(binary), "+test=noisy_copies", f"+seed={seed}", f"+noise_seed={seed}", f"+period_ns={period}"]
    if not fixed_data:
        arguments.append(f"+data_seed={seed}")
    try:
        with open(log_path, "w") as log:
            subprocess.run(arguments, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        with open(log_path, "a") as log:
            log.write("SWEEP timeout\n")
    return parse(log_path.read_text(), seed)


def parse(text, seed):
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text \
        and not re.search(r"^ERROR|%Error", text, re.M)
    counts = re.findall(r"bench: carrier (\d): offset \d+, noise \d+%.*?(\d+) ok and (\d+) bad verdicts, (\d+) misplaced ok"
                        r"; marks sent on a lock: (\d+), (\d+) ok verdicts, (\d+) misplaced ok$", text, re.M)
    if len(counts) != 4:
        return {"seed": seed, "parsed": False, "passed": passed}
    misplaced = [int(n) for _, _, _, n, _, _, _ in counts]
    others = [line for line in lines if line.startswith("ERROR") and "which is misplaced" not in line]
    return {"seed": seed, "parsed": True, "passed": passed, "others": others,
            "ok": sum(int(ok) for _, ok, _, _, _, _, _ in counts), "bad": sum(int(bad) for _, _, bad, _, _, _, _ in counts),
            "carrier_ok": [int(ok) for _, ok, _, _, _, _, _ in counts],
            "carrier_bad": [int(bad) for _, _, bad, _, _, _, _ in counts],
            "lock_marks": sum(int(n) for _, _, _, _, n, _, _ in counts),
            "lock_ok": sum(int(n) for _, _, _, _, _, n, _ in counts),
            "lock_misplaced": sum(int(n) for _, _, _, _, _, _, n in counts),
            "misplaced": misplaced}


def main():
    parser = argparse.ArgumentParser(description="noisy_copies over many seeds: windows passed one sample off")
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--seeds", default="1-3000")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tracker-from", default="", help="commit whose tracker RTL the bench runs against")
    parser.add_argument("--fixed-data", action="store_true",
                        help="the bench's own body samples for every seed, as in release 1.6's figures")
    args = parser.parse_args()

    binary, period = build(args.build.resolve(), args.tracker_from)
    log_dir = args.build.resolve() / "logs"
    log_dir.mkdir(exist_ok=True)
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda seed: run(binary, period, log_dir, seed, args.fixed_data),
                                seed_range(args.seeds)))

    broken = [r["seed"] for r in results if not r["parsed"] or r["others"]]
    misplaced_runs = [r["seed"] for r in results if r["parsed"] and sum(r["misplaced"])]
    per_carrier = [sum(r["misplaced"][c] for r in results if r["parsed"]) for c in range(4)]
    print(f"noisy sweep: {len(results)} runs, {len(misplaced_runs)} with a misplaced ok verdict {misplaced_runs}")
    print(f"noisy sweep: misplaced ok verdicts per carrier {per_carrier}")
    print(f"noisy sweep: {sum(r.get('ok', 0) for r in results)} ok and {sum(r.get('bad', 0) for r in results)} bad verdicts")
    for c in range(4):
        ok = sum(r["carrier_ok"][c] for r in results if r["parsed"])
        bad = sum(r["carrier_bad"][c] for r in results if r["parsed"])
        print(f"noisy sweep: carrier {c}: {ok} ok and {bad} bad verdicts")
    print(f"noisy sweep: marks sent on a lock: {sum(r.get('lock_marks', 0) for r in results)}, "
          f"{sum(r.get('lock_ok', 0) for r in results)} ok verdicts, "
          f"{sum(r.get('lock_misplaced', 0) for r in results)} misplaced ok")
    if broken:
        print(f"noisy sweep: runs that ended otherwise or could not be read {broken}")
        sys.exit(1)


if __name__ == "__main__":
    main()
