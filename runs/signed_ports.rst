Signed ports in the mapped netlist
==================================

With ``SYNTH_HIERARCHICAL = 1`` Yosys keeps the multiplier modules, and it
declares their signed ports as signed in ``1_2_yosys.v``. OpenROAD could not
read the netlist::

    [ERROR STA-0171] .../1_2_yosys.v line 12, syntax error
    Error: synth_odb.tcl, 4 STA-0171

Line 12 was ``input signed [11:0] a;``. A two-line netlist with one signed
input gives the same error, so the reader rejects the keyword itself.

Fix
---

The Makefile removes ``signed`` from the port and wire declarations between
the Yosys step and the database step. A mapped netlist has no arithmetic, so
the keyword carries no meaning there. The netlist then reads without error,
and the cell count is unchanged.
