First synthesis of the RTL
==========================

The RTL (``LANES = 4``) was taken through synthesis, floorplan and placement
twice as it landed, with the flow settings in ``flow/config.mk``: slow corner
for synthesis, hierarchy kept, no adder map, ``-noabc`` with the ABC speed
script, LVT first with RVT and SLVT. Timing below is the functional mode
(``constraints/pcu_func.sdc``) at SS after detailed placement, with
placement parasitics and ideal clocks.

Size
----

The floorplan step reported::

    number instances in verilog is 127434
    Swapped 13037 flops for scan flops, left 8 synchroniser flops.
    Outline 178.416 x 248.400 um: cells 16288.5 um2, taps about 190.2 um2, memories 7022.4 um2

The plan expects about 50,000 placed cells, 6,000 flops and an outline of
about 136 x 190 um. The RTL has 2.5 times the cells and 2.2 times the flops,
so the derived outline is 1.3 times wider and taller. The floorplan itself
scales with it (memories flush, channels, pin bands). The locked size of
100,000 cells is passed at synthesis, and the size check allows 1.5 times
that, buffers and ties aside.

Timing
------

At the first landing the worst path ran from the scale shifter of the
orthonormalizer into its Y buffer, through 35 levels of logic::

    Startpoint: u_orth/scale_shift[11]$_DFF_P_
    Endpoint: u_orth/buffer_words[435]$_DFFE_PP_
        1191.6   data arrival time
        -302.6   slack (VIOLATED)

At the second landing that path was cut, and the worst paths are the
projection multipliers into their coefficient sums:

===============================================  ========  =========
startpoint to endpoint (u_orth)                  worst ps  endpoints
===============================================  ========  =========
g_lane.u_first/product to coefficient_imag_sum   -143.8    14
g_element.old_select to g_element.residual_real  -125.1    33
g_lane.u_first/product to coefficient_real_sum   -122.9    16
g_element.old_select to g_element.residual_imag  -120.8    31
coefficient_real_sum to coefficient_sum          -114.7    6
g_bank.u_multiplier/product to norm_value        -73.0     9
scale_shift to buffer_words                      -58.0     821
===============================================  ========  =========

======================  =============  ==============
figure                  first landing  second landing
======================  =============  ==============
instances at synthesis  127,434        123,377
scan flops              13,037         13,122
outline um              178.4 x 248.4  176.3 x 248.4
placed cells            n/a            121,287
cell area um2           n/a            15,935
setup WNS ps            -302.6         -143.8
setup TNS ns            -257.9         -27.1
failing endpoints       1,302          950
hold WNS ps (FF)        -9.1           -8.7
SLVT share              n/a            23.9%
======================  =============  ==============

At the second landing every failing endpoint lies in ``u_orth``. At the
first, four more ran from ``res_tready`` into ``u_egress`` (-7.2 ps). Each of these paths holds more
logic than the 720 ps budget for one stage, so the remedy is a register
stage in the RTL, not a flow setting. Hold is not repaired before the clock
tree and is not judged here.

Not run: clock tree, routing and the sign-off timing. The memories have a
typical view only, so every figure on a memory path is an estimate.
