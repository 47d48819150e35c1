include = ["signoff/pcu.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# the control clock is the core clock divided by two at the chip's generator
related_clocks = [["clk_core", "clk_ctrl"]]

# the flow's build folder (make BUILD=...)
[vars]
build = "build/pcu"

[files]
synth = "$build/results/asap7/pcu/base/1_2_yosys.v"
odb = "$build/results/asap7/pcu/eco/6_final.odb"
gds = "$build/results/asap7/pcu/eco/6_final.gds"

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
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]", "csr_rdata[18]", "csr_rdata[19]", "csr_rdata[20]", "csr_rdata[21]", "csr_rdata[23]", "csr_rdata[24]", "csr_rdata[25]", "csr_rdata[26]", "csr_rdata[27]", "csr_rdata[29]", "csr_rdata[31]"]
reason = "responses are only OKAY (00) and SLVERR (10), so bit 0 is always 0; no register has a bit at 18 to 31 except the CAPABILITY identifier 0x5043, whose zero bits are these"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["shift"]
reason = "in shift mode scan_mode holds the synchronised resets inactive, so the reset pins reach only the synchronisers' first stages and act on nothing the chains carry"

[[coverage.exclude]]
module = "pcu_givens"
text = ["if (scaled > 14'sd2047) begin", "end else if (scaled < -14'sd2048) begin"]
reason = "every multiplier operand is a cosine table entry, at most 2047 in magnitude when negated too, or an earlier rounded product of at most 2046, so no product exceeds 2047 x 2047 in magnitude and round_q11 never saturates. The final else arm is counted on the same 'end else if' line and is covered, but an exclusion matches whole source lines, so signoff leaves that arm out too and cannot do otherwise while both arms share the line."

[[coverage.exclude]]
module = "pcu_covar"
text = ["if (scaled > 14'sd2047) begin", "end else if (scaled < -14'sd2048) begin"]
reason = "the factor is an SNR weight of at most 2047 or a weighted element in -2047 to 2046 (negated for the subtracted term) and the other operand a steering vector element in -2046 to 2047, so no product exceeds 2047 x 2047 in magnitude and round_q11 never saturates. The final else arm is counted on the same 'end else if' line and is covered, but an exclusion matches whole source lines, so signoff leaves that arm out too and cannot do otherwise while both arms share the line."

[[coverage.exclude]]
module = "pcu_covar"
text = ["end else if (scaled < -19'sd32768) begin"]
reason = "a diagonal sum is a loading and products of same-signed parts, never negative, and an off-diagonal part sums at most two products of elements of at most 2047 in magnitude for each of four users, so no sum is below -33,521,672, and only a sum below -32768 x 1024 can round below -32768. The final else arm is counted on the same 'end else if' line and is covered, but an exclusion matches whole source lines, so signoff leaves that arm out too and cannot do otherwise while both arms share the line."
