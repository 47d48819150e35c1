# Possumhaw-PCU

Possumhaw-PCU (`pcu`) is a four-antenna multi-user beamforming precoder
with subspace tracking. It stores the compressed beamforming feedback of up
to four users, rebuilds their steering vectors, forms their SNR-weighted
covariance, multiplies it into the basis of the previous sounding and
orthonormalizes the result into a new 4x4 basis, which it stores and sends
to the transmit precoder. It is hardened in ASAP7 at 1.0625 GHz (SS) as one
flat hard macro with seven SRAMs, and four instances are abutted in a row on
a Wi-Fi 7 access-point chip, one per 80 MHz segment.

![Routed layout](runs/pcu_routed.png)

The picture is the routed block after the change stage, drawn by
flow/layout_picture.tcl from the closure pass (runs/closure.rst). The
user memories are in the north-west, the basis memories along the south
edge.

The design is **not signed off**. The closure pass (runs/closure.rst) was
rebuilt from synthesis to GDS with every change of the closure at once and
signed off in 26 of its checks, drc, lvs, routing, clocks, electrical,
equiv, gatesim, mutants, power and IR drop among them (runs/signoff_closure.txt).
Hold misses by 19.4 ps at the head of scan chain 5 and by 0.6 ps at FF on
one input port, and sign-off's rtl check stays open on a fault of the check
itself (a 'tool:' row).

## RTL freeze

The RTL was frozen at 85ca683 and changed once since, at 9c1e397, for the
closure: a register of its own on every functional output, LOADING reset
0x0400, and the sustained rate at LANES 4 to 6. Each change gives its reason
in its commit. The outline stays the one of RTL freeze, 53% starting
utilization then, now a die of 183.600 x 257.040 um (1.400, core 179.280 x
252.720 um inside a 2.16 um margin).

## Targets and results

Figures come from the closure pass (runs/closure.rst): `make BUILD=build/pcu
final` at flow commit 70270b6 from RTL 9c1e397, the own checks on its final
database, and `signoff run signoff/pcu.toml -D build=build/pcu --out
build/signoff/closure` (runs/signoff_closure.txt, SIGNOFF FAIL: 26 passed,
open rtl and slack, and record failed because the run was not recorded).
Rows marked "flow" are the flow's own timing with the slow and fast corners
loaded.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| setup, func SS/TT/FF | slack >= 0 | met at SS, TT and FF (+25.6 ps in the flow at SS) | signoff slack | met |
| hold, both modes | slack >= 0 | -19.4 ps SS, -9.8 ps TT at scan_in[5] into chain 5's first flop, a control register; -0.6 ps FF at fb_in_valid into its port register | signoff slack | open |
| placed cells | about 50,000 (first estimate) | 139,450 placed cells; 137,454 at synthesis, 2.8 times the estimate (doc/spec.rst, Planned size) | check-slvt, synthesis report | explained, not padded or cut |
| SLVT share | at most 25% | 23.79% | check-slvt | met |
| outline | die 1.4, 47,100 to 47,700 um2 | 183.600 x 257.040 um, 1.4000, 47,192.5 um2 | check-floorplan | met |
| utilization | 53% at placement, at most 70% after the tree | 53.6% after the scan swap, 54.69% routed | check-floorplan | met |
| scan chains | 8, within 5% | 1,747 to 1,748 flops, every scan flop on one chain, each port buffered | check-chains | met |
| clock insertion | at most 350 ps | clk_core 310.0 ps, clk_ctrl 279.0 ps (SS, routed) | check-clock-tree | met |
| clock skew | at most 80 ps, memory pins included | 61.2 ps SS, 52.4 ps FF | check-clock-tree | met |
| control clock | in phase with the core clock | mean 4.6 ps after the core clock's (SS) | check-clock-tree | met |
| signal slew, capacitance, clock slew | Liberty limits, 60 ps clock slew at TT | no violation | signoff electrical, clocks | met |
| routing, DRC, LVS | clean | clean | signoff routing, drc, lvs | met |
| IR drop, power | 2% per rail | within 2% at 94.4 mW | signoff ir, power | met |
| equivalence, gate simulation | proved, passes | proved, passes | signoff equiv, gatesim | met |
| abutment | pin for pin, forwarded stream timed | 65 of 65 twins; setup +424.6/+658.8 ps, hold +138.9/+66.2 ps (SS/FF) | check-abutment | met |
| netlist against RTL | proved | 5 registers (product[23] of the 12 x 12 multipliers), a fault of the check | signoff rtl, check-constant-registers | tool row |
| sustained rate | segment_cycles x lanes <= 49,152 at LANES 3 to 6 | 49,146, 49,148, 49,145, 49,152 | signoff bench, check-lanes-range | met |
| orthonormality | 16 LSB | worst 7.62 LSB (workload), 3.40 LSB (reset loading) | signoff bench | met |
| testbench, coverage | every run passes, 90% | every run passes; 1,446 of 1,446 lines, 521 of 521 branches | signoff bench, coverage | met |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; the 3 survivors are equivalent, with assertions | signoff mutants, check-survivors | met |
| four-state reset | no unknown control output | none unknown in 200 cycles | check-reset-x | met |

The first full pass's figures (RTL 85ca683) are in runs/first_pass.rst and
runs/table.rst.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification (spec.rst), interface (interface.rst), design review (design_review.rst) |
| rtl/ | SystemVerilog RTL, one module per file, and the table generator |
| model/ | bit-exact reference model |
| tb/ | self-checking testbench and simulation models of the kit cells and memories |
| constraints/ | SDC by mode (`func`, `shift`) and by clock and interface |
| flow/ | ORFS settings and the project's Tcl hooks (floorplan, power grid, scan, checks) |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| runs/ | run table, run records and the layout picture |
| tests/cases/ | inputs the project's own checks read |

## Building

The project needs the installed `signoff` command (the sign-off tool; only
its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the asap7
platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator 5 and
Icarus Verilog.

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow stages, each saved as a database in build/pcu/ and redone when its inputs change; `final` writes the eco variant's 6_final.* and GDS |
| `make function` | `signoff run signoff/pcu.toml --only lock,design,bench,mutants,coverage` |
| `make ci-flow` | synthesis through global placement, the early sign-off run, the floorplan check and the chain check |
| `make check-scan-flush`, `check-chains`, `check-slvt`, `check-reset-x`, `check-clock-tree`, `check-abutment`, `check-liberty-views`, `check-floorplan` | the project's own checks on the final results; each has a `-fault` target that shows it failing on a bad input |
| `make clock-tree-trial TRIAL_ARGS=...` | one trial clock tree on the placement, as in runs/clock_tree.rst |
| `make check-lanes-range`, `check-survivors`, `check-constant-registers` | the rate at LANES 4, 5 and 6, the equivalent survivors' triggers, and the proof of the register synthesis removes as constant |
| `make views`, `check-views`, `check-views-fault` | the hand-off views from the final database, read back by OpenROAD, OpenSTA and KLayout, and their damaged copies |
| `make signoff` | the flow to GDS, `signoff run` and every own check with its fault case, ending with a summary in which only SIGNOFF PASS and passing checks count |
| `make ci` | tables, function, the reset, rate, survivor and constant-register checks and their faults, ci-flow and the floorplan fault; this is the test command, and `.ci/run` calls it |

The full sign-off run is `signoff run signoff/pcu.toml --out build/signoff/full`
after `make final` (about 35 minutes on 6 jobs; the flow takes about two and
a half hours, detailed routing 80 minutes and 41 GB on 6 threads). Pass `-D build=...`
when the flow ran with another `BUILD`.

## Closed and open

Closed in the closure pass: the rtl check's 1,172 unmatched registers and
27 memory inputs (synthesis folded register arrays, runs/rtl_check.rst),
clock insertion and skew with a buffer of its own at each memory clock pin,
the control clock balanced with routed parasitics, the two M4 markers at the
stacked memories, the slew misses (design repair after setup repair at
global route, runs/electrical.rst), buffers on every scan port, the die's
aspect, the rate at LANES 4 to 6, the reset LOADING, the three survivors
shown equivalent, and the size explained.

Open (each stands in signoff/pending with its figure):

- Hold at the head of chain 5 misses by 19.4 ps at SS in sign-off, and
  hold at FF by 0.6 ps from fb_in_valid into its new port register. The
  chain begins in the control domain, whose clock reaches its first flop
  about 46 ps after the core register that the scan_in budget counts from.
  One repair with new cells on a copy (37 hold buffers, hold +8.0 ps in the
  flow) routed to 247 markers that twenty iterations did not clear, in 88
  minutes at 41.4 GB (runs/closure.rst), so it was not used. The fix belongs
  in the stitching script (begin each chain in the core domain, or a delay
  cell on that scan_in buffer) and a new pass, or in an ECO route that holds
  the untouched nets.
- Sign-off's rtl check reports product[23] of the five 12 x 12 Booth
  multipliers, whose top sum bit synthesis removes as the constant 1. This
  is the check's fault (it gives the removed RTL register a free start
  value); `make check-constant-registers` proves the register is 1 from the
  first clock edge on and stands in.
- The Liberty views are written with early and late output arcs timed on
  the block at seven loads (runs/liberty_views.rst). On the first pass's
  block the check passed within 0.4 ps; on the closure block its result is
  pending. The output arcs come from the same timer as the check's block
  side, so for clock-to-output the check confirms the writing rather than an
  independent model, and the setup and hold arcs are not derated.
- The coverage exclusions match whole lines, and Verilator counts three
  covered final `else` arms on the same lines, so those are left out too.
- The four-state reset simulation runs on the RTL converted by Yosys, not on
  the gate netlist, whose reset logic four-state simulation cannot resolve.
- The hand-off views (`make views`, `check-views`) were built and read back
  from the first pass's database only. Release 1.0 is not made.
