#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PART_NETLIST = ROOT / "build/flow/kva_part/results/asap7/kva_part/base/6_final.v"
TOP_NETLIST = ROOT / "build/flow/kva_top/results/asap7/kva_top/base/6_final.v"
KIT_CELL_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
SRAM_MODELS = [ROOT / "rtl/macros/fakeram7_64x256.sv", ROOT / "rtl/macros/fakeram7_128x64.sv"]
PART_CHAINS = 4
TOP_CHAINS = 41
PARTITIONS = 8
TIMEOUT = {"kva_part": 1800, "kva_top": 14400}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;:\[\]=]")


class CheckError(Exception):
    pass


def say(message):
    print(f"scan_shift_sim: {message}", flush=True)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def expand(tokens, position, widths):
    """Read one connection expression and return its bits, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = expand(tokens, position, widths)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        msb = int(tokens[position + 2])
        lsb = msb
        position += 3
        if tokens[position] == ":":
            lsb = int(tokens[position + 1])
            position += 2
        step = -1 if msb >= lsb else 1
        return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)], position + 1
    if token in widths:
        msb, lsb = widths[token]
        step = -1 if msb >= lsb else 1
        return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)], position + 1
    return [token], position + 1


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    statement = []
    for token in tokens:
        if token == "endmodule":
            module = None
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
        elif module is None:
            pass
        elif head in ("input", "output", "inout", "wire"):
            names = statement[1:]
            width = None
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    module.widths[name] = width
                if head != "wire":
                    module.ports[name] = (head, width)
        elif head == "assign":
            equals = statement.index("=")
            left, _ = expand(statement, 1, module.widths)
            right, _ = expand(statement, equals + 1, module.widths)
            module.assigns.extend(zip(left, right))
        elif len(statement) > 2 and statement[2] == "(":
            pins = {}
            position = 3
            while position < len(statement) and statement[position] == ".":
                pin = statement[position + 1]
                bits, position = expand(statement, position + 3, module.widths)
                pins[pin] = bits
                position += 1
                if position < len(statement) and statement[position] == ",":
                    position += 1
            module.instances[statement[1]] = (head, pins)
        statement = []
    return modules


def port_bits(module, name):
    direction, width = module.ports[name]
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        cell = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                cell = match.group(1)
                outputs[cell] = set()
                continue
            match = re.match(r"\s*output\s+(?:reg\s+)?(?:logic\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if match and cell:
                outputs[cell].update(name.strip() for name in match.group(1).split(","))
    return outputs


def driver_map(module, outputs):
    drivers = {}
    for name, (direction, _) in module.ports.items():
        if direction == "input":
            for bit in port_bits(module, name):
                drivers[bit] = ("port", bit, None)
    for instance, (cell, pins) in module.instances.items():
        for pin, bits in pins.items():
            if pin not in outputs.get(cell, ()):
                continue
            width = len(bits)
            for index, bit in enumerate(bits):
                pin_bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                drivers[bit] = ("cell", instance, pin_bit)
    for left, right in module.assigns:
        drivers[left] = ("assign", right, None)
    return drivers


def pin_net(module, instance, pin_bit):
    cell, pins = module.instances[instance]
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin_bit)
    if match:
        bits = pins.get(match.group(1), [])
        index = len(bits) - 1 - int(match.group(2))
        if 0 <= index < len(bits):
            return bits[index]
        return None
    bits = pins.get(pin_bit, [])
    return bits[0] if len(bits) == 1 else None


def trace_chain(module, drivers, chain, part_chains):
    """Walk back from scan_out[chain] to scan_in[chain] and count flops and inversions."""
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    segments = []
    seen = set()
    while True:
        if net is None or net in seen:
            raise CheckError(f"chain {chain} loops or is open at {net}")
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            raise CheckError(f"chain {chain}: net {net} has no driver")
        kind, name, pin = driver
        if kind == "port":
            if name != f"scan_in[{chain}]":
                raise CheckError(f"chain {chain} starts at port {name}")
            break
        if kind == "assign":
            net = name
            continue
        cell = module.instances[name][0]
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pin_net(module, name, "SI")
        elif re.match(r"(BUF|HB)", cell) and pin == "Y":
            net = pin_net(module, name, "A")
        elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
            inversions += 1
            net = pin_net(module, name, "A")
        elif cell == "kva_part" and part_chains is not None:
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            inner = int(match.group(1)) if match else -1
            expected = f"u_pc{chain // PART_CHAINS}"
            if name != expected or inner != chain % PART_CHAINS:
                raise CheckError(f"chain {chain} runs through {name} {pin}, expected {expected} "
                                 f"scan_out[{chain % PART_CHAINS}]")
            length, inverted = part_chains[inner]
            segments.append((name, inner, length))
            inversions += inverted
            net = pin_net(module, name, f"scan_in[{inner}]")
        else:
            raise CheckError(f"chain {chain} stops at {name} ({cell}) pin {pin}")
    return flops, inversions % 2, segments


def trace_level(module, outputs, chains, part_chains):
    drivers = driver_map(module, outputs)
    scan_flops = {name for name, (cell, _) in module.instances.items() if cell.startswith("SDFH")}
    on_chain = set()
    table = []
    failures = []
    for chain in range(chains):
        try:
            flops, inverted, segments = trace_chain(module, drivers, chain, part_chains)
        except CheckError as error:
            failures.append(str(error))
            table.append((chain, None, None, []))
            continue
        repeated = on_chain.intersection(flops)
        if repeated:
            failures.append(f"chain {chain} shares {len(repeated)} flops with another chain")
        on_chain.update(flops)
        length = len(flops) + sum(segment[2] for segment in segments)
        table.append((chain, length, inverted, segments, len(flops)))
        if length == 0:
            failures.append(f"chain {chain} has no flop")
    off_chain = scan_flops - on_chain
    if off_chain:
        example = sorted(off_chain)[0]
        failures.append(f"{len(off_chain)} scan flops of {module.name} are on no chain, for example {example}")
    return table, failures


def strip_timing(match):
    """Keep a cell's function and drop its timing section."""
    body = match.group(0)
    if "\t// Timing" not in body:
        return body
    function = body.split("\t// Timing")[0]
    delayed = []
    for line in function.splitlines():
        if line.strip().startswith("wire"):
            delayed += [name for name in re.findall(r"\bdelayed_(\w+)", line) if not name.endswith("__bar")]
    # Tie the delayed pin copies to the pins, as the ignored timing checks would
    links = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
    return function + links + "endmodule"


def prepare_cells(work):
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    files = [kit / name for name in KIT_CELL_FILES]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"kit cell models missing: {' '.join(missing)}")

    # Copy the models without their timing sections. Icarus skips the checks but still evaluates
    # the gates that feed them, which doubles the run time. The LVT and SLVT copies only rename
    # the cells, because the kit has RVT models only.
    text = "".join(path.read_text() for path in files)
    text = re.sub(r"^module .*?^endmodule", strip_timing, text, flags=re.S | re.M)
    if "specify" in text or "$setuphold" in text:
        raise CheckError("timing sections left in the cell models")
    copies = []
    for vt in ("R", "L", "SL"):
        path = work / f"asap7_cells_{vt}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
        copies.append(path)
    return copies


def main():
    parser = argparse.ArgumentParser(description="Shift a flush and a random pattern through every scan chain")
    parser.add_argument("level", choices=["kva_part", "kva_top"])
    parser.add_argument("--part", default=PART_NETLIST, help="partition netlist")
    parser.add_argument("--top", default=TOP_NETLIST, help="top netlist")
    parser.add_argument("--work", default=ROOT / "build/own_sim/scan", help="work folder")
    parser.add_argument("--timeout", type=int, help="simulation limit in seconds")
    arguments = parser.parse_args()
    timeout = arguments.timeout or TIMEOUT[arguments.level]
    work = Path(arguments.work) / arguments.level
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Read the netlists and cell models
    netlists = [arguments.part] + ([arguments.top] if arguments.level == "kva_top" else [])
    for path in netlists:
        if not Path(path).is_file():
            raise CheckError(f"netlist {path} not found")
    models = prepare_cells(work)
    outputs = cell_outputs(models)
    outputs["fakeram7_64x256"] = {"rd_out"}
    outputs["fakeram7_128x64"] = {"rd_out"}
    say(f"reading {arguments.part}")
    part_modules = read_netlist(arguments.part)
    if "kva_part" not in part_modules:
        raise CheckError(f"no module kva_part in {arguments.part}")
    part = part_modules["kva_part"]
    outputs["kva_part"] = {name for name, (direction, _) in part.ports.items() if direction == "output"}

    # Trace the chains
    part_table, failures = trace_level(part, outputs, PART_CHAINS, None)
    for chain, length, inverted, *_ in part_table:
        if length is not None:
            say(f"kva_part chain {chain}: {length} flops, output {'inverted' if inverted else 'true'}")
    table = part_table
    if arguments.level == "kva_top":
        say(f"reading {arguments.top}")
        top_modules = read_netlist(arguments.top)
        if "kva_top" not in top_modules:
            raise CheckError(f"no module kva_top in {arguments.top}")
        top = top_modules["kva_top"]
        part_chains = {chain: (length, inverted) for chain, length, inverted, *_ in part_table}
        if failures:
            part_chains = None
        table, top_failures = trace_level(top, outputs, TOP_CHAINS, part_chains)
        failures += top_failures
        partitions = {name for name, (cell, _) in top.instances.items() if cell == "kva_part"}
        if partitions != {f"u_pc{index}" for index in range(PARTITIONS)}:
            failures.append(f"partition instances are {sorted(partitions)}")
        for chain, length, inverted, segments, *rest in table:
            if length is None:
                continue
            where = ", ".join(f"{name} chain {inner}" for name, inner, _ in segments)
            own = rest[0] if rest else length
            say(f"kva_top chain {chain}: {length} flops ({own} at the top{', ' + where if where else ''}), "
                f"output {'inverted' if inverted else 'true'}")
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        return 1

    # Write the chain table for the testbench
    chain_file = work / "chains.txt"
    with chain_file.open("w") as handle:
        for chain, length, inverted, *_ in table:
            handle.write(f"{chain} {length} {inverted}\n")
    longest = max(length for _, length, *_ in table)
    say(f"{len(table)} chains traced, longest {longest} flops, {time.time() - start:.1f} s")

    # Build the simulation
    define = ["-DKVA_TOP"] if arguments.level == "kva_top" else []
    sources = [ROOT / "tb/scan_shift_tb.sv"] + netlists + SRAM_MODELS + models
    command = (["iverilog", "-g2012", "-o", str(work / "sim.vvp"), "-s", "scan_shift_tb"] + define
               + [str(path) for path in sources])
    say(f"building {work / 'sim.vvp'}")
    build_start = time.time()
    with (work / "build.log").open("w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        say(f"FAIL iverilog exit {result.returncode}, see {work / 'build.log'}")
        return 1
    say(f"build took {time.time() - build_start:.1f} s")

    # Run it
    run_start = time.time()
    say(f"simulating {3 * longest} shift cycles, log in {work / 'sim.log'}")
    process = subprocess.Popen(["vvp", "-n", str(work / "sim.vvp"), f"+chains={chain_file}"],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    lines = []
    with (work / "sim.log").open("w") as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if re.match(r"(shift|chain|mismatch|SCAN|FATAL)", line):
                print(line, end="", flush=True)
    process.wait()
    timer.cancel()
    if time.time() - run_start >= timeout:
        say(f"FAIL simulation stopped after {timeout} s")
        return 1
    say(f"simulation took {time.time() - run_start:.1f} s")

    # Judge the log
    passed = {int(line.split()[1].rstrip(":")) for line in lines if re.match(r"chain \d+: .* PASS$", line)}
    missing = sorted(set(range(len(table))) - passed)
    if process.returncode != 0 or "SCAN PASS" not in lines or missing:
        say(f"FAIL exit {process.returncode}, chains not passed: {missing}")
        return 1
    say(f"PASS {arguments.level}, {len(table)} chains, {time.time() - start:.1f} s in total")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"FAIL {error}")
        sys.exit(1)
