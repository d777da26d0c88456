#!/usr/bin/env python3
"""Hold a placed lane or engine database to the floorplan and scan targets.

Usage: check_floorplan.py lane|engine DATABASE.odb

The floorplan database beside DATABASE gives the sizing utilization. Cells are held to
the macro keep-outs only in placed.odb, after detailed placement. Every failed rule is
printed and the exit code is 1. Runs under OpenROAD's Python, and restarts itself there
when started from a plain interpreter.
"""

import os
import re
import sys

try:
    import odb  # noqa: F401
except ImportError:
    os.environ["CHECK_FLOORPLAN_ARGS"] = " ".join(sys.argv[1:])
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)])

import odb  # noqa: E402

# TARGETS
LANE_UTILIZATION = (51.0, 53.0)        # percent, cells, taps and macros over the core
LANE_LAYERS = ("M2", "M6")
ENGINE_LAYERS = ("M2", "M7")
LANE_HALO_UM = 2.0
ENGINE_HALO_UM = 1.0
ASPECT = (1.9, 2.1)
CHANNEL_MAX_UM = 12.0
SPINE_PIN_REACH_UM = 20.0
BAND_TRACKS = 32
BAND_PERIOD_TRACKS = 96
CHAIN_SPREAD = 0.05
LANE_CHAINS = 8
ENGINE_CHAINS = 4

failures = []


def fail(message):
    failures.append(message)
    print("FAIL: " + message)


def load(path):
    if not os.path.exists(path):
        fail(f"{path} does not exist")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def utilization(block):
    used = 0
    for inst in block.getInsts():
        box = inst.getBBox()
        used += box.getDX() * box.getDY()
    core = block.getCoreArea()
    return 100.0 * used / (core.dx() * core.dy())


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def check_keepouts(block, halo_um, legal):
    """No row enters a macro keep-out, nor, once cells are legal, any cell."""
    halo = int(halo_um * block.getDbUnitsPerMicron()) - 1
    fences = []
    for macro in macros(block):
        box = macro.getBBox()
        fences.append((macro.getName(), odb.Rect(box.xMin() - halo, box.yMin() - halo,
                                                 box.xMax() + halo, box.yMax() + halo)))
    crossing = 0
    for row in block.getRows():
        for name, fence in fences:
            if overlaps(row.getBBox(), fence):
                crossing += 1
                if crossing <= 5:
                    fail(f"row {row.getName()} enters the keep-out of {name}")
                break
    if crossing > 5:
        fail(f"{crossing} rows in all enter macro keep-outs")
    if not legal:
        return
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, fence in fences:
            if overlaps(box, fence):
                intruders += 1
                if intruders <= 5:
                    fail(f"{inst.getName()} lies within {halo_um} um of {name}")
                break
    if intruders > 5:
        fail(f"{intruders} cells in all lie inside macro keep-outs")


def check_layers(block, layers):
    tech = block.getDataBase().getTech()
    low = tech.findLayer(layers[0]).getRoutingLevel()
    high = tech.findLayer(layers[1]).getRoutingLevel()
    if block.getMinRoutingLayer() != low or block.getMaxRoutingLayer() != high:
        fail(f"routing layers are levels {block.getMinRoutingLayer()} to {block.getMaxRoutingLayer()}, "
             f"expected {layers[0]} to {layers[1]}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                if bterm.getSigType() == "SIGNAL" and not low <= level <= high:
                    fail(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}")


def pin_centre(bterm):
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    return None


def pin_edge(block, bterm):
    die = block.getDieArea()
    centre = pin_centre(bterm)
    if centre is None:
        return "unplaced"
    x, y = centre
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distances, key=distances.get)


def next_link(net, out_net):
    """The scan element or port that a net reaches, through repair buffers and inverters."""
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        if out_net is not None and net.getId() == out_net.getId():
            return "out", None
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            pin = iterm.getMTerm().getName()
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if pin == "SI" and master.startswith("SDFH"):
                return "flop", inst
            if pin == "D" and master.startswith("DLL"):
                return "latch", inst
            if pin == "A" and re.match(r"(BUF|INV|HB)", master):
                pending.append(inst.findITerm("Y").getNet())
    return None, None


def scan_chains(block, count, first):
    """Follow each chain from scan_in through SI pins and lockup latches to scan_out."""
    lengths = []
    for index in range(first, first + count):
        port = block.findBTerm(f"scan_in[{index}]")
        out = block.findBTerm(f"scan_out[{index}]")
        if port is None or out is None:
            fail(f"chain {index} has no scan ports")
            continue
        net = port.getNet()
        flops = 0
        reached = False
        for _ in range(100000):
            kind, inst = next_link(net, out.getNet())
            if kind == "out":
                reached = True
                break
            if kind is None:
                break
            flops += kind == "flop"
            net = inst.findITerm("QN" if kind == "flop" else "Q").getNet()
        if not reached:
            fail(f"chain {index} does not reach scan_out[{index}] ({flops} flops traced)")
            continue
        lengths.append(flops)
    if lengths:
        longest, shortest = max(lengths), min(lengths)
        print(f"scan: {len(lengths)} chains, {shortest} to {longest} flops")
        if longest > (1 + CHAIN_SPREAD) * shortest:
            fail(f"chain lengths {shortest} to {longest} differ by more than 5%")
    flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    if lengths and sum(lengths) != flops:
        fail(f"chains hold {sum(lengths)} of {flops} scan flops")


def check_lane(block, folder, legal):
    plan = load(os.path.join(folder, "floorplan.odb"))
    if plan is not None:
        value = utilization(plan.getChip().getBlock())
        print(f"utilization at floorplan: {value:.2f}%")
        if not LANE_UTILIZATION[0] <= value <= LANE_UTILIZATION[1]:
            fail(f"floorplan utilization {value:.2f}% is not 52% within 1%")
    print(f"utilization placed: {utilization(block):.2f}%")

    # Every port on the south edge, supply pins on M6.
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer().getName() != "M6":
                        fail(f"supply pin {bterm.getName()} has a shape on {box.getTechLayer().getName()}")
            continue
        edge = pin_edge(block, bterm)
        if edge != "south":
            fail(f"port {bterm.getName()} is on the {edge} edge")
    check_layers(block, LANE_LAYERS)
    check_keepouts(block, LANE_HALO_UM, legal)

    # Banks face the crossbar channel, half of them mirrored.
    banks = [inst for inst in macros(block) if inst.getMaster().getName() == "fakeregfile_64x64"]
    if len(banks) != 8:
        fail(f"{len(banks)} banks")
        return
    reach = int(40 * block.getDbUnitsPerMicron())
    mirrored = 0
    for bank in banks:
        box = bank.getBBox()
        pins_east = bank.getOrient() in ("MY", "R180")
        mirrored += pins_east
        if bank.getOrient() not in ("R0", "MX", "MY", "R180"):
            fail(f"bank {bank.getName()} is rotated ({bank.getOrient()})")
        # Across its channel there must be a bank whose pins face back.
        facing = False
        for other in banks:
            other_box = other.getBBox()
            other_east = other.getOrient() in ("MY", "R180")
            if other_east == pins_east or other_box.yMax() <= box.yMin() or box.yMax() <= other_box.yMin():
                continue
            gap = other_box.xMin() - box.xMax() if pins_east else box.xMin() - other_box.xMax()
            if 0 < gap <= reach:
                facing = True
        if not facing:
            fail(f"bank {bank.getName()} ({bank.getOrient()}) has no bank facing it across a crossbar channel")
    if mirrored != 4:
        fail(f"{mirrored} of 8 banks are mirrored, expected 4")
    for inst in macros(block):
        if inst.getMaster().getName().startswith("fakeram") and inst.getOrient() != "MY":
            fail(f"table {inst.getName()} is {inst.getOrient()}, expected MY (pins toward the banks)")
    scan_chains(block, LANE_CHAINS, 0)


def check_engine(block, legal):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    print(f"die {micron(block, die.dx()):.2f} x {micron(block, die.dy()):.2f} um, aspect {aspect:.3f}")
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        fail(f"aspect {aspect:.3f} is outside {ASPECT[0]} to {ASPECT[1]}")
    print(f"utilization placed: {utilization(block):.2f}%")
    check_layers(block, ENGINE_LAYERS)
    check_keepouts(block, ENGINE_HALO_UM, legal)

    # Lanes: two rows, north R0, south MX, lane i in column i mod N/2, narrow channels.
    lanes = [inst for inst in macros(block) if inst.getMaster().getName() == "fde_lane"]
    if len(lanes) not in (6, 8):
        fail(f"{len(lanes)} lanes")
        return
    columns = len(lanes) // 2
    rows = {"north": [], "south": []}
    for lane in lanes:
        match = re.search(r"\[(\d+)\\?\]", lane.getName())
        index = int(match.group(1)) if match else -1
        row = "north" if 0 <= index < columns else "south"
        rows[row].append((index % columns, lane))
        expected = "R0" if row == "north" else "MX"
        if lane.getOrient() != expected:
            fail(f"{lane.getName()} is {lane.getOrient()}, expected {expected} in the {row} row")
    spine = None
    for row, members in rows.items():
        members.sort(key=lambda entry: entry[1].getBBox().xMin())
        if [column for column, _ in members] != list(range(columns)):
            fail(f"{row} row holds columns {[column for column, _ in members]}")
        for (_, first), (_, second) in zip(members, members[1:]):
            gap = micron(block, second.getBBox().xMin() - first.getBBox().xMax())
            if not 0 <= gap <= CHANNEL_MAX_UM:
                fail(f"channel between {first.getName()} and {second.getName()} is {gap:.2f} um")
    if rows["north"] and rows["south"]:
        spine_low = max(lane.getBBox().yMax() for _, lane in rows["south"])
        spine_high = min(lane.getBBox().yMin() for _, lane in rows["north"])
        spine = (spine_low, spine_high)
        print(f"spine {micron(block, spine_high - spine_low):.2f} um")
        for (_, north), (_, south) in zip(sorted(rows["north"], key=lambda e: e[0]),
                                           sorted(rows["south"], key=lambda e: e[0])):
            if north.getBBox().xMin() != south.getBBox().xMin():
                fail(f"{north.getName()} and {south.getName()} are not aligned in x")

    # Pins: kp_ and pyr_ west near the spine, desc_ east near the spine, the rest south.
    reach = int(SPINE_PIN_REACH_UM * dbu)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge = pin_edge(block, bterm)
        wanted = "west" if re.match(r"(kp|pyr)_", name) else "east" if name.startswith("desc_") else "south"
        if edge != wanted:
            fail(f"port {name} is on the {edge} edge, expected {wanted}")
        elif wanted != "south" and spine is not None:
            y = pin_centre(bterm)[1]
            if not spine[0] - reach <= y <= spine[1] + reach:
                fail(f"port {name} is more than {SPINE_PIN_REACH_UM} um from the spine")

    # Reserved M7 bands: 32 tracks in every 96 across the outline, and no supply shape inside.
    tech = block.getDataBase().getTech()
    m7 = tech.findLayer("M7")
    grid = block.findTrackGrid(m7)
    tracks = grid.getGridX() if grid else []
    pitch = tracks[1] - tracks[0] if len(tracks) > 1 else 64
    bands = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != "M7":
            continue
        bands.append(box)
        width_tracks = round(box.getDX() / pitch)
        if width_tracks != BAND_TRACKS:
            fail(f"M7 band at x {micron(block, box.xMin()):.3f} is {width_tracks} tracks wide")
        if box.yMin() > die.yMin() or box.yMax() < die.yMax():
            fail(f"M7 band at x {micron(block, box.xMin()):.3f} does not span the outline")
    bands.sort(key=lambda box: box.xMin())
    for first, second in zip(bands, bands[1:]):
        step = round((second.xMin() - first.xMin()) / pitch)
        if step != BAND_PERIOD_TRACKS:
            fail(f"M7 bands at {micron(block, first.xMin()):.3f} and {micron(block, second.xMin()):.3f} "
                 f"are {step} tracks apart")
    reserved = sum(box.getDX() for box in bands) / die.dx()
    print(f"M7 bands: {len(bands)}, {100 * reserved:.1f}% of the outline width")
    if abs(reserved - BAND_TRACKS / BAND_PERIOD_TRACKS) > BAND_PERIOD_TRACKS * pitch / die.dx():
        fail(f"M7 bands reserve {100 * reserved:.1f}% of the tracks, not one third")
    entering = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer() is None or wire.getTechLayer().getName() != "M7":
                    continue
                if any(overlaps(wire, band) for band in bands):
                    entering += 1
    if entering:
        fail(f"{entering} M7 supply shapes enter a reserved band")
    scan_chains(block, ENGINE_CHAINS, 8 * len(lanes))


def main(arguments):
    if len(arguments) != 2 or arguments[0] not in ("lane", "engine"):
        print(__doc__)
        return 2
    level, path = arguments
    db = load(path)
    if db is not None:
        block = db.getChip().getBlock()
        # Cells are legal only after detailed placement.
        legal = os.path.basename(path) == "placed.odb"
        if level == "lane":
            check_lane(block, os.path.dirname(path), legal)
        else:
            check_engine(block, legal)
    if failures:
        print(f"check_floorplan: {level} FAILED, {len(failures)} rules")
        return 1
    print(f"check_floorplan: {level} passed")
    return 0


if __name__ == "__main__":
    arguments = os.environ.get("CHECK_FLOORPLAN_ARGS")
    sys.exit(main(arguments.split() if arguments is not None else sys.argv[1:]))
