#!/usr/bin/env python3
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# CLOCK TARGETS OF THE SPECIFICATION
TARGETS = {
    "osc_25m": 25.0,
    "clk_core": 90.0,
    "clk_mem": 125.0,
    "link_rx_clk_p": 300.0,
    "clk_lrx": 150.0,
    "clk_link_eclk": 300.0,
    "clk_link_eclk90": 300.0,
    "clk_ltx": 150.0,
    "rgmii0_rxc": 125.0,
    "rgmii1_rxc": 125.0,
    "rgmii2_rxc": 125.0,
    "rgmii3_rxc": 125.0,
}
FORBIDDEN = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops", "--no-tmdriv"]


def main():
    lpf = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "constraints" / "toe.lpf"
    makefile = Path(sys.argv[2]) if len(sys.argv) > 2 else ROOT / "Makefile"
    errors = []

    found = {}
    for number, text in enumerate(lpf.read_text().splitlines(), 1):
        if not text.strip().startswith("FREQUENCY"):
            continue
        match = re.fullmatch(r'\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHz\s*;\s*', text)
        if not match:
            errors.append(f"{lpf}:{number}: cannot parse frequency constraint")
            continue
        name = match.group(2).split(".")[-1]
        found[name] = float(match.group(3))

    for name, target in TARGETS.items():
        if name not in found:
            errors.append(f"no frequency constraint for {name}")
        elif found[name] < target:
            errors.append(f"{name} constrained at {found[name]:g} MHz, below {target:g} MHz")

    for number, text in enumerate(makefile.read_text().splitlines(), 1):
        for option in FORBIDDEN:
            if option in text:
                errors.append(f"{makefile}:{number}: {option} is not allowed")

    for error in errors:
        print(error)
    print("flow settings: " + ("FAIL" if errors else "ok"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
