Possumhaw-PCU integration notes
===============================

These notes are for the chip team that places four `pcu` instances in a row,
one for each 80 MHz segment of the 320 MHz channel. The block is not signed
off yet, so the views named here are not delivered, and the figures below are
the plan's unless a run is named.

Placement in the row
--------------------

Instances abut east to west with no channel between them. Each `fb_out_`
pin on the east edge lies at the same offset and on the same layer (M4) as
its `fb_in_` twin on the west edge, so the forwarded stream connects pin for
pin by abutment. Every instance forwards every beat, whatever its segment,
through exactly one register, so the fourth instance in the row sees a beat
three core cycles after the first. Drive the first instance's `fb_in_` from a
register near its west edge within the 423 ps input budget, and leave the
last instance's `fb_out_` unconnected or tie it to a spare load.

The forward path into a neighbour has almost no wire, so its hold margin is
the difference between the two instances' clock arrival at the port
registers. Both clocks must reach every instance with the same insertion
delay (the block's own tree is built to at most 350 ps with at most 80 ps of
skew), and the clock ports of the four instances should be fed from one
balanced branch of the chip's tree.

Clocks and resets
-----------------

`clk_core` (1.0625 GHz) and `clk_ctrl` (531.25 MHz) come from one generator
with aligned rising edges. The block times the crossings between them as
synchronous paths, so the two clocks must stay in phase at every instance,
within the skew target. `rst_core_n` and `rst_ctrl_n` are asynchronous and
active low. A core reset of one instance cuts the forwarded stream for its
east neighbours (`fb_out_valid` is low during the reset). Software on the
neighbours then closes or aborts the sounding whose records were lost, as
the interface document describes.

The scan ports (`scan_en`, `scan_mode`, `scan_in`, `scan_out`) sit on the
north edge. Tie `scan_en` and `scan_mode` low in functional mode.

Power
-----

The block's power pins are its M7 straps, running north to south on a
10.8 um pitch (VDD and VSS alternate, each 0.544 um wide). The chip's M8
straps are assumed to run east to west across the block at a pitch of
21.6 um, so that every second M7 strap of each net is crossed. The block's
static IR drop is judged with the feed points at these crossings, with
3 mW for each 256x64 memory and 5 mW for each 256x128 memory. The feed
points are listed in signoff/power_sources.toml, which flow/power_sources.tcl
writes from the routed database with VDD straps assumed at 5.4 um and VSS
straps at 16.2 um above the die's south edge, every 21.6 um. Since the
drops of the levels add, the chip's own drop down to the M8 straps must be
budgeted separately from the block's 2% per rail.

M8 and M9 are left free for the chip. Signals stay on M1 to M7.
