#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : shift simulation through every scan chain
# ==============================================================================
# Usage: scan_shift.py [--database ODB] [--case TCL] [--out DIR] [NETLIST]
# Without NETLIST, the database (by default the flow's newest stage database)
# is copied to DIR and written as a netlist there with OpenROAD, after CASE
# (a test input) is applied to it. The chains are traced in the netlist, a
# distinct pseudo-random sequence is shifted into each scan_in with Icarus
# Verilog, and each scan_out must give it back after as many cycles as its
# chain has flops, inverted once per flop and per inverter on the chain.

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT            = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_RESULTS    = os.path.join(ROOT, "build/flow/results/asap7/bpm_tile/base")
STAGE_DATABASES = ["3_place.odb", "4_cts.odb", "5_1_grt.odb", "5_route.odb", "6_final.odb"]
KIT_MODELS      = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                               "platforms/asap7/verilog/stdcell")
BENCH           = os.path.join(ROOT, "scripts/scan_shift_tb.sv")
NETLIST_TCL     = os.path.join(ROOT, "scripts/scan_shift_netlist.tcl")
CHAINS          = 16
INGRESS_CHAIN   = 15
WINDOW          = 128
THREADS         = 4
NETLIST_TIMEOUT = 600
COMPILE_TIMEOUT = 1200
SHIFT_TIMEOUT   = 3600

# Flop outputs get a 10 ps delay, so that flops behind gates or buffers of a
# zero-delay clock tree cannot see the new value of an earlier flop.
FLOP_OUTPUT = re.compile(r"buf \((QN?), ")
FLOP_DELAY  = r"buf #(0.01) (\1, "


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log, timeout, environment=None):
    started = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    env=environment, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, see {log}")
    with open(log) as output:
        text = output.read()
    if result.returncode != 0:
        print(text[-3000:], end="")
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return text, time.time() - started


# ---- netlist
def newest_database():
    found = [os.path.join(FLOW_RESULTS, name) for name in STAGE_DATABASES
             if os.path.exists(os.path.join(FLOW_RESULTS, name))]
    if not found:
        fail(f"no stage database in {FLOW_RESULTS}")
    return max(found, key=os.path.getmtime)


def write_netlist(database, case, out):
    copy = os.path.join(out, os.path.basename(database))
    if copy != database:
        shutil.copyfile(database, copy)
    netlist = os.path.join(out, os.path.splitext(os.path.basename(database))[0] + ".v")
    if os.path.exists(netlist):
        os.remove(netlist)
    environment = dict(os.environ, DATABASE=copy, NETLIST=netlist, CASE=case or "")
    log = os.path.join(out, "netlist.log")
    text, elapsed = run(["openroad", "-no_init", "-threads", str(THREADS), "-exit", NETLIST_TCL],
                        log, NETLIST_TIMEOUT, environment)
    if "[ERROR" in text or not os.path.exists(netlist):
        fail(f"netlist not written from {copy}, see {log}")
    print(f"     netlist {os.path.relpath(netlist, ROOT)} from {database} "
          f"({elapsed:.0f} s)")
    return netlist


# ---- netlist parser
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-FxzXZ_]+|\d+|[(){}\[\];,.:]")


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    tokens = TOKEN.findall(text)
    leftover = TOKEN.sub("", text).split()
    if leftover:
        fail(f"unparsed text in {path}: {' '.join(leftover[:5])}")

    ports = {}
    instances = {}
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] == "endmodule":
            statement = statement[1:]
        if not statement:
            fail(f"empty statement in {path}")
        keyword = statement[0]
        if keyword in ("input", "output"):
            names = statement[1:]
            width = None
            if names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if width:
                    for bit in range(min(width), max(width) + 1):
                        ports[f"{name}[{bit}]"] = keyword
                else:
                    ports[name] = keyword
        elif keyword in ("module", "wire"):
            pass
        else:
            instances[statement[1]] = (keyword, parse_pins(statement[2:], path))
        statement = []
    if statement != ["endmodule"]:
        fail(f"{path} does not end with endmodule")
    return ports, instances


def parse_pins(tokens, path):
    if tokens[0] != "(" or tokens[-1] != ")":
        fail(f"unparsed instance in {path}: {' '.join(tokens[:8])}")
    pins = {}
    position = 1
    while position < len(tokens) - 1:
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            fail(f"unparsed connection in {path}: {' '.join(tokens[position:position + 6])}")
        pin = tokens[position + 1]
        end = tokens.index(")", position + 3)
        connected = [token for token in tokens[position + 3:end] if token not in "{},"]
        pins[pin] = connected[0] if len(connected) == 1 else connected
        position = end + 1
    return pins


# ---- cell models
def kit_models():
    modules = {}
    primitives = {}
    files = [path for path in sorted(glob.glob(os.path.join(KIT_MODELS, "*.v")))
             if os.path.basename(path) != "dff.v"]
    if not files:
        fail(f"no cell models in {KIT_MODELS}")
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


def outputs_of(module_text):
    names = []
    for declaration in re.findall(r"^\s*output\s+([^;]+);", module_text, re.M):
        names += [name.strip() for name in declaration.split(",")]
    return set(names)


def write_library(masters, out):
    modules, primitives = kit_models()
    macros = {os.path.splitext(os.path.basename(path))[0]: path
              for path in glob.glob(os.path.join(ROOT, "models/*.sv"))}
    outputs = {}
    parts = ["`timescale 1ns/10ps"] + list(primitives.values())
    model_files = []
    for master in sorted(masters):
        if master in macros:
            model_files.append(macros[master])
            continue
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
        if not match or match.group(1) not in modules:
            fail(f"no model of {master}")
        text = modules[match.group(1)].replace(f"{match.group(1)}_ASAP7_75t_R", master, 1)
        if "altos_dff" in text:
            text = FLOP_OUTPUT.sub(FLOP_DELAY, text)
        parts.append(text)
        outputs[master] = outputs_of(text)
    library = os.path.join(out, "cells.v")
    with open(library, "w") as handle:
        handle.write("\n\n".join(parts) + "\n")
    return library, model_files, outputs


# ---- chains
def is_repeater(master):
    return re.match(r"(BUF|INV|HB)", master) is not None


def trace_chains(ports, instances, outputs):
    # Macros have no entry in outputs, so their pins count as no load.
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if isinstance(net, str) and pin not in outputs.get(master, {pin}):
                loads.setdefault(net, []).append((name, pin))

    # Scan inputs and scan outputs reached from a net through repeaters
    def successors(net, inverted, seen):
        flops, ends = [], []
        if ports.get(net) == "output" and net.startswith("scan_out["):
            ends.append((net, inverted))
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if master.startswith("SDFH") and pin == "SI":
                flops.append((name, inverted))
            elif is_repeater(master) and name not in seen:
                seen.add(name)
                through = inverted ^ master.startswith("INV")
                for output in outputs[master]:
                    if isinstance(pins.get(output), str):
                        more_flops, more_ends = successors(pins[output], through, seen)
                        flops += more_flops
                        ends += more_ends
        return flops, ends

    chains = []
    problems = []
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        inverted = False
        flops = []
        while True:
            following, ends = successors(net, inverted, set())
            if not following and len(ends) == 1 and ends[0][0] == f"scan_out[{index}]":
                inverted = ends[0][1]
                break
            if len(following) != 1 or ends:
                reached = ", ".join([name for name, _ in following] + [name for name, _ in ends])
                problems.append(f"chain {index} breaks after {len(flops)} flops at net {net} "
                                f"(reaches {reached or 'nothing'})")
                inverted = None
                break
            flop, inverted = following[0]
            if flop in flops:
                problems.append(f"chain {index} loops at {flop}")
                inverted = None
                break
            flops.append(flop)
            inverted = not inverted
            net = instances[flop][1].get("QN")
            if not isinstance(net, str):
                problems.append(f"chain {index}: QN of {flop} is not connected")
                inverted = None
                break
        chains.append((flops, inverted))
    return chains, problems


# ---- simulation
def stimulus_bits(cycles):
    generators = [random.Random(1000 + index) for index in range(CHAINS)]
    return [[generator.getrandbits(1) for _ in range(cycles)] for generator in generators]


def simulate(netlist, library, model_files, cycles, out):
    bits = stimulus_bits(cycles)
    stimulus = os.path.join(out, "stimulus.txt")
    response = os.path.join(out, "response.txt")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(bits[index][cycle]) for index in reversed(range(CHAINS))) + "\n")
    if os.path.exists(response):
        os.remove(response)

    binary = os.path.join(out, "scan_shift.vvp")
    _, compile_time = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary,
                           BENCH, library, *model_files, netlist],
                          os.path.join(out, "compile.log"), COMPILE_TIMEOUT)
    _, shift_time = run(["vvp", "-n", binary, f"+stimulus={stimulus}", f"+response={response}",
                         f"+cycles={cycles}"], os.path.join(out, "shift.log"), SHIFT_TIMEOUT)
    print(f"     compile {compile_time:.0f} s, shift of {cycles} cycles {shift_time:.0f} s")

    if not os.path.exists(response):
        fail(f"no response written, see {os.path.join(out, 'shift.log')}")
    with open(response) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles or any(not re.fullmatch(r"[01xz]{16}", line) for line in lines):
        fail(f"response {response} has {len(lines)} lines of {cycles} or an unparsed line")
    outputs = [[line[CHAINS - 1 - index] for line in lines] for index in range(CHAINS)]
    return bits, outputs


# Returns the cycle of the first known output, whether the output is the
# inverted input, and the number of cycles that differ from that.
def measure(sent, received):
    known = [cycle for cycle, value in enumerate(received) if value in "01"]
    if not known:
        return None, None, len(received)
    delay = known[0]
    inverted = int(received[delay]) != sent[0]
    wrong = sum(1 for cycle in range(delay, len(received))
                if received[cycle] != str(sent[cycle - delay] ^ inverted))
    return delay, inverted, wrong


def main():
    parser = argparse.ArgumentParser(description="Shift simulation through every scan chain")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--database")
    parser.add_argument("--case")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/owncheck/scan_shift"))
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    started = time.time()

    if arguments.netlist:
        if arguments.database or arguments.case:
            fail("a netlist argument takes neither --database nor --case")
        netlist = os.path.abspath(arguments.netlist)
        if not os.path.exists(netlist):
            fail(f"netlist {netlist} not found")
    else:
        database = os.path.abspath(arguments.database) if arguments.database else newest_database()
        if not os.path.exists(database):
            fail(f"database {database} not found")
        netlist = write_netlist(database, arguments.case and os.path.abspath(arguments.case), out)

    ports, instances = parse_netlist(netlist)
    masters = {master for master, _ in instances.values()}
    library, model_files, outputs = write_library(masters, out)
    chains, problems = trace_chains(ports, instances, outputs)

    scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDFH")}
    on_chains = [flop for flops, _ in chains for flop in flops]
    if len(set(on_chains)) != len(on_chains):
        problems.append("a flop is on two chains")
    if set(on_chains) != scan_flops:
        problems.append(f"{len(scan_flops - set(on_chains))} of {len(scan_flops)} scan flops "
                        f"are on no chain")
    print(f"     {len(instances)} instances, {len(scan_flops)} scan flops, "
          f"{len(set(on_chains))} on chains")

    cycles = max(len(flops) for flops, _ in chains) + WINDOW
    bits, received = simulate(netlist, library, model_files, cycles, out)

    failures = list(problems)
    for index, (flops, inverted) in enumerate(chains):
        delay, measured_inversion, wrong = measure(bits[index], received[index])
        clock = "ingress_clk" if index == INGRESS_CHAIN else "core_clk"
        good = (inverted is not None and delay == len(flops) and wrong == 0
                and measured_inversion == inverted)
        shift = f"{delay:5d} cycles" if delay is not None else "  no output"
        polarity = {None: "unknown", True: "inverted", False: "true"}[measured_inversion]
        print(f"{'PASS' if good else 'FAIL'} chain {index:2d} {clock:11s} {len(flops):5d} flops, "
              f"shift {shift}, {polarity:8s}, {wrong:4d} of {cycles - (delay or 0)} bits wrong")
        if not good:
            failures.append(f"chain {index}")

    for problem in problems:
        print(f"FAIL {problem}")
    elapsed = time.time() - started
    if failures:
        print(f"FAIL scan shift: {len(failures)} failures ({elapsed:.0f} s)")
        sys.exit(1)
    print(f"PASS scan shift: {CHAINS} chains, {len(on_chains)} flops, {cycles} cycles "
          f"({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
