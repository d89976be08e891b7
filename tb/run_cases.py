#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time


def case_variant(path, forced):
    if forced:
        return forced
    with open(path) as handle:
        for line in handle:
            words = line.split('#')[0].split()
            if len(words) == 2 and words[0] == 'variant':
                return words[1]
    return 'A'


def run_case(path, args):
    name = os.path.splitext(os.path.basename(path))[0]
    variant = case_variant(path, args.variant)
    build = 'A-coverage' if args.coverage and variant == 'A' else variant
    build = 'B-coverage' if args.coverage and variant == 'B' else build
    build = f'{variant}-netlist' if args.netlist else build
    binary = os.path.join(args.build, build, 'Vtb_top')
    runs = os.path.join(args.build, 'runs-coverage' if args.coverage else 'runs-netlist' if args.netlist else 'runs')
    os.makedirs(runs, exist_ok=True)
    log_path = os.path.join(runs, f'{name}.log')
    command = [binary, f'+case={path}', '+verilator+rand+reset+2']
    if args.coverage:
        coverage = os.path.join(args.build, 'coverage')
        os.makedirs(coverage, exist_ok=True)
        command.append(f'+verilator+coverage+file+{os.path.join(coverage, name + ".dat")}')
    start = time.time()
    with open(log_path, 'w') as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = 'timeout'
    seconds = time.time() - start

    with open(log_path, errors='replace') as log:
        text = log.read()
    result = re.search(r'^RESULT (PASS|FAIL) .* after ([0-9.]+) us', text, re.M)
    if status == 'timeout':
        return name, False, f'no result after {args.timeout} s of wall time', seconds
    if not result:
        return name, False, f'no RESULT line, exit status {status}, see {log_path}', seconds
    passed = result.group(1) == 'PASS' and status == 0
    detail = f'{result.group(2)} us simulated, {seconds:.0f} s'
    if not passed:
        first = re.search(r'^ERROR .*$', text, re.M)
        detail += ': ' + (first.group(0) if first else f'exit status {status}')
    return name, passed, detail, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', required=True)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--variant')
    parser.add_argument('--coverage', action='store_true')
    parser.add_argument('--netlist', action='store_true')
    parser.add_argument('--timeout', type=int, default=1800)
    parser.add_argument('cases', nargs='*')
    args = parser.parse_args()

    if not args.cases:
        print('no test case given')
        print('0 passed, 1 failed')
        return 1

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, ok, detail, _ in pool.map(lambda path: run_case(path, args), args.cases):
            print(f'{name}: {"passed" if ok else "FAILED"} ({detail})', flush=True)
            if ok:
                passed += 1
            else:
                failed += 1
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
