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

Derated setup and hold
----------------------

A top that derates the views as cells got the block's derated
clock-to-output, but not its derated setup and hold. The views' setup and
hold arcs came from ``write_timing_model``, which ignores the derate, and a
top derates no check arc. Against the block timed with sign-off's derate
(0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the memories) every
setup and hold figure of the views was optimistic, by the derate's share of
the data path and of the capture clock.

Fix
~~~

The writer now times every setup and hold arc of the model again on the
block, in the same session and before the output arcs, under the derate
lines of the environment constraints. It reads those lines from that file
and leaves out its drivers and loads. Each clock launches every input at
its rising edge in turn, so a setup arc is the clock period less the worst
setup slack and a hold arc is the worst hold slack negated. These values
replace the model's in the late and the early view. The derate is removed
again before the output arcs are timed, so the delay arcs stay without
derate, and each view says so in its comment::

    late delays of the routed block at the slow corner, ..., delay arcs without derate,
    setup and hold arcs under set_timing_derate -early 0.95 -cell_delay; ...;
    set_timing_derate -late 1.10 -cell_delay fakeram_256x64 fakeram_256x128

A top derates the views' delay arcs with ``set_timing_derate -early 0.95
-cell_delay`` and ``-late 1.05 -cell_delay`` and gives them no
``-cell_check`` derate (Possumhaw-PCU integration notes, section Liberty
views). On a wrapper around the SS views in OpenSTA 3.1.0, a global or
instance ``-cell_delay`` derate and a derate without a type moved the
clock-to-output of csr_arready from 372.4 to 391.1 ps (late) and from 360.8
to 342.8 ps (early) and left setup and hold alone. A global ``-cell_check``
derate moved them by 14.8 and 6.1 ps, and ``-cell_check 1.0`` on the
instance undid that.

The check now times each side twice, and the two comparisons mean
different things:

==============  ===========================  ==========================  ==========================================
comparison      block                        view                        held to
==============  ===========================  ==========================  ==========================================
with derate     sign-off's derate lines      -cell_delay 0.95 and 1.05   every figure within 10 ps, and no setup or
                                             on the instance             hold figure optimistic by over 0.1 ps
without derate  none                         none                        clock-to-output within 10 ps
==============  ===========================  ==========================  ==========================================

The first is the use that the integration notes describe, the one a chip
sees. The 0.1 ps allows for the five decimals of the written arcs. The
second holds the delay tables alone, apart from how well one cell derate on
a whole arc stands for the block's derate on its cells and nets. Its setup
and hold figures are reported but not judged, since they carry the derate
by design. They show what a top without derate gets, a setup and hold
pessimistic by the derate's share. A view optimistic there would be more
optimistic still in the judged comparison.

The fault target keeps its two moved arcs, which now fail the comparison
with derate, and adds views whose setup and hold arcs are put back to the
model's. Those are the views as the writer made them before this change,
which kept the model's setup and hold arcs and wrote the output arcs as it
still does. The model that the previous writer wrote at SS on the same
block, in a session stopped once it had written the model, is identical
to the new writer's byte for byte. The check must find optimistic setup or
hold figures in these views at every corner.

Run
~~~

The run used the rebuild's routed block (``5_route.odb`` of the base flow,
see Rebuild on a replaced machine), not a final database, with the SPEF
that the change stage's extraction wrote from it. The nets of the control
clock delay chain already carry the ``clk_ctrl_delayed_`` names of that
SPEF in this database. The netlist was written from the same database by
``write_verilog -remove_cells`` with the fill, decap and tap masters, into
``build/libviews/route/pcu_route.v``, so all three agree. Both targets ran
with::

    BUILD=build/libviews NUM_CORES=1
    VIEWS_ODB=build/pcu/results/asap7/pcu/base/5_route.odb
    VIEWS_NETLIST=build/libviews/route/pcu_route.v
    VIEWS_SPEF=build/pcu/results/asap7/pcu/eco/5_route.spef

``make -j3 check-liberty-views`` wrote the three corners side by side, each
in a session of its own of about 20 minutes on this machine, and gave::

    With derate at the slow corner: 1440 figures, largest difference +0.2 ps (clock-to-output-max csr_rdata[14] fall)
      setup and hold: 472 figures, mean +0.00 ps, most optimistic +0.00 ps (setup csr_araddr[10] rise)
    With derate at the typical corner: 1440 figures, largest difference +0.2 ps (clock-to-output-max res_tdata[46] fall)
    With derate at the fast corner: 1440 figures, largest difference -0.1 ps (clock-to-output-max csr_rdata[11] fall)
    Without derate at the slow corner: 1440 figures, largest difference of the delay arcs -0.2 ps (clock-to-output-min csr_rdata[14] fall)
      setup and hold: 472 figures, mean -20.56 ps, most optimistic -13.55 ps (setup rst_ctrl_n rise), not judged
    PASS: the late and early views at slow typical fast are within 10 ps of the routed block under sign-off's derate with no setup or hold figure optimistic, and so is their clock-to-output without derate

``make check-liberty-views-fault`` gave::

    FAIL derated setup fb_in_data[9] rise: view 984.6 ps, block 1004.6 ps, off by -20.0 ps
    FAIL derated clock-to-output-min fb_out_data[9] rise: view 407.5 ps, block 426.5 ps, off by -19.0 ps
    With derate at the slow corner: 1440 figures, largest difference +0.2 ps (clock-to-output-max csr_rdata[14] fall)
      setup and hold: 472 figures, mean +20.56 ps, most optimistic +37.56 ps (setup csr_araddr[10] fall)
    472 setup and hold figures optimistic at the slow corner
    PASS: the Liberty view check fails on a late and an early view with one arc moved by 20 ps, and on views without derate at slow typical fast

Result
~~~~~~

The table gives the setup and hold optimism of the views under the
documented derate, against the block under sign-off's derate, over 472
figures a corner (a positive figure is optimistic). Before comes from
``make check-liberty-views-fault`` (its views without derate), after from
``make -j3 check-liberty-views``, both with the variables above on the
rebuild's routed block.

======  =========================================  ==================  ====================
corner  before: mean, worst (port)                 after: mean, worst  before: over 10 ps
======  =========================================  ==================  ====================
SS      +20.56, +37.56 ps (setup csr_araddr[10])   +0.00, +0.00 ps     472
TT      +15.49, +27.95 ps (setup csr_araddr[9])    -0.00, +0.00 ps     472
FF      +12.73, +22.87 ps (setup csr_araddr[9])    +0.00, +0.00 ps     445
======  =========================================  ==================  ====================

Every figure in the comparison with derate came within 0.2 ps at SS and
TT and 0.1 ps at FF, and the clock-to-output without derate within 0.2 ps.

Open
~~~~

- The setup and hold arcs hold sign-off's 5% (10% on the memories). A chip
  that derates cells by more gets delay arcs that follow it and setup and
  hold arcs that do not.
- The setup and hold arcs are timed by the same timer as the check's block
  side, so for them too the check confirms the writing rather than an
  independent model.
- The arcs are still scalars at zero input slew, and the output slews are
  still not compared (section Open above).
- The run was on the rebuild's routed block before its change stage, not on
  a final database. The release's hand-off views were written before this
  change and keep setup and hold arcs without derate until ``make views``
  writes them again from a final database.
