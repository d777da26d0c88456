#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
from pairs import pairs  # noqa: E402

HERE = ROOT / "tests" / "fourstate"
BAD_CASE = ROOT / "tests" / "cases" / "fourstate" / "fde_kp_queue.sv"
MACRO_MODELS = ["fde_fault_pkg.sv", "fakeregfile_64x64.sv", "fakeram_256x128.sv", "fakeram7_128x64.sv"]
MACROS = ["fakeregfile_64x64", "fakeram_256x128", "fakeram7_128x64"]


def say(text):
    print("fourstate: " + text, flush=True)


def fail(text):
    say("FAIL, " + text)
    sys.exit(1)


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail("%s timed out after %d s, see %s" % (command[0], timeout, log))
    return result.returncode


# PAIRS
# The package must give Icarus the pairs of the model, so the run starts by printing them.
def check_pairs(build):
    log = build / "pairs.log"
    image = build / "pairs.vvp"
    command = ["iverilog", "-g2012", "-s", "fde_pairs_dump", "-o", str(image),
               str(ROOT / "rtl" / "fde_pairs_pkg.sv"), str(HERE / "fde_pairs_dump.sv")]
    if run(command, log, 300) != 0:
        fail("Icarus cannot compile rtl/fde_pairs_pkg.sv, see %s" % log)
    if run(["vvp", "-n", str(image)], log, 300) != 0:
        fail("the pair dump did not run, see %s" % log)
    found = {}
    for line in log.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "PAIR":
            found[int(fields[1])] = (int(fields[2]), int(fields[3]))
    expected = dict(enumerate(pairs()))
    if found != expected:
        wrong = sorted(index for index in expected if found.get(index) != expected[index])
        fail("fde_pairs_pkg gives %d of %d pairs unlike model/pairs.py in Icarus, first at %s"
             % (len(wrong), len(expected), wrong[:4]))
    return len(found)


# ELABORATION
# Icarus 13 takes no variable index into a multi-dimensional packed array, which the RTL uses
# in several modules, so the RTL is elaborated by Yosys's read_slang, the synthesis front end,
# and written out as plain Verilog. Processes become multiplexers there, which pass an unknown
# select on as an unknown, as gates do.
def elaborate(build, files):
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    nldm = kit / "lib" / "NLDM"
    libraries = [nldm / "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz", nldm / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"]
    libraries += [nldm / (macro + ".lib") for macro in MACROS]
    for path in libraries:
        if not path.exists():
            fail("kit view %s is missing" % path)
    netlist = build / "fde_engine_elab.v"
    script = build / "elaborate.ys"
    script.write_text("\n".join([
        "read_liberty -lib " + " ".join(str(path) for path in libraries),
        "read_slang --ignore-assertions --keep-hierarchy --top fde_engine " + " ".join(str(path) for path in files),
        "hierarchy -check -top fde_engine",
        "proc",
        "pmuxtree",
        "bmuxmap",
        "demuxmap",
        "bwmuxmap",
        "write_verilog -noattr " + str(netlist),
        ""]))
    log = build / "elaborate.log"
    if run(["yosys", "-q", "-l", str(log), "-s", str(script)], build / "elaborate.out", 900) != 0:
        fail("Yosys could not elaborate the engine, see %s" % log)
    return kit, netlist


def simulate(build, kit, netlist, arguments):
    cells = kit / "verilog" / "stdcell"
    image = build / "fourstate.vvp"
    command = ["iverilog", "-g2012", "-s", "fde_fourstate_tb", "-o", str(image), str(netlist)]
    command += [str(ROOT / "tb" / "models" / name) for name in MACRO_MODELS]
    command += [str(HERE / "fde_fourstate_tb.sv")]
    command += ["-l", str(cells / "asap7sc7p5t_SEQ_RVT_TT_220101.v"), "-l", str(cells / "asap7sc7p5t_AO_RVT_TT_201020.v")]
    log = build / "compile.log"
    if run(command, log, 900) != 0:
        fail("Icarus could not compile the elaborated engine, see %s" % log)
    log = build / "simulate.log"
    command = ["vvp", "-n", str(image), "+after=%d" % arguments.after, "+rst_cycles=%d" % arguments.rst_cycles]
    if arguments.together:
        command.append("+together")
    if run(command, log, 3600) != 0:
        fail("the simulation stopped with an error, see %s" % log)
    return log


# VERDICT
def judge(log, arguments):
    release = None
    memories = None
    outputs = []
    for line in log.read_text().splitlines():
        match = re.match(r"FOURSTATE release (\d+) end (\d+)", line)
        if match:
            release, end = int(match.group(1)), int(match.group(2))
        match = re.match(r"FOURSTATE unknown memories (\d+)", line)
        if match:
            memories = int(match.group(1))
        match = re.match(r"FOURSTATE output (\S+)\s+(control|data)\s+last_unknown (\d+) first_late (\d+) late_cycles (\d+)", line)
        if match:
            outputs.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), int(match.group(5))))
    if release is None or memories is None or len(outputs) != 12:
        fail("the simulation printed no result, see %s" % log)
    if memories != 3:
        fail("%d of 3 macro models read a known value before any write, so they do not start unknown" % (3 - memories))

    if arguments.together:
        scenario = "all resets together, rst_n %d cycles" % arguments.rst_cycles
    else:
        scenario = "rst_n alone for %d cycles" % arguments.rst_cycles
    control = [entry for entry in outputs if entry[1] == "control"]
    late = [entry for entry in control if entry[4] > 0]
    data_late = [entry[0] for entry in outputs if entry[1] == "data" and entry[4] > 0]
    if late:
        fail("%s: %s" % (scenario, ", ".join("%s unknown from cycle %d for %d cycles after the release at cycle %d"
                                            % (name, first, count, release) for name, _, _, first, count in late)))
    known_from = max(entry[2] for entry in control) + 1
    say("PASS, %d control outputs known from cycle %d (%s, checked to cycle %d); data outputs unknown after reset: %s"
        % (len(control), known_from, scenario, end, ", ".join(data_late) if data_late else "none"))


def main():
    parser = argparse.ArgumentParser(description="Four-state Icarus run of fde_engine through reset")
    parser.add_argument("--build", default=str(ROOT / "build" / "fourstate"), help="folder for the run's files")
    parser.add_argument("--bad", action="store_true", help="use the keypoint queue that lost its count reset")
    parser.add_argument("--together", action="store_true", help="assert all three resets together at their minimum")
    parser.add_argument("--after", type=int, default=400, help="clk cycles checked after the resets end")
    parser.add_argument("--rst-cycles", type=int, default=64, help="rst_n length in clk cycles")
    arguments = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail("%s is not installed" % tool)
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    count = check_pairs(build)
    say("fde_pairs_pkg gives Icarus the %d pairs of model/pairs.py" % count)

    design = json.loads((ROOT / "designs" / "engine.json").read_text())
    files = [ROOT / name for name in design["files"]]
    if arguments.bad:
        files = [BAD_CASE if path.name == BAD_CASE.name else path for path in files]
        if BAD_CASE not in files:
            fail("designs/engine.json has no %s to replace" % BAD_CASE.name)
    kit, netlist = elaborate(build, files)
    log = simulate(build, kit, netlist, arguments)
    judge(log, arguments)


if __name__ == "__main__":
    main()
