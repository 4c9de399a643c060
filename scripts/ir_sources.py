#!/usr/bin/env python3
# ============================================================================
# ir_sources.py : IR feed points at the chip's TopMetal2 crossings
# ============================================================================

import argparse
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

from layout_files import InputError, read_def, read_text

SUPPLIES = ('VDD', 'VSS')
STRAP_LAYER = 'TopMetal1'
BEGIN = '# begin ir-sources'
END = '# end ir-sources'
POINTS_PER_LINE = 4
TABLE = re.compile(r'^\[\[?[\w.-]+\]\]?\s*(#.*)?$')


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The settings are sourced by Tcl itself; the kit's paths are not needed
def read_rails(settings):
    script = ('foreach name {FLOW_HOME PDK_ROOT} {\n'
              '  if {![info exists ::env($name)]} { set ::env($name) . }\n'
              '}\n'
              f'source {{{settings}}}\n'
              'puts [list $chip_rail_width $chip_rail_pitch $chip_rail_offset(VDD) $chip_rail_offset(VSS)]\n')
    try:
        result = subprocess.run(['tclsh'], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.SubprocessError) as error:
        raise InputError(f'{settings}: tclsh did not run ({error})')
    if result.returncode != 0:
        raise InputError(f'{settings}: chip_rail settings not read ({result.stderr.strip()[:200]})')
    try:
        width, pitch, vdd, vss = (float(word) for word in result.stdout.split()[-4:])
    except ValueError:
        raise InputError(f'{settings}: chip_rail settings are not numbers ({result.stdout.strip()[:200]})')
    if width <= 0 or pitch <= width:
        raise InputError(f'{settings}: rail width {width} and pitch {pitch} leave no room between rails')
    return width, pitch, {'VDD': vdd, 'VSS': vss}


# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------

ROUTE_WORDS = ('ROUTED', 'FIXED', 'COVER', 'NEW')


def special_nets(text, path):
    match = re.search(r'^\s*SPECIALNETS\b[^;]*;(.*?)^\s*END\s+SPECIALNETS\b', text, re.MULTILINE | re.DOTALL)
    if not match:
        raise InputError(f'{path}: no SPECIALNETS section')
    return match.group(1)


# Vertical TopMetal1 segments of each supply net, as {net: {x: [(y_low, y_high)]}}
def read_straps(path, text, scale):
    straps = {net: defaultdict(list) for net in SUPPLIES}
    for statement in special_nets(text, path).split(';'):
        words = statement.replace('(', ' ( ').replace(')', ' ) ').split()
        if len(words) < 2 or words[0] != '-' or words[1] not in SUPPLIES:
            continue
        net = words[1]
        layer = None
        points = []
        index = 2
        while index < len(words):
            word = words[index]
            if word in ROUTE_WORDS and index + 1 < len(words):
                add_segments(straps[net], layer, points, scale)
                layer = words[index + 1]
                points = []
                index += 2
            elif word == '(' and layer is not None:
                close = words.index(')', index)
                x, y = words[index + 1:index + 3]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == '*' else int(x), last[1] if y == '*' else int(y)))
                index = close + 1
            elif word == '+' and index + 1 < len(words) and words[index + 1] in ('SHAPE', 'STYLE'):
                index += 3
            elif word == '+':
                add_segments(straps[net], layer, points, scale)
                layer = None
                points = []
                index += 1
            else:
                index += 1
        add_segments(straps[net], layer, points, scale)
    for net in SUPPLIES:
        if not straps[net]:
            raise InputError(f'{path}: no {STRAP_LAYER} strap on {net}')
        straps[net] = {x: merge(spans) for x, spans in straps[net].items()}
    return straps


def add_segments(net_straps, layer, points, scale):
    if layer != STRAP_LAYER:
        return
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if x1 == x2 and y1 != y2:
            net_straps[x1 / scale].append((min(y1, y2) / scale, max(y1, y2) / scale))


def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


# ----------------------------------------------------------------------------
# Placement of a partition in the top
# ----------------------------------------------------------------------------

# Each copy must stand at the same height and upright, so that one run of
# the partition sees the rails as every copy does, and each of its straps
# must lie on one of the top's
def partition_origin(design, partition_straps, top_path):
    top_text = read_text(top_path)
    top = read_def(top_path)
    top_straps = read_straps(top_path, top_text, top.units)
    copies = [component for component in top.components if component.master == design]
    if not copies:
        raise InputError(f'{top_path}: no instance of {design}')
    top_columns = {net: {round(x * top.units) for x in top_straps[net]} for net in SUPPLIES}
    for copy in copies:
        if copy.status not in ('PLACED', 'FIXED') or copy.orient != 'N':
            raise InputError(f'{top_path}: {copy.name} is {copy.status} {copy.orient}, not placed upright')
        for net in SUPPLIES:
            for x in partition_straps[net]:
                if round((copy.x + x) * top.units) not in top_columns[net]:
                    raise InputError(f'{top_path}: {net} strap at x {x:g} of {copy.name} lies on no strap of the top')
    heights = {copy.y for copy in copies}
    if len(heights) != 1:
        raise InputError(f'{top_path}: the copies of {design} stand at heights {sorted(heights)}')
    return heights.pop() - top.die[1], len(copies)


# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

def crossings(straps, die, width, pitch, offsets, origin, scale):
    feeds = {}
    for net in SUPPLIES:
        low, high = die[1], die[3]
        first = int((low + origin - offsets[net]) // pitch)
        rails = [offsets[net] + step * pitch - origin for step in range(first, first + int((high - low) / pitch) + 3)]
        rails = [y for y in rails if low + width / 2 <= y <= high - width / 2]
        if not rails:
            raise InputError(f'no {net} rail lies within the level')
        points = []
        for x in sorted(straps[net]):
            landed = [y for y in rails if any(span_low <= y <= span_high for span_low, span_high in straps[net][x])]
            if not landed:
                raise InputError(f'no {net} rail crosses the strap at x {x:g}')
            points.extend((round(x * scale) / scale, round(y * scale) / scale) for y in landed)
        feeds[net] = (points, len(rails), len(straps[net]))
    return feeds


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

def generated_block(feeds, command, sources):
    lines = [BEGIN,
             f'# Generated by {command} from {", ".join(sources)}.',
             '# Feed points where the chip\'s TopMetal2 rails cross the TopMetal1 straps.']
    for net in SUPPLIES:
        points = [f'["{STRAP_LAYER}", {x:.3f}, {y:.3f}]' for x, y in feeds[net][0]]
        lines.append(f'sources.{net} = [')
        for start in range(0, len(points), POINTS_PER_LINE):
            lines.append('  ' + ', '.join(points[start:start + POINTS_PER_LINE]) + ',')
        lines.append(']')
    lines.append(END)
    return lines


def write_config(path, block):
    lines = read_text(path).split('\n')
    header = [index for index, line in enumerate(lines) if line.strip() == '[power]']
    if len(header) != 1:
        raise InputError(f'{path}: {len(header)} [power] tables, one expected')
    start = header[0] + 1
    end = next((index for index in range(start, len(lines)) if TABLE.match(lines[index])), len(lines))
    table = lines[start:end]
    if BEGIN in [line.strip() for line in table]:
        first = start + [line.strip() for line in table].index(BEGIN)
        last = next((index for index in range(first, end) if lines[index].strip() == END), None)
        if last is None:
            raise InputError(f'{path}: "{BEGIN}" without "{END}" in [power]')
        lines[first:last + 1] = block
    else:
        if any(line.strip().startswith('sources') for line in table):
            raise InputError(f'{path}: [power] already has sources that this script did not write')
        # After the table's last key, ahead of the comments of the next table
        while end > start and (not lines[end - 1].strip() or lines[end - 1].lstrip().startswith('#')):
            end -= 1
        lines[end:end] = [''] + block
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines))


# The layout that sign-off reads for a level
def configured_layout(path):
    try:
        with open(path, 'rb') as stream:
            layout = tomllib.load(stream).get('files', {}).get('def')
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f'{path}: cannot read ({error})')
    if not layout:
        raise InputError(f'{path}: no [files] def')
    return layout


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Feed points of a level's IR analysis at the chip's TopMetal2 crossings.")
    parser.add_argument('--settings', required=True, help='flow settings with the chip_rail pattern')
    parser.add_argument('--config', required=True, help='sign-off configuration whose [power] sources are written')
    parser.add_argument('--layout', help="the level's DEF; default the configuration's")
    parser.add_argument('--top-config', help='for a partition, the configuration of the top that places it')
    parser.add_argument('--placed-in', help="for a partition, the top's DEF; default that of --top-config")
    parser.add_argument('--command', default='make ir-sources', help='command named in the generated block')
    arguments = parser.parse_args()

    try:
        width, pitch, offsets = read_rails(arguments.settings)
        layout_path = arguments.layout or configured_layout(arguments.config)
        top_path = arguments.placed_in or (configured_layout(arguments.top_config) if arguments.top_config else None)
        text = read_text(layout_path)
        layout = read_def(layout_path)
        straps = read_straps(layout_path, text, layout.units)
        origin, copies = 0.0, 0
        if top_path:
            origin, copies = partition_origin(layout.design, straps, top_path)
        feeds = crossings(straps, layout.die, width, pitch, offsets, origin, layout.units)
        sources = [arguments.settings, layout_path] + ([top_path] if top_path else [])
        write_config(arguments.config, generated_block(feeds, f"'{arguments.command}'", sources))
    except InputError as error:
        print(f'ir-sources: FAIL ({error})')
        return 1

    placement = f', {copies} copies at {origin:g} um in the top' if top_path else ''
    print(f'{layout.design}: rails {width:g} um wide every {pitch:g} um, VDD at {offsets["VDD"]:g} '
          f'and VSS at {offsets["VSS"]:g} um{placement}')
    for net in SUPPLIES:
        points, rails, strap_count = feeds[net]
        print(f'  {net}: {len(points)} feed points, {rails} rails across {strap_count} straps')
    print(f'ir-sources: wrote {arguments.config}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
