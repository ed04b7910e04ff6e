..
   ===========================================================================
   closure.rst: clock tree, hold cells and routing of the closed layout
   ===========================================================================

==========================================================
Run Record: Clock Tree, Hold and Route Closure (C3 to R10)
==========================================================

1. Starting point
=================

The signed-off layout of run F2 (routed as R3) held two open items and an
unusual hold structure.
The skew of ``clk`` over registers and macro clock pins was 103.3 ps
against the block's own bound of 100 ps, and 11,494 of its 53,258 placed
cells were hold cells.
The figures below come from ``make clock-report`` (the script
``flow/clock_report.tcl``) on each final database at SS with its extracted
parasitics and no derates, and from the layout-target check.

.. code-block:: text

   arrival clk bank 8 199.2 259.4 291.9
   arrival clk gated 9497 260.7 272.0 302.5
   hold cells scan_input 6205
   hold cells total 11494

Three causes were read from that report.

- Each bank hung on a copy of its nearest ungated leaf buffer, fed from that
  buffer's input net. Where the nearest such leaf was far, as for bank s0,
  the copy sat two levels higher, and that bank was clocked at 199 ps, 67 ps
  before the mean register.
- Every macro input must hold 50 ps after the macro clock, and the macros
  were clocked with the registers that launch into them, whose clock-to-output
  at FF is about 20 ps. Nearly every one of the 880 macro inputs needed a
  hold cell (1,218 in all).
- The scan chains were stitched by location across the branches of 205 clock
  gates, whose mean arrivals spread over 40 ps, so half of the shift paths
  (QN straight to SI) captured on a later branch than they launched from
  (6,224 hold cells). Hold repair at the tree stopped at its buffer limit
  (9,222), and global routing and the repair after detailed routing added
  the rest.

2. Clock tree (C3, C4)
======================

The macro clock pins stay on the clock net, get a clock latency of -50 ps
before the tree is built, and the tree builds that latency as skew and then
removes it (``clock_prepare.tcl`` and the tool options in ``tools/``).
The bank and context reads gain 50 ps, and the macro inputs, with about
500 ps of setup slack, lose it.
The skew bound of the tree fell from 30 to 20 ps.
After the tree, each chain keeps its flops and is walked leaf net by leaf
net, the latest leaf first (``scan_restitch.tcl``), so a shift path never
captures on a later leaf than it launches from.
The platform's list of barred cells also bars the delay cells
``HB1xp67`` to ``HB4xp67``; they are freed for hold repair only.

C3 built this tree on the placement of R3.
Its registers came within 11.6 ps of each other, but the mean register
arrival rose from 267 to 324 ps, the tree builder having delayed the
registers rather than advanced the macros.
C4 is the same tree on the placement P7 of section 4, where the mean
register arrival is 272 ps with the macros 46 ps ahead.
The tables give the closed layout R10.

The next table gives the arrival of ``clk`` by branch class at SS, before
and after.

==================================  =======================  =======================
Clock pins (count)                  F2: min, mean, max (ps)  R10: min, mean, max (ps)
==================================  =======================  =======================
ungated registers (1,101)           256.3, 266.7, 284.7      256.2, 266.9, 271.7
registers behind gates (9,497)      260.7, 272.0, 302.5      263.3, 271.4, 283.2
clock gates (127)                   131.1, 190.7, 242.4      131.6, 187.9, 225.5
bank clock pins (8)                 199.2, 259.4, 291.9      220.4, 224.9, 228.7
context clock pins (4)              294.9, 295.3, 295.8      217.7, 218.5, 219.3
spread over registers               46.2                     27.0
skew over registers and macros      103.3                    65.5
==================================  =======================  =======================

The macro paths at SS, with 5% derates and the macros' 10%, follow in the
next table.

==================================  ==========  ==========
Worst slack (ps)                    F2          R10
==================================  ==========  ==========
bank read into the corner register  +578.3      +629.5
bank inputs, setup                  +528.6      +530.9
context read                        +78.5       +98.2
context inputs, setup               +196.5      +187.0
==================================  ==========  ==========

3. Hold cells
=============

Hold repair at global routing now mends only ends that miss (a margin of
-0.1 ps, which stops the padding of ends that meet hold narrowly), since
the tree's repair already padded with a margin of 5 ps on the placement
estimates.
The repair after detailed routing keeps a margin of 3 ps.
The next table counts the hold cells of each final database by the pin
that their chain ends on.
A chain fed from an input port is counted apart, because the locked budgets
give every input a minimum delay of 0 ps from the mean clock arrival, so an
input register next to its pin needs about 20 to 30 ps at FF whatever the
tree does.

====================================  ======  ======
End pin of the chain                  F2      R10
====================================  ======  ======
scan input                            6,224   300
register data, from a register        1,356   481
register data, from an input port     1,967   1,355
macro input                           1,218   228
other logic, from a cell              520     5
other logic, from an input port       208     161
output port                           1       0
total                                 11,494  2,530
====================================  ======  ======

Of the 2,530, the tree's repair put in 1,893, global routing none and the
repair after detailed routing 629 (R10 log).
The placed cells are 45,346 with hold cells and 42,816 without, against
53,258 and 41,764 in F2.
The 1,052 more cells without hold cells are mostly repeaters of the
pass-through bus, which now crosses the die between its stages.

4. Pass-through stages and global routing (P7, R4 to R10)
=========================================================

Both stages of the pass-through bus had been placed near x = 175 um, so
264 wires from the west pins crossed the whole centre band on M2 to M5.
The plan puts the first stage at the west edge and the second at the east
edge.
Placement P7 holds each stage to a 12 um band along its own pins' edge
(``pass_regions.tcl``).
The overflow of the final global route moved with it.
Before P7 the short gcell edges were at the mouth of the column gap
(x = 109 to 114 um, y = 61 to 68 um), among local nets and the
``act_w_data`` wires.
After P7 they stand in one gcell column at x = 119.7 to 120.3 um,
y = 46 to 51 um, above the north-west corner of bank s2, where the
horizontal capacity is 10 to 18 tracks against about 22 elsewhere in the
band, beside a core-grid M5 strap pair.

.. code-block:: text

   capacity:10 usage:12 congestion:2  (119.7000, 50.1600) - (120.2700, 50.7300)
   capacity:18 usage:19 congestion:1  (119.7000, 46.7400) - (120.2700, 47.3100)

The next table gives the routing runs.
Setup is at SS and hold at FF, each after the repair on the extracted
routes; overflow counts the gcell edges of the final global route.

=====  ==============================================  ========  ========  ========  ===========
Run    Change                                          Setup     Hold      Overflow  Hold cells
                                                       (ps)      (ps)      (edges)   added late
=====  ==============================================  ========  ========  ========  ===========
R4     C3 with the earlier route settings              +42.1     +9.5      3         1,675
R5     hold margin 0 at global route; cells at the     +32.2     +9.5      2         1,590
       column gap mouth spread by a site
R6     placement P7, tree C4                           +38.7     +7.2      7         418
R7     cells spread around the short edges of two      +39.4     +7.8      10        378
       trial global routes
R8     pass-through bus held to M6 and M7              +39.9     +7.7      4         251
R9     R8 with the standard repair after detailed      +39.9     +8.7      4         703
       routing, and the tool options in ``tools/``
R10    R9 with the chain ends kept in place (section    +45.0     +8.5      6         629
       5)
=====  ==============================================  ========  ========  ========  ===========

R4 and R5 padded the ends that met hold narrowly at global routing (1,128
and 1,145 cells for 16 and 1 missed ends), since a margin of 0 still pads
them; from R6 on the margin is -0.1 ps.
R7's count is that of the first global route, before the repair.
Spreading the cells under the short edges thinned them in some trial
routes (11 and 13 edges in R7's two trials, 5 in R8's second) but the edges
moved along the column rather than leaving it, so the cause is the through traffic of the band's lower half at
that column and not the cells under it.
Holding the bus to M6 and M7 raised the first-route overflow from 31,000 to
35,000 tracks, since its repeaters stand in the band, and left 4 edges.
The detailed router clears all of them in every run, and R10 routes with
0 violations.
The overflow stays in ``signoff/pending`` with its best figure of 4 edges
(R8, R9) and 6 in the closed layout R10.

5. Chain ends (F3, R10)
=======================

The whole sign-off F3 of R9 failed two checks.

.. code-block:: text

   FAIL  equiv   fail registers: 2 of 11979 registers' next states differ
                 from the synthesised netlist: u_prep.u_config.config_data[20],
                 u_ring.ring_out_data[20]
   FAIL  gatesim 15 of 20 items passed
                 BENCH FAIL ring: ring word ffe50018, expected fff50018

The restitch had moved the wire into each chain's scan output from the old
last flop to the new one.
Where repair had put an inverter after the old last flop that also drove
logic, that logic then followed the new last flop, with ``scan_en`` at 0
too.
From R10 on, each chain's first and last flop keep their places and only
the flops between them are reordered, so no wire that logic may share is
moved.
The sign-off equivalence and gate-level checks of R10 passed
(``--only equiv,gatesim``) before its whole run F4.
The equivalence that CI runs proves the placed netlist, before the
restitch, so only sign-off's check covers the layout after the tree.

6. Not checked
==============

The layout-target check and ``make clock-report`` read one SPEF at SS
without derates.
Hold at FF by branch class was not tabulated; sign-off's slack check covers
it.
