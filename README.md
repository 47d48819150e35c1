# Possumhaw-PCU

Possumhaw-PCU (`pcu`) is a four-antenna multi-user beamforming precoder
with subspace tracking. It stores the compressed beamforming feedback of up
to four users, rebuilds their steering vectors, forms their SNR-weighted
covariance, multiplies it into the basis of the previous sounding and
orthonormalizes the result into a new 4x4 basis, which it stores and sends
to the transmit precoder. It is hardened in ASAP7 at 1.0625 GHz (SS) as one
flat hard macro with seven SRAMs, and four instances are abutted in a row on
a Wi-Fi 7 access-point chip, one per 80 MHz segment.

![Placed layout (placement density)](runs/pcu_placed.png)

The picture is the placement density after detailed placement in the run
recorded in runs/lanes_three.rst, drawn by flow/layout_picture.tcl. The user
memories are in the north-west, the basis memories along the south edge.

The design is **not signed off**. It has been taken through placement
only, and the items below are open.

## Targets and results

Figures come from the runs named in runs/ and were made on the RTL of
commit 85ca683 (LANES = 3) unless the row says otherwise. Placement
timing is the functional mode at SS with placement parasitics, ideal clocks,
5% derates and 28 ps uncertainty.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| core clock at SS, placed | 1.0625 GHz, within 47 ps | WNS +17.1 ps, TNS 0 | lanes_three | met at placement |
| placed cells | about 50,000 (estimate) | 131,264, 13,737 flops | lanes_three | 2.6 times the estimate |
| LANES | 3 to 6, nearest the size | 3 (122,176 cells against 127,894 at 4) | first_synthesis, lanes_three | closed |
| outline | 1.4 aspect, 53% | 180.1 x 252.7 um, 52% placed | lanes_three | met at placement |
| sustained rate | segment_cycles x lanes <= 49,152 | 16,382 x 3 = 49,146 | signoff bench | met |
| latency, back-to-back soundings | recorded | 16,637 and 16,382 cycles | signoff bench | recorded |
| testbench | every run passes | 10 of 10 runs | signoff bench | met |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20, 4 survivors | signoff mutants | bars met, survivors open |
| SLVT share | at most 25% | 28.0% at placement | lanes_three | open |
| hold at SS and FF | met | not repaired yet | | open |
| scan chains | 8, within 5% | 8 stitched, 1,716 to 1,717 flops | ci-flow | stitched, not flushed |
| clock trees | insertion <= 350 ps, skew <= 80 ps | not built yet | | open |
| routing, GDS, DRC, LVS | clean | not run yet | | open |
| IR drop | 2% per rail | not run yet | | open |
| Liberty views, abutment | within 10 ps, pin for pin | not made yet | | open |

The testbench and mutant figures come from `signoff run --only
design,bench,mutants` on the RTL of 85ca683 with the testbench of the commit
that added the survivor tests. The early sign-off run (placement, exceptions, constrained, sdc)
and the floorplan check pass in `make ci`, which took 20.5 minutes from a
clean checkout of commit c659103 on 8 cores.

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
platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD and Verilator 5.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages, each saved as a database in build/pcu/ and redone when its inputs change |
| `make function` | `signoff run signoff/pcu.toml --only lock,design,bench,mutants` |
| `make ci-flow` | synthesis through global placement, the early sign-off run and the floorplan check |
| `make check-floorplan-fault` | shows that the floorplan check fails on a damaged floorplan |
| `make ci` | all of the above; this is the test command, and `.ci/run` calls it |

## Closed and open

Closed: the specification, interface and review table; the full RTL at
LANES = 3; constraints for both modes; the floorplan, power grid, scan swap
and stitch and the flow through placement.

Open:

- The block is 2.6 times the planned size. The orthonormalizer alone is
  about 50,000 cells, with twelve 17x13 multipliers for its projections and
  eight 16x16 for norms and scaling, and each MAC lane's operand selects are
  wide. LANES = 3 is the nearest setting, and the function was not cut.
- SLVT is 28.0% of the placed cells (limit 25%). A swap to RVT on paths with
  slack is not written yet.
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
- Clock trees, routing, GDS and the full `signoff run` have not been run, so
  every layout, timing and deck check stands in signoff/pending. The
  project's own scan flush, four-state reset simulation, insertion and skew,
  abutment and Liberty checks are not written yet.
