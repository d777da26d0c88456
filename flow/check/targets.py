#!/usr/bin/env python3
import argparse
import contextlib
import io
import os
import re
import sys

try:
    import odb  # noqa: F401
except ImportError:
    os.environ["TARGETS_ARGS"] = "\x1f".join(sys.argv[1:])
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", os.path.abspath(__file__)])

import odb  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import check_floorplan  # noqa: E402

# TARGETS
# Floor-plan and scan figures are check_floorplan's, so both checks hold the same numbers.
SLVT_MAX_PCT = 35.0
LANE_MACROS = {"fakeregfile_64x64": 8, "fakeram_256x128": 1, "fakeram7_128x64": 1}
LANE_COUNTS = (6, 8)
CHAINS = {"lane": check_floorplan.LANE_CHAINS, "engine": check_floorplan.ENGINE_CHAINS}
CHAIN_SPREAD_PCT = 100 * check_floorplan.CHAIN_SPREAD
UTILIZATION_PCT = check_floorplan.LANE_UTILIZATION
ASPECT = check_floorplan.ASPECT
CHANNEL_MAX_UM = check_floorplan.CHANNEL_MAX_UM
BAND_SHARE = check_floorplan.BAND_TRACKS / check_floorplan.BAND_PERIOD_TRACKS

results = []


def line(name, measured, target, passed):
    """One target: measured against target, with a verdict."""
    verdict = "ok" if passed else "MISS"
    if passed is None:
        verdict = "info"
    results.append((name, passed))
    print(f"{verdict:<5} {name:<34} {measured:<40} {target}")


def missing(name, what):
    line(name, "missing", what, False)


def standard_cell(master):
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        return False
    return not master.getName().startswith(("FILLER", "DECAP"))


def area_um2(block, master):
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / dbu / dbu


# THRESHOLD-VOLTAGE MIX
def check_vt(block, level):
    cells = slvt = 0
    area = slvt_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not standard_cell(master):
            continue
        cells += 1
        area += area_um2(block, master)
        if master.getName().endswith("_ASAP7_75t_SL"):
            slvt += 1
            slvt_area += area_um2(block, master)
    if cells == 0:
        missing(f"{level} SLVT share", "no standard cells")
        return
    share = 100.0 * slvt / cells
    line(f"{level} SLVT share of cells", f"{share:.1f}% ({slvt} of {cells})", f"at most {SLVT_MAX_PCT:.0f}%",
         share <= SLVT_MAX_PCT)
    line(f"{level} SLVT share of cell area", f"{100.0 * slvt_area / area:.1f}% ({slvt_area:.0f} of {area:.0f} um2)",
         "no bar of its own", None)


# MACROS
def check_macros(block, level):
    counts = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    if level == "lane":
        found = " + ".join(str(counts.get(name, 0)) for name in LANE_MACROS)
        line("lane macros (banks, tables)", found, " + ".join(str(count) for count in LANE_MACROS.values()),
             all(counts.get(name, 0) == count for name, count in LANE_MACROS.items())
             and sum(counts.values()) == sum(LANE_MACROS.values()))
        return None
    lanes = counts.get("fde_lane", 0)
    ports = len([bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())])
    line("engine lane copies", f"{lanes} (scan ports give {(ports - 4) / 8:g})", "6 or 8, as the scan ports",
         lanes in LANE_COUNTS and 8 * lanes + 4 == ports)
    return lanes


# SCAN CHAINS
def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 7:
                index = int(fields[1])
                if index in chains:
                    raise ValueError(f"{path}:{number}: chain {index} appears twice")
                chains[index] = {"in": fields[2], "out": fields[3], "flops": int(fields[4]),
                                 "latches": int(fields[5]), "invert": fields[6], "elements": []}
            elif len(fields) == 4 and fields[0].isdigit() and fields[1].isdigit():
                index = int(fields[0])
                if index not in chains:
                    raise ValueError(f"{path}:{number}: element of chain {index} before its chain line")
                chains[index]["elements"].append((int(fields[1]), fields[2], fields[3]))
            else:
                raise ValueError(f"{path}:{number}: unreadable line")
    return chains


def family(cell):
    """Cell name without drive strength and flavour, since repair may resize chain members."""
    return re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", cell)


def clock_root(inst, roots):
    """The clock port behind an element's CLK pin, through buffers, inverters and clock gates."""
    net = inst.findITerm("CLK").getNet()
    start = net.getId() if net is not None else None
    if start in roots:
        return roots[start]
    root = None
    for _ in range(32):
        if net is None:
            break
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            root = ports[0]
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            break
        driver = drivers[0].getInst()
        inputs = [driver.findITerm(pin) for pin in ("CLK", "A")]
        net = next((iterm.getNet() for iterm in inputs if iterm is not None and iterm.getNet() is not None), None)
    roots[start] = root
    return root


def plain(name):
    """Instance name as the chain definition writes it, without escapes."""
    return name.replace("\\", "")


def crossings(instances, chains):
    """Steps between clock trees without a lockup latch, or with one on the capturing tree."""
    faults = []
    roots = {}
    for index, chain in sorted(chains.items()):
        previous = None
        latch = None
        for _, name, _ in chain["elements"]:
            inst = instances.get(name)
            if inst is None:
                return faults
            if inst.getMaster().getName().startswith("DLL"):
                latch = inst
                continue
            if previous is not None:
                launch, capture = clock_root(previous, roots), clock_root(inst, roots)
                if launch != capture and latch is None:
                    faults.append(f"chain {index}: {plain(previous.getName())} ({launch}) to {name} ({capture}) "
                                  "has no lockup latch")
                elif latch is not None and clock_root(latch, roots) != launch:
                    faults.append(f"chain {index}: {plain(latch.getName())} is not on the launching clock {launch}")
            previous = inst
            latch = None
    return faults


def check_chains(block, level, path, lanes):
    if not os.path.isfile(path):
        missing(f"{level} scan chains", f"{path} is needed")
        return
    try:
        chains = read_chains(path)
    except (ValueError, OSError) as error:
        missing(f"{level} scan chains", str(error))
        return

    problems = []
    first = 8 * lanes if level == "engine" else 0
    own = {index: chain for index, chain in chains.items() if index >= first}
    for index, chain in sorted(chains.items()):
        if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            problems.append(f"chain {index} runs {chain['in']} to {chain['out']}")
        positions = [position for position, _, _ in chain["elements"]]
        if positions != list(range(positions[0] if positions else 0, (positions[0] if positions else 0) + len(positions))):
            problems.append(f"chain {index} positions are not consecutive")
        if index < first:
            expected = f"g_lane[{index // 8}].u_lane:{index % 8}"
            if [(name, cell) for _, name, cell in chain["elements"]] != [(expected, "fde_lane")]:
                problems.append(f"chain {index} is not lane chain {expected}")
            continue
        flops = [name for _, name, cell in chain["elements"] if family(cell) == "SDFH"]
        latches = [name for _, name, cell in chain["elements"] if family(cell) == "DLL"]
        if len(flops) + len(latches) != len(chain["elements"]):
            problems.append(f"chain {index} holds elements that are neither SDFH flops nor DLL latches")
        if chain["flops"] != len(flops) or chain["latches"] != len(latches):
            problems.append(f"chain {index} declares {chain['flops']} flops and {chain['latches']} latches, "
                            f"lists {len(flops)} and {len(latches)}")
    if level == "engine":
        lane_chains = sorted(index for index in chains if index < first)
        if lane_chains != list(range(first)):
            problems.append(f"{len(lane_chains)} of {first} lane chains are listed")

    # Every scan flop of the database is in one chain, and every element is in the database.
    instances = {plain(inst.getName()): inst for inst in block.getInsts()}
    scan_flops = {name for name, inst in instances.items() if inst.getMaster().getName().startswith("SDFH")}
    listed = {}
    for index, chain in own.items():
        for _, name, cell in chain["elements"]:
            listed[name] = listed.get(name, 0) + 1
            inst = instances.get(name)
            if inst is None:
                problems.append(f"chain {index}: {name} is not in the database")
            elif family(inst.getMaster().getName()) != family(cell):
                problems.append(f"chain {index}: {name} is {inst.getMaster().getName()}, listed as {cell}")
    twice = [name for name, count in listed.items() if count > 1]
    if twice:
        problems.append(f"{len(twice)} elements in more than one place, first {twice[0]}")
    left = scan_flops - listed.keys()
    if left:
        problems.append(f"{len(left)} of {len(scan_flops)} scan flops in no chain, first {sorted(left)[0]}")
    for problem in problems[:10]:
        print(f"      {problem}")
    line(f"{level} scan chain definition", f"{len(problems)} faults", "consistent with the database", not problems)

    lengths = [chain["flops"] for chain in own.values()]
    line(f"{level} scan chains", f"{len(own)}", f"{CHAINS[level]}", len(own) == CHAINS[level])
    if lengths:
        shortest, longest = min(lengths), max(lengths)
        spread = 100.0 * (longest - shortest) / max(shortest, 1)
        line(f"{level} scan chain lengths", f"{shortest} to {longest} flops ({spread:.1f}%)",
             f"within {CHAIN_SPREAD_PCT:.0f}%", shortest > 0 and spread <= CHAIN_SPREAD_PCT)
        faults = crossings(instances, own)
        for fault in faults[:10]:
            print(f"      {fault}")
        line(f"{level} lockup latches", f"{sum(chain['latches'] for chain in own.values())}, {len(faults)} faults",
             "one at each change of clock tree", not faults)


# FLOORPLAN
def utilization(block):
    """Cells, taps and macros over the core, fill and decap left out."""
    used = 0
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith(("FILLER", "DECAP")):
            continue
        box = inst.getBBox()
        used += box.getDX() * box.getDY()
    core = block.getCoreArea()
    return 100.0 * used / (core.dx() * core.dy())


def check_outline(block, level, floorplan):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    if level == "lane":
        if floorplan is None or not os.path.isfile(floorplan):
            missing("lane utilization at floorplan", f"{floorplan} is needed")
        else:
            plan = odb.dbDatabase.create()
            odb.read_db(plan, floorplan)
            value = utilization(plan.getChip().getBlock())
            line("lane utilization at floorplan", f"{value:.1f}%", "52% within 1 point",
                 UTILIZATION_PCT[0] <= value <= UTILIZATION_PCT[1])
        line("lane utilization now", f"{utilization(block):.1f}%", "grows with the tree and repair, no bar", None)
        return

    aspect = die.dx() / die.dy()
    line("engine outline", f"{die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um", "no bar of its own", None)
    line("engine aspect", f"{aspect:.3f}", f"{ASPECT[0]} to {ASPECT[1]}", ASPECT[0] <= aspect <= ASPECT[1])
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fde_lane"),
                   key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
    gaps = []
    for first, second in zip(lanes, lanes[1:]):
        if first.getBBox().yMin() == second.getBBox().yMin():
            gaps.append((second.getBBox().xMin() - first.getBBox().xMax()) / dbu)
    if gaps:
        line("engine channels between lanes", f"{min(gaps):.2f} to {max(gaps):.2f} um", f"at most {CHANNEL_MAX_UM:.0f} um",
             0 <= min(gaps) and max(gaps) <= CHANNEL_MAX_UM)
    else:
        missing("engine channels between lanes", "two lanes in a row")
    line("engine utilization", f"{utilization(block):.1f}%", "no bar", None)


# RESERVED M7 BANDS
def check_bands(block):
    bands = [obstruction.getBBox() for obstruction in block.getObstructions()
             if obstruction.getBBox().getTechLayer() is not None and obstruction.getBBox().getTechLayer().getName() == "M7"]
    die = block.getDieArea()
    if not bands:
        missing("engine M7 bands", "routing blockages on M7")
        return
    share = sum(box.getDX() for box in bands) / die.dx()
    grid = block.findTrackGrid(block.getDataBase().getTech().findLayer("M7"))
    tracks = grid.getGridX() if grid else []
    pitch = tracks[1] - tracks[0] if len(tracks) > 1 else 64
    # The outline need not hold a whole number of band periods, so one period is allowed.
    line("engine M7 tracks reserved", f"{100 * share:.1f}% in {len(bands)} bands", "one third, within one period",
         abs(share - BAND_SHARE) <= check_floorplan.BAND_PERIOD_TRACKS * pitch / die.dx())

    entering = 0
    first = ""
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        while walker.getNextPath(path):
            while walker.getNextShape(shape):
                box = shape.shape
                if box.isVia() or box.getTechLayer().getName() != "M7":
                    continue
                if any(check_floorplan.overlaps(box, band) for band in bands):
                    entering += 1
                    first = first or net.getName()
    line("engine M7 signal wires in bands", f"{entering}" + (f", first on {first}" if first else ""), "none",
         entering == 0)


# FLOOR-PLAN RULES
def check_rules(block, level, database):
    """Pin edges, rows and orientations, keep-outs, routing layers, supply shapes in the bands."""
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        if level == "lane":
            check_floorplan.check_lane(block, os.path.dirname(database), True)
        else:
            check_floorplan.check_engine(block, True)
    for failure in check_floorplan.failures:
        print(f"      {failure}")
    line(f"{level} floorplan rules", f"{len(check_floorplan.failures)} broken", "flow/check_floorplan.py clean",
         not check_floorplan.failures)


def main(arguments):
    parser = argparse.ArgumentParser(description="Targets of the specification that sign-off does not measure.")
    parser.add_argument("level", choices=("lane", "engine"))
    parser.add_argument("--odb", required=True, help="the level's final database")
    parser.add_argument("--chains", required=True, help="the flow's scan chain definition")
    parser.add_argument("--floorplan", help="the lane's floorplan database; default floorplan.odb beside --odb")
    options = parser.parse_args(arguments)
    options.floorplan = options.floorplan or os.path.join(os.path.dirname(options.odb), "floorplan.odb")

    print(f"{'':<5} {'target':<34} {'measured':<40} bar")
    if not os.path.isfile(options.odb):
        missing(f"{options.level} database", options.odb)
    else:
        db = odb.dbDatabase.create()
        odb.read_db(db, options.odb)
        block = db.getChip().getBlock()
        check_vt(block, options.level)
        lanes = check_macros(block, options.level)
        check_chains(block, options.level, options.chains, lanes or 0)
        check_outline(block, options.level, options.floorplan)
        if options.level == "engine":
            check_bands(block)
        check_rules(block, options.level, options.odb)

    misses = [name for name, passed in results if passed is False]
    print(f"targets {options.level}: " + (f"FAIL, {len(misses)} missed" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    packed = os.environ.get("TARGETS_ARGS")
    sys.exit(main(packed.split("\x1f") if packed is not None else sys.argv[1:]))
