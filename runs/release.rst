Release run
===========

Release 1.0 is signed off by one `make signoff` from a clean checkout, which
builds the block to GDS (the change stage included), runs `signoff run` with
--record and every own check with its fault case, and ends with a summary.

First release run, commit 5fe494f
---------------------------------

`git clone` of 5fe494f into a folder of its own, build/ linked to the cache
of stage databases, then `make signoff NUM_CORES=6` (17:10 to 19:04 UTC).
Every input stamp (a content hash of what a stage reads) matched, so the
flow step redid no stage and its log is empty. The databases were made by
`make final` from the same files: synthesis to detailed routing at flow
commit 70270b6 from RTL 9c1e397, and the change stage at b757fd1
(runs/closure.rst). That checkout had no locked limits beside it, so sign-off
took the lock item as not applicable. The summary::

    Sign-off summary of build/pcu
    PASS   flow
    PASS   signoff-run                      SIGNOFF PASS pcu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS   check-tables                     python3 rtl/gen_tables.py | cmp - rtl/pcu_tables_pkg.sv
    PASS   check-reset-x                    PASS: no output is unknown in the 200 idle cycles after reset, payloads only while not valid
    PASS   check-reset-x-fault              PASS: the reset check fails when the write response has no reset
    PASS   check-lanes-range                PASS: segment_cycles x lanes is at most 49152 at LANES = 4, 5, 6
    PASS   check-lanes-range-fault          PASS: the rate check fails when the limit is below the measured figure
    PASS   check-survivors                  PASS: no run meets a trigger, and each of 4 forced triggers is caught
    PASS   check-constant-registers         PASS: sum_row[23] of the 12 x 12 Booth multiplier is 1 from the first clock edge on
    PASS   check-constant-registers-fault   PASS: the proof fails on sum_row[22], which is not constant
    PASS   check-floorplan                  Floorplan check: 0 failures
    PASS   check-floorplan-fault            PASS: the floorplan check fails on the damaged floorplan
    PASS   check-chains                     PASS: 8 chains of 1747 to 1748 flops (0.06% apart), every scan flop on exactly one
    PASS   check-chains-fault               PASS: the chain check fails on the faulty chains
    PASS   check-scan-flush                 PASS: all 8 chains flush, 1747 to 1748 flops
    PASS   check-scan-flush-fault           PASS: the flush fails on the broken chains
    PASS   check-slvt                       PASS: SLVT is 23.780% of 139489 placed cells, within 25%
    PASS   check-slvt-fault                 PASS: the SLVT check fails one cell above the limit and passes at it
    PASS   check-clock-tree                 PASS: clk_core and clk_ctrl within 350 ps of insertion and 80 ps of skew at slow and fast
    PASS   check-clock-tree-fault           PASS: the clock tree check fails on a memory clock pin behind ten buffers
    PASS   check-abutment                   PASS: every fb_out_ pin meets its fb_in_ twin, and the forwarded stream meets setup and hold at slow and fast
    PASS   check-abutment-fault             PASS: the abutment check fails on a moved pin and on a slow stream wire
    PASS   check-liberty-views              PASS: every port arc of the late and early views at slow typical fast is within 10 ps of the routed block
    PASS   check-liberty-views-fault        PASS: the Liberty view check fails on a late and an early view with one arc moved by 20 ps
    PASS   views                            -rw-r--r-- 1 root root      1834 Dec 23 18:31 build/pcu/views/pcu_view_top.v
    PASS   check-views                      PASS: every hand-off view reads back and matches the routed block
    FAIL   check-views-fault                make[1]: *** [checks/views.mk:169: check-views-fault] Error 1
    Open items in signoff/pending:
    FAIL: 1 steps did not pass, the design is not signed off

The failed step is the fault case of the view checks. The netlist check
caught the dropped cell (`FAIL cells: 139495 cells, 139496 expected, 1
masters differ {BUFx4_ASAP7_75t_R 2 of 3}`), but the fault case expected the
master `BUFx4_ASAP7_75t_L 9 of 10` of the first pass, and the change stage's
control clock trim had set that cell to RVT. The expectation now accepts the
BUFx4 of any threshold; `make check-views-fault` then passed on the same
views.

Sign-off with the lock, commit 5fe494f
--------------------------------------

`signoff run signoff/pcu.toml -D build=build/pcu --out
build/pcu/signoff/release_lock -j 4 --record` from a checkout of 5fe494f
beside the locked limits, on the same database. It wrote runs/signoff.csv::

    signoff 1.6d: pcu (block, asap7); logs in /var/cache/pcu/build/pcu/signoff/release_lock
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 65 s
    PASS  placement    4 of 4 items passed, 69 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  design       14 of 14 items passed, 97 s
    PASS  grid         7 of 7 items passed, 108 s
    PASS  crossings    4 of 4 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 316 s
    PASS  lvs          7 of 7 items passed, 372 s
    PASS  macros       11 of 11 items passed, 539 s
    PASS  bench        14 of 14 items passed, 668 s
    PASS  coverage     8 of 8 items passed, 694 s
    PASS  power        4 of 4 items passed, 1176 s
    PASS  parasitics   3 of 3 items passed, 1277 s
    PASS  electrical   13 of 13 items passed, 1277 s
    PASS  slack        42 of 42 items passed, 1280 s
    PASS  corners      11 of 11 items passed, 1280 s
    PASS  exceptions   3 of 3 items passed, 1708 s
    PASS  constrained  19 of 19 items passed, 1708 s
    PASS  clocks       13 of 13 items passed, 1708 s
    PASS  sdc          21 of 21 items passed, 1708 s
    PASS  ir           2 of 2 items passed, 2058 s
    PASS  routing      6 of 6 items passed, 2253 s
    PASS  gatesim      20 of 20 items passed, 2320 s
    PASS  rtl          7 of 7 items passed, 2567 s
    PASS  drc          3 of 3 items passed, 2867 s
    PASS  mutants      2 of 2 items passed, 2937 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release run, commit 72fe831
-----------------------------

`git clone` of 72fe831 into a folder beside the locked limits, build/ linked
to the same cache, then `make signoff NUM_CORES=12 SIGNOFF_JOBS=10` (19:08
to 20:56 UTC). The input stamps matched again, so the flow step redid
no stage. Sign-off compared the lock and wrote runs/signoff.csv, whose
figures equal the first release run's. The summary::

    Sign-off summary of build/pcu
    PASS   flow
    PASS   signoff-run                      SIGNOFF PASS pcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS   check-tables                     python3 rtl/gen_tables.py | cmp - rtl/pcu_tables_pkg.sv
    PASS   check-reset-x                    PASS: no output is unknown in the 200 idle cycles after reset, payloads only while not valid
    PASS   check-reset-x-fault              PASS: the reset check fails when the write response has no reset
    PASS   check-lanes-range                PASS: segment_cycles x lanes is at most 49152 at LANES = 4, 5, 6
    PASS   check-lanes-range-fault          PASS: the rate check fails when the limit is below the measured figure
    PASS   check-survivors                  PASS: no run meets a trigger, and each of 4 forced triggers is caught
    PASS   check-constant-registers         PASS: sum_row[23] of the 12 x 12 Booth multiplier is 1 from the first clock edge on
    PASS   check-constant-registers-fault   PASS: the proof fails on sum_row[22], which is not constant
    PASS   check-floorplan                  Floorplan check: 0 failures
    PASS   check-floorplan-fault            PASS: the floorplan check fails on the damaged floorplan
    PASS   check-chains                     PASS: 8 chains of 1747 to 1748 flops (0.06% apart), every scan flop on exactly one
    PASS   check-chains-fault               PASS: the chain check fails on the faulty chains
    PASS   check-scan-flush                 PASS: all 8 chains flush, 1747 to 1748 flops
    PASS   check-scan-flush-fault           PASS: the flush fails on the broken chains
    PASS   check-slvt                       PASS: SLVT is 23.780% of 139489 placed cells, within 25%
    PASS   check-slvt-fault                 PASS: the SLVT check fails one cell above the limit and passes at it
    PASS   check-clock-tree                 PASS: clk_core and clk_ctrl within 350 ps of insertion and 80 ps of skew at slow and fast
    PASS   check-clock-tree-fault           PASS: the clock tree check fails on a memory clock pin behind ten buffers
    PASS   check-abutment                   PASS: every fb_out_ pin meets its fb_in_ twin, and the forwarded stream meets setup and hold at slow and fast
    PASS   check-abutment-fault             PASS: the abutment check fails on a moved pin and on a slow stream wire
    PASS   check-liberty-views              PASS: every port arc of the late and early views at slow typical fast is within 10 ps of the routed block
    PASS   check-liberty-views-fault        PASS: the Liberty view check fails on a late and an early view with one arc moved by 20 ps
    PASS   views                            -rw-r--r-- 1 root root      1834 Dec 23 20:22 build/pcu/views/pcu_view_top.v
    PASS   check-views                      PASS: every hand-off view reads back and matches the routed block
    PASS   check-views-fault                PASS: every view check fails on its damaged view
    Open items in signoff/pending:
    PASS: SIGNOFF PASS and every own check passed

Sign-off's lines of that run::

    signoff 1.6d: pcu (block, asap7); logs in /var/cache/pcu/build/pcu/signoff/full
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 60 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  structure    7 of 7 items passed, 81 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  bench        14 of 14 items passed, 92 s
    PASS  grid         7 of 7 items passed, 95 s
    PASS  coverage     8 of 8 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 230 s
    PASS  crossings    4 of 4 items passed, 408 s
    PASS  lvs          7 of 7 items passed, 443 s
    PASS  electrical   13 of 13 items passed, 447 s
    PASS  parasitics   3 of 3 items passed, 449 s
    PASS  slack        42 of 42 items passed, 453 s
    PASS  corners      11 of 11 items passed, 453 s
    PASS  macros       11 of 11 items passed, 648 s
    PASS  gatesim      20 of 20 items passed, 670 s
    PASS  power        4 of 4 items passed, 724 s
    PASS  exceptions   3 of 3 items passed, 822 s
    PASS  constrained  19 of 19 items passed, 823 s
    PASS  clocks       13 of 13 items passed, 823 s
    PASS  sdc          21 of 21 items passed, 823 s
    PASS  mutants      2 of 2 items passed, 1103 s
    PASS  ir           2 of 2 items passed, 1180 s
    PASS  drc          3 of 3 items passed, 1205 s
    PASS  rtl          7 of 7 items passed, 1376 s
    PASS  routing      6 of 6 items passed, 1434 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.0.1, first run at commit 0f5c428
------------------------------------------

`git clone` of 0f5c428 into a folder beside the locked limits, build/
linked to a new empty folder under /var/cache, then `make signoff` on a
15-core 2.0 GHz 48 GB machine, started 14:41 UTC. The flow step rebuilt
every stage from synthesis and passed in 13,343 s (3 h 42 min). The stage
logs gave (elapsed seconds, database sha1's first hex digits):

==============  =======  ===========  ==========================================
stage           seconds  sha1         what the log says
==============  =======  ===========  ==========================================
synthesis to    5,460    n/a          1 h 31 min in all
global route
4_1_cts         1,525    6bead8       4,997 hold cells, hold +9.90 ps against
                                      the 10 ps margin, setup +13.94 ps
5_1_grt         1,866    f5acce       382 more hold cells, setup +30.18 ps,
                                      hold +10.01 ps, 20.53% used, no overflow
5_2_route       6,716    n/a          0 violations, 1 h 39 min 33 s after pin
                                      access on 10 threads, peak 41.5 GB
                                      (42.5 GB resident)
eco             374      n/a          hold +3.97 ps, setup +25.35 ps on the
                                      extracted block, no cell added
eco_route       27       aec98f       6_0_eco and 6_1_fill equal
6_report        804      f57e65       6_final
==============  =======  ===========  ==========================================

The placed databases from 3_5 on differ from Run A's (runs/turnaround.rst)
at the same inputs and thread counts by the orientation of one inverter
(u_orth.g_lane[2].u_second._3075_), so detailed placement does not repeat
bit for bit and every later hash differs between the two runs.

The sign-off step stopped at once: "SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of its own". The tool refuses
--release and --record in one run, which the Makefile passed together, so
the whole `make signoff` (4 h 42 min 16 s) ended with the sign-off step
failed and all 27 own steps passed. `make signoff` now passes --release
alone and `make signoff-record` writes the record in a run of its own.

`signoff run --release -j 6` by hand in the same checkout on the same
database (62.6 min) gave::

    SIGNOFF FAIL pcu: 28 passed; failed: rtl

The record check compared all 20 figures with runs/signoff.csv of release
1.0 and found each within 2%. rtl stopped with an error: "nothing behind
[[retimed]] changed in the random cycles", the points being product[23] of
the five 12 x 12 Booth multipliers, which read the five sum_row[23]
registers that synthesis recoded as the constant 1. A second `--only rtl`
on the same block gave the same error (812 s). Release 1.0's block had
passed with the same entry, its random runs having reached the points.

Figures of that run (sign-off's report, the own checks' logs):

- setup +25.4 ps SS, +136.4 ps TT, +180.9 ps FF; hold +2.9 ps FF,
  +14.3 ps TT, +24.2 ps SS;
- power 94.46 mW, IR drop 0.98% and 0.84% of the two rails;
- coverage 1,451 of 1,451 lines, 527 of 527 branches; mutants 28 of 30 and
  19 of 20;
- clk_core at SS mean 270.1 ps (244.4 to 310.1 ps, skew 65.7 ps), at FF
  183.6 ps (164.8 to 218.3 ps, skew 53.5 ps); clk_ctrl mean 275.1 ps SS,
  164.9 ps FF;
- abutment setup +419.4 / +645.6 ps, hold +118.0 / +49.5 ps (SS / FF);
  Liberty views within 0.2 ps of the block; SLVT 23.79% of 139,473 placed
  cells; 54.70% utilization routed.

The fix, in the next release run: flow/synth_memories.tcl loads sum_row[23]
of those five multipliers from a tie cell (flow/keep_top_bit.v), so that
synthesis keeps the registers by their RTL names, and the [[retimed]]
entry is removed (runs/rtl_check.rst).
