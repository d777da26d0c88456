#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SESSION = os.path.join(ROOT, "flow", "check", "clocks.tcl")
MODES = {"lane": ["func", "shift", "capture", "mbist"], "engine": ["func", "shift", "capture", "mbist", "tap"]}
CORNERS = ["SS", "FF"]

# TARGETS
# Lane registers meet spine registers on every lane port path, so their arrival is held to the
# window that sign-off gives port registers on ASAP7: 5% of the period or 30 ps of the mean.
PORT_WINDOW_SHARE = 0.05
PORT_WINDOW_LEAST_PS = 30.0
# Lockup latches give half a shift cycle of hold. The shift budget leaves over 4 ns while the
# clk and ring_clk trees differ by less than 1 ns.
TREE_DIFFERENCE_PS = 1000.0
# The engine's clk trunk, as the specification derives it (Floorplan and clocking, Clock
# tree): it reaches the farthest lane clock pins at SS within the lane pin arrival, the spine
# registers are held to that arrival plus the lane's own insertion delay (from the lane view,
# the midpoint of its min and max clock tree paths, which the trunk balance takes), and
# balancing leaves their arrivals within the skew. The latest late arrival may exceed
# that sum by the skew and the 5% late derate. Both bars are SS figures and hold at every
# corner, which leaves FF a loose bar.
ENGINE_LANE_PIN_ARRIVAL_PS = 285.0
ENGINE_CLK_SKEW_PS = 60.0
LATE_DERATE = 1.05


def unmatched_objects(text):
    """Warnings of names that match nothing. A constraint or parasitic is lost that way without an
    error. Tap, fill and decap cells have no Liberty and may stay black boxes; nothing else may."""
    found = re.findall(r"^(?:Warning \d+: |\[WARNING STA-\d+\] ).*not found.*$", text, re.M)
    return [line for line in found if not re.search(r"module (TAPCELL|FILLER|DECAP)\w* not found", line)]


def for_corner(pattern, corner):
    return pattern.format(corner=corner, lower=corner.lower())


def parse_arguments():
    parser = argparse.ArgumentParser(description="Clock skew, insertion delay and slew of a final layout.")
    parser.add_argument("level", choices=("lane", "engine"))
    parser.add_argument("--design", required=True, help="final database (.odb) or netlist (.v)")
    parser.add_argument("--spef", help="file, or a pattern with {corner} (SS) or {lower} (ss)")
    parser.add_argument("--no-parasitics", action="store_true", help="development only, never a sign-off result")
    parser.add_argument("--lane-lib", help="engine: the lane's timing view, a pattern as --spef")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--modes", nargs="+")
    parser.add_argument("--sdc-dir", help="default constraints/LEVEL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4, help="threads over all sessions, at most 4")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at a time")
    arguments = parser.parse_args()
    arguments.modes = arguments.modes or MODES[arguments.level]
    arguments.sdc_dir = arguments.sdc_dir or os.path.join(ROOT, "constraints", arguments.level)
    if not arguments.no_parasitics and not arguments.spef:
        parser.error("--spef is needed, unless --no-parasitics")
    if arguments.jobs < 1 or arguments.threads < arguments.jobs or arguments.threads > 4:
        parser.error("--threads must lie between --jobs and 4")
    if arguments.level == "engine" and not arguments.lane_lib:
        parser.error("--lane-lib is needed at the engine")
    return arguments


def clock_path_limit(sdc):
    """The SDC's set_max_transition -clock_path, in ps, or None where it sets none."""
    limits = []
    with open(sdc) as handle:
        for text in handle:
            if text.lstrip().startswith("set_max_transition") and "-clock_path" in text:
                value = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([\d.]+)", text)
                if not value:
                    raise ValueError(f"{sdc}: unreadable clock-path slew limit: {text.strip()}")
                limits.append(float(value.group(1)))
    return min(limits) if limits else None


def lane_pin_transition(sdc):
    """The transition that the lane's constraints give the engine's buffer at its clock pins, in ps."""
    with open(sdc) as handle:
        found = re.search(r"^set_driving_cell\s.*-input_transition_rise\s+([\d.]+)\s+-input_transition_fall\s+([\d.]+)"
                          r"\s+\[get_ports \{clk ring_clk\}\]", handle.read(), re.M)
    if not found:
        raise ValueError(f"{sdc}: no driving cell with an input transition on clk and ring_clk")
    return max(float(found.group(1)), float(found.group(2)))


def view_latency(lib):
    """{clock pin: (min, max)} rising internal latency of the lane view, in ps."""
    with open(lib) as handle:
        text = handle.read()
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    scale = 1000.0 if unit and unit.group(1) == "ns" else 1.0
    found = {}
    for pin in ("clk", "ring_clk"):
        block = re.search(rf'pin\("?{pin}"?\)\s*\{{(.*?)\n    \}}', text, re.S)
        if not block:
            continue
        values = {}
        for kind in ("min", "max"):
            arc = re.search(rf"timing_type : {kind}_clock_tree_path;.*?cell_rise\(scalar\)\s*\{{\s*values\(\"([-\d.]+)\"\)",
                            block.group(1), re.S)
            if arc:
                values[kind] = float(arc.group(1)) * scale
        if len(values) == 2:
            found[pin] = (values["min"], values["max"])
    return found


def lane_insertion(lib):
    """{clock pin: ps} mean clock arrival over the lane's registers, from the file that the lane's
    views stage writes beside the timing view (NAME.insertion for NAME.lib)."""
    path = os.path.splitext(lib)[0] + ".insertion"
    found = {}
    with open(path) as handle:
        for text in handle:
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 2 or fields[0] not in ("clk", "ring_clk"):
                raise ValueError(f"{path}: unparsed line: {text.strip()}")
            found[fields[0]] = float(fields[1])
    return found


def session(arguments, corner, mode, environment):
    failures = []
    sdc = os.path.join(arguments.sdc_dir, f"{mode}.sdc")
    spef = "" if arguments.no_parasitics else for_corner(arguments.spef, corner)
    lane_lib = for_corner(arguments.lane_lib, corner) if arguments.lane_lib else ""
    for path in [arguments.design, sdc] + ([spef] if spef else []) + ([lane_lib] if lane_lib else []):
        if not os.path.isfile(path):
            failures.append(f"missing input {path}")
    if failures:
        return {"failures": failures, "seconds": 0.0}

    tool = "openroad" if arguments.design.endswith(".odb") else "sta"
    log = os.path.join(arguments.out, "logs", f"{arguments.level}_{corner}_{mode}.log")
    environment = dict(environment, CLOCKS_LEVEL=arguments.level, CLOCKS_CORNER=corner, CLOCKS_MODE=mode,
                       CLOCKS_OUT=os.path.abspath(arguments.out),
                       CLOCKS_DESIGN=os.path.abspath(arguments.design), CLOCKS_SDC=os.path.abspath(sdc),
                       CLOCKS_SPEF=os.path.abspath(spef) if spef else "",
                       CLOCKS_LANE_LIB=os.path.abspath(lane_lib) if lane_lib else "")
    start = time.time()
    with open(log, "w") as handle:
        threads = str(arguments.threads // arguments.jobs)
        try:
            status = subprocess.run([tool, "-no_init", "-no_splash", "-exit", "-threads", threads, SESSION],
                                    cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            handle.write(f"{error}\n")
            status = -1
    seconds = time.time() - start
    with open(log) as handle:
        text = handle.read()
    if status != 0:
        failures.append(f"{tool} exited with {status}, see {log}")
    if re.search(r"^(Error|\[ERROR)", text, re.M):
        failures.append(f"the session reported an error, see {log}")
    if not re.search(r"^CLOCKS done$", text, re.M):
        failures.append(f"the session did not finish, see {log}")

    if spef:
        annotation = re.search(r"^CLOCKS unannotated (\d+) ?(\S*)$", text, re.M)
        if not annotation:
            failures.append("no parasitic annotation report")
        elif int(annotation.group(1)):
            failures.append(f"{annotation.group(1)} loaded nets without parasitics, first at {annotation.group(2)}")
    unmatched = unmatched_objects(text)
    if unmatched:
        failures.append(f"{len(unmatched)} objects not found, first: {unmatched[0]}")

    clocks = {}
    pattern = r"^CLOCKS clock (\S+) (\S+) (\d+)(?: (\S+) (\S+) (\S+) (\S+) (\S+))?$"
    for name, period, count, *figures in re.findall(pattern, text, re.M):
        if int(count) == 0:
            failures.append(f"clock {name} reaches no register of the {arguments.level}")
            continue
        first, last, low, high, mean = map(float, figures)
        clocks[name] = {"period": float(period), "registers": int(count), "first": first, "last": last,
                        "skew": high - low, "mean": mean}
    if not clocks:
        failures.append("no clock measured")
    falling = re.search(r"^CLOCKS falling (\d+)$", text, re.M)
    if not falling:
        failures.append("no count of falling-edge sinks")
    slews = {name: (int(pins), float(worst), pin)
             for name, pins, worst, pin in re.findall(r"^CLOCKS slew (\S+) (\d+) (\S+) ?(\S*)$", text, re.M)}
    for name in clocks:
        if name not in slews or slews[name][0] == 0:
            failures.append(f"no tree pins found for {name}")
    if arguments.level == "engine":
        count = re.search(r"^CLOCKS lanes (\d+) (\d+)$", text, re.M)
        if not count:
            failures.append("lane copies not counted")
        elif count.group(1) != count.group(2):
            failures.append(f"{count.group(1)} lane copies placed, the scan ports give {count.group(2)}")
    transitions = {(lane, port): float(value)
                   for lane, port, value in re.findall(r"^CLOCKS transition (\S+) (\S+) (\S+)$", text, re.M)}
    lanes = {}
    for lane, port, clock, side, value in re.findall(r"^CLOCKS lane (\S+) (\S+) (\S+) (min|max) (\S+)$", text, re.M):
        entry = lanes.setdefault((lane, port), {"clock": clock})
        pick = min if side == "min" else max
        entry[side] = pick(entry.get(side, float(value)), float(value))
    return {"failures": failures, "seconds": seconds, "clocks": clocks, "slews": slews, "lanes": lanes,
            "transitions": transitions, "falling": int(falling.group(1)) if falling else 0,
            "limit": clock_path_limit(sdc), "parasitics": "none" if "CLOCKS parasitics none" in text else spef}


def main():
    arguments = parse_arguments()
    os.makedirs(os.path.join(arguments.out, "logs"), exist_ok=True)
    environment = dict(os.environ)
    environment.setdefault("BUILD", os.path.join(ROOT, "build"))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")

    lines = [f"clock trees of the {arguments.level}, times in ps",
             "parasitics: " + ("none (development run, not a sign-off result)" if arguments.no_parasitics else arguments.spef),
             "",
             f"{'':<5} {'corner':<7}{'mode':<9}{'clock':<10}{'measure':<28}{'measured':>10}  target"]
    misses = []

    def judge(corner, mode, clock, measure, value, target, passed, note=""):
        verdict = "info" if passed is None else "ok" if passed else "MISS"
        lines.append(f"{verdict:<5} {corner:<7}{mode:<9}{clock:<10}{measure:<28}{value:>10.1f}  {target}{note}")
        if passed is False:
            misses.append(f"{corner} {mode} {clock} {measure} {value:.1f} against {target}")

    # One corner and one mode to a session, the corners never mixed.
    pairs = [(corner, mode) for corner in arguments.corners for mode in arguments.modes]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda pair: session(arguments, *pair, environment), pairs))

    pin_transition = lane_pin_transition(os.path.join(ROOT, "constraints", "lane", "func.sdc"))
    corner_seconds = {}
    for corner in arguments.corners:
        views = {}
        if arguments.level == "engine":
            lib = for_corner(arguments.lane_lib, corner)
            tree = view_latency(lib) if os.path.isfile(lib) else {}
            if "clk" not in tree:
                misses.append(f"{corner}: {lib} gives no clock tree latency for clk")
            try:
                views = lane_insertion(lib)
            except (OSError, ValueError) as error:
                misses.append(f"{corner}: no lane insertion delay: {error}")
            if set(views) != {"clk", "ring_clk"}:
                misses.append(f"{corner}: the lane insertion file beside {lib} lacks clk or ring_clk")
        for mode in arguments.modes:
            result = results[pairs.index((corner, mode))]
            corner_seconds[corner] = corner_seconds.get(corner, 0.0) + result["seconds"]
            misses += [f"{corner} {mode}: {failure}" for failure in result["failures"]]
            if "clocks" not in result:
                continue

            # SKEW AND INSERTION DELAY
            # Registers acting on the rising edge; falling-edge sinks (lockup latches) are counted.
            judge(corner, mode, "all", "falling-edge sinks left out", result["falling"], "no bar", None)
            for name, clock in sorted(result["clocks"].items()):
                judge(corner, mode, name, "insertion, earliest", clock["first"], "no bar", None)
                measure = f"skew ({clock['registers']} registers)"
                if arguments.level == "engine" and name == "clk" and "clk" in tree:
                    latest = LATE_DERATE * (ENGINE_LANE_PIN_ARRIVAL_PS + sum(tree["clk"]) / 2 + ENGINE_CLK_SKEW_PS)
                    judge(corner, mode, name, "insertion, latest", clock["last"], f"at most {latest:.0f}",
                          clock["last"] <= latest)
                    judge(corner, mode, name, measure, clock["skew"], f"at most {ENGINE_CLK_SKEW_PS:.0f}",
                          clock["skew"] <= ENGINE_CLK_SKEW_PS)
                else:
                    judge(corner, mode, name, "insertion, latest", clock["last"], "no bar", None)
                    judge(corner, mode, name, measure, clock["skew"], "no bar", None)

            # SLEW
            limit = result["limit"]
            for name, (pins, worst, pin) in sorted(result["slews"].items()):
                if limit is None:
                    judge(corner, mode, name, f"worst slew ({pins} pins)", worst, "no clock-path limit in the SDC", None)
                else:
                    judge(corner, mode, name, f"worst slew ({pins} pins)", worst, f"at most {limit:g} (SDC)", worst <= limit,
                          f", at {pin}" if worst > limit else "")

            # LANE BALANCE
            # A lane's registers sit at its pin arrival plus its insertion delay, the mean arrival over
            # its own registers.
            clocks = result["clocks"]
            arrivals = {}
            for (lane, port), entry in sorted(result["lanes"].items()):
                clock = entry["clock"]
                if port not in views or "min" not in entry or "max" not in entry or clock not in clocks:
                    misses.append(f"{corner} {mode}: no arrival or view latency for {lane}/{port}")
                    continue
                inside = views[port]
                arrival = (entry["min"] + entry["max"]) / 2 + inside
                arrivals[(lane, port)] = arrival
                window = max(PORT_WINDOW_SHARE * clocks[clock]["period"], PORT_WINDOW_LEAST_PS)
                offset = arrival - clocks[clock]["mean"]
                judge(corner, mode, clock, f"{lane.replace('.u_lane', '')} against spine", offset,
                      f"within +-{window:.0f}", abs(offset) <= window)
            if arguments.level == "engine" and not result["lanes"]:
                misses.append(f"{corner} {mode}: no lane clock pin found")

            # LANE CLOCK PIN TRANSITION
            # The lane is timed with the transition that its constraints assume at its clock pins.
            for (lane, port), value in sorted(result["transitions"].items()):
                judge(corner, mode, port, f"{lane.replace('.u_lane', '')} transition", value,
                      f"at most {pin_transition:g} (lane SDC)", value <= pin_transition)
            if arguments.level == "engine" and len(result["transitions"]) != 2 * len({lane for lane, _ in result["lanes"]}):
                misses.append(f"{corner} {mode}: lane clock pin transitions missing")

            # TREES SEEN BY LOCKUP LATCHES
            if mode == "shift" and {"clk", "ring_clk"} <= clocks.keys():
                difference = clocks["clk"]["mean"] - clocks["ring_clk"]["mean"]
                judge(corner, mode, "both", f"{arguments.level} clk - ring_clk", difference,
                      f"within +-{TREE_DIFFERENCE_PS:.0f}", abs(difference) < TREE_DIFFERENCE_PS)
                lane_names = sorted({lane for lane, _ in arrivals})
                for lane in lane_names:
                    if (lane, "clk") in arrivals and (lane, "ring_clk") in arrivals:
                        difference = arrivals[(lane, "clk")] - arrivals[(lane, "ring_clk")]
                        judge(corner, mode, "both", f"{lane.replace('.u_lane', '')} clk - ring_clk", difference,
                              f"within +-{TREE_DIFFERENCE_PS:.0f}", abs(difference) < TREE_DIFFERENCE_PS)

    lines += ["", "run time per corner (sessions added up)"]
    lines += [f"{corner:<7}{seconds / 60:6.1f} min" for corner, seconds in corner_seconds.items()]
    lines.append("")
    lines += [f"FAIL: {miss}" for miss in misses]
    lines.append(f"clocks {arguments.level}: {'FAIL' if misses else 'PASS'}" + (f", {len(misses)} findings" if misses else ""))
    with open(os.path.join(arguments.out, f"clocks_{arguments.level}.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
