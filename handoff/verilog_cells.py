"""Cell instances of one module of a structural Verilog netlist, with the net on each pin."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\S")
DECLARATIONS = {"wire", "input", "output", "inout", "reg", "assign", "supply0", "supply1", "tri"}


def plain(name):
    """A name as the DEF and the database give it, without Verilog escapes."""
    return name[1:] if name.startswith("\\") else name


def module_cells(path, module):
    """Instance name to (master, {pin: net}) for every cell of the module.

    An unconnected pin is absent or maps to an empty net name.
    """
    with open(path) as netlist:
        text = netlist.read()
    tokens = TOKEN.findall(text)
    cells = {}
    index = 0
    inside = False
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "module":
            inside = plain(tokens[index + 1]) == module
            index = tokens.index(";", index) + 1
            continue
        if token == "endmodule":
            inside = False
            index += 1
            continue
        if not inside or token in DECLARATIONS:
            index = tokens.index(";", index) + 1 if inside else index + 1
            continue
        master = token
        name = plain(tokens[index + 1])
        if tokens[index + 2] != "(":
            raise ValueError(f"{path}: unread statement at {master} {name}")
        pins = {}
        index += 3
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise ValueError(f"{path}: unread connection of {name} at {tokens[index]}")
            pin = tokens[index + 1]
            end = tokens.index(")", index + 3)
            pins[pin] = " ".join(plain(token) for token in tokens[index + 3:end])
            index = end + 1
        if tokens[index + 1] != ";":
            raise ValueError(f"{path}: no semicolon after {name}")
        cells[name] = (master, pins)
        index += 2
    return cells


def net_pins(cells):
    """Net name to the sorted instance/pin names on it."""
    nets = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net:
                nets.setdefault(net, []).append(f"{name}/{pin}")
    return {net: sorted(members) for net, members in nets.items()}
