#!/usr/bin/env python3
# Scan flush driver

import argparse
import re
import subprocess
import sys

import netlist

CHAINS = 8
SPARE_CYCLES = 256

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("simulator")
options = parser.parse_args()

# Read the netlist
print(f"Reading {options.netlist}")
try:
    design = netlist.read(options.netlist)
except (OSError, netlist.NetlistError) as error:
    print(f"FAIL: cannot read the netlist: {error}")
    sys.exit(1)
loads, drivers = design.connectivity()
scan_flops = [name for name, (master, _) in design.instances.items() if master.startswith("SDFH")]
print(f"{len(design.instances)} instances, {len(scan_flops)} scan flops")


# Inversions between a net and a port, through buffers and inverters
def to_port(net, port, inverted=0, depth=0):
    if design.net(net) == design.net(port):
        return inverted
    if depth > 20:
        return None
    for inst, pin in loads.get(design.net(net), []):
        master = design.instances[inst][0]
        if pin != "A" or not re.match(r"(BUF|HB|INV)", master):
            continue
        step = 1 if master.startswith("INV") else 0
        result = to_port(design.instances[inst][1]["Y"], port, inverted ^ step, depth + 1)
        if result is not None:
            return result
    return None


# Trace each chain from scan_in to scan_out
lengths = []
polarities = []
on_chain = {}
for chain in range(CHAINS):
    port_in = f"scan_in[{chain}]"
    port_out = f"scan_out[{chain}]"
    net = port_in
    inverted = 0
    length = 0
    latches = 0
    problem = None
    while True:
        found = netlist.chain_successors(design, loads, net)
        if len(found) > 1:
            problem = f"forks after {length} flops into {', '.join(inst for inst, _ in found[:3])}"
            break
        if not found:
            break
        inst, step = found[0]
        if inst in on_chain:
            problem = f"reaches {inst} of chain {on_chain[inst]} again"
            break
        on_chain[inst] = chain
        inverted ^= step
        master, pins = design.instances[inst]
        if master.startswith("DLL"):
            latches += 1
            net = pins.get("Q")
        else:
            length += 1
            inverted ^= 1
            net = pins.get("QN")
        if net is None:
            problem = f"stops at {inst}, whose output is open"
            break
    if problem is None:
        step = to_port(net, port_out)
        if step is None:
            problem = f"ends after {length} flops without reaching {port_out}"
        else:
            inverted ^= step
    if problem is None:
        print(f"chain {chain}: traced {length} flops and {latches} lockup "
              f"{'latch' if latches == 1 else 'latches'}, {'inverting' if inverted else 'not inverting'}")
        lengths.append(length)
        polarities.append(inverted)
    else:
        print(f"chain {chain}: not traced, it {problem}")
        lengths.append(0)
        polarities.append(0)

flops_on_chains = sum(1 for inst in on_chain if design.instances[inst][0].startswith("SDFH"))
print(f"{flops_on_chains} of {len(scan_flops)} scan flops traced on chains")

# Shift through every chain
# A chain that could not be traced gets length 0, which the testbench fails,
# but it is still shifted so that the log shows what it does.
cycles = max(max(lengths), len(scan_flops) // CHAINS + len(scan_flops) // (4 * CHAINS)) + SPARE_CYCLES
arguments = [f"+cycles={cycles}"]
for chain in range(CHAINS):
    arguments += [f"+length{chain}={lengths[chain]}", f"+inverted{chain}={polarities[chain]}"]
print(f"Running {options.simulator}")
last = ""
try:
    simulation = subprocess.Popen([options.simulator, "+verilator+quiet"] + arguments,
                                  stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
except OSError as error:
    print(f"FAIL: cannot run the simulator: {error}")
    sys.exit(1)
for line in simulation.stdout:
    # Verilator reports the $finish call itself
    if line.startswith("- ") and "Verilog $finish" in line:
        continue
    print(line, end="", flush=True)
    last = line
status = simulation.wait()
if not last.startswith("PASS: "):
    if not last.startswith("FAIL: "):
        print(f"FAIL: the simulation ended without a verdict (status {status})")
    sys.exit(1)
if status != 0:
    print(f"FAIL: the simulation exited with status {status}")
    sys.exit(1)
