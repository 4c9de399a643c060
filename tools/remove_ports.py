#!/usr/bin/env python3
# ============================================================================
# remove_ports.py : copy a netlist with top output ports made internal
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def remove_port(text, top, port):
    header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((?P<ports>[^;]*)\)\s*;', text)
    if header is None:
        raise ValueError(f'module {top} not found')
    ports = [name.strip() for name in header.group('ports').split(',')]
    if port not in ports:
        raise ValueError(f'{top} has no port {port} in its header')
    ports.remove(port)
    text = text[:header.start('ports')] + ', '.join(ports) + text[header.end('ports'):]

    end = text.index('endmodule', header.start())
    body = text[header.start():end]
    declaration = re.compile(r'^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;', re.MULTILINE)
    match = declaration.search(body)
    if match is None:
        raise ValueError(f'no output declaration of {port} in {top}')

    # Keep the net as a wire, once
    wire = re.compile(r'^\s*wire\s+(?:\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;', re.MULTILINE)
    replacement = '' if wire.search(body) else f'{match.group(1)}wire{match.group(2)}{port};'
    body = body[:match.start()] + replacement + body[match.end():]
    return text[:header.start()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description='Copy a netlist, turning top output ports into wires.')
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--top', required=True)
    parser.add_argument('--port', action='append', default=[])
    arguments = parser.parse_args()

    try:
        text = Path(arguments.netlist).read_text()
        for port in arguments.port:
            text = remove_port(text, arguments.top, port)
    except (OSError, ValueError) as error:
        print(f'error: {arguments.netlist}: {error}', file=sys.stderr)
        return 2
    Path(arguments.output).write_text(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
