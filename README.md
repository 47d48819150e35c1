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

The picture is the final routed block, drawn by flow/layout_picture.tcl from
the eco pass's 6_final.odb (runs/closure.rst). The memories are the dark
blocks along the edges, the stream pins the marks on the west and east
edges.

## Release 1.0

Release 1.0 is commit 72fe831, tagged v1.0 on the commit that records its
run. `make signoff NUM_CORES=12 SIGNOFF_JOBS=10` from a clean checkout of
72fe831 (runs/release.rst) gave **SIGNOFF PASS pcu: 28 passed**, the lock
compared, and every own check and its fault case passed: "PASS: SIGNOFF
PASS and every own check passed". The checkout's build/ was linked to the
cache of stage databases, whose input stamps (content hashes) all matched,
so its flow step redid no stage; the databases were made by `make final`
from the same files, synthesis to routing at flow commit 70270b6 and the
change stage at b757fd1 (runs/closure.rst). An earlier release run at
5fe494f failed only the view checks' fault case, on an expectation that
named a cell's old threshold (runs/release.rst).

### Rebuild on a replaced machine

The machine that made the release databases was replaced, and the stage
databases went with it. `make final` from an empty build folder at
ca4b4d6, which pins the flow's thread counts by stage as the release
databases were made, gave the same synthesized netlist (137,454 cells) and
a routable global route (setup +32.3 ps, hold +9.9 ps, no overflow, flow
timing), but its clock tree stage came out differently, so its layout is
not the release's. Detailed routing ended with 0 violations (3 h 14 min,
40.9 GB on 6 threads), and the change stage read routed setup +28.1 ps and
hold -6.7 ps before adding 55 hold buffers. Its detailed route, the
finishing stage and `signoff run` were not completed in the session
(runs/rebuild.rst). The release figures below hold for the release
databases.

### Toward release 1.0.1

A clean `make signoff` must rebuild the signed-off block within a session.
The changes so far, recorded with their runs in runs/turnaround.rst and
not yet carried through a clean release run:

- Detailed routing runs on 10 threads. Its memory follows the windows that
  the router holds per batch, not its threads; the first iteration reached
  30% in 6 min 45 s on 10 threads against 12 min 14 s on 6, at 28.6 GB.
- `make signoff` runs `signoff run --release --record` beside three groups
  of own checks, and `make ci` runs the source checks beside the flow
  (CI 34 min 14 s on a busy machine, against 39 min).
- Every scan chain begins in the core domain, far leaves of the register
  tree get a tap buffer fed by arrival, the flow repairs the scan inputs'
  hold 30 ps early, and the change stage slows cells by threshold before it
  adds any, so that the change stage needs no new wires in the usual case.
- The Liberty views' setup and hold arcs are timed under sign-off's derate,
  and doc/integration.rst says how a chip derates the views.

## RTL freeze

The RTL was frozen at 85ca683 and changed once since, at 9c1e397, for the
closure: a register of its own on every functional output, LOADING reset
0x0400, and the sustained rate at LANES 4 to 6. Each change gives its reason
in its commit. The outline stays the one of RTL freeze, 53% starting
utilization then, now a die of 183.600 x 257.040 um (1.400, core 179.280 x
252.720 um inside a 2.16 um margin).

## Targets and results

Figures come from the release run at 72fe831 (runs/release.rst) unless a
row says otherwise. The rows
marked "flow" are the flow's own timing with the slow and fast corners
loaded.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| setup, func SS/TT/FF | slack >= 0 | +31.4 ps SS, +155.5 ps TT, +201.3 ps FF | signoff slack | met |
| hold, both modes | slack >= 0 | +7.4 ps (FF), +14.0 ps (TT), +20.4 ps (SS, shift) | signoff slack | met |
| placed cells | about 50,000 (first estimate) | 139,489 placed cells; 137,454 at synthesis, 2.8 times the estimate (doc/spec.rst, Planned size) | check-slvt, synthesis report | explained, not padded or cut |
| SLVT share | at most 25% | 23.78% | check-slvt | met |
| outline | die 1.4, 47,100 to 47,700 um2 | 183.600 x 257.040 um, 1.4000, 47,193 um2 | check-floorplan, signoff goals | met |
| utilization | 53% at placement, at most 70% after the tree | 53.6% after the scan swap, 54.69% routed | check-floorplan | met |
| scan chains | 8, within 5% | 1,747 to 1,748 flops, every scan flop on one chain, all 8 flush | check-chains, check-scan-flush | met |
| clock insertion | at most 350 ps | clk_core 310.1 ps, clk_ctrl 277.7 ps (SS, routed) | check-clock-tree | met |
| clock skew | at most 80 ps, memory pins included | clk_core 60.9 ps SS, 52.2 ps FF | check-clock-tree | met |
| control clock | in phase with the core clock | mean 2.9 ps after the core clock's (SS) | check-clock-tree | met |
| signal slew, capacitance, clock slew | Liberty limits, 60 ps clock slew at TT | no violation | signoff electrical, clocks | met |
| routing, DRC, LVS | clean | clean | signoff routing, drc, lvs | met |
| IR drop, power | 2% per rail | within 2% at 94.4 mW | signoff ir, power | met |
| equivalence, gate simulation | proved, passes | proved, passes | signoff equiv, gatesim | met |
| netlist against RTL | proved | 7 of 7 items; 61 of 43,336 points rest on random cycles | signoff rtl | met |
| abutment | pin for pin, forwarded stream timed | 65 of 65 twins; setup +417.1/+645.1 ps, hold +138.6/+66.0 ps (SS/FF) | check-abutment | met |
| Liberty views | within 10 ps of the routed block | largest +0.2 ps SS, -0.1 ps TT, -0.1 ps FF | check-liberty-views | met |
| hand-off views | built by make, read back, each check failing on a damaged view | GDS, LEF, Liberty at SS/TT/FF, netlists, SPEF, stand-alone SDC and pin map built and read back; each check fails on its damaged view | views, check-views, check-views-fault | met |
| sustained rate | segment_cycles x lanes <= 49,152 at LANES 3 to 6 | 49,146 (LANES 3), 49,148, 49,145, 49,152 | signoff bench, check-lanes-range | met |
| orthonormality | 16 LSB | worst 7.62 LSB (workload), 3.40 LSB (reset loading) | signoff bench | met |
| testbench, coverage | every run passes, 90% | every run passes; 1,446 of 1,446 lines, 521 of 521 branches | signoff bench, coverage | met |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; the 3 survivors are equivalent, with assertions | signoff mutants, check-survivors | met |
| four-state reset | no unknown control output | none unknown in 200 cycles | check-reset-x | met |

The first full pass's figures (RTL 85ca683) are in runs/first_pass.rst, the
closure pass's in runs/closure.rst, and one row a run in runs/table.rst.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification (spec.rst), interface (interface.rst), design review (design_review.rst), integration notes (integration.rst) |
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
| `make signoff` | the flow to GDS, then `signoff run --release --record` beside three groups of own checks with their fault cases, ending with a summary (each step's seconds) in which only SIGNOFF PASS and passing checks count |
| `make stage-table` | each stage's time, peak memory and database hash, from its log |
| `make ci` | tables, function, the reset, rate, survivor and constant-register checks and their faults, beside ci-flow and the floorplan fault; this is the test command, and `.ci/run` calls it |

The full sign-off run is `signoff run signoff/pcu.toml --out build/signoff/full`
after `make final` (about 30 minutes on 6 jobs). From synthesis the flow
took about three and a half hours on the machine of the release:
detailed routing 80 minutes and 41 GB on 6 threads, and the change stage's
detailed route 44 minutes and 40 GB. On the 2.0 GHz machine of the rebuild,
the stages before detailed routing took 1 h 45 min and detailed routing
3 h 14 min (runs/rebuild.rst). Detailed routing now runs on 10 threads,
since its memory follows the block's area rather than its threads
(runs/turnaround.rst). Keep nothing large beside it. Pass `-D build=...`
when the flow ran with another `BUILD`.

## Closed and open

Closed: every target in the table. In the closure pass, the rtl check's
1,172 unmatched registers and 27 memory inputs (synthesis folded register
arrays, runs/rtl_check.rst), clock insertion and skew with a buffer of its
own at each memory clock pin, the control clock balanced with routed
parasitics, the two M4 markers at the stacked memories, the slew misses
(runs/electrical.rst), buffers on every scan port, the die's aspect, the
rate at LANES 4 to 6, the reset LOADING, the three survivors shown
equivalent, and the size explained. In the eco pass, hold at the head of
chain 5 and at fb_in_valid, by 37 hold buffers routed along every net's
guides (runs/closure.rst); the rtl check's five constant registers, listed
as recoded by synthesis (runs/rtl_check.rst); and the Liberty views on the
final block (runs/liberty_views.rst). signoff/pending is empty.

Open, and weaknesses that stand without a pending row:

- Hold cells: about 5,000 to 5,700 in every pass, 95% of them on scan
  inputs whose launching flop hangs on another clock leaf. The chains are
  stitched before the tree is built; stitching again by leaf after it was
  not done (runs/turnaround.rst).
- The change stage's detailed route, where new cells are needed, still
  routes the whole block; routing only the changed nets was not done.
- Memory paths rest on the kit's typical-only fakeram timing views, and
  power and IR drop on the memories' assumed power, so those figures are
  estimates (sign-off's notes).
- The Liberty views' arcs come from the same timer as the check's block
  side, so the check confirms the writing rather than an independent model.
  Their setup and hold arcs are scalars at zero input slew and hold the 5%
  derate, which a chip that derates by more must cover by flat timing
  (runs/liberty_views.rst). The views of release 1.0 still have underated
  setup and hold arcs; the new writer was run on the rebuild's routed block.
- The rtl check rests 61 of 43,336 compare points, the five product[23]
  bits among them, on random cycles rather than a proof;
  `make check-constant-registers` proves that sum_row[23] is 1 from the
  first clock edge on.
- The coverage exclusions match whole lines, and Verilator counts three
  covered final `else` arms on the same lines, so those are left out too.
- The four-state reset simulation runs on the RTL converted by Yosys, not on
  the gate netlist, whose reset logic four-state simulation cannot resolve.
- The release run reused the stage databases through their content stamps
  rather than rebuilding from synthesis in its checkout. A rebuild from an
  empty build folder on a replaced machine (runs/rebuild.rst) gave the same
  netlist but a different clock tree, and was not carried
  to sign-off in its session; the flow is therefore not shown to reproduce
  the release layout, only to rebuild one.
- The flow's stages before ca4b4d6 took their thread count from NUM_CORES;
  they are now pinned (8 to global route, 6 from detailed routing on).
