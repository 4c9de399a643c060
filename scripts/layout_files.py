# ============================================================================
# layout_files.py : LEF and DEF readers for the layout checks
# ============================================================================

import re
from dataclasses import dataclass


class InputError(Exception):
    pass


@dataclass
class Master:
    name: str
    cell_class: str
    width: float
    height: float


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Layout:
    design: str
    units: int
    die: tuple
    rows: list
    components: list


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f'{path}: cannot read ({error})')


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        cell_class = ''
        size = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO' and len(words) >= 2:
                name = words[1]
                cell_class = ''
                size = None
            elif name and words[0] == 'CLASS':
                cell_class = ' '.join(word for word in words[1:] if word != ';')
            elif name and words[0] == 'SIZE':
                if len(words) < 4 or words[2] != 'BY':
                    raise InputError(f'{path}: unread SIZE of {name}: {line.strip()}')
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == 'END' and len(words) >= 2 and words[1] == name:
                if size is None:
                    raise InputError(f'{path}: {name} has no SIZE')
                masters[name] = Master(name, cell_class, size[0], size[1])
                name = None
    if not masters:
        raise InputError('no MACRO in ' + ', '.join(str(path) for path in paths))
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

POINT = re.compile(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)')


def section(text, name, path):
    match = re.search(rf'^\s*{name}\b[^;]*;(.*?)^\s*END\s+{name}\b', text, re.MULTILINE | re.DOTALL)
    if not match:
        raise InputError(f'{path}: no {name} section')
    return match.group(1)


def read_def(path):
    text = read_text(path)

    design = re.search(r'^\s*DESIGN\s+(\S+)\s*;', text, re.MULTILINE)
    units = re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.MULTILINE)
    die = re.search(r'^\s*DIEAREA\s+(.*?);', text, re.MULTILINE)
    if not design or not units or not die:
        raise InputError(f'{path}: DESIGN, UNITS or DIEAREA missing')
    scale = int(units.group(1))
    corners = [(int(x) / scale, int(y) / scale) for x, y in POINT.findall(die.group(1))]
    if len(corners) < 2:
        raise InputError(f'{path}: unread DIEAREA')
    die_box = (min(x for x, _ in corners), min(y for _, y in corners),
               max(x for x, _ in corners), max(y for _, y in corners))

    rows = []
    for match in re.finditer(r'^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+'
                             r'(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?',
                             text, re.MULTILINE):
        x, y = int(match.group(1)) / scale, int(match.group(2)) / scale
        columns = int(match.group(3) or 1)
        step = int(match.group(5) or 0) / scale
        rows.append((x, y, x + columns * step))

    components = []
    for entry in section(text, 'COMPONENTS', path).split(';'):
        words = entry.split()
        if not words:
            continue
        if words[0] != '-' or len(words) < 3:
            raise InputError(f'{path}: unread component: {" ".join(words)[:80]}')
        status, x, y, orient = 'UNPLACED', 0.0, 0.0, 'N'
        for index, word in enumerate(words):
            if word in ('PLACED', 'FIXED', 'COVER') and index + 5 < len(words):
                status = word
                x = int(words[index + 2]) / scale
                y = int(words[index + 3]) / scale
                orient = words[index + 5]
        components.append(Component(words[1], words[2], status, x, y, orient))

    return Layout(design.group(1), scale, die_box, rows, components)


# The origin of a placed instance is the lower left corner of its rotated
# outline, so only the size swaps under a quarter turn
def instance_box(component, master):
    width, height = master.width, master.height
    if component.orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)
