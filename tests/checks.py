# ============================================================================
# checks.py  Checks run by tests/run.py and CI
# ============================================================================

# Each check is a shell command run from the repository root. It passes when
# it exits with status 0 within its time-out, prints something, and leaves
# every file named in "outputs". Build products go to $BUILD (default build).
# A check with "known_issue" is a listed miss: it still runs, and it must fail
# until its entry is removed.

import os

BUILD = os.path.abspath(os.environ.get("BUILD", "build"))
os.makedirs(BUILD, exist_ok=True)

# Model tests that fail against the specification, each with its reason
MODEL_MISSES = {
    "five_job_burst": "with one lane a job takes a cycle per laterality, and the five-job burst of "
                      "design-review fault 4 loses three-layer jobs at the deadline (3 jobs in each "
                      "of groups 2, 3, 7 and 8)",
}

MODEL_TESTS = f"{BUILD}/model-tests/model_tests"
MODEL_BUILD = (f"make --no-print-directory -s -C tests/model BUILD={BUILD}/model-tests all "
               f"> {BUILD}/model-tests.log 2>&1 || (tail -30 {BUILD}/model-tests.log; exit 1)")

CHECKS = [
    # The longest check starts first
    {
        "name": "synth",
        "command": f"make --no-print-directory synth BUILD={BUILD}",
        "timeout": 2400,
        "outputs": [f"{BUILD}/synth/dtbx_top.json", f"{BUILD}/reports/utilization.txt"],
    },
    {
        "name": "runner-self-test",
        "command": 'python3 tests/run.py --jobs 1 --checks tests/cases/runner_checks.py '
                   '--expect "1 passed, 6 failed"',
        "timeout": 60,
    },
    {
        "name": "pins",
        "command": "python3 scripts/check_pins.py",
        "timeout": 60,
    },
    {
        "name": "pins-bad-lpf",
        "command": "python3 scripts/check_pins.py --lpf tests/cases/pins_bad.lpf "
                   "--expect unparsed-line,missing-port,wrong-bank,lvds-output,clock-pin,duplicate-ball",
        "timeout": 60,
    },
    {
        "name": "pins-clock-target-bad",
        "command": f"mkdir -p {BUILD} && sed 's/^FREQUENCY NET \"engine_clk\" 80 MHZ;/"
                   f"FREQUENCY NET \"engine_clk\" 40 MHZ;/' constraints/dtbx.lpf > {BUILD}/freq_half.lpf && "
                   f"python3 scripts/check_pins.py --lpf {BUILD}/freq_half.lpf --expect clock-target",
        "timeout": 60,
    },
    {
        "name": "pinout-table",
        "command": "python3 scripts/pin_table.py --check",
        "timeout": 60,
    },
    {
        "name": "tables",
        "command": "python3 scripts/gen_tables.py --check",
        "timeout": 600,
    },
    {
        "name": "tables-bad",
        "command": "if python3 scripts/gen_tables.py --check --compare-dir tests/cases/gen_tables_bad; "
                   "then echo 'the table check passed a corrupted table'; exit 1; "
                   "else echo 'the table check failed on the corrupted table, as it must'; fi",
        "timeout": 600,
    },
    {
        "name": "docs",
        "command": "for f in doc/*.rst doc/gen/*.rst; do "
                   "python3 -m docutils --halt=warning \"$f\" /dev/null || exit 1; echo \"$f\"; done",
        "timeout": 120,
    },
    {
        "name": "ecp5-cells",
        "command": f"mkdir -p {BUILD}/cells && "
                   f"iverilog -g2005 -o {BUILD}/cells/cells.vvp tests/cells_tb.v sim/ecp5/*.v && "
                   f"vvp -n {BUILD}/cells/cells.vvp && "
                   f"verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module cells_tb "
                   f"-Mdir {BUILD}/cells/verilator tests/cells_tb.v sim/ecp5/*.v > {BUILD}/cells/verilator.log && "
                   f"{BUILD}/cells/verilator/Vcells_tb",
        "timeout": 600,
    },
    {
        "name": "clocks-resets",
        "command": f"mkdir -p {BUILD}/resets && "
                   f"iverilog -g2005 -o {BUILD}/resets/resets.vvp tests/resets_tb.v rtl/resets.v rtl/clocks.v sim/ecp5/*.v && "
                   f"vvp -n {BUILD}/resets/resets.vvp",
        "timeout": 600,
    },
    {
        "name": "synchronizers",
        "command": f"python3 flow/check_synchronizers.py --build {BUILD}/synchronizers",
        "timeout": 1800,
    },
    {
        "name": "synchronizers-planted",
        "command": f"if python3 flow/check_synchronizers.py --top sync_bad --build {BUILD}/synchronizers-planted "
                   f"tests/cases/sync_bad.v; then echo 'the synchronizer check passed a bad input'; exit 1; fi && "
                   f"python3 flow/check_synchronizers.py --top sync_bad --build {BUILD}/synchronizers-planted "
                   f"--expect 'status_meta[1],status_meta[2]' tests/cases/sync_bad.v && "
                   f"python3 flow/check_synchronizers.py --top sync_good --build {BUILD}/synchronizers-planted "
                   f"tests/cases/sync_good.v",
        "timeout": 120,
    },
    {
        "name": "lint",
        "command": f"make --no-print-directory lint BUILD={BUILD}",
        "timeout": 600,
    },
    {
        "name": "pack",
        "command": f"make --no-print-directory pack BUILD={BUILD}",
        "timeout": 1200,
        "after": "synth",
        "outputs": [f"{BUILD}/pack/summary.txt"],
    },
    {
        "name": "fit",
        "command": f"python3 flow/check_pnr.py --fit --log {BUILD}/pack/nextpnr.log "
                   f"--lpf constraints/dtbx.lpf --summary {BUILD}/pack/fit.txt",
        "timeout": 60,
        "after": "pack",
    },
    {
        "name": "planning-limit",
        "command": f"python3 flow/check_pnr.py --limit 75 --log {BUILD}/pack/nextpnr.log "
                   f"--lpf constraints/dtbx.lpf --summary {BUILD}/pack/limit.txt",
        "timeout": 60,
        "after": "pack",
    },
    {
        "name": "model-tests",
        "command": f"{MODEL_BUILD} && {MODEL_TESTS} $({MODEL_TESTS} --list | "
                   f"grep -vxE '{'|'.join(MODEL_MISSES)}')",
        "timeout": 900,
    },
    {
        "name": "model-self-check",
        "command": f"{MODEL_BUILD} && if {MODEL_TESTS} --self-check harness_self_check; then "
                   f"echo 'the harness passed a wrong expectation'; exit 1; "
                   f"else echo 'the harness failed on the wrong expectation, as it must'; fi",
        "timeout": 900,
        "after": "model-tests",
    },
] + [
    {
        "name": f"model-{name}",
        "command": f"{MODEL_BUILD} && {MODEL_TESTS} {name}",
        "timeout": 900,
        "after": "model-tests",
        "known_issue": reason,
        "known_output": f"FAIL {name} ",
    }
    for name, reason in MODEL_MISSES.items()
] + [
    {
        "name": "model-efficiency",
        "command": f"make --no-print-directory -s -C model BUILD={BUILD}/model > /dev/null && "
                   f"{BUILD}/model/dtbxsim eff --seed 1 --crossings 1000000 --tracks 0.02 --noise 10000 "
                   f"--inefficiency 0.05 > {BUILD}/efficiency.txt && "
                   f"python3 -c \"import re,sys; t=open('{BUILD}/efficiency.txt').read(); "
                   f"v=float(re.search(r'four-layer <=30 deg +\\d+ / \\d+ +([0-9.]+) %', t).group(1)); "
                   f"print('four-layer tracks within 30 degrees, right crossing:', v, '%'); "
                   f"sys.exit(0 if v >= 95.0 else 1)\"",
        "timeout": 600,
    },
    {
        "name": "tb-short",
        "command": f"make --no-print-directory -C tb BUILD={BUILD}/tb JOBS=6 short",
        "timeout": 1200,
    },
    {
        "name": "tb-selftest",
        "command": f"make --no-print-directory -C tb BUILD={BUILD}/tb JOBS=2 selftest",
        "timeout": 900,
        "after": "tb-short",
    },
    {
        "name": "tb-eth-overflow",
        "command": f"make --no-print-directory -C tb BUILD={BUILD}/tb CASE=tb_eth_overflow run",
        "timeout": 900,
        "after": "tb-short",
    },
    {
        "name": "tb-bin-forward",
        "command": f"make --no-print-directory -C tb BUILD={BUILD}/tb JOBS=2 no-forward",
        "timeout": 900,
        "after": "tb-selftest",
    },
    {
        "name": "tb-long",
        "command": f"make --no-print-directory -C tb BUILD={BUILD}/tb JOBS=3 long",
        "timeout": 1200,
        "after": "tb-short",
    },
    {
        "name": "tb-engine-faults",
        "command": f"make --no-print-directory -C tb BUILD={BUILD}/tb JOBS=2 engine-faults",
        "timeout": 1500,
        "after": "tb-selftest",
    },
    {
        "name": "unit-readout",
        "command": f"BUILD={BUILD}/units sh tests/units/run_readout.sh",
        "timeout": 900,
    },
    {
        "name": "unit-eth",
        "command": f"make --no-print-directory -C tests/units BUILD={BUILD}/units eth eth-planted",
        "timeout": 900,
    },
    {
        "name": "unit-fifo",
        "command": f"make --no-print-directory -C tests/units BUILD={BUILD}/units fifo fifo-planted",
        "timeout": 300,
    },
    {
        "name": "unit-relock",
        "command": f"make --no-print-directory -C tests/units BUILD={BUILD}/units relock relock-planted",
        "timeout": 900,
    },
    {
        "name": "unit-bins-equiv",
        "command": f"make --no-print-directory -C tests/units BUILD={BUILD}/units bins-equiv",
        "timeout": 300,
    },
    {
        "name": "unit-bins-equiv-planted",
        "command": f"make --no-print-directory -C tests/units BUILD={BUILD}/units bins-equiv-planted",
        "timeout": 600,
    },
    {
        "name": "unit-vote",
        "command": f"make --no-print-directory -C tests/units BUILD={BUILD}/units vote",
        "timeout": 180,
    },
    {
        "name": "unit-vote-planted",
        "command": f"make --no-print-directory -C tests/units BUILD={BUILD}/units-planted vote-planted",
        "timeout": 180,
    },
    {
        "name": "unit-registers",
        "command": f"BUILD={BUILD}/units python3 tests/units/regs_tb.py && "
                   f"BUILD={BUILD}/units python3 tests/units/regs_tb.py --planted",
        "timeout": 1200,
    },
    {
        "name": "mutants-self-test",
        "command": f"python3 scripts/mutate.py self-test --scratch {BUILD}/mutants-self",
        "timeout": 300,
    },
    {
        "name": "mutants",
        "command": f"JOBS=1 python3 scripts/mutate.py run --scratch {BUILD}/mutants --jobs 3 --timeout 900",
        "timeout": 1500,
    },
]
