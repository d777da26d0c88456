import gzip
import re
import sys


# LIBERTY

class Text:
    """Liberty text with the matching brace of every opening brace."""

    def __init__(self, text):
        self.text = text
        self.close = {}
        stack = []
        for match in re.finditer(r"[{}]", text):
            if match.group(0) == "{":
                stack.append(match.start())
            else:
                self.close[stack.pop()] = match.start()

    def groups(self, kind, start=0, end=None):
        pattern = re.compile(r"\b%s\s*\(\s*([^)]*?)\s*\)\s*\{" % kind)
        end = len(self.text) if end is None else end
        position = start
        while True:
            match = pattern.search(self.text, position, end)
            if not match:
                return
            brace = match.end() - 1
            yield match.group(1), brace + 1, self.close[brace]
            position = self.close[brace] + 1


def _attribute(body, name):
    match = re.search(r'\b%s\s*:\s*"?([^";]*)"?\s*;' % name, body)
    return match.group(1).strip() if match else None


def _expression(function, names):
    """A Liberty function as a Verilog expression, with internal nodes renamed."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([01])\b", r"1'b\1", expression)
    return re.sub(r"\b[A-Za-z_]\w*\b", lambda m: names.get(m.group(0), m.group(0)), expression)


def read_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = Text(handle.read())
        for name, start, end in text.groups("cell"):
            cells[name] = (text, start, end)
    return cells


# MODELS

def model(name, text, start, end):
    """Verilog of one cell, or None for a cell that needs a hand-written model."""
    if text.text.find("statetable", start, end) >= 0:
        return None
    inputs = []
    outputs = {}
    for pin, pin_start, pin_end in text.groups("pin", start, end):
        pin_body = text.text[pin_start:pin_end]
        direction = _attribute(pin_body, "direction")
        if direction == "input":
            inputs.append(pin)
        elif direction == "output":
            outputs[pin] = _attribute(pin_body, "function")
    lines = ["module %s (" % name]
    ports = ["  input  %s" % pin for pin in inputs] + ["  output %s" % pin for pin in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    state = {}
    flop = [(v, text.text[a:b]) for v, a, b in text.groups("ff", start, end)]
    latch = [(v, text.text[a:b]) for v, a, b in text.groups("latch", start, end)]
    if flop:
        variables, group = flop[0]
        true_node, false_node = [v.strip() for v in variables.split(",")]
        state = {true_node: "state", false_node: "(~state)"}
        lines.append("  logic state;")
        clock = _attribute(group, "clocked_on")
        next_state = _expression(_attribute(group, "next_state"), {})
        clear = _attribute(group, "clear")
        preset = _attribute(group, "preset")
        edge = "negedge %s" % clock[1:] if clock.startswith("!") else "posedge %s" % clock
        events = [edge]
        branches = []
        # ASAP7 gives clear_preset_var1 L, so clear wins when both are asserted.
        for condition, value in ((clear, "1'b0"), (preset, "1'b1")):
            if condition is None:
                continue
            match = re.fullmatch(r"!\s*(\w+)", condition.strip())
            if not match:
                raise ValueError("%s: unsupported clear or preset %s" % (name, condition))
            events.append("negedge %s" % match.group(1))
            branches.append(("!%s" % match.group(1), value))
        lines.append("  always @(%s) begin" % " or ".join(events))
        keyword = "if"
        for condition, value in branches:
            lines.append("    %s (%s) state <= %s;" % (keyword, condition, value))
            keyword = "else if"
        if branches:
            lines.append("    else state <= %s;" % next_state)
        else:
            lines.append("    state <= %s;" % next_state)
        lines.append("  end")
    elif latch:
        variables, group = latch[0]
        true_node, false_node = [v.strip() for v in variables.split(",")]
        state = {true_node: "state", false_node: "(~state)"}
        lines.append("  logic state;")
        lines.append("  always_latch begin")
        lines.append("    if (%s) state = %s;" % (_expression(_attribute(group, "enable"), {}),
                                                   _expression(_attribute(group, "data_in"), {})))
        lines.append("  end")
    for pin, function in outputs.items():
        if function is None:
            return None
        lines.append("  assign %s = %s;" % (pin, _expression(function, state)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(liberty_paths, handle):
    written = []
    for name, (text, start, end) in sorted(read_cells(liberty_paths).items()):
        verilog = model(name, text, start, end)
        if verilog is not None:
            handle.write(verilog)
            written.append(name)
    return written


if __name__ == "__main__":
    write_models(sys.argv[2:], open(sys.argv[1], "w"))
