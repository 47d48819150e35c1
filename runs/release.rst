Release run
===========

Each release is signed off by one `make signoff` from a clean checkout, which
builds the block to GDS (the change stage included), runs `signoff run`
(with --record for release 1.0, with --release for 1.0.1) and every own
check with its fault case, and ends with a summary.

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

Release 1.0.1 run, commit 496463c
---------------------------------

`git clone` of 496463c into a folder beside the locked limits, build/
linked to a new empty folder under /var/cache, then `/usr/bin/time -v make
signoff` on a 15-core 2.0 GHz 48 GB machine, started 20:47 UTC. The flow step
rebuilt every stage from synthesis. For its first two hours the machine
also ran this commit's checks beside it: sign-off's rtl check on a
synthesis of the same RTL (4 jobs, 14 min), the CI source checks (14 min)
and the CI checks after global placement on a copy of this run's
3_3_place_gp.odb (10 min). Those runs slowed synthesis to global route,
which took 7,062 s (1 h 57 min 42 s) against 1 h 31 min in the first run at 0f5c428.

`make stage-table` (elapsed seconds, peak MB, first 20 hex digits of the
database's sha1)::

    build/pcu/logs/asap7/pcu/base
    Log                        Elapsed/s Peak Memory/MB  sha1sum .odb [0:20)
    1_1_yosys_canonicalize            10            154 174b8867718beba70595
    1_2_yosys                        340            623 dc5e779fd30cb59e3704
    1_synth                           39            989 8a18c2c1edf58aaebc6b
    2_1_floorplan                    393           1405 7179c07b75e5646be1f3
    2_2_floorplan_macro               33            872 7179c07b75e5646be1f3
    2_3_floorplan_tapcell             29            798 43abe346c0a46075ca11
    2_4_floorplan_pdn                 32            951 224e87e823f998202dbf
    3_1_place_gp_skip_io              27            804 224e87e823f998202dbf
    3_2_place_iop                     25            886 224e87e823f998202dbf
    3_3_place_gp                     937           2449 1c2229b07f3ec424e7dd
    3_4_place_resized                485           1734 9f6cc6f05bd1b583ac2c
    3_5_place_dp                     449           1971 fb4b4956dd7d5eadaa1c
    4_1_cts                         1858           2946 9dff80e7cb937c4813c6
    5_1_grt                         2405           4383 06ea18b3a359272e781a
    5_2_route                       7076          42172 1820f65667c67d812947
    5_3_fillcell                      31           1303 f6d1473cfa19a2e79821
    eco                              439           3880                  N/A
    eco_extract                      115           1351                  N/A
    eco_route                         36           1380                  N/A
    Total                          14759          42172                     
    build/pcu/logs/asap7/pcu/eco
    Log                        Elapsed/s Peak Memory/MB  sha1sum .odb [0:20)
    6_1_merge                         48           1047                  N/A
    6_report                        1066           4957                  N/A
    Total                           1114           4957                     
    6_0_eco                   3add237ba3a6c0b2fddb
    6_1_fill                  3add237ba3a6c0b2fddb
    6_final                   cb13b03200c72dbb8966

Synthesis gave the same 1_synth.odb as a separate synthesis of the same
commit (8a18c2...), with the five kept registers and their tie cells. What
the later logs say (flow timing with the slow and fast corners loaded;
hold cells counted as cells named hold* in each database by an odb script):

==============  ==========================================================
stage           result
==============  ==========================================================
4_1_cts         5,182 hold cells; setup +11.11 ps, hold +9.59 ps against
                the 10 ps margin
5_1_grt         336 more hold cells (5,518 in all); setup +30.66 ps,
                hold +10.01 ps, 20.58% used, no overflow
5_2_route       0 violations; 1 h 57 min 56 s on 10 threads, 1 h 44 min
                54 s after pin access; router peak 42.2 GB, 43.2 GB
                resident
eco             on the extracted block: setup +15.52 ps, hold +3.82 ps;
                no end point below 0, no cell added or slowed; SLVT from
                28.95% back to 23.21% by swaps to LVT, setup +15.55 ps
eco_route       6_0_eco and 6_1_fill equal (3add23...)
6_report        6_final (cb13b0...)
==============  ==========================================================

The flow step took 15,906 s (4 h 25 min 6 s). Synthesis to global route
took 7,062 s, against 5,460 s in the first run at 0f5c428 on an idle
machine; the tree stage (1,858 against 1,525 s) and global route (2,405
against 1,866 s) shared the machine with the checks above. Detailed
routing, with nothing beside it, took 7,076 s against 6,716 s.

The summary::

    Sign-off summary of build/pcu
    PASS   flow                              15906 s  cp /var/cache/pcu/rel2/src/build/pcu/results/asap7/pcu/eco/6_1_merged.gds /var/cache/pcu/rel2/src/build/pcu/results/asap7/pcu/eco/6_final.gds
    PASS   signoff-run                        4114 s  SIGNOFF PASS pcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS   check-tables                          0 s  python3 rtl/gen_tables.py | cmp - rtl/pcu_tables_pkg.sv
    PASS   check-reset-x                        29 s  PASS: no output is unknown in the 200 idle cycles after reset, payloads only while not valid
    PASS   check-reset-x-fault                  26 s  PASS: the reset check fails when the write response has no reset
    PASS   check-lanes-range                   360 s  PASS: segment_cycles x lanes is at most 49152 at LANES = 4, 5, 6
    PASS   check-lanes-range-fault              15 s  PASS: the rate check fails when the limit is below the measured figure
    PASS   check-survivors                     555 s  PASS: no run meets a trigger, and each of 4 forced triggers is caught
    PASS   check-constant-registers              0 s  PASS: sum_row[23] of the 12 x 12 Booth multiplier is 1 from the first clock edge on
    PASS   check-constant-registers-fault        1 s  PASS: the proof fails on sum_row[22], which is not constant
    PASS   check-floorplan                      51 s  Floorplan check: 0 failures
    PASS   check-floorplan-fault               218 s  PASS: the floorplan check fails on the damaged floorplan
    PASS   check-chains                         15 s  PASS: 8 chains of 1748 to 1749 flops (0.06% apart), every scan flop on exactly one
    PASS   check-chains-fault                   22 s  PASS: the chain check fails on the faulty chains
    PASS   check-scan-flush                    576 s  PASS: all 8 chains flush, 1748 to 1749 flops
    PASS   check-scan-flush-fault              515 s  PASS: the flush fails on the broken chains
    PASS   check-slvt                           10 s  PASS: SLVT is 23.212% of 139480 placed cells, within 25%
    PASS   check-slvt-fault                     44 s  PASS: the SLVT check fails one cell above the limit and passes at it
    PASS   check-clock-tree                    430 s  PASS: clk_core and clk_ctrl within 350 ps of insertion and 80 ps of skew at slow and fast
    PASS   check-clock-tree-fault              144 s  PASS: the clock tree check fails on a memory clock pin behind ten buffers
    PASS   check-abutment                      604 s  PASS: every fb_out_ pin meets its fb_in_ twin, and the forwarded stream meets setup and hold at slow and fast
    PASS   check-abutment-fault                308 s  PASS: the abutment check fails on a moved pin and on a slow stream wire
    PASS   check-liberty-views                2227 s  PASS: the late and early views at slow typical fast are within 10 ps of the routed block under sign-off's derate with no setup or hold figure optimistic, and so is their clock-to-output without derate
    PASS   check-liberty-views-fault            35 s  PASS: the Liberty view check fails on a late and an early view with one arc moved by 20 ps, and on views without derate at slow typical fast
    PASS   views                               275 s  -rw-r--r-- 1 root root      1834 Dec 25 02:04 build/pcu/views/pcu_view_top.v
    PASS   check-views                        1591 s  PASS: every hand-off view reads back and matches the routed block
    PASS   check-views-fault                   469 s  PASS: every view check fails on its damaged view
    Open items in signoff/pending:
    PASS: SIGNOFF PASS and every own check passed

Sign-off's lines of that run::

    signoff 1.6d: pcu (block, asap7); logs in /var/cache/pcu/rel2/build/pcu/signoff/full
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 126 s
    PASS  placement    4 of 4 items passed, 130 s
    PASS  design       14 of 14 items passed, 144 s
    PASS  structure    7 of 7 items passed, 145 s
    PASS  grid         7 of 7 items passed, 203 s
    PASS  bench        14 of 14 items passed, 253 s
    PASS  coverage     8 of 8 items passed, 362 s
    PASS  crossings    4 of 4 items passed, 364 s
    PASS  equiv        6 of 6 items passed, 722 s
    PASS  lvs          7 of 7 items passed, 943 s
    PASS  electrical   13 of 13 items passed, 1628 s
    PASS  macros       11 of 11 items passed, 1633 s
    PASS  parasitics   3 of 3 items passed, 1638 s
    PASS  slack        42 of 42 items passed, 1646 s
    PASS  corners      11 of 11 items passed, 1647 s
    PASS  rtl          7 of 7 items passed, 2162 s
    PASS  exceptions   3 of 3 items passed, 2871 s
    PASS  constrained  19 of 19 items passed, 2872 s
    PASS  clocks       13 of 13 items passed, 2872 s
    PASS  sdc          21 of 21 items passed, 2873 s
    PASS  power        4 of 4 items passed, 3015 s
    PASS  gatesim      20 of 20 items passed, 3235 s
    PASS  routing      6 of 6 items passed, 3317 s
    PASS  ir           2 of 2 items passed, 3800 s
    PASS  mutants      2 of 2 items passed, 4004 s
    PASS  drc          3 of 3 items passed, 4092 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole `make signoff` took 5 h 56 min 55 s (`/usr/bin/time -v`), at a
peak of 43.2 GB resident, against the 5 hours it aims at. The flow step took
4 h 25 min 6 s, about 25 minutes more than on an idle machine because of the
checks beside its first two hours. The steps after it took 1 h 31 min 49 s:
the group of view checks was the longest, with check-liberty-views
(2,227 s) and check-views (1,591 s) sharing the machine with the sign-off
tool's 6 jobs (4,114 s). In the first run at 0f5c428 the sign-off tool
stopped at once, so its groups of checks ran alone and took 60 minutes.
The turnaround target is therefore missed by this run: to meet it the view
checks must run beside the flow's last stages or split across groups, and
the flow must run alone.

Sign-off's record check compared the 20 figures with runs/signoff.csv of
release 1.0 and found each within 2% (setup +15.6 ps against +31.4 ps, a
difference of 1.7% of the period). Figures of the run:

- setup +15.6 ps SS, +147.6 ps TT, +193.6 ps FF; hold +4.3 ps FF,
  +10.7 ps TT, +21.5 ps SS (both modes);
- power 94.33 mW at TT on the workload, IR drop 0.98% (VDD) and 0.84%
  (VSS), both at u_fb_mem2;
- coverage 1,451 of 1,451 lines and 527 of 527 branches; mutants 28 of 30
  and 19 of 20;
- rtl: 7 of 7 items, 41 of 43,343 compare points on random cycles, none of
  them behind the kept registers;
- clk_core at SS mean 273.9 ps (248.1 to 301.9 ps, skew 53.9 ps), at FF
  187.1 ps (166.2 to 214.0 ps, skew 47.8 ps); clk_ctrl mean 274.4 ps SS,
  163.8 ps FF, skew 4.9 and 5.5 ps;
- abutment setup +411.2 / +641.6 ps, hold +160.0 / +73.4 ps (SS / FF);
  Liberty views within 0.2 ps of the block under sign-off's derate, the
  derate's mean share 21.7 ps at SS; SLVT 23.21% of 139,480 placed cells;
  54.72% utilization routed; scan chains of 1,748 to 1,749 flops.

