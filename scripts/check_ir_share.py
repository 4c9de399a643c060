#!/usr/bin/env python3
# ============================================================================
# check_ir_share.py : static IR drop of the levels added up
# ============================================================================

import argparse
import json
import sys

FIGURE = 'ir_drop_pct'


# The figure stands among the report's figures and under its ir check
def ir_drop(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise ValueError(f'{path}: cannot read ({error})')
    figures = report.get('figures') or {}
    if FIGURE not in figures:
        figures = ((report.get('checks') or {}).get('ir') or {}).get('figures') or {}
    if FIGURE not in figures:
        raise ValueError(f'{path}: no {FIGURE} in the report')
    return report.get('name', path), float(figures[FIGURE])


def main():
    parser = argparse.ArgumentParser(description='IR drop of every level against the shared limit.')
    parser.add_argument('--level-limit', type=float, required=True, help='percent for each level')
    parser.add_argument('--total-limit', type=float, required=True, help='percent for the levels together')
    parser.add_argument('reports', nargs='+', help="each level's sign-off report.json")
    arguments = parser.parse_args()

    drops = []
    try:
        for path in arguments.reports:
            drops.append(ir_drop(path))
    except ValueError as error:
        print(f'check-ir: FAIL ({error})')
        return 1

    failed = False
    for name, drop in drops:
        over = drop > arguments.level_limit
        failed |= over
        print(f'{name:16s} {drop:6.3f} %{"  over " + format(arguments.level_limit, "g") + " %" if over else ""}')
    total = sum(drop for _, drop in drops)
    failed |= total > arguments.total_limit
    verdict = 'FAIL' if failed else 'PASS'
    levels = ' + '.join(f'{drop:.3f}' for _, drop in drops)
    print(f'check-ir: {verdict} ({levels} = {total:.3f} % of the supply, limit {arguments.total_limit:g} % '
          f'together and {arguments.level_limit:g} % a level)')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
