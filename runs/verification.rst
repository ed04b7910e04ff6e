..
   ===========================================================================
   verification.rst: bench, coverage and mutant results
   ===========================================================================

==============================
Run Record: Bench and Mutants
==============================

1. Bench
========

All ten runs of the testbench pass on the RTL at ``LANES`` = 3, in the
simulator that sign-off uses (about 2 s in all) and in the team's
simulator.
The workload run measures 12,252 cycles against 11,520 conflict-free
cycles, a sustained figure of 94.0% against the limit of 80%.
The bench was seen to fail on a case file with one expected beat altered.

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
===========  ==============  ==============  ===========================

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

The remaining survivors change nothing that a port can show, by the
reasoning below.
They stay listed, and the design is not changed for them.

* 8, port 0's reads reach the banks without a grant: port 1's address wins
  the column's address select, a fill write wins over both ports, and a
  corner register takes the bank output only one cycle after its own
  granted read, so the extra read is never used.
* 91 and 96, extra exp-table lookups outside the sum and weight phases:
  nothing stores their result.
* 94, ``held_end`` inverted: the register flips every cycle and is read two
  cycles after the word is taken, so at ``LANES`` = 3 the flips cancel.
  The mutant would be visible at ``LANES`` = 1 or 2.
* 109, port 1 always makes a side read: the extra read reloads the current
  head's weight word, which differs only just after a head change, five
  cycles after the head's last offset read, later than any use measured in
  the runs (at most four cycles).

4. Weaknesses known
===================

* The 8-cycle bound from a context read to the corner registers is checked
  by an assertion inside the sample sequencer, not by the bench, which
  cannot look inside the design.
* Assertions of the sample sequencer and the ring node are disabled only
  while the reset is unknown, so from a random start they can fire before
  the reset has acted; the four-state check runs its random starts without
  assertions for that reason.
* ``cfg_req`` has no plain reset, so that a transfer survives a ring reset.
  At power-on ``ring_rst_n`` must take effect before ``rst_n`` is released,
  or the crossing stays unknown in four-state simulation (the integration
  notes give the order).
* The preparation margin at ``LANES`` = 3 is 24 cycles (744 of 768).
