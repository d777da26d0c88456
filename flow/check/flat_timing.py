#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SESSION = os.path.join(ROOT, "flow", "check", "flat_timing.tcl")
MODES = ["func", "shift", "capture", "mbist", "tap"]
CORNERS = ["SS", "FF"]


def unmatched_objects(text):
    """Warnings of names that match nothing. A constraint or parasitic is lost that way without an
    error. Tap, fill and decap cells have no Liberty and may stay black boxes; nothing else may."""
    found = re.findall(r"^(?:Warning \d+: |\[WARNING STA-\d+\] ).*not found.*$", text, re.M)
    return [line for line in found if not re.search(r"module (TAPCELL|FILLER|DECAP)\w* not found", line)]


def for_corner(pattern, corner):
    return pattern.format(corner=corner, lower=corner.lower())


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Flat setup and hold of fde_engine with every lane copy, one sta session a corner and mode.")
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--engine-spef", help="file, or a pattern with {corner} (SS) or {lower} (ss)")
    parser.add_argument("--lane-spef", help="as --engine-spef; read into every lane copy")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time without parasitics, for a placed database; never a sign-off result")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--sdc-dir", default=os.path.join(ROOT, "constraints", "engine"))
    parser.add_argument("--lane-sdc-dir", default=os.path.join(ROOT, "constraints", "lane"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4, help="threads over all sessions, at most 4")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at a time")
    arguments = parser.parse_args()
    if arguments.jobs < 1 or arguments.threads < arguments.jobs or arguments.threads > 4:
        parser.error("--threads must lie between --jobs and 4")
    if not arguments.no_parasitics and not (arguments.engine_spef and arguments.lane_spef):
        parser.error("--engine-spef and --lane-spef are needed, unless --no-parasitics")
    return arguments


class Result:
    def __init__(self, corner, mode):
        self.corner = corner
        self.mode = mode
        self.failures = []
        self.slack = {}
        self.lockups = []
        self.unannotated = {}
        self.seconds = 0.0


def session(arguments, corner, mode, environment, threads):
    result = Result(corner, mode)
    spef = {key: for_corner(getattr(arguments, key) or "", corner) for key in ("engine_spef", "lane_spef")}
    lane_sdc = os.path.join(arguments.lane_sdc_dir, f"{mode}.sdc")
    if not os.path.exists(lane_sdc):
        lane_sdc = os.path.join(arguments.lane_sdc_dir, "func.sdc")
    inputs = [arguments.engine_netlist, arguments.lane_netlist, os.path.join(arguments.sdc_dir, f"{mode}.sdc"), lane_sdc]
    if not arguments.no_parasitics:
        inputs += [spef["engine_spef"], spef["lane_spef"]]
    for path in inputs:
        if not os.path.isfile(path):
            result.failures.append(f"missing input {path}")
    if result.failures:
        return result

    log = os.path.join(arguments.out, "logs", f"{corner}_{mode}.log")
    environment = dict(environment, FLAT_CORNER=corner, FLAT_MODE=mode,
                       FLAT_ENGINE_NETLIST=os.path.abspath(arguments.engine_netlist),
                       FLAT_LANE_NETLIST=os.path.abspath(arguments.lane_netlist),
                       FLAT_ENGINE_SPEF="" if arguments.no_parasitics else os.path.abspath(spef["engine_spef"]),
                       FLAT_LANE_SPEF="" if arguments.no_parasitics else os.path.abspath(spef["lane_spef"]),
                       FLAT_SDC=os.path.abspath(os.path.join(arguments.sdc_dir, f"{mode}.sdc")),
                       FLAT_LANE_SDC=os.path.abspath(lane_sdc),
                       FLAT_OUT=os.path.abspath(arguments.out),
                       FLAT_REPORT=os.path.join(os.path.abspath(arguments.out), "reports", f"{corner}_{mode}.txt"))
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", str(threads), SESSION],
                                    cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            handle.write(f"{error}\n")
            status = -1
    result.seconds = time.time() - start
    with open(log) as handle:
        text = handle.read()
    if status != 0:
        result.failures.append(f"sta exited with {status}, see {log}")

    # SESSION LINES
    lanes = re.search(r"^FLAT lanes (\d+) (\d+)$", text, re.M)
    if not lanes:
        result.failures.append("no lane count")
    elif lanes.group(1) != lanes.group(2) or int(lanes.group(1)) == 0:
        result.failures.append(f"{lanes.group(2)} of {lanes.group(1)} lane copies linked")
    for line in re.findall(r"^FLAT (?:missing|extra) lane .*$", text, re.M):
        result.failures.append(line[5:])
    if re.search(r"^(Error|\[ERROR)", text, re.M):
        result.failures.append(f"the session reported an error, see {log}")
    unmatched = unmatched_objects(text)
    if unmatched:
        result.failures.append(f"{len(unmatched)} objects not found, first: {unmatched[0]}")

    if not arguments.no_parasitics:
        for part, count in re.findall(r"^FLAT unannotated (\S+) (\d+)$", text, re.M):
            result.unannotated[part] = int(count)
            if int(count):
                result.failures.append(f"{part}: {count} loaded nets without parasitics")
        if not result.unannotated:
            result.failures.append("no parasitic annotation report")

    for check in ("setup", "hold"):
        found = re.search(rf"^FLAT slack {check} (\S+) (\S+) (\S+)$", text, re.M)
        if not found:
            result.failures.append(f"no {check} slack")
            continue
        worst, total = float(found.group(1)), float(found.group(2))
        result.slack[check] = (worst, total, found.group(3))
        if worst < 0:
            result.failures.append(f"{check} slack {worst:.1f} ps at {found.group(3)}")

    if mode == "shift":
        latches = re.search(r"^FLAT latches (\d+)$", text, re.M)
        for owner, latch, slack, endpoint in re.findall(r"^FLAT lockup (\S+) (\S+) (\S+)(?: (\S+))?$", text, re.M):
            if slack == "untimed":
                result.failures.append(f"lockup latch {latch} has no timed hold path")
                continue
            result.lockups.append((owner, latch, float(slack), endpoint))
            if float(slack) < 0:
                result.failures.append(f"lockup latch {latch} hold {float(slack):.1f} ps")
        owners = {owner for owner, *_ in result.lockups}
        expected = set(re.findall(r"^FLAT lane (\S+)$", text, re.M))
        if not latches or not result.lockups:
            result.failures.append("no lockup latch found")
        for lane in sorted(expected - owners):
            result.failures.append(f"{lane} has no lockup latch")

    if not re.search(r"^FLAT done$", text, re.M):
        result.failures.append(f"the session did not finish, see {log}")
    return result


def table(results, arguments, corner_seconds):
    lines = ["flat timing of fde_engine, times in ps",
             "parasitics: " + ("none (development run, not a sign-off result)" if arguments.no_parasitics
                               else f"{arguments.engine_spef} and {arguments.lane_spef} in every lane copy"),
             "",
             f"{'corner':<7}{'mode':<9}{'setup WNS':>11}{'setup TNS':>14}{'hold WNS':>11}{'hold TNS':>14}  worst setup endpoint"]
    for result in results:
        setup = result.slack.get("setup", (float("nan"), float("nan"), "-"))
        hold = result.slack.get("hold", (float("nan"), float("nan"), "-"))
        lines.append(f"{result.corner:<7}{result.mode:<9}{setup[0]:>11.1f}{setup[1]:>14.1f}{hold[0]:>11.1f}{hold[1]:>14.1f}  {setup[2]}")

    for result in results:
        if not result.lockups:
            continue
        lines += ["", f"lockup latches in shift at {result.corner}, worst hold per lane",
                  f"{'part':<20}{'latches':>8}{'worst hold':>12}  latch"]
        worst = {}
        for owner, latch, slack, _ in result.lockups:
            count, best = worst.get(owner, (0, None))
            if best is None or slack < best[0]:
                best = (slack, latch)
            worst[owner] = (count + 1, best)
        for owner in sorted(worst, key=lambda name: (name == "spine", name)):
            count, (slack, latch) = worst[owner]
            lines.append(f"{owner:<20}{count:>8}{slack:>12.1f}  {latch}")

    lines += ["", "run time per corner (sessions added up)"]
    for corner, seconds in corner_seconds.items():
        lines.append(f"{corner:<7}{seconds / 60:6.1f} min")
    failures = [f"{result.corner} {result.mode}: {failure}" for result in results for failure in result.failures]
    lines.append("")
    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append(f"flat timing: {'FAIL' if failures else 'PASS'}" + (f", {len(failures)} findings" if failures else ""))
    return lines, failures


def main():
    arguments = parse_arguments()
    os.makedirs(os.path.join(arguments.out, "logs"), exist_ok=True)
    os.makedirs(os.path.join(arguments.out, "reports"), exist_ok=True)
    environment = dict(os.environ)
    environment.setdefault("BUILD", os.path.join(ROOT, "build"))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")

    # One corner and one mode to a session, the corners never mixed.
    pairs = [(corner, mode) for corner in arguments.corners for mode in arguments.modes]
    threads = arguments.threads // arguments.jobs
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda pair: session(arguments, *pair, environment, threads), pairs))
    corner_seconds = {corner: sum(result.seconds for result in results if result.corner == corner) for corner in arguments.corners}

    lines, failures = table(results, arguments, corner_seconds)
    with open(os.path.join(arguments.out, "flat_timing.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
