..
   ===========================================================================
   compact.rst: plan and layouts of the compact derivative
   ===========================================================================

==========================================
Run Record: The Compact Derivative
==========================================

1. Plan
=======

The compact derivative ``taranto_dsa_compact`` lays out the RTL of the
1.0 GHz grade in a die of 207.36 x 103.68 µm (core 205.20 x 101.52 µm) in
``build/compact``, with the arrangement of layout R14 (Taranto-DSA
Specification, section 14).
Both bank rows stay flush with the north and south core edges, the facing
column pairs keep pin channels of 16.65 µm, columns 1 and 2 stand back to
back across a 4 µm keep-out, the context macros stay in the north-west, and
the pass-through stages keep their 12 µm bands along the west and east
edges.
The die loses 12.42 µm of height, all of it in the centre band, which falls
from 29.93 µm to 17.50 µm (the north row stands on the M4 grid 0.024 µm
below the core edge, so the band is 0.02 µm less than the 17.52 µm of the
specification).
It also loses 24.84 µm of width, half of it in the west region and half in
the east region, since the bank block keeps its 104.14 µm.

This section derives the plan from R14's own data: its floorplan, placed
and final DEF in ``build/flow``, its flow logs, and the sign-off reports
of run F21 in ``build/signoff/full``.
The derivative's figures come from its plan (``build/compact/plan``), its
floorplan DEF and its first placement (``build/compact/place.def``), the
latter placed at ``PLACE_DENSITY`` 0.70 with spare rows at 20.52 µm.
``scripts/compact_plan.py`` reads them and prints the figures of every
table below (section 1.7).
Where a table joins the two channels it gives their mean, since their
areas are equal, and sums and ratios in the text are worked from the
printed figures.

1.1 Area budget
---------------

The ten macros take 6,179.7 µm² in both layouts.
The next table gives R14's standard cells by kind in its final DEF and the
expected need of the compact layout, which is its placed cells plus what
R14 added between its placement and its final layout (tree, hold repair
and routed repair), with its own taps and spares.
Hold cells are the HB delay cells of every origin, and the spares include
their tie cells.

========================  ======  ========  ========  ========  =============================
Kind                      R14     R14       Compact   Compact   Need in the compact core
                          cells   µm²       cells     µm²
========================  ======  ========  ========  ========  =============================
logic                     25,387  2,775.4   25,352    2,770.0   same netlist
flops                     11,980  4,366.2   11,980    4,366.2   same netlist
clock gates               217     56.9      217       56.9      same netlist
clock buffers             1,016   194.1     1,016     194.1     R14's tree, same sinks
other buffers             1,984   193.1     2,089     213.6     105 more at placement
delay and hold cells      4,961   327.5     4,961     327.5     R14's hold repair
spares and their ties     868     96.7      686       76.4      49 clusters (section 1.5)
tie cells                 130     5.7       130       5.7       same netlist
taps                      4,297   125.3     3,710     108.2     compact floorplan
all standard cells        50,840  8,140.9             8,118.6
========================  ======  ========  ========  ========  =============================

Utilization counts cells, taps and macros over the core, and density
counts standard cells over the core less the macros, their 2 µm halos and
the keep-outs.
The next table gives both at each stage.
The compact floorplan's 64.7% is the figure of
``build/compact/reports/floorplan.txt``, and the routed figure is the
expected need above.

=========================  ========  ==============  ===========  =======
Layout and stage           Core      Free area       Utilization  Density
                           (µm²)     (µm²)
=========================  ========  ==============  ===========  =======
R14 floorplan              26,210.8  18,016.6        51.5%        40.6%
R14 placed                 26,210.8  18,016.6        53.1%        43.0%
R14 routed (F21)           26,210.8  18,016.6        54.6%        45.2%
compact floorplan          20,831.9  12,636.4        64.7%        57.7%
compact placed             20,831.9  12,636.4        66.7%        61.1%
compact routed, expected   20,831.9  12,636.4        68.6%        64.2%
=========================  ========  ==============  ===========  =======

Global placement measures its own utilization on the top-level cells only,
over the area that the macros, fixed cells and the two pass-through bands
leave, and stops if the target density is below the least feasible one.
The next table gives its figures from each layout's
``3_3_place_gp.log``.

=======  ============  ===========  ======  ==============  ========  ==========================
Layout   Movable       Utilization  Target  Least feasible  Final     Routing estimate, top 1%
         (µm²)                              density         overflow  and top 5% H / V
=======  ============  ===========  ======  ==============  ========  ==========================
R14      7,113.3       45.6%        0.60    0.470           0.097     0.954, 0.831 / 0.772
compact  7,113.3       67.5%        0.70    0.695           0.099     1.040, 0.969 / 0.819
=======  ============  ===========  ======  ==============  ========  ==========================

The data supports 0.70 as a setting that places, but not its stated
reason.
The 57% of ``flow/compact_config.mk`` is the density over the whole free
area, pass-through bands included, whereas global placement sees 67.5%
and ends its run at a least feasible density of 0.695, 0.005 below the
target, where R14 kept 0.13.
At 0.70 the placer spreads the cells nearly evenly, so the band, both
channels, the west and the east regions of the first placement all lie
at 53 to 57% (section 1.2), against 27 to 47% in R14's placement.
The run converged and its global route has no overflow, so 0.70 works,
but a netlist grown by more than 0.8% of its movable area would stop
global placement.
A target of 0.74 keeps a margin of 6.5% of area for netlist changes and
is the recommended value.
How evenly 0.74 spreads the cells was not tried, and 0.70 may stay while
the netlist is frozen.

1.2 Centre band
---------------

The band's horizontal tracks scale with its height and its vertical tracks
with the bank block's width, which is unchanged.
The next table gives the tracks per layer from each floorplan DEF's track
grid, less the tracks that a strap of ``flow/pdn.tcl`` on the same layer
covers with its spacing (M2 followpin rails, M5, M6 and M7 straps), and
then less the route stage's reserve (0.25 on M2 and M3, 0.15 on M4, M5 and
M7, 0.10 on M6).
Over the bank rows the macros obstruct M1 to M4, so only M5 to M7 are
counted there: M6 across one row, M5 and M7 over the four columns of one
row.

===========================  =====  =========  =========  =========  =========
Region                       Layer  R14 free   R14 after  Compact    Compact
                                    tracks     reserve    free       after
                                                          tracks     reserve
===========================  =====  =========  =========  =========  =========
band, across (horizontal)    M2     680        510        404        303
band, across                 M4     623        530        364        309
band, across                 M6     396        356        238        214
band, along (vertical)       M3     2,893      2,170      2,893      2,170
band, along                  M5     1,948      1,656      1,948      1,656
band, along                  M7     1,249      1,062      1,235      1,050
one bank row, across         M6     560        504        560        504
one bank row, over banks     M5     1,201      1,021      1,200      1,020
one bank row, over banks     M7     805        684        792        673
===========================  =====  =========  =========  =========  =========

The band keeps 1,006 free horizontal tracks of R14's 1,699, or 59%.

R14's final placement by region is given in the next table, with cell
area per kind.
The channels are the two pin channels over both rows, and the back-to-back
gap lies entirely under its keep-out and holds no cell.
The density is over the region's area less macros and keep-outs.

====================  =======  =========  =========  =========  =========
Kind (µm²)            Band     Channel A  Channel B  West       East
====================  =======  =========  =========  =========  =========
logic                 557.0    86.8       215.0      933.1      983.5
flops                 830.2    238.8      230.3      1,546.2    1,520.7
clock gates           13.1     2.4        3.4        25.5       12.6
clock buffers         45.1     10.0       10.9       61.0       67.1
other buffers         42.8     13.5       10.5       71.2       55.0
delay and hold cells  15.8     55.8       55.8       138.3      61.7
spares                21.8     6.2        9.4        23.4       35.9
tie cells             0.0      0.0        0.0        5.7        0.0
taps                  7.4      18.2       18.2       45.8       35.7
all (µm²)             1,533.3  431.7      553.5      2,850.2    2,772.3
all (cells)           8,639    3,357      4,376      17,963     16,505
free area (µm²)       3,116.8  1,399.0    1,399.0    6,609.8    7,165.9
density               49.2%    30.9%      39.6%      43.1%      38.7%
====================  =======  =========  =========  =========  =========

So the band holds cells at 49% and the channels at 31 and 40% (35% over
both).
The flattened netlist carries no hierarchy in the names of its logic, so
each cell is given the unit that most of its neighbours on nets of up to
16 pins belong to, starting from the named registers and clock gates.
The next table gives the band's cells by unit, with the region that each
group takes in the compact plan.

==============================  =====  =======  ==================================
Unit in R14's band              Cells  µm²      Compact plan
==============================  =====  =======  ==================================
``u_smp.g_port[*].u_seq``       2,704  486.8    band, west half
``u_smp.u_fill``                1,323  287.4    channels A and B, half each
``u_smp.u_col[*]``              1,449  273.4    band, at the channel mouths
``u_smp.g_port[*].u_acc``       760    128.0    east region
``u_smp.g_port[*].u_weights``   726    99.2     east region
``u_smp`` (arbiter, selects)    385    75.2     band
``u_ring``                      244    46.4     west region
clock tree                      242    45.1     band
``u_prep.u_config``             130    35.6     west region
spares                          196    21.8     band (section 1.5)
``u_pass``                      146    13.5     west and east bands
not assigned                    62     10.4     band
==============================  =====  =======  ==================================

The next table gives the density that follows when R14's routed cells
take these places in the compact regions, with the cells outside the band
left in their own regions and the compact floorplan's taps.

=========  =========  =======  ==============  ===========  =======
Region     R14 cells  R14      Compact free    Compact      Compact
           (µm²)               area (µm²)      cells (µm²)
=========  =========  =======  ==============  ===========  =======
band       1,533.3    49.2%    1,822.1         920.6        50.5%
channel A  431.7      30.9%    1,399.2         575.4        41.1%
channel B  553.5      39.6%    1,399.2         697.2        49.8%
west       2,850.2    43.1%    4,566.9         2,933.4      64.2%
east       2,772.3    38.7%    5,123.4         2,997.3      58.5%
=========  =========  =======  ==============  ===========  =======

The band stays at R14's density and the channels, whose area does not
change, take the fill ingest.
The west region becomes the fullest part of the die at 64%, because it
loses 31% of its free area and keeps the projection unit, ring node,
configuration, softmax and query ingest.
The first compact placement shows the same pressure, with the band at
1,037.5 µm² (56.9%) and channel A at 751.4 µm² (53.7%), of which
166.9 µm² is ``u_prep.u_softmax`` pushed out of the west region.

The crossbar is carried by two sets of nets.
The next table gives them in R14's final DEF: the bank read data from the
``rd_out`` pins of the eight banks to the 2:1 column selects, and the
corner data from the 512 corner registers to the lanes.
A net crosses the band when its wires reach both bank rows.

==================================  ====  ==========  ==========  ========  =======  ==============================
Nets                                Nets  Wire (µm)   In the      Nets in   Nets     Loads by region
                                                      band (µm)   the band  across
==================================  ====  ==========  ==========  ========  =======  ==============================
bank read data (``rd_out``)         512   15,033      8,509       456       57       band 798, channel A 226
corner data (corner registers)      512   15,349      10,938      456       1        band 693, east 203,
                                                                                     channel A 107, channel B 17
==================================  ====  ==========  ==========  ========  =======  ==============================

Most of the crossbar's wire runs east-west inside the band, so it needs
the band's horizontal tracks rather than its height.
The next table counts the wires that cross vertical cut lines through the
band on each horizontal layer, in R14's final routes, in global routes of
R14's final placement and of its first placement, and in a global route of
the compact placement, with the pass-through bus's share in parentheses.
Both global routes are made by ``scripts/compact_plan_route.tcl`` with the
route stage's reserve and the bus held to M6 and M7.

======================  ==================  ==========  ==========  ==========
Route                   Cut                 M2          M4          M6
======================  ==================  ==========  ==========  ==========
R14 final routes        block west edge     45 (0)      127 (0)     154 (98)
                        channel A           122 (0)     244 (0)     158 (98)
                        back-to-back gap    134 (0)     309 (0)     285 (99)
                        channel B           116 (0)     281 (0)     259 (99)
                        block east edge     96 (0)      265 (0)     232 (98)
R14 global route        back-to-back gap    228 (2)     345 (5)     211 (92)
                        channel B           215 (0)     285 (10)    200 (89)
R14 global route of     back-to-back gap    222 (2)     327 (6)     195 (91)
its placement           channel B           192 (0)     294 (9)     174 (90)
compact global route    block west edge     160 (0)     206 (0)     88 (64)
                        channel A           112 (0)     114 (4)     75 (58)
                        back-to-back gap    155 (8)     200 (14)    174 (42)
                        channel B           130 (0)     184 (22)    165 (43)
                        block east edge     157 (10)    222 (8)     165 (48)
compact free tracks     band                404 / 303   364 / 309   238 / 214
======================  ==================  ==========  ==========  ==========

The compact global route uses up to 53% of the band's M2 tracks after
the reserve, 72% of M4 (at the block's east edge) and 81% of M6 (at the
back-to-back gap).
In R14 the global route grew by 8% on M6 at the gap from the placement to
the final placement, and the detailed routes used 1.35 times the global
route's M6 crossings there, taking wires off M2 and M4.
The same growth would ask about 250 M6 tracks of the compact band's 238,
so M6 will be full there and the rest must stay on M4 and M2, of which
the global route leaves 45% and 62% free at that cut.
The three layers together would carry about 530 wires at the gap, 53% of
the band's 1,006 free tracks.

The next table gives the use of each region's tracks, as wire length over
the length of the tracks free of straps and macros, in R14's final routes
and in the two global routes.
Neither global route has an overflowing gcell edge, and R14's own final
global route (``5_1_grt.log``) had none either.

=====================  =========  ====  ====  ====  ====  ====  ====
Route                  Region     M2    M3    M4    M5    M6    M7
=====================  =========  ====  ====  ====  ====  ====  ====
R14 final routes       band       17%   21%   40%   29%   57%   24%
                       channels   8%    17%   13%   29%   23%   28%
                       bank rows  -     -     -     5%    28%   8%
R14 global route       band       33%   31%   40%   23%   43%   6%
                       channels   14%   29%   8%    28%   18%   12%
                       west       20%   27%   14%   8%    15%   2%
                       east       19%   25%   11%   9%    14%   1%
                       bank rows  -     -     -     3%    21%   1%
compact global route   band       36%   31%   52%   23%   60%   11%
                       channels   19%   36%   10%   29%   24%   19%
                       west       24%   30%   21%   7%    18%   3%
                       east       22%   33%   12%   14%   16%   2%
                       bank rows  -     -     -     6%    32%   3%
=====================  =========  ====  ====  ====  ====  ====  ====

Over the bank rows M5 and M7 stay below 10% and M6 at 21 to 32% in every
route, so M5 to M7 over both rows, above the macros' obstruction of M1 to
M4, have room for wires that cannot find it in the band.
The global-route figures come from a rerun of the router in OpenROAD, not
from the flow's router, and serve to compare the two layouts.
The flow's own global route of R14 reported 31.7% of M6 and 18.7% of M7
over the whole die, against 22.5% and 3.9% in the rerun.

The Taranto-DSA Specification, section 6.5, has the pass-through bus
cross over the north bank row, but in R14 it does not.
Its 264 bits run where their pins lie: over the south row (152 M6 wires
at column 0), straight through the band (98 to 99 M6 wires at every cut,
the 104 bits whose pins are at band height on both edges), and none over
the north row.
In the compact plan 66 bits have both pins at band height, and the global
route puts 42 to 64 bus wires on the band's M6, a fifth to a quarter of
its 238 free tracks.
The bus is not moved in this plan, because the compact global route has
no overflow and M4 and M2 keep room.
If the band's M6 overflows after the tree and hold repair, the first
change is to narrow both pass-through spans to the south row's height
(2.0 to 41 µm, which holds 264 pins at 0.096 µm) so that every bit runs
over the south row, where M6 has 560 free tracks and R14 used 168.

1.3 Pins
--------

The derivative keeps release 1.2's pins in their order on each edge, each
moved into its interface's span of the compact plan by
``flow/compact_pins.py`` (``build/compact/plan/pins.tcl``).
All 1,406 pins stand at other coordinates than release 1.2's, in the same
order on every edge.
The next table gives the pins per edge and their spacing, from release
1.2's pin placement (``3_2_place_iop.tcl`` of R12) and from the compact
plan's.

======  =====  ===========  ===========  ===========  ========  ========  ========
Edge    Pins   Release 1.2  Release 1.2  Release 1.2  Compact   Compact   Compact
               per µm       mean (µm)    least (µm)   per µm    mean      least
                                                                (µm)      (µm)
======  =====  ===========  ===========  ===========  ========  ========  ========
north   598    2.58         0.332        0.096        2.88      0.302     0.096
south   280    1.21         0.817        0.096        1.35      0.728     0.096
west    264    2.27         0.294        0.096        2.55      0.247     0.096
east    264    2.27         0.426        0.096        2.55      0.379     0.096
======  =====  ===========  ===========  ===========  ========  ========  ========

The next table gives each interface's span in the plan and the stretch
that its pins take, with the mean spacing.

=================  ======  ====  ===============  ===============  ======  ===============  ===============  ======
Interface          Edge    Pins  Release 1.2      Release 1.2      Mean    Compact          Compact          Mean
                                 span (µm)        pins at (µm)     (µm)    span (µm)        pins at (µm)     (µm)
=================  ======  ====  ===============  ===============  ======  ===============  ===============  ======
query              north   259   2.0-64.0         17.4-58.2        0.158   2.0-51.6         14.3-47.0        0.127
fill, west half    north   141   64.0-114.1       83.0-114.1       0.222   51.6-101.7       70.5-101.6       0.222
clock and reset    north   2     114.1-118.1      114.2-118.0      3.840   101.7-105.7      101.8-105.6      3.792
fill, east half    north   128   118.1-168.2      136.5-148.7      0.096   105.7-155.8      124.1-136.3      0.096
ring               north   68    208.9-230.2      208.9-215.3      0.096   188.2-205.4      188.2-194.7      0.096
output             south   262   168.2-230.2      172.8-230.0      0.219   155.8-205.4      159.5-205.2      0.175
scan               south   18    2.0-64.0         2.0-63.9         3.642   2.0-51.6         2.1-51.6         2.911
pass-through in    west    264   2.0-79.4         2.0-79.4         0.294   2.0-67.0         2.1-66.9         0.247
pass-through out   east    264   2.0-114.1        2.0-114.1        0.426   2.0-101.7        2.1-101.6        0.379
=================  ======  ====  ===============  ===============  ======  ===============  ===============  ======

The chip gains a slot of 21,499.1 µm², 20.3% smaller than release 1.2's
26,958.4 µm².
It loses the drop-in exchange, because no pin of the derivative lies at
release 1.2's coordinates, so a chip cannot swap one block for the other
without rerouting its wires to them.
The pins are 11 to 12% denser per edge, so the chip's wires reach them
over less edge, with the query, output and pass-through interfaces the
most compressed (mean spacing down by 11 to 20%).
The least spacing stays at two tracks (0.096 µm), since packed runs (fill
east half, ring) were already at the minimum and keep their stretch.

1.4 Grid and static drop
------------------------

The compact layout has the grid of ``flow/pdn.tcl`` without change: M1 and
M2 rails, M5, M6 and M7 strap pairs at 5.4 µm, M8 at 10.8 µm, M9 at
12.5 µm, and the macro grids.
Sign-off feeds each rail from 16 µm pads on a 50 µm grid, VSS offset by
half a pitch from VDD, with the pad rows centred on the die and the
column offset chosen so that a strap of the rail runs under every pad as
near its middle as the pitches allow (``scripts/power_sources.py``,
``[power] sources`` of ``signoff/taranto_dsa.toml``).
The next table gives the pads per rail at that offset and at the offset,
among those that keep a strap under every pad, that leaves the fewest
pads (and among those the core point farthest from a VDD pad).

=========  ===============  ==============  ====  ====  ===================
Layout     Offset           Origin x, y     VDD   VSS   Farthest point from
                            (µm)            pads  pads  a VDD pad (µm)
=========  ===============  ==============  ====  ====  ===================
R14        sign-off rule    28.9, 45.55     10    10    52.5
R14        fewest pads      32.5, 16.50     8     10    68.7
compact    sign-off rule    28.9, 39.34     8     10    47.3
compact    fewest pads      7.5, 4.00       8     8     68.9
=========  ===============  ==============  ====  ====  ===================

The farthest point is taken over a grid of 41 by 21 points on the core.

At the sign-off rule the compact die loses a column of VDD pads, so each
VDD pad carries 8.32 mA against 6.65 mA at the workload's 46.58 mW.
R14 also has an offset with 8 VDD pads and a point 68.7 µm from the
nearest, so the least favourable offset is a risk of both layouts, not of
the smaller die.

The drop was estimated in two ways before any sign-off, both at F21's
power of 46.58 mW, which is the workload's 18.58 mW from F21's power table
plus the fixed 28.0 mW of the eight banks at 3 mW and the two context
macros at 2 mW.
The first scales F21's own drop map (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``).
For each distance from a pad of the rail it takes the largest drop that
F21 found at that distance or closer, multiplies it by the rise of the
current density (the same power over 20,831.9 µm² of core instead of
26,210.8 µm², a factor of 1.258), and reads it at the compact cell
farthest from a pad.
The second is OpenROAD's ``analyze_power_grid`` on the compact placement
(``scripts/compact_plan_ir.tcl``), with the pads as sources and F21's
power per instance.
The compact placement has no tree or hold cells yet, so the power of its
cells is scaled by 1.382 to reach R14's cell total, and the macros keep
their own.
The same analysis of R14's final DEF reads 77 mV (VDD) against F21's
14.4 mV, and its map follows F21's only loosely (correlation 0.45 over
10 µm tiles on VDD, 0.42 on VSS), so only its ratio to R14 is used,
taken at the 99.9th percentile of the cells' drop.
The next table gives both estimates.

=======================  ====  ============  ==============  ================
Layout and pads          Rail  F21 (%)       Scaled from     Own analysis,
                                             F21's map (%)   ratio x F21 (%)
=======================  ====  ============  ==============  ================
compact, sign-off rule   VDD   2.06          2.59            2.11 (1.024)
compact, sign-off rule   VSS   1.55          1.96            1.43 (0.923)
compact, fewest pads     VDD   2.06          4.37 *          2.62 (1.271)
compact, fewest pads     VSS   1.55          1.96            1.25 (0.805)
=======================  ====  ============  ==============  ================

The plan takes the higher figure at the sign-off rule, about 2.6% on VDD
and 2.0% on VSS, inside the 3% limit by 0.4 points on VDD.
Figures marked * lie beyond the 52 µm farthest distance that F21 measured
and extend the last 10 µm of its curve, so they are an indication only.
At the least favourable offset the VDD drop may pass 3% by the scaled
estimate and stays at 2.6% by the own analysis, and R14 has the same
exposure.
Every figure here is an estimate: it rests on the typical-only SRAM views,
on R14's power, and on a placement without its tree.

1.5 Spare cells
---------------

Release 1.4's rules stay: clusters of 13 spares and a tie-low cell on a
26.0 µm grid with a second grid offset by half a pitch in the band and
east of the bank block, 1 to 2% of the placed cells, every logic cell
within about 20 µm of a cluster, a point in a keep-out searching a whole
pitch for its box, an extra cluster in a strip between a macro and the
west or east edge, and none used (Taranto-DSA Specification, section 6.7).
The next table gives the clusters that ``flow/spares.tcl`` makes on each
placement at each row pitch, run again by
``scripts/compact_plan_spares.tcl`` after taking the placement's own
clusters out.
The share counts spares over the placed cells of that placement, and the
reach is the flow's own distance from a cell to a cluster's centre (the
spare check measures R14 at 19.2 µm).

=======  ============  ========  ======  =====  ======  =======  =====  ======  ============================
Layout   Pitch (µm)    Clusters  Offset  Edge   Spares  In the   Share  Reach   Farthest cell
                                 grid    strip          band            (µm)
=======  ============  ========  ======  =====  ======  =======  =====  ======  ============================
R14      26.0 x 22.8   62        16      1      806     14       1.73%  17.0    ``output1417`` (184.6, 1.1)
compact  26.0 x 22.8   45        12      1      585     9        1.39%  22.9    ``input692`` (48.4, 102.3)
compact  26.0 x 20.52  49        8       1      637     4        1.51%  16.6    ``input892`` (6.1, 102.3)
=======  ============  ========  ======  =====  ======  =======  =====  ======  ============================

At R14's pitches the compact die gets 45 clusters and 585 spares, 1.4% of
its placed cells and about 1.3% of the expected routed ones, but four rows
of the base grid leave the top 21.7 µm of the core without a cluster and
a cell at the north edge lies 22.9 µm from one, over the reach.
At the 20.52 µm rows of ``flow/compact_config.mk`` the reach is met with
49 clusters, but no row of the offset grid then falls inside the band
(rows at 21.6, 42.1, 62.6 and 83.2 µm against a band of 45.1 to 58.6 µm
inside the halos), so the band, where the logic is densest, has 4
clusters against R14's 14.
No grid point falls on the compact keep-out, so the whole-pitch search is
not used, and the strip west of context macro 0 keeps its cluster.

1.6 Findings
------------

The arrangement holds on the data above, with the following against it
or open.

* The west region, not the band, becomes the fullest part of the die
  (64% planned against the band's 51%), and the first placement already
  moved 167 µm² of the softmax into channel A.
* The band's M6 is the tightest layer, with 174 of 214 tracks after the
  reserve at the back-to-back gap in the placement's global route, and
  about 250 of 238 free tracks by R14's growth to detailed routing, with
  the bus taking 42 to 64 of them.
  Narrowing the pass-through spans to the south row frees them.
* ``PLACE_DENSITY`` 0.70 lies 0.005 above the least feasible density.
* Spare rows at 20.52 µm leave the band with 4 clusters.
* The static drop keeps 0.4 points to the limit at the sign-off rule's
  pad offset, and a less favourable offset was not estimated reliably for
  either layout.

1.7 Command
-----------

The figures of every table of this section come from one command, run
from the checkout with R14's and the compact layout's builds in place, with
a folder of its own under ``build/``:

.. code-block:: text

   python3 scripts/compact_plan.py --build build/FOLDER

It writes ``compact_plan.txt`` and ``figures.json`` into that folder, with
the global routes, spare runs and grid analyses beside them, and takes
about 7 minutes.
``--reuse`` keeps the global routes and spare runs already in the folder,
and the grid analyses whose pads have not changed.
Two runs from an empty folder gave the same figures.
Each input has an option with the paths above as its default
(``--help``).
The command stops with a message when a layout, log section, report or
analysis result cannot be read.

2. Layouts
==========

Three layouts were made, each from the stage that its fix changed, at 8
threads.
The next table gives them with the sign-off runs on them.

======  ==========================================  ===========  ========  ======  =======  =========
Layout  Change                                      Setup, SS    Hold, FF  Cells   Routed   Sign-off
                                                    (ps)         (ps)              util.
======  ==========================================  ===========  ========  ======  =======  =========
D1      first layout, R14's flow in the new plan    +50.4        +8.4      48,094  69.5%    own run
                                                                                            (--only)
D2      ring clock gates beside their registers     +50.7        +8.9      46,699  68.7%    F26, FAIL
        before the tree
D3      D2 with the routed slew and load repair     +50.7        +8.9      46,700  68.7%    F27, PASS
======  ==========================================  ===========  ========  ======  =======  =========

Setup and hold in this table are the flow's own figures on its extracted
routes, and those of the sign-off runs are in section 3.

2.1 D1: the first layout
------------------------

D1 runs R14's stage scripts in the plan of section 1 with the derivative's
own plan, pins, placement density (0.70) and spare rows (20.52 µm).
The first placement met every class of path at SS with ideal clocks, as
the next table shows against R14's first placement.

========================  =========  ===========  ===========
Class of path             Endpoints  R14 (ps)     D1 (ps)
========================  =========  ===========  ===========
lane select and multiply  384        +57.6        +65.6
lane accumulate           2,882      +82.2        +68.4
corner weights            356        +72.9        +80.2
macro gate enables        12         +332.7       +284.2
context read              971        +76.0        +82.9
arbiter grant and stall   117        +258.3       +275.7
bank read to corners      512        +576.7       +590.5
bank inputs               592        +711.6       +711.3
pass-through              528        +311.3       +314.8
port paths                1,381      +150.6       +124.5
scan data in              10,593     +380.0       +447.2
other                     4,286      +61.1        +67.4
ring_clk                  2,867      +913.8       +913.3
========================  =========  ===========  ===========

Global routing after the tree left no overflow.
Its tightest gcells reach 122% of what detailed routing can fill (R14:
120%), 4.7% of the die lies above 100% (R14: 2.3%), and the congestion
report names 9 gcells, two of them in the centre band and four in channel
B at the south edge, against R14's 2.
Detailed routing ended with no violation.
A sign-off run of its own with ``--only slack,electrical,clocks,power,ir``
passed those checks: 46.87 mW on the workload, setup +58.7 ps at SS,
hold +8.3 ps at FF, and a drop of 1.55% on VDD and 0.94% on VSS.

The clock trees were deeper than R14's, as the next lines of the tree
builder's log show.

.. code-block:: text

   R14  clk       Created 868 clock buffers.   Max level of the clock tree: 7.
   D1   clk       Created 1314 clock buffers.  Max level of the clock tree: 10.
   R14  ring_clk  Created 148 clock buffers.   Leaf buffers 114
   D1   ring_clk  Created 332 clock buffers.   Leaf buffers 238

The tree builder was run alone on copies of the placed databases of R14,
G5 and D1, changing one input at a time, and reproduced each flow tree
exactly.
With the macro clock pins' 50 ps lead set to 0, the ``clk`` tree fell to
901 buffers and 7 levels in D1 and to 856 and 8 in G5.
With every ring clock gate moved to the centre of its registers, D1's
trees fell to 923 ``clk`` and 142 ``ring_clk`` buffers, 7 levels, with
the lead kept.
After placement the 78 ring clock gates lay up to 130 µm from their
registers, since the ring node's logic sits by its pins in the northeast.
The lead is met in R14 by tapping the macro gates high in the trunk, and
in D1 and G5 by delaying the registers instead, with chains of
single-load buffers above the clock gates and smaller leaves behind them.
Why the placement of the ring gates changes the way the lead is met in
the ``clk`` tree was not found, since the tree builder's choices are not
reported.
The experiment databases and their scripts are not kept.

Fix: ``flow/ring_gates.tcl`` moves each clock gate on ``ring_clk`` to the
centre of its registers and legalizes it before the tree is built, in the
derivative only.
The lead stays, since it spares hold cells on the macro inputs.

2.2 D2: ring clock gates beside their registers
-----------------------------------------------

D2 reran the flow from the tree (the earlier stages gave the same DEFs).
The tree of ``clk`` came to 907 buffers in 7 levels and that of
``ring_clk`` to 142 in 8, against R14's 868 and 148, and the hold repair
at the tree placed 1,930 buffers against D1's 2,670 and R14's 2,274.
Global routing left no overflow, with its tightest gcells at 121% and 4.6%
of the die above 100%, and detailed routing ended with no violation.

Run F26, the whole sign-off with ``--record``, failed on one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 203 s
           fail slew/func/SS: 3 pins over; worst rebuffer1776/A 0.3305 ns (at most 0.32),
                u_pass.west_stage[75]$_DFF_P_/SI 0.325 ns (at most 0.32)
   SIGNOFF FAIL taranto_dsa_compact (not signed off): 28 passed; failed: electrical

The three pins are the driver and both loads of one net, from the west
pass-through stage ``u_pass.west_stage[175]`` to the scan input of
``west_stage[75]`` and a buffer towards the east stage.
No step after global routing repairs slew, and the estimates there had
placed the net under its limit.
Every other check passed, the goals among them (666.9 nJ on the
workload, at most 670), and all 11 planted faults were caught.

Fix: a scripted repair of the routed layout, ``flow/eco_electrical.tcl``,
between fill and the final report.
It extracts the routes, repairs slew and load within 10% of their limits,
legalizes the new and resized cells with every other cell locked, routes
again only their nets, and places the fill again.

2.3 D3: repair of the routed layout
-----------------------------------

The repair found the same net over its limit in the flow's extraction
and inserted one buffer.

.. code-block:: text

   before repair, slow: setup 50.7 hold 25.8, slew violations 3, capacitance violations 0
   ECO cells added or resized: 1
   after repair, slow: setup 50.7 hold 25.8, slew violations 0, capacitance violations 0
   after repair, fast: setup 267.4 hold 8.9, slew violations 0, capacitance violations 0

Run F27, the whole sign-off of D3 with ``--record`` on commit 4674d27,
passed, and every own check after it passed too.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 210 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       11 of 11 items passed, 131 s
   SIGNOFF PASS taranto_dsa_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
