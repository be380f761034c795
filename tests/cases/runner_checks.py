# ============================================================================
# runner_checks.py  Checks that tests/run.py must count as failed
# ============================================================================

# One check passes and each of the others fails in its own way, except the
# known issue that fails as listed, which is counted apart. The runner
# self-test expects exactly "1 passed, 6 failed".

CHECKS = [
    {"name": "passes", "command": "echo fine", "timeout": 10},
    {"name": "exit-status", "command": "echo broken; exit 3", "timeout": 10},
    {"name": "time-out", "command": "echo waiting; sleep 30", "timeout": 1},
    {"name": "silent", "command": "true", "timeout": 10},
    {"name": "missing-output", "command": "echo done", "timeout": 10,
     "outputs": ["tests/cases/no_such_output.txt"]},
    {"name": "known-and-failing", "command": "echo still broken; exit 1", "timeout": 10,
     "known_issue": "counted apart", "known_output": "still broken"},
    {"name": "known-but-passing", "command": "echo fixed", "timeout": 10,
     "known_issue": "must be removed from the list", "known_output": "fixed"},
    {"name": "known-other-cause", "command": "echo no such file; exit 2", "timeout": 10,
     "known_issue": "fails, but not as listed", "known_output": "still broken"},
]
