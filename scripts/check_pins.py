#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

DEFAULT_IODB = '/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json'
PACKAGE = 'CABGA554'
TOTAL_PINS = 234
LVDS_BANKS = {2, 3, 6, 7}
VCCIO_OF = {
    'LVCMOS33': '3.3',
    'LVCMOS25': '2.5',
    'LVCMOS18': '1.8',
    'LVCMOS15': '1.5',
    'LVCMOS12': '1.2',
    'LVDS': '2.5',
}
ATTRIBUTES = {'IO_TYPE', 'DRIVE', 'SLEWRATE', 'PULLMODE', 'DIFFRESISTOR', 'OPENDRAIN', 'HYSTERESIS',
              'TERMINATION', 'CLAMP'}
OUTPUT_ONLY = {'DRIVE', 'SLEWRATE', 'OPENDRAIN'}
COMPLEMENT = {'A': 'B', 'C': 'D'}

# Clock inputs and the pad functions they may use
OSC_PORT = 'osc_25m'
CLOCK_PADS = [
    (re.compile(r'osc_25m$'), re.compile(r'PCLKT0_0$')),
    (re.compile(r'link_rx_clk_p$'), re.compile(r'PCLKT3_0$')),
    (re.compile(r'rgmii\d+_rxc$'), re.compile(r'(PCLK[TC]|GR_PCLK)\d_\d$')),
]

LOCATE_RE = re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"$')
IOBUF_RE = re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)$')
FREQUENCY_RE = re.compile(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHz$')
BANK_RE = re.compile(r'BANK\s+(\d+)\s+VCCIO\s+([0-9.]+)\s+V$')
RANGE_RE = re.compile(r'^(\w+)\[(\d+):(\d+)\]$')


class Checker:
    def __init__(self):
        self.errors = []

    def error(self, message):
        self.errors.append(message)


def load_iodb(path, checker):
    with open(path) as handle:
        database = json.load(handle)
    if PACKAGE not in database.get('packages', {}):
        checker.error(f'{path}: package {PACKAGE} missing')
        return {}, {}
    metadata = {(m['row'], m['col'], m['pio']): m for m in database['pio_metadata']}
    balls = {}
    by_site = {}
    for ball, location in database['packages'][PACKAGE].items():
        key = (location['row'], location['col'], location['pio'])
        info = metadata.get(key)
        if info is None:
            checker.error(f'{path}: ball {ball} has no bank in the database')
            continue
        balls[ball] = {'row': key[0], 'col': key[1], 'pad': key[2], 'bank': info['bank'],
                       'function': info.get('function', '')}
        by_site[key] = ball
    return balls, by_site


def expand(name, width):
    match = RANGE_RE.match(name)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        if high - low + 1 != width:
            return None
        return [f'{base}[{i}]' for i in range(low, high + 1)]
    if width != 1:
        return None
    return [name]


def load_port_table(path, checker):
    # First simple table after the "Top-level ports" heading
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == 'Top-level ports')
    except StopIteration:
        checker.error(f'{path}: no "Top-level ports" section')
        return {}
    rules = [i for i in range(start + 2, len(lines)) if re.match(r'^=+(\s+=+)+\s*$', lines[i])]
    if len(rules) < 3:
        checker.error(f'{path}: port table not found')
        return {}
    ports = {}
    for number in range(rules[1] + 1, rules[2]):
        line = lines[number].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[1].isdigit() or fields[2] not in ('input', 'output', 'inout'):
            checker.error(f'{path}:{number + 1}: cannot parse port row "{line}"')
            continue
        bits = expand(fields[0], int(fields[1]))
        if bits is None:
            checker.error(f'{path}:{number + 1}: width {fields[1]} does not match "{fields[0]}"')
            continue
        for bit in bits:
            if bit in ports:
                checker.error(f'{path}:{number + 1}: port {bit} listed twice')
            ports[bit] = fields[2]
    return ports


def load_pin_list(path, checker):
    # Pin list table of the plan: port, ball (true/complement), bank, pad, standard, ...
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == 'Pin list')
    except StopIteration:
        checker.error(f'{path}: no "Pin list" section')
        return {}
    rules = [i for i in range(start + 2, len(lines)) if re.match(r'^=+(\s+=+)+\s*$', lines[i])]
    if len(rules) < 3:
        checker.error(f'{path}: pin list table not found')
        return {}
    listed = {}
    for number in range(rules[1] + 1, rules[2]):
        fields = lines[number].split()
        if len(fields) < 5:
            checker.error(f'{path}:{number + 1}: cannot parse pin row "{lines[number].strip()}"')
            continue
        listed[fields[0]] = (fields[1].split('/')[0], fields[4], number + 1)
    return listed


def load_netlist(path, top, checker):
    with open(path) as handle:
        netlist = json.load(handle)
    module = netlist.get('modules', {}).get(top)
    if module is None:
        checker.error(f'{path}: module {top} missing')
        return {}, set()
    direction = {'input': 'input', 'output': 'output', 'inout': 'inout'}
    ports = {}
    for name, port in module['ports'].items():
        width = len(port['bits'])
        for i in range(width):
            ports[f'{name}[{i}]' if width > 1 else name] = direction[port['direction']]
    return ports, set(module.get('netnames', {}))


def parse_lpf(path, checker):
    locates, iobufs, frequencies, banks = {}, {}, [], {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, raw in enumerate(lines, 1):
        line = raw.split('#', 1)[0].split('//', 1)[0].strip()
        if not line:
            continue
        where = f'{path}:{number}'
        if not line.endswith(';') or line.count(';') != 1:
            checker.error(f'{where}: unparsed line "{raw.strip()}"')
            continue
        statement = line[:-1].strip()
        match = LOCATE_RE.match(statement)
        if match:
            port, ball = match.groups()
            if port in locates:
                checker.error(f'{where}: {port} located twice')
            locates[port] = (ball, where)
            continue
        match = IOBUF_RE.match(statement)
        if match:
            port = match.group(1)
            attributes = {}
            for pair in match.group(2).split():
                key, value = pair.split('=', 1)
                if key not in ATTRIBUTES:
                    checker.error(f'{where}: unknown attribute {key}')
                if key in attributes:
                    checker.error(f'{where}: attribute {key} given twice')
                attributes[key] = value
            if port in iobufs:
                checker.error(f'{where}: IOBUF for {port} given twice')
            iobufs[port] = (attributes, where)
            continue
        match = FREQUENCY_RE.match(statement)
        if match:
            frequencies.append((match.group(1), match.group(2), float(match.group(3)), where))
            continue
        match = BANK_RE.match(statement)
        if match:
            bank = int(match.group(1))
            if bank in banks:
                checker.error(f'{where}: bank {bank} given twice')
            banks[bank] = (match.group(2), where)
            continue
        checker.error(f'{where}: unparsed line "{raw.strip()}"')
    return locates, iobufs, frequencies, banks


def check(args):
    checker = Checker()
    balls, by_site = load_iodb(args.iodb, checker)
    ports = load_port_table(args.ports, checker)
    locates, iobufs, frequencies, banks = parse_lpf(args.lpf, checker)
    netnames = None
    if args.netlist:
        netlist_ports, netnames = load_netlist(args.netlist, args.top, checker)
        for port in sorted(set(ports) | set(netlist_ports)):
            if port not in netlist_ports:
                checker.error(f'{args.netlist}: {args.top} has no port {port}')
            elif port not in ports:
                checker.error(f'{args.netlist}: port {port} of {args.top} is not in the port table')
            elif ports[port] != netlist_ports[port]:
                checker.error(f'{args.netlist}: {port} is {netlist_ports[port]}, the table says {ports[port]}')

    # PIN LIST OF THE PLAN AGAINST CONSTRAINTS
    listed = load_pin_list(args.ports, checker)
    for port in sorted(set(listed) | set(locates)):
        if port not in locates:
            checker.error(f'{args.ports}:{listed[port][2]}: {port} is in the pin list but not constrained')
        elif port not in listed:
            checker.error(f'{locates[port][1]}: {port} is missing from the pin list of {args.ports}')
        else:
            standard = iobufs.get(port, ({}, ''))[0].get('IO_TYPE')
            if listed[port][0] != locates[port][0] or listed[port][1] != standard:
                checker.error(f'{args.ports}:{listed[port][2]}: {port} listed on {listed[port][0]} as '
                              f'{listed[port][1]}, constrained on {locates[port][0]} as {standard}')

    # PORTS AGAINST CONSTRAINTS
    for port in sorted(ports):
        if port not in locates:
            checker.error(f'port {port} has no LOCATE')
        if port not in iobufs:
            checker.error(f'port {port} has no IOBUF')
    for port, (ball, where) in locates.items():
        if port not in ports:
            checker.error(f'{where}: {port} is not a top-level port')
        if port not in iobufs:
            checker.error(f'{where}: {port} has no IOBUF')
    for port, (attributes, where) in iobufs.items():
        if port not in locates:
            checker.error(f'{where}: IOBUF for {port}, which has no LOCATE')

    # BALLS, PAIRS AND STANDARDS
    used = {}
    bank_vccio = {}
    pin_count = 0
    for port, (ball, where) in sorted(locates.items()):
        info = balls.get(ball)
        if info is None:
            checker.error(f'{where}: ball {ball} of {port} is not a user I/O of {PACKAGE}')
            continue
        attributes = iobufs.get(port, ({}, where))[0]
        standard = attributes.get('IO_TYPE')
        direction = ports.get(port, 'input')
        if standard is None:
            checker.error(f'{where}: {port} has no IO_TYPE')
            continue
        if standard not in VCCIO_OF:
            checker.error(f'{where}: {port} uses unsupported IO_TYPE {standard}')
            continue
        claimed = [ball]
        if standard == 'LVDS':
            if not port.endswith('_p') and not re.search(r'_p\[\d+\]$', port):
                checker.error(f'{where}: LVDS port {port} must be the _p side')
            if info['bank'] not in LVDS_BANKS:
                checker.error(f'{where}: LVDS {port} on {ball} in bank {info["bank"]}, only banks 2, 3, 6 and 7')
            if direction != 'input' and info['pad'] != 'A':
                checker.error(f'{where}: LVDS output {port} on {ball} pad {info["pad"]}, true LVDS drivers are on A/B pads')
            if info['pad'] not in COMPLEMENT:
                checker.error(f'{where}: LVDS {port} on {ball} pad {info["pad"]}, not the true side of a pair')
            else:
                partner = by_site.get((info['row'], info['col'], COMPLEMENT[info['pad']]))
                if partner is None:
                    checker.error(f'{where}: LVDS {port} on {ball} has no complement ball in {PACKAGE}')
                else:
                    claimed.append(partner)
            if 'DIFFRESISTOR' in attributes and direction != 'input':
                checker.error(f'{where}: DIFFRESISTOR on LVDS output {port}')
        elif 'DIFFRESISTOR' in attributes:
            checker.error(f'{where}: DIFFRESISTOR on single-ended {port}')
        if 'DRIVE' in attributes and standard != 'LVCMOS33':
            checker.error(f'{where}: DRIVE on {standard} {port}, Trellis sets it on 3.3 V pins only')
        if direction == 'input':
            for key in sorted(OUTPUT_ONLY & set(attributes)):
                checker.error(f'{where}: {key} on input {port}')
        for claimed_ball in claimed:
            if claimed_ball in used:
                checker.error(f'{where}: ball {claimed_ball} of {port} already used by {used[claimed_ball]}')
            used[claimed_ball] = port
            pin_count += 1
        vccio = VCCIO_OF[standard]
        bank = info['bank']
        previous = bank_vccio.setdefault(bank, (vccio, port))
        if previous[0] != vccio:
            checker.error(f'{where}: {port} needs VCCIO {vccio} V in bank {bank}, '
                          f'{previous[1]} needs {previous[0]} V')
        declared = banks.get(bank)
        if declared is None:
            checker.error(f'{where}: bank {bank} of {port} has no BANK VCCIO line')
        elif declared[0] != vccio:
            checker.error(f'{where}: {port} needs VCCIO {vccio} V, bank {bank} is declared {declared[0]} V')

    # CLOCK INPUTS
    frequency_ports = {}
    for kind, name, mhz, where in frequencies:
        if kind == 'PORT':
            if name not in ports:
                checker.error(f'{where}: FREQUENCY PORT {name} is not a top-level port')
            elif ports[name] != 'input':
                checker.error(f'{where}: FREQUENCY PORT {name} is not an input')
            frequency_ports[name] = where
            ball = locates.get(name, (None,))[0]
            function = balls.get(ball, {}).get('function', '')
            if ball in balls and 'PCLK' not in function:
                checker.error(f'{where}: clock {name} on {ball}, which is not clock-capable')
        elif netnames is not None and name not in netnames:
            checker.error(f'{where}: FREQUENCY NET {name} is not a net of {args.top}')
    for port in sorted(ports):
        for port_pattern, pad_pattern in CLOCK_PADS:
            if not port_pattern.match(port):
                continue
            if port not in frequency_ports:
                checker.error(f'clock input {port} has no FREQUENCY PORT')
            ball = locates.get(port, (None,))[0]
            if ball in balls and not pad_pattern.match(balls[ball]['function']):
                checker.error(f'clock input {port} on {ball} ({balls[ball]["function"] or "no clock function"}), '
                              f'needs {pad_pattern.pattern.rstrip("$")}')
    if OSC_PORT not in ports:
        checker.error(f'oscillator port {OSC_PORT} missing from the port table')

    # TOTAL
    if pin_count != args.total:
        checker.error(f'{pin_count} pins constrained, the specification has {args.total}')

    for message in checker.errors:
        print(f'error: {message}')
    if checker.errors:
        print(f'check_pins: {len(checker.errors)} errors')
        return 1
    summary = ', '.join(f'bank {bank} {vccio} V' for bank, (vccio, _) in sorted(bank_vccio.items()))
    print(f'check_pins: {pin_count} pins, {len(locates)} ports, {summary}')
    return 0


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description='Check the pin constraints against the Trellis database.')
    parser.add_argument('--lpf', default=os.path.join(root, 'constraints', 'toe.lpf'))
    parser.add_argument('--ports', default=os.path.join(root, 'doc', 'pins.rst'))
    parser.add_argument('--iodb', default=DEFAULT_IODB)
    parser.add_argument('--netlist', help='yosys JSON of the top level, to compare ports and clock nets')
    parser.add_argument('--top', default='toe_top')
    parser.add_argument('--total', type=int, default=TOTAL_PINS)
    args = parser.parse_args()
    for path in (args.lpf, args.ports, args.iodb) + ((args.netlist,) if args.netlist else ()):
        if not os.path.isfile(path):
            print(f'error: {path} not found')
            return 1
    try:
        return check(args)
    except (OSError, ValueError, KeyError) as failure:
        print(f'error: {failure}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
