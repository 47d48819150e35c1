# SPEF fault for the SPEF check

import re
import sys

good, bad = sys.argv[1:3]
with open(good) as file:
    text = file.read()

# Find the net's index in the name map
found = re.search(r"^\*(\d+) fb_in_data\[5\]$", text, re.M)
if not found:
    sys.exit(f"no net fb_in_data[5] in the name map of {good}")
index = found.group(1)

# Drop its section
section = re.search(rf"^\*D_NET \*{index} .*?^\*END\n\n?", text, re.M | re.S)
if not section:
    sys.exit(f"no section for *{index} in {good}")
text = text[:section.start()] + text[section.end():]

# Rename the net of the next section
following = re.compile(r"^\*D_NET (\S+) ", re.M).search(text, section.start())
text = text[:following.start(1)] + "no_such_net" + text[following.end(1):]

with open(bad, "w") as file:
    file.write(text)
print(f"Wrote {bad}: no parasitics on fb_in_data[5] (*{index}), section {following.group(1)} renamed")
