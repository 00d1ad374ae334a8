#!/usr/bin/env python3
# Reset simulation from an unknown state

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift_sim import PART_NETLIST, ROOT, SRAM_MODELS, TOP_NETLIST, CheckError, prepare_cells, read_netlist

CHANNELS = range(8)
CONTROL = {
    "kva_part": ["req_valid", "po_valid", "po_last", "part_busy", "part_err"],
    "kva_top": [f"pc{channel}_req_valid" for channel in CHANNELS] + ["q_ready", "res_valid", "reg_ack"],
}
DATA = {
    "kva_part": ["req_data", "po_data", "scan_out"],
    "kva_top": [f"pc{channel}_req_data" for channel in CHANNELS] + ["res_data", "reg_rdata", "scan_out"],
}

# Held low while the core is in reset
LOW_IN_RESET = {
    "kva_part": [],
    "kva_top": [f"pc{channel}_req_valid" for channel in CHANNELS] + ["q_ready", "res_valid"],
}


def say(message):
    print(f"reset_x_sim: {message}", flush=True)


def summary(values):
    runs = []
    for value in values:
        if runs and runs[-1][0] == value:
            runs[-1][1] += 1
        else:
            runs.append([value, 1])
    return ", then ".join(f"{value} for {count}" for value, count in runs)


def main():
    parser = argparse.ArgumentParser(description="Check that every control output is known after reset")
    parser.add_argument("level", choices=["kva_part", "kva_top"])
    parser.add_argument("--part", default=PART_NETLIST, help="partition netlist")
    parser.add_argument("--top", default=TOP_NETLIST, help="top netlist")
    parser.add_argument("--work", default=ROOT / "build/own_sim/reset", help="work folder")
    parser.add_argument("--timeout", type=int, default=1800, help="simulation limit in seconds")
    arguments = parser.parse_args()
    level = arguments.level
    work = Path(arguments.work) / level
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Check the output list against the netlist's ports
    netlists = [arguments.part] + ([arguments.top] if level == "kva_top" else [])
    for path in netlists:
        if not Path(path).is_file():
            raise CheckError(f"netlist {path} not found")
    say(f"reading {netlists[-1]}")
    modules = read_netlist(netlists[-1])
    if level not in modules:
        raise CheckError(f"no module {level} in {netlists[-1]}")
    outputs = {name for name, (direction, _) in modules[level].ports.items() if direction == "output"}
    listed = set(CONTROL[level]) | set(DATA[level])
    failures = []
    for name in sorted(outputs - listed):
        failures.append(f"output {name} is in neither the control nor the data list")
    for name in sorted(listed - outputs):
        failures.append(f"listed output {name} is not a port of the netlist")
    say(f"{len(outputs)} outputs, {len(CONTROL[level])} of them control: {' '.join(CONTROL[level])}")

    # Build the simulation
    models = prepare_cells(work)
    define = ["-DKVA_TOP"] if level == "kva_top" else []
    sources = [ROOT / "tb/reset_x_tb.sv"] + netlists + SRAM_MODELS + models
    command = (["iverilog", "-g2012", "-o", str(work / "sim.vvp"), "-s", "reset_x_tb"] + define
               + [str(path) for path in sources])
    say(f"building {work / 'sim.vvp'}")
    with (work / "build.log").open("w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"iverilog exit {result.returncode}, see {work / 'build.log'}")
    say(f"build took {time.time() - start:.1f} s")

    # Run it
    run_start = time.time()
    try:
        with (work / "sim.log").open("w") as log:
            result = subprocess.run(["vvp", "-n", str(work / "sim.vvp")], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation stopped after {arguments.timeout} s")
    lines = (work / "sim.log").read_text().splitlines()
    for line in lines:
        if line.startswith("reset:"):
            say(line[len("reset: "):])
    say(f"simulation took {time.time() - run_start:.1f} s, log in {work / 'sim.log'}")
    if result.returncode != 0 or not any(line.startswith("reset: done") for line in lines):
        raise CheckError(f"simulation did not finish, exit {result.returncode}")

    # Collect the samples of each output
    samples = {}
    for line in lines:
        match = re.fullmatch(r"sample (reset|run) (\d+) (\w+) ([01xzXZ]+)", line)
        if match:
            phase, _, name, value = match.groups()
            samples.setdefault((phase, name), []).append(value.lower())

    # Judge the control outputs and report the data outputs
    for name in CONTROL[level]:
        after = samples.get(("run", name))
        if not after:
            failures.append(f"no samples of {name}")
            continue
        unknown = sum(1 for value in after if value not in ("0", "1"))
        verdict = "FAIL" if unknown else "ok"
        say(f"{verdict:4} {name}: {summary(after)} cycles after reset")
        if unknown:
            failures.append(f"{name} is unknown in {unknown} of {len(after)} cycles after reset")
    for name in LOW_IN_RESET[level]:
        during = samples.get(("reset", name), [])
        if not during or any(value != "0" for value in during):
            failures.append(f"{name} is not low at the end of the reset: {summary(during)}")
    for name in DATA[level]:
        after = samples.get(("run", name))
        if not after:
            failures.append(f"no samples of {name}")
            continue
        last = after[-1]
        unknown = sum(1 for bit in last if bit not in "01")
        say(f"data {name}: {unknown} of {len(last)} bits unknown in the last cycle")

    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        return 1
    say(f"PASS {level}, {time.time() - start:.1f} s in total")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"FAIL {error}")
        sys.exit(1)
