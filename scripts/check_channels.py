#!/usr/bin/env python3
# ============================================================================
# check_channels.py : channel widths beside the placed partitions
# ============================================================================

import argparse
import sys

from layout_files import InputError, instance_box, read_def, read_lef_masters


def channels(path, masters, block, count):
    layout = read_def(path)
    if block not in masters:
        raise InputError(f'{block} is in no LEF given')
    instances = [component for component in layout.components if component.master == block]
    if len(instances) != count:
        raise InputError(f'{path}: {len(instances)} instances of {block}, {count} expected')
    unplaced = [component.name for component in instances if component.status == 'UNPLACED']
    if unplaced:
        raise InputError(f'{path}: {", ".join(unplaced)} not placed')
    if not layout.rows:
        raise InputError(f'{path}: no ROW, so no core outline')

    boxes = sorted((instance_box(component, masters[block]) + (component.name,)
                    for component in instances), key=lambda box: box[0])

    # Partitions stand in one row, west to east
    gaps = []
    for west, east in zip(boxes, boxes[1:]):
        if min(west[3], east[3]) <= max(west[1], east[1]):
            raise InputError(f'{west[4]} and {east[4]} are not side by side')
        gaps.append((f'{west[4]} to {east[4]}', east[0] - west[2]))

    # The row stands on the south edge, where the receiver buses enter: its
    # gap to the core is a channel too. The west and east columns beside
    # the row hold the top's own logic and are no channels.
    core_south = min(row[1] for row in layout.rows)
    row_south = min(box[1] for box in boxes)
    gaps.append(('core south edge to partitions', row_south - core_south))
    return layout.design, gaps


def main():
    parser = argparse.ArgumentParser(description='Channels between and beside partitions.')
    parser.add_argument('--lef', action='append', required=True, help='LEF of the partition')
    parser.add_argument('--block', required=True, help='partition master')
    parser.add_argument('--count', type=int, required=True, help='partition instances')
    parser.add_argument('--limit', type=float, required=True, help='widest channel in um')
    parser.add_argument('layout', help='placed DEF of the top')
    arguments = parser.parse_args()

    try:
        design, gaps = channels(arguments.layout, read_lef_masters(arguments.lef),
                                arguments.block, arguments.count)
    except InputError as error:
        print(f'check-channels: FAIL ({error})')
        return 1

    failed = False
    for name, width in gaps:
        bad = width < 0.0 or width > arguments.limit
        failed |= bad
        print(f'{name:40s} {width:8.2f} um{"  outside 0 to " + format(arguments.limit, "g") if bad else ""}')
    widest = max(width for _, width in gaps)
    narrowest = min(width for _, width in gaps)
    verdict = 'FAIL' if failed else 'PASS'
    print(f'check-channels {design}: {verdict} (widest channel {widest:.2f} um, narrowest '
          f'{narrowest:.2f} um, limit {arguments.limit:g} um)')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
