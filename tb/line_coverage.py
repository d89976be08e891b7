#!/usr/bin/env python3
import argparse
import collections
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--root', required=True)
    parser.add_argument('--target', type=float, default=90.0)
    parser.add_argument('data', nargs='+')
    args = parser.parse_args()

    data = [path for path in args.data if os.path.exists(path)]
    if not data:
        print('no coverage data')
        return 1
    info = os.path.join(os.path.dirname(data[0]), 'merged.info')
    subprocess.run(['verilator_coverage', '--write-info', info] + data, check=True)

    lines = collections.defaultdict(dict)
    current = None
    with open(info) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith('SF:'):
                current = os.path.realpath(line[3:])
            elif line.startswith('DA:') and current:
                number, count = line[3:].split(',')[:2]
                lines[current][int(number)] = max(lines[current].get(int(number), 0), int(count))

    rtl = os.path.realpath(os.path.join(args.root, 'rtl')) + os.sep
    total = hit = 0
    folders = collections.defaultdict(lambda: [0, 0])
    print(f'{"file":40} {"lines":>6} {"hit":>6} {"cover":>7}')
    for path in sorted(lines):
        if not path.startswith(rtl):
            continue
        counts = lines[path]
        file_hit = sum(1 for count in counts.values() if count > 0)
        total += len(counts)
        hit += file_hit
        folder = folders[path[len(rtl):].split(os.sep)[0]]
        folder[0] += len(counts)
        folder[1] += file_hit
        print(f'{path[len(rtl):]:40} {len(counts):6} {file_hit:6} {100.0 * file_hit / len(counts):6.1f}%')
    if total == 0:
        print('no line of rtl/ in the coverage data')
        return 1
    print()
    print(f'{"folder":40} {"lines":>6} {"hit":>6} {"cover":>7}')
    for name, (folder_lines, folder_hit) in sorted(folders.items()):
        print(f'{name:40} {folder_lines:6} {folder_hit:6} {100.0 * folder_hit / folder_lines:6.1f}%')
    cover = 100.0 * hit / total
    print(f'{"rtl/ total":40} {total:6} {hit:6} {cover:6.1f}%')
    print(f'line coverage {cover:.1f}%, target {args.target:.0f}%: {"met" if cover >= args.target else "not met"}')
    return 0 if cover >= args.target else 1


if __name__ == '__main__':
    sys.exit(main())
