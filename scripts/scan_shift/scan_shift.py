#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 8
HERE = os.path.dirname(os.path.abspath(__file__))
SEEDS = (1, 2)


def step(message):
    print(f"scan shift: {message}", flush=True)


def fail(message):
    print(f"scan shift: {message}, FAIL", flush=True)


def run(command, log, env=None):
    start = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env)
    if result.returncode:
        with open(log) as output:
            tail = output.readlines()[-20:]
        sys.stdout.write("".join(tail))
        raise SystemExit(f"scan shift: {command[0]} failed with exit {result.returncode}, log in {log}")
    return time.time() - start


def name(text):
    # Compare names without Verilog escapes or the database's bracket escapes
    return text.strip().lstrip("\\").replace("\\", "").strip()


def read_chain_list(path):
    chains = {}
    counts = {}
    with open(path) as listing:
        header = listing.readline().split()
        if header != ["chain", "order", "instance", "clock"]:
            raise SystemExit(f"scan shift: {path} has no chain list header")
        for number, line in enumerate(listing, 2):
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit():
                raise SystemExit(f"scan shift: {path} line {number} is not a chain row: {line.strip()}")
            chain, order, instance, clock = fields
            elements = chains.setdefault(int(chain), [])
            if order == "-":
                elements.append(("latch", name(instance), clock))
                continue
            flops = counts.get(chain, 0)
            if order != str(flops + 1):
                raise SystemExit(f"scan shift: {path} line {number} has order {order} after {flops} flip-flops")
            counts[chain] = flops + 1
            elements.append(("flop", name(instance), clock))
    if sorted(chains) != list(range(CHAINS)):
        raise SystemExit(f"scan shift: {path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def read_directions(paths):
    directions = {}
    module = None
    for path in paths:
        with open(path) as models:
            for line in models:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = directions.setdefault(found.group(1), {})
                    continue
                found = re.match(r"\s*(input|output)\s+(?:reg\s+|wire\s+)?(?:\[[^]]*\]\s*)?(\w+)", line)
                if found and module is not None:
                    module[found.group(2)] = found.group(1)
    return directions


def read_netlist(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    top = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    ports = {}
    for direction, width, port in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;", text):
        ports[port] = (direction, width)
    aliases = {}
    for target, source_net in re.findall(r"\bassign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", text):
        aliases[name(target)] = name(source_net)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    for cell, instance, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
        instances[name(instance)] = (cell, pins)
    return top.group(1), ports, aliases, instances


def trace_chains(instances, aliases, directions):
    drivers = {}
    for instance, (cell, pins) in instances.items():
        cell_pins = directions.get(cell)
        if cell_pins is None:
            raise SystemExit(f"scan shift: no model for cell {cell}")
        for pin, net in pins.items():
            if cell_pins.get(pin) == "output" and net:
                drivers[net] = (instance, cell, pin)
    traced = {}
    for chain in range(CHAINS):
        net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
        elements = []
        inversions = 0
        steps = 0
        while net != f"scan_in[{chain}]":
            steps += 1
            if steps > len(instances) or net not in drivers:
                elements = None
                break
            instance, cell, pin = drivers[net]
            pins = instances[instance][1]
            if pin == "Q" and "SCD" in pins:
                elements.append(("flop", instance))
                net = pins["SCD"]
            elif cell.startswith("sg13g2_dllrq"):
                elements.append(("latch", instance))
                net = pins["D"]
            elif re.match(r"sg13g2_(buf|dlygate|inv)", cell):
                inversions += cell.startswith("sg13g2_inv")
                net = pins["A"]
            else:
                elements = None
                break
            net = aliases.get(net, net)
        traced[chain] = (elements[::-1] if elements is not None else None, net, inversions)
    return traced


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist")
    parser.add_argument("--odb", help="database to write the netlist from")
    parser.add_argument("--netlist", help="netlist to simulate in place of a database")
    parser.add_argument("--chains", required=True, help="chain list written by the flow")
    parser.add_argument("--build", required=True, help="folder for the netlist, models and simulation")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    if bool(arguments.odb) == bool(arguments.netlist):
        raise SystemExit("scan shift: give either --odb or --netlist")
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    for path in (arguments.odb or arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            raise SystemExit(f"scan shift: {path} not found")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    start = time.time()

    # Write the netlist
    if arguments.odb:
        netlist = os.path.join(build, "netlist.v")
        environment = dict(os.environ, SCAN_SHIFT_ODB=os.path.abspath(arguments.odb), SCAN_SHIFT_NETLIST=netlist)
        seconds = run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "write_netlist.tcl")],
                      os.path.join(build, "netlist.log"), environment)
        step(f"netlist of {arguments.odb} written in {seconds:.0f} s")
    else:
        netlist = os.path.abspath(arguments.netlist)
        step(f"netlist {netlist}")

    # Make the cell models from the Liberty views
    # The SRAMs are left as empty modules, since no chain passes through them.
    models = os.path.join(build, "cells.v")
    liberty = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    srams = [os.path.join(kit, "sg13g2_sram", "lib", f"RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib")
             for size in ("256x32", "64x64")]
    script = f"read_liberty -ignore_miss_func {liberty}; " + "".join(f"read_liberty -lib {sram}; " for sram in srams)
    stubs = os.path.join(build, "srams.v")
    script += f"write_verilog -noattr {models}; write_verilog -noattr -blackboxes {stubs}"
    seconds = run(["yosys", "-q", "-p", script], os.path.join(build, "models.log"))
    step(f"cell models written in {seconds:.0f} s")

    # Check the chain list against the netlist
    chains = read_chain_list(arguments.chains)
    directions = read_directions([models, stubs, os.path.join(HERE, "cell_models.v")])
    top, ports, aliases, instances = read_netlist(netlist)
    step(f"netlist {top}: {len(instances)} instances")
    lengths = []
    problems = 0
    traced = trace_chains(instances, aliases, directions)
    for chain in range(CHAINS):
        listed = chains[chain]
        flops = [element for element in listed if element[0] == "flop"]
        lengths.append(len(flops))
        clocks = sorted({element[2] for element in flops})
        found, stop, inversions = traced[chain]
        if found is None:
            problems += 1
            fail(f"chain {chain} does not trace from scan_out[{chain}] to scan_in[{chain}], it ends at net {stop}")
            continue
        expected = [(kind, instance) for kind, instance, clock in listed]
        if found != expected:
            problems += 1
            position = next((index for index, pair in enumerate(zip(found, expected)) if pair[0] != pair[1]),
                            min(len(found), len(expected)))
            seen = found[position][1] if position < len(found) else "the end"
            wanted = expected[position][1] if position < len(expected) else "the end"
            fail(f"chain {chain} netlist has {seen} at position {position + 1}, list has {wanted}")
            continue
        if inversions % 2:
            problems += 1
            fail(f"chain {chain} inverts its data")
            continue
        latches = len(listed) - len(flops)
        step(f"chain {chain}: {len(flops)} flip-flops on {', '.join(clocks)}, {latches} lockup latch"
             f"{'es' if latches != 1 else ''}, matches the netlist")

    # Connect the block in the testbench
    cycles = 3 * max(lengths)
    with open(os.path.join(build, "scan_shift_lengths.svh"), "w") as header:
        header.write(f"localparam int CHAINS = {CHAINS};\n")
        header.write(f"localparam int CYCLES = {cycles};\n")
        header.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
    held = {"clk_core": "clock", "clk_cfg": "clock", "rst_core_n": "1'b1", "rst_cfg_n": "1'b1",
            "test_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for port, (direction, width) in sorted(ports.items()):
        if port in held:
            connections.append(f".{port}({held[port]})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    with open(os.path.join(build, "scan_shift_dut.svh"), "w") as instance:
        instance.write(f"{top} dut (\n    " + ",\n    ".join(connections) + "\n);\n")

    # Build the simulation
    simulation = os.path.join(build, "simulation")
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--build-jobs",
               str(arguments.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique", "--top-module",
               "scan_shift_tb", "-Mdir", simulation, f"-I{build}", os.path.join(HERE, "scan_shift_tb.sv"),
               netlist, models, stubs, os.path.join(HERE, "cell_models.v")]
    seconds = run(command, os.path.join(build, "verilator.log"))
    step(f"simulation built in {seconds:.0f} s")

    # Shift from two random start states
    # Verilator has no unknown value, so every register starts at random,
    # and the two runs must agree with the pattern bit for bit.
    runs_failed = 0
    for seed in SEEDS:
        log = os.path.join(build, f"shift_seed{seed}.log")
        with open(log, "w") as output:
            result = subprocess.run([os.path.join(simulation, "Vscan_shift_tb"), "+verilator+rand+reset+2",
                                     f"+verilator+seed+{seed}"], stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True, timeout=600)
            output.write(result.stdout)
        for line in result.stdout.splitlines():
            if re.match(r"scan shift: (chain|all|[0-9]+ chains)", line) or "FAIL" in line:
                print(f"{line} (seed {seed})", flush=True)
        passed = "scan shift: all" in result.stdout
        if result.returncode or not passed:
            runs_failed += 1
            fail(f"simulation with seed {seed} exits {result.returncode}, log in {log}")

    elapsed = time.time() - start
    if problems or runs_failed:
        print(f"scan shift: FAIL, {problems} chains differ from the list, {runs_failed} simulations fail "
              f"({elapsed:.0f} s)")
        return 1
    print(f"scan shift: PASS, {CHAINS} chains of {min(lengths)} to {max(lengths)} flip-flops ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
