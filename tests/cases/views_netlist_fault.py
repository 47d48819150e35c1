# Netlist fault for the netlist check

import re
import sys

good, bad = sys.argv[1:3]
with open(good) as file:
    text = file.read()

# Drop one cell
text, dropped = re.subn(r"^ \S+ clk_ctrl_delay_1 \(.*?\);\n", "", text, count=1, flags=re.M | re.S)
if dropped != 1:
    sys.exit(f"no cell clk_ctrl_delay_1 in {good}")

# Turn one output around
text, turned = re.subn(r"^ output irq;", " input irq;", text, count=1, flags=re.M)
if turned != 1:
    sys.exit(f"no output irq in {good}")

with open(bad, "w") as file:
    file.write(text)
print(f"Wrote {bad}: no clk_ctrl_delay_1, irq an input")
