..
   ===========================================================================
   releases.rst: releases of the block, their layouts and runs
   ===========================================================================

======================
Taranto-DSA Releases
======================

1. Releases
===========

Taranto-DSA is hardened as one flat ASAP7 block, ``taranto_dsa``, and each
of its releases is a commit.
Checking a release out and running ``make signoff SIGNOFF_ARGS=--release``
from an empty ``build/`` rebuilds it and signs it off again, and from
release 1.3 on ``make grade-signoff SIGNOFF_ARGS=--release`` does the same
for the 1.1 GHz grade, and from releases 1.5 and 1.6 ``make
compact-signoff`` and ``make parity-signoff`` for the derivatives.
An older release commit checked out beside the present lock fails
sign-off's lock check, since the lock now holds the bench and the grade's
limits, so release 1.2's layout is signed off again at release 1.3.

The next table gives the releases.
The main figures are sign-off's setup slack at SS, hold slack at FF, power
on the workload and placed cells, from the whole sign-off run named with
them.

=======  ===========  ====================  =================  =====================================
Release  Commit       Layouts               Release runs       Main figures
=======  ===========  ====================  =================  =====================================
1.8      ``b347ee8``  R15 (1.0 GHz grade),  F44, F45, F46,     R15: +57.8 ps, +8.4 ps, 46.6 mW,
                      G7 (1.1 GHz grade),   F47                47,017 cells. G7: +56.8 ps, +7.4
                      D4 (compact                              ps, 51.2 mW, 47,530 cells. D4:
                      derivative), B3                          +53.8 ps, +8.5 ps, 46.8 mW, 46,612
                      (bank parity                             cells. B3: +57.8 ps, +6.1 ps,
                      derivative)                              54.0 mW, 48,071 cells (F44 to F47)
1.7      ``91af043``  G6 (1.1 GHz grade),   F40, F41, F42,     G6: +57.1 ps, +7.4 ps, 51.2 mW,
                      B2 (bank parity       F43                48,344 cells (F38). B2: +59.5 ps,
                      derivative), R14, D3                     +8.8 ps, 54.08 mW, 48,038 cells
                                                               (F39). R14, D3: as release 1.5
1.6      ``b75d303``  B1 (bank parity       F34, F35, F36,     B1: +54.6 ps, +8.5 ps, 54.7 mW,
                      derivative), R14,     F37                47,998 cells (F33). R14, G5, D3:
                      G5, D3                                   as release 1.5
1.5      ``763c52f``  D3 (compact           F28, F29, F30      D3: +55.6 ps, +8.5 ps, 46.8 mW,
                      derivative), R14,                        46,700 cells (F27). R14, G5: as
                      G5                                       release 1.4
1.4      ``458b257``  R14 (1.0 GHz grade),  F24, F25           R14: +59.7 ps, +4.3 ps, 46.6 mW,
                      G5 (1.1 GHz grade),   (F22, F23 on       46,543 cells (F21). G5: +54.6 ps,
                      macro clocks gated    ``938d481``)       +7.3 ps, 52.4 mW, 49,442 cells (F20)
1.3      ``c4f7157``  R13 (1.0 GHz grade),  F17, F18           G4: +55.6 ps, +7.1 ps, 81.0 mW,
                      G4 (1.1 GHz grade)    (F15, F16 on       48,366 cells (F14). R13: as
                                            ``c842d5d``)       release 1.2, again in F18
1.2      ``5190980``  R13, metal patch      F11                +56.3 ps, +6.3 ps, 73.3 mW,
                      of R12                                   46,987 cells (F10)
1.1      ``b672318``  R12, spare cells      F9                 +56.3 ps, +6.0 ps, 73.3 mW,
                                                               46,987 cells (F8)
1.0      ``ff095e1``  R10                   F6 (F5 on          +53.8 ps, +8.2 ps, 73.0 mW,
                                            ``9af865a``)       45,346 cells (F4)
=======  ===========  ====================  =================  =====================================

The release runs, with the sign-off lines of each, are in Run Record:
Releases 1.0 (F5, F6), 1.1 (F9), 1.2 (F11) and 1.3 (F15 to F18), and in
section 6.3 for release 1.4 (F22 to F25), in section 5.3 for release 1.5
(F28 to F30), in section 4.3 for release 1.6 (F34 to F37), in section
3.3 for release 1.7 (F40 to F43) and in section 2.3 for release 1.8 (F44
to F47).

The hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF and
SDC) are built by ``make views`` and are not committed.
Each corner's timing model is written in a session of its own, the shift
mode's scan arcs are checked equal to the func views, and a test top
places the block from its LEF, times into and out of it and routes to
every pin (``make views-top``, outside CI).
The integration notes give the chip's side.

The project's own checks run after sign-off: scan shift through all chains
(``make scan-sim``), four-state reset (``make four-state``), layout targets
(``make layout-targets``), spare cells (``make spare-check``), floorplan
and scan targets (``make check``), the placed-flow checks
(``make flow-checks``) and the mutants of the new ring logic
(``make ring-mutants``).
Each fails on a planted bad input, entered as a fault of the sign-off
configuration or, for the ring mutants, as a mutant that changes only a
comment.

2. Release 1.8
==============

2.1 Query start repair
----------------------

Release 1.8 repairs the query start of the sample path: a query that
named a buffer and load number while that buffer's last-use query was
still in flight could start on the load being released (Run Record:
Query Start Repair, and Taranto-DSA Design Review, DR-29).
The repair changes every configuration's netlist, so all four are laid
out again from the RTL by the flows of release 1.7, unchanged: R15
(1.0 GHz grade), G7 (1.1 GHz grade), D4 (compact derivative) and B3
(bank parity derivative).
Ports, ID, pins, outlines, plans, grids, spare plans, constraints and
limits are those of release 1.7.
The parity derivative's function checks now take coverage and mutants on
every landing, and the planted widened core is caught by its failing line
rather than by a figure that follows the netlist.

2.2 Sign-off
------------

The figures of each layout were written to ``runs/signoff.csv`` by
sign-off with ``--record`` in the workspace before the release commit
(Q23 to Q26, ``--only`` the bench, size, placement, routing, power, slack,
constrained and exceptions checks), so that the record check of each
release run compares them.
The release runs of section 2.3 are the whole sign-offs of the four
layouts.
The Taranto-DSA Integration Notes, section 22, give the four against the
layouts of release 1.7, and Run Record: Query Start Repair gives their
trees and the function checks.

2.3 Release runs
----------------

Release 1.8 is commit ``b347ee8``.
Four fresh clones of it, each with an empty ``build/`` and each in the
workspace, so that the lock check compares the locked files, were built
to GDS side by side, and then signed off one after the other with
``SIGNOFF_ARGS=--release``, as the next table gives.

======  ======  ==========================  ==========================  =======
Run     Layout  Command                     Result                      Time
======  ======  ==========================  ==========================  =======
F44     R15     ``make signoff``            SIGNOFF PASS, 30 passed;    27 min
                                            R15 ``0b480fd38f57``
F45     G7      ``make grade-signoff``      SIGNOFF PASS, 30 passed;    23 min
                                            G7 ``5dc3663542fd``
F46     D4      ``make compact-signoff``    SIGNOFF PASS, 30 passed;    24 min
                                            D4 ``e9b46799f089``
F47     B3      ``make parity-signoff``     SIGNOFF PASS, 30 passed;    21 min
                                            B3 ``76f12046431f``
======  ======  ==========================  ==========================  =======

The builds to GDS took 4 to 14 minutes side by side and gave every final
DEF equal byte for byte to the one that the workspace recorded.
The time of each run includes the release 1.2 views that the LEF check
reads, which F44 built itself and the other clones built beside it.
Every lock check passed (3 of 3 items), every record check compared the
figures of Q23 to Q26, and every planted fault was caught (12, 9, 13
and 13).
Every own check passed after each sign-off (scan shift, four-state,
equivalence, layout targets, spares, floorplan, flow checks, the LEF
against release 1.2's or the compact plan, the views' test top, and the
ring mutants for the 1.0 GHz grade).
At a release only the design's own bench counts in the mutant check, so
mutant 8 of the bank arbiter survives in F44, F45 and F46 (29 of 30,
control 16 of 20), as at earlier releases; F47 caught 30 of 30 and 16 of 20
control mutants.
A first release run of R15 on commit ``85fad01`` failed the faults check
alone: the planted widened core was caught, but its expected line named
the start utilization that R14's netlist gave (46.8% against R15's 46.9%).
Commit ``b347ee8`` names the failing line without the figure, and the
four release runs above ran on it.
CI passed on ``85fad01`` from a fresh clone with an empty ``HOME``
(``ci: 26 passed, 0 failed``) in 14 minutes, beside F44's first run, and
again on ``36c65f1``, the commit of the release records, in 11 minutes
alone, and on ``c22c5e9``, a later change to Interface Specification 4.2
that leaves the RTL and the layouts as released, in 10 minutes.

2.4 Open at release 1.8
-----------------------

The items of release 1.7 stay open (section 3.4), except G6's ``clk``
tree buffers, since G7 has 886 against at most 1,000, with these
additions.

* G7's 12 macro clock gates stand at a mean depth of 4.0 against the own
  target of at most 3.5, since its tree builder made an 8-level ``clk``
  tree, and B3's port registers see ``clk`` at 292.7 ps at SS against
  the own target of at most 280 ps, since its tree builder placed the
  root buffer further from the ``clk`` pin than B2's; both stand in
  ``signoff/pending``.
* R15's ``clk`` latency rose by about 60 ps at SS and its ``ring_clk``
  tree holds 371 buffers against R14's 148, since its builder meets the
  macro clock lead by delaying the registers; the 1.0 GHz grade has no
  tree targets and keeps the flow of release 1.7.
* The parity derivative's sign-off bench takes no more than its 12 runs,
  so ``reuse`` runs on the parity RTL in ``make test`` only.

3. Release 1.7
==============

3.1 Clock tree recovery
-----------------------

Release 1.7 lays out the 1.1 GHz grade again as G6 and the bank parity
derivative as B2, from the netlists and placements of G5 and B1, which
stay as released (``4ed8b6a61d2c`` and ``69ca100b3753``; both placed
databases are equal to G5's and B1's byte for byte).
Only the tree steps change, in these two configurations alone: the tree
is built without the 50 ps macro clock lead, each group of macro clock
gates is then re-tapped on a branch buffer of its own where its pins
arrive 50 ps ahead of the registers, and each compact ring clock gate
gets one leaf buffer kept out of the tree builder.
RTL, floorplans, pins, grids, spare plans and constraints are unchanged,
and R14 and D3 rebuild byte for byte.
Run Record: Clock Tree Recovery gives the causes, the steps, the trees
built alone on copies before the layouts, and the layouts' trees, path
classes, hold cells and power, and the design review row DR-28 the risks
and the faults CTR-1 to CTR-4 of the plan's review.
The limits are those of release 1.6, with the workload energy goals of
the 1.1 GHz grade and the parity derivative lowered to 678 and 781 nJ.

3.2 Sign-off
------------

F38, the whole sign-off of G6 with ``--record`` on commit ``c52869b``,
ended ``SIGNOFF PASS taranto_dsa_1100: 29 passed``, and F39, that of B2,
ended ``SIGNOFF PASS taranto_dsa_parity: 29 passed``; both ran in the
workspace, where the lock check compares the locked files (3 of 3
items), and every own check passed after each.
The next table gives both against the layouts they replace.

==========================  ===========  ===========  ===========  ===========
Figure                      G5 (F20)     G6 (F38)     B1 (F33)     B2 (F39)
==========================  ===========  ===========  ===========  ===========
setup slack at SS           +54.6 ps     +57.1 ps     +54.6 ps     +59.5 ps
hold slack at FF            +7.3 ps      +7.4 ps      +8.5 ps      +8.8 ps
power on the workload       52.39 mW     51.23 mW     54.67 mW     54.08 mW
workload energy             686.6 nJ     671.5 nJ     783.8 nJ     775.4 nJ
energy goal                 678 nJ       678 nJ       781 nJ       781 nJ
static drop, VDD and VSS    2.07, 1.47%  2.11, 1.38%  2.33, 1.68%  2.20, 1.74%
placed cells                49,442       48,344       47,998       48,038
``clk`` latency, port       396.9 ps     257.5 ps     311.6 ps     270.0 ps
registers, SS
``clk`` tree buffers,       1,486, 12    1,061, 7     945, 9       1,061, 7
levels
``ring_clk`` tree buffers   376          149          344          164
==========================  ===========  ===========  ===========  ===========

3.3 Release runs
----------------

Release 1.7 is commit ``91af043``.
Four fresh clones of it, each with an empty ``build/`` and each in the
workspace, so that the lock check compares the locked files, were built
to GDS and views side by side, and then signed off one after the other
with ``SIGNOFF_ARGS=--release``, as the next table gives.

======  ============  ==========================  ==========================  =======
Run     Layout        Command                     Result                      Time
======  ============  ==========================  ==========================  =======
F40     G6            ``make grade-signoff``      SIGNOFF PASS, 30 passed;    42 min
                                                  G6 ``52dc491dd3ad``
F41     R14           ``make signoff``            SIGNOFF PASS, 30 passed;    45 min
                                                  R14 ``2558bf5a763e``
F42     B2            ``make parity-signoff``     SIGNOFF PASS, 30 passed;    43 min
                                                  B2 ``c20ad9082741``
F43     D3            ``make compact-signoff``    SIGNOFF PASS, 30 passed;    36 min
                                                  D3 ``dfa09fcc94d3``
======  ============  ==========================  ==========================  =======

The builds to GDS and views took about 27 minutes for G6, R14 and B2 and
30 for D3, side by side, and gave G6 and B2 equal to the final DEFs that
F38 and F39 signed off, and R14 and D3 as released, byte for byte.
Every lock check passed (3 of 3 items), every record check compared the
figures with the ones of F38 and F39 or of the earlier releases, and
every planted fault was caught (9, 12, 13 and 13).
Every own check passed after each sign-off (scan shift, four-state,
equivalence, layout targets, spares, floorplan, flow checks, the LEF
against release 1.2's or the compact plan, the views' test top, and the
ring mutants for the 1.0 GHz grade, 22 caught).
At a release only the design's own bench counts in the mutant check, so
mutant 8 of the bank arbiter, which only the bank read checker of the
extra bench catches, survives in F40, F41 and F43 (29 of 30, control 16 of
20), as at earlier releases; F42 caught 30 of 30 and 16 of 20
control mutants, with ``parity_detected_pct`` at 100.
CI passed on ``91af043`` from a fresh clone with an empty ``HOME``
(``ci: 26 passed, 0 failed``) twice: in 27 minutes at the lowest priority
beside F40, and in 16 minutes at normal priority beside F42; it passed
again on ``f481cdd``, the commit of the release records, in 12 minutes
alone.

3.4 Open at release 1.7
-----------------------

The items of release 1.6 stay open (section 4.4), except the parity
derivative's trees, which B2 replaces, with these additions.

* G6 has 1,061 ``clk`` tree buffers against the own target of at most
  1,000 (``signoff/pending``), after three attempts on copies of G5's
  placement.
* The parity derivative's context read stays 58 ps short of R14's, since
  its synthesized netlist builds the sequencer's ``c_px`` adder as a
  ripple of 11 full adders; the netlist stays as released.
* B2's hold repair puts 126 more cells on the bank write data than B1's,
  and G6's and B2's repairs use more plain buffers; neither was traced.

4. Release 1.6
==============

4.1 The bank parity derivative
------------------------------

Release 1.6 adds ``taranto_dsa_parity``, the 1.0 GHz grade's function
with even parity on every feature bank word, each bank built from two
``fakeram7_256x34`` macros, in the grade's outline and with release 1.2's
pins, so that it takes the 1.0 GHz grade's slot (Taranto-DSA
Specification, section 15).
It is built from the same RTL with the define ``DSA_PARITY``, set only by
its design file ``design_parity.json`` and its flow, and its own logic
lies in ``rtl/parity/``; without the define the preprocessed sources are
those of release 1.5.
Its layout B1 is made by ``make parity-gds`` in ``build/parity`` with
its own plan, in which each bank's two halves face a channel of their
own, and with every clock gate set beside its registers before the tree.
Run Record: The Bank Parity Derivative gives the plan, the layout and
the runs, and the design review row DR-27 the risks and the faults of
the plan's review.
The bench keeps the grade's eleven runs, which give the same outputs in
the same cycles on the derivative, and adds a parity run; four grade
cases are copied for the derivative with ID and one written value
changed (``tests/cases/parity_copies/README.rst``).
R14, G5 and D3 are not laid out again.

4.2 Sign-off
------------

F33, the whole sign-off of B1 with ``--record`` on commit ``9507ce3``,
ended ``SIGNOFF PASS taranto_dsa_parity: 28 passed``, and every own check
passed after it.
It ran in a clone outside the workspace that holds the lock, so its lock
check had nothing to compare.
The next table gives B1 against R14.

==========================  ============  ============
Figure                      R14 (F21)     B1 (F33)
==========================  ============  ============
macros                      10            18
utilization, routed         54.6%         57.4%
setup slack at SS           +59.7 ps      +54.6 ps
hold slack at FF            +4.3 ps       +8.5 ps
power on the workload       46.58 mW      54.67 mW
workload energy             663.2 nJ      783.8 nJ
energy goal                 834 nJ        800 nJ
static drop, VDD and VSS    2.06, 1.55%   2.33, 1.68%
placed cells                46,543        47,998
``clk`` skew (own bound)    69.4 ps       66.6 ps
``clk`` tree buffers        868           945
``ring_clk`` tree buffers   148           344
==========================  ============  ============

Its mutant check left mutants 3 and 20 of the parity logic alive, and
commit ``66da689`` extends the parity run so that both fail; the release
run is the first whole sign-off with that bench.

4.3 Release runs
----------------

Release 1.6 is commit ``b75d303``.
Four fresh clones of it, each with an empty ``build/``, were built to GDS
and views side by side, and then signed off one after the other with
``SIGNOFF_ARGS=--release``, as the next table gives.

======  ============  ==========================  ==========================  =======
Run     Layout        Command                     Result                      Time
======  ============  ==========================  ==========================  =======
F34     B1            ``make parity-signoff``     SIGNOFF PASS, 30 passed;    30 min
                                                  B1 ``358171e56038``
F35     R14           ``make signoff``            SIGNOFF PASS, 30 passed;    31 min
                                                  R14 ``2558bf5a763e``
F36     G5            ``make grade-signoff``      SIGNOFF PASS, 30 passed;    30 min
                                                  G5 ``ab420986e687``
F37     D3            ``make compact-signoff``    SIGNOFF PASS, 30 passed;    23 min
                                                  D3 ``dfa09fcc94d3``
======  ============  ==========================  ==========================  =======

The builds to GDS and views took 12 minutes for the parity derivative,
11 for the 1.0 GHz grade, 10 for the 1.1 GHz grade and 18 for the compact
derivative, side by side, and gave B1, R14, G5 and D3 byte for byte.
Every own check passed after each sign-off (scan shift, four-state,
equivalence, layout targets, spares, floorplan, flow checks, the LEF
against release 1.2's or the compact plan, the views' test top, and the
ring mutants for the 1.0 GHz grade, 22 caught), and the planted faults
were all caught (13, 12, 9 and 13).
The parity derivative's mutant check caught all 30 drawn mutants and 16
of 20 control mutants.
CI passed on ``971886c``, whose files differ from the release commit's in
documents, records, the tools' README and a report script, from a fresh
clone with an empty ``HOME`` in 15 minutes (``ci: 26 passed, 0 failed``),
run at low priority beside F34.

4.4 Open at release 1.6
-----------------------

The items of release 1.5 stay open (section 5.4), with these additions.

* The parity derivative's trees are deeper than R14's: ``clk`` by two
  levels and about 50 ps of latency, traced to the macro clock lead, and
  ``ring_clk`` by 196 buffers, traced to the tree builder's split of the
  camera entry gates' leaves. A step that fixes the ring leaves was shown
  on a copy and is not in B1, and no fix of the ``clk`` depth held.
* Why the parity derivative's hold repair places 100 more cells on the
  bank write data than R14's was not established.
* The parity check does not cover the gather crossbar, the corner
  registers, the lanes or the context macros (Taranto-DSA Specification,
  section 15.2).
* The bench cannot force both ports to read planted words in one cycle,
  so the first-error record's choice of the lowest port in one cycle is
  shown by the RTL author's own reference check and not by the bench; a
  second clear queued behind one in flight, and its drop by the ring
  reset, are not run by the bench either.

5. Release 1.5
==============

5.1 The compact derivative
--------------------------

Release 1.5 adds ``taranto_dsa_compact``, the 1.0 GHz grade's RTL, clocks,
modes, port budgets and layers in a die of 207.36 x 103.68 µm, 79.7% of
the fixed outline's area, for the NPU's four instances (Taranto-DSA
Specification, section 14).
Its layout D3 keeps R14's arrangement of macros, with its own plan, pins
in release 1.2's order on each edge, grid feed points and sign-off
configuration (``signoff/taranto_dsa_compact.toml``), and is made by
``make compact-gds`` in ``build/compact``.
Two steps are its own: the ring clock gates are set beside their
registers before the tree, and the routed layout gets a scripted slew and
load repair.
Run Record: The Compact Derivative gives the plan, the layouts D1 to D3
and the runs, and the design review row DR-26 the risks.
The own checks and planted faults read their targets per configuration,
and the grades' checks and faults print as before.
R14 and G5 are not laid out again.

5.2 Sign-off
------------

F27, the whole sign-off of D3 with ``--record`` on commit ``4674d27``,
ended ``SIGNOFF PASS taranto_dsa_compact: 29 passed``, and every own check
passed after it.
The next table gives D3 against R14.

==========================  ============  ============
Figure                      R14 (F21)     D3 (F27)
==========================  ============  ============
die                         26,958 µm²    21,499 µm²
utilization, routed         54.6%         68.7%
setup slack at SS           +59.7 ps      +55.6 ps
hold slack at FF            +4.3 ps       +8.5 ps
power on the workload       46.58 mW      46.84 mW
workload energy             663.2 nJ      666.9 nJ
energy goal                 834 nJ        670 nJ
static drop, VDD and VSS    2.06, 1.55%   1.65, 0.97%
placed cells                46,543        46,700
hold cells                  2,926         2,599
``clk`` skew (own bound)    69.4 ps       62.7 ps
==========================  ============  ============

F26, the first whole run, on layout D2, failed on three pins of one
pass-through scan net over the slew limit at SS, which the routed repair
of D3 fixes with one buffer.

5.3 Release runs
----------------

Release 1.5 is commit ``763c52f``.
Three fresh clones of it, each with an empty ``build/``, were built to
GDS and views side by side, and then signed off one after the other with
``SIGNOFF_ARGS=--release``, as the next table gives.

======  ============  ==========================  ==========================  =======
Run     Layout        Command                     Result                      Time
======  ============  ==========================  ==========================  =======
F28     D3            ``make compact-signoff``    SIGNOFF PASS, 30 passed;    23 min
                                                  D3 ``dfa09fcc94d3``
F29     G5            ``make grade-signoff``      SIGNOFF PASS, 30 passed;    30 min
                                                  G5 ``ab420986e687``
F30     R14           ``make signoff``            SIGNOFF PASS, 30 passed;    28 min
                                                  R14 ``2558bf5a763e``
======  ============  ==========================  ==========================  =======

The builds to GDS and views took 18 minutes for the derivative, 12 for the
1.1 GHz grade and 13 for the 1.0 GHz grade, side by side, and gave D3
(``dfa09fcc94d3``), G5 (``ab420986e687``) and R14 (``2558bf5a763e``) byte
for byte.
Every own check passed after each sign-off (scan shift, four-state,
equivalence, layout targets, spares, floorplan, flow checks, the LEF
against the plan or release 1.2's, the views' test top, and the ring
mutants for the 1.0 GHz grade), and the planted faults were all caught
(13, 9 and 12).
CI passed on ``763c52f`` from a fresh clone with an empty ``HOME`` in 10
minutes (``ci: 20 passed, 0 failed``), beside F29.
Commit ``220683e`` then takes pytest from the system's packages, since
pip refuses to install into an externally managed system Python, and CI
passed there in 8 minutes.

5.4 Open at release 1.5
-----------------------

The items of release 1.4 stay open (section 6.4), with these changes and
additions.

* The deeper tree of G5 is traced, by trees built alone on its placed
  database, to the 50 ps macro clock lead and to the ring clock gate
  ``u_ring.u_cg_address`` placed 121 µm from its registers (Run Record:
  The Compact Derivative, section 2.1). G5 keeps its tree, since it is
  not laid out again in this release.
* The derivative's hold repair places 249 more cells than R14's, on the
  fill side, and the cause was not established.
* The derivative cannot take the grades' slot, since none of its pins
  stands at release 1.2's places.

6. Release 1.4
==============

6.1 Power recovery
------------------

Release 1.4 gates the clock of each of the ten SRAM macros by the cycles
that access it, with the outputs and cycles of the bench unchanged and ID
still 0x7D5A0101 (Taranto-DSA Specification, section 13, and Interface
Specification, section 7.3).
Each SRAM wrapper puts its macro clock behind an integrated clock gate,
the bank's clock enabled by its registered enable and each context
macro's read and write clocks by their own enables.
Before the change the macro clock pins drew 32.3 mW of R13's 73.3 mW on
the workload, in every cycle, while a feature bank is accessed in about
22.5% of the cycles and a context macro in under 16% (Run Record: Power).
The design review row DR-25 gives the change's risks and the runs that
cover them.

Both grades are laid out again from the new RTL by one set of rules
(``flow/grade.mk``), each on R12's floorplan plan with release 1.2's pins
placed at the floorplan: R14 at 1.0 GHz (``make gds``) and G5 at 1.1 GHz
(``make grade-gds``).
The spare plan of release 1.1 gained a cluster in the strip between
context macro 0 and the west edge of the core and a wider search for the
two grid points in the keep-outs (62 clusters, 806 spares), since the
first placement of R14 left a projection cell 20.6 um from every cluster
(Taranto-DSA Specification, section 6.7).
Release 1.2's metal patch, its scripts and layout R13 stay at commit
``5190980``.

6.2 Sign-off
------------

The next table gives each grade against its release 1.3 layout, from the
whole sign-off runs with ``--record`` on commit ``a7ac866``: F21 for R14
and F20 for G5, each ``SIGNOFF PASS`` with 29 checks passed and every own
check passing.
F19, the first whole run of R14, failed on one planted fault, whose
expected text still named the patched spare check of release 1.2, and
its mutant check let mutant 8 survive (Run Record: Power, section 6).

==========================  ============  ============  ============  ============
Figure                      R13 (F10)     R14 (F21)     G4 (F14)      G5 (F20)
==========================  ============  ============  ============  ============
setup slack at SS           +56.3 ps      +59.7 ps      +55.6 ps      +54.6 ps
hold slack at FF            +6.3 ps       +4.3 ps       +7.1 ps       +7.3 ps
power on the workload       73.3 mW       46.6 mW       81.0 mW       52.4 mW
workload energy             1,043.3 nJ    663.2 nJ      1,061.8 nJ    686.6 nJ
energy goal                 none          834 nJ        none          849 nJ
static drop, VDD and VSS    2.03, 2.39%   2.06, 1.55%   2.47, 2.63%   2.07, 1.47%
placed cells                46,987        46,543        48,366        49,442
hold cells                  3,243         2,926         3,210         3,901
clock gates                 205           217           205           217
``clk`` skew (own bound)    70.2 ps       69.4 ps       62.9 ps       69.6 ps
==========================  ============  ============  ============  ============

6.3 Release runs
----------------

Release 1.4 is commit ``458b257``.
Each grade had its release run there, one after the other, each from a
fresh clone with an empty ``build/``, as the next table gives.

======  ========  =========================  ==========================  =======
Run     Grade     Command                    Result                      Time
======  ========  =========================  ==========================  =======
F24     1.1 GHz   ``make grade-signoff       SIGNOFF PASS, 30 passed;    44 min
                  SIGNOFF_ARGS=--release``   G5 ``ab420986e687``
F25     1.0 GHz   ``make signoff             SIGNOFF PASS, 30 passed;    44 min
                  SIGNOFF_ARGS=--release``   R14 ``2558bf5a763e``
======  ========  =========================  ==========================  =======

Both rebuilt their layouts byte for byte from the commit, with R12's plan,
pins and views from commit ``b672318``, and every own check passed after
sign-off (scan shift, four-state, equivalence, layout targets, spares,
floorplan, flow checks, LEF against release 1.2's, the views' test top,
and the ring mutants for the 1.0 GHz grade).
At a release the extra bench does not count, so both list mutant 8 among
the survivors with 91, 94, 96 and 109.
An earlier pair on commit ``938d481`` gave F22, which passed for the
1.0 GHz grade in 40 minutes, and F23, which failed for the 1.1 GHz grade on
the planted fault ``core_widened`` alone, whose expected text still gave
G4's 47.0% where G5 prints 47.1%.
``458b257`` corrects that text and changes nothing else that either grade's
sign-off reads.
CI passed on ``458b257`` from a fresh clone with an empty ``HOME`` in 8.4
minutes (``ci: 14 passed, 0 failed``), and on ``7f79400`` in 8.6 minutes.

6.4 Open at release 1.4
-----------------------

These items stay open at release 1.4.

* Four mutants survive that no port can show (91, 94, 96 and 109 in F20
  and F21). Mutant 8 is caught by the bank read checker in the second
  sign-off bench, which does not count at a release, and 91 and 96 only by
  a checker in ``make test``, because sign-off's mutant runs flatten the
  design (Run Record: Bench and Mutants, section 3).
* Three mutants of the ring node's drop logic are caught only by the
  checker bound inside the ring node, which runs in ``make test`` and
  ``make ring-mutants`` but not in sign-off.
* The test top of the views is globally routed only, with ideal clocks at
  its registers, and the top-level clock tree and detailed routing are
  left to the chip.
* Both grades keep release 1.2's pins, which R12's pin placement chose for
  R12's cells, and their own cells are placed to them.
* The tree of ``clk`` in G5 has 1,486 buffers in up to 13 levels against
  980 in 9 in G4, with the same settings, and the tree of ``ring_clk`` 376
  against 116. Its latency is 72.5 ps above G4's, and a tree of G4's size
  would save about 0.86 mW (11 nJ). The cause was not found (Run Record:
  Power, section 3.2).

7. Release 1.3
==============

7.1 Release runs
----------------

Release 1.3 adds the 1.1 GHz grade, layout G4, beside the 1.0 GHz grade,
which stays release 1.2's layout R13 with its figures.
Release 1.3 is commit ``c4f7157``.
The grade's whole sign-off F14 passed on commit ``27cda56`` (section 7.2).
Both grades were rebuilt and signed off from the release commit, one
release run after the other, each from a fresh clone with an empty
``build/``.

* F17, ``make grade-signoff SIGNOFF_ARGS=--release``, took 39 minutes.
  It rebuilt G4 with the same final DEF (sha256 ``743ece8fdc26``) and R13
  as the LEF check's reference, ended ``SIGNOFF PASS taranto_dsa_1100: 30
  passed`` (frozen, antenna, rebuilt and levels not applicable), with all
  9 planted faults caught and the record's 17 figures unchanged from F14,
  and every own check passed.
* F18, ``make signoff SIGNOFF_ARGS=--release``, took 37 minutes. It
  rebuilt R12 and R13 byte for byte (sha256 ``64f56e4030f6`` and
  ``f81d9de91080``), ended ``SIGNOFF PASS taranto_dsa: 31 passed``
  (antenna, rebuilt and levels not applicable), with lock, frozen, all 13
  planted faults, the record's 18 figures and the 7 goals passing, and
  every own check passed.

The first pair of release runs, on commit ``c842d5d``, passed for the
1.0 GHz grade (F15) and failed for the grade on one planted fault (F16).
The grade's sign-off target had not built release 1.2's LEF, which the
LEF check compares against, and ``c4f7157`` builds it first.
CI passed on ``c4f7157`` from a fresh clone with an empty ``HOME`` in
13.8 minutes (``ci: 17 passed, 0 failed``), beside the tail of F17, and
on ``e43b2be`` alone in 15.0 minutes.

7.2 The 1.1 GHz grade
---------------------

The 1.1 GHz grade is release 1.2's logic (ID 0x7D5A0101, STATUS bit 4
built in logic) laid out again as G4 for ``clk`` at 0.909 ns, in release
1.2's outline and with its pins in the same places and order.
Its LEF equals release 1.2's byte for byte (Taranto-DSA Specification,
section 12, and Run Record: The 1.1 GHz Grade).
``make grade-lef-check`` checks it against release 1.2's outline and pins.
The whole run of the sign-off command on G4 with the grade's configuration
(``signoff/taranto_dsa_1100.toml``, run F14, commit ``27cda56``) ended
``SIGNOFF PASS taranto_dsa_1100: 29 passed``, and every own check passed
on G4.

The grade's own flow variant ``g1100`` (``make grade-gds``) builds it
from synthesis at 909 ps to GDS on R12's plan, grid and settings, with
R12's pins placed at the floorplan and the first global placement made
with them.
Every class of path met at G2's placement with +52 ps or more, so no RTL
option was needed.
The first layouts failed the LEF check (G1, whose pins were put back after
the pin stage had saved its database) and the static drop on VDD (G3,
3.16% in F13, from pass-through repeaters crowded into a weakly fed row by
stages placed away from their pins).
G4 cured both at their cause.
Each mode keeps one SDC, which takes the period from ``CLK_PERIOD_PS``.
``make grade-path-classes`` gives the worst setup slack at SS by class of
path on the stage that ``STAGE`` names.

The grade's design review row (DR-24) lists its risks with the run or
check that covers each.
Among them, the lock of the bench and its cases makes release 1.2's commit
fail the lock check, so the 1.0 GHz grade is signed off again at the
release 1.3 commit (F18).
The grade's own checks are ``make grade-scan-sim``, ``grade-four-state``,
``grade-equivalence`` (the final netlist of G4 against the RTL),
``grade-layout-targets``, ``grade-spare-check``, ``grade-check``,
``grade-flow-checks``, ``grade-lef-check`` and ``grade-views-top``, all
run by ``make grade-signoff``.

7.3 The grades compared
-----------------------

The next table gives what differs between the grades (Run Record: The
1.1 GHz Grade).

========================  ==========================  ==========================
Item                      1.0 GHz grade (R13, F10)    1.1 GHz grade (G4, F14)
========================  ==========================  ==========================
``clk`` period at SS      1.000 ns                    0.909 ns
ID, STATUS bit 4          0x7D5A0101, in spares       0x7D5A0101, in logic
setup at SS, hold at FF   +56.3 ps, +6.3 ps           +55.6 ps, +7.1 ps
power on the workload     73.3 mW                     81.0 mW
energy per query          86.9 nJ                     88.5 nJ
placed cells, SLVT        46,987, 5.0%                48,366, 6.4%
hold cells                3,243                       3,210
static drop VDD, VSS      2.03%, 2.39%                2.47%, 2.63%
LEF                       V5                          identical to V5
final DEF sha256          ``f81d9de91080``            ``743ece8fdc26``
========================  ==========================  ==========================

Hold cells are counted as Run Record: Cell Counts, section 3 defines them.

7.4 Open at release 1.3
-----------------------

These items stay open at release 1.3.

* Four mutants survive that no port can show (91, 94, 96 and 109 in F10).
  Mutant 8 is caught only by the second sign-off bench, which does not
  count at a release, and 91 and 96 only by a checker in ``make test``,
  because sign-off's mutant runs flatten the design. The reasoning and
  the other known weaknesses are in Run Record: Bench and Mutants.
* Three mutants of the new logic are caught only by the checker bound
  inside the ring node (a flag set a cycle late, a drop on every word of a
  run, a drop that wins over the reset's first cycle), which runs in
  ``make test`` and ``make ring-mutants`` but not in sign-off, whose bench
  refuses a bind. The step that times a drop on the reset's first cycle
  lands there only with the bench's present reset timing.
* The two inverters that drove the old data inputs of ``ring_out_data[0]``
  and ``ring_out_data[4]`` stay in place with open outputs, since a
  metal-only change removes no cell.
* The ``frozen`` check holds the grid's layers (M8, M9 and the vias above
  M7) and every base layer, not the routing layers. The patch lands new V1
  vias on cell pins, so M1 changes with M2 to M7.
* The test top of the views is globally routed only, with ideal clocks at
  its registers, and the top-level clock tree and detailed routing are
  left to the chip. The same holds for the grade's views, whose test top
  runs at 0.909 ns.
* The grade's pins are release 1.2's, which R12's pin placement chose for
  R12's cells. The grade's own cells are placed to them, and no pin was
  moved for the grade's sake.

8. Release 1.2
==============

8.1 Layout R13
--------------

Release 1.2 is commit ``5190980``, the layout R13: R12 with a patch in the
metal layers alone that adds STATUS bit 4 (packet dropped) and the metal
revision 0x01 in ID, its base layers those of release 1.1.
The whole run of the sign-off command on R13 (run F10, commit ``0dde16e``)
ended ``SIGNOFF PASS taranto_dsa: 30 passed``, with antenna, rebuilt,
levels and record not applicable, and every own check passed on the same
layout.
Its ``frozen`` check against R12's final DEF found R13's base layers,
placement, pins, outline, ports and clock tree equal to R12's, with no
cell added, removed, resized or moved, and 38 nets wired anew.
``make gds`` builds R12 from the commit of release 1.1 (``b672318``) and
then the patch, and from an empty ``build/`` the rebuilt R12 has R12's
final DEF byte for byte (sha256 ``64f56e4030f6``).

The release run F11 started from a fresh clone with an empty ``build/``
and ran ``make signoff SIGNOFF_ARGS=--release`` in 34 minutes.
It rebuilt R12 from commit ``b672318`` with R12's final DEF byte for byte
(sha256 ``64f56e4030f6``) and the patch with R13's (sha256
``f81d9de91080``).
The sign-off with the release bars ended ``SIGNOFF PASS taranto_dsa: 31
passed`` (antenna, rebuilt and levels not applicable), with all 13 planted
faults caught and the record's 18 figures unchanged, and every own check
passed.
F11 rebuilt the final DEF of F10 and gave the same figures.
At a release the second bench does not count, so the mutant figures there
are 29 of 30 and 16 of 20.

The reference model is bit-exact, and the self-checking testbench of
eleven runs, written from the specification, passes on the RTL, the
synthesized netlist and the final netlist.
F10 found 99.5% of lines and 98.5% of branches covered and caught 30 of 30
and 16 of 20 mutants.
Four checkers bound inside the design run with ``make test``, and one of
them, which bounds the feature banks' reads, also runs in a second
sign-off bench.

The commits after ``5190980`` add records, ``make views-compare``, a
checker of the flag bound inside the ring node in ``make test``, and a
step of the ``ring_drop`` case.
The RTL, the flow of the layout and the sign-off configuration are those
of ``5190980``.
On the later bench, sign-off's design, bench, coverage, mutants and
gate-level checks passed again on R13 (run F12), and so did CI.

8.2 The metal patch
-------------------

The ring node's STATUS bit 4 is set once for each run of valid words
dropped as an incomplete packet, and cleared by writing 1 or by
``ring_rst_n``.
ID reads 0x7D5A0101 (Taranto-DSA Interface Specification, sections 7.1 and
7.3, design review DR-23, and Run Record: Metal Patch of Release 1.2).
Model, RTL and bench changed together, with the new bench case
``ring_drop`` and a checker of the flag bound inside the ring node in
``make test``.
``make ring-mutants`` catches 22 of 23 hand-written mutants of the new
logic and lists the last, a clearing write that wins over a drop, as
equivalent, since the two never fall in one cycle.
This was the one RTL change after the freeze (section 11), made in the
metal layers.

The patch plan (Taranto-DSA Specification, section 6.8, and
``flow/eco/status_drop.plan``) takes nine spares in clusters c13, c18 and
c44, written from R12's final netlist.
The new flop is clocked from the ``ring_clk`` leaf net beside it, takes
``scan_en`` and sits in chain 7 (1,373 flops).
The patch stage (``flow/eco.tcl``) applies the plan by query on R12's
routed database, reroutes the touched nets and writes the flow variant
``eco1``, and R12 stays as it is.
``make eco-paths`` gives every path into and out of the patched flop pins
at SS and FF (least hold +29.9 ps at FF), and ``make route-change`` the
rewired nets by layer.

The spare check reads the plan.
Used spares must be wired as it says, and every other spare must stay
tied and unused (two new faults show it failing).
Sign-off's ``equiv`` check proves the patched final netlist equal to the
new RTL's synthesized netlist, its ``rtl`` check runs against the new RTL,
and its ``gatesim`` check runs the whole bench on the final netlist.
``make equivalence`` proves the patched final netlist equal to the new RTL
(in CI).

In the hand-off views of R13 the LEF is identical to release 1.1's, and in
Liberty only ``ring_in_valid``'s setup moved by more than 2 ps (+13.8 ps
at SS).
The integration notes give the register map with STATUS bit 4 and the
fields of ID, and the spare map, which ``make spare-map`` writes from the
final DEF, marks the used spares.
``make views-compare`` compares the LEF and the Liberty arcs of the views
with R12's.

8.3 Changes from release 1.1
----------------------------

The next table gives what changed from release 1.1.

========================  ==========================  ==========================
Item                      Release 1.1 (R12, F8)       Release 1.2 (R13, F10)
========================  ==========================  ==========================
ID                        0x7D5A0100                  0x7D5A0101
STATUS bit 4              reads 0                     packet dropped (W1C)
spares used               0 of 767                    9 of 767
chain 7                   1,372 flops                 1,373 flops
setup at SS, hold at FF   +56.3 ps, +6.0 ps           +56.3 ps, +6.3 ps
routed wire               465,995 um                  466,182 um
LEF                       V4                          identical to V4
``ring_in_valid`` setup   133.9 ps at SS              147.7 ps at SS
========================  ==========================  ==========================

9. Release 1.1
==============

Release 1.1 is commit ``b672318``, the layout R12 with spare cells in its
base layers.
Its release run F9 started from a fresh clone with an empty ``build/``
and ran ``make signoff SIGNOFF_ARGS=--release`` in 27 minutes.
The rebuilt final DEF equals that of R12 (sha256 ``64f56e4030f6``), the
sign-off with the release bars ended ``SIGNOFF PASS taranto_dsa: 30
passed`` (frozen, antenna, rebuilt and levels not applicable), its record
check found the 17 figures of ``runs/signoff.csv`` unchanged from F8, and
every own check passed, the spare check included.
At a release the second bench does not count, so the mutant figures there
are 29 of 30 and 16 of 20.
The commits from ``b672318`` to ``e354bdf`` change records and documents
only.

Release 1.1 closed these items (Run Record: Spare Cells and Layout R12):

* Spare cells: 59 clusters of 13 spares (inverters, a buffer, NAND2,
  NOR2, AOI21, OAI21, AOI22, XOR2, a scan flop and a tie-high cell) and a
  tie-low cell that holds their inputs, on a grid that is twice as dense
  in the centre band and east of the bank block, fixed after global
  placement.
* Global routing of R12 without overflow, with the M3 and M4 pads of the
  grid's M2 to M5 via stacks put on the routing tracks.
* Clock tree: the macro clock pins are built 50 ps ahead of the registers.
  The skew of ``clk`` over registers and macro clock pins is 70.2 ps in R13
  (70.3 ps in R12) against the own bound of 100 ps.
* Hold repair buffers: 3,250 in R12 and R13, of them 3,243 hold cells
  (2,530 hold repair buffers in R10, 11,494 in F2), as Run Record: Cell
  Counts, section 3 defines them.
  The tree of R12 is one buffer level deeper than R10's.

10. Release 1.0
===============

Release 1.0 is commit ``ff095e1``, the layout R10 without spare cells.
Its release run F6 started from a fresh clone with an empty ``build/``
and ran ``make signoff SIGNOFF_ARGS=--release`` in 51 minutes.
The rebuilt final DEF equals that of R10 (sha256 ``618abad2e795``), the
sign-off with the release bars ended ``SIGNOFF PASS taranto_dsa: 30
passed`` (frozen, antenna, rebuilt and levels not applicable), and every
own check passed.
Its whole sign-off F4 gave setup +53.8 ps at SS, hold +8.2 ps at FF, a
static drop of 2.02% on VDD and 2.39% on VSS, 73.0 mW and 45,346 placed
cells, of them 2,530 hold repair buffers.
Release 1.0 stays buildable from its own commit.
Its layout places the pass-through stages in bands along their own edges,
as the plan places them, and holds their bus to M6 and M7 (Run Record:
Clock Tree, Hold and Route Closure).

11. RTL freeze
==============

The RTL is frozen at commit ``f3e7444`` with ``LANES`` = 3.
The freeze fixes the outline: a 2:1 core of 230.04 x 113.94 um (die
232.2 x 116.1 um), which the netlist filled to 51.5% at the floorplan,
against the planned 52%.
After freeze an RTL change needs a reason from a report, a review row or a
failing test.
There has been one: STATUS bit 4 and the metal revision in ID, made in the
metal layers for release 1.2 (design review DR-23).
The 1.1 GHz grade of release 1.3 changed no RTL (design review DR-24).
