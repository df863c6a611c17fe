# Result counting for the own checks
import sys

counts = {"passed": 0, "failed": 0}


def fail(message):
    counts["failed"] += 1
    print(f"FAIL {message}", flush=True)


def succeed(message):
    counts["passed"] += 1
    print(f"PASS {message}", flush=True)


def failures():
    return counts["failed"]


def finish():
    print(f"{counts['passed']} passed, {counts['failed']} failed", flush=True)
    sys.exit(1 if counts["failed"] else 0)
