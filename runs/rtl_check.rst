Netlist against the RTL
=======================

Sign-off's rtl check on the first full pass (RTL 85ca683) left 4 outputs,
1,172 register next states and 27 basis memory inputs unmatched, while equiv
(final against synthesized netlist) and gatesim passed::

    differs registers u_givens.step_q[0]
    only in the RTL: u_givens.step_q[1][0]      (and [1][1], [1][2], [2][0..2])
    only in the final netlist: u_sched._15600_
    only in the final netlist: u_sched._15601_
    unmatched registers u_sched.seed_head[0]

`signoff run --only rtl` on the routed block reproduced the list exactly,
and a fresh synthesis of the same RTL gave the routed block's 1_synth.odb bit
for bit, so the layout was not older than the RTL.

Cause
-----

Yosys turned some register arrays into memories. `memory_share` and
`opt_mem_widen` folded every word of an array into one wide word, and
`memory_map` then named each flop after element 0 (`u_givens.step_q`, the
covariance multipliers' `ticket_q` and `accumulator`). `memory_dff` folded
the seed queue's read address register (`u_sched.seed_head`) into the read
port, and `memory_map` rebuilt it as the unnamed flops `_15600_` and
`_15601_`, which drive the seed read address and enable of all three basis
memories. The check pairs registers by name, so these had no partner, and
every register whose next state reads one of them was reported in turn. A
`sat` run on the netlist's D pins showed `step_q` computing exactly the RTL's
issue steps. Neither the front end nor an X in the RTL was involved.

Fix
---

flow/synth_memories.tcl maps every register array to one flop word per
element as the RTL is read, before synthesis can widen or fold it
(`memory_collect`, `memory_map`, `opt_clean` in SYNTH_CANONICALIZE_TCL).

========================================  ===============  ===============
`--only rtl` on the scan-stitched          without (pl0)    with the hook
placement, same RTL
========================================  ===============  ===============
registers whose next state differs        1,171 of 14,008  5 of 14,240
basis memory inputs                       27 fail          717 of 717
outputs                                   247 of 247       247 of 247
RTL registers with no partner             204              9
netlist registers with no partner         132              4 (lockups)
area after synthesis, um2                 22,803.6         22,822.5
========================================  ===============  ===============

On the closure rebuild (RTL 9c1e397, flow d796954, database
build/pcu/results/asap7/pcu/base/3_3_place_gp.odb) the check leaves the same
five registers::

    fail registers: 5 of 14240 registers' next states differ from the RTL:
      u_covar.g_multiplier[0].u_mul.product[23], ..., u_givens.u_mul_re.product[23]
    note: 9 registers of the RTL have no partner: ..., u_covar.g_multiplier[0].u_mul.sum_row[23] and 4 more

Residue
-------

In the five 12 x 12 Booth multipliers the tree's top sum bit, `sum_row[23]`,
loads 1 for every operand, since only the sign offset reaches it, so Yosys
(`opt_dff`) replaces the register by the constant. The RTL register holds 1
from the first clock edge on. The check gives an unpaired RTL register a
free value and so reported `product[23]`, which reads it.

On the closure pass this was left as a 'tool:' row, on the reading that
nothing was retimed. signoff 1.6d gives the same five registers on the
closure block (`--only rtl --out build/signoff/rtl4`, 254 s) and says which
setting serves::

    note: 9 registers of the RTL have no partner: ..., u_covar.g_multiplier[0].u_mul.sum_row[23] and 4 more
    note: every difference comes through those registers: rebuild if the RTL
      changed; if synthesis moved or recoded them, keep their names or list
      them in [[retimed]] (signoff help logic)

Recoding a register as its constant next state is what happened, so the
five `sum_row[23]` registers are listed under `[[retimed]]` in
signoff/pcu.toml with that reason, and what they feed rests on the check's
random runs. Keeping the registers by a synthesis setting would add five
flops that hold a constant, and a rebuild from synthesis. With the entry
(`--only rtl --out build/signoff/rtl5`, closure block, 505 s)::

    PASS  rtl          7 of 7 items passed, 505 s
      note: not a full proof: 61 of 43336 compare points rest on 20000 random
        cycles (u_covar.g_multiplier[0].u_mul.product[23], ... and 58 more)
      note: nothing fails under the pending row pcu:rtl in signoff 1.6d:
        remove the row if its fault is mended

The pending row is removed. `make check-constant-registers` stays in CI and
`make signoff`: it proves on the RTL with Yosys `sat` that the register is 1
from the first clock edge on, and fails on `sum_row[22]`, which is not
constant.

Not checked here: the four rsqrt `sum_row` bits that synthesis removes in
the same way, which cause no failing point and are not listed.

Registers kept by name (release 1.0.1)
--------------------------------------

The first release 1.0.1 run (runs/release.rst) failed rtl with an error:
"nothing behind [[retimed]] changed in the random cycles", the points being
the five product[23] bits. They read a register whose value is 1 from the
first clock edge on, so no random run can change them, and the entry could
only pass while the check took its random runs as enough. Release 1.0 had
passed with it.

The check's other setting is now used: the registers keep their names.
flow/synth_memories.tcl maps the five sum_row registers (asserting that it
finds exactly five, 24 bits wide) so that a tie cell loads bit 23
(flow/keep_top_bit.v). Synthesis cannot see through the tie cell, so
opt_dff keeps the flop, and its next state is the RTL's, the constant 1
that `make check-constant-registers` proves. The [[retimed]] entry is
removed. Synthesis of RTL 9c1e397 at 496463c: 5 more flops and 5 more tie
cells, area 22,968.7 um2 (22,988.4 before; the product bits' logic is no
longer folded with the constant).

`signoff run --only rtl -D build=... --out .../rtl -j 4` on that synthesis
(1_synth.odb standing in for the final database, 835 s)::

    PASS  rtl          7 of 7 items passed, 835 s
      note: compared only with scan_en = 0, scan_mode = 0
      note: not a full proof: 41 of 43354 compare points rest on 20000
        random cycles (u_covar.cur_vector[83], u_covar.cur_vector[84],
        u_covar.cur_vector[85] and 38 more)

The product[23] bits are no longer among the points that rest on random
cycles. The check on the routed block is part of the release run.
