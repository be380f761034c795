#!/usr/bin/env python3
# ============================================================================
# regs_tb.py  Runner of the register-unit testbench
# ============================================================================

"""Builds and runs tests/units/regs_tb.v in Icarus Verilog.

Without options the testbench runs once on the RTL and the runner exits with 0
only when the run ends with "N passed, 0 failed" and a zero exit code. With
--lint every register unit is linted alone with Verilator -Wall. With
--planted each fault of PLANTED is put into a copy of the RTL, and the runner
exits with 0 only when the testbench fails on every one of them.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SOURCES = ["rtl/reg_link.v", "rtl/event_counters.v", "rtl/regs_eth.v",
           "rtl/regs_engine.v", "rtl/wire_rates.v", "rtl/spy.v",
           "rtl/block_ram.v", "rtl/copy_word.v", "sim/ecp5/DP16KD.v"]
TESTBENCH = "tests/units/regs_tb.v"
LINT_TOPS = ["regs_eth", "regs_engine", "wire_rates", "spy", "event_counters"]
TIME_LIMIT = 900

# name, file, original text, planted text
PLANTED = [
    ("stale_ack_taken", "rtl/reg_link.v",
     "ack_match <= req && ack_now && ack_tag == tag;",
     "ack_match <= req && ack_now;"),
    ("request_kept_over_reset", "rtl/reg_link.v",
     "wire       take = seen_low && req_sync[1]",
     "wire       take = req_sync[1]"),
    ("request_sync_not_reset", "rtl/reg_link.v",
     "req_sync <= 2'b11;",
     ";"),
    ("pre_counter_period_short", "rtl/event_counters.v",
     "lfsr_step = {state[6:0], ~(state[7] ^ state[5] ^ state[4] ^ state[3])};",
     "lfsr_step = {state[6:0], ~(state[7] ^ state[5] ^ state[4])};"),
    ("step_wrap_ignored", "rtl/event_counters.v",
     "wire                   wrapped    = !last_q && difference[AMOUNT_BITS-1];",
     "wire                   wrapped    = 1'b0;"),
    ("read_does_not_clear", "rtl/event_counters.v",
     "written     <= hit ? 33'd0 : {saturated, sum[31:0]};",
     "written     <= {saturated, sum[31:0]};"),
    ("saturation_not_sticky", "rtl/event_counters.v",
     "wire        saturated = base[32] || sum[32];",
     "wire        saturated = sum[32];"),
    ("relock_ends_gate", "rtl/wire_rates.v",
     "wire        boundary    = orbit_frame && run_before && opened;",
     "wire        boundary    = orbit_frame && opened;"),
    ("rate_merge_lost", "rtl/wire_rates.v",
     "merge_2  <= hit_valid && s1_valid && !s1_clear && s1_word == hit_next;",
     "merge_2  <= 1'b0;"),
    ("rate_clear_skipped", "rtl/wire_rates.v",
     "stored_q <= s1_clear ? 28'd0 : stored;",
     "stored_q <= stored;"),
    ("spy_lane_order", "rtl/spy.v",
     "lanes_q <= {lanes[7:0], lanes[15:8], lanes[23:16], lanes[31:24]};",
     "lanes_q <= lanes;"),
    ("spy_unchosen_buffer_read", "rtl/spy.v",
     "spy_read_data <= capture_data[32*read_source_2 +: 32];",
     "spy_read_data <= capture_data[31:0] | capture_data[63:32] | capture_data[95:64] | capture_data[127:96];"),
]


def run_testbench(source_root, work):
    os.makedirs(work, exist_ok=True)
    image = os.path.join(work, "regs_tb.vvp")
    log = os.path.join(work, "regs_tb.log")
    build = ["iverilog", "-g2012", "-o", image, "-s", "regs_tb",
             os.path.join(ROOT, TESTBENCH)] + [os.path.join(source_root, name) for name in SOURCES]
    result = subprocess.run(build, capture_output=True, text=True)
    if result.returncode != 0:
        with open(log, "w") as handle:
            handle.write(result.stdout + result.stderr)
        return False, "build failed"
    try:
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True,
                                timeout=TIME_LIMIT, cwd=work)
    except subprocess.TimeoutExpired:
        return False, "time-out after %d s" % TIME_LIMIT
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    summary = re.findall(r"^(\d+) passed, (\d+) failed$", result.stdout, re.MULTILINE)
    if not summary:
        return False, "no summary line (exit code %d)" % result.returncode
    passed, failed = (int(value) for value in summary[-1])
    verdict = result.returncode == 0 and failed == 0 and passed > 0
    return verdict, "%d passed, %d failed" % (passed, failed)


def lint():
    failures = 0
    for top in LINT_TOPS:
        result = subprocess.run(["verilator", "--lint-only", "-Wall", "--top-module", top]
                                + [os.path.join(ROOT, name) for name in SOURCES],
                                capture_output=True, text=True)
        if result.returncode != 0:
            failures += 1
            sys.stdout.write(result.stderr)
        print("%s lint %s" % ("PASS" if result.returncode == 0 else "FAIL", top))
    return failures == 0


def planted_one(build, name, path, original, fault):
    copy = os.path.join(build, "planted", name)
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(os.path.join(copy, "rtl"))
    os.makedirs(os.path.join(copy, "sim", "ecp5"))
    for source in SOURCES:
        shutil.copy(os.path.join(ROOT, source), os.path.join(copy, source))
    target = os.path.join(copy, path)
    with open(target) as handle:
        text = handle.read()
    if text.count(original) != 1:
        return False, "FAIL %s: planted line not found once in %s" % (name, path)
    with open(target, "w") as handle:
        handle.write(text.replace(original, fault))
    verdict, detail = run_testbench(copy, copy)
    if detail == "build failed":
        return False, "FAIL %s: the planted copy does not build" % name
    if verdict:
        return False, "FAIL %s: not caught (%s)" % (name, detail)
    return True, "PASS %s: caught (%s)" % (name, detail)


def planted(build, jobs):
    # Each planted copy builds and runs on its own, so they run side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda row: planted_one(build, *row), PLANTED))
    caught = 0
    for verdict, line in results:
        caught += verdict
        print(line)
    print("%d passed, %d failed" % (caught, len(PLANTED) - caught))
    return caught == len(PLANTED)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=os.environ.get("BUILD", os.path.join(ROOT, "build")),
                        help="output folder (default $BUILD or build)")
    parser.add_argument("--lint", action="store_true", help="lint every register unit")
    parser.add_argument("--planted", action="store_true", help="run the planted faults")
    parser.add_argument("--jobs", type=int, default=3, help="planted copies run side by side")
    options = parser.parse_args()
    build = os.path.join(os.path.abspath(options.build), "units", "regs")

    if options.lint:
        return 0 if lint() else 1
    if options.planted:
        return 0 if planted(build, max(1, options.jobs)) else 1
    verdict, detail = run_testbench(ROOT, build)
    print("%s regs_tb: %s" % ("PASS" if verdict else "FAIL", detail))
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
