#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

# Endpoints of one clock whose arrival comes within a margin of the period, grouped by
# register, from a nextpnr report written with --detailed-timing-report. With the routed
# netlist (--write) each group also lists the registers that start its fan-in cone.

SEQUENTIAL = ("TRELLIS_FF", "DP16KD", "TRELLIS_IO", "DCCA", "TRELLIS_RAMW", "EHXPLLL")


def register_name(cell):
    cell = cell.lstrip("$\\")
    cell = re.sub(r"_(TRELLIS|LUT4|CCU2C|DPRAM|RAMW|DP16KD).*", "", cell)
    return re.sub(r"\$.*", "", cell)


def endpoints(report, clock, limit):
    rows = []
    for net in report["detailed_net_timings"]:
        if clock not in net["event"]:
            continue
        for end in net["endpoints"]:
            if clock not in end["event"]:
                continue
            delay = end["delay"]
            arrival = delay[1] if isinstance(delay, list) else delay
            if arrival > limit:
                rows.append((arrival, end["cell"], end["port"]))
    return sorted(rows, reverse=True)


class Netlist:
    def __init__(self, path):
        module = next(iter(json.load(open(path))["modules"].values()))
        self.cells = module["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"].get(port, []):
                        self.driver[bit] = (name, port)

    def sources(self, cell, port, depth=14):
        seen, found, stack = set(), set(), [(cell, port, 0)]
        while stack:
            name, pin, level = stack.pop()
            for bit in self.cells[name]["connections"].get(pin, []):
                if bit not in self.driver or self.driver[bit] in seen:
                    continue
                seen.add(self.driver[bit])
                source, source_pin = self.driver[bit]
                kind = self.cells[source]["type"]
                if kind.startswith(SEQUENTIAL) or (kind == "TRELLIS_COMB" and source_pin.startswith("WD")):
                    found.add(register_name(source))
                elif level < depth:
                    for input_pin, direction in self.cells[source]["port_directions"].items():
                        if direction == "input" and not input_pin.startswith(("CLK", "WCK")):
                            stack.append((source, input_pin, level + 1))
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("clock", help="part of the clock net name, such as clk_core")
    parser.add_argument("period", type=float, help="ns")
    parser.add_argument("--margin", type=float, default=0.5, help="ns below the period")
    parser.add_argument("--netlist", help="routed netlist written by nextpnr --write")
    parser.add_argument("--groups", type=int, default=30)
    args = parser.parse_args()

    report = json.load(open(args.report))
    if "detailed_net_timings" not in report:
        sys.exit(f"{args.report}: no detailed_net_timings, run nextpnr with --detailed-timing-report")
    rows = endpoints(report, args.clock, args.period - args.margin)
    if not any(args.clock in net["event"] for net in report["detailed_net_timings"]):
        sys.exit(f"{args.report}: no endpoint of clock {args.clock}")
    netlist = Netlist(args.netlist) if args.netlist else None

    groups = collections.OrderedDict()
    for arrival, cell, port in rows:
        groups.setdefault(f"{register_name(cell)}.{port}", []).append((arrival, cell, port))
    print(f"{len(rows)} endpoints of {args.clock} above {args.period - args.margin:.2f} ns")
    for key, members in list(groups.items())[:args.groups]:
        line = f"{members[0][0]:6.2f} {len(members):4d}  {key}"
        if netlist:
            starts = set()
            for _, cell, port in members[:3]:
                starts |= netlist.sources(cell, port)
            line += "  <=  " + "; ".join(sorted(starts)[:10])
        print(line)


if __name__ == "__main__":
    main()
