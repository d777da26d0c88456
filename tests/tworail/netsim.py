import json
import re


# LIBERTY

def _group_body(text, brace):
    depth = 0
    for position in range(brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:position]
    raise ValueError("unbalanced group")


def _cell_block(text, name):
    start = text.find("cell (%s)" % name)
    if start < 0:
        raise KeyError("cell %s not in the Liberty files" % name)
    return _group_body(text, text.index("{", start))


def _python_expression(function):
    # A constant 1 must set every machine's bit, so it becomes -1.
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b1\b", "-1", expression)


class CellModel:
    """Output functions of one Liberty cell, and its flip-flop if it has one."""

    def __init__(self, name, block):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clock = None
        for match in re.finditer(r"\bpin \((\w+)\)\s*\{", block):
            pin, body = match.group(1), _group_body(block, match.end() - 1)
            direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
            if direction == "input":
                self.inputs.append(pin)
            elif direction == "output":
                function = re.search(r'function\s*:\s*"([^"]*)"', body)
                self.outputs[pin] = _python_expression(function.group(1)) if function else None
        flop = re.search(r"ff\s*\((\w+),\s*(\w+)\)\s*\{(.*?)\}", block, re.S)
        if flop:
            self.state = flop.group(1)
            body = flop.group(3)
            self.next_state = _python_expression(re.search(r'next_state\s*:\s*"([^"]*)"', body).group(1))
            self.clock = re.search(r'clocked_on\s*:\s*"(\w+)"', body).group(1)


def load_cells(liberty_paths, names):
    text = "".join(open(path).read() for path in liberty_paths)
    return {name: CellModel(name, _cell_block(text, name)) for name in names}


# NETLIST

class Gate:
    def __init__(self, name, cell, output, expression, inputs, module):
        self.name = name          # instance path
        self.cell = cell          # Liberty cell name
        self.output = output      # net id
        self.expression = expression
        self.inputs = inputs      # pin -> net id
        self.module = module


class Flop:
    def __init__(self, name, cell, output, expression, state_expression, inputs, module):
        self.name = name
        self.cell = cell
        self.output = output
        self.expression = expression            # output as a function of the state
        self.state_expression = state_expression
        self.inputs = inputs                    # data pins -> net id, clock left out
        self.module = module


class System:
    """A flat set of netlist instances joined by shared nets."""

    def __init__(self, cells):
        self.cells = cells
        self.net_names = ["const0", "const1"]
        self.gates = []
        self.flops = []
        self.ports = {}            # (instance, port) -> list of net ids, LSB first
        self.instance_of_net = ["", ""]

    def new_net(self, name, instance):
        self.net_names.append(name)
        self.instance_of_net.append(instance)
        return len(self.net_names) - 1

    def add_netlist(self, path, top, instance, bind=None):
        """Add one netlist; bind maps an input port to existing net ids."""
        module = json.load(open(path))["modules"][top]
        bind = bind or {}
        local = {}
        names = {}
        for name, entry in module["netnames"].items():
            for position, bit in enumerate(entry["bits"]):
                if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
                    names[bit] = "%s[%d]" % (name, position) if len(entry["bits"]) > 1 else name

        def net(bit):
            if bit == "0":
                return 0
            if bit == "1":
                return 1
            if isinstance(bit, str):
                raise ValueError("undefined bit in %s" % path)
            if bit not in local:
                local[bit] = self.new_net("%s/%s" % (instance, names.get(bit, "n%d" % bit)), instance)
            return local[bit]

        for port, entry in module["ports"].items():
            if port in bind:
                for bit, target in zip(entry["bits"], bind[port]):
                    local[bit] = target
            self.ports[(instance, port)] = [net(bit) for bit in entry["bits"]]

        for name, entry in module["cells"].items():
            model = self.cells[entry["type"]]
            connections = {pin: net(bits[0]) for pin, bits in entry["connections"].items()}
            path_name = "%s/%s" % (instance, name)
            source = entry.get("attributes", {}).get("src", "")
            if model.state:
                for pin, expression in model.outputs.items():
                    data = {p: connections[p] for p in model.inputs if p != model.clock}
                    self.flops.append(Flop(path_name, model.name, connections[pin], expression,
                                           model.next_state, data, source))
            else:
                for pin, expression in model.outputs.items():
                    data = {p: connections[p] for p in model.inputs}
                    self.gates.append(Gate(path_name, model.name, connections[pin], expression,
                                           data, source))

    def order_gates(self):
        driven = {element.output for element in self.gates + self.flops}
        self.inputs_set = {n for n in range(2, len(self.net_names)) if n not in driven}
        driver = {gate.output: gate for gate in self.gates}
        ordered = []
        state = {}

        def visit(gate):
            stack = [(gate, iter(gate.inputs.values()))]
            state[id(gate)] = 1
            while stack:
                current, pending = stack[-1]
                advanced = False
                for net_id in pending:
                    below = driver.get(net_id)
                    if below is not None and id(below) not in state:
                        state[id(below)] = 1
                        stack.append((below, iter(below.inputs.values())))
                        advanced = True
                        break
                    if below is not None and state[id(below)] == 1:
                        raise ValueError("combinational loop at %s" % below.name)
                if not advanced:
                    state[id(current)] = 2
                    ordered.append(current)
                    stack.pop()

        for gate in self.gates:
            if id(gate) not in state:
                visit(gate)
        self.gates = ordered

    def fanout(self):
        count = [0] * len(self.net_names)
        for element in self.gates + self.flops:
            for net_id in element.inputs.values():
                count[net_id] += 1
        return count


# SIMULATION

# Every net value is a Python integer. Bit 0 is the fault-free machine and bit k the machine
# with fault k, so one pass of the compiled netlist simulates every fault at once.
class Simulator:

    def __init__(self, system, net_faults=None, pin_faults=None):
        # net_faults: net id -> (mask forced to 0, mask forced to 1)
        # pin_faults: (element name, pin) -> (mask forced to 0, mask forced to 1)
        self.system = system
        net_faults = net_faults or {}
        pin_faults = pin_faults or {}
        self.constants = []

        def constant(value):
            self.constants.append(value)
            return "k[%d]" % (len(self.constants) - 1)

        def forced(expression, masks):
            if not masks or (masks[0] == 0 and masks[1] == 0):
                return expression
            return "((%s) & %s | %s)" % (expression, constant(~masks[0]), constant(masks[1]))

        def operand(element, pin, net_id):
            return forced("v[%d]" % net_id, pin_faults.get((element.name, pin)))

        lines = ["def settle(v, s, k):"]
        for index, flop in enumerate(system.flops):
            expression = re.sub(r"\b[A-Za-z]\w*\b", "s[%d]" % index, flop.expression)
            lines.append("    v[%d] = %s" % (flop.output, forced(expression, net_faults.get(flop.output))))
        for net_id, masks in net_faults.items():
            if net_id in system.inputs_set:
                lines.append("    v[%d] = %s" % (net_id, forced("v[%d]" % net_id, masks)))
        for gate in system.gates:
            expression = re.sub(r"\b[A-Za-z]\w*\b",
                                lambda m: operand(gate, m.group(0), gate.inputs[m.group(0)]),
                                gate.expression)
            lines.append("    v[%d] = %s" % (gate.output, forced(expression, net_faults.get(gate.output))))
        lines.append("def clock(v, s, k):")
        for index, flop in enumerate(system.flops):
            expression = re.sub(r"\b[A-Za-z]\w*\b",
                                lambda m: operand(flop, m.group(0), flop.inputs[m.group(0)]),
                                flop.state_expression)
            lines.append("    s[%d] = %s" % (index, expression))
        lines.append("    pass")
        namespace = {}
        exec(compile("\n".join(lines), "<netlist>", "exec"), namespace)
        self._settle = namespace["settle"]
        self._clock = namespace["clock"]
        self.values = [0] * len(system.net_names)
        self.values[1] = -1
        self.state = [0] * len(system.flops)

    def set_input(self, net_id, value):
        self.values[net_id] = value

    def settle(self):
        self._settle(self.values, self.state, self.constants)

    def clock(self):
        self._clock(self.values, self.state, self.constants)
