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
flow/layout_picture.tcl from the first full pass (runs/first_pass.rst). The
user memories are in the north-west, the basis memories along the south
edge.

The design is **not signed off**. The first full pass has a routed GDS and a
full sign-off run in both modes at SS, TT and FF (runs/signoff_full.txt).
That run ended SIGNOFF FAIL only on a stale pending row for LVS, which was
clean, and is otherwise open on rtl, routing, slack, clocks and electrical.

## RTL freeze

The RTL is frozen at commit 85ca683 (LANES = 3), which every figure below
was made from. The outline that 53% starting utilization gave is a die of
184.464 x 257.040 um (core 180.144 x 252.720 um inside a 2.16 um margin).
An RTL change after this point needs a reason from a report, a review or a
failing test, and the first full pass called for none.

## Targets and results

Figures come from the first full pass (runs/first_pass.rst): `make
BUILD=build/pcu-route` through `final`, then `signoff run signoff/pcu.toml
-D build=build/pcu-route --out build/signoff/full --record`, whose figures
are in runs/signoff.csv. The layout was made with the flow of commit
4be0f66 from the RTL of 85ca683, and the own checks ran on the same final
database.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| setup, func SS/TT/FF | slack >= 0 | SS -0.3 ps at one end point (control-to-core crossing), TT and FF met | signoff slack | open by 0.3 ps |
| hold, both modes | slack >= 0 | -14.8 ps (func SS) at scan_in[5] to one control register's scan input; FF met | signoff slack | open |
| placed cells | about 50,000 (estimate) | 140,421 logic cells, 13,738 flops | own SLVT check | 2.8 times the estimate |
| SLVT share | at most 25% | 24.03% | check-slvt | met |
| outline, utilization | 1.4 aspect, 53% at placement | 180.144 x 252.720 um core, 54.4% after routing | check-floorplan | met |
| scan chains | 8, within 5%, flush | 1,716 to 1,717 flops, all eight flush | check-chains, check-scan-flush | met |
| clock insertion | at most 350 ps | 352.2 ps at a basis memory clock pin (SS), registers near 300 | check-clock-tree | open by 2.2 ps |
| clock skew | at most 80 ps | 106.3 ps SS, 100.8 ps FF (memory pins) | check-clock-tree | open |
| clock slew | 60 ps at TT | 62.4 ps at one register clock pin | signoff clocks | open |
| signal slew | Liberty limits | 72 to 87 pins over 320 ps | signoff electrical | open |
| routing | no marker | 2 M4 spacing markers at the stacked user memories | signoff routing | open |
| DRC | kit deck clean | clean | signoff drc | met |
| LVS, equivalence | clean, proved | LVS clean; final netlist proved equal to the synthesized one | signoff lvs, equiv | met |
| netlist against RTL | proved | 4 outputs, 1,172 registers and 27 memory inputs unmatched | signoff rtl | open |
| IR drop | 2% per rail, feed at M8 crossings | 0.98% VDD, 0.84% VSS at 93.8 mW | signoff ir, power | met |
| abutment | pin for pin, forwarded stream timed | 65 of 65 twins; setup +436.7 ps, hold +160.6 ps (SS), +641.1 and +70.2 ps (FF) | check-abutment | met |
| Liberty views | within 10 ps | up to 47.8 ps off (shortest clock-to-output) | check-liberty-views | open |
| four-state reset | no unknown control output | none unknown in 200 cycles | check-reset-x | met |
| sustained rate | segment_cycles x lanes <= 49,152 | 16,382 x 3 = 49,146 | signoff bench | met |
| testbench, coverage | every run passes, 90% | 10 of 10 runs; 100% lines and branches | signoff bench, coverage | met |
| gate simulation | bench on both netlists | passes | signoff gatesim | met |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20, 4 survivors | signoff mutants | bars met, survivors open |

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
| `make ci` | tables, function, the reset check and its fault, ci-flow and the floorplan fault; this is the test command, and `.ci/run` calls it |

The full sign-off run is `signoff run signoff/pcu.toml --out build/signoff/full`
after `make final` (about 35 minutes on 6 jobs; the flow takes about two and
a half hours on 8 threads and 42 GB in detailed routing). Pass `-D build=...`
when the flow ran with another `BUILD`.

## Closed and open

Closed: the specification, interface and review table; the full RTL at
LANES = 3, frozen; constraints for both modes; the flow from synthesis to
GDS with scripted clock trees, hold repair at SS and FF and a change stage;
coverage; scan chains and their flush; SLVT share; IR drop at the assumed
chip feed points; abutment; the four-state reset simulation.

Open (each stands in signoff/pending with its figure):

- Clock skew and insertion. The seven memory clock pins are joined to free
  register leaves after the tree, but the nearest free leaves to the basis
  memories are over 100 um away, because the logic in their channels is
  clocked behind gates. The basis memories are clocked up to 106 ps after
  the earliest register and 2.2 ps beyond the 350 ps insertion limit. The
  next pass should drive each memory from its own buffer placed beside it
  and fed from an upstream free net whose arrival leaves room for it.
- Two M4 spacing markers remain where a user memory's pin lies on the edge
  shared with the memory stacked on it. The stacked user memories need a
  gap of a few tracks.
- Sign-off's rtl check leaves 4 outputs (CAPABILITY bits of `csr_rdata`),
  1,172 register next states and 27 basis memory address and enable inputs
  unmatched against the RTL, while the final netlist is proved equal to the
  synthesized one and the testbench passes on both netlists. The cause is
  not found yet.
- Setup misses by 0.3 ps at SS on one control-to-core crossing, and hold by
  up to 14.8 ps at SS on one scan input path into the control domain. The
  control clock's root delay was sized with placement parasitics and now
  arrives 32 ps after the core clock. No routed ECO with new buffers was
  made, because each detailed route of the block takes over an hour.
- Signal slew exceeds 320 ps on 72 to 87 pins at SS, TT and FF, and one
  register clock pin reaches 62.4 ps at TT against 60. The seven scan_out
  ports have no output buffer.
- The Liberty views are up to 47.8 ps from the routed block, mostly in the
  shortest clock-to-output of outputs that the view holds as one delay, and
  up to 17 ps in the longest fb_out clock-to-output.
- The block has 140,421 logic cells, 2.8 times the planned size. The
  orthonormalizer alone is about 50,000 cells, with twelve 17x13
  multipliers for its projections and eight 16x16 for norms and scaling, and
  each MAC lane's operand selects are wide. LANES = 3 is the nearest
  setting, and the function was not cut.
- Four mutants survive and have no test that shows them. By reading the
  RTL, three look unreachable or without effect (an rsqrt leading-pair code
  for norms of 2^32 and more, which Y cannot reach; egress's ready term for
  initialization, which never meets a waiting result; a residual carry
  enable one cycle ahead of its only reader). The fourth changes only the
  order in which the orthonormalizer issues ready projections, so only
  result timing shows it. None of this is proved.
- With the reset LOADING of 4, basis columns outside the users' span keep
  only a few LSB after projection and lose orthogonality (up to about 970
  LSB of 2048, seen with the model). From 0x400 up they stay within about
  4 LSB. The reset value or a note to software is still to be decided.
- At LANES 4 and 6 the orthonormalizer's longer pipeline needs a third
  context, so those settings now run about 17% below their rate.
- The coverage exclusions match by line text, so three covered final
  `else` arms that share a line with an excluded arm are left out too.
- The four-state reset simulation runs on the RTL converted by Yosys, not on
  the gate netlist, whose synthesized reset logic reads some registers as
  the NOR of Q and its inverse, which four-state simulation cannot resolve.
