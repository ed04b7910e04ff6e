..
   ===========================================================================
   verification.rst: bench, coverage and mutant results
   ===========================================================================

==============================
Run Record: Bench and Mutants
==============================

1. Bench
========

All eleven runs of the testbench pass on the RTL at ``LANES`` = 3, in the
simulator that sign-off uses (about 2 s in all) and in the team's
simulator.
The workload run measures 12,252 cycles against 11,520 conflict-free
cycles, a sustained figure of 94.0% against the limit of 80%.
The bench was seen to fail on a case file with one expected beat altered.

``make test`` builds the bench with five checkers bound inside the design,
which the sign-off bench may not do.
Only the bank read checker also runs in sign-off, in an extra bench
(section 2), and the others run in neither the sign-off bench nor its
gate-level and mutant runs.
The next table gives their assertions, which the ring drop checker judges
at every rising edge of ``ring_clk`` and the others at every rising edge of
``clk``.
The first four checkers pass in all ten runs in both simulators, and at
``LANES`` = 1, 2 and 4.
The ring drop checker passes in the eleven runs of ``make test`` and was
run in no other simulator and at no other ``LANES``.

======================  ==================  =================================================
Assertion               Bound to            Property
======================  ==================  =================================================
a_head_weight_in_time   sample_sequencer    the last sample of a head takes its weight
                                            (``weight_load``) no later than four cycles after
                                            its offset read
a_ready_low_in_reset    taranto_dsa         ``q_ready``, ``fill_ready`` and ``out_valid`` are
                                            0 while the compute logic reset ``rst`` is 1
a_bank_word_rate        bank_ram,           no bank reads one row in three cycles running
                        fakeram_256x64
a_lookup_in_phase       softmax_unit        the exp table is looked up only in the sum and
                                            weight phases
a_drop_sets_flag        ring_node           STATUS bit 4 is set in the cycle after a run's
                                            first word is in the second input stage without
                                            the rest of a whole packet behind it
a_flag_rises_on_drop    ring_node           the bit rises in no other cycle
a_drop_once_per_run     ring_node           ``run_dropped`` is high in at most one cycle of a
                                            run of valid words
a_flag_falls_on_clear   ring_node           the bit falls only after a cycle of the ring
                                            reset ``ring_rst`` or of a STATUS write with data
                                            bit 4 set and no drop
a_write_clears_flag     ring_node           such a write clears the bit
a_reset_clears_flag     ring_node           every cycle of ``ring_rst`` clears the bit
======================  ==================  =================================================

The ring drop checker takes the drop and the clearing write from the
framing of the Taranto-DSA Interface Specification, section 7.1, applied
to the input stages, and reads only ``run_dropped`` from the node's own
decision.
Each checker was seen to fail on a broken copy of the RTL, the bank read
and exp lookup checkers on the mutants of section 3 and the ring drop
checker on those of section 6.
A copy that reads the last sample of each head up to five cycles early, so
that it waits in the window-check stage, fails ``a_head_weight_in_time``
in nine runs, while its output beats stay correct.
That copy also drops the sequencer's ``a_read_to_corner``, which would
otherwise fire first.
A copy whose reset synchronizer blocks the handshake one edge after the
logic enters reset, the fault of row DR-20 of the Taranto-DSA Design
Review, fails ``a_ready_low_in_reset`` in ``reset_compute`` and
``passthrough`` and passes the bench without it.
The second checker is needed because in no run is a valid high when
``rst_n`` falls.

2. Coverage and mutants
=======================

The sign-off command's coverage and mutant checks were run before and after
new tests for the survivors, at ``LANES`` = 3.
The next table gives the figures.

===========  ==============  ==============  ===========================
Run          All draw        Control draw    Survivors
===========  ==============  ==============  ===========================
before       28 of 30        15 of 20        8, 25, 91, 94, 96, 105, 109
after        29 of 30        16 of 20        8, 91, 94, 96, 109
checkers     29 of 30        16 of 20        8, 91, 94, 96, 109
extra bench  30 of 30        16 of 20        91, 94, 96, 109
===========  ==============  ==============  ===========================

Row checkers is the mutant check run again after the checkers of section 1
were added.
It is unchanged, because the checkers are not in the sign-off bench, and
mutant 109 moves no weight use, so ``a_head_weight_in_time`` holds on it too.

Row extra bench is the mutant check with the bank read and exp lookup checkers of
section 3.
Sign-off's design check refuses every ``bind`` and every reference through
``dut`` in the main bench (item ``bench/inside``), a bind to a macro model
or to the bench's own top included, so neither checker can go there.
The bank read checker therefore runs in an extra bench, which is the main
bench with the checker added and the same ten runs.
An extra bench counts for coverage and mutants but not at a release, where
the figures stay those of row checkers (sign-off prints 96.7% and 80.0%
for the design's own bench alone).
The exp lookup checker runs in ``make test`` only.
The check run again just before them gave the figures of row checkers,
and coverage is unchanged.

Coverage after the new tests is 99.5% of lines and 98.5% of branches.

Survivor 25 (port 1's last-word flag inverted) released a buffer while
port 1 still read it; a step in ``windows`` now holds port 1 in its last
head by back-pressure while port 0 finishes a last-use query.
Survivor 105 (query control moving on at the last offset read) let an
empty query's words take the next query's hit count; a step in
``windows`` now prepares a one-hit query behind an empty one that waits
for its load.

3. Survivors left, and why
==========================

The survivors of this section change nothing that a port can show, and
the design is not changed for them.
Mutant 8 is now caught in sign-off's extra bench, and 91 and 96 only in
``make test``.

* 8, port 0's reads reach the banks without a grant: the extra read is
  never used, but the bank read checker catches it.
  From release 1.4 each macro clock is gated by the macro's enable, so the
  checker no longer clocks itself from the macro's ``clk``, which never
  rises in a cycle without an access and would never arm the check.
  It is bound to every ``bank_ram``, whose ``clk`` stays ungated, and,
  because sign-off's mutant check simulates a flattened netlist that keeps
  the macros but not their wrappers, also to every ``fakeram_256x64`` with
  the bench's clock.
  Bound to the wrapper alone, the mutant survived the mutant check of run
  F19, and with both binds it is caught in F20 and F21.
  Its assertion ``a_bank_word_rate`` holds that no bank reads one row in
  three cycles running.
  A bank read serves one granted word of one port, a port's next word has
  the next channel group, which is part of the row, and a port's words are
  at least ``ceil(8 / LANES)`` cycles apart, which is two or more at every
  supported ``LANES``.
  The mutant drops the grant from port 0's read of the south bank of
  column 2, so that bank reads port 0's current row in every cycle in which
  the port's request register holds the bank, through each wait between
  words and while the port is idle.
  The run that sign-off records (``passthrough`` from an all-ones start)
  fails at 111 ns, soon after the reset, because the request register has
  no reset and holds the bank from the start.
  From a zero start nine of the ten runs fail while sampling, the first at
  1,689 ns, and ``passthrough`` passes because it samples nothing.
  The design passes the ten runs with the checker at ``LANES`` = 1 to 4, in
  the mutant check's netlist from zero, all-ones and random starts, and on
  the synthesized netlist from all-ones and random starts.
  At a release the extra bench does not count, and the mutant survives.
* 91 and 96, exp-table lookups outside the sum and weight phases: with
  either mutant ``lookup_issue`` is high in every state while
  ``lookup_index`` is below 16.
  The index is 16 after every weight phase and is cleared on entry to the
  sum and weight phases, so the extra lookups are the 16 in the idle state
  after each compute reset.
  They change no register outside the exp pipeline, and a trace of every
  macro pin at every edge equals the design's in all ten runs.
  The exp lookup checker, bound to ``softmax_unit``, asserts
  ``a_lookup_in_phase``: the table is looked up only while the unit sums a
  head's exponentials or forms its weights.
  On copies of the RTL with either mutant all ten runs fail at 108 ns, the
  first edge after the compute reset ends, and the design passes.
  The sign-off mutant check simulates a flattened netlist, in which only
  the top and the macros remain modules, so a bind to ``softmax_unit`` has
  nothing to attach to in any bench, and a reference to the unit's signals
  does not elaborate.
  No check at the ports or the macro pins can see these mutants, so they
  stay survivors of the sign-off check.
* 94, ``held_end`` inverted: the register flips every cycle and is read two
  cycles after the word is taken, so at ``LANES`` = 3 the flips cancel.
  The mutant would be visible at ``LANES`` = 1 or 2.
* 109, port 1 always makes a side read: at each free read turn the port
  rereads the high weight word (levels 2 and 3) of its current head.
  The word differs only after a head change, and the first new word reaches
  the weight register five cycles after the head's last offset read (the
  port's next turn two cycles later, then three stages).
  The last sample of the head takes its weight four cycles after its read,
  which ``a_head_weight_in_time`` asserts.
  The move out of the window-check stage cannot be later, for three
  reasons.
  The read is issued only when the request stage holds at most its last
  channel group, due within two cycles (``ready_in`` of at most 5).
  A lost grant costs one cycle, since the loser has priority at the next
  collision.
  ``lane_hold`` rises only at a head-end token or 40 words into a head, and
  while it is high the walk cannot reach the head's last read.
  With the broken copy of section 1 and mutant 109 together, eight runs fail
  on output beats, so the mutant shows exactly when the bound is missed.

4. Weaknesses known
===================

* The 8-cycle bound from a context read to the corner registers is checked
  by an assertion inside the sample sequencer, not by the bench, which
  cannot look inside the design.
* The four-cycle bound of ``a_head_weight_in_time`` is checked in the runs
  and argued in section 3, not proved.
  At each head end of the ten runs (512) and of 100 seeds of ``random``
  (5,600), the request stage took its last grant two cycles after the
  head's last read, and no grant was lost in that window, so the case with
  a lost grant rests on the argument.
* Assertions of the sample sequencer and the ring node are disabled only
  while the reset is unknown, so from a random start they can fire before
  the reset has acted; the four-state check runs its random starts without
  assertions for that reason.
* ``cfg_req`` has no plain reset, so that a transfer survives a ring reset.
  At power-on ``ring_rst_n`` must take effect before ``rst_n`` is released,
  or the crossing stays unknown in four-state simulation (the integration
  notes give the order).
* The preparation margin at ``LANES`` = 3 is 24 cycles (744 of 768).

5. Planted faults of the own checks
===================================

Each own check is shown to fail by a fault that sign-off plants in a copy
of the project and its build.
A fault is a patch or a damaged built file, and its check must pass on a
clean copy, fail on the damaged one and print the expected text.
The entries are in ``signoff/taranto_dsa.toml`` and their patches and
scripts in ``tests/faults/``.
The next table gives each fault with its time (build and check) on the
scratch copy.

===================  ==============  ==========================================  ===============================================  ======
Fault                Check           Bad input                                   Printed on failure                               Time
===================  ==============  ==========================================  ===============================================  ======
scan_input_rewired   scan-sim        chain 3, stage 701 takes the scan input     FAIL (128 of 256 cycles differ, first at         28 s
                                     of stage 700 in the final DEF               cycle 1514)
compute_reset_first  four-state      ``rst_n`` released ahead of ``ring_rst_n``  36 passed, 8 failed                              2 s
slvt_third           layout-targets  every third LVT cell of the final DEF       FAIL  SLVT share (36.8% on R10)                  96 s
                                     swapped to SLVT
core_widened         layout-targets  floorplan DEF rows 10% longer               FAIL  start utilization 46.8%                    89 s
bank_flipped         check           bank n1 mirrored to FN in the placed DEF    bank n1 is FN: pins west, rd_out to the centre   4 s
reset_bound_missing  flow-checks     ``func.sdc`` without the reset bound        FLOW CHECK FAIL func: (2 unconstrained ends)     4 s
missing_port         flow-checks     ``func.sdc`` names the port ``ring_rst``    FLOW CHECK FAIL func: (port not found)           4 s
macro_off_core       flow-checks     ``u_ctx0`` moved to the origin and          u_prep.u_ctx.u_ctx0.u_ram leaves the core        5 s
                                     unpowered (``tests/cases/flow_checks``)
cell_off_ground      flow-checks     one ring flop with its VSS pin cut          /VSS unconnected                                 6 s
spare_output_used    spare-check     ``spare_c10_nand1`` Y joined to a logic     FAIL  no unlisted spare output drives a net
                                     net in the final DEF
spare_resized        spare-check     ``spare_c20_nor1`` made NOR2x2              ... planned NOR2x1_ASAP7_75t_L: resized
spare_unlisted_used  spare-check     ``spare_c18_nand1``, unlisted in a used     FAIL  no unlisted spare output drives a net
                                     cluster, joined to ``_13050_``
spare_plan_broken    spare-check     ``spare_c18_aoi1`` A1 moved back to its     ... not connected as the plan says
                                     tie net
===================  ==============  ==========================================  ===============================================  ======

The floorplan and flow checks read R12's databases in ``build/base``, for
which the Makefile has no rule, so their targets run the check alone and
remake no layout stage.
The four spare faults were timed only within F10's 38 s for all faults.
The flow checks run with four threads.

The scan fault reads the chain listing written after the tree, in which
the chains are ordered by clock leaf.
Both layout-target faults take over a minute and are planted only in a
release run.
No fault covers the layout-target skew item.

On the closed layout (run R10 of the runs table), ``signoff run --only
faults`` passed 7 of 7 faults in 50 s.
It refuses ``--release`` with ``--only``, so the two release faults were run
by hand on damaged copies of the final and floorplan DEFs, and each printed
its text; sign-off judges them in the release run.
The first release run failed on ``slvt_third``, whose expected text was
the share on R9 (36.6%) while R10 gives 36.8%; the entry now expects the
failing line's own prefix, which does not follow the layout.

6. Mutants of the packet-dropped logic
======================================

``make ring-mutants`` applies each of 23 hand-written mutants of the ring
node's new logic (``tests/cases/ring_mutants/mutants.toml``) to a copy of
the RTL and runs ``ring``, ``ring_drop`` and ``reset_ring`` against it.
The runs are built by the bench script of ``make test``, so the checkers of
section 1 are bound in them.
A mutant is caught when a run fails, at a bench check or at a checker, and
one listed as equivalent must pass every run, for the reason given with it.
On the RTL of release 1.2 it reports 22 caught, 1 equivalent and none
surviving, in about 5 minutes.
The next table gives each mutant with the runs that fail and the first
failure in the first of them.

=========================  ===========================  ========================================
Mutant                     Runs failed                  First failure
=========================  ===========================  ========================================
drop_inverted              ring, ring_drop, reset_ring  a_flag_rises_on_drop
drop_stuck_low             ring, ring_drop, reset_ring  a_drop_sets_flag
drop_stuck_high            ring, ring_drop, reset_ring  a_flag_rises_on_drop
whole_term_lost            ring, ring_drop, reset_ring  a_flag_rises_on_drop
drop_on_any_word           ring, ring_drop, reset_ring  a_flag_rises_on_drop
drop_needs_zero_hops       ring_drop                    a_drop_sets_flag
drop_needs_done_clear      ring_drop                    a_drop_sets_flag
drop_on_discarded_words    ring_drop, reset_ring        a_flag_rises_on_drop
drop_on_every_word_of_run  ring, ring_drop              a_drop_once_per_run
set_one_cycle_late         ring, ring_drop, reset_ring  a_drop_sets_flag
sticky_lost                ring, ring_drop              a_flag_falls_on_clear
clear_on_bit_1             ring, ring_drop              a_flag_falls_on_clear
clear_ignores_bit_4        ring, ring_drop              a_flag_falls_on_clear
clear_at_commit            ring_drop                    a_write_clears_flag
clear_address_low_bits     ring_drop                    a_flag_falls_on_clear
clear_by_read              ring, ring_drop              a_flag_falls_on_clear
reset_keeps_flag           ring_drop, reset_ring        a_reset_clears_flag
clear_wins_over_drop       none                         equivalent
drop_wins_over_reset       ring_drop                    a_reset_clears_flag
status_bit_3               ring, ring_drop, reset_ring  STATUS read 0x14, expected 0x04
status_bit_5               ring, ring_drop              STATUS read 0x2C, expected 0x14
id_revision_00             ring, ring_drop, reset_ring  ID read 0x7D5A0100, expected 0x7D5A0101
id_revision_03             ring, ring_drop, reset_ring  ID read 0x7D5A0103, expected 0x7D5A0101
=========================  ===========================  ========================================

Three mutants are caught only by the ring drop checker.
``drop_on_every_word_of_run`` decides a drop on every word of a dropped
run, which changes no STATUS read because the bit is already set, and
fails ``a_drop_once_per_run`` in the runs that drop runs of two or more
words.
It was listed as equivalent before the checker.
``set_one_cycle_late`` sets the bit from a registered copy of the drop
condition.
A STATUS read comes at least three cycles after the first word of any
dropped run reaches the second stage, so without the checker a bit set up
to two cycles late passes every run.
With it, the mutant fails ``a_drop_sets_flag`` in all three runs.

``drop_wins_over_reset`` lets a drop in the ring reset's first cycle set
the bit, against the Taranto-DSA Interface Specification, section 7.3.
The reset's second cycle clears it again, and no STATUS read is executed
during the reset, so the ports cannot show it.
The last step of ``ring_drop`` gives it that timing.
The bit is cleared and read as clear, ``ring_rst_n`` is held low for six
cycles, and a single valid word is sent in the second of them.
In the bench the reset synchronizer follows the port at the second
rising edge of ``ring_clk`` and the node's reset one edge later (section
3.1 of the same specification), so the node's reset first holds in the
cycle in which that word is in the second input stage.
A STATUS read after the reset expects bit 4 clear.
The RTL passes, and the mutant fails ``a_reset_clears_flag`` at 3,879 ns.
It was listed as equivalent until this step was added.
The reference model needed no change, because it discards a run cut by
the reset and the reset clears the bit, so the expected read is the same
whichever cycle the node's reset starts in.
The step reaches the rule only while the bench drives ``ring_rst_n`` at
the falling edge of ``ring_clk``, and nothing but this mutant shows that
it does.

Only ``clear_wins_over_drop`` passes every run.
It is equivalent at every signal, because a drop needs a run's first word
in the second stage and a write a whole packet's second word, so the two
never fall in one cycle.

Run on a mutant that changes only a comment, the check failed as it must:

.. code-block:: text

   comment_only  SURVIVED        every run passes
   0 caught, 0 equivalent, 1 survived, 1 mutants
   RING MUTANTS FAIL  1 of 1 mutants survived, gave no result or contradict their listing

Sign-off's own mutant draw in F10 caught 30 of 30 and 16 of 20, with the
same survivors as F8 (91, 94, 96 and 109).
The ring drop checker is not in sign-off's benches, whose design check
refuses every ``bind`` (section 2).

7. Mutants of the sample sequencer
==================================

``make sequencer-mutants`` applies each hand-written mutant of the sample
sequencer (``tests/cases/sequencer_mutants/mutants.toml``) to a copy of
the RTL and runs every bench run against it, once for the grades' RTL and
once for the parity derivative's, ``reuse`` included.
It uses the script of section 6 with the listing's own file, and the
checkers of section 1 are bound in its runs.
A mutant listed with ``ports = true`` must fail a run at the bench's own
checks of the ports.
The runs then go on past a failed assertion inside the design (the
simulator's error limit is raised), and the first failure at the ports is
reported beside the first inside the design.
The bench script also fails a run that prints ``%Error`` or ``Assertion
failed``, as sign-off does, since with the raised limit such a run can
still end on ``BENCH PASS``.

The listing holds one mutant, ``c_valid_kept_in_reset``, which removes the
clear of stage C's valid bit under the compute reset ``rst``.
An entry in stage C when ``rst`` starts stays there through the reset,
enters stage D in the first cycle after the release and goes down the
request stage to the lanes with no query in the unit.
Every run of the grades' bench passed with the mutant before the step
below was added.
A copy of the RTL that prints stage C's valid bit at each rising edge of
``clk`` shows why: in none of the twelve runs is the bit set at an edge at
which ``rst`` is 1.
The five compute resets of ``reset_compute`` fall between entries or
where none is issued (the one in mid-burst 6 cycles after the last), and
the resets of the other runs find no entry there either.
Where an entry is caught, what the ports show depends on the entry.
In fourteen trial runs that each reset a one-camera query at one of
fourteen cycles in a row, two caught an entry, and neither changed an
output beat;
in the one traced, the kept entry's four words carried corner weights of
zero, so the lanes added nothing.
An entry of a query that hits no camera ends a head, so a kept one pushes
a head token and the output stage sends a beat, of zero data with
``out_hits`` 0, while no query is in the unit.
In four trial runs that caught each of the four head entries of such a
query in turn, every one sent that beat.

The new step is at the end of ``reuse``, since sign-off's bench holds
twelve runs at most and the case files of the other eleven are fixed by
the lock.
A query that hits no camera walks its four heads as one entry a port
each, five cycles apart, with both ports' entries in the same cycle.
The same query is sent five times, each after a load with no window, and
``rst_n`` falls 521 to 525 cycles after its last beat, one delay each
time, so the reset's first cycle finds the entries at each of the five
positions of their spacing.
After each release the expected beat is set to the first of a one-camera
query sent after the last reset, so any beat before it differs from the
model, and before that query is sent the bench checks that no beat has
come out.
With the printing copy, the third reset's first edge (7,182 ns) finds an
entry in stage C in both ports, and no other does.
The step adds six queries (126 beats), 262 fill beats and 96 expected
beats to ``reuse``, and the run takes 0.16 s in the simulator that
sign-off uses.

The next table gives the results on the RTL of this step.

======================  ===============  ===============================================
Mutant                  RTL              First failure
======================  ===============  ===============================================
c_valid_kept_in_reset   grades, parity   ports: ``reuse``: output beat 0 of query 9
                                         differs from the model (7,198 ns), a beat of
                                         zero data with ``out_hits`` 0; inside: the
                                         output stage's "head 2 offered where head 0
                                         was due"
======================  ===============  ===============================================

Run by the same script on ``design_1100.json``, whose clock period is
0.909 ns against the ring clock's 10 ns, ``reuse`` fails with the mutant
at the ports too, at cycle 7,318, first inside the design on the same
assertion.

The check was seen to fail on two bad inputs.
Run against the case files from before the step, the mutant survives:

.. code-block:: text

   c_valid_kept_in_reset  SURVIVED        every run passes
   0 caught, 0 equivalent, 1 survived, 1 mutants
   SEQUENCER MUTANTS FAIL  1 of 1 mutants survived, gave no result or contradict their listing

A mutant that narrows the bound of the sequencer's ``a_read_to_corner``
from 7 to 5 cycles, listed with ``ports = true``, fails only inside the
design and is reported so:

.. code-block:: text

   bound_tightened  NOT AT PORTS    reset_compute: a_read_to_corner: 'assert' failed.
   SEQUENCER MUTANTS FAIL  1 of 1 mutants survived, gave no result or contradict their listing

Weaknesses of the step:

* Its timing rests on the delays in ``scripts/gen_cases.py``, which were
  set from the printing copy.
  If the preparation or the sequencer's timing changes, the resets may
  fall between entries, and the step then passes without showing
  anything; ``make sequencer-mutants``, which CI runs, fails in that case.
* ``make lanes`` passes with the step at ``LANES`` = 1, 2 and 4, but
  whether its resets meet an entry at those ``LANES`` was not checked;
  the mutant check runs at ``LANES`` = 3 only.
* It catches entries that end a head.
  An entry caught in mid-head shows at the ports only if its corner weights
  are not zero, and no run holds such a case.
* The parity derivative's sign-off bench holds twelve runs without
  ``reuse``, so the step runs on the parity RTL in ``make test`` and
  ``make sequencer-mutants`` only.
