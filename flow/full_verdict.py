#!/usr/bin/env python3
import argparse
import os
import re
import sys


def closing(path, pattern):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError:
        return None
    match = re.fullmatch(pattern, lines[-1]) if lines else None
    return match.group(1) if match else None


def seed_verdict(directory):
    setup = closing(os.path.join(directory, "timing.txt"), r"timing_report: (PASS|FAIL)")
    hold = closing(os.path.join(directory, "hold.txt"), r"hold: (PASS|FAIL)\b.*")
    reasons = []
    if setup != "PASS":
        reasons.append("setup " + (setup or "not reported"))
    if hold != "PASS":
        reasons.append("hold " + (hold or "not reported"))
    return reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", nargs="+", required=True, metavar="DIR",
                        help="place-and-route folders, the committed seed first")
    parser.add_argument("--checks", required=True, metavar="DIR",
                        help="folder of <check>.result files, each '<check> passed' or '<check> FAILED'")
    parser.add_argument("--expect", nargs="+", default=[], metavar="CHECK", help="checks that must have a result")
    args = parser.parse_args()

    failures = []
    passing = []
    for position, directory in enumerate(args.seeds):
        role = "committed" if position == 0 else "other"
        reasons = seed_verdict(directory)
        if reasons:
            print(f"  {role:9s} FAIL  {directory}: {', '.join(reasons)}")
        else:
            print(f"  {role:9s} PASS  {directory}")
            passing.append(position)
    if 0 not in passing:
        failures.append("the committed seed misses setup or hold")
    if not [position for position in passing if position > 0]:
        failures.append("no other seed meets setup and hold")
    failed_seeds = [directory for position, directory in enumerate(args.seeds) if position not in passing]
    print("seeds that failed: " + (" ".join(failed_seeds) if failed_seeds else "none"))

    for check in args.expect:
        verdict = closing(os.path.join(args.checks, f"{check}.result"), re.escape(check) + r" (passed|FAILED)\b.*")
        if verdict != "passed":
            failures.append(f"{check}: {verdict or 'no result'}")
            print(f"  check {check:20s} {verdict or 'no result'}")
        else:
            print(f"  check {check:20s} passed")

    for failure in failures:
        print(f"  FAIL {failure}")
    print("full: " + ("PASS" if not failures else "FAIL"))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
