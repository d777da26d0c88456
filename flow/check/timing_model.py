#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SESSION = os.path.join(ROOT, "flow", "check", "timing_model.tcl")
CORNERS = ["SS", "TT", "FF"]
ARC = re.compile(r"^MODEL (input|output|through) (\S+) (\S+)(?: (rise|fall) (setup|hold|late|early))? (-?[0-9.]+)(?: \S+)?$")


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="The engine's Liberty views against flat timing of the same layout at its ports.")
    parser.add_argument("--liberty", required=True, help="pattern with {lower} (ss) or {corner} (SS)")
    parser.add_argument("--early-liberty", help="pattern of the early views, read with read_liberty -min")
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--engine-spef", help="the engine's SPEF, read at every corner")
    parser.add_argument("--lane-spef", help="the lane's SPEF, read into every lane copy")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="flat timing without parasitics, for a placed database; never a hand-off result")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "engine", "func.sdc"))
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--tolerance", type=float, default=5.0,
                        help="ps by which the model may be optimistic before the check fails")
    parser.add_argument("--bad", action="store_true",
                        help="make the first setup arc of a copy of each Liberty 100 ps optimistic; must fail")
    parser.add_argument("--flat-from", help="output folder of an earlier run whose flat sessions are read again")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2, help="threads over all sessions")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at a time")
    arguments = parser.parse_args()
    if arguments.jobs < 1 or arguments.threads < arguments.jobs:
        parser.error("--threads must be at least --jobs")
    if not arguments.no_parasitics and not (arguments.engine_spef and arguments.lane_spef):
        parser.error("--engine-spef and --lane-spef are needed, unless --no-parasitics")
    return arguments


# MODEL SIDE

def write_wrapper(netlist, path):
    """A top module with the engine's ports around one instance of it, for the Liberty model."""
    text = open(netlist).read()
    module = re.search(r"^module fde_engine\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise RuntimeError("%s holds no module fde_engine" % netlist)
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?\\?(\w+)\s*;", module.group(1), re.M)
    if not ports:
        raise RuntimeError("no port declarations in %s" % netlist)
    lines = ["// Wrapper for the timing model, written by flow/check/timing_model.py.",
             "module fde_engine_top ("]
    lines.append(",\n".join("  %s" % name for _, _, name in ports))
    lines.append(");")
    lines += ["  %s %s%s;" % (direction, width, name) for direction, width, name in ports]
    lines.append("  fde_engine u_engine (")
    lines.append(",\n".join("    .%s(%s)" % (name, name) for _, _, name in ports))
    lines += ["  );", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(ports)


def plant(liberty, path, excepted):
    """Copy of a Liberty file whose first compared setup arc asks 100 ps less."""
    text = open(liberty).read()
    pins = list(re.finditer(r'\bpin\s*\(\s*"?([^)"]+)"?\s*\)\s*\{', text))
    for pin, following in zip(pins, pins[1:] + [None]):
        if pin.group(1) in excepted:
            continue
        end = following.start() if following else len(text)
        setup = text.find("timing_type : setup_rising", pin.end(), end)
        if setup < 0:
            continue
        match = re.compile(r'rise_constraint\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([^"]*)"').search(text, setup, end)
        if not match:
            raise RuntimeError("cannot read the setup arc of %s in %s" % (pin.group(1), liberty))
        changed = ", ".join("%.5f" % (float(value) - 100.0) for value in match.group(1).split(","))
        with open(path, "w") as handle:
            handle.write(text[:match.start(1)] + changed + text[match.end(1):])
        return pin.group(1)
    raise RuntimeError("%s has no setup arc to plant a fault in" % liberty)


# SESSIONS

def session(arguments, corner, side, environment, threads):
    lower = corner.lower()
    log = os.path.join(arguments.out, "logs", "%s_%s.log" % (corner, side))
    environment = dict(environment, MODEL_SIDE=side, MODEL_CORNER=corner, MODEL_SDC=os.path.abspath(arguments.sdc),
                       MODEL_OUT=os.path.join(os.path.abspath(arguments.out), "%s_%s" % (corner, side)),
                       MODEL_ENGINE_NETLIST=os.path.abspath(arguments.engine_netlist),
                       MODEL_LANE_NETLIST=os.path.abspath(arguments.lane_netlist),
                       MODEL_ENGINE_SPEF="" if arguments.no_parasitics else os.path.abspath(arguments.engine_spef),
                       MODEL_LANE_SPEF="" if arguments.no_parasitics else os.path.abspath(arguments.lane_spef),
                       MODEL_WRAPPER=os.path.join(os.path.abspath(arguments.out), "fde_engine_top.v"),
                       MODEL_LIBERTY=os.path.abspath(arguments.liberties[corner]),
                       MODEL_EARLY_LIBERTY=os.path.abspath(arguments.early_liberties[corner])
                       if arguments.early_liberty else "")
    start = time.time()
    failures = []
    if side == "flat" and arguments.flat_from:
        log = os.path.join(arguments.flat_from, "logs", "%s_flat.log" % corner)
        if not os.path.isfile(log):
            failures.append("no flat session log %s" % log)
            return {"arcs": {}, "failures": failures, "seconds": 0.0}
    else:
        with open(log, "w") as handle:
            try:
                status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", str(threads), SESSION],
                                        cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
            except OSError as error:
                handle.write("%s\n" % error)
                status = -1
        if status != 0:
            failures.append("sta exited with %d, see %s" % (status, log))
    text = open(log).read()
    if re.search(r"^(Error|\[ERROR)", text, re.M):
        failures.append("the session reported an error, see %s" % log)
    unmatched = [line for line in re.findall(r"^.*not found.*$", text, re.M)
                 if not re.search(r"module (TAPCELL|FILLER|DECAP)\w* not found", line)]
    if unmatched:
        failures.append("%d objects not found, first: %s" % (len(unmatched), unmatched[0]))
    if not re.search(r"^MODEL done$", text, re.M):
        failures.append("the session did not finish, see %s" % log)
    if side == "flat":
        lanes = re.search(r"^MODEL lanes (\d+) (\d+)$", text, re.M)
        if not lanes or lanes.group(1) != lanes.group(2) or lanes.group(1) == "0":
            failures.append("lane copies not all linked")
        if not arguments.no_parasitics:
            missing = re.search(r"^MODEL unannotated (\d+)$", text, re.M)
            if not missing:
                failures.append("no parasitic annotation report")
            elif int(missing.group(1)):
                failures.append("%s loaded nets without parasitics" % missing.group(1))
    arcs = {}
    for line in re.findall(r"^MODEL (?:input|output|through) .*$", text, re.M):
        match = ARC.match(line)
        if not match:
            failures.append("unread line: %s" % line)
            continue
        kind, port, other, edge, check, value = match.groups()
        arcs[(kind, port, other, edge or "-", check or "delay")] = float(value)
    return {"arcs": arcs, "failures": failures, "seconds": time.time() - start}


# COMPARISON

def excepted_ports(sdc):
    """Ports named by the SDC's timing exceptions. write_timing_model applies those exceptions
    and this comparison does not, so their arcs are left out."""
    ports = set()
    for line in open(sdc):
        if re.match(r"set_(false_path|max_delay|min_delay|multicycle_path)\b", line):
            for group in re.findall(r"get_ports\s+(\{[^}]*\}|\S+)\]", line):
                ports.update(group.strip("{}").split())
    return ports


def optimism(key, model, flat):
    """ps by which the model promises more than flat timing gives."""
    kind, _, _, _, check = key
    if check in ("setup", "hold", "late", "delay"):
        return flat - model
    return model - flat


def compare(corner, model, flat, tolerance, excepted):
    rows = []
    failures = []
    for key in sorted(set(model) | set(flat)):
        if key[0] != "output" and key[1] in excepted:
            continue
        if key not in model:
            failures.append("%s %s: flat timing has %s, the model has no such arc" % (corner, " ".join(key), flat[key]))
            continue
        if key not in flat:
            failures.append("%s %s: the model has %s, flat timing has no such path" % (corner, " ".join(key), model[key]))
            continue
        rows.append((optimism(key, model[key], flat[key]), key, model[key], flat[key]))
        if rows[-1][0] > tolerance:
            failures.append("%s %s: the model is %.1f ps optimistic (model %.1f, flat %.1f)" % (
                corner, " ".join(key), rows[-1][0], model[key], flat[key]))
    return rows, failures


def main():
    arguments = parse_arguments()
    os.makedirs(os.path.join(arguments.out, "logs"), exist_ok=True)
    environment = dict(os.environ)
    environment.setdefault("BUILD", os.path.join(ROOT, "build"))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    failures = []
    try:
        if any("-waveform" in line for line in open(arguments.sdc) if line.startswith("create_clock")):
            raise RuntimeError("%s gives a clock waveform, which the session does not read" % arguments.sdc)
        write_wrapper(arguments.engine_netlist, os.path.join(arguments.out, "fde_engine_top.v"))
        arguments.liberties = {}
        arguments.early_liberties = {}
        arguments.planted = None
        for corner in arguments.corners:
            liberty = arguments.liberty.format(corner=corner, lower=corner.lower())
            if not os.path.isfile(liberty):
                raise RuntimeError("missing Liberty %s" % liberty)
            if arguments.bad:
                planted = os.path.join(arguments.out, "planted_%s" % os.path.basename(liberty))
                arguments.planted = plant(liberty, planted, excepted_ports(arguments.sdc))
                print("timing model: the rising setup arc of %s made 100 ps optimistic in %s" % (
                    arguments.planted, planted))
                liberty = planted
            arguments.liberties[corner] = liberty
            if arguments.early_liberty:
                early = arguments.early_liberty.format(corner=corner, lower=corner.lower())
                if not os.path.isfile(early):
                    raise RuntimeError("missing early Liberty %s" % early)
                arguments.early_liberties[corner] = early
        for path in [arguments.engine_netlist, arguments.lane_netlist] + \
                ([] if arguments.no_parasitics else [arguments.engine_spef, arguments.lane_spef]):
            if not os.path.isfile(path):
                raise RuntimeError("missing input %s" % path)
    except (RuntimeError, OSError) as error:
        print("timing model: FAIL, %s" % error)
        return 1

    excepted = excepted_ports(arguments.sdc)
    pairs = [(corner, side) for corner in arguments.corners for side in ("model", "flat")]
    threads = max(1, arguments.threads // arguments.jobs)
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = dict(zip(pairs, pool.map(lambda pair: session(arguments, *pair, environment, threads), pairs)))

    lines = ["fde_engine Liberty views against flat timing at the ports, times in ps",
             "flat timing: %s" % ("no parasitics (development run, not a hand-off result)" if arguments.no_parasitics
                                  else "%s, and %s in every lane copy" % (arguments.engine_spef, arguments.lane_spef)),
             "conditions: propagated clocks, no derates, uncertainty or port delays, BUFx4 on data inputs, 4 fF loads",
             "optimism: how much more the model promises than flat timing gives; the check fails above %.1f ps" %
             arguments.tolerance,
             "not compared: arcs of %s, which the SDC's exceptions shape" % (", ".join(sorted(excepted)) or "no port"),
             ""]
    listing = []
    for corner in arguments.corners:
        model, flat = results[(corner, "model")], results[(corner, "flat")]
        failures += ["%s %s: %s" % (corner, side, failure) for side, result in (("model", model), ("flat", flat))
                     for failure in result["failures"]]
        rows, corner_failures = compare(corner, model["arcs"], flat["arcs"], arguments.tolerance, excepted)
        failures += corner_failures
        if not rows:
            failures.append("%s: no arc compared" % corner)
            continue
        rows.sort(key=lambda row: -row[0])
        lines.append("%s: %d arcs compared, model %.0f s, flat %.0f s; optimism from %.1f to %.1f ps" % (
            corner, len(rows), model["seconds"], flat["seconds"], rows[-1][0], rows[0][0]))
        for kind in ("input", "output", "through"):
            values = [row[0] for row in rows if row[1][0] == kind]
            if values:
                lines.append("  %-8s %5d arcs, optimism %8.1f to %8.1f ps, mean %6.1f ps" % (
                    kind, len(values), min(values), max(values), sum(values) / len(values)))
        lines.append("  most optimistic:")
        for difference, key, model_value, flat_value in rows[:10]:
            lines.append("    %-40s model %8.1f flat %8.1f optimism %6.1f" % (" ".join(key), model_value, flat_value, difference))
        listing += ["%s %s %.2f %.2f %.2f" % (corner, " ".join(key), model_value, flat_value, difference)
                    for difference, key, model_value, flat_value in rows]
        if arguments.planted:
            found = [row for row in rows if row[1][:2] == ("input", arguments.planted) and row[1][3:] == ("rise", "setup")
                     and row[0] > 100.0 - arguments.tolerance]
            lines.append("  planted fault in %s: %s" % (arguments.planted, "found, %.1f ps optimistic" % found[0][0]
                                                         if found else "not found"))
    with open(os.path.join(arguments.out, "arcs.txt"), "w") as handle:
        handle.write("# corner kind port clock edge check model flat optimism\n")
        handle.write("\n".join(listing) + "\n")
    lines.append("")
    lines += ["FAIL: %s" % failure for failure in failures[:100]]
    if len(failures) > 100:
        lines.append("FAIL: %d more" % (len(failures) - 100))
    lines.append("timing model: %s" % ("FAIL, %d findings" % len(failures) if failures else "PASS"))
    with open(os.path.join(arguments.out, "timing_model.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
