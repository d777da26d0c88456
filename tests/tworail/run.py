#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import random
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
LIBRARIES = ["AO", "OA", "SIMPLE", "INVBUF"]
SOURCES = ["fde_alarm_pkg", "fde_tworail_cell", "fde_parity_pair", "fde_idle_code",
           "fde_tworail_tree", "fde_lane_alarm", "fde_alarm_tree"]

RESET_CYCLES = 4
LATENCY_BOUND = 3      # lane leaf to alarm: group register, alarm_out, alarm register
SETTLE = 3             # cycles after reset before every pipeline stage carries idle patterns
RUN_CYCLES = {"idle": 24, "busy": 64, "mixed": 64, "force": 24}   # after reset

# port, valid, words, word width, width of one parity field (a byte, or a stride code and its parity)
LANE_WORDS = [("bank_word", "bank_valid", 8, 64, 8), ("st_word", "st_valid", 1, 128, 8),
              ("kt_word", "kt_valid", 1, 64, 8), ("kreg_word", "kreg_valid", 1, 128, 8),
              ("stride_word", "stride_valid", 1, 3, 3)]


def say(text):
    print("tworail: " + text, flush=True)


def fail(text):
    say("FAIL " + text)
    sys.exit(1)


# BUILD

def prepare_libraries(build):
    lib_dir = os.path.join(build, "lib")
    os.makedirs(lib_dir, exist_ok=True)
    nldm = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    for name in LIBRARIES:
        target = os.path.join(lib_dir, name + ".lib")
        if not os.path.exists(target):
            source = os.path.join(nldm, "asap7sc7p5t_%s_RVT_SS_nldm_211120.lib.gz" % name)
            if name == "INVBUF":
                source = os.path.join(nldm, "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz")
            with gzip.open(source, "rb") as packed, open(target + ".%d" % os.getpid(), "wb") as plain:
                shutil.copyfileobj(packed, plain)
            os.replace(target + ".%d" % os.getpid(), target)
    target = os.path.join(lib_dir, "SEQ.lib")
    if not os.path.exists(target):
        shutil.copy(os.path.join(nldm, "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"), target)
    return lib_dir


def synthesize(build, lib_dir, top, lanes, sources):
    environment = dict(os.environ, TWORAIL_LIB_DIR=lib_dir, TWORAIL_OUT_DIR=build,
                       TWORAIL_TOP=top, TWORAIL_LANES=str(lanes), TWORAIL_SOURCES=" ".join(sources))
    log = os.path.join(build, top + ".log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-c", os.path.join(ROOT, "tests", "tworail", "synth.tcl")],
                                cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=600)
    if result.returncode != 0:
        fail("synthesis of %s failed, see %s" % (top, log))
    return os.path.join(build, top + ".json")


def idle_sel_table(build, lanes):
    output = os.path.join(build, "idle_sel_table.json")
    sources = [os.path.join(ROOT, "rtl", "fde_alarm_pkg.sv"),
               os.path.join(ROOT, "tests", "tworail", "idle_sel_table.sv")]
    script = "read_slang %s --top idle_sel_table -G N_LANES=%d; synth -top idle_sel_table; write_json %s" % (
        " ".join(sources), lanes, output)
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, capture_output=True, text=True,
                            timeout=300)
    if result.returncode != 0:
        fail("idle_sel table did not elaborate: " + result.stderr.strip()[-400:])
    bits = json.load(open(output))["modules"]["idle_sel_table"]["ports"]["idle_sel"]["bits"]
    return [int(bits[2 * i + 1]) * 2 + int(bits[2 * i]) for i in range(lanes)]


def build_system(lane_json, tree_json, lanes, lib_dir):
    names = set()
    for path, top in ((lane_json, "fde_lane_alarm"), (tree_json, "fde_alarm_tree")):
        for cell in json.load(open(path))["modules"][top]["cells"].values():
            names.add(cell["type"])
    liberty = [os.path.join(lib_dir, name + ".lib") for name in LIBRARIES + ["SEQ"]]
    system = netsim.System(netsim.load_cells(liberty, sorted(names)))
    alarm_nets = []
    for lane in range(lanes):
        system.add_netlist(lane_json, "fde_lane_alarm", "lane%d" % lane)
        alarm_nets += system.ports[("lane%d" % lane, "alarm_out")]
    system.add_netlist(tree_json, "fde_alarm_tree", "tree", bind={"lane_alarm": alarm_nets})
    system.order_gates()
    return system


# FAULT REGIONS

def classify(system, lanes):
    """Tree, store, check, idle or control for every net."""
    tree = set()
    cells = {}
    for gate in system.gates:
        if gate.name.endswith(".u_rail0") or gate.name.endswith(".u_rail1"):
            tree.add(gate.output)
            tree.update(gate.inputs.values())
            cells.setdefault(gate.name[:-len(".u_rail0")], {})[gate.name[-5:]] = gate
    changed = True
    while changed:
        changed = False
        for element in system.gates + system.flops:
            single = len(element.inputs) == 1 or isinstance(element, netsim.Flop)
            if single and element.output not in tree and set(element.inputs.values()) & tree:
                tree.add(element.output)
                changed = True
    # A leaf that reaches its cell through a register (the stride check) has its register in
    # the tree, so the net into that register is a leaf as well.
    changed = True
    while changed:
        changed = False
        for element in system.gates + system.flops:
            single = len(element.inputs) == 1 or isinstance(element, netsim.Flop)
            if single and element.output in tree and not set(element.inputs.values()) <= tree:
                tree.update(element.inputs.values())
                changed = True

    readers = {}
    for element in system.gates + system.flops:
        for net_id in element.inputs.values():
            readers.setdefault(net_id, []).append(element)
    store = set()
    frontier = list(tree)
    while frontier:
        net_id = frontier.pop()
        for element in readers.get(net_id, []):
            if element.output not in tree and element.output not in store:
                store.add(element.output)
                frontier.append(element.output)

    kinds = [set() for _ in system.net_names]
    for instance_port, nets in system.ports.items():
        port = instance_port[1]
        kind = {"bank_word": "data", "st_word": "data", "kt_word": "data", "kreg_word": "data",
                "stride_word": "data", "pb_data": "data", "rst_n": "reset", "idle_sel": "select", "clk": "clock"}.get(port, "control")
        for net_id in nets:
            if net_id in system.inputs_set:
                kinds[net_id].add(kind)
    changed = True
    while changed:
        changed = False
        for element in system.gates + system.flops:
            union = set()
            for net_id in element.inputs.values():
                union |= kinds[net_id]
            if not union <= kinds[element.output]:
                kinds[element.output] |= union
                changed = True

    region = {}
    for net_id in range(2, len(system.net_names)):
        if "clock" in kinds[net_id]:
            continue
        if net_id in tree:
            region[net_id] = "tree"
        elif net_id in store:
            region[net_id] = "store"
        elif "data" in kinds[net_id]:
            region[net_id] = "check"
        elif net_id not in system.inputs_set and kinds[net_id] <= {"reset", "select"}:
            region[net_id] = "idle"
        else:
            region[net_id] = "control"
    return region, cells


def fault_list(system, region):
    fanout = system.fanout()
    faults = []
    for net_id in sorted(region):
        if fanout[net_id] == 0 and net_id in system.inputs_set:
            continue
        for value in (0, 1):
            faults.append(("net", net_id, None, value, region[net_id]))
    for element in system.gates + system.flops:
        # A branch belongs to the tree only where a tree element reads it; a mux leg that
        # feeds a leaf belongs to whatever drives the leg.
        rail = element.name.endswith(".u_rail0") or element.name.endswith(".u_rail1")
        single = len(element.inputs) == 1 or isinstance(element, netsim.Flop)
        after = region.get(element.output)
        for pin, net_id in element.inputs.items():
            if net_id in region and fanout[net_id] > 1:
                if rail or (single and after == "tree"):
                    owner = "tree"
                elif after == "tree":
                    owner = region[net_id]
                else:
                    owner = after
                for value in (0, 1):
                    faults.append(("pin", net_id, (element.name, pin), value, owner))
    return faults


def masks_for(faults):
    net_faults = {}
    pin_faults = {}
    for index, (kind, net_id, pin, value, _) in enumerate(faults):
        bit = 1 << (index + 1)
        table, key = (net_faults, net_id) if kind == "net" else (pin_faults, pin)
        zero, one = table.get(key, (0, 0))
        table[key] = (zero | bit, one) if value == 0 else (zero, one | bit)
    return net_faults, pin_faults


# STIMULUS

def good_field(rng, width):
    data = rng.getrandbits(width - 1)
    return data | ((1 ^ (bin(data).count("1") & 1)) << (width - 1))


def good_word(rng, size, width=8):
    return sum(good_field(rng, width) << (width * i) for i in range(size // width))


def set_bits(sim, nets, value):
    for position, net_id in enumerate(nets):
        sim.set_input(net_id, -((value >> position) & 1))


class Bench:
    def __init__(self, system, lanes, idle_sel):
        self.system = system
        self.lanes = lanes
        self.idle_sel = idle_sel
        self.port = lambda instance, name: system.ports[(instance, name)]

    def drive(self, sim, cycle, mode, rng, clear=0):
        """One cycle of inputs. mode is idle, busy, mixed or force."""
        in_reset = cycle < RESET_CYCLES
        for lane in range(self.lanes):
            instance = "lane%d" % lane
            set_bits(sim, self.port(instance, "rst_n"), 0 if in_reset else 1)
            set_bits(sim, self.port(instance, "force_idle"), 1 if mode == "force" else 0)
            set_bits(sim, self.port(instance, "idle_sel"), self.idle_sel[lane])
            for word, valid, count, size, width in LANE_WORDS:
                valids = 0
                words = 0
                for index in range(count):
                    take = {"idle": 0, "busy": 1, "mixed": rng.getrandbits(1), "force": rng.getrandbits(1)}[mode]
                    data = good_word(rng, size, width) if take and mode != "force" else rng.getrandbits(size)
                    valids |= take << index
                    words |= data << (size * index)
                set_bits(sim, self.port(instance, valid), valids)
                set_bits(sim, self.port(instance, word), words)
        set_bits(sim, self.port("tree", "rst_n"), 0 if in_reset else 1)
        set_bits(sim, self.port("tree", "force_idle"), 1 if mode == "force" else 0)
        set_bits(sim, self.port("tree", "clear"), clear)
        take = {"idle": 0, "busy": 1, "mixed": rng.getrandbits(1), "force": rng.getrandbits(1)}[mode]
        set_bits(sim, self.port("tree", "pb_valid"), take)
        set_bits(sim, self.port("tree", "pb_data"),
                 good_word(rng, 256) if take and mode != "force" else rng.getrandbits(256))


def set_bits_mixed(sim, nets, value, flips):
    """Like set_bits, with extra per-machine flips: net position -> mask of machines."""
    for position, net_id in enumerate(nets):
        sim.set_input(net_id, -((value >> position) & 1) ^ flips.get(position, 0))


def iterate_bits(mask):
    while mask:
        low = mask & -mask
        yield low.bit_length() - 1
        mask ^= low


# RUNS

def fault_run(system, bench, faults, mode, seed, cells):
    net_faults, pin_faults = masks_for(faults)
    sim = netsim.Simulator(system, net_faults, pin_faults)
    everyone = (1 << (len(faults) + 1)) - 1
    alarm = bench.port("tree", "alarm")
    pairs = []
    for rails in cells.values():
        rail0 = rails["rail0"]
        pairs += [(rail0.inputs["A1"], rail0.inputs["B1"]), (rail0.inputs["A2"], rail0.inputs["B2"]),
                  (rail0.output, rails["rail1"].output)]
    rng = random.Random(seed)
    exposed = 0
    detected = 0
    expose_cycle = {}
    detect_cycle = {}
    good_alarms = 0
    coverage = {name: [] for name in cells}
    for cycle in range(RESET_CYCLES + RUN_CYCLES[mode]):
        bench.drive(sim, cycle, mode, rng)
        sim.settle()
        values = sim.values
        if cycle >= RESET_CYCLES:
            noncode = 0
            for rail0, rail1 in pairs:
                noncode |= ~(values[rail0] ^ values[rail1])
            noncode &= everyone & ~exposed
            for bit in iterate_bits(noncode & ~1):
                expose_cycle[bit] = cycle
            exposed |= noncode
        # The alarm register holds its power-up value until the first clock of reset.
        bad = ~(values[alarm[0]] ^ values[alarm[1]]) & everyone if cycle > 0 else 0
        if bad & 1:
            good_alarms += 1
        for bit in iterate_bits(bad & ~detected & ~1):
            detect_cycle[bit] = cycle
        detected |= bad
        for name, rails in cells.items():
            rail0 = rails["rail0"]
            coverage[name].append((values[rail0.inputs["A1"]] & 1, values[rail0.inputs["B1"]] & 1,
                                   values[rail0.inputs["A2"]] & 1, values[rail0.inputs["B2"]] & 1))
        sim.clock()
    return detect_cycle, expose_cycle, good_alarms, coverage


def coverage_misses(coverage):
    """Cells that miss one of the four input code words in some window of four cycles."""
    misses = []
    for name, words in coverage.items():
        for start in range(RESET_CYCLES + SETTLE, len(words) - 3):
            seen = {(a0, b0) for a0, a1, b0, b1 in words[start:start + 4] if a0 != a1 and b0 != b1}
            if len(seen) < 4:
                misses.append((name, start))
                break
    return misses


def plant_run(system, bench, lanes, seed):
    """Bad parity planted in one byte or stride field per machine: alarm 00 until clear, then code again."""
    sites = []
    for lane in range(lanes):
        for word, _, count, size, width in LANE_WORDS:
            for field in range(count * size // width):
                for bit in (0, width - 1):
                    sites.append(("lane%d" % lane, word, width * field + bit))
    for byte in range(32):
        for bit in (0, 7):
            sites.append(("tree", "pb_data", 8 * byte + bit))
    sim = netsim.Simulator(system)
    everyone = (1 << (len(sites) + 1)) - 1
    alarm = bench.port("tree", "alarm")
    stored = bench.port("tree", "error_stored")
    plant_cycle = RESET_CYCLES + 6
    clear_cycle = plant_cycle + 8
    total = clear_cycle + 6
    rng = random.Random(seed)
    problems = []
    for cycle in range(total):
        bench.drive(sim, cycle, "busy", rng, clear=1 if cycle == clear_cycle else 0)
        if cycle == plant_cycle:
            flips = {}
            for index, (instance, port, position) in enumerate(sites):
                flips.setdefault((instance, port), {})[position] = \
                    flips.get((instance, port), {}).get(position, 0) | (1 << (index + 1))
            for (instance, port), table in flips.items():
                nets = bench.port(instance, port)
                current = sum(((sim.values[n] & 1) << i) for i, n in enumerate(nets))
                set_bits_mixed(sim, nets, current, table)
        sim.settle()
        code = (sim.values[alarm[0]] ^ sim.values[alarm[1]]) & everyone
        zero = ~(sim.values[alarm[0]] | sim.values[alarm[1]]) & everyone
        if cycle > 0 and not code & 1:
            problems.append("false alarm on the fault-free machine at cycle %d" % cycle)
        if plant_cycle + LATENCY_BOUND <= cycle <= clear_cycle:
            missing = everyone & ~1 & ~zero
            flag = everyone & ~1 & ~sim.values[stored[0]]
            for bit in iterate_bits(missing | flag):
                problems.append("planted %s %s bit %d: alarm not 00 at cycle %d" % (sites[bit - 1] + (cycle,)))
        if cycle >= clear_cycle + 2:
            for bit in iterate_bits(everyone & ~code):
                problems.append("planted %s %s bit %d: alarm not code after clear" % sites[bit - 1])
        sim.clock()
    return len(sites), problems


def force_run(system, bench, seed):
    """Test modes: reads with any data never reach the alarm."""
    sim = netsim.Simulator(system)
    alarm = bench.port("tree", "alarm")
    rng = random.Random(seed)
    bad = 0
    for cycle in range(RESET_CYCLES + RUN_CYCLES["force"]):
        bench.drive(sim, cycle, "force", rng)
        sim.settle()
        if cycle >= RESET_CYCLES + SETTLE and not ((sim.values[alarm[0]] ^ sim.values[alarm[1]]) & 1):
            bad += 1
        sim.clock()
    return bad


REASONS = {
    "idle": "the idle counter and idle_sel logic drive only {~b, b} pairs, so a fault there "
            "changes which code word an idle check gets and never makes a non-code word",
    "control": "a stuck qualifier, force_idle, rst_n or clear only switches checks between data "
               "and idle code words or holds the stored error clear, so no non-code word arises",
    "store": "the stored-error logic after the tree root shows a fault only when an error arrives, "
             "which code inputs never produce",
    "check": "an idle check does not read its byte, so its parity trees are not exercised while idle",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tworail"))
    parser.add_argument("--lanes", type=int, default=8, choices=(6, 8))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--list", action="store_true", help="list every undetected fault")
    parser.add_argument("--same-idle", action="store_true",
                        help="give every idle check the same pattern (must fail)")
    arguments = parser.parse_args()
    started = time.time()
    build = os.path.join(arguments.build, "same_idle" if arguments.same_idle else "normal")
    os.makedirs(build, exist_ok=True)

    sources = [os.path.join(ROOT, "rtl", name + ".sv") for name in SOURCES]
    if arguments.same_idle:
        sources[SOURCES.index("fde_idle_code")] = os.path.join(
            ROOT, "tests", "cases", "tworail", "same_idle", "fde_idle_code.sv")
        say("configuration: every idle check takes the bit 0 pattern")
    lib_dir = prepare_libraries(arguments.build)
    lane_json = synthesize(build, lib_dir, "fde_lane_alarm", arguments.lanes, sources)
    tree_json = synthesize(build, lib_dir, "fde_alarm_tree", arguments.lanes, sources)
    idle_sel = idle_sel_table(build, arguments.lanes)
    say("idle_sel by lane: %s" % " ".join(str(value) for value in idle_sel))
    for top, path in (("fde_lane_alarm", lane_json), ("fde_alarm_tree", tree_json)):
        cell_count = len(json.load(open(path))["modules"][top]["cells"])
        say("%s: %d cells" % (top, cell_count))

    system = build_system(lane_json, tree_json, arguments.lanes, lib_dir)
    bench = Bench(system, arguments.lanes, idle_sel)
    region, cells = classify(system, arguments.lanes)
    faults = fault_list(system, region)
    counts = {}
    for fault in faults:
        counts[fault[4]] = counts.get(fault[4], 0) + 1
    say("system: %d lanes, %d cells, %d two-rail cells, %d nets, %d faults (%s)" % (
        arguments.lanes, len(system.gates) + len(system.flops), len(cells), len(region), len(faults),
        ", ".join("%s %d" % item for item in sorted(counts.items()))))

    misses = 0
    results = {}
    for mode in ("idle", "busy", "mixed"):
        detect, expose, good_alarms, coverage = fault_run(system, bench, faults, mode, arguments.seed, cells)
        results[mode] = detect
        if good_alarms:
            say("%s: fault-free alarm was non-code in %d cycles" % (mode, good_alarms))
            misses += 1
        latency = [detect[bit] - expose[bit] for bit in detect
                   if bit in expose and faults[bit - 1][4] in ("tree", "check")]
        late = [bit for bit in detect if bit in expose and detect[bit] - expose[bit] > LATENCY_BOUND
                and faults[bit - 1][4] in ("tree", "check")]
        first = max((detect[bit] - RESET_CYCLES for bit in detect if faults[bit - 1][4] == "tree"), default=0)
        say("%s: %d of %d faults detected, latest tree fault %d cycles after reset, "
            "largest tree or check exposure-to-alarm latency %d cycles (bound %d)" % (
                mode, len(detect), len(faults), first, max(latency, default=0), LATENCY_BOUND))
        if late:
            say("%s: %d faults took longer than the bound" % (mode, len(late)))
            misses += len(late)
        if mode == "idle":
            holes = coverage_misses(coverage)
            say("idle: %d of %d two-rail cells saw all four input code words in every window of "
                "four cycles" % (len(cells) - len(holes), len(cells)))
            for name, start in holes[:5]:
                say("idle: cell %s misses a code word in cycles %d to %d" % (name, start, start + 3))
            misses += len(holes)

    for region_name in ("tree", "check", "idle", "control", "store"):
        members = [index + 1 for index, fault in enumerate(faults) if fault[4] == region_name]
        line = []
        for mode in ("idle", "busy", "mixed"):
            line.append("%s %d" % (mode, sum(1 for bit in members if bit in results[mode])))
        say("region %-7s %5d faults, detected: %s" % (region_name, len(members), ", ".join(line)))
        required = {"tree": ("idle", "busy", "mixed"), "check": ("busy",)}.get(region_name, ())
        for mode in required:
            missed = [bit for bit in members if bit not in results[mode]]
            for bit in missed[:10]:
                kind, net_id, pin, value, _ = faults[bit - 1]
                where = system.net_names[net_id] if pin is None else "%s pin %s" % pin
                say("MISS %s: %s stuck-at-%d, region %s" % (mode, where, value, region_name))
            misses += len(missed)
        undetected = [bit for bit in members if not any(bit in results[mode] for mode in results)]
        if arguments.list:
            for bit in undetected:
                kind, net_id, pin, value, _ = faults[bit - 1]
                where = system.net_names[net_id] if pin is None else "%s pin %s (net %s)" % (pin + (system.net_names[net_id],))
                say("undetected %s: %s stuck-at-%d" % (region_name, where, value))
        if undetected and region_name not in ("tree",):
            say("region %s: %d faults never detected, untestable because %s" % (
                region_name, len(undetected), REASONS[region_name]))

    sites, problems = plant_run(system, bench, arguments.lanes, arguments.seed)
    say("planted non-code: %d single-field errors, %d problems" % (sites, len(problems)))
    for problem in problems[:10]:
        say("MISS " + problem)
    misses += len(problems)

    bad = force_run(system, bench, arguments.seed)
    say("test modes: %d non-code alarm cycles with reads of any data and force_idle set" % bad)
    misses += bad

    say("%s, %d misses, %.0f s" % ("FAIL" if misses else "PASS", misses, time.time() - started))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
