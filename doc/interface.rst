Possumhaw-PCU interface
=======================

This document gives everything that is seen at the ports and registers of
`pcu`: the ports, the feedback record, the result stream, the registers and
commands, and the outcome wherever two requests meet on one address or
resource. Times are in cycles of the named clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Meaning
   * - `clk_core`
     - in
     - 1
     -
     - north
     - core clock, 1.0625 GHz
   * - `clk_ctrl`
     - in
     - 1
     -
     - north
     - control clock, 531.25 MHz, rising edges aligned with `clk_core`
   * - `rst_core_n`
     - in
     - 1
     - async
     - north
     - core domain reset, active low
   * - `rst_ctrl_n`
     - in
     - 1
     - async
     - north
     - control domain reset, active low
   * - `fb_in_valid`
     - in
     - 1
     - core
     - west
     - feedback beat valid (no ready)
   * - `fb_in_data`
     - in
     - 64
     - core
     - west
     - feedback record
   * - `fb_out_valid`
     - out
     - 1
     - core
     - east
     - `fb_in_valid` one cycle later, taken as 0 while the core is in reset
   * - `fb_out_data`
     - out
     - 64
     - core
     - east
     - `fb_in_data` one cycle later
   * - `res_tdata`
     - out
     - 128
     - core
     - south
     - basis beat
   * - `res_tvalid`
     - out
     - 1
     - core
     - south
     - AXI4-Stream valid
   * - `res_tlast`
     - out
     - 1
     - core
     - south
     - high on beat 2 of every tone group
   * - `res_tuser`
     - out
     - 10
     - core
     - south
     - tone group [9:2], beat [1:0]
   * - `res_tready`
     - in
     - 1
     - core
     - south
     - AXI4-Stream ready
   * - `csr_aw*`, `csr_w*`, `csr_b*`, `csr_ar*`, `csr_r*`
     - both
     -
     - ctrl
     - north
     - AXI4-Lite, 12-bit address, 32-bit data, `csr_wstrb`, no prot
   * - `irq`
     - out
     - 1
     - ctrl
     - north
     - interrupt, level, active high
   * - `scan_en`, `scan_mode`
     - in
     - 1
     - static
     - north
     - 0 in functional mode
   * - `scan_in`, `scan_out`
     - in, out
     - 8
     - shift
     - north
     - scan chains

Every output other than `scan_out` is driven by a register of its own, whose
output drives the pin and nothing else. Its clock-to-output delay therefore
does not depend on the logic inside the block. A chain output `scan_out`
passes through a buffer.

Feedback record
---------------

The input is a valid-only broadcast stream of 64-bit records, one per beat,
for all four segments and all users. Every beat is forwarded to `fb_out_`
through exactly one register. A beat is also decoded, and an own-segment
record is stored as described in the specification's section Soundings.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - segment
   * - 61:60
     - user
   * - 59:52
     - tone group
   * - 51:48
     - delta SNR code d (d - 8 dB)
   * - 47:39
     - phi11
   * - 38:30
     - phi21
   * - 29:21
     - phi31
   * - 20:14
     - psi21
   * - 13:7
     - psi31
   * - 6:0
     - psi41

Result stream
-------------

Each tone group that is written back is sent as three beats, beat 0 to 2,
carrying bits 127 to 0, 255 to 128 and 383 to 256 of its basis word (see the
specification's section Basis word). `res_tuser` gives the tone group and the
beat, and `res_tlast` marks beat 2. Tone groups leave in the order in which
they were written back, which is tone-group order within a sounding and
sounding order across soundings. Once `res_tvalid` is high it stays high, with
the same data, until `res_tready` is high, except in a core reset. A core
reset drops the beat on offer and every tone group not yet sent.

AXI4-Lite port
--------------

The port takes one write and one read at a time. `csr_awready` and
`csr_wready` are high while the port can take a write, that is, when no write
response is waiting or being prepared, and each of them falls while its own
half of a write is held. An address and data presented together are taken
together in a cycle in which both readies are high. An address or data that
arrives alone is taken and held, and the write is taken in the cycle in
which the other half arrives. The response follows in the next control
cycle, except for COMMAND and EVENT, whose response follows two control
cycles after the write, once the core has taken the request. During a core
reset a COMMAND or EVENT write is answered at the same time, COMMAND with
SLVERR and EVENT with OKAY. `csr_arready` is high while no read response is
waiting. A read is taken when `csr_arvalid` and `csr_arready` are high, and
the data follow in the next cycle. `csr_wstrb` selects the bytes
written to a read-write register. COMMAND and EVENT act on the whole word
whatever the strobes are.

Address bits 1 and 0 are ignored. An access to an address that is not in
the map, a write to a read-only register and a refused command get SLVERR.
A read with SLVERR returns 0.

The readies are low while the control domain is in reset, from the second
control edge after `rst_ctrl_n` falls until the fourth control edge after it
rises. `csr_bvalid` and `csr_rvalid` can stay high up to the third control
edge after the fall. An access presented in the first cycle after the reset
ends is taken.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CAP
     - RO
     -
     - [3:0] LANES, [7:4] orthonormalizer contexts (2, 3, 3 and 4 at
       LANES = 3, 4, 5 and 6), [31:16] 0x5043
   * - 0x004
     - CONFIG
     - RW
     - 0x0000FFF0
     - [1:0] segment, [7:4] user mask, [15:8] last tone group
   * - 0x008
     - LOADING
     - RW
     - 0x00000400
     - [15:0] diagonal loading, 12 fraction bits
   * - 0x00C
     - COMMAND
     - WO
     -
     - [2:0] 1 arm, 2 close, 3 abort, 4 basis initialization; other codes
       get SLVERR. Bits 31 to 3 are ignored. Reads return 0.
   * - 0x010
     - STATUS
     - RO
     -
     - [0] starting, [2:1] alive soundings, [3] initialization running,
       [4] core in reset, [15:8] next tone group to start, which keeps its
       value when starting ends (last + 1 modulo 256, or the first tone group
       not started after a close or abort)
   * - 0x014
     - EVENT
     - RW1C
     - 0
     - [0] DONE, [1] ENDED, [2] STRAY, [3] INIT_DONE
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0
     - [3:0] one enable per EVENT bit
   * - 0x020
     - SENT
     - RO
     - 0
     - [15:0] tone groups sent
   * - 0x024
     - SKIPPED
     - RO
     - 0
     - [15:0] tone groups not started because of a close or abort
   * - 0x028
     - DROPPED
     - RO
     - 0
     - [15:0] tone groups started and dropped by an abort
   * - 0x02C
     - STRAY
     - RO
     - 0
     - [15:0] own-segment records not stored
   * - 0x030
     - STORED
     - RO
     - 0
     - [15:0] records stored

CONFIG, LOADING and IRQ_ENABLE are control-domain registers, reset by
`rst_ctrl_n`. Their bits outside the fields read 0, and writes to them are
ignored. STATUS, EVENT and the counters live in the core domain, are
reset by `rst_core_n` and are read as they stand at the control edge that
takes the read. The counters wrap at 2^16. SENT counts a tone group at the
core edge after the one that takes its beat 2.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Accepted when
     - Action
   * - 1
     - arm
     - no sounding alive, or one alive that has finished starting, and no
       initialization running
     - copies CONFIG and LOADING, clears the received flags, opens the
       window and starts tone groups as their records arrive
   * - 2
     - close
     - always
     - ends the starting phase, counts the tone groups not started in
       SKIPPED and raises ENDED if a sounding was starting
   * - 3
     - abort
     - always
     - as close, and drops every tone group started and not written back
       (counted in DROPPED), raising ENDED if anything was starting or in
       flight
   * - 4
     - basis initialization
     - no sounding alive and no initialization running
     - writes the identity basis to all 256 tone groups and raises INIT_DONE

A refused command gets SLVERR and changes nothing.

Events and interrupt
--------------------

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
     - Set when
   * - 0
     - DONE
     - a sounding ends (every tone group that it started and did not drop has
       been sent)
   * - 1
     - ENDED
     - a close or abort ends a starting phase or drops a tone group
   * - 2
     - STRAY
     - an own-segment record is counted in STRAY
   * - 3
     - INIT_DONE
     - a basis initialization has written its last address

Events are sticky. Writing 1 to a bit of EVENT clears it, and an event set in
the same core cycle as the clear stays set. `irq` is high while any event with
its enable set is high. It is registered in the control domain, so it follows
an event by at most two control cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - feedback write and tone-group start on the user memories
     - the write is taken, the start waits a cycle
   * - two records for one user and tone group before its start
     - the second overwrites the first
   * - a record of the own segment outside the armed window, for an
       inactive user, for a tone group past the last or already started
     - forwarded, not stored, counted in STRAY
   * - a record decoded in the cycle in which its tone group starts
     - counted in STRAY, like a record for a tone group already started
   * - write-back, read-back and seed read on the basis memories
     - write-back first, then read-back, then seed read. Initialization
       takes the place of write-back.
   * - seed read of tone group g and an earlier sounding's tone group g in
       flight
     - the seed read waits until that tone group is written back or dropped
   * - write-back of tone group g and the sounding before it not yet having
       sent g
     - the write-back waits
   * - arm while a sounding is starting or two are alive
     - refused (SLVERR)
   * - close or abort in the cycle of a tone-group start
     - the start is taken first, so the tone group counts as started
   * - abort in the cycle of a write-back
     - the write-back is taken first, and the tone group is sent
   * - EVENT clear and a new event in the same core cycle
     - the event stays set
   * - register read and counter update in the same cycle
     - the read returns the value before the update
   * - command during a core reset
     - SLVERR
   * - AXI4-Lite read and write at once
     - independent, in any order
   * - AXI4-Lite write address and data in different cycles
     - the first half is held, and the write is taken in the cycle of the
       second
