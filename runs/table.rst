Runs
====

Timing is the functional mode at SS after detailed placement, with placement
parasitics and ideal clocks, unless the stage says otherwise. Hold is the
worst at FF before any hold repair. Overflow is the routing estimate of
global placement (total, and overflowed tiles). Area is the cell area after
the scan swap, taps and memories aside, and the core outline.

A routed run gives sign-off's worst setup and hold over both modes and all
three corners, global route's overflow and the router's DRC markers, and
its area is sign-off's cell area. Sign-off reports the worst path of each
check only, so there is no TNS for a routed run.

==========================  ====================  ======  ======  =======  ==========  ===  =====================
record                      stage reached         WNS ps  TNS ns  hold ps  overflow    DRC  area um2, outline um
==========================  ====================  ======  ======  =======  ==========  ===  =====================
channel_blockages (before)  3_5, failed (DPL)     n/a     n/a     n/a      2.97 (61)   n/a  6,423, 134.8 x 190.1
scan_enable_budget          3_5, flow SDC         -669.8  -872.2  -13.0    2.97 (61)   n/a  6,423, 134.8 x 190.1
first_synthesis, landing 1  3_5                   -302.6  -257.9  -9.1     13.8 (215)  n/a  16,289, 178.4 x 248.4
first_synthesis, landing 2  3_5                   -143.8  -27.1   -8.7     2.7 (80)    n/a  15,935, 176.3 x 248.4
abc_script, speed           3_5                   -146.4  -72.1   -8.9     14.8 (273)  n/a  15,995, 176.7 x 248.4
abc_script, area            3_5                   +21.4   0       -14.0    31.6 (361)  n/a  17,171, 181.9 x 254.9
abc_script, area, LVT RVT   3_5                   -77.1   -38.1   -8.0     26.3 (388)  n/a  17,539, 182.7 x 254.9
ci-flow, chosen settings    3_3, early and check  n/a     n/a     n/a      8.7 (150)   n/a  16,641, 179.7 x 250.6
lanes_three, before         3_5                   -129.6  -82.8   n/a      n/a         n/a  15,134, 174.1 x 241.9
lanes_three, after          3_5                   +17.1   0       n/a      n/a         n/a  16,888, 180.1 x 252.7
first_pass (RTL 85ca683)    6_final, sign-off     -0.3    n/a     -14.8    0           2    17,549, 180.1 x 252.7
closure (RTL 9c1e397)       6_1_fill, flow        +25.6   n/a     -20.1    0           0    n/a, 179.3 x 252.7
eco pass, release 1.0       6_final, sign-off     +31.4   n/a     +7.4     0           0    17,580, 179.3 x 252.7
rebuild (ca4b4d6)           5_route, flow         +28.1   n/a     -6.7     0           0    n/a, 179.3 x 252.7
1.0.1 first run (0f5c428)   6_final, sign-off     +25.4   n/a     +2.9     0           0    n/a, 179.3 x 252.7
release 1.0.1 (496463c)     6_final, sign-off     +15.6   n/a     +4.3     0           0    17,592, 179.3 x 252.7
release 1.1 (1232bbf)       6_final, sign-off     +16.9   n/a     +5.2     0           0    17,612, 179.3 x 252.7
==========================  ====================  ======  ======  =======  ==========  ===  =====================
