#!/usr/bin/env python3
import argparse
import re
import sys

# Result lines of the runners: "PASS <text>", "FAIL <text>", "<name>: passed", "<name>: FAILED"
PASS_FORMS = [re.compile(r"^PASS (.+)$"), re.compile(r"^(\S+): passed\b")]
FAIL_FORMS = [re.compile(r"^FAIL (.+)$"), re.compile(r"^(\S+): FAILED\b")]
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed")


def read_misses(path, suite):
    misses = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not all(f.strip() for f in fields):
                sys.exit(f"{path}:{number}: a miss is a suite, a result prefix and a reason, separated by tabs")
            if fields[0] == suite:
                misses.append((fields[1], fields[2]))
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("suite")
    parser.add_argument("log")
    parser.add_argument("--misses", default="tests/known_misses.txt")
    parser.add_argument("--status", type=int, default=0, help="exit status of the runner")
    args = parser.parse_args()

    misses = read_misses(args.misses, args.suite)
    passed, failed, summary = [], [], None
    with open(args.log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            for form in PASS_FORMS:
                match = form.match(line)
                if match:
                    passed.append(match.group(1))
            for form in FAIL_FORMS:
                match = form.match(line)
                if match:
                    failed.append(match.group(1))
            match = SUMMARY.match(line)
            if match:
                summary = (int(match.group(1)), int(match.group(2)))

    errors = []
    if summary is None:
        errors.append(f"{args.suite}: the runner printed no summary line")
    elif summary[1] > 0 and not failed:
        errors.append(f"{args.suite}: failures counted but not named")
    if args.status != 0 and not failed:
        errors.append(f"{args.suite}: the runner exited with {args.status} and named no failing test")

    listed, unexpected = [], []
    for result in failed:
        hits = [reason for prefix, reason in misses if result.startswith(prefix)]
        if hits:
            listed.append(result)
            print(f"listed miss {args.suite} {result}: {hits[0]}")
        else:
            unexpected.append(result)
            errors.append(f"{args.suite} {result} failed and is not a listed miss")
    for prefix, _ in misses:
        if not any(result.startswith(prefix) for result in failed):
            errors.append(f"{args.suite} {prefix} is a listed miss that did not fail, take it off the list")

    for error in errors:
        print(error)
    total_passed = summary[0] if summary else len(passed)
    print(f"{args.suite}: {total_passed} passed, {len(unexpected)} failed, {len(listed)} listed misses")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
