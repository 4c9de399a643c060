#!/usr/bin/env python3
# ============================================================================
# approved_cells.py : derive the approved standard-cell list from Liberty
# ============================================================================

import argparse
import itertools
import re
import sys
from pathlib import Path


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(
    r'\s+'
    r'|/\*.*?\*/'
    r'|//[^\n]*'
    r'|\\\r?\n'
    r'|(?P<string>"(?:[^"\\]|\\.)*")'
    r'|(?P<punct>[(){}:;,])'
    r'|(?P<word>[^\s(){}:;,"]+)',
    re.DOTALL,
)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count('\n', 0, position) + 1
            raise LibertyError(f'line {line}: unexpected character {text[position]!r}')
        position = match.end()
        if match.group('string') is not None:
            tokens.append(('value', match.group('string')[1:-1]))
        elif match.group('punct') is not None:
            tokens.append(('punct', match.group('punct')))
        elif match.group('word') is not None:
            tokens.append(('value', match.group('word')))
    return tokens


def parse_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise LibertyError(error.strerror)

    tokens = tokenize(text)
    index = 0

    def expect(kind, value=None):
        nonlocal index
        if index >= len(tokens):
            raise LibertyError('unexpected end of file')
        token = tokens[index]
        if token[0] != kind or (value is not None and token[1] != value):
            raise LibertyError(f'expected {value or kind}, found {token[1]!r} (token {index})')
        index += 1
        return token[1]

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def parse_arguments():
        nonlocal index
        expect('punct', '(')
        arguments = []
        while peek() != ('punct', ')'):
            if peek() == ('punct', ','):
                index += 1
                continue
            arguments.append(expect('value'))
        expect('punct', ')')
        return arguments

    def parse_body(group):
        nonlocal index
        while peek() != ('punct', '}'):
            name = expect('value')
            if peek() == ('punct', ':'):
                index += 1
                words = []
                while peek() != ('punct', ';'):
                    words.append(expect('value'))
                index += 1
                group.attributes[name] = ' '.join(words)
                continue
            arguments = parse_arguments()
            if peek() == ('punct', '{'):
                index += 1
                child = Group(name, arguments)
                parse_body(child)
                expect('punct', '}')
                group.groups.append(child)
            else:
                if peek() == ('punct', ';'):
                    index += 1
                group.attributes.setdefault(name, arguments)

    kind = expect('value')
    if kind != 'library':
        raise LibertyError('file does not start with a library group')
    library = Group(kind, parse_arguments())
    expect('punct', '{')
    parse_body(library)
    expect('punct', '}')
    if index != len(tokens):
        raise LibertyError('text after the library group')
    return library


# ----------------------------------------------------------------------------
# Boolean functions of Liberty pins
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r'\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]]*)|(?P<constant>[01])|(?P<operator>[!\'&*|+^()]))')


def compile_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if match is None or match.end() == position:
            raise LibertyError(f'cannot read function {text!r}')
        position = match.end()
        tokens.append(match.group(match.lastgroup))
    tokens = [token for token in tokens if token.strip()]
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def parse_or():
        nonlocal index
        terms = [parse_xor()]
        while peek() in ('|', '+'):
            index += 1
            terms.append(parse_xor())
        return lambda values: any(term(values) for term in terms)

    def parse_xor():
        nonlocal index
        terms = [parse_and()]
        while peek() == '^':
            index += 1
            terms.append(parse_and())
        return lambda values: sum(term(values) for term in terms) % 2 == 1

    def parse_and():
        nonlocal index
        terms = [parse_unary()]
        while True:
            if peek() in ('&', '*'):
                index += 1
                terms.append(parse_unary())
            elif peek() is not None and (peek() in ('!', '(', '0', '1') or peek()[0].isalpha() or peek()[0] == '_'):
                terms.append(parse_unary())
            else:
                break
        return lambda values: all(term(values) for term in terms)

    def parse_unary():
        nonlocal index
        token = peek()
        if token == '!':
            index += 1
            inner = parse_unary()
            term = lambda values: not inner(values)
        elif token == '(':
            index += 1
            term = parse_or()
            if peek() != ')':
                raise LibertyError(f'unbalanced parentheses in function {text!r}')
            index += 1
        elif token in ('0', '1'):
            index += 1
            constant = token == '1'
            term = lambda values: constant
        elif token is not None and (token[0].isalpha() or token[0] == '_'):
            index += 1
            term = lambda values, name=token: values[name]
        else:
            raise LibertyError(f'cannot read function {text!r}')
        while peek() == "'":
            index += 1
            inner_term = term
            term = lambda values, inner=inner_term: not inner(values)
        return term

    function = parse_or()
    if index != len(tokens):
        raise LibertyError(f'cannot read function {text!r}')
    return function


def is_multiplexer(function, inputs):
    # A mux has k select inputs under whose every setting the output follows
    # exactly one other input, each data input being chosen once.
    for select_count in range(1, len(inputs)):
        data_count = len(inputs) - select_count
        if data_count != 2 ** select_count:
            continue
        for selects in itertools.combinations(inputs, select_count):
            data = [name for name in inputs if name not in selects]
            chosen = []
            for select_values in itertools.product([False, True], repeat=select_count):
                followed = None
                for candidate in data:
                    follows = True
                    for data_values in itertools.product([False, True], repeat=len(data)):
                        values = dict(zip(selects, select_values))
                        values.update(zip(data, data_values))
                        if function(values) != values[candidate]:
                            follows = False
                            break
                    if follows:
                        followed = candidate
                        break
                if followed is None:
                    break
                chosen.append(followed)
            if len(chosen) == len(data) and sorted(chosen) == sorted(data):
                return data_count
    return 0


# ----------------------------------------------------------------------------
# Cell classes and rules
# ----------------------------------------------------------------------------

def drive_strength(name):
    # The kit names drive strength as the last number of the cell name
    match = re.search(r'_(\d+)$', name)
    return int(match.group(1)) if match else None


def intrinsic_delay(pin):
    delays = []
    for timing in pin.children('timing'):
        for kind in ('cell_rise', 'cell_fall'):
            for table in timing.children(kind):
                values = table.attributes.get('values')
                if not values:
                    continue
                first = values[0].split(',')[0]
                delays.append(float(first))
    if not delays:
        raise LibertyError(f'no delay table on pin {pin.arguments}')
    return sum(delays) / len(delays)


def classify(cell):
    name = cell.arguments[0]
    attributes = cell.attributes
    pins = cell.children('pin')
    inputs = [pin for pin in pins if pin.attributes.get('direction') == 'input']
    outputs = [pin for pin in pins if pin.attributes.get('direction') == 'output']
    inouts = [pin for pin in pins if pin.attributes.get('direction') == 'inout']
    sequential = cell.children('ff') + cell.children('latch')
    record = {'name': name, 'inputs': len(inputs)}

    if attributes.get('is_filler_cell') == 'true' or attributes.get('is_decap_cell') == 'true' \
            or attributes.get('is_tap_cell') == 'true':
        record['class'] = 'physical'
        return record
    if any(pin.attributes.get('driver_type') == 'bus_hold' for pin in pins) or (inouts and not outputs):
        record['class'] = 'bus_keeper'
        return record
    if any('three_state' in pin.attributes for pin in outputs):
        record['class'] = 'tristate'
        return record
    if sequential or cell.children('statetable') or 'clock_gating_integrated_cell' in attributes:
        record['class'] = 'sequential'
        record['set_and_reset'] = any(
            'clear' in group.attributes and 'preset' in group.attributes for group in sequential)
        return record
    if not outputs:
        record['class'] = 'antenna' if inputs else 'physical'
        return record

    input_names = [pin.arguments[0] for pin in inputs]
    functions = {}
    for pin in outputs:
        if 'function' not in pin.attributes:
            raise LibertyError(f'cell {name}: output {pin.arguments[0]} has no function')
        functions[pin.arguments[0]] = compile_function(pin.attributes['function'])

    if not inputs:
        record['class'] = 'tie'
        return record

    record['class'] = 'combinational'
    if len(inputs) == 1 and len(outputs) == 1:
        function = next(iter(functions.values()))
        single = input_names[0]
        if all(function({single: value}) == value for value in (False, True)):
            record['class'] = 'buffer'
            record['delay'] = intrinsic_delay(outputs[0])
        elif all(function({single: value}) != value for value in (False, True)):
            record['class'] = 'inverter'
    if len(outputs) == 1 and len(inputs) >= 3:
        record['mux_ways'] = is_multiplexer(next(iter(functions.values())), input_names)
    return record


def judge(records):
    buffers = [record for record in records if record['class'] == 'buffer']
    if not buffers:
        raise LibertyError('no buffer cell found')
    fastest = min(record['delay'] for record in buffers)

    # Delay cells are buffers at least twice as slow as the fastest buffer
    for record in buffers:
        if record['delay'] >= 2.0 * fastest:
            record['class'] = 'delay'
    delay_cells = [record for record in records if record['class'] == 'delay']
    longest = max(delay_cells, key=lambda record: record['delay'])['name'] if delay_cells else None

    for record in records:
        kind = record['class']
        reason = None
        if kind in ('physical', 'tie', 'antenna'):
            reason = None
        elif kind == 'bus_keeper':
            reason = 'bus keeper'
        elif kind == 'tristate':
            reason = 'tristate output'
        elif kind == 'sequential':
            if record['set_and_reset']:
                reason = 'asynchronous set and reset'
        elif kind == 'delay':
            if record['name'] != longest:
                reason = f'delay cell shorter than {longest}'
        elif record.get('mux_ways', 0) >= 4:
            reason = f'{record["mux_ways"]}-way multiplexer'
        elif record['inputs'] >= 4:
            reason = f'{record["inputs"]} inputs'
        elif kind in ('buffer', 'inverter') and drive_strength(record['name']) == 1:
            reason = f'drive-1 {kind}'
        record['reason'] = reason
    return records


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Derive the approved cell list from Liberty files.')
    parser.add_argument('liberty', nargs='+', help='standard-cell Liberty files, one per corner')
    parser.add_argument('--output-dir', default='build/lib')
    arguments = parser.parse_args()

    verdicts = None
    for path in arguments.liberty:
        try:
            library = parse_liberty(path)
            records = judge([classify(cell) for cell in library.children('cell')])
        except (LibertyError, ValueError, IndexError) as error:
            print(f'error: {path}: {error}', file=sys.stderr)
            return 2
        if not records:
            print(f'error: {path}: no cells found', file=sys.stderr)
            return 2
        corner = {record['name']: (record['class'], record['reason']) for record in records}
        if verdicts is None:
            verdicts = corner
        elif corner != verdicts:
            differing = sorted(name for name in set(corner) | set(verdicts) if corner.get(name) != verdicts.get(name))
            print(f'error: {path}: verdicts differ from {arguments.liberty[0]} on {" ".join(differing)}', file=sys.stderr)
            return 2

    approved = sorted(name for name, (_, reason) in verdicts.items() if reason is None)
    dropped = sorted(name for name, (_, reason) in verdicts.items() if reason is not None)

    output = Path(arguments.output_dir)
    output.mkdir(parents=True, exist_ok=True)
    (output / 'approved_cells.txt').write_text(''.join(f'{name}\n' for name in approved))
    (output / 'dont_use.txt').write_text(''.join(f'{name}\n' for name in dropped))
    with open(output / 'cell_verdicts.tsv', 'w') as table:
        table.write('cell\tclass\tverdict\treason\n')
        for name in sorted(verdicts):
            kind, reason = verdicts[name]
            table.write(f'{name}\t{kind}\t{"dropped" if reason else "approved"}\t{reason or ""}\n')

    print(f'approved {len(approved)} cells, dropped {len(dropped)}:')
    for name in dropped:
        print(f'  {name:24s} {verdicts[name][1]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
