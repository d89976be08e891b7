#!/usr/bin/env python3
import argparse
import json
import re
from collections import defaultdict

# nextpnr-ecp5 drives every constant input that it cannot fold into a LUT from one LUT,
# so the address and data bits that a shallow LUT RAM ties to 0 or 1 end up on a single
# net with thousands of loads across the device. Each LUT RAM gets a LUT of its own for
# those bits instead, which is placed beside it.
TIED_TYPES = {"TRELLIS_DPR16X4"}
INIT = {"0": "0" * 16, "1": "1" * 16}


def memory_name(cell_name):
    return re.sub(r"(\.\d+)+$", "", cell_name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="toe_top")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"][args.top]
    cells, netnames = module["cells"], module["netnames"]
    next_bit = 1 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))

    drivers = {}
    loads = defaultdict(int)
    for name, cell in list(cells.items()):
        if cell["type"] not in TIED_TYPES:
            continue
        group = memory_name(name)
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for index, bit in enumerate(bits):
                if bit not in INIT:
                    continue
                key = (group, bit)
                if key not in drivers:
                    drivers[key] = next_bit
                    next_bit += 1
                bits[index] = drivers[key]
                loads[key] += 1

    for (group, value), bit in sorted(drivers.items()):
        driver = f"{group}.tie{value}"
        cells[driver] = {
            "hide_name": 0,
            "type": "LUT4",
            "parameters": {"INIT": INIT[value]},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
            "connections": {"A": ["0"], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [bit]},
        }
        netnames[driver] = {"hide_name": 0, "bits": [bit], "attributes": {}}

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"tie_constants: {len(drivers)} drivers for {sum(loads.values())} constant inputs of LUT RAM")


if __name__ == "__main__":
    main()
