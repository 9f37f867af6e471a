import re
import sys

CELL_RE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$', re.S)
PIN_RE = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg', 'supply0', 'supply1', 'tri'}


class NetlistError(Exception):
    pass


def read_netlist(path, top=None):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
    modules = {}
    for match in re.finditer(r'\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b', text, re.S):
        modules[match.group(1)] = match.group(2)
    if not modules:
        raise NetlistError(f'{path}: no module found')
    if top is None:
        top = list(modules)[-1]
    if top not in modules:
        raise NetlistError(f'{path}: top module {top} not found')
    body = modules[top]
    header, _, rest = body.partition(';')
    cells = []
    assigns = []
    for statement in rest.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split()[0]
        if first in KEYWORDS:
            if first == 'assign':
                left, _, right = statement[len('assign'):].partition('=')
                assigns.append((left.strip(), right.strip()))
            continue
        match = CELL_RE.match(statement + ';')
        if not match:
            raise NetlistError(f'{path}: cannot parse statement: {statement[:120]}')
        master, name, pins = match.groups()
        connections = {pin: net for pin, net in PIN_RE.findall(pins)}
        if not connections and pins.strip():
            raise NetlistError(f'{path}: positional connections not supported: {name}')
        cells.append((master, name, connections))
    if len(modules) > 1 and any(master in modules for master, _, _ in cells):
        raise NetlistError(f'{path}: hierarchical netlist, expected a flat one')
    return cells, assigns


def fail(message):
    print(f'FAIL: {message}')
    sys.exit(1)
