..
   ===========================================================================
   release.rst: release runs from a clean checkout
   ===========================================================================

===========================================================================
Run Record: Releases 1.0 (F5, F6), 1.1 (F9), 1.2 (F11) and 1.3 (F15 to F18)
===========================================================================

1. Runs
=======

A release run starts from a fresh clone of the repository with an empty
``build/`` and runs ``make signoff SIGNOFF_ARGS=--release``.
That rebuilds the block from the RTL to GDS and the hand-off views, runs
the whole sign-off with the release bars (every fault planted, the
layout-target faults too), and then the own checks: scan shift, four-state
reset, equivalence, layout targets, the floorplan check, the placed-flow
checks and the test top of the views.

F5 ran on commit ``9af865a``.
The rebuilt ``final.def`` was byte for byte that of the closed layout R10
(sha256 ``618abad2e795``), and every figure of the record was equal to
F4's.
It failed on one fault:

.. code-block:: text

   FAIL  faults       8 of 9 items passed, 220 s
           fail slvt_third: the command exited with 2 and did not print 'SLVT share 36.6%'
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL taranto_dsa (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The check did fail on the planted fault, but printed a share of 36.8%: the
expected text had been taken on R9, whose cells differ.
Both layout-target faults now expect the failing line's own prefix
(``FAIL  SLVT share``, ``FAIL  start utilization 46.8%``), and F6 ran on
the commit that made that change.

F6 ran on commit ``ff095e1`` and took 51 minutes, of which 7 rebuilt the
block to GDS and the views, 38 were the sign-off and 6 the own checks.
The rebuilt ``final.def`` was again that of R10, and the record's 17
figures equalled F4's.

.. code-block:: text

   PASS  faults       9 of 9 items passed, 195 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS taranto_dsa: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks that followed printed these lines.

.. code-block:: text

   scan shift         9 passed, 0 failed
   four-state reset   44 passed, 0 failed
   equivalence        synth: 37694 cells, EQUIVALENT; place: 41064 cells, EQUIVALENT
                      2 passed, 0 failed
   layout targets     6 passed, 0 failed
   floorplan check    0 failed
   flow checks        func and shift, 0 failures each
   test top           PASS at SS and FF

2. Open at release
==================

The final global route of R10 has 6 gcell edges one track over the
adjusted capacity, an own item of ``signoff/pending`` that the release
bars do not judge (Run Record: Clock Tree, Hold and Route Closure).
Detailed routing is clean.

3. Release 1.1
==============

Release 1.1 adds the spare cells of the Taranto-DSA Specification,
section 6.7, and is the layout R12 (Run Record: Spare Cells and Layout
R12).
F9 ran on commit ``b672318`` from a fresh clone with an empty ``build/``
and took 27 minutes, of which about 6 rebuilt the block to GDS and the
views and 18 were the sign-off.
The rebuilt ``final.def`` was byte for byte that of R12 (sha256
``64f56e4030f6``), and the record's 17 figures equalled F8's.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 370 s
           note: survivor 8 (all): rtl/bank_arbiter.sv:50: u_smp.u_arb.port_grant[0] stuck at 1 in 'port_grant[p] & port_mask[p][h][j]', in the logic of u_smp.u_arb.read_bank
   PASS  faults       11 of 11 items passed, 132 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS taranto_dsa: 30 passed; not applicable: frozen, antenna, rebuilt, levels

At a release the extra bench does not count, so mutant 8 survives there
and the mutant figures are 29 of 30 and 16 of 20, against 30 of 30 and 16
of 20 in F8.
All eleven planted faults failed their checks, the two of the spare check
among them.
The own checks that followed printed these lines.

.. code-block:: text

   scan shift         9 passed, 0 failed
   four-state reset   44 passed, 0 failed
   equivalence        synth: 37694 cells, EQUIVALENT; place: 42180 cells, EQUIVALENT
                      2 passed, 0 failed
   layout targets     6 passed, 0 failed
   spare check        767 spares and 59 tie cells, spares 1.63% of 46987 placed cells; 0 failed
   floorplan check    0 failed
   flow checks        func and shift, 0 failures each
   test top           1406 of 1406 pins routed, PASS at SS and FF

Nothing stood in ``signoff/pending`` at release 1.1.

4. Release 1.2
==============

Release 1.2 is layout R13: R12 with the metal patch for STATUS bit 4 and
the metal revision in ID (Run Record: Metal Patch of Release 1.2).
Its release run no longer rebuilds the block from its RTL.
``make signoff`` first rebuilds R12 from commit ``b672318``, taken out of
the history with ``git archive``, then runs the patch stage on R12's
final database, synthesizes the current RTL as sign-off's reference, and
builds the views.
F11 ran on commit ``5190980`` from a fresh clone with an empty ``build/``
and took 34 minutes, of which about 6 built R12, the patch and the views,
21 were the sign-off and 6 the own checks.
The rebuilt R12 had R12's final DEF byte for byte (sha256
``64f56e4030f6``), and the patched layout R13's (sha256
``f81d9de91080``).

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 243 s
   PASS  mutants      2 of 2 items passed, 258 s
           note: survivor 8 (all): rtl/bank_arbiter.sv:50: u_smp.u_arb.port_grant[0] stuck at 1 in 'port_grant[p] & port_mask[p][h][j]', in the logic of u_smp.u_arb.read_bank
   PASS  gatesim      22 of 22 items passed, 482 s
   PASS  rtl          7 of 7 items passed, 670 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       13 of 13 items passed, 124 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS taranto_dsa: 31 passed; not applicable: antenna, rebuilt, levels

As at release 1.1, the extra bench does not count at a release, so
mutant 8 survives there and the mutant figures are 29 of 30 and 16 of 20.
All thirteen planted faults failed their checks, the four of the spare
check and the two layout-target faults of a release among them, and the
record's 18 figures equalled those of F10 and its goals run.
The own checks that followed printed these lines.

.. code-block:: text

   scan shift         9 passed, 0 failed (chain 7 at 1,373)
   four-state reset   44 passed, 0 failed
   equivalence        synth: 37963 cells, EQUIVALENT; layout: 46997 cells, EQUIVALENT
                      2 passed, 0 failed
   layout targets     6 passed, 0 failed
   spare check        spares used 9 of 767 in 3 clusters, as planned; 0 failed
   floorplan check    0 failed
   flow checks        func and shift, 0 failures each
   test top           PASS at SS and FF
   ring mutants       19 caught, 3 equivalent, 0 survived

Nothing stood in ``signoff/pending`` at release 1.2.

After the release the bench gained a checker of the flag bound inside the
ring node (``make test`` only) and a step of ``ring_drop`` that times a
dropped run on the ring reset's first cycle.
Run F12, with ``--only lock,design,bench,coverage,mutants,gatesim`` on R13
and that bench, passed all six checks, with the same coverage (99.5% of
lines, 98.5% of branches) and the same mutant survivors (91, 94, 96 and
109) as F10.

``.ci/run`` builds R12 and the patch since release 1.2.
From a fresh clone with an empty ``HOME`` it passed on commit ``d58f7ae``
in 17.8 minutes and on ``e03ac6f`` in 16.5 minutes, each ending
``ci: 12 passed, 0 failed``.


5. Release 1.3
==============

Release 1.3 is commit ``c4f7157``.
It holds two speed grades of release 1.2's logic: the 1.0 GHz grade,
which is R13 itself, and the 1.1 GHz grade, layout G4 (Run Record: The
1.1 GHz Grade).
The lock now holds the bench, its cases and the grade's limits, so
release 1.2's commit fails sign-off's lock check, and R13 is signed off
again at this commit.
Each grade has a release run of its own, one after the other, each from
a fresh clone with an empty ``build/``.

The first pair ran on commit ``c842d5d``.
F15, the 1.0 GHz grade's ``make signoff SIGNOFF_ARGS=--release``, passed
in 40 minutes.
It rebuilt R12 from commit ``b672318`` with R12's final DEF byte for byte
(sha256 ``64f56e4030f6``) and the patch with R13's (sha256
``f81d9de91080``), though both SDCs now read the compute period from
``CLK_PERIOD_PS`` and take 1000 ps without it.
F16, the grade's ``make grade-signoff SIGNOFF_ARGS=--release``, rebuilt
G4 byte for byte (sha256 ``743ece8fdc26``) and failed on one planted
fault:

.. code-block:: text

   ERROR faults       8 of 9 items passed, 112 s
           error lef_pin_moved: the command fails without the fault: ERROR build/flow/views/taranto_dsa.lef cannot be read: [Errno 2] No such file or directory: 'build/flow/views/taranto_dsa.lef'
   SIGNOFF FAIL taranto_dsa_1100 (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The LEF check compares the grade's LEF with release 1.2's, which
``make grade-signoff`` did not build; F14 had passed in a build that held
it.
Commit ``c4f7157`` makes the grade's sign-off target build release 1.2's
layout and views first, and both release runs were made again on it.

F17 ran ``make grade-signoff SIGNOFF_ARGS=--release`` on ``c4f7157`` and
took 39 minutes, of which about 11 built R12, G4, R13 and the views of
both, 24 were the sign-off and 4 the own checks.
G4's final DEF was again ``743ece8fdc26``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  slack        36 of 36 items passed, 224 s
   PASS  gatesim      22 of 22 items passed, 518 s
   PASS  ir           2 of 2 items passed, 686 s
   PASS  rtl          7 of 7 items passed, 712 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 127 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS taranto_dsa_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check of the grade passed: scan shift 9 of 9, four-state reset
44 of 44, both equivalence proofs (the final netlist of 48,376 cells
EQUIVALENT in 18 s), layout targets 6 of 6, the spare check (none of 767
used), the floorplan and flow checks, the LEF check (1,408 pins and 1,444
shapes equal to release 1.2's) and the test top at SS and FF.

F18 then ran ``make signoff SIGNOFF_ARGS=--release`` on ``c4f7157`` and
took 37 minutes.
It rebuilt R12 and R13 byte for byte again (sha256 ``64f56e4030f6`` and
``f81d9de91080``).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 233 s
   PASS  frozen       14 of 14 items passed, 236 s
   PASS  gatesim      22 of 22 items passed, 454 s
   PASS  rtl          7 of 7 items passed, 696 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       13 of 13 items passed, 146 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS taranto_dsa: 31 passed; not applicable: antenna, rebuilt, levels

The mutant survivors are those of F11, and every own check passed: scan
shift 9 of 9, four-state reset 44 of 44, both equivalence proofs,
layout targets 6 of 6, the spare check (9 of 767 spares used, as
planned), the floorplan and flow checks, the test top at SS and FF, and
the ring mutants (22 caught, 1 equivalent).

Nothing stood in ``signoff/pending`` at release 1.3.

``.ci/run`` runs the grade's lock, design and bench checks, its flow to
placement with its floorplan and flow checks, and its early sign-off,
beside the checks of release 1.2, with the function checks in the
background.
From a fresh clone with an empty ``HOME`` it passed on ``e43b2be`` in 15.0
minutes, on ``c4f7157`` in 13.8 minutes, beside the tail of F17, and on
``80a3b7e``, the last commit before this record, in 14.6 minutes, each
ending ``ci: 17 passed, 0 failed``.
