#!/usr/bin/env python3
# ============================================================================
# check_cells.py : fail on cells outside the approved list
# ============================================================================

import argparse
import fnmatch
import gzip
import re
import sys
from collections import Counter
from pathlib import Path


class InputError(Exception):
    pass


# Library cells of the kit carry this prefix
LIBRARY_PREFIX = 'sg13g2_'


def read_text(path):
    try:
        if path.suffix == '.gz':
            with gzip.open(path, 'rt') as stream:
                return stream.read()
        return path.read_text()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise InputError(f'{path}: cannot read ({error})')


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r'(?P<space>\s+)'
    r'|(?P<comment>//[^\n]*|/\*.*?\*/)'
    r'|(?P<attribute>\(\*.*?\*\))'
    r'|(?P<escaped>\\\S+)'
    r'|(?P<string>"(?:[^"\\]|\\.)*")'
    r'|(?P<directive>`[A-Za-z_]\w*[^\n]*)'
    r'|(?P<number>\d*\'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d[\d_]*(?:\.\d+)?)'
    r'|(?P<name>[A-Za-z_][\w$]*)'
    r'|(?P<punct>[()\[\]{};,.#:=?+\-*/~&|^!<>@%])',
    re.DOTALL,
)

DECLARATIONS = {
    'input', 'output', 'inout', 'wire', 'reg', 'logic', 'tri', 'tri0', 'tri1', 'wand', 'wor',
    'supply0', 'supply1', 'assign', 'parameter', 'localparam', 'defparam', 'genvar', 'integer',
    'real', 'time', 'specparam', 'initial', 'always', 'function', 'task', 'generate', 'endgenerate',
    'specify', 'endspecify', 'timeunit', 'timeprecision', 'import', 'begin', 'end',
}


def verilog_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if match is None:
            line = text.count('\n', 0, position) + 1
            raise InputError(f'{path}:{line}: cannot read {text[position:position + 20]!r}')
        position = match.end()
        kind = match.lastgroup
        if kind in ('space', 'comment', 'attribute', 'directive'):
            continue
        value = match.group(kind)
        if kind == 'escaped':
            kind = 'name'
        tokens.append((kind, value))
    return tokens


def split_statements(tokens, path):
    statements = []
    current = []
    depth = 0
    for token in tokens:
        if token[0] == 'punct' and token[1] in '([{':
            depth += 1
        elif token[0] == 'punct' and token[1] in ')]}':
            depth -= 1
            if depth < 0:
                raise InputError(f'{path}: unbalanced brackets')
        if depth == 0 and token == ('punct', ';'):
            statements.append(current)
            current = []
        elif depth == 0 and token == ('name', 'endmodule'):
            if current:
                statements.append(current)
            statements.append([token])
            current = []
        else:
            current.append(token)
    if depth != 0:
        raise InputError(f'{path}: unbalanced brackets')
    if any(token[0] != 'punct' for token in current):
        raise InputError(f'{path}: text after the last statement')
    return statements


def skip_group(statement, index):
    depth = 0
    while index < len(statement):
        value = statement[index][1]
        if statement[index][0] == 'punct' and value in '([{':
            depth += 1
        elif statement[index][0] == 'punct' and value in ')]}':
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    return index


def verilog_instances(path):
    tokens = verilog_tokens(read_text(path), path)
    statements = split_statements(tokens, path)
    modules = set()
    instances = []
    current_module = None
    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head == ('name', 'module') or head == ('name', 'macromodule'):
            if len(statement) < 2 or statement[1][0] != 'name':
                raise InputError(f'{path}: module without a name')
            current_module = statement[1][1]
            modules.add(current_module)
            continue
        if head == ('name', 'endmodule'):
            current_module = None
            continue
        if current_module is None:
            raise InputError(f'{path}: statement outside a module: {" ".join(t[1] for t in statement[:6])}')
        if head[0] != 'name' or head[1] in DECLARATIONS:
            continue

        # cell [#(...)] name [range] (...) {, name [range] (...)}
        cell = head[1]
        index = 1
        if index < len(statement) and statement[index] == ('punct', '#'):
            index = skip_group(statement, index + 1)
        while index < len(statement):
            if statement[index][0] != 'name':
                raise InputError(f'{path}: cannot read instance of {cell} in {current_module}')
            name = statement[index][1]
            index += 1
            while index < len(statement) and statement[index] == ('punct', '['):
                index = skip_group(statement, index)
            if index >= len(statement) or statement[index] != ('punct', '('):
                raise InputError(f'{path}: cannot read instance {name} of {cell} in {current_module}')
            index = skip_group(statement, index)
            instances.append((cell, f'{current_module}/{name}'))
            if index < len(statement) and statement[index] == ('punct', ','):
                index += 1
    if current_module is not None:
        raise InputError(f'{path}: module {current_module} has no endmodule, file cut off')
    if not modules:
        raise InputError(f'{path}: no module found')
    return [(cell, where) for cell, where in instances if cell not in modules]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def def_instances(path):
    words = read_text(path).split()
    if words[-2:] != ['END', 'DESIGN']:
        raise InputError(f'{path}: no END DESIGN, file cut off')
    try:
        start = words.index('COMPONENTS')
    except ValueError:
        raise InputError(f'{path}: no COMPONENTS section')
    try:
        declared = int(words[start + 1])
    except (IndexError, ValueError):
        raise InputError(f'{path}: cannot read the component count')
    instances = []
    index = start + 3
    while index < len(words) and not (words[index] == 'END' and words[index + 1:index + 2] == ['COMPONENTS']):
        if words[index] == '-':
            if index + 2 >= len(words):
                raise InputError(f'{path}: component cut off')
            instances.append((words[index + 2], words[index + 1]))
            while index < len(words) and words[index] != ';':
                index += 1
        index += 1
    if index >= len(words):
        raise InputError(f'{path}: no END COMPONENTS')
    if len(instances) != declared:
        raise InputError(f'{path}: {len(instances)} components read, {declared} declared')
    return instances


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def gds_instances(path, top_name, macros):
    try:
        import klayout.db as database
    except ImportError:
        raise InputError('the klayout Python module is missing (run with $PYTHON_EXE)')
    layout = database.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise InputError(f'{path}: cannot read ({error})')
    # The top is the cell named, else the cell named like the file, else
    # the only top cell
    stem = path.name.split('.')[0]
    tops = list(layout.top_cells())
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise InputError(f'{path}: no cell {top_name}')
    elif layout.has_cell(stem):
        top = layout.cell(stem)
    elif len(tops) == 1:
        top = tops[0]
    else:
        raise InputError(f'{path}: {len(tops)} top cells, name one with --top')

    # Library cells and macros are judged by name. Other cells that hold
    # no cells of their own are geometry (vias, fill); other cells with
    # children are unknown blocks and are judged by name as well.
    instances = []
    seen = set()
    pending = [top.cell_index()]
    while pending:
        index = pending.pop()
        if index in seen:
            continue
        seen.add(index)
        parent = layout.cell(index)
        for child_index in parent.each_child_cell():
            child = layout.cell(child_index)
            name = re.sub(r'\$\d+$', '', child.name)
            where = f'{parent.name}/{child.name}'
            if name.startswith(LIBRARY_PREFIX):
                instances.append((name, where))
            elif is_macro(name, macros):
                instances.append((name, where))
                if not macros_are_opaque(name):
                    pending.append(child_index)
            elif child.child_cells() > 0:
                instances.append((name, where))
    if not instances:
        raise InputError(f'{path}: no library cell or macro under {top.name}')
    return instances


def macros_are_opaque(name):
    # Kit macros are closed; the project's own partition is searched too
    return name.startswith('RM_IHPSG13_')


def is_macro(name, macros):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in macros)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def read_list(path):
    try:
        names = [line.strip() for line in Path(path).read_text().splitlines()]
    except OSError as error:
        raise InputError(f'{path}: cannot read ({error.strerror})')
    names = [name for name in names if name and not name.startswith('#')]
    if not names:
        raise InputError(f'{path}: empty cell list')
    return set(names)


def main():
    parser = argparse.ArgumentParser(description='Fail on instances of cells outside the approved list.')
    parser.add_argument('inputs', nargs='+', help='Verilog netlists (.v), DEF (.def) or GDS (.gds) files')
    parser.add_argument('--approved', default='build/lib/approved_cells.txt')
    parser.add_argument('--macro', action='append', default=[], help='macro name or pattern allowed by name')
    parser.add_argument('--top', help='top cell of a GDS')
    arguments = parser.parse_args()

    try:
        approved = read_list(arguments.approved)
    except InputError as error:
        print(f'error: {error}', file=sys.stderr)
        return 2

    failed = False
    for name in arguments.inputs:
        path = Path(name)
        suffixes = [suffix.lower() for suffix in path.suffixes if suffix.lower() != '.gz']
        kind = suffixes[-1] if suffixes else ''
        try:
            if not path.is_file():
                raise InputError(f'{path}: no such file')
            unit = 'instances'
            if kind in ('.v', '.vg', '.sv'):
                instances = verilog_instances(path)
            elif kind == '.def':
                instances = def_instances(path)
            elif kind in ('.gds', '.gds2', '.gdsii', '.oas'):
                instances = gds_instances(path, arguments.top, arguments.macro)
                unit = 'cell references'
            else:
                raise InputError(f'{path}: unknown kind of file')
        except InputError as error:
            print(f'error: {error}', file=sys.stderr)
            return 2
        if not instances:
            print(f'error: {path}: no {unit} found', file=sys.stderr)
            return 2

        offenders = Counter()
        examples = {}
        for cell, where in instances:
            if cell in approved or is_macro(cell, arguments.macro):
                continue
            offenders[cell] += 1
            examples.setdefault(cell, where)
        if offenders:
            failed = True
            print(f'FAIL {path}: {sum(offenders.values())} of {len(instances)} {unit} outside the approved list')
            for cell, count in sorted(offenders.items()):
                print(f'  {cell:32s} {count:7d}  e.g. {examples[cell]}')
        else:
            print(f'PASS {path}: {len(instances)} {unit}, all approved')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
