#!/usr/bin/env python3
import argparse
import json
import re
import sys


def clock_matches(name, wanted):
    plain = name.replace("$glbnet$", "")
    return plain == wanted or plain.endswith("." + wanted)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("log")
    parser.add_argument("--expect", action="append", default=[], help="clock=MHz that must be met")
    args = parser.parse_args()
    errors = []

    with open(args.report) as handle:
        report = json.load(handle)
    if "fmax" not in report or "utilization" not in report:
        sys.exit("report has no fmax or utilization section")
    with open(args.log) as handle:
        log = handle.read()

    # SETUP
    for name, figures in sorted(report["fmax"].items()):
        state = "met" if figures["achieved"] >= figures["constraint"] else "MISSED"
        print(f"{name:40s} {figures['achieved']:8.2f} MHz against {figures['constraint']:7.2f} MHz  {state}")
        if state != "met":
            errors.append(f"{name} misses its clock")

    for item in args.expect:
        wanted, target = item.split("=")
        hits = [n for n in report["fmax"] if clock_matches(n, wanted)]
        if not hits:
            errors.append(f"clock {wanted} is not in the report")
        for name in hits:
            if report["fmax"][name]["constraint"] < float(target):
                errors.append(f"{name} constrained below {target} MHz")

    # HOLD
    # nextpnr lists hold violations after its setup summary only when there are any, so an
    # absent list counts as none only where the setup summary is present
    holds = re.findall(r"Hold/min time violation.*", log)
    if holds:
        errors.append(f"{len(holds)} hold violations")
    if "Max frequency for clock" not in log:
        errors.append("log has no timing summary")
    if re.search(r"^ERROR:", log, re.MULTILINE):
        errors.append("nextpnr reported an error")

    for error in errors:
        print(error)
    print("timing: " + ("FAIL" if errors else "met"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
