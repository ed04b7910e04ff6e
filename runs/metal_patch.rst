..
   ===========================================================================
   metal_patch.rst: the metal patch of release 1.2, R13 and F10
   ===========================================================================

=================================================================
Run Record: Metal Patch of Release 1.2 (R13, F10)
=================================================================

1. The change
=============

Release 1.2 adds STATUS bit 4, packet dropped, and the metal revision 0x01
in ID to layout R12 of release 1.1, in the metal layers alone (Taranto-DSA
Interface Specification, section 7.3; design review DR-23).
The patch is written from R12's final netlist before any run, in the
Taranto-DSA Specification, section 6.8, and in the plan file
``flow/eco/status_drop.plan``, which the patch stage and the spare check
both read.
It takes nine spares of three clusters and connects 35 pins, as the next
table summarizes.

=======  =========================  ==============================================
Cluster  Spares                     Function
=======  =========================  ==============================================
c13      NAND2, NOR2                clear term: STATUS write strobe and data bit 4
c18      NOR2, AOI21, NOR2, SDFHx1  the flag: hold, drop, reset, and its flop
c13      NAND2, OAI21               read data bit 4 on a STATUS read
c44      OAI21                      read data bit 0 on an ID read
=======  =========================  ==============================================

The flop ``spare_c18_flop1`` is clocked from ``clknet_leaf_17_ring_clk``,
takes ``scan_en`` from ``net3741`` and sits in chain 7 between
``ring_out_data[4]`` and ``ring_out_data[6]``, which is now 1,373 flops
long.
The data inputs of ``ring_out_data[0]`` and ``ring_out_data[4]`` move to
the new read terms, and their old drivers, two inverters, stay in place
with open outputs.

2. The build
============

``make gds`` first rebuilds R12 from commit ``b672318`` (``flow/base.mk``):
the tree of that commit is taken out of the history with ``git archive``
and its own Makefile runs into ``build/base/flow``.
From an empty ``build/`` this took 3.5 minutes and gave R12's final DEF
byte for byte (sha256 ``64f56e4030f6``).
The patch stage (``flow/eco.tcl``) then runs as the flow variant ``eco1``
on a copy of R12's final database.
It finds every instance, pin and net by name, lifts the dont_touch of the
spares and their tie nets while it connects them, removes the wires of
every net that gains or loses a pin, routes those nets again by an
incremental global route and a detailed route, and puts the new flop into
chain 7.
The flow's own final report and GDS steps follow.
On this platform the flow's fill step only copies the routed database, as
it did for R12 (no density fill rules; the filler cells were placed before
routing and stay), so the patch writes the fill stage's database itself.
The stage takes 50 seconds and gives the same final DEF on every run
(sha256 ``f81d9de91080``); the layout is run R13.
Its log reads:

.. code-block:: text

   ECO plan: 35 connections
   ECO nets touched: 29, wires removed: 20
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   ECO: layer range M6-M7 set again on 1203 nets
   ECO chains: spare_c18_flop1 after u_ring.ring_out_data\[4\]$_DFF_P_ in chain 7

The first patch (run E1, in a development build) changed the wires of 70
nets, 41 of them far from the ring node, at the die's south edge among
others; its partial sign-off Q1 (slack and electrical) passed with setup
+56.2 ps and hold +6.4 ps.
They were pass-through nets, which R12 holds to M6 and M7 with
``set_net_routing``; 133 of them reach a pin just off that range, and the
detailed router routed some again to bring them closer.
The patch now lifts the range while it routes and sets it again after,
and changes 38 nets: the 24 that the plan names, the 5 that planned pins
leave (two old data nets and three tie nets), and 9 neighbours in the ring
node's corner (``make route-change``).
The next table gives the wire of those 38 nets in R12 and in R13.

=========  ==========  ==========  ========
Layer      R12 (µm)    R13 (µm)    Change
=========  ==========  ==========  ========
M2         63.8        79.4        +15.5
M3         80.4        96.5        +16.0
M4         89.8        176.4       +86.6
M5         162.6       182.4       +19.8
M6         230.5       241.4       +10.9
M7         20.4        58.8        +38.3
all        647.6       834.7       +187.2
vias       601         714         +113
=========  ==========  ==========  ========

The patch's longest nets run over the north bank of column 0, between
clusters c13 and c18, 32 µm apart, mostly on M4 and M7.
Sign-off's ``frozen`` check holds the final layout to R12's final DEF.
It found no change in the base layers, the placement, the pins, their
order, the outline, the ports and the clock tree, apart from the new
flop's clock pin, which its ``except`` names, and none on M8, M9 and the
vias above M7.
The patch lands new V1 vias on cell pins, so M1 changes with M2 to M7,
and the routing layers cannot be held by that check.
The layers to hold were settled by three partial runs of the check, as
the next table gives.

======  ======  ========================================  ==========================================
Run     Layout  Layers held                               Result
======  ======  ========================================  ==========================================
Q2      E1      M2 to M7, V1 to V6                        FAIL on every one (46 changes on M2, for
                                                          one); equiv and rtl of the same run pass
Q3      R13     M1, M8, M9, V7, V8, V9, Pad               FAIL on M1: 35 changes, new V1 vias
                                                          (VIA12) on cell pins
Q4      R13     M8, M9, V7, V8, V9, Pad                   PASS, 14 of 14 items; the setting of F10
======  ======  ========================================  ==========================================

The first reading of ``make eco-paths`` gave hold at the new flop's D
from ``ring_in_valid`` of -87.6 ps at SS and -61.3 ps at FF: its session
read the SDC before marking the tree as built, so the port budgets were
placed against the ideal clock edge instead of the mean clock arrival.
With the tree marked, as sign-off and the views do, the path is the one
from ``stage_valid[0]`` at +110.3 and +51.3 ps, and Q1 and F10 agree that
no hold path of the block is negative.

3. Sign-off and checks
======================

The whole sign-off run on R13 with ``--record`` (F10) ended
``SIGNOFF PASS taranto_dsa: 30 passed``, with antenna, rebuilt, levels and
record not applicable.
Its figures against R12's run F8 are given in the next table.

===================================  ==============  ==============
Figure                               R12 (F8)        R13 (F10)
===================================  ==============  ==============
setup slack at SS                    +56.3 ps        +56.3 ps
hold slack at FF                     +6.0 ps         +6.3 ps
static IR drop, VDD and VSS          2.03%, 2.39%    2.03%, 2.39%
power on the workload                73.28 mW        73.28 mW
placed cells                         46,987          46,987
hold cells                           3,250           3,250
spares used                          0 of 767        9 of 767
cells added, removed, resized,       -               0, 0, 0, 0
moved (frozen)
nets rerouted (frozen)               -               38
routed wire                          465,995 µm      466,182 µm
``ring_clk`` sinks, skew             1,381, 11.1 ps  1,382, 11.1 ps
chain 7                              1,372 flops     1,373 flops
timed endpoints                      50,934          50,938
===================================  ==============  ==============

``make eco-paths`` gives setup and hold of every path into a flop pin that
the plan connects, and out of the new flop, at each corner in each mode,
with the final SPEF.
The next table gives the ``ring_clk`` paths in the functional mode; the
shift mode gives the same hold slacks, and its least setup slack is
638.7 ps into the new flop's D at SS.

==============================================  ==============  =============  ==============  =============
Path                                            Setup, SS (ps)  Hold, SS (ps)  Setup, FF (ps)  Hold, FF (ps)
==============================================  ==============  =============  ==============  =============
into ``spare_c18_flop1`` D                      5,636.4         110.3          5,785.3         51.3
into ``spare_c18_flop1`` SI                     9,832.5         74.2           9,903.1         31.0
``spare_c18_flop1`` to ``ring_out_data[6]`` SI  9,836.0         71.0           9,903.7         29.9
``spare_c18_flop1`` to ``ring_out_data[4]`` D   9,052.1         116.6          9,505.9         53.1
``spare_c18_flop1`` to its own D                9,776.5         124.0          9,871.4         54.9
into ``ring_out_data[0]`` D                     9,056.2         128.2          9,501.4         54.2
==============================================  ==============  =============  ==============  =============

Sign-off's ``equiv`` check proved the patched final netlist equal to the
new RTL's synthesized netlist, and its ``rtl`` check to the RTL, with 687
of 37,392 compare points in the projection unit's multiplier resting on
random runs, as in F8.
Its ``gatesim`` check ran the whole bench, the new ``ring_drop`` case
included, on the synthesized and the final netlist.
The team's equivalence proof of the patched final netlist first ended with
exit 2 after 501 s: it pairs registers by name first, and the new flop, a
spare by name, had no partner.
Given the register's name in its copy of the netlist, from
``flow/eco/status_drop.registers``, the proof ends EQUIVALENT in 18 s with
the registers still free (Taranto-DSA Tools, section 5).

Every own check passed after F10.
The spare check reads the plan, and on R13 it gives:

.. code-block:: text

   ok    spare_c18_flop1 in scan chain 7
   ok    no unlisted spare output drives a net
   ok    every unlisted spare input is tied
   ok    no spare in a scan chain but the planned flops
   ok    spares used 9 of 767 in 3 clusters, as planned
   ok    every logic cell within 19.3 um of a cluster (limit 20.0, farthest input143)

Run on R12 with the same plan it fails with 71 differences from the plan,
and two new faults of the sign-off configuration, an unlisted spare wired
to a logic net and a planned pin moved back to its tie net, show it
failing.
The scan-shift check first counted the new flop as a spare and failed
(11,965 scan flops in the netlist, 11,966 in the chain file); it now
leaves out only the spare flops whose clock is still on their tie net,
and shifts all eight chains with chain 7 at 1,373.
``make ring-mutants`` caught 19 of 22 mutants of the new logic at F10, and
listed the other 3 as equivalent with their reasons (section 5).
After F10 a checker of the flag bound inside the ring node and a step of
``ring_drop`` that times a drop on the ring reset's first cycle were added
to the bench, and it now catches 22 of 23, a mutant that sets the flag a
cycle late among them (Run Record: Bench and Mutants, section 6).

4. Views
========

The views of R13 (run V5, ``make views``) against those of R12 give the
chip's side of the change (``make views-compare``, which builds R12's
views by the rules of release 1.1 and runs ``scripts/compare_views.py``).
R12's views rebuilt so gave the same comparison as V4, the views of
release 1.1's own build.
The LEF is identical byte for byte.
In Liberty, 9 of the 2,238 arcs at SS and 3 at FF moved by 0.5 ps or more,
as the next table gives, each arc at its worst point of the table.

=====================  ============  ======  =======  =======
Pin                    Arc           Corner  V4 (ps)  V5 (ps)
=====================  ============  ======  =======  =======
``ring_in_valid``      setup         SS      133.87   147.70
``ring_out_data[4]``   clock to out  SS      790.58   792.16
``fill_data[92]``      setup         SS      6.27     7.80
``ring_out_data[10]``  clock to out  SS      770.30   771.81
``ring_out_data[3]``   clock to out  SS      665.81   664.57
``fill_data[92]``      hold          SS      242.48   241.68
``ring_out_data[5]``   clock to out  SS      804.53   805.07
``ring_in_data[22]``   setup         SS      -38.90   -39.41
``ring_out_data[25]``  clock to out  SS      771.44   771.95
``ring_in_valid``      setup         FF      74.20    81.34
``fill_data[92]``      setup         FF      0.49     1.19
``fill_data[92]``      hold          FF      149.13   148.62
=====================  ============  ======  =======  =======

``ring_in_valid`` now also reaches the new flop, through the drop term.
Its setup stays far inside the ring's 4 ns budget, and no hold arc of a
ring input moved by 0.5 ps.
``fill_data[92]`` is the input of one of the nine neighbours.
The test top of the views (``make views-top``) passes on V5.

5. Unchecked and open
=====================

* A drop and a clearing write never fall in one cycle, so the rule that
  the drop wins cannot be seen at the ports; the mutant that swaps the
  two is listed as equivalent.
* At F10 two more mutants were listed so (a drop that wins over the
  reset's first cycle, a drop on every word of a run), and a flag set up
  to two cycles late would have passed the bench, since a STATUS read
  sees the flag at least three cycles after a drop. The checker bound in
  ``make test`` since catches all three, but sign-off's bench refuses a
  bind, so sign-off does not judge them.
* The two inverters that drove the old read-data inputs remain with open
  outputs, since a metal-only patch cannot remove them.

.. image:: patch.png
   :width: 600
   :alt: the ring node's corner of R13 with the used spares boxed

The ring node's corner of R13 (``make patch-picture``), x = 50 to 98 µm,
y = 62 to 90 µm: the used spares are boxed in red with their cluster's
name, and the patch's new nets are highlighted; the north bank of column
0 lies between clusters c13 and c18.

The whole layout R13 (``make route-picture``) was ``runs/route.png`` at
commit ``5190980``, and the file now shows R14 of release 1.4.
