include = "signoff/pcu.limits.toml"
design = "design.json"
patience = 4

# the control clock is the core clock divided by two at the chip's generator
related_clocks = [["clk_core", "clk_ctrl"]]

[files]
synth = "build/pcu/results/asap7/pcu/base/1_2_yosys.v"
odb = "build/pcu/results/asap7/pcu/base/6_final.odb"
gds = "build/pcu/results/asap7/pcu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcu_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "asynchronous active-low resets, asserted asynchronously into pcu_reset_sync and released through it"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["csr_wdata", "csr_awaddr", "csr_araddr", "csr_wstrb"]
reason = "registers use data bits 15 to 0 only and addresses are word aligned, so the upper data bits, upper strobes and the two low address bits are not read"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["shift"]
reason = "in shift mode scan_mode holds the synchronised resets inactive, so the reset pins reach only the synchronisers' first stages and act on nothing the chains carry"
