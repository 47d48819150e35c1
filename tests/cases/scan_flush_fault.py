#!/usr/bin/env python3
# Broken scan chains for the flush check

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import netlist  # noqa: E402

source, target = sys.argv[1:3]
CUT_CHAIN = 3
CUT_AFTER = 100

print(f"Reading {source}")
design = netlist.read(source)
loads, _ = design.connectivity()
with open(source) as handle:
    text = handle.read()


# First flops of a chain, in order
def chain_flops(chain, count):
    flops = []
    net = f"scan_in[{chain}]"
    while len(flops) < count:
        found = netlist.chain_successors(design, loads, net)
        if len(found) != 1:
            sys.exit(f"chain {chain} cannot be followed past {len(flops)} elements")
        inst = found[0][0]
        master, pins = design.instances[inst]
        net = pins["Q"] if master.startswith("DLL") else pins["QN"]
        if master.startswith("SDFH"):
            flops.append(inst)
    return flops


# Span of the SI connection of an instance in the text
def si_span(inst):
    written = inst if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", inst) else "\\" + inst + " "
    start = text.find(written)
    if start < 0:
        sys.exit(f"instance {inst} not found in the text")
    end = text.index(";", start)
    match = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, start, end)
    if not match:
        sys.exit(f"no SI connection on {inst}")
    return match.span(1)


edits = []

# Swap the scan inputs of chains 0 and 1 at their first flops
first = chain_flops(0, 1)[0]
second = chain_flops(1, 1)[0]
first_span = si_span(first)
second_span = si_span(second)
edits.append((first_span, text[second_span[0]:second_span[1]]))
edits.append((second_span, text[first_span[0]:first_span[1]]))
print(f"Swapped the scan inputs of {first} and {second}")

# Leave the scan input of one flop open
cut = chain_flops(CUT_CHAIN, CUT_AFTER)[-1]
edits.append((si_span(cut), ""))
print(f"Opened the scan input of {cut}, flop {CUT_AFTER} of chain {CUT_CHAIN}")

for (start, end), replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
with open(target, "w") as handle:
    handle.write(text)
print(f"Wrote {target}")
