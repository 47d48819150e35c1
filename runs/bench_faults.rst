One-line faults that passed the bench
=====================================

A run of commit 1798dce from a clean checkout found that one one-line
fault in the RTL passed every test in CI:

    rtl/pcu_mac_lane.sv, line 234, in the reset and flush branch
    old: t4_valid <= 1'b0;
    new: ;

Its effect is seen at the ports of pcu. Commit 7ab7374 adds the bench run
that catches it and a check that keeps it caught; the RTL is unchanged.

What the fault does
-------------------

Read from the RTL, and seen in a simulation of a scratch copy of the RTL
with a `$display` in each lane (neither the copy nor the display is
committed):

- An abort raises the scheduler's flush for one core cycle. The flush clears
  t1_valid to t3_valid of every MAC lane; with the fault, t4_valid keeps its
  value through that edge, while t4_last takes t3_last as at every edge.
- At the next edge the lane sets done_valid from t4_valid and t4_last. When
  the flush falls where a lane holds the last product of an entry in t3 and
  t4 is valid, the lane reports that entry done after the flush.
- For entry 15 the array marks that Y bank done. The flush has already
  cleared the array's bank state, so the mark outlives the abort, and the
  next sounding's tone group that uses the bank is offered before the array
  has computed it. In the failing run below that was tone group 1.
- This needs the flush on one core cycle of the 64 in which a tone group
  passes through the array.
- A core reset clears the lanes too, and with the fault t4_valid keeps its
  value through it as well. t1_last is 0 from the second reset edge on,
  since the first clears the step counters it is decoded from, and t4_last
  follows three edges later, so a reset of five edges or more leaves
  t4_last at 0 and hides the fault. The bench's core resets are much longer.
  A reset pin held low for the specification's minimum of two core cycles
  acts on four edges (pcu_reset_sync), so such a reset on the right cycle
  would show the fault too. No run applies a core reset of the minimum
  width while the array computes. This is reasoned from the RTL, not
  simulated.

No earlier run aborted on that cycle: every run passed with the fault.

The new run
-----------

`abort_busy` (tb/pcu_tb.sv, in design.json's runs) arms a sounding of 12
tone groups for all four users, sends their records without gaps and
aborts 400 + k core cycles after the first record, for k = 0 to 63, a
sounding for each k. At that point tone group 0 has been sent and every
unit is busy, and the block takes a tone group every 64 core cycles, so the
64 aborts fall once on each cycle of that period. A command lands on a
control-clock edge, two core cycles apart, so the even k come from streams
that start on an even core cycle and the odd k from streams that start on
an odd one. After each abort the run waits for ENDED and DONE and checks
SKIPPED plus DROPPED and STATUS; the next sounding's beats check what the
abort left behind, and a closing sounding over eight tone groups checks
the stored bases and the counters.

On the RTL of 7ab7374 (`make function`, sign-off's bench):

    PASS  bench        16 of 16 items passed, 47 s

The run simulates 42 us (0.28 s of Verilator time on this machine), against
about 200 us for the other eleven runs together.

With the fault (`make check-bench-faults` at 7ab7374):

    case t4_valid_reset: pcu_mac_lane.sv line 234: 't4_valid <= 1'b0;' -> ';'
    case t4_valid_reset: caught by +test=abort_busy: BENCH FAIL abort_busy:
      sounding 10 tone group 1 beat 0: expected 9240e66b6e537b1da054fa8000ffa0d5,
      seen eb2281670c900d0052641f7f08000745 (core cycle 7189)
    PASS: each of the 1 listed one-line faults fails the run named for it

The abort that showed it is the one 418 core cycles after the first record
(sounding 9, the tenth). In the scratch copy, on the RTL without the fault,
the display showed that flush on the cycle where lane 0 held the last
product of entry 15 in t3 with t4 valid, and no other of the 64 flushes on
such a cycle: the sweep meets the fault's cycle once.

The check that keeps it caught
------------------------------

`make check-bench-faults` reads tests/cases/bench_faults.json: each case is
one edit, which must match its file exactly once, and the bench run written
for it. The check builds the sign-off bench on a copy of the RTL with the
edit and requires that run to end with its own BENCH FAIL verdict; a pass, a
run past 300 s, a crash or a missing verdict fails the check. The build is
kept in a folder named after the hash of its sources and used again while
they are unchanged. `make check-bench-faults-fault` pairs the same edit with
the register run (tests/cases/bench_faults_fault.json), which never aborts
while the array computes; the check must report it missed:

    MISSED t4_valid_reset_regs: the run +test=regs passed with the fault in place
    FAIL: 1 of 1 faults pass the bench: t4_valid_reset_regs
    PASS: the check fails on a fault that its run does not catch

A case whose run is not one of design.json's runs fails the check; that was
seen once, before abort_busy was added to design.json.

Other figures at 7ab7374 (`make function`)
-----------------------------------------

    PASS  coverage     8 of 8 items passed, 49 s   (1451 of 1451 lines, 527 of 527 branches)
    PASS  mutants      2 of 2 items passed, 304 s  (28 of 30 caught, 19 of 20 in control logic)

The mutants are the same draw as before, with the same three survivors,
which check-survivors shows equivalent.

Gate simulation on the synthesized netlist
------------------------------------------

`make synth` at 7ab7374 (the RTL is that of release 1.1), then `signoff run
signoff/pcu.toml --only gatesim`. The layout was not built in that run, so
the final netlist's half is an error and the synthesized netlist's half
stands alone:

    ERROR gatesim      12 of 13 items passed, 243 s
            error final/build: files.odb: there is no file build/pcu/results/asap7/pcu/eco/6_final.odb
      synth/test=abort_busy pass passes from seed1, seed2, seed3, ones
      (and the same for each of the other eleven runs)

abort_busy took 4.2 to 6.1 s of Verilator time per start on the netlist.

CI
--

`.ci/run` from a clean clone of 7ab7374 with an empty HOME: "ci: PASS" in
22 min 2 s, with check-bench-faults and its fault case in the source
checks (one build of the edited RTL for both, 31 s when run alone on this
machine), run beside the gate simulation above for its first two minutes.

Sign-off with the new run
-------------------------

`make synth` at 7ab7374 (3 min 24 s), then `/usr/bin/time -v make signoff`
at b496c15, started 12:06 UTC with nothing else running. The build folder
held only that synthesis, whose inputs are the same at b496c15. The RTL,
constraints and flow are those of 1232bbf, release 1.1's. The summary's
last line was "PASS: SIGNOFF PASS and every own check passed", after
4 h 12 min 11 s at a peak of 42.9 GB resident. The flow step took 12,752 s
and the sign-off tool 2,379 s beside the own checks:

    PASS  gatesim      24 of 24 items passed, 1367 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=1.3739e+05 cell_area_um2=17612
      wire_length_um=7.4012e+05 power_mw=94.441 setup_slack_ns=0.016791
      hold_slack_ns=0.005204 ...
    SIGNOFF PASS pcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS   check-bench-faults     52 s  PASS: each of the 1 listed one-line faults fails the run named for it
    PASS   check-bench-faults-fault 1 s PASS: the check fails on a fault that its run does not catch

gatesim ran each of the 12 runs, abort_busy among them, on the synthesized
and the final netlist, from four starts each.

`make stage-table` gave the same database sha1 as the release 1.1 run
(runs/abort_and_clocks.rst) for every stage from 1_synth to 5_3_fillcell
and for 6_0_eco. The change stage's detailed route stopped once, after
1,898 s, at a pin without an access point (DRT-1231 on
u_orth/g_bank[2].u_multiplier/sum_row[19] SI). It listed the pin as the
flow provides, and routed to 0 violations on its second attempt in
2,003 s. 6_final.odb is therefore not the release's (sha1 716c93c0 against
f04a3a84). Against release 1.1: setup +16.8 ps at SS (was +16.9), hold
+5.2 ps, the same cell count, SLVT share and wire length, clk_core skew
79.4 ps at SS (was 79.0, limit 80), insertion 315.0 ps, abutment hold
+64.7 ps at FF, and the Liberty views within 0.1 ps at FF.
