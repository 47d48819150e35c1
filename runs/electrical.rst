Electrical and slack closure in the change stage
================================================

The first full pass left pins over the slew limit, scan outputs without a
buffer, a hold miss at a chain head and a routed setup margin of 1.9 ps.
Each was traced on a copy of that pass's routed block (``5_route.odb`` of
``build/pcu-route``, extracted again) in ``build/eco3``, and the change
stage (``flow/eco.tcl``) was run on the copy with 4 threads. Figures are the
flow's own timing with the slow and fast corners loaded, unless a line says
sign-off.

Slew
----

Sign-off found 72 to 87 pins over the 320 ps limit, all loads of two nets::

    u_orth/_33651_/A     0.320000    0.477718   -0.157718 (VIOLATED)
    u_sched/_13286_/A3   0.320000    0.322830   -0.002830 (VIOLATED)

They were over the limit before the change stage touched a cell (89 pins in
the flow's count, before and after its threshold swaps), so the swaps are
not the cause. The ``u_orth`` net is driven by a placement buffer
(``place10575``). After the tree it drove 52 loads, one of them a second
placement buffer with 44 more. Setup repair at global route removed that
buffer after the last ``repair_design`` of the stage and raised the driver
to SLVT, which left one BUFx5 on 95 loads::

    [INFO RSZ-0059] Removed 1 buffers.
    max slew violation count 48            (global route report)

The ``u_sched`` net (a BUFx10 on 96 loads) was below the limit until its
wires were routed in detail. The same pins read as follows in the three
parasitic views of the routed netlist:

========================  =========  ============  ======
pin                       placement  global route  routed
========================  =========  ============  ======
u_orth/_33651_/A          295.0      386.8         472.7
u_sched/_13286_/A3        157.8      291.7         322.8
========================  =========  ============  ======

Times are ps at SS. Routed slews are 18 to 22% above the global-route
estimate, so repair at global route needs a slew margin of 20%
(``SLEW_MARGIN = 20``), and buffer removal must not follow its last
``repair_design`` (``SKIP_BUFFER_REMOVAL = 1``). With routed parasitics,
``repair_design`` in the change stage cleared all 89 pins with 4 buffers.

Scan outputs
------------

Global placement removes synthesis's buffers (``remove_buffers``), which
leaves each scan output on its tie cell, and ``buffer_ports`` then skips
the tied ports. The chain stitching joined each port to the net of its last
flop, which also feeds functional logic. Only ``scan_out[7]`` got a buffer,
from a long-wire repair. ``flow/scan_stitch.tcl`` now gives every scan
output a BUFx4 beside its pin and every scan input a BUFx2 (RVT), which also
puts a fixed delay ahead of each chain's first flop. On the first pass's
placement, after ``remove_buffers`` and ``buffer_ports`` as the flow runs
them, every port was driven by its own buffer and the chain check passed::

    PASS: 8 chains of 1716 to 1717 flops (0.06% apart), every scan flop on exactly one

The change stage also buffers any output port that has neither a buffer nor
a register of its own, placed beside the pin and legalised with the other
new cells.

Hold at the chain head
----------------------

The miss (-14.8 ps at SS, sign-off) runs from ``scan_in[5]`` into the scan
input of a control register. The control clock's root delay chain was sized
with placement parasitics, and the routed block clocks the control registers
28.7 ps after the core mean. The first pass's change stage also read the
chain's nets without parasitics, because they carried their buffers' names,
and so saw -11.4 ps where the annotated block gives -16.0 ps. Both stages of
the change now rename those nets before the SPEF is written and read.

The change stage now trims the chain by threshold swaps
(``flow/clock_ctrl_trim.tcl``) before anything else::

    [INFO FLW-0942] Control chain of 10 buffers: clk_core 293.8 ps, clk_ctrl 322.5 ps, gap -28.7 ps
    [INFO FLW-0945] Control clock trimmed with 7 swaps, gap -1.0 ps.

That took hold from -16.0 to +2.4 ps with no new wire. With new wires
allowed, hold repair at an 8 ps margin added 28 buffers and reached +8.1 ps
(estimated, see below).

Setup margin
------------

The same routed netlist was timed with placement, global-route and routed
parasitics, so the differences are those of the parasitics alone. The
global-route view reproduces that stage's +1.47 ps. For the endpoints that
end below +10 ps after routing, the loss from global route to routing is:

================================  =========  ===============  ==========
endpoints (routed below +10 ps)   count      loss, mean       loss, max
================================  =========  ===============  ==========
registers and ports               18         26.6             30.7
memory write data                 31         20.6             38.7
================================  =========  ===============  ==========

Losses are ps. The register endpoints that were near critical at global
route (below +20 ps) gained 17 to 32 ps in routing instead, so the loss is
not a uniform shift. A setup margin of 30 ps at the tree and at global route
(``SETUP_SLACK_MARGIN = 30``) covers every register endpoint. The memory
write paths that lose more ran through the hold buffers of the far memory
clock joins, which the new memory clocking removes. In the first pass 140
endpoints were below +30 ps at global route and 17 with placement
parasitics, so the added repair is small.

Change stage
------------

The stage reads the routed block and its extraction, trims the control
clock, swaps SLVT cells with slack to LVT under floors on setup, hold and
the count of slew and capacitance violations, and raises the cells of
failing setup paths to SLVT. None of this changes a wire. Where violations
remain and ``ECO_NEW_WIRES`` is 1, it then buffers unbuffered outputs, runs
``repair_design`` and setup and hold repair under incremental global
routing, places the new and resized cells around the locked rest, takes up
the wires of every net whose pins changed or moved, routes those nets again
and fills the rows. At the end SLVT cells are swapped back to LVT if the
repair took the share above ``ECO_SLVT_SHARE``.

=========================  ======  ======  ======  ======  ==========
step                       SLVT %  setup   hold    slew    unbuffered
=========================  ======  ======  ======  ======  ==========
routed block               26.74   -29.02  -15.97  89      7
control clock trim         26.75   -29.02  +2.42   89      7
swap to LVT                23.90   -29.02  +2.42   89      7
failing paths to SLVT      24.03   +1.93   +2.42   89      7
repair with new wires      24.02   +18.80  +8.07   0       0
=========================  ======  ======  ======  ======  ==========

Setup and hold are ps, slew is pins over the limit, and unbuffered counts
output ports. With ``ECO_NEW_WIRES`` at 0 the stage stops after the fourth
row, and its written block, extracted again in a session of its own, gives
the same setup (+1.93 ps), hold (+2.42 ps), SLVT share (24.03% of 140,421
cells) and 89 slew violations. The last row is the resizer's estimate before detailed
routing: 4 buffers for slew, 7 port buffers, one threshold swap for setup
and 28 hold buffers, 40 cells legalised with at most 6.8 um of movement, and
80 nets to route again. Nets that the repair changed have no wire in that
estimate, so its setup figure is optimistic.

With ``ECO_NEW_WIRES`` at 0 the stage took 3.5 minutes at 3.8 GB, against
25 minutes in the first pass. A threshold swap keeps the annotation of the
nets on the cell (a swap and its undo return the same slew), so the SPEF is
now read once instead of after every batch.

Detailed route
--------------

The detailed route of the changed nets did not finish. Its pin access
covers the whole block (10 minutes, 5.9 GB), and its first pass then walks
the whole die. With every net's guides kept it reached 26.4 GB within 10% of
that pass, and with guides on the 80 changed nets alone 20.8 GB, where the
runs were stopped. The full route of the block peaked at 40.5 GB, so this
route needs about the same memory, and ``ECO_NEW_WIRES`` is 0 until it can
have it. Whether the router leaves the nets without guides as they were was
not seen either. The routed repair is therefore unchecked, and no sign-off
was run on a changed block.
