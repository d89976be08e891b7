#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict, deque

FLOP_TYPES = {'$dff', '$dffe', '$adff', '$adffe', '$aldff', '$aldffe', '$sdff', '$sdffe', '$sdffce',
              '$dffsr', '$dffsre'}
LATCH_TYPES = {'$dlatch', '$adlatch', '$dlatchsr', '$sr'}
BITWISE_TYPES = {'$and', '$or', '$xor', '$xnor', '$not', '$pos', '$buf'}
CARRY_TYPES = {'$add', '$sub', '$neg'}

# ECP5 primitives: DDR cells by clock pin, clocked outputs and sampled inputs
DDR_CELLS = {
    'IDDRX1F': ('SCLK', ['Q0', 'Q1'], []),
    'IDDRX2F': ('SCLK', ['Q0', 'Q1', 'Q2', 'Q3'], ['ALIGNWD']),
    'ODDRX1F': ('SCLK', [], ['D0', 'D1']),
    'ODDRX2F': ('SCLK', [], ['D0', 'D1', 'D2', 'D3']),
}
CLOCK_SOURCES = {
    'EHXPLLL': ['CLKOP', 'CLKOS', 'CLKOS2', 'CLKOS3'],
    'CLKDIVF': ['CDIVX'],
}
CLOCK_BUFFERS = {'ECLKSYNCB': ('ECLKI', 'ECLKO'), 'DCCA': ('CLKI', 'CLKO')}
DELAY_CELLS = {'DELAYF': ('A', 'Z', 'CFLAG'), 'DELAYG': ('A', 'Z', None)}
UNCLOCKED_OUTPUTS = {'EHXPLLL': ['LOCK', 'INTLOCK']}

# Listed synchronizers. A first stage may sample any domain. A held value may be read in
# another domain by the named registers of its own instance, or by any register where the
# holding module hands it out under its handshake.
FIRST_STAGES = {('sync_level', 'meta')}
HELD_VALUES = {
    'cdc_value': ({'held'}, {'dest_value', 'dest_update'}),
    'link_handshake': ({'held'}, {'dest_value'}),
    'async_fifo': ({'memory'}, {'read_data'}),
    'link_fifo': ({'memory'}, {'read_data', 'stage_data'}),
    'mac_counters': ({'copy'}, None),
    'link_counters': ({'copy'}, None),
}

MODULE_RE = re.compile(r'^\s*module\s+(\w+)')
ENDMODULE_RE = re.compile(r'^\s*endmodule\b')
SRC_RE = re.compile(r'([^|:]+):(\d+)')
WAIVER_PATTERN_RE = re.compile(r'[\w.\[\]*$]+')


class CheckError(Exception):
    pass


class Waiver:
    def __init__(self, place, reader, reset, reason):
        self.place = place
        self.text = reader + (f' ({reset})' if reset else '')
        self.reader = glob_regex(reader)
        self.reset = glob_regex(reset) if reset else None
        self.reason = reason
        self.readers = set()
        self.count = 0

    def matches(self, reader, resets):
        if not self.reader.fullmatch(reader):
            return False
        return self.reset is None or all(self.reset.fullmatch(name) for name in resets)


def glob_regex(pattern):
    # Only * is a wildcard, because brackets in a pattern are the indices of generate blocks
    return re.compile('.*'.join(re.escape(part) for part in pattern.split('*')))


def read_waivers(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f'waiver file {path}: {error.strerror}')

    waivers, errors = [], []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith('#'):
            continue
        fields, _, reason = text.partition(':')
        patterns = fields.split()
        place = f'{path}:{number}'
        if not 1 <= len(patterns) <= 2 or not all(WAIVER_PATTERN_RE.fullmatch(p) for p in patterns):
            errors.append(f'{place}: not a waiver: {text}')
        elif not reason.strip():
            errors.append(f'{place}: waiver of {patterns[0]} gives no reason')
        else:
            waivers.append(Waiver(place, patterns[0], patterns[1] if len(patterns) > 1 else None,
                                  reason.strip()))
    if errors:
        raise CheckError('\n  '.join(['bad waiver file'] + errors))
    return waivers


def run_yosys(files, top, parameters, netlist, log):
    datdir = subprocess.run(['yosys-config', '--datdir'], capture_output=True, text=True, check=True)
    cells = os.path.join(datdir.stdout.strip(), 'ecp5', 'cells_bb.v')
    overrides = ' '.join(f'-G {p}' for p in parameters)
    script = (f"read_slang {cells} {' '.join(files)} --top {top} {overrides}; "
              f"proc; flatten; opt_clean; write_json {netlist}")
    result = subprocess.run(['yosys', '-q', '-l', log, '-p', script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        tail = (result.stdout + result.stderr).strip().splitlines()[-20:]
        raise CheckError('yosys failed:\n  ' + '\n  '.join(tail))


def module_lines(files):
    spans = defaultdict(list)
    for path in files:
        current, start = None, 0
        try:
            with open(path, errors='replace') as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise CheckError(f'{path}: {error.strerror}')
        for number, line in enumerate(lines, 1):
            match = MODULE_RE.match(line)
            if match:
                current, start = match.group(1), number
            elif ENDMODULE_RE.match(line) and current:
                spans[os.path.abspath(path)].append((start, number, current))
                current = None
    return spans


class Design:
    def __init__(self, netlist, top, files):
        try:
            with open(netlist) as handle:
                data = json.load(handle)
            self.module = data['modules'][top]
            self.cells = self.module['cells']
            self.netnames = self.module['netnames']
            self.ports = self.module['ports']
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise CheckError(f'{netlist}: not a netlist of {top} ({error})')
        self.spans = module_lines(files)
        self.names = {}
        self.driver = {}
        self.inputs = set()
        self.memory_writers = defaultdict(list)
        self.memory_module = {}
        self.index_names()
        self.index_drivers()

    # NAMES
    def index_names(self):
        ranked = {}
        for name, net in self.netnames.items():
            rank = (net.get('hide_name', 0), name.startswith('$'), name.count('.'), len(name))
            for position, bit in enumerate(net['bits']):
                if isinstance(bit, str):
                    continue
                label = name if len(net['bits']) == 1 else f'{name}[{position + net.get("offset", 0)}]'
                if bit not in ranked or rank < ranked[bit]:
                    ranked[bit] = rank
                    self.names[bit] = label

    def bit_name(self, bit):
        return self.names.get(bit, f'net {bit}')

    def net_bits(self, name):
        match = re.match(r'^(.*)\[(\d+)\]$', name)
        if name in self.netnames:
            return [b for b in self.netnames[name]['bits'] if not isinstance(b, str)]
        if match and match.group(1) in self.netnames:
            net = self.netnames[match.group(1)]
            position = int(match.group(2)) - net.get('offset', 0)
            if 0 <= position < len(net['bits']):
                return [net['bits'][position]]
        raise CheckError(f'net {name} not found in the netlist')

    def source_module(self, cell):
        source = cell.get('attributes', {}).get('src', '')
        for path, line in SRC_RE.findall(source):
            path = os.path.abspath(path.strip())
            for start, end, name in self.spans.get(path, []):
                if start <= int(line) <= end:
                    return name
        return None

    # CONNECTIVITY
    def index_drivers(self):
        for name, port in self.ports.items():
            for bit in port['bits']:
                if isinstance(bit, str):
                    continue
                if port['direction'] in ('input', 'inout'):
                    self.inputs.add(bit)
        for name, cell in self.cells.items():
            kind = cell['type']
            if kind in LATCH_TYPES:
                raise CheckError(f'latch {cell_label(name)} is not supported')
            directions = cell.get('port_directions', {})
            for port, bits in cell['connections'].items():
                if port not in directions:
                    raise CheckError(f'{cell_label(name)} has no direction for port {port}')
                if directions[port] == 'output':
                    for position, bit in enumerate(bits):
                        if not isinstance(bit, str):
                            self.driver[bit] = (name, port, position)
            if kind in ('$memwr', '$memwr_v2'):
                self.memory_writers[cell['parameters']['MEMID']].append(name)
            if kind in ('$memrd', '$memrd_v2'):
                self.memory_module.setdefault(cell['parameters']['MEMID'], self.source_module(cell))


def cell_label(name):
    name = name.replace('$flatten\\', '').replace('$driver$', '')
    name = re.sub(r'\\', '', name)
    return re.sub(r'\.\$', '.', name)


def split_path(label):
    label = re.sub(r'\[\d+:\d+\]$', '', label)
    if '.' not in label:
        return '', label
    scope, signal = label.rsplit('.', 1)
    return scope, signal


def parameter_int(cell, name):
    value = cell['parameters'].get(name, '0')
    try:
        return int(value, 2)
    except ValueError:
        return 0


def comb_inputs(cell, port, position):
    kind = cell['type']
    links = cell['connections']

    def pick(name, index):
        bits = links.get(name, [])
        if index < len(bits):
            return [bits[index]]
        if bits and parameter_int(cell, name + '_SIGNED'):
            return [bits[-1]]
        return []

    if kind in BITWISE_TYPES:
        return pick('A', position) + pick('B', position)
    if kind == '$mux':
        return pick('A', position) + pick('B', position) + links['S']
    if kind == '$bwmux':
        return pick('A', position) + pick('B', position) + pick('S', position)
    if kind == '$tribuf':
        return pick('A', position) + links['EN']
    if kind == '$pmux':
        width = len(links['A'])
        b_bits = links['B']
        return [links['A'][position]] + b_bits[position::width] + links['S']
    if kind in CARRY_TYPES:
        result = []
        for name in ('A', 'B'):
            bits = links.get(name, [])
            result += bits[:position + 1]
            if position >= len(bits) and bits:
                result.append(bits[-1])
        return result
    directions = cell.get('port_directions', {})
    return [bit for name, bits in links.items()
            if name != port and directions.get(name, 'input') == 'input' for bit in bits]


class Checker:
    def __init__(self, design, domain_resets, board_resets):
        self.design = design
        self.clock_of = {}
        self.clock_names = {}
        self.flops = {}
        self.readers = []
        self.roots_memo = {}
        self.keys_memo = {}
        self.atoms = {}
        self.expanding = set()
        self.release_memo = {}
        self.classify_cells()
        self.exempt = defaultdict(set)
        self.board = set()
        for name in board_resets:
            for bit in design.net_bits(name):
                self.board |= self.roots(bit)
        for name in domain_resets:
            for bit in design.net_bits(name):
                domain = self.domain_of_bit(bit)
                if domain is None:
                    raise CheckError(f'{name} is not driven by a register, so its domain is unknown')
                self.exempt[domain] |= self.roots(bit)

    # CLOCK DOMAINS
    def clock_domain(self, bit):
        if bit in self.clock_of:
            return self.clock_of[bit]
        trace, current = [], bit
        while True:
            if isinstance(current, str):
                raise CheckError(f'clock net {self.design.bit_name(bit)} is constant')
            trace.append(current)
            if current in self.design.inputs:
                break
            if current not in self.design.driver:
                raise CheckError(f'clock net {self.design.bit_name(bit)} has no driver')
            name, port, position = self.design.driver[current]
            cell = self.design.cells[name]
            kind = cell['type']
            if kind in CLOCK_SOURCES and port in CLOCK_SOURCES[kind]:
                break
            if kind in CLOCK_BUFFERS and port == CLOCK_BUFFERS[kind][1]:
                current = cell['connections'][CLOCK_BUFFERS[kind][0]][0]
                continue
            if kind in ('$pos', '$buf'):
                current = cell['connections']['A'][position]
                continue
            raise CheckError(f'unknown clock: {self.design.bit_name(bit)} comes from {kind} '
                             f'{cell_label(name)}')
        source = trace[-1]
        for traced in trace:
            self.clock_of[traced] = source
        self.clock_names.setdefault(source, self.design.bit_name(source))
        return source

    def domain_name(self, domain):
        if domain is None:
            return 'no clock'
        return self.clock_names[domain]

    # CELLS
    def classify_cells(self):
        design = self.design
        for name, cell in design.cells.items():
            kind = cell['type']
            links = cell['connections']
            if kind in FLOP_TYPES:
                clock = self.clock_domain(links['CLK'][0])
                for position, bit in enumerate(links['Q']):
                    if isinstance(bit, str):
                        continue
                    if kind in ('$dffsr', '$dffsre'):
                        asyncs = [links['SET'][position], links['CLR'][position]]
                    else:
                        asyncs = links.get('ARST', []) + links.get('ALOAD', [])
                        asyncs += links.get('AD', [])[position:position + 1]
                    asyncs = [b for b in asyncs if not isinstance(b, str)]
                    self.flops[bit] = (name, position, clock, asyncs)
                    data = [links['D'][position]] + links.get('EN', []) + links.get('SRST', [])
                    self.readers.append((name, position, clock, asyncs, data))
            elif kind in ('$memwr', '$memwr_v2'):
                if not parameter_int(cell, 'CLK_ENABLE'):
                    raise CheckError(f'asynchronous memory write {cell_label(name)}')
                clock = self.clock_domain(links['CLK'][0])
                self.readers.append((name, 0, clock, [], links['ADDR'] + links['DATA'] + links['EN']))
            elif kind in ('$memrd', '$memrd_v2'):
                if parameter_int(cell, 'CLK_ENABLE'):
                    clock = self.clock_domain(links['CLK'][0])
                    asyncs = [b for b in links.get('ARST', []) if not isinstance(b, str)]
                    cone = links['ADDR'] + links.get('EN', []) + links.get('SRST', [])
                    for position, bit in enumerate(links['DATA']):
                        self.flops[bit] = (name, position, clock, asyncs)
                    self.readers.append((name, 0, clock, asyncs, cone))
            elif kind in DDR_CELLS:
                clock_pin, outputs, data_pins = DDR_CELLS[kind]
                clock = self.clock_domain(links[clock_pin][0])
                # The gearing asserts and releases RST of the DDR cells only while ECLKSYNCB holds
                # the edge clock stopped, so their outputs are taken as changing on SCLK alone and
                # their reset release is not checked
                for pin in outputs:
                    for bit in links.get(pin, []):
                        self.flops[bit] = (name, 0, clock, [])
                data = [bit for pin in data_pins for bit in links.get(pin, [])]
                resets = [bit for bit in links.get('RST', []) if not isinstance(bit, str)]
                if data:
                    self.readers.append((name, 0, clock, resets, data))
            elif kind in ('$mem', '$mem_v2') or not (kind.startswith('$') or kind in CLOCK_SOURCES or
                                                     kind in CLOCK_BUFFERS or kind in DELAY_CELLS):
                raise CheckError(f'cell type {kind} of {cell_label(name)} is not supported')

    def domain_of_bit(self, bit):
        seen = set()
        while bit not in self.flops:
            if bit in seen or bit not in self.design.driver:
                return None
            seen.add(bit)
            name, port, position = self.design.driver[bit]
            cell = self.design.cells[name]
            if cell['type'] not in BITWISE_TYPES or cell['type'] == '$not':
                return None
            inputs = comb_inputs(cell, port, position)
            if len(inputs) != 1:
                return None
            bit = inputs[0]
        return self.flops[bit][2]

    # ATOMS
    def atom(self, kind, identity, domain, label):
        key = (kind, identity)
        if key not in self.atoms:
            self.atoms[key] = (domain, label)
        return key

    def fanin(self, bit):
        design = self.design
        if bit in self.flops or bit in design.inputs or bit not in design.driver:
            return None
        name, port, position = design.driver[bit]
        cell = design.cells[name]
        kind = cell['type']
        if kind in FLOP_TYPES or kind in DDR_CELLS or kind in CLOCK_SOURCES or kind in CLOCK_BUFFERS:
            return None
        if kind in UNCLOCKED_OUTPUTS:
            return None
        if kind in DELAY_CELLS:
            through, out, flag = DELAY_CELLS[kind]
            return cell['connections'][through] if port == out else None
        if kind in ('$memrd', '$memrd_v2'):
            links = cell['connections']
            return links['ADDR'] + links.get('EN', [])
        return comb_inputs(cell, port, position)

    def start_atom(self, bit):
        design = self.design
        if bit in self.flops:
            name, position, clock, asyncs = self.flops[bit]
            return self.atom('register', (name, position), clock, self.flop_label(bit))
        if bit in design.inputs:
            return self.atom('pin', bit, None, design.bit_name(bit))
        if bit in self.clock_of or self.is_clock_output(bit):
            return self.atom('clock', bit, None, design.bit_name(bit))
        if bit not in design.driver:
            return self.atom('undriven', bit, None, design.bit_name(bit))
        name, port, position = design.driver[bit]
        cell = design.cells[name]
        domain = None
        # The delay line moves only on a MOVE or LOADN edge, so its limit flag belongs to the
        # domain of the register that drives MOVE
        if cell['type'] == 'DELAYF' and port == 'CFLAG':
            domain = self.domain_of_bit(cell['connections']['MOVE'][0])
        return self.atom('primitive', (name, port), domain, f'{cell_label(name)}.{port}')

    def is_clock_output(self, bit):
        if bit not in self.design.driver:
            return False
        name, port, position = self.design.driver[bit]
        kind = self.design.cells[name]['type']
        return (kind in CLOCK_SOURCES and port in CLOCK_SOURCES[kind]) or \
            (kind in CLOCK_BUFFERS and port == CLOCK_BUFFERS[kind][1])

    def flop_label(self, bit):
        name, position, clock, asyncs = self.flops[bit]
        label = cell_label(name)
        cell = self.design.cells[name]
        width = len(cell['connections'].get('Q', cell['connections'].get('DATA', [])))
        if cell['type'] in DDR_CELLS:
            port = self.design.driver[bit][1]
            return f'{label}.{port}'
        return f'{label}[{position}]' if width > 1 else label

    def memory_atom(self, bit):
        name, port, position = self.design.driver[bit]
        cell = self.design.cells[name]
        if cell['type'] not in ('$memrd', '$memrd_v2') or parameter_int(cell, 'CLK_ENABLE'):
            return None
        return self.memory_of(cell)

    def memory_of(self, cell):
        memid = cell['parameters']['MEMID']
        writers = self.design.memory_writers.get(memid, [])
        domains = {self.clock_domain(self.design.cells[w]['connections']['CLK'][0]) for w in writers}
        if len(domains) > 1:
            raise CheckError(f'memory {memid} is written in more than one domain')
        domain = domains.pop() if domains else None
        return self.atom('memory', memid, domain, memid.lstrip('\\'))

    def walk(self, bit, memo, start):
        if bit in memo:
            return memo[bit]
        stack = [(bit, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            if isinstance(current, str):
                memo[current] = frozenset()
                continue
            inputs = self.fanin(current)
            if inputs is None:
                memo[current] = start(current)
                continue
            if not expanded:
                if current in active:
                    raise CheckError(f'combinational loop through {self.design.bit_name(current)}')
                active.add(current)
                stack.append((current, True))
                for item in inputs:
                    if item not in memo:
                        stack.append((item, False))
                continue
            result = set()
            for item in inputs:
                result |= memo.get(item, frozenset())
            if current in self.design.driver:
                extra = self.memory_atom(current)
                if extra is not None:
                    result.add(('memory-read', extra))
            memo[current] = frozenset(result)
        return memo[bit]

    # RESET ROOTS
    def roots(self, bit):
        def start(point):
            atom = self.start_atom(point)
            found = set() if self.asserts_by_reset_only(point) else {atom}
            if point in self.expanding:
                raise CheckError(f'asynchronous reset loop through {self.design.bit_name(point)}')
            if point in self.flops:
                self.expanding.add(point)
                for reset in self.flops[point][3]:
                    found |= self.roots(reset)
                self.expanding.discard(point)
            return frozenset(found)

        result = self.walk(bit, self.roots_memo, start)
        return frozenset(a[1] if a[0] == 'memory-read' else a for a in result)

    def loaded_value(self, bit):
        name, position, clock, asyncs = self.flops[bit]
        cell = self.design.cells[name]
        links = cell['connections']
        if cell['type'] in ('$aldff', '$aldffe'):
            return links['AD'][position]
        if cell['type'] in ('$adff', '$adffe'):
            value = cell['parameters']['ARST_VALUE']
            return value[len(value) - 1 - position]
        return None

    def asserts_by_reset_only(self, bit, seen=()):
        # A stage of a reset synchronizer chain asserts only through its asynchronous reset
        if bit not in self.flops or bit in seen or not self.flops[bit][3]:
            return False
        loaded = self.loaded_value(bit)
        if loaded not in ('0', '1'):
            return False
        name, position, clock, asyncs = self.flops[bit]
        cell = self.design.cells[name]
        if cell['connections'].get('EN') or cell['connections'].get('SRST'):
            return False
        data = cell['connections']['D'][position]
        if isinstance(data, str):
            return data in '01' and data != loaded
        return data in self.flops and self.flops[data][3] == asyncs and \
            self.loaded_value(data) == loaded and self.asserts_by_reset_only(data, seen + (bit,))

    # SOURCE KEYS
    def keys(self, bit):
        def start(point):
            atom = self.start_atom(point)
            resets = frozenset()
            if point in self.flops:
                for reset in self.flops[point][3]:
                    resets |= self.roots(reset)
            return frozenset({(atom, resets)})

        result = self.walk(bit, self.keys_memo, start)
        return frozenset((a[1], frozenset()) if a[0] == 'memory-read' else a for a in result)

    # CHECK
    def owner(self, atom):
        kind, identity = atom
        if kind == 'register':
            cell = self.design.cells[identity[0]]
            label = cell_label(identity[0])
        elif kind == 'memory':
            label = identity.lstrip('\\')
            return (self.design.memory_module.get(identity),) + split_path(label)
        else:
            return None, '', ''
        return (self.design.source_module(cell),) + split_path(label)

    def crossing_allowed(self, reader_name, source_atom):
        module, scope, signal = None, '', ''
        if self.design.cells[reader_name]['type'] in FLOP_TYPES:
            module, scope, signal = self.owner(('register', (reader_name, 0)))
        source_module, source_scope, source_signal = self.owner(source_atom)
        if source_module not in HELD_VALUES:
            return False
        held, readers = HELD_VALUES[source_module]
        if source_signal not in held:
            return False
        if readers is None:
            return True
        return module == source_module and signal in readers and \
            (scope == source_scope or scope.startswith(source_scope + '.'))

    def run(self):
        violations = {}
        checked = 0
        self.reader_resets = {}
        for name, position, clock, asyncs, data in self.readers:
            checked += 1
            self.reader_resets[(name, position)] = asyncs
            self.reader_resets[name] = self.reader_resets.get(name) or asyncs

            if asyncs and self.design.cells[name]['type'] not in DDR_CELLS and \
                    not self.asserts_by_reset_only_cell(name, position):
                for bit in asyncs:
                    for atom in self.release_sources(bit):
                        if self.atoms[atom][0] != clock:
                            violations.setdefault((name, self.source_cell(atom), 'release'),
                                                  (position, atom, clock, None, asyncs))
            if self.first_stage(name):
                continue

            covered = set()
            for reset in asyncs:
                covered |= self.roots(reset)
            allowed = covered | self.exempt[clock] | self.board
            found = set()
            for bit in data:
                found |= self.keys(bit)
            if self.design.cells[name]['type'] in ('$memrd', '$memrd_v2'):
                found.add((self.memory_of(self.design.cells[name]), frozenset()))
            for atom, resets in found:
                domain, label = self.atoms[atom]
                source = self.source_cell(atom)
                if domain != clock:
                    if not self.crossing_allowed(name, atom):
                        violations.setdefault((name, source, 'crossing'), (position, atom, clock, None, data))
                    continue
                far = [r for r in resets if self.atoms[r][0] != clock and r not in allowed]
                if far:
                    violations.setdefault((name, source, 'far reset'), (position, atom, clock, far, data))
        return checked, violations

    def asserts_by_reset_only_cell(self, name, position):
        bits = self.design.cells[name]['connections'].get('Q', [])
        return position < len(bits) and self.asserts_by_reset_only(bits[position])

    def release_sources(self, bit):
        def start(point):
            return frozenset({self.start_atom(point)})

        result = self.walk(bit, self.release_memo, start)
        return frozenset(a[1] if a[0] == 'memory-read' else a for a in result)

    def source_cell(self, atom):
        kind, identity = atom
        return identity[0] if kind in ('register', 'primitive') else identity

    def first_stage(self, name):
        cell = self.design.cells[name]
        if cell['type'] not in FLOP_TYPES:
            return False
        module, scope, signal = self.owner(('register', (name, 0)))
        return (module, signal) in FIRST_STAGES

    # REPORT
    def path(self, data, target, reader):
        parents = {}
        queue = deque()
        for bit in data:
            if bit not in parents and not isinstance(bit, str):
                parents[bit] = None
                queue.append(bit)
        while queue:
            bit = queue.popleft()
            inputs = self.fanin(bit)
            if inputs is None:
                if self.start_atom(bit) == target:
                    break
                continue
            if bit in self.design.driver and self.memory_atom(bit) == target:
                break
            for item in inputs:
                if not isinstance(item, str) and item not in parents:
                    parents[item] = bit
                    queue.append(item)
        else:
            return '?'
        names = []
        while bit is not None:
            label = self.design.bit_name(bit)
            public = not label.startswith('$') and not label.startswith('net ')
            if public and (not names or names[-1] != label):
                names.append(label)
            bit = parents[bit]
        if len(names) > 6:
            names = names[:3] + ['...'] + names[-2:]
        return ' -> '.join(names + [reader])

    def source_resets(self, atom):
        kind, identity = atom
        links = self.design.cells[identity[0]]['connections']
        bits = links.get('Q') or links.get('DATA') or []
        bit = bits[identity[1]] if identity[1] < len(bits) else None
        resets = self.flops[bit][3] if bit in self.flops else []
        return sorted({self.design.bit_name(b) for b in resets})

    def source_reset(self, atom):
        return ', '.join(self.source_resets(atom)) or 'none'

    def reset_label(self, name, position):
        resets = self.reader_resets.get((name, position), [])
        if not resets:
            return 'no asynchronous reset'
        return 'reset by ' + ', '.join(sorted({self.design.bit_name(b) for b in resets}))

    def reader_label(self, name, position):
        cell = self.design.cells[name]
        if cell['type'] in ('$memwr', '$memwr_v2'):
            return cell['parameters']['MEMID'].lstrip('\\') + ' write port'
        return cell_label(name)

    def reader_path(self, name):
        cell = self.design.cells[name]
        if cell['type'] in ('$memwr', '$memwr_v2'):
            return cell['parameters']['MEMID'].lstrip('\\')
        return cell_label(name)

    # WAIVERS
    def waive(self, violations, waivers):
        left = {}
        for key, value in violations.items():
            name, _, kind = key
            position, atom = value[:2]
            waiver = None
            if kind == 'far reset':
                reader = self.reader_path(name)
                resets = self.source_resets(atom)
                waiver = next((w for w in waivers if w.matches(reader, resets)), None)
            if waiver is None:
                left[key] = value
            else:
                waiver.readers.add(self.reader_label(name, position))
                waiver.count += 1
        return left


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('files', nargs='*', help='SystemVerilog sources, packages first')
    parser.add_argument('--top', default='toe_top')
    parser.add_argument('-G', dest='parameters', action='append', default=[], metavar='NAME=VALUE')
    parser.add_argument('--netlist', help='existing yosys JSON netlist instead of the sources')
    parser.add_argument('--work', help='folder for the netlist and the yosys log')
    parser.add_argument('--domain-reset', action='append', default=[], metavar='NET',
                        help='reset of a whole domain, its own assertion is allowed there')
    parser.add_argument('--board-reset', action='append', default=[], metavar='NET',
                        help='reset that asserts in every domain at once')
    parser.add_argument('--waivers', metavar='FILE',
                        help='reviewed far-reset readers, each with its reason')
    args = parser.parse_args()

    try:
        waivers = read_waivers(args.waivers) if args.waivers else []
        if args.netlist:
            netlist = args.netlist
        else:
            if not args.files:
                raise CheckError('no sources given')
            work = args.work or tempfile.mkdtemp(prefix='check_resets_')
            os.makedirs(work, exist_ok=True)
            netlist = os.path.join(work, f'{args.top}.json')
            if os.path.exists(netlist):
                os.remove(netlist)
            run_yosys(args.files, args.top, args.parameters, netlist, os.path.join(work, 'yosys.log'))
        design = Design(netlist, args.top, args.files)
        checker = Checker(design, args.domain_reset, args.board_reset)
        checked, found = checker.run()
        violations = checker.waive(found, waivers)
    except CheckError as error:
        print(f'check_resets: error: {error}')
        return 2

    domains = {clock for _, _, clock, _, _ in checker.readers}
    if checked == 0 or len(domains) < 2:
        print(f'check_resets: error: {checked} registers in {len(domains)} clock domains, nothing to check')
        return 2

    lines = []
    groups = defaultdict(set)
    for (name, _, kind), (position, atom, reader_domain, far, data) in violations.items():
        source_domain, source_label = checker.atoms[atom]
        reader = checker.reader_label(name, position)
        verb = 'releases the reset of' if kind == 'release' else 'read by'
        line = (f'{kind}: {source_label} ({checker.domain_name(source_domain)}) {verb} '
                f'{reader} ({checker.domain_name(reader_domain)}, {checker.reset_label(name, position)})')
        if far:
            labels = sorted(checker.atoms[r][1] + f' ({checker.domain_name(checker.atoms[r][0])})'
                            for r in far)
            shown = ', '.join(labels[:3]) + (f' and {len(labels) - 3} more' if len(labels) > 3 else '')
            source_reset = checker.source_reset(atom)
            line += f'\n    source reset {source_reset}, asserted by {shown}'
            groups[(source_reset, checker.domain_name(reader_domain))].add(name)
        else:
            groups[(f'{source_label} ({checker.domain_name(source_domain)})',
                    checker.domain_name(reader_domain))].add(name)
        line += f'\n    path: {checker.path(data, atom, reader)}'
        lines.append((checker.domain_name(reader_domain), reader, line))
    for _, _, line in sorted(lines):
        print(line)

    if groups:
        print('violations by source reset or source and reading domain:')
        for (source, domain), readers in sorted(groups.items()):
            unreset = sum(1 for name in readers if not checker.reader_resets[name])
            print(f'  {source} -> {domain}: {len(readers)} registers, '
                  f'{unreset} of them without asynchronous reset')

    used = [w for w in waivers if w.count]
    if used:
        print('waived violations by waiver:')
        for waiver in used:
            readers = sorted(waiver.readers)
            shown = ', '.join(readers[:3]) + (f' and {len(readers) - 3} more' if len(readers) > 3 else '')
            print(f'  {waiver.place} {waiver.text}: {waiver.count} violations at {len(readers)} registers '
                  f'({shown})\n    reason: {waiver.reason}')
    unused = [w for w in waivers if not w.count]
    for waiver in unused:
        print(f'unused waiver: {waiver.place} {waiver.text} matches no far-reset violation')

    counts = defaultdict(int)
    for key in violations:
        counts[key[2]] += 1
    readers = len({key[0] for key in violations})
    names = ', '.join(sorted(checker.domain_name(d) for d in domains))
    failed = bool(violations or unused)
    verdict = 'FAIL' if failed else 'PASS'
    stale = f', {len(unused)} of {len(waivers)} waivers unused' if unused else ''
    print(f'check_resets: {verdict}: {len(found)} violations found, {len(found) - len(violations)} waived, '
          f'{len(violations)} left ({counts["far reset"]} far-reset, {counts["crossing"]} crossing and '
          f'{counts["release"]} release) at {readers} registers{stale}, '
          f'{checked} registers checked in {len(domains)} domains ({names})')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
