#!/usr/bin/env python3
# ============================================================================
# spef_corners.py : SPEF of each extraction corner from one
# ============================================================================

import argparse
import sys
from pathlib import Path


# Capacitance is scaled in each net's total and in its *CAP section;
# resistance and names stay as extracted
def scale_spef(source, target, scale):
    section = None
    nets = 0
    with open(source) as input_stream, open(target, 'w') as output:
        for line in input_stream:
            words = line.split()
            if words and words[0].startswith('*'):
                section = words[0]
                if section == '*D_NET' and len(words) == 3:
                    line = f'*D_NET {words[1]} {float(words[2]) * scale:.6g}\n'
                    nets += 1
            elif section == '*CAP' and len(words) in (3, 4):
                line = ' '.join(words[:-1] + [f'{float(words[-1]) * scale:.6g}']) + '\n'
            output.write(line)
    return nets


def main():
    parser = argparse.ArgumentParser(description='SPEF of each extraction corner, by scaling the capacitance of one.')
    parser.add_argument('spef', help='SPEF extracted with the nominal rules')
    parser.add_argument('--corner', action='append', required=True, metavar='NAME=SCALE',
                        help='corner name and capacitance scale, such as slow=1.12')
    parser.add_argument('--output-dir', required=True)
    arguments = parser.parse_args()

    source = Path(arguments.spef)
    output = Path(arguments.output_dir)
    try:
        corners = [(name, float(scale)) for name, scale in (corner.split('=') for corner in arguments.corner)]
    except ValueError:
        print(f'spef-corners: FAIL (corners must be NAME=SCALE: {" ".join(arguments.corner)})')
        return 1
    output.mkdir(parents=True, exist_ok=True)
    for name, scale in corners:
        target = output / f'{source.stem}_{name}.spef'
        try:
            nets = scale_spef(source, target, scale)
        except (OSError, ValueError) as error:
            print(f'spef-corners: FAIL ({source}: {error})')
            return 1
        if nets == 0:
            print(f'spef-corners: FAIL ({source}: no *D_NET)')
            return 1
        print(f'{target}: {nets} nets, capacitance x {scale:g}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
