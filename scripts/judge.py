#!/usr/bin/env python3
import argparse
import re
import sys

PASS_FORMS = [re.compile(r"^PASS (\S+)"), re.compile(r"^(\S+): passed\b")]
FAIL_FORMS = [re.compile(r"^FAIL (\S+)"), re.compile(r"^(\S+): FAILED\b")]
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed")


def read_misses(path):
    misses = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 2)
            if len(fields) < 3:
                sys.exit(f"{path}:{number}: a miss needs a suite, a test name and a reason")
            misses[(fields[0], fields[1])] = fields[2]
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("suite")
    parser.add_argument("log")
    parser.add_argument("--misses", default="tests/known_misses.txt")
    parser.add_argument("--status", type=int, default=0, help="exit status of the runner")
    args = parser.parse_args()

    misses = read_misses(args.misses)
    passed, failed, summary = set(), set(), None
    with open(args.log, errors="replace") as handle:
        for line in handle:
            for form in PASS_FORMS:
                match = form.match(line)
                if match:
                    passed.add(match.group(1))
            for form in FAIL_FORMS:
                match = form.match(line)
                if match:
                    failed.add(match.group(1))
            match = SUMMARY.match(line)
            if match:
                summary = (int(match.group(1)), int(match.group(2)))

    errors = []
    if summary is None:
        errors.append(f"{args.suite}: the runner printed no summary line")
    elif summary[1] != len(failed) and summary[1] > 0 and not failed:
        errors.append(f"{args.suite}: failures counted but not named")
    if args.status != 0 and not failed:
        errors.append(f"{args.suite}: the runner exited with {args.status} and named no failing test")

    listed = {name for suite, name in misses if suite == args.suite}
    unexpected = sorted(failed - listed)
    fixed = sorted(listed & (passed - failed))
    absent = sorted(listed - passed - failed)
    for name in sorted(failed & listed):
        print(f"listed miss {args.suite} {name}: {misses[(args.suite, name)]}")
    for name in unexpected:
        errors.append(f"{args.suite} {name} failed and is not a listed miss")
    for name in fixed:
        errors.append(f"{args.suite} {name} passes now, take it off the list of misses")
    for name in absent:
        errors.append(f"{args.suite} {name} is a listed miss but did not run")

    for error in errors:
        print(error)
    total_passed = summary[0] if summary else len(passed - failed)
    print(f"{args.suite}: {total_passed} passed, {len(unexpected)} failed, {len(failed & listed)} listed misses")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
