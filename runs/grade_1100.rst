..
   ===========================================================================
   grade_1100.rst: the 1.1 GHz grade, G1 to G4, F13 and F14
   ===========================================================================

====================================================
Run Record: The 1.1 GHz Grade (G1 to G4, F13, F14)
====================================================

1. The grade
============

The 1.1 GHz grade is the logic of release 1.2 laid out again for ``clk``
at 0.909 ns at SS, in release 1.2's outline and with its pins (Taranto-DSA
Specification, section 12).
It is synthesized from the same RTL at 909 ps and built by the flow
variant ``g1100`` (``make grade-gds``) from R12's floorplan plan, grid
and flow settings, with every pin placed at the floorplan where R12's pin
placement put it.
Its layout is G4, signed off by run F14 and again by its release run F17
from a fresh clone of release 1.3, which rebuilt the same final DEF.
Run R13 of release 1.2 closes with +56.3 ps at SS at 1.0 ns (F10), so the
same layout would miss by about 35 ps at 0.909 ns; the grade's own
synthesis and repair had to find that margin.

2. First placement and path classes
===================================

G2 is the first placement at 0.909 ns with release 1.2's flow and pins
(G1 placed the same netlist but kept the flow's own pin places, section
4).
``make grade-path-classes`` times every ``clk`` endpoint of a stage at SS
in the func mode and sorts it into one class.
The next table gives each class's worst setup slack at G2's placement
and at G4's placement, tree and final layout, against R12's placement at
1.0 ns.
No endpoint of any class was below +10 ps at any stage.

========================  =========  ==========  ==========  ==========  ==========  ==========
Class                     Endpoints  R12 place   G2 place    G4 place    G4 tree     G4 final
                                     1.0 ns      0.909 ns    0.909 ns    0.909 ns    0.909 ns
========================  =========  ==========  ==========  ==========  ==========  ==========
lane select and multiply  384        +70.4       +59.4       +46.0       +32.5       +50.6
lane accumulate           2,882      +55.8       +52.4       +68.0       +30.3       +61.4
corner weights            356        +75.3       +71.6       +62.7       +40.9       +50.2
context read              971        +126.0      +80.6       +67.5       +41.3       +61.3
arbiter grant and stall   118        +346.9      +239.0      +242.7      +159.8      +153.4
bank read to corners      512        +602.3      +485.6      +497.8      +524.0      +529.0
bank inputs               592        +652.5      +578.3      +612.4      +507.0      +467.0
pass-through              528        +307.2      +220.4      +222.7      +100.1      +88.5
port paths                1,381      +152.9      +75.9       +107.9      +43.6       +55.8
scan data in (func)       10,593     +407.9      +332.8      +334.6      +256.4      +267.4
other                     4,285      +58.0       +57.5       +55.8       +33.0       +50.0
all ``clk`` endpoints     22,602     +55.8       +52.4       +46.0       +30.3       +50.0
``ring_clk``              2,867      +905.9      +821.6      +822.0      +771.6      +768.6
========================  =========  ==========  ==========  ==========  ==========  ==========

Slacks are in ps.
Every class met at placement with at least +46 ps, so no class needed a
fix of its own and the RTL was not changed.
The grade's synthesis at 909 ps and the flow's repair found the 91 ps:
placement repairs to a margin of 10 ps, the tree stage to 10 ps on the
placement estimate, and the routed repair to 50 ps on the extracted
wires, as in R12.
The cost is in cells and power (section 5).
The fixed cycles hold.
The bank read reaches the corner registers in one cycle with +529 ps, and
the arbiter's grant and stall loop closes in one cycle with +153 ps, its
worst path from a sequencer's ``e_valid`` to a column's address gate.
The context read is timed into the first registers after the context
macros, the sequencer's ``c_px`` and ``c_py`` words, at +61.3 ps, and the
corner words follow them by 7 cycles.

G4's worst routed paths lie in three classes within 1 ps of one another:
a sequencer's window test from ``c_level`` to ``d_in_window_y`` (+50.0
ps), the corner weights' products (+50.2 ps) and a lane's step select
into ``product`` (+50.6 ps).
The routed repair stops at its margin of 50 ps, so that figure is the
flow's floor rather than a property of any class.

3. Runs
=======

The next table gives the grade's runs; each row is in ``runs/runs.csv``.
Setup and hold of G1 to G4 are the flow's final report, and those of Q6,
Q7, F13 and F14 are sign-off's.

=====  ======================================  =======  ======  ========  ======  =====  ======
Run    Change                                  Setup    Hold    Overflow  Cells   SLVT   Drop
                                               SS (ps)  FF(ps)                    (%)    (%)
=====  ======================================  =======  ======  ========  ======  =====  ======
G1     release 1.2's flow and plan at          +50.5    +7.6    0         48,954  8.7
       0.909 ns; pins put back too late
Q6     G1: sign-off's slack and electrical     +56.1    +7.2
G2     pins put back ahead of the global       +52.4            stopped   43,016  7.6
       placement with pins
G3     spreading ends with nothing to move;    +50.4    +7.6    0         47,673  5.9
       M6 reserve 0.10
F13    whole sign-off of G3                    +55.1    +7.3                      5.9    3.16
G4     pins at the floorplan, first global     +50.0    +7.5    0         48,366  6.4
       placement with them
Q7     G4: sign-off's power and drop                                                     2.63
F14    whole sign-off of G4                    +55.6    +7.1                      6.4    2.63
=====  ======================================  =======  ======  ========  ======  =====  ======

The drop is the worse rail's static drop.

4. Causes and fixes
===================

G1 failed the LEF check with 1,303 of 1,406 signal pins away from
release 1.2's places.
The pins were to be put back by a hook after the flow's pin placement,
but that stage saves its database before its closing hook runs, so the
hook's moves were lost.
G2 put them back ahead of the global placement with pins, and its LEF
equals release 1.2's in every pin.

G2's routing stage stopped.
Its trial global route found one gcell edge short, on M6 over bank s0 of
column 0 at (69.0, 9.1) µm, where nets from ``scan_in[4]`` and the
column's cells cross the bank.
The step that spreads cells around a short edge found no movable cell
there, since the bank blocks M1 to M4, and failed on the empty list.
The step now ends when no cell can move.
The edge stayed one track over the adjusted capacity, with free tracks
left (the main global route's overflow was 1).
M6 is the only horizontal layer across a bank, and it carries the
pass-through bus and the grid's straps as well, while nets that cross a
bank need no pin access there.
G3 therefore keeps a reserve of 0.10 on M6 instead of 0.15, and its
global route ends without overflow.

G3 failed sign-off on static drop alone (F13), 3.16% on VDD against the
limit of 3%:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 911 s
           fail drop/VDD: 3.1647 % (at most 3), 22.2 mV at rebuffer1717 (137.079, 1.35)

The worst cells were a cluster of inverters in the bottom row of the
channel east of bank s2, where the row's rail is fed from one end, 5 µm
away, because the nearest M5 strap to the west stops above the row.
That strip of the channel held 119 cells in G3 against 44 in R13, most of
them ``INVx3`` repeaters driving pass-through ``east_stage`` flops.
In G3 the pass-through stages lay far from their pins: 111 of the west
and 115 of the east stages more than 20 µm away (R13: 10 and 11), with a
median of 11 µm (R13: 1 µm), so bits whose pins are at mid height ran
along the bottom edge.
The flow had placed the cells once without pins and then the pins; R12's
pin placement followed R12's cells, but the grade's cells, placed for a
new netlist, met pins that had been put back at R12's places after the
first placement.
G4 places the pins at the floorplan and makes the first global placement
with them, before the chains are stitched by location.
Its stages lie a median 1.3 µm from their pins, the bus runs at its pins'
heights, the routed wire is shorter, and the drop is 2.47% on VDD and
2.63% on VSS (Q7).

R12's pins, plan, grid and tree settings are otherwise unchanged, and no
scripted ECO stage was needed: G4 has no setup, hold, slew or capacitance
miss at either corner.

5. The grade against R13
========================

The next table compares the grade's G4 with R13 from their whole
sign-off runs, F14 and F10, their final DEFs and flow logs; it is the
output of ``scripts/grade_table.py``.

.. Table generated by scripts/grade_table.py, not edited by hand.

==============================================  =============  ===============  ======
Figure                                          R13 (1.0 GHz)  Grade (1.1 GHz)  Change
==============================================  =============  ===============  ======
setup slack, func at SS (ps)                             56.3             55.6    -0.7
hold slack at FF, worst of func and shift (ps)            6.3              7.1    +0.8
clock period (ns)                                       1.000            0.909  -0.091
power on the workload (mW)                              73.28            81.01   +7.73
internal power (mW)                                     38.32            42.44   +4.12
switching power (mW)                                     5.58             6.37   +0.79
leakage power (mW)                                       1.38             1.39   +0.01
macro power (mW)                                        61.69            67.70   +6.01
workload time (ns)                                     14,237           13,107  -1,130
energy per query (nJ)                                   86.94            88.48   +1.54
cells placed                                           46,987           48,366  +1,379
flops                                                  11,979           11,980      +1
clock gates                                               205              205       0
logic                                                  17,533           18,369    +836
buffers and inverters                                  10,741           11,503    +762
delay cells                                             5,573            5,353    -220
ties                                                      130              130       0
spares                                                    826              826       0
tap cells                                               4,297            4,297       0
SLVT share of cells (%)                                   5.0              6.4    +1.4
cell area (um2)                                       8,031.0          8,160.8  +129.8
utilization (%)                                          54.7             55.2    +0.5
wire length (um)                                      466,182          463,706  -2,476
vias                                                  521,790          522,601    +811
clock latency (ps)                                      304.8            324.4   +19.6
clock skew (ps)                                          18.4             24.9    +6.5
static IR drop, worst rail (%)                           2.39             2.63   +0.24
static IR drop, VDD (%)                                  2.03             2.47   +0.44
static IR drop, VSS (%)                                  2.39             2.63   +0.24
flow run time (min)                                       2.9              4.9    +2.0
==============================================  =============  ===============  ======

Change is the grade less R13, in the unit of the row. Sign-off verdicts are
PASS for R13 and PASS for the grade.

Internal, switching and leakage power hold the Liberty power of cells and
macros. The rest of the total (28.00 mW for R13, 30.80 mW for the grade) is
the macro power that the sign-off limits add, and macro power holds both, so
the parts sum to more than the total.

Energy per query is the workload energy over the 12 queries of the workload
(beats with ``q_last`` in ``query.memh``, matched by ``out_last`` in
``expect.memh``).

Cells placed exclude fillers, decaps, taps and macros. Delay cells are all
HB1xp67 to HB4xp67 cells, the hold cells and the port and repair buffers built
from delay cells (Run Record: Cell Counts, section 3). Spares are the cells
named ``spare_*``, of any kind.

Flow run time sums the Elapsed lines of 1_synth.log to 6_report.log (17 logs)
in build/base/flow/orfs/logs/asap7/taranto_dsa/base and 6_1_merge.log,
6_report.log in build/flow/orfs/logs/asap7/taranto_dsa/eco1 for R13, and of
1_synth.log to 6_report.log (17 logs) in
build/g1100/orfs/logs/asap7/taranto_dsa/g1100 for the grade. It excludes
synthesis, which runs before the flow.

Logs in these folders without an Elapsed line are not counted:
base/flow_checks.log, base/report.log, eco1/clock_report.log, eco1/eco.log,
eco1/eco_paths.log, eco1/report.log, g1100/flow_checks.log,
g1100/path_classes.log, g1100/report.log.

Of the delay cells, 3,243 in R13 and 3,210 in G4 are hold cells, which the
hold repair places, and the rest are port and repair buffers built from
delay cells (Run Record: Cell Counts, section 3).

6. Layout
=========

The routed grade (G4) holds the macros, the pass-through bands and the
centre band where R13 has them, with the denser repair east of the bank
block.
Its picture was ``runs/grade_route.png`` at commit ``c4f7157``, and the
file now shows G5, the grade's layout of release 1.4 (Run Record: Power,
section 7).

7. Not checked
==============

The flow's figures in section 3 and the path classes are the layout
tool's own timing, with its extraction; sign-off's figures are those of
F13 and F14.
The path classes time the func mode only; shift mode is judged by
sign-off alone.
The flow run time of section 5 sums the stage logs of G4's last build,
from the floorplan on, and leaves synthesis out.
The test top of the views (``make grade-views-top``) ran at 1.0 ns in the
own checks after F14, because its SDC had a fixed period; it now takes
the grade's period from ``CLK_PERIOD_PS`` and passes at 0.909 ns, with
at least 47.7 ps of hold into the block at FF.
