Closure pass
============

The block was rebuilt from synthesis with every change of the closure at
once: port registers on every functional output, LOADING reset 0x0400, the
orthonormalizer context count and the LANES 6 Givens window (RTL 9c1e397),
register arrays mapped to flops as they are read (d796954), the die at
1.400 and the gap between stacked user memories, the memory clock buffers
and the routed control-clock trim, scan port buffers, setup repair to 30 ps
and design repair with 20% slew and capacitance margins at the end of global
route (27ce28a), all with `make BUILD=build/pcu` at flow commit 70270b6.
Detailed routing ran on 6 threads, the rest on 8.

Flow
----

=================  ========  ==================================================
stage              time      result
=================  ========  ==================================================
clock trees        15 min    2,726 hold buffers, setup +12.3 ps, hold +10.0 ps
global route       18 min    no overflow, 20.5% used, 431 more hold buffers,
                             setup +30.7 ps and hold +7.3 ps after the finish
                             script, no slew, capacitance or fanout violation
detailed route     80 min    0 violations, 40.9 GB peak on 6 threads
change stage       5 min     control clock gap +7.3 to -0.5 ps in one swap,
                             SLVT 28.09% to 23.79%, setup +25.6 ps, hold
                             -20.1 ps, no slew or capacitance violation
finishing, GDS     7 min     6_final.odb, .v, .spef and .gds
=================  ========  ==================================================

Timing is the flow's own, with the slow and fast corners loaded. The hold
buffers were 3,157 against 3,288 in the first pass. Of the 5,469 cells named
hold* in the global-route database, 5,250 lead only to scan inputs, so the
hold buffers follow from the shift paths between neighbouring flops rather
than from the memory clock skew (count by an odb script on 5_1_grt.odb; the
first pass's database gives 5,157 and 4,945).

By class
--------

=================  ===================================  ==========================================
class              first pass                           closure pass
=================  ===================================  ==========================================
rtl check          4 outputs, 1,172 registers, 27       5 registers (product[23] of the 12 x 12
                   memory inputs unmatched              multipliers), tool row (runs/rtl_check.rst)
clock insertion    352.2 ps SS                          310.0 ps SS (check-clock-tree, routed)
clock skew         106.3 ps SS, 100.8 ps FF             61.2 ps SS, 52.4 ps FF
control clock      mean 32 ps after the core clock      mean 4.6 ps after (276.1 against 271.5 ps)
setup              +1.9 ps (flow), -0.3 ps sign-off     +25.6 ps (flow)
hold               -14.8 ps sign-off, scan_in[5]        -20.1 ps (flow), scan_in[5] into chain 5
electrical         72 to 87 slew pins, 7 scan_out       0 slew and capacitance violations (flow),
                   ports unbuffered                     every scan port buffered
routing            2 M4 spacing markers                 0 (router)
outline            184.464 x 257.040 um, 1.393          183.600 x 257.040 um, 1.400 (check-floorplan)
=================  ===================================  ==========================================

Hold at the head of chain 5
---------------------------

Hold at the head of chain 5. Its first flop is in the control domain, whose
clock reaches it at 294.1 ps at SS, while the input budget of scan_in counts
from a core register at 247.9 ps. The port buffer (BUFx2, RVT) gives 35.9
ps, and the path needs about 20 ps more::

    Startpoint: scan_in[5] (input port clocked by clk_core)
    Endpoint: u_csr/held_address[0]$_DFFE_PP_
      35.94  284.88 v scan_in_buffer_5/Y (BUFx2_ASAP7_75t_R)
             -20.06   slack (VIOLATED)

The control clock trim of the change stage, which moves the control clock
later on routed parasitics, takes this path from -12.3 to -20.1 ps, after
the hold repair of the tree and global route stages has run. A fix at the
chain head in the stitching script (begin each chain in the core domain, or
a delay cell on the scan_in buffer of a chain that begins in the control
domain) needs a new pass from placement; the repair below fixes it on the
routed block.

Repair with new wires
---------------------

The hold misses were repaired once with new cells on a copy of the closure
database (`build/pcu2`, ECO_NEW_WIRES = 1, 4 threads). The resizer added 37
hold buffers and 2 slew buffers (hold -20.06 to +8.02 ps, setup +31.8 ps,
flow timing with the changed nets unextracted), and 78 nets were routed
again. The first attempt on 6 threads was stopped by the kernel's
out-of-memory killer at 40.8 GB while the sign-off run held 8 GB. Alone, on 4
threads, detailed routing took 88 minutes at 41.4 GB, walked the whole block
in every iteration and stayed at 247 markers from the first to the
twentieth::

    [INFO DRT-0199]   Number of violations = 247.
    [INFO FLW-0933] Repair with new wires took 5293 s.

The markers (115 end-of-line keep-out, 97 metal spacing, 17 end-of-line
spacing, 15 shorts, 3 cut spacing) make that database unfit for sign-off, so
it was not finished. The markers lay between 1.3 and 65 um from a new cell
(median 15 um), most of them between nets that the change did not touch.
That run cleared the guides of every untouched net, so that only the changed
nets would be routed; the router's workers take up every net in their
windows, and a net without guides had no corridor to be routed again in.

Change stage with new wires (eco pass)
--------------------------------------

The change stage now keeps every net's guides and takes up only the wires of
the changed nets, and its detailed route runs in a session of its own
(flow/eco_route.tcl), without the timer's memory. `make final NUM_CORES=6`
on the closure pass's routed database (flow commit of this record, RTL
9c1e397), then `signoff run --only slack,clocks,electrical --out
build/signoff/eco_timing`:

=====================  ===========================================================
step                   result
=====================  ===========================================================
change stage, 6 min    control clock trim (hold -12.3 to -20.1 ps, flow), SLVT
                       28.09% to 23.79%; 2 slew buffers and 37 hold buffers, hold
                       +8.02 ps and setup +31.8 ps with the changed nets estimated;
                       78 nets changed, 39 routed nets taken up
detailed route, 44 min markers 235, 122, 117, 0 in four iterations, 0 antenna
                       violations, 39.8 GB peak on 6 threads
finishing, 8 min       6_final.odb, .v, .spef, .gds; flow setup +31.4 ps, hold
                       +3.2 ps (fast corner, a basis memory write data pin)
=====================  ===========================================================

Sign-off timing on the result (build/signoff/eco_timing), worst over the
report of each mode and corner:

=====  ==========  ==========  ==========
mode   corner      setup, ps   hold, ps
=====  ==========  ==========  ==========
func   SS          +31.4       +22.6
func   TT          +155.5      +14.0
func   FF          +201.3      +7.4
shift  SS          +460.0      +20.4
shift  TT          +464.1      +14.0
shift  FF          +465.9      +7.4
=====  ==========  ==========  ==========

The scan_in[5] path that failed by 19.4 ps now runs through two hold
buffers (hold16882 before the port buffer, hold16883 after it), and its
slack is at least the worst of its mode: +20.4 ps in shift at SS, where
scan_in[4] is the worst path. The fb_in_valid path at FF passes. slack and
electrical pass with every item.
