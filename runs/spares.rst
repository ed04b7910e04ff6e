..
   ===========================================================================
   spares.rst: spare cells, the overflow column and layout R12
   ===========================================================================

=====================================================
Run Record: Spare Cells and Layout R12 (R11 to F8)
=====================================================

1. Spare cells
==============

Release 1.0 (layout R10) carried no spare cells, so a logic fix after
tape-out would have needed new base masks.
The layouts of this record add the clusters that the Taranto-DSA
Specification, section 6.7, plans: 59 clusters of 13 spares and one
tie-low cell, created after global placement and placed fixed.
The spare check (``make spare-check``) reads the final DEF and the final
netlist, and gave the following on R12.

.. code-block:: text

   ok    59 spare clusters in the layout
   ok    no spare output drives a net
   ok    every spare input is tied
   ok    no spare in a scan chain
   ok    tie nets stay inside their clusters
   ok    826 spare cells in the netlist, same masters as the layout
   ok    no spare output connected in the netlist
   ok    every logic cell within 19.3 um of a cluster (limit 20.0, farthest input143)
   ok    767 spares and 59 tie cells, spares 1.63% of 46987 placed cells

The first placement with spares left each spare flop's clock pin
unconnected, because its pin is of clock use and the script tied only
signal pins.
The check, run on that placement, failed with ``every spare input is
tied (first: spare_c00_flop1 CLK on no net, ...)``, and the script now
ties every pin that is not a supply pin.
Two planted faults of the sign-off configuration show the check failing on
a spare output joined to a logic net and on a spare of a stronger drive.

The spares cost nothing that the other checks could see as a difference.
Sign-off's ``equiv`` check proved 11,979 of 11,979 registers of the final
netlist, as in F4, and its ``rtl`` check left 686 of 37,389 compare points
to random cycles (687 in F4).
The team's equivalence tool counts 12,243 registers in the placed netlist
against 12,186 in the synthesized one, the difference being the 59 spare
flops, which feed no output, and gives ``EQUIVALENT``.
The flow's check for unclocked registers listed the 59 spare flops, which
stopped the planted faults of F7 on a clean copy; it now passes a spare
flop whose clock pin is on its own cluster's tie net, and no other.

2. The overflow column
======================

The final global route of R10 left 6 gcell edges one track over their
adjusted capacity, all in the gcell column x = 119.70 to 120.27 µm above
the north-west corner of bank s2, where the horizontal capacity was 10 to
19 tracks.
That column holds the VSS strap of a core-grid M5 pair (x = 120.072 to
120.288 µm), and the M2 to M5 via stacks of the strap cross the gcell edge
at x = 120.27 µm.

The stacks were read from the database.
Each rail has a stack at every crossing with an M5 strap of its net, every
0.54 µm, and each stack has an M4 pad 0.024 µm high centred on its rail.
The M4 tracks lie every 0.048 µm from y = 0.012 µm, and the rails every
0.27 µm, so the pads fall off the tracks.
A VSS pad at y = 46.968 to 46.992 µm sits midway between the tracks at
46.956 and 47.004 µm and blocks both, and a VDD pad at 47.238 to
47.262 µm is 6 nm off the track at 47.244 µm and blocks that track and,
by spacing, the next.
Every stack so takes two M4 tracks instead of one, and where a strap's
pads cross a gcell edge, as in this column, the horizontal capacity of
that edge is the lowest in the band.

R11 builds the stacks with their M3 and M4 pads on the routing grid
(``add_pdn_connect -ongrid {M3 M4}``).
The VSS pad then lies at 46.944 to 46.968 µm and the VDD pad at 47.232 to
47.256 µm, each centred on one track.
The M4 resource of global routing rose from 593,987 to 607,421 tracks
(+2.3%), the first global route of R11 had no short edge where R10's
trial routes had had some, and the final global route had one edge in the
same column, one track over (capacity 19, usage 20).
R12 (section 3) ended global routing with none.
The static drop stayed at 2.03% on VDD and 2.39% on VSS, since the cuts
are the same.

3. Setup and the build from an empty folder
===========================================

The whole sign-off of R11 (F7) gave +44.5 ps of setup at SS, below the
+45 ps that release 1.1 keeps.
The worst path ran in the projection unit, from ``partial_0[8]`` to
``product[63]``, with its launch register clocked 41 ps after its capture
register.
R11's clock tree is one buffer level deeper than R10's (nine against
eight) and its latency 262 to 328 ps against 227 to 289 ps, as the tree
builder reported it.
The repair after detailed routing had a setup margin of 5 ps, so it
touched no path; R12 raises the margin to 50 ps, and the repair took the
flow's setup at SS from +40.9 to +50.1 ps.

F7 failed on two other checks.
Its ``design`` check refused a checker bound in the main bench, which was
being tried at the time and is now in an extra bench (Run Record: Bench
and Mutants, section 2).
Its ``faults`` check failed on a clean copy, because the flow checks
listed the spare flops as unclocked (section 1).

R12 was first built in a new folder, where the first trial global route
wrote no congestion report and the route stage stopped.
The router writes no report when it stores no congestion markers, and R11,
in the old folder, had read the two trial reports of R10 and spread cells
around R10's short edges.
The trial routes now delete their report first and go on without spreading
when none is written.
R12 built in that folder and again from an empty ``build/flow`` gave the
same ``final.def`` (sha256 ``64f56e4030f6``).

4. Hold cells and clock arrival
===============================

R12 holds 3,250 hold cells against 2,530 in R10, counted by the pin that
their chain ends on in the next table (``make clock-report``).

====================================  ======  ======
End pin of the chain                  R10     R12
====================================  ======  ======
scan input                            300     327
register data, from a register        481     1,076
register data, from an input port     1,355   1,455
macro input                           228     185
other logic, from a cell              5       48
other logic, from an input port       161     159
total                                 2,530   3,250
====================================  ======  ======

The tree's repair put in 2,408 (1,893 in R10) for nearly the same 1,163
failing ends (1,155), and the repair after detailed routing 836 (629).
The likely cause is the deeper tree: a register pair's clock paths part a
level earlier, so the 5% derates of the repair's timing act on longer
unshared paths.
That was reasoned, not measured, and the tree was not rebuilt to test it.

The layout-target check gives the latest register clock arrival of R12 as
295.7 ps and the clock report as 320.6 ps, with the same skew of 70.3 ps
(R10: 263.3 and 283.2 ps, 65.5 ps).
The clock report reads the flow's SDC, whose driving cell on ``clk``
(``BUFx4_ASAP7_75t_L``) adds its delay to every arrival, while the
layout-target check times the port with an ideal edge.
With that driving cell added to the layout-target session, its latest
arrival on R12 is 320.7 ps, equal to the clock report's.
The report's header now says where its arrivals start.

5. Before and after
===================

The next table compares the closed layout of release 1.0 with the two
layouts with spares, each with its whole sign-off.
Setup is at SS and hold at FF from sign-off, overflow counts the gcell
edges of the final global route, and power and the drop rest on the
typical-only macro views, so they are estimates.

=====================================  ===============  ===============  ===============
Figure                                 R10 (F4)         R11 (F7)         R12 (F8)
=====================================  ===============  ===============  ===============
placed cells                           45,346           47,060           46,987
spares and their tie cells             none             826              826
hold cells                             2,530            3,293            3,250
utilization, routed                    54.1%            54.7%            54.7%
setup slack, SS                        +53.8 ps         +44.5 ps         +56.3 ps
hold slack, FF                         +8.2 ps          +5.0 ps          +6.0 ps
global route overflow (edges)          6                1                0
static drop, VDD and VSS               2.02%, 2.39%     2.03%, 2.39%     2.03%, 2.39%
power on the workload                  73.0 mW          73.3 mW          73.3 mW
skew of clk, registers and macros      65.5 ps          73.1 ps          70.3 ps
port skew, clk                         12.6 ps          not read         9.7 ps
sign-off                               PASS             FAIL             PASS
=====================================  ===============  ===============  ===============

F8 ended ``SIGNOFF PASS taranto_dsa: 29 passed`` with ``--record``, and
every own check passed after it, the spare check included.

6. Not checked
==============

* No fix has been made with the spares yet, so the cluster mix is judged
  against the fixes that section 6.7 of the specification lists, not
  against a real patch.
* A spare flop that a fix uses needs a clock from a leaf net and its own
  hold check, which the integration notes ask for but no check covers.
* The spare check's reach figure is the straight distance from a cell's
  centre to a cluster's centre, not a route length.
