#!/usr/bin/env python3
# ============================================================================
# check_rx_wires.py : receiver bus routes within their own partition
# ============================================================================

import argparse
import math
import re
import sys
from dataclasses import dataclass, field

from layout_files import InputError, instance_box, read_def, read_lef_masters, read_text, section

ROUTE_KINDS = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD'}
UNREAD_ROUTES = {'SUBNET', 'VPIN'}
SUPPLY_USES = {'POWER', 'GROUND'}

# Pin shapes turn about their own origin, and the placement is added after
TURNS = {
    'N': lambda x, y: (x, y),
    'S': lambda x, y: (-x, -y),
    'W': lambda x, y: (-y, x),
    'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y),
    'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x),
    'FE': lambda x, y: (-y, -x),
}

# Routes must touch a pin shape grown by this much, in um
TOUCH = 0.005


def plain(name):
    return name.replace('\\', '')


def turn_box(box, orient):
    if orient not in TURNS:
        raise InputError(f'unknown orientation {orient}')
    corners = [TURNS[orient](x, y) for x in (box[0], box[2]) for y in (box[1], box[3])]
    return (min(x for x, _ in corners), min(y for _, y in corners),
            max(x for x, _ in corners), max(y for _, y in corners))


# ----------------------------------------------------------------------------
# LEF pins
# ----------------------------------------------------------------------------

@dataclass
class LefPin:
    direction: str = ''
    use: str = 'SIGNAL'
    shapes: list = field(default_factory=list)


def read_lef_pins(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split('#')[0].replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'MACRO' and len(words) >= 2:
                macro = words[1]
                macros[macro] = {}
            elif macro and words[0] == 'PIN' and len(words) >= 2:
                pin = plain(words[1])
                macros[macro][pin] = LefPin()
            elif macro and pin and words[0] == 'DIRECTION' and len(words) >= 2:
                macros[macro][pin].direction = words[1]
            elif macro and pin and words[0] == 'USE' and len(words) >= 2:
                macros[macro][pin].use = words[1]
            elif macro and pin and words[0] == 'RECT':
                values = words[1:]
                if values and values[0] == 'MASK':
                    values = values[2:]
                if len(values) < 4:
                    raise InputError(f'{path}: unread RECT of {macro} {pin}: {line.strip()}')
                x1, y1, x2, y2 = (float(value) for value in values[:4])
                macros[macro][pin].shapes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] == 'END' and len(words) >= 2:
                if pin and plain(words[1]) == pin:
                    pin = None
                elif macro and words[1] == macro:
                    macro = None
    return macros


# A buffer passes one signal through: exactly one input, one output and no
# other signal pin. A load (an antenna diode) has no output at all.
def cell_kind(pins):
    signals = [pin for pin in pins.values() if pin.use not in SUPPLY_USES]
    inputs = [pin for pin in signals if pin.direction == 'INPUT']
    outputs = [name for name, pin in pins.items()
               if pin.use not in SUPPLY_USES and pin.direction == 'OUTPUT']
    if len(inputs) == 1 and len(outputs) == 1 and len(signals) == 2:
        return 'buffer', outputs[0]
    if not outputs and all(pin.direction == 'INPUT' for pin in signals):
        return 'load', None
    return 'logic', None


# ----------------------------------------------------------------------------
# DEF pins and nets
# ----------------------------------------------------------------------------

@dataclass
class Port:
    net: str
    shapes: list


@dataclass
class Net:
    connections: list
    routing: str


@dataclass
class Route:
    points: list
    rects: list
    segments: list


def read_ports(text, path, scale):
    ports = {}
    for entry in re.split(r'(?<!\\);', section(text, 'PINS', path)):
        words = entry.split()
        if not words:
            continue
        if words[0] != '-' or len(words) < 2:
            raise InputError(f'{path}: unread pin: {" ".join(words)[:80]}')
        net = None
        layers = []
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == 'NET' and index + 1 < len(words):
                net = plain(words[index + 1])
            elif word == 'PORT':
                layers = []
            elif word == 'LAYER' and index + 9 < len(words) and words[index + 2] == '(':
                values = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
                layers.append(values)
            elif word in ('PLACED', 'FIXED', 'COVER') and index + 5 < len(words):
                x = int(words[index + 2])
                y = int(words[index + 3])
                for x1, y1, x2, y2 in layers:
                    box = turn_box((x1, y1, x2, y2), words[index + 5])
                    shapes.append(((box[0] + x) / scale, (box[1] + y) / scale,
                                   (box[2] + x) / scale, (box[3] + y) / scale))
            index += 1
        ports[plain(words[1])] = Port(net, shapes)
    return ports


def read_nets(text, path):
    nets = {}
    users = {}
    for entry in re.split(r'(?<!\\);', section(text, 'NETS', path)):
        if not entry.strip():
            continue
        plus = re.search(r'\s\+\s', entry)
        header = entry[:plus.start()] if plus else entry
        words = header.split()
        if len(words) < 2 or words[0] != '-':
            raise InputError(f'{path}: unread net: {" ".join(words)[:80]}')
        name = plain(words[1])
        connections = []
        index = 2
        while index < len(words):
            try:
                close = words.index(')', index)
            except ValueError:
                close = -1
            if words[index] != '(' or close < index + 3:
                raise InputError(f'{path}: unread connection of net {name}')
            connection = (plain(words[index + 1]), plain(words[index + 2]))
            connections.append(connection)
            users[connection] = name
            index = close + 1
        nets[name] = Net(connections, entry[plus.start():] if plus else '')
    return nets, users


# Points of a net's wires, vias and patches in um. A star repeats the
# coordinate of the point before it in the same statement.
def read_route(name, net, scale):
    words = net.routing.replace('(', ' ( ').replace(')', ' ) ').split()
    points = []
    rects = []
    segments = []
    routing = False
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == '+':
            keyword = words[index + 1] if index + 1 < len(words) else ''
            if keyword in UNREAD_ROUTES:
                raise InputError(f'net {name}: {keyword} routing is not read')
            routing = keyword in ROUTE_KINDS
            last = None
            index += 2
            continue
        if routing and word == 'NEW':
            last = None
        elif routing and word == '(':
            try:
                close = words.index(')', index)
            except ValueError:
                raise InputError(f'net {name}: unclosed point')
            values = words[index + 1:close]
            before = words[index - 1]
            if before == 'RECT':
                if len(values) != 4 or last is None:
                    raise InputError(f'net {name}: unread RECT')
                dx1, dy1, dx2, dy2 = (int(value) for value in values)
                rects.append(((last[0] + min(dx1, dx2)) / scale, (last[1] + min(dy1, dy2)) / scale,
                              (last[0] + max(dx1, dx2)) / scale, (last[1] + max(dy1, dy2)) / scale))
            else:
                if len(values) not in (2, 3) or ('*' in values[:2] and last is None):
                    raise InputError(f'net {name}: unread point ( {" ".join(values)} )')
                x = last[0] if values[0] == '*' else int(values[0])
                y = last[1] if values[1] == '*' else int(values[1])
                if last is not None and before != 'VIRTUAL':
                    segments.append(((last[0] / scale, last[1] / scale), (x / scale, y / scale)))
                points.append((x / scale, y / scale))
                last = (x, y)
            index = close + 1
            continue
        index += 1
    return Route(points, rects, segments)


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# Share of a segment inside a box, clipped parametrically
def inside_share(start, end, box):
    low, high = 0.0, 1.0
    dx = end[0] - start[0]
    dy = end[1] - start[1]
    for step, room in ((-dx, start[0] - box[0]), (dx, box[2] - start[0]),
                       (-dy, start[1] - box[1]), (dy, box[3] - start[1])):
        if step == 0:
            if room < 0:
                return None
        elif step < 0:
            low = max(low, room / step)
        else:
            high = min(high, room / step)
    return (low, high) if low <= high else None


def touches(route, shapes):
    for shape in shapes:
        grown = (shape[0] - TOUCH, shape[1] - TOUCH, shape[2] + TOUCH, shape[3] + TOUCH)
        for point in route.points:
            if inside_share(point, point, grown):
                return True
        for start, end in route.segments:
            if inside_share(start, end, grown):
                return True
        for rect in route.rects:
            if rect[0] <= grown[2] and rect[2] >= grown[0] and rect[1] <= grown[3] and rect[3] >= grown[1]:
                return True
    return False


def excursion(x, y, bounds):
    west, _, east, north = bounds
    return max((west - x, 'west'), (x - east, 'east'), (y - north, 'north'), (0.0, 'inside'))


# ----------------------------------------------------------------------------
# One bit
# ----------------------------------------------------------------------------

@dataclass
class Bit:
    name: str
    faults: list = field(default_factory=list)
    worst: float = 0.0
    side: str = 'inside'
    where: tuple = (0.0, 0.0)
    owner: str = ''
    outside: float = 0.0


class Design:
    def __init__(self, path, lef_paths, block):
        text = read_text(path)
        bus = re.search(r'^\s*BUSBITCHARS\s+"(.*?)"', text, re.MULTILINE)
        if bus and bus.group(1) != '[]':
            raise InputError(f'{path}: BUSBITCHARS "{bus.group(1)}" is not read')
        self.layout = read_def(path)
        self.scale = self.layout.units
        self.ports = read_ports(text, path, self.scale)
        self.nets, self.users = read_nets(text, path)
        self.components = {plain(component.name): component for component in self.layout.components}
        self.masters = read_lef_masters(lef_paths)
        self.pins = read_lef_pins(lef_paths)
        self.block = block
        if block not in self.masters or block not in self.pins:
            raise InputError(f'{block} is in no LEF given')

    def follow(self, bit, port_name, partition, pin_name):
        port = self.ports.get(port_name)
        if port is None:
            bit.faults.append('no port')
            return [], [], None
        start = port.net or self.users.get(('PIN', port_name))
        if not start:
            bit.faults.append('port on no net')
            return [], [], None

        # Walk from the port through buffers to every sink
        path_nets = []
        cells = []
        last_net = None
        queue = [(start, ('PIN', port_name))]
        while queue:
            net_name, driver = queue.pop()
            if net_name in path_nets:
                continue
            net = self.nets.get(net_name)
            if net is None:
                bit.faults.append(f'net {net_name} missing')
                continue
            path_nets.append(net_name)
            for user in net.connections:
                instance, pin = user
                if user == driver:
                    continue
                if instance == 'PIN':
                    bit.faults.append(f'{net_name} also reaches port {pin}')
                    continue
                component = self.components.get(instance)
                if component is None:
                    bit.faults.append(f'{net_name} reaches {instance}, which is not placed in the DEF')
                    continue
                master_pins = self.pins.get(component.master)
                if master_pins is None or component.master not in self.masters:
                    bit.faults.append(f'{component.master} of {instance} is in no LEF given')
                    continue
                if user == (partition, pin_name):
                    last_net = net_name
                    continue
                if component.master == self.block:
                    bit.faults.append(f'enters {instance} {pin}')
                    continue
                if pin not in master_pins:
                    bit.faults.append(f'{instance} has no pin {pin}')
                    continue
                if master_pins[pin].direction != 'INPUT':
                    bit.faults.append(f'{net_name} is also driven by {instance} {pin}')
                    continue
                kind, output = cell_kind(master_pins)
                if kind == 'logic':
                    bit.faults.append(f'reaches {instance} ({component.master}) {pin}')
                    continue
                if component.status == 'UNPLACED':
                    bit.faults.append(f'{instance} not placed')
                    continue
                cells.append(component)
                if kind == 'buffer':
                    after = self.users.get((instance, output))
                    if after is None:
                        bit.faults.append(f'{instance} {output} drives no net')
                    else:
                        queue.append((after, (instance, output)))
        if last_net is None:
            bit.faults.append(f'does not reach {partition} {pin_name}')
        return path_nets, cells, last_net

    def check_bit(self, index, bit_index, arguments):
        port_name = f'{arguments.port.format(index)}[{bit_index}]'
        partition = arguments.instance.format(index)
        pin_name = f'{arguments.pin}[{bit_index}]'
        bit = Bit(port_name)

        component = self.components.get(partition)
        if component is None or component.master != self.block:
            bit.faults.append(f'no instance {partition} of {self.block}')
            return bit
        if component.status == 'UNPLACED':
            bit.faults.append(f'{partition} not placed')
            return bit
        bounds = instance_box(component, self.masters[self.block])
        if pin_name not in self.pins[self.block]:
            bit.faults.append(f'{self.block} has no pin {pin_name}')
            return bit

        path_nets, cells, last_net = self.follow(bit, port_name, partition, pin_name)

        # Everything that the bit touches, as points with their owner
        marks = []
        port = self.ports.get(port_name)
        if port is not None:
            if not port.shapes:
                bit.faults.append('port not placed')
            for shape in port.shapes:
                marks += [(shape[0], shape[1], 'port'), (shape[2], shape[3], 'port')]
        for cell in cells:
            box = instance_box(cell, self.masters[cell.master])
            marks += [(box[0], box[3], cell.name), (box[2], box[3], cell.name)]

        room = (bounds[0] - arguments.tolerance, -math.inf,
                bounds[2] + arguments.tolerance, bounds[3] + arguments.tolerance)
        routes = {}
        for net_name in path_nets:
            try:
                route = read_route(net_name, self.nets[net_name], self.scale)
            except InputError as error:
                bit.faults.append(str(error))
                continue
            if not route.points:
                bit.faults.append(f'net {net_name} not routed')
                continue
            routes[net_name] = route
            marks += [(x, y, net_name) for x, y in route.points]
            marks += [(x, y, net_name) for rect in route.rects
                      for x, y in ((rect[0], rect[3]), (rect[2], rect[3]))]
            for start, end in route.segments:
                length = math.dist(start, end)
                share = inside_share(start, end, room)
                bit.outside += length if share is None else length * (1.0 - (share[1] - share[0]))

        # Routes must land on the port and on the partition pin
        start = path_nets[0] if path_nets else None
        if start in routes and not touches(routes[start], port.shapes):
            bit.faults.append(f'net {start} does not touch the port')
        if last_net in routes:
            master = self.masters[self.block]
            origin = turn_box((0.0, 0.0, master.width, master.height), component.orient)
            instance_shapes = []
            for shape in self.pins[self.block][pin_name].shapes:
                box = turn_box(shape, component.orient)
                instance_shapes.append((box[0] - origin[0] + component.x, box[1] - origin[1] + component.y,
                                        box[2] - origin[0] + component.x, box[3] - origin[1] + component.y))
            if not touches(routes[last_net], instance_shapes):
                bit.faults.append(f'net {last_net} does not touch {partition} {pin_name}')

        for x, y, owner in marks:
            distance, side = excursion(x, y, bounds)
            if distance > bit.worst:
                bit.worst, bit.side, bit.where, bit.owner = distance, side, (x, y), owner
        if bit.worst > arguments.tolerance:
            bit.faults.insert(0, f'{bit.worst:.2f} um {bit.side} of {partition} at '
                                 f'({bit.where[0]:.2f}, {bit.where[1]:.2f}) on {bit.owner}, '
                                 f'{bit.outside:.1f} um of wire outside')
        return bit


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def widest(bits):
    worst = max(bits, key=lambda bit: bit.worst)
    if worst.worst <= 0.0:
        return 'no excursion'
    return f'worst excursion {worst.worst:.2f} um {worst.side} at {worst.name}'


def main():
    parser = argparse.ArgumentParser(description='Receiver bus routes within their own partition.')
    parser.add_argument('--lef', action='append', required=True, help='cell, SRAM and partition LEF')
    parser.add_argument('--block', required=True, help='partition master')
    parser.add_argument('--count', type=int, required=True, help='partition instances')
    parser.add_argument('--bits', type=int, required=True, help='bits of each receiver bus')
    parser.add_argument('--tolerance', type=float, required=True, help='allowed excursion in um')
    parser.add_argument('--instance', default='u_channel{}', help='partition instance, {} is the antenna')
    parser.add_argument('--port', default='rx{}_data', help='receiver bus port, {} is the antenna')
    parser.add_argument('--pin', default='rx_data', help='receiver bus pin of the partition')
    parser.add_argument('layout', help='routed DEF of the top')
    arguments = parser.parse_args()

    try:
        design = Design(arguments.layout, arguments.lef, arguments.block)
        bits = [design.check_bit(index, bit_index, arguments)
                for index in range(arguments.count) for bit_index in range(arguments.bits)]
    except (InputError, ValueError) as error:
        print(f'check-rx-wires: FAIL ({error})')
        return 1
    if not bits:
        print('check-rx-wires: FAIL (no bits to check)')
        return 1

    failing = [bit for bit in bits if bit.faults]
    for bit in failing:
        print(f'{bit.name:16s} {", ".join(bit.faults)}')

    # One line a bus
    for index in range(arguments.count):
        bus = bits[index * arguments.bits:(index + 1) * arguments.bits]
        print(f'{arguments.port.format(index):12s} {arguments.instance.format(index):12s} '
              f'{len(bus):3d} bits {sum(1 for bit in bus if bit.faults):3d} failing   {widest(bus)}')

    detail = f'{widest(bits)}, tolerance {arguments.tolerance:g} um, {design.layout.design}'
    if failing:
        print(f'check-rx-wires: FAIL ({len(failing)} of {len(bits)} bits, {detail})')
        return 1
    print(f'check-rx-wires: PASS ({len(bits)} bits within their partitions, {detail})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
