Rebuild on a replaced machine
=============================

The machine that made the release databases was replaced, and its stage
databases went with it. `make final` was started from an empty build folder
at commit ca4b4d6 (the release's files, with the flow's thread counts
pinned by stage: 8 threads to global route, 6 from detailed routing on),
on a machine of 15 cores at 2.0 GHz and 48 GB.

Thread counts
-------------

Before ca4b4d6 every stage took its thread count from NUM_CORES, so a
caller's `make signoff NUM_CORES=12` would have rebuilt the detailed route
and change stage on 12 threads rather than the 6 that the release
databases were made on; detailed routing took 41.5 GB on 8 threads in the
first pass (runs/first_pass.rst), so 12 would come near the machine's
48 GB. The Makefile now pins FLOW_THREADS = 8 and
ROUTE_THREADS = 6 for the stages; NUM_CORES still sets the own checks.

Stages
------

Figures are the flow's own (slow and fast corners loaded), against the
closure pass that the release databases came from (runs/closure.rst).

===================  ===========================  ===========================
stage                closure pass                 rebuild
===================  ===========================  ===========================
synthesis            137,454 cells                137,454 cells, same table by
                                                  unit (flow/size_by_unit.py),
                                                  3 min
placement            n/a                          30 min to detailed placement
clock trees          15 min; setup +12.3 ps,      27 min; setup +11.6 ps, hold
                     hold +10.0 ps                -31.7 ps (one end point left
                                                  by hold repair, RSZ-0064)
global route         18 min; 431 hold buffers,    39 min; 802 hold buffers,
                     setup +30.7 ps, hold         setup +32.3 ps, hold +9.9 ps,
                     +7.3 ps, no overflow,        no overflow, 20.5% used
                     20.5% used
detailed route       80 min, 0 violations,        3 h 14 min, 0 violations
                     40.9 GB on 6 threads         after 7 iterations (32,502,
                                                  3,834, 2,813, 85, 8, 8, 0),
                                                  40.9 GB on 6 threads
change stage,        routed setup +25.6 ps, hold  routed setup +28.1 ps, hold
routed parasitics    -20.1 ps after the control   -6.7 ps; control clock gap
                     clock trim, SLVT 28.09% to   2.1 ps, trimmed with 0
                     23.79%, 37 hold and 2 slew   swaps; SLVT 28.05% to
                     buffers, hold +8.02 ps with  23.76%; 55 hold buffers,
                     new wires estimated, 78      hold +8.02 ps with new wires
                     nets changed                 estimated, 110 nets changed
change stage's       44 min, 0 violations,        not completed in the session
detailed route       39.8 GB on 6 threads
===================  ===========================  ===========================

Synthesis gives the same netlist size, unit by unit. From the clock tree on
the databases differ. The tree stage's log puts the registers from 290.7 to
359.1 ps at SS, mean 318.2 ps (the trial tree of runs/clock_tree.rst, on 4
threads, read 283.8 to 363.4 ps; the closure pass's own line was not
recorded), and its hold repair stopped
with one end point at -31.7 ps: `u_egress/skid_user[6]` (scan input from
`u_sched/seed_data[180]`). Timed on the tree-stage database with the
placement estimate at FF, its leaf buffer `clkbuf_leaf_103_clk_core_regs`
arrives 124.2 ps after its parent `clkbuf_3_0_0_clk_core_regs`, which
stands at (38.2, 116.1) um and drives twelve leaves from y = 17 to
y = 144 um, so the capture clock is 141 ps after the launch clock
(204.9 ps, behind the seed clock gate) and the path misses hold by 83.7 ps
there. Global route's hold repair, on global-route parasitics, fixed it
(+10.0 ps, 802 buffers against 431). Where the two runs first part was not
found: no database of the closure pass is left, and the hash of each
stage's database that the flow's logs give went with the old machine's
build folder. This run's table is kept below, so that a later rebuild can be
compared stage by stage; whether the hash repeats between two runs on one
machine has not been tried.

Each stage log's last table (elapsed seconds, peak memory, the first 20
hex digits of the sha1 of the database the log names)::

    1_synth                           22            990 3bd5cc1239dbd7b6ad48
    2_1_floorplan                    238           1406 1389f32b11d10901617b
    2_2_floorplan_macro               20            874 1389f32b11d10901617b
    2_3_floorplan_tapcell             21            798 d5722c6ffc464651ee4d
    2_4_floorplan_pdn                 25            952 09584d0da1656614f320
    3_1_place_gp_skip_io              20            804 09584d0da1656614f320
    3_2_place_iop                     21            887 09584d0da1656614f320
    3_3_place_gp                     723           2455 1b47e615457f6fa6a06c
    3_4_place_resized                346           1654 2725d452790e08ffda68
    3_5_place_dp                     356           1964 0829365c7af7efe0f6e4
    4_1_cts                         1609           2942 18b0462ca8defb479f54
    5_1_grt                         2314           4323 061cd7fa7505a8bc4476
    5_2_route                      11612          39989 326b890c0c7dbc8843e0
    5_3_fillcell                      39           1304 64490c047daa9ff1720e

What this shows and what it does not
------------------------------------

- `make` rebuilds the block from committed files on a new machine, without
  any stage database, as far as the stage named in the table.
- The rebuild is not the release database: the layouts differ from the
  clock tree on, so the release figures (runs/release.rst) hold for the
  release databases only. The change stage's detailed route, the finishing
  stage and `signoff run` on the result were not completed in the session,
  since detailed routing took 3 h 14 min here against 80 minutes before.
  The change stage's detailed route started at 02:42 UTC and was in its
  first iteration, with 17 GB, when this record was written at 03:10 UTC.
- The tag v1.0 was not in the new checkout and was set again on the
  release commit.
