#!/usr/bin/env python3
# ============================================================================
# check_hold_share.py : hold buffers against the cell area
# ============================================================================

import argparse
import re
import sys

from layout_files import InputError, read_def, read_lef_masters

# The only delay cell of the approved list, and the names that the
# router's hold repair gives to the buffers it inserts
HOLD_MASTERS = {'sg13g2_dlygate4sd3_1'}
HOLD_NAME = re.compile(r'^hold\d+$')

# Classes that hold no logic: fill and decap
EMPTY_CLASSES = ('CORE SPACER', 'CORE WELLTAP', 'COVER')


def share(path, masters):
    layout = read_def(path)
    cell_area = 0.0
    hold_area = 0.0
    hold_cells = 0
    for component in layout.components:
        master = masters.get(component.master)
        if master is None:
            raise InputError(f'{path}: {component.master} of {component.name} is in no LEF given')
        if master.cell_class.startswith('BLOCK') or master.cell_class.startswith('PAD'):
            continue
        if master.cell_class.startswith(EMPTY_CLASSES):
            continue
        area = master.width * master.height
        cell_area += area
        if component.master in HOLD_MASTERS or HOLD_NAME.match(component.name):
            hold_area += area
            hold_cells += 1
    if cell_area <= 0.0:
        raise InputError(f'{path}: no standard cells')
    return layout.design, hold_cells, hold_area, cell_area


def main():
    parser = argparse.ArgumentParser(description='Hold buffer share of each layout.')
    parser.add_argument('--lef', action='append', required=True, help='cell, macro and block LEF')
    parser.add_argument('--limit', type=float, required=True, help='share in percent, exclusive')
    parser.add_argument('--goal', action='append', default=[], metavar='DESIGN=PERCENT',
                        help='bar of this release for one design, inclusive')
    parser.add_argument('layouts', nargs='+', help='placed or routed DEF')
    arguments = parser.parse_args()

    failed = False
    goals = {}
    for goal in arguments.goal:
        design, _, percent = goal.partition('=')
        try:
            goals[design] = float(percent)
        except ValueError:
            print(f'check-hold-share: FAIL (goal {goal} is not DESIGN=PERCENT)')
            return 1
    try:
        masters = read_lef_masters(arguments.lef)
    except InputError as error:
        print(f'check-hold-share: FAIL ({error})')
        return 1

    for path in arguments.layouts:
        try:
            design, hold_cells, hold_area, cell_area = share(path, masters)
        except InputError as error:
            print(f'check-hold-share: FAIL ({error})')
            failed = True
            continue
        percent = 100.0 * hold_area / cell_area
        verdict = 'PASS' if percent < arguments.limit else 'FAIL'
        bar = f'limit under {arguments.limit:g}%'
        if design in goals:
            bar += f', goal at most {goals[design]:g}%'
            if percent > goals[design]:
                verdict = 'FAIL'
        failed |= verdict == 'FAIL'
        print(f'check-hold-share {design}: {verdict} ({percent:.2f}% of {cell_area:.0f} um2 '
              f'in {hold_cells} hold cells, {bar}; {path})')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
