#!/usr/bin/env python3
# ============================================================================
# glitch_activity.py : partition glitch activity and power by group
# ============================================================================

import argparse
import hashlib
import re
import sys


class InputError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

CELL_START = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
PIN_START = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
STATE = re.compile(r'^\s*(ff|latch|statetable)\s*\(')
GATE = re.compile(r'clock_gating_integrated_cell')


class Library:
    def __init__(self, paths):
        self.directions = {}
        self.sequential = set()
        self.gates = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        cell = None
        pin = None
        with open(path) as file:
            for line in file:
                match = CELL_START.match(line)
                if match:
                    cell = match.group(1)
                    pin = None
                    self.directions.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                if STATE.search(line):
                    self.sequential.add(cell)
                if GATE.search(line):
                    self.sequential.add(cell)
                    self.gates.add(cell)
                match = PIN_START.match(line)
                if match:
                    pin = match.group(1)
                    continue
                if pin is None:
                    continue
                match = DIRECTION.match(line)
                if match:
                    self.directions[cell][pin] = match.group(1)

    def direction(self, cell, pin):
        pins = self.directions.get(cell)
        if pins is None:
            raise InputError(f'cell {cell} is in no Liberty given')
        direction = pins.get(pin) or pins.get(pin.split('[')[0])
        if direction is None:
            raise InputError(f'cell {cell} has no pin {pin} in the Liberty given')
        return direction

    # Macros end a cone as registers do
    def is_state(self, cell):
        return cell in self.sequential or not cell.startswith('sg13g2_')


# ============================================================================
# Netlist
# ============================================================================

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)', re.S)
PORT = re.compile(r'^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;', re.M)
KEYWORDS = {'input', 'output', 'inout', 'wire', 'assign', 'module', 'endmodule'}


def plain(name):
    return name.strip().lstrip('\\').strip()


class Netlist:
    def __init__(self, path):
        with open(path) as file:
            text = file.read()
        if text.count('endmodule') != 1:
            raise InputError(f'{path}: a flat netlist of one module is expected')
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    self.ports[f'{name}[{bit}]'] = direction
            else:
                self.ports[name] = direction
        body = text[text.index(';') + 1:]
        self.instances = []
        for match in INSTANCE.finditer(body):
            cell, name, pins = match.groups()
            if cell in KEYWORDS:
                continue
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                net = net.strip()
                if net.startswith('{'):
                    bits = [bit.strip() for bit in net.strip('{}').split(',')]
                    for index, bit in enumerate(bits):
                        connections[f'{pin}[{len(bits) - 1 - index}]'] = plain(bit)
                elif net:
                    connections[pin] = plain(net)
            self.instances.append((cell, plain(name), connections))
        if not self.instances:
            raise InputError(f'{path}: no instances')
        self.cells = {name: cell for cell, name, _ in self.instances}

    def graph(self, library):
        drivers = {}
        sinks = {}
        outputs = {}
        inputs = {}
        for cell, name, connections in self.instances:
            for pin, net in connections.items():
                if net.startswith("1'b"):
                    continue
                if library.direction(cell, pin) == 'output':
                    drivers[net] = name
                    outputs.setdefault(name, []).append(net)
                else:
                    sinks.setdefault(net, []).append(name)
                    inputs.setdefault(name, []).append(net)
        return drivers, sinks, outputs, inputs


# ============================================================================
# Groups
# ============================================================================

TAP_SOURCES = ('u_delay_line.g_slot', 'u_delay_line.newest_slot')
FILTER_PREFIX = 'u_filter.'
CLOCK_PORTS = ('core_clk', 'sample_clk')
GROUPS = ('tap selection', 'matched filter', 'clock network', 'rest of the partition')


def cell_groups(netlist, library):
    drivers, sinks, outputs, inputs = netlist.graph(library)
    cells = netlist.cells
    state = {name for name, cell in cells.items() if library.is_state(cell)}
    logic = [name for name in cells if name not in state and name in outputs]

    # Clock network: every cell that the clock ports reach through
    # combinational cells and clock gates
    clock_cells = set()
    clock_nets = set(CLOCK_PORTS)
    pending = list(CLOCK_PORTS)
    while pending:
        net = pending.pop()
        for sink in sinks.get(net, []):
            cell = cells[sink]
            if sink in clock_cells:
                continue
            if sink in state and cell not in library.gates:
                continue
            clock_cells.add(sink)
            for output in outputs.get(sink, []):
                if output not in clock_nets:
                    clock_nets.add(output)
                    pending.append(output)

    # Tap selection: logic fed by delay line registers alone, which reaches
    # a cell outside the delay line. Buffers of the beats' nets that also
    # feed the selection count with it.
    def from_line(net):
        driver = drivers.get(net)
        if driver is None:
            return False
        if driver in state:
            return driver.startswith(TAP_SOURCES)
        return None

    line_only = {}
    order = topological(logic, inputs, drivers)
    for name in order:
        verdict = True
        for net in inputs.get(name, []):
            source = from_line(net)
            if source is None:
                source = line_only.get(drivers[net], False)
            if not source:
                verdict = False
                break
        if not inputs.get(name):
            verdict = False
        line_only[name] = verdict

    reaches_out = {}
    for name in reversed(order):
        verdict = False
        for net in outputs.get(name, []):
            if net in netlist.ports:
                verdict = True
            for sink in sinks.get(net, []):
                if sink in state:
                    if not sink.startswith('u_delay_line.'):
                        verdict = True
                elif reaches_out.get(sink, False):
                    verdict = True
        reaches_out[name] = verdict

    taps = {name for name in logic
            if line_only.get(name) and reaches_out.get(name) and name not in clock_cells}

    # Matched filter: its named cells, and logic whose every load is in it
    members = {name for name in cells if name.startswith(FILTER_PREFIX) and name not in clock_cells}
    for name in reversed(order):
        if name in taps or name in clock_cells or name in members:
            continue
        loads = [sink for net in outputs.get(name, []) for sink in sinks.get(net, [])]
        ported = any(net in netlist.ports for net in outputs.get(name, []))
        if loads and not ported and all(sink in members for sink in loads):
            members.add(name)

    groups = {}
    for name in cells:
        if name in taps:
            groups[name] = GROUPS[0]
        elif name in members:
            groups[name] = GROUPS[1]
        elif name in clock_cells:
            groups[name] = GROUPS[2]
        else:
            groups[name] = GROUPS[3]
    return groups


# Drivers before their loads; a loop of logic is an input fault
def topological(logic, inputs, drivers):
    members = set(logic)
    waiting = {}
    loads = {}
    for name in logic:
        count = 0
        for net in inputs.get(name, []):
            driver = drivers.get(net)
            if driver in members:
                count += 1
                loads.setdefault(driver, []).append(name)
        waiting[name] = count
    ready = [name for name in logic if waiting[name] == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for load in loads.get(name, []):
            waiting[load] -= 1
            if waiting[load] == 0:
                ready.append(load)
    if len(order) != len(logic):
        raise InputError(f'{len(logic) - len(order)} logic cells sit on a combinational loop')
    return order


# ============================================================================
# SAIF
# ============================================================================

SAIF_NET = re.compile(r'^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\).*?)\)$', re.M)


def read_saif(path):
    with open(path) as file:
        text = file.read()
    duration = re.search(r'\(DURATION\s+(\d+)\)', text)
    if duration is None:
        raise InputError(f'{path}: no DURATION')
    records = {}
    for name, body, _ in SAIF_NET.findall(text):
        records[re.sub(r'\\(.)', r'\1', name)] = body
    if not records:
        raise InputError(f'{path}: no net records')
    return int(duration.group(1)), records


def toggles(records):
    return {name: int(re.search(r'\(TC (\d+)\)', body).group(1)) for name, body in records.items()}


def escaped(name):
    return re.sub(r'([.\[\]])', r'\\\1', name)


def connected_nets(netlist):
    return {net for _, _, connections in netlist.instances for net in connections.values()
            if not net.startswith("1'b")}


# The timer's SAIF reader annotates instance pins, so each pin of each cell
# gets a copy of its net's record
def write_pin_saif(netlist, duration, records, path):
    missing = sorted(connected_nets(netlist) - records.keys())
    if missing:
        raise InputError(f'{len(missing)} connected nets have no activity record, such as {missing[0]}')
    with open(path, 'w') as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        out.write(f'(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n(INSTANCE top\n(NET\n')
        for name in sorted(netlist.ports.keys() & records.keys()):
            out.write(f'({escaped(name)} {records[name]})\n')
        out.write(')\n')
        for _, name, connections in netlist.instances:
            rows = [f'({pin} {records[net]})' for pin, net in connections.items() if net in records]
            if rows:
                out.write(f'(INSTANCE {name}\n(NET\n' + '\n'.join(rows) + '\n)\n)\n')
        out.write(')\n)\n')


# ============================================================================
# Power tables
# ============================================================================

def read_power(path):
    power = {}
    with open(path) as file:
        header = file.readline().rstrip('\n').split('\t')
        columns = {name: index for index, name in enumerate(header)}
        for name in ('instance', 'internal_w', 'switching_w', 'leakage_w'):
            if name not in columns:
                raise InputError(f'{path}: no column {name}')
        for line in file:
            fields = line.rstrip('\n').split('\t')
            power[fields[columns['instance']]] = tuple(
                float(fields[columns[name]]) for name in ('internal_w', 'switching_w', 'leakage_w'))
    if not power:
        raise InputError(f'{path}: no cells')
    return power


def read_groups(path):
    groups = {}
    with open(path) as file:
        for line in file:
            name, cell, group = line.rstrip('\n').split('\t')
            groups[name] = group
    return groups


# ============================================================================
# Commands
# ============================================================================

def digest(path):
    hasher = hashlib.sha256()
    with open(path, 'rb') as file:
        for block in iter(lambda: file.read(1 << 20), b''):
            hasher.update(block)
    return hasher.hexdigest()


DEF_COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\w+)', re.M)


# Netlist, DEF and SPEF must come from one layout
def command_inputs(arguments):
    netlist = Netlist(arguments.netlist)
    with open(arguments.def_file) as file:
        text = file.read()
    start = text.find('\nCOMPONENTS ')
    end = text.find('\nEND COMPONENTS', start)
    if start < 0 or end < 0:
        raise InputError(f'{arguments.def_file}: no COMPONENTS section')
    placed = {plain(name).replace('\\', ''): cell for name, cell in DEF_COMPONENT.findall(text[start:end])}
    listed = {name.replace('\\', ''): cell for name, cell in netlist.cells.items()}
    only_netlist = sorted(listed.keys() - placed.keys())
    only_layout = sorted(placed.keys() - listed.keys())
    changed = sorted(name for name in listed.keys() & placed.keys() if listed[name] != placed[name])
    for label, names in (('in the netlist only', only_netlist), ('in the DEF only', only_layout),
                         ('of another cell in the DEF', changed)):
        if names:
            raise InputError(f'{len(names)} instances {label}, such as {names[0]}')
    with open(arguments.spef) as file:
        head = file.read(4096)
    design = re.search(r'^\*DESIGN\s+"([^"]*)"', head, re.M)
    if design is None or design.group(1) != arguments.top:
        raise InputError(f'{arguments.spef}: not a SPEF of {arguments.top}')
    with open(arguments.output, 'w') as out:
        for path in [arguments.netlist, arguments.def_file, arguments.spef] + (arguments.extra or []):
            out.write(f'{digest(path)}  {path}\n')
    print(f'glitch inputs: {len(listed)} instances in both the netlist and the DEF')


def command_outputs(arguments):
    def load(path):
        rows = {}
        with open(path) as file:
            for line in file:
                stamp, value = line.split()
                rows[int(stamp)] = value.lower()
        return rows

    reference = load(arguments.reference)
    replay = load(arguments.replay)
    stamps = sorted(stamp for stamp in reference.keys() & replay.keys()
                    if arguments.from_ps <= stamp <= arguments.to_ps)
    status = arguments.status_bits
    compared = 0
    shifted = 0
    differ = []
    for index, stamp in enumerate(stamps):
        expected = reference[stamp]
        if 'x' in expected or 'z' in expected:
            continue
        compared += 1
        actual = replay[stamp]
        if actual[status:] != expected[status:]:
            differ.append(stamp)
            continue
        if actual[:status] == expected[:status]:
            continue
        # A crossing's status may settle one edge early or late
        neighbours = [reference[stamps[step]][:status] for step in (index - 1, index + 1)
                      if 0 <= step < len(stamps)]
        if actual[:status] in neighbours:
            shifted += 1
        else:
            differ.append(stamp)
    label = arguments.label
    if compared == 0:
        print(f'glitch outputs {label}: FAIL (no falling edge with known outputs compared)')
        return 1
    if differ:
        first = differ[0]
        print(f'glitch outputs {label}: FAIL ({len(differ)} of {compared} falling edges differ, '
              f'the first at {first} ps: rtl {reference[first]} netlist {replay[first]})')
        return 1
    print(f'glitch outputs {label}: PASS ({compared} falling edges, {shifted} with the FIFO status '
          f'one edge early or late)')
    return 0


def command_groups(arguments):
    netlist = Netlist(arguments.netlist)
    library = Library(arguments.liberty)
    groups = cell_groups(netlist, library)
    with open(arguments.output, 'w') as out:
        for name in sorted(groups):
            out.write(f'{name}\t{netlist.cells[name]}\t{groups[name]}\n')
    counts = {group: 0 for group in GROUPS}
    for group in groups.values():
        counts[group] += 1
    print('glitch groups: ' + ', '.join(f'{group} {counts[group]}' for group in GROUPS))


def command_pins(arguments):
    netlist = Netlist(arguments.netlist)
    duration, records = read_saif(arguments.saif)
    write_pin_saif(netlist, duration, records, arguments.output)
    print(f'glitch pins: {len(records)} nets onto the pins of {len(netlist.instances)} instances')


def command_compare(arguments):
    netlist = Netlist(arguments.netlist)
    library = Library(arguments.liberty)
    groups = read_groups(arguments.groups)
    if set(groups) != set(netlist.cells):
        raise InputError(f'{arguments.groups} does not list the cells of {arguments.netlist}')
    zero_duration, zero_records = read_saif(arguments.zero_saif)
    delay_duration, delay_records = read_saif(arguments.delay_saif)
    if zero_duration != delay_duration:
        raise InputError(f'the runs cover {zero_duration} and {delay_duration} ps')
    for records, path in ((zero_records, arguments.zero_saif), (delay_records, arguments.delay_saif)):
        missing = sorted(connected_nets(netlist) - records.keys())
        if missing:
            raise InputError(f'{len(missing)} connected nets have no activity record in {path}, '
                             f'such as {missing[0]}')
    zero_toggles = toggles(zero_records)
    delay_toggles = toggles(delay_records)
    zero_power = read_power(arguments.zero_power)
    delay_power = read_power(arguments.delay_power)
    reference_power = read_power(arguments.reference_power) if arguments.reference_power else None

    # Output nets of the logic cells, by group
    rows = {group: {'cells': 0, 'nets': 0, 'zero_toggles': 0, 'delay_toggles': 0,
                    'zero_mw': 0.0, 'delay_mw': 0.0, 'register_glitch_mw': 0.0, 'reference_mw': 0.0}
            for group in GROUPS}
    for cell, name, connections in netlist.instances:
        if name not in zero_power or name not in delay_power:
            raise InputError(f'cell {name} has no power in a run')
        row = rows[groups[name]]
        row['cells'] += 1
        row['zero_mw'] += sum(zero_power[name]) * 1e3
        row['delay_mw'] += sum(delay_power[name]) * 1e3
        if reference_power is not None:
            if name not in reference_power:
                raise InputError(f'cell {name} is not in {arguments.reference_power}')
            row['reference_mw'] += sum(reference_power[name]) * 1e3
        if library.is_state(cell):
            row['register_glitch_mw'] += (sum(delay_power[name]) - sum(zero_power[name])) * 1e3
            continue
        for pin, net in connections.items():
            if net.startswith("1'b") or library.direction(cell, pin) != 'output':
                continue
            if net not in zero_toggles or net not in delay_toggles:
                raise InputError(f'net {net} of cell {name} has no activity record')
            row['nets'] += 1
            row['zero_toggles'] += zero_toggles[net]
            row['delay_toggles'] += delay_toggles[net]

    rows['partition'] = {key: sum(row[key] for row in rows.values()) for key in rows[GROUPS[0]]}
    with open(arguments.output, 'w') as out:
        out.write('group\t' + '\t'.join(COLUMNS) + '\n')
        for group, row in rows.items():
            out.write(group + '\t' + '\t'.join(str(row[key]) for key in COLUMNS) + '\n')
    print(table(rows, reference_power is not None), end='')
    total = rows['partition']
    print(f'glitch compare: PASS ({total["cells"]} cells, {total["nets"]} logic nets, '
          f'{zero_duration} ps of activity)')


COLUMNS = ('cells', 'nets', 'zero_toggles', 'delay_toggles', 'zero_mw', 'delay_mw', 'register_glitch_mw',
           'reference_mw')


def table(rows, reference):
    heading = (f'{"group":<24}{"cells":>8}{"zero mW":>11}{"delay mW":>11}{"glitch mW":>11}{"glitch %":>10}'
               f'{"registers":>11}{"nets":>8}{"zero toggles":>14}{"delay toggles":>15}{"ratio":>8}')
    if reference:
        heading += f'{"reference mW":>14}'
    lines = [heading]
    for group, row in rows.items():
        glitch = row['delay_mw'] - row['zero_mw']
        share = f'{100.0 * glitch / row["zero_mw"]:.2f}' if row['zero_mw'] else '-'
        ratio = f'{row["delay_toggles"] / row["zero_toggles"]:.3f}' if row['zero_toggles'] else '-'
        line = (f'{group:<24}{row["cells"]:>8.0f}{row["zero_mw"]:>11.4f}{row["delay_mw"]:>11.4f}'
                f'{glitch:>+11.4f}{share:>10}{row["register_glitch_mw"]:>+11.4f}'
                f'{row["nets"]:>8.0f}{row["zero_toggles"]:>14.0f}'
                f'{row["delay_toggles"]:>15.0f}{ratio:>8}')
        if reference:
            line += f'{row["reference_mw"]:>14.4f}'
        lines.append(line)
    return '\n'.join(lines) + '\n'


# Mean of the partitions' tables, each partition replayed with its own ports
def command_summary(arguments):
    tables = []
    for path in arguments.tables:
        rows = {}
        with open(path) as file:
            header = file.readline().rstrip('\n').split('\t')
            if header != ['group'] + list(COLUMNS):
                raise InputError(f'{path}: not a comparison table')
            for line in file:
                fields = line.rstrip('\n').split('\t')
                rows[fields[0]] = {key: float(value) for key, value in zip(COLUMNS, fields[1:])}
        if list(rows) != list(GROUPS) + ['partition']:
            raise InputError(f'{path}: groups differ from {", ".join(GROUPS)}')
        tables.append(rows)
    mean = {group: {key: sum(rows[group][key] for rows in tables) / len(tables) for key in COLUMNS}
            for group in tables[0]}
    reference = any(rows['partition']['reference_mw'] for rows in tables)
    text = f'mean of {len(tables)} partitions\n' + table(mean, reference)
    with open(arguments.output, 'w') as out:
        out.write(text)
    print(text, end='')
    print(f'glitch summary: PASS ({len(tables)} partitions)')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    inputs = commands.add_parser('inputs')
    inputs.add_argument('--top', default='acq_channel')
    inputs.add_argument('--netlist', required=True)
    inputs.add_argument('--def', dest='def_file', required=True)
    inputs.add_argument('--spef', required=True)
    inputs.add_argument('--extra', action='append')
    inputs.add_argument('--output', required=True)
    inputs.set_defaults(run=command_inputs)

    outputs = commands.add_parser('outputs')
    outputs.add_argument('--label', required=True)
    outputs.add_argument('--reference', required=True)
    outputs.add_argument('--replay', required=True)
    outputs.add_argument('--from-ps', type=int, required=True)
    outputs.add_argument('--to-ps', type=int, required=True)
    outputs.add_argument('--status-bits', type=int, default=3)
    outputs.set_defaults(run=command_outputs)

    groups = commands.add_parser('groups')
    groups.add_argument('--netlist', required=True)
    groups.add_argument('--liberty', action='append', required=True)
    groups.add_argument('--output', required=True)
    groups.set_defaults(run=command_groups)

    pins = commands.add_parser('pins')
    pins.add_argument('--netlist', required=True)
    pins.add_argument('--saif', required=True)
    pins.add_argument('--output', required=True)
    pins.set_defaults(run=command_pins)

    compare = commands.add_parser('compare')
    compare.add_argument('--netlist', required=True)
    compare.add_argument('--liberty', action='append', required=True)
    compare.add_argument('--groups', required=True)
    compare.add_argument('--zero-saif', required=True)
    compare.add_argument('--delay-saif', required=True)
    compare.add_argument('--zero-power', required=True)
    compare.add_argument('--delay-power', required=True)
    compare.add_argument('--reference-power')
    compare.add_argument('--output', required=True)
    compare.set_defaults(run=command_compare)

    summary = commands.add_parser('summary')
    summary.add_argument('--output', required=True)
    summary.add_argument('tables', nargs='+')
    summary.set_defaults(run=command_summary)

    arguments = parser.parse_args()
    try:
        status = arguments.run(arguments)
    except (InputError, OSError, ValueError) as error:
        print(f'glitch {arguments.command}: FAIL ({error})')
        return 1
    return status or 0


if __name__ == '__main__':
    sys.exit(main())
