Abort with the MAC array idle, and the offset between the clocks
================================================================

Two faults of release 1.0.1 were mended in one new run of the flow, so that
the block is laid out and signed off once: an abort while the MAC array
held no work left its lanes out of step with the array, and the crossings
between `clk_core` and `clk_ctrl` were timed with the two clock pins
aligned, while the integration notes let the chip deliver them up to 80 ps
apart.

Abort with the MAC array idle
-----------------------------

`pcu_mac_lane` clears its step state (`busy`, `product`, `phase`, `entry`,
`bank`, the stage valids and `done_valid`) on `flush`, and runs on the MAC
array's gated clock. The gate's enable was the register `clock_on`, loaded
with the array's `work` each cycle. When the array held no work in the
cycle before the flush, the clock was stopped at the flush edge. The lanes
then kept the entry and bank of the last tone group, while the array's
`next_entry`, `next_bank` and `next_lane`, on the free clock, returned to
0. The next sounding either hung, because entry 15 of Y never completed,
or wrote entries to the wrong place.

The gate's enable is now `clock_on || flush || rst`, so every register
that a flush or reset clears is clocked at the edge where the clear acts.
The other gates (`pcu_covar`, `pcu_givens`, `pcu_orth`, `pcu_egress`, and
the scheduler's record and seed gates) were read, and none has a register
behind it that a reset or flush clears.

The bench run `abort_idle` aborts with nothing in flight after one, two and
five tone groups since a reset, and follows each abort with a sounding of
tone groups 0 to 7 with no reset between. It then aborts a sounding whose
tone group 4 is still in the orthonormalizer after the array has finished
it, and follows with two more soundings. Every beat is compared with the
model. `signoff run signoff/pcu.toml --only bench -j 4`:

=================  ===========================================================
RTL                result
=================  ===========================================================
before the mend    FAIL bench 14 of 15. abort_idle: "sounding after the abort
                   after 1 tone group: sounding 1 sent 0 tone groups, waited
                   for 8 (core cycle 3734)"
after the mend     PASS bench 15 of 15, bench_segment_cycles 16382 as before
=================  ===========================================================

With the bench's error limit raised in a scratch copy, the unmended RTL
hung after one and after five tone groups, sent tone groups 1, 2, 4, 5 and
7 with wrong bases after two, and hung again after the late abort. A
Verilator build with LANES = 6, outside sign-off (the bench may not
override parameters), failed every case before the mend and passed after.

Offset between the two clocks
-----------------------------

The functional constraints now give every path between the two clocks an
inter-clock uncertainty of 108 ps for setup and 88 ps for hold, the common
28 ps and 8 ps plus the 80 ps that the chip may leave between the clock
pins, in both directions. The flow constraints source the same clocks, so
the flow repairs these paths' hold with the offset included.

At 3_4_place_resized (SS, ideal clocks, placement parasitics), before any
hold repair:

===================  ===========================================  ========
check                worst path                                   slack ps
===================  ===========================================  ========
ctrl to core setup   u_csr/request_toggle to u_sched/received     +147.5
core to ctrl setup   scan input of u_csr/config_loading[1]        +273.0
ctrl to core hold    u_csr/request_toggle to u_csr/request_copy   +0.2
core to ctrl hold    to u_csr/irq                                 +33.4
===================  ===========================================  ========

The layout run
--------------

`make final` from an empty build folder at 3ede5d9's RTL and constraints
(commits 21d6d31 and 3ede5d9, with the documents of 716ff35 and the make
groups of fc00114), on a 15-core 2.0 GHz 48 GB machine, started 12:46 UTC.
Synthesis to global route took 1 h 18 min; the clock tree stage gave 1,564
hold buffers with setup +10.00 ps and hold +9.88 ps against its 10 ps
margin, and global route 297 more, setup +30.82 ps, hold +9.59 ps, no
overflow. Detailed routing ended with 0 violations in 1 h 8 min 28 s on 10
threads at a peak of 42.8 GB.

The change stage read the block extracted after detailed routing:

- Setup was +4.76 ps at SS, on u_orth/send_pointer through its buffer
  chain to the wd_in pins of the second basis memory. Five end points lay
  below 15 ps, eight below 20 ps.
- 27 pins missed the slew limit. The control clock's root chain was
  trimmed by one swap to a gap of 1.5 ps, which left hold at -0.19 ps, and
  the swaps to LVT took SLVT from 27.77% to 23.47%.
- The repair added one buffer for the slew misses and 82 hold buffers.

Its detailed route of the whole block stopped after 11 min, in the second
optimization pass, with DRT-1231: the scan input
u_orth/g_bank[2].u_multiplier/sum_row[19]$_DFF_P_/SI had no access point.
The stage had not changed that net. Two changes went into the change stage
(commit c2b1084), and it ran again from the routed database:

- The routing stage lists a pin that stops the router with DRT-1231 and
  runs again in a new session that takes up the wire of the listed pin's
  net before the route.
- The setup margin went from 3 to 15 ps, and the repair runs when setup is
  below it, so that the five end points below 15 ps were lifted while the
  stage was adding cells anyway.

The second change stage found the same state before its repair, and after
it setup +18.91 ps, hold +8.07 ps against its 8 ps margin, no slew or
capacitance miss, with new wires estimated: 87 cells added, 176 nets
changed, 93 routed nets taken up.

With the change stage of c2b1084 the routing stage stopped twice more at
the same point, after about 30 min in the second optimization pass: on the
same pin, and then, with that net's old wire taken up, on
u_orth/g_bank[2].u_multiplier/carry_row[22]$_DFF_P_/SI, a flop of the same
cell and orientation 1.08 um above. Pin access found 628 unique instance
patterns on the changed block against 598 in detailed routing. With
1232bbf the routing stage takes up the old wires at the same pin of every
instance of that cell and orientation within 20 um of a listed pin (266 and
7 wires, 449 nets to route), and keeps the list with the change database
that it was found on. For this run the list and the sha1 of 6_0_eco.odb
(60f013e7) beside it came from the stopped attempts, the sha1 file written
by hand since the list predated the key; the change stage ran again for
1232bbf's configuration and wrote the same database. The routing stage then
ended with 0 violations and 0 antenna violations in 2,490 s, 740,124 um of
wire, at a peak of 42.3 GB.

`make stage-table` after the run (elapsed seconds, peak MB, first 20 hex
digits of the database's sha1; the stages up to 5_3 ran once, at 12:46,
the change stages at 17:13)::

    1_2_yosys                        128            620 c9db8485273095b22f11
    1_synth                           15            989 5568a3b1b1ee04769c07
    2_1_floorplan                    185           1406 21a1399e380033abc046
    3_3_place_gp                     416           2451 73e15ccea86425afb8ad
    3_4_place_resized                198           1739 beb3e804a40560138e4e
    3_5_place_dp                     186           1969 874b6b7d90843c64567c
    4_1_cts                          884           2932 0eeae63588741596f71a
    5_1_grt                         1228           4341 d173901cd6fa83db4deb
    5_2_route                       4108          41836 d6ee6f1cdc6a43d54b08
    5_3_fillcell                      26           1304 f7f855a2eed7fc98ddf1
    eco                              379           5057                  N/A
    eco_extract                       73           1354                  N/A
    eco_route                       2530          42306                  N/A
    6_report                         543           4972                  N/A
    6_0_eco                   60f013e7ffa55cc17682
    6_1_fill                  f04a3a848fd1a356ed53
    6_final                   f04a3a848fd1a356ed53

The finishing stage's report gave worst setup slack +18.23 ps over its
corners and no negative slack.

Crossings on the routed block
-----------------------------

`make crossing-paths NUM_CORES=2` on the final netlist with the finishing
stage's extraction (6_final.spef, read at both corners) and the functional
constraints, propagated clocks, 108 ps of setup and 88 ps of hold
uncertainty between the two clocks:

=====================  ==========================================  ========  ========
check                  worst end point                             SS ps     FF ps
=====================  ==========================================  ========  ========
ctrl to core setup     u_sched/armed_loading[11] (register)        +34.8     +368.8
ctrl to core setup     scan_out[4] (port, core output budget)      +16.9     +212.3
ctrl to core hold      u_egress/init_busy (SS), armed_loading[9]   +188.4    +22.0
                       (FF), registers
ctrl to core hold      scan_out[6] (port)                          +153.4    +15.9
core to ctrl setup     scan input of u_csr/config_loading[1]       +204.2    +249.5
core to ctrl hold      u_csr/read_data_inverse[0] (SS), [14] (FF)  +60.1     +5.2
=====================  ==========================================  ========  ========

Every crossing meets setup at SS and hold at SS and FF with the offset
included. The sign-off tool's slack check, with its own extraction at each
corner, gave the same worst setup (+16.9 ps SS, scan_out[4]) and hold
(+5.2 ps FF) over the whole block.

Sign-off
--------

`/usr/bin/time -v make signoff` at fe54fa3's files (1232bbf for every
input of the flow and the checks), started 18:14 UTC, found the flow up to
date and ran the sign-off tool with `--release` beside the four groups of
own checks: 43 min 7 s, peak 15.6 GB resident. The tool's last lines::

    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=1.3739e+05 cell_area_um2=17612
      wire_length_um=7.4012e+05 power_mw=94.441 setup_slack_ns=0.016944
      hold_slack_ns=0.005204 timed_endpoints=57766 ...
    SIGNOFF PASS pcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst slack from the tool's reports (build/pcu/signoff/full/timing):

=====  ========  ========  ========  ========  ========  ========
mode   SS setup  TT setup  FF setup  SS hold   TT hold   FF hold
=====  ========  ========  ========  ========  ========  ========
func   +16.9     +139.4    +199.8    +23.2     +13.9     +5.2
shift  +461.9    +465.3    +466.8    +23.2     +13.9     +7.4
=====  ========  ========  ========  ========  ========  ========

Own checks, all passing with their fault cases: SLVT 23.456% of 139,658
cells; utilization 54.76%; 8 chains of 1,748 to 1,749 flops, all
flushing; clk_core insertion 315.0 ps and skew 79.0 ps at SS (213.9 and
56.3 ps at FF), clk_ctrl 271.0 and 4.4 ps; abutment setup +450.1/+663.9
ps, hold +143.7/+64.7 ps (SS/FF); Liberty views within 0.2 ps at every
corner; bench 15 of 15, coverage 1,451 of 1,451 lines and 527 of 527
branches, mutants 28 of 30 and 19 of 20; power 94.44 mW, IR drop 0.99%
and 0.84%.

The clk_core skew at SS, 79.0 ps against the 80 ps limit, is the closest
figure to its bar; release 1.0.1 had 53.9 ps.

The integration notes take their clock, abutment and view figures from
this run's summary logs (build/pcu/signoff/summary). Lines of
check-clock-tree.log::

    Clock clk_core at the slow corner
      13872 sinks, mean insertion 265.7 ps
    pass clk_core skew: 79.0 ps, from 236.0 to 315.0 ps (limit 80)
    Clock clk_ctrl at the slow corner
      133 sinks, mean insertion 268.8 ps
    pass clk_ctrl skew: 4.4 ps, from 266.6 to 271.0 ps (limit 80)
    Clock clk_core at the fast corner
      13872 sinks, mean insertion 180.0 ps
    pass clk_core skew: 56.3 ps, from 157.6 to 213.9 ps (limit 80)
    Clock clk_ctrl at the fast corner
      133 sinks, mean insertion 163.6 ps
    pass clk_ctrl skew: 4.4 ps, from 161.6 to 165.9 ps (limit 80)

The sign-off tool's mean clock arrival (build/pcu/signoff/full/report.json,
figures clock_arrival_clk_core_func_* and clock_arrival_clk_ctrl_func_*):
clk_core 265.7, 208.8 and 180.0 ps, clk_ctrl 268.8, 202.0 and 163.6 ps at
SS, TT and FF. Lines of check-liberty-views.log, the setup and hold arcs
against the block timed without derate (the derate's share)::

    Without derate at the slow corner: 1440 figures, largest difference of the delay arcs +0.1 ps (clock-to-output-min res_tdata[82] fall)
      setup and hold: 472 figures, mean -21.20 ps, most optimistic -13.89 ps (setup rst_ctrl_n rise), not judged
    Without derate at the typical corner: 1440 figures, largest difference of the delay arcs -0.2 ps (clock-to-output-min res_tuser[1] fall)
      setup and hold: 472 figures, mean -15.86 ps, most optimistic -10.50 ps (setup rst_ctrl_n rise), not judged
    Without derate at the fast corner: 1440 figures, largest difference of the delay arcs +0.1 ps (clock-to-output-min res_tdata[113] fall)
      setup and hold: 472 figures, mean -12.96 ps, most optimistic -8.54 ps (setup rst_ctrl_n rise), not judged
