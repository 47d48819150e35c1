LANES = 3 and the orthonormalizer pipeline
==========================================

The first synthesis gave 127,894 cells at LANES = 4 and 122,176 at
LANES = 3 (speed script, before the flow moved to ``ABC_AREA = 1``).
LANES = 3 is the setting nearest the planned 50,000 cells, so the block
uses it. Each slot is then 64 cycles and the orthonormalizer keeps two
contexts.

Two placements of the whole block followed, both with ``make place`` on
six threads. Timing is the functional mode at SS after detailed placement,
read by flow/placed_paths.tcl in OpenROAD (``ODB=... openroad -exit
flow/placed_paths.tcl``) with placement parasitics and ideal clocks (the
same SDC, derates and uncertainty as sign-off).

Before
------

RTL of commit 4387b15 (the combine registers after the projection
multipliers), speed script. Every failing end point was in ``pcu_orth``::

    u_orth/g_lane[1].wide_sum[16]   -129.59  from u_orth/vector_select
    u_orth/buffer_words[143]        -121.61  from u_orth/scale_amount
    u_orth/g_lane[2].narrow_difference  -117.9  from u_orth/basis_select
    worst slack max -129.59
    tns max -82764.77

The operand selects fed the pre-adders in the same cycle, the scale shift
fed the rounding and the buffer write, and each sum wider than about 20 bits
was mapped as a ripple carry.

Fix
---

Commit 85ca683 registers the operand selects, makes the coefficient,
residual and norm sums carry-save with the low and high halves added in
consecutive cycles, and splits the scale shift from its rounding. The unit
stays bit-exact and keeps one tone group per 64 cycles. The normalization
takes 11 cycles.

After
-----

RTL of commit 85ca683, ``ABC_AREA = 1``::

    u_egress/sent_count[0][5]   +17.08   (worst of the block)
    worst slack max 17.08
    tns max 0.00

=========================  ================  ================
                           before            after
=========================  ================  ================
instances at synthesis     116,078           135,587
placed cells, taps aside   n/a               131,264
SLVT share                 n/a               28.0%
flops                      12,886            13,737
setup WNS ps               -129.6            +17.1
setup TNS ns               -82.8             0
worst unit slack, orth     -129.6            +95.7
outline um                 174.1 x 241.9     180.1 x 252.7
global placement overflow  n/a               0.194 (density)
=========================  ================  ================

Unchecked
---------

Hold is not repaired and not judged here. SLVT is 28.0% of the cells
against the limit of 25%. The testbench passed on this RTL in
``signoff run --only lock,design,bench`` (segment_cycles 16,382, lanes 3).
LANES 4 and 6 now miss their rate by about 17% with two contexts, so the
block supports them functionally but not at full rate.
