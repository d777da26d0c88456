import re


# READING

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token, match.start(), match.end()


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins          # pin -> list of net names, most significant first
        self.start = start        # span of the statement in the file
        self.end = end


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}           # port -> (direction, width)
        self.instances = {}
        self.assigns = []         # (target, source)


def parse(path):
    """Every module of a flat structural netlist as written by OpenROAD or Yosys."""
    text = open(path).read()
    modules = {}
    module = None
    statement = []
    for token, start, end in tokens(text):
        statement.append((token, start, end))
        if token == ";" or token == "endmodule":
            words = [t for t, _, _ in statement]
            span = (statement[0][1], end)
            statement = []
            if words[0] == "module":
                module = Module(words[1])
                modules[module.name] = module
            elif words[0] == "endmodule":
                module = None
            elif words[0] in ("input", "output", "inout"):
                width = 1
                rest = words[1:-1]
                if rest and rest[0] == "[":
                    width = abs(int(rest[1]) - int(rest[3])) + 1
                    rest = rest[5:]
                for name in rest:
                    if name != ",":
                        module.ports[name] = (words[0], width)
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                target, source = _expression(words[1:words.index("=")]), _expression(words[words.index("=") + 1:-1])
                for bit_target, bit_source in zip(target, source):
                    module.assigns.append((bit_target, bit_source))
            elif module is not None:
                module.instances[words[1]] = Instance(words[0], words[1], _pins(words[2:-1]), span[0], span[1])
    return modules


def _expression(words):
    """Bits of a name, a bit select, a constant or a concatenation, most significant first."""
    bits = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("{", "}", ","):
            position += 1
            continue
        if position + 3 < len(words) and words[position + 1] == "[" and words[position + 3] == "]":
            bits.append("%s[%s]" % (word, words[position + 2]))
            position += 4
            continue
        if "'" in word:
            size, value = word.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            bits.extend("1'b%d" % ((number >> k) & 1) for k in reversed(range(int(size))))
            position += 1
            continue
        bits.append(word)
        position += 1
    return bits


def _pins(words):
    pins = {}
    position = 1 if words and words[0] == "(" else 0
    while position < len(words):
        if words[position] != ".":
            position += 1
            continue
        pin = words[position + 1]
        depth = 0
        body = []
        position += 2
        while position < len(words):
            word = words[position]
            if word == "(":
                depth += 1
                if depth == 1:
                    position += 1
                    continue
            elif word == ")":
                depth -= 1
                if depth == 0:
                    break
            body.append(word)
            position += 1
        pins[pin] = _expression(body)
        position += 1
    return pins


def expand_ports(module):
    """Bit names of every port, least significant first."""
    bits = {}
    for port, (direction, width) in module.ports.items():
        bits[port] = [port] if width == 1 else ["%s[%d]" % (port, k) for k in range(width)]
    return bits


# CELL PINS

def cell_pins(path):
    """Pin directions of every module in a Verilog file of cell models."""
    pins = {}
    module = None
    for line in open(path):
        words = line.replace(";", " ").replace(",", " ").split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1].split("(")[0]
            pins[module] = {}
        elif module and words[0] in ("input", "output"):
            names = [w for w in words[1:] if not w.startswith("[") and w not in ("logic", "wire", "reg")]
            for name in names:
                pins[module][name.strip("()")] = words[0]
    return pins


# CONNECTIVITY

class Connectivity:
    """Driver of every net bit in one flat module."""

    def __init__(self, module, directions):
        self.driver = {}          # net -> (instance name, pin, bit), or ("port", port bit, 0)
        self.alias = {}
        for target, source in module.assigns:
            self.alias[target] = source
        for port, bits in expand_ports(module).items():
            if module.ports[port][0] == "input":
                for bit in bits:
                    self.driver[bit] = ("port", bit, 0)
        for instance in module.instances.values():
            pins = directions.get(instance.cell)
            if pins is None:
                continue
            for pin, nets in instance.pins.items():
                if pins.get(pin) == "output":
                    for bit, net in enumerate(reversed(nets)):
                        self.driver[net] = (instance.name, pin, bit)

    def source(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return self.driver.get(net), net
