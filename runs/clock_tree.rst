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
