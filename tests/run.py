#!/usr/bin/env python3
# ============================================================================
# run.py  Run the project checks and count the results
# ============================================================================
"""Run the checks of tests/checks.py, or of another file given with --checks.

A check fails on a non-zero exit, on a time-out, when it prints nothing, or
when one of its declared output files is missing afterwards. Checks run side by
side (--jobs), and a check with an "after" entry starts only when that check
has finished. A check with a
known_issue entry that fails, and whose output holds its known_output pattern,
is reported as KNOWN with its reason and counted apart. It is a failure when it
passes, until its entry is removed, and when it fails without that pattern,
because it then fails for some other cause. The last
line is "N passed, N failed". With --expect the exit status is zero only when
that line is exactly the expected one, which is how the runner itself is
tested.
"""

import argparse
import concurrent.futures
import threading
import importlib.util
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TAIL_LINES = 30


def load_checks(path):
    spec = importlib.util.spec_from_file_location("checks", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    checks = getattr(module, "CHECKS", None)
    if not checks:
        sys.exit(f"run: {path} defines no CHECKS")
    for check in checks:
        for key in ("name", "command", "timeout"):
            if key not in check:
                sys.exit(f"run: a check in {path} has no {key}: {check}")
        if "known_issue" in check and "known_output" not in check:
            sys.exit(f"run: the known issue {check['name']} in {path} has no known_output")
    return checks


def run_check(check):
    """Return (passed, reason, output, seconds)"""
    start = time.monotonic()
    process = subprocess.Popen(check["command"], shell=True, cwd=ROOT, stdin=subprocess.DEVNULL,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=check["timeout"])
        timed_out = False
    except subprocess.TimeoutExpired:
        # The check runs in its own process group, which is ended as a whole
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        timed_out = True
    seconds = time.monotonic() - start
    text = output.decode(errors="replace")

    if timed_out:
        return False, f"timed out after {check['timeout']} s", text, seconds
    if process.returncode != 0:
        return False, f"exit status {process.returncode}", text, seconds
    if not text.strip():
        return False, "printed nothing", text, seconds
    missing = [path for path in check.get("outputs", [])
               if not os.path.exists(os.path.join(ROOT, path))]
    if missing:
        return False, f"missing output {', '.join(missing)}", text, seconds
    return True, "", text, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checks", default=os.path.join(ROOT, "tests", "checks.py"))
    parser.add_argument("--only", nargs="*", default=[], help="names of the checks to run")
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--expect", help='expected last line, e.g. "1 passed, 3 failed"')
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("CHECK_JOBS", "6")),
                        help="checks run side by side")
    args = parser.parse_args()

    checks = load_checks(args.checks)
    if args.list:
        for check in checks:
            print(f"{check['name']:<24}{check['timeout']:>6} s  {check['command']}")
        return 0
    if args.only:
        unknown = set(args.only) - {check["name"] for check in checks}
        if unknown:
            sys.exit(f"run: no check named {', '.join(sorted(unknown))}")
        checks = [check for check in checks if check["name"] in args.only]

    passed = failed = 0
    known = []
    finished = {check["name"]: threading.Event() for check in checks}
    names = set(finished)
    for check in checks:
        if check.get("after") and check["after"] not in names:
            sys.exit(f"run: {check['name']} waits for {check['after']}, which is not run")

    def job(check):
        if check.get("after"):
            finished[check["after"]].wait()
        try:
            return run_check(check)
        finally:
            finished[check["name"]].set()

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(job, check) for check in checks]
        for check, future in zip(checks, futures):
            ok, reason, text, seconds = future.result()
            print(f"---- {check['name']}", flush=True)
            issue = check.get("known_issue")
            if ok and issue:
                failed += 1
                print(f"FAIL {check['name']} (passes, but is listed as a known issue: {issue})", flush=True)
            elif ok:
                passed += 1
                print(f"PASS {check['name']} ({seconds:.1f} s)", flush=True)
            else:
                if issue and re.search(check["known_output"], text):
                    known.append(check["name"])
                    print(f"KNOWN {check['name']} ({reason}, {seconds:.1f} s; known issue: {issue})")
                elif issue:
                    failed += 1
                    print(f"FAIL {check['name']} ({reason}, {seconds:.1f} s, without its listed output "
                          f"\"{check['known_output']}\", so not as listed: {issue})")
                else:
                    failed += 1
                    print(f"FAIL {check['name']} ({reason}, {seconds:.1f} s)")
                for line in text.rstrip().splitlines()[-TAIL_LINES:]:
                    print(f"     {line}")
                sys.stdout.flush()

    if known:
        print(f"{len(known)} known issues failed as listed: {', '.join(known)}")
    summary = f"{passed} passed, {failed} failed"
    if args.expect is not None:
        print(f"runner self-test: got \"{summary}\", expected \"{args.expect}\"")
        print("1 passed, 0 failed" if summary == args.expect else "0 passed, 1 failed")
        return 0 if summary == args.expect else 1
    print(summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
