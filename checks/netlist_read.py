"""Reader of the flow's flat Verilog netlists and the cells' LEF pin directions."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:,.;=]")


class NetlistError(Exception):
    pass


def lef_directions(paths):
    """Pin directions of every macro in the LEF files: {cell: {pin: 'INPUT' or 'OUTPUT' ...}}."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    cell = words[1]
                    cells.setdefault(cell, {})
                elif words[0] == "PIN" and cell and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin and len(words) > 1:
                    cells[cell][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == cell:
                        cell = None
    return cells


def _name(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    """One flat module: ports, and every instance with its pins by bit."""

    def __init__(self, name):
        self.name = name
        self.ports = {}            # port -> (direction, msb, lsb)
        self.widths = {}           # declared bus -> (msb, lsb)
        self.instances = {}        # instance -> cell
        self.pins = {}             # instance -> {pin bit: net bit}
        self.loads = {}            # net bit -> [(instance, pin bit)]
        self.port_of_net = {}      # net bit -> port bit

    def port_bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]

    def net_bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def connections(self, net):
        return self.loads.get(net, [])


def _expression(tokens, start, module):
    """Net bits of a pin expression, most significant first, and the index after it."""
    bits = []
    i = start
    if tokens[i] == "{":
        i += 1
        while tokens[i] != "}":
            if tokens[i] == ",":
                i += 1
                continue
            part, i = _expression(tokens, i, module)
            bits.extend(part)
        return bits, i + 1
    token = tokens[i]
    if "'" in token:
        width = int(token.split("'")[0])
        return [f"const:{token}"] * width, i + 1
    name = _name(token)
    i += 1
    if i < len(tokens) and tokens[i] == "[":
        msb = int(tokens[i + 1])
        if tokens[i + 2] == ":":
            lsb = int(tokens[i + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{k}]" for k in range(msb, lsb + step, step)], i + 5
        return [f"{name}[{msb}]"], i + 3
    return module.net_bits(name), i


def read_netlist(path, pin_widths=None):
    """Reads the first module of a flat netlist. pin_widths gives the bus width of the pins of
    cells that are modules of their own, {cell: {pin: width}}; other bus pins are numbered from
    the width of their connection down to 0."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "module":
            if module is not None:
                break
            module = Module(_name(tokens[1]))
            continue
        if module is None or tokens[0] == "endmodule":
            if tokens[0] == "endmodule" and module is not None:
                break
            continue
        if tokens[0] in ("input", "output", "inout", "wire"):
            msb = lsb = None
            i = 1
            if tokens[i] == "[":
                msb, lsb = int(tokens[i + 1]), int(tokens[i + 3])
                i += 5
            for token in tokens[i:]:
                if token == ",":
                    continue
                name = _name(token)
                if msb is not None:
                    module.widths[name] = (msb, lsb)
                if tokens[0] != "wire":
                    module.ports[name] = (tokens[0], msb, lsb)
            continue
        if tokens[0] == "assign":
            raise NetlistError(f"{path}: assign statements are not read: {' '.join(tokens[:8])}")
        cell = _name(tokens[0])
        instance = _name(tokens[1])
        if tokens[2] != "(":
            raise NetlistError(f"{path}: not an instance: {' '.join(tokens[:8])}")
        pins = {}
        i = 3
        while i < len(tokens) and tokens[i] != ")":
            if tokens[i] == ",":
                i += 1
                continue
            if tokens[i] != ".":
                raise NetlistError(f"{path}: {instance}: positional connections are not read")
            pin = tokens[i + 1]
            i += 3
            if tokens[i] == ")":
                i += 1
                continue
            bits, i = _expression(tokens, i, module)
            i += 1
            width = (pin_widths or {}).get(cell, {}).get(pin)
            if width is not None and width != len(bits):
                raise NetlistError(f"{path}: {instance}.{pin} has {len(bits)} bits, its module {width}")
            if len(bits) == 1 and width is None:
                pins[pin] = bits[0]
            else:
                for k, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - k}]"] = bit
        module.instances[instance] = cell
        module.pins[instance] = pins
        for pin, net in pins.items():
            module.loads.setdefault(net, []).append((instance, pin))
    if module is None:
        raise NetlistError(f"{path}: no module")
    for port in module.ports:
        for bit in module.port_bits(port):
            module.port_of_net[bit] = bit
    return module


class Directions:
    """Pin directions of the cells from LEF, and of the partitions from their own netlists."""

    def __init__(self, lef_cells, modules=()):
        self.cells = dict(lef_cells)
        for module in modules:
            pins = {}
            for port in module.ports:
                direction = module.ports[port][0].upper()
                for bit in module.port_bits(port):
                    pins[bit] = direction
            self.cells[module.name] = pins

    def output(self, cell, pin):
        if cell not in self.cells:
            raise NetlistError(f"no pin directions for cell {cell}")
        pins = self.cells[cell]
        direction = pins.get(pin, pins.get(f"{pin}[0]", pins.get(re.sub(r"\[0\]$", "", pin))))
        if direction is None:
            raise NetlistError(f"cell {cell} has no pin {pin}")
        return direction == "OUTPUT"


def driver(module, directions, net):
    """The one instance pin that drives a net, or None when an input port drives it."""
    if net in module.port_of_net:
        port = re.sub(r"\[\d+\]$", "", net)
        if module.ports[port][0] == "input":
            return None
    drivers = [(instance, pin) for instance, pin in module.connections(net)
               if directions.output(module.instances[instance], pin)]
    if len(drivers) != 1:
        raise NetlistError(f"{module.name}: net {net} has {len(drivers)} drivers")
    return drivers[0]
