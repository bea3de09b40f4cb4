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

ERROR_CLASSES = [
    ("misplaced", "matches no aligned window"),
    ("corrupt", "differs from sample"),
    ("overrun", "register 0014 reads"),
]


def seed_list(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            seeds.extend(range(int(low), int(high) + 1))
        else:
            seeds.append(int(part))
    return seeds


# BUILD
def build(build_dir, replacements):
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    files = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "tb" / "macros").glob("*.sv"))
    files += sorted(str(p.relative_to(ROOT)) for p in (ROOT / "tb" / "cells").glob("*.sv"))
    files += design["files"] + bench["files"] + ["tests/lock_monitor.sv"]
    files = [replacements.get(name, name) for name in files]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-O2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", bench["top"], "-Mdir", str(build_dir / "obj")] + files
    build_dir.mkdir(parents=True, exist_ok=True)
    with open(build_dir / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"seed sweep: the bench did not build, see {build_dir / 'build.log'}")
    return build_dir / "obj" / ("V" + bench["top"]), design["clocks"][0]["period_ns"]


# RUNS
def run(binary, period, log_dir, extra, test, seed):
    log_path = log_dir / f"{test}.{seed}.log"
    arguments = [str(binary), f"+test={test}", "+free_edges", "+count_missing", f"+seed={seed}"] + extra + [f"+period_ns={period}"]
    try:
        with open(log_path, "w") as log:
            subprocess.run(arguments, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        with open(log_path, "a") as log:
            log.write("SWEEP timeout\n")
    return parse(log_path.read_text(), test, seed)


def parse(text, test, seed):
    result = {"test": test, "seed": seed, "locks": 0, "delivered": 0, "aborted": 0,
              "aborted_misplaced": 0, "counted": False}
    for name, _ in ERROR_CLASSES:
        result[name] = 0
    result["missing"] = 0
    result["other"] = 0
    lines = [line for line in text.splitlines() if not line.startswith(("- ", "SWEEP "))]
    locks = re.findall(r"^SWEEP locks (\d+)", text, re.MULTILINE)
    result["passed"] = bool(lines) and lines[-1].strip() == "BENCH PASS"
    result["finished"] = any(line.startswith("BENCH ") for line in lines)
    result["locks"] = sum(int(count) for count in locks)
    for line in lines:
        match = re.match(r"bench: windows (\d+) delivered aligned, (\d+) misplaced, (\d+) aborted \((\d+) of them", line)
        if match:
            result["delivered"] = int(match.group(1))
            result["aborted"] = int(match.group(3))
            result["aborted_misplaced"] = int(match.group(4))
            result["counted"] = True
        match = re.match(r"bench: \d+ windows had to appear, (\d+) missing", line)
        if match:
            result["missing"] = int(match.group(1))
        if line.startswith("ERROR"):
            for name, text_match in ERROR_CLASSES:
                if text_match in line:
                    result[name] += 1
                    break
            else:
                result["other"] += 1
    return result


# TABLE
def table(results, tests):
    header = ["run", "seeds", "passing", "locks", "delivered", "aborted", "aborted misplaced",
              "sent misplaced", "overrun runs", "missing windows", "unfinished"]
    rows = []
    for test in tests:
        mine = [r for r in results if r["test"] == test]
        rows.append([
            test, len(mine), sum(r["passed"] for r in mine), sum(r["locks"] for r in mine),
            sum(r["delivered"] for r in mine), sum(r["aborted"] for r in mine),
            sum(r["aborted_misplaced"] for r in mine), sum(r["misplaced"] + r["corrupt"] for r in mine),
            sum(r["overrun"] > 0 for r in mine), sum(r["missing"] for r in mine),
            sum(not r["counted"] for r in mine)])
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    for row in cells[1:]:
        text.append("  ".join(value.ljust(width) for value, width in zip(row, widths)))
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--tests", default="reset_min,workload")
    parser.add_argument("--seeds", default="1-200")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--plusargs", default="", help="more plusargs for every run")
    parser.add_argument("--replace", action="append", default=[],
                        help="FILE=OTHER builds with OTHER in place of the design file FILE")
    arguments = parser.parse_args()

    replacements = dict(item.split("=", 1) for item in arguments.replace)
    build_dir = arguments.build.resolve()
    binary, period = build(build_dir, replacements)
    log_dir = build_dir / "logs"
    log_dir.mkdir(exist_ok=True)

    tests = arguments.tests.split(",")
    jobs = [(test, seed) for test in tests for seed in seed_list(arguments.seeds)]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: run(binary, period, log_dir, arguments.plusargs.split(), *job), jobs))

    with open(build_dir / "runs.csv", "w") as csv:
        keys = list(results[0].keys())
        csv.write(",".join(keys) + "\n")
        for result in results:
            csv.write(",".join(str(result[key]) for key in keys) + "\n")
    summary = table(results, tests)
    (build_dir / "table.rst").write_text(summary + "\n")
    print(summary)

    bad = False
    for name in ("misplaced", "corrupt", "overrun"):
        for test in tests:
            seeds = [str(r["seed"]) for r in results if r["test"] == test and r[name]]
            if seeds:
                print(f"seed sweep: {test}, {name}: seeds {' '.join(seeds)}")
                bad = True
    for test in tests:
        seeds = [str(r["seed"]) for r in results if r["test"] == test and not r["finished"]]
        if seeds:
            print(f"seed sweep: {test}, did not finish: seeds {' '.join(seeds)}")
            bad = True
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
