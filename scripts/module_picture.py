#!/usr/bin/env python3
# ============================================================================
# module_picture.py : placed cells coloured by module, as PNG
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import struct
import sys
import zlib

import numpy

from layout_files import InputError, instance_box, read_def, read_lef_masters, read_text, section

# ============================================================================
# Groups and colours
# ============================================================================

# Groups for the two levels, in legend order. A pattern matches a module or
# one of its parents, or the whole name of a cell outside every module.
DEFAULT_GROUPS = {
    'acq_channel': [
        ('sample FIFO',               ['u_fifo']),
        ('delay line',                ['u_delay_line']),
        ('matched filter',            ['u_filter', 'tap_valid*', 'term_valid*']),
        ('accumulator and SRAM bank', ['u_accumulator', 'u_memory']),
        ('port registers',            ['port_*']),
        ('other modules',             ['u_*', 'g_*']),
    ],
    'acq_top': [
        ('sequencer and registers',   ['u_sequencer', 'u_ahb_regs', 'u_config_cdc',
                                       'u_status_cdc', 'u_run_bridge']),
        ('code copies',               ['u_code_copy*']),
        ('transport',                 ['g_transport*', 'transport_*']),
        ('beam bank',                 ['u_beam_bank']),
        ('detector',                  ['u_detector']),
        ('magnitude',                 ['u_magnitude']),
        ('result link',               ['u_result_link']),
        ('other modules',             ['u_*', 'g_*']),
    ],
}

PALETTE = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40),
    (148, 103, 189), (140, 86, 75), (227, 119, 194), (23, 190, 207),
    (188, 189, 34), (0, 0, 128), (174, 199, 232), (255, 187, 120),
    (152, 223, 138), (255, 152, 150), (197, 176, 213), (196, 156, 148),
    (247, 182, 210), (158, 218, 229),
]

BACKGROUND    = (255, 255, 255)
OTHER_CELLS   = (200, 200, 200)
MACRO_FILL    = (238, 238, 238)
MACRO_OUTLINE = (110, 110, 110)
DIE_OUTLINE   = (60, 60, 60)
TEXT          = (0, 0, 0)

# Fill, decap and tap cells hold no logic
EMPTY_CLASSES = ('CORE SPACER', 'CORE WELLTAP')
EMPTY_MASTER = re.compile(r'fill|decap|tap', re.IGNORECASE)

# ============================================================================
# Font
# ============================================================================

# 5 x 8 glyphs, one hex byte per row with the leftmost column as bit 4.
# The last row holds only descenders.
GLYPHS = {
    'A': '0e 11 11 11 1f 11 11 00', 'B': '1e 11 11 1e 11 11 1e 00', 'C': '0e 11 10 10 10 11 0e 00',
    'D': '1c 12 11 11 11 12 1c 00', 'E': '1f 10 10 1e 10 10 1f 00', 'F': '1f 10 10 1e 10 10 10 00',
    'G': '0e 11 10 17 11 11 0f 00', 'H': '11 11 11 1f 11 11 11 00', 'I': '0e 04 04 04 04 04 0e 00',
    'J': '07 02 02 02 02 12 0c 00', 'K': '11 12 14 18 14 12 11 00', 'L': '10 10 10 10 10 10 1f 00',
    'M': '11 1b 15 15 11 11 11 00', 'N': '11 11 19 15 13 11 11 00', 'O': '0e 11 11 11 11 11 0e 00',
    'P': '1e 11 11 1e 10 10 10 00', 'Q': '0e 11 11 11 15 12 0d 00', 'R': '1e 11 11 1e 14 12 11 00',
    'S': '0f 10 10 0e 01 01 1e 00', 'T': '1f 04 04 04 04 04 04 00', 'U': '11 11 11 11 11 11 0e 00',
    'V': '11 11 11 11 11 0a 04 00', 'W': '11 11 11 15 15 15 0a 00', 'X': '11 11 0a 04 0a 11 11 00',
    'Y': '11 11 11 0a 04 04 04 00', 'Z': '1f 01 02 04 08 10 1f 00',
    'a': '00 00 0e 01 0f 11 0f 00', 'b': '10 10 16 19 11 11 1e 00', 'c': '00 00 0e 10 10 11 0e 00',
    'd': '01 01 0d 13 11 11 0f 00', 'e': '00 00 0e 11 1f 10 0e 00', 'f': '06 09 08 1c 08 08 08 00',
    'g': '00 00 0f 11 11 0f 01 0e', 'h': '10 10 16 19 11 11 11 00', 'i': '04 00 0c 04 04 04 0e 00',
    'j': '02 00 06 02 02 02 12 0c', 'k': '10 10 12 14 18 14 12 00', 'l': '0c 04 04 04 04 04 0e 00',
    'm': '00 00 1a 15 15 11 11 00', 'n': '00 00 16 19 11 11 11 00', 'o': '00 00 0e 11 11 11 0e 00',
    'p': '00 00 1e 11 11 1e 10 10', 'q': '00 00 0f 11 11 0f 01 01', 'r': '00 00 16 19 10 10 10 00',
    's': '00 00 0e 10 0e 01 1e 00', 't': '08 08 1c 08 08 09 06 00', 'u': '00 00 11 11 11 13 0d 00',
    'v': '00 00 11 11 11 0a 04 00', 'w': '00 00 11 11 15 15 0a 00', 'x': '00 00 11 0a 04 0a 11 00',
    'y': '00 00 11 11 11 0f 01 0e', 'z': '00 00 1f 02 04 08 1f 00',
    '0': '0e 11 13 15 19 11 0e 00', '1': '04 0c 04 04 04 04 0e 00', '2': '0e 11 01 02 04 08 1f 00',
    '3': '1f 02 04 02 01 11 0e 00', '4': '02 06 0a 12 1f 02 02 00', '5': '1f 10 1e 01 01 11 0e 00',
    '6': '06 08 10 1e 11 11 0e 00', '7': '1f 01 02 04 08 08 08 00', '8': '0e 11 11 0e 11 11 0e 00',
    '9': '0e 11 11 0f 01 02 0c 00',
    ' ': '00 00 00 00 00 00 00 00', '_': '00 00 00 00 00 00 1f 00', '.': '00 00 00 00 00 0c 0c 00',
    '-': '00 00 00 1f 00 00 00 00', '[': '0e 08 08 08 08 08 0e 00', ']': '0e 02 02 02 02 02 0e 00',
    '(': '02 04 08 08 08 04 02 00', ')': '08 04 02 02 02 04 08 00', '=': '00 00 1f 00 1f 00 00 00',
    ',': '00 00 00 00 00 0c 04 08', ':': '00 0c 0c 00 0c 0c 00 00', '/': '00 01 02 04 08 10 00 00',
    '%': '18 19 02 04 08 13 03 00', '+': '00 04 04 1f 04 04 00 00', '#': '0a 0a 1f 0a 1f 0a 0a 00',
    '$': '04 0f 14 0e 05 1e 04 00', '?': '0e 11 01 02 04 00 04 00', '*': '00 04 15 0e 15 04 00 00',
}

GLYPH_WIDTH = 5
GLYPH_HEIGHT = 8


def glyph_bits(character):
    rows = [int(value, 16) for value in GLYPHS.get(character, GLYPHS['?']).split()]
    return numpy.array([[(row >> (GLYPH_WIDTH - 1 - column)) & 1 for column in range(GLYPH_WIDTH)]
                        for row in rows], dtype=bool)


def text_size(text, scale):
    return len(text) * (GLYPH_WIDTH + 1) * scale, GLYPH_HEIGHT * scale


def draw_text(image, text, left, top, scale, colour):
    block = numpy.ones((scale, scale), dtype=bool)
    for index, character in enumerate(text):
        mask = numpy.kron(glyph_bits(character), block)
        x = left + index * (GLYPH_WIDTH + 1) * scale
        rows = slice(max(top, 0), min(top + mask.shape[0], image.shape[0]))
        columns = slice(max(x, 0), min(x + mask.shape[1], image.shape[1]))
        if rows.start >= rows.stop or columns.start >= columns.stop:
            continue
        view = mask[rows.start - top:rows.stop - top, columns.start - x:columns.stop - x]
        image[rows, columns][view] = colour


def draw_outline(image, left, top, right, bottom, colour, thickness=1):
    height, width = image.shape[:2]
    left, right = max(left, 0), min(right, width)
    top, bottom = max(top, 0), min(bottom, height)
    if left >= right or top >= bottom:
        return
    image[top:min(top + thickness, bottom), left:right] = colour
    image[max(bottom - thickness, top):bottom, left:right] = colour
    image[top:bottom, left:min(left + thickness, right)] = colour
    image[top:bottom, max(right - thickness, left):right] = colour

# ============================================================================
# Modules
# ============================================================================


def plain(name):
    return re.sub(r'\\(.)', r'\1', name)


# Escaped dots count as hierarchy too, because flattened netlists escape them
def module_key(name, depth):
    parts = plain(name).split('.')
    if len(parts) == 1:
        return parts[0], False
    return '.'.join(parts[:min(depth, len(parts) - 1)]), True


def parse_groups(texts):
    groups = []
    for text in texts:
        name, _, patterns = text.partition('=')
        patterns = [pattern.strip() for pattern in patterns.split(',') if pattern.strip()]
        if not name.strip() or not patterns:
            raise InputError(f'group must be NAME=PATTERN[,PATTERN]: {text}')
        groups.append((name.strip(), patterns))
    return groups


def matches(key, pattern):
    parts = key.split('.')
    return any(fnmatch.fnmatchcase('.'.join(parts[:count]), pattern)
               for count in range(1, len(parts) + 1))


def classify(components, masters, groups, depth):
    cells = []
    macros = []
    missing = set()
    for component in components:
        master = masters.get(component.master)
        if master is None:
            missing.add(component.master)
            continue
        if component.status == 'UNPLACED':
            continue
        if master.cell_class.startswith(EMPTY_CLASSES) or EMPTY_MASTER.search(master.name):
            continue
        box = instance_box(component, master)
        if master.cell_class.startswith('BLOCK') or master.cell_class.startswith('PAD'):
            macros.append((plain(component.name), box))
        else:
            cells.append((component.name, box, master.width * master.height))
    if missing:
        names = sorted(missing)
        more = f' and {len(names) - 5} more' if len(names) > 5 else ''
        raise InputError(f'{", ".join(names[:5])}{more} in no LEF given')

    # Groups first, then each module that no group takes
    entries = [[name, 0, 0.0] for name, _ in groups]
    unmatched = {}
    other = ['other cells', 0, 0.0]
    labels = []
    cache = {}
    for name, box, area in cells:
        key, in_module = module_key(name, depth)
        if (key, in_module) not in cache:
            found = next((index for index, (_, patterns) in enumerate(groups)
                          if any(matches(key, pattern) for pattern in patterns)), None)
            if found is None and in_module:
                found = unmatched.setdefault(key, len(groups) + len(unmatched))
                entries.append([key, 0, 0.0])
            cache[key, in_module] = found
        found = cache[key, in_module]
        entry = other if found is None else entries[found]
        entry[1] += 1
        entry[2] += area
        labels.append(found)
    return cells, labels, entries, other, macros


# Modules that no group takes follow the groups by area, and those beyond
# the palette join the other cells
def legend_colours(entries, fixed):
    order = list(range(fixed)) + sorted(range(fixed, len(entries)), key=lambda index: -entries[index][2])
    colours = {index: PALETTE[rank] if rank < len(PALETTE) else None for rank, index in enumerate(order)}
    return order, colours

# ============================================================================
# Picture
# ============================================================================


def render(layout, cells, labels, order, colours, macros, width):
    font = max(1, width // 500)
    margin = 6 * font
    line = (GLYPH_HEIGHT + 3) * font
    die_left, die_bottom, die_right, die_top = layout.die
    scale = (width - 2 * margin) / (die_right - die_left)
    plot_width = width - 2 * margin
    plot_height = max(1, round((die_top - die_bottom) * scale))

    # Cells are drawn on a finer grid and each pixel takes the label that
    # covers most of it, so that cells below one pixel still show.
    fine = max(2, math.ceil(1.0 / scale))
    grid = numpy.zeros((plot_height * fine, plot_width * fine), dtype=numpy.uint8)
    per_um = scale * fine

    def paint(box, value):
        left = int(round((box[0] - die_left) * per_um))
        right = max(left + 1, int(round((box[2] - die_left) * per_um)))
        top = grid.shape[0] - int(round((box[3] - die_bottom) * per_um))
        bottom = max(top + 1, grid.shape[0] - int(round((box[1] - die_bottom) * per_um)))
        grid[max(top, 0):bottom, max(left, 0):right] = value

    # Label 1 is a macro, 2 other cells, then one label per coloured entry
    coloured = [index for index in order if colours[index] is not None]
    label = {index: 3 + rank for rank, index in enumerate(coloured)}
    for _, box in macros:
        paint(box, 1)
    for (_, box, _), found in zip(cells, labels):
        paint(box, label.get(found, 2))

    present = [value for value in numpy.unique(grid) if value]
    counts = numpy.zeros((len(present), plot_height, plot_width), dtype=numpy.uint16)
    for index, value in enumerate(present):
        counts[index] = (grid == value).reshape(plot_height, fine, plot_width, fine).sum(axis=(1, 3))
    lookup = numpy.array([BACKGROUND, MACRO_FILL, OTHER_CELLS] + [colours[index] for index in coloured],
                         dtype=numpy.uint8)
    winner = numpy.array(present, dtype=numpy.uint8)[counts.argmax(axis=0)]
    covered = counts.sum(axis=0) * 4 >= fine * fine
    plot = numpy.where(covered[..., None], lookup[winner], numpy.array(BACKGROUND, dtype=numpy.uint8))

    # Macro outlines and names
    for name, box in macros:
        left = int(round((box[0] - die_left) * scale))
        right = int(round((box[2] - die_left) * scale))
        top = plot_height - int(round((box[3] - die_bottom) * scale))
        bottom = plot_height - int(round((box[1] - die_bottom) * scale))
        draw_outline(plot, left, top, right, bottom, MACRO_OUTLINE, max(1, font // 2 + 1))
        for size in (font, 1):
            text_width, text_height = text_size(name, size)
            if text_width + 4 <= right - left and text_height + 4 <= bottom - top:
                draw_text(plot, name, (left + right - text_width) // 2, (top + bottom - text_height) // 2,
                          size, TEXT)
                break
    draw_outline(plot, 0, 0, plot_width, plot_height, DIE_OUTLINE)
    return plot, font, margin, line


def legend_rows(entries, other, order, colours, macros):
    rows = []
    for index in order:
        name, count, area = entries[index]
        if count and colours[index] is not None:
            rows.append((name, count, area, colours[index]))
    spilled = [(count, area) for index, (_, count, area) in enumerate(entries)
               if count and colours[index] is None]
    other_count = other[1] + sum(count for count, _ in spilled)
    other_area = other[2] + sum(area for _, area in spilled)
    rows.append(('other cells', other_count, other_area, OTHER_CELLS))
    if macros:
        rows.append(('macros', len(macros), 0.0, MACRO_FILL))
    return rows


def compose(layout, plot, font, margin, line, rows, width):
    title = f'{layout.design}  {layout.die[2] - layout.die[0]:.2f} x {layout.die[3] - layout.die[1]:.2f} um'
    square = (GLYPH_HEIGHT - 1) * font
    texts = [f'{name} ({count})' for name, count, _, _ in rows]
    column = square + 2 * font + max(text_size(text, font)[0] for text in texts) + 4 * margin
    columns = max(1, (width - 2 * margin) // column)
    legend_lines = math.ceil(len(rows) / columns)

    plot_top = margin + line + margin
    legend_top = plot_top + plot.shape[0] + margin
    height = legend_top + legend_lines * line + margin
    image = numpy.empty((height, width, 3), dtype=numpy.uint8)
    image[:] = BACKGROUND
    draw_text(image, title, margin, margin, font, TEXT)
    image[plot_top:plot_top + plot.shape[0], margin:margin + plot.shape[1]] = plot

    for index, ((name, count, _, colour), text) in enumerate(zip(rows, texts)):
        left = margin + (index % columns) * column
        top = legend_top + (index // columns) * line
        image[top:top + square, left:left + square] = colour
        if name == 'macros':
            draw_outline(image, left, top, left + square, top + square, MACRO_OUTLINE)
        draw_text(image, text, left + square + 2 * font, top, font, TEXT)
    return image


def write_png(path, image):
    height, width = image.shape[:2]
    raw = numpy.zeros((height, width * 3 + 1), dtype=numpy.uint8)
    raw[:, 1:] = image.reshape(height, width * 3)

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    with open(path, 'wb') as stream:
        stream.write(b'\x89PNG\r\n\x1a\n')
        stream.write(chunk(b'IHDR', header))
        stream.write(chunk(b'IDAT', zlib.compress(raw.tobytes(), 6)))
        stream.write(chunk(b'IEND', b''))

# ============================================================================
# Main
# ============================================================================


# ============================================================================
# Routed wires of chosen nets
# ============================================================================

WIRE_COLOUR = (0, 0, 0)
WIRE_POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')


# Segments in um of every net whose name matches one of the patterns, and
# the number of such nets
def read_wires(path, patterns, scale):
    segments = []
    names = 0
    for entry in section(read_text(path), 'NETS', path).split(';'):
        words = entry.split()
        if len(words) < 2 or words[0] != '-':
            continue
        if not any(fnmatch.fnmatchcase(words[1], pattern) for pattern in patterns):
            continue
        names += 1
        for piece in re.split(r'\b(?:ROUTED|NEW)\b', entry)[1:]:
            piece = piece.split('RECT')[0]
            previous = None
            for x, y in WIRE_POINT.findall(piece):
                x = previous[0] if x == '*' else int(x) / scale
                y = previous[1] if y == '*' else int(y) / scale
                if previous is not None:
                    segments.append((previous[0], previous[1], x, y))
                previous = (x, y)
    return names, segments


def draw_wires(plot, layout, segments, width, colour):
    margin = 6 * max(1, width // 500)
    die_left, die_bottom, die_right, _ = layout.die
    scale = (width - 2 * margin) / (die_right - die_left)
    height = plot.shape[0]
    thickness = max(1, width // 800)
    for x0, y0, x1, y1 in segments:
        steps = max(1, int(math.hypot(x1 - x0, y1 - y0) * scale) * 2)
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step / steps
            y = y0 + (y1 - y0) * step / steps
            column = int(round((x - die_left) * scale))
            row = height - int(round((y - die_bottom) * scale))
            plot[max(row - thickness, 0):row + thickness, max(column - thickness, 0):column + thickness] = colour
    return sum(abs(x1 - x0) + abs(y1 - y0) for x0, y0, x1, y1 in segments)


def main():
    parser = argparse.ArgumentParser(description='Placed cells coloured by module.')
    parser.add_argument('--def', dest='layout', required=True, help='placed or routed DEF')
    parser.add_argument('--lef', action='append', required=True, help='tech, cell, SRAM or partition LEF')
    parser.add_argument('--output', required=True, help='PNG to write')
    parser.add_argument('--width', type=int, default=1000, help='image width in pixels')
    parser.add_argument('--depth', type=int, default=1, help='hierarchy levels in a module name')
    parser.add_argument('--groups', action='append', default=[],
                        help='NAME=PATTERN[,PATTERN], in legend order')
    parser.add_argument('--wires', default=None,
                        help='NAME=PATTERN[,PATTERN]: routed wires of these nets drawn over the cells')
    arguments = parser.parse_args()

    try:
        if arguments.width < 200:
            raise InputError(f'width {arguments.width} is below 200 pixels')
        if arguments.depth < 1:
            raise InputError(f'depth {arguments.depth} is below 1')
        groups = parse_groups(arguments.groups)
        masters = read_lef_masters(arguments.lef)
        layout = read_def(arguments.layout)
        if layout.die[2] <= layout.die[0] or layout.die[3] <= layout.die[1]:
            raise InputError(f'{arguments.layout}: empty DIEAREA')
        if not groups and arguments.depth == 1:
            groups = DEFAULT_GROUPS.get(layout.design, [])
        cells, labels, entries, other, macros = classify(layout.components, masters, groups,
                                                         arguments.depth)
        if not cells:
            raise InputError(f'{arguments.layout}: no placed cells')
        wires = None
        if arguments.wires:
            wire_name, _, wire_patterns = arguments.wires.partition('=')
            if not wire_name or not wire_patterns:
                raise InputError(f'--wires {arguments.wires}: NAME=PATTERN expected')
            nets, segments = read_wires(arguments.layout, wire_patterns.split(","), layout.units)
            if not segments:
                raise InputError(f'{arguments.layout}: no routed wire of {wire_patterns}')
            wires = (wire_name, nets, segments)
    except (InputError, ValueError) as error:
        print(f'module-picture: FAIL ({error})', file=sys.stderr)
        return 1

    order, colours = legend_colours(entries, len(groups))
    plot, font, margin, line = render(layout, cells, labels, order, colours, macros, arguments.width)
    rows = legend_rows(entries, other, order, colours, macros)
    if wires:
        length = draw_wires(plot, layout, wires[2], arguments.width, WIRE_COLOUR)
        rows.append((wires[0], wires[1], 0.0, WIRE_COLOUR))
        print(f'{wires[0]}: {wires[1]} nets, {len(wires[2])} segments, {length:.0f} um of wire')
    image = compose(layout, plot, font, margin, line, rows, arguments.width)

    try:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        write_png(arguments.output, image)
    except OSError as error:
        print(f'module-picture: FAIL ({arguments.output}: {error})', file=sys.stderr)
        return 1

    # Legend
    total = sum(area for _, _, area, _ in rows)
    print(f'{"group":32s} {"colour":8s} {"cells":>7s} {"area um2":>11s} {"share":>6s}')
    for name, count, area, colour in rows:
        share = f'{100.0 * area / total:5.1f}%' if area else ''
        print(f'{name:32s} #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}  {count:7d} {area:11.1f} {share:>6s}')
    print(f'{arguments.output}: {image.shape[1]} x {image.shape[0]} px, {len(cells)} cells, '
          f'{len(macros)} macros')
    return 0


if __name__ == '__main__':
    sys.exit(main())
