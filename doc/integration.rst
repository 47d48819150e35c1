Possumhaw-PCU integration notes
===============================

The access-point chip places four `pcu` instances in a row, one for each
80 MHz segment of the 320 MHz channel. The feedback stream enters the west
instance, and each instance forwards every beat to its east neighbour through
exactly one register, so the stream crosses the row by abutment without a
wire of the chip's own. Each instance has its own AXI4-Lite port, result
stream, clocks, resets and scan chains, all on its north and south edges.

The block is signed off as release 1.1 (see the README). Every figure below
comes from the release 1.1 run, `make signoff` on the block that `make final`
built at 1232bbf (runs/abort_and_clocks.rst), RTL 21d6d31 at LANES = 3,
except where a line names another run. The IR drop rests
on the memories' assumed power and every memory path on the memories'
typical-only timing views, so those figures are estimates.

Placement in the row
--------------------

Place all four instances at orientation R0 (north up), at the same y and
with no gap, so that the east edge of one instance is the west edge of the
next. The abstract allows no other orientation. A mirrored instance would
put its `fb_in_` pins on the wrong edge or at mirrored offsets.

Each `fb_out_` pin on the east edge lies at the same offset and on the same
layer (M4) as its `fb_in_` twin on the west edge, so the 65 stream pins
connect pin for pin. The project's abutment check confirms all 65 twins on
the routed database. Drive the west instance's `fb_in_` from a register of
the sounding processor within the input budget, and leave the east
instance's `fb_out_` unconnected.

The table gives the block's outline and the abutment timing of the
forwarded stream, timed with two instances and their extracted parasitics
in one session (check-abutment). Both instances' clock ports are fed from
one ideal source, and the slack includes the block's 28 ps setup and 8 ps
hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die (the LEF's SIZE)
     - 183.600 x 257.040 um
   * - row pitch
     - 183.600 um
   * - forwarded stream setup, SS and FF
     - +450.1 ps, +663.9 ps
   * - forwarded stream hold, SS and FF
     - +143.7 ps, +64.7 ps

Take the row pitch from the LEF's SIZE.

The forward path into a neighbour has almost no wire, so its hold margin is
what the chip may spend on clock skew between two neighbours. The clock of
the east instance may reach its port registers up to 64 ps after that of the
west instance at FF before the stream fails hold. Feed the four instances'
`clk_core` pins from one balanced branch to keep well inside that.

Power
-----

The block's power pins are its M7 straps, which run north to south over
the core in pairs of VDD and VSS, one pair every 10.8 um (0.544 um wide).
The abstract leaves these straps free and obstructs M1 to M7 everywhere
else, and the block draws nothing on V7 or above, so your M8 and M9 straps
may run anywhere across the block.

The block's static IR drop was judged with the chip's M8 straps assumed to
run east to west on a 21.6 um pitch, VDD at 5.4 um and VSS at 16.2 um above
the block's south edge, with a via stack wherever one crosses an M7 strap
of its own net. That gives 204 feed points on each rail (12 M8 straps
crossing 17 M7 straps), listed in signoff/power_sources.toml, which
flow/power_sources.tcl writes from the routed database. If your straps lie
elsewhere or on a wider pitch, write the feed points again and repeat the
analysis. The memories were counted at 3 mW for each 256x64 and 5 mW for
each 256x128 memory.

The project's row check (check-view-row) places four abstracts in a row in
OpenROAD and builds these M8 and M9 straps over them with pdngen. All 65
stream pins meet at each of the three joints, and every one of the 204 feed
points of each rail of each instance gets a via stack from M7 to M8.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block limit
     - Block drop (94.4 mW at TT)
   * - VDD
     - 2%
     - 0.99%
   * - VSS
     - 2%
     - 0.84%

The drops of the levels add. The block's 2% counts from the M8 straps down
to the cells, so the chip must hold its own drop, from the bumps to the M8
straps over each instance, within its total budget less 2% per rail.

Clocks
------

`clk_core` (1.0625 GHz) and `clk_ctrl` (531.25 MHz) come from one generator
with aligned rising edges, and the block times the crossings between them
as synchronous paths. At each instance's pins either clock may arrive up to
80 ps before or after the other. The functional constraints time every path
between the two clocks with that offset added to the common uncertainty, so
such a path has 108 ps of setup and 88 ps of hold uncertainty.

The port budgets count from the mean clock arrival at the block's
registers, so chip registers that talk to an instance must be balanced to
the instance's clock pin arrival plus the insertion delay below. The
figures are nominal (midway between the early and late arrival under the
5% derate), from the project's clock-tree check on the routed block
(check-clock-tree) at SS and FF, and from the sign-off run's mean clock
arrival at TT, where the check does not run.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion (ps)
     - Earliest to latest sink (ps)
   * - `clk_core`
     - SS
     - 265.7
     - 236.0 to 315.0
   * - `clk_core`
     - TT
     - 208.8
     - not measured
   * - `clk_core`
     - FF
     - 180.0
     - 157.6 to 213.9
   * - `clk_ctrl`
     - SS
     - 268.8
     - 266.6 to 271.0
   * - `clk_ctrl`
     - TT
     - 202.0
     - not measured
   * - `clk_ctrl`
     - FF
     - 163.6
     - 161.6 to 165.9

Each memory clock pin has a buffer of its own and arrives with the
registers. The control clock's root chain is trimmed at SS, so `clk_ctrl`
arrives 3.1 ps after `clk_core` there and 16.4 ps before it at FF.

Resets
------

`rst_core_n` and `rst_ctrl_n` are asynchronous and active low. Each
instance synchronizes them itself, so you may assert them at any time and
release them without regard to the clocks. The path from each pin to its
synchronizer is bounded to 470 ps inside the block, so that an assertion
reaches both synchronizers of an instance within half a core period. Hold
each reset pin low for at least two cycles of its domain's clock. The edges
at which a reset takes effect and ends are given in Possumhaw-PCU
specification, section Clocks, resets and modes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core alone
     - Aborts every sounding and basis initialization, empties the pipeline
       and the result stream (`res_tvalid` low), and clears the counters,
       events, received flags and armed settings. The memories and the
       AXI4-Lite registers keep their contents. `fb_in_` is ignored while
       the core is in reset, so `fb_out_valid` is low for that span, one
       cycle later.
   * - control alone
     - Returns the AXI4-Lite registers to their reset values. Soundings
       that are alive finish with the settings that they copied at the arm.
   * - either
     - No command is taken while either domain is in reset, and neither
       reset alone creates one. A command written while the core is in
       reset gets SLVERR.

Because `fb_out_valid` goes low in a core reset, a core reset of one
instance cuts the stream for every instance east of it. Software on those
instances then closes or aborts the sounding whose records were lost.

Scan
----

Each instance has eight scan chains on the north edge (`scan_in[7:0]`,
`scan_out[7:0]`), of 1,748 or 1,749 flops each, each port with a buffer of
its own beside the pin.
Every chain begins in the core domain. Chains 4 to 7 end in the control
domain, which each enters through one lockup latch. The four flops of each
reset synchronizer are on no chain.

For shift, hold `scan_mode` and `scan_en` high and drive both clock ports
from one 100 MHz source. In functional mode tie both low. The block allows
3 ns of the 10 ns shift period outside it at every scan port.

At the chip you can either take all 32 chains to the tester or to a
compressor, or join chain k of each instance to chain k of its east
neighbour, which gives eight chains of about 6,995 flops.
When you join them, put a lockup latch on the launching instance's clock
between `scan_out[k]` and the neighbour's `scan_in[k]`. The block's scan
inputs assume data no earlier than the instance's own mean clock arrival,
and the chip's skew between two instances can break that.

Lane count
----------

The lane count is the RTL parameter LANES of `pcu`, 3 in this build (the
specification allows 3 to 6). Software reads it from bits 3 to 0 of CAP at
address 0x000, with the number of orthonormalizer contexts in bits 7 to 4,
so CAP reads 0x50430023 here. A tone group takes 192 / LANES core cycles on
average, 64 at LANES = 3, so a segment of 256 tone groups takes about
16,384 cycles (16,382 measured by the testbench). The register map is in
Possumhaw-PCU interface, section Registers.

Views
-----

`make views` builds every view from the final database into `$(BUILD)/views`,
and `make check-views` reads each one back with the tool named below and
compares it with the routed database or with the project's constraints
(`make check-views-fault` shows each of these checks failing on a damaged
view). Pass `VIEWS_ODB=` to build from another database.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Use it for
   * - `pcu.gds`
     - the flow's GDS of the block
     - the chip's GDS merge, DRC and LVS. The seven memories are empty
       cells named after the kit's fakeram abstracts, which have no layout,
       so replace them with the memory layout.
   * - `pcu.lef`
     - outline, class BLOCK, every signal pin on its layer, the M7 power
       straps as pins, and M1 to M7 obstructed except over the straps
     - placement, routing and the chip's power grid (read back in OpenROAD)
   * - `pcu_slow.lib`, `pcu_typical.lib`, `pcu_fast.lib` and their
       `_early` twins
     - late and early timing models of the ports at SS, TT and FF
     - chip timing with the block as one cell (see Liberty views below)
   * - `pcu.v`
     - the final netlist without fill, decap and tap cells
     - flat chip timing with `pcu.spef` (read back in OpenSTA)
   * - `pcu_physical.v`
     - the final netlist with every cell and its supply pins
     - LVS and power-aware checks (read back in OpenROAD from the cells'
       LEF, since the memories' Liberty has no supply pins)
   * - `pcu.spef`
     - the flow's extraction of the routed block
     - flat timing at SS, TT and FF. The kit's extraction rules hold one RC
       corner, so one SPEF serves all three.
   * - `pcu_func_slow.sdc` to `pcu_shift_fast.sdc`
     - the block's constraints of each mode at SS, TT and FF, standing
       alone
     - timing the block with `pcu.v` and `pcu.spef` at that corner
   * - `pcu_pins.csv`
     - every pin with its direction, edge, layer, offset, width, clock and
       budget in both modes
     - pin planning and the chip's constraints

The hand-off SDC of a mode and corner is the project's SDC with every file
that it sources written in, and with the mean clock arrival, which the
project's SDC computes at run time, written as the register nearest the
mean at that corner (a `-reference_pin` on each input and output delay).
The three corners of a mode differ only in these registers. The SDC needs
no file outside itself, and read with `pcu.v` and `pcu.spef` it gives every
port the budget that the project's SDC gives.

For flat timing of the row, read `pcu.spef` once for each instance with
`read_spef -path`. Hold inside an instance can read a few ps worse there
than in the block alone.

Liberty views
~~~~~~~~~~~~~

Each corner has a late view (`pcu_slow.lib`) and an early view
(`pcu_slow_early.lib`), and likewise at TT and FF. Read the late view with
`read_liberty -max` and the early one with `read_liberty -min`. Each corner
is written in a session of its own from the routed block and its extracted
parasitics, with the clocks propagated from ideal clock pins and no driver
on any input. The two kinds of arcs in a view are derated differently.

.. list-table::
   :header-rows: 1

   * - Arcs
     - As written
     - Derate at the chip
   * - clock-to-output (`rising_edge`)
     - timed without derate, the late delays in the late view and the early
       ones in the early view, from 0 to 92.16 fF beyond the pin
     - the chip's cell derate (`-cell_delay`), as on any cell
   * - setup and hold (`setup_rising`, `hold_rising`)
     - timed under the block's sign-off derate of 0.95 early and 1.05 late
       on cells and nets and 0.90 and 1.10 on the memories, the same arcs
       in both views
     - none, never `-cell_check`

With the 5% derate that the block was signed off with, the chip applies::

    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay

either to the whole design or to the instance alone (for example
`[get_cells u_pcu]`). In OpenSTA a `set_timing_derate` given none of
`-cell_delay`, `-net_delay` and `-cell_check` derates cell and net delays
and leaves the check arcs alone, so it serves as well. If your chip derates
timing checks, exempt each instance::

    set_timing_derate -early 1.0 -cell_check [get_cells u_pcu]
    set_timing_derate -late 1.0 -cell_check [get_cells u_pcu]

Used this way, the views give the setup, hold and clock-to-output of the
block timed flat under sign-off's derate. On the release 1.1 block every
port figure of the views came within 0.2 ps of the block at SS, TT and FF,
and no setup or hold figure was optimistic (check-liberty-views). A chip
that applies no derate gets the block's clock-to-output and a setup and
hold that are pessimistic by the derate's share, 21.2 ps on average at SS.

The setup and hold arcs hold 5% and do not follow another derate. If your
chip derates cells by more, the views' setup and hold are optimistic by the
difference, so time the joints flat. These arcs are also scalars timed at
zero input slew. In the first full pass a 50 ps slew at an input moved the
block's setup and hold by 15.7 to 17.2 ps at SS, which the views do not
follow, so leave margin for your input slew or judge the joints by flat
timing.

Pins
----

`pcu_pins.csv` is written by flow/views_pins.tcl from the routed database
and the resolved constraints. Offsets count from the die's south-west
corner along the pin's edge. The table below is the grouped table that the
same script writes (pcu_pins.rst), from the release database.

Delays are the input or output delay of the functional mode outside the
block, counted from the mean clock arrival. For the resets they are the
longest delay from the pin to the synchronizers. In shift mode every port
has 3000 ps outside the block and 0 ps least, on the scan clock.

===================  ===  =====  =====  ==================  ========  ===================
Pins                 Dir  Edge   Layer  Offset (um)         Clock     Delay max, min (ps)
===================  ===  =====  =====  ==================  ========  ===================
`clk_core`           in   north  M5     64.476              clk_core
`clk_ctrl`           in   north  M5     64.860              clk_ctrl
`csr_araddr[11:0]`   in   north  M5     126.060 to 132.396  clk_ctrl  753, 0
`csr_arready`        out  north  M5     132.972             clk_ctrl  753, 0
`csr_arvalid`        in   north  M5     133.548             clk_ctrl  753, 0
`csr_awaddr[11:0]`   in   north  M5     93.804 to 100.140   clk_ctrl  753, 0
`csr_awready`        out  north  M5     100.716             clk_ctrl  753, 0
`csr_awvalid`        in   north  M5     101.292             clk_ctrl  753, 0
`csr_bready`         in   north  M5     123.756             clk_ctrl  753, 0
`csr_bresp[1:0]`     out  north  M5     124.332 to 124.908  clk_ctrl  753, 0
`csr_bvalid`         out  north  M5     125.484             clk_ctrl  753, 0
`csr_rdata[31:0]`    out  north  M5     134.124 to 151.980  clk_ctrl  753, 0
`csr_rready`         in   north  M5     152.556             clk_ctrl  753, 0
`csr_rresp[1:0]`     out  north  M5     153.132 to 153.708  clk_ctrl  753, 0
`csr_rvalid`         out  north  M5     154.284             clk_ctrl  753, 0
`csr_wdata[31:0]`    in   north  M5     101.868 to 119.724  clk_ctrl  753, 0
`csr_wready`         out  north  M5     120.300             clk_ctrl  753, 0
`csr_wstrb[3:0]`     in   north  M5     120.876 to 122.604  clk_ctrl  753, 0
`csr_wvalid`         in   north  M5     123.180             clk_ctrl  753, 0
`fb_in_data[63:0]`   in   west   M4     122.556 to 134.652  clk_core  423, 0
`fb_in_valid`        in   west   M4     122.364             clk_core  423, 0
`fb_out_data[63:0]`  out  east   M4     122.556 to 134.652  clk_core  517, 0
`fb_out_valid`       out  east   M4     122.364             clk_core  517, 0
`irq`                out  north  M5     154.860             clk_ctrl  753, 0
`res_tdata[127:0]`   out  south  M5     4.188 to 40.764     clk_core  471, 0
`res_tlast`          out  south  M5     43.932              clk_core  471, 0
`res_tready`         in   south  M5     44.508              clk_core  471, 0
`res_tuser[9:0]`     out  south  M5     41.052 to 43.644    clk_core  471, 0
`res_tvalid`         out  south  M5     44.220              clk_core  471, 0
`rst_core_n`         in   north  M5     64.092              async     470
`rst_ctrl_n`         in   north  M5     65.244              async     470
`scan_en`            in   north  M5     63.708              clk_core  471, 0
`scan_in[7:0]`       in   north  M5     60.636 to 63.324    clk_core  471, 0
`scan_mode`          in   north  M5     65.628              clk_core  471, 0
`scan_out[7:0]`      out  north  M5     66.012 to 68.700    clk_core  471, 0
===================  ===  =====  =====  ==================  ========  ===================
