#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

LIMIT = 50000
WORKLOADS = ("full_load", "partial_load", "idle")

parser = argparse.ArgumentParser()
parser.add_argument("logs", type=pathlib.Path, help="folder of the bench logs (build/bench)")
args = parser.parse_args()

failed = 0
for workload in WORKLOADS:
    log = args.logs / f"{workload}.log"
    if not log.exists():
        print(f"FAIL  {workload}: no log {log}")
        failed += 1
        continue
    text = log.read_text()
    cycles = re.findall(r"^FIGURE cycles (\d+)$", text, re.MULTILINE)
    if not re.search(r"^BENCH PASS", text, re.MULTILINE) or len(cycles) != 1:
        print(f"FAIL  {workload}: the run did not pass with one cycle count")
        failed += 1
        continue
    count = int(cycles[0])
    verdict = "pass" if count < LIMIT else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict:5} {workload}: {count:,} cycles (under {LIMIT:,})")
sys.exit(1 if failed else 0)
