#!/usr/bin/env python3
# Run the CI checks side by side and compare their outcome with the known-issues list.
import argparse
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KNOWN = Path(__file__).with_name("known_misses.txt")

# CHECKS
# Longest first. The checks of the second group rerun a unit test on a planted fault and pass only
# when make sees that fault rejected; they run after the first group because they share its build
# folders.
CHECKS = [
    ("top-test", 1500),
    ("top-locate-test", 1500),
    ("ci-pack", 1200),
    ("mutation-check", 2400),
    ("lint", 600),
    ("common-test", 300),
    ("sram-model-test", 300),
    ("models-test", 300),
    ("model-test", 600),
    ("rank-test", 600),
    ("lane-test", 1200),
    ("search-test", 900),
    ("bank-test", 900),
    ("bank-icarus", 600),
    ("bank-port-test", 900),
    ("common-link-test", 600),
    ("lane-returns-test", 600),
    ("host-test", 900),
    ("feed-test", 900),
    ("top-host-test", 900),
    ("top-release-bad", 600),
    ("clock-reset-test", 300),
    ("pin-check", 300),
    ("flash-check-bad", 600),
]
LONG = {"ci-pack", "top-test", "mutation-check"}
PLANTED = [
    ("rank-mutant", 600),
    ("lane-mutant", 900),
    ("search-bad", 900),
    ("bank-negative", 900),
    ("host-test-bad", 900),
    ("host-handshake-bad", 900),
    ("feed-bad", 900),
]

RESULT = re.compile(r"\b(\d+) passed, (\d+) failed\b")


def known_misses():
    misses = {}
    for line in KNOWN.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            target, _, reason = line.partition(" ")
            misses[target] = reason.strip()
    return misses


# The processor time of a check is its make's and every descendant's that make waited for, so it
# does not grow with the load of other work on the machine, as the wall time does.
def wait(process, deadline):
    while True:
        pid, code, usage = os.wait4(process.pid, os.WNOHANG)
        if pid:
            return os.waitstatus_to_exitcode(code), usage.ru_utime + usage.ru_stime
        if time.time() > deadline:
            os.killpg(process.pid, signal.SIGKILL)
            pid, code, usage = os.wait4(process.pid, 0)
            return "time-out", usage.ru_utime + usage.ru_stime
        time.sleep(1)


def run(target, timeout, build, planted=False):
    log = build / "ci" / f"{target}.log"
    start = time.time()
    with log.open("w") as handle:
        process = subprocess.Popen(["make", "-C", str(ROOT), f"BUILD={build}", target], stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        status, cpu = wait(process, start + timeout)
    text = log.read_text()
    # Lines that make echoes from a recipe can quote a count line, so lines with quotes are skipped.
    counts = [m for line in text.splitlines() if not set("'\"$") & set(line) for m in RESULT.findall(line)]
    # The last count line is the check's own verdict; earlier ones may come from runs on planted
    # faults that must fail, and a failing sub-test already makes make fail.
    passed, failed = (int(counts[-1][0]), int(counts[-1][1])) if counts else (0, 0)
    ok = status == 0 and bool(counts) and failed == 0 and passed > 0
    if planted:
        # The target itself checks that its planted fault was rejected.
        ok = status == 0
        passed, failed = (1, 0) if ok else (0, 1)
    return target, ok, status, passed, failed, time.time() - start, cpu, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("checks", nargs="*")
    args = parser.parse_args()
    build = Path(args.build).resolve()
    (build / "ci").mkdir(parents=True, exist_ok=True)

    misses = known_misses()
    selected = [c for c in CHECKS if not args.checks or c[0] in args.checks]
    planted = [c for c in PLANTED if not args.checks or c[0] in args.checks]
    with ThreadPoolExecutor(args.jobs) as pool:
        first = [pool.submit(run, name, timeout, build) for name, timeout in selected]
        for future, (name, _) in zip(first, selected):
            if name not in LONG:
                future.result()
        second = [pool.submit(run, name, timeout, build, True) for name, timeout in planted]
        results = [future.result() for future in first + second]

    unexpected = 0
    print()
    for target, ok, status, passed, failed, seconds, cpu, log in results:
        if ok:
            verdict = "passed"
            if target in misses:
                verdict = "passed, but listed as a known miss: take it off the list"
        elif target in misses:
            verdict = f"KNOWN MISS ({misses[target]})"
        else:
            verdict = "FAILED"
            unexpected += 1
        print(f"{target:16} {verdict:12} {passed:5d} passed {failed:4d} failed  exit {status}  {seconds:6.0f} s "
              f"{cpu:7.0f} s cpu  {log}")

    good = sum(1 for r in results if r[1])
    known = len(results) - good - unexpected
    print(f"{good} passed, {unexpected} failed, {known} known misses from tests/known_misses.txt")
    sys.exit(1 if unexpected else 0)


if __name__ == "__main__":
    main()
