..
   ===========================================================================
   clock_recovery.rst: clock tree recovery of the 1.1 GHz grade and the
   parity derivative (layouts G6 and B2)
   ===========================================================================

===================================
Run Record: Clock Tree Recovery
===================================

1. Causes
=========

G5 (the 1.1 GHz grade of release 1.4) and B1 (the bank parity derivative
of release 1.6) carry ``clk`` trees deeper than R14's for the same logic,
and ``ring_clk`` trees more than twice its size.
Their records traced both, by trees built alone on copies of the placed
databases, to two causes (Run Record: The Bank Parity Derivative,
section 3).

* The flow gives every macro clock pin a clock latency of -50 ps before the
  tree, so that the tree builder builds the pins 50 ps ahead of the
  registers and the macro inputs need fewer hold cells.
  R14's builder meets that lead by tapping the 12 macro clock gates high in
  the trunk (depth 3).
  G5's and B1's builders meet it by leaving the gates low (depth 7.5 and
  5.0) and making every register about 50 ps later, through chains of
  single-load buffers: 244 of them in G5 and 116 in B1, against 29 in R14.
* The ``ring_clk`` tree grows when the builder splits the 16 registers of a
  ring configuration gate into two levels of small leaves, which small
  changes anywhere in the ring domain set off or not, and in G5 when a ring
  clock gate stands far from its registers.

2. Clock steps
==============

The 1.1 GHz grade (``flow/g1100_config.mk``) and the parity derivative
(``flow/parity_config.mk``) build their trees in three steps, which the
other two configurations do not take, so R14 and D3 rebuild as released.

1. Before the tree (``flow/clock_leaves.tcl``), the gate placement step
   sets each ring clock gate beside its registers (``flow/ring_gates.tcl``;
   the parity derivative's ``flow/clock_gates.tcl`` does this for the gates
   of both clocks, as in B1).
   Then ``flow/ring_leaves.tcl`` gives each ring gate whose registers span
   at most 60 µm and number at most 64 one BUFx12 at their centre, and
   keeps both nets of that branch out of the tree builder.
   77 of the grade's 78 ring gates and 78 of the parity derivative's 80
   get a leaf.
2. The tree is built with a macro clock lead of 0, so the builder balances
   the macro clock pins with the registers and builds the register tree as
   it would without the lead.
3. After the tree (``flow/macro_branch.tcl``), the macro clock gates within
   40 µm of one another form a group, and each group gets a BUFx4 branch
   buffer of its own, tapped from the trunk net at which the group's macro
   pins arrive 50 ps (``MACRO_BRANCH_LEAD``) before the mean register
   arrival.
   The step finds the gates by the macro clock pins behind them and the
   trunk by tracing the arrivals from the clock port, tries 16 taps a
   group, adds up to three chain buffers where a tap is still too early,
   removes the tree buffers left without loads, legalizes, and then runs
   the flow's setup and hold repair (``flow/clock_repair.tcl``).

Of the two methods that the plan allows, the gates are re-tapped after the
tree, since the tap is then chosen on the measured arrivals of the built
tree at SS, and the builder's balancing of the registers is left as it
would be without the lead.
A branch built before the tree and kept out of the builder would have had
to be tapped on an estimate of arrivals that do not exist yet.

3. Trees built alone on copies
==============================

Before either layout, each step was tried alone by building the tree on
copies of G5's and B1's placed databases with the flow's own tree step at 4
threads, which rebuilds a saved tree of that database byte for byte.
The next table gives each build's tree at the tree step, with placement
parasitics at SS, before the flow's repair.
Latencies are mean arrivals; the lead is the registers' mean arrival less
the macro pins' mean.

=============================  =======  ======  =====  ====  =====  =====  =====  ====  ========  =====  =====
Tree                           clk      Levels  Above  One   Macro  Regs   Macro  Lead  ring_clk  Hold   Setup
                               buffers          gates  load  gate   (ps)   pins   (ps)  buffers   cells  (ps)
                                                             depth         (ps)
=============================  =======  ======  =====  ====  =====  =====  =====  ====  ========  =====  =====
G5 as laid out (lead 50 ps)      1,486      12    389   244   7.50  435.4  383.1  52.4       376  3,150  +35.8
G5, lead 0                         856       7    173    39   5.00  299.9  298.0   1.9       137
G5, lead 0, macro branch           860       7    177    42   3.33  300.7  249.6  51.0       137  2,124  +28.6
G5, branch, ring gates moved       856       7    173    38   3.50  322.1  272.0  50.1       139  2,161  +40.4
G5, branch, ring leaves            858       7    175    38   3.00  312.0  257.4  54.6       150  2,100  +32.7
G5, branch, both ring steps      1,061       7    157    44   3.00  284.5  236.6  47.9       149  2,173  +40.2
(G6's steps)
G5, G6's steps, clk gates        1,070       7    160    51   3.00  299.4  245.8  53.6       151  1,897  +30.4
moved too
G5, G6's steps, clk leaves of    1,052       7    209    90   3.00  326.2  273.4  52.7       109  1,961  +15.2
16 sinks within 50 µm
B1 as laid out (lead 50 ps)        945       9    244   116   5.00  343.8  292.1  51.6       344  2,239  +44.7
B1, lead 0                       1,054       7    102    29   4.33  292.4  292.4   0.0       262
B1, branch, ring leaves          1,061       7    107    32   3.00  295.7  249.1  46.6       164  2,071  +47.2
(B2's steps)
R14 as laid out (lead 50 ps)       868       7    195    29   3.00  289.5  237.9  51.6       148
R14, lead 0                        993       7    320    90   5.00  291.7  292.9  -1.2       258
G6's targets                   ≤ 1,000  ≤ 9                  ≤ 3.5                       ≤ 200
B2's targets                            ≤ 8     ≤ 215  ≤ 40  ≤ 3.5                       ≤ 200
=============================  =======  ======  =====  ====  =====  =====  =====  ====  ========  =====  =====

The latency targets (G6 at most 300 ps, B2 at most 280 ps) are the mean
``clk`` latency of the port-path registers in sign-off's clock check of
the final layout (section 5), which these builds do not give; their
register means are shown for comparison only.

Without the lead, G5's tree loses 630 buffers and 5 levels, and the
registers come 135 ps earlier.
The branch then restores the 50 ps lead with 4 buffers and takes the
macro gates from depth 5 to 3.3.
Either ring step alone keeps the ``clk`` tree at 856 to 858 buffers, but
the two together make the builder cut the ``clk`` sinks into more and
smaller leaves, 1,061 buffers with a register mean 16 to 28 ps lower.
Both ring steps are the plan's and bring ``ring_clk`` from 376 to about
150 buffers, so G6 takes them and misses its bound of 1,000 ``clk``
buffers.
Two further attempts did not meet it: every ``clk`` clock gate set beside
its registers as well gave 1,070 buffers, and leaves of 16 sinks within
50 µm gave 1,052 at a cost of 25 ps of setup at the tree.
The miss stands in ``signoff/pending`` with G6's figure of 1,061.

On B1's database the lead of 0 removes the single-load chains (116 to 29)
and two levels, and the branch and the ring leaves bring the macro gates
to depth 3 and ``ring_clk`` to 164 buffers, within every target of B2.

4. Layouts G6 and B2
====================

G6 (``make grade-gds``, ``build/g1100``) and B2 (``make parity-gds``,
``build/parity``) were laid out with the three steps from the netlists of
G5 and B1, which synthesis rebuilt equal (``4ed8b6a61d2c`` and
``69ca100b3753``), on the same floorplans, pins, grids and spare plans.
Both placed databases equal G5's and B1's byte for byte, since the steps
start at the tree, and G5, B1 and R14 were rebuilt beside them from the
commit before the steps with their released final DEFs (``ab420986e687``,
``358171e56038`` and ``2558bf5a763e``), which gave the baselines of the
next sections.
The next table gives the flow's figures of the final databases (slacks
at SS and FF on the extracted wires).

==============================  ==========  ==========  ==========  ==========
Figure                          G5          G6          B1          B2
==============================  ==========  ==========  ==========  ==========
final DEF                       ab420986e6  52dc491dd3  358171e560  c20ad90827
placed cells                    49,442      48,344      47,998      48,038
cell area, µm²                  8,455.4     8,301.3     8,485.2     8,435.0
utilization                     0.558       0.552       0.574       0.572
SLVT share of cells             8.1%        9.5%        4.3%        5.1%
setup slack at SS, ps           +50.0       +49.4       +50.1       +51.2
hold slack at FF, ps            +7.6        +7.6        +8.7        +8.9
hold buffers of the tree stage  3,150       2,173       2,239       2,071
macro branch buffers added                  6                       9
tree buffers removed                        10                      2
macro pins against the lead                 -1.8 to                 -7.8 to
of 50 ps, ps                                +7.0                    +5.3
==============================  ==========  ==========  ==========  ==========

G6 has 1,098 cells fewer than G5, 652 of them buffers of the two trees
and 400 cells of the hold repair (section 7), and B2 40 more than B1.
Global routing of both ends without overflow (tightest areas 120% at
(132.2, 2.3) µm in G6 and at (136.8, 8.0) µm in B2), and detailed
routing with 0 violations.

.. image:: g6_route.png
   :width: 600
   :alt: routed layout G6 of the 1.1 GHz grade

.. image:: b2_route.png
   :width: 600
   :alt: routed layout B2 of the bank parity derivative

The pictures (``make grade-route-picture``, ``make parity-route-picture``)
show the cells and the clock nets of G6 and B2; the marks on the north
edge are the clock ports.
The worst setup path of G6's final layout in the flow runs in the
projection unit's multiplier, from ``u_prep.u_projection.operand_b[2]`` to
``u_prep.u_projection.partial_0[42]`` (+49.4 ps), and that of B2 from
``u_prep.u_projection.operand_b[19]`` to
``u_prep.u_projection.partial_2[41]`` (+51.2 ps), both at the routed
repair's margin of 50 ps.

5. Clock trees
==============

The next table gives the trees of the five final databases, from
``flow/clock_trees.tcl`` (``make grade-clock-trees``, ``make
parity-clock-trees`` and ``make clock-trees`` on each build) and
``scripts/clock_trees.py`` over the five func tables (section 10).

.. Table generated by scripts/clock_trees.py, not edited by hand.

============================  ======  ========  ======  ========  ======  ========  ======  ========  ======  ========
Figure                        G5      G5        G6      G6        B1      B1        B2      B2        R14     R14
                              clk     ring_clk  clk     ring_clk  clk     ring_clk  clk     ring_clk  clk     ring_clk
============================  ======  ========  ======  ========  ======  ========  ======  ========  ======  ========
clock port                       clk  ring_clk     clk  ring_clk     clk  ring_clk     clk  ring_clk     clk  ring_clk
tree buffers                   1,486       376   1,061       149     945       344   1,061       164     868       148
   BUFx12_ASAP7_75t_L            410       155     245        96     406       181     247        91     378       109
   BUFx4_ASAP7_75t_L             168        40     317        24     113         9     348        52     154        11
   BUFx8_ASAP7_75t_L             908       181     499        29     426       154     466        21     336        28
   above clock gates             389        93     157        53     244        68     107        63     195        61
   behind clock gates          1,097       283     904        96     701       276     954       101     673        87
clock gates                      139        78     139        78     147        80     147        80     139        78
   of them for macros             12         0      12         0      12         0      12         0      12         0
flops                         10,598     1,382  10,598     1,382  10,848     1,433  10,848     1,433  10,598     1,382
   ungated                     1,101       122   1,101       122   1,167       129   1,167       129   1,101       122
   behind clock gates          9,497     1,260   9,497     1,260   9,681     1,304   9,681     1,304   9,497     1,260
macro clock pins                  12         0      12         0      20         0      20         0      12         0
other sinks                        0         0       0         0       0         0       0         0       0         0
depth of flops, max               12        11       7         8       9         8       7         7       7         8
depth of flops, mean           10.93     10.14    5.80      6.15    7.74      6.99    6.01      6.09    5.77      7.09
depth of macro pins, mean       8.50              4.00              5.80              4.80              4.00
depth of clock gates, mean      8.78      8.06    3.91      4.96    5.82      5.16    4.07      4.96    4.03      5.97
depth of macro gates, mean      7.50              3.00              5.00              3.00              3.00
levels of buffers                 12        11       7         8       9         8       7         7       7         8
buffer fanout, mean              8.1       4.7    11.0      10.3    12.5       5.2    11.2       9.7    13.2      10.3
buffers with one load            244        61      44        28     116        28      32        22      29        24
   driving a buffer              152        56      22        27      95        22       9        21      11        22
   driving a clock gate           70         5       2         1       1         1       2         1       5         1
   driving a flop or pin          22         0      20         0      20         5      21         0      13         1
   on less than 2 um of wire     207        42      16        18      91        16       3        14       8        10
leaf buffers                     988       208     839        96     679       220     879       111     705        94
sinks per leaf buffer, mean     10.7       6.6    12.6      14.4    16.0       6.5    12.4      12.9    15.0      14.7
levels behind a gate, mean      2.55      2.04    2.17      1.10    2.11      1.87    2.28      1.08    2.07      1.05
levels behind a gate, max          4         5       3         5       3         3       4         3       3         3
tree wire (um)                29,591     5,035  28,350     3,793  29,591     5,954  29,378     4,727  27,318     4,568
============================  ======  ========  ======  ========  ======  ========  ======  ========  ======  ========

G6 has 425 ``clk`` buffers and 5 levels fewer than G5, its 12 macro clock
gates stand at depth 3 as R14's do, and its single-load buffers fell from
244 to 44; ``ring_clk`` fell from 376 to 149 buffers, 77 of them the ring
leaves, which the table counts as tree buffers behind the gates together
with 19 that the builder added.
B2 has 116 more ``clk`` buffers than B1 but two levels fewer, 137 fewer
above the gates and 84 fewer with one load, and ``ring_clk`` fell from 344
to 164.
Both layouts' ``clk`` trees have more and smaller leaves than R14's (839
and 879 leaf buffers of 12.4 to 12.6 sinks, against 705 of 15.0).

The next table gives the targets of the plan against the final layouts;
the latency is the mean ``clk`` arrival at the port-path registers at SS
from sign-off's clock check (item ``port_skew/func/SS/clk``).
G5's and B1's figures are read the same way from F20 and F33, since the
single ``clock_latency_ns`` figure of a report is ``ring_clk``'s where that
clock arrives later.

=============================================  =====  =====  =====  =====  =============
Figure                                            G5     G6     B1     B2  Target
                                                                           (G6, B2)
=============================================  =====  =====  =====  =====  =============
``clk`` levels of buffers                         12      7      9      7  ≤ 9, ≤ 8
``clk`` tree buffers                           1,486  1,061    945  1,061  ≤ 1,000, none
``clk`` buffers above the clock gates            389    157    244    107  none, ≤ 215
``clk`` buffers with one load                    244     44    116     32  none, ≤ 40
mean depth of the macro clock gates             7.50   3.00   5.00   3.00  ≤ 3.5, ≤ 3.5
mean ``clk`` latency, port registers, SS (ps)  396.9  257.5  311.6  270.0  ≤ 300, ≤ 280
``ring_clk`` tree buffers                        376    149    344    164  ≤ 200, ≤ 200
workload energy (nJ)                           686.6  671.5  783.8  775.4  ≤ 678, ≤ 781
=============================================  =====  =====  =====  =====  =============

Every target is met but G6's ``clk`` tree buffers (1,061 against at most
1,000), which stands in ``signoff/pending`` with its attempts (section 3).

6. Timing by class of path
==========================

The next table gives the worst setup slack at SS of each class of path
after the tree and in the final layout, from ``flow/path_classes.tcl``
(``make grade-path-classes STAGE=cts`` and ``STAGE=final``, likewise for
the parity derivative, ``build/*/reports/*.classes.txt``), run on G5's,
B1's and R14's rebuilt databases as on G6's and B2's.
Slacks are in ps at 0.909 ns for G5 and G6 and at 1.0 ns for B1, B2 and
R14; B1's figures equal those of its run record.

========================  ======  ======  ======  ======  ======  ======  ======  ======  ======
Class of path             G5      G6      G5      G6      B1      B2      B1      B2      R14
                          tree    tree    final   final   tree    tree    final   final   final
========================  ======  ======  ======  ======  ======  ======  ======  ======  ======
lane select and multiply   +37.6   +40.2   +50.1   +60.5   +53.7   +47.2   +50.6   +51.6   +52.4
lane accumulate            +37.5   +49.3   +54.3   +59.2   +44.7   +57.3   +50.1   +64.1   +70.0
corner weights             +37.0   +43.0   +50.1   +52.6   +59.5   +60.9   +71.6   +66.3   +70.8
macro gate enables        +262.5  +286.4  +273.5  +301.6  +360.2  +361.1  +351.0  +357.7  +212.2
context read               +82.6   +67.2   +90.0   +97.8   +82.4   +60.5   +50.8   +76.2  +134.3
arbiter grant and stall   +131.9   +85.6  +124.5  +148.9  +233.8  +202.6  +245.0  +210.8  +171.4
bank read to corners      +430.3  +455.2  +430.0  +455.8  +270.4  +257.8  +243.2  +243.2  +599.5
bank inputs               +302.0  +382.7  +287.1  +374.0  +557.2  +514.3  +544.6  +504.1  +587.4
pass-through               +69.4  +117.3   +68.2  +105.2  +203.0  +195.9  +190.3  +172.2  +152.9
port paths                 +40.7   +52.0   +51.7   +77.1   +91.4   +83.1  +102.5  +105.7  +125.5
scan data in              +216.0  +211.6  +236.3  +252.5  +306.2  +309.3  +312.9  +308.7  +340.9
other                      +35.8   +41.5   +50.0   +49.4   +45.1   +50.7   +50.7   +51.2   +52.3
all of ``clk``             +35.8   +40.2   +50.0   +49.4   +44.7   +47.2   +50.1   +51.2   +52.3
``ring_clk``              +768.8  +784.9  +793.8  +791.7  +820.7  +821.3  +811.4  +829.3  +899.1
========================  ======  ======  ======  ======  ======  ======  ======  ======  ======

Every class meets its slack at both stages in both layouts.
The port paths gain 25.4 ps in G6, since their registers' clock arrives
about 140 ps earlier (section 5), and the pass-through stages 37 ps.
The worst paths of G6 and B2 after the routed repair stand at its margin
of 50 ps, in the projection unit's multiplier (section 4).

The next table reads the worst path of three macro classes in the final
layouts: the clock arrival at the launching and the capturing pin, the
clock reconvergence pessimism removed, and, for the context read, the
logic from the macro output to the register.

===================================  =====  =====  =====  =====  =====
Figure (final, ps)                      G5     G6     B1     B2    R14
===================================  =====  =====  =====  =====  =====
context read: macro clock            363.2  230.5  291.4  232.5  231.2
context read: register clock         375.8  244.7  292.0  256.2  247.0
context read: macro lead              12.6   14.2    0.6   23.7   15.8
context read: pessimism removed        6.7    6.6    6.5   11.4
context read: logic after the macro  537.5  531.4  662.9  665.4  592.5
macro gate enables: launch clock     421.9  269.7  332.7  283.1
macro gate enables: capture clock    261.3  145.8  198.5  139.4
macro gate enables: early capture    160.6  123.9  134.2  143.7
bank inputs: launch clock            428.2  286.2  332.3  295.1
bank inputs: macro clock             327.6  197.0  243.7  208.4
bank inputs: pessimism removed         6.7   12.9    6.5    6.0
===================================  =====  =====  =====  =====  =====

The branch keeps the macro clock pins ahead of their registers (the
context macros 14.2 ps before the capturing sequencer in G6 and 23.7 ps
in B2, against 0.6 ps in B1), and the macro gate enables are captured
124 ps early in G6 and 144 ps in B2, against 161 ps and 134 ps in G5 and B1,
with slack of +301.6 and +357.7 ps.
The plan expected the common clock path of the macro paths to shorten,
so that less pessimism would be removed on them; it did not: the
pessimism removed on G6's worst bank input doubles to 12.9 ps and on
B2's worst context read to 11.4 ps, and the other worst macro paths keep
about 6.5 ps as before, so on these paths the branch leaves the trunk no
nearer the root than the builder's tree did.
This reads the worst path of each class only.

B1's context read lost 83.5 ps against R14's (run record of the bank
parity derivative, section 2.1).
The tree caused 15.2 ps of it, the macro clock lead over the capturing
register falling from 15.8 to 0.6 ps, which B2 gets back with 7.9 ps more
(23.7 ps).
The other 70.4 ps are in the logic after the macro, 662.9 ps in B1 and
665.4 ps in B2 against 592.5 ps in R14, and neither the tree nor the wider
bank block is its main cause: the paths of B1 and B2 reach ``c_px[15]``
through 11 full adders (``FAx1``) after two or three AND-OR cells, where
R14's passes seven AND-OR and OR-AND cells and a buffer and then 4 full
adders, so the derivative's synthesized netlist builds the sequencer's
``c_px`` adder in another structure.
B2 keeps that netlist, as the job requires, so its context read ends at
+76.2 ps, 58.1 ps short of R14's, with the class still well above the
routed repair's margin.

7. Hold repair
==============

``scripts/hold_cells.py`` traced every cell of the hold repair of the four
final netlists (the command is in section 10).
The next table gives the classes of path with the largest counts, in
cells of the hold repair of every kind (HB delay cells and plain buffers),
with the smaller classes summed.

====================================================  =====  =====  ======  =====  =====  ======
Path (startpoint to endpoint)                         G5     G6     G6      B1     B2     B2
                                                                    less                  less
                                                                    G5                    B1
====================================================  =====  =====  ======  =====  =====  ======
flop output to scan input (SI)                          739    471    -268    373    368      -5
flop output to flop data (D)                            603    470    -133    406    242    -164
port ``act_w_*`` to flop data (D)                       540    689    +149    564    656     +92
port ``q_*`` to flop data (D)                           512    577     +65    507    608    +101
flop output to feature bank write data                  340    249     -91    337    463    +126
logic from flop output and port ``fill_*`` to D         316    437    +121    151    203     +52
port ``fill_*`` to flop data (D)                        308    315      +7    278    205     -73
logic from flop output to flop data (D)                 195     92    -103     48     31     -17
port ``fill_*`` to D and to logic before D              141     85     -56    105    115     +10
flop output to logic to flop data (D)                    94     20     -74     12     34     +22
flop output to feature bank address                      56     26     -30     11     33     +22
port ``ring_in_*`` to flop data (D)                      32     31      -1     43     34      -9
other classes                                            64     78     +14    125     92     -33
all cells of the hold repair                          3,940  3,540    -400  2,960  3,084    +124
of them HB delay cells                                3,901  2,749  -1,152  2,481  2,548     +67
of them plain buffers                                    39    791    +752    479    536     +57
====================================================  =====  =====  ======  =====  =====  ======

G6's repair is 400 cells smaller than G5's, and its HB delay cells 1,152
fewer.
The register-to-register and scan classes lose 578 cells, 268 of them on
scan paths, which held more than half of G5's 691 cells over G4.
The port classes gain 335 cells, most of them plain buffers in place of
the HB cells of G5, which the repair chose and whose cause was not traced.
B2's repair is 124 cells larger than B1's: the register-to-register
classes lose 159, while the bank write data gain 126 and the ports
``act_w_*`` and ``q_*`` 193.
The bank write data's hold cells of B2 (290 HB cells on 345 pins, against
168 on 168 in B1) were not traced to their cause; the branch sets the
macro pins' lead at SS, and how much of it is left at FF was not read.
Both repairs meet hold at FF (section 9).

8. Power and workload energy
============================

The next table gives the workload power of the four layouts by group, from
the first table of ``scripts/power_groups.py`` (section 10), with the
clock network split above and behind the clock gates.
G5's and B1's inputs come from partial sign-offs of their rebuilt
layouts (``--only power``, Q13 and Q14), which gave F20's and F33's power.
The change in energy is over each layout's workload run (13,107 ns for
the grade and 14,337 ns for the derivative), and the rows are rounded.

============================================  ======  ======  =======  ======  ======  =======
Group                                          G5 mW   G6 mW  G6 less   B1 mW   B2 mW  B2 less
                                                               G5, nJ                   B1, nJ
============================================  ======  ======  =======  ======  ======  =======
macros                                        37.000  37.000      0.0  40.140  40.140      0.0
clock network                                  3.830   2.610    -16.0   2.890   2.240     -9.3
   ``clk`` buffers above the gates [#above]_   2.570   1.576    -13.0   1.871   1.257     -8.8
   ``clk`` buffers behind the gates            1.044   0.829     -2.8   0.766   0.755     -0.2
   ``clk`` macro clock leaves                  0.041   0.041      0.0   0.070   0.070      0.0
   ``clk`` clock gates                         0.110   0.116     +0.1   0.115   0.115      0.0
   ``ring_clk`` network [#ring]_               0.065   0.044     -0.3   0.064   0.047     -0.2
register clock pins                             2.00    2.00      0.0    1.93    1.93      0.0
registers less clock pins                       1.01    1.02     +0.1    0.96    0.96      0.0
pass-through stages                             4.23    4.23      0.0    3.75    3.80     +0.7
delay cells off the bus                         0.13    0.09     -0.5    0.07    0.09     +0.3
other repair buffers                            0.55    0.55      0.0    0.46    0.45     -0.1
other logic                                     2.23    2.31     +1.0    2.06    2.05     -0.1
leakage                                         1.40    1.41     +0.1    2.41    2.41      0.0
sign-off power and energy                      52.39   51.23    -15.2   54.67   54.08     -8.5
workload energy, nJ                            686.6   671.5            783.8   775.4
============================================  ======  ======  =======  ======  ======  =======

.. [#above] The tree buffers above the clock gates and the branch buffers of the
   macro clock gates (6 in G6, 0.058 mW; 9 in B2, 0.077 mW), which the
   script lists as other buffers on the clock nets.
.. [#ring] Tree buffers, ring clock gates and the ring leaves (77 in G6, 78 in
   B2).

The energy falls by 15.1 nJ in G6 and by 8.4 nJ in B2, nearly all of it in
the ``clk`` buffers above the clock gates, which now drive the trunk of
a tree 5 and 2 levels shallower.
G6 meets its goal of 678 nJ by 6.5 nJ and B2 its goal of 781 nJ by
5.6 nJ.
The macro clock pins do not change, since the gates' enables are the
same.
The ``ring_clk`` tree, at 100 MHz, was never a large part of the energy.

9. Sign-off
===========

F38, the whole sign-off of G6 with ``--record`` on commit ``c52869b``,
took 31 minutes, and F39, that of B2, 34 minutes; both ran in the
workspace that holds the lock, so the lock check compared every locked
file, and every own check passed after each (scan shift, four-state,
equivalence, layout targets with ``clk`` skew 70.6 and 76.1 ps, spares,
floorplan, flow checks, the LEF against release 1.2's and the views' test
top).
The last lines of F38:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 352 s
   PASS  power        4 of 4 items passed, 905 s
   PASS  ir           2 of 2 items passed, 1063 s
   PASS  clocks       16 of 16 items passed, 1819 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 45 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS taranto_dsa_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The last lines of F39:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  clocks       16 of 16 items passed, 2010 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       11 of 11 items passed, 55 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS taranto_dsa_parity: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Their items, as ``report.json`` gives them:

.. code-block:: text

   F38 setup/func/SS   0.057145 ns (at least 0), u_smp.g_port[1].u_weights.weight[4]$_DFF_P_/QN to u_smp.g_port[1].u_weights.product[30]$_DFF_P_/D
   F38 hold/func/FF    0.007384 ns (at least 0), u_pass.east_stage[67]$_DFF_P_/QN to u_pass.east_stage[3]$_DFF_P_/SI
   F38 port_skew/func/SS/clk  0.0078188 ns (at most 0.04545), ... mean 0.2575; 0 of 1635 port registers over
   F38 workload_energy_nj     671.47 (at most 678)
   F38 drop/VDD 2.114 %, drop/VSS 1.3801 % (at most 3)
   F39 setup/func/SS   0.059461 ns (at least 0), u_smp.u_col[1].g_port[0].corner[17]$_DFF_P_/QN to u_smp.g_port[0].u_acc.g_lane[2].u_lane.product[1][14]$_DFF_P_/D
   F39 hold/func/FF    0.008779 ns (at least 0), u_smp.g_port[0].u_seq.word_valid$_DFF_P_/QN to u_smp.g_port[0].u_acc.step_count[0]$_DFFE_PP_/SI
   F39 port_skew/func/SS/clk  0.01172 ns (at most 0.05), ... mean 0.27; 0 of 1635 port registers over
   F39 workload_energy_nj     775.38 (at most 781); bench_parity_detected_pct 100
   F39 drop/VDD 2.1993 %, drop/VSS 1.7379 % (at most 3)

Sign-off's worst setup path of G6 is a product of the corner weights
(+57.1 ps) and its worst hold path a shift path in the east pass-through
stage (+7.4 ps); B2's are a lane product from a corner register
(+59.5 ps) and a scan path in port 0's accumulator (+8.8 ps).

10. Commands
============

The layouts, trees, path classes and pictures:

.. code-block:: text

   make grade-gds parity-gds
   make grade-clock-trees parity-clock-trees
   make grade-path-classes STAGE=cts      # and STAGE=final, likewise parity-
   make grade-route-picture parity-route-picture
   make grade-signoff SIGNOFF_ARGS=--record
   make parity-signoff SIGNOFF_ARGS=--record

G5, B1 and R14 were rebuilt by the same targets (and ``make gds
clock-trees path-classes``) in a clone at commit ``83c26fa``, whose build
folder is written ``BASE`` below; the tree table of section 5, the hold
cells of section 7 and the power of section 8 then came from:

.. code-block:: text

   python3 scripts/clock_trees.py --name G5 G6 B1 B2 R14 \
     --func BASE/g1100/checks/clock_trees/func.tsv build/g1100/checks/clock_trees/func.tsv \
            BASE/parity/checks/clock_trees/func.tsv build/parity/checks/clock_trees/func.tsv \
            BASE/checks/clock_trees/func.tsv
   python3 scripts/hold_cells.py \
     --layout G5 BASE/g1100/orfs/results/asap7/taranto_dsa/g1100/6_final.v BASE/g1100/final.def \
     --layout G6 build/g1100/orfs/results/asap7/taranto_dsa/g1100/6_final.v build/g1100/final.def \
     --layout B1 BASE/parity/orfs/results/asap7/taranto_dsa/parity/6_final.v BASE/parity/final.def \
     --layout B2 build/parity/orfs/results/asap7/taranto_dsa/parity/6_final.v build/parity/final.def
   signoff run signoff/taranto_dsa_1100.toml --only power --out build/signoff/g5_power    # in the clone
   signoff run signoff/taranto_dsa_parity.toml --only power --out build/signoff/b1_power  # in the clone
   python3 scripts/power_groups.py --name G5 G6 B1 B2 \
     --power   BASE/signoff/g5_power/power/instances.tsv build/signoff/g1100/power/instances.tsv \
               BASE/signoff/b1_power/power/instances.tsv build/signoff/parity/power/instances.tsv \
     --activity (the activity/activity.tcl of the same four runs) \
     --report  (the report.json of the same four runs) \
     --netlist (the four final netlists) \
     --limits signoff/taranto_dsa_1100.limits.toml signoff/taranto_dsa_1100.limits.toml \
              signoff/taranto_dsa_parity.limits.toml signoff/taranto_dsa_parity.limits.toml

The trees built alone on copies of section 3 ran the flow's tree step on
copies of the placed databases outside the repository, with the step
files of commit ``c893066`` enabled one at a time; those builds and their
scripts are not kept.

11. Open
========

* G6's ``clk`` tree buffers, 1,061 against the own target of at most
  1,000 (``signoff/pending``, section 3).
* The parity derivative's context read stays 58.1 ps short of R14's in
  B2, because its netlist builds the sequencer's ``c_px`` adder as a ripple
  of 11 full adders (section 6); the netlist stays as released.
* B2's hold repair puts 126 more cells on the bank write data than B1's,
  and G6's and B2's repairs use 752 and 57 more plain buffers than G5's and
  B1's; neither was traced to its cause, nor was the macro pins' lead at
  FF read.
* The common clock path of the macro paths did not shorten as the plan
  expected (section 6), read on the worst path of each class only.
