Possumhaw-PCU design review
===========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each finding below has its failing case,
its severity, the fix that the specification now contains, and the test or
run that covers it. Runs are named as the testbench names them
(``+test=NAME``). A later review of the plan added R1 to R6.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A neighbour's 16-cycle core reset cuts about four of each downstream
       instance's records. Those tone groups never start, the sounding never
       ends and nothing can be armed again. A station that never answers does
       the same.
     - high
     - Close and abort commands end a sounding at a tone-group boundary or at
       once. Tone groups not started keep their basis, send nothing and are
       counted, with the ENDED event.
     - ``dr1``: four own-segment beats dropped, close, SKIPPED and kept basis
       checked, arm in the first cycle after.
   * - DR2
     - User 1 sends tone groups 0 to 6, 8, 7 and a repeated 5. A progress
       counter starts tone group 7 from the previous sounding's word and
       sends it with no error.
     - high
     - A tone group starts in order and only when every active user's
       received flag is set. The flags replace the plan's stored sounding
       mark (see R1).
     - ``dr2``: that order over memories holding the previous sounding,
       compared with the model.
   * - DR3
     - `res_tready` low after tone group 100 stalls the scheduler, then the
       next sounding's records arrive, cannot be refused and overwrite
       unread records.
     - high
     - Write-back does not wait for `res_tready`. A send pointer reads the
       basis back. Records are stored only inside the armed window, the next
       sounding can be armed once the last tone group has started, and its
       write-back of a tone group waits until the old one was sent.
     - ``dr3``: `res_tready` low for 20,000 cycles while the next records
       arrive, both soundings compared with the model.
   * - DR4
     - A control reset alone returns mask and loading to reset values under
       a covariance that has already summed user 0.
     - medium
     - Segment, mask, tone-group count and loading are copied into core
       registers at arm, and each tone group carries its mask and loading.
     - ``reset_ctrl``: control reset in mid-slot with segment 2, mask 0x7 and
       a nonzero loading, every later beat against the model, an access in
       the first cycle after release.
   * - DR5
     - At LANES = 3, 5 or 6 the 64 products need 66, 39 or 33 cycles against
       64, 38.4 or 32, and two orthonormalizer contexts give one tone group
       per 40 cycles against 32.
     - medium
     - The product stream runs on across tone-group boundaries, and the
       orthonormalizer has as many contexts as one tone group's stay in it
       takes slots of P cycles (2, 3, 3 and 4 at LANES 3 to 6), each with its
       own Y buffer. At LANES = 6 the Givens window is 7 cycles and the
       covariance unit has six multipliers. The covariance multiply form and
       its multiplier count are stated.
     - ``workload``: segment_cycles times lanes at most 49,152.
   * - DR6
     - With P = 48 every tone-group pulse has the same clock parity, so a
       control-domain counter reads 256 or 0, a one-cycle done pulse sets
       `irq` in half the soundings, and a one-control-cycle command acts
       twice in the core.
     - high
     - Counters and sticky events live in the core domain, the interrupt is
       a level, and the core takes a command once by comparing a
       control-domain toggle with its own copy.
     - ``workload`` and ``workload_odd``: first record on an even and on an
       odd core cycle, counters and `irq` against the testbench's counts.
   * - DR7
     - The seed of tone group g read at the start of its first slot but used
       two slots later is overwritten in a ping-pong register by g + 2.
     - high
     - The seed is read in the slot before the MAC array uses it, into one of
       two seed buffers that the array frees only when it is done with it.
     - ``dr7``: two soundings whose first bases differ per tone group, each
       result against the model.
   * - DR8
     - A throughput figure taken from a fixed slot reads 12,288 by
       construction and hides latency and the gap between soundings.
     - medium
     - segment_cycles is measured at `res_`, and latency_cycles and
       sounding_cycles are printed too.
     - ``workload`` prints all three; the README gives them with their run.
   * - DR9
     - Four 256x64 macros side by side need 114.9 um with channels against a
       66.2 um half width, and the basis row needs 86.2 um.
     - high
     - User memories in a 2 x 2 block in the north-west, basis row along the
       south edge ending at the east edge, forwarded stream between them.
     - Floorplan stage and the project's floorplan check, which measures
       each channel by query.
   * - DR10
     - A path with 880 ps of logic between two SDFHx1 at SS misses by
       121 ps before skew.
     - high
     - Logic budget 720 ps for data and 650 ps for clock-gate enables,
       operand select registered in each lane, multipliers in two stages.
     - Placed timing at SS with derates, then sign-off setup in `func` at
       SS.
   * - DR11
     - A script-built trunk with gated branches gave 84 ps of skew, and a
       25 fF memory clock pin on a leaf delays it.
     - medium
     - Explicit coarse clock gates, every gated net listed to the tree
       builder, memory clock pins joined after the tree, trunk on M5 to M7.
     - The project's insertion and skew script at SS and FF after the tree.
   * - DR12
     - Sizing the outline before scan and taps gives 55.4% placed
       utilization against 53%.
     - medium
     - Utilization is counted after the scan swap and taps.
     - The project's floorplan check after taps and scan.
   * - DR13
     - Conjugating -2048 or -32768 overflows a pre-adder of the operand's
       width, and a zero column stays zero for good.
     - low
     - Pre-adders one bit wider, diagonal loading, and the rule that a zero
       column becomes the unit vector e_j.
     - ``dr13``: full-scale negative elements, saturated and zero columns.
   * - DR14
     - IR drop fed over every M7 pin shape reads well under 2% and shows
       nothing of the chip's real feed.
     - low
     - Feed points at the crossings of the chip's M8 straps, whose pitch the
       integration notes state.
     - Sign-off ir with those sources.
   * - DR15
     - Port registers must sit near the mean clock arrival, or the port
       budgets count from the wrong edge.
     - low
     - Port registers near their pins on a balanced branch of each tree.
     - Sign-off clocks (port registers) and the two-instance timing of the
       forwarded stream.
   * - R1
     - A one-bit sounding mark lets users 2 and 3 of sounding 3 pass with
       words from sounding 1 when sounding 2 had only two users, and a closed
       sounding or a core reset leaves the same stale words.
     - high
     - 1,024 received flags in flip-flops, cleared at every arm and core
       reset, set by each stored record.
     - ``dr2``: four users, then two, then four again.
   * - R2
     - Arming the next sounding overwrites the single set of core settings
       while tone groups of the previous one are still in the pipeline.
     - high
     - Each tone group carries its mask and loading, and egress keeps its
       own tone-group count for the sounding that it sends.
     - ``workload_odd``: back-to-back soundings with different mask, loading
       and count.
   * - R3
     - A reset of one domain alone after an odd number of commands leaves
       the toggle and the core's copy different, and the core repeats the
       last command.
     - high
     - While either domain is in reset the copy follows the toggle and no
       command is taken. A command during a core reset gets SLVERR.
     - ``reset_core`` and ``reset_ctrl``, each after an odd number of
       commands.
   * - R4
     - With one tone group, or after an early close, the next sounding can
       read its seed before the previous one has written it back.
     - high
     - A seed read of g waits while an earlier sounding's tone group g is in
       flight.
     - ``dr7``: one tone group, then the next sounding armed at once.
   * - R5
     - The synchroniser output falls asynchronously but is used as a
       synchronous reset, so registers see D change inside their setup window
       when a reset is asserted in traffic.
     - medium
     - The synchroniser output passes through two plain flip-flops of its
       domain, and the second drives every synchronous reset.
     - Sign-off timing of the reset paths as synchronous paths; the
       ``reset_core`` and ``reset_ctrl`` runs.
   * - R6
     - Abort does not say what happens to tone groups written back but not
       yet sent, and egress may withdraw a beat on offer.
     - medium
     - Abort drops only tone groups not yet written back, and every tone
       group already written back is sent with all three beats.
     - ``dr3``: abort with beats waiting under back-pressure.

Status
------

Every testbench run named above passed in ``signoff run --only
lock,design,bench`` on commit a113bc2, so DR1 to DR4, DR6 to DR8, DR13, R1
to R4 and R6 are covered. DR5 is covered at LANES = 3 by the workload and
at LANES 4, 5 and 6 by check-lanes-range (49,148, 49,145 and 49,152). DR9 and DR12 are met in the floorplan check on the routed block.
DR10 is met at TT and FF and missed by 0.3 ps at SS on one crossing in the
first full pass (runs/first_pass.rst). DR14 is met: the static drop with the
feed points at the assumed M8 crossings is within 2% per rail. DR15 is met
in the two-instance abutment check (hold +70.2 ps at FF). DR11 is not met:
the memory clock pins were joined to leaves chosen by arrival, but the basis
memories' nearest free leaves are over 100 um away, and skew reaches 106 ps
against 80 ps. R5 is built as specified, and sign-off found no crossing
fault in it.
