Channel blockages and detailed placement
========================================

The first placement ran on a development netlist with the real ports, the
seven memories, the clock gates and the reset synchronisers, before the RTL
landed. Its channels carried hard placement blockages at 50% density, and its
mouths carried soft blockages. Detailed placement then stopped::

    [INFO DPL-0034] Detailed placement failed on the following 2611 instances:
    [INFO DPL-0035]  y_q\[0\]\[1\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

Cause
-----

Global placement honours a partial blockage and filled the channels to half
their area. The detailed placer takes any hard blockage as full, so every cell
in a channel had to leave it. The channels between the basis memories are
closed on three sides and 84 um deep, beyond the placer's reach of 100 rows,
so 2,611 cells found no site.

Fix
---

The channel blockages are soft, with the same 50% density. Global placement
reads them as before (fixed area 10,960.8 um2 in both runs), and the detailed
placer ignores them.

=================  ==============  ==============
                   hard, 50%       soft, 50%
=================  ==============  ==============
cells legalized    45,588          48,199
cells failed       2,611           0
=================  ==============  ==============

Not checked here: routing through the channels, which waits for the routing
stage.
