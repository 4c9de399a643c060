#!/usr/bin/env python3
# ============================================================================
# flat_timing_summary.py : verdict over the flat timing sessions
# ============================================================================

import argparse
import sys

COLUMNS = ('setup WNS', 'setup TNS', 'hold WNS', 'hold TNS')


def read_row(path):
    try:
        with open(path) as stream:
            words = stream.read().split(None, 6)
    except OSError as error:
        raise ValueError(f'{path}: no result of the session ({error.strerror})')
    try:
        slacks = [float(word) for word in words[2:6]]
    except (IndexError, ValueError):
        raise ValueError(f'{path}: unread row')
    return words[0], words[1], slacks, words[6].strip() if len(words) > 6 else ''


def main():
    parser = argparse.ArgumentParser(description='Summary and verdict of flat timing.')
    parser.add_argument('--summary', required=True, help='table written here')
    parser.add_argument('rows', nargs='+', help='one row file a mode and corner')
    arguments = parser.parse_args()

    try:
        rows = [read_row(path) for path in arguments.rows]
    except ValueError as error:
        print(f'check-flat: FAIL ({error})')
        return 1

    lines = [f'{"mode":6s} {"corner":6s} ' + ' '.join(f'{column:>10s}' for column in COLUMNS) + '  parasitics']
    for mode, corner, slacks, source in rows:
        lines.append(f'{mode:6s} {corner:6s} ' + ' '.join(f'{slack:10.3f}' for slack in slacks) + f'  {source}')
    with open(arguments.summary, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))

    setup = min((slacks[0], mode, corner) for mode, corner, slacks, _ in rows)
    hold = min((slacks[2], mode, corner) for mode, corner, slacks, _ in rows)
    estimate = any(not source.startswith('extracted') for _, _, _, source in rows)
    verdict = 'FAIL' if setup[0] < 0.0 or hold[0] < 0.0 else 'PASS'
    print(f'check-flat: {verdict} (worst setup {setup[0]:.3f} ns in {setup[1]} {setup[2]}, '
          f'worst hold {hold[0]:.3f} ns in {hold[1]} {hold[2]}'
          f'{", an estimate before the final layouts" if estimate else ", extracted"})')
    return 1 if verdict == 'FAIL' else 0


if __name__ == '__main__':
    sys.exit(main())
