First full pass
===============

The block was taken from the detailed placement of RTL 85ca683 through
clock trees, global and detailed routing, the change stage, extraction and
GDS, all with `make BUILD=build/pcu-route` on 8 threads, and then through
`signoff run signoff/pcu.toml -D build=build/pcu-route --out
build/signoff/full --record` on 6 jobs. The RTL did not change.

Flow
----

=================  ========  ==================================================
stage              time      result
=================  ========  ==================================================
clock trees        11 min    872 buffers, 2,872 hold buffers, setup +6.5 ps
global route       13 min    no overflow, 21% of the resources used, setup
                             +1.5 ps after repair, 416 more hold buffers
detailed route     69 min    2 M4 spacing markers left after 64 iterations,
                             41.5 GB peak
change stage       25 min    SLVT 26.74% to 24.03%, setup -29.0 to +1.9 ps
finishing, GDS     10 min    176 MB GDS
=================  ========  ==================================================

Detailed routing left two spacing markers on M4, both where a user memory's
write-data pin lies on the edge that it shares with the memory stacked on
it (u_fb_mem0 and u_fb_mem1 at y = 212.88 um)::

    violation type: Metal Spacing
        srcs: net:fb_mem_read_data\[128\] inst:u_fb_mem0/u_ram
        bbox = (18.8560, 212.8800) - (18.8800, 212.9280) on Layer M4

The router did not clear them in 60 iterations, so the stacked memories
need a gap of a few tracks in the floorplan.

After routing, 19 paths into basis memory write data missed setup by up to
29.0 ps. Each ran through up to six hold buffers that hold repair had put
in because the basis memories' clock pins were joined to leaves more than
100 um away, which clocks them up to 80 ps after their neighbours. The
change stage (flow/eco.tcl) first swapped 4,000 SLVT cells with slack to
LVT and then raised the 184 combinational cells on the failing paths to
SLVT, with the routing untouched.

Clock trees
-----------

The project's clock check (`make check-clock-tree BUILD=build/pcu-route`)
on the routed block with its extracted parasitics:

==========  ======  ===============  ==========  ===========
clock       corner  mean insertion   latest      skew
==========  ======  ===============  ==========  ===========
clk_core    SS      271.5            352.2       106.3
clk_core    FF      185.5            264.6       100.8
clk_ctrl    SS      303.2            304.5       3.5
clk_ctrl    FF      181.7            183.5       4.8
==========  ======  ===============  ==========  ===========

Times are ps. The latest sinks of clk_core are the basis memories'
clock pins (316.6, 340.6 and 352.2 ps at SS) and two user memories'
(330.5, 300.9 ps); the registers alone end near 300 ps. Insertion misses
the 350 ps limit by 2.2 ps at SS and skew misses 80 ps at both corners,
both because of the memory clock joins. The control clock's ten delay
buffers were sized with placement parasitics, and it now arrives 32 ps
after the core clock's mean at SS.

Sign-off
--------

The first sign-off run found 25,756 M2 minimum-area markers, 35,063 V1
enclosure markers and seven M2 shapes missing from the GDS that the router
had never reported. The change stage had run extract_parasitics in the
session that wrote its database, which drops the router's patches. With the
extraction moved to a session of its own (flow/eco_extract.tcl) the second
run, on the same routing, gave the result below (runs/signoff_full.txt, 37
minutes on 6 jobs)::

    PASS  drc          3 of 3 items passed, 2199 s
    OPEN  routing      5 of 6 items passed, 1915 s
            fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt
    OPEN  slack        37 of 42 items passed, 423 s
            fail setup/func/SS: -0.000315 ns (at least 0), u_csr/request_toggle...
            fail hold/func/SS: -0.0148 ns (at least 0), scan_in[5] to u_csr/csr_bresp[1]...
    SIGNOFF FAIL pcu (not signed off): 22 passed; failed: lvs; open: rtl,
    routing, slack, clocks, electrical

LVS itself was clean. It failed only on the pending row for the missing
shapes, which the run reads at its start and which was removed during the
run. `signoff run ... --only lvs --out build/signoff/lvs` repeated it with
the current list and passed (the kit has no LVS deck, so the GDS's metal
and vias are traced to the cells' pins and no device is extracted).

===================  ===================================================
check                result
===================  ===================================================
drc, lvs, equiv      clean
gatesim, mutants     pass (28 of 30 and 18 of 20 caught)
power, ir            93.8 mW at TT; drop 0.98% on VDD, 0.84% on VSS
setup                met at TT and FF; -0.3 ps at SS on one crossing
hold                 met at FF; -14.8 ps at SS on scan_in[5] into a
                     control register's scan input
clocks               one register clock pin at 62.4 ps of slew at TT
electrical           72 to 87 pins over the 320 ps slew limit, and no
                     output buffer on the seven scan_out ports
rtl                  4 outputs, 1,172 registers, 27 memory inputs
                     unmatched
===================  ===================================================

The setup and hold misses are both crossings into or out of the control
domain. The control clock's root delay was set with placement parasitics
and now arrives 32 ps after the core clock's mean at SS, which takes hold
away from core-to-control paths and gives it to the reverse ones.

Own checks on the same database
-------------------------------

========================  ====================================================
check                     result
========================  ====================================================
check-scan-flush          pass, 8 chains of 1,716 to 1,717 flops
check-chains              pass, 0.06% apart, one lockup latch
check-slvt                pass, 24.03% of 140,421 cells
check-reset-x             pass (RTL), no output unknown after reset
check-floorplan           pass, 54.36% after routing
check-abutment            pass, 65 twins; setup +436.7 / +641.1 ps, hold
                          +160.6 / +70.2 ps at SS / FF
check-clock-tree          fail, see above
check-liberty-views       fail, up to 47.8 ps at SS, 34.3 at TT, 27.3 at FF,
                          in the shortest clock-to-output of outputs
========================  ====================================================

Not run: a routed ECO with new buffers for the last hold and setup misses,
because each detailed route of the block takes over an hour and 42 GB.
