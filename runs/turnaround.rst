Turnaround and hold at its cause
================================

A clean `make signoff` rebuilds every stage, and on the 2.0 GHz machines
that now run the flow it took about eight hours: synthesis to global route
1 h 45 min, detailed routing 3 h 14 min on 6 threads at 40.9 GB, the change
stage's detailed route about as long again, then the sign-off run and the
own checks one after another (runs/rebuild.rst). This record covers what
was found in the logs and changed for a run that fits a session.

Detailed routing memory
-----------------------

Experiments started detailed routing on the rebuild's global route
(`5_1_grt.odb`, identical to a clean run's) in build folders of their own
and were stopped in the first iteration. The router's log and a sampler of
its resident memory read:

==============================  ============  =============  =============
run                             after track   10% of         20% of
                                assignment    iteration 0    iteration 0
==============================  ============  =============  =============
rebuild, glibc, 6 threads       4.4 GB        12.9 GB        24.0 GB
jemalloc preloaded, 6 threads   2.7 GB        12.1 GB        22.7 GB
M2 to M6, glibc, 6 threads      4.2 GB        12.8 GB        23.9 GB
==============================  ============  =============  =============

With jemalloc the growth was the same, so the router holds the memory
rather than losing it to fragmentation. No violation is found before 30%,
and nothing in the log ties the growth to a region, a net or a cell type.
The router cuts the block into windows of 7 x 7 global route cells (322 x
450 cells of 0.57 um, about 3,000 windows). Its violation count changes
only at 30, 60, 80 and 100% of an iteration, which fits a walk in four
batches of about 750 windows each, spread over the whole block, with a
batch's windows kept until the batch ends. The memory rises through the
first batch (4.4 to 28 GB by 30%) and then only by 9 GB over the other
three, whose windows reuse what the first freed. The peak therefore
follows the number of windows in a batch, that is the block's area, and
hardly the thread count: the first pass took 41.5 GB on 8 threads and the
rebuild 40.9 GB on 6. About 30 MB a window is held until its batch ends.

M7 carried 243 um of the 733,000 um of wire after the first iteration, but
adds its 64 nm tracks to every window, so a routing graph without it should
be smaller. A global route on M2 to M6 from the rebuild's tree-stage
database (no overflow, 23.3% used) was routed in detail with the layers set
to M2 to M6, and read 12.8, 23.9 and 27.8 GB at 10, 20 and 30% of the first
iteration, the same as with M7. The iteration ran about 17% faster (10 min
13 s against 12 min 14 s to 30%, on a busier machine), with 6,203 against
6,443 violations at 30%. The track graphs of the windows are therefore not
what fills the memory, and what does was not found. M7 stays a signal layer.

The flow now routes on 10 threads in place of 6 (Makefile, ROUTE_THREADS).

Hold at the head of a chain
---------------------------

The one hold miss that made the rebuild's change stage add cells was the
head of chain 0. Timed on the rebuild's global route with its estimate, and
on the routed block with the extracted SPEF, at FF:

=================================  ============  ============
u_ingress/write_record[16] SI      global route  routed
=================================  ============  ============
reference clock (budget origin)    190.5 ps      167.4 ps
scan_in_buffer_0 and its wire      69.7 ps       43.7 ps
capture clock                      226.4 ps      208.6 ps
slack                              +26.6 ps      -6.7 ps
=================================  ============  ============

The eight scan pins stand together on the north edge at x = 60 to 63 um,
and the first flops of the chains lie up to 130 um away (chain 0 at
(17, 167) um). Global routing's estimate put 22.1 fF on that wire against
13.2 fF routed, so the hold it reported was 26 ps better than the wire
gave. A hold margin of 10 ps cannot cover that. The flow's constraints now
repair the hold of the scan inputs 30 ps early (constraints/pcu_flow.sdc),
and the change stage times them at the signed-off budget again
(flow/eco.tcl).

Each chain also begins in the core domain now, so that the control clock's
trim in the change stage can no longer move the hold of a chain head
(flow/scan_stitch.tcl).

Far leaves of the register tree
-------------------------------

In the rebuild the tree stage left -31.7 ps at u_egress/skid_user[6],
behind clkbuf_leaf_103_clk_core_regs. The tree builder places its branch
points where the ungated registers are dense, and on this block they came
to x = 38 to 104 um and y = 116 to 233 um while leaves reach from
y = 17 to 252 um. A trial tree on the rebuild's placement (`make
clock-tree-trial`, which now reports the longest hop from a leaf to its
parent) gave:

==========================================  ====================
leaf                                        hop to its parent
==========================================  ====================
clkbuf_leaf_103_clk_core_regs (61, 19 um)   118.7 um, clkbuf_3_0_0
clkbuf_leaf_104_clk_core_regs               118.5 um, clkbuf_3_0_0
clkbuf_leaf_105_clk_core_regs               113.9 um, clkbuf_3_0_0
clkbuf_leaf_101_clk_core_regs               96.4 um, clkbuf_3_1_0
clkbuf_leaf_93_clk_core_regs                77.1 um, clkbuf_3_2_0
clkbuf_leaf_14_clk_core_regs                72.6 um, clkbuf_3_2_0
==========================================  ====================

Allowing the builder's sub-regions an unequal share of leaves
(-clustering_unbalance_ratio 0.8 and 1.0) shortened the worst hop to 94 um
and widened the register spread from 72.4 to 86.3 and 100.2 ps, so it was
not taken. The tree stage now gives every register leaf farther than
65 um from its parent (the distance from the centre to a corner of a
third-level region) a tap buffer of its own, fed from the free tree net
whose arrival brings the leaf's registers to the register mean, as the
memory clock pins are fed (flow/clock_tree_finish.tcl). In the trial the
six leaves' registers came to 304.7 to 328.8 ps in the first rounds and
317.9 to 324.9 ps at the end, against a mean of 318.2 ps, and the spread
of all registers stayed at 72.4 ps, the gated trees setting both ends.

Change stage without new wires
------------------------------

The change stage now slows cells on a failing hold path by one threshold
before it adds any cell, since a threshold swap keeps the wires. On the
rebuild's routed block (`flow/eco.tcl` in a build folder of its own, on
the rebuild's 5_route.odb and SPEF) it found 2 end points below 0, swapped
2 cells and raised the worst hold slack from -6.70 to -3.64 ps. The chain
head's path has no cell between the two flops but the port buffer, so the
swaps alone could not close it, and the repair with new wires ran as
before. The same run showed that the stage found path cells by name
lookups that miss names with brackets; it now uses sta_to_db_pin.

Sign-off steps and CI
---------------------

`make signoff` ran the sign-off tool and 27 own checks one after another,
which took 1 h 48 min in the release run. It now runs the tool with
--release --record beside three groups of checks (sources, layout, views),
each group in order because a check and its fault case share files, and
the summary gives each step's seconds. `make ci` runs the source checks
beside the flow to global placement. `make stage-table` prints each
stage's time, peak memory and database hash from the logs.

`.ci/run` on a clean clone of 8f6b447 with an empty HOME passed in
34 min 14 s (07:55 to 08:29 UTC), against 39 minutes for ca4b4d6. A flow
run on 8 threads and two detailed-routing experiments shared the machine,
so the figure is an upper bound. The flow to global placement is the
longest list: synthesis 5 min 30 s, floorplan 6 min 30 s, global
placement 12 min 44 s.

Run from synthesis
------------------

`make final BUILD=/var/cache/pcu/runA/pcu` from an empty build folder at
the working tree of 8f6b447 with the tree stage of 7c2459b (hold left to
global route), started 07:53 UTC beside the experiments above and a CI
run. Each stage log's last table (elapsed seconds, peak MB, first 20 hex
digits of the database's sha1)::

    1_2_yosys                        291            617 77115c291bc3057a0c91
    1_synth                           26            990 3bd5cc1239dbd7b6ad48
    2_1_floorplan                    281           1406 1389f32b11d10901617b
    2_4_floorplan_pdn                 25            951 09584d0da1656614f320
    3_3_place_gp                     756           2454 2d72cb142273d759d92b
    3_4_place_resized                452           1656 810147840fc8422ae749
    3_5_place_dp                     412           1887 ee3af7256f0b2919fb6c
    4_1_cts                         1404           2920 d4ca2ec2275518ffe200
    5_1_grt                         5259           4401 009ee19426017bcda3a5

Synthesis and floorplan give the rebuild's hashes, since the changed
constraint line does not reach those databases. Placement differs from the
scan stitching on. The chains begin in the core domain, and chains 4 to 7
end in the control domain behind one lockup latch each (check-chains on
3_place.odb). The tree stage found six far leaves, 72.0 to 114.1 um from
their parents, put the registers from 282.5 to 355.8 ps at SS (mean
320.1 ps, placement estimate) and trimmed the control clock to -1.4 ps
with one swap. Global route: no overflow, 20.4% used, setup +30.7 ps,
hold +9.1 ps (flow timing).

Hold buffers, counted as cells named hold* by an odb script:

===============  ===========  =============  =========================
pass             tree stage   global route   stage times
===============  ===========  =============  =========================
closure pass     n/a          5,469 in all   15 + 18 min, old machine
rebuild          4,867        788 more       27 + 39 min
this run         none         5,009          23 + 88 min
===============  ===========  =============  =========================

The repair's own message counts far fewer (RSZ-0032 gave 212 and 802 in
the rebuild, 3,713 here), so the cells were counted. Leaving hold to global
route saved 11% of the cells but cost 44 minutes, because that repair
routes incrementally, so the tree stage repairs hold again (ced0cc6).

Of the 3,451 end points behind hold cells here, 3,269 are scan inputs
whose launching flop hangs on another clock leaf than the capturing one
(the rebuild: 3,389 of 3,544), 8 are chain heads, and the rest are
functional inputs. The chains are stitched by place before the tree is
built, so neighbours on a chain are on different leaves and see the
skew between them. Stitching again by leaf after the tree would remove
most of these cells; it was not done.

Detailed routing of the same run (`make final`, 10 threads) took
1 h 39 min 41 s, against 3 h 14 min on 6 threads in the rebuild, and
peaked at 41.2 GB. Its change stage closed hold with one threshold swap
and added no cell and no wire. The logs of this run were lost with the
machine; these figures are the ones noted from them at the time.
