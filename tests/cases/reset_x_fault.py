#!/usr/bin/env python3
# RTL with one control register left out of reset, for the reset check

import pathlib
import sys

source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
MODULE = "pcu_csr.sv"
RESET = "if (rst_ctrl) begin"
REMOVED = "response_valid_next = 1'b0;"

# Copy the RTL
target.mkdir(parents=True, exist_ok=True)
files = sorted(source.glob("*.sv"))
if not files:
    sys.exit(f"no RTL in {source}")
for path in files:
    (target / path.name).write_text(path.read_text())
print(f"Copied {len(files)} files from {source} to {target}")

# Drop the write response valid from the first reset branch of the control domain
lines = (target / MODULE).read_text().splitlines(keepends=True)
start = next((index for index, line in enumerate(lines) if line.strip() == RESET), None)
if start is None:
    sys.exit(f"no '{RESET}' in {MODULE}")
end = next(index for index in range(start, len(lines)) if lines[index].strip().startswith("end"))
found = [index for index in range(start, end) if lines[index].strip() == REMOVED]
if len(found) != 1:
    sys.exit(f"'{REMOVED}' appears {len(found)} times in the reset branch of {MODULE}")
del lines[found[0]]
(target / MODULE).write_text("".join(lines))
print(f"Removed '{REMOVED}' from the reset branch at line {found[0] + 1} of {MODULE}")
