ABC script and threshold voltages
=================================

Three synthesis settings were taken through placement on one copy of the RTL,
all with hierarchy kept, no adder map, ``-noabc`` and the slow corner. Timing
is the functional mode at SS after detailed placement, with placement
parasitics and ideal clocks.

======================  ================  ================  ================
setting                 speed script      area script       area script
======================  ================  ================  ================
threshold voltages      LVT RVT SLVT      LVT RVT SLVT      LVT RVT
instances at synthesis  123,563           141,187           142,075
placed cells            121,116           137,333           141,092
cell area um2           15,995            17,171            17,539
outline um              176.7 x 248.4     181.9 x 254.9     182.7 x 254.9
setup WNS ps            -146.4            +21.4             -77.1
setup TNS ns            -72.1             0                 -38.1
failing endpoints       1,182             0                 1,047
hold WNS ps (FF)        -8.9              -14.0             -8.0
SLVT share              22.7%             29.3%             0%
routing overflow        14.8 (273 tiles)  31.6 (361 tiles)  26.3 (388 tiles)
======================  ================  ================  ================

The speed script left the projection multipliers and the scale path of the
orthonormalizer short::

    -140.4    15 u_orth/g_lane.u_first/product -> u_orth/coefficient_real_sum
    -101.9   891 u_orth/scale_amount -> u_orth/buffer_words
     -11.5     5 res_tready -> u_egress/sent_count

The area script (``ABC_AREA = 1``), whose script in this flow maps for
delay, met every path with 21 ps to spare. Without SLVT it missed again by
77 ps on the same paths, so the fast cells carry that margin.

Decision
--------

``ABC_AREA = 1`` with LVT, RVT and SLVT. It costs 14% more cells and 7% more
area, and the routing estimate at global placement doubles, though only
0.24% of the tiles overflow.

Open
----

SLVT is 29.3% of the placed cells against the limit of 25%. The share is
to be brought down after routing by swapping SLVT cells on paths with slack
back to RVT. Hold is not repaired before the clock tree and is not judged
here.
