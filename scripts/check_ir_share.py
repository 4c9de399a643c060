#!/usr/bin/env python3
# ============================================================================
# check_ir_share.py : static IR drop of the levels added up by rail
# ============================================================================

import argparse
import json
import re
import sys

DROP_ITEM = re.compile(r'^drop/(\S+)$')
PERCENT = re.compile(r'^\s*([-+0-9.eE]+)\s*%')


# Each rail's drop is an item of the report's ir check, and the check's
# notes say how each rail was fed
def rail_drops(path, fed_at_sources):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise ValueError(f'{path}: cannot read ({error})')
    check = (report.get('checks') or {}).get('ir')
    if not check:
        raise ValueError(f'{path}: no ir check in the report')
    if check.get('status') not in ('pass', 'fail'):
        raise ValueError(f'{path}: the ir check ended {check.get("status")}')
    drops = {}
    for item in check.get('items') or []:
        name = DROP_ITEM.match(item.get('name', ''))
        value = PERCENT.match(item.get('text', ''))
        if name and value:
            drops[name.group(1)] = float(value.group(1))
    if not drops:
        raise ValueError(f'{path}: no drop/RAIL item in the ir check')
    if fed_at_sources:
        notes = ' '.join(check.get('notes') or [])
        for rail in drops:
            feed = re.search(rf'\b{re.escape(rail)} (over|at|from) [^;]*', notes)
            if not feed or 'pin' in feed.group(0) or 'source' not in feed.group(0):
                raise ValueError(f'{path}: {rail} was not fed at its sources ({feed.group(0) if feed else "no note"})')
    return report.get('name', path), drops


def main():
    parser = argparse.ArgumentParser(description="Each rail's IR drop over the levels against the shared limit.")
    parser.add_argument('--level-limit', type=float, required=True, help='percent for each level')
    parser.add_argument('--total-limit', type=float, required=True, help='percent for the levels together')
    parser.add_argument('--fed-at-sources', action='store_true',
                        help='require every rail to be fed at the sources of its configuration')
    parser.add_argument('reports', nargs='+', help="each level's sign-off report.json")
    arguments = parser.parse_args()

    levels = []
    try:
        for path in arguments.reports:
            levels.append(rail_drops(path, arguments.fed_at_sources))
    except ValueError as error:
        print(f'check-ir: FAIL ({error})')
        return 1

    rails = sorted(set().union(*(drops for _, drops in levels)))
    missing = [f'{rail} in {name}' for rail in rails for name, drops in levels if rail not in drops]
    if missing:
        print(f'check-ir: FAIL (no figure for {", ".join(missing)})')
        return 1

    print(f'{"rail":6s}' + ''.join(f'{name:>16s}' for name, _ in levels) + f'{"levels added":>16s}')
    failed = []
    for rail in rails:
        total = sum(drops[rail] for _, drops in levels)
        cells = []
        for name, drops in levels:
            over = drops[rail] > arguments.level_limit
            cells.append(f'{drops[rail]:8.3f} %' + (' over' if over else '     '))
            if over:
                failed.append(f'{rail} in {name} over {arguments.level_limit:g} %')
        if total > arguments.total_limit:
            failed.append(f'{rail} over {arguments.total_limit:g} % in all')
        print(f'{rail:6s}' + ''.join(f'{cell:>16s}' for cell in cells) + f'{total:14.3f} %')

    worst = max(rails, key=lambda rail: sum(drops[rail] for _, drops in levels))
    worst_total = sum(drops[worst] for _, drops in levels)
    limits = f'limit {arguments.level_limit:g} % a level and {arguments.total_limit:g} % a rail in all'
    if failed:
        print(f'check-ir: FAIL ({"; ".join(failed)}; {limits})')
        return 1
    print(f'check-ir: PASS (worst rail {worst} {worst_total:.3f} % of the supply, {limits})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
