Liberty views against the routed block
======================================

The Liberty view check of the first full pass failed at every corner. It
was run again on the same routed block (RTL 85ca683, the change stage's
``6_final`` database, netlist and SPEF) with
``make check-liberty-views BUILD=build/libviews VIEWS_ODB=build/pcu-route/results/asap7/pcu/eco/6_final.odb NUM_CORES=3``
and gave the same figures::

    FAIL clock-to-output-min csr_arready fall: view 560.5 ps, block 512.7 ps, off by +47.8 ps
    FAIL clock-to-output-max fb_out_data[56] fall: view 510.2 ps, block 491.6 ps, off by +18.6 ps
    FAIL hold-through csr_awvalid>csr_wready rise: view 153.0 ps, block 141.1 ps, off by +12.0 ps
    Compared 1452 figures at the slow corner, largest difference +47.8 ps (clock-to-output-min csr_arready fall)
    Liberty view check at the slow corner: 486 failures

Each figure is the worst slack of one kind of port path, timed once on the
flat block with its SPEF and once on the view in a wrapper, under the same
constraints. A positive difference in a clock-to-output-min figure means
that the view's shortest clock-to-output is longer than the block's.
Setup and hold of the inputs agreed exactly (0.0 ps) at every corner.

Causes
------

The difference was split on the block itself. For each output and edge,
the longest path was timed again on the early side along the same pins, and
the shortest path of all was found. The difference between those two is
the spread between launch registers or paths. The rest of the early-side
difference lies on one path. The late-side difference is the view's own
model.

=======================================  ============  ===========  ===========
cause                                    SS            TT           FF
=======================================  ============  ===========  ===========
several launch paths (csr_arready only)  9.3           8.8          7.7
combinational readies (hold-through)     12.0          7.9          6.1
early side of one path                   12.4 to 43.7  8.5 to 29.8  6.2 to 22.9
load beyond an output pin                18.6          19.6         20.1
derate                                   0             0            0
clock-to-output-min failures             431           305          281
the same with the launch spread removed  431           305          281
clock-to-output-max failures             47            59           69
=======================================  ============  ===========  ===========

Times are ps, failures are counts of figures. Only csr_arready has two
launch registers, and only csr_awready and csr_wready have a path from an
input. Every other output has one launch register, and its shortest and
longest paths are the same path. Removing the launch spread therefore
clears none of the clock-to-output failures, only the eight hold-through
failures of the two readies at SS.

The early side of one path is shorter because the kit's pins carry a
capacitance range (for example ``rise_capacitance_range (1.74458,
2.33795)`` on BUFx16f_ASAP7_75t_SL), and OpenSTA times the early side with
the low end. The mean over all outputs is 20.5 ps at SS. With run-time
copies of the Liberty that had the ranges removed, the early and late
arrivals on the same path differed by at most 2.3 ps. ``write_timing_model``
gives each output one delay, the late one, so every early clock-to-output
of the view was too long by this amount. This stays after any change to the
RTL.

The late clock-to-output was too short on the forwarded stream. The model
times each output with no load beyond its pin and extends it over the load
table through the driving cell's own table at zero input slew. On
fb_out_data[56] the port buffer drives 52.6 ps of wire to the east edge, and
10 fF at the far end adds 26.3 ps on the block against 8.7 ps in the model.

The check applies no derate on either side, so the derate adds nothing to
these differences. Sign-off derates the block by 5% (10% on the memories),
which moves its port figures by about 21 ps on average at SS. A top that
derates the views as cells reproduces the block's derated clock-to-output
within 0.5 ps. It does not derate their setup and hold arcs, which stay
20 ps optimistic on average and 33.5 ps at worst at SS (csr_araddr[9]).
Sign-off's port budgets count from the register nearest the mean clock
arrival. The check and the views count from the clock port, so the clock
latency (226.3 to 346.9 ps on clk_core at SS) is inside every figure on
both sides.

Each way of writing the view was also tried at SS:

============================================  ==========================================
written with                                  effect on the arcs at SS
============================================  ==========================================
ideal clocks                                  up to 308 ps short, the insertion delay
BUFx8 driving cell on the clock ports         about 10 ps on every arc
BUFx4 driving cell on the data inputs         up to 27 ps on setup and hold
10 fF set on the outputs                      none, the writer ignores it
5% derate                                     none, the writer ignores it
============================================  ==========================================

The views are written with propagated clocks and no driver, derate or load.

Fix
---

The writer (``checks/liberty_views_write.tcl``) keeps the setup and hold
arcs of ``write_timing_model`` and replaces its output arcs. In the same
session it times every output arc on the block, late and early, at 0, 2.88,
5.76, 11.52, 23.04, 46.08 and 92.16 fF beyond the pin, and writes two views
a corner: ``pcu_CORNER.lib`` with the late delays and ``pcu_CORNER_early.lib``
with the early ones. Each table is indexed by the pin's own capacitance plus
that load, because the reader adds the pin's capacitance to the net. OpenSTA
times a load set after ``read_spef`` wrongly (fb_out_data[56] stayed at
428.92 ps with 10 fF, against 455.25 ps with the load set first), so the SPEF
is read again after each load. A corner now takes 7.5 minutes and about
1.9 GB.

The check reads the late view with ``read_liberty -max`` and the early one
with ``-min``, as a top must, and prints what each side holds::

    The block holds: no derate, clocks propagated from ideal ports (slew 0, no driver),
      data inputs at slew 0 without driver, 10 fF on every output,
      clock latency clk_core 226.3 to 346.9 ps, clk_ctrl 288.9 to 300.4 ps

The view prints the same, and the comment that its writer put in each file.
The tolerance stays at 10 ps. The fault target now moves one setup arc of
the late view and one clock-to-output arc of the early view by 20 ps, and
the check fails on each::

    FAIL setup fb_in_data[9] rise: view 1019.4 ps, block 1039.4 ps, off by -20.0 ps
    FAIL clock-to-output-min fb_out_data[9] rise: view 432.7 ps, block 452.6 ps, off by -19.9 ps

Result
------

======  ===========================  ===========================
corner  before                       after
======  ===========================  ===========================
SS      +47.8 ps, 486 failures       +0.4 ps, no failures
TT      +34.3 ps, 364 failures       -0.3 ps, no failures
FF      +27.3 ps, 350 failures       -0.3 ps, no failures
======  ===========================  ===========================

The largest difference of 1,452 figures at each corner. At SS with 2 fF
and with 50 fF on the outputs in place of 10 fF, the largest difference
was 0.8 and 2.4 ps.

Open
----

The output tables are timed by the same timer as the check's block side,
so for clock-to-output the check confirms the writing, the table format and
its interpolation, not an independent model. The view's setup and hold arcs
are scalars timed at zero input slew. A 50 ps slew at the inputs moves the
block's setup and hold by 15.7 to 17.2 ps at SS, which the view does not
follow and the check, with both sides at zero slew, does not see. Nor does
it see the missing derate on those arcs under a derated top. The output
slews of the views are not compared.

On the final block
------------------

`make check-liberty-views NUM_CORES=4` on the eco pass's 6_final.odb (the
closure rebuild with a register on every output, after the change stage with
new wires; runs/closure.rst), each corner written in a session of its own::

    Compared 1440 figures at the slow corner, largest difference +0.2 ps (clock-to-output-min csr_rdata[14] fall)
    Compared 1440 figures at the typical corner, largest difference -0.1 ps (clock-to-output-min csr_rdata[12] fall)
    Compared 1440 figures at the fast corner, largest difference -0.1 ps (clock-to-output-min csr_rdata[15] fall)
    PASS: every port arc of the late and early views at slow typical fast is within 10 ps of the routed block

The block side held the clock latency of clk_core from 158.7 to 221.5 ps and
of clk_ctrl from 151.4 to 165.7 ps at SS, with no derate and no driver. The
limits in the section above still apply.
