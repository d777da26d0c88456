import re
import sys

import netlist


# DEFINITION FILE

class Chain:
    def __init__(self, index, scan_in, scan_out, flops, latches, invert):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = flops
        self.latches = latches
        self.invert = invert
        self.elements = []        # (instance, cell, lane chain or None) in shift order


def plain(name):
    return name.replace("\\", "")


def read_definition(path):
    chains = {}
    positions = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = "%s:%d" % (path, number)
        if words[0] == "chain":
            if len(words) != 7:
                raise ValueError("%s: a chain line has 7 fields" % where)
            index = int(words[1])
            if index in chains:
                raise ValueError("%s: chain %d defined twice" % (where, index))
            if words[6] not in ("0", "1"):
                raise ValueError("%s: invert must be 0 or 1" % where)
            chains[index] = Chain(index, plain(words[2]), plain(words[3]), int(words[4]), int(words[5]), int(words[6]))
            positions[index] = 0
            continue
        if len(words) != 4:
            raise ValueError("%s: an element line has 4 fields" % where)
        index, position, instance, cell = int(words[0]), int(words[1]), words[2], words[3]
        if index not in chains:
            raise ValueError("%s: element of chain %d before its chain line" % (where, index))
        if position != positions[index]:
            raise ValueError("%s: chain %d position %d out of order" % (where, index, position))
        positions[index] += 1
        lane_chain = None
        if cell == "fde_lane":
            instance, _, lane_chain = instance.rpartition(":")
            lane_chain = int(lane_chain)
        chains[index].elements.append((plain(instance), cell, lane_chain))
    if not chains:
        raise ValueError("%s: no chain" % path)
    return chains


def check_counts(chains):
    """Element counts against the chain lines, for a level whose every element is a cell."""
    problems = []
    for chain in chains.values():
        latches = sum(1 for _, cell, _ in chain.elements if cell.startswith("DLL"))
        flops = sum(1 for _, cell, _ in chain.elements if cell.startswith("SDF"))
        if latches != chain.latches:
            problems.append("chain %d lists %d latches, its line says %d" % (chain.index, latches, chain.latches))
        if flops != chain.flops:
            problems.append("chain %d lists %d flops, its line says %d" % (chain.index, flops, chain.flops))
    return problems


# TRACE

BUFFER = re.compile(r"^(BUF|HB|INV)")


def trace(module, directions, scan_out_bits):
    """Elements behind each scan output, in shift order, with the scan input reached."""
    connect = netlist.Connectivity(module, directions)
    found = {}
    for port in scan_out_bits:
        elements = []
        inverters = 0
        net = port
        start = None
        visited = set()
        while True:
            driver, net = connect.source(net)
            if driver is None:
                if net.startswith("1'b"):
                    start = net
                break
            instance_name, pin, bit = driver
            if instance_name == "port":
                start = pin
                break
            if (instance_name, bit) in visited:
                start = "a loop at %s" % plain(instance_name)
                break
            visited.add((instance_name, bit))
            instance = module.instances[instance_name]
            if BUFFER.match(instance.cell):
                inverters += instance.cell.startswith("INV")
                net = instance.pins["A"][0]
            elif instance.cell.startswith("SDF"):
                elements.append((plain(instance.name), instance.cell, None))
                net = instance.pins["SI"][0]
            elif instance.cell.startswith("DLL"):
                elements.append((plain(instance.name), instance.cell, None))
                net = instance.pins["D"][0]
            elif instance.cell == "fde_lane" and pin == "scan_out":
                elements.append((plain(instance.name), instance.cell, bit))
                bits = instance.pins["scan_in"]
                net = bits[len(bits) - 1 - bit]
            else:
                start = "%s/%s" % (plain(instance.name), pin)
                break
        elements.reverse()
        found[port] = (start, elements, inverters)
    return found


def compare(chains, traced):
    problems = []
    for chain in sorted(chains.values(), key=lambda c: c.index):
        if chain.scan_out not in traced:
            problems.append("chain %d: no port %s in the netlist" % (chain.index, chain.scan_out))
            continue
        start, elements, _ = traced[chain.scan_out]
        if start != chain.scan_in:
            problems.append("chain %d: %s traces back to %s, not %s" % (
                chain.index, chain.scan_out, start, chain.scan_in))
        for position, (listed, seen) in enumerate(zip(chain.elements, elements)):
            if listed[0] != seen[0] or listed[2] != seen[2]:
                problems.append("chain %d position %d: defined %s, netlist has %s" % (
                    chain.index, position, listed[0] if listed[2] is None else "%s:%d" % listed[::2],
                    seen[0] if seen[2] is None else "%s:%d" % seen[::2]))
                break
        else:
            if len(chain.elements) != len(elements):
                problems.append("chain %d: %d elements defined, %d in the netlist" % (
                    chain.index, len(chain.elements), len(elements)))
    return problems


# WRITING

def write_definition(handle, traced, lane_lengths=None):
    """A definition in the flow's format, from a traced netlist."""
    for port in sorted(traced, key=lambda p: int(p.split("[")[1].rstrip("]"))):
        index = int(port.split("[")[1].rstrip("]"))
        start, elements, inverters = traced[port]
        flops = 0
        invert = inverters
        for _, cell, lane_chain in elements:
            if cell == "fde_lane":
                length, lane_invert = lane_lengths[lane_chain]
                flops += length
                invert += lane_invert
            elif cell.startswith("SDF"):
                flops += 1
                invert += 1
        latches = sum(1 for _, cell, _ in elements if cell.startswith("DLL"))
        handle.write("chain %d %s %s %d %d %d\n" % (index, start, port, flops, latches, invert % 2))
        for position, (name, cell, lane_chain) in enumerate(elements):
            label = name if lane_chain is None else "%s:%d" % (name, lane_chain)
            handle.write("%d %d %s %s\n" % (index, position, label, cell))


if __name__ == "__main__":
    # chains.py CELL_MODELS NETLIST TOP [LANE_NETLIST LANE_DEFINITION]
    directions = netlist.cell_pins(sys.argv[1])
    top = netlist.parse(sys.argv[2])[sys.argv[3]]
    lane_lengths = None
    if len(sys.argv) > 5:
        lane = netlist.parse(sys.argv[4])["fde_lane"]
        directions["fde_lane"] = {port: direction for port, (direction, _) in lane.ports.items()}
        lane_lengths = {c.index: (c.flops, c.invert) for c in read_definition(sys.argv[5]).values()}
    outputs = netlist.expand_ports(top)["scan_out"]
    write_definition(sys.stdout, trace(top, directions, outputs), lane_lengths)
