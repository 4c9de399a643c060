#!/usr/bin/env python3
# ============================================================================
# activity_table.py : flat activity table from an RTL SAIF file
# ============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|(?:\\.|[^\s()\\])+')


class SaifError(Exception):
    pass


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def tokens(path):
    with open(path) as handle:
        for line in handle:
            yield from TOKEN.findall(line)


def parse(path):
    """Nested lists of atoms, one list a parenthesis."""
    stack = [[]]
    for token in tokens(path):
        if token == '(':
            stack.append([])
        elif token == ')':
            if len(stack) == 1:
                raise SaifError(f'{path}: unbalanced parenthesis')
            closed = stack.pop()
            stack[-1].append(closed)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ['SAIFILE']:
        raise SaifError(f'{path}: not one SAIFILE')
    return stack[0][0]


def field(entry, key):
    for item in entry[1:]:
        if isinstance(item, list) and item and item[0] == key:
            return item
    return None


def walk(instance, path, rows):
    """Rows of (dotted name, toggles, high time) for every net below instance."""
    for item in instance[2:]:
        if not isinstance(item, list) or not item:
            continue
        if item[0] == 'INSTANCE':
            walk(item, path + [unescape(item[1])], rows)
        elif item[0] == 'NET':
            for net in item[1:]:
                counts = {pair[0]: int(pair[1]) for pair in net[1:] if isinstance(pair, list) and len(pair) == 2}
                if 'TC' not in counts or 'T1' not in counts:
                    raise SaifError(f'net {".".join(path + [unescape(net[0])])} lacks TC or T1')
                rows.append(('.'.join(path + [unescape(net[0])]), counts['TC'], counts['T1']))


def main():
    parser = argparse.ArgumentParser(description='Flat activity table of one scope of a SAIF file.')
    parser.add_argument('--scope', required=True, help='instance path in the file, parts joined by /')
    parser.add_argument('--output', required=True)
    parser.add_argument('saif')
    arguments = parser.parse_args()

    try:
        root = parse(arguments.saif)
        timescale = field(root, 'TIMESCALE')
        duration = field(root, 'DURATION')
        if timescale is None or duration is None:
            raise SaifError(f'{arguments.saif}: no TIMESCALE or DURATION')
        units = {'fs': 1e-6, 'ps': 1e-3, 'ns': 1.0, 'us': 1e3}
        scale = ''.join(timescale[1:])
        number, unit = re.fullmatch(r'(\d+)\s*(fs|ps|ns|us)', scale).groups()
        duration_ns = int(duration[1]) * int(number) * units[unit]
        if duration_ns <= 0:
            raise SaifError(f'{arguments.saif}: empty duration')

        instance = root
        for part in arguments.scope.split('/'):
            matches = [item for item in instance[1:]
                       if isinstance(item, list) and item[:1] == ['INSTANCE'] and unescape(item[1]) == part]
            if len(matches) != 1:
                raise SaifError(f'{arguments.saif}: no single instance {part} of scope {arguments.scope}')
            instance = matches[0]

        rows = []
        walk(instance, [], rows)
    except (OSError, SaifError, AttributeError) as error:
        sys.exit(f'activity_table: {error}')

    # Density in transitions a nanosecond, duty as the share of time at 1
    with open(arguments.output, 'w') as output:
        output.write(f'# {arguments.scope} over {duration_ns:.1f} ns\n')
        for name, toggles, high in rows:
            duty = high * int(number) * units[unit] / duration_ns
            output.write(f'{name} {toggles / duration_ns:.6e} {duty:.6f}\n')
    print(f'activity_table: {len(rows)} nets of {arguments.scope} over {duration_ns:.1f} ns')


if __name__ == '__main__':
    main()
