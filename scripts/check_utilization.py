#!/usr/bin/env python3
import re
import sys

# Cells that must fit the device, as nextpnr names them in its utilisation table
CHECKED = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "EHXPLLL", "DCCA"]


def main():
    name, log = sys.argv[1], sys.argv[2]
    with open(log) as handle:
        text = handle.read()
    start = text.find("Device utilisation:")
    if start < 0:
        print(f"FAIL {name} utilisation: no utilisation table in {log}")
        print("0 passed, 1 failed")
        return 1
    found = {}
    for cell, used, available in re.findall(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)", text[start:], re.M):
        found.setdefault(cell, (int(used), int(available)))
    over = []
    for cell in CHECKED:
        if cell not in found:
            over.append(f"{cell} missing from the table")
            continue
        used, available = found[cell]
        print(f"{name} {cell:14s} {used:7d} of {available:7d} {100 * used / available:5.1f}%")
        if used > available:
            over.append(f"{cell} {used} of {available}")
    if over:
        print(f"FAIL {name} utilisation: " + ", ".join(over))
        print("0 passed, 1 failed")
        return 1
    print(f"PASS {name} utilisation")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
