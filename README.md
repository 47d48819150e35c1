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

The picture is the routed block of the release 1.1 run, drawn by
flow/layout_picture.tcl from its 6_final.odb (runs/abort_and_clocks.rst). The
memories are the dark blocks along the edges, the stream pins the marks on
the west and east edges.

## Release 1.1

**Release 1.1 is signed off.** It is commit 1232bbf for every file that
builds and judges the block; the later commits add the crossing report,
the layout picture and the records. `make final` built the block from an
empty build folder (the change stages run three times while they were
mended, runs/abort_and_clocks.rst), and `/usr/bin/time -v make signoff`
then found the flow up to date and gave **SIGNOFF PASS pcu: 29 passed**
with `--release` (the lock compared, the record within 2% of release
1.0.1's, nothing open), every own check and its fault case passing: "PASS:
SIGNOFF PASS and every own check passed", in 43 min 7 s at a peak of
15.6 GB resident.

Release 1.1 mends two faults of release 1.0.1 and is laid out again in one
run from synthesis (runs/abort_and_clocks.rst):

- An abort while the MAC array held no work left the MAC lanes out of step
  with the array, since the lanes clear their step state on the flush but
  their gated clock was stopped at that edge. The next sounding hung or
  sent wrong bases. The array's clock gate now also opens on flush and
  reset (commit 21d6d31). The bench run `abort_idle` failed on the old RTL
  and passes on the new one, with the sustained rate unchanged.
- The crossings between `clk_core` and `clk_ctrl` were timed with the two
  clock pins aligned, while the integration notes let either clock arrive
  up to 80 ps before or after the other. The functional constraints now add
  that offset to every path between the two clocks in both directions, as
  108 ps of setup and 88 ps of hold uncertainty (commit 3ede5d9), and the
  flow repairs hold with it.
- The change stage routes again past a pin that loses its access point,
  taking up the old wires at the same pin of its neighbours, and repairs
  setup to a 15 ps margin (commits c2b1084 and 1232bbf).
- The specification, interface and integration notes state STATUS[15:8],
  the lone tone group's conditions, the orthonormality bound's scope, the
  reset edges and width, SENT timing, ignored bits, the responses during a
  core reset and an arm's window as the RTL has them (commit 716ff35).

No change script or metal patch stands outside the flow: the change stage
(flow/eco.tcl, flow/eco_route.tcl) runs in every `make final`.

After release 1.1 the bench gained the run `abort_busy`, 64 aborts at
consecutive core cycles while every unit is busy, and the project the check
`check-bench-faults` (commit 7ab7374, runs/bench_faults.rst). A one-line
fault, the MAC lane's t4_valid left out of the flush, passed every earlier
run; it fails abort_busy. The RTL is unchanged. The release 1.1 sign-off run
predates the new run. `/usr/bin/time -v make signoff` at b496c15 then
rebuilt release 1.1's inputs (RTL, constraints and flow of 1232bbf) in one
run from a build folder that held only their synthesis. It gave **SIGNOFF
PASS pcu: 29 passed** with `--release`, gatesim 24 of 24 with abort_busy on
both netlists, and every own check with its fault case passing, in 4 h 12
min 11 s at a peak of 42.9 GB (runs/bench_faults.rst). Every database to
6_0_eco has the release 1.1 run's sha1. The change stage's route stopped
once at a pin without an access point and routed on its second attempt, so
6_final differs: setup +16.8 ps at SS, clk_core skew 79.4 ps at SS. The
figures below stay release 1.1's.

## Release 1.0.1

**Release 1.0.1 is signed off.** It is commit 496463c, tagged v1.0.1 on
the commit that records its run. `/usr/bin/time -v make signoff` from a
clean checkout of 496463c, build/ linked to a new empty folder, rebuilt
every stage from synthesis and gave **SIGNOFF PASS pcu: 29 passed** with
`--release` (the lock compared, the record within 2%, nothing open), and
every own check and its fault case passed: "PASS: SIGNOFF PASS and every
own check passed" (runs/release.rst). The run took 5 h 56 min 55 s at a
peak of 43.2 GB resident, against the 5 hours aimed at; see Closed and
open.

Changes since release 1.0, each recorded with its runs:

- Synthesis keeps the five constant sum_row[23] registers of the 12 x 12
  Booth multipliers by name, loading the bit from a tie cell, so that
  sign-off's rtl check pairs them with the RTL (runs/rtl_check.rst). The
  first 1.0.1 run, at 0f5c428, failed rtl on the `[[retimed]]` entry that
  stood for them before (runs/release.rst).
- Detailed routing runs on 10 threads. Its memory follows the windows that
  the router holds per batch, not its threads (runs/turnaround.rst).
- Every scan chain begins in the core domain, far leaves of the register
  tree get a tap buffer fed by arrival, the flow repairs the scan inputs'
  hold 30 ps early, and the change stage slows cells by threshold before it
  adds any, so that the change stage needs no new wires in the usual case
  (runs/turnaround.rst).
- The Liberty views' setup and hold arcs are timed under sign-off's derate,
  and doc/integration.rst says how a chip derates the views
  (runs/liberty_views.rst).
- `make signoff` runs `signoff run --release` beside three groups of own
  checks; the tool writes the record of figures only in a run of its own,
  `make signoff-record`. `make ci` runs the source checks beside the flow.

## Release 1.0

Release 1.0 is commit 72fe831, tagged v1.0 on the commit that records its
run (6b33219). `make signoff NUM_CORES=12 SIGNOFF_JOBS=10` from a clean
checkout of 72fe831 gave SIGNOFF PASS pcu: 28 passed, with every own check
and its fault case passing (runs/release.rst). Its build/ was linked to a
cache of stage databases whose input stamps all matched, so that run
rebuilt no stage, and those databases were lost when the machine was
replaced. A rebuild from an empty build folder at ca4b4d6 gave the same
synthesized netlist but a different clock tree (runs/rebuild.rst), which
is why release 1.0.1 rebuilds and signs off in one run. The figures of
release 1.0 stay in runs/release.rst, runs/closure.rst and runs/table.rst.

## RTL freeze

The RTL was frozen at 85ca683 and changed twice since: at 9c1e397, for the
closure (a register of its own on every functional output, LOADING reset
0x0400, and the sustained rate at LANES 4 to 6), and at 21d6d31, where the
MAC array's clock gate was made to open on flush and reset. Each change
gives its reason in its commit. The outline stays the one of RTL freeze,
53% starting utilization then, now a die of 183.600 x 257.040 um (1.400,
core 179.280 x 252.720 um inside a 2.16 um margin).

## Targets and results

Figures come from the release 1.1 run, `make signoff` on the block that
`make final` built at 1232bbf (runs/abort_and_clocks.rst), unless a row
says otherwise.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| setup, func SS/TT/FF | slack >= 0 | +16.9 ps SS, +139.4 ps TT, +199.8 ps FF | signoff slack | met |
| hold, both modes | slack >= 0 | +5.2 ps (FF), +13.9 ps (TT), +23.2 ps (SS) | signoff slack | met |
| crossings between the clocks | timed with either clock up to 80 ps before or after the other (integration notes, Clocks) | worst setup +16.9 ps SS (into scan_out[4]), worst hold +5.2 ps FF (into u_csr/read_data_inverse[14]), with 108 ps and 88 ps of uncertainty | signoff slack, make crossing-paths | met |
| placed cells | about 50,000 (first estimate) | 139,658 placed cells, 2.8 times the estimate (doc/spec.rst, Planned size) | check-slvt | explained, not padded or cut |
| SLVT share | at most 25% | 23.46% | check-slvt | met |
| outline | die 1.4, 47,100 to 47,700 um2 | 183.600 x 257.040 um, 1.4000, 47,193 um2 | check-floorplan, signoff goals | met |
| utilization | 53% at placement, at most 70% after the tree | 54.76% routed | check-floorplan | met |
| scan chains | 8, within 5% | 1,748 to 1,749 flops, every scan flop on one chain, all 8 flush | check-chains, check-scan-flush | met |
| clock insertion | at most 350 ps | clk_core 315.0 ps, clk_ctrl 271.0 ps (SS, routed) | check-clock-tree | met |
| clock skew | at most 80 ps, memory pins included | clk_core 79.0 ps SS, 56.3 ps FF; clk_ctrl 4.4 ps | check-clock-tree | met, 1 ps inside the limit at SS |
| control clock | in phase with the core clock | trimmed at the change stage to a 1.5 ps gap at the root chain (SS); the registers' spans 236.0 to 315.0 ps (core) and 266.6 to 271.0 ps (control) at SS | check-clock-tree, flow log | met |
| signal slew, capacitance, clock slew | Liberty limits, 60 ps clock slew at TT | no violation | signoff electrical, clocks | met |
| routing, DRC, LVS | clean | clean | signoff routing, drc, lvs | met |
| IR drop, power | 2% per rail | 0.99% and 0.84% at 94.44 mW | signoff ir, power | met |
| equivalence, gate simulation | proved, passes | proved, passes | signoff equiv, gatesim | met |
| netlist against RTL | proved | 7 of 7 items; 41 of 43,343 points rest on random cycles | signoff rtl | met |
| abutment | pin for pin, forwarded stream timed | 65 of 65 twins; setup +450.1/+663.9 ps, hold +143.7/+64.7 ps (SS/FF) | check-abutment | met |
| Liberty views | within 10 ps of the routed block | largest -0.1 ps SS, +0.2 ps TT, -0.1 ps FF under sign-off's derate, no setup or hold figure optimistic | check-liberty-views | met |
| hand-off views | built by make, read back, each check failing on a damaged view | GDS, LEF, Liberty at SS/TT/FF, netlists, SPEF, stand-alone SDC and pin map built and read back; each check fails on its damaged view | views, check-views, check-views-fault | met |
| sustained rate | segment_cycles x lanes <= 49,152 at LANES 3 to 6 | 49,146 (LANES 3), 49,148, 49,145, 49,152 | signoff bench, check-lanes-range | met |
| orthonormality | 16 LSB | worst 7.62 LSB (workload), 3.40 LSB (control reset test, with a sounding at the reset loading), both with random records at loadings 0x0200 to 0x1000; 17.9 LSB at 0x0400 and 30.7 LSB at 0x0200 when the active users send the same angles (specification, Orthonormality) | signoff bench | met for random records, not when the active users send the same angles |
| testbench, coverage | every run passes, 90% | every run passes; 1,451 of 1,451 lines, 527 of 527 branches | signoff bench, coverage | met |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; the survivors are equivalent, with assertions | signoff mutants, check-survivors | met |
| four-state reset | no unknown control output | none unknown in 200 cycles | check-reset-x | met |

The first full pass's figures (RTL 85ca683) are in runs/first_pass.rst, the
closure pass's in runs/closure.rst, release 1.0's in runs/release.rst, and
one row a run in runs/table.rst.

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
| `make check-lanes-range`, `check-survivors`, `check-constant-registers`, `check-bench-faults` | the rate at LANES 4, 5 and 6, the equivalent survivors' triggers, the proof that the registers synthesis would fold are constant, and each one-line fault of tests/cases/bench_faults.json failing the bench run written for it |
| `make views`, `check-views`, `check-views-fault` | the hand-off views from the final database, read back by OpenROAD, OpenSTA and KLayout, and their damaged copies |
| `make signoff` | the flow to GDS, then `signoff run --release` beside four groups of own checks (RTL, layout, Liberty views, other views) with their fault cases, ending with a summary (each step's seconds) in which only SIGNOFF PASS and passing checks count |
| `make signoff-record` | `signoff run --record` on the built block, in a run of its own, to write runs/signoff.csv after a change that moves the figures |
| `make stage-table` | each stage's time, peak memory and database hash, from its log |
| `make crossing-paths` | the worst setup and hold path each way between `clk_core` and `clk_ctrl` at SS and FF on the final block, a report for the run records |
| `make ci` | tables, function, the reset, rate, survivor, constant-register and bench-fault checks and their faults, beside ci-flow and the floorplan fault; this is the test command, and `.ci/run` calls it |

The sign-off run alone is `signoff run signoff/pcu.toml --out build/signoff/full`
after `make final`. In the release 1.0.1 run, from an empty build folder on a
15-core 2.0 GHz 48 GB machine, the flow took 4 h 25 min (synthesis to global route
1 h 58 min with other runs beside it, detailed routing 1 h 58 min on 10
threads at 42.2 GB, the change stage 10 min, the finishing stage 19 min) and
the sign-off tool and own checks after it 1 h 32 min, 5 h 57 min in all (runs/release.rst). Detailed routing
runs on 10 threads and takes about 42 GB, since its memory follows the
block's area rather than its threads (runs/turnaround.rst): keep nothing
large beside it. Pass `-D build=...` when the flow ran with another `BUILD`.

## Closed and open

Figures here come from the release 1.1 run at 1232bbf
(runs/abort_and_clocks.rst) unless a line names another run.

Closed: every target in the table. In the closure pass, the rtl check's
1,172 unmatched registers and 27 memory inputs (synthesis folded register
arrays, runs/rtl_check.rst), clock insertion and skew with a buffer of its
own at each memory clock pin, the control clock balanced with routed
parasitics, the two M4 markers at the stacked memories, the slew misses
(runs/electrical.rst), buffers on every scan port, the die's aspect, the
rate at LANES 4 to 6, the reset LOADING, the three survivors shown
equivalent, and the size explained. For release 1.0.1, a clean `make
signoff` within a session (5 h 57 min, over the 5 hours aimed at), hold at its cause (no hold cell and no wire added in the change stage), the
Liberty views for a derated top (runs/liberty_views.rst), and the rtl
check's five constant registers kept by name (runs/rtl_check.rst).
For release 1.1, an abort with the MAC array idle (bench run
`abort_idle`), the crossings timed with the 80 ps offset that the
integration notes allow, and the documents' false or silent statements on
registers, resets and the orthonormality bound. After release 1.1, an
abort at every core cycle of the tone group period while the MAC array
computes (bench run `abort_busy`, check-bench-faults). signoff/pending is
empty.

Open, and weaknesses that stand without a pending row:

- Release 1.1 itself was not built by one `make signoff` from an empty
  folder: the change stages were run three times while they were mended
  (runs/abort_and_clocks.rst). Its inputs were built in one run at b496c15
  after `make synth`, to SIGNOFF PASS, with the same databases to 6_0_eco
  and another 6_final (runs/bench_faults.rst).
- clk_core skew at SS is 79.0 ps against the 80 ps limit in release 1.1,
  and 79.4 ps in the run at b496c15 (53.9 ps in release 1.0.1): met, with
  under 1 ps to spare.
- The change stage's routing stopped at scan inputs whose access points
  moved after the swaps to LVT. Taking up the old wires at the same pin of
  neighbouring flops of the same cell and orientation got past it on this
  block; whether that radius serves another layout was not tried.
- Turnaround: the release 1.0.1 `make signoff` took 5 h 57 min, not under 5
  hours. The flow step took 4 h 25 min, about 25 minutes of it lost to
  checks run beside its first two hours; the steps after it took 1 h
  32 min, the group of view checks (check-liberty-views 37 min,
  check-views 27 min) being the longest beside the sign-off tool's 6 jobs
  (69 min). Running the view checks in more groups, or beside the finishing
  stage, was not done. The run at b496c15 took 4 h 12 min after a 3 min
  24 s synthesis (flow 3 h 33 min with the change stage's route run twice,
  the sign-off tool 40 min), under the 5 hours (runs/bench_faults.rst).

- Hold cells: 5,182 after the tree stage and 5,518 after global route, most of them on scan inputs whose launching flop
  hangs on another clock leaf. The chains are stitched before the tree is
  built; stitching again by leaf after it was not done
  (runs/turnaround.rst).
- The change stage's detailed route, where new cells are needed, still
  routes the whole block; routing only the changed nets was not done. The
  release run did not need new cells there.
- Detailed placement does not repeat bit for bit: two runs at the same
  inputs and thread counts differed in one inverter's orientation at
  3_5_place_dp, and so in every later database (runs/release.rst). A
  clean run rebuilds a block that signs off, not always the same bytes; the
  run at b496c15 did repeat release 1.1's databases up to 6_0_eco.
- CI took 24 min 8 s from a clean clone of dc1c7ba with an empty HOME
  (`.ci/run`, "ci: PASS"), 22 min 2 s at 7ab7374 (runs/bench_faults.rst),
  18 min 18 s at 1798dce
  and 24 min 5 s at 6e6199b, against the 20 minutes it aims at.
- Memory paths rest on the kit's typical-only fakeram timing views, and
  power and IR drop on the memories' assumed power, so those figures are
  estimates (sign-off's notes).
- The Liberty views' arcs come from the same timer as the check's block
  side, so the check confirms the writing rather than an independent model.
  Their setup and hold arcs are scalars at zero input slew and hold the 5%
  derate, which a chip that derates by more must cover by flat timing
  (runs/liberty_views.rst).
- The rtl check rests 41 of 43,343 compare points on random cycles
  rather than a proof.
- The coverage exclusions match whole lines, and Verilator counts three
  covered final `else` arms on the same lines, so those are left out too.
- The four-state reset simulation runs on the RTL converted by Yosys, not on
  the gate netlist, whose reset logic four-state simulation cannot resolve.
- No run applies a core reset of the specification's minimum width (reset
  pin low for two core cycles, four reset edges in the domain) while the
  MAC array computes. With t4_valid's clear removed, such a reset on the
  right cycle would also leave a lane reporting an entry done, as the abort
  does in abort_busy; this is reasoned from the RTL, not simulated
  (runs/bench_faults.rst).
- The bench has 12 runs, the most that the sign-off tool takes, so a test
  for a further fault must go into one of them.
