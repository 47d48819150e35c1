Scan enable in the flow constraints
===================================

The flow times the functional mode with ``scan_en`` and ``scan_mode`` left
free, so that the shift paths get timed and their hold repaired. In the
first placed run (development netlist, 4,301 scan flops) the worst setup
path was the scan enable, with the functional budget of 471 ps against a
buffer chain of twelve stages to the scan pins::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: g_lane[3].u_lane/u_m2/p[29]$_DFF_P_
        471.0  471.0 v input external delay
               1523.3   data arrival time
               -669.8   slack (VIOLATED)

    worst slack max -669.78
    tns max -872207.12

Cause
-----

Scan enable changes only while the tester's 10 ns clock runs, and the signed
off modes hold it by case analysis (0 in ``func``, 1 in ``shift``). A
single-cycle check at the core clock is therefore far tighter than any mode
needs, and it hid every functional path behind it.

Fix
---

``constraints/pcu_flow.sdc`` gives paths from ``scan_en`` and ``scan_mode``
ten core periods for setup and keeps hold at the launch edge. The signed-off
SDCs are unchanged. With the RTL placed under this constraint, no path from
either pin is among the failing endpoints, and the worst path is a
functional one (see the first synthesis record).
