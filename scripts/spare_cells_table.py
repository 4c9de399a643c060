#!/usr/bin/env python3
# ============================================================================
# spare_cells_table.py : spare cells of a DEF, as a table
# ============================================================================

import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

from layout_files import InputError, read_text


# - NAME CELL + PLACED ( X Y ) ORIENT, in the COMPONENTS section
COMPONENT = re.compile(
    r'-\s+(?P<name>\S+)\s+(?P<cell>\S+)\s[^;]*?\+\s*(?P<status>PLACED|FIXED|COVER)\s*'
    r'\(\s*(?P<x>-?\d+)\s+(?P<y>-?\d+)\s*\)\s*(?P<orient>\S+)[^;]*;')


def spare_cells(path, prefix):
    text = read_text(path)
    if not text.rstrip().endswith('END DESIGN'):
        raise InputError(f'{path}: no END DESIGN, file cut off')
    units = re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.MULTILINE)
    if units is None:
        raise InputError(f'{path}: no UNITS DISTANCE MICRONS')
    dbu = int(units.group(1))
    section = re.search(r'^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS', text, re.MULTILINE | re.DOTALL)
    if section is None:
        raise InputError(f'{path}: no COMPONENTS section')

    rows = []
    for statement in section.group(2).split(';'):
        statement = statement.strip()
        if not statement.startswith('-'):
            continue
        words = statement.split()
        if len(words) < 3 or not words[1].replace('\\', '').startswith(prefix):
            continue
        match = COMPONENT.match(statement + ';')
        if match is None:
            raise InputError(f'{path}: spare {words[1]} is not placed')
        rows.append((match['name'].replace('\\', ''), match['cell'],
                     int(match['x']) / dbu, int(match['y']) / dbu, match['orient']))
    return rows


def main():
    parser = argparse.ArgumentParser(description='Table of the spare cells of a DEF: instance, cell, location and orientation.')
    parser.add_argument('def_file', help='DEF of a level, usually its final layout')
    parser.add_argument('--output', required=True, help='CSV file to write')
    parser.add_argument('--prefix', default='spare_', help='instance name prefix of the spare cells')
    arguments = parser.parse_args()

    try:
        rows = spare_cells(Path(arguments.def_file), arguments.prefix)
    except InputError as error:
        print(f'error: {error}', file=sys.stderr)
        return 2
    if not rows:
        print(f'error: {arguments.def_file}: no instance named {arguments.prefix}*', file=sys.stderr)
        return 2

    rows.sort(key=lambda row: [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', row[0])])
    with open(arguments.output, 'w', newline='') as stream:
        writer = csv.writer(stream)
        writer.writerow(['instance', 'cell', 'x_um', 'y_um', 'orientation'])
        for name, cell, x, y, orient in rows:
            writer.writerow([name, cell, f'{x:.3f}', f'{y:.3f}', orient])

    counts = Counter(row[1] for row in rows)
    print(f'{arguments.output}: {len(rows)} spare cells, ' + ', '.join(f'{cell} {count}' for cell, count in sorted(counts.items())))
    return 0


if __name__ == '__main__':
    sys.exit(main())
