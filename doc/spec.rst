Possumhaw-PCU specification
===========================

Possumhaw-PCU (`pcu`) is a hard macro that tracks the transmit subspace of
one 80 MHz segment of a 320 MHz Wi-Fi 7 channel. It stores the compressed
beamforming feedback of up to four users, rebuilds each user's steering
vector, forms their SNR-weighted covariance, multiplies that covariance into
the basis kept from the previous sounding, and orthonormalizes the product
into a new 4x4 basis. The new basis is written back to the basis memories and
sent to the transmit precoder on a 128-bit AXI4-Stream. Four identical
instances sit in a row on the access-point chip, one per segment, and each
forwards the feedback stream to its east neighbour.

The block is one flat level, top module `pcu`, hardened in ASAP7 at
1.0625 GHz at the slow corner (SS, 0.63 V, 100 C). The ports and registers
are specified in the interface document (doc/interface.rst). This document
gives the function, the arithmetic, the memories and their access order, the
clocks and resets, and the physical plan.

Data flow
---------

Work is organised in tone groups. A sounding covers up to 256 tone groups of
one segment, and each tone group carries one 64-bit feedback record from each
active user. A tone group passes through the units below in order, and
several tone groups are in flight at once.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work per tone group
   * - Ingress
     - `pcu_ingress`
     - registers every beat once and forwards it, and writes own-segment
       records inside the armed window to the user memories
   * - Scheduler
     - `pcu_sched`
     - starts tone groups in order once every active user's record has
       arrived, reads the four records, and reads the basis seed ahead of the
       MAC array
   * - Givens reconstruction
     - `pcu_givens`
     - turns each user's angles into a four-element steering vector
   * - Covariance
     - `pcu_covar`
     - forms the SNR-weighted Hermitian sum of the users' outer products plus
       the diagonal loading
   * - MAC array
     - `pcu_mac_array`, `pcu_mac_lane`
     - multiplies the covariance into the seed basis, Y = R Q
   * - Orthonormalizer
     - `pcu_orth`, `pcu_rsqrt`
     - modified Gram-Schmidt on the four columns of Y
   * - Egress
     - `pcu_egress`
     - writes the new basis back, reads it back and sends it as three beats
   * - Control
     - `pcu_csr`
     - AXI4-Lite registers, commands, counters, events and interrupt

The MAC array sets the rate. It has LANES lanes, and each lane forms one
complex product every three cycles with a single 17x13 multiplier, so the 64
complex products of a tone group take P = 192 / LANES cycles on average. The
planned LANES = 4 gives P = 48 and 12,288 cycles for 256 tone groups. Where 64
products do not divide evenly over the lanes (LANES = 3, 5 or 6) the product
stream runs on across tone-group boundaries, so that no lane idles. Every
other unit finishes its share of a tone group within P cycles, so in steady
state one tone group leaves every P cycles on average.

At LANES = 6 the Givens and covariance units take 7 cycles per user, 28 per
tone group, rather than P / 4 = 8. The first tone group of a sounding fills
only four of the six lanes in its last round, and a unit that keeps exactly
the MAC array's pace can never make up those idle lane cycles, so every later
tone group would leave 3 to 5 cycles later than the first. With the shorter
windows R runs ahead of the MAC array, so that its lanes stay busy once the
second tone group has started.

The orthonormalizer holds a tone group for about 115 cycles, so several
tone groups are interleaved in it, each with its own Y buffer (see the
section Orthonormalizer for the count).

In the sustained workload of the testbench (all four users, records in
tone-group order, `res_tready` high) the cycles between beat 0 of tone group
0 and beat 0 of tone group 255 on `res_`, times 256 / 255, must be at most
49,152 / LANES, for every LANES from 3 to 6.

A lone tone group, whose last record arrives while no other tone group is in
flight or waiting to be sent, and after which no own-segment record arrives
and no tone group starts until its beat 0 is taken, with `res_tready` high,
has a fixed latency.
It is counted from the core edge that samples that record on `fb_in_` to the
edge that takes beat 0 on `res_`, and beats 1 and 2 follow in the next two
cycles.

.. list-table::
   :header-rows: 1

   * - LANES
     - 3
     - 4
     - 5
     - 6
   * - lone tone group latency (cycles)
     - 307
     - 257
     - 242
     - 228

With no stalls, tone group g started at cycle t passes through these slots
of P cycles each. The order is fixed and the exact cycle is not, because any
unit can stall its upstream neighbour.

.. list-table::
   :header-rows: 1

   * - Slot
     - Work on tone group g
   * - 0
     - records read from the user memories in one cycle, Givens
       reconstruction
   * - 1
     - covariance, seed read from the basis memories into the MAC array's
       seed buffer
   * - 2
     - MAC array
   * - 3 and 4
     - orthonormalization
   * - end of 4
     - write-back to the basis memories, then read-back and three beats on
       `res_`

Number formats and arithmetic
-----------------------------

All arithmetic is on integers. A value named Qa.b has a sign bit, a-1
integer bits and b fraction bits.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Width
   * - steering vector and basis element, real and imaginary part
     - Q1.11
     - 12
   * - angle tables, SNR weights
     - Q1.11, non-negative
     - 12
   * - weighted vector element
     - Q1.11
     - 12
   * - covariance entry, Y element, projection coefficient
     - Q4.12
     - 16
   * - diagonal loading (register LOADING)
     - unsigned, 12 fraction bits
     - 16
   * - squared column norm
     - unsigned, 24 fraction bits
     - 34
   * - inverse square root seed and result
     - unsigned, 15 fraction bits
     - 16 and 17

The statement of work fixes the 12-bit elements and the 16-bit covariance.
The other formats follow from the ranges. A steering vector and a basis
column have unit norm, so every element lies in [-1, 1) and the weighted
vector (weights at most 1) does too. A covariance entry is a sum of at most
four products of unit-magnitude elements plus the loading, so three integer
bits (range [-8, 8)) hold every case with the loading below 4, and larger
values saturate. Y = R Q has column norms at most the largest eigenvalue of
R, which is at most its trace, so Y and the projection coefficients take the
covariance format. The squared norm of a 16-bit column needs 34 bits. The
inverse square root works on a mantissa in [1, 4) whose reciprocal root lies
in (0.5, 1], so 15 fraction bits give it more precision than the 11 of the
result. Pre-adders are one bit wider than their operands so that negating
-2048 or -32768 cannot overflow.

Two operations appear at every write-back. rnd_s(x) shifts the exact integer
x right by s bits and rounds to nearest with ties away from zero:
rnd_s(x) = floor((x + 2^(s-1) - n) / 2^s), where n is 1 for a negative x and
0 otherwise. sat_w(x) clamps x to the w-bit two's complement range. Every
product is formed at full precision, sums of products are exact, and each
result is rounded once and then saturated. r11(x) stands for
sat_12(rnd_11(x)).

Angle and weight tables
~~~~~~~~~~~~~~~~~~~~~~~

The feedback angles follow the IEEE 802.11ax compressed beamforming
quantization with 9-bit phi and 7-bit psi: phi(k) = (2k + 1) pi / 512 for
k in 0..511 and psi(k) = (2k + 1) pi / 512 for k in 0..127. Both use one
quarter-wave table of 128 entries:

  C[k] = min(2047, round(2048 cos((2k + 1) pi / 512))), k = 0..127

For a psi index p, cos psi = C[p] and sin psi = C[127 - p]. For a phi index f
with quadrant q = f[8:7] and j = f[6:0]:

.. list-table::
   :header-rows: 1

   * - q
     - cos phi
     - sin phi
   * - 0
     - C[j]
     - C[127 - j]
   * - 1
     - -C[127 - j]
     - C[j]
   * - 2
     - -C[j]
     - -C[127 - j]
   * - 3
     - C[127 - j]
     - -C[j]

The 4-bit delta SNR code d stands for d - 8 dB. The weight table is
normalized to the largest code:

  W[d] = min(2047, round(2048 * 10^((d - 15) / 10))), d = 0..15

Both tables are generated by rtl/gen_tables.py into rtl/pcu_tables_pkg.sv,
which the RTL and the reference model share.

Givens reconstruction
~~~~~~~~~~~~~~~~~~~~~

A record carries the angles phi11, phi21, phi31, psi21, psi31 and psi41. The
steering vector is V = D G21^T G31^T G41^T e1, with D the diagonal of the
three phi rotations, and is formed with ten real products:

.. code-block:: text

   t  = r11(cos psi31 * cos psi41)
   m0 = r11(cos psi21 * t)
   m1 = r11(sin psi21 * t)
   m2 = r11(sin psi31 * cos psi41)
   m3 = sin psi41
   v0 = ( r11(m0 * cos phi11), r11(m0 * sin phi11) )
   v1 = ( r11(m1 * cos phi21), r11(m1 * sin phi21) )
   v2 = ( r11(m2 * cos phi31), r11(m2 * sin phi31) )
   v3 = ( m3, 0 )

The unit handles one user every floor(P / 4) cycles, or every 7 cycles at
LANES = 6 (see Data flow), and computes the vector of every user, active or
not. The covariance unit ignores inactive users.

Covariance
~~~~~~~~~~

For each active user u (bit u of the armed user mask) with weight
w = W[d_u], the weighted vector is a_k = ( r11(w * v_k.re), r11(w * v_k.im) ).
The accumulators are exact, with 22 fraction bits:

.. code-block:: text

   D_i  = sum over u of ( a_i.re * v_i.re + a_i.im * v_i.im ) + LOADING * 2^10
   O_ij = sum over u of a_i * conj(v_j),  i < j
        re = a_i.re * v_j.re + a_i.im * v_j.im
        im = a_i.im * v_j.re - a_i.re * v_j.im

and the covariance is R_ii = sat_16(rnd_10(D_i)) (real) and
R_ij = ( sat_16(rnd_10(O_ij.re)), sat_16(rnd_10(O_ij.im)) ) for i < j, with
R_ji = conj(R_ij). A user costs 40 real products in a window of the Givens
unit's length W, so the unit has ceil(40 / W) real multipliers (3, 4, 5 and 6
at LANES = 3, 4, 5 and 6). With no active user, R is the loading alone.

MAC array
~~~~~~~~~

Y = R Q, where Q is the seed basis of the tone group (the basis stored by the
previous sounding, or by basis initialization). Each element is an exact sum
of four complex products, 23 fraction bits, then
Y_ij = ( sat_16(rnd_11(re)), sat_16(rnd_11(im)) ).

A lane forms each complex product (a + jb)(c + jd), with a + jb from R and
c + jd from Q, in the three-multiplication form:

.. code-block:: text

   k1 = c * (a + b)
   k2 = a * (d - c)
   k3 = b * (c + d)
   re = k1 - k3
   im = k1 + k2

For an entry below the diagonal b is negated (conjugation). Conjugating
-32768 gives +32768, so b and the pre-adder a + b are 17 bits wide, and the
pre-adders d - c and c + d are 13 bits wide. Every multiplication therefore
fits one signed 17x13 multiplier. The result equals the direct form exactly.

Orthonormalizer
~~~~~~~~~~~~~~~

The columns y_0 to y_3 of Y are processed in order, each against the columns
already finished (left-looking modified Gram-Schmidt). The projections of one
column are applied in the order i = 0, 1, ... and each uses the column as
updated by the one before:

.. code-block:: text

   for j = 0..3
     y = column j of Y
     for i = 0..j-1
       c   = sum over k of conj(q_ik) * y_k          (exact, 23 fraction bits)
       c   = ( sat_16(rnd_11(c.re)), sat_16(rnd_11(c.im)) )
       y_k = sat_16(rnd_11(y_k * 2^11 - q_ik * c))   (re and im, each k)
     N = sum over k of ( y_k.re^2 + y_k.im^2 )       (34 bits, 24 fraction bits)
     q_j = normalize(y, N)

The normalization uses a table seed and one Newton step:

.. code-block:: text

   if N = 0: q_j = e_j  (element j is (2047, 0), the others are 0)
   L  = index of the leading one of N, s = floor(L / 2)
   M  = N >> (2s - 14) if 2s >= 14, else N << (14 - 2s)     (16 bits, M >= 2^14)
   x0 = T[M >> 10]
   a  = rnd_15(x0 * x0)
   b  = rnd_14(M * a)
   d  = 3 * 2^15 - b
   x1 = rnd_16(x0 * d)
   q_jk = ( r(y_k.re * x1), r(y_k.im * x1) ),  r(x) = sat_12(rnd_(s+4)(x))

with the seed table T[i] = min(65535, round(2^15 / sqrt((i + 0.5) / 16))) for
i = 16..63, generated with the other tables. From N to the scaled column that
feeds the next projection the normalization takes at most 12 cycles (seed 1,
Newton step 6, scale 2, round 1, two spare). The implementation takes 11.

A tone group's columns form one chain of steps: normalize column 0, project
it out of column 1, normalize column 1, and so on, seven steps in all. The
other three projections run beside the chain. A normalization takes 16
cycles from issue to write-back, and a projection 15 (17 at LANES = 3, where
each projection passes the three multipliers twice). With one cycle to load
Y, one to offer the basis and one to free the buffer, a tone group stays
112 cycles in the unit (118 at LANES = 3). The unit therefore interleaves
ceil(stay x LANES / 192) tone groups, and the count follows from the stage
constants in the RTL:

.. list-table::
   :header-rows: 1

   * - LANES
     - 3
     - 4
     - 5
     - 6
   * - slot P (cycles)
     - 64
     - 48
     - 38.4
     - 32
   * - contexts
     - 2
     - 3
     - 3
     - 4

The count is read in the CAP register.

A zero column (N = 0) is replaced by the unit vector e_j. With a nonzero
loading R has full rank, so a basis of full rank stays of full rank. A column
whose elements saturated in Y or in a projection is normalized as it stands,
and the arithmetic above defines its result.

Orthonormality
~~~~~~~~~~~~~~

Take the elements of a basis as integers (2048 stands for 1.0) and form
G_ij = sum over k of conj(q_ik) * q_jk for every pair of columns i <= j. The
real and imaginary parts of G_ij must differ from 2^22 (real part, i = j)
or from 0 (otherwise) by at most 16 x 2^11, that is, by 16 LSB of the
element format. The bound holds for soundings with random records whose
loading lies between 0x0200 and 0x1000, with any user mask, provided the
basis they start from met the bound too (the identity written by a basis
initialization does). The testbench checks it on every such basis that it
sees, among them those of the sustained workload and of a sounding at the
reset loading. It is not claimed for soundings whose covariance or Y
saturates, nor after a sounding outside the loading range, which can leave
columns with errors of up to 2047 LSB that later soundings carry on.

The bound does not hold when the active users send the same angles. After
a basis initialization at LOADING 0x0400, with user mask 0xF and last tone
group 0, a sounding in which all four users send the record
0x000fc1c2cfd253a8 (segment 0, tone group 0, with each user's own user
field) writes a basis with G_01 = (2,520, 36,573), 17.9 LSB from
orthonormal. At LOADING 0x0200 the record 0x000e34bfd05fe31c gives
30.7 LSB. Nothing saturates in either case. Single soundings from the
identity with the same angles from every active user exceed 16 LSB at
loadings 0x0200, 0x0280, 0x0300 and 0x0400.

The basis memories hold no defined value after power-up, so you must run a
basis initialization before the first sounding. A sounding over a basis that
was never initialized can meet squared column norms of 2^32 and more, which
the reciprocal square root does not cover.

The loading sets the error. The model, run from the identity basis over up
to twelve soundings in a row of 256 tone groups with random records, for the
user masks 0xF, 0xB, 0x7, 0x3, 0x1, 0x8 and 0x0, gives these worst cases:

.. list-table::
   :header-rows: 1

   * - LOADING
     - 0x0004
     - 0x0040
     - 0x0100
     - 0x0200
     - 0x0400
     - 0x0800
     - 0x1000
   * - worst error (LSB)
     - 1,104
     - 62
     - 26
     - 10.6
     - 6.3
     - 2.9
     - 2.8

With a small loading the columns outside the users' span shrink to a few LSB
after projection, and their rounding errors are then scaled up to full size
by the normalization. The reset value of LOADING is therefore 0x0400 (0.25).
A larger loading lowers the error only towards the rounding floor of about
2 LSB, and makes the basis follow the users more slowly.

Basis word
~~~~~~~~~~

A basis is 384 bits. Element k of column j has index e = 4j + k, its real
part at bits 24e + 11 to 24e and its imaginary part at bits 24e + 23 to
24e + 12. Basis memory m holds bits 128m + 127 to 128m, and beat b on `res_`
carries the same bits as memory b. The identity basis has (2047, 0) at
e = 0, 5, 10 and 15 and zero elsewhere.

Memories
--------

All seven memories are the kit's single-port macros behind wrappers. A read
returns its data in the cycle after the address, and a read in the cycle of a
write to the same word returns the old word.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Content
     - Accessed by
   * - `u_fb_mem0` to `u_fb_mem3`
     - fakeram_256x64 (16.72 x 42.0 um)
     - one user's records, address = tone group, bits 51 to 0 of the record
       and zero above
     - ingress write, scheduler read
   * - `u_basis_mem0` to `u_basis_mem2`
     - fakeram_256x128 (16.72 x 84.0 um)
     - 384-bit basis of each tone group
     - scheduler seed read, egress write-back, read-back and initialization

User memories
~~~~~~~~~~~~~

Ingress writes a record into the user memory of its user in the cycle after
the beat leaves on `fb_out_`. The scheduler reads all four user memories in
the cycle that starts a tone group. A feedback write can never be refused,
because the input stream has no ready, so a start is taken only in a cycle in
which ingress writes no user memory. Otherwise it waits a cycle.

Each user and tone group has a received flag in flip-flops (1,024 in all).
Every accepted arm and every core reset clears all flags, and a stored record
sets its flag in the cycle of its write. A tone group starts only when the
flag of every active user is set for it. A record from an earlier sounding,
closed sounding or before a core reset can therefore never pass for a current
one, whatever the memory still holds.

Basis memories
~~~~~~~~~~~~~~

The three basis memories are always accessed together, at one address. The
priority in a cycle is write-back, then read-back, then seed read (with
basis initialization in place of write-back while it runs), and a request
that loses waits a cycle.

The seed of tone group g is read in the slot before the MAC array needs it,
into one of the array's two seed buffers. A seed read of g waits while a tone
group g of an earlier sounding has started and has neither been written back
nor dropped by an abort, so that a sounding always starts from the basis that
the one before it wrote.

The write-back of tone group g waits until the sounding before has sent its
tone group g, or has ended without it. Back-pressure on `res_` can therefore
slow a sounding but never corrupts one. Write-back does not wait for
`res_tready` otherwise. The send pointer reads back the oldest tone group
written back and not yet sent.

Soundings
---------

Software programs the segment, user mask, last tone group and loading, then
arms a sounding by a command. The arm copies these four settings into core
registers that the sounding uses from then on. Each tone group carries its
own copy of the mask and loading through the pipeline, and egress keeps its
own tone-group count for the sounding that it sends, so arming the next
sounding never changes a tone group already started.

A sounding is starting from its arm until its last tone group starts, or it
is closed, aborted or reset. A record belongs to the window of an arm when it
is sampled on `fb_in_` at the core edge that takes the arm or later. While
the sounding is starting, an own-segment record (segment field equal to the
armed segment) whose user is active, whose tone group is at most the last
and has not started yet is stored. Every other
own-segment record is forwarded and counted as stray. Records of other
segments are forwarded only. A second record for the same user and tone group
before the start overwrites the first.

Tone groups start in order, from 0 to the last, each once every active user's
record is in. With no active user every tone group starts at once and R is
the loading alone.

A sounding is alive from its arm until it ends. It ends when every tone
group that it started and did not drop has been sent. Two soundings can be
alive at once: an arm is accepted when no sounding is alive, or when one is
alive and has finished starting, and when no basis initialization runs.
Otherwise it is refused and changes nothing.

Close and abort
~~~~~~~~~~~~~~~

A close ends the starting phase at once. Tone groups already started go on
and are sent. Tone groups not started keep their stored basis, send nothing
and are added to the SKIPPED counter. A close with no sounding starting does
nothing.

An abort does the same, and also drops every tone group that has started and
has not been written back, of either alive sounding. Dropped tone groups are
added to the DROPPED counter and keep their stored basis. Every tone group
already written back, of either sounding, is still sent with all three beats,
so a beat that is being offered on `res_` is never withdrawn.

Close and abort are the way out of a sounding whose records stop, for
example when a station never answers or a neighbour's reset cuts the stream.

Basis initialization
~~~~~~~~~~~~~~~~~~~~

The initialization command writes the identity basis to all 256 addresses of
the basis memories, one address a cycle, and raises the INIT_DONE event. It
is accepted only when no sounding is alive and none runs already.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Serves
   * - `clk_core`
     - 1.0625 GHz (941.176 ps)
     - datapath, memories, `fb_` and `res_` streams
   * - `clk_ctrl`
     - 531.25 MHz, synchronous 2:1 with `clk_core`, rising edges aligned
     - AXI4-Lite registers and interrupt

Both clocks come from the chip's clock generator, so the AXI4-Lite port has
its own clock at the boundary. The crossings between them are timed as
synchronous paths. Because `clk_ctrl` samples only every other core edge, no
signal crosses as a one-cycle pulse. Counters and sticky events live in the
core domain and are read by the control domain as multi-bit synchronous
paths. A command is a control-domain toggle register and a code register.
The core compares the toggle with its own copy on every edge and takes the
command once, in the core cycle after the control edge that wrote it. The
acceptance is returned to the control domain by the next control edge and
gives the write response.

Each domain has its own asynchronous active-low reset, `rst_core_n` and
`rst_ctrl_n`. In `pcu_reset_sync` the reset is asserted asynchronously into a
two-stage synchroniser, whose output passes through two plain flip-flops of
the same domain. The second of these drives every synchronous reset of the
domain, so both assertion and release are aligned to the clock. The first
gives the reset one cycle ahead to the AXI4-Lite ready registers, which must
be low exactly while the control domain is in reset. In scan mode
(`scan_mode` high) the output is held inactive, so that the chains shift and
capture whatever the reset pins do. Every other
register resets synchronously, because ASAP7's scan flip-flops have no
asynchronous reset.

Counted from the pins, a domain is in reset from the second rising edge of
its clock after its reset pin falls until the fourth edge after the pin
rises. Hold each reset pin low for at least two cycles of its domain's clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core alone
     - aborts every sounding and basis initialization, empties the pipeline
       and the output stream (`res_tvalid` low), clears the counters, events,
       received flags and armed settings, and leaves the memories and the
       registers of `pcu_csr` as they were. `fb_in_` is ignored while the
       core is in reset. `fb_out_valid` can stay high up to the third core
       edge after `rst_core_n` falls, and is then low until one cycle after
       the reset ends.
   * - control alone
     - returns the AXI4-Lite registers to their reset values. The alive
       soundings finish with their copied settings.
   * - either
     - while either domain is in reset the core's copy of the command toggle
       follows the toggle and no command is taken. Detection resumes once both
       resets have ended, so a reset of one domain never creates a command.

No port accepts a transfer while the logic behind it is in reset. The
AXI4-Lite port answers an access presented in the first control cycle after
its reset ends. A command written while the core is in reset is answered with
SLVERR.

There are two modes. In `func` both clocks run and `scan_mode` and `scan_en`
are 0. In `shift` both are 1 and the tester drives both clock ports from one
100 MHz source. Clock gates are explicit `pcu_clock_gate` instances on coarse
unit enables, and take `scan_en` as their test enable. Eight scan chains of
equal length (within 5%) are inserted after synthesis, and a chain that passes
from one clock domain to the other does so through a lockup latch. The
four flops of each reset synchroniser (two synchronising stages and the two
plain flops after them) are not on a chain.

Floorplan
---------

.. code-block:: text

    north: clocks, resets, scan (west half), AXI4-Lite and irq (east half)
    +------------------------------------------------+
    | fb_mem 2x2 block |  csr                        |
    | (57 x 84 um)     |  givens   covar             |
    |==== fb_in ==> forward register ==> fb_out =====|  between 84 and 106 um
    | ingress    MAC array (R, Q seed at its centre) |
    |  egress  orth  | basis_mem0..2 row (86 x 84 um)|
    +------------------------------------------------+
    south: res_ (west 50 um)

The die is a rectangle 1.4 times as tall as it is wide, sized for 53%
utilization at the start of placement, counting the scan-swapped cells, taps
and macros over the core area. The flow derives the outline from the measured
area, and the outline is fixed at RTL freeze.

The user memories form a 2 x 2 block in the north-west corner and the basis
memories a row along the south edge that ends at the east edge. Each macro is
flush with the core edge, and each pin face is followed by a logic channel of
about 12 um that holds the interface registers and the hold buffers the
macros need. The forwarded stream runs straight across between the two macro
groups, so its pins are free of macros on both edges. The MAC array sits at
the centre, between the covariance unit and the basis memories, with the
broadcast R and Q registers in its middle.

Pins lie on M4 on the west and east edges and on M5 on the north and south
edges. Each `fb_out_` pin lies at the same offset and on the same layer as its
`fb_in_` twin, so two instances abutted east to west connect pin for pin.
Signals use M1 to M7, and M8 and M9 are left to the chip's straps. The grid has
M1 and M2 rails, M5 and M6 straps, and M7 straps that are the block's power
pins, on a pitch that the chip's M8 straps cross.

Clock trees
-----------

Both clocks enter on the north edge. The core tree is built with SLVT
BUFx16f buffers in clusters of about 20 registers and is routed on M5 to M7.
Insertion delay must stay within 350 ps and skew within 80 ps on both clocks,
memory clock pins included. The seven memory clock pins are left out while the
tree is built. Each then gets a BUFx4 of its own beside the pin, driven by a
buffer at the nearest pin of an ungated tree net whose arrival brings the
memory to the registers' mean, and a Vt swap of the BUFx4 takes up the rest.
The control tree has 137 registers and would arrive about 250 ps ahead of
the core tree, so buffers are added at its root until its mean arrival is
27 ps ahead of the core tree's with placement parasitics, the difference that
routing made in the first full pass. The change stage then trims the chain
by Vt swaps with the extracted parasitics, so the crossings between the two
clocks are timed against the same edge.

Flip-flops are LVT. The clock buffers are SLVT because LVT BUFx12 trees
reached 390 ps of insertion at placement (runs/clock_tree.rst), and they
are about 1% of the cells.

Size and budgets
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - placed cells
     - about 150,000 at LANES = 3 (137,454 at synthesis, see below), against
       the first estimate of about 50,000
   * - macros
     - 7, 7,022 um2
   * - slowest path
     - 720 ps of logic and wire at SS before derate for data, 650 ps for
       clock-gate enables
   * - throughput
     - 256 x 192 / LANES cycles per segment (12,288 at LANES = 4)

The logic budget follows from the SDFHx1 flip-flop at SS (clock to output
73 ps, setup 24 ps): 941 ps less 28 ps of uncertainty, 24 ps of setup, about
10 ps of OCV on the unshared clock path and 40 ps of local skew, all divided
by 1.05 for the 5% derate, leaves about 800 ps, of which 720 ps is allowed to
logic and wire. A clock-gate enable has 70 ps less, because the gate's setup
is larger and its clock arrives earlier. A path between the two clocks has
80 ps less, the offset that the chip may leave between them at the pins.
Each multiplier is therefore split
into two stages (partial products and tree, then the final adder), and the
operand select of each MAC lane is registered inside the lane.

Planned size
~~~~~~~~~~~~

The first estimate of about 50,000 placed cells was made before synthesis.
LANES = 3, the smallest setting, is the nearest to it, and synthesis there
gives 137,454 cells, 2.8 times the estimate. Clock tree, hold and repair
buffers added 3.4% more by the end of routing in the first full pass. The
table is the hierarchical synthesis report of the closure rebuild, RTL
9c1e397 with the synthesis settings of d796954 (generated by
flow/size_by_unit.py, memories left out):

====================  ========  ========  =========
unit                  cells     flops     area um2
====================  ========  ========  =========
u_orth                  68,382     5,226    7,943.9
u_mac_array             32,207     3,182    3,636.2
u_covar                 15,483     1,845    1,859.5
u_sched                  9,091     1,803    1,120.5
u_givens                 6,006       692      729.7
u_egress                 3,763       884      495.9
u_csr                    1,690       215      202.3
u_ingress                  805       194      114.5
reset synchronizers         18         8        3.6
top level                    9         0        0.6
total                  137,454    14,049   16,106.8
====================  ========  ========  =========

The estimate counted functions, not ASAP7 cells. Three things account for
the difference:

* The 27 Booth multipliers hold 44,561 cells, a third of the block. The
  library's cells are small (two- and three-input gates, no compressor
  cells), and the adder map is left empty, so every partial product and
  tree adder is made of several gates.
* ABC's area script, which maps for delay here, met the period at placement
  where the speed script missed by 146 ps, for 14% more cells
  (runs/abc_script.rst).
* The 941 ps period needs 14,049 flops: two stages in every multiplier, the
  orthonormalizer's Y buffers of two contexts, and the pipeline registers of
  the MAC array and scheduler.

Nothing is padded or cut to reach a size. The area is what sets the outline,
and it is within the die-area goal.

Unit interfaces
---------------

Inside the core domain the units hand tone groups on with valid and ready.
A transfer takes place at a rising edge where both are high, valid stays high
and the data stay stable until then, and ready may depend on valid. The tag
of a tone group travels with it.

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Content
   * - tag
     - 29
     - tone group [7:0], sounding [8] (the id that is free at the accepted
       arm, so the two alive soundings always differ), user mask [12:9],
       loading [28:13]
   * - short tag
     - 9
     - tone group [7:0], sounding [8]
   * - rec_data (scheduler to Givens)
     - 208
     - record bits 51 to 0 of user u at 52u + 51 to 52u
   * - vec (Givens to covariance)
     - per user
     - the user's four elements (24 bits each, element k at 24k, real part
       low), its SNR code and user index
   * - r_data (covariance to MAC array)
     - 256
     - R_00, R_11, R_22, R_33 at 16i, then R_01, R_02, R_03, R_12, R_13,
       R_23 as 32-bit fields from bit 64 (real part low)
   * - seed_data (scheduler to MAC array)
     - 384
     - basis word of the tone group
   * - q_data (orthonormalizer to egress)
     - 384
     - basis word of the new basis

The abort and the core reset reach every unit. An abort is registered, so
every tone group in flight is cleared one cycle after the core takes the
command. A write-back in the cycle that takes the abort completes and its
tone group is sent, and no write-back takes place in the cycle after.

Each unit that holds a tone group's data gates its clock with a
`pcu_clock_gate` whose enable is a register output that is high while the
unit has work or work waiting at its input. The MAC lanes clear their step
state on the abort's flush and on reset, so the MAC array's gate also opens
whenever either is asserted.
