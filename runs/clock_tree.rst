Clock tree trials
=================

The first tree, stock settings with LVT BUFx12 and clusters of 30, had its
leaf buffers at about 389 ps at SS with placement parasitics, so the
registers sat near 395 ps against the 350 ps insertion limit. The latest
registers were always behind a clock gate: the tree builder puts the ten
gates on a tree of their own, and delay buffers on the free register tree
then match it, so the deepest gated branch sets the insertion of every
register.

Each trial below built one tree on the detailed placement of RTL 85ca683
(`make clock-tree-trial BUILD=build/pcu-route TRIAL_ARGS=...`, script
flow/clock_tree_trial.tcl) and read every register clock pin at SS with
placement parasitics and clock wires on M5, before the memory pins were
joined and before the control clock was delayed. All trials used
`-sink_clustering_enable -repair_clock_nets`.

===============================  =========  =========  =========  ========
buffers, clusters                earliest   latest     mean       spread
===============================  =========  =========  =========  ========
SLVT BUFx12, 30 in 50 um         321.4      390.0      344.6      68.6
SLVT BUFx24, 30 in 50 um         334.5      402.9      354.2      68.5
LVT BUFx16f, 30 in 50 um         341.8      422.3      367.0      80.5
SLVT BUFx12, 50 in 80 um         287.4      395.3      318.3      108.0
SLVT BUFx12 and ICGx4 gates      320.0      394.2      346.4      74.2
SLVT BUFx12, 20 in 40 um         310.2      378.8      340.2      68.6
SLVT BUFx16f, 30 in 50 um        304.6      374.0      324.3      69.4
SLVT BUFx16f, 20 in 40 um        293.3      355.9      319.8      62.6
===============================  =========  =========  =========  ========

Times are ps. `-balance_levels` changed nothing on the last setting. The
flow uses it (flow/config.mk), with SLVT clock buffers in place of the
planned LVT. Larger buffers gain little once the wire between levels is
short, and larger clusters load the leaves and widen the spread.

Built tree
----------

`make cts` with that setting (build/pcu-route, 8 threads, 11 minutes)
joined the seven memory clock pins to register leaves 12 to 118 um away,
at leaf arrivals of 321 to 333 ps against a median of 321 ps. The basis
memories' nearest free leaves are over 100 um away, because the logic in
their channels is clocked behind gates. The control tree took ten BUFx4
buffers at its root, which moved its mean arrival from 69.6 to 326.2 ps
against 319.8 ps for the core tree.

After the constraints were read again on the tree, setup missed by 19.5 ps
at nine end points and one threshold swap mended it. Hold repair at SS and
FF with a 10 ps margin inserted 2,872 buffers for 3,734 end points, most of
them scan and memory inputs::

    worst slack max 6.47
    worst slack min 8.53

Memory clock buffers and control clock balance
----------------------------------------------

In the first full pass the memory clock pins were joined straight to free
register leaves. The logic in the basis memories' channels is clocked behind
gates, so the nearest free leaves were over 100 um away and the routed pins
arrived at 290 to 352 ps at SS against 246 to 300 ps for the registers. The
leaf that fed `u_basis_mem1` also drove the register with 62.4 ps of clock
slew at TT (`u_orth/projection_valid[5]`), 77 um of wire from its buffer.
The control chain had been sized with placement parasitics and arrived 32 ps
after the core clock's mean once routed.

Each memory clock pin now has a BUFx4 of its own placed beside it
(`clkbuf_memory_N`), driven by a BUFx16f (`clkbuf_memory_tap_N`) placed at
the nearest pin of a free tree net, so no leaf carries a long wire. The feed
net is chosen by its arrival, corrected after each of up to six rounds with
the measured pin arrival, so that the pin reaches the register mean, and the
memory buffer's threshold then takes up the rest. The control chain is built
to the core mean less 27 ps at placement, which is how much later the
placement estimate put the core tree than the chain against the routed
result of the first pass (core 319.8 and control 326.2 ps at placement,
285.1 and 318.4 ps late-derated when routed). Threshold swaps in the chain
close the last few ps. The change stage can repeat those swaps on the routed
parasitics with `clock_ctrl_trim` (flow/clock_ctrl_trim.tcl), which needs no
new wires. The tree stage's log on the rebuilt floorplan::

    [INFO FLW-0916] clk_core registers from 283.8 to 363.4 ps, mean 322.6 ps
    [INFO FLW-0919] u_basis_mem1/u_ram/clk from clknet_memory_tap_1 through BUFx4_ASAP7_75t_L, at 313.6 ps against 322.6 ps
    [INFO FLW-0945] Control clock trimmed with 3 swaps, gap 1.1 ps.
    [INFO RSZ-0032] Inserted 2978 hold buffers.

The clock tree check timed a tree-stage database with the platform's clock
wire figure (51 ohm/um), while the tree stage estimates clock wires on M5
(19 ohm/um) and routes them on M5 to M7. It now uses the M5 figure. With the
old figure, the trial on the first pass's placement read 403.9 ps of
insertion and 98.4 ps of skew at SS, for registers that reached 300 ps once
routed.

The figures below are the check's at SS and FF. The first pass is routed,
with its extracted parasitics. The new tree was built by `make cts` on the
current RTL and the rebuilt floorplan (die 183.6 um wide, 4 threads) and is
timed with the placement estimate.

=========================  ==============  ==============
figure                     first pass      new tree
=========================  ==============  ==============
clk_core insertion, SS     352.2           341.3
clk_core skew, SS          106.3           78.1
clk_core insertion, FF     264.6           232.6
clk_core skew, FF          100.8           55.4
memory pins, SS            290.1 to 352.2  294.5 to 303.6
clk_core mean, SS          271.5           300.4
clk_ctrl mean, SS          303.2           278.0
clk_ctrl mean, FF          181.7           172.4
hold buffers, tree stage   2,872           2,978
setup after repair         +6.5            +4.6
=========================  ==============  ==============

Times are ps. On the first pass's own placement the same scripts put the
memory pins at 312.0 to 326.0 ps against a register mean of 319.8 ps. The
check read that tree at 335.7 ps of insertion and 63.3 ps of skew at SS,
with the memory pins at 293.7 to 307.0 ps, and hold repair inserted 1,974 buffers for 3,190 end points, against 2,872 for
3,734 in that pass. The rebuilt netlist has 13,877 clock sinks against
13,673, so its hold count is not directly comparable.

Skew at SS is 78.1 ps, within the limit but short of the 65 ps aimed for.
The earliest sink is one register at 263.2 ps, and the next come at
279.5 ps. At placement the control mean sits 22 ps before the core mean at
SS and 30 ps before it at FF, since the chain aims short by the routed
correction. Neither the correction nor the new memory branches has been
seen routed yet. The register clock slew at TT is measured only at
sign-off.
