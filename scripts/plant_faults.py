#!/usr/bin/env python3

import argparse
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults.tsv"
COLUMNS = ["id", "file", "line", "operator", "status"]

# FAULT OPERATORS
# Each takes the text of one line and returns the faulty line, or None where it does not apply.


def negate_condition(text):
    match = re.search(r"\bif\s*\((.*)\)", text)
    if not match or "else" in text[: match.start()]:
        return None
    return text[: match.start(1)] + "!(" + match.group(1) + ")" + text[match.end(1):]


def swap_logic(text):
    if "&&" in text:
        return text.replace("&&", "||", 1)
    if "||" in text:
        return text.replace("||", "&&", 1)
    return None


def off_by_one(text):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", text)
    if not match or "[" in text[: match.start()] and "]" in text[match.end():]:
        return None
    return text[: match.start()] + str(int(match.group(1)) + 1) + text[match.end():]


def flip_bit(text):
    if "1'b1" in text:
        return text.replace("1'b1", "1'b0", 1)
    if "1'b0" in text:
        return text.replace("1'b0", "1'b1", 1)
    return None


def drop_update(text):
    match = re.match(r"(\s*)(\w[\w\[\]\.]*)\s*<=\s*(.+);\s*$", text)
    if not match:
        return None
    return f"{match.group(1)}{match.group(2)} <= {match.group(2)};"


def lpf_io_type(text):
    if "IO_TYPE=LVDS" in text:
        return text.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", 1)
    if "IO_TYPE=LVCMOS33" in text:
        return text.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25", 1)
    return None


def lpf_frequency(text):
    match = re.search(r"FREQUENCY\s+(PORT|NET)\s+\"[^\"]+\"\s+([\d.]+)\s*MHz", text)
    if not match:
        return None
    slower = float(match.group(2)) / 2
    return text[: match.start(2)] + f"{slower:g}" + text[match.end(2):]


def flow_allow_fail(text):
    if "nextpnr-ecp5" not in text:
        return None
    return text.replace("nextpnr-ecp5", "nextpnr-ecp5 --timing-allow-fail", 1)


RTL_OPERATORS = {
    "negate-condition": negate_condition,
    "swap-logic": swap_logic,
    "off-by-one": off_by_one,
    "flip-bit": flip_bit,
    "drop-update": drop_update,
}
FLOW_OPERATORS = {
    "lpf-io-type": lpf_io_type,
    "lpf-frequency": lpf_frequency,
    "flow-allow-fail": flow_allow_fail,
}
OPERATORS = {**RTL_OPERATORS, **FLOW_OPERATORS}
RTL_FOLDERS = ["common", "mac", "rx", "tx", "sdram", "conntab", "tcp", "alloc"]


# TABLE
def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for number, text in enumerate(TABLE.read_text().splitlines(), 1):
        if number == 1:
            if text.split("\t") != COLUMNS:
                sys.exit(f"{TABLE}: unexpected header")
            continue
        fields = text.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"{TABLE}:{number}: cannot parse")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    lines = ["\t".join(COLUMNS)] + ["\t".join(row[c] for c in COLUMNS) for row in rows]
    TABLE.write_text("\n".join(lines) + "\n")


def is_code(text):
    stripped = text.strip()
    return bool(stripped) and not stripped.startswith(("//", "#", "/*", "*"))


def draw(args):
    rows = read_table()
    used = {(row["file"], row["line"]) for row in rows}
    generator = random.Random(args.seed)
    # RTL under a unit testbench; the host link and the I/O cells are reached only by the
    # top-level run
    rtl_files = sorted(p for folder in RTL_FOLDERS for p in (ROOT / "rtl" / folder).glob("*.sv")
                       if not p.name.endswith("_pkg.sv"))
    flow_files = [ROOT / "constraints" / "toe.lpf", ROOT / "Makefile"]
    groups = [(rtl_files, RTL_OPERATORS, args.rtl), (flow_files, FLOW_OPERATORS, args.flow)]
    next_id = len(rows) + 1

    for files, operators, count in groups:
        candidates = []
        for path in files:
            for text in path.read_text().splitlines():
                if not is_code(text):
                    continue
                for name, operator in operators.items():
                    if operator(text) is not None:
                        candidates.append((path.relative_to(ROOT).as_posix(), text.strip(), name))
        generator.shuffle(candidates)
        taken = 0
        for file, line, name in candidates:
            if taken == count:
                break
            if (file, line) in used:
                continue
            if sum(1 for t in (ROOT / file).read_text().splitlines() if t.strip() == line) != 1:
                continue
            rows.append({"id": f"F{next_id}", "file": file, "line": line, "operator": name, "status": "drawn"})
            used.add((file, line))
            next_id += 1
            taken += 1
        if taken < count:
            sys.exit("not enough candidate lines")

    write_table(rows)
    print(f"{TABLE.relative_to(ROOT)} has {len(rows)} rows")


# RUN
def plant(row, workspace):
    target = workspace / row["file"]
    lines = target.read_text().splitlines()
    matches = [i for i, t in enumerate(lines) if t.strip() == row["line"]]
    if len(matches) != 1:
        raise RuntimeError(f"{row['id']}: line found {len(matches)} times in {row['file']}")
    index = matches[0]
    faulty = OPERATORS[row["operator"]](lines[index])
    if faulty is None or faulty == lines[index]:
        raise RuntimeError(f"{row['id']}: operator {row['operator']} does not apply")
    lines[index] = faulty
    target.write_text("\n".join(lines) + "\n")


def run(args):
    rows = read_table()
    if len(rows) < 3 or not any(r["operator"] in FLOW_OPERATORS for r in rows):
        sys.exit("the fault table needs three rows, one in constraints or flow settings")
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True)

    def copy_tree(workspace):
        shutil.rmtree(workspace, ignore_errors=True)
        for name in tracked.stdout.splitlines():
            source = ROOT / name
            if source.is_file():
                (workspace / name).parent.mkdir(parents=True, exist_ok=True)
                shutil.copy2(source, workspace / name)

    def check(workspace):
        log = workspace / "check.log"
        with log.open("w") as output:
            result = subprocess.run(["make", "-C", str(workspace), "fault-check", f"BUILD={workspace}/build"],
                                    stdout=output, stderr=subprocess.STDOUT)
        return result.returncode, log

    # The checks must pass on the tree as it is, or a planted fault proves nothing
    baseline = Path(args.build).resolve() / "baseline"
    copy_tree(baseline)
    status, log = check(baseline)
    if status != 0:
        print(f"baseline fails the checks ({log})")
        print("0 passed, 1 failed")
        return 1

    missed = 0
    for row in rows:
        if row["status"] == "equivalent":
            print(f"{row['id']} equivalent, listed and not run")
            continue
        workspace = Path(args.build).resolve() / row["id"]
        copy_tree(workspace)
        plant(row, workspace)
        status, log = check(workspace)
        caught = status != 0
        missed += not caught
        print(f"{'PASS' if caught else 'FAIL'} {row['id']} {row['operator']} {row['file']}: "
              f"{'caught' if caught else 'missed'} ({log})")
    print(f"{len(rows) - missed} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl", type=int, default=2)
    draw_parser.add_argument("--flow", type=int, default=1)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--build", default=str(ROOT / "build" / "faults"))
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
